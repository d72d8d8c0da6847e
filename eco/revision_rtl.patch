--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -2,7 +2,9 @@
 
 module axil_regs #(
   parameter int PRIMARIES = 16,
-  parameter int COLUMNS   = 6144
+  parameter int COLUMNS   = 6144,
+  parameter int GRADE     = 0,
+  parameter int REVISION  = 0
 ) (
   input  logic         axil_clk,
   input  logic         reset,
@@ -62,7 +64,7 @@
   localparam logic [3:0] REGISTER_ID = 4'd5;
 
   localparam logic [15:0] PART_NUMBER = (COLUMNS == 4096) ? 16'h4834 : 16'h4854;
-  localparam logic [31:0] ID_VALUE = {PART_NUMBER, 16'd0} | 32'(PRIMARIES);
+  localparam logic [31:0] ID_VALUE = {PART_NUMBER, 4'(REVISION), 4'(GRADE), 8'(PRIMARIES)};
 
   typedef enum logic [2:0] {
     IDLE,
--- a/rtl/corbina_ht.sv
+++ b/rtl/corbina_ht.sv
@@ -7,9 +7,21 @@
 `define CORBINA_HT_COLUMNS 6144
 `endif
 
+// Grade and revision that ID reports
+// Each layout defines its own, as the column count is defined, so that every
+// layout built from this RTL reads its own values.
+`ifndef CORBINA_HT_GRADE
+`define CORBINA_HT_GRADE 0
+`endif
+`ifndef CORBINA_HT_REVISION
+`define CORBINA_HT_REVISION 0
+`endif
+
 module corbina_ht #(
   parameter int PRIMARIES = 16,
-  parameter int COLUMNS   = `CORBINA_HT_COLUMNS
+  parameter int COLUMNS   = `CORBINA_HT_COLUMNS,
+  parameter int GRADE     = `CORBINA_HT_GRADE,
+  parameter int REVISION  = `CORBINA_HT_REVISION
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -122,6 +134,11 @@
     $fatal(1, "corbina_ht: COLUMNS is %0d, only 4096 and 6144 are supported", COLUMNS);
   end
 
+  // Stop on a grade or revision that ID can't hold
+  if (GRADE < 0 || GRADE > 15 || REVISION < 0 || REVISION > 15) begin : g_id_check
+    $fatal(1, "corbina_ht: GRADE %0d and REVISION %0d must each lie in 0 to 15", GRADE, REVISION);
+  end
+
   // Synchronize the resets
   reset_sync u_reset_core (
     .clk           (clk),
@@ -149,7 +166,9 @@
 
   axil_regs #(
     .PRIMARIES (PRIMARIES),
-    .COLUMNS   (COLUMNS)
+    .COLUMNS   (COLUMNS),
+    .GRADE     (GRADE),
+    .REVISION  (REVISION)
   ) u_axil_regs (
     .axil_clk           (axil_clk),
     .reset              (axil_reset),
--- a/rtl/threshold_tile.sv
+++ b/rtl/threshold_tile.sv
@@ -111,7 +111,7 @@
 
   sram_128x64 u_tile (
     .clk        (clk),
-    .test_en    (scan_en),
+    .test_en    (test_en),
     .ce         (request_valid),
     .we         (1'b0),
     .addr       (request_address),
