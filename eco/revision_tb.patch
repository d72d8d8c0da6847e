--- a/tb/corbina_ht_tb.sv
+++ b/tb/corbina_ht_tb.sv
@@ -2,6 +2,14 @@
 
 `timescale 1ns / 1ps
 
+// Grade and revision unless the build defines them
+`ifndef CORBINA_HT_GRADE
+`define CORBINA_HT_GRADE 0
+`endif
+`ifndef CORBINA_HT_REVISION
+`define CORBINA_HT_REVISION 0
+`endif
+
 module corbina_ht_tb;
 
   import ht_model_pkg::*;
@@ -46,6 +54,10 @@
   // Part number in ID and the macros that the BIST runs
   // Columns comes from the model package, which reads CORBINA_HT_COLUMNS as the RTL does.
   localparam logic [15:0] PartNumber = (Columns == 4096) ? 16'h4834 : 16'h4854;
+
+  // Grade and revision in ID, from the defines that the RTL reads
+  localparam logic [3:0] IdGrade = 4'(`CORBINA_HT_GRADE);
+  localparam logic [3:0] IdRevision = 4'(`CORBINA_HT_REVISION);
   localparam int BankColumns = 2048;
   localparam int Macros = 3 + 3 * (Columns / BankColumns);
   localparam logic [11:0] MacrosPresent = 12'((1 << Macros) - 1);
@@ -828,8 +840,8 @@
   task automatic read_primaries();
     logic [31:0] id;
     read_register(AddrId, id);
-    if (id[31:8] !== {PartNumber, 8'h00})
-      fail($sformatf("ID reads %h, expected %h_00xx at %0d columns", id, PartNumber, Columns));
+    if (id[31:8] !== {PartNumber, IdRevision, IdGrade})
+      fail($sformatf("ID reads %h, expected %h_%h%hxx at %0d columns", id, PartNumber, IdRevision, IdGrade, Columns));
     primaries = int'(id[7:0]);
     if (primaries < 12 || primaries > 16)
       fail($sformatf("ID gives %0d primaries, outside 12 to 16", primaries));
