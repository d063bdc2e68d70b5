-- Event buffer manager pointer pipeline, one rule firing per sys_clk cycle

const
  PAGE: 2;               -- words per SDRAM page (256 stream words in the design)
  PAGES: 3;              -- ring pages
  RING: PAGE * PAGES;
  STAGE: 2 * PAGE;       -- staging buffer, two pages
  MAX_EVENT: 3;          -- words
  LAST_START: 5;         -- no event starts at or beyond this offset
  PATCH_HEADER: true;    -- image A patches the header, image B drops the hit
  TOTAL: LAST_START + MAX_EVENT;

type
  offset_t: 0..TOTAL;
  length_t: 1..MAX_EVENT;
  engine_t: enum { IDLE, WRITE, READ, PATCH };
  step_t: enum { PREPARE, APPLY, SETTLE, EVALUATE, START };
  reset_t: enum { BEFORE, ASSERTED, HELD, AFTER };
  plan_t: enum { NOTHING, DROP, PATCH_STAGED, PATCH_SDRAM, WRITE_BURST, READ_BURST };

  -- A header word carries its length and the truncated flag, a body word
  -- carries nothing. The tag is the word's stream offset, kept to check
  -- ownership and order.
  content_t: record
    header: boolean;
    length: 0..MAX_EVENT;
    truncated: boolean;
  end;

  word_t: record
    tag: offset_t;
    content: content_t;
  end;

var
  -- pointers
  write_ptr: offset_t;           -- words stored in the staging buffer
  commit_ptr: offset_t;          -- end of the last complete event
  sdram_ptr: offset_t;           -- words written to SDRAM
  send_ptr: offset_t;            -- next word to read for the packetizer
  ack_ptr: offset_t;             -- words freed
  sent_ptr: offset_t;            -- highest word read for the packetizer

  -- input store: the word accepted in the previous cycle
  stored: boolean;
  stored_word: word_t;           -- undefined unless stored
  stored_last: boolean;          -- undefined unless stored

  -- open event in the manager
  event_start: offset_t;         -- undefined unless an event is open

  -- event FIFO side (environment): the event it is sending
  source_start: offset_t;        -- undefined between events
  source_length: length_t;

  -- latches from the link side
  ack_latch: offset_t;
  rewind_latch: boolean;

  -- processing domain
  reset: reset_t;                -- proc_in_reset or clock_loss, at most once
  close_pending: boolean;

  -- burst boundary registers, each undefined outside the steps that use it
  step: step_t;
  ack_target: offset_t;          -- latch as seen before prepare
  ack_ahead: boolean;
  send_behind: boolean;
  ack_apply: boolean;            -- outcome of prepare, for apply
  queue_flush: boolean;
  rewind_apply: boolean;
  apply_target: offset_t;
  send_target: offset_t;
  read_limit: offset_t;          -- min(commit, sdram) at prepare
  plan: plan_t;                  -- registered at evaluate
  plan_length: 1..PAGE;

  -- SDRAM port
  engine: engine_t;
  burst_left: 0..PAGE;
  patch_done: boolean;           -- the patch commits a cycle after its word

  -- memories
  staging: array [0..STAGE-1] of word_t;
  ring: array [0..RING-1] of word_t;

  -- ghost: what the packetizer must read at each ring slot
  expected: array [0..RING-1] of content_t;

function header_word(tag: offset_t; length: length_t; truncated: boolean): word_t;
var w: word_t;
begin
  w.tag := tag;
  w.content.header := true;
  w.content.length := length;
  w.content.truncated := truncated;
  return w;
end;

function body_word(tag: offset_t): word_t;
var w: word_t;
begin
  w.tag := tag;
  w.content.header := false;
  w.content.length := 0;
  w.content.truncated := false;
  return w;
end;

function to_page_end(offset: offset_t): 1..PAGE;
begin
  return PAGE - offset % PAGE;
end;

function min(a: offset_t; b: offset_t): offset_t;
begin
  if a < b then return a; else return b; endif;
end;

-- words accepted: stored ones and the one in the store
function accepted(): offset_t;
begin
  if stored then return write_ptr + 1; else return write_ptr; endif;
end;

procedure commit_event(truncated: boolean);
var length: length_t;
var w: word_t;
begin
  length := write_ptr - event_start;
  for k: 0..MAX_EVENT-1 do
    if k < length then
      if k = 0 then
        w := header_word(event_start, length, truncated);
      else
        w := body_word(event_start + k);
      endif;
      expected[(event_start + k) % RING] := w.content;
    endif;
  end;
  commit_ptr := write_ptr;
  undefine event_start;
end;

procedure free_to(offset: offset_t);
begin
  for o: offset_t do
    if o >= ack_ptr & o < offset then
      undefine ring[o % RING];
      undefine expected[o % RING];
    endif;
  end;
  ack_ptr := offset;
end;

