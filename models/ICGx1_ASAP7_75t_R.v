// ============================================================================
// ICGx1_ASAP7_75t_R.v: simulation model of the kit's clock gate
// ============================================================================

// The kit's model takes its inputs through timing-check nets that only a
// simulator with specify support drives, so RTL simulation uses this one.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // Latch open while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
