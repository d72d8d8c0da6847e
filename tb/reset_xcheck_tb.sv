// Four-state reset check

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int CoreResetCycles = 4;
  localparam int AxilResetCycles = 8;
  localparam int SettleCycles = 24;
  localparam int WatchCycles = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axil_aresetn = 1'b0;

  logic        s_px_tvalid = 1'b0;
  logic        s_px_tready;
  logic [31:0] s_px_tdata = '0;
  logic        s_px_tlast = 1'b0;
  logic        s_px_tuser = 1'b0;
  logic        m_pr_tvalid;
  logic        m_pr_tready = 1'b1;
  logic [15:0] m_pr_tdata;
  logic        m_pr_tlast;
  logic        m_pr_tuser;

  logic        s_axil_aclk;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [12:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [12:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int          order = 0;
  int          core_cycles = CoreResetCycles;
  int          axil_cycles = AxilResetCycles;
  int          unknown_count = 0;
  real         half_period = 0.625;

  corbina_ht dut (.*);

  // Drive the core clock
  always #(half_period) clk = ~clk;

  // Gather the control outputs
  function automatic logic [15:0] control_outputs();
    return {s_px_tready, m_pr_tvalid, m_pr_tlast, m_pr_tuser,
            s_axil_aclk, s_axil_awready, s_axil_wready, s_axil_bvalid,
            s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp,
            |scan_out, 1'b0};
  endfunction

  // Release the resets in the chosen order
  initial begin
    void'($value$plusargs("order=%d", order));
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("axil_cycles=%d", axil_cycles));
    $display("reset_xcheck: order %0d, rst_n low for %0d cycles, s_axil_aresetn low for %0d cycles",
             order, core_cycles, axil_cycles);

    case (order)
      0: begin
        repeat (core_cycles) @(posedge clk);
        rst_n = 1'b1;
        repeat (axil_cycles - core_cycles) @(posedge clk);
        s_axil_aresetn = 1'b1;
      end
      1: begin
        repeat (axil_cycles) @(posedge clk);
        s_axil_aresetn = 1'b1;
        repeat (core_cycles) @(posedge clk);
        rst_n = 1'b1;
      end
      default: begin
        repeat (axil_cycles) @(posedge clk);
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
      end
    endcase
    $display("reset_xcheck: both resets released at %0t", $time);

    // Check every control output after the release settles
    repeat (SettleCycles) @(posedge clk);
    repeat (WatchCycles) begin
      @(negedge clk);
      if ($isunknown(control_outputs())) begin
        unknown_count++;
        if (unknown_count <= 5)
          $display("reset_xcheck: unknown control output at %0t: %b", $time, control_outputs());
      end
    end

    if (unknown_count != 0) begin
      $display("reset_xcheck: FAIL, %0d cycles with an unknown control output", unknown_count);
      $error("unknown control output after reset");
    end else begin
      $display("reset_xcheck: PASS, every control output known for %0d cycles after reset", WatchCycles);
    end
    $finish;
  end

endmodule
