// ============================================================================
// vpi_unknown_top_tb.sv: top control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module vpi_unknown_top_tb;

  import vpi_pkg::*;

  localparam int RESET_CYCLES  = 40;
  localparam int IDLE_CYCLES   = 300;
  localparam int TRAFFIC_LIMIT = 3000;
  localparam int REPORT_LIMIT  = 20;
  localparam realtime CORE_PERIOD = 0.889;
  localparam realtime REG_PERIOD  = 4.0;

  // --------------------------------------------------------------------------
  // Top under test
  // --------------------------------------------------------------------------

  logic           clk_core = 1'b0;
  logic           clk_reg = 1'b0;
  logic           clk_test = 1'b0;
  logic           rst_core_n = 1'b0;
  logic           rst_reg_n = 1'b0;
  logic           test_mode = 1'b0;
  logic           scan_enable = 1'b0;
  logic [42:0]    scan_in = '0;
  wire  [42:0]    scan_out;
  wire            fabric_in0_valid;
  wire            fabric_in1_valid;
  wire            fabric_in2_valid;
  wire            fabric_in3_valid;
  wire            fabric_in4_valid;
  wire            fabric_in5_valid;
  wire            fabric_in6_valid;
  wire            fabric_in7_valid;
  logic           fabric_in0_ready = 1'b1;
  logic           fabric_in1_ready = 1'b1;
  logic           fabric_in2_ready = 1'b1;
  logic           fabric_in3_ready = 1'b1;
  logic           fabric_in4_ready = 1'b1;
  logic           fabric_in5_ready = 1'b1;
  logic           fabric_in6_ready = 1'b1;
  logic           fabric_in7_ready = 1'b1;
  wire  [255:0]   fabric_in0_data;
  wire  [255:0]   fabric_in1_data;
  wire  [255:0]   fabric_in2_data;
  wire  [255:0]   fabric_in3_data;
  wire  [255:0]   fabric_in4_data;
  wire  [255:0]   fabric_in5_data;
  wire  [255:0]   fabric_in6_data;
  wire  [255:0]   fabric_in7_data;
  logic           fabric_out0_valid = 1'b0;
  logic           fabric_out1_valid = 1'b0;
  logic           fabric_out2_valid = 1'b0;
  logic           fabric_out3_valid = 1'b0;
  wire            fabric_out0_ready;
  wire            fabric_out1_ready;
  wire            fabric_out2_ready;
  wire            fabric_out3_ready;
  logic [255:0]   fabric_out0_data = '0;
  logic [255:0]   fabric_out1_data = '0;
  logic [255:0]   fabric_out2_data = '0;
  logic [255:0]   fabric_out3_data = '0;
  wire            axi_arvalid;
  logic           axi_arready = 1'b1;
  wire  [3:0]     axi_arid;
  wire  [31:0]    axi_araddr;
  wire  [7:0]     axi_arlen;
  wire  [2:0]     axi_arsize;
  wire  [1:0]     axi_arburst;
  logic           axi_rvalid = 1'b0;
  wire            axi_rready;
  logic [3:0]     axi_rid = '0;
  logic [127:0]   axi_rdata = '0;
  logic [1:0]     axi_rresp = '0;
  logic           axi_rlast = 1'b0;
  wire            axi_awvalid;
  logic           axi_awready = 1'b1;
  wire  [3:0]     axi_awid;
  wire  [31:0]    axi_awaddr;
  wire  [7:0]     axi_awlen;
  wire  [2:0]     axi_awsize;
  wire  [1:0]     axi_awburst;
  wire            axi_wvalid;
  logic           axi_wready = 1'b1;
  wire  [127:0]   axi_wdata;
  wire  [15:0]    axi_wstrb;
  wire            axi_wlast;
  logic           axi_bvalid = 1'b0;
  wire            axi_bready;
  logic [3:0]     axi_bid = '0;
  logic [1:0]     axi_bresp = '0;
  logic           reg_req = 1'b0;
  wire            reg_ack;
  logic           reg_write = 1'b0;
  logic [15:0]    reg_addr = '0;
  logic [31:0]    reg_wdata = '0;
  wire  [31:0]    reg_rdata;

  vpi_top dut (.*);

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(REG_PERIOD / 2) clk_reg = !clk_reg;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  logic checking = 1'b0;
  int   unknowns = 0;
  int   samples = 0;
  int   unknown_by_name [string];

  function automatic void expect_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      unknown_by_name[name] = unknown_by_name.exists(name) ? unknown_by_name[name] + 1 : 1;
      if (unknowns <= REPORT_LIMIT) begin
        $display("ERROR  %s is %b at %0t", name, value, $time);
      end
    end
  endfunction

  // Address channel fields are defined only while their valid is high
  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      expect_known("fabric_in_valid", {fabric_in7_valid, fabric_in6_valid, fabric_in5_valid, fabric_in4_valid,
                                       fabric_in3_valid, fabric_in2_valid, fabric_in1_valid, fabric_in0_valid});
      expect_known("fabric_out_ready", {fabric_out3_ready, fabric_out2_ready, fabric_out1_ready, fabric_out0_ready});
      expect_known("axi_arvalid", 8'(axi_arvalid));
      expect_known("axi_rready", 8'(axi_rready));
      expect_known("axi_awvalid", 8'(axi_awvalid));
      expect_known("axi_wvalid", 8'(axi_wvalid));
      expect_known("axi_wlast", 8'(axi_wlast));
      expect_known("axi_bready", 8'(axi_bready));
      if (axi_arvalid === 1'b1) begin
        expect_known("axi_arid", 8'(axi_arid));
        expect_known("axi_arlen", axi_arlen);
        expect_known("axi_arsize", 8'(axi_arsize));
        expect_known("axi_arburst", 8'(axi_arburst));
      end
      if (axi_awvalid === 1'b1) begin
        expect_known("axi_awid", 8'(axi_awid));
        expect_known("axi_awlen", axi_awlen);
        expect_known("axi_awsize", 8'(axi_awsize));
        expect_known("axi_awburst", 8'(axi_awburst));
      end
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      expect_known("reg_ack", 8'(reg_ack));
    end
  end

  // --------------------------------------------------------------------------
  // Level 2 memory
  // --------------------------------------------------------------------------

  // Returns each read burst in order with OKAY, and answers each write burst
  // after its last beat. Contents are not modelled.
  logic [3:0] read_id [$];
  int         read_beats [$];
  logic [3:0] write_id [$];
  int         write_bursts = 0;
  int         read_requests = 0;
  int         returned_beats = 0;

  // A handshake seen on a falling edge completes on the next rising edge, so
  // the queues move one falling edge later.
  bit read_taken = 1'b0;
  bit response_taken = 1'b0;

  always @(negedge clk_core) begin
    if (read_taken) begin
      returned_beats++;
      read_beats[0]--;
      if (read_beats[0] == 0) begin
        void'(read_id.pop_front());
        void'(read_beats.pop_front());
      end
    end
    if (response_taken) begin
      axi_bvalid = 1'b0;
    end
    if (axi_arvalid === 1'b1 && axi_arready) begin
      read_id.push_back(axi_arid);
      read_beats.push_back(int'(axi_arlen) + 1);
      read_requests++;
    end
    if (axi_awvalid === 1'b1 && axi_awready) begin
      write_id.push_back(axi_awid);
    end
    if (axi_wvalid === 1'b1 && axi_wready && axi_wlast === 1'b1 && write_id.size() > 0) begin
      axi_bid = write_id.pop_front();
      axi_bvalid = 1'b1;
      write_bursts++;
    end
    axi_rvalid = read_id.size() > 0;
    axi_rid = (read_id.size() > 0) ? read_id[0] : 4'd0;
    axi_rlast = (read_beats.size() > 0) && read_beats[0] == 1;
    axi_rdata = {4{32'(returned_beats) ^ 32'h5A5A_0F0F}};
    read_taken = axi_rvalid && axi_rready === 1'b1;
    response_taken = axi_bvalid && axi_bready === 1'b1;
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > TRAFFIC_LIMIT) begin
        $fatal(1, "no reg_ack for address %h", address);
      end
    end
    read_data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  task automatic push(input logic [31:0] cmd0, input logic [31:0] cmd1, input logic [31:0] cmd2,
                      input logic [31:0] cmd3);
    logic [31:0] unused;
    access(1'b1, ADDR_CMD0, cmd0, unused);
    access(1'b1, ADDR_CMD1, cmd1, unused);
    access(1'b1, ADDR_CMD2, cmd2, unused);
    access(1'b1, ADDR_CMD3, cmd3, unused);
    access(1'b1, ADDR_CMD_PUSH, 32'd1, unused);
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  int          port_vectors [8] = '{default: 0};
  logic [31:0] value;
  int          polls;

  always @(negedge clk_core) begin
    if (checking) begin
      port_vectors[0] += (fabric_in0_valid === 1'b1);
      port_vectors[2] += (fabric_in2_valid === 1'b1);
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk_core);

    // Core ready and identity
    polls = 0;
    value = '0;
    while (value[0] !== 1'b1 && polls < 100) begin
      access(1'b0, ADDR_STATUS, 32'd0, value);
      polls++;
    end
    access(1'b0, ADDR_ID, 32'd0, value);
    if (value !== BLOCK_ID) begin
      $display("ERROR  ID reads %h", value);
      unknowns++;
    end

    // Fill bank 0 from output port 0, read it into port 0, and read two
    // beats of L2 into port 2
    push({16'd0, 2'd3, 2'd0, 2'd0, 3'd0, 1'b0, 3'd0, KIND_SPAD_FILL}, 32'd0, {16'd1, 16'd4}, 32'd0);
    push({16'd0, 2'd0, 2'd3, 2'd0, 3'd0, 1'b0, 3'd0, KIND_SPAD_READ}, 32'd0, {16'd1, 16'd4}, 32'd0);
    push({16'd0, 2'd0, 2'd3, 2'd0, 3'd0, 1'b0, 3'd2, KIND_MEM_READ}, 32'h0000_1000, {16'd1, 16'd2}, 32'h100);
    for (int n = 0; n < 2; n++) begin
      @(negedge clk_core);
      fabric_out0_valid = 1'b1;
      fabric_out0_data = {8{32'hC0DE_0000 + 32'(n)}};
      #(CORE_PERIOD / 8);
      while (fabric_out0_ready !== 1'b1) begin
        @(negedge clk_core);
        #(CORE_PERIOD / 8);
      end
      @(negedge clk_core);
      fabric_out0_valid = 1'b0;
    end

    polls = 0;
    value = '0;
    while (value[15:0] !== 16'd3 && polls < TRAFFIC_LIMIT / 8) begin
      access(1'b0, ADDR_CMD_DONE, 32'd0, value);
      polls++;
    end
    repeat (IDLE_CYCLES) @(negedge clk_core);

    $display("TRAFFIC  commands done %0d  port 0 vectors %0d  port 2 vectors %0d  read bursts %0d  read beats %0d",
             value[15:0], port_vectors[0], port_vectors[2], read_requests, returned_beats);
    if (value[15:0] !== 16'd3 || port_vectors[0] < 2 || port_vectors[2] < 1 || returned_beats < 2) begin
      $display("ERROR  traffic did not complete");
      unknowns++;
    end
    foreach (unknown_by_name[name]) begin
      $display("UNKNOWN  %s in %0d samples", name, unknown_by_name[name]);
    end
    if (unknowns == 0) begin
      $display("KNOWN PASS  %0d cycles sampled, no unknown control output", samples);
    end else begin
      $display("KNOWN FAIL  %0d errors in %0d cycles", unknowns, samples);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
