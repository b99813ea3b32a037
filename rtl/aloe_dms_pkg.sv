package aloe_dms_pkg;

  // settings word, register domain to pixel domain
  typedef struct packed {
    logic [15:0] t_left;
    logic [15:0] t_map;
    logic [11:0] height;
    logic [11:0] width;
    logic [1:0]  bayer;
    logic        map_out_en;
    logic        left_en;
    logic        map_en;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    t_left:     16'd32,
    t_map:      16'd64,
    height:     12'd1080,
    width:      12'd1920,
    bayer:      2'd0,
    map_out_en: 1'b1,
    left_en:    1'b1,
    map_en:     1'b1
  };

  // cycles from a stabilizer input beat to its codes
  localparam int STABILIZER_LATENCY = 4;

  localparam int GRADIENT_STAGES = 5;
  localparam int OUTPUT_CREDITS  = 32;

  // beat flags, set by the input stage and carried down the pipeline
  localparam int BEAT_RAW        = 0;
  localparam int BEAT_CENTRE     = 1;
  localparam int BEAT_OUTPUT     = 2;
  localparam int BEAT_LEFT       = 3;
  localparam int BEAT_RIGHT      = 4;
  localparam int BEAT_OUT_LEFT   = 5;
  localparam int BEAT_OUT_RIGHT  = 6;
  localparam int BEAT_AHEAD      = 7;
  localparam int BEAT_TOP2       = 8;
  localparam int BEAT_TOP3       = 9;
  localparam int BEAT_FLUSH0     = 10;
  localparam int BEAT_FLUSH1     = 11;
  localparam int BEAT_FLUSH2     = 12;
  localparam int BEAT_FLAGS      = 13;

endpackage
