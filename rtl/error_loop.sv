// Two-cycle error loop
module error_loop #(
  parameter int PRIMARIES = 16
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         pixel_valid,
  input  logic         pixel_row,
  input  logic         pixel_last,
  input  logic         diffusion_off,
  input  logic [127:0] coverage,
  input  logic [111:0] above,
  input  logic [7:0]   threshold,

  output logic         result_valid,
  output logic         result_row,
  output logic [3:0]   result_primary,
  output logic [143:0] result_residual
);

  localparam int SUM_WIDTH = 13;

  typedef logic signed [SUM_WIDTH-1:0] sum_t;

  logic signed [7:0] right_term [2][16];

  logic signed [7:0]  term_in [16];
  logic        [7:0]  value_a [16];
  sum_t               level0  [16];
  sum_t               level1  [16];
  sum_t               level2  [16];

  logic               mid_valid;
  logic               mid_row;
  logic               mid_suppress;
  logic        [7:0]  mid_value [16];
  sum_t               mid_sum   [16];

  sum_t               level3  [16];
  sum_t               level4  [16];
  logic        [15:0] above_threshold;
  logic        [15:0] chosen;
  logic signed [7:0]  keep_term   [16];
  logic signed [7:0]  choose_term [16];
  logic signed [7:0]  next_term   [16];
  logic        [8:0]  residual    [16];
  logic        [3:0]  primary;

  // Saturate helpers
  function automatic logic signed [6:0] sat7(input logic signed [8:0] value);
    if (value > 9'sd63) begin
      return 7'sd63;
    end
    if (value < -9'sd64) begin
      return -7'sd64;
    end
    return value[6:0];
  endfunction

  function automatic logic [7:0] sat8(input logic signed [9:0] value);
    if (value > 10'sd255) begin
      return 8'd255;
    end
    if (value < 10'sd0) begin
      return 8'd0;
    end
    return value[7:0];
  endfunction

  // Weight 7/16 with rounding
  function automatic logic signed [7:0] weight7(input logic signed [8:0] residual_value);
    logic signed [12:0] product;
    product = 13'(residual_value) * 13'sd7 + 13'sd8;
    return 8'(product >>> 4);
  endfunction

  // Select this row's 7/16 terms
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      term_in[k] = right_term[pixel_row][k];
    end
  end

  // Add error and saturate
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic signed [8:0] error_sum;
      logic signed [6:0] error_value;
      logic signed [9:0] value_sum;
      error_sum   = 9'(signed'(above[7*k +: 7])) + 9'(term_in[k]);
      error_value = sat7(error_sum);
      value_sum   = signed'(10'(coverage[8*k +: 8])) + 10'(error_value);
      if (k < PRIMARIES) begin
        value_a[k] = sat8(value_sum);
      end else begin
        value_a[k] = 8'd0;
      end
    end
  end

  // Prefix sums, first two levels
  // Element 0 carries -(t+1), so a non-negative prefix sum means S[k] > t.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      level0[k] = sum_t'(value_a[k]);
    end
    level0[0] = sum_t'(value_a[0]) - sum_t'(threshold) - sum_t'(1);

    for (int k = 0; k < 16; k++) begin
      level1[k] = level0[k];
      if (k[0]) begin
        level1[k] = level0[k] + level0[k - 1];
      end
    end

    for (int k = 0; k < 16; k++) begin
      level2[k] = level1[k];
      if (k[1]) begin
        level2[k] = level1[k] + level1[(k & ~3) + 1];
      end
    end
  end

  // Register the middle of the loop
  always_ff @(posedge clk) begin
    if (rst) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    mid_row      <= pixel_row;
    mid_suppress <= pixel_last | diffusion_off;
    mid_value    <= value_a;
    mid_sum      <= level2;
  end

  // Prefix sums, last two levels
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      level3[k] = mid_sum[k];
      if (k[2]) begin
        level3[k] = mid_sum[k] + mid_sum[(k & ~7) + 3];
      end
    end

    for (int k = 0; k < 16; k++) begin
      level4[k] = level3[k];
      if (k[3]) begin
        level4[k] = level3[k] + level3[7];
      end
    end

    for (int k = 0; k < 16; k++) begin
      above_threshold[k] = ~level4[k][SUM_WIDTH-1];
    end
  end

  // Choose the first primary past the threshold
  always_comb begin
    chosen = '0;
    for (int k = 0; k < PRIMARIES - 1; k++) begin
      if (k == 0) begin
        chosen[k] = above_threshold[0];
      end else begin
        chosen[k] = above_threshold[k] & ~above_threshold[k - 1];
      end
    end
    chosen[PRIMARIES - 1] = ~above_threshold[PRIMARIES - 2];
  end

  // Form both 7/16 terms ahead of the choice
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (mid_suppress || k >= PRIMARIES) begin
        keep_term[k]   = 8'sd0;
        choose_term[k] = 8'sd0;
      end else begin
        keep_term[k]   = weight7(signed'({1'b0, mid_value[k]}));
        choose_term[k] = weight7(signed'({1'b0, mid_value[k]}) - 9'sd255);
      end
      next_term[k] = chosen[k] ? choose_term[k] : keep_term[k];
    end
  end

  // Residuals and the primary index
  always_comb begin
    primary = '0;
    for (int k = 0; k < 16; k++) begin
      residual[k] = {1'b0, mid_value[k]};
      if (chosen[k]) begin
        residual[k] = {1'b0, mid_value[k]} - 9'd255;
        primary     = 4'(k);
      end
    end
  end

  // Register the loop result
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      for (int k = 0; k < 16; k++) begin
        right_term[0][k] <= '0;
        right_term[1][k] <= '0;
      end
    end else begin
      result_valid <= mid_valid;
      if (mid_valid) begin
        right_term[mid_row] <= next_term;
      end
    end
  end

  always_ff @(posedge clk) begin
    result_row     <= mid_row;
    result_primary <= primary;
    for (int k = 0; k < 16; k++) begin
      result_residual[9*k +: 9] <= residual[k];
    end
  end

endmodule
