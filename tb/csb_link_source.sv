// ----------------------------------------------------------------------------
// csb_link_source.sv : emulator link transmitter for configuration packets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module csb_link_source (
  input  logic        clk,
  input  logic        rst_link_n,
  input  int          seed,
  output logic [31:0] data,
  output logic        valid,
  output logic        sot,
  input  logic        ready
);

  import csb_ref_pkg::*;

  logic [31:0] rng;
  bit          in_reset = 0;
  longint      dropped = 0;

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
    rng = 32'hA5A5_0F0F ^ (32'(seed) * 32'h9E37_79B1);
    if (rng == 0) rng = 1;
  end

  always @(posedge clk) begin
    if (!rst_link_n) begin
      // The transmitter resets with the link and abandons the packet it was sending
      if (!in_reset) begin
        while (rx_q.size() != 0 && !rx_q[0][32]) begin
          void'(rx_q.pop_front());
          dropped++;
        end
      end
      in_reset = 1;
      valid <= 1'b0;
      sot   <= 1'b0;
    end
    else begin
      bit busy;
      in_reset = 0;
      busy = valid;
      if (valid && ready) begin
        void'(rx_q.pop_front());
        rx_accepted++;
        busy = 0;
      end
      if (!busy) begin
        if (rx_q.size() != 0 && (rx_gap_pct == 0 || (next_random() % 100) >= rx_gap_pct)) begin
          data  <= rx_q[0][31:0];
          sot   <= rx_q[0][32];
          valid <= 1'b1;
        end
        else begin
          valid <= 1'b0;
          sot   <= 1'b0;
        end
      end
    end
  end

endmodule
