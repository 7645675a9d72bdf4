// ============================================================================
// vpi_tb_fabric_source.sv: fabric side of the four output vector ports
// ============================================================================

`timescale 1ns/1ps

module vpi_tb_fabric_source (
  input  logic         clk,
  input  int           cycle,
  input  logic         checks_on,
  input  logic         quiet,
  output logic         out_valid [4],
  input  logic         out_ready [4],
  output logic [255:0] out_data  [4]
);

  localparam int DEPTH = 4096;

  int errors = 0;

  int unsigned random_state [4];

  function automatic int unsigned next_random(input int index);
    random_state[index] ^= random_state[index] << 13;
    random_state[index] ^= random_state[index] >> 17;
    random_state[index] ^= random_state[index] << 5;
    return random_state[index];
  endfunction

  task automatic seed(input int unsigned value);
    for (int i = 0; i < 4; i++) begin
      random_state[i] = value * 32'd2654435761 + (i + 9) * 32'h9e37_79b9;
      if (random_state[i] == 0)
        random_state[i] = 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Output ports: vectors to send and valid patterns
  // --------------------------------------------------------------------------
  logic [255:0] send_data [4][DEPTH];
  int           send_head [4];
  int           send_tail [4];
  int           send_cycle [4][DEPTH];

  int sent          [4];
  int first_send    [4];
  int last_send     [4];
  // valid_mode: 0 whenever a vector is queued, 1 random with valid_percent,
  // 2 paused, 3 one vector every gap_cycles cycles
  int valid_mode    [4];
  int valid_percent [4];
  int gap_cycles    [4];
  int gap_count     [4];
  int stop_at       [4];
  bit handed        [4];

  initial begin
    seed(1);
    for (int p = 0; p < 4; p++) begin
      out_valid[p]     = 0;
      out_data[p]      = 0;
      send_head[p]     = 0;
      send_tail[p]     = 0;
      sent[p]          = 0;
      first_send[p]    = -1;
      last_send[p]     = -1;
      valid_mode[p]    = 0;
      valid_percent[p] = 100;
      gap_cycles[p]    = 0;
      gap_count[p]     = 0;
      stop_at[p]       = -1;
      handed[p]        = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Control from the bench
  // --------------------------------------------------------------------------
  task automatic send_vector(input int p, input logic [255:0] vector);
    if (send_tail[p] - send_head[p] >= DEPTH) begin
      errors++;
      $display("ERROR: fabric_out%0d send queue overflow", p);
      return;
    end
    send_data[p][send_tail[p] % DEPTH] = vector;
    send_tail[p]++;
  endtask

  function automatic int send_pending(input int p);
    return send_tail[p] - send_head[p];
  endfunction

  task automatic flush();
    for (int p = 0; p < 4; p++)
      send_head[p] = send_tail[p];
  endtask

  task automatic clear_out(input int p);
    sent[p]       = 0;
    first_send[p] = -1;
    last_send[p]  = -1;
  endtask

  // --------------------------------------------------------------------------
  // Port activity on the falling edge
  // --------------------------------------------------------------------------
  // Valid is driven and ready sampled mid-cycle, so a handshake seen here
  // completes at the next rising edge, numbered cycle + 1. A vector once
  // shown stays valid until it is accepted, whatever the mode.
  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (handed[p]) begin
        out_valid[p] = 0;
        handed[p]    = 0;
      end

      if (checks_on && quiet && out_ready[p] === 1'b1) begin
        errors++;
        $display("ERROR: fabric_out%0d_ready high while the core is in reset or in test mode (cycle %0d)", p, cycle);
      end
      if (checks_on && !quiet && $isunknown(out_ready[p])) begin
        errors++;
        $display("ERROR: fabric_out%0d_ready is unknown at cycle %0d", p, cycle);
      end

      if (send_head[p] == send_tail[p]) begin
        out_valid[p] = 0;
      end else if (!out_valid[p] && (stop_at[p] < 0 || sent[p] < stop_at[p])) begin
        case (valid_mode[p])
          0:       out_valid[p] = 1;
          1:       out_valid[p] = (next_random(p) % 100) < valid_percent[p];
          3:       out_valid[p] = gap_count[p] >= gap_cycles[p];
          default: out_valid[p] = 0;
        endcase
      end
      gap_count[p]++;
      out_data[p] = send_data[p][send_head[p] % DEPTH];

      if (out_valid[p] && out_ready[p] === 1'b1 && !quiet && checks_on) begin
        send_cycle[p][sent[p] % DEPTH] = cycle + 1;
        if (first_send[p] < 0)
          first_send[p] = cycle + 1;
        last_send[p] = cycle + 1;
        sent[p]++;
        send_head[p]++;
        handed[p]    = 1;
        gap_count[p] = 0;
      end
    end
  end

endmodule
