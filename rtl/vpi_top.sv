// ============================================================================
// vpi_top.sv: Auger-VPI top with four partitions
// ============================================================================

module vpi_top
  import vpi_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         clk_test,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         test_mode,
  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PARTITIONS*PARTITION_CHAINS+TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PARTITIONS*PARTITION_CHAINS+TOP_CHAINS-1:0] scan_out,
  output logic         fabric_in0_valid,
  input  logic         fabric_in0_ready,
  output logic [255:0] fabric_in0_data,
  output logic         fabric_in1_valid,
  input  logic         fabric_in1_ready,
  output logic [255:0] fabric_in1_data,
  output logic         fabric_in2_valid,
  input  logic         fabric_in2_ready,
  output logic [255:0] fabric_in2_data,
  output logic         fabric_in3_valid,
  input  logic         fabric_in3_ready,
  output logic [255:0] fabric_in3_data,
  output logic         fabric_in4_valid,
  input  logic         fabric_in4_ready,
  output logic [255:0] fabric_in4_data,
  output logic         fabric_in5_valid,
  input  logic         fabric_in5_ready,
  output logic [255:0] fabric_in5_data,
  output logic         fabric_in6_valid,
  input  logic         fabric_in6_ready,
  output logic [255:0] fabric_in6_data,
  output logic         fabric_in7_valid,
  input  logic         fabric_in7_ready,
  output logic [255:0] fabric_in7_data,
  input  logic         fabric_out0_valid,
  output logic         fabric_out0_ready,
  input  logic [255:0] fabric_out0_data,
  input  logic         fabric_out1_valid,
  output logic         fabric_out1_ready,
  input  logic [255:0] fabric_out1_data,
  input  logic         fabric_out2_valid,
  output logic         fabric_out2_ready,
  input  logic [255:0] fabric_out2_data,
  input  logic         fabric_out3_valid,
  output logic         fabric_out3_ready,
  input  logic [255:0] fabric_out3_data,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  logic          clk_root;
  logic [3:0]    clk_partition;
  logic [3:0]    clk_group;
  logic          clk_register_test;
  logic          clk_register;

  logic          core_reset_synced;
  logic [3:0]    partition_reset_n;
  logic [3:0]    core_reset;
  logic          reg_reset_in_core;
  logic          reg_reset;
  logic          core_reset_in_reg;
  logic          write_side_reset;
  logic          queue_side_reset;

  logic [7:0]    fabric_in_valid;
  logic [7:0]    fabric_in_ready;
  logic [255:0]  fabric_in_data [8];
  logic [3:0]    fabric_out_valid;
  logic [3:0]    fabric_out_ready;
  logic [255:0]  fabric_out_data [4];

  logic [3:0]    feed_valid;
  logic [15:0]   feed_tag;
  logic [1023:0] feed_data;
  logic [15:0]   feed_credit;
  logic [3:0]    drain_valid;
  logic [3:0]    drain_last;
  logic [1023:0] drain_data;
  logic [3:0]    drain_credit;
  logic [3:0]    desc_valid;
  logic [3:0]    desc_ready;
  logic [255:0]  desc_data;
  logic [7:0]    status_port_done;
  logic [7:0]    status_fill_done;
  // Output-port streams end when their last beat leaves the drain receiver
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]    status_out_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]    partition_bist_done;
  logic [7:0]    partition_bist_fail;

  logic          push_valid;
  logic [119:0]  push_data;
  logic          push_full;
  logic          command_valid;
  logic          command_ready;
  logic [119:0]  command_data;
  logic          entry_valid;
  logic          entry_ready;
  logic [126:0]  entry_data;
  logic          illegal;
  logic [16:0]   completion;
  logic [15:0]   done_gray;


  logic          core_ready;
  logic          descriptor_error;
  logic          axi_error;

  logic          start_valid;
  logic          start_ready;
  logic          start_write;
  logic [31:0]   start_address;
  logic [31:0]   start_stride;
  logic [15:0]   start_length;
  logic [15:0]   start_rows;
  logic [3:0]    start_target;
  logic [1:0]    start_source;
  logic          memory_feed_valid;
  logic          memory_feed_ready;
  logic [3:0]    memory_feed_target;
  logic          memory_feed_half;
  logic          memory_feed_last;
  logic [255:0]  memory_feed_data;
  logic [15:0]   memory_credit_take;
  logic [3:0]    memory_drain_valid;
  logic [3:0]    memory_drain_take;
  logic          write_done;
  logic          error_response;
  logic          memory_arvalid;
  logic          memory_awvalid;
  logic          memory_wvalid;
  logic          memory_rready;
  logic          memory_bready;
  logic          memory_bist_done;
  logic [1:0]    memory_bist_fail;

  logic [3:0]    drain_to_memory;
  logic [3:0]    drain_stream_end;
  logic [3:0]    recur_arm_valid;
  logic [3:0]    recur_arm_take;
  logic [3:0]    head_last;
  logic [1023:0] head_data;

  logic [3:0]    recur_start;
  logic [15:0]   recur_target;
  logic [3:0]    recur_done;
  logic [15:0]   target_credit;
  logic [15:0]   recur_credit_take;
  logic [3:0]    bypass_valid;
  logic [15:0]   bypass_target;
  logic [3:0]    bypass_last;
  logic [1023:0] bypass_data;
  logic [3:0]    bypass_taken;
  logic [3:0]    bypass_alone;
  logic          read_valid;
  logic [3:0]    read_target;
  logic          read_last;
  logic [255:0]  read_data;
  logic [3:0]    recur_bist_done;
  logic [3:0]    recur_bist_fail;

  logic          streams_idle;
  logic          bist_hold;
  logic          bist_request;
  logic [31:0]   bist_request_seed;
  logic          bist_start;
  logic [31:0]   bist_seed;
  logic          bist_running;
  logic          bist_done;
  logic [13:0]   bist_fail;

  // ==========================================================================
  // Fabric port names
  // ==========================================================================

  assign fabric_in0_valid  = fabric_in_valid[0];
  assign fabric_in0_data   = fabric_in_data[0];
  assign fabric_in_ready[0] = fabric_in0_ready;
  assign fabric_in1_valid  = fabric_in_valid[1];
  assign fabric_in1_data   = fabric_in_data[1];
  assign fabric_in_ready[1] = fabric_in1_ready;
  assign fabric_in2_valid  = fabric_in_valid[2];
  assign fabric_in2_data   = fabric_in_data[2];
  assign fabric_in_ready[2] = fabric_in2_ready;
  assign fabric_in3_valid  = fabric_in_valid[3];
  assign fabric_in3_data   = fabric_in_data[3];
  assign fabric_in_ready[3] = fabric_in3_ready;
  assign fabric_in4_valid  = fabric_in_valid[4];
  assign fabric_in4_data   = fabric_in_data[4];
  assign fabric_in_ready[4] = fabric_in4_ready;
  assign fabric_in5_valid  = fabric_in_valid[5];
  assign fabric_in5_data   = fabric_in_data[5];
  assign fabric_in_ready[5] = fabric_in5_ready;
  assign fabric_in6_valid  = fabric_in_valid[6];
  assign fabric_in6_data   = fabric_in_data[6];
  assign fabric_in_ready[6] = fabric_in6_ready;
  assign fabric_in7_valid  = fabric_in_valid[7];
  assign fabric_in7_data   = fabric_in_data[7];
  assign fabric_in_ready[7] = fabric_in7_ready;

  assign fabric_out_valid[0] = fabric_out0_valid;
  assign fabric_out_data[0]  = fabric_out0_data;
  assign fabric_out0_ready    = fabric_out_ready[0];
  assign fabric_out_valid[1] = fabric_out1_valid;
  assign fabric_out_data[1]  = fabric_out1_data;
  assign fabric_out1_ready    = fabric_out_ready[1];
  assign fabric_out_valid[2] = fabric_out2_valid;
  assign fabric_out_data[2]  = fabric_out2_data;
  assign fabric_out2_ready    = fabric_out_ready[2];
  assign fabric_out_valid[3] = fabric_out3_valid;
  assign fabric_out_data[3]  = fabric_out3_data;
  assign fabric_out3_ready    = fabric_out_ready[3];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The mode is selected once, at the root, so that every mode reaches the
  // registers through the same gates and tree.
  vpi_clock_mux u_root_mux (
    .clk_functional (clk_core),
    .clk_test       (clk_test),
    .select_test    (test_mode),
    .clk_out        (clk_root)
  );

  // Phase groups: 0 memory engine, 1 recurrence engine, 2 crossbar and
  // drain receivers, 3 dispatcher, BIST master and crossing read side
  vpi_phase_gen u_phase_gen (
    .clk               (clk_root),
    .clk_test          (clk_test),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .clk_partition     (clk_partition),
    .clk_group         (clk_group),
    .clk_register_test (clk_register_test)
  );

  vpi_clock_mux u_register_clock_mux (
    .clk_functional (clk_reg),
    .clk_test       (clk_register_test),
    .select_test    (test_mode),
    .clk_out        (clk_register)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  vpi_reset_sync u_core_reset_sync (
    .clk           (clk_group[3]),
    .async_reset_n (rst_core_n),
    .reset         (core_reset_synced)
  );

  vpi_reset_pipeline u_core_reset_pipeline (
    .clk               (clk_group[3]),
    .reset             (core_reset_synced),
    .partition_reset_n (partition_reset_n),
    .core_reset        (core_reset)
  );

  vpi_reset_sync u_reg_reset_core_sync (
    .clk           (clk_group[3]),
    .async_reset_n (rst_reg_n),
    .reset         (reg_reset_in_core)
  );

  vpi_reset_sync u_reg_reset_sync (
    .clk           (clk_register),
    .async_reset_n (rst_reg_n),
    .reset         (reg_reset)
  );

  vpi_reset_sync u_core_reset_reg_sync (
    .clk           (clk_register),
    .async_reset_n (rst_core_n),
    .reset         (core_reset_in_reg)
  );

  assign write_side_reset = reg_reset || core_reset_in_reg;
  assign queue_side_reset = core_reset[3] || reg_reset_in_core;

  // ==========================================================================
  // Register port and command crossing
  // ==========================================================================

  vpi_reg_port u_reg_port (
    .clk              (clk_register),
    .reset            (reg_reset),
    .core_reset       (core_reset_in_reg),
    .reset_n_pin      (rst_reg_n),
    .core_reset_n_pin (rst_core_n),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .push_valid       (push_valid),
    .push_data        (push_data),
    .push_full        (push_full),
    .bist_request     (bist_request),
    .bist_seed        (bist_request_seed),
    .core_ready       (core_ready),
    .descriptor_error (descriptor_error),
    .axi_error        (axi_error),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .done_gray        (done_gray)
  );

  vpi_cmd_crossing u_cmd_crossing (
    .scan_enable (scan_enable),
    .write_clk   (clk_register),
    .write_reset (write_side_reset),
    .write_valid (push_valid),
    .write_data  (push_data),
    .write_full  (push_full),
    .read_clk    (clk_group[3]),
    .read_reset  (queue_side_reset),
    .read_valid  (command_valid),
    .read_ready  (command_ready),
    .read_data   (command_data)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  vpi_desc_decode u_desc_decode (
    .clk           (clk_group[3]),
    .reset         (queue_side_reset),
    .scan_enable   (scan_enable),
    .command_valid (command_valid),
    .command_ready (command_ready),
    .command_data  (command_data),
    .entry_valid   (entry_valid),
    .entry_ready   (entry_ready),
    .entry_data    (entry_data),
    .illegal       (illegal)
  );

  vpi_dispatcher u_dispatcher (
    .clk              (clk_group[3]),
    .reset            (core_reset[3]),
    .queue_reset      (reg_reset_in_core),
    .scan_enable      (scan_enable),
    .entry_valid      (entry_valid),
    .entry_ready      (entry_ready),
    .entry_data       (entry_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .port_done        (status_port_done),
    .fill_done        (status_fill_done),
    .drain_stream_end (drain_stream_end),
    .drain_to_memory  (drain_to_memory),
    .start_valid      (start_valid),
    .start_ready      (start_ready),
    .start_write      (start_write),
    .start_address    (start_address),
    .start_stride     (start_stride),
    .start_length     (start_length),
    .start_rows       (start_rows),
    .start_target     (start_target),
    .start_source     (start_source),
    .write_done       (write_done),
    .recur_start      (recur_start),
    .recur_target     (recur_target),
    .recur_done       (recur_done),
    .bist_hold        (bist_hold),
    .streams_idle     (streams_idle),
    .completion       (completion)
  );

  vpi_done_counter u_done_counter (
    .clk        (clk_group[3]),
    .reset      (queue_side_reset),
    .completion ({illegal, completion}),
    .done_gray  (done_gray)
  );

  vpi_core_status u_core_status (
    .clk              (clk_group[3]),
    .reset            (core_reset[3]),
    .illegal          (illegal),
    .error_response   (error_response),
    .core_ready       (core_ready),
    .descriptor_error (descriptor_error),
    .axi_error        (axi_error)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  vpi_bist_master u_bist_master (
    .clk           (clk_group[3]),
    .reset         (core_reset[3]),
    .request_reset (reg_reset_in_core),
    .request       (bist_request),
    .request_seed  (bist_request_seed),
    .streams_idle  (streams_idle),
    .hold          (bist_hold),
    .bist_start    (bist_start),
    .bist_seed     (bist_seed),
    .macro_done    ({recur_bist_done, {2{memory_bist_done}},
                     {2{partition_bist_done[3]}}, {2{partition_bist_done[2]}},
                     {2{partition_bist_done[1]}}, {2{partition_bist_done[0]}}}),
    .macro_fail    ({recur_bist_fail, memory_bist_fail, partition_bist_fail}),
    .running       (bist_running),
    .done          (bist_done),
    .fail          (bist_fail)
  );

  // ==========================================================================
  // Memory stream engine
  // ==========================================================================

  vpi_mem_engine u_mem_engine (
    .clk            (clk_group[0]),
    .reset          (core_reset[0]),
    .scan_enable    (scan_enable),
    .start_valid    (start_valid),
    .start_ready    (start_ready),
    .start_write    (start_write),
    .start_address  (start_address),
    .start_stride   (start_stride),
    .start_length   (start_length),
    .start_rows     (start_rows),
    .start_target   (start_target),
    .start_source   (start_source),
    .feed_valid     (memory_feed_valid),
    .feed_ready     (memory_feed_ready),
    .feed_target    (memory_feed_target),
    .feed_half      (memory_feed_half),
    .feed_last      (memory_feed_last),
    .feed_data      (memory_feed_data),
    .target_credit  (target_credit),
    .credit_take    (memory_credit_take),
    .drain_valid    (memory_drain_valid),
    .drain_last     (head_last),
    .drain_data     (head_data),
    .drain_take     (memory_drain_take),
    .write_done     (write_done),
    .error_response (error_response),
    .bist_start     (bist_start),
    .bist_seed      (bist_seed),
    .bist_done      (memory_bist_done),
    .bist_fail      (memory_bist_fail),
    .axi_arvalid      (memory_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (memory_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_awvalid      (memory_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_wvalid       (memory_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (memory_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp)
  );

  // AXI4 requires a master to drive its valids low from the moment its
  // reset is asserted, several clk_core edges before the synchronized reset
  // reaches the engine. The reset pin therefore gates the valids and the
  // readies directly, which also holds them low while clk_core is stopped.
  assign axi_arvalid = memory_arvalid && rst_core_n && !test_mode;
  assign axi_awvalid = memory_awvalid && rst_core_n && !test_mode;
  assign axi_wvalid  = memory_wvalid && rst_core_n && !test_mode;
  assign axi_rready  = memory_rready && rst_core_n && !test_mode;
  assign axi_bready  = memory_bready && rst_core_n && !test_mode;

  // ==========================================================================
  // Drain receivers, recurrence engine and crossbar
  // ==========================================================================

  for (genvar p = 0; p < 4; p++) begin : gen_drain
    vpi_drain_receiver u_receiver (
      .clk          (clk_group[2]),
      .reset        (core_reset[2]),
      .scan_enable  (scan_enable),
      .drain_valid  (drain_valid[p]),
      .drain_last   (drain_last[p]),
      .drain_data   (drain_data[256 * p +: 256]),
      .drain_credit (drain_credit[p]),
      .to_memory    (drain_to_memory[p]),
      .recur_valid  (recur_arm_valid[p]),
      .memory_valid (memory_drain_valid[p]),
      .head_last    (head_last[p]),
      .head_data    (head_data[256 * p +: 256]),
      .recur_take   (recur_arm_take[p]),
      .memory_take  (memory_drain_take[p]),
      .stream_end   (drain_stream_end[p])
    );
  end

  vpi_recur_engine u_recur_engine (
    .clk           (clk_group[1]),
    .reset         (core_reset[1]),
    .scan_enable   (scan_enable),
    .slot_start    (recur_start),
    .slot_target   (recur_target),
    .slot_done     (recur_done),
    .arm_valid     (recur_arm_valid),
    .arm_last      (head_last),
    .arm_data      (head_data),
    .arm_take      (recur_arm_take),
    .target_credit (target_credit),
    .credit_take   (recur_credit_take),
    .bypass_valid  (bypass_valid),
    .bypass_target (bypass_target),
    .bypass_last   (bypass_last),
    .bypass_data   (bypass_data),
    .bypass_taken  (bypass_taken),
    .bypass_alone  (bypass_alone),
    .read_valid    (read_valid),
    .read_target   (read_target),
    .read_last     (read_last),
    .read_data     (read_data),
    .bist_start    (bist_start),
    .bist_seed     (bist_seed),
    .bist_done     (recur_bist_done),
    .bist_fail     (recur_bist_fail)
  );

  vpi_crossbar u_crossbar (
    .clk                (clk_group[2]),
    .reset              (core_reset[2]),
    .scan_enable        (scan_enable),
    .memory_valid       (memory_feed_valid),
    .memory_ready       (memory_feed_ready),
    .memory_target      (memory_feed_target),
    .memory_half        (memory_feed_half),
    .memory_last        (memory_feed_last),
    .memory_data        (memory_feed_data),
    .memory_credit_take (memory_credit_take),
    .read_valid         (read_valid),
    .read_target        (read_target),
    .read_last          (read_last),
    .read_data          (read_data),
    .bypass_valid       (bypass_valid),
    .bypass_target      (bypass_target),
    .bypass_last        (bypass_last),
    .bypass_data        (bypass_data),
    .bypass_taken       (bypass_taken),
    .bypass_alone       (bypass_alone),
    .recur_credit_take  (recur_credit_take),
    .target_credit      (target_credit),
    .feed_valid         (feed_valid),
    .feed_tag           (feed_tag),
    .feed_data          (feed_data),
    .feed_credit        (feed_credit)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Top chains are stitched after synthesis, so their outputs are tied low
  // here and their inputs are not read.
  assign scan_out[PARTITIONS*PARTITION_CHAINS+:TOP_CHAINS] = '0;

  vpi_partition_north u_partition0 (
    .clk               (clk_partition[0]),
    .rst_core_n        (partition_reset_n[0]),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .fabric_in0_valid  (fabric_in_valid[0]),
    .fabric_in0_ready  (fabric_in_ready[0]),
    .fabric_in0_data   (fabric_in_data[0]),
    .fabric_in1_valid  (fabric_in_valid[1]),
    .fabric_in1_ready  (fabric_in_ready[1]),
    .fabric_in1_data   (fabric_in_data[1]),
    .fabric_out_valid  (fabric_out_valid[0]),
    .fabric_out_ready  (fabric_out_ready[0]),
    .fabric_out_data   (fabric_out_data[0]),
    .feed_valid        (feed_valid[0]),
    .feed_tag          (feed_tag[3:0]),
    .feed_data         (feed_data[255:0]),
    .feed_credit       (feed_credit[3:0]),
    .drain_valid       (drain_valid[0]),
    .drain_last        (drain_last[0]),
    .drain_data        (drain_data[255:0]),
    .drain_credit      (drain_credit[0]),
    .desc_valid        (desc_valid[0]),
    .desc_ready        (desc_ready[0]),
    .desc_data         (desc_data[63:0]),
    .status_port_done  (status_port_done[1:0]),
    .status_fill_done  (status_fill_done[1:0]),
    .status_out_done   (status_out_done[0]),
    .bist_start        (bist_start),
    .bist_seed         (bist_seed),
    .bist_done         (partition_bist_done[0]),
    .bist_fail         (partition_bist_fail[1:0])
  );

  vpi_partition_north u_partition1 (
    .clk               (clk_partition[1]),
    .rst_core_n        (partition_reset_n[1]),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8]),
    .fabric_in0_valid  (fabric_in_valid[2]),
    .fabric_in0_ready  (fabric_in_ready[2]),
    .fabric_in0_data   (fabric_in_data[2]),
    .fabric_in1_valid  (fabric_in_valid[3]),
    .fabric_in1_ready  (fabric_in_ready[3]),
    .fabric_in1_data   (fabric_in_data[3]),
    .fabric_out_valid  (fabric_out_valid[1]),
    .fabric_out_ready  (fabric_out_ready[1]),
    .fabric_out_data   (fabric_out_data[1]),
    .feed_valid        (feed_valid[1]),
    .feed_tag          (feed_tag[7:4]),
    .feed_data         (feed_data[511:256]),
    .feed_credit       (feed_credit[7:4]),
    .drain_valid       (drain_valid[1]),
    .drain_last        (drain_last[1]),
    .drain_data        (drain_data[511:256]),
    .drain_credit      (drain_credit[1]),
    .desc_valid        (desc_valid[1]),
    .desc_ready        (desc_ready[1]),
    .desc_data         (desc_data[127:64]),
    .status_port_done  (status_port_done[3:2]),
    .status_fill_done  (status_fill_done[3:2]),
    .status_out_done   (status_out_done[1]),
    .bist_start        (bist_start),
    .bist_seed         (bist_seed),
    .bist_done         (partition_bist_done[1]),
    .bist_fail         (partition_bist_fail[3:2])
  );

  vpi_partition_east u_partition2 (
    .clk               (clk_partition[2]),
    .rst_core_n        (partition_reset_n[2]),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .fabric_in0_valid  (fabric_in_valid[4]),
    .fabric_in0_ready  (fabric_in_ready[4]),
    .fabric_in0_data   (fabric_in_data[4]),
    .fabric_in1_valid  (fabric_in_valid[5]),
    .fabric_in1_ready  (fabric_in_ready[5]),
    .fabric_in1_data   (fabric_in_data[5]),
    .fabric_out_valid  (fabric_out_valid[2]),
    .fabric_out_ready  (fabric_out_ready[2]),
    .fabric_out_data   (fabric_out_data[2]),
    .feed_valid        (feed_valid[2]),
    .feed_tag          (feed_tag[11:8]),
    .feed_data         (feed_data[767:512]),
    .feed_credit       (feed_credit[11:8]),
    .drain_valid       (drain_valid[2]),
    .drain_last        (drain_last[2]),
    .drain_data        (drain_data[767:512]),
    .drain_credit      (drain_credit[2]),
    .desc_valid        (desc_valid[2]),
    .desc_ready        (desc_ready[2]),
    .desc_data         (desc_data[191:128]),
    .status_port_done  (status_port_done[5:4]),
    .status_fill_done  (status_fill_done[5:4]),
    .status_out_done   (status_out_done[2]),
    .bist_start        (bist_start),
    .bist_seed         (bist_seed),
    .bist_done         (partition_bist_done[2]),
    .bist_fail         (partition_bist_fail[5:4])
  );

  vpi_partition_east u_partition3 (
    .clk               (clk_partition[3]),
    .rst_core_n        (partition_reset_n[3]),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .fabric_in0_valid  (fabric_in_valid[6]),
    .fabric_in0_ready  (fabric_in_ready[6]),
    .fabric_in0_data   (fabric_in_data[6]),
    .fabric_in1_valid  (fabric_in_valid[7]),
    .fabric_in1_ready  (fabric_in_ready[7]),
    .fabric_in1_data   (fabric_in_data[7]),
    .fabric_out_valid  (fabric_out_valid[3]),
    .fabric_out_ready  (fabric_out_ready[3]),
    .fabric_out_data   (fabric_out_data[3]),
    .feed_valid        (feed_valid[3]),
    .feed_tag          (feed_tag[15:12]),
    .feed_data         (feed_data[1023:768]),
    .feed_credit       (feed_credit[15:12]),
    .drain_valid       (drain_valid[3]),
    .drain_last        (drain_last[3]),
    .drain_data        (drain_data[1023:768]),
    .drain_credit      (drain_credit[3]),
    .desc_valid        (desc_valid[3]),
    .desc_ready        (desc_ready[3]),
    .desc_data         (desc_data[255:192]),
    .status_port_done  (status_port_done[7:6]),
    .status_fill_done  (status_fill_done[7:6]),
    .status_out_done   (status_out_done[3]),
    .bist_start        (bist_start),
    .bist_seed         (bist_seed),
    .bist_done         (partition_bist_done[3]),
    .bist_fail         (partition_bist_fail[7:6])
  );

endmodule
