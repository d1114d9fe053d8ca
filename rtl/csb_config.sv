// ----------------------------------------------------------------------------
// csb_config.sv : register map, commands, lock and counters
// ----------------------------------------------------------------------------

module csb_config
  import csb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              xrst,
  input  logic              scan_en,

  input  logic              cfg_req_toggle,
  input  logic              cfg_req_write,
  input  logic              cfg_req_error,
  input  logic [15:0]       cfg_req_addr,
  input  logic [31:0]       cfg_req_data,
  output logic              cfg_ack_toggle,

  output logic [3:0]        cfg_capture_en,
  output logic [3:0][1:0]   cfg_in_vc,
  output logic [3:0][1:0]   cfg_out_vc,
  output logic [3:0][39:13] cfg_ring_base,
  output logic [3:0][15:0]  cfg_buf_lines,
  output logic [3:0][5:0]   cfg_buf_count,
  output logic [3:0][23:0]  cfg_line_time,
  output logic [3:0][27:0]  cfg_frame_time,
  output logic [3:0]        cmd_start,
  output logic [3:0]        cmd_stop,
  output logic [3:0]        cmd_clear,
  input  logic [3:0]        replaying,

  input  logic [3:0]        ev_frame_captured,
  input  logic [3:0][1:0]   ev_capture_drop,
  input  logic [3:0]        ev_write_drop,
  input  logic [3:0]        ev_frame_sent,
  input  logic [3:0]        ev_replay_drop,
  input  logic [3:0]        ev_late_line,
  input  logic [3:0]        ev_crc_error,
  input  logic [3:0]        ev_ecc_corrected,
  input  logic [3:0]        ev_ecc_error,
  input  logic [3:0]        ev_write_error,
  input  logic [3:0]        ev_read_error,

  output logic              resp_valid,
  input  logic              resp_ready,
  output logic [15:0]       resp_addr,
  output logic [31:0]       resp_data
);

  localparam int          COUNTERS = 9;
  localparam logic [31:0] NAME0    = 32'h6373_6220;
  localparam logic [31:0] NAME1    = 32'h706f_7274;
  localparam logic [31:0] VERSION  = 32'h302e_3130;

  // Register numbers
  localparam logic [7:0] REG_NAME0       = 8'h00;
  localparam logic [7:0] REG_NAME1       = 8'h01;
  localparam logic [7:0] REG_VERSION     = 8'h02;
  localparam logic [7:0] REG_ERR_CODE    = 8'h08;
  localparam logic [7:0] REG_STATUS      = 8'h09;
  localparam logic [7:0] REG_GCMD        = 8'h0a;
  localparam logic [7:0] REG_CFG         = 8'h00;
  localparam logic [7:0] REG_RING_LO     = 8'h01;
  localparam logic [7:0] REG_RING_HI     = 8'h02;
  localparam logic [7:0] REG_BUF_LINES   = 8'h03;
  localparam logic [7:0] REG_BUF_COUNT   = 8'h04;
  localparam logic [7:0] REG_LINE_TIME   = 8'h05;
  localparam logic [7:0] REG_FRAME_TIME  = 8'h06;
  localparam logic [7:0] REG_CMD         = 8'h08;
  localparam logic [7:0] REG_REGWEN      = 8'h09;
  localparam logic [7:0] REG_COUNTER     = 8'h10;

  // ----------------------------------------------------------------------------
  // Reset distribution
  // ----------------------------------------------------------------------------

  logic rst_q;
  logic xrst_q;

  always_ff @(posedge clk) begin
    rst_q  <= rst;
    xrst_q <= xrst;
  end

  // ----------------------------------------------------------------------------
  // Crossing, core side
  // ----------------------------------------------------------------------------

  logic        req_sync;
  logic        req_seen;
  logic        exec;
  logic        new_request;
  logic        q_write;
  logic        q_error;
  logic [15:0] q_addr;
  logic [31:0] q_data;
  logic        resp_done;

  csb_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (cfg_req_toggle),
    .q   (req_sync)
  );

  // Request fields are stable once the synchronized toggle has moved
  assign new_request = (req_sync != req_seen) & ~exec & ~resp_valid;
  assign resp_done   = resp_valid & resp_ready;

  always_ff @(posedge clk) begin
    if (xrst_q) begin
      req_seen       <= 1'b0;
      exec           <= 1'b0;
      cfg_ack_toggle <= 1'b0;
    end else begin
      if (new_request) begin
        req_seen <= req_sync;
      end
      exec <= new_request;
      if ((exec & (q_write | q_error)) | resp_done) begin
        cfg_ack_toggle <= req_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      q_write <= cfg_req_write;
      q_error <= cfg_req_error;
      q_addr  <= cfg_req_addr;
      q_data  <= cfg_req_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------------

  logic [7:0]  reg_num;
  logic        global_space;
  logic        camera_space;
  logic [1:0]  camera;
  logic [4:0]  core_minus_one;
  logic        do_write;
  logic        do_read;

  assign reg_num        = q_addr[7:0];
  assign core_minus_one = q_addr[12:8] - 5'd1;
  assign global_space   = q_addr[15:8] == 8'h00;
  assign camera_space   = (q_addr[15:13] == 3'd1) & (core_minus_one[4:2] == 3'd0);
  assign camera         = core_minus_one[1:0];
  assign do_write       = exec & q_write & ~q_error;
  assign do_read        = exec & ~q_write & ~q_error;

  logic global_ro;
  logic global_cmd;
  logic camera_rw;
  logic camera_cmd;
  logic camera_ro;
  logic mapped;

  assign global_ro  = global_space & ((reg_num == REG_NAME0) | (reg_num == REG_NAME1) | (reg_num == REG_VERSION) | (reg_num == REG_ERR_CODE) | (reg_num == REG_STATUS));
  assign global_cmd = global_space & (reg_num == REG_GCMD);
  assign camera_rw  = camera_space & (reg_num <= REG_FRAME_TIME);
  assign camera_cmd = camera_space & (reg_num == REG_CMD);
  assign camera_ro  = camera_space & ((reg_num == REG_REGWEN) | ((reg_num >= REG_COUNTER) & (reg_num < REG_COUNTER + COUNTERS[7:0])));
  assign mapped     = global_ro | global_cmd | camera_rw | camera_cmd | camera_ro;

  // ----------------------------------------------------------------------------
  // Write checks
  // ----------------------------------------------------------------------------

  logic       locked;
  logic       count_ok;
  logic       vc_taken;
  logic [1:0] new_out_vc;
  logic       write_cfg_ok;
  logic [7:0] err_new_code;
  logic [7:0] err_new_value;
  logic       err_set;
  logic       clear_err;
  logic       command_ok;
  logic       global_command_ok;

  assign locked     = replaying[camera];
  assign count_ok   = (q_data[5:0] != 6'd0) & (q_data[5:0] <= 6'(MAX_BUFFERS));
  assign new_out_vc = q_data[4:3];

  // Output VC already held by another enabled camera
  always_comb begin
    vc_taken = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if ((camera != c[1:0]) & cfg_capture_en[c] & (cfg_out_vc[c] == new_out_vc)) begin
        vc_taken = 1'b1;
      end
    end
  end

  assign command_ok        = (q_data[5:0] == CMD_START) | (q_data[5:0] == CMD_STOP) | (q_data[5:0] == CMD_CLEAR);
  assign global_command_ok = q_data[5:0] == CMD_CLEAR_ERR;

  assign write_cfg_ok = do_write & camera_rw & ~locked
                      & ((reg_num != REG_BUF_COUNT) | count_ok)
                      & ((reg_num != REG_CFG) | ~q_data[0] | ~vc_taken);

  always_comb begin
    err_new_code  = 8'h00;
    err_new_value = 8'h00;
    if (exec & q_error) begin
      err_new_code = ERR_BAD_PACKET;
    end else if ((do_write | do_read) & ~mapped) begin
      err_new_code = ERR_UNMAPPED;
    end else if (do_write & global_cmd & ~global_command_ok) begin
      err_new_code  = ERR_BAD_COMMAND;
      err_new_value = q_data[7:0];
    end else if (do_write & camera_cmd & ~command_ok) begin
      err_new_code  = ERR_BAD_COMMAND;
      err_new_value = q_data[7:0];
    end else if (do_write & camera_rw & locked) begin
      err_new_code = ERR_LOCKED;
    end else if (do_write & camera_rw & (reg_num == REG_BUF_COUNT) & ~count_ok) begin
      err_new_code  = ERR_BAD_VALUE;
      err_new_value = q_data[7:0];
    end else if (do_write & camera_rw & (reg_num == REG_CFG) & q_data[0] & vc_taken) begin
      err_new_code  = ERR_VC_IN_USE;
      err_new_value = {6'h00, new_out_vc};
    end
  end

  assign err_set   = err_new_code != 8'h00;
  assign clear_err = do_write & global_cmd & global_command_ok;

  // First error is kept until cleared
  logic [31:0] err_code;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      err_code <= 32'h0000_0000;
    end else if (clear_err) begin
      err_code <= 32'h0000_0000;
    end else if (err_set & (err_code[31:24] == 8'h00)) begin
      err_code <= {err_new_code, q_addr, err_new_value};
    end
  end

  // ----------------------------------------------------------------------------
  // Camera register banks
  // ----------------------------------------------------------------------------

  logic [3:0] bank_clock;
  logic [3:0] bank_write;
  logic [3:0] clear_now;

  for (genvar c = 0; c < 4; c++) begin : g_camera
    logic         capture_en;
    logic [1:0]   in_vc;
    logic [1:0]   out_vc;
    logic [39:13] ring_base;
    logic [15:0]  buf_lines;
    logic [5:0]   buf_count;
    logic [23:0]  line_time;
    logic [27:0]  frame_time;

    assign bank_write[c] = write_cfg_ok & (camera == c);

    // Reset values load through the gate, so it opens during reset
    csb_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write[c] | rst_q),
      .test_enable (scan_en),
      .gclk        (bank_clock[c])
    );

    always_ff @(posedge bank_clock[c]) begin
      if (rst_q) begin
        capture_en <= 1'b0;
        in_vc      <= 2'd0;
        out_vc     <= 2'd0;
        ring_base  <= 27'h0;
        buf_lines  <= 16'h0438;
        buf_count  <= 6'd4;
        line_time  <= 24'h00_1000;
        frame_time <= 28'h010_0000;
      end else begin
        case (reg_num)
          REG_CFG: begin
            capture_en <= q_data[0];
            in_vc      <= q_data[2:1];
            out_vc     <= q_data[4:3];
          end
          REG_RING_LO:    ring_base[31:13] <= q_data[31:13];
          REG_RING_HI:    ring_base[39:32] <= q_data[7:0];
          REG_BUF_LINES:  buf_lines        <= q_data[15:0];
          REG_BUF_COUNT:  buf_count        <= q_data[5:0];
          REG_LINE_TIME:  line_time        <= q_data[23:0];
          REG_FRAME_TIME: frame_time       <= q_data[27:0];
          default: ;
        endcase
      end
    end

    assign cfg_capture_en[c] = capture_en;
    assign cfg_in_vc[c]      = in_vc;
    assign cfg_out_vc[c]     = out_vc;
    assign cfg_ring_base[c]  = ring_base;
    assign cfg_buf_lines[c]  = buf_lines;
    assign cfg_buf_count[c]  = buf_count;
    assign cfg_line_time[c]  = line_time;
    assign cfg_frame_time[c] = frame_time;

    // Commands
    always_ff @(posedge clk) begin
      if (rst_q) begin
        cmd_start[c] <= 1'b0;
        cmd_stop[c]  <= 1'b0;
        cmd_clear[c] <= 1'b0;
      end else begin
        cmd_start[c] <= do_write & camera_cmd & (camera == c) & (q_data[5:0] == CMD_START) & ~replaying[c];
        cmd_stop[c]  <= do_write & camera_cmd & (camera == c) & (q_data[5:0] == CMD_STOP) & replaying[c];
        cmd_clear[c] <= clear_now[c];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------------------

  // A counter can take more than one event in a cycle
  logic [1:0]  event_in    [4][COUNTERS];
  logic [1:0]  event_q     [4][COUNTERS];
  logic [31:0] counter     [4][COUNTERS];
  logic [32:0] counter_sum [4][COUNTERS];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      event_in[c][0] = {1'b0, ev_frame_captured[c]};
      event_in[c][1] = ev_capture_drop[c] + {1'b0, ev_write_drop[c]};
      event_in[c][2] = {1'b0, ev_frame_sent[c]};
      event_in[c][3] = {1'b0, ev_replay_drop[c]};
      event_in[c][4] = {1'b0, ev_late_line[c]};
      event_in[c][5] = {1'b0, ev_crc_error[c]};
      event_in[c][6] = {1'b0, ev_ecc_corrected[c]};
      event_in[c][7] = {1'b0, ev_ecc_error[c]};
      event_in[c][8] = {1'b0, ev_write_error[c]} + {1'b0, ev_read_error[c]};
      clear_now[c]   = do_write & camera_cmd & (camera == c[1:0]) & (q_data[5:0] == CMD_CLEAR);
      for (int n = 0; n < COUNTERS; n++) begin
        counter_sum[c][n] = {1'b0, counter[c][n]} + {31'd0, event_q[c][n]};
      end
    end
  end

  // Clear wins over an increment in the same cycle, and a carry saturates
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < COUNTERS; n++) begin
        if (rst_q) begin
          event_q[c][n] <= 2'd0;
        end else begin
          event_q[c][n] <= event_in[c][n];
        end
        if (rst_q | clear_now[c]) begin
          counter[c][n] <= 32'h0000_0000;
        end else if (counter_sum[c][n][32]) begin
          counter[c][n] <= 32'hffff_ffff;
        end else if (event_q[c][n] != 2'd0) begin
          counter[c][n] <= counter_sum[c][n][31:0];
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [3:0]  counter_index;

  assign counter_index = reg_num[3:0];

  always_comb begin
    read_value = 32'h0000_0000;
    if (global_space) begin
      case (reg_num)
        REG_NAME0:    read_value = NAME0;
        REG_NAME1:    read_value = NAME1;
        REG_VERSION:  read_value = VERSION;
        REG_ERR_CODE: read_value = err_code;
        REG_STATUS:   read_value = {24'h000000, cfg_capture_en, replaying};
        default:      read_value = 32'h0000_0000;
      endcase
    end else if (camera_space) begin
      case (reg_num)
        REG_CFG:        read_value = {27'h0, cfg_out_vc[camera], cfg_in_vc[camera], cfg_capture_en[camera]};
        REG_RING_LO:    read_value = {cfg_ring_base[camera][31:13], 13'h0000};
        REG_RING_HI:    read_value = {24'h000000, cfg_ring_base[camera][39:32]};
        REG_BUF_LINES:  read_value = {16'h0000, cfg_buf_lines[camera]};
        REG_BUF_COUNT:  read_value = {26'h0, cfg_buf_count[camera]};
        REG_LINE_TIME:  read_value = {8'h00, cfg_line_time[camera]};
        REG_FRAME_TIME: read_value = {4'h0, cfg_frame_time[camera]};
        REG_REGWEN:     read_value = {31'h0, ~replaying[camera]};
        default: begin
          for (int n = 0; n < COUNTERS; n++) begin
            if (camera_ro & (counter_index == 4'(n))) begin
              read_value = counter[camera][n];
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (xrst_q) begin
      resp_valid <= 1'b0;
    end else if (do_read) begin
      resp_valid <= 1'b1;
    end else if (resp_ready) begin
      resp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (do_read) begin
      resp_addr <= q_addr;
      resp_data <= read_value;
    end
  end

endmodule
