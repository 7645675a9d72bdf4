// ============================================================================
// vpi_phase_gen.sv: phase-gated clocks of partitions and groups
// ============================================================================

module vpi_phase_gen (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       scan_enable,
  output logic [3:0] clk_partition,
  output logic [3:0] clk_group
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

endmodule
