--- a/tb/ems_top_tb.sv
+++ b/tb/ems_top_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [15:0] ADDRESS_PIXELS = 16'h0100;
   localparam logic [15:0] ADDRESS_TILES = 16'h0104;
   localparam logic [15:0] ADDRESS_MISSES = 16'h0108;
-  localparam logic [31:0] BLOCK_ID = 32'h454D5301;
+  localparam logic [31:0] BLOCK_ID = 32'h454D5302;
 
   // Access limits in cfg_clk cycles. A plain access answers in two. A counter read or an update
   // waits for the core, which a core reset holds off for its length and 48 cycles more, so those
