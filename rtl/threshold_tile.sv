// Threshold tile and prefetch
module threshold_tile (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic [12:0] row_column [4],
  input  logic [2:0]  row_band [4],
  input  logic [3:0]  fire,
  input  logic [3:0]  fire_restart,

  output logic [3:0]  tile_ready,
  output logic [7:0]  threshold [4],
  output logic [7:0]  restart_threshold [4],

  input  logic        test_sel,
  input  logic        test_ce,
  input  logic        test_we,
  input  logic [6:0]  test_addr,
  input  logic [63:0] test_wdata,
  output logic [63:0] tile_rdata
);

  localparam int LAST_GROUP_START = 6136;

  logic [63:0] current_word [4];
  logic [63:0] restart_word [4];
  logic [3:0]  current_valid;
  logic [3:0]  next_valid;
  logic [3:0]  restart_valid;
  logic [3:0]  pending;

  logic [3:0]  want;
  logic [3:0]  want_restart;
  logic [6:0]  want_address [4];
  logic [3:0]  grant;

  logic        request_valid;
  logic [1:0]  request_row;
  logic        request_restart;
  logic [6:0]  request_address;
  logic        return_valid;
  logic [1:0]  return_row;
  logic        return_restart;

  // Choose each row's next word
  // A row at column 0 has not yet learnt whether its band starts a page, so
  // it holds the continuation word and the page-start word and fetches
  // nothing further until column 0 fires.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      want[r]         = 1'b0;
      want_restart[r] = 1'b0;
      want_address[r] = {row_band[r], 2'(r), row_column[r][4:3]};
      if (!pending[r] && !test_sel) begin
        if (!restart_valid[r]) begin
          want[r]         = 1'b1;
          want_restart[r] = 1'b1;
          want_address[r] = {3'd0, 2'(r), 2'd0};
        end else if (!current_valid[r]) begin
          want[r] = 1'b1;
        end else if (!next_valid[r] && row_column[r] != '0) begin
          want[r] = 1'b1;
          if (row_column[r] >= 13'(LAST_GROUP_START)) begin
            want_address[r] = {row_band[r] + 3'd1, 2'(r), 2'd0};
          end else begin
            want_address[r] = {row_band[r], 2'(r), row_column[r][4:3] + 2'd1};
          end
        end
      end
    end
  end

  // Grant one read a cycle
  always_comb begin
    grant = '0;
    for (int r = 3; r >= 0; r--) begin
      if (want[r]) begin
        grant = 4'b0001 << r;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || test_sel) begin
      request_valid <= 1'b0;
      return_valid  <= 1'b0;
    end else begin
      request_valid <= |grant;
      return_valid  <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_row     <= '0;
    request_restart <= 1'b0;
    request_address <= '0;
    for (int r = 0; r < 4; r++) begin
      if (grant[r]) begin
        request_row     <= 2'(r);
        request_restart <= want_restart[r];
        request_address <= want_address[r];
      end
    end
    return_row     <= request_row;
    return_restart <= request_restart;
  end

  sram_128x64 u_tile (
    .clk        (clk),
    .ce         (request_valid),
    .we         (1'b0),
    .addr       (request_address),
    .wdata      ('0),
    .rdata      (tile_rdata),
    .test_sel   (test_sel),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_wdata (test_wdata)
  );

  // Update each row's words
  for (genvar r = 0; r < 4; r++) begin : g_row
    logic        shift;
    logic        returned;
    logic        current_after_shift;
    logic        current_load;
    logic        next_load;
    logic        restart_load;
    logic        current_clk;
    logic        next_clk;
    logic        restart_clk;
    logic [63:0] current_value;
    logic [63:0] next_value;
    logic [63:0] restart_value;

    assign shift               = fire[r] && row_column[r][2:0] == 3'd7;
    assign returned            = return_valid && return_row == 2'(r);
    assign current_after_shift = shift ? next_valid[r] : current_valid[r];

    always_ff @(posedge clk) begin
      if (rst || test_sel) begin
        current_valid[r] <= 1'b0;
        next_valid[r]    <= 1'b0;
        restart_valid[r] <= 1'b0;
        pending[r]       <= 1'b0;
      end else begin
        if (grant[r]) begin
          pending[r] <= 1'b1;
        end else if (returned) begin
          pending[r] <= 1'b0;
        end
        current_valid[r] <= current_after_shift;
        if (shift) begin
          next_valid[r] <= 1'b0;
        end
        if (returned && return_restart) begin
          restart_valid[r] <= 1'b1;
        end else if (returned && !current_after_shift) begin
          current_valid[r] <= 1'b1;
        end else if (returned) begin
          next_valid[r] <= 1'b1;
        end
      end
    end

    // Gate each word's clock
    assign current_load = shift | (fire_restart[r] & fire[r]) | (returned & ~return_restart & ~current_after_shift);
    assign next_load    = returned & ~return_restart & current_after_shift;
    assign restart_load = returned & return_restart;

    clock_gate u_current_gate (
      .clk       (clk),
      .enable    (current_load),
      .test_en   (test_en),
      .gated_clk (current_clk)
    );

    clock_gate u_next_gate (
      .clk       (clk),
      .enable    (next_load),
      .test_en   (test_en),
      .gated_clk (next_clk)
    );

    clock_gate u_restart_gate (
      .clk       (clk),
      .enable    (restart_load),
      .test_en   (test_en),
      .gated_clk (restart_clk)
    );

    // Load the current word
    // A page start copies the page-start word, a return fills an empty slot,
    // and otherwise the next word moves up.
    always_ff @(posedge current_clk) begin
      if (fire_restart[r] && fire[r]) begin
        current_value <= restart_value;
      end else if (returned && !return_restart && !current_after_shift) begin
        current_value <= tile_rdata;
      end else begin
        current_value <= next_value;
      end
    end

    always_ff @(posedge next_clk) begin
      next_value <= tile_rdata;
    end

    always_ff @(posedge restart_clk) begin
      restart_value <= tile_rdata;
    end

    assign current_word[r] = current_value;
    assign restart_word[r] = restart_value;

    assign tile_ready[r]        = current_valid[r] & restart_valid[r];
    assign threshold[r]         = current_word[r][8*row_column[r][2:0] +: 8];
    assign restart_threshold[r] = restart_word[r][7:0];
  end

endmodule
