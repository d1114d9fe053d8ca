// ----------------------------------------------------------------------------
// csb_config_type_tb.sv : camera long packets of data type 0x39
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module csb_config_type_tb;

  import csb_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Frame memory layout. Cameras 2 and 3 get BUF_LINES equal to the lines of
  // a frame, so that a DT 0x39 packet taking a line index drops the frame.
  localparam logic [39:0] RING_FIRST = 40'h10_0000_0000;
  localparam logic [39:0] RING_SPAN  = 40'h00_0100_0000;
  localparam int          WIDE_LINES = 16;
  localparam int          BUF_COUNT  = 8;

  // Replay timing, in core cycles
  localparam int LINE_TIME  = 200;
  localparam int FRAME_TIME = 1600;

  // Frames
  localparam int          REPLAYS     = 8;
  localparam int          LINES       = 4;
  localparam int          QUEUE_LINES = 7;
  localparam int          LINE_WC     = 96;
  localparam int          OTHER_WC    = 40;
  localparam int          HUGE_WC     = 9000;
  localparam logic [5:0]  LINE_DT     = 6'h2B;
  localparam int          FRAME_GAP   = 300;
  localparam int          PACKET_GAP  = 8;

  // DT 0x39 packets with idle cycles between their words, one WC for each
  // byte position of the CRC
  localparam int GAP_SIZES          = 5;
  localparam int GAP_WC [GAP_SIZES] = '{96, 41, 6, 43, 3};

  // Header bits flipped after the ECC: DT bit 4 alone is corrected, and DT
  // bits 0 and 1 together give a syndrome that is no column
  localparam logic [23:0] FLIP_CORRECTED     = 24'h00_0010;
  localparam logic [23:0] FLIP_UNCORRECTABLE = 24'h00_0003;

  // Resets in the middle of a DT 0x39 packet, in payload words
  localparam int LINK_RESET_WC     = 400;
  localparam int LINK_RESET_AFTER  = 20;
  localparam int CORE_RESET_WC     = 120;
  localparam int CORE_RESET_AFTER  = 6;
  localparam int CORE_RESET_DURING = 10;

  // Shortest reset, from the specification's minimum length
  localparam longint  RESET_CORE_EDGES = 16;
  localparam longint  RESET_LINK_EDGES = 5;
  localparam realtime RESET_NS         = 21.0;

  // Bench limits, in core cycles
  localparam longint  SETTLE_CYCLES = 64;
  localparam longint  WRITE_LIMIT   = 30_000;
  localparam longint  PACKET_LIMIT  = 20_000;
  localparam longint  REPLAY_LIMIT  = REPLAYS * FRAME_TIME + 4000;
  localparam longint  LINGER_CYCLES = longint'(FRAME_TIME) + 400;
  localparam realtime LIMIT_NS      = 150_000.0;

  // ==========================================================================
  // Clocks and plusargs
  // ==========================================================================

  real    period_ns   = 0.938;
  string  test_case   = "inside";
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
  // Misses and bench errors
  // ==========================================================================

  // A miss is an outcome that the specification forbids. The control frame
  // proves the bench, so its faults count as bench errors, as do the
  // bench's own failures.
  int misses       = 0;
  int bench_errors = 0;

  function automatic void config_miss(input string text);
    misses++;
    $display("MISS config-type: %s: %s", test_case, text);
  endfunction

  function automatic void bench_error(input string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("config type ERROR %0.1f ns: %s: %s", $realtime, test_case, text);
  endfunction

  function automatic void report(input bit rule, input string text);
    if (rule) config_miss(text);
    else bench_error(text);
  endfunction

  // ==========================================================================
  // Expected outcome
  // ==========================================================================

  typedef struct packed {
    logic [31:0] seed;
    logic [15:0] wc;
    logic [5:0]  dt;
    logic [1:0]  vc;
    logic [15:0] crc;
  } line_record_t;

  // Lines that each replayed frame must carry, keyed by camera, replay
  // index and line
  line_record_t expected_lines [int];
  int           expected_count [4][REPLAYS];
  bit           frame_rule     [4][REPLAYS];
  string        frame_label    [4][REPLAYS];
  int           kept_frames    [4];

  // Counters of each camera, indexed as the counter registers
  int           wanted      [4][9];
  int           line_writes [4];
  int           writes_min  [4];
  int           writes_max  [4];

  function automatic int line_key(input int c, input int r, input int k);
    return (c << 16) | (r << 8) | k;
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      C_CAPTURED: return "FRAMES_CAPTURED";
      C_CAPDROP:  return "CAP_DROPS";
      C_SENT:     return "FRAMES_SENT";
      C_RDROP:    return "REPLAY_DROPS";
      C_LATE:     return "LATE_LINES";
      C_CRC:      return "CRC_ERRORS";
      C_ECCCOR:   return "ECC_CORRECTED";
      C_ECCERR:   return "ECC_ERRORS";
      default:    return "AXI_ERRORS";
    endcase
  endfunction

  function automatic int buf_lines_of(input int c);
    return (c >= 2) ? LINES : WIDE_LINES;
  endfunction

  function automatic logic [1:0] input_vc(input int c);
    return 2'((c + 2) % 4);
  endfunction

  function automatic logic [1:0] other_vc(input int c);
    return 2'((c + 3) % 4);
  endfunction

  // Counters and stored frames are lost at a core reset
  function automatic void forget_capture();
    for (int c = 0; c < 4; c++) begin
      for (int index = 0; index < 9; index++) wanted[c][index] = 0;
      for (int r = 0; r < REPLAYS; r++) begin
        expected_count[c][r] = 0;
        frame_rule[c][r]     = 1;
        frame_label[c][r]    = "";
      end
      kept_frames[c] = 0;
      line_writes[c] = 0;
      writes_min[c]  = 0;
      writes_max[c]  = 0;
    end
  endfunction

  // ==========================================================================
  // Camera packets
  // ==========================================================================

  typedef enum int {
    CLEAN,
    BAD_CRC,
    PAYLOAD_ERR,
    PAYLOAD_ERR_TWICE,
    CRC_WORD_ERR,
    HEADER_ERR,
    HEADER_UNCORRECTABLE,
    HEADER_CORRECTED,
    HEADER_CORRECTED_BAD_CRC,
    NO_PACKET
  } flaw_t;

  function automatic string flaw_name(input flaw_t flaw);
    case (flaw)
      CLEAN:                    return "clean";
      BAD_CRC:                  return "bad CRC";
      PAYLOAD_ERR:              return "PHY error on a payload word";
      PAYLOAD_ERR_TWICE:        return "PHY errors on two payload words and a bad CRC";
      CRC_WORD_ERR:             return "PHY error on the CRC word";
      HEADER_ERR:               return "PHY error on the header";
      HEADER_UNCORRECTABLE:     return "uncorrectable header";
      HEADER_CORRECTED:         return "corrected header";
      HEADER_CORRECTED_BAD_CRC: return "corrected header and bad CRC";
      default:                  return "none";
    endcase
  endfunction

  int seed_count = 1;

  function automatic line_record_t new_packet(input int c, input logic [5:0] dt, input int wc,
                                              input logic [1:0] vc);
    line_record_t line;
    line.seed = 32'(seed_count) * 32'h2545_F491 + 32'(c);
    line.wc   = 16'(wc);
    line.dt   = dt;
    line.vc   = vc;
    line.crc  = payload_crc(line.seed, wc);
    seed_count++;
    return line;
  endfunction

  function automatic int payload_words(input int wc);
    return (wc + 5) / 4;
  endfunction

  // Payload bytes, then the CRC, then zero fill
  function automatic logic [31:0] payload_word(input line_record_t line, input int i);
    logic [31:0] word;
    for (int j = 0; j < 4; j++) begin
      int n;
      n = 4 * i + j;
      if (n < int'(line.wc)) word[8*j +: 8] = pay_byte(line.seed, n);
      else if (n == int'(line.wc)) word[8*j +: 8] = line.crc[7:0];
      else if (n == int'(line.wc) + 1) word[8*j +: 8] = line.crc[15:8];
      else word[8*j +: 8] = 8'h00;
    end
    return word;
  endfunction

  function automatic void push_header(input int c, input line_record_t line,
                                      input logic [23:0] flip, input bit err);
    logic [31:0] header;
    header = make_header(line.vc, line.dt, line.wc) ^ {8'h00, flip};
    model::push_word(c, header, 1, err, 0, 0, 0);
  endfunction

  // Payload words first to last - 1, with PHY errors on two of them at most.
  // A gap puts that many idle cycles ahead of the first, the middle and the
  // last payload word and ahead of each word that carries a CRC byte.
  function automatic void push_payload(input int c, input line_record_t line, input int first,
                                       input int last, input int err_a, input int err_b,
                                       input int gap = 0);
    int wc;
    wc = int'(line.wc);
    for (int i = first; i < last; i++) begin
      if (i == 0 || i == payload_words(wc) / 2 || i == (wc - 1) / 4 || i == wc / 4 ||
          i == (wc + 1) / 4)
        model::cam_gap(c, gap);
      model::push_word(c, payload_word(line, i), 0, (i == err_a || i == err_b), 0, 0, 0);
    end
  endfunction

  function automatic void push_long(input int c, input line_record_t line, input int gap = 0);
    push_header(c, line, 24'h0, 0);
    push_payload(c, line, 0, payload_words(int'(line.wc)), -1, -1, gap);
  endfunction

  function automatic void push_short(input int c, input logic [5:0] dt, input int number);
    model::push_word(c, make_header(input_vc(c), dt, 16'(number)), 1, 0, 0, 0, 0);
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================

  // Frame being sent on each camera
  bit open_captured [4];
  bit open_dropped  [4];
  int open_replay   [4];
  int open_lines    [4];
  int camera_frames [4];

  function automatic void frame_start(input int c, input bit captured, input bit rule,
                                      input string label);
    int r;
    int number;
    number = camera_frames[c];
    camera_frames[c]++;
    push_short(c, DT_FS, camera_frames[c]);
    open_captured[c] = captured;
    open_dropped[c]  = 0;
    open_lines[c]    = 0;
    if (!captured) return;
    r = kept_frames[c];
    if (r >= REPLAYS) begin
      bench_error($sformatf("camera %0d: more than %0d frames to replay", c, REPLAYS));
      open_captured[c] = 0;
      return;
    end
    open_replay[c]       = r;
    expected_count[c][r] = 0;
    frame_rule[c][r]     = rule;
    frame_label[c][r]    = $sformatf("frame %0d %s", number, label);
  endfunction

  // LS, the line's long packet and LE. A DT 0x39 packet may go right before
  // or right after the long packet with no idle cycle. A cut one goes after
  // LS, and the long packet's header ends it.
  function automatic void frame_line(input int c, input flaw_t leading = NO_PACKET,
                                     input flaw_t trailing = NO_PACKET, input bit bad_crc = 0,
                                     input int cut_words = -1, input int gap = 0);
    line_record_t line;
    int r;
    line = new_packet(c, LINE_DT, LINE_WC, input_vc(c));
    if (bad_crc) line.crc ^= 16'h0200;
    open_lines[c]++;
    push_short(c, DT_LS, open_lines[c]);
    if (cut_words >= 0) push_cut(c, LINE_WC, cut_words);
    if (leading != NO_PACKET) push_reserved(c, leading, OTHER_WC, input_vc(c));
    push_long(c, line, gap);
    if (bad_crc) begin
      wanted[c][C_CRC]++;
      frame_drop(c);
    end
    if (trailing != NO_PACKET) push_reserved(c, trailing, OTHER_WC, input_vc(c));
    push_short(c, DT_LE, open_lines[c]);
    if (!open_captured[c] || open_dropped[c]) return;
    r = open_replay[c];
    expected_lines[line_key(c, r, expected_count[c][r])] = line;
    expected_count[c][r]++;
    writes_min[c]++;
    writes_max[c]++;
  endfunction

  // Lines of the frame that were already handed on may still be written
  function automatic void frame_drop(input int c);
    if (!open_captured[c] || open_dropped[c]) return;
    open_dropped[c] = 1;
    writes_min[c] -= expected_count[c][open_replay[c]];
    wanted[c][C_CAPDROP]++;
  endfunction

  function automatic void frame_end(input int c);
    push_short(c, DT_FE, camera_frames[c]);
    model::cam_gap(c, FRAME_GAP);
    if (open_captured[c] && !open_dropped[c]) begin
      kept_frames[c]++;
      wanted[c][C_CAPTURED]++;
    end
    open_captured[c] = 0;
  endfunction

  // A DT 0x39 packet, with its expected effect on the counters and the frame
  function automatic void push_reserved(input int c, input flaw_t flaw, input int wc,
                                        input logic [1:0] vc, input int gap = 0);
    line_record_t packet;
    logic [23:0]  flip;
    int           words;
    int           err_a;
    int           err_b;
    bit           header_err;
    bit           own_frame;
    packet     = new_packet(c, DT_CFG, wc, vc);
    words      = payload_words(wc);
    flip       = 24'h0;
    err_a      = -1;
    err_b      = -1;
    header_err = 0;
    own_frame  = open_captured[c] && vc == input_vc(c);
    case (flaw)
      BAD_CRC: begin
        packet.crc ^= 16'h0100;
        wanted[c][C_CRC]++;
      end
      PAYLOAD_ERR: begin
        err_a = words - 3;
        wanted[c][C_CRC]++;
      end
      PAYLOAD_ERR_TWICE: begin
        packet.crc ^= 16'h0001;
        err_a = 3;
        err_b = words - 3;
        wanted[c][C_CRC]++;
      end
      CRC_WORD_ERR: begin
        err_a = words - 1;
        wanted[c][C_CRC]++;
      end
      HEADER_ERR: begin
        header_err = 1;
        packet.crc ^= 16'h0010;
        if (own_frame) frame_drop(c);
      end
      HEADER_UNCORRECTABLE: begin
        flip = FLIP_UNCORRECTABLE;
        packet.crc ^= 16'h0010;
        wanted[c][C_ECCERR]++;
        if (own_frame) frame_drop(c);
      end
      HEADER_CORRECTED: begin
        flip = FLIP_CORRECTED;
        wanted[c][C_ECCCOR]++;
      end
      HEADER_CORRECTED_BAD_CRC: begin
        flip = FLIP_CORRECTED;
        packet.crc ^= 16'h8000;
        wanted[c][C_ECCCOR]++;
        wanted[c][C_CRC]++;
      end
      default: ;
    endcase
    push_header(c, packet, flip, header_err);
    push_payload(c, packet, 0, words, err_a, err_b, gap);
  endfunction

  // A DT 0x39 packet that the next sot ends after the given payload words.
  // The words sent would fail the CRC if they were checked.
  function automatic void push_cut(input int c, input int wc, input int words);
    line_record_t packet;
    packet = new_packet(c, DT_CFG, wc, input_vc(c));
    packet.crc ^= 16'h0400;
    push_header(c, packet, 24'h0, 0);
    push_payload(c, packet, 0, words, -1, -1);
  endfunction

  // Lines with a DT 0x39 packet ahead of line `place`, or after the last
  // line for a place of LINES
  function automatic void frame_with(input int c, input bit captured, input int place,
                                     input flaw_t flaw, input int wc,
                                     input logic [1:0] vc);
    frame_start(c, captured, 1,
                $sformatf("(DT 0x39, WC %0d, VC %0d, %s, %s line %0d)", wc, vc, flaw_name(flaw),
                          place < LINES ? "before" : "after", place < LINES ? place + 1 : LINES));
    for (int k = 0; k < LINES; k++) begin
      if (k == place) push_reserved(c, flaw, wc, vc);
      frame_line(c);
    end
    if (place >= LINES) push_reserved(c, flaw, wc, vc);
    frame_end(c);
  endfunction

  function automatic void frame_plain(input int c, input bit captured, input bit rule,
                                      input string label);
    frame_start(c, captured, rule, label);
    for (int k = 0; k < LINES; k++) frame_line(c);
    frame_end(c);
  endfunction

  // ==========================================================================
  // Camera pins
  // ==========================================================================

  // Words of the packet now at each camera's pins, and the first word after
  // a core reset, counted in the edges that sample them
  longint     pin_edges = 0;
  logic [5:0] pin_dt         [4];
  int         pin_words      [4];
  int         pin_total      [4];
  bit         pin_watch      [4];
  longint     pin_first_edge [4];
  bit         pin_first_sot  [4];

  // DT 0x39 packets whose last word follows an idle cycle
  bit         pin_idle       [4];
  int         pin_idle_ends  [4];

  always @(posedge clk_core) begin
    pin_edges++;
    for (int c = 0; c < 4; c++) begin
      if (cam_valid[c]) begin
        if (cam_sot[c]) begin
          pin_dt[c]    = cam_data[c][5:0];
          pin_words[c] = 1;
          pin_total[c] = (cam_data[c][5:0] < 6'h10) ? 1 : 1 + payload_words(int'(cam_data[c][23:8]));
        end
        else pin_words[c]++;
        if (!cam_sot[c] && pin_idle[c] && pin_dt[c] == DT_CFG && pin_words[c] == pin_total[c])
          pin_idle_ends[c]++;
        if (pin_watch[c]) begin
          pin_watch[c]      = 0;
          pin_first_edge[c] = pin_edges;
          pin_first_sot[c]  = cam_sot[c];
        end
      end
      pin_idle[c] = !cam_valid[c];
    end
  end

  function automatic bit inside_reserved(input int c);
    return pin_dt[c] == DT_CFG && pin_words[c] > 1 && pin_words[c] < pin_total[c];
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
  bit    skipping       [4];
  bit    long_seen      [4];
  int    frame_number   [4];
  int    line_number    [4];
  int    frames_seen    [4];
  int    line_open = -1;

  // Outcome of each replayed frame
  bit    replayed       [4][REPLAYS];
  int    lines_replayed [4][REPLAYS];
  int    config_line    [4][REPLAYS];
  string difference     [4][REPLAYS];

  function automatic void forget_replay();
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < REPLAYS; r++) begin
        config_line[c][r]    = -1;
        difference[c][r]     = "";
        replayed[c][r]       = 0;
        lines_replayed[c][r] = 0;
      end
      in_frame[c]     = 0;
      skipping[c]     = 0;
      long_seen[c]    = 0;
      frames_seen[c]  = 0;
      frame_number[c] = 0;
      line_number[c]  = 0;
    end
    line_open = -1;
  endfunction

  function automatic string line_difference(input line_record_t line);
    int beats;
    logic [7:0] byte_wanted;
    if (packet[0][5:0] != line.dt || packet[0][23:8] != line.wc)
      return $sformatf("is DT %h WC %0d, expected DT %h WC %0d", packet[0][5:0], packet[0][23:8],
                       line.dt, line.wc);
    beats = (int'(line.wc) + 15) / 16;
    for (int n = 0; n < 16 * beats; n++) begin
      byte_wanted = (n < int'(line.wc)) ? pay_byte(line.seed, n) : 8'h00;
      if (packet[1 + n / 16][8 * (n % 16) +: 8] != byte_wanted)
        return $sformatf("payload byte %0d is %h, expected %h", n,
                         packet[1 + n / 16][8 * (n % 16) +: 8], byte_wanted);
    end
    if (packet[beats + 1] != {112'h0, line.crc})
      return $sformatf("footer %h, expected CRC %h", packet[beats + 1][31:0], line.crc);
    return "";
  endfunction

  function automatic void take_long(input int c);
    int r;
    int k;
    string text;
    r = frames_seen[c];
    k = line_number[c];
    if (packet[0][5:0] == DT_CFG && config_line[c][r] < 0) config_line[c][r] = k;
    if (k >= expected_count[c][r] || difference[c][r] != "") return;
    text = line_difference(expected_lines[line_key(c, r, k)]);
    if (text != "") difference[c][r] = $sformatf("line %0d %s", k + 1, text);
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
      config_miss($sformatf("%s: header beat %h is malformed or has a wrong ECC", tag,
                            packet[0][31:0]));

    // Configuration response, never inside a line
    if (dt == DT_CFG && line_open < 0) begin
      if (vc != 0 || wc != 6) config_miss($sformatf("%s: response header", tag));
      resp_addr.push_back(packet[1][15:0]);
      resp_data.push_back(packet[1][47:16]);
      return;
    end

    if (verbose) $display("%0.1f ns: %s", $realtime, tag);

    // A frame beyond those captured is reported at its FS and then passed over
    if (skipping[c]) begin
      if (dt == DT_FE) skipping[c] = 0;
      return;
    end

    if (line_open >= 0 && line_open != c)
      config_miss($sformatf("%s: packet inside a line of VC %0d", tag, line_open));
    case (dt)
      DT_FS: begin
        if (in_frame[c]) config_miss($sformatf("%s: FS inside a frame", tag));
        if (frames_seen[c] >= kept_frames[c] || frames_seen[c] >= REPLAYS) begin
          config_miss($sformatf("%s: channel %0d replays more than the %0d frames captured", tag,
                                c, kept_frames[c]));
          skipping[c] = 1;
          return;
        end
        if (int'(wc) != frames_seen[c] + 1)
          config_miss($sformatf("%s: frame number, expected %0d", tag, frames_seen[c] + 1));
        in_frame[c]     = 1;
        frame_number[c] = int'(wc);
        line_number[c]  = 0;
      end
      DT_FE: begin
        if (!in_frame[c] || line_open >= 0) begin
          config_miss($sformatf("%s: FE outside a frame or inside a line", tag));
          return;
        end
        if (int'(wc) != frame_number[c]) config_miss($sformatf("%s: FE number, FS was %0d", tag,
                                                               frame_number[c]));
        replayed[c][frames_seen[c]]       = 1;
        lines_replayed[c][frames_seen[c]] = line_number[c];
        frames_seen[c]++;
        in_frame[c] = 0;
      end
      DT_LS: begin
        if (!in_frame[c] || line_open >= 0) begin
          config_miss($sformatf("%s: LS outside a frame or inside a line", tag));
          return;
        end
        line_open    = c;
        long_seen[c] = 0;
      end
      DT_LE: begin
        if (line_open != c || !long_seen[c]) begin
          config_miss($sformatf("%s: LE without its LS and long packet", tag));
          return;
        end
        if (int'(wc) != line_number[c] + 1)
          config_miss($sformatf("%s: line number, expected %0d", tag, line_number[c] + 1));
        line_open = -1;
        line_number[c]++;
      end
      default: begin
        if (dt < 6'h10) begin
          config_miss($sformatf("%s: unexpected short packet", tag));
          return;
        end
        if (line_open != c || long_seen[c]) begin
          config_miss($sformatf("%s: long packet outside LS and LE", tag));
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
          if (packet.size() != 0) config_miss("link: start mark inside a packet");
          packet.delete();
          packet_beats = (link_tx_data[5:0] < 6'h10) ? 1 : 2 + (int'(link_tx_data[23:8]) + 15) / 16;
        end
        else if (packet.size() == 0) config_miss("link: beat without a start mark");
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

  bit           hold_writes = 0;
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

  function automatic logic [39:0] ring_of(input int c);
    return RING_FIRST + 40'(c) * RING_SPAN;
  endfunction

  // Every line writes one header beat at 4,096 bytes into its 8 KiB slot
  function automatic void take_line_header(input logic [3:0] id, input logic [39:0] address,
                                           input logic [255:0] beat);
    int          c;
    logic [39:0] offset;
    int          k;
    c = int'(id);
    if (c > 3) begin
      config_miss($sformatf("W: write with AWID %0d at %h", id, address));
      return;
    end
    offset = address - ring_of(c);
    if (offset[12:0] != 13'h1000) return;
    line_writes[c]++;
    k = int'(offset >> 13) % buf_lines_of(c);
    if (beat[21:16] == DT_CFG)
      config_miss($sformatf("camera %0d wrote a DT 0x39 packet (WC %0d) as line %0d at address %h", c,
                            beat[15:0], k, address));
    else if (beat[21:16] != LINE_DT || beat[15:0] != 16'(LINE_WC))
      config_miss($sformatf("camera %0d line header at address %h has DT %h WC %0d, every line is DT %h WC %0d",
                            c, address, beat[21:16], beat[15:0], LINE_DT, LINE_WC));
    if (int'(beat[55:40]) != k)
      config_miss($sformatf("camera %0d line header at address %h carries line number %0d in the slot of line %0d",
                            c, address, beat[55:40], k));
  endfunction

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
        take_line_header(aw_id_q[0], {index[34:0], 5'h00}, beat);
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

      aw_ready_q <= !hold_writes;
      w_ready_q  <= !hold_writes;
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

  task automatic wait_drained(input string what);
    longint deadline;
    bit busy;
    deadline = core_edges + PACKET_LIMIT;
    busy = 1;
    while (busy && core_edges < deadline) begin
      busy = 0;
      for (int c = 0; c < 4; c++) if (cam_q[c].size() != 0) busy = 1;
      @(negedge clk_core);
    end
    if (busy) begin
      bench_error($sformatf("%s: cameras still sending after %0d cycles", what, PACKET_LIMIT));
      finish_run();
    end
  endtask

  function automatic void check_inside_reserved(input string when);
    for (int c = 0; c < 4; c++)
      if (!inside_reserved(c))
        bench_error($sformatf("camera %0d is not inside its DT 0x39 packet %s (DT %h, word %0d of %0d)",
                              c, when, pin_dt[c], pin_words[c], pin_total[c]));
  endfunction

  // One reset alone, asserted once camera 0 has sent `after` payload words of
  // its DT 0x39 packet and held for the specification's minimum length. The
  // cameras send alike, so all four are then inside their packets. Both
  // edges come 0.111 ns after a falling core edge, away from every rising one.
  task automatic reset_in_packet(input bit core, input int after, output longint release_edge);
    longint  deadline;
    longint  core_from;
    longint  link_from;
    realtime time_from;
    string   name;
    name = core ? "rst_core_n" : "rst_link_n";
    deadline = core_edges + PACKET_LIMIT;
    while (!(pin_dt[0] == DT_CFG && pin_words[0] >= after + 1) && core_edges < deadline)
      @(negedge clk_core);
    if (core_edges >= deadline) begin
      bench_error($sformatf("camera 0 sent no DT 0x39 packet for the %s assertion", name));
      finish_run();
    end
    @(negedge clk_core);
    #0.111;
    check_inside_reserved($sformatf("at the %s assertion", name));
    if (core) rst_core_n = 1'b0;
    else rst_link_n = 1'b0;
    core_from = core_edges;
    link_from = link_edges;
    time_from = $realtime;
    if (core) forget_capture();
    while (core_edges - core_from < RESET_CORE_EDGES || link_edges - link_from < RESET_LINK_EDGES ||
           $realtime - time_from < RESET_NS)
      @(negedge clk_core);
    #0.111;
    if (!core) check_inside_reserved("at the rst_link_n release");
    if (core) rst_core_n = 1'b1;
    else rst_link_n = 1'b1;
    release_edge = core_edges;
    if (verbose)
      $display("%0.1f ns: %s low for %0.3f ns, %0d core and %0d link edges", $realtime, name,
               $realtime - time_from, core_edges - core_from, link_edges - link_from);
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
    if (resp_addr.pop_front() != address) config_miss($sformatf("response is not for %h", address));
  endtask

  function automatic logic [31:0] cfg_of(input int c, input bit enable);
    return {27'h0, 2'(c), input_vc(c), enable};
  endfunction

  task automatic setup_rings();
    for (int c = 0; c < 4; c++) begin
      logic [39:0] base;
      base = ring_of(c);
      write_register(cam_addr(c, R_RING_LO), base[31:0]);
      write_register(cam_addr(c, R_RING_HI), {24'h0, base[39:32]});
      write_register(cam_addr(c, R_LINES), 32'(buf_lines_of(c)));
      write_register(cam_addr(c, R_COUNT), 32'(BUF_COUNT));
      write_register(cam_addr(c, R_LTIME), 32'(LINE_TIME));
      write_register(cam_addr(c, R_FTIME), 32'(FRAME_TIME));
    end
  endtask

  // Commands run one at a time in arrival order, so the read of camera 3 CFG
  // is answered only after every write ahead of it has been executed
  task automatic write_cfg(input bit enable);
    logic [31:0] value;
    for (int c = 0; c < 4; c++) write_register(cam_addr(c, R_CFG), cfg_of(c, enable));
    read_register(cam_addr(3, R_CFG), value);
    if (value != cfg_of(3, enable))
      bench_error($sformatf("camera 3 CFG reads %h, %h written", value, cfg_of(3, enable)));
  endtask

  // ==========================================================================
  // Counter checks
  // ==========================================================================

  task automatic expect_counter(input bit rule, input string where, input int c, input int index);
    logic [31:0] value;
    read_register(cam_addr(c, R_CNT0 + index), value);
    if (longint'(value) != longint'(wanted[c][index]))
      report(rule, $sformatf("%s: camera %0d %s reads %0d, %0d expected", where, c,
                             counter_name(index), value, wanted[c][index]));
  endtask

  task automatic expect_error_code(input bit rule, input string where);
    logic [31:0] value;
    read_register(A_ERR, value);
    if (value != 32'h0) report(rule, $sformatf("%s: ERR_CODE reads %h, 0 expected", where, value));
  endtask

  task automatic check_capture(input bit rule, input string where);
    for (int c = 0; c < 4; c++) begin
      expect_counter(rule, where, c, C_CAPTURED);
      expect_counter(rule, where, c, C_CAPDROP);
      expect_counter(rule, where, c, C_CRC);
      expect_counter(rule, where, c, C_ECCCOR);
      expect_counter(rule, where, c, C_ECCERR);
      if (line_writes[c] < writes_min[c] || line_writes[c] > writes_max[c])
        report(rule, $sformatf("%s: camera %0d wrote %0d line headers, %s expected", where, c,
                               line_writes[c], writes_min[c] == writes_max[c] ?
                               $sformatf("%0d", writes_min[c]) :
                               $sformatf("%0d to %0d", writes_min[c], writes_max[c])));
    end
    expect_error_code(rule, where);
  endtask

  // ==========================================================================
  // Replay checks
  // ==========================================================================

  // Every captured frame replayed, then one more frame time in which no
  // further frame may start
  task automatic wait_replayed();
    longint deadline;
    bit done;
    deadline = core_edges + REPLAY_LIMIT;
    done = 0;
    while (!done && core_edges < deadline) begin
      done = 1;
      for (int c = 0; c < 4; c++) if (frames_seen[c] < kept_frames[c] || in_frame[c]) done = 0;
      @(negedge clk_core);
    end
    core_cycles(LINGER_CYCLES);
  endtask

  function automatic void judge_frames();
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < kept_frames[c]; r++) begin
        string where;
        string note;
        int count;
        bit rule;
        rule  = frame_rule[c][r];
        count = expected_count[c][r];
        where = $sformatf("camera %0d %s", c, frame_label[c][r]);
        note  = "";
        if (config_line[c][r] >= 0)
          note = $sformatf(" (line %0d has DT 0x39)", config_line[c][r] + 1);
        if (!replayed[c][r])
          report(rule, $sformatf("%s not replayed", where));
        else if (lines_replayed[c][r] != count)
          report(rule, $sformatf("%s replayed %0d lines, %0d expected%s", where,
                                 lines_replayed[c][r], count, note));
        else if (difference[c][r] != "")
          report(rule, $sformatf("%s %s", where, difference[c][r]));
        else if (verbose)
          $display("%s: %0d lines as expected", where, count);
      end
    end
  endfunction

  task automatic replay_and_judge();
    logic [31:0] value;
    for (int c = 0; c < 4; c++) write_register(cam_addr(c, R_CMD), {26'h0, CMD_START});
    wait_replayed();
    judge_frames();
    for (int c = 0; c < 4; c++) begin
      read_register(cam_addr(c, R_CNT0 + C_SENT), value);
      if (int'(value) != frames_seen[c])
        config_miss($sformatf("replay: camera %0d FRAMES_SENT reads %0d, %0d frames seen", c,
                              value, frames_seen[c]));
      read_register(cam_addr(c, R_CNT0 + C_RDROP), value);
      if (value != 32'h0)
        config_miss($sformatf("replay: camera %0d REPLAY_DROPS reads %0d, 0 expected", c, value));
    end
    expect_error_code(1, "replay");
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic control_frames();
    for (int c = 0; c < 4; c++) frame_plain(c, 1, 0, "(control)");
    wait_written("control frames");
    check_capture(0, "control frame");
  endtask

  // DT 0x39 packet between two lines, at a place that moves with the camera
  task automatic run_inside();
    control_frames();
    for (int c = 0; c < 4; c++) begin
      frame_with(c, 1, 1 + c % 3, CLEAN, LINE_WC, input_vc(c));
      frame_with(c, 1, 1 + (c + 1) % 3, CLEAN, OTHER_WC, input_vc(c));
    end
    wait_written("frames with a DT 0x39 packet");
    check_capture(1, "frames with a DT 0x39 packet");
    replay_and_judge();
  endtask

  // Packets outside a frame, on another VC and with capture disabled are
  // checked and counted, and nothing of them is stored
  task automatic run_outside();
    flaw_t flaws [6];
    flaws = '{CLEAN, BAD_CRC, PAYLOAD_ERR, HEADER_ERR, HEADER_UNCORRECTABLE,
              HEADER_CORRECTED_BAD_CRC};
    control_frames();

    // Between frames, on the camera's VC
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 6; i++) begin
        push_reserved(c, flaws[(i + c) % 6], LINE_WC, input_vc(c));
        model::cam_gap(c, PACKET_GAP);
      end
    end
    wait_written("DT 0x39 packets between frames");
    check_capture(1, "DT 0x39 packets between frames");

    // Another VC, outside and inside a captured frame
    for (int c = 0; c < 4; c++) begin
      push_reserved(c, BAD_CRC, LINE_WC, other_vc(c));
      model::cam_gap(c, PACKET_GAP);
      frame_start(c, 1, 1, $sformatf("(DT 0x39 packets on VC %0d between its lines)", other_vc(c)));
      frame_line(c);
      push_reserved(c, CLEAN, OTHER_WC, other_vc(c));
      frame_line(c);
      push_reserved(c, PAYLOAD_ERR, LINE_WC, other_vc(c));
      frame_line(c);
      push_reserved(c, BAD_CRC, LINE_WC, other_vc(c));
      frame_line(c);
      frame_end(c);
    end
    wait_written("DT 0x39 packets on another VC");
    check_capture(1, "DT 0x39 packets on another VC");

    // Capture disabled
    write_cfg(0);
    for (int c = 0; c < 4; c++) begin
      frame_start(c, 0, 1, "(capture disabled)");
      frame_line(c);
      push_reserved(c, CLEAN, LINE_WC, input_vc(c));
      frame_line(c);
      push_reserved(c, BAD_CRC, OTHER_WC, input_vc(c));
      frame_line(c);
      push_reserved(c, PAYLOAD_ERR, LINE_WC, input_vc(c));
      frame_line(c);
      frame_end(c);
    end
    wait_written("frames with capture disabled");
    check_capture(1, "frames with DT 0x39 packets and capture disabled");

    // Capture enabled again
    write_cfg(1);
    for (int c = 0; c < 4; c++) frame_plain(c, 1, 1, "(capture enabled again)");
    wait_written("frames with capture enabled again");
    check_capture(1, "capture enabled again");
    replay_and_judge();
  endtask

  // Errors by position in the packet, one flawed packet in each frame
  task automatic run_errors();
    flaw_t flaws [7];
    flaws = '{HEADER_ERR, PAYLOAD_ERR, PAYLOAD_ERR_TWICE, BAD_CRC, CRC_WORD_ERR,
              HEADER_UNCORRECTABLE, HEADER_CORRECTED};
    control_frames();
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 7; i++)
        frame_with(c, 1, 1 + (i + c) % 3, flaws[(i + c) % 7], LINE_WC, input_vc(c));
    wait_written("frames with a flawed DT 0x39 packet");
    check_capture(1, "frames with a flawed DT 0x39 packet");
    replay_and_judge();
  endtask

  // A sot before the end of the packet: 0 an LS, 1 the long header of a
  // line just before its CRC word, 2 the frame's FE, 3 another DT 0x39
  // packet, which is checked
  task automatic cut_frame(input int c, input int variant);
    string label [4];
    label = '{"(DT 0x39 cut by LS after 5 words)",
              "(DT 0x39 cut by a line header ahead of its CRC word)",
              "(DT 0x39 cut by FE after 3 words)",
              "(DT 0x39 cut by a DT 0x39 packet with a bad CRC after 2 words)"};
    frame_start(c, 1, 1, label[variant]);
    frame_line(c);
    case (variant)
      0: begin
        push_cut(c, LINE_WC, 5);
        for (int k = 1; k < LINES; k++) frame_line(c);
      end
      1: begin
        frame_line(c, NO_PACKET, NO_PACKET, 0, payload_words(LINE_WC) - 1);
        for (int k = 2; k < LINES; k++) frame_line(c);
      end
      2: begin
        for (int k = 1; k < LINES; k++) frame_line(c);
        push_cut(c, LINE_WC, 3);
      end
      default: begin
        frame_line(c);
        push_cut(c, LINE_WC, 2);
        push_reserved(c, BAD_CRC, OTHER_WC, input_vc(c));
        for (int k = 2; k < LINES; k++) frame_line(c);
      end
    endcase
    frame_end(c);
  endtask

  task automatic run_cut();
    control_frames();
    for (int c = 0; c < 4; c++) begin
      cut_frame(c, c);
      cut_frame(c, (c + 2) % 4);
    end
    wait_written("frames with a cut DT 0x39 packet");
    check_capture(1, "frames with a cut DT 0x39 packet");
    replay_and_judge();
  endtask

  // WC above the 4,096 of a line, and above the 8 KiB of a capture buffer
  task automatic run_long();
    int    first_wc  [4];
    int    second_wc [4];
    flaw_t second    [4];
    first_wc  = '{4097, 4100, 5000, 8193};
    second_wc = '{12000, 4098, 4608, 4097};
    second    = '{CLEAN, BAD_CRC, PAYLOAD_ERR, BAD_CRC};
    control_frames();
    for (int c = 0; c < 4; c++) begin
      frame_with(c, 1, 1 + c % 3, CLEAN, first_wc[c], input_vc(c));
      frame_with(c, 1, 1 + (c + 1) % 3, second[c], second_wc[c], input_vc(c));
    end
    wait_written("frames with a long DT 0x39 packet");
    check_capture(1, "frames with a long DT 0x39 packet");
    replay_and_judge();
  endtask

  // DT 0x39 packets next to a line's long packet with no idle cycle, where
  // they share the line check's registers. A line with a bad CRC drops its
  // frame on either side of such a packet.
  task automatic run_adjacent();
    string label [5];
    label = '{"(clean DT 0x39 right after the long packet of line 2)",
              "(DT 0x39 with a bad CRC right after the long packet of line 2)",
              "(DT 0x39 with a bad CRC right before the long packet of line 2)",
              "(clean DT 0x39 right before line 2, which has a bad CRC)",
              "(clean DT 0x39 right after line 2, which has a bad CRC)"};
    control_frames();
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < 5; f++) begin
        frame_start(c, 1, 1, label[f]);
        frame_line(c);
        case (f)
          0: frame_line(c, NO_PACKET, CLEAN);
          1: frame_line(c, NO_PACKET, BAD_CRC);
          2: frame_line(c, BAD_CRC, NO_PACKET);
          3: frame_line(c, CLEAN, NO_PACKET, 1);
          default: frame_line(c, NO_PACKET, CLEAN, 1);
        endcase
        for (int k = 2; k < LINES; k++) frame_line(c);
        frame_end(c);
      end
    end
    wait_written("frames with a DT 0x39 packet next to a line");
    check_capture(1, "frames with a DT 0x39 packet next to a line");
    replay_and_judge();
  endtask

  // Line writes held back while a frame with six DT 0x39 packets comes in,
  // one of them longer than the camera's 8 KiB capture buffer. The lines
  // and the FE fill the eight descriptor entries, so the frame is dropped
  // if the packets take entries or line-store words.
  task automatic run_queue();
    control_frames();
    hold_writes = 1;
    for (int c = 0; c < 4; c++) begin
      int lines;
      lines = (c >= 2) ? LINES : QUEUE_LINES;
      frame_start(c, 1, 1, $sformatf("(%0d lines and six DT 0x39 packets with line writes held back)",
                                     lines));
      push_reserved(c, CLEAN, OTHER_WC, input_vc(c));
      push_reserved(c, CLEAN, LINE_WC, input_vc(c));
      for (int k = 0; k < lines; k++) begin
        frame_line(c);
        if (k < 4) push_reserved(c, CLEAN, k == 1 ? HUGE_WC : LINE_WC + 8 * k, input_vc(c));
      end
      frame_end(c);
    end
    wait_drained("frames with line writes held back");
    core_cycles(longint'(FRAME_GAP));
    if (writes_open != 0)
      bench_error($sformatf("%0d write bursts taken while writes were held back", writes_open));
    hold_writes = 0;
    wait_written("frames with line writes held back");
    check_capture(1, "frames with line writes held back");
    replay_and_judge();
  endtask

  // The capture units run on through a link reset, so the frame reaches its
  // FE, and the packet's CRC is still checked
  task automatic run_link_reset();
    longint release_edge;
    control_frames();
    for (int c = 0; c < 4; c++) begin
      frame_start(c, 1, 1, $sformatf("(rst_link_n inside a DT 0x39 packet, WC %0d, %s)",
                                     LINK_RESET_WC, c % 2 == 1 ? "bad CRC" : "clean"));
      frame_line(c);
      push_reserved(c, c % 2 == 1 ? BAD_CRC : CLEAN, LINK_RESET_WC, input_vc(c));
      for (int k = 1; k < LINES; k++) frame_line(c);
      frame_end(c);
    end
    reset_in_packet(0, LINK_RESET_AFTER, release_edge);
    for (int c = 0; c < 4; c++) frame_with(c, 1, 2, CLEAN, OTHER_WC, input_vc(c));
    wait_written("frames around the link reset");
    check_capture(1, "frames around the link reset");
    replay_and_judge();
  endtask

  // A core reset loses the frame and disables capture. The first word that
  // the capture units take comes at the fourth edge after the release:
  // cameras 0 and 1 start a DT 0x39 packet with a bad CRC there, cameras 2
  // and 3 send the rest of the cut packet there, which must not complete
  // its check, and then such a packet.
  task automatic run_core_reset();
    longint       release_edge;
    line_record_t cut [4];
    int           words;
    control_frames();
    words = payload_words(CORE_RESET_WC);
    for (int c = 0; c < 4; c++) begin
      frame_start(c, 1, 1, "(lost at the core reset)");
      frame_line(c);
      cut[c] = new_packet(c, DT_CFG, CORE_RESET_WC, input_vc(c));
      push_header(c, cut[c], 24'h0, 0);
      push_payload(c, cut[c], 0, CORE_RESET_AFTER + CORE_RESET_DURING, -1, -1);
    end
    reset_in_packet(1, CORE_RESET_AFTER, release_edge);
    for (int c = 0; c < 4; c++) begin
      open_captured[c] = 0;
      if (cam_q[c].size() != 0)
        bench_error($sformatf("camera %0d still has %0d words queued at the rst_core_n release", c,
                              cam_q[c].size()));
      cam_q[c].delete();
      model::cam_wait_edge(c, release_edge + 4);
      pin_first_edge[c] = -1;
      pin_watch[c]      = 1;
      if (c >= 2) begin
        push_payload(c, cut[c], CORE_RESET_AFTER + CORE_RESET_DURING, words, -1, -1);
        model::cam_gap(c, PACKET_GAP);
      end
      push_reserved(c, BAD_CRC, LINE_WC, input_vc(c));
    end
    wait_written("packets after the core reset");
    for (int c = 0; c < 4; c++)
      if (pin_first_edge[c] != release_edge + 4 || pin_first_sot[c] != (c < 2))
        bench_error($sformatf("camera %0d first word after the release at edge %0d (sot %0d), %0d intended",
                              c, pin_first_edge[c], pin_first_sot[c], release_edge + 4));
    check_capture(1, "DT 0x39 packet at the fourth edge after the core reset");

    // Registers again, CFG last, with a frame sent while capture is still off
    setup_rings();
    for (int c = 0; c < 4; c++) frame_with(c, 0, 1, CLEAN, LINE_WC, input_vc(c));
    wait_written("frame before CFG is written");
    check_capture(1, "frame before CFG is written after the core reset");
    write_cfg(1);
    for (int c = 0; c < 4; c++) frame_with(c, 1, 1, CLEAN, LINE_WC, input_vc(c));
    wait_written("frame after the core reset");
    check_capture(1, "frame after the core reset");
    replay_and_judge();
  endtask

  // Idle cycles inside DT 0x39 packets, right before the last payload word
  // and the words that carry the CRC, with the CRC at each byte position.
  // Each packet is clean, has a bad CRC or has a PHY error on its last
  // word, and the line after one in a frame has idle cycles of its own.
  task automatic run_gaps();
    flaw_t flaws [3];
    flaws = '{CLEAN, BAD_CRC, CRC_WORD_ERR};
    control_frames();

    // Between frames
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 3 * GAP_SIZES; i++) begin
        push_reserved(c, flaws[(i + c) % 3], GAP_WC[i / 3], input_vc(c), 1 + (i + c) % 4);
        model::cam_gap(c, PACKET_GAP);
      end
    end
    wait_written("DT 0x39 packets with idle cycles between frames");
    check_capture(1, "DT 0x39 packets with idle cycles between frames");

    // Inside a frame, ahead of lines 2 to 4
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < GAP_SIZES; f++) begin
        frame_start(c, 1, 1, $sformatf("(DT 0x39 packets and lines with idle cycles, WC %0d)",
                                       GAP_WC[f]));
        frame_line(c);
        for (int k = 1; k < LINES; k++) begin
          int gap;
          gap = 1 + (k + f + c) % 3;
          push_reserved(c, flaws[(k + f + c) % 3], GAP_WC[f], input_vc(c), gap);
          frame_line(c, NO_PACKET, NO_PACKET, 0, -1, gap);
        end
        frame_end(c);
      end
    end
    wait_written("frames with DT 0x39 packets with idle cycles");
    for (int c = 0; c < 4; c++)
      if (pin_idle_ends[c] != 6 * GAP_SIZES)
        bench_error($sformatf("camera %0d sent %0d DT 0x39 packets with an idle cycle before the last word, %0d intended",
                              c, pin_idle_ends[c], 6 * GAP_SIZES));
    check_capture(1, "frames with DT 0x39 packets with idle cycles");
    replay_and_judge();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    $display("config type: case %s, %0d misses, %0d bench errors", test_case, misses,
             bench_errors);
    if (misses == 0 && bench_errors == 0 && reached_end) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "configuration-type test failed");
    end
  endtask

  initial begin
    forget_capture();
    forget_replay();
    for (int c = 0; c < 4; c++) begin
      open_captured[c]  = 0;
      open_dropped[c]   = 0;
      open_replay[c]    = 0;
      open_lines[c]     = 0;
      camera_frames[c]  = 0;
      pin_dt[c]         = 6'h00;
      pin_words[c]      = 0;
      pin_total[c]      = 0;
      pin_watch[c]      = 0;
      pin_first_edge[c] = -1;
      pin_first_sot[c]  = 0;
      pin_idle[c]       = 0;
      pin_idle_ends[c]  = 0;
    end
    model::sb_init();
    #1;
    power_on();
    setup_rings();
    write_cfg(1);
    case (test_case)
      "inside":     run_inside();
      "outside":    run_outside();
      "errors":     run_errors();
      "cut":        run_cut();
      "long":       run_long();
      "adjacent":   run_adjacent();
      "queue":      run_queue();
      "link_reset": run_link_reset();
      "core_reset": run_core_reset();
      "gaps":       run_gaps();
      default:      bench_error($sformatf("unknown case %s", test_case));
    endcase
    reached_end = 1;
    finish_run();
  end

  initial begin
    #(LIMIT_NS);
    bench_error($sformatf("watchdog: still running after %0.0f ns", LIMIT_NS));
    finish_run();
  end

endmodule
