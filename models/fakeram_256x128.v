// ============================================================================
// fakeram_256x128.v: simulation model of the 256x128 1RW macro
// ============================================================================

// Writes replace the addressed word. rd_out changes only after a read edge
// (ce_in high, we_in low) and holds its value through writes and idle cycles.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // --------------------------------------------------------------------------
  // Fault injection
  // --------------------------------------------------------------------------

  // +macro_fault_ns=T holds address bit 2 at 0 from time T on, so that each
  // pair of words four apart shares one row. Only a data background that
  // differs between the two words shows it.
  localparam FAULT_ADDRESS_BIT = 2;

  reg     fault_armed;
  integer fault_from_ns;

  initial begin
    fault_armed = $value$plusargs("macro_fault_ns=%d", fault_from_ns);
  end

  function [7:0] row;
    input [7:0] address;
    begin
      row = address;
      if (fault_armed && $realtime >= fault_from_ns)
        row[FAULT_ADDRESS_BIT] = 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[row(addr_in)] <= wd_in;
      end else begin
        rd_out <= mem[row(addr_in)];
      end
    end
  end

endmodule
