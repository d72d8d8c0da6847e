// Pixel input stage
module px_in #(
  parameter int CREDITS = 18,
  parameter int DEPTH0  = 3,
  parameter int DEPTH1  = 7,
  parameter int DEPTH2  = 10,
  parameter int DEPTH3  = 14
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        s_px_tvalid,
  output logic        s_px_tready,
  input  logic [31:0] s_px_tdata,
  input  logic        s_px_tlast,
  input  logic        s_px_tuser,

  input  logic        enable,
  input  logic [1:0]  mode,
  input  logic        beat_sent,

  input  logic [3:0]  row_pop,
  output logic [3:0]  row_available,
  output logic [7:0]  row_index [4],
  output logic        row0_page_start,
  output logic [1:0]  row0_page_mode,

  output logic        column_push,
  output logic        holding,
  output logic        sync_wait,
  output logic        tlast_error,
  output logic        tuser_error
);

  localparam int LAST_COLUMN = 6143;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  localparam int DEPTHS [4] = '{DEPTH0, DEPTH1, DEPTH2, DEPTH3};

  logic                   entry_valid;
  logic [31:0]            entry_data;
  logic                   entry_last;
  logic                   entry_user;
  logic                   accept;

  logic [12:0]            next_column;
  logic                   entry_is_data;
  logic                   entry_page_start;
  logic [12:0]            column_after;
  logic [CREDIT_BITS-1:0] in_flight;
  logic [3:0]             row_space;
  logic                   ready_next;

  assign accept = s_px_tvalid & s_px_tready;

  // Register the port
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= s_px_tdata;
    entry_last <= s_px_tlast;
    entry_user <= s_px_tuser;
  end

  // Classify the beat
  assign entry_is_data    = entry_valid & (~sync_wait | entry_user);
  assign entry_page_start = entry_is_data & entry_user & (sync_wait | next_column == '0);
  assign column_push      = entry_is_data;

  always_comb begin
    column_after = next_column;
    if (entry_is_data) begin
      column_after = (next_column == 13'(LAST_COLUMN)) ? '0 : next_column + 13'd1;
    end
  end

  // Track the column and the page sync
  always_ff @(posedge clk) begin
    if (rst) begin
      next_column <= '0;
      sync_wait   <= 1'b1;
      tlast_error <= 1'b0;
      tuser_error <= 1'b0;
    end else begin
      next_column <= column_after;
      if (entry_page_start) begin
        sync_wait <= 1'b0;
      end
      tlast_error <= entry_is_data & (entry_last != (next_column == 13'(LAST_COLUMN)));
      tuser_error <= entry_is_data & entry_user & ~sync_wait & (next_column != '0);
    end
  end

  // Count columns not yet sent
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + CREDIT_BITS'(column_push) - CREDIT_BITS'(beat_sent);
    end
  end

  // Queue each row's indices
  for (genvar r = 0; r < 4; r++) begin : g_row
    localparam int DEPTH = DEPTHS[r];
    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int WIDTH = (r == 0) ? 11 : 8;

    logic [WIDTH-1:0]        slots [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   count;
    logic [WIDTH-1:0]        push_word;
    logic [WIDTH-1:0]        head_word;

    if (r == 0) begin : g_flags
      assign push_word = {mode, entry_page_start, entry_data[7:0]};
    end else begin : g_plain
      assign push_word = entry_data[8*r +: 8];
    end

    always_ff @(posedge clk) begin
      if (column_push) begin
        slots[write_pointer] <= push_word;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        if (column_push) begin
          write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (row_pop[r]) begin
          read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        count <= count + (POINTER_BITS+1)'(column_push) - (POINTER_BITS+1)'(row_pop[r]);
      end
    end

    always_comb begin
      head_word = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (read_pointer == POINTER_BITS'(i)) begin
          head_word = slots[i];
        end
      end
    end

    assign row_index[r]     = head_word[7:0];
    assign row_available[r] = count != '0;
    assign row_space[r]     = 32'(count) + 32'(entry_valid) < DEPTH;

    if (r == 0) begin : g_head_flags
      assign row0_page_start = head_word[8];
      assign row0_page_mode  = head_word[10:9];
    end
  end

  // Offer the next beat
  // The beat now in the entry register decides whether a band is open, and
  // one in flight from this cycle blocks the next, so the block never takes
  // two beats in a row.
  assign ready_next = ~accept
                    & (enable | column_after != '0)
                    & (32'(in_flight) + 32'(entry_valid) < CREDITS)
                    & (&row_space);

  always_ff @(posedge clk) begin
    if (rst) begin
      s_px_tready <= 1'b0;
    end else begin
      s_px_tready <= ready_next;
    end
  end

  assign holding = accept | entry_valid;

endmodule
