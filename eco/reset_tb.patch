--- a/tb/corbina_ht_tb.sv
+++ b/tb/corbina_ht_tb.sv
@@ -106,6 +106,8 @@
 
   // Run selection
   string test_name = "workload";
+  string then_name = "";
+  bit chained = 0;
   int unsigned seed = 1;
   real period_ns = 1.25;
 
@@ -254,6 +256,23 @@
   logic [31:0] staging [4];
   bit staging_known = 0;
 
+  // Handshake outputs while a reset input is low
+  bit reset_port_checks = 0;
+  bit core_released = 0;
+  bit axil_released = 0;
+  int core_low_edges = 0;
+  int core_high_edges = 0;
+  int axil_low_edges = 0;
+  int axil_high_edges = 2;
+  int px_beats_in_reset = 0;
+  int pr_beats_in_reset = 0;
+  string px_taken_edges = "";
+
+  // Checks that a run reports together at its end
+  string violation_names [$];
+  int violation_count [string];
+  string violation_first [string];
+
   // Reporting
   function automatic void fail(string message);
     $display("ERROR test=%s seed=%0d time=%0t cycle=%0d: %s", test_name, seed, $time, cycle, message);
@@ -276,11 +295,14 @@
   end
 
   // Watchdog
+  // A second test in the same run gets the limit again from its own start.
+  longint watchdog_base = 0;
+
   initial begin
     longint limit;
     limit = 700000;
     void'($value$plusargs("watchdog_cycles=%d", limit));
-    wait (cycle >= limit);
+    wait (cycle >= watchdog_base + limit);
     fail($sformatf("watchdog: run still going after %0d cycles", limit));
   end
 
@@ -457,6 +479,115 @@
       fail(no_write_response_case);
   end
 
