// ============================================================================
// vpi_cmd_crossing.sv: descriptor FIFO from clk_reg to clk_core
// ============================================================================

module vpi_cmd_crossing (
  input  logic         scan_enable,

  input  logic         write_clk,
  input  logic         write_reset,
  input  logic         write_valid,
  input  logic [119:0] write_data,
  output logic         write_full,

  input  logic         read_clk,
  input  logic         read_reset,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [119:0] read_data
);

  localparam int DEPTH = 8;

  logic [119:0] entry [DEPTH];

  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;

  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (write_valid) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic         entry_clock;
    logic [119:0] stored;

    vpi_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_valid && (write_binary[2:0] == 3'(i))),
      .test_enable (scan_enable),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= write_data;

    assign entry[i] = stored;
  end

  vpi_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk      (write_clk),
    .reset    (write_reset),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  assign write_full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (read_valid && read_ready) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  vpi_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk      (read_clk),
    .reset    (read_reset),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  // Entries are written on clk_reg and read only once the synchronized
  // write pointer shows them, so they are stable when sampled.
  assign read_valid = (read_gray != write_gray_synced);
  assign read_data  = entry[read_binary[2:0]];

endmodule
