// Stream error flag race check

module flag_race_check (
  input logic       clk,
  input logic       reset,
  input logic [1:0] error_event,
  input logic [1:0] error_clear,
  input logic [1:0] flag
);

  string names [2] = '{"TLAST_ERR", "TUSER_ERR"};
  int races [2] = '{0, 0};
  logic [1:0] raced = 2'b00;

  // Check the flag after every edge on which its event meets its clear
  // Reads at the clock edge see the values that the flag's flop takes on that edge.
  always @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (raced[i] && flag[i] !== 1'b1) begin
        $display("ERROR time=%0t: %s cleared on an edge on which its error event came", $time, names[i]);
        $display("BENCH FAIL");
        $error("%s lost to its clear", names[i]);
        $finish;
      end
      if (raced[i])
        $display("[%0t] flag race %0d: %s set and cleared on one edge, kept", $time, races[i], names[i]);
      raced[i] = reset === 1'b0 && error_event[i] === 1'b1 && error_clear[i] === 1'b1;
      if (raced[i])
        races[i]++;
    end
  end

  // Report the count, which the malformed run must raise
  final begin
    $display("flag races: %0d on TLAST_ERR, %0d on TUSER_ERR", races[0], races[1]);
    if ($test$plusargs("test=malformed") && races[0] + races[1] == 0) begin
      $display("BENCH FAIL");
      $error("no error event met its clear");
    end
  end

endmodule

bind corbina_ht flag_race_check u_flag_race_check (
  .clk         (clk),
  .reset       (axil_reset),
  .error_event ({tuser_error, tlast_error}),
  .error_clear (error_clear),
  .flag        ({tuser_flag, tlast_flag})
);
