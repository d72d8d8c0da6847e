// Halftoner reference model

// Column count of the build, 6,144 unless the derivative's define sets 4,096
`ifndef CORBINA_HT_COLUMNS
`define CORBINA_HT_COLUMNS 6144
`endif

package ht_model_pkg;

  localparam int Columns = `CORBINA_HT_COLUMNS;
  localparam int Rows = 4;
  localparam int Slots = 16;
  localparam int FixedThreshold = 128;

  localparam bit [1:0] ModeDiffusionOff = 2'b01;
  localparam bit [1:0] ModeFixedThreshold = 2'b10;

  typedef int vector_t [Slots];

  typedef struct {
    logic [15:0] data;
    bit          last;
    bit          user;
    int          band;
    int          column;
  } out_beat_t;

  // Saturation
  function automatic int sat7(int y);
    if (y < -64)
      return -64;
    if (y > 63)
      return 63;
    return y;
  endfunction

  function automatic int sat8(int y);
    if (y < 0)
      return 0;
    if (y > 255)
      return 255;
    return y;
  endfunction

  // Error weight, floor((n d + 8) / 16)
  function automatic int w(int n, int d);
    return (n * d + 8) >>> 4;
  endfunction

  // One pixel, steps 2 to 6 of the arithmetic
  function automatic void pixel(
    input  int      primaries,
    input  vector_t coverage,
    input  vector_t above,
    input  vector_t left,
    input  int      threshold,
    input  bit      diffusion_off,
    output int      choice,
    output vector_t residual
  );
    int value [Slots];
    int sum;
    bit found;

    for (int k = 0; k < Slots; k++) begin
      int error;
      error = diffusion_off ? 0 : sat7(above[k] + left[k]);
      value[k] = (k < primaries) ? sat8(coverage[k] + error) : 0;
    end

    sum = 0;
    found = 0;
    choice = primaries - 1;
    for (int k = 0; k < primaries; k++) begin
      sum += value[k];
      if (!found && sum > threshold) begin
        choice = k;
        found = 1;
      end
    end

    for (int k = 0; k < Slots; k++)
      residual[k] = (k == choice) ? value[k] - 255 : value[k];
  endfunction

  // Term for the row below from three residuals
  function automatic int below_term(bit has_left, int left, int centre, bit has_right, int right);
    int sum;
    sum = w(5, centre);
    if (has_left)
      sum += w(1, left);
    if (has_right)
      sum += w(3, right);
    return sat7(sum);
  endfunction

  class ht_model;

    int primaries = 16;
    logic [127:0] table_entry [2][256];
    logic [63:0] tile_word [128];

    // Stream state
    bit sync_wait = 1;
    bit tlast_error;
    bit tuser_error;
    int column;
    int band = -1;
    int accepted;
    int dropped;
    int unknown_reads;
    out_beat_t expected [$];

    // Band state
    int line_base;
    bit first_band;
    bit band_user;
    bit [1:0] page_mode;
    logic [31:0] indices [Columns];
    int done [Rows];
    int out_column;
    int residual [Rows][Columns][Slots];
    int below [Rows][Columns][Slots];
    int choice [Rows][Columns];
    int error_line [Columns][Slots];

    function new(int primaries_in = 16);
      primaries = primaries_in;
      core_reset();
    endfunction

    // Memory contents as loaded through the windows
    function void set_table(int copy, int index, logic [127:0] data);
      table_entry[copy][index] = data;
    endfunction

    function void set_tile(int word, logic [63:0] data);
      tile_word[word] = data;
    endfunction

    function int threshold(int line, int x);
      logic [63:0] word;
      word = tile_word[(line % 32) * 4 + (x % 32) / 8];
      if ($isunknown(word[8 * (x % 8) +: 8]))
        unknown_reads++;
      return int'(word[8 * (x % 8) +: 8]);
    endfunction

    // Core reset drops every column in flight
    function void core_reset();
      sync_wait = 1;
      column = 0;
      out_column = 0;
      foreach (done[r])
        done[r] = 0;
      expected.delete();
    endfunction

    function void start_band(bit user, bit [1:0] mode);
      band++;
      band_user = user;
      if (user) begin
        line_base = 0;
        first_band = 1;
        page_mode = mode;
      end else begin
        line_base += Rows;
        first_band = 0;
      end
      out_column = 0;
      foreach (done[r])
        done[r] = 0;
    endfunction

    // One accepted input beat
    function void push(logic [31:0] data, bit last, bit user, bit [1:0] mode);
      if (sync_wait) begin
        if (!user) begin
          dropped++;
          return;
        end
        sync_wait = 0;
        column = 0;
      end

      accepted++;
      if (user && column != 0)
        tuser_error = 1;
      if (last != (column == Columns - 1))
        tlast_error = 1;
      if (column == 0)
        start_band(user, mode);

      indices[column] = data;
      column++;
      advance();
      if (column == Columns)
        column = 0;
    endfunction

    // Compute every row slot whose inputs are present
    function void advance();
      while (done[0] < column)
        compute(0, done[0]);
      for (int r = 1; r < Rows; r++)
        while (done[r] < Columns && (done[r - 1] == Columns || done[r - 1] >= done[r] + 2))
          compute(r, done[r]);

      while (out_column < done[Rows - 1]) begin
        out_beat_t beat;
        beat.data = {choice[3][out_column][3:0], choice[2][out_column][3:0],
                     choice[1][out_column][3:0], choice[0][out_column][3:0]};
        beat.last = (out_column == Columns - 1);
        beat.user = band_user && out_column == 0;
        beat.band = band;
        beat.column = out_column;
        expected.push_back(beat);
        out_column++;
      end

      if (done[Rows - 1] == Columns) begin
        error_line = below[Rows - 1];
        foreach (done[r])
          done[r] = 0;
      end
    endfunction

    function void compute(int r, int x);
      logic [127:0] entry;
      logic [7:0] index;
      vector_t coverage;
      vector_t above;
      vector_t left;
      vector_t result;
      int threshold_value;
      int picked;
      bit diffusion_off;

      diffusion_off = page_mode[0];
      index = indices[x][8 * r +: 8];
      entry = table_entry[r / 2][index];
      if ($isunknown(entry))
        unknown_reads++;

      for (int k = 0; k < Slots; k++) begin
        coverage[k] = int'(entry[8 * k +: 8]);
        if (r > 0)
          above[k] = below[r - 1][x][k];
        else if (first_band)
          above[k] = 0;
        else
          above[k] = error_line[x][k];
        left[k] = (x > 0) ? w(7, residual[r][x - 1][k]) : 0;
      end

      if (page_mode[1])
        threshold_value = FixedThreshold;
      else
        threshold_value = threshold(line_base + r, x);

      pixel(primaries, coverage, above, left, threshold_value, diffusion_off, picked, result);
      residual[r][x] = result;
      choice[r][x] = picked;

      if (x >= 1)
        spread(r, x - 1, diffusion_off);
      if (x == Columns - 1)
        spread(r, x, diffusion_off);
      done[r] = x + 1;
    endfunction

    // Term for the row below at column x, which needs this row's column x + 1
    function void spread(int r, int x, bit diffusion_off);
      for (int k = 0; k < Slots; k++) begin
        if (diffusion_off)
          below[r][x][k] = 0;
        else
          below[r][x][k] = below_term(x > 0, (x > 0) ? residual[r][x - 1][k] : 0,
                                      residual[r][x][k],
                                      x < Columns - 1, (x < Columns - 1) ? residual[r][x + 1][k] : 0);
      end
    endfunction

    function string describe(out_beat_t beat);
      return $sformatf("band %0d column %0d data %04h last %0d user %0d",
                       beat.band, beat.column, beat.data, beat.last, beat.user);
    endfunction

  endclass

endpackage
