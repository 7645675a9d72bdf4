// ============================================================================
// vpi_reg_port.sv: register port and status synchronizers on clk_reg
// ============================================================================

module vpi_reg_port
  import vpi_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         core_reset,
  input  logic         reset_n_pin,
  input  logic         core_reset_n_pin,
  input  logic         test_mode,
  input  logic         scan_enable,

  input  logic         reg_req,
  input  logic         reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         push_valid,
  output logic [119:0] push_data,
  input  logic         push_full,

  output logic         bist_request,
  output logic [31:0]  bist_seed,

  input  logic         core_ready,
  input  logic         descriptor_error,
  input  logic         axi_error,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic [13:0]  bist_fail,
  input  logic [15:0]  done_gray
);

  logic        either_reset;

  logic [31:0] command [4];
  logic [31:0] seed_register;
  logic [15:0] pushed_count;
  logic        bist_outstanding;

  logic [4:0]  status_synced;
  logic        core_ready_synced;
  logic        error_synced;
  logic        axi_error_synced;
  logic        running_synced;
  logic        done_synced;
  logic        done_reported;
  logic        bist_busy;
  logic        done_shown;
  logic [13:0] fail_held;
  logic [15:0] done_gray_synced;
  logic [15:0] done_count;

  logic [13:0] word;
  logic        is_core;
  logic        accept;
  logic        ack_pending;
  logic        ack_allowed;
  logic        ack_core;
  logic        complete;
  logic [31:0] read_value;
  logic        start_bist;
  logic        rdata_clock;
  logic        seed_clock;
  logic        bist_seed_clock;

  assign either_reset = reset || core_reset;

  // ==========================================================================
  // Status from the core domain
  // ==========================================================================

  // Copies of core state are cleared by the core's reset alone, so that
  // rst_reg_n leaves STATUS and BIST_STATUS as the core holds them.
  vpi_sync #(.WIDTH(5)) u_status_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in ({bist_done, bist_running, axi_error, descriptor_error, core_ready}),
    .sync_out (status_synced)
  );

  assign core_ready_synced = status_synced[0];
  assign error_synced      = status_synced[1];
  assign axi_error_synced  = status_synced[2];
  assign running_synced    = status_synced[3];
  assign done_synced       = status_synced[4];

  vpi_sync #(.WIDTH(16)) u_done_sync (
    .clk      (clk),
    .reset    (either_reset),
    .async_in (done_gray),
    .sync_out (done_gray_synced)
  );

  // The fail flags are static once done is set in the core, so they are
  // captured without a synchronizer on the rising edge of the synchronized
  // done, and done is reported one cycle later.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_reported <= 1'b0;
      fail_held     <= '0;
    end else begin
      done_reported <= done_synced;
      if (done_synced && !done_reported)
        fail_held <= bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (either_reset)
      done_count <= '0;
    else
      for (int i = 0; i < 16; i++)
        done_count[i] <= ^(done_gray_synced >> i);
  end

  // ==========================================================================
  // Request and acknowledge
  // ==========================================================================

  assign word    = reg_addr[15:2];
  assign is_core = (word == ADDR_CMD_PUSH[15:2]) || (word == ADDR_BIST_CTRL[15:2]);

  assign accept = reg_req && !ack_pending
               && (!is_core || (core_ready_synced
                                && !(reg_write && (word == ADDR_CMD_PUSH[15:2]) && push_full)));

  // The reset pins gate the acknowledge as soon as they fall, several clk_reg
  // edges before the synchronized resets arrive. A completion is only what
  // the requester sees, so an access cut off there has no effect and stays
  // pending. What these pins reach in clk_reg is cleared by the synchronized
  // resets that follow. test_mode gates the port's output alone, so that
  // the enables of the port's and the crossing's clock gates stay free in
  // the scan modes.
  assign ack_allowed = ack_pending && reset_n_pin && (!ack_core || core_reset_n_pin);
  assign reg_ack     = ack_allowed && !test_mode;
  assign complete    = reg_req && ack_allowed;

  always_comb begin
    case (word)
      ADDR_ID[15:2]:          read_value = BLOCK_ID;
      ADDR_STATUS[15:2]:      read_value = {27'd0, axi_error_synced, done_shown, bist_busy,
                                            error_synced, core_ready_synced};
      ADDR_CMD0[15:2]:        read_value = command[0];
      ADDR_CMD1[15:2]:        read_value = command[1];
      ADDR_CMD2[15:2]:        read_value = command[2];
      ADDR_CMD3[15:2]:        read_value = command[3];
      ADDR_CMD_PUSHED[15:2]:  read_value = {16'd0, pushed_count};
      ADDR_CMD_DONE[15:2]:    read_value = {16'd0, done_count};
      ADDR_BIST_SEED[15:2]:   read_value = seed_register;
      ADDR_BIST_STATUS[15:2]: read_value = {14'd0, bist_busy, done_shown, 2'd0,
                                            done_shown ? fail_held : 14'd0};
      default:                read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_pending <= 1'b0;
      ack_core    <= 1'b0;
    end else begin
      ack_pending <= accept;
      ack_core    <= is_core;
    end
  end

  vpi_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (reset || accept),
    .test_enable (scan_enable),
    .clk_gated   (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (reset || reg_write)
      reg_rdata <= 32'd0;
    else
      reg_rdata <= read_value;
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  // Registers that are written here are cleared by rst_reg_n alone
  for (genvar i = 0; i < 4; i++) begin : gen_command
    logic        command_clock;
    logic [31:0] stored;

    vpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (complete && reg_write && (word == ADDR_CMD0[15:2] + 14'(i)))),
      .test_enable (scan_enable),
      .clk_gated   (command_clock)
    );

    always_ff @(posedge command_clock)
      stored <= reset ? 32'd0 : reg_wdata;

    assign command[i] = stored;
  end

  vpi_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (reset || (complete && reg_write && (word == ADDR_BIST_SEED[15:2]))),
    .test_enable (scan_enable),
    .clk_gated   (seed_clock)
  );

  always_ff @(posedge seed_clock)
    seed_register <= reset ? 32'd0 : reg_wdata;

  // Command push
  assign push_valid = complete && reg_write && (word == ADDR_CMD_PUSH[15:2]);
  assign push_data  = {command[3], command[2], command[1], command[0][23:0]};

  always_ff @(posedge clk) begin
    if (either_reset)
      pushed_count <= 16'd0;
    else if (push_valid)
      pushed_count <= pushed_count + 16'd1;
  end

  // A start is shown as busy from the write on, and the last run's done is
  // hidden, while the request is still crossing to the core.
  assign bist_busy  = bist_outstanding || running_synced;
  assign done_shown = done_reported && !bist_busy;

  // BIST start
  // A start is taken only when no earlier one is on its way to the core,
  // so the held seed is stable whenever the core samples it.
  assign start_bist = complete && reg_write && (word == ADDR_BIST_CTRL[15:2]) && reg_wdata[0]
                   && !bist_outstanding && !running_synced;

  always_ff @(posedge clk) begin
    if (either_reset) begin
      bist_request     <= 1'b0;
      bist_outstanding <= 1'b0;
    end else begin
      if (start_bist) begin
        bist_request     <= !bist_request;
        bist_outstanding <= 1'b1;
      end else if (running_synced) begin
        bist_outstanding <= 1'b0;
      end
    end
  end

  vpi_clock_gate u_bist_seed_gate (
    .clk         (clk),
    .enable      (either_reset || start_bist),
    .test_enable (scan_enable),
    .clk_gated   (bist_seed_clock)
  );

  always_ff @(posedge bist_seed_clock)
    bist_seed <= either_reset ? 32'd0 : seed_register;

endmodule
