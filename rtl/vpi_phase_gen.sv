// ============================================================================
// vpi_phase_gen.sv: staggered shift clocks from clk_test
// ============================================================================

module vpi_phase_gen (
  input  logic       clk,
  input  logic       scan_enable,
  output logic [3:0] clk_shift
);

  logic [1:0] phase;
  logic [3:0] phase_enable;

  // No reset: every capture cycle loads phase 0, so the next shift
  // always runs 0, 1, 2, 3 whatever the power-up state.
  always_ff @(posedge clk) begin
    if (!scan_enable)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // Decoder
  always_comb begin
    for (int g = 0; g < 4; g++)
      phase_enable[g] = !scan_enable || (phase == 2'(g));
  end

  // Phase gates
  for (genvar g = 0; g < 4; g++) begin : gen_phase
    vpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (phase_enable[g]),
      .test_enable (1'b0),
      .clk_gated   (clk_shift[g])
    );
  end

endmodule
