diff --git a/tb/corbina_ht_tb.sv b/tb/corbina_ht_tb.sv
index d10bff4..61f8093 100644
--- a/tb/corbina_ht_tb.sv
+++ b/tb/corbina_ht_tb.sv
@@ -18,6 +18,10 @@ module corbina_ht_tb;
   localparam logic [12:0] AddrTable1 = 13'h1400;
   localparam logic [12:0] AddrTile = 13'h1800;
 
+  // Grade and revision of this build's ID
+  localparam logic [3:0] IdGrade = 4'd1;
+  localparam logic [3:0] IdRevision = 4'd1;
+
   localparam logic [1:0] Okay = 2'b00;
   localparam logic [1:0] SlaveError = 2'b10;
 
@@ -807,7 +811,7 @@ module corbina_ht_tb;
   task automatic read_primaries();
     logic [31:0] id;
     read_register(AddrId, id);
-    if (id[31:8] !== 24'h4854_00)
+    if (id[31:8] !== {16'h4854, IdRevision, IdGrade})
       fail($sformatf("ID reads %h", id));
     primaries = int'(id[7:0]);
     if (primaries < 12 || primaries > 16)
