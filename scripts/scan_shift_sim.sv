// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_sim;

  logic clk;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  `include "scan_chains.svh"

  localparam int CYCLES = 2 * LONGEST + 64;

  logic [CYCLES-1:0] pattern [CHAIN_COUNT];
  int errors [CHAIN_COUNT];
  int compared [CHAIN_COUNT];

  // Shift at 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(0, 1);
      end
      errors[chain] = 0;
      compared[chain] = 0;
    end

    // Hold the shift mode
    hold_inputs();
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    $display("scan_shift_sim: shifting %0d cycles through %0d chains", CYCLES, CHAIN_COUNT);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Drive the chain inputs after the falling edge
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end

      // Strobe the chain outputs just ahead of the rising edge
      #4;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int source;
        logic expected;
        source = cycle - FLOPS[chain];
        if (source < 0) continue;
        // Every ASAP7 scan flop shifts out through QN, so a chain inverts once a flop.
        expected = pattern[chain][source] ^ FLOPS[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 5) begin
            $display("scan_shift_sim: chain %0d mismatch in cycle %0d: got %b, expected %b (%s)", chain, cycle,
                     scan_out[chain], expected, $isunknown(scan_out[chain]) ? "unknown" : "wrong value");
          end
        end
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (errors[chain] == 0 && compared[chain] > 0) begin
        $display("scan_shift_sim: chain %0d passed, %0d flops, %0d bits compared", chain, FLOPS[chain], compared[chain]);
      end else begin
        $display("scan_shift_sim: chain %0d failed with %0d mismatches in %0d bits", chain, errors[chain], compared[chain]);
      end
    end
    if (errors.sum() != 0) begin
      $error("scan_shift_sim: %0d bits lost or corrupted", errors.sum());
    end else begin
      $display("scan_shift_sim: all chains shift");
    end
    $finish;
  end

endmodule
