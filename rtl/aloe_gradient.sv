module aloe_gradient
  import aloe_dms_pkg::*;
  import aloe_direction_pkg::*;
#(
  parameter int DIRECTIONS = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // window of the centre beat
  input  logic                             window_valid,
  input  logic [4:0][5:0][11:0]            window,
  input  logic [10:0]                      window_column,
  input  logic [11:0]                      window_row,
  input  logic [BEAT_FLAGS-1:0]            window_flags,

  // scores and best direction of both pixels
  output logic                             stab_in_valid,
  output logic                             stab_in_first,
  output logic [9:0]                       stab_in_column,
  output logic [11:0]                      stab_in_row,
  output logic [1:0][DIRECTIONS-1:0][17:0] stab_in_score,
  output logic [1:0][3:0]                  stab_in_best
);

  localparam int D     = DIRECTIONS;
  localparam int PAIRS = D * (D - 1) / 2;

  if (D != 4 && D != 8 && D != 12) begin : g_unsupported
    $error("aloe_gradient: DIRECTIONS = %0d has no term table, use 4, 8 or 12", D);
  end

  if (TERMS != 9) begin : g_terms
    $error("aloe_gradient: the adder tree takes 9 terms, the tables give %0d", TERMS);
  end

  // term table field i of term t of direction k
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int field(int k, int t, int i);
    case (D)
      4:       return GRADIENT_4[k][t][i];
      8:       return GRADIENT_8[k][t][i];
      12:      return GRADIENT_12[k][t][i];
      default: return 0;
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // one weight and one kind of term per direction
  function automatic bit uniform(int k);
    for (int t = 1; t < TERMS; t++) begin
      if (field(k, t, 7) != field(k, 0, 7) || (field(k, t, 6) == 0) != (field(k, 0, 6) == 0)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // value times weight, weight in 0 to 8
  function automatic logic [14:0] scaled(logic [11:0] value, int weight);
    logic [14:0] result;
    result = '0;
    for (int i = 0; i < 4; i++) begin
      if (weight[i]) begin
        result = result + (15'(value) << i);
      end
    end
    return result;
  endfunction

  // bit of the comparison of k with m, k < m
  function automatic int pair_of(int k, int m);
    return k * D - k * (k + 1) / 2 + m - k - 1;
  endfunction

  logic [GRADIENT_STAGES:1] valid;
  logic [GRADIENT_STAGES:1] stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[GRADIENT_STAGES-1:1], window_valid && window_flags[BEAT_CENTRE]};
    end
  end

  for (genvar s = 1; s <= GRADIENT_STAGES; s++) begin : g_gate
    aloe_clock_gate u_gate (
      .clk       (clk),
      .enable    (s == 1 ? window_valid && window_flags[BEAT_CENTRE] : valid[s-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // beat position, carried alongside
  logic [GRADIENT_STAGES-1:1]       first;
  logic [GRADIENT_STAGES-1:1][9:0]  column;
  logic [GRADIENT_STAGES-1:1][11:0] row;

  always_ff @(posedge stage_clk[1]) begin
    first[1]  <= window_flags[BEAT_LEFT];
    column[1] <= 10'(window_column - 11'd1);
    row[1]    <= window_row - 12'd2;
  end

  for (genvar s = 2; s < GRADIENT_STAGES; s++) begin : g_position
    always_ff @(posedge stage_clk[s]) begin
      first[s]  <= first[s-1];
      column[s] <= column[s-1];
      row[s]    <= row[s-1];
    end
  end

  // direction scores
  logic [1:0][D-1:0][17:0] score;

  for (genvar k = 0; k < D; k++) begin : g_direction
    // two-site terms are 8 |p - a|, kept as |p - a| until the weight
    localparam bit ALIGNED   = field(k, 0, 6) == 0;
    localparam int WEIGHT    = field(k, 0, 7);
    localparam int WIDTH     = ALIGNED ? 12 : 15;
    localparam int SCALE     = ALIGNED ? 3 : 0;
    localparam int SUM_WIDTH = WIDTH + 4;
    localparam int PRODUCT   = SUM_WIDTH + SCALE + 6;

    if (!uniform(k)) begin : g_mixed
      $error("aloe_gradient: direction %0d mixes weights or term kinds", k);
    end

    // term magnitudes
    logic [1:0][TERMS-1:0][WIDTH-1:0] term;

    for (genvar t = 0; t < TERMS; t++) begin : g_term
      localparam int PX       = field(k, t, 0);
      localparam int PY       = field(k, t, 1);
      localparam int AX       = field(k, t, 2);
      localparam int AY       = field(k, t, 3);
      localparam int BX       = field(k, t, 4);
      localparam int BY       = field(k, t, 5);
      localparam int FRACTION = field(k, t, 6);

      for (genvar o = 0; o < 2; o++) begin : g_pixel
        logic [WIDTH-1:0] site;
        logic [WIDTH-1:0] point;

        if (ALIGNED) begin : g_pair
          assign site  = window[2 + PY][2 + PX + o];
          assign point = window[2 + AY][2 + AX + o];
        end else begin : g_interpolated
          assign site  = {window[2 + PY][2 + PX + o], 3'd0};
          assign point = scaled(window[2 + AY][2 + AX + o], 8 - FRACTION) +
                         scaled(window[2 + BY][2 + BX + o], FRACTION);
        end

        always_ff @(posedge stage_clk[1]) begin
          term[o][t] <= site > point ? site - point : point - site;
        end
      end
    end

    // sum of the magnitudes
    logic [1:0][SUM_WIDTH-1:0] sum;

    always_ff @(posedge stage_clk[2]) begin
      for (int o = 0; o < 2; o++) begin
        sum[o] <= SUM_WIDTH'(term[o][0]) + SUM_WIDTH'(term[o][1]) + SUM_WIDTH'(term[o][2]) +
                  SUM_WIDTH'(term[o][3]) + SUM_WIDTH'(term[o][4]) + SUM_WIDTH'(term[o][5]) +
                  SUM_WIDTH'(term[o][6]) + SUM_WIDTH'(term[o][7]) + SUM_WIDTH'(term[o][8]);
      end
    end

    // weight in 32nds as shifted copies, then the score's shift of 6
    for (genvar o = 0; o < 2; o++) begin : g_weight
      logic [PRODUCT-1:0] product;

      always_comb begin
        product = '0;
        for (int i = 0; i < 6; i++) begin
          if (WEIGHT[i]) begin
            product = product + (PRODUCT'(sum[o]) << (i + SCALE));
          end
        end
      end

      always_ff @(posedge stage_clk[3]) begin
        score[o][k] <= 18'(product >> 6);
      end
    end
  end

  // comparisons of every pair
  logic [1:0][D-1:0][17:0] score_held;
  logic [1:0][PAIRS-1:0]   lower;

  always_ff @(posedge stage_clk[4]) begin
    score_held <= score;
    for (int o = 0; o < 2; o++) begin
      for (int k = 0; k < D; k++) begin
        for (int m = k + 1; m < D; m++) begin
          lower[o][pair_of(k, m)] <= score[o][k] <= score[o][m];
        end
      end
    end
  end

  // lowest direction with the smallest score
  logic [1:0][3:0] best;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      best[o] = '0;
      for (int k = 0; k < D; k++) begin
        logic wins;
        wins = 1'b1;
        for (int m = 0; m < D; m++) begin
          if (m > k) begin
            wins = wins && lower[o][pair_of(k, m)];
          end else if (m < k) begin
            wins = wins && !lower[o][pair_of(m, k)];
          end
        end
        best[o] = best[o] | ({4{wins}} & 4'(k));
      end
    end
  end

  assign stab_in_valid = valid[GRADIENT_STAGES];

  always_ff @(posedge stage_clk[5]) begin
    stab_in_first  <= first[4];
    stab_in_column <= column[4];
    stab_in_row    <= row[4];
    stab_in_score  <= score_held;
    stab_in_best   <= best;
  end

endmodule
