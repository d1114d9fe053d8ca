// ----------------------------------------------------------------------------
// csb_arbiter.sv : line-store write and read arbiter
// ----------------------------------------------------------------------------

module csb_arbiter
  import csb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [NUM_WRITERS-1:0]                wr_valid,
  input  logic [NUM_WRITERS-1:0][BANK_BITS-1:0] wr_bank,
  input  logic [NUM_READERS-1:0]                rd_valid,
  input  logic [NUM_READERS-1:0][BANK_BITS-1:0] rd_bank,
  output logic [NUM_WRITERS-1:0]                wr_pick,
  output logic [NUM_WRITERS-1:0]                wr_grant,
  output logic [NUM_READERS-1:0]                rd_pick,
  output logic [NUM_READERS-1:0]                rd_grant
);

  // ----------------------------------------------------------------------------
  // Round-robin picks
  // ----------------------------------------------------------------------------

  // A mask bit is set for every requester after the last one granted
  logic [NUM_WRITERS-1:0] wr_mask;
  logic [NUM_READERS-1:0] rd_mask;
  logic [NUM_WRITERS-1:0] wr_request;
  logic [NUM_READERS-1:0] rd_request;
  logic [NUM_WRITERS-1:0] wr_masked;
  logic [NUM_READERS-1:0] rd_masked;
  logic [NUM_WRITERS-1:0] wr_first_masked;
  logic [NUM_WRITERS-1:0] wr_first_any;
  logic [NUM_READERS-1:0] rd_first_masked;
  logic [NUM_READERS-1:0] rd_first_any;

  assign wr_request = rst ? '0 : wr_valid;
  assign rd_request = rst ? '0 : rd_valid;
  assign wr_masked  = wr_request & wr_mask;
  assign rd_masked  = rd_request & rd_mask;

  always_comb begin
    for (int i = 0; i < NUM_WRITERS; i++) begin
      wr_first_masked[i] = wr_masked[i];
      wr_first_any[i]    = wr_request[i];
      for (int k = 0; k < i; k++) begin
        wr_first_masked[i] = wr_first_masked[i] & ~wr_masked[k];
        wr_first_any[i]    = wr_first_any[i] & ~wr_request[k];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < NUM_READERS; j++) begin
      rd_first_masked[j] = rd_masked[j];
      rd_first_any[j]    = rd_request[j];
      for (int k = 0; k < j; k++) begin
        rd_first_masked[j] = rd_first_masked[j] & ~rd_masked[k];
        rd_first_any[j]    = rd_first_any[j] & ~rd_request[k];
      end
    end
  end

  assign wr_pick = (|wr_masked) ? wr_first_masked : wr_first_any;
  assign rd_pick = (|rd_masked) ? rd_first_masked : rd_first_any;

  // ----------------------------------------------------------------------------
  // Bank conflict
  // ----------------------------------------------------------------------------

  // Every writer-reader pair is compared from the request registers, so the
  // compare runs beside the picks and only an AND-OR follows them.
  logic [NUM_WRITERS-1:0][NUM_READERS-1:0] same_bank;
  logic                                    conflict;
  logic                                    read_priority;
  logic                                    write_wins;
  logic                                    read_wins;

  always_comb begin
    for (int i = 0; i < NUM_WRITERS; i++) begin
      for (int j = 0; j < NUM_READERS; j++) begin
        same_bank[i][j] = wr_bank[i] == rd_bank[j];
      end
    end
  end

  always_comb begin
    conflict = 1'b0;
    for (int i = 0; i < NUM_WRITERS; i++) begin
      for (int j = 0; j < NUM_READERS; j++) begin
        conflict = conflict | (wr_pick[i] & rd_pick[j] & same_bank[i][j]);
      end
    end
  end

  assign write_wins = ~conflict | ~read_priority;
  assign read_wins  = ~conflict | read_priority;
  assign wr_grant   = write_wins ? wr_pick : '0;
  assign rd_grant   = read_wins ? rd_pick : '0;

  // ----------------------------------------------------------------------------
  // Priority state
  // ----------------------------------------------------------------------------

  logic [NUM_WRITERS-1:0] wr_mask_next;
  logic [NUM_READERS-1:0] rd_mask_next;

  always_comb begin
    for (int i = 0; i < NUM_WRITERS; i++) begin
      wr_mask_next[i] = 1'b0;
      for (int k = 0; k < i; k++) begin
        wr_mask_next[i] = wr_mask_next[i] | wr_grant[k];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < NUM_READERS; j++) begin
      rd_mask_next[j] = 1'b0;
      for (int k = 0; k < j; k++) begin
        rd_mask_next[j] = rd_mask_next[j] | rd_grant[k];
      end
    end
  end

  // The side that loses a conflict wins the next one
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_mask       <= '0;
      rd_mask       <= '0;
      read_priority <= 1'b0;
    end else begin
      if (|wr_grant) begin
        wr_mask <= wr_mask_next;
      end
      if (|rd_grant) begin
        rd_mask <= rd_mask_next;
      end
      if (conflict) begin
        read_priority <= ~read_priority;
      end
    end
  end

endmodule
