// ============================================================================
// vpi_mem_address.sv: burst addresses of one memory stream
// ============================================================================

module vpi_mem_address (
  input  logic        clk,
  input  logic        reset,
  input  logic        load,
  input  logic [23:0] load_address,
  input  logic [23:0] load_stride,
  input  logic [15:0] load_length,
  input  logic [15:0] load_rows,
  input  logic        advance,
  output logic        done,
  output logic [23:0] burst_address,
  output logic [3:0]  burst_length,
  output logic        burst_final
);

  // Addresses and strides are kept in 256-byte units. A row starts on a
  // 256-byte boundary, so a 16-beat burst never crosses one.
  logic [23:0] row_address;
  logic [23:0] stride;
  logic [15:0] length;
  logic [15:0] row_left;
  logic [15:0] rows_left;
  logic        long_row;
  logic [23:0] next_row_address;

  assign long_row = row_left > 16'd16;
  assign burst_length = long_row ? 4'd15 : 4'(row_left - 16'd1);
  assign burst_final = !long_row && rows_left == 16'd1;
  assign next_row_address = row_address + stride;

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b1;
    end else if (load) begin
      done <= 1'b0;
    end else if (advance && burst_final) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      row_address <= load_address;
      burst_address <= load_address;
      stride <= load_stride;
      length <= load_length;
      row_left <= load_length;
      rows_left <= load_rows;
    end else if (advance) begin
      if (long_row) begin
        row_left <= row_left - 16'd16;
        burst_address <= burst_address + 24'd1;
      end else begin
        rows_left <= rows_left - 16'd1;
        row_left <= length;
        row_address <= next_row_address;
        burst_address <= next_row_address;
      end
    end
  end

endmodule
