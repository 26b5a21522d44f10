--- a/tb/ems_slice_tb.sv
+++ b/tb/ems_slice_tb.sv
@@ -125,11 +125,17 @@
   int misses = 0;
   int first_pixel_line = -1;
   int last_pixel_line = -1;
+  int miss_pixels_compared = 0;
+
+  // A ring miss shows grey, 128 in each channel, where the cases give black
+  localparam logic [29:0] MISS_COLOUR = 30'h08020080;
 
   // compare the outputs of one line
   task automatic check_line(input int n);
     logic [47:0] e;
     e = expected[n];
+    if (e[38])
+      e[29:0] = MISS_COLOUR;
     if (!e[42] && ray_ready !== e[40])
       fail($sformatf("line %0d: ray_ready %b, expected %b", n, ray_ready, e[40]));
     if (!e[41]) begin
@@ -140,6 +146,8 @@
         fail($sformatf("line %0d: pix_data miss %b marks %h rgb %h, expected miss %b marks %h rgb %h (ray of line %0d)",
                        n, pix_data[38], pix_data[37:30], pix_data[29:0], e[38], e[37:30], e[29:0],
                        n - LATENCY));
+      if (pix_valid === e[39] && e[39] && e[38])
+        miss_pixels_compared++;
     end
     if (!stimulus[n][58]) begin
       pixels = 0;
@@ -181,6 +189,7 @@
       fail($sformatf("%0d pixels with the ring miss bit, expected %0d", misses, info[16]));
     $display("[slice] counts: %0d pixels, %0d with tile_last, %0d ring misses", pixels, tiles,
              misses);
+    $display("[slice] %0d ring miss pixels compared in grey", miss_pixels_compared);
   endtask
 
   // report the sustained rate over the steady window
--- a/tb/ems_top_tb.sv
+++ b/tb/ems_top_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [15:0] ADDRESS_PIXELS = 16'h0100;
   localparam logic [15:0] ADDRESS_TILES = 16'h0104;
   localparam logic [15:0] ADDRESS_MISSES = 16'h0108;
-  localparam logic [31:0] BLOCK_ID = 32'h454D5302;
+  localparam logic [31:0] BLOCK_ID = 32'h454D5303;
 
   // Access limits in cfg_clk cycles. A plain access answers in two. A counter read or an update
   // waits for the core, which a core reset holds off for its length and 48 cycles more, so those
@@ -468,6 +468,7 @@
   int steady_pixels = 0;
   realtime first_pixel_time;
   realtime last_pixel_time;
+  int miss_pixels_compared = 0;
 
   function automatic int window_of(input int accepted);
     for (int w = update_count - 1; w >= 0; w--)
@@ -476,6 +477,19 @@
     return -1;
   endfunction
 
+  // A ring miss shows grey, 128 in each channel, where the cases give black
+  localparam logic [29:0] MISS_COLOUR = 30'h08020080;
+
+  // Give a marked pixel the grey colour on both words. Only a valid black pixel is rewritten, so
+  // that the case check still catches a marked pixel that the case gives any other way.
+  function automatic logic [271:0] grey_misses(input logic [271:0] e);
+    for (int k = 0; k < 4; k++)
+      for (int copy = 0; copy < 2; copy++)
+        if (e[267 + k] && e[128 * copy + 32 * k + 30] && e[128 * copy + 32 * k +: 30] === 30'h0)
+          e[128 * copy + 32 * k +: 30] = MISS_COLOUR;
+    return e;
+  endfunction
+
   // compare the outputs of one line
   task automatic check_line(input int n);
     logic [271:0] e;
@@ -484,7 +498,7 @@
     logic [31:0]  alternate;
     int slice;
     int window;
-    e = expected[n];
+    e = grey_misses(expected[n]);
     if (!e[266]) begin
       for (int k = 0; k < 4; k++)
         if (ray_ready[k] !== e[258 + k])
@@ -505,6 +519,8 @@
         actual = eye_data[eye][32 * half +: 32];
         primary = e[64 * eye + 32 * half +: 32];
         alternate = e[128 + 64 * eye + 32 * half +: 32];
+        if (e[267 + slice])
+          miss_pixels_compared++;
         if (actual !== primary && actual !== alternate) begin
           fail($sformatf("line %0d: slice %0d pixel %h (valid %b rgb %h), expected %h%s (ray of line %0d)",
                          n, slice, actual, actual[30], actual[29:0], primary,
@@ -613,6 +629,7 @@
       $display("[top] slice %0d: %0d pixels, %0d tiles, %0d misses", n, info[8 + n],
                info[12 + n], info[16 + n]);
     end
+    $display("[top] %0d ring miss pixels compared in grey", miss_pixels_compared);
   endtask
 
   // report the sustained rate over the steady window
@@ -651,7 +668,9 @@
     int reset_seen;
     bit ready_wanted;
     logic [31:0] pixel;
+    logic [271:0] grey_line;
     for (int t = 0; t < lines; t++) begin
+      grey_line = grey_misses(expected[t]);
       for (int k = 0; k < 4; k++) begin
         for (int copy = 0; copy < 2; copy++) begin
           pixel = expected[t][128 * copy + 32 * k +: 32];
@@ -668,9 +687,10 @@
           end
         end
         if (expected[t][267 + k] && !expected[t][264 + k / 2]
-            && (!expected[t][32 * k + 30] || expected[t][32 * k +: 30] !== 30'h0))
-          fail($sformatf("case line %0d: slice %0d miss without a valid pixel of zero colour", t,
-                         k));
+            && (!grey_line[32 * k + 30] || grey_line[32 * k +: 30] !== MISS_COLOUR
+                || !grey_line[128 + 32 * k + 30] || grey_line[128 + 32 * k +: 30] !== MISS_COLOUR))
+          fail($sformatf("case line %0d: slice %0d miss without a valid grey pixel on both words",
+                         t, k));
         if (stimulus[t][64 * k + 56] && t + LATENCY < lines
             && !expected[t + LATENCY][264 + k / 2]) begin
           reset_seen = 0;
