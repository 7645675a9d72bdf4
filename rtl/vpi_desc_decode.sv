// ============================================================================
// vpi_desc_decode.sv: descriptor checks, length times rows, queue entry
// ============================================================================

module vpi_desc_decode
  import vpi_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         command_valid,
  output logic         command_ready,
  input  logic [119:0] command_data,

  output logic         entry_valid,
  input  logic         entry_ready,
  output logic [126:0] entry_data,

  output logic         illegal
);

  typedef enum logic [2:0] {
    EMPTY,
    CHECK,
    MULTIPLY,
    LIMIT,
    OFFER
  } step_t;

  step_t        step;
  logic [119:0] command;
  logic         command_clock;
  logic         multiply_clock;
  logic [3:0]   bit_index;
  logic [15:0]  multiplier;
  logic [31:0]  multiplicand;
  logic [31:0]  product;
  logic [31:0]  product_next;
  logic         is_illegal;
  logic         over_bank_limit;

  logic [15:0]  control;
  logic [7:0]   line;
  logic [2:0]   kind;
  logic [1:0]   port_partition;
  logic         to_bank;
  logic [1:0]   bank_partition;
  logic [1:0]   out_port;
  logic [31:0]  start;
  logic [15:0]  length;
  logic [15:0]  rows;
  logic [31:0]  stride;

  // Command: CMD0 23:0, CMD1 55:24, CMD2 87:56, CMD3 119:88
  assign control        = command[15:0];
  assign line           = command[23:16];
  assign kind           = command[2:0];
  assign port_partition = command[5:4];
  assign to_bank        = command[6];
  assign bank_partition = command[9:8];
  assign out_port       = command[11:10];
  assign start          = command[55:24];
  assign length         = command[71:56];
  assign rows           = command[87:72];
  assign stride         = command[119:88];

  // Legality
  always_comb begin
    is_illegal = (kind > KIND_RECUR) || (length == 16'd0) || (rows == 16'd0);
    if ((kind == KIND_SPAD_READ) && (bank_partition != port_partition))
      is_illegal = 1'b1;
    if ((kind == KIND_SPAD_FILL) && (bank_partition != out_port))
      is_illegal = 1'b1;
    if (((kind == KIND_MEM_READ) || (kind == KIND_MEM_WRITE))
        && ((start[7:0] != 8'd0) || (stride[7:0] != 8'd0)))
      is_illegal = 1'b1;
  end

  // A recurrence stream into a bank may carry at most 32,767 beats
  assign product_next    = multiplier[0] ? (product + multiplicand) : product;
  assign over_bank_limit = (kind == KIND_RECUR) && to_bank && (product[31:15] != 17'd0);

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
          if (bit_index == 4'd15)
            step <= LIMIT;
        end

        LIMIT: begin
          if (over_bank_limit) begin
            illegal <= 1'b1;
            step    <= EMPTY;
          end else begin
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

  // Command capture
  vpi_clock_gate u_command_gate (
    .clk         (clk),
    .enable      ((step == EMPTY) && command_valid),
    .test_enable (scan_enable),
    .clk_gated   (command_clock)
  );

  always_ff @(posedge command_clock)
    command <= command_data;

  // Multiplier
  // A MEM_WRITE product starts at 1, so that product[31:1] is the drain
  // count, half the AXI beats rounded up.
  vpi_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      ((step == CHECK) || (step == MULTIPLY)),
    .test_enable (scan_enable),
    .clk_gated   (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    if (step == CHECK) begin
      bit_index    <= 4'd0;
      multiplier   <= length;
      multiplicand <= 32'(rows);
      product      <= (kind == KIND_MEM_WRITE) ? 32'd1 : 32'd0;
    end else begin
      bit_index    <= bit_index + 4'd1;
      multiplier   <= multiplier >> 1;
      multiplicand <= multiplicand << 1;
      product      <= product_next;
    end
  end

  // ==========================================================================
  // Queue entry
  // ==========================================================================

  // Each kind keeps only the fields it uses:
  //   15:0     control (CMD0 15:0)
  //   23:16    first line (SPAD start, bank line of MEM_READ and RECUR)
  //   31:24    SPAD stride in lines
  //   47:32    length            RECUR: count 15:0
  //   63:48    rows              RECUR: count 31:16
  //   87:64    MEM address 31:8
  //   111:88   MEM stride 31:8
  //   MEM_WRITE: drain count 15:0 in 31:16 and 30:16 in 126:112
  always_comb begin
    entry_data = {15'd0, 24'd0, 24'd0, rows, length, 8'd0, line, control};
    case (kind)
      KIND_SPAD_READ, KIND_SPAD_FILL:
        entry_data = {15'd0, 24'd0, 24'd0, rows, length, stride[7:0], start[7:0], control};
      KIND_MEM_READ:
        entry_data = {15'd0, stride[31:8], start[31:8], rows, length, 8'd0, line, control};
      KIND_MEM_WRITE:
        entry_data = {product[31:17], stride[31:8], start[31:8], rows, length, product[16:1],
                      control};
      KIND_RECUR:
        entry_data = {15'd0, 24'd0, 24'd0, product, 8'd0, line, control};
      default: ;
    endcase
  end

endmodule
