// ============================================================================
// vpi_round_robin.sv: round-robin arbiter with one-hot grant
// ============================================================================

module vpi_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  localparam logic [WIDTH-1:0] ONE = {{(WIDTH - 1){1'b0}}, 1'b1};

  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] above_previous;
  logic [WIDTH-1:0] masked;

  // Requests above the last grant
  always_comb begin
    logic below;
    below = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      above_previous[i] = below;
      below = below | previous[i];
    end
  end

  assign masked = request & above_previous;

  // Lowest set bit
  assign grant = (masked != '0) ? (masked & (~masked + ONE)) : (request & (~request + ONE));

  always_ff @(posedge clk) begin
    if (reset)
      previous <= {1'b1, {(WIDTH - 1){1'b0}}};
    else if (advance && (request != '0))
      previous <= grant;
  end

endmodule
