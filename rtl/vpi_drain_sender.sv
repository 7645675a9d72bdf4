// ============================================================================
// vpi_drain_sender.sv: drain output register and drain credits
// ============================================================================

module vpi_drain_sender
  import vpi_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         start,
  input  logic [31:0]  start_count,
  output logic         busy,
  output logic         stream_done,
  input  logic         vector_valid,
  input  logic [255:0] vector_data,
  output logic         vector_pop,
  output logic         drain_valid,
  output logic         drain_last,
  output logic [255:0] drain_data,
  input  logic         drain_credit
);

  localparam int CREDIT_BITS = $clog2(DRAIN_CREDITS + 1);

  logic [31:0]            count_left;
  logic [CREDIT_BITS-1:0] credits;
  logic                   send;
  logic                   final_beat;
  logic                   empty_stream;
  logic                   drain_clock;

  assign send         = busy && vector_valid && (credits != '0);
  assign final_beat   = (count_left == 32'd1);
  assign vector_pop   = send;

  // A count of 0 completes at once and leaves the output port free
  assign empty_stream = start && (start_count == 32'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy        <= 1'b0;
      stream_done <= 1'b0;
      drain_valid <= 1'b0;
      drain_last  <= 1'b0;
      credits     <= CREDIT_BITS'(DRAIN_CREDITS);
    end else begin
      if (start && !empty_stream) begin
        busy <= 1'b1;
      end else if (send && final_beat) begin
        busy <= 1'b0;
      end
      stream_done <= (send && final_beat) || empty_stream;
      drain_valid <= send;
      drain_last  <= send && final_beat;
      credits     <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(drain_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count_left <= start_count;
    end else if (send) begin
      count_left <= count_left - 32'd1;
    end
  end

  vpi_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .clk_gated   (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_data <= vector_data;
  end

endmodule
