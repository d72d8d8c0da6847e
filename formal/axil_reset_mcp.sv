// AXI4-Lite reset multicycle proof

// The handshake ports on s_axil_aclk are gated by axil_reset, a clk flop, and
// carry a multicycle path of setup 2 and hold 1 (both -start) from it. That
// path is sound when every change of axil_reset that can reach the ports is
// launched on a clk edge that s_axil_aclk shares, so that the next capture is
// two clk periods later. A change on any other clk edge must find the ports
// held low by s_axil_aresetn until the next clk edge.
module axil_reset_mcp #(
  parameter int ARESETN_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axil_aresetn,
  input  logic scan_mode,
  input  logic axil_awready,
  input  logic axil_wready,
  input  logic axil_bvalid,
  input  logic axil_arready,
  input  logic axil_rvalid
);

  logic       core_reset;
  logic       axil_reset_synced;
  logic       axil_clk;
  logic       axil_reset;
  logic       s_axil_aclk;
  logic       s_axil_awready;
  logic       s_axil_wready;
  logic       s_axil_bvalid;
  logic       s_axil_arready;
  logic       s_axil_rvalid;
  logic [4:0] ports;
  logic [4:0] ports_older;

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

  // Gate the handshake outputs as the top does
  // The handshake flops of the register block are inputs of this module, so
  // the ports are checked for every value that those flops can hold.
  assign s_axil_awready = axil_awready && s_axil_aresetn && !axil_reset;
  assign s_axil_wready = axil_wready && s_axil_aresetn && !axil_reset;
  assign s_axil_bvalid = axil_bvalid && s_axil_aresetn && !axil_reset;
  assign s_axil_arready = axil_arready && s_axil_aresetn && !axil_reset;
  assign s_axil_rvalid = axil_rvalid && s_axil_aresetn && !axil_reset;

  assign ports = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};

  // Keep the previous solver step
  // The proof runs on the solver's own clock, with half a clk period per step,
  // so that the latch of the clock gate is modelled as it is built.
  logic started = 1'b0;
  logic clk_previous;
  logic aclk_previous;
  logic aresetn_previous;
  logic axil_reset_previous;
  logic clk_rise;
  logic aclk_rise;

  always @($global_clock) begin
    started <= 1'b1;
    clk_previous <= clk;
    aclk_previous <= s_axil_aclk;
    aresetn_previous <= s_axil_aresetn;
    axil_reset_previous <= axil_reset;
  end

  assign clk_rise = started && clk && !clk_previous;
  assign aclk_rise = started && s_axil_aclk && !aclk_previous;

  // Count the clk cycles of each s_axil_aresetn low pulse
  logic [3:0] aresetn_low_cycles = 4'd0;

  always @($global_clock) begin
    if (clk_rise) begin
      if (s_axil_aresetn) begin
        aresetn_low_cycles <= 4'd0;
      end else if (aresetn_low_cycles != 4'd15) begin
        aresetn_low_cycles <= aresetn_low_cycles + 4'd1;
      end
    end
  end

  // Constrain the inputs
  // Every register, the latch of the clock gate included, starts from an
  // arbitrary value, and rst_n is free on every step. s_axil_aresetn changes
  // at most once per clk cycle, just after a rising clk edge, so the
  // synchronizer and the master see the same value in each cycle. It is low
  // at power-up, as the integration notes ask (section BIST and resets), and
  // each low pulse lasts at least the minimum length of the interface
  // description (section Resets), the one at power-up counted from the first
  // clk edge.
  always @* begin
    assume (!scan_mode);
    if (!started) begin
      assume (!s_axil_aresetn);
    end
    if (started) begin
      assume (clk != clk_previous);
    end
    if (started && !clk_rise) begin
      assume (s_axil_aresetn == aresetn_previous);
    end
    if (clk_rise && s_axil_aresetn && !aresetn_previous) begin
      assume (aresetn_low_cycles >= ARESETN_CYCLES);
    end
  end

  // Keep axil_reset as launched two clk edges back
  logic       reset_before_edge;
  logic       launch_known = 1'b0;
  logic       ports_settled_previous;
  logic [4:0] ports_previous;
  logic [1:0] edges_after_aclk = 2'd2;

  assign ports_older = {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}
                       & {5{s_axil_aresetn && !reset_before_edge}};

  always @($global_clock) begin
    if (clk_rise) begin
      reset_before_edge <= axil_reset_previous;
      launch_known <= 1'b1;
    end
    if (aclk_rise) begin
      edges_after_aclk <= 2'd0;
    end else if (clk_rise && edges_after_aclk != 2'd2) begin
      edges_after_aclk <= edges_after_aclk + 2'd1;
    end
    ports_settled_previous <= !launch_known || ports == ports_older;
    ports_previous <= ports;
  end

  // Check the multicycle paths
  // ports_settled is the setup condition itself, and the others give its
  // cause. The hold check of 1 -start is the ordinary one between a launch and
  // a capture on the same edge, so it needs divided_edge_on_clk alone.
  always @* begin
    if (aclk_rise) begin
      divided_edge_on_clk: assert (clk_rise);
      divided_edge_spacing: assert (edges_after_aclk != 2'd0);
      ports_settled: assert (ports_settled_previous);
    end
    if (started && axil_reset != axil_reset_previous) begin
      reset_change_on_clk: assert (clk_rise);
    end
    if (started && !axil_reset && axil_reset_previous) begin
      reset_fall_divided: assert (aclk_rise);
    end
    if (started && axil_reset && !axil_reset_previous) begin
      reset_rise_masked: assert (!aresetn_previous && !s_axil_aresetn);
    end
  end

  // Reach every case of the release
  // A release counts here only with s_axil_aresetn high, because a random
  // start can also clear axil_reset during the power-up pulse.
  logic released = 1'b0;

  always @($global_clock) begin
    if (clk_rise && !axil_reset && axil_reset_previous && s_axil_aresetn) begin
      released <= 1'b1;
    end
  end

  always @* begin
    masked_rise: cover (clk_rise && !aclk_rise && axil_reset && !axil_reset_previous);
    release_edge: cover (aclk_rise && !axil_reset && axil_reset_previous && s_axil_aresetn);
    port_live: cover (aclk_rise && released && ports_previous != 5'd0);
    second_reset: cover (released && clk_rise && !aclk_rise && axil_reset && !axil_reset_previous);
    restart_after_stop: cover (released && aclk_rise && edges_after_aclk == 2'd2);
  end

endmodule
