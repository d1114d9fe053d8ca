// ----------------------------------------------------------------------------
// csb_spill_skid.sv : receive channel pin registers and skid buffer
// ----------------------------------------------------------------------------

module csb_spill_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             pin_valid,
  input  logic [WIDTH-1:0] pin_data,
  output logic             pin_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             seen_valid;
  logic             seen_ready;
  logic [WIDTH-1:0] seen_data;
  logic             push;
  logic             pop;
  logic [WIDTH-1:0] entry [2];
  logic             write_ptr;
  logic             read_ptr;
  logic [1:0]       count;
  logic [1:0]       count_next;

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    seen_data <= pin_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_valid <= 1'b0;
      seen_ready <= 1'b0;
    end else begin
      seen_valid <= pin_valid;
      seen_ready <= pin_ready;
    end
  end

  // ----------------------------------------------------------------------------
  // Two entries
  // ----------------------------------------------------------------------------

  assign push       = seen_valid & seen_ready;
  assign pop        = out_pop & out_valid;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign out_valid  = (count != 2'd0);
  assign out_data   = entry[read_ptr];

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= seen_data;
    end
  end

  // Ready is lowered early enough for the beat in the pin register and the one at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= '0;
      pin_ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ push;
      read_ptr  <= read_ptr ^ pop;
      count     <= count_next;
      pin_ready <= ({1'b0, count_next} + {2'd0, pin_ready}) <= 3'd1;
    end
  end

endmodule
