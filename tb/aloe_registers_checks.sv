`timescale 1ns/1ps

module aloe_registers_checks (
  input logic reg_clk,
  input logic reg_rst_n,
  input logic pix_clk,
  input logic pix_rst_n,
  input logic reg_rst_pin_n,
  input logic pix_reset_seen_n,
  input logic settings_write,
  input logic settings_start,
  input logic settings_taking,
  input logic settings_taken,
  input logic status_asked
);

  // a write or a pixel reset since the last transfer began, or a register reset
  logic settings_owed;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      settings_owed <= 1'b1;
    end else if (settings_write || !pix_reset_seen_n) begin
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

  // the pixel side sees the register reset as soon as its pin falls
  handshake_ignored_in_register_reset: assert property (
    @(posedge pix_clk) disable iff (!pix_rst_n) !reg_rst_pin_n |-> !settings_taken && !status_asked
  ) else $error("a handshake taken while the register reset pin is low");

endmodule

bind aloe_registers aloe_registers_checks u_checks (.*);
