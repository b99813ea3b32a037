module aloe_map_writer
  import aloe_dms_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t       settings_active,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic            stab_in_valid,
  input  logic [9:0]      stab_in_column,
  input  logic [11:0]     stab_in_row,
  input  logic            stab_out_valid,

  // stabilized code of the even pixel
  input  logic [3:0]      block_code,

  output logic            map_out_valid,
  input  logic            map_out_ready,
  output logic [63:0]     map_out_data,
  output logic            map_out_sof,

  output logic            count_map_drop
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic       sample;
    logic [3:0] nibble;
    logic       word_end;
    logic       word_sof;
  } tag_t;

  logic [10:0] last_column;
  tag_t        tag0;
  tag_t        tag1;
  tag_t        tag2;
  tag_t        tag3;
  tag_t        tag4;
  logic        tag1_valid;
  logic        tag2_valid;
  logic        tag3_valid;
  logic        tag1_clk;
  logic        tag2_clk;
  logic        tag3_clk;
  logic        tag4_clk;

  logic [63:0] word;
  logic [63:0] partial;
  logic        partial_clk;
  logic        word_done;
  logic        drop_state;
  logic        queue_full;
  logic        push;
  logic        dropping;

  logic [64:0] queue [QUEUE_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic        load_stalled;
  logic        output_clk;

  // next values for map_out_ready high and low
  (* keep *) logic        queued;
  (* keep *) logic        valid_stalled;
  (* keep *) logic [1:0]  read_pointer_ready;
  (* keep *) logic [1:0]  read_pointer_stalled;
  (* keep *) logic [2:0]  queue_count_ready;
  (* keep *) logic [2:0]  queue_count_stalled;
  (* keep *) logic        sof_next;
  (* keep *) logic        sof_held;
  (* keep *) logic [64:0] queue_head;
  (* keep *) logic [63:0] data_held;

  // which beats give a block's code
  assign last_column = settings_active.width[11:1] - 11'd2;

  always_comb begin
    tag0.sample   = stab_in_row[1:0] == 2'd0 && !stab_in_column[0];
    tag0.nibble   = stab_in_column[4:1];
    tag0.word_end = tag0.sample && (stab_in_column[4:1] == 4'd15 || {1'b0, stab_in_column} == last_column);
    tag0.word_sof = stab_in_row == 12'd0 && stab_in_column[9:5] == 5'd0;
  end

  // tags follow the beat through the stabilizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
    end else begin
      tag1_valid <= stab_in_valid;
      tag2_valid <= tag1_valid;
      tag3_valid <= tag2_valid;
    end
  end

  aloe_clock_gate u_tag1_gate (
    .clk       (clk),
    .enable    (stab_in_valid),
    .scan_en   (scan_en),
    .gated_clk (tag1_clk)
  );

  aloe_clock_gate u_tag2_gate (
    .clk       (clk),
    .enable    (tag1_valid),
    .scan_en   (scan_en),
    .gated_clk (tag2_clk)
  );

  aloe_clock_gate u_tag3_gate (
    .clk       (clk),
    .enable    (tag2_valid),
    .scan_en   (scan_en),
    .gated_clk (tag3_clk)
  );

  aloe_clock_gate u_tag4_gate (
    .clk       (clk),
    .enable    (tag3_valid),
    .scan_en   (scan_en),
    .gated_clk (tag4_clk)
  );

  always_ff @(posedge tag1_clk) begin
    tag1 <= tag0;
  end

  always_ff @(posedge tag2_clk) begin
    tag2 <= tag1;
  end

  always_ff @(posedge tag3_clk) begin
    tag3 <= tag2;
  end

  always_ff @(posedge tag4_clk) begin
    tag4 <= tag3;
  end

  // word assembly
  // The write is decoded per nibble, because Yosys writes an indexed part-select as a select
  // with a negative base, which Verilator reads as out of range.
  always_comb begin
    word = partial;
    for (int n = 0; n < 16; n++) begin
      if (tag4.nibble == 4'(n)) begin
        word[4 * n +: 4] = block_code;
      end
    end
  end

  aloe_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (stab_out_valid && tag4.sample),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= tag4.word_end ? 64'd0 : word;
  end

  // a full queue cuts the rest of the frame
  assign word_done  = stab_out_valid && tag4.word_end && settings_active.map_out_en;
  assign drop_state = dropping && !tag4.word_sof;
  assign queue_full = queue_count == 3'(QUEUE_DEPTH);
  assign push       = word_done && !drop_state && !queue_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping       <= 1'b0;
      count_map_drop <= 1'b0;
    end else begin
      count_map_drop <= word_done && !drop_state && queue_full;
      if (word_done) begin
        dropping <= drop_state || queue_full;
      end
    end
  end

  // queue
  // map_out_ready arrives late in the cycle, so it drives only the last select of each register
  // below. The next values for the ready high and for it low are kept as nets, so that synthesis
  // cannot merge the select into the logic behind it.
  assign queued       = queue_count != 3'd0;
  assign load_stalled = !map_out_valid && queued;
  assign queue_head   = queue[read_pointer];

  assign read_pointer_ready   = read_pointer + {1'b0, queued};
  assign read_pointer_stalled = read_pointer + {1'b0, load_stalled};
  assign queue_count_ready    = queue_count + {2'd0, push} - {2'd0, queued};
  assign queue_count_stalled  = queue_count + {2'd0, push} - {2'd0, load_stalled};
  assign valid_stalled        = queued || map_out_valid;
  assign sof_next             = queued ? queue_head[64] : map_out_sof;
  assign sof_held             = map_out_valid ? map_out_sof : sof_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      map_out_valid <= 1'b0;
      map_out_sof   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= map_out_ready ? read_pointer_ready : read_pointer_stalled;
      queue_count   <= map_out_ready ? queue_count_ready : queue_count_stalled;
      map_out_valid <= map_out_ready ? queued : valid_stalled;
      map_out_sof   <= map_out_ready ? sof_next : sof_held;
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        entry_clk;
    logic [64:0] stored;

    aloe_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {tag4.word_sof, word};
    end

    assign queue[i] = stored;
  end

  // output register, held by the ready's select while a word waits at the port
  aloe_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (queued),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  assign data_held = map_out_valid ? map_out_data : queue_head[63:0];

  always_ff @(posedge output_clk) begin
    map_out_data <= map_out_ready ? queue_head[63:0] : data_held;
  end

endmodule
