// ============================================================================
// vpi_spad_engine.sv: scratchpad banks, read and fill slots
// ============================================================================

module vpi_spad_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [1:0]   read_push,
  input  logic         read_bank,
  input  logic [7:0]   read_start,
  input  logic [7:0]   read_stride,
  input  logic [15:0]  read_length,
  input  logic [15:0]  read_rows,
  output logic [1:0]   read_slots_full,
  input  logic [1:0]   fill_push,
  input  logic         fill_from_feed,
  input  logic [7:0]   fill_start,
  input  logic [7:0]   fill_stride,
  input  logic [15:0]  fill_length,
  input  logic [15:0]  fill_rows,
  output logic [1:0]   fill_busy,
  output logic         fill_uses_output,
  output logic [1:0]   fill_done,
  output logic [1:0]   line_valid,
  output logic [127:0] line_data,
  output logic         line_last,
  input  logic [1:0]   line_credit,
  input  logic         output_line_valid,
  input  logic [127:0] output_line_data,
  output logic         output_line_take,
  output logic         output_line_final,
  input  logic [1:0]   landing_valid,
  input  logic [1:0][255:0] landing_data,
  input  logic [1:0]   landing_half,
  input  logic [1:0]   landing_last,
  output logic [1:0]   landing_pop,
  input  logic         bist_start,
  input  logic [31:0]  bist_seed,
  output logic         bist_done,
  output logic [1:0]   bist_fail
);

  localparam int LINE_CREDITS = 4;

  // --------------------------------------------------------------------------
  // Read slots
  // --------------------------------------------------------------------------

  // Two slots per port, used in turn. Slot index 2 * port + slot is what a
  // fill records when it must wait for a read to leave its bank.
  logic [3:0]        slot_valid;
  logic [3:0]        slot_bank;
  logic [3:0]        slot_wait_fill;
  logic [3:0][7:0]   slot_line;
  logic [3:0][7:0]   slot_row_start;
  logic [3:0][7:0]   slot_stride;
  logic [3:0][15:0]  slot_length;
  logic [3:0][15:0]  slot_columns_left;
  logic [3:0][15:0]  slot_rows_left;
  logic [1:0]        slot_write_pointer;
  logic [1:0]        slot_head;
  logic [1:0][2:0]   line_credits;
  logic [1:0]        port_request;
  logic [1:0]        port_issue;
  logic [1:0]        port_slot_last;
  logic [3:0]        slot_issue;
  logic [3:0]        slot_finish;
  logic              arbiter_prefer_port1;

  logic [1:0]        fill_valid;
  logic [1:0]        fill_source_feed;
  logic [1:0]        fill_write;
  logic [1:0]        fill_last_line;
  logic [1:0]        fill_complete;

  for (genvar port = 0; port < 2; port++) begin : g_port_request
    logic [1:0] head_id;

    assign head_id              = {1'(port), slot_head[port]};
    assign port_request[port]   = slot_valid[head_id] && !slot_wait_fill[head_id]
                               && (line_credits[port] != 3'd0);
    assign port_slot_last[port] = (slot_columns_left[head_id] == 16'd1)
                               && (slot_rows_left[head_id] == 16'd1);
    assign read_slots_full[port] = slot_valid[2 * port] && slot_valid[2 * port + 1];
  end

  // Alternate between the ports when both can issue
  assign port_issue[0] = port_request[0] && !(port_request[1] && arbiter_prefer_port1);
  assign port_issue[1] = port_request[1] && !port_issue[0];

  for (genvar id = 0; id < 4; id++) begin : g_slot_issue
    assign slot_issue[id]  = port_issue[id / 2] && (slot_head[id / 2] == 1'(id % 2));
    assign slot_finish[id] = slot_issue[id] && port_slot_last[id / 2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arbiter_prefer_port1 <= 1'b0;
      slot_write_pointer   <= 2'b00;
      slot_head            <= 2'b00;
    end else begin
      if (port_request == 2'b11) begin
        arbiter_prefer_port1 <= port_issue[0];
      end
      for (int port = 0; port < 2; port++) begin
        if (read_push[port]) begin
          slot_write_pointer[port] <= !slot_write_pointer[port];
        end
        if (port_issue[port] && port_slot_last[port]) begin
          slot_head[port] <= !slot_head[port];
        end
      end
    end
  end

  for (genvar id = 0; id < 4; id++) begin : g_slot
    logic push_here;

    assign push_here = read_push[id / 2] && (slot_write_pointer[id / 2] == 1'(id % 2));

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[id]     <= 1'b0;
        slot_wait_fill[id] <= 1'b0;
      end else if (push_here) begin
        slot_valid[id]     <= 1'b1;
        slot_wait_fill[id] <= fill_valid[read_bank] && !fill_complete[read_bank];
      end else begin
        if (slot_finish[id]) begin
          slot_valid[id] <= 1'b0;
        end
        if (fill_complete[slot_bank[id]]) begin
          slot_wait_fill[id] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push_here) begin
        slot_bank[id]         <= read_bank;
        slot_line[id]         <= read_start;
        slot_row_start[id]    <= read_start;
        slot_stride[id]       <= read_stride;
        slot_length[id]       <= read_length;
        slot_columns_left[id] <= read_length;
        slot_rows_left[id]    <= read_rows;
      end else if (slot_issue[id]) begin
        if (slot_columns_left[id] == 16'd1) begin
          slot_line[id]         <= slot_row_start[id] + slot_stride[id];
          slot_row_start[id]    <= slot_row_start[id] + slot_stride[id];
          slot_columns_left[id] <= slot_length[id];
          slot_rows_left[id]    <= slot_rows_left[id] - 16'd1;
        end else begin
          slot_line[id]         <= slot_line[id] + 8'd1;
          slot_columns_left[id] <= slot_columns_left[id] - 16'd1;
        end
      end
    end
  end

  // Line credits
  always_ff @(posedge clk) begin
    if (reset) begin
      line_credits <= {2{3'(LINE_CREDITS)}};
    end else begin
      for (int port = 0; port < 2; port++) begin
        line_credits[port] <= line_credits[port] - 3'(port_issue[port]) + 3'(line_credit[port]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill slots
  // --------------------------------------------------------------------------

  logic [1:0]        fill_half;
  logic [1:0][3:0]   fill_wait_reads;
  logic [1:0][7:0]   fill_line;
  logic [1:0][7:0]   fill_row_start;
  logic [1:0][7:0]   fill_stride_q;
  logic [1:0][15:0]  fill_length_q;
  logic [1:0][15:0]  fill_columns_left;
  logic [1:0][15:0]  fill_rows_left;
  logic [1:0][127:0] fill_write_data;
  logic [1:0]        fill_source_valid;
  logic [1:0]        beat_final_line;

  assign fill_busy        = fill_valid;
  assign fill_uses_output = |(fill_valid & ~fill_source_feed);

  for (genvar bank = 0; bank < 2; bank++) begin : g_fill
    logic [3:0] reads_on_bank;

    for (genvar id = 0; id < 4; id++) begin : g_reads_on_bank
      assign reads_on_bank[id] = slot_valid[id] && (slot_bank[id] == 1'(bank)) && !slot_finish[id];
    end

    assign fill_source_valid[bank] = fill_source_feed[bank] ? landing_valid[bank] : output_line_valid;
    assign fill_write[bank]        = fill_valid[bank] && (fill_wait_reads[bank] == 4'b0000)
                                  && fill_source_valid[bank];
    assign beat_final_line[bank]   = fill_half[bank] || landing_half[bank];

    // A feed fill ends with the beat tagged last. A fill from the output
    // port ends after length x rows lines.
    assign fill_last_line[bank] = fill_source_feed[bank]
                                ? (beat_final_line[bank] && landing_last[bank])
                                : (fill_columns_left[bank] == 16'd1 && fill_rows_left[bank] == 16'd1);
    assign fill_complete[bank]  = fill_write[bank] && fill_last_line[bank];
    assign landing_pop[bank]    = fill_write[bank] && fill_source_feed[bank] && beat_final_line[bank];

    assign fill_write_data[bank] = !fill_source_feed[bank] ? output_line_data
                                 : fill_half[bank]         ? landing_data[bank][255:128]
                                 :                           landing_data[bank][127:0];

    always_ff @(posedge clk) begin
      if (reset) begin
        fill_valid[bank]      <= 1'b0;
        fill_half[bank]       <= 1'b0;
        fill_wait_reads[bank] <= 4'b0000;
      end else if (fill_push[bank]) begin
        fill_valid[bank]      <= 1'b1;
        fill_half[bank]       <= 1'b0;
        fill_wait_reads[bank] <= reads_on_bank;
      end else begin
        fill_wait_reads[bank] <= fill_wait_reads[bank] & ~slot_finish;
        if (fill_complete[bank]) begin
          fill_valid[bank] <= 1'b0;
        end
        if (fill_write[bank] && fill_source_feed[bank]) begin
          fill_half[bank] <= !beat_final_line[bank];
        end
      end
    end

    // A feed fill writes consecutive lines and ignores stride, length and rows
    always_ff @(posedge clk) begin
      if (fill_push[bank]) begin
        fill_source_feed[bank]  <= fill_from_feed;
        fill_line[bank]         <= fill_start;
        fill_row_start[bank]    <= fill_start;
        fill_stride_q[bank]     <= fill_stride;
        fill_length_q[bank]     <= fill_length;
        fill_columns_left[bank] <= fill_length;
        fill_rows_left[bank]    <= fill_rows;
      end else if (fill_write[bank]) begin
        if (fill_source_feed[bank] || fill_columns_left[bank] != 16'd1) begin
          fill_line[bank]         <= fill_line[bank] + 8'd1;
          fill_columns_left[bank] <= fill_columns_left[bank] - 16'd1;
        end else begin
          fill_line[bank]         <= fill_row_start[bank] + fill_stride_q[bank];
          fill_row_start[bank]    <= fill_row_start[bank] + fill_stride_q[bank];
          fill_columns_left[bank] <= fill_length_q[bank];
          fill_rows_left[bank]    <= fill_rows_left[bank] - 16'd1;
        end
      end
    end
  end

  // Only one fill at a time draws on the output port
  assign output_line_take  = |(fill_write & ~fill_source_feed);
  assign output_line_final = |(fill_write & ~fill_source_feed & fill_last_line);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_done <= 2'b00;
    end else begin
      fill_done <= fill_complete;
    end
  end

  // --------------------------------------------------------------------------
  // Bank requests
  // --------------------------------------------------------------------------

  logic [1:0]        request_enable;
  logic [1:0]        request_write;
  logic [1:0][7:0]   request_address;
  logic [1:0][127:0] request_data;
  logic              issue_valid;
  logic              issue_port;
  logic [1:0]        issue_id;
  logic              tag_valid [2];
  logic              tag_port [2];
  logic              tag_bank [2];
  logic              tag_last [2];

  assign issue_valid = |port_issue;
  assign issue_port  = port_issue[1];
  assign issue_id    = {issue_port, slot_head[issue_port]};

  // Checks start after the first reset, since the state before it is arbitrary
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // The swap interlock keeps a read and a fill off one bank, so a bank
  // sees at most one of them in a cycle.
  for (genvar bank = 0; bank < 2; bank++) begin : g_request
    logic read_here;
    logic data_clock;

    assign read_here = issue_valid && (slot_bank[issue_id] == 1'(bank));

    always_ff @(posedge clk) begin
      if (reset) begin
        request_enable[bank] <= 1'b0;
        request_write[bank]  <= 1'b0;
      end else begin
        request_enable[bank] <= fill_write[bank] || read_here;
        request_write[bank]  <= fill_write[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (fill_write[bank]) begin
        request_address[bank] <= fill_line[bank];
      end else if (read_here) begin
        request_address[bank] <= slot_line[issue_id];
      end
    end

    vpi_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (fill_write[bank]),
      .test_enable (test_enable),
      .clk_gated   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      request_data[bank] <= fill_write_data[bank];
    end

    always_ff @(posedge clk) begin
      if (!reset && checks_armed) begin
        assert (!(fill_write[bank] && read_here))
          else $error("read and fill on one bank in one cycle");
      end
    end
  end

  // Read tag follows the request through the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
    end else begin
      tag_valid[0] <= issue_valid;
      tag_valid[1] <= tag_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    tag_port[0] <= issue_port;
    tag_bank[0] <= slot_bank[issue_id];
    tag_last[0] <= port_slot_last[issue_port];
    tag_port[1] <= tag_port[0];
    tag_bank[1] <= tag_bank[0];
    tag_last[1] <= tag_last[0];
  end

  // --------------------------------------------------------------------------
  // Banks and read data register
  // --------------------------------------------------------------------------

  logic [1:0][127:0] bank_read_data;
  logic [1:0]        bank_bist_done;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    vpi_sram_256x128 u_bank (
      .clk        (clk),
      .reset      (reset),
      .enable     (request_enable[bank]),
      .write      (request_write[bank]),
      .address    (request_address[bank]),
      .write_data (request_data[bank]),
      .read_data  (bank_read_data[bank]),
      .bist_start (bist_start),
      .bist_seed  (bist_seed),
      .bist_busy  (),
      .bist_done  (bank_bist_done[bank]),
      .bist_fail  (bist_fail[bank])
    );
  end

  assign bist_done = &bank_bist_done;

  logic line_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 2'b00;
    end else begin
      line_valid <= {tag_valid[1] && tag_port[1], tag_valid[1] && !tag_port[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[1]) begin
      line_last <= tag_last[1];
    end
  end

  vpi_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (tag_valid[1]),
    .test_enable (test_enable),
    .clk_gated   (line_clock)
  );

  // Macro output takes only the bank mux before this register
  always_ff @(posedge line_clock) begin
    line_data <= bank_read_data[tag_bank[1]];
  end

endmodule
