// ============================================================================
// vpi_tb_fabric_sink.sv: fabric side of the eight input vector ports
// ============================================================================

`timescale 1ns/1ps

module vpi_tb_fabric_sink (
  input  logic         clk,
  input  int           cycle,
  input  logic         checks_on,
  input  logic         quiet,
  input  logic         in_valid [8],
  output logic         in_ready [8],
  input  logic [255:0] in_data  [8]
);

  localparam int DEPTH = 4096;

  int errors = 0;

  int unsigned random_state [8];

  function automatic int unsigned next_random(input int index);
    random_state[index] ^= random_state[index] << 13;
    random_state[index] ^= random_state[index] >> 17;
    random_state[index] ^= random_state[index] << 5;
    return random_state[index];
  endfunction

  task automatic seed(input int unsigned value);
    for (int i = 0; i < 8; i++) begin
      random_state[i] = value * 32'd2654435761 + (i + 1) * 32'h9e37_79b9;
      if (random_state[i] == 0)
        random_state[i] = 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Input ports: expected vectors and ready patterns
  // --------------------------------------------------------------------------
  logic [255:0] expected_data [8][DEPTH];
  bit           expected_last [8][DEPTH];
  int           expected_head [8];
  int           expected_tail [8];

  // record mode keeps accepted vectors instead of comparing them
  bit           record_mode   [8];
  logic [255:0] received_data [8][DEPTH];
  int           valid_cycle   [8][DEPTH];

  int accepted     [8];
  int streams_done [8];
  int first_accept [8];
  int last_accept  [8];

  // ready_mode: 0 always, 1 random with ready_percent, 2 held low
  int ready_mode    [8];
  int ready_percent [8];

  bit           presenting   [8];
  int           present_from [8];
  bit           held_before  [8];
  logic [255:0] data_before  [8];

  initial begin
    seed(1);
    for (int k = 0; k < 8; k++) begin
      in_ready[k]      = 0;
      expected_head[k] = 0;
      expected_tail[k] = 0;
      record_mode[k]   = 0;
      ready_mode[k]    = 0;
      ready_percent[k] = 100;
      presenting[k]    = 0;
      held_before[k]   = 0;
      data_before[k]   = 0;
      accepted[k]      = 0;
      streams_done[k]  = 0;
      first_accept[k]  = -1;
      last_accept[k]   = -1;
    end
  end

  // --------------------------------------------------------------------------
  // Control from the bench
  // --------------------------------------------------------------------------
  task automatic expect_vector(input int k, input logic [255:0] vector, input bit last);
    if (expected_tail[k] - expected_head[k] >= DEPTH) begin
      errors++;
      $display("ERROR: fabric_in%0d expected queue overflow", k);
      return;
    end
    expected_data[k][expected_tail[k] % DEPTH] = vector;
    expected_last[k][expected_tail[k] % DEPTH] = last;
    expected_tail[k]++;
  endtask

  function automatic int expected_pending(input int k);
    return expected_tail[k] - expected_head[k];
  endfunction

  task automatic flush();
    for (int k = 0; k < 8; k++) begin
      expected_head[k] = expected_tail[k];
      presenting[k]    = 0;
      held_before[k]   = 0;
    end
  endtask

  task automatic clear_in(input int k);
    accepted[k]     = 0;
    first_accept[k] = -1;
    last_accept[k]  = -1;
  endtask

  // --------------------------------------------------------------------------
  // Port activity on the falling edge
  // --------------------------------------------------------------------------
  // Ready is driven and valid sampled mid-cycle, so a handshake seen here
  // completes at the next rising edge, numbered cycle + 1.
  always @(negedge clk) begin
    for (int k = 0; k < 8; k++) begin
      case (ready_mode[k])
        0:       in_ready[k] = 1;
        1:       in_ready[k] = (next_random(k) % 100) < ready_percent[k];
        default: in_ready[k] = 0;
      endcase

      if (checks_on && !quiet && $isunknown(in_valid[k])) begin
        errors++;
        $display("ERROR: fabric_in%0d_valid is unknown at cycle %0d", k, cycle);
      end
      if (checks_on && quiet && in_valid[k] === 1'b1) begin
        errors++;
        $display("ERROR: fabric_in%0d_valid high while the core is in reset or in test mode (cycle %0d)", k, cycle);
      end
      if (checks_on && !quiet && held_before[k]) begin
        if (in_valid[k] !== 1'b1) begin
          errors++;
          $display("ERROR: fabric_in%0d_valid dropped before the vector was accepted (cycle %0d)", k, cycle);
        end else if (in_data[k] !== data_before[k]) begin
          errors++;
          $display("ERROR: fabric_in%0d_data changed while waiting for ready (cycle %0d)", k, cycle);
        end
      end

      if (in_valid[k] !== 1'b1)
        presenting[k] = 0;
      else if (!presenting[k]) begin
        presenting[k]   = 1;
        present_from[k] = cycle;
      end

      if (in_valid[k] === 1'b1 && in_ready[k] && !quiet && checks_on) begin
        valid_cycle[k][accepted[k] % DEPTH] = present_from[k];
        if (first_accept[k] < 0)
          first_accept[k] = cycle + 1;
        last_accept[k] = cycle + 1;
        if (record_mode[k]) begin
          received_data[k][accepted[k] % DEPTH] = in_data[k];
        end else if (expected_head[k] == expected_tail[k]) begin
          errors++;
          $display("ERROR: fabric_in%0d accepted an unexpected vector at cycle %0d: %h", k, cycle + 1, in_data[k]);
        end else begin
          if (in_data[k] !== expected_data[k][expected_head[k] % DEPTH]) begin
            errors++;
            $display("ERROR: fabric_in%0d vector %0d differs at cycle %0d", k, accepted[k], cycle + 1);
            $display("  expected %h", expected_data[k][expected_head[k] % DEPTH]);
            $display("  received %h", in_data[k]);
          end
          if (expected_last[k][expected_head[k] % DEPTH])
            streams_done[k]++;
          expected_head[k]++;
        end
        accepted[k]++;
        presenting[k] = 0;
      end

      held_before[k] = in_valid[k] === 1'b1 && !in_ready[k] && !quiet;
      data_before[k] = in_data[k];
    end
  end

endmodule
