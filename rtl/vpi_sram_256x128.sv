// ============================================================================
// vpi_sram_256x128.sv: scratchpad bank macro with its BIST
// ============================================================================

module vpi_sram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         bist_start,
  input  logic [31:0]  bist_seed,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail
);

  logic         bist_enable;
  logic         bist_write;
  logic [7:0]   bist_address;
  logic [127:0] bist_write_data;

  vpi_mem_bist #(
    .ADDRESS_BITS (8),
    .DATA_BITS    (128)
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

  // BIST owns the macro while it runs
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (bist_busy ? bist_enable     : enable),
    .we_in   (bist_busy ? bist_write      : write),
    .addr_in (bist_busy ? bist_address    : address),
    .wd_in   (bist_busy ? bist_write_data : write_data),
    .rd_out  (read_data)
  );

endmodule
