// ============================================================================
// vpi_output_port.sv: output port FIFO, vector and line read-out
// ============================================================================

module vpi_output_port
  import vpi_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         test_enable,
  input  logic         fabric_valid,
  output logic         fabric_ready,
  input  logic [255:0] fabric_data,
  output logic         vector_valid,
  output logic [255:0] vector_data,
  input  logic         vector_pop,
  output logic         line_valid,
  output logic [127:0] line_data,
  input  logic         line_take,
  input  logic         line_final
);

  localparam int COUNT_BITS = $clog2(PORT_FIFO_DEPTH + 1);

  logic                  accept;
  logic                  pop;
  logic                  line_high;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  assign accept = fabric_valid && fabric_ready;

  // A fill takes the low line first. Its final line releases the vector
  // even when the high line is left unused.
  assign pop = vector_pop || (line_take && (line_high || line_final));

  vpi_gated_fifo #(
    .WIDTH (256),
    .DEPTH (PORT_FIFO_DEPTH)
  ) u_fifo (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (accept),
    .push_data   (fabric_data),
    .pop         (pop),
    .head_valid  (vector_valid),
    .head_data   (vector_data),
    .count       (count)
  );

  assign line_valid = vector_valid;
  assign line_data  = line_high ? vector_data[255:128] : vector_data[127:0];
  assign count_next = count + COUNT_BITS'(accept) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      fabric_ready <= 1'b0;
    end else begin
      fabric_ready <= (count_next != COUNT_BITS'(PORT_FIFO_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_high <= 1'b0;
    end else begin
      if (pop) begin
        line_high <= 1'b0;
      end else if (line_take) begin
        line_high <= 1'b1;
      end
    end
  end

endmodule
