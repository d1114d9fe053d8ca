// ----------------------------------------------------------------------------
// csb_frame_table.sv : frame buffer rings and stored frame records
// ----------------------------------------------------------------------------

module csb_frame_table
  import csb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic [3:0][39:13]    cfg_ring_base,
  input  logic [3:0][15:0]     cfg_buf_lines,
  input  logic [3:0][5:0]      cfg_buf_count,
  input  logic [3:0][1:0]      cfg_out_vc,

  input  logic [3:0]           claim_req,
  input  logic [3:0][15:0]     claim_frame_num,
  output logic [3:0]           claim_ack,
  output logic [3:0]           claim_ok,
  output logic [3:0][4:0]      claim_buffer,
  output logic [3:0][39:0]     claim_base,

  input  logic                 done_valid,
  output logic                 done_ready,
  input  logic [1:0]           done_camera,
  input  logic [4:0]           done_buffer,
  input  logic                 done_drop,
  input  logic [15:0]          done_lines,
  input  logic [23:0]          done_bytes,

  output logic [3:0]           head_ready,
  input  logic [3:0]           take,
  output logic                 take_valid,
  output logic [1:0]           take_camera,
  output logic [39:0]          take_base,
  output logic [15:0]          take_lines,
  output logic [1:0]           take_vc,
  input  logic [3:0]           release_buffer,

  output logic [3:0]           ev_frame_captured
);

  typedef enum logic [1:0] {
    BUF_FREE      = 2'd0,
    BUF_CAPTURING = 2'd1,
    BUF_COMPLETE  = 2'd2,
    BUF_REPLAYING = 2'd3
  } buffer_state_t;

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_BASE,
    OP_CLAIM_WRITE,
    OP_DONE_READ,
    OP_DONE_WRITE,
    OP_TAKE_READ,
    OP_TAKE_DATA,
    OP_SETTLE
  } op_state_t;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ----------------------------------------------------------------------------
  // Buffer states and ring pointers
  // ----------------------------------------------------------------------------

  buffer_state_t [3:0][31:0] buffer_state;
  logic [3:0][4:0]           capture_ptr;
  logic [3:0][4:0]           replay_ptr;
  logic [3:0][4:0]           claim_ptr;
  logic [3:0][4:0]           claim_target;
  buffer_state_t [3:0]       claim_state;

  // A ring shrunk below the capture pointer restarts at buffer 0. The claimed buffer is
  // registered with its state, so a BUF_COUNT write cannot pair a buffer with the state of another.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      claim_ptr[c] = ({1'b0, capture_ptr[c]} >= cfg_buf_count[c]) ? 5'd0 : capture_ptr[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      claim_target <= '0;
      claim_state  <= '0;
      head_ready   <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        claim_target[c] <= claim_ptr[c];
        claim_state[c]  <= buffer_state[c][claim_ptr[c]];
        head_ready[c]   <= (buffer_state[c][replay_ptr[c]] == BUF_COMPLETE);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Frame records
  // ----------------------------------------------------------------------------

  // Table A holds {length[23:0], address[39:0]}, table B holds
  // {out VC[1:0], captured frame number[15:0], line count[15:0]} in bits 33:0.
  logic        table_ce;
  logic        table_we;
  logic [6:0]  table_addr;
  logic [63:0] table_a_wdata;
  logic [63:0] table_b_wdata;
  // Only the address of table A and bits 33:0 of table B are read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] table_a_rdata;
  logic [63:0] table_b_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  csb_sram_128x64 u_table_a (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_a_wdata),
    .rdata (table_a_rdata)
  );

  csb_sram_128x64 u_table_b (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_b_wdata),
    .rdata (table_b_rdata)
  );

  // ----------------------------------------------------------------------------
  // Request selection
  // ----------------------------------------------------------------------------

  op_state_t  op_state;
  logic [3:0] take_pending;
  logic [3:0] claim_eligible;
  logic [3:0] claim_priority;
  logic [3:0] claim_pick;
  logic       claim_any;
  logic       take_any;
  logic [1:0] take_pick;

  // Each claim waits while its buffer is still being captured, so its answer follows
  // the previous frame's done.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      claim_eligible[c] = claim_req[c] & ~claim_ack[c] & (claim_state[c] != BUF_CAPTURING);
    end
  end

  // Round-robin over the cameras
  always_comb begin
    claim_pick = '0;
    claim_any  = 1'b0;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (!claim_any && claim_priority[c] && claim_eligible[(c + k) % 4]) begin
          claim_pick[(c + k) % 4] = 1'b1;
          claim_any               = 1'b1;
        end
      end
    end
  end

  always_comb begin
    take_any  = |take_pending;
    take_pick = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (take_pending[c]) begin
        take_pick = 2'(c);
      end
    end
  end

  assign done_ready = (op_state == OP_IDLE);

  // ----------------------------------------------------------------------------
  // Operation sequencer
  // ----------------------------------------------------------------------------

  logic [1:0]  op_camera;
  logic [4:0]  op_buffer;
  logic [15:0] op_lines;
  logic [23:0] op_bytes;
  logic [15:0] op_frame_num;
  logic [1:0]  op_vc;
  logic [2:0]  base_step;
  logic [4:0]  base_bits;
  logic [20:0] base_addend;
  logic [26:0] base_sum;
  logic [1:0]  claim_index;

  always_comb begin
    claim_index = 2'd0;
    for (int c = 0; c < 4; c++) begin
      if (claim_pick[c]) begin
        claim_index = 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      op_state          <= OP_IDLE;
      buffer_state      <= '0;
      capture_ptr       <= '0;
      replay_ptr        <= '0;
      take_pending      <= '0;
      claim_priority    <= 4'b0001;
      claim_ack         <= '0;
      claim_ok          <= '0;
      take_valid        <= 1'b0;
      ev_frame_captured <= '0;
    end else begin
      claim_ack         <= '0;
      take_valid        <= 1'b0;
      ev_frame_captured <= '0;
      take_pending      <= take_pending | take;

      // Release by the re-pacer needs no record access
      for (int c = 0; c < 4; c++) begin
        if (release_buffer[c]) begin
          buffer_state[c][replay_ptr[c]] <= BUF_FREE;
          replay_ptr[c] <= ({1'b0, replay_ptr[c]} + 6'd1 >= cfg_buf_count[c]) ? 5'd0 : replay_ptr[c] + 5'd1;
        end
      end

      case (op_state)
        OP_IDLE: begin
          if (done_valid) begin
            op_camera <= done_camera;
            op_buffer <= done_buffer;
            op_lines  <= done_lines;
            op_bytes  <= done_bytes;
            if (done_drop) begin
              buffer_state[done_camera][done_buffer] <= BUF_FREE;
              op_state <= OP_SETTLE;
            end else begin
              op_state <= OP_DONE_READ;
            end
          end else if (take_any) begin
            op_camera <= take_pick;
            op_buffer <= replay_ptr[take_pick];
            op_state  <= OP_TAKE_READ;
          end else if (claim_any) begin
            op_camera      <= claim_index;
            op_buffer      <= claim_target[claim_index];
            op_frame_num   <= claim_frame_num[claim_index];
            op_vc          <= cfg_out_vc[claim_index];
            claim_priority <= {claim_pick[2:0], claim_pick[3]};
            if (claim_state[claim_index] == BUF_FREE) begin
              base_step   <= 3'd0;
              base_bits   <= claim_target[claim_index];
              base_addend <= {5'd0, cfg_buf_lines[claim_index]};
              base_sum    <= cfg_ring_base[claim_index];
              op_state    <= OP_BASE;
            end else begin
              claim_ack[claim_index] <= 1'b1;
              claim_ok[claim_index]  <= 1'b0;
              op_state               <= OP_SETTLE;
            end
          end
        end

        // Buffer base by shift and add, one pointer bit per cycle
        OP_BASE: begin
          if (base_bits[0]) begin
            base_sum <= base_sum + {6'd0, base_addend};
          end
          base_bits   <= base_bits >> 1;
          base_addend <= base_addend << 1;
          base_step   <= base_step + 3'd1;
          if (base_step == 3'd4) begin
            op_state <= OP_CLAIM_WRITE;
          end
        end

        OP_CLAIM_WRITE: begin
          buffer_state[op_camera][op_buffer] <= BUF_CAPTURING;
          capture_ptr[op_camera]             <= op_buffer;
          claim_ack[op_camera]               <= 1'b1;
          claim_ok[op_camera]                <= 1'b1;
          op_state                           <= OP_SETTLE;
        end

        OP_DONE_READ: begin
          op_state <= OP_DONE_WRITE;
        end

        OP_DONE_WRITE: begin
          buffer_state[op_camera][op_buffer] <= BUF_COMPLETE;
          capture_ptr[op_camera] <= ({1'b0, op_buffer} + 6'd1 >= cfg_buf_count[op_camera]) ? 5'd0 : op_buffer + 5'd1;
          ev_frame_captured[op_camera] <= 1'b1;
          op_state <= OP_SETTLE;
        end

        OP_TAKE_READ: begin
          op_state <= OP_TAKE_DATA;
        end

        OP_TAKE_DATA: begin
          buffer_state[op_camera][op_buffer] <= BUF_REPLAYING;
          take_pending[op_camera]            <= take[op_camera];
          take_valid                         <= 1'b1;
          op_state                           <= OP_SETTLE;
        end

        // One quiet cycle lets the registered state lookups catch up
        default: begin
          op_state <= OP_IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Record access and answers
  // ----------------------------------------------------------------------------

  always_comb begin
    table_ce      = 1'b0;
    table_we      = 1'b0;
    table_addr    = {op_camera, op_buffer};
    table_a_wdata = {op_bytes, table_a_rdata[39:0]};
    table_b_wdata = {30'd0, table_b_rdata[33:16], op_lines};
    case (op_state)
      OP_CLAIM_WRITE: begin
        table_ce      = 1'b1;
        table_we      = 1'b1;
        table_a_wdata = {24'd0, base_sum, 13'd0};
        table_b_wdata = {30'd0, op_vc, op_frame_num, 16'd0};
      end
      OP_DONE_READ, OP_TAKE_READ: begin
        table_ce = 1'b1;
      end
      OP_DONE_WRITE: begin
        table_ce = 1'b1;
        table_we = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (op_state == OP_CLAIM_WRITE) begin
      for (int c = 0; c < 4; c++) begin
        claim_buffer[c] <= op_buffer;
        claim_base[c]   <= {base_sum, 13'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_state == OP_TAKE_DATA) begin
      take_camera <= op_camera;
      take_base   <= table_a_rdata[39:0];
      take_lines  <= table_b_rdata[15:0];
      take_vc     <= table_b_rdata[33:32];
    end
  end

endmodule
