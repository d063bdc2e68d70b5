// Register access from the system domain into another clock domain
//
// The system half holds the request fields steady and flips a request toggle, and the
// target half issues a one-cycle request and flips an answer toggle back. Both halves are
// reset together when the domain is held or an access times out, so an abandoned request
// never reaches the target later. After each reset the target half stays quiet for
// 2**QUIET_LOG2 cycles and only takes an answer to a request of its own, while the system
// half answers at once with REG_ERR_RESET, or REG_ERR_TIMEOUT after a time-out.
module reg_bridge
  import dgtz_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 512,
  parameter int CLEAR_CYCLES   = 4,
  parameter int QUIET_LOG2     = 5
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     domain_hold,
  input  logic                     req,
  input  logic                     write,
  input  logic [REG_ADDR_BITS-1:0] addr,
  input  logic [REG_DATA_BITS-1:0] wdata,
  output logic                     ack,
  output logic [REG_DATA_BITS-1:0] rdata,
  output logic [1:0]               status,
  output logic                     settled,

  input  logic                     target_clk,
  output logic                     target_held,
  output logic                     target_req,
  output logic                     target_write,
  output logic [REG_ADDR_BITS-1:0] target_addr,
  output logic [REG_DATA_BITS-1:0] target_wdata,
  input  logic                     target_ack,
  input  logic [REG_DATA_BITS-1:0] target_rdata,
  input  logic                     target_err
);

  localparam int TIMER_BITS = $clog2(TIMEOUT_CYCLES + 1);

  // Paired reset: system half flag, target half synchronized from it
  logic clearing, half_reset, target_reset;
  logic [$clog2(CLEAR_CYCLES + 1)-1:0] clear_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) half_reset <= 1'b1;
    else     half_reset <= domain_hold | clearing;
  end

  reset_sync u_target_reset (.clk(target_clk), .rst_in(half_reset), .rst_out(target_reset));

  // A copy of the target-side reset for use as a level in the target domain, kept apart from
  // the one that resets the flops
  reset_sync u_target_held (.clk(target_clk), .rst_in(half_reset), .rst_out(target_held));

  assign settled = !clearing;

  // Target half
  logic request_toggle, request_sync, request_last;
  logic answer_toggle, target_alive, open_request;
  logic [QUIET_LOG2:0] quiet_count;
  logic [REG_DATA_BITS-1:0] answer_data;
  logic answer_err;

  sync_bit u_request_sync (.clk(target_clk), .rst(target_reset), .d(request_toggle), .q(request_sync));

  always_ff @(posedge target_clk or posedge target_reset) begin
    if (target_reset) begin
      request_last  <= 1'b0;
      target_req    <= 1'b0;
      answer_toggle <= 1'b0;
      target_alive  <= 1'b0;
      open_request  <= 1'b0;
      quiet_count   <= '0;
    end else begin
      if (quiet_count[QUIET_LOG2]) target_alive <= 1'b1;
      else                         quiet_count  <= quiet_count + 1'b1;
      request_last <= request_sync;
      target_req   <= request_sync ^ request_last;
      if (request_sync ^ request_last) begin
        open_request <= 1'b1;
      end else if (target_ack && open_request) begin
        open_request  <= 1'b0;
        answer_toggle <= ~answer_toggle;
      end
    end
  end

  // The request fields are steady from before the toggle flips until the answer
  // returns, so they are sampled here without a synchronizer.
  logic                     held_write;
  logic [REG_ADDR_BITS-1:0] held_addr;
  logic [REG_DATA_BITS-1:0] held_wdata;

  always_ff @(posedge target_clk) begin
    if (request_sync ^ request_last) begin
      target_write <= held_write;
      target_addr  <= held_addr;
      target_wdata <= held_wdata;
    end
    if (target_ack && open_request) begin
      answer_data <= target_rdata;
      answer_err  <= target_err;
    end
  end

  // System half
  logic answer_sync, answer_last, alive_sync, timed_out, busy, timer_end;
  logic [TIMER_BITS-1:0] timer;

  sync_bit u_answer_sync (.clk(clk), .rst(half_reset), .d(answer_toggle), .q(answer_sync));
  sync_bit u_alive_sync  (.clk(clk), .rst(half_reset), .d(target_alive),  .q(alive_sync));

  // The fields follow the bus while the bridge is free and stop with the request that makes it
  // busy, so their enable does not wait for the address decode. While clearing they stand still,
  // because the target half may not be in reset yet.
  always_ff @(posedge clk) begin
    if (!busy && !clearing) begin
      held_write <= write;
      held_addr  <= addr;
      held_wdata <= wdata;
    end
  end

  // Read data is loaded every cycle, with the target's data alongside an answer's acknowledge
  // and zero otherwise, so no enable waits for the answer logic
  always_ff @(posedge clk or posedge rst) begin
    if (rst) rdata <= '0;
    else     rdata <= (busy && !domain_hold && answer_sync != answer_last) ? answer_data : '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy           <= 1'b0;
      ack            <= 1'b0;
      status         <= REG_OK;
      request_toggle <= 1'b0;
      answer_last    <= 1'b0;
      timer          <= '0;
      timer_end      <= 1'b0;
      timed_out      <= 1'b0;
      clearing       <= 1'b0;
      clear_count    <= '0;
    end else begin
      ack <= 1'b0;

      // Clear both halves for a few cycles after a time-out
      if (clearing) begin
        clear_count <= clear_count + 1'b1;
        if (clear_count == CLEAR_CYCLES[$bits(clear_count)-1:0]) clearing <= 1'b0;
      end

      if (domain_hold || clearing) begin
        request_toggle <= 1'b0;
        answer_last    <= 1'b0;
      end

      if (alive_sync && !clearing) timed_out <= 1'b0;

      // The time-out compare is registered a cycle ahead of the count it stands for. A new
      // access clears the timer while busy is low, so the flag is low in its first cycle.
      timer_end <= busy && (timer == TIMER_BITS'(TIMEOUT_CYCLES - 1));

      if (busy) begin
        timer <= timer + 1'b1;
        if (domain_hold) begin
          busy   <= 1'b0;
          ack    <= 1'b1;
          status <= REG_ERR_RESET;
        end else if (answer_sync != answer_last) begin
          busy        <= 1'b0;
          ack         <= 1'b1;
          answer_last <= answer_sync;
          status      <= answer_err ? REG_ERR_DECODE : REG_OK;
        end else if (timer_end) begin
          busy        <= 1'b0;
          ack         <= 1'b1;
          status      <= REG_ERR_TIMEOUT;
          timed_out   <= 1'b1;
          clearing    <= 1'b1;
          clear_count <= '0;
        end
      end else if (req) begin
        if (alive_sync && !clearing && !domain_hold) begin
          busy           <= 1'b1;
          timer          <= '0;
          request_toggle <= ~request_toggle;
        end else begin
          ack    <= 1'b1;
          status <= timed_out ? REG_ERR_TIMEOUT : REG_ERR_RESET;
        end
      end
    end
  end

endmodule
