diff --git a/rtl/axil_regs.sv b/rtl/axil_regs.sv
index e72b2c0..540e267 100644
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -60,7 +60,11 @@ module axil_regs #(
   localparam logic [3:0] REGISTER_BIST_STATUS = 4'd4;
   localparam logic [3:0] REGISTER_ID = 4'd5;
 
-  localparam logic [31:0] ID_VALUE = 32'h4854_0000 | 32'(PRIMARIES);
+  // 900 MHz grade, first metal revision
+  localparam logic [3:0] GRADE = 4'd1;
+  localparam logic [3:0] REVISION = 4'd1;
+
+  localparam logic [31:0] ID_VALUE = {16'h4854, REVISION, GRADE, 8'(PRIMARIES)};
 
   typedef enum logic [2:0] {
     IDLE,
