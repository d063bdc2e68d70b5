// Window buffers and zero suppression of one channel
//
// The copy controller feeds one step per cycle in offset order (a ring word, a zero word, or a
// flush step after the window). Each word is marked against the suppression band, held in a
// 16-deep delay line until the lead has passed, and written with its keep bit into the slot's
// buffer, split into even and odd lanes so the readout gets two samples per cycle. A segment's
// count is written back over the dropped sample before it, except for a segment at offset 0
// and one reaching the window end, which are kept in registers.
module wave_channel
  import wave_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // Copy steps, aligned with ring_word
  input  logic                    window_start,
  input  logic                    copy_buffer,
  input  logic [10:0]             window_length,
  input  logic                    step_valid,
  input  logic [10:0]             step_offset,
  input  logic                    step_zero,
  input  logic [15:0]             ring_word,

  // Suppression settings, taken at window_start
  input  logic                    zs_enable,
  input  logic [13:0]             zs_baseline,
  input  logic [13:0]             zs_threshold,
  input  logic [3:0]              zs_lead,
  input  logic [3:0]              zs_trail,

  // Readout, zero unless the channel is selected. info follows read_select by one cycle and
  // read_pair follows read_addr by two.
  input  logic                    read_select,
  input  logic [9:0]              read_addr,
  output logic [1:0][16:0]        read_pair,
  input  logic                    read_buffer,
  output wave_info_t              info
);

  // Settings of the open window
  logic               enable_q;
  logic signed [15:0] band_high, band_low;
  logic [3:0]         lead;
  logic [4:0]         span;

  always_ff @(posedge clk) begin
    if (window_start) begin
      enable_q  <= zs_enable;
      band_high <= 16'($signed({2'b0, zs_baseline}) + $signed({2'b0, zs_threshold}));
      band_low  <= 16'($signed({2'b0, zs_baseline}) - $signed({2'b0, zs_threshold}));
      lead      <= zs_enable ? zs_lead : 4'd0;
      span      <= zs_enable ? 5'(zs_lead) + 5'(zs_trail) : 5'd0;
    end
  end

  // Mark
  logic        flush, mark;
  logic [15:0] word;
  logic signed [15:0] code;

  assign flush = step_offset >= window_length;
  assign word  = step_zero ? 16'd0 : ring_word;
  assign code  = $signed({2'b0, word[13:0]});
  assign mark  = !flush && (!enable_q || code > band_high || code < band_low);

  logic        marked_valid, marked;
  logic [10:0] marked_offset;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) marked_valid <= 1'b0;
    else     marked_valid <= step_valid;
  end

  always_ff @(posedge clk) begin
    marked_offset <= step_offset;
    marked        <= mark;
  end

  // Lead delay line
  logic [15:0] delay_line [16];

  always_ff @(posedge clk) begin
    if (step_valid && !flush) delay_line[step_offset[3:0]] <= word;
  end

  // Keep decision for offset - lead
  logic [4:0]  since, since_next;
  logic        keep_next;
  logic [11:0] target;

  assign since_next = marked ? 5'd0 : (since == 5'd31) ? 5'd31 : since + 5'd1;
  assign keep_next  = since_next <= span;
  assign target     = {1'b0, marked_offset} - 12'(lead);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)               since <= 5'd31;
    else if (window_start) since <= 5'd31;
    else if (marked_valid) since <= since_next;
  end

  logic        write_valid, write_keep, write_last;
  logic [9:0]  write_offset;
  logic [15:0] write_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_valid <= 1'b0;
    else     write_valid <= marked_valid && !target[11] && target < 12'(window_length);
  end

  always_ff @(posedge clk) begin
    write_offset <= target[9:0];
    write_keep   <= keep_next;
    write_last   <= target == 12'(window_length) - 12'd1;
    write_word   <= delay_line[target[3:0]];
  end

  // Segments
  logic        keep_last, segment_start, segment_end;
  logic [9:0]  segment_first, first_now;
  logic [10:0] segment_count;

  assign segment_start = write_keep && !keep_last;
  assign first_now     = segment_start ? write_offset : segment_first;
  assign segment_end   = write_valid && !write_keep && keep_last;
  assign segment_count = 11'(write_offset) - 11'(segment_first);

  // Segment accounting, one stage later
  logic        ended, ended_at_tail, ended_from_zero;
  logic [10:0] ended_count;
  logic [9:0]  ended_first;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      keep_last <= 1'b0;
      ended     <= 1'b0;
    end else begin
      if (window_start)     keep_last <= 1'b0;
      else if (write_valid) keep_last <= write_keep;
      ended <= segment_end || (write_valid && write_last && write_keep);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && segment_start) segment_first <= write_offset;
    ended_at_tail   <= write_keep;
    ended_from_zero <= first_now == 10'd0;
    ended_first     <= first_now;
    ended_count     <= write_keep ? window_length - 11'(first_now) : segment_count;
  end

  // Block length of the segment, a header word and its samples four to a word. It is added a
  // cycle after the segment ends, so the word count never takes two carry chains in one cycle.
  logic        counted;
  logic [10:0] counted_words;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) counted <= 1'b0;
    else     counted <= ended;
  end

  always_ff @(posedge clk)
    counted_words <= 11'd1 + 11'((ended_count + 11'd3) >> 2);

  logic [1:0][10:0] segments_q, words_q, first_count_q;
  logic [1:0]       tail_open_q;
  logic [1:0][9:0]  tail_first_q;
  logic [1:0][10:0] tail_count_q;
  logic             buffer_q;

  always_ff @(posedge clk) begin
    if (window_start) buffer_q <= copy_buffer;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      segments_q    <= '0;
      words_q       <= '0;
      first_count_q <= '0;
      tail_open_q   <= '0;
      tail_first_q  <= '0;
      tail_count_q  <= '0;
    end else if (window_start) begin
      segments_q[copy_buffer]    <= '0;
      words_q[copy_buffer]       <= 11'd1;
      first_count_q[copy_buffer] <= '0;
      tail_open_q[copy_buffer]   <= 1'b0;
    end else begin
      if (counted) words_q[buffer_q] <= words_q[buffer_q] + counted_words;
      if (ended) begin
        segments_q[buffer_q] <= segments_q[buffer_q] + 11'd1;
        if (ended_at_tail) begin
          tail_open_q[buffer_q]  <= 1'b1;
          tail_first_q[buffer_q] <= ended_first;
          tail_count_q[buffer_q] <= ended_count;
        end
        else if (ended_from_zero) first_count_q[buffer_q] <= ended_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    info <= !read_select ? '0 :
            {segments_q[read_buffer], words_q[read_buffer], first_count_q[read_buffer],
             tail_open_q[read_buffer], tail_first_q[read_buffer], tail_count_q[read_buffer]};
  end

  // Count write-back over the dropped sample before the segment. It waits at most one cycle
  // for its lane, because sample writes alternate lanes and segments end two steps apart.
  logic       back_valid;
  logic [9:0] back_offset;
  logic [10:0] back_count;
  logic       back_go;

  assign back_go = back_valid && !(write_valid && write_offset[0] == back_offset[0]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      back_valid <= 1'b0;
    else if (ended && !ended_at_tail && !ended_from_zero)
      back_valid <= 1'b1;
    else if (back_go)
      back_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (ended && !ended_at_tail && !ended_from_zero) begin
      back_offset <= ended_first - 10'd1;
      back_count  <= ended_count;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (ended && !ended_at_tail && !ended_from_zero && back_valid && !back_go)
      $error("segment count write-back overrun");
`endif

  // Lane buffers, 1K x 17 each: address {buffer, offset / 2}
  logic [1:0][16:0] lane_read;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [16:0] memory [1024];
    logic        write;
    logic [9:0]  address;
    logic [16:0] data;

    logic sample_lane;

    assign sample_lane = write_valid && write_offset[0] == 1'(lane);
    assign write       = sample_lane || (back_valid && back_offset[0] == 1'(lane));
    assign address     = {buffer_q, sample_lane ? write_offset[9:1] : back_offset[9:1]};
    assign data        = sample_lane ? {write_keep, write_word} : {1'b0, 5'd0, back_count};

    always_ff @(posedge clk) begin
      if (write) memory[address] <= data;
      lane_read[lane] <= memory[read_addr];
    end
  end

  always_ff @(posedge clk) begin
    read_pair <= read_select ? lane_read : '0;
  end

endmodule
