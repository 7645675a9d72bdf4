// ============================================================================
// vpi_gated_fifo.sv: register FIFO with one clock gate per entry
// ============================================================================

module vpi_gated_fifo #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 4,
  parameter bit BYPASS = 1'b0,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [COUNT_BITS-1:0] count
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    empty;
  logic                    pass_through;
  logic                    store;
  logic                    release_entry;
  logic [WIDTH-1:0]        stored_head;

  assign empty = (count == '0);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // An entry is written on every push to it, also when the data passes
  // through an empty FIFO and the pointer stays. The free entry takes the
  // harmless copy, and pop stays out of the clock gate enable path.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    vpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(index)),
      .test_enable (test_enable),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_data;
    end

    assign entries[index] = stored;
  end

  // Pointer codes past DEPTH - 1 never occur. They select entry 0 so that
  // the read mux is fully defined for a DEPTH that is no power of 2.
  always_comb begin
    stored_head = entries[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_pointer == POINTER_BITS'(index)) begin
        stored_head = entries[index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head and bypass
  // --------------------------------------------------------------------------

  if (BYPASS) begin : g_bypass
    assign head_valid   = !empty || push;
    assign head_data    = empty ? push_data : stored_head;
    assign pass_through = empty && push && pop;
  end else begin : g_plain
    assign head_valid   = !empty;
    assign head_data    = stored_head;
    assign pass_through = 1'b0;
  end

  assign store         = push && !pass_through;
  assign release_entry = pop && !pass_through;

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (release_entry) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(store) - COUNT_BITS'(release_entry);
    end
  end

  // Checks start after the first reset, since the state before it is arbitrary,
  // and again after a scan shift, which fills the registers with arbitrary data
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end else if (test_enable) begin
      checks_armed <= 1'b0;
    end
  end

  // Overflow and underflow checks
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(store && !release_entry && count == COUNT_BITS'(DEPTH)))
        else $error("vpi_gated_fifo overflow");
      assert (!(pop && !head_valid))
        else $error("vpi_gated_fifo pop while empty");
    end
  end

endmodule
