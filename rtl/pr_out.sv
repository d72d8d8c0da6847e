// Primary output buffer
module pr_out #(
  parameter int CREDITS = 18
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [1:0]  result_valid,
  input  logic [1:0]  result_row,
  input  logic [3:0]  result_primary [2],
  input  logic        row0_last,
  input  logic        row0_page_start,

  output logic        m_pr_tvalid,
  input  logic        m_pr_tready,
  output logic [15:0] m_pr_tdata,
  output logic        m_pr_tlast,
  output logic        m_pr_tuser,

  output logic        beat_sent,
  output logic        row3_done
);

  localparam int POINTER_BITS = $clog2(CREDITS);
  localparam int COUNT_BITS   = $clog2(CREDITS + 1);

  logic [3:0]              row_write;
  logic [3:0]              row_primary [4];
  logic [POINTER_BITS-1:0] write_pointer [4];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   complete;
  logic                    load;
  logic                    taken;

  logic [15:0]             slot_data [CREDITS];
  logic [1:0]              slot_flags [CREDITS];
  logic [15:0]             head_data;
  logic [1:0]              head_flags;

  // Route lane results to rows
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_write[r]   = result_valid[r / 2] && result_row[r / 2] == 1'(r % 2);
      row_primary[r] = result_primary[r / 2];
    end
  end

  assign row3_done = row_write[3];

  // Write each row into its column's slot
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < 4; r++) begin
        write_pointer[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (row_write[r]) begin
          write_pointer[r] <= (write_pointer[r] == POINTER_BITS'(CREDITS - 1)) ? '0 : write_pointer[r] + 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < CREDITS; i++) begin : g_slot
    logic [3:0]  write_here;
    logic        slot_clk;
    logic [15:0] data_value;
    logic [1:0]  flag_value;

    for (genvar r = 0; r < 4; r++) begin : g_row
      assign write_here[r] = row_write[r] && write_pointer[r] == POINTER_BITS'(i);
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (|write_here),
      .test_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int r = 0; r < 4; r++) begin
        if (write_here[r]) begin
          data_value[4*r +: 4] <= row_primary[r];
        end
      end
      if (write_here[0]) begin
        flag_value <= {row0_page_start, row0_last};
      end
    end

    assign slot_data[i]  = data_value;
    assign slot_flags[i] = flag_value;
  end

  // Count columns that row 3 has finished
  // A beat leaves at most every other cycle, so after a transfer the valid
  // stays low for one cycle before the next slot is loaded. The ready input
  // reaches only the valid flop and the registered copy that returns the
  // credit, which keeps the port path short.
  assign taken = m_pr_tvalid & m_pr_tready;
  assign load  = ~m_pr_tvalid & (complete != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      complete     <= '0;
      read_pointer <= '0;
      m_pr_tvalid  <= 1'b0;
      m_pr_tlast   <= 1'b0;
      m_pr_tuser   <= 1'b0;
      beat_sent    <= 1'b0;
    end else begin
      beat_sent <= taken;
      complete <= complete + COUNT_BITS'(row_write[3]) - COUNT_BITS'(load);
      if (load) begin
        read_pointer <= (read_pointer == POINTER_BITS'(CREDITS - 1)) ? '0 : read_pointer + 1'b1;
        m_pr_tvalid  <= 1'b1;
        m_pr_tlast   <= head_flags[0];
        m_pr_tuser   <= head_flags[1];
      end else if (taken) begin
        m_pr_tvalid <= 1'b0;
      end
    end
  end

  // Drive the port from registers
  always_comb begin
    head_data  = '0;
    head_flags = '0;
    for (int i = 0; i < CREDITS; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head_data  = slot_data[i];
        head_flags = slot_flags[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_pr_tdata <= head_data;
    end
  end

endmodule
