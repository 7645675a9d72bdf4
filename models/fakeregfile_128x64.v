// ============================================================================
// fakeregfile_128x64.v: simulation model of the 128x64 1R1W macro
// ============================================================================

// wmask_in enables each bit of the write. A read and a write of one address
// on the same edge of a shared clock return the old word.
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // --------------------------------------------------------------------------
  // Fault injection
  // --------------------------------------------------------------------------

  // +macro_fault_ns=T holds address bit 2 at 0 on both ports from time T on,
  // so that each pair of words four apart shares one row. Only a data
  // background that differs between the two words shows it.
  localparam FAULT_ADDRESS_BIT = 2;

  reg     fault_armed;
  integer fault_from_ns;

  // +macro_collision_ns=T makes a read of the row written on the same edge
  // return the written bits inverted from time T on. A real macro leaves
  // that read undefined, and the inversion makes any compare of it fail.
  reg     collision_armed;
  integer collision_from_ns;

  initial begin
    fault_armed     = $value$plusargs("macro_fault_ns=%d", fault_from_ns);
    collision_armed = $value$plusargs("macro_collision_ns=%d", collision_from_ns);
  end

  function [6:0] row;
    input [6:0] address;
    begin
      row = address;
      if (fault_armed && $realtime >= fault_from_ns)
        row[FAULT_ADDRESS_BIT] = 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[row(waddr_in)] <= (mem[row(waddr_in)] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (collision_armed && $realtime >= collision_from_ns && wen_in &&
          row(waddr_in) == row(raddr_in)) begin
        rdata_out <= mem[row(raddr_in)] ^ wmask_in;
      end else begin
        rdata_out <= mem[row(raddr_in)];
      end
    end
  end

endmodule
