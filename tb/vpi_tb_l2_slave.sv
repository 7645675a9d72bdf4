// ============================================================================
// vpi_tb_l2_slave.sv: AXI4 model of the tile's L2 slice
// ============================================================================

`timescale 1ns/1ps

module vpi_tb_l2_slave (
  input  logic         clk,
  input  logic         reset_n,
  input  int           cycle,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp
);

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------
  // Beats never written read back a pattern of their address, so the bench
  // can predict any read without preloading.
  logic [127:0] memory [int unsigned];

  function automatic logic [127:0] initial_beat(input logic [31:0] address);
    logic [31:0] word;
    word = {address[31:4], 4'h0};
    return {word ^ 32'hC3A5_0F1E, ~word, word * 32'd2654435761, word};
  endfunction

  function automatic logic [127:0] read_beat(input logic [31:0] address);
    int unsigned key;
    key = address >> 4;
    if (memory.exists(key))
      return memory[key];
    return initial_beat(address);
  endfunction

  task automatic preload(input logic [31:0] address, input logic [127:0] beat);
    memory[address >> 4] = beat;
  endtask

  // addresses with bits 31:28 = 0xE answer SLVERR
  function automatic logic [1:0] response_for(input logic [31:0] address);
    return (address[31:28] == 4'hE) ? 2'b10 : 2'b00;
  endfunction

  // --------------------------------------------------------------------------
  // Settings and statistics
  // --------------------------------------------------------------------------
  int read_latency    = 8;
  int write_latency   = 4;
  int arready_percent = 100;
  int awready_percent = 100;
  int wready_percent  = 100;
  int rvalid_percent  = 100;
  bit interleave      = 0;
  // AXI4 lets a slave wait for write data before it takes the address, so
  // with this set AWREADY rises only after a burst's first W beat.
  bit aw_after_w      = 0;
  int unsigned random_state = 32'h2468_ace1;

  int ar_count = 0;
  int aw_count = 0;
  int r_beats  = 0;
  int w_beats  = 0;
  int b_count  = 0;
  int first_r  = -1;
  int last_r   = -1;
  int first_w  = -1;
  int last_w   = -1;

  // R beats and bursts in flight of one stream, told apart by address
  // whatever slot it has
  logic [31:0] watch_low   = 0;
  logic [31:0] watch_high  = 0;
  int          watch_beats = 0;
  int          watch_first = -1;
  int          watch_last  = -1;
  int          watch_open  = 0;
  int          watch_most  = 0;

  task automatic watch_reads(input logic [31:0] low, input logic [31:0] high);
    watch_low   = low;
    watch_high  = high;
    watch_beats = 0;
    watch_first = -1;
    watch_last  = -1;
    watch_open  = 0;
    watch_most  = 0;
  endtask

  task automatic clear_statistics();
    ar_count = 0;
    aw_count = 0;
    r_beats  = 0;
    w_beats  = 0;
    b_count  = 0;
    first_r  = -1;
    last_r   = -1;
    first_w  = -1;
    last_w   = -1;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Outstanding transactions
  // --------------------------------------------------------------------------
  int          read_id    [$];
  logic [31:0] read_addr  [$];
  int          read_len   [$];
  int          read_ready [$];
  int          read_beat_index [$];

  int          write_id   [$];
  logic [31:0] write_addr [$];
  int          write_len  [$];
  int          write_beat = 0;

  logic [127:0] w_data [$];
  int           w_bursts_started = 0;
  int           aw_taken         = 0;
  bit           w_in_burst       = 0;

  int          response_id    [$];
  int          response_ready [$];
  logic [1:0]  response_code  [$];
  logic [1:0]  write_response = 0;

  int r_index = 0;
  logic [31:0] r_address = 0;
  int candidates [$];
  bit older_same_id = 0;
  bit r_sent  = 0;
  bit b_sent  = 0;

  initial begin
    axi_arready = 0;
    axi_rvalid  = 0;
    axi_rid     = 0;
    axi_rdata   = 0;
    axi_rresp   = 0;
    axi_rlast   = 0;
    axi_awready = 0;
    axi_wready  = 0;
    axi_bvalid  = 0;
    axi_bid     = 0;
    axi_bresp   = 0;
  end

  // --------------------------------------------------------------------------
  // Channel sequencing on the falling edge
  // --------------------------------------------------------------------------
  always @(negedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_id.delete();
      read_addr.delete();
      read_len.delete();
      read_ready.delete();
      read_beat_index.delete();
      write_id.delete();
      write_addr.delete();
      write_len.delete();
      response_id.delete();
      response_ready.delete();
      response_code.delete();
      w_data.delete();
      w_bursts_started = 0;
      aw_taken         = 0;
      w_in_burst       = 0;
      write_beat     = 0;
      write_response = 0;
      r_sent      = 0;
      b_sent      = 0;
      axi_arready = 0;
      axi_rvalid  = 0;
      axi_rlast   = 0;
      axi_awready = 0;
      axi_wready  = 0;
      axi_bvalid  = 0;
    end else begin
      if (r_sent) begin
        axi_rvalid = 0;
        r_sent     = 0;
      end
      if (b_sent) begin
        axi_bvalid = 0;
        b_sent     = 0;
      end

      // read address
      axi_arready = chance(arready_percent);
      if (axi_arvalid === 1'b1 && axi_arready) begin
        read_id.push_back(axi_arid);
        read_addr.push_back(axi_araddr);
        read_len.push_back(axi_arlen);
        read_ready.push_back(cycle + 1 + read_latency);
        read_beat_index.push_back(0);
        ar_count++;
        if (axi_araddr >= watch_low && axi_araddr < watch_high) begin
          watch_open++;
          if (watch_open > watch_most)
            watch_most = watch_open;
        end
      end

      // read data, in order per ID
      if (!axi_rvalid && chance(rvalid_percent)) begin
        candidates.delete();
        for (int i = 0; i < read_id.size(); i++) begin
          older_same_id = 0;
          for (int j = 0; j < i; j++)
            if (read_id[j] == read_id[i])
              older_same_id = 1;
          if (!older_same_id && read_ready[i] <= cycle + 1)
            candidates.push_back(i);
        end
        if (candidates.size() > 0) begin
          if (interleave)
            r_index = candidates[next_random() % candidates.size()];
          else
            r_index = candidates[0];
          axi_rvalid = 1;
          axi_rid    = read_id[r_index];
          axi_rdata  = read_beat(read_addr[r_index] + 16 * read_beat_index[r_index]);
          axi_rresp  = response_for(read_addr[r_index]);
          axi_rlast  = read_beat_index[r_index] == read_len[r_index];
        end
      end
      if (axi_rvalid && axi_rready === 1'b1) begin
        r_beats++;
        if (first_r < 0)
          first_r = cycle + 1;
        last_r = cycle + 1;
        r_address = read_addr[r_index] + 16 * read_beat_index[r_index];
        if (r_address >= watch_low && r_address < watch_high) begin
          watch_beats++;
          if (watch_first < 0)
            watch_first = cycle + 1;
          watch_last = cycle + 1;
          if (axi_rlast)
            watch_open--;
        end
        if (axi_rlast) begin
          read_id.delete(r_index);
          read_addr.delete(r_index);
          read_len.delete(r_index);
          read_ready.delete(r_index);
          read_beat_index.delete(r_index);
        end else begin
          read_beat_index[r_index] = read_beat_index[r_index] + 1;
        end
        r_sent = 1;
      end

      // write address
      if (aw_after_w)
        axi_awready = w_bursts_started > aw_taken && chance(awready_percent);
      else
        axi_awready = chance(awready_percent);
      if (axi_awvalid === 1'b1 && axi_awready) begin
        write_id.push_back(axi_awid);
        write_addr.push_back(axi_awaddr);
        write_len.push_back(axi_awlen);
        aw_count++;
        aw_taken++;
      end

      // write data, held until its address is known
      if (aw_after_w)
        axi_wready = w_data.size() < 64 && chance(wready_percent);
      else
        axi_wready = write_id.size() > 0 && chance(wready_percent);
      if (axi_wvalid === 1'b1 && axi_wready) begin
        w_data.push_back(axi_wdata);
        if (!w_in_burst)
          w_bursts_started++;
        w_in_burst = axi_wlast !== 1'b1;
        w_beats++;
        if (first_w < 0)
          first_w = cycle + 1;
        last_w = cycle + 1;
      end

      while (write_id.size() > 0 && w_data.size() > 0) begin
        memory[(write_addr[0] >> 4) + write_beat] = w_data.pop_front();
        write_response = write_response | response_for(write_addr[0]);
        if (write_beat == write_len[0]) begin
          response_id.push_back(write_id[0]);
          response_ready.push_back(cycle + 1 + write_latency);
          response_code.push_back(write_response);
          write_id.pop_front();
          write_addr.pop_front();
          write_len.pop_front();
          write_beat     = 0;
          write_response = 0;
        end else begin
          write_beat++;
        end
      end

      // write response
      if (!axi_bvalid && response_id.size() > 0 && response_ready[0] <= cycle + 1) begin
        axi_bvalid = 1;
        axi_bid    = response_id[0];
        axi_bresp  = response_code[0];
      end
      if (axi_bvalid && axi_bready === 1'b1) begin
        response_id.pop_front();
        response_ready.pop_front();
        response_code.pop_front();
        b_count++;
        b_sent = 1;
      end
    end
  end

endmodule
