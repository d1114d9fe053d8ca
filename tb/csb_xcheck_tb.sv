// ----------------------------------------------------------------------------
// csb_xcheck_tb.sv : known control outputs after the shortest reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module csb_xcheck_tb;

  localparam realtime CORE_PERIOD       = 0.938;
  localparam realtime LINK_PERIOD       = 4.0;
  localparam realtime LINK_PHASE        = 1.3;
  localparam int      FLOAT_CYCLES      = 8;
  localparam int      CORE_RESET_CYCLES = 16;
  localparam int      LINK_RESET_CYCLES = 5;
  localparam int      SETTLE_CYCLES     = 4;
  localparam int      CHECK_CYCLES      = 400;
  localparam int      REPORT_LIMIT      = 3;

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
  // Clocks and idle inputs
  // --------------------------------------------------------------------------

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_link = 1'b0;
    #(LINK_PHASE);
    forever #(LINK_PERIOD / 2) clk_link = ~clk_link;
  end

  // The memory and the link accept at once but never send
  initial begin
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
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
    m_axi_awready = 1'b1;
    m_axi_wready  = 1'b1;
    m_axi_bid     = '0;
    m_axi_bresp   = '0;
    m_axi_bvalid  = 1'b0;
    m_axi_arready = 1'b1;
    m_axi_rid     = '0;
    m_axi_rdata   = '0;
    m_axi_rresp   = '0;
    m_axi_rlast   = 1'b0;
    m_axi_rvalid  = 1'b0;
    link_tx_ready = 1'b1;
    link_rx_data  = '0;
    link_rx_valid = 1'b0;
    link_rx_sot   = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Shortest reset
  // --------------------------------------------------------------------------

  // Both resets are asserted together after the design has run from an
  // unknown state, held for 16 core and 5 link edges, and each released on
  // a falling edge of its own clock.
  int core_edges_in_core_reset;
  int link_edges_in_core_reset;
  int core_edges_in_link_reset;
  int link_edges_in_link_reset;
  bit core_checking;
  bit link_checking;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) core_edges_in_core_reset++;
    if (rst_link_n === 1'b0) core_edges_in_link_reset++;
  end

  always @(posedge clk_link) begin
    if (rst_core_n === 1'b0) link_edges_in_core_reset++;
    if (rst_link_n === 1'b0) link_edges_in_link_reset++;
  end

  initial begin
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    repeat (FLOAT_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
  end

  initial begin
    wait (core_edges_in_core_reset >= CORE_RESET_CYCLES && link_edges_in_core_reset >= LINK_RESET_CYCLES);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("xcheck: rst_core_n released at %0.3f ns after %0d core and %0d link edges",
             $realtime, core_edges_in_core_reset, link_edges_in_core_reset);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    core_checking = 1'b1;
  end

  initial begin
    wait (core_edges_in_link_reset >= CORE_RESET_CYCLES && link_edges_in_link_reset >= LINK_RESET_CYCLES);
    @(negedge clk_link);
    rst_link_n = 1'b1;
    $display("xcheck: rst_link_n released at %0.3f ns after %0d core and %0d link edges",
             $realtime, core_edges_in_link_reset, link_edges_in_link_reset);
    repeat (SETTLE_CYCLES) @(posedge clk_link);
    link_checking = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int unknown_count [string];
  int core_checks;
  int link_checks;

  task automatic known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
      end
      unknown_count[name]++;
      if (unknown_count[name] <= REPORT_LIMIT) begin
        $error("xcheck: %s is unknown (%0b) at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // Outputs are read in the middle of the cycle of their own clock
  always @(negedge clk_core) begin
    if (core_checking) begin
      core_checks++;
      known("m_axi_awvalid", m_axi_awvalid);
      known("m_axi_wvalid",  m_axi_wvalid);
      known("m_axi_wlast",   m_axi_wlast);
      known("m_axi_bready",  m_axi_bready);
      known("m_axi_arvalid", m_axi_arvalid);
      known("m_axi_rready",  m_axi_rready);
      if (m_axi_awvalid === 1'b1) begin
        known("m_axi_awid",    m_axi_awid);
        known("m_axi_awlen",   m_axi_awlen);
        known("m_axi_awsize",  m_axi_awsize);
        known("m_axi_awburst", m_axi_awburst);
      end
      if (m_axi_arvalid === 1'b1) begin
        known("m_axi_arid",    m_axi_arid);
        known("m_axi_arlen",   m_axi_arlen);
        known("m_axi_arsize",  m_axi_arsize);
        known("m_axi_arburst", m_axi_arburst);
      end
    end
  end

  always @(negedge clk_link) begin
    if (link_checking) begin
      link_checks++;
      known("link_tx_valid", link_tx_valid);
      known("link_tx_sot",   link_tx_sot);
      known("link_rx_ready", link_rx_ready);
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  initial begin
    wait (core_checking && link_checking);
    repeat (CHECK_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    $display("xcheck: %0d core and %0d link cycles checked after reset release", core_checks, link_checks);
    foreach (unknown_count[name]) begin
      $display("xcheck: %s unknown in %0d cycles", name, unknown_count[name]);
    end
    if (unknown_count.size() > 0) begin
      $error("xcheck: %0d control outputs were unknown after reset", unknown_count.size());
      $display("BENCH FAIL");
    end else if (core_checks < CHECK_CYCLES - SETTLE_CYCLES || link_checks < 4) begin
      $error("xcheck: too few cycles checked");
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Bound on run time, whatever the design does
  initial begin
    #(CORE_PERIOD * (FLOAT_CYCLES + 4 * CHECK_CYCLES + 200));
    $error("xcheck: time limit reached before the verdict");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
