module aloe_window
  import aloe_dms_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // beat and stored columns from the line buffer
  input  logic                       stage_valid,
  input  logic [23:0]                stage_data,
  input  logic [10:0]                stage_column,
  input  logic [11:0]                stage_row,
  input  logic [BEAT_FLAGS-1:0]      stage_flags,
  input  logic [3:0][31:0]           line_column,

  // five rows of six pixels, centre beat in columns 2 and 3
  output logic                       window_valid,
  output logic [4:0][5:0][11:0]      window,
  output logic [5:0][3:0]            window_codes,
  output logic [10:0]                window_column,
  output logic [11:0]                window_row,
  output logic [BEAT_FLAGS-1:0]      window_flags
);

  // source of each window row: 0 to 3 are the stored lines from oldest to newest, 4 is the live row
  logic [4:0][2:0] source;

  always_comb begin
    if (stage_flags[BEAT_TOP2]) begin
      source = {3'd4, 3'd3, 3'd2, 3'd3, 3'd4};
    end else if (stage_flags[BEAT_TOP3]) begin
      source = {3'd4, 3'd3, 3'd2, 3'd1, 3'd2};
    end else if (stage_flags[BEAT_FLUSH0]) begin
      source = {3'd2, 3'd3, 3'd2, 3'd1, 3'd0};
    end else if (stage_flags[BEAT_FLUSH1]) begin
      source = {3'd0, 3'd1, 3'd2, 3'd1, 3'd0};
    end else if (stage_flags[BEAT_FLUSH2]) begin
      source = {3'd2, 3'd3, 3'd0, 3'd1, 3'd0};
    end else begin
      source = {3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
    end
  end

  // new column of each row, {code, raw} for both pixels
  logic [4:0][1:0][15:0] incoming;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      if (source[j] == 3'd4) begin
        incoming[j] = {4'd0, stage_data[23:12], 4'd0, stage_data[11:0]};
      end else begin
        incoming[j] = line_column[2'(stage_row[1:0] + source[j][1:0])];
      end
    end
  end

  // shift, with the mirrored column at either edge
  logic [4:0][5:0][11:0] window_next;
  logic [5:0][3:0]       codes_next;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      window_next[j][0] = window[j][2];
      window_next[j][1] = window[j][3];
      window_next[j][2] = window[j][4];
      window_next[j][3] = window[j][5];
      window_next[j][4] = incoming[j][0][11:0];
      window_next[j][5] = incoming[j][1][11:0];
      if (stage_flags[BEAT_LEFT]) begin
        window_next[j][0] = incoming[j][0][11:0];
        window_next[j][1] = window[j][5];
      end
      if (stage_flags[BEAT_RIGHT]) begin
        window_next[j][4] = window[j][4];
        window_next[j][5] = window[j][3];
      end
    end
    codes_next = {incoming[1][1][15:12], incoming[1][0][15:12], window_codes[5:2]};
  end

  logic window_clk;

  aloe_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= stage_valid;
    end
  end

  always_ff @(posedge window_clk) begin
    window        <= window_next;
    window_codes  <= codes_next;
    window_column <= stage_column;
    window_row    <= stage_row;
    window_flags  <= stage_flags;
  end

endmodule
