module aloe_dms #(
  parameter int DIRECTIONS  = 8,
  parameter int SCAN_CHAINS = 9
) (
  // pixel clock and reset
  input  logic                   pix_clk,
  input  logic                   pix_rst_n,

  // raw in
  input  logic                   raw_valid,
  output logic                   raw_ready,
  input  logic [23:0]            raw_data,
  input  logic                   raw_sof,
  input  logic                   raw_eol,

  // motion vectors in
  input  logic                   mv_valid,
  output logic                   mv_ready,
  input  logic [31:0]            mv_data,
  input  logic                   mv_sof,

  // previous map in
  input  logic                   map_in_valid,
  output logic                   map_in_ready,
  input  logic [63:0]            map_in_data,
  input  logic                   map_in_sof,

  // current map out
  output logic                   map_out_valid,
  input  logic                   map_out_ready,
  output logic [63:0]            map_out_data,
  output logic                   map_out_sof,

  // rgb out
  output logic                   rgb_valid,
  input  logic                   rgb_ready,
  output logic [71:0]            rgb_data,
  output logic                   rgb_sof,
  output logic                   rgb_eol,

  // register port
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
