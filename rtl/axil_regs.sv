// AXI4-Lite register slave

module axil_regs #(
  parameter int PRIMARIES = 16
) (
  input  logic         axil_clk,
  input  logic         reset,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [12:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [12:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         ctrl_enable,
  output logic [1:0]   mode,
  output logic [1:0]   error_clear_toggle,
  output logic [127:0] window_wdata,
  input  logic         core_reset,
  input  logic         core_busy,
  input  logic         sync_wait,
  input  logic         tlast_error,
  input  logic         tuser_error,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic [11:0]  bist_fail,
  output logic         window_request,
  output logic [1:0]   window_operation,
  output logic [1:0]   window_target,
  output logic [7:0]   window_index,
  input  logic         window_acknowledge,
  input  logic         window_error,
  input  logic [127:0] window_read_data,
  input  logic         window_active
);

  localparam logic [1:0] OPERATION_READ = 2'd0;
  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_BIST = 2'd2;

  localparam logic [1:0] TARGET_TABLE0 = 2'd0;
  localparam logic [1:0] TARGET_TABLE1 = 2'd1;
  localparam logic [1:0] TARGET_TILE = 2'd2;

  localparam logic [3:0] REGISTER_CTRL = 4'd0;
  localparam logic [3:0] REGISTER_MODE = 4'd1;
  localparam logic [3:0] REGISTER_STATUS = 4'd2;
  localparam logic [3:0] REGISTER_BIST_CTRL = 4'd3;
  localparam logic [3:0] REGISTER_BIST_STATUS = 4'd4;
  localparam logic [3:0] REGISTER_ID = 4'd5;

  localparam logic [31:0] ID_VALUE = 32'h4854_0000 | 32'(PRIMARIES);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WINDOW_START,
    WINDOW_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        core_reset_seen;
  logic        write_ready;
  logic        slave_error;
  logic [12:0] address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        is_write;
  logic [31:0] staged [4];
  logic [31:0] read_back [4];

  logic        aligned;
  logic        register_space;
  logic [3:0]  register_index;
  logic        register_mapped;
  logic        window_mapped;
  logic [1:0]  target;
  logic [7:0]  index;
  logic [31:0] register_value;
  logic        mapped;
  logic        enable_refused;
  logic        bist_refused;
  logic        to_window;
  logic [1:0]  operation;

  // Decode the address
  always_comb begin
    aligned = address[1:0] == 2'b00;
    register_space = address[12:6] == 7'd0;
    register_index = address[5:2];
    register_mapped = register_index != 4'd6 && register_index != 4'd7;
    window_mapped = address[12:11] == 2'b10 || address[12:9] == 4'b1100;
    if (address[12:10] == 3'b100) begin
      target = TARGET_TABLE0;
    end else if (address[12:10] == 3'b101) begin
      target = TARGET_TABLE1;
    end else begin
      target = TARGET_TILE;
    end
    index = target == TARGET_TILE ? {1'b0, address[8:2]} : address[9:2];
  end

  // Select the register read value
  always_comb begin
    register_value = 32'd0;
    case (register_index)
      REGISTER_CTRL: register_value = {31'd0, ctrl_enable};
      REGISTER_MODE: register_value = {30'd0, mode};
      REGISTER_STATUS: register_value = {22'd0, tuser_error, tlast_error, 4'd0,
                                         sync_wait, core_reset, bist_running, core_busy};
      REGISTER_BIST_STATUS: register_value = {4'd0, bist_fail, 14'd0, bist_pass, bist_done};
      REGISTER_ID: register_value = ID_VALUE;
      4'd8, 4'd9, 4'd10, 4'd11: register_value = staged[register_index[1:0]];
      4'd12, 4'd13, 4'd14, 4'd15: register_value = read_back[register_index[1:0]];
      default: register_value = 32'd0;
    endcase
  end

  // Capture the address and data
  // The master holds them from VALID to the handshake, so they are taken on
  // the edge that first sees VALID, and DECODE runs on the handshake edge.
  always_ff @(posedge axil_clk) begin
    if (state == IDLE && s_axil_arvalid) begin
      address <= s_axil_araddr;
    end else if (state == IDLE && s_axil_awvalid && s_axil_wvalid) begin
      address <= s_axil_awaddr;
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // Pick the transactions that need the core side
  assign mapped = aligned && (register_space ? register_mapped : window_mapped);
  assign enable_refused = write_strobe[0] && write_data[0] && bist_running;
  assign bist_refused = ctrl_enable || core_reset || core_reset_seen;
  assign to_window = mapped && (!register_space
                                || (is_write && register_index == REGISTER_BIST_CTRL
                                    && write_data[0] && !bist_refused));

  // Drive the channel outputs
  // A response is only ever OKAY or SLVERR, so bit 0 of each is constant.
  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_bresp = {slave_error, 1'b0};
  assign s_axil_rresp = {slave_error, 1'b0};

  assign window_target = target;
  assign window_index = index;
  assign window_wdata = {staged[3], staged[2], staged[1], staged[0]};

  always_comb begin
    if (register_space) begin
      operation = OPERATION_BIST;
    end else if (is_write) begin
      operation = OPERATION_WRITE;
    end else begin
      operation = OPERATION_READ;
    end
  end

  // Note a core reset during the transaction
  // A short core reset can start and end while a transaction is still on its
  // way to the window handshake. The flag makes that access fail as well.
  always_ff @(posedge axil_clk) begin
    if (reset) begin
      core_reset_seen <= 1'b0;
    end else if (core_reset) begin
      core_reset_seen <= 1'b1;
    end else if (state == IDLE) begin
      core_reset_seen <= 1'b0;
    end
  end

  // Serve one transaction at a time
  always_ff @(posedge axil_clk) begin
    if (reset) begin
      state <= IDLE;
      write_ready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= 32'd0;
      slave_error <= 1'b0;
      is_write <= 1'b0;
      ctrl_enable <= 1'b0;
      mode <= 2'd0;
      error_clear_toggle <= 2'd0;
      window_request <= 1'b0;
      window_operation <= OPERATION_READ;
      for (int word = 0; word < 4; word++) begin
        staged[word] <= 32'd0;
        read_back[word] <= 32'd0;
      end
    end else begin
      case (state)

        // Take a read first when both are waiting
        IDLE: begin
          if (s_axil_arvalid) begin
            s_axil_arready <= 1'b1;
            is_write <= 1'b0;
            state <= DECODE;
          end else if (s_axil_awvalid && s_axil_wvalid) begin
            write_ready <= 1'b1;
            is_write <= 1'b1;
            state <= DECODE;
          end
        end

        DECODE: begin
          s_axil_arready <= 1'b0;
          write_ready <= 1'b0;
          slave_error <= 1'b0;
          s_axil_rdata <= 32'd0;
          if (to_window) begin
            window_operation <= operation;
            state <= WINDOW_START;
          end else begin
            s_axil_bvalid <= is_write;
            s_axil_rvalid <= !is_write;
            state <= RESPOND;
          end
          if (!mapped) begin
            slave_error <= 1'b1;
          end else if (!is_write) begin
            if (register_space) begin
              s_axil_rdata <= register_value;
            end
          end else if (register_space) begin
            case (register_index)
              REGISTER_CTRL: begin
                if (enable_refused) begin
                  slave_error <= 1'b1;
                end else if (write_strobe[0]) begin
                  ctrl_enable <= write_data[0];
                end
              end
              REGISTER_MODE: begin
                if (write_strobe[0]) begin
                  mode <= write_data[1:0];
                end
              end
              REGISTER_STATUS: begin
                error_clear_toggle <= error_clear_toggle ^ write_data[9:8];
              end
              REGISTER_BIST_CTRL: begin
                if (write_data[0] && bist_refused) begin
                  slave_error <= 1'b1;
                end
              end
              4'd8, 4'd9, 4'd10, 4'd11: begin
                for (int lane = 0; lane < 4; lane++) begin
                  if (write_strobe[lane]) begin
                    staged[register_index[1:0]][8 * lane +: 8] <= write_data[8 * lane +: 8];
                  end
                end
              end
              default: begin
              end
            endcase
          end
        end

        // Wait until the last handshake has returned to idle
        WINDOW_START: begin
          if (core_reset || core_reset_seen) begin
            slave_error <= 1'b1;
            s_axil_bvalid <= is_write;
            s_axil_rvalid <= !is_write;
            state <= RESPOND;
          end else if (!window_active) begin
            window_request <= 1'b1;
            state <= WINDOW_WAIT;
          end
        end

        // Give the core reset priority over a late acknowledge
        WINDOW_WAIT: begin
          if (core_reset || window_acknowledge) begin
            window_request <= 1'b0;
            s_axil_bvalid <= is_write;
            s_axil_rvalid <= !is_write;
            state <= RESPOND;
          end
          if (core_reset || (window_acknowledge && window_error)) begin
            slave_error <= 1'b1;
          end else if (window_acknowledge && window_operation == OPERATION_READ) begin
            s_axil_rdata <= window_read_data[31:0];
            for (int word = 0; word < 4; word++) begin
              read_back[word] <= window_read_data[32 * word +: 32];
            end
          end
        end

        default: begin
          if (is_write ? s_axil_bready : s_axil_rready) begin
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

      endcase
    end
  end

endmodule
