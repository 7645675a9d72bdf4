// ============================================================================
// vpi_desc_intake.sv: partition descriptor register and decode
// ============================================================================

module vpi_desc_intake
  import vpi_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  input  logic [1:0]  port_stream_full,
  input  logic [1:0]  read_slots_full,
  input  logic [1:0]  fill_busy,
  input  logic        output_busy,
  output logic [1:0]  port_push,
  output logic        port_from_feed,
  output logic [1:0]  port_element,
  output logic [1:0]  port_repeat,
  output logic [1:0]  read_push,
  output logic [1:0]  fill_push,
  output logic        fill_from_feed,
  output logic        drain_push,
  output logic        bank,
  output logic [7:0]  start,
  output logic [7:0]  stride,
  output logic [15:0] length,
  output logic [15:0] rows,
  output logic [31:0] count
);

  logic        held_valid;
  logic [56:0] held;
  logic        held_next;
  logic        held_clock;
  logic        accept;
  logic        resource_free;
  logic [2:0]  kind;
  logic        port;

  // --------------------------------------------------------------------------
  // Fields
  // --------------------------------------------------------------------------

  assign kind         = held[2:0];
  assign port         = held[3];
  assign bank         = held[4];
  assign port_element = held[6:5];
  assign port_repeat  = held[8:7];
  assign start        = held[16:9];
  assign stride       = held[24:17];
  assign length       = held[40:25];
  assign rows         = held[56:41];
  assign count        = held[41:10];

  // --------------------------------------------------------------------------
  // Resource check
  // --------------------------------------------------------------------------

  // Kinds 5 to 7 are dropped, because the dispatcher never sends them
  always_comb begin
    case (kind)
      PART_SPAD_READ: resource_free = !port_stream_full[port] && !read_slots_full[port];
      PART_SPAD_FILL: resource_free = !fill_busy[bank] && !output_busy;
      PART_PORT_FEED: resource_free = !port_stream_full[port];
      PART_BANK_FEED: resource_free = !fill_busy[bank];
      PART_OUT_DRAIN: resource_free = !output_busy;
      default:        resource_free = 1'b1;
    endcase
  end

  assign accept = held_valid && resource_free;

  assign port_from_feed = (kind == PART_PORT_FEED);
  assign fill_from_feed = (kind == PART_BANK_FEED);
  assign port_push[0]   = accept && !port && (kind == PART_SPAD_READ || kind == PART_PORT_FEED);
  assign port_push[1]   = accept &&  port && (kind == PART_SPAD_READ || kind == PART_PORT_FEED);
  assign read_push[0]   = accept && !port && (kind == PART_SPAD_READ);
  assign read_push[1]   = accept &&  port && (kind == PART_SPAD_READ);
  assign fill_push[0]   = accept && !bank && (kind == PART_SPAD_FILL || kind == PART_BANK_FEED);
  assign fill_push[1]   = accept &&  bank && (kind == PART_SPAD_FILL || kind == PART_BANK_FEED);
  assign drain_push     = accept && (kind == PART_OUT_DRAIN);

  // --------------------------------------------------------------------------
  // Holding register
  // --------------------------------------------------------------------------

  // desc_ready is a flop, so it falls for one cycle after every handshake
  assign held_next = (held_valid && !accept) || (desc_valid && desc_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      held_valid <= held_next;
      desc_ready <= !held_next;
    end
  end

  vpi_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (desc_valid && desc_ready),
    .test_enable (test_enable),
    .clk_gated   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= desc_data[56:0];
  end

endmodule
