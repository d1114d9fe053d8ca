// ----------------------------------------------------------------------------
// csb_crc16.sv : CSI-2 payload CRC-16 update over whole bytes
// ----------------------------------------------------------------------------

module csb_crc16 #(
  parameter int BYTES = 4
) (
  input  logic [15:0]                crc_in,
  input  logic [8*BYTES-1:0]         data,
  input  logic [$clog2(BYTES+1)-1:0] count,
  output logic [15:0]                crc_out
);

  // Reflected x^16+x^12+x^5+1 over one byte, least significant bit first
  function automatic logic [15:0] byte_update(input logic [15:0] crc, input logic [7:0] value);
    logic [7:0] mix;
    mix = crc[7:0] ^ value;
    mix = mix ^ {mix[3:0], 4'h0};
    return {mix, crc[15:8]} ^ {12'h000, mix[7:4]} ^ {5'h00, mix, 3'h0};
  endfunction

  logic [15:0] after [BYTES+1];

  // Running value after each byte
  always_comb begin
    after[0] = crc_in;
    for (int i = 0; i < BYTES; i++) begin
      after[i+1] = byte_update(after[i], data[8*i +: 8]);
    end
  end

  // Pick the value after the last byte that counts
  always_comb begin
    crc_out = crc_in;
    for (int i = 1; i <= BYTES; i++) begin
      if (count == i[$clog2(BYTES+1)-1:0]) begin
        crc_out = after[i];
      end
    end
  end

endmodule
