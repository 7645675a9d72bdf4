// ============================================================================
// vpi_bist_top_tb.sv: memory BIST of all 14 macros in the top
// ============================================================================

`timescale 1ns/1ps

package vpi_bist_top_counts;

  int writes [string];
  int reads  [string];
  int lines  [string];
  int written_lines [string];
  int read_lines    [string];

endpackage

// Bound into every macro. Lines written and lines read are counted by
// address, so a BIST that skips lines is caught.
module vpi_bist_top_probe #(
  parameter int ADDRESS_BITS = 8
) (
  input wire                    write_clk,
  input wire                    write_enable,
  input wire [ADDRESS_BITS-1:0] write_address,
  input wire                    read_clk,
  input wire                    read_enable,
  input wire [ADDRESS_BITS-1:0] read_address
);

  localparam int LINES = 1 << ADDRESS_BITS;

  string name;
  bit    written [LINES];
  bit    read    [LINES];

  initial begin
    name = $sformatf("%m");
    vpi_bist_top_counts::writes[name] = 0;
    vpi_bist_top_counts::reads[name] = 0;
    vpi_bist_top_counts::lines[name] = LINES;
    vpi_bist_top_counts::written_lines[name] = 0;
    vpi_bist_top_counts::read_lines[name] = 0;
  end

  always @(posedge write_clk) begin
    if (write_enable === 1'b1 && !$isunknown(write_address)) begin
      vpi_bist_top_counts::writes[name]++;
      if (!written[write_address]) begin
        written[write_address] = 1'b1;
        vpi_bist_top_counts::written_lines[name]++;
      end
    end
  end

  always @(posedge read_clk) begin
    if (read_enable === 1'b1 && !$isunknown(read_address)) begin
      vpi_bist_top_counts::reads[name]++;
      if (!read[read_address]) begin
        read[read_address] = 1'b1;
        vpi_bist_top_counts::read_lines[name]++;
      end
    end
  end

endmodule

bind fakeram_256x128 vpi_bist_top_probe #(.ADDRESS_BITS(8)) u_bist_probe (
  .write_clk     (clk),
  .write_enable  (ce_in & we_in),
  .write_address (addr_in),
  .read_clk      (clk),
  .read_enable   (ce_in & ~we_in),
  .read_address  (addr_in)
);

bind fakeregfile_128x64 vpi_bist_top_probe #(.ADDRESS_BITS(7)) u_bist_probe (
  .write_clk     (wclk),
  .write_enable  (wen_in),
  .write_address (waddr_in),
  .read_clk      (rclk),
  .read_enable   (ren_in),
  .read_address  (raddr_in)
);

module vpi_bist_top_tb;

  import vpi_pkg::*;

  localparam int MACROS          = 14;
  localparam int RESET_CYCLES    = 40;
  localparam int BIST_TIMEOUT_NS = 20000;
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
  logic           axi_arready = 1'b0;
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
  logic           axi_awready = 1'b0;
  wire  [3:0]     axi_awid;
  wire  [31:0]    axi_awaddr;
  wire  [7:0]     axi_awlen;
  wire  [2:0]     axi_awsize;
  wire  [1:0]     axi_awburst;
  wire            axi_wvalid;
  logic           axi_wready = 1'b0;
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
      if (waited > 1000) begin
        $display("BIST FAIL  no reg_ack for address %h", address);
        $fatal(1, "register port does not answer");
      end
    end
    read_data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  int          failures = 0;
  int          polls;
  logic [31:0] seed;
  logic [31:0] value;
  logic [31:0] status;
  realtime     started;
  int          cycles;

  initial begin
    if (!$value$plusargs("seed=%h", seed)) begin
      seed = 32'h1D87_2B41;
    end

    // Reset
    repeat (RESET_CYCLES) @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    // Core ready
    polls = 0;
    value = '0;
    while (value[0] !== 1'b1 && polls < 100) begin
      access(1'b0, ADDR_STATUS, 32'd0, value);
      polls++;
    end
    if (value[0] !== 1'b1) begin
      $display("ERROR  core not ready, STATUS %h", value);
      failures++;
    end
    access(1'b0, ADDR_BIST_STATUS, 32'd0, status);
    if (status[17:16] !== 2'b00) begin
      $display("ERROR  BIST_STATUS is %h after reset", status);
      failures++;
    end

    // Start and wait
    access(1'b1, ADDR_BIST_SEED, seed, value);
    access(1'b0, ADDR_BIST_SEED, 32'd0, value);
    if (value !== seed) begin
      $display("ERROR  BIST_SEED reads %h, %h written", value, seed);
      failures++;
    end
    access(1'b1, ADDR_BIST_CTRL, 32'd1, value);
    started = $realtime;
    status = '0;
    while (status[16] !== 1'b1 && $realtime - started < BIST_TIMEOUT_NS) begin
      access(1'b0, ADDR_BIST_STATUS, 32'd0, status);
    end
    cycles = int'(($realtime - started) / CORE_PERIOD);
    access(1'b0, ADDR_STATUS, 32'd0, value);

    if (status[16] !== 1'b1) begin
      $display("ERROR  BIST not done after %0d core cycles, BIST_STATUS %h", cycles, status);
      failures++;
    end
    if (status[17] !== 1'b0 || value[3:2] !== 2'b10) begin
      $display("ERROR  BIST_STATUS %h and STATUS %h after BIST", status, value);
      failures++;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("FLAG  %2d  fail %b  %s", macro, status[macro], (status[macro] === 1'b0) ? "ok" : "FAIL");
      if (status[macro] !== 1'b0) begin
        failures++;
      end
    end

    // Every macro written and read over all its lines
    if (vpi_bist_top_counts::writes.num() != MACROS) begin
      $display("ERROR  %0d macros in the netlist, %0d expected", vpi_bist_top_counts::writes.num(), MACROS);
      failures++;
    end
    foreach (vpi_bist_top_counts::writes[name]) begin
      int lines;
      int written;
      int read;
      lines = vpi_bist_top_counts::lines[name];
      written = vpi_bist_top_counts::written_lines[name];
      read = vpi_bist_top_counts::read_lines[name];
      $display("MACRO  %s  writes %0d  reads %0d  lines written %0d  read %0d of %0d", name,
               vpi_bist_top_counts::writes[name], vpi_bist_top_counts::reads[name], written, read, lines);
      if (written != lines || read != lines) begin
        $display("ERROR  %s was not written and read over every line", name);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("BIST PASS  %0d macros in about %0d cycles, seed %h", MACROS, cycles, seed);
    end else begin
      $display("BIST FAIL  %0d errors after about %0d cycles", failures, cycles);
      $error("memory BIST failed");
    end
    $finish;
  end

endmodule
