// ----------------------------------------------------------------------------
// csb_capture_queue_tb.sv : capture line queue under write backlog and ring shrink
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module csb_capture_queue_tb;

  import csb_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Frame memory layout
  localparam logic [39:0] RING_FIRST = 40'h10_0000_0000;
  localparam logic [39:0] RING_SPAN  = 40'h00_0100_0000;
  localparam int          BUF_LINES  = 64;
  localparam int          BUF_COUNT  = 32;
  localparam int          LINE_TIME  = 64;

  // Backlog case, times in core edges from the start of a pulse. The test line
  // fills two line-store words, and the second one completes with the CRC.
  localparam int     SOURCE_LINES = 2;
  localparam int     SOURCE_WC    = 4096;
  localparam int     SOURCE_PCT   = 50;
  localparam int     IDLE_FRAME   = 32'h00FF_FFFF;
  localparam int     PULSES       = 16;
  localparam int     DROPPED_WC   = 280;
  localparam int     DISTURB_WC   = 520;
  localparam int     TEST_WC      = 18;
  localparam longint READ_FROM    = 8;
  localparam longint READ_UNTIL   = 100;
  localparam longint SETTLE       = 120;

  // Shrink case
  localparam int     SHRINK_FRAME = 300;
  localparam int     SHRINK_WC    = 64;
  localparam int     HELD_LINES   = 6;
  localparam longint CLAIM_MARGIN = 100;
  localparam longint HOLD_MARGIN  = 200;

  // Bench limits
  localparam longint  WRITE_LIMIT  = 10000;
  localparam longint  REPLAY_LIMIT = 5000;
  localparam realtime LIMIT_NS     = 60_000.0;

  // ==========================================================================
  // Clocks and plusargs
  // ==========================================================================

  real    period_ns   = 0.938;
  string  test_case   = "backlog";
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
  // Camera and link drivers
  // ==========================================================================

  csb_cam_driver u_cam0 (.clk(clk_core), .camera(0), .seed(1), .data(cam_data[0]),
                         .valid(cam_valid[0]), .sot(cam_sot[0]), .err(cam_err[0]));
  csb_cam_driver u_cam1 (.clk(clk_core), .camera(1), .seed(1), .data(cam_data[1]),
                         .valid(cam_valid[1]), .sot(cam_sot[1]), .err(cam_err[1]));
  csb_cam_driver u_cam2 (.clk(clk_core), .camera(2), .seed(1), .data(cam_data[2]),
                         .valid(cam_valid[2]), .sot(cam_sot[2]), .err(cam_err[2]));
  csb_cam_driver u_cam3 (.clk(clk_core), .camera(3), .seed(1), .data(cam_data[3]),
                         .valid(cam_valid[3]), .sot(cam_sot[3]), .err(cam_err[3]));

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
    if (misses <= 40) $display("capture queue MISS %0.1f ns: %s", $realtime, text);
    if (misses == 41) $display("capture queue MISS: further misses not printed");
  endfunction

  // ==========================================================================
  // Expected lines
  // ==========================================================================

  typedef struct packed {
    logic [31:0] seed;
    logic [15:0] wc;
    logic [5:0]  dt;
    logic [1:0]  vc;
    logic [15:0] crc;
  } line_record_t;

  // Keyed by camera, buffer and line number
  line_record_t expected     [int];
  bit           payload_seen [int];
  bit           header_seen  [int];
  int           lines_due  = 0;
  int           lines_done = 0;

  function automatic int line_key(input int c, input int b, input int k);
    return (c << 16) | (b << 8) | k;
  endfunction

  function automatic logic [39:0] ring_of(input int c);
    return RING_FIRST + 40'(c) * RING_SPAN;
  endfunction

  function automatic void expect_line(input int c, input int b, input int k,
                                      input line_record_t line);
    int key;
    key = line_key(c, b, k);
    expected[key]     = line;
    payload_seen[key] = (line.wc == 0);
    header_seen[key]  = 0;
    lines_due++;
  endfunction

  function automatic void forget_lines();
    expected.delete();
    payload_seen.delete();
    header_seen.delete();
    lines_due  = 0;
    lines_done = 0;
  endfunction

  // ==========================================================================
  // Camera packets
  // ==========================================================================

  int seed_count = 1;

  function automatic line_record_t new_line(input int c, input int wc, input bit bad_crc = 0);
    line_record_t line;
    line.seed = 32'(seed_count) * 32'h2545_F491 + 32'(c);
    line.wc   = 16'(wc);
    line.dt   = 6'h2B;
    line.vc   = 2'(c);
    line.crc  = payload_crc(line.seed, wc) ^ (bad_crc ? 16'h5A3C : 16'h0000);
    seed_count++;
    return line;
  endfunction

  function automatic void push_short(input int c, input logic [5:0] dt, input int number);
    model::push_word(c, make_header(2'(c), dt, 16'(number)), 1, 0, 0, 0, 0);
  endfunction

  function automatic void push_long(input int c, input line_record_t line);
    logic [7:0] bytes [$];
    model::push_word(c, make_header(line.vc, line.dt, line.wc), 1, 0, 0, 0, 0);
    for (int n = 0; n < int'(line.wc); n++) bytes.push_back(pay_byte(line.seed, n));
    bytes.push_back(line.crc[7:0]);
    bytes.push_back(line.crc[15:8]);
    while (bytes.size() % 4 != 0) bytes.push_back(8'h00);
    for (int i = 0; i < bytes.size() / 4; i++)
      model::push_word(c, {bytes[4*i+3], bytes[4*i+2], bytes[4*i+1], bytes[4*i]}, 0, 0, 0, 0, 0);
  endfunction

  // Frame of good lines, all expected in buffer b
  function automatic void push_frame(input int c, input int b, input int number, input int lines,
                                     input int wc);
    push_short(c, DT_FS, number);
    for (int k = 0; k < lines; k++) begin
      line_record_t line;
      line = new_line(c, wc);
      expect_line(c, b, k, line);
      push_long(c, line);
    end
    push_short(c, DT_FE, number);
  endfunction

  // ==========================================================================
  // Link transmit receiver
  // ==========================================================================

  logic         sink_ready = 1'b0;
  logic [127:0] packet [$];
  int           packet_beats = 0;
  int           fe_seen [4] = '{0, 0, 0, 0};

  assign link_tx_ready = sink_ready;

  function automatic void take_packet();
    if (packet[0][5:0] == DT_CFG) begin
      resp_addr.push_back(packet[1][15:0]);
      resp_data.push_back(packet[1][47:16]);
    end
    else if (packet[0][5:0] == DT_FE) fe_seen[packet[0][7:6]]++;
  endfunction

  always @(posedge clk_link) begin
    if (!rst_link_n || !rst_core_n) begin
      packet.delete();
      sink_ready <= 1'b0;
    end
    else begin
      if (link_tx_valid && sink_ready) begin
        if (link_tx_sot) begin
          packet.delete();
          packet_beats = (link_tx_data[5:0] < 6'h10) ? 1 : 2 + (int'(link_tx_data[23:8]) + 15) / 16;
        end
        packet.push_back(link_tx_data);
        if (packet.size() == packet_beats) begin
          take_packet();
          packet.delete();
        end
      end
      sink_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Frame memory
  // ==========================================================================

  localparam int B_LATENCY = 6;
  localparam int R_LATENCY = 4;

  bit           write_hold   = 0;
  bit           read_hold    = 0;
  longint       memory_cycle = 0;
  logic [255:0] memory [longint];

  logic         aw_ready_q = 1'b0;
  logic         w_ready_q  = 1'b0;
  logic         ar_ready_q = 1'b0;
  logic         b_valid_q  = 1'b0;
  logic         r_valid_q  = 1'b0;
  logic [3:0]   b_id_out;
  logic [3:0]   r_id_out;
  logic [255:0] r_data_out;
  logic         r_last_out;

  logic [3:0]   aw_id_q   [$];
  logic [39:0]  aw_addr_q [$];
  logic [7:0]   aw_len_q  [$];
  logic [255:0] w_data_q  [$];
  logic [31:0]  w_strb_q  [$];
  logic         w_last_q  [$];
  int           w_bursts    = 0;
  int           writes_open = 0;
  logic [3:0]   b_id_q    [$];
  longint       b_time_q  [$];
  logic [3:0]   ar_id_q   [$];
  logic [39:0]  ar_addr_q [$];
  logic [7:0]   ar_len_q  [$];
  longint       ar_time_q [$];
  int           r_beat = 0;

  assign m_axi_awready = aw_ready_q;
  assign m_axi_wready  = w_ready_q;
  assign m_axi_arready = ar_ready_q;
  assign m_axi_bvalid  = b_valid_q;
  assign m_axi_bid     = b_id_out;
  assign m_axi_bresp   = 2'b00;
  assign m_axi_rvalid  = r_valid_q;
  assign m_axi_rid     = r_id_out;
  assign m_axi_rdata   = r_data_out;
  assign m_axi_rresp   = 2'b00;
  assign m_axi_rlast   = r_last_out;

  // A burst against the good line that the camera sent for its place
  function automatic void check_burst(input int id, input logic [39:0] address, input int len);
    longint offset;
    int b;
    int k;
    int key;
    bit header;
    line_record_t line;
    string where;
    if (id > 3) begin
      miss($sformatf("AW: AWID %0d is not a camera", id));
      return;
    end
    offset = longint'({24'h0, address}) - longint'({24'h0, ring_of(id)});
    if (offset < 0 || offset >= longint'(BUF_COUNT) * BUF_LINES * 8192) begin
      miss($sformatf("AW camera %0d: address %h outside its ring", id, address));
      return;
    end
    b = int'(offset / (BUF_LINES * 8192));
    k = int'((offset % (BUF_LINES * 8192)) / 8192);
    header = (offset % 8192) == 4096;
    where = $sformatf("camera %0d buffer %0d line %0d", id, b, k);
    if (header) where = {where, " header"};
    else where = {where, " payload"};
    if (!header && offset % 8192 != 0) begin
      miss($sformatf("AW camera %0d: address %h is neither a line nor a line header", id, address));
      return;
    end
    key = line_key(id, b, k);
    if (!expected.exists(key)) begin
      miss($sformatf("AW %s: no good line of this camera belongs here", where));
      return;
    end
    line = expected[key];
    if (verbose) $display("%0.1f ns: AW %s", $realtime, where);

    // Line header
    if (header) begin
      if (header_seen[key]) miss($sformatf("AW %s: written twice", where));
      if (!payload_seen[key]) miss($sformatf("AW %s: written before its payload", where));
      header_seen[key] = 1;
      lines_done++;
      if (len != 0) miss($sformatf("AW %s: AWLEN %0d", where, len));
      if (w_data_q[0] != {200'h0, 16'(k), line.crc, line.vc, line.dt, line.wc})
        miss($sformatf("W %s: beat %h, expected WC %0d DT %h VC %0d CRC %h", where,
                       w_data_q[0][63:0], line.wc, line.dt, line.vc, line.crc));
      return;
    end

    // Payload
    if (payload_seen[key]) miss($sformatf("AW %s: written twice", where));
    payload_seen[key] = 1;
    if (len != (int'(line.wc) + 31) / 32 - 1) begin
      miss($sformatf("AW %s: AWLEN %0d for WC %0d", where, len, line.wc));
      return;
    end
    for (int i = 0; i <= len; i++) begin
      logic [31:0] strobe;
      int wrong;
      strobe = 32'hFFFF_FFFF;
      if (i == len && line.wc % 32 != 0) strobe = (32'h1 << (line.wc % 32)) - 1;
      if (w_strb_q[i] != strobe)
        miss($sformatf("W %s beat %0d: WSTRB %h, expected %h", where, i, w_strb_q[i], strobe));
      wrong = 0;
      for (int j = 0; j < 32; j++)
        if (32 * i + j < int'(line.wc) && w_data_q[i][8*j +: 8] != pay_byte(line.seed, 32 * i + j))
          wrong++;
      if (wrong != 0)
        miss($sformatf("W %s beat %0d: %0d bytes differ from the camera's", where, i, wrong));
    end
  endfunction

  function automatic void store_burst(input logic [39:0] address, input int len);
    for (int i = 0; i <= len; i++) begin
      longint index;
      logic [255:0] beat;
      index = longint'({24'h0, address} >> 5) + longint'(i);
      beat = memory.exists(index) ? memory[index] : '0;
      for (int j = 0; j < 32; j++) if (w_strb_q[i][j]) beat[8*j +: 8] = w_data_q[i][8*j +: 8];
      memory[index] = beat;
    end
  endfunction

  // W beats may come before their AW, so a burst completes once both are in
  function automatic void finish_bursts();
    while (aw_id_q.size() != 0 && w_bursts != 0) begin
      int n;
      n = 0;
      while (!w_last_q[n]) n++;
      if (n != int'(aw_len_q[0]))
        miss($sformatf("W: WLAST on beat %0d of a burst with AWLEN %0d", n, aw_len_q[0]));
      check_burst(int'(aw_id_q[0]), aw_addr_q[0], int'(aw_len_q[0]));
      store_burst(aw_addr_q[0], n);
      b_id_q.push_back(aw_id_q[0]);
      b_time_q.push_back(memory_cycle + longint'(B_LATENCY));
      void'(aw_id_q.pop_front());
      void'(aw_addr_q.pop_front());
      void'(aw_len_q.pop_front());
      for (int i = 0; i <= n; i++) begin
        void'(w_data_q.pop_front());
        void'(w_strb_q.pop_front());
        void'(w_last_q.pop_front());
      end
      w_bursts--;
    end
  endfunction

  always @(posedge clk_core) begin
    memory_cycle++;
    if (!rst_core_n) begin
      aw_id_q.delete();
      aw_addr_q.delete();
      aw_len_q.delete();
      w_data_q.delete();
      w_strb_q.delete();
      w_last_q.delete();
      b_id_q.delete();
      b_time_q.delete();
      ar_id_q.delete();
      ar_addr_q.delete();
      ar_len_q.delete();
      ar_time_q.delete();
      w_bursts    = 0;
      writes_open = 0;
      r_beat      = 0;
      aw_ready_q <= 1'b0;
      w_ready_q  <= 1'b0;
      ar_ready_q <= 1'b0;
      b_valid_q  <= 1'b0;
      r_valid_q  <= 1'b0;
    end
    else begin
      // Write address and data
      if (m_axi_awvalid && aw_ready_q) begin
        aw_id_q.push_back(m_axi_awid);
        aw_addr_q.push_back(m_axi_awaddr);
        aw_len_q.push_back(m_axi_awlen);
        writes_open++;
      end
      if (m_axi_wvalid && w_ready_q) begin
        w_data_q.push_back(m_axi_wdata);
        w_strb_q.push_back(m_axi_wstrb);
        w_last_q.push_back(m_axi_wlast);
        if (m_axi_wlast) w_bursts++;
      end
      finish_bursts();

      // Write responses in order
      if (b_valid_q && m_axi_bready) begin
        b_valid_q <= 1'b0;
        writes_open--;
      end
      if ((!b_valid_q || m_axi_bready) && b_id_q.size() != 0 && b_time_q[0] <= memory_cycle) begin
        b_id_out  <= b_id_q.pop_front();
        b_valid_q <= 1'b1;
        void'(b_time_q.pop_front());
      end

      // Read bursts in order, one beat per cycle unless held
      if (m_axi_arvalid && ar_ready_q) begin
        ar_id_q.push_back(m_axi_arid);
        ar_addr_q.push_back(m_axi_araddr);
        ar_len_q.push_back(m_axi_arlen);
        ar_time_q.push_back(memory_cycle + longint'(R_LATENCY));
      end
      if (r_valid_q && m_axi_rready) r_valid_q <= 1'b0;
      if ((!r_valid_q || m_axi_rready) && !read_hold && ar_id_q.size() != 0 &&
          ar_time_q[0] <= memory_cycle) begin
        longint index;
        index = longint'({24'h0, ar_addr_q[0]} >> 5) + longint'(r_beat);
        r_id_out   <= ar_id_q[0];
        r_data_out <= memory.exists(index) ? memory[index] : '0;
        r_last_out <= (r_beat == int'(ar_len_q[0]));
        r_valid_q  <= 1'b1;
        if (r_beat == int'(ar_len_q[0])) begin
          r_beat = 0;
          void'(ar_id_q.pop_front());
          void'(ar_addr_q.pop_front());
          void'(ar_len_q.pop_front());
          void'(ar_time_q.pop_front());
        end
        else r_beat++;
      end

      aw_ready_q <= !write_hold;
      w_ready_q  <= !write_hold;
      ar_ready_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Resets and waits
  // ==========================================================================

  task automatic to_core_edge(input longint edge_number);
    while (core_edges < edge_number) @(negedge clk_core);
  endtask

  task automatic core_cycles(input longint n);
    to_core_edge(core_edges + n);
  endtask

  // Both resets from power-on, then the core reset alone between passes
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    while (core_edges < 40 || link_edges < 8) @(negedge clk_link);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    core_cycles(40);
  endtask

  task automatic core_reset();
    longint core_from;
    longint link_from;
    core_from = core_edges;
    link_from = link_edges;
    rst_core_n = 1'b0;
    while (core_edges - core_from < 40 || link_edges - link_from < 8) @(negedge clk_link);
    rst_core_n = 1'b1;
    core_cycles(40);
    forget_lines();
  endtask

  task automatic wait_cameras();
    bit busy;
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int c = 0; c < 4; c++) if (cam_q[c].size() != 0) busy = 1;
      @(negedge clk_core);
    end
  endtask

  task automatic wait_written(input string what);
    longint deadline;
    deadline = core_edges + WRITE_LIMIT;
    while ((lines_done != lines_due || writes_open != 0 || b_valid_q) && core_edges < deadline)
      @(negedge clk_core);
    if (lines_done != lines_due) begin
      miss($sformatf("%s: %0d of %0d lines written after %0d cycles", what, lines_done, lines_due,
                     WRITE_LIMIT));
      finish_run();
    end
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
        finish_run();
      end
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    model::push_write(address, value);
    wait_rx_idle();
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
      finish_run();
    end
    value = resp_data.pop_front();
    if (resp_addr.pop_front() != address) miss($sformatf("bench: response is not for %h", address));
  endtask

  // Commands run in arrival order, so the read-back of the last CFG shows that
  // every camera is set up before the first FS
  task automatic setup_cameras(input int frame_time, input int buffers);
    logic [31:0] value;
    for (int c = 0; c < 4; c++) begin
      logic [39:0] base;
      base = ring_of(c);
      write_register(cam_addr(c, R_RING_LO), base[31:0]);
      write_register(cam_addr(c, R_RING_HI), {24'h0, base[39:32]});
      write_register(cam_addr(c, R_LINES), 32'(BUF_LINES));
      write_register(cam_addr(c, R_COUNT), 32'(buffers));
      write_register(cam_addr(c, R_LTIME), 32'(LINE_TIME));
      write_register(cam_addr(c, R_FTIME), 32'(frame_time));
      write_register(cam_addr(c, R_CFG), {27'h0, 2'(c), 2'(c), 1'b1});
    end
    read_register(cam_addr(3, R_CFG), value);
    if (value != 32'h1F) miss($sformatf("bench: camera 3 CFG reads %h", value));
  endtask

  task automatic command_all(input logic [5:0] code);
    for (int c = 0; c < 4; c++) write_register(cam_addr(c, R_CMD), {26'h0, code});
  endtask

  // ==========================================================================
  // Backlog case
  // ==========================================================================

  // The read-back path is the fifth line-store writer. Each channel prefetches
  // two long lines and never reaches its first due time, and the memory holds
  // read data outside each pulse, so that the prefetch lasts for every pulse.
  task automatic start_read_back();
    for (int c = 0; c < 4; c++) begin
      cam_pct[c] = SOURCE_PCT;
      push_frame(c, 0, 1, SOURCE_LINES, SOURCE_WC);
    end
    wait_cameras();
    wait_written("read-back frames");
    for (int c = 0; c < 4; c++) cam_pct[c] = 100;
    read_hold = 1;
    command_all(CMD_START);
    core_cycles(200);
  endtask

  // All five writers want the line store, so words of the victim's dropped line
  // still queue toward it when the next frame's claim is answered. The spill
  // mover must not read that frame's first line before its words are written.
  task automatic pulse(input int victim, input int number, input int buffer);
    longint start;
    start = core_edges + 20;
    for (int c = 0; c < 4; c++) model::cam_wait_edge(c, start);
    for (int c = 0; c < 4; c++) begin
      push_short(c, DT_FS, number);
      push_long(c, new_line(c, (c == victim) ? DROPPED_WC : DISTURB_WC, 1));
      push_short(c, DT_FE, number);
    end
    push_frame(victim, buffer, number + 1, 1, TEST_WC);

    // Read data only while the pulse runs
    to_core_edge(start + READ_FROM);
    read_hold = 0;
    to_core_edge(start + READ_UNTIL);
    read_hold = 1;
    wait_cameras();
    core_cycles(SETTLE);
  endtask

  task automatic run_backlog();
    setup_cameras(IDLE_FRAME, BUF_COUNT);
    start_read_back();
    for (int victim = 0; victim < 4; victim++) begin
      for (int p = 0; p < PULSES; p++) pulse(victim, 2 * p + 2, p + 1);
      $display("capture queue: case backlog, camera %0d, %0d pulses", victim, PULSES);
    end
    wait_written("pulse frames");
  endtask

  // ==========================================================================
  // Shrink case
  // ==========================================================================

  // Buffer 0 of every ring is filled, replayed and so freed again
  task automatic free_first_buffer(input int lines);
    logic [31:0] value;
    longint deadline;
    int fe_before [4];
    for (int c = 0; c < 4; c++) push_frame(c, 0, 1, lines, SHRINK_WC);
    wait_cameras();
    wait_written("first frames");
    for (int c = 0; c < 4; c++) fe_before[c] = fe_seen[c];
    command_all(CMD_START);
    deadline = core_edges + REPLAY_LIMIT;
    for (int c = 0; c < 4; c++) begin
      while (fe_seen[c] == fe_before[c] && core_edges < deadline) @(negedge clk_core);
      if (fe_seen[c] == fe_before[c]) begin
        miss($sformatf("shrink: channel %0d replayed no frame", c));
        finish_run();
      end
    end
    command_all(CMD_STOP);
    for (int c = 0; c < 4; c++) begin
      int n;
      n = 0;
      value = 32'h0;
      while (value[0] != 1'b1 && n < 50) begin
        read_register(cam_addr(c, R_REGWEN), value);
        n++;
      end
      if (value[0] != 1'b1) miss($sformatf("shrink: channel %0d still replaying after STOP", c));
    end
  endtask

  // The frame in buffer 1 keeps its lines queued while the memory holds the
  // write channel. Its ring is then cut to one buffer, so the next frame claims
  // the free buffer 0 at once, and the held lines must still go to buffer 1.
  task automatic shrink_pass(input int first_lines);
    setup_cameras(SHRINK_FRAME, 4);
    free_first_buffer(first_lines);

    write_hold = 1;
    for (int c = 0; c < 4; c++) push_frame(c, 1, 2, HELD_LINES, SHRINK_WC);
    wait_cameras();
    core_cycles(CLAIM_MARGIN);
    for (int c = 0; c < 4; c++) write_register(cam_addr(c, R_COUNT), 32'd1);
    core_cycles(CLAIM_MARGIN);

    // Frame without lines, whose end entry follows the held ones
    for (int c = 0; c < 4; c++) begin
      push_short(c, DT_FS, 3);
      push_short(c, DT_FE, 3);
    end
    wait_cameras();
    core_cycles(HOLD_MARGIN);
    write_hold = 0;
    wait_written("held frames");
    $display("capture queue: case shrink, %0d-line first frames, %0d of %0d lines written",
             first_lines, lines_done, lines_due);
  endtask

  // The second pass starts the held frame four descriptor entries later, so
  // that every entry holds a waiting line in one of the passes
  task automatic run_shrink();
    shrink_pass(1);
    core_reset();
    shrink_pass(5);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    $display("capture queue: case %s, %0d misses", test_case, misses);
    if (misses == 0 && reached_end) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "capture queue test failed");
    end
  endtask

  initial begin
    model::sb_init();
    #1;
    power_on();
    case (test_case)
      "backlog": run_backlog();
      "shrink":  run_shrink();
      default:   miss($sformatf("bench: unknown case %s", test_case));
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
