module aloe_dms #(
  parameter int DIRECTIONS  = 12,
  parameter int SCAN_CHAINS = 9
) (
  // pixel clock and reset
  input  logic                   pix_clk,
  input  logic                   pix_rst_n,

  // raw in
  input  logic                   raw_valid,
  output logic                   raw_ready,
  input  logic [23:0]            raw_data,
  input  logic                   raw_sof,
  input  logic                   raw_eol,

  // motion vectors in
  input  logic                   mv_valid,
  output logic                   mv_ready,
  input  logic [31:0]            mv_data,
  input  logic                   mv_sof,

  // previous map in
  input  logic                   map_in_valid,
  output logic                   map_in_ready,
  input  logic [63:0]            map_in_data,
  input  logic                   map_in_sof,

  // current map out
  output logic                   map_out_valid,
  input  logic                   map_out_ready,
  output logic [63:0]            map_out_data,
  output logic                   map_out_sof,

  // rgb out
  output logic                   rgb_valid,
  input  logic                   rgb_ready,
  output logic [71:0]            rgb_data,
  output logic                   rgb_sof,
  output logic                   rgb_eol,

  // register port
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  import aloe_dms_pkg::*;

  localparam int D = DIRECTIONS;

  // resets
  logic pix_reset_n;
  logic reg_reset_n;

  aloe_reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_pin_n (pix_rst_n),
    .test_mode (test_mode),
    .rst_n     (pix_reset_n)
  );

  aloe_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_reset_n)
  );

  // settings, frame events and counters
  settings_t   settings_active;
  settings_t   settings_pending;
  logic        frame_start;
  logic        row_start;
  logic [11:0] row_index;
  logic        count_frame_done;
  logic        count_framing_error;
  logic        count_raw_discard;
  logic        count_map_miss;
  logic        count_vector_miss;
  logic        count_map_drop;

  // stabilizer interface
  logic                      stab_in_valid;
  logic                      stab_in_first;
  logic [9:0]                stab_in_column;
  logic [11:0]               stab_in_row;
  logic [1:0][D-1:0][17:0]   stab_in_score;
  logic [1:0][3:0]           stab_in_best;
  logic                      stab_out_valid;
  logic [1:0][3:0]           stab_out_code;

  aloe_registers #(
    .DIRECTIONS (D)
  ) u_registers (
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_reset_n),
    .pix_clk             (pix_clk),
    .pix_rst_n           (pix_reset_n),
    .reg_rst_pin_n       (reg_rst_n),
    .pix_rst_pin_n       (pix_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .pix_settings        (settings_pending),
    .count_frame_done    (count_frame_done),
    .count_framing_error (count_framing_error),
    .count_raw_discard   (count_raw_discard),
    .count_map_miss      (count_map_miss),
    .count_vector_miss   (count_vector_miss),
    .count_map_drop      (count_map_drop)
  );

  // input
  logic                  beat_valid;
  logic [23:0]           beat_data;
  logic [10:0]           beat_column;
  logic [11:0]           beat_row;
  logic [BEAT_FLAGS-1:0] beat_flags;
  logic                  frame_drained;

  aloe_input u_input (
    .clk                 (pix_clk),
    .rst_n               (pix_reset_n),
    .scan_en             (scan_en),
    .raw_valid           (raw_valid),
    .raw_ready           (raw_ready),
    .raw_data            (raw_data),
    .raw_sof             (raw_sof),
    .raw_eol             (raw_eol),
    .settings_pending    (settings_pending),
    .settings_active     (settings_active),
    .rgb_valid           (rgb_valid),
    .rgb_ready           (rgb_ready),
    .frame_drained       (frame_drained),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_column         (beat_column),
    .beat_row            (beat_row),
    .beat_flags          (beat_flags),
    .frame_start         (frame_start),
    .row_start           (row_start),
    .row_index           (row_index),
    .count_framing_error (count_framing_error),
    .count_raw_discard   (count_raw_discard)
  );

  // line buffer and window
  logic                  stage_valid;
  logic [23:0]           stage_data;
  logic [10:0]           stage_column;
  logic [11:0]           stage_row;
  logic [BEAT_FLAGS-1:0] stage_flags;
  logic [3:0][31:0]      line_column;
  logic                  code_beat_valid;
  logic [10:0]           code_beat_column;
  logic [11:0]           code_beat_row;
  logic [BEAT_FLAGS-1:0] code_beat_flags;

  aloe_line_buffer u_line_buffer (
    .clk          (pix_clk),
    .rst_n        (pix_reset_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_column  (beat_column),
    .beat_row     (beat_row),
    .beat_flags   (beat_flags),
    .stage_valid  (stage_valid),
    .stage_data   (stage_data),
    .stage_column (stage_column),
    .stage_row    (stage_row),
    .stage_flags  (stage_flags),
    .line_column  (line_column),
    .code_valid   (stab_out_valid),
    .code_column  (code_beat_column),
    .code_row     (code_beat_row),
    .code         (stab_out_code)
  );

  logic                  window_valid;
  logic [4:0][5:0][11:0] window;
  logic [5:0][3:0]       window_codes;
  logic [10:0]           window_column;
  logic [11:0]           window_row;
  logic [BEAT_FLAGS-1:0] window_flags;

  aloe_window u_window (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .scan_en       (scan_en),
    .stage_valid   (stage_valid),
    .stage_data    (stage_data),
    .stage_column  (stage_column),
    .stage_row     (stage_row),
    .stage_flags   (stage_flags),
    .line_column   (line_column),
    .window_valid  (window_valid),
    .window        (window),
    .window_codes  (window_codes),
    .window_column (window_column),
    .window_row    (window_row),
    .window_flags  (window_flags)
  );

  // gradients
  aloe_gradient #(
    .DIRECTIONS (D)
  ) u_gradient (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .scan_en        (scan_en),
    .window_valid   (window_valid),
    .window         (window),
    .window_column  (window_column),
    .window_row     (window_row),
    .window_flags   (window_flags),
    .stab_in_valid  (stab_in_valid),
    .stab_in_first  (stab_in_first),
    .stab_in_column (stab_in_column),
    .stab_in_row    (stab_in_row),
    .stab_in_score  (stab_in_score),
    .stab_in_best   (stab_in_best)
  );

  // stabilizer group
  logic                  lookup_valid;
  logic [10:0]           lookup_row;
  logic [6:0]            lookup_block;
  logic                  lookup_last;
  logic [31:0]           lookup_vector;
  logic                  lookup_done;
  logic [1:0][3:0]       map_code;
  logic                  map_present;

  aloe_vector_store u_vector_store (
    .clk               (pix_clk),
    .rst_n             (pix_reset_n),
    .scan_en           (scan_en),
    .settings_active   (settings_active),
    .settings_pending  (settings_pending),
    .frame_start       (frame_start),
    .row_start         (row_start),
    .row_index         (row_index),
    .mv_valid          (mv_valid),
    .mv_ready          (mv_ready),
    .mv_data           (mv_data),
    .mv_sof            (mv_sof),
    .lookup_valid      (lookup_valid),
    .lookup_row        (lookup_row),
    .lookup_block      (lookup_block),
    .lookup_last       (lookup_last),
    .lookup_vector     (lookup_vector),
    .lookup_done       (lookup_done),
    .count_vector_miss (count_vector_miss)
  );

  aloe_map_buffer u_map_buffer (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .scan_en          (scan_en),
    .settings_active  (settings_active),
    .settings_pending (settings_pending),
    .frame_start      (frame_start),
    .row_start        (row_start),
    .row_index        (row_index),
    .map_in_valid     (map_in_valid),
    .map_in_ready     (map_in_ready),
    .map_in_data      (map_in_data),
    .map_in_sof       (map_in_sof),
    .lookup_valid     (lookup_valid),
    .lookup_row       (lookup_row),
    .lookup_block     (lookup_block),
    .lookup_last      (lookup_last),
    .lookup_vector    (lookup_vector),
    .lookup_done      (lookup_done),
    .stab_in_valid    (stab_in_valid),
    .stab_in_column   (stab_in_column),
    .map_code         (map_code),
    .map_present      (map_present),
    .count_map_miss   (count_map_miss)
  );

  aloe_stabilizer #(
    .DIRECTIONS (D)
  ) u_stabilizer (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .scan_en         (scan_en),
    .settings_active (settings_active),
    .stab_in_valid   (stab_in_valid),
    .stab_in_first   (stab_in_first),
    .stab_in_score   (stab_in_score),
    .stab_in_best    (stab_in_best),
    .map_code        (map_code),
    .map_present     (map_present),
    .stab_out_valid  (stab_out_valid),
    .stab_out_code   (stab_out_code)
  );

  aloe_map_writer u_map_writer (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .scan_en         (scan_en),
    .settings_active (settings_active),
    .stab_in_valid   (stab_in_valid),
    .stab_in_column  (stab_in_column),
    .stab_in_row     (stab_in_row),
    .stab_out_valid  (stab_out_valid),
    .block_code      (stab_out_code[0]),
    .map_out_valid   (map_out_valid),
    .map_out_ready   (map_out_ready),
    .map_out_data    (map_out_data),
    .map_out_sof     (map_out_sof),
    .count_map_drop  (count_map_drop)
  );

  // green
  logic                  green_valid;
  logic [1:0][15:0]      green_next;
  logic [1:0][15:0]      green;
  logic [10:0]           green_column;
  logic [11:0]           green_row;
  logic [BEAT_FLAGS-1:0] green_flags;
  logic [1:0][15:0]      green_older;
  logic [1:0][15:0]      green_newer;

  aloe_green #(
    .DIRECTIONS (D)
  ) u_green (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .scan_en          (scan_en),
    .settings_active  (settings_active),
    .window_valid     (window_valid),
    .window           (window),
    .window_column    (window_column),
    .window_row       (window_row),
    .window_flags     (window_flags),
    .stab_out_valid   (stab_out_valid),
    .stab_out_code    (stab_out_code),
    .code_beat_valid  (code_beat_valid),
    .code_beat_column (code_beat_column),
    .code_beat_row    (code_beat_row),
    .code_beat_flags  (code_beat_flags),
    .green_next       (green_next),
    .green_valid      (green_valid),
    .green            (green),
    .green_column     (green_column),
    .green_row        (green_row),
    .green_flags      (green_flags)
  );

  aloe_green_buffer u_green_buffer (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .scan_en          (scan_en),
    .code_beat_valid  (code_beat_valid),
    .code_beat_column (code_beat_column),
    .code_beat_row    (code_beat_row),
    .code_beat_flags  (code_beat_flags),
    .green_next       (green_next),
    .green_valid      (green_valid),
    .green            (green),
    .green_column     (green_column),
    .green_row        (green_row),
    .older            (green_older),
    .newer            (green_newer)
  );

  // red and blue
  logic        rgb_beat_valid;
  logic [71:0] rgb_beat_data;
  logic        rgb_beat_sof;
  logic        rgb_beat_eol;
  logic        rgb_beat_last;

  aloe_color_difference #(
    .DIRECTIONS (D)
  ) u_color_difference (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .scan_en         (scan_en),
    .settings_active (settings_active),
    .window_valid    (window_valid),
    .window          (window),
    .window_codes    (window_codes),
    .green_valid     (green_valid),
    .green           (green),
    .green_row       (green_row),
    .green_flags     (green_flags),
    .older           (green_older),
    .newer           (green_newer),
    .rgb_beat_valid  (rgb_beat_valid),
    .rgb_beat_data   (rgb_beat_data),
    .rgb_beat_sof    (rgb_beat_sof),
    .rgb_beat_eol    (rgb_beat_eol),
    .rgb_beat_last   (rgb_beat_last)
  );

  // output
  aloe_output u_output (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .scan_en          (scan_en),
    .rgb_beat_valid   (rgb_beat_valid),
    .rgb_beat_data    (rgb_beat_data),
    .rgb_beat_sof     (rgb_beat_sof),
    .rgb_beat_eol     (rgb_beat_eol),
    .rgb_beat_last    (rgb_beat_last),
    .rgb_valid        (rgb_valid),
    .rgb_ready        (rgb_ready),
    .rgb_data         (rgb_data),
    .rgb_sof          (rgb_sof),
    .rgb_eol          (rgb_eol),
    .frame_drained    (frame_drained),
    .count_frame_done (count_frame_done)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
