--- a/tb/corbina_ht_tb.sv
+++ b/tb/corbina_ht_tb.sv
@@ -268,6 +268,21 @@ module corbina_ht_tb;
   int pr_beats_in_reset = 0;
   string px_taken_edges = "";
 
+  // AXI4-Lite outputs from time 0 to the first request
+  bit powerup_responses = 1;
+  bit powerup_readies = 1;
+  bit powerup_request = 0;
+  logic [4:0] powerup_outputs = 5'b0;
+  logic powerup_bready = 1'b0;
+  logic powerup_rready = 1'b0;
+  int powerup_edge = 0;
+  int powerup_divided = 0;
+  int powerup_clearing = 0;
+  int powerup_aclk_rises = 0;
+  int powerup_left_edge = 0;
+  int powerup_left_divided = 0;
+  string powerup_divided_edges = "";
+
   // Checks that a run reports together at its end
   string violation_names [$];
   int violation_count [string];
@@ -588,6 +603,80 @@ module corbina_ht_tb;
     end
   end
 
+  // AXI4-Lite outputs from time 0 to the first request
+  // Whatever state the block starts in, no response may come before the master's first request, and the
+  // ready outputs stay low until the AXI4-Lite logic has left reset. It leaves reset on the second divided
+  // edge counted from the third clk edge after s_axil_aresetn rises, because the first two are the
+  // synchronizer's. Each edge is sampled as it comes and judged at the next falling edge of clk, once it
+  // is known whether s_axil_aclk rose with it. A failed check is reported at the end of the run, so that
+  // the run still reaches the checks of its own test.
+  always @(posedge clk) begin
+    if (powerup_responses || powerup_readies) begin
+      powerup_outputs = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
+      powerup_bready = s_axil_bready;
+      powerup_rready = s_axil_rready;
+      powerup_request = s_axil_awvalid === 1'b1 || s_axil_wvalid === 1'b1 || s_axil_arvalid === 1'b1;
+      if (s_axil_aresetn === 1'b1) begin
+        powerup_edge++;
+      end else begin
+        powerup_edge = 0;
+        powerup_divided = 0;
+        powerup_clearing = 0;
+        powerup_divided_edges = "";
+      end
+    end
+  end
+
+  always @(negedge clk) begin
+    string when;
+    bit divided;
+    if (powerup_responses || powerup_readies) begin
+      divided = aclk_rises != powerup_aclk_rises;
+      powerup_aclk_rises = aclk_rises;
+      if (divided && powerup_edge > 0) begin
+        powerup_divided++;
+        powerup_divided_edges = {powerup_divided_edges, powerup_divided == 1 ? "" : ", ",
+                                 $sformatf("%0d", powerup_edge)};
+      end
+      if (powerup_edge == 0)
+        when = $sformatf("on clk edge %0d, s_axil_aresetn low", cycle);
+      else if (divided)
+        when = $sformatf("on clk edge %0d after s_axil_aresetn rose, s_axil_aclk edge %0d", powerup_edge,
+                         powerup_divided);
+      else
+        when = $sformatf("on clk edge %0d after s_axil_aresetn rose", powerup_edge);
+
+      // Judge the sampled edge
+      if (powerup_readies && powerup_outputs[4:2] !== 3'b000)
+        violation("AXI4-Lite ready before the logic left reset",
+                  $sformatf("awready %b wready %b arready %b %s", powerup_outputs[4], powerup_outputs[3],
+                            powerup_outputs[2], when));
+      if (powerup_responses && powerup_outputs[1] !== 1'b0)
+        violation("s_axil_bvalid before a request", $sformatf("s_axil_bvalid %b %s", powerup_outputs[1], when));
+      if (powerup_responses && powerup_outputs[0] !== 1'b0)
+        violation("s_axil_rvalid before a request", $sformatf("s_axil_rvalid %b %s", powerup_outputs[0], when));
+
+      // Name a response that the master took, because its ready was high on a divided edge
+      if (powerup_responses && divided && powerup_outputs[1] === 1'b1 && powerup_bready === 1'b1)
+        violation("write response taken before a request", $sformatf("with s_axil_bready high %s", when));
+      if (powerup_responses && divided && powerup_outputs[0] === 1'b1 && powerup_rready === 1'b1)
+        violation("read response taken before a request", $sformatf("with s_axil_rready high %s", when));
+
+      // Close each window after its last edge
+      if (divided && powerup_edge >= 3)
+        powerup_clearing++;
+      if (powerup_readies && powerup_clearing == 2) begin
+        powerup_readies = 0;
+        powerup_left_edge = powerup_edge;
+        powerup_left_divided = powerup_divided;
+        note($sformatf("AXI4-Lite logic out of reset on clk edge %0d after s_axil_aresetn rose, s_axil_aclk edge %0d",
+                       powerup_left_edge, powerup_left_divided));
+      end
+      if (powerup_request)
+        powerup_responses = 0;
+    end
+  end
+
   // Wait for a number of core cycles, ending at a falling edge
   task automatic wait_cycles(int count);
     repeat (count)
@@ -1011,6 +1100,7 @@ module corbina_ht_tb;
   endtask
 
   task automatic finish_run();
+    report_violations();
     wait_cycles(20);
     note($sformatf("%0d beats in, %0d beats out, %0d dropped while waiting for TUSER", accepted_beats,
                    output_beats, model.dropped));
@@ -2892,6 +2982,63 @@ module corbina_ht_tb;
     report_violations();
   endtask
 
+  // Power-up with the two resets released in either order
+  // The seed releases s_axil_aresetn after 8 to 10 cycles and rst_n from three cycles before it to three
+  // cycles after it, so seeds 0 to 20 give each pair once. BREADY and RREADY are high from time 0, and the
+  // master requests nothing until some cycles after the AXI4-Lite logic has left reset.
+  task automatic run_axil_powerup();
+    int axil_cycles;
+    int core_offset;
+    string order;
+
+    axil_cycles = 8 + int'(seed % 3);
+    core_offset = int'(seed % 7) - 3;
+    if (core_offset == 0)
+      order = "at the same time";
+    else
+      order = $sformatf("%0d cycle%s %s", core_offset < 0 ? -core_offset : core_offset,
+                        core_offset == 1 || core_offset == -1 ? "" : "s", core_offset < 0 ? "earlier" : "later");
+    note($sformatf("both resets low from time 0, s_axil_aresetn released after %0d cycles and rst_n %s",
+                   axil_cycles, order));
+
+    // Release both resets between clk edges
+    fork
+      begin
+        wait_cycles(3);
+        clock_check_armed = 1;
+      end
+      begin
+        wait_cycles(axil_cycles);
+        #(period_ns * 0.3);
+        s_axil_aresetn = 1'b1;
+      end
+      begin
+        wait_cycles(axil_cycles + core_offset);
+        #(period_ns * 0.3);
+        rst_n = 1'b1;
+      end
+    join
+    staging = '{default: '0};
+    staging_known = 1;
+    mode_now = 2'b00;
+
+    // Wait for the AXI4-Lite logic to leave reset
+    while (powerup_readies) begin
+      wait_cycles(1);
+      if (powerup_edge > 30)
+        fail("AXI4-Lite logic still in reset 30 clk edges after s_axil_aresetn rose");
+    end
+    note($sformatf("s_axil_aclk rose on clk edges %s after s_axil_aresetn rose", powerup_divided_edges));
+
+    // Send the first requests some cycles later
+    wait_cycles(4);
+    read_primaries();
+    write_register(AddrMode, 32'(ModeFixedThreshold));
+    read_expect(AddrMode, 32'(ModeFixedThreshold), Okay);
+    write_register(AddrMode, 32'h0);
+    report_violations();
+  endtask
+
 
   initial begin
     $timeformat(-9, 1, " ns", 0);
@@ -2906,7 +3053,28 @@ module corbina_ht_tb;
       fail($sformatf("CORBINA_HT_COLUMNS is %0d, and the block is built for 6144 or 4096 only", Columns));
     check_model();
 
-    case (test_name)
+    run_test(test_name, 0);
+
+    // Run a second test after the first
+    // +then lets a run of the design description carry one more test behind
+    // its own, so the number of runs stays the same.
+    if ($value$plusargs("then=%s", then_name)) begin
+      note($sformatf("%s done, %s follows in the same run", test_name, then_name));
+      chained = 1;
+      watchdog_base = cycle;
+      test_name = then_name;
+      run_test(then_name, 1);
+    end
+
+    finish_run();
+  end
+
+  // Run one test by name
+  // A test that starts from time 0 can only be the first of a run.
+  task automatic run_test(string name, bit second);
+    if (second && (name == "min_reset" || name == "axil_powerup"))
+      fail($sformatf("%s starts from time 0, so it can't follow another test", name));
+    case (name)
       "workload":     run_workload();
       "gaps":         run_gaps();
       "backpressure": run_backpressure();
@@ -2921,25 +3089,9 @@ module corbina_ht_tb;
       "long_page":    run_long_page();
       "reset_ports":  run_reset_ports();
       "window_reset": run_window_reset();
-      default:        fail($sformatf("unknown test %s", test_name));
+      "axil_powerup": run_axil_powerup();
+      default:        fail($sformatf("unknown test %s%s", name, second ? " after another" : ""));
     endcase
-
-    // Run a second test after the first
-    // +then lets a run of the design description carry one of the reset
-    // tests behind an existing test, so the number of runs stays the same.
-    if ($value$plusargs("then=%s", then_name)) begin
-      note($sformatf("%s done, %s follows in the same run", test_name, then_name));
-      chained = 1;
-      watchdog_base = cycle;
-      test_name = then_name;
-      case (then_name)
-        "reset_ports":  run_reset_ports();
-        "window_reset": run_window_reset();
-        default:        fail($sformatf("unknown test %s after another", then_name));
-      endcase
-    end
-
-    finish_run();
-  end
+  endtask
 
 endmodule
--- /dev/null
+++ b/tb/powerup_start.sv
@@ -0,0 +1,51 @@
+// AXI4-Lite power-up start state
+
+`timescale 1ns / 1ps
+
+module powerup_start;
+
+  // Hold the start state until just before the first clk edge
+  // Both synchronizers already hold their reset and the divider's history is full, so the divider stops
+  // on the first clk edge without a divided edge while axil_reset is still 0. The AXI4-Lite registers
+  // then keep a pending response and their ready flops at 1 until s_axil_aresetn rises. Each register is
+  // forced and released rather than assigned, because its flop must stay its only writer, and it keeps
+  // the value until its next update.
+  initial begin
+    force u_reset_core.stage = 1'b1;
+    force u_reset_core.reset = 1'b1;
+    force u_reset_axil.stage = 1'b1;
+    force u_reset_axil.reset = 1'b1;
+    force u_clock_divider.both_history = 2'b11;
+    force u_clock_divider.toggle = 1'b0;
+    force u_clock_divider.edge_seen = 1'b0;
+    force u_clock_divider.axil_reset = 1'b0;
+    force u_axil_regs.state = u_axil_regs.RESPOND;
+    force u_axil_regs.is_write = 1'b1;
+    force u_axil_regs.write_ready = 1'b1;
+    force u_axil_regs.s_axil_arready = 1'b1;
+    force u_axil_regs.s_axil_bvalid = 1'b1;
+    force u_axil_regs.s_axil_rvalid = 1'b1;
+    force u_axil_regs.slave_error = 1'b0;
+    force u_axil_regs.s_axil_rdata = 32'h0;
+    #0.1;
+    release u_reset_core.stage;
+    release u_reset_core.reset;
+    release u_reset_axil.stage;
+    release u_reset_axil.reset;
+    release u_clock_divider.both_history;
+    release u_clock_divider.toggle;
+    release u_clock_divider.edge_seen;
+    release u_clock_divider.axil_reset;
+    release u_axil_regs.state;
+    release u_axil_regs.is_write;
+    release u_axil_regs.write_ready;
+    release u_axil_regs.s_axil_arready;
+    release u_axil_regs.s_axil_bvalid;
+    release u_axil_regs.s_axil_rvalid;
+    release u_axil_regs.slave_error;
+    release u_axil_regs.s_axil_rdata;
+  end
+
+endmodule
+
+bind corbina_ht powerup_start u_powerup_start ();
