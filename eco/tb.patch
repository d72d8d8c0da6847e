--- a/tb/corbina_ht_tb.sv
+++ b/tb/corbina_ht_tb.sv
@@ -33,6 +33,16 @@
   localparam int ErrorSetEdges = 2;
   localparam int ErrorClearEdges = 1;
 
+  // Last edge that may take a page start after s_axil_aresetn falls (its first low sample is edge 1), and
+  // after the response of a CTRL write that clears ENABLE (edge 0)
+  localparam int ResetLastPageEdge = 4;
+  localparam int WriteLastPageEdge = 1;
+
+  // The reset sweep lets the page start go at a fixed cycle, which puts it on edges 9 down to -2 of the
+  // twelve resets
+  localparam int PageSweepOffsets = 12;
+  localparam int PageReleaseAfterReset = 7;
+
   localparam int WorkloadBands = 4;
 
   // Xorshift generator, so that every simulator draws the same stimulus
@@ -193,6 +203,10 @@
   int watch_beat = -1;
   longint watch_cycle = -1;
   longint page_accept_cycle = -1;
+  longint page_offer_cycle = -1;
+  longint axil_reset_edge = -1;
+  longint response_edge = -1;
+  bit bvalid_before = 0;
 
   // Second model for a page whose mode may be either of two
   ht_model alternate;
@@ -201,6 +215,11 @@
   bit model_agrees = 1;
   bit alternate_agrees = 1;
 
+  // A page sweep records output mismatches instead of ending the run, so every offset is reported
+  bit sweep_tolerant = 0;
+  string sweep_mismatch = "";
+  string first_difference = "";
+
   int primaries = 16;
   int index_pool [$];
   logic [31:0] staging [4];
@@ -283,6 +302,8 @@
       s_px_tdata = beat.data;
       s_px_tlast = beat.last;
       s_px_tuser = beat.user;
