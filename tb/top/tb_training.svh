// Lane training case of both top-level testbenches

// Lane training with an ADC L lane near the assumed skew of three bits. The model runs ADC L's
// lanes apart, each with jitter of its own, and the bit clock's shift against the lanes places
// the eyes. Whatever the bit clock phase and the stored taps, a lane within three bits of lane 0
// must train, the sequencer must reach its run state and all 16 channels must share one index.
// Each bench supplies training_start (its settings after power-up), training_pulse (one pulse
// on all 16 channels, checked to land on one index) and training_end.

localparam real     EYE_TAP_PS       = 25.0;
localparam real     EYE_BIT_TAPS     = 25000.0 / 14.0 / EYE_TAP_PS;

// Lane jitter for eyes of about 20 and about 16 taps
localparam real     JITTER_WIDE_PS   = 680.0;
localparam real     JITTER_NARROW_PS = 740.0;

localparam int      SKEWED_LANE      = 3;
localparam realtime RETRAIN_LIMIT    = 1ms;

logic [31:0] left_lanes [8];
int          left_training_errors = 0;
bit          lane_move_pending = 1'b0;
real         lane_move_ps = 0.0;

always @(posedge dut.capl_align_error) left_training_errors++;

// A step moves its lane as ADC L's capture domain enters reset, so every sample taken as good
// before the reset comes from the lanes as they were trained
always @(posedge dut.capl_rst) begin
  if (lane_move_pending) begin
    adc_l.lane_skew_ps[SKEWED_LANE] = lane_move_ps;
    lane_move_pending = 1'b0;
  end
end

function automatic real bits_to_ps(input real bits);
  return bits * 25000.0 / 14.0;
endfunction

function automatic string lane_position(input real skew_bits);
  if (skew_bits < 0.0) return $sformatf("lane %0d %0.3f bit periods ahead of lane 0", SKEWED_LANE, -skew_bits);
  return $sformatf("lane %0d %0.3f bit periods behind lane 0", SKEWED_LANE, skew_bits);
endfunction

// Eye centre of an ADC L lane in taps, within the first bit. The bit clock edge sits in the
// middle of a bit, so a lane's eyes centre on the clock's shift less the lane's skew.
function automatic real left_eye_centre(input int lane);
  real taps;
  taps = (adc_l.dco_offset_ps - adc_l.lane_skew_ps[lane]) / EYE_TAP_PS;
  return taps - EYE_BIT_TAPS * $floor(taps / EYE_BIT_TAPS);
endfunction

