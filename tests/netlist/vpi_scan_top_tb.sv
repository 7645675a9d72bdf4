// ============================================================================
// vpi_scan_top_tb.sv: shift and capture through the top's own chains
// ============================================================================

`timescale 1ns/1ps

module vpi_scan_top_tb;

  import vpi_pkg::*;

  localparam int CHAINS      = TOP_CHAINS;
  localparam int FIRST_CHAIN = PARTITIONS * PARTITION_CHAINS;
  localparam int PORTS       = FIRST_CHAIN + CHAINS;
  localparam int MAX_LENGTH  = 4096;
  localparam realtime TEST_PERIOD = 1.25;

  // --------------------------------------------------------------------------
  // Top under test
  // --------------------------------------------------------------------------

  // The functional clocks are stopped and both resets are held released, as
  // the tester does in the scan modes. The partitions shift their own chains
  // with zeros alongside.
  logic             clk_test = 1'b0;
  logic             test_mode = 1'b1;
  logic             scan_enable = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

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
  // and scan_out, so it is the value that flop will show at the port.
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

  // One frame moves every chain by one flop, phase 0 first.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    seen = scan_out[FIRST_CHAIN +: CHAINS];
    scan_in[FIRST_CHAIN +: CHAINS] = bits;
    repeat (4) test_cycle();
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
  int failures = 0;

  task automatic read_report(input string path);
    int file;
    int chain;
    int length;
    string state;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read chain report %s", path);
    end
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %d %s", chain, length, state) != 3 || chain != FIRST_CHAIN + k || state != "closed") begin
        $fatal(1, "chain report %s: line %0d unreadable or chain %0d not closed", path, k + 1, FIRST_CHAIN + k);
      end
      report_length[k] = length;
    end
    $fclose(file);
  endtask

  function automatic void fail(input string message);
    $display("ERROR  %s", message);
    failures++;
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
  string report_path;

  initial begin
    if (!$value$plusargs("chains=%s", report_path)) begin
      $fatal(1, "no +chains=REPORT given");
    end
    void'($value$plusargs("seed=%d", seed));
    read_report(report_path);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = (report_length[k] > longest) ? report_length[k] : longest;
      if (TRACED_LENGTH[k] != report_length[k]) begin
        fail($sformatf("chain %0d: netlist traces %0d flops, chain report %0d",
                       FIRST_CHAIN + k, TRACED_LENGTH[k], report_length[k]));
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
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(zero_out[k]) || $isunknown(one_out[k]) || zero_out[k] == one_out[k]) begin
        fail($sformatf("chain %0d: flush of zeros gives %b, of ones %b", FIRST_CHAIN + k, zero_out[k], one_out[k]));
      end else if (zero_out[k] != TRACED_PARITY[k]) begin
        fail($sformatf("chain %0d: flush shows inversion %b, netlist traces %b",
                       FIRST_CHAIN + k, zero_out[k], TRACED_PARITY[k]));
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
    unloaded[cycles] = scan_out[FIRST_CHAIN +: CHAINS];

    for (int k = 0; k < CHAINS; k++) begin
      int length;
      int mismatches;
      int measured;
      length = report_length[k];
      mismatches = 0;
      for (int n = 0; n <= cycles; n++) begin
        logic expected;
        expected = (n < length) ? !zero_out[k] : pattern[n - length][k] ^ zero_out[k];
        if (unloaded[n][k] !== expected) begin
          mismatches++;
        end
      end
      measured = 0;
      for (int delay = 1; delay < cycles && measured == 0; delay++) begin
        int matching;
        matching = 1;
        for (int n = delay; n <= cycles && matching == 1; n++) begin
          matching = (unloaded[n][k] === (pattern[n - delay][k] ^ zero_out[k]));
        end
        measured = matching ? delay : 0;
      end
      if (mismatches != 0) begin
        fail($sformatf("chain %0d: %0d of %0d unloaded bits wrong, shift length %0d, report %0d",
                       FIRST_CHAIN + k, mismatches, cycles, measured, length));
      end

      // Flops in chain order hold the last pattern bits just shifted in
      for (int i = 0; i < length; i++) begin
        logic expected;
        expected = pattern[cycles - 1 - i][k] ^ zero_out[k];
        if (chain_state[k][i] !== expected) begin
          mismatches++;
        end
      end
      $display("CHAIN  %0d  length %4d  report %4d  shift %4d  inversion %b  %s",
               FIRST_CHAIN + k, TRACED_LENGTH[k], length, measured, zero_out[k], (mismatches == 0) ? "ok" : "FAIL");
      if (mismatches != 0 && measured == length) begin
        fail($sformatf("chain %0d: flop states after the load differ from the pattern", FIRST_CHAIN + k));
      end
    end

    // One capture pulse on every phase, then unload what was captured. The
    // lockup latches open with the pulse, so a chain that crosses phases
    // unloads no extra bit.
    capture();
    for (int k = 0; k < CHAINS; k++) begin
      captured[k] = chain_state[k];
    end
    for (int n = 0; n < longest; n++) begin
      shift('0, unloaded[n]);
    end

    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      int unknown;
      int changed;
      wrong = 0;
      unknown = 0;
      changed = 0;
      for (int i = 0; i < report_length[k]; i++) begin
        logic expected;
        expected = captured[k][report_length[k] - 1 - i];
        wrong += (unloaded[i][k] !== expected);
        unknown += $isunknown(expected);
        changed += (expected !== (pattern[cycles - 1 - (report_length[k] - 1 - i)][k] ^ zero_out[k]));
      end
      $display("CAPTURE  %0d  unloaded %4d  wrong %4d  unknown %4d  changed by capture %4d  %s",
               FIRST_CHAIN + k, report_length[k], wrong, unknown, changed, (wrong == 0) ? "ok" : "FAIL");
      if (wrong != 0) begin
        fail($sformatf("chain %0d: %0d captured bits unloaded wrong", FIRST_CHAIN + k, wrong));
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS  %0d top chains, lengths as the chain report", CHAINS);
    end else begin
      $display("SCAN FAIL  %0d errors", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
