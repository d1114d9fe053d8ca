// ----------------------------------------------------------------------------
// csb_port.sv : quad-camera CSI-2 speed-bridge port
// ----------------------------------------------------------------------------

module csb_port
  import csb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_link,
  input  logic         rst_link_n,

  input  logic [31:0]  cam0_data,
  input  logic         cam0_valid,
  input  logic         cam0_sot,
  input  logic         cam0_err,
  input  logic [31:0]  cam1_data,
  input  logic         cam1_valid,
  input  logic         cam1_sot,
  input  logic         cam1_err,
  input  logic [31:0]  cam2_data,
  input  logic         cam2_valid,
  input  logic         cam2_sot,
  input  logic         cam2_err,
  input  logic [31:0]  cam3_data,
  input  logic         cam3_valid,
  input  logic         cam3_sot,
  input  logic         cam3_err,

  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic [127:0] link_tx_data,
  output logic         link_tx_valid,
  output logic         link_tx_sot,
  input  logic         link_tx_ready,
  input  logic [31:0]  link_rx_data,
  input  logic         link_rx_valid,
  input  logic         link_rx_sot,
  output logic         link_rx_ready,

  // Chains are stitched in layout, so the scan inputs stay open here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  logic core_rst;
  logic link_rst;
  logic core_rst_in_link;
  logic link_rst_in_core;
  logic core_xrst;
  logic link_xrst;

  csb_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  csb_reset_sync u_rst_link (
    .clk       (clk_link),
    .rst_n     (rst_link_n),
    .test_mode (test_mode),
    .rst       (link_rst)
  );

  csb_reset_sync u_rst_core_in_link (
    .clk       (clk_link),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst_in_link)
  );

  csb_reset_sync u_rst_link_in_core (
    .clk       (clk_core),
    .rst_n     (rst_link_n),
    .test_mode (test_mode),
    .rst       (link_rst_in_core)
  );

  // Crossing side: held while either domain is in reset
  assign core_xrst = core_rst | link_rst_in_core;
  assign link_xrst = link_rst | core_rst_in_link;

  // Chains are stitched in layout
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Configuration outputs
  // ----------------------------------------------------------------------------

  logic [3:0]        cfg_capture_en;
  logic [3:0][1:0]   cfg_in_vc;
  logic [3:0][1:0]   cfg_out_vc;
  logic [3:0][39:13] cfg_ring_base;
  logic [3:0][15:0]  cfg_buf_lines;
  logic [3:0][5:0]   cfg_buf_count;
  logic [3:0][23:0]  cfg_line_time;
  logic [3:0][27:0]  cfg_frame_time;
  logic [3:0]        cmd_start;
  logic [3:0]        cmd_stop;
  logic [3:0]        cmd_clear;
  logic [3:0]        replaying;

  // ----------------------------------------------------------------------------
  // Capture
  // ----------------------------------------------------------------------------

  logic [3:0][31:0]  cam_data;
  logic [3:0]        cam_valid;
  logic [3:0]        cam_sot;
  logic [3:0]        cam_err;

  assign cam_data  = {cam3_data, cam2_data, cam1_data, cam0_data};
  assign cam_valid = {cam3_valid, cam2_valid, cam1_valid, cam0_valid};
  assign cam_sot   = {cam3_sot, cam2_sot, cam1_sot, cam0_sot};
  assign cam_err   = {cam3_err, cam2_err, cam1_err, cam0_err};

  logic [NUM_WRITERS-1:0]        ls_wr_valid;
  logic [NUM_WRITERS-1:0][7:0]   ls_wr_row;
  logic [NUM_WRITERS-1:0][3:0]   ls_wr_bank;
  logic [NUM_WRITERS-1:0][127:0] ls_wr_data;
  logic [NUM_WRITERS-1:0]        ls_wr_ready;
  logic [NUM_READERS-1:0]        ls_rd_valid;
  logic [NUM_READERS-1:0][7:0]   ls_rd_row;
  logic [NUM_READERS-1:0][3:0]   ls_rd_bank;
  logic [NUM_READERS-1:0]        ls_rd_ready;
  logic [NUM_READERS-1:0]        ls_rdata_valid;
  logic [127:0]                  ls_rdata;

  logic [3:0]        claim_req;
  logic [3:0][15:0]  claim_frame_num;
  logic [3:0]        claim_ack;
  logic [3:0]        claim_ok;
  logic [3:0][4:0]   claim_buffer;
  logic [3:0][39:0]  claim_base;

  logic [3:0]        desc_valid;
  logic [3:0]        desc_ready;
  logic [3:0][1:0]   desc_kind;
  logic [3:0][7:0]   desc_row;
  logic [3:0][3:0]   desc_bank;
  logic [3:0][8:0]   desc_words;
  logic [3:0][15:0]  desc_wc;
  logic [3:0][5:0]   desc_dt;
  logic [3:0][1:0]   desc_vc;
  logic [3:0][15:0]  desc_crc;
  logic [3:0][15:0]  desc_line;
  logic [3:0][23:0]  desc_bytes;
  logic [3:0][4:0]   desc_buffer;
  logic [3:0][39:0]  desc_base;
  logic [3:0]        free_valid;
  logic [3:0][8:0]   free_words;

  logic [3:0][1:0]   ev_capture_drop;
  logic [3:0]        ev_crc_error;
  logic [3:0]        ev_ecc_corrected;
  logic [3:0]        ev_ecc_error;

  csb_capture #(.CAMERA(0)) u_cap0 (
    .clk              (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .cam_data         (cam_data[0]),
    .cam_valid        (cam_valid[0]),
    .cam_sot          (cam_sot[0]),
    .cam_err          (cam_err[0]),
    .cfg_capture_en   (cfg_capture_en[0]),
    .cfg_in_vc        (cfg_in_vc[0]),
    .cfg_buf_lines    (cfg_buf_lines[0]),
    .ls_wr_valid      (ls_wr_valid[0]),
    .ls_wr_row        (ls_wr_row[0]),
    .ls_wr_bank       (ls_wr_bank[0]),
    .ls_wr_data       (ls_wr_data[0]),
    .ls_wr_ready      (ls_wr_ready[0]),
    .claim_req        (claim_req[0]),
    .claim_frame_num  (claim_frame_num[0]),
    .claim_ack        (claim_ack[0]),
    .claim_ok         (claim_ok[0]),
    .claim_buffer     (claim_buffer[0]),
    .claim_base       (claim_base[0]),
    .desc_valid       (desc_valid[0]),
    .desc_ready       (desc_ready[0]),
    .desc_kind        (desc_kind[0]),
    .desc_row         (desc_row[0]),
    .desc_bank        (desc_bank[0]),
    .desc_words       (desc_words[0]),
    .desc_wc          (desc_wc[0]),
    .desc_dt          (desc_dt[0]),
    .desc_vc          (desc_vc[0]),
    .desc_crc         (desc_crc[0]),
    .desc_line        (desc_line[0]),
    .desc_bytes       (desc_bytes[0]),
    .desc_buffer      (desc_buffer[0]),
    .desc_base        (desc_base[0]),
    .free_valid       (free_valid[0]),
    .free_words       (free_words[0]),
    .ev_cap_drop      (ev_capture_drop[0]),
    .ev_crc_error     (ev_crc_error[0]),
    .ev_ecc_corrected (ev_ecc_corrected[0]),
    .ev_ecc_error     (ev_ecc_error[0])
  );

  csb_capture #(.CAMERA(1)) u_cap1 (
    .clk              (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .cam_data         (cam_data[1]),
    .cam_valid        (cam_valid[1]),
    .cam_sot          (cam_sot[1]),
    .cam_err          (cam_err[1]),
    .cfg_capture_en   (cfg_capture_en[1]),
    .cfg_in_vc        (cfg_in_vc[1]),
    .cfg_buf_lines    (cfg_buf_lines[1]),
    .ls_wr_valid      (ls_wr_valid[1]),
    .ls_wr_row        (ls_wr_row[1]),
    .ls_wr_bank       (ls_wr_bank[1]),
    .ls_wr_data       (ls_wr_data[1]),
    .ls_wr_ready      (ls_wr_ready[1]),
    .claim_req        (claim_req[1]),
    .claim_frame_num  (claim_frame_num[1]),
    .claim_ack        (claim_ack[1]),
    .claim_ok         (claim_ok[1]),
    .claim_buffer     (claim_buffer[1]),
    .claim_base       (claim_base[1]),
    .desc_valid       (desc_valid[1]),
    .desc_ready       (desc_ready[1]),
    .desc_kind        (desc_kind[1]),
    .desc_row         (desc_row[1]),
    .desc_bank        (desc_bank[1]),
    .desc_words       (desc_words[1]),
    .desc_wc          (desc_wc[1]),
    .desc_dt          (desc_dt[1]),
    .desc_vc          (desc_vc[1]),
    .desc_crc         (desc_crc[1]),
    .desc_line        (desc_line[1]),
    .desc_bytes       (desc_bytes[1]),
    .desc_buffer      (desc_buffer[1]),
    .desc_base        (desc_base[1]),
    .free_valid       (free_valid[1]),
    .free_words       (free_words[1]),
    .ev_cap_drop      (ev_capture_drop[1]),
    .ev_crc_error     (ev_crc_error[1]),
    .ev_ecc_corrected (ev_ecc_corrected[1]),
    .ev_ecc_error     (ev_ecc_error[1])
  );

  csb_capture #(.CAMERA(2)) u_cap2 (
    .clk              (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .cam_data         (cam_data[2]),
    .cam_valid        (cam_valid[2]),
    .cam_sot          (cam_sot[2]),
    .cam_err          (cam_err[2]),
    .cfg_capture_en   (cfg_capture_en[2]),
    .cfg_in_vc        (cfg_in_vc[2]),
    .cfg_buf_lines    (cfg_buf_lines[2]),
    .ls_wr_valid      (ls_wr_valid[2]),
    .ls_wr_row        (ls_wr_row[2]),
    .ls_wr_bank       (ls_wr_bank[2]),
    .ls_wr_data       (ls_wr_data[2]),
    .ls_wr_ready      (ls_wr_ready[2]),
    .claim_req        (claim_req[2]),
    .claim_frame_num  (claim_frame_num[2]),
    .claim_ack        (claim_ack[2]),
    .claim_ok         (claim_ok[2]),
    .claim_buffer     (claim_buffer[2]),
    .claim_base       (claim_base[2]),
    .desc_valid       (desc_valid[2]),
    .desc_ready       (desc_ready[2]),
    .desc_kind        (desc_kind[2]),
    .desc_row         (desc_row[2]),
    .desc_bank        (desc_bank[2]),
    .desc_words       (desc_words[2]),
    .desc_wc          (desc_wc[2]),
    .desc_dt          (desc_dt[2]),
    .desc_vc          (desc_vc[2]),
    .desc_crc         (desc_crc[2]),
    .desc_line        (desc_line[2]),
    .desc_bytes       (desc_bytes[2]),
    .desc_buffer      (desc_buffer[2]),
    .desc_base        (desc_base[2]),
    .free_valid       (free_valid[2]),
    .free_words       (free_words[2]),
    .ev_cap_drop      (ev_capture_drop[2]),
    .ev_crc_error     (ev_crc_error[2]),
    .ev_ecc_corrected (ev_ecc_corrected[2]),
    .ev_ecc_error     (ev_ecc_error[2])
  );

  csb_capture #(.CAMERA(3)) u_cap3 (
    .clk              (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .cam_data         (cam_data[3]),
    .cam_valid        (cam_valid[3]),
    .cam_sot          (cam_sot[3]),
    .cam_err          (cam_err[3]),
    .cfg_capture_en   (cfg_capture_en[3]),
    .cfg_in_vc        (cfg_in_vc[3]),
    .cfg_buf_lines    (cfg_buf_lines[3]),
    .ls_wr_valid      (ls_wr_valid[3]),
    .ls_wr_row        (ls_wr_row[3]),
    .ls_wr_bank       (ls_wr_bank[3]),
    .ls_wr_data       (ls_wr_data[3]),
    .ls_wr_ready      (ls_wr_ready[3]),
    .claim_req        (claim_req[3]),
    .claim_frame_num  (claim_frame_num[3]),
    .claim_ack        (claim_ack[3]),
    .claim_ok         (claim_ok[3]),
    .claim_buffer     (claim_buffer[3]),
    .claim_base       (claim_base[3]),
    .desc_valid       (desc_valid[3]),
    .desc_ready       (desc_ready[3]),
    .desc_kind        (desc_kind[3]),
    .desc_row         (desc_row[3]),
    .desc_bank        (desc_bank[3]),
    .desc_words       (desc_words[3]),
    .desc_wc          (desc_wc[3]),
    .desc_dt          (desc_dt[3]),
    .desc_vc          (desc_vc[3]),
    .desc_crc         (desc_crc[3]),
    .desc_line        (desc_line[3]),
    .desc_bytes       (desc_bytes[3]),
    .desc_buffer      (desc_buffer[3]),
    .desc_base        (desc_base[3]),
    .free_valid       (free_valid[3]),
    .free_words       (free_words[3]),
    .ev_cap_drop      (ev_capture_drop[3]),
    .ev_crc_error     (ev_crc_error[3]),
    .ev_ecc_corrected (ev_ecc_corrected[3]),
    .ev_ecc_error     (ev_ecc_error[3])
  );

  // ----------------------------------------------------------------------------
  // Line store
  // ----------------------------------------------------------------------------

  csb_line_store u_line_store (
    .clk         (clk_core),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .wr_valid    (ls_wr_valid),
    .wr_row      (ls_wr_row),
    .wr_bank     (ls_wr_bank),
    .wr_data     (ls_wr_data),
    .wr_ready    (ls_wr_ready),
    .rd_valid    (ls_rd_valid),
    .rd_row      (ls_rd_row),
    .rd_bank     (ls_rd_bank),
    .rd_ready    (ls_rd_ready),
    .rdata_valid (ls_rdata_valid),
    .rdata       (ls_rdata)
  );

  // ----------------------------------------------------------------------------
  // Spill mover
  // ----------------------------------------------------------------------------

  logic              done_valid;
  logic              done_ready;
  logic [1:0]        done_camera;
  logic [4:0]        done_buffer;
  logic              done_drop;
  logic [15:0]       done_lines;
  logic [23:0]       done_bytes;

  logic              rb_req_valid;
  logic              rb_req_ready;
  logic [1:0]        rb_req_channel;
  logic              rb_req_slot;
  logic [39:0]       rb_req_base;
  logic [15:0]       rb_req_line;
  logic              rb_done_valid;
  logic [1:0]        rb_done_channel;
  logic              rb_done_slot;
  logic [15:0]       rb_done_wc;
  logic [5:0]        rb_done_dt;
  logic [15:0]       rb_done_crc;
  logic              rb_done_error;
  logic [3:0]        rb_abort;
  logic [3:0]        rb_idle;

  logic [3:0]        ev_write_error;
  logic [3:0]        ev_read_error;
  logic [3:0]        ev_write_drop;

  csb_spill u_spill (
    .clk             (clk_core),
    .rst             (core_rst),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_kind       (desc_kind),
    .desc_row        (desc_row),
    .desc_bank       (desc_bank),
    .desc_words      (desc_words),
    .desc_wc         (desc_wc),
    .desc_dt         (desc_dt),
    .desc_vc         (desc_vc),
    .desc_crc        (desc_crc),
    .desc_line       (desc_line),
    .desc_bytes      (desc_bytes),
    .desc_buffer     (desc_buffer),
    .desc_base       (desc_base),
    .free_valid      (free_valid),
    .free_words      (free_words),
    .ls_rd_valid     (ls_rd_valid[READER_SPILL]),
    .ls_rd_row       (ls_rd_row[READER_SPILL]),
    .ls_rd_bank      (ls_rd_bank[READER_SPILL]),
    .ls_rd_ready     (ls_rd_ready[READER_SPILL]),
    .ls_rdata_valid  (ls_rdata_valid[READER_SPILL]),
    .ls_rdata        (ls_rdata),
    .ls_wr_valid     (ls_wr_valid[WRITER_RB]),
    .ls_wr_row       (ls_wr_row[WRITER_RB]),
    .ls_wr_bank      (ls_wr_bank[WRITER_RB]),
    .ls_wr_data      (ls_wr_data[WRITER_RB]),
    .ls_wr_ready     (ls_wr_ready[WRITER_RB]),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_camera     (done_camera),
    .done_buffer     (done_buffer),
    .done_drop       (done_drop),
    .done_lines      (done_lines),
    .done_bytes      (done_bytes),
    .rb_req_valid    (rb_req_valid),
    .rb_req_ready    (rb_req_ready),
    .rb_req_channel  (rb_req_channel),
    .rb_req_slot     (rb_req_slot),
    .rb_req_base     (rb_req_base),
    .rb_req_line     (rb_req_line),
    .rb_done_valid   (rb_done_valid),
    .rb_done_channel (rb_done_channel),
    .rb_done_slot    (rb_done_slot),
    .rb_done_wc      (rb_done_wc),
    .rb_done_dt      (rb_done_dt),
    .rb_done_crc     (rb_done_crc),
    .rb_done_error   (rb_done_error),
    .rb_abort        (rb_abort),
    .rb_idle         (rb_idle),
    .ev_write_error  (ev_write_error),
    .ev_read_error   (ev_read_error),
    .ev_wr_drop      (ev_write_drop)
  );

  // ----------------------------------------------------------------------------
  // Frame table
  // ----------------------------------------------------------------------------

  logic [3:0]        head_ready;
  logic [3:0]        take;
  logic              take_valid;
  logic [1:0]        take_camera;
  logic [39:0]       take_base;
  logic [15:0]       take_lines;
  logic [1:0]        take_vc;
  logic [3:0]        release_buffer;
  logic [3:0]        ev_frame_captured;

  csb_frame_table u_frame_table (
    .clk               (clk_core),
    .rst               (core_rst),
    .cfg_ring_base     (cfg_ring_base),
    .cfg_buf_lines     (cfg_buf_lines),
    .cfg_buf_count     (cfg_buf_count),
    .cfg_out_vc        (cfg_out_vc),
    .claim_req         (claim_req),
    .claim_frame_num   (claim_frame_num),
    .claim_ack         (claim_ack),
    .claim_ok          (claim_ok),
    .claim_buffer      (claim_buffer),
    .claim_base        (claim_base),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_camera       (done_camera),
    .done_buffer       (done_buffer),
    .done_drop         (done_drop),
    .done_lines        (done_lines),
    .done_bytes        (done_bytes),
    .head_ready        (head_ready),
    .take              (take),
    .take_valid        (take_valid),
    .take_camera       (take_camera),
    .take_base         (take_base),
    .take_lines        (take_lines),
    .take_vc           (take_vc),
    .release_buffer    (release_buffer),
    .ev_frame_captured (ev_frame_captured)
  );

  // ----------------------------------------------------------------------------
  // Re-pacer
  // ----------------------------------------------------------------------------

  logic              fifo_wr_valid;
  logic [127:0]      fifo_wr_data;
  logic [6:0]        fifo_wr_free;

  logic              resp_valid;
  logic              resp_ready;
  logic [15:0]       resp_addr;
  logic [31:0]       resp_data;

  logic [3:0]        ev_frame_sent;
  logic [3:0]        ev_replay_drop;
  logic [3:0]        ev_late_line;

  csb_repacer u_repacer (
    .clk             (clk_core),
    .rst             (core_rst),
    .xrst            (core_xrst),
    .cfg_line_time   (cfg_line_time),
    .cfg_frame_time  (cfg_frame_time),
    .cmd_start       (cmd_start),
    .cmd_stop        (cmd_stop),
    .cmd_clear       (cmd_clear),
    .replaying       (replaying),
    .head_ready      (head_ready),
    .take            (take),
    .take_valid      (take_valid),
    .take_camera     (take_camera),
    .take_base       (take_base),
    .take_lines      (take_lines),
    .take_vc         (take_vc),
    .release_buffer  (release_buffer),
    .rb_req_valid    (rb_req_valid),
    .rb_req_ready    (rb_req_ready),
    .rb_req_channel  (rb_req_channel),
    .rb_req_slot     (rb_req_slot),
    .rb_req_base     (rb_req_base),
    .rb_req_line     (rb_req_line),
    .rb_done_valid   (rb_done_valid),
    .rb_done_channel (rb_done_channel),
    .rb_done_slot    (rb_done_slot),
    .rb_done_wc      (rb_done_wc),
    .rb_done_dt      (rb_done_dt),
    .rb_done_crc     (rb_done_crc),
    .rb_done_error   (rb_done_error),
    .rb_abort        (rb_abort),
    .rb_idle         (rb_idle),
    .ls_rd_valid     (ls_rd_valid[READER_REPACER]),
    .ls_rd_row       (ls_rd_row[READER_REPACER]),
    .ls_rd_bank      (ls_rd_bank[READER_REPACER]),
    .ls_rd_ready     (ls_rd_ready[READER_REPACER]),
    .ls_rdata_valid  (ls_rdata_valid[READER_REPACER]),
    .ls_rdata        (ls_rdata),
    .fifo_wr_valid   (fifo_wr_valid),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_wr_free    (fifo_wr_free),
    .resp_valid      (resp_valid),
    .resp_ready      (resp_ready),
    .resp_addr       (resp_addr),
    .resp_data       (resp_data),
    .ev_frame_sent   (ev_frame_sent),
    .ev_replay_drop  (ev_replay_drop),
    .ev_late_line    (ev_late_line)
  );

  // ----------------------------------------------------------------------------
  // Link transmit
  // ----------------------------------------------------------------------------

  logic              fifo_rd_valid;
  logic [127:0]      fifo_rd_data;
  logic              fifo_rd_pop;

  csb_link_fifo u_link_fifo (
    .wr_clk   (clk_core),
    .wr_rst   (core_xrst),
    .wr_valid (fifo_wr_valid),
    .wr_data  (fifo_wr_data),
    .wr_free  (fifo_wr_free),
    .rd_clk   (clk_link),
    .rd_rst   (link_xrst),
    .rd_valid (fifo_rd_valid),
    .rd_data  (fifo_rd_data),
    .rd_pop   (fifo_rd_pop)
  );

  csb_link_tx u_link_tx (
    .clk           (clk_link),
    .rst           (link_xrst),
    .fifo_valid    (fifo_rd_valid),
    .fifo_data     (fifo_rd_data),
    .fifo_pop      (fifo_rd_pop),
    .link_tx_data  (link_tx_data),
    .link_tx_valid (link_tx_valid),
    .link_tx_sot   (link_tx_sot),
    .link_tx_ready (link_tx_ready)
  );

  // ----------------------------------------------------------------------------
  // Link receive and configuration
  // ----------------------------------------------------------------------------

  logic              cfg_req_toggle;
  logic              cfg_req_write;
  logic              cfg_req_error;
  logic [15:0]       cfg_req_addr;
  logic [31:0]       cfg_req_data;
  logic              cfg_ack_toggle;

  csb_link_rx u_link_rx (
    .clk            (clk_link),
    .rst            (link_xrst),
    .link_rx_data   (link_rx_data),
    .link_rx_valid  (link_rx_valid),
    .link_rx_sot    (link_rx_sot),
    .link_rx_ready  (link_rx_ready),
    .cfg_req_toggle (cfg_req_toggle),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_error  (cfg_req_error),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_data   (cfg_req_data),
    .cfg_ack_toggle (cfg_ack_toggle)
  );

  csb_config u_config (
    .clk               (clk_core),
    .rst               (core_rst),
    .xrst              (core_xrst),
    .scan_en           (scan_en),
    .cfg_req_toggle    (cfg_req_toggle),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_error     (cfg_req_error),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_data      (cfg_req_data),
    .cfg_ack_toggle    (cfg_ack_toggle),
    .cfg_capture_en    (cfg_capture_en),
    .cfg_in_vc         (cfg_in_vc),
    .cfg_out_vc        (cfg_out_vc),
    .cfg_ring_base     (cfg_ring_base),
    .cfg_buf_lines     (cfg_buf_lines),
    .cfg_buf_count     (cfg_buf_count),
    .cfg_line_time     (cfg_line_time),
    .cfg_frame_time    (cfg_frame_time),
    .cmd_start         (cmd_start),
    .cmd_stop          (cmd_stop),
    .cmd_clear         (cmd_clear),
    .replaying         (replaying),
    .ev_frame_captured (ev_frame_captured),
    .ev_capture_drop   (ev_capture_drop),
    .ev_write_drop     (ev_write_drop),
    .ev_frame_sent     (ev_frame_sent),
    .ev_replay_drop    (ev_replay_drop),
    .ev_late_line      (ev_late_line),
    .ev_crc_error      (ev_crc_error),
    .ev_ecc_corrected  (ev_ecc_corrected),
    .ev_ecc_error      (ev_ecc_error),
    .ev_write_error    (ev_write_error),
    .ev_read_error     (ev_read_error),
    .resp_valid        (resp_valid),
    .resp_ready        (resp_ready),
    .resp_addr         (resp_addr),
    .resp_data         (resp_data)
  );

endmodule
