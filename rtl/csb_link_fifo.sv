// ----------------------------------------------------------------------------
// csb_link_fifo.sv : two-clock FIFO from the re-pacer to the link
// ----------------------------------------------------------------------------

module csb_link_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  output logic [6:0]   wr_free,

  input  logic         rd_clk,
  input  logic         rd_rst,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  input  logic         rd_pop
);

  localparam int DEPTH = 64;

  logic [6:0] rd_ptr_gray;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------------

  logic       wr_rst_q;
  logic [6:0] wr_ptr;
  logic [6:0] wr_ptr_next;
  logic [6:0] wr_ptr_gray;
  logic [6:0] rd_ptr_gray_seen;
  logic [6:0] rd_ptr_seen;
  logic       push;

  always_ff @(posedge wr_clk) begin
    wr_rst_q <= wr_rst;
  end

  assign push        = wr_valid & ~wr_rst_q;
  assign wr_ptr_next = wr_ptr + {6'd0, push};

  csb_sync #(.WIDTH(7)) u_rd_ptr_sync (
    .clk (wr_clk),
    .d   (rd_ptr_gray),
    .q   (rd_ptr_gray_seen)
  );

  assign rd_ptr_seen = from_gray(rd_ptr_gray_seen);

  always_ff @(posedge wr_clk) begin
    if (wr_rst_q) begin
      wr_ptr      <= '0;
      wr_ptr_gray <= '0;
      wr_free     <= '0;
    end else begin
      wr_ptr      <= wr_ptr_next;
      wr_ptr_gray <= to_gray(wr_ptr_next);
      wr_free     <= 7'(DEPTH) - (wr_ptr_next - rd_ptr_seen);
    end
  end

  // ----------------------------------------------------------------------------
  // Storage, low and high halves of each beat
  // ----------------------------------------------------------------------------

  logic       ren;
  logic [6:0] rd_ptr;

  csb_rf_64x64 u_rf_lo (
    .wclk  (wr_clk),
    .wen   (push),
    .waddr (wr_ptr[5:0]),
    .wdata (wr_data[63:0]),
    .rclk  (rd_clk),
    .ren   (ren),
    .raddr (rd_ptr[5:0]),
    .rdata (rd_data[63:0])
  );

  csb_rf_64x64 u_rf_hi (
    .wclk  (wr_clk),
    .wen   (push),
    .waddr (wr_ptr[5:0]),
    .wdata (wr_data[127:64]),
    .rclk  (rd_clk),
    .ren   (ren),
    .raddr (rd_ptr[5:0]),
    .rdata (rd_data[127:64])
  );

  // ----------------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------------

  logic       rd_rst_q;
  logic [6:0] wr_ptr_gray_seen;
  logic [6:0] wr_ptr_seen;
  logic [6:0] rd_ptr_next;

  always_ff @(posedge rd_clk) begin
    rd_rst_q <= rd_rst;
  end

  csb_sync #(.WIDTH(7)) u_wr_ptr_sync (
    .clk (rd_clk),
    .d   (wr_ptr_gray),
    .q   (wr_ptr_gray_seen)
  );

  assign wr_ptr_seen = from_gray(wr_ptr_gray_seen);

  // The output word stays in the register file's read latch until popped
  assign ren         = ~rd_rst_q & (rd_ptr != wr_ptr_seen) & (~rd_valid | rd_pop);
  assign rd_ptr_next = rd_ptr + {6'd0, ren};

  always_ff @(posedge rd_clk) begin
    if (rd_rst_q) begin
      rd_ptr      <= '0;
      rd_ptr_gray <= '0;
      rd_valid    <= 1'b0;
    end else begin
      rd_ptr      <= rd_ptr_next;
      rd_ptr_gray <= to_gray(rd_ptr_next);
      if (ren) begin
        rd_valid <= 1'b1;
      end else if (rd_pop) begin
        rd_valid <= 1'b0;
      end
    end
  end

endmodule
