// ----------------------------------------------------------------------------
// csb_frame_number_tb.sv : frame numbers across a link reset near FS
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module csb_frame_number_tb;

  import csb_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Replay timing, in core cycles
  localparam longint LINE_TIME       = 40;
  localparam longint FREE_FRAME_TIME = 300;
  localparam longint FULL_FRAME_TIME = 400;
  localparam longint FILL_LEAD       = 150;
  localparam longint START_LATENCY   = 24;

  // Reset edge E against the due edge D
  localparam longint FREE_FIRST = -5;
  localparam longint FREE_LAST  = 6;
  localparam longint FULL_FIRST = -4;
  localparam longint FULL_LAST  = 5;

  // Reset edge E against the answer edge Q of a register read
  localparam longint RESPONSE_FIRST = 2;
  localparam longint RESPONSE_LAST  = 10;
  localparam longint RESPONSE_LATE  = 52;

  // Register read, in core edges
  localparam longint ANSWER_LATENCY = 4;
  localparam longint RESPONSE_ENTRY = 6;
  localparam longint WAITED_ENTRY   = 10;
  // The read's words cross on the link clock, so its lead is a time: 23
  // core edges at 0.938 ns, rounded to whole edges at the run's period
  localparam real    READ_LEAD_NS   = 21.574;
  localparam logic [31:0] NAME0     = 32'h6373_6220;

  // Frames
  localparam int SHORT_WC   = 32;
  localparam int FILL_WC    = 1536;
  localparam int TAIL_WC    = 16;
  localparam int FRAME_GAP  = 150;
  localparam longint BUF_LINES = 2;
  localparam int BUF_COUNT = 32;

  // Bench margins, in core edges
  localparam longint PREFETCH_MARGIN = 16;
  localparam longint FS_WINDOW       = 80;
  localparam longint STALL_LEAD      = 40;
  localparam longint NEVER           = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam realtime LIMIT_NS       = 200_000.0;

  // ==========================================================================
  // Clocks and plusargs
  // ==========================================================================

  real    period_ns   = 0.938;
  longint read_lead   = 23;
  string  test_case   = "free";
  bit     reached_end = 0;
  longint core_edges  = 0;
  longint link_edges  = 0;

  logic clk_core   = 1'b0;
  logic clk_link   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", test_case));
    verbose = $test$plusargs("verbose");
    core_period = period_ns;
    read_lead   = longint'($rtoi(READ_LEAD_NS / period_ns + 0.5));
  end

  initial begin
    #0.2;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // At 0.938 ns the core rises on odd and the link on even picoseconds, so
  // no two edges meet and every crossing takes its nominal cycle count.
  initial begin
    #1.3;
    forever #2.0 clk_link = ~clk_link;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [31:0]  cam_data  [4];
  logic         cam_valid [4];
  logic         cam_sot   [4];
  logic         cam_err   [4];

  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic [127:0] link_tx_data;
  logic         link_tx_valid;
  logic         link_tx_sot;
  logic         link_tx_ready;
  logic [31:0]  link_rx_data;
  logic         link_rx_valid;
  logic         link_rx_sot;
  logic         link_rx_ready;

  logic [15:0]  scan_out;

  csb_port dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .cam0_data     (cam_data[0]),
    .cam0_valid    (cam_valid[0]),
    .cam0_sot      (cam_sot[0]),
    .cam0_err      (cam_err[0]),
    .cam1_data     (cam_data[1]),
    .cam1_valid    (cam_valid[1]),
    .cam1_sot      (cam_sot[1]),
    .cam1_err      (cam_err[1]),
    .cam2_data     (cam_data[2]),
    .cam2_valid    (cam_valid[2]),
    .cam2_sot      (cam_sot[2]),
    .cam2_err      (cam_err[2]),
    .cam3_data     (cam_data[3]),
    .cam3_valid    (cam_valid[3]),
    .cam3_sot      (cam_sot[3]),
    .cam3_err      (cam_err[3]),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .link_tx_data  (link_tx_data),
    .link_tx_valid (link_tx_valid),
    .link_tx_sot   (link_tx_sot),
    .link_tx_ready (link_tx_ready),
    .link_rx_data  (link_rx_data),
    .link_rx_valid (link_rx_valid),
    .link_rx_sot   (link_rx_sot),
    .link_rx_ready (link_rx_ready),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // ==========================================================================
  // Bench models
  // ==========================================================================

  csb_cam_driver u_cam0 (.clk(clk_core), .camera(0), .seed(1), .data(cam_data[0]),
                         .valid(cam_valid[0]), .sot(cam_sot[0]), .err(cam_err[0]));
  csb_cam_driver u_cam1 (.clk(clk_core), .camera(1), .seed(1), .data(cam_data[1]),
                         .valid(cam_valid[1]), .sot(cam_sot[1]), .err(cam_err[1]));
  csb_cam_driver u_cam2 (.clk(clk_core), .camera(2), .seed(1), .data(cam_data[2]),
                         .valid(cam_valid[2]), .sot(cam_sot[2]), .err(cam_err[2]));
  csb_cam_driver u_cam3 (.clk(clk_core), .camera(3), .seed(1), .data(cam_data[3]),
                         .valid(cam_valid[3]), .sot(cam_sot[3]), .err(cam_err[3]));

  csb_axi_mem u_mem (
    .clk(clk_core), .rst_n(rst_core_n), .seed(1),
    .awid(m_axi_awid), .awaddr(m_axi_awaddr), .awlen(m_axi_awlen), .awsize(m_axi_awsize),
    .awburst(m_axi_awburst), .awvalid(m_axi_awvalid), .awready(m_axi_awready),
    .wdata(m_axi_wdata), .wstrb(m_axi_wstrb), .wlast(m_axi_wlast), .wvalid(m_axi_wvalid),
    .wready(m_axi_wready), .bid(m_axi_bid), .bresp(m_axi_bresp), .bvalid(m_axi_bvalid),
    .bready(m_axi_bready), .arid(m_axi_arid), .araddr(m_axi_araddr), .arlen(m_axi_arlen),
    .arsize(m_axi_arsize), .arburst(m_axi_arburst), .arvalid(m_axi_arvalid),
    .arready(m_axi_arready), .rid(m_axi_rid), .rdata(m_axi_rdata), .rresp(m_axi_rresp),
    .rlast(m_axi_rlast), .rvalid(m_axi_rvalid), .rready(m_axi_rready)
  );

  csb_link_sink u_sink (
    .clk(clk_link), .rst_link_n(rst_link_n), .rst_core_n(rst_core_n), .seed(1),
    .data(link_tx_data), .valid(link_tx_valid), .sot(link_tx_sot), .ready(link_tx_ready),
    .rx_ready(link_rx_ready)
  );

  csb_link_source u_src (
    .clk(clk_link), .rst_link_n(rst_link_n), .seed(1), .data(link_rx_data),
    .valid(link_rx_valid), .sot(link_rx_sot), .ready(link_rx_ready)
  );

  // ==========================================================================
  // Misses
  // ==========================================================================

  int misses = 0;

  function automatic void miss(input string text);
    misses++;
    if (misses <= 40) $display("frame number MISS: %s", text);
    if (misses == 41) $display("frame number MISS: further misses not printed");
  endfunction

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // Edge at which START is applied
  int          rx_index = 0;
  logic [15:0] rx_wc;
  logic [15:0] rx_address;
  logic [15:0] rx_low;
  bit          start_taken = 0;
  int          start_camera;
  longint      start_edge [4] = '{-1, -1, -1, -1};
  bit          read_taken = 0;
  longint      answer_edge = -1;

  function automatic void take_rx_word(input logic [31:0] word, input logic sot);
    if (sot) begin
      rx_index = 1;
      rx_wc    = word[23:8];
      return;
    end
    rx_index++;
    if (rx_index == 2) begin
      rx_address = word[15:0];
      rx_low     = word[31:16];
      if (rx_wc == 16'd2) read_taken = 1;
    end
    if (rx_index == 3 && rx_wc == 16'd6 && rx_address[7:0] == 8'(R_CMD) &&
        rx_address[15:8] >= 8'h21 && rx_address[15:8] <= 8'h24 && rx_low[5:0] == CMD_START) begin
      start_taken  = 1;
      start_camera = int'(rx_address[15:8]) - 'h21;
    end
  endfunction

  // FS and FE of each channel, whose output VC is its number
  int     expect_fs   [4] = '{1, 1, 1, 1};
  int     last_fs     [4] = '{0, 0, 0, 0};
  longint fs_edge     [4] = '{-1, -1, -1, -1};
  int     fs_count    [4] = '{0, 0, 0, 0};
  int     fe_count    [4] = '{0, 0, 0, 0};
  bit     frame_open  [4] = '{0, 0, 0, 0};
  string  numbers     [4] = '{"", "", "", ""};
  string  reset_note  [4] = '{"", "", "", ""};

  function automatic string context_of(input int c);
    if (reset_note[c] == "") return $sformatf("channel %0d, case %s, no link reset since FS %0d",
                                              c, test_case, last_fs[c]);
    return $sformatf("channel %0d, case %s, %s", c, test_case, reset_note[c]);
  endfunction

  function automatic void take_tx_header(input logic [31:0] header);
    int c;
    int number;
    if (header[5:0] != DT_FS && header[5:0] != DT_FE) return;
    c = int'(header[7:6]);
    number = int'(header[23:8]);
    if (header[5:0] == DT_FS) begin
      numbers[c] = {numbers[c], $sformatf(" %0d", number)};
      if (frame_open[c])
        miss($sformatf("%s: FS %0d while frame %0d has had no FE; numbers seen:%s",
                       context_of(c), number, last_fs[c], numbers[c]));
      if (number != expect_fs[c])
        miss($sformatf("%s: FS carries %0d, expected %0d; numbers seen:%s", context_of(c),
                       number, expect_fs[c], numbers[c]));
      expect_fs[c]  = number + 1;
      last_fs[c]    = number;
      fs_edge[c]    = core_edges;
      frame_open[c] = 1;
      reset_note[c] = "";
      fs_count[c]++;
    end
    else begin
      if (!frame_open[c])
        miss($sformatf("%s: FE %0d outside a frame; numbers seen:%s", context_of(c), number,
                       numbers[c]));
      else if (number != last_fs[c])
        miss($sformatf("%s: FE carries %0d, its FS carried %0d; numbers seen:%s", context_of(c),
                       number, last_fs[c], numbers[c]));
      frame_open[c] = 0;
      fe_count[c]++;
    end
  endfunction

  // Beats of the latest configuration response read by the link
  bit in_response    = 0;
  int response_beats = 0;

  // Beats count as the sink counts them, with both resets high
  always @(posedge clk_link) begin
    link_edges++;
    if (start_taken) begin
      start_taken = 0;
      start_edge[start_camera] = core_edges + 5;
    end
    if (read_taken) begin
      read_taken  = 0;
      answer_edge = core_edges + ANSWER_LATENCY;
    end
    if (link_rx_valid && link_rx_ready && rst_link_n) take_rx_word(link_rx_data, link_rx_sot);
    if (link_tx_valid && link_tx_ready && rst_link_n && rst_core_n) begin
      if (link_tx_sot) in_response = link_tx_data[5:0] == DT_CFG;
      if (in_response) response_beats++;
    end
    if (link_tx_valid && link_tx_ready && link_tx_sot && rst_link_n && rst_core_n)
      take_tx_header(link_tx_data[31:0]);
  end

  // A frame is prefetched once the payload of its line 1 has returned
  logic [39:0] read_address [16];
  longint      read_edge    [16];
  longint      release_edge = 0;
  bit          prefetched   [4] = '{0, 0, 0, 0};

  function automatic logic [39:0] ring_of(input int c);
    return 40'h10_0000_0000 + 40'(c) * 40'h00_0100_0000;
  endfunction

  function automatic void take_read_end(input int id);
    longint offset;
    if (id > 3 || read_edge[id] <= release_edge) return;
    offset = longint'({24'h0, read_address[id]}) - longint'({24'h0, ring_of(id)});
    if (read_address[id][12:0] == 13'h0000 && (offset / 8192) % BUF_LINES == 1) prefetched[id] = 1;
  endfunction

  always @(posedge clk_core) begin
    core_edges++;
    if (rst_core_n && m_axi_arvalid && m_axi_arready) begin
      read_address[m_axi_arid] = m_axi_araddr;
      read_edge[m_axi_arid]    = core_edges;
    end
    if (rst_core_n && m_axi_rvalid && m_axi_rready && m_axi_rlast) take_read_end(int'(m_axi_rid));
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic to_core_edge(input longint edge_number);
    while (core_edges < edge_number) @(negedge clk_core);
  endtask

  task automatic core_cycles(input longint n);
    to_core_edge(core_edges + n);
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    core_in_reset = 1;
    core_ok_edge  = NEVER;
    model::reg_reset();
    model::sb_core_reset_state();
    while (core_edges < 40 || link_edges < 8) @(negedge clk_link);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    core_in_reset = 0;
    core_ok_edge  = core_edges + 4;
    core_cycles(40);
  endtask

  // Due edge D of each channel's latest FS and the edge W at which its beat
  // enters the link FIFO
  bit     active     [4] = '{0, 0, 0, 0};
  longint offer_edge [4] = '{NEVER, NEVER, NEVER, NEVER};
  longint entry_edge [4] = '{NEVER, NEVER, NEVER, NEVER};
  int     given_back     = 0;
  int     skipped        = 0;
  int     resets         = 0;
  int     responses_read = 0;
  longint answer_lead_min [4] = '{NEVER, NEVER, NEVER, NEVER};
  longint answer_lead_max [4] = '{-1, -1, -1, -1};

  function automatic void plan_offer(input int c, input longint due, input longint entry);
    offer_edge[c] = due;
    entry_edge[c] = entry;
  endfunction

  // Expected number of each channel's next FS after a reset sampled at edge E
  function automatic void settle_number(input int c, input longint reset_edge, input string where);
    bit seen;
    seen = fs_edge[c] > offer_edge[c];
    if (offer_edge[c] > reset_edge + 2) begin
      reset_note[c] = $sformatf("%s, before the FS offer, number %0d unused", where, expect_fs[c]);
    end
    else if (entry_edge[c] <= reset_edge + 2) begin
      // The scoreboard accepts one missing number after a reset, and a filler
      // loses one at every reset with no FS between, so it gets the count.
      if (!seen) begin
        reset_note[c] = $sformatf("%s, FS %0d entered the FIFO at D+%0d and was flushed", where,
                                  expect_fs[c], entry_edge[c] - offer_edge[c]);
        expect_fs[c]++;
        rp_next_num[c] = expect_fs[c];
        skipped++;
      end
      else reset_note[c] = $sformatf("%s, FS %0d already on the link", where, last_fs[c]);
    end
    else begin
      if (seen)
        miss($sformatf("channel %0d, case %s, %s: FS %0d reached the link before its beat can have entered the FIFO; numbers seen:%s",
                       c, test_case, where, last_fs[c], numbers[c]));
      reset_note[c] = $sformatf("%s, FS offered and not in the FIFO, number %0d given back", where,
                                expect_fs[c]);
      given_back++;
    end
    numbers[c]    = {numbers[c], " /"};
    frame_open[c] = 0;
  endfunction

  // Link reset sampled at the given core edge, held for the shortest length
  task automatic link_reset(input longint reset_edge, input longint due, input int target,
                            input string anchor = "D");
    longint core_from;
    longint link_from;
    realtime time_from;
    string where;
    longint offset;
    if (core_edges >= reset_edge - 1) begin
      miss($sformatf("bench: reset edge %0d already passed at edge %0d", reset_edge, core_edges));
      return;
    end
    to_core_edge(reset_edge - 1);
    #0.111;
    rst_link_n = 1'b0;
    resets++;
    offset = reset_edge - due;
    where = $sformatf("reset at %s%s%0d (edge %0d, target channel %0d)", anchor,
                      offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, reset_edge, target);
    for (int c = 0; c < 4; c++) begin
      prefetched[c] = 0;
      if (active[c]) settle_number(c, reset_edge, where);
    end
    core_from = core_edges;
    link_from = link_edges;
    time_from = $realtime;
    while (core_edges - core_from < 16 || link_edges - link_from < 5 || $realtime - time_from < 21.0)
      @(negedge clk_link);
    rst_link_n = 1'b1;
    release_edge = core_edges;
    u_sink.ready_pct = 100;
  endtask

  // ==========================================================================
  // Configuration through link_rx
  // ==========================================================================

  task automatic wait_rx_idle();
    int n;
    n = 0;
    while (rx_q.size() != 0 || link_rx_valid) begin
      @(posedge clk_link);
      n++;
      if (n == 4000) begin
        miss($sformatf("bench: configuration packet not taken, link_rx_ready %b", link_rx_ready));
        rx_q.delete();
      end
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    model::push_write(address, value);
    wait_rx_idle();
    model::reg_write(address, value);
  endtask

  task automatic check_register(input logic [15:0] address);
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] value;
    longint low;
    longint high;
    int n;
    model::push_read(address);
    wait_rx_idle();
    model::reg_read(address, expected, mask, low, high);
    n = 0;
    while (resp_addr.size() == 0 && n < 20000) begin
      @(posedge clk_core);
      n++;
    end
    if (resp_addr.size() == 0) begin
      miss($sformatf("bench: no response to the read of %h", address));
      return;
    end
    value = resp_data.pop_front();
    if (resp_addr.pop_front() != address) miss($sformatf("bench: response is not for %h", address));
    if (low < 0 && (value & mask) != (expected & mask))
      miss($sformatf("bench: register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic setup_camera(input int c, input longint frame_time);
    logic [39:0] base;
    base = ring_of(c);
    write_register(cam_addr(c, R_RING_LO), base[31:0]);
    write_register(cam_addr(c, R_RING_HI), {24'h0, base[39:32]});
    write_register(cam_addr(c, R_LINES), 32'(BUF_LINES));
    write_register(cam_addr(c, R_COUNT), BUF_COUNT);
    write_register(cam_addr(c, R_LTIME), 32'(LINE_TIME));
    write_register(cam_addr(c, R_FTIME), 32'(frame_time));
    write_register(cam_addr(c, R_CFG), {27'h0, 2'(c), 2'(c), 1'b1});
    check_register(cam_addr(c, R_CFG));
  endtask

  // START is written with the configuration unit idle, so that its edge is known
  task automatic start(input int c);
    start_edge[c] = -1;
    write_register(cam_addr(c, R_CMD), {26'h0, CMD_START});
    while (start_edge[c] < 0) @(negedge clk_core);
    active[c] = 1;
  endtask

  task automatic stop(input int c);
    write_register(cam_addr(c, R_CMD), {26'h0, CMD_STOP});
    core_cycles(400);
    m_replaying[c] = 0;
    check_register(cam_addr(c, R_REGWEN));
    active[c] = 0;
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  int awaited [$];

  task automatic push_short_frames(input int c, input int count);
    for (int i = 0; i < count; i++)
      awaited.push_back(model::send_frame(c, 2'(c), 2, SHORT_WC, EXP_CAPTURE, FRAME_GAP));
  endtask

  task automatic push_fill_frames(input int c, input int count);
    for (int i = 0; i < count; i++) begin
      model::fb_begin();
      model::fb_line(6'h2B, FILL_WC);
      model::fb_line(6'h2B, TAIL_WC);
      awaited.push_back(model::fb_send(c, 2'(c), EXP_CAPTURE, FRAME_GAP));
    end
  endtask

  task automatic wait_captured();
    int n;
    bit done;
    n = 0;
    done = 0;
    while (!done && n < 60000) begin
      done = 1;
      foreach (awaited[i]) if (!fr_complete[awaited[i]]) done = 0;
      @(posedge clk_core);
      n++;
    end
    if (!done) miss("bench: frames not captured after 60000 core cycles");
    awaited.delete();
  endtask

  // ==========================================================================
  // Due times
  // ==========================================================================

  // The channel has taken and prefetched a frame some edges before its due edge
  task automatic check_prefetched(input int c, input longint due,
                                  input longint margin = PREFETCH_MARGIN);
    to_core_edge(due - margin);
    if (!prefetched[c])
      miss($sformatf("bench: channel %0d, case %s, no frame prefetched %0d edges before due edge %0d",
                     c, test_case, margin, due));
    prefetched[c] = 0;
  endtask

  // At a due time without a reset the FS shows up on the link soon after,
  // and its frame ends with FE
  task automatic observe(input int c, input longint due);
    int fs_before;
    int fe_before;
    check_prefetched(c, due);
    plan_offer(c, due, due + 3);
    fs_before = fs_count[c];
    fe_before = fe_count[c];
    while (fs_count[c] == fs_before && core_edges < due + FS_WINDOW) @(negedge clk_core);
    if (fs_count[c] != fs_before + 1 || fs_edge[c] <= due)
      miss($sformatf("%s: no single FS within %0d edges of due edge %0d; numbers seen:%s",
                     context_of(c), FS_WINDOW, due, numbers[c]));
    while (fe_count[c] == fe_before && core_edges < due + 4 * LINE_TIME + 200) @(negedge clk_core);
    if (fe_count[c] == fe_before)
      miss($sformatf("%s: frame of due edge %0d has no FE; numbers seen:%s", context_of(c), due,
                     numbers[c]));
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  // With the FIFO free the target replays alone, so the scheduler is idle
  // and the FS beat enters the FIFO at D + 3
  task automatic sweep_free(input int c);
    longint first_due;
    longint k;
    check_register(cam_addr(c, R_REGWEN));
    core_cycles(100);
    start(c);
    first_due = start_edge[c] + FREE_FRAME_TIME;
    observe(c, first_due);
    k = 1;
    for (longint offset = FREE_FIRST; offset <= FREE_LAST; offset++) begin
      longint due;
      due = start_edge[c] + (k + 1) * FREE_FRAME_TIME;
      check_prefetched(c, due);
      plan_offer(c, due, due + 3);
      link_reset(due + offset, due, c);
      observe(c, due + FREE_FRAME_TIME);
      k += 2;
    end
    $display("frame number: case free, channel %0d, resets at D%0d to D+%0d, FS numbers:%s", c,
             FREE_FIRST, FREE_LAST, numbers[c]);
    active[c] = 0;
  endtask

  // With the FIFO full the filler channel's long line stalls behind a low
  // link_tx_ready, so the target's FS is offered and waits for room. The
  // filler runs at twice the frame time, so its FS comes FILL_LEAD cycles
  // before every other target FS.
  task automatic sweep_full(input int c, input int filler);
    longint lead;
    longint k;
    check_register(cam_addr(filler, R_REGWEN));
    check_register(cam_addr(c, R_REGWEN));
    core_cycles(100);
    start(filler);
    to_core_edge(start_edge[filler] + FILL_LEAD - START_LATENCY);
    start(c);
    lead = start_edge[c] - start_edge[filler];
    if (lead < FILL_LEAD - 40 || lead > FILL_LEAD + 60)
      miss($sformatf("bench: filler FS %0d edges ahead of the target FS", lead));
    observe(c, start_edge[c] + FULL_FRAME_TIME);
    k = 2;
    for (longint offset = FULL_FIRST; offset <= FULL_LAST; offset++) begin
      longint due;
      longint filler_due;
      due = start_edge[c] + k * FULL_FRAME_TIME;
      filler_due = start_edge[filler] + k * FULL_FRAME_TIME;
      to_core_edge(filler_due - STALL_LEAD);
      u_sink.ready_pct = 0;
      check_prefetched(filler, filler_due);
      plan_offer(filler, filler_due, filler_due + 3);
      check_prefetched(c, due);
      plan_offer(c, due, NEVER);
      link_reset(due + offset, due, c);
      observe(c, due + FULL_FRAME_TIME);
      k += 2;
    end

    // The filler's closing frame shows the numbers that the flushes spent
    observe(filler, start_edge[filler] + k * FULL_FRAME_TIME);
    $display("frame number: case full, channel %0d, resets at D%0d to D+%0d, FS numbers:%s", c,
             FULL_FIRST, FULL_LAST, numbers[c]);
    stop(c);
    stop(filler);
  endtask

  // The read is queued at a link negedge between read_lead and read_lead - 4
  // edges before the due edge. Its last word is then taken three link edges
  // later, so the answer edge falls 0 to 5 edges before the FS offer.
  task automatic read_before(input int c, input longint due, output longint answer);
    if (core_edges >= due - read_lead || rx_q.size() != 0 || link_rx_valid)
      miss($sformatf("bench: channel %0d, link receive not free for the read before due edge %0d",
                     c, due));
    while (core_edges < due - read_lead) @(negedge clk_link);
    answer_edge    = -1;
    response_beats = 0;
    model::push_read(A_NAME0);
    while (answer_edge < 0 && core_edges < due + FS_WINDOW) @(negedge clk_core);
    answer = answer_edge;
    if (answer < 0) begin
      miss($sformatf("bench: channel %0d, read before due edge %0d not taken", c, due));
      answer = core_edges;
    end
    else if (answer < due - 6 || answer > due)
      miss($sformatf("bench: channel %0d, read answered at edge %0d, due edge %0d", c, answer, due));
  endtask

  // Beats that entered the FIFO by E + 2 can have reached the link, and only
  // a whole response counts
  task automatic check_response(input int c, input longint answer, input longint reset_edge);
    int entered;
    logic [15:0] address;
    logic [31:0] value;
    entered = int'(reset_edge + 2 - (answer + RESPONSE_ENTRY) + 1);
    if (entered < 0) entered = 0;
    if (entered > 3) entered = 3;
    if (response_beats > entered)
      miss($sformatf("channel %0d, case %s, reset at Q+%0d: %0d response beats on the link, at most %0d can have entered the FIFO",
                     c, test_case, reset_edge - answer, response_beats, entered));
    if (response_beats < 3) begin
      if (resp_addr.size() != 0)
        miss($sformatf("channel %0d, case %s, reset at Q+%0d: response with %0d beats read counted as whole",
                       c, test_case, reset_edge - answer, response_beats));
      resp_addr.delete();
      resp_data.delete();
      return;
    end
    if (resp_addr.size() != 1) begin
      miss($sformatf("channel %0d, case %s, reset at Q+%0d: response read whole but %0d responses taken",
                     c, test_case, reset_edge - answer, resp_addr.size()));
      resp_addr.delete();
      resp_data.delete();
      return;
    end
    address = resp_addr.pop_front();
    value   = resp_data.pop_front();
    if (address != A_NAME0 || value != NAME0)
      miss($sformatf("channel %0d, case %s, reset at Q+%0d: response %h = %h, expected %h = %h",
                     c, test_case, reset_edge - answer, address, value, A_NAME0, NAME0));
    responses_read++;
  endtask

  // A reset at D - 1 lets the scheduler take the FS at D + 1 and stops its
  // write, so the sender's last packet is that FS when the read is answered
  // one frame later. That FS then waits behind the response and enters the
  // FIFO at Q + 10. Returns the due edge of the closing frame.
  task automatic response_point(input int c, input longint first_due, input longint offset,
                                output longint last_due);
    longint due;
    longint answer;

    // Sender left on this channel's FS
    due = first_due;
    check_prefetched(c, due);
    plan_offer(c, due, due + 3);
    link_reset(due - 1, due, c);

    // FS behind a response
    due += FREE_FRAME_TIME;
    check_prefetched(c, due, read_lead + 8);
    read_before(c, due, answer);
    if (due - answer > answer_lead_max[c]) answer_lead_max[c] = due - answer;
    if (due - answer < answer_lead_min[c]) answer_lead_min[c] = due - answer;
    plan_offer(c, due, answer + WAITED_ENTRY);
    link_reset(answer + offset, answer, c, "Q");
    check_response(c, answer, answer + offset);

    due += FREE_FRAME_TIME;
    observe(c, due);
    last_due = due;
  endtask

  // The closing point at Q + 52 comes after the link has read the response
  // and the waiting FS, so that a whole response is checked as well
  task automatic sweep_response(input int c);
    longint due;
    check_register(cam_addr(c, R_REGWEN));
    core_cycles(100);
    start(c);
    due = start_edge[c] + FREE_FRAME_TIME;
    observe(c, due);
    for (longint offset = RESPONSE_FIRST; offset <= RESPONSE_LAST; offset++)
      response_point(c, due + FREE_FRAME_TIME, offset, due);
    response_point(c, due + FREE_FRAME_TIME, RESPONSE_LATE, due);
    $display("frame number: case response, channel %0d, read answered at D-%0d to D-%0d, resets at Q+%0d to Q+%0d and Q+%0d, FS numbers:%s",
             c, answer_lead_max[c], answer_lead_min[c], RESPONSE_FIRST, RESPONSE_LAST,
             RESPONSE_LATE, numbers[c]);
    active[c] = 0;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  localparam int FREE_FRAMES = int'(2 * (FREE_LAST - FREE_FIRST + 1) + 1);
  localparam int FULL_POINTS = int'(FULL_LAST - FULL_FIRST + 1);
  localparam int RESPONSE_FRAMES = int'(3 * (RESPONSE_LAST - RESPONSE_FIRST + 2) + 1);

  task automatic run_free();
    for (int c = 0; c < 4; c++) setup_camera(c, FREE_FRAME_TIME);
    for (int c = 0; c < 4; c++) push_short_frames(c, FREE_FRAMES);
    wait_captured();
    for (int c = 0; c < 4; c++) sweep_free(c);
  endtask

  task automatic run_response();
    for (int c = 0; c < 4; c++) setup_camera(c, FREE_FRAME_TIME);
    for (int c = 0; c < 4; c++) push_short_frames(c, RESPONSE_FRAMES);
    wait_captured();
    for (int c = 0; c < 4; c++) sweep_response(c);
  endtask

  // Channel c is swept with channel c + 1 as filler. Each camera's ring holds
  // only the frames of its next role, since an idle channel takes whatever
  // frame is next.
  task automatic run_full();
    for (int c = 0; c < 4; c++) setup_camera(c, c == 0 ? FULL_FRAME_TIME : 2 * FULL_FRAME_TIME);
    push_short_frames(0, 2 * FULL_POINTS + 1);
    push_fill_frames(1, FULL_POINTS);
    push_short_frames(1, 1);
    for (int c = 0; c < 4; c++) begin
      int filler;
      int next_filler;
      filler = (c + 1) % 4;
      next_filler = (c + 2) % 4;
      if (c > 0) begin
        write_register(cam_addr(c, R_FTIME), 32'(FULL_FRAME_TIME));
        push_short_frames(c, 2 * FULL_POINTS + 1);
      end
      wait_captured();
      if (c < 3) begin
        if (next_filler == 0) write_register(cam_addr(0, R_FTIME), 32'(2 * FULL_FRAME_TIME));
        push_fill_frames(next_filler, FULL_POINTS);
        push_short_frames(next_filler, 1);
      end
      sweep_full(c, filler);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    if (test_case == "response")
      $display("frame number: case response, %0d responses read whole by the link", responses_read);
    $display("frame number: case %s, %0d link resets, %0d numbers given back, %0d flushed, %0d misses, %0d scoreboard failures",
             test_case, resets, given_back, skipped, misses, errors);
    if (misses == 0 && errors == 0 && reached_end) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "frame number test failed");
    end
  endtask

  initial begin
    model::sb_init();
    allow_replay_drop = 1;
    #1;
    power_on();
    case (test_case)
      "free":     run_free();
      "full":     run_full();
      "response": run_response();
      default:    miss($sformatf("bench: unknown case %s", test_case));
    endcase
    core_cycles(200);
    model::check_capture_outcomes("end");
    reached_end = 1;
    finish_run();
  end

  initial begin
    #(LIMIT_NS);
    miss($sformatf("watchdog: case %s still running after %0.0f ns", test_case, LIMIT_NS));
    finish_run();
  end

endmodule
