// ----------------------------------------------------------------------------
// csb_repacer_sender.sv : output scheduler and packet generator
// ----------------------------------------------------------------------------

module csb_repacer_sender
  import csb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                xrst,

  input  logic [3:0]          item_valid,
  input  logic [3:0][1:0]     item_kind,
  input  logic [3:0][1:0]     item_vc,
  input  logic [3:0][15:0]    item_wc,
  input  logic [3:0][15:0]    item_line,
  input  logic [3:0][5:0]     item_dt,
  input  logic [3:0][15:0]    item_crc,
  input  logic [3:0]          item_slot,
  output logic [3:0]          item_grant,
  output logic [3:0]          line_done,

  input  logic                resp_valid,
  output logic                resp_ready,
  input  logic [15:0]         resp_addr,
  input  logic [31:0]         resp_data,

  output logic                ls_rd_valid,
  output logic [7:0]          ls_rd_row,
  output logic [3:0]          ls_rd_bank,
  input  logic                ls_rd_ready,
  input  logic                ls_rdata_valid,
  input  logic [127:0]        ls_rdata,

  output logic                fifo_wr_valid,
  output logic [127:0]        fifo_wr_data,
  input  logic [6:0]          fifo_wr_free
);

  localparam logic [1:0] ITEM_FS   = 2'd0;
  localparam logic [1:0] ITEM_LINE = 2'd1;

  typedef enum logic [3:0] {
    TX_IDLE,
    TX_SHORT,
    TX_LINE_START,
    TX_LINE_HEADER,
    TX_LINE_DATA,
    TX_LINE_DRAIN,
    TX_LINE_FOOTER,
    TX_LINE_END,
    TX_CFG_CRC,
    TX_CFG_HEADER,
    TX_CFG_DATA,
    TX_CFG_FOOTER
  } sender_state_t;

  sender_state_t state;

  logic         return_valid;
  logic [127:0] return_data;
  logic [8:0]   return_count;
  logic         return_last;
  logic [127:0] return_mask;
  logic         return_keep;

  // ----------------------------------------------------------------------------
  // Item selection
  // ----------------------------------------------------------------------------

  logic [3:0] rr_priority;
  logic [3:0] pick;
  logic       pick_any;
  logic [1:0] pick_index;
  logic [5:0] inflight;
  logic       start_ok;

  always_comb begin
    pick       = '0;
    pick_any   = 1'b0;
    pick_index = 2'd0;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (!pick_any && rr_priority[c] && item_valid[(c + k) % 4]) begin
          pick[(c + k) % 4] = 1'b1;
          pick_index        = 2'((c + k) % 4);
          pick_any          = 1'b1;
        end
      end
    end
  end

  // After a link reset, reads still in flight are let through before anything starts
  assign start_ok   = (state == TX_IDLE) & ~xrst & (inflight == 6'd0);
  assign resp_ready = start_ok;

  // ----------------------------------------------------------------------------
  // Current packet
  // ----------------------------------------------------------------------------

  logic [1:0]  channel;
  logic [1:0]  cur_kind;
  logic [1:0]  cur_vc;
  logic [15:0] cur_wc;
  logic [15:0] cur_line;
  logic [5:0]  cur_dt;
  logic [15:0] cur_crc;
  logic        cur_slot;
  logic [8:0]  cur_words;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_data;
  logic [15:0] cfg_crc;
  logic [1:0]  cfg_step;

  always_ff @(posedge clk) begin
    if (start_ok && resp_valid) begin
      cfg_addr <= resp_addr;
      cfg_data <= resp_data;
    end else if (start_ok && pick_any) begin
      channel   <= pick_index;
      cur_kind  <= item_kind[pick_index];
      cur_vc    <= item_vc[pick_index];
      cur_wc    <= item_wc[pick_index];
      cur_line  <= item_line[pick_index];
      cur_dt    <= item_dt[pick_index];
      cur_crc   <= item_crc[pick_index];
      cur_slot  <= item_slot[pick_index];
      cur_words <= 9'((item_wc[pick_index] + 16'd15) >> 4);
    end
  end

  // ----------------------------------------------------------------------------
  // Response CRC, two bytes per cycle
  // ----------------------------------------------------------------------------

  logic [15:0] crc_data;
  logic [15:0] crc_next;

  always_comb begin
    case (cfg_step)
      2'd0:    crc_data = cfg_addr;
      2'd1:    crc_data = cfg_data[15:0];
      default: crc_data = cfg_data[31:16];
    endcase
  end

  csb_crc16 #(.BYTES(2)) u_crc (
    .crc_in  (cfg_crc),
    .data    (crc_data),
    .count   (2'd2),
    .crc_out (crc_next)
  );

  // ----------------------------------------------------------------------------
  // Header beats with fresh ECC
  // ----------------------------------------------------------------------------

  logic [7:0]  header_id;
  logic [15:0] header_wc;
  logic [5:0]  header_ecc;
  logic [5:0]  unused_syndrome;
  logic [23:0] unused_data;
  logic        unused_corrected;
  logic        unused_uncorrectable;

  always_comb begin
    case (state)
      TX_SHORT: begin
        header_id = {cur_vc, (cur_kind == ITEM_FS) ? DT_FS : DT_FE};
        header_wc = cur_wc;
      end
      TX_LINE_START: begin
        header_id = {cur_vc, DT_LS};
        header_wc = cur_line;
      end
      TX_LINE_END: begin
        header_id = {cur_vc, DT_LE};
        header_wc = cur_line;
      end
      TX_CFG_HEADER: begin
        header_id = {2'b00, DT_CONFIG};
        header_wc = 16'd6;
      end
      default: begin
        header_id = {cur_vc, cur_dt};
        header_wc = cur_wc;
      end
    endcase
  end

  csb_ecc u_ecc (
    .data_in       ({header_wc, header_id}),
    .ecc_in        (6'd0),
    .ecc_out       (header_ecc),
    .syndrome      (unused_syndrome),
    .data_out      (unused_data),
    .corrected     (unused_corrected),
    .uncorrectable (unused_uncorrectable)
  );

  // ----------------------------------------------------------------------------
  // FIFO credit
  // ----------------------------------------------------------------------------

  logic [4:0] pending;
  logic       room;
  logic       beat_load;
  logic       read_load;
  logic       read_accept;
  logic [8:0] read_left;
  logic [7:0] read_index;

  // Beats committed but not yet counted in the FIFO's free space
  assign room = ({1'b0, fifo_wr_free} > {3'd0, pending});

  always_comb begin
    case (state)
      TX_SHORT, TX_LINE_START, TX_LINE_HEADER, TX_LINE_FOOTER, TX_LINE_END,
      TX_CFG_HEADER, TX_CFG_DATA, TX_CFG_FOOTER: beat_load = room & ~xrst;
      default:                                   beat_load = 1'b0;
    endcase
  end

  assign read_accept = ls_rd_valid & ls_rd_ready;
  assign read_load   = (state == TX_LINE_DATA) & ~xrst & room & (read_left != 9'd0)
                     & (~ls_rd_valid | read_accept);

  always_ff @(posedge clk) begin
    if (rst || xrst) begin
      pending <= '0;
    end else begin
      pending <= pending + {4'd0, beat_load | read_load} - {4'd0, fifo_wr_valid};
    end
  end

  // ----------------------------------------------------------------------------
  // Slot reads
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || xrst) begin
      ls_rd_valid <= 1'b0;
    end else if (read_load) begin
      ls_rd_valid <= 1'b1;
    end else if (read_accept) begin
      ls_rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == TX_LINE_HEADER) begin
      read_left  <= cur_words;
      read_index <= '0;
    end else if (read_load) begin
      ls_rd_row  <= {1'b1, channel, cur_slot, read_index[7:4]};
      ls_rd_bank <= read_index[3:0];
      read_left  <= read_left - 9'd1;
      read_index <= read_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + {5'd0, read_accept} - {5'd0, return_valid};
    end
  end

  // ----------------------------------------------------------------------------
  // Returned words, last one cut at the word count
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    return_data <= ls_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= ls_rdata_valid;
    end
  end

  assign return_last = (return_count == cur_words - 9'd1);
  assign return_keep = return_valid & ~xrst & ((state == TX_LINE_DATA) | (state == TX_LINE_DRAIN));

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      return_mask[8*b +: 8] = {8{~return_last | (cur_wc[3:0] == 4'd0) | (4'(b) < cur_wc[3:0])}};
    end
  end

  always_ff @(posedge clk) begin
    if (state == TX_LINE_HEADER) begin
      return_count <= '0;
    end else if (return_keep) begin
      return_count <= return_count + 9'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // FIFO write register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || xrst) begin
      fifo_wr_valid <= 1'b0;
    end else begin
      fifo_wr_valid <= beat_load | return_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (return_keep) begin
      fifo_wr_data <= return_data & return_mask;
    end else if (beat_load) begin
      case (state)
        TX_LINE_FOOTER: fifo_wr_data <= {112'd0, cur_crc};
        TX_CFG_DATA:    fifo_wr_data <= {80'd0, cfg_data, cfg_addr};
        TX_CFG_FOOTER:  fifo_wr_data <= {112'd0, cfg_crc};
        default:        fifo_wr_data <= {96'd0, 2'b00, header_ecc, header_wc, header_id};
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------

  logic drained;

  assign drained = (read_left == 9'd0) & ~ls_rd_valid & (inflight == 6'd0) & ~return_valid;

  always_ff @(posedge clk) begin
    if (rst || xrst) begin
      state       <= TX_IDLE;
      item_grant  <= '0;
      line_done   <= '0;
      rr_priority <= 4'b0001;
    end else begin
      item_grant <= '0;
      line_done  <= '0;
      case (state)
        TX_IDLE: begin
          if (start_ok && resp_valid) begin
            cfg_crc  <= 16'hffff;
            cfg_step <= 2'd0;
            state    <= TX_CFG_CRC;
          end else if (start_ok && pick_any) begin
            item_grant  <= pick;
            rr_priority <= {pick[2:0], pick[3]};
            state       <= (item_kind[pick_index] == ITEM_LINE) ? TX_LINE_START : TX_SHORT;
          end
        end

        TX_CFG_CRC: begin
          cfg_crc  <= crc_next;
          cfg_step <= cfg_step + 2'd1;
          if (cfg_step == 2'd2) begin
            state <= TX_CFG_HEADER;
          end
        end

        TX_LINE_DATA: begin
          if (read_left == 9'd0) begin
            state <= TX_LINE_DRAIN;
          end
        end

        TX_LINE_DRAIN: begin
          if (drained) begin
            line_done[channel] <= 1'b1;
            state              <= TX_LINE_FOOTER;
          end
        end

        TX_SHORT, TX_LINE_END, TX_CFG_FOOTER: begin
          if (beat_load) begin
            state <= TX_IDLE;
          end
        end

        default: begin
          if (beat_load) begin
            state <= sender_state_t'(state + 4'd1);
          end
        end
      endcase
    end
  end

endmodule
