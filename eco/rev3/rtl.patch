--- a/rtl/ems_config_core.sv
+++ b/rtl/ems_config_core.sv
@@ -26,7 +26,8 @@
 
   // Synchronize the request
   ems_sync #(
-    .WIDTH (1)
+    .WIDTH  (1),
+    .STAGES (3)
   ) u_request_sync (
     .clk (clk),
     .d   (update_request),
--- a/rtl/ems_counter_bank.sv
+++ b/rtl/ems_counter_bank.sv
@@ -42,7 +42,8 @@
 
   // Synchronize the request
   ems_sync #(
-    .WIDTH (1)
+    .WIDTH  (1),
+    .STAGES (3)
   ) u_request_sync (
     .clk (clk),
     .d   (counter_request),
--- a/rtl/ems_reg_file.sv
+++ b/rtl/ems_reg_file.sv
@@ -22,7 +22,7 @@
 );
 
   localparam logic [23:0] BLOCK_TYPE = 24'h454D53;
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h03;
 
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
   localparam logic [15:0] ADDRESS_WIDTH = 16'h0004;
@@ -71,8 +71,11 @@
   end
 
   // Synchronize the acknowledges
+  // Both handshakes cross from the 1.35 GHz clock, so each line takes three
+  // stages at both ends.
   ems_sync #(
-    .WIDTH (1)
+    .WIDTH  (1),
+    .STAGES (3)
   ) u_update_sync (
     .clk (cfg_clk),
     .d   (update_acknowledge),
@@ -80,7 +83,8 @@
   );
 
   ems_sync #(
-    .WIDTH (1)
+    .WIDTH  (1),
+    .STAGES (3)
   ) u_counter_sync (
     .clk (cfg_clk),
     .d   (counter_acknowledge),
--- a/rtl/ems_sync.sv
+++ b/rtl/ems_sync.sv
@@ -1,7 +1,8 @@
-// Two-flop synchronizer
+// Synchronizer of two or three flops
 
 module ems_sync #(
-  parameter int WIDTH = 1
+  parameter int WIDTH  = 1,
+  parameter int STAGES = 2
 ) (
   input  logic             clk,
   input  logic [WIDTH-1:0] d,
@@ -12,7 +13,19 @@
 
   always_ff @(posedge clk) begin
     meta <= d;
-    q    <= meta;
+  end
+
+  if (STAGES == 3) begin : g_three
+    logic [WIDTH-1:0] settle;
+
+    always_ff @(posedge clk) begin
+      settle <= meta;
+      q      <= settle;
+    end
+  end else begin : g_two
+    always_ff @(posedge clk) begin
+      q <= meta;
+    end
   end
 
 endmodule
