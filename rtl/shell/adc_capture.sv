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
  localparam int HISTORY    = 32;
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

  always_comb begin
    taps_settled = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (tap[lane] != target[lane]) taps_settled = 1'b0;
  end

  // Sequencer
  typedef enum logic [3:0] {
    IDLE, LOAD, SWEEP_SETTLE, SWEEP_EVAL, SWEEP_NEXT, CENTRE, CENTRE_SETTLE, WORD,
    TRACK_WAIT, PROBE_SETTLE, PROBE_EVAL, TRACK_APPLY, FAILED, TRACK_END
  } state_t;

  state_t      state;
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

  // Per-lane word search
  logic [LANES-1:0]      word_seen;
  logic [LANES-1:0][3:0] word_position;
  logic [LANES-1:0][3:0] word_count;
  logic [LANES-1:0]      word_found;

  // Frame timing found by alignment
  logic [3:0]                   frame_start;
  logic [1:0][2:0]              extract_gear;
  logic [3:0]                   extract_index [LANES][2];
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

  // Word search in two steps: the four match flags, then the position
  logic [LANES-1:0]      seen_now;
  logic [LANES-1:0][3:0] seen_position;
  logic [LANES-1:0][3:0] match;
  logic [2:0]            match_gear;

  always_ff @(posedge clk) match_gear <= gear;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_search
    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) match[lane][k] <= history[lane][k +: ADC_BITS] == FRAME_WORD;
      seen_now[lane] <= |match[lane];
      seen_position[lane] <= match[lane][3] ? frame_start_of(match_gear, 2'd3) :
                             match[lane][2] ? frame_start_of(match_gear, 2'd2) :
                             match[lane][1] ? frame_start_of(match_gear, 2'd1) :
                                              frame_start_of(match_gear, 2'd0);
    end
  end

  // Values the sequencer's enables need, registered a cycle ahead. Each one is steady for
  // several cycles before it is used: the sweep tap and the eyes change only at the end of
  // a tap, and the probe timer only once per frame. The interval and lock flags may be a
  // cycle stale when tracking starts, which moves the first probe by a cycle and falls in
  // a cycle without a frame check.
  logic [6:0] sweep_next;
  logic       all_eyes, interval_reached, probe_done, lock_settled;

  always_ff @(posedge clk) begin
    sweep_next       <= sweep_tap + 7'd1;
    all_eyes         <= &have_eye;
    interval_reached <= timer == 18'(TRACK_INTERVAL - 1);
    probe_done       <= timer == 18'(PROBE_FRAMES - 1);
    lock_settled     <= timer > 18'd16;
  end

  // Run bookkeeping at the end of one tap's evaluation, one lane at a time in four
  // steps: pick the lane's state, measure the run, decide, write back
  logic [3:0]       cursor;
  logic [LANE_BITS-1:0] pick_lane;
  logic [1:0]       step;
  logic             pick_good, pick_in_run, pick_have, pick_complete;
  logic [6:0]       pick_start, pick_stored, pick_distance, pick_width, pick_last;
  logic             run_closes, run_complete, run_better, run_good;
  logic [6:0]       run_width, run_centre, run_distance;
  logic             open_run, close_run, keep_run, last_lane, last_tap;
  logic [LANES-1:0] lane_select;

  assign pick_lane = cursor[LANE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (step == 2'd0) begin
      pick_good     <= !eye_bad[pick_lane];
      pick_last     <= eye_bad[pick_lane] ? sweep_tap - 7'd1 : sweep_tap;
      pick_in_run   <= in_run[pick_lane];
      pick_start    <= run_start[pick_lane];
      pick_stored   <= stored_tap[pick_lane];
      pick_have     <= have_eye[pick_lane];
      pick_complete <= best_complete[pick_lane];
      pick_distance <= best_distance[pick_lane];
      pick_width    <= best_width[pick_lane];
    end
    if (step == 2'd1) begin
      run_good     <= pick_good;
      run_closes   <= pick_in_run && (!pick_good || sweep_tap == 7'd127);
      run_width    <= pick_last - pick_start + 7'd1;
      run_centre   <= 7'((8'(pick_start) + 8'(pick_last)) >> 1);
      run_complete <= pick_start != 0 && pick_last != 7'd127;
      if (pick_stored < pick_start)     run_distance <= pick_start - pick_stored;
      else if (pick_stored > pick_last) run_distance <= pick_stored - pick_last;
      else                              run_distance <= '0;
    end
    if (step == 2'd2) begin
      open_run  <= run_good && !pick_in_run;
      close_run <= run_closes;
      keep_run  <= run_width >= 7'(MIN_EYE) && run_better;
      last_lane <= cursor == 4'(LANES - 1);
      last_tap  <= sweep_tap == 7'd127;
      for (int lane = 0; lane < LANES; lane++) lane_select[lane] <= cursor == 4'(lane);
    end
  end

  // A complete eye beats a cut one, then the nearer, then the wider
  always_comb begin
    if (!pick_have)                         run_better = 1'b1;
    else if (run_complete != pick_complete) run_better = run_complete;
    else if (run_complete)                  run_better = run_distance < pick_distance;
    else                                    run_better = run_width > pick_width;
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

  // Lane skew check on the found words: difference, fold, check, then gather
  logic signed [5:0] skew_difference [LANES];
  logic signed [4:0] skew_folded [LANES];
  logic [LANES-1:0]  lane_skew_bad;
  logic              skew_bad;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      skew_difference[lane] <= $signed({2'b0, word_position[lane]}) - $signed({2'b0, word_position[REFERENCE]});
      skew_folded[lane]     <= skew_difference[lane] >= 6'sd7  ? 5'(skew_difference[lane] - 6'sd14) :
                               skew_difference[lane] < -6'sd7 ? 5'(skew_difference[lane] + 6'sd14) :
                                                                5'(skew_difference[lane]);
      lane_skew_bad[lane]   <= skew_folded[lane] > 5'sd3 || skew_folded[lane] < -5'sd3;
    end
    skew_bad <= |lane_skew_bad;
  end

  // Lane offsets from the reference lane, kept with the word positions
  always_ff @(posedge clk) begin
    if (state == WORD && &word_found)
      for (int lane = 0; lane < LANES; lane++) lane_offset[lane] <= skew_folded[lane];
  end

  // Cycles since the taps last stopped moving. The settled flag is registered, so every
  // target change also restarts the count to keep a stale flag from passing for steady.
  logic [4:0] quiet;
  logic       settled, target_moved;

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

  // Corrections worked out a cycle ahead of TRACK_APPLY, from taps that stay put while
  // the frame lane probes
  logic [LANES_PER_ADC-1:0][6:0] lane_up, lane_down;
  logic [6:0]                    centre_up, centre_down;
  logic                          top_reached, bottom_reached;

  always_ff @(posedge clk) begin
    centre_up      <= frame_centre == 7'd127 ? frame_centre : frame_centre + 7'd1;
    centre_down    <= frame_centre == 7'd0 ? frame_centre : frame_centre - 7'd1;
    top_reached    <= frame_centre >= 7'd126;
    bottom_reached <= frame_centre <= 7'd1;
    for (int lane = 0; lane < LANES_PER_ADC; lane++) begin
      lane_up[lane]   <= target[lane] == 7'd127 ? target[lane] : target[lane] + 7'd1;
      lane_down[lane] <= target[lane] == 7'd0 ? target[lane] : target[lane] - 7'd1;
      if (target[lane] >= 7'd126) top_reached <= 1'b1;
      if (target[lane] <= 7'd1)   bottom_reached <= 1'b1;
    end
  end

  // Sequencer
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state            <= IDLE;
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
      step             <= '0;
      timer            <= '0;
      probe_right      <= 1'b0;
      left_fail        <= 1'b0;
      right_fail       <= 1'b0;
      probe_depth      <= 7'd4;
      frame_centre     <= '0;
      target_moved     <= 1'b0;
      track_limit      <= 1'b0;
      eye_bad          <= '0;
      in_run           <= '0;
      run_start        <= '0;
      have_eye         <= '0;
      best_complete    <= '0;
      best_centre      <= '0;
      best_width       <= '0;
      best_distance    <= '0;
      word_seen        <= '0;
      word_position    <= '0;
      word_count       <= '0;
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

      // Tap mover
      if (!move_phase) begin
        for (int lane = 0; lane < LANES; lane++) begin
          delay_direction[lane] <= target[lane] < tap[lane];
          delay_move[lane]      <= tap[lane] != target[lane];
        end
        move_phase <= !taps_settled;
      end else begin
        for (int lane = 0; lane < LANES; lane++)
          if (delay_move[lane]) tap[lane] <= delay_direction[lane] ? tap[lane] - 7'd1 : tap[lane] + 7'd1;
        delay_move <= '0;
        move_phase <= 1'b0;
      end

      case (state)
        IDLE: ;

        // Every delay line back to tap 0
        LOAD: begin
          delay_loadn   <= '0;
          tap           <= '0;
          target        <= '0;
          delay_move    <= '0;
          move_phase    <= 1'b0;
          sweep_tap     <= '0;
          cursor        <= '0;
          step          <= '0;
          in_run        <= '0;
          have_eye      <= '0;
          best_complete <= '0;
          timer         <= '0;
          target_moved  <= 1'b1;
          state         <= SWEEP_SETTLE;
        end

        SWEEP_SETTLE: begin
          eye_bad <= '0;
          timer   <= '0;
          if (steady) state <= SWEEP_EVAL;
        end

        // A lane is good at this tap when every word repeats the one seven cycles earlier
        SWEEP_EVAL: begin
          for (int lane = 0; lane < LANES; lane++)
            if (history[lane][3:0] != history[lane][31:28]) eye_bad[lane] <= 1'b1;
          if (timer == 18'(EYE_CYCLES - 1)) state <= SWEEP_NEXT;
          timer <= timer + 18'd1;
        end

        SWEEP_NEXT: begin
          step  <= step + 2'd1;
          timer <= '0;
          if (step == 2'd3) begin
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
            cursor <= cursor + 4'd1;
            if (last_lane) begin
              cursor <= '0;
              if (last_tap) begin
                state <= CENTRE;
              end else begin
                sweep_tap    <= sweep_next;
                target       <= {LANES{sweep_next}};
                target_moved <= 1'b1;
                state     <= SWEEP_SETTLE;
              end
            end
          end
        end

        // One cycle for the last lane's eye to reach all_eyes, then centre every lane
        CENTRE: begin
          timer <= timer + 18'd1;
          if (timer[0]) begin
            if (all_eyes) begin
              for (int lane = 0; lane < LANES; lane++)
                target[lane] <= lane == REFERENCE ? reference_centre(best_centre[lane]) : best_centre[lane];
              probe_depth  <= (best_width[FRAME_LANE] >> 2) > 7'd4 ? best_width[FRAME_LANE] >> 2 : 7'd4;
              target_moved <= 1'b1;
              state        <= CENTRE_SETTLE;
            end else begin
              error_no_eye <= 1'b1;
              state        <= FAILED;
            end
            timer <= '0;
          end
        end

        CENTRE_SETTLE: begin
          word_seen  <= '0;
          word_count <= '0;
          word_found <= '0;
          timer      <= '0;
          if (steady) state <= WORD;
        end

        // The sync word on every data lane, and the frame clock on the frame lane, each
        // seen eight times at one position
        WORD: begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (seen_now[lane] && !word_found[lane]) begin
              if (!word_seen[lane] || word_position[lane] != seen_position[lane]) begin
                word_seen[lane]     <= 1'b1;
                word_position[lane] <= seen_position[lane];
                word_count[lane]    <= '0;
              end else if (word_count[lane] == 4'd7) begin
                word_found[lane] <= 1'b1;
              end else begin
                word_count[lane] <= word_count[lane] + 4'd1;
              end
            end
          end
          timer <= timer + 18'd1;
          if (&word_found) begin
            frame_start   <= word_position[REFERENCE];
            lane_position <= word_position;
            frame_centre  <= tap[FRAME_LANE];
            timer         <= '0;
            if (skew_bad) begin
              error_skew <= 1'b1;
              state      <= FAILED;
            end else begin
              state <= TRACK_WAIT;
            end
          end else if (timer == 18'(SYNC_TIMEOUT - 1)) begin
            error_timeout <= 1'b1;
            state         <= FAILED;
          end
        end

        // Drift tracking: wait, probe below the centre, probe above it, correct. Frames
        // are given out once the extraction points have settled. The timer enters from 0
        // and stops at the interval, so an equality is enough and keeps a comparator out
        // of the timer's own path.
        TRACK_WAIT: begin
          if (timer >= 18'd4) aligned <= 1'b1;
          if (TRACKING && interval_reached && track_enable && steady) begin
            timer              <= '0;
            probe_right        <= 1'b0;
            left_fail          <= 1'b0;
            right_fail         <= 1'b0;
            target[FRAME_LANE] <= frame_centre > probe_depth ? frame_centre - probe_depth : '0;
            target_moved       <= 1'b1;
            state              <= PROBE_SETTLE;
          end else if (timer != 18'(TRACK_INTERVAL - 1)) begin
            timer <= timer + 18'd1;
          end
        end

        PROBE_SETTLE: if (TRACKING) begin
          timer <= '0;
          if (steady) state <= PROBE_EVAL;
        end

        PROBE_EVAL: if (TRACKING) begin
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
                state              <= PROBE_SETTLE;
              end else begin
                state <= TRACK_APPLY;
              end
            end
          end
        end

        // Back to the centre, moved one tap away from the side that failed
        TRACK_APPLY: if (TRACKING) begin
          if (left_fail && !right_fail) begin
            if (top_reached) track_limit <= 1'b1;
            frame_centre       <= centre_up;
            target[FRAME_LANE] <= centre_up;
            for (int lane = 0; lane < LANES_PER_ADC; lane++) target[lane] <= lane_up[lane];
            correction_count <= correction_count + 16'd1;
          end else if (right_fail && !left_fail) begin
            if (bottom_reached) track_limit <= 1'b1;
            frame_centre       <= centre_down;
            target[FRAME_LANE] <= centre_down;
            for (int lane = 0; lane < LANES_PER_ADC; lane++) target[lane] <= lane_down[lane];
            correction_count <= correction_count + 16'd1;
          end else begin
            target[FRAME_LANE] <= frame_centre;
          end
          target_moved <= 1'b1;
          timer        <= '0;
          state        <= TRACK_WAIT;
        end

        // A lane at the end of its delay line can follow no further drift, so alignment
        // is dropped and the recovery trains again from the stored taps
        TRACK_END: if (TRACKING) begin
          aligned <= 1'b0;
          state   <= FAILED;
        end

        FAILED: begin
          aligned     <= 1'b0;
          align_error <= 1'b1;
        end

        default: state <= IDLE;
      endcase

      // Tracking at a delay line end
      if (track_limit && state == TRACK_WAIT) state <= TRACK_END;

      // Frame lock check at the centre tap
      if (TRACKING && state == TRACK_WAIT && steady && frame_check && lock_settled) begin
        if (frame_ok) lock_misses <= '0;
        else begin
          lock_misses      <= lock_misses + 3'd1;
          lock_error_count <= lock_error_count + 16'd1;
          if (lock_misses == 3'(LOCK_LOSS - 1)) begin
            error_lock <= 1'b1;
            aligned    <= 1'b0;
            state      <= FAILED;
          end
        end
      end

      // A new request restarts training from the stored taps
      if (request_rise) begin
        state         <= LOAD;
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

  // Extraction points, derived from the frame start once the words are found. Frame
  // f (0 or 1) of each gearbox cycle ends at bit start+13+14f and is taken one cycle
  // after the cycle that holds its last bit; its last bit then sits 4 to 7 bits behind
  // the newest one, shifted by the lane's own skew.
  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      logic [5:0] end_bit;
      end_bit = 6'(frame_start) + (f == 0 ? 6'd13 : 6'd27);
      if (end_bit >= 6'd28) end_bit = end_bit - 6'd28;
      extract_gear[f] <= end_bit[4:2] == 3'd6 ? 3'd0 : end_bit[4:2] + 3'd1;
      for (int lane = 0; lane < LANES; lane++)
        extract_index[lane][f] <= 4'(5'sd6 - $signed({3'b0, end_bit[1:0]}) - lane_offset[lane]);
    end
  end

  // Frame word whose last bit is index+1 bits behind the newest; window is history[23:1]
  function automatic logic [ADC_BITS-1:0] frame_bits(input logic [22:0] window, input logic [3:0] index);
    case (index)
      4'd1:    return window[14:1];
      4'd2:    return window[15:2];
      4'd3:    return window[16:3];
      4'd4:    return window[17:4];
      4'd5:    return window[18:5];
      4'd6:    return window[19:6];
      4'd7:    return window[20:7];
      4'd8:    return window[21:8];
      4'd9:    return window[22:9];
      default: return window[13:0];
    endcase
  endfunction

  // Gearbox output, with the frame select worked out for the cycle ahead
  logic       extract_now;
  logic [2:0] gear_next;
  logic [3:0] index_now [LANES];

  assign gear_next = gear == 3'd6 ? 3'd0 : gear + 3'd1;

  always_ff @(posedge clk) begin
    extract_now    <= gear_next == extract_gear[0] || gear_next == extract_gear[1];
    for (int lane = 0; lane < LANES; lane++)
      index_now[lane] <= extract_index[lane][gear_next == extract_gear[1]];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_valid <= 1'b0;
      frame_check <= 1'b0;
    end else begin
      frame_valid <= aligned && extract_now;
      frame_check <= extract_now && (state == TRACK_WAIT || state == PROBE_EVAL);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES_PER_ADC; lane++)
      frame_data[lane] <= frame_bits(history[lane][23:1], index_now[lane]);
    frame_ok <= frame_bits(history[FRAME_LANE][23:1], index_now[FRAME_LANE]) == FRAME_WORD;
  end

  assign bit_offset = {1'b0, frame_start};

  // Register block in two stages: the decode of the held address, then the read. Writes
  // use the low bits only.
  logic [3:0] lane_index;
  logic       lane_valid;
  logic       unused_wdata;

  assign unused_wdata = ^reg_wdata[31:7];

  assign lane_index = reg_addr[3:0];
  assign lane_valid = lane_index < 4'(LANES) && reg_addr[15:5] == '0;

  logic       decode_req, decode_write;
  logic       decode_stored, decode_lane, decode_control, decode_status, decode_errors;
  logic [LANE_BITS-1:0] decode_index;

  always_ff @(posedge clk) begin
    decode_write   <= reg_write;
    decode_index   <= lane_index[LANE_BITS-1:0];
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

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack      <= 1'b0;
      reg_err      <= 1'b0;
      reg_rdata    <= '0;
      track_enable <= 1'b1;
    end else begin
      reg_ack   <= decode_req;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      if (decode_req) begin
        if (decode_stored) begin
          reg_rdata[6:0] <= stored_tap[decode_index];
        end else if (decode_lane) begin
          reg_rdata[6:0]   <= tap[decode_index];
          reg_rdata[14:8]  <= best_width[decode_index];
          reg_rdata[19:16] <= lane_position[decode_index];
          reg_rdata[24]    <= delay_limit[decode_index];
          reg_rdata[25]    <= have_eye[decode_index];
          reg_rdata[26]    <= word_found[decode_index];
        end else if (decode_control) begin
          if (decode_write) track_enable <= reg_wdata[0];
          reg_rdata <= {31'd0, track_enable};
        end else if (decode_errors) begin
          reg_rdata <= {correction_count, lock_error_count};
        end else if (decode_status) begin
          reg_rdata[0]     <= aligned;
          reg_rdata[1]     <= align_error;
          reg_rdata[7:4]   <= state;
          reg_rdata[12:8]  <= bit_offset;
          reg_rdata[16]    <= track_limit;
          reg_rdata[17]    <= error_no_eye;
          reg_rdata[18]    <= error_timeout;
          reg_rdata[19]    <= error_skew;
          reg_rdata[20]    <= error_lock;
          reg_rdata[30]    <= 1'(FRAME_LANES);
          reg_rdata[31]    <= 1'(SIDE);
        end else begin
          reg_err <= 1'b1;
        end
      end
    end
  end

endmodule
