--- a/rtl/ems_filter.sv
+++ b/rtl/ems_filter.sv
@@ -202,7 +202,11 @@
     colour_marks <= sum_marks;
   end
 
-  // Stage 6: output register, black on a ring miss
+  // Stage 6: output register, grey on a ring miss
+  // A miss shows 128 in each channel, so that a late fill reads as a flat dim grey and stands
+  // apart from black texels.
+  localparam logic [29:0] MISS_COLOUR = 30'h08020080;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       out_valid <= 1'b0;
@@ -221,7 +225,7 @@
   always_ff @(posedge output_clk) begin
     out_data[38]    <= colour_miss;
     out_data[37:30] <= colour_marks;
-    out_data[29:0]  <= colour_value & {30{!colour_miss}};
+    out_data[29:0]  <= colour_miss ? MISS_COLOUR : colour_value;
   end
 
 endmodule
--- a/rtl/ems_reg_file.sv
+++ b/rtl/ems_reg_file.sv
@@ -22,7 +22,7 @@
 );
 
   localparam logic [23:0] BLOCK_TYPE = 24'h454D53;
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h03;
 
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
   localparam logic [15:0] ADDRESS_WIDTH = 16'h0004;
