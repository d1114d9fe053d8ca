// ----------------------------------------------------------------------------
// csb_config_type_tb.sv : camera long packets of data type 0x39
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module csb_config_type_tb;

  import csb_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Frame memory layout
  localparam logic [39:0] RING_FIRST = 40'h10_0000_0000;
  localparam logic [39:0] RING_SPAN  = 40'h00_0100_0000;
  localparam int          BUF_LINES  = 16;
  localparam int          BUF_COUNT  = 4;

  // Replay timing, in core cycles
  localparam int LINE_TIME  = 200;
  localparam int FRAME_TIME = 1600;

  // Frames of each camera. Frame 0 is the control frame, and frames 1 and 2
  // carry one DT 0x39 packet each, the second one with a WC of its own.
  localparam int          FRAMES    = 3;
  localparam int          LINES     = 4;
  localparam int          LINE_WC   = 96;
  localparam int          OTHER_WC  = 40;
  localparam logic [5:0]  LINE_DT   = 6'h2B;
  localparam int          FRAME_GAP = 300;

  // Bench limits, in core cycles
  localparam longint  SETTLE_CYCLES = 64;
  localparam longint  WRITE_LIMIT   = 20_000;
  localparam longint  REPLAY_LIMIT  = FRAMES * FRAME_TIME + 2000;
  localparam realtime LIMIT_NS      = 100_000.0;

  // ==========================================================================
  // Clocks and plusargs
  // ==========================================================================

  real    period_ns   = 0.938;
  bit     reached_end = 0;
  longint core_edges  = 0;
  longint link_edges  = 0;

  logic clk_core   = 1'b0;
  logic clk_link   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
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
  // Misses and bench errors
  // ==========================================================================

  // Only the rule under test prints MISS lines. Everything else, the control
  // frame included, is a bench error, so that a broken bench is told apart.
  int misses       = 0;
  int bench_errors = 0;

  function automatic void config_miss(input string text);
    misses++;
    if (misses <= 40) $display("MISS config-type: %s", text);
  endfunction

  function automatic void bench_error(input string text);
    bench_errors++;
    if (bench_errors <= 40) $display("config type ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void report(input bit rule, input string text);
    if (rule) config_miss(text);
    else bench_error(text);
  endfunction

  // ==========================================================================
  // Camera packets
  // ==========================================================================

  typedef struct packed {
    logic [31:0] seed;
    logic [15:0] wc;
    logic [5:0]  dt;
    logic [1:0]  vc;
    logic [15:0] crc;
  } line_record_t;

  // Lines that the replay of each frame must carry, keyed by camera, frame
  // and line
  line_record_t expected_lines [int];
  int           expected_count [4][FRAMES];
  int           seed_count = 1;

  function automatic int line_key(input int c, input int f, input int k);
    return (c << 16) | (f << 8) | k;
  endfunction

  function automatic void expect_line(input int c, input int f, input line_record_t line);
    expected_lines[line_key(c, f, expected_count[c][f])] = line;
    expected_count[c][f]++;
  endfunction

  function automatic logic [1:0] input_vc(input int c);
    return 2'((c + 2) % 4);
  endfunction

  function automatic line_record_t new_line(input int c, input logic [5:0] dt, input int wc);
    line_record_t line;
    line.seed = 32'(seed_count) * 32'h2545_F491 + 32'(c);
    line.wc   = 16'(wc);
    line.dt   = dt;
    line.vc   = input_vc(c);
    line.crc  = payload_crc(line.seed, wc);
    seed_count++;
    return line;
  endfunction

  function automatic void push_short(input int c, input logic [5:0] dt, input int number);
    model::push_word(c, make_header(input_vc(c), dt, 16'(number)), 1, 0, 0, 0, 0);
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

  // The DT 0x39 packet goes alone, without LS and LE, ahead of line `place`.
  // A place of -1 leaves it out.
  function automatic void push_frame(input int c, input int f, input int place,
                                     input int reserved_wc);
    push_short(c, DT_FS, f + 1);
    for (int k = 0; k < LINES; k++) begin
      line_record_t line;
      line_record_t reserved;
      if (k == place) begin
        reserved = new_line(c, DT_CFG, reserved_wc);
        push_long(c, reserved);
      end
      line = new_line(c, LINE_DT, LINE_WC);
      expect_line(c, f, line);
      push_short(c, DT_LS, k + 1);
      push_long(c, line);
      push_short(c, DT_LE, k + 1);
    end
    push_short(c, DT_FE, f + 1);
    model::cam_gap(c, FRAME_GAP);
  endfunction

  // ==========================================================================
  // Link transmit receiver
  // ==========================================================================

  logic         sink_ready = 1'b0;
  logic [127:0] packet [$];
  int           packet_beats = 0;

  assign link_tx_ready = sink_ready;

  // Replay state of each output VC, which is the camera number
  bit    in_frame       [4];
  bit    long_seen      [4];
  int    frame_number   [4];
  int    line_number    [4];
  int    frames_seen    [4];
  int    line_open = -1;

  // Outcome of each replayed frame
  bit    replayed       [4][FRAMES];
  int    lines_replayed [4][FRAMES];
  int    config_line    [4][FRAMES];
  string difference     [4][FRAMES];

  function automatic string line_difference(input line_record_t line);
    int beats;
    logic [7:0] wanted;
    if (packet[0][5:0] != line.dt || packet[0][23:8] != line.wc)
      return $sformatf("is DT %h WC %0d, expected DT %h WC %0d", packet[0][5:0], packet[0][23:8],
                       line.dt, line.wc);
    beats = (int'(line.wc) + 15) / 16;
    for (int n = 0; n < 16 * beats; n++) begin
      wanted = (n < int'(line.wc)) ? pay_byte(line.seed, n) : 8'h00;
      if (packet[1 + n / 16][8 * (n % 16) +: 8] != wanted)
        return $sformatf("payload byte %0d is %h, expected %h", n,
                         packet[1 + n / 16][8 * (n % 16) +: 8], wanted);
    end
    if (packet[beats + 1] != {112'h0, line.crc})
      return $sformatf("footer %h, expected CRC %h", packet[beats + 1][31:0], line.crc);
    return "";
  endfunction

  function automatic void take_long(input int c);
    int f;
    int k;
    string text;
    f = frames_seen[c];
    k = line_number[c];
    if (packet[0][5:0] == DT_CFG && config_line[c][f] < 0) config_line[c][f] = k;
    if (k >= expected_count[c][f] || difference[c][f] != "") return;
    text = line_difference(expected_lines[line_key(c, f, k)]);
    if (text != "") difference[c][f] = $sformatf("line %0d %s", k + 1, text);
  endfunction

  function automatic void take_packet();
    logic [5:0]  dt;
    logic [1:0]  vc;
    logic [15:0] wc;
    int c;
    string tag;
    dt  = packet[0][5:0];
    vc  = packet[0][7:6];
    wc  = packet[0][23:8];
    c   = int'(vc);
    tag = $sformatf("link packet DT %h VC %0d WC %0d", dt, vc, wc);
    if (packet[0][127:30] != '0 || packet[0][29:24] != ecc6(packet[0][23:0]))
      bench_error($sformatf("%s: header beat %h is malformed or has a wrong ECC", tag,
                            packet[0][31:0]));

    // Configuration response, never inside a line
    if (dt == DT_CFG && line_open < 0) begin
      if (vc != 0 || wc != 6) bench_error($sformatf("%s: response header", tag));
      resp_addr.push_back(packet[1][15:0]);
      resp_data.push_back(packet[1][47:16]);
      return;
    end

    if (line_open >= 0 && line_open != c)
      bench_error($sformatf("%s: packet inside a line of VC %0d", tag, line_open));
    if (verbose) $display("%0.1f ns: %s", $realtime, tag);
    case (dt)
      DT_FS: begin
        if (in_frame[c]) bench_error($sformatf("%s: FS inside a frame", tag));
        if (frames_seen[c] >= FRAMES) begin
          bench_error($sformatf("%s: channel %0d replays more than %0d frames", tag, c, FRAMES));
          return;
        end
        if (int'(wc) != frames_seen[c] + 1)
          bench_error($sformatf("%s: frame number, expected %0d", tag, frames_seen[c] + 1));
        in_frame[c]     = 1;
        frame_number[c] = int'(wc);
        line_number[c]  = 0;
      end
      DT_FE: begin
        if (!in_frame[c] || line_open >= 0) begin
          bench_error($sformatf("%s: FE outside a frame or inside a line", tag));
          return;
        end
        if (int'(wc) != frame_number[c]) bench_error($sformatf("%s: FE number, FS was %0d", tag,
                                                               frame_number[c]));
        replayed[c][frames_seen[c]]       = 1;
        lines_replayed[c][frames_seen[c]] = line_number[c];
        frames_seen[c]++;
        in_frame[c] = 0;
      end
      DT_LS: begin
        if (!in_frame[c] || line_open >= 0) begin
          bench_error($sformatf("%s: LS outside a frame or inside a line", tag));
          return;
        end
        if (int'(wc) != line_number[c] + 1)
          bench_error($sformatf("%s: line number, expected %0d", tag, line_number[c] + 1));
        line_open    = c;
        long_seen[c] = 0;
      end
      DT_LE: begin
        if (line_open != c || !long_seen[c]) begin
          bench_error($sformatf("%s: LE without its LS and long packet", tag));
          return;
        end
        if (int'(wc) != line_number[c] + 1)
          bench_error($sformatf("%s: line number, expected %0d", tag, line_number[c] + 1));
        line_open = -1;
        line_number[c]++;
      end
      default: begin
        if (dt < 6'h10) begin
          bench_error($sformatf("%s: unexpected short packet", tag));
          return;
        end
        if (line_open != c || long_seen[c]) begin
          bench_error($sformatf("%s: long packet outside LS and LE", tag));
          return;
        end
        long_seen[c] = 1;
        take_long(c);
      end
    endcase
  endfunction

  always @(posedge clk_link) begin
    if (!rst_link_n || !rst_core_n) begin
      packet.delete();
      sink_ready <= 1'b0;
    end
    else begin
      if (link_tx_valid && sink_ready) begin
        if (link_tx_sot) begin
          if (packet.size() != 0) bench_error("link: start mark inside a packet");
          packet.delete();
          packet_beats = (link_tx_data[5:0] < 6'h10) ? 1 : 2 + (int'(link_tx_data[23:8]) + 15) / 16;
        end
        else if (packet.size() == 0) bench_error("link: beat without a start mark");
        if (link_tx_sot || packet.size() != 0) packet.push_back(link_tx_data);
        if (packet.size() != 0 && packet.size() == packet_beats) begin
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

  // A burst is stored once its AW and its WLAST beat are both in, in either order
  function automatic void finish_bursts();
    while (aw_id_q.size() != 0 && w_bursts != 0) begin
      int n;
      n = 0;
      while (!w_last_q[n]) n++;
      if (n != int'(aw_len_q[0]))
        bench_error($sformatf("W: WLAST on beat %0d of a burst with AWLEN %0d", n, aw_len_q[0]));
      for (int i = 0; i <= n; i++) begin
        longint index;
        logic [255:0] beat;
        index = longint'({24'h0, aw_addr_q[0]} >> 5) + longint'(i);
        beat = memory.exists(index) ? memory[index] : '0;
        for (int j = 0; j < 32; j++) if (w_strb_q[0][j]) beat[8*j +: 8] = w_data_q[0][8*j +: 8];
        memory[index] = beat;
        void'(w_data_q.pop_front());
        void'(w_strb_q.pop_front());
        void'(w_last_q.pop_front());
      end
      b_id_q.push_back(aw_id_q[0]);
      b_time_q.push_back(memory_cycle + longint'(B_LATENCY));
      void'(aw_id_q.pop_front());
      void'(aw_addr_q.pop_front());
      void'(aw_len_q.pop_front());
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
        if (m_axi_awsize != 3'b101 || m_axi_awburst != 2'b01)
          bench_error($sformatf("AW: AWSIZE %0d AWBURST %0d", m_axi_awsize, m_axi_awburst));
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

      // Read bursts in order, one beat per cycle
      if (m_axi_arvalid && ar_ready_q) begin
        if (m_axi_arsize != 3'b101 || m_axi_arburst != 2'b01)
          bench_error($sformatf("AR: ARSIZE %0d ARBURST %0d", m_axi_arsize, m_axi_arburst));
        ar_id_q.push_back(m_axi_arid);
        ar_addr_q.push_back(m_axi_araddr);
        ar_len_q.push_back(m_axi_arlen);
        ar_time_q.push_back(memory_cycle + longint'(R_LATENCY));
      end
      if (r_valid_q && m_axi_rready) r_valid_q <= 1'b0;
      if ((!r_valid_q || m_axi_rready) && ar_id_q.size() != 0 && ar_time_q[0] <= memory_cycle) begin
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

      aw_ready_q <= 1'b1;
      w_ready_q  <= 1'b1;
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

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    while (core_edges < 40 || link_edges < 8) @(negedge clk_link);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    core_cycles(40);
  endtask

  // Cameras drained, then no write open for SETTLE_CYCLES
  task automatic wait_written(input string what);
    longint deadline;
    longint quiet;
    deadline = core_edges + WRITE_LIMIT;
    quiet = 0;
    while (quiet < SETTLE_CYCLES && core_edges < deadline) begin
      bit busy;
      busy = writes_open != 0 || b_valid_q || w_data_q.size() != 0;
      for (int c = 0; c < 4; c++) if (cam_q[c].size() != 0) busy = 1;
      quiet = busy ? 0 : quiet + 1;
      @(negedge clk_core);
    end
    if (quiet < SETTLE_CYCLES) begin
      bench_error($sformatf("%s: writes still open after %0d cycles", what, WRITE_LIMIT));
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
        bench_error($sformatf("configuration packet not taken, link_rx_ready %b", link_rx_ready));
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
      bench_error($sformatf("no response to the read of %h", address));
      finish_run();
    end
    value = resp_data.pop_front();
    if (resp_addr.pop_front() != address) bench_error($sformatf("response is not for %h", address));
  endtask

  function automatic logic [39:0] ring_of(input int c);
    return RING_FIRST + 40'(c) * RING_SPAN;
  endfunction

  // Commands run one at a time in arrival order, so the read of camera 3 CFG
  // is answered only after every write above has been executed
  task automatic setup_cameras();
    logic [31:0] value;
    logic [31:0] last_cfg;
    for (int c = 0; c < 4; c++) begin
      logic [39:0] base;
      base = ring_of(c);
      write_register(cam_addr(c, R_RING_LO), base[31:0]);
      write_register(cam_addr(c, R_RING_HI), {24'h0, base[39:32]});
      write_register(cam_addr(c, R_LINES), 32'(BUF_LINES));
      write_register(cam_addr(c, R_COUNT), 32'(BUF_COUNT));
      write_register(cam_addr(c, R_LTIME), 32'(LINE_TIME));
      write_register(cam_addr(c, R_FTIME), 32'(FRAME_TIME));
      last_cfg = {27'h0, 2'(c), input_vc(c), 1'b1};
      write_register(cam_addr(c, R_CFG), last_cfg);
    end
    read_register(cam_addr(3, R_CFG), value);
    if (value != last_cfg)
      bench_error($sformatf("camera 3 CFG reads %h, %h written", value, last_cfg));
  endtask

  // ==========================================================================
  // Counter checks
  // ==========================================================================

  task automatic expect_counter(input bit rule, input int c, input int index, input string name,
                                input int wanted);
    logic [31:0] value;
    read_register(cam_addr(c, R_CNT0 + index), value);
    if (longint'(value) != longint'(wanted))
      report(rule, $sformatf("camera %0d %s reads %0d, %0d expected", c, name, value, wanted));
  endtask

  task automatic expect_error_code(input bit rule);
    logic [31:0] value;
    read_register(A_ERR, value);
    if (value != 32'h0) report(rule, $sformatf("ERR_CODE reads %h, 0 expected", value));
  endtask

  // A DT 0x39 packet is neither an error nor a drop, so the counters read as
  // for frames without one
  task automatic check_capture_counters(input bit rule, input int frames);
    for (int c = 0; c < 4; c++) begin
      expect_counter(rule, c, C_CAPTURED, "FRAMES_CAPTURED", frames);
      expect_counter(rule, c, C_CAPDROP, "CAP_DROPS", 0);
      expect_counter(rule, c, C_CRC, "CRC_ERRORS", 0);
      expect_counter(rule, c, C_ECCCOR, "ECC_CORRECTED", 0);
      expect_counter(rule, c, C_ECCERR, "ECC_ERRORS", 0);
    end
    expect_error_code(rule);
  endtask

  task automatic check_replay_counters();
    for (int c = 0; c < 4; c++) begin
      expect_counter(0, c, C_SENT, "FRAMES_SENT", frames_seen[c]);
      expect_counter(1, c, C_RDROP, "REPLAY_DROPS", 0);
    end
    expect_error_code(0);
  endtask

  // ==========================================================================
  // Replay checks
  // ==========================================================================

  task automatic wait_replayed();
    longint deadline;
    bit done;
    deadline = core_edges + REPLAY_LIMIT;
    done = 0;
    while (!done && core_edges < deadline) begin
      done = 1;
      for (int c = 0; c < 4; c++) if (frames_seen[c] < FRAMES || in_frame[c]) done = 0;
      @(negedge clk_core);
    end
  endtask

  // The control frame proves the bench, and frames 1 and 2 the rule
  function automatic void judge_frames();
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < FRAMES; f++) begin
        string where;
        string note;
        int wanted;
        bit rule;
        rule   = (f != 0);
        wanted = expected_count[c][f];
        where  = $sformatf("camera %0d frame %0d", c, f);
        if (!rule) where = {where, " (control)"};
        note = "";
        if (config_line[c][f] >= 0)
          note = $sformatf(" (line %0d has DT 0x39)", config_line[c][f] + 1);
        if (!replayed[c][f])
          report(rule, $sformatf("%s not replayed", where));
        else if (lines_replayed[c][f] != wanted)
          report(rule, $sformatf("%s replayed %0d lines, %0d expected%s", where,
                                 lines_replayed[c][f], wanted, note));
        else if (difference[c][f] != "")
          report(rule, $sformatf("%s %s", where, difference[c][f]));
        else if (verbose)
          $display("%s: %0d lines as expected", where, wanted);
      end
    end
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    $display("config type: %0d misses, %0d bench errors", misses, bench_errors);
    if (misses == 0 && bench_errors == 0 && reached_end) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < FRAMES; f++) begin
        expected_count[c][f] = 0;
        config_line[c][f]    = -1;
        difference[c][f]     = "";
        replayed[c][f]       = 0;
        lines_replayed[c][f] = 0;
      end
      in_frame[c]    = 0;
      long_seen[c]   = 0;
      frames_seen[c] = 0;
    end
    model::sb_init();
    #1;
    power_on();
    setup_cameras();

    // Control frame
    for (int c = 0; c < 4; c++) push_frame(c, 0, -1, 0);
    wait_written("control frames");
    check_capture_counters(0, 1);

    // DT 0x39 packet between two lines, at a place that moves with the camera
    for (int c = 0; c < 4; c++) begin
      push_frame(c, 1, 1 + c % 3, LINE_WC);
      push_frame(c, 2, 1 + (c + 1) % 3, OTHER_WC);
    end
    wait_written("frames with a DT 0x39 packet");
    check_capture_counters(1, FRAMES);

    // Replay
    for (int c = 0; c < 4; c++) write_register(cam_addr(c, R_CMD), {26'h0, CMD_START});
    wait_replayed();
    judge_frames();
    check_replay_counters();

    reached_end = 1;
    finish_run();
  end

  initial begin
    #(LIMIT_NS);
    bench_error($sformatf("watchdog: still running after %0.0f ns", LIMIT_NS));
    finish_run();
  end

endmodule
