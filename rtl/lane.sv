// Halftone lane
module lane #(
  parameter int PRIMARIES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         phase,

  input  logic         issue_valid,
  input  logic [7:0]   issue_index,
  input  logic [7:0]   issue_threshold,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic         issue_diffusion_off,
  input  logic         issue_zero_above,
  input  logic         issue_page_start,

  output logic         above_read,
  output logic         above_row,
  input  logic [111:0] above_data,

  input  logic         table_test_sel,
  input  logic         table_test_ce,
  input  logic         table_test_we,
  input  logic [7:0]   table_test_addr,
  input  logic [127:0] table_test_wdata,
  output logic [127:0] table_rdata,

  output logic         result_valid,
  output logic         result_row,
  output logic [3:0]   result_primary,
  output logic         result_last,
  output logic         result_page_start,

  output logic         below_valid,
  output logic         below_row,
  output logic [111:0] below_data,
  output logic         drain_pending
);

  logic         s1_valid;
  logic         s1_row;
  logic [7:0]   s1_index;
  logic [7:0]   s1_threshold;
  logic         s1_first;
  logic         s1_last;
  logic         s1_diffusion_off;
  logic         s1_zero_above;
  logic         s1_page_start;

  logic         s2_valid;
  logic         s2_row;
  logic [7:0]   s2_threshold;
  logic         s2_first;
  logic         s2_last;
  logic         s2_diffusion_off;
  logic         s2_zero_above;
  logic         s2_page_start;

  logic         s3_valid;
  logic         s3_row;
  logic [127:0] s3_coverage;
  logic [111:0] s3_above;
  logic [7:0]   s3_threshold;
  logic         s3_first;
  logic         s3_last;
  logic         s3_diffusion_off;
  logic         s3_page_start;

  logic         s4_first;
  logic         s4_last;
  logic         s4_diffusion_off;
  logic         s4_page_start;

  logic         s5_first;
  logic         s5_last;
  logic         s5_diffusion_off;
  logic         s5_page_start;

  logic         loop_valid;
  logic         loop_row;
  logic [3:0]   loop_primary;
  logic [143:0] loop_residual;

  logic signed [8:0] partial     [2][16];
  logic signed [5:0] left_weight [2][16];
  logic [1:0]        flush;
  logic              slot_row;

  // Register the issued slot
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_row           <= phase;
    s1_index         <= issue_index;
    s1_threshold     <= issue_threshold;
    s1_first         <= issue_first;
    s1_last          <= issue_last;
    s1_diffusion_off <= issue_diffusion_off;
    s1_zero_above    <= issue_zero_above;
    s1_page_start    <= issue_page_start;
  end

  sram_256x128 u_table (
    .clk        (clk),
    .ce         (s1_valid),
    .we         (1'b0),
    .addr       (s1_index),
    .wdata      ('0),
    .rdata      (table_rdata),
    .test_sel   (table_test_sel),
    .test_ce    (table_test_ce),
    .test_we    (table_test_we),
    .test_addr  (table_test_addr),
    .test_wdata (table_test_wdata)
  );

  // Wait for the table data
  always_ff @(posedge clk) begin
    s2_row           <= s1_row;
    s2_threshold     <= s1_threshold;
    s2_first         <= s1_first;
    s2_last          <= s1_last;
    s2_diffusion_off <= s1_diffusion_off;
    s2_zero_above    <= s1_zero_above;
    s2_page_start    <= s1_page_start;
  end

  // Read the error from above
  assign above_read = s2_valid;
  assign above_row  = s2_row;

  // Register the loop inputs
  always_ff @(posedge clk) begin
    s3_row           <= s2_row;
    s3_coverage      <= table_rdata;
    s3_above         <= (s2_zero_above | s2_diffusion_off) ? '0 : above_data;
    s3_threshold     <= s2_threshold;
    s3_first         <= s2_first;
    s3_last          <= s2_last;
    s3_diffusion_off <= s2_diffusion_off;
    s3_page_start    <= s2_page_start;
  end

  error_loop #(
    .PRIMARIES (PRIMARIES)
  ) u_loop (
    .clk             (clk),
    .rst             (rst),
    .pixel_valid     (s3_valid),
    .pixel_row       (s3_row),
    .pixel_last      (s3_last),
    .diffusion_off   (s3_diffusion_off),
    .coverage        (s3_coverage),
    .above           (s3_above),
    .threshold       (s3_threshold),
    .result_valid    (loop_valid),
    .result_row      (loop_row),
    .result_primary  (loop_primary),
    .result_residual (loop_residual)
  );

  // Carry the column flags past the loop
  always_ff @(posedge clk) begin
    s4_first         <= s3_first;
    s4_last          <= s3_last;
    s4_diffusion_off <= s3_diffusion_off;
    s4_page_start    <= s3_page_start;
    s5_first         <= s4_first;
    s5_last          <= s4_last;
    s5_diffusion_off <= s4_diffusion_off;
    s5_page_start    <= s4_page_start;
  end

  assign result_valid      = loop_valid;
  assign result_row        = loop_row;
  assign result_primary    = loop_primary;
  assign result_last       = s5_last;
  assign result_page_start = s5_page_start;

  // Spread the residual to the row below
  // The term for column x - 1 is complete once column x is chosen. The term
  // for the last column goes out in the row's next slot, which column 0
  // never uses, or in an idle slot.
  assign slot_row = ~phase;

  always_comb begin
    logic signed [8:0]  residual_value;
    logic signed [10:0] weight3_sum;
    logic signed [6:0]  weight3;
    logic signed [8:0]  total;

    below_valid = flush[slot_row] | (loop_valid & ~s5_first);
    below_row   = slot_row;
    for (int k = 0; k < 16; k++) begin
      residual_value = s5_diffusion_off ? 9'sd0 : signed'(loop_residual[9*k +: 9]);
      weight3_sum    = 11'(residual_value) * 11'sd3 + 11'sd8;
      weight3        = 7'(weight3_sum >>> 4);
      total          = partial[slot_row][k];
      if (loop_valid && !s5_first) begin
        total = partial[slot_row][k] + 9'(weight3);
      end
      if (total > 9'sd63) begin
        below_data[7*k +: 7] = 7'sd63;
      end else if (total < -9'sd64) begin
        below_data[7*k +: 7] = -7'sd64;
      end else begin
        below_data[7*k +: 7] = total[6:0];
      end
    end
  end

  // Hold the last-column term for one slot
  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= '0;
    end else if (loop_valid) begin
      flush[slot_row] <= s5_last;
    end else begin
      flush[slot_row] <= 1'b0;
    end
  end

  // Keep each row's partial sums
  always_ff @(posedge clk) begin
    if (loop_valid) begin
      for (int k = 0; k < 16; k++) begin
        logic signed [8:0]  residual_value;
        logic signed [9:0]  weight1_sum;
        logic signed [11:0] weight5_sum;
        logic signed [5:0]  weight1;
        logic signed [7:0]  weight5;
        residual_value = s5_diffusion_off ? 9'sd0 : signed'(loop_residual[9*k +: 9]);
        weight1_sum    = 10'(residual_value) + 10'sd8;
        weight5_sum    = 12'(residual_value) * 12'sd5 + 12'sd8;
        weight1        = 6'(weight1_sum >>> 4);
        weight5        = 8'(weight5_sum >>> 4);
        left_weight[slot_row][k] <= weight1;
        if (s5_first) begin
          partial[slot_row][k] <= 9'(weight5);
        end else begin
          partial[slot_row][k] <= 9'(left_weight[slot_row][k]) + 9'(weight5);
        end
      end
    end
  end

  assign drain_pending = |flush;

endmodule
