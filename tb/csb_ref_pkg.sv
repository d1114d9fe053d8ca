// ----------------------------------------------------------------------------
// csb_ref_pkg.sv : transaction-level reference model and scoreboard
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package csb_ref_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int MAX_LINES  = 4096;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_BEATS  = 256;

  localparam logic [5:0] DT_FS  = 6'h00;
  localparam logic [5:0] DT_FE  = 6'h01;
  localparam logic [5:0] DT_LS  = 6'h02;
  localparam logic [5:0] DT_LE  = 6'h03;
  localparam logic [5:0] DT_CFG = 6'h39;

  localparam logic [15:0] A_NAME0   = 16'h0000;
  localparam logic [15:0] A_NAME1   = 16'h0001;
  localparam logic [15:0] A_VERSION = 16'h0002;
  localparam logic [15:0] A_ERR     = 16'h0008;
  localparam logic [15:0] A_STATUS  = 16'h0009;
  localparam logic [15:0] A_GCMD    = 16'h000A;

  localparam int R_CFG     = 'h00;
  localparam int R_RING_LO = 'h01;
  localparam int R_RING_HI = 'h02;
  localparam int R_LINES   = 'h03;
  localparam int R_COUNT   = 'h04;
  localparam int R_LTIME   = 'h05;
  localparam int R_FTIME   = 'h06;
  localparam int R_CMD     = 'h08;
  localparam int R_REGWEN  = 'h09;
  localparam int R_CNT0    = 'h10;

  localparam int C_CAPTURED = 0;
  localparam int C_CAPDROP  = 1;
  localparam int C_SENT     = 2;
  localparam int C_RDROP    = 3;
  localparam int C_LATE     = 4;
  localparam int C_CRC      = 5;
  localparam int C_ECCCOR   = 6;
  localparam int C_ECCERR   = 7;
  localparam int C_AXIERR   = 8;

  localparam logic [5:0] CMD_START     = 6'h1D;
  localparam logic [5:0] CMD_STOP      = 6'h2E;
  localparam logic [5:0] CMD_CLEAR     = 6'h31;
  localparam logic [5:0] CMD_CLEAR_ERR = 6'h16;

  localparam int EXP_AUTO    = 0;
  localparam int EXP_CAPTURE = 1;
  localparam int EXP_MAY     = 2;
  localparam int EXP_DROP    = 3;

  function automatic logic [15:0] cam_addr(input int c, input int r);
    return 16'h2100 + 16'(c) * 16'h0100 + 16'(r);
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int  errors      = 0;
  bit  verbose     = 0;
  int  fail_prints = 0;
  real core_period = 0.938;

  function automatic void fail(input string msg);
    errors++;
    if (fail_prints < 40) $display("FAIL %0.3f ns: %s", $realtime, msg);
    if (fail_prints == 40) $display("FAIL further failures not printed");
    fail_prints++;
  endfunction

  // ==========================================================================
  // CSI-2 header ECC and payload CRC
  // ==========================================================================

  // Syndrome column of each header bit, from the CSI-2 v1.x parity equations
  function automatic logic [5:0] ecc_column(input int bit_index);
    logic [5:0] col [24];
    col = '{6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
            6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
            6'h31, 6'h32, 6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B};
    return col[bit_index];
  endfunction

  function automatic logic [5:0] ecc6(input logic [23:0] d);
    logic [5:0] p;
    p = 6'h00;
    for (int i = 0; i < 24; i++) if (d[i]) p ^= ecc_column(i);
    return p;
  endfunction

  function automatic logic [31:0] make_header(input logic [1:0] vc, input logic [5:0] dt,
                                              input logic [15:0] wc);
    logic [23:0] d;
    d = {wc, vc, dt};
    return {2'b00, ecc6(d), d};
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] b);
    logic [15:0] r;
    r = crc;
    for (int i = 0; i < 8; i++) begin
      if (r[0] ^ b[i]) r = (r >> 1) ^ 16'h8408;
      else r = r >> 1;
    end
    return r;
  endfunction

  // Payload bytes are a hash of the line seed, so no payload is stored
  function automatic logic [31:0] pay_word(input logic [31:0] seed, input int n4);
    logic [31:0] x;
    x = seed ^ (32'(n4) * 32'h9E3779B1);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [7:0] pay_byte(input logic [31:0] seed, input int n);
    logic [31:0] w;
    w = pay_word(seed, n >> 2);
    return w[8*(n%4) +: 8];
  endfunction

  function automatic logic [15:0] payload_crc(input logic [31:0] seed, input int wc);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int n = 0; n < wc; n++) crc = crc16_byte(crc, pay_byte(seed, n));
    return crc;
  endfunction

  function automatic int popcount32(input logic [31:0] v);
    int n;
    n = 0;
    for (int i = 0; i < 32; i++) if (v[i]) n++;
    return n;
  endfunction

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] m_cfg     [4];
  logic [31:0] m_ring_lo [4];
  logic [31:0] m_ring_hi [4];
  logic [31:0] m_lines   [4];
  logic [31:0] m_count   [4];
  logic [31:0] m_ltime   [4];
  logic [31:0] m_ftime   [4];
  bit          m_replaying [4];
  logic [31:0] m_err;
  bit          m_err_info_any;
  realtime     m_start_time [4];

  // Counter totals and the totals at the last CLEAR or reset
  longint      tot      [4][9];
  longint      tot_base [4][9];
  bit          late_lines_zero = 0;

  // Replay-side state that configuration commands touch
  int          clear_epoch [4];
  int          rp_next_num [4];
  bit          rp_first_fs [4];
  int          comp_q [4][$];
  bit          allow_replay_drop = 0;

  function automatic void set_err(input logic [7:0] code, input logic [23:0] info,
                                  input bit info_any = 0);
    if (m_err == 32'h0) begin
      m_err = {code, info};
      m_err_info_any = info_any;
    end
  endfunction

  function automatic logic [39:0] ring_base(input int c);
    return {m_ring_hi[c][7:0], m_ring_lo[c][31:13], 13'h0};
  endfunction

  function automatic bit locked_reg(input int r);
    return r <= R_FTIME;
  endfunction

  // Apply a configuration write as the design must execute it

  // Expected read data; check is cleared where the value is not predictable,
  // and low/high bound a counter that has a range

  // ==========================================================================
  // Stimulus records
  // ==========================================================================

  typedef struct packed {
    logic [5:0]  dt;
    logic [1:0]  vc;
    logic [15:0] wc;
    logic [31:0] seed;
    logic [15:0] crc;
  } line_t;

  line_t line_pool [MAX_LINES];
  int    line_used = 0;
  int    seed_next = 1;

  int      fr_camera   [MAX_FRAMES];
  int      fr_first    [MAX_FRAMES];
  int      fr_lines    [MAX_FRAMES];
  int      fr_drop_at  [MAX_FRAMES];   // first bad line index, fr_lines when none
  bit      fr_good     [MAX_FRAMES];
  int      fr_expect   [MAX_FRAMES];
  logic [1:0] fr_vc    [MAX_FRAMES];
  bit      fr_fs_bad   [MAX_FRAMES];
  bit      fr_fs_fix   [MAX_FRAMES];
  int      fr_n_corr   [MAX_FRAMES];
  int      fr_n_eccerr [MAX_FRAMES];
  int      fr_n_crc    [MAX_FRAMES];
  bit      fr_entered  [MAX_FRAMES];
  bit      fr_dead     [MAX_FRAMES];
  bit      fr_fe_sent  [MAX_FRAMES];
  realtime fr_fe_time  [MAX_FRAMES];
  int      fr_epoch    [MAX_FRAMES];
  logic [1:0] fr_out_vc [MAX_FRAMES];
  int      fr_buffer   [MAX_FRAMES];
  int      fr_written  [MAX_FRAMES];   // lines whose header burst has been written
  int      fr_b_wait   [MAX_FRAMES];
  bit      fr_b_error  [MAX_FRAMES];
  bit      fr_complete [MAX_FRAMES];
  bit      fr_replayed [MAX_FRAMES];
  int      frame_used = 0;

  // Frame builder staging area
  int          fb_n;
  logic [5:0]  fb_dt      [256];
  int          fb_wc      [256];
  logic [31:0] fb_ls_mask [256];
  logic [31:0] fb_hd_mask [256];
  logic [31:0] fb_le_mask [256];
  bit          fb_crc_bad [256];
  int          fb_phy     [256];
  int          fb_gap     [256];
  logic [31:0] fb_fs_mask;
  logic [31:0] fb_fe_mask;
  bit          fb_no_ls;
  bit          fb_no_fe;

  // Camera word queues for the drivers
  typedef struct packed {
    logic [31:0] data;
    logic        sot;
    logic        err;
    logic [1:0]  kind;    // 0 word, 1 gap, 2 wait for an edge
    logic        fs;
    logic        fe;
    logic [15:0] frame;
    logic [31:0] count;
  } cam_word_t;

  cam_word_t cam_q [4][$];
  int        cam_pct [4];
  int        cam_fnum [4];
  longint    cam_words [4];
  realtime   cam_first [4];
  realtime   cam_last  [4];
  bit        cam_count_on = 0;
  int        cam_frames [4][$];
  int        cam_open [4] = '{-1, -1, -1, -1};   // frame entered and not yet ended

  // Core reset state seen by the camera side
  bit        core_in_reset = 1;
  longint    core_ok_edge  = 64'h7FFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Capture scoreboard: AXI write bursts
  // ==========================================================================

  int cap_pos       [4];   // position in cam_frames of the frame being written
  int cap_search    [4];   // first position that a new frame may take
  int cap_next_line [4];
  bit cap_next_hdr  [4];
  int ring_ptr      [4];
  int bq_frame [4][$];
  int bq_line  [4][$];

  logic [255:0] wb_data [MAX_BEATS];
  logic [31:0]  wb_strb [MAX_BEATS];

  function automatic int words_of(input int wc);
    return (wc + 31) / 32;
  endfunction

  // ==========================================================================
  // Replay scoreboard: link transmit stream
  // ==========================================================================

  int      rp_cursor [4];
  int      rp_state  [4];   // 0 idle, 1 in frame, 2 after LS, 3 after long packet
  int      rp_frame  [4];
  int      rp_line   [4];
  int      rp_num_low [4];  // lowest FS number accepted after a link reset
  realtime rp_fs_time [4];
  realtime rp_ls_time [4];
  bit      rp_pace_ok [4];
  int      rp_cut [4];
  int      rp_frames_seen [4];
  realtime rp_last_time [4];
  bit      pace_check = 0;
  real     pace_tol_ns = 400.0;
  int      max_wc_seen = 0;

  logic [127:0] lp_beat [$];
  int      lp_expect = 0;
  bit      lp_cut_ok = 0;
  bit      lp_need_sot = 0;
  int      line_open_vc = -1;
  int      link_packets = 0;

  logic [15:0] resp_addr [$];
  logic [31:0] resp_data [$];

  // Link receive stimulus: {sot, data}
  logic [32:0] rx_q [$];
  int          rx_gap_pct = 0;
  longint      rx_accepted = 0;

  // ==========================================================================
  // Model operations
  // ==========================================================================

  // Static methods, so that the compiled bench holds one body of each
  class model;

    // Register model
    static function automatic void reg_reset();
      for (int c = 0; c < 4; c++) begin
        m_cfg[c]       = 32'h0;
        m_ring_lo[c]   = 32'h0;
        m_ring_hi[c]   = 32'h0;
        m_lines[c]     = 32'h0438;
        m_count[c]     = 32'h4;
        m_ltime[c]     = 32'h1000;
        m_ftime[c]     = 32'h0010_0000;
        m_replaying[c] = 0;
        for (int i = 0; i < 9; i++) begin
          tot[c][i]      = 0;
          tot_base[c][i] = 0;
        end
      end
      m_err = 32'h0;
      m_err_info_any = 0;
    endfunction

    static function automatic void clear_counters(input int c);
      for (int i = 0; i < 9; i++) tot_base[c][i] = tot[c][i];
      rp_next_num[c] = 1;
      clear_epoch[c]++;
    endfunction

    static function automatic void reg_write(input logic [15:0] addr, input logic [31:0] data);
      int c;
      int r;
      if (addr == A_GCMD) begin
        if (data[5:0] == CMD_CLEAR_ERR) begin
          m_err = 32'h0;
          m_err_info_any = 0;
        end
        else set_err(8'h01, {addr, data[7:0]});
        return;
      end
      if (addr[15:8] >= 8'h21 && addr[15:8] <= 8'h24) begin
        c = int'(addr[15:8]) - 'h21;
        r = int'(addr[7:0]);
        if (locked_reg(r)) begin
          if (m_replaying[c]) begin
            set_err(8'h02, {addr, 8'h00});
            return;
          end
          case (r)
            R_CFG: begin
              for (int d = 0; d < 4; d++) begin
                if (d != c && data[0] && m_cfg[d][0] && m_cfg[d][4:3] == data[4:3]) begin
                  set_err(8'h05, {addr, 6'h00, data[4:3]});
                  return;
                end
              end
              m_cfg[c] = {27'h0, data[4:0]};
            end
            R_RING_LO: m_ring_lo[c] = {data[31:13], 13'h0};
            R_RING_HI: m_ring_hi[c] = {24'h0, data[7:0]};
            R_LINES:   m_lines[c]   = {16'h0, data[15:0]};
            R_COUNT: begin
              if (data[5:0] == 0 || data[5:0] > 32) set_err(8'h04, {addr, data[7:0]});
              else m_count[c] = {26'h0, data[5:0]};
            end
            R_LTIME:   m_ltime[c]   = {8'h0, data[23:0]};
            R_FTIME:   m_ftime[c]   = {4'h0, data[27:0]};
            default: ;
          endcase
          return;
        end
        if (r == R_CMD) begin
          if (data[5:0] == CMD_START) begin
            if (!m_replaying[c]) begin
              m_replaying[c]  = 1;
              m_start_time[c] = $realtime;
              rp_first_fs[c]  = 1;
            end
          end
          else if (data[5:0] == CMD_STOP) ;
          else if (data[5:0] == CMD_CLEAR) clear_counters(c);
          else set_err(8'h01, {addr, data[7:0]});
          return;
        end
        if (r == R_REGWEN || (r >= R_CNT0 && r <= R_CNT0 + 8)) return;
      end
      if (addr == A_NAME0 || addr == A_NAME1 || addr == A_VERSION || addr == A_ERR ||
          addr == A_STATUS) return;
      set_err(8'h03, {addr, 8'h00});
    endfunction

    static function automatic void reg_read(input logic [15:0] addr, output logic [31:0] value,
                                     output logic [31:0] mask, output longint low,
                                     output longint high);
      int c;
      int r;
      value = 32'h0;
      mask  = 32'hFFFF_FFFF;
      low   = -1;
      high  = -1;
      case (addr)
        A_NAME0:   begin value = 32'h6373_6220; return; end
        A_NAME1:   begin value = 32'h706f_7274; return; end
        A_VERSION: begin value = 32'h302e_3130; return; end
        A_ERR: begin
          value = m_err;
          if (m_err_info_any) mask = 32'hFF00_0000;
          return;
        end
        A_STATUS: begin
          for (int d = 0; d < 4; d++) begin
            value[d]   = m_replaying[d];
            value[d+4] = m_cfg[d][0];
          end
          return;
        end
        default: ;
      endcase
      if (addr[15:8] >= 8'h21 && addr[15:8] <= 8'h24) begin
        c = int'(addr[15:8]) - 'h21;
        r = int'(addr[7:0]);
        case (r)
          R_CFG:     begin value = m_cfg[c];     return; end
          R_RING_LO: begin value = m_ring_lo[c]; return; end
          R_RING_HI: begin value = m_ring_hi[c]; return; end
          R_LINES:   begin value = m_lines[c];   return; end
          R_COUNT:   begin value = m_count[c];   return; end
          R_LTIME:   begin value = m_ltime[c];   return; end
          R_FTIME:   begin value = m_ftime[c];   return; end
          R_REGWEN:  begin value = {31'h0, !m_replaying[c]}; return; end
          default: ;
        endcase
        if (r >= R_CNT0 && r <= R_CNT0 + 8) begin
          counter_range(c, r - R_CNT0, low, high);
          value = 32'(low);
          if (low != high) mask = 32'h0;
          return;
        end
      end
      set_err(8'h03, {addr, 8'h00});
    endfunction

    // Frame builder
    static function automatic void fb_begin();
      fb_n = 0;
      fb_fs_mask = 0;
      fb_fe_mask = 0;
      fb_no_ls = 0;
      fb_no_fe = 0;
    endfunction

    static function automatic void fb_line(input logic [5:0] dt, input int wc);
      fb_dt[fb_n]      = dt;
      fb_wc[fb_n]      = wc;
      fb_ls_mask[fb_n] = 0;
      fb_hd_mask[fb_n] = 0;
      fb_le_mask[fb_n] = 0;
      fb_crc_bad[fb_n] = 0;
      fb_phy[fb_n]     = -1;
      fb_gap[fb_n]     = 0;
      fb_n++;
    endfunction

    static function automatic void push_word(input int c, input logic [31:0] data, input bit sot,
                                      input bit err, input bit fs, input bit fe, input int f);
      cam_word_t w;
      w = '0;
      w.data  = data;
      w.sot   = sot;
      w.err   = err;
      w.fs    = fs;
      w.fe    = fe;
      w.frame = 16'(f);
      cam_q[c].push_back(w);
    endfunction

    static function automatic void cam_gap(input int c, input int cycles);
      cam_word_t w;
      if (cycles <= 0) return;
      w = '0;
      w.kind  = 2'd1;
      w.count = 32'(cycles);
      cam_q[c].push_back(w);
    endfunction

    static function automatic void cam_wait_edge(input int c, input longint edge_number);
      cam_word_t w;
      w = '0;
      w.kind  = 2'd2;
      w.count = 32'(edge_number);
      cam_q[c].push_back(w);
    endfunction

    // Build the staged frame into camera c's queue; returns the frame index
    static function automatic int fb_send(input int c, input logic [1:0] vc, input int expect_kind = EXP_AUTO,
                                   input int gap_after = 0);
      int f;
      int drop;
      int buf_lines;
      logic [31:0] hdr;
      logic [15:0] crc;
      logic [7:0]  bytes [$];
      logic [31:0] w;
      bit          good;
      int          drop_after;
      f = frame_used++;
      drop_after = -1;
      fr_camera[f]   = c;
      fr_first[f]    = line_used;
      fr_lines[f]    = fb_n;
      fr_vc[f]       = vc;
      fr_epoch[f]    = 0;
      fr_entered[f]  = 0;
      fr_dead[f]     = 0;
      fr_fe_sent[f]  = 0;
      fr_buffer[f]   = -1;
      fr_written[f]  = 0;
      fr_b_wait[f]   = 0;
      fr_b_error[f]  = 0;
      fr_complete[f] = 0;
      fr_replayed[f] = 0;
      fr_n_corr[f]   = 0;
      fr_n_eccerr[f] = 0;
      fr_n_crc[f]    = 0;
      fr_fs_bad[f]   = popcount32(fb_fs_mask) >= 2;
      fr_fs_fix[f]   = popcount32(fb_fs_mask) == 1;
      buf_lines      = int'(m_lines[c][15:0]);
      drop = fb_n;
      good = !fr_fs_bad[f];
      cam_frames[c].push_back(f);

      // FS
      cam_fnum[c]++;
      hdr = make_header(vc, DT_FS, 16'(cam_fnum[c])) ^ fb_fs_mask;
      push_word(c, hdr, 1, 0, 1, 0, f);

      for (int k = 0; k < fb_n; k++) begin
        line_t l;
        bit bad;
        l.dt   = fb_dt[k];
        l.vc   = vc;
        l.wc   = 16'(fb_wc[k]);
        l.seed = 32'(seed_next) * 32'h2545_F491 + 32'(c);
        seed_next++;
        crc = payload_crc(l.seed, fb_wc[k]);
        l.crc = fb_crc_bad[k] ? (crc ^ 16'h5A3C) : crc;
        line_pool[line_used++] = l;

        // Counted events and the frame's drop point
        bad = 0;
        if (drop == fb_n && drop_after < 0) begin
          if (popcount32(fb_ls_mask[k]) == 1) fr_n_corr[f]++;
          if (popcount32(fb_ls_mask[k]) >= 2) begin fr_n_eccerr[f]++; bad = 1; end
          if (!bad) begin
            if (popcount32(fb_hd_mask[k]) == 1) fr_n_corr[f]++;
            if (popcount32(fb_hd_mask[k]) >= 2) begin fr_n_eccerr[f]++; bad = 1; end
          end
          if (!bad && fb_wc[k] > 4096) bad = 1;
          if (!bad && k >= buf_lines) bad = 1;
          if (!bad && fb_phy[k] >= 0) bad = 1;
          if (!bad && fb_crc_bad[k]) begin fr_n_crc[f]++; bad = 1; end
          if (bad) begin
            drop = k;
            good = 0;
          end
          else begin
            if (popcount32(fb_le_mask[k]) == 1) fr_n_corr[f]++;
            if (popcount32(fb_le_mask[k]) >= 2) begin
              fr_n_eccerr[f]++;
              drop_after = k + 1;
              good = 0;
            end
          end
        end

        // LS
        if (!fb_no_ls) begin
          hdr = make_header(vc, DT_LS, 16'(k + 1)) ^ fb_ls_mask[k];
          push_word(c, hdr, 1, 0, 0, 0, f);
        end

        // Long packet
        hdr = make_header(vc, fb_dt[k], 16'(fb_wc[k])) ^ fb_hd_mask[k];
        push_word(c, hdr, 1, 0, 0, 0, f);
        bytes.delete();
        for (int n = 0; n < fb_wc[k]; n++) bytes.push_back(pay_byte(l.seed, n));
        bytes.push_back(l.crc[7:0]);
        bytes.push_back(l.crc[15:8]);
        while (bytes.size() % 4 != 0) bytes.push_back(8'h00);
        for (int i = 0; i < bytes.size() / 4; i++) begin
          w = {bytes[4*i+3], bytes[4*i+2], bytes[4*i+1], bytes[4*i]};
          push_word(c, w, 0, fb_phy[k] == i, 0, 0, f);
        end

        // LE
        if (!fb_no_ls) begin
          hdr = make_header(vc, DT_LE, 16'(k + 1)) ^ fb_le_mask[k];
          push_word(c, hdr, 1, 0, 0, 0, f);
        end
        cam_gap(c, fb_gap[k]);
      end

      // FE
      if (drop == fb_n && drop_after < 0) begin
        if (popcount32(fb_fe_mask) == 1) fr_n_corr[f]++;
        if (popcount32(fb_fe_mask) >= 2) begin fr_n_eccerr[f]++; good = 0; end
      end
      hdr = make_header(vc, DT_FE, 16'(cam_fnum[c])) ^ fb_fe_mask;
      if (!fb_no_fe) push_word(c, hdr, 1, 0, 0, 1, f);
      cam_gap(c, gap_after);

      // A bad LE leaves its own line free to be written before the drop
      fr_drop_at[f] = (drop_after >= 0) ? drop_after : drop;
      fr_good[f]    = good;
      fr_expect[f]  = expect_kind;
      return f;
    endfunction

    // Simple frame of equal lines
    static function automatic int send_frame(input int c, input logic [1:0] vc, input int n,
                                      input int wc, input int expect_kind = EXP_AUTO,
                                      input int gap_after = 0);
      fb_begin();
      for (int k = 0; k < n; k++) fb_line(6'h2B, wc);
      return fb_send(c, vc, expect_kind, gap_after);
    endfunction

    // Camera events from the drivers
    static function automatic void cam_fs(input int f, input longint sample_edge);
      int c;
      c = fr_camera[f];
      fr_epoch[f]  = clear_epoch[c];
      fr_out_vc[f] = m_cfg[c][4:3];
      if (core_in_reset || sample_edge < core_ok_edge) begin
        fr_dead[f] = 1;
        return;
      end
      if (!m_cfg[c][0] || m_cfg[c][2:1] != fr_vc[f]) return;
      if (fr_fs_bad[f]) begin
        tot[c][C_ECCERR]++;
        return;
      end
      if (fr_fs_fix[f]) tot[c][C_ECCCOR]++;
      fr_entered[f] = 1;

      // An FS inside a frame drops that frame and the one it starts
      if (cam_open[c] >= 0) begin
        fr_good[cam_open[c]] = 0;
        fr_good[f] = 0;
        fr_drop_at[f] = 0;
        cam_fe(cam_open[c]);
        cam_open[c] = -1;
        return;
      end
      cam_open[c] = f;
    endfunction

    // FE header outside any frame
    static function automatic void cam_lone_fe(input int c, input logic [1:0] vc);
      push_word(c, make_header(vc, DT_FE, 16'h0), 1, 0, 0, 0, 0);
    endfunction

    static function automatic void cam_fe(input int f);
      int c;
      c = fr_camera[f];
      if (cam_open[c] == f) cam_open[c] = -1;
      fr_fe_sent[f] = 1;
      fr_fe_time[f] = $realtime;
      if (!fr_entered[f] || fr_dead[f]) return;
      tot[c][C_ECCCOR] += longint'(fr_n_corr[f]);
      tot[c][C_ECCERR] += longint'(fr_n_eccerr[f]);
      tot[c][C_CRC]    += longint'(fr_n_crc[f]);
      try_complete(f);
    endfunction

    // Capture scoreboard
    static function automatic void try_complete(input int f);
      int c;
      c = fr_camera[f];
      if (fr_complete[f] || fr_dead[f] || !fr_entered[f] || !fr_good[f] || !fr_fe_sent[f]) return;
      if (fr_written[f] != fr_lines[f] || fr_b_wait[f] != 0 || fr_b_error[f]) return;
      if (fr_lines[f] == 0) fr_buffer[f] = ring_ptr[c];
      fr_complete[f] = 1;
      ring_ptr[c] = (fr_buffer[f] + 1) % int'(m_count[c][5:0]);
      comp_q[c].push_back(f);
      rp_last_time[c] = $realtime;
      tot[c][C_CAPTURED]++;
    endfunction

    static function automatic bit line_payload_matches(input line_t l, input int beats);
      int n;
      for (int i = 0; i < beats; i++) begin
        for (int j = 0; j < 32; j++) begin
          n = 32 * i + j;
          if (n < l.wc && wb_data[i][8*j +: 8] != pay_byte(l.seed, n)) return 0;
        end
      end
      return 1;
    endfunction

    static function automatic bit line_header_matches(input line_t l, input int k);
      return wb_data[0][15:0] == l.wc && wb_data[0][21:16] == l.dt && wb_data[0][23:22] == l.vc &&
             wb_data[0][39:24] == l.crc && wb_data[0][55:40] == 16'(k) &&
             wb_data[0][255:56] == '0;
    endfunction

    // One completed AXI write burst, beats in wb_data and wb_strb
    static function automatic void sb_write_burst(input int id, input longint unsigned addr, input int len);
      int c;
      longint unsigned base;
      longint unsigned pitch;
      longint unsigned rel;
      longint unsigned off;
      int b;
      int k;
      bit hdr;
      int f;
      int pos;
      line_t l;
      string where;
      if (id > 3) begin
        fail($sformatf("AW: AWID %0d is not a camera", id));
        return;
      end
      c = id;
      base  = 64'(ring_base(c));
      pitch = 64'(m_lines[c][15:0]) * 8192;
      if (addr < base || addr >= base + pitch * 64'(m_count[c][5:0])) begin
        fail($sformatf("AW camera %0d: address %h outside its ring", c, addr));
        return;
      end
      rel = addr - base;
      b   = int'(rel / pitch);
      off = rel % pitch;
      k   = int'(off / 8192);
      if (off % 8192 == 4096) hdr = 1;
      else if (off % 8192 == 0) hdr = 0;
      else begin
        fail($sformatf("AW camera %0d: address %h is neither a line nor a line header", c, addr));
        return;
      end
      where = $sformatf("camera %0d buffer %0d line %0d %s", c, b, k, hdr ? "header" : "payload");

      // Which frame this burst belongs to
      f = -1;
      if (cap_pos[c] >= 0) begin
        pos = cap_pos[c];
        if (b == fr_buffer[cam_frames[c][pos]] && k == cap_next_line[c] && hdr == cap_next_hdr[c])
          f = cam_frames[c][pos];
      end
      if (f < 0 && k == 0) begin
        for (int p = cap_search[c]; p < cam_frames[c].size(); p++) begin
          int g;
          g = cam_frames[c][p];
          if (!fr_entered[g] || fr_dead[g] || fr_lines[g] == 0) continue;
          l = line_pool[fr_first[g]];
          if (hdr != (l.wc == 0)) continue;
          if (!hdr && (len != words_of(int'(l.wc)) - 1 || !line_payload_matches(l, 1))) continue;
          if (hdr && !line_header_matches(l, 0)) continue;
          f = g;
          cap_pos[c] = p;
          cap_search[c] = p + 1;
          fr_buffer[f] = b;
          if (b != ring_ptr[c])
            fail($sformatf("AW %s: new frame written to buffer %0d, the ring pointer is at %0d",
                           where, b, ring_ptr[c]));
          break;
        end
      end
      if (f < 0) begin
        fail($sformatf("AW %s: burst matches no frame in capture (expected line %0d %s)",
                       where, cap_next_line[c], cap_next_hdr[c] ? "header" : "payload"));
        return;
      end

      // The line must exist and be a good line before the frame's drop point
      if (k >= fr_lines[f]) begin
        fail($sformatf("AW %s: frame has only %0d lines", where, fr_lines[f]));
        return;
      end
      if (k >= fr_drop_at[f]) fail($sformatf("AW %s: line at or after the frame's failing packet written",
                                             where));
      l = line_pool[fr_first[f] + k];
      if (!hdr) begin
        if (l.wc == 0) fail($sformatf("AW %s: payload burst for a WC=0 line", where));
        if (len != words_of(int'(l.wc)) - 1)
          fail($sformatf("AW %s: AWLEN %0d, expected %0d for WC %0d", where, len,
                         words_of(int'(l.wc)) - 1, l.wc));
        for (int i = 0; i <= len && i < MAX_BEATS; i++) begin
          logic [31:0] strb;
          strb = 32'hFFFF_FFFF;
          if (i == len && l.wc % 32 != 0) strb = (32'h1 << (l.wc % 32)) - 1;
          if (wb_strb[i] != strb)
            fail($sformatf("W %s beat %0d: WSTRB %h, expected %h", where, i, wb_strb[i], strb));
        end
        if (!line_payload_matches(l, len + 1))
          fail($sformatf("W %s: payload differs from the camera's line", where));
        cap_next_line[c] = k;
        cap_next_hdr[c]  = 1;
      end
      else begin
        if (len != 0) fail($sformatf("AW %s: header burst AWLEN %0d", where, len));
        if (wb_strb[0] != 32'hFFFF_FFFF) fail($sformatf("W %s: header WSTRB %h", where, wb_strb[0]));
        if (!line_header_matches(l, k))
          fail($sformatf("W %s: header beat %h, expected WC %0d DT %h VC %0d CRC %h line %0d",
                         where, wb_data[0][63:0], l.wc, l.dt, l.vc, l.crc, k));
        fr_written[f] = k + 1;
        cap_next_line[c] = k + 1;
        cap_next_hdr[c]  = (k + 1 < fr_lines[f]) ? (line_pool[fr_first[f] + k + 1].wc == 0) : 0;
      end
      fr_b_wait[f]++;
      bq_frame[c].push_back(f);
      bq_line[c].push_back(k);
    endfunction

    static function automatic void sb_bresp(input int id, input logic [1:0] resp);
      int f;
      if (id > 3) begin
        fail($sformatf("B: BID %0d", id));
        return;
      end
      if (resp != 2'b00) tot[id][C_AXIERR]++;
      if (bq_frame[id].size() == 0) return;
      f = bq_frame[id].pop_front();
      void'(bq_line[id].pop_front());
      fr_b_wait[f]--;
      if (resp != 2'b00) fr_b_error[f] = 1;
      try_complete(f);
    endfunction

    static function automatic void sb_rresp_error(input int id);
      if (id <= 3) tot[id][C_AXIERR]++;
    endfunction

    // Replay scoreboard
    static function automatic int vc_to_camera(input logic [1:0] vc);
      for (int c = 0; c < 4; c++) if (m_cfg[c][0] && m_cfg[c][4:3] == vc) return c;
      for (int c = 0; c < 4; c++) if (m_replaying[c] && m_cfg[c][4:3] == vc) return c;
      for (int c = 0; c < 4; c++)
        if (rp_cursor[c] < comp_q[c].size() && fr_out_vc[comp_q[c][rp_cursor[c]]] == vc) return c;
      return -1;
    endfunction

    // Long packet of a replayed line against line l
    static function automatic bit link_line_matches(input line_t l);
      int beats;
      beats = (int'(l.wc) + 15) / 16;
      if (lp_beat.size() != beats + 2) return 0;
      for (int i = 0; i < beats; i++) begin
        for (int j = 0; j < 16; j++) begin
          int n;
          n = 16 * i + j;
          if (n < l.wc) begin
            if (lp_beat[1+i][8*j +: 8] != pay_byte(l.seed, n)) return 0;
          end
          else if (lp_beat[1+i][8*j +: 8] != 8'h00) return 0;
        end
      end
      return lp_beat[beats+1] == {112'h0, l.crc};
    endfunction

    static function automatic void rp_frame_identify(input int c, input bit by_fe);
      int p;
      for (p = rp_cursor[c]; p < comp_q[c].size(); p++) begin
        int g;
        line_t l;
        g = comp_q[c][p];
        if (by_fe) begin
          if (fr_lines[g] == 0) break;
          continue;
        end
        if (fr_lines[g] == 0) continue;
        l = line_pool[fr_first[g]];
        if (lp_beat[0][5:0] == l.dt && lp_beat[0][23:8] == l.wc && link_line_matches(l)) break;
      end
      if (p >= comp_q[c].size()) begin
        fail($sformatf("link channel %0d: replayed frame %0s matches no stored frame", c,
                       by_fe ? "without lines" : "line 1"));
        rp_frame[c] = -2;
        return;
      end
      tot[c][C_RDROP] += longint'(p) - longint'(rp_cursor[c]);
      if (verbose && p != rp_cursor[c]) $display("%0.1f ns: channel %0d skipped %0d stored frames",
                                                 $realtime, c, p - rp_cursor[c]);
      for (int q = rp_cursor[c]; q < p; q++)
        if (fr_expect[comp_q[c][q]] != EXP_MAY && !allow_replay_drop)
          fail($sformatf("link channel %0d: stored frame %0d skipped on replay", c, comp_q[c][q]));
      rp_cursor[c] = p + 1;
      rp_frame[c]  = comp_q[c][p];
    endfunction

    static function automatic void link_packet();
      logic [31:0] h;
      logic [5:0]  dt;
      logic [1:0]  vc;
      logic [15:0] wc;
      int c;
      real tol;
      string tag;
      h  = lp_beat[0][31:0];
      dt = h[5:0];
      vc = h[7:6];
      wc = h[23:8];
      link_packets++;
      tag = $sformatf("link packet DT %h VC %0d WC %0d", dt, vc, wc);
      if (dt >= 6'h10 && dt != DT_CFG && int'(wc) > max_wc_seen) max_wc_seen = int'(wc);

      // A due packet can wait behind whole lines of the other three channels
      tol = pace_tol_ns + 3.0 * 4.0 * real'(4 + (max_wc_seen + 15) / 16);

      // Configuration response
      if (dt == DT_CFG) begin
        logic [15:0] crc;
        if (line_open_vc >= 0) fail($sformatf("%s: response inside a line", tag));
        if (vc != 0 || wc != 6) begin
          fail($sformatf("%s: response header", tag));
          return;
        end
        crc = 16'hFFFF;
        for (int j = 0; j < 6; j++) crc = crc16_byte(crc, lp_beat[1][8*j +: 8]);
        if (lp_beat[1][127:48] != '0) fail($sformatf("%s: response padding not zero", tag));
        if (lp_beat[2] != {112'h0, crc}) fail($sformatf("%s: response CRC %h, expected %h", tag,
                                                         lp_beat[2][15:0], crc));
        resp_addr.push_back(lp_beat[1][15:0]);
        resp_data.push_back(lp_beat[1][47:16]);
        return;
      end

      c = vc_to_camera(vc);
      if (c < 0) begin
        fail($sformatf("%s: no camera replays on this VC", tag));
        return;
      end
      rp_last_time[c] = $realtime;
      if (line_open_vc >= 0 && line_open_vc != int'(vc))
        fail($sformatf("%s: packet inside a line of VC %0d", tag, line_open_vc));

      case (dt)
        DT_FS: begin
          if (rp_state[c] != 0) fail($sformatf("%s: FS inside a frame", tag));
          if (wc != 16'(rp_next_num[c]) && !(rp_num_low[c] > 0 &&
              wc >= 16'(rp_num_low[c]) && wc <= 16'(rp_next_num[c] + 1)))
            fail($sformatf("%s: frame number %0d, expected %0d", tag, wc, rp_next_num[c]));
          if (pace_check && rp_first_fs[c] &&
              $realtime < m_start_time[c] + real'(m_ftime[c]) * core_period)
            fail($sformatf("%s: first FS %0.1f ns after START, FRAME_TIME is %0.1f ns", tag,
                           $realtime - m_start_time[c], real'(m_ftime[c]) * core_period));
          if (pace_check && rp_pace_ok[c] && !rp_first_fs[c] &&
              $realtime < rp_fs_time[c] + real'(m_ftime[c]) * core_period - tol)
            fail($sformatf("%s: FS %0.1f ns after the previous FS", tag, $realtime - rp_fs_time[c]));
          if (verbose) $display("%0.1f ns: channel %0d FS %0d", $realtime, c, wc);
          rp_first_fs[c] = 0;
          rp_pace_ok[c]  = 1;
          rp_fs_time[c]  = $realtime;
          rp_next_num[c] = int'(wc) + 1;
          rp_num_low[c]  = 0;
          rp_state[c] = 1;
          rp_frame[c] = -1;
          rp_line[c]  = 0;
        end
        DT_FE: begin
          if (rp_state[c] != 1) fail($sformatf("%s: FE outside a frame or inside a line", tag));
          if (wc != 16'(rp_next_num[c] - 1)) fail($sformatf("%s: FE number, FS was %0d", tag,
                                                            rp_next_num[c] - 1));
          if (rp_frame[c] == -1) rp_frame_identify(c, 1);
          if (rp_frame[c] >= 0) begin
            if (rp_line[c] != fr_lines[rp_frame[c]])
              fail($sformatf("%s: frame ended after %0d of its %0d lines", tag, rp_line[c],
                             fr_lines[rp_frame[c]]));
            else begin
              fr_replayed[rp_frame[c]] = 1;
              tot[c][C_SENT]++;
            end
            if (pace_check && rp_line[c] > 0 &&
                $realtime < rp_ls_time[c] + real'(m_ltime[c]) * core_period - tol)
              fail($sformatf("%s: FE %0.1f ns after the last LS", tag, $realtime - rp_ls_time[c]));
          end
          if (verbose) $display("%0.1f ns: channel %0d FE %0d after %0d lines", $realtime, c, wc,
                                rp_line[c]);
          rp_frames_seen[c]++;
          rp_state[c] = 0;
        end
        DT_LS: begin
          if (rp_state[c] != 1) fail($sformatf("%s: LS outside a frame", tag));
          if (wc != 16'(rp_line[c] + 1)) fail($sformatf("%s: line number, expected %0d", tag,
                                                        rp_line[c] + 1));
          if (pace_check && rp_line[c] > 0 &&
              $realtime < rp_ls_time[c] + real'(m_ltime[c]) * core_period - tol)
            fail($sformatf("%s: LS %0.1f ns after the previous LS", tag, $realtime - rp_ls_time[c]));
          rp_ls_time[c] = $realtime;
          line_open_vc = int'(vc);
          rp_state[c] = 2;
        end
        DT_LE: begin
          if (rp_state[c] != 3) fail($sformatf("%s: LE without its long packet", tag));
          if (wc != 16'(rp_line[c] + 1)) fail($sformatf("%s: line number, expected %0d", tag,
                                                        rp_line[c] + 1));
          line_open_vc = -1;
          rp_line[c]++;
          rp_state[c] = 1;
        end
        default: begin
          line_t l;
          if (dt < 6'h10) begin
            fail($sformatf("%s: unexpected short packet", tag));
            return;
          end
          if (rp_state[c] != 2) fail($sformatf("%s: long packet without LS", tag));
          rp_state[c] = 3;
          if (rp_frame[c] == -1) rp_frame_identify(c, 0);
          if (rp_frame[c] < 0) return;
          if (vc != fr_out_vc[rp_frame[c]])
            fail($sformatf("%s: output VC, configured %0d", tag, fr_out_vc[rp_frame[c]]));
          if (rp_line[c] >= fr_lines[rp_frame[c]]) begin
            fail($sformatf("%s: frame has only %0d lines", tag, fr_lines[rp_frame[c]]));
            return;
          end
          l = line_pool[fr_first[rp_frame[c]] + rp_line[c]];
          if (dt != l.dt || wc != l.wc)
            fail($sformatf("%s: line %0d expected DT %h WC %0d", tag, rp_line[c] + 1, l.dt, l.wc));
          else if (!link_line_matches(l))
            fail($sformatf("%s: line %0d payload or CRC differs from the camera's", tag,
                           rp_line[c] + 1));
        end
      endcase
    endfunction

    // One accepted link_tx beat
    static function automatic void link_beat(input logic [127:0] data, input bit sot);
      if (lp_need_sot && !sot) fail("link: first beat after a reset has no start mark");
      lp_need_sot = 0;
      if (sot) begin
        if (lp_beat.size() != 0) begin
          if (!lp_cut_ok) fail($sformatf("link: start mark after %0d of %0d beats of a packet",
                                         lp_beat.size(), lp_expect));
          lp_beat.delete();
        end
        lp_cut_ok = 0;
        if (data[127:32] != '0) fail("link: header beat bits 127:32 not zero");
        if (data[31:30] != 2'b00 || data[29:24] != ecc6(data[23:0]))
          fail($sformatf("link: header %h has a wrong ECC", data[31:0]));
        lp_beat.push_back(data);
        lp_expect = (data[5:0] < 6'h10) ? 1 : 2 + (int'(data[23:8]) + 15) / 16;
      end
      else begin
        if (lp_beat.size() == 0) begin
          if (!lp_cut_ok) fail("link: beat without a start mark outside a packet");
          return;
        end
        lp_beat.push_back(data);
      end
      if (lp_beat.size() == lp_expect) begin
        link_packet();
        lp_beat.delete();
      end
    endfunction

    // Counter range
    static function automatic void counter_range(input int c, input int i, output longint low,
                                          output longint high);
      longint pending;
      low  = tot[c][i] - tot_base[c][i];
      high = low;
      if (i == C_CAPDROP) begin
        low = 0;
        for (int p = 0; p < cam_frames[c].size(); p++) begin
          int g;
          g = cam_frames[c][p];
          if (fr_epoch[g] == clear_epoch[c] && fr_entered[g] && !fr_dead[g] && fr_fe_sent[g] &&
              !fr_complete[g]) low++;
        end
        high = low;
      end
      if (i == C_RDROP) begin
        pending = longint'(comp_q[c].size()) - longint'(rp_cursor[c]);
        high = low + pending + longint'(rp_cut[c]);
      end
      if (i == C_SENT) high = low + longint'(rp_cut[c]);
      if (i == C_LATE && !late_lines_zero) begin
        low  = 0;
        high = 64'h7FFF_FFFF;
      end
    endfunction

    // Resets
    static function automatic void sb_init();
      reg_reset();
      for (int c = 0; c < 4; c++) begin
        cam_pct[c] = 100;
        cam_fnum[c] = 0;
        cam_words[c] = 0;
        clear_epoch[c] = 0;
        rp_cut[c] = 0;
        rp_frames_seen[c] = 0;
      end
      for (int c = 0; c < 4; c++) rp_state[c] = 0;
      sb_core_reset_state();
      sb_core_reset_replay();
      sb_link_reset_state(0);
      for (int c = 0; c < 4; c++) rp_cut[c] = 0;
    endfunction

    // Capture and frame-store state after a core reset
    static function automatic void sb_core_reset_state();
      for (int c = 0; c < 4; c++) begin
        for (int p = 0; p < cam_frames[c].size(); p++) begin
          int g;
          g = cam_frames[c][p];
          if (!fr_replayed[g]) fr_dead[g] = 1;
        end
        cap_pos[c]       = -1;
        cam_open[c]      = -1;
        cap_search[c]    = cam_frames[c].size();
        cap_next_line[c] = 0;
        cap_next_hdr[c]  = 0;
        ring_ptr[c]      = 0;
        bq_frame[c].delete();
        bq_line[c].delete();
      end
    endfunction

    // Replay state after a core reset, applied once the link side is in reset
    static function automatic void sb_core_reset_replay();
      for (int c = 0; c < 4; c++) begin
        comp_q[c].delete();
        rp_cursor[c]   = 0;
        rp_next_num[c] = 1;
        rp_num_low[c]  = 0;
        rp_first_fs[c] = 0;
        rp_pace_ok[c]  = 0;
        rp_cut[c]      = 0;
        tot[c][C_SENT]  = 0;
        tot[c][C_RDROP] = 0;
        tot_base[c][C_SENT]  = 0;
        tot_base[c][C_RDROP] = 0;
      end
    endfunction

    // Link stream state once the link side is known to be in reset
    static function automatic void sb_link_reset_state(input bit keep_numbers);
      for (int c = 0; c < 4; c++) begin
        if (rp_state[c] != 0) begin
          rp_cut[c]++;
          if (keep_numbers) rp_num_low[c] = rp_next_num[c] - 1;
        end
        else if (keep_numbers) rp_num_low[c] = rp_next_num[c];
        rp_state[c]   = 0;
        rp_frame[c]   = -1;
        rp_line[c]    = 0;
        rp_pace_ok[c] = 0;
        rp_last_time[c] = $realtime;
      end
      line_open_vc = -1;
      lp_cut_ok    = 1;
      lp_need_sot  = 1;
    endfunction

    // Final capture outcome check
    static function automatic void check_capture_outcomes(input string phase);
      for (int f = 0; f < frame_used; f++) begin
        int e;
        e = fr_expect[f];
        if (e == EXP_AUTO) e = (fr_good[f] && !fr_dead[f] && fr_entered[f]) ? EXP_CAPTURE : EXP_DROP;
        if (fr_b_error[f]) e = EXP_DROP;
        if (fr_dead[f] && !fr_complete[f] && e != EXP_DROP) continue;
        if (e == EXP_CAPTURE && !fr_complete[f] && !fr_dead[f])
          fail($sformatf("%s: camera %0d frame %0d (%0d lines) was not captured, %0d lines written",
                         phase, fr_camera[f], f, fr_lines[f], fr_written[f]));
        if (e == EXP_DROP && fr_complete[f])
          fail($sformatf("%s: camera %0d frame %0d was captured but must be dropped", phase,
                         fr_camera[f], f));
      end
    endfunction

    // Configuration packets on link_rx
    static function automatic void push_write(input logic [15:0] addr, input logic [31:0] data,
                                       input logic [31:0] hdr_mask = 0, input bit bad_crc = 0);
      logic [15:0] crc;
      crc = 16'hFFFF;
      crc = crc16_byte(crc, addr[7:0]);
      crc = crc16_byte(crc, addr[15:8]);
      for (int j = 0; j < 4; j++) crc = crc16_byte(crc, data[8*j +: 8]);
      if (bad_crc) crc = crc ^ 16'h0100;
      rx_q.push_back({1'b1, make_header(2'b00, DT_CFG, 16'd6) ^ hdr_mask});
      rx_q.push_back({1'b0, data[15:0], addr});
      rx_q.push_back({1'b0, crc, data[31:16]});
    endfunction

    static function automatic void push_read(input logic [15:0] addr, input logic [31:0] hdr_mask = 0);
      logic [15:0] crc;
      crc = 16'hFFFF;
      crc = crc16_byte(crc, addr[7:0]);
      crc = crc16_byte(crc, addr[15:8]);
      rx_q.push_back({1'b1, make_header(2'b00, DT_CFG, 16'd2) ^ hdr_mask});
      rx_q.push_back({1'b0, crc, addr});
    endfunction

  endclass

endpackage
