// ============================================================================
// vpi_mem_bist.sv: memory BIST engine for one macro
// ============================================================================

module vpi_mem_bist #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS    = 128
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    start,
  input  logic [31:0]             seed,
  output logic                    busy,
  output logic                    done,
  output logic                    fail,
  output logic                    mem_enable,
  output logic                    mem_write,
  output logic [ADDRESS_BITS-1:0] mem_address,
  output logic [DATA_BITS-1:0]    mem_write_data,
  input  logic [DATA_BITS-1:0]    mem_read_data
);

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  // Passes in order: write, read, inverted write, inverted read
  logic [1:0]              pass;
  logic                    issuing;
  logic [ADDRESS_BITS-1:0] address;
  logic [1:0]              compare_pipe;
  logic                    read_pass;
  logic                    inverted;
  logic                    last_address;
  logic                    pass_end;
  logic                    lfsr_load;
  logic                    lfsr_step;
  logic [31:0]             lfsr_state;
  logic [DATA_BITS-1:0]    pattern;

  assign read_pass    = pass[0];
  assign inverted     = pass[1];
  assign last_address = (address == {ADDRESS_BITS{1'b1}});
  assign pass_end     = busy && !issuing && (compare_pipe == 2'b00);
  assign lfsr_load    = (start && !busy) || (pass_end && pass != 2'd3);
  assign lfsr_step    = busy && (read_pass ? compare_pipe[1] : issuing);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      pass    <= 2'd0;
      issuing <= 1'b0;
      address <= '0;
    end else if (start && !busy) begin
      busy    <= 1'b1;
      done    <= 1'b0;
      pass    <= 2'd0;
      issuing <= 1'b1;
      address <= '0;
    end else if (issuing) begin
      address <= address + 1'b1;
      if (last_address) begin
        issuing <= 1'b0;
      end
    end else if (pass_end) begin
      if (pass == 2'd3) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else begin
        pass    <= pass + 2'd1;
        issuing <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data background
  // --------------------------------------------------------------------------

  // Each 32-bit lane carries the LFSR state rotated by a further byte, so
  // that neighbouring lanes of one word differ.
  function automatic logic [DATA_BITS-1:0] background(logic [31:0] state, logic invert);
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      background[bit_index] = state[(bit_index + 32 - 8 * ((bit_index / 32) % 4)) % 32] ^ invert;
    end
  endfunction

  assign pattern = background(lfsr_state, inverted);

  vpi_lfsr u_lfsr (
    .clk   (clk),
    .reset (reset),
    .load  (lfsr_load),
    .seed  (seed),
    .step  (lfsr_step),
    .state (lfsr_state)
  );

  // --------------------------------------------------------------------------
  // Macro requests
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
    end else begin
      mem_enable <= issuing;
      mem_write  <= issuing && !read_pass;
    end
  end

  // The word is expanded after the register, so only the LFSR state is held
  logic [31:0] write_state;
  logic        write_inverted;

  always_ff @(posedge clk) begin
    if (issuing) begin
      mem_address    <= address;
      write_state    <= lfsr_state;
      write_inverted <= inverted;
    end
  end

  assign mem_write_data = background(write_state, write_inverted);

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // Read data is valid two cycles after the read is decided: one cycle in
  // the request register and one in the macro.
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_pipe <= 2'b00;
      fail         <= 1'b0;
    end else begin
      compare_pipe <= {compare_pipe[0], issuing && read_pass};
      if (start && !busy) begin
        fail <= 1'b0;
      end else if (compare_pipe[1] && (mem_read_data != pattern)) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
