// ============================================================================
// vpi_mem_queue.sv: output queue whose head is a register
// ============================================================================

module vpi_mem_queue #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  // Entry 0 drives the outputs. The writer counts its own outstanding
  // entries, so a push never finds the queue full.
  logic [DEPTH-1:0] filled;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             pop;

  assign valid = filled[0];
  assign data = entry[0];
  assign pop = filled[0] && ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop) begin
          filled[i] <= (i + 1 < DEPTH && filled[(i + 1) % DEPTH]) || (push && filled[i]);
        end else begin
          filled[i] <= filled[i] || (push && (i == 0 || filled[(i + DEPTH - 1) % DEPTH]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (i + 1 < DEPTH && filled[(i + 1) % DEPTH]) begin
          entry[i] <= entry[(i + 1) % DEPTH];
        end else if (push && filled[i]) begin
          entry[i] <= push_data;
        end
      end else if (push && !filled[i] && (i == 0 || filled[(i + DEPTH - 1) % DEPTH])) begin
        entry[i] <= push_data;
      end
    end
  end

  // Overflow check
  always_ff @(posedge clk) begin
    if (!reset && push && !pop) begin
      assert (!filled[DEPTH-1])
        else $error("vpi_mem_queue: push into a full queue");
    end
  end

endmodule
