// ============================================================================
// vpi_bist_master.sv: starts memory BIST and collects its results
// ============================================================================

module vpi_bist_master (
  input  logic        clk,
  input  logic        reset,
  input  logic        request_reset,

  input  logic        request,
  input  logic [31:0] request_seed,

  input  logic        streams_idle,
  output logic        hold,

  output logic        bist_start,
  output logic [31:0] bist_seed,
  input  logic [13:0] macro_done,
  input  logic [13:0] macro_fail,

  output logic        running,
  output logic        done,
  output logic [13:0] fail
);

  // Done flags of the last run stay high for a few cycles after a new start
  // in some wrappers, so they are ignored for GUARD_CYCLES.
  localparam int GUARD_CYCLES = 8;

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    ACTIVE
  } state_t;

  state_t      state;
  logic        request_synced;
  logic        request_seen;
  logic        new_request;
  logic [3:0]  guard;
  logic [13:0] macro_seen;

  // Start request from clk_reg
  vpi_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .reset    (reset || request_reset),
    .async_in (request),
    .sync_out (request_synced)
  );

  always_ff @(posedge clk) begin
    if (reset || request_reset)
      request_seen <= 1'b0;
    else
      request_seen <= request_synced;
  end

  assign new_request = request_synced != request_seen;

  // Sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= IDLE;
      running    <= 1'b0;
      done       <= 1'b0;
      fail       <= '0;
      bist_start <= 1'b0;
      bist_seed  <= 32'd0;
      guard      <= 4'd0;
      macro_seen <= '0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (new_request) begin
            state     <= PENDING;
            running   <= 1'b1;
            done      <= 1'b0;
            bist_seed <= request_seed;
          end
        end

        PENDING: begin
          if (streams_idle) begin
            state      <= ACTIVE;
            bist_start <= 1'b1;
            fail       <= '0;
            macro_seen <= '0;
            guard      <= 4'(GUARD_CYCLES);
          end
        end

        ACTIVE: begin
          if (guard != 4'd0) begin
            guard <= guard - 4'd1;
          end else if (macro_seen == '1) begin
            state   <= IDLE;
            running <= 1'b0;
            done    <= 1'b1;
          end else begin
            macro_seen <= macro_seen | macro_done;
            fail       <= fail | (macro_fail & macro_done & ~macro_seen);
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign hold = running;

endmodule
