// ----------------------------------------------------------------------------
// csb_reset_sync.sv : reset port synchronizer with test bypass
// ----------------------------------------------------------------------------

module csb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Assertion and release both pass the two stages
  always_ff @(posedge clk) begin
    first_stage  <= rst_n;
    second_stage <= first_stage;
  end

  // Scan shift takes the reset straight from its port
  assign rst = (test_mode & ~rst_n) | (~test_mode & ~second_stage);

endmodule
