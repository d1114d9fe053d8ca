// ----------------------------------------------------------------------------
// csb_cam_driver.sv : camera stream driver for one capture port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module csb_cam_driver (
  input  logic        clk,
  input  int          camera,
  input  int          seed,
  output logic [31:0] data,
  output logic        valid,
  output logic        sot,
  output logic        err
);

  import csb_ref_pkg::*;

  longint      edge_count = 0;
  int          gap = 0;
  logic [31:0] rng;

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  initial begin
    data  = 32'h0;
    valid = 1'b0;
    sot   = 1'b0;
    err   = 1'b0;
    rng   = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9) ^ (32'(camera) << 24);
    if (rng == 0) rng = 1;
  end

  // One word per cycle at most; a word driven here is sampled at the next edge
  always @(posedge clk) begin
    cam_word_t w;
    bit        sent;
    edge_count++;
    sent = 0;
    if (gap > 0) gap--;
    else begin
      while (cam_q[camera].size() != 0 && cam_q[camera][0].kind == 2'd2 &&
             edge_count + 1 >= longint'(cam_q[camera][0].count))
        void'(cam_q[camera].pop_front());
      if (cam_q[camera].size() != 0) begin
        w = cam_q[camera][0];
        if (w.kind == 2'd1) begin
          void'(cam_q[camera].pop_front());
          gap = int'(w.count) - 1;
        end
        else if (w.kind == 2'd0 && (cam_pct[camera] >= 100 ||
                 (next_random() % 100) < cam_pct[camera])) begin
          void'(cam_q[camera].pop_front());
          data  <= w.data;
          sot   <= w.sot;
          err   <= w.err;
          valid <= 1'b1;
          sent  = 1;
          if (w.fs) model::cam_fs(int'(w.frame), edge_count + 1);
          if (w.fe) model::cam_fe(int'(w.frame));
          if (cam_count_on) begin
            if (cam_words[camera] == 0) cam_first[camera] = $realtime;
            cam_last[camera] = $realtime;
            cam_words[camera]++;
          end
        end
      end
    end
    if (!sent) begin
      valid <= 1'b0;
      sot   <= 1'b0;
      err   <= 1'b0;
    end
  end

endmodule
