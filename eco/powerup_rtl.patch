--- a/rtl/corbina_ht.sv
+++ b/rtl/corbina_ht.sv
@@ -382,11 +382,17 @@
   assign s_px_tready = core_px_tready && !core_reset && rst_n;
   assign m_pr_tvalid = core_pr_tvalid && rst_n;
 
-  assign s_axil_awready = axil_awready && s_axil_aresetn;
-  assign s_axil_wready = axil_wready && s_axil_aresetn;
-  assign s_axil_bvalid = axil_bvalid && s_axil_aresetn;
-  assign s_axil_arready = axil_arready && s_axil_aresetn;
-  assign s_axil_rvalid = axil_rvalid && s_axil_aresetn;
+  // The AXI4-Lite outputs also stay low while axil_reset is high
+  // The divider can stop before the AXI4-Lite flops see a divided edge in
+  // reset, as at power-up, so they may still hold their start values when
+  // s_axil_aresetn rises. axil_reset is high from the third clk edge of the
+  // reset and falls only on the second divided edge after the release, by
+  // which time a divided edge has cleared them.
+  assign s_axil_awready = axil_awready && s_axil_aresetn && !axil_reset;
+  assign s_axil_wready = axil_wready && s_axil_aresetn && !axil_reset;
+  assign s_axil_bvalid = axil_bvalid && s_axil_aresetn && !axil_reset;
+  assign s_axil_arready = axil_arready && s_axil_aresetn && !axil_reset;
+  assign s_axil_rvalid = axil_rvalid && s_axil_aresetn && !axil_reset;
 
   // Leave the scan chains to the flow
   assign scan_out = 8'd0;
