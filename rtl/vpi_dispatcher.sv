// ============================================================================
// vpi_dispatcher.sv: descriptor queue, dispatch and resource tracking
// ============================================================================

module vpi_dispatcher
  import vpi_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         queue_reset,
  input  logic         scan_enable,

  input  logic         entry_valid,
  output logic         entry_ready,
  input  logic [126:0] entry_data,

  output logic [3:0]   desc_valid,
  input  logic [3:0]   desc_ready,
  output logic [255:0] desc_data,
  input  logic [7:0]   port_done,
  input  logic [7:0]   fill_done,

  input  logic [3:0]   drain_stream_end,
  output logic [3:0]   drain_to_memory,

  output logic         start_valid,
  input  logic         start_ready,
  output logic         start_write,
  output logic [31:0]  start_address,
  output logic [31:0]  start_stride,
  output logic [15:0]  start_length,
  output logic [15:0]  start_rows,
  output logic [3:0]   start_target,
  output logic [1:0]   start_source,
  input  logic         write_done,

  output logic [3:0]   recur_start,
  output logic [15:0]  recur_target,
  input  logic [3:0]   recur_done,

  input  logic         bist_hold,
  output logic         streams_idle,

  output logic [16:0]  completion
);

  localparam int QUEUE_DEPTH = 8;

  // Queue entries are packed by kind in the descriptor decoder
  localparam int ENTRY_BITS = 127;

  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [ENTRY_BITS-1:0]  queue_entry [QUEUE_DEPTH];
  logic [19:0]            queue_resources [QUEUE_DEPTH];
  logic [3:0]             queue_count;

  logic [1:0] stream_count [8];
  logic [7:0] feed_active;
  logic [1:0] stale_streams [8];
  logic [7:0] fill_busy;
  logic [7:0] fill_from_output;
  logic [7:0] stale_fill;
  logic [3:0] out_busy;
  logic [3:0] recur_busy;
  logic [3:0] pending_writes;
  logic [3:0] stale_writes;

  logic [7:0] port_done_seen;
  logic [7:0] fill_done_seen;
  logic [3:0] drain_end_seen;
  logic       write_done_seen;
  logic [3:0] recur_done_seen;

  logic [3:0]  stream_pending_valid;
  logic [3:0]  drain_pending_valid;

  logic [QUEUE_DEPTH-1:0] eligible;
  logic                   select_found;
  logic [2:0]             select_index;
  logic                   selected_valid;
  logic [2:0]             selected_index;
  logic                   issue;

  logic                   entry_accept;
  logic [3:0]             load_position;
  logic [19:0]            incoming_resources;

  // ==========================================================================
  // Field helpers
  // ==========================================================================

  function automatic logic [19:0] resources_of(input logic [11:0] control);
    logic [7:0] port_mask;
    logic [3:0] out_mask;
    logic [7:0] bank_mask;
    port_mask = '0;
    out_mask  = '0;
    bank_mask = '0;
    case (control[2:0])
      KIND_SPAD_READ: begin
        port_mask[control[5:3]] = 1'b1;
        bank_mask[control[9:7]] = 1'b1;
      end
      KIND_SPAD_FILL: begin
        out_mask[control[11:10]] = 1'b1;
        bank_mask[control[9:7]]  = 1'b1;
      end
      KIND_MEM_READ: begin
        if (control[6])
          bank_mask[control[9:7]] = 1'b1;
        else
          port_mask[control[5:3]] = 1'b1;
      end
      KIND_MEM_WRITE: begin
        out_mask[control[11:10]] = 1'b1;
      end
      KIND_RECUR: begin
        out_mask[control[11:10]] = 1'b1;
        if (control[6])
          bank_mask[control[9:7]] = 1'b1;
        else
          port_mask[control[5:3]] = 1'b1;
      end
      default: ;
    endcase
    return {bank_mask, out_mask, port_mask};
  endfunction

  function automatic logic [56:0] stream_descriptor(
    input logic [2:0]  kind,
    input logic        port,
    input logic        bank,
    input logic [1:0]  element,
    input logic [1:0]  repeat_code,
    input logic [7:0]  first_line,
    input logic [7:0]  line_stride,
    input logic [15:0] length,
    input logic [15:0] rows
  );
    return {rows, length, line_stride, first_line, repeat_code, element, bank, port, kind};
  endfunction

  function automatic logic [56:0] drain_descriptor(input logic [31:0] count);
    return {15'd0, count, 7'd0, PART_OUT_DRAIN};
  endfunction

  // ==========================================================================
  // Completion inputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      port_done_seen  <= '0;
      fill_done_seen  <= '0;
      drain_end_seen  <= '0;
      write_done_seen <= 1'b0;
      recur_done_seen <= '0;
    end else begin
      port_done_seen  <= port_done;
      fill_done_seen  <= fill_done;
      drain_end_seen  <= drain_stream_end;
      write_done_seen <= write_done;
      recur_done_seen <= recur_done;
    end
  end

  // ==========================================================================
  // Selection
  // ==========================================================================

  // The oldest entry whose resources are free starts, unless an older
  // waiting entry names one of the same ports or banks.
  always_comb begin
    logic [19:0] older;
    older = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [11:0] control;
      logic [2:0]  kind;
      logic [2:0]  port;
      logic        to_bank;
      logic [2:0]  bank;
      logic [1:0]  out_port;
      logic [1:0]  destination_partition;
      logic        destination_free;
      logic        memory_free;
      logic        free;

      control  = queue_entry[i][11:0];
      kind     = control[2:0];
      port     = control[5:3];
      to_bank  = control[6];
      bank     = control[9:7];
      out_port = control[11:10];

      destination_partition = to_bank ? bank[2:1] : port[2:1];
      destination_free      = to_bank ? !fill_busy[bank] : (stream_count[port] == 2'd0);
      memory_free           = start_ready && !start_valid;

      case (kind)
        KIND_SPAD_READ:
          free = (stream_count[port] != 2'd2) && !feed_active[port]
              && !stream_pending_valid[port[2:1]];
        KIND_SPAD_FILL:
          free = !out_busy[out_port] && !fill_busy[bank] && !stream_pending_valid[out_port];
        KIND_MEM_READ:
          free = destination_free && memory_free && !stream_pending_valid[destination_partition];
        KIND_MEM_WRITE:
          free = !out_busy[out_port] && memory_free && !drain_pending_valid[out_port];
        KIND_RECUR:
          free = !out_busy[out_port] && !recur_busy[out_port] && destination_free
              && !drain_pending_valid[out_port] && !stream_pending_valid[destination_partition];
        default:
          free = 1'b0;
      endcase

      eligible[i] = queue_valid[i] && free && ((older & queue_resources[i]) == '0);
      if (queue_valid[i])
        older = older | queue_resources[i];
    end
  end

  always_comb begin
    select_found = 1'b0;
    select_index = 3'd0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        select_found = 1'b1;
        select_index = 3'(i);
      end
    end
  end

  // Select and issue take alternate cycles, so selection always sees the
  // resource state left by the previous issue. An entry already selected
  // when a register-port reset arrives is issued and counts as dispatched.
  assign issue = selected_valid;

  always_ff @(posedge clk) begin
    if (reset || queue_reset) begin
      selected_valid <= 1'b0;
      selected_index <= 3'd0;
    end else if (selected_valid) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= select_found && !bist_hold;
      selected_index <= select_index;
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  assign entry_ready        = (queue_count != 4'(QUEUE_DEPTH));
  assign entry_accept       = entry_valid && entry_ready;
  assign load_position      = queue_count - 4'(issue);
  assign incoming_resources = resources_of(entry_data[11:0]);

  always_ff @(posedge clk) begin
    if (reset || queue_reset) begin
      queue_valid <= '0;
      queue_count <= 4'd0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        logic shifted;
        shifted = issue && (3'(i) >= selected_index);
        if (entry_accept && (load_position == 4'(i)))
          queue_valid[i] <= 1'b1;
        else if (shifted)
          queue_valid[i] <= (i < QUEUE_DEPTH - 1) ? queue_valid[(i + 1) % QUEUE_DEPTH] : 1'b0;
      end
      queue_count <= queue_count + 4'(entry_accept) - 4'(issue);
    end
  end

  // Entries shift toward the head on issue, each behind its own clock gate
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_entry
    logic                  entry_clock;
    logic                  load;
    logic                  shift;
    logic [ENTRY_BITS-1:0] stored_entry;
    logic [19:0]           stored_resources;
    logic [ENTRY_BITS-1:0] entry_above;
    logic [19:0]           resources_above;

    if (i < QUEUE_DEPTH - 1) begin : gen_above
      assign entry_above     = queue_entry[i + 1];
      assign resources_above = queue_resources[i + 1];
      assign shift           = issue && (selected_index <= 3'(i));
    end else begin : gen_top
      assign entry_above     = entry_data;
      assign resources_above = incoming_resources;
      assign shift           = 1'b0;
    end

    assign load = entry_accept && (load_position == 4'(i));

    vpi_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || shift),
      .test_enable (scan_enable),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_entry     <= load ? entry_data : entry_above;
      stored_resources <= load ? incoming_resources : resources_above;
    end

    assign queue_entry[i]     = stored_entry;
    assign queue_resources[i] = stored_resources;
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [ENTRY_BITS-1:0] issued;
  logic [2:0]  issued_kind;
  logic [2:0]  issued_port;
  logic        issued_to_bank;
  logic [2:0]  issued_bank;
  logic [1:0]  issued_out;
  logic [1:0]  issued_element;
  logic [1:0]  issued_repeat;
  logic [7:0]  issued_line;
  logic [7:0]  issued_line_stride;
  logic [15:0] issued_length;
  logic [15:0] issued_rows;
  logic [31:0] issued_address;
  logic [31:0] issued_stride;
  logic [31:0] issued_count;
  logic [3:0]  issued_target;
  logic [1:0]  issued_destination_partition;
  logic [1:0]  issued_stream_partition;
  logic        issued_memory;
  logic        issued_drain;
  logic        issued_stream;
  logic [56:0] issued_stream_descriptor;

  assign issued             = queue_entry[selected_index];
  assign issued_kind        = issued[2:0];
  assign issued_port        = issued[5:3];
  assign issued_to_bank     = issued[6];
  assign issued_bank        = issued[9:7];
  assign issued_out         = issued[11:10];
  assign issued_element     = issued[13:12];
  assign issued_repeat      = issued[15:14];
  assign issued_line        = issued[23:16];
  assign issued_line_stride = issued[31:24];
  assign issued_length      = issued[47:32];
  assign issued_rows        = issued[63:48];
  assign issued_address     = {issued[87:64], 8'd0};
  assign issued_stride      = {issued[111:88], 8'd0};
  assign issued_count       = (issued_kind == KIND_MEM_WRITE) ? {1'b0, issued[126:112], issued[31:16]}
                                                              : issued[63:32];

  // Feed target {partition, destination}: destinations 0 and 1 are the
  // input ports, 2 and 3 the banks.
  assign issued_target = issued_to_bank ? {issued_bank[2:1], 1'b1, issued_bank[0]}
                                        : {issued_port[2:1], 1'b0, issued_port[0]};
  assign issued_destination_partition = issued_to_bank ? issued_bank[2:1] : issued_port[2:1];

  assign issued_memory = (issued_kind == KIND_MEM_READ) || (issued_kind == KIND_MEM_WRITE);
  assign issued_drain  = (issued_kind == KIND_MEM_WRITE) || (issued_kind == KIND_RECUR);
  assign issued_stream = (issued_kind == KIND_SPAD_READ) || (issued_kind == KIND_SPAD_FILL)
                      || (issued_kind == KIND_MEM_READ) || (issued_kind == KIND_RECUR);

  // Partition that takes the stream descriptor
  always_comb begin
    case (issued_kind)
      KIND_SPAD_READ: issued_stream_partition = issued_port[2:1];
      KIND_SPAD_FILL: issued_stream_partition = issued_out;
      default:        issued_stream_partition = issued_destination_partition;
    endcase
  end

  // A feed into a bank writes consecutive lines from the first line field
  always_comb begin
    case (issued_kind)
      KIND_SPAD_READ:
        issued_stream_descriptor = stream_descriptor(PART_SPAD_READ, issued_port[0], issued_bank[0],
                                                     issued_element, issued_repeat, issued_line,
                                                     issued_line_stride, issued_length, issued_rows);
      KIND_SPAD_FILL:
        issued_stream_descriptor = stream_descriptor(PART_SPAD_FILL, 1'b0, issued_bank[0], 2'd0, 2'd0,
                                                     issued_line, issued_line_stride, issued_length,
                                                     issued_rows);
      default:
        if (issued_to_bank)
          issued_stream_descriptor = stream_descriptor(PART_BANK_FEED, 1'b0, issued_bank[0], 2'd0,
                                                       2'd0, issued_line, 8'd0, 16'd0, 16'd0);
        else
          issued_stream_descriptor = stream_descriptor(PART_PORT_FEED, issued_port[0], 1'b0,
                                                       issued_element, issued_repeat, 8'd0, 8'd0,
                                                       16'd0, 16'd0);
    endcase
  end

  // Partition descriptor registers
  logic [3:0] drain_moves;
  logic [3:0] stream_moves;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      drain_moves[p]  = drain_pending_valid[p] && (!desc_valid[p] || desc_ready[p]);
      stream_moves[p] = stream_pending_valid[p] && !drain_pending_valid[p]
                     && (!desc_valid[p] || desc_ready[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_pending_valid <= '0;
      drain_pending_valid  <= '0;
      desc_valid           <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (drain_moves[p] || stream_moves[p])
          desc_valid[p] <= 1'b1;
        else if (desc_ready[p])
          desc_valid[p] <= 1'b0;

        if (drain_moves[p])
          drain_pending_valid[p] <= 1'b0;
        if (stream_moves[p])
          stream_pending_valid[p] <= 1'b0;
      end

      if (issue && issued_stream)
        stream_pending_valid[issued_stream_partition] <= 1'b1;
      if (issue && issued_drain)
        drain_pending_valid[issued_out] <= 1'b1;
    end
  end

  // Bits 63:57 of the partition descriptor are always zero
  logic [56:0] desc_word [4];

  for (genvar p = 0; p < 4; p++) begin : gen_desc
    logic        stream_clock;
    logic        drain_clock;
    logic        word_clock;
    logic [56:0] stream_word;
    logic [31:0] drain_count;
    logic [56:0] partition_word;

    assign desc_data[64 * p +: 64] = {7'd0, desc_word[p]};

    vpi_clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (issue && issued_stream && (issued_stream_partition == 2'(p))),
      .test_enable (scan_enable),
      .clk_gated   (stream_clock)
    );

    always_ff @(posedge stream_clock)
      stream_word <= issued_stream_descriptor;

    vpi_clock_gate u_drain_gate (
      .clk         (clk),
      .enable      (issue && issued_drain && (issued_out == 2'(p))),
      .test_enable (scan_enable),
      .clk_gated   (drain_clock)
    );

    always_ff @(posedge drain_clock)
      drain_count <= issued_count;

    vpi_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (drain_moves[p] || stream_moves[p]),
      .test_enable (scan_enable),
      .clk_gated   (word_clock)
    );

    // The pending flag picks the word, because it equals drain_moves while
    // the gate is open. desc_ready then reaches only the clock gate.
    always_ff @(posedge word_clock)
      partition_word <= drain_pending_valid[p] ? drain_descriptor(drain_count) : stream_word;

    assign desc_word[p] = partition_word;
  end

  // Memory stream start
  logic start_clock;

  always_ff @(posedge clk) begin
    if (reset)
      start_valid <= 1'b0;
    else if (issue && issued_memory)
      start_valid <= 1'b1;
    else if (start_ready)
      start_valid <= 1'b0;
  end

  vpi_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (issue && issued_memory),
    .test_enable (scan_enable),
    .clk_gated   (start_clock)
  );

  always_ff @(posedge start_clock) begin
    start_write   <= (issued_kind == KIND_MEM_WRITE);
    start_address <= issued_address;
    start_stride  <= issued_stride;
    start_length  <= issued_length;
    start_rows    <= issued_rows;
    start_target  <= issued_target;
    start_source  <= issued_out;
  end

  // Recurrence slot start
  always_ff @(posedge clk) begin
    if (reset) begin
      recur_start     <= '0;
      recur_target    <= '0;
      drain_to_memory <= '0;
    end else begin
      // One output port at a time, written as a loop over the ports so that
      // every reader of the RTL sees the same indexed assignments
      for (int p = 0; p < 4; p++) begin
        recur_start[p] <= issue && (issued_kind == KIND_RECUR) && (issued_out == 2'(p));
        if (issue && (issued_kind == KIND_RECUR) && (issued_out == 2'(p))) begin
          recur_target[4 * p +: 4] <= issued_target;
          drain_to_memory[p]       <= 1'b0;
        end
        if (issue && (issued_kind == KIND_MEM_WRITE) && (issued_out == 2'(p)))
          drain_to_memory[p] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Resource state
  // ==========================================================================

  // After a register-port reset the streams already running are marked
  // stale, and their completions are not counted, because CMD_PUSHED and
  // CMD_DONE restart from 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 8; k++) begin
        stream_count[k]  <= 2'd0;
        stale_streams[k] <= 2'd0;
      end
      feed_active      <= '0;
      fill_busy        <= '0;
      fill_from_output <= '0;
      stale_fill       <= '0;
      out_busy         <= '0;
      recur_busy       <= '0;
      pending_writes   <= '0;
      stale_writes     <= '0;
      completion       <= '0;
    end else begin
      logic [1:0] count_next [8];
      logic [7:0] feed_next;
      logic [7:0] fill_next;
      logic [3:0] out_next;
      logic [3:0] writes_next;

      completion <= '0;

      // Completions
      for (int k = 0; k < 8; k++) begin
        count_next[k] = stream_count[k] - 2'(port_done_seen[k]);
        feed_next[k]  = feed_active[k] && !port_done_seen[k];
        fill_next[k]  = fill_busy[k] && !fill_done_seen[k];
      end
      for (int p = 0; p < 4; p++) begin
        out_next[p] = out_busy[p] && !drain_end_seen[p]
                   && !(fill_done_seen[2 * p] && fill_from_output[2 * p])
                   && !(fill_done_seen[2 * p + 1] && fill_from_output[2 * p + 1]);
        if (recur_done_seen[p])
          recur_busy[p] <= 1'b0;
      end
      writes_next = pending_writes - 4'(write_done_seen);

      // New streams
      if (issue) begin
        case (issued_kind)
          KIND_SPAD_READ: begin
            count_next[issued_port] = count_next[issued_port] + 2'd1;
          end
          KIND_SPAD_FILL: begin
            fill_next[issued_bank] = 1'b1;
            fill_from_output[issued_bank] <= 1'b1;
            out_next[issued_out] = 1'b1;
          end
          KIND_MEM_READ, KIND_RECUR: begin
            if (issued_to_bank) begin
              fill_next[issued_bank] = 1'b1;
              fill_from_output[issued_bank] <= 1'b0;
            end else begin
              count_next[issued_port] = 2'd1;
              feed_next[issued_port]  = 1'b1;
            end
            if (issued_kind == KIND_RECUR) begin
              out_next[issued_out] = 1'b1;
              recur_busy[issued_out] <= 1'b1;
            end
          end
          KIND_MEM_WRITE: begin
            out_next[issued_out] = 1'b1;
            writes_next = writes_next + 4'd1;
          end
          default: ;
        endcase
      end

      for (int k = 0; k < 8; k++)
        stream_count[k] <= count_next[k];
      feed_active    <= feed_next;
      fill_busy      <= fill_next;
      out_busy       <= out_next;
      pending_writes <= writes_next;

      // Counted completions
      if (queue_reset) begin
        for (int k = 0; k < 8; k++)
          stale_streams[k] <= count_next[k];
        stale_fill   <= fill_next;
        stale_writes <= writes_next;
      end else begin
        for (int k = 0; k < 8; k++) begin
          if (port_done_seen[k]) begin
            if (stale_streams[k] != 2'd0)
              stale_streams[k] <= stale_streams[k] - 2'd1;
            else
              completion[k] <= 1'b1;
          end
          if (fill_done_seen[k]) begin
            if (stale_fill[k])
              stale_fill[k] <= 1'b0;
            else
              completion[8 + k] <= 1'b1;
          end
        end
        if (write_done_seen) begin
          if (stale_writes != 4'd0)
            stale_writes <= stale_writes - 4'd1;
          else
            completion[16] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Idle for BIST
  // ==========================================================================

  always_ff @(posedge clk) begin
    logic any_stream;
    any_stream = 1'b0;
    for (int k = 0; k < 8; k++)
      any_stream = any_stream || (stream_count[k] != 2'd0);
    if (reset)
      streams_idle <= 1'b0;
    else
      streams_idle <= !any_stream && (fill_busy == '0) && (out_busy == '0) && (recur_busy == '0)
                   && (pending_writes == '0) && !start_valid && !selected_valid
                   && (stream_pending_valid == '0) && (drain_pending_valid == '0)
                   && (desc_valid == '0);
  end

endmodule
