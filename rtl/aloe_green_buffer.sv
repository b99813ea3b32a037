module aloe_green_buffer
  import aloe_dms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // beat whose green is being formed
  input  logic                  code_beat_valid,
  input  logic [10:0]           code_beat_column,
  input  logic [11:0]           code_beat_row,
  input  logic [BEAT_FLAGS-1:0] code_beat_flags,
  input  logic [1:0][15:0]      green_next,

  // green stage, holding the beat before it
  input  logic                  green_valid,
  input  logic [1:0][15:0]      green,
  input  logic [10:0]           green_column,
  input  logic [11:0]           green_row,

  // the two stored green lines at the green stage's column, {pixel 1, pixel 0}
  output logic [1:0][15:0]      older,
  output logic [1:0][15:0]      newer
);

  localparam int PAIRS = 2;

  // the centre column is one less than the beat column, so reads fall on odd beat columns
  logic       read_next;
  logic [8:0] read_address;
  logic       write_next;
  logic [8:0] write_address;
  logic       write_pair;

  assign read_next = code_beat_valid &&
                     ((code_beat_column[0] && code_beat_flags[BEAT_AHEAD]) || code_beat_flags[BEAT_OUT_RIGHT]);
  assign read_address = code_beat_flags[BEAT_OUT_RIGHT] ? 9'd0 : code_beat_column[9:1] + 9'd1;

  assign write_next    = code_beat_valid && code_beat_flags[BEAT_CENTRE] && !code_beat_column[0];
  assign write_address = code_beat_column[9:1] - 9'd1;
  assign write_pair    = code_beat_row[0];

  // macro inputs, all from flops
  logic             command_clk;
  logic             macro_read;
  logic [PAIRS-1:0] macro_write;
  logic [8:0]       macro_address;
  logic [63:0]      macro_data;

  aloe_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (read_next || write_next),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read  <= 1'b0;
      macro_write <= '0;
    end else begin
      macro_read  <= read_next;
      macro_write <= {write_next && write_pair, write_next && !write_pair};
    end
  end

  always_ff @(posedge command_clk) begin
    macro_address <= read_next ? read_address : write_address;
    macro_data    <= {green_next, green};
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
    aloe_sram_512x32 u_low (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (macro_read),
      .write      (macro_write[p]),
      .address    (macro_address),
      .write_data (macro_data[31:0]),
      .write_mask ('1),
      .read_data  (read_data[p][31:0])
    );

    aloe_sram_512x32 u_high (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (macro_read),
      .write      (macro_write[p]),
      .address    (macro_address),
      .write_data (macro_data[63:32]),
      .write_mask ('1),
      .read_data  (read_data[p][63:32])
    );

    always_ff @(posedge capture_clk) begin
      capture[p] <= read_data[p];
    end
  end

  // the next read overwrites the capture, so the odd column's half is held
  logic                   hold_clk;
  logic [PAIRS-1:0][31:0] hold;
  logic [PAIRS-1:0][31:0] column;

  aloe_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (green_valid && green_column[0]),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      hold[p] <= capture[p][63:32];
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_column
    assign column[p] = green_column[0] ? capture[p][31:0] : hold[p];
  end

  // the line two rows up shares the pair that the current row is written into
  assign older = green_row[0] ? column[1] : column[0];
  assign newer = green_row[0] ? column[0] : column[1];

endmodule
