module aloe_green
  import aloe_dms_pkg::*;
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

  function automatic int base_of(int k);
    return (4 * k) / D;
  endfunction

  function automatic int weight1_of(int k);
    return (16 * ((4 * k) % D) + D) / (2 * D);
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

  // hamilton-adams estimates, in units of 1/16
  logic [1:0][17:0] horizontal_first;
  logic [1:0][17:0] vertical_first;
  logic [1:0]       site_first;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      horizontal_first[o] = 18'({window[2][1 + o], 3'd0}) + 18'({window[2][3 + o], 3'd0}) +
                            18'({window[2][2 + o], 3'd0}) - 18'({window[2][0 + o], 2'd0}) -
                            18'({window[2][4 + o], 2'd0});
      vertical_first[o]   = 18'({window[1][2 + o], 3'd0}) + 18'({window[3][2 + o], 3'd0}) +
                            18'({window[2][2 + o], 3'd0}) - 18'({window[0][2 + o], 2'd0}) -
                            18'({window[4][2 + o], 2'd0});
      site_first[o]       = (1'(o) ^ settings_active.bayer[0]) != (window_row[0] ^ settings_active.bayer[1]);
    end
  end

  // beat and estimates, carried alongside
  logic [LAST:1][10:0]           column;
  logic [LAST:1][11:0]           row;
  logic [LAST:1][BEAT_FLAGS-1:0] flags;
  logic [LAST:1][1:0][11:0]      centre;
  logic [LAST:1][1:0]            green_site;
  logic [LAST-1:1][1:0][17:0]    horizontal;
  logic [LAST-1:1][1:0][17:0]    vertical;
  logic [LAST-1:2][1:0][17:0]    diagonal;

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

  for (genvar s = 1; s < LAST; s++) begin : g_estimate
    logic [1:0][17:0] horizontal_value;
    logic [1:0][17:0] vertical_value;

    if (s == 1) begin : g_first
      always_ff @(posedge stage_clk[s]) begin
        horizontal_value <= horizontal_first;
        vertical_value   <= vertical_first;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[s]) begin
        horizontal_value <= horizontal[s-1];
        vertical_value   <= vertical[s-1];
      end
    end

    assign horizontal[s] = horizontal_value;
    assign vertical[s]   = vertical_value;
  end

  for (genvar s = 2; s < LAST; s++) begin : g_diagonal
    logic [1:0][17:0] diagonal_value;

    if (s == 2) begin : g_first
      always_ff @(posedge stage_clk[s]) begin
        for (int o = 0; o < 2; o++) begin
          diagonal_value[o] <= 18'(($signed({horizontal[1][o][17], horizontal[1][o]}) +
                                    $signed({vertical[1][o][17], vertical[1][o]})) >>> 1);
        end
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[s]) begin
        diagonal_value <= diagonal[s-1];
      end
    end

    assign diagonal[s] = diagonal_value;
  end

  // candidate of every direction, clamped, ready when the codes arrive
  logic [1:0][D-1:0][15:0] candidate;

  for (genvar k = 0; k < D; k++) begin : g_candidate
    localparam int BASE    = base_of(k);
    localparam int WEIGHT1 = weight1_of(k);
    localparam int WEIGHT0 = 8 - WEIGHT1;

    for (genvar o = 0; o < 2; o++) begin : g_pixel
      logic signed [17:0] estimate [5];
      logic signed [22:0] blend;
      logic signed [19:0] value;

      assign estimate[0] = $signed(horizontal[LAST-1][o]);
      assign estimate[1] = $signed(diagonal[LAST-1][o]);
      assign estimate[2] = $signed(vertical[LAST-1][o]);
      assign estimate[3] = $signed(diagonal[LAST-1][o]);
      assign estimate[4] = $signed(horizontal[LAST-1][o]);

      assign blend = 23'sd0 + 23'(WEIGHT0) * 23'(estimate[BASE]) + 23'(WEIGHT1) * 23'(estimate[BASE + 1]);
      assign value = 20'(blend >>> 3);

      always_ff @(posedge stage_clk[LAST]) begin
        if (value < 20'sd0) begin
          candidate[o][k] <= 16'd0;
        end else if (value > 20'sd65520) begin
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