+  // Count a failed check and keep its first message
+  function automatic void violation(string check, string message);
+    if (!violation_count.exists(check)) begin
+      violation_names.push_back(check);
+      violation_count[check] = 0;
+      violation_first[check] = message;
+      note($sformatf("FAILED %s: %s", check, message));
+    end
+    violation_count[check]++;
+  endfunction
+
+  function automatic void report_violations();
+    string text;
+    text = "";
+    foreach (violation_names[i])
+      text = {text, $sformatf("; %s, %0d failed, first %s", violation_names[i], violation_count[violation_names[i]],
+                              violation_first[violation_names[i]])};
+    if (violation_names.size() != 0)
+      fail($sformatf("%0d checks failed%s", violation_names.size(), text));
+  endfunction
+
+  // Stream outputs while the core is in reset
+  // s_px takes no beat from the first clk edge that samples rst_n low to the second edge that samples it
+  // high, the last on which the core is cleared. m_pr_tvalid is low over the same edges, so neither
+  // output changes when rst_n rises.
+  function automatic void check_core_outputs(string when, bit on_edge, bit check_primary);
+    string phase;
+    phase = core_released ? "in core reset" : "at power-up";
+    if (s_px_tready !== 1'b0) begin
+      if (on_edge && s_px_tvalid === 1'b1 && s_px_tready === 1'b1) begin
+        px_beats_in_reset++;
+        violation({"s_px_tready ", phase}, $sformatf("s_px took a beat %s", when));
+        px_taken_edges = {px_taken_edges, px_taken_edges == "" ? "" : ", ", when.substr(3, when.len() - 1)};
+      end else begin
+        violation({"s_px_tready ", phase}, $sformatf("s_px_tready %b with s_px_tvalid %b %s", s_px_tready,
+                                                     s_px_tvalid, when));
+      end
+    end
+    if (check_primary && m_pr_tvalid !== 1'b0) begin
+      if (on_edge && m_pr_tvalid === 1'b1 && m_pr_tready === 1'b1)
+        pr_beats_in_reset++;
+      violation({"m_pr_tvalid ", core_released ? "in rst_n" : "at power-up"},
+                $sformatf("m_pr_tvalid %b with m_pr_tready %b %s", m_pr_tvalid, m_pr_tready, when));
+    end
+  endfunction
+
+  function automatic void check_axil_outputs(string when);
+    string phase;
+    phase = axil_released ? "in s_axil_aresetn" : "at power-up";
+    if (s_axil_rvalid !== 1'b0)
+      violation({"s_axil_rvalid ", phase}, $sformatf("s_axil_rvalid %b with s_axil_rready %b %s", s_axil_rvalid,
+                                                     s_axil_rready, when));
+    if (s_axil_bvalid !== 1'b0)
+      violation({"s_axil_bvalid ", phase}, $sformatf("s_axil_bvalid %b with s_axil_bready %b %s", s_axil_bvalid,
+                                                     s_axil_bready, when));
+    if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000)
+      violation({"AXI4-Lite ready ", phase}, $sformatf("awready %b wready %b arready %b %s", s_axil_awready,
+                                                       s_axil_wready, s_axil_arready, when));
+  endfunction
+
+  // Read the outputs before each clk edge acts
+  always @(posedge clk) begin
+    string when;
+    if (rst_n !== 1'b1) begin
+      core_low_edges++;
+      core_high_edges = 0;
+      when = $sformatf("on clk edge %0d of rst_n", core_low_edges);
+    end else begin
+      if (core_high_edges < 3)
+        core_high_edges++;
+      when = $sformatf("on clk edge %0d after rst_n rose", core_high_edges);
+    end
+    if (reset_port_checks && core_high_edges <= 2)
+      check_core_outputs(when, 1, 1);
+    if (core_high_edges == 3)
+      core_released = 1;
+
+    // The AXI4-Lite outputs also stay low on the first clk edge after s_axil_aresetn rises
+    if (s_axil_aresetn !== 1'b1) begin
+      axil_low_edges++;
+      axil_high_edges = 0;
+      if (reset_port_checks)
+        check_axil_outputs($sformatf("on clk edge %0d of s_axil_aresetn", axil_low_edges));
+    end else begin
+      if (axil_high_edges < 2)
+        axil_high_edges++;
+      if (reset_port_checks && axil_high_edges == 1 && axil_low_edges > 0)
+        check_axil_outputs("on the first clk edge after s_axil_aresetn rose");
+      axil_low_edges = 0;
+      axil_released = 1;
+    end
+  end
+
+  // Check again just after each reset falls, before any edge
+  always @(negedge rst_n) begin
+    core_low_edges = 0;
+    if (reset_port_checks) begin
+      #0.001;
+      check_core_outputs("1 ps after rst_n fell", 0, 1);
+    end
+  end
+
+  always @(negedge s_axil_aresetn) begin
+    if (reset_port_checks) begin
+      #0.001;
+      check_axil_outputs("1 ps after s_axil_aresetn fell");
+    end
+  end
+
   // Wait for a number of core cycles, ending at a falling edge
   task automatic wait_cycles(int count);
     repeat (count)
@@ -2459,6 +2590,308 @@
     page_start_sweep(0);
   endtask
 
+  // Read or write response held by its ready low when s_axil_aresetn falls
+  task automatic held_response_reset(bit is_write, int delay);
+    bit taken;
+    int waited;
+
+    @(negedge s_axil_aclk);
+    if (is_write) begin
+      s_axil_bready = 1'b0;
+      s_axil_awvalid = 1'b1;
+      s_axil_awaddr = AddrWdata;
+      s_axil_wvalid = 1'b1;
+      s_axil_wdata = 32'h5A5A_0000 + 32'(delay);
+      s_axil_wstrb = 4'hF;
+    end else begin
+      s_axil_rready = 1'b0;
+      s_axil_arvalid = 1'b1;
+      s_axil_araddr = AddrId;
+    end
+
+    // Wait for the address handshake, then for the response
+    waited = 0;
+    do begin
+      taken = is_write ? s_axil_awready === 1'b1 : s_axil_arready === 1'b1;
+      @(negedge s_axil_aclk);
+      waited++;
+      if (waited > 20)
+        fail($sformatf("%s of %h not taken", is_write ? "write" : "read", is_write ? AddrWdata : AddrId));
+    end while (!taken);
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    s_axil_arvalid = 1'b0;
+    while ((is_write ? s_axil_bvalid : s_axil_rvalid) !== 1'b1) begin
+      @(negedge s_axil_aclk);
+      waited++;
+      if (waited > 40)
+        fail($sformatf("no response to the %s of %h", is_write ? "write" : "read", is_write ? AddrWdata : AddrId));
+    end
+
+    // Drop the reset in the low phase of clk
+    wait_cycles(delay);
+    #(period_ns * 0.3);
+    note($sformatf("%s high with %s low, s_axil_aresetn falls %0d cycles later for 12 cycles",
+                   is_write ? "s_axil_bvalid" : "s_axil_rvalid", is_write ? "s_axil_bready" : "s_axil_rready", delay));
+    pulse_axil_reset(12.0 * period_ns);
+    s_axil_rready = 1'b1;
+    s_axil_bready = 1'b1;
+    wait_cycles(4);
+    read_expect(AddrWdata, 32'h0, Okay);
+  endtask
+
+  // Address offered when s_axil_aresetn falls, which the master drops with the reset
+  task automatic address_reset(bit is_write, int delay);
+    @(negedge s_axil_aclk);
+    if (is_write) begin
+      s_axil_awvalid = 1'b1;
+      s_axil_awaddr = AddrWdata + 13'h4;
+      s_axil_wvalid = 1'b1;
+      s_axil_wdata = 32'hC3C3_0000 + 32'(delay);
+      s_axil_wstrb = 4'hF;
+    end else begin
+      s_axil_arvalid = 1'b1;
+      s_axil_araddr = AddrId;
+    end
+    wait_cycles(delay);
+    #(period_ns * 0.3);
+    note($sformatf("s_axil_aresetn %0d cycles after a %s address is offered", delay, is_write ? "write" : "read"));
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    s_axil_arvalid = 1'b0;
+    pulse_axil_reset(8.0 * period_ns);
+    wait_cycles(4);
+    read_expect(AddrWdata + 13'h4, 32'h0, Okay);
+  endtask
+
+  // Primary beat held by m_pr_tready low when rst_n falls
+  task automatic held_beat_reset(int number);
+    int base;
+    base = accepted_beats;
+    sink_hold = 1;
+    for (int x = 0; x < 60; x++)
+      queue_beat(random_column(), 0, x == 0);
+    wait_cycles(200);
+    if (m_pr_tvalid !== 1'b1)
+      fail($sformatf("m_pr_tvalid %b with m_pr_tready held low after %0d columns of a page", m_pr_tvalid,
+                     accepted_beats - base));
+    wait_cycles(number % 2);
+    #(period_ns * 0.3);
+    note($sformatf("rst_n for 8 cycles with a primary beat held, %0d of 60 columns taken", accepted_beats - base));
+    pulse_core_reset(8.0 * period_ns);
+    wait_cycles(4);
+    source_flush = 1;
+    sink_hold = 0;
+    wait_cycles(20);
+  endtask
+
+  // rst_n in the low phase of clk against a full-rate page
+  // The source is not reset and keeps its next beat offered. The page is dropped after the reset.
+  task automatic stream_reset(int number, int count);
+    int length;
+    int base;
+    int taken_before;
+    logic ready_before;
+
+    length = 4 + number % 7;
+    base = accepted_beats;
+    queue_band(1);
+    base += 32 + main_random.range(0, 200);
+    wait (accepted_beats >= base);
+    wait_cycles(number % 2);
+    #(period_ns * 0.3);
+    ready_before = s_px_tready;
+    taken_before = px_beats_in_reset;
+    px_taken_edges = "";
+    pulse_core_reset(real'(length) * period_ns);
+    wait_cycles(3);
+    source_flush = 1;
+    wait_cycles(2);
+    note($sformatf("rst_n %0d of %0d for %0d cycles, s_px_tready %b as it fell, beats taken in core reset: %0d%s",
+                   number + 1, count, length, ready_before, px_beats_in_reset - taken_before,
+                   px_taken_edges == "" ? "" : {", on ", px_taken_edges}));
+  endtask
+
+  // Stream and AXI4-Lite handshakes while their reset input is low
+  task automatic run_reset_ports();
+    localparam int StreamResets = 16;
+
+    // Start from time 0 unless the run began with another test
+    reset_port_checks = 1;
+    m_pr_tready = 1'b1;
+    s_px_tvalid = 1'b1;
+    if (!chained) begin
+      note("both resets low from time 0, with m_pr_tready high and a beat offered on s_px");
+      #0.001;
+      check_core_outputs("1 ps after time 0", 0, 1);
+      check_axil_outputs("1 ps after time 0");
+    end
+    power_up();
+
+    // Withdraw the beat offered since time 0, which ENABLE at 0 keeps out
+    source_flush = 1;
+    load_table(32);
+    load_tile(0);
+
+    note("responses held by their ready low into s_axil_aresetn");
+    for (int delay = 0; delay < 4; delay++) begin
+      held_response_reset(0, delay);
+      held_response_reset(1, delay);
+    end
+
+    note("addresses offered into s_axil_aresetn");
+    for (int delay = 0; delay < 4; delay++) begin
+      address_reset(0, delay);
+      address_reset(1, delay);
+    end
+
+    note("primary beats held by m_pr_tready low into rst_n");
+    set_enable(1);
+    for (int k = 0; k < 2; k++)
+      held_beat_reset(k);
+
+    note($sformatf("%0d rst_n pulses against a full-rate page", StreamResets));
+    for (int k = 0; k < StreamResets; k++)
+      stream_reset(k, StreamResets);
+
+    note("one page after the resets");
+    queue_band(1);
+    wait_drained();
+    note($sformatf("%0d beats taken on s_px and %0d on m_pr while their logic was in reset", px_beats_in_reset,
+                   pr_beats_in_reset));
+    report_violations();
+  endtask
+
+  // Window write at the end of the idle wait after a band, cut by s_axil_aresetn
+  // The write starts between 26 and 35 cycles after the edge that takes the band's last column, about
+  // when BUSY falls, so it waits for the eighth idle cycle. The reset falls 3 to 11 cycles after the
+  // start and must leave the entry with either its old or its new value.
+  task automatic window_write_at_idle(int target, int start_after, int reset_after, int phase,
+                                      output int outcome);
+    logic [31:0] unused_data;
+    logic [1:0] unused;
+    logic [1:0] write_response;
+    bit aborted;
+    int index;
+    int words;
+    int base;
+    longint last_column;
+    longint started;
+    logic [12:0] address;
+    logic [127:0] old_entry;
+    logic [127:0] new_entry;
+    logic [127:0] got;
+    string names [] = '{"TABLE0", "TABLE1", "TILE"};
+    string what;
+
+    if (target == 2) begin
+      index = main_random.range(0, 127);
+      address = AddrTile + 13'(4 * index);
+      words = 2;
+      old_entry = {64'h0, model.tile_word[index]};
+      new_entry = {64'h0, ~model.tile_word[index]};
+    end else begin
+      index = index_pool[main_random.range(0, index_pool.size() - 1)];
+      address = (target == 0 ? AddrTable0 : AddrTable1) + 13'(4 * index);
+      words = 4;
+      old_entry = model.table_entry[target][index];
+      new_entry = ~old_entry;
+    end
+
+    // Set the row slots against the divider with a core reset released on one of two clk phases
+    @(negedge s_axil_aclk);
+    wait_cycles(phase);
+    #(period_ns * 0.3);
+    pulse_core_reset(4.0 * period_ns);
+    wait_cycles(8);
+
+    // Stream one band and clear ENABLE in its middle
+    base = accepted_beats;
+    set_enable(1);
+    queue_band(1);
+    wait (accepted_beats >= base + Columns / 2);
+    set_enable(0);
+    for (int i = 0; i < 4; i++)
+      write_register(AddrWdata + 13'(4 * i), new_entry[32 * i +: 32]);
+    staging_known = 1;
+    while (accepted_beats < base + Columns)
+      wait_cycles(1);
+    last_column = last_input_cycle;
+
+    // Start the write on the first divided clock edge at or after the chosen cycle
+    while (cycle + 2 < last_column + start_after)
+      @(negedge s_axil_aclk);
+    fork
+      axil_access(0, '0, 1, address, 32'h0, 4'hF, unused_data, unused, write_response, aborted);
+      begin
+        @(negedge s_axil_aclk);
+        started = cycle;
+        wait_cycles(reset_after);
+        #(period_ns * 0.3);
+        pulse_axil_reset(8.0 * period_ns);
+      end
+    join
+    what = $sformatf("window write to %s[%0d] at L+%0d, s_axil_aresetn %0d cycles after it, core reset phase %0d",
+                     names[target], index, started - last_column, reset_after, phase);
+
+    // Read the entry back, with no write response allowed meanwhile
+    no_write_response = 1;
+    no_write_response_case = {"write response after s_axil_aresetn cut the ", what};
+    access_deadline = cycle + 400;
+    access_case = {"no response to the read after the ", what};
+    read_window(address, words, got);
+    access_deadline = -1;
+    no_write_response = 0;
+
+    if (got === old_entry) begin
+      outcome = 0;
+    end else if (got === new_entry) begin
+      outcome = 1;
+    end else begin
+      outcome = 2;
+      violation($sformatf("%s entry after s_axil_aresetn", names[target]),
+                $sformatf("%s left %h, neither old %h nor new %h", what, got, old_entry, new_entry));
+    end
+    note($sformatf("%s: %s, entry holds %s", what, aborted ? "no response" :
+                   write_response === Okay ? "OKAY first" : "SLVERR first",
+                   outcome == 0 ? "its old value" : outcome == 1 ? "its new value" : "neither value"));
+
+    // Restore both table copies alike
+    if (target == 2)
+      load_tile_word(index, old_entry[63:0]);
+    else
+      load_table_entry(index, old_entry);
+  endtask
+
+  task automatic run_window_reset();
+    int outcome;
+    int seen [3];
+    int trial;
+
+    power_up();
+    load_table(32);
+    load_tile(1);
+    seen = '{0, 0, 0};
+    trial = 0;
+
+    // Sweep one reset offset in each s_axil_aclk period, because the AXI4-Lite logic takes its reset on
+    // divided edges only
+    note("window writes at the end of a band's idle wait, cut by s_axil_aresetn");
+    for (int phase = 0; phase < 2; phase++)
+      for (int start_after = 26; start_after <= 34; start_after += 2)
+        for (int reset_after = 3; reset_after <= 11; reset_after += 2) begin
+          window_write_at_idle(trial % 3, start_after, reset_after, phase, outcome);
+          seen[outcome]++;
+          trial++;
+        end
+
+    note($sformatf("%0d window writes cut by s_axil_aresetn: %0d kept the old entry, %0d took the new one, %0d neither",
+                   trial, seen[0], seen[1], seen[2]));
+    if (seen[0] == 0 || seen[1] == 0)
+      fail("the s_axil_aresetn sweep did not cross the end of the idle wait");
+    report_violations();
+  endtask
+
 
   initial begin
     $timeformat(-9, 1, " ns", 0);
@@ -2486,9 +2919,26 @@
       "malformed":    run_malformed();
       "disable":      run_disable();
       "long_page":    run_long_page();
+      "reset_ports":  run_reset_ports();
+      "window_reset": run_window_reset();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // Run a second test after the first
+    // +then lets a run of the design description carry one of the reset
+    // tests behind an existing test, so the number of runs stays the same.
+    if ($value$plusargs("then=%s", then_name)) begin
+      note($sformatf("%s done, %s follows in the same run", test_name, then_name));
+      chained = 1;
+      watchdog_base = cycle;
+      test_name = then_name;
+      case (then_name)
+        "reset_ports":  run_reset_ports();
+        "window_reset": run_window_reset();
+        default:        fail($sformatf("unknown test %s after another", then_name));
+      endcase
+    end
+
     finish_run();
   end
 
