// ============================================================================
// vpi_scan_top_tb.sv: shift and capture through every chain of the top
// ============================================================================

`timescale 1ns/1ps

module vpi_scan_top_tb;

  import vpi_pkg::*;

  localparam int TOP_FIRST  = PARTITIONS * PARTITION_CHAINS;
  localparam int CHAINS     = TOP_FIRST + TOP_CHAINS;
  localparam int MAX_LENGTH = 4096;
  localparam realtime TEST_PERIOD = 1.25;

  // --------------------------------------------------------------------------
  // Top under test
  // --------------------------------------------------------------------------

  // The functional clocks are stopped and both resets are held released, as
  // the tester does in the scan modes.
  logic              clk_test = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  vpi_top dut (
    .clk_core          (1'b0),
    .clk_reg           (1'b0),
    .clk_test          (clk_test),
    .rst_core_n        (1'b1),
    .rst_reg_n         (1'b1),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fabric_in0_valid  (),
    .fabric_in0_ready  (1'b0),
    .fabric_in0_data   (),
    .fabric_in1_valid  (),
    .fabric_in1_ready  (1'b0),
    .fabric_in1_data   (),
    .fabric_in2_valid  (),
    .fabric_in2_ready  (1'b0),
    .fabric_in2_data   (),
    .fabric_in3_valid  (),
    .fabric_in3_ready  (1'b0),
    .fabric_in3_data   (),
    .fabric_in4_valid  (),
    .fabric_in4_ready  (1'b0),
    .fabric_in4_data   (),
    .fabric_in5_valid  (),
    .fabric_in5_ready  (1'b0),
    .fabric_in5_data   (),
    .fabric_in6_valid  (),
    .fabric_in6_ready  (1'b0),
    .fabric_in6_data   (),
    .fabric_in7_valid  (),
    .fabric_in7_ready  (1'b0),
    .fabric_in7_data   (),
    .fabric_out0_valid (1'b0),
    .fabric_out0_ready (),
    .fabric_out0_data  (256'd0),
    .fabric_out1_valid (1'b0),
    .fabric_out1_ready (),
    .fabric_out1_data  (256'd0),
    .fabric_out2_valid (1'b0),
    .fabric_out2_ready (),
    .fabric_out2_data  (256'd0),
    .fabric_out3_valid (1'b0),
    .fabric_out3_ready (),
    .fabric_out3_data  (256'd0),
    .axi_arvalid       (),
    .axi_arready       (1'b0),
    .axi_arid          (),
    .axi_araddr        (),
    .axi_arlen         (),
    .axi_arsize        (),
    .axi_arburst       (),
    .axi_rvalid        (1'b0),
    .axi_rready        (),
    .axi_rid           (4'd0),
    .axi_rdata         (128'd0),
    .axi_rresp         (2'd0),
    .axi_rlast         (1'b0),
    .axi_awvalid       (),
    .axi_awready       (1'b0),
    .axi_awid          (),
    .axi_awaddr        (),
    .axi_awlen         (),
    .axi_awsize        (),
    .axi_awburst       (),
    .axi_wvalid        (),
    .axi_wready        (1'b0),
    .axi_wdata         (),
    .axi_wstrb         (),
    .axi_wlast         (),
    .axi_bvalid        (1'b0),
    .axi_bready        (),
    .axi_bid           (4'd0),
    .axi_bresp         (2'd0),
    .reg_req           (1'b0),
    .reg_ack           (),
    .reg_write         (1'b0),
    .reg_addr          (16'd0),
    .reg_wdata         (32'd0),
    .reg_rdata         ()
  );

  // --------------------------------------------------------------------------
  // Flop states in chain order
  // --------------------------------------------------------------------------

  // Bit i of a chain is flop i's QN, corrected for the inversions between it
  // and scan_out, so it is the value that flop will show at the port. Chains
  // 0 to 31 are traced through the top into the partitions' netlists.
  wire [MAX_LENGTH-1:0] chain_state [CHAINS];

  `include "scan_probes.svh"

  // --------------------------------------------------------------------------
  // Clocking
  // --------------------------------------------------------------------------

  // clk_test runs only inside these tasks, so scan_enable always changes
  // with it stopped. Ports change and are read between clk_test cycles, a
  // quarter period from the nearest edge.
  task automatic test_cycle();
    #(TEST_PERIOD / 4);
    clk_test = 1'b1;
    #(TEST_PERIOD / 2);
    clk_test = 1'b0;
    #(TEST_PERIOD / 4);
  endtask

  // One frame moves every chain by one flop, phase 0 first. The clk_test
  // cycles of the frame in which each scan_out changed are kept, so that
  // every chain can be checked for the phase it shifts on.
  bit [3:0] moved [CHAINS];

  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    logic [CHAINS-1:0] previous;
    seen = scan_out;
    scan_in = bits;
    for (int cycle = 0; cycle < 4; cycle++) begin
      previous = scan_out;
      test_cycle();
      for (int chain = 0; chain < CHAINS; chain++) begin
        moved[chain][cycle] |= (scan_out[chain] !== previous[chain]);
      end
    end
  endtask

  task automatic capture();
    scan_enable = 1'b0;
    test_cycle();
    scan_enable = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int report_length [CHAINS];
  int chain_errors [CHAINS];
  int failures = 0;

  function automatic void fail(input string message);
    $display("ERROR  %s", message);
    failures++;
  endfunction

  function automatic void fail_chain(input int chain, input string message);
    fail($sformatf("chain %0d: %s", chain, message));
    chain_errors[chain]++;
  endfunction

  // Lengths of count chains of one report, whose first line is chain first
  task automatic read_report(input string path, input int first, input int count, output int lengths [$]);
    int file;
    int chain;
    int length;
    string state;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read chain report %s", path);
    end
    lengths = {};
    for (int k = 0; k < count; k++) begin
      if ($fscanf(file, "%d %d %s", chain, length, state) != 3 || chain != first + k || state != "closed") begin
        $fatal(1, "chain report %s: line %0d unreadable or chain %0d not closed", path, k + 1, first + k);
      end
      lengths.push_back(length);
    end
    $fclose(file);
  endtask

  // The top's own chains come from +chains, and chain k of partition p from
  // the report of its variant, given as +MODULE=REPORT.
  task automatic read_reports();
    string path;
    int lengths [$];
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=REPORT given");
    end
    read_report(path, TOP_FIRST, TOP_CHAINS, lengths);
    foreach (lengths[k]) begin
      report_length[TOP_FIRST + k] = lengths[k];
    end

    for (int chain = 0; chain < TOP_FIRST; chain++) begin
      string partition;
      int block_chain;
      partition = $sformatf("u_partition%0d", chain / PARTITION_CHAINS);
      block_chain = chain % PARTITION_CHAINS;
      report_length[chain] = 0;
      if (TRACED_BLOCK[chain] == "") begin
        fail_chain(chain, $sformatf("netlist reaches no partition, %s chain %0d expected", partition, block_chain));
        continue;
      end
      if (TRACED_BLOCK[chain] != partition || TRACED_BLOCK_CHAIN[chain] != block_chain) begin
        fail_chain(chain, $sformatf("netlist leads into %s chain %0d, %s chain %0d expected",
                                    TRACED_BLOCK[chain], TRACED_BLOCK_CHAIN[chain], partition, block_chain));
      end
      if (!$value$plusargs({TRACED_MODULE[chain], "=%s"}, path)) begin
        $fatal(1, "no +%s=REPORT given", TRACED_MODULE[chain]);
      end
      read_report(path, 0, PARTITION_CHAINS, lengths);
      report_length[chain] = lengths[block_chain];
    end

    for (int chain = TOP_FIRST; chain < CHAINS; chain++) begin
      if (TRACED_BLOCK[chain] != "") begin
        fail_chain(chain, $sformatf("netlist leads into %s, a top chain expected", TRACED_BLOCK[chain]));
      end
    end
  endtask

  function automatic int phase_of(input bit [3:0] cycles);
    for (int phase = 0; phase < 4; phase++) begin
      if (cycles == 4'b0001 << phase) begin
        return phase;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] zero_out;
  logic [CHAINS-1:0] one_out;
  logic [CHAINS-1:0] pattern [2 * MAX_LENGTH];
  logic [CHAINS-1:0] unloaded [2 * MAX_LENGTH];
  logic [MAX_LENGTH-1:0] captured [CHAINS];
  int longest;
  int cycles;
  int seed = 1;

  initial begin
    if (TRACED_CHAINS != CHAINS) begin
      $fatal(1, "probes trace %0d chains, the top has %0d", TRACED_CHAINS, CHAINS);
    end
    void'($value$plusargs("seed=%d", seed));
    read_reports();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (report_length[chain] > longest) ? report_length[chain] : longest;
      if (TRACED_LENGTH[chain] != report_length[chain]) begin
        fail_chain(chain, $sformatf("netlist traces %0d flops, chain report %0d", TRACED_LENGTH[chain], report_length[chain]));
      end
      if (TRACED_OUTPUT[chain] != chain) begin
        fail_chain(chain, $sformatf("netlist leads to scan_out[%0d]", TRACED_OUTPUT[chain]));
      end
    end

    // The phase generator starts unknown. One capture pulse sets it to run
    // phase 0 first.
    #(TEST_PERIOD);
    capture();

    // Flush and chain polarity
    for (int n = 0; n < longest + 8; n++) begin
      shift('0, seen);
    end
    shift('1, zero_out);
    for (int n = 0; n < longest + 8; n++) begin
      shift('1, seen);
    end
    shift('1, one_out);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(zero_out[chain]) || $isunknown(one_out[chain]) || zero_out[chain] == one_out[chain]) begin
        fail_chain(chain, $sformatf("flush of zeros gives %b, of ones %b", zero_out[chain], one_out[chain]));
      end else if (zero_out[chain] != TRACED_PARITY[chain]) begin
        fail_chain(chain, $sformatf("flush shows inversion %b, netlist traces %b", zero_out[chain], TRACED_PARITY[chain]));
      end
    end

    // Load one pattern while the next pushes it out
    cycles = 2 * longest + 8;
    for (int n = 0; n < cycles; n++) begin
      pattern[n] = CHAINS'({$urandom(seed + n), $urandom(seed + n + cycles)});
    end
    for (int n = 0; n < cycles; n++) begin
      shift(pattern[n], unloaded[n]);
    end
    unloaded[cycles] = scan_out;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int measured;
      int phase;
      length = report_length[chain];
      mismatches = 0;
      for (int n = 0; n <= cycles; n++) begin
        logic expected;
        expected = (n < length) ? !zero_out[chain] : pattern[n - length][chain] ^ zero_out[chain];
        if (unloaded[n][chain] !== expected) begin
          mismatches++;
        end
      end
      measured = 0;
      for (int delay = 1; delay < cycles && measured == 0; delay++) begin
        int matching;
        matching = 1;
        for (int n = delay; n <= cycles && matching == 1; n++) begin
          matching = (unloaded[n][chain] === (pattern[n - delay][chain] ^ zero_out[chain]));
        end
        measured = matching ? delay : 0;
      end
      if (mismatches != 0) begin
        fail_chain(chain, $sformatf("%0d of %0d unloaded bits wrong, shift length %0d, report %0d",
                                    mismatches, cycles, measured, length));
      end

      // A partition shifts on its own phase, and a top chain's scan_out
      // follows the phase group of its last flop.
      phase = phase_of(moved[chain]);
      if (phase < 0) begin
        fail_chain(chain, $sformatf("scan_out changes in clk_test cycles %b of the frame", moved[chain]));
      end else if (chain < TOP_FIRST && phase != chain / PARTITION_CHAINS) begin
        fail_chain(chain, $sformatf("shifts on phase %0d, phase %0d expected", phase, chain / PARTITION_CHAINS));
      end

      // Flops in chain order hold the last pattern bits just shifted in
      for (int i = 0; i < length; i++) begin
        logic expected;
        expected = pattern[cycles - 1 - i][chain] ^ zero_out[chain];
        if (chain_state[chain][i] !== expected) begin
          mismatches++;
        end
      end
      if (mismatches != 0 && measured == length) begin
        fail_chain(chain, "flop states after the load differ from the pattern");
      end
      $display("CHAIN  %0d  length %4d  report %4d  shift %4d  inversion %b  phase %s  %s  %s",
               chain, TRACED_LENGTH[chain], length, measured, zero_out[chain],
               (phase < 0) ? "-" : $sformatf("%0d", phase),
               (TRACED_BLOCK[chain] == "") ? "top" : $sformatf("%s/%0d", TRACED_BLOCK[chain], TRACED_BLOCK_CHAIN[chain]),
               (mismatches == 0 && chain_errors[chain] == 0) ? "ok" : "FAIL");
    end

    // One capture pulse on every phase, then unload what was captured. The
    // lockup latches open with the pulse, so a chain that crosses phases
    // unloads no extra bit.
    capture();
    for (int chain = 0; chain < CHAINS; chain++) begin
      captured[chain] = chain_state[chain];
    end
    for (int n = 0; n < longest; n++) begin
      shift('0, unloaded[n]);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      int changed;
      wrong = 0;
      unknown = 0;
      changed = 0;
      for (int i = 0; i < report_length[chain]; i++) begin
        logic expected;
        expected = captured[chain][report_length[chain] - 1 - i];
        wrong += (unloaded[i][chain] !== expected);
        unknown += $isunknown(expected);
        changed += (expected !== (pattern[cycles - 1 - (report_length[chain] - 1 - i)][chain] ^ zero_out[chain]));
      end
      $display("CAPTURE  %0d  unloaded %4d  wrong %4d  unknown %4d  changed by capture %4d  %s",
               chain, report_length[chain], wrong, unknown, changed, (wrong == 0) ? "ok" : "FAIL");
      if (wrong != 0) begin
        fail_chain(chain, $sformatf("%0d captured bits unloaded wrong", wrong));
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS  %0d chains, %0d through the partitions and %0d of the top, lengths as the chain reports",
               CHAINS, TOP_FIRST, TOP_CHAINS);
    end else begin
      $display("SCAN FAIL  %0d errors", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
