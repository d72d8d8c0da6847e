// Row-to-row error buffer
module skew_buffer #(
  parameter int DEPTH = 5,
  parameter int WIDTH = 112
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             reserve,
  output logic             can_reserve,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  input  logic             claim,
  output logic             can_claim,
  input  logic             read,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   reserved;
  logic [COUNT_BITS-1:0]   filled;
  logic [WIDTH-1:0]        slots [DEPTH];

  // Count reserved and unclaimed entries
  // A read in this cycle frees its entry for a reservation in the same
  // cycle, and a write in this cycle can be claimed at once, because the
  // consumer reads it two cycles later.
  assign can_reserve = 32'(reserved) - 32'(read) < DEPTH;
  assign can_claim   = (filled != '0) | write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved      <= '0;
      filled        <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(reserve) - COUNT_BITS'(read);
      filled   <= filled + COUNT_BITS'(write_valid) - COUNT_BITS'(claim);
      if (write_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // Store entries behind clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] slot_value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && write_pointer == POINTER_BITS'(i)),
      .test_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_value <= write_data;
    end

    assign slots[i] = slot_value;
  end

  // Select the head entry
  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        read_data = slots[i];
      end
    end
  end

endmodule
