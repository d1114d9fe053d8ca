// ----------------------------------------------------------------------------
// csb_pkg.sv : shared sizes and codes of the port
// ----------------------------------------------------------------------------

package csb_pkg;

  // Line store
  localparam int NUM_BANKS      = 16;
  localparam int BANK_ROWS      = 256;
  localparam int NUM_WRITERS    = 5;
  localparam int NUM_READERS    = 2;
  localparam int WRITER_RB      = 4;
  localparam int READER_SPILL   = 0;
  localparam int READER_REPACER = 1;
  localparam int LINE_WORDS_MAX = 256;
  localparam int ROW_BITS       = $clog2(BANK_ROWS);
  localparam int BANK_BITS      = $clog2(NUM_BANKS);

  // Frame memory
  localparam int MAX_BUFFERS   = 32;
  localparam int MAX_WR_BURSTS = 8;

  // CSI-2 data types
  localparam logic [5:0] DT_FS     = 6'h00;
  localparam logic [5:0] DT_FE     = 6'h01;
  localparam logic [5:0] DT_LS     = 6'h02;
  localparam logic [5:0] DT_LE     = 6'h03;
  localparam logic [5:0] DT_CONFIG = 6'h39;

  // Descriptor kinds
  localparam logic [1:0] DESC_LINE       = 2'd0;
  localparam logic [1:0] DESC_FRAME_END  = 2'd1;
  localparam logic [1:0] DESC_FRAME_DROP = 2'd2;

  // Sparse command codes
  localparam logic [5:0] CMD_START     = 6'h1d;
  localparam logic [5:0] CMD_STOP      = 6'h2e;
  localparam logic [5:0] CMD_CLEAR     = 6'h31;
  localparam logic [5:0] CMD_CLEAR_ERR = 6'h16;

  // Error codes
  localparam logic [7:0] ERR_BAD_COMMAND = 8'h01;
  localparam logic [7:0] ERR_LOCKED      = 8'h02;
  localparam logic [7:0] ERR_UNMAPPED    = 8'h03;
  localparam logic [7:0] ERR_BAD_VALUE   = 8'h04;
  localparam logic [7:0] ERR_VC_IN_USE   = 8'h05;
  localparam logic [7:0] ERR_BAD_PACKET  = 8'h06;

endpackage
