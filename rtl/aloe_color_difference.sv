module aloe_color_difference
  import aloe_dms_pkg::*;
#(
  parameter int DIRECTIONS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  settings_t                  settings_active,

  // raw rows and codes from the window
  input  logic                       window_valid,
  input  logic [4:0][5:0][11:0]      window,
  input  logic [5:0][3:0]            window_codes,

  // green stage
  input  logic                       green_valid,
  input  logic [1:0][15:0]           green,
  input  logic [11:0]                green_row,
  input  logic [BEAT_FLAGS-1:0]      green_flags,
  input  logic [1:0][15:0]           older,
  input  logic [1:0][15:0]           newer,

  // rgb beat
  output logic                       rgb_beat_valid,
  output logic [71:0]                rgb_beat_data,
  output logic                       rgb_beat_sof,
  output logic                       rgb_beat_eol,
  output logic                       rgb_beat_last
);

  localparam int D     = DIRECTIONS;
  localparam int CARRY = GRADIENT_STAGES + STABILIZER_LATENCY + 1;

  function automatic logic [1:0] nearest_of(logic [3:0] code);
    int k;
    k = int'(code);
    if (k >= D) begin
      return 2'd0;
    end
    return 2'(((8 * k + D) / (2 * D)) % 4);
  endfunction

  function automatic logic [11:0] round_out(logic signed [18:0] value);
    logic signed [18:0] rounded;
    rounded = (value + 19'sd8) >>> 4;
    if (rounded < 19'sd0) begin
      return 12'd0;
    end else if (rounded > 19'sd4095) begin
      return 12'd4095;
    end
    return 12'(rounded);
  endfunction

  // raw column and codes, carried down to the green stage
  logic [CARRY-1:1]                valid;
  logic [CARRY:1]                  carry_clk;
  logic [CARRY:1][2:0][1:0][11:0]  carried_raw;
  logic [CARRY:1][1:0][3:0]        carried_codes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[CARRY-2:1], window_valid};
    end
  end

  for (genvar s = 1; s <= CARRY; s++) begin : g_carry
    aloe_clock_gate u_gate (
      .clk       (clk),
      .enable    (s == 1 ? window_valid : valid[s-1]),
      .scan_en   (scan_en),
      .gated_clk (carry_clk[s])
    );

    logic [2:0][1:0][11:0] raw;
    logic [1:0][3:0]       codes;

    if (s == 1) begin : g_first
      always_ff @(posedge carry_clk[s]) begin
        raw   <= {window[2][3:2], window[1][3:2], window[0][3:2]};
        codes <= window_codes[1:0];
      end
    end else begin : g_next
      always_ff @(posedge carry_clk[s]) begin
        raw   <= carried_raw[s-1];
        codes <= carried_codes[s-1];
      end
    end

    assign carried_raw[s]   = raw;
    assign carried_codes[s] = codes;
  end

  // two columns of history for every row
  logic                       history_clk;
  logic [1:0][2:0][1:0][11:0] raw_history;
  logic [1:0][2:0][1:0][15:0] green_history;
  logic [2:0][1:0][11:0]      raw_current;
  logic [2:0][1:0][15:0]      green_current;

  // green rows above, at and below the output row, mirrored at the top and bottom
  assign green_current[0] = green_flags[BEAT_TOP3] ? green : older;
  assign green_current[1] = newer;
  assign green_current[2] = green_flags[BEAT_FLUSH2] ? older : green;
  assign raw_current      = carried_raw[CARRY];

  aloe_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (green_valid),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    raw_history[1]   <= raw_history[0];
    raw_history[0]   <= raw_current;
    green_history[1] <= green_history[0];
    green_history[0] <= green_current;
  end

  // four pixels a row around the output beat: left neighbour, even, odd, right neighbour
  logic [2:0][3:0][11:0] raw_pixel;
  logic [2:0][3:0][15:0] green_pixel;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      raw_pixel[j][0]   = raw_history[1][j][1];
      raw_pixel[j][1]   = raw_history[0][j][0];
      raw_pixel[j][2]   = raw_history[0][j][1];
      raw_pixel[j][3]   = raw_current[j][0];
      green_pixel[j][0] = green_history[1][j][1];
      green_pixel[j][1] = green_history[0][j][0];
      green_pixel[j][2] = green_history[0][j][1];
      green_pixel[j][3] = green_current[j][0];
      if (green_flags[BEAT_OUT_LEFT]) begin
        raw_pixel[j][0]   = raw_pixel[j][2];
        green_pixel[j][0] = green_pixel[j][2];
      end
      if (green_flags[BEAT_OUT_RIGHT]) begin
        raw_pixel[j][3]   = raw_pixel[j][1];
        green_pixel[j][3] = green_pixel[j][1];
      end
    end
  end

  // stage valids and gates
  logic [3:1] stage_valid;
  logic [3:1] stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], green_valid && green_flags[BEAT_OUTPUT]};
    end
  end

  for (genvar s = 1; s <= 3; s++) begin : g_gate
    aloe_clock_gate u_gate (
      .clk       (clk),
      .enable    (s == 1 ? green_valid && green_flags[BEAT_OUTPUT] : stage_valid[s-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // colour differences
  logic [2:0][3:0][17:0] difference;
  logic [1:0][15:0]      centre_green;
  logic [1:0][11:0]      centre_raw;
  logic [1:0][1:0]       nearest;
  logic [1:0]            red_site;
  logic [1:0]            blue_site;
  logic                  red_row;
  logic [3:1]            sof;
  logic [3:1]            eol;
  logic [3:1]            last;

  always_ff @(posedge stage_clk[1]) begin
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 4; i++) begin
        difference[j][i] <= 18'({raw_pixel[j][i], 4'd0}) - 18'(green_pixel[j][i]);
      end
    end
    for (int o = 0; o < 2; o++) begin
      logic u;
      logic v;
      u = 1'(o) ^ settings_active.bayer[0];
      v = !green_row[0] ^ settings_active.bayer[1];
      centre_green[o] <= green_pixel[1][o + 1];
      centre_raw[o]   <= raw_pixel[1][o + 1];
      nearest[o]      <= nearest_of(carried_codes[CARRY][o]);
      red_site[o]     <= !u && !v;
      blue_site[o]    <= u && v;
    end
    red_row <= !green_row[0] == settings_active.bayer[1];
    sof[1]  <= green_flags[BEAT_TOP3] && green_flags[BEAT_OUT_LEFT];
    eol[1]  <= green_flags[BEAT_OUT_RIGHT];
    last[1] <= green_flags[BEAT_FLUSH2] && green_flags[BEAT_OUT_RIGHT];
  end

  // averages of the neighbours' differences for red and for blue
  logic [1:0][17:0] average_red;
  logic [1:0][17:0] average_blue;
  logic [1:0][15:0] centre_green_held;
  logic [1:0][11:0] centre_raw_held;
  logic [1:0]       red_native;
  logic [1:0]       blue_native;

  always_ff @(posedge stage_clk[2]) begin
    for (int o = 0; o < 2; o++) begin
      logic signed [19:0] falling;
      logic signed [19:0] rising;
      logic signed [19:0] across;
      logic signed [19:0] down;
      logic signed [19:0] all_four;
      logic signed [17:0] diagonal;
      falling  = 20'($signed(difference[0][o])) + 20'($signed(difference[2][o + 2]));
      rising   = 20'($signed(difference[0][o + 2])) + 20'($signed(difference[2][o]));
      across   = 20'($signed(difference[1][o])) + 20'($signed(difference[1][o + 2]));
      down     = 20'($signed(difference[0][o + 1])) + 20'($signed(difference[2][o + 1]));
      all_four = 20'($signed(difference[0][o])) + 20'($signed(difference[2][o + 2])) +
                 20'($signed(difference[0][o + 2])) + 20'($signed(difference[2][o]));
      case (nearest[o])
        2'd1: diagonal = 18'(falling >>> 1);
        2'd3: diagonal = 18'(rising >>> 1);
        default: diagonal = 18'(all_four >>> 2);
      endcase
      // at a red or blue site only the other colour's average is used
      if (red_site[o] || blue_site[o]) begin
        average_red[o]  <= diagonal;
        average_blue[o] <= diagonal;
      end else if (red_row) begin
        average_red[o]  <= 18'(across >>> 1);
        average_blue[o] <= 18'(down >>> 1);
      end else begin
        average_red[o]  <= 18'(down >>> 1);
        average_blue[o] <= 18'(across >>> 1);
      end
    end
    centre_green_held <= centre_green;
    centre_raw_held   <= centre_raw;
    red_native        <= red_site;
    blue_native       <= blue_site;
    sof[2]            <= sof[1];
    eol[2]            <= eol[1];
    last[2]           <= last[1];
  end

  // rounding back to 12 bits
  logic [1:0][35:0] pixel;

  always_ff @(posedge stage_clk[3]) begin
    for (int o = 0; o < 2; o++) begin
      logic signed [18:0] base;
      base = 19'(centre_green_held[o]);
      pixel[o][23:12] <= 12'((centre_green_held[o] + 16'd8) >> 4);
      if (red_native[o]) begin
        pixel[o][35:24] <= centre_raw_held[o];
      end else begin
        pixel[o][35:24] <= round_out(base + 19'($signed(average_red[o])));
      end
      if (blue_native[o]) begin
        pixel[o][11:0] <= centre_raw_held[o];
      end else begin
        pixel[o][11:0] <= round_out(base + 19'($signed(average_blue[o])));
      end
    end
    sof[3]  <= sof[2];
    eol[3]  <= eol[2];
    last[3] <= last[2];
  end

  assign rgb_beat_valid = stage_valid[3];
  assign rgb_beat_data  = pixel;
  assign rgb_beat_sof   = sof[3];
  assign rgb_beat_eol   = eol[3];
  assign rgb_beat_last  = last[3];

endmodule
