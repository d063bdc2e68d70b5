// Window copy controller, shared by all channels
//
// Every channel copies the same window, so one controller walks the window's sample indices
// and drives one ring address to all channels. A sample is read once the strobe after it has
// been seen, so the pre-trigger part goes at one sample per cycle and the rest as it is written.
// After a capture fault, samples from the last one presented before the fault onward are
// copied as zero words instead.
module wave_copy
  import dgtz_pkg::*;
  import wave_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          sample_strobe,
  input  logic [INDEX_BITS-1:0]         sample_index,
  input  logic                          capture_fault,

  // Window of the copy buffer
  output logic                          copy_buffer,
  input  logic [1:0]                    window_ready,
  input  logic [1:0][INDEX_BITS:0]      window_first,
  input  logic [1:0][10:0]              window_length,
  output logic                          done,
  output logic                          done_zero,
  output logic                          done_overwrite,

  // Ring address and steps, registered again in every channel
  output logic [RING_ADDR_BITS-1:0]     ring_address,
  output logic                          step_window_start,
  output logic                          step_valid,
  output logic [10:0]                   step_offset,
  output logic                          step_zero,
  output logic [10:0]                   step_length,
  output logic                          fault_seen
);

  // Newest sample, and newest sample presented before any fault. capture_fault is also high
  // from a processing reset until the samples are first aligned, which is not a fault of any
  // window, so only a fault after the first valid sample counts.
  logic [INDEX_BITS-1:0] newest, last_valid;
  logic                  valid_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      newest     <= '0;
      last_valid <= '0;
      valid_seen <= 1'b0;
      fault_seen <= 1'b0;
    end else begin
      if (sample_strobe) newest <= sample_index;
      if (sample_strobe && !capture_fault) valid_seen <= 1'b1;
      if (sample_strobe && !capture_fault && !fault_seen) last_valid <= sample_index;
      if (capture_fault && valid_seen) fault_seen <= 1'b1;
    end
  end

  // Walk
  typedef enum logic [1:0] {IDLE, RUN, DRAIN} state_t;
  state_t                  state;
  logic signed [INDEX_BITS:0] sample;
  logic [10:0]             offset, samples_left;
  logic [3:0]              flush_left;
  logic [3:0]              drain;
  logic                    left_none, left_one;
  logic                    prime, issued, issue_read, issue_zero, issue_flush, begin_window;
  logic                    readable_now, readable_next, overwrite_now, overwrite_next;
  logic                    readable, overwritten, saw_zero, saw_overwrite;

  assign readable     = !prime && (issued ? readable_next : readable_now);
  assign overwritten  = issued ? overwrite_next : overwrite_now;
  assign begin_window = state == IDLE && window_ready[copy_buffer];
  assign issue_read   = state == RUN && !left_none && readable;
  assign issue_zero   = state == RUN && !left_none && !readable && !prime && fault_seen;
  assign issue_flush  = state == RUN && left_none && flush_left != 0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= IDLE;
      copy_buffer    <= 1'b0;
      prime          <= 1'b0;
      issued         <= 1'b0;
      drain          <= '0;
      done           <= 1'b0;
      saw_zero       <= 1'b0;
      saw_overwrite  <= 1'b0;
    end else begin
      done   <= 1'b0;
      prime  <= 1'b0;
      issued <= issue_read || issue_zero || issue_flush;
      case (state)
        IDLE:
          if (begin_window) begin
            state         <= RUN;
            prime         <= 1'b1;
            saw_zero      <= 1'b0;
            saw_overwrite <= 1'b0;
          end
        RUN: begin
          if (issue_zero) saw_zero <= 1'b1;
          if (issue_read && overwritten) saw_overwrite <= 1'b1;
          if (left_none && flush_left == 0) begin
            state <= DRAIN;
            drain <= '0;
          end
        end
        default: begin
          drain <= drain + 4'd1;
          if (drain == 4'd11) begin
            state       <= IDLE;
            done        <= 1'b1;
            copy_buffer <= !copy_buffer;
          end
        end
      endcase
    end
  end

  // The ends of the count are kept as flags, updated with it, so that the issue decision
  // never waits on an 11-bit zero test of the count it enables.
  always_ff @(posedge clk) begin
    if (begin_window) begin
      sample       <= window_first[copy_buffer];
      samples_left <= window_length[copy_buffer];
      left_none    <= window_length[copy_buffer] == 11'd0;
      left_one     <= window_length[copy_buffer] == 11'd1;
      flush_left   <= 4'(WAVE_FLUSH);
      offset       <= '0;
    end else begin
      if (issue_read || issue_zero) begin
        sample       <= sample + 49'sd1;
        samples_left <= samples_left - 11'd1;
        left_none    <= left_one;
        left_one     <= samples_left == 11'd2;
      end
      if (issue_flush) flush_left <= flush_left - 4'd1;
      if (issue_read || issue_zero || issue_flush) offset <= offset + 11'd1;
    end
  end

  assign done_zero      = saw_zero;
  assign done_overwrite = saw_overwrite;

  // Compares for this index and the next, registered so that an issue never waits on a
  // 49-bit compare. They use last cycle's indices, which only makes them late.
  logic signed [INDEX_BITS+1:0] behind;

  assign behind = $signed({2'b0, newest}) - (INDEX_BITS+2)'(sample);

  always_ff @(posedge clk) begin
    readable_now   <= sample < $signed({1'b0, last_valid});
    readable_next  <= sample + 49'sd1 < $signed({1'b0, last_valid});
    overwrite_now  <= behind >= (INDEX_BITS+2)'(WAVE_RING_SAFE);
    overwrite_next <= behind >= (INDEX_BITS+2)'(WAVE_RING_SAFE + 1);
  end

  // Ring address and step tags. The ring word of an address issued in cycle t is in the
  // channel's boundary register at t + 5: here at t + 1, the channel's copy at t + 2, the
  // shell's two-cycle read and the boundary register. The tags take four cycles here and one
  // in the channel.
  logic [3:0]       tag_start, tag_valid, tag_zero;
  logic [3:0][10:0] tag_offset;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tag_start <= '0;
      tag_valid <= '0;
    end else begin
      tag_start <= {tag_start[2:0], begin_window};
      tag_valid <= {tag_valid[2:0], issue_read || issue_zero || issue_flush};
    end
  end

  always_ff @(posedge clk) begin
    tag_zero   <= {tag_zero[2:0], !issue_read};
    tag_offset <= {tag_offset[2:0], offset};
    if (issue_read)   ring_address <= sample[RING_ADDR_BITS-1:0];
    if (begin_window) step_length  <= window_length[copy_buffer];
  end

  assign step_window_start = tag_start[3];
  assign step_valid        = tag_valid[3];
  assign step_zero         = tag_zero[3];
  assign step_offset       = tag_offset[3];

endmodule
