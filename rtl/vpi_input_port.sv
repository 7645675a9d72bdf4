// ============================================================================
// vpi_input_port.sv: element packer, repeat counter and port FIFO
// ============================================================================

module vpi_input_port
  import vpi_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         test_enable,
  input  logic         stream_push,
  input  logic         stream_from_feed,
  input  logic [1:0]   stream_element,
  input  logic [1:0]   stream_repeat,
  output logic         stream_full,
  output logic         stream_done,
  input  logic         line_valid,
  input  logic [127:0] line_data,
  input  logic         line_last,
  output logic         line_credit,
  input  logic         feed_valid,
  input  logic [255:0] feed_data,
  input  logic         feed_half,
  input  logic         feed_last,
  output logic         feed_pop,
  output logic         fabric_valid,
  input  logic         fabric_ready,
  output logic [255:0] fabric_data
);

  localparam int LINE_QUEUE_DEPTH  = 4;
  localparam int VECTOR_FIFO_DEPTH = PORT_FIFO_DEPTH + 1;
  localparam int VECTOR_COUNT_BITS = $clog2(VECTOR_FIFO_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Stream order
  // --------------------------------------------------------------------------

  logic       order_valid;
  logic [4:0] order_head;
  logic       order_from_feed;
  logic [1:0] order_element;
  logic [1:0] order_repeat;
  logic [1:0] order_count;
  logic       order_pop;

  vpi_fifo #(
    .WIDTH (5),
    .DEPTH (2)
  ) u_order (
    .clk        (clk),
    .reset      (reset),
    .push       (stream_push),
    .push_data  ({stream_from_feed, stream_element, stream_repeat}),
    .pop        (order_pop),
    .head_valid (order_valid),
    .head_data  (order_head),
    .count      (order_count)
  );

  assign {order_from_feed, order_element, order_repeat} = order_head;
  assign stream_full = (order_count == 2'd2);

  // --------------------------------------------------------------------------
  // Line queue
  // --------------------------------------------------------------------------

  // The scratchpad engine holds one credit per entry, so pushes never
  // overflow. A credit goes back as soon as a line leaves.
  logic         queue_valid;
  logic [128:0] queue_head;
  logic         queue_pop;

  vpi_gated_fifo #(
    .WIDTH  (129),
    .DEPTH  (LINE_QUEUE_DEPTH),
    .BYPASS (1'b1)
  ) u_line_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (line_valid),
    .push_data   ({line_last, line_data}),
    .pop         (queue_pop),
    .head_valid  (queue_valid),
    .head_data   (queue_head),
    .count       ()
  );

  assign line_credit = queue_pop;

  // --------------------------------------------------------------------------
  // Chunk register
  // --------------------------------------------------------------------------

  // A chunk is one line, a pair of lines (repeat 1) or one feed beat. Each
  // output vector takes a segment of 256 >> repeat bits from it. The one
  // exception is a 64-bit element repeated 8 times, which spans two vectors,
  // so its segment is the whole element and is issued twice.
  logic [255:0] chunk_data;
  logic [1:0]   chunk_halves;
  logic         chunk_last;
  logic [1:0]   chunk_element;
  logic [1:0]   chunk_repeat;
  logic [2:0]   chunk_segment;
  logic         chunk_complete;
  logic [2:0]   final_segment;
  logic         vector_space;
  logic         emit;
  logic         chunk_consumed;
  logic         chunk_open;
  logic         chunk_pairing;
  logic         load_line;
  logic         load_beat;

  logic [VECTOR_COUNT_BITS-1:0] vector_count;

  always_comb begin
    case (chunk_repeat)
      2'd0:    final_segment = 3'd0;
      2'd1:    final_segment = (chunk_halves == 2'd2) ? 3'd1 : 3'd0;
      2'd2:    final_segment = (chunk_halves == 2'd2) ? 3'd3 : 3'd1;
      default: final_segment = (chunk_halves == 2'd2) ? 3'd7 : 3'd3;
    endcase
  end

  assign vector_space   = (vector_count != VECTOR_COUNT_BITS'(VECTOR_FIFO_DEPTH));
  assign emit           = chunk_complete && vector_space;
  assign chunk_consumed = emit && (chunk_segment == final_segment);
  assign chunk_open     = (chunk_halves == 2'd0) || chunk_consumed;

  assign load_line = order_valid && !order_from_feed && queue_valid && (chunk_open || chunk_pairing);
  assign load_beat = order_valid && order_from_feed && feed_valid && chunk_open;
  assign queue_pop = load_line;
  assign feed_pop  = load_beat;
  assign order_pop = (load_line && queue_head[128]) || (load_beat && feed_last);

  // chunk_complete and chunk_pairing are registers set from the values that
  // a load writes. They select and enable all 256 chunk bits, and decoding
  // them from chunk_halves and chunk_last left too little of the cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_halves   <= 2'd0;
      chunk_segment  <= 3'd0;
      chunk_complete <= 1'b0;
      chunk_pairing  <= 1'b0;
    end else if (load_line && chunk_pairing) begin
      chunk_halves   <= 2'd2;
      chunk_complete <= 1'b1;
      chunk_pairing  <= 1'b0;
    end else if (load_line) begin
      chunk_halves   <= 2'd1;
      chunk_segment  <= 3'd0;
      chunk_complete <= queue_head[128] || (order_repeat != 2'd0);
      chunk_pairing  <= !queue_head[128] && (order_repeat == 2'd0);
    end else if (load_beat) begin
      chunk_halves   <= feed_half ? 2'd1 : 2'd2;
      chunk_segment  <= 3'd0;
      chunk_complete <= !feed_half || feed_last || (order_repeat != 2'd0);
      chunk_pairing  <= feed_half && !feed_last && (order_repeat == 2'd0);
    end else if (chunk_consumed) begin
      chunk_halves   <= 2'd0;
      chunk_complete <= 1'b0;
      chunk_pairing  <= 1'b0;
    end else if (emit) begin
      chunk_segment <= chunk_segment + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_line) begin
      chunk_last <= queue_head[128];
    end else if (load_beat) begin
      chunk_last <= feed_last;
    end
    if ((load_line && !chunk_pairing) || load_beat) begin
      chunk_element <= order_element;
      chunk_repeat  <= order_repeat;
    end
  end

  // Chunk data halves
  logic         chunk_low_clock;
  logic         chunk_high_clock;
  logic [127:0] chunk_low;
  logic [127:0] chunk_high;

  vpi_clock_gate u_chunk_low_gate (
    .clk         (clk),
    .enable      ((load_line && !chunk_pairing) || load_beat),
    .test_enable (test_enable),
    .clk_gated   (chunk_low_clock)
  );

  vpi_clock_gate u_chunk_high_gate (
    .clk         (clk),
    .enable      (load_line || load_beat),
    .test_enable (test_enable),
    .clk_gated   (chunk_high_clock)
  );

  // Both halves load only in a load cycle, so the stream's source at the head
  // of the order queue selects between feed and line data.
  always_ff @(posedge chunk_low_clock) begin
    chunk_low <= order_from_feed ? feed_data[127:0] : queue_head[127:0];
  end

  // A first line clears the high half and a second line fills it. Unused
  // high halves are zero, which gives the zero fill of a short final vector.
  always_ff @(posedge chunk_high_clock) begin
    if (order_from_feed) begin
      chunk_high <= feed_half ? 128'd0 : feed_data[255:128];
    end else if (chunk_pairing) begin
      chunk_high <= queue_head[127:0];
    end else begin
      chunk_high <= 128'd0;
    end
  end

  assign chunk_data = {chunk_high, chunk_low};

  // --------------------------------------------------------------------------
  // Segment select and expansion
  // --------------------------------------------------------------------------

  logic [255:0] segment_data;
  logic [255:0] vector;

  always_comb begin
    case (chunk_repeat)
      2'd0:    segment_data = chunk_data;
      2'd1:    segment_data = {128'd0, chunk_data[128 * chunk_segment[0]   +: 128]};
      2'd2:    segment_data = {192'd0, chunk_data[64  * chunk_segment[1:0] +: 64]};
      default: segment_data = (chunk_element == 2'd3)
                            ? {192'd0, chunk_data[64 * chunk_segment[2:1] +: 64]}
                            : {224'd0, chunk_data[32 * chunk_segment      +: 32]};
    endcase
  end

  // Output element j is segment element j >> repeat
  always_comb begin
    vector = segment_data;
    for (int element = 0; element < 4; element++) begin
      for (int repeat_code = 1; repeat_code < 4; repeat_code++) begin
        if (chunk_element == 2'(element) && chunk_repeat == 2'(repeat_code)) begin
          for (int bit_index = 0; bit_index < 256; bit_index++) begin
            vector[bit_index] = segment_data[((bit_index >> (3 + element + repeat_code)) << (3 + element))
                                             + (bit_index % (8 << element))];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port FIFO
  // --------------------------------------------------------------------------

  // The FIFO head drives the fabric port, so the FIFO holds one entry more
  // than PORT_FIFO_DEPTH. A push depends on emit alone, which keeps
  // fabric_ready out of every entry's clock gate enable.
  logic         fifo_pop;
  logic [256:0] fifo_head;

  assign fifo_pop = fabric_valid && fabric_ready;

  // The port reset empties the FIFO one edge ahead of the registered reset,
  // so that fabric_valid falls with it.
  vpi_gated_fifo #(
    .WIDTH (257),
    .DEPTH (VECTOR_FIFO_DEPTH)
  ) u_vector_fifo (
    .clk         (clk),
    .reset       (reset || port_reset),
    .test_enable (test_enable),
    .push        (emit),
    .push_data   ({chunk_last && chunk_consumed, vector}),
    .pop         (fifo_pop),
    .head_valid  (fabric_valid),
    .head_data   (fifo_head),
    .count       (vector_count)
  );

  assign fabric_data = fifo_head[255:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_done <= 1'b0;
    end else begin
      stream_done <= fifo_pop && fifo_head[256];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Checks start after the first reset, since the state before it is arbitrary
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (chunk_complete == ((chunk_halves == 2'd2)
                                 || (chunk_halves == 2'd1 && (chunk_last || chunk_repeat != 2'd0))))
        else $error("vpi_input_port: chunk_complete out of step with the chunk");
      assert (chunk_pairing == ((chunk_halves == 2'd1) && !chunk_complete))
        else $error("vpi_input_port: chunk_pairing out of step with the chunk");
    end
  end

endmodule
