// ============================================================================
// vpi_clock_mux.sv: static clock select between functional and test
// ============================================================================

// select_test is a mode input that never changes while either clock runs,
// so the mux needs no glitch-free switching logic.
module vpi_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  assign clk_out = select_test ? clk_test : clk_functional;

endmodule
