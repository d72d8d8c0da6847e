--- a/rtl/corbina_ht.sv
+++ b/rtl/corbina_ht.sv
@@ -66,6 +66,7 @@
 
   logic         core_enable;
   logic [1:0]   core_mode;
+  logic         core_enable_next;
   logic         busy;
   logic         sync_wait;
   logic         tlast_error;
@@ -175,6 +176,11 @@
   );
 
   // Register the controls for the core
+  // The pixel port decides its ready flop one cycle ahead, so it gets the
+  // value that core_enable takes on the next edge. A page start is then only
+  // accepted in a cycle where core_enable is 1.
+  assign core_enable_next = ctrl_enable && !axil_reset;
+
   always_ff @(posedge clk) begin
     if (axil_reset) begin
       core_enable <= 1'b0;
@@ -283,7 +289,7 @@
     .m_pr_tdata         (m_pr_tdata),
     .m_pr_tlast         (m_pr_tlast),
     .m_pr_tuser         (m_pr_tuser),
-    .enable             (core_enable),
+    .enable             (core_enable_next),
     .mode               (core_mode),
     .busy               (busy),
     .sync_wait          (sync_wait),
--- a/rtl/px_in.sv
+++ b/rtl/px_in.sv
@@ -41,6 +41,7 @@
   logic [31:0]            entry_data;
   logic                   entry_last;
   logic                   entry_user;
+  logic [1:0]             entry_mode;
   logic                   accept;
 
   logic [12:0]            next_column;
@@ -62,10 +63,14 @@
     end
   end
 
+  // Take the mode with the beat
+  // A page keeps the mode of the cycle in which its first beat is accepted,
+  // even when the mode input changes on that same edge.
   always_ff @(posedge clk) begin
     entry_data <= s_px_tdata;
     entry_last <= s_px_tlast;
     entry_user <= s_px_tuser;
+    entry_mode <= mode;
   end
 
   // Classify the beat
@@ -120,7 +125,7 @@
     logic [WIDTH-1:0]        head_word;
 
     if (r == 0) begin : g_flags
-      assign push_word = {mode, entry_page_start, entry_data[7:0]};
+      assign push_word = {entry_mode, entry_page_start, entry_data[7:0]};
     end else begin : g_plain
       assign push_word = entry_data[8*r +: 8];
     end
@@ -169,7 +174,8 @@
   // Offer the next beat
   // The beat now in the entry register decides whether a band is open, and
   // one in flight from this cycle blocks the next, so the block never takes
-  // two beats in a row.
+  // two beats in a row. The enable input is the value that the core's enable
+  // takes on the next edge, so no band starts in a cycle where it is 0.
   assign ready_next = ~accept
                     & (enable | column_after != '0)
                     & (32'(in_flight) + 32'(entry_valid) < CREDITS)
