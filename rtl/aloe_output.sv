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
  output logic        frame_drained,
  output logic        count_frame_done
);

  localparam int DEPTH = OUTPUT_CREDITS;

  // queue
  logic [DEPTH-1:0][74:0] entry;
  logic [4:0]             head;
  logic [4:0]             tail;
  logic [5:0]             count;

  // Every arriving beat is written at tail, so that no entry gate waits for rgb_ready. A beat that
  // bypasses the queue leaves tail in place, and its copy in the free slot is never read.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [74:0] value;

    aloe_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (rgb_beat_valid && tail == 5'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {rgb_beat_last, rgb_beat_eol, rgb_beat_sof, rgb_beat_data};
    end

    assign entry[i] = value;
  end

  // output register, loaded whenever it is empty or its beat moves
  // rgb_ready arrives late in the cycle, so it drives only the last select of each register here
  // and in the input stage's credits. The next values for the ready high and for it low are kept
  // as nets, so that synthesis cannot merge the select into the logic behind it.
  logic                   rgb_last;
  logic                   queued;
  logic                   pop_stalled;
  logic                   push_ready;
  logic                   push_stalled;
  (* keep *) logic        waiting;
  (* keep *) logic        valid_stalled;
  (* keep *) logic        done_ready;
  (* keep *) logic [4:0]  head_ready;
  (* keep *) logic [4:0]  head_stalled;
  (* keep *) logic [4:0]  tail_ready;
  (* keep *) logic [4:0]  tail_stalled;
  (* keep *) logic [5:0]  count_ready;
  (* keep *) logic [5:0]  count_stalled;
  (* keep *) logic [71:0] data_next;
  (* keep *) logic [71:0] data_held;
  (* keep *) logic [2:0]  flags_next;
  (* keep *) logic [2:0]  flags_held;
  logic                   output_clk;

  assign queued        = count != 6'd0;
  assign waiting       = queued || rgb_beat_valid;
  assign pop_stalled   = !rgb_valid && queued;
  assign push_ready    = rgb_beat_valid && queued;
  assign push_stalled  = rgb_beat_valid && (rgb_valid || queued);

  assign head_ready    = head + 5'(queued);
  assign head_stalled  = head + 5'(pop_stalled);
  assign tail_ready    = tail + 5'(push_ready);
  assign tail_stalled  = tail + 5'(push_stalled);
  assign count_ready   = count + 6'(push_ready) - 6'(queued);
  assign count_stalled = count + 6'(push_stalled) - 6'(pop_stalled);
  assign valid_stalled = rgb_valid || waiting;
  assign done_ready    = rgb_valid && rgb_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head             <= 5'd0;
      tail             <= 5'd0;
      count            <= 6'd0;
      rgb_valid        <= 1'b0;
      frame_drained    <= 1'b0;
      count_frame_done <= 1'b0;
    end else begin
      head             <= rgb_ready ? head_ready : head_stalled;
      tail             <= rgb_ready ? tail_ready : tail_stalled;
      count            <= rgb_ready ? count_ready : count_stalled;
      rgb_valid        <= rgb_ready ? waiting : valid_stalled;
      frame_drained    <= rgb_beat_valid && rgb_beat_last;
      count_frame_done <= rgb_ready ? done_ready : 1'b0;
    end
  end

  // data, held by the ready's select while a beat waits at the port
  assign data_next = queued ? entry[head][71:0] : rgb_beat_data;
  assign data_held = rgb_valid ? rgb_data : data_next;

  aloe_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (waiting),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rgb_data <= rgb_ready ? data_next : data_held;
  end

  // flags
  always_comb begin
    if (queued) begin
      flags_next = entry[head][74:72];
    end else if (rgb_beat_valid) begin
      flags_next = {rgb_beat_last, rgb_beat_eol, rgb_beat_sof};
    end else begin
      flags_next = {rgb_last, rgb_eol, rgb_sof};
    end
  end

  assign flags_held = rgb_valid ? {rgb_last, rgb_eol, rgb_sof} : flags_next;

  // the flags are reset so that no control output is unknown before the first beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rgb_sof  <= 1'b0;
      rgb_eol  <= 1'b0;
      rgb_last <= 1'b0;
    end else begin
      {rgb_last, rgb_eol, rgb_sof} <= rgb_ready ? flags_next : flags_held;
    end
  end

  // transfers, for the assertions
  logic pop;
  logic push;

  assign pop  = rgb_ready ? queued : pop_stalled;
  assign push = rgb_ready ? push_ready : push_stalled;

  // credits bound the beats in flight, so the queue never overflows and no live slot is written
  // checked on the falling edge, which a random start reaches only after the reset has acted
  assert property (@(negedge clk) disable iff (!rst_n)
    !(push && !pop && count == 6'(DEPTH)));

  assert property (@(negedge clk) disable iff (!rst_n)
    !(rgb_beat_valid && count == 6'(DEPTH) && !(rgb_valid && rgb_ready)));

endmodule
