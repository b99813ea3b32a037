module aloe_output
  import aloe_dms_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // rgb beat from the colour-difference unit
  input  logic        rgb_beat_valid,
  input  logic [71:0] rgb_beat_data,
  input  logic        rgb_beat_sof,
  input  logic        rgb_beat_eol,
  input  logic        rgb_beat_last,

  // rgb port
  output logic        rgb_valid,
  input  logic        rgb_ready,
  output logic [71:0] rgb_data,
  output logic        rgb_sof,
  output logic        rgb_eol,

  // to the input stage and the counters
  output logic        credit_return,
  output logic        frame_drained,
  output logic        count_frame_done
);

  localparam int DEPTH = OUTPUT_CREDITS;

  // queue, filled only while the output register is taken
  logic [DEPTH-1:0][74:0] entry;
  logic [4:0]             head;
  logic [4:0]             tail;
  logic [5:0]             count;
  logic                   push;
  logic                   pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [74:0] value;

    aloe_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && tail == 5'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {rgb_beat_last, rgb_beat_eol, rgb_beat_sof, rgb_beat_data};
    end

    assign entry[i] = value;
  end

  // output register, loaded whenever it is empty or its beat moves
  logic rgb_last;
  logic load;
  logic bypass;
  logic output_clk;

  assign load   = !rgb_valid || rgb_ready;
  assign pop    = load && count != 6'd0;
  assign bypass = load && count == 6'd0 && rgb_beat_valid;
  assign push   = rgb_beat_valid && !bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head             <= 5'd0;
      tail             <= 5'd0;
      count            <= 6'd0;
      rgb_valid        <= 1'b0;
      frame_drained    <= 1'b0;
      count_frame_done <= 1'b0;
    end else begin
      head             <= head + 5'(pop);
      tail             <= tail + 5'(push);
      count            <= count + 6'(push) - 6'(pop);
      frame_drained    <= rgb_beat_valid && rgb_beat_last;
      count_frame_done <= rgb_valid && rgb_ready && rgb_last;
      if (load) begin
        rgb_valid <= count != 6'd0 || rgb_beat_valid;
      end
    end
  end

  aloe_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (pop || bypass),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (pop) begin
      rgb_data <= entry[head][71:0];
    end else begin
      rgb_data <= rgb_beat_data;
    end
  end

  // the flags are reset so that no control output is unknown before the first beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rgb_sof  <= 1'b0;
      rgb_eol  <= 1'b0;
      rgb_last <= 1'b0;
    end else if (pop) begin
      {rgb_last, rgb_eol, rgb_sof} <= entry[head][74:72];
    end else if (bypass) begin
      {rgb_last, rgb_eol, rgb_sof} <= {rgb_beat_last, rgb_beat_eol, rgb_beat_sof};
    end
  end

  // every credit returns as its beat leaves the port
  assign credit_return = rgb_valid && rgb_ready;

  // credits bound the beats in flight, so the queue never overflows
  // checked on the falling edge, which a random start reaches only after the reset has acted
  assert property (@(negedge clk) disable iff (!rst_n)
    !(push && !pop && count == 6'(DEPTH)));

endmodule
