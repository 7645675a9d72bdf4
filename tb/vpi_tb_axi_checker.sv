// ============================================================================
// vpi_tb_axi_checker.sv: AXI4 master protocol checks at the L2 port
// ============================================================================

`timescale 1ns/1ps

module vpi_tb_axi_checker (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         checks_on,
  input  logic         quiet,
  input  int           cycle,

  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic         axi_rlast,

  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [3:0]   axi_bid
);

  int errors = 0;

  bit           ar_waiting = 0;
  logic [46:0]  ar_before  = 0;
  bit           aw_waiting = 0;
  logic [46:0]  aw_before  = 0;
  bit           w_waiting  = 0;
  logic [144:0] w_before   = 0;

  int w_count = 0;
  int aw_lengths [$];
  int w_lengths  [$];
  int reads_open [16];
  int writes_open [16];

  task automatic fail(input string message);
    errors++;
    $display("ERROR: AXI4 %s (cycle %0d)", message, cycle);
  endtask

  // --------------------------------------------------------------------------
  // Address checks shared by AR and AW
  // --------------------------------------------------------------------------
  task automatic check_address(input string channel, input logic [3:0] id, input logic [31:0] address,
                               input logic [7:0] length, input logic [2:0] size, input logic [1:0] burst);
    if (burst !== 2'b01)
      fail($sformatf("%s burst type %0d is not INCR", channel, burst));
    if (size !== 3'b100)
      fail($sformatf("%s size %0d is not 16 bytes", channel, size));
    if (length > 7)
      fail($sformatf("%s length %0d beats exceeds 8", channel, length + 1));
    if (address[3:0] != 0)
      fail($sformatf("%s address 0x%08h is not beat aligned", channel, address));
    if ({20'd0, address[11:0]} + (length + 1) * 16 > 4096)
      fail($sformatf("%s burst at 0x%08h with %0d beats crosses 4 KB", channel, address, length + 1));
    if (id > 3)
      fail($sformatf("%s ID %0d is outside the four stream slots", channel, id));
  endtask

  // --------------------------------------------------------------------------
  // Sampled at the handshake edge
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (checks_on && quiet) begin
      if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 ||
          axi_rready !== 1'b0 || axi_bready !== 1'b0)
        fail("valid or ready high while the core is in reset or in test mode");
    end

    if (!reset_n || !checks_on || quiet) begin
      ar_waiting = 0;
      aw_waiting = 0;
      w_waiting  = 0;
      w_count    = 0;
      aw_lengths.delete();
      w_lengths.delete();
      for (int i = 0; i < 16; i++) begin
        reads_open[i]  = 0;
        writes_open[i] = 0;
      end
    end else begin
      if ($isunknown({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready}))
        fail("valid or ready is unknown");

      // read address
      if (ar_waiting) begin
        if (axi_arvalid !== 1'b1)
          fail("ARVALID dropped before ARREADY");
        else if ({axi_arid, axi_araddr, axi_arlen, axi_arsize} !== ar_before)
          fail("AR payload changed while waiting for ARREADY");
      end
      if (axi_arvalid === 1'b1)
        check_address("AR", axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
        reads_open[axi_arid]++;
      ar_waiting = axi_arvalid === 1'b1 && axi_arready !== 1'b1;
      ar_before  = {axi_arid, axi_araddr, axi_arlen, axi_arsize};

      // read data
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        if (reads_open[axi_rid] == 0)
          fail($sformatf("R beat with ID %0d and no open read", axi_rid));
        else if (axi_rlast === 1'b1)
          reads_open[axi_rid]--;
      end

      // write address
      if (aw_waiting) begin
        if (axi_awvalid !== 1'b1)
          fail("AWVALID dropped before AWREADY");
        else if ({axi_awid, axi_awaddr, axi_awlen, axi_awsize} !== aw_before)
          fail("AW payload changed while waiting for AWREADY");
      end
      if (axi_awvalid === 1'b1)
        check_address("AW", axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        aw_lengths.push_back(axi_awlen + 1);
        writes_open[axi_awid]++;
      end
      aw_waiting = axi_awvalid === 1'b1 && axi_awready !== 1'b1;
      aw_before  = {axi_awid, axi_awaddr, axi_awlen, axi_awsize};

      // write data
      if (w_waiting) begin
        if (axi_wvalid !== 1'b1)
          fail("WVALID dropped before WREADY");
        else if ({axi_wdata, axi_wstrb, axi_wlast} !== w_before)
          fail("W payload changed while waiting for WREADY");
      end
      if (axi_wvalid === 1'b1 && axi_wstrb !== 16'hFFFF)
        fail($sformatf("WSTRB 0x%04h is not all ones", axi_wstrb));
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        w_count++;
        if (axi_wlast === 1'b1) begin
          w_lengths.push_back(w_count);
          w_count = 0;
        end else if (w_count >= 16) begin
          fail("no WLAST after 16 W beats");
          w_count = 0;
        end
      end
      w_waiting = axi_wvalid === 1'b1 && axi_wready !== 1'b1;
      w_before  = {axi_wdata, axi_wstrb, axi_wlast};

      while (aw_lengths.size() > 0 && w_lengths.size() > 0) begin
        if (aw_lengths[0] != w_lengths[0])
          fail($sformatf("WLAST after %0d beats where AWLEN gives %0d", w_lengths[0], aw_lengths[0]));
        aw_lengths.pop_front();
        w_lengths.pop_front();
      end

      // write response
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        if (writes_open[axi_bid] == 0)
          fail($sformatf("B response with ID %0d and no open write", axi_bid));
        else
          writes_open[axi_bid]--;
      end
    end
  end

endmodule
