// ----------------------------------------------------------------------------
// fakeregfile_64x64.sv : simulation model of the 64x64 register file
// ----------------------------------------------------------------------------

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk,
  input  logic        wen_in
);

  logic [63:0] mem [64];

  // Write port, masked by bit
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int row = 0; row < 64; row++) begin
        mem[row] <= 'x;
      end
    end
  end

  // Read port, output held between reads
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
