// Event assembly
//
// Complete windows are read out in trigger order: the length sum, the header, and for every
// enabled channel its channel word and segments, into an eight-word output queue. Buffers are
// read two samples per cycle through an eight-deep pair queue. The packer follows the keep
// bits, so a kept sample after a dropped one starts a segment (its count is the dropped word
// before it, or a register at offset 0 and for the tail segment) and a dropped sample after a
// kept one flushes the part-filled sample word.
module wave_readout
  import dgtz_pkg::*;
  import wave_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // Window of the read buffer
  output logic                                  read_buffer,
  input  logic [1:0]                            window_complete,
  output logic                                  window_taken,
  input  logic [1:0][7:0]                       event_flags,
  input  logic [1:0][7:0]                       channel_flags,
  input  logic [1:0][EPOCH_BITS-1:0]            trigger_epoch,
  input  logic [1:0][INDEX_BITS-1:0]            trigger_time,
  input  logic [1:0][31:0]                      trigger_number,
  input  logic [1:0][10:0]                      window_length,
  input  logic [1:0][9:0]                       pretrigger,
  input  logic [1:0][NUM_CHANNELS-1:0]          channel_mask,

  // Channel buffers, through a register on each side and the group registers beside the
  // channels. Only the selected channel drives its pair and fields, the others give zero.
  output logic [NUM_CHANNELS-1:0]               channel_select,
  output logic [3:0][9:0]                       read_addr,
  input  logic [3:0][1:0][16:0]                 pair_group,
  input  wave_info_t [3:0]                      info_group,

  // Event stream. event_ready only enables the output register and the queue's read side.
  output logic [EVENT_BITS-1:0]                 event_data,
  output logic                                  event_valid,
  output logic                                  event_last,
  input  logic                                  event_ready,
  output logic                                  event_sent,
  output logic                                  busy
);

  typedef enum logic [3:0] {IDLE, SUM, TOTAL, HEADER, PICK, PICK_WAIT, CHANNEL, SCAN, FINISH} state_t;
  state_t state, state_next;

  // The packer and the output word multiplexer load about 200 flops, so they decode the state
  // from registers of their own instead of from the state register that the rest of the
  // readout reads. Each flag equals one state test.
  logic at_header, at_channel, at_scan, at_finish;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      at_header  <= 1'b0;
      at_channel <= 1'b0;
      at_scan    <= 1'b0;
      at_finish  <= 1'b0;
    end else begin
      at_header  <= state_next == HEADER;
      at_channel <= state_next == CHANNEL;
      at_scan    <= state_next == SCAN;
      at_finish  <= state_next == FINISH;
    end
  end

  // Event fields
  logic [7:0]              flags_q;
  logic [NUM_CHANNELS-1:0] mask_q;
  logic [10:0]             length_q;
  logic [14:0]             total, last_index;
  logic [1:0]              header_count;
  logic                    enabled;
  logic [10:0]             summand;
  logic [3:0]              channel;

  // Output queue, eight words behind a staging register. Room for two more words is judged
  // before the staged ones are counted, so it allows four words in the queue.
  logic [7:0][EVENT_BITS:0]   queue;
  logic [3:0]                 queue_count;
  logic [2:0]                 queue_head, queue_tail;
  logic                       queue_pop, queue_room;
  logic [1:0]                 push_count, staged_count;
  logic [1:0][EVENT_BITS-1:0] push_word, staged_word;
  logic [14:0]                queued;

  assign queue_room = queue_count <= 4'd4;
  assign queue_pop  = queue_count != 4'd0 && (!event_valid || event_ready);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      staged_count <= '0;
      queue_count  <= '0;
      queue_head   <= '0;
      queue_tail   <= '0;
      event_valid  <= 1'b0;
      event_sent   <= 1'b0;
    end else begin
      staged_count <= push_count;
      queue_count  <= queue_count + 4'(staged_count) - 4'(queue_pop);
      if (queue_pop) queue_head <= queue_head + 3'd1;
      queue_tail <= queue_tail + 3'(staged_count);
      if (queue_pop) event_valid <= 1'b1;
      else if (event_ready) event_valid <= 1'b0;
      event_sent <= event_valid && event_ready && event_last;
    end
  end

  always_ff @(posedge clk) begin
    staged_word <= push_word;
    if (staged_count != 2'd0) queue[queue_tail] <= {queued == last_index, staged_word[0]};
    if (staged_count == 2'd2) queue[queue_tail + 3'd1] <= {queued + 15'd1 == last_index, staged_word[1]};
    if (queue_pop) {event_last, event_data} <= queue[queue_head];
  end

  // Fields of the channel being read, an OR over four groups of four. They are valid four
  // cycles after channel: the select here, its copy in the channel, the channel's field
  // register and the group register. The test for a channel without segments is registered
  // once more, so a channel is started five cycles after it is picked.
  wave_info_t       picked;
  logic [3:0][3:0]  sum_channel;
  logic [3:0]       sum_valid;
  logic [3:0]       settle;
  logic [10:0]      channel_segments, channel_words, channel_first_count, channel_tail_count;
  logic             channel_tail_open;
  logic [9:0]       channel_tail_first;

  assign channel_segments    = picked.segments;
  assign channel_words       = picked.words;
  assign channel_first_count = picked.first_count;
  assign channel_tail_open   = picked.tail_open;
  assign channel_tail_first  = picked.tail_first;
  assign channel_tail_count  = picked.tail_count;

  always_ff @(posedge clk)
    picked <= info_group[0] | info_group[1] | info_group[2] | info_group[3];

  // Pair reads
  logic [9:0]       issue_pair, pair_count;
  logic [5:0]       in_flight;
  logic [7:0][33:0] pairs;
  logic [3:0]       pairs_count, pairs_slot;
  logic             issue, pairs_pop;
  logic [33:0]      pair_mux;
  logic [33:0]      pair_head;

  assign issue     = state == SCAN && issue_pair < pair_count && 4'(in_flight[0]) + 4'(in_flight[1])
                     + 4'(in_flight[2]) + 4'(in_flight[3]) + 4'(in_flight[4]) + 4'(in_flight[5])
                     + pairs_count < 4'd8;
  assign pair_head = pairs[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) in_flight <= '0;
    else     in_flight <= {in_flight[4:0], issue};
  end

  // Buffer address, one copy for each group of four channels. A pair reaches pair_mux six cycles
  // after its issue: the address here, its copy in the channel, the buffer read, the channel's
  // pair register, the group register and pair_mux.
  for (genvar group = 0; group < 4; group++) begin : g_address
    logic [9:0] address;

    (* keep *)
    always_ff @(posedge clk) begin
      if (issue) address <= {read_buffer, issue_pair[8:0]};
    end

    assign read_addr[group] = address;
  end

  always_ff @(posedge clk) begin
    pair_mux <= pair_group[0] | pair_group[1] | pair_group[2] | pair_group[3];

    // Pair queue, with its head always in entry 0 so that the packer reads a register. A pop
    // moves every entry down by one, and a new pair goes in behind the last one kept.
    for (int entry = 0; entry < 8; entry++) begin
      if (in_flight[5] && pairs_slot == 4'(entry)) pairs[entry] <= pair_mux;
      else if (pairs_pop && entry < 7)             pairs[entry] <= pairs[entry + 1];
    end
  end

  // Packer state
  logic             keep_last, odd_present;
  logic [1:0]       lane;
  logic [2:0][15:0] gather;
  logic [15:0]      carrier;
  logic [9:0]       take_pair;
  logic [10:0]      started;

  // One buffer lane through the packer
  typedef struct packed {
    logic                       keep_last;
    logic [1:0]                 lane;
    logic [2:0][15:0]           gather;
    logic [15:0]                carrier;
    logic                       start;
    logic [1:0]                 count;
    logic [1:0][EVENT_BITS-1:0] out;
  } pack_t;

  function automatic logic [1:0][EVENT_BITS-1:0] place(input logic [1:0][EVENT_BITS-1:0] out,
                                                       input logic [1:0] index,
                                                       input logic [EVENT_BITS-1:0] word);
    place = out;
    if (index == 2'd0) place[0] = word;
    else               place[1] = word;
  endfunction

  function automatic pack_t pack_lane(input pack_t now, input logic present, input logic keep,
                                      input logic [15:0] value, input logic [9:0] offset,
                                      input logic at_tail, input logic at_zero,
                                      input logic [10:0] first, input logic [10:0] tail_count);
    pack_t                 next;
    logic [10:0]           size;
    logic [EVENT_BITS-1:0] word;
    next = now;
    word = 64'(now.gather) | (64'(value) << (16 * now.lane));
    if (at_tail)      size = tail_count;
    else if (at_zero) size = first;
    else              size = now.carrier[10:0];
    if (present) begin
      next.keep_last = keep;
      next.carrier   = value;
      if (keep && now.keep_last) begin
        if (now.lane == 2'd3) begin
          next.out    = place(now.out, now.count, word);
          next.count  = now.count + 2'd1;
          next.gather = '0;
          next.lane   = 2'd0;
        end else begin
          next.gather = word[47:0];
          next.lane   = now.lane + 2'd1;
        end
      end else if (keep) begin
        next.out    = place(now.out, now.count, {32'd0, 16'(offset), 16'(size)});
        next.count  = now.count + 2'd1;
        next.start  = 1'b1;
        next.gather = {32'd0, value};
        next.lane   = 2'd1;
      end else if (now.keep_last && now.lane != 2'd0) begin
        next.out    = place(now.out, now.count, 64'(now.gather));
        next.count  = now.count + 2'd1;
        next.gather = '0;
        next.lane   = 2'd0;
      end
    end
    return next;
  endfunction

  // Offset tests of a pair: the even sample opens the tail segment or lies at offset 0, the odd
  // sample opens the tail segment or lies inside the window
  typedef struct packed {
    logic even_tail;
    logic even_zero;
    logic odd_tail;
    logic odd_present;
  } pair_tests_t;

  function automatic pair_tests_t pair_tests(input logic [8:0] pair, input logic tail_open,
                                             input logic [9:0] tail_first, input logic [10:0] length);
    pair_tests_t tests;
    tests.even_tail   = tail_open && {pair, 1'b0} == tail_first;
    tests.even_zero   = pair == 9'd0;
    tests.odd_tail    = tail_open && {pair, 1'b1} == tail_first;
    tests.odd_present = 11'({pair, 1'b1}) < length;
    return tests;
  endfunction

  pair_tests_t tests_now, tests_next, tests_first, head_tests;
  pack_t       pack_now, pack_mid, pack_next;
  logic        scan_done;

  assign pack_now  = {keep_last, lane, gather, carrier, 1'b0, 2'd0, 128'd0};
  assign pack_mid  = pack_lane(pack_now, 1'b1, pair_head[16], pair_head[15:0], {take_pair[8:0], 1'b0},
                               head_tests.even_tail, head_tests.even_zero, channel_first_count,
                               channel_tail_count);
  assign pack_next = pack_lane(pack_mid, odd_present, pair_head[33], pair_head[32:17], {take_pair[8:0], 1'b1},
                               head_tests.odd_tail, 1'b0, channel_first_count, channel_tail_count);

  // The scan ends after the last pair, or once the last segment has been closed by a dropped
  // sample. Both counters move by at most one per cycle, so each end test is registered for
  // the count as it stands and for one more, and the step taken picks between them. That keeps
  // the comparisons off the pop enable, which loads the whole packer. The head pair's offset
  // tests are registered the same way, for the pair as it stands, the next one and the first.
  logic take_end, take_end_next, take_step, take_clear, pairs_none;
  logic all_started, start_end, start_end_next, start_step, segments_none;

  always_ff @(posedge clk) begin
    tests_now      <= pair_tests(take_pair[8:0], channel_tail_open, channel_tail_first, length_q);
    tests_next     <= pair_tests(take_pair[8:0] + 9'd1, channel_tail_open, channel_tail_first, length_q);
    tests_first    <= pair_tests(9'd0, channel_tail_open, channel_tail_first, length_q);
    take_end       <= take_pair == pair_count;
    take_end_next  <= take_pair + 10'd1 == pair_count;
    pairs_none     <= pair_count == 10'd0;
    start_end      <= started == channel_segments;
    start_end_next <= started + 11'd1 == channel_segments;
    segments_none  <= channel_segments == 11'd0;
    take_clear     <= at_channel;
    take_step      <= !at_channel && pairs_pop;
    start_step     <= !at_channel && pairs_pop && (pack_mid.start || pack_next.start);
  end

  assign head_tests  = take_clear ? tests_first : take_step ? tests_next : tests_now;
  assign all_started = take_clear ? segments_none : start_step ? start_end_next : start_end;
  assign odd_present = head_tests.odd_present;
  assign scan_done   = (take_clear ? pairs_none : take_step ? take_end_next : take_end) ||
                       (all_started && !keep_last);
  assign pairs_pop  = at_scan && pairs_count != 0 && queue_room && !scan_done;
  assign pairs_slot = pairs_count - 4'(pairs_pop);

  // Words into the queue
  logic [2:0][EVENT_BITS-1:0] header;
  logic                       push_header, push_channel, push_flush, header_done;

  assign header_done = header_count == 2'd2;

  assign header[0] = event_word0(flags_q, mask_q, 32'(total));
  assign header[1] = event_word1(trigger_epoch[read_buffer], trigger_time[read_buffer]);
  assign header[2] = event_word2(trigger_number[read_buffer], 16'(length_q), 16'(pretrigger[read_buffer]));

  assign push_header  = at_header && queue_room;
  assign push_channel = at_channel && queue_room && enabled;
  assign push_flush   = at_finish && queue_room && lane != 2'd0;

  // The word is chosen by the state alone. It only counts when push_count says so, which keeps
  // the room and enable terms off the 64-bit multiplexer.
  assign push_count   = pairs_pop ? pack_next.count : 2'(push_header || push_channel || push_flush);
  assign push_word[0] = at_header  ? header[header_count] :
                        at_channel ? channel_word(channel, channel_flags[read_buffer], 16'(channel_segments),
                                                        32'(channel_words)) :
                        at_finish  ? 64'(gather) :
                                           pack_next.out[0];
  assign push_word[1] = pack_next.out[1];

  // Sequence
  logic       channel_last, finish_done, channel_done;
  logic [3:0] channel_next;

  assign channel_last = channel == 4'd15;
  assign finish_done  = lane == 2'd0 && in_flight == 6'd0;
  assign channel_done = (state == CHANNEL && (!enabled || (queue_room && segments_none)))
                        || (state == FINISH && finish_done);

  always_comb begin
    channel_next = channel;
    if (state == IDLE)                      channel_next = '0;
    else if (state == SUM || channel_done) channel_next = channel + 4'd1;
  end

  // Channel select, one-hot
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) channel_select[c] <= channel_next == 4'(c);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= IDLE;
      read_buffer  <= 1'b0;
      window_taken <= 1'b0;
      issue_pair   <= '0;
      pairs_count  <= '0;
    end else begin
      window_taken <= 1'b0;
      pairs_count <= pairs_count + 4'(in_flight[5]) - 4'(pairs_pop);
      if (issue) issue_pair <= issue_pair + 10'd1;

      state <= state_next;
      case (state)
        IDLE:
          if (window_complete[read_buffer]) window_taken <= 1'b1;
        CHANNEL:
          if (!enabled || (queue_room && segments_none)) begin
            if (channel_last) read_buffer <= !read_buffer;
          end else if (queue_room) begin
            issue_pair <= '0;
          end
        FINISH:
          if (finish_done) begin
            pairs_count <= '0;
            if (channel_last) read_buffer <= !read_buffer;
          end
        default: ;
      endcase
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (window_complete[read_buffer]) state_next = SUM;
      SUM:
        if (channel_last) state_next = TOTAL;
      TOTAL:
        if (settle == 4'd6) state_next = HEADER;
      HEADER:
        if (queue_room && header_done) state_next = PICK;
      PICK:
        state_next = PICK_WAIT;
      PICK_WAIT:
        if (settle == 4'd3) state_next = CHANNEL;
      CHANNEL:
        if (!enabled || (queue_room && segments_none)) begin
          if (channel_last) state_next = IDLE;
          else              state_next = PICK;
        end else if (queue_room) begin
          state_next = SCAN;
        end
      SCAN:
        if (scan_done) state_next = FINISH;
      default:
        if (finish_done) begin
          if (channel_last) state_next = IDLE;
          else              state_next = PICK;
        end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      total        <= 15'd3;
      header_count <= '0;
      queued       <= '0;
      summand      <= '0;
      sum_valid    <= '0;
      mask_q       <= channel_mask[read_buffer];
      length_q     <= window_length[read_buffer];
      flags_q      <= event_flags[read_buffer] | ((channel_mask[read_buffer] != 0) ? channel_flags[read_buffer] : 8'd0);
    end else begin
      if (push_header) header_count <= header_count + 2'd1;
      queued  <= queued + 15'(staged_count);
      sum_valid   <= {sum_valid[2:0], state == SUM};
      sum_channel <= {sum_channel[2:0], channel};
      summand     <= (sum_valid[3] && mask_q[sum_channel[3]]) ? picked.words : 11'd0;
      total       <= total + 15'(summand);
      settle      <= (state == TOTAL || state == PICK_WAIT) ? settle + 4'd1 : 4'd0;
    end
    channel     <= channel_next;
    last_index  <= total - 15'd1;
    pair_count  <= 10'((length_q + 11'd1) >> 1);

    if (state == PICK) enabled <= mask_q[channel];

    if (at_channel) begin
      keep_last <= 1'b0;
      lane      <= '0;
      gather    <= '0;
      take_pair <= '0;
      started   <= '0;
    end else if (pairs_pop) begin
      keep_last <= pack_next.keep_last;
      lane      <= pack_next.lane;
      gather    <= pack_next.gather;
      carrier   <= pack_next.carrier;
      take_pair <= take_pair + 10'd1;
      started   <= started + 11'(pack_mid.start) + 11'(pack_next.start && !pack_mid.start);
    end else if (push_flush) begin
      lane   <= '0;
      gather <= '0;
    end
  end

  assign busy = state != IDLE || staged_count != 2'd0 || queue_count != 4'd0 || event_valid;

endmodule
