module aloe_green
  import aloe_dms_pkg::*;
  import aloe_direction_pkg::*;
#(
  parameter int DIRECTIONS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  settings_t                  settings_active,

  // window of the centre beat
  input  logic                       window_valid,
  input  logic [4:0][5:0][11:0]      window,
  input  logic [10:0]                window_column,
  input  logic [11:0]                window_row,
  input  logic [BEAT_FLAGS-1:0]      window_flags,

  // stabilized codes
  input  logic                       stab_out_valid,
  input  logic [1:0][3:0]            stab_out_code,

  // beat that the codes belong to
  output logic                       code_beat_valid,
  output logic [10:0]                code_beat_column,
  output logic [11:0]                code_beat_row,
  output logic [BEAT_FLAGS-1:0]      code_beat_flags,
  output logic [1:0][15:0]           green_next,

  // green of the centre beat
  output logic                       green_valid,
  output logic [1:0][15:0]           green,
  output logic [10:0]                green_column,
  output logic [11:0]                green_row,
  output logic [BEAT_FLAGS-1:0]      green_flags
);

  localparam int D    = DIRECTIONS;
  localparam int LAST = GRADIENT_STAGES + STABILIZER_LATENCY;

  if (D != 4 && D != 8 && D != 12) begin : g_unsupported
    $error("aloe_green: DIRECTIONS = %0d has no candidate table, use 4, 8 or 12", D);
  end

  // candidate table field i of direction k
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int field(int k, int i);
    case (D)
      4:       return GREEN_4[k][i];
      8:       return GREEN_8[k][i];
      12:      return GREEN_12[k][i];
      default: return 0;
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // window sites 0 to 24 row by row; a site and its point reflection sum to 24
  function automatic int site_of(int dx, int dy);
    return 5 * (dy + 2) + dx + 2;
  endfunction

  function automatic int reflected(int site);
    return site < 12 ? site : 24 - site;
  endfunction

  function automatic bit used(int site);
    for (int k = 0; k < D; k++) begin
      for (int i = 0; i < 10; i += 5) begin
        if (reflected(site_of(field(k, i), field(k, i + 1))) == site ||
            reflected(site_of(field(k, i + 2), field(k, i + 3))) == site) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // index among the used pairs
  function automatic int slot_of(int site);
    int count;
    count = 0;
    for (int s = 0; s < site; s++) begin
      if (used(s)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int site_in(int slot);
    for (int s = 0; s < 12; s++) begin
      if (used(s) && slot_of(s) == slot) begin
        return s;
      end
    end
    return 0;
  endfunction

  localparam int SLOTS = slot_of(12);

  // value times weight, weight in 0 to 8
  function automatic logic [15:0] scaled(logic [12:0] value, int weight);
    logic [15:0] result;
    result = '0;
    for (int i = 0; i < 4; i++) begin
      if (weight[i]) begin
        result = result + (16'(value) << i);
      end
    end
    return result;
  endfunction

  // stage valids and gates
  logic [LAST:1] valid;
  logic [LAST:1] stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:1], window_valid};
    end
  end

  for (genvar s = 1; s <= LAST; s++) begin : g_gate
    aloe_clock_gate u_gate (
      .clk       (clk),
      .enable    (s == 1 ? window_valid : valid[s-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  logic [1:0] site_first;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      site_first[o] = (1'(o) ^ settings_active.bayer[0]) != (window_row[0] ^ settings_active.bayer[1]);
    end
  end

  // beat, carried alongside
  logic [LAST:1][10:0]           column;
  logic [LAST:1][11:0]           row;
  logic [LAST:1][BEAT_FLAGS-1:0] flags;
  logic [LAST:1][1:0][11:0]      centre;
  logic [LAST:1][1:0]            green_site;

  for (genvar s = 1; s <= LAST; s++) begin : g_beat
    logic [10:0]           column_value;
    logic [11:0]           row_value;
    logic [BEAT_FLAGS-1:0] flags_value;
    logic [1:0][11:0]      centre_value;
    logic [1:0]            site_value;

    if (s == 1) begin : g_first
      always_ff @(posedge stage_clk[s]) begin
        column_value <= window_column;
        row_value    <= window_row;
        flags_value  <= window_flags;
        centre_value <= window[2][3:2];
        site_value   <= site_first;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[s]) begin
        column_value <= column[s-1];
        row_value    <= row[s-1];
        flags_value  <= flags[s-1];
        centre_value <= centre[s-1];
        site_value   <= green_site[s-1];
      end
    end

    assign column[s]     = column_value;
    assign row[s]        = row_value;
    assign flags[s]      = flags_value;
    assign centre[s]     = centre_value;
    assign green_site[s] = site_value;
  end

  // sums of the used sites with their reflections, carried until the codes are near
  logic [LAST-1:1][SLOTS-1:0][1:0][12:0] pair;

  for (genvar n = 0; n < SLOTS; n++) begin : g_pair
    localparam int SITE = site_in(n);
    localparam int X    = SITE % 5;
    localparam int Y    = SITE / 5;

    for (genvar s = 1; s < LAST; s++) begin : g_stage
      logic [1:0][12:0] value;

      if (s == 1) begin : g_first
        always_ff @(posedge stage_clk[s]) begin
          for (int o = 0; o < 2; o++) begin
            value[o] <= {1'b0, window[Y][X + o]} + {1'b0, window[4 - Y][4 - X + o]};
          end
        end
      end else begin : g_next
        always_ff @(posedge stage_clk[s]) begin
          value <= pair[s-1][n];
        end
      end

      assign pair[s][n] = value;
    end
  end

  // candidate of every direction, clamped, ready when the codes arrive
  logic [1:0][D-1:0][15:0] candidate;

  for (genvar k = 0; k < D; k++) begin : g_candidate
    localparam int GREEN_A  = slot_of(reflected(site_of(field(k, 0), field(k, 1))));
    localparam int GREEN_B  = slot_of(reflected(site_of(field(k, 2), field(k, 3))));
    localparam int GREEN_F  = field(k, 4);
    localparam int COLOUR_A = slot_of(reflected(site_of(field(k, 5), field(k, 6))));
    localparam int COLOUR_B = slot_of(reflected(site_of(field(k, 7), field(k, 8))));
    localparam int COLOUR_F = field(k, 9);

    for (genvar o = 0; o < 2; o++) begin : g_pixel
      logic [15:0]        green_sum;
      logic [15:0]        colour_sum;
      logic signed [18:0] doubled;
      logic signed [17:0] value;

      // twice the candidate first, so that the one rounding is the final shift
      assign green_sum  = scaled(pair[LAST-1][GREEN_A][o], 8 - GREEN_F) +
                          scaled(pair[LAST-1][GREEN_B][o], GREEN_F);
      assign colour_sum = scaled(pair[LAST-1][COLOUR_A][o], 8 - COLOUR_F) +
                          scaled(pair[LAST-1][COLOUR_B][o], COLOUR_F);
      assign doubled    = $signed({2'b0, green_sum, 1'b0}) + $signed({3'b0, centre[LAST-1][o], 4'd0}) -
                          $signed({3'b0, colour_sum});
      assign value      = 18'(doubled >>> 1);

      always_ff @(posedge stage_clk[LAST]) begin
        if (value < 18'sd0) begin
          candidate[o][k] <= 16'd0;
        end else if (value > 18'sd65520) begin
          candidate[o][k] <= 16'd65520;
        end else begin
          candidate[o][k] <= 16'(value);
        end
      end
    end
  end

  // green along the stabilized code
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      green_next[o] = candidate[o][0];
      for (int k = 1; k < D; k++) begin
        if (stab_out_code[o] == 4'(k)) begin
          green_next[o] = candidate[o][k];
        end
      end
      if (green_site[LAST][o]) begin
        green_next[o] = {centre[LAST][o], 4'd0};
      end
    end
  end

  assign code_beat_valid  = valid[LAST];
  assign code_beat_column = column[LAST];
  assign code_beat_row    = row[LAST];
  assign code_beat_flags  = flags[LAST];

  logic green_clk;

  aloe_clock_gate u_green_gate (
    .clk       (clk),
    .enable    (valid[LAST]),
    .scan_en   (scan_en),
    .gated_clk (green_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      green_valid <= 1'b0;
    end else begin
      green_valid <= valid[LAST];
    end
  end

  always_ff @(posedge green_clk) begin
    green        <= green_next;
    green_column <= column[LAST];
    green_row    <= row[LAST];
    green_flags  <= flags[LAST];
  end

  // the stabilizer returns exactly the centre beats, in step with this pipeline
  // checked on the falling edge, which a random start reaches only after the reset has acted
  assert property (@(negedge clk) disable iff (!rst_n)
    stab_out_valid == (valid[LAST] && flags[LAST][BEAT_CENTRE]));

endmodule
