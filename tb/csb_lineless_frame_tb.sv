// ----------------------------------------------------------------------------
// csb_lineless_frame_tb.sv : frames without lines near a due time
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module csb_lineless_frame_tb;

  import csb_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Camera 0 alone, input and output VC 0
  localparam int          CAMERA    = 0;
  localparam logic [39:0] RING_BASE = 40'h10_0000_0000;
  localparam logic [31:0] CFG_VALUE = 32'h0000_0001;
  localparam int          BUF_LINES = 2;
  localparam int          BUF_COUNT = 32;
  localparam int          LINE_TIME = 50;

  // Frame d of the sweep has its FE word at the camera pins d core cycles
  // before due edge FIRST_DUE + 2d, so one frame comes every two frame times
  localparam longint SWEEP_FRAME_TIME = 400;
  localparam int     SWEEP_FRAMES     = 41;
  localparam int     FIRST_DUE        = 3;
  localparam longint FE_AFTER_FS      = 30;

  // Short frame times, each with its own batch of frames
  localparam int     SHORT_FIRST   = 0;
  localparam int     SHORT_LAST    = 13;
  localparam int     SHORT_FRAMES  = 20;
  localparam longint SHORT_SPACING = 400;

  // START is applied on the fifth core edge after the clk_link edge that
  // follows the one taking the CMD packet's last word
  localparam longint START_LATENCY = 5;

  // Bench limits, in core cycles
  localparam longint  FRAME_LEAD   = 200;
  localparam longint  REGWEN_LIMIT = 10_000;
  localparam longint  POLL_CYCLES  = 200;
  localparam longint  NEVER        = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam realtime LIMIT_NS     = 400_000.0;

  // ==========================================================================
  // Clocks and plusargs
  // ==========================================================================

  real    period_ns   = 0.938;
  string  test_case   = "sweep";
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
    if (misses <= 40) $display("lineless frame MISS: case %s: %s", test_case, text);
    if (misses == 41) $display("lineless frame MISS: further misses not printed");
  endfunction

  function automatic string list_of(input int values [$]);
    string text;
    if (values.size() == 0) return " none";
    text = "";
    foreach (values[i]) text = {text, $sformatf(" %0d", values[i])};
    return text;
  endfunction

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // Edge at which START is applied
  int          rx_index    = 0;
  logic [15:0] rx_wc;
  logic [15:0] rx_address;
  logic [15:0] rx_low;
  bit          start_taken = 0;
  longint      start_edge  = -1;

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
    end
    if (rx_index == 3 && rx_wc == 16'd6 && rx_address == cam_addr(CAMERA, R_CMD) &&
        rx_low[5:0] == CMD_START)
      start_taken = 1;
  endfunction

  // FS and FE on link_tx, with the core edge count when the link takes them
  longint link_fs_edges [$];
  int     link_numbers  [$];
  int     fe_count    = 0;
  bit     in_frame    = 0;
  int     fs_number   = 0;
  int     next_number = 1;

  function automatic void take_tx_header(input logic [31:0] header);
    logic [5:0] dt;
    int         wc;
    dt = header[5:0];
    wc = int'(header[23:8]);
    if (dt == DT_CFG) return;
    if (header[7:6] != 2'd0) begin
      miss($sformatf("link: packet DT %h WC %0d on VC %0d", dt, wc, header[7:6]));
      return;
    end
    case (dt)
      DT_FS: begin
        if (in_frame) miss($sformatf("link: FS %0d inside frame %0d", wc, fs_number));
        if (wc != next_number)
          miss($sformatf("link: FS carries frame number %0d, expected %0d", wc, next_number));
        next_number = wc + 1;
        fs_number   = wc;
        in_frame    = 1;
        link_fs_edges.push_back(core_edges);
        link_numbers.push_back(wc);
      end
      DT_FE: begin
        if (!in_frame) miss($sformatf("link: FE %0d outside a frame", wc));
        if (wc != fs_number)
          miss($sformatf("link: FE carries %0d, its FS carried %0d", wc, fs_number));
        in_frame = 0;
        fe_count++;
      end
      default: miss($sformatf("link: packet DT %h WC %0d in a frame that has no lines", dt, wc));
    endcase
  endfunction

  always @(posedge clk_link) begin
    link_edges++;
    if (start_taken) begin
      start_taken = 0;
      start_edge  = core_edges + START_LATENCY;
    end
    if (link_rx_valid && link_rx_ready && rst_link_n) take_rx_word(link_rx_data, link_rx_sot);
    if (link_tx_valid && link_tx_ready && link_tx_sot && rst_link_n && rst_core_n)
      take_tx_header(link_tx_data[31:0]);
  end

  // Edge at which the design samples each FE word at the camera pins
  longint camera_fe_edges [$];

  always @(posedge clk_core) begin
    core_edges++;
    if (rst_core_n && cam_valid[CAMERA] && cam_sot[CAMERA] && cam_data[CAMERA][5:0] == DT_FE)
      camera_fe_edges.push_back(core_edges);
  end

  // ==========================================================================
  // Clocks and resets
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

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    int n;
    model::push_read(address);
    wait_rx_idle();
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

  function automatic string counter_name(input int index);
    case (index)
      C_CAPTURED: return "FRAMES_CAPTURED";
      C_CAPDROP:  return "CAP_DROPS";
      C_SENT:     return "FRAMES_SENT";
      C_RDROP:    return "REPLAY_DROPS";
      default:    return $sformatf("counter %0d", index);
    endcase
  endfunction

  task automatic expect_counter(input int index, input int wanted, input string phase,
                                output logic [31:0] value);
    read_register(cam_addr(CAMERA, R_CNT0 + index), value);
    if (value != 32'(wanted))
      miss($sformatf("%s: %s reads %0d, expected %0d", phase, counter_name(index), value, wanted));
  endtask

  task automatic expect_no_error(input string phase);
    logic [31:0] value;
    read_register(A_ERR, value);
    if (value != 32'h0) miss($sformatf("%s: ERR_CODE reads %h, expected 0", phase, value));
  endtask

  task automatic configure(input longint frame_time);
    write_register(cam_addr(CAMERA, R_RING_LO), RING_BASE[31:0]);
    write_register(cam_addr(CAMERA, R_RING_HI), {24'h0, RING_BASE[39:32]});
    write_register(cam_addr(CAMERA, R_LINES), 32'(BUF_LINES));
    write_register(cam_addr(CAMERA, R_COUNT), 32'(BUF_COUNT));
    write_register(cam_addr(CAMERA, R_LTIME), 32'(LINE_TIME));
    write_register(cam_addr(CAMERA, R_FTIME), 32'(frame_time));
    write_register(cam_addr(CAMERA, R_CFG), CFG_VALUE);
    expect_no_error("configuration");
  endtask

  // ==========================================================================
  // Replay control
  // ==========================================================================

  // With the configuration unit idle, so that edge S is known
  task automatic start_replay();
    longint deadline;
    core_cycles(100);
    start_edge = -1;
    write_register(cam_addr(CAMERA, R_CMD), {26'h0, CMD_START});
    deadline = core_edges + 1000;
    while (start_edge < 0 && core_edges < deadline) @(negedge clk_core);
    if (start_edge < 0) miss("bench: the START packet was not seen on link_rx");
  endtask

  task automatic stop_replay(input string phase);
    logic [31:0] value;
    longint deadline;
    write_register(cam_addr(CAMERA, R_CMD), {26'h0, CMD_STOP});
    deadline = core_edges + REGWEN_LIMIT;
    read_register(cam_addr(CAMERA, R_REGWEN), value);
    while (value != 32'h1 && core_edges < deadline) begin
      core_cycles(POLL_CYCLES);
      read_register(cam_addr(CAMERA, R_REGWEN), value);
    end
    if (value != 32'h1)
      miss($sformatf("%s: REGWEN reads %h %0d core cycles after STOP", phase, value, REGWEN_LIMIT));
    m_replaying[CAMERA] = 0;
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  // FS and FE only, each word sampled at the given edge
  function automatic void push_empty_frame(input longint fs_edge, input longint fe_edge);
    cam_word_t hold;
    model::cam_wait_edge(CAMERA, fs_edge);
    model::fb_begin();
    void'(model::fb_send(CAMERA, 2'd0, EXP_CAPTURE));
    hold       = '0;
    hold.kind  = 2'd2;
    hold.count = 32'(fe_edge);
    cam_q[CAMERA].insert(cam_q[CAMERA].size() - 1, hold);
  endfunction

  task automatic wait_sent(input int count, input longint deadline);
    while (fe_count < count && core_edges < deadline) @(negedge clk_core);
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  logic [31:0] frames_sent  = '1;
  logic [31:0] replay_drops = '1;
  string       outcome      = "";

  function automatic longint due_edge(input int k);
    return start_edge + longint'(k) * SWEEP_FRAME_TIME;
  endfunction

  // A frame's FS must be offered at the first or second due edge after its
  // FE. The link takes an FS well within one frame time of its offer, so the
  // due edge of an FS is the last one before the link took it.
  task automatic judge_sweep();
    int     next_fs;
    int     at_first;
    int     at_second;
    int     not_sent [$];
    longint latency_min;
    longint latency_max;
    next_fs     = 0;
    at_first    = 0;
    at_second   = 0;
    latency_min = NEVER;
    latency_max = -1;
    if (camera_fe_edges.size() != SWEEP_FRAMES)
      miss($sformatf("bench: %0d FE words at the camera pins, %0d planned", camera_fe_edges.size(),
                     SWEEP_FRAMES));
    for (int d = 0; d < SWEEP_FRAMES && d < camera_fe_edges.size(); d++) begin
      longint planned;
      longint first;
      longint slot;
      planned = due_edge(FIRST_DUE + 2 * d);
      if (camera_fe_edges[d] != planned - longint'(d))
        miss($sformatf("bench: frame %0d FE sampled at edge %0d, %0d planned", d,
                       camera_fe_edges[d], planned - longint'(d)));
      first = (camera_fe_edges[d] - start_edge) / SWEEP_FRAME_TIME + 1;
      slot  = -1;
      while (next_fs < link_fs_edges.size()) begin
        slot = (link_fs_edges[next_fs] - start_edge) / SWEEP_FRAME_TIME;
        if (slot >= first) break;
        miss($sformatf("link: FS %0d taken at edge %0d, before any frame was due",
                       link_numbers[next_fs], link_fs_edges[next_fs]));
        next_fs++;
        slot = -1;
      end
      if (slot == first || slot == first + 1) begin
        if (slot == first) at_first++;
        else at_second++;
        if (link_fs_edges[next_fs] - due_edge(int'(slot)) < latency_min)
          latency_min = link_fs_edges[next_fs] - due_edge(int'(slot));
        if (link_fs_edges[next_fs] - due_edge(int'(slot)) > latency_max)
          latency_max = link_fs_edges[next_fs] - due_edge(int'(slot));
        next_fs++;
      end
      else begin
        not_sent.push_back(d);
        miss($sformatf("frame %0d, FE %0d cycles before due edge %0d: no FS on link_tx at that due edge or the next",
                       d, planned - camera_fe_edges[d], planned));
      end
    end
    for (int i = next_fs; i < link_fs_edges.size(); i++)
      miss($sformatf("link: FS %0d taken at edge %0d belongs to no frame", link_numbers[i],
                     link_fs_edges[i]));
    outcome = $sformatf("%0d frames with FE 0 to %0d cycles before a due edge, %0d sent (%0d at the first due edge after FE, %0d at the second), FE offsets of frames not sent:%s, FS taken by the link %0d to %0d edges after its due edge",
                        SWEEP_FRAMES, SWEEP_FRAMES - 1, link_fs_edges.size(), at_first, at_second,
                        list_of(not_sent), latency_min, latency_max);
  endtask

  task automatic run_sweep();
    logic [31:0] value;
    configure(SWEEP_FRAME_TIME);
    start_replay();
    for (int d = 0; d < SWEEP_FRAMES; d++) begin
      longint fe_edge;
      fe_edge = due_edge(FIRST_DUE + 2 * d) - longint'(d);
      push_empty_frame(fe_edge - FE_AFTER_FS, fe_edge);
    end
    wait_sent(SWEEP_FRAMES, due_edge(FIRST_DUE + 2 * SWEEP_FRAMES + 2));
    core_cycles(SWEEP_FRAME_TIME + 200);
    judge_sweep();
    expect_counter(C_CAPTURED, SWEEP_FRAMES, "end", value);
    expect_counter(C_CAPDROP, 0, "end", value);
    expect_counter(C_SENT, SWEEP_FRAMES, "end", frames_sent);
    expect_counter(C_RDROP, 0, "end", replay_drops);
    expect_no_error("end");
  endtask

  // ==========================================================================
  // Short frame times
  // ==========================================================================

  task automatic run_short();
    int          sent [$];
    logic [31:0] drops_before;
    configure(longint'(SHORT_FIRST));
    expect_counter(C_RDROP, 0, "configuration", replay_drops);
    for (int frame_time = SHORT_FIRST; frame_time <= SHORT_LAST; frame_time++) begin
      int     sent_before;
      longint fs_edge;
      string  phase;
      phase = $sformatf("FRAME_TIME %0d", frame_time);
      if (frame_time != SHORT_FIRST) begin
        stop_replay(phase);
        write_register(cam_addr(CAMERA, R_FTIME), 32'(frame_time));
      end
      start_replay();
      sent_before = fe_count;
      fs_edge     = core_edges + FRAME_LEAD;
      for (int i = 0; i < SHORT_FRAMES; i++) begin
        push_empty_frame(fs_edge, fs_edge + FE_AFTER_FS);
        fs_edge += SHORT_SPACING;
      end
      wait_sent(sent_before + SHORT_FRAMES, fs_edge + 1000);
      core_cycles(SHORT_SPACING);
      sent.push_back(fe_count - sent_before);
      if (fe_count - sent_before != SHORT_FRAMES)
        miss($sformatf("%s: %0d of %0d frames sent on link_tx", phase, fe_count - sent_before,
                       SHORT_FRAMES));
      drops_before = replay_drops;
      read_register(cam_addr(CAMERA, R_CNT0 + C_RDROP), replay_drops);
      if (replay_drops != drops_before)
        miss($sformatf("%s: REPLAY_DROPS rose from %0d to %0d", phase, drops_before, replay_drops));
      expect_counter(C_SENT, fe_count, phase, frames_sent);
    end
    expect_counter(C_SENT, SHORT_FRAMES * (SHORT_LAST - SHORT_FIRST + 1), "end", frames_sent);
    expect_no_error("end");
    outcome = $sformatf("FRAME_TIME %0d to %0d, %0d frames each, sent:%s",
                        SHORT_FIRST, SHORT_LAST, SHORT_FRAMES, list_of(sent));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    $display("lineless frame: case %s, %s, numbers %0d to %0d, FRAMES_SENT %0d, REPLAY_DROPS %0d, %0d misses, %0d scoreboard failures",
             test_case, outcome == "" ? "not finished" : outcome,
             link_numbers.size() != 0 ? link_numbers[0] : 0,
             link_numbers.size() != 0 ? link_numbers[$] : 0, $signed(frames_sent),
             $signed(replay_drops), misses, errors);
    if (misses == 0 && errors == 0 && reached_end) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "lineless frame test failed");
    end
  endtask

  initial begin
    model::sb_init();
    #1;
    power_on();
    case (test_case)
      "sweep": run_sweep();
      "short": run_short();
      default: miss($sformatf("bench: unknown case %s", test_case));
    endcase
    model::check_capture_outcomes("end");
    reached_end = 1;
    finish_run();
  end

  initial begin
    #(LIMIT_NS);
    miss($sformatf("watchdog: still running after %0.0f ns", LIMIT_NS));
    finish_run();
  end

endmodule
