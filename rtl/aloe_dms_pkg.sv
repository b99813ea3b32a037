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

  localparam int SCORE_BITS = 18;
  localparam int CODE_BITS  = 4;

  // cycles from a stabilizer input beat to its codes
  localparam int STABILIZER_LATENCY = 4;

endpackage
