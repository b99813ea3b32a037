`timescale 1ns/1ps

module xcheck_tb;

  localparam int WIDTH = 64;
  localparam int HEIGHT = 8;
  localparam int FRAMES = 2;
  localparam int CHECK_CYCLES = 1600;

  // clocks and resets
  logic pix_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #3.968 pix_clk = !pix_clk;
  always #10.0 reg_clk = !reg_clk;

  // inputs, all known from the start
  logic        raw_valid = 1'b0;
  logic [23:0] raw_data = '0;
  logic        raw_sof = 1'b0;
  logic        raw_eol = 1'b0;
  logic        mv_valid = 1'b0;
  logic [31:0] mv_data = '0;
  logic        mv_sof = 1'b0;
  logic        map_in_valid = 1'b0;
  logic [63:0] map_in_data = '0;
  logic        map_in_sof = 1'b0;
  logic        map_out_ready = 1'b0;
  logic        rgb_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;

  // outputs
  logic        raw_ready;
  logic        mv_ready;
  logic        map_in_ready;
  logic        map_out_valid;
  logic [63:0] map_out_data;
  logic        map_out_sof;
  logic        rgb_valid;
  logic [71:0] rgb_data;
  logic        rgb_sof;
  logic        rgb_eol;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_out;

  aloe_dms dut (.*);

  // checks, from the release of both resets
  bit checking = 1'b0;
  int pix_cycles = 0;
  int reg_cycles = 0;
  int unknowns = 0;
  int rgb_beats = 0;
  int map_words = 0;
  int acks = 0;

  int unknown_cycles [string];
  int first_cycle [string];
  realtime first_time [string];
  string clock_of [string];

  task automatic check(string port, logic value, string clock_name, int cycle);
    if ($isunknown(value)) begin
      unknowns++;
      if (!unknown_cycles.exists(port)) begin
        unknown_cycles[port] = 0;
        first_cycle[port] = cycle;
        first_time[port] = $realtime;
        clock_of[port] = clock_name;
      end
      unknown_cycles[port]++;
    end
  endtask

  always @(negedge pix_clk) begin
    if (checking && pix_cycles < CHECK_CYCLES) begin
      pix_cycles++;
      check("raw_ready", raw_ready, "pix_clk", pix_cycles);
      check("mv_ready", mv_ready, "pix_clk", pix_cycles);
      check("map_in_ready", map_in_ready, "pix_clk", pix_cycles);
      check("map_out_valid", map_out_valid, "pix_clk", pix_cycles);
      check("map_out_sof", map_out_sof, "pix_clk", pix_cycles);
      check("rgb_valid", rgb_valid, "pix_clk", pix_cycles);
      check("rgb_sof", rgb_sof, "pix_clk", pix_cycles);
      check("rgb_eol", rgb_eol, "pix_clk", pix_cycles);
      rgb_beats += int'(rgb_valid === 1'b1 && rgb_ready);
      map_words += int'(map_out_valid === 1'b1 && map_out_ready);
    end
  end

  always @(negedge reg_clk) begin
    if (checking && pix_cycles < CHECK_CYCLES) begin
      reg_cycles++;
      check("reg_ack", reg_ack, "reg_clk", reg_cycles);
      acks += int'(reg_ack === 1'b1);
    end
  end

  // sinks: not ready for the first cycles, then ready three cycles in four
  always @(posedge pix_clk) begin
    if (checking) begin
      rgb_ready <= pix_cycles >= 100 && pix_cycles % 4 != 3;
      map_out_ready <= pix_cycles >= 100 && pix_cycles % 4 != 1;
    end
  end

  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    for (int wait_cycles = 0; wait_cycles < 16; wait_cycles++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        break;
      end
    end
    reg_req <= 1'b0;
    @(posedge reg_clk);
  endtask

  task automatic send_map_word(logic [63:0] data, logic sof);
    map_in_valid <= 1'b1;
    map_in_data <= data;
    map_in_sof <= sof;
    do @(posedge pix_clk); while (map_in_ready !== 1'b1);
    map_in_valid <= 1'b0;
  endtask

  task automatic send_vector(logic [31:0] data, logic sof);
    mv_valid <= 1'b1;
    mv_data <= data;
    mv_sof <= sof;
    do @(posedge pix_clk); while (mv_ready !== 1'b1);
    mv_valid <= 1'b0;
  endtask

  task automatic send_raw_beat(logic [23:0] data, logic sof, logic eol);
    raw_valid <= 1'b1;
    raw_data <= data;
    raw_sof <= sof;
    raw_eol <= eol;
    do @(posedge pix_clk); while (raw_ready !== 1'b1);
    raw_valid <= 1'b0;
  endtask

  // reset both domains, then set a small frame and read back some registers
  initial begin
    #200.0;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(posedge pix_clk);
    checking = 1'b1;

    repeat (4) @(posedge reg_clk);
    register_access(1'b1, 8'h02, {4'd0, 12'(HEIGHT), 4'd0, 12'(WIDTH)});
    register_access(1'b0, 8'h00, '0);
    register_access(1'b0, 8'h02, '0);
    forever begin
      repeat (20) @(posedge reg_clk);
      register_access(1'b0, 8'h04, '0);
    end
  end

  // one map frame and one vector frame, then raw frames with a gap every seventh beat
  initial begin
    wait (checking);
    #1200.0;
    @(posedge pix_clk);
    fork
      for (int word = 0; word < (HEIGHT + 3) / 4; word++) begin
        send_map_word(64'h0123_4567_89ab_cdef ^ 64'(word), word == 0);
      end
      for (int block = 0; block < WIDTH / 16; block++) begin
        send_vector({16'hffff, 16'h0001}, block == 0);
      end
    join
    repeat (4) @(posedge pix_clk);
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int row = 0; row < HEIGHT; row++) begin
        for (int beat = 0; beat < WIDTH / 2; beat++) begin
          if (beat % 7 == 6) begin
            @(posedge pix_clk);
          end
          send_raw_beat({12'(row * 37 + beat), 12'(frame * 11 + beat * 5)},
                        row == 0 && beat == 0, beat == WIDTH / 2 - 1);
        end
      end
    end
  end

  initial begin
    wait (pix_cycles == CHECK_CYCLES);
    foreach (unknown_cycles[port]) begin
      $display("%s unknown in %0d %s cycles, first in cycle %0d after release (%0.3f ns)",
               port, unknown_cycles[port], clock_of[port], first_cycle[port], first_time[port]);
    end
    $display("%0d pix_clk and %0d reg_clk cycles checked, %0d unknown control outputs",
             pix_cycles, reg_cycles, unknowns);
    $display("traffic: %0d rgb beats, %0d map words, %0d register acknowledges", rgb_beats, map_words, acks);
    if (unknowns != 0) begin
      $error("XCHECK FAIL");
    end else if (rgb_beats == 0 || acks == 0) begin
      $error("XCHECK FAIL: the traffic never reached the rgb or register port");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
