// ----------------------------------------------------------------------------
// csb_repacer.sv : frame replay at the emulated line time
// ----------------------------------------------------------------------------

module csb_repacer
  import csb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                xrst,

  input  logic [3:0][23:0]    cfg_line_time,
  input  logic [3:0][27:0]    cfg_frame_time,
  input  logic [3:0]          cmd_start,
  input  logic [3:0]          cmd_stop,
  input  logic [3:0]          cmd_clear,
  output logic [3:0]          replaying,

  input  logic [3:0]          head_ready,
  output logic [3:0]          take,
  input  logic                take_valid,
  input  logic [1:0]          take_camera,
  input  logic [39:0]         take_base,
  input  logic [15:0]         take_lines,
  input  logic [1:0]          take_vc,
  output logic [3:0]          release_buffer,

  output logic                rb_req_valid,
  input  logic                rb_req_ready,
  output logic [1:0]          rb_req_channel,
  output logic                rb_req_slot,
  output logic [39:0]         rb_req_base,
  output logic [15:0]         rb_req_line,
  input  logic                rb_done_valid,
  input  logic [1:0]          rb_done_channel,
  input  logic                rb_done_slot,
  input  logic [15:0]         rb_done_wc,
  input  logic [5:0]          rb_done_dt,
  input  logic [15:0]         rb_done_crc,
  input  logic                rb_done_error,
  output logic [3:0]          rb_abort,
  input  logic [3:0]          rb_idle,

  output logic                ls_rd_valid,
  output logic [7:0]          ls_rd_row,
  output logic [3:0]          ls_rd_bank,
  input  logic                ls_rd_ready,
  input  logic                ls_rdata_valid,
  input  logic [127:0]        ls_rdata,

  output logic                fifo_wr_valid,
  output logic [127:0]        fifo_wr_data,
  input  logic [6:0]          fifo_wr_free,

  input  logic                resp_valid,
  output logic                resp_ready,
  input  logic [15:0]         resp_addr,
  input  logic [31:0]         resp_data,

  output logic [3:0]          ev_frame_sent,
  output logic [3:0]          ev_replay_drop,
  output logic [3:0]          ev_late_line
);

  logic rst_q;
  logic xrst_q;

  always_ff @(posedge clk) begin
    rst_q  <= rst;
    xrst_q <= xrst | rst;
  end

  // ----------------------------------------------------------------------------
  // Channels
  // ----------------------------------------------------------------------------

  logic [3:0]       rb_want;
  logic [3:0]       rb_slot;
  logic [3:0][39:0] rb_base;
  logic [3:0][15:0] rb_line;
  logic [3:0]       rb_grant;
  logic [3:0]       item_valid;
  logic [3:0][1:0]  item_kind;
  logic [3:0][1:0]  item_vc;
  logic [3:0][15:0] item_wc;
  logic [3:0][15:0] item_line;
  logic [3:0][5:0]  item_dt;
  logic [3:0][15:0] item_crc;
  logic [3:0]       item_slot;
  logic [3:0]       item_grant;
  logic [3:0]       line_done;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    csb_repacer_channel u_channel (
      .clk            (clk),
      .rst            (rst_q),
      .xrst           (xrst_q),
      .cfg_line_time  (cfg_line_time[c]),
      .cfg_frame_time (cfg_frame_time[c]),
      .cmd_start      (cmd_start[c]),
      .cmd_stop       (cmd_stop[c]),
      .cmd_clear      (cmd_clear[c]),
      .replaying      (replaying[c]),
      .head_ready     (head_ready[c]),
      .take           (take[c]),
      .take_valid     (take_valid && take_camera == 2'(c)),
      .take_base      (take_base),
      .take_lines     (take_lines),
      .take_vc        (take_vc),
      .release_buffer (release_buffer[c]),
      .rb_want        (rb_want[c]),
      .rb_slot        (rb_slot[c]),
      .rb_base        (rb_base[c]),
      .rb_line        (rb_line[c]),
      .rb_grant       (rb_grant[c]),
      .rb_done_valid  (rb_done_valid && rb_done_channel == 2'(c)),
      .rb_done_slot   (rb_done_slot),
      .rb_done_wc     (rb_done_wc),
      .rb_done_dt     (rb_done_dt),
      .rb_done_crc    (rb_done_crc),
      .rb_done_error  (rb_done_error),
      .rb_abort       (rb_abort[c]),
      .rb_idle        (rb_idle[c]),
      .item_valid     (item_valid[c]),
      .item_kind      (item_kind[c]),
      .item_vc        (item_vc[c]),
      .item_wc        (item_wc[c]),
      .item_line      (item_line[c]),
      .item_dt        (item_dt[c]),
      .item_crc       (item_crc[c]),
      .item_slot      (item_slot[c]),
      .item_grant     (item_grant[c]),
      .line_done      (line_done[c]),
      .ev_frame_sent  (ev_frame_sent[c]),
      .ev_replay_drop (ev_replay_drop[c]),
      .ev_late_line   (ev_late_line[c])
    );
  end

  // ----------------------------------------------------------------------------
  // Read-back requests, one at a time
  // ----------------------------------------------------------------------------

  logic [3:0] rb_priority;
  logic [3:0] rb_pick;
  logic       rb_any;
  logic [1:0] rb_index;

  always_comb begin
    rb_pick  = '0;
    rb_any   = 1'b0;
    rb_index = 2'd0;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (!rb_any && rb_priority[c] && rb_want[(c + k) % 4]) begin
          rb_pick[(c + k) % 4] = 1'b1;
          rb_index             = 2'((c + k) % 4);
          rb_any               = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rb_grant[c] = rb_req_valid & rb_req_ready & (rb_req_channel == 2'(c));
    end
  end

  // A request of a channel that starts to abort is withdrawn before the spill takes it
  always_ff @(posedge clk) begin
    if (rst_q) begin
      rb_req_valid <= 1'b0;
      rb_priority  <= 4'b0001;
    end else if (rb_req_valid) begin
      if (rb_req_ready || !rb_want[rb_req_channel]) begin
        rb_req_valid <= 1'b0;
      end
    end else if (rb_any) begin
      rb_req_valid <= 1'b1;
      rb_priority  <= {rb_pick[2:0], rb_pick[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rb_req_valid && rb_any) begin
      rb_req_channel <= rb_index;
      rb_req_slot    <= rb_slot[rb_index];
      rb_req_base    <= rb_base[rb_index];
      rb_req_line    <= rb_line[rb_index];
    end
  end

  // ----------------------------------------------------------------------------
  // Output
  // ----------------------------------------------------------------------------

  csb_repacer_sender u_sender (
    .clk            (clk),
    .rst            (rst_q),
    .xrst           (xrst_q),
    .item_valid     (item_valid),
    .item_kind      (item_kind),
    .item_vc        (item_vc),
    .item_wc        (item_wc),
    .item_line      (item_line),
    .item_dt        (item_dt),
    .item_crc       (item_crc),
    .item_slot      (item_slot),
    .item_grant     (item_grant),
    .line_done      (line_done),
    .resp_valid     (resp_valid),
    .resp_ready     (resp_ready),
    .resp_addr      (resp_addr),
    .resp_data      (resp_data),
    .ls_rd_valid    (ls_rd_valid),
    .ls_rd_row      (ls_rd_row),
    .ls_rd_bank     (ls_rd_bank),
    .ls_rd_ready    (ls_rd_ready),
    .ls_rdata_valid (ls_rdata_valid),
    .ls_rdata       (ls_rdata),
    .fifo_wr_valid  (fifo_wr_valid),
    .fifo_wr_data   (fifo_wr_data),
    .fifo_wr_free   (fifo_wr_free)
  );

endmodule
