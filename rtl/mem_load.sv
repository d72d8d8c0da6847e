// Memory window access

module mem_load (
  input  logic         clk,
  input  logic         reset,
  input  logic         request,
  input  logic [1:0]   operation,
  input  logic [1:0]   target,
  input  logic [7:0]   index,
  output logic         acknowledge,
  output logic         error,
  output logic [127:0] read_data,
  output logic         active,
  input  logic         core_enable,
  input  logic         core_busy,
  input  logic         bist_running,
  output logic         bist_start,
  output logic [1:0]   table_sel,
  output logic         tile_sel,
  output logic         test_we,
  output logic [7:0]   test_addr,
  input  logic [127:0] table0_rdata,
  input  logic [127:0] table1_rdata,
  input  logic [63:0]  tile_rdata
);

  localparam logic [1:0] OPERATION_READ = 2'd0;
  localparam logic [1:0] OPERATION_WRITE = 2'd1;

  localparam logic [1:0] TARGET_TABLE0 = 2'd0;
  localparam logic [1:0] TARGET_TABLE1 = 2'd1;
  localparam logic [1:0] TARGET_TILE = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    READ_ISSUED,
    READ_CAPTURE,
    ISSUED,
    FINISHED
  } state_t;

  state_t     state;
  logic [2:0] quiet_count;
  logic       quiet;
  logic       refused;

  // Count quiet cycles
  // The core's busy flag trails its last accepted beat by a few cycles, so
  // the core must be disabled and idle for eight cycles before a window
  // access or a BIST takes its memories.
  always_ff @(posedge clk) begin
    if (reset || core_enable || core_busy) begin
      quiet_count <= 3'd0;
    end else if (quiet_count != 3'd7) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  assign quiet = quiet_count == 3'd7;
  assign refused = core_enable || core_busy || bist_running;
  assign active = state != IDLE;

  // Serve one request
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      error <= 1'b0;
      bist_start <= 1'b0;
      table_sel <= 2'b00;
      tile_sel <= 1'b0;
      test_we <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      table_sel <= 2'b00;
      tile_sel <= 1'b0;
      test_we <= 1'b0;
      case (state)
        IDLE: begin
          if (request && refused) begin
            error <= 1'b1;
            acknowledge <= 1'b1;
            state <= FINISHED;
          end else if (request && quiet) begin
            error <= 1'b0;
            case (operation)
              OPERATION_READ: begin
                table_sel <= {target == TARGET_TABLE1, target == TARGET_TABLE0};
                tile_sel <= target == TARGET_TILE;
                state <= READ_ISSUED;
              end
              OPERATION_WRITE: begin
                table_sel <= {target == TARGET_TABLE1, target == TARGET_TABLE0};
                tile_sel <= target == TARGET_TILE;
                test_we <= 1'b1;
                state <= ISSUED;
              end
              // Start the BIST
              default: begin
                bist_start <= 1'b1;
                state <= ISSUED;
              end
            endcase
          end
        end
        READ_ISSUED: begin
          state <= READ_CAPTURE;
        end
        READ_CAPTURE, ISSUED: begin
          acknowledge <= 1'b1;
          state <= FINISHED;
        end
        default: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the address of the access
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      test_addr <= index;
    end
  end

  // Capture the read data
  // The macro gives its data for one cycle only, in the cycle after the read.
  always_ff @(posedge clk) begin
    if (state == READ_CAPTURE) begin
      case (target)
        TARGET_TABLE0: read_data <= table0_rdata;
        TARGET_TABLE1: read_data <= table1_rdata;
        default: read_data <= {64'd0, tile_rdata};
      endcase
    end
  end

endmodule
