// ============================================================================
// vpi_mem_queue.sv: output queue whose head is a register
// ============================================================================

module vpi_mem_queue #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  localparam int STORE_DEPTH  = DEPTH - 1;
  localparam int POINTER_BITS = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(STORE_DEPTH + 1);

  // The head register drives the outputs, and a circular store holds the
  // DEPTH - 1 entries behind it. ready reaches only the head's clock gate,
  // the head's valid flag, the read pointer and the count. The writer counts
  // its own outstanding entries, so a push never finds the queue full.
  logic [WIDTH-1:0]        entries [STORE_DEPTH];
  logic [WIDTH-1:0]        stored_entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    store_empty;
  logic                    head_valid;
  logic                    head_load;
  logic                    pop;

  assign store_empty = count == '0;
  assign pop = head_valid && ready;
  assign head_load = (!head_valid || ready) && (push || !store_empty);

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------

  // Every push writes the entry at the write pointer, also when the data
  // goes straight to the head, so push alone enables the entries' gates.
  // The copy lands in an entry that holds no data.
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    vpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (test_enable),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_data;
    end

    assign entries[i] = stored;
  end

  // Pointer codes past STORE_DEPTH - 1 never occur and read entry 0
  always_comb begin
    stored_entry = entries[0];
    for (int i = 1; i < STORE_DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        stored_entry = entries[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  // The head loads when it is empty or popped. Its data select comes from
  // the registered count, so ready stays out of the 129-bit mux.
  logic head_clock;
  logic [WIDTH-1:0] head_data;

  vpi_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .clk_gated   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= store_empty ? push_data : stored_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (!head_valid || ready) begin
      head_valid <= push || !store_empty;
    end
  end

  assign valid = head_valid;
  assign data = head_data;

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  // The read pointer steps on every head load, also on a push that goes
  // straight to the head, and so stays level with the write pointer while
  // the store is empty.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_load) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(head_load);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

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

  always_ff @(posedge clk) begin
    if (!reset && checks_armed && push && !pop) begin
      assert (!(head_valid && count == COUNT_BITS'(STORE_DEPTH)))
        else $error("vpi_mem_queue: push into a full queue");
    end
  end

endmodule
