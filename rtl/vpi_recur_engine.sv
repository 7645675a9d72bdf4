// ============================================================================
// vpi_recur_engine.sv: recurrence buffer, bypass and per-stream queues
// ============================================================================

module vpi_recur_engine (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_enable,

  input  logic [3:0]    slot_start,
  input  logic [15:0]   slot_target,
  output logic [3:0]    slot_done,

  input  logic [3:0]    arm_valid,
  input  logic [3:0]    arm_last,
  input  logic [1023:0] arm_data,
  output logic [3:0]    arm_take,

  input  logic [15:0]   target_credit,
  output logic [15:0]   credit_take,

  output logic [3:0]    bypass_valid,
  output logic [15:0]   bypass_target,
  output logic [3:0]    bypass_last,
  output logic [1023:0] bypass_data,
  input  logic [3:0]    bypass_taken,
  input  logic [3:0]    bypass_alone,

  output logic          read_valid,
  output logic [3:0]    read_target,
  output logic          read_last,
  output logic [255:0]  read_data,

  input  logic          bist_start,
  input  logic [31:0]   bist_seed,
  output logic [3:0]    bist_done,
  output logic [3:0]    bist_fail
);

  localparam int SHARE = 32;

  logic [3:0] target [4];
  logic [5:0] unread [4];
  logic [4:0] write_pointer [4];
  logic [4:0] read_pointer [4];
  logic [3:0] last_written;
  logic [4:0] last_address [4];

  logic       stage_valid;
  logic [1:0] stage_slot;
  logic [3:0] stage_target;
  logic       stage_last;
  logic [1:0] read_slot;

  logic [3:0] credit_ok;
  logic [3:0] queue_empty;
  logic [3:0] bypass_free;
  logic [3:0] go_bypass;
  logic [3:0] want_write;
  logic [3:0] write_request;
  logic [3:0] write_grant;
  logic [3:0] read_request;
  logic [3:0] read_grant;

  logic [1:0]   write_slot;
  logic [1:0]   read_grant_slot;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [255:0] write_data;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [255:0] macro_data;
  logic [3:0]   macro_bist_busy;

  // ==========================================================================
  // Stream decisions
  // ==========================================================================

  // A beat may bypass the buffer only when nothing of its stream is in the
  // buffer, in the read stage or in the read-data register; otherwise it
  // would overtake an older beat.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_ok[s]   = target_credit[target[s]];
      queue_empty[s] = (unread[s] == 6'd0)
                    && !(stage_valid && (stage_slot == 2'(s)))
                    && !(read_valid && (read_slot == 2'(s)));
      bypass_free[s] = !bypass_valid[s] || bypass_alone[s];
      go_bypass[s]   = arm_valid[s] && queue_empty[s] && credit_ok[s] && bypass_free[s];
      want_write[s]  = arm_valid[s] && !go_bypass[s] && bypass_free[s] && (unread[s] != 6'(SHARE));
      read_request[s] = (unread[s] != 6'd0) && credit_ok[s];
    end
  end

  // Streams whose destination has credit get the write port first, so a
  // stalled stream never halves the rate of a running one.
  assign write_request = ((want_write & credit_ok) != 4'd0) ? (want_write & credit_ok) : want_write;

  vpi_round_robin #(.WIDTH(4)) u_write_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (write_request),
    .advance (1'b1),
    .grant   (write_grant)
  );

  vpi_round_robin #(.WIDTH(4)) u_read_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (read_request),
    .advance (1'b1),
    .grant   (read_grant)
  );

  assign arm_take = go_bypass | write_grant;

  always_comb begin
    write_slot      = 2'd0;
    read_grant_slot = 2'd0;
    write_data      = '0;
    for (int s = 0; s < 4; s++) begin
      if (write_grant[s])
        write_slot = 2'(s);
      if (read_grant[s])
        read_grant_slot = 2'(s);
      write_data = write_data | ({256{write_grant[s]}} & arm_data[256 * s +: 256]);
    end
  end

  assign write_enable  = (write_grant != 4'd0);
  assign write_address = {write_slot, write_pointer[write_slot]};
  assign read_enable   = (read_grant != 4'd0);
  assign read_address  = {read_grant_slot, read_pointer[read_grant_slot]};

  always_comb begin
    credit_take = '0;
    for (int s = 0; s < 4; s++) begin
      if (go_bypass[s] || read_grant[s])
        credit_take[target[s]] = 1'b1;
    end
  end

  // ==========================================================================
  // Stream state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 4; s++) begin
        target[s]        <= 4'd0;
        unread[s]        <= 6'd0;
        write_pointer[s] <= 5'd0;
        read_pointer[s]  <= 5'd0;
        last_address[s]  <= 5'd0;
      end
      last_written <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (slot_start[s])
          target[s] <= slot_target[4 * s +: 4];

        if (write_grant[s])
          write_pointer[s] <= write_pointer[s] + 5'd1;
        if (read_grant[s])
          read_pointer[s] <= read_pointer[s] + 5'd1;

        if (write_grant[s] && !read_grant[s])
          unread[s] <= unread[s] + 6'd1;
        else if (!write_grant[s] && read_grant[s])
          unread[s] <= unread[s] - 6'd1;

        if (slot_start[s] || slot_done[s]) begin
          last_written[s] <= 1'b0;
        end else if (write_grant[s] && arm_last[s]) begin
          last_written[s] <= 1'b1;
          last_address[s] <= write_pointer[s];
        end
      end
    end
  end

  // ==========================================================================
  // Bypass registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_valid <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (go_bypass[s])
          bypass_valid[s] <= 1'b1;
        else if (bypass_taken[s])
          bypass_valid[s] <= 1'b0;
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : gen_bypass
    logic         bypass_clock;
    logic [255:0] held_data;
    logic         held_last;
    logic [3:0]   held_target;

    vpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (go_bypass[s]),
      .test_enable (scan_enable),
      .clk_gated   (bypass_clock)
    );

    always_ff @(posedge bypass_clock) begin
      held_data   <= arm_data[256 * s +: 256];
      held_last   <= arm_last[s];
      held_target <= target[s];
    end

    assign bypass_data[256 * s +: 256] = held_data;
    assign bypass_last[s]              = held_last;
    assign bypass_target[4 * s +: 4]   = held_target;
  end

  // ==========================================================================
  // Buffer macros, read stage and read-data register
  // ==========================================================================

  for (genvar m = 0; m < 4; m++) begin : gen_macro
    vpi_regfile_128x64 u_regfile (
      .clk           (clk),
      .reset         (reset),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64 * m +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (macro_data[64 * m +: 64]),
      .bist_start    (bist_start),
      .bist_seed     (bist_seed),
      .bist_busy     (macro_bist_busy[m]),
      .bist_done     (bist_done[m]),
      .bist_fail     (bist_fail[m])
    );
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

  always_ff @(posedge clk) begin
    if (!reset && checks_armed)
      assert (!((macro_bist_busy != 4'd0) && (write_enable || read_enable)))
        else $error("recurrence buffer accessed during BIST");
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      read_valid  <= 1'b0;
      slot_done   <= 4'd0;
    end else begin
      stage_valid <= read_enable;
      read_valid  <= stage_valid;
      for (int s = 0; s < 4; s++)
        slot_done[s] <= (bypass_valid[s] && bypass_taken[s] && bypass_last[s])
                     || (read_valid && (read_slot == 2'(s)) && read_last);
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      stage_slot   <= read_grant_slot;
      stage_target <= target[read_grant_slot];
      stage_last   <= last_written[read_grant_slot]
                   && (read_pointer[read_grant_slot] == last_address[read_grant_slot]);
    end
    if (stage_valid) begin
      read_slot   <= stage_slot;
      read_target <= stage_target;
      read_last   <= stage_last;
    end
  end

  // Read-data register
  logic read_data_clock;

  vpi_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_enable),
    .clk_gated   (read_data_clock)
  );

  always_ff @(posedge read_data_clock)
    read_data <= macro_data;

endmodule
