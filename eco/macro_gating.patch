--- a/rtl/det_sram_256x64.sv
+++ b/rtl/det_sram_256x64.sv
@@ -48,6 +48,7 @@
   // MACRO
   logic         macro_ce;
   logic         macro_we;
+  logic         macro_gclk;
   logic [63:0]  macro_rd;
 
   // Shift loads arbitrary values into ce_q and we_q, so test_mode holds the
@@ -55,8 +56,15 @@
   assign macro_ce = ce_q & ~test_mode;
   assign macro_we = we_q & ~test_mode;
 
-  fakeram_256x64 u_macro (
+  det_cg u_cg_macro (
     .clk     (clk),
+    .en      (macro_ce),
+    .scan_en (test_mode),
+    .gclk    (macro_gclk)
+  );
+
+  fakeram_256x64 u_macro (
+    .clk     (macro_gclk),
     .ce_in   (macro_ce),
     .we_in   (macro_we),
     .addr_in (addr_q),
--- a/rtl/det_sram_256x128.sv
+++ b/rtl/det_sram_256x128.sv
@@ -48,6 +48,7 @@
   // MACRO
   logic         macro_ce;
   logic         macro_we;
+  logic         macro_gclk;
   logic [127:0] macro_rd;
 
   // Shift loads arbitrary values into ce_q and we_q, so test_mode holds the
@@ -55,8 +56,15 @@
   assign macro_ce = ce_q & ~test_mode;
   assign macro_we = we_q & ~test_mode;
 
-  fakeram_256x128 u_macro (
+  det_cg u_cg_macro (
     .clk     (clk),
+    .en      (macro_ce),
+    .scan_en (test_mode),
+    .gclk    (macro_gclk)
+  );
+
+  fakeram_256x128 u_macro (
+    .clk     (macro_gclk),
     .ce_in   (macro_ce),
     .we_in   (macro_we),
     .addr_in (addr_q),
--- a/rtl/det_rf_128x64.sv
+++ b/rtl/det_rf_128x64.sv
@@ -56,6 +56,8 @@
   // MACRO
   logic         macro_we;
   logic         macro_re;
+  logic         macro_wclk;
+  logic         macro_rclk;
   logic [63:0]  macro_rd;
 
   // Shift loads arbitrary values into we_q and re_q, so test_mode holds the
@@ -63,9 +65,23 @@
   assign macro_we = we_q & ~test_mode;
   assign macro_re = re_q & ~test_mode;
 
+  det_cg u_cg_wclk (
+    .clk     (clk),
+    .en      (macro_we),
+    .scan_en (test_mode),
+    .gclk    (macro_wclk)
+  );
+
+  det_cg u_cg_rclk (
+    .clk     (clk),
+    .en      (macro_re),
+    .scan_en (test_mode),
+    .gclk    (macro_rclk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .wclk      (clk),
-    .rclk      (clk),
+    .wclk      (macro_wclk),
+    .rclk      (macro_rclk),
     .wen_in    (macro_we),
     .ren_in    (macro_re),
     .waddr_in  (waddr_q),
--- a/rtl/det_rf_32x46.sv
+++ b/rtl/det_rf_32x46.sv
@@ -56,6 +56,8 @@
   // MACRO
   logic         macro_we;
   logic         macro_re;
+  logic         macro_wclk;
+  logic         macro_rclk;
   logic [45:0]  macro_rd;
 
   // Shift loads arbitrary values into we_q and re_q, so test_mode holds the
@@ -63,9 +65,23 @@
   assign macro_we = we_q & ~test_mode;
   assign macro_re = re_q & ~test_mode;
 
+  det_cg u_cg_wclk (
+    .clk     (clk),
+    .en      (macro_we),
+    .scan_en (test_mode),
+    .gclk    (macro_wclk)
+  );
+
+  det_cg u_cg_rclk (
+    .clk     (clk),
+    .en      (macro_re),
+    .scan_en (test_mode),
+    .gclk    (macro_rclk)
+  );
+
   fakeregfile_32x46 u_macro (
-    .wclk      (clk),
-    .rclk      (clk),
+    .wclk      (macro_wclk),
+    .rclk      (macro_rclk),
     .wen_in    (macro_we),
     .ren_in    (macro_re),
     .waddr_in  (waddr_q),