procedure drop_open_event();
begin
  for o: offset_t do
    if o >= commit_ptr & o < write_ptr then
      if o < sdram_ptr then
        undefine ring[o % RING];
      else
        undefine staging[o % STAGE];
      endif;
    endif;
  end;
  if sdram_ptr > commit_ptr then sdram_ptr := commit_ptr; endif;
  write_ptr := commit_ptr;
  undefine event_start;
end;

-- The boundary's first step follows in the next cycle: registers seen by prepare
procedure prepare_next();
begin
  step := PREPARE;
  ack_target := ack_latch;
  ack_ahead := ack_ptr < ack_latch;
  send_behind := send_ptr < ack_latch;
end;

startstate "sys reset"
begin
  write_ptr := 0;
  commit_ptr := 0;
  sdram_ptr := 0;
  send_ptr := 0;
  ack_ptr := 0;
  sent_ptr := 0;
  stored := false;
  undefine stored_word;
  undefine stored_last;
  undefine event_start;
  undefine source_start;
  undefine source_length;
  ack_latch := 0;
  rewind_latch := false;
  reset := BEFORE;
  close_pending := false;
  step := PREPARE;
  ack_target := 0;
  ack_ahead := false;
  send_behind := false;
  undefine ack_apply;
  undefine queue_flush;
  undefine rewind_apply;
  undefine apply_target;
  undefine send_target;
  undefine read_limit;
  undefine plan;
  undefine plan_length;
  engine := IDLE;
  burst_left := 0;
  patch_done := false;
  undefine staging;
  undefine ring;
  undefine expected;
end;

-- Inputs from the link side are latched, so their arrival between two
-- cycles is as general as arrival in any one cycle.

ruleset a: offset_t do
  rule "acknowledge arrives"
    a > ack_latch & a <= sent_ptr
  ==>
  begin
    ack_latch := a;
  end;
end;

rule "resend time-out"
  ack_latch < sent_ptr & !rewind_latch
==>
begin
  rewind_latch := true;
end;

-- The processing domain's reset, after a clock loss or from the host. The
-- event FIFO's write side is reset with it, so the source gives up its event.

function in_reset(): boolean;
begin
  return reset = ASSERTED | reset = HELD;
end;

rule "processing reset begins"
  reset = BEFORE
==>
begin
  reset := ASSERTED;
  undefine source_start;
  undefine source_length;
end;

-- It lasts at least a cycle
rule "processing reset ends"
  reset = HELD
==>
begin
  reset := AFTER;
end;

-- One cycle. Every register takes its next value from the values at the
-- start of the cycle. present says whether the event FIFO shows a word,
-- length is the declared length when that word opens an event, moves says
-- whether the SDRAM port moves a word, room says whether the send queue
-- has room for a whole burst.

