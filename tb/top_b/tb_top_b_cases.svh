// Scenarios of the image B top-level testbench, included into tb_top_b

import "DPI-C" function void tb_add_shaped_pulse(input longint sample, input int channels, input real amplitude,
                                               input real rise, input real decay);
import "DPI-C" function void tb_add_exact_pulse(input longint sample, input int channels, input real step,
                                              input real decay);
import "DPI-C" function void tb_add_train(input longint first, input longint last, input int channels,
                                        input longint period, input longint stagger, input longint width,
                                        input int amplitude);
import "DPI-C" function void tb_noise_channels(input int channels);
import "DPI-C" function void tb_front_end_gain(input int channel, input int gain);
import "DPI-C" function longint tb_reset_lost_expected();
import "DPI-C" function longint tb_restart_index();
import "DPI-C" function int tb_check_energies(input int channel, input real units_per_code, input int window);
import "DPI-C" function int tb_check_held(input int channel);
import "DPI-C" function int tb_check_ratio(input int larger, input int smaller);
import "DPI-C" function int tb_flags_armed_after_restart(input int channels, input longint after);
import "DPI-C" function int tb_long_charge_low(input int channel);
import "DPI-C" function int tb_long_charge_high(input int channel);
import "DPI-C" function longint tb_spec_count(input string name);
import "DPI-C" function void tb_keep_held(input int on);

// Channel settings: rise, flat top, fast filter, CFD delay, fraction, threshold, energy delay,
// decay time constant in samples
typedef struct {
  int rise, flat, fast, cfd_delay, fraction, threshold, energy_delay, decay;
} shaping_t;

function automatic shaping_t channel_shaping(input int channel);
  shaping_t settings [16] = '{
    '{160, 40, 8, 4, 128, 1024, 180, 2000}, '{40, 16, 4, 2, 128, 512, 48, 200},
    '{16, 4, 2, 2, 96, 300, 20, 100},       '{240, 60, 16, 8, 160, 4000, 270, 2000},
    '{80, 20, 6, 3, 128, 700, 90, 400},     '{100, 0, 8, 5, 64, 900, 100, 1000},
    '{24, 8, 3, 1, 200, 400, 28, 120},      '{200, 100, 12, 6, 128, 2500, 250, 3000},
    '{60, 30, 5, 4, 128, 600, 75, 300},     '{120, 40, 10, 5, 150, 1500, 140, 1500},
    '{32, 12, 4, 2, 128, 500, 38, 160},     '{180, 20, 8, 4, 100, 1200, 190, 2500},
    '{50, 50, 6, 3, 128, 650, 75, 250},     '{140, 60, 9, 7, 180, 1100, 170, 1800},
    '{8, 2, 1, 1, 128, 250, 10, 60},        '{400, 100, 16, 15, 128, 5000, 450, 2000}
  };
  return settings[channel];
endfunction

// Pole-zero multiplier and shift for a decay of tau samples, as the reference model's set_decay
function automatic logic [31:0] polezero_word(input int tau);
  real alpha, ratio;
  longint multiplier;
  int shift;
  alpha = $exp(-1.0 / real'(tau));
  ratio = alpha / (1.0 - alpha);
  shift = 0;
  for (int s = 15; s > 0; s--)
    if (longint'(ratio * real'(longint'(1) << s) + 0.5) <= 64'h1FFFF) begin
      shift = s;
      break;
    end
  multiplier = longint'(ratio * real'(longint'(1) << shift) + 0.5);
  if (multiplier > 64'h1FFFF) multiplier = 64'h1FFFF;
  return 32'(multiplier) | (32'(shift) << 24);
endfunction

// Energy shift and gain for four units per code of step, as set_energy_scale
function automatic int energy_shift(input shaping_t s, input logic [31:0] polezero);
  real top, largest;
  int  shift;
  top = (real'(longint'(1) << polezero[27:24]) + real'(polezero[16:0])) * real'(s.rise);
  largest = top * 65535.0 / 4.0;
  shift = 0;
  while (shift < 63 && largest / real'(longint'(1) << shift) > 131071.0) shift++;
  return shift;
endfunction

function automatic logic [31:0] energy_word(input shaping_t s, input logic [31:0] polezero);
  return 32'(s.energy_delay) | (32'(energy_shift(s, polezero)) << 16) | (32'd8 << 24);
endfunction

function automatic logic [31:0] gain_word(input shaping_t s, input logic [31:0] polezero);
  real top, gain;
  top = (real'(longint'(1) << polezero[27:24]) + real'(polezero[16:0])) * real'(s.rise);
  gain = 4.0 * 65536.0 * real'(longint'(1) << energy_shift(s, polezero)) / top;
  if (gain > 65535.0) gain = 65535.0;
  return 32'(longint'(gain + 0.5));
endfunction

// PULSE_GATE: pre-gate, short gate, long gate, charge shift
function automatic logic [31:0] gate_word(input int pre, input int short_gate, input int long_gate, input int shift);
  return 32'(pre) | (32'(short_gate) << 8) | (32'(long_gate) << 16) | (32'(shift) << 24);
endfunction

localparam logic [31:0] TYPICAL_GATES = 32'h0228_0804;

// Gates of the 16 standard settings, from the shortest to the widest, with every charge shift
function automatic logic [31:0] channel_gates(input int channel);
  case (channel)
    0:  return gate_word(4, 8, 40, 2);
    1:  return gate_word(0, 1, 1, 0);
    2:  return gate_word(31, 63, 255, 3);
    3:  return gate_word(10, 20, 200, 4);
    4:  return gate_word(2, 5, 60, 1);
    5:  return gate_word(16, 12, 12, 2);
    6:  return gate_word(8, 30, 120, 3);
    7:  return gate_word(20, 40, 255, 5);
    8:  return gate_word(1, 3, 25, 0);
    9:  return gate_word(12, 16, 100, 2);
    10: return gate_word(6, 10, 80, 1);
    11: return gate_word(25, 50, 230, 6);
    12: return gate_word(3, 6, 48, 0);
    13: return gate_word(18, 24, 160, 7);
    14: return gate_word(5, 2, 9, 1);
    default: return gate_word(30, 63, 255, 2);
  endcase
endfunction

