// ============================================================================
// vpi_partition.sv: one scratchpad partition with its vector ports
// ============================================================================

module vpi_partition (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         fabric_in0_valid,
  input  logic         fabric_in0_ready,
  output logic [255:0] fabric_in0_data,
  output logic         fabric_in1_valid,
  input  logic         fabric_in1_ready,
  output logic [255:0] fabric_in1_data,
  input  logic         fabric_out_valid,
  output logic         fabric_out_ready,
  input  logic [255:0] fabric_out_data,
  input  logic         feed_valid,
  input  logic [3:0]   feed_tag,
  input  logic [255:0] feed_data,
  output logic [3:0]   feed_credit,
  output logic         drain_valid,
  output logic         drain_last,
  output logic [255:0] drain_data,
  input  logic         drain_credit,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  output logic [1:0]   status_port_done,
  output logic [1:0]   status_fill_done,
  output logic         status_out_done,
  input  logic         bist_start,
  input  logic [31:0]  bist_seed,
  output logic         bist_done,
  output logic [1:0]   bist_fail
);

  // --------------------------------------------------------------------------
  // Clock, reset and scan
  // --------------------------------------------------------------------------

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_core_n;
  end

  // The fabric handshake flops clear on the reset input itself, one edge
  // ahead of the registered reset, so that no vector crosses the fabric
  // ports in a cycle in which the partition is in reset.
  logic port_reset;

  assign port_reset = !rst_core_n;

  // Chains are stitched into the netlist after synthesis. scan_enable opens
  // every storage clock gate so that the chains shift through all flops.
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------

  logic [1:0]  port_stream_full;
  logic [1:0]  read_slots_full;
  logic [1:0]  fill_busy;
  logic        fill_uses_output;
  logic        drain_busy;
  logic [1:0]  port_push;
  logic        port_from_feed;
  logic [1:0]  port_element;
  logic [1:0]  port_repeat;
  logic [1:0]  read_push;
  logic [1:0]  fill_push;
  logic        fill_from_feed;
  logic        drain_push;
  logic        desc_bank;
  logic [7:0]  desc_start;
  logic [7:0]  desc_stride;
  logic [15:0] desc_length;
  logic [15:0] desc_rows;
  logic [31:0] desc_count;

  vpi_desc_intake u_desc_intake (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_enable),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .port_stream_full (port_stream_full),
    .read_slots_full  (read_slots_full),
    .fill_busy        (fill_busy),
    .output_busy      (drain_busy || fill_uses_output),
    .port_push        (port_push),
    .port_from_feed   (port_from_feed),
    .port_element     (port_element),
    .port_repeat      (port_repeat),
    .read_push        (read_push),
    .fill_push        (fill_push),
    .fill_from_feed   (fill_from_feed),
    .drain_push       (drain_push),
    .bank             (desc_bank),
    .start            (desc_start),
    .stride           (desc_stride),
    .length           (desc_length),
    .rows             (desc_rows),
    .count            (desc_count)
  );

  // --------------------------------------------------------------------------
  // Feed receiver
  // --------------------------------------------------------------------------

  logic [1:0]        landing_port_valid;
  logic [1:0][255:0] landing_port_data;
  logic [1:0]        landing_port_half;
  logic [1:0]        landing_port_last;
  logic [1:0]        landing_port_pop;
  logic [1:0]        landing_bank_valid;
  logic [1:0][255:0] landing_bank_data;
  logic [1:0]        landing_bank_half;
  logic [1:0]        landing_bank_last;
  logic [1:0]        landing_bank_pop;

  vpi_feed_receiver u_feed_receiver (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_enable),
    .feed_valid  (feed_valid),
    .feed_tag    (feed_tag),
    .feed_data   (feed_data),
    .feed_credit (feed_credit),
    .port_valid  (landing_port_valid),
    .port_data   (landing_port_data),
    .port_half   (landing_port_half),
    .port_last   (landing_port_last),
    .port_pop    (landing_port_pop),
    .bank_valid  (landing_bank_valid),
    .bank_data   (landing_bank_data),
    .bank_half   (landing_bank_half),
    .bank_last   (landing_bank_last),
    .bank_pop    (landing_bank_pop)
  );

  // --------------------------------------------------------------------------
  // Scratchpad engine
  // --------------------------------------------------------------------------

  logic [1:0]   line_valid;
  logic [127:0] line_data;
  logic         line_last;
  logic [1:0]   line_credit;
  logic         output_line_valid;
  logic [127:0] output_line_data;
  logic         output_line_take;
  logic         output_line_final;
  logic         spad_bist_done;
  logic [1:0]   spad_bist_fail;

  vpi_spad_engine u_spad_engine (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_enable),
    .read_push         (read_push),
    .read_bank         (desc_bank),
    .read_start        (desc_start),
    .read_stride       (desc_stride),
    .read_length       (desc_length),
    .read_rows         (desc_rows),
    .read_slots_full   (read_slots_full),
    .fill_push         (fill_push),
    .fill_from_feed    (fill_from_feed),
    .fill_start        (desc_start),
    .fill_stride       (desc_stride),
    .fill_length       (desc_length),
    .fill_rows         (desc_rows),
    .fill_busy         (fill_busy),
    .fill_uses_output  (fill_uses_output),
    .fill_done         (status_fill_done),
    .line_valid        (line_valid),
    .line_data         (line_data),
    .line_last         (line_last),
    .line_credit       (line_credit),
    .output_line_valid (output_line_valid),
    .output_line_data  (output_line_data),
    .output_line_take  (output_line_take),
    .output_line_final (output_line_final),
    .landing_valid     (landing_bank_valid),
    .landing_data      (landing_bank_data),
    .landing_half      (landing_bank_half),
    .landing_last      (landing_bank_last),
    .landing_pop       (landing_bank_pop),
    .bist_start        (bist_start),
    .bist_seed         (bist_seed),
    .bist_done         (spad_bist_done),
    .bist_fail         (spad_bist_fail)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_done <= 1'b0;
      bist_fail <= 2'b00;
    end else begin
      bist_done <= spad_bist_done;
      bist_fail <= spad_bist_fail;
    end
  end

  // --------------------------------------------------------------------------
  // Input ports
  // --------------------------------------------------------------------------

  logic [1:0]        fabric_valid;
  logic [1:0]        fabric_ready;
  logic [1:0][255:0] fabric_data;

  for (genvar port = 0; port < 2; port++) begin : g_input_port
    vpi_input_port u_input_port (
      .clk              (clk),
      .reset            (reset),
      .port_reset       (port_reset),
      .test_enable      (scan_enable),
      .stream_push      (port_push[port]),
      .stream_from_feed (port_from_feed),
      .stream_element   (port_element),
      .stream_repeat    (port_repeat),
      .stream_full      (port_stream_full[port]),
      .stream_done      (status_port_done[port]),
      .line_valid       (line_valid[port]),
      .line_data        (line_data),
      .line_last        (line_last),
      .line_credit      (line_credit[port]),
      .feed_valid       (landing_port_valid[port]),
      .feed_data        (landing_port_data[port]),
      .feed_half        (landing_port_half[port]),
      .feed_last        (landing_port_last[port]),
      .feed_pop         (landing_port_pop[port]),
      .fabric_valid     (fabric_valid[port]),
      .fabric_ready     (fabric_ready[port]),
      .fabric_data      (fabric_data[port])
    );
  end

  // Scan shift loads arbitrary data into the port registers, so the fabric
  // handshakes are held low in test mode to keep the fabric from taking it
  assign fabric_in0_valid = fabric_valid[0] && !test_mode;
  assign fabric_in0_data  = fabric_data[0];
  assign fabric_in1_valid = fabric_valid[1] && !test_mode;
  assign fabric_in1_data  = fabric_data[1];
  assign fabric_ready     = {fabric_in1_ready, fabric_in0_ready};

  // --------------------------------------------------------------------------
  // Output port and drain
  // --------------------------------------------------------------------------

  logic         vector_valid;
  logic [255:0] vector_data;
  logic         vector_pop;

  vpi_output_port u_output_port (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .test_enable  (scan_enable),
    .fabric_valid (fabric_out_valid),
    .fabric_ready (fabric_out_ready),
    .fabric_data  (fabric_out_data),
    .vector_valid (vector_valid),
    .vector_data  (vector_data),
    .vector_pop   (vector_pop),
    .line_valid   (output_line_valid),
    .line_data    (output_line_data),
    .line_take    (output_line_take),
    .line_final   (output_line_final)
  );

  vpi_drain_sender u_drain_sender (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_enable),
    .start        (drain_push),
    .start_count  (desc_count),
    .busy         (drain_busy),
    .stream_done  (status_out_done),
    .vector_valid (vector_valid),
    .vector_data  (vector_data),
    .vector_pop   (vector_pop),
    .drain_valid  (drain_valid),
    .drain_last   (drain_last),
    .drain_data   (drain_data),
    .drain_credit (drain_credit)
  );

endmodule
