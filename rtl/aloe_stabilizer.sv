module aloe_stabilizer
  import aloe_dms_pkg::*;
#(
  parameter int DIRECTIONS = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t                        settings_active,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                             stab_in_valid,
  input  logic                             stab_in_first,
  input  logic [1:0][DIRECTIONS-1:0][17:0] stab_in_score,
  input  logic [1:0][3:0]                  stab_in_best,

  // previous map code, one cycle after the beat
  input  logic [1:0][3:0]                  map_code,
  input  logic                             map_present,

  output logic                             stab_out_valid,
  output logic [1:0][3:0]                  stab_out_code
);

  logic                             stage1_valid;
  logic                             stage2_valid;
  logic                             stage3_valid;
  logic                             stage1_clk;
  logic                             stage2_clk;
  logic                             stage3_clk;
  logic                             output_clk;

  logic [1:0][15:0][17:0]           score_padded;
  logic [1:0][17:0]                 best_score;
  logic [1:0][18:0]                 map_limit;
  logic [1:0][18:0]                 best_left_limit;
  logic [1:0][DIRECTIONS-1:0]       keep_best;

  logic [1:0][DIRECTIONS-1:0][17:0] stage1_score;
  logic [1:0][18:0]                 stage1_map_limit;
  logic [1:0][DIRECTIONS-1:0]       stage1_keep_best;
  logic [1:0][3:0]                  stage1_best;
  logic                             stage1_first;

  logic [1:0][15:0][17:0]           stage1_score_padded;
  logic [1:0][17:0]                 map_score;
  logic [1:0][18:0]                 map_left_limit;
  logic [1:0]                       map_usable;
  logic [1:0]                       use_map;
  logic [1:0][DIRECTIONS-1:0]       keep_map;

  logic [1:0][DIRECTIONS-1:0]       stage2_keep_map;
  logic [1:0][DIRECTIONS-1:0]       stage2_keep_best;
  logic [1:0]                       stage2_use_map;
  logic [1:0][3:0]                  stage2_map_code;
  logic [1:0][3:0]                  stage2_best;
  logic                             stage2_first;

  logic [1:0][3:0]                  start_code;
  logic [1:0][DIRECTIONS-1:0][3:0]  next_table;

  logic [1:0][DIRECTIONS-1:0][3:0]  stage3_table;
  logic [3:0]                       stage3_start;
  logic                             stage3_first;
  logic [1:0][15:0][3:0]            table_padded;

  logic [3:0]                       even_code;
  logic [3:0]                       odd_code;

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid   <= 1'b0;
      stage2_valid   <= 1'b0;
      stage3_valid   <= 1'b0;
      stab_out_valid <= 1'b0;
    end else begin
      stage1_valid   <= stab_in_valid;
      stage2_valid   <= stage1_valid;
      stage3_valid   <= stage2_valid;
      stab_out_valid <= stage3_valid;
    end
  end

  aloe_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (stab_in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  aloe_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  aloe_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  aloe_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // stage 0: limits around the best score
  always_comb begin
    score_padded = '0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < DIRECTIONS; k++) begin
        score_padded[p][k] = stab_in_score[p][k];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      best_score[p] = score_padded[p][stab_in_best[p]];
      map_limit[p] = {1'b0, best_score[p]} + {3'b000, settings_active.t_map};
      best_left_limit[p] = {1'b0, best_score[p]} + {3'b000, settings_active.t_left};
      for (int l = 0; l < DIRECTIONS; l++) begin
        keep_best[p][l] = {1'b0, stab_in_score[p][l]} <= best_left_limit[p];
      end
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_score     <= stab_in_score;
    stage1_map_limit <= map_limit;
    stage1_keep_best <= keep_best;
    stage1_best      <= stab_in_best;
    stage1_first     <= stab_in_first;
  end

  // stage 1: map step
  always_comb begin
    stage1_score_padded = '0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < DIRECTIONS; k++) begin
        stage1_score_padded[p][k] = stage1_score[p][k];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      map_score[p] = stage1_score_padded[p][map_code[p]];
      map_usable[p] = settings_active.map_en && map_present && ({1'b0, map_code[p]} < 5'(DIRECTIONS));
      use_map[p] = map_usable[p] && ({1'b0, map_score[p]} <= stage1_map_limit[p]);
      map_left_limit[p] = {1'b0, map_score[p]} + {3'b000, settings_active.t_left};
      for (int l = 0; l < DIRECTIONS; l++) begin
        keep_map[p][l] = {1'b0, stage1_score[p][l]} <= map_left_limit[p];
      end
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_keep_map  <= keep_map;
    stage2_keep_best <= stage1_keep_best;
    stage2_use_map   <= use_map;
    stage2_map_code  <= map_code;
    stage2_best      <= stage1_best;
    stage2_first     <= stage1_first;
  end

  // stage 2: next-direction table for every left code
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      start_code[p] = stage2_use_map[p] ? stage2_map_code[p] : stage2_best[p];
      for (int l = 0; l < DIRECTIONS; l++) begin
        if (settings_active.left_en && (stage2_use_map[p] ? stage2_keep_map[p][l] : stage2_keep_best[p][l])) begin
          next_table[p][l] = 4'(l);
        end else begin
          next_table[p][l] = start_code[p];
        end
      end
    end
  end

  always_ff @(posedge stage3_clk) begin
    stage3_table <= next_table;
    stage3_start <= start_code[0];
    stage3_first <= stage2_first;
  end

  // stage 3: left step, even pixel then odd pixel
  always_comb begin
    table_padded = '0;
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < DIRECTIONS; l++) begin
        table_padded[p][l] = stage3_table[p][l];
      end
    end
  end

  assign even_code = stage3_first ? stage3_start : table_padded[0][stab_out_code[1]];
  assign odd_code  = table_padded[1][even_code];

  always_ff @(posedge output_clk) begin
    stab_out_code[0] <= even_code;
    stab_out_code[1] <= odd_code;
  end

endmodule
