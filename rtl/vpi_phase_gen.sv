// ============================================================================
// vpi_phase_gen.sv: phase-gated clocks of partitions and groups
// ============================================================================

module vpi_phase_gen (
  input  logic       clk,
  input  logic       clk_test,
  input  logic       test_mode,
  input  logic       scan_enable,
  output logic [3:0] clk_partition,
  output logic [3:0] clk_group,
  output logic       clk_register_test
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
      phase_enable[g] = !test_mode || !scan_enable || (phase == 2'(g));
  end

  // Phase gates
  for (genvar g = 0; g < 4; g++) begin : gen_phase
    vpi_clock_gate u_partition_gate (
      .clk         (clk),
      .enable      (phase_enable[g]),
      .test_enable (1'b0),
      .clk_gated   (clk_partition[g])
    );

    vpi_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (phase_enable[g]),
      .test_enable (1'b0),
      .clk_gated   (clk_group[g])
    );
  end

  // The register port's scan clock is gated from clk_test ahead of the
  // port's own mux, as phase 3. Taken from the root instead, it would carry
  // clk_core into that mux in func, and every timer would then see clk_core
  // at the register port's registers.
  vpi_clock_gate u_register_gate (
    .clk         (clk_test),
    .enable      (phase_enable[3]),
    .test_enable (1'b0),
    .clk_gated   (clk_register_test)
  );

endmodule
