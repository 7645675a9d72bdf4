// ============================================================================
// vpi_feed_receiver.sv: feed input register, landing buffers and credits
// ============================================================================

module vpi_feed_receiver
  import vpi_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         feed_valid,
  input  logic [3:0]   feed_tag,
  input  logic [255:0] feed_data,
  output logic [3:0]   feed_credit,
  output logic [1:0]   port_valid,
  output logic [1:0][255:0] port_data,
  output logic [1:0]   port_half,
  output logic [1:0]   port_last,
  input  logic [1:0]   port_pop,
  output logic [1:0]   bank_valid,
  output logic [1:0][255:0] bank_data,
  output logic [1:0]   bank_half,
  output logic [1:0]   bank_last,
  input  logic [1:0]   bank_pop
);

  // --------------------------------------------------------------------------
  // Edge register
  // --------------------------------------------------------------------------

  logic         beat_valid;
  logic [3:0]   beat_tag;
  logic [255:0] beat_data;
  logic         beat_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= feed_valid;
    end
  end

  vpi_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (feed_valid),
    .test_enable (test_enable),
    .clk_gated   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_tag  <= feed_tag;
    beat_data <= feed_data;
  end

  // --------------------------------------------------------------------------
  // Landing buffers
  // --------------------------------------------------------------------------

  // The top sends only against a credit, so a landing buffer is never full
  // when a beat arrives and the edge register needs no back-pressure.
  for (genvar port = 0; port < 2; port++) begin : g_port_landing
    logic [257:0] head;

    vpi_gated_fifo #(
      .WIDTH  (258),
      .DEPTH  (PORT_LANDING_DEPTH),
      .BYPASS (1'b1)
    ) u_landing (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .push        (beat_valid && beat_tag[1:0] == 2'(port)),
      .push_data   ({beat_tag[3:2], beat_data}),
      .pop         (port_pop[port]),
      .head_valid  (port_valid[port]),
      .head_data   (head),
      .count       ()
    );

    assign port_data[port] = head[255:0];
    assign port_half[port] = head[256];
    assign port_last[port] = head[257];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_landing
    logic [257:0] head;

    vpi_gated_fifo #(
      .WIDTH  (258),
      .DEPTH  (BANK_LANDING_DEPTH),
      .BYPASS (1'b1)
    ) u_landing (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .push        (beat_valid && beat_tag[1:0] == 2'(bank + 2)),
      .push_data   ({beat_tag[3:2], beat_data}),
      .pop         (bank_pop[bank]),
      .head_valid  (bank_valid[bank]),
      .head_data   (head),
      .count       ()
    );

    assign bank_data[bank] = head[255:0];
    assign bank_half[bank] = head[256];
    assign bank_last[bank] = head[257];
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_credit <= 4'b0000;
    end else begin
      feed_credit <= {bank_pop, port_pop};
    end
  end

endmodule
