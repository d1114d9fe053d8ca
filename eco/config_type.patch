--- a/rtl/csb_capture.sv
+++ b/rtl/csb_capture.sv
@@ -138,7 +138,7 @@
     hdr_vc            <= fixed_header[7:6];
     hdr_wc            <= fixed_header[23:8];
     hdr_words         <= fixed_header[20:12] + {8'h00, |fixed_header[11:8]};
-    hdr_long          <= fixed_header[5:4] != 2'b00;
+    hdr_long          <= (fixed_header[5:4] != 2'b00) & (fixed_header[5:0] != DT_CONFIG);
     hdr_overlong      <= (fixed_header[23:21] != 3'b000) || (fixed_header[20] && (fixed_header[19:8] != 12'h000));
     hdr_corrected     <= fixed_corrected;
     hdr_uncorrectable <= fixed_uncorrectable;
@@ -173,6 +173,10 @@
   logic [1:0]  cur_vc;
   logic [15:0] cur_line;
 
+  // Configuration-type packet being received, never stored
+  logic        config_payload;
+  logic        config_check;
+
   // Line check, one cycle after the last word
   logic        chk;
 
@@ -220,6 +224,9 @@
   logic fs_nested;
   logic start_line;
   logic fe_accept;
+  logic config_start;
+  logic packet_start;
+  logic packet_word;
 
   assign is_header = word_valid & word_sot;
   assign is_data   = word_valid & ~word_sot;
@@ -326,6 +333,12 @@
   assign start_line = is_header & frame_active & hdr_line & line_ok & ~drop_event;
   assign fe_accept  = is_header & frame_active & hdr_fe & ~drop_event;
 
+  // A DT 0x39 packet on any VC has its CRC checked in the packet registers,
+  // which no line holds at its header, since any header ends a line
+  assign config_start = is_header & ~word_err & ~hdr_uncorrectable & (hdr_dt == DT_CONFIG);
+  assign packet_start = start_line | config_start;
+  assign packet_word  = is_data & (in_payload | config_payload);
+
   // Lines of a frame whose claim is still open are queued unresolved
   assign push_line = line_ready & ~drop_event;
   assign term_push = term_pending & claimed;
@@ -408,9 +421,11 @@
 
   always_ff @(posedge clk) begin
     if (rst_q) begin
-      in_payload <= 1'b0;
-      lane       <= 2'd0;
-      chk        <= 1'b0;
+      in_payload     <= 1'b0;
+      lane           <= 2'd0;
+      chk            <= 1'b0;
+      config_payload <= 1'b0;
+      config_check   <= 1'b0;
     end else begin
       if (start_line) begin
         in_payload <= 1'b1;
@@ -427,32 +442,45 @@
       end
 
       chk <= is_data & in_payload & final_word & ~drop_event;
+
+      if (config_start) begin
+        config_payload <= 1'b1;
+      end else if (is_header | (is_data & config_payload & final_word)) begin
+        config_payload <= 1'b0;
+      end
+
+      config_check <= is_data & config_payload & final_word;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (start_line) begin
+    if (packet_start) begin
       remain      <= hdr_wc;
       crc_hi_wait <= 1'b0;
       crc_acc     <= 16'hffff;
       pkt_err     <= 1'b0;
+    end else if (packet_word) begin
+      remain      <= big ? remain - 16'd4 : 16'd0;
+      crc_hi_wait <= ~crc_hi_wait & ~big & (part == 2'd3);
+      crc_acc     <= crc_next;
+      pkt_err     <= pkt_err | word_err;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (start_line) begin
       cur_start   <= wp;
       cur_words   <= hdr_words;
       cur_wc      <= hdr_wc;
       cur_dt      <= hdr_dt;
       cur_vc      <= hdr_vc;
       cur_line    <= lines_started;
-    end else if (is_data & in_payload) begin
-      remain      <= big ? remain - 16'd4 : 16'd0;
-      crc_hi_wait <= ~crc_hi_wait & ~big & (part == 2'd3);
-      crc_acc     <= crc_next;
-      pkt_err     <= pkt_err | word_err;
     end
   end
 
   // Received CRC, low byte first
   always_ff @(posedge clk) begin
-    if (is_data & in_payload) begin
+    if (packet_word) begin
       if (crc_hi_wait) begin
         crc_rx[15:8] <= word_data[7:0];
       end else if (~big) begin
@@ -803,7 +831,8 @@
     end else begin
       // An FS inside a frame drops that frame and the one it starts
       ev_cap_drop      <= {1'b0, drop_event} + {1'b0, fs_reject | fs_nested};
-      ev_crc_error     <= chk & (crc_acc != crc_rx);
+      // A DT 0x39 packet with a PHY error in its payload also counts here
+      ev_crc_error     <= ((chk | config_check) & (crc_acc != crc_rx)) | (config_check & pkt_err);
       ev_ecc_corrected <= is_header & hdr_corrected;
       ev_ecc_error     <= is_header & hdr_uncorrectable;
     end
