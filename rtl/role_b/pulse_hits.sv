// Hits of a pair of channels, from arming to the hand-over to the merge
//
// An arming sample opens an entry in its channel's 16-slot ring. Each entry takes its energy at
// its energy sample a + E and ends its long gate at t + Ll, where t is its time sample, and both
// come in entry order, so each is a pointer over the ring. An entry completes once its energy is
// taken and its long gate has ended, which is also in entry order and at one sample at most per
// channel, except that a fault completes all of them. Each completion is queued as an event with
// the arming count of its sample. Per channel, a serial
// divider works out CFD fractions in entry order as soon as each search has ended, and a mover
// pairs completed entries with their event and hands them over to the merge one at a time,
// reading a hit out only in the cycle the merge grants it, so the merge can gather all channels
// with an OR. The opening stage holds one channel of the pair in every cycle and the crossing
// stage the other, so one copy of each serves both, and their state passes from one to the other
// in every cycle. The gate sums themselves are formed beside the datapath (pulse_charge).
module pulse_hits
  import dgtz_pkg::*;
  import pulse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Opening hits, the channel in stage 5
  input  logic                 push_stage,
  input  logic                 push_channel,
  input  logic                 push_first,
  input  logic                 push_off,
  input  logic                 arm,
  input  logic                 pileup_self,
  input  logic                 gate_pileup_open,
  input  logic [1:0][12:0]     restart_distance,
  input  logic signed [12:0]   span_back,
  input  logic [10:0]          search_length,
  input  logic [4:0]           pre_gate_open,

  // Crossing search and completion, the other channel, in stage 6
  input  logic                 check_stage,
  input  logic                 check_first,
  input  logic                 check_fault,
  input  logic [10:0]          energy_delay,
  input  logic                 cfd_positive,
  input  logic [30:0]          cfd_below,
  input  logic [30:0]          cfd_rise,
  input  logic                 gate_pileup_cross,
  input  logic [4:0]           pre_gate_cross,
  input  logic [7:0]           long_gate,
  input  logic                 long_one,

  // Time, epoch and sync state of each channel: of the opening sample in its opening stage, and
  // of the sample before the crossing stage's sample in its crossing stage
  input  logic [1:0][TIME_LOW_BITS-1:0] entry_time,
  input  logic [1:0][1:0]      entry_epoch,
  input  logic [1:0]           entry_unsynced,

  // Energy of the sample in stage 16, ten stages after its crossing stage
  input  logic [1:0]           energy_stage,
  input  logic [15:0]          energy,
  input  logic                 energy_ready,

  // Long gate ends and the ring state that the gate sums follow. The prediction comes back a
  // cycle after its read, in the channel's crossing stage.
  output logic [3:0]           long_read_slot,
  output logic [GATE_TIME-1:0] long_target,
  input  logic [1:0]           long_due,
  output logic                 long_fire,
  output logic [3:0]           long_fire_slot,
  output logic [4:0]           ring_tail_open,
  output logic [4:0]           ring_done_open,
  output logic [SHORT_TIME-1:0] ring_now_open,
  output logic [4:0]           ring_tail_check,
  output logic [4:0]           ring_newest,
  output logic                 ring_opened,
  output logic                 ring_searching,
  output logic                 ring_positive,
  output logic [GATE_TIME-1:0] ring_now_check,
  output logic [1:0][3:0]      move_slot,
  output logic [1:0]           move_fault_out,

  output logic [1:0]           hit_valid,
  output pulse_hit_t [1:0]     hit,
  input  logic [1:0]           hit_grant,
  input  logic [1:0]           hit_take,
  input  logic [1:0]           hit_refused,

  output logic [1:0][1:0]      count_refused,
  output logic [1:0]           idle
);

  // Time fields and gate marks of an entry, which the crossing rewrites, and the marks of its
  // opening
  typedef struct packed {
    logic [TIME_LOW_BITS-1:0] low;
    logic [1:0]  epoch;
    logic        unsynced;
    logic        gate_pileup;
    logic        gate_early;
  } entry_t;

  typedef struct packed {
    logic        pileup;
    logic        early;
  } mark_t;

  typedef struct packed {
    logic               found;
    logic [30:0]        below;
    logic [30:0]        rise;
  } crossing_t;

  // Opening and crossing state of one channel. Ring pointers are one bit wider than the slot
  // number: mover, completed, energy taken, long gate ended, opened. The armed flag records an
  // arming since the newest entry opened that opened no entry of its own. The fire flag carries a
  // long gate end to the sums in the next opening stage.
  typedef struct packed {
    logic [4:0]  head;
    logic [4:0]  done;
    logic [4:0]  taken;
    logic [4:0]  long_end;
    logic [4:0]  tail;
    logic        searching;
    logic [10:0] search_left;
    logic        previous_positive;
    logic [10:0] now;
    logic        armed;
    logic        opened_now;
    logic        long_live;
    logic        long_fire;
    logic [3:0]  long_slot;
  } state_t;

  // The channel in the opening stage finds its state in opening, the other one in checking. Each
  // stage's result goes to the other register, where the same channel is in the next cycle, so
  // neither stage selects by channel. This needs the strobe in every second cycle, as the
  // datapath's rotating loop registers do.
  state_t opening, checking, opened, checked;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      opening  <= '0;
      checking <= '0;
    end else begin
      opening  <= checked;
      checking <= opened;
    end
  end

  // Ring pointer distance as plain logic, like the compares and counts below (less_than,
  // increment), because the packer adds four LUT sites to every carry chain
  function automatic logic [4:0] distance(input logic [4:0] later, input logic [4:0] earlier);
    logic [4:0] result;
    logic       borrow;

    borrow = 1'b0;
    for (int i = 0; i < 5; i++) begin
      result[i] = later[i] ^ earlier[i] ^ borrow;
      borrow    = (!later[i] && (earlier[i] || borrow)) || (earlier[i] && borrow);
    end
    return result;
  endfunction

  // Opening
  logic               drop, open, open_refused, early, gate_early_open;
  logic [4:0]         tail_open;
  logic [10:0]        energy_sample;
  logic signed [12:0] push_distance;

  assign push_distance   = restart_distance[push_channel];
  assign early           = less_than(push_distance ^ 13'h1000, span_back ^ 13'h1000);
  assign gate_early_open = push_distance[12] || less_than(13'(push_distance[11:0]), 13'(pre_gate_open));
  assign drop            = push_off || (push_stage && push_first);
  assign tail_open       = drop ? opening.done : opening.tail;

  // now only moves in the crossing stage, so its sums with E and Ll are formed there, a cycle
  // before the same channel's opening stage
  always_ff @(posedge clk) begin
    logic [10:0] now_next;

    now_next      = check_stage ? 11'(increment(13'(checking.now))) : checking.now;
    energy_sample <= now_next + energy_delay;
    long_target   <= GATE_TIME'(now_next) - GATE_TIME'(long_gate);
  end

  // Every term here but drop comes from registers, so drop, which arrives last, only selects. A
  // dropping sample leaves no entry pending. These tests stay subtractions, because as plain
  // logic they put two more LUT levels in front of open.
  always_comb begin
    logic [4:0]  pending;
    logic        room, free_slot;

    pending      = opening.tail - opening.done;
    room         = drop || pending < 5'(PENDING_DEPTH);
    free_slot    = drop ? (opening.done - opening.head) < 5'(PENDING_DEPTH)
                        : (opening.tail - opening.head) < 5'(PENDING_DEPTH);
    open         = push_stage && arm && room && free_slot;
    open_refused = push_stage && arm && room && !open;
  end

  // The mover's slot advances on the side where its channel is when the merge takes a hit. The
  // long gate pointer is live when its entry existed before this sample, so that the prediction
  // read is not of the slot being opened.
  always_comb begin
    opened            = opening;
    opened.head       = hit_grant[push_channel] ? 5'(increment(13'(opening.head))) : opening.head;
    opened.opened_now = open;
    opened.long_live  = !drop && opening.long_end != opening.tail;
    if (drop) begin
      opened.tail      = opening.done;
      opened.taken     = opening.done;
      opened.long_end  = opening.done;
      opened.searching = 1'b0;
      opened.armed     = 1'b0;
    end
    if (push_stage && arm) begin
      opened.armed     = 1'b1;
      opened.searching = 1'b0;
    end
    if (open) begin
      opened.tail        = 5'(increment(13'(tail_open)));
      opened.searching   = 1'b1;
      opened.search_left = search_length;
      opened.armed       = 1'b0;
    end
  end

  assign long_read_slot = opening.long_end[3:0];
  assign long_fire      = opening.long_fire;
  assign long_fire_slot = opening.long_slot;
  assign ring_tail_open = opening.tail;
  assign ring_done_open = opening.done;
  assign ring_now_open  = SHORT_TIME'(opening.now);

  // Newest entry, which the crossing stage rewrites a cycle later. It and the pointer compares
  // below are formed from the registers of the opening stage, and the late open and drop only
  // choose among them.
  logic [4:0] newest;

  logic [4:0] done_before, tail_before;

  assign done_before = 5'(decrement(13'(opening.done)));
  assign tail_before = 5'(decrement(13'(opening.tail)));

  always_ff @(posedge clk) newest <= open ? tail_open : drop ? done_before : tail_before;

  // Energy samples, one per entry, both channels in one memory. The next one due lies at most
  // 2,047 samples ahead, so eleven bits of it tell its sample apart.
  logic [10:0] energy_sample_memory [2 * PENDING_DEPTH];

  always_ff @(posedge clk) begin
    if (open) energy_sample_memory[{push_channel, tail_open[3:0]}] <= energy_sample;
  end

  // The next energy sample is looked up in the opening stage, a cycle before its channel's
  // crossing stage, and a lookup of an empty queue is ignored. With E = 0 the entry being opened
  // is due at once, before the memory holds its sample, so the opening flags it directly. All
  // earlier entries have been taken by then, since a running channel's E does not change.
  logic [10:0] front_sample;
  logic        front_due, opened_due;

  assign front_sample = energy_sample_memory[{push_channel, opening.taken[3:0]}];
  assign opened_due   = open && energy_sample == opening.now && (drop || opening.taken == opening.tail);

  always_ff @(posedge clk) front_due <= !drop && opening.taken != opening.tail && front_sample == opening.now || opened_due;

  // Pointer compares for the crossing stage, a stage early: whether the long gate pointer is at
  // the newest entry or past it, and whether the completion pointer lags the others
  logic long_near, taken_ahead, long_ahead, done_at_newest;

  always_ff @(posedge clk) begin
    long_near      <= drop || opening.long_end == opening.tail || (!open && opening.long_end == tail_before);
    taken_ahead    <= !drop && opening.taken != opening.done;
    long_ahead     <= !drop && opening.long_end != opening.done;
    done_at_newest <= open ? drop || opening.done == opening.tail : !drop && opening.done == tail_before;
  end

  // Crossing, gate ends and completion
  logic        crossing, complete, complete_normal, fault_complete, take;
  logic        long_hit, long_back;
  logic [4:0]  check_pending, complete_length, long_first, long_after;
  logic        gate_early_cross;
  logic signed [12:0] check_distance;

  always_ff @(posedge clk) check_distance <= push_distance;

  assign gate_early_cross = check_distance[12] || !less_than(13'(pre_gate_cross), 13'(check_distance[11:0]));
  assign check_pending    = checking.tail - checking.done;
  assign crossing         = check_stage && checking.searching && !(checking.previous_positive && !check_first)
                         && cfd_positive;

  // A crossing moves the newest entry's time to the sample before, so its gate ends move to
  // t + L, which is this sample when L is 1 and later otherwise. A pointer that had already passed
  // the entry with the arming sample as its time goes back to it. Otherwise the prediction holds.
  always_comb begin
    logic long_passed, taken_passed;

    long_back  = crossing && checking.long_end == checking.tail;
    long_first = long_back ? newest : checking.long_end;
    long_after = long_back ? checking.tail : 5'(increment(13'(checking.long_end)));
    if (crossing && long_near)  long_hit = long_one;
    else                        long_hit = check_stage && checking.long_live && long_due[!push_channel];

    take         = check_stage && !check_fault && checking.taken != checking.tail && front_due;
    taken_passed = taken_ahead || take;
    if (crossing && long_near) long_passed = !done_at_newest || long_one;
    else                       long_passed = long_ahead || long_hit;

    fault_complete  = check_stage && check_fault && checking.tail != checking.done;
    complete_normal = check_stage && !check_fault && taken_passed && long_passed;
    complete        = fault_complete || complete_normal;
    complete_length = fault_complete ? check_pending : 5'd1;
  end

  always_comb begin
    checked            = checking;
    checked.head       = hit_grant[!push_channel] ? 5'(increment(13'(checking.head))) : checking.head;
    checked.long_fire  = long_hit;
    checked.long_slot  = long_first[3:0];
    if (check_stage) begin
      checked.now               = 11'(increment(13'(checking.now)));
      checked.previous_positive = cfd_positive;
      if (crossing)                        checked.searching   = 1'b0;
      else if (checking.search_left == '0) checked.searching   = 1'b0;
      else                                 checked.search_left = 11'(decrement(13'(checking.search_left)));
      checked.long_end  = long_hit ? long_after : long_first;
      checked.taken     = take ? 5'(increment(13'(checking.taken))) : checking.taken;
      checked.done      = complete_normal ? 5'(increment(13'(checking.done))) : checking.done;
      if (fault_complete) begin
        checked.done      = checking.tail;
        checked.taken     = checking.tail;
        checked.long_end  = checking.tail;
        checked.searching = 1'b0;
      end
    end
  end

  // Ring state for the gate sums, which follow the newest entry's time and keep the short gate's
  // pointer themselves, from registers only
  assign ring_tail_check = checking.tail;
  assign ring_newest     = newest;
  assign ring_opened     = checking.opened_now;
  assign ring_searching  = checking.searching;
  assign ring_positive   = checking.previous_positive;
  assign ring_now_check  = GATE_TIME'(checking.now);

  // Completions wait ten stages, so that their entry's charges have been written, and energy
  // takes ten stages for the energy of their sample. Both delays hold both channels, which
  // alternate in the crossing stage.
  logic [9:0]      event_delay, take_delay;
  logic [9:0][3:0] take_slot_delay;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      event_delay <= '0;
      take_delay  <= '0;
    end else begin
      event_delay <= {event_delay[8:0], complete};
      take_delay  <= {take_delay[8:0], take};
    end
  end

  always_ff @(posedge clk) take_slot_delay <= {take_slot_delay[8:0], checking.taken[3:0]};

  // Divider, mover and hand-over of each channel
  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic       own_opening, own_searching, own_valid;
    logic [4:0] own_tail, own_head;
    logic [1:0] own_refused;
    pulse_hit_t own_hit;

    assign own_opening = push_channel == 1'(c);

    // Copies of the channel's tail, head and search flag for its divider and mover, which would
    // otherwise select them from the rotating state by push_channel. The copies follow that
    // state's next value on the channel's side, and the head moves with the grants alone.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        own_tail      <= '0;
        own_head      <= '0;
        own_searching <= 1'b0;
      end else begin
        if (own_opening) own_tail <= opened.tail;
        if (hit_grant[c]) own_head <= 5'(increment(13'(own_head)));
        own_searching <= own_opening ? opened.searching : checked.searching;
      end
    end

    // Slot memories
    entry_t      entry_memory    [PENDING_DEPTH];
    mark_t       mark_memory     [PENDING_DEPTH];
    crossing_t   crossing_memory [PENDING_DEPTH];
    logic [9:0]  fraction_memory [PENDING_DEPTH];

    // Slot writes: the opening and crossing stages of one channel never fall in one cycle, so the
    // stage alone selects the slot and the late open and crossing only enable the write
    logic [3:0] write_slot;
    entry_t     entry_write;
    crossing_t  crossing_write;

    assign write_slot = own_opening ? tail_open[3:0] : newest[3:0];

    assign entry_write = own_opening ? {entry_time[c], entry_epoch[c], entry_unsynced[c], gate_pileup_open, gate_early_open}
                                     : {entry_time[c], entry_epoch[c], entry_unsynced[c], gate_pileup_cross, gate_early_cross};

    // An opening entry has no crossing yet, and the divider ignores the other values while found
    // is low
    assign crossing_write = {!own_opening, cfd_below, cfd_rise};

    always_ff @(posedge clk) begin
      if (own_opening ? open : crossing) begin
        entry_memory[write_slot]    <= entry_write;
        crossing_memory[write_slot] <= crossing_write;
      end
    end

    always_ff @(posedge clk) begin
      if (own_opening && open) begin
        mark_memory[tail_open[3:0]] <= {pileup_self, early};
      end
    end

    // Completion events, each with its length less one, and the energy of each entry, taken at
    // its energy sample. Every arming marks the entries still waiting, and entries open in
    // arming order, so an entry that completes is marked exactly when a newer entry exists or
    // the armed flag is set. An event therefore keeps the newest slot and that flag, which serve
    // every entry it completes.
    logic [9:0]  event_memory  [PENDING_DEPTH];
    logic [16:0] energy_memory [PENDING_DEPTH];
    logic [4:0]  event_head, event_tail, event_ready_tail;
    logic        own_complete, own_event, own_energy;

    assign own_complete = complete && !own_opening;
    assign own_event    = energy_stage[c] && event_delay[9];
    assign own_energy   = energy_stage[c] && take_delay[9];

    always_ff @(posedge clk) begin
      if (own_complete) event_memory[event_tail[3:0]] <= {4'(complete_length - 5'd1), fault_complete, newest[3:0], checking.armed};
      if (own_energy)   energy_memory[take_slot_delay[9]] <= {energy, energy_ready};
    end

    // Divider: fraction = floor(1024 x -lower / (upper - lower)), one bit per cycle. The datapath
    // forms -lower and upper - lower once for both channels of a pair, so they are stored as such.
    // The slot after the divider's is kept in a register of its own, so that the start decision
    // only compares.
    logic [4:0]  divide, divide_next;
    logic        divide_busy, divide_ready;
    logic [3:0]  divide_step;
    logic [30:0] remainder, divisor;
    logic [8:0]  quotient;
    logic        divide_write;
    logic [9:0]  divide_result;
    crossing_t   divide_input;
    logic        divide_abort;

    assign divide_input = crossing_memory[divide[3:0]];
    assign divide_ready = !divide_busy && divide != own_tail && !(own_searching && divide_next == own_tail);
    assign divide_abort = drop && own_opening
                       && !less_than(13'(distance(divide, opening.head)), 13'(distance(opening.done, opening.head)));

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

    // The fraction is written a cycle after its decision, from registers, because the divider and
    // the memory can sit far apart. The mover reads it no sooner than two cycles after divide
    // moves on.
    logic       fraction_write;
    logic [3:0] fraction_slot;
    logic [9:0] fraction_value;

    always_ff @(posedge clk) begin
      if (divide_ready) begin
        remainder <= divide_input.below;
        divisor   <= divide_input.rise;
      end else if (divide_busy) begin
        remainder <= trial_fits ? trial[30:0] : {remainder[29:0], 1'b0};
        quotient  <= {quotient[7:0], trial_fits};
      end
      fraction_slot  <= divide[3:0];
      fraction_value <= divide_result;
      if (fraction_write) fraction_memory[fraction_slot] <= fraction_value;
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) fraction_write <= 1'b0;
      else     fraction_write <= divide_write && !divide_abort;
    end

    // Mover
    logic        moving;
    logic [3:0]  move_left;
    logic        move_fault;
    logic [3:0]  move_newest;
    logic        move_armed;
    logic        offer, emit;
    entry_t      emit_entry;
    mark_t       emit_mark;
    logic [9:0]  emit_fraction;
    logic [15:0] emit_energy;
    logic        emit_ready, emit_pileup;

    // The offer stands until the take, and nothing moves head or divide meanwhile, so the entry
    // at head is still ready when the grant arrives
    assign offer         = moving && !own_valid && own_head != divide;
    assign emit          = hit_grant[c];
    assign emit_entry    = entry_memory[own_head[3:0]];
    assign emit_mark     = mark_memory[own_head[3:0]];
    assign emit_fraction = fraction_memory[own_head[3:0]];
    assign {emit_energy, emit_ready} = energy_memory[own_head[3:0]];
    assign emit_pileup   = emit_mark.pileup || emit_entry.gate_pileup || move_armed || own_head[3:0] != move_newest;

    always_ff @(posedge clk) begin
      if (emit) begin
        {own_hit.index_low, own_hit.time_low} <= emit_entry.low;
        own_hit.epoch      <= emit_entry.epoch;
        own_hit.fraction   <= emit_fraction;
        own_hit.energy     <= move_fault ? 16'd0 : emit_energy;
        own_hit.flags      <= 8'(emit_pileup) << FLAG_PILEUP
                            | 8'(emit_entry.unsynced) << FLAG_UNSYNCED
                            | 8'(move_fault) << FLAG_TRUNCATED
                            | 8'(move_fault || emit_mark.early || emit_entry.gate_early || !emit_ready)
                              << FLAG_CLOCK_LOSS;
      end else begin
        own_hit <= '0;
      end
      if (!moving && event_head != event_ready_tail) begin
        {move_left, move_fault, move_newest, move_armed} <= event_memory[event_head[3:0]];
      end else if (emit) begin
        move_left <= move_left - 4'd1;
      end
    end

    // Pointers and state
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        divide           <= '0;
        divide_next      <= 5'd1;
        event_head       <= '0;
        event_tail       <= '0;
        event_ready_tail <= '0;
        divide_busy      <= 1'b0;
        divide_step      <= '0;
        moving           <= 1'b0;
        own_valid        <= 1'b0;
        own_refused      <= '0;
      end else begin
        // Events
        if (own_complete) event_tail       <= 5'(increment(13'(event_tail)));
        if (own_event)    event_ready_tail <= 5'(increment(13'(event_ready_tail)));

        // Divider
        if (divide_abort) begin
          divide      <= opening.done;
          divide_next <= 5'(increment(13'(opening.done)));
          divide_busy <= 1'b0;
        end else begin
          if (divide_ready && divide_input.found) begin
            divide_busy <= 1'b1;
            divide_step <= '0;
          end else if (divide_busy) begin
            divide_step <= divide_step + 4'd1;
            if (divide_step == 4'd9) divide_busy <= 1'b0;
          end
          if (divide_write) begin
            divide      <= divide_next;
            divide_next <= 5'(increment(13'(divide_next)));
          end
        end

        // Mover and hand-over
        if (!moving && event_head != event_ready_tail) begin
          moving     <= 1'b1;
          event_head <= 5'(increment(13'(event_head)));
        end else if (emit && move_left == '0) begin
          moving <= 1'b0;
        end
        if (offer)            own_valid <= 1'b1;
        else if (hit_take[c]) own_valid <= 1'b0;

        // Counter increments, added up in the register block
        own_refused <= 2'(open_refused && own_opening) + 2'(hit_take[c] && hit_refused[c]);
      end
    end

    assign hit[c]            = own_hit;
    assign hit_valid[c]      = own_valid;
    assign count_refused[c]  = own_refused;
    assign idle[c]           = own_head == own_tail && !own_valid;
    assign move_slot[c]      = own_head[3:0];
    assign move_fault_out[c] = move_fault;
  end

endmodule
