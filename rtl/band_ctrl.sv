// Row slot scheduling
module band_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  row_available,
  input  logic [7:0]  row_index [4],
  input  logic        row0_page_start,
  input  logic [1:0]  row0_page_mode,

  input  logic [3:0]  above_ready,
  input  logic [3:0]  below_free,
  input  logic [3:0]  tile_ready,
  input  logic [7:0]  tile_threshold [4],
  input  logic [7:0]  tile_restart_threshold [4],

  input  logic        column_push,
  input  logic        input_holding,
  input  logic        row3_done,
  input  logic        drain_pending,

  output logic        phase,
  output logic [3:0]  fire,
  output logic [12:0] row_column [4],
  output logic [2:0]  row_band [4],
  output logic [3:0]  fire_restart,

  output logic [1:0]  issue_valid,
  output logic [7:0]  issue_index [2],
  output logic [7:0]  issue_threshold [2],
  output logic [1:0]  issue_first,
  output logic [1:0]  issue_last,
  output logic [1:0]  issue_diffusion_off,
  output logic [1:0]  issue_zero_above,
  output logic [1:0]  issue_page_start,

  output logic        busy
);

  localparam int LAST_COLUMN = 6143;

  logic [1:0]  row_mode [4];
  logic [3:0]  row_page;

  logic [3:0]  ready;
  logic [3:0]  first;
  logic [3:0]  last;
  logic [1:0]  mode_now [4];
  logic [2:0]  band_now [4];
  logic [3:0]  page_now;
  logic [7:0]  threshold_now [4];
  logic [5:0]  open_columns;

  // Alternate the row slots
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Check each row's inputs
  assign ready = row_available & above_ready & below_free & tile_ready;

  assign fire[0] = ready[0] & ~phase;
  assign fire[1] = ready[1] &  phase;
  assign fire[2] = ready[2] & ~phase;
  assign fire[3] = ready[3] &  phase;

  // Take the band of the row above at column 0
  // Row 0 takes the page flag and mode that came with its beat. Every other
  // row copies the row above, which has already started the same band.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      first[r]    = row_column[r] == '0;
      last[r]     = row_column[r] == 13'(LAST_COLUMN);
      mode_now[r] = row_mode[r];
      band_now[r] = row_band[r];
      page_now[r] = row_page[r];
      if (first[r]) begin
        if (r == 0) begin
          page_now[r] = row0_page_start;
          if (row0_page_start) begin
            mode_now[r] = row0_page_mode;
            band_now[r] = '0;
          end
        end else begin
          page_now[r] = row_page[r - 1];
          mode_now[r] = row_mode[r - 1];
          band_now[r] = row_band[r - 1];
        end
      end
      fire_restart[r] = first[r] & page_now[r];
      if (mode_now[r][1]) begin
        threshold_now[r] = 8'd128;
      end else if (fire_restart[r]) begin
        threshold_now[r] = tile_restart_threshold[r];
      end else begin
        threshold_now[r] = tile_threshold[r];
      end
    end
  end

  // Advance each row on its fire
  // The band count moves on at the last column as if the page continues, so
  // the tile prefetch fetches the continuation word. A page start resets it.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < 4; r++) begin
        row_column[r] <= '0;
        row_band[r]   <= '0;
        row_mode[r]   <= '0;
      end
      row_page <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (fire[r]) begin
          row_column[r] <= last[r] ? '0 : row_column[r] + 13'd1;
          row_band[r]   <= last[r] ? band_now[r] + 3'd1 : band_now[r];
          row_mode[r]   <= mode_now[r];
          row_page[r]   <= page_now[r];
        end
      end
    end
  end

  // Issue one slot to each lane
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      int row;
      row = 2 * lane + int'(phase);
      issue_valid[lane]         = fire[row];
      issue_index[lane]         = row_index[row];
      issue_threshold[lane]     = threshold_now[row];
      issue_first[lane]         = first[row];
      issue_last[lane]          = last[row];
      issue_diffusion_off[lane] = mode_now[row][0];
      issue_zero_above[lane]    = (row == 0) & page_now[row];
      issue_page_start[lane]    = fire_restart[row];
    end
  end

  // Report busy
  always_ff @(posedge clk) begin
    if (rst) begin
      open_columns <= '0;
      busy         <= 1'b0;
    end else begin
      open_columns <= open_columns + 6'(column_push) - 6'(row3_done);
      busy         <= input_holding | column_push | (open_columns != '0) | drain_pending;
    end
  end

endmodule
