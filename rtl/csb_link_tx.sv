// ----------------------------------------------------------------------------
// csb_link_tx.sv : link transmit framing and port registers
// ----------------------------------------------------------------------------

module csb_link_tx (
  input  logic         clk,
  input  logic         rst,

  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  output logic         fifo_pop,

  output logic [127:0] link_tx_data,
  output logic         link_tx_valid,
  output logic         link_tx_sot,
  input  logic         link_tx_ready
);

  logic         rst_q;
  logic         load_out;
  logic         load_stage;
  logic         stage_valid;
  logic [127:0] stage_data;
  logic         stage_sot;
  logic [12:0]  beats_left;
  logic         header;
  logic         long_packet;
  logic [12:0]  long_beats;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ----------------------------------------------------------------------------
  // Packet boundaries
  // ----------------------------------------------------------------------------

  // A header with a long data type is followed by ceil(WC/16) payload beats and one footer
  assign header      = (beats_left == 13'd0);
  assign long_packet = (fifo_data[5:4] != 2'b00);
  assign long_beats  = 13'({1'b0, fifo_data[23:12]} + {12'd0, fifo_data[11:8] != 4'd0}) + 13'd1;

  // ----------------------------------------------------------------------------
  // Staging and port registers
  // ----------------------------------------------------------------------------

  // The ready pin loads the port registers, and the staging register refills in the same cycle
  assign load_out   = link_tx_ready | ~link_tx_valid;
  assign load_stage = ~stage_valid | load_out;
  assign fifo_pop   = load_stage & fifo_valid & ~rst_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      beats_left  <= '0;
      stage_valid <= 1'b0;
    end else begin
      if (fifo_pop) begin
        if (header) begin
          beats_left <= long_packet ? long_beats : 13'd0;
        end else begin
          beats_left <= beats_left - 13'd1;
        end
      end
      if (load_stage) begin
        stage_valid <= fifo_pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      stage_data <= fifo_data;
      stage_sot  <= header;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      link_tx_valid <= 1'b0;
      link_tx_sot   <= 1'b0;
    end else if (load_out) begin
      link_tx_valid <= stage_valid;
      link_tx_sot   <= stage_sot & stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      link_tx_data <= stage_data;
    end
  end

endmodule