ruleset present: boolean; length: length_t; moves: boolean; room: boolean do
  rule "cycle"
    (present | length = 1)
    & (!present | isundefined(source_start) | length = 1)
    & (moves | engine != IDLE)
    & (room | engine = IDLE & step = EVALUATE)
  ==>
  var ready, accept, open_after, burst_done, was_closing, patching: boolean;
  var offset: offset_t;
  var staged: 0..STAGE;
  var word: word_t;
  begin
    -- input port: event_ready is made of registers only
    offset := accepted();
    ready := !close_pending & !in_reset() & offset - ack_ptr < RING & offset - sdram_ptr < STAGE;
    accept := present & ready & (!isundefined(source_start) | offset < LAST_START);
    open_after := (stored & !stored_last) | (!stored & !isundefined(event_start));
    was_closing := close_pending;
    patching := engine = PATCH;
    staged := offset - sdram_ptr;
    burst_done := false;

    -- SDRAM port, a word when the controller moves one
    if engine = WRITE then
      if moves then
        assert !isundefined(staging[sdram_ptr % STAGE].tag) & staging[sdram_ptr % STAGE].tag = sdram_ptr
          "write of a word not yet stored";
        assert isundefined(ring[sdram_ptr % RING].tag) "write over an unfreed word";
        ring[sdram_ptr % RING] := staging[sdram_ptr % STAGE];
        undefine staging[sdram_ptr % STAGE];
        sdram_ptr := sdram_ptr + 1;
        burst_left := burst_left - 1;
        if burst_left = 0 then engine := IDLE; burst_done := true; endif;
      endif;

    elsif engine = READ then
      if moves then
        assert send_ptr >= ack_ptr "freed word read";
        assert send_ptr < commit_ptr "uncommitted word read";
        assert !isundefined(ring[send_ptr % RING].tag) "read of an empty slot";
        assert ring[send_ptr % RING].tag = send_ptr "word out of order or overwritten";
        assert ring[send_ptr % RING].content = expected[send_ptr % RING] "word differs from the committed event";
        send_ptr := send_ptr + 1;
        if send_ptr > sent_ptr then sent_ptr := send_ptr; endif;
        burst_left := burst_left - 1;
        if burst_left = 0 then engine := IDLE; burst_done := true; endif;
      endif;

    elsif engine = PATCH then
      if moves then
        assert ring[event_start % RING].tag = event_start "patch misses the header";
        ring[event_start % RING] := header_word(event_start, write_ptr - event_start, true);
        engine := IDLE;
        burst_done := true;
      endif;

    -- burst boundary, one step per cycle
    elsif step = PREPARE then
      ack_apply := ack_ahead;
      rewind_apply := rewind_latch;
      queue_flush := rewind_latch | (ack_ahead & send_behind);
      apply_target := ack_target;
      if ack_ahead then send_target := ack_target; else send_target := ack_ptr; endif;
      read_limit := min(commit_ptr, sdram_ptr);
      undefine ack_target;
      undefine ack_ahead;
      undefine send_behind;
      step := APPLY;

    elsif step = APPLY then
      if ack_apply then free_to(apply_target); endif;
      if queue_flush then send_ptr := send_target; endif;
      if rewind_apply then rewind_latch := false; endif;
      undefine ack_apply;
      undefine queue_flush;
      undefine rewind_apply;
      undefine apply_target;
      undefine send_target;
      step := SETTLE;

    elsif step = SETTLE then
      step := EVALUATE;

    elsif step = EVALUATE then
      if close_pending then
        cover event_start >= sdram_ptr "close with the header in the staging buffer";
        cover event_start < sdram_ptr "close with the header in SDRAM";
      endif;
      if close_pending & !PATCH_HEADER then
        plan := DROP;
      elsif close_pending & event_start >= sdram_ptr then
        plan := PATCH_STAGED;
      elsif close_pending then
        plan := PATCH_SDRAM;
      elsif staged >= to_page_end(sdram_ptr) | staged > 0 & !present then
        plan := WRITE_BURST;
        plan_length := min(staged, to_page_end(sdram_ptr));
      elsif send_ptr < read_limit & room then
        plan := READ_BURST;
        plan_length := min(read_limit - send_ptr, to_page_end(send_ptr));
      else
        plan := NOTHING;
      endif;
      undefine read_limit;
      step := START;

    else
      switch plan
        case DROP:
          assert !stored "input store meets a dropped hit";
          drop_open_event();
          close_pending := false;
        case PATCH_STAGED:
          assert !stored "input store meets a header patch";
          staging[event_start % STAGE] := header_word(event_start, write_ptr - event_start, true);
          commit_event(true);
          close_pending := false;
        case PATCH_SDRAM:
          engine := PATCH;
        case WRITE_BURST:
          engine := WRITE;
          burst_left := plan_length;
        case READ_BURST:
          engine := READ;
          burst_left := plan_length;
      endswitch;
      undefine plan;
      undefine plan_length;
      if engine = IDLE then prepare_next(); else step := PREPARE; endif;
    endif;

    if burst_done then prepare_next(); endif;

    -- commit of a patched event
    if patch_done then
      commit_event(true);
      close_pending := false;
    endif;
    patch_done := patching & burst_done;

    -- input store
    if stored then
      staging[write_ptr % STAGE] := stored_word;
      if stored_word.content.header then event_start := write_ptr; endif;
      write_ptr := write_ptr + 1;
      if stored_last then commit_event(false); endif;
    endif;

    -- close of an event left open by the processing reset
    if in_reset() & !was_closing & open_after then
      close_pending := true;
    endif;
    if reset = ASSERTED then reset := HELD; endif;

    -- input port
    if accept then
      if isundefined(source_start) then
        source_start := offset;
        source_length := length;
        word := header_word(offset, length, false);
      else
        word := body_word(offset);
      endif;
      stored := true;
      stored_word := word;
      stored_last := offset + 1 - source_start = source_length;
      if stored_last then
        undefine source_start;
        undefine source_length;
      endif;
    else
      stored := false;
      undefine stored_word;
      undefine stored_last;
    endif;
  end;
end;

-- Properties

cover "acknowledge waits for a read burst"
  engine = READ & ack_latch > ack_ptr;

cover "rewind waits for a read burst"
  engine = READ & rewind_latch;

cover "close waits for a burst"
  close_pending & engine != IDLE;

cover "ring full"
  write_ptr - ack_ptr = RING;

cover "staging buffer full"
  write_ptr - sdram_ptr = STAGE;

cover "resend in progress"
  send_ptr < sent_ptr & engine = READ;

cover "word in the store as the processing reset begins"
  in_reset() & stored & !close_pending;

invariant "pointer order"
  ack_ptr <= send_ptr & send_ptr <= sent_ptr & sent_ptr <= commit_ptr
  & commit_ptr <= write_ptr & sdram_ptr <= write_ptr;

invariant "no unacknowledged word freed"
  ack_ptr <= ack_latch;

invariant "ring holds every unfreed word"
  accepted() - ack_ptr <= RING & accepted() - sdram_ptr <= STAGE;

liveness "every event committed, sent and freed"
  isundefined(event_start) & !stored & isundefined(source_start)
  & ack_ptr = write_ptr & write_ptr >= LAST_START;
