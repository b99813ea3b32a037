module aloe_line_buffer
  import aloe_dms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // beat from the input stage
  input  logic                  beat_valid,
  input  logic [23:0]           beat_data,
  input  logic [10:0]           beat_column,
  input  logic [11:0]           beat_row,
  input  logic [BEAT_FLAGS-1:0] beat_flags,

  // the same beat, one stage on
  output logic                  stage_valid,
  output logic [23:0]           stage_data,
  output logic [10:0]           stage_column,
  output logic [11:0]           stage_row,
  output logic [BEAT_FLAGS-1:0] stage_flags,

  // stored column of each pair for the staged beat, {pixel 1, pixel 0}
  output logic [3:0][31:0]      line_column,

  // stabilized codes
  input  logic                  code_valid,
  input  logic [10:0]           code_column,
  input  logic [11:0]           code_row,
  input  logic [1:0][3:0]       code
);

  localparam int PAIRS = 4;

  // schedule
  logic        read_next;
  logic [8:0]  read_address;
  logic        raw_write;
  logic [1:0]  raw_pair;
  logic [8:0]  raw_address;
  logic        head_valid;
  logic [1:0]  head_pair;
  logic [8:0]  head_address;
  logic [15:0] head_codes;
  logic        head_pop;

  // every pair reads the next word on even beats, and the first word of the next row at the border
  assign read_next    = beat_valid && ((!beat_column[0] && beat_flags[BEAT_AHEAD]) || beat_flags[BEAT_RIGHT]);
  assign read_address = beat_flags[BEAT_RIGHT] ? 9'd0 : beat_column[9:1] + 9'd1;

  // the odd beat completes a word of the new row, written over the oldest line
  assign raw_write   = beat_valid && beat_flags[BEAT_RAW] && beat_column[0];
  assign raw_pair    = beat_row[1:0];
  assign raw_address = beat_column[9:1];

  // codes go into their pair in any cycle without a read
  assign head_pop = head_valid && !read_next;

  aloe_code_queue u_code_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .code_valid    (code_valid),
    .code_column   (code_column),
    .code_row      (code_row),
    .code          (code),
    .head_valid    (head_valid),
    .head_pair     (head_pair),
    .head_address  (head_address),
    .head_codes    (head_codes),
    .head_pop      (head_pop),
    .probe_valid   (read_next),
    .probe_pair    (beat_row[1:0] + 2'(beat_flags[BEAT_RIGHT]) + 2'd1),
    .probe_address (read_address)
  );

  // even beat of the word being written
  logic        even_clk;
  logic [23:0] even_data;

  aloe_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (beat_valid && beat_flags[BEAT_RAW] && !beat_column[0]),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data <= beat_data;
  end

  // macro inputs, all from flops
  logic                   command_clk;
  logic                   macro_read;
  logic [PAIRS-1:0]       macro_write;
  logic [PAIRS-1:0][8:0]  macro_address;
  logic [PAIRS-1:0]       macro_full;
  logic [PAIRS-1:0][15:0] macro_codes;
  logic [47:0]            macro_raw;
  logic [PAIRS-1:0]       write_next;
  logic [PAIRS-1:0]       raw_here;

  for (genvar p = 0; p < PAIRS; p++) begin : g_write
    assign raw_here[p]   = raw_write && raw_pair == 2'(p);
    assign write_next[p] = raw_here[p] || (head_pop && head_pair == 2'(p));
  end

  aloe_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (read_next || write_next != '0),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read  <= 1'b0;
      macro_write <= '0;
    end else begin
      macro_read  <= read_next;
      macro_write <= write_next;
    end
  end

  always_ff @(posedge command_clk) begin
    macro_raw <= {beat_data, even_data};
    for (int p = 0; p < PAIRS; p++) begin
      macro_full[p] <= raw_here[p];
      if (read_next) begin
        macro_address[p] <= read_address;
      end else if (raw_here[p]) begin
        macro_address[p] <= raw_address;
      end else begin
        macro_address[p] <= head_address;
      end
      if (raw_here[p]) begin
        macro_codes[p] <= '0;
      end else begin
        macro_codes[p] <= head_codes;
      end
    end
  end

  // pairs and capture flops
  logic                   read_last;
  logic                   capture_clk;
  logic [PAIRS-1:0][63:0] read_data;
  logic [PAIRS-1:0][63:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= macro_read;
    end
  end

  aloe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_last),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [63:0] write_data;
    logic [63:0] write_mask;

    // pixel n is {code, raw} in bits 16n + 15 to 16n
    for (genvar n = 0; n < 4; n++) begin : g_pixel
      assign write_data[16 * n +: 16] = {macro_codes[p][4 * n +: 4], macro_raw[12 * n +: 12]};
      assign write_mask[16 * n +: 16] = {4'hf, {12{macro_full[p]}}};
    end

    aloe_sram_512x32 u_low (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (macro_read),
      .write      (macro_write[p]),
      .address    (macro_address[p]),
      .write_data (write_data[31:0]),
      .write_mask (write_mask[31:0]),
      .read_data  (read_data[p][31:0])
    );

    aloe_sram_512x32 u_high (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (macro_read),
      .write      (macro_write[p]),
      .address    (macro_address[p]),
      .write_data (write_data[63:32]),
      .write_mask (write_mask[63:32]),
      .read_data  (read_data[p][63:32])
    );

    always_ff @(posedge capture_clk) begin
      capture[p] <= read_data[p];
    end
  end

  // the next even read overwrites the capture, so the odd beat's half is held
  logic                   hold_clk;
  logic [PAIRS-1:0][31:0] hold;

  aloe_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (stage_valid && !stage_column[0]),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      hold[p] <= capture[p][63:32];
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_column
    assign line_column[p] = stage_column[0] ? hold[p] : capture[p][31:0];
  end

  // staged beat
  logic stage_clk;

  aloe_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_data   <= beat_data;
    stage_column <= beat_column;
    stage_row    <= beat_row;
    stage_flags  <= beat_flags;
  end

  // a code write never meets the raw write of the same pair
  // checked on the falling edge, which a random start reaches only after the reset has acted
  assert property (@(negedge clk) disable iff (!rst_n)
    !(raw_write && head_pop && head_pair == raw_pair));

endmodule
