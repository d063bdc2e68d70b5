// Hits of one channel, from arming to the hand-over to the merge
//
// An arming sample opens an entry in a 16-slot ring. Entries complete in the order they opened,
// at sample max(a + E, completion of the entry before), so they form runs that complete
// together; a small run queue tells each sample how many entries it completes, and a fault
// completes all of them. Each completion is queued as an event and joined with its energy when
// that reaches the end of the shaper pipeline. A serial divider works out CFD fractions in
// entry order as soon as each search has ended, and a mover pairs completed entries with their
// event and hands them over to the merge one at a time. The hit is read out only in the cycle
// the merge grants it, and the hit register reads zero in every other cycle, so the merge can
// gather all channels with an OR.
module pulse_hits
  import dgtz_pkg::*;
  import pulse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Opening hits, one sample per strobe
  input  logic                 push_stage,
  input  logic                 push_first,
  input  logic                 push_off,
  input  logic                 arm,
  input  logic                 pileup_self,
  input  logic signed [12:0]   restart_distance,
  input  logic [10:0]          energy_delay,
  input  logic signed [12:0]   span_back,
  input  logic [10:0]          search_length,

  // Crossing search and completion, one stage later
  input  logic                 check_stage,
  input  logic                 check_first,
  input  logic                 check_fault,
  input  logic                 cfd_positive,
  input  logic [30:0]          cfd_below,
  input  logic [30:0]          cfd_rise,

  // Time, epoch and sync state of the opening sample in the opening stage, and of the sample
  // before the crossing stage's sample in the crossing stage
  input  logic [47:0]          entry_time,
  input  logic [1:0]           entry_epoch,
  input  logic                 entry_unsynced,

  // Energy of the completing sample, ten stages later
  input  logic                 energy_stage,
  input  logic [15:0]          energy,
  input  logic                 energy_ready,

  output logic                 hit_valid,
  output pulse_hit_t           hit,
  input  logic                 hit_grant,
  input  logic                 hit_take,
  input  logic                 hit_refused,

  output logic [1:0]           count_refused,
  output logic                 idle
);

  typedef struct packed {
    logic [47:0] time_value;
    logic [1:0]  epoch;
    logic        unsynced;
    logic        pileup;
    logic        early;
    logic [10:0] tag;
  } entry_t;

  typedef struct packed {
    logic               found;
    logic               first;
    logic [30:0]        below;
    logic [30:0]        rise;
  } crossing_t;

  // Ring pointers, one bit wider than the slot number: mover, divider, completed, opened
  logic [4:0] head, divide, done, tail;
  logic [4:0] pending;
  logic [3:0] tail_last;


  assign pending = tail - done;

  // Slot memories
  entry_t     entry_memory    [PENDING_DEPTH];
  crossing_t  crossing_memory [PENDING_DEPTH];
  logic [10:0] fraction_memory [PENDING_DEPTH];

  // Runs of entries that complete at one sample
  logic [17:0] run_memory [PENDING_DEPTH];
  logic [4:0]  run_head, run_tail;
  logic [12:0] last_completion;
  logic [4:0]  last_length;

  // Search of the newest entry
  logic               searching;
  logic [10:0]        search_left;
  logic               newest_pileup, newest_early;
  logic [10:0]        newest_tag;
  logic               previous_positive;
  logic [12:0]        now;
  logic [10:0]        arm_count;

  // Opening
  logic        drop, open, open_refused;
  logic [4:0]  tail_open, run_tail_open;
  logic [12:0] energy_sample, completion;
  logic        join_run;

  assign drop          = push_off || (push_stage && push_first);
  assign tail_open     = drop ? done : tail;
  assign run_tail_open = drop ? run_head : run_tail;

  // now only moves in the crossing stage, so its sum with E is formed a cycle ahead
  always_ff @(posedge clk) energy_sample <= (check_stage ? now + 13'd1 : now) + 13'(energy_delay);

  // Every term here but drop comes from registers, so drop, which arrives last, only selects. A
  // dropping sample leaves no entry pending.
  always_comb begin
    logic [12:0] ahead;
    logic        waiting, later, room, free_slot;

    waiting      = !drop && pending != '0;
    ahead        = last_completion - energy_sample;
    later        = !ahead[12] && ahead != '0;
    completion   = (waiting && later) ? last_completion : energy_sample;
    join_run     = waiting && !ahead[12];
    room         = drop || pending < 5'(PENDING_DEPTH);
    free_slot    = drop ? (done - head) < 5'(PENDING_DEPTH) : (tail - head) < 5'(PENDING_DEPTH);
    open         = push_stage && arm && room && free_slot;
    open_refused = push_stage && arm && room && !open;
  end

  // Slot of the newest entry, which the crossing stage rewrites, registered from the next tail
  logic [4:0] tail_next;

  assign tail_next = open ? tail_open + 5'd1 : drop ? done : tail;

  always_ff @(posedge clk) tail_last <= 4'(tail_next - 5'd1);

  // Crossing and completion
  logic               crossing;
  logic               complete, fault_complete;
  logic [4:0]         complete_length;
  logic [17:0]        run_front;
  assign crossing   = check_stage && searching && !(previous_positive && !check_first) && cfd_positive;
  assign run_front  = run_memory[run_head[3:0]];

  always_comb begin
    fault_complete  = check_stage && check_fault && pending != '0;
    complete        = fault_complete
                   || (check_stage && !check_fault && pending != '0 && run_front[17:5] == now);
    complete_length = fault_complete ? pending : run_front[4:0];
  end

  // Slot writes: the opening stage and the crossing stage never fall in one cycle, so the stage
  // alone selects the slot and the late open and crossing only enable the write
  logic [3:0] write_slot;

  assign write_slot = check_stage ? tail_last : tail_open[3:0];

  entry_t    entry_write;
  crossing_t crossing_write;

  always_comb begin
    if (check_stage)
      entry_write = {entry_time, entry_epoch, entry_unsynced, newest_pileup, newest_early, newest_tag};
    else
      entry_write = {entry_time, entry_epoch, entry_unsynced, pileup_self,
                     restart_distance < span_back, arm_count + 11'd1};
  end

  // An opening entry has no crossing yet, and the divider ignores the other values while found is
  // low. A crossing at the first sample after a start has no sample before it, whose time fields
  // then read zero. The mark travels with the fraction and clears them at the hand-over, so the
  // time fields need no multiplexer of their own.
  assign crossing_write = {check_stage, check_stage && check_first, cfd_below, cfd_rise};

  always_ff @(posedge clk) begin
    if (open || crossing) begin
      entry_memory[write_slot]    <= entry_write;
      crossing_memory[write_slot] <= crossing_write;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      if (join_run) run_memory[4'(run_tail_open - 5'd1)] <= {completion, last_length + 5'd1};
      else          run_memory[run_tail_open[3:0]]       <= {completion, 5'd1};
    end
  end

  // Completion events, queued now and given their energy when it arrives. An event holds its
  // length less one, so that it fits 16 bits.
  logic [15:0] event_memory  [PENDING_DEPTH];
  logic [16:0] energy_memory [PENDING_DEPTH];
  logic [4:0]  event_head, event_tail, event_ready_tail;
  logic [9:0]  event_delay;

  always_ff @(posedge clk) begin
    if (complete) event_memory[event_tail[3:0]] <= {4'(complete_length - 5'd1), fault_complete, arm_count};
    if (energy_stage && event_delay[9]) energy_memory[event_ready_tail[3:0]] <= {energy, energy_ready};
  end

  // Divider: fraction = floor(1024 x -lower / (upper - lower)), one bit per cycle. The datapath
  // forms -lower and upper - lower once for both channels of a pair, so they are stored as such.
  logic        divide_busy, divide_ready;
  logic [3:0]  divide_step;
  logic [30:0] remainder, divisor;
  logic [8:0]  quotient;
  logic        divide_write;
  logic [9:0]  divide_result;
  crossing_t   divide_input;
  logic        divide_abort;

  assign divide_input = crossing_memory[divide[3:0]];
  assign divide_ready = !divide_busy && divide != tail && !(searching && divide == tail - 5'd1);
  assign divide_abort = drop && 5'(divide - head) >= 5'(done - head);

  // One subtraction per step; its borrow is the quotient bit
  logic [32:0] trial;
  logic        trial_fits;

  assign trial      = {1'b0, remainder, 1'b0} - {2'b00, divisor};
  assign trial_fits = !trial[32];

  // A trial that fits is below the divisor, so its bit 31 is always clear
  logic unused;
  assign unused = trial[31];

  always_comb begin
    divide_write  = 1'b0;
    divide_result = '0;
    if (divide_ready && !divide_input.found) divide_write = 1'b1;
    if (divide_busy && divide_step == 4'd9) begin
      divide_write  = 1'b1;
      divide_result = {quotient, trial_fits};
    end
  end

  always_ff @(posedge clk) begin
    if (divide_ready) begin
      remainder <= divide_input.below;
      divisor   <= divide_input.rise;
    end else if (divide_busy) begin
      remainder <= trial_fits ? trial[30:0] : {remainder[29:0], 1'b0};
      quotient  <= {quotient[7:0], trial_fits};
    end
    if (divide_write && !divide_abort) fraction_memory[divide[3:0]] <= {divide_input.first, divide_result};
  end

  // Mover
  logic        moving;
  logic [3:0]  move_left;
  logic        move_fault;
  logic [10:0] move_arms;
  logic [15:0] move_energy;
  logic        move_ready;
  logic        offer, emit;
  entry_t      emit_entry;
  logic        emit_first;
  logic [9:0]  emit_fraction;
  logic        emit_pileup;

  // The offer stands until the take, and nothing moves head or divide meanwhile, so the entry
  // at head is still ready when the grant arrives
  assign offer       = moving && !hit_valid && head != divide;
  assign emit        = hit_grant;
  assign emit_entry  = entry_memory[head[3:0]];
  assign {emit_first, emit_fraction} = fraction_memory[head[3:0]];
  assign emit_pileup = emit_entry.pileup || move_arms != emit_entry.tag;

  always_ff @(posedge clk) begin
    if (emit) begin
      hit.time_value <= emit_first ? 48'd0 : emit_entry.time_value;
      hit.epoch      <= emit_first ? 2'd0 : emit_entry.epoch;
      hit.fraction   <= emit_fraction;
      hit.energy     <= move_fault ? 16'd0 : move_energy;
      hit.flags      <= 8'(emit_pileup) << FLAG_PILEUP
                      | 8'(emit_entry.unsynced && !emit_first) << FLAG_UNSYNCED
                      | 8'(move_fault) << FLAG_TRUNCATED
                      | 8'(move_fault || emit_entry.early || !move_ready) << FLAG_CLOCK_LOSS;
    end else begin
      hit <= '0;
    end
    if (!moving && event_head != event_ready_tail) begin
      {move_left, move_fault, move_arms} <= event_memory[event_head[3:0]];
      {move_energy, move_ready}          <= energy_memory[event_head[3:0]];
    end else if (emit) begin
      move_left <= move_left - 4'd1;
    end
  end

  // Pointers and state
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head             <= '0;
      divide           <= '0;
      done             <= '0;
      tail             <= '0;
      run_head         <= '0;
      run_tail         <= '0;
      last_completion  <= '0;
      last_length      <= '0;
      searching        <= 1'b0;
      search_left      <= '0;
      newest_pileup    <= 1'b0;
      newest_early     <= 1'b0;
      newest_tag       <= '0;
      previous_positive <= 1'b0;
      now              <= '0;
      arm_count        <= '0;
      event_head       <= '0;
      event_tail       <= '0;
      event_ready_tail <= '0;
      event_delay      <= '0;
      divide_busy      <= 1'b0;
      divide_step      <= '0;
      moving           <= 1'b0;
      hit_valid        <= 1'b0;
      count_refused    <= '0;
    end else begin
      // Opening stage
      if (drop) begin
        tail      <= done;
        run_tail  <= run_head;
        searching <= 1'b0;
      end
      if (push_stage && arm) begin
        arm_count <= arm_count + 11'd1;
        searching <= 1'b0;
      end
      if (open) begin
        tail          <= tail_open + 5'd1;
        searching     <= 1'b1;
        search_left   <= search_length;
        newest_pileup <= pileup_self;
        newest_early  <= restart_distance < span_back;
        newest_tag    <= arm_count + 11'd1;
        if (join_run) begin
          last_length <= last_length + 5'd1;
          run_tail    <= run_tail_open;
        end else begin
          last_length <= 5'd1;
          run_tail    <= run_tail_open + 5'd1;
        end
        last_completion <= completion;
      end

      // Crossing stage
      if (check_stage) begin
        now          <= now + 13'd1;
        previous_positive <= cfd_positive;
        if (crossing)                searching <= 1'b0;
        else if (search_left == '0)  searching <= 1'b0;
        else                         search_left <= search_left - 11'd1;
        if (fault_complete) begin
          done      <= tail;
          run_head  <= run_tail;
          searching <= 1'b0;
        end else if (complete) begin
          done     <= done + complete_length;
          run_head <= run_head + 5'd1;
        end
      end

      // Events
      event_delay <= {event_delay[8:0], complete};
      if (complete) event_tail <= event_tail + 5'd1;
      if (energy_stage && event_delay[9]) event_ready_tail <= event_ready_tail + 5'd1;

      // Divider
      if (divide_abort) begin
        divide      <= done;
        divide_busy <= 1'b0;
      end else begin
        if (divide_ready && divide_input.found) begin
          divide_busy <= 1'b1;
          divide_step <= '0;
        end else if (divide_busy) begin
          divide_step <= divide_step + 4'd1;
          if (divide_step == 4'd9) divide_busy <= 1'b0;
        end
        if (divide_write) divide <= divide + 5'd1;
      end

      // Mover and hand-over
      if (!moving && event_head != event_ready_tail) begin
        moving     <= 1'b1;
        event_head <= event_head + 5'd1;
      end else if (emit && move_left == '0) begin
        moving <= 1'b0;
      end
      if (emit)          head      <= head + 5'd1;
      if (offer)         hit_valid <= 1'b1;
      else if (hit_take) hit_valid <= 1'b0;

      // Counter increments, added up in the register block
      count_refused <= 2'(open_refused) + 2'(hit_take && hit_refused);
    end
  end

  assign idle = head == tail && !hit_valid;

endmodule
