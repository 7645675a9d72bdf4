// ============================================================================
// vpi_reset_pipeline.sv: core reset pipeline to partitions and top
// ============================================================================

module vpi_reset_pipeline (
  input  logic       clk,
  input  logic       reset,
  output logic [3:0] partition_reset_n,
  output logic [3:0] core_reset
);

  logic stage1;
  logic stage2;

  // The partitions register their rst_core_n once more at their edge,
  // so the top taps one stage later than the partition outputs and every
  // core flop enters and leaves reset on the same edge.
  always_ff @(posedge clk) begin
    stage1            <= reset;
    stage2            <= stage1;
    partition_reset_n <= {4{!stage1}};
    core_reset        <= {4{stage2}};
  end

endmodule
