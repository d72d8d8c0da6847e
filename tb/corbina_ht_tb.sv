// Corbina-HT top-level testbench

`timescale 1ns / 1ps

module corbina_ht_tb;

  import ht_model_pkg::*;

  localparam logic [12:0] AddrCtrl = 13'h000;
  localparam logic [12:0] AddrMode = 13'h004;
  localparam logic [12:0] AddrStatus = 13'h008;
  localparam logic [12:0] AddrBistCtrl = 13'h00C;
  localparam logic [12:0] AddrBistStatus = 13'h010;
  localparam logic [12:0] AddrId = 13'h014;
  localparam logic [12:0] AddrWdata = 13'h020;
  localparam logic [12:0] AddrRdata = 13'h030;
  localparam logic [12:0] AddrTable0 = 13'h1000;
  localparam logic [12:0] AddrTable1 = 13'h1400;
  localparam logic [12:0] AddrTile = 13'h1800;

  localparam logic [1:0] Okay = 2'b00;
  localparam logic [1:0] SlaveError = 2'b10;

  localparam int StatusBusy = 0;
  localparam int StatusBistRun = 1;
  localparam int StatusCoreReset = 2;
  localparam int StatusSyncWait = 3;
  localparam int StatusTlastError = 8;
  localparam int StatusTuserError = 9;

  // Edges from the one that takes a malformed beat to the one that sets its error bit, and from a STATUS
  // write's response to the one that clears the bit
  localparam int ErrorSetEdges = 2;
  localparam int ErrorClearEdges = 1;

  localparam int WorkloadBands = 4;

  // Xorshift generator, so that every simulator draws the same stimulus
  class ht_random;
    int unsigned state;

    function new(int unsigned seed, int unsigned stream);
      state = seed * 32'h9E37_79B9 + stream * 32'h85EB_CA6B + 32'h2545_F491;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction

    function bit percent(int chance);
      return int'(next() % 100) < chance;
    endfunction
  endclass

  typedef struct {
    logic [31:0] data;
    bit          last;
    bit          user;
  } in_beat_t;

  // Run selection
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.25;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_px_tvalid = 1'b0;
  logic        s_px_tready;
  logic [31:0] s_px_tdata = '0;
  logic        s_px_tlast = 1'b0;
  logic        s_px_tuser = 1'b0;
  logic        m_pr_tvalid;
  logic        m_pr_tready = 1'b0;
  logic [15:0] m_pr_tdata;
  logic        m_pr_tlast;
  logic        m_pr_tuser;
  logic        s_axil_aclk;
  logic        s_axil_aresetn = 1'b0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [12:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [12:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  corbina_ht dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_px_tvalid    (s_px_tvalid),
    .s_px_tready    (s_px_tready),
    .s_px_tdata     (s_px_tdata),
    .s_px_tlast     (s_px_tlast),
    .s_px_tuser     (s_px_tuser),
    .m_pr_tvalid    (m_pr_tvalid),
    .m_pr_tready    (m_pr_tready),
    .m_pr_tdata     (m_pr_tdata),
    .m_pr_tlast     (m_pr_tlast),
    .m_pr_tuser     (m_pr_tuser),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ht_model model = new(16);
  ht_random main_random;
  ht_random source_random;
  ht_random sink_random;
  ht_random response_random;

  // Bench state
  longint cycle = 0;
  int core_reset_edges = 0;
  longint core_reset_cycle = 0;
  bit model_flushed = 0;
  bit stream_armed = 0;
  int axil_reset_edges = 0;
  bit axil_reset_seen = 0;
  bit clock_check_armed = 0;
  logic aclk_previous = 1'bx;
  realtime last_aclk_rise = -1.0;
  int aclk_rises = 0;
  longint response_cycle = 0;
  longint access_deadline = -1;
  string access_case = "";
  bit no_write_response = 0;
  string no_write_response_case = "";

  in_beat_t source_queue [$];
  int source_gap_percent = 0;
  bit source_pause = 0;
  bit source_flush = 0;
  bit input_fire = 0;
  int sink_ready_percent = 100;
  int response_stall_percent = 0;
  bit sink_hold = 0;
  longint last_input_cycle = -10;
  longint last_output_cycle = -10;
  longint first_input_cycle = -1;
  int accepted_beats = 0;
  int output_beats = 0;
  bit [1:0] mode_now = 2'b00;
  bit full_rate = 0;
  bit input_full_rate = 0;
  int hold_beat = -1;
  int watch_beat = -1;
  longint watch_cycle = -1;
  longint page_accept_cycle = -1;

  // Second model for a page whose mode may be either of two
  ht_model alternate;
  bit alternate_armed = 0;
  bit [1:0] mode_alternate = 2'b00;
  bit model_agrees = 1;
  bit alternate_agrees = 1;

  int primaries = 16;
  int index_pool [$];
  logic [31:0] staging [4];
  bit staging_known = 0;

  // Reporting
  function automatic void fail(string message);
    $display("ERROR test=%s seed=%0d time=%0t cycle=%0d: %s", test_name, seed, $time, cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  // Clock
  // The first edge comes a quarter period late, so that resets timed from zero never land on an edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 4.0);
    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    longint limit;
    limit = 700000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: run still going after %0d cycles", limit));
  end

  // Core reset edges and cycle count
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n === 1'b1)
      core_reset_edges = 0;
    else
      core_reset_edges = core_reset_edges + 1;
  end

  always @(negedge rst_n)
    core_reset_cycle = cycle;

  // Stream source, sink and checker
  // Every handshake is judged at the falling edge before the rising edge that takes it, so no
  // result depends on the order of events at an edge.
  always @(negedge clk) begin
    in_beat_t beat;
    out_beat_t want;

    if (core_reset_edges >= 3) begin
      stream_armed = 1;
      if (!model_flushed) begin
        model.core_reset();
        model_flushed = 1;
      end
      if (s_px_tready !== 1'b0 || m_pr_tvalid !== 1'b0)
        fail($sformatf("s_px_tready %b m_pr_tvalid %b during core reset", s_px_tready, m_pr_tvalid));
    end else if (core_reset_edges == 0) begin
      model_flushed = 0;
    end

    if (input_fire) begin
      s_px_tvalid = 1'b0;
      input_fire = 0;
    end
    if (source_flush) begin
      source_queue.delete();
      s_px_tvalid = 1'b0;
      source_flush = 0;
    end
    if (!s_px_tvalid && !source_pause && accepted_beats != hold_beat && source_queue.size() != 0 &&
        !source_random.percent(source_gap_percent)) begin
      beat = source_queue.pop_front();
      s_px_tvalid = 1'b1;
      s_px_tdata = beat.data;
      s_px_tlast = beat.last;
      s_px_tuser = beat.user;
    end
    if (stream_armed && s_px_tvalid && s_px_tready === 1'b1) begin
      input_fire = 1;
      if (cycle + 1 - last_input_cycle < 2)
        fail("input beats accepted in two cycles running");
      if ((full_rate || input_full_rate) && first_input_cycle >= 0 && cycle + 1 - last_input_cycle != 2)
        fail($sformatf("input beat %0d accepted %0d cycles after the one before at full rate", accepted_beats,
                       cycle + 1 - last_input_cycle));
      last_input_cycle = cycle + 1;
      if (first_input_cycle < 0)
        first_input_cycle = cycle + 1;
      accepted_beats++;
      if (s_px_tuser)
        page_accept_cycle = cycle + 1;
      if (accepted_beats == watch_beat)
        watch_cycle = cycle + 1;
      model.push(s_px_tdata, s_px_tlast, s_px_tuser, mode_now);
      if (alternate_armed)
        alternate.push(s_px_tdata, s_px_tlast, s_px_tuser, mode_alternate);
      if (model.unknown_reads != 0)
        fail($sformatf("model read an unloaded table entry or tile word at input beat %0d", accepted_beats));
    end

    m_pr_tready = !sink_hold && sink_random.percent(sink_ready_percent);
    if (stream_armed && m_pr_tvalid === 1'b1 && m_pr_tready) begin
      if (cycle + 1 - last_output_cycle < 2)
        fail("output beats sent in two cycles running");
      if (full_rate && output_beats > 0 && cycle + 1 - last_output_cycle != 2)
        fail($sformatf("output beat %0d sent %0d cycles after the one before at full rate", output_beats,
                       cycle + 1 - last_output_cycle));
      last_output_cycle = cycle + 1;
      output_beats++;
      if (model.expected.size() == 0)
        fail($sformatf("unexpected output beat %h last %b user %b", m_pr_tdata, m_pr_tlast, m_pr_tuser));
      want = model.expected.pop_front();
      if (alternate_armed) begin
        out_beat_t other;
        other = alternate.expected.pop_front();
        model_agrees &= m_pr_tdata === want.data && m_pr_tlast === want.last && m_pr_tuser === want.user;
        alternate_agrees &= m_pr_tdata === other.data && m_pr_tlast === other.last && m_pr_tuser === other.user;
        if (model_agrees || alternate_agrees)
          want = model_agrees ? want : other;
      end
      if (m_pr_tdata !== want.data || m_pr_tlast !== want.last || m_pr_tuser !== want.user) begin
        string rows;
        rows = "";
        for (int r = 0; r < Rows; r++)
          if (m_pr_tdata[4 * r +: 4] !== want.data[4 * r +: 4])
            rows = {rows, $sformatf(" row %0d expected %0d got %0d;", r, want.data[4 * r +: 4], m_pr_tdata[4 * r +: 4])};
        fail($sformatf("output mismatch, band %0d column %0d:%s tlast expected %0d got %b, tuser expected %0d got %b",
                       want.band, want.column, rows, want.last, m_pr_tlast, want.user, m_pr_tuser));
      end
      if (want.last)
        note($sformatf("band %0d checked, %0d beats out", want.band, output_beats));
    end
  end

  // AXI4-Lite outputs low from the third edge of s_axil_aresetn
  always @(negedge s_axil_aresetn)
    axil_reset_seen = 1;

  always @(negedge s_axil_aclk) begin
    if (axil_reset_edges >= 3) begin
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
        fail($sformatf("AXI4-Lite ready or valid high during s_axil_aresetn: aw %b w %b b %b ar %b r %b",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    end
  end

  // Divided clock edges, never faster than 400 MHz
  // Only clean 0 to 1 edges are counted, because the clock is unknown until the divider is reset.
  always @(s_axil_aclk) begin
    if (s_axil_aclk === 1'b1 && aclk_previous === 1'b0) begin
      if (s_axil_aresetn === 1'b1)
        axil_reset_edges = 0;
      else
        axil_reset_edges = axil_reset_edges + 1;
      if (clock_check_armed && last_aclk_rise >= 0.0 && $realtime - last_aclk_rise < 2.0 * period_ns - 0.001)
        fail($sformatf("s_axil_aclk rose %0.3f ns after its last rise", $realtime - last_aclk_rise));
      last_aclk_rise = $realtime;
      aclk_rises++;
    end
    aclk_previous = s_axil_aclk;
  end

  // Fail an access that misses its deadline, or a write response where none is due
  always @(negedge clk) begin
    if (access_deadline >= 0 && cycle > access_deadline)
      fail(access_case);
  end

  always @(negedge s_axil_aclk) begin
    if (no_write_response && s_axil_bvalid === 1'b1)
      fail(no_write_response_case);
  end

  // Wait for a number of core cycles, ending at a falling edge
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  // One AXI4-Lite read, write or both, issued in the same cycle
  task automatic axil_access(
    input  bit          do_read,
    input  logic [12:0] read_address,
    input  bit          do_write,
    input  logic [12:0] write_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  strobe,
    output logic [31:0] read_data,
    output logic [1:0]  read_response,
    output logic [1:0]  write_response,
    output bit          aborted
  );
    bit ar_fire;
    bit aw_fire;
    bit w_fire;
    bit read_addressed;
    bit aw_done;
    bit w_done;
    bit read_done;
    bit write_done;
    bit read_held;
    bit write_held;
    int waited;

    aborted = 0;
    read_data = '0;
    read_response = 2'bxx;
    write_response = 2'bxx;
    read_addressed = 0;
    read_held = 0;
    write_held = 0;
    aw_done = 0;
    w_done = 0;
    read_done = !do_read;
    write_done = !do_write;
    ar_fire = 0;
    aw_fire = 0;
    w_fire = 0;
    waited = 0;

    @(negedge s_axil_aclk);
    axil_reset_seen = 0;
    if (do_read) begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = read_address;
    end
    if (do_write) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = write_address;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = write_data;
      s_axil_wstrb = strobe;
    end

    forever begin
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        ar_fire = 1;
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        aw_fire = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        w_fire = 1;

      @(negedge s_axil_aclk);
      waited++;
      if (axil_reset_seen || s_axil_aresetn !== 1'b1) begin
        s_axil_arvalid = 1'b0;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_rready = 1'b1;
        s_axil_bready = 1'b1;
        aborted = 1;
        return;
      end
      if (waited > 4000)
        fail($sformatf("AXI4-Lite access (read %0d at %h, write %0d at %h) got no response", do_read, read_address,
                       do_write, write_address));

      if (ar_fire) begin
        s_axil_arvalid = 1'b0;
        ar_fire = 0;
        read_addressed = 1;
      end
      if (aw_fire) begin
        s_axil_awvalid = 1'b0;
        aw_fire = 0;
        aw_done = 1;
      end
      if (w_fire) begin
        s_axil_wvalid = 1'b0;
        w_fire = 0;
        w_done = 1;
      end

      if (read_addressed && !read_done) begin
        if (s_axil_rvalid === 1'b1) begin
          if (read_held && {s_axil_rdata, s_axil_rresp} !== {read_data, read_response})
            fail($sformatf("read response of %h changed while RREADY was low", read_address));
          read_data = s_axil_rdata;
          read_response = s_axil_rresp;
          s_axil_rready = !response_random.percent(response_stall_percent);
          read_held = !s_axil_rready;
          if (s_axil_rready) begin
            read_done = 1;
            response_cycle = cycle;
          end
        end else if (read_held) begin
          fail($sformatf("RVALID of the read of %h fell before RREADY", read_address));
        end
      end
      if (aw_done && w_done && !write_done) begin
        if (s_axil_bvalid === 1'b1) begin
          if (write_held && s_axil_bresp !== write_response)
            fail($sformatf("write response of %h changed while BREADY was low", write_address));
          write_response = s_axil_bresp;
          s_axil_bready = !response_random.percent(response_stall_percent);
          write_held = !s_axil_bready;
          if (s_axil_bready) begin
            write_done = 1;
            response_cycle = cycle;
          end
        end else if (write_held) begin
          fail($sformatf("BVALID of the write of %h fell before BREADY", write_address));
        end
      end
      if (read_done && write_done)
        return;
    end
  endtask

  task automatic axil_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
    logic [1:0] unused;
    bit aborted;
    axil_access(1, address, 0, '0, '0, '0, data, response, unused, aborted);
    if (aborted)
      fail($sformatf("read of %h cut by s_axil_aresetn", address));
  endtask

  task automatic axil_write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    logic [31:0] unused_data;
    logic [1:0] unused;
    bit aborted;
    axil_access(0, '0, 1, address, data, strobe, unused_data, unused, response, aborted);
    if (aborted)
      fail($sformatf("write of %h cut by s_axil_aresetn", address));
  endtask

  task automatic read_expect(input logic [12:0] address, input logic [31:0] want, input logic [1:0] want_response);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== want_response || data !== want)
      fail($sformatf("read of %h gave %h resp %b, expected %h resp %b", address, data, response, want, want_response));
  endtask

  task automatic write_expect(input logic [12:0] address, input logic [31:0] data, input logic [1:0] want_response);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response !== want_response)
      fail($sformatf("write of %h to %h gave resp %b, expected %b", data, address, response, want_response));
    if (address == AddrMode && response == Okay)
      mode_now = data[1:0];
    if (address >= AddrWdata && address < AddrWdata + 16 && address[1:0] == 0 && response == Okay)
      staging[(address - AddrWdata) / 4] = data;
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== Okay)
      fail($sformatf("read of %h gave resp %b", address, response));
  endtask

  task automatic write_register(input logic [12:0] address, input logic [31:0] data);
    write_expect(address, data, Okay);
  endtask

  task automatic read_status_bit(input int position, input bit want, input string what);
    logic [31:0] status;
    read_register(AddrStatus, status);
    if (status[position] !== want)
      fail($sformatf("STATUS %h: %s expected %0d", status, what, want));
  endtask

  task automatic set_enable(bit on);
    write_register(AddrCtrl, {31'b0, on});
  endtask

  // Windows
  task automatic stage(int count, logic [127:0] data);
    for (int i = 0; i < count; i++)
      if (!staging_known || staging[i] !== data[32 * i +: 32])
        write_register(AddrWdata + 13'(4 * i), data[32 * i +: 32]);
    staging_known = 1;
  endtask

  task automatic load_table_entry(int index, logic [127:0] data);
    stage(4, data);
    write_register(AddrTable0 + 13'(4 * index), 32'h0);
    write_register(AddrTable1 + 13'(4 * index), 32'h0);
    model.set_table(0, index, data);
    model.set_table(1, index, data);
  endtask

  task automatic load_tile_word(int word, logic [63:0] data);
    stage(2, {64'h0, data});
    write_register(AddrTile + 13'(4 * word), 32'h0);
    model.set_tile(word, data);
  endtask

  task automatic read_window(input logic [12:0] address, input int words, output logic [127:0] data);
    logic [31:0] first;
    logic [31:0] part;
    read_register(address, first);
    data = '0;
    for (int i = 0; i < words; i++) begin
      read_register(AddrRdata + 13'(4 * i), part);
      data[32 * i +: 32] = part;
    end
    if (first !== data[31:0])
      fail($sformatf("window read of %h returned %h but RDATA0 holds %h", address, first, data[31:0]));
  endtask

  // Coverage vector of a realistic table entry, summing to 250 to 255
  function automatic logic [127:0] make_entry();
    logic [127:0] entry;
    int used;
    int remaining;
    int share;
    int slot;
    entry = '0;
    used = main_random.range(1, 6);
    remaining = main_random.range(250, 255);
    for (int i = 0; i < used; i++) begin
      slot = main_random.range(0, primaries - 1);
      share = (i == used - 1) ? remaining : main_random.range(0, remaining);
      share = share + int'(entry[8 * slot +: 8]);
      if (share > 255)
        share = 255;
      remaining = remaining - (share - int'(entry[8 * slot +: 8]));
      entry[8 * slot +: 8] = 8'(share);
    end
    return entry;
  endfunction

  task automatic load_table(int count);
    int index;
    index_pool.delete();
    if (count >= 256) begin
      for (int i = 0; i < 256; i++)
        index_pool.push_back(i);
    end else begin
      while (index_pool.size() < count) begin
        index = main_random.range(0, 255);
        if (!(index inside {index_pool}))
          index_pool.push_back(index);
      end
    end
    note($sformatf("loading %0d table entries into both copies", index_pool.size()));
    foreach (index_pool[i])
      load_table_entry(index_pool[i], make_entry());
  endtask

  // Ordered dither of 32 x 32, scaled to eight bits
  function automatic logic [7:0] dither(int line, int x);
    int value;
    int a;
    int b;
    value = 0;
    a = line ^ x;
    b = line;
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      value = (value << 2) | (((a >> bit_index) & 1) << 1) | ((b >> bit_index) & 1);
    end
    return 8'(value >> 2);
  endfunction

  // Each group of eight tile rows is a permutation of 0 to 255, and the groups are offset
  function automatic logic [7:0] distinct_threshold(int line, int x);
    return 8'(32 * (line % 8) + x + 37 * (line / 8));
  endfunction

  task automatic load_tile(bit distinct);
    logic [63:0] word;
    if (distinct)
      note("loading a tile of distinct thresholds");
    else
      note("loading an ordered-dither tile");
    for (int address = 0; address < 128; address++) begin
      for (int j = 0; j < 8; j++)
        word[8 * j +: 8] = distinct ? distinct_threshold(address / 4, 8 * (address % 4) + j)
                                    : dither(address / 4, 8 * (address % 4) + j);
      load_tile_word(address, word);
    end
  endtask

  // Stimulus
  function automatic logic [31:0] random_column();
    logic [31:0] data;
    for (int r = 0; r < Rows; r++)
      data[8 * r +: 8] = 8'(index_pool[main_random.range(0, index_pool.size() - 1)]);
    return data;
  endfunction

  function automatic void queue_beat(logic [31:0] data, bit last, bit user);
    in_beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.user = user;
    source_queue.push_back(beat);
  endfunction

  function automatic void queue_band(bit page_start, int extra_last = -1, bit drop_last = 0, int user_column = -1);
    for (int x = 0; x < Columns; x++) begin
      bit last;
      last = (x == Columns - 1) ? !drop_last : (x == extra_last);
      queue_beat(random_column(), last, (x == 0 && page_start) || x == user_column);
    end
  endfunction

  // Wait for every queued beat to be sent and every expected beat to arrive
  task automatic wait_drained(int quiet = 200);
    int stalled;
    int last_count;
    stalled = 0;
    last_count = output_beats;
    while (source_queue.size() != 0 || s_px_tvalid || model.expected.size() != 0) begin
      wait_cycles(1);
      if (output_beats != last_count) begin
        last_count = output_beats;
        stalled = 0;
      end else begin
        stalled++;
      end
      if (stalled > 20000 && !sink_hold)
        fail($sformatf("stream stalled: %0d beats queued, %0d expected, %0d out", source_queue.size(),
                       model.expected.size(), output_beats));
    end
    last_count = output_beats;
    wait_cycles(quiet);
    if (output_beats != last_count)
      fail("output beats after the stream drained");
  endtask

  task automatic wait_idle(int limit = 5000);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(AddrStatus, status);
      polls++;
      if (polls > limit)
        fail("STATUS.BUSY never fell");
    end while (status[StatusBusy] !== 1'b0);
  endtask

  // Resets, driven between clock edges
  task automatic power_up(int length = 20);
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    wait_cycles(3);
    clock_check_armed = 1;
    wait_cycles(length);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    staging = '{default: '0};
    staging_known = 1;
    mode_now = 2'b00;
    wait_cycles(10);
    read_primaries();
  endtask

  task automatic read_primaries();
    logic [31:0] id;
    read_register(AddrId, id);
    if (id[31:8] !== 24'h4854_00)
      fail($sformatf("ID reads %h", id));
    primaries = int'(id[7:0]);
    if (primaries < 12 || primaries > 16)
      fail($sformatf("ID gives %0d primaries, outside 12 to 16", primaries));
    model.primaries = primaries;
    note($sformatf("ID %h, %0d primaries", id, primaries));
  endtask

  task automatic pulse_core_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axil_reset(real length_ns);
    s_axil_aresetn = 1'b0;
    #(length_ns);
    s_axil_aresetn = 1'b1;
    staging = '{default: '0};
    staging_known = 1;
    mode_now = 2'b00;
  endtask

  // Control outputs must be known once a reset has acted
  task automatic check_known(string when);
    if ($isunknown({s_px_tready, m_pr_tvalid, s_axil_aclk, s_axil_awready, s_axil_wready, s_axil_bvalid,
                    s_axil_arready, s_axil_rvalid, scan_out}))
      fail($sformatf("unknown control output %s: tready %b tvalid %b aclk %b aw %b w %b b %b ar %b r %b scan %b",
                     when, s_px_tready, m_pr_tvalid, s_axil_aclk, s_axil_awready, s_axil_wready, s_axil_bvalid,
                     s_axil_arready, s_axil_rvalid, scan_out));
    if (m_pr_tvalid === 1'b1 && $isunknown({m_pr_tdata, m_pr_tlast, m_pr_tuser}))
      fail($sformatf("unknown primary beat %s", when));
    if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
      fail($sformatf("unknown write response %s", when));
    if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata}))
      fail($sformatf("unknown read response %s", when));
  endtask

  task automatic finish_run();
    wait_cycles(20);
    note($sformatf("%0d beats in, %0d beats out, %0d dropped while waiting for TUSER", accepted_beats,
                   output_beats, model.dropped));
    $display("BENCH PASS");
    $finish;
  endtask

  // Hand-worked cases of the arithmetic, so that the model itself is checked on every run
  function automatic void expect_value(string what, int got, int want);
    if (got != want)
      fail($sformatf("model self-check %s gave %0d, worked by hand as %0d", what, got, want));
  endfunction

  function automatic void check_model();
    vector_t coverage;
    vector_t above;
    vector_t left;
    vector_t residual;
    int picked;
    ht_model scratch;

    expect_value("w(7, 100)", w(7, 100), 44);
    expect_value("w(7, -205)", w(7, -205), -90);
    expect_value("w(1, -1)", w(1, -1), 0);
    expect_value("w(1, -9)", w(1, -9), -1);
    expect_value("sat7(-80)", sat7(-80), -64);
    expect_value("sat7(64)", sat7(64), 63);
    expect_value("sat8(270)", sat8(270), 255);
    expect_value("sat8(-1)", sat8(-1), 0);

    foreach (coverage[k]) begin
      coverage[k] = 0;
      above[k] = 0;
      left[k] = 0;
    end
    coverage[0] = 100;
    coverage[1] = 50;
    coverage[2] = 105;
    pixel(16, coverage, above, left, 120, 0, picked, residual);
    expect_value("choice, S[1] over t", picked, 1);
    expect_value("residual of the choice", residual[1], -205);
    expect_value("residual of another primary", residual[2], 105);
    pixel(16, coverage, above, left, 100, 0, picked, residual);
    expect_value("choice, S[0] equal to t", picked, 1);

    coverage[0] = 10;
    coverage[1] = 200;
    coverage[2] = 0;
    above[0] = -30;
    left[0] = -50;
    pixel(16, coverage, above, left, 100, 0, picked, residual);
    expect_value("choice after saturated error", picked, 1);
    expect_value("value clamped at 0", residual[0], 0);
    pixel(16, coverage, above, left, 100, 1, picked, residual);
    expect_value("residual with diffusion off", residual[0], 10);

    coverage[0] = 50;
    coverage[1] = 0;
    above[0] = 0;
    left[0] = 0;
    pixel(16, coverage, above, left, 200, 0, picked, residual);
    expect_value("no prefix sum over t", picked, 15);
    expect_value("residual of primary 15", residual[15], -255);
    pixel(12, coverage, above, left, 200, 0, picked, residual);
    expect_value("no pass with 12 primaries", picked, 11);
    expect_value("unused primary", residual[15], 0);

    expect_value("term below at column 0", below_term(0, 100, 100, 1, 100), 50);
    expect_value("term below inside", below_term(1, 100, 100, 1, 100), 56);
    expect_value("term below at column 6143", below_term(1, 100, 100, 0, 100), 37);
    expect_value("term below saturated high", below_term(1, 255, 255, 1, 255), 63);
    expect_value("term below saturated low", below_term(1, -255, -255, 1, -255), -64);

    // One band of coverage (128, 127) under the fixed threshold
    scratch = new(16);
    for (int i = 0; i < 256; i++) begin
      scratch.set_table(0, i, 128'h7F80);
      scratch.set_table(1, i, 128'h7F80);
    end
    scratch.push(32'h0, 0, 0, ModeFixedThreshold);
    expect_value("beats dropped before TUSER", scratch.dropped, 1);
    for (int x = 0; x < Columns; x++)
      scratch.push(32'h0, x == Columns - 1, x == 0, ModeFixedThreshold);
    expect_value("beats of the band", scratch.expected.size(), Columns);
    expect_value("row 0 column 0", scratch.choice[0][0], 1);
    expect_value("row 0 column 1", scratch.choice[0][1], 0);
    expect_value("row 0 term below column 0, primary 0", scratch.below[0][0][0], 27);
    expect_value("row 0 term below column 0, primary 1", scratch.below[0][0][1], -27);
    expect_value("row 1 column 0", scratch.choice[1][0], 0);
    expect_value("first beat TUSER", int'(scratch.expected[0].user), 1);
    expect_value("last beat TLAST", int'(scratch.expected[Columns - 1].last), 1);
    expect_value("TLAST_ERR", int'(scratch.tlast_error), 0);
    note("model agrees with 34 hand-worked cases");
  endfunction

  // Sustained workload
  task automatic run_workload();
    longint cycles;
    realtime start_ns;
    realtime end_ns;

    power_up();
    load_table(256);
    load_tile(0);
    write_register(AddrMode, 32'h0);
    set_enable(1);

    note($sformatf("streaming %0d bands of noise at full rate", WorkloadBands));
    for (int b = 0; b < WorkloadBands; b++)
      queue_band(b == 0);
    full_rate = 1;
    wait (first_input_cycle >= 0);
    start_ns = $realtime;
    wait_drained(0);
    full_rate = 0;
    end_ns = $realtime;

    if (output_beats != WorkloadBands * Columns)
      fail($sformatf("%0d output beats, expected %0d", output_beats, WorkloadBands * Columns));
    cycles = last_output_cycle - first_input_cycle + 1;
    $display("FIGURE pixels_per_cycle %0.4f", real'(Rows * output_beats) / real'(cycles));
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE stream_start_ns %0.1f", start_ns);
    $display("FIGURE stream_end_ns %0.1f", end_ns);
  endtask

  // One page of nine bands, so the tile rows wrap
  task automatic run_long_page();
    power_up();
    load_table(64);
    load_tile(1);
    set_enable(1);
    note("nine bands in one page over the tile of distinct thresholds");
    for (int b = 0; b < 9; b++)
      queue_band(b == 0);
    full_rate = 1;
    wait_drained();
    full_rate = 0;
    if (output_beats != 9 * Columns)
      fail($sformatf("%0d output beats, expected %0d", output_beats, 9 * Columns));
  endtask

  // Random input gaps and output stalls
  task automatic run_gaps();
    int gaps [] = '{0, 0, 5, 20, 50, 80, 95};
    int readiness [] = '{100, 100, 90, 60, 30, 10};

    power_up();
    load_table(48);
    load_tile(0);
    set_enable(1);
    queue_band(1);
    queue_band(0);

    fork
      begin
        wait (accepted_beats == 11);
        note("one idle beat after column 10");
        source_pause = 1;
        wait_cycles(3);
        source_pause = 0;
        while (source_queue.size() != 0) begin
          wait_cycles(main_random.range(50, 1200));
          source_gap_percent = gaps[main_random.range(0, gaps.size() - 1)];
          sink_ready_percent = readiness[main_random.range(0, readiness.size() - 1)];
        end
        source_gap_percent = 0;
        sink_ready_percent = 100;
      end
    join_none

    wait_drained();
  endtask

  // Hold the output low, and expect the input to stop once the output buffer is full
  task automatic stall_output(int length);
    int taken;
    note($sformatf("m_pr_tready low for %0d cycles at output beat %0d", length, output_beats));
    sink_hold = 1;
    wait_cycles(length / 2);
    taken = accepted_beats;
    wait_cycles(length - length / 2);
    if (length >= 1000 && accepted_beats != taken)
      fail($sformatf("%0d input beats taken in the second half of a %0d-cycle output stall", accepted_beats - taken,
                     length));
    sink_hold = 0;
  endtask

  task automatic run_backpressure();
    power_up();
    load_table(48);
    load_tile(0);
    set_enable(1);
    queue_band(1);
    queue_band(0);

    fork
      begin
        wait (output_beats >= 900);
        stall_output(300);
        wait (output_beats >= 2500);
        stall_output(2500);
        wait (output_beats >= Columns - 40);
        stall_output(3000);
        wait (output_beats >= Columns + 2000);
        sink_ready_percent = 50;
        stall_output(1500);
        sink_ready_percent = 100;
      end
    join_none

    wait_drained();
    if (output_beats != 2 * Columns)
      fail($sformatf("%0d output beats, expected %0d", output_beats, 2 * Columns));
  endtask

  // Registers and memory windows
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] merged;
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [127:0] entry;
    logic [127:0] got;
    logic [127:0] rdata_before;
    bit aborted;
    int index;
    int word;
    logic [12:0] unmapped [] = '{13'h018, 13'h01C, 13'h040, 13'h100, 13'hFFC, 13'h1A00, 13'h1BFC, 13'h1FFC};
    logic [12:0] unaligned [] = '{13'h001, 13'h002, 13'h003, 13'h005, 13'h022, 13'h1001, 13'h1402, 13'h1803};

    power_up();
    response_stall_percent = 30;

    note("reset values");
    read_expect(AddrCtrl, 32'h0, Okay);
    read_expect(AddrMode, 32'h0, Okay);
    read_expect(AddrStatus, 32'h8, Okay);
    read_expect(AddrBistCtrl, 32'h0, Okay);
    read_expect(AddrBistStatus, 32'h0, Okay);
    for (int i = 0; i < 4; i++) begin
      read_expect(AddrWdata + 13'(4 * i), 32'h0, Okay);
      read_expect(AddrRdata + 13'(4 * i), 32'h0, Okay);
    end

    note("read-write registers and byte strobes");
    for (int i = 0; i < 4; i++) begin
      value = main_random.next();
      write_register(AddrWdata + 13'(4 * i), value);
      read_expect(AddrWdata + 13'(4 * i), value, Okay);
    end
    write_register(AddrWdata, 32'h0);
    merged = 32'h0;
    for (int lane = 0; lane < 4; lane++) begin
      axil_write(AddrWdata, 32'hFFFF_FFFF, 4'(1 << lane), write_response);
      merged[8 * lane +: 8] = 8'hFF;
      if (write_response !== Okay)
        fail("strobed write of WDATA0 refused");
      read_expect(AddrWdata, merged, Okay);
    end
    axil_write(AddrWdata, 32'h1234_5678, 4'b1010, write_response);
    read_expect(AddrWdata, 32'h12FF_56FF, Okay);
    axil_write(AddrWdata + 13'h4, 32'hFFFF_FFFF, 4'b0000, write_response);
    read_expect(AddrWdata + 13'h4, staging[1], Okay);
    staging_known = 0;

    write_register(AddrMode, 32'hFFFF_FFFF);
    read_expect(AddrMode, 32'h3, Okay);
    axil_write(AddrMode, 32'h0, 4'b0000, write_response);
    read_expect(AddrMode, 32'h3, Okay);
    write_register(AddrMode, 32'h0);
    read_expect(AddrMode, 32'h0, Okay);
    write_register(AddrCtrl, 32'hFFFF_FFFE);
    read_expect(AddrCtrl, 32'h0, Okay);
    axil_write(AddrCtrl, 32'h1, 4'b0000, write_response);
    read_expect(AddrCtrl, 32'h0, Okay);
    write_register(AddrCtrl, 32'h1);
    read_expect(AddrCtrl, 32'h1, Okay);
    write_register(AddrCtrl, 32'h0);
    read_expect(AddrCtrl, 32'h0, Okay);

    note("STATUS W1C with nothing pending, and writes to read-only registers");
    write_register(AddrStatus, 32'hFFFF_FFFF);
    read_expect(AddrStatus, 32'h8, Okay);
    read_register(AddrId, value);
    axil_write(AddrId, ~value, 4'hF, write_response);
    read_expect(AddrId, value, Okay);
    axil_write(AddrBistStatus, 32'hFFFF_FFFF, 4'hF, write_response);
    read_expect(AddrBistStatus, 32'h0, Okay);
    axil_write(AddrRdata, 32'hFFFF_FFFF, 4'hF, write_response);
    read_expect(AddrRdata, 32'h0, Okay);
    axil_write(AddrBistCtrl, 32'hFFFF_FFFE, 4'hF, write_response);
    read_expect(AddrBistCtrl, 32'h0, Okay);
    read_expect(AddrBistStatus, 32'h0, Okay);

    note("unmapped and unaligned addresses");
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, SlaveError);
      write_expect(unmapped[i], 32'hFFFF_FFFF, SlaveError);
    end
    foreach (unaligned[i])
      read_expect(unaligned[i], 32'h0, SlaveError);
    write_register(AddrWdata, 32'h0);
    write_expect(AddrWdata + 13'h1, 32'hDEAD_BEEF, SlaveError);
    read_expect(AddrWdata, 32'h0, Okay);
    write_expect(AddrCtrl + 13'h1, 32'hFFFF_FFFF, SlaveError);
    read_expect(AddrCtrl, 32'h0, Okay);
    write_expect(AddrMode + 13'h2, 32'hFFFF_FFFF, SlaveError);
    read_expect(AddrMode, 32'h0, Okay);

    note("read and write of one address waiting together");
    write_register(AddrWdata + 13'h4, 32'hAAAA_0001);
    axil_access(1, AddrWdata + 13'h4, 1, AddrWdata + 13'h4, 32'h5555_0002, 4'hF, data, read_response,
                write_response, aborted);
    if (read_response !== Okay || data !== 32'hAAAA_0001 || write_response !== Okay)
      fail($sformatf("read racing a write of WDATA1 gave %h resp %b, write resp %b", data, read_response,
                     write_response));
    read_expect(AddrWdata + 13'h4, 32'h5555_0002, Okay);
    staging[1] = 32'h5555_0002;

    load_table(256);
    load_tile(1);

    note("reading every table entry and tile word back");
    for (int copy = 0; copy < 2; copy++)
      for (int i = 0; i < 256; i++)
        read_expect((copy == 0 ? AddrTable0 : AddrTable1) + 13'(4 * i), model.table_entry[copy][i][31:0], Okay);
    for (int address = 0; address < 128; address++)
      read_expect(AddrTile + 13'(4 * address), model.tile_word[address][31:0], Okay);
    for (int n = 0; n < 6; n++) begin
      index = (n == 0) ? 0 : (n == 1) ? 255 : main_random.range(1, 254);
      read_window(AddrTable0 + 13'(4 * index), 4, got);
      if (got !== model.table_entry[0][index])
        fail($sformatf("TABLE0[%0d] reads %h, expected %h", index, got, model.table_entry[0][index]));
      read_window(AddrTable1 + 13'(4 * index), 4, got);
      if (got !== model.table_entry[1][index])
        fail($sformatf("TABLE1[%0d] reads %h, expected %h", index, got, model.table_entry[1][index]));
      word = index / 2;
      read_window(AddrTile + 13'(4 * word), 2, got);
      if (got[63:0] !== model.tile_word[word])
        fail($sformatf("TILE[%0d] reads %h, expected %h", word, got[63:0], model.tile_word[word]));
    end

    note("window read and window write waiting together");
    for (int n = 0; n < 4; n++) begin
      response_stall_percent = (n < 2) ? 0 : 30;
      index = main_random.range(0, 255);
      word = (index + 7) % 256;
      entry = make_entry();
      stage(4, entry);
      axil_access(1, AddrTable0 + 13'(4 * index), 1, AddrTable1 + 13'(4 * word), 32'h0, 4'hF, data, read_response,
                  write_response, aborted);
      if (read_response !== Okay || data !== model.table_entry[0][index][31:0] || write_response !== Okay)
        fail($sformatf("window read racing a window write gave %h resp %b, write resp %b", data, read_response,
                       write_response));
      model.set_table(1, word, entry);
      read_window(AddrTable1 + 13'(4 * word), 4, got);
      if (got !== entry)
        fail($sformatf("TABLE1[%0d] reads %h after a racing write, expected %h", word, got, entry));
      load_table_entry(word, entry);
    end

    note("one word written twice on both table copies and the tile");
    index = main_random.range(0, 255);
    entry = model.table_entry[0][index];
    load_table_entry(index, ~entry);
    load_table_entry(index, entry);
    read_window(AddrTable0 + 13'(4 * index), 4, got);
    if (got !== entry)
      fail($sformatf("TABLE0[%0d] written twice reads %h, expected %h", index, got, entry));
    read_window(AddrTable1 + 13'(4 * index), 4, got);
    if (got !== entry)
      fail($sformatf("TABLE1[%0d] written twice reads %h, expected %h", index, got, entry));
    word = main_random.range(0, 127);
    entry = {64'h0, model.tile_word[word]};
    load_tile_word(word, ~entry[63:0]);
    load_tile_word(word, entry[63:0]);
    read_window(AddrTile + 13'(4 * word), 2, got);
    if (got[63:0] !== entry[63:0])
      fail($sformatf("TILE[%0d] written twice reads %h, expected %h", word, got[63:0], entry[63:0]));

    note("window access while enabled");
    index = main_random.range(0, 255);
    read_window(AddrTable0 + 13'(4 * index), 4, rdata_before);
    set_enable(1);
    read_expect(AddrTable0 + 13'(4 * ((index + 1) % 256)), 32'h0, SlaveError);
    read_expect(AddrTile + 13'h4, 32'h0, SlaveError);
    stage(4, ~model.table_entry[1][index]);
    write_expect(AddrTable1 + 13'(4 * index), 32'h0, SlaveError);
    write_expect(AddrTile + 13'h4, 32'h0, SlaveError);
    for (int i = 0; i < 4; i++)
      read_expect(AddrRdata + 13'(4 * i), rdata_before[32 * i +: 32], Okay);
    set_enable(0);
    read_window(AddrTable1 + 13'(4 * index), 4, got);
    if (got !== model.table_entry[1][index])
      fail($sformatf("refused write changed TABLE1[%0d] to %h", index, got));
    read_window(AddrTile + 13'h4, 2, got);
    if (got[63:0] !== model.tile_word[1])
      fail($sformatf("refused write changed TILE[1] to %h", got[63:0]));
    write_expect(AddrTable0 + 13'(4 * index) + 13'h2, 32'h0, SlaveError);
    read_window(AddrTable0 + 13'(4 * index), 4, got);
    if (got !== model.table_entry[0][index])
      fail($sformatf("unaligned window write changed TABLE0[%0d] to %h", index, got));

    note("one band over the tile of distinct thresholds");
    set_enable(1);
    queue_band(1);
    wait_drained();
  endtask

  // Modes, one page each, and a mode written in mid-page
  task automatic run_modes();
    power_up();
    load_table(64);
    load_tile(0);
    write_register(AddrMode, 32'(ModeDiffusionOff));
    set_enable(1);
    queue_band(1);
    queue_band(0);
    queue_band(1);
    queue_band(1);

    note("page 0 with diffusion off");
    wait (accepted_beats >= 3000);
    note("MODE set to fixed threshold in mid-page");
    write_register(AddrMode, 32'(ModeFixedThreshold));
    wait (accepted_beats >= 2 * Columns + 3000);
    note("MODE set to both in mid-page");
    write_register(AddrMode, 32'(ModeDiffusionOff | ModeFixedThreshold));
    wait (accepted_beats >= 3 * Columns + 3000);
    write_register(AddrMode, 32'h0);
    wait_drained();

    note("MODE written in the cycles around a page start");
    for (int offset = 0; offset < 15; offset++)
      mode_around_page_start(offset);
  endtask

  // One-band page whose first beat is held, then let go a number of cycles after a MODE write starts
  // Within four cycles of the write's response the page may take either mode, so a second model runs
  // the page in the new mode and the output must match one of the two for the whole page.
  task automatic mode_around_page_start(int offset);
    bit [1:0] next_mode;
    logic [1:0] response;
    longint distance;
    longint answered;
    string taken;

    next_mode = mode_now ^ ((offset % 2 == 0) ? ModeDiffusionOff : ModeFixedThreshold);
    hold_beat = accepted_beats;
    queue_band(1);
    while (model.expected.size() != 0)
      wait_cycles(1);
    alternate = new model;
    mode_alternate = next_mode;
    model_agrees = 1;
    alternate_agrees = 1;
    alternate_armed = 1;

    @(negedge s_axil_aclk);
    fork
      begin
        wait_cycles(3);
        axil_write(AddrMode, 32'(next_mode), 4'hF, response);
        answered = response_cycle;
        if (response !== Okay)
          fail($sformatf("MODE write near a page start gave resp %b", response));
      end
      begin
        wait_cycles(offset);
        hold_beat = -1;
      end
    join
    while (model.expected.size() != 0 || source_queue.size() != 0 || s_px_tvalid)
      wait_cycles(1);

    distance = page_accept_cycle - answered;
    taken = model_agrees ? (alternate_agrees ? "either mode" : "the old mode") : "the new mode";
    note($sformatf("first beat %0d cycles after the MODE response, page took %s", distance, taken));
    if (distance > 4 && !alternate_agrees)
      fail($sformatf("page started %0d cycles after the MODE response without the new mode", distance));
    if (distance < -4 && !model_agrees)
      fail($sformatf("page started %0d cycles before the MODE response in the new mode", -distance));
    if (!model_agrees)
      model = alternate;
    alternate_armed = 0;
    mode_now = next_mode;
  endtask

  // Window access during a BIST, cut by rst_n at one core-cycle offset
  task automatic window_access_under_bist_reset(int offset, bit is_write);
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [1:0] response;
    logic [31:0] value;
    logic [12:0] address;
    bit aborted;
    string names [] = '{"TABLE0", "TABLE1", "TILE"};
    string what;

    address = (offset % 3 == 0) ? AddrTable0 : (offset % 3 == 1) ? AddrTable1 : AddrTile;
    address = address + 13'(4 * offset);
    what = $sformatf("window %s of %s during a BIST cut by rst_n at offset %0d", is_write ? "write" : "read",
                     names[offset % 3], offset);

    write_expect(AddrBistCtrl, 32'h1, Okay);
    fork
      axil_access(!is_write, address, is_write, address, 32'h0, 4'hF, data, read_response, write_response, aborted);
      begin
        @(negedge s_axil_aclk);
        wait_cycles(offset);
        #(offset % 2 == 0 ? period_ns / 2.0 - 0.01 : period_ns * 0.3);
        pulse_core_reset(real'(4 + offset % 5) * period_ns);
      end
    join

    response = is_write ? write_response : read_response;
    if (aborted || response !== SlaveError || (!is_write && data !== 32'h0))
      fail($sformatf("%s gave %h resp %b, expected SLVERR with data 0", what, data, response));

    // Expect the BIST ended and its status cleared
    wait_cycles(10);
    read_register(AddrBistStatus, value);
    if (value !== 32'h0)
      fail($sformatf("BIST_STATUS %h after the %s, expected 0", value, what));
    read_register(AddrStatus, value);
    if (value[StatusBistRun] !== 1'b0 || value[StatusCoreReset] !== 1'b0)
      fail($sformatf("STATUS %h after the %s, expected BIST_RUN and CORE_RESET low", value, what));
    note($sformatf("%s: SLVERR, BIST ended and BIST_STATUS cleared", what));
  endtask

  // BIST and its refusals
  task automatic run_bist();
    logic [31:0] value;
    int polls;
    longint started;
    longint clear_at;

    power_up();
    load_table(32);
    load_tile(0);

    note("BIST start while enabled");
    set_enable(1);
    write_expect(AddrBistCtrl, 32'h1, SlaveError);
    read_status_bit(StatusBistRun, 0, "BIST_RUN after a refused start");
    read_expect(AddrBistStatus, 32'h0, Okay);

    note("BIST start while busy");
    queue_band(1);
    wait (accepted_beats >= 200);
    source_pause = 1;
    set_enable(0);
    wait_cycles(40);
    read_status_bit(StatusBusy, 1, "BUSY in a paused band");
    write_expect(AddrBistCtrl, 32'h1, SlaveError);
    read_status_bit(StatusBistRun, 0, "BIST_RUN after a refused start");
    read_expect(AddrBistStatus, 32'h0, Okay);

    note("BIST start during core reset");
    fork
      pulse_core_reset(60.0 * period_ns);
    join_none
    wait_cycles(4);
    source_flush = 1;
    source_pause = 0;
    write_expect(AddrBistCtrl, 32'h1, SlaveError);
    read_status_bit(StatusCoreReset, 1, "CORE_RESET during rst_n");
    wait (rst_n === 1'b1);
    wait_cycles(10);
    read_status_bit(StatusBistRun, 0, "BIST_RUN after a refused start");

    note("rst_n at every core-cycle offset of a window access during a BIST");
    for (int k = 0; k < 16; k++) begin
      window_access_under_bist_reset(k, 0);
      window_access_under_bist_reset(k, 1);
    end

    note("BIST on all twelve macros");
    write_expect(AddrBistCtrl, 32'h1, Okay);
    started = cycle;
    read_status_bit(StatusBistRun, 1, "BIST_RUN after start");
    write_expect(AddrBistCtrl, 32'h1, SlaveError);
    read_expect(AddrTable0, 32'h0, SlaveError);
    read_expect(AddrTile + 13'h8, 32'h0, SlaveError);
    stage(4, 128'h0);
    write_expect(AddrTable1 + 13'h8, 32'h0, SlaveError);
    write_expect(AddrCtrl, 32'h1, SlaveError);
    read_expect(AddrCtrl, 32'h0, Okay);
    polls = 0;
    clear_at = 0;
    do begin
      if (polls > 0)
        clear_at = cycle - started;
      wait_cycles(200);
      read_register(AddrBistStatus, value);
      polls++;
      if (polls % 50 == 0)
        note($sformatf("BIST running, %0d cycles", cycle - started));
      if (polls > 3000)
        fail("BIST_STATUS.DONE never rose");
    end while (value[0] !== 1'b1);
    note($sformatf("BIST_STATUS %h after %0d cycles, DONE still clear at %0d", value, cycle - started, clear_at));
    if (value !== 32'h3)
      fail($sformatf("BIST_STATUS %h, expected DONE and PASS with no FAIL bit", value));
    read_status_bit(StatusBistRun, 0, "BIST_RUN after DONE");

    note("reloading and streaming a short page");
    load_table(32);
    load_tile(0);
    set_enable(1);
    queue_band(1);
    wait_drained();
  endtask

  // Window read cut by a core reset
  // An OKAY is allowed only if it left before the reset acted on the third clk edge.
  task automatic window_read_under_core_reset(int offset, bit before_edge, int length);
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] unused;
    bit aborted;
    int index;
    logic [31:0] want;

    index = index_pool[main_random.range(0, index_pool.size() - 1)];
    want = model.table_entry[0][index][31:0];
    fork
      axil_access(1, AddrTable0 + 13'(4 * index), 0, '0, '0, '0, data, read_response, unused, aborted);
      begin
        @(negedge s_axil_aclk);
        wait_cycles(offset);
        #(before_edge ? period_ns / 2.0 - 0.01 : period_ns * 0.3);
        pulse_core_reset(real'(length) * period_ns);
      end
    join
    if (read_response === Okay) begin
      if (data !== want)
        fail($sformatf("window read cut by rst_n at offset %0d gave OKAY with %h, expected %h", offset, data, want));
      if (response_cycle > core_reset_cycle + 3)
        fail($sformatf("window read at offset %0d answered OKAY %0d cycles after rst_n fell", offset,
                       response_cycle - core_reset_cycle));
    end else if (read_response === SlaveError) begin
      if (data !== 32'h0)
        fail($sformatf("SLVERR window read returned %h", data));
    end else begin
      fail($sformatf("window read cut by rst_n gave resp %b", read_response));
    end
    wait_cycles(8);
    read_expect(AddrTable0 + 13'(4 * index), want, Okay);
  endtask

  task automatic window_write_under_core_reset(int offset);
    logic [31:0] unused_data;
    logic [1:0] unused;
    logic [1:0] write_response;
    bit aborted;
    int index;
    logic [127:0] old_entry;
    logic [127:0] new_entry;
    logic [127:0] got;

    index = index_pool[main_random.range(0, index_pool.size() - 1)];
    old_entry = model.table_entry[1][index];
    new_entry = make_entry();
    stage(4, new_entry);
    fork
      axil_access(0, '0, 1, AddrTable1 + 13'(4 * index), '0, 4'hF, unused_data, unused, write_response, aborted);
      begin
        @(negedge s_axil_aclk);
        wait_cycles(offset);
        #(period_ns * 0.3);
        pulse_core_reset(5.0 * period_ns);
      end
    join
    wait_cycles(8);
    read_window(AddrTable1 + 13'(4 * index), 4, got);
    if (write_response !== Okay && write_response !== SlaveError)
      fail($sformatf("window write cut by rst_n gave resp %b", write_response));
    if (got !== old_entry && got !== new_entry)
      fail($sformatf("window write cut by rst_n at offset %0d left %h, neither old %h nor new %h", offset, got,
                     old_entry, new_entry));
    if (write_response === Okay && got !== new_entry)
      fail($sformatf("window write answered OKAY at offset %0d but the entry holds %h", offset, got));
    load_table_entry(index, got);
  endtask

  task automatic run_core_reset();
    int stop;
    int rises;
    int index;
    logic [31:0] data;
    logic [1:0] response;
    int dropped_before;
    int out_before;

    power_up();
    load_table(48);
    load_tile(0);
    set_enable(1);
    queue_band(1);
    queue_band(0);

    stop = Columns + main_random.range(500, 5000);
    wait (accepted_beats >= stop);
    sink_ready_percent = 70;
    note($sformatf("rst_n in mid-traffic after %0d beats", accepted_beats));
    #(period_ns * (real'(main_random.range(0, 9)) + 0.5) / 10.0);
    rises = aclk_rises;
    fork
      pulse_core_reset(real'(main_random.range(30, 50)) * period_ns);
    join_none
    wait_cycles(4);
    source_flush = 1;
    read_status_bit(StatusCoreReset, 1, "CORE_RESET during rst_n");
    wait (rst_n === 1'b1);
    if (aclk_rises - rises < 10)
      fail($sformatf("s_axil_aclk rose only %0d times during rst_n", aclk_rises - rises));
    axil_read(AddrStatus, data, response);
    if (response !== Okay)
      fail("STATUS read in the first cycle after rst_n refused");
    wait_cycles(10);
    read_status_bit(StatusSyncWait, 1, "SYNC_WAIT after rst_n");
    read_status_bit(StatusCoreReset, 0, "CORE_RESET after rst_n");

    note("beats without TUSER are dropped");
    dropped_before = model.dropped;
    out_before = output_beats;
    for (int i = 0; i < 40; i++)
      queue_beat(random_column(), i == 20, 0);
    while (source_queue.size() != 0 || s_px_tvalid)
      wait_cycles(1);
    wait_cycles(100);
    if (model.dropped - dropped_before != 40 || output_beats != out_before)
      fail($sformatf("%0d of 40 beats dropped, %0d output beats while waiting for TUSER",
                     model.dropped - dropped_before, output_beats - out_before));
    read_status_bit(StatusSyncWait, 1, "SYNC_WAIT before TUSER");

    note("new page after the core reset");
    sink_ready_percent = 100;
    queue_band(1);
    wait_drained();
    read_status_bit(StatusSyncWait, 0, "SYNC_WAIT after the page start");

    set_enable(0);
    wait_idle();
    note("rst_n during window writes");
    for (int k = 0; k < 12; k++)
      window_write_under_core_reset(k);

    note("window access during rst_n and in the first cycle after it");
    index = index_pool[0];
    stage(4, ~model.table_entry[1][index]);
    fork
      pulse_core_reset(40.0 * period_ns);
    join_none
    wait_cycles(3);
    read_expect(AddrTable0 + 13'(4 * index), 32'h0, SlaveError);
    write_expect(AddrTable1 + 13'(4 * index), 32'h0, SlaveError);
    wait (rst_n === 1'b1);
    axil_read(AddrTable1 + 13'(4 * index), data, response);
    if (!((response === Okay && data === model.table_entry[1][index][31:0]) ||
          (response === SlaveError && data === 32'h0)))
      fail($sformatf("window read in the first cycle after rst_n gave %h resp %b", data, response));
    if (response === Okay)
      note("window read in the first cycle after rst_n answered OKAY");
    else
      note("window read in the first cycle after rst_n answered SLVERR");
    wait_cycles(10);
    read_expect(AddrTable1 + 13'(4 * index), model.table_entry[1][index][31:0], Okay);

    note("rst_n during window reads, falling just before a clock edge or between edges");
    for (int k = 0; k < 16; k++)
      window_read_under_core_reset(k, k % 2 == 0, 4 + k % 5);
  endtask

  // AXI4-Lite reset at one core-cycle offset into a transfer
  task automatic axil_reset_at(int offset, bit is_write);
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit aborted;
    int rises;
    int length;

    length = 8 + main_random.range(0, 4);
    fork
      axil_access(!is_write, AddrCtrl, is_write, AddrWdata, 32'hA5A5_0000 + 32'(offset), 4'hF, data, read_response,
                  write_response, aborted);
      begin
        @(negedge s_axil_aclk);
        wait_cycles(offset);
        #(period_ns * 0.3);
        rises = aclk_rises;
        pulse_axil_reset(real'(length) * period_ns);
        if (aclk_rises - rises < length / 2 - 1)
          fail($sformatf("s_axil_aclk rose only %0d times during s_axil_aresetn", aclk_rises - rises));
      end
    join
    read_expect(AddrWdata, 32'h0, Okay);
  endtask

  // Window write cut by s_axil_aresetn at one core-cycle offset
  // Old and new entries differ in every bit, so a mixture of the two can't pass for either.
  task automatic window_write_under_axil_reset(int offset, output bit took_new);
    logic [31:0] unused_data;
    logic [1:0] unused;
    logic [1:0] write_response;
    bit aborted;
    int target;
    int index;
    int words;
    int length;
    logic [12:0] address;
    logic [127:0] old_entry;
    logic [127:0] new_entry;
    logic [127:0] got;
    string names [] = '{"TABLE0", "TABLE1", "TILE"};
    string outcome;

    target = offset % 3;
    if (target == 2) begin
      index = main_random.range(0, 127);
      address = AddrTile + 13'(4 * index);
      words = 2;
      old_entry = {64'h0, model.tile_word[index]};
      new_entry = {64'h0, ~model.tile_word[index]};
    end else begin
      index = index_pool[main_random.range(0, index_pool.size() - 1)];
      address = (target == 0 ? AddrTable0 : AddrTable1) + 13'(4 * index);
      words = 4;
      old_entry = model.table_entry[target][index];
      new_entry = ~old_entry;
    end
    stage(words, new_entry);

    length = 8 + main_random.range(0, 4);
    fork
      axil_access(0, '0, 1, address, 32'h0, 4'hF, unused_data, unused, write_response, aborted);
      begin
        @(negedge s_axil_aclk);
        wait_cycles(offset);
        #(offset % 2 == 0 ? period_ns / 2.0 - 0.01 : period_ns * 0.3);
        pulse_axil_reset(real'(length) * period_ns);
      end
    join

    // Read the entry back at once, with no write response allowed meanwhile
    no_write_response = 1;
    no_write_response_case = $sformatf("write response after s_axil_aresetn cut a window write to %s[%0d] at offset %0d",
                                       names[target], index, offset);
    access_deadline = cycle + 400;
    access_case = $sformatf("window write to %s[%0d] cut by s_axil_aresetn at offset %0d: the next access got no response",
                            names[target], index, offset);
    read_window(address, words, got);
    access_deadline = -1;
    no_write_response = 0;

    if (got !== old_entry && got !== new_entry)
      fail($sformatf("window write to %s[%0d] cut by s_axil_aresetn at offset %0d left %h, neither old %h nor new %h",
                     names[target], index, offset, got, old_entry, new_entry));
    if (!aborted && (write_response !== Okay || got !== new_entry))
      fail($sformatf("window write to %s[%0d] answered before s_axil_aresetn at offset %0d gave resp %b and left %h",
                     names[target], index, offset, write_response, got));
    took_new = got === new_entry;
    outcome = took_new ? "new" : "old";
    note($sformatf("s_axil_aresetn at offset %0d of a window write to %s[%0d]: %s, entry holds its %s value", offset,
                   names[target], index, aborted ? "no response" : "answered first", outcome));

    // Restore both table copies alike
    if (target == 2)
      load_tile_word(index, got[63:0]);
    else
      load_table_entry(index, got);
  endtask

  task automatic run_axil_reset();
    logic [31:0] status;
    bit took_new;
    int old_seen;
    int new_seen;

    power_up();
    load_table(48);
    load_tile(0);
    write_register(AddrMode, 32'(ModeFixedThreshold));
    set_enable(1);
    queue_band(1);
    queue_band(0);
    queue_band(0);

    wait (accepted_beats >= Columns + 600);
    note("s_axil_aresetn at every core-cycle offset of a write and a read");
    for (int k = 0; k < 12; k++) begin
      axil_reset_at(k, 1);
      axil_reset_at(k, 0);
    end
    read_expect(AddrCtrl, 32'h0, Okay);
    read_expect(AddrMode, 32'h0, Okay);
    note($sformatf("resets done at input beat %0d; the band must finish and the block stop", accepted_beats));

    while (accepted_beats < 2 * Columns)
      wait_cycles(1);
    wait_cycles(500);
    if (accepted_beats != 2 * Columns || !s_px_tvalid)
      fail($sformatf("%0d beats accepted with ENABLE cleared by s_axil_aresetn, expected %0d", accepted_beats,
                     2 * Columns));
    read_register(AddrStatus, status);
    if (status[9:8] !== 2'b00)
      fail($sformatf("STATUS %h has error bits after s_axil_aresetn", status));

    note("enabled again: the page goes on in the mode it started with");
    set_enable(1);
    wait_drained();

    set_enable(0);
    wait_idle();
    note("s_axil_aresetn at every core-cycle offset of a window write");
    old_seen = 0;
    new_seen = 0;
    for (int k = 0; k < 16; k++) begin
      window_write_under_axil_reset(k, took_new);
      if (took_new)
        new_seen++;
      else
        old_seen++;
    end
    note($sformatf("window writes cut by s_axil_aresetn: %0d kept the old entry, %0d took the new one", old_seen,
                   new_seen));
    if (old_seen == 0 || new_seen == 0)
      fail("the s_axil_aresetn sweep did not cross the window write");
  endtask

  // Resets at their minimum lengths
  task automatic reset_idle(int kind);
    real core_minimum;
    real axil_minimum;
    core_minimum = 4.0 * period_ns;
    axil_minimum = 8.0 * period_ns;
    #(period_ns * (real'(main_random.range(0, 9)) + 0.5) / 10.0);
    case (kind)
      0: pulse_core_reset(core_minimum);
      1: pulse_axil_reset(axil_minimum);
      2: fork
           pulse_core_reset(core_minimum);
           pulse_axil_reset(axil_minimum);
         join
      3: fork
           pulse_core_reset(axil_minimum);
           pulse_axil_reset(axil_minimum);
           check_divider_stopped(axil_minimum);
         join
      default: fork
           pulse_axil_reset(axil_minimum);
           begin
             #(3.0 * period_ns);
             pulse_core_reset(core_minimum);
           end
         join
    endcase
  endtask

  // With both resets held the divider stops low once the synchronizers have passed them
  task automatic check_divider_stopped(real length_ns);
    int rises;
    #(5.0 * period_ns);
    rises = aclk_rises;
    #(length_ns - 5.0 * period_ns - 0.05);
    if (aclk_rises != rises || s_axil_aclk !== 1'b0)
      fail($sformatf("s_axil_aclk rose %0d times and is %b with both resets held", aclk_rises - rises, s_axil_aclk));
  endtask

  task automatic check_after_reset(int index, string when);
    wait_cycles(12);
    check_known(when);
    read_expect(AddrCtrl, 32'h0, Okay);
    read_expect(AddrTable0 + 13'(4 * index), model.table_entry[0][index][31:0], Okay);
    write_register(AddrMode, 32'(ModeFixedThreshold));
  endtask

  task automatic run_min_reset();
    real core_minimum;
    real axil_minimum;
    int index;
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] unused;
    bit aborted;
    bit core_hit;
    bit axil_hit;
    string names [] = '{"rst_n", "s_axil_aresetn", "both"};

    core_minimum = 4.0 * period_ns;
    axil_minimum = 8.0 * period_ns;

    note("power-up from an unknown state with both resets at their minimum lengths");
    fork
      begin
        wait_cycles(3);
        clock_check_armed = 1;
      end
      begin
        #(core_minimum);
        rst_n = 1'b1;
      end
      begin
        #(axil_minimum);
        s_axil_aresetn = 1'b1;
      end
    join
    wait_cycles(12);
    check_known("after power-up");
    read_primaries();
    read_expect(AddrStatus, 32'h8, Okay);
    load_table(16);
    write_register(AddrMode, 32'(ModeFixedThreshold));

    note("each reset alone and both together, idle");
    for (int kind = 0; kind < 5; kind++) begin
      index = index_pool[main_random.range(0, index_pool.size() - 1)];
      reset_idle(kind);
      check_after_reset(index, $sformatf("after idle reset case %0d", kind));
    end
    read_status_bit(StatusSyncWait, 1, "SYNC_WAIT after rst_n");

    note("one band after the resets");
    set_enable(1);
    queue_band(1);
    wait_drained();
    set_enable(0);
    wait_idle();

    note("minimum resets in each cycle of a window read");
    for (int k = 0; k < 16; k++) begin
      for (int kind = 0; kind < 3; kind++) begin
        index = index_pool[main_random.range(0, index_pool.size() - 1)];
        core_hit = (kind != 1);
        axil_hit = (kind != 0);
        fork
          axil_access(1, AddrTable0 + 13'(4 * index), 0, '0, '0, '0, data, read_response, unused, aborted);
          begin
            @(negedge s_axil_aclk);
            wait_cycles(k);
            #(k % 2 == 0 ? period_ns / 2.0 - 0.01 : period_ns * 0.3);
            if (kind == 0)
              pulse_core_reset(core_minimum);
            else if (kind == 1)
              pulse_axil_reset(axil_minimum);
            else
              fork
                pulse_core_reset(core_minimum);
                pulse_axil_reset(axil_minimum);
              join
          end
        join
        if (!aborted) begin
          if (read_response === Okay) begin
            if (data !== model.table_entry[0][index][31:0])
              fail($sformatf("read cut by %s at offset %0d gave OKAY with %h", names[kind], k, data));
            if (core_hit && response_cycle > core_reset_cycle + 3)
              fail($sformatf("read cut by %s at offset %0d answered OKAY after the reset acted", names[kind], k));
          end else if (!(read_response === SlaveError && core_hit && data === 32'h0)) begin
            fail($sformatf("read cut by %s at offset %0d gave %h resp %b", names[kind], k, data, read_response));
          end
        end else if (!axil_hit) begin
          fail("read aborted without s_axil_aresetn");
        end
        check_after_reset(index, $sformatf("after %s at offset %0d of a window read", names[kind], k));
      end
    end
  endtask

  // Malformed input
  task automatic run_malformed();
    logic [31:0] status;
    int tlast_races;
    int tuser_races;

    power_up();
    load_table(32);
    load_tile(0);
    set_enable(1);
    read_status_bit(StatusSyncWait, 1, "SYNC_WAIT after power-up");

    note("six beats before the first TUSER, then TLAST on column 100");
    for (int i = 0; i < 6; i++)
      queue_beat(random_column(), 0, 0);
    queue_band(1, 100);
    queue_band(0, -1, 1, 3000);
    queue_band(1);

    wait (accepted_beats >= 6 + 1000);
    if (model.dropped != 6)
      fail($sformatf("%0d beats dropped before the first TUSER, expected 6", model.dropped));
    read_register(AddrStatus, status);
    if (status[StatusSyncWait] !== 1'b0 || status[StatusTlastError] !== 1'b1 || status[StatusTuserError] !== 1'b0)
      fail($sformatf("STATUS %h after TLAST on column 100, expected TLAST_ERR only", status));
    write_register(AddrStatus, 32'h100);
    read_register(AddrStatus, status);
    if (status[9:8] !== 2'b00)
      fail($sformatf("STATUS %h after clearing TLAST_ERR", status));

    note("TUSER on column 3000");
    wait (accepted_beats >= 6 + Columns + 3500);
    read_register(AddrStatus, status);
    if (status[9:8] !== 2'b10)
      fail($sformatf("STATUS %h after TUSER on column 3000, expected TUSER_ERR only", status));

    note("no TLAST on column 6143, then TUSER on column 0 of a later band");
    wait (accepted_beats >= 6 + 2 * Columns + 100);
    read_register(AddrStatus, status);
    if (status[9:8] !== 2'b11)
      fail($sformatf("STATUS %h after a missing TLAST, expected both error bits", status));
    write_register(AddrStatus, 32'h300);
    read_register(AddrStatus, status);
    if (status[9:8] !== 2'b00)
      fail($sformatf("STATUS %h after clearing both error bits", status));

    wait_drained();
    read_register(AddrStatus, status);
    if (status[9:8] !== 2'b00)
      fail($sformatf("STATUS %h after a page start on column 0", status));

    note("TLAST_ERR raised in the cycles around the write that clears it");
    error_around_clear(StatusTlastError, tlast_races);
    note("TUSER_ERR raised in the cycles around the write that clears it");
    error_around_clear(StatusTuserError, tuser_races);
    note($sformatf("error bit set on its clearing edge %0d times for TLAST_ERR and %0d for TUSER_ERR, kept every time",
                   tlast_races, tuser_races));
    if (tlast_races == 0 || tuser_races == 0)
      fail("no error bit was set on its clearing edge");
  endtask

  // Sweep a malformed beat across the W1C write of its error bit
  // The first pass finds the offset at which the bit is set on the clearing edge, and the last tries
  // repeat that offset, so that the race is seen several times.
  task automatic error_around_clear(int position, output int races);
    localparam int Sweep = 21;
    localparam int Repeats = 4;
    localparam int Tries = Sweep + Repeats;
    localparam int Spacing = 64;
    int base;
    int column;
    int offset;
    int race_offset;
    longint distance;
    longint set_edge;
    longint clear_edge;
    bit kept;
    bit cleared_seen;
    bit kept_seen;
    logic [1:0] response;
    logic [31:0] status;
    longint answered;
    string name;
    string outcome;

    name = position == StatusTlastError ? "TLAST_ERR" : "TUSER_ERR";
    races = 0;
    race_offset = -1;
    cleared_seen = 0;
    kept_seen = 0;
    base = accepted_beats;
    queue_band(0);
    for (int k = 0; k < Tries; k++)
      if (position == StatusTlastError)
        source_queue[100 + Spacing * k].last = 1;
      else
        source_queue[100 + Spacing * k].user = 1;
    hold_beat = base + 100;

    for (int k = 0; k < Tries; k++) begin
      column = 100 + Spacing * k;
      if (k == Sweep && race_offset < 0)
        fail($sformatf("no offset of the sweep set %s on its clearing edge", name));
      offset = k < Sweep ? k : race_offset;
      while (accepted_beats != base + column || s_px_tvalid)
        wait_cycles(1);
      wait_cycles(20);
      watch_beat = base + column + 1;
      @(negedge s_axil_aclk);
      fork
        begin
          wait_cycles(6);
          axil_write(AddrStatus, 32'(1) << position, 4'hF, response);
          answered = response_cycle;
        end
        begin
          wait_cycles(offset);
          hold_beat = (k + 1 < Tries) ? base + column + Spacing : -1;
        end
      join
      while (accepted_beats <= base + column)
        wait_cycles(1);
      wait_cycles(12);
      read_register(AddrStatus, status);

      // Judge the outcome by the edges that set and clear the bit
      distance = watch_cycle - answered;
      set_edge = watch_cycle + ErrorSetEdges;
      clear_edge = answered + ErrorClearEdges;
      kept = status[position];
      outcome = kept ? "kept" : "cleared";
      note($sformatf("malformed beat %0d cycles after the clearing response: %s %s", distance, name, outcome));
      if (set_edge == clear_edge) begin
        races++;
        if (race_offset < 0)
          race_offset = offset;
        if (!kept)
          fail($sformatf("%s cleared although the beat %0d cycles after the clearing response set it on the clearing edge",
                         name, distance));
      end else if (kept != (set_edge > clear_edge)) begin
        fail($sformatf("%s %s for a beat %0d cycles after the clearing response", name, outcome, distance));
      end
      if (kept)
        kept_seen = 1;
      else
        cleared_seen = 1;
    end

    if (!cleared_seen || !kept_seen)
      fail($sformatf("the sweep did not cross the write that clears %s", name));
    wait_drained();
  endtask

  // ENABLE cleared in mid-band, and who owns the memories
  task automatic run_disable();
    int index;
    logic [127:0] rdata_before;
    logic [127:0] got;
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit aborted;

    power_up();
    load_table(32);
    load_tile(0);
    index = index_pool[0];
    read_window(AddrTable0 + 13'(4 * index), 4, rdata_before);
    set_enable(1);
    queue_band(1);
    queue_band(0);

    wait (accepted_beats >= 2000);
    note("ENABLE cleared in mid-band");
    set_enable(0);
    read_expect(AddrTable0 + 13'(4 * index_pool[1]), 32'h0, SlaveError);
    for (int i = 0; i < 4; i++)
      read_expect(AddrRdata + 13'(4 * i), rdata_before[32 * i +: 32], Okay);

    wait (accepted_beats >= 4000);
    note("source paused in the rest of the band");
    source_pause = 1;
    wait_cycles(40);
    read_status_bit(StatusBusy, 1, "BUSY in a paused band");
    stage(4, ~model.table_entry[1][index]);
    write_expect(AddrTable1 + 13'(4 * index), 32'h0, SlaveError);
    read_expect(AddrTable1 + 13'(4 * index), 32'h0, SlaveError);
    write_expect(AddrBistCtrl, 32'h1, SlaveError);
    source_pause = 0;

    while (accepted_beats < Columns)
      wait_cycles(1);
    wait_idle();
    note("BUSY fell after the band");
    wait_cycles(500);
    if (accepted_beats != Columns || !s_px_tvalid)
      fail($sformatf("%0d beats accepted after ENABLE was cleared, expected %0d", accepted_beats, Columns));
    if (model.expected.size() != 0)
      fail($sformatf("%0d output beats of the band missing", model.expected.size()));
    read_window(AddrTable1 + 13'(4 * index), 4, got);
    if (got !== model.table_entry[1][index])
      fail($sformatf("refused write changed TABLE1[%0d] to %h", index, got));

    note("ENABLE set while BIST runs");
    write_expect(AddrBistCtrl, 32'h1, Okay);
    write_expect(AddrCtrl, 32'h1, SlaveError);
    read_expect(AddrCtrl, 32'h0, Okay);
    read_status_bit(StatusBistRun, 1, "BIST_RUN");
    note("core reset ends the BIST");
    source_flush = 1;
    pulse_core_reset(8.0 * period_ns);
    wait_cycles(10);
    read_expect(AddrBistStatus, 32'h0, Okay);
    read_status_bit(StatusBistRun, 0, "BIST_RUN after rst_n");

    load_table(32);
    load_tile(0);
    index = index_pool[0];
    note("window read racing a CTRL write that clears ENABLE");
    set_enable(1);
    axil_access(1, AddrTable0 + 13'(4 * index), 1, AddrCtrl, 32'h0, 4'hF, data, read_response, write_response,
                aborted);
    if (read_response !== SlaveError || data !== 32'h0 || write_response !== Okay)
      fail($sformatf("window read racing ENABLE clear gave %h resp %b, write resp %b", data, read_response,
                     write_response));
    read_expect(AddrCtrl, 32'h0, Okay);

    // Offer the page before ENABLE is set, so the stream starts as soon as the tile read has finished
    note("tile read racing a CTRL write that sets ENABLE, then a page at full rate");
    queue_band(1);
    axil_access(1, AddrTile + 13'h4, 1, AddrCtrl, 32'h1, 4'hF, data, read_response, write_response, aborted);
    if (read_response !== Okay || data !== model.tile_word[1][31:0] || write_response !== Okay)
      fail($sformatf("tile read racing ENABLE set gave %h resp %b, write resp %b", data, read_response,
                     write_response));
    index = accepted_beats;
    while (accepted_beats == index)
      wait_cycles(1);
    input_full_rate = 1;
    read_expect(AddrCtrl, 32'h1, Okay);
    wait_drained();
    input_full_rate = 0;
  endtask


  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    main_random = new(seed, 1);
    source_random = new(seed, 2);
    sink_random = new(seed, 3);
    response_random = new(seed, 4);
    note($sformatf("seed %0d, clock period %0.3f ns", seed, period_ns));
    check_model();

    case (test_name)
      "workload":     run_workload();
      "gaps":         run_gaps();
      "backpressure": run_backpressure();
      "registers":    run_registers();
      "modes":        run_modes();
      "bist":         run_bist();
      "core_reset":   run_core_reset();
      "axil_reset":   run_axil_reset();
      "min_reset":    run_min_reset();
      "malformed":    run_malformed();
      "disable":      run_disable();
      "long_page":    run_long_page();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
