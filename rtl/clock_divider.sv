// AXI4-Lite clock divider

module clock_divider (
  input  logic clk,
  input  logic core_reset,
  input  logic axil_reset_synced,
  input  logic scan_mode,
  output logic axil_clk,
  output logic axil_reset
);

  logic       both_reset;
  logic [1:0] both_history;
  logic       stop;
  logic       toggle;
  logic       edge_seen;

  // Stop two cycles into a common reset
  // The divider keeps running for two more clk edges after both resets are
  // asserted, which passes one divided edge while axil_reset is already high.
  // The AXI4-Lite outputs are then low before the clock stops.
  assign both_reset = core_reset && axil_reset_synced;
  assign stop = both_reset && both_history[1];

  always_ff @(posedge clk) begin
    both_history <= {both_history[0], both_reset};
  end

  // Toggle the gate enable
  // The toggle runs while either reset is asserted alone, so the divided
  // clock never speeds up.
  always_ff @(posedge clk) begin
    if (stop) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // Gate every other clk pulse
  clock_gate u_gate (
    .clk       (clk),
    .enable    (toggle),
    .test_en   (scan_mode),
    .gated_clk (axil_clk)
  );

  // Release the AXI4-Lite logic
  // A clk edge with toggle high is a divided edge. The reset is held for two
  // divided edges after the synchronized reset falls, which also covers the
  // case where the divider was stopped and the logic has seen no edge yet.
  always_ff @(posedge clk) begin
    if (axil_reset_synced) begin
      edge_seen <= 1'b0;
      axil_reset <= 1'b1;
    end else if (toggle) begin
      edge_seen <= 1'b1;
      axil_reset <= ~edge_seen;
    end
  end

endmodule
