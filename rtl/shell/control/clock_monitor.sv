// Frequency and presence of the clocks that the system domain does not own
//
// Each monitored clock drives a small divider in its own domain whose top bit crosses
// as a level. The system domain counts its changes over fixed windows for the
// frequency registers, and calls a clock present when its level changed within each of
// the last two presence windows of GAP_CYCLES. The end of every frequency window is
// also given out as a millisecond tick for the slow timers of the control unit.
module clock_monitor #(
  parameter int CLOCKS         = 4,
  parameter int WINDOW_CYCLES  = 125_000,
  parameter int GAP_CYCLES     = 64,
  parameter int DIVIDE_LOG2    = 3,
  parameter int COUNT_BITS     = 16
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic [CLOCKS-1:0]                   monitored_clk,
  output logic [CLOCKS-1:0]                   present,
  output logic [CLOCKS-1:0][COUNT_BITS-1:0]   toggles,
  output logic                                tick
);

  localparam int WINDOW_BITS = $clog2(WINDOW_CYCLES);
  localparam int GAP_BITS    = $clog2(GAP_CYCLES);

  // Shared measurement and presence windows. The window's end is registered a cycle ahead,
  // because it enables every count and toggle register.
  logic [WINDOW_BITS-1:0] window_count;
  logic [GAP_BITS-1:0]    gap_count;
  logic                   window_end, gap_end;

  assign gap_end = (gap_count == '1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      window_count <= '0;
      window_end   <= 1'b0;
      gap_count    <= '0;
      tick         <= 1'b0;
    end else begin
      window_count <= window_end ? '0 : window_count + 1'b1;
      window_end   <= (window_count == WINDOW_BITS'(WINDOW_CYCLES - 2));
      gap_count    <= gap_count + 1'b1;
      tick         <= window_end;
    end
  end

  for (genvar i = 0; i < CLOCKS; i++) begin : g_clock
    // Divider in the monitored domain. It has no reset and starts from its configuration
    // value, because only the changes of its top bit are counted, and a reset from the system
    // domain would have to cross to a capture box far from the system box.
    /* verilator lint_off PROCASSINIT */
    logic [DIVIDE_LOG2-1:0] divider = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge monitored_clk[i])
      divider <= divider + 1'b1;

    // Changes of the divided level
    logic level_sync, level_last, change;

    sync_bit u_level_sync (.clk(clk), .rst(rst), .d(divider[DIVIDE_LOG2-1]), .q(level_sync));

    always_ff @(posedge clk or posedge rst) begin
      if (rst) level_last <= 1'b0;
      else     level_last <= level_sync;
    end

    assign change = level_sync ^ level_last;

    // Window count, held for the registers
    logic [COUNT_BITS-1:0] count;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        count      <= '0;
        toggles[i] <= '0;
      end else if (window_end) begin
        count      <= COUNT_BITS'(change);
        toggles[i] <= count;
      end else if (change && count != '1) begin
        count      <= count + 1'b1;
      end
    end

    // Presence
    logic seen, seen_last;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        seen       <= 1'b0;
        seen_last  <= 1'b0;
        present[i] <= 1'b0;
      end else if (gap_end) begin
        seen       <= change;
        seen_last  <= seen || change;
        present[i] <= seen_last && (seen || change);
      end else if (change) begin
        seen       <= 1'b1;
      end
    end
  end

endmodule
