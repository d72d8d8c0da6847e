// Clock gate cell for the proof

// The kit's model of this cell is built on a user primitive with timing
// checks, which the proof tools can't read. This model has the same function:
// the enable is latched while CLK is low and ANDed with CLK.
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
