// ----------------------------------------------------------------------------
// csb_link_sink.sv : emulator link receiver with ready stalls
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module csb_link_sink (
  input  logic         clk,
  input  logic         rst_link_n,
  input  logic         rst_core_n,
  input  int           seed,
  input  logic [127:0] data,
  input  logic         valid,
  input  logic         sot,
  output logic         ready,
  input  logic         rx_ready
);

  import csb_ref_pkg::*;

  int          ready_pct = 100;
  int          reset_edges = 0;
  bit          link_part = 0;
  int          quiet = 0;
  bit          hold = 0;
  logic [128:0] prev;
  logic [31:0] rng;
  longint      beats = 0;
  bit          fault_seen = 0;

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  initial begin
    ready = 1'b0;
    rng = 32'h5EED_0001 ^ (32'(seed) * 32'h2C1B_3C6D);
    if (rng == 0) rng = 1;
  end

  always @(posedge clk) begin
    if (!rst_link_n || !rst_core_n) begin
      reset_edges++;
      if (!rst_link_n) link_part = 1;
      quiet = 8;

      // Replay state is reset once the link side is surely in reset
      if (reset_edges == 5) begin
        if (link_part) begin
          lp_beat.delete();
          model::sb_link_reset_state(1);
        end
        else model::sb_link_reset_state(0);
        if (!rst_core_n) model::sb_core_reset_replay();
      end
      if (reset_edges >= 5 && (valid !== 1'b0 || rx_ready !== 1'b0) && !fault_seen) begin
        fail($sformatf("link: link_tx_valid or link_rx_ready high %0d link edges into a reset",
                       reset_edges));
        fault_seen = 1;
      end
    end
    else begin
      reset_edges = 0;
      link_part = 0;
      fault_seen = 0;
      if (quiet > 0) quiet--;
    end

    if (quiet == 0 && $isunknown({valid, sot, rx_ready})) fail("link: control output unknown");
    if (quiet == 0 && hold && (!valid || {sot, data} != prev))
      fail("link: link_tx_valid or data changed before link_tx_ready");
    hold = valid && !ready;
    prev = {sot, data};

    // Beats while a reset port is low belong to packets that the reset cuts
    if (valid && ready && rst_link_n && rst_core_n) begin
      beats++;
      model::link_beat(data, sot);
    end
    ready <= (ready_pct >= 100) ? 1'b1 : ((next_random() % 100) < ready_pct);
  end

endmodule
