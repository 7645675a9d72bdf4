// ============================================================================
// vpi_lfsr.sv: reseedable 32-bit Fibonacci LFSR
// ============================================================================

// Reseedable generator after "Design of a Power-Aware Reconfigurable and
// Parameterizable Pseudorandom Pattern Generator for BIST-Based
// Applications", Section 3 (seed load on a control input). Only the
// reseeding is taken over. Polynomial x^32 + x^22 + x^2 + x + 1.
module vpi_lfsr (
  input  logic        clk,
  input  logic        reset,
  input  logic        load,
  input  logic [31:0] seed,
  input  logic        step,
  output logic [31:0] state
);

  logic feedback;

  assign feedback = state[31] ^ state[21] ^ state[1] ^ state[0];

  // A zero seed would lock the register at zero, so it loads as 1
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= 32'd1;
    end else if (load) begin
      state <= (seed == 32'd0) ? 32'd1 : seed;
    end else if (step) begin
      state <= {state[30:0], feedback};
    end
  end

endmodule
