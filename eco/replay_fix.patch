--- a/rtl/csb_frame_table.sv
+++ b/rtl/csb_frame_table.sv
@@ -74,9 +74,18 @@
   logic [3:0][4:0]           claim_ptr;
   logic [3:0][4:0]           claim_target;
   buffer_state_t [3:0]       claim_state;
+  logic [3:0]                capturing;
+  logic [3:0]                replay_wrap;
+  logic [3:0]                restart_pending;
+  logic [3:0][4:0]           restart_buffer;
+  logic                      buffer_wrap;
 
   // A ring shrunk below the capture pointer restarts at buffer 0. The claimed buffer is
   // registered with its state, so a BUF_COUNT write cannot pair a buffer with the state of another.
+  // The replay pointer must walk the same buffers, so each record keeps whether the capture
+  // pointer wrapped after it, and a restart keeps the buffer at which the replay pointer jumps to 0.
+  // A claim restarted at buffer 0 would not see the previous frame's buffer, so the claim also
+  // waits while the camera's previous frame is being captured.
   always_comb begin
     for (int c = 0; c < 4; c++) begin
       claim_ptr[c] = ({1'b0, capture_ptr[c]} >= cfg_buf_count[c]) ? 5'd0 : capture_ptr[c];
@@ -91,7 +100,7 @@
     end else begin
       for (int c = 0; c < 4; c++) begin
         claim_target[c] <= claim_ptr[c];
-        claim_state[c]  <= buffer_state[c][claim_ptr[c]];
+        claim_state[c]  <= capturing[c] ? BUF_CAPTURING : buffer_state[c][claim_ptr[c]];
         head_ready[c]   <= (buffer_state[c][replay_ptr[c]] == BUF_COMPLETE);
       end
     end
@@ -101,14 +110,15 @@
   // Frame records
   // ----------------------------------------------------------------------------
 
-  // Table A holds {length[23:0], address[39:0]}, table B holds
-  // {out VC[1:0], captured frame number[15:0], line count[15:0]} in bits 33:0.
+  // Table A holds {length[23:0], address[39:0]}, table B holds {wrap after
+  // the buffer, out VC[1:0], captured frame number[15:0], line count[15:0]}
+  // in bits 34:0.
   logic        table_ce;
   logic        table_we;
   logic [6:0]  table_addr;
   logic [63:0] table_a_wdata;
   logic [63:0] table_b_wdata;
-  // Only the address of table A and bits 33:0 of table B are read back
+  // Only the address of table A and bits 34:0 of table B are read back
   /* verilator lint_off UNUSEDSIGNAL */
   logic [63:0] table_a_rdata;
   logic [63:0] table_b_rdata;
@@ -210,6 +220,8 @@
       buffer_state      <= '0;
       capture_ptr       <= '0;
       replay_ptr        <= '0;
+      restart_pending   <= '0;
+      capturing         <= '0;
       take_pending      <= '0;
       claim_priority    <= 4'b0001;
       claim_ack         <= '0;
@@ -226,13 +238,17 @@
       for (int c = 0; c < 4; c++) begin
         if (release_buffer[c]) begin
           buffer_state[c][replay_ptr[c]] <= BUF_FREE;
-          replay_ptr[c] <= ({1'b0, replay_ptr[c]} + 6'd1 >= cfg_buf_count[c]) ? 5'd0 : replay_ptr[c] + 5'd1;
+          replay_ptr[c] <= replay_wrap[c] ? 5'd0 : replay_ptr[c] + 5'd1;
+        end else if (restart_pending[c] && replay_ptr[c] == restart_buffer[c]) begin
+          replay_ptr[c]      <= 5'd0;
+          restart_pending[c] <= 1'b0;
         end
       end
 
       case (op_state)
         OP_IDLE: begin
           if (done_valid) begin
+            capturing[done_camera] <= 1'b0;
             op_camera <= done_camera;
             op_buffer <= done_buffer;
             op_lines  <= done_lines;
@@ -285,7 +301,12 @@
           capture_ptr[op_camera]             <= op_buffer;
           claim_ack[op_camera]               <= 1'b1;
           claim_ok[op_camera]                <= 1'b1;
+          capturing[op_camera]               <= 1'b1;
           op_state                           <= OP_SETTLE;
+          if (op_buffer == 5'd0 && capture_ptr[op_camera] != 5'd0) begin
+            restart_pending[op_camera] <= 1'b1;
+            restart_buffer[op_camera]  <= capture_ptr[op_camera];
+          end
         end
 
         OP_DONE_READ: begin
@@ -294,7 +315,7 @@
 
         OP_DONE_WRITE: begin
           buffer_state[op_camera][op_buffer] <= BUF_COMPLETE;
-          capture_ptr[op_camera] <= ({1'b0, op_buffer} + 6'd1 >= cfg_buf_count[op_camera]) ? 5'd0 : op_buffer + 5'd1;
+          capture_ptr[op_camera] <= buffer_wrap ? 5'd0 : op_buffer + 5'd1;
           ev_frame_captured[op_camera] <= 1'b1;
           op_state <= OP_SETTLE;
         end
@@ -306,6 +327,7 @@
         OP_TAKE_DATA: begin
           buffer_state[op_camera][op_buffer] <= BUF_REPLAYING;
           take_pending[op_camera]            <= take[op_camera];
+          replay_wrap[op_camera]             <= table_b_rdata[34];
           take_valid                         <= 1'b1;
           op_state                           <= OP_SETTLE;
         end
@@ -322,18 +344,20 @@
   // Record access and answers
   // ----------------------------------------------------------------------------
 
+  assign buffer_wrap = ({1'b0, op_buffer} + 6'd1 >= cfg_buf_count[op_camera]);
+
   always_comb begin
     table_ce      = 1'b0;
     table_we      = 1'b0;
     table_addr    = {op_camera, op_buffer};
     table_a_wdata = {op_bytes, table_a_rdata[39:0]};
-    table_b_wdata = {30'd0, table_b_rdata[33:16], op_lines};
+    table_b_wdata = {29'd0, buffer_wrap, table_b_rdata[33:16], op_lines};
     case (op_state)
       OP_CLAIM_WRITE: begin
         table_ce      = 1'b1;
         table_we      = 1'b1;
         table_a_wdata = {24'd0, base_sum, 13'd0};
-        table_b_wdata = {30'd0, op_vc, op_frame_num, 16'd0};
+        table_b_wdata = {29'd0, buffer_wrap, op_vc, op_frame_num, 16'd0};
       end
       OP_DONE_READ, OP_TAKE_READ: begin
         table_ce = 1'b1;
--- a/rtl/csb_repacer_channel.sv
+++ b/rtl/csb_repacer_channel.sv
@@ -93,6 +93,7 @@
   logic [15:0] sent_number;
   logic        fs_unsent;
   logic        drop_on_take;
+  logic        reset_on_take;
   logic        late;
   logic        first_ready;
   logic        start_ok;
@@ -161,6 +162,7 @@
       frame_number   <= 16'd1;
       fs_unsent      <= 1'b0;
       drop_on_take   <= 1'b0;
+      reset_on_take  <= 1'b0;
       late           <= 1'b0;
       line_timer     <= '0;
       ev_frame_sent  <= 1'b0;
@@ -208,11 +210,17 @@
           end
         end
 
-        // A taken frame is abandoned at STOP and at a link reset
+        // A taken frame is abandoned at STOP and at a link reset. A frame
+        // without lines needs none in the store, so a due time during its
+        // take does not drop it, and it starts at the next due time. The
+        // drop flag is set by a link reset as well.
         FRAME_TAKING: begin
           if (frame_due || xrst) begin
             drop_on_take <= 1'b1;
           end
+          if (xrst) begin
+            reset_on_take <= 1'b1;
+          end
           if (take_valid) begin
             rb_base       <= take_base;
             lines         <= take_lines;
@@ -220,7 +228,12 @@
             prefetch_line <= '0;
             send_line     <= '0;
             drop_on_take  <= 1'b0;
-            frame_state   <= (drop_on_take || frame_due || xrst || stopping) ? FRAME_DROP : FRAME_LOADED;
+            reset_on_take <= 1'b0;
+            if (take_lines == 16'd0 && !reset_on_take && !xrst && !stopping) begin
+              frame_state <= FRAME_LOADED;
+            end else begin
+              frame_state <= (drop_on_take || frame_due || xrst || stopping) ? FRAME_DROP : FRAME_LOADED;
+            end
           end
         end
 
