--- a/rtl/ems_counter_bank.sv
+++ b/rtl/ems_counter_bank.sv
@@ -22,7 +22,7 @@
   logic             hold_clk;
   logic [31:0]      selected;
 
-  // Count per slice
+  // Count per slice, misses saturating at all ones
   always_ff @(posedge clk) begin
     for (int n = 0; n < 4; n++) begin
       if (!reset_n) begin
@@ -34,7 +34,7 @@
           pixels[n] <= pixels[n] + 32'd1;
         if (pixel_valid[n] && tile_last[n])
           tiles[n] <= tiles[n] + 32'd1;
-        if (pixel_valid[n] && miss[n])
+        if (pixel_valid[n] && miss[n] && misses[n] != '1)
           misses[n] <= misses[n] + 32'd1;
       end
     end
--- a/rtl/ems_reg_file.sv
+++ b/rtl/ems_reg_file.sv
@@ -21,7 +21,7 @@
   input  logic [31:0] counter_hold
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h454D5301;
+  localparam logic [31:0] BLOCK_ID = 32'h454D5302;
 
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
   localparam logic [15:0] ADDRESS_WIDTH = 16'h0004;
