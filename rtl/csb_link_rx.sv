// ----------------------------------------------------------------------------
// csb_link_rx.sv : configuration packet receiver on the emulator link
// ----------------------------------------------------------------------------

module csb_link_rx
  import csb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] link_rx_data,
  input  logic        link_rx_valid,
  input  logic        link_rx_sot,
  output logic        link_rx_ready,

  output logic        cfg_req_toggle,
  output logic        cfg_req_write,
  output logic        cfg_req_error,
  output logic [15:0] cfg_req_addr,
  output logic [31:0] cfg_req_data,
  input  logic        cfg_ack_toggle
);

  // ----------------------------------------------------------------------------
  // Reset distribution
  // ----------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------

  logic [31:0] pin_data;
  logic        pin_valid;
  logic        pin_sot;
  logic        pin_ready;

  always_ff @(posedge clk) begin
    pin_data  <= link_rx_data;
    pin_valid <= link_rx_valid;
    pin_sot   <= link_rx_sot;
    pin_ready <= link_rx_ready;
  end

  // ----------------------------------------------------------------------------
  // Packet parser
  // ----------------------------------------------------------------------------

  // Configuration packets ignore their VC, bits 7:6 of the header
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] fixed_header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        header_uncorrectable;
  logic [5:0]  unused_ecc;
  logic [5:0]  unused_syndrome;
  logic        unused_corrected;

  csb_ecc u_ecc (
    .data_in       (pin_data[23:0]),
    .ecc_in        (pin_data[29:24]),
    .ecc_out       (unused_ecc),
    .syndrome      (unused_syndrome),
    .data_out      (fixed_header),
    .corrected     (unused_corrected),
    .uncorrectable (header_uncorrectable)
  );

  logic        in_packet;
  logic        is_write;
  logic        second_word;
  logic [15:0] addr_held;
  logic [15:0] data_low;
  logic [15:0] crc_acc;
  logic [15:0] crc_next;

  logic        accepted;
  logic        header;
  logic        payload;
  logic        config_type;
  logic        write_length;
  logic        read_length;
  logic        header_error;
  logic        first_word;
  logic        last_word;
  logic        crc_good;
  logic        complete;
  logic        error_now;

  assign accepted     = pin_valid & pin_ready;
  assign header       = accepted & pin_sot;
  assign payload      = accepted & ~pin_sot & in_packet;
  assign config_type  = fixed_header[5:0] == DT_CONFIG;
  assign write_length = fixed_header[23:8] == 16'd6;
  assign read_length  = fixed_header[23:8] == 16'd2;

  // A start mark inside a configuration packet abandons it
  assign header_error = header_uncorrectable | in_packet | (config_type & ~write_length & ~read_length);

  assign first_word = payload & ~second_word;
  assign last_word  = payload & (second_word | ~is_write);

  csb_crc16 #(
    .BYTES (4)
  ) u_crc (
    .crc_in  (second_word ? crc_acc : 16'hffff),
    .data    (pin_data),
    .count   ((first_word & is_write) ? 3'd4 : 3'd2),
    .crc_out (crc_next)
  );

  assign crc_good  = crc_next == pin_data[31:16];
  assign complete  = last_word & crc_good;
  assign error_now = (header & header_error) | (last_word & ~crc_good);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_packet   <= 1'b0;
      is_write    <= 1'b0;
      second_word <= 1'b0;
    end else if (header) begin
      in_packet   <= ~header_uncorrectable & config_type & (write_length | read_length);
      is_write    <= write_length;
      second_word <= 1'b0;
    end else if (payload) begin
      in_packet   <= ~last_word;
      second_word <= ~last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (first_word) begin
      addr_held <= pin_data[15:0];
      data_low  <= pin_data[31:16];
      crc_acc   <= crc_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Crossing toward the core
  // ----------------------------------------------------------------------------

  // The ready flip-flop stops the link one word after a request is loaded, and
  // no request can complete from that single word, so a finished command always
  // finds the crossing free. Errors wait in a flag and go when it is free.
  logic ack_seen;
  logic busy;
  logic error_pending;
  logic load_command;
  logic load_error;

  csb_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (cfg_ack_toggle),
    .q   (ack_seen)
  );

  assign busy         = cfg_req_toggle != ack_seen;
  assign load_command = complete & ~busy;
  assign load_error   = error_pending & ~busy & ~complete;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      cfg_req_toggle <= 1'b0;
      error_pending  <= 1'b0;
      link_rx_ready  <= 1'b0;
    end else begin
      if (load_command | load_error) begin
        cfg_req_toggle <= ~cfg_req_toggle;
      end

      if (error_now) begin
        error_pending <= 1'b1;
      end else if (load_error) begin
        error_pending <= 1'b0;
      end

      link_rx_ready <= ~busy & ~load_command & ~load_error & ~error_pending & ~error_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      cfg_req_write <= 1'b0;
      cfg_req_error <= 1'b0;
    end else if (load_command | load_error) begin
      cfg_req_write <= load_command & is_write;
      cfg_req_error <= load_error;
    end
  end

  always_ff @(posedge clk) begin
    if (load_command) begin
      cfg_req_addr <= is_write ? addr_held : pin_data[15:0];
      cfg_req_data <= is_write ? {pin_data[15:0], data_low} : 32'h0000_0000;
    end else if (load_error) begin
      cfg_req_addr <= 16'h0000;
      cfg_req_data <= 32'h0000_0000;
    end
  end

endmodule
