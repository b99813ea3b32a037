--- a/rtl/aloe_registers.sv
+++ b/rtl/aloe_registers.sv
@@ -35,8 +35,9 @@
   localparam logic [7:0] ADDRESS_FRAMES    = 8'h04;
   localparam logic [7:0] ADDRESS_MISSES    = 8'h05;
   localparam logic [7:0] ADDRESS_DROPS     = 8'h06;
+  localparam logic [7:0] ADDRESS_STATUS    = 8'h07;
 
-  localparam logic [31:0] ID_VALUE = {16'hA10D, 8'(DIRECTIONS), 8'd1};
+  localparam logic [31:0] ID_VALUE = {16'hA10D, 8'(DIRECTIONS), 8'd2};
 
   localparam logic [11:0] WIDTH_MIN  = 12'd64;
   localparam logic [11:0] WIDTH_MAX  = 12'd2048;
@@ -208,6 +209,8 @@
   end
 
   // read data
+  logic        settings_pending;
+  logic        settings_busy;
   logic [31:0] read_data;
 
   always_comb begin
@@ -219,6 +222,7 @@
       ADDRESS_FRAMES:    read_data = status_copy[31:0];
       ADDRESS_MISSES:    read_data = status_copy[63:32];
       ADDRESS_DROPS:     read_data = status_copy[95:64];
+      ADDRESS_STATUS:    read_data = {31'd0, settings_pending | settings_busy};
       default:           read_data = '0;
     endcase
   end
@@ -249,8 +253,6 @@
 
   // settings transfer, register side
   logic                    settings_request;
-  logic                    settings_pending;
-  logic                    settings_busy;
   logic                    settings_ack;
   logic                    settings_ack_reg;
   logic                    settings_ack_last;
