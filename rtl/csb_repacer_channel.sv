// ----------------------------------------------------------------------------
// csb_repacer_channel.sv : replay timing and slots of one channel
// ----------------------------------------------------------------------------

module csb_repacer_channel (
  input  logic        clk,
  input  logic        rst,
  input  logic        xrst,

  input  logic [23:0] cfg_line_time,
  input  logic [27:0] cfg_frame_time,
  input  logic        cmd_start,
  input  logic        cmd_stop,
  input  logic        cmd_clear,
  output logic        replaying,

  input  logic        head_ready,
  output logic        take,
  input  logic        take_valid,
  input  logic [39:0] take_base,
  input  logic [15:0] take_lines,
  input  logic [1:0]  take_vc,
  output logic        release_buffer,

  output logic        rb_want,
  output logic        rb_slot,
  output logic [39:0] rb_base,
  output logic [15:0] rb_line,
  input  logic        rb_grant,
  input  logic        rb_done_valid,
  input  logic        rb_done_slot,
  input  logic [15:0] rb_done_wc,
  input  logic [5:0]  rb_done_dt,
  input  logic [15:0] rb_done_crc,
  input  logic        rb_done_error,
  output logic        rb_abort,
  input  logic        rb_idle,

  output logic        item_valid,
  output logic [1:0]  item_kind,
  output logic [1:0]  item_vc,
  output logic [15:0] item_wc,
  output logic [15:0] item_line,
  output logic [5:0]  item_dt,
  output logic [15:0] item_crc,
  output logic        item_slot,
  input  logic        item_grant,
  input  logic        line_done,

  output logic        ev_frame_sent,
  output logic        ev_replay_drop,
  output logic        ev_late_line
);

  localparam logic [1:0] ITEM_FS   = 2'd0;
  localparam logic [1:0] ITEM_LINE = 2'd1;
  localparam logic [1:0] ITEM_FE   = 2'd2;

  typedef enum logic [2:0] {
    FRAME_NONE,
    FRAME_TAKING,
    FRAME_LOADED,
    FRAME_ACTIVE,
    FRAME_ENDING,
    FRAME_DROP
  } frame_state_t;

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_FETCH,
    SLOT_READY
  } slot_state_t;

  frame_state_t      frame_state;
  slot_state_t [1:0] slot_state;
  logic [1:0][15:0]  slot_wc;
  logic [1:0][5:0]   slot_dt;
  logic [1:0][15:0]  slot_crc;
  logic [1:0]        slot_error;

  logic        enabled;
  logic        stopping;
  logic [27:0] frame_timer;
  logic [23:0] line_timer;
  logic        frame_due;
  logic        line_due;
  logic [15:0] lines;
  logic [15:0] prefetch_line;
  logic [15:0] send_line;
  logic [15:0] frame_number;
  logic [15:0] frame_number_next;
  logic [15:0] sent_number;
  logic        drop_on_take;
  logic        late;
  logic        first_ready;
  logic        start_ok;
  logic        next_ready;
  logic        read_error;

  assign replaying = enabled;

  // Frame numbers run from 1 to 0xFFFF and skip 0 at the wrap
  assign frame_number_next = (frame_number == 16'hffff) ? 16'd1 : frame_number + 16'd1;

  // ----------------------------------------------------------------------------
  // Frame and line timers
  // ----------------------------------------------------------------------------

  assign frame_due = enabled & (frame_timer == 28'd0);
  assign line_due  = (line_timer == 24'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      enabled     <= 1'b0;
      stopping    <= 1'b0;
      frame_timer <= '0;
    end else begin
      if (cmd_start && !enabled) begin
        enabled     <= 1'b1;
        stopping    <= 1'b0;
        frame_timer <= (cfg_frame_time == 28'd0) ? 28'd0 : cfg_frame_time - 28'd1;
      end else begin
        if (frame_due) begin
          frame_timer <= (cfg_frame_time == 28'd0) ? 28'd0 : cfg_frame_time - 28'd1;
        end else if (enabled) begin
          frame_timer <= frame_timer - 28'd1;
        end
        if (cmd_stop && enabled) begin
          stopping <= 1'b1;
        end
        if (stopping && frame_state == FRAME_NONE) begin
          enabled  <= 1'b0;
          stopping <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Frame sequencing
  // ----------------------------------------------------------------------------

  // The first two lines, or all lines of a shorter frame, must be in the store at FS
  assign first_ready = (slot_state[0] == SLOT_READY) & ~slot_error[0];
  assign start_ok    = (lines == 16'd0)
                     | (first_ready & ((lines == 16'd1) | ((slot_state[1] == SLOT_READY) & ~slot_error[1])));
  assign next_ready  = (slot_state[send_line[0]] == SLOT_READY);
  assign read_error  = ((slot_state[0] == SLOT_READY) & slot_error[0])
                     | ((slot_state[1] == SLOT_READY) & slot_error[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_state    <= FRAME_NONE;
      slot_state     <= '{default: SLOT_EMPTY};
      take           <= 1'b0;
      release_buffer <= 1'b0;
      rb_abort       <= 1'b0;
      item_valid     <= 1'b0;
      frame_number   <= 16'd1;
      drop_on_take   <= 1'b0;
      late           <= 1'b0;
      line_timer     <= '0;
      ev_frame_sent  <= 1'b0;
      ev_replay_drop <= 1'b0;
      ev_late_line   <= 1'b0;
    end else begin
      take           <= 1'b0;
      release_buffer <= 1'b0;
      ev_frame_sent  <= 1'b0;
      ev_replay_drop <= 1'b0;
      ev_late_line   <= 1'b0;

      if (!line_due) begin
        line_timer <= line_timer - 24'd1;
      end

      // Read-back results
      if (rb_done_valid && frame_state != FRAME_DROP && !rb_abort) begin
        slot_state[rb_done_slot] <= SLOT_READY;
        slot_wc[rb_done_slot]    <= rb_done_wc;
        slot_dt[rb_done_slot]    <= rb_done_dt;
        slot_crc[rb_done_slot]   <= rb_done_crc;
        slot_error[rb_done_slot] <= rb_done_error;
      end
      if (rb_grant) begin
        slot_state[prefetch_line[0]] <= SLOT_FETCH;
        prefetch_line                <= prefetch_line + 16'd1;
      end
      if (line_done) begin
        slot_state[~send_line[0]] <= SLOT_EMPTY;
      end

      case (frame_state)
        FRAME_NONE: begin
          rb_abort   <= 1'b0;
          slot_state <= '{default: SLOT_EMPTY};
          if (enabled && !stopping && head_ready && !xrst && !rb_abort) begin
            take        <= 1'b1;
            frame_state <= FRAME_TAKING;
          end
        end

        // A taken frame is abandoned at STOP and at a link reset
        FRAME_TAKING: begin
          if (frame_due || xrst) begin
            drop_on_take <= 1'b1;
          end
          if (take_valid) begin
            rb_base       <= take_base;
            lines         <= take_lines;
            item_vc       <= take_vc;
            prefetch_line <= '0;
            send_line     <= '0;
            drop_on_take  <= 1'b0;
            frame_state   <= (drop_on_take || frame_due || xrst || stopping) ? FRAME_DROP : FRAME_LOADED;
          end
        end

        // A read error before FS drops the frame without waiting for its due time
        FRAME_LOADED: begin
          if (xrst || stopping || read_error) begin
            frame_state <= FRAME_DROP;
          end else if (frame_due) begin
            if (start_ok) begin
              item_valid   <= 1'b1;
              item_kind    <= ITEM_FS;
              item_wc      <= frame_number;
              sent_number  <= frame_number;
              frame_number <= frame_number_next;
              late         <= 1'b0;
              line_timer   <= '0;
              frame_state  <= FRAME_ACTIVE;
            end else begin
              frame_state <= FRAME_DROP;
            end
          end
        end

        // One item is offered at a time, each after the previous was granted
        FRAME_ACTIVE: begin
          if (xrst) begin
            item_valid  <= 1'b0;
            frame_state <= FRAME_DROP;
          end else if (item_valid) begin
            if (item_grant) begin
              item_valid <= 1'b0;
              if (item_kind == ITEM_LINE) begin
                send_line <= send_line + 16'd1;
              end
            end
          end else if (line_due) begin
            if (send_line == lines) begin
              item_valid  <= 1'b1;
              item_kind   <= ITEM_FE;
              item_wc     <= sent_number;
              frame_state <= FRAME_ENDING;
            end else if (next_ready) begin
              item_valid   <= 1'b1;
              item_kind    <= ITEM_LINE;
              item_wc      <= slot_wc[send_line[0]];
              item_dt      <= slot_dt[send_line[0]];
              item_crc     <= slot_crc[send_line[0]];
              item_slot    <= send_line[0];
              item_line    <= send_line + 16'd1;
              line_timer   <= (cfg_line_time == 24'd0) ? 24'd0 : cfg_line_time - 24'd1;
              ev_late_line <= late;
              late         <= 1'b0;
            end else begin
              late <= 1'b1;
            end
          end
        end

        FRAME_ENDING: begin
          if (xrst) begin
            item_valid  <= 1'b0;
            frame_state <= FRAME_DROP;
          end else if (item_grant) begin
            item_valid     <= 1'b0;
            release_buffer <= 1'b1;
            ev_frame_sent  <= 1'b1;
            frame_state    <= FRAME_NONE;
          end
        end

        // Slots and the buffer are freed only after every read of the frame has ended
        default: begin
          rb_abort <= 1'b1;
          if (rb_abort && rb_idle) begin
            release_buffer <= 1'b1;
            ev_replay_drop <= 1'b1;
            frame_state    <= FRAME_NONE;
          end
        end
      endcase

      // CLEAR restarts the numbering, and a frame already started keeps its own number
      if (cmd_clear) begin
        frame_number <= 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Prefetch requests
  // ----------------------------------------------------------------------------

  assign rb_want = ((frame_state == FRAME_LOADED) | (frame_state == FRAME_ACTIVE) | (frame_state == FRAME_ENDING))
                 & ~xrst & (prefetch_line != lines) & (slot_state[prefetch_line[0]] == SLOT_EMPTY);
  assign rb_slot = prefetch_line[0];
  assign rb_line = prefetch_line;

endmodule
