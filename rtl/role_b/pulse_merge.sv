// Event-list merge of the 16 channels
//
// Each channel hands over its hits in index order, so the merge keeps one queue per channel (64
// hits each, in eight EBRs) and only has to compare the queue heads. An eight-cycle scan over two
// small RAMs of head keys finds the smallest head by the sample_index of its time sample,
// fraction and channel. The smallest head leaves as two words once sample_index has passed its
// index by the hold, or once every hit closed by a capture fault has been handed over. After a
// head leaves, no other is sent until a scan that reads its channel's next head has ended,
// because that one may be the new smallest.
module pulse_merge
  import dgtz_pkg::*;
  import pulse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic [NUM_CHANNELS-1:0]             hit_valid,
  input  pulse_hit_t [NUM_CHANNELS-1:0]       hit,
  input  pulse_charges_t [3:0]                group_charges,
  output logic [NUM_CHANNELS-1:0]             hit_grant,
  output logic [NUM_CHANNELS-1:0]             hit_take,
  output logic [NUM_CHANNELS-1:0]             hit_refused,

  input  logic [47:0]                         sample_index,
  input  logic [47:0]                         timestamp,
  input  logic [1:0]                          timestamp_epoch,
  input  logic                                capture_fault,
  input  logic [NUM_CHANNELS-1:0]             channel_idle,

  output logic [EVENT_BITS-1:0]               event_data,
  output logic                                event_valid,
  output logic                                event_last,
  input  logic                                event_ready,

  output logic [31:0]                         sent_count,
  output logic [10:0]                         held_count,
  output logic                                count_hit,
  output logic [3:0]                          count_hit_channel,
  output logic                                count_pileup,
  output logic [3:0]                          count_pileup_channel,
  output logic                                idle,
  output logic                                full
);

  localparam int HOLD = MERGE_HOLD;

  // Hand-over: round-robin grant, the granted channel's offer, gather, then the queue write. A
  // channel is not asked again until its take has reached it. Every channel reads out its hit
  // only in the cycle after its grant, and drives zero otherwise, so the gather is an OR.
  logic [NUM_CHANNELS-1:0]      grant_b, offer_grant, request;
  logic [3:0]                   pick, grant_index_b, offer_index, grant_index_c, round;
  logic                         pick_any, grant_valid_b, offer_valid, grant_valid_c, offer_full;
  pulse_hit_t                   gathered_c;
  pulse_charges_t               charges_c;
  logic [5:0]                   write_slot_c;
  logic [NUM_CHANNELS-1:0][6:0] queue_count;
  logic                         write, write_full;
  logic [NUM_CHANNELS-1:0]      queue_full;
  logic                         pop;
  logic [3:0]                   pop_index;

  assign request   = hit_valid & ~grant_b & ~offer_grant & ~hit_take;
  assign hit_grant = grant_b;

  // Lowest of four, or 3 when none of the lower three is set
  function automatic logic [1:0] first_of_four(input logic [2:0] lower);
    return lower[0] ? 2'd0 : lower[1] ? 2'd1 : lower[2] ? 2'd2 : 2'd3;
  endfunction

  // Lowest request and whether there is one, in groups of four so that the pick is a shallow tree
  function automatic logic [4:0] first_request(input logic [NUM_CHANNELS-1:0] requests);
    logic [3:0]      group_any;
    logic [3:0][1:0] group_pick;
    logic [1:0]      group;

    for (int g = 0; g < 4; g++) begin
      group_any[g]  = |requests[4 * g +: 4];
      group_pick[g] = first_of_four(requests[4 * g +: 3]);
    end
    group = first_of_four(group_any[2:0]);
    return {|group_any, group, group_pick[group]};
  endfunction

  // Round robin: the first request at or above round, else the first request at all
  logic [NUM_CHANNELS-1:0] request_upper;
  logic [4:0]              pick_upper, pick_lower;

  assign request_upper = request & ({NUM_CHANNELS{1'b1}} << round);
  assign pick_upper    = first_request(request_upper);
  assign pick_lower    = first_request(request);
  assign pick          = pick_upper[4] ? pick_upper[3:0] : pick_lower[3:0];
  assign pick_any      = pick_lower[4];

  // The full flag of the granted queue is looked up in the grant cycle. Only a pop can change it
  // before the write, because a channel is never granted while its last grant is still being
  // written, and a pop only makes room.
  assign write = grant_valid_c && !write_full;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      grant_b       <= '0;
      offer_grant   <= '0;
      grant_valid_b <= 1'b0;
      offer_valid   <= 1'b0;
      grant_valid_c <= 1'b0;
      round         <= '0;
      hit_take      <= '0;
      hit_refused   <= '0;
      offer_full    <= 1'b0;
      write_full    <= 1'b0;
    end else begin
      grant_b       <= pick_any ? NUM_CHANNELS'(1) << pick : '0;
      grant_valid_b <= pick_any;
      offer_grant   <= grant_b;
      offer_valid   <= grant_valid_b;
      grant_valid_c <= offer_valid;
      if (pick_any) round <= pick + 4'd1;
      hit_take      <= offer_grant;
      hit_refused   <= offer_full ? offer_grant : '0;
      offer_full    <= queue_full[grant_index_b] && !(pop && pop_index == grant_index_b);
      write_full    <= offer_full;
    end
  end

  always_ff @(posedge clk) begin
    pulse_hit_t gathered;

    gathered = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) gathered |= hit[c];
    gathered_c    <= gathered;
    charges_c     <= group_charges[0] | group_charges[1] | group_charges[2] | group_charges[3];
    grant_index_b <= pick;
    offer_index   <= grant_index_b;
    grant_index_c <= offer_index;
  end


  // Heads and their fetch
  logic [NUM_CHANNELS-1:0]       head_valid, fetching;
  logic [NUM_CHANNELS-1:0]       fetch_wanted;
  logic [3:0]                    fetch_index, fetch_index_q, fetch_index_data;
  logic                          fetch, fetch_q, fetch_data;

  // Pop of the smallest head
  logic       pop_q, pop_data;
  logic [5:0] chosen_slot;

  // Head slot of each queue in distributed RAM, read by the fetch and by the pop. A pop writes
  // chosen_slot + 1 without reading the RAM again. chosen_slot already holds the popped queue's
  // head slot, because no pop follows another within the settling cycles. The RAM cannot be
  // reset, so it is cleared in the 16 cycles after a reset, long before the first hit can leave
  // a channel.
  logic [5:0] head_slot [NUM_CHANNELS];
  logic [4:0] clear_slot;
  logic       clearing;

  assign clearing = !clear_slot[4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)           clear_slot <= '0;
    else if (clearing) clear_slot <= 5'(plus_one(6'(clear_slot)));
  end

  always_ff @(posedge clk) begin
    if (clearing) head_slot[clear_slot[3:0]] <= '0;
    else if (pop) head_slot[pop_index]       <= plus_one(chosen_slot);
  end

  // Write slot of each queue in distributed RAM as well, cleared with the head slots. It is read
  // in the offer cycle, because the channel granted then was not written since its last grant.
  logic [5:0] write_slot [NUM_CHANNELS];

  always_ff @(posedge clk) begin
    write_slot_c <= write_slot[offer_index];
    if (clearing)   write_slot[clear_slot[3:0]] <= '0;
    else if (write) write_slot[grant_index_c]   <= plus_one(write_slot_c);
  end

  // One fetch at a time: pick a channel, look up its slot, then read in a cycle without a pop
  typedef enum logic [1:0] {FETCH_IDLE, FETCH_SLOT, FETCH_READ} fetch_t;
  fetch_t                  fetch_state;
  logic                    fetch_issue;
  logic [3:0]              fetch_pick;
  logic [5:0]              fetch_slot;
  logic                    fetch_any;
  logic [NUM_CHANNELS-1:0] queue_filled;

  // Lowest channel that wants a fetch
  assign fetch_wanted            = ~head_valid & ~fetching & queue_filled;
  assign {fetch_any, fetch_pick} = first_request(fetch_wanted);

  assign fetch       = fetch_state == FETCH_IDLE && fetch_any;
  assign fetch_issue = fetch_state == FETCH_READ && !pop;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) fetch_state <= FETCH_IDLE;
    else begin
      case (fetch_state)
        FETCH_IDLE: if (fetch_any) fetch_state <= FETCH_SLOT;
        FETCH_SLOT: fetch_state <= FETCH_READ;
        default:    if (!pop) fetch_state <= FETCH_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) fetch_index <= fetch_pick;
    if (fetch_state == FETCH_SLOT) fetch_slot <= head_slot[fetch_index];
  end

  // Index and time of a granted hit. The index is the latest one with the hit's low bits, taken
  // against sample_index a cycle late, which every hit's time sample precedes. The time is the
  // index less the long start, the start of the latest epoch that ran for 8,192 samples, unless
  // a sync-in came between that start and the hit; the hit's epoch is then younger than 8,192
  // samples and its time is its low bits.
  logic [47:0] index_before, time_before, long_start, next_start;
  logic [1:0]  epoch_before;
  logic        long_valid, next_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      index_before <= '0;
      time_before  <= '0;
      epoch_before <= '0;
      long_start   <= '0;
      next_start   <= '0;
      long_valid   <= 1'b0;
      next_valid   <= 1'b0;
    end else begin
      logic long_now, sync_now;

      long_now = time_before == 48'd8192;
      sync_now = timestamp_epoch != epoch_before;
      index_before <= sample_index;
      time_before  <= timestamp;
      epoch_before <= timestamp_epoch;
      // long_valid is held by its own feedback rather than loaded with a constant, because the
      // packer's constant driver would follow a flop that loads one into the role
      if (long_now) long_start <= index_before - 48'd8192;
      long_valid <= long_valid || long_now;
      if (sync_now && (long_now || !next_valid)) next_start <= sample_index;
      if (long_now)      next_valid <= sync_now;
      else if (sync_now) next_valid <= 1'b1;
    end
  end

  // The index is rebuilt in the cycle after the gather and the time in the next, and the hit is
  // written into the hit memory then, which is still a cycle before a fetch can read it
  logic        write_d, write_e;
  logic [3:0]  write_channel_d, write_channel_e;
  logic [5:0]  write_slot_d, write_slot_e;
  logic [47:0] index_d;
  logic [LOW_BITS-1:0] time_low_d;
  logic [1:0]  epoch_d;
  logic [73:0] rest_d;
  logic [171:0] write_word_e;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_d <= 1'b0;
      write_e <= 1'b0;
    end else begin
      write_d <= write;
      write_e <= write_d;
    end
  end

  always_ff @(posedge clk) begin
    logic borrow, long_epoch;

    borrow          = gathered_c.index_low > index_before[LOW_BITS-1:0];
    index_d         <= {index_before[47:LOW_BITS] - (48-LOW_BITS)'(borrow), gathered_c.index_low};
    time_low_d      <= gathered_c.time_low;
    epoch_d         <= gathered_c.epoch;
    rest_d          <= {gathered_c.fraction, gathered_c.energy, gathered_c.flags, charges_c};
    write_channel_d <= grant_index_c;
    write_slot_d    <= write_slot_c;

    // A next start at or before the index, modulo 2^48, ends the long start's epoch before it
    long_epoch      = long_valid && !(next_valid && !1'((index_d - next_start) >> 47));
    write_word_e    <= {index_d, long_epoch ? index_d - long_start : 48'(time_low_d), epoch_d, rest_d};
    write_channel_e <= write_channel_d;
    write_slot_e    <= write_slot_d;
  end

  // Hit memory: index, time, epoch, fraction, energy, flags, long and short charges. A read that is used never meets a
  // write on the same word, because a queue's head and write slots differ while it holds a hit
  // and is not full, so synthesis adds no collision logic.
  (* no_rw_check *)
  logic [171:0] hit_memory [NUM_CHANNELS * MERGE_DEPTH];
  logic [171:0] memory_read;
  logic [123:0] memory_data;
  logic [9:0]  read_address;

  assign read_address = pop ? {pop_index, chosen_slot} : {fetch_index, fetch_slot};

  always_ff @(posedge clk) begin
    if (write_e) hit_memory[{write_channel_e, write_slot_e}] <= write_word_e;
    memory_read <= hit_memory[read_address];
  end

  // The memory's read data is registered once more before it crosses the merge, all but the
  // index, which only the head keys take
  always_ff @(posedge clk) memory_data <= memory_read[123:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_count <= '0;
      queue_filled <= '0;
      queue_full   <= '0;
      head_valid  <= '0;
      fetching    <= '0;
      fetch_q     <= 1'b0;
      fetch_data  <= 1'b0;
      pop_q       <= 1'b0;
      pop_data    <= 1'b0;
    end else begin
      fetch_q    <= fetch_issue;
      fetch_data <= fetch_q;
      pop_q      <= pop;
      pop_data   <= pop_q;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        logic written, popped;

        written = write && grant_index_c == 4'(c);
        popped  = pop && pop_index == 4'(c);
        if (popped) head_valid[c] <= 1'b0;
        // One adder counts up or down. The write, which comes from registers, chooses the
        // direction, and the late pop only enables.
        if (written != popped) queue_count[c] <= queue_count[c] + (written ? 7'd1 : 7'h7F);
        if (written && !popped) begin
          queue_filled[c] <= 1'b1;
          queue_full[c]   <= queue_count[c] == 7'(MERGE_DEPTH - 1);
        end else if (popped && !written) begin
          queue_filled[c] <= queue_count[c] != 7'd1;
          queue_full[c]   <= 1'b0;
        end
        if (fetch && fetch_pick == 4'(c)) fetching[c] <= 1'b1;
        if (fetch_data && fetch_index_data == 4'(c)) begin
          fetching[c]   <= 1'b0;
          head_valid[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) fetch_index_q <= fetch_index;
    fetch_index_data <= fetch_index_q;
  end

  // Head keys in two block RAMs, channels 0 to 7 and 8 to 15: index and fraction. A key is
  // written from the hit memory's read port, a cycle before its head_valid rises, because the
  // scan reads the RAMs at the edge that starts its cycle. So a head read with its valid bit set
  // never meets its own write, and a read that does meet a write belongs to a head not yet valid.
  logic [57:0] head_key;
  (* syn_ramstyle = "block_ram", no_rw_check *)
  logic [57:0] head_lower [8];
  (* syn_ramstyle = "block_ram", no_rw_check *)
  logic [57:0] head_upper [8];

  assign head_key = {memory_read[171:124], memory_read[73:64]};

  always_ff @(posedge clk) begin
    if (fetch_q && !fetch_index_q[3]) head_lower[fetch_index_q[2:0]] <= head_key;
    if (fetch_q && fetch_index_q[3])  head_upper[fetch_index_q[2:0]] <= head_key;
  end

  // Scan of the heads: each cycle one head from each RAM, kept if smaller than the best so far.
  // A scan takes eight cycles, and after a pop the next one starts one past the popped channel,
  // so that channel is read last, when its next head has been fetched.
  typedef struct packed {
    logic        valid;
    logic        unknown;
    logic [47:0] index;
    logic [9:0]  fraction;
    logic [3:0]  channel;
  } node_t;

  // Ties cannot occur, because the channel is part of the key. The top bit of the difference
  // of two keys orders them modulo 2^48 in the index, for indices within 2^47 of each other.
  function automatic node_t smaller(input node_t first, input node_t second);
    node_t chosen;

    if (!second.valid
        || (first.valid && 1'(({first.index, first.fraction, first.channel}
                               - {second.index, second.fraction, second.channel}) >> 61)))
      chosen = first;
    else
      chosen = second;
    chosen.unknown = first.unknown || second.unknown;
    return chosen;
  endfunction

  // A queue with hits but no fetched head makes the scan's result unknown
  function automatic node_t candidate(input logic [57:0] key, input logic [3:0] channel, input logic valid,
                                      input logic filled);
    return {valid, !valid && filled, key, channel};
  endfunction

  logic [2:0]  scan_position, scan_next, scan_step;
  logic [57:0] lower_read, upper_read;
  node_t       lower_candidate, upper_candidate, lower_best, upper_best, root;
  logic        candidate_first, candidate_last, scan_done;

  assign scan_next = pop ? pop_index[2:0] + 3'd1 : scan_position + 3'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan_position   <= '0;
      scan_step       <= '0;
      candidate_first <= 1'b0;
      candidate_last  <= 1'b0;
      scan_done       <= 1'b0;
    end else begin
      scan_position   <= scan_next;
      scan_step       <= pop ? 3'd0 : scan_step + 3'd1;
      candidate_first <= !pop && scan_step == 3'd0;
      candidate_last  <= !pop && scan_step == 3'd7;
      scan_done       <= candidate_last;
    end
  end

  // The RAMs read at the next position, so their data belongs to scan_position, as the valid and
  // filled flags do. In the first cycle after a reset they do not, but no head is valid then.
  always_ff @(posedge clk) begin
    lower_read <= head_lower[scan_next];
    upper_read <= head_upper[scan_next];
  end

  always_ff @(posedge clk) begin
    lower_candidate <= candidate(lower_read, {1'b0, scan_position},
                                 head_valid[{1'b0, scan_position}], queue_filled[{1'b0, scan_position}]);
    upper_candidate <= candidate(upper_read, {1'b1, scan_position},
                                 head_valid[{1'b1, scan_position}], queue_filled[{1'b1, scan_position}]);
    lower_best <= candidate_first ? lower_candidate : smaller(lower_best, lower_candidate);
    upper_best <= candidate_first ? upper_candidate : smaller(upper_best, upper_candidate);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)            root <= '0;
    else if (scan_done) root <= smaller(lower_best, upper_best);
  end

  // Capture fault. The hold stops counting at the fault, because the hits that it closes may take
  // longer than the hand-over limit to arrive. Once the fault has lasted 16 samples, no channel
  // holds or offers a hit and nothing is on its way into a queue, every hit is here, and after
  // 32 more cycles every scan has read the queues as they stay, so every held hit may leave.
  logic [47:0] hold_index;
  logic [5:0]  fault_wait, drain_wait;
  logic        drained, flush;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hold_index <= '0;
      fault_wait <= '0;
      drain_wait <= '0;
      drained    <= 1'b0;
      flush      <= 1'b0;
    end else begin
      if (!capture_fault) hold_index <= index_before;
      if (!capture_fault)      fault_wait <= '0;
      else if (!fault_wait[5]) fault_wait <= plus_one(fault_wait);
      drained <= fault_wait[5] && &channel_idle && hit_valid == '0 && grant_b == '0 && offer_grant == '0
              && !grant_valid_c && !write_d && !write_e;
      if (!drained)            drain_wait <= '0;
      else if (!drain_wait[5]) drain_wait <= plus_one(drain_wait);
      flush <= drain_wait[5];
    end
  end

  // Release, decided a cycle after the root so that the decision, the slot select and the
  // memory address do not share one cycle
  logic [47:0] hold_limit;
  logic [3:0]  settle;
  node_t       chosen;
  logic        releasable;

  // A hit is due when it lies at or before the hold limit modulo 2^48
  always_ff @(posedge clk) begin
    hold_limit  <= hold_index - 48'(HOLD);
    chosen      <= root;
    chosen_slot <= head_slot[root.channel];
    releasable  <= root.valid && !root.unknown && (flush || !1'((hold_limit - root.index) >> 47));
  end

  typedef enum logic [1:0] {OUT_IDLE, OUT_WAIT, OUT_FIRST, OUT_SECOND} out_t;
  out_t        out_state;
  logic [63:0] second_word;

  // The flags and key of the chosen head are already folded into releasable
  logic unused;
  assign unused = ^{chosen.valid, chosen.unknown, chosen.index, chosen.fraction};

  assign pop_index = chosen.channel;
  assign pop       = out_state == OUT_IDLE && settle == '0 && releasable;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle      <= '0;
      out_state   <= OUT_IDLE;
      event_valid <= 1'b0;
      event_last  <= 1'b0;
      sent_count  <= '0;
      held_count  <= '0;
    end else begin
      // Hits taken into the queues and not yet sent in full, for the count of reset losses
      if (write != (out_state == OUT_SECOND && event_ready))
        held_count <= held_count + (write ? 11'd1 : 11'h7FF);
      // No pop until the root comes from a scan that started after the last pop
      if (pop)                settle <= 4'd11;
      else if (settle != '0)  settle <= settle - 4'd1;
      case (out_state)
        // Word 0 waits until word 1 has been read into its register
        OUT_IDLE:
          if (pop) out_state <= OUT_WAIT;
        OUT_WAIT:
          if (pop_data) begin
            out_state   <= OUT_FIRST;
            event_valid <= 1'b1;
            event_last  <= 1'b0;
          end
        OUT_FIRST:
          if (event_ready) begin
            out_state  <= OUT_SECOND;
            event_last <= 1'b1;
          end
        default:
          if (event_ready) begin
            out_state   <= OUT_IDLE;
            event_valid <= 1'b0;
            event_last  <= 1'b0;
            sent_count  <= sent_count + 32'd1;
          end
      endcase
    end
  end

  // Both words come from the hit memory two cycles after the pop
  logic [3:0] pop_channel;

  always_ff @(posedge clk) begin
    if (pop) pop_channel <= pop_index;
    if (pop_data)
      event_data <= hit_word0(memory_data[123:76], memory_data[75:74], memory_data[73:64], pop_channel);
    else if (out_state == OUT_FIRST && event_ready)
      event_data <= second_word;
    if (pop_data) second_word <= hit_word1(memory_data[63:48], memory_data[47:40], memory_data[39:20], memory_data[19:0]);
  end

  // Every granted hit is counted for its channel in its grant cycle, and its pile-up mark in the
  // offer cycle, whether its queue takes it or not. These are the cycles in which the channel
  // itself would have counted them, so counter reads lag as before.
  logic offer_pileup;

  always_comb begin
    offer_pileup = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) offer_pileup |= hit[c].flags[FLAG_PILEUP];
  end

  assign count_hit            = grant_valid_b;
  assign count_hit_channel    = grant_index_b;
  assign count_pileup         = offer_valid && offer_pileup;
  assign count_pileup_channel = offer_index;

  // Idle once nothing is queued, in flight or on the stream
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      idle <= 1'b0;
      full <= 1'b0;
    end else begin
      idle <= hit_valid == '0 && grant_b == '0 && offer_grant == '0 && !grant_valid_c
           && queue_filled == '0 && out_state == OUT_IDLE;
      full <= |queue_full;
    end
  end

endmodule
