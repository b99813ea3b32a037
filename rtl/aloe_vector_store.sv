module aloe_vector_store
  import aloe_dms_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t   settings_active,
  input  settings_t   settings_pending,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        frame_start,
  input  logic        row_start,
  input  logic [11:0] row_index,

  input  logic        mv_valid,
  output logic        mv_ready,
  input  logic [31:0] mv_data,
  input  logic        mv_sof,

  // one vector a 16-pixel block, three cycles after its read is issued
  output logic        lookup_valid,
  output logic [10:0] lookup_row,
  output logic [6:0]  lookup_block,
  output logic        lookup_last,
  output logic [31:0] lookup_vector,
  input  logic        lookup_done,

  output logic        count_vector_miss
);

  localparam int QUEUE_DEPTH = 2;

  typedef struct packed {
    logic [31:0] data;
    logic [6:0]  column;
    logic [2:0]  sequence_number;
    logic        first;
  } entry_t;

  logic        port_clk;
  logic        port_valid;
  logic        port_ready;
  logic [31:0] port_data;
  logic        port_sof;
  logic [11:0] pending_width;
  logic [11:0] pending_height;

  logic        in_frame;
  logic [4:0]  frame_id;
  logic [11:0] frame_width;
  logic [11:0] frame_height;
  logic [6:0]  word_column;
  logic [7:0]  row_count;
  logic [2:0]  write_sequence;
  logic        frame_base;
  logic        waiting;

  logic        word_keep;
  logic        word_sof;
  logic [7:0]  word_limit;
  logic [7:0]  row_limit;
  logic [6:0]  word_position;
  logic [7:0]  rows_before;
  logic [2:0]  word_sequence;
  logic        row_end;
  logic        frame_end;
  logic        frame_clk;

  logic        active_valid;
  logic [4:0]  active_id;
  logic        active_base;
  logic [11:0] active_width;
  logic [11:0] active_height;
  logic        active_tracking;
  logic [7:0]  active_rows;
  logic        active_decided;
  logic        active_used;
  logic        active_done;
  logic [7:0]  needed_row;
  logic [7:0]  rows_available;
  logic        active_clk;

  entry_t      queue [QUEUE_DEPTH];
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        queue_read;
  logic        queue_write;
  logic        queue_clk [QUEUE_DEPTH];
  entry_t      queue_head;
  logic        slot_free;
  logic [2:0]  head_distance;

  logic [1:0]  first_row;
  logic [2:0]  retire_sequence;
  logic [4:0]  retire_id;
  logic [6:0]  retire_row;
  logic [2:0]  written_sequence;
  logic        retire_first;
  logic [4:0]  candidate_id;
  logic [6:0]  candidate_row;
  logic        candidate_alive;
  logic        retire;

  logic        row_event;
  logic [10:0] event_row;
  logic        event_present;
  logic        event_bank;
  logic [6:0]  last_block;

  logic        walk_active;
  logic [10:0] walk_row;
  logic [6:0]  walk_block;
  logic        walk_present;
  logic        walk_bank;
  logic [1:0]  credits;
  logic        issued_last;
  logic        walk_clk;

  logic        source_valid;
  logic [10:0] source_row;
  logic [6:0]  source_block;
  logic        source_present;
  logic        source_bank;
  logic        source_last;
  logic        issue;

  logic        memory_read;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;
  logic        address_clk;
  logic        write_data_clk;

  logic        tag1_valid;
  logic        tag2_valid;
  logic [10:0] tag1_row;
  logic [10:0] tag2_row;
  logic [6:0]  tag1_block;
  logic [6:0]  tag2_block;
  logic        tag1_last;
  logic        tag2_last;
  logic        tag1_present;
  logic        tag2_present;
  logic        lookup_present;
  logic [31:0] capture;
  logic        tag1_clk;
  logic        tag2_clk;
  logic        capture_clk;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= mv_valid;
      port_ready <= mv_ready;
    end
  end

  aloe_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (mv_ready),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= mv_data;
    port_sof  <= mv_sof;
  end

  // a word sits in the port register a cycle after it is accepted, so the pending sizes are delayed to match
  always_ff @(posedge clk) begin
    pending_width  <= settings_pending.width;
    pending_height <= settings_pending.height;
  end

  // word placement
  assign word_sof      = port_valid && port_ready && port_sof;
  assign word_keep     = port_valid && port_ready && (port_sof || in_frame);
  assign word_limit    = word_sof ? blocks(pending_width) : blocks(frame_width);
  assign row_limit     = word_sof ? blocks(pending_height) : blocks(frame_height);
  assign word_position = word_sof ? 7'd0 : word_column;
  assign rows_before   = word_sof ? 8'd0 : row_count;
  assign word_sequence = (word_sof && word_column != 7'd0) ? write_sequence + 3'd1 : write_sequence;
  assign row_end       = word_keep && ({1'b0, word_position} + 8'd1 == word_limit);
  assign frame_end     = row_end && (rows_before + 8'd1 == row_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame       <= 1'b0;
      frame_id       <= '0;
      word_column    <= '0;
      row_count      <= '0;
      write_sequence <= '0;
      waiting        <= 1'b0;
    end else begin
      if (word_keep) begin
        in_frame       <= !frame_end;
        word_column    <= row_end ? 7'd0 : word_position + 7'd1;
        row_count      <= rows_before + {7'd0, row_end};
        write_sequence <= word_sequence + {2'd0, row_end};
      end
      if (word_sof) begin
        frame_id <= frame_id + 5'd1;
      end
      // a first word in the frame start cycle waits for the next raw frame
      if (word_sof) begin
        waiting <= 1'b1;
      end else if (frame_start) begin
        waiting <= 1'b0;
      end
    end
  end

  aloe_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (word_sof),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_width  <= pending_width;
    frame_height <= pending_height;
    frame_base   <= word_sequence[0];
  end

  // association with the raw frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid    <= 1'b0;
      active_tracking <= 1'b0;
      active_decided  <= 1'b0;
      active_used     <= 1'b0;
      active_done     <= 1'b0;
      needed_row      <= '0;
    end else begin
      if (frame_start) begin
        active_valid    <= waiting;
        active_tracking <= waiting && !word_sof;
        active_decided  <= 1'b0;
        active_used     <= 1'b0;
        active_done     <= 1'b0;
        needed_row      <= '0;
      end else begin
        if (word_sof) begin
          active_tracking <= 1'b0;
        end
        // sizes are compared at row 1, when the new frame's settings are surely active
        if (row_start && row_index == 12'd1) begin
          active_decided <= 1'b1;
          active_used    <= active_valid && active_width == settings_active.width && active_height == settings_active.height;
        end
        if (issue && source_last) begin
          needed_row <= {1'b0, source_row[10:4]} + {7'd0, &source_row[3:0]};
        end
        if (issue && source_last && {1'b0, source_row} + 12'd1 == settings_active.height) begin
          active_done <= 1'b1;
        end
      end
    end
  end

  aloe_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (frame_start || (word_sof && active_tracking)),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (frame_start) begin
      active_id     <= frame_id;
      active_base   <= frame_base;
      active_width  <= frame_width;
      active_height <= frame_height;
    end
    active_rows <= row_count;
  end

  assign rows_available = active_tracking ? row_count : active_rows;

  // queue between the port and the memory
  assign queue_write      = word_keep;
  assign queue_head       = queue[0];
  assign head_distance    = queue_head.sequence_number - retire_sequence;
  assign slot_free        = head_distance < 3'd2;
  assign queue_read       = queue_count != 2'd0 && !issue && slot_free;
  assign queue_count_next = queue_count + {1'b0, queue_write} - {1'b0, queue_read};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      mv_ready    <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      mv_ready    <= {1'b0, queue_count_next} + {2'd0, mv_ready} <= 3'(QUEUE_DEPTH - 1);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic   load;
    entry_t word;
    entry_t entry_next;
    entry_t stored;

    assign word = '{data: port_data, column: word_position, sequence_number: word_sequence, first: word_sof};

    always_comb begin
      entry_next = queue[i];
      load = 1'b0;
      if (queue_read) begin
        if (queue_write && queue_count == 2'(i + 1)) begin
          entry_next = word;
          load = 1'b1;
        end else if (i + 1 < QUEUE_DEPTH) begin
          entry_next = queue[(i + 1) % QUEUE_DEPTH];
          load = 1'b1;
        end
      end else if (queue_write && queue_count == 2'(i)) begin
        entry_next = word;
        load = 1'b1;
      end
    end

    aloe_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      stored <= entry_next;
    end

    assign queue[i] = stored;
  end

  // bank retirement, only for rows whose words have all left the queue
  // a frame's first row is marked in its slot, so the retire side can tell which frame each row is in
  assign written_sequence = queue_count != 2'd0 ? queue_head.sequence_number : write_sequence;
  assign retire_first     = first_row[retire_sequence[0]];
  assign candidate_id     = retire_first ? retire_id + 5'd1 : retire_id;
  assign candidate_row    = retire_first ? 7'd0 : retire_row + 7'd1;
  assign candidate_alive  = (waiting && candidate_id == frame_id) ||
                            (active_valid && candidate_id == active_id && !active_done &&
                             (!active_decided || (active_used && {1'b0, candidate_row} >= needed_row)));
  assign retire           = retire_sequence != written_sequence && !candidate_alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_row       <= '0;
      retire_sequence <= '0;
      retire_id       <= '0;
      retire_row      <= '0;
    end else begin
      if (queue_read && queue_head.column == 7'd0) begin
        first_row[queue_head.sequence_number[0]] <= queue_head.first;
      end
      if (retire) begin
        retire_sequence <= retire_sequence + 3'd1;
        retire_id       <= candidate_id;
        retire_row      <= candidate_row;
      end
    end
  end

  // pixel row start
  assign row_event     = row_start && row_index >= 12'd2 && row_index <= settings_active.height + 12'd1;
  assign event_row     = 11'(row_index - 12'd2);
  assign event_present = active_used && {1'b0, event_row[10:4]} < rows_available;
  assign event_bank    = active_base ^ event_row[4];
  assign last_block    = 7'((settings_active.width - 12'd1) >> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_vector_miss <= 1'b0;
    end else begin
      count_vector_miss <= row_event && settings_active.map_en && !event_present;
    end
  end

  // block walk
  // an idle walk issues in its row start cycle, because the first block's map window
  // must be ready for a beat eight cycles later
  // reads stay a cycle apart here and in the map buffer, so a queued word reaches its
  // memory before any read that counts its row as present
  assign source_valid   = walk_active || row_event;
  assign source_row     = walk_active ? walk_row : event_row;
  assign source_block   = walk_active ? walk_block : 7'd0;
  assign source_present = walk_active ? walk_present : event_present;
  assign source_bank    = walk_active ? walk_bank : event_bank;
  assign source_last    = source_block == last_block;
  assign issue          = source_valid && credits != 2'd0 && !issued_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      credits     <= 2'd3;
      issued_last <= 1'b0;
    end else begin
      walk_active <= source_valid && !(issue && source_last);
      credits     <= credits - {1'b0, issue} + {1'b0, lookup_done};
      issued_last <= issue;
    end
  end

  aloe_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (source_valid),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_row     <= source_row;
    walk_block   <= issue ? source_block + 7'd1 : source_block;
    walk_present <= source_present;
    walk_bank    <= source_bank;
  end

  // memory, reads first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_read  <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_read  <= issue;
      memory_write <= queue_read;
    end
  end

  aloe_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (issue || queue_read),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    memory_address <= issue ? {source_bank, source_block} : {queue_head.sequence_number[0], queue_head.column};
  end

  aloe_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (queue_read),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    memory_write_data <= queue_head.data;
  end

  aloe_sram_256x32 u_vectors (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (memory_read),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .write_mask ('1),
    .read_data  (memory_read_data)
  );

  // read tags and capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid   <= 1'b0;
      tag2_valid   <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      tag1_valid   <= issue;
      tag2_valid   <= tag1_valid;
      lookup_valid <= tag2_valid;
    end
  end

  aloe_clock_gate u_tag1_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (tag1_clk)
  );

  always_ff @(posedge tag1_clk) begin
    tag1_row     <= source_row;
    tag1_block   <= source_block;
    tag1_last    <= source_last;
    tag1_present <= source_present;
  end

  aloe_clock_gate u_tag2_gate (
    .clk       (clk),
    .enable    (tag1_valid),
    .scan_en   (scan_en),
    .gated_clk (tag2_clk)
  );

  always_ff @(posedge tag2_clk) begin
    tag2_row     <= tag1_row;
    tag2_block   <= tag1_block;
    tag2_last    <= tag1_last;
    tag2_present <= tag1_present;
  end

  aloe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (tag2_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture        <= memory_read_data;
    lookup_row     <= tag2_row;
    lookup_block   <= tag2_block;
    lookup_last    <= tag2_last;
    lookup_present <= tag2_present;
  end

  assign lookup_vector = lookup_present ? capture : 32'd0;

  // checked on the falling edge, which a random start reaches only after the reset has acted
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(negedge clk) disable iff (!rst_n) !(queue_write && !queue_read && queue_count == 2'(QUEUE_DEPTH)));
  // a row's last block is issued some 18 beats before its last beat, long before the next row starts
  assert property (@(negedge clk) disable iff (!rst_n) !(row_event && walk_active));
  /* verilator lint_on SYNCASYNCNET */

  function automatic logic [7:0] blocks(logic [11:0] size);
    return 8'(({1'b0, size} + 13'd15) >> 4);
  endfunction

endmodule
