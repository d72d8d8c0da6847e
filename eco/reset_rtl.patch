--- a/rtl/corbina_ht.sv
+++ b/rtl/corbina_ht.sv
@@ -70,6 +70,15 @@
   logic         axil_clk;
   logic         axil_reset;
 
+  logic         core_px_tready;
+  logic         core_pr_tvalid;
+  logic         axil_awready;
+  logic         axil_wready;
+  logic         axil_bvalid;
+  logic         axil_arready;
+  logic         axil_rvalid;
+  logic         window_request_live;
+
   logic         ctrl_enable;
   logic [1:0]   mode;
   logic [1:0]   error_clear_toggle;
@@ -173,19 +182,19 @@
     .axil_clk           (axil_clk),
     .reset              (axil_reset),
     .s_axil_awvalid     (s_axil_awvalid),
-    .s_axil_awready     (s_axil_awready),
+    .s_axil_awready     (axil_awready),
     .s_axil_awaddr      (s_axil_awaddr),
     .s_axil_wvalid      (s_axil_wvalid),
-    .s_axil_wready      (s_axil_wready),
+    .s_axil_wready      (axil_wready),
     .s_axil_wdata       (s_axil_wdata),
     .s_axil_wstrb       (s_axil_wstrb),
-    .s_axil_bvalid      (s_axil_bvalid),
+    .s_axil_bvalid      (axil_bvalid),
     .s_axil_bready      (s_axil_bready),
     .s_axil_bresp       (s_axil_bresp),
     .s_axil_arvalid     (s_axil_arvalid),
-    .s_axil_arready     (s_axil_arready),
+    .s_axil_arready     (axil_arready),
     .s_axil_araddr      (s_axil_araddr),
-    .s_axil_rvalid      (s_axil_rvalid),
+    .s_axil_rvalid      (axil_rvalid),
     .s_axil_rready      (s_axil_rready),
     .s_axil_rdata       (s_axil_rdata),
     .s_axil_rresp       (s_axil_rresp),
@@ -251,10 +260,15 @@
     end
   end
 
+  // Drop a window request at the AXI4-Lite reset
+  // axil_regs clears the staged data on the divided edge that first sees
+  // axil_reset, so the window must not start an access on that edge or later.
+  assign window_request_live = window_request && !axil_reset;
+
   mem_load u_mem_load (
     .clk          (clk),
     .reset        (core_reset),
-    .request      (window_request),
+    .request      (window_request_live),
     .operation    (window_operation),
     .target       (window_target),
     .index        (window_index),
@@ -324,11 +338,11 @@
     .rst                (core_reset),
     .scan_en            (scan_en),
     .s_px_tvalid        (s_px_tvalid),
-    .s_px_tready        (s_px_tready),
+    .s_px_tready        (core_px_tready),
     .s_px_tdata         (s_px_tdata),
     .s_px_tlast         (s_px_tlast),
     .s_px_tuser         (s_px_tuser),
-    .m_pr_tvalid        (m_pr_tvalid),
+    .m_pr_tvalid        (core_pr_tvalid),
     .m_pr_tready        (m_pr_tready),
     .m_pr_tdata         (m_pr_tdata),
     .m_pr_tlast         (m_pr_tlast),
@@ -360,6 +374,20 @@
     .errline_rdata      (errline_rdata)
   );
 
+  // Hold the handshake outputs low in reset
+  // Each reset input clears its port's valid and ready outputs at once,
+  // because the logic behind the port is cleared only after the reset's
+  // synchronizer. The release is synchronous, since the registers behind
+  // these gates are still cleared when the reset input goes high.
+  assign s_px_tready = core_px_tready && !core_reset && rst_n;
+  assign m_pr_tvalid = core_pr_tvalid && rst_n;
+
+  assign s_axil_awready = axil_awready && s_axil_aresetn;
+  assign s_axil_wready = axil_wready && s_axil_aresetn;
+  assign s_axil_bvalid = axil_bvalid && s_axil_aresetn;
+  assign s_axil_arready = axil_arready && s_axil_aresetn;
+  assign s_axil_rvalid = axil_rvalid && s_axil_aresetn;
+
   // Leave the scan chains to the flow
   assign scan_out = 8'd0;
 
