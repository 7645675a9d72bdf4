// ============================================================================
// vpi_reset_sync.sv: reset synchronizer, synchronous assertion and release
// ============================================================================

// The first two flops assert asynchronously and release on clk. The two
// plain flops behind them make assertion synchronous as well, so that the
// synchronous-reset logic fed by this output never sees a mid-cycle edge.
module vpi_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset
);

  logic [1:0] clear_stage;
  logic       plain_stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      clear_stage <= 2'b11;
    end else begin
      clear_stage <= {clear_stage[0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    plain_stage <= clear_stage[1];
    reset       <= plain_stage;
  end

endmodule
