// ============================================================================
// vpi_tb.sv: self-checking top-level testbench of vpi_top
// ============================================================================

`timescale 1ns/1ps

module vpi_tb;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string  test_name = "workload";
  int     seed      = 1;
  real    period_ns = 0.889;
  string  step      = "start";

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk_core = 0;
  logic clk_reg  = 0;
  logic clk_test = 0;
  bit   core_clock_on = 1;
  bit   reg_clock_on  = 1;
  bit   test_clock_on = 0;

  // The core half periods are rounded to whole picoseconds so that the
  // period itself stays exact.
  initial begin
    real high_ns;
    #0.001;
    high_ns = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    forever begin
      #(high_ns);
      if (core_clock_on)
        clk_core = 1;
      #(period_ns - high_ns);
      clk_core = 0;
    end
  end

  initial begin
    #1.3;
    forever begin
      if (reg_clock_on)
        clk_reg = 1;
      #2.0;
      clk_reg = 0;
      #2.0;
    end
  end

  initial begin
    forever begin
      #0.625;
      clk_test = test_clock_on ? ~clk_test : 1'b0;
    end
  end

  int core_cycle = 0;
  always @(posedge clk_core)
    core_cycle = core_cycle + 1;

  // --------------------------------------------------------------------------
  // Resets, test inputs and check windows
  // --------------------------------------------------------------------------
  logic        rst_core_n  = 0;
  logic        rst_reg_n   = 0;
  logic        test_mode   = 0;
  logic        scan_enable = 0;
  logic [42:0] scan_in     = 0;
  logic [42:0] scan_out;

  logic checks_on  = 0;
  logic core_quiet = 0;
  logic test_quiet = 0;
  logic port_quiet;
  assign port_quiet = core_quiet || test_quiet;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic         fabric_in_valid  [8];
  logic         fabric_in_ready  [8];
  logic [255:0] fabric_in_data   [8];
  logic         fabric_out_valid [4];
  logic         fabric_out_ready [4];
  logic [255:0] fabric_out_data  [4];

  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;

  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  vpi_top dut (
    .clk_core          (clk_core),
    .clk_reg           (clk_reg),
    .clk_test          (clk_test),
    .rst_core_n        (rst_core_n),
    .rst_reg_n         (rst_reg_n),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fabric_in0_valid  (fabric_in_valid[0]),
    .fabric_in0_ready  (fabric_in_ready[0]),
    .fabric_in0_data   (fabric_in_data[0]),
    .fabric_in1_valid  (fabric_in_valid[1]),
    .fabric_in1_ready  (fabric_in_ready[1]),
    .fabric_in1_data   (fabric_in_data[1]),
    .fabric_in2_valid  (fabric_in_valid[2]),
    .fabric_in2_ready  (fabric_in_ready[2]),
    .fabric_in2_data   (fabric_in_data[2]),
    .fabric_in3_valid  (fabric_in_valid[3]),
    .fabric_in3_ready  (fabric_in_ready[3]),
    .fabric_in3_data   (fabric_in_data[3]),
    .fabric_in4_valid  (fabric_in_valid[4]),
    .fabric_in4_ready  (fabric_in_ready[4]),
    .fabric_in4_data   (fabric_in_data[4]),
    .fabric_in5_valid  (fabric_in_valid[5]),
    .fabric_in5_ready  (fabric_in_ready[5]),
    .fabric_in5_data   (fabric_in_data[5]),
    .fabric_in6_valid  (fabric_in_valid[6]),
    .fabric_in6_ready  (fabric_in_ready[6]),
    .fabric_in6_data   (fabric_in_data[6]),
    .fabric_in7_valid  (fabric_in_valid[7]),
    .fabric_in7_ready  (fabric_in_ready[7]),
    .fabric_in7_data   (fabric_in_data[7]),
    .fabric_out0_valid (fabric_out_valid[0]),
    .fabric_out0_ready (fabric_out_ready[0]),
    .fabric_out0_data  (fabric_out_data[0]),
    .fabric_out1_valid (fabric_out_valid[1]),
    .fabric_out1_ready (fabric_out_ready[1]),
    .fabric_out1_data  (fabric_out_data[1]),
    .fabric_out2_valid (fabric_out_valid[2]),
    .fabric_out2_ready (fabric_out_ready[2]),
    .fabric_out2_data  (fabric_out_data[2]),
    .fabric_out3_valid (fabric_out_valid[3]),
    .fabric_out3_ready (fabric_out_ready[3]),
    .fabric_out3_data  (fabric_out_data[3]),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata)
  );

  // --------------------------------------------------------------------------
  // Models around the DUT
  // --------------------------------------------------------------------------
  vpi_tb_reg_master u_reg (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .checks_on (checks_on && !test_quiet),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  vpi_tb_fabric_sink u_sink (
    .clk       (clk_core),
    .cycle     (core_cycle),
    .checks_on (checks_on),
    .quiet     (port_quiet),
    .in_valid  (fabric_in_valid),
    .in_ready  (fabric_in_ready),
    .in_data   (fabric_in_data)
  );

  vpi_tb_fabric_source u_source (
    .clk       (clk_core),
    .cycle     (core_cycle),
    .checks_on (checks_on),
    .quiet     (port_quiet),
    .out_valid (fabric_out_valid),
    .out_ready (fabric_out_ready),
    .out_data  (fabric_out_data)
  );

  // The L2 port is reset with rst_core_n, which is the AXI4 interface reset.
  vpi_tb_l2_slave u_l2 (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .cycle       (core_cycle),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

  vpi_tb_axi_checker u_axi_check (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .checks_on   (checks_on),
    .quiet       (port_quiet),
    .cycle       (core_cycle),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid)
  );

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s (step %s, cycle %0d)", message, step, core_cycle);
  endtask

  function automatic int model_errors();
    return u_reg.errors + u_axi_check.errors + u_sink.errors + u_source.errors;
  endfunction

  function automatic int total_errors();
    return errors + model_errors();
  endfunction

  bit finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (total_errors() == 0) begin
      $display("test %s: %0d core cycles", test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, total_errors());
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // A run stops at its twentieth error, because later ones only repeat it.
  always @(posedge clk_core)
    if (total_errors() >= 20) begin
      $display("stopping after 20 errors");
      finish_run();
    end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  // Each test of a run gets its own 60 us.
  realtime test_started_at = 0;
  string   test_running    = "";

  initial begin
    while ($realtime < test_started_at + 60000.0)
      #(test_started_at + 60000.0 - $realtime);
    fail($sformatf("watchdog: test %s did not finish within 60 us", test_running));
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Access to the fabric models by port number
  // --------------------------------------------------------------------------
  task automatic sink_push(input int k, input logic [255:0] vector, input bit last);
    u_sink.expect_vector(k, vector, last);
  endtask

  function automatic int sink_pending(input int k);
    return u_sink.expected_pending(k);
  endfunction

  function automatic int sink_accepted(input int k);
    return u_sink.accepted[k];
  endfunction

  function automatic int sink_streams(input int k);
    return u_sink.streams_done[k];
  endfunction

  task automatic sink_ready(input int k, input int mode, input int percent);
    u_sink.ready_mode[k]    = mode;
    u_sink.ready_percent[k] = percent;
  endtask

  task automatic all_sinks_ready(input int mode, input int percent);
    for (int k = 0; k < 8; k++)
      sink_ready(k, mode, percent);
  endtask

  task automatic source_push(input int p, input logic [255:0] vector);
    u_source.send_vector(p, vector);
  endtask

  function automatic int source_pending(input int p);
    return u_source.send_pending(p);
  endfunction

  function automatic int source_accepted(input int p);
    return u_source.sent[p];
  endfunction

  task automatic source_valid(input int p, input int mode, input int percent, input int gap);
    u_source.valid_mode[p]    = mode;
    u_source.valid_percent[p] = percent;
    u_source.gap_cycles[p]    = gap;
  endtask

  task automatic set_source_stop(input int p, input int count);
    u_source.stop_at[p] = count;
  endtask

  task automatic flush_fabric();
    u_sink.flush();
    u_source.flush();
  endtask

  task automatic seed_models(input int unsigned value);
    u_sink.seed(value);
    u_source.seed(value);
    u_l2.random_state = value * 32'd2246822519 + 32'd374761393;
  endtask

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  int unsigned random_state = 32'h1357_9bdf;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [255:0] random_vector();
    logic [255:0] vector;
    for (int i = 0; i < 8; i++)
      vector[32*i +: 32] = next_random();
    return vector;
  endfunction

  // --------------------------------------------------------------------------
  // Reference model of banks, L2 writes and streams
  // --------------------------------------------------------------------------
  localparam int SPAD_READ = 0;
  localparam int SPAD_FILL = 1;
  localparam int MEM_READ  = 2;
  localparam int MEM_WRITE = 3;
  localparam int RECUR     = 4;

  localparam logic [15:0] ID          = 16'h0000;
  localparam logic [15:0] STATUS      = 16'h0004;
  localparam logic [15:0] CMD0        = 16'h0010;
  localparam logic [15:0] CMD1        = 16'h0014;
  localparam logic [15:0] CMD2        = 16'h0018;
  localparam logic [15:0] CMD3        = 16'h001C;
  localparam logic [15:0] CMD_PUSH    = 16'h0020;
  localparam logic [15:0] CMD_PUSHED  = 16'h0024;
  localparam logic [15:0] CMD_DONE    = 16'h0028;
  localparam logic [15:0] BIST_SEED   = 16'h0030;
  localparam logic [15:0] BIST_CTRL   = 16'h0034;
  localparam logic [15:0] BIST_STATUS = 16'h0038;
  localparam logic [31:0] BLOCK_ID    = 32'h5650_4931;

  logic [127:0] bank_model [8][256];
  bit           bank_known [8][256];
  logic [127:0] l2_expected [int unsigned];
  int           pushed_count = 0;

  logic [31:0]  cmd_cache [4];
  bit           cmd_cache_valid = 0;

  task automatic forget_banks();
    for (int b = 0; b < 8; b++)
      for (int line = 0; line < 256; line++)
        bank_known[b][line] = 0;
  endtask

  // Elements are taken from each 128-bit unit from the low bits up, each one
  // issued 2**repeat_code times, and packed into vectors from element 0 up.
  task automatic expect_stream(input int port, ref logic [127:0] units [$], input int elem, input int repeat_code);
    int           size;
    int           per_unit;
    int           per_vector;
    int           position;
    logic [255:0] vector;
    logic [63:0]  element;

    size       = 8 << elem;
    per_unit   = 128 / size;
    per_vector = 256 / size;
    position   = 0;
    vector     = 0;
    for (int u = 0; u < units.size(); u++)
      for (int e = 0; e < per_unit; e++) begin
        case (elem)
          0: element = {56'd0, units[u][8*e +: 8]};
          1: element = {48'd0, units[u][16*e +: 16]};
          2: element = {32'd0, units[u][32*e +: 32]};
          default: element = units[u][64*e +: 64];
        endcase
        for (int r = 0; r < (1 << repeat_code); r++) begin
          case (elem)
            0: vector[8*position +: 8]   = element[7:0];
            1: vector[16*position +: 16] = element[15:0];
            2: vector[32*position +: 32] = element[31:0];
            default: vector[64*position +: 64] = element;
          endcase
          position++;
          if (position == per_vector) begin
            sink_push(port, vector, u == units.size() - 1 && e == per_unit - 1 && r == (1 << repeat_code) - 1);
            vector   = 0;
            position = 0;
          end
        end
      end
    if (position > 0)
      sink_push(port, vector, 1);
  endtask

  task automatic fill_bank(input int bank, ref logic [127:0] units [$], input int first_line,
                           input int length, input int rows, input int stride);
    int u;
    u = 0;
    for (int r = 0; r < rows; r++)
      for (int i = 0; i < length; i++) begin
        int line;
        line = (first_line + r * stride + i) & 255;
        bank_model[bank][line] = units[u];
        bank_known[bank][line] = 1;
        u++;
      end
  endtask

  task automatic source_units(input int out, input int count, ref logic [127:0] units [$]);
    for (int v = 0; v < (count + 1) / 2; v++) begin
      logic [255:0] vector;
      vector = random_vector();
      source_push(out, vector);
      units.push_back(vector[127:0]);
      if (units.size() < count)
        units.push_back(vector[255:128]);
    end
  endtask

  task automatic predict_body(input int kind, input int port, input bit to_bank, input int bank, input int out,
                         input int elem, input int repeat_code, input logic [31:0] start,
                         input int length, input int rows, input logic [31:0] stride, input int line);
    logic [127:0] units [$];

    case (kind)
      SPAD_READ: begin
        for (int r = 0; r < rows; r++)
          for (int i = 0; i < length; i++) begin
            int line;
            line = (start + r * stride + i) & 255;
            if (!bank_known[bank][line])
              fail($sformatf("bench reads bank %0d line %0d before it was filled", bank, line));
            units.push_back(bank_model[bank][line]);
          end
        expect_stream(port, units, elem, repeat_code);
      end
      SPAD_FILL: begin
        source_units(out, length * rows, units);
        fill_bank(bank, units, start & 255, length, rows, stride);
      end
      MEM_READ: begin
        for (int r = 0; r < rows; r++)
          for (int i = 0; i < length; i++)
            units.push_back(u_l2.read_beat(start + r * stride + 16 * i));
        if (to_bank)
          fill_bank(bank, units, line, units.size(), 1, 0);
        else
          expect_stream(port, units, elem, repeat_code);
      end
      MEM_WRITE: begin
        int u;
        source_units(out, length * rows, units);
        u = 0;
        for (int r = 0; r < rows; r++)
          for (int i = 0; i < length; i++) begin
            logic [31:0] address;
            address = start + r * stride + 16 * i;
            l2_expected[address >> 4] = units[u];
            u++;
          end
      end
      default: begin
        source_units(out, 2 * length * rows, units);
        if (to_bank)
          fill_bank(bank, units, line, units.size(), 1, 0);
        else
          expect_stream(port, units, elem, repeat_code);
      end
    endcase
  endtask

  function automatic logic [31:0] control_word(input int kind, input int port, input bit to_bank, input int bank,
                                               input int out, input int elem, input int repeat_code,
                                               input int line = 0);
    return kind | (port << 3) | (to_bank << 6) | (bank << 7) | (out << 10) | (elem << 12) | (repeat_code << 14)
         | ((line & 255) << 16);
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor pushes
  // --------------------------------------------------------------------------
  task automatic write_command_words(input logic [31:0] word0, input logic [31:0] word1,
                                     input logic [31:0] word2, input logic [31:0] word3);
    logic [31:0] words [4];
    words[0] = word0;
    words[1] = word1;
    words[2] = word2;
    words[3] = word3;
    for (int i = 0; i < 4; i++)
      if (!cmd_cache_valid || cmd_cache[i] !== words[i]) begin
        u_reg.write(CMD0 + 4 * i, words[i]);
        cmd_cache[i] = words[i];
      end
    cmd_cache_valid = 1;
  endtask

  task automatic push_words_body(input logic [31:0] word0, input logic [31:0] word1,
                            input logic [31:0] word2, input logic [31:0] word3);
    write_command_words(word0, word1, word2, word3);
    u_reg.write(CMD_PUSH, 1);
    pushed_count++;
  endtask


  task automatic spad_fill(input int out, input int bank, input int start, input int length,
                           input int rows, input int stride);
    descriptor(SPAD_FILL, 0, 0, bank, out, 0, 0, start, length, rows, stride);
  endtask

  task automatic spad_read(input int bank, input int port, input int elem, input int repeat_code,
                           input int start, input int length, input int rows, input int stride);
    descriptor(SPAD_READ, port, 0, bank, 0, elem, repeat_code, start, length, rows, stride);
  endtask

  task automatic mem_read(input int port, input int elem, input int repeat_code, input logic [31:0] start,
                          input int length, input int rows, input logic [31:0] stride);
    descriptor(MEM_READ, port, 0, 0, 0, elem, repeat_code, start, length, rows, stride);
  endtask

  task automatic mem_read_bank(input int bank, input logic [31:0] start, input int length, input int line = 0);
    descriptor(MEM_READ, 0, 1, bank, 0, 0, 0, start, length, 1, 0, line);
  endtask

  task automatic mem_write(input int out, input logic [31:0] start, input int length, input int rows,
                           input logic [31:0] stride);
    descriptor(MEM_WRITE, 0, 0, 0, out, 0, 0, start, length, rows, stride);
  endtask

  task automatic recur(input int out, input int port, input int elem, input int repeat_code, input int length);
    descriptor(RECUR, port, 0, 0, out, elem, repeat_code, 0, length, 1, 0);
  endtask

  task automatic recur_bank(input int out, input int bank, input int length, input int line = 0);
    descriptor(RECUR, 0, 1, bank, out, 0, 0, 0, length, 1, 0, line);
  endtask

  // --------------------------------------------------------------------------
  // Waiting and completion
  // --------------------------------------------------------------------------
  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, value, mask));
  endtask

  task automatic wait_core_ready(input int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      register_read(STATUS, status);
      if (status[0] === 1'b1)
        return;
    end
    fail($sformatf("STATUS bit 0 (core ready) not set after %0d reads", limit));
  endtask

  task automatic report_progress();
    for (int k = 0; k < 8; k++)
      if (sink_pending(k) > 0)
        $display("  fabric_in%0d: %0d vectors accepted, %0d still expected", k, sink_accepted(k), sink_pending(k));
    for (int p = 0; p < 4; p++)
      if (source_pending(p) > 0)
        $display("  fabric_out%0d: %0d vectors accepted, %0d still queued", p, source_accepted(p), source_pending(p));
    $display("  L2: %0d AR, %0d R beats, %0d AW, %0d W beats, %0d B", u_l2.ar_count, u_l2.r_beats,
             u_l2.aw_count, u_l2.w_beats, u_l2.b_count);
  endtask

  // Completion is judged by CMD_DONE reaching CMD_PUSHED, as software does.
  task automatic wait_done_body(input int limit_cycles);
    wait_counters(limit_cycles);
    cycles(4);
    check_idle();
  endtask

  task automatic check_idle();
    for (int k = 0; k < 8; k++)
      if (sink_pending(k) != 0)
        fail($sformatf("CMD_DONE complete but fabric_in%0d still expects %0d vectors", k, sink_pending(k)));
    for (int p = 0; p < 4; p++)
      if (source_pending(p) != 0)
        fail($sformatf("CMD_DONE complete but fabric_out%0d still holds %0d vectors", p, source_pending(p)));
    check_l2();
  endtask

  task automatic wait_counters(input int limit_cycles);
    logic [31:0] pushed;
    logic [31:0] done;
    int start;
    start = core_cycle;
    forever begin
      u_reg.read(CMD_PUSHED, pushed);
      u_reg.read(CMD_DONE, done);
      if (pushed[15:0] !== pushed_count[15:0]) begin
        fail($sformatf("CMD_PUSHED reads %0d, %0d descriptors were pushed", pushed[15:0], pushed_count));
        return;
      end
      if (done[15:0] === pushed[15:0])
        break;
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("descriptors not complete after %0d cycles: CMD_DONE %0d, CMD_PUSHED %0d",
                       limit_cycles, done[15:0], pushed[15:0]));
        report_progress();
        return;
      end
      cycles(16);
    end
  endtask

  task automatic check_l2();
    int mismatches;
    mismatches = 0;
    foreach (l2_expected[key]) begin
      logic [127:0] actual;
      actual = u_l2.read_beat(key << 4);
      if (actual !== l2_expected[key]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("L2 beat at 0x%08h holds %h, expected %h", key << 4, actual, l2_expected[key]));
      end
    end
    if (mismatches > 4)
      fail($sformatf("%0d L2 beats differ in all", mismatches));
  endtask

  task automatic wait_sink(input int k, input int count, input int limit_cycles);
    int start;
    start = core_cycle;
    while (sink_accepted(k) < count) begin
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("fabric_in%0d accepted %0d vectors, %0d expected within %0d cycles",
                       k, sink_accepted(k), count, limit_cycles));
        report_progress();
        return;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_source(input int p, input int count, input int limit_cycles);
    int start;
    start = core_cycle;
    while (source_accepted(p) < count) begin
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("fabric_out%0d accepted %0d vectors, %0d expected within %0d cycles",
                       p, source_accepted(p), count, limit_cycles));
        report_progress();
        return;
      end
      @(negedge clk_core);
    end
  endtask


  // --------------------------------------------------------------------------
  // Scoreboard and register service
  // --------------------------------------------------------------------------
  // Descriptor pushes, predictions, register accesses and completion waits
  // all run in the one process below. The simulator then builds that code
  // once, where inlining it at every call made the bench too large to compile.
  localparam int SERVE_DESCRIPTOR = 0;
  localparam int SERVE_PREDICT    = 1;
  localparam int SERVE_REGISTER   = 2;
  localparam int SERVE_WAIT_DONE  = 3;
  localparam int SERVE_PUSH_WORDS = 4;

  int          service_requests = 0;
  int          service_served   = 0;
  int          service_kind     = 0;
  logic [31:0] service_argument [12];
  logic [31:0] service_data     = 0;
  bit          service_acked    = 0;

  task automatic call_service(input int kind);
    int ticket;
    if (service_requests != service_served)
      fail("two processes asked the service at once");
    service_kind = kind;
    ticket       = service_requests;
    service_requests++;
    wait (service_served > ticket);
  endtask

  initial begin
    forever begin
      wait (service_served < service_requests);
      case (service_kind)
        SERVE_DESCRIPTOR, SERVE_PREDICT: begin
          predict_body(service_argument[0], service_argument[1], service_argument[2][0], service_argument[3],
                       service_argument[4], service_argument[5], service_argument[6], service_argument[7],
                       service_argument[8], service_argument[9], service_argument[10], service_argument[11]);
          if (service_kind == SERVE_DESCRIPTOR)
            push_words_body(control_word(service_argument[0], service_argument[1], service_argument[2][0],
                                         service_argument[3], service_argument[4], service_argument[5],
                                         service_argument[6], service_argument[11]),
                            service_argument[7], service_argument[8] | (service_argument[9] << 16),
                            service_argument[10]);
        end
        SERVE_REGISTER:
          u_reg.access(service_argument[0][0], service_argument[1][15:0], service_argument[2],
                       service_argument[3], service_data, service_acked);
        SERVE_WAIT_DONE:
          wait_done_body(service_argument[0]);
        default:
          push_words_body(service_argument[0], service_argument[1], service_argument[2], service_argument[3]);
      endcase
      service_served++;
    end
  end

  task automatic set_descriptor_arguments(input int kind, input int port, input bit to_bank, input int bank,
                                          input int out, input int elem, input int repeat_code,
                                          input logic [31:0] start, input int length, input int rows,
                                          input logic [31:0] stride, input int line);
    service_argument[0]  = kind;
    service_argument[1]  = port;
    service_argument[2]  = to_bank;
    service_argument[3]  = bank;
    service_argument[4]  = out;
    service_argument[5]  = elem;
    service_argument[6]  = repeat_code;
    service_argument[7]  = start;
    service_argument[8]  = length;
    service_argument[9]  = rows;
    service_argument[10] = stride;
    service_argument[11] = line;
  endtask

  task automatic descriptor(input int kind, input int port, input bit to_bank, input int bank, input int out,
                            input int elem, input int repeat_code, input logic [31:0] start,
                            input int length, input int rows, input logic [31:0] stride, input int line = 0);
    set_descriptor_arguments(kind, port, to_bank, bank, out, elem, repeat_code, start, length, rows, stride, line);
    call_service(SERVE_DESCRIPTOR);
  endtask

  task automatic predict(input int kind, input int port, input bit to_bank, input int bank, input int out,
                         input int elem, input int repeat_code, input logic [31:0] start,
                         input int length, input int rows, input logic [31:0] stride, input int line = 0);
    set_descriptor_arguments(kind, port, to_bank, bank, out, elem, repeat_code, start, length, rows, stride, line);
    call_service(SERVE_PREDICT);
  endtask

  task automatic push_words(input logic [31:0] word0, input logic [31:0] word1,
                            input logic [31:0] word2, input logic [31:0] word3);
    service_argument[0] = word0;
    service_argument[1] = word1;
    service_argument[2] = word2;
    service_argument[3] = word3;
    call_service(SERVE_PUSH_WORDS);
  endtask

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input int limit, output logic [31:0] read_data, output bit acked);
    service_argument[0] = write;
    service_argument[1] = address;
    service_argument[2] = data;
    service_argument[3] = limit;
    call_service(SERVE_REGISTER);
    read_data = service_data;
    acked     = service_acked;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    register_access(1, address, data, 2000, unused, acked);
    if (!acked)
      fail($sformatf("register write 0x%04h = 0x%08h not acknowledged", address, data));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    bit acked;
    register_access(0, address, 0, 2000, data, acked);
    if (!acked) begin
      fail($sformatf("register read 0x%04h not acknowledged", address));
      data = 'x;
    end
  endtask

  task automatic wait_done(input int limit_cycles);
    service_argument[0] = limit_cycles;
    call_service(SERVE_WAIT_DONE);
  endtask

  // --------------------------------------------------------------------------
  // Register port completions
  // --------------------------------------------------------------------------
  int      reg_edges          = 0;
  realtime completed_at       = 0;
  int      completed_edge     = 0;
  int      core_acks_in_reset = 0;
  logic    core_access;

  assign core_access = reg_addr[15:2] == CMD_PUSH[15:2] || reg_addr[15:2] == BIST_CTRL[15:2];

  always @(posedge clk_reg) begin
    reg_edges++;
    if (reg_req === 1'b1 && reg_ack === 1'b1) begin
      completed_at   = $realtime;
      completed_edge = reg_edges;
    end
  end

  // Only the first few are reported one by one, so that a sweep runs to
  // its summary before the error limit stops the run.
  assert property (@(posedge clk_reg) !(checks_on && reg_req && reg_ack && core_access && !rst_core_n))
    else begin
      core_acks_in_reset++;
      if (core_acks_in_reset <= 4)
        fail($sformatf("core register 0x%04h %s completed while rst_core_n was low", reg_addr,
                       reg_write ? "write" : "read"));
    end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  localparam real RESET_NS = 32.0;

  // The core logic takes the reset through a synchronizer and a pipeline,
  // so ports are judged quiet from eight core cycles after assertion.
  task automatic core_reset_begin();
    rst_core_n = 0;
    cycles(8);
    core_quiet = 1;
    flush_fabric();
    l2_expected.delete();
    forget_banks();
    pushed_count = 0;
  endtask

  realtime core_released_at = 0;

  task automatic core_reset_end();
    rst_core_n = 1;
    core_released_at = $realtime;
    cycles(3);
    core_quiet = 0;
  endtask

  task automatic core_reset(input real length_ns, input bit align = 0);
    realtime started;
    started = $realtime;
    core_reset_begin();
    #(length_ns - ($realtime - started));
    if (align)
      align_to_reg_request();
    core_reset_end();
  endtask

  // Release just before a falling clk_reg edge, so that a queued request is
  // on the port at the first rising edge after the release.
  task automatic align_to_reg_request();
    @(posedge clk_reg);
    #1.7;
  endtask

  task automatic reg_reset(input real length_ns);
    rst_reg_n = 0;
    cmd_cache_valid = 0;
    #(length_ns);
    align_to_reg_request();
    rst_reg_n = 1;
  endtask

  task automatic both_reset(input real length_ns);
    realtime started;
    started = $realtime;
    rst_reg_n = 0;
    cmd_cache_valid = 0;
    core_reset_begin();
    #(length_ns - ($realtime - started));
    align_to_reg_request();
    rst_reg_n = 1;
    core_reset_end();
  endtask

  task automatic power_on();
    step = "power-on reset";
    rst_core_n = 0;
    rst_reg_n  = 0;
    #(RESET_NS + 8.0);
    rst_reg_n  = 1;
    rst_core_n = 1;
    cycles(10);
    checks_on = 1;
    wait_core_ready(50);
    forget_banks();
  endtask

  // ==========================================================================
  // Workload: all partitions stream from their banks with swaps
  // ==========================================================================
  task automatic test_workload();
    localparam int LINES  = 16;
    localparam int ROWS   = 16;
    localparam int WINDOW = 768;
    int accepted_start [8];
    int streams_start  [8];
    int bits;
    int window_start;

    step = "workload setup";
    all_sinks_ready(0, 100);
    for (int p = 0; p < 4; p++)
      source_valid(p, 0, 100, 0);

    // Each partition fills both banks from its output port, then its first
    // input port reads them in turn while the idle bank is refilled. The
    // window is measured while the later descriptors are still being pushed.
    fork
      for (int phase = 0; phase < 8; phase++)
        for (int p = 0; p < 4; p++) begin
          int bank;
          bank = 2 * p + (phase % 2);
          case (phase)
            0, 1, 4, 6: spad_fill(p, bank, 0, LINES, 1, 0);
            default:    spad_read(bank, 2 * p, 1, 0, 0, LINES, ROWS, 0);
          endcase
        end
      begin
        for (int p = 0; p < 4; p++)
          wait_sink(2 * p, 16, 4000);
        @(negedge clk_core);
        window_start = core_cycle;
        for (int k = 0; k < 8; k++) begin
          accepted_start[k] = sink_accepted(k);
          streams_start[k]  = sink_streams(k);
        end
        $display("FIGURE workload_window_start_ns %0.1f", $realtime);
        repeat (WINDOW) @(negedge clk_core);
        $display("FIGURE workload_window_end_ns %0.1f", $realtime);

        bits = 0;
        for (int k = 0; k < 8; k++)
          bits += 256 * (sink_accepted(k) - accepted_start[k]);
        $display("FIGURE fabric_bits_per_cycle %0.1f", real'(bits) / real'(WINDOW));
        if (bits < 512 * WINDOW)
          fail($sformatf("fabric input ports took %0d bits in %0d cycles, below 512 bits per cycle", bits, WINDOW));
        for (int p = 0; p < 4; p++)
          if (sink_streams(2 * p) - streams_start[2 * p] < 2)
            fail($sformatf("partition %0d swapped banks %0d times in the window, at least 2 needed",
                           p, sink_streams(2 * p) - streams_start[2 * p]));
      end
    join

    step = "workload drain";
    wait_done(6000);
  endtask

  // ==========================================================================
  // Recurrence: round trip, bypass order and write-port sharing
  // ==========================================================================
  function automatic int sink_valid_cycle(input int k, input int index);
    return u_sink.valid_cycle[k][index % 4096];
  endfunction

  function automatic int source_accept_cycle(input int p, input int index);
    return u_source.send_cycle[p][index % 4096];
  endfunction

  // R4 monitor: while the second arm's stream has beats left, its output
  // port must keep ready high in every cycle in which fabric_in4 is ready.
  bit r4_watch       = 0;
  bit r4_ready_seen  = 0;
  int r4_falls       = 0;

  always @(negedge clk_core)
    if (r4_watch) begin
      if (fabric_out_ready[2] === 1'b1)
        r4_ready_seen = 1;
      else if (r4_ready_seen && fabric_in_ready[4] && u_source.send_pending(2) > 0) begin
        r4_falls++;
        if (r4_falls <= 3)
          fail("fabric_out2_ready fell while fabric_in4_ready was high");
      end
    end

  task automatic test_recurrence();
    int pairs_out  [6] = '{0, 1, 2, 3, 0, 3};
    int pairs_port [6] = '{0, 3, 4, 7, 6, 1};
    int worst;

    // round trip without contention
    step = "recurrence round trip";
    all_sinks_ready(0, 100);
    worst = 0;
    for (int i = 0; i < 6; i++) begin
      int out;
      int port;
      int accepted_before;
      int sink_before;
      out  = pairs_out[i];
      port = pairs_port[i];
      source_valid(out, 3, 100, 16);
      accepted_before = source_accepted(out);
      sink_before     = sink_accepted(port);
      set_source_stop(out, accepted_before);
      recur(out, port, 3, 0, 6);
      cycles(40);
      set_source_stop(out, -1);
      wait_done(2000);
      for (int beat = 0; beat < 6; beat++) begin
        int latency;
        latency = sink_valid_cycle(port, sink_before + beat) - source_accept_cycle(out, accepted_before + beat);
        if (latency > worst)
          worst = latency;
        if (latency > 10)
          fail($sformatf("round trip fabric_out%0d to fabric_in%0d took %0d cycles for beat %0d, limit 10",
                         out, port, latency, beat));
      end
    end
    $display("FIGURE recurrence_round_trip_cycles %0d", worst);
    for (int p = 0; p < 4; p++)
      source_valid(p, 0, 100, 0);

    // R3: the last queued beat meets a new beat near the bypass decision
    step = "recurrence bypass order";
    source_valid(0, 0, 100, 0);
    for (int offset = -2; offset <= 18; offset++) begin
      int accepted_before;
      accepted_before = source_accepted(0);
      sink_ready(0, 2, 0);
      set_source_stop(0, accepted_before + 20);
      recur(0, 0, 3, 0, 24);
      wait_source(0, accepted_before + 20, 500);
      repeat (8) @(negedge clk_core);
      if (offset < 0) begin
        repeat (-offset) @(negedge clk_core);
        set_source_stop(0, -1);
        repeat (-offset) @(negedge clk_core);
        sink_ready(0, 0, 100);
      end else begin
        sink_ready(0, 0, 100);
        repeat (offset) @(negedge clk_core);
        set_source_stop(0, -1);
      end
      wait_done(2000);
    end

    // R4: a stalled consumer in one arm, a backlog in the other
    step = "recurrence write-port sharing";
    source_valid(0, 0, 100, 0);
    source_valid(2, 0, 100, 0);
    sink_ready(1, 2, 0);
    sink_ready(4, 2, 0);
    recur(0, 1, 3, 0, 64);
    recur(2, 4, 3, 0, 96);
    cycles(40);
    sink_ready(4, 0, 100);
    r4_watch = 1;
    while (source_pending(2) > 0)
      @(negedge clk_core);
    r4_watch = 0;
    if (!r4_ready_seen)
      fail("fabric_out2_ready never rose during the R4 case");
    sink_ready(1, 0, 100);
    wait_done(3000);

    // sustained one beat per cycle on a free stream from every output port
    step = "recurrence rate";
    for (int out = 0; out < 4; out++) begin
      int port;
      port = (2 * out + 3) % 8;
      u_sink.clear_in(port);
      recur(out, port, 3, 0, 128);
      wait_done(2000);
      check_rate($sformatf("free recurrence stream fabric_out%0d to fabric_in%0d", out, port),
                 rate(u_sink.accepted[port], u_sink.first_accept[port], u_sink.last_accept[port]), 128.0 / 140.0);
    end

    // C2: recurrence streams into u_partition0 and u_partition1 at once,
    // each at one beat per cycle. The sources are held until both streams
    // are dispatched, so both start together. The first pair comes from
    // the north arm's own output ports, the second from the east arm's.
    for (int pair = 0; pair < 2; pair++) begin
      int outs  [2];
      int ports [2];
      int overlap;
      step = $sformatf("recurrence into both north partitions at once, pair %0d", pair);
      outs[0]  = 2 * pair;
      outs[1]  = 2 * pair + 1;
      ports[0] = pair == 0 ? 2 : 1;
      ports[1] = pair == 0 ? 0 : 3;
      for (int i = 0; i < 2; i++) begin
        u_sink.clear_in(ports[i]);
        set_source_stop(outs[i], source_accepted(outs[i]));
      end
      for (int i = 0; i < 2; i++)
        recur(outs[i], ports[i], 3, 0, 128);
      cycles(40);
      for (int i = 0; i < 2; i++)
        set_source_stop(outs[i], -1);
      wait_done(2000);
      for (int i = 0; i < 2; i++)
        check_rate($sformatf("recurrence fabric_out%0d to fabric_in%0d beside a stream into the other north partition",
                             outs[i], ports[i]),
                   rate(u_sink.accepted[ports[i]], u_sink.first_accept[ports[i]], u_sink.last_accept[ports[i]]),
                   128.0 / 140.0);
      overlap = (u_sink.last_accept[ports[0]] < u_sink.last_accept[ports[1]] ?
                 u_sink.last_accept[ports[0]] : u_sink.last_accept[ports[1]])
              - (u_sink.first_accept[ports[0]] > u_sink.first_accept[ports[1]] ?
                 u_sink.first_accept[ports[0]] : u_sink.first_accept[ports[1]]) + 1;
      $display("recurrence pair %0d ran together for %0d cycles", pair, overlap);
      if (overlap < 120)
        fail($sformatf("the two streams into u_partition0 and u_partition1 ran together for %0d cycles only", overlap));
    end

    // recurrence into a bank, read back from line 0
    step = "recurrence to bank";
    recur_bank(1, 3, 8);
    spad_read(3, 2, 2, 0, 0, 16, 1, 0);
    wait_done(2000);

    // bank feeds from a nonzero line field, wrapping past line 255
    step = "bank feeds from the line field";
    recur_bank(1, 3, 8, 250);
    spad_read(3, 2, 2, 0, 250, 16, 1, 0);
    mem_read_bank(2, 32'h0000_7000, 21, 245);
    spad_read(2, 3, 1, 0, 245, 21, 1, 0);
    recur_bank(0, 1, 5, 77);
    mem_read_bank(0, 32'h0000_7800, 3, 255);
    spad_read(1, 1, 3, 0, 77, 10, 1, 0);
    spad_read(0, 0, 3, 0, 255, 3, 1, 0);
    wait_done(2000);

    // S2: feed fills at one beat per cycle and a fill held by the interlock,
    // while the partition keeps streaming from its other bank
    step = "feed fills beside a streaming port";
    spad_fill(0, 0, 0, 32, 1, 0);
    wait_done(1000);
    u_sink.clear_in(0);
    spad_read(0, 0, 2, 0, 0, 32, 8, 0);
    recur_bank(1, 1, 32);
    mem_read_bank(0, 32'h0000_6000, 24);
    wait_done(3000);
    check_rate("fabric_in0 while its banks fill from the feed",
               rate(u_sink.accepted[0], u_sink.first_accept[0], u_sink.last_accept[0]), 0.45);
    spad_read(1, 1, 3, 0, 0, 64, 1, 0);
    spad_read(0, 0, 3, 0, 0, 24, 1, 0);
    wait_done(1000);

    // In every partition a slow strided fill runs while a read of its bank
    // waits behind it, and a short feed fill of the other bank ends first.
    // The read must still wait for its own bank.
    step = "fills and interlock in every partition";
    for (int p = 0; p < 4; p++)
      source_valid(p, 1, 20, 0);
    for (int p = 0; p < 4; p++) begin
      spad_fill(p, 2 * p, 5, 16, 4, 21);
      spad_read(2 * p, 2 * p, 2, 0, 5, 16, 4, 21);
      mem_read_bank(2 * p + 1, 32'h0000_9000 + 32'h1000 * p, 4, 100);
      spad_read(2 * p + 1, 2 * p + 1, 1, 0, 100, 4, 1, 0);
      spad_fill(p, 2 * p + 1, 200, 6, 3, -9);
      spad_read(2 * p + 1, 2 * p + 1, 3, 1, 200, 6, 3, -9);
    end
    wait_done(8000);
    for (int p = 0; p < 4; p++)
      source_valid(p, 0, 100, 0);

    // Both input ports of every partition read one bank together, and each
    // must get half of its reads. Each port runs two streams of 257 rows,
    // one in each read slot, so that the row count passes 8 bits. The sinks
    // are held until every stream is dispatched, so that the ports start
    // together.
    step = "both input ports on one bank";
    all_sinks_ready(2, 0);
    for (int slot = 0; slot < 2; slot++)
      for (int p = 0; p < 4; p++)
        for (int side = 0; side < 2; side++)
          spad_read(2 * p, 2 * p + side, 3, 1, 5 + 2 * slot + side, 1, 257, 0);
    cycles(40);
    all_sinks_ready(0, 100);
    cycles(32);
    begin
      int shared_start [8];
      for (int k = 0; k < 8; k++)
        shared_start[k] = sink_accepted(k);
      cycles(256);
      for (int k = 0; k < 8; k++)
        check_rate($sformatf("fabric_in%0d beside fabric_in%0d on one bank, lines per cycle", k, k ^ 1),
                   real'(sink_accepted(k) - shared_start[k]) / 256.0, 0.45);
    end
    wait_done(4000);

    // The second port of each partition alone takes one line per cycle
    step = "second input ports alone";
    for (int p = 0; p < 4; p++) begin
      u_sink.clear_in(2 * p + 1);
      spad_read(2 * p + 1, 2 * p + 1, 3, 1, 100, 4, 32, 0);
    end
    wait_done(2000);
    for (int p = 0; p < 4; p++)
      check_rate($sformatf("fabric_in%0d alone, lines per cycle", 2 * p + 1),
                 rate(u_sink.accepted[2 * p + 1], u_sink.first_accept[2 * p + 1], u_sink.last_accept[2 * p + 1]),
                 0.9);
  endtask

  // ==========================================================================
  // Memory: AXI4 reads and writes, sharing and stalls
  // ==========================================================================
  function automatic real rate(input int count, input int first, input int last);
    if (first < 0 || last < first)
      return 0.0;
    return real'(count) / real'(last - first + 1);
  endfunction

  // Every rate bound of the memory and recurrence runs is scaled by
  // +bound_percent, so that a run with bounds above what the design can
  // reach shows each check failing.
  int bound_percent = 100;

  task automatic check_rate(input string name, input real measured, input real bound);
    real scaled;
    scaled = bound * real'(bound_percent) / 100.0;
    if (measured >= scaled) begin
      $display("RATE %s: %0.3f, bound %0.3f, met", name, measured, scaled);
    end else begin
      $display("RATE %s: %0.3f, bound %0.3f, missed", name, measured, scaled);
      fail($sformatf("%s reached %0.3f, below its bound of %0.3f", name, measured, scaled));
    end
  endtask

  task automatic test_memory();
    logic [31:0] status;
    real measured;
    real flowing;
    real flowing_20;
    int  window_start;
    int  beats_start;

    // mixed traffic under random handshakes
    step = "memory mixed traffic";
    u_l2.read_latency    = 8;
    u_l2.interleave      = 1;
    u_l2.arready_percent = 70;
    u_l2.awready_percent = 70;
    u_l2.wready_percent  = 80;
    u_l2.rvalid_percent  = 80;
    all_sinks_ready(1, 75);
    for (int p = 0; p < 4; p++)
      source_valid(p, 1, 80, 0);
    mem_read(2, 0, 1, 32'h0000_1000, 40, 2, 32'h0000_0200);
    mem_read(5, 2, 0, 32'h0000_3F00, 7, 3, 32'hFFFF_FF00);
    mem_write(1, 32'h0002_0000, 33, 2, 32'h0000_0400);
    mem_write(3, 32'h0003_0F00, 16, 1, 0);
    mem_read_bank(6, 32'h0000_5000, 20);
    spad_read(6, 6, 3, 1, 0, 20, 1, 0);
    mem_read(0, 3, 0, 32'h0001_0000, 64, 1, 0);
    wait_done(5000);

    u_l2.interleave      = 0;
    u_l2.arready_percent = 100;
    u_l2.awready_percent = 100;
    u_l2.wready_percent  = 100;
    u_l2.rvalid_percent  = 100;
    all_sinks_ready(0, 100);
    for (int p = 0; p < 4; p++)
      source_valid(p, 0, 100, 0);

    // R5: a lone read stream at 20 and 60 cycles of L2 latency, in bursts
    // of at most 8 beats
    for (int pass = 0; pass < 2; pass++) begin
      step = pass == 0 ? "memory read rate at latency 20" : "memory read rate at latency 60";
      u_l2.read_latency = pass == 0 ? 20 : 60;
      u_l2.clear_statistics();
      mem_read(0, 3, 0, 32'h0010_0000, 256, 1, 0);
      wait_done(3000);
      if (u_l2.ar_count != 32)
        fail($sformatf("a 256-beat read took %0d bursts, 32 of 8 beats expected", u_l2.ar_count));
      check_rate($sformatf("lone read stream at latency %0d, R beats per cycle", u_l2.read_latency),
                 rate(u_l2.r_beats, u_l2.first_r, u_l2.last_r), 0.9);
    end

    // S1, R5 and C4: stream B is measured by its own R beats, beside a
    // flowing stream A and beside an A whose port stalls, at 20 and at 60
    // cycles of latency. At 20 cycles A's stall must leave B at least 90%
    // of its rate beside a flowing A, and never below 0.9 x 0.5. The
    // specification sets no bound at 60 cycles, so that rate is printed.
    for (int pass = 0; pass < 4; pass++) begin
      bit stalled;
      stalled = pass % 2;
      u_l2.read_latency = pass < 2 ? 20 : 60;
      step = $sformatf("memory stream B beside a %s stream A at latency %0d", stalled ? "stalled" : "flowing",
                       u_l2.read_latency);
      sink_ready(0, stalled ? 2 : 0, 0);
      mem_read(0, 3, 0, 32'h0020_0000, 1000, 1, 0);
      cycles(400);
      u_sink.clear_in(2);
      u_l2.watch_reads(32'h0030_0000, 32'h0030_1000);
      mem_read(2, 3, 0, 32'h0030_0000, 256, 1, 0);
      wait_sink(2, 128, 3000);
      if (u_l2.watch_beats != 256)
        fail($sformatf("stream B took %0d R beats, 256 expected", u_l2.watch_beats));
      measured = rate(u_l2.watch_beats, u_l2.watch_first, u_l2.watch_last);
      $display("stream B had at most %0d bursts in flight", u_l2.watch_most);
      if (!stalled) begin
        flowing = measured;
        if (u_l2.read_latency == 20)
          flowing_20 = measured;
        $display("RATE read stream beside a flowing stream at latency %0d: %0.3f", u_l2.read_latency, measured);
      end else if (u_l2.read_latency == 20) begin
        check_rate("read stream beside a stalled stream at latency 20", measured, 0.9 * (flowing > 0.5 ? flowing : 0.5));
      end else begin
        $display("RATE read stream beside a stalled stream at latency %0d: %0.3f, %0.0f%% of %0.3f beside a flowing one",
                 u_l2.read_latency, measured, 100.0 * measured / flowing, flowing);
      end
      if (stalled && sink_pending(0) == 0)
        fail("stream A completed while its port was stalled");
      sink_ready(0, 0, 100);
      wait_done(4000);
    end

    // A stalled stream and a running one released together. BIST holds the
    // dispatcher, so both start in the cycles after it ends.
    step = "memory stalled and running streams dispatched together";
    u_l2.read_latency = 20;
    sink_ready(0, 2, 0);
    u_sink.clear_in(2);
    register_write(BIST_CTRL, 1);
    mem_read(0, 3, 0, 32'h0090_0000, 1000, 1, 0);
    u_l2.watch_reads(32'h00A0_0000, 32'h00A0_1000);
    mem_read(2, 3, 0, 32'h00A0_0000, 256, 1, 0);
    wait_bist(400, 0, status);
    forget_banks();
    wait_sink(2, 128, 3000);
    check_rate("read stream dispatched with a stalled stream at latency 20",
               rate(u_l2.watch_beats, u_l2.watch_first, u_l2.watch_last),
               0.9 * (flowing_20 > 0.5 ? flowing_20 : 0.5));
    if (sink_pending(0) == 0)
      fail("stream A completed while its port was stalled");
    sink_ready(0, 0, 100);
    wait_done(4000);

    // A read stream whose port is never drained must not block later
    // streams, reads or writes.
    step = "memory streams beside an undrained port";
    sink_ready(1, 2, 0);
    mem_read(1, 3, 0, 32'h00B0_0000, 512, 1, 0);
    cycles(300);
    u_sink.clear_in(3);
    u_l2.clear_statistics();
    mem_read(3, 3, 0, 32'h00C0_0000, 200, 1, 0);
    mem_write(2, 32'h00D0_0000, 64, 1, 0);
    wait_sink(3, 100, 3000);
    while ((u_l2.w_beats < 64 || u_l2.b_count < u_l2.aw_count) && core_cycle < u_sink.last_accept[3] + 2000)
      @(negedge clk_core);
    if (u_l2.w_beats < 64 || u_l2.b_count < u_l2.aw_count)
      fail($sformatf("write stream beside an undrained port: %0d of 64 W beats, %0d of %0d B responses",
                     u_l2.w_beats, u_l2.b_count, u_l2.aw_count));
    if (sink_pending(1) == 0)
      fail("the undrained stream completed while its port was stalled");
    sink_ready(1, 0, 100);
    wait_done(4000);

    // AXI4 allows the slave to take a burst's address after its first W
    // beat, so the engine must not wait for AWREADY before W.
    step = "memory writes with AWREADY after the first W beat";
    u_l2.aw_after_w = 1;
    u_l2.clear_statistics();
    mem_write(1, 32'h00E0_0000, 100, 2, 32'h0000_1000);
    mem_write(3, 32'h00E8_0000, 37, 1, 0);
    wait_done(3000);
    if (u_l2.b_count == 0 || u_l2.b_count != u_l2.aw_count)
      fail($sformatf("%0d B responses for %0d bursts with AWREADY after W", u_l2.b_count, u_l2.aw_count));
    u_l2.aw_after_w = 0;

    // S4: D3 must pass D2, which waits behind D1 on port 0
    step = "memory dispatch past a busy port";
    sink_ready(0, 2, 0);
    u_sink.clear_in(1);
    mem_read(0, 3, 0, 32'h0040_0000, 100, 1, 0);
    mem_read(0, 3, 0, 32'h0041_0000, 100, 1, 0);
    mem_read(1, 3, 0, 32'h0042_0000, 200, 1, 0);
    wait_sink(1, 100, 3000);
    sink_ready(0, 0, 100);
    wait_done(3000);

    // R2: one write stream stalls mid-burst, the other keeps the W channel
    step = "memory write stall";
    u_l2.clear_statistics();
    set_source_stop(0, 6);
    u_source.clear_out(0);
    mem_write(0, 32'h0050_0000, 64, 1, 0);
    mem_write(2, 32'h0060_0000, 512, 1, 0);
    wait_source(0, 6, 1000);
    cycles(40);
    window_start = core_cycle;
    beats_start  = u_l2.w_beats;
    cycles(160);
    check_rate("write stream beside a stalled one, W beats per cycle",
               real'(u_l2.w_beats - beats_start) / real'(core_cycle - window_start), 0.9);
    set_source_stop(0, -1);
    wait_done(3000);

    // S6: a lone write stream in bursts of 8 beats
    step = "memory lone write rate";
    u_l2.clear_statistics();
    mem_write(1, 32'h0070_0000, 256, 1, 0);
    wait_done(3000);
    if (u_l2.aw_count != 32)
      fail($sformatf("a 256-beat write took %0d bursts, 32 of 8 beats expected", u_l2.aw_count));
    check_rate("lone write stream, W beats per cycle", rate(u_l2.w_beats, u_l2.first_w, u_l2.last_w), 0.9);
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================
  // After a reset no input port may deliver data until the bench starts a
  // new stream, so stale pre-reset data shows as an unexpected vector.
  task automatic quiet_after_reset(input int count);
    cycles(count);
  endtask

  task automatic start_background_traffic();
    all_sinks_ready(0, 100);
    for (int p = 0; p < 4; p++)
      source_valid(p, 0, 100, 0);
    spad_fill(0, 0, 0, 32, 1, 0);
    spad_read(0, 0, 2, 0, 0, 32, 4, 0);
    mem_read(2, 3, 0, 32'h0000_8000, 64, 2, 32'h0000_1000);
    mem_write(1, 32'h0001_8000, 48, 1, 0);
    recur(2, 5, 3, 0, 40);
    recur(3, 7, 1, 1, 24);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit          acked;
    int          ticket;

    // mid-traffic, with register accesses during and right after the reset
    step = "core reset in mid-traffic";
    start_background_traffic();
    cycles(150);
    fork
      core_reset(RESET_NS, 1);
      begin
        #10.0;
        register_access(0, ID, 0, 4, data, acked);
        if (!acked || data !== BLOCK_ID)
          fail($sformatf("ID read during a core reset: acknowledged %0d, data 0x%08h", acked, data));
        register_access(0, STATUS, 0, 4, data, acked);
        if (!acked || data[0] !== 1'b0)
          fail($sformatf("STATUS read during a core reset: acknowledged %0d, data 0x%08h", acked, data));
        wait (rst_core_n === 1'b1);
        u_reg.post(0, ID, 0, 4, ticket);
      end
    join
    step = "access in the first clk_reg cycle after a core reset";
    u_reg.collect(ticket, data, acked);
    if (!acked || data !== BLOCK_ID)
      fail($sformatf("ID read in the first clk_reg cycle after a core reset: acknowledged %0d, data 0x%08h", acked, data));
    quiet_after_reset(60);
    wait_core_ready(50);
    expect_register(CMD_PUSHED, 32'hFFFF, 0);
    expect_register(CMD_DONE, 32'hFFFF, 0);

    // a command pushed during the reset completes on the last partition
    step = "command queued during a core reset";
    write_command_words(control_word(RECUR, 6, 0, 0, 3, 3, 0), 0, 8 | (1 << 16), 0);
    fork
      core_reset(RESET_NS, 1);
      begin
        #12.0;
        predict(RECUR, 6, 0, 0, 3, 3, 0, 0, 8, 1, 0);
        u_reg.post(1, CMD_PUSH, 1, 400, ticket);
      end
    join
    u_reg.collect(ticket, data, acked);
    if (!acked)
      fail("CMD_PUSH written during a core reset was never acknowledged");
    if (u_reg.result_time[ticket % 64] < core_released_at)
      fail("CMD_PUSH was acknowledged while the core was in reset");
    pushed_count = 1;
    wait_done(2000);

    // L2: a reset in each beat of a read burst and of a write burst
    u_l2.read_latency = 4;
    for (int beat = 0; beat < 16; beat++) begin
      step = $sformatf("core reset in read beat %0d", beat);
      u_l2.clear_statistics();
      mem_read(0, 3, 0, 32'h0000_9000, 16, 1, 0);
      wait (u_l2.r_beats > beat);
      core_reset(RESET_NS);
      quiet_after_reset(40);
      wait_core_ready(50);
      mem_read(0, 3, 0, 32'h0000_A000 + 256 * beat, 4, 1, 0);
      wait_done(1000);
    end
    for (int beat = 0; beat < 16; beat++) begin
      step = $sformatf("core reset in write beat %0d", beat);
      u_l2.clear_statistics();
      mem_write(0, 32'h0000_B000, 16, 1, 0);
      wait (u_l2.w_beats > beat);
      core_reset(RESET_NS);
      quiet_after_reset(40);
      wait_core_ready(50);
      mem_write(0, 32'h0000_C000 + 256 * beat, 4, 1, 0);
      wait_done(1000);
    end

    // L5: reset in each cycle of drain, feed and descriptor traffic
    for (int offset = 0; offset < 14; offset++) begin
      step = $sformatf("core reset %0d cycles into a recurrence stream", offset);
      u_source.clear_out(1);
      recur(1, 3, 3, 0, 8);
      wait_source(1, 1, 500);
      cycles(offset);
      core_reset(RESET_NS);
      quiet_after_reset(40);
      wait_core_ready(50);
      recur(1, 3, 3, 0, 2);
      wait_done(1000);
    end

    // release in each core cycle relative to the register clock, with a
    // push waiting for core ready and fabric_out3 holding data
    for (int shift = 0; shift < 9; shift++) begin
      step = $sformatf("core reset released %0d cycles later, push waiting", shift);
      write_command_words(control_word(RECUR, 7, 0, 0, 3, 2, 1), 0, 4 | (1 << 16), 0);
      fork
        core_reset(RESET_NS + shift * period_ns);
        begin
          #12.0;
          predict(RECUR, 7, 0, 0, 3, 2, 1, 0, 4, 1, 0);
          u_reg.post(1, CMD_PUSH, 1, 400, ticket);
        end
      join
      u_reg.collect(ticket, data, acked);
      if (!acked)
        fail("CMD_PUSH waiting across a core reset was never acknowledged");
      pushed_count = 1;
      wait_done(1000);
    end
  endtask

  // ==========================================================================
  // Register-port reset alone
  // ==========================================================================
  // Command j reads lines 2j and 2j+1 of bank 0 as one vector, so every
  // vector on fabric_in0 names the command that produced it.
  localparam int COMMANDS = 128;

  bit command_acked    [COMMANDS];
  bit command_required [COMMANDS];
  int command_count = 0;

  task automatic post_command(output int ticket);
    int j;
    j = command_count;
    command_count++;
    command_acked[j]    = 0;
    command_required[j] = 0;
    write_command_words(control_word(SPAD_READ, 0, 0, 0, 0, 2, 0), 2 * j, 2 | (1 << 16), 0);
    u_reg.post(1, CMD_PUSH, 1, 400, ticket);
  endtask

  task automatic run_command();
    int ticket;
    logic [31:0] data;
    bit acked;
    post_command(ticket);
    u_reg.collect(ticket, data, acked);
    command_acked[command_count - 1]    = acked;
    command_required[command_count - 1] = 1;
    if (!acked)
      fail($sformatf("CMD_PUSH of command %0d was not acknowledged", command_count - 1));
  endtask

  task automatic check_commands();
    int seen [COMMANDS];
    int ran;
    int acknowledged;
    for (int j = 0; j < COMMANDS; j++)
      seen[j] = 0;
    for (int v = 0; v < u_sink.accepted[0]; v++) begin
      logic [255:0] vector;
      bit matched;
      vector  = u_sink.received_data[0][v];
      matched = 0;
      for (int j = 0; j < command_count; j++)
        if (vector === {bank_model[0][(2 * j + 1) & 255], bank_model[0][(2 * j) & 255]}) begin
          seen[j]++;
          matched = 1;
        end
      if (!matched)
        fail($sformatf("fabric_in0 vector %0d matches no command: %h", v, vector));
    end
    ran = 0;
    acknowledged = 0;
    for (int j = 0; j < command_count; j++) begin
      ran += seen[j] > 0;
      acknowledged += command_acked[j];
      if (seen[j] > 1)
        fail($sformatf("command %0d ran %0d times", j, seen[j]));
      if (seen[j] > 0 && !command_acked[j])
        fail($sformatf("command %0d ran although its CMD_PUSH was not acknowledged", j));
      if (command_required[j] && seen[j] == 0)
        fail($sformatf("command %0d was acknowledged with no reset pending but never ran", j));
    end
    $display("register-port resets: %0d commands pushed, %0d acknowledged, %0d ran", command_count, acknowledged, ran);
  endtask

  task automatic test_reset_reg();
    int tickets [3];
    logic [31:0] data;
    bit acked;

    step = "reg reset setup";
    all_sinks_ready(0, 100);
    source_valid(0, 0, 100, 0);
    spad_fill(0, 0, 0, 256, 1, 0);
    wait_done(2000);
    u_sink.record_mode[0] = 1;
    u_sink.clear_in(0);

    for (int pointer = 0; pointer < 8; pointer++) begin
      int earlier;

      // settle the crossing pointers at the value under test
      step = $sformatf("reg reset at pointer %0d", pointer);
      earlier = u_sink.accepted[0];
      for (int i = 0; i < pointer; i++)
        run_command();
      wait_sink(0, earlier + pointer, 1000);

      // three pushes in flight, the reset lands in or just after the last
      for (int i = 0; i < 3; i++)
        post_command(tickets[i]);
      for (int i = 0; i < 2; i++) begin
        u_reg.collect(tickets[i], data, acked);
        command_acked[command_count - 3 + i] = acked;
      end
      repeat (pointer % 3) @(posedge clk_reg);
      fork
        reg_reset(RESET_NS);
        begin
          u_reg.collect(tickets[2], data, acked);
          command_acked[command_count - 1] = acked;
        end
      join

      // CMD0 is written in the first clk_reg cycle after the release
      step = $sformatf("command after reg reset at pointer %0d", pointer);
      earlier = u_sink.accepted[0];
      run_command();
      cycles(150);
    end
    check_commands();

    // Streams dispatched before a register-port reset run to the end, and
    // their completions are not counted once CMD_DONE restarts from 0.
    step = "reg reset with streams running";
    register_read(CMD_PUSHED, data);
    pushed_count = data[15:0];
    sink_ready(2, 2, 0);
    for (int p = 1; p < 4; p++)
      source_valid(p, 2, 0, 0);
    recur(1, 2, 3, 0, 8);
    spad_fill(3, 6, 0, 16, 1, 0);
    mem_write(2, 32'h0004_0000, 32, 1, 0);
    cycles(200);
    reg_reset(RESET_NS);
    pushed_count = 0;
    for (int p = 1; p < 4; p++)
      source_valid(p, 0, 100, 0);
    sink_ready(2, 0, 100);
    wait_sink(2, 8, 1000);
    for (int p = 1; p < 4; p++)
      wait_source(p, source_accepted(p) + source_pending(p), 1000);
    cycles(300);
    expect_register(CMD_PUSHED, 32'hFFFF_FFFF, 0);
    expect_register(CMD_DONE, 32'hFFFF_FFFF, 0);
    spad_read(6, 7, 2, 0, 0, 16, 1, 0);
    wait_done(1000);
  endtask

  // ==========================================================================
  // Both resets together
  // ==========================================================================
  task automatic test_reset_both();
    int ticket;
    logic [31:0] data;
    bit acked;

    // from a random point in mixed traffic
    step = "both resets from a random start";
    start_background_traffic();
    cycles(random_range(20, 400));
    both_reset(RESET_NS);
    quiet_after_reset(60);
    wait_core_ready(50);
    expect_register(STATUS, 32'h1F, 32'h01);
    expect_register(CMD_PUSHED, 32'hFFFF, 0);
    expect_register(CMD_DONE, 32'hFFFF, 0);
    recur(2, 5, 3, 0, 4);
    wait_done(1000);

    // in each core cycle of a CMD_PUSH crossing into the core
    for (int offset = 0; offset < 16; offset++) begin
      step = $sformatf("both resets %0d cycles after a CMD_PUSH", offset);
      predict(RECUR, 3, 0, 0, 1, 3, 0, 0, 2, 1, 0);
      write_command_words(control_word(RECUR, 3, 0, 0, 1, 3, 0), 0, 2 | (1 << 16), 0);
      u_reg.post(1, CMD_PUSH, 1, 100, ticket);
      u_reg.collect(ticket, data, acked);
      if (!acked)
        fail("CMD_PUSH not acknowledged");
      @(negedge clk_core);
      cycles(offset);
      both_reset(RESET_NS + (next_random() % 4) * period_ns);
      quiet_after_reset(80);
      wait_core_ready(50);
      expect_register(CMD_PUSHED, 32'hFFFF, 0);
      recur(1, 3, 3, 0, 2);
      wait_done(1000);
    end

    // in each core cycle of a completion crossing into clk_reg
    for (int offset = 0; offset < 12; offset++) begin
      int target;
      step = $sformatf("both resets %0d cycles after a stream completes", offset);
      target = u_sink.accepted[6] + 2;
      recur(3, 6, 3, 0, 2);
      wait_sink(6, target, 500);
      cycles(offset);
      both_reset(RESET_NS);
      quiet_after_reset(40);
      wait_core_ready(50);
      expect_register(STATUS, 32'h1F, 32'h01);
      expect_register(CMD_PUSHED, 32'hFFFF, 0);
      expect_register(CMD_DONE, 32'hFFFF, 0);
      recur(3, 6, 3, 0, 2);
      wait_done(1000);
    end
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  int bist_done_cycle = 0;

  // A bank's BIST is four passes over 256 lines, about 1,033 cycles, and
  // all macros run at once. The upper bound adds the start and done
  // crossings, the BIST master and one BIST_STATUS poll.
  localparam int BIST_MIN_CYCLES = 1024;
  localparam int BIST_MAX_CYCLES = 1033 + 96;

  task automatic wait_bist(input int limit_reads, input bit queued, output logic [31:0] status);
    for (int i = 0; i < limit_reads; i++) begin
      register_read(BIST_STATUS, status);
      // The status crosses into clk_reg and is read back, so it can lag the
      // core by a few register cycles. A stream that starts inside that lag
      // is not counted against BIST.
      if (queued && status[17] === 1'b1 && u_sink.first_accept[0] >= 0 &&
          u_sink.first_accept[0] < core_cycle - 24)
        fail($sformatf("a descriptor queued during BIST delivered data at cycle %0d, BIST still running at cycle %0d",
                       u_sink.first_accept[0], core_cycle));
      if (status[16] === 1'b1 && status[17] === 1'b0) begin
        bist_done_cycle = core_cycle;
        return;
      end
    end
    fail($sformatf("BIST not done after %0d BIST_STATUS reads (0x%08h)", limit_reads, status));
  endtask

  // The macro models switch their faults on by time, so a run that reaches
  // this point late would have checked the passing runs on faulty macros.
  task automatic bist_from(input int from_ns, output logic [31:0] status, output int started_at);
    if ($realtime >= from_ns)
      fail($sformatf("the previous steps ran past %0d ns, where the macro models change", from_ns));
    while ($realtime < from_ns)
      @(posedge clk_core);
    register_write(BIST_CTRL, 1);
    started_at = core_cycle;
    wait_bist(400, 0, status);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    bit started;
    int started_at;
    int bist_cycles;
    int held_until;
    int streams_end;
    int reads;
    int collision_ns;
    int fault_ns;

    step = "BIST run";
    all_sinks_ready(0, 100);
    for (int p = 0; p < 4; p++)
      source_valid(p, 0, 100, 0);
    register_write(BIST_SEED, 32'h1234_5678);
    expect_register(BIST_SEED, 32'hFFFF_FFFF, 32'h1234_5678);
    u_sink.clear_in(0);
    u_source.clear_out(0);
    register_write(BIST_CTRL, 1);
    started_at = core_cycle;
    started = 0;
    for (int i = 0; i < 20 && !started; i++) begin
      register_read(BIST_STATUS, status);
      started = status[17] === 1'b1;
    end
    if (!started)
      fail("BIST_STATUS bit 17 never showed BIST running");
    expect_register(STATUS, 32'h4, 32'h4);

    // Registers during BIST: a descriptor waits, a second start is ignored
    // and BIST_SEED takes a new value. The running BIST keeps the seed it
    // took, or its read passes would regenerate other data and fail.
    step = "registers during BIST";
    recur(0, 0, 3, 0, 4);
    register_write(BIST_CTRL, 1);
    register_write(BIST_SEED, 32'hC001_D00D);
    expect_register(BIST_SEED, 32'hFFFF_FFFF, 32'hC001_D00D);
    wait_bist(400, 1, status);
    bist_cycles = bist_done_cycle - started_at;
    $display("BIST run took %0d core cycles from the BIST_CTRL write", bist_cycles);
    if (status[13:0] !== 0)
      fail($sformatf("BIST failed on macros 0x%04h", status[13:0]));
    if (bist_cycles < BIST_MIN_CYCLES || bist_cycles > BIST_MAX_CYCLES)
      fail($sformatf("BIST run took %0d core cycles, expected %0d to %0d", bist_cycles, BIST_MIN_CYCLES,
                     BIST_MAX_CYCLES));
    expect_register(STATUS, 32'hC, 32'h8);
    wait_done(1000);
    repeat (4) begin
      register_read(BIST_STATUS, status);
      if (status[17] !== 1'b0)
        fail("BIST started again after a BIST_CTRL write that came while it ran");
    end

    // A start while streams run waits for them. BIST_STATUS bit 17 must read
    // 1 from the write on, and done may show only after the streams end. The
    // streams are held for longer than a whole BIST run, so a start that
    // ignored them would also finish early.
    step = "BIST start while streams run";
    forget_banks();
    spad_fill(1, 2, 0, 64, 1, 0);
    wait_done(1000);
    sink_ready(0, 2, 0);
    sink_ready(2, 2, 0);
    sink_ready(7, 2, 0);
    spad_read(2, 2, 2, 0, 0, 64, 1, 0);
    mem_read(0, 3, 0, 32'h0000_4000, 64, 1, 0);
    recur(3, 7, 3, 0, 16);
    wait_source(3, 8, 500);
    cycles(50);
    register_write(BIST_SEED, 0);
    register_write(BIST_CTRL, 1);
    held_until = core_cycle + 2 * bist_cycles + 200;
    reads = 0;
    while (core_cycle < held_until) begin
      register_read(BIST_STATUS, status);
      reads++;
      if (status[17] !== 1'b1) begin
        fail($sformatf("BIST_STATUS read %0d after the BIST_CTRL write shows 0x%08h, bit 17 clear while streams wait",
                       reads, status));
        break;
      end
    end
    expect_register(STATUS, 32'h4, 32'h4);
    if (sink_pending(0) == 0 || sink_pending(2) == 0 || sink_pending(7) == 0)
      fail("a stream held by its port completed during the hold");
    sink_ready(0, 0, 100);
    sink_ready(2, 0, 100);
    sink_ready(7, 0, 100);
    wait_done(2000);
    streams_end = u_sink.last_accept[0];
    if (u_sink.last_accept[2] > streams_end)
      streams_end = u_sink.last_accept[2];
    if (u_sink.last_accept[7] > streams_end)
      streams_end = u_sink.last_accept[7];
    wait_bist(400, 0, status);
    if (bist_done_cycle <= streams_end)
      fail($sformatf("BIST done read at cycle %0d, streams ended at cycle %0d", bist_done_cycle, streams_end));
    if (bist_done_cycle - streams_end < bist_cycles / 2)
      fail($sformatf("BIST done %0d cycles after the streams ended, a run takes %0d",
                     bist_done_cycle - streams_end, bist_cycles));
    if (status[13:0] !== 0)
      fail($sformatf("BIST with seed 0 failed on macros 0x%04h", status[13:0]));
    forget_banks();

    // A run with another seed passes and takes as long, since the length
    // does not depend on the data.
    step = "BIST with another seed";
    expect_register(BIST_SEED, 32'hFFFF_FFFF, 0);
    register_write(BIST_SEED, 32'hFFFF_FFFF);
    register_write(BIST_CTRL, 1);
    started_at = core_cycle;
    wait_bist(400, 0, status);
    $display("BIST run with seed 0xFFFFFFFF took %0d core cycles", bist_done_cycle - started_at);
    if (status[13:0] !== 0)
      fail($sformatf("BIST with seed 0xFFFFFFFF failed on macros 0x%04h", status[13:0]));
    if (bist_done_cycle - started_at > bist_cycles + 20 || bist_done_cycle - started_at < bist_cycles - 20)
      fail($sformatf("BIST run with seed 0xFFFFFFFF took %0d core cycles, the first took %0d",
                     bist_done_cycle - started_at, bist_cycles));
    expect_register(STATUS, 32'hC, 32'h8);
    forget_banks();

    // banks are usable after BIST
    step = "banks after BIST";
    spad_fill(2, 5, 0, 8, 1, 0);
    spad_read(5, 4, 0, 2, 0, 8, 1, 0);
    wait_done(1000);

    // The buffer models corrupt a read of the row written on the same edge,
    // which BIST must never cause, so every macro still passes.
    step = "BIST with collision reads corrupted";
    if (!$value$plusargs("macro_collision_ns=%d", collision_ns) ||
        !$value$plusargs("macro_fault_ns=%d", fault_ns)) begin
      fail("the bist run needs +macro_collision_ns and +macro_fault_ns for the macro models");
      return;
    end
    register_write(BIST_SEED, 32'h2545_F491);
    bist_from(collision_ns, status, started_at);
    if (status[13:0] !== 0)
      fail($sformatf("BIST failed on macros 0x%04h with collision reads corrupted", status[13:0]));

    // Every macro now has an address bit stuck, and BIST must flag all 14
    step = "BIST on faulty macros";
    bist_from(fault_ns, status, started_at);
    if (status[13:0] !== 14'h3FFF)
      fail($sformatf("BIST missed the address fault on macros 0x%04h", ~status[13:0] & 14'h3FFF));
    if (bist_done_cycle - started_at > bist_cycles + 20 || bist_done_cycle - started_at < bist_cycles - 20)
      fail($sformatf("BIST on faulty macros took %0d core cycles, the first run took %0d",
                     bist_done_cycle - started_at, bist_cycles));
    expect_register(STATUS, 32'hC, 32'h8);
  endtask

  // ==========================================================================
  // Shift power: random data through every scan input
  // ==========================================================================
  int shift_checks = 0;

  always @(negedge clk_test)
    if (checks_on && test_quiet) begin
      shift_checks++;
      for (int k = 0; k < 8; k++)
        if (fabric_in_valid[k] !== 1'b0)
          fail($sformatf("fabric_in%0d_valid is %b in test mode", k, fabric_in_valid[k]));
      if ({axi_arvalid, axi_awvalid, axi_wvalid} !== 3'b000)
        fail($sformatf("AXI4 valids are %b in test mode", {axi_arvalid, axi_awvalid, axi_wvalid}));
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b in test mode", reg_ack));
      if (scan_enable)
        scan_in = {next_random(), 11'(next_random())};
    end

  // The constraints time the scan ports as held still while scan_enable is
  // low (functional mode and capture), so the tester model never moves them
  // then.
  always @(scan_in)
    if (checks_on && !scan_enable)
      fail("scan_in changed while scan_enable was low");

  // With scan_enable low every register takes its functional input on each
  // clk_test pulse, in all four phase groups at once. The fabric ports are
  // closed first, because test mode hides fabric_in valid from the sink and
  // a pulse with ready high would lose the vector. The caller leaves the
  // register port and AXI4 idle, for the same reason.
  task automatic capture_pulses(input int count);
    int waited;

    @(negedge clk_reg);
    reg_clock_on = 0;
    @(negedge clk_core);
    all_sinks_ready(2, 0);
    for (int p = 0; p < 4; p++)
      set_source_stop(p, source_accepted(p));
    waited = 0;
    do begin
      @(negedge clk_core);
      #0.1;
      waited++;
    end while (waited < 40 && (fabric_out_valid[0] || fabric_out_valid[1] || fabric_out_valid[2] ||
                                fabric_out_valid[3]));
    if (waited == 40)
      fail("a fabric output port kept its vector for 40 cycles before capture");
    core_clock_on = 0;
    #1.0;
    test_quiet = 1;
    test_mode  = 1;
    #5.0;

    test_clock_on = 1;
    repeat (count) @(posedge clk_test);
    @(negedge clk_test);
    test_clock_on = 0;
    #5.0;

    test_mode = 0;
    #5.0;
    test_quiet    = 0;
    core_clock_on = 1;
    reg_clock_on  = 1;
    @(negedge clk_core);
    all_sinks_ready(0, 100);
    for (int p = 0; p < 4; p++)
      set_source_stop(p, -1);
  endtask

  task automatic test_shift_power();
    logic [31:0] data;

    // Capture pulses in mid-stream must act as core cycles in every phase
    // group. Partition 0 takes a bank fill through the top and drains into
    // a fill of partition 1, so a group that missed the pulses drops or
    // repeats a beat. Bank fills keep the feed busy while the sinks wait.
    step = "capture pulses in flight";
    all_sinks_ready(0, 100);
    for (int p = 0; p < 4; p++)
      source_valid(p, 0, 100, 0);
    for (int round = 0; round < 3; round++) begin
      int accepted_before;
      accepted_before = source_accepted(1);
      recur_bank(1, 0, 48, 16 * round);
      recur_bank(0, 3, 48, 16 * round);
      wait_source(1, accepted_before + 12 + 6 * round, 500);
      capture_pulses(1 + 2 * round);
      wait_done(2000);
      spad_read(0, 0, 3, 0, 16 * round, 96, 1, 0);
      spad_read(3, 2, 3, 0, 16 * round, 96, 1, 0);
      wait_done(2000);
    end

    // functional clocks stop low, then the mode changes with clk_test stopped
    step = "enter shift mode";
    @(negedge clk_reg);
    reg_clock_on  = 0;
    @(negedge clk_core);
    core_clock_on = 0;
    #1.0;
    test_quiet    = 1;
    #5.0;
    test_mode     = 1;
    scan_enable   = 1;
    #5.0;

    step = "shift";
    $display("FIGURE shift_window_start_ns %0.1f", $realtime);
    test_clock_on = 1;
    #2000.0;
    test_clock_on = 0;
    $display("FIGURE shift_window_end_ns %0.1f", $realtime);
    #5.0;
    if (shift_checks < 1500)
      fail($sformatf("only %0d clk_test cycles were checked in shift mode", shift_checks));

    // one capture pulse on every phase, then the next shift starts at phase 0
    step = "capture";
    scan_enable   = 0;
    #5.0;
    test_clock_on = 1;
    #2.5;
    test_clock_on = 0;
    #5.0;
    scan_enable   = 1;
    #5.0;
    test_clock_on = 1;
    #10.0;
    test_clock_on = 0;
    #5.0;

    step = "leave shift mode";
    scan_in       = 0;
    #1.0;
    scan_enable   = 0;
    test_mode     = 0;
    #5.0;
    core_clock_on = 1;
    reg_clock_on  = 1;
    test_quiet    = 0;
    checks_on     = 0;
    both_reset(RESET_NS);
    cycles(10);
    checks_on = 1;
    wait_core_ready(50);
    register_read(ID, data);
    if (data !== BLOCK_ID)
      fail($sformatf("ID reads 0x%08h after leaving test mode", data));
    all_sinks_ready(0, 100);
    source_valid(3, 0, 100, 0);
    recur(3, 6, 3, 0, 4);
    wait_done(1000);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic test_registers();
    logic [15:0] unmapped [8] = '{16'h0008, 16'h000C, 16'h002C, 16'h003C, 16'h0040, 16'h0100, 16'h1000, 16'hFFFC};
    logic [31:0] data;
    logic [31:0] pushed_before;
    bit acked;
    int ticket;
    int stalled_at;

    step = "register reset values";
    expect_register(ID, 32'hFFFF_FFFF, BLOCK_ID);
    expect_register(ID + 3, 32'hFFFF_FFFF, BLOCK_ID);
    expect_register(STATUS, 32'h1F, 32'h01);
    expect_register(CMD_PUSHED, 32'hFFFF_FFFF, 0);
    expect_register(CMD_DONE, 32'hFFFF_FFFF, 0);
    expect_register(BIST_STATUS, 32'h3_0000, 0);

    step = "read-write registers";
    for (int i = 0; i < 4; i++) begin
      register_write(CMD0 + 4 * i, 32'hA5C3_0000 + i * 32'h1111);
      register_write(CMD0 + 4 * i + 1, 32'h5A3C_0F0F ^ (i << 8));
    end
    for (int i = 0; i < 4; i++)
      expect_register(CMD0 + 4 * i, 32'hFFFF_FFFF, 32'h5A3C_0F0F ^ (i << 8));
    register_write(BIST_SEED, 32'hDEAD_BEEF);
    expect_register(BIST_SEED, 32'hFFFF_FFFF, 32'hDEAD_BEEF);
    cmd_cache_valid = 0;

    step = "read-only registers ignore writes";
    register_write(ID, 0);
    register_write(STATUS, 32'hFFFF_FFFF);
    register_write(CMD_PUSHED, 32'h0000_1234);
    register_write(CMD_DONE, 32'h0000_4321);
    register_write(BIST_STATUS, 32'hFFFF_FFFF);
    expect_register(ID, 32'hFFFF_FFFF, BLOCK_ID);
    expect_register(STATUS, 32'h1F, 32'h01);
    expect_register(CMD_PUSHED, 32'hFFFF_FFFF, 0);
    expect_register(CMD_DONE, 32'hFFFF_FFFF, 0);
    expect_register(BIST_STATUS, 32'h3_0000, 0);

    step = "unmapped addresses";
    for (int i = 0; i < 8; i++) begin
      register_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'hFFFF_FFFF, 0);
    end
    for (int i = 0; i < 4; i++)
      expect_register(CMD0 + 4 * i, 32'hFFFF_FFFF, 32'h5A3C_0F0F ^ (i << 8));

    // one access takes two clk_reg cycles: request, then acknowledge
    step = "register timing";
    u_reg.post(0, ID, 0, 1, ticket);
    u_reg.collect(ticket, data, acked);
    if (!acked)
      fail("ID read not acknowledged in the cycle after the request");

    // illegal descriptors complete, set STATUS bit 1 and move nothing
    step = "illegal descriptors";
    all_sinks_ready(0, 100);
    for (int p = 0; p < 4; p++)
      source_valid(p, 0, 100, 0);
    u_l2.clear_statistics();
    push_words(32'd5, 0, 32'h0001_0001, 0);
    push_words(32'd6, 0, 32'h0001_0001, 0);
    push_words(32'd7, 0, 32'h0001_0001, 0);
    push_words(control_word(SPAD_READ, 0, 0, 2, 0, 0, 0), 0, 32'h0001_0001, 0);
    push_words(control_word(SPAD_READ, 5, 0, 3, 0, 0, 0), 0, 32'h0001_0001, 0);
    push_words(control_word(SPAD_FILL, 0, 0, 4, 1, 0, 0), 0, 32'h0001_0001, 0);
    push_words(control_word(SPAD_FILL, 0, 0, 0, 0, 0, 0), 0, 32'h0001_0000, 0);
    push_words(control_word(SPAD_READ, 0, 0, 0, 0, 0, 0), 0, 32'h0000_0001, 0);
    push_words(control_word(MEM_READ, 1, 0, 0, 0, 0, 0), 32'h0000_1080, 32'h0001_0001, 0);
    push_words(control_word(MEM_READ, 1, 0, 0, 0, 0, 0), 32'h0000_1000, 32'h0002_0001, 32'h0000_0010);
    push_words(control_word(MEM_WRITE, 0, 0, 0, 2, 0, 0), 32'h0000_2004, 32'h0001_0001, 0);
    push_words(control_word(MEM_WRITE, 0, 0, 0, 2, 0, 0), 32'h0000_2000, 32'h0002_0001, 32'h0000_0180);
    push_words(control_word(RECUR, 0, 1, 2, 1, 0, 0), 0, 32'h0001_8000, 0);
    push_words(control_word(RECUR, 0, 1, 3, 1, 0, 0), 0, 32'h0002_4000, 0);
    push_words(control_word(RECUR, 0, 1, 4, 2, 0, 0), 0, 32'h0002_8000, 0);
    push_words(control_word(RECUR, 0, 1, 7, 3, 0, 0, 9), 0, 32'hFFFF_FFFF, 0);
    wait_done(2000);
    expect_register(STATUS, 32'h12, 32'h02);
    cycles(20);
    if (u_l2.ar_count != 0 || u_l2.aw_count != 0)
      fail($sformatf("illegal descriptors issued %0d AR and %0d AW", u_l2.ar_count, u_l2.aw_count));

    step = "legal descriptor after illegal ones";
    spad_fill(0, 1, 10, 4, 1, 0);
    spad_read(1, 0, 3, 2, 10, 4, 1, 0);
    wait_done(1000);

    // AXI4 error responses are recorded and the data is used as received
    step = "AXI4 error response";
    mem_read(3, 2, 0, 32'hE000_0000, 8, 1, 0);
    mem_write(1, 32'hE000_1000, 4, 1, 0);
    wait_done(1000);
    expect_register(STATUS, 32'h10, 32'h10);

    // a full queue stalls CMD_PUSH until an entry frees
    step = "CMD_PUSH with a full queue";
    spad_fill(2, 4, 0, 8, 1, 0);
    wait_done(1000);
    sink_ready(4, 2, 0);
    stalled_at = -1;
    for (int i = 0; i < 40 && stalled_at < 0; i++) begin
      predict(SPAD_READ, 4, 0, 4, 0, 2, 0, 2 * (i % 4), 2, 1, 0);
      write_command_words(control_word(SPAD_READ, 4, 0, 4, 0, 2, 0), 2 * (i % 4), 2 | (1 << 16), 0);
      u_reg.post(1, CMD_PUSH, 1, 5000, ticket);
      pushed_count++;
      for (int wait_count = 0; wait_count < 100 && !u_reg.done(ticket); wait_count++)
        @(posedge clk_reg);
      if (!u_reg.done(ticket))
        stalled_at = i;
    end
    if (stalled_at < 0)
      fail("CMD_PUSH never stalled with 40 descriptors waiting on a stalled port");
    else
      $display("CMD_PUSH stalled at descriptor %0d with fabric_in4 stalled", stalled_at);
    sink_ready(4, 0, 100);
    u_reg.collect(ticket, data, acked);
    if (!acked)
      fail("stalled CMD_PUSH was not acknowledged after the queue drained");
    wait_done(3000);

    // Port 0 holds a running and a next stream, and 0 to 6 more wait for it
    // in the queue. A read of the other bank for port 1, pushed behind them,
    // must pass and count once in CMD_DONE while port 0 stays stalled. A
    // fill of bank 0 pushed last must not pass the reads of that bank. The
    // waiting ones then run in queue order when port 0 is released.
    step = "descriptor passing a stalled port";
    spad_fill(0, 0, 0, 16, 1, 0);
    spad_fill(0, 1, 0, 64, 1, 0);
    wait_done(1000);
    for (int waiting = 0; waiting <= 6; waiting++) begin
      int accepted_before;
      int expected_done;
      accepted_before = sink_accepted(1);
      expected_done   = pushed_count + 1;
      sink_ready(0, 2, 0);
      for (int i = 0; i < waiting + 2; i++)
        spad_read(0, 0, 2, i % 3, 2 * i, 2, 1, 0);
      spad_read(1, 1, 1, waiting % 4, 20 + waiting, 2 + waiting, 1, 0);
      if (waiting % 2 == 1)
        spad_fill(0, 0, 0, 16, 1, 0);
      wait_sink(1, accepted_before + 1, 1000);
      for (int i = 0; i < 40; i++) begin
        register_read(CMD_DONE, data);
        if (data[15:0] === 16'(expected_done))
          break;
      end
      cycles(100);
      expect_register(CMD_DONE, 32'hFFFF, expected_done);
      if (sink_pending(0) == 0)
        fail("port 0 completed its streams while its sink was stalled");
      sink_ready(0, 0, 100);
      wait_done(3000);
    end

    step = "counters and sticky bits after a core reset";
    register_read(CMD_PUSHED, pushed_before);
    if (pushed_before[15:0] !== pushed_count[15:0])
      fail($sformatf("CMD_PUSHED reads %0d, %0d were pushed", pushed_before[15:0], pushed_count));
    core_reset(RESET_NS);
    wait_core_ready(50);
    expect_register(STATUS, 32'h1F, 32'h01);
    expect_register(CMD_PUSHED, 32'hFFFF_FFFF, 0);
    expect_register(CMD_DONE, 32'hFFFF_FFFF, 0);
  endtask

  // ==========================================================================
  // Cases from the reference model
  // ==========================================================================
  logic [31:0] stimulus [$];
  logic [31:0] expected [$];

  function automatic bit hex_word(input string text, output logic [31:0] value);
    value = 0;
    if (text.len() == 0 || text.len() > 8)
      return 0;
    for (int i = 0; i < text.len(); i++) begin
      logic [3:0] digit;
      if (text[i] >= "0" && text[i] <= "9")
        digit = 4'(text[i] - "0");
      else if (text[i] >= "a" && text[i] <= "f")
        digit = 4'(text[i] - "a" + 10);
      else if (text[i] >= "A" && text[i] <= "F")
        digit = 4'(text[i] - "A" + 10);
      else
        return 0;
      value = {value[27:0], digit};
    end
    return 1;
  endfunction

  // The files are read word by word rather than with $readmemh, because a
  // record cut short at the end of the file must fail the case.
  task automatic read_words(input string path, output logic [31:0] words [$], output bit ok);
    int          handle;
    int          length;
    string       text;
    string       token;
    logic [31:0] value;

    words.delete();
    ok     = 1;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      ok = 0;
      return;
    end
    while ($fgets(text, handle) > 0) begin
      length = text.len();
      for (int i = 0; i + 1 < text.len(); i++)
        if (text[i] == "/" && text[i + 1] == "/" && i < length)
          length = i;
      token = "";
      for (int i = 0; i <= length; i++) begin
        if (i == length || text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\r") begin
          if (token.len() > 0) begin
            if (!hex_word(token, value)) begin
              fail($sformatf("%s: word %0d (%s) is not a 32-bit hex number", path, words.size(), token));
              ok = 0;
            end
            words.push_back(value);
          end
          token = "";
        end else begin
          token = {token, string'(text[i])};
        end
      end
    end
    $fclose(handle);
  endtask

  // Record sizes in words: 0 for a record that runs past the end of the
  // file, -1 for an unknown record.
  function automatic longint stimulus_record_words(input int at);
    longint words;
    case (stimulus[at])
      32'h1:         words = 3;
      32'h2:         words = 10;
      32'h3:         words = 1;
      32'h4:         words = at + 3 <= stimulus.size() ? 3 + 4 * longint'(stimulus[at + 2]) : 3;
      32'hFFFF_FFFF: words = 1;
      default:       return -1;
    endcase
    return at + words <= stimulus.size() ? words : 0;
  endfunction

  function automatic longint expected_record_words(input int at);
    longint words;
    case (expected[at])
      32'h5:         words = at + 3 <= expected.size() ? 3 + 4 * longint'(expected[at + 2]) : 3;
      32'h6:         words = at + 3 <= expected.size() ? 3 + 8 * longint'(expected[at + 2]) : 3;
      32'h7:         words = 3;
      32'hFFFF_FFFF: words = 1;
      default:       return -1;
    endcase
    return at + words <= expected.size() ? words : 0;
  endfunction

  task automatic run_case(input string name);
    int          at;
    int          count;
    longint      words;
    bit          ok;
    bit          ended;
    bit          registers_begun;
    logic [15:0] register_address [$];
    logic [31:0] register_value   [$];

    step = {"case ", name};
    read_words({"tests/cases/", name, ".stim.hex"}, stimulus, ok);
    if (!ok)
      return;
    read_words({"tests/cases/", name, ".exp.hex"}, expected, ok);
    if (!ok)
      return;

    // both files are checked whole before the case starts
    at    = 0;
    ended = 0;
    while (!ended) begin
      if (at == stimulus.size()) begin
        fail($sformatf("case %s: stimulus file has no end record", name));
        return;
      end
      words = stimulus_record_words(at);
      if (words < 0) begin
        fail($sformatf("case %s: unknown stimulus record 0x%08h at word %0d", name, stimulus[at], at));
        return;
      end
      if (words == 0) begin
        fail($sformatf("case %s: stimulus file ends inside the record at word %0d", name, at));
        return;
      end
      if (stimulus[at] == 32'h1 && stimulus[at + 1] > 32'hFFFF) begin
        fail($sformatf("case %s: register address 0x%08h at word %0d", name, stimulus[at + 1], at));
        return;
      end
      if (stimulus[at] == 32'h2 && stimulus[at + 1] > 3) begin
        fail($sformatf("case %s: output port %0d at word %0d", name, stimulus[at + 1], at));
        return;
      end
      ended = stimulus[at] == 32'hFFFF_FFFF;
      at += int'(words);
    end
    if (at != stimulus.size()) begin
      fail($sformatf("case %s: %0d stimulus words after the end record", name, stimulus.size() - at));
      return;
    end
    if (stimulus.size() == 1) begin
      fail($sformatf("case %s has no stimulus", name));
      return;
    end

    registers_begun = 0;
    at    = 0;
    ended = 0;
    while (!ended) begin
      if (at == expected.size()) begin
        fail($sformatf("case %s: expectation file has no end record", name));
        return;
      end
      words = expected_record_words(at);
      if (words < 0) begin
        fail($sformatf("case %s: unknown expectation record 0x%08h at word %0d", name, expected[at], at));
        return;
      end
      if (words == 0) begin
        fail($sformatf("case %s: expectation file ends inside the record at word %0d", name, at));
        return;
      end
      if ((expected[at] == 32'h5 || expected[at] == 32'h6) && registers_begun) begin
        fail($sformatf("case %s: record 0x%08h at word %0d follows a register record", name, expected[at], at));
        return;
      end
      if (expected[at] == 32'h6 && expected[at + 1] > 7) begin
        fail($sformatf("case %s: input port %0d at word %0d", name, expected[at + 1], at));
        return;
      end
      if (expected[at] == 32'h7 && expected[at + 1] > 32'hFFFF) begin
        fail($sformatf("case %s: register address 0x%08h at word %0d", name, expected[at + 1], at));
        return;
      end
      registers_begun |= expected[at] == 32'h7;
      ended = expected[at] == 32'hFFFF_FFFF;
      at += int'(words);
    end
    if (at != expected.size()) begin
      fail($sformatf("case %s: %0d expectation words after the end record", name, expected.size() - at));
      return;
    end
    u_l2.memory.delete();

    // expected vectors, L2 contents and final register values
    at = 0;
    while (expected[at] != 32'hFFFF_FFFF) begin
      case (expected[at])
        32'h6: begin
          count = expected[at + 2];
          for (int v = 0; v < count; v++) begin
            logic [255:0] vector;
            for (int w = 0; w < 8; w++)
              vector[32*w +: 32] = expected[at + 3 + 8 * v + w];
            sink_push(expected[at + 1], vector, v == count - 1);
          end
          at += 3 + 8 * count;
        end
        32'h5: begin
          count = expected[at + 2];
          for (int b = 0; b < count; b++)
            l2_expected[(expected[at + 1] >> 4) + b] = {expected[at + 6 + 4 * b], expected[at + 5 + 4 * b],
                                                        expected[at + 4 + 4 * b], expected[at + 3 + 4 * b]};
          at += 3 + 4 * count;
        end
        default: begin
          register_address.push_back(expected[at + 1][15:0]);
          register_value.push_back(expected[at + 2]);
          at += 3;
        end
      endcase
    end

    // stimulus records
    at = 0;
    while (stimulus[at] != 32'hFFFF_FFFF) begin
      case (stimulus[at])
        32'h1: begin
          register_write(stimulus[at + 1][15:0], stimulus[at + 2]);
          if (stimulus[at + 1][15:2] == CMD_PUSH[15:2])
            pushed_count++;
          at += 3;
        end
        32'h2: begin
          logic [255:0] vector;
          for (int w = 0; w < 8; w++)
            vector[32*w +: 32] = stimulus[at + 2 + w];
          source_push(stimulus[at + 1], vector);
          at += 10;
        end
        32'h3: begin
          wait_counters(20000);
          at += 1;
        end
        default: begin
          count = stimulus[at + 2];
          for (int b = 0; b < count; b++)
            u_l2.preload(stimulus[at + 1] + 16 * b, {stimulus[at + 6 + 4 * b], stimulus[at + 5 + 4 * b],
                                                      stimulus[at + 4 + 4 * b], stimulus[at + 3 + 4 * b]});
          at += 3 + 4 * count;
        end
      endcase
    end

    wait_counters(20000);
    cycles(8);
    check_idle();
    foreach (register_address[i])
      expect_register(register_address[i], 32'hFFFF_FFFF, register_value[i]);
    $display("case %s checked, %0d register reads", name, register_address.size());
  endtask

  task automatic test_cases();
    string list;
    string name;
    int    count;

    if (!$value$plusargs("cases=%s", list)) begin
      fail("the cases run needs +cases=NAME[,NAME...]");
      return;
    end
    all_sinks_ready(0, 100);
    for (int p = 0; p < 4; p++)
      source_valid(p, 0, 100, 0);
    count = 0;
    name  = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0) begin
          if (count > 0) begin
            both_reset(RESET_NS);
            wait_core_ready(50);
          end
          run_case(name);
          count++;
        end
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
    if (count == 0)
      fail("+cases names no case");
  endtask

  // ==========================================================================
  // Random legal descriptors with the scoreboard
  // ==========================================================================
  task automatic random_lines(output int start, output int length, output int rows, output int stride);
    length = random_range(1, 8);
    rows   = random_range(1, 3);
    stride = random_range(-8, 8);
    start  = random_range(0, 255);
  endtask

  task automatic test_random();
    int write_block;

    step = "random prefill";
    all_sinks_ready(1, 70);
    for (int p = 0; p < 4; p++)
      source_valid(p, 1, 80, 0);
    u_l2.interleave      = 1;
    u_l2.read_latency    = 12;
    u_l2.arready_percent = 80;
    u_l2.rvalid_percent  = 85;
    u_l2.wready_percent  = 85;
    for (int b = 0; b < 8; b++)
      spad_fill(b / 2, b, 0, 256, 1, 0);
    wait_done(3000);

    step = "random descriptors";
    write_block = 0;
    for (int n = 0; n < 64; n++) begin
      int kind;
      int port;
      int out;
      int bank;
      int start;
      int length;
      int rows;
      int stride;
      kind = random_range(0, 6);
      port = random_range(0, 7);
      out  = random_range(0, 3);
      case (kind)
        0: begin
          random_lines(start, length, rows, stride);
          bank = 2 * (port / 2) + random_range(0, 1);
          spad_read(bank, port, random_range(0, 3), random_range(0, 3), start, length, rows, stride);
        end
        1: begin
          random_lines(start, length, rows, stride);
          spad_fill(out, 2 * out + random_range(0, 1), start, length, rows, stride);
        end
        2: mem_read(port, random_range(0, 3), random_range(0, 3), 32'h0010_0000 + 256 * random_range(0, 255),
                    random_range(1, 40), random_range(1, 2), 256 * random_range(0, 4));
        3: mem_read_bank(random_range(0, 7), 32'h0018_0000 + 256 * random_range(0, 255), random_range(1, 48),
                         random_range(0, 255));
        4: begin
          mem_write(out, 32'h0020_0000 + 32'h1000 * write_block, random_range(1, 40), random_range(1, 2), 32'h400);
          write_block++;
        end
        5: descriptor(RECUR, port, 0, 0, out, random_range(0, 3), random_range(0, 3), 0,
                      random_range(1, 12), random_range(1, 2), 0);
        default: recur_bank(out, random_range(0, 7), random_range(1, 16), random_range(0, 255));
      endcase
    end
    wait_done(30000);
  endtask

  // ==========================================================================
  // Register-port reset with the core status set
  // ==========================================================================
  localparam logic [31:0] STATUS_ALL_SET = 32'h0000_001B;
  localparam logic [31:0] BIST_PASSED    = 32'h0001_0000;

  task automatic test_reset_reg_status();
    logic [15:0] first_address [2] = '{STATUS, BIST_STATUS};
    logic [31:0] first_value   [2] = '{STATUS_ALL_SET, BIST_PASSED};
    string       first_name    [2] = '{"STATUS", "BIST_STATUS"};
    logic [31:0] data;
    logic [31:0] status;
    bit          acked;
    int          ticket;
    int          released_edge;
    int          errors_before;

    // descriptor error, AXI4 error and a finished BIST
    step = "core status before the register-port reset";
    all_sinks_ready(0, 100);
    push_words(32'd5, 0, 32'h0001_0001, 0);
    wait_done(1000);
    expect_register(STATUS, 32'h1F, 32'h03);
    mem_read(3, 2, 0, 32'hE000_0000, 8, 1, 0);
    wait_done(1000);
    expect_register(STATUS, 32'h1F, 32'h13);
    register_write(BIST_CTRL, 1);
    wait_bist(400, 0, status);
    forget_banks();
    // the resets are judged only from this state
    errors_before = total_errors();
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_ALL_SET);
    expect_register(BIST_STATUS, 32'hFFFF_FFFF, BIST_PASSED);
    if (total_errors() != errors_before)
      return;

    for (int pass = 0; pass < 2; pass++) begin
      // give every register that rst_reg_n clears a value
      step = $sformatf("registers before register-port reset %0d", pass + 1);
      if (pass > 0) begin
        mem_read(3, 3, 0, 32'h0000_2000, 2, 1, 0);
        wait_done(1000);
      end
      write_command_words(32'hC0DE_0010, 32'hC0DE_0014, 32'hC0DE_0018, 32'hC0DE_001C);
      register_write(BIST_SEED, 32'h1234_5678);

      // The read is posted as rst_reg_n rises, so it is on the port at the
      // first rising edge after the release.
      step = $sformatf("%s read in the first clk_reg cycle after rst_reg_n", first_name[pass]);
      reg_reset(RESET_NS);
      released_edge = reg_edges;
      u_reg.post(0, first_address[pass], 0, 20, ticket);
      u_reg.collect(ticket, data, acked);
      pushed_count = 0;
      if (!acked) begin
        fail($sformatf("%s read after rst_reg_n not acknowledged in 20 clk_reg cycles", first_name[pass]));
      end else begin
        $display("%s read after rst_reg_n: 0x%08h, acknowledged on clk_reg edge %0d after the release",
                 first_name[pass], data, completed_edge - released_edge);
        if (data !== first_value[pass])
          fail($sformatf("%s reads 0x%08h in the first clk_reg cycle after rst_reg_n, expected 0x%08h",
                         first_name[pass], data, first_value[pass]));
      end

      step = $sformatf("registers after register-port reset %0d", pass + 1);
      for (int i = 0; i < 4; i++)
        expect_register(CMD0 + 4 * i, 32'hFFFF_FFFF, 0);
      expect_register(BIST_SEED, 32'hFFFF_FFFF, 0);
      expect_register(CMD_PUSHED, 32'hFFFF_FFFF, 0);
      expect_register(CMD_DONE, 32'hFFFF_FFFF, 0);
    end

    step = "core status after both register-port resets";
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_ALL_SET);
    expect_register(BIST_STATUS, 32'hFFFF_FFFF, BIST_PASSED);
  endtask

  // ==========================================================================
  // Core reset against a pending core register access
  // ==========================================================================
  localparam int  ACCESS_PUSH       = 0;
  localparam int  ACCESS_PUSH_READ  = 1;
  localparam int  ACCESS_BIST_READ  = 2;
  localparam int  ACCESS_BIST_START = 3;
  localparam int  SWEEP_PORT        = 2;
  localparam int  SWEEP_EDGES       = 18;
  localparam int  ACCESS_EDGE       = 9;
  localparam int  NEAR_EDGES        = 5;
  localparam real SWEEP_STEP_NS     = 0.8;
  localparam real SWEEP_PHASE_NS    = 0.1;

  string access_name [4] = '{"CMD_PUSH write", "CMD_PUSH read", "BIST_CTRL read", "BIST_CTRL write"};
  int    sweep_offsets  [4] = '{0, 0, 0, 0};
  int    sweep_lost     [4] = '{0, 0, 0, 0};
  int    sweep_in_reset [4] = '{0, 0, 0, 0};

  task automatic access_against_core_reset(input int kind, input real offset_ns, input logic [31:0] address);
    logic [255:0] vector;
    logic [31:0]  data;
    logic [31:0]  status;
    logic [15:0]  target;
    bit           write;
    bit           acked;
    bit           lost;
    int           ticket;
    int           flagged_before;
    int           accepted_before;
    int           runs_before;
    int           runs_after;
    int           others;
    realtime      fall_at;
    realtime      posted_at;

    target = (kind == ACCESS_PUSH || kind == ACCESS_PUSH_READ) ? CMD_PUSH : BIST_CTRL;
    write  = kind == ACCESS_PUSH || kind == ACCESS_BIST_START;
    vector = {u_l2.read_beat(address + 16), u_l2.read_beat(address)};
    flagged_before = core_acks_in_reset;
    sweep_offsets[kind]++;
    u_sink.clear_in(SWEEP_PORT);
    if (kind == ACCESS_PUSH)
      write_command_words(control_word(MEM_READ, SWEEP_PORT, 0, 0, 0, 3, 0), address, 2 | (1 << 16), 0);

    // The window starts at a rising clk_reg edge. The phase keeps every pin
    // change off the clk_reg edges, where its order against the edge is open.
    @(posedge clk_reg);
    fork
      begin
        #(offset_ns);
        fall_at = $realtime;
        core_reset(RESET_NS);
      end
      begin
        repeat (ACCESS_EDGE) @(posedge clk_reg);
        #0.1;
        posted_at = $realtime;
        u_reg.post(write, target, 1, 1000, ticket);
      end
    join
    accepted_before = sink_accepted(SWEEP_PORT);
    u_reg.collect(ticket, data, acked);
    if (!acked) begin
      fail($sformatf("%s never acknowledged after the core reset", access_name[kind]));
      wait_core_ready(50);
      return;
    end
    if (completed_at < posted_at) begin
      fail($sformatf("%s acknowledged to the requester with no completion at a clk_reg edge", access_name[kind]));
      return;
    end

    // A completion in reset has been reported already and its outcome is
    // not judged. Another core reset clears what it left for the next offset.
    if (core_acks_in_reset != flagged_before) begin
      sweep_in_reset[kind]++;
      core_reset(RESET_NS);
      wait_core_ready(50);
      return;
    end

    // A push or BIST start that completes before rst_core_n falls is cleared with the core,
    // so such a push is made again after the reset and every offset runs its descriptor once.
    lost = completed_at < fall_at;
    sweep_lost[kind] += lost;
    wait_core_ready(50);
    case (kind)
      ACCESS_PUSH: begin
        if (lost) begin
          expect_register(CMD_PUSHED, 32'hFFFF_FFFF, 0);
          register_write(CMD_PUSH, 1);
        end
        pushed_count = 1;
        expect_register(CMD_PUSHED, 32'hFFFF_FFFF, 1);
        wait_done(1000);
        runs_before = 0;
        runs_after  = 0;
        others      = 0;
        for (int v = 0; v < sink_accepted(SWEEP_PORT); v++)
          if (u_sink.received_data[SWEEP_PORT][v] !== vector)
            others++;
          else if (v < accepted_before)
            runs_before++;
          else
            runs_after++;
        if (runs_after != 1 || runs_before > int'(lost) || others != 0)
          fail($sformatf("descriptor ran %0d times after the core reset and %0d before it, %0d other vectors",
                         runs_after, runs_before, others));
      end
      ACCESS_BIST_START: begin
        if (lost) begin
          expect_register(BIST_STATUS, 32'h3_0000, 0);
        end else begin
          wait_bist(400, 0, status);
          if (status[13:0] !== 0)
            fail($sformatf("BIST started across a core reset failed on macros 0x%04h", status[13:0]));
          forget_banks();
        end
      end
      default:
        if (data !== 0)
          fail($sformatf("register 0x%04h reads 0x%08h after a core reset, expected 0", target, data));
    endcase
  endtask

  task automatic test_reset_core_push();
    int offsets;

    step = "core reset sweep setup";
    all_sinks_ready(0, 100);
    u_sink.record_mode[SWEEP_PORT] = 1;

    // CMD_PUSH with the fall swept across the whole window
    offsets = int'(SWEEP_EDGES * 4.0 / SWEEP_STEP_NS);
    for (int i = 0; i < offsets; i++) begin
      real offset;
      offset = SWEEP_PHASE_NS + SWEEP_STEP_NS * i;
      step = $sformatf("%s with rst_core_n falling %0.1f ns into the window", access_name[ACCESS_PUSH], offset);
      access_against_core_reset(ACCESS_PUSH, offset, 32'h0006_0000 + 32'h100 * i);
    end

    // the other core register paths, with the fall from three edges before
    // the access is sampled to just after it completes
    offsets = int'(NEAR_EDGES * 4.0 / SWEEP_STEP_NS);
    for (int kind = ACCESS_PUSH_READ; kind <= ACCESS_BIST_START; kind++)
      for (int i = 0; i < offsets; i += (kind == ACCESS_BIST_START ? 2 : 1)) begin
        real offset;
        offset = SWEEP_PHASE_NS + 4.0 * (ACCESS_EDGE - 2) + SWEEP_STEP_NS * i;
        step = $sformatf("%s with rst_core_n falling %0.1f ns into the window", access_name[kind], offset);
        access_against_core_reset(kind, offset, 0);
      end

    step = "core reset sweep summary";
    for (int kind = ACCESS_PUSH; kind <= ACCESS_BIST_START; kind++) begin
      $display("%s: %0d offsets, %0d completed before rst_core_n fell, %0d completed with rst_core_n low",
               access_name[kind], sweep_offsets[kind], sweep_lost[kind], sweep_in_reset[kind]);
      if (sweep_in_reset[kind] > 0)
        fail($sformatf("%s completed with rst_core_n low in %0d of %0d offsets", access_name[kind],
                       sweep_in_reset[kind], sweep_offsets[kind]));
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  task automatic run_test(input string name);
    test_started_at = $realtime;
    test_running    = name;
    case (name)
      "workload":         test_workload();
      "recurrence":       test_recurrence();
      "memory":           test_memory();
      "reset_core":       test_reset_core();
      "reset_reg":        test_reset_reg();
      "reset_both":       test_reset_both();
      "bist":             test_bist();
      "shift_power":      test_shift_power();
      "cases":            test_cases();
      "registers":        test_registers();
      "random":           test_random();
      "reset_reg_status": test_reset_reg_status();
      "reset_core_push":  test_reset_core_push();
      default:            fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string name;
    int    count;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    if (!$value$plusargs("bound_percent=%d", bound_percent))
      bound_percent = 100;
    random_state = 32'h1357_9bdf ^ (seed * 32'd2654435761);
    if (random_state == 0)
      random_state = 1;
    seed_models(seed);
    forget_banks();
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    test_running = test_name;

    power_on();

    // A run can name several tests, separated by commas, because the bench
    // may have twelve runs at most. Both resets come between two tests.
    count = 0;
    name  = "";
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        if (name.len() > 0) begin
          if (count > 0) begin
            step = {"start of test ", name};
            both_reset(RESET_NS);
            wait_core_ready(50);
          end
          run_test(name);
          count++;
        end
        name = "";
      end else begin
        name = {name, string'(test_name[i])};
      end
    end
    if (count == 0)
      fail("+test names no test");

    step = "end of run";
    cycles(20);
    finish_run();
  end

endmodule
