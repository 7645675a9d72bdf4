// ============================================================================
// vpi_partition_north.sv: partition variant for the south arm
// ============================================================================

module vpi_partition_north (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         fabric_in0_valid,
  input  logic         fabric_in0_ready,
  output logic [255:0] fabric_in0_data,
  output logic         fabric_in1_valid,
  input  logic         fabric_in1_ready,
  output logic [255:0] fabric_in1_data,
  input  logic         fabric_out_valid,
  output logic         fabric_out_ready,
  input  logic [255:0] fabric_out_data,
  input  logic         feed_valid,
  input  logic [3:0]   feed_tag,
  input  logic [255:0] feed_data,
  output logic [3:0]   feed_credit,
  output logic         drain_valid,
  output logic         drain_last,
  output logic [255:0] drain_data,
  input  logic         drain_credit,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  output logic [1:0]   status_port_done,
  output logic [1:0]   status_fill_done,
  output logic         status_out_done,
  input  logic         bist_start,
  input  logic [31:0]  bist_seed,
  output logic         bist_done,
  output logic [1:0]   bist_fail
);

  vpi_partition u_partition (.*);

endmodule
