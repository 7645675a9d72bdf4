// ============================================================================
// vpi_scan_tb.sv: shift and capture through a partition netlist
// ============================================================================

`timescale 1ns/1ps

module vpi_scan_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_LENGTH = 4096;
  localparam realtime SHIFT_PERIOD = 5.0;

  // --------------------------------------------------------------------------
  // Partition under test
  // --------------------------------------------------------------------------

  logic              clk = 1'b0;
  logic              rst_core_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `PARTITION dut (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fabric_in0_valid (),
    .fabric_in0_ready (1'b0),
    .fabric_in0_data  (),
    .fabric_in1_valid (),
    .fabric_in1_ready (1'b0),
    .fabric_in1_data  (),
    .fabric_out_valid (1'b0),
    .fabric_out_ready (),
    .fabric_out_data  (256'd0),
    .feed_valid       (1'b0),
    .feed_tag         (4'd0),
    .feed_data        (256'd0),
    .feed_credit      (),
    .drain_valid      (),
    .drain_last       (),
    .drain_data       (),
    .drain_credit     (1'b0),
    .desc_valid       (1'b0),
    .desc_ready       (),
    .desc_data        (64'd0),
    .status_port_done (),
    .status_fill_done (),
    .status_out_done  (),
    .bist_start       (1'b0),
    .bist_seed        (32'd0),
    .bist_done        (),
    .bist_fail        ()
  );

  always #(SHIFT_PERIOD / 2) clk = !clk;

  // --------------------------------------------------------------------------
  // Flop states in chain order
  // --------------------------------------------------------------------------

  // Bit i of a chain is flop i's QN, corrected for the inversions between it
  // and scan_out, so it is the value that flop will show at the port.
  wire [MAX_LENGTH-1:0] chain_state [CHAINS];

  `include "scan_probes.svh"

  // --------------------------------------------------------------------------
  // Shifting
  // --------------------------------------------------------------------------

  int report_length [CHAINS];
  int failures = 0;

  // Inputs change and outputs are read on the falling edge, half a period
  // away from the edge that every flop samples.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    seen = scan_out;
    scan_in = bits;
  endtask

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
      if ($fscanf(file, "%d %d %s", chain, length, state) != 3 || chain != k || state != "closed") begin
        $fatal(1, "chain report %s: line %0d unreadable or chain not closed", path, k + 1);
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
        fail($sformatf("chain %0d: netlist traces %0d flops, chain report %0d", k, TRACED_LENGTH[k], report_length[k]));
      end
      if (TRACED_OUTPUT[k] != k) begin
        fail($sformatf("chain %0d: netlist leads to scan_out[%0d]", k, TRACED_OUTPUT[k]));
      end
    end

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
        fail($sformatf("chain %0d: flush of zeros gives %b, of ones %b", k, zero_out[k], one_out[k]));
      end else if (zero_out[k] != TRACED_PARITY[k]) begin
        fail($sformatf("chain %0d: flush shows inversion %b, netlist traces %b", k, zero_out[k], TRACED_PARITY[k]));
      end
    end

    // Load one pattern while the next pushes it out
    cycles = 2 * longest + 8;
    for (int n = 0; n < cycles; n++) begin
      pattern[n] = CHAINS'($urandom(seed + n));
    end
    for (int n = 0; n < cycles; n++) begin
      shift(pattern[n], unloaded[n]);
    end
    @(negedge clk);
    unloaded[cycles] = scan_out;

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
                       k, mismatches, cycles, measured, length));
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
               k, TRACED_LENGTH[k], length, measured, zero_out[k], (mismatches == 0) ? "ok" : "FAIL");
      if (mismatches != 0 && measured == length) begin
        fail($sformatf("chain %0d: flop states after the load differ from the pattern", k));
      end
    end

    // One capture pulse, then unload what was captured
    scan_enable = 1'b0;
    @(negedge clk);
    scan_enable = 1'b1;
    #(SHIFT_PERIOD / 4);
    for (int k = 0; k < CHAINS; k++) begin
      captured[k] = chain_state[k];
    end
    unloaded[0] = scan_out;
    for (int n = 1; n < longest; n++) begin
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
               k, report_length[k], wrong, unknown, changed, (wrong == 0) ? "ok" : "FAIL");
      if (wrong != 0) begin
        fail($sformatf("chain %0d: %0d captured bits unloaded wrong", k, wrong));
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS  %0d chains, lengths as the chain report", CHAINS);
    end else begin
      $display("SCAN FAIL  %0d errors", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
