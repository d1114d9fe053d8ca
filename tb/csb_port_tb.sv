// ----------------------------------------------------------------------------
// csb_port_tb.sv : self-checking top-level testbench of the port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module csb_port_tb;

  import csb_ref_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real    period_ns   = 0.938;
  real    link_ns     = 4.0;
  real    link_phase  = 1.3;
  int     seed        = 1;
  string  test        = "workload";
  bit     reached_end = 0;
  longint core_edges  = 0;
  longint link_edges  = 0;

  logic clk_core   = 1'b0;
  logic clk_link   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    verbose = $test$plusargs("verbose");
    csb_ref_pkg::core_period = period_ns;
    link_phase = 0.37 + real'((seed * 7919) % 3000) / 1000.0;
  end

  initial begin
    #0.2;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(link_phase);
    forever #(link_ns / 2.0) clk_link = ~clk_link;
  end

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_link) link_edges++;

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

  // link_rx_ready seen low since the last clear
  bit rx_saw_low = 0;
  always @(posedge clk_link) if (!link_rx_ready) rx_saw_low = 1;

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

  csb_cam_driver u_cam0 (.clk(clk_core), .camera(0), .seed(seed), .data(cam_data[0]),
                         .valid(cam_valid[0]), .sot(cam_sot[0]), .err(cam_err[0]));
  csb_cam_driver u_cam1 (.clk(clk_core), .camera(1), .seed(seed), .data(cam_data[1]),
                         .valid(cam_valid[1]), .sot(cam_sot[1]), .err(cam_err[1]));
  csb_cam_driver u_cam2 (.clk(clk_core), .camera(2), .seed(seed), .data(cam_data[2]),
                         .valid(cam_valid[2]), .sot(cam_sot[2]), .err(cam_err[2]));
  csb_cam_driver u_cam3 (.clk(clk_core), .camera(3), .seed(seed), .data(cam_data[3]),
                         .valid(cam_valid[3]), .sot(cam_sot[3]), .err(cam_err[3]));

  csb_axi_mem u_mem (
    .clk(clk_core), .rst_n(rst_core_n), .seed(seed),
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
    .clk(clk_link), .rst_link_n(rst_link_n), .rst_core_n(rst_core_n), .seed(seed),
    .data(link_tx_data), .valid(link_tx_valid), .sot(link_tx_sot), .ready(link_tx_ready),
    .rx_ready(link_rx_ready)
  );

  csb_link_source u_src (
    .clk(clk_link), .rst_link_n(rst_link_n), .seed(seed), .data(link_rx_data),
    .valid(link_rx_valid), .sot(link_rx_sot), .ready(link_rx_ready)
  );

  // ==========================================================================
  // Bench random numbers
  // ==========================================================================

  logic [31:0] rng = 32'h0BAD_5EED;

  function automatic int unsigned urand(input int unsigned range);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return (range == 0) ? 0 : rng % range;
  endfunction

  // ==========================================================================
  // Reset control
  // ==========================================================================

  realtime core_release_time;

  function automatic void note_core_reset();
    core_in_reset = 1;
    core_ok_edge  = 64'h7FFF_FFFF_FFFF_FFFF;
    model::reg_reset();
    model::sb_core_reset_state();
  endfunction

  function automatic void note_core_release();
    core_in_reset = 0;
    core_ok_edge  = core_edges + 4;
    core_release_time = $realtime;
  endfunction

  // Hold until at least the given edges of both clocks have passed
  task automatic hold_edges(input int core_min, input int link_min);
    longint c0;
    longint l0;
    c0 = core_edges;
    l0 = link_edges;
    while (core_edges - c0 < longint'(core_min) || link_edges - l0 < longint'(link_min)) #0.05;
    #(real'(urand(400)) / 1000.0);
  endtask

  task automatic reset_both(input int core_min = 16, input int link_min = 5);
    #(real'(urand(900)) / 1000.0);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    note_core_reset();
    hold_edges(core_min, link_min);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    note_core_release();
  endtask

  task automatic reset_core(input int core_min = 16, input int link_min = 5);
    #(real'(urand(900)) / 1000.0);
    if (verbose) $display("%0.1f ns: rst_core_n low", $realtime);
    rst_core_n = 1'b0;
    note_core_reset();
    hold_edges(core_min, link_min);
    rst_core_n = 1'b1;
    note_core_release();
  endtask

  task automatic reset_link(input int core_min = 16, input int link_min = 5);
    #(real'(urand(900)) / 1000.0);
    if (verbose) $display("%0.1f ns: rst_link_n low", $realtime);
    rst_link_n = 1'b0;
    hold_edges(core_min, link_min);
    rst_link_n = 1'b1;
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    note_core_reset();
    hold_edges(40, 8);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    note_core_release();
    core_cycles(20);
  endtask

  // ==========================================================================
  // Configuration access through link_rx
  // ==========================================================================

  int cfg_timeout = 40000;

  task automatic wait_rx_idle();
    int n;
    n = 0;
    while (rx_q.size() != 0 || link_rx_valid) begin
      @(posedge clk_link);
      n++;
      if (n == cfg_timeout / 4) begin
        fail($sformatf("link_rx: packet not accepted after %0d link cycles (link_rx_ready %b)",
                       n, link_rx_ready));
        rx_q.delete();
      end
    end
  endtask

  task automatic wait_response(input logic [15:0] addr, output logic [31:0] data, output bit ok);
    int n;
    n = 0;
    ok = 0;
    data = 32'h0;
    while (resp_addr.size() == 0 && n < cfg_timeout) begin
      @(posedge clk_core);
      n++;
    end
    if (resp_addr.size() == 0) begin
      fail($sformatf("config read of %h: no response", addr));
      return;
    end
    if (resp_addr[0] != addr) fail($sformatf("config read of %h: response for %h", addr,
                                             resp_addr[0]));
    data = resp_data.pop_front();
    void'(resp_addr.pop_front());
    ok = 1;
  endtask

  // Configuration accesses run in one worker process, so that each call site stays small
  int          op_kind = 0;
  logic [15:0] op_addr;
  logic [31:0] op_data;
  logic [31:0] op_result;
  bit          op_check;
  int          op_request = 0;
  int          op_done = 0;

  task automatic cfg_access(input int kind, input logic [15:0] addr, input logic [31:0] data,
                            input bit check);
    op_kind  = kind;
    op_addr  = addr;
    op_data  = data;
    op_check = check;
    op_request++;
    while (op_done != op_request) @(posedge clk_link);
  endtask

  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] data);
    cfg_access(1, addr, data, 0);
  endtask

  task automatic cfg_read(input logic [15:0] addr, output logic [31:0] data, input bit check = 1);
    cfg_access(2, addr, 32'h0, check);
    data = op_result;
  endtask

  task automatic worker_write(input logic [15:0] addr, input logic [31:0] data);
    model::push_write(addr, data);
    wait_rx_idle();
    model::reg_write(addr, data);
  endtask

  task automatic worker_read(input logic [15:0] addr, output logic [31:0] data, input bit check);
    logic [31:0] expect_value;
    logic [31:0] mask;
    longint low;
    longint high;
    bit ok;
    model::push_read(addr);
    wait_rx_idle();
    model::reg_read(addr, expect_value, mask, low, high);
    wait_response(addr, data, ok);
    if (!ok || !check) return;
    if (low >= 0 && low != high) begin
      if (longint'(data) < low || longint'(data) > high)
        fail($sformatf("config read of %h: %0d, expected %0d to %0d", addr, data, low, high));
    end
    else if ((data & mask) != (expect_value & mask))
      fail($sformatf("config read of %h: %h, expected %h", addr, data, expect_value));
  endtask

  initial begin
    forever begin
      while (op_done == op_request) @(posedge clk_link);
      if (op_kind == 1) worker_write(op_addr, op_data);
      else worker_read(op_addr, op_result, op_check);
      op_done = op_request;
    end
  end

  task automatic cfg_check(input logic [15:0] addr);
    logic [31:0] data;
    cfg_read(addr, data);
  endtask

  // Model check plus a value fixed by the test itself
  task automatic cfg_expect(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] data;
    cfg_read(addr, data);
    if (data != value) fail($sformatf("config read of %h: %h, the test expects %h", addr, data,
                                      value));
  endtask

  task automatic check_counters(input int c);
    for (int i = 0; i < 9; i++) cfg_check(cam_addr(c, R_CNT0 + i));
  endtask

  // Every stored frame has been sent or counted as a replay drop
  task automatic check_accounting(input int c);
    logic [31:0] sent;
    logic [31:0] dropped;
    longint captured;
    cfg_read(cam_addr(c, R_CNT0 + C_SENT), sent);
    cfg_read(cam_addr(c, R_CNT0 + C_RDROP), dropped);
    captured = tot[c][C_CAPTURED] - tot_base[c][C_CAPTURED];
    if (longint'(sent) + longint'(dropped) != captured)
      fail($sformatf("channel %0d: %0d frames sent and %0d dropped of %0d stored", c, sent,
                     dropped, captured));
  endtask

  task automatic check_error(input logic [7:0] code);
    logic [31:0] data;
    cfg_read(A_ERR, data);
    if (data[31:24] != code) fail($sformatf("ERR_CODE %h, the test expects code %h", data, code));
  endtask

  task automatic clear_error();
    cfg_write(A_GCMD, {26'h0, CMD_CLEAR_ERR});
  endtask

  // ==========================================================================
  // Camera set-up and waiting
  // ==========================================================================

  function automatic logic [39:0] ring_of(input int c);
    return 40'h10_0000_0000 + 40'(c) * 40'h03_4000_0000 + 40'h12_2000;
  endfunction

  task automatic setup_camera(input int c, input bit enable, input int in_vc, input int out_vc,
                              input int lines, input int count, input int line_time,
                              input int frame_time);
    logic [39:0] base;
    base = ring_of(c);
    cfg_write(cam_addr(c, R_RING_LO), base[31:0]);
    cfg_write(cam_addr(c, R_RING_HI), {24'h0, base[39:32]});
    cfg_write(cam_addr(c, R_LINES), lines);
    cfg_write(cam_addr(c, R_COUNT), count);
    cfg_write(cam_addr(c, R_LTIME), line_time);
    cfg_write(cam_addr(c, R_FTIME), frame_time);
    cfg_write(cam_addr(c, R_CFG), {27'h0, 2'(out_vc), 2'(in_vc), enable});

    // The read returns after the write has executed, so streams may start
    cfg_check(cam_addr(c, R_CFG));
  endtask

  task automatic start(input int c);
    cfg_write(cam_addr(c, R_CMD), {26'h0, CMD_START});
  endtask

  task automatic stop(input int c);
    cfg_write(cam_addr(c, R_CMD), {26'h0, CMD_STOP});
  endtask

  task automatic wait_cams_idle(input int limit = 2000000);
    int n;
    n = 0;
    while ((cam_q[0].size() | cam_q[1].size() | cam_q[2].size() | cam_q[3].size()) != 0 &&
           n < limit) begin
      @(posedge clk_core);
      n++;
    end
    core_cycles(4);
  endtask

  // Every write answered and every stored frame replayed
  function automatic bit settled();
    for (int c = 0; c < 4; c++) begin
      if (cam_q[c].size() != 0 || bq_frame[c].size() != 0) return 0;
      // A channel that has been silent for two frame times has sent or dropped every frame
      if (m_replaying[c] && (rp_cursor[c] < comp_q[c].size() || rp_state[c] != 0) &&
          !(rp_state[c] == 0 && $realtime > rp_last_time[c] + 2.0 * real'(m_ftime[c]) * period_ns &&
            $realtime > m_start_time[c] + 2.0 * real'(m_ftime[c]) * period_ns)) return 0;
    end
    // A good frame whose FE has gone may still be on its way to the frame memory
    for (int f = 0; f < frame_used; f++)
      if (fr_entered[f] && fr_good[f] && !fr_dead[f] && fr_fe_sent[f] && !fr_complete[f] &&
          $realtime < fr_fe_time[f] + 20000.0) return 0;
    return u_mem.aw_id.size() == 0;
  endfunction

  task automatic wait_settled(input string what, input int limit);
    int n;
    n = 0;
    while (!settled() && n < limit) begin
      @(posedge clk_core);
      n++;
    end
    if (!settled()) begin
      fail($sformatf("%s: not settled after %0d core cycles", what, limit));
      for (int c = 0; c < 4; c++)
        $display("  camera %0d: words queued %0d, bursts waiting %0d, replayed %0d of %0d, state %0d",
                 c, cam_q[c].size(), bq_frame[c].size(), rp_cursor[c], comp_q[c].size(),
                 rp_state[c]);
    end
    core_cycles(200);
  endtask

  task automatic wait_frames_seen(input int c, input int n, input int limit);
    int k;
    k = 0;
    while (rp_frames_seen[c] < n && k < limit) begin
      @(posedge clk_core);
      k++;
    end
    if (rp_frames_seen[c] < n) fail($sformatf("channel %0d: %0d frames replayed, expected %0d", c,
                                              rp_frames_seen[c], n));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained capture of all four cameras at line rate
  task automatic t_workload();
    longint words;
    realtime first;
    realtime last;
    real gbps;
    power_on();
    for (int c = 0; c < 4; c++) setup_camera(c, 1, c, 3 - c, 8, 8, 5000, 46000);
    for (int c = 0; c < 4; c++) start(c);
    pace_check = 1;
    for (int c = 0; c < 4; c++) cam_pct[c] = 62;
    cam_count_on = 1;
    for (int i = 0; i < 3; i++)
      for (int c = 0; c < 4; c++) void'(model::send_frame(c, 2'(c), 6, 4096, EXP_CAPTURE, 1500));
    wait_cams_idle();
    cam_count_on = 0;
    words = 0;
    first = cam_first[0];
    last  = cam_last[0];
    for (int c = 0; c < 4; c++) begin
      words += cam_words[c];
      if (cam_first[c] < first) first = cam_first[c];
      if (cam_last[c] > last) last = cam_last[c];
    end
    gbps = real'(words) * 32.0 / (last - first + period_ns);
    $display("FIGURE capture_gbps %0.2f", gbps);
    $display("workload: %0d words in %0.1f ns", words, last - first + period_ns);
    core_cycles(3000);
    model::check_capture_outcomes("workload");
    for (int c = 0; c < 4; c++) begin
      cfg_expect(cam_addr(c, R_CNT0 + C_CAPTURED), 3);
      cfg_expect(cam_addr(c, R_CNT0 + C_CAPDROP), 0);
      cfg_check(cam_addr(c, R_CNT0 + C_CRC));
      cfg_check(cam_addr(c, R_CNT0 + C_ECCERR));
    end
    for (int c = 0; c < 4; c++) wait_frames_seen(c, 1, 60000);
  endtask

  // Header ECC on camera and configuration packets
  task automatic t_ecc();
    int pos;
    int pairs [10][2];
    logic [31:0] data;
    power_on();

    // Configuration headers with one flipped bit are executed
    setup_camera(0, 0, 0, 0, 8, 8, 2000, 14000);
    for (int b = 0; b < 30; b++) begin
      model::push_write(cam_addr(0, R_LTIME), 32'h100 + b, 32'h1 << b);
      wait_rx_idle();
      model::reg_write(cam_addr(0, R_LTIME), 32'h100 + b);
      if (b % 3 == 0) cfg_check(cam_addr(0, R_LTIME));
    end
    cfg_check(cam_addr(0, R_LTIME));
    for (int b = 0; b < 30; b += 7) begin
      logic [31:0] got;
      bit ok;
      model::push_read(cam_addr(0, R_LTIME), 32'h1 << b);
      wait_rx_idle();
      wait_response(cam_addr(0, R_LTIME), got, ok);
      if (ok && got != 32'h100 + 29) fail($sformatf("read with corrected header: %h", got));
    end
    check_error(8'h00);

    // Two flipped bits discard the packet and record a bad packet
    pairs = '{'{0, 1}, '{5, 20}, '{23, 24}, '{26, 29}, '{12, 27}, '{3, 17}, '{21, 22},
              '{8, 25}, '{14, 19}, '{2, 28}};
    for (int i = 0; i < 4; i++) begin
      model::push_write(cam_addr(0, R_LTIME), 32'h7777, (32'h1 << pairs[i][0]) | (32'h1 << pairs[i][1]));
      wait_rx_idle();
      core_cycles(40);
      if (i == 0) set_err(8'h06, 24'h0, 1);
    end
    cfg_check(cam_addr(0, R_LTIME));
    check_error(8'h06);
    clear_error();
    check_error(8'h00);

    // Camera headers: single errors in every position, then double errors
    for (int c = 0; c < 4; c++) setup_camera(c, 1, c, c, 8, 8, 2000, 14000);
    for (int c = 0; c < 4; c++) start(c);
    pace_check = 1;
    late_lines_zero = 1;
    for (int c = 0; c < 4; c++) cam_pct[c] = 70;
    for (int c = 0; c < 4; c++) begin
      pos = 7 * c;
      for (int i = 0; i < 3; i++) begin
        model::fb_begin();
        fb_fs_mask = 32'h1 << (pos % 30);
        pos++;
        for (int k = 0; k < 4; k++) begin
          model::fb_line(6'h2A + 6'(k), 40 + 97 * k + 13 * c);
          fb_ls_mask[k] = 32'h1 << (pos % 30);
          fb_hd_mask[k] = 32'h1 << ((pos + 1) % 30);
          fb_le_mask[k] = 32'h1 << ((pos + 2) % 30);
          pos += 3;
        end
        fb_fe_mask = 32'h1 << (pos % 30);
        pos++;
        void'(model::fb_send(c, 2'(c), EXP_CAPTURE, 600));
      end

      // Uncorrectable long header, LE, FS and FE
      model::fb_begin();
      for (int k = 0; k < 3; k++) model::fb_line(6'h2B, 120);
      fb_hd_mask[1] = (32'h1 << pairs[4 + c][0]) | (32'h1 << pairs[4 + c][1]);
      void'(model::fb_send(c, 2'(c), EXP_DROP, 600));
      model::fb_begin();
      for (int k = 0; k < 3; k++) model::fb_line(6'h2B, 80);
      fb_le_mask[2] = (32'h1 << pairs[c][0]) | (32'h1 << pairs[c][1]);
      void'(model::fb_send(c, 2'(c), EXP_DROP, 600));
      model::fb_begin();
      for (int k = 0; k < 2; k++) model::fb_line(6'h2B, 64);
      fb_fs_mask = (32'h1 << pairs[c + 1][0]) | (32'h1 << pairs[c + 1][1]);
      void'(model::fb_send(c, 2'(c), EXP_DROP, 600));
      model::fb_begin();
      for (int k = 0; k < 2; k++) model::fb_line(6'h2B, 64);
      fb_fe_mask = (32'h1 << pairs[c + 2][0]) | (32'h1 << pairs[c + 2][1]);
      void'(model::fb_send(c, 2'(c), EXP_DROP, 600));
      void'(model::send_frame(c, 2'(c), 3, 200, EXP_CAPTURE, 600));
    end
    wait_settled("ecc", 400000);
    for (int c = 0; c < 4; c++) check_accounting(c);
    model::check_capture_outcomes("ecc");
    for (int c = 0; c < 4; c++) begin
      check_counters(c);
      cfg_expect(cam_addr(c, R_CNT0 + C_ECCCOR), 42);
      cfg_expect(cam_addr(c, R_CNT0 + C_ECCERR), 4);
      cfg_expect(cam_addr(c, R_CNT0 + C_CAPTURED), 4);
    end
  endtask

  // Frame drops at capture
  task automatic t_crc_drop();
    int f;
    logic [39:0] base;
    power_on();

    // No buffer free: two buffers and no replay
    setup_camera(0, 1, 0, 0, 4, 2, 1500, 8000);
    cam_pct[0] = 60;
    void'(model::send_frame(0, 0, 3, 256, EXP_CAPTURE, 1500));
    void'(model::send_frame(0, 0, 3, 256, EXP_CAPTURE, 1500));
    void'(model::send_frame(0, 0, 3, 256, EXP_DROP, 1500));
    wait_cams_idle();
    core_cycles(2000);
    cfg_expect(cam_addr(0, R_CNT0 + C_CAPTURED), 2);
    cfg_expect(cam_addr(0, R_CNT0 + C_CAPDROP), 1);
    pace_check = 1;
    late_lines_zero = 1;
    start(0);
    wait_frames_seen(0, 1, 40000);
    core_cycles(2000);
    void'(model::send_frame(0, 0, 3, 256, EXP_CAPTURE, 1500));

    // One kind of error on each camera
    for (int c = 1; c < 4; c++) setup_camera(c, 1, c, c, 4, 4, 1500, 8000);
    for (int c = 1; c < 4; c++) start(c);
    for (int c = 1; c < 4; c++) cam_pct[c] = 60;

    model::fb_begin();
    for (int k = 0; k < 3; k++) model::fb_line(6'h2B, 400);
    fb_phy[1] = 5;
    void'(model::fb_send(1, 1, EXP_DROP, 1500));
    model::fb_begin();
    model::fb_line(6'h2B, 100);
    model::fb_line(6'h2B, 4100);
    model::fb_line(6'h2B, 100);
    void'(model::fb_send(1, 1, EXP_DROP, 1500));
    void'(model::send_frame(1, 1, 3, 333, EXP_CAPTURE, 1500));

    // An FS inside a frame drops that frame and the one it starts, a lone FE is ignored
    model::fb_begin();
    for (int k = 0; k < 2; k++) model::fb_line(6'h2B, 150);
    fb_no_fe = 1;
    void'(model::fb_send(1, 1, EXP_DROP, 60));
    void'(model::send_frame(1, 1, 2, 150, EXP_DROP, 300));
    model::cam_lone_fe(1, 2'd1);

    void'(model::send_frame(2, 2, 6, 128, EXP_DROP, 1500));
    void'(model::send_frame(2, 2, 4, 128, EXP_CAPTURE, 1500));
    base = ring_of(2) + 40'(4 * 8192) + 40'(8192);
    u_mem.berr_addr = longint'(base);
    void'(model::send_frame(2, 2, 3, 96, EXP_DROP, 1500));
    void'(model::send_frame(2, 2, 3, 96, EXP_CAPTURE, 1500));

    model::fb_begin();
    void'(model::fb_send(3, 3, EXP_CAPTURE, 1500));
    void'(model::send_frame(3, 3, 1, 500, EXP_CAPTURE, 1500));
    void'(model::send_frame(3, 3, 4, 250, EXP_CAPTURE, 1500));

    // Camera 0 has two buffers, so its next frames wait for the replay of the earlier ones
    wait_frames_seen(0, 3, 60000);
    core_cycles(1000);
    void'(model::send_frame(0, 0, 3, 300, EXP_CAPTURE, 1500));
    model::fb_begin();
    for (int k = 0; k < 4; k++) model::fb_line(6'h2B, 200 + 11 * k);
    fb_crc_bad[2] = 1;
    void'(model::fb_send(0, 0, EXP_DROP, 1500));
    void'(model::send_frame(0, 0, 3, 300, EXP_CAPTURE, 1500));
    wait_settled("crc_drop errors", 300000);
    model::check_capture_outcomes("crc_drop errors");
    for (int c = 0; c < 4; c++) check_counters(c);
    cfg_expect(cam_addr(0, R_CNT0 + C_CRC), 1);
    cfg_expect(cam_addr(0, R_CNT0 + C_CAPDROP), 2);
    cfg_expect(cam_addr(1, R_CNT0 + C_CAPDROP), 4);
    cfg_expect(cam_addr(2, R_CNT0 + C_CAPDROP), 2);
    cfg_expect(cam_addr(2, R_CNT0 + C_AXIERR), 1);
    cfg_expect(cam_addr(3, R_CNT0 + C_SENT), 3);
    if (u_mem.berr_addr != -1) fail("crc_drop: the write error was never injected");

    // Short line after a long one on all four cameras at once
    for (int c = 0; c < 4; c++) stop(c);
    core_cycles(3000);
    for (int c = 0; c < 4; c++) m_replaying[c] = 0;
    for (int c = 0; c < 4; c++) cfg_check(cam_addr(c, R_REGWEN));
    for (int c = 0; c < 4; c++) begin
      cfg_write(cam_addr(c, R_LTIME), 4600);
      cfg_write(cam_addr(c, R_FTIME), 21000);
    end
    for (int c = 0; c < 4; c++) start(c);
    for (int c = 0; c < 4; c++) cam_pct[c] = 62;
    for (int i = 0; i < 2; i++) begin
      for (int c = 0; c < 4; c++) begin
        model::fb_begin();
        model::fb_line(6'h2B, 4096);
        model::fb_line(6'h12, 64);
        fb_gap[0] = 320;
        fb_gap[1] = 320;
        model::fb_line(6'h2B, 4096);
        model::fb_line(6'h12, 64);
        fb_gap[2] = 320;
        void'(model::fb_send(c, 2'(c), EXP_CAPTURE, 1000));
      end
    end
    late_lines_zero = 0;
    wait_settled("crc_drop short lines", 200000);
    model::check_capture_outcomes("crc_drop short lines");
    for (int c = 0; c < 4; c++) cfg_check(cam_addr(c, R_CNT0 + C_CAPDROP));

    // Camera 3 gets long frames and a short line time for the cases below
    stop(3);
    core_cycles(3000);
    m_replaying[3] = 0;
    cfg_check(cam_addr(3, R_REGWEN));
    cfg_write(cam_addr(3, R_LINES), 40);
    cfg_write(cam_addr(3, R_LTIME), 320);
    cfg_write(cam_addr(3, R_FTIME), 15000);
    start(3);
    late_lines_zero = 0;

    // Descriptor queue full: AW held while a frame brings more lines than the queue holds
    u_mem.aw_block = 1;
    cam_pct[3] = 100;
    model::fb_begin();
    for (int k = 0; k < 30; k++) model::fb_line(6'h2B, 8 + 4 * (k % 3));
    f = model::fb_send(3, 3, EXP_DROP, 200);
    wait_cams_idle();
    core_cycles(300);
    u_mem.aw_block = 0;
    wait_settled("crc_drop queue full", 100000);
    cfg_expect(cam_addr(3, R_CNT0 + C_CAPDROP), 1);

    // Two frames queued behind a held AW channel, the second FS while the first frame's
    // end waits in the queue
    u_mem.aw_block = 1;
    cam_pct[3] = 70;
    void'(model::send_frame(3, 3, 3, 40, EXP_CAPTURE, 0));
    f = model::send_frame(3, 3, 3, 56, EXP_CAPTURE, 0);
    wait_cams_idle();
    core_cycles(400);
    u_mem.aw_block = 0;
    for (int n = 0; n < 20000 && !fr_complete[f]; n++) @(posedge clk_core);

    // Short lines after longer ones at every gap from 0 to 19 cycles, so that some
    // start in the cycle of the previous line's word release
    cam_pct[3] = 100;
    model::fb_begin();
    for (int k = 0; k < 20; k++) begin
      model::fb_line(6'h2B, 64 + 16 * (k % 4));
      fb_gap[2 * k] = k;
      model::fb_line(6'h12, 16);
    end
    void'(model::fb_send(3, 3, EXP_CAPTURE, 100));
    wait_settled("crc_drop sweeps", 200000);
    model::check_capture_outcomes("crc_drop sweeps");
    check_counters(3);
    cfg_expect(cam_addr(3, R_CNT0 + C_CAPDROP), 1);
  endtask

  // Random READY and VALID stalls on every AXI channel
  task automatic t_axi_stalls();
    int sizes [10];
    power_on();
    u_mem.ready_pct   = 45;
    u_mem.valid_pct   = 50;
    u_mem.reorder     = 1;
    u_mem.latency_min = 1;
    u_mem.latency_max = 40;
    u_mem.berr_every  = 11;
    u_mem.rerr_every  = 3;
    allow_replay_drop = 1;
    sizes = '{1, 31, 4096, 33, 0, 1000, 4095, 64, 32, 2047};
    for (int c = 0; c < 4; c++) setup_camera(c, 1, c, c, 8, 8, 4800, 24000);
    for (int c = 0; c < 4; c++) start(c);
    pace_check = 1;
    for (int c = 0; c < 4; c++) cam_pct[c] = 30;
    for (int i = 0; i < 2; i++) begin
      for (int c = 0; c < 4; c++) begin
        model::fb_begin();
        for (int k = 0; k < 4; k++) model::fb_line(6'h2B, sizes[(3 * c + 4 * i + k) % 10]);
        void'(model::fb_send(c, 2'(c), EXP_CAPTURE, 2500));
      end
    end
    wait_settled("axi_stalls", 500000);
    for (int c = 0; c < 4; c++) check_accounting(c);
    model::check_capture_outcomes("axi_stalls");
    for (int c = 0; c < 4; c++) check_counters(c);
    if (u_mem.writes_failed == 0 || u_mem.reads_failed == 0)
      fail($sformatf("axi_stalls: %0d write and %0d read error responses", u_mem.writes_failed,
                     u_mem.reads_failed));

    // Error responses stop, and every camera captures and replays again
    u_mem.berr_every = 0;
    u_mem.rerr_every = 0;
    for (int c = 0; c < 4; c++) begin
      model::fb_begin();
      for (int k = 0; k < 3; k++) model::fb_line(6'h2B, sizes[(c + k) % 10]);
      void'(model::fb_send(c, 2'(c), EXP_CAPTURE, 2500));
    end
    wait_settled("axi_stalls after errors", 300000);
    for (int c = 0; c < 4; c++) check_accounting(c);
    model::check_capture_outcomes("axi_stalls after errors");
    for (int c = 0; c < 4; c++) check_counters(c);
    $display("axi_stalls: at most %0d write bursts outstanding on one ID", u_mem.max_wr_outstanding);
  endtask

  // Random link_tx_ready and link_rx stalls
  task automatic t_link_stalls();
    logic [31:0] data;
    power_on();
    u_sink.ready_pct = 45;
    rx_gap_pct = 50;
    for (int c = 0; c < 4; c++) setup_camera(c, 1, c, 3 - c, 8, 8, 3600, 17000);
    for (int c = 0; c < 4; c++) start(c);
    for (int c = 0; c < 4; c++) cam_pct[c] = 55;
    for (int i = 0; i < 2; i++) begin
      for (int c = 0; c < 4; c++) begin
        model::fb_begin();
        model::fb_line(6'h2B, 700);
        model::fb_line(6'h2C, 1500);
        model::fb_line(6'h2D, 33);
        void'(model::fb_send(c, 2'(c), EXP_CAPTURE, 1500));
      end
    end

    // Reads between replayed packets
    for (int i = 0; i < 40; i++) begin
      case (i % 5)
        0: cfg_check(A_NAME0);
        1: cfg_check(cam_addr(i % 4, R_CFG));
        2: cfg_check(A_VERSION);
        3: cfg_check(cam_addr((i + 1) % 4, R_FTIME));
        default: cfg_check(cam_addr(i % 4, R_REGWEN));
      endcase
      core_cycles(urand(600));
    end
    wait_settled("link_stalls", 500000);
    for (int c = 0; c < 4; c++) check_accounting(c);
    model::check_capture_outcomes("link_stalls");
    for (int c = 0; c < 4; c++) begin
      check_counters(c);
      cfg_expect(cam_addr(c, R_CNT0 + C_SENT), 2);
    end
  endtask

  // Registers, commands, errors, locking and output VCs
  task automatic t_config();
    logic [31:0] data;
    logic [15:0] unmapped [8];
    logic [5:0]  bad_cmd [6];
    power_on();

    // Reset values
    cfg_check(A_NAME0);
    cfg_check(A_NAME1);
    cfg_check(A_VERSION);
    cfg_expect(A_ERR, 32'h0);
    cfg_expect(A_STATUS, 32'h0);
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r <= R_FTIME; r++) cfg_check(cam_addr(c, r));
      cfg_expect(cam_addr(c, R_REGWEN), 1);
      check_counters(c);
    end
    cfg_expect(cam_addr(2, R_LINES), 32'h438);
    cfg_expect(cam_addr(1, R_FTIME), 32'h0010_0000);

    // Read and write back
    for (int c = 0; c < 4; c++) begin
      cfg_write(cam_addr(c, R_RING_LO), 32'hFFFF_FFFF - 32'(c));
      cfg_write(cam_addr(c, R_RING_HI), 32'h0000_00A5 + 32'(c));
      cfg_write(cam_addr(c, R_LINES), 32'h0000_1234 + 32'(c));
      cfg_write(cam_addr(c, R_COUNT), 32'(1 + 10 * c));
      cfg_write(cam_addr(c, R_LTIME), 32'h00AB_CDEF - 32'(c));
      cfg_write(cam_addr(c, R_FTIME), 32'h0FED_CBA9 - 32'(c));
      cfg_write(cam_addr(c, R_CFG), {27'h0, 2'(c), 2'(3 - c), 1'b0});
    end
    for (int c = 0; c < 4; c++) for (int r = 0; r <= R_FTIME; r++) cfg_check(cam_addr(c, r));
    cfg_expect(cam_addr(0, R_RING_LO), 32'hFFFF_E000);
    cfg_write(cam_addr(3, R_COUNT), 32);
    cfg_expect(cam_addr(3, R_COUNT), 32);
    check_error(8'h00);

    // Unmapped addresses
    unmapped = '{16'h0003, 16'h0010, 16'h2107, 16'h2119, 16'h2500, 16'h4000, 16'h20FF, 16'h21FF};
    cfg_read(unmapped[0], data);
    if (data != 0) fail("unmapped read returned data");
    cfg_expect(A_ERR, {8'h03, unmapped[0], 8'h00});
    for (int i = 1; i < 8; i++) begin
      if (i % 2 == 0) cfg_read(unmapped[i], data);
      else cfg_write(unmapped[i], 32'hDEAD_0000 + i);
    end
    cfg_expect(A_ERR, {8'h03, unmapped[0], 8'h00});
    clear_error();
    cfg_write(unmapped[3], 32'h1);
    cfg_expect(A_ERR, {8'h03, unmapped[3], 8'h00});
    clear_error();
    cfg_expect(A_ERR, 32'h0);

    // Sparse commands: codes one bit away from a valid one are rejected
    bad_cmd = '{6'h00, 6'h1C, 6'h3F, 6'h2F, 6'h30, 6'h17};
    for (int i = 0; i < 6; i++) begin
      cfg_write(cam_addr(i % 4, R_CMD), {26'h0, bad_cmd[i]});
      if (i == 0) cfg_expect(A_ERR, {8'h01, cam_addr(0, R_CMD), 2'b00, bad_cmd[0]});
    end
    cfg_check(A_STATUS);
    clear_error();
    cfg_write(A_GCMD, 32'h0000_0017);
    cfg_expect(A_ERR, {8'h01, A_GCMD, 8'h17});
    cfg_write(A_GCMD, 32'h0000_0014);
    check_error(8'h01);
    clear_error();

    // Buffer count out of range
    cfg_write(cam_addr(1, R_COUNT), 0);
    cfg_expect(A_ERR, {8'h04, cam_addr(1, R_COUNT), 8'h00});
    cfg_write(cam_addr(1, R_COUNT), 33);
    cfg_check(cam_addr(1, R_COUNT));
    clear_error();
    cfg_write(cam_addr(1, R_COUNT), 63);
    cfg_expect(A_ERR, {8'h04, cam_addr(1, R_COUNT), 8'h3F});
    cfg_expect(cam_addr(1, R_COUNT), 11);
    clear_error();

    // Only bits 5:0 of BUF_COUNT are checked and kept
    cfg_write(cam_addr(1, R_COUNT), 32'hFFFF_FF45);
    cfg_expect(cam_addr(1, R_COUNT), 5);
    cfg_write(cam_addr(2, R_COUNT), 32'h0000_0160);
    cfg_expect(cam_addr(2, R_COUNT), 32);
    check_error(8'h00);
    cfg_write(cam_addr(1, R_COUNT), 32'h0000_00C0);
    cfg_expect(A_ERR, {8'h04, cam_addr(1, R_COUNT), 8'hC0});
    cfg_expect(cam_addr(1, R_COUNT), 5);
    clear_error();
    cfg_write(cam_addr(1, R_COUNT), 32'h0001_0061);
    cfg_expect(A_ERR, {8'h04, cam_addr(1, R_COUNT), 8'h61});
    cfg_write(A_GCMD, 32'hABCD_EF16);
    cfg_expect(A_ERR, 32'h0);
    cfg_write(cam_addr(1, R_COUNT), 11);
    cfg_write(cam_addr(2, R_COUNT), 21);
    cfg_check(cam_addr(1, R_COUNT));
    cfg_check(cam_addr(2, R_COUNT));

    // Bad configuration packets and packets of other types
    model::push_write(cam_addr(0, R_LTIME), 32'h5555, 0, 1);
    wait_rx_idle();
    core_cycles(40);
    set_err(8'h06, 24'h0, 1);
    cfg_check(cam_addr(0, R_LTIME));
    check_error(8'h06);
    clear_error();
    rx_q.push_back({1'b1, make_header(2'b00, DT_CFG, 16'd4)});
    rx_q.push_back({1'b0, 32'h1234_2105});
    rx_q.push_back({1'b0, 32'h0000_ABCD});
    wait_rx_idle();
    core_cycles(40);
    set_err(8'h06, 24'h0, 1);
    check_error(8'h06);
    clear_error();
    rx_q.push_back({1'b1, make_header(2'b00, DT_CFG, 16'd6)});
    rx_q.push_back({1'b0, 32'h0000_2105});
    model::push_write(cam_addr(0, R_LTIME), 32'h0000_4321);
    wait_rx_idle();
    model::reg_write(cam_addr(0, R_LTIME), 32'h0000_4321);
    set_err(8'h06, 24'h0, 1);
    cfg_check(cam_addr(0, R_LTIME));
    check_error(8'h06);
    clear_error();
    rx_q.push_back({1'b1, make_header(2'b01, 6'h2B, 16'd8)});
    rx_q.push_back({1'b0, 32'h0000_2105});
    rx_q.push_back({1'b0, 32'h0000_0000});
    rx_q.push_back({1'b0, 32'h0000_FFFF});
    wait_rx_idle();
    cfg_check(cam_addr(0, R_LTIME));
    check_error(8'h00);

    // Output VC conflict
    setup_camera(0, 1, 0, 1, 8, 8, 2000, 12000);
    cfg_write(cam_addr(1, R_CFG), {27'h0, 2'd1, 2'd0, 1'b1});
    cfg_expect(A_ERR, {8'h05, cam_addr(1, R_CFG), 8'h01});
    cfg_check(cam_addr(1, R_CFG));
    clear_error();

    // Four cameras on input VC 0 give four streams
    setup_camera(0, 1, 0, 1, 8, 8, 2000, 12000);
    setup_camera(1, 1, 0, 3, 8, 8, 2000, 12000);
    setup_camera(2, 1, 0, 0, 8, 8, 2000, 12000);
    setup_camera(3, 1, 0, 2, 8, 8, 2000, 12000);
    check_error(8'h00);
    cfg_expect(A_STATUS, 32'h0000_00F0);
    for (int c = 0; c < 4; c++) start(c);
    cfg_expect(A_STATUS, 32'h0000_00FF);
    pace_check = 1;
    late_lines_zero = 1;
    for (int c = 0; c < 4; c++) cam_pct[c] = 50;
    for (int i = 0; i < 2; i++)
      for (int c = 0; c < 4; c++) void'(model::send_frame(c, 2'd0, 3, 160 + 16 * c, EXP_CAPTURE, 1200));

    // A frame on another input VC is not captured
    void'(model::send_frame(2, 2'd1, 2, 100, EXP_DROP, 1200));

    // Locked while replaying
    for (int c = 0; c < 4; c++) cfg_expect(cam_addr(c, R_REGWEN), 0);
    cfg_write(cam_addr(1, R_CFG), 32'h0);
    cfg_expect(A_ERR, {8'h02, cam_addr(1, R_CFG), 8'h00});
    cfg_write(cam_addr(2, R_LINES), 32'h55);
    cfg_write(cam_addr(3, R_FTIME), 32'h55);
    check_error(8'h02);
    cfg_check(cam_addr(1, R_CFG));
    cfg_check(cam_addr(2, R_LINES));
    clear_error();
    start(0);
    check_error(8'h00);
    wait_settled("config streams", 200000);
    model::check_capture_outcomes("config streams");
    for (int c = 0; c < 4; c++) begin
      check_counters(c);
      cfg_expect(cam_addr(c, R_CNT0 + C_SENT), 2);
    end

    // CLEAR is not locked
    cfg_write(cam_addr(1, R_CMD), {26'h0, CMD_CLEAR});
    check_counters(1);
    check_error(8'h00);

    // Frame numbers start again at 1 after CLEAR
    void'(model::send_frame(1, 2'd0, 2, 90, EXP_CAPTURE, 100));
    wait_settled("config clear", 100000);
    cfg_expect(cam_addr(1, R_CNT0 + C_SENT), 1);
    if (rp_next_num[1] != 2) fail($sformatf("config: frame number after CLEAR, next %0d",
                                            rp_next_num[1]));

    // STOP in the middle of a frame waits for its FE
    void'(model::send_frame(0, 2'd0, 4, 200, EXP_CAPTURE, 100));
    wait_cams_idle();
    while (rp_state[0] == 0) @(posedge clk_core);
    stop(0);
    cfg_expect(cam_addr(0, R_REGWEN), 0);
    while (rp_state[0] != 0) @(posedge clk_core);
    core_cycles(400);
    m_replaying[0] = 0;
    cfg_expect(cam_addr(0, R_REGWEN), 1);
    cfg_expect(A_STATUS, 32'h0000_00FE);
    stop(0);
    check_error(8'h00);
    cfg_write(cam_addr(0, R_CFG), {27'h0, 2'd1, 2'd0, 1'b0});
    cfg_check(cam_addr(0, R_CFG));
    cfg_expect(cam_addr(0, R_CNT0 + C_SENT), 3);
  endtask

  // Read data held past a frame's due time
  task automatic t_replay_drop();
    logic [39:0] base;
    power_on();
    setup_camera(0, 1, 0, 2, 4, 8, 1000, 12000);
    setup_camera(1, 1, 1, 1, 4, 8, 1000, 12000);
    cam_pct[0] = 70;
    cam_pct[1] = 70;
    for (int i = 0; i < 6; i++) begin
      void'(model::send_frame(0, 2'd0, 3, 200 + 32 * i, EXP_CAPTURE, 800));
      void'(model::send_frame(1, 2'd1, 3, 150 + 32 * i, EXP_CAPTURE, 800));
    end
    wait_cams_idle();
    core_cycles(3000);
    cfg_expect(cam_addr(0, R_CNT0 + C_CAPTURED), 6);

    // Frame 2 line 2 payload late, frame 4 header error before FS, frame 5 error after FS
    base = ring_of(0);
    u_mem.rdelay_addr   = longint'({24'h0, base + 40'(1 * 4 * 8192) + 40'(1 * 8192)});
    u_mem.rdelay_cycles = 15000;
    u_mem.rerr_addr     = longint'({24'h0, base + 40'(3 * 4 * 8192) + 40'h1000});
    allow_replay_drop = 1;
    pace_check = 1;
    start(0);
    start(1);
    wait_frames_seen(0, 2, 200000);
    if (u_mem.rdelay_addr != -1) fail("replay_drop: the late read never reached the memory");
    u_mem.rerr_addr = longint'({24'h0, base + 40'(4 * 4 * 8192) + 40'(2 * 8192) + 40'h1000});
    wait_settled("replay_drop", 300000);
    if (u_mem.rerr_addr != -1) fail("replay_drop: the read error after FS was never injected");
    for (int c = 0; c < 2; c++) check_counters(c);
    cfg_expect(cam_addr(0, R_CNT0 + C_RDROP), 2);
    cfg_expect(cam_addr(0, R_CNT0 + C_SENT), 4);
    cfg_expect(cam_addr(0, R_CNT0 + C_AXIERR), 2);
    cfg_expect(cam_addr(1, R_CNT0 + C_SENT), 6);
    if (rp_next_num[0] != 5) fail($sformatf("replay_drop: next frame number %0d, expected 5",
                                            rp_next_num[0]));

    // The ring keeps working after the drops
    for (int i = 0; i < 2; i++) void'(model::send_frame(0, 2'd0, 3, 64, EXP_CAPTURE, 800));
    wait_settled("replay_drop after", 200000);
    for (int c = 0; c < 4; c++) check_accounting(c);
    cfg_expect(cam_addr(0, R_CNT0 + C_SENT), 6);

    // Due-time sweeps: channel 0 holds each frame's last write response and channel 1 the
    // read of line 1, to a later cycle around the FS due time on every frame
    for (int c = 0; c < 2; c++) stop(c);
    core_cycles(3000);
    for (int c = 0; c < 2; c++) begin
      m_replaying[c] = 0;
      cfg_check(cam_addr(c, R_REGWEN));
      cfg_write(cam_addr(c, R_LTIME), 300);
      cfg_write(cam_addr(c, R_FTIME), 1200);
    end
    for (int c = 0; c < 2; c++) void'(model::send_frame(c, 2'(c), 2, 64, EXP_CAPTURE, 0));
    wait_cams_idle();
    core_cycles(600);
    for (int c = 0; c < 2; c++) start(c);
    fork
      due_sweep(0, 1, -110, 1, 64);
      due_sweep(1, 0, -60, 1, 40);
    join
    wait_settled("replay_drop sweeps", 200000);
    for (int c = 0; c < 2; c++) begin
      check_accounting(c);
      check_counters(c);
    end
    model::check_capture_outcomes("replay_drop sweeps");
  endtask

  // One frame per FS due time, whose last write response (hold_write) or line 1 read is
  // held to the next due time plus an offset that grows by step on every frame
  task automatic due_sweep(input int c, input bit hold_write, input int first, input int step,
                           input int count);
    longint due;
    longint limit;
    longint target;
    realtime seen;
    logic [39:0] addr;
    longint pitch;
    seen = rp_fs_time[c];
    while (rp_fs_time[c] == seen) @(posedge clk_core);
    due = u_mem.cycle;
    for (int i = 0; i < count; i++) begin
      pitch  = longint'(m_lines[c][15:0]) * 8192;
      addr   = ring_base(c) + 40'(longint'(ring_ptr[c]) * pitch) + 40'h2000;
      target = due + longint'(m_ftime[c]) + longint'(first + step * i);
      if (hold_write) begin
        u_mem.bhold_addr[c]  = longint'({24'h0, addr + 40'h1000});
        u_mem.bhold_cycle[c] = target;
      end
      else begin
        u_mem.rhold_addr[c]  = longint'({24'h0, addr});
        u_mem.rhold_cycle[c] = target;
      end
      if (verbose) $display("%0.1f ns: channel %0d sweep %0d, hold %s of %h to cycle %0d (FS seen at %0d)",
                            $realtime, c, i, hold_write ? "response" : "read", addr, target, due);
      void'(model::send_frame(c, 2'(c), 2, 64, EXP_CAPTURE, 0));
      seen  = rp_fs_time[c];
      limit = due + longint'(m_ftime[c]) + longint'(m_ftime[c] / 4);
      while (rp_fs_time[c] == seen && u_mem.cycle < limit) @(posedge clk_core);
      due = (rp_fs_time[c] != seen) ? u_mem.cycle : due + longint'(m_ftime[c]);
    end
    u_mem.bhold_addr[c] = -1;
    u_mem.rhold_addr[c] = -1;
  endtask

  // Four channels replaying at once
  task automatic t_four_channels();
    power_on();
    for (int c = 0; c < 4; c++) setup_camera(c, 1, 3 - c, c, 4, 6, 2600, 11000);
    for (int c = 0; c < 4; c++) cam_pct[c] = 60;
    for (int c = 0; c < 4; c++) void'(model::send_frame(c, 2'(3 - c), 2, 2048, EXP_CAPTURE, 400));
    wait_cams_idle();
    core_cycles(3000);
    pace_check = 1;
    late_lines_zero = 1;
    for (int c = 0; c < 4; c++) start(c);
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < 4; c++) begin
        model::fb_begin();
        model::fb_line(6'h2B, 1024 + 512 * i);
        model::fb_line(6'h12, 16);
        model::fb_line(6'h2C, 32 + 16 * c);
        model::fb_line(6'h2D, 48 * (i + 1));
        void'(model::fb_send(c, 2'(3 - c), EXP_CAPTURE, 2500));
      end
    end
    wait_settled("four_channels", 300000);
    for (int c = 0; c < 4; c++) check_accounting(c);
    model::check_capture_outcomes("four_channels");
    for (int c = 0; c < 4; c++) begin
      check_counters(c);
      cfg_expect(cam_addr(c, R_CNT0 + C_SENT), 4);
    end
    claim_flood();
  endtask

  // Cameras 2 and 3 keep the frame table busy with claims while cameras 0 and 1 start
  // frames of more lines than a descriptor queue holds, so their claims must be served
  // among the others
  task automatic claim_flood();
    int f [2];
    int n;
    for (int c = 0; c < 2; c++) stop(c);
    core_cycles(3000);
    for (int c = 0; c < 2; c++) begin
      m_replaying[c] = 0;
      cfg_check(cam_addr(c, R_REGWEN));
      cfg_write(cam_addr(c, R_LINES), 32);
      cfg_check(cam_addr(c, R_LINES));
    end
    for (int c = 2; c < 4; c++) begin
      cam_pct[c] = 100;
      for (int i = 0; i < 200; i++) begin
        model::fb_begin();
        fb_no_ls = 1;
        model::fb_line(6'h2B, 0);
        void'(model::fb_send(c, 2'(3 - c), EXP_MAY, 0));
      end
    end
    for (int c = 0; c < 2; c++) begin
      cam_pct[c] = 50;
      model::cam_gap(c, 400 + 40 * c);
      model::fb_begin();
      fb_no_ls = 1;
      for (int k = 0; k < 12; k++) model::fb_line(6'h2B, 64);
      f[c] = model::fb_send(c, 2'(3 - c), EXP_CAPTURE, 0);
    end
    wait_cams_idle();
    n = 0;
    while (!(fr_complete[f[0]] && fr_complete[f[1]]) && n < 20000) begin
      @(posedge clk_core);
      n++;
    end
    for (int c = 0; c < 2; c++) begin
      if (!fr_complete[f[c]]) fail($sformatf("claim flood: camera %0d's frame was not captured", c));
      cfg_expect(cam_addr(c, R_CNT0 + C_CAPDROP), 0);
    end
  endtask

  // Traffic on all ports with streaming cameras and replay
  task automatic start_traffic(input int frames, input int wc);
    for (int c = 0; c < 4; c++) setup_camera(c, 1, c, c, 4, 8, 1800, 9000);
    for (int c = 0; c < 4; c++) start(c);
    for (int c = 0; c < 4; c++) cam_pct[c] = 60;
    for (int i = 0; i < frames; i++)
      for (int c = 0; c < 4; c++) void'(model::send_frame(c, 2'(c), 3, wc, EXP_CAPTURE, 700));
  endtask

  // A configuration write hit by a reset at each offset from its last word
  task automatic config_reset_sweep(input int kind, input int offsets);
    logic [31:0] data;
    logic [15:0] addr;
    bit acked;
    for (int i = 0; i < offsets; i++) begin
      addr = cam_addr(i % 4, R_LTIME);
      cfg_write(addr, 32'h1000 + i);
      cfg_check(addr);
      model::push_write(addr, 32'h2000 + i);
      while (rx_q.size() != 0) @(posedge clk_link);
      #0.1;
      rx_saw_low = 0;
      core_cycles(i);
      #0.1;
      acked = rx_saw_low && link_rx_ready;
      if (kind == 0) reset_both();
      else if (kind == 1) reset_core();
      else reset_link();

      // Access in the first cycles after release
      if (kind != 2) begin
        cfg_read(addr, data, 0);
        if (data != 32'h1000) fail($sformatf("reset sweep %0d: LINE_TIME %h after a core reset", i,
                                             data));
      end
      else begin
        cfg_read(addr, data, 0);
        if (data != 32'h1000 + i && data != 32'h2000 + i)
          fail($sformatf("reset sweep %0d: LINE_TIME %h, neither the old nor the new value", i,
                         data));
        if (acked && data != 32'h2000 + i)
          fail($sformatf("reset sweep %0d: write acknowledged before the link reset was lost", i));
        m_ltime[i % 4] = data;
      end
      check_error(8'h00);
      cfg_write(addr, 32'h3000 + i);
      cfg_check(addr);
    end
  endtask

  // Core reset alone in mid-burst
  task automatic t_reset_core();
    int n;
    power_on();
    start_traffic(3, 1500);
    for (int r = 0; r < 3; r++) begin
      // Round 0 waits for both channels in a burst, round 1 for a read burst past its
      // first beat, round 2 for a write burst with beats already taken
      n = 0;
      while (n < 60000) begin
        @(posedge clk_core);
        n++;
        if (r == 0 && m_axi_wvalid && u_mem.r_active) break;
        if (r == 0 && n > 30000 && m_axi_wvalid && u_mem.w_data.size() != 0) break;
        if (r == 1 && u_mem.r_active && u_mem.r_beat > 0) break;
        if (r == 2 && m_axi_wvalid && u_mem.w_data.size() != 0) break;
      end
      if (n >= 60000) fail($sformatf("reset_core round %0d: no burst in flight", r));
      if (verbose) $display("%0.1f ns: round %0d, W valid %b, R burst open %b, %0d overlap cycles",
                            $realtime, r, m_axi_wvalid, u_mem.r_active, u_mem.overlap_cycles);
      core_cycles(urand(4));
      reset_core(16 + (r == 2 ? 0 : urand(30)), 5);
      allow_replay_drop = 0;

      // The sot sampled on the 4th edge after release is the first that counts
      for (int c = 0; c < 4; c++) begin
        cam_q[c].delete();
        cam_pct[c] = 100;
        model::cam_wait_edge(c, core_ok_edge - 1);
        void'(model::send_frame(c, 2'(c), 1, 64, EXP_DROP, 20));
        model::cam_wait_edge(c, core_ok_edge);
        void'(model::send_frame(c, 2'(c), 1, 64, EXP_DROP, 20));
      end
      model::push_read(A_NAME1);
      wait_rx_idle();
      begin
        logic [31:0] data;
        logic [31:0] mask;
        longint lo;
        longint hi;
        bit ok;
        model::reg_read(A_NAME1, data, mask, lo, hi);
        wait_response(A_NAME1, data, ok);
        if (ok && data != 32'h706f_7274) fail("reset_core: first read after release");
      end
      wait_cams_idle();
      check_counters(0);
      start_traffic(5, 900 + 300 * r);
    end
    wait_settled("reset_core", 300000);
    for (int c = 0; c < 4; c++) check_accounting(c);
    model::check_capture_outcomes("reset_core");
    for (int c = 0; c < 4; c++) check_counters(c);
    config_reset_sweep(1, 12);
  endtask

  // Link reset alone in mid-line and mid-packet
  task automatic t_reset_link();
    int n;
    logic [31:0] data;
    power_on();
    start_traffic(7, 1200);
    allow_replay_drop = 1;

    // A link reset while a read of a started frame is held in the memory; its late beats
    // must not reach the next frame, which replays into the same slots
    u_mem.rdelay_addr   = longint'({24'h0, ring_of(1) + 40'(1 * 4 * 8192) + 40'(2 * 8192)});
    u_mem.rdelay_cycles = 3000;
    n = 0;
    while (u_mem.rdelay_addr != -1 && n < 80000) begin
      @(posedge clk_core);
      n++;
    end
    if (u_mem.rdelay_addr != -1) fail("reset_link: the held read never reached the memory");
    core_cycles(100);
    reset_link();
    for (int r = 0; r < 4; r++) begin
      n = 0;
      while (!(rp_state[r] == 2 && link_tx_valid) && n < 20000) begin
        @(posedge clk_link);
        n++;
      end
      // Each reset cuts a frame on every channel, so a channel may run out of frames
      if (n >= 20000) begin
        $display("reset_link: channel %0d has no line to cut", r);
        continue;
      end
      repeat (urand(20)) @(posedge clk_link);
      reset_link(16, 5 + urand(6));
    end

    // A configuration packet cut by the reset is not executed
    begin
      logic [31:0] got;
      bit ok;
      model::push_write(cam_addr(0, R_CMD), {26'h0, CMD_CLEAR});
      void'(rx_q.pop_back());
      wait_rx_idle();
      repeat (urand(3)) @(posedge clk_link);
      reset_link();
      model::push_read(A_NAME0);
      wait_rx_idle();
      wait_response(A_NAME0, got, ok);
      if (ok && got != 32'h6373_6220) fail($sformatf("reset_link: NAME0 read %h", got));
    end
    check_error(8'h00);
    model::push_write(cam_addr(0, R_LINES), 32'h44);
    wait_rx_idle();
    model::reg_write(cam_addr(0, R_LINES), 32'h44);
    check_error(8'h02);
    clear_error();
    wait_settled("reset_link", 300000);
    model::check_capture_outcomes("reset_link");
    for (int c = 0; c < 4; c++) check_counters(c);
    for (int c = 0; c < 4; c++) check_accounting(c);
    for (int c = 0; c < 4; c++) stop(c);
    core_cycles(3000);
    for (int c = 0; c < 4; c++) m_replaying[c] = 0;
    for (int c = 0; c < 4; c++) cfg_check(cam_addr(c, R_REGWEN));
    config_reset_sweep(2, 12);
  endtask

  // Both resets at the minimum length from an uninitialised start
  task automatic t_reset_both();
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    note_core_reset();
    hold_edges(16, 5);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    note_core_release();
    cfg_check(A_VERSION);
    cfg_check(A_ERR);
    for (int c = 0; c < 4; c++) check_counters(c);
    start_traffic(2, 700);
    core_cycles(9000);
    reset_both();
    allow_replay_drop = 0;
    cfg_check(A_STATUS);
    start_traffic(2, 500);
    wait_settled("reset_both", 300000);
    for (int c = 0; c < 4; c++) check_accounting(c);
    model::check_capture_outcomes("reset_both");
    for (int c = 0; c < 4; c++) check_counters(c);
    config_reset_sweep(0, 26);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int limit_ns = 400_000;

  task automatic finish_run();
    $display("test %s: %0d link packets, %0d frames, %0.1f ns, %0d cycles of W and R together",
             test, link_packets, frame_used, $realtime, u_mem.overlap_cycles);
    if (errors == 0 && reached_end) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failures)", errors);
    $finish;
  endtask

  initial begin
    model::sb_init();
    rng = rng ^ 32'h2545_F491;
    #1;
    rng = rng ^ (32'(seed) * 32'h2545_F491);
    case (test)
      "workload":      t_workload();
      "ecc":           t_ecc();
      "crc_drop":      t_crc_drop();
      "axi_stalls":    t_axi_stalls();
      "link_stalls":   t_link_stalls();
      "config":        t_config();
      "replay_drop":   t_replay_drop();
      "four_channels": t_four_channels();
      "reset_core":    t_reset_core();
      "reset_link":    t_reset_link();
      "reset_both":    t_reset_both();
      default:         fail($sformatf("unknown test %s", test));
    endcase
    core_cycles(100);
    model::check_capture_outcomes("end");
    reached_end = 1;
    finish_run();
  end

  // Watchdog
  initial begin
    #(real'(limit_ns));
    fail($sformatf("watchdog: test %s still running after %0d ns", test, limit_ns));
    finish_run();
  end

endmodule
