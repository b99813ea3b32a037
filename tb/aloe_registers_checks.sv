`timescale 1ns/1ps

module aloe_registers_checks (
  input logic reg_clk,
  input logic reg_rst_n,
  input logic pix_clk,
  input logic pix_rst_n,
  input logic reg_rst_pin_n,
  input logic pix_rst_pin_n,
  input logic test_mode,
  input logic pix_reset_sampled_n,
  input logic reg_reset_sampled_n,
  input logic settings_write,
  input logic settings_start,
  input logic settings_done,
  input logic status_start,
  input logic status_arrived,
  input logic settings_arrived,
  input logic settings_taking,
  input logic settings_taken,
  input logic status_asked
);

  // other pin at this domain's last three rising edges, newest in bit 0
  logic [2:0] pixel_pin_low;
  logic [2:0] register_pin_low;

  always_ff @(posedge reg_clk) pixel_pin_low <= {pixel_pin_low[1:0], !pix_rst_pin_n};
  always_ff @(posedge pix_clk) register_pin_low <= {register_pin_low[1:0], !reg_rst_pin_n};

  // A domain sees the other's reset from its first edge with the pin low up to
  // its third edge after the pin rises. In test_mode the synchronizer is
  // bypassed, so the view ends at the first edge after the pin rises.
  logic pixel_reset_seen;
  logic register_reset_seen;

  assign pixel_reset_seen    = pixel_pin_low[0] || (!test_mode && |pixel_pin_low[2:1]);
  assign register_reset_seen = register_pin_low[0] || (!test_mode && |register_pin_low[2:1]);

  // a write or a pixel reset since the last transfer began, or a register reset
  logic settings_owed;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      settings_owed <= 1'b1;
    end else if (settings_write || pixel_reset_seen) begin
      settings_owed <= 1'b1;
    end else if (settings_start) begin
      settings_owed <= 1'b0;
    end
  end

  transfer_has_cause: assert property (
    @(posedge reg_clk) disable iff (!reg_rst_n) settings_start |-> settings_owed
  ) else $error("settings transfer started with nothing to send");

  taking_cleared_in_reset: assert property (
    @(posedge pix_clk) !pix_rst_n |-> !settings_taking
  ) else $error("settings_taking held through the pixel reset");

  // handshakes against the other domain's reset
  handshake_ignored_in_register_reset: assert property (
    @(posedge pix_clk) disable iff (!pix_rst_n)
      register_reset_seen |-> !settings_arrived && !settings_taken && !status_asked
  ) else $error("a handshake taken in a pix_clk cycle that sees the register reset");

  capture_kept_before_register_reset: assert property (
    @(posedge pix_clk) disable iff (!pix_rst_n) settings_taking && !register_reset_seen |-> settings_taken
  ) else $error("a settings word dropped in a capture cycle that does not see the register reset");

  transfers_held_in_pixel_reset: assert property (
    @(posedge reg_clk) disable iff (!reg_rst_n) pixel_reset_seen |-> !settings_start && !status_start
  ) else $error("a transfer started in a reg_clk cycle that sees the pixel reset");

  // enables and selects change only at their own clock's rising edge
  realtime pix_edge = -1.0;
  realtime reg_edge = -1.0;

  always @(posedge pix_clk) pix_edge = $realtime;
  always @(posedge reg_clk) reg_edge = $realtime;

  // A change can run before its own edge in the same time step, so the check
  // waits until the time step's active events are done.
  task automatic pixel_select_moved(string name);
    #0;
    pixel_select_at_edge: assert (pix_rst_n !== 1'b1 || $realtime == pix_edge)
      else $error("%s changed %0.3f ns after the pix_clk edge at %0.3f ns", name, $realtime - pix_edge, pix_edge);
  endtask

  task automatic register_select_moved(string name);
    #0;
    register_select_at_edge: assert (reg_rst_n !== 1'b1 || $realtime == reg_edge)
      else $error("%s changed %0.3f ns after the reg_clk edge at %0.3f ns", name, $realtime - reg_edge, reg_edge);
  endtask

  always @(reg_reset_sampled_n) pixel_select_moved("reg_reset_sampled_n");
  always @(settings_arrived) pixel_select_moved("settings_arrived");
  always @(settings_taken) pixel_select_moved("settings_taken");
  always @(status_asked) pixel_select_moved("status_asked");

  always @(pix_reset_sampled_n) register_select_moved("pix_reset_sampled_n");
  always @(settings_write) register_select_moved("settings_write");
  always @(settings_start) register_select_moved("settings_start");
  always @(settings_done) register_select_moved("settings_done");
  always @(status_start) register_select_moved("status_start");
  always @(status_arrived) register_select_moved("status_arrived");

  // resets that fall inside a capture cycle, counted for the stimulus
  int register_resets_in_capture = 0;
  int pixel_resets_in_status_arrival = 0;

  always @(negedge reg_rst_pin_n)
    if (pix_rst_pin_n === 1'b1 && pix_rst_n === 1'b1 && settings_taking === 1'b1) begin
      register_resets_in_capture++;
      $display("register reset %0d in a settings capture cycle, %0.3f ns after its pix_clk edge",
               register_resets_in_capture, $realtime - pix_edge);
    end

  always @(negedge pix_rst_pin_n)
    if (reg_rst_pin_n === 1'b1 && reg_rst_n === 1'b1 && status_arrived === 1'b1) begin
      pixel_resets_in_status_arrival++;
      $display("pixel reset %0d in a status arrival cycle, %0.3f ns after its reg_clk edge",
               pixel_resets_in_status_arrival, $realtime - reg_edge);
    end

endmodule

bind aloe_registers aloe_registers_checks u_checks (.*);
