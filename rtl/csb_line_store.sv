// ----------------------------------------------------------------------------
// csb_line_store.sv : banked line store with crossbar and read combine
// ----------------------------------------------------------------------------

module csb_line_store
  import csb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic [NUM_WRITERS-1:0]                wr_valid,
  input  logic [NUM_WRITERS-1:0][ROW_BITS-1:0]  wr_row,
  input  logic [NUM_WRITERS-1:0][BANK_BITS-1:0] wr_bank,
  input  logic [NUM_WRITERS-1:0][127:0]         wr_data,
  output logic [NUM_WRITERS-1:0]                wr_ready,

  input  logic [NUM_READERS-1:0]                rd_valid,
  input  logic [NUM_READERS-1:0][ROW_BITS-1:0]  rd_row,
  input  logic [NUM_READERS-1:0][BANK_BITS-1:0] rd_bank,
  output logic [NUM_READERS-1:0]                rd_ready,

  output logic [NUM_READERS-1:0]                rdata_valid,
  output logic [127:0]                          rdata
);

  localparam int NUM_GROUPS = NUM_BANKS / 2;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ----------------------------------------------------------------------------
  // Arbitration
  // ----------------------------------------------------------------------------

  logic [NUM_WRITERS-1:0] wr_pick;
  logic [NUM_WRITERS-1:0] wr_grant;
  logic [NUM_READERS-1:0] rd_pick;
  logic [NUM_READERS-1:0] rd_grant;

  csb_arbiter u_arbiter (
    .clk      (clk),
    .rst      (rst_q),
    .wr_valid (wr_valid),
    .wr_bank  (wr_bank),
    .rd_valid (rd_valid),
    .rd_bank  (rd_bank),
    .wr_pick  (wr_pick),
    .wr_grant (wr_grant),
    .rd_pick  (rd_pick),
    .rd_grant (rd_grant)
  );

  assign wr_ready = wr_grant;
  assign rd_ready = rd_grant;

  // ----------------------------------------------------------------------------
  // Spine request registers (edge 1)
  // ----------------------------------------------------------------------------

  // The source muxes follow the round-robin pick alone, and a lost conflict
  // clears only the valid bit, to keep the conflict off the 128-bit selects.
  logic [ROW_BITS-1:0]  wr_row_mux;
  logic [BANK_BITS-1:0] wr_bank_mux;
  logic [127:0]         wr_data_mux;
  logic [ROW_BITS-1:0]  rd_row_mux;
  logic [BANK_BITS-1:0] rd_bank_mux;

  always_comb begin
    wr_row_mux  = '0;
    wr_bank_mux = '0;
    wr_data_mux = '0;
    for (int i = 0; i < NUM_WRITERS; i++) begin
      wr_row_mux  = wr_row_mux | ({ROW_BITS{wr_pick[i]}} & wr_row[i]);
      wr_bank_mux = wr_bank_mux | ({BANK_BITS{wr_pick[i]}} & wr_bank[i]);
      wr_data_mux = wr_data_mux | ({128{wr_pick[i]}} & wr_data[i]);
    end
  end

  always_comb begin
    rd_row_mux  = '0;
    rd_bank_mux = '0;
    for (int j = 0; j < NUM_READERS; j++) begin
      rd_row_mux  = rd_row_mux | ({ROW_BITS{rd_pick[j]}} & rd_row[j]);
      rd_bank_mux = rd_bank_mux | ({BANK_BITS{rd_pick[j]}} & rd_bank[j]);
    end
  end

  logic                 write_valid;
  logic [ROW_BITS-1:0]  write_row;
  logic [BANK_BITS-1:0] write_bank;
  logic [127:0]         write_data;
  logic                 write_data_clk;
  logic                 read_valid;
  logic [ROW_BITS-1:0]  read_row;
  logic [BANK_BITS-1:0] read_bank;
  logic                 read_tag;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      write_valid <= |wr_grant;
      read_valid  <= |rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    write_row  <= wr_row_mux;
    write_bank <= wr_bank_mux;
    read_row   <= rd_row_mux;
    read_bank  <= rd_bank_mux;
    read_tag   <= rd_pick[READER_REPACER];
  end

  csb_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (|wr_valid),
    .test_enable (scan_en),
    .gclk        (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= wr_data_mux;
  end

  // ----------------------------------------------------------------------------
  // Spine read pipeline (edges 2 to 4)
  // ----------------------------------------------------------------------------

  logic                  read2_valid;
  logic [BANK_BITS-2:0]  read2_group;
  logic                  read2_tag;
  logic                  read3_valid;
  logic [NUM_GROUPS-1:0] read3_select;
  logic                  read3_tag;
  logic                  read4_valid;
  logic [NUM_GROUPS-1:0] read4_select;
  logic                  read4_tag;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read2_valid <= 1'b0;
      read3_valid <= 1'b0;
      read4_valid <= 1'b0;
    end else begin
      read2_valid <= read_valid;
      read3_valid <= read2_valid;
      read4_valid <= read3_valid;
    end
  end

  always_ff @(posedge clk) begin
    read2_group <= read_bank[BANK_BITS-1:1];
    read2_tag   <= read_tag;
    read3_tag   <= read2_tag;
    read4_tag   <= read3_tag;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      read3_select[g] <= read2_valid & (read2_group == (BANK_BITS-1)'(g));
    end
  end

  always_ff @(posedge clk) begin
    read4_select <= read3_select;
  end

  // ----------------------------------------------------------------------------
  // Bank pairs (edges 2 to 4)
  // ----------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]               bank_ce;
  logic [NUM_BANKS-1:0]               bank_we;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [NUM_BANKS-1:0][127:0]        bank_rdata;
  logic [NUM_GROUPS-1:0][127:0]       group_wdata;
  logic [NUM_GROUPS-1:0][127:0]       group_rdata;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group

    logic [1:0]               write_hit;
    logic [1:0]               read_hit;
    logic [1:0]               ce;
    logic [1:0]               we;
    logic [1:0][ROW_BITS-1:0] row;
    logic [1:0]               read_select;
    logic [1:0]               read_done;
    logic [127:0]             wdata;
    logic [127:0]             rdata_pair;
    logic [127:0]             rdata_q;
    logic                     wdata_clk;
    logic                     rdata_clk;

    // Address decode after the spine wire
    for (genvar k = 0; k < 2; k++) begin : g_decode
      assign write_hit[k] = write_valid & (write_bank == BANK_BITS'(2 * g + k));
      assign read_hit[k]  = read_valid & (read_bank == BANK_BITS'(2 * g + k));
    end

    // Group register (edge 2), one row per bank so that a write and a read
    // can meet in one pair
    always_ff @(posedge clk) begin
      if (rst_q) begin
        ce          <= '0;
        we          <= '0;
        read_select <= '0;
      end else begin
        ce          <= write_hit | read_hit;
        we          <= write_hit;
        read_select <= read_hit;
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 2; k++) begin
        if (write_hit[k]) begin
          row[k] <= write_row;
        end else if (read_hit[k]) begin
          row[k] <= read_row;
        end
      end
    end

    csb_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (|write_hit),
      .test_enable (scan_en),
      .gclk        (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata <= write_data;
    end

    // Read marker beside the SRAM latch (edge 3)
    always_ff @(posedge clk) begin
      if (rst_q) begin
        read_done <= '0;
      end else begin
        read_done <= read_select;
      end
    end

    // Group read register (edge 4): a bank's output is used only in the
    // cycle after its own read, because it is unknown after an idle edge.
    assign rdata_pair = ({128{read_done[0]}} & bank_rdata[2 * g])
                      | ({128{read_done[1]}} & bank_rdata[2 * g + 1]);

    csb_clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      (|read_done),
      .test_enable (scan_en),
      .gclk        (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      rdata_q <= rdata_pair;
    end

    assign bank_ce[2 * g]         = ce[0];
    assign bank_ce[2 * g + 1]     = ce[1];
    assign bank_we[2 * g]         = we[0];
    assign bank_we[2 * g + 1]     = we[1];
    assign bank_row[2 * g]        = row[0];
    assign bank_row[2 * g + 1]    = row[1];
    assign group_wdata[g]         = wdata;
    assign group_rdata[g]         = rdata_q;

  end

  // Banks (edge 3)
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    csb_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_row[b]),
      .wdata (group_wdata[b / 2]),
      .rdata (bank_rdata[b])
    );
  end

  // ----------------------------------------------------------------------------
  // Read combine and return (edge 5)
  // ----------------------------------------------------------------------------

  logic [127:0] read_combine;
  logic         rdata_clk;

  always_comb begin
    read_combine = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      read_combine = read_combine | ({128{read4_select[g]}} & group_rdata[g]);
    end
  end

  csb_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read4_valid),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_combine;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rdata_valid <= '0;
    end else begin
      rdata_valid[READER_SPILL]   <= read4_valid & ~read4_tag;
      rdata_valid[READER_REPACER] <= read4_valid & read4_tag;
    end
  end

endmodule
