// ============================================================================
// vpi_unknown_partition_tb.sv: partition control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module vpi_unknown_partition_tb;

  localparam int RESET_CYCLES   = 40;
  localparam int IDLE_CYCLES    = 300;
  localparam int TRAFFIC_LIMIT  = 2000;
  localparam int REPORT_LIMIT   = 20;
  localparam realtime CORE_PERIOD = 0.889;

  // Partition descriptors: a fill of bank 0 from the output port, a read of
  // it into port 0, a feed into port 1 and a drain of one vector
  localparam logic [63:0] DESC_FILL  = 64'd1 | (64'd4 << 25) | (64'd1 << 41);
  localparam logic [63:0] DESC_READ  = 64'd0 | (64'd3 << 5) | (64'd4 << 25) | (64'd1 << 41);
  localparam logic [63:0] DESC_FEED  = 64'd2 | (64'd1 << 3) | (64'd3 << 5);
  localparam logic [63:0] DESC_DRAIN = 64'd4 | (64'd1 << 10);

  // --------------------------------------------------------------------------
  // Partition under test
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          fabric_in0_valid;
  logic         fabric_in0_ready = 1'b1;
  wire  [255:0] fabric_in0_data;
  wire          fabric_in1_valid;
  logic         fabric_in1_ready = 1'b1;
  wire  [255:0] fabric_in1_data;
  logic         fabric_out_valid = 1'b0;
  wire          fabric_out_ready;
  logic [255:0] fabric_out_data = '0;
  logic         feed_valid = 1'b0;
  logic [3:0]   feed_tag = '0;
  logic [255:0] feed_data = '0;
  wire  [3:0]   feed_credit;
  wire          drain_valid;
  wire          drain_last;
  wire  [255:0] drain_data;
  logic         drain_credit = 1'b0;
  logic         desc_valid = 1'b0;
  wire          desc_ready;
  logic [63:0]  desc_data = '0;
  wire  [1:0]   status_port_done;
  wire  [1:0]   status_fill_done;
  wire          status_out_done;
  logic         bist_start = 1'b0;
  logic [31:0]  bist_seed = '0;
  wire          bist_done;
  wire  [1:0]   bist_fail;

  `PARTITION dut (.*);

  always #(CORE_PERIOD / 2) clk = !clk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  logic checking = 1'b0;
  int   unknowns = 0;
  int   samples = 0;
  int   unknown_by_name [string];

  function automatic void expect_known(input string name, input logic [3:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      unknown_by_name[name] = unknown_by_name.exists(name) ? unknown_by_name[name] + 1 : 1;
      if (unknowns <= REPORT_LIMIT) begin
        $display("ERROR  %s is %b at %0t", name, value, $time);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      expect_known("fabric_in0_valid", 4'(fabric_in0_valid));
      expect_known("fabric_in1_valid", 4'(fabric_in1_valid));
      expect_known("fabric_out_ready", 4'(fabric_out_ready));
      expect_known("feed_credit", feed_credit);
      expect_known("drain_valid", 4'(drain_valid));
      expect_known("drain_last", 4'(drain_last));
      expect_known("desc_ready", 4'(desc_ready));
      expect_known("status_port_done", 4'(status_port_done));
      expect_known("status_fill_done", 4'(status_fill_done));
      expect_known("status_out_done", 4'(status_out_done));
      expect_known("bist_done", 4'(bist_done));
      expect_known("bist_fail", 4'(bist_fail));
    end
  end

  // --------------------------------------------------------------------------
  // Traffic counts
  // --------------------------------------------------------------------------

  int port_vectors [2] = '{0, 0};
  int drain_beats = 0;
  int fills_done = 0;
  int ports_done = 0;
  int drains_done = 0;

  always @(negedge clk) begin
    if (checking) begin
      port_vectors[0] += (fabric_in0_valid === 1'b1 && fabric_in0_ready);
      port_vectors[1] += (fabric_in1_valid === 1'b1 && fabric_in1_ready);
      drain_beats += (drain_valid === 1'b1);
      fills_done += (status_fill_done[0] === 1'b1);
      ports_done += (status_port_done[0] === 1'b1) + (status_port_done[1] === 1'b1);
      drains_done += (status_out_done === 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge, and a handshake is decided by the
  // ready seen shortly after it, which holds through the next rising edge.
  task automatic send_descriptor(input logic [63:0] descriptor);
    desc_valid = 1'b1;
    desc_data = descriptor;
    #(CORE_PERIOD / 8);
    while (desc_ready !== 1'b1) begin
      @(negedge clk);
      #(CORE_PERIOD / 8);
    end
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  task automatic send_vector(input logic [255:0] vector);
    fabric_out_valid = 1'b1;
    fabric_out_data = vector;
    #(CORE_PERIOD / 8);
    while (fabric_out_ready !== 1'b1) begin
      @(negedge clk);
      #(CORE_PERIOD / 8);
    end
    @(negedge clk);
    fabric_out_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  int cycles;
  bit traffic_done;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_core_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    fork
      begin
        for (int n = 0; n < 3; n++) begin
          send_vector({8{32'hA5C3_0000 + 32'(n)}});
        end
      end
      begin
        send_descriptor(DESC_FILL);
        while (fills_done == 0) begin
          @(negedge clk);
        end
        send_descriptor(DESC_READ);
        send_descriptor(DESC_FEED);
        feed_valid = 1'b1;
        feed_tag = 4'b1001;
        feed_data = {4{64'h0123_4567_89AB_CDEF}};
        @(negedge clk);
        feed_valid = 1'b0;
        send_descriptor(DESC_DRAIN);
      end
    join_none

    cycles = 0;
    traffic_done = 0;
    while (!traffic_done && cycles < TRAFFIC_LIMIT) begin
      @(negedge clk);
      cycles++;
      traffic_done = port_vectors[0] >= 2 && port_vectors[1] >= 1 && drain_beats >= 1
                     && ports_done >= 2 && drains_done >= 1;
    end
    repeat (IDLE_CYCLES) @(negedge clk);

    $display("TRAFFIC  port 0 vectors %0d  port 1 vectors %0d  drain beats %0d  fills %0d  port streams %0d  drains %0d",
             port_vectors[0], port_vectors[1], drain_beats, fills_done, ports_done, drains_done);
    if (!traffic_done) begin
      $display("ERROR  traffic did not complete in %0d cycles", TRAFFIC_LIMIT);
    end
    foreach (unknown_by_name[name]) begin
      $display("UNKNOWN  %s in %0d samples", name, unknown_by_name[name]);
    end
    if (unknowns == 0 && traffic_done) begin
      $display("KNOWN PASS  %0d cycles sampled, no unknown control output", samples);
    end else begin
      $display("KNOWN FAIL  %0d unknown samples in %0d cycles", unknowns, samples);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
