// ----------------------------------------------------------------------------
// csb_spill_reader.sv : AXI4 read bursts back into read-back slots
// ----------------------------------------------------------------------------

module csb_spill_reader
  import csb_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  input  logic           rb_req_valid,
  output logic           rb_req_ready,
  input  logic [1:0]     rb_req_channel,
  input  logic           rb_req_slot,
  // Buffer bases are 8 KiB aligned, so bits 12:0 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]    rb_req_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]    rb_req_line,
  output logic           rb_done_valid,
  output logic [1:0]     rb_done_channel,
  output logic           rb_done_slot,
  output logic [15:0]    rb_done_wc,
  output logic [5:0]     rb_done_dt,
  output logic [15:0]    rb_done_crc,
  output logic           rb_done_error,
  input  logic [3:0]     rb_abort,
  output logic [3:0]     rb_idle,

  output logic [3:0]     m_axi_arid,
  output logic [39:0]    m_axi_araddr,
  output logic [7:0]     m_axi_arlen,
  output logic           m_axi_arvalid,
  input  logic           m_axi_arready,
  input  logic           r_valid,
  // Read IDs are channel numbers, so bits 3:2 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]     r_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]   r_data,
  input  logic [1:0]     r_resp,
  input  logic           r_last,
  output logic           r_pop,

  output logic           ls_wr_valid,
  output logic [7:0]     ls_wr_row,
  output logic [3:0]     ls_wr_bank,
  output logic [127:0]   ls_wr_data,
  input  logic           ls_wr_ready,

  output logic [3:0]     ev_axi_error
);

  typedef enum logic [2:0] {
    RB_IDLE,
    RB_HEADER_AR,
    RB_HEADER_WAIT,
    RB_DATA_AR,
    RB_DATA_WAIT,
    RB_WRITING,
    RB_DONE
  } channel_state_t;

  channel_state_t [3:0] state;
  logic [3:0][26:0]     line_address;
  logic [3:0]           slot;
  logic [3:0][15:0]     wc;
  logic [3:0][5:0]      dt;
  logic [3:0][15:0]     crc;
  logic [3:0]           error;
  logic [3:0][6:0]      beats_last;
  logic [3:0][7:0]      words_last;
  logic [3:0][6:0]      beat;

  // ----------------------------------------------------------------------------
  // Requests from the re-pacer
  // ----------------------------------------------------------------------------

  logic request_accept;

  assign rb_req_ready   = (state[rb_req_channel] == RB_IDLE) & ~rb_abort[rb_req_channel];
  assign request_accept = rb_req_valid & rb_req_ready;

  // ----------------------------------------------------------------------------
  // Read address channel
  // ----------------------------------------------------------------------------

  logic [3:0] ar_want;
  logic [3:0] ar_priority;
  logic [3:0] ar_pick;
  logic       ar_any;
  logic [1:0] ar_index;
  logic       ar_stage_valid;
  logic [3:0] ar_stage_id;
  logic [39:0] ar_stage_addr;
  logic [7:0] ar_stage_len;
  logic       ar_stage_load;
  logic       ar_load;
  logic       ar_header;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ar_want[c] = ((state[c] == RB_HEADER_AR) | (state[c] == RB_DATA_AR)) & ~rb_abort[c];
    end
  end

  always_comb begin
    ar_pick  = '0;
    ar_any   = 1'b0;
    ar_index = 2'd0;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (!ar_any && ar_priority[c] && ar_want[(c + k) % 4]) begin
          ar_pick[(c + k) % 4] = 1'b1;
          ar_index             = 2'((c + k) % 4);
          ar_any               = 1'b1;
        end
      end
    end
  end

  assign ar_stage_load = ~ar_stage_valid | ~m_axi_arvalid;
  assign ar_header     = (state[ar_index] == RB_HEADER_AR);

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_stage_valid <= 1'b0;
      ar_priority    <= 4'b0001;
    end else if (ar_stage_load) begin
      ar_stage_valid <= ar_any;
      if (ar_any) begin
        ar_priority <= {ar_pick[2:0], ar_pick[3]};
      end
    end else if (m_axi_arready) begin
      ar_stage_valid <= 1'b0;
    end
  end

  // The line header sits 4 KiB above the payload of its line
  always_ff @(posedge clk) begin
    if (ar_stage_load) begin
      ar_stage_id   <= {2'b00, ar_index};
      ar_stage_addr <= {line_address[ar_index], ar_header, 12'd0};
      ar_stage_len  <= ar_header ? 8'd0 : {1'b0, beats_last[ar_index]};
    end
  end

  assign ar_load = m_axi_arready | ~m_axi_arvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      m_axi_arvalid <= ar_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      m_axi_arid   <= ar_stage_id;
      m_axi_araddr <= ar_stage_addr;
      m_axi_arlen  <= ar_stage_len;
    end
  end

  // ----------------------------------------------------------------------------
  // Read data, split into line-store words
  // ----------------------------------------------------------------------------

  logic [1:0]  r_channel;
  logic        r_bad;
  logic        r_header;
  logic        r_payload;
  logic        r_discard;
  logic        half;
  logic        word_load;
  logic        word_free;
  logic [7:0]  word_index;
  logic        word_last;
  logic        beat_end;
  logic [15:0] header_wc;
  logic [5:0]  header_dt;
  logic        header_overlong;
  logic        header_empty;
  logic        wr_last;
  logic [1:0]  wr_channel;
  logic        wr_done;

  assign r_channel = r_id[1:0];
  assign r_bad     = (r_resp != 2'b00);
  assign r_header  = r_valid & (state[r_channel] == RB_HEADER_WAIT) & ~rb_abort[r_channel];
  assign r_payload = r_valid & (state[r_channel] == RB_DATA_WAIT) & ~rb_abort[r_channel];
  assign r_discard = r_valid & ~r_header & ~r_payload;

  // A read error can return any header, so a length beyond a slot is taken as 0
  // and a short-packet data type is made long
  assign header_overlong = (r_data[15:0] > 16'(LINE_WORDS_MAX * 16));
  assign header_wc       = header_overlong ? 16'd0 : r_data[15:0];
  assign header_dt       = {r_data[21], r_data[20] | ~r_data[21], r_data[19:16]};
  assign header_empty    = (header_wc == 16'd0);

  assign word_free  = ~ls_wr_valid | ls_wr_ready;
  assign word_index = {beat[r_channel], half};
  assign word_last  = (word_index == words_last[r_channel]);
  assign word_load  = r_payload & word_free;
  assign beat_end   = half | word_last;
  assign r_pop      = r_header | r_discard | (word_load & beat_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      half <= 1'b0;
    end else if (r_pop) begin
      half <= 1'b0;
    end else if (word_load) begin
      half <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ls_wr_valid <= 1'b0;
    end else if (word_free) begin
      ls_wr_valid <= word_load;
    end
  end

  // Word i of slot s lands in bank i mod 16, row 128 + 16s + i / 16
  always_ff @(posedge clk) begin
    if (word_load) begin
      ls_wr_row  <= {1'b1, r_channel, slot[r_channel], word_index[7:4]};
      ls_wr_bank <= word_index[3:0];
      ls_wr_data <= half ? r_data[255:128] : r_data[127:0];
      wr_last    <= word_last;
      wr_channel <= r_channel;
    end
  end

  assign wr_done = ls_wr_valid & ls_wr_ready & wr_last;

  // ----------------------------------------------------------------------------
  // Channel sequencers
  // ----------------------------------------------------------------------------

  logic [3:0] done_pick;
  logic [1:0] done_index;
  logic       done_any;
  logic [3:0] accept_here;

  // Idle stays low in the cycle after a request is taken
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      accept_here[c] = request_accept & (rb_req_channel == 2'(c));
    end
  end

  always_comb begin
    done_pick  = '0;
    done_any   = 1'b0;
    done_index = 2'd0;
    for (int c = 0; c < 4; c++) begin
      if (!done_any && state[c] == RB_DONE && !rb_abort[c]) begin
        done_pick[c] = 1'b1;
        done_index   = 2'(c);
        done_any     = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= '{default: RB_IDLE};
      rb_done_valid <= 1'b0;
      rb_idle       <= '0;
      ev_axi_error  <= '0;
    end else begin
      rb_done_valid <= done_any;
      for (int c = 0; c < 4; c++) begin
        ev_axi_error[c] <= r_valid & (r_channel == 2'(c)) & r_bad & r_pop;
        rb_idle[c]      <= (state[c] == RB_IDLE) & ~accept_here[c] & ~(ls_wr_valid & (wr_channel == 2'(c)));
        case (state[c])
          RB_IDLE: begin
            if (accept_here[c]) begin
              state[c] <= RB_HEADER_AR;
            end
          end

          RB_HEADER_AR, RB_DATA_AR: begin
            if (rb_abort[c]) begin
              state[c] <= RB_IDLE;
            end else if (ar_stage_load && ar_pick[c]) begin
              state[c] <= (state[c] == RB_HEADER_AR) ? RB_HEADER_WAIT : RB_DATA_WAIT;
            end
          end

          RB_HEADER_WAIT: begin
            if (r_valid && r_channel == 2'(c)) begin
              if (rb_abort[c]) begin
                state[c] <= RB_IDLE;
              end else if (header_empty) begin
                state[c] <= RB_DONE;
              end else begin
                state[c] <= RB_DATA_AR;
              end
            end
          end

          RB_DATA_WAIT: begin
            if (r_valid && r_channel == 2'(c) && r_pop && r_last) begin
              state[c] <= rb_abort[c] ? RB_IDLE : RB_WRITING;
            end
          end

          RB_WRITING: begin
            if (wr_done && wr_channel == 2'(c)) begin
              state[c] <= rb_abort[c] ? RB_IDLE : RB_DONE;
            end
          end

          default: begin
            if (rb_abort[c] || done_pick[c]) begin
              state[c] <= RB_IDLE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (accept_here[c]) begin
        line_address[c] <= rb_req_base[39:13] + {11'd0, rb_req_line};
        slot[c]         <= rb_req_slot;
        error[c]        <= 1'b0;
      end
      if (r_header && r_channel == 2'(c)) begin
        wc[c]         <= header_wc;
        dt[c]         <= header_dt;
        crc[c]        <= r_data[39:24];
        error[c]      <= r_bad;
        beats_last[c] <= 7'((r_data[15:0] + 16'd31) >> 5) - 7'd1;
        words_last[c] <= 8'((r_data[15:0] + 16'd15) >> 4) - 8'd1;
        beat[c]       <= '0;
      end
      if (r_payload && r_channel == 2'(c) && r_pop) begin
        beat[c] <= beat[c] + 7'd1;
        if (r_bad) begin
          error[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_any) begin
      rb_done_channel <= done_index;
      rb_done_slot    <= slot[done_index];
      rb_done_wc      <= wc[done_index];
      rb_done_dt      <= dt[done_index];
      rb_done_crc     <= crc[done_index];
      rb_done_error   <= error[done_index];
    end
  end

endmodule
