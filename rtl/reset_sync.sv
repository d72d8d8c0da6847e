// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic stage;

  // Sample the reset on the data input
  // Both edges of the reset act on clk, so the synchronously reset flops
  // behind it see a timed path in assertion as well as in release.
  always_ff @(posedge clk) begin
    stage <= ~reset_n_async;
    reset <= stage;
  end

endmodule
