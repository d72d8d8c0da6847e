// Corbina-HT halftoner top

module corbina_ht #(
  parameter int PRIMARIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_px_tvalid,
  output logic        s_px_tready,
  input  logic [31:0] s_px_tdata,
  input  logic        s_px_tlast,
  input  logic        s_px_tuser,
  output logic        m_pr_tvalid,
  input  logic        m_pr_tready,
  output logic [15:0] m_pr_tdata,
  output logic        m_pr_tlast,
  output logic        m_pr_tuser,
  output logic        s_axil_aclk,
  input  logic        s_axil_aresetn,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [12:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [12:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic         core_reset;
  logic         axil_reset_synced;
  logic         axil_clk;
  logic         axil_reset;

  logic         ctrl_enable;
  logic [1:0]   mode;
  logic [1:0]   error_clear_toggle;
  logic [127:0] window_wdata;
  logic         window_request;
  logic [1:0]   window_operation;
  logic [1:0]   window_target;
  logic [7:0]   window_index;
  logic         window_acknowledge;
  logic         window_error;
  logic [127:0] window_read_data;
  logic         window_active;
  logic [1:0]   window_table_sel;
  logic         window_tile_sel;
  logic         window_we;
  logic [7:0]   window_addr;

  logic         core_enable;
  logic [1:0]   core_mode;
  logic         busy;
  logic         sync_wait;
  logic         tlast_error;
  logic         tuser_error;
  logic         core_busy;
  logic         core_sync_wait;
  logic [1:0]   error_clear_seen;
  logic [1:0]   error_clear;
  logic         tlast_flag;
  logic         tuser_flag;

  logic         bist_start;
  logic         bist_running;
  logic         bist_done;
  logic         bist_pass;
  logic [11:0]  bist_fail;
  logic         bist_sel;
  logic         bist_we;
  logic [10:0]  bist_addr;
  logic         bist_data;
  logic         bist_table_ce;
  logic         bist_tile_ce;

  logic [1:0]   table_test_sel;
  logic [1:0]   table_test_ce;
  logic [1:0]   table_test_we;
  logic [7:0]   table_test_addr;
  logic [127:0] table_test_wdata;
  logic [127:0] table0_rdata;
  logic [127:0] table1_rdata;
  logic         tile_test_sel;
  logic         tile_test_ce;
  logic         tile_test_we;
  logic [6:0]   tile_test_addr;
  logic [63:0]  tile_test_wdata;
  logic [63:0]  tile_rdata;
  logic [350:0] errline_rdata;

  // Synchronize the resets
  reset_sync u_reset_core (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (core_reset)
  );

  reset_sync u_reset_axil (
    .clk           (clk),
    .reset_n_async (s_axil_aresetn),
    .reset         (axil_reset_synced)
  );

  // Divide the AXI4-Lite clock
  clock_divider u_clock_divider (
    .clk               (clk),
    .core_reset        (core_reset),
    .axil_reset_synced (axil_reset_synced),
    .scan_mode         (scan_mode),
    .axil_clk          (axil_clk),
    .axil_reset        (axil_reset)
  );

  assign s_axil_aclk = axil_clk;

  axil_regs #(
    .PRIMARIES (PRIMARIES)
  ) u_axil_regs (
    .axil_clk           (axil_clk),
    .reset              (axil_reset),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .ctrl_enable        (ctrl_enable),
    .mode               (mode),
    .error_clear_toggle (error_clear_toggle),
    .window_wdata       (window_wdata),
    .core_reset         (core_reset),
    .core_busy          (core_busy),
    .sync_wait          (core_sync_wait),
    .tlast_error        (tlast_flag),
    .tuser_error        (tuser_flag),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail          (bist_fail),
    .window_request     (window_request),
    .window_operation   (window_operation),
    .window_target      (window_target),
    .window_index       (window_index),
    .window_acknowledge (window_acknowledge),
    .window_error       (window_error),
    .window_read_data   (window_read_data),
    .window_active      (window_active)
  );

  // Register the controls for the core
  always_ff @(posedge clk) begin
    if (axil_reset) begin
      core_enable <= 1'b0;
      core_mode <= 2'd0;
    end else begin
      core_enable <= ctrl_enable;
      core_mode <= mode;
    end
  end

  // Register the core status
  always_ff @(posedge clk) begin
    core_busy <= busy;
    core_sync_wait <= sync_wait;
  end

  // Hold the stream errors until cleared
  // A clear acts for one clk cycle, on the edge after its toggle changes, and
  // an error event on that same edge keeps the flag set.
  assign error_clear = error_clear_toggle ^ error_clear_seen;

  always_ff @(posedge clk) begin
    if (axil_reset) begin
      error_clear_seen <= 2'd0;
      tlast_flag <= 1'b0;
      tuser_flag <= 1'b0;
    end else begin
      error_clear_seen <= error_clear_toggle;
      tlast_flag <= tlast_error || (tlast_flag && !error_clear[0]);
      tuser_flag <= tuser_error || (tuser_flag && !error_clear[1]);
    end
  end

  mem_load u_mem_load (
    .clk          (clk),
    .reset        (core_reset),
    .request      (window_request),
    .operation    (window_operation),
    .target       (window_target),
    .index        (window_index),
    .acknowledge  (window_acknowledge),
    .error        (window_error),
    .read_data    (window_read_data),
    .active       (window_active),
    .core_enable  (core_enable),
    .core_busy    (core_busy),
    .bist_running (bist_running),
    .bist_start   (bist_start),
    .table_sel    (window_table_sel),
    .tile_sel     (window_tile_sel),
    .test_we      (window_we),
    .test_addr    (window_addr),
    .table0_rdata (table0_rdata),
    .table1_rdata (table1_rdata),
    .tile_rdata   (tile_rdata)
  );

  mbist u_mbist (
    .clk           (clk),
    .reset         (core_reset),
    .start         (bist_start),
    .running       (bist_running),
    .done          (bist_done),
    .pass          (bist_pass),
    .fail          (bist_fail),
    .test_sel      (bist_sel),
    .test_we       (bist_we),
    .test_addr     (bist_addr),
    .test_data     (bist_data),
    .table_ce      (bist_table_ce),
    .tile_ce       (bist_tile_ce),
    .table0_rdata  (table0_rdata),
    .table1_rdata  (table1_rdata),
    .tile_rdata    (tile_rdata),
    .errline_rdata (errline_rdata)
  );

  // Select the memory test ports
  // The BIST wins over the window. Both only run while the core is idle or
  // in reset, and never together.
  assign table_test_sel = {2{bist_sel}} | window_table_sel;
  assign table_test_ce = bist_sel ? {2{bist_table_ce}} : window_table_sel;
  assign table_test_we = {2{bist_sel ? bist_we : window_we}};
  assign table_test_addr = bist_sel ? bist_addr[7:0] : window_addr;
  assign table_test_wdata = bist_sel ? {128{bist_data}} : window_wdata;

  assign tile_test_sel = bist_sel || window_tile_sel;
  assign tile_test_ce = bist_sel ? bist_tile_ce : window_tile_sel;
  assign tile_test_we = bist_sel ? bist_we : window_we;
  assign tile_test_addr = bist_sel ? bist_addr[6:0] : window_addr[6:0];
  assign tile_test_wdata = bist_sel ? {64{bist_data}} : window_wdata[63:0];

  halftone_core #(
    .PRIMARIES (PRIMARIES)
  ) u_core (
    .clk                (clk),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .s_px_tvalid        (s_px_tvalid),
    .s_px_tready        (s_px_tready),
    .s_px_tdata         (s_px_tdata),
    .s_px_tlast         (s_px_tlast),
    .s_px_tuser         (s_px_tuser),
    .m_pr_tvalid        (m_pr_tvalid),
    .m_pr_tready        (m_pr_tready),
    .m_pr_tdata         (m_pr_tdata),
    .m_pr_tlast         (m_pr_tlast),
    .m_pr_tuser         (m_pr_tuser),
    .enable             (core_enable),
    .mode               (core_mode),
    .busy               (busy),
    .sync_wait          (sync_wait),
    .tlast_error        (tlast_error),
    .tuser_error        (tuser_error),
    .table_test_sel     (table_test_sel),
    .table_test_ce      (table_test_ce),
    .table_test_we      (table_test_we),
    .table_test_addr    (table_test_addr),
    .table_test_wdata   (table_test_wdata),
    .table0_rdata       (table0_rdata),
    .table1_rdata       (table1_rdata),
    .tile_test_sel      (tile_test_sel),
    .tile_test_ce       (tile_test_ce),
    .tile_test_we       (tile_test_we),
    .tile_test_addr     (tile_test_addr),
    .tile_test_wdata    (tile_test_wdata),
    .tile_rdata         (tile_rdata),
    .errline_test_sel   (bist_sel),
    .errline_test_ce    (bist_sel),
    .errline_test_we    (bist_we),
    .errline_test_addr  (bist_addr),
    .errline_test_wdata ({39{bist_data}}),
    .errline_rdata      (errline_rdata)
  );

  // Leave the scan chains to the flow
  assign scan_out = 8'd0;

endmodule
