// ----------------------------------------------------------------------------
// csb_readback_tb.sv : STOP during another channel's read-back
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module csb_readback_tb;

  import csb_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Replay timing, in core cycles. HELD_FRAME_TIME puts every FS beyond the
  // end of a case, so that a started channel only takes and prefetches.
  localparam int LINE_TIME       = 300;
  localparam int HELD_FRAME_TIME = 200_000;
  localparam int SEND_FRAME_TIME = 1500;

  // Frames
  localparam int TARGET_WC    = 64;
  localparam int TARGET_LINES = 2;
  localparam int FILL_WC      = 4096;
  localparam int FILL_LINES   = 2;
  localparam int BUF_LINES    = 2;
  localparam int BUF_COUNT    = 4;
  localparam int FRAME_GAP    = 200;

  // Bench margins, in core cycles
  localparam int      FILL_BEATS    = FILL_WC / 32;
  localparam int      PREFETCH_WAIT = 3000;
  localparam int      BURST_WAIT    = 4000;
  localparam longint  STOP_SETTLE   = 64;
  localparam int      DRAIN_WAIT    = 6000;
  localparam int      FRAME_WAIT    = SEND_FRAME_TIME + 4 * LINE_TIME + 2000;
  localparam longint  NEVER         = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam realtime LIMIT_NS      = 100_000.0;

  // ==========================================================================
  // Clocks and plusargs
  // ==========================================================================

  real    period_ns   = 0.938;
  string  test_case   = "stop";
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
  end

  initial begin
    #0.2;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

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
    if (misses <= 40) $display("readback MISS: %s", text);
    if (misses == 41) $display("readback MISS: further misses not printed");
  endfunction

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // Read bursts, one open per ARID
  bit     read_open    [4] = '{0, 0, 0, 0};
  bit     read_payload [4] = '{0, 0, 0, 0};
  int     read_beats   [4] = '{0, 0, 0, 0};
  int     payload_ends [4] = '{0, 0, 0, 0};

  always @(posedge clk_core) begin
    core_edges++;
    if (rst_core_n && m_axi_arvalid && m_axi_arready && m_axi_arid < 4) begin
      read_open[m_axi_arid[1:0]]    = 1;
      read_payload[m_axi_arid[1:0]] = m_axi_araddr[12:0] == 13'h0000;
      read_beats[m_axi_arid[1:0]]   = 0;
    end
    if (rst_core_n && m_axi_rvalid && m_axi_rready && m_axi_rid < 4) begin
      read_beats[m_axi_rid[1:0]]++;
      if (m_axi_rlast) begin
        read_open[m_axi_rid[1:0]] = 0;
        if (read_payload[m_axi_rid[1:0]]) payload_ends[m_axi_rid[1:0]]++;
      end
    end
  end

  function automatic int fill_bursts_open(input int target);
    int n;
    n = 0;
    for (int c = 0; c < 4; c++)
      if (c != target && read_open[c] && read_payload[c]) n++;
    return n;
  endfunction

  function automatic bit fill_burst_streaming(input int target);
    for (int c = 0; c < 4; c++)
      if (c != target && read_open[c] && read_payload[c] && read_beats[c] > 0 &&
          read_beats[c] < FILL_BEATS / 2) return 1;
    return 0;
  endfunction

  function automatic bit any_read_open();
    for (int c = 0; c < 4; c++) if (read_open[c]) return 1;
    return 0;
  endfunction

  // FS and FE of each channel, whose output VC is its number
  int fs_count [4] = '{0, 0, 0, 0};
  int fe_count [4] = '{0, 0, 0, 0};

  always @(posedge clk_link) begin
    link_edges++;
    if (link_tx_valid && link_tx_ready && link_tx_sot && rst_link_n && rst_core_n) begin
      if (link_tx_data[5:0] == DT_FS) fs_count[link_tx_data[7:6]]++;
      if (link_tx_data[5:0] == DT_FE) fe_count[link_tx_data[7:6]]++;
    end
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
    longint core_from;
    longint link_from;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    core_in_reset = 1;
    core_ok_edge  = NEVER;
    model::reg_reset();
    model::sb_core_reset_state();
    for (int c = 0; c < 4; c++) begin
      read_open[c]    = 0;
      read_beats[c]   = 0;
      payload_ends[c] = 0;
      fs_count[c]     = 0;
      fe_count[c]     = 0;
    end
    core_from = core_edges;
    link_from = link_edges;
    while (core_edges - core_from < 40 || link_edges - link_from < 8) @(negedge clk_link);
    resp_addr.delete();
    resp_data.delete();
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    core_in_reset = 0;
    core_ok_edge  = core_edges + 4;
    core_cycles(40);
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

  task automatic take_response(input logic [15:0] address, output logic [31:0] value);
    int n;
    n = 0;
    while (resp_addr.size() == 0 && n < 20000) begin
      @(posedge clk_core);
      n++;
    end
    value = 32'h0;
    if (resp_addr.size() == 0) begin
      miss($sformatf("bench: no response to the read of %h", address));
      return;
    end
    value = resp_data.pop_front();
    if (resp_addr.pop_front() != address) miss($sformatf("bench: response is not for %h", address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    model::push_read(address);
    wait_rx_idle();
    take_response(address, value);
  endtask

  task automatic expect_register(input int c, input int r, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    read_register(cam_addr(c, r), value);
    if (value != expected)
      miss($sformatf("channel %0d, %s: register %h reads %0d, expected %0d", c, what,
                     cam_addr(c, r), value, expected));
  endtask

  function automatic logic [39:0] ring_of(input int c);
    return 40'h10_0000_0000 + 40'(c) * 40'h00_0100_0000;
  endfunction

  task automatic setup_camera(input int c);
    logic [39:0] base;
    logic [31:0] value;
    base = ring_of(c);
    write_register(cam_addr(c, R_RING_LO), base[31:0]);
    write_register(cam_addr(c, R_RING_HI), {24'h0, base[39:32]});
    write_register(cam_addr(c, R_LINES), 32'(BUF_LINES));
    write_register(cam_addr(c, R_COUNT), 32'(BUF_COUNT));
    write_register(cam_addr(c, R_LTIME), 32'(LINE_TIME));
    write_register(cam_addr(c, R_FTIME), 32'(HELD_FRAME_TIME));
    write_register(cam_addr(c, R_CFG), {27'h0, 2'(c), 2'(c), 1'b1});

    // The read returns after the writes have executed, so streams may start
    read_register(cam_addr(c, R_CFG), value);
  endtask

  task automatic command(input int c, input logic [5:0] code);
    write_register(cam_addr(c, R_CMD), {26'h0, code});
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  int awaited [$];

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
  // STOP of a prefetched frame during the other channels' read-back
  // ==========================================================================

  int regwen_late  = 0;
  int open_at_stop = 0;

  // Two short frames on the target, one long frame on each other camera
  task automatic fill_rings(input int target);
    power_on();
    for (int c = 0; c < 4; c++) setup_camera(c);
    for (int i = 0; i < 2; i++)
      awaited.push_back(model::send_frame(target, 2'(target), TARGET_LINES, TARGET_WC,
                                          EXP_CAPTURE, FRAME_GAP));
    for (int c = 0; c < 4; c++)
      if (c != target)
        awaited.push_back(model::send_frame(c, 2'(c), FILL_LINES, FILL_WC, EXP_CAPTURE, FRAME_GAP));
    wait_captured();
  endtask

  // The target takes its first frame and reads both lines, then the other
  // channels start and queue their long payload bursts
  task automatic start_all(input int target);
    int n;
    command(target, CMD_START);
    expect_register(target, R_REGWEN, 0, "after START");
    n = 0;
    while ((payload_ends[target] < TARGET_LINES || read_open[target]) && n < PREFETCH_WAIT) begin
      @(posedge clk_core);
      n++;
    end
    if (payload_ends[target] < TARGET_LINES || read_open[target])
      miss($sformatf("bench: channel %0d, first frame not prefetched", target));

    for (int c = 0; c < 4; c++) if (c != target) command(c, CMD_START);
    n = 0;
    while (!(fill_bursts_open(target) >= 2 && fill_burst_streaming(target)) && n < BURST_WAIT) begin
      @(posedge clk_core);
      n++;
    end
    if (fill_bursts_open(target) < 2)
      miss($sformatf("bench: channel %0d, no long read-back of the other channels to stop beside",
                     target));
  endtask

  // The target has no read outstanding and no FS sent, so its abandon has
  // nothing to wait for. REGWEN must be back to 1 after a short settle,
  // while the other channels' queued bursts keep the read-back path busy
  // for several hundred cycles more.
  task automatic stop_beside_readback(input int target);
    logic [31:0] value;
    if (read_open[target] || fs_count[target] != 0)
      miss($sformatf("bench: channel %0d, frame busy at STOP", target));
    open_at_stop = fill_bursts_open(target);
    command(target, CMD_STOP);
    core_cycles(STOP_SETTLE);
    model::push_read(cam_addr(target, R_REGWEN));
    wait_rx_idle();
    if (fill_bursts_open(target) == 0)
      miss($sformatf("bench: channel %0d, other channels' read-back ended before the REGWEN read",
                     target));
    take_response(cam_addr(target, R_REGWEN), value);
    if (value != 32'h1) begin
      miss($sformatf("channel %0d: REGWEN reads %0d %0d cycles after a STOP with no read outstanding, beside the other channels' read-back",
                     target, value, STOP_SETTLE));
      regwen_late++;
    end
    m_replaying[target] = 0;

    // Abandoned frame dropped once, never sent
    expect_register(target, R_CNT0 + C_RDROP, 1, "after STOP");
    expect_register(target, R_CNT0 + C_SENT, 0, "after STOP");
  endtask

  // Once the read-back is over the target replays its second frame
  task automatic replay_next(input int target);
    int n;
    n = 0;
    while (any_read_open() && n < DRAIN_WAIT) begin
      @(posedge clk_core);
      n++;
    end
    if (any_read_open()) miss($sformatf("bench: channel %0d, read-back still open", target));

    write_register(cam_addr(target, R_FTIME), 32'(SEND_FRAME_TIME));
    command(target, CMD_START);
    n = 0;
    while (fe_count[target] == 0 && n < FRAME_WAIT) begin
      @(posedge clk_core);
      n++;
    end
    if (fs_count[target] != 1 || fe_count[target] != 1)
      miss($sformatf("channel %0d: %0d FS and %0d FE after the second START, expected one frame",
                     target, fs_count[target], fe_count[target]));
    expect_register(target, R_CNT0 + C_SENT, 1, "after the second START");
    expect_register(target, R_CNT0 + C_RDROP, 1, "after the second START");
  endtask

  task automatic stop_case(input int target);
    fill_rings(target);
    start_all(target);
    stop_beside_readback(target);
    replay_next(target);
    model::check_capture_outcomes($sformatf("channel %0d", target));
    $display("readback: case %s, channel %0d stopped beside %0d open read-back bursts, %0d misses so far",
             test_case, target, open_at_stop, misses);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    $display("readback: case %s, %0d late REGWEN reads, %0d misses, %0d scoreboard failures",
             test_case, regwen_late, misses, errors);
    if (misses == 0 && errors == 0 && reached_end) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "read-back test failed");
    end
  endtask

  initial begin
    model::sb_init();
    allow_replay_drop = 1;
    #1;
    case (test_case)
      "stop":  for (int c = 0; c < 4; c++) stop_case(c);
      default: miss($sformatf("bench: unknown case %s", test_case));
    endcase
    reached_end = 1;
    finish_run();
  end

  initial begin
    #(LIMIT_NS);
    miss($sformatf("watchdog: case %s still running after %0.0f ns", test_case, LIMIT_NS));
    finish_run();
  end

endmodule
