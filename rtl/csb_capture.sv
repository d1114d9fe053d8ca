// ----------------------------------------------------------------------------
// csb_capture.sv : camera packet capture and line writer
// ----------------------------------------------------------------------------

module csb_capture
  import csb_pkg::*;
#(
  parameter int CAMERA = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [31:0]  cam_data,
  input  logic         cam_valid,
  input  logic         cam_sot,
  input  logic         cam_err,

  input  logic         cfg_capture_en,
  input  logic [1:0]   cfg_in_vc,
  input  logic [15:0]  cfg_buf_lines,

  output logic         ls_wr_valid,
  output logic [7:0]   ls_wr_row,
  output logic [3:0]   ls_wr_bank,
  output logic [127:0] ls_wr_data,
  input  logic         ls_wr_ready,

  output logic         claim_req,
  output logic [15:0]  claim_frame_num,
  input  logic         claim_ack,
  input  logic         claim_ok,
  input  logic [4:0]   claim_buffer,
  // Buffer bases are 8 KiB aligned, so bits 12:0 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  claim_base,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [1:0]   desc_kind,
  output logic [7:0]   desc_row,
  output logic [3:0]   desc_bank,
  output logic [8:0]   desc_words,
  output logic [15:0]  desc_wc,
  output logic [5:0]   desc_dt,
  output logic [1:0]   desc_vc,
  output logic [15:0]  desc_crc,
  output logic [15:0]  desc_line,
  output logic [23:0]  desc_bytes,
  output logic [4:0]   desc_buffer,
  output logic [39:0]  desc_base,

  input  logic         free_valid,
  input  logic [8:0]   free_words,

  output logic [1:0]   ev_cap_drop,
  output logic         ev_crc_error,
  output logic         ev_ecc_corrected,
  output logic         ev_ecc_error
);

  localparam int         FIFO_DEPTH  = 4;
  localparam int         QUEUE_DEPTH = 8;
  localparam logic [1:0] CAMERA_ID   = CAMERA[1:0];

  // ----------------------------------------------------------------------------
  // Reset distribution
  // ----------------------------------------------------------------------------

  logic rst_q;
  logic rst_input;

  // Camera words are taken from the second edge after the logic leaves reset
  always_ff @(posedge clk) begin
    rst_q     <= rst;
    rst_input <= rst_q;
  end

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------

  logic [31:0] pin_data;
  logic        pin_valid;
  logic        pin_sot;
  logic        pin_err;

  always_ff @(posedge clk) begin
    pin_data  <= cam_data;
    pin_valid <= cam_valid;
    pin_sot   <= cam_sot;
    pin_err   <= cam_err;
  end

  // ----------------------------------------------------------------------------
  // Header correction stage
  // ----------------------------------------------------------------------------

  logic [23:0] fixed_header;
  logic        fixed_corrected;
  logic        fixed_uncorrectable;
  logic [5:0]  unused_ecc;
  logic [5:0]  unused_syndrome;

  csb_ecc u_ecc (
    .data_in       (pin_data[23:0]),
    .ecc_in        (pin_data[29:24]),
    .ecc_out       (unused_ecc),
    .syndrome      (unused_syndrome),
    .data_out      (fixed_header),
    .corrected     (fixed_corrected),
    .uncorrectable (fixed_uncorrectable)
  );

  logic        word_valid;
  logic        word_sot;
  logic        word_err;
  logic [31:0] word_data;
  logic [5:0]  hdr_dt;
  logic [1:0]  hdr_vc;
  logic [15:0] hdr_wc;
  logic [8:0]  hdr_words;
  logic        hdr_long;
  logic        hdr_overlong;
  logic        hdr_corrected;
  logic        hdr_uncorrectable;

  always_ff @(posedge clk) begin
    word_valid <= pin_valid & ~rst_input;
  end

  always_ff @(posedge clk) begin
    word_sot          <= pin_sot;
    word_err          <= pin_err;
    word_data         <= pin_data;
    hdr_dt            <= fixed_header[5:0];
    hdr_vc            <= fixed_header[7:6];
    hdr_wc            <= fixed_header[23:8];
    hdr_words         <= fixed_header[20:12] + {8'h00, |fixed_header[11:8]};
    hdr_long          <= fixed_header[5:4] != 2'b00;
    hdr_overlong      <= (fixed_header[23:21] != 3'b000) || (fixed_header[20] && (fixed_header[19:8] != 12'h000));
    hdr_corrected     <= fixed_corrected;
    hdr_uncorrectable <= fixed_uncorrectable;
  end

  // ----------------------------------------------------------------------------
  // State declarations
  // ----------------------------------------------------------------------------

  // Frame
  logic        frame_active;
  logic        claimed;
  logic        term_pending;
  logic        term_drop;
  logic [4:0]  frame_buffer;
  logic [26:0] frame_base;
  logic [15:0] lines_started;
  logic [23:0] bytes_total;

  // Packet being received
  logic        in_payload;
  logic [15:0] remain;
  logic        crc_hi_wait;
  logic [15:0] crc_acc;
  logic [15:0] crc_rx;
  logic        pkt_err;
  logic [1:0]  lane;
  logic [9:0]  cur_start;
  logic [8:0]  cur_words;
  logic [15:0] cur_wc;
  logic [5:0]  cur_dt;
  logic [1:0]  cur_vc;
  logic [15:0] cur_line;

  // Line check, one cycle after the last word
  logic        chk;

  // Word buffer pointers, with a wrap bit above the 512-word index
  logic [9:0]  wp;
  logic [9:0]  pushed_ptr;
  logic [9:0]  commit_ptr;
  logic [9:0]  tail_ptr;
  logic        buffer_full;
  logic        line_open;
  logic [3:0]  unres_lines;
  logic [3:0]  credits;

  // Word FIFO and write port register
  logic [$clog2(FIFO_DEPTH)-1:0]  fifo_wptr;
  logic [$clog2(FIFO_DEPTH)-1:0]  fifo_rptr;
  logic [$clog2(FIFO_DEPTH+1)-1:0] fifo_count;
  logic [2:0]  outstanding;
  logic        out_valid;
  logic [8:0]  out_addr;

  // Descriptor queue
  logic [$clog2(QUEUE_DEPTH)-1:0]   queue_wptr;
  logic [$clog2(QUEUE_DEPTH)-1:0]   queue_rptr;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
  logic [2:0]  countdown [QUEUE_DEPTH];
  logic        resolved  [QUEUE_DEPTH];

  // ----------------------------------------------------------------------------
  // Header decisions
  // ----------------------------------------------------------------------------

  logic is_header;
  logic is_data;
  logic hdr_ours;
  logic hdr_bad_ours;
  logic hdr_fs;
  logic hdr_fe;
  logic hdr_line;
  logic line_ok;
  logic frame_live;
  logic fs_ok;
  logic fs_accept;
  logic fs_reject;
  logic fs_nested;
  logic start_line;
  logic fe_accept;

  assign is_header = word_valid & word_sot;
  assign is_data   = word_valid & ~word_sot;

  assign hdr_ours     = ~hdr_uncorrectable & (hdr_vc == cfg_in_vc);
  assign hdr_bad_ours = hdr_uncorrectable | (hdr_ours & word_err);
  assign hdr_fs       = hdr_ours & ~word_err & (hdr_dt == DT_FS);
  assign hdr_fe       = hdr_ours & ~word_err & (hdr_dt == DT_FE);
  assign hdr_line     = hdr_ours & ~word_err & hdr_long;

  assign line_ok = ~hdr_overlong
                 & (credits != 4'd0)
                 & (lines_started < cfg_buf_lines);

  assign frame_live = frame_active | (term_pending & ~term_drop);

  // ----------------------------------------------------------------------------
  // Payload word decode
  // ----------------------------------------------------------------------------

  logic       big;
  logic [1:0] part;
  logic [2:0] bytes_here;
  logic       has_payload;
  logic       last_payload;
  logic       final_word;
  logic       word_end;
  logic       wr_req;
  logic       fifo_full;
  logic       overflow;
  logic       wr_en;
  logic       commit;
  logic [31:0] masked_data;
  logic [15:0] crc_next;

  assign big          = |remain[15:2];
  assign part         = remain[1:0];
  assign bytes_here   = big ? 3'd4 : {1'b0, part};
  assign has_payload  = ~crc_hi_wait & (big | (part != 2'd0));
  assign last_payload = ~crc_hi_wait & ((remain == 16'd4) | (~big & (part != 2'd0)));
  assign final_word   = crc_hi_wait | (~big & (part != 2'd3));

  // A word that completes into a full buffer drops its frame and is not written
  assign word_end  = (lane == 2'd3) | last_payload;
  assign wr_req    = is_data & in_payload & has_payload;
  assign fifo_full = fifo_count == FIFO_DEPTH[$clog2(FIFO_DEPTH+1)-1:0];
  assign overflow  = wr_req & (((lane == 2'd0) & fifo_full) | (word_end & buffer_full));
  assign wr_en     = wr_req & ~overflow;
  assign commit    = wr_en & word_end;

  // Bytes past the payload (the CRC) are written as zero
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      masked_data[8*b +: 8] = (bytes_here > b[2:0]) ? word_data[8*b +: 8] : 8'h00;
    end
  end

  csb_crc16 #(
    .BYTES (4)
  ) u_crc (
    .crc_in  (crc_acc),
    .data    (word_data),
    .count   (bytes_here),
    .crc_out (crc_next)
  );

  // ----------------------------------------------------------------------------
  // Line check and drop decisions
  // ----------------------------------------------------------------------------

  logic        chk_good;
  logic        chk_fail;
  logic        line_ready;
  logic        claim_pass;
  logic        claim_fail;
  logic        resolved_now;
  logic        cut;
  logic        header_drop;
  logic        drop_event;
  logic        release_lines;
  logic        push_line;
  logic        term_push;
  logic        push_any;
  logic [9:0]  push_end;

  assign chk_good   = (crc_acc == crc_rx) & ~pkt_err;
  assign chk_fail   = chk & ~chk_good;
  assign line_ready = chk & chk_good;
  assign claim_pass = claim_ack & claim_ok;
  assign claim_fail = claim_ack & ~claim_ok;
  assign resolved_now = claimed | claim_pass;
  assign cut        = is_header & in_payload;

  assign header_drop = is_header & frame_active & (hdr_bad_ours | hdr_fs | (hdr_line & ~line_ok));

  assign drop_event    = frame_live & (header_drop | cut | overflow | chk_fail | claim_fail);
  assign release_lines = drop_event | claim_fail;

  assign fs_ok     = ~claim_req & (~term_pending | term_push) & (credits != 4'd0);
  assign fs_accept = is_header & hdr_fs & cfg_capture_en & ~frame_active & fs_ok;
  assign fs_reject = is_header & hdr_fs & cfg_capture_en & ~frame_active & ~fs_ok;
  assign fs_nested = is_header & hdr_fs & cfg_capture_en & frame_active;

  assign start_line = is_header & frame_active & hdr_line & line_ok & ~drop_event;
  assign fe_accept  = is_header & frame_active & hdr_fe & ~drop_event;

  // Lines of a frame whose claim is still open are queued unresolved
  assign push_line = line_ready & ~drop_event;
  assign term_push = term_pending & claimed;
  assign push_any  = push_line | term_push;
  assign push_end  = cur_start + {1'b0, cur_words};

  // ----------------------------------------------------------------------------
  // Frame state
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_q) begin
      frame_active <= 1'b0;
      claim_req    <= 1'b0;
      claimed      <= 1'b0;
      term_pending <= 1'b0;
      term_drop    <= 1'b0;
    end else begin
      if (fs_accept) begin
        frame_active <= 1'b1;
      end else if (drop_event | fe_accept) begin
        frame_active <= 1'b0;
      end

      if (fs_accept) begin
        claim_req <= 1'b1;
      end else if (claim_ack) begin
        claim_req <= 1'b0;
      end

      if (claim_pass) begin
        claimed <= 1'b1;
      end else if (term_push) begin
        claimed <= 1'b0;
      end

      if (claim_fail) begin
        term_pending <= 1'b0;
      end else if (drop_event | fe_accept) begin
        term_pending <= 1'b1;
      end else if (term_push) begin
        term_pending <= 1'b0;
      end

      if (drop_event) begin
        term_drop <= 1'b1;
      end else if (fe_accept) begin
        term_drop <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fs_accept) begin
      claim_frame_num <= hdr_wc;
    end
    if (claim_ack) begin
      frame_buffer <= claim_buffer;
      frame_base   <= claim_base[39:13];
    end
  end

  always_ff @(posedge clk) begin
    if (fs_accept) begin
      lines_started <= 16'h0000;
    end else if (start_line) begin
      lines_started <= lines_started + 16'h0001;
    end

    if (fs_accept) begin
      bytes_total <= 24'h000000;
    end else if (push_line) begin
      bytes_total <= bytes_total + {8'h00, cur_wc};
    end
  end

  // ----------------------------------------------------------------------------
  // Packet state
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_payload <= 1'b0;
      lane       <= 2'd0;
      chk        <= 1'b0;
    end else begin
      if (start_line) begin
        in_payload <= 1'b1;
      end else if (is_header | drop_event | (is_data & in_payload & final_word)) begin
        in_payload <= 1'b0;
      end

      if (start_line | drop_event) begin
        lane <= 2'd0;
      end else if (commit) begin
        lane <= 2'd0;
      end else if (wr_en) begin
        lane <= lane + 2'd1;
      end

      chk <= is_data & in_payload & final_word & ~drop_event;
    end
  end

  always_ff @(posedge clk) begin
    if (start_line) begin
      remain      <= hdr_wc;
      crc_hi_wait <= 1'b0;
      crc_acc     <= 16'hffff;
      pkt_err     <= 1'b0;
      cur_start   <= wp;
      cur_words   <= hdr_words;
      cur_wc      <= hdr_wc;
      cur_dt      <= hdr_dt;
      cur_vc      <= hdr_vc;
      cur_line    <= lines_started;
    end else if (is_data & in_payload) begin
      remain      <= big ? remain - 16'd4 : 16'd0;
      crc_hi_wait <= ~crc_hi_wait & ~big & (part == 2'd3);
      crc_acc     <= crc_next;
      pkt_err     <= pkt_err | word_err;
    end
  end

  // Received CRC, low byte first
  always_ff @(posedge clk) begin
    if (is_data & in_payload) begin
      if (crc_hi_wait) begin
        crc_rx[15:8] <= word_data[7:0];
      end else if (~big) begin
        case (part)
          2'd0:    crc_rx       <= word_data[15:0];
          2'd1:    crc_rx       <= word_data[23:8];
          2'd2:    crc_rx       <= word_data[31:16];
          default: crc_rx[7:0]  <= word_data[31:24];
        endcase
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Word buffer accounting
  // ----------------------------------------------------------------------------

  // The buffer holds the words from the spill mover's tail up to the write
  // pointer, so a rewind of the write pointer also returns a dropped line's words
  logic       open_back;
  logic [3:0] credit_back;
  logic [3:0] credit_take;
  logic       queue_pop;

  assign open_back   = release_lines & line_open;
  assign credit_back = {3'b000, open_back} + (claim_fail ? unres_lines + 4'd1 : 4'd0) + {3'b000, queue_pop};
  assign credit_take = {3'b000, fs_accept} + {3'b000, start_line};
  assign buffer_full = (wp[9] != tail_ptr[9]) & (wp[8:0] == tail_ptr[8:0]);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      wp          <= 10'd0;
      pushed_ptr  <= 10'd0;
      commit_ptr  <= 10'd0;
      tail_ptr    <= 10'd0;
      line_open   <= 1'b0;
      unres_lines <= 4'd0;
      credits     <= QUEUE_DEPTH[3:0];
    end else begin
      if (claim_fail) begin
        wp <= commit_ptr;
      end else if (release_lines) begin
        wp <= pushed_ptr;
      end else if (commit) begin
        wp <= wp + 10'd1;
      end

      if (claim_fail) begin
        pushed_ptr <= commit_ptr;
      end else if (push_line) begin
        pushed_ptr <= push_end;
      end

      if (push_line & resolved_now) begin
        commit_ptr <= push_end;
      end else if (claim_pass) begin
        commit_ptr <= pushed_ptr;
      end

      if (free_valid) begin
        tail_ptr <= tail_ptr + {1'b0, free_words};
      end

      if (claim_ack) begin
        unres_lines <= 4'd0;
      end else if (push_line & ~claimed) begin
        unres_lines <= unres_lines + 4'd1;
      end

      if (start_line) begin
        line_open <= 1'b1;
      end else if (push_line | release_lines) begin
        line_open <= 1'b0;
      end

      credits <= credits + credit_back - credit_take;
    end
  end

  // ----------------------------------------------------------------------------
  // Word FIFO
  // ----------------------------------------------------------------------------

  // Lane 0 of a new word also clears lanes 1 to 3, so the last word is zero padded
  logic [31:0]  lane_data   [4];
  logic         lane_enable [FIFO_DEPTH][4];
  logic         lane_clock  [FIFO_DEPTH][4];
  logic [127:0] fifo_data   [FIFO_DEPTH];
  logic [8:0]   fifo_addr   [FIFO_DEPTH];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_data[k] = (lane == k[1:0]) ? masked_data : 32'h0;
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic [8:0] entry_addr;

    for (genvar k = 0; k < 4; k++) begin : g_lane
      logic [31:0] lane_word;

      assign lane_enable[e][k] = wr_en & (fifo_wptr == e) & ((lane == k) | (lane == 2'd0));

      csb_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_enable[e][k]),
        .test_enable (scan_en),
        .gclk        (lane_clock[e][k])
      );

      always_ff @(posedge lane_clock[e][k]) begin
        lane_word <= lane_data[k];
      end

      assign fifo_data[e][32*k +: 32] = lane_word;
    end

    always_ff @(posedge lane_clock[e][0]) begin
      entry_addr <= wp[8:0];
    end

    assign fifo_addr[e] = entry_addr;
  end

  logic fifo_pop;
  logic grant;

  assign fifo_pop = (fifo_count != '0) & (~out_valid | ls_wr_ready);
  assign grant    = out_valid & ls_wr_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fifo_wptr   <= '0;
      fifo_rptr   <= '0;
      fifo_count  <= '0;
      outstanding <= 3'd0;
      out_valid   <= 1'b0;
    end else begin
      if (commit) begin
        fifo_wptr <= fifo_wptr + 1'b1;
      end
      if (fifo_pop) begin
        fifo_rptr <= fifo_rptr + 1'b1;
      end
      fifo_count  <= fifo_count + commit - fifo_pop;
      outstanding <= outstanding + commit - grant;
      if (fifo_pop) begin
        out_valid <= 1'b1;
      end else if (grant) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      ls_wr_data <= fifo_data[fifo_rptr];
      out_addr   <= fifo_addr[fifo_rptr];
    end
  end

  assign ls_wr_valid = out_valid;
  assign ls_wr_row   = {1'b0, CAMERA_ID, out_addr[8:4]};
  assign ls_wr_bank  = out_addr[3:0];

  // ----------------------------------------------------------------------------
  // Descriptor queue
  // ----------------------------------------------------------------------------

  logic [1:0]  new_kind;
  logic [23:0] new_info;
  logic [15:0] new_line;
  logic [2:0]  new_countdown;
  logic [2:0]  outstanding_next;
  logic [4:0]  new_buffer;
  logic [26:0] new_base;

  assign new_kind         = push_line ? DESC_LINE : (term_drop ? DESC_FRAME_DROP : DESC_FRAME_END);
  assign new_info         = push_line ? {cur_vc, cur_dt, cur_wc} : bytes_total;
  assign new_line         = push_line ? cur_line : lines_started;
  assign outstanding_next = outstanding + commit - grant;
  assign new_countdown    = push_line ? outstanding_next : 3'd0;
  assign new_buffer       = claim_ack ? claim_buffer : frame_buffer;
  assign new_base         = claim_ack ? claim_base[39:13] : frame_base;

  logic        queue_clock [QUEUE_DEPTH];
  logic        frame_clock [QUEUE_DEPTH];
  logic        frame_load  [QUEUE_DEPTH];

  logic [1:0]  queue_kind   [QUEUE_DEPTH];
  logic [8:0]  queue_start  [QUEUE_DEPTH];
  logic [23:0] queue_info   [QUEUE_DEPTH];
  logic [15:0] queue_crc    [QUEUE_DEPTH];
  logic [15:0] queue_line   [QUEUE_DEPTH];
  logic [4:0]  queue_buffer [QUEUE_DEPTH];
  logic [26:0] queue_base   [QUEUE_DEPTH];

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic [1:0]  entry_kind;
    logic [8:0]  entry_start;
    logic [23:0] entry_info;
    logic [15:0] entry_crc;
    logic [15:0] entry_line;
    logic [4:0]  entry_buffer;
    logic [26:0] entry_base;

    csb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_any & (queue_wptr == q)),
      .test_enable (scan_en),
      .gclk        (queue_clock[q])
    );

    always_ff @(posedge queue_clock[q]) begin
      entry_kind  <= new_kind;
      entry_start <= cur_start[8:0];
      entry_info  <= new_info;
      entry_crc   <= crc_rx;
      entry_line  <= new_line;
    end

    assign queue_kind[q]  = entry_kind;
    assign queue_start[q] = entry_start;
    assign queue_info[q]  = entry_info;
    assign queue_crc[q]   = entry_crc;
    assign queue_line[q]  = entry_line;

    // Buffer and base, written again when a late claim resolves the entry
    assign frame_load[q] = (push_any & (queue_wptr == q)) | (claim_pass & ~resolved[q]);

    csb_clock_gate u_frame_gate (
      .clk         (clk),
      .enable      (frame_load[q]),
      .test_enable (scan_en),
      .gclk        (frame_clock[q])
    );

    always_ff @(posedge frame_clock[q]) begin
      entry_buffer <= new_buffer;
      entry_base   <= new_base;
    end

    assign queue_buffer[q] = entry_buffer;
    assign queue_base[q]   = entry_base;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        resolved[q] <= 1'b1;
      end else if (claim_pass) begin
        resolved[q] <= 1'b1;
      end else if (push_any & (queue_wptr == q)) begin
        resolved[q] <= claimed;
      end
    end

    // Words of a line still ahead of the write port
    always_ff @(posedge clk) begin
      if (rst_q) begin
        countdown[q] <= 3'd0;
      end else if (push_any & (queue_wptr == q)) begin
        countdown[q] <= new_countdown;
      end else if (grant & (countdown[q] != 3'd0)) begin
        countdown[q] <= countdown[q] - 3'd1;
      end
    end
  end

  logic head_visible;
  logic desc_load;

  assign head_visible = (queue_count != '0) & resolved[queue_rptr] & (countdown[queue_rptr] == 3'd0);
  assign desc_load    = head_visible & (~desc_valid | desc_ready);
  assign queue_pop    = desc_load;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      queue_wptr  <= '0;
      queue_rptr  <= '0;
      queue_count <= '0;
      desc_valid  <= 1'b0;
    end else begin
      if (claim_fail) begin
        queue_wptr <= queue_wptr - unres_lines[$clog2(QUEUE_DEPTH)-1:0];
      end else if (push_any) begin
        queue_wptr <= queue_wptr + 1'b1;
      end
      if (queue_pop) begin
        queue_rptr <= queue_rptr + 1'b1;
      end
      queue_count <= queue_count + push_any - queue_pop - (claim_fail ? unres_lines : 4'd0);
      if (desc_load) begin
        desc_valid <= 1'b1;
      end else if (desc_ready) begin
        desc_valid <= 1'b0;
      end
    end
  end

  // Descriptor output register
  logic        desc_clock;
  logic [8:0]  desc_start;
  logic [23:0] desc_info;
  logic [26:0] desc_base_high;
  // A stored WC is at most 4,096, so bits 15:13 are not needed for the word count
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] head_wc;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head_wc = queue_info[queue_rptr][15:0];

  csb_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_load),
    .test_enable (scan_en),
    .gclk        (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    desc_kind      <= queue_kind[queue_rptr];
    desc_start     <= queue_start[queue_rptr];
    desc_info      <= queue_info[queue_rptr];
    desc_words     <= head_wc[12:4] + {8'h00, |head_wc[3:0]};
    desc_crc       <= queue_crc[queue_rptr];
    desc_line      <= queue_line[queue_rptr];
    desc_buffer    <= queue_buffer[queue_rptr];
    desc_base_high <= queue_base[queue_rptr];
  end

  assign desc_row   = {1'b0, CAMERA_ID, desc_start[8:4]};
  assign desc_bank  = desc_start[3:0];
  assign desc_wc    = desc_info[15:0];
  assign desc_dt    = desc_info[21:16];
  assign desc_vc    = desc_info[23:22];
  assign desc_bytes = desc_info;
  assign desc_base  = {desc_base_high, 13'h0000};

  // ----------------------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ev_cap_drop      <= 2'd0;
      ev_crc_error     <= 1'b0;
      ev_ecc_corrected <= 1'b0;
      ev_ecc_error     <= 1'b0;
    end else begin
      // An FS inside a frame drops that frame and the one it starts
      ev_cap_drop      <= {1'b0, drop_event} + {1'b0, fs_reject | fs_nested};
      ev_crc_error     <= chk & (crc_acc != crc_rx);
      ev_ecc_corrected <= is_header & hdr_corrected;
      ev_ecc_error     <= is_header & hdr_uncorrectable;
    end
  end

endmodule
