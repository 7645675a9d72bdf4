// ============================================================================
// vpi_drain_receiver.sv: drain entries of one partition, credit return
// ============================================================================

module vpi_drain_receiver
  import vpi_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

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
  logic [256:0]     entry [DEPTH];

  logic [DEPTH:0]   valid_above;
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] shift;
  logic             pop;

  // Head entry
  assign recur_valid  = entry_valid[0] && !to_memory;
  assign memory_valid = entry_valid[0] && to_memory;
  assign head_last    = entry[0][256];
  assign head_data    = entry[0][255:0];
  assign pop          = entry_valid[0] && (to_memory ? memory_take : recur_take);

  // Entries move toward the head, so entry 0 is the arm receive register
  assign valid_above = {1'b0, entry_valid};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      kept_valid[i] = pop ? valid_above[i + 1] : entry_valid[i];
      shift[i]      = pop && valid_above[i + 1];
    end
    load[0] = drain_valid && !kept_valid[0];
    for (int i = 1; i < DEPTH; i++)
      load[i] = drain_valid && !kept_valid[i] && kept_valid[i - 1];
  end

  // Gated entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic         entry_clock;
    logic [256:0] next_entry;
    logic [256:0] stored;

    vpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i] || shift[i]),
      .test_enable (scan_enable),
      .clk_gated   (entry_clock)
    );

    if (i < DEPTH - 1) begin : gen_shift
      assign next_entry = load[i] ? {drain_last, drain_data} : entry[i + 1];
    end else begin : gen_last
      assign next_entry = {drain_last, drain_data};
    end

    always_ff @(posedge entry_clock)
      stored <= next_entry;

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid  <= '0;
      drain_credit <= 1'b0;
      stream_end   <= 1'b0;
    end else begin
      entry_valid  <= kept_valid | load;
      drain_credit <= pop;
      stream_end   <= pop && head_last;
    end
  end

  // Checks start after the first reset, since the state before it is arbitrary,
  // and again after a scan shift, which fills the registers with arbitrary data
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end else if (scan_enable) begin
      checks_armed <= 1'b0;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset && checks_armed)
      assert (!(drain_valid && (kept_valid == '1)))
        else $error("drain beat arrived without a credit");
  end

endmodule