// Settings are written while the channels are off, and every channel is enabled on a flat
// input: a write lands at a strobe the host cannot name, and on a flat input that strobe does
// not matter. Noise starts once the longest shaper span has passed.
task automatic write_shaping(input int channel, input shaping_t s);
  write_register(pulse_register(channel, 0), 32'h4);
  write_settings(channel, s);
endtask

// The same without touching the enable bit, so that a running channel takes them at its next start
task automatic write_settings(input int channel, input shaping_t s);
  logic [31:0] polezero;
  polezero = polezero_word(s.decay);
  write_register(pulse_register(channel, 1), 32'h0080_0008);
  write_register(pulse_register(channel, 2), 32'(s.rise) | (32'(s.flat) << 16));
  write_register(pulse_register(channel, 3), polezero);
  write_register(pulse_register(channel, 4), 32'(s.fast) | (32'(s.cfd_delay) << 8) | (32'(s.fraction) << 16));
  write_register(pulse_register(channel, 5), 32'(s.threshold));
  write_register(pulse_register(channel, 6), energy_word(s, polezero));
  write_register(pulse_register(channel, 7), gain_word(s, polezero));
endtask

task automatic enable_channels();
  for (int channel = 0; channel < NUM_CHANNELS; channel++)
    write_register(pulse_register(channel, 0), 32'h5);
  tb_noise_from(crate_sample_now() + 1500);
  #40us;
endtask

task automatic configure_channels(input bit rate_settings);
  shaping_t rate;
  rate = '{40, 10, 4, 2, 128, 800, 48, 40};
  for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
    write_shaping(channel, rate_settings ? rate : channel_shaping(channel));
    write_register(pulse_register(channel, 11), rate_settings ? TYPICAL_GATES : channel_gates(channel));
  end
  enable_channels();
endtask

// One pulse on the channels of a mask, lead samples from now; returns the crate sample
task automatic pulse_channels(input int channels, input real amplitude, input int lead, output longint sample);
  sample = crate_sample_now() + longint'(lead);
  for (int channel = 0; channel < NUM_CHANNELS; channel++)
    if (channels[channel]) tb_add_pulse(sample, 1 << channel, amplitude, real'(channel_shaping(channel).decay));
endtask

task automatic expect_all_hits(input longint at_least);
  check(tb_hits_missing() == 0, $sformatf("%0d hits released by the model never reached the host", tb_hits_missing()));
  check(tb_hits_received() >= at_least, $sformatf("%0d hits received, at least %0d expected", tb_hits_received(),
                                                  at_least));
  check(code_errors[0] == 0 && code_errors[1] == 0,
        $sformatf("%0d ADC L and %0d ADC R codes off their index", code_errors[0], code_errors[1]));
endtask

function automatic real random_phase();
  return real'(random_range(0, 24999));
endfunction

function automatic real random_skew();
  return real'(random_range(-4500, 4500));
endfunction

// ------------------------------------------------------------------
// Smoke: pulses on all 16 channels, alone, together and piled up

task automatic case_smoke();
  longint sample;
  place_adcs(random_skew(), 0.0);
  power_up();
  configure_channels(1'b0);
  check_role_registers();
  for (int i = 0; i < 4; i++) begin
    pulse_channels(32'hFFFF, 1500.0 + 500.0 * i, 100, sample);
    #30us;
    pulse_channels(32'h5555 << (i & 1), 3000.0, 50, sample);
    pulse_channels(32'h00FF, 1000.0, 53 + 7 * i, sample);
    #40us;
  end
  #60us;
  drain(2ms);
  check_role_registers();
  expect_all_hits(100);
endtask

// ------------------------------------------------------------------
// R5: sync-in with hits in flight on channels of unequal shaping time, four syncs so the
// epoch wraps; the merge orders by epoch, then time

task automatic case_r5();
  longint sample;
  place_adcs(random_skew(), 0.0);
  power_up();
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_SYNC_ENABLE));
  configure_channels(1'b0);
  void'(tb_add_poisson(crate_sample_now() + 200, crate_sample_now() + 24000, 32'hFFFF, 30000.0 * 25.0e-9, 500.0,
                       4000.0, 600.0, seed));
  #60us;
  for (int i = 0; i < 5; i++) begin
    // Pulses on every channel that arm 0.2 to 2 us before the sync (the pulse reaches the
    // role about 24 samples after the ADC samples it), so each hit is timed, completed and
    // merged across it
    pulse_channels(32'hFFFF, 2500.0, 40, sample);
    #(real'(random_range(1850, 3600)) * 1ns);
    sync_in = 1'b1;
    #200ns;
    sync_in = 1'b0;
    #(real'(random_range(70, 90)) * 1us);
  end
  drain(3ms);
  check_role_registers();
  expect_all_hits(200);
  check(tb_hits_flagged(FLAG_UNSYNCED) > 0, "no hit before the first sync");
endtask

// ------------------------------------------------------------------
// R4 and D2: both ADC clocks stop with hits waiting on every channel; after the restart,
// pulses whose shaper spans reach before restart_index

task automatic case_r4();
  longint  sample, restart_crate;
  int      placed, earlier;
  real     phase, skew;
  realtime give_up;
  place_adcs(random_skew(), 0.0);
  power_up();
  configure_channels(1'b0);
  void'(tb_add_poisson(crate_sample_now() + 200, crate_sample_now() + 4000, 32'hFFFF, 50000.0 * 25.0e-9, 500.0,
                       4000.0, 600.0, seed));
  #60us;

  // Hits waiting for their energy samples and held in the merge when the clocks stop. A
  // sample reaches the role about 24 samples after the ADC takes it.
  pulse_channels(32'hFFFF, 3000.0, 20, sample);
  while (crate_sample_now() < sample + 34) #25ns;
  // The wait for the alignment follows it without polling, so the pulses below can be
  // placed a few dozen samples after restart_index
  earlier = alignments;
  phase   = random_phase();
  skew    = random_skew();
  fork
    adc_l.lose_clock(30.0e6, phase);
    adc_r.lose_clock(30.0e6, phase + skew);
  join
  give_up = $realtime + 3ms;
  wait (alignments > earlier || $realtime > give_up);
  check(tb_hits_flagged(FLAG_TRUNCATED) >= 12, $sformatf("%0d hits closed by the fault, 12 or more expected",
                                                         tb_hits_flagged(FLAG_TRUNCATED)));

  // On every channel whose span k + l reaches far enough past its energy delay E, a pulse
  // whose span starts about 11 samples before restart_index
  restart_crate = alignment_index + alignment_offset;
  placed = 0;
  for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
    shaping_t s;
    int       reach;
    s     = channel_shaping(channel);
    reach = s.rise + (s.rise + s.flat > 1023 ? 1023 : s.rise + s.flat) - s.energy_delay - 12;
    if (reach < 45) continue;
    tb_add_pulse(restart_crate + longint'(reach), 1 << channel, 3000.0, real'(s.decay));
    placed++;
  end
  check(crate_sample_now() < restart_crate + 40, "alignment seen too late to place the pulses");
  #200us;
  drain(3ms);

  // Acquisition resumes without reconfiguration
  check_role_registers();
  expect_all_hits(60);
  check(tb_hits_flagged(FLAG_CLOCK_LOSS) >= tb_hits_flagged(FLAG_TRUNCATED) + placed,
        $sformatf("%0d hits flagged clock loss, %0d of them truncated: spans before restart_index not flagged",
                  tb_hits_flagged(FLAG_CLOCK_LOSS), tb_hits_flagged(FLAG_TRUNCATED)));
endtask

// ------------------------------------------------------------------
// R2: delay from an analog step to trigger-out over relocks, against image A's 693.7 to
// 693.8 ns

task automatic measure_step_latency(input int channel, output real latency_ns);
  longint  sample;
  realtime step_time;
  int      rises;
  sample    = crate_sample_now() + 100;
  rises     = trigger_out_rises.size();
  tb_add_step(sample, 1 << channel, 2000);
  tb_add_step(sample + 200, 1 << channel, 0);
  step_time = adc_l.sample_time_ps(sample) / 1000.0;
  #12us;
  latency_ns = -1.0;
  for (int i = rises; i < trigger_out_rises.size(); i++)
    if (trigger_out_rises[i] > step_time) begin
      latency_ns = trigger_out_rises[i] - step_time;
      break;
    end
  check(latency_ns > 0.0, $sformatf("no trigger-out after the step on channel %0d", channel));
endtask

task automatic case_r2(input int relocks);
  real latencies [$];
  real latency, low, high;
  place_adcs(random_skew(), real'(random_range(-20, 20)));
  power_up();
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT);
  write_register(trigger_register(PROC_TRG_OUTMASK), 32'h0808);
  for (int i = 0; i <= relocks; i++) begin
    if (i > 0) lose_both_clocks(20us, random_phase(), random_skew(), 2ms);
    measure_step_latency(3, latency);
    latencies.push_back(latency);
    measure_step_latency(11, latency);
    latencies.push_back(latency);
    $display("lock %0d: step to trigger-out %0.2f ns (ADC L) and %0.2f ns (ADC R)", i, latencies[2 * i],
             latencies[2 * i + 1]);
  end
  low  = latencies[0];
  high = latencies[0];
  foreach (latencies[i]) begin
    if (latencies[i] < low)  low  = latencies[i];
    if (latencies[i] > high) high = latencies[i];
  end
  $display("step to trigger-out: %0.2f to %0.2f ns over %0d locks", low, high, relocks + 1);
  check(low >= 693.6 && high <= 693.9,
        $sformatf("step to trigger-out %0.2f to %0.2f ns, image A measured 693.7 to 693.8 ns", low, high));
  check(code_errors[0] == 0 && code_errors[1] == 0, "codes off their index");
endtask

// ------------------------------------------------------------------
// R3: each domain reset alone in mid-traffic with accesses outstanding

// One write request: the reset, then 63 writes into the domain of a value it already holds.
// Statuses must be OK, then REG_ERR_RESET while the domain is held, then OK again.
task automatic reset_with_accesses(input int domain, input logic [15:0] address, input logic [31:0] data);
  int phase, held;
  host.request_address[0] = REG_CTRL_BASE + CTRL_RESET;
  host.request_data[0]    = 32'd1 << domain;
  for (int i = 1; i < 64; i++) begin
    host.request_address[i] = address;
    host.request_data[i]    = data;
  end
  while (register_busy) #100ns;
  register_busy = 1'b1;
  send_raw_request(request_sequence, 8'd2, 64);
  await_response(request_sequence, 500us);
  request_sequence++;
  register_busy = 1'b0;
  check(host.frame_length > 0, "accesses across the reset not answered");
  check(host.frame_length == 0 || entry_status(0) == 0, "CTRL_RESET write refused");
  held  = 0;
  phase = 0;
  for (int i = 1; i < 64 && host.frame_length > 0; i++) begin
    int status;
    status = entry_status(i);
    if (status == int'(REG_ERR_RESET)) held++;
    if (status != int'(REG_OK) && status != int'(REG_ERR_RESET))
      fail($sformatf("access %0d across the reset of domain %0d: status %0d", i, domain, status));
    if (phase == 0 && status == int'(REG_ERR_RESET)) phase = 1;
    if (phase == 1 && status == int'(REG_OK)) phase = 2;
    if (phase == 2 && status == int'(REG_ERR_RESET))
      fail($sformatf("access %0d: REG_ERR_RESET after the domain answered again", i));
  end
  $display("[%0.1f us] reset of domain %0d: %0d of 63 accesses answered REG_ERR_RESET, first answer %0d",
           $realtime / 1000.0, domain, held, host.frame_length > 0 ? entry_status(1) : -1);
  check(held > 0, "no access met the held domain");
endtask

task automatic case_r3();
  int          earlier;
  logic [31:0] capture_control, value;
  shaping_t    s;
  place_adcs(random_skew(), 0.0);
  power_up();
  configure_channels(1'b0);
  s = channel_shaping(9);

  // Processing resets with hits held in the merge and in the event FIFO
  for (int k = 0; k < 3; k++) begin
    void'(tb_add_poisson(crate_sample_now() + 100, crate_sample_now() + 6000, 32'hFFFF, 60000.0 * 25.0e-9, 500.0,
                         4000.0, 600.0, seed + k));
    #(real'(k == 0 ? 30 : k == 1 ? 80 : 140) * 1us);
    earlier = alignments;
    reset_with_accesses(2, pulse_register(9, 5), 32'(s.threshold));
    wait_for_alignment(earlier + 1, 2ms);
    #200us;
  end

  // Capture resets: each faults the samples, and the full recovery follows
  for (int side = 0; side < 2; side++) begin
    logic [15:0] base;
    base = side == 0 ? REG_CAPL_BASE : REG_CAPR_BASE;
    void'(tb_add_poisson(crate_sample_now() + 100, crate_sample_now() + 4000, 32'hFFFF, 60000.0 * 25.0e-9, 500.0,
                         4000.0, 600.0, seed + 10 + side));
    #50us;
    read_register(base + CAP_CONTROL, capture_control);
    earlier = alignments;
    reset_with_accesses(side, base + CAP_CONTROL, capture_control);
    wait_for_alignment(earlier + 1, 2ms);
    #100us;
  end
  drain(3ms);
  check_role_registers();
  expect_all_hits(100);
  $display("%0d hits released by the model before a reset did not leave the board", tb_hits_lost_in_reset());

  // System reset: the 25 MHz oscillator stops, the system PLL drops lock and every domain is
  // reset. The host asks for a register as soon as sys_rst falls.
  void'(tb_add_poisson(crate_sample_now() + 100, crate_sample_now() + 2000, 32'hFFFF, 60000.0 * 25.0e-9, 500.0,
                       4000.0, 600.0, seed + 20));
  #20us;
  stop_oscillator(5us);
  read_register(REG_CTRL_BASE + CTRL_ID, value);
  check(value == 32'h4447545A, $sformatf("CTRL_ID reads %08x after the system reset", value));
  wait_for_run(3ms);
  read_register(pulse_register(9, 2), value);
  $display("[%0.1f us] after the system reset PULSE_SHAPER of channel 9 reads %08x", $realtime / 1000.0, value);
endtask

// ------------------------------------------------------------------
// Back-pressure: the host withholds acknowledges until the event buffer is full, so the event
// path backs up into the merge. Hits received plus hits refused must equal the model's hits.

task automatic case_backpressure();
  logic [31:0] sent, completed, value;
  longint      pulses;
  place_adcs(random_skew(), 0.0);
  power_up();
  configure_channels(1'b1);
  tb_allow_gaps(1);
  pulses = tb_add_poisson(crate_sample_now() + 200, crate_sample_now() + 100000, 32'hFFFF, 250000.0 * 25.0e-9,
                          500.0, 4000.0, 40.0, seed);
  #100us;
  ack_enable = 1'b0;
  #1500us;
  ack_enable = 1'b1;
  send_host_ack(host_received);
  #1200us;
  drain(3ms);
  completed = 0;
  for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
    read_register(pulse_register(channel, 8), value);
    completed += value;
  end
  read_register(16'h8000, sent);
  $display("%0d pulses: model %0d hits, role %0d completed and %0d sent, host received %0d, %0d refused",
           pulses, tb_hits_produced(), completed, sent, tb_hits_received(), tb_hits_skipped());
  check(longint'(sent) == tb_hits_received(), "PULSE_HITS differs from the hits received");
  check(longint'(completed) == tb_hits_produced(), "hits completed differ from the model's");
  check(longint'(completed - sent) == tb_hits_skipped(), "refused hits and gaps in the hit list differ");
  check(tb_hits_skipped() > 0, "the event path never backed up");
  check_role_registers();
  check(tb_hits_missing() == 0, "hits missing at the end");
endtask

// ------------------------------------------------------------------
// Rate: 250,000 counts/s Poisson on every channel through the event FIFO, SDRAM and Ethernet

task automatic case_rate(input realtime span);
  logic [31:0] write_offset, ack_offset, sent, completed, value;
  longint      pulses, first, last, occupancy_peak, words_before, clocks_before;
  realtime     start, stop;
  place_adcs(random_skew(), 10.0);
  power_up();
  configure_channels(1'b1);
  first  = crate_sample_now() + 200;
  last   = first + longint'(span / 25ns);
  pulses = tb_add_poisson(first, last, 32'hFFFF, 250000.0 * 25.0e-9, 500.0, 4000.0, 40.0, seed);
  $display("%0d pulses over %0.0f us on 16 channels", pulses, span / 1us);
  start = $realtime;
  words_before  = g_sdram[0].u_part.reads + g_sdram[0].u_part.writes;
  clocks_before = g_sdram[0].u_part.clock_count;
  occupancy_peak = 0;
  while (crate_sample_now() < last + 200) begin
    #50us;
    read_register(REG_CTRL_BASE + CTRL_BUF_WRITE, write_offset);
    read_register(REG_CTRL_BASE + CTRL_BUF_ACK, ack_offset);
    if (longint'(write_offset - ack_offset) > occupancy_peak) occupancy_peak = longint'(write_offset - ack_offset);
    if (verbose) $display("[%0.1f us] %0d hits received, buffer %0d bytes", $realtime / 1000.0, tb_hits_received(),
                          write_offset - ack_offset);
  end
  stop = $realtime;
  drain(3ms);
  completed = 0;
  for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
    read_register(pulse_register(channel, 8), value);
    completed += value;
  end
  read_register(16'h8000, sent);
  $display("rate: %0d hits received in %0.1f us of pulses, %0.3f Mhits/s, %0.1f MB/s of hits",
           tb_hits_received(), (stop - start) / 1us, real'(tb_hits_received()) / ((stop - start) / 1us),
           16.0 * real'(tb_hits_received()) / ((stop - start) / 1us));
  $display("rate: role completed %0d and sent %0d, refused %0d, model %0d", completed, sent, completed - sent,
           tb_hits_produced());
  $display("rate: SDRAM %0d bursts in %0d clocks, event buffer peak %0d bytes unacknowledged, merge peak %0d hits",
           g_sdram[0].u_part.reads + g_sdram[0].u_part.writes - words_before,
           g_sdram[0].u_part.clock_count - clocks_before, occupancy_peak, tb_hits_held_peak());
  check(longint'(sent) == tb_hits_received(), "PULSE_HITS differs from the hits received");
  check(longint'(completed) == tb_hits_produced(), "hits completed differ from the model's");
  for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
    read_register(pulse_register(channel, 10), value);
    check(value == 0, $sformatf("channel %0d refused %0d hits", channel, value));
  end
  $display("rate: gates of 8 and 40 samples from 4 before the time sample, %0d hits completed at their long gate's close, the 24-bit sums of u wrapped %0d times",
           tb_spec_count("gate_hits"), tb_spec_count("wraps"));
  check(tb_spec_count("wraps") > 0, "no running sum of u passed 2^23");
  expect_all_hits(20000);
endtask

// ------------------------------------------------------------------
// Capture fault closing 16 hits on every channel at once: 256 hits reach the merge together,
// beyond what the hand-over limit of 96 samples was sized for, and must still leave in order

task automatic case_fault16();
  longint  first, last;
  int      earlier;
  real     phase, skew;
  realtime give_up;
  shaping_t s;
  place_adcs(random_skew(), 0.0);
  power_up();
  for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
    s = '{40, 10, 2, 2, 128, 300, 1500 + 16 * channel, 40};
    write_shaping(channel, s);
  end
  enable_channels();

  // Sixteen pulses 24 samples apart on every channel, all armed and none completed when the
  // clocks stop
  first = crate_sample_now() + 100;
  for (int k = 0; k < 16; k++)
    tb_add_pulse(first + 24 * k, 32'hFFFF, 1200.0 + 50.0 * k, 40.0);
  last = first + 24 * 15;
  while (crate_sample_now() < last + 120) #25ns;
  earlier = alignments;
  phase   = random_phase();
  skew    = random_skew();
  fork
    adc_l.lose_clock(30.0e6, phase);
    adc_r.lose_clock(30.0e6, phase + skew);
  join
  give_up = $realtime + 3ms;
  wait (alignments > earlier || $realtime > give_up);
  check(alignments > earlier, "samples not aligned again after the clock loss");
  #100us;
  drain(3ms);
  check_role_registers();
  expect_all_hits(256);
  check(tb_hits_flagged(FLAG_TRUNCATED) == 256, $sformatf("%0d hits closed by the fault, 256 expected",
                                                         tb_hits_flagged(FLAG_TRUNCATED)));
endtask

// ------------------------------------------------------------------
// Four channels arming once every 4 samples for 8,000 samples, faster than a divider serves
// them (one crossing per 5.5 samples). Hits the role cannot hand over are refused and counted.

task automatic case_fast_arming();
  localparam int FAST_CHANNELS = 16'h4444;
  longint      first, refused;
  logic [31:0] value;
  shaping_t    fast;
  fast = '{4, 2, 1, 1, 128, 200, 10, 8};
  place_adcs(random_skew(), 0.0);
  power_up();
  for (int channel = 0; channel < NUM_CHANNELS; channel++)
    write_shaping(channel, FAST_CHANNELS[channel] ? fast : channel_shaping(channel));
  enable_channels();
  tb_allow_gaps(1);
  first = crate_sample_now() + 100;
  for (longint k = 0; k < 2000; k++)
    tb_add_pulse(first + 4 * k, FAST_CHANNELS, 600.0, 8.0);
  void'(tb_add_poisson(first, first + 8000, 32'hFFFF & ~FAST_CHANNELS, 30000.0 * 25.0e-9, 500.0, 4000.0, 600.0, seed));
  while (crate_sample_now() < first + 8100) #10us;
  drain(3ms);
  check_role_registers();
  expect_all_hits(500);
  refused = 0;
  for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
    // Hits refused at their opening do not complete in the role, those refused by the merge do
    read_register(pulse_register(channel, 8), value);
    check(longint'(value) <= tb_expected_hits(channel) &&
          longint'(value) + tb_hits_refused(channel) >= tb_expected_hits(channel),
          $sformatf("channel %0d completed %0d hits, model %0d with %0d refused", channel, value,
                    tb_expected_hits(channel), tb_hits_refused(channel)));
    if (FAST_CHANNELS[channel])
      check(tb_expected_hits(channel) >= 1900, $sformatf("channel %0d armed %0d times for 2,000 pulses", channel,
                                                         tb_expected_hits(channel)));
    refused += tb_hits_refused(channel);
    if (!FAST_CHANNELS[channel])
      check(tb_hits_refused(channel) == 0, $sformatf("channel %0d at a low rate refused %0d hits", channel,
                                                     tb_hits_refused(channel)));
  end
  $display("fast arming: %0d hits received in order, %0d refused", tb_hits_received(), refused);
endtask

// ------------------------------------------------------------------
// Every kind of channel setting written to running channels while pulses are in their shapers

task automatic case_settings();
  logic [31:0] value;
  place_adcs(random_skew(), 0.0);
  power_up();
  configure_channels(1'b0);
  void'(tb_add_poisson(crate_sample_now() + 100, crate_sample_now() + 20000, 32'hFFFF, 60000.0 * 25.0e-9, 800.0,
                       4000.0, 600.0, seed));
  #30us;
  for (int round = 0; round < 3; round++)
    for (int field = 0; field <= 8; field++) begin
      int       channel;
      shaping_t s;
      channel = random_range(0, 15);
      s = channel_shaping(random_range(0, 15));
      case (field)
        0: value = 32'h1 | (32'(random_range(0, 1)) << 1) | (32'(random_range(0, 1)) << 2);
        1: value = 32'(random_range(4, 10)) | (32'(random_range(16, 1000)) << 16);
        2: value = 32'(s.rise) | (32'(s.flat) << 16);
        3: value = polezero_word(s.decay);
        4: value = 32'(s.fast) | (32'(s.cfd_delay) << 8) | (32'(s.fraction) << 16);
        5: value = 32'(s.threshold);
        6: value = energy_word(s, polezero_word(s.decay));
        7: value = gain_word(s, polezero_word(s.decay));
        default: value = channel_gates(random_range(0, 15));
      endcase
      // Whatever the field, the channel stays enabled
      write_register(pulse_register(channel, field == 8 ? 11 : field), value);
      if (verbose) $display("[%0.1f us] channel %0d offset %0d = %08x", $realtime / 1000.0, channel, field, value);
      #(real'(random_range(3, 12)) * 1us);
    end
  #100us;
  drain(3ms);
  check_role_registers();
  expect_all_hits(200);
endtask

// ------------------------------------------------------------------
// Sync-in pairs at the smallest spacing the epoch order allows, 2,178 samples (more than the
// merge hold of 2,176), with hits in flight on channels of unequal shaping time

task automatic case_sync_close();
  longint sample;
  place_adcs(random_skew(), 0.0);
  power_up();
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_SYNC_ENABLE));
  configure_channels(1'b0);
  void'(tb_add_poisson(crate_sample_now() + 200, crate_sample_now() + 24000, 32'hFFFF, 40000.0 * 25.0e-9, 500.0,
                       4000.0, 600.0, seed));
  #60us;
  for (int i = 0; i < 3; i++) begin
    pulse_channels(32'hFFFF, 2500.0, 40, sample);
    #(real'(random_range(1850, 3600)) * 1ns);
    for (int pass = 0; pass < 2; pass++) begin
      sync_in = 1'b1;
      #200ns;
      sync_in = 1'b0;
      if (pass == 0) begin
        #(2178 * 25ns - 200ns - 2 * 25ns);
        pulse_channels(32'hFFFF, 2000.0, 2, sample);
        #50ns;
      end
    end
    #(real'(random_range(70, 90)) * 1us);
  end
  drain(3ms);
  check_role_registers();
  expect_all_hits(300);
endtask

// ------------------------------------------------------------------
// Host processing reset (CTRL_RESET bit 2) while the merge holds hits. With the pulses over,
// the drain must send every held hit before the reset; with pulses still arriving, hits may be
// lost only at the end of the list.

// PULSE_RESET_LOST against the hits the cover points saw taken into the merge's queues and not
// sent in full before each processing reset, stepped by the last reset or not
longint reset_lost_read = 0;

task automatic check_reset_lost(input bit stepped);
  logic [31:0] value;
  longint      expected;
  read_register(16'h8001, value);
  expected = tb_reset_lost_expected();
  $display("[%0.1f us] PULSE_RESET_LOST %0d, the cover points count %0d", $realtime / 1000.0, value, expected);
  check(expected >= 0 && longint'(value) == expected,
        $sformatf("PULSE_RESET_LOST %0d, %0d hits taken into the merge's queues and not sent in full", value, expected));
  check(stepped == (longint'(value) > reset_lost_read),
        $sformatf("PULSE_RESET_LOST went from %0d to %0d", reset_lost_read, value));
  reset_lost_read = longint'(value);
endtask

task automatic case_reset_merge();
  logic [31:0] value, cuts;
  int          earlier;
  longint      lost, held, waiting;
  place_adcs(random_skew(), 0.0);
  power_up();
  configure_channels(1'b0);

  // Pulses ended, hits still held: the drain completes and nothing is lost
  void'(tb_add_poisson(crate_sample_now() + 100, crate_sample_now() + 3000, 32'hFFFF, 60000.0 * 25.0e-9, 500.0,
                       4000.0, 600.0, seed));
  #(3000 * 25ns + 20us);
  check(tb_hits_held() > 0, "no hit held in the merge at the reset");
  $display("[%0.1f us] processing reset with %0d hits held by the model's merge", $realtime / 1000.0, tb_hits_held());
  read_register(REG_CTRL_BASE + CTRL_DRAIN_CUTS, cuts);
  check(cuts == 0, $sformatf("CTRL_DRAIN_CUTS %0d after power-up", cuts));
  earlier = alignments;
  write_register(REG_CTRL_BASE + CTRL_RESET, 32'h4);
  wait_for_alignment(earlier + 1, 3ms);
  read_register(pulse_register(9, 2), value);
  check(tb_hits_lost_in_reset() == 0 && tb_hits_held_at_resets() == 0,
        $sformatf("%0d hits lost and %0d held at the reset although the pulses had ended", tb_hits_lost_in_reset(),
                  tb_hits_held_at_resets()));
  read_register(REG_CTRL_BASE + CTRL_DRAIN_CUTS, value);
  check(value == cuts, $sformatf("CTRL_DRAIN_CUTS %0d after a drain that completed, %0d before", value, cuts));
  check_reset_lost(0);

  // Steady pulses past the drain time-out: the role is never idle, so the drain is cut, the
  // held hits are lost and counted by the model, and every hit released reaches the host.
  // Pulses every 200 samples on channel 15 keep its long gate open when the reset comes.
  void'(tb_add_poisson(crate_sample_now() + 100, crate_sample_now() + 120000, 32'hFFFF, 20000.0 * 25.0e-9, 500.0,
                       4000.0, 600.0, seed + 1));
  tb_add_train(crate_sample_now() + 100, crate_sample_now() + 120000, 1 << 15, 200, 0, 1, 6000);
  #150us;
  earlier = alignments;
  lost    = tb_hits_lost_in_reset();
  held    = tb_hits_held_at_resets();
  waiting = tb_spec_count("waiting_at_reset");
  write_register(REG_CTRL_BASE + CTRL_RESET, 32'h4);
  wait_for_alignment(earlier + 1, 3ms);
  read_register(REG_CTRL_BASE + CTRL_DRAIN_CUTS, value);
  check(value == cuts + 1, $sformatf("CTRL_DRAIN_CUTS %0d after a drain cut by its time-out, %0d before", value, cuts));
  check(tb_hits_held_at_resets() > held, "no hit held by the merge when a drain was cut by its time-out");
  check(tb_hits_lost_in_reset() == lost, $sformatf("%0d hits released before the cut drain never left the board",
                                                   tb_hits_lost_in_reset() - lost));
  check(tb_spec_count("waiting_at_reset") > waiting, "no hit waiting in a channel when the cut drain ended");
  $display("%0d hits held at the cut drain were lost, %0d more were waiting in the channels",
           tb_hits_held_at_resets() - held, tb_spec_count("waiting_at_reset") - waiting);
  check_reset_lost(1);
  cuts = value;
  #(3ms - 150us);
  drain(3ms);
  check_role_registers();
  expect_all_hits(100);
  lost = tb_hits_lost_in_reset();
  held = tb_hits_held_at_resets();

  // Steady pulses again, but every channel's enable cleared and the hold waited out first: the
  // drain completes and nothing is lost
  void'(tb_add_poisson(crate_sample_now() + 100, crate_sample_now() + 120000, 32'hFFFF, 20000.0 * 25.0e-9, 500.0,
                       4000.0, 600.0, seed + 2));
  #200us;
  for (int channel = 0; channel < NUM_CHANNELS; channel++)
    write_register(pulse_register(channel, 0), 32'h4);
  #100us;
  earlier = alignments;
  write_register(REG_CTRL_BASE + CTRL_RESET, 32'h4);
  wait_for_alignment(earlier + 1, 3ms);
  read_register(REG_CTRL_BASE + CTRL_DRAIN_CUTS, value);
  check(value == cuts, $sformatf("CTRL_DRAIN_CUTS %0d after a reset with the channels off, %0d before", value, cuts));
  check(tb_hits_lost_in_reset() == lost && tb_hits_held_at_resets() == held,
        $sformatf("%0d hits lost and %0d held at a reset with the channels off", tb_hits_lost_in_reset() - lost,
                  tb_hits_held_at_resets() - held));
  check_reset_lost(0);
  drain(3ms);
  check_role_registers();
  expect_all_hits(100);
endtask

// ------------------------------------------------------------------
// R1: ADC phases, bit clock start edges, skew up to 5 ns and drift; every sample of both
// ADCs on its index, and one pulse in all 16 channels gives 16 hits of one crossing time

// With +plant_one_sample, ADC R's channels get the pulse one sample late, and the spread
// must be reported at every lock
bit plant_one_sample = 1'b0;
int planted_spreads = 0, pulsed_locks = 0;

task automatic pulse_one_time(input int lock);
  longint  sample;
  realtime give_up;
  bit      one_time;
  tb_hit_log(1);
  sample = crate_sample_now() + 200;
  if (plant_one_sample) begin
    tb_add_pulse(sample, 32'h00FF, 3000.0, 40.0);
    tb_add_pulse(sample + 1, 32'hFF00, 3000.0, 40.0);
  end else begin
    tb_add_pulse(sample, 32'hFFFF, 3000.0, 40.0);
  end
  give_up = $realtime + 1ms;
  while (tb_logged_hits() < 16 && $realtime < give_up) #20us;
  check(tb_logged_hits() == 16 && tb_logged_channels() == 32'hFFFF,
        $sformatf("lock %0d: %0d hits on channels %04x for one pulse on all 16", lock, tb_logged_hits(),
                  tb_logged_channels()));
  one_time = tb_logged_time_spread() >= 0 && tb_logged_time_spread() < 512;
  pulsed_locks++;
  if (plant_one_sample && !one_time) planted_spreads++;
  check(one_time || plant_one_sample, $sformatf("lock %0d: crossing times of one pulse spread over %0d/1024 samples",
                                                lock, tb_logged_time_spread()));
  check(!one_time || !plant_one_sample, $sformatf("lock %0d: planted one-sample offset not reported", lock));
  $display("lock %0d: 16 hits within %0d/1024 samples", lock, tb_logged_time_spread());
  tb_hit_log(0);
endtask

task automatic case_r1(input int relocks);
  real drift;
  drift = real'(random_range(-40, 40));
  place_adcs(random_skew(), drift);
  power_up();
  configure_channels(1'b1);
  pulse_one_time(0);
  for (int i = 0; i < relocks; i++) begin
    real skew;
    skew = random_skew();
    $display("relock %0d: skew %0.0f ps, drift %0.0f ps/us", i + 1, skew, drift);
    lose_both_clocks(20us, random_phase(), skew, 2ms);
    pulse_one_time(i + 1);
  end
  drain(2ms);
  check(samples_seen > 5000, "too few aligned samples checked");
  expect_all_hits(16 * (relocks + 1));
endtask

// ------------------------------------------------------------------
// Gate charges, each channel in a situation of its own: long gates closing after the energy
// sample (C2), a short hold under a long gate (C3), one shape at two amplitudes (C4), the pile-up
// rules on staircases, 16 waiting hits, the shortest and widest gates and saturated charges

import "DPI-C" function int tb_loss_reasons_after_restart(input int channels, input longint after);
import "DPI-C" function void tb_end_trains(input longint sample);

// Arming steps of 300 then 500 codes, which with kf = 1, D = 1 and alpha = 128 time one sample
// before they arm: one at the first sample and one at each nonzero spacing after it, then back
// to the baseline
task automatic staircase(input int channel, input longint first, input int second, input int third);
  int spacings [3];
  spacings = '{0, second, third};
  for (int k = 0; k < 3; k++) begin
    if (k > 0 && spacings[k] == 0) break;
    tb_add_step(first + spacings[k] - 1, 1 << channel, 800 * k + 300);
    tb_add_step(first + spacings[k], 1 << channel, 800 * k + 800);
  end
  tb_add_step(first + second + third + 250, 1 << channel, 0);
endtask

task automatic case_gates();
  // Saturation channels 9 to 15: charge shift and level in codes above 8,192
  int shift [16] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 3, 3, 4};
  int level [16] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 7808, -7892, 7808, -7892, 7808, -7892, -7892};
  longint      t0;
  int          failures;

  // The larger of two amplitudes on a low baseline to stay in range, and saturation channels at
  // the ADC's midpoint for the gain change
  tb_set_baseline(3, 4000);
  for (int channel = 9; channel < NUM_CHANNELS; channel++) tb_set_baseline(channel, 8192);
  place_adcs(random_skew(), 0.0);
  power_up();
  tb_noise_channels(32'h0180);
  tb_hit_log(1);
  tb_keep_held(1);

  // C2 with a 50 us decay on channels 0 and 1, C3 on 2, C4 on 3 and 4
  write_shaping(0, '{40, 20, 4, 2, 128, 600, 50, 2000});
  write_register(pulse_register(0, 11), gate_word(3, 10, 160, 2));
  write_shaping(1, '{160, 40, 8, 4, 128, 1024, 180, 2000});
  write_register(pulse_register(1, 11), gate_word(4, 12, 255, 3));
  write_shaping(2, '{40, 10, 4, 2, 128, 800, 48, 40});
  write_register(pulse_register(2, 1), 32'h0020_0004);
  write_register(pulse_register(2, 11), gate_word(2, 10, 200, 0));
  for (int channel = 3; channel <= 4; channel++) begin
    write_shaping(channel, '{24, 8, 4, 1, 128, 1000, 30, 30});
    write_register(pulse_register(channel, 11), gate_word(2, 6, 60, 0));
  end

  // Staircases with a long gate of 20 on channel 5, steps every 14 samples under gates of 255 on 6:
  // the 17th to 19th arm while 16 hits wait, and the 20th opens as the first gate closes
  write_shaping(5, '{4, 2, 1, 1, 128, 400, 10, 100});
  write_register(pulse_register(5, 11), gate_word(2, 5, 20, 0));
  write_shaping(6, '{4, 2, 2, 2, 128, 300, 10, 100});
  write_register(pulse_register(6, 11), gate_word(1, 8, 255, 4));

  // Gates of one sample from P = 31, and fields of 0 that act as 1
  write_shaping(7, channel_shaping(6));
  write_register(pulse_register(7, 11), gate_word(31, 1, 1, 0));
  write_shaping(8, channel_shaping(10));
  write_register(pulse_register(8, 11), gate_word(0, 0, 0, 0));

  // Four times the front end's gain, changed while the channel's code is 8,192 so that the
  // sample is zero whichever gain applies, and the widest gates
  for (int channel = 9; channel < NUM_CHANNELS; channel++) begin
    write_register(REG_PROC_BASE + PROC_CHANNEL + 16'(16 * channel) + 16'(PROC_CH_GAIN), 32'hFFFF);
    tb_front_end_gain(channel, 32'hFFFF);
    write_shaping(channel, '{4, 2, 2, 2, 128, 200, 10, 100});
    write_register(pulse_register(channel, 11), gate_word(channel % 2 ? 0 : 31, 63, 255, shift[channel]));
  end

  // Restorer off where u must be the sample itself
  for (int channel = 0; channel < NUM_CHANNELS; channel++)
    write_register(pulse_register(channel, 0), channel == 5 || channel == 6 || channel >= 9 ? 32'h1 : 32'h5);
  tb_noise_from(crate_sample_now() + 1500);
  #40us;
  t0 = crate_sample_now() + 500;

  for (int k = 0; k < 3; k++) begin
    real height;
    height = k == 0 ? 1000.0 : k == 1 ? 2500.0 : 4000.0;
    tb_add_exact_pulse(t0 + 3000 * k, 1 << 0, height, 2000.0);
    tb_add_exact_pulse(t0 + 3000 * k + 7, 1 << 1, height, 2000.0);
    tb_add_pulse(t0 + 2500 * k + 100, 1 << 2, 4000.0, 40.0);
    tb_add_shaped_pulse(t0 + 1500 * k + 50, 1 << 3, 10000.0, 2.0, 30.0);
    tb_add_shaped_pulse(t0 + 1500 * k + 50, 1 << 4, 1000.0, 2.0, 30.0);
  end
  tb_add_exact_pulse(t0 + 9000, 1 << 0, 3000.0, 2000.0);
  tb_add_exact_pulse(t0 + 9070, 1 << 0, 1500.0, 2000.0);
  tb_add_exact_pulse(t0 + 9007, 1 << 1, 3000.0, 2000.0);
  tb_add_exact_pulse(t0 + 9207, 1 << 1, 1500.0, 2000.0);

  staircase(5, t0 + 200, 15, 0);
  staircase(5, t0 + 800, 19, 0);
  staircase(5, t0 + 1400, 20, 0);
  staircase(5, t0 + 2000, 21, 0);
  staircase(5, t0 + 2600, 5, 10);
  for (int k = 0; k < 20; k++) tb_add_step(t0 + 200 + 14 * k, 1 << 6, 400 * (k + 1));
  tb_add_step(t0 + 600, 1 << 6, 0);
  tb_add_step(t0 + 1200, 1 << 6, 450);
  tb_add_step(t0 + 1500, 1 << 6, 0);
  void'(tb_add_poisson(t0, t0 + 10000, 32'h0180, 30000.0 * 25.0e-9, 500.0, 4000.0, 600.0, seed));

  for (int channel = 9; channel < NUM_CHANNELS; channel++) begin
    longint bump;
    bump = t0 + 1500 + 40 * channel;
    tb_add_step(t0, 1 << channel, level[channel]);
    tb_add_step(bump, 1 << channel, level[channel] + 200);
    tb_add_step(bump + 2, 1 << channel, level[channel]);
    tb_add_step(t0 + 3000, 1 << channel, 0);
  end

  while (crate_sample_now() < t0 + 10500) #20us;
  drain(3ms);
  check_role_registers();
  expect_all_hits(60);

  // C2: isolated pulses within one unit of four per code of step
  failures = tb_check_energies(0, 4.0, 6) + tb_check_energies(1, 4.0, 6);
  check(failures == 0, $sformatf("%0d energies of long-gate hits not within one unit of their step", failures));
  check(tb_spec_count("gate_hits") >= 10, $sformatf("%0d hits completed at their long gate's close",
                                                    tb_spec_count("gate_hits")));

  // C3 and C4
  check(tb_check_held(2) == 0, "input baseline or long charge of the short-hold channel");
  check(tb_check_ratio(3, 4) == 0, "short-to-long ratios of one shape at two amplitudes");

  // Pile-up, including a gate opening over the tail of a completed hit, and 16 waiting hits
  check(tb_spec_count("tail_marks") >= 1, "no hit marked for a gate over the tail of a completed hit");
  check(tb_spec_count("sixteen_waiting") >= 3, $sformatf("%0d armings found 16 hits waiting, 3 expected",
                                                         tb_spec_count("sixteen_waiting")));
  check(tb_expected_hits(6) == 18, $sformatf("channel 6 completed %0d hits, 18 expected", tb_expected_hits(6)));

  // Saturation at both ends for shifts 0, 1 and 3, none at shift 4, and the 24-bit sum wrapping
  for (int channel = 9; channel < 15; channel++)
    if (level[channel] > 0)
      check(tb_long_charge_high(channel) == 524287, $sformatf("channel %0d: highest long charge %0d at shift %0d",
                                                             channel, tb_long_charge_high(channel), shift[channel]));
    else
      check(tb_long_charge_low(channel) == -524288, $sformatf("channel %0d: lowest long charge %0d at shift %0d",
                                                             channel, tb_long_charge_low(channel), shift[channel]));
  check(tb_long_charge_low(15) > -524288 && tb_long_charge_low(15) < -400000,
        $sformatf("channel 15: lowest long charge %0d at shift 4", tb_long_charge_low(15)));
  check(tb_spec_count("wraps") > 0, "no 24-bit sum of u wrapped");
  $display("gates: %0d model hits checked against the equations, %0d at their long gate's close, %0d marked for a gate over an earlier tail, %0d armings with 16 waiting, %0d wraps of the 24-bit sum",
           tb_spec_count("hits"), tb_spec_count("gate_hits"), tb_spec_count("tail_marks"),
           tb_spec_count("sixteen_waiting"), tb_spec_count("wraps"));
endtask

// ------------------------------------------------------------------
// Gates interrupted: a sync-in inside the gates of every channel, settings written while gates
// are open (they act only at the next start, here the recovery), both ADC clocks stopping with
// long gates open past their energy samples, then C5 after the restart: E = 6, k = 4, l = 8,
// kf = 2, D = 1, P = 20 and one-sample pulses every 16 samples, one channel later than the one
// before, so that exactly one channel arms ten samples after restart_index. A second loss with
// P = 31 lets gates reach before the channels' start.

task automatic lose_clocks_at(input longint sample);
  int      earlier;
  real     phase, skew;
  realtime give_up;
  while (crate_sample_now() < sample) #25ns;
  earlier = alignments;
  phase   = random_phase();
  skew    = random_skew();
  fork
    adc_l.lose_clock(30.0e6, phase);
    adc_r.lose_clock(30.0e6, phase + skew);
  join
  give_up = $realtime + 3ms;
  wait (alignments > earlier || $realtime > give_up);
  check(alignments > earlier, "samples not aligned again after the clock loss");
endtask

task automatic write_c5(input int pre_gate);
  for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
    write_settings(channel, '{4, 4, 2, 1, 128, 500, 6, 100});
    write_register(pulse_register(channel, 11), gate_word(pre_gate, 4, 8, 0));
    write_register(pulse_register(channel, 0), 32'h1);
  end
endtask

task automatic case_gate_faults();
  longint t0, stop;
  int     reasons, flags;
  place_adcs(random_skew(), 0.0);
  power_up();
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_SYNC_ENABLE));
  tb_noise_channels(0);
  tb_hit_log(1);
  for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
    write_shaping(channel, '{16, 4, 2, 2, 128, 400, 20, 60});
    write_register(pulse_register(channel, 11), gate_word(5 + channel, 10 + channel, 160 + 6 * channel, 2));
    write_register(pulse_register(channel, 0), channel % 2 ? 32'h1 : 32'h5);
  end
  #40us;

  // Sync-in 100 samples after pulses on every channel, inside every long gate
  t0 = crate_sample_now() + 200;
  tb_add_pulse(t0, 32'hFFFF, 2500.0, 60.0);
  while (crate_sample_now() < t0 + 124) #25ns;
  sync_in = 1'b1;
  #200ns;
  sync_in = 1'b0;

  // New settings written while pulses every 200 samples keep gates open; they act at the restart
  t0 = crate_sample_now() + 2000;
  for (int k = 0; k < 40; k++) tb_add_pulse(t0 + 200 * k, 32'hFFFF, 1500.0 + 20.0 * k, 60.0);
  while (crate_sample_now() < t0 + 300) #1us;
  write_c5(20);

  // The clocks stop 150 samples after pulses on every channel, past their energy samples and
  // inside their long gates; after the restart the trains give every channel a pulse
  stop = crate_sample_now() + 400;
  tb_add_pulse(stop - 150, 32'hFFFF, 3000.0, 60.0);
  tb_add_train(stop + 1000, stop + 2000000, 32'hFFFF, 16, 1, 1, 2000);
  lose_clocks_at(stop + 24);
  tb_end_trains(crate_sample_now() + 40);
  #150us;
  check(tb_spec_count("truncated_open") >= 16, $sformatf("%0d hits closed by the fault after their energy sample",
                                                        tb_spec_count("truncated_open")));

  // C5: the arming ten samples after restart_index is flagged by its pre-gate, not by its span.
  // The channels start at restart_index, and with k + l + 16 = 28 the energy baseline is not yet
  // loaded at the energy sample 16 samples later, so that reason (4) comes with it.
  flags   = tb_flags_armed_after_restart(32'hFFFF, 10);
  reasons = tb_loss_reasons_after_restart(32'hFFFF, 10);
  $display("arming ten samples after restart_index: flags %02x, clock-loss reasons %0d", flags, reasons);
  check(flags >= 0 && (flags & (1 << FLAG_CLOCK_LOSS)) != 0, "the arming ten samples after restart_index has no FLAG_CLOCK_LOSS");
  check(reasons >= 0 && (reasons & 3) == 2,
        $sformatf("clock-loss reasons %0d for the arming ten samples after restart_index, the pre-gate (2) without the span (1) expected",
                  reasons));

  // Pre-gates of 31 reaching before the start at the next restart
  write_c5(31);
  stop = crate_sample_now() + 200;
  tb_add_train(stop + 1000, stop + 2000000, 32'hFFFF, 16, 1, 1, 2000);
  lose_clocks_at(stop);
  tb_end_trains(crate_sample_now() + 40);
  #150us;
  check(tb_spec_count("before_start") >= 1, "no gate reached before a channel's start");
  drain(3ms);
  check_role_registers();
  expect_all_hits(100);
  check(tb_spec_count("sync_in_gate") >= 16, $sformatf("%0d hits with a sync-in inside their gates",
                                                      tb_spec_count("sync_in_gate")));
  $display("gate faults: %0d hits checked against the equations, %0d closed by a fault after their energy sample, %0d with a sync-in inside their gates, %0d with gates before their start",
           tb_spec_count("hits"), tb_spec_count("truncated_open"), tb_spec_count("sync_in_gate"),
           tb_spec_count("before_start"));
endtask

// ------------------------------------------------------------------
// Clock loss counts: ADC R's DCO, FCO and lanes stop for 2 to 8 us with no traffic and resume
// on their old timing. ADC R's clock reads absent during the stop, so the loss is confirmed,
// and the stopped frames raise capture_fault: one recovery, both counters step once.

real stop_duration_ps, stop_phase_ps;

task automatic stop_adc_r(input realtime duration, input int stop);
  logic [31:0] faults_before, losses_before, faults_after, losses_after, status;
  int          earlier;
  realtime     give_up;
  read_register(REG_CTRL_BASE + CTRL_FAULT_COUNT, faults_before);
  read_register(REG_CTRL_BASE + CTRL_LOSS_COUNT, losses_before);
  earlier = alignments;
  $display("[%0.1f us] stop %0d: ADC R stops for %0.1f us", $realtime / 1000.0, stop, duration / 1000.0);

  // Resume on the old timing: the phase the drift would have reached by the end of the stop.
  // The stop runs beside the task, so its arguments are module variables.
  stop_duration_ps = duration * 1000.0;
  stop_phase_ps    = adc_r.sample_phase() + adc_r.drift_ps_per_us * duration / 1000.0;
  fork
    adc_r.lose_clock(stop_duration_ps, stop_phase_ps);
  join_none

  // The request goes out 1 us into the stop and is executed about 1.7 us into it
  #1us;
  read_register(REG_CTRL_BASE + CTRL_STATUS, status);
  check(status[CTRL_STATUS_ADC_L_CLOCK] && !status[CTRL_STATUS_ADC_R_CLOCK],
        $sformatf("stop %0d: CTRL_STATUS %08x during the stop, ADC R's clock should read absent and ADC L's present",
                  stop, status));

  give_up = $realtime + 3ms;
  while (alignments == earlier && $realtime < give_up) #5us;
  check(alignments > earlier, $sformatf("stop %0d: samples not aligned again within 3 ms", stop));
  wait_for_run(1ms);
  read_register(REG_CTRL_BASE + CTRL_FAULT_COUNT, faults_after);
  read_register(REG_CTRL_BASE + CTRL_LOSS_COUNT, losses_after);
  $display("[%0.1f us] stop %0d: CTRL_LOSS_COUNT %0d to %0d, CTRL_FAULT_COUNT %0d to %0d", $realtime / 1000.0, stop,
           losses_before[15:0], losses_after[15:0], faults_before[15:0], faults_after[15:0]);
  check(16'(losses_after - losses_before) == 16'd1 && 16'(faults_after - faults_before) == 16'd1,
        $sformatf("stop %0d (%0.1f us): CTRL_LOSS_COUNT stepped by %0d and CTRL_FAULT_COUNT by %0d, 1 each expected",
                  stop, duration / 1000.0, 16'(losses_after - losses_before), 16'(faults_after - faults_before)));
endtask

task automatic case_loss_counts();
  place_adcs(random_skew(), 0.0);
  power_up();
  stop_adc_r(2us, 1);
  stop_adc_r(8us, 2);
  stop_adc_r(real'(random_range(3000, 7000)) * 1ns, 3);
  check(code_errors[0] == 0 && code_errors[1] == 0,
        $sformatf("%0d ADC L and %0d ADC R codes off their index", code_errors[0], code_errors[1]));
endtask

// ------------------------------------------------------------------
// Receive FIFO overflow: sixteen 562-byte register requests of 64 reads each, back to back at
// line rate, the first from the owner and one from each of fifteen other hosts. They queue in
// the receive FIFO while the owner's reads run, until a frame meets a full FIFO. Every frame
// must be answered or counted as dropped, with the overflow flag set.

localparam int BURST_HOSTS = 16;

// End of every frame the host model sends during the burst
bit      burst_watch = 1'b0;
realtime burst_frame_ends [$];

always @(host.tx_frames) if (burst_watch) burst_frame_ends.push_back($realtime);

function automatic logic [15:0] front_end_register(input int entry);
  return REG_PROC_BASE + PROC_CHANNEL + 16'(16 * (entry / 4)) + 16'(entry % 4);
endfunction

function automatic logic [15:0] threshold_of(input int channel);
  return 16'h0100 + 16'(16 * channel);
endfunction

function automatic logic [4:0] disc_of(input int channel);
  return 5'(channel);
endfunction

task automatic case_rx_overflow();
  logic [47:0] owner_mac;
  logic [31:0] owner_ip, status_before, status_after;
  logic [15:0] owner_port, sequence_numbers [BURST_HOSTS];
  int          answers [BURST_HOSTS];
  int          answered, counted;
  string       unanswered;
  realtime     give_up;
  place_adcs(random_skew(), 0.0);
  power_up();

  // Owner's settings to read back: a threshold and a discriminator word per channel
  register_busy = 1'b1;
  for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
    host.request_address[2 * channel]     = front_end_register(4 * channel + int'(PROC_CH_THRESHOLD));
    host.request_data[2 * channel]        = 32'(threshold_of(channel));
    host.request_address[2 * channel + 1] = front_end_register(4 * channel + int'(PROC_CH_DISC));
    host.request_data[2 * channel + 1]    = 32'(disc_of(channel));
  end
  send_raw_request(request_sequence, 8'd2, 32);
  await_response(request_sequence, 300us);
  check(host.frame_length > 0, "no response to the owner's settings");
  for (int entry = 0; entry < 32 && host.frame_length > 0; entry++)
    check(entry_status(entry) == 0, $sformatf("setting write %0d: status %0d", entry, entry_status(entry)));
  request_sequence++;
  register_busy = 1'b0;
  read_register(REG_CTRL_BASE + CTRL_NET_STATUS, status_before);
  check(!status_before[29], $sformatf("CTRL_NET_STATUS %08x shows an overflow before the burst", status_before));

  // The burst: the host model sends queued frames with a 7-byte preamble, the SFD and a
  // 12-byte gap, one 562-byte frame every 4.656 us. Its start moves with the seed, so the
  // receive clock meets the system clock at another phase.
  #(real'(random_range(0, 999)) * 1ns);
  register_busy = 1'b1;
  burst_frame_ends.delete();
  burst_watch = 1'b1;
  owner_mac  = host.source_mac;
  owner_ip   = host.source_ip;
  owner_port = host.host_port;
  for (int entry = 0; entry < 64; entry++) begin
    host.request_address[entry] = front_end_register(entry);
    host.request_data[entry]    = 32'h0;
  end
  for (int k = 0; k < BURST_HOSTS; k++) begin
    answers[k] = 0;
    if (k == 0) begin
      sequence_numbers[k] = request_sequence;
    end else begin
      sequence_numbers[k] = 16'h4000 + 16'(k);
      host.source_mac     = 48'h02_00_00_00_01_00 + 48'(k);
      host.source_ip      = 32'hC0A8_0100 + 32'(110 + k);
      host.host_port      = 16'(7000 + k);
    end
    send_raw_request(sequence_numbers[k], 8'd1, 64);
  end
  host.source_mac = owner_mac;
  host.source_ip  = owner_ip;
  host.host_port  = owner_port;
  $display("[%0.1f us] 16 requests queued", $realtime / 1000.0);

  // Responses until none has come for 60 us
  give_up = $realtime + 1ms;
  while ($realtime < give_up) begin
    int k;
    await_any_response(60us);
    if (host.frame_length == 0) break;
    k = host.frame_u16(36) == owner_port ? 0 : int'(host.frame_u16(36)) - 7000;
    if (k < 0 || k >= BURST_HOSTS || host.payload_le(0, 2) != 32'(sequence_numbers[k])) begin
      fail($sformatf("response to port %0d with sequence number %0d belongs to no request", host.frame_u16(36),
                     host.payload_le(0, 2)));
      continue;
    end
    answers[k]++;
    check(host.frame_u48(0) == (k == 0 ? owner_mac : 48'h02_00_00_00_01_00 + 48'(k)) &&
          host.frame_u32(30) == (k == 0 ? owner_ip : 32'hC0A8_0100 + 32'(110 + k)),
          $sformatf("response to host %0d sent to %012x, %08x", k, host.frame_u48(0), host.frame_u32(30)));
    check(host.payload_le(2, 1) == 32'h81 && host.payload_le(3, 1) == 32'd64 && host.frame_u16(38) == 16'(8 + 516),
          $sformatf("response to host %0d: opcode %02x, count %0d, UDP length %0d", k, host.payload_le(2, 1),
                    host.payload_le(3, 1), host.frame_u16(38)));
    for (int entry = 0; entry < 64; entry++) begin
      logic [31:0] expected, mask;
      int          status;
      status = entry_status(entry);
      case (entry % 4)
        0:       begin expected = 32'h4000;                          mask = 32'hFFFF; end
        1:       begin expected = 32'h0;                             mask = 32'hFFFF; end
        2:       begin expected = 32'(threshold_of(entry / 4));      mask = 32'hFFFF; end
        default: begin expected = 32'(disc_of(entry / 4));           mask = 32'h1F;   end
      endcase
      if (k != 0) begin
        expected = 32'h0;
        mask     = 32'hFFFF_FFFF;
      end
      if (host.payload_le(4 + 8 * entry, 2) != 32'(front_end_register(entry)) || status != (k == 0 ? 0 : 4) ||
          (entry_data(entry) & mask) != expected) begin
        fail($sformatf("response to host %0d, entry %0d: address %04x, status %0d, data %08x; expected %04x, %0d, %08x",
                       k, entry, host.payload_le(4 + 8 * entry, 2), status, entry_data(entry),
                       front_end_register(entry), k == 0 ? 0 : 4, expected));
        break;
      end
    end
  end
  request_sequence++;
  register_busy = 1'b0;
  burst_watch = 1'b0;

  // The stimulus itself: 16 frames, each 582 byte times after the one before
  check(burst_frame_ends.size() == BURST_HOSTS, $sformatf("%0d frames sent in the burst", burst_frame_ends.size()));
  for (int k = 1; k < burst_frame_ends.size(); k++)
    check(burst_frame_ends[k] - burst_frame_ends[k - 1] == 4656.0,
          $sformatf("burst frame %0d ended %0.1f ns after the one before, 4,656 expected", k,
                    burst_frame_ends[k] - burst_frame_ends[k - 1]));

  read_register(REG_CTRL_BASE + CTRL_NET_STATUS, status_after);
  answered = 0;
  unanswered = "";
  for (int k = 0; k < BURST_HOSTS; k++) begin
    if (answers[k] > 0) answered++;
    else                unanswered = {unanswered, $sformatf(" %0d", k)};
    check(answers[k] <= 1, $sformatf("request of host %0d answered %0d times", k, answers[k]));
  end
  counted = int'(8'(status_after[15:8] - status_before[15:8]));
  $display("[%0.1f us] %0d of 16 requests answered (none for hosts%s), %0d frames counted as dropped, CTRL_NET_STATUS %08x to %08x",
           $realtime / 1000.0, answered, unanswered, counted, status_before, status_after);
  check(answers[0] == 1, "the owner's request was not answered");
  check(answered + counted == BURST_HOSTS,
        $sformatf("%0d of 16 requests answered and %0d frames counted in CTRL_NET_STATUS [15:8]: %0d frames neither answered nor counted",
                  answered, counted, BURST_HOSTS - answered - counted));
  check(status_after[29], $sformatf("CTRL_NET_STATUS %08x: receive FIFO overflow not flagged", status_after));
endtask

// ------------------------------------------------------------------
// Restart: every channel running on a flat, noise-free input when ADC R alone stops for 2 us,
// and again at a host processing reset. The model's channels start at the first valid sample
// (restart_index), so nothing the role saw before it may reach a hit. From 1,500 samples after
// each restart, pulses of up to 4,000 codes about 1,500 samples apart on every channel. Every
// hit must be the model's bit for bit, or carry FLAG_CLOCK_LOSS.

import "DPI-C" function void tb_front_end_offset(input int channel, input int offset);
import "DPI-C" function void tb_check_samples(input int on);
import "DPI-C" function void tb_start_when_valid(input int on);
import "DPI-C" function void tb_flagged_may_differ(input int on);
import "DPI-C" function longint tb_settle_flagged();
import "DPI-C" function longint tb_flagged_unmatched();
import "DPI-C" function longint tb_flagged_passed();

localparam int RESTART_PULSES = 8;

// Restorer off on channels 1, 4, 6, 9, 11, 12 and 14, where the front end's offset brings the
// baseline to zero
localparam logic [15:0] RESTART_NO_RESTORER = 16'h5A52;

task automatic configure_restart();
  int kb   [16] = '{8, 4, 10, 12, 6, 9, 3, 11, 7, 12, 5, 10, 8, 6, 11, 4};
  int hold [16] = '{128, 64, 300, 512, 100, 200, 32, 800, 150, 1000, 80, 400, 256, 60, 40, 600};
  int kb2  [16] = '{8, 12, 4, 10, 6, 11, 3, 9, 12, 5, 7, 10, 4, 8, 6, 12};
  tb_check_samples(0);
  for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
    shaping_t    s;
    logic [31:0] polezero;
    int          offset;
    s        = channel_shaping(channel);
    polezero = polezero_word(s.decay);
    offset   = RESTART_NO_RESTORER[channel] ? 25 * (channel - 8) : 0;
    write_register(REG_PROC_BASE + PROC_CHANNEL + 16'(16 * channel) + 16'(PROC_CH_OFFSET), 32'(offset) & 32'hFFFF);
    tb_front_end_offset(channel, offset);
    write_shaping(channel, s);
    write_register(pulse_register(channel, 1), 32'(kb[channel]) | (32'(hold[channel]) << 16));
    write_register(pulse_register(channel, 6),
                   (energy_word(s, polezero) & ~32'h0F00_0000) | (32'(kb2[channel]) << 24));
    write_register(pulse_register(channel, 11), channel_gates(channel));
  end
  #5us;
  tb_check_samples(1);
  for (int channel = 0; channel < NUM_CHANNELS; channel++)
    write_register(pulse_register(channel, 0), RESTART_NO_RESTORER[channel] ? 32'h1 : 32'h5);
  #40us;
endtask

// Pulses on every channel from 1,500 samples after restart_index; returns the crate sample of
// the last one
task automatic pulses_after_restart(output longint last);
  longint restart_crate, sample;
  restart_crate = alignment_index + alignment_offset;
  check(crate_sample_now() < restart_crate + 1000, "alignment seen too late to place the pulses");
  last = 0;
  for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
    sample = restart_crate + 1500 + 40 * channel;
    for (int k = 0; k < RESTART_PULSES; k++) begin
      tb_add_pulse(sample, 1 << channel, real'(random_range(800, 4000)), real'(channel_shaping(channel).decay));
      if (sample > last) last = sample;
      sample += 1500 + random_range(-100, 100);
    end
  end
endtask

// Counts at a restart, to judge the run after it
typedef struct {
  longint produced, flagged, received, mismatched, unmatched;
} restart_counts_t;

function automatic restart_counts_t restart_counts();
  return '{tb_hits_produced(), tb_hits_flagged(FLAG_CLOCK_LOSS), tb_hits_received(), tb_hits_mismatched(),
           tb_flagged_unmatched()};
endfunction

// One hit per pulse on every channel in the model, and every received hit the model's or flagged
task automatic check_restart_run(input string what, input restart_counts_t at_restart);
  restart_counts_t now;
  now = restart_counts();
  for (int channel = 0; channel < NUM_CHANNELS; channel++)
    check(tb_expected_hits(channel) >= RESTART_PULSES && tb_expected_hits(channel) <= RESTART_PULSES + 1,
          $sformatf("%s: the model completed %0d hits on channel %0d for %0d pulses", what, tb_expected_hits(channel),
                    channel, RESTART_PULSES));
  check(now.mismatched == at_restart.mismatched,
        $sformatf("%s: %0d received hits without FLAG_CLOCK_LOSS off the list of the model started at restart_index",
                  what, now.mismatched - at_restart.mismatched));
  $display("[%0.1f us] %s: restart_index %0d, model %0d hits (%0d with FLAG_CLOCK_LOSS), received %0d (%0d off the list, %0d flagged and not the model's)",
           $realtime / 1000.0, what, tb_restart_index(), now.produced - at_restart.produced,
           now.flagged - at_restart.flagged, now.received - at_restart.received,
           now.mismatched - at_restart.mismatched, now.unmatched - at_restart.unmatched);
endtask

task automatic case_restart();
  longint          last;
  int              earlier;
  realtime         give_up;
  restart_counts_t at_restart;
  place_adcs(random_skew(), 0.0);
  tb_noise_channels(0);
  tb_start_when_valid(1);
  tb_flagged_may_differ(1);
  power_up();
  configure_restart();

  // ADC R stops for 2 us in the run state
  at_restart = restart_counts();
  earlier = alignments;
  adc_r.lose_clock(2.0e6, adc_r.sample_phase());
  give_up = $realtime + 3ms;
  wait (alignments > earlier || $realtime > give_up);
  check(alignments > earlier, "samples not aligned again after ADC R stopped");
  pulses_after_restart(last);
  while (crate_sample_now() < last + 1500) #20us;
  drain(3ms);
  check_restart_run("after the clock loss", at_restart);

  // Host processing reset with every channel enabled. On a flat input the samples before
  // restart_index equal the valid ones, so a pulse starts as the domain enters reset and is
  // still decaying in them.
  at_restart = restart_counts();
  earlier = alignments;
  fork
    begin
      @(posedge dut.proc_rst);
      for (int channel = 0; channel < NUM_CHANNELS; channel++)
        tb_add_pulse(crate_sample_now() + 2, 1 << channel, 3000.0, real'(channel_shaping(channel).decay));
    end
  join_none
  write_register(REG_CTRL_BASE + CTRL_RESET, 32'h4);
  wait_for_alignment(earlier + 1, 3ms);
  pulses_after_restart(last);
  while (crate_sample_now() < last + 1500) #20us;
  drain(3ms);
  check_restart_run("after the host processing reset", at_restart);

  void'(tb_settle_flagged());
  check_role_registers();
  expect_all_hits(2 * NUM_CHANNELS * RESTART_PULSES);
  check(tb_hits_lost_in_reset() == 0, $sformatf("%0d hits lost in a reset", tb_hits_lost_in_reset()));
  $display("restart: %0d hits received, %0d of them flagged and not in the model's list, %0d flagged model hits not received",
           tb_hits_received(), tb_flagged_unmatched(), tb_flagged_passed());
endtask

// ------------------------------------------------------------------
// Lane training near three bits of lane skew (shared with image A), with the pulse check of r1

int training_pulses = 0;

task automatic training_start();
  configure_channels(1'b1);
endtask

task automatic training_pulse();
  pulse_one_time(training_pulses);
  training_pulses++;
endtask

task automatic training_end();
  drain(2ms);
  expect_all_hits(16 * training_pulses);
endtask

`include "tb_training.svh"

// ------------------------------------------------------------------

task automatic run_case(input string name);
  case (name)
    "smoke":        case_smoke();
    "r1":           case_r1(2);
    "r5":           case_r5();
    "r4":           case_r4();
    "r2":           case_r2(3);
    "r2long":       case_r2(13);
    "r3":           case_r3();
    "backpressure": case_backpressure();
    "rate":         case_rate(5.5ms);
    "fault16":      case_fault16();
    "fastarming":   case_fast_arming();
    "settings":     case_settings();
    "syncclose":    case_sync_close();
    "resetmerge":   case_reset_merge();
    "gates":        case_gates();
    "gatefaults":   case_gate_faults();
    "losscounts":   case_loss_counts();
    "rxoverflow":   case_rx_overflow();
    "restart":      case_restart();
    "training":     case_training();
    default:        fail({"unknown case ", name});
  endcase
endtask
