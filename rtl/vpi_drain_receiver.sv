// ============================================================================
// vpi_drain_receiver.sv: drain entries of one partition, credit return
// ============================================================================

module vpi_drain_receiver
  import vpi_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         drain_valid,
  input  logic         drain_last,
  input  logic [255:0] drain_data,
  output logic         drain_credit,

  input  logic         to_memory,
  output logic         recur_valid,
  output logic         memory_valid,
  output logic         head_last,
  output logic [255:0] head_data,
  input  logic         recur_take,
  input  logic         memory_take,
  output logic         stream_end
);

  localparam int DEPTH = DRAIN_CREDITS;

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_last;
  logic [255:0]     entry_data [DEPTH];

  logic [DEPTH:0]   valid_above;
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] load;
  logic             pop;

  // Head entry
  assign recur_valid  = entry_valid[0] && !to_memory;
  assign memory_valid = entry_valid[0] && to_memory;
  assign head_last    = entry_last[0];
  assign head_data    = entry_data[0];
  assign pop          = entry_valid[0] && (to_memory ? memory_take : recur_take);

  // Entries move toward the head
  assign valid_above = {1'b0, entry_valid};

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      kept_valid[i] = pop ? valid_above[i + 1] : entry_valid[i];
    load[0] = drain_valid && !kept_valid[0];
    for (int i = 1; i < DEPTH; i++)
      load[i] = drain_valid && !kept_valid[i] && kept_valid[i - 1];
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (load[i]) begin
        entry_data[i] <= drain_data;
        entry_last[i] <= drain_last;
      end else if (pop && (i < DEPTH - 1)) begin
        entry_data[i] <= entry_data[(i + 1) % DEPTH];
        entry_last[i] <= entry_last[(i + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid  <= '0;
      drain_credit <= 1'b0;
      stream_end   <= 1'b0;
    end else begin
      entry_valid  <= kept_valid | load;
      drain_credit <= pop;
      stream_end   <= pop && entry_last[0];
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(drain_valid && (kept_valid == '1)))
        else $error("drain beat arrived without a credit");
  end

endmodule
