// ----------------------------------------------------------------------------
// csb_spill_writer.sv : finished lines to AXI4 write bursts
// ----------------------------------------------------------------------------

module csb_spill_writer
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

  output logic [3:0]          m_axi_awid,
  output logic [39:0]         m_axi_awaddr,
  output logic [7:0]          m_axi_awlen,
  output logic                m_axi_awvalid,
  input  logic                m_axi_awready,
  output logic [255:0]        m_axi_wdata,
  output logic [31:0]         m_axi_wstrb,
  output logic                m_axi_wlast,
  output logic                m_axi_wvalid,
  input  logic                m_axi_wready,
  input  logic                b_valid,
  // Write IDs are camera numbers, so bits 3:2 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          b_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]          b_resp,

  output logic                done_valid,
  input  logic                done_ready,
  output logic [1:0]          done_camera,
  output logic [4:0]          done_buffer,
  output logic                done_drop,
  output logic [15:0]         done_lines,
  output logic [23:0]         done_bytes,

  output logic [3:0]          ev_axi_error,
  output logic [3:0]          ev_wr_drop
);

  // Beats that may exist at once: four ring entries, the staging and the port register
  localparam int CREDITS = 6;

  typedef enum logic [2:0] {
    WR_IDLE,
    WR_POP,
    WR_START,
    WR_READ,
    WR_DRAIN,
    WR_HEADER
  } writer_state_t;

  writer_state_t state;

  // ----------------------------------------------------------------------------
  // Per-camera write accounting
  // ----------------------------------------------------------------------------

  logic [3:0][3:0]  outstanding;
  logic [3:0]       write_error;
  logic [3:0]       end_pending;
  logic [3:0]       end_drop;
  logic [3:0][4:0]  end_buffer;
  logic [3:0][15:0] end_lines;
  logic [3:0][23:0] end_bytes;

  // ----------------------------------------------------------------------------
  // Line selection
  // ----------------------------------------------------------------------------

  logic [3:0] candidate;
  logic [3:0] rr_priority;
  logic [3:0] pick;
  logic       pick_any;
  logic [1:0] pick_index;
  logic [1:0] camera;
  logic       address_full;

  // A line adds up to two bursts to its camera's outstanding count
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate[c] = desc_valid[c] & ~end_pending[c]
                   & ((desc_kind[c] != DESC_LINE) | ((outstanding[c] <= 4'(MAX_WR_BURSTS - 2)) & ~address_full));
    end
  end

  always_comb begin
    pick       = '0;
    pick_any   = 1'b0;
    pick_index = 2'd0;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (!pick_any && rr_priority[c] && candidate[(c + k) % 4]) begin
          pick[(c + k) % 4] = 1'b1;
          pick_index        = 2'((c + k) % 4);
          pick_any          = 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Current line
  // ----------------------------------------------------------------------------

  logic [1:0]  line_kind;
  logic [2:0]  line_region;
  logic [8:0]  line_walk;
  logic [8:0]  line_words;
  logic [8:0]  line_words_last;
  logic [15:0] line_wc;
  logic [5:0]  line_dt;
  logic [1:0]  line_vc;
  logic [15:0] line_crc;
  logic [15:0] line_index;
  logic [23:0] line_bytes;
  logic [4:0]  line_buffer;
  logic [26:0] line_base;
  logic [31:0] last_strobe;
  logic [26:0] line_address;
  logic [7:0]  line_len;

  always_ff @(posedge clk) begin
    if (state == WR_POP) begin
      line_kind       <= desc_kind[camera];
      line_region     <= desc_row[camera][7:5];
      line_walk       <= {desc_row[camera][4:0], desc_bank[camera]};
      line_words      <= desc_words[camera];
      line_words_last <= desc_words[camera] - 9'd1;
      line_wc         <= desc_wc[camera];
      line_dt         <= desc_dt[camera];
      line_vc         <= desc_vc[camera];
      line_crc        <= desc_crc[camera];
      line_index      <= desc_line[camera];
      line_bytes      <= desc_bytes[camera];
      line_buffer     <= desc_buffer[camera];
      line_base       <= desc_base[camera][39:13];
    end
  end

  // Lines sit at an 8 KiB pitch, so the line address is the buffer base plus the index
  assign line_address = line_base + {11'd0, line_index};
  assign line_len     = 8'((line_wc + 16'd31) >> 5) - 8'd1;

  always_ff @(posedge clk) begin
    if (state == WR_START) begin
      for (int b = 0; b < 32; b++) begin
        last_strobe[b] <= (line_wc[4:0] == 5'd0) | (5'(b) < line_wc[4:0]);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Burst address queue, one entry per line
  // ----------------------------------------------------------------------------

  logic [1:0][37:0] address_entry;
  logic [1:0]       address_count;
  logic             address_write_ptr;
  logic             address_read_ptr;
  logic             address_push;
  logic             address_pop;
  logic [37:0]      address_head;
  logic             header_phase;
  logic             aw_stage_valid;
  logic [3:0]       aw_stage_id;
  logic [39:0]      aw_stage_addr;
  logic [7:0]       aw_stage_len;
  logic             aw_stage_load;
  logic             aw_load;

  assign address_full = (address_count == 2'd2);
  assign address_push = (state == WR_START) & (line_kind == DESC_LINE);
  assign address_head = address_entry[address_read_ptr];

  always_ff @(posedge clk) begin
    if (address_push) begin
      address_entry[address_write_ptr] <= {camera, line_wc != 16'd0, line_len, line_address};
    end
  end

  // Entry fields: [37:36] camera, [35] payload burst, [34:27] length, [26:0] line address
  assign aw_stage_load = ~aw_stage_valid | ~m_axi_awvalid;
  assign address_pop   = aw_stage_load & (address_count != 2'd0) & (header_phase | ~address_head[35]);

  always_ff @(posedge clk) begin
    if (rst) begin
      address_count     <= '0;
      address_write_ptr <= 1'b0;
      address_read_ptr  <= 1'b0;
      header_phase      <= 1'b0;
      aw_stage_valid    <= 1'b0;
    end else begin
      address_count     <= address_count + {1'b0, address_push} - {1'b0, address_pop};
      address_write_ptr <= address_write_ptr ^ address_push;
      address_read_ptr  <= address_read_ptr ^ address_pop;
      if (aw_stage_load) begin
        aw_stage_valid <= (address_count != 2'd0);
        if (address_count != 2'd0) begin
          header_phase <= ~address_pop;
        end
      end else if (m_axi_awready) begin
        aw_stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_stage_load) begin
      aw_stage_id   <= {2'b00, address_head[37:36]};
      aw_stage_addr <= {address_head[26:0], header_phase | ~address_head[35], 12'd0};
      aw_stage_len  <= (header_phase | ~address_head[35]) ? 8'd0 : address_head[34:27];
    end
  end

  // The ready pin loads the port registers directly
  assign aw_load = m_axi_awready | ~m_axi_awvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_awvalid <= 1'b0;
    end else if (aw_load) begin
      m_axi_awvalid <= aw_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      m_axi_awid   <= aw_stage_id;
      m_axi_awaddr <= aw_stage_addr;
      m_axi_awlen  <= aw_stage_len;
    end
  end

  // ----------------------------------------------------------------------------
  // Line-store reads
  // ----------------------------------------------------------------------------

  logic [2:0] credit;
  logic       credit_take;
  logic       credit_return;
  logic       read_accept;
  logic       read_load;
  logic [8:0] read_walk;
  logic [8:0] read_left;
  logic       read_odd;

  assign read_accept = ls_rd_valid & ls_rd_ready;
  assign read_load   = (state == WR_READ) & (~ls_rd_valid | read_accept) & (read_left != 9'd0)
                     & (read_odd | (credit != 3'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      ls_rd_valid <= 1'b0;
    end else if (read_load) begin
      ls_rd_valid <= 1'b1;
    end else if (read_accept) begin
      ls_rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WR_START) begin
      read_walk <= line_walk;
      read_left <= line_words;
      read_odd  <= 1'b0;
    end else if (read_load) begin
      ls_rd_row  <= {line_region, read_walk[8:4]};
      ls_rd_bank <= read_walk[3:0];
      read_walk  <= read_walk + 9'd1;
      read_left  <= read_left - 9'd1;
      read_odd   <= ~read_odd;
    end
  end

  // ----------------------------------------------------------------------------
  // Beat assembly ring
  // ----------------------------------------------------------------------------

  logic         return_valid;
  logic [127:0] return_data;
  logic [8:0]   return_index;
  logic         return_last;
  logic         return_complete;
  logic [255:0] ring_data [4];
  logic [31:0]  ring_strobe [4];
  logic [3:0]   ring_last;
  logic [3:0]   ring_valid;
  logic [1:0]   ring_write_ptr;
  logic [1:0]   ring_read_ptr;
  logic         header_write;
  logic [255:0] header_beat;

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

  assign return_last     = (return_index == line_words_last);
  assign return_complete = return_index[0] | return_last;
  assign header_write    = (state == WR_HEADER) & (credit != 3'd0);
  assign header_beat     = {200'd0, line_index, line_crc, line_vc, line_dt, line_wc};

  always_ff @(posedge clk) begin
    if (state == WR_START) begin
      return_index <= '0;
    end else if (return_valid) begin
      return_index <= return_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      if (return_index[0]) begin
        ring_data[ring_write_ptr][255:128] <= return_data;
      end else begin
        ring_data[ring_write_ptr][127:0] <= return_data;
      end
      ring_strobe[ring_write_ptr] <= return_last ? last_strobe : '1;
      ring_last[ring_write_ptr]   <= return_last;
    end else if (header_write) begin
      ring_data[ring_write_ptr]   <= header_beat;
      ring_strobe[ring_write_ptr] <= '1;
      ring_last[ring_write_ptr]   <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // W staging and port registers
  // ----------------------------------------------------------------------------

  logic         w_stage_valid;
  logic [255:0] w_stage_data;
  logic [31:0]  w_stage_strobe;
  logic         w_stage_last;
  logic         w_stage_load;
  logic         w_load;
  logic         w_ready_seen;
  logic         w_valid_seen;

  // The staging register refills from flops alone, so the ready pin reaches the port registers only
  assign w_stage_load = ~w_stage_valid | ~m_axi_wvalid;
  assign w_load       = m_axi_wready | ~m_axi_wvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_valid     <= '0;
      ring_write_ptr <= '0;
      ring_read_ptr  <= '0;
      w_stage_valid  <= 1'b0;
    end else begin
      if (w_stage_load) begin
        w_stage_valid <= ring_valid[ring_read_ptr];
        if (ring_valid[ring_read_ptr]) begin
          ring_valid[ring_read_ptr] <= 1'b0;
          ring_read_ptr             <= ring_read_ptr + 2'd1;
        end
      end else if (m_axi_wready) begin
        w_stage_valid <= 1'b0;
      end
      if ((return_valid & return_complete) | header_write) begin
        ring_valid[ring_write_ptr] <= 1'b1;
        ring_write_ptr             <= ring_write_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_stage_load) begin
      w_stage_data   <= ring_data[ring_read_ptr];
      w_stage_strobe <= ring_strobe[ring_read_ptr];
      w_stage_last   <= ring_last[ring_read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_wvalid <= 1'b0;
    end else if (w_load) begin
      m_axi_wvalid <= w_stage_valid;
    end
  end

  // The last flag is qualified by the valid flag, so it is known from reset on
  always_ff @(posedge clk) begin
    if (w_load) begin
      m_axi_wdata <= w_stage_data;
      m_axi_wstrb <= w_stage_strobe;
      m_axi_wlast <= w_stage_valid & w_stage_last;
    end
  end

  // A beat leaves the port one cycle before its credit returns
  always_ff @(posedge clk) begin
    if (rst) begin
      w_ready_seen <= 1'b0;
      w_valid_seen <= 1'b0;
    end else begin
      w_ready_seen <= m_axi_wready;
      w_valid_seen <= m_axi_wvalid;
    end
  end

  assign credit_return = w_ready_seen & w_valid_seen;
  assign credit_take   = (read_load & ~read_odd) | header_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 3'(CREDITS);
    end else begin
      credit <= credit - {2'd0, credit_take} + {2'd0, credit_return};
    end
  end

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------

  logic drained;

  assign drained = ~ls_rd_valid & (read_left == 9'd0) & (return_index == line_words) & ~return_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= WR_IDLE;
      desc_ready  <= '0;
      rr_priority <= 4'b0001;
      free_valid  <= '0;
      end_pending <= '0;
    end else begin
      free_valid <= '0;
      case (state)
        WR_IDLE: begin
          if (pick_any) begin
            camera      <= pick_index;
            desc_ready  <= pick;
            rr_priority <= {pick[2:0], pick[3]};
            state       <= WR_POP;
          end
        end

        WR_POP: begin
          desc_ready <= '0;
          state      <= WR_START;
        end

        WR_START: begin
          if (line_kind == DESC_LINE) begin
            state <= (line_words == 9'd0) ? WR_DRAIN : WR_READ;
          end else begin
            end_pending[camera] <= 1'b1;
            state               <= WR_IDLE;
          end
        end

        WR_READ: begin
          if (read_left == 9'd0) begin
            state <= WR_DRAIN;
          end
        end

        WR_DRAIN: begin
          if (drained) begin
            state <= WR_HEADER;
          end
        end

        default: begin
          if (header_write) begin
            free_valid[camera] <= 1'b1;
            state              <= WR_IDLE;
          end
        end
      endcase
      if (done_valid & done_ready) begin
        end_pending[done_camera] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      for (int c = 0; c < 4; c++) begin
        free_words[c] <= line_words;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == WR_START && line_kind != DESC_LINE) begin
      end_drop[camera]   <= (line_kind != DESC_FRAME_END);
      end_buffer[camera] <= line_buffer;
      end_lines[camera]  <= line_index;
      end_bytes[camera]  <= line_bytes;
    end
  end

  // ----------------------------------------------------------------------------
  // Write responses
  // ----------------------------------------------------------------------------

  logic [3:0] burst_add;
  logic [3:0] burst_sub;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      burst_add[c] = address_push & (camera == 2'(c));
      burst_sub[c] = b_valid & (b_id[1:0] == 2'(c)) & (outstanding[c] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding  <= '0;
      write_error  <= '0;
      ev_axi_error <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        outstanding[c] <= outstanding[c]
                        + (burst_add[c] ? ((line_wc != 16'd0) ? 4'd2 : 4'd1) : 4'd0)
                        - {3'd0, burst_sub[c]};
        ev_axi_error[c] <= b_valid & (b_id[1:0] == 2'(c)) & (b_resp != 2'b00);
        if (b_valid && b_id[1:0] == 2'(c) && b_resp != 2'b00) begin
          write_error[c] <= 1'b1;
        end else if (done_valid && done_ready && done_camera == 2'(c)) begin
          write_error[c] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Frame done, after the frame's last write response
  // ----------------------------------------------------------------------------

  logic [3:0] end_ready;
  logic [1:0] end_index;

  always_comb begin
    end_index = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      end_ready[c] = end_pending[c] & (outstanding[c] == 4'd0);
      if (end_ready[c]) begin
        end_index = 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      ev_wr_drop <= '0;
    end else begin
      ev_wr_drop <= '0;
      if (done_valid) begin
        if (done_ready) begin
          done_valid              <= 1'b0;
          ev_wr_drop[done_camera] <= ~end_drop[done_camera] & write_error[done_camera];
        end
      end else if (|end_ready) begin
        done_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!done_valid) begin
      done_camera <= end_index;
      done_buffer <= end_buffer[end_index];
      done_drop   <= end_drop[end_index] | write_error[end_index];
      done_lines  <= end_lines[end_index];
      done_bytes  <= end_bytes[end_index];
    end
  end

endmodule
