// Error line between bands
module error_line #(
  parameter int PREFETCH = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         phase,

  input  logic         write_valid,
  input  logic [111:0] write_data,

  input  logic         claim,
  output logic         can_claim,
  input  logic         read,
  output logic [111:0] read_data,

  input  logic         test_sel,
  input  logic         test_ce,
  input  logic         test_we,
  input  logic [10:0]  test_addr,
  input  logic [38:0]  test_wdata,
  output logic [350:0] test_rdata
);

  logic [1:0]   write_bank;
  logic [10:0]  write_address;
  logic [1:0]   read_bank;
  logic [10:0]  read_address;

  logic         issue_read;
  logic         can_reserve;

  logic [2:0]   request_ce;
  logic [2:0]   request_we;
  logic [10:0]  request_address [3];
  logic [111:0] request_data [3];

  logic [2:0]   data_ready;
  logic [111:0] bank_data [3];
  logic         return_valid;
  logic [2:0]   return_select;
  logic [111:0] return_data;

  // Step the column counters
  // Both counters run 0 to 6,143 in bank order and wrap, the way rows 3
  // and 0 walk the band.
  function automatic logic [12:0] next_column(input logic [1:0] bank, input logic [10:0] address);
    if (address != 11'd2047) begin
      return {bank, address + 11'd1};
    end
    if (bank == 2'd2) begin
      return '0;
    end
    return {bank + 2'd1, 11'd0};
  endfunction

  // Alternate reads and writes
  // Row 3 results arrive only with phase 0 and go out at once, and row 0
  // reads go out with phase 1, so the macros see reads on even cycles and
  // writes on odd cycles.
  assign issue_read = phase & can_reserve;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_valid && phase));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank    <= '0;
      write_address <= '0;
      read_bank     <= '0;
      read_address  <= '0;
    end else begin
      if (write_valid) begin
        {write_bank, write_address} <= next_column(write_bank, write_address);
      end
      if (issue_read) begin
        {read_bank, read_address} <= next_column(read_bank, read_address);
      end
    end
  end

  // Register requests at each bank
  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic         write_here;
    logic         read_here;
    logic         data_clk;
    logic         return_clk;
    logic [38:0]  slice_rdata [3];
    logic [111:0] write_value;
    logic [111:0] return_value;

    assign write_here = write_valid && write_bank == 2'(b);
    assign read_here  = issue_read && read_bank == 2'(b);

    always_ff @(posedge clk) begin
      if (rst) begin
        request_ce[b] <= 1'b0;
        request_we[b] <= 1'b0;
      end else begin
        request_ce[b] <= write_here | read_here;
        request_we[b] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      request_address[b] <= write_here ? write_address : read_address;
    end

    clock_gate u_data_gate (
      .clk       (clk),
      .enable    (write_here),
      .test_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      write_value <= write_data;
    end

    assign request_data[b] = write_value;

    for (genvar s = 0; s < 3; s++) begin : g_slice
      logic [38:0] slice_wdata;

      if (s == 2) begin : g_short
        assign slice_wdata = {5'd0, request_data[b][111:78]};
      end else begin : g_full
        assign slice_wdata = request_data[b][39*s +: 39];
      end

      sram_2048x39 u_sram (
        .clk        (clk),
        .ce         (request_ce[b]),
        .we         (request_we[b]),
        .addr       (request_address[b]),
        .wdata      (slice_wdata),
        .rdata      (slice_rdata[s]),
        .test_sel   (test_sel),
        .test_ce    (test_ce),
        .test_we    (test_we),
        .test_addr  (test_addr),
        .test_wdata (test_wdata)
      );

      assign test_rdata[39*(3*b + s) +: 39] = slice_rdata[s];
    end

    // Register read data at the bank
    clock_gate u_return_gate (
      .clk       (clk),
      .enable    (data_ready[b]),
      .test_en   (scan_en),
      .gated_clk (return_clk)
    );

    always_ff @(posedge return_clk) begin
      return_value <= {slice_rdata[2][33:0], slice_rdata[1], slice_rdata[0]};
    end

    assign bank_data[b] = return_value;
  end

  // Track reads through the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      data_ready   <= '0;
      return_valid <= 1'b0;
    end else begin
      data_ready   <= request_ce & ~request_we;
      return_valid <= |data_ready;
    end
  end

  always_ff @(posedge clk) begin
    return_select <= data_ready;
  end

  always_comb begin
    return_data = '0;
    for (int b = 0; b < 3; b++) begin
      if (return_select[b]) begin
        return_data = bank_data[b];
      end
    end
  end

  // Queue row 0's prefetched entries
  skew_buffer #(
    .DEPTH (PREFETCH),
    .WIDTH (112)
  ) u_prefetch (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .reserve     (issue_read),
    .can_reserve (can_reserve),
    .write_valid (return_valid),
    .write_data  (return_data),
    .claim       (claim),
    .can_claim   (can_claim),
    .read        (read),
    .read_data   (read_data)
  );

endmodule
