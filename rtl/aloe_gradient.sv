module aloe_gradient
  import aloe_dms_pkg::*;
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

  function automatic int base_of(int k);
    return (4 * k) / D;
  endfunction

  function automatic int weight1_of(int k);
    return (16 * ((4 * k) % D) + D) / (2 * D);
  endfunction

  // bit of the comparison of k with m, k < m
  function automatic int pair_of(int k, int m);
    return k * D - k * (k + 1) / 2 + m - k - 1;
  endfunction

  // same-colour pairs {row, column, row, column} of each basic gradient
  localparam int TERMS [4][5][4] = '{
    '{'{2, 0, 2, 2}, '{2, 2, 2, 4}, '{1, 1, 1, 3}, '{2, 1, 2, 3}, '{3, 1, 3, 3}},
    '{'{0, 0, 2, 2}, '{2, 2, 4, 4}, '{1, 1, 3, 3}, '{1, 0, 3, 2}, '{1, 2, 3, 4}},
    '{'{0, 2, 2, 2}, '{2, 2, 4, 2}, '{1, 1, 3, 1}, '{1, 2, 3, 2}, '{1, 3, 3, 3}},
    '{'{0, 4, 2, 2}, '{2, 2, 4, 0}, '{1, 3, 3, 1}, '{1, 4, 3, 2}, '{1, 2, 3, 0}}
  };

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

  // absolute differences
  logic [1:0][3:0][4:0][11:0] difference;

  always_ff @(posedge stage_clk[1]) begin
    for (int o = 0; o < 2; o++) begin
      for (int g = 0; g < 4; g++) begin
        for (int t = 0; t < 5; t++) begin
          logic [11:0] a;
          logic [11:0] b;
          a = window[TERMS[g][t][0]][TERMS[g][t][1] + o];
          b = window[TERMS[g][t][2]][TERMS[g][t][3] + o];
          difference[o][g][t] <= a > b ? a - b : b - a;
        end
      end
    end
  end

  // basic gradients
  logic [1:0][3:0][14:0] gradient;

  always_ff @(posedge stage_clk[2]) begin
    for (int o = 0; o < 2; o++) begin
      for (int g = 0; g < 4; g++) begin
        gradient[o][g] <= 15'(difference[o][g][0]) + 15'(difference[o][g][1]) +
                          15'(difference[o][g][2]) + 15'(difference[o][g][3]) +
                          15'(difference[o][g][4]);
      end
    end
  end

  // direction scores
  logic [1:0][D-1:0][17:0] score;

  for (genvar k = 0; k < D; k++) begin : g_score
    localparam int BASE    = base_of(k);
    localparam int WEIGHT1 = weight1_of(k);
    localparam int WEIGHT0 = 8 - WEIGHT1;

    always_ff @(posedge stage_clk[3]) begin
      for (int o = 0; o < 2; o++) begin
        score[o][k] <= 18'(WEIGHT0) * 18'(gradient[o][BASE]) +
                       18'(WEIGHT1) * 18'(gradient[o][(BASE + 1) % 4]);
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
