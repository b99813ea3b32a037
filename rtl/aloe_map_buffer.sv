module aloe_map_buffer
  import aloe_dms_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t       settings_active,
  input  settings_t       settings_pending,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic            frame_start,
  input  logic            row_start,
  input  logic [11:0]     row_index,

  input  logic            map_in_valid,
  output logic            map_in_ready,
  input  logic [63:0]     map_in_data,
  input  logic            map_in_sof,

  input  logic            lookup_valid,
  input  logic [10:0]     lookup_row,
  input  logic [6:0]      lookup_block,
  input  logic            lookup_last,
  input  logic [31:0]     lookup_vector,
  output logic            lookup_done,

  input  logic            stab_in_valid,
  input  logic [9:0]      stab_in_column,

  // previous map code, one cycle after the beat
  output logic [1:0][3:0] map_code,
  output logic            map_present,

  output logic            count_map_miss
);

  localparam int QUEUE_DEPTH  = 2;
  localparam int WINDOW_DEPTH = 3;

  typedef struct packed {
    logic [63:0] data;
    logic [4:0]  column;
    logic [4:0]  sequence_number;
    logic        first;
  } entry_t;

  typedef struct packed {
    logic [63:0]        codes;
    logic signed [12:0] offset;
    logic               present;
  } window_t;

  logic               port_clk;
  logic               port_valid;
  logic               port_ready;
  logic [63:0]        port_data;
  logic               port_sof;
  logic [11:0]        pending_width;
  logic [11:0]        pending_height;

  logic               in_frame;
  logic [4:0]         frame_id;
  logic [11:0]        frame_width;
  logic [11:0]        frame_height;
  logic [4:0]         word_column;
  logic [9:0]         row_count;
  logic [4:0]         write_sequence;
  logic [3:0]         frame_base;
  logic               waiting;

  logic               word_keep;
  logic               word_sof;
  logic [5:0]         word_limit;
  logic [9:0]         row_limit;
  logic [4:0]         word_position;
  logic [9:0]         rows_before;
  logic [4:0]         word_sequence;
  logic               row_end;
  logic               frame_end;
  logic               frame_clk;

  logic               active_valid;
  logic [4:0]         active_id;
  logic [3:0]         active_base;
  logic [11:0]        active_width;
  logic [11:0]        active_height;
  logic               active_tracking;
  logic [9:0]         active_rows;
  logic               active_decided;
  logic               active_used;
  logic               active_done;
  logic [8:0]         needed_row;
  logic [9:0]         rows_available;
  logic               active_clk;

  entry_t             queue [QUEUE_DEPTH];
  logic [1:0]         queue_count;
  logic [1:0]         queue_count_next;
  logic               queue_read;
  logic               queue_write;
  logic               queue_clk [QUEUE_DEPTH];
  entry_t             queue_head;
  logic [4:0]         head_distance;
  logic [4:0]         next_head_sequence;
  logic               sure_read;
  logic               slot_free;

  logic [15:0]        first_row;
  logic [4:0]         retire_sequence;
  logic [4:0]         retire_id;
  logic [8:0]         retire_row;
  logic [4:0]         written_sequence;
  logic               retire_first;
  logic [4:0]         candidate_id;
  logic [8:0]         candidate_row;
  logic               candidate_alive;
  logic               retire;

  logic               row_event;
  logic               event_parity;
  logic [1:0][9:0]    snapshot_rows;
  logic [1:0]         snapshot_used;
  logic               snapshot_clk;

  logic               place_valid;
  logic               place_clk;
  logic signed [12:0] place_y;
  logic signed [17:0] place_x;
  logic [10:0]        place_row;
  logic               place_first;
  logic               place_last;
  logic [8:0]         tag1_map_row;
  logic               tag1_parity;
  logic               tag1_first;
  logic signed [15:0] vertical;
  logic signed [15:0] horizontal;
  logic signed [6:0]  vertical_clamped;
  logic signed [12:0] source_y;
  logic [10:0]        previous_y;
  logic [8:0]         map_row;
  logic               row_present;
  logic [3:0]         slot;
  logic signed [17:0] source_x;
  logic [10:0]        first_x;
  logic [4:0]         high_word;
  logic [4:0]         low_word;
  logic signed [12:0] offset;
  logic               miss;
  logic               row_missed;

  logic               memory_read;
  logic               memory_write;
  logic [8:0]         low_address;
  logic [8:0]         high_address;
  logic [31:0]        low_write_data;
  logic [31:0]        high_write_data;
  logic [31:0]        low_read_data;
  logic [31:0]        high_read_data;
  logic               address_clk;
  logic               write_data_clk;

  logic               tag1_valid;
  logic               tag2_valid;
  logic               tag3_valid;
  logic signed [12:0] tag1_offset;
  logic signed [12:0] tag2_offset;
  logic signed [12:0] tag3_offset;
  logic               tag2_present;
  logic               tag3_present;
  logic [31:0]        low_capture;
  logic [31:0]        high_capture;
  logic               tag1_clk;
  logic               tag2_clk;
  logic               capture_clk;

  window_t            window [WINDOW_DEPTH];
  logic [1:0]         window_count;
  logic               window_push;
  logic               window_pop;
  logic               window_clk [WINDOW_DEPTH];
  window_t            window_head;
  window_t            window_new;

  logic [10:0]        last_column;
  logic [11:0]        width_limit;
  logic [11:0]        height_limit;
  logic [1:0][3:0]    beat_code;
  logic               beat_clk;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= map_in_valid;
      port_ready <= map_in_ready;
    end
  end

  aloe_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (map_in_ready),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= map_in_data;
    port_sof  <= map_in_sof;
  end

  // a word sits in the port register a cycle after it is accepted, so the pending sizes are delayed to match
  always_ff @(posedge clk) begin
    pending_width  <= settings_pending.width;
    pending_height <= settings_pending.height;
  end

  // word placement
  assign word_sof      = port_valid && port_ready && port_sof;
  assign word_keep     = port_valid && port_ready && (port_sof || in_frame);
  assign word_limit    = word_sof ? map_words(pending_width) : map_words(frame_width);
  assign row_limit     = word_sof ? map_rows(pending_height) : map_rows(frame_height);
  assign word_position = word_sof ? 5'd0 : word_column;
  assign rows_before   = word_sof ? 10'd0 : row_count;
  assign word_sequence = (word_sof && word_column != 5'd0) ? write_sequence + 5'd1 : write_sequence;
  assign row_end       = word_keep && ({1'b0, word_position} + 6'd1 == word_limit);
  assign frame_end     = row_end && (rows_before + 10'd1 == row_limit);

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
        word_column    <= row_end ? 5'd0 : word_position + 5'd1;
        row_count      <= rows_before + {9'd0, row_end};
        write_sequence <= word_sequence + {4'd0, row_end};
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
    frame_base   <= word_sequence[3:0];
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
        if (place_valid && place_last && place_row >= 11'd23) begin
          needed_row <= 9'((place_row - 11'd23) >> 2);
        end
        if (place_valid && place_last && {1'b0, place_row} + 12'd1 == settings_active.height) begin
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

  // queue between the port and the memories
  assign queue_write      = word_keep;
  assign queue_head       = queue[0];
  assign head_distance    = queue_head.sequence_number - retire_sequence;
  assign slot_free        = head_distance < 5'd16;
  assign queue_read       = queue_count != 2'd0 && !place_valid && slot_free;
  assign queue_count_next = queue_count + {1'b0, queue_write} - {1'b0, queue_read};

  // the next cycle's read is known now, so a head sure to leave then makes room for one more word
  assign next_head_sequence = (queue_count > (queue_read ? 2'd1 : 2'd0)) ? queue[queue_read ? 1 : 0].sequence_number : word_sequence;
  assign sure_read          = queue_count_next != 2'd0 && !lookup_valid && 5'(next_head_sequence - retire_sequence) < 5'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count  <= '0;
      map_in_ready <= 1'b0;
    end else begin
      queue_count  <= queue_count_next;
      map_in_ready <= {1'b0, queue_count_next} + {2'd0, map_in_ready} - {2'd0, sure_read} <= 3'(QUEUE_DEPTH - 1);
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

  // slot retirement, only for rows whose words have all left the queue
  // a frame's first row is marked in its slot, so the retire side can tell which frame each row is in
  assign written_sequence = queue_count != 2'd0 ? queue_head.sequence_number : write_sequence;
  assign retire_first     = first_row[retire_sequence[3:0]];
  assign candidate_id     = retire_first ? retire_id + 5'd1 : retire_id;
  assign candidate_row    = retire_first ? 9'd0 : retire_row + 9'd1;
  assign candidate_alive  = (waiting && candidate_id == frame_id) ||
                            (active_valid && candidate_id == active_id && !active_done &&
                             (!active_decided || (active_used && candidate_row >= needed_row)));
  assign retire           = retire_sequence != written_sequence && !candidate_alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_row       <= '0;
      retire_sequence <= '0;
      retire_id       <= '0;
      retire_row      <= '0;
    end else begin
      if (queue_read && queue_head.column == 5'd0) begin
        first_row[queue_head.sequence_number[3:0]] <= queue_head.first;
      end
      if (retire) begin
        retire_sequence <= retire_sequence + 5'd1;
        retire_id       <= candidate_id;
        retire_row      <= candidate_row;
      end
    end
  end

  // availability, once a pixel row
  assign row_event = row_start && row_index >= 12'd2 && row_index <= settings_active.height + 12'd1;
  assign event_parity = row_index[0];

  aloe_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (row_event),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_rows[event_parity] <= rows_available;
    snapshot_used[event_parity] <= active_used;
  end

  // frame limits, held a cycle to keep the subtractions off the lookup paths
  always_ff @(posedge clk) begin
    width_limit  <= settings_active.width - 12'd1;
    height_limit <= settings_active.height - 12'd1;
    last_column  <= settings_active.width[11:1] - 11'd1;
  end

  // block lookup, first stage: displaced position
  assign vertical         = lookup_vector[31:16];
  assign horizontal       = lookup_vector[15:0];
  assign vertical_clamped = (vertical > 16'sd24) ? 7'sd24 : ((vertical < -16'sd24) ? -7'sd24 : 7'(vertical));
  assign source_y         = $signed({2'b00, lookup_row}) - 13'(vertical_clamped);
  assign source_x         = $signed({7'd0, lookup_block, 4'd0}) - 18'(horizontal);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= lookup_valid;
    end
  end

  aloe_clock_gate u_place_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_y     <= source_y;
    place_x     <= source_x;
    place_row   <= lookup_row;
    place_first <= lookup_block == 7'd0;
    place_last  <= lookup_last;
  end

  // second stage: clamp to the frame and address both halves
  assign previous_y = (place_y < 13'sd0) ? 11'd0 : ((place_y > $signed({1'b0, height_limit})) ? 11'(height_limit) : 11'(place_y));
  assign map_row    = 9'(previous_y >> 2);
  assign slot       = active_base + map_row[3:0];
  assign first_x    = (place_x < 18'sd0) ? 11'd0 : ((place_x > $signed({6'd0, width_limit})) ? 11'(width_limit) : 11'(place_x));
  assign high_word  = 5'(first_x >> 6);
  assign low_word   = 5'((first_x + 11'd32) >> 6);
  assign offset     = (place_x < -18'sd16) ? -13'sd16 : ((place_x > 18'sd2048) ? 13'sd2048 : 13'(place_x));

  // memories, reads first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_read  <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_read  <= place_valid;
      memory_write <= queue_read;
    end
  end

  aloe_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (place_valid || queue_read),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    low_address  <= place_valid ? {slot, low_word} : {queue_head.sequence_number[3:0], queue_head.column};
    high_address <= place_valid ? {slot, high_word} : {queue_head.sequence_number[3:0], queue_head.column};
  end

  aloe_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (queue_read),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    low_write_data  <= queue_head.data[31:0];
    high_write_data <= queue_head.data[63:32];
  end

  aloe_sram_512x32 u_map_low (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (memory_read),
    .write      (memory_write),
    .address    (low_address),
    .write_data (low_write_data),
    .write_mask ('1),
    .read_data  (low_read_data)
  );

  aloe_sram_512x32 u_map_high (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (memory_read),
    .write      (memory_write),
    .address    (high_address),
    .write_data (high_write_data),
    .write_mask ('1),
    .read_data  (high_read_data)
  );

  // read cycle: availability of the map row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
    end else begin
      tag1_valid <= place_valid;
      tag2_valid <= tag1_valid;
      tag3_valid <= tag2_valid;
    end
  end

  aloe_clock_gate u_tag1_gate (
    .clk       (clk),
    .enable    (place_valid),
    .scan_en   (scan_en),
    .gated_clk (tag1_clk)
  );

  always_ff @(posedge tag1_clk) begin
    tag1_offset  <= offset;
    tag1_map_row <= map_row;
    tag1_parity  <= place_row[0];
    tag1_first   <= place_first;
  end

  assign row_present = snapshot_used[tag1_parity] && {1'b0, tag1_map_row} < snapshot_rows[tag1_parity];
  assign miss        = settings_active.map_en && !row_present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_missed     <= 1'b0;
      count_map_miss <= 1'b0;
    end else begin
      count_map_miss <= tag1_valid && miss && (tag1_first || !row_missed);
      if (tag1_valid) begin
        row_missed <= miss || (row_missed && !tag1_first);
      end
    end
  end

  aloe_clock_gate u_tag2_gate (
    .clk       (clk),
    .enable    (tag1_valid),
    .scan_en   (scan_en),
    .gated_clk (tag2_clk)
  );

  always_ff @(posedge tag2_clk) begin
    tag2_offset  <= tag1_offset;
    tag2_present <= row_present;
  end

  // data cycle: capture straight from the macros
  aloe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (tag2_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    low_capture  <= low_read_data;
    high_capture <= high_read_data;
    tag3_offset  <= tag2_offset;
    tag3_present <= tag2_present;
  end

  // blocks waiting for their beats
  assign window_push = tag3_valid;
  assign window_pop  = stab_in_valid && (stab_in_column[2:0] == 3'd7 || {1'b0, stab_in_column} == last_column);
  assign window_head = window[0];
  assign window_new  = '{codes: {high_capture, low_capture}, offset: tag3_offset, present: tag3_present};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      lookup_done  <= 1'b0;
    end else begin
      window_count <= window_count + {1'b0, window_push} - {1'b0, window_pop};
      lookup_done  <= window_pop;
    end
  end

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_window
    logic    load;
    window_t entry_next;
    window_t stored;

    always_comb begin
      entry_next = window[i];
      load = 1'b0;
      if (window_pop) begin
        if (window_push && window_count == 2'(i + 1)) begin
          entry_next = window_new;
          load = 1'b1;
        end else if (i + 1 < WINDOW_DEPTH) begin
          entry_next = window[(i + 1) % WINDOW_DEPTH];
          load = 1'b1;
        end
      end else if (window_push && window_count == 2'(i)) begin
        entry_next = window_new;
        load = 1'b1;
      end
    end

    aloe_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (window_clk[i])
    );

    always_ff @(posedge window_clk[i]) begin
      stored <= entry_next;
    end

    assign window[i] = stored;
  end

  // code of each pixel of the beat
  for (genvar e = 0; e < 2; e++) begin : g_pixel
    logic signed [13:0] position;
    logic [3:0]         index;

    assign position = 14'($signed(window_head.offset)) + $signed({10'd0, stab_in_column[2:0], 1'(e)});
    assign index = (position < 14'sd0) ? 4'd0 : ((position > $signed({2'd0, width_limit})) ? width_limit[5:2] : position[5:2]);
    assign beat_code[e] = window_head.codes[{index, 2'b00} +: 4];
  end

  aloe_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (stab_in_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    map_code    <= beat_code;
    map_present <= window_head.present && window_count != 2'd0;
  end

  // a block whose window is late would take a wrong code
  // checked on the falling edge, which a random start reaches only after the reset has acted
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(negedge clk) disable iff (!rst_n) !(stab_in_valid && window_count == 2'd0));
  assert property (@(negedge clk) disable iff (!rst_n) !(queue_write && !queue_read && queue_count == 2'(QUEUE_DEPTH)));
  /* verilator lint_on SYNCASYNCNET */

  function automatic logic [5:0] map_words(logic [11:0] size);
    return 6'(({1'b0, size} + 13'd63) >> 6);
  endfunction

  function automatic logic [9:0] map_rows(logic [11:0] size);
    return 10'(({1'b0, size} + 13'd3) >> 2);
  endfunction

endmodule
