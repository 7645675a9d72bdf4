// ============================================================================
// vpi_regfile_128x64.sv: 1R1W buffer macro with its BIST
// ============================================================================

module vpi_regfile_128x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        bist_start,
  input  logic [31:0] bist_seed,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        bist_enable;
  logic        bist_write;
  logic [6:0]  bist_address;
  logic [63:0] bist_write_data;

  vpi_mem_bist #(
    .ADDRESS_BITS (7),
    .DATA_BITS    (64)
  ) u_bist (
    .clk            (clk),
    .reset          (reset),
    .start          (bist_start),
    .seed           (bist_seed),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail           (bist_fail),
    .mem_enable     (bist_enable),
    .mem_write      (bist_write),
    .mem_address    (bist_address),
    .mem_write_data (bist_write_data),
    .mem_read_data  (read_data)
  );

  // BIST owns both ports while it runs
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (bist_busy ? (bist_enable && bist_write)  : write_enable),
    .waddr_in  (bist_busy ? bist_address                 : write_address),
    .wdata_in  (bist_busy ? bist_write_data              : write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (bist_busy ? (bist_enable && !bist_write) : read_enable),
    .raddr_in  (bist_busy ? bist_address                 : read_address),
    .rdata_out (read_data)
  );

endmodule
