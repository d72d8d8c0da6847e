--- a/rtl/error_line.sv
+++ b/rtl/error_line.sv
@@ -134,6 +134,7 @@
 
       sram_2048x39 u_sram (
         .clk        (clk),
+        .test_en    (scan_en),
         .ce         (request_ce[b]),
         .we         (request_we[b]),
         .addr       (request_address[b]),
--- a/rtl/halftone_core.sv
+++ b/rtl/halftone_core.sv
@@ -190,6 +190,7 @@
     .PRIMARIES (PRIMARIES)
   ) u_lane0 (
     .clk                 (clk),
+    .scan_en             (scan_en),
     .rst                 (rst),
     .phase               (phase),
     .issue_valid         (issue_valid[0]),
@@ -224,6 +225,7 @@
     .PRIMARIES (PRIMARIES)
   ) u_lane1 (
     .clk                 (clk),
+    .scan_en             (scan_en),
     .rst                 (rst),
     .phase               (phase),
     .issue_valid         (issue_valid[1]),
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -3,6 +3,7 @@
   parameter int PRIMARIES = 16
 ) (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         rst,
   input  logic         phase,
 
@@ -113,6 +114,7 @@
 
   sram_256x128 u_table (
     .clk        (clk),
+    .test_en    (scan_en),
     .ce         (s1_valid),
     .we         (1'b0),
     .addr       (s1_index),
--- a/rtl/sram_128x64.sv
+++ b/rtl/sram_128x64.sv
@@ -2,6 +2,7 @@
 
 module sram_128x64 (
   input  logic        clk,
+  input  logic        test_en,
   input  logic        ce,
   input  logic        we,
   input  logic [6:0]  addr,
@@ -25,8 +26,20 @@
   assign macro_addr = test_sel ? test_addr : addr;
   assign macro_wdata = test_sel ? test_wdata : wdata;
 
+  // Gate the macro clock with its chip enable
+  // The macro's views charge clock energy on every edge, enabled or not, so it
+  // sees an edge only where it samples ce high. Scan enable opens the gate.
+  logic macro_clk;
+
+  clock_gate u_gate (
+    .clk       (clk),
+    .enable    (macro_ce),
+    .test_en   (test_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (macro_ce),
     .we_in   (macro_we),
     .addr_in (macro_addr),
--- a/rtl/sram_2048x39.sv
+++ b/rtl/sram_2048x39.sv
@@ -2,6 +2,7 @@
 
 module sram_2048x39 (
   input  logic        clk,
+  input  logic        test_en,
   input  logic        ce,
   input  logic        we,
   input  logic [10:0] addr,
@@ -25,8 +26,20 @@
   assign macro_addr = test_sel ? test_addr : addr;
   assign macro_wdata = test_sel ? test_wdata : wdata;
 
+  // Gate the macro clock with its chip enable
+  // The macro's views charge clock energy on every edge, enabled or not, so it
+  // sees an edge only where it samples ce high. Scan enable opens the gate.
+  logic macro_clk;
+
+  clock_gate u_gate (
+    .clk       (clk),
+    .enable    (macro_ce),
+    .test_en   (test_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram7_2048x39 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (macro_ce),
     .we_in   (macro_we),
     .addr_in (macro_addr),
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -2,6 +2,7 @@
 
 module sram_256x128 (
   input  logic         clk,
+  input  logic         test_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -25,8 +26,20 @@
   assign macro_addr = test_sel ? test_addr : addr;
   assign macro_wdata = test_sel ? test_wdata : wdata;
 
+  // Gate the macro clock with its chip enable
+  // The macro's views charge clock energy on every edge, enabled or not, so it
+  // sees an edge only where it samples ce high. Scan enable opens the gate.
+  logic macro_clk;
+
+  clock_gate u_gate (
+    .clk       (clk),
+    .enable    (macro_ce),
+    .test_en   (test_en),
+    .gated_clk (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (macro_ce),
     .we_in   (macro_we),
     .addr_in (macro_addr),
--- a/rtl/threshold_tile.sv
+++ b/rtl/threshold_tile.sv
@@ -108,6 +108,7 @@
 
   sram_128x64 u_tile (
     .clk        (clk),
+    .test_en    (scan_en),
     .ce         (request_valid),
     .we         (1'b0),
     .addr       (request_address),
