// ============================================================================
// vpi_mem_engine.sv: AXI4 memory streams through the response buffer
// ============================================================================

module vpi_mem_engine (
  input  logic          clk,
  input  logic          reset,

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
  localparam int BLOCKS     = 8;
  localparam int LIST_DEPTH = 8;
  // A read decision reaches the queue head four cycles later, and its place
  // is counted free one cycle after the pop. Three feed entries keep one beat
  // every two cycles. W also reuses the place of a beat taken in the same
  // cycle, so four W entries keep one beat per cycle. That term uses
  // axi_wready but never reaches the feed side or credit_take.
  localparam int FEED_DEPTH = 3;
  localparam int W_DEPTH    = 4;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Slots
  logic [SLOTS-1:0]  slot_busy;
  logic [SLOTS-1:0]  slot_write;
  logic [3:0]        slot_target [SLOTS];
  logic [1:0]        slot_source [SLOTS];
  logic [SLOTS-1:0]  slot_finished;
  logic [1:0]        start_slot;
  logic              slot_free;
  logic              start_accept;
  logic [1:0]        bist_busy;
  logic [1:0]        bist_done_each;

  // Address generators
  logic [SLOTS-1:0]  generator_done;
  logic [23:0]       generator_address [SLOTS];
  logic [3:0]        generator_length [SLOTS];
  logic [SLOTS-1:0]  generator_final;

  // Blocks and per-slot block lists
  logic [BLOCKS-1:0] block_free;
  logic [3:0]        block_length [BLOCKS];
  logic [BLOCKS-1:0] block_final;
  logic [23:0]       block_address [BLOCKS];
  logic [2:0]        block_list [SLOTS][LIST_DEPTH];
  logic [2:0]        head_pointer [SLOTS];
  logic [2:0]        fill_pointer [SLOTS];
  logic [2:0]        tail_pointer [SLOTS];
  logic [2:0]        held_count [SLOTS];
  logic [3:0]        fill_offset [SLOTS];
  logic [3:0]        read_offset [SLOTS];
  logic [6:0]        ready_entries [SLOTS];
  logic [SLOTS-1:0]  pair_high;
  logic [2:0]        staged_count [SLOTS];
  logic [3:0]        response_count [SLOTS];

  // Reservation
  logic [3:0]        free_count;
  logic [2:0]        busy_count;
  logic [2:0]        block_share;
  logic [2:0]        free_index;
  logic [SLOTS-1:0]  reserve_request;
  logic [SLOTS-1:0]  reserve_grant;
  logic [1:0]        reserve_slot;
  logic              reserve_any;
  logic              reserve_read;

  // R data and drain staging (buffer write port)
  logic              r_valid_q;
  logic [3:0]        r_id_q;
  logic [127:0]      r_data_q;
  logic [1:0]        r_resp_q;
  logic              r_last_q;
  logic [1:0]        r_slot;
  logic [2:0]        r_block;
  logic              r_block_end;
  logic [SLOTS-1:0]  stage_wanted;
  logic [SLOTS-1:0]  stage_request;
  logic [SLOTS-1:0]  stage_grant;
  logic [1:0]        stage_slot;
  logic              stage_any;
  logic              stage_room;
  logic [2:0]        stage_block;
  logic              stage_block_end;
  logic              stage_final;
  logic              stage_take;
  logic [127:0]      stage_data;
  logic              buffer_write_enable;
  logic [6:0]        buffer_write_address;
  logic [127:0]      buffer_write_data;

  // Feed read-out and W (buffer read port)
  logic [2:0]        head_block [SLOTS];
  logic [SLOTS-1:0]  head_end;
  logic [SLOTS-1:0]  head_final;
  logic [SLOTS-1:0]  beat_complete;
  logic [SLOTS-1:0]  feed_request;
  logic [SLOTS-1:0]  feed_grant;
  logic [1:0]        feed_slot;
  logic              feed_any;
  logic [1:0]        feed_outstanding;
  logic [2:0]        w_list_block [BLOCKS];
  logic [1:0]        w_list_slot [BLOCKS];
  logic [3:0]        w_head;
  logic [3:0]        w_tail;
  logic [3:0]        w_offset;
  logic [2:0]        w_block;
  logic [1:0]        w_slot;
  logic              w_end;
  logic              w_request;
  logic              w_request_on_pop;
  logic              w_pop;
  logic [2:0]        w_outstanding;
  logic              w_turn;
  logic              read_feed;
  logic              read_w;
  logic              release_any;
  logic [2:0]        release_block;
  logic [SLOTS-1:0]  release_slot;

  // Read pipeline: access (macro inputs), return (macro outputs), data
  logic              access_valid;
  logic [6:0]        access_address;
  logic              access_feed;
  logic [1:0]        access_slot;
  logic              access_beat;
  logic              access_half;
  logic              access_last;
  logic [3:0]        access_target;
  logic              return_valid;
  logic              return_feed;
  logic [1:0]        return_slot;
  logic              return_beat;
  logic              return_half;
  logic              return_last;
  logic [3:0]        return_target;
  logic              data_valid;
  logic              data_feed;
  logic [1:0]        data_slot;
  logic              data_beat;
  logic              data_half;
  logic              data_last;
  logic [3:0]        data_target;
  logic [127:0]      buffer_read_data;
  logic [127:0]      read_data_q;
  logic [127:0]      low_register [SLOTS];
  logic              feed_push;
  logic [261:0]      feed_push_data;
  logic              w_push;
  logic [128:0]      w_push_data;

  // AW and B
  logic [SLOTS-1:0]  aw_request;
  logic [SLOTS-1:0]  aw_grant;
  logic [1:0]        aw_slot;
  logic              aw_any;
  logic [2:0]        aw_block;
  logic              b_valid_q;
  logic [3:0]        b_id_q;
  logic [1:0]        b_resp_q;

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

  assign start_ready = slot_free && !reset && bist_busy == 2'b00;
  assign start_accept = start_valid && start_ready;

  for (genvar s = 0; s < SLOTS; s++) begin : g_generator
    vpi_mem_address u_address (
      .clk           (clk),
      .reset         (reset),
      .load          (start_accept && start_slot == 2'(s)),
      .load_address  (start_address[31:8]),
      .load_stride   (start_stride[31:8]),
      .load_length   (start_length),
      .load_rows     (start_rows),
      .advance       (reserve_grant[s]),
      .done          (generator_done[s]),
      .burst_address (generator_address[s]),
      .burst_length  (generator_length[s]),
      .burst_final   (generator_final[s])
    );
  end

  // --------------------------------------------------------------------------
  // Block reservation
  // --------------------------------------------------------------------------

  always_comb begin
    free_count = '0;
    free_index = '0;
    for (int b = BLOCKS - 1; b >= 0; b--) begin
      free_count = free_count + 4'(block_free[b]);
      if (block_free[b]) begin
        free_index = 3'(b);
      end
    end
  end

  // A slot may take a block only if every other slot that holds none could
  // still take one afterwards. Without this, a stream whose target has
  // stopped can hold all blocks while the fabric waits for another stream.
  // A slot also holds no more than its share, (8 - idle slots) / busy slots,
  // so that a stalled stream started together with another leaves it three.
  always_comb begin
    busy_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      busy_count = busy_count + 3'(slot_busy[s]);
    end
    case (busy_count)
      3'd1:    block_share = 3'd5;
      3'd2:    block_share = 3'd3;
      default: block_share = 3'd2;
    endcase
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [3:0] empty_others;
      logic       room;
      empty_others = '0;
      for (int other = 0; other < SLOTS; other++) begin
        if (other != s && held_count[other] == 3'd0) begin
          empty_others = empty_others + 4'd1;
        end
      end
      room = slot_write[s] ? tail_pointer[s] - fill_pointer[s] < 3'd2 : !axi_arvalid;
      reserve_request[s] = slot_busy[s] && !generator_done[s] && room
                           && free_count > empty_others && held_count[s] < block_share;
    end
  end

  vpi_mem_round_robin #(.WIDTH(SLOTS)) u_reserve_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (reserve_request),
    .accept      (1'b1),
    .grant       (reserve_grant),
    .grant_index (reserve_slot)
  );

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
      axi_arid <= '0;
      axi_araddr <= '0;
      axi_arlen <= '0;
    end else if (reserve_read) begin
      axi_arvalid <= 1'b1;
      axi_arid <= {2'b00, reserve_slot};
      axi_araddr <= {generator_address[reserve_slot], 8'h00};
      axi_arlen <= {4'h0, generator_length[reserve_slot]};
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // R data into the buffer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      r_id_q <= axi_rid;
      r_data_q <= axi_rdata;
      r_resp_q <= axi_rresp;
      r_last_q <= axi_rlast;
    end
  end

  assign r_slot = r_id_q[1:0];
  assign r_block = block_list[r_slot][fill_pointer[r_slot]];
  assign r_block_end = fill_offset[r_slot] == block_length[r_block];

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

  assign stage_room = !r_valid_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      stage_wanted[s] = slot_busy[s] && slot_write[s] && fill_pointer[s] != tail_pointer[s]
                        && drain_valid[slot_source[s]];
    end
  end

  assign stage_request = stage_room ? stage_wanted : '0;

  vpi_mem_round_robin #(.WIDTH(SLOTS)) u_stage_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (stage_request),
    .accept      (1'b1),
    .grant       (stage_grant),
    .grant_index (stage_slot)
  );

  assign stage_any = |stage_grant;
  assign stage_block = block_list[stage_slot][fill_pointer[stage_slot]];
  assign stage_block_end = fill_offset[stage_slot] == block_length[stage_block];
  assign stage_final = stage_block_end && block_final[stage_block];
  assign stage_take = pair_high[stage_slot] || stage_final;
  assign stage_data = drain_data[{slot_source[stage_slot], pair_high[stage_slot]} * 128 +: 128];

  always_comb begin
    drain_take = '0;
    if (stage_any && stage_take && !reset) begin
      drain_take[slot_source[stage_slot]] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer write port
  // --------------------------------------------------------------------------

  // Drain halves are written in the cycle they are chosen, which is a cycle
  // with no registered R beat.
  assign buffer_write_enable = r_valid_q || stage_any;
  assign buffer_write_address = r_valid_q ? {r_block, fill_offset[r_slot]} : {stage_block, fill_offset[stage_slot]};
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
      head_block[s] = block_list[s][head_pointer[s]];
      head_end[s] = read_offset[s] == block_length[head_block[s]];
      head_final[s] = head_end[s] && block_final[head_block[s]];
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

  assign w_block = w_list_block[w_head[2:0]];
  assign w_slot = w_list_slot[w_head[2:0]];
  assign w_end = w_offset == block_length[w_block];
  assign w_pop = axi_wvalid && axi_wready;
  assign w_request = w_head != w_tail && w_outstanding < 3'(W_DEPTH);
  assign w_request_on_pop = w_head != w_tail && w_pop;

  // --------------------------------------------------------------------------
  // Buffer read port
  // --------------------------------------------------------------------------

  assign read_feed = feed_any && (!w_request || !w_turn);
  assign read_w = (w_request && (!feed_any || w_turn)) || (w_request_on_pop && !feed_any);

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

  assign release_any = (read_feed && head_end[feed_slot]) || (read_w && w_end);
  assign release_block = read_feed ? head_block[feed_slot] : w_block;

  always_comb begin
    release_slot = '0;
    if (read_feed && head_end[feed_slot]) begin
      release_slot[feed_slot] = 1'b1;
    end
    if (read_w && w_end) begin
      release_slot[w_slot] = 1'b1;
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
  // Read data pipeline
  // --------------------------------------------------------------------------

  // Macro read data goes straight into read_data_q with no mux in front.
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      return_valid <= access_valid;
      data_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_feed <= access_feed;
    return_slot <= access_slot;
    return_beat <= access_beat;
    return_half <= access_half;
    return_last <= access_last;
    return_target <= access_target;
    data_feed <= return_feed;
    data_slot <= return_slot;
    data_beat <= return_beat;
    data_half <= return_half;
    data_last <= return_last;
    data_target <= return_target;
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      read_data_q <= buffer_read_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (data_valid && data_feed && !data_beat && data_slot == 2'(s)) begin
        low_register[s] <= read_data_q;
      end
    end
  end

  // A half beat carries its one entry in both halves.
  assign feed_push = data_valid && data_feed && data_beat;
  assign feed_push_data = {data_target, data_half, data_last, read_data_q,
                           data_half ? read_data_q : low_register[data_slot]};
  assign w_push = data_valid && !data_feed;
  assign w_push_data = {data_last, read_data_q};

  // --------------------------------------------------------------------------
  // Output queues
  // --------------------------------------------------------------------------

  vpi_mem_queue #(.WIDTH(262), .DEPTH(FEED_DEPTH)) u_feed_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (feed_push),
    .push_data (feed_push_data),
    .ready     (feed_ready),
    .valid     (feed_valid),
    .data      ({feed_target, feed_half, feed_last, feed_data})
  );

  vpi_mem_queue #(.WIDTH(129), .DEPTH(W_DEPTH)) u_w_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (w_push),
    .push_data (w_push_data),
    .ready     (axi_wready),
    .valid     (axi_wvalid),
    .data      ({axi_wlast, axi_wdata})
  );

  assign axi_wstrb = '1;

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_outstanding <= '0;
      w_outstanding <= '0;
    end else begin
      feed_outstanding <= feed_outstanding + 2'(read_feed && beat_complete[feed_slot]) - 2'(feed_valid && feed_ready);
      w_outstanding <= w_outstanding + 3'(read_w) - 3'(w_pop);
    end
  end

  // --------------------------------------------------------------------------
  // AW channel and W list
  // --------------------------------------------------------------------------

  assign axi_awsize = 3'b100;
  assign axi_awburst = 2'b01;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      aw_request[s] = slot_busy[s] && slot_write[s] && staged_count[s] != 3'd0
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
  assign aw_block = block_list[aw_slot][head_pointer[aw_slot]];

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_awvalid <= 1'b0;
      axi_awid <= '0;
      axi_awaddr <= '0;
      axi_awlen <= '0;
    end else if (aw_any) begin
      axi_awvalid <= 1'b1;
      axi_awid <= {2'b00, aw_slot};
      axi_awaddr <= {block_address[aw_block], 8'h00};
      axi_awlen <= {4'h0, block_length[aw_block]};
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      w_head <= '0;
      w_tail <= '0;
      w_offset <= '0;
    end else begin
      if (aw_any) begin
        w_tail <= w_tail + 4'd1;
      end
      if (read_w) begin
        w_offset <= w_end ? 4'd0 : w_offset + 4'd1;
        if (w_end) begin
          w_head <= w_head + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_any) begin
      w_list_block[w_tail[2:0]] <= aw_block;
      w_list_slot[w_tail[2:0]] <= aw_slot;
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
        block_free[free_index] <= 1'b0;
      end
      if (release_any) begin
        block_free[release_block] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_any) begin
      block_length[free_index] <= generator_length[reserve_slot];
      block_final[free_index] <= generator_final[reserve_slot];
      block_address[free_index] <= generator_address[reserve_slot];
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_finished[s] = slot_busy[s] && generator_done[s] && held_count[s] == 3'd0
                         && (!slot_write[s] || response_count[s] == 4'd0);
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
        ready_entries[s] <= '0;
        staged_count[s] <= '0;
        response_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic r_fill;
        logic read_here;
        logic staged_here;
        logic response_here;
        r_fill = r_valid_q && r_slot == 2'(s);
        read_here = read_feed && feed_slot == 2'(s);
        staged_here = stage_grant[s] && stage_block_end;
        response_here = b_valid_q && b_id_q[1:0] == 2'(s);

        // Start and finish
        if (start_accept && start_slot == 2'(s)) begin
          slot_busy[s] <= 1'b1;
          slot_write[s] <= start_write;
          slot_target[s] <= start_target;
          slot_source[s] <= start_source;
        end else if (slot_finished[s]) begin
          slot_busy[s] <= 1'b0;
        end

        // Reservation and release
        if (reserve_grant[s]) begin
          tail_pointer[s] <= tail_pointer[s] + 3'd1;
        end
        held_count[s] <= held_count[s] + 3'(reserve_grant[s]) - 3'(release_slot[s]);

        // Filling block: R data for reads, drain staging for writes
        if (r_fill || stage_grant[s]) begin
          if (r_fill ? r_block_end : stage_block_end) begin
            fill_offset[s] <= '0;
            fill_pointer[s] <= fill_pointer[s] + 3'd1;
          end else begin
            fill_offset[s] <= fill_offset[s] + 4'd1;
          end
        end
        ready_entries[s] <= ready_entries[s] + 7'(r_fill) - 7'(read_here);

        // Read-out
        if (read_here) begin
          pair_high[s] <= !beat_complete[s];
          if (head_end[s]) begin
            read_offset[s] <= '0;
            head_pointer[s] <= head_pointer[s] + 3'd1;
          end else begin
            read_offset[s] <= read_offset[s] + 4'd1;
          end
        end

        // Drain halves
        if (stage_grant[s]) begin
          pair_high[s] <= !stage_take;
        end

        // AW and B
        if (aw_grant[s]) begin
          head_pointer[s] <= head_pointer[s] + 3'd1;
        end
        staged_count[s] <= staged_count[s] + 3'(staged_here) - 3'(aw_grant[s]);
        response_count[s] <= response_count[s] + 4'(aw_grant[s]) - 4'(response_here);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reserve_grant[s]) begin
        block_list[s][tail_pointer[s]] <= free_index;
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

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (start_accept) begin
        assert (start_address[7:0] == 8'h00 && start_stride[7:0] == 8'h00)
          else $error("vpi_mem_engine: stream start not 256-byte aligned");
      end
      if (r_valid_q) begin
        assert (r_id_q[3:2] == 2'b00 && slot_busy[r_slot] && !slot_write[r_slot]
                && fill_pointer[r_slot] != tail_pointer[r_slot])
          else $error("vpi_mem_engine: R beat for ID %0d with no burst outstanding", r_id_q);
        assert (r_last_q == r_block_end)
          else $error("vpi_mem_engine: RLAST does not match the burst length");
      end
      if (b_valid_q) begin
        assert (b_id_q[3:2] == 2'b00 && response_count[b_id_q[1:0]] != 4'd0)
          else $error("vpi_mem_engine: B response for ID %0d with no write outstanding", b_id_q);
      end
      if (stage_any && stage_take) begin
        assert (drain_last[slot_source[stage_slot]] == stage_final)
          else $error("vpi_mem_engine: drain_last does not match the stream length");
      end
      assert ($countones(slot_finished & slot_write) <= 1)
        else $error("vpi_mem_engine: two write streams finished in one cycle");
    end
  end

endmodule
