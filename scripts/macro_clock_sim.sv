// Macro clock testbench

`timescale 1ns / 1ps

package macro_clock_pkg;

  string names[$];
  logic  levels[$];
  int    rises[$];
  int    unknown_changes[$];
  bit    watch_unknown = 1'b0;

  // Add one macro clock pin
  function automatic int add(string path);
    names.push_back(path);
    levels.push_back(1'bx);
    rises.push_back(0);
    unknown_changes.push_back(0);
    return names.size() - 1;
  endfunction

endpackage

// Probe bound into every macro
module macro_clock_probe (
  input logic clk
);

  int index = -1;

  initial begin
    index = macro_clock_pkg::add($sformatf("%m"));
    macro_clock_pkg::levels[index] = clk;
  end

  always @(clk) begin
    if (index >= 0) begin
      macro_clock_pkg::levels[index] = clk;
      if (clk === 1'b1)
        macro_clock_pkg::rises[index]++;
      if ($isunknown(clk) && macro_clock_pkg::watch_unknown)
        macro_clock_pkg::unknown_changes[index]++;
    end
  end

endmodule

module macro_clock_sim;

  import macro_clock_pkg::*;

  // Both resets held for the AXI4-Lite reset's minimum, the longer of the two
  localparam int ResetCycles = 8;
  localparam int WatchCycles = 64;
  localparam int IdleCycles = 128;
  localparam int ShiftSettleCycles = 4;
  localparam int ShiftCycles = 128;
  localparam real ShiftPeriod = 10.0;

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

  real         period = 1.25;
  real         half_period = 0.625;
  int          expected_macros = 0;
  int          gated = 0;

  int          unknown_samples[];
  int          shift_followed[];
  int          shift_rises[];
  int          idle_high[];
  int          idle_rises[];
  int          start_rises[];

  corbina_ht dut (.*);

`ifdef MACRO_CLOCK_FORCE
  `include "macro_clock_force.svh"
`endif

  // Drive the core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    half_period = period / 2.0;
    forever #(half_period) clk = ~clk;
  end

  // Sample every pin a quarter period after an edge
  task automatic wait_quarter(input bit rising);
    if (rising)
      @(posedge clk);
    else
      @(negedge clk);
    #(half_period / 2.0);
  endtask

  function automatic void take_rises();
    foreach (names[i])
      start_rises[i] = rises[i];
  endfunction

  function automatic string short_name(string path);
    string prefix = "macro_clock_sim.dut.";
    string suffix = ".u_clock_probe";
    if (path.len() > prefix.len() + suffix.len()
        && path.substr(0, prefix.len() - 1) == prefix
        && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix)
      return path.substr(prefix.len(), path.len() - suffix.len() - 1);
    return path;
  endfunction

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  initial begin
    int count;
    int missing;
    int order[$];
    automatic int seed = 1;

    void'($value$plusargs("macros=%d", expected_macros));
    void'($value$plusargs("gated=%d", gated));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Find the macro clock pins
    #0.001;
    count = names.size();
    $display("macro_clock: %0d macro clock pins found, %0d expected, clk period %0.3f ns, %s layout",
             count, expected_macros, period, gated ? "gated" : "ungated");
    unknown_samples = new[count];
    shift_followed = new[count];
    shift_rises = new[count];
    idle_high = new[count];
    idle_rises = new[count];
    start_rises = new[count];
    foreach (names[i]) begin
      unknown_samples[i] = 0;
      shift_followed[i] = 0;
      shift_rises[i] = 0;
      idle_high[i] = 0;
      idle_rises[i] = 0;
    end

    // Release both resets together in the functional mode
    repeat (ResetCycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    $display("macro_clock: both resets released at %0t after %0d clk cycles", $time, ResetCycles);

    // Look for an unknown pin after reset
    $display("macro_clock: after reset, watching for unknown pins for %0d cycles", WatchCycles);
    watch_unknown = 1'b1;
    repeat (WatchCycles) begin
      for (int phase = 1; phase >= 0; phase--) begin
        wait_quarter(phase);
        foreach (names[i])
          if ($isunknown(levels[i]))
            unknown_samples[i]++;
      end
    end
    watch_unknown = 1'b0;
    foreach (names[i])
      unknown_samples[i] += unknown_changes[i];

    // Hold every pin low while idle
    $display("macro_clock: functional mode without traffic for %0d cycles%s", IdleCycles,
             gated ? "" : ", figures only since the macros are clocked directly");
    take_rises();
    repeat (IdleCycles) begin
      for (int phase = 1; phase >= 0; phase--) begin
        wait_quarter(phase);
        foreach (names[i])
          if (levels[i] !== 1'b0)
            idle_high[i]++;
      end
    end
    foreach (names[i])
      idle_rises[i] = rises[i] - start_rises[i];

    // Enter the shift mode at the scan clock
    @(negedge clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    half_period = ShiftPeriod / 2.0;
    $display("macro_clock: shift mode from %0t, clk period %0.1f ns, %0d cycles", $time, ShiftPeriod, ShiftCycles);
    repeat (ShiftSettleCycles) @(negedge clk);
    #(half_period / 2.0);

    // Follow the core clock in every shift cycle
    take_rises();
    repeat (ShiftCycles) begin
      logic high[];
      high = new[count];
      wait_quarter(1'b1);
      foreach (names[i])
        high[i] = levels[i];
      wait_quarter(1'b0);
      foreach (names[i])
        if (high[i] === 1'b1 && levels[i] === 1'b0)
          shift_followed[i]++;
      scan_in = 8'($urandom);
    end
    foreach (names[i])
      shift_rises[i] = rises[i] - start_rises[i];

    // Sort the pins by name
    foreach (names[i]) begin
      automatic int position = order.size();
      while (position > 0 && short_name(names[order[position - 1]]) > short_name(names[i]))
        position--;
      order.insert(position, i);
    end

    // Report each pin
    $display("macro_clock: %s %7s %9s %6s %9s %6s  %s", padded("macro", 58), "unknown", "shift", "rises",
             "idle high", "rises", "result");
    missing = 0;
    foreach (order[k]) begin
      automatic int i = order[k];
      automatic string clauses = "";
      if (unknown_samples[i] != 0)
        clauses = {clauses, ",a"};
      if (shift_followed[i] != ShiftCycles || shift_rises[i] != ShiftCycles)
        clauses = {clauses, ",b"};
      if (gated != 0 && (idle_high[i] != 0 || idle_rises[i] != 0))
        clauses = {clauses, ",c"};
      if (clauses != "")
        missing++;
      $display("macro_clock: pin %s %7d %5d/%0d %6d %9d %6d  %s", padded(short_name(names[i]), 54), unknown_samples[i],
               shift_followed[i], ShiftCycles, shift_rises[i], idle_high[i], idle_rises[i],
               clauses == "" ? "pass" : {"miss:", clauses.substr(1, clauses.len() - 1)});
    end
    if (gated == 0)
      $display("macro_clock: idle clause not applied, the layout clocks its macros directly");

    // Give the verdict
    if (count != expected_macros) begin
      $display("macro_clock: FAIL, %0d macro clock pins found, %0d expected", count, expected_macros);
      $error("macro clock pin count differs");
    end else if (missing != 0) begin
      $display("macro_clock: FAIL, %0d of %0d macro clock pins miss", missing, count);
      $error("macro clock pins miss");
    end else begin
      $display("macro_clock: PASS, %0d macro clock pins known after reset and following clk in shift%s", count,
               gated ? ", and low while idle" : "");
    end
    $finish;
  end

endmodule
