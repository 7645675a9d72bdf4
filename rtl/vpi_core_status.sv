// ============================================================================
// vpi_core_status.sv: core-ready flag and sticky error bits
// ============================================================================

module vpi_core_status (
  input  logic clk,
  input  logic reset,
  input  logic illegal,
  input  logic error_response,
  output logic core_ready,
  output logic descriptor_error,
  output logic axi_error
);

  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready       <= 1'b0;
      descriptor_error <= 1'b0;
      axi_error        <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (illegal)
        descriptor_error <= 1'b1;
      if (error_response)
        axi_error <= 1'b1;
    end
  end

endmodule
