--- a/rtl/csb_repacer.sv
+++ b/rtl/csb_repacer.sv
@@ -88,52 +88,54 @@
   logic [3:0][15:0] item_crc;
   logic [3:0]       item_slot;
   logic [3:0]       item_grant;
+  logic [3:0]       item_fs_written;
   logic [3:0]       line_done;
 
   for (genvar c = 0; c < 4; c++) begin : g_channel
     csb_repacer_channel u_channel (
-      .clk            (clk),
-      .rst            (rst_q),
-      .xrst           (xrst_q),
-      .cfg_line_time  (cfg_line_time[c]),
-      .cfg_frame_time (cfg_frame_time[c]),
-      .cmd_start      (cmd_start[c]),
-      .cmd_stop       (cmd_stop[c]),
-      .cmd_clear      (cmd_clear[c]),
-      .replaying      (replaying[c]),
-      .head_ready     (head_ready[c]),
-      .take           (take[c]),
-      .take_valid     (take_valid && take_camera == 2'(c)),
-      .take_base      (take_base),
-      .take_lines     (take_lines),
-      .take_vc        (take_vc),
-      .release_buffer (release_buffer[c]),
-      .rb_want        (rb_want[c]),
-      .rb_slot        (rb_slot[c]),
-      .rb_base        (rb_base[c]),
-      .rb_line        (rb_line[c]),
-      .rb_grant       (rb_grant[c]),
-      .rb_done_valid  (rb_done_valid && rb_done_channel == 2'(c)),
-      .rb_done_slot   (rb_done_slot),
-      .rb_done_wc     (rb_done_wc),
-      .rb_done_dt     (rb_done_dt),
-      .rb_done_crc    (rb_done_crc),
-      .rb_done_error  (rb_done_error),
-      .rb_abort       (rb_abort[c]),
-      .rb_idle        (rb_idle[c]),
-      .item_valid     (item_valid[c]),
-      .item_kind      (item_kind[c]),
-      .item_vc        (item_vc[c]),
-      .item_wc        (item_wc[c]),
-      .item_line      (item_line[c]),
-      .item_dt        (item_dt[c]),
-      .item_crc       (item_crc[c]),
-      .item_slot      (item_slot[c]),
-      .item_grant     (item_grant[c]),
-      .line_done      (line_done[c]),
-      .ev_frame_sent  (ev_frame_sent[c]),
-      .ev_replay_drop (ev_replay_drop[c]),
-      .ev_late_line   (ev_late_line[c])
+      .clk             (clk),
+      .rst             (rst_q),
+      .xrst            (xrst_q),
+      .cfg_line_time   (cfg_line_time[c]),
+      .cfg_frame_time  (cfg_frame_time[c]),
+      .cmd_start       (cmd_start[c]),
+      .cmd_stop        (cmd_stop[c]),
+      .cmd_clear       (cmd_clear[c]),
+      .replaying       (replaying[c]),
+      .head_ready      (head_ready[c]),
+      .take            (take[c]),
+      .take_valid      (take_valid && take_camera == 2'(c)),
+      .take_base       (take_base),
+      .take_lines      (take_lines),
+      .take_vc         (take_vc),
+      .release_buffer  (release_buffer[c]),
+      .rb_want         (rb_want[c]),
+      .rb_slot         (rb_slot[c]),
+      .rb_base         (rb_base[c]),
+      .rb_line         (rb_line[c]),
+      .rb_grant        (rb_grant[c]),
+      .rb_done_valid   (rb_done_valid && rb_done_channel == 2'(c)),
+      .rb_done_slot    (rb_done_slot),
+      .rb_done_wc      (rb_done_wc),
+      .rb_done_dt      (rb_done_dt),
+      .rb_done_crc     (rb_done_crc),
+      .rb_done_error   (rb_done_error),
+      .rb_abort        (rb_abort[c]),
+      .rb_idle         (rb_idle[c]),
+      .item_valid      (item_valid[c]),
+      .item_kind       (item_kind[c]),
+      .item_vc         (item_vc[c]),
+      .item_wc         (item_wc[c]),
+      .item_line       (item_line[c]),
+      .item_dt         (item_dt[c]),
+      .item_crc        (item_crc[c]),
+      .item_slot       (item_slot[c]),
+      .item_grant      (item_grant[c]),
+      .item_fs_written (item_fs_written[c]),
+      .line_done       (line_done[c]),
+      .ev_frame_sent   (ev_frame_sent[c]),
+      .ev_replay_drop  (ev_replay_drop[c]),
+      .ev_late_line    (ev_late_line[c])
     );
   end
 
@@ -196,32 +198,33 @@
   // ----------------------------------------------------------------------------
 
   csb_repacer_sender u_sender (
-    .clk            (clk),
-    .rst            (rst_q),
-    .xrst           (xrst_q),
-    .item_valid     (item_valid),
-    .item_kind      (item_kind),
-    .item_vc        (item_vc),
-    .item_wc        (item_wc),
-    .item_line      (item_line),
-    .item_dt        (item_dt),
-    .item_crc       (item_crc),
-    .item_slot      (item_slot),
-    .item_grant     (item_grant),
-    .line_done      (line_done),
-    .resp_valid     (resp_valid),
-    .resp_ready     (resp_ready),
-    .resp_addr      (resp_addr),
-    .resp_data      (resp_data),
-    .ls_rd_valid    (ls_rd_valid),
-    .ls_rd_row      (ls_rd_row),
-    .ls_rd_bank     (ls_rd_bank),
-    .ls_rd_ready    (ls_rd_ready),
-    .ls_rdata_valid (ls_rdata_valid),
-    .ls_rdata       (ls_rdata),
-    .fifo_wr_valid  (fifo_wr_valid),
-    .fifo_wr_data   (fifo_wr_data),
-    .fifo_wr_free   (fifo_wr_free)
+    .clk             (clk),
+    .rst             (rst_q),
+    .xrst            (xrst_q),
+    .item_valid      (item_valid),
+    .item_kind       (item_kind),
+    .item_vc         (item_vc),
+    .item_wc         (item_wc),
+    .item_line       (item_line),
+    .item_dt         (item_dt),
+    .item_crc        (item_crc),
+    .item_slot       (item_slot),
+    .item_grant      (item_grant),
+    .item_fs_written (item_fs_written),
+    .line_done       (line_done),
+    .resp_valid      (resp_valid),
+    .resp_ready      (resp_ready),
+    .resp_addr       (resp_addr),
+    .resp_data       (resp_data),
+    .ls_rd_valid     (ls_rd_valid),
+    .ls_rd_row       (ls_rd_row),
+    .ls_rd_bank      (ls_rd_bank),
+    .ls_rd_ready     (ls_rd_ready),
+    .ls_rdata_valid  (ls_rdata_valid),
+    .ls_rdata        (ls_rdata),
+    .fifo_wr_valid   (fifo_wr_valid),
+    .fifo_wr_data    (fifo_wr_data),
+    .fifo_wr_free    (fifo_wr_free)
   );
 
 endmodule
--- a/rtl/csb_repacer_channel.sv
+++ b/rtl/csb_repacer_channel.sv
@@ -45,6 +45,7 @@
   output logic [15:0] item_crc,
   output logic        item_slot,
   input  logic        item_grant,
+  input  logic        item_fs_written,
   input  logic        line_done,
 
   output logic        ev_frame_sent,
@@ -90,6 +91,7 @@
   logic [15:0] frame_number;
   logic [15:0] frame_number_next;
   logic [15:0] sent_number;
+  logic        fs_unsent;
   logic        drop_on_take;
   logic        late;
   logic        first_ready;
@@ -157,6 +159,7 @@
       rb_abort       <= 1'b0;
       item_valid     <= 1'b0;
       frame_number   <= 16'd1;
+      fs_unsent      <= 1'b0;
       drop_on_take   <= 1'b0;
       late           <= 1'b0;
       line_timer     <= '0;
@@ -174,6 +177,11 @@
         line_timer <= line_timer - 24'd1;
       end
 
+      // The FS beat is in the link FIFO
+      if (item_fs_written && !xrst) begin
+        fs_unsent <= 1'b0;
+      end
+
       // Read-back results
       if (rb_done_valid && frame_state != FRAME_DROP && !rb_abort) begin
         slot_state[rb_done_slot] <= SLOT_READY;
@@ -227,6 +235,7 @@
               item_wc      <= frame_number;
               sent_number  <= frame_number;
               frame_number <= frame_number_next;
+              fs_unsent    <= 1'b1;
               late         <= 1'b0;
               line_timer   <= '0;
               frame_state  <= FRAME_ACTIVE;
@@ -236,11 +245,17 @@
           end
         end
 
-        // One item is offered at a time, each after the previous was granted
+        // One item is offered at a time, each after the previous was granted. A
+        // link reset before the FS beat reached the link FIFO gives the frame's
+        // number back, since no FS with that number has left the block.
         FRAME_ACTIVE: begin
           if (xrst) begin
             item_valid  <= 1'b0;
+            fs_unsent   <= 1'b0;
             frame_state <= FRAME_DROP;
+            if (fs_unsent) begin
+              frame_number <= sent_number;
+            end
           end else if (item_valid) begin
             if (item_grant) begin
               item_valid <= 1'b0;
@@ -274,7 +289,11 @@
         FRAME_ENDING: begin
           if (xrst) begin
             item_valid  <= 1'b0;
+            fs_unsent   <= 1'b0;
             frame_state <= FRAME_DROP;
+            if (fs_unsent) begin
+              frame_number <= sent_number;
+            end
           end else if (item_grant) begin
             item_valid     <= 1'b0;
             release_buffer <= 1'b1;
@@ -297,6 +316,7 @@
       // CLEAR restarts the numbering, and a frame already started keeps its own number
       if (cmd_clear) begin
         frame_number <= 16'd1;
+        fs_unsent    <= 1'b0;
       end
     end
   end
--- a/rtl/csb_repacer_sender.sv
+++ b/rtl/csb_repacer_sender.sv
@@ -18,6 +18,7 @@
   input  logic [3:0][15:0]    item_crc,
   input  logic [3:0]          item_slot,
   output logic [3:0]          item_grant,
+  output logic [3:0]          item_fs_written,
   output logic [3:0]          line_done,
 
   input  logic                resp_valid,
@@ -312,6 +313,16 @@
     end
   end
 
+  // An FS beat in the write register, in step with its FIFO write
+  always_ff @(posedge clk) begin
+    if (rst || xrst) begin
+      item_fs_written <= '0;
+    end else begin
+      item_fs_written          <= '0;
+      item_fs_written[channel] <= (state == TX_SHORT) & beat_load & (cur_kind == ITEM_FS);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (return_keep) begin
       fifo_wr_data <= return_data & return_mask;
