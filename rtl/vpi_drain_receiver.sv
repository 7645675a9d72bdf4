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

  localparam int DEPTH        = DRAIN_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [256:0]            entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    head_valid;
  logic                    pop;

  // Head entry
  assign recur_valid  = head_valid && !to_memory;
  assign memory_valid = head_valid && to_memory;
  assign head_last    = entry[read_pointer][256];
  assign head_data    = entry[read_pointer][255:0];
  assign pop          = head_valid && (to_memory ? memory_take : recur_take);

  // Beats stay in the entry they were written to, and the entry at the read
  // pointer is the arm receive register. The take decision arrives late in
  // the cycle from the recurrence and memory engines, so it moves only the
  // pointers and never reaches the 257-bit entries.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic         entry_clock;
    logic [256:0] stored;

    vpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (drain_valid && (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_enable),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= {drain_last, drain_data};

    assign entry[i] = stored;
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      head_valid    <= 1'b0;
      drain_credit  <= 1'b0;
      stream_end    <= 1'b0;
    end else begin
      if (drain_valid)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      count        <= count + COUNT_BITS'(drain_valid) - COUNT_BITS'(pop);
      head_valid   <= drain_valid || (count > COUNT_BITS'(1)) || (head_valid && !pop);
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
    if (!reset && checks_armed) begin
      assert (!(drain_valid && (count == COUNT_BITS'(DEPTH)) && !pop))
        else $error("drain beat arrived without a credit");
      assert (head_valid == (count != '0))
        else $error("drain receiver head flag disagrees with its count");
    end
  end

endmodule
