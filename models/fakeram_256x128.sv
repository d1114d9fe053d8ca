// ----------------------------------------------------------------------------
// fakeram_256x128.sv : simulation model of the 256x128 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // An unknown enable or address can reach any word
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in !== 1'bx && ^addr_in !== 1'bx) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      if (we_in !== 1'b0) begin
        for (int row = 0; row < 256; row++) begin
          mem[row] <= 'x;
        end
      end
      rd_out <= 'x;
    end
  end

endmodule
