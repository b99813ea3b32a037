module aloe_code_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // stabilized codes, with the column and row of the beat that brought them
  input  logic            code_valid,
  input  logic [10:0]     code_column,
  input  logic [11:0]     code_row,
  input  logic [1:0][3:0] code,

  // oldest word, written into its pair's code bits
  output logic            head_valid,
  output logic [1:0]      head_pair,
  output logic [8:0]      head_address,
  output logic [15:0]     head_codes,
  input  logic            head_pop,

  // word that the line buffer reads next
  input  logic            probe_valid,
  input  logic [1:0]      probe_pair,
  input  logic [8:0]      probe_address
);

  localparam int DEPTH = 4;

  // the even beat's codes wait for the odd beat of the same word
  logic       even_clk;
  logic [7:0] even_codes;
  logic       even_beat;
  logic       push;
  logic [1:0] push_pair;
  logic [8:0] push_address;
  logic [15:0] push_codes;

  // the centre is one column left of the beat, so an even beat column closes a word
  assign even_beat = code_valid && code_column[0];
  assign push      = code_valid && !code_column[0];

  aloe_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (even_beat),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_codes <= code;
  end

  assign push_pair    = code_row[1:0] - 2'd2;
  assign push_address = code_column[9:1] - 9'd1;
  assign push_codes   = {code, even_codes};

  // queue
  logic [DEPTH-1:0][26:0] entry;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [2:0]             count;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [26:0] value;

    aloe_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && tail == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {push_pair, push_address, push_codes};
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= 2'd0;
      tail  <= 2'd0;
      count <= 3'd0;
    end else begin
      head  <= head + 2'(head_pop);
      tail  <= tail + 2'(push);
      count <= count + 3'(push) - 3'(head_pop);
    end
  end

  assign head_valid = count != 3'd0;
  assign {head_pair, head_address, head_codes} = entry[head];

  // checks
  logic [DEPTH-1:0] entry_live;
  logic [DEPTH-1:0] entry_match;

  for (genvar i = 0; i < DEPTH; i++) begin : g_check
    assign entry_live[i]  = 3'(2'(i - int'(head))) < count;
    assign entry_match[i] = entry_live[i] && entry[i][26:16] == {probe_pair, probe_address};
  end

  // checked on the falling edge, which a random start reaches only after the reset has acted
  assert property (@(negedge clk) disable iff (!rst_n)
    !(push && !head_pop && count == 3'(DEPTH)));

  // codes of a row must be in the macros before the row three below reads them
  assert property (@(negedge clk) disable iff (!rst_n)
    !(probe_valid && (entry_match != '0 || (push && {push_pair, push_address} == {probe_pair, probe_address}))));

  assert property (@(negedge clk) disable iff (!rst_n) !(head_pop && !head_valid));

endmodule
