// ============================================================================
// vpi_desc_decode.sv: descriptor checks and length times rows
// ============================================================================

module vpi_desc_decode
  import vpi_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         command_valid,
  output logic         command_ready,
  // Bits 31:16 of CMD0 are reserved and dropped here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] command_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         entry_valid,
  input  logic         entry_ready,
  output logic [111:0] entry_descriptor,
  output logic [31:0]  entry_product,

  output logic         illegal
);

  typedef enum logic [1:0] {
    EMPTY,
    CHECK,
    MULTIPLY,
    OFFER
  } step_t;

  step_t       step;
  logic [3:0]  bit_index;
  logic [15:0] multiplier;
  logic [31:0] multiplicand;
  logic        is_illegal;

  logic [2:0]  kind;
  logic [1:0]  port_partition;
  logic [1:0]  bank_partition;
  logic [1:0]  out_port;
  logic [7:0]  start_low;
  logic [15:0] length;
  logic [15:0] rows;
  logic [7:0]  stride_low;

  // Entry: control 15:0, start 47:16, length 63:48, rows 79:64, stride 111:80
  assign kind           = entry_descriptor[2:0];
  assign port_partition = entry_descriptor[5:4];
  assign bank_partition = entry_descriptor[9:8];
  assign out_port       = entry_descriptor[11:10];
  assign start_low      = entry_descriptor[23:16];
  assign length         = entry_descriptor[63:48];
  assign rows           = entry_descriptor[79:64];
  assign stride_low     = entry_descriptor[87:80];

  // Legality
  always_comb begin
    is_illegal = (kind > KIND_RECUR) || (length == 16'd0) || (rows == 16'd0);
    if ((kind == KIND_SPAD_READ) && (bank_partition != port_partition))
      is_illegal = 1'b1;
    if ((kind == KIND_SPAD_FILL) && (bank_partition != out_port))
      is_illegal = 1'b1;
    if (((kind == KIND_MEM_READ) || (kind == KIND_MEM_WRITE))
        && ((start_low != 8'd0) || (stride_low != 8'd0)))
      is_illegal = 1'b1;
  end

  assign command_ready = (step == EMPTY);

  // Length times rows is formed one bit of length per cycle. Descriptors
  // arrive far apart, and a one-cycle multiplier misses the core clock.
  always_ff @(posedge clk) begin
    if (reset) begin
      step        <= EMPTY;
      entry_valid <= 1'b0;
      illegal     <= 1'b0;
    end else begin
      illegal <= 1'b0;
      case (step)
        EMPTY: begin
          if (command_valid)
            step <= CHECK;
        end

        CHECK: begin
          if (is_illegal) begin
            illegal <= 1'b1;
            step    <= EMPTY;
          end else begin
            step <= MULTIPLY;
          end
        end

        MULTIPLY: begin
          if (bit_index == 4'd15) begin
            entry_valid <= 1'b1;
            step        <= OFFER;
          end
        end

        OFFER: begin
          if (entry_ready) begin
            entry_valid <= 1'b0;
            step        <= EMPTY;
          end
        end

        default: step <= EMPTY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((step == EMPTY) && command_valid)
      entry_descriptor <= {command_data[127:32], command_data[15:0]};
    if (step == CHECK) begin
      bit_index     <= 4'd0;
      multiplier    <= length;
      multiplicand  <= 32'(rows);
      entry_product <= 32'd0;
    end
    if (step == MULTIPLY) begin
      bit_index    <= bit_index + 4'd1;
      multiplier   <= multiplier >> 1;
      multiplicand <= multiplicand << 1;
      if (multiplier[0])
        entry_product <= entry_product + multiplicand;
    end
  end

endmodule
