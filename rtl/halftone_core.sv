// Halftone datapath
module halftone_core #(
  parameter int PRIMARIES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         s_px_tvalid,
  output logic         s_px_tready,
  input  logic [31:0]  s_px_tdata,
  input  logic         s_px_tlast,
  input  logic         s_px_tuser,

  output logic         m_pr_tvalid,
  input  logic         m_pr_tready,
  output logic [15:0]  m_pr_tdata,
  output logic         m_pr_tlast,
  output logic         m_pr_tuser,

  input  logic         enable,
  input  logic [1:0]   mode,
  output logic         busy,
  output logic         sync_wait,
  output logic         tlast_error,
  output logic         tuser_error,

  input  logic [1:0]   table_test_sel,
  input  logic [1:0]   table_test_ce,
  input  logic [1:0]   table_test_we,
  input  logic [7:0]   table_test_addr,
  input  logic [127:0] table_test_wdata,
  output logic [127:0] table0_rdata,
  output logic [127:0] table1_rdata,

  input  logic         tile_test_sel,
  input  logic         tile_test_ce,
  input  logic         tile_test_we,
  input  logic [6:0]   tile_test_addr,
  input  logic [63:0]  tile_test_wdata,
  output logic [63:0]  tile_rdata,

  input  logic         errline_test_sel,
  input  logic         errline_test_ce,
  input  logic         errline_test_we,
  input  logic [10:0]  errline_test_addr,
  input  logic [38:0]  errline_test_wdata,
  output logic [350:0] errline_rdata
);

  localparam int CREDITS    = 18;
  localparam int SKEW_DEPTH = 5;
  localparam int PREFETCH   = 3;

  logic         phase;

  logic [3:0]   row_available;
  logic [7:0]   row_index [4];
  logic         row0_page_start;
  logic [1:0]   row0_page_mode;
  logic         column_push;
  logic         input_holding;
  logic         beat_sent;
  logic         row3_done;

  logic [3:0]   fire;
  logic [3:0]   fire_restart;
  logic [12:0]  row_column [4];
  logic [2:0]   row_band [4];
  logic [3:0]   above_ready;
  logic [3:0]   below_free;
  logic [3:0]   tile_ready;
  logic [7:0]   tile_threshold [4];
  logic [7:0]   tile_restart_threshold [4];

  logic [1:0]   issue_valid;
  logic [7:0]   issue_index [2];
  logic [7:0]   issue_threshold [2];
  logic [1:0]   issue_first;
  logic [1:0]   issue_last;
  logic [1:0]   issue_diffusion_off;
  logic [1:0]   issue_zero_above;
  logic [1:0]   issue_page_start;

  logic [1:0]   above_read;
  logic [1:0]   above_row;
  logic [111:0] above_data [2];
  logic [1:0]   result_valid;
  logic [1:0]   result_row;
  logic [3:0]   result_primary [2];
  logic         result_row0_last;
  logic         result_row0_page_start;
  logic [1:0]   below_valid;
  logic [1:0]   below_row;
  logic [111:0] below_data [2];
  logic [1:0]   drain_pending;

  logic [127:0] table_rdata [2];

  logic [111:0] skew01_data;
  logic [111:0] skew12_data;
  logic [111:0] skew23_data;
  logic [111:0] line_data;

  // Input
  px_in #(
    .CREDITS (CREDITS),
    .DEPTH0  (3),
    .DEPTH1  (7),
    .DEPTH2  (10),
    .DEPTH3  (14)
  ) u_px_in (
    .clk             (clk),
    .rst             (rst),
    .s_px_tvalid     (s_px_tvalid),
    .s_px_tready     (s_px_tready),
    .s_px_tdata      (s_px_tdata),
    .s_px_tlast      (s_px_tlast),
    .s_px_tuser      (s_px_tuser),
    .enable          (enable),
    .mode            (mode),
    .beat_sent       (beat_sent),
    .row_pop         (fire),
    .row_available   (row_available),
    .row_index       (row_index),
    .row0_page_start (row0_page_start),
    .row0_page_mode  (row0_page_mode),
    .column_push     (column_push),
    .holding         (input_holding),
    .sync_wait       (sync_wait),
    .tlast_error     (tlast_error),
    .tuser_error     (tuser_error)
  );

  // Slot control
  band_ctrl u_band_ctrl (
    .clk                    (clk),
    .rst                    (rst),
    .row_available          (row_available),
    .row_index              (row_index),
    .row0_page_start        (row0_page_start),
    .row0_page_mode         (row0_page_mode),
    .above_ready            (above_ready),
    .below_free             (below_free),
    .tile_ready             (tile_ready),
    .tile_threshold         (tile_threshold),
    .tile_restart_threshold (tile_restart_threshold),
    .column_push            (column_push),
    .input_holding          (input_holding),
    .row3_done              (row3_done),
    .drain_pending          (|drain_pending),
    .phase                  (phase),
    .fire                   (fire),
    .row_column             (row_column),
    .row_band               (row_band),
    .fire_restart           (fire_restart),
    .issue_valid            (issue_valid),
    .issue_index            (issue_index),
    .issue_threshold        (issue_threshold),
    .issue_first            (issue_first),
    .issue_last             (issue_last),
    .issue_diffusion_off    (issue_diffusion_off),
    .issue_zero_above       (issue_zero_above),
    .issue_page_start       (issue_page_start),
    .busy                   (busy)
  );

  // Thresholds
  threshold_tile u_tile (
    .clk               (clk),
    .rst               (rst),
    .test_en           (scan_en),
    .row_column        (row_column),
    .row_band          (row_band),
    .fire              (fire),
    .fire_restart      (fire_restart),
    .tile_ready        (tile_ready),
    .threshold         (tile_threshold),
    .restart_threshold (tile_restart_threshold),
    .test_sel          (tile_test_sel),
    .test_ce           (tile_test_ce),
    .test_we           (tile_test_we),
    .test_addr         (tile_test_addr),
    .test_wdata        (tile_test_wdata),
    .tile_rdata        (tile_rdata)
  );

  // Lanes
  lane #(
    .PRIMARIES (PRIMARIES)
  ) u_lane0 (
    .clk                 (clk),
    .rst                 (rst),
    .phase               (phase),
    .issue_valid         (issue_valid[0]),
    .issue_index         (issue_index[0]),
    .issue_threshold     (issue_threshold[0]),
    .issue_first         (issue_first[0]),
    .issue_last          (issue_last[0]),
    .issue_diffusion_off (issue_diffusion_off[0]),
    .issue_zero_above    (issue_zero_above[0]),
    .issue_page_start    (issue_page_start[0]),
    .above_read          (above_read[0]),
    .above_row           (above_row[0]),
    .above_data          (above_data[0]),
    .table_test_sel      (table_test_sel[0]),
    .table_test_ce       (table_test_ce[0]),
    .table_test_we       (table_test_we[0]),
    .table_test_addr     (table_test_addr),
    .table_test_wdata    (table_test_wdata),
    .table_rdata         (table_rdata[0]),
    .result_valid        (result_valid[0]),
    .result_row          (result_row[0]),
    .result_primary      (result_primary[0]),
    .result_last         (result_row0_last),
    .result_page_start   (result_row0_page_start),
    .below_valid         (below_valid[0]),
    .below_row           (below_row[0]),
    .below_data          (below_data[0]),
    .drain_pending       (drain_pending[0])
  );

  lane #(
    .PRIMARIES (PRIMARIES)
  ) u_lane1 (
    .clk                 (clk),
    .rst                 (rst),
    .phase               (phase),
    .issue_valid         (issue_valid[1]),
    .issue_index         (issue_index[1]),
    .issue_threshold     (issue_threshold[1]),
    .issue_first         (issue_first[1]),
    .issue_last          (issue_last[1]),
    .issue_diffusion_off (issue_diffusion_off[1]),
    .issue_zero_above    (issue_zero_above[1]),
    .issue_page_start    (issue_page_start[1]),
    .above_read          (above_read[1]),
    .above_row           (above_row[1]),
    .above_data          (above_data[1]),
    .table_test_sel      (table_test_sel[1]),
    .table_test_ce       (table_test_ce[1]),
    .table_test_we       (table_test_we[1]),
    .table_test_addr     (table_test_addr),
    .table_test_wdata    (table_test_wdata),
    .table_rdata         (table_rdata[1]),
    .result_valid        (result_valid[1]),
    .result_row          (result_row[1]),
    .result_primary      (result_primary[1]),
    .result_last         (),
    .result_page_start   (),
    .below_valid         (below_valid[1]),
    .below_row           (below_row[1]),
    .below_data          (below_data[1]),
    .drain_pending       (drain_pending[1])
  );

  assign table0_rdata = table_rdata[0];
  assign table1_rdata = table_rdata[1];

  // Error from above for each row
  assign above_data[0] = above_row[0] ? skew01_data : line_data;
  assign above_data[1] = above_row[1] ? skew23_data : skew12_data;

  // Row 0 to row 1
  skew_buffer #(
    .DEPTH (SKEW_DEPTH),
    .WIDTH (112)
  ) u_skew01 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .reserve     (fire[0]),
    .can_reserve (below_free[0]),
    .write_valid (below_valid[0] & ~below_row[0]),
    .write_data  (below_data[0]),
    .claim       (fire[1]),
    .can_claim   (above_ready[1]),
    .read        (above_read[0] & above_row[0]),
    .read_data   (skew01_data)
  );

  // Row 1 to row 2
  skew_buffer #(
    .DEPTH (SKEW_DEPTH),
    .WIDTH (112)
  ) u_skew12 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .reserve     (fire[1]),
    .can_reserve (below_free[1]),
    .write_valid (below_valid[0] & below_row[0]),
    .write_data  (below_data[0]),
    .claim       (fire[2]),
    .can_claim   (above_ready[2]),
    .read        (above_read[1] & ~above_row[1]),
    .read_data   (skew12_data)
  );

  // Row 2 to row 3
  skew_buffer #(
    .DEPTH (SKEW_DEPTH),
    .WIDTH (112)
  ) u_skew23 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .reserve     (fire[2]),
    .can_reserve (below_free[2]),
    .write_valid (below_valid[1] & ~below_row[1]),
    .write_data  (below_data[1]),
    .claim       (fire[3]),
    .can_claim   (above_ready[3]),
    .read        (above_read[1] & above_row[1]),
    .read_data   (skew23_data)
  );

  // Row 3 to row 0 of the next band
  error_line #(
    .PREFETCH (PREFETCH)
  ) u_error_line (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .phase       (phase),
    .write_valid (below_valid[1] & below_row[1]),
    .write_data  (below_data[1]),
    .claim       (fire[0]),
    .can_claim   (above_ready[0]),
    .read        (above_read[0] & ~above_row[0]),
    .read_data   (line_data),
    .test_sel    (errline_test_sel),
    .test_ce     (errline_test_ce),
    .test_we     (errline_test_we),
    .test_addr   (errline_test_addr),
    .test_wdata  (errline_test_wdata),
    .test_rdata  (errline_rdata)
  );

  assign below_free[3] = 1'b1;

  // Output
  pr_out #(
    .CREDITS (CREDITS)
  ) u_pr_out (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_row      (result_row),
    .result_primary  (result_primary),
    .row0_last       (result_row0_last),
    .row0_page_start (result_row0_page_start),
    .m_pr_tvalid     (m_pr_tvalid),
    .m_pr_tready     (m_pr_tready),
    .m_pr_tdata      (m_pr_tdata),
    .m_pr_tlast      (m_pr_tlast),
    .m_pr_tuser      (m_pr_tuser),
    .beat_sent       (beat_sent),
    .row3_done       (row3_done)
  );

endmodule
