// March C- memory BIST

module mbist (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  output logic         running,
  output logic         done,
  output logic         pass,
  output logic [11:0]  fail,
  output logic         test_sel,
  output logic         test_we,
  output logic [10:0]  test_addr,
  output logic         test_data,
  output logic         table_ce,
  output logic         tile_ce,
  input  logic [127:0] table0_rdata,
  input  logic [127:0] table1_rdata,
  input  logic [63:0]  tile_rdata,
  input  logic [350:0] errline_rdata
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        sequencing;
  logic [2:0]  element;
  logic        second_operation;
  logic [10:0] count;
  logic [10:0] address;
  logic        descending;
  logic        single_operation;
  logic        read_now;
  logic        read_value;
  logic        write_value;
  logic        last_address;
  logic        element_end;
  logic        sequence_end;
  logic        expected;
  logic        check_errline;
  logic        check_table;
  logic        check_tile;
  logic        check_expected;
  logic [2:0]  draining;
  logic [11:0] mismatch;

  // Decode the March C- element
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  // The count always rises, and a descending element uses its complement.
  always_comb begin
    descending = element == 3'd3 || element == 3'd4;
    single_operation = element == 3'd0 || element == 3'd5;
    read_now = element != 3'd0 && !second_operation;
    read_value = element == 3'd2 || element == 3'd4;
    write_value = element == 3'd1 || element == 3'd3;
    address = descending ? ~count : count;
    element_end = last_address && (single_operation || second_operation);
    sequence_end = element_end && element == LAST_ELEMENT;
  end

  // Flag the last address a step ahead
  always_ff @(posedge clk) begin
    if (reset || (start && !running)) begin
      last_address <= 1'b0;
    end else if (sequencing && (single_operation || second_operation)) begin
      last_address <= count == 11'd2046;
    end
  end

  // Step through elements and addresses
  always_ff @(posedge clk) begin
    if (reset) begin
      sequencing <= 1'b0;
      element <= 3'd0;
      second_operation <= 1'b0;
      count <= 11'd0;
    end else if (start && !running) begin
      sequencing <= 1'b1;
      element <= 3'd0;
      second_operation <= 1'b0;
      count <= 11'd0;
    end else if (sequencing) begin
      if (sequence_end) begin
        sequencing <= 1'b0;
      end else if (single_operation || second_operation) begin
        second_operation <= 1'b0;
        count <= count + 11'd1;
        if (element_end) begin
          element <= element + 3'd1;
        end
      end else begin
        second_operation <= 1'b1;
      end
    end
  end

  // Register the memory port
  // The tables and the tile take part only while the address is inside them,
  // which keeps the March order on every macro with one sequencer.
  always_ff @(posedge clk) begin
    if (reset) begin
      test_sel <= 1'b0;
      table_ce <= 1'b0;
      tile_ce <= 1'b0;
      test_we <= 1'b0;
    end else begin
      test_sel <= sequencing;
      table_ce <= sequencing && address[10:8] == 3'd0;
      tile_ce <= sequencing && address[10:7] == 4'd0;
      test_we <= sequencing && !read_now;
    end
  end

  always_ff @(posedge clk) begin
    test_addr <= address;
    test_data <= write_value;
    expected <= read_value;
  end

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (reset) begin
      check_errline <= 1'b0;
      check_table <= 1'b0;
      check_tile <= 1'b0;
    end else begin
      check_errline <= test_sel && !test_we;
      check_table <= table_ce && !test_we;
      check_tile <= tile_ce && !test_we;
    end
  end

  always_ff @(posedge clk) begin
    check_expected <= expected;
  end

  assign running = sequencing || draining != 3'd0;

  // Compare every macro
  always_comb begin
    mismatch[0] = table0_rdata != {128{check_expected}};
    mismatch[1] = table1_rdata != {128{check_expected}};
    mismatch[2] = tile_rdata != {64{check_expected}};
    for (int slice = 0; slice < 9; slice++) begin
      mismatch[3 + slice] = errline_rdata[39 * slice +: 39] != {39{check_expected}};
    end
  end

  // Collect the result
  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 3'd0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= 12'd0;
    end else if (start && !running) begin
      draining <= 3'd0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= 12'd0;
    end else begin
      if (check_table) begin
        fail[1:0] <= fail[1:0] | mismatch[1:0];
      end
      if (check_tile) begin
        fail[2] <= fail[2] | mismatch[2];
      end
      if (check_errline) begin
        fail[11:3] <= fail[11:3] | mismatch[11:3];
      end
      draining <= {draining[1:0], sequencing && sequence_end};
      if (draining[2]) begin
        done <= 1'b1;
        pass <= fail == 12'd0;
      end
    end
  end

endmodule
