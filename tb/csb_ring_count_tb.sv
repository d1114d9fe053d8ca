// ----------------------------------------------------------------------------
// csb_ring_count_tb.sv : replay order across a BUF_COUNT write
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module csb_ring_count_tb;

  import csb_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // One camera alone, input and output VC 0. Camera 0 unless the case
  // names another.
  int                     camera    = 0;
  localparam logic [39:0] RING_BASE = 40'h10_0000_0000;
  localparam logic [31:0] CFG_VALUE = 32'h0000_0001;

  // Replay timing, in core cycles
  localparam int     LINE_TIME        = 150;
  localparam longint SHORT_FRAME_TIME = 1500;
  localparam longint LONG_FRAME_TIME  = 2000;

  // Frames of one line. Each frame's line has its own WC, which names the
  // frame on link_tx.
  localparam logic [5:0] LINE_DT  = 6'h2B;
  localparam int         FIRST_WC = 40;
  localparam int         WC_STEP  = 8;

  // Camera frame spacing, FS to FS, in core cycles
  localparam int     CLOSE_MIN  = 800;
  localparam int     CLOSE_MAX  = 1000;
  localparam int     SPREAD_MIN = 2500;
  localparam int     SPREAD_MAX = 3000;
  localparam longint FRAME_LEAD = 200;

  // Write responses of the held frame, counted from its FS, in core cycles
  localparam longint HOLD_CYCLES = 3000;

  // Race sweeps: FS of the raced frame from the start of the BUF_COUNT
  // write, and the held frame's last write response from its FS, in core
  // cycles, one offset per step
  localparam longint RACE_WRITE_AT    = 600;
  localparam int     RACE_STEPS       = 24;
  localparam longint RACE_FS_FIRST    = 404;
  localparam int     RACE_FS_STRIDE   = 2;
  localparam longint RACE_HOLD_FIRST  = 356;
  localparam int     RACE_HOLD_STRIDE = 5;

  // Bench limits, in core cycles
  localparam longint  REGWEN_LIMIT  = 10_000;
  localparam longint  COUNTER_LIMIT = 10_000;
  localparam longint  POLL_CYCLES   = 200;
  localparam longint  NEVER         = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam realtime LIMIT_NS      = 200_000.0;
  localparam realtime RACE_LIMIT_NS = 2_000_000.0;

  // ==========================================================================
  // Clocks and plusargs
  // ==========================================================================

  real    period_ns   = 0.938;
  string  test_case   = "shrink";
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
    if (misses <= 40) $display("ring count MISS: case %s: %s", test_case, text);
    if (misses == 41) $display("ring count MISS: further misses not printed");
  endfunction

  function automatic string list_of(input int values [$]);
    string text;
    if (values.size() == 0) return " none";
    text = "";
    foreach (values[i]) text = {text, $sformatf(" %0d", values[i])};
    return text;
  endfunction

  // First position at which two sequences differ, or -1
  function automatic int first_difference(input int seen [$], input int wanted [$]);
    for (int i = 0; i < seen.size() || i < wanted.size(); i++)
      if (i >= seen.size() || i >= wanted.size() || seen[i] != wanted[i]) return i;
    return -1;
  endfunction

  // ==========================================================================
  // Frames of the case
  // ==========================================================================

  // Every frame that the camera sends, in capture order, with its line WC
  // and the buffer that it must be written to (-1 when dropped at capture)
  int frame_wc     [$];
  int frame_buffer [$];
  int buf_lines = 2;

  function automatic int frame_of_wc(input int wc);
    foreach (frame_wc[i]) if (frame_wc[i] == wc) return i;
    return -1;
  endfunction

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // Line headers written on AW and read on AR, by buffer
  int written_buffers [$];
  int read_buffers    [$];

  // Reference-model index of the frame whose write responses are held
  int held_frame = -1;

  // The next frame's first write on AW must go to one of race_choices,
  // which then sets the frame's buffer and the model's ring pointer
  bit     race_pending = 0;
  int     race_frame   = -1;
  int     race_choices [$];
  int     race_claimed [$];
  longint b_edge       = 0;

  function automatic int buffer_of(input string channel, input logic [39:0] address);
    longint offset;
    longint pitch;
    int     line;
    pitch  = longint'(buf_lines) * 8192;
    offset = longint'({24'h0, address}) - longint'({24'h0, RING_BASE});
    if (address[12:0] != 13'h1000) return -1;
    if (offset < 0 || offset >= 32 * pitch) begin
      miss($sformatf("%s: line header at %h lies outside camera %0d's ring", channel, address,
                     camera));
      return -1;
    end
    line = int'((offset % pitch) / 8192);
    if (line != 0)
      miss($sformatf("%s: header of line %0d at %h, every frame has one line", channel, line,
                     address));
    return int'(offset / pitch);
  endfunction

  always @(posedge clk_core) begin
    int buffer;
    core_edges++;
    if (rst_core_n && m_axi_bvalid && m_axi_bready && m_axi_bid == 4'(camera))
      b_edge = core_edges;
    if (rst_core_n && m_axi_awvalid && m_axi_awready && race_pending &&
        m_axi_awid == 4'(camera)) begin
      race_pending = 0;
      buffer = int'((longint'({24'h0, m_axi_awaddr}) - longint'({24'h0, RING_BASE})) /
                    (longint'(buf_lines) * 8192));
      if (buffer inside {race_choices}) begin
        ring_ptr[camera]         = buffer;
        frame_buffer[race_frame] = buffer;
        race_claimed.push_back(buffer);
      end
      else
        miss($sformatf("AW: raced frame written to buffer %0d, allowed are%s", buffer,
                       list_of(race_choices)));
    end
    if (rst_core_n && m_axi_awvalid && m_axi_awready) begin
      buffer = buffer_of("AW", m_axi_awaddr);
      if (buffer >= 0) written_buffers.push_back(buffer);
      if (held_frame >= 0 && !fr_complete[held_frame] && m_axi_awid == 4'(camera) &&
          m_axi_awaddr >= RING_BASE && m_axi_awaddr < RING_BASE + 40'(buf_lines * 8192))
        miss($sformatf("AW: write at %h into buffer 0 while the held frame is capturing",
                       m_axi_awaddr));
    end
    if (rst_core_n && m_axi_arvalid && m_axi_arready) begin
      buffer = buffer_of("AR", m_axi_araddr);
      if (buffer >= 0) read_buffers.push_back(buffer);
    end
  end

  // Frames on link_tx, each named by the camera frame that its line WC gives
  int replayed_frames  [$];
  int replayed_numbers [$];
  bit in_frame    = 0;
  bit line_open   = 0;
  int frame_lines = 0;
  int line_frame  = -1;
  int fs_number   = 0;
  int next_number = 1;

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
        frame_lines = 0;
        line_frame  = -1;
      end
      DT_LS: begin
        if (!in_frame || line_open)
          miss($sformatf("link: LS %0d outside a frame or inside a line", wc));
        line_open = 1;
      end
      DT_LE: begin
        if (!line_open) miss($sformatf("link: LE %0d without its LS", wc));
        line_open = 0;
        frame_lines++;
        if (wc != frame_lines) miss($sformatf("link: LE carries line number %0d, expected %0d", wc,
                                              frame_lines));
      end
      DT_FE: begin
        if (!in_frame || line_open)
          miss($sformatf("link: FE %0d outside a frame or inside a line", wc));
        if (wc != fs_number)
          miss($sformatf("link: FE carries %0d, its FS carried %0d", wc, fs_number));
        if (frame_lines != 1)
          miss($sformatf("link: frame number %0d has %0d lines, every frame has one", fs_number,
                         frame_lines));
        replayed_frames.push_back(line_frame);
        replayed_numbers.push_back(fs_number);
        in_frame = 0;
      end
      default: begin
        if (dt < 6'h10) begin
          miss($sformatf("link: unexpected short packet DT %h", dt));
          return;
        end
        if (!line_open) miss($sformatf("link: long packet WC %0d outside LS and LE", wc));
        line_frame = frame_of_wc(wc);
        if (line_frame < 0)
          miss($sformatf("link: line of DT %h WC %0d belongs to no camera frame", dt, wc));
      end
    endcase
  endfunction

  always @(posedge clk_link) begin
    link_edges++;
    if (link_tx_valid && link_tx_ready && link_tx_sot && rst_link_n && rst_core_n)
      take_tx_header(link_tx_data[31:0]);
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
      C_CRC:      return "CRC_ERRORS";
      default:    return $sformatf("counter %0d", index);
    endcase
  endfunction

  task automatic expect_counter(input int index, input int wanted, input string phase,
                                output logic [31:0] value);
    read_register(cam_addr(camera, R_CNT0 + index), value);
    if (value != 32'(wanted))
      miss($sformatf("%s: %s reads %0d, expected %0d", phase, counter_name(index), value, wanted));
  endtask

  task automatic expect_no_error(input string phase);
    logic [31:0] value;
    read_register(A_ERR, value);
    if (value != 32'h0) miss($sformatf("%s: ERR_CODE reads %h, expected 0", phase, value));
  endtask

  // The counter is read until it shows the value, within COUNTER_LIMIT
  task automatic poll_counter(input int index, input int wanted, input string phase);
    logic [31:0] value;
    longint deadline;
    deadline = core_edges + COUNTER_LIMIT;
    read_register(cam_addr(camera, R_CNT0 + index), value);
    while (value != 32'(wanted) && core_edges < deadline) begin
      core_cycles(POLL_CYCLES);
      read_register(cam_addr(camera, R_CNT0 + index), value);
    end
    if (value != 32'(wanted))
      miss($sformatf("%s: %s reads %0d after %0d core cycles, expected %0d", phase,
                     counter_name(index), value, COUNTER_LIMIT, wanted));
  endtask

  task automatic configure(input int lines, input int count, input longint frame_time);
    buf_lines = lines;
    write_register(cam_addr(camera, R_RING_LO), RING_BASE[31:0]);
    write_register(cam_addr(camera, R_RING_HI), {24'h0, RING_BASE[39:32]});
    write_register(cam_addr(camera, R_LINES), 32'(lines));
    write_register(cam_addr(camera, R_COUNT), 32'(count));
    write_register(cam_addr(camera, R_LTIME), 32'(LINE_TIME));
    write_register(cam_addr(camera, R_FTIME), 32'(frame_time));
    write_register(cam_addr(camera, R_CFG), CFG_VALUE);
    expect_no_error("configuration");
  endtask

  // ==========================================================================
  // Replay control
  // ==========================================================================

  task automatic start_replay();
    write_register(cam_addr(camera, R_CMD), {26'h0, CMD_START});
  endtask

  task automatic stop_replay(input string phase);
    logic [31:0] value;
    longint deadline;
    write_register(cam_addr(camera, R_CMD), {26'h0, CMD_STOP});
    deadline = core_edges + REGWEN_LIMIT;
    read_register(cam_addr(camera, R_REGWEN), value);
    while (value != 32'h1 && core_edges < deadline) begin
      core_cycles(POLL_CYCLES);
      read_register(cam_addr(camera, R_REGWEN), value);
    end
    if (value != 32'h1)
      miss($sformatf("%s: REGWEN reads %h %0d core cycles after STOP", phase, value, REGWEN_LIMIT));
    m_replaying[camera] = 0;
  endtask

  // The reference model wraps its capture pointer only when a frame
  // completes, so a pointer left beyond the new BUF_COUNT is brought to
  // buffer 0 here, where the next claim must go.
  task automatic set_count(input int count, input string phase);
    logic [31:0] value;
    write_register(cam_addr(camera, R_COUNT), 32'(count));
    read_register(cam_addr(camera, R_COUNT), value);
    if (value != 32'(count))
      miss($sformatf("%s: BUF_COUNT reads %0d after %0d was written", phase, value, count));
    expect_no_error(phase);
    if (ring_ptr[camera] >= count) ring_ptr[camera] = 0;
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  function automatic void push_frame(input longint fs_edge, input int buffer, input bit crc_error);
    int wc;
    wc = FIRST_WC + WC_STEP * frame_wc.size();
    frame_wc.push_back(wc);
    frame_buffer.push_back(buffer);
    model::cam_wait_edge(camera, fs_edge);
    model::fb_begin();
    model::fb_line(LINE_DT, wc);
    fb_crc_bad[0] = crc_error;
    void'(model::fb_send(camera, 2'd0, (buffer < 0) ? EXP_DROP : EXP_CAPTURE));
  endfunction

  task automatic wait_camera();
    while (cam_q[camera].size() != 0) @(negedge clk_core);
    core_cycles(100);
  endtask

  // One frame for each listed buffer, the FS spacing stepping through the
  // given range
  task automatic send_frames(input int buffers [$], input int spacing_min, input int spacing_max);
    longint fs_edge;
    int     spacing;
    fs_edge = core_edges + FRAME_LEAD;
    foreach (buffers[i]) begin
      push_frame(fs_edge, buffers[i], 0);
      spacing = spacing_min + (spacing_max - spacing_min) * (i % 3) / 2;
      fs_edge += longint'(spacing);
    end
    wait_camera();
  endtask

  // Its line has a CRC error, so the frame is dropped at capture and
  // writes nothing
  task automatic send_dropped_frame();
    push_frame(core_edges + FRAME_LEAD, -1, 1);
    wait_camera();
  endtask

  // A good frame that the design must refuse at its FS
  task automatic send_refused_frame();
    push_frame(core_edges + FRAME_LEAD, -1, 0);
    wait_camera();
  endtask

  // Both write responses of the frame are held from its FS for HOLD_CYCLES.
  // The payload burst's response is held, and the header's waits behind it,
  // because responses of one ID return in order.
  task automatic send_held_frame(input int buffer);
    longint fs_edge;
    int     headers;
    fs_edge = core_edges + FRAME_LEAD;
    u_mem.bhold_addr[camera]  = longint'({24'h0, RING_BASE}) + longint'(buffer * buf_lines) * 8192;
    u_mem.bhold_cycle[camera] = u_mem.cycle + FRAME_LEAD + HOLD_CYCLES;
    headers = written_buffers.size();
    push_frame(fs_edge, buffer, 0);
    held_frame = frame_used - 1;
    wait_camera();
    while (written_buffers.size() == headers && core_edges < fs_edge + HOLD_CYCLES)
      @(negedge clk_core);
    if (written_buffers.size() == headers)
      miss($sformatf("bench: no line header written for the held frame in %0d core cycles",
                     HOLD_CYCLES));
  endtask

  task automatic expect_held(input string phase);
    if (fr_complete[held_frame])
      miss($sformatf("bench: %s, the held frame's write responses have already returned", phase));
  endtask

  // Frames already sent by the camera must reach link_tx within a few
  // frame times
  task automatic wait_replayed(input int count, input longint frame_time, input string phase);
    int     pending;
    longint limit;
    longint deadline;
    pending = count - int'(replayed_frames.size()) + 2;
    limit = longint'(pending) * frame_time + 1000;
    deadline = core_edges + limit;
    while (replayed_frames.size() < count && core_edges < deadline) @(negedge clk_core);
    if (replayed_frames.size() < count)
      miss($sformatf("%s: %0d of %0d frames on link_tx after %0d more core cycles, line headers read from buffers%s",
                     phase, replayed_frames.size(), count, limit, list_of(read_buffers)));
  endtask

  // ==========================================================================
  // Outcome
  // ==========================================================================

  logic [31:0] cap_drops    = '1;
  logic [31:0] replay_drops = '1;

  task automatic compare(input string what, input int seen [$], input int wanted [$],
                         input string order);
    int i;
    i = first_difference(seen, wanted);
    if (i < 0) return;
    if (i >= seen.size())
      miss($sformatf("%s%s, expected%s%s: entry %0d missing", what, list_of(seen),
                     list_of(wanted), order, i));
    else if (i >= wanted.size())
      miss($sformatf("%s%s, expected%s%s: entry %0d is extra", what, list_of(seen),
                     list_of(wanted), order, i));
    else
      miss($sformatf("%s%s, expected%s%s: entry %0d is %0d where %0d was due", what,
                     list_of(seen), list_of(wanted), order, i, seen[i], wanted[i]));
  endtask

  // Replay reads the kept frames' buffers in capture order. One more frame
  // time passes first, in which no further frame may start.
  task automatic judge(input int cap_drop_count, input int crc_count, input longint frame_time);
    int          kept_buffers [$];
    int          kept_frames  [$];
    logic [31:0] value;
    core_cycles(frame_time + 400);
    foreach (frame_buffer[i]) begin
      if (frame_buffer[i] < 0) continue;
      kept_buffers.push_back(frame_buffer[i]);
      kept_frames.push_back(i);
    end
    compare("AW: line headers written to buffers", written_buffers, kept_buffers, "");
    compare("AR: line headers read from buffers", read_buffers, kept_buffers,
            " in capture order");
    compare("link: camera frames replayed in the order", replayed_frames, kept_frames, "");
    expect_counter(C_CAPTURED, kept_frames.size(), "end", value);
    expect_counter(C_CAPDROP, cap_drop_count, "end", cap_drops);
    expect_counter(C_SENT, kept_frames.size(), "end", value);
    expect_counter(C_RDROP, 0, "end", replay_drops);
    expect_counter(C_CRC, crc_count, "end", value);
    expect_no_error("end");
    model::check_capture_outcomes("end");
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Both pointers stand at buffer 5 when BUF_COUNT falls to 2
  task automatic run_shrink();
    configure(2, 8, SHORT_FRAME_TIME);
    start_replay();
    send_frames('{0, 1, 2, 3, 4}, CLOSE_MIN, CLOSE_MAX);
    wait_replayed(5, SHORT_FRAME_TIME, "five frames at BUF_COUNT 8");
    stop_replay("after five frames");
    set_count(2, "BUF_COUNT 8 to 2");
    start_replay();
    send_frames('{0, 1, 0, 1, 0, 1}, SPREAD_MIN, SPREAD_MAX);
    wait_replayed(11, SHORT_FRAME_TIME, "six frames at BUF_COUNT 2");
    judge(0, 0, SHORT_FRAME_TIME);
  endtask

  // Three frames wait in buffers 2, 0 and 1 when BUF_COUNT rises to 8. The
  // first new frame reuses buffer 2, so it follows that buffer's replay.
  task automatic run_stored();
    configure(4, 3, LONG_FRAME_TIME);
    start_replay();
    send_frames('{0, 1}, SPREAD_MIN, SPREAD_MAX);
    wait_replayed(2, LONG_FRAME_TIME, "two frames at BUF_COUNT 3");
    stop_replay("after two frames");
    send_frames('{2, 0, 1}, CLOSE_MIN, CLOSE_MAX);
    poll_counter(C_CAPTURED, 5, "three frames stored while replay is stopped");
    set_count(8, "BUF_COUNT 3 to 8");
    start_replay();
    wait_replayed(3, LONG_FRAME_TIME, "first stored frame at BUF_COUNT 8");
    send_frames('{2, 3, 4, 5}, SPREAD_MIN, SPREAD_MAX);
    wait_replayed(9, LONG_FRAME_TIME, "stored and new frames at BUF_COUNT 8");
    judge(0, 0, LONG_FRAME_TIME);
  endtask

  // The dropped frame claims buffer 0 and keeps the capture pointer there
  task automatic run_drop();
    configure(2, 8, SHORT_FRAME_TIME);
    start_replay();
    send_frames('{0, 1, 2, 3, 4}, CLOSE_MIN, CLOSE_MAX);
    wait_replayed(5, SHORT_FRAME_TIME, "five frames at BUF_COUNT 8");
    stop_replay("after five frames");
    set_count(2, "BUF_COUNT 8 to 2");
    start_replay();
    send_dropped_frame();
    poll_counter(C_CAPDROP, 1, "frame with a CRC error at BUF_COUNT 2");
    stop_replay("after the dropped frame");
    set_count(8, "BUF_COUNT 2 to 8");
    start_replay();
    send_frames('{0, 1, 2, 3}, SPREAD_MIN, SPREAD_MAX);
    wait_replayed(9, SHORT_FRAME_TIME, "four frames at BUF_COUNT 8");
    judge(1, 1, SHORT_FRAME_TIME);
  endtask

  // Frames in buffers 3 and 4 lie beyond the new BUF_COUNT of 2
  task automatic run_shrink_stored();
    configure(2, 8, SHORT_FRAME_TIME);
    start_replay();
    send_frames('{0, 1, 2}, CLOSE_MIN, CLOSE_MAX);
    wait_replayed(3, SHORT_FRAME_TIME, "three frames at BUF_COUNT 8");
    stop_replay("after three frames");
    send_frames('{3, 4}, CLOSE_MIN, CLOSE_MAX);
    poll_counter(C_CAPTURED, 5, "two frames stored at BUF_COUNT 8");
    set_count(2, "BUF_COUNT 8 to 2");
    send_frames('{0, 1}, CLOSE_MIN, CLOSE_MAX);
    poll_counter(C_CAPTURED, 7, "two frames stored at BUF_COUNT 2");
    start_replay();
    wait_replayed(7, SHORT_FRAME_TIME, "four stored frames at BUF_COUNT 2");
    send_frames('{0, 1}, SPREAD_MIN, SPREAD_MAX);
    wait_replayed(9, SHORT_FRAME_TIME, "two new frames at BUF_COUNT 2");
    judge(0, 0, SHORT_FRAME_TIME);
  endtask

  // Frame B's write responses are held over a BUF_COUNT write to 1 and the
  // FS of frame C. C's claim is answered only after B's last response, so B
  // completes in buffer 1 and C goes to buffer 0 of the one-buffer ring.
  task automatic run_hold();
    configure(2, 4, SHORT_FRAME_TIME);
    start_replay();
    send_frames('{0}, CLOSE_MIN, CLOSE_MAX);
    wait_replayed(1, SHORT_FRAME_TIME, "frame A at BUF_COUNT 4");
    stop_replay("after frame A");
    send_held_frame(1);
    set_count(1, "BUF_COUNT 4 to 1 with responses held");
    expect_held("after the BUF_COUNT write");
    send_frames('{0}, CLOSE_MIN, CLOSE_MAX);
    expect_held("after frame C");
    poll_counter(C_CAPTURED, 3, "frames B and C after the responses return");
    expect_counter(C_CAPDROP, 0, "frames B and C", cap_drops);
    start_replay();
    wait_replayed(3, SHORT_FRAME_TIME, "frames B and C at BUF_COUNT 1");
    send_frames('{0, 0, 0}, SPREAD_MIN, SPREAD_MAX);
    wait_replayed(6, SHORT_FRAME_TIME, "three new frames at BUF_COUNT 1");
    judge(0, 0, SHORT_FRAME_TIME);
  endtask

  // Frame B finds buffer 0 still holding frame A and is refused, which
  // moves no pointer, so frame C goes to buffer 1 once BUF_COUNT is 2
  task automatic run_refused();
    configure(2, 4, SHORT_FRAME_TIME);
    send_frames('{0}, CLOSE_MIN, CLOSE_MAX);
    poll_counter(C_CAPTURED, 1, "frame A stored at BUF_COUNT 4");
    set_count(1, "BUF_COUNT 4 to 1");
    send_refused_frame();
    poll_counter(C_CAPDROP, 1, "frame B at BUF_COUNT 1");
    set_count(2, "BUF_COUNT 1 to 2");

    // The refused claim left the capture pointer at buffer 1, inside the
    // ring again, where the write of 1 had moved the model's pointer to 0
    ring_ptr[camera] = 1;

    send_frames('{1}, CLOSE_MIN, CLOSE_MAX);
    poll_counter(C_CAPTURED, 2, "frame C at BUF_COUNT 2");
    start_replay();
    wait_replayed(2, SHORT_FRAME_TIME, "stored frames A and C");
    send_frames('{0, 1, 0, 1}, SPREAD_MIN, SPREAD_MAX);
    wait_replayed(6, SHORT_FRAME_TIME, "four new frames at BUF_COUNT 2");
    judge(1, 0, SHORT_FRAME_TIME);
  endtask

  // The capture pointer is brought to the target at BUF_COUNT 4, and the
  // ring is left empty with replay stopped
  task automatic move_pointer(input int target, input string phase);
    int buffers [$];
    int sent;
    sent = replayed_frames.size();
    for (int b = ring_ptr[camera]; b != target; b = (b + 1) % 4) buffers.push_back(b);
    if (buffers.size() == 0) return;
    send_frames(buffers, CLOSE_MIN, CLOSE_MAX);
    start_replay();
    wait_replayed(sent + buffers.size(), SHORT_FRAME_TIME, phase);
    stop_replay(phase);
  endtask

  // A BUF_COUNT write of 4 to 2 meets the claim of a frame at buffer 2,
  // which goes to buffer 2 by the old count or to buffer 0 by the new one.
  // The reference model takes the write only once the raced frame has
  // completed, so that it still accepts buffer 2, and the ring pointer is
  // then stepped by the wrap rule at the new count.
  task automatic race_claim(input longint offset);
    string  phase;
    int     sent;
    int     frame;
    longint start;
    phase = $sformatf("claim race at FS offset %0d", offset);
    move_pointer(2, phase);
    sent  = replayed_frames.size();
    start = core_edges;
    race_choices = '{2, 0};
    race_frame   = frame_wc.size();
    race_pending = 1;
    push_frame(start + FRAME_LEAD + offset, 2, 0);
    frame = frame_used - 1;
    to_core_edge(start + RACE_WRITE_AT);
    model::push_write(cam_addr(camera, R_COUNT), 32'd2);
    wait_rx_idle();
    wait_camera();
    while (!fr_complete[frame] && core_edges < start + COUNTER_LIMIT) @(negedge clk_core);
    if (race_pending || !fr_complete[frame])
      miss($sformatf("%s: the raced frame was not written", phase));
    race_pending = 0;
    model::reg_write(cam_addr(camera, R_COUNT), 32'd2);
    ring_ptr[camera] = (frame_buffer[race_frame] + 1 >= 2) ? 0 : frame_buffer[race_frame] + 1;
    start_replay();
    wait_replayed(sent + 1, SHORT_FRAME_TIME, phase);
    stop_replay(phase);
    set_count(4, phase);
  endtask

  // A BUF_COUNT write of 4 to 2 meets the last write response of the frame
  // in buffer 1, which steps the capture pointer to 2 by the old count or to
  // 0 by the new one. The next frame goes to buffer 0 either way, and replay
  // stays in capture order.
  task automatic race_done(input longint offset, inout int response_after [$]);
    string  phase;
    int     sent;
    int     frame;
    longint start;
    longint write_edge;
    phase = $sformatf("response race at hold offset %0d", offset);
    move_pointer(1, phase);
    sent  = replayed_frames.size();
    start = core_edges;
    u_mem.bhold_addr[camera]  = longint'({24'h0, RING_BASE}) + longint'(buf_lines) * 8192;
    u_mem.bhold_cycle[camera] = u_mem.cycle + FRAME_LEAD + offset;
    push_frame(start + FRAME_LEAD, 1, 0);
    frame = frame_used - 1;
    to_core_edge(start + RACE_WRITE_AT);
    write_register(cam_addr(camera, R_COUNT), 32'd2);
    write_edge = core_edges;
    wait_camera();
    while (!fr_complete[frame] && core_edges < start + COUNTER_LIMIT) @(negedge clk_core);
    if (!fr_complete[frame]) miss($sformatf("%s: the held frame never completed", phase));
    response_after.push_back(int'(b_edge - write_edge));
    race_choices = '{0};
    race_frame   = frame_wc.size();
    race_pending = 1;
    send_frames('{0}, CLOSE_MIN, CLOSE_MAX);
    if (race_pending) miss($sformatf("%s: the next frame wrote nothing", phase));
    race_pending = 0;
    start_replay();
    wait_replayed(sent + 2, SHORT_FRAME_TIME, phase);
    stop_replay(phase);
    set_count(4, phase);
  endtask

  // Both sweeps, one offset per step, and the claim sweep must see both
  // outcomes
  task automatic run_race();
    int response_after [$];
    configure(2, 4, SHORT_FRAME_TIME);
    for (int i = 0; i < RACE_STEPS; i++)
      race_claim(RACE_FS_FIRST + longint'(i * RACE_FS_STRIDE));
    if (!(2 inside {race_claimed}) || !(0 inside {race_claimed}))
      miss($sformatf("claim race: raced frames went to buffers%s, both 2 and 0 are due",
                     list_of(race_claimed)));
    for (int i = 0; i < RACE_STEPS; i++)
      race_done(RACE_HOLD_FIRST + longint'(i * RACE_HOLD_STRIDE), response_after);
    $display("ring count: race, raced frames in buffers%s, last responses at%s core cycles from the write",
             list_of(race_claimed), list_of(response_after));
    judge(0, 0, SHORT_FRAME_TIME);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    int numbers_low;
    int numbers_high;
    numbers_low  = (replayed_numbers.size() != 0) ? replayed_numbers[0] : 0;
    numbers_high = (replayed_numbers.size() != 0) ? replayed_numbers[$] : 0;
    $display("ring count: case %s, written to buffers%s, read from buffers%s, %0d frames replayed as numbers %0d to %0d, CAP_DROPS %0d, REPLAY_DROPS %0d, %0d misses, %0d scoreboard failures",
             test_case, list_of(written_buffers), list_of(read_buffers), replayed_frames.size(),
             numbers_low, numbers_high, $signed(cap_drops), $signed(replay_drops), misses, errors);
    if (misses == 0 && errors == 0 && reached_end) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "ring count test failed");
    end
  endtask

  initial begin
    model::sb_init();
    #1;
    power_on();
    case (test_case)
      "shrink":        run_shrink();
      "stored":        run_stored();
      "drop":          run_drop();
      "shrink_stored": run_shrink_stored();
      "hold":          run_hold();
      "hold_camera2": begin
        camera = 2;
        run_hold();
      end
      "refused":       run_refused();
      "race":          run_race();
      default:         miss($sformatf("bench: unknown case %s", test_case));
    endcase
    reached_end = 1;
    finish_run();
  end

  initial begin
    #1;
    #((test_case == "race") ? RACE_LIMIT_NS : LIMIT_NS);
    miss($sformatf("watchdog: still running after %0.0f ns", LIMIT_NS));
    finish_run();
  end

endmodule