+      if (beat.user)
+        page_offer_cycle = cycle + 1;
     end
     if (stream_armed && s_px_tvalid && s_px_tready === 1'b1) begin
       input_fire = 1;
@@ -321,28 +342,52 @@
       if (alternate_armed) begin
         out_beat_t other;
         other = alternate.expected.pop_front();
+        if (sweep_tolerant && model_agrees && first_difference == "" &&
+            !(m_pr_tdata === want.data && m_pr_tlast === want.last && m_pr_tuser === want.user))
+          first_difference = beat_difference(want);
         model_agrees &= m_pr_tdata === want.data && m_pr_tlast === want.last && m_pr_tuser === want.user;
         alternate_agrees &= m_pr_tdata === other.data && m_pr_tlast === other.last && m_pr_tuser === other.user;
         if (model_agrees || alternate_agrees)
           want = model_agrees ? want : other;
       end
       if (m_pr_tdata !== want.data || m_pr_tlast !== want.last || m_pr_tuser !== want.user) begin
-        string rows;
-        rows = "";
-        for (int r = 0; r < Rows; r++)
-          if (m_pr_tdata[4 * r +: 4] !== want.data[4 * r +: 4])
-            rows = {rows, $sformatf(" row %0d expected %0d got %0d;", r, want.data[4 * r +: 4], m_pr_tdata[4 * r +: 4])};
-        fail($sformatf("output mismatch, band %0d column %0d:%s tlast expected %0d got %b, tuser expected %0d got %b",
-                       want.band, want.column, rows, want.last, m_pr_tlast, want.user, m_pr_tuser));
+        if (!sweep_tolerant)
+          fail({"output mismatch, ", beat_difference(want)});
+        if (sweep_mismatch == "")
+          sweep_mismatch = beat_difference(want);
       end
       if (want.last)
         note($sformatf("band %0d checked, %0d beats out", want.band, output_beats));
     end
   end
 
+  // Where the output beat parts from the expected one
+  function automatic string beat_difference(out_beat_t want);
+    string rows;
+    rows = "";
+    for (int r = 0; r < Rows; r++)
+      if (m_pr_tdata[4 * r +: 4] !== want.data[4 * r +: 4])
+        rows = {rows, $sformatf(" row %0d expected %0d got %0d;", r, want.data[4 * r +: 4], m_pr_tdata[4 * r +: 4])};
+    if (m_pr_tlast !== want.last)
+      rows = {rows, $sformatf(" tlast expected %0d got %b;", want.last, m_pr_tlast)};
+    if (m_pr_tuser !== want.user)
+      rows = {rows, $sformatf(" tuser expected %0d got %b;", want.user, m_pr_tuser)};
+    return $sformatf("band %0d column %0d:%s", want.band, want.column, rows.substr(0, rows.len() - 2));
+  endfunction
+
   // AXI4-Lite outputs low from the third edge of s_axil_aresetn
-  always @(negedge s_axil_aresetn)
+  // The first clk edge after s_axil_aresetn falls is the first to sample it low.
+  always @(negedge s_axil_aresetn) begin
     axil_reset_seen = 1;
+    axil_reset_edge = cycle + 1;
+  end
+
+  // Record the clk edge on which each write response rises
+  always @(negedge clk) begin
+    if (s_axil_bvalid === 1'b1 && !bvalid_before)
+      response_edge = cycle;
+    bvalid_before = s_axil_bvalid === 1'b1;
+  end
 
   always @(negedge s_axil_aclk) begin
     if (axil_reset_edges >= 3) begin
@@ -1580,6 +1625,187 @@
       window_read_under_core_reset(k, k % 2 == 0, 4 + k % 5);
   endtask
 
+  // One-band page whose first beat meets an event that clears ENABLE, with the block idle at a band boundary
+  // The event is s_axil_aresetn falling or a CTRL write of 0. Edges are counted as the interface counts them
+  // for that event, and a page start may be taken up to last_edge and never after it, until ENABLE is set
+  // again. A page taken in time must run in the mode set before the event.
+  task automatic page_start_against_disable(input bit by_reset, input int offset, output bit passed,
+                                            output bit accepted, output int taken);
+    bit [1:0] page_mode;
+    int base;
+    int offered;
+    int last_edge;
+    int length;
+    int waited;
+    longint origin;
+    longint enable_edge;
+    logic [1:0] response;
+    string name;
+    string outcome;
+    string seen;
+    string reason;
+    string verdict;
+
+    name = by_reset ? "s_axil_aresetn" : "CTRL write";
+    page_mode = ModeDiffusionOff | ModeFixedThreshold;
+    last_edge = by_reset ? ResetLastPageEdge : WriteLastPageEdge;
+    write_register(AddrMode, 32'(page_mode));
+    set_enable(1);
+
+    // Hold the page start and run a second model in the reset value of MODE
+    base = accepted_beats;
+    hold_beat = base;
+    queue_band(1);
+    alternate = new model;
+    mode_alternate = 2'b00;
+    model_agrees = 1;
+    alternate_agrees = 1;
+    alternate_armed = 1;
+    sweep_tolerant = 1;
+    sweep_mismatch = "";
+    first_difference = "";
+    wait_cycles(16);
+
+    // Move the event against the first beat
+    length = 8 + main_random.range(0, 4);
+    @(negedge s_axil_aclk);
+    fork
+      begin
+        if (by_reset) begin
+          wait_cycles(offset);
+          #(period_ns * 0.3);
+          pulse_axil_reset(real'(length) * period_ns);
+        end else begin
+          axil_write(AddrCtrl, 32'h0, 4'hF, response);
+          if (response !== Okay)
+            fail($sformatf("CTRL write of 0 near a page start gave resp %b", response));
+        end
+      end
+      begin
+        wait_cycles(by_reset ? PageReleaseAfterReset : offset);
+        #(period_ns * 0.25);
+        hold_beat = -1;
+      end
+    join
+    wait_cycles(40);
+
+    origin = by_reset ? axil_reset_edge - 1 : response_edge;
+    offered = int'(page_offer_cycle - origin);
+    reason = "";
+    accepted = accepted_beats > base;
+    taken = int'(page_accept_cycle - origin);
+    if (accepted) begin
+      outcome = $sformatf("accepted at edge %0d", taken);
+      if (taken > last_edge)
+        reason = $sformatf("; taken after edge %0d", last_edge);
+    end else begin
+      outcome = "refused";
+
+      // Set ENABLE again, which must take the page
+      if (by_reset)
+        write_register(AddrMode, 32'(page_mode));
+      set_enable(1);
+      wait_cycles(1);
+      enable_edge = response_edge;
+      waited = 0;
+      while (accepted_beats == base) begin
+        wait_cycles(1);
+        waited++;
+        if (waited > 400)
+          fail($sformatf("%s offset %0d: page start not taken after ENABLE was set again", name, offset));
+      end
+      if (page_accept_cycle <= enable_edge) begin
+        accepted = 1;
+        taken = int'(page_accept_cycle - origin);
+        outcome = $sformatf("accepted at edge %0d", taken);
+        reason = $sformatf("; taken at edge %0d, before ENABLE was set again", taken);
+      end else begin
+        outcome = $sformatf("refused, taken %0d cycles after ENABLE was set again", page_accept_cycle - enable_edge);
+      end
+    end
+
+    // Wait for the whole band
+    waited = 0;
+    while (model.expected.size() != 0 || alternate.expected.size() != 0 || source_queue.size() != 0 ||
+           s_px_tvalid) begin
+      wait_cycles(1);
+      waited++;
+      if (waited > 4 * Columns)
+        fail($sformatf("page of the sweep stalled at %0d of %0d beats, %0d output beats expected",
+                       accepted_beats - base, Columns, model.expected.size()));
+    end
+    wait_cycles(20);
+    if (accepted_beats - base != Columns)
+      reason = {reason, $sformatf("; %0d beats taken, expected %0d", accepted_beats - base, Columns)};
+
+    // Judge the mode by the model that the whole page matched
+    if (model_agrees)
+      seen = $sformatf("%0d", page_mode);
+    else if (alternate_agrees)
+      seen = $sformatf("%0d", mode_alternate);
+    else
+      seen = "unknown";
+    if (!model_agrees)
+      reason = {reason, $sformatf("; page ran in mode %s, expected %0d, first difference %s", seen, page_mode,
+                                  first_difference)};
+    if (sweep_mismatch != "")
+      reason = {reason, "; matched neither model from ", sweep_mismatch};
+    passed = reason == "";
+    if (passed)
+      verdict = "pass";
+    else
+      verdict = {"FAIL (", reason.substr(2, reason.len() - 1), ")"};
+    note($sformatf("%s offset %0d: page start offered at edge %0d, %s, mode %s, %s", name, offset, offered, outcome,
+                   seen, verdict));
+
+    if (!model_agrees)
+      model = alternate;
+    alternate_armed = 0;
+    sweep_tolerant = 0;
+  endtask
+
+  // Sweep a page start across an event that clears ENABLE
+  // The sweep must take a page on the last edge allowed and refuse one after it, or it did not cross.
+  task automatic page_start_sweep(bit by_reset);
+    bit passed;
+    bit accepted;
+    int taken;
+    int last_edge;
+    int judged;
+    int failures;
+    int at_last_edge;
+    int refused;
+    string name;
+
+    name = by_reset ? "s_axil_aresetn" : "CTRL write";
+    last_edge = by_reset ? ResetLastPageEdge : WriteLastPageEdge;
+    judged = 0;
+    failures = 0;
+    at_last_edge = 0;
+    refused = 0;
+    note($sformatf("%s swept against a page start at %0d offsets, last edge allowed %0d", name, PageSweepOffsets,
+                   last_edge));
+    for (int k = 0; k < PageSweepOffsets; k++) begin
+      page_start_against_disable(by_reset, k, passed, accepted, taken);
+      judged++;
+      if (!passed)
+        failures++;
+      if (accepted && taken == last_edge)
+        at_last_edge++;
+      if (!accepted)
+        refused++;
+    end
+
+    note($sformatf("%s sweep: %0d offsets judged, %0d passed, %0d failed, %0d taken on edge %0d, %0d refused", name,
+                   judged, judged - failures, failures, at_last_edge, last_edge, refused));
+    if (judged != PageSweepOffsets)
+      fail($sformatf("%s sweep judged %0d of %0d offsets", name, judged, PageSweepOffsets));
+    if (failures != 0)
+      fail($sformatf("%s sweep: %0d of %0d offsets failed", name, failures, judged));
+    if (at_last_edge == 0 || refused == 0)
+      fail($sformatf("%s sweep did not cross edge %0d", name, last_edge));
+  endtask
+
   // AXI4-Lite reset at one core-cycle offset into a transfer
   task automatic axil_reset_at(int offset, bit is_write);
     logic [31:0] data;
@@ -1735,6 +1961,8 @@
                    new_seen));
     if (old_seen == 0 || new_seen == 0)
       fail("the s_axil_aresetn sweep did not cross the window write");
+
+    page_start_sweep(1);
   endtask
 
   // Resets at their minimum lengths
@@ -2117,6 +2345,8 @@
     read_expect(AddrCtrl, 32'h1, Okay);
     wait_drained();
     input_full_rate = 0;
+
+    page_start_sweep(0);
   endtask
 
 
