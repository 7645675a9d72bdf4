// ============================================================================
// vpi_mem_engine.sv: AXI4 memory streams through the response buffer
// ============================================================================

module vpi_mem_engine (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_enable,

  input  logic          start_valid,
  output logic          start_ready,
  input  logic          start_write,
  input  logic [31:0]   start_address,
  input  logic [31:0]   start_stride,
  input  logic [15:0]   start_length,
  input  logic [15:0]   start_rows,
  input  logic [3:0]    start_target,
  input  logic [1:0]    start_source,

  output logic          feed_valid,
  input  logic          feed_ready,
  output logic [3:0]    feed_target,
  output logic          feed_half,
  output logic          feed_last,
  output logic [255:0]  feed_data,
  input  logic [15:0]   target_credit,
  output logic [15:0]   credit_take,

  input  logic [3:0]    drain_valid,
  input  logic [3:0]    drain_last,
  input  logic [1023:0] drain_data,
  output logic [3:0]    drain_take,

  output logic          write_done,
  output logic          error_response,

  input  logic          bist_start,
  input  logic [31:0]   bist_seed,
  output logic          bist_done,
  output logic [1:0]    bist_fail,

  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [3:0]    axi_arid,
  output logic [31:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [3:0]    axi_rid,
  input  logic [127:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [3:0]    axi_awid,
  output logic [31:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [127:0]  axi_wdata,
  output logic [15:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [3:0]    axi_bid,
  input  logic [1:0]    axi_bresp
);

  localparam int SLOTS      = vpi_pkg::MEMORY_SLOTS;
  localparam int BLOCKS     = 16;
  localparam int LIST_DEPTH = 16;

  // Macro read data is pushed into the output queues in the cycle it leaves
  // the macro, three cycles after the read decision, and a popped place is
  // counted free one cycle later. Two feed entries then keep one beat every
  // two cycles (one entry per cycle), and four W entries one beat per cycle.
  localparam int FEED_DEPTH = 2;
  localparam int W_DEPTH    = 4;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Slots
  logic [SLOTS-1:0]       slot_busy;
  logic [SLOTS-1:0]       slot_write;
  logic [3:0]             slot_target [SLOTS];
  logic [1:0]             slot_source [SLOTS];
  logic [SLOTS-1:0]       slot_finished;
  logic [1:0]             start_slot;
  logic                   slot_free;
  logic                   start_accept;
  logic [SLOTS-1:0]       start_load;
  logic [1:0]             bist_busy;
  logic [1:0]             bist_done_each;

  // Burst generation
  logic [SLOTS-1:0]       generator_done;
  logic [SLOTS-1:0]       generator_stepping;
  logic [SLOTS-1:0][24:0] generator_address;
  logic [SLOTS-1:0][2:0]  generator_length;
  logic [SLOTS-1:0]       generator_final;

  // Block table and per-slot block lists
  logic [BLOCKS-1:0]      block_free;
  logic [2:0]             block_length [BLOCKS];
  logic [BLOCKS-1:0]      block_final;
  logic [24:0]            block_address [BLOCKS];
  logic [3:0]             block_list [SLOTS][LIST_DEPTH];
  logic [3:0]             head_pointer [SLOTS];
  logic [3:0]             fill_pointer [SLOTS];
  logic [3:0]             tail_pointer [SLOTS];
  logic [3:0]             held_count [SLOTS];
  logic [2:0]             fill_offset [SLOTS];
  logic [2:0]             read_offset [SLOTS];
  logic [6:0]             ready_entries [SLOTS];
  logic [SLOTS-1:0]       pair_high;
  logic [3:0]             staged_count [SLOTS];
  logic [3:0]             response_count [SLOTS];

  // Head and fill blocks of each slot, kept as registers
  logic [3:0]             head_block [SLOTS];
  logic [2:0]             head_length [SLOTS];
  logic [SLOTS-1:0]       head_last_burst;
  logic [3:0]             fill_block [SLOTS];
  logic [2:0]             fill_length [SLOTS];
  logic [SLOTS-1:0]       fill_last_burst;
  logic [SLOTS-1:0]       head_end;
  logic [SLOTS-1:0]       head_final;
  logic [SLOTS-1:0]       fill_end;
  logic [SLOTS-1:0]       fill_final;
  logic [SLOTS-1:0]       fill_open;
  logic [SLOTS-1:0]       head_advance;
  logic [SLOTS-1:0]       fill_advance;
  logic [SLOTS-1:0]       fill_step;
  logic [SLOTS-1:0]       head_takes_new;
  logic [SLOTS-1:0]       fill_takes_new;
  logic [3:0]             head_next_block [SLOTS];
  logic [3:0]             fill_next_block [SLOTS];
  logic [2:0]             next_head_length [SLOTS];
  logic [2:0]             next_fill_length [SLOTS];
  logic [2:0]             next_read_offset [SLOTS];
  logic [2:0]             next_fill_offset [SLOTS];
  logic [3:0]             next_head_pointer [SLOTS];
  logic [3:0]             next_fill_pointer [SLOTS];
  logic [3:0]             next_tail_pointer [SLOTS];
  logic [SLOTS-1:0]       next_fill_last;
  logic [SLOTS-1:0]       next_fill_end;
  logic [SLOTS-1:0]       next_head_end;
  logic [SLOTS-1:0]       next_fill_open;
  logic [SLOTS-1:0]       next_busy;
  logic [SLOTS-1:0]       next_write;
  logic [1:0]             next_source [SLOTS];
  logic [SLOTS-1:0]       next_pair_high;

  // Reservation
  logic [4:0]             free_count;
  logic [2:0]             empty_count;
  logic                   spare_block;
  logic [2:0]             busy_count;
  logic [3:0]             block_share;
  logic [3:0]             free_index;
  logic [SLOTS-1:0]       reserve_request;
  logic [SLOTS-1:0]       reserve_choice;
  logic [1:0]             reserve_choice_slot;
  logic [SLOTS-1:0]       reserve_grant;
  logic [1:0]             reserve_slot;
  logic [3:0]             reserve_block;
  logic                   reserve_any;
  logic                   reserve_read;

  // R data and drain staging (buffer write port)
  logic                   r_valid_q;
  logic [3:0]             r_id_q;
  logic [127:0]           r_data_q;
  logic [1:0]             r_resp_q;
  logic                   r_last_q;
  logic                   r_take;
  logic [1:0]             r_slot;
  logic [SLOTS-1:0]       r_fill;
  logic [SLOTS-1:0]       stage_wanted;
  logic [SLOTS-1:0]       stage_take;
  logic [3:0]             source_open;
  logic [3:0]             source_take;
  logic [3:0]             source_high;
  logic [3:0]             source_request;
  logic [3:0]             source_grant;
  logic [1:0]             stage_source;
  logic [SLOTS-1:0]       stage_grant;
  logic [1:0]             stage_slot;
  logic                   stage_any;
  logic [127:0]           stage_data;
  logic                   buffer_write_enable;
  logic [6:0]             buffer_write_address;
  logic [127:0]           buffer_write_data;

  // Feed read-out and W (buffer read port)
  logic [SLOTS-1:0]       beat_complete;
  logic [SLOTS-1:0]       feed_request;
  logic [SLOTS-1:0]       feed_grant;
  logic [1:0]             feed_slot;
  logic                   feed_any;
  logic [1:0]             feed_outstanding;
  logic [3:0]             w_list_block [BLOCKS];
  logic [1:0]             w_list_slot [BLOCKS];
  logic [2:0]             w_list_length [BLOCKS];
  logic [4:0]             w_head;
  logic [4:0]             w_tail;
  logic [2:0]             w_offset;
  logic [3:0]             w_block;
  logic [1:0]             w_slot;
  logic [2:0]             w_length;
  logic                   w_end;
  logic                   w_advance;
  logic                   w_request;
  logic                   w_pop;
  logic [2:0]             w_outstanding;
  logic                   w_turn;
  logic                   read_feed;
  logic                   read_w;
  logic [SLOTS-1:0]       read_here;
  logic                   release_any;
  logic [3:0]             release_block;
  logic [SLOTS-1:0]       release_slot;

  // Read pipeline: access (macro inputs), then return (macro outputs)
  logic                   access_valid;
  logic [6:0]             access_address;
  logic                   access_feed;
  logic [1:0]             access_slot;
  logic                   access_beat;
  logic                   access_half;
  logic                   access_last;
  logic [3:0]             access_target;
  logic                   return_valid;
  logic                   return_feed;
  logic [1:0]             return_slot;
  logic                   return_beat;
  logic                   return_half;
  logic                   return_last;
  logic [3:0]             return_target;
  logic [127:0]           buffer_read_data;
  logic [127:0]           low_register [SLOTS];
  logic                   feed_push;
  logic [1:0]             feed_count;
  logic [261:0]           feed_push_data;
  logic                   w_push;
  logic [128:0]           w_push_data;

  // AW and B
  logic [SLOTS-1:0]       aw_request;
  logic [SLOTS-1:0]       aw_grant;
  logic [1:0]             aw_slot;
  logic                   aw_any;
  logic [3:0]             aw_block;
  logic                   b_valid_q;
  logic [3:0]             b_id_q;
  logic [1:0]             b_resp_q;

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  always_comb begin
    start_slot = '0;
    slot_free = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        start_slot = 2'(s);
        slot_free = 1'b1;
      end
    end
  end

  // A start waits while a slot's next burst is computed, because it is
  // loaded through the same datapath.
  assign start_ready = slot_free && !reset && bist_busy == 2'b00 && generator_stepping == '0;
  assign start_accept = start_valid && start_ready;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      start_load[s] = start_accept && start_slot == 2'(s);
    end
  end

  vpi_mem_address #(.SLOTS(SLOTS)) u_address (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_enable),
    .load          (start_load),
    .load_address  (start_address[31:7]),
    .load_stride   (start_stride[31:7]),
    .load_length   (start_length),
    .load_rows     (start_rows),
    .advance       (reserve_grant),
    .done          (generator_done),
    .stepping      (generator_stepping),
    .burst_address (generator_address),
    .burst_length  (generator_length),
    .burst_final   (generator_final)
  );

  // --------------------------------------------------------------------------
  // Block reservation
  // --------------------------------------------------------------------------

  always_comb begin
    free_index = '0;
    for (int b = BLOCKS - 1; b >= 0; b--) begin
      if (block_free[b]) begin
        free_index = 4'(b);
      end
    end
  end

  // Free blocks are counted rather than summed from the table, to keep the
  // sum out of the reservation path.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 5'(BLOCKS);
    end else begin
      free_count <= free_count - 5'(reserve_any) + 5'(release_any);
    end
  end

  // A slot may take a block only if every other slot that holds none could
  // still take one afterwards. Without this, a stream whose target has
  // stopped can hold all blocks while the fabric waits for another stream.
  // A slot also holds no more than (16 - 2 x idle slots) / busy slots
  // blocks, so that a lone stream that stalls leaves four blocks to the
  // next stream.
  always_comb begin
    busy_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      busy_count = busy_count + 3'(slot_busy[s]);
    end
    case (busy_count)
      3'd1:    block_share = 4'd10;
      3'd2:    block_share = 4'd6;
      default: block_share = 4'd4;
    endcase
  end

  always_comb begin
    empty_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      empty_count = empty_count + 3'(held_count[s] == 4'd0);
    end
  end

  // Free blocks never number fewer than the slots that hold none, so the
  // rule reduces to: the slot holds none, or a block is spare.
  assign spare_block = free_count > 5'(empty_count);

  // The choice is registered and carried out in the next cycle, in which no
  // slot may choose. A slot whose next burst is being computed waits one
  // more cycle.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic room;
      room = slot_write[s] ? tail_pointer[s] - fill_pointer[s] < 4'd2 : !axi_arvalid;
      reserve_request[s] = slot_busy[s] && !generator_done[s] && !generator_stepping[s] && room
                           && !reserve_any && (held_count[s] == 4'd0 || spare_block)
                           && held_count[s] < block_share;
    end
  end

  vpi_mem_round_robin #(.WIDTH(SLOTS)) u_reserve_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (reserve_request),
    .accept      (1'b1),
    .grant       (reserve_choice),
    .grant_index (reserve_choice_slot)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_grant <= '0;
    end else begin
      reserve_grant <= reserve_choice;
    end
  end

  always_ff @(posedge clk) begin
    reserve_slot <= reserve_choice_slot;
    reserve_block <= free_index;
  end

  assign reserve_any = |reserve_grant;
  assign reserve_read = reserve_any && !slot_write[reserve_slot];

  // --------------------------------------------------------------------------
  // AR channel
  // --------------------------------------------------------------------------

  assign axi_arsize = 3'b100;
  assign axi_arburst = 2'b01;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_arvalid <= 1'b0;
    end else if (reserve_read) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  // The payload is cleared in reset so that no unknown reaches the port.
  logic ar_clock;

  vpi_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (reserve_read || reset),
    .test_enable (scan_enable),
    .clk_gated   (ar_clock)
  );

  always_ff @(posedge ar_clock) begin
    if (reset) begin
      axi_arid <= '0;
      axi_araddr <= '0;
      axi_arlen <= '0;
    end else begin
      axi_arid <= {2'b00, reserve_slot};
      axi_araddr <= {generator_address[reserve_slot], 7'h00};
      axi_arlen <= {5'h00, generator_length[reserve_slot]};
    end
  end

  // --------------------------------------------------------------------------
  // R data into the buffer
  // --------------------------------------------------------------------------

  assign r_take = axi_rvalid && axi_rready;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= r_take;
    end
  end

  logic r_clock;

  vpi_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_take),
    .test_enable (scan_enable),
    .clk_gated   (r_clock)
  );

  always_ff @(posedge r_clock) begin
    r_id_q <= axi_rid;
    r_data_q <= axi_rdata;
    r_resp_q <= axi_rresp;
    r_last_q <= axi_rlast;
  end

  assign r_slot = r_id_q[1:0];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      r_fill[s] = r_valid_q && r_slot == 2'(s);
    end
  end

  // R takes every cycle on its own. While drain data waits for the write
  // port, rready drops every other cycle so that staging gets those cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= !(axi_rready && |stage_wanted);
    end
  end

  // --------------------------------------------------------------------------
  // Write staging from the drain
  // --------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      stage_wanted[s] = slot_busy[s] && slot_write[s] && fill_open[s] && drain_valid[slot_source[s]];
      stage_take[s] = pair_high[s] || fill_final[s];
    end
  end

  // Staging is arbitrated between output ports rather than slots, and each
  // port's state is registered from the next state of its slot, so that
  // drain_take is a short path from drain_valid. At most one slot with an
  // open block writes from each output port.
  always_ff @(posedge clk) begin
    if (reset) begin
      source_open <= '0;
      source_take <= '0;
      source_high <= '0;
    end else begin
      source_open <= '0;
      source_take <= '0;
      source_high <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (next_busy[s] && next_write[s] && next_fill_open[s]) begin
          source_open[next_source[s]] <= 1'b1;
          source_take[next_source[s]] <= next_pair_high[s] || (next_fill_end[s] && next_fill_last[s]);
          source_high[next_source[s]] <= next_pair_high[s];
        end
      end
    end
  end

  assign source_request = r_valid_q ? '0 : source_open & drain_valid;

  vpi_mem_round_robin #(.WIDTH(4)) u_stage_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (source_request),
    .accept      (1'b1),
    .grant       (source_grant),
    .grant_index (stage_source)
  );

  assign stage_any = |source_grant;

  always_comb begin
    stage_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      stage_grant[s] = stage_any && slot_busy[s] && slot_write[s] && fill_open[s] && slot_source[s] == stage_source;
      if (stage_grant[s]) begin
        stage_slot = 2'(s);
      end
    end
  end

  assign stage_data = drain_data[{stage_source, source_high[stage_source]} * 128 +: 128];

  // A vector is taken with its high half, or with its low half when that
  // is the stream's final entry (the high half is then dropped).
  assign drain_take = reset ? '0 : source_grant & source_take;

  // --------------------------------------------------------------------------
  // Buffer write port
  // --------------------------------------------------------------------------

  // Drain halves are written in the cycle they are chosen, which is a cycle
  // with no registered R beat.
  assign buffer_write_enable = r_valid_q || stage_any;
  assign buffer_write_address = r_valid_q ? {fill_block[r_slot], fill_offset[r_slot]}
                                          : {fill_block[stage_slot], fill_offset[stage_slot]};
  assign buffer_write_data = r_valid_q ? r_data_q : stage_data;

  // --------------------------------------------------------------------------
  // Feed read-out requests
  // --------------------------------------------------------------------------

  // The credit of a beat is taken when its low entry is read, so a beat that
  // holds a credit never waits on its target. The low entry is parked in the
  // slot's low register, which lets a block be freed even when the pair
  // continues in a block not yet reserved.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      beat_complete[s] = pair_high[s] || head_final[s];
      feed_request[s] = slot_busy[s] && !slot_write[s] && ready_entries[s] != 7'd0
                        && (pair_high[s] || target_credit[slot_target[s]])
                        && (!beat_complete[s] || feed_outstanding < 2'(FEED_DEPTH));
    end
  end

  vpi_mem_round_robin #(.WIDTH(SLOTS)) u_feed_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (feed_request),
    .accept      (read_feed),
    .grant       (feed_grant),
    .grant_index (feed_slot)
  );

  assign feed_any = |feed_grant;

  // --------------------------------------------------------------------------
  // W read-out requests
  // --------------------------------------------------------------------------

  assign w_end = w_offset == w_length;
  assign w_advance = read_w && w_end;
  assign w_pop = axi_wvalid && axi_wready;
  assign w_request = w_head != w_tail && w_outstanding < 3'(W_DEPTH);

  // --------------------------------------------------------------------------
  // Buffer read port
  // --------------------------------------------------------------------------

  assign read_feed = feed_any && (!w_request || !w_turn);
  assign read_w = w_request && (!feed_any || w_turn);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      read_here[s] = read_feed && feed_grant[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      w_turn <= 1'b0;
    end else if (feed_any && w_request) begin
      w_turn <= !w_turn;
    end
  end

  // credit_take is registered, so the crossbar counter falls two cycles after
  // the decision. A target is never taken from twice in two cycles, because
  // one stream uses it and its low entries alternate with high entries.
  always_ff @(posedge clk) begin
    credit_take <= '0;
    if (read_feed && !pair_high[feed_slot] && !reset) begin
      credit_take[slot_target[feed_slot]] <= 1'b1;
    end
  end

  assign release_any = |(read_here & head_end) || (read_w && w_end);
  assign release_block = read_feed ? head_block[feed_slot] : w_block;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      release_slot[s] = (read_here[s] && head_end[s]) || (read_w && w_end && w_slot == 2'(s));
    end
  end

  // The read address is registered before the macro to keep the arbitration
  // out of the macro's setup path.
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= read_feed || read_w;
    end
  end

  always_ff @(posedge clk) begin
    if (read_feed) begin
      access_address <= {head_block[feed_slot], read_offset[feed_slot]};
      access_feed <= 1'b1;
      access_slot <= feed_slot;
      access_beat <= beat_complete[feed_slot];
      access_half <= !pair_high[feed_slot] && head_final[feed_slot];
      access_last <= head_final[feed_slot];
      access_target <= slot_target[feed_slot];
    end else if (read_w) begin
      access_address <= {w_block, w_offset};
      access_feed <= 1'b0;
      access_last <= w_end;
    end
  end

  // --------------------------------------------------------------------------
  // Response buffer macros
  // --------------------------------------------------------------------------

  vpi_regfile_128x64 u_buffer_low (
    .clk           (clk),
    .reset         (reset),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[63:0]),
    .read_enable   (access_valid),
    .read_address  (access_address),
    .read_data     (buffer_read_data[63:0]),
    .bist_start    (bist_start),
    .bist_seed     (bist_seed),
    .bist_busy     (bist_busy[0]),
    .bist_done     (bist_done_each[0]),
    .bist_fail     (bist_fail[0])
  );

  vpi_regfile_128x64 u_buffer_high (
    .clk           (clk),
    .reset         (reset),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[127:64]),
    .read_enable   (access_valid),
    .read_address  (access_address),
    .read_data     (buffer_read_data[127:64]),
    .bist_start    (bist_start),
    .bist_seed     (bist_seed),
    .bist_busy     (bist_busy[1]),
    .bist_done     (bist_done_each[1]),
    .bist_fail     (bist_fail[1])
  );

  assign bist_done = &bist_done_each;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_feed <= access_feed;
    return_slot <= access_slot;
    return_beat <= access_beat;
    return_half <= access_half;
    return_last <= access_last;
    return_target <= access_target;
  end

  // Macro read data reaches the low registers and the queue entries through
  // at most one 2:1 mux.
  for (genvar s = 0; s < SLOTS; s++) begin : g_low
    logic         low_clock;
    logic [127:0] stored;

    vpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (return_valid && return_feed && !return_beat && return_slot == 2'(s)),
      .test_enable (scan_enable),
      .clk_gated   (low_clock)
    );

    always_ff @(posedge low_clock) begin
      stored <= buffer_read_data;
    end

    assign low_register[s] = stored;
  end

  // A half beat carries its one entry in both halves.
  assign feed_push = return_valid && return_feed && return_beat;
  assign feed_push_data = {return_target, return_half, return_last, buffer_read_data,
                           return_half ? buffer_read_data : low_register[return_slot]};
  assign w_push = return_valid && !return_feed;
  assign w_push_data = {return_last, buffer_read_data};

  // --------------------------------------------------------------------------
  // Output queues
  // --------------------------------------------------------------------------

  // The feed queue has no head register, because its push data already
  // passes the half-beat mux. Its outputs stay inside the top.
  vpi_gated_fifo #(
    .WIDTH (262),
    .DEPTH (FEED_DEPTH)
  ) u_feed_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_enable),
    .push        (feed_push),
    .push_data   (feed_push_data),
    .pop         (feed_valid && feed_ready),
    .head_valid  (feed_valid),
    .head_data   ({feed_target, feed_half, feed_last, feed_data}),
    .count       (feed_count)
  );

  logic w_head_last;

  // W leaves from a head register, because the AXI4 outputs have little
  // of the period left.
  vpi_mem_queue #(
    .WIDTH (129),
    .DEPTH (W_DEPTH)
  ) u_w_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_enable),
    .push        (w_push),
    .push_data   (w_push_data),
    .ready       (axi_wready),
    .valid       (axi_wvalid),
    .data        ({w_head_last, axi_wdata})
  );

  // The queue's entries hold no reset, so WLAST is qualified by WVALID to
  // keep it known after reset
  assign axi_wlast = w_head_last && axi_wvalid;
  assign axi_wstrb = '1;

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_outstanding <= '0;
      w_outstanding <= '0;
    end else begin
      case ({|(read_here & beat_complete), feed_valid && feed_ready})
        2'b10:   feed_outstanding <= feed_outstanding + 2'd1;
        2'b01:   feed_outstanding <= feed_outstanding - 2'd1;
        default: feed_outstanding <= feed_outstanding;
      endcase

      case ({read_w, w_pop})
        2'b10:   w_outstanding <= w_outstanding + 3'd1;
        2'b01:   w_outstanding <= w_outstanding - 3'd1;
        default: w_outstanding <= w_outstanding;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // AW channel and W list
  // --------------------------------------------------------------------------

  assign axi_awsize = 3'b100;
  assign axi_awburst = 2'b01;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      aw_request[s] = slot_busy[s] && slot_write[s] && staged_count[s] != 4'd0
                      && response_count[s] != 4'd15 && !axi_awvalid;
    end
  end

  vpi_mem_round_robin #(.WIDTH(SLOTS)) u_aw_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (aw_request),
    .accept      (1'b1),
    .grant       (aw_grant),
    .grant_index (aw_slot)
  );

  assign aw_any = |aw_grant;
  assign aw_block = head_block[aw_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_awvalid <= 1'b0;
    end else if (aw_any) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  logic aw_clock;

  vpi_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_any || reset),
    .test_enable (scan_enable),
    .clk_gated   (aw_clock)
  );

  always_ff @(posedge aw_clock) begin
    if (reset) begin
      axi_awid <= '0;
      axi_awaddr <= '0;
      axi_awlen <= '0;
    end else begin
      axi_awid <= {2'b00, aw_slot};
      axi_awaddr <= {block_address[aw_block], 7'h00};
      axi_awlen <= {5'h00, head_length[aw_slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      w_head <= '0;
      w_tail <= '0;
      w_offset <= '0;
    end else begin
      if (aw_any) begin
        w_tail <= w_tail + 5'd1;
      end
      if (read_w) begin
        w_offset <= w_end ? 3'd0 : w_offset + 3'd1;
        if (w_end) begin
          w_head <= w_head + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_any) begin
      w_list_block[w_tail[3:0]] <= aw_block;
      w_list_slot[w_tail[3:0]] <= aw_slot;
      w_list_length[w_tail[3:0]] <= head_length[aw_slot];
    end
  end

  // The burst at the head of the W list is kept in registers, in the same
  // way as the head and fill blocks of the slots.
  always_ff @(posedge clk) begin
    logic [3:0] w_next;
    logic       w_takes_new;
    w_next = w_head[3:0] + 4'd1;
    w_takes_new = aw_any && (w_advance ? w_head + 5'd1 == w_tail : w_head == w_tail);
    if (w_takes_new) begin
      w_block <= aw_block;
      w_slot <= aw_slot;
      w_length <= head_length[aw_slot];
    end else if (w_advance) begin
      w_block <= w_list_block[w_next];
      w_slot <= w_list_slot[w_next];
      w_length <= w_list_length[w_next];
    end
  end

  // --------------------------------------------------------------------------
  // B responses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_bready <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_valid_q <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid && axi_bready) begin
      b_id_q <= axi_bid;
      b_resp_q <= axi_bresp;
    end
  end

  // --------------------------------------------------------------------------
  // Block table
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      block_free <= '1;
    end else begin
      if (reserve_any) begin
        block_free[reserve_block] <= 1'b0;
      end
      if (release_any) begin
        block_free[release_block] <= 1'b1;
      end
    end
  end

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    logic        block_clock;
    logic [2:0]  stored_length;
    logic        stored_final;
    logic [24:0] stored_address;

    vpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (reserve_any && reserve_block == 4'(b)),
      .test_enable (scan_enable),
      .clk_gated   (block_clock)
    );

    always_ff @(posedge block_clock) begin
      stored_length <= generator_length[reserve_slot];
      stored_final <= generator_final[reserve_slot];
      stored_address <= generator_address[reserve_slot];
    end

    assign block_length[b] = stored_length;
    assign block_final[b] = stored_final;
    assign block_address[b] = stored_address;
  end

  // --------------------------------------------------------------------------
  // Head and fill blocks
  // --------------------------------------------------------------------------

  // Each slot keeps the block at its head and at its fill position, with
  // that block's length and final flag, in registers of their own. They
  // follow the list entry at the pointer, or the block being reserved when
  // the pointer reaches the tail in that cycle. The end-of-block and
  // open-block flags are registered as well and are computed from the next
  // offsets, pointers and lengths.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      head_final[s] = head_end[s] && head_last_burst[s];
      fill_final[s] = fill_end[s] && fill_last_burst[s];
      fill_step[s] = r_fill[s] || stage_grant[s];
      head_advance[s] = (read_here[s] && head_end[s]) || aw_grant[s];
      fill_advance[s] = fill_step[s] && fill_end[s];
    end
  end

  // The values after a move to the next block and after no move are formed
  // from registers alone, and the late read-out and staging decisions only
  // choose between them.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic       head_new_on_move;
      logic       head_new_on_stay;
      logic       fill_new_on_move;
      logic       fill_new_on_stay;
      logic [2:0] head_move_length;
      logic [2:0] head_stay_length;
      logic [2:0] fill_move_length;
      logic [2:0] fill_stay_length;
      logic       fill_move_last;
      logic       fill_stay_last;

      head_next_block[s] = block_list[s][head_pointer[s] + 4'd1];
      fill_next_block[s] = block_list[s][fill_pointer[s] + 4'd1];
      next_tail_pointer[s] = tail_pointer[s] + 4'(reserve_grant[s]);

      // Candidates
      head_new_on_move = reserve_grant[s] && head_pointer[s] + 4'd1 == tail_pointer[s];
      head_new_on_stay = reserve_grant[s] && head_pointer[s] == tail_pointer[s];
      fill_new_on_move = reserve_grant[s] && fill_pointer[s] + 4'd1 == tail_pointer[s];
      fill_new_on_stay = reserve_grant[s] && fill_pointer[s] == tail_pointer[s];
      head_move_length = head_new_on_move ? generator_length[s] : block_length[head_next_block[s]];
      head_stay_length = head_new_on_stay ? generator_length[s] : head_length[s];
      fill_move_length = fill_new_on_move ? generator_length[s] : block_length[fill_next_block[s]];
      fill_stay_length = fill_new_on_stay ? generator_length[s] : fill_length[s];
      fill_move_last = fill_new_on_move ? generator_final[s] : block_final[fill_next_block[s]];
      fill_stay_last = fill_new_on_stay ? generator_final[s] : fill_last_burst[s];

      // Head
      head_takes_new[s] = head_advance[s] ? head_new_on_move : head_new_on_stay;
      next_head_length[s] = head_advance[s] ? head_move_length : head_stay_length;
      next_head_pointer[s] = head_pointer[s] + 4'(head_advance[s]);
      if (read_here[s]) begin
        next_read_offset[s] = head_end[s] ? 3'd0 : read_offset[s] + 3'd1;
        next_head_end[s] = head_end[s] ? head_move_length == 3'd0 : read_offset[s] + 3'd1 == head_stay_length;
      end else begin
        next_read_offset[s] = read_offset[s];
        next_head_end[s] = read_offset[s] == (aw_grant[s] ? head_move_length : head_stay_length);
      end

      // Fill
      fill_takes_new[s] = fill_advance[s] ? fill_new_on_move : fill_new_on_stay;
      next_fill_length[s] = fill_advance[s] ? fill_move_length : fill_stay_length;
      next_fill_last[s] = fill_advance[s] ? fill_move_last : fill_stay_last;
      next_fill_pointer[s] = fill_pointer[s] + 4'(fill_advance[s]);
      next_fill_open[s] = fill_advance[s] ? fill_pointer[s] + 4'd1 != next_tail_pointer[s]
                                          : fill_pointer[s] != next_tail_pointer[s];
      if (fill_step[s]) begin
        next_fill_offset[s] = fill_end[s] ? 3'd0 : fill_offset[s] + 3'd1;
        next_fill_end[s] = fill_end[s] ? fill_move_length == 3'd0 : fill_offset[s] + 3'd1 == fill_stay_length;
      end else begin
        next_fill_offset[s] = fill_offset[s];
        next_fill_end[s] = fill_offset[s] == fill_stay_length;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      head_length[s] <= next_head_length[s];
      fill_length[s] <= next_fill_length[s];
      if (head_takes_new[s]) begin
        head_block[s] <= reserve_block;
        head_last_burst[s] <= generator_final[s];
      end else if (head_advance[s]) begin
        head_block[s] <= head_next_block[s];
        head_last_burst[s] <= block_final[head_next_block[s]];
      end
      fill_last_burst[s] <= next_fill_last[s];
      if (fill_takes_new[s]) begin
        fill_block[s] <= reserve_block;
      end else if (fill_advance[s]) begin
        fill_block[s] <= fill_next_block[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_finished[s] = slot_busy[s] && generator_done[s] && held_count[s] == 4'd0
                         && (!slot_write[s] || response_count[s] == 4'd0);
      next_busy[s] = start_load[s] || (slot_busy[s] && !slot_finished[s]);
      next_write[s] = start_load[s] ? start_write : slot_write[s];
      next_source[s] = start_load[s] ? start_source : slot_source[s];
      if (stage_grant[s]) begin
        next_pair_high[s] = !stage_take[s];
      end else if (read_here[s]) begin
        next_pair_high[s] = !beat_complete[s];
      end else begin
        next_pair_high[s] = pair_high[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= '0;
      slot_write <= '0;
      pair_high <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_target[s] <= '0;
        slot_source[s] <= '0;
        head_pointer[s] <= '0;
        fill_pointer[s] <= '0;
        tail_pointer[s] <= '0;
        held_count[s] <= '0;
        fill_offset[s] <= '0;
        read_offset[s] <= '0;
        head_end[s] <= 1'b0;
        fill_end[s] <= 1'b0;
        fill_open[s] <= 1'b0;
        ready_entries[s] <= '0;
        staged_count[s] <= '0;
        response_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic staged_here;
        logic response_here;
        staged_here = stage_grant[s] && fill_end[s];
        response_here = b_valid_q && b_id_q[1:0] == 2'(s);

        // Start and finish
        slot_busy[s] <= next_busy[s];
        slot_write[s] <= next_write[s];
        slot_source[s] <= next_source[s];
        if (start_load[s]) begin
          slot_target[s] <= start_target;
        end

        // Pointers, offsets and their flags
        head_pointer[s] <= next_head_pointer[s];
        fill_pointer[s] <= next_fill_pointer[s];
        tail_pointer[s] <= next_tail_pointer[s];
        read_offset[s] <= next_read_offset[s];
        fill_offset[s] <= next_fill_offset[s];
        head_end[s] <= next_head_end[s];
        fill_end[s] <= next_fill_end[s];
        fill_open[s] <= next_fill_open[s];

        // Counts, with the late controls on the last mux
        case ({reserve_grant[s], release_slot[s]})
          2'b10:   held_count[s] <= held_count[s] + 4'd1;
          2'b01:   held_count[s] <= held_count[s] - 4'd1;
          default: held_count[s] <= held_count[s];
        endcase

        case ({r_fill[s], read_here[s]})
          2'b10:   ready_entries[s] <= ready_entries[s] + 7'd1;
          2'b01:   ready_entries[s] <= ready_entries[s] - 7'd1;
          default: ready_entries[s] <= ready_entries[s];
        endcase

        pair_high[s] <= next_pair_high[s];

        // AW and B
        case ({staged_here, aw_grant[s]})
          2'b10:   staged_count[s] <= staged_count[s] + 4'd1;
          2'b01:   staged_count[s] <= staged_count[s] - 4'd1;
          default: staged_count[s] <= staged_count[s];
        endcase

        case ({aw_grant[s], response_here})
          2'b10:   response_count[s] <= response_count[s] + 4'd1;
          2'b01:   response_count[s] <= response_count[s] - 4'd1;
          default: response_count[s] <= response_count[s];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reserve_grant[s]) begin
        block_list[s][tail_pointer[s]] <= reserve_block;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Completion and errors
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      write_done <= 1'b0;
      error_response <= 1'b0;
    end else begin
      write_done <= |(slot_finished & slot_write);
      error_response <= (r_valid_q && r_resp_q != 2'b00) || (b_valid_q && b_resp_q != 2'b00);
    end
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
    end else if (scan_enable) begin
      checks_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      if (start_accept) begin
        assert (start_address[7:0] == 8'h00 && start_stride[7:0] == 8'h00)
          else $error("vpi_mem_engine: stream start not 256-byte aligned");
      end
      if (r_valid_q) begin
        assert (r_id_q[3:2] == 2'b00 && slot_busy[r_slot] && !slot_write[r_slot] && fill_open[r_slot])
          else $error("vpi_mem_engine: R beat for ID %0d with no burst outstanding", r_id_q);
        assert (r_last_q == fill_end[r_slot])
          else $error("vpi_mem_engine: RLAST does not match the burst length");
      end
      if (b_valid_q) begin
        assert (b_id_q[3:2] == 2'b00 && response_count[b_id_q[1:0]] != 4'd0)
          else $error("vpi_mem_engine: B response for ID %0d with no write outstanding", b_id_q);
      end
      if (stage_any && stage_take[stage_slot]) begin
        assert (drain_last[stage_source] == fill_final[stage_slot])
          else $error("vpi_mem_engine: drain_last does not match the stream length");
      end
      assert (feed_count <= feed_outstanding)
        else $error("vpi_mem_engine: feed queue holds more beats than were read");
      assert (free_count >= 5'(empty_count))
        else $error("vpi_mem_engine: fewer free blocks than slots holding none");
      assert (free_count == 5'($countones(block_free)))
        else $error("vpi_mem_engine: free block count out of step with the table");
      for (int p = 0; p < 4; p++) begin
        logic open;
        logic take;
        logic high;
        open = 1'b0;
        take = 1'b0;
        high = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_busy[s] && slot_write[s] && fill_open[s] && slot_source[s] == 2'(p)) begin
            open = 1'b1;
            take = stage_take[s];
            high = pair_high[s];
          end
        end
        assert (source_open[p] == open && (!open || (source_take[p] == take && source_high[p] == high)))
          else $error("vpi_mem_engine: staging state of output port %0d out of step with its slot", p);
      end
      assert ($countones(stage_grant) <= 1)
        else $error("vpi_mem_engine: two write slots stage from one output port");
      assert ($countones(slot_finished & slot_write) <= 1)
        else $error("vpi_mem_engine: two write streams finished in one cycle");
      for (int s = 0; s < SLOTS; s++) begin
        if (head_pointer[s] != tail_pointer[s]) begin
          assert (head_block[s] == block_list[s][head_pointer[s]]
                  && head_length[s] == block_length[head_block[s]]
                  && head_last_burst[s] == block_final[head_block[s]])
            else $error("vpi_mem_engine: head block of slot %0d out of step with its list", s);
        end
        if (fill_open[s]) begin
          assert (fill_block[s] == block_list[s][fill_pointer[s]]
                  && fill_length[s] == block_length[fill_block[s]]
                  && fill_last_burst[s] == block_final[fill_block[s]])
            else $error("vpi_mem_engine: fill block of slot %0d out of step with its list", s);
          assert (fill_end[s] == (fill_offset[s] == fill_length[s]))
            else $error("vpi_mem_engine: fill end flag of slot %0d wrong", s);
        end
        if (head_pointer[s] != tail_pointer[s] && !slot_write[s]) begin
          assert (head_end[s] == (read_offset[s] == head_length[s]))
            else $error("vpi_mem_engine: head end flag of slot %0d wrong", s);
        end
        assert (fill_open[s] == (fill_pointer[s] != tail_pointer[s]))
          else $error("vpi_mem_engine: open flag of slot %0d wrong", s);
      end
      if (w_head != w_tail) begin
        assert (w_block == w_list_block[w_head[3:0]] && w_slot == w_list_slot[w_head[3:0]]
                && w_length == w_list_length[w_head[3:0]])
          else $error("vpi_mem_engine: W burst out of step with the W list");
      end
    end
  end

endmodule
