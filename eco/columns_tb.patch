--- a/tb/corbina_ht_tb.sv
+++ b/tb/corbina_ht_tb.sv
@@ -43,7 +43,20 @@
   localparam int PageSweepOffsets = 12;
   localparam int PageReleaseAfterReset = 7;
 
-  localparam int WorkloadBands = 4;
+  // Part number in ID and the macros that the BIST runs
+  // Columns comes from the model package, which reads CORBINA_HT_COLUMNS as the RTL does.
+  localparam logic [15:0] PartNumber = (Columns == 4096) ? 16'h4834 : 16'h4854;
+  localparam int BankColumns = 2048;
+  localparam int Macros = 3 + 3 * (Columns / BankColumns);
+  localparam logic [11:0] MacrosPresent = 12'((1 << Macros) - 1);
+
+  // Stream as many cycles as four bands of 6,144 columns at every column count
+  localparam int WorkloadBands = 4 * 6144 / Columns;
+
+  // Table entry whose choice with diffusion off is the threshold's upper four bits
+  localparam int ProbeIndex = 0;
+  localparam logic [127:0] ProbeEntry = {16{8'h10}};
+  localparam int ProbeBands = 9;
 
   // Xorshift generator, so that every simulator draws the same stimulus
   class ht_random;
@@ -215,6 +228,10 @@
   bit model_agrees = 1;
   bit alternate_agrees = 1;
 
+  // Bands checked to their last column that continue a page
+  bit band_continues = 0;
+  int continuing_bands = 0;
+
   // A page sweep records output mismatches instead of ending the run, so every offset is reported
   bit sweep_tolerant = 0;
   string sweep_mismatch = "";
@@ -356,6 +373,10 @@
         if (sweep_mismatch == "")
           sweep_mismatch = beat_difference(want);
       end
+      if (want.column == 0)
+        band_continues = !want.user;
+      if (want.last && band_continues)
+        continuing_bands++;
       if (want.last)
         note($sformatf("band %0d checked, %0d beats out", want.band, output_beats));
     end
@@ -807,8 +828,8 @@
   task automatic read_primaries();
     logic [31:0] id;
     read_register(AddrId, id);
-    if (id[31:8] !== 24'h4854_00)
-      fail($sformatf("ID reads %h", id));
+    if (id[31:8] !== {PartNumber, 8'h00})
+      fail($sformatf("ID reads %h, expected %h_00xx at %0d columns", id, PartNumber, Columns));
     primaries = int'(id[7:0]);
     if (primaries < 12 || primaries > 16)
       fail($sformatf("ID gives %0d primaries, outside 12 to 16", primaries));
@@ -916,7 +937,7 @@
 
     expect_value("term below at column 0", below_term(0, 100, 100, 1, 100), 50);
     expect_value("term below inside", below_term(1, 100, 100, 1, 100), 56);
-    expect_value("term below at column 6143", below_term(1, 100, 100, 0, 100), 37);
+    expect_value($sformatf("term below at column %0d", Columns - 1), below_term(1, 100, 100, 0, 100), 37);
     expect_value("term below saturated high", below_term(1, 255, 255, 1, 255), 63);
     expect_value("term below saturated low", below_term(1, -255, -255, 1, -255), -64);
 
@@ -987,6 +1008,79 @@
     full_rate = 0;
     if (output_beats != 9 * Columns)
       fail($sformatf("%0d output beats, expected %0d", output_beats, 9 * Columns));
+    note($sformatf("%s and the wrap after column %0d checked in %0d continuing bands", bank_changes(), Columns - 1,
+                   continuing_bands));
+    if (continuing_bands != 8)
+      fail($sformatf("%0d continuing bands checked in the page, expected 8", continuing_bands));
+
+    threshold_probe();
+  endtask
+
+  function automatic string bank_changes();
+    string text;
+    text = "";
+    for (int x = BankColumns; x < Columns; x += BankColumns) begin
+      if (text != "")
+        text = {text, " and "};
+      text = {text, $sformatf("%0d", x)};
+    end
+    if (Columns / BankColumns > 2)
+      return {"bank changes at columns ", text};
+    return {"bank change at column ", text};
+  endfunction
+
+  // Choice of the probe entry at one threshold
+  function automatic int probe_choice(int threshold_value);
+    vector_t coverage;
+    vector_t zero;
+    vector_t residual;
+    int picked;
+    foreach (coverage[k]) begin
+      coverage[k] = int'(ProbeEntry[8 * k +: 8]);
+      zero[k] = 0;
+    end
+    pixel(primaries, coverage, zero, zero, threshold_value, 1, picked, residual);
+    return picked;
+  endfunction
+
+  // Page of the probe entry with diffusion off, so each primary shows the threshold that the block used
+  // A tile word fetched for the wrong band at a band change then shows in columns 0 to 7 of the next band.
+  // The last band starts a new page, where the tile row count restarts.
+  task automatic threshold_probe();
+    int beats_before;
+    int continuing_before;
+    int wrong_line;
+
+    set_enable(0);
+    wait_idle();
+    load_table_entry(ProbeIndex, ProbeEntry);
+    index_pool = '{ProbeIndex};
+    write_register(AddrMode, 32'(ModeDiffusionOff));
+
+    // Expect every column 0 to 7 of a continuing band to tell its tile row from the band before's
+    for (int b = 1; b < ProbeBands; b++)
+      for (int r = 0; r < Rows; r++)
+        for (int x = 0; x < 8; x++) begin
+          wrong_line = Rows * (b - 1) + r;
+          if (probe_choice(model.threshold(Rows * b + r, x)) == probe_choice(model.threshold(wrong_line, x)))
+            fail($sformatf("probe gives one primary for tile rows %0d and %0d at column %0d", Rows * b + r,
+                           wrong_line, x));
+        end
+
+    note($sformatf("probe page of %0d bands with diffusion off over the distinct tile, then a page start on band %0d",
+                   ProbeBands, ProbeBands));
+    beats_before = output_beats;
+    continuing_before = continuing_bands;
+    set_enable(1);
+    for (int b = 0; b <= ProbeBands; b++)
+      queue_band(b == 0 || b == ProbeBands);
+    wait_drained();
+    if (output_beats - beats_before != (ProbeBands + 1) * Columns)
+      fail($sformatf("%0d output beats of the probe pages, expected %0d", output_beats - beats_before,
+                     (ProbeBands + 1) * Columns));
+    if (continuing_bands - continuing_before != ProbeBands - 1)
+      fail($sformatf("%0d continuing bands checked in the probe page, expected %0d",
+                     continuing_bands - continuing_before, ProbeBands - 1));
   endtask
 
   // Random input gaps and output stalls
@@ -1427,7 +1521,7 @@
       window_access_under_bist_reset(k, 1);
     end
 
-    note("BIST on all twelve macros");
+    note($sformatf("BIST on all %0d macros", Macros));
     write_expect(AddrBistCtrl, 32'h1, Okay);
     started = cycle;
     read_status_bit(StatusBistRun, 1, "BIST_RUN after start");
@@ -1452,6 +1546,9 @@
         fail("BIST_STATUS.DONE never rose");
     end while (value[0] !== 1'b1);
     note($sformatf("BIST_STATUS %h after %0d cycles, DONE still clear at %0d", value, cycle - started, clear_at));
+    if ((value[27:16] & ~MacrosPresent) !== 12'h0)
+      fail($sformatf("BIST_STATUS %h sets FAIL bits above bit %0d, where no macro is built at %0d columns", value,
+                     15 + Macros, Columns));
     if (value !== 32'h3)
       fail($sformatf("BIST_STATUS %h, expected DONE and PASS with no FAIL bit", value));
     read_status_bit(StatusBistRun, 0, "BIST_RUN after DONE");
@@ -1552,7 +1649,7 @@
     queue_band(1);
     queue_band(0);
 
-    stop = Columns + main_random.range(500, 5000);
+    stop = Columns + main_random.range(500, Columns - 1144);
     wait (accepted_beats >= stop);
     sink_ready_percent = 70;
     note($sformatf("rst_n in mid-traffic after %0d beats", accepted_beats));
@@ -2134,13 +2231,14 @@
     if (status[9:8] !== 2'b00)
       fail($sformatf("STATUS %h after clearing TLAST_ERR", status));
 
-    note("TUSER on column 3000");
+    note($sformatf("TLAST on column %0d, then TUSER on column 3000 of the next band", Columns - 1));
     wait (accepted_beats >= 6 + Columns + 3500);
     read_register(AddrStatus, status);
     if (status[9:8] !== 2'b10)
-      fail($sformatf("STATUS %h after TUSER on column 3000, expected TUSER_ERR only", status));
+      fail($sformatf("STATUS %h after TLAST on column %0d and TUSER on column 3000, expected TUSER_ERR only", status,
+                     Columns - 1));
 
-    note("no TLAST on column 6143, then TUSER on column 0 of a later band");
+    note($sformatf("no TLAST on column %0d, then TUSER on column 0 of a later band", Columns - 1));
     wait (accepted_beats >= 6 + 2 * Columns + 100);
     read_register(AddrStatus, status);
     if (status[9:8] !== 2'b11)
@@ -2358,7 +2456,9 @@
     source_random = new(seed, 2);
     sink_random = new(seed, 3);
     response_random = new(seed, 4);
-    note($sformatf("seed %0d, clock period %0.3f ns", seed, period_ns));
+    note($sformatf("seed %0d, clock period %0.3f ns, %0d columns", seed, period_ns, Columns));
+    if (Columns != 6144 && Columns != 4096)
+      fail($sformatf("CORBINA_HT_COLUMNS is %0d, and the block is built for 6144 or 4096 only", Columns));
     check_model();
 
     case (test_name)
