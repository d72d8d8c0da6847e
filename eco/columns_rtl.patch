--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -1,7 +1,8 @@
 // AXI4-Lite register slave
 
 module axil_regs #(
-  parameter int PRIMARIES = 16
+  parameter int PRIMARIES = 16,
+  parameter int COLUMNS   = 6144
 ) (
   input  logic         axil_clk,
   input  logic         reset,
@@ -60,7 +61,8 @@
   localparam logic [3:0] REGISTER_BIST_STATUS = 4'd4;
   localparam logic [3:0] REGISTER_ID = 4'd5;
 
-  localparam logic [31:0] ID_VALUE = 32'h4854_0000 | 32'(PRIMARIES);
+  localparam logic [15:0] PART_NUMBER = (COLUMNS == 4096) ? 16'h4834 : 16'h4854;
+  localparam logic [31:0] ID_VALUE = {PART_NUMBER, 16'd0} | 32'(PRIMARIES);
 
   typedef enum logic [2:0] {
     IDLE,
--- a/rtl/band_ctrl.sv
+++ b/rtl/band_ctrl.sv
@@ -1,5 +1,7 @@
 // Row slot scheduling
-module band_ctrl (
+module band_ctrl #(
+  parameter int COLUMNS = 6144
+) (
   input  logic        clk,
   input  logic        rst,
 
@@ -21,7 +23,7 @@
 
   output logic        phase,
   output logic [3:0]  fire,
-  output logic [12:0] row_column [4],
+  output logic [$clog2(COLUMNS)-1:0] row_column [4],
   output logic [2:0]  row_band [4],
   output logic [3:0]  fire_restart,
 
@@ -37,7 +39,8 @@
   output logic        busy
 );
 
-  localparam int LAST_COLUMN = 6143;
+  localparam int LAST_COLUMN = COLUMNS - 1;
+  localparam int COLUMN_BITS = $clog2(COLUMNS);
 
   logic [1:0]  row_mode [4];
   logic [3:0]  row_page;
@@ -74,7 +77,7 @@
   always_comb begin
     for (int r = 0; r < 4; r++) begin
       first[r]    = row_column[r] == '0;
-      last[r]     = row_column[r] == 13'(LAST_COLUMN);
+      last[r]     = row_column[r] == COLUMN_BITS'(LAST_COLUMN);
       mode_now[r] = row_mode[r];
       band_now[r] = row_band[r];
       page_now[r] = row_page[r];
@@ -116,7 +119,7 @@
     end else begin
       for (int r = 0; r < 4; r++) begin
         if (fire[r]) begin
-          row_column[r] <= last[r] ? '0 : row_column[r] + 13'd1;
+          row_column[r] <= last[r] ? '0 : row_column[r] + COLUMN_BITS'(1);
           row_band[r]   <= last[r] ? band_now[r] + 3'd1 : band_now[r];
           row_mode[r]   <= mode_now[r];
           row_page[r]   <= page_now[r];
--- a/rtl/corbina_ht.sv
+++ b/rtl/corbina_ht.sv
@@ -1,7 +1,15 @@
 // Corbina-HT halftoner top
 
+// Default column count
+// A macro gives the default, because the testbench may not override
+// parameters. The 4,096-column build defines it on every tool's command line.
+`ifndef CORBINA_HT_COLUMNS
+`define CORBINA_HT_COLUMNS 6144
+`endif
+
 module corbina_ht #(
-  parameter int PRIMARIES = 16
+  parameter int PRIMARIES = 16,
+  parameter int COLUMNS   = `CORBINA_HT_COLUMNS
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -42,6 +50,9 @@
   output logic [7:0]  scan_out
 );
 
+  localparam int LINE_MACROS = 3 * COLUMNS / 2048;
+  localparam int MACROS      = 3 + LINE_MACROS;
+
   logic         core_reset;
   logic         axil_reset_synced;
   logic         axil_clk;
@@ -83,6 +94,7 @@
   logic         bist_done;
   logic         bist_pass;
   logic [11:0]  bist_fail;
+  logic [MACROS-1:0] bist_macro_fail;
   logic         bist_sel;
   logic         bist_we;
   logic [10:0]  bist_addr;
@@ -103,7 +115,12 @@
   logic [6:0]   tile_test_addr;
   logic [63:0]  tile_test_wdata;
   logic [63:0]  tile_rdata;
-  logic [350:0] errline_rdata;
+  logic [39*LINE_MACROS-1:0] errline_rdata;
+
+  // Stop on an unsupported column count
+  if (COLUMNS != 4096 && COLUMNS != 6144) begin : g_columns_check
+    $fatal(1, "corbina_ht: COLUMNS is %0d, only 4096 and 6144 are supported", COLUMNS);
+  end
 
   // Synchronize the resets
   reset_sync u_reset_core (
@@ -131,7 +148,8 @@
   assign s_axil_aclk = axil_clk;
 
   axil_regs #(
-    .PRIMARIES (PRIMARIES)
+    .PRIMARIES (PRIMARIES),
+    .COLUMNS   (COLUMNS)
   ) u_axil_regs (
     .axil_clk           (axil_clk),
     .reset              (axil_reset),
@@ -238,14 +256,16 @@
     .tile_rdata   (tile_rdata)
   );
 
-  mbist u_mbist (
+  mbist #(
+    .COLUMNS (COLUMNS)
+  ) u_mbist (
     .clk           (clk),
     .reset         (core_reset),
     .start         (bist_start),
     .running       (bist_running),
     .done          (bist_done),
     .pass          (bist_pass),
-    .fail          (bist_fail),
+    .fail          (bist_macro_fail),
     .test_sel      (bist_sel),
     .test_we       (bist_we),
     .test_addr     (bist_addr),
@@ -258,6 +278,10 @@
     .errline_rdata (errline_rdata)
   );
 
+  // Keep the failure bits in place
+  // Bit 3 + 3b + s is slice s of error-line bank b, so an absent bank reads 0.
+  assign bist_fail = 12'(bist_macro_fail);
+
   // Select the memory test ports
   // The BIST wins over the window. Both only run while the core is idle or
   // in reset, and never together.
@@ -274,7 +298,8 @@
   assign tile_test_wdata = bist_sel ? {64{bist_data}} : window_wdata[63:0];
 
   halftone_core #(
-    .PRIMARIES (PRIMARIES)
+    .PRIMARIES (PRIMARIES),
+    .COLUMNS   (COLUMNS)
   ) u_core (
     .clk                (clk),
     .rst                (core_reset),
--- a/rtl/error_line.sv
+++ b/rtl/error_line.sv
@@ -1,5 +1,6 @@
 // Error line between bands
 module error_line #(
+  parameter int COLUMNS  = 6144,
   parameter int PREFETCH = 3
 ) (
   input  logic         clk,
@@ -20,39 +21,43 @@
   input  logic         test_we,
   input  logic [10:0]  test_addr,
   input  logic [38:0]  test_wdata,
-  output logic [350:0] test_rdata
+  output logic [39*(3*COLUMNS/2048)-1:0] test_rdata
 );
 
-  logic [1:0]   write_bank;
-  logic [10:0]  write_address;
-  logic [1:0]   read_bank;
-  logic [10:0]  read_address;
+  localparam int BANKS       = COLUMNS / 2048;
+  localparam int BANK_BITS   = $clog2(BANKS);
+  localparam int COLUMN_BITS = BANK_BITS + 11;
+
+  logic [BANK_BITS-1:0] write_bank;
+  logic [10:0]          write_address;
+  logic [BANK_BITS-1:0] read_bank;
+  logic [10:0]          read_address;
 
   logic         issue_read;
   logic         can_reserve;
 
-  logic [2:0]   request_ce;
-  logic [2:0]   request_we;
-  logic [10:0]  request_address [3];
-  logic [111:0] request_data [3];
-
-  logic [2:0]   data_ready;
-  logic [111:0] bank_data [3];
-  logic         return_valid;
-  logic [2:0]   return_select;
-  logic [111:0] return_data;
+  logic [BANKS-1:0] request_ce;
+  logic [BANKS-1:0] request_we;
+  logic [10:0]      request_address [BANKS];
+  logic [111:0]     request_data [BANKS];
+
+  logic [BANKS-1:0] data_ready;
+  logic [111:0]     bank_data [BANKS];
+  logic             return_valid;
+  logic [BANKS-1:0] return_select;
+  logic [111:0]     return_data;
 
   // Step the column counters
-  // Both counters run 0 to 6,143 in bank order and wrap, the way rows 3
-  // and 0 walk the band.
-  function automatic logic [12:0] next_column(input logic [1:0] bank, input logic [10:0] address);
+  // Both counters run over the band's columns in bank order and wrap, the
+  // way rows 3 and 0 walk the band.
+  function automatic logic [COLUMN_BITS-1:0] next_column(input logic [BANK_BITS-1:0] bank, input logic [10:0] address);
     if (address != 11'd2047) begin
       return {bank, address + 11'd1};
     end
-    if (bank == 2'd2) begin
+    if (bank == BANK_BITS'(BANKS - 1)) begin
       return '0;
     end
-    return {bank + 2'd1, 11'd0};
+    return {bank + BANK_BITS'(1), 11'd0};
   endfunction
 
   // Alternate reads and writes
@@ -84,7 +89,7 @@
   end
 
   // Register requests at each bank
-  for (genvar b = 0; b < 3; b++) begin : g_bank
+  for (genvar b = 0; b < BANKS; b++) begin : g_bank
     logic         write_here;
     logic         read_here;
     logic         data_clk;
@@ -93,8 +98,8 @@
     logic [111:0] write_value;
     logic [111:0] return_value;
 
-    assign write_here = write_valid && write_bank == 2'(b);
-    assign read_here  = issue_read && read_bank == 2'(b);
+    assign write_here = write_valid && write_bank == BANK_BITS'(b);
+    assign read_here  = issue_read && read_bank == BANK_BITS'(b);
 
     always_ff @(posedge clk) begin
       if (rst) begin
@@ -182,7 +187,7 @@
 
   always_comb begin
     return_data = '0;
-    for (int b = 0; b < 3; b++) begin
+    for (int b = 0; b < BANKS; b++) begin
       if (return_select[b]) begin
         return_data = bank_data[b];
       end
--- a/rtl/halftone_core.sv
+++ b/rtl/halftone_core.sv
@@ -1,6 +1,7 @@
 // Halftone datapath
 module halftone_core #(
-  parameter int PRIMARIES = 16
+  parameter int PRIMARIES = 16,
+  parameter int COLUMNS   = 6144
 ) (
   input  logic         clk,
   input  logic         rst,
@@ -45,12 +46,13 @@
   input  logic         errline_test_we,
   input  logic [10:0]  errline_test_addr,
   input  logic [38:0]  errline_test_wdata,
-  output logic [350:0] errline_rdata
+  output logic [39*(3*COLUMNS/2048)-1:0] errline_rdata
 );
 
-  localparam int CREDITS    = 18;
-  localparam int SKEW_DEPTH = 5;
-  localparam int PREFETCH   = 3;
+  localparam int CREDITS     = 18;
+  localparam int SKEW_DEPTH  = 5;
+  localparam int PREFETCH    = 3;
+  localparam int COLUMN_BITS = $clog2(COLUMNS);
 
   logic         phase;
 
@@ -65,7 +67,7 @@
 
   logic [3:0]   fire;
   logic [3:0]   fire_restart;
-  logic [12:0]  row_column [4];
+  logic [COLUMN_BITS-1:0] row_column [4];
   logic [2:0]   row_band [4];
   logic [3:0]   above_ready;
   logic [3:0]   below_free;
@@ -104,6 +106,7 @@
 
   // Input
   px_in #(
+    .COLUMNS (COLUMNS),
     .CREDITS (CREDITS),
     .DEPTH0  (3),
     .DEPTH1  (7),
@@ -133,7 +136,9 @@
   );
 
   // Slot control
-  band_ctrl u_band_ctrl (
+  band_ctrl #(
+    .COLUMNS (COLUMNS)
+  ) u_band_ctrl (
     .clk                    (clk),
     .rst                    (rst),
     .row_available          (row_available),
@@ -166,7 +171,9 @@
   );
 
   // Thresholds
-  threshold_tile u_tile (
+  threshold_tile #(
+    .COLUMNS (COLUMNS)
+  ) u_tile (
     .clk               (clk),
     .rst               (rst),
     .test_en           (scan_en),
@@ -319,6 +326,7 @@
 
   // Row 3 to row 0 of the next band
   error_line #(
+    .COLUMNS  (COLUMNS),
     .PREFETCH (PREFETCH)
   ) u_error_line (
     .clk         (clk),
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -1,13 +1,15 @@
 // March C- memory BIST
 
-module mbist (
+module mbist #(
+  parameter int COLUMNS = 6144
+) (
   input  logic         clk,
   input  logic         reset,
   input  logic         start,
   output logic         running,
   output logic         done,
   output logic         pass,
-  output logic [11:0]  fail,
+  output logic [2+3*COLUMNS/2048:0] fail,
   output logic         test_sel,
   output logic         test_we,
   output logic [10:0]  test_addr,
@@ -17,10 +19,12 @@
   input  logic [127:0] table0_rdata,
   input  logic [127:0] table1_rdata,
   input  logic [63:0]  tile_rdata,
-  input  logic [350:0] errline_rdata
+  input  logic [39*(3*COLUMNS/2048)-1:0] errline_rdata
 );
 
   localparam logic [2:0] LAST_ELEMENT = 3'd5;
+  localparam int LINE_MACROS = 3 * COLUMNS / 2048;
+  localparam int MACROS      = 3 + LINE_MACROS;
 
   logic        sequencing;
   logic [2:0]  element;
@@ -41,7 +45,7 @@
   logic        check_tile;
   logic        check_expected;
   logic [2:0]  draining;
-  logic [11:0] mismatch;
+  logic [MACROS-1:0] mismatch;
 
   // Decode the March C- element
   // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
@@ -140,7 +144,7 @@
     mismatch[0] = table0_rdata != {128{check_expected}};
     mismatch[1] = table1_rdata != {128{check_expected}};
     mismatch[2] = tile_rdata != {64{check_expected}};
-    for (int slice = 0; slice < 9; slice++) begin
+    for (int slice = 0; slice < LINE_MACROS; slice++) begin
       mismatch[3 + slice] = errline_rdata[39 * slice +: 39] != {39{check_expected}};
     end
   end
@@ -151,12 +155,12 @@
       draining <= 3'd0;
       done <= 1'b0;
       pass <= 1'b0;
-      fail <= 12'd0;
+      fail <= '0;
     end else if (start && !running) begin
       draining <= 3'd0;
       done <= 1'b0;
       pass <= 1'b0;
-      fail <= 12'd0;
+      fail <= '0;
     end else begin
       if (check_table) begin
         fail[1:0] <= fail[1:0] | mismatch[1:0];
@@ -165,12 +169,12 @@
         fail[2] <= fail[2] | mismatch[2];
       end
       if (check_errline) begin
-        fail[11:3] <= fail[11:3] | mismatch[11:3];
+        fail[MACROS-1:3] <= fail[MACROS-1:3] | mismatch[MACROS-1:3];
       end
       draining <= {draining[1:0], sequencing && sequence_end};
       if (draining[2]) begin
         done <= 1'b1;
-        pass <= fail == 12'd0;
+        pass <= fail == '0;
       end
     end
   end
--- a/rtl/px_in.sv
+++ b/rtl/px_in.sv
@@ -1,5 +1,6 @@
 // Pixel input stage
 module px_in #(
+  parameter int COLUMNS = 6144,
   parameter int CREDITS = 18,
   parameter int DEPTH0  = 3,
   parameter int DEPTH1  = 7,
@@ -32,7 +33,8 @@
   output logic        tuser_error
 );
 
-  localparam int LAST_COLUMN = 6143;
+  localparam int LAST_COLUMN = COLUMNS - 1;
+  localparam int COLUMN_BITS = $clog2(COLUMNS);
   localparam int CREDIT_BITS = $clog2(CREDITS + 1);
 
   localparam int DEPTHS [4] = '{DEPTH0, DEPTH1, DEPTH2, DEPTH3};
@@ -44,10 +46,10 @@
   logic [1:0]             entry_mode;
   logic                   accept;
 
-  logic [12:0]            next_column;
+  logic [COLUMN_BITS-1:0] next_column;
   logic                   entry_is_data;
   logic                   entry_page_start;
-  logic [12:0]            column_after;
+  logic [COLUMN_BITS-1:0] column_after;
   logic [CREDIT_BITS-1:0] in_flight;
   logic [3:0]             row_space;
   logic                   ready_next;
@@ -81,7 +83,7 @@
   always_comb begin
     column_after = next_column;
     if (entry_is_data) begin
-      column_after = (next_column == 13'(LAST_COLUMN)) ? '0 : next_column + 13'd1;
+      column_after = (next_column == COLUMN_BITS'(LAST_COLUMN)) ? '0 : next_column + COLUMN_BITS'(1);
     end
   end
 
@@ -97,7 +99,7 @@
       if (entry_page_start) begin
         sync_wait <= 1'b0;
       end
-      tlast_error <= entry_is_data & (entry_last != (next_column == 13'(LAST_COLUMN)));
+      tlast_error <= entry_is_data & (entry_last != (next_column == COLUMN_BITS'(LAST_COLUMN)));
       tuser_error <= entry_is_data & entry_user & ~sync_wait & (next_column != '0);
     end
   end
--- a/rtl/threshold_tile.sv
+++ b/rtl/threshold_tile.sv
@@ -1,10 +1,12 @@
 // Threshold tile and prefetch
-module threshold_tile (
+module threshold_tile #(
+  parameter int COLUMNS = 6144
+) (
   input  logic        clk,
   input  logic        rst,
   input  logic        test_en,
 
-  input  logic [12:0] row_column [4],
+  input  logic [$clog2(COLUMNS)-1:0] row_column [4],
   input  logic [2:0]  row_band [4],
   input  logic [3:0]  fire,
   input  logic [3:0]  fire_restart,
@@ -21,7 +23,8 @@
   output logic [63:0] tile_rdata
 );
 
-  localparam int LAST_GROUP_START = 6136;
+  localparam int LAST_GROUP_START = COLUMNS - 8;
+  localparam int COLUMN_BITS      = $clog2(COLUMNS);
 
   logic [63:0] current_word [4];
   logic [63:0] restart_word [4];
@@ -61,7 +64,7 @@
           want[r] = 1'b1;
         end else if (!next_valid[r] && row_column[r] != '0) begin
           want[r] = 1'b1;
-          if (row_column[r] >= 13'(LAST_GROUP_START)) begin
+          if (row_column[r] >= COLUMN_BITS'(LAST_GROUP_START)) begin
             want_address[r] = {row_band[r] + 3'd1, 2'(r), 2'd0};
           end else begin
             want_address[r] = {row_band[r], 2'(r), row_column[r][4:3] + 2'd1};
