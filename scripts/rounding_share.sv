// Primary shares on a flat patch

module rounding_share;

  import ht_model_pkg::*;

  localparam int Bands = 32;
  localparam int Pixels = Bands * Rows * Columns;
  localparam logic [7:0] PatchIndex = 8'h5a;

  typedef struct {
    string name;
    vector_t coverage;
  } patch_t;

  typedef longint tally_t [Slots];

  patch_t patches [$];
  string threshold_source;
  bit [1:0] mode;
  int failures;
  byte unsigned page_choice [Bands][Rows][Columns];

  // Tiles as the testbench loads them
  function automatic int ordered_dither(int line, int x);
    int value;
    value = 0;
    for (int b = 4; b >= 0; b--)
      value = value * 4 + (((line ^ x) >> b) & 1) * 2 + ((line >> b) & 1);
    return value / 4;
  endfunction

  function automatic int distinct_threshold(int line, int x);
    return (32 * (line % 8) + x + 37 * (line / 8)) % 256;
  endfunction

  function automatic void load_tile(ht_model model, bit distinct);
    for (int word = 0; word < 128; word++) begin
      logic [63:0] data;
      for (int j = 0; j < 8; j++) begin
        int line;
        int x;
        line = word / 4;
        x = 8 * (word % 4) + j;
        data[8 * j +: 8] = 8'(distinct ? distinct_threshold(line, x) : ordered_dither(line, x));
      end
      model.set_tile(word, data);
    end
  endfunction

  function automatic patch_t make_patch(string name, int values [$]);
    patch_t patch;
    patch.name = name;
    foreach (patch.coverage[k])
      patch.coverage[k] = (k < values.size()) ? values[k] : 0;
    return patch;
  endfunction

  // Part of d left over by the 7, 1 and 5 parts
  function automatic int remainder(int d);
    return d - w(7, d) - w(1, d) - w(5, d);
  endfunction

  // Run the page again outside the model, with step 7 as specified or with exact parts
  // With exact parts the 3/16 part takes whatever the other three leave, so the
  // four parts sum to d. As specified, every choice must match the model's.
  function automatic tally_t respread(patch_t patch, ht_model source, bit exact);
    tally_t chosen;
    int above [Columns][Slots];
    int residual [Columns][Slots];
    int mismatches;

    foreach (chosen[k])
      chosen[k] = 0;
    foreach (above[x, k])
      above[x][k] = 0;
    mismatches = 0;

    for (int band = 0; band < Bands; band++) begin
      for (int r = 0; r < Rows; r++) begin
        vector_t left;
        foreach (left[k])
          left[k] = 0;

        // Choose along the row
        for (int x = 0; x < Columns; x++) begin
          vector_t from_above;
          vector_t result;
          int threshold;
          int picked;
          from_above = above[x];
          threshold = mode[1] ? FixedThreshold : source.threshold(Rows * band + r, x);
          pixel(Slots, patch.coverage, from_above, left, threshold, 0, picked, result);
          residual[x] = result;
          chosen[picked]++;
          if (!exact && picked != page_choice[band][r][x])
            mismatches++;
          foreach (left[k])
            left[k] = w(7, result[k]);
        end

        // Spread to the row below
        for (int x = 0; x < Columns; x++) begin
          for (int k = 0; k < Slots; k++) begin
            int sum;
            sum = w(5, residual[x][k]);
            if (x > 0)
              sum += w(1, residual[x - 1][k]);
            if (x < Columns - 1)
              sum += exact ? remainder(residual[x + 1][k]) : w(3, residual[x + 1][k]);
            above[x][k] = sat7(sum);
          end
        end
      end
    end

    if (mismatches != 0) begin
      $error("rounding_share: %0d choices of %s differ from the model when run again", mismatches, patch.name);
      failures++;
    end
    return chosen;
  endfunction

  // Run one patch through the model and print its table
  // The balance below is exact: every pixel's choice is accounted for by the
  // coverage, the excess of the four rounded parts over the residual, what the
  // three saturations clip, the parts dropped at the row ends and the last
  // band's term for the error line. A mismatch means the tallies misread the model.
  function automatic void run_patch(patch_t patch);
    ht_model model;
    logic [127:0] entry;
    tally_t chosen;
    tally_t excess;
    tally_t clipped;
    tally_t boundary;
    tally_t exact_chosen;
    tally_t specified_chosen;
    int above_row [Columns][Slots];
    int total;
    real excess_sum;

    total = 0;
    foreach (patch.coverage[k])
      total += patch.coverage[k];
    if (total != 255)
      $fatal(1, "rounding_share: patch %s sums to %0d, not 255", patch.name, total);

    // Load one entry and the tile
    model = new(Slots);
    entry = '0;
    foreach (patch.coverage[k])
      entry[8 * k +: 8] = 8'(patch.coverage[k]);
    model.set_table(0, PatchIndex, entry);
    model.set_table(1, PatchIndex, entry);
    load_tile(model, threshold_source == "distinct");

    foreach (chosen[k]) begin
      chosen[k] = 0;
      excess[k] = 0;
      clipped[k] = 0;
      boundary[k] = 0;
    end
    foreach (above_row[x, k])
      above_row[x][k] = 0;

    for (int band = 0; band < Bands; band++) begin

      // Stream one band of the same index in every row
      for (int x = 0; x < Columns; x++)
        model.push({4{PatchIndex}}, x == Columns - 1, band == 0 && x == 0, mode);
      model.expected.delete();
      if (model.band != band || model.unknown_reads != 0)
        $fatal(1, "rounding_share: band %0d of %s did not complete (model band %0d, %0d unknown reads)",
               band, patch.name, model.band, model.unknown_reads);

      // Tally the band from the model's own arrays
      for (int r = 0; r < Rows; r++) begin
        for (int x = 0; x < Columns; x++) begin
          page_choice[band][r][x] = 8'(model.choice[r][x]);
          for (int k = 0; k < Slots; k++) begin
            int d;
            int above;
            int left;
            int error;
            int value;
            int spread;
            int picked;

            d = model.residual[r][x][k];
            picked = (model.choice[r][x] == k);
            chosen[k] += picked;
            excess[k] += w(7, d) + w(1, d) + w(5, d) + w(3, d) - d;
            if (x == 0)
              boundary[k] += w(3, d);
            if (x == Columns - 1)
              boundary[k] += w(7, d) + w(1, d);

            above = (r > 0) ? model.below[r - 1][x][k] : above_row[x][k];
            left = (x > 0) ? w(7, model.residual[r][x - 1][k]) : 0;
            error = sat7(above + left);
            value = sat8(patch.coverage[k] + error);
            clipped[k] += above + left - error;
            clipped[k] += patch.coverage[k] + error - value;
            if (value - 255 * picked != d)
              $fatal(1, "rounding_share: residual of row %0d column %0d primary %0d is %0d, recomputed %0d",
                     r, x, k, d, value - 255 * picked);

            spread = w(5, d);
            if (x > 0)
              spread += w(1, model.residual[r][x - 1][k]);
            if (x < Columns - 1)
              spread += w(3, model.residual[r][x + 1][k]);
            clipped[k] += spread - model.below[r][x][k];
          end
        end
      end

      // Keep row 3 for the next band
      foreach (above_row[x, k])
        above_row[x][k] = model.below[Rows - 1][x][k];
      $display("rounding_share: %s %s band %0d of %0d", threshold_source, patch.name, band + 1, Bands);
    end
    foreach (boundary[k])
      for (int x = 0; x < Columns; x++)
        boundary[k] += model.below[Rows - 1][x][k];

    // Run it again as specified and with exact parts
    specified_chosen = respread(patch, model, 0);
    exact_chosen = respread(patch, model, 1);
    $display("rounding_share: %s %s run again outside the model, as specified and with exact parts",
             threshold_source, patch.name);

    // Print the table
    // Shares are in percent. Difference, rounding, clipping and boundary are in
    // points of share, and the last three add up to the difference.
    $display("rounding_share: table %s %s, %0d pixels", threshold_source, patch.name, Pixels);
    $display("  primary  coverage    c/255  measured  difference  rounding  clipping  boundary  exact_parts  against_exact  excess_per_pixel");
    excess_sum = 0.0;
    for (int k = 0; k < Slots; k++) begin
      longint balance;

      balance = longint'(Pixels) * patch.coverage[k] + excess[k] - clipped[k] - boundary[k];
      if (balance != 255 * chosen[k] || specified_chosen[k] != chosen[k]) begin
        $error("rounding_share: primary %0d of %s chosen %0d times, balance %0d / 255, run again %0d",
               k, patch.name, chosen[k], balance, specified_chosen[k]);
        failures++;
      end
      excess_sum += real'(excess[k]) / Pixels;
      if (patch.coverage[k] == 0 && chosen[k] == 0 && exact_chosen[k] == 0)
        continue;

      $display("  %7d  %8d  %7.3f  %8.3f  %10.3f  %8.3f  %8.3f  %8.3f  %11.3f  %13.3f  %16.4f",
               k, patch.coverage[k], 100.0 * patch.coverage[k] / 255.0, 100.0 * chosen[k] / Pixels,
               100.0 * chosen[k] / Pixels - 100.0 * patch.coverage[k] / 255.0,
               100.0 * excess[k] / (255.0 * Pixels), -100.0 * clipped[k] / (255.0 * Pixels),
               -100.0 * boundary[k] / (255.0 * Pixels), 100.0 * exact_chosen[k] / Pixels,
               100.0 * (chosen[k] - exact_chosen[k]) / Pixels, real'(excess[k]) / Pixels);
    end
    $display("rounding_share: %s %s excess over all primaries %0.4f per pixel", threshold_source, patch.name,
             excess_sum);
  endfunction

  initial begin
    if (!$value$plusargs("threshold=%s", threshold_source))
      threshold_source = "dither";
    case (threshold_source)
      "dither", "distinct": mode = 2'b00;
      "fixed": mode = ModeFixedThreshold;
      default: $fatal(1, "rounding_share: unknown threshold source %s", threshold_source);
    endcase

    // Count the residuals whose four parts miss them
    begin
      int missed;
      int lowest;
      int highest;
      int sum;
      missed = 0;
      lowest = 0;
      highest = 0;
      sum = 0;
      for (int d = -255; d <= 255; d++) begin
        int miss;
        miss = w(7, d) + w(1, d) + w(5, d) + w(3, d) - d;
        missed += (miss != 0);
        lowest = (miss < lowest) ? miss : lowest;
        highest = (miss > highest) ? miss : highest;
        sum += miss;
      end
      $display("rounding_share: parts miss d for %0d of 511 values from -255 to 255, by %0d to %0d, mean %0.4f",
               missed, lowest, highest, real'(sum) / 511.0);
    end

    // Coverage vectors, each summing to 255
    patches.push_back(make_patch("two_primaries", '{128, 127}));
    patches.push_back(make_patch("tint_8", '{247, 8}));
    patches.push_back(make_patch("tint_1", '{254, 1}));
    patches.push_back(make_patch("four_primaries", '{96, 72, 55, 32}));
    patches.push_back(make_patch("sixteen_primaries",
                                 '{40, 31, 25, 22, 19, 17, 15, 13, 12, 11, 10, 9, 8, 8, 8, 7}));

    failures = 0;
    foreach (patches[i])
      run_patch(patches[i]);

    if (failures != 0)
      $fatal(1, "rounding_share: FAIL, %0d mismatches", failures);
    $display("rounding_share: done %0d patches, balance exact and choices repeated", patches.size());
    $finish;
  end

endmodule
