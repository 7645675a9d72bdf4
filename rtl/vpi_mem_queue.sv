// ============================================================================
// vpi_mem_queue.sv: output queue whose head is a register
// ============================================================================

module vpi_mem_queue #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  // Entry 0 drives the outputs and the entries move down on a pop. The
  // writer counts its own outstanding entries, so a push never finds the
  // queue full.
  logic [DEPTH-1:0] filled;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             pop;

  assign valid = filled[0];
  assign data = entry[0];
  assign pop = filled[0] && ready;

  // --------------------------------------------------------------------------
  // Occupancy and entries
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             above;
    logic             below;
    logic             shift;
    logic             load;
    logic             entry_clock;
    logic [WIDTH-1:0] next_entry;
    logic [WIDTH-1:0] stored;
    logic             full;

    if (i + 1 < DEPTH) begin : g_above
      assign above = filled[i + 1];
      assign next_entry = entry[i + 1];
    end else begin : g_top
      assign above = 1'b0;
      assign next_entry = push_data;
    end

    if (i > 0) begin : g_below
      assign below = filled[i - 1];
    end else begin : g_bottom
      assign below = 1'b1;
    end

    assign shift = pop && above;
    assign load = push && (pop ? filled[i] && !above : !filled[i] && below);

    always_ff @(posedge clk) begin
      if (reset) begin
        full <= 1'b0;
      end else if (pop) begin
        full <= above || (push && full);
      end else begin
        full <= full || (push && below);
      end
    end

    vpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift || load),
      .test_enable (test_enable),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= shift ? next_entry : push_data;
    end

    assign entry[i] = stored;
    assign filled[i] = full;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Checks start after the first reset, since the state before it is arbitrary,
  // and again after a scan shift, which fills the registers with arbitrary data
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end else if (test_enable) begin
      checks_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed && push && !pop) begin
      assert (!filled[DEPTH-1])
        else $error("vpi_mem_queue: push into a full queue");
    end
  end

endmodule
