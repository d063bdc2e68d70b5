// Serial-LVDS capture of one octal ADC
//
// Every lane passes through a DELAYF and an IDDRX2F clocked by the ADC's own bit clock,
// so each capture clock cycle brings four bits per lane. On a rising align_request we
// sweep every delay line over its 128 taps, centre each lane in the eye nearest its
// stored tap, and find the sync word on every data lane, whose position on lane 0 is the
// frame boundary. With FRAME_LANES = 1 the frame clock is captured too, and once aligned
// we probe both edges of its eye every TRACK_INTERVAL cycles, move all lanes one tap
// towards any drift, and drop alignment when a lane reaches the end of its delay line.
module adc_capture
  import dgtz_pkg::*;
#(
  parameter int SIDE           = 0,
  parameter int FRAME_LANES    = 1,
  parameter int SETTLE_CYCLES  = 12,
  parameter int EYE_CYCLES     = 32,
  parameter int SYNC_TIMEOUT   = 1 << 17,
  parameter int TRACK_INTERVAL = 4096,
  parameter int PROBE_FRAMES   = 16
) (
  input  logic                                   dco,
  input  logic                                   fco,
  input  logic [LANES_PER_ADC-1:0]               lanes,
  output logic                                   capture_clk,
  input  logic                                   rst,
  input  logic                                   align_request,
  output logic                                   aligned,
  output logic                                   align_error,
  output logic                                   frame_valid,
  output logic [LANES_PER_ADC-1:0][ADC_BITS-1:0] frame_data,
  output logic [4:0]                             bit_offset,
  output logic                                   clock_toggle,
  input  logic                                   reg_req,
  input  logic                                   reg_write,
  input  logic [REG_ADDR_BITS-1:0]               reg_addr,
  input  logic [REG_DATA_BITS-1:0]               reg_wdata,
  output logic                                   reg_ack,
  output logic [REG_DATA_BITS-1:0]               reg_rdata,
  output logic                                   reg_err
);

  localparam int LANES      = LANES_PER_ADC + FRAME_LANES;
  localparam int REFERENCE  = 0;
  localparam int LANE_BITS  = $clog2(LANES);
  localparam bit TRACKING   = FRAME_LANES != 0;

  // Without a frame lane this names the last data lane, and every use is under TRACKING
  localparam int FRAME_LANE = LANES - 1;
  localparam int HISTORY    = 18;
  localparam int MIN_EYE    = 8;
  localparam int LOCK_LOSS  = 4;

  // One bit period is 1/560 MHz = 1786 ps, about 71 taps of the assumed 25 ps
  localparam logic [6:0] BIT_TAPS = 7'd71;

  // Sync word and frame clock shape: seven ones, then seven zeros
  localparam logic [ADC_BITS-1:0] FRAME_WORD = 14'h3F80;

  // Edge clock and capture clock
  logic edge_clock;

  ECLKSYNCB u_eclksync (.ECLKI(dco), .STOP(1'b0), .ECLKO(edge_clock));
  CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(edge_clock), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(capture_clk));

  logic clk;
  assign clk = capture_clk;

  // Delay lines and input gearing
  logic [LANES-1:0]       pad;
  logic [LANES-1:0]       delayed;
  logic [LANES-1:0]       delay_loadn, delay_move, delay_direction, delay_limit;
  logic [LANES-1:0][3:0]  gear_word;

  logic unused_fco;

  if (TRACKING) begin : g_frame_pad
    assign pad        = {fco, lanes};
    assign unused_fco = 1'b0;
  end else begin : g_lane_pads
    assign pad        = lanes;
    assign unused_fco = fco;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A         (pad[lane]),
      .LOADN     (delay_loadn[lane]),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction[lane]),
      .Z         (delayed[lane]),
      .CFLAG     (delay_limit[lane])
    );

    IDDRX2F u_iddr (
      .D       (delayed[lane]),
      .SCLK    (clk),
      .ECLK    (edge_clock),
      .RST     (1'b0),
      .ALIGNWD (1'b0),
      .Q0      (gear_word[lane][3]),
      .Q1      (gear_word[lane][2]),
      .Q2      (gear_word[lane][1]),
      .Q3      (gear_word[lane][0])
    );
  end

  // Bit history, newest bit in [0]
  logic [HISTORY-1:0] history [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      history[lane] <= {history[lane][HISTORY-5:0], gear_word[lane]};
  end

  // Gearbox cycle, 28 bits in 7 cycles; cycle g holds bits 4g to 4g+3
  logic [2:0] gear;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)            gear <= '0;
    else if (gear == 6) gear <= '0;
    else                gear <= gear + 3'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) clock_toggle <= 1'b0;
    else     clock_toggle <= !clock_toggle;
  end

  // Align request from the system domain
  logic request_sync, request_last, request_rise;

  sync_bit u_request_sync (.clk(clk), .rst(rst), .d(align_request), .q(request_sync));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) request_last <= 1'b0;
    else     request_last <= request_sync;
  end

  assign request_rise = request_sync && !request_last;

  // Stored calibration, kept through a capture-domain reset: it has a power-up value and
  // no reset
  /* verilator lint_off PROCASSINIT */
  logic [LANES-1:0][6:0] stored_tap = '0;
  /* verilator lint_on PROCASSINIT */
  logic                  track_enable;

  // Tap movement: every lane walks one tap per two cycles towards its target
  logic [LANES-1:0][6:0] tap, target;
  logic                  move_phase;
  logic                  taps_settled;
  logic [LANES-1:0]      lane_differs;
  logic                  target_moved;

  // Each lane compares its own tap and target into a flop beside it, and only these flops
  // reach the mover, because the compare of every lane in one cycle set ADC R's clock. The
  // flags are a cycle old. A tap moved at the last edge was still different when they were
  // taken, and a target written at the last edge raises target_moved, so stale flags can
  // only ask for an extra move cycle, in which no lane moves. A lane raises MOVE only in a
  // cycle that also starts a move phase, so the DELAYF and its tap count never part.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) lane_differs <= '0;
    else
      for (int lane = 0; lane < LANES; lane++) lane_differs[lane] <= tap[lane] != target[lane];
  end

  assign taps_settled = !(|lane_differs) && !target_moved;

  // Sequencer, one-hot in in_state, with the encoded state kept for the status register
  typedef enum logic [3:0] {
    IDLE, LOAD, SWEEP_SETTLE, SWEEP_EVAL, SWEEP_NEXT, CENTRE, CENTRE_SETTLE, WORD,
    TRACK_WAIT, PROBE_SETTLE, PROBE_EVAL, TRACK_APPLY, FAILED, TRACK_END
  } state_t;

  localparam int STATES = 14;

  function automatic logic [STATES-1:0] enter(input state_t next);
    return {{(STATES-1){1'b0}}, 1'b1} << next;
  endfunction

  logic [STATES-1:0] in_state;
  state_t            state;
  logic [6:0]  sweep_tap;
  logic [17:0] timer;
  logic        probe_right;
  logic        left_fail, right_fail;
  logic [6:0]  probe_depth;
  logic        track_limit;

  // Per-lane eye search
  logic [LANES-1:0]      eye_bad;
  logic [LANES-1:0]      in_run;
  logic [LANES-1:0][6:0] run_start;
  logic [LANES-1:0]      have_eye, best_complete;
  logic [LANES-1:0][6:0] best_centre, best_width, best_distance;

  // Word search results per lane
  logic [LANES-1:0][3:0] word_position;
  logic [LANES-1:0]      word_found;

  // Frame timing found by alignment
  logic [3:0]                   frame_start;
  logic [1:0][2:0]              extract_gear;
  logic [LANES-1:0][3:0]        lane_position;
  logic signed [4:0]            lane_offset [LANES];
  logic                         frame_check, frame_ok;
  logic [2:0]                   lock_misses;

  // Error record
  logic        error_no_eye, error_timeout, error_skew, error_lock;
  logic [15:0] lock_error_count, correction_count;

  // Frame start modulo one frame for a frame word ending k bits before the newest bit
  function automatic logic [3:0] frame_start_of(input logic [2:0] cycle, input logic [1:0] k);
    logic [4:0] base;
    base = {cycle, 2'b00} + 5'd4 - 5'(k);
    return 4'(base >= 5'd28 ? base - 5'd28 : base >= 5'd14 ? base - 5'd14 : base);
  endfunction

  // Word search, one lane at a time. Training has time to spare, so a single search
  // serves every lane: the selected lane's words are copied into a history of its own,
  // which takes SEARCH_FILL cycles to fill after the lane changes. The match flags and
  // the position then follow in two steps, with the gearbox cycle delayed to match.
  localparam int SEARCH_FILL = 7;

  logic [3:0]          search_lane;
  logic [2:0]          search_wait;
  logic [ADC_BITS+2:0] search_history;
  logic [3:0]          match;
  logic [2:0]          gear_last, match_gear;
  logic                seen_now;
  logic [3:0]          seen_position;
  logic                word_seen, found_pulse, words_done;
  logic [3:0]          word_count, candidate;
  logic [LANE_BITS-1:0] found_lane;

  always_ff @(posedge clk) begin
    search_history <= {search_history[ADC_BITS-2:0], history[search_lane[LANE_BITS-1:0]][3:0]};
    gear_last      <= gear;
    match_gear     <= gear_last;
    for (int k = 0; k < 4; k++) match[k] <= search_history[k +: ADC_BITS] == FRAME_WORD;
    seen_now      <= |match;
    seen_position <= match[3] ? frame_start_of(match_gear, 2'd3) :
                     match[2] ? frame_start_of(match_gear, 2'd2) :
                     match[1] ? frame_start_of(match_gear, 2'd1) :
                                frame_start_of(match_gear, 2'd0);
  end

  // Values the sequencer's enables need, registered a cycle ahead. The sweep tap and the
  // eyes change only at the end of a tap, and the probe timer only once per frame. The
  // timer compares that end a count are made one below their limit, and they include
  // the state, so a count left from the state before never passes for one just reached.
  // The lock flag may be a cycle stale when tracking starts, in a cycle without a frame
  // check.
  logic [6:0] sweep_next;
  logic       all_eyes, interval_reached, probe_done, lock_settled;
  logic       eye_done, sync_expired, track_started;

  always_ff @(posedge clk) begin
    sweep_next       <= sweep_tap + 7'd1;
    all_eyes         <= &have_eye;
    interval_reached <= in_state[TRACK_WAIT] && timer >= 18'(TRACK_INTERVAL - 1);
    track_started    <= in_state[TRACK_WAIT] && timer >= 18'd3;
    probe_done       <= timer == 18'(PROBE_FRAMES - 1);
    lock_settled     <= timer > 18'd16;
    eye_done         <= in_state[SWEEP_EVAL] && timer == 18'(EYE_CYCLES - 2);
    sync_expired     <= in_state[WORD] && timer == 18'(SYNC_TIMEOUT - 2);
    words_done       <= in_state[WORD] && search_lane == 4'(LANES) && search_wait == '0;
  end

  // Run bookkeeping at the end of one tap's evaluation, one lane at a time in five
  // steps: pick the lane's state from its group of four, pick the group, measure the run,
  // decide, write back
  localparam int GROUPS = (LANES + 3) / 4;

  logic [3:0]       cursor;
  logic [4:0]       step;
  logic             pick_good, pick_in_run, pick_have, pick_complete;
  logic [6:0]       pick_start, pick_stored, pick_distance, pick_width, pick_last;
  logic             run_closes, run_complete, run_better, run_good;
  logic [6:0]       run_width, run_centre, run_distance;
  logic             open_run, close_run, keep_run, last_lane, sweep_advance, sweep_finish;
  logic             sweep_load, run_write;
  logic [LANES-1:0] lane_select;

  logic [GROUPS-1:0]      group_bad, group_in_run, group_have, group_complete;
  logic [GROUPS-1:0][6:0] group_start, group_stored, group_distance, group_width;

  // The lane state sits with each lane across the capture box, so the pick is split in
  // two registered steps. One step from the cursor to every lane's state set ADC L's
  // clock in the full device.
  always_ff @(posedge clk) begin
    if (step[0]) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int member = 0; member < 4; member++) begin
          if (cursor[1:0] == 2'(member) && 4 * group + member < LANES) begin
            group_bad[group]      <= eye_bad[4 * group + member];
            group_in_run[group]   <= in_run[4 * group + member];
            group_start[group]    <= run_start[4 * group + member];
            group_stored[group]   <= stored_tap[4 * group + member];
            group_have[group]     <= have_eye[4 * group + member];
            group_complete[group] <= best_complete[4 * group + member];
            group_distance[group] <= best_distance[4 * group + member];
            group_width[group]    <= best_width[4 * group + member];
          end
        end
      end
    end
    if (step[1]) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (cursor[3:2] == 2'(group)) begin
          pick_good     <= !group_bad[group];
          pick_last     <= group_bad[group] ? sweep_tap - 7'd1 : sweep_tap;
          pick_in_run   <= group_in_run[group];
          pick_start    <= group_start[group];
          pick_stored   <= group_stored[group];
          pick_have     <= group_have[group];
          pick_complete <= group_complete[group];
          pick_distance <= group_distance[group];
          pick_width    <= group_width[group];
        end
      end
    end
    if (step[2]) begin
      run_good     <= pick_good;
      run_closes   <= pick_in_run && (!pick_good || sweep_tap == 7'd127);
      run_width    <= pick_last - pick_start + 7'd1;
      run_centre   <= 7'((8'(pick_start) + 8'(pick_last)) >> 1);
      run_complete <= pick_start != 0 && pick_last != 7'd127;
      if (pick_stored < pick_start)     run_distance <= pick_start - pick_stored;
      else if (pick_stored > pick_last) run_distance <= pick_stored - pick_last;
      else                              run_distance <= '0;
    end
    if (step[3]) begin
      open_run  <= run_good && !pick_in_run;
      close_run <= run_closes;
      keep_run  <= run_width >= 7'(MIN_EYE) && run_better;
      last_lane     <= cursor == 4'(LANES - 1);
      sweep_advance <= cursor == 4'(LANES - 1) && sweep_tap != 7'd127;
      sweep_finish  <= cursor == 4'(LANES - 1) && sweep_tap == 7'd127;
      for (int lane = 0; lane < LANES; lane++) lane_select[lane] <= cursor == 4'(lane);
    end
  end

  // Copy of sweep_advance for the target load, which reaches every lane's target, so the
  // sequencer's own copy drives only its state
  (* keep *)
  always_ff @(posedge clk) begin
    if (step[3]) sweep_load <= cursor == 4'(LANES - 1) && sweep_tap != 7'd127;
  end

  // A complete eye beats a cut one, then the nearer, then the wider
  always_comb begin
    if (!pick_have)                         run_better = 1'b1;
    else if (run_complete != pick_complete) run_better = run_complete;
    else if (run_complete)                  run_better = run_distance < pick_distance;
    else                                    run_better = run_width > pick_width;
  end

  // Write-back, in the sweep's fifth step. Whether the fifth step follows is known in the
  // fourth, so the eye records' enables come from flops and not from the state decode,
  // whose enables set ADC R's clock out of context. Only a new request can break the two
  // steps apart, and LOAD then clears the records anyway.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) run_write <= 1'b0;
    else     run_write <= in_state[SWEEP_NEXT] && step[3] && !request_rise;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_run        <= '0;
      run_start     <= '0;
      have_eye      <= '0;
      best_complete <= '0;
      best_centre   <= '0;
      best_width    <= '0;
      best_distance <= '0;
    end else if (in_state[LOAD]) begin
      in_run        <= '0;
      have_eye      <= '0;
      best_complete <= '0;
    end else if (run_write) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_select[lane] && open_run) begin
          in_run[lane]    <= sweep_tap != 7'd127;
          run_start[lane] <= sweep_tap;
        end
        if (lane_select[lane] && close_run) begin
          in_run[lane] <= 1'b0;
          if (keep_run) begin
            have_eye[lane]      <= 1'b1;
            best_complete[lane] <= run_complete;
            best_centre[lane]   <= run_centre;
            best_width[lane]    <= run_width;
            best_distance[lane] <= run_distance;
          end
        end
      end
    end
  end

  // The reference lane is kept within one bit period in the middle of the delay line
  // (taps 28 to 98), which leaves it 28 taps for drift tracking either way. Its tap then
  // adds a delay of 0.4 to 1.4 bits to the frame arrival that sample_align measures, the
  // same range for both ADCs, so the pairing of their frames does not see it.
  localparam logic [6:0] REFERENCE_LOW  = 7'd28;
  localparam logic [6:0] REFERENCE_HIGH = REFERENCE_LOW + BIT_TAPS;

  function automatic logic [6:0] reference_centre(input logic [6:0] centre);
    return centre >= REFERENCE_HIGH ? centre - BIT_TAPS : centre < REFERENCE_LOW ? centre + BIT_TAPS : centre;
  endfunction

  // Lane offset from the reference lane, taken as each lane's word is found: difference,
  // fold, then store and check. The reference lane is searched first, so its position is
  // in place by the time any difference is taken.
  logic                 difference_valid, folded_valid;
  logic [LANE_BITS-1:0] difference_lane, folded_lane;
  logic signed [5:0]    skew_difference;
  logic signed [4:0]    skew_folded;
  logic                 skew_bad;

  always_ff @(posedge clk) begin
    difference_valid <= found_pulse;
    difference_lane  <= found_lane;
    skew_difference  <= $signed({2'b0, candidate}) - $signed({2'b0, word_position[REFERENCE]});
    folded_valid     <= difference_valid;
    folded_lane      <= difference_lane;
    skew_folded      <= skew_difference >= 6'sd7  ? 5'(skew_difference - 6'sd14) :
                        skew_difference < -6'sd7 ? 5'(skew_difference + 6'sd14) :
                                                   5'(skew_difference);
    if (folded_valid) lane_offset[folded_lane] <= skew_folded;
  end

  // A lane may measure up to four bits although its skew is within three, because each
  // lane takes its own eye and lane 0 is moved by a bit, so the taps of two lanes can lie
  // up to 1.8 bits apart. The deskew therefore takes offsets of -4 to +4.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                          skew_bad <= 1'b0;
    else if (in_state[CENTRE_SETTLE]) skew_bad <= 1'b0;
    else if (folded_valid && (skew_folded > 5'sd4 || skew_folded < -5'sd4)) skew_bad <= 1'b1;
  end

  // Cycles since the taps last stopped moving. The settled flag is registered, so every
  // target change also restarts the count to keep a stale flag from passing for steady.
  logic [4:0] quiet;
  logic       settled;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settled <= 1'b0;
      quiet   <= '0;
    end else begin
      settled <= taps_settled;
      if (!settled || move_phase || target_moved) quiet <= '0;
      else if (quiet != '1)                      quiet <= quiet + 5'd1;
    end
  end

  // Steady is registered to keep the count compare out of the sequencer's enables. A
  // target moved in the last cycle still blocks it, and one moved before that has
  // already cleared the registered copy.
  logic steady, steady_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) steady_seen <= 1'b0;
    else     steady_seen <= settled && !move_phase && !target_moved && quiet > 5'(SETTLE_CYCLES);
  end

  assign steady = steady_seen && !target_moved;

  // Probe positions around the frame lane centre
  logic [6:0] frame_centre;
  logic [7:0] probe_high;

  assign probe_high = 8'(frame_centre) + 8'(probe_depth);

  // Corrections worked out ahead of TRACK_APPLY, from taps that stay put while the frame
  // lane probes. A correction can only go up once the lower probe has failed and only
  // down otherwise, so the direction is known from the end of the first probe, and the
  // second probe only decides whether to move. The end-of-line flag takes two cycles.
  logic [LANES_PER_ADC-1:0][6:0] lane_next;
  logic [6:0]                    centre_next;
  logic [LANES_PER_ADC:0]        lane_near_end;
  logic                          limit_reached;

  function automatic logic [6:0] tap_step(input logic [6:0] value, input logic up);
    logic [6:0] stepped;
    stepped = value + (up ? 7'd1 : 7'h7F);
    return value == (up ? 7'd127 : 7'd0) ? value : stepped;
  endfunction

  // Within one tap of the end the correction moves towards, tap 0 or 127
  function automatic logic near_end(input logic [6:1] value, input logic up);
    return up ? &value : ~|value;
  endfunction

  always_ff @(posedge clk) begin
    centre_next                  <= tap_step(frame_centre, left_fail);
    lane_near_end[LANES_PER_ADC] <= near_end(frame_centre[6:1], left_fail);
    for (int lane = 0; lane < LANES_PER_ADC; lane++) begin
      logic [6:0] lane_target;
      lane_target         = target[lane];
      lane_next[lane]     <= tap_step(lane_target, left_fail);
      lane_near_end[lane] <= near_end(lane_target[6:1], left_fail);
    end
    limit_reached <= |lane_near_end;
  end

  // Sequencer
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_state         <= enter(IDLE);
      aligned          <= 1'b0;
      align_error      <= 1'b0;
      tap              <= '0;
      target           <= '0;
      move_phase       <= 1'b0;
      delay_loadn      <= '1;
      delay_move       <= '0;
      delay_direction  <= '0;
      sweep_tap        <= '0;
      cursor           <= '0;
      step             <= 5'd1;
      timer            <= '0;
      probe_right      <= 1'b0;
      left_fail        <= 1'b0;
      right_fail       <= 1'b0;
      probe_depth      <= 7'd4;
      frame_centre     <= '0;
      target_moved     <= 1'b0;
      track_limit      <= 1'b0;
      eye_bad          <= '0;
      search_lane      <= '0;
      search_wait      <= '0;
      word_seen        <= 1'b0;
      word_count       <= '0;
      candidate        <= '0;
      found_pulse      <= 1'b0;
      found_lane       <= '0;
      word_position    <= '0;
      word_found       <= '0;
      frame_start      <= '0;
      lane_position    <= '0;
      lock_misses      <= '0;
      error_no_eye     <= 1'b0;
      error_timeout    <= 1'b0;
      error_skew       <= 1'b0;
      error_lock       <= 1'b0;
      lock_error_count <= '0;
      correction_count <= '0;
    end else begin
      delay_loadn  <= '1;
      target_moved <= 1'b0;
      found_pulse  <= 1'b0;

      // Tap mover
      if (!move_phase) begin
        for (int lane = 0; lane < LANES; lane++) begin
          delay_direction[lane] <= target[lane] < tap[lane];
          delay_move[lane]      <= tap[lane] != target[lane] && !taps_settled;
        end
        move_phase <= !taps_settled;
      end else begin
        for (int lane = 0; lane < LANES; lane++)
          if (delay_move[lane]) tap[lane] <= delay_direction[lane] ? tap[lane] - 7'd1 : tap[lane] + 7'd1;
        delay_move <= '0;
        move_phase <= 1'b0;
      end

      unique case (1'b1)
        in_state[IDLE]: ;

        // Every delay line back to tap 0
        in_state[LOAD]: begin
          delay_loadn   <= '0;
          tap           <= '0;
          target        <= '0;
          delay_move    <= '0;
          move_phase    <= 1'b0;
          sweep_tap     <= '0;
          cursor        <= '0;
          step          <= 5'd1;
          timer         <= '0;
          target_moved  <= 1'b1;
          in_state      <= enter(SWEEP_SETTLE);
        end

        in_state[SWEEP_SETTLE]: begin
          eye_bad <= '0;
          timer   <= '0;
          if (steady) in_state <= enter(SWEEP_EVAL);
        end

        // A lane is good at this tap when every word repeats the one 14 bits earlier
        in_state[SWEEP_EVAL]: begin
          for (int lane = 0; lane < LANES; lane++)
            if (history[lane][3:0] != history[lane][17:14]) eye_bad[lane] <= 1'b1;
          if (eye_done) in_state <= enter(SWEEP_NEXT);
          timer <= timer + 18'd1;
        end

        in_state[SWEEP_NEXT]: begin
          step  <= {step[3:0], step[4]};
          timer <= '0;
          if (step[4]) begin
            cursor <= last_lane ? '0 : cursor + 4'd1;
            if (sweep_finish) in_state <= enter(CENTRE);
            if (sweep_advance) begin
              sweep_tap    <= sweep_next;
              target_moved <= 1'b1;
              in_state     <= enter(SWEEP_SETTLE);
            end
            if (sweep_load) target <= {LANES{sweep_next}};
          end
        end

        // One cycle for the last lane's eye to reach all_eyes, then centre every lane
        in_state[CENTRE]: begin
          timer <= timer + 18'd1;
          if (timer[0]) begin
            if (all_eyes) begin
              for (int lane = 0; lane < LANES; lane++)
                target[lane] <= lane == REFERENCE ? reference_centre(best_centre[lane]) : best_centre[lane];
              probe_depth  <= (best_width[FRAME_LANE] >> 2) > 7'd4 ? best_width[FRAME_LANE] >> 2 : 7'd4;
              target_moved <= 1'b1;
              in_state     <= enter(CENTRE_SETTLE);
            end else begin
              error_no_eye <= 1'b1;
              in_state     <= enter(FAILED);
            end
            timer <= '0;
          end
        end

        in_state[CENTRE_SETTLE]: begin
          word_found  <= '0;
          word_seen   <= 1'b0;
          search_lane <= '0;
          search_wait <= 3'(SEARCH_FILL);
          timer       <= '0;
          if (steady) in_state <= enter(WORD);
        end

        // The sync word on every data lane, and the frame clock on the frame lane, each
        // seen eight times at one position, lane 0 first
        in_state[WORD]: begin
          if (search_wait != '0) begin
            search_wait <= search_wait - 3'd1;
          end else if (seen_now && search_lane != 4'(LANES)) begin
            if (!word_seen || candidate != seen_position) begin
              word_seen  <= 1'b1;
              candidate  <= seen_position;
              word_count <= '0;
            end else if (word_count == 4'd7) begin
              for (int lane = 0; lane < LANES; lane++)
                if (search_lane == 4'(lane)) begin
                  word_found[lane]    <= 1'b1;
                  word_position[lane] <= candidate;
                end
              found_pulse <= 1'b1;
              found_lane  <= search_lane[LANE_BITS-1:0];
              word_seen   <= 1'b0;
              search_lane <= search_lane + 4'd1;
              search_wait <= 3'(SEARCH_FILL);
            end else begin
              word_count <= word_count + 4'd1;
            end
          end
          timer <= timer + 18'd1;
          if (words_done) begin
            frame_start   <= word_position[REFERENCE];
            lane_position <= word_position;
            frame_centre  <= tap[FRAME_LANE];
            timer         <= '0;
            if (skew_bad) begin
              error_skew <= 1'b1;
              in_state   <= enter(FAILED);
            end else begin
              in_state <= enter(TRACK_WAIT);
            end
          end else if (sync_expired) begin
            error_timeout <= 1'b1;
            in_state      <= enter(FAILED);
          end
        end

        // Drift tracking: wait, probe below the centre, probe above it, correct. Frames
        // are given out once the extraction points have settled. The timer enters from 0
        // and stops one past the interval.
        in_state[TRACK_WAIT]: begin
          if (track_started) aligned <= 1'b1;
          if (TRACKING && interval_reached && track_enable && steady) begin
            timer              <= '0;
            probe_right        <= 1'b0;
            left_fail          <= 1'b0;
            right_fail         <= 1'b0;
            target[FRAME_LANE] <= frame_centre > probe_depth ? frame_centre - probe_depth : '0;
            target_moved       <= 1'b1;
            in_state           <= enter(PROBE_SETTLE);
          end else if (!interval_reached) begin
            timer <= timer + 18'd1;
          end
        end

        in_state[PROBE_SETTLE]: if (TRACKING) begin
          timer <= '0;
          if (steady) in_state <= enter(PROBE_EVAL);
        end

        in_state[PROBE_EVAL]: if (TRACKING) begin
          if (frame_check) begin
            if (!frame_ok && probe_right)  right_fail <= 1'b1;
            if (!frame_ok && !probe_right) left_fail  <= 1'b1;
            timer <= timer + 18'd1;
            if (probe_done) begin
              timer <= '0;
              if (!probe_right) begin
                probe_right        <= 1'b1;
                target[FRAME_LANE] <= probe_high > 8'd127 ? 7'd127 : probe_high[6:0];
                target_moved       <= 1'b1;
                in_state           <= enter(PROBE_SETTLE);
              end else begin
                in_state <= enter(TRACK_APPLY);
              end
            end
          end
        end

        // Back to the centre, moved one tap away from the side that failed
        in_state[TRACK_APPLY]: if (TRACKING) begin
          if (left_fail != right_fail) begin
            if (limit_reached) track_limit <= 1'b1;
            frame_centre       <= centre_next;
            target[FRAME_LANE] <= centre_next;
            for (int lane = 0; lane < LANES_PER_ADC; lane++) target[lane] <= lane_next[lane];
            correction_count <= correction_count + 16'd1;
          end else begin
            target[FRAME_LANE] <= frame_centre;
          end
          target_moved <= 1'b1;
          timer        <= '0;
          in_state     <= enter(TRACK_WAIT);
        end

        // A lane at the end of its delay line can follow no further drift, so alignment
        // is dropped and the recovery trains again from the stored taps
        in_state[TRACK_END]: if (TRACKING) begin
          aligned  <= 1'b0;
          in_state <= enter(FAILED);
        end

        in_state[FAILED]: begin
          aligned     <= 1'b0;
          align_error <= 1'b1;
        end

        default: in_state <= enter(IDLE);
      endcase

      // Tracking at a delay line end
      if (track_limit && in_state[TRACK_WAIT]) in_state <= enter(TRACK_END);

      // Frame lock check at the centre tap
      if (TRACKING && in_state[TRACK_WAIT] && steady && frame_check && lock_settled) begin
        if (frame_ok) lock_misses <= '0;
        else begin
          lock_misses      <= lock_misses + 3'd1;
          lock_error_count <= lock_error_count + 16'd1;
          if (lock_misses == 3'(LOCK_LOSS - 1)) begin
            error_lock <= 1'b1;
            aligned    <= 1'b0;
            in_state   <= enter(FAILED);
          end
        end
      end

      // A new request restarts training from the stored taps
      if (request_rise) begin
        in_state      <= enter(LOAD);
        aligned       <= 1'b0;
        align_error   <= 1'b0;
        error_no_eye  <= 1'b0;
        error_timeout <= 1'b0;
        error_skew    <= 1'b0;
        error_lock    <= 1'b0;
        track_limit   <= 1'b0;
        lock_misses   <= '0;
      end
    end
  end

  // Encoded state for the status register
  always_ff @(posedge clk or posedge rst) begin
    if (rst) state <= IDLE;
    else
      for (int code = 0; code < STATES; code++)
        if (in_state[code]) state <= state_t'(code);
  end

  // Extraction points, derived from the frame start once the words are found. Frame
  // f (0 or 1) of each gearbox cycle ends at bit start+13+14f and is taken one cycle
  // after the cycle that holds its last bit.
  logic [1:0] extract_low [2];

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      logic [5:0] end_bit;
      end_bit = 6'(frame_start) + (f == 0 ? 6'd13 : 6'd27);
      if (end_bit >= 6'd28) end_bit = end_bit - 6'd28;
      extract_gear[f] <= end_bit[4:2] == 3'd6 ? 3'd0 : end_bit[4:2] + 3'd1;
      extract_low[f]  <= end_bit[1:0];
    end
  end

  // Deskew. Each lane's bits are copied into a second history, moved by the lane's offset
  // from lane 0, so that one select serves every lane. The copy takes the gearing's new
  // bits together with the history, so it lags the history by nothing, and deskewed bit k
  // is history bit k + 4 - offset. A shift of 8 is the only one with bit 3 set, and taking
  // it apart from the 8-way select keeps ADC R's capture within its region.
  logic [3:0]  deskew_shift [LANES];
  logic [16:0] deskewed [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [11:0] incoming;
      incoming = {history[lane][7:0], gear_word[lane]};
      deskew_shift[lane] <= 4'(5'sd4 - lane_offset[lane]);
      deskewed[lane]     <= {deskewed[lane][12:0], deskew_shift[lane][3] ? incoming[11:8] :
                                                   incoming[{1'b0, deskew_shift[lane][2:0]} +: 4]};
    end
  end

  // Frame word whose last bit is select bits behind the newest deskewed bit
  function automatic logic [ADC_BITS-1:0] frame_bits(input logic [16:0] bits, input logic [1:0] select);
    case (select)
      2'd0:    return bits[13:0];
      2'd1:    return bits[14:1];
      2'd2:    return bits[15:2];
      default: return bits[16:3];
    endcase
  endfunction

  // Gearbox output, with the frame select worked out two cycles ahead. Each lane takes its
  // own copy of the select, kept apart in synthesis, because one pair of select flops fed
  // every frame bit (126 on ADC R) across the capture box, and those routes set the clock.
  logic       extract_now;
  logic [2:0] gear_next, gear_after;
  logic [1:0] select_ahead;
  logic [1:0] select_now [LANES];

  assign gear_next  = gear == 3'd6 ? 3'd0 : gear + 3'd1;
  assign gear_after = gear == 3'd6 ? 3'd1 : gear == 3'd5 ? 3'd0 : gear + 3'd2;

  always_ff @(posedge clk) begin
    extract_now  <= gear_next == extract_gear[0] || gear_next == extract_gear[1];
    select_ahead <= 2'd3 - extract_low[gear_after == extract_gear[1]];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) select_now[lane] <= select_ahead;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_valid <= 1'b0;
      frame_check <= 1'b0;
    end else begin
      frame_valid <= aligned && extract_now;
      frame_check <= extract_now && (in_state[TRACK_WAIT] || in_state[PROBE_EVAL]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES_PER_ADC; lane++)
      frame_data[lane] <= frame_bits(deskewed[lane], select_now[lane]);
    frame_ok <= frame_bits(deskewed[FRAME_LANE], select_now[FRAME_LANE]) == FRAME_WORD;
  end

  assign bit_offset = {1'b0, frame_start};

  // Register block in three stages: the decode of the held address, the pick of the
  // addressed lane within each group of four, then the read. The address arrives from the
  // register bridge with the request, so the decode stage keeps to a few LUTs per flag and a
  // copy of the lane index. The lane values sit with their lanes across the capture box, and
  // one step from that copy to the read data set ADC R's clock in the full device, so each
  // group is picked next to its lanes first. The decoded cases exclude each other, so the
  // read is an OR of them. Writes use the low bits only.
  logic [3:0] lane_index;
  logic       lane_valid;
  logic       unused_wdata;

  assign unused_wdata = ^reg_wdata[31:7];

  assign lane_index = reg_addr[3:0];
  assign lane_valid = lane_index < 4'(LANES) && reg_addr[15:5] == '0;

  logic                 decode_req, decode_write;
  logic                 decode_stored, decode_lane, decode_control, decode_status, decode_errors;
  logic [LANE_BITS-1:0] decode_index;

  always_ff @(posedge clk) begin
    decode_write <= reg_write;
    decode_index <= lane_index[LANE_BITS-1:0];
    decode_stored  <= lane_valid && !reg_addr[4];
    decode_lane    <= lane_valid && reg_addr[4] && !reg_write;
    decode_control <= reg_addr == CAP_CONTROL;
    decode_status  <= reg_addr == CAP_STATUS && !reg_write;
    decode_errors  <= reg_addr == CAP_ERRORS && !reg_write;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) decode_req <= 1'b0;
    else     decode_req <= reg_req;
  end

  always_ff @(posedge clk) begin
    if (decode_req && decode_write && decode_stored)
      stored_tap[decode_index] <= reg_wdata[6:0];
  end

  // Unit registers
  logic [REG_DATA_BITS-1:0] control_read, errors_read, status_read;

  always_comb begin
    control_read = {31'd0, track_enable};
    errors_read  = {correction_count, lock_error_count};

    status_read        = '0;
    status_read[0]     = aligned;
    status_read[1]     = align_error;
    status_read[7:4]   = state;
    status_read[12:8]  = bit_offset;
    status_read[16]    = track_limit;
    status_read[17]    = error_no_eye;
    status_read[18]    = error_timeout;
    status_read[19]    = error_skew;
    status_read[20]    = error_lock;
    status_read[30]    = 1'(FRAME_LANES);
    status_read[31]    = 1'(SIDE);
  end

  // Pick within each group
  logic                                 read_req, read_error;
  logic [1:0]                           read_group;
  logic [GROUPS-1:0][REG_DATA_BITS-1:0] read_lanes;
  logic [REG_DATA_BITS-1:0]             read_unit;

  function automatic logic [REG_DATA_BITS-1:0] lane_word(input int lane);
    logic [REG_DATA_BITS-1:0] word;
    word = '0;
    if (decode_stored) word[6:0] = stored_tap[lane];
    if (decode_lane) begin
      word[6:0]   = tap[lane];
      word[14:8]  = best_width[lane];
      word[19:16] = lane_position[lane];
      word[24]    = delay_limit[lane];
      word[25]    = have_eye[lane];
      word[26]    = word_found[lane];
    end
    return word;
  endfunction

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      read_lanes[group] <= '0;
      for (int member = 0; member < 4; member++)
        if (decode_index[1:0] == 2'(member) && 4 * group + member < LANES)
          read_lanes[group] <= lane_word(4 * group + member);
    end
    read_group <= 2'(decode_index >> 2);
    read_unit  <= (decode_control ? control_read : '0) | (decode_errors ? errors_read : '0) |
                  (decode_status ? status_read : '0);
    read_error <= !(decode_stored || decode_lane || decode_control || decode_errors || decode_status);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) read_req <= 1'b0;
    else     read_req <= decode_req;
  end

  // Read
  logic [REG_DATA_BITS-1:0] lane_read;

  always_comb begin
    lane_read = '0;
    for (int group = 0; group < GROUPS; group++)
      if (read_group == 2'(group)) lane_read = read_lanes[group];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack      <= 1'b0;
      reg_err      <= 1'b0;
      reg_rdata    <= '0;
      track_enable <= 1'b1;
    end else begin
      reg_ack   <= read_req;
      reg_err   <= read_req && read_error;
      reg_rdata <= '0;
      if (read_req) reg_rdata <= lane_read | read_unit;
      if (decode_req && decode_control && decode_write) track_enable <= reg_wdata[0];
    end
  end

endmodule
