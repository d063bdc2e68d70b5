// Event buffer manager: the event stream through a 64 MiB SDRAM ring to the packetizer
//
// Words from the event FIFO are gathered in a two-page staging buffer and written to the ring
// in page bursts. Committed words are read back into a two-page send queue, from which packets
// of up to 183 words are offered to the packetizer. Acknowledges free ring space at a burst
// boundary, and a resend time-out rewinds the read position to the acknowledged offset. The
// pointers, the order of acknowledge, rewind and arbitration, and the stalls follow the event
// buffer protocol. A boundary takes five cycles here (prepare, apply, settle, evaluate, start),
// and an input word is registered at the port and stored a cycle later, as the memory unit's
// specification explains.
module event_buffer
  import dgtz_pkg::*;
#(
  // Ring size in bytes, log2. Unit tests shorten it to reach a full ring.
  parameter int RING_BITS = 26
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,        // copy of rst for event_ready alone

  // Event FIFO
  input  logic [63:0] event_data,
  input  logic        event_last,
  input  logic        event_valid,
  output logic        event_ready,
  input  logic        proc_in_reset,
  input  logic        clock_loss,
  input  logic        image_b,         // processing domain, static

  // SDRAM controller
  output logic        mem_cmd_valid,
  input  logic        mem_cmd_ready,
  output logic        mem_cmd_write,
  output logic [23:0] mem_cmd_addr,
  output logic [9:0]  mem_cmd_words,
  output logic [31:0] mem_wr_data,
  input  logic        mem_wr_ready,
  input  logic [31:0] mem_rd_data,
  input  logic        mem_rd_valid,

  // Packetizer
  output logic        send_valid,
  input  logic        send_ready,
  output logic [63:0] send_offset,
  output logic [7:0]  send_words,
  output logic [63:0] send_data,
  output logic        send_data_valid,
  output logic        send_data_last,
  input  logic        send_data_ready,
  input  logic        ack_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ack_offset,      // a multiple of 8, the low bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] resend_timeout_us,

  // Status
  output logic [31:0] status_write,
  output logic [31:0] status_send,
  output logic [31:0] status_ack,
  output logic [31:0] status_events,
  output logic [31:0] status_resends
);

  // Pointers count 64-bit words. Live pointers never lie more than one ring apart, so they are
  // compared through differences of SPAN bits instead of their full width.
  localparam int W          = 61;
  localparam int SPAN       = 25;
  localparam int RING_LOG2  = RING_BITS - 3;
  localparam int PAGE       = 256;
  localparam int MAX_PACKET = 183;
  localparam int WINDOW     = 1 << 17;
  localparam int TICK       = 125;
  localparam logic [RING_LOG2:0] RING_LIMIT = (RING_LOG2 + 1)'(1 << RING_LOG2);

  typedef logic [W-1:0]    pointer_t;
  typedef logic [SPAN-1:0] span_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic span_t distance(input pointer_t to, input pointer_t from);
    return to[SPAN-1:0] - from[SPAN-1:0];
  endfunction

  function automatic logic below(input pointer_t a, input pointer_t b);
    span_t difference;
    difference = a[SPAN-1:0] - b[SPAN-1:0];
    return difference[SPAN-1];
  endfunction

  function automatic logic [23:0] ring_address(input pointer_t offset);
    return 24'({offset[RING_LOG2-1:0], 1'b0});
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Distance clamped to one page, for burst lengths. The test is on the high bits, so synthesis
  // makes an OR tree of it and not a second carry chain behind the subtraction.
  function automatic logic [8:0] page_clamp(input span_t value);
    return value[SPAN-1:8] != '0 ? 9'(PAGE) : value[8:0];
  endfunction

  typedef enum logic [1:0] {IDLE, WRITE, READ, PATCH} engine_t;
  typedef enum logic [2:0] {PREPARE, APPLY, SETTLE, EVALUATE, START} step_t;

  engine_t     engine;
  step_t       step;
  pointer_t    write_ptr, commit_ptr, sdram_ptr, send_ptr, sent_ptr, ack_ptr, ack_latch, ack_target;
  pointer_t    event_start, queue_offset;
  logic [31:0] event_start_low;
  logic        event_open, close_pending, rewind_latch, ack_ahead, send_behind;
  logic        prepare_step, apply_step, patch_done;
  logic [RING_LOG2:0] ring_used, ack_gap;
  logic [31:0] header;
  logic [63:0] patch_word;
  logic [9:0]  burst_left;
  logic        half;
  logic [31:0] read_low;
  logic [31:0] events, resends;
  logic        event_counted;

  // Send queue
  logic [8:0]  queue_head;
  logic [9:0]  queue_count;
  logic [7:0]  packet_left;
  logic [63:0] queue_out;

  // SDRAM port stage
  logic word_pulled, word_written, word_read, burst_done;

  // Read words come at most every second cycle, so a comparison registered a cycle earlier
  // still holds when the next one arrives
  logic send_at_sent;

  always_ff @(posedge clk)
    send_at_sent <= !below(send_ptr, sent_ptr);

  assign word_pulled  = (engine == WRITE || engine == PATCH) && mem_wr_ready;
  assign word_written = engine == WRITE && mem_wr_ready && half;
  assign word_read    = engine == READ && mem_rd_valid && half;
  assign burst_done   = burst_left == 10'd1 && (word_pulled || (engine == READ && mem_rd_valid));

  // Burst boundary, first two steps: acknowledge, then rewind. Prepare registers the outcome
  // from the latch as it stood a cycle earlier, with its distance from ack and whether send lay
  // below it, and apply only loads it, so a later acknowledge waits for the next boundary. send
  // can have moved by the last word of a read since, which at worst empties the queue of words
  // that the acknowledge frees anyway.
  logic     ack_apply, rewind_apply, queue_flush;
  pointer_t ack_apply_target, send_target, send_next;
  logic [RING_LOG2:0] apply_gap, apply_gap_less, apply_full;

  always_ff @(posedge clk) begin
    ack_apply_target <= ack_target;
    send_target      <= ack_ahead ? ack_target : ack_ptr;
    apply_gap        <= ack_gap;
    apply_gap_less   <= ack_gap - 1'b1;
    apply_full       <= ack_gap + RING_LIMIT - 1'b1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ack_apply    <= 1'b0;
      rewind_apply <= 1'b0;
      queue_flush  <= 1'b0;
    end else begin
      ack_apply    <= prepare_step && ack_ahead;
      rewind_apply <= prepare_step && rewind_latch;
      queue_flush  <= prepare_step && (rewind_latch || (ack_ahead && send_behind));
    end
  end

  // The read limit's distance takes send from a copy of its own. send_ptr loads much of the
  // unit, and its route into this carry chain was the unit's longest path.
  pointer_t send_copy;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst)              send_copy <= '0;
    else if (queue_flush) send_copy <= send_target;
    else if (word_read)   send_copy <= send_copy + 1'b1;
  end

  assign send_next = queue_flush ? send_target : send_ptr;

  // Settle and evaluate: the arbitration table on the pointers left by apply. The read limit
  // min(commit, sdram) and the rooms to the page ends are registered every cycle. The limit's
  // distance from send is taken in apply from the send that apply leaves, and clamped to a page
  // in settle. While no burst runs the limit can only have grown since prepare, so the plan
  // never reaches past commit or sdram. A drop likewise uses commit, ack and sdram as
  // registered a cycle earlier, since none of them moves in the boundary while a close is
  // pending.
  logic [9:0] staged;
  logic [8:0] write_room, write_length, read_room, read_length, limit_room;
  pointer_t   read_limit;
  span_t      limit_distance;
  logic [RING_LOG2:0] drop_used;
  logic               drop_in_sdram;
  logic [9:0]         drop_staged;
  logic [8:0]         drop_following;

  assign write_length = staged < {1'b0, write_room} ? staged[8:0] : write_room;

  always_ff @(posedge clk) begin
    read_limit <= below(commit_ptr, sdram_ptr) ? commit_ptr : sdram_ptr;
    limit_distance <= distance(read_limit, queue_flush ? send_target : send_copy);
    limit_room     <= page_clamp(limit_distance);
    read_room  <= 9'(PAGE) - {1'b0, send_ptr[7:0]};
    write_room <= 9'(PAGE) - {1'b0, sdram_ptr[7:0]};
    drop_used  <= (RING_LOG2 + 1)'(distance(commit_ptr, ack_ptr));
    drop_in_sdram   <= below(commit_ptr, sdram_ptr);
    drop_staged     <= 10'(distance(commit_ptr, sdram_ptr));
    drop_following  <= commit_ptr[8:0] + 1'b1;
  end

  assign read_length = limit_room < read_room ? limit_room : read_room;

  // The role's kind, constant from configuration: image A events are patched, image B hits
  // are dropped
  logic hits;

  sync_bit u_kind_sync (.clk(clk), .rst(rst), .d(image_b), .q(hits));

  logic       plan_drop, plan_patch_staged, plan_patch, plan_write, plan_read;
  logic [8:0] plan_write_length, plan_read_length;
  logic       want_write, want_read, header_staged;

  assign header_staged = !below(event_start, sdram_ptr);
  assign want_write    = staged >= {1'b0, write_room} || (staged != 0 && !event_valid);
  assign want_read     = limit_room != 0 && queue_count <= 10'(PAGE);

  // The table's outcome is registered as one flag per action, each asserted in the start step
  // only, so no action needs a decode of the step
  logic evaluate_step, start_step;

  assign evaluate_step = engine == IDLE && step == EVALUATE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start_step        <= 1'b0;
      plan_drop         <= 1'b0;
      plan_patch_staged <= 1'b0;
      plan_patch        <= 1'b0;
      plan_write        <= 1'b0;
      plan_read         <= 1'b0;
    end else begin
      start_step        <= evaluate_step;
      plan_drop         <= evaluate_step && close_pending && hits;
      plan_patch_staged <= evaluate_step && close_pending && !hits && header_staged;
      plan_patch        <= evaluate_step && close_pending && !hits && !header_staged;
      plan_write        <= evaluate_step && !close_pending && want_write;
      plan_read         <= evaluate_step && !close_pending && !want_write && want_read;
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate_step) begin
      plan_write_length <= write_length;
      plan_read_length  <= read_length;
    end
  end

  // Start step: start the chosen burst
  logic start_drop, start_patch, start_write, start_read, close_in_staging;

  assign start_drop       = plan_drop;
  assign close_in_staging = plan_patch_staged;
  assign start_patch      = plan_patch;
  assign start_write      = plan_write;
  assign start_read       = plan_read;

  // Ring occupancy after the acknowledge of this cycle
  logic [RING_LOG2:0] ring_freed, ring_freed_accept;

  assign ring_freed        = ring_used - apply_gap;
  assign ring_freed_accept = ring_used - apply_gap_less;

  // Input port. Both occupancies count words when they are accepted, and the close, ring full
  // and staging full conditions are gathered into one register, so event_ready depends on no
  // logic of this cycle and accept, which has a wide fan-out, comes from that register and the
  // reset inputs alone. Space freed in a cycle is offered from the next one.
  logic port_open, port_open_copy, accept;

  assign event_ready = !port_rst && !proc_in_reset && !clock_loss && port_open;
  assign accept      = event_valid && !port_rst && !proc_in_reset && !clock_loss && port_open_copy;

  // Input store, a cycle after the port
  logic        stored;
  logic        stored_last;
  logic [63:0] stored_data;

  // The close works from registered copies of the processing reset and the clock loss,
  // because both come from the control unit on the far side of the system box, and so it
  // starts a cycle after the request. The port stalls on the inputs themselves. In the cycle
  // between, no word can have been accepted, so the store is empty and event_open already
  // counts the last stored word. Only a request that lasts one cycle could let a word in
  // before the close sees it, so the port is also shut for the cycle after a rising request
  // when an event is open after this cycle's store.
  logic clock_loss_q, close_request, close_done, open_after_store, shut_on_request;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      close_request <= 1'b1;
      clock_loss_q  <= 1'b0;
    end else begin
      close_request <= proc_in_reset || clock_loss;
      clock_loss_q  <= clock_loss;
    end
  end

  // The end of a close (patch done, drop or patch in the staging buffer) as one register
  always_ff @(posedge clk or posedge rst) begin
    if (rst) close_done <= 1'b0;
    else     close_done <= (engine == PATCH && burst_done) || (evaluate_step && close_pending && (hits || header_staged));
  end

  assign open_after_store = !close_request && !close_pending &&
                            (event_open ? !(stored && stored_last) : stored && !stored_last);
  assign shut_on_request  = (proc_in_reset || clock_loss) && open_after_store;

  // Next close, ring full and staging full. accept only selects, as everywhere at the port.
  logic close_start, close_next, limit_next, full_next;

  always_comb begin
    close_start = close_request && !close_pending && event_open;
    close_next  = close_start || (close_pending && !close_done);
    limit_next  = ack_apply ? accept && ring_used == apply_full
                            : ring_used == RING_LIMIT || (accept && ring_used == RING_LIMIT - 1'b1);
    full_next   = staged[9] ? !word_written : accept && !word_written && staged == 10'd511;
  end

  // accept takes a copy of port_open, kept apart in synthesis, so that its LUT can sit by the
  // unit's occupancy logic while event_ready's sits by the event FIFO's read side
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) port_open_copy <= 1'b1;
    else     port_open_copy <= !close_next && !limit_next && !full_next && !shut_on_request;
  end

  always_ff @(posedge clk) begin
    stored_data <= event_data;
    stored_last <= event_last;
  end

  // Patched header of the open event, with the clock-loss flag only when the close came from a
  // clock loss and not from a host reset
  logic [63:0] header_patched;
  logic [7:0]  close_flags;
  logic        close_loss;

  assign close_flags    = header[23:16] | (8'(close_loss) << FLAG_CLOCK_LOSS) | 8'(1 << FLAG_TRUNCATED);
  assign header_patched = {header[31:24], close_flags, header[15:0], write_ptr[31:0] - event_start_low};

  // Staging buffer
  logic [63:0] staging_out, write_word;
  logic [8:0]  sdram_following;

  buffer_ram #(.WIDTH(64), .DEPTH_LOG2(9)) u_staging (
    .clk           (clk),
    .write_enable  (stored || close_in_staging),
    .write_address (close_in_staging ? event_start[8:0] : write_ptr[8:0]),
    .write_data    (close_in_staging ? header_patched : stored_data),
    .read_address  (word_written ? sdram_following : sdram_ptr[8:0]),
    .read_data     (staging_out)
  );

  assign write_word  = engine == PATCH ? patch_word : staging_out;
  assign mem_wr_data = half ? write_word[63:32] : write_word[31:0];

  // Pointers and bursts
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      engine        <= IDLE;
      step          <= PREPARE;
      prepare_step  <= 1'b1;
      apply_step    <= 1'b0;
      stored        <= 1'b0;
      port_open     <= 1'b1;
      patch_done    <= 1'b0;
      write_ptr     <= '0;
      commit_ptr    <= '0;
      sdram_ptr     <= '0;
      sdram_following <= 9'd1;
      send_ptr      <= '0;
      sent_ptr      <= '0;
      ack_ptr       <= '0;
      ring_used     <= '0;
      staged        <= '0;
      event_open    <= 1'b0;
      close_pending <= 1'b0;
      close_loss    <= 1'b0;
      burst_left    <= '0;
      half          <= 1'b0;
      events        <= '0;
      event_counted <= 1'b0;
      mem_cmd_valid <= 1'b0;
      mem_cmd_write <= 1'b0;
      mem_cmd_addr  <= '0;
      mem_cmd_words <= '0;
    end else begin
      if (mem_cmd_valid && mem_cmd_ready)
        mem_cmd_valid <= 1'b0;

      // SDRAM port
      if (word_pulled || (engine == READ && mem_rd_valid)) begin
        half       <= !half;
        burst_left <= burst_left - 1'b1;
      end
      if (word_written) begin
        sdram_ptr       <= sdram_ptr + 1'b1;
        sdram_following <= sdram_following + 1'b1;
      end
      if (word_read) begin
        send_ptr <= send_ptr + 1'b1;
        if (send_at_sent)
          sent_ptr <= send_ptr + 1'b1;
      end
      // A patch commits a cycle after its burst, before the boundary reads commit again
      patch_done <= engine == PATCH && burst_done;
      if (patch_done) begin
        commit_ptr <= write_ptr;
        event_open <= 1'b0;
      end
      if (burst_done)
        engine <= IDLE;

      // The first step is known a cycle ahead: it follows a start that started nothing, or the
      // end of a burst.
      prepare_step <= burst_done || (start_step && !plan_write && !plan_read && !plan_patch);
      apply_step   <= prepare_step;

      // Burst boundary
      if (engine == IDLE) begin
        case (step)
          PREPARE:  step <= APPLY;
          APPLY:    step <= SETTLE;
          SETTLE:   step <= EVALUATE;
          EVALUATE: step <= START;
          default:  step <= PREPARE;
        endcase
      end
      if (ack_apply)
        ack_ptr <= ack_apply_target;
      if (queue_flush)
        send_ptr <= send_target;

      if (start_drop) begin
        // A hit has no length field, so a partial one is dropped instead of patched
        write_ptr     <= commit_ptr;
        ring_used     <= drop_used;
        event_open    <= 1'b0;
        if (drop_in_sdram) begin
          sdram_ptr       <= commit_ptr;
          sdram_following <= drop_following;
          staged    <= '0;
        end else begin
          staged <= drop_staged;
        end
      end
      if (close_in_staging) begin
        commit_ptr <= write_ptr;
        event_open <= 1'b0;
      end
      if (start_patch) begin
        engine        <= PATCH;
        burst_left    <= 10'd2;
        mem_cmd_valid <= 1'b1;
        mem_cmd_write <= 1'b1;
        mem_cmd_addr  <= ring_address(event_start);
        mem_cmd_words <= 10'd2;
      end
      if (start_write) begin
        engine        <= WRITE;
        burst_left    <= {plan_write_length, 1'b0};
        mem_cmd_valid <= 1'b1;
        mem_cmd_write <= 1'b1;
        mem_cmd_addr  <= ring_address(sdram_ptr);
        mem_cmd_words <= {plan_write_length, 1'b0};
      end
      if (start_read) begin
        engine        <= READ;
        burst_left    <= {plan_read_length, 1'b0};
        mem_cmd_valid <= 1'b1;
        mem_cmd_write <= 1'b0;
        mem_cmd_addr  <= ring_address(send_ptr);
        mem_cmd_words <= {plan_read_length, 1'b0};
      end
      if (start_step)
        half <= 1'b0;

      // Input store
      stored <= accept;
      if (stored) begin
        write_ptr <= write_ptr + 1'b1;
        if (stored_last) begin
          commit_ptr <= write_ptr + 1'b1;
          event_open <= 1'b0;
        end else begin
          event_open <= 1'b1;
        end
      end
      // accept arrives late in the cycle, so it only selects between sums formed without it
      if (ack_apply)
        ring_used <= accept ? ring_freed_accept : ring_freed;
      else if (accept)
        ring_used <= ring_used + 1'b1;
      if (accept != word_written)
        staged <= accept ? staged + 1'b1 : staged - 1'b1;
      close_pending <= close_next;
      port_open     <= !close_next && !limit_next && !full_next && !shut_on_request;
      close_loss    <= close_pending ? close_loss || clock_loss : clock_loss || clock_loss_q;

      // Counted a cycle late to keep accept off the counter's enable
      event_counted <= (stored && stored_last) || patch_done || close_in_staging;
      if (event_counted)
        events <= events + 1'b1;
    end
  end

  // Start and header follow the store while no event is open, so they hold the first word's
  // once it is stored, and their enable does not wait for the store. The patched length takes
  // the start's low half from a copy of its own, because event_start's spread-out loads made
  // its route into that subtraction the unit's longest path on one seed.
  (* keep *)
  always_ff @(posedge clk)
    if (!event_open) event_start_low <= write_ptr[31:0];

  always_ff @(posedge clk) begin
    if (!event_open) begin
      event_start <= write_ptr;
      header      <= stored_data[63:32];
    end
    if (start_patch)
      patch_word <= header_patched;
    if (engine == READ && mem_rd_valid && !half)
      read_low <= mem_rd_data;
  end

  // Acknowledges and resend time-out. The host's value is compared in full, one cycle after it
  // arrives, against the latch as it will be after any acknowledge taken in that cycle.
  logic        ack_seen, ack_check, ack_above, ack_within, ack_progress, timeout;
  logic        progress_before, outstanding, idle_reached, timer_restart;
  pointer_t    ack_value, ack_candidate, ack_value_latch, ack_value_sent;
  logic [6:0]  tick_count;
  logic [31:0] idle_us;
  logic        tick_end, idle_full;

  // Every comparison is registered in a high and a low half and the halves are joined after
  // the registers, so no carry chain is longer than 31 bits
  localparam int LOW = W / 2;

  typedef struct packed {
    logic high_above;
    logic high_equal;
    logic low_above;
  } compare_t;

  function automatic compare_t compare(input pointer_t a, input pointer_t b);
    compare_t result;
    result.high_above = a[W-1:LOW] > b[W-1:LOW];
    result.high_equal = a[W-1:LOW] == b[W-1:LOW];
    result.low_above  = a[LOW-1:0] > b[LOW-1:0];
    return result;
  endfunction

  function automatic logic above(input compare_t c);
    return c.high_above || (c.high_equal && c.low_above);
  endfunction

  compare_t candidate_order, latch_order, sent_order;

  assign ack_above    = progress_before ? above(candidate_order) : above(latch_order);
  assign ack_within   = !above(sent_order);
  assign ack_progress = ack_check && ack_above && ack_within;
  assign timeout      = idle_reached && !rewind_latch && outstanding;

  always_ff @(posedge clk) begin
    if (ack_valid)
      ack_value <= ack_offset[63:3];
    ack_candidate   <= ack_value;
    candidate_order <= compare(ack_value, ack_candidate);
    latch_order     <= compare(ack_value_latch, ack_latch);
    sent_order      <= compare(ack_value_sent, sent_ptr);
  end

  // Copies of the acknowledge, one for each comparison, so each carry chain can sit by its own
  // operands instead of sharing one spread-out register
  (* keep *)
  always_ff @(posedge clk) begin
    if (ack_valid) begin
      ack_value_latch <= ack_offset[63:3];
      ack_value_sent  <= ack_offset[63:3];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ack_seen     <= 1'b0;
      ack_check    <= 1'b0;
      progress_before <= 1'b0;
      ack_latch    <= '0;
      ack_ahead    <= 1'b0;
      ack_target   <= '0;
      ack_gap      <= '0;
      send_behind  <= 1'b0;
      rewind_latch <= 1'b0;
      outstanding  <= 1'b0;
      idle_reached <= 1'b0;
      timer_restart <= 1'b0;
      tick_count   <= '0;
      idle_us      <= '0;
      tick_end     <= 1'b0;
      idle_full    <= 1'b0;
      resends      <= '0;
    end else begin
      ack_seen        <= ack_valid;
      ack_check       <= ack_seen;
      progress_before <= ack_progress;
      if (ack_progress)
        ack_latch <= ack_candidate;
      ack_ahead <= below(ack_ptr, ack_latch) && !ack_apply;
      ack_target     <= ack_latch;
      ack_gap        <= (RING_LOG2 + 1)'(distance(ack_latch, ack_ptr));
      send_behind    <= below(send_ptr, ack_latch);

      if (rewind_apply)
        rewind_latch <= 1'b0;
      if (timeout) begin
        rewind_latch <= 1'b1;
        resends      <= resends + 1'b1;
      end

      // The time-out's comparisons are registered, a cycle behind the latch and the timer. The
      // rewind latch keeps the registered reach from firing twice.
      outstanding  <= below(ack_latch, sent_ptr);
      idle_reached <= resend_timeout_us != 0 && idle_us >= resend_timeout_us;

      // The timer restarts a cycle after a progress or a time-out, which the rewind latch covers
      timer_restart <= ack_progress || timeout;
      if (timer_restart || !outstanding) begin
        tick_count <= '0;
        idle_us    <= '0;
      end else if (tick_end) begin
        tick_count <= '0;
        if (!idle_full)
          idle_us <= idle_us + 1'b1;
      end else begin
        tick_count <= tick_count + 1'b1;
      end

      // The tick end and the 32-bit saturation test are registered a cycle ahead, because the
      // saturation test was a chain of four LUTs in front of the timer's enables. The count moves
      // at most once per tick, so the registered test is always current when it is used.
      tick_end  <= !(timer_restart || !outstanding) && tick_count == 7'(TICK - 2);
      idle_full <= idle_us == '1;
    end
  end

  // Send queue: read words in, packets out. A word read is written to the queue and counted a
  // cycle after send moves past it.
  logic        queued;
  logic [63:0] queued_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      queued <= 1'b0;
    else
      queued <= word_read;
  end

  always_ff @(posedge clk)
    queued_data <= {mem_rd_data, read_low};

  logic       streaming, packet_idle, pop, drop, drop_due, present, window_open, queue_moved;
  logic       queue_moved_before, offset_advance;
  span_t      window_distance;
  logic       more_coming;
  logic [9:0] drop_count, drop_count_less;
  logic [8:0] head_after_drop, head_after_drop_plus, queue_head_plus;
  logic [7:0] packet_length;
  logic       packet_some, packet_full;
  logic [8:0] queue_head_next;

  // A packet adds at most 183 to the queue offset, so its upper bits take only a carry. Their
  // increment is registered, and holds when the offset advances, because the queue stood still
  // through the offer. The offset advances a cycle after the offer by the packet's length, so
  // the offer enables only the few registers of the packet itself.
  localparam int OFFSET_LOW = 9;
  logic [W-1:OFFSET_LOW]  offset_high_next;
  logic [OFFSET_LOW:0]    offset_low_sum;

  // The low sum is registered too, from the length that the offer loads into packet_left. No
  // drop or flush can come in the offer's cycle, so the offset it adds to is still there when
  // the sum is used. Its carry was the last step into the enables of the 52 upper bits.
  always_ff @(posedge clk) begin
    offset_high_next <= queue_offset[W-1:OFFSET_LOW] + 1'b1;
    offset_low_sum   <= {1'b0, queue_offset[OFFSET_LOW-1:0]} + (OFFSET_LOW + 1)'(packet_length);
  end

  assign pop             = streaming && send_data_ready;
  assign drop            = packet_idle && !apply_step && !queue_moved && drop_due;
  assign queue_head_next = pop ? queue_head_plus : drop ? head_after_drop : queue_head;

  // Packet length, window and drop state are registered, and the queue is changed only once
  // it and the acknowledge have stood still for a cycle, so the registered values hold when
  // they are used. The window takes two registers and an offer a second still cycle. Words
  // read in meanwhile only lengthen a later packet.
  assign present = packet_idle && !apply_step && !drop && !queue_moved && !queue_moved_before &&
                   window_open && packet_some && (packet_full || !more_coming);

  buffer_ram #(.WIDTH(64), .DEPTH_LOG2(9)) u_queue (
    .clk           (clk),
    .write_enable  (queued),
    .write_address (queue_head + queue_count[8:0]),
    .write_data    (queued_data),
    .read_address  (queue_head_next),
    .read_data     (queue_out)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_head    <= '0;
      queue_head_plus <= 9'd1;
      queue_count   <= '0;
      queue_offset  <= '0;
      packet_left   <= '0;
      packet_idle   <= 1'b1;
      streaming     <= 1'b0;
      window_open   <= 1'b0;
      window_distance <= '0;
      queue_moved_before <= 1'b1;
      queue_moved   <= 1'b1;
      offset_advance <= 1'b0;
      drop_due      <= 1'b0;
      drop_count    <= '0;
      drop_count_less <= '0;
      head_after_drop <= '0;
      head_after_drop_plus <= 9'd1;
      packet_length <= '0;
      packet_some   <= 1'b0;
      packet_full   <= 1'b0;
      more_coming   <= 1'b0;
      send_valid    <= 1'b0;
    end else begin
      // The head's increment is kept in a register, with its own sums, so no carry lies behind
      // the drop or the pop
      queue_head      <= queue_head_next;
      queue_head_plus <= pop ? queue_head_plus + 1'b1 : drop ? head_after_drop_plus : queue_head_plus;
      window_distance <= distance(queue_offset, ack_ptr);
      window_open   <= window_distance <= span_t'(WINDOW - MAX_PACKET);
      queue_moved_before <= queue_moved;
      queue_moved   <= queue_flush || drop || present || pop || apply_step || offset_advance;
      drop_due      <= below(queue_offset, ack_ptr);
      drop_count    <= ack_ptr[9:0] - queue_offset[9:0];
      drop_count_less <= ack_ptr[9:0] + ~queue_offset[9:0];

      // A drop needs the queue to have stood still for a cycle, so the head that this sum uses is
      // still the head when the drop is taken
      head_after_drop      <= queue_head + ack_ptr[8:0] - queue_offset[8:0];
      head_after_drop_plus <= queue_head_plus + ack_ptr[8:0] - queue_offset[8:0];
      packet_length <= queue_count < 10'(MAX_PACKET) ? queue_count[7:0] : 8'(MAX_PACKET);
      packet_some   <= queue_count != '0;
      packet_full   <= queue_count >= 10'(MAX_PACKET);
      more_coming   <= engine == READ || queued || below(send_ptr, read_limit);

      // pop depends on the packetizer's ready, so it only selects; it never meets a drop. The
      // queued word and the drop only select too, between sums formed from registers.
      if (queue_flush)
        queue_count <= {2'b00, pop ? packet_left - 1'b1 : packet_left};
      else if (pop)
        queue_count <= queued ? queue_count : queue_count - 1'b1;
      else if (drop)
        queue_count <= queued ? queue_count - drop_count_less : queue_count - drop_count;
      else
        queue_count <= queued ? queue_count + 1'b1 : queue_count;

      // Flags for "no packet" and "words going out", kept as registers for timing
      if (pop)
        packet_left <= packet_left - 1'b1;
      if (pop && packet_left == 8'd1) begin
        streaming   <= 1'b0;
        packet_idle <= 1'b1;
      end
      if (send_valid && send_ready) begin
        send_valid <= 1'b0;
        streaming  <= 1'b1;
      end

      // A flush in the cycle after an offer wins over the offer's advance, as it would a cycle
      // later
      offset_advance <= present;
      if (queue_flush) begin
        queue_offset <= send_next;
      end else if (drop) begin
        queue_offset <= ack_ptr;
      end else if (offset_advance) begin
        queue_offset <= {offset_low_sum[OFFSET_LOW] ? offset_high_next : queue_offset[W-1:OFFSET_LOW],
                         offset_low_sum[OFFSET_LOW-1:0]};
      end
      if (present) begin
        send_valid  <= 1'b1;
        packet_idle <= 1'b0;
        packet_left <= packet_length;
      end
    end
  end

  // The offer's offset and length follow the queue until they are offered, and are sampled
  // only with send_ready
  always_ff @(posedge clk) begin
    if (!send_valid) begin
      send_offset <= {queue_offset, 3'b000};
      send_words  <= packet_length;
    end
  end

  assign send_data       = queue_out;
  assign send_data_valid = streaming;
  assign send_data_last  = packet_left == 8'd1;

  // Status
  assign status_write   = {commit_ptr[28:0], 3'b000};
  assign status_send    = {send_ptr[28:0], 3'b000};
  assign status_ack     = {ack_ptr[28:0], 3'b000};
  assign status_events  = events;
  assign status_resends = resends;

endmodule
