module aloe_input
  import aloe_dms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // raw port
  input  logic                  raw_valid,
  output logic                  raw_ready,
  input  logic [23:0]           raw_data,
  input  logic                  raw_sof,
  input  logic                  raw_eol,

  // settings
  input  settings_t             settings_pending,
  output settings_t             settings_active,

  // output side
  input  logic                  rgb_valid,
  input  logic                  rgb_ready,
  input  logic                  frame_drained,

  // beat entering the line buffer stage
  output logic                  beat_valid,
  output logic [23:0]           beat_data,
  output logic [10:0]           beat_column,
  output logic [11:0]           beat_row,
  output logic [BEAT_FLAGS-1:0] beat_flags,

  // frame events
  output logic                  frame_start,
  output logic                  row_start,
  output logic [11:0]           row_index,
  output logic                  count_framing_error,
  output logic                  count_raw_discard
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_FRAME = 2'd1;
  localparam logic [1:0] STATE_FLUSH = 2'd2;
  localparam logic [1:0] STATE_DRAIN = 2'd3;

  localparam int          QUEUE_DEPTH = 2;
  localparam logic [10:0] BEATS_RESET = SETTINGS_RESET.width[11:1];

  // port register
  logic        port_clk;
  logic        port_valid;
  logic        ready_last;
  logic [23:0] port_data;
  logic        port_sof;
  logic        port_eol;
  logic        port_taken;

  aloe_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (raw_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      port_valid <= raw_valid;
      ready_last <= raw_ready;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data <= raw_data;
    port_sof  <= raw_sof;
    port_eol  <= raw_eol;
  end

  assign port_taken = port_valid & ready_last;

  // input queue, for beats taken while ready was still high
  logic [QUEUE_DEPTH-1:0][25:0] queue_entry;
  logic                         queue_head;
  logic                         queue_tail;
  logic [1:0]                   queue_count;
  logic [1:0]                   queue_count_next;
  logic                         queue_push;
  logic                         queue_pop;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        entry_clk;
    logic [25:0] value;

    aloe_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (queue_push && queue_tail == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {port_sof, port_eol, port_data};
    end

    assign queue_entry[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      queue_head  <= queue_head ^ queue_pop;
      queue_tail  <= queue_tail ^ queue_push;
      queue_count <= queue_count_next;
    end
  end

  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  // state
  logic [1:0]        state;
  logic [10:0]       column;
  logic [11:0]       row;
  logic [1:0]        flush_row;
  logic              flush_running;
  logic              frame_ended;
  logic              row_error;
  logic [15:0]       timer;
  logic [15:0]       period;
  logic signed [6:0] credits;

  // frame constants
  logic [10:0] column_ahead;
  logic [10:0] column_last;
  logic [10:0] column_right;
  logic [10:0] column_end;
  logic [11:0] row_last;

  // slot
  logic        raw_pending;
  logic        raw_allowed;
  logic        take_raw;
  logic [23:0] raw_in_data;
  logic        raw_in_sof;
  logic        raw_in_eol;
  logic        slot_valid;
  logic        slot_raw;
  logic [10:0] slot_column;
  logic [11:0] slot_row;
  logic        slot_flush;
  logic        slot_spend;
  logic        starting;
  logic        discarding;
  logic        framing_error;
  logic        flush_wait;

  // next state
  logic [1:0]        state_next;
  logic [10:0]       column_next;
  logic [11:0]       row_next;
  logic [1:0]        flush_row_next;
  logic              flush_running_next;
  logic              frame_ended_next;
  logic              row_error_next;
  logic [15:0]       timer_next;
  logic [15:0]       period_next;
  (* keep *) logic signed [6:0] credits_spent;
  (* keep *) logic signed [6:0] credits_returned;
  logic signed [6:0] credits_free;
  logic              last_pending;
  logic              ready_next;

  assign raw_pending = (queue_count != 2'd0) || port_taken;
  assign raw_allowed = (state == STATE_IDLE) || (state == STATE_FRAME && column <= column_last);
  assign take_raw    = raw_pending && raw_allowed;
  assign queue_pop   = take_raw && queue_count != 2'd0;
  assign queue_push  = port_taken && !(take_raw && queue_count == 2'd0);

  always_comb begin
    if (queue_count != 2'd0) begin
      {raw_in_sof, raw_in_eol, raw_in_data} = queue_entry[queue_head];
    end else begin
      raw_in_sof  = port_sof;
      raw_in_eol  = port_eol;
      raw_in_data = port_data;
    end
  end

  assign starting   = take_raw && state == STATE_IDLE && raw_in_sof;
  assign discarding = take_raw && state == STATE_IDLE && !raw_in_sof;

  // flush beats wait for a credit, border beats never do
  assign flush_wait = state == STATE_FLUSH && (flush_running || timer >= period) &&
                      column <= column_last && credits <= 7'sd0;

  always_comb begin
    slot_valid  = 1'b0;
    slot_raw    = 1'b0;
    slot_column = column;
    slot_row    = row;
    slot_flush  = 1'b0;
    case (state)
      STATE_IDLE: begin
        slot_valid  = starting;
        slot_raw    = starting;
        slot_column = 11'd0;
        slot_row    = 12'd0;
      end
      STATE_FRAME: begin
        slot_valid = take_raw || column > column_last;
        slot_raw   = take_raw;
      end
      STATE_FLUSH: begin
        slot_valid = (flush_running || timer >= period) && !flush_wait;
        slot_flush = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // beat flags
  logic centre_row;
  logic output_row;

  always_comb begin
    if (slot_flush) begin
      centre_row = flush_row != 2'd2;
      output_row = 1'b1;
    end else begin
      centre_row = slot_row >= 12'd2;
      output_row = slot_row >= 12'd3;
    end
  end

  always_comb begin
    beat_flags                 = '0;
    beat_flags[BEAT_RAW]       = slot_raw;
    beat_flags[BEAT_CENTRE]    = centre_row && slot_column != 11'd0 && slot_column != column_end;
    beat_flags[BEAT_OUTPUT]    = output_row && slot_column > 11'd1;
    beat_flags[BEAT_LEFT]      = slot_column == 11'd1;
    beat_flags[BEAT_RIGHT]     = slot_column == column_right;
    beat_flags[BEAT_OUT_LEFT]  = slot_column == 11'd2;
    beat_flags[BEAT_OUT_RIGHT] = slot_column == column_end;
    beat_flags[BEAT_AHEAD]     = slot_column < column_ahead;
    beat_flags[BEAT_TOP2]      = !slot_flush && slot_row == 12'd2;
    beat_flags[BEAT_TOP3]      = !slot_flush && slot_row == 12'd3;
    beat_flags[BEAT_FLUSH0]    = slot_flush && flush_row == 2'd0;
    beat_flags[BEAT_FLUSH1]    = slot_flush && flush_row == 2'd1;
    beat_flags[BEAT_FLUSH2]    = slot_flush && flush_row == 2'd2;
  end

  assign slot_spend = slot_valid && output_row && slot_column <= column_last;

  assign beat_valid  = slot_valid;
  assign beat_data   = slot_raw ? raw_in_data : 24'd0;
  assign beat_column = slot_column;
  assign beat_row    = slot_row;

  assign frame_start = starting;
  assign row_start   = slot_valid && slot_column == 11'd0;
  assign row_index   = slot_row;

  assign framing_error = (starting && raw_in_eol) ||
                         (state == STATE_FRAME && take_raw &&
                          (raw_in_sof || raw_in_eol != (column == column_last)));

  // counters and frame sequence
  always_comb begin
    state_next         = state;
    column_next        = column;
    row_next           = row;
    flush_row_next     = flush_row;
    flush_running_next = flush_running;
    frame_ended_next   = frame_ended;
    row_error_next     = row_error;
    period_next        = period;

    if (flush_wait) begin
      timer_next = timer;
    end else if (timer != 16'hffff) begin
      timer_next = timer + 16'd1;
    end else begin
      timer_next = timer;
    end

    if (row_start) begin
      timer_next = 16'd1;
    end

    case (state)
      STATE_IDLE: begin
        if (starting) begin
          state_next     = STATE_FRAME;
          column_next    = 11'd1;
          row_next       = 12'd0;
          row_error_next = raw_in_eol;
        end
      end
      STATE_FRAME: begin
        if (slot_valid) begin
          column_next = column + 11'd1;
        end
        if (take_raw && column == 11'd0) begin
          period_next = timer;
        end
        if (framing_error) begin
          row_error_next = 1'b1;
        end
        if (take_raw && column == column_last && row == row_last) begin
          frame_ended_next = 1'b1;
        end
        if (slot_valid && column == column_end) begin
          column_next    = 11'd0;
          row_next       = row + 12'd1;
          row_error_next = 1'b0;
          if (row == row_last) begin
            state_next         = STATE_FLUSH;
            flush_row_next     = 2'd0;
            flush_running_next = 1'b0;
          end
        end
      end
      STATE_FLUSH: begin
        if (timer >= period) begin
          flush_running_next = 1'b1;
        end
        if (slot_valid) begin
          column_next = column + 11'd1;
        end
        if (slot_valid && column == column_end) begin
          column_next        = 11'd0;
          row_next           = row + 12'd1;
          flush_running_next = 1'b0;
          flush_row_next     = flush_row + 2'd1;
          if (flush_row == 2'd2) begin
            state_next = STATE_DRAIN;
          end
        end
      end
      default: begin
        if (frame_drained) begin
          state_next       = STATE_IDLE;
          frame_ended_next = 1'b0;
        end
      end
    endcase
  end

  // credits, and ready for the next cycle
  // A credit returns as its beat leaves the rgb port. rgb_ready arrives late in the cycle, so it
  // only selects between the two sums, which are kept as nets to hold the select out of the adders.
  assign credits_spent    = credits - 7'(slot_spend);
  assign credits_returned = credits_spent + 7'(rgb_valid);

  // A beat may be taken at the port in this cycle while raw_ready is high, and it is seen
  // only in the next one. It is counted against the credits, and when it may be the frame's
  // last beat raw_ready falls, so that no beat is taken in the cycle after the last one.
  // Beats in the port register and the queue are all counted, which is exact from row 3 on
  // and keeps the take decision out of this sum.
  assign credits_free = credits - 7'(queue_count) - 7'(port_taken) - 7'(raw_ready);

  assign last_pending = state == STATE_FRAME && row == row_last &&
                        column + 11'(queue_count) + 11'(port_taken) == column_last;

  assign ready_next = (state_next == STATE_IDLE || state_next == STATE_FRAME) &&
                      !frame_ended_next &&
                      credits_free > 7'sd0 &&
                      !(raw_ready && last_pending) &&
                      !(slot_raw && column == column_last) &&
                      !(state == STATE_FRAME && slot_valid && column == column_right);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= STATE_IDLE;
      column              <= 11'd0;
      row                 <= 12'd0;
      flush_row           <= 2'd0;
      flush_running       <= 1'b0;
      frame_ended         <= 1'b0;
      row_error           <= 1'b0;
      timer               <= 16'd0;
      period              <= 16'd0;
      credits             <= 7'(OUTPUT_CREDITS);
      raw_ready           <= 1'b0;
      count_framing_error <= 1'b0;
      count_raw_discard   <= 1'b0;
    end else begin
      state               <= state_next;
      column              <= column_next;
      row                 <= row_next;
      flush_row           <= flush_row_next;
      flush_running       <= flush_running_next;
      frame_ended         <= frame_ended_next;
      row_error           <= row_error_next;
      timer               <= timer_next;
      period              <= period_next;
      credits             <= rgb_ready ? credits_returned : credits_spent;
      raw_ready           <= ready_next;
      count_framing_error <= framing_error && !row_error;
      count_raw_discard   <= discarding;
    end
  end

  // settings of the frame, taken with its first beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_active <= SETTINGS_RESET;
      column_ahead    <= BEATS_RESET - 11'd2;
      column_last     <= BEATS_RESET - 11'd1;
      column_right    <= BEATS_RESET;
      column_end      <= BEATS_RESET + 11'd1;
      row_last        <= SETTINGS_RESET.height - 12'd1;
    end else if (starting) begin
      settings_active <= settings_pending;
      column_ahead    <= settings_pending.width[11:1] - 11'd2;
      column_last     <= settings_pending.width[11:1] - 11'd1;
      column_right    <= settings_pending.width[11:1];
      column_end      <= settings_pending.width[11:1] + 11'd1;
      row_last        <= settings_pending.height - 12'd1;
    end
  end

  // the queue covers the one cycle that ready takes to fall
  // checked on the falling edge, which a random start reaches only after the reset has acted
  assert property (@(negedge clk) disable iff (!rst_n)
    !(queue_push && !queue_pop && queue_count == 2'(QUEUE_DEPTH)));

endmodule
