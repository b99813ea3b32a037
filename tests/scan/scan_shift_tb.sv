`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 8192;
  localparam real HALF_PERIOD = 25.0;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) shift_clk = !shift_clk;

  // shift mode, every functional input held low
  aloe_dms dut (
    .pix_clk       (shift_clk),
    .pix_rst_n     (1'b1),
    .raw_valid     (1'b0),
    .raw_data      (24'd0),
    .raw_sof       (1'b0),
    .raw_eol       (1'b0),
    .mv_valid      (1'b0),
    .mv_data       (32'd0),
    .mv_sof        (1'b0),
    .map_in_valid  (1'b0),
    .map_in_data   (64'd0),
    .map_in_sof    (1'b0),
    .map_out_ready (1'b0),
    .rgb_ready     (1'b0),
    .reg_clk       (shift_clk),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int expected [CHAINS];
  int measured [CHAINS];
  int longest;
  int cycles;
  int flops;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // the smallest delay at which the whole window after it repeats the input, or -1
  function automatic int chain_delay(int chain, int limit);
    for (int delay = 0; delay <= limit; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < cycles && match; t++) begin
        match = seen[t][chain] === sent[t - delay][chain];
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  logic [15:0] lfsr [CHAINS];
  int failures;
  int total;
  string name;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, expected[chain])) begin
        $fatal(1, "no expected length for chain %0d", chain);
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "no flop count");
    end

    // the compared window is longer than the longest chain, and so is the delay searched
    cycles = 2 * longest + 128;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d need more than %0d cycles", longest, MAX_CYCLES);
    end

    // one 16-bit lfsr a chain, each from its own seed; a periodic pattern would let a
    // length that is off by a multiple of its period pass
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
    end
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[t][chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    // drive and sample on the falling edge, so the value seen is the one before the next rising edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge shift_clk);
      seen[t] = scan_out;
      scan_in = sent[t];
    end

    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = chain_delay(chain, longest + 64);
      total += measured[chain] > 0 ? measured[chain] : 0;
      if (measured[chain] == expected[chain]) begin
        $display("chain %0d: %0d flops, as stitched", chain, measured[chain]);
      end else if (measured[chain] < 0) begin
        $display("chain %0d: FAIL, the pattern never came out whole (%0d flops stitched)", chain, expected[chain]);
        failures++;
      end else begin
        $display("chain %0d: FAIL, %0d flops, %0d stitched", chain, measured[chain], expected[chain]);
        failures++;
      end
    end

    if (failures == 0 && total != flops) begin
      $display("FAIL: the chains hold %0d flops of the netlist's %0d", total, flops);
      failures++;
    end
    $display("%0d of %0d chains passed, %0d flops in chains, %0d cycles at 50 ns", CHAINS - failures, CHAINS, total, cycles);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
