// Tile macro model

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] storage [128];

  // Write replaces the word, read is registered
  // The read data is also unknown after a write, because the macro gives
  // rd_out only in the cycle after a read.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      if (we_in === 1'b1) begin
        storage[addr_in] <= wd_in;
        rd_out <= 'x;
      end else if (we_in === 1'b0) begin
        rd_out <= storage[addr_in];
      end else begin
        storage[addr_in] <= 'x;
        rd_out <= 'x;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
