// ----------------------------------------------------------------------------
// csb_scan_tb.sv : scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module csb_scan_tb;

  `include "scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int      EXTRA_CYCLES = 64;
  localparam int      CYCLES       = SCAN_MAX_DELAY + SCAN_MAX_LENGTH + EXTRA_CYCLES;
  localparam int      REPORT_LIMIT = 4;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic         clk_core;
  logic         rst_core_n;
  logic         clk_link;
  logic         rst_link_n;
  logic [31:0]  cam0_data;
  logic         cam0_valid;
  logic         cam0_sot;
  logic         cam0_err;
  logic [31:0]  cam1_data;
  logic         cam1_valid;
  logic         cam1_sot;
  logic         cam1_err;
  logic [31:0]  cam2_data;
  logic         cam2_valid;
  logic         cam2_sot;
  logic         cam2_err;
  logic [31:0]  cam3_data;
  logic         cam3_valid;
  logic         cam3_sot;
  logic         cam3_err;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] link_tx_data;
  logic         link_tx_valid;
  logic         link_tx_sot;
  logic         link_tx_ready;
  logic [31:0]  link_rx_data;
  logic         link_rx_valid;
  logic         link_rx_sot;
  logic         link_rx_ready;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  csb_port dut (.*);

  // --------------------------------------------------------------------------
  // Shift mode
  // --------------------------------------------------------------------------

  // Both clock ports carry the one shift clock, in phase
  logic shift_clock = 1'b0;
  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;
  assign clk_core = shift_clock;
  assign clk_link = shift_clock;

  initial begin
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    rst_core_n    = 1'b1;
    rst_link_n    = 1'b1;
    cam0_data     = '0;
    cam0_valid    = 1'b0;
    cam0_sot      = 1'b0;
    cam0_err      = 1'b0;
    cam1_data     = '0;
    cam1_valid    = 1'b0;
    cam1_sot      = 1'b0;
    cam1_err      = 1'b0;
    cam2_data     = '0;
    cam2_valid    = 1'b0;
    cam2_sot      = 1'b0;
    cam2_err      = 1'b0;
    cam3_data     = '0;
    cam3_valid    = 1'b0;
    cam3_sot      = 1'b0;
    cam3_err      = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready  = 1'b0;
    m_axi_bid     = '0;
    m_axi_bresp   = '0;
    m_axi_bvalid  = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_rid     = '0;
    m_axi_rdata   = '0;
    m_axi_rresp   = '0;
    m_axi_rlast   = 1'b0;
    m_axi_rvalid  = 1'b0;
    link_tx_ready = 1'b0;
    link_rx_data  = '0;
    link_rx_valid = 1'b0;
    link_rx_sot   = 1'b0;
    scan_in       = '0;
  end

  // --------------------------------------------------------------------------
  // Shift pattern
  // --------------------------------------------------------------------------

  // One 32-bit Galois LFSR a chain, each from its own seed
  bit pattern [SCAN_CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1ace_b00c ^ (32'h9e37_79b9 * (chain + 1));
      if (state == '0) state = 32'h1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Each input changes one quarter after the rising edge and each output is
  // read three quarters after it, so a chain of N rising-edge flops shows the
  // bit of cycle C in cycle C + N, as the traced delays assume.
  int errors [SCAN_CHAINS];
  int checked [SCAN_CHAINS];
  int failed_chains;

  initial begin
    if (SCAN_CHAINS != $bits(scan_in) || SCAN_CHAINS != $bits(scan_out)) begin
      $error("scan: %0d chains traced, the design has %0d scan inputs and %0d scan outputs",
             SCAN_CHAINS, $bits(scan_in), $bits(scan_out));
      $display("BENCH FAIL");
      $finish;
    end
    foreach (errors[chain]) begin
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge shift_clock);
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end

      #(SHIFT_PERIOD / 2);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        logic expected;
        if (cycle < SCAN_DELAY[chain]) continue;
        expected = pattern[chain][cycle - SCAN_DELAY[chain]] ^ SCAN_INVERT[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= REPORT_LIMIT) begin
            $display("scan: chain %0d cycle %0d: scan_out is %b, expected %b (bit shifted in at cycle %0d)",
                     chain, cycle, scan_out[chain], expected, cycle - SCAN_DELAY[chain]);
          end
        end
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("scan: chain %2d  length %5d  delay %5d  invert %0d  %5d bits checked  %5d wrong",
               chain, SCAN_LENGTH[chain], SCAN_DELAY[chain], SCAN_INVERT[chain],
               checked[chain], errors[chain]);
      if (errors[chain] > 0 || checked[chain] < SCAN_LENGTH[chain]) begin
        failed_chains++;
      end
    end
    $display("%0d passed, %0d failed", SCAN_CHAINS - failed_chains, failed_chains);
    if (failed_chains > 0) begin
      $error("scan: %0d of %0d chains failed", failed_chains, SCAN_CHAINS);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
