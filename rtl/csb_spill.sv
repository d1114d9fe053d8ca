// ----------------------------------------------------------------------------
// csb_spill.sv : spill mover between line store and frame memory
// ----------------------------------------------------------------------------

module csb_spill
  import csb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [3:0]          desc_valid,
  output logic [3:0]          desc_ready,
  input  logic [3:0][1:0]     desc_kind,
  input  logic [3:0][7:0]     desc_row,
  input  logic [3:0][3:0]     desc_bank,
  input  logic [3:0][8:0]     desc_words,
  input  logic [3:0][15:0]    desc_wc,
  input  logic [3:0][5:0]     desc_dt,
  input  logic [3:0][1:0]     desc_vc,
  input  logic [3:0][15:0]    desc_crc,
  input  logic [3:0][15:0]    desc_line,
  input  logic [3:0][23:0]    desc_bytes,
  input  logic [3:0][4:0]     desc_buffer,
  input  logic [3:0][39:0]    desc_base,
  output logic [3:0]          free_valid,
  output logic [3:0][8:0]     free_words,

  output logic                ls_rd_valid,
  output logic [7:0]          ls_rd_row,
  output logic [3:0]          ls_rd_bank,
  input  logic                ls_rd_ready,
  input  logic                ls_rdata_valid,
  input  logic [127:0]        ls_rdata,

  output logic                ls_wr_valid,
  output logic [7:0]          ls_wr_row,
  output logic [3:0]          ls_wr_bank,
  output logic [127:0]        ls_wr_data,
  input  logic                ls_wr_ready,

  output logic [3:0]          m_axi_awid,
  output logic [39:0]         m_axi_awaddr,
  output logic [7:0]          m_axi_awlen,
  output logic [2:0]          m_axi_awsize,
  output logic [1:0]          m_axi_awburst,
  output logic                m_axi_awvalid,
  input  logic                m_axi_awready,
  output logic [255:0]        m_axi_wdata,
  output logic [31:0]         m_axi_wstrb,
  output logic                m_axi_wlast,
  output logic                m_axi_wvalid,
  input  logic                m_axi_wready,
  input  logic [3:0]          m_axi_bid,
  input  logic [1:0]          m_axi_bresp,
  input  logic                m_axi_bvalid,
  output logic                m_axi_bready,
  output logic [3:0]          m_axi_arid,
  output logic [39:0]         m_axi_araddr,
  output logic [7:0]          m_axi_arlen,
  output logic [2:0]          m_axi_arsize,
  output logic [1:0]          m_axi_arburst,
  output logic                m_axi_arvalid,
  input  logic                m_axi_arready,
  input  logic [3:0]          m_axi_rid,
  input  logic [255:0]        m_axi_rdata,
  input  logic [1:0]          m_axi_rresp,
  input  logic                m_axi_rlast,
  input  logic                m_axi_rvalid,
  output logic                m_axi_rready,

  output logic                done_valid,
  input  logic                done_ready,
  output logic [1:0]          done_camera,
  output logic [4:0]          done_buffer,
  output logic                done_drop,
  output logic [15:0]         done_lines,
  output logic [23:0]         done_bytes,

  input  logic                rb_req_valid,
  output logic                rb_req_ready,
  input  logic [1:0]          rb_req_channel,
  input  logic                rb_req_slot,
  input  logic [39:0]         rb_req_base,
  input  logic [15:0]         rb_req_line,
  output logic                rb_done_valid,
  output logic [1:0]          rb_done_channel,
  output logic                rb_done_slot,
  output logic [15:0]         rb_done_wc,
  output logic [5:0]          rb_done_dt,
  output logic [15:0]         rb_done_crc,
  output logic                rb_done_error,
  input  logic [3:0]          rb_abort,
  output logic [3:0]          rb_idle,

  output logic [3:0]          ev_write_error,
  output logic [3:0]          ev_read_error,
  output logic [3:0]          ev_wr_drop
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Every burst is incrementing with 32-byte beats
  assign m_axi_awsize  = 3'b101;
  assign m_axi_awburst = 2'b01;
  assign m_axi_arsize  = 3'b101;
  assign m_axi_arburst = 2'b01;

  // ----------------------------------------------------------------------------
  // Receive channels
  // ----------------------------------------------------------------------------

  logic         b_valid;
  logic [3:0]   b_id;
  logic [1:0]   b_resp;
  logic         r_valid;
  logic [3:0]   r_id;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         r_pop;

  csb_spill_skid #(.WIDTH(6)) u_b_skid (
    .clk       (clk),
    .rst       (rst_q),
    .pin_valid (m_axi_bvalid),
    .pin_data  ({m_axi_bid, m_axi_bresp}),
    .pin_ready (m_axi_bready),
    .out_valid (b_valid),
    .out_data  ({b_id, b_resp}),
    .out_pop   (1'b1)
  );

  csb_spill_skid #(.WIDTH(263)) u_r_skid (
    .clk       (clk),
    .rst       (rst_q),
    .pin_valid (m_axi_rvalid),
    .pin_data  ({m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast}),
    .pin_ready (m_axi_rready),
    .out_valid (r_valid),
    .out_data  ({r_id, r_data, r_resp, r_last}),
    .out_pop   (r_pop)
  );

  // ----------------------------------------------------------------------------
  // Write-out and read-back
  // ----------------------------------------------------------------------------

  csb_spill_writer u_writer (
    .clk            (clk),
    .rst            (rst_q),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_kind      (desc_kind),
    .desc_row       (desc_row),
    .desc_bank      (desc_bank),
    .desc_words     (desc_words),
    .desc_wc        (desc_wc),
    .desc_dt        (desc_dt),
    .desc_vc        (desc_vc),
    .desc_crc       (desc_crc),
    .desc_line      (desc_line),
    .desc_bytes     (desc_bytes),
    .desc_buffer    (desc_buffer),
    .desc_base      (desc_base),
    .free_valid     (free_valid),
    .free_words     (free_words),
    .ls_rd_valid    (ls_rd_valid),
    .ls_rd_row      (ls_rd_row),
    .ls_rd_bank     (ls_rd_bank),
    .ls_rd_ready    (ls_rd_ready),
    .ls_rdata_valid (ls_rdata_valid),
    .ls_rdata       (ls_rdata),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .b_valid        (b_valid),
    .b_id           (b_id),
    .b_resp         (b_resp),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_camera    (done_camera),
    .done_buffer    (done_buffer),
    .done_drop      (done_drop),
    .done_lines     (done_lines),
    .done_bytes     (done_bytes),
    .ev_axi_error   (ev_write_error),
    .ev_wr_drop     (ev_wr_drop)
  );

  csb_spill_reader u_reader (
    .clk             (clk),
    .rst             (rst_q),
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
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .r_valid         (r_valid),
    .r_id            (r_id),
    .r_data          (r_data),
    .r_resp          (r_resp),
    .r_last          (r_last),
    .r_pop           (r_pop),
    .ls_wr_valid     (ls_wr_valid),
    .ls_wr_row       (ls_wr_row),
    .ls_wr_bank      (ls_wr_bank),
    .ls_wr_data      (ls_wr_data),
    .ls_wr_ready     (ls_wr_ready),
    .ev_axi_error    (ev_read_error)
  );

endmodule
