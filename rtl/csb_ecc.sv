// ----------------------------------------------------------------------------
// csb_ecc.sv : CSI-2 packet header ECC, check and correct
// ----------------------------------------------------------------------------

module csb_ecc (
  input  logic [23:0] data_in,
  input  logic [5:0]  ecc_in,
  output logic [5:0]  ecc_out,
  output logic [5:0]  syndrome,
  output logic [23:0] data_out,
  output logic        corrected,
  output logic        uncorrectable
);

  // Parity columns of data bits 0 to 23
  localparam logic [5:0] COLUMN [24] = '{
    6'h07, 6'h0b, 6'h0d, 6'h0e, 6'h13, 6'h15, 6'h16, 6'h19,
    6'h1a, 6'h1c, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2a, 6'h2c,
    6'h31, 6'h32, 6'h34, 6'h38, 6'h1f, 6'h2f, 6'h37, 6'h3b
  };

  logic [23:0] flip;
  logic        data_hit;
  logic        parity_hit;

  // Parity of the received data
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      ecc_out[p] = 1'b0;
      for (int i = 0; i < 24; i++) begin
        if (COLUMN[i][p]) begin
          ecc_out[p] = ecc_out[p] ^ data_in[i];
        end
      end
    end
  end

  assign syndrome = ecc_out ^ ecc_in;

  // Single-bit error locator
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      flip[i] = (syndrome == COLUMN[i]);
    end
  end

  assign data_hit   = |flip;
  assign parity_hit = (syndrome != 6'h00) && ((syndrome & (syndrome - 6'h01)) == 6'h00);

  assign data_out      = data_in ^ flip;
  assign corrected     = data_hit | parity_hit;
  assign uncorrectable = (syndrome != 6'h00) && !data_hit && !parity_hit;

endmodule
