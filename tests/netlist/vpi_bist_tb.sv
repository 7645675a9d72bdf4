// ============================================================================
// vpi_bist_tb.sv: memory BIST of both banks in a partition
// ============================================================================

`timescale 1ns/1ps

package vpi_bist_counts;

  int writes [string];
  int reads  [string];

endpackage

// Bound into every scratchpad macro to show that BIST reached it
module vpi_bist_macro_probe (
  input wire clk,
  input wire ce_in,
  input wire we_in
);

  string name;

  initial begin
    name = $sformatf("%m");
    vpi_bist_counts::writes[name] = 0;
    vpi_bist_counts::reads[name]  = 0;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      vpi_bist_counts::writes[name]++;
    end
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      vpi_bist_counts::reads[name]++;
    end
  end

endmodule

bind fakeram_256x128 vpi_bist_macro_probe u_bist_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));

module vpi_bist_tb;

  localparam int MACROS        = 2;
  localparam int BANK_LINES    = 256;
  localparam int RESET_CYCLES  = 40;
  localparam int BIST_TIMEOUT  = 20000;
  localparam realtime CORE_PERIOD = 0.889;

  // --------------------------------------------------------------------------
  // Partition under test
  // --------------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        bist_start = 1'b0;
  logic [31:0] bist_seed = 32'h0;
  wire         bist_done;
  wire  [1:0]  bist_fail;

  `PARTITION dut (
    .clk              (clk_core),
    .rst_core_n       (rst_core_n),
    .test_mode        (1'b0),
    .scan_enable      (1'b0),
    .scan_in          (8'd0),
    .scan_out         (),
    .fabric_in0_valid (),
    .fabric_in0_ready (1'b1),
    .fabric_in0_data  (),
    .fabric_in1_valid (),
    .fabric_in1_ready (1'b1),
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
    .bist_start       (bist_start),
    .bist_seed        (bist_seed),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  int failures = 0;
  int cycles;

  initial begin
    if (!$value$plusargs("seed=%h", bist_seed)) begin
      bist_seed = 32'h1D87_2B41;
    end

    // Reset
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);
    if (bist_done !== 1'b0) begin
      $display("ERROR  bist_done is %b after reset", bist_done);
      failures++;
    end

    // Start and wait
    bist_start = 1'b1;
    @(negedge clk_core);
    bist_start = 1'b0;
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < BIST_TIMEOUT) begin
      @(negedge clk_core);
      cycles++;
    end

    if (bist_done !== 1'b1) begin
      $display("ERROR  bist_done not set after %0d cycles", cycles);
      failures++;
    end
    for (int bank = 0; bank < MACROS; bank++) begin
      $display("BANK  %0d  fail %b  %s", bank, bist_fail[bank], (bist_fail[bank] === 1'b0) ? "ok" : "FAIL");
      if (bist_fail[bank] !== 1'b0) begin
        failures++;
      end
    end

    // Every macro written and read over all its lines
    if (vpi_bist_counts::writes.num() != MACROS) begin
      $display("ERROR  %0d scratchpad macros in the netlist, %0d expected", vpi_bist_counts::writes.num(), MACROS);
      failures++;
    end
    foreach (vpi_bist_counts::writes[name]) begin
      int writes;
      int reads;
      writes = vpi_bist_counts::writes[name];
      reads = vpi_bist_counts::reads[name];
      $display("MACRO  %s  writes %0d  reads %0d", name, writes, reads);
      if (writes < BANK_LINES || reads < BANK_LINES) begin
        $display("ERROR  %s was not written and read over every line", name);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("BIST PASS  %0d banks in %0d cycles, seed %h", MACROS, cycles, bist_seed);
    end else begin
      $display("BIST FAIL  %0d errors after %0d cycles", failures, cycles);
      $error("memory BIST failed");
    end
    $finish;
  end

endmodule
