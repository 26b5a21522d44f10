--- a/rtl/ems_filter.sv
+++ b/rtl/ems_filter.sv
@@ -202,7 +202,10 @@
     colour_marks <= sum_marks;
   end
 
-  // Stage 6: output register, black on a ring miss
+  // Stage 6: output register, dark grey on a ring miss
+  // A miss shows 128 in each channel, so that it stands apart from black texels.
+  localparam logic [29:0] MISS_COLOUR = 30'h08020080;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       out_valid <= 1'b0;
@@ -221,7 +224,7 @@
   always_ff @(posedge output_clk) begin
     out_data[38]    <= colour_miss;
     out_data[37:30] <= colour_marks;
-    out_data[29:0]  <= colour_value & {30{!colour_miss}};
+    out_data[29:0]  <= colour_miss ? MISS_COLOUR : colour_value;
   end
 
 endmodule
--- a/rtl/ems_slice.sv
+++ b/rtl/ems_slice.sv
@@ -27,6 +27,7 @@
   localparam int SIDE_WIDTH = TAPS * 9 + 14;
 
   logic                       reset_n;
+  logic                       filter_reset_n;
   logic                       port_valid;
   logic                       port_load;
   logic                       port_ray_clk;
@@ -77,9 +78,12 @@
   logic [SIDE_WIDTH-1:0]      buffer_side;
 
   // Port registers
+  // The filter takes a reset register of its own, so that the reset net need not reach across
+  // the whole slice.
   always_ff @(posedge clk) begin
-    reset_n   <= rst_n;
-    ray_ready <= rst_n;
+    reset_n        <= rst_n;
+    filter_reset_n <= rst_n;
+    ray_ready      <= rst_n;
   end
 
   always_ff @(posedge clk) begin
@@ -236,7 +240,7 @@
     .TAPS (TAPS)
   ) u_filter (
     .clk       (clk),
-    .rst_n     (reset_n),
+    .rst_n     (filter_reset_n),
     .scan_en   (scan_en),
     .in_valid  (buffer_valid),
     .in_texel  (buffer_texel),
