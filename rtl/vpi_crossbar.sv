// ============================================================================
// vpi_crossbar.sv: feed output registers and feed credit counters
// ============================================================================

module vpi_crossbar
  import vpi_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_enable,

  input  logic          memory_valid,
  output logic          memory_ready,
  input  logic [3:0]    memory_target,
  input  logic          memory_half,
  input  logic          memory_last,
  input  logic [255:0]  memory_data,
  input  logic [15:0]   memory_credit_take,

  input  logic          read_valid,
  input  logic [3:0]    read_target,
  input  logic          read_last,
  input  logic [255:0]  read_data,

  input  logic [3:0]    bypass_valid,
  input  logic [15:0]   bypass_target,
  input  logic [3:0]    bypass_last,
  input  logic [1023:0] bypass_data,
  output logic [3:0]    bypass_taken,
  output logic [3:0]    bypass_alone,
  input  logic [15:0]   recur_credit_take,

  output logic [15:0]   target_credit,

  output logic [3:0]    feed_valid,
  output logic [15:0]   feed_tag,
  output logic [1023:0] feed_data,
  input  logic [15:0]   feed_credit
);

  localparam int CREDIT_MAX  = (PORT_LANDING_DEPTH > BANK_LANDING_DEPTH) ? PORT_LANDING_DEPTH
                                                                         : BANK_LANDING_DEPTH;
  localparam int CREDIT_BITS = $clog2(CREDIT_MAX + 1);

  logic [3:0]  memory_granted;
  logic [3:0]  bypass_granted [4];

  logic [15:0] credit_returned;
  logic [CREDIT_BITS-1:0] credit_count [16];

  // ==========================================================================
  // Feed output register per partition
  // ==========================================================================

  // The read-data register is never held: the macro read was issued with a
  // credit and nothing else may delay it. The other sources take turns.
  for (genvar q = 0; q < 4; q++) begin : gen_partition
    logic       read_hit;
    logic [4:0] request;
    logic [4:0] grant;
    logic [4:0] taken;
    logic         load;
    logic         feed_clock;
    logic [3:0]   held_tag;
    logic [255:0] held_data;

    assign read_hit   = read_valid && (read_target[3:2] == 2'(q));
    assign request[0] = memory_valid && (memory_target[3:2] == 2'(q));
    for (genvar s = 0; s < 4; s++) begin : gen_request
      assign request[s + 1] = bypass_valid[s] && (bypass_target[4 * s + 3 -: 2] == 2'(q));
    end

    vpi_round_robin #(.WIDTH(5)) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (request),
      .advance (!read_hit),
      .grant   (grant)
    );

    assign taken = read_hit ? 5'd0 : grant;

    assign memory_granted[q] = taken[0];
    for (genvar s = 0; s < 4; s++) begin : gen_taken
      assign bypass_granted[s][q] = taken[s + 1];
    end

    assign load = read_hit || (request != 5'd0);

    always_ff @(posedge clk) begin
      if (reset)
        feed_valid[q] <= 1'b0;
      else
        feed_valid[q] <= load;
    end

    vpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_enable),
      .clk_gated   (feed_clock)
    );

    always_ff @(posedge feed_clock) begin
      logic [3:0]   tag;
      logic [255:0] data;
      tag  = {4{read_hit}} & {read_last, 1'b0, read_target[1:0]};
      data = {256{read_hit}} & read_data;
      tag  = tag | ({4{taken[0]}} & {memory_last, memory_half, memory_target[1:0]});
      data = data | ({256{taken[0]}} & memory_data);
      for (int s = 0; s < 4; s++) begin
        tag  = tag | ({4{taken[s + 1]}} & {bypass_last[s], 1'b0, bypass_target[4 * s +: 2]});
        data = data | ({256{taken[s + 1]}} & bypass_data[256 * s +: 256]);
      end
      held_tag  <= tag;
      held_data <= data;
    end

    assign feed_tag[4 * q +: 4]      = held_tag;
    assign feed_data[256 * q +: 256] = held_data;
  end

  // A bypass register that is the only request at its partition is taken
  // for certain. This is known earlier in the cycle than the grant, so the
  // recurrence engine reloads on it.
  for (genvar s = 0; s < 4; s++) begin : gen_alone
    logic [1:0] partition;
    logic       other;
    assign partition = bypass_target[4 * s + 3 -: 2];
    always_comb begin
      other = (read_valid && (read_target[3:2] == partition))
           || (memory_valid && (memory_target[3:2] == partition));
      for (int o = 0; o < 4; o++)
        if (o != s)
          other = other || (bypass_valid[o] && (bypass_target[4 * o + 3 -: 2] == partition));
    end
    assign bypass_alone[s] = bypass_valid[s] && !other;
  end

  assign memory_ready = |memory_granted;
  for (genvar s = 0; s < 4; s++) begin : gen_bypass_taken
    assign bypass_taken[s] = |bypass_granted[s];
  end

  // Checks start after the first reset, since the state before it is arbitrary,
  // and again after a scan shift, which fills the registers with arbitrary data
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end else if (scan_enable) begin
      checks_armed <= 1'b0;
    end
  end

  // ==========================================================================
  // Credit counters per feed target
  // ==========================================================================

  // feed_credit comes from partition flops and is counted without a register
  // of its own, to keep the credit loop within the landing depth.
  assign credit_returned = feed_credit;

  for (genvar t = 0; t < 16; t++) begin : gen_credit
    localparam int PRESET = (t % 4 >= 2) ? BANK_LANDING_DEPTH : PORT_LANDING_DEPTH;

    logic taken_credit;

    assign taken_credit = memory_credit_take[t] || recur_credit_take[t];

    always_ff @(posedge clk) begin
      if (reset)
        credit_count[t] <= CREDIT_BITS'(PRESET);
      else if (credit_returned[t] && !taken_credit)
        credit_count[t] <= credit_count[t] + 1'b1;
      else if (!credit_returned[t] && taken_credit)
        credit_count[t] <= credit_count[t] - 1'b1;
    end

    assign target_credit[t] = (credit_count[t] != '0);

    always_ff @(posedge clk) begin
      if (!reset && checks_armed) begin
        assert (!(taken_credit && (credit_count[t] == '0)))
          else $error("feed target %0d taken without a credit", t);
        assert (!(memory_credit_take[t] && recur_credit_take[t]))
          else $error("two sources took feed target %0d", t);
      end
    end
  end

endmodule
