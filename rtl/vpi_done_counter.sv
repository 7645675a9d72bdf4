// ============================================================================
// vpi_done_counter.sv: completed descriptor count in Gray code
// ============================================================================

module vpi_done_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic [17:0] completion,
  output logic [15:0] done_gray
);

  logic [17:0] completion_seen;
  logic [4:0]  completion_count;
  logic [4:0]  completion_sum;
  logic [7:0]  pending;
  logic        step;
  logic [15:0] done_count;
  logic [15:0] done_next;

  // Several descriptors can complete in one cycle, but the Gray count may
  // only move by one per cycle for its synchronizer, so completions wait in
  // a pending count.
  assign step      = (pending != 8'd0);
  assign done_next = done_count + 16'(step);

  always_comb begin
    completion_sum = 5'd0;
    for (int i = 0; i < 18; i++)
      completion_sum = completion_sum + 5'(completion_seen[i]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_seen  <= '0;
      completion_count <= '0;
      pending          <= '0;
      done_count       <= '0;
      done_gray        <= '0;
    end else begin
      completion_seen  <= completion;
      completion_count <= completion_sum;
      pending          <= pending + 8'(completion_count) - 8'(step);
      done_count       <= done_next;
      done_gray        <= done_next ^ (done_next >> 1);
    end
  end

endmodule
