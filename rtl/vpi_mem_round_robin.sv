// ============================================================================
// vpi_mem_round_robin.sv: round-robin arbiter for memory engine requests
// ============================================================================

module vpi_mem_round_robin #(
  parameter int WIDTH = 4,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [WIDTH-1:0]      request,
  input  logic                  accept,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] grant_index
);

  logic [INDEX_BITS-1:0] last;

  // First requester after the last accepted one. WIDTH must be a power of
  // two, so the index wraps in INDEX_BITS.
  always_comb begin
    logic [INDEX_BITS-1:0] index;
    grant = '0;
    grant_index = '0;
    for (int offset = WIDTH; offset >= 1; offset--) begin
      index = last + INDEX_BITS'(offset);
      if (request[index]) begin
        grant = '0;
        grant[index] = 1'b1;
        grant_index = index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last <= INDEX_BITS'(WIDTH - 1);
    end else if (accept && |grant) begin
      last <= grant_index;
    end
  end

endmodule
