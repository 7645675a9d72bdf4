// ============================================================================
// vpi_mem_address.sv: burst addresses of the memory streams
// ============================================================================

module vpi_mem_address #(
  parameter int SLOTS = 4,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic [SLOTS-1:0]       load,
  input  logic [24:0]            load_address,
  input  logic [24:0]            load_stride,
  input  logic [15:0]            load_length,
  input  logic [15:0]            load_rows,
  input  logic [SLOTS-1:0]       advance,
  output logic [SLOTS-1:0]       done,
  output logic [SLOTS-1:0]       stepping,
  output logic [SLOTS-1:0][24:0] burst_address,
  output logic [SLOTS-1:0][2:0]  burst_length,
  output logic [SLOTS-1:0]       burst_final
);

  // Addresses and strides are kept in 128-byte units. A row starts on a
  // 256-byte boundary, so an 8-beat burst never crosses a 128-byte one.
  logic [SLOTS-1:0][24:0] row_address;
  logic [SLOTS-1:0][24:0] stride;
  logic [SLOTS-1:0][15:0] length;
  logic [SLOTS-1:0][15:0] row_left;
  logic [SLOTS-1:0][15:0] rows_left;

  logic                   step_valid;
  logic [SLOT_BITS-1:0]   step_slot;
  logic [SLOT_BITS-1:0]   advance_slot;

  // --------------------------------------------------------------------------
  // Step request
  // --------------------------------------------------------------------------

  // The burst of a slot is taken in one cycle and the slot's next burst is
  // computed in the next, so one datapath serves every slot. The slot's
  // outputs are stale in that cycle, which the stepping output flags.
  always_comb begin
    advance_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (advance[s]) begin
        advance_slot = SLOT_BITS'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      step_slot <= '0;
      done <= '1;
    end else begin
      step_valid <= |advance;
      step_slot <= advance_slot;
      for (int s = 0; s < SLOTS; s++) begin
        if (load[s]) begin
          done[s] <= 1'b0;
        end else if (advance[s] && burst_final[s]) begin
          done[s] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      stepping[s] = step_valid && step_slot == SLOT_BITS'(s);
    end
  end

  // --------------------------------------------------------------------------
  // Shared datapath
  // --------------------------------------------------------------------------

  // A slot is loaded through the same datapath, so a start must not come in
  // a cycle in which a slot steps.
  logic        load_any;
  logic [24:0] current_row_address;
  logic [24:0] current_burst_address;
  logic [24:0] current_stride;
  logic [15:0] current_length;
  logic [15:0] current_row_left;
  logic [15:0] current_rows_left;
  logic        long_row;
  logic        next_long_row;
  logic        load_long_row;
  logic [24:0] next_row_start;
  logic [24:0] next_row_address;
  logic [24:0] next_burst_address;
  logic [24:0] next_stride;
  logic [15:0] next_length;
  logic [15:0] next_row_left;
  logic [15:0] next_rows_left;
  logic [2:0]  next_burst_length;
  logic        next_burst_final;

  assign load_any = |load;

  assign current_row_address = row_address[step_slot];
  assign current_burst_address = burst_address[step_slot];
  assign current_stride = stride[step_slot];
  assign current_length = length[step_slot];
  assign current_row_left = row_left[step_slot];
  assign current_rows_left = rows_left[step_slot];

  assign long_row = current_row_left > 16'd8;
  assign next_row_start = current_row_address + current_stride;

  // The next burst's length and final flag are taken from the current
  // values, not from the subtractions, to keep them short.
  assign next_long_row = long_row ? current_row_left > 16'd16 : current_length > 16'd8;
  assign load_long_row = load_length > 16'd8;

  always_comb begin
    if (load_any) begin
      next_row_address = load_address;
      next_burst_address = load_address;
      next_stride = load_stride;
      next_length = load_length;
      next_row_left = load_length;
      next_rows_left = load_rows;
      next_burst_length = load_long_row ? 3'd7 : load_length[2:0] - 3'd1;
      next_burst_final = !load_long_row && load_rows == 16'd1;
    end else if (long_row) begin
      next_row_address = current_row_address;
      next_burst_address = current_burst_address + 25'd1;
      next_stride = current_stride;
      next_length = current_length;
      next_row_left = current_row_left - 16'd8;
      next_rows_left = current_rows_left;
      next_burst_length = next_long_row ? 3'd7 : current_row_left[2:0] - 3'd1;
      next_burst_final = !next_long_row && current_rows_left == 16'd1;
    end else begin
      next_row_address = next_row_start;
      next_burst_address = next_row_start;
      next_stride = current_stride;
      next_length = current_length;
      next_row_left = current_length;
      next_rows_left = current_rows_left - 16'd1;
      next_burst_length = next_long_row ? 3'd7 : current_length[2:0] - 3'd1;
      next_burst_final = !next_long_row && current_rows_left == 16'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clock;
    logic [24:0] stored_row_address;
    logic [24:0] stored_burst_address;
    logic [24:0] stored_stride;
    logic [15:0] stored_length;
    logic [15:0] stored_row_left;
    logic [15:0] stored_rows_left;
    logic [2:0]  stored_burst_length;
    logic        stored_burst_final;

    vpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[s] || stepping[s]),
      .test_enable (test_enable),
      .clk_gated   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored_row_address <= next_row_address;
      stored_burst_address <= next_burst_address;
      stored_stride <= next_stride;
      stored_length <= next_length;
      stored_row_left <= next_row_left;
      stored_rows_left <= next_rows_left;
      stored_burst_length <= next_burst_length;
      stored_burst_final <= next_burst_final;
    end

    assign row_address[s] = stored_row_address;
    assign burst_address[s] = stored_burst_address;
    assign stride[s] = stored_stride;
    assign length[s] = stored_length;
    assign row_left[s] = stored_row_left;
    assign rows_left[s] = stored_rows_left;
    assign burst_length[s] = stored_burst_length;
    assign burst_final[s] = stored_burst_final;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Checks start after the first reset, since the state before it is arbitrary,
  // and again after a scan shift, which fills the registers with arbitrary data
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end else if (test_enable) begin
      checks_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert ($countones(advance) <= 1)
        else $error("vpi_mem_address: two slots advanced in one cycle");
      assert ((advance & (stepping | done | load)) == '0)
        else $error("vpi_mem_address: a slot advanced with no burst ready");
      assert (!(load_any && step_valid))
        else $error("vpi_mem_address: a slot loaded while another steps");
    end
  end

endmodule
