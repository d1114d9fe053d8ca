// ----------------------------------------------------------------------------
// csb_axi_mem.sv : AXI4 frame-memory model with stalls and checks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module csb_axi_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  int           seed,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import csb_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Knobs set by the test
  // --------------------------------------------------------------------------

  int          ready_pct   = 100;   // AW, W and AR ready probability
  int          valid_pct   = 100;   // B and R valid probability per cycle
  bit          reorder     = 0;     // serve B and R of different IDs out of order
  int          latency_min = 2;
  int          latency_max = 6;
  longint      berr_addr   = -1;    // one-shot SLVERR on the burst to this address
  longint      rerr_addr   = -1;
  longint      rdelay_addr = -1;    // one-shot extra read latency
  int          rdelay_cycles = 0;
  int          berr_every  = 0;     // SLVERR on every Nth write burst
  int          rerr_every  = 0;     // SLVERR on every Nth payload read burst
  bit          aw_block    = 0;     // AWREADY held low
  longint      rhold_addr  [4];     // per ID: the read of this address returns at rhold_cycle
  longint      rhold_cycle [4];
  longint      bhold_addr  [4];     // per ID: the response of this burst waits for bhold_cycle
  longint      bhold_cycle [4];
  longint      writes_done  = 0;
  longint      reads_done   = 0;
  longint      writes_failed = 0;
  longint      reads_failed  = 0;
  int          max_wr_outstanding = 0;
  longint      overlap_cycles = 0;   // cycles with a W beat waiting and a read burst open

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [255:0] mem [longint];

  logic [31:0]  rng;
  longint       cycle = 0;
  int           reset_edges = 0;
  int           quiet = 0;
  bit           reset_fault_seen = 0;

  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;

  assign awready = awready_q & rst_n;
  assign wready  = wready_q & rst_n;
  assign arready = arready_q & rst_n;
  assign bvalid  = bvalid_q & rst_n;
  assign rvalid  = rvalid_q & rst_n;

  // Accepted write addresses and data beats
  logic [3:0]   aw_id   [$];
  logic [39:0]  aw_addr [$];
  logic [7:0]   aw_len  [$];
  logic [255:0] w_data  [$];
  logic [31:0]  w_strb  [$];
  logic         w_last  [$];
  int           wr_outstanding [16];

  // Responses waiting, per ID
  logic [1:0]   b_resp  [16][$];
  longint       b_time  [16][$];
  longint       b_seq   [16][$];
  logic [39:0]  r_addr  [16][$];
  logic [7:0]   r_len   [16][$];
  logic [1:0]   r_resp  [16][$];
  longint       r_time  [16][$];
  longint       r_seq   [16][$];
  longint       seq = 0;

  bit           r_active;
  int           r_cur_id;
  int           r_beat;
  bit           rd_busy   [16];
  logic [39:0]  rd_header [16];
  bit           rd_header_done [16];
  int           rd_header_wc [16];

  // Previous-edge handshake state for the stability rule
  bit           aw_hold;
  logic [56:0]  aw_prev;
  bit           w_hold;
  logic [288:0] w_prev;
  bit           ar_hold;
  logic [56:0]  ar_prev;

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic bit chance(input int pct);
    if (pct >= 100) return 1;
    return (next_random() % 100) < pct;
  endfunction

  function automatic longint latency();
    int unsigned spread;
    spread = next_random() % 32'(latency_max - latency_min + 1);
    return longint'(latency_min) + longint'(spread);
  endfunction

  function automatic void clear_state();
    aw_id.delete();
    aw_addr.delete();
    aw_len.delete();
    w_data.delete();
    w_strb.delete();
    w_last.delete();
    for (int i = 0; i < 16; i++) begin
      wr_outstanding[i] = 0;
      b_resp[i].delete();
      b_time[i].delete();
      b_seq[i].delete();
      r_addr[i].delete();
      r_len[i].delete();
      r_resp[i].delete();
      r_time[i].delete();
      r_seq[i].delete();
      rd_busy[i] = 0;
      rd_header_done[i] = 0;
      rd_header[i] = '1;
      rd_header_wc[i] = 0;
    end
    r_active = 0;
    aw_hold  = 0;
    w_hold   = 0;
    ar_hold  = 0;
  endfunction

  initial begin
    rng = 32'hC0FF_EE11 ^ (32'(seed) * 32'h85EB_CA6B);
    if (rng == 0) rng = 1;
    for (int i = 0; i < 4; i++) begin
      rhold_addr[i] = -1;
      bhold_addr[i] = -1;
    end
    awready_q = 0;
    wready_q  = 0;
    arready_q = 0;
    bvalid_q  = 0;
    rvalid_q  = 0;
    bid   = '0;
    bresp = '0;
    rid   = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    clear_state();
  end

  // --------------------------------------------------------------------------
  // Completed write bursts
  // --------------------------------------------------------------------------

  function automatic void complete_bursts();
    int n;
    logic [39:0] a;
    logic [255:0] beat;
    logic [1:0] resp;
    while (aw_id.size() != 0) begin
      n = -1;
      for (int i = 0; i < w_last.size(); i++) if (w_last[i]) begin n = i + 1; break; end
      if (n < 0) begin
        if (w_last.size() > int'(aw_len[0]) + 1)
          fail($sformatf("W: no WLAST on beat %0d of a burst with AWLEN %0d", aw_len[0],
                         aw_len[0]));
        return;
      end
      if (n != int'(aw_len[0]) + 1)
        fail($sformatf("W: WLAST on beat %0d of a burst with AWLEN %0d (address %h)", n - 1,
                       aw_len[0], aw_addr[0]));
      for (int i = 0; i < n; i++) begin
        a = aw_addr[0] + 40'(32 * i);
        beat = mem.exists(longint'({24'h0, a} >> 5)) ? mem[longint'({24'h0, a} >> 5)] : '0;
        for (int j = 0; j < 32; j++) if (w_strb[i][j]) beat[8*j +: 8] = w_data[i][8*j +: 8];
        mem[longint'({24'h0, a} >> 5)] = beat;
        if (i < MAX_BEATS) begin
          csb_ref_pkg::wb_data[i] = w_data[i];
          csb_ref_pkg::wb_strb[i] = w_strb[i];
        end
      end
      model::sb_write_burst(int'(aw_id[0]), longint'(aw_addr[0]), int'(aw_len[0]));
      resp = 2'b00;
      if (longint'(aw_addr[0]) == berr_addr) begin
        resp = 2'b10;
        berr_addr = -1;
      end
      writes_done++;
      if (berr_every > 0 && writes_done % berr_every == 0) resp = 2'b10;
      if (resp != 2'b00) writes_failed++;
      b_resp[aw_id[0]].push_back(resp);
      if (aw_id[0] < 4 && longint'(aw_addr[0]) == bhold_addr[aw_id[0]]) begin
        if (verbose) $display("%0.1f ns: response of %h held to cycle %0d, now %0d", $realtime,
                              aw_addr[0], bhold_cycle[aw_id[0]], cycle);
        b_time[aw_id[0]].push_back((bhold_cycle[aw_id[0]] > cycle) ? bhold_cycle[aw_id[0]] : cycle + 1);
        bhold_addr[aw_id[0]] = -1;
      end
      else b_time[aw_id[0]].push_back(cycle + latency());
      b_seq[aw_id[0]].push_back(seq++);
      void'(aw_id.pop_front());
      void'(aw_addr.pop_front());
      void'(aw_len.pop_front());
      for (int i = 0; i < n; i++) begin
        void'(w_data.pop_front());
        void'(w_strb.pop_front());
        void'(w_last.pop_front());
      end
    end
  endfunction

  // Pick the ID whose response goes next
  function automatic int pick(input bit for_read);
    int  best;
    int  count;
    longint best_seq;
    best = -1;
    count = 0;
    best_seq = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < 16; i++) begin
      bit ready_now;
      longint s;
      if (for_read) begin
        ready_now = r_time[i].size() != 0 && r_time[i][0] <= cycle;
        s = ready_now ? r_seq[i][0] : 0;
      end
      else begin
        ready_now = b_time[i].size() != 0 && b_time[i][0] <= cycle;
        s = ready_now ? b_seq[i][0] : 0;
      end
      if (!ready_now) continue;
      count++;
      if (reorder) begin
        if ((next_random() % count) == 0) best = i;
      end
      else if (s < best_seq) begin
        best_seq = s;
        best = i;
      end
    end
    return best;
  endfunction

  // --------------------------------------------------------------------------
  // Read address checks
  // --------------------------------------------------------------------------

  function automatic void accept_read(input int id, input logic [39:0] addr, input logic [7:0] len);
    logic [1:0] resp;
    longint extra;
    if (arsize != 3'b101 || arburst != 2'b01)
      fail($sformatf("AR: ARSIZE %0d ARBURST %0d", arsize, arburst));
    if (addr[4:0] != 0) fail($sformatf("AR: address %h not aligned to a beat", addr));
    if (int'(addr[11:0]) + 32 * (int'(len) + 1) > 4096)
      fail($sformatf("AR: burst at %h of %0d beats crosses a 4 KB boundary", addr, len + 1));
    if (id > 3) fail($sformatf("AR: ARID %0d is not a channel", id));
    if (rd_busy[id])
      fail($sformatf("AR channel %0d: new read at %h while a read is outstanding", id, addr));
    if (addr[12:0] == 13'h1000) begin
      if (len != 0) fail($sformatf("AR channel %0d: header read at %h ARLEN %0d", id, addr, len));
      if (!mem.exists(longint'({24'h0, addr} >> 5)))
        fail($sformatf("AR channel %0d: header read at %h of a line never written", id, addr));
      else rd_header_wc[id] = int'(mem[longint'({24'h0, addr} >> 5)][15:0]);
      rd_header[id] = addr;
      rd_header_done[id] = 0;
    end
    else if (addr[12:0] == 13'h0000) begin
      if (rd_header[id] != addr + 40'h1000 || !rd_header_done[id])
        fail($sformatf("AR channel %0d: payload read at %h without its header read", id, addr));
      else if (rd_header_wc[id] == 0)
        fail($sformatf("AR channel %0d: payload read at %h of a WC=0 line", id, addr));
      else if (int'(len) != (rd_header_wc[id] + 31) / 32 - 1)
        fail($sformatf("AR channel %0d: payload ARLEN %0d for WC %0d", id, len, rd_header_wc[id]));
      rd_header_done[id] = 0;
    end
    else fail($sformatf("AR channel %0d: address %h is neither a line nor a line header", id,
                        addr));
    rd_busy[id] = 1;
    resp = 2'b00;
    if (longint'(addr) == rerr_addr) begin
      resp = 2'b10;
      rerr_addr = -1;
    end
    if (addr[12:0] == 13'h0000) reads_done++;
    if (rerr_every > 0 && addr[12:0] == 13'h0000 && reads_done % rerr_every == 0) resp = 2'b10;
    if (resp != 2'b00) reads_failed++;
    if (verbose && resp != 2'b00) $display("%0.1f ns: read of %h, ARLEN %0d, answered SLVERR", $realtime,
                                           addr, len);
    extra = 0;
    if (longint'(addr) == rdelay_addr) begin
      extra = longint'(rdelay_cycles);
      rdelay_addr = -1;
    end
    if (id < 4 && longint'(addr) == rhold_addr[id]) begin
      if (verbose) $display("%0.1f ns: read of %h held to cycle %0d, now %0d", $realtime, addr,
                            rhold_cycle[id], cycle);
      extra = (rhold_cycle[id] > cycle) ? rhold_cycle[id] - cycle : 0;
      rhold_addr[id] = -1;
    end
    r_addr[id].push_back(addr);
    r_len[id].push_back(len);
    r_resp[id].push_back(resp);
    r_time[id].push_back(cycle + (extra > 0 ? extra : latency()));
    r_seq[id].push_back(seq++);
  endfunction

  // --------------------------------------------------------------------------
  // Clocked behaviour
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_edges++;
      clear_state();
      quiet = 8;
      if (reset_edges >= 5 && (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0 ||
                               bready !== 1'b0 || rready !== 1'b0) && !reset_fault_seen) begin
        fail($sformatf("AXI: VALID or READY output high %0d edges into rst_core_n", reset_edges));
        reset_fault_seen = 1;
      end
      awready_q <= 0;
      wready_q  <= 0;
      arready_q <= 0;
      bvalid_q  <= 0;
      rvalid_q  <= 0;
    end
    else begin
      reset_edges = 0;
      reset_fault_seen = 0;
      if (quiet > 0) quiet--;
      if (quiet == 0 && $isunknown({awvalid, wvalid, arvalid, bready, rready}))
        fail("AXI: control output unknown");

      if (wvalid && r_active) overlap_cycles++;

      // Stability of held channels
      if (quiet == 0) begin
        if (aw_hold && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_prev))
          fail("AW: VALID or payload changed before READY");
        if (w_hold && (!wvalid || {wdata, wstrb, wlast} != w_prev))
          fail("W: VALID or payload changed before READY");
        if (ar_hold && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_prev))
          fail("AR: VALID or payload changed before READY");
      end
      aw_hold = awvalid && !awready_q;
      aw_prev = {awid, awaddr, awlen, awsize, awburst};
      w_hold  = wvalid && !wready_q;
      w_prev  = {wdata, wstrb, wlast};
      ar_hold = arvalid && !arready_q;
      ar_prev = {arid, araddr, arlen, arsize, arburst};

      // Write address
      if (awvalid && awready_q) begin
        if (awsize != 3'b101 || awburst != 2'b01)
          fail($sformatf("AW: AWSIZE %0d AWBURST %0d", awsize, awburst));
        if (awaddr[4:0] != 0) fail($sformatf("AW: address %h not aligned to a beat", awaddr));
        if (int'(awaddr[11:0]) + 32 * (int'(awlen) + 1) > 4096)
          fail($sformatf("AW: burst at %h of %0d beats crosses a 4 KB boundary", awaddr,
                         awlen + 1));
        wr_outstanding[awid]++;
        if (wr_outstanding[awid] > max_wr_outstanding) max_wr_outstanding = wr_outstanding[awid];
        if (wr_outstanding[awid] > 8)
          fail($sformatf("AW camera %0d: %0d write bursts outstanding", awid,
                         wr_outstanding[awid]));
        aw_id.push_back(awid);
        aw_addr.push_back(awaddr);
        aw_len.push_back(awlen);
      end

      // Write data
      if (wvalid && wready_q) begin
        w_data.push_back(wdata);
        w_strb.push_back(wstrb);
        w_last.push_back(wlast);
        if (w_data.size() > 600) begin
          fail("W: data beats without write addresses");
          w_data.delete();
          w_strb.delete();
          w_last.delete();
        end
      end
      complete_bursts();

      // Write response
      if (bvalid_q && bready) begin
        if (wr_outstanding[bid] > 0) wr_outstanding[bid]--;
        model::sb_bresp(int'(bid), bresp);
        void'(b_resp[bid].pop_front());
        void'(b_time[bid].pop_front());
        void'(b_seq[bid].pop_front());
        bvalid_q <= 0;
      end
      if (!bvalid_q || bready) begin
        int i;
        i = chance(valid_pct) ? pick(0) : -1;
        if (i >= 0) begin
          bid      <= 4'(i);
          bresp    <= b_resp[i][0];
          bvalid_q <= 1;
        end
        else bvalid_q <= 0;
      end

      // Read address
      if (arvalid && arready_q) accept_read(int'(arid), araddr, arlen);

      // Read data
      if (rvalid_q && rready) begin
        if (r_resp[r_cur_id][0] != 2'b00) model::sb_rresp_error(r_cur_id);
        if (r_beat == int'(r_len[r_cur_id][0])) begin
          if (r_addr[r_cur_id][0][12:0] == 13'h1000) rd_header_done[r_cur_id] = 1;
          rd_busy[r_cur_id] = 0;
          void'(r_addr[r_cur_id].pop_front());
          void'(r_len[r_cur_id].pop_front());
          void'(r_resp[r_cur_id].pop_front());
          void'(r_time[r_cur_id].pop_front());
          void'(r_seq[r_cur_id].pop_front());
          r_active = 0;
        end
        else r_beat++;
      end
      if (!rvalid_q || rready) begin
        if (!r_active) begin
          r_cur_id = pick(1);
          if (r_cur_id >= 0) begin
            r_active = 1;
            r_beat = 0;
          end
        end
        if (r_active && chance(valid_pct)) begin
          logic [39:0] a;
          a = r_addr[r_cur_id][0] + 40'(32 * r_beat);
          if (!mem.exists(longint'({24'h0, a} >> 5)))
            fail($sformatf("R channel %0d: read of %h, never written", r_cur_id, a));
          rid      <= 4'(r_cur_id);
          rdata    <= mem.exists(longint'({24'h0, a} >> 5)) ? mem[longint'({24'h0, a} >> 5)] : '0;
          rresp    <= r_resp[r_cur_id][0];
          rlast    <= r_beat == int'(r_len[r_cur_id][0]);
          rvalid_q <= 1;
        end
        else rvalid_q <= 0;
      end

      awready_q <= chance(ready_pct) && !aw_block;
      wready_q  <= chance(ready_pct);
      arready_q <= chance(ready_pct);
    end
  end

endmodule
