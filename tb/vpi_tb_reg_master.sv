// ============================================================================
// vpi_tb_reg_master.sv: register port requester for the testbench
// ============================================================================

`timescale 1ns/1ps

module vpi_tb_reg_master (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        checks_on,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------
  localparam int SLOTS = 64;

  logic        queued_write   [SLOTS];
  logic [15:0] queued_address [SLOTS];
  logic [31:0] queued_data    [SLOTS];
  int          queued_limit   [SLOTS];
  logic [31:0] result_data    [SLOTS];
  bit          result_acked   [SLOTS];
  realtime     result_time    [SLOTS];

  int issued    = 0;
  int loaded    = 0;
  int completed = 0;
  int errors    = 0;

  int  wait_cycles = 0;
  bit  finishing   = 0;
  bit  ack_before  = 0;
  bit  req_before  = 0;
  int  reset_cycles = 0;

  initial begin
    reg_req   = 0;
    reg_write = 0;
    reg_addr  = 0;
    reg_wdata = 0;
  end

  // --------------------------------------------------------------------------
  // Port sequencing
  // --------------------------------------------------------------------------
  // Everything is driven and sampled on the falling edge, so a request set
  // here is seen at the next rising edge and an acknowledge seen here
  // completes at that rising edge.
  always @(negedge clk_reg) begin
    if (finishing) begin
      finishing = 0;
      completed = completed + 1;
      reg_req   = 0;
    end

    if (!rst_reg_n) begin
      reset_cycles = reset_cycles + 1;
      if (checks_on && reset_cycles > 5 && reg_ack === 1'b1) begin
        errors++;
        $display("ERROR: reg_ack high while rst_reg_n is asserted (t=%0t)", $realtime);
      end
      if (reg_req) begin
        result_acked[completed % SLOTS] = 0;
        completed = completed + 1;
        reg_req   = 0;
      end
    end else begin
      reset_cycles = 0;

      if (checks_on && $isunknown(reg_ack)) begin
        errors++;
        $display("ERROR: reg_ack is unknown (t=%0t)", $realtime);
      end
      if (checks_on && reg_ack === 1'b1 && ack_before) begin
        errors++;
        $display("ERROR: reg_ack high in two consecutive clk_reg cycles (t=%0t)", $realtime);
      end
      if (checks_on && reg_ack === 1'b1 && !req_before) begin
        errors++;
        $display("ERROR: reg_ack without a request (t=%0t)", $realtime);
      end

      if (reg_req && reg_ack === 1'b1) begin
        result_data[completed % SLOTS]  = reg_rdata;
        result_acked[completed % SLOTS] = 1;
        result_time[completed % SLOTS]  = $realtime;
        finishing = 1;
      end else if (reg_req) begin
        wait_cycles++;
        if (wait_cycles >= queued_limit[completed % SLOTS]) begin
          result_acked[completed % SLOTS] = 0;
          completed = completed + 1;
          reg_req   = 0;
        end
      end

      if (!reg_req && loaded < issued) begin
        reg_write   = queued_write[loaded % SLOTS];
        reg_addr    = queued_address[loaded % SLOTS];
        reg_wdata   = queued_data[loaded % SLOTS];
        reg_req     = 1;
        wait_cycles = 0;
        loaded      = loaded + 1;
      end
    end

    ack_before = (reg_ack === 1'b1);
    req_before = reg_req;
  end

  // An acknowledge seen on the falling edge is taken back when reg_ack has
  // fallen by the rising edge with rst_reg_n high, since rst_core_n can gate
  // it in between. The access has not completed and its request stays on.
  always @(posedge clk_reg)
    if (finishing && rst_reg_n === 1'b1 && reg_ack !== 1'b1)
      finishing = 0;

  // --------------------------------------------------------------------------
  // Access tasks
  // --------------------------------------------------------------------------
  task automatic post(input bit write, input logic [15:0] address, input logic [31:0] data,
                      input int limit, output int ticket);
    wait (issued - completed < SLOTS - 1);
    ticket = issued;
    queued_write[ticket % SLOTS]   = write;
    queued_address[ticket % SLOTS] = address;
    queued_data[ticket % SLOTS]    = data;
    queued_limit[ticket % SLOTS]   = limit;
    issued = issued + 1;
  endtask

  function automatic bit done(input int ticket);
    return completed > ticket;
  endfunction

  task automatic collect(input int ticket, output logic [31:0] data, output bit acked);
    wait (completed > ticket);
    data  = result_data[ticket % SLOTS];
    acked = result_acked[ticket % SLOTS];
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input int limit, output logic [31:0] read_data, output bit acked);
    int ticket;
    post(write, address, data, limit, ticket);
    collect(ticket, read_data, acked);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    access(1, address, data, 2000, unused, acked);
    if (!acked) begin
      errors++;
      $display("ERROR: register write 0x%04h = 0x%08h not acknowledged (t=%0t)", address, data, $realtime);
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    bit acked;
    access(0, address, 0, 2000, data, acked);
    if (!acked) begin
      errors++;
      $display("ERROR: register read 0x%04h not acknowledged (t=%0t)", address, $realtime);
      data = 'x;
    end
  endtask

endmodule
