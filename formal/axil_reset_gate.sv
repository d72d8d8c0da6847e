// AXI4-Lite reset gate proof

// The five handshake outputs of the top carry a false path from the clk flop
// axil_reset. The proof holds that exception to the RTL with these properties:
// - false_path_awready, false_path_wready, false_path_bvalid,
//   false_path_arready and false_path_rvalid. Whenever axil_reset changes,
//   one other input of that output's gate (s_axil_aresetn, or the handshake
//   flop of axil_regs behind it) is 0 for the whole clk cycle before the edge
//   and the whole clk cycle after it. The gate output then neither changes nor
//   glitches, however late the change of axil_reset arrives in that cycle.
// - reset_change_on_clk. axil_reset changes only on a rising clk edge.
// - divided_edge_on_clk. axil_clk rises only with clk, so the handshake flops
//   also change only on rising clk edges.
// - reset_rise_masked. axil_reset rises only while s_axil_aresetn is low on
//   both sides of the edge.
// - reset_fall_cleared. axil_reset falls while s_axil_aresetn is high on
//   either side of the edge only when every handshake flop is 0 on both sides.
module axil_reset_gate #(
  parameter int ARESETN_CYCLES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axil_aresetn,
  input  logic         scan_mode,
  input  logic         s_axil_awvalid,
  input  logic [12:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_bready,
  input  logic         s_axil_arvalid,
  input  logic [12:0]  s_axil_araddr,
  input  logic         s_axil_rready,
  input  logic         free_core_reset,
  input  logic         core_busy,
  input  logic         sync_wait,
  input  logic         tlast_error,
  input  logic         tuser_error,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic [11:0]  bist_fail,
  input  logic         window_acknowledge,
  input  logic         window_error,
  input  logic [127:0] window_read_data,
  input  logic         window_active
);

  logic       core_reset;
  logic       axil_reset_synced;
  logic       axil_clk;
  logic       axil_reset;
  logic       s_axil_aclk;
  logic       axil_awready;
  logic       axil_wready;
  logic       axil_bvalid;
  logic       axil_arready;
  logic       axil_rvalid;
  logic       s_axil_awready;
  logic       s_axil_wready;
  logic       s_axil_bvalid;
  logic       s_axil_arready;
  logic       s_axil_rvalid;
  logic [4:0] handshake;
  logic [4:0] ports;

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

  // Serve the AXI4-Lite port
  // Every input of the register block other than its clock and reset is free,
  // its core_reset included, so the handshake flops take every sequence of
  // values that the block allows.
  axil_regs u_axil_regs (
    .axil_clk           (axil_clk),
    .reset              (axil_reset),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (),
    .s_axil_rresp       (),
    .ctrl_enable        (),
    .mode               (),
    .error_clear_toggle (),
    .window_wdata       (),
    .core_reset         (free_core_reset),
    .core_busy          (core_busy),
    .sync_wait          (sync_wait),
    .tlast_error        (tlast_error),
    .tuser_error        (tuser_error),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail          (bist_fail),
    .window_request     (),
    .window_operation   (),
    .window_target      (),
    .window_index       (),
    .window_acknowledge (window_acknowledge),
    .window_error       (window_error),
    .window_read_data   (window_read_data),
    .window_active      (window_active)
  );

  // Gate the handshake outputs as the top does
  assign s_axil_awready = axil_awready && s_axil_aresetn && !axil_reset;
  assign s_axil_wready = axil_wready && s_axil_aresetn && !axil_reset;
  assign s_axil_bvalid = axil_bvalid && s_axil_aresetn && !axil_reset;
  assign s_axil_arready = axil_arready && s_axil_aresetn && !axil_reset;
  assign s_axil_rvalid = axil_rvalid && s_axil_aresetn && !axil_reset;

  assign handshake = {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid};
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
  logic reset_change;

  always @($global_clock) begin
    started <= 1'b1;
    clk_previous <= clk;
    aclk_previous <= s_axil_aclk;
    aresetn_previous <= s_axil_aresetn;
    axil_reset_previous <= axil_reset;
  end

  assign clk_rise = started && clk && !clk_previous;
  assign aclk_rise = started && s_axil_aclk && !aclk_previous;
  assign reset_change = started && axil_reset != axil_reset_previous;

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

  // Keep three steps of the gate inputs
  // A change of axil_reset comes on a rising clk edge, so its own step, the
  // two steps before it and the one after it span the clk cycle before the
  // edge and the clk cycle after it. Steps before the start count as low,
  // because nothing drives the ports then.
  logic [2:0] aresetn_low_history = 3'b111;
  logic [4:0] handshake_low_1 = 5'b11111;
  logic [4:0] handshake_low_2 = 5'b11111;
  logic [4:0] handshake_low_3 = 5'b11111;
  logic       reset_change_previous = 1'b0;
  logic [4:0] held_at_change;
  logic [4:0] held_after_change;
  logic [4:0] gate_held;

  always @($global_clock) begin
    aresetn_low_history <= {aresetn_low_history[1:0], !s_axil_aresetn};
    handshake_low_1 <= ~handshake;
    handshake_low_2 <= handshake_low_1;
    handshake_low_3 <= handshake_low_2;
    reset_change_previous <= reset_change;
  end

  assign held_at_change = {5{aresetn_low_history[1] && aresetn_low_history[0] && !s_axil_aresetn}}
                          | (handshake_low_2 & handshake_low_1 & ~handshake);
  assign held_after_change = {5{aresetn_low_history == 3'b111 && !s_axil_aresetn}}
                             | (handshake_low_3 & handshake_low_2 & handshake_low_1 & ~handshake);
  assign gate_held = (held_at_change | {5{!reset_change}})
                     & (held_after_change | {5{!reset_change_previous}});

  // Check the false paths and their causes
  always @* begin
    false_path_awready: assert (gate_held[4]);
    false_path_wready: assert (gate_held[3]);
    false_path_bvalid: assert (gate_held[2]);
    false_path_arready: assert (gate_held[1]);
    false_path_rvalid: assert (gate_held[0]);
    if (aclk_rise) begin
      divided_edge_on_clk: assert (clk_rise);
    end
    if (reset_change) begin
      reset_change_on_clk: assert (clk_rise);
    end
    if (reset_change && axil_reset) begin
      reset_rise_masked: assert (!aresetn_previous && !s_axil_aresetn);
    end
    if (reset_change && !axil_reset && (aresetn_previous || s_axil_aresetn)) begin
      reset_fall_cleared: assert (handshake_low_1 == 5'b11111 && handshake == 5'd0);
    end
  end

  // Note the divided edges and the states reached
  // A release counts here only with s_axil_aresetn high, because a random
  // start can also clear axil_reset during the power-up pulse. A start value
  // counts as held once s_axil_aresetn is high and a handshake flop is still 1
  // behind the high axil_reset, as after the divider stopped at power-up.
  logic [1:0] edges_after_aclk = 2'd2;
  logic       released = 1'b0;
  logic       start_value_held = 1'b0;

  always @($global_clock) begin
    if (aclk_rise) begin
      edges_after_aclk <= 2'd0;
    end else if (clk_rise && edges_after_aclk != 2'd2) begin
      edges_after_aclk <= edges_after_aclk + 2'd1;
    end
    if (reset_change && !axil_reset && s_axil_aresetn) begin
      released <= 1'b1;
    end
    if (!released && s_axil_aresetn && axil_reset && handshake != 5'd0) begin
      start_value_held <= 1'b1;
    end
  end

  // Reach every case of the gate
  always @* begin
    powerup_fall_masked: cover (reset_change && !axil_reset && !s_axil_aresetn && handshake_low_1 != 5'b11111);
    release_edge: cover (reset_change && !axil_reset && s_axil_aresetn && aclk_rise);
    release_after_start_value: cover (reset_change && !axil_reset && s_axil_aresetn && start_value_held);
    port_live: cover (released && ports != 5'd0);
    rise_with_live_flop: cover (released && reset_change && axil_reset && handshake != 5'd0);
    restart_after_stop: cover (released && aclk_rise && edges_after_aclk == 2'd2);
  end

endmodule