// CAP_LANE_STATUS of every ADC L lane; a read that is not answered OK leaves all ones
task automatic read_left_lanes(input bit required);
  for (int lane = 0; lane < 8; lane++) begin
    logic [15:0] status;
    register_access(1'b0, REG_CAPL_BASE + CAP_LANE_STATUS + 16'(lane), 32'd0, status, left_lanes[lane]);
    if (status != 16'(REG_OK)) begin
      if (required) fail($sformatf("CAP_LANE_STATUS of ADC L lane %0d: status %0d", lane, status));
      left_lanes[lane] = '1;
    end
  end
endtask

function automatic string left_lane_summary();
  string text;
  text = "";
  for (int lane = 0; lane < 8; lane++)
    text = {text, $sformatf(" %0d/%0d/%0d", left_lanes[lane][6:0], left_lanes[lane][14:8], left_lanes[lane][19:16])};
  return text;
endfunction

// The stimulus as trained: every lane with its eye and word, its eye within 6 taps of the
// intended width, and its tap on one of the centres the model gives it
task automatic check_left_eyes(input string step, input int intended_width);
  read_left_lanes(1'b1);
  $display("[%0.1f us] %s: ADC L lanes 0 to 7 at tap/width/word%s", $realtime / 1000.0, step, left_lane_summary());
  for (int lane = 0; lane < 8; lane++) begin
    int  tap, width;
    real error;
    tap   = int'(left_lanes[lane][6:0]);
    width = int'(left_lanes[lane][14:8]);
    error = real'(tap) - left_eye_centre(lane);
    error = error - EYE_BIT_TAPS * $floor(error / EYE_BIT_TAPS + 0.5);
    check(left_lanes[lane][25] && left_lanes[lane][26],
          $sformatf("%s: ADC L lane %0d trained without its eye or its word", step, lane));
    check(width >= intended_width - 6 && width <= intended_width + 6,
          $sformatf("%s: ADC L lane %0d eye %0d taps wide, about %0d intended", step, lane, width, intended_width));
    check(error >= -3.0 && error <= 3.0,
          $sformatf("%s: ADC L lane %0d at tap %0d, %0.1f taps from its eye centres at %0.1f taps plus whole bits",
                    step, lane, tap, error, left_eye_centre(lane)));
  end
endtask

// Host reset of ADC L's capture domain, with the lane moved to skew_bits (negative ahead of
// lane 0) as the reset takes hold. The sequencer must be back in its run state with the
// samples aligned and no training failure on the way, and a pulse on all 16 channels must land
// on one index. A failed step puts the lane back in step and waits for the run state, so the
// next step starts from a running board.
task automatic retrain_step(input string step, input real skew_bits, input int intended_width);
  int          earlier, errors;
  bit          running;
  string       outcome;
  logic [31:0] status;
  realtime     start, give_up;
  earlier = alignments;
  errors  = left_training_errors;
  lane_move_ps      = bits_to_ps(skew_bits);
  lane_move_pending = 1'b1;
  $display("[%0.1f us] %s: %s, capture reset of ADC L", $realtime / 1000.0, step, lane_position(skew_bits));
  write_register(REG_CTRL_BASE + CTRL_RESET, 32'h1);
  start   = $realtime;
  give_up = start + RETRAIN_LIMIT;
  status  = '0;
  while ($realtime < give_up) begin
    #20us;
    read_register(REG_CTRL_BASE + CTRL_STATUS, status);
    if (alignments > earlier && status[14] && status[11]) break;
  end

  running = alignments > earlier && status[14] && status[11];
  outcome = "not running";
  if (running) outcome = "running, but training failed on the way";
  if (lane_move_pending) begin
    fail($sformatf("%s: ADC L's capture domain did not enter reset", step));
    lane_move_pending = 1'b0;
  end else if (!running || status[13] || left_training_errors != errors) begin
    read_left_lanes(1'b0);
    fail($sformatf("%s (%s): %s %0.0f us after the capture reset, CTRL_STATUS %08x, ADC L training failed %0d times, lanes now at tap/width/word%s",
                   step, lane_position(skew_bits), outcome,
                   ($realtime - start) / 1000.0, status, left_training_errors - errors, left_lane_summary()));

    // Every alignment takes an event, so the checker can tell the alignments apart
    adc_l.lane_skew_ps[SKEWED_LANE] = 0.0;
    wait_for_run(3ms);
    training_pulse();
    return;
  end
  $display("[%0.1f us] %s: running again %0.0f us after the capture reset", $realtime / 1000.0, step,
           ($realtime - start) / 1000.0);
  check_left_eyes(step, intended_width);
  training_pulse();
endtask

// New conditions on ADC L across a 20 us loss of both ADC clocks, after which the lanes train
// again from the stored taps
task automatic relock_left(input real jitter_ps, input real centre_taps, input real skew_bits);
  adc_l.lane_jitter_ps            = jitter_ps;
  adc_l.dco_offset_ps             = centre_taps * EYE_TAP_PS;
  adc_l.lane_skew_ps[SKEWED_LANE] = bits_to_ps(skew_bits);
  lose_both_clocks(20us, adc_l.sample_phase(), adc_r.sample_phase() - adc_l.sample_phase(), 2ms);
  wait_for_run(1ms);
  training_pulse();
endtask

task automatic write_left_delay(input int lane, input int tap);
  logic [31:0] value;
  write_register(REG_CAPL_BASE + CAP_LANE_DELAY + 16'(lane), 32'(tap));
  read_register(REG_CAPL_BASE + CAP_LANE_DELAY + 16'(lane), value);
  check(value == 32'(tap), $sformatf("CAP_LANE_DELAY of ADC L lane %0d reads %0d, %0d written", lane, value, tap));
endtask

task automatic case_training();
  real wide_centre, narrow_centre, high_centre, near_three;
  int  lane0_tap;
  place_adcs(random_skew(), 0.0);
  near_three = 2.95 + real'(random_range(0, 50)) / 1000.0;

  // Stored taps 0, lanes in step, eyes of about 20 taps, the eye nearest tap 0 centred at
  // taps 16 to 20
  wide_centre = 16.0 + real'(random_range(0, 16)) / 4.0;
  $display("ADC L eyes about 20 taps wide, centred at %0.2f taps plus whole bits", wide_centre);
  adc_l.lanes_apart    = 1'b1;
  adc_l.lane_jitter_ps = JITTER_WIDE_PS;
  adc_l.dco_offset_ps  = wide_centre * EYE_TAP_PS;
  power_up();
  training_start();
  check_left_eyes("power-up, stored taps 0", 20);
  training_pulse();

  retrain_step("control, 2.4 bits ahead", -2.4, 20);
  retrain_step("stored taps 0, ahead", -near_three, 20);
  retrain_step("stored taps 0, behind", near_three, 20);

  // Lane 3 2.9 bits behind, eyes of about 16 taps, so every lane has two complete eyes. Lane 0
  // trains at taps 28 to 34 from stored taps 0 and keeps its tap as its stored one, while lane 3
  // is stored at 127.
  narrow_centre = 29.0 + real'(random_range(0, 16)) / 4.0;
  $display("ADC L eyes about 16 taps wide, centred at %0.2f taps plus whole bits", narrow_centre);
  relock_left(JITTER_NARROW_PS, narrow_centre, 2.9);
  check_left_eyes("lane 3 2.9 bits behind, stored taps 0", 16);
  lane0_tap = int'(left_lanes[0][6:0]);
  check(lane0_tap >= 28 && lane0_tap <= 34, $sformatf("ADC L lane 0 trained at tap %0d, 28 to 34 intended", lane0_tap));
  for (int lane = 0; lane < 8; lane++)
    check(left_eye_centre(lane) >= real'(left_lanes[lane][14:8]) / 2.0 &&
          left_eye_centre(lane) + EYE_BIT_TAPS + real'(left_lanes[lane][14:8]) / 2.0 <= 127.0,
          $sformatf("ADC L lane %0d without two complete eyes", lane));
  write_left_delay(0, lane0_tap);
  write_left_delay(SKEWED_LANE, 127);
  retrain_step("stored calibration, lane 3 at 127", 2.9, 16);

  // Stored taps 127, lanes in step, eyes of about 20 taps, the eye nearest tap 127 centred at
  // taps 101 to 109
  high_centre = 101.0 + real'(random_range(0, 32)) / 4.0;
  $display("ADC L eyes about 20 taps wide, centred at %0.2f taps less whole bits", high_centre);
  for (int lane = 0; lane < 8; lane++) write_left_delay(lane, 127);
  relock_left(JITTER_WIDE_PS, high_centre - EYE_BIT_TAPS, 0.0);
  check_left_eyes("stored taps 127, lanes in step", 20);
  retrain_step("stored taps 127, behind", near_three, 20);
  retrain_step("stored taps 127, ahead", -near_three, 20);

  training_end();
endtask
