// ----------------------------------------------------------------------------
// fakeram7_128x64.sv : simulation model of the 128x64 SRAM macro
// ----------------------------------------------------------------------------

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [128];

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
        for (int row = 0; row < 128; row++) begin
          mem[row] <= 'x;
        end
      end
      rd_out <= 'x;
    end
  end

endmodule
