// Scenarios of the top-level testbench, included into tb_top

localparam int SHAPE_PULSE = 0;
localparam int SHAPE_STEP  = 1;

// Pulse on the given channels; returns the crate sample of its start
task automatic pulse_channels(input int channels, input int amplitude, input int lead, output longint sample);
  sample = crate_sample_now() + longint'(lead);
  tb_add_pulse(sample, channels, amplitude, SHAPE_PULSE);
endtask

// Discriminator trigger from a pulse on every channel: the event must sit on the model's
// first hit, and the model's hits must share that index on all 16 channels
task automatic pulse_trigger_check(input int amplitude);
  longint sample, hit, trigger_index;
  int     events;
  events = tb_events_checked();
  pulse_channels(32'hFFFF, amplitude, 200, sample);
  wait_for_events(events + 1, 1ms);
  hit = tb_model_first_hit(0, sample - alignment_offset - 4, sample - alignment_offset + 20);
  trigger_index = tb_last_trigger_index();
  check(hit >= 0, "model shows no hit for the pulse");
  check(trigger_index == hit, $sformatf("discriminator event at index %0d, model hit at %0d", trigger_index, hit));
  for (int channel = 1; channel < NUM_CHANNELS; channel++)
    check(tb_model_first_hit(channel, hit - 4, hit + 20) == hit,
          $sformatf("model hit of channel %0d not on index %0d", channel, hit));
endtask

function automatic real random_phase();
  return real'(random_range(0, 24999));
endfunction

function automatic real random_skew();
  return real'(random_range(-4500, 4500));
endfunction

// ------------------------------------------------------------------
// Smoke: power-up, alignment, full events on all channels, discriminator triggers

task automatic case_smoke();
  place_adcs(random_skew(), 0.0);
  power_up();
  configure_full_events(1024, 256);
  tb_allow_trigger_flags(1 << FLAG_SOFTWARE);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT);

  // Software triggers, spaced so that a buffer is always free
  for (int i = 0; i < 3; i++) begin
    #150us;
    software_trigger(TRG_RUN_BIT);
  end

  // Discriminator triggers in short windows, one pulse at a time
  drain(2ms);
  configure_full_events(256, 64);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_ENABLE));
  pulse_trigger_check(2000);
  pulse_trigger_check(3000);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT);

  drain(2ms);
  expect_accepted_equals_events(0);
  check(tb_events_checked() == 5, $sformatf("%0d events, 5 expected", tb_events_checked()));
  check(samples_seen > 10000, "too few aligned samples checked");
endtask

// ------------------------------------------------------------------
// R9: sub-threshold pulses on one channel fire image A's trigger FIR, with zero suppression

task automatic case_fir();
  localparam int CHANNEL = 5;
  longint first_index, last_pulse;
  logic [31:0] hits;
  place_adcs(random_skew(), 0.0);
  power_up();
  configure_full_events(128, 32);
  tb_allow_trigger_flags(1 << FLAG_ROLE_TRIGGER);

  // Rising-pin_edge FIR on one channel: four taps of +1 and four of -1, so the baseline cancels
  for (int tap = 0; tap < 8; tap++)
    write_register(wave_channel_register(CHANNEL, 8 + tap), tap < 4 ? 32'd1 : 32'hFFFF);
  write_register(wave_channel_register(CHANNEL, 5), 32'd400);
  write_register(wave_channel_register(CHANNEL, 4), 32'h0001);

  // Zero suppression on every channel around its own baseline: 20 codes, lead 3, trail 5,
  // so only channel 5 keeps samples, and the others send their channel word alone
  for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
    write_register(wave_channel_register(channel, 1), 32'(8192 + 25 * (channel - 8)));
    write_register(wave_channel_register(channel, 2), 32'd20);
    write_register(wave_channel_register(channel, 0), 32'h5301);
  end
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_ROLE));
  #5us;
  first_index = last_index;

  // Pulses of 300 codes: the discriminator step is about 120 codes, below its 256
  for (int i = 0; i < 6; i++) begin
    pulse_channels(1 << CHANNEL, 300, 200, last_pulse);
    #100us;
  end
  drain(2ms);

  check(tb_events_checked() == 6, $sformatf("%0d events, 6 expected", tb_events_checked()));
  check(tb_fir_triggers_missing(first_index, last_pulse - alignment_offset + 100, 1 << CHANNEL) == 0,
        "events and model FIR triggers differ");
  check(tb_model_first_hit(CHANNEL, first_index, last_pulse - alignment_offset + 100) < 0,
        "model discriminator fired, the pulses are not sub-threshold");
  read_register(channel_register(CHANNEL, PROC_CH_HITS), hits);
  check(hits == 0, $sformatf("PROC_CH_HITS of channel %0d is %0d", CHANNEL, hits));
  expect_accepted_equals_events(0);
endtask

// ------------------------------------------------------------------
// Sync-in: three edges with software triggers around them. Each event's time and epoch
// must name its sample (the checker maps them back to sample_index), and FLAG_UNSYNCED
// must clear at the first sync.

task automatic case_sync();
  logic [31:0] time_high;
  place_adcs(random_skew(), 0.0);
  power_up();
  configure_full_events(64, 16);
  tb_allow_trigger_flags(1 << FLAG_SOFTWARE);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_SYNC_ENABLE));
  software_trigger(TRG_RUN_BIT | (32'd1 << TRG_SYNC_ENABLE));
  for (int i = 0; i < 3; i++) begin
    #(real'(random_range(20, 40)) * 1us);
    sync_in = 1'b1;
    #200ns;
    sync_in = 1'b0;
    #(real'(random_range(5, 15)) * 1us);
    software_trigger(TRG_RUN_BIT | (32'd1 << TRG_SYNC_ENABLE));
    #(real'(random_range(5, 15)) * 1us);
    software_trigger(TRG_RUN_BIT | (32'd1 << TRG_SYNC_ENABLE));
  end
  drain(2ms);
  read_register(trigger_register(PROC_TRG_TIME_LO), time_high);
  read_register(trigger_register(PROC_TRG_TIME_HI), time_high);
  check(time_high[17:16] == 2'd3 && time_high[31], $sformatf("PROC_TRG_TIME_HI %08x after three syncs", time_high));
  check(tb_events_checked() == 7, $sformatf("%0d events, 7 expected", tb_events_checked()));
  check(tb_events_unsynced() == 1, $sformatf("%0d events flagged unsynchronized, 1 expected",
                                             tb_events_unsynced()));
endtask

// ------------------------------------------------------------------
// R1: ADC phases, bit clock start edges, skew up to 5 ns and drift; every sample of both
// ADCs on its index, and one pulse in all channels on one index

task automatic case_r1(input int relocks);
  real drift;
  drift = real'(random_range(-40, 40));
  place_adcs(random_skew(), drift);
  power_up();
  configure_full_events(64, 16);
  tb_allow_trigger_flags(0);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_ENABLE));
  pulse_trigger_check(2500);
  for (int i = 0; i < relocks; i++) begin
    real skew;
    skew = random_skew();
    $display("relock %0d: skew %0.0f ps, drift %0.0f ps/us", i + 1, skew, drift);
    lose_both_clocks(20us, random_phase(), skew, 2ms);
    pulse_trigger_check(2500);
  end
  drain(2ms);
  check(samples_seen > 5000, "too few aligned samples checked");
  check(code_errors[0] == 0 && code_errors[1] == 0,
        $sformatf("%0d ADC L and %0d ADC R codes off their index", code_errors[0], code_errors[1]));
endtask

// ------------------------------------------------------------------
// R2: delay from an analog step to trigger-out over relocks

task automatic measure_step_latency(input int channel, output real latency_ns);
  longint  sample;
  realtime step_time;
  int      rises;
  sample    = crate_sample_now() + 100;
  rises     = trigger_out_rises.size();
  tb_add_pulse(sample, 1 << channel, 2000, SHAPE_STEP);
  tb_add_pulse(sample + 200, 1 << channel, 0, SHAPE_STEP);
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
  check(high - low < 3.0, $sformatf("step to trigger-out takes more than one value: %0.2f to %0.2f ns", low, high));
  check(code_errors[0] == 0 && code_errors[1] == 0, "codes off their index");
endtask

// ------------------------------------------------------------------
// R3: each domain reset alone in mid-traffic with accesses outstanding

// One write request: the reset, then 63 writes into the domain (the first one carried in
// first_data). Statuses must be OK, then REG_ERR_RESET while the domain is held, then OK
// again, and nothing else.
task automatic reset_with_accesses(input int domain, input logic [15:0] address, input logic [31:0] first_data,
                                   input logic [31:0] data);
  int phase, held;
  host.request_address[0] = REG_CTRL_BASE + CTRL_RESET;
  host.request_data[0]    = 32'd1 << domain;
  for (int i = 1; i < 64; i++) begin
    host.request_address[i] = address;
    host.request_data[i]    = i == 1 ? first_data : data;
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
  int          earlier, events;
  logic [31:0] accepted, capture_control;
  place_adcs(random_skew(), 0.0);
  power_up();
  configure_full_events(1024, 256);
  tb_allow_trigger_flags(1 << FLAG_SOFTWARE);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT);

  // Processing resets at three points of an event's readout, so the role, the event FIFO
  // and the event buffer hold different parts of it. The first access after the reset
  // write is a software trigger: had the bridge repeated it after the release, an event
  // would follow with nobody asking.
  for (int k = 0; k < 3; k++) begin
    software_trigger(TRG_RUN_BIT);
    #(real'(k == 0 ? 8 : k == 1 ? 40 : 90) * 1us);
    earlier = alignments;
    reset_with_accesses(2, trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_SOFTWARE), TRG_RUN_BIT);
    wait_for_alignment(earlier + 1, 2ms);
    #200us;
    read_register(trigger_register(PROC_TRG_ACCEPTED), accepted);
    check(accepted == 0, $sformatf("%0d triggers accepted after the processing reset with none asked", accepted));
    events = tb_events_checked();
    software_trigger(TRG_RUN_BIT);
    wait_for_events(events + 1, 2ms);
  end

  // Capture resets: each one faults the samples, and the full recovery follows
  for (int side = 0; side < 2; side++) begin
    logic [15:0] base;
    base = side == 0 ? REG_CAPL_BASE : REG_CAPR_BASE;
    read_register(base + CAP_CONTROL, capture_control);
    earlier = alignments;
    reset_with_accesses(side, base + CAP_CONTROL, capture_control, capture_control);
    wait_for_alignment(earlier + 1, 2ms);
    #30us;
    events = tb_events_checked();
    software_trigger(TRG_RUN_BIT);
    wait_for_events(events + 1, 2ms);
  end

  drain(3ms);
  check(code_errors[0] == 0 && code_errors[1] == 0, "codes off their index");
endtask

// ------------------------------------------------------------------
// R4: both ADC clocks stop mid-window; triggers 400 and 4,095 samples after the restart;
// then a 50 ns dropout and a trigger on the first good sample after it

task automatic case_r4();
  longint first, second, restart_crate, sample;
  int     events;
  place_adcs(random_skew(), 0.0);

  // Channel 15 sits 1,400 codes above mid-scale, above the 256 threshold, so it hits on the
  // first good sample after every restart, where the discriminator history is zero. It
  // joins the trigger mask only for the dropout, so that the two triggers after the clock
  // loss find a free event buffer.
  tb_set_baseline(15, 8192 + 1400);
  power_up();
  configure_full_events(1024, 600);
  tb_allow_trigger_flags(0);
  write_register(trigger_register(PROC_TRG_MASK), 32'h4000);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_ENABLE));
  drain(2ms);

  // Two events: the first complete, the second's window open when the clocks stop
  pulse_channels(32'h4000, 3000, 200, first);
  second = first + 2000;
  tb_add_pulse(second, 32'h4000, 3000, SHAPE_PULSE);
  while (crate_sample_now() < second + 200) #100ns;
  lose_both_clocks(30us, random_phase(), random_skew(), 3ms);

  // Pulses whose first hit falls 400 and 4,095 samples after the restart
  restart_crate = alignment_index + alignment_offset;
  check(crate_sample_now() < restart_crate + 300, "alignment seen too late to place the 400-sample pulse");
  tb_add_pulse(restart_crate + 400 - 1, 32'h4000, 3000, SHAPE_PULSE);
  tb_add_pulse(restart_crate + 4095 - 1, 32'h4000, 3000, SHAPE_PULSE);
  #200us;
  drain(3ms);
  check(tb_events_checked() == 4, $sformatf("%0d events after the clock loss, 4 expected", tb_events_checked()));

  // The requirement has acquisition resume without reconfiguration
  begin
    logic [31:0] pretrigger;
    read_register(16'h8001, pretrigger);
    check(pretrigger == 32'd600, $sformatf("pre-trigger reads %0d after the clock-loss recovery, 600 was set",
                                           pretrigger));
  end

  // 50 ns dropout on both ADCs: retrain, a trigger on the first good sample, then a pulse
  write_register(trigger_register(PROC_TRG_MASK), 32'hC000);
  lose_both_clocks(50ns, adc_l.sample_phase(), adc_r.sample_phase() - adc_l.sample_phase(), 3ms);
  write_register(trigger_register(PROC_TRG_MASK), 32'h4000);
  #50us;
  pulse_channels(32'h4000, 3000, 200, sample);
  #100us;
  drain(3ms);

  check(tb_events_checked() == 6, $sformatf("%0d events, 6 expected", tb_events_checked()));
  check(tb_events_clock_loss() >= 2, $sformatf("%0d events flagged clock loss, at least 2 expected",
                                               tb_events_clock_loss()));
  check(code_errors[0] == 0 && code_errors[1] == 0, "codes off their index");
endtask

// ------------------------------------------------------------------
// D3: 50 ns dropouts on both ADCs at eight points of a frame. Each must lead to a retrain,
// and no sample cut by the dropout may reach the front ends as a good one.

task automatic case_dropout();
  place_adcs(random_skew(), 0.0);
  power_up();
  for (int i = 0; i < 8; i++) begin
    real     start;
    longint  crate;
    crate = crate_sample_now() + 100;
    start = adc_l.sample_time_ps(crate) / 1000.0 + 25.0 * real'(i) / 8.0;
    #(start - $realtime);
    $display("[%0.1f us] dropout %0d, %0.2f ns into the frame", $realtime / 1000.0, i, 25.0 * real'(i) / 8.0);
    lose_both_clocks(50ns, adc_l.sample_phase(), adc_r.sample_phase() - adc_l.sample_phase(), 3ms);
    #20us;
  end
  check(alignments == 9, $sformatf("%0d alignments after 8 dropouts, 9 expected", alignments));
  check(code_errors[0] == 0 && code_errors[1] == 0,
        $sformatf("%0d ADC L and %0d ADC R codes wrong on samples taken as good", code_errors[0], code_errors[1]));
endtask

// ------------------------------------------------------------------
// R7: Poisson triggers at 7,630/s, full events, suppression off

task automatic case_r7(input realtime span);
  longint      sample;
  int          pulses;
  logic [31:0] accepted, refused, dead;
  place_adcs(random_skew(), 10.0);
  power_up();
  configure_full_events(1024, 256);
  tb_allow_trigger_flags(0);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_ENABLE));
  drain(1ms);
  for (int i = 0; i < 3; i++) write_register(trigger_register(PROC_TRG_ACCEPTED + 8'(i)), 32'd0);

  // Exponential gaps with a mean of 131 us (5,243 samples), at least 4 samples apart
  sample = crate_sample_now() + 200;
  pulses = 0;
  while (real'(sample - crate_sample_now()) * 25.0 < span / 1ns) begin
    real gap;
    gap = -5243.0 * $ln(1.0 - real'($urandom_range(999_999)) / 1.0e6);
    sample = sample + longint'(gap) + 4;
    tb_add_pulse(sample, 32'hFFFF, 2500, SHAPE_PULSE);
    pulses++;
  end
  while (crate_sample_now() < sample + 1200) #1us;
  drain(span * 4 + 2ms);

  read_register(trigger_register(PROC_TRG_ACCEPTED), accepted);
  read_register(trigger_register(PROC_TRG_REFUSED), refused);
  read_register(trigger_register(PROC_TRG_DEAD), dead);
  $display("%0d pulses: %0d accepted, %0d refused, %0d dead samples", pulses, accepted, refused, dead);
  check(int'(accepted + refused) == pulses, "accepted and refused triggers do not add up to the pulses");
  check(tb_events_overwritten() == 0, $sformatf("%0d events with FLAG_RING_OVERWRITE", tb_events_overwritten()));
  check(int'(accepted) == tb_events_checked(), "accepted triggers and events differ");
endtask

// ------------------------------------------------------------------
// R10: trigger-in synchronous to the crate clock, swept over one sample period

task automatic case_r10();
  localparam int STEPS = 16;
  longint  crates [$];
  realtime pin_edges [$];
  int      first_event;
  int      offsets [2*STEPS];
  bit      on_boundary [STEPS];
  place_adcs(random_skew(), 0.0);
  power_up();
  configure_full_events(16, 4);
  write_register(16'h8002, 32'h0001);
  tb_allow_trigger_flags(1 << FLAG_EXTERNAL);
  write_register(trigger_register(PROC_TRG_CONTROL),
                 TRG_RUN_BIT | (32'd1 << TRG_EXTERNAL) | (32'd1 << TRG_OUT_EXTERNAL));
  drain(1ms);
  first_event = tb_alignment_events();

  for (int i = 0; i < 2 * STEPS; i++) begin
    longint  crate;
    realtime pin_edge;
    int      rises;
    crate = crate_sample_now() + 40;
    pin_edge  = adc_l.sample_time_ps(crate) / 1000.0 + 25.0 * real'(i % STEPS) / real'(STEPS);
    #(pin_edge - $realtime);
    rises = trigger_out_rises.size();
    trigger_in = 1'b1;
    #100ns;
    trigger_in = 1'b0;
    crates.push_back(crate);
    pin_edges.push_back(pin_edge);
    #15us;

    // Trigger-out from trigger-in: 13.5 to 15.5 processing cycles
    if (trigger_out_rises.size() > rises) begin
      realtime delay;
      delay = trigger_out_rises[rises] - pin_edge;
      if (delay < 168.0 || delay > 195.0)
        fail($sformatf("trigger-in to trigger-out %0.2f ns, 168.75 to 193.75 specified", delay));
    end else begin
      fail("no trigger-out from trigger-in");
    end
  end
  drain(1ms);

  // Sample taken for each phase: the same in both passes, moving by one sample once. The
  // edge must fall after the falling edge in cycle s - 6 and no later than the one in cycle
  // s - 4, where s is the strobe cycle of the sample that took it.
  for (int i = 0; i < 2 * STEPS; i++) begin
    longint  index;
    realtime strobe_start, lead;
    index = tb_event_index(first_event + i);
    offsets[i] = index < 0 ? -1000 : int'(index + alignment_offset - crates[i]);
    strobe_start = alignment_time - 12.5 + real'(index - alignment_index) * 25.0;
    lead = strobe_start - pin_edges[i];
    if (index >= 0 && (lead >= 68.75 + 0.05 || lead < 43.75 - 0.05))
      fail($sformatf("trigger-in edge %0.2f ns before the strobe of its sample, 43.75 to 68.75 specified", lead));
    on_boundary[i % STEPS] |= lead > 68.75 - 0.2 || lead < 43.75 + 0.2;
  end

  // An edge within 0.2 ns of a window boundary meets the sampling edge's aperture and may
  // go either way
  for (int i = 0; i < STEPS; i++) begin
    $display("phase %5.2f ns: sample %0d and %0d after the crate edge%s", 25.0 * real'(i) / real'(STEPS),
             offsets[i], offsets[STEPS + i], on_boundary[i] ? ", on the window boundary" : "");
    check(on_boundary[i] || offsets[i] == offsets[STEPS + i],
          $sformatf("phase step %0d captured on two different samples", i));
    if (i > 0) check(offsets[i] == offsets[i - 1] || offsets[i] == offsets[i - 1] + 1,
                     $sformatf("phase step %0d moved the sample by more than one", i));
  end
  check(offsets[STEPS - 1] - offsets[0] <= 1, "sweep over one sample period spans more than two samples");
  check(tb_alignment_events() - first_event == 2 * STEPS, "not one event per trigger-in edge");
endtask

// ------------------------------------------------------------------
// Host link: losses, resends, repeated and corrupted requests, and the protocol cases

task automatic accepted_now(output logic [31:0] value);
  read_register(trigger_register(PROC_TRG_ACCEPTED), value);
endtask

task automatic case_hostlink();
  logic [31:0] earlier, after, value;
  logic [15:0] sequence_number;
  logic [31:0] resends;
  place_adcs(random_skew(), 0.0);
  power_up();
  write_register(REG_CTRL_BASE + CTRL_NET_TIMEOUT, 32'd300);
  tb_allow_trigger_flags(1 << FLAG_SOFTWARE);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT);

  // Lost data packets and acknowledges: go-back-N resends, every byte checked once received
  configure_full_events(1024, 256);
  host.drop_kind     = 3;
  host.drop_to_host  = 2;
  ack_loss_per_k     = 300;
  for (int i = 0; i < 3; i++) begin
    software_trigger(TRG_RUN_BIT);
    #150us;
  end
  drain(4ms);
  ack_loss_per_k = 0;
  read_register(REG_CTRL_BASE + CTRL_BUF_RESENDS, resends);
  check(resends > 0, "no resend after lost packets");
  check(tb_events_checked() == 3, $sformatf("%0d events, 3 expected", tb_events_checked()));

  // A repeated request is answered from the cache and not executed again
  accepted_now(earlier);
  sequence_number = request_sequence;
  host.request_address[0] = trigger_register(PROC_TRG_CONTROL);
  host.request_data[0]    = TRG_RUN_BIT | (32'd1 << TRG_SOFTWARE);
  register_busy = 1'b1;
  host.drop_kind    = 2;
  host.drop_to_host = 1;
  send_raw_request(sequence_number, 8'd2, 1);
  await_response(sequence_number, 100us);
  check(host.frame_length == 0, "dropped response arrived");
  send_raw_request(sequence_number, 8'd2, 1);
  await_response(sequence_number, 100us);
  check(host.frame_length > 0 && entry_status(0) == 0, "repeated request not answered from the cache");
  request_sequence++;
  register_busy = 1'b0;
  #20us;
  accepted_now(after);
  check(after == earlier + 1, $sformatf("repeated request: %0d triggers, 1 expected", after - earlier));

  // A frame with a bad CRC is dropped without an answer or an effect
  accepted_now(earlier);
  sequence_number = request_sequence;
  register_busy = 1'b1;
  host.corrupt_next = 1'b1;
  send_raw_request(sequence_number, 8'd2, 1);
  await_response(sequence_number, 100us);
  check(host.frame_length == 0, "frame with a bad CRC answered");
  #20us;
  register_busy = 1'b0;
  accepted_now(after);
  check(after == earlier, "frame with a bad CRC executed");
  request_sequence++;
  drain(2ms);

  protocol_second_host_interleave();
  protocol_stale_copy();
  protocol_free_only_acknowledged();
  protocol_resend_from_acknowledge();
  drain(2ms);
endtask

// register_second_host_interleave: a second host cannot make the owner's repeat execute again
task automatic protocol_second_host_interleave();
  logic [31:0] earlier, after;
  logic [15:0] sequence_number;
  accepted_now(earlier);
  register_busy = 1'b1;
  sequence_number = request_sequence;
  host.request_address[0] = trigger_register(PROC_TRG_CONTROL);
  host.request_data[0]    = TRG_RUN_BIT | (32'd1 << TRG_SOFTWARE);
  host.drop_kind    = 2;
  host.drop_to_host = 1;
  send_raw_request(sequence_number, 8'd2, 1);
  #2us;
  host.source_ip = 32'hC0A8_0165;
  host.host_port = 16'd6001;
  host.request_address[0] = trigger_register(PROC_TRG_ACCEPTED);
  send_raw_request(sequence_number, 8'd1, 1);
  await_response(sequence_number, 100us);
  check(host.frame_length > 0 && entry_status(0) == 4, "second host not refused with status 4");
  host.source_ip = 32'hC0A8_0164;
  host.host_port = 16'd6000;
  host.request_address[0] = trigger_register(PROC_TRG_CONTROL);
  send_raw_request(sequence_number, 8'd2, 1);
  await_response(sequence_number, 100us);
  check(host.frame_length > 0 && entry_status(0) == 0, "owner's repeat not answered from the cache");
  request_sequence++;
  register_busy = 1'b0;
  #20us;
  accepted_now(after);
  check(after == earlier + 1, "owner's repeat executed again");
  $display("CASE register_second_host_interleave done");
endtask

// register_stale_copy: a delayed copy of an answered request is refused as stale
task automatic protocol_stale_copy();
  logic [31:0] earlier, after;
  logic [15:0] kept;
  accepted_now(earlier);
  register_busy = 1'b1;
  kept = request_sequence;
  host.request_address[0] = trigger_register(PROC_TRG_CONTROL);
  host.request_data[0]    = TRG_RUN_BIT | (32'd1 << TRG_SOFTWARE);
  send_raw_request(kept, 8'd2, 1);
  await_response(kept, 100us);
  check(host.frame_length > 0 && entry_status(0) == 0, "request not answered");
  request_sequence++;
  register_busy = 1'b0;
  #20us;
  accepted_now(after);
  check(after == earlier + 1, "software trigger not executed once");
  register_busy = 1'b1;
  host.request_address[0] = trigger_register(PROC_TRG_CONTROL);
  host.request_data[0]    = TRG_RUN_BIT | (32'd1 << TRG_SOFTWARE);
  send_raw_request(kept, 8'd2, 1);
  await_response(kept, 100us);
  check(host.frame_length > 0 && entry_status(0) == 5, "stale copy not refused with status 5");
  register_busy = 1'b0;
  #20us;
  accepted_now(after);
  check(after == earlier + 1, "stale copy executed");
  $display("CASE register_stale_copy done");
endtask

// stream_free_only_acknowledged: nothing above the host's acknowledge is freed
task automatic protocol_free_only_acknowledged();
  logic [31:0] value, start;
  int          packets;
  drain(2ms);
  #20us;
  ack_enable = 1'b0;
  write_register(16'h8000, 32'd12);
  write_register(16'h8001, 32'd4);
  write_register(16'h8002, 32'h0001);
  read_register(REG_CTRL_BASE + CTRL_BUF_ACK, start);
  for (int i = 0; i < 3; i++) begin
    software_trigger(TRG_RUN_BIT);
    #10us;
  end
  #20us;
  read_register(REG_CTRL_BASE + CTRL_BUF_SEND, value);
  check(value == start + 192, $sformatf("CTRL_BUF_SEND %0d, %0d expected", value, start + 192));
  send_host_ack(longint'(start) + 64);
  #5us;
  read_register(REG_CTRL_BASE + CTRL_BUF_ACK, value);
  check(value == start + 64, $sformatf("CTRL_BUF_ACK %0d, %0d expected", value, start + 64));
  packets = packet_offsets.size();
  #400us;
  check(packet_offsets.size() > packets && packet_offsets[packets] == longint'(start + 64),
        "no resend from the acknowledged offset after the time-out");
  send_host_ack(host_received);
  #5us;
  read_register(REG_CTRL_BASE + CTRL_BUF_ACK, value);
  check(value == 32'(host_received), "final acknowledge not taken");
  ack_enable = 1'b1;
  $display("CASE stream_free_only_acknowledged done");
endtask

// stream_resend_from_acknowledge: go-back-N restarts at the acknowledged offset
task automatic protocol_resend_from_acknowledge();
  logic [31:0] start, resends_before, resends_after;
  int          packets;
  drain(2ms);
  #20us;
  ack_enable = 1'b0;
  read_register(REG_CTRL_BASE + CTRL_BUF_RESENDS, resends_before);
  read_register(REG_CTRL_BASE + CTRL_BUF_ACK, start);

  // 4,000 bytes: one channel of 1,024 samples (261 words), then one of 936 (239 words)
  write_register(16'h8000, 32'd1024);
  write_register(16'h8001, 32'd100);
  host.drop_at_offset = 1'b1;
  host.drop_offset    = 64'(start + 1464);
  software_trigger(TRG_RUN_BIT);
  #40us;
  write_register(16'h8000, 32'd936);
  software_trigger(TRG_RUN_BIT);
  #60us;
  check(host_received == longint'(start + 1464), "host went past the lost packet");
  send_host_ack(longint'(start) + 1464);
  send_host_ack(longint'(start) + 1464);
  packets = packet_offsets.size();
  #400us;
  check(packet_offsets.size() > packets && packet_offsets[packets] == longint'(start + 1464),
        "resend does not start at the acknowledged offset");
  check(host_received == longint'(start + 4000), $sformatf("host has %0d bytes of 4,000", host_received - start));
  send_host_ack(host_received);
  #5us;
  read_register(REG_CTRL_BASE + CTRL_BUF_RESENDS, resends_after);
  check(resends_after == resends_before + 1, $sformatf("%0d resends, 1 expected", resends_after - resends_before));
  ack_enable = 1'b1;
  $display("CASE stream_resend_from_acknowledge done");
endtask

// ------------------------------------------------------------------
// Back-pressure: slow acknowledges and triggers faster than the role's buffers empty

task automatic case_backpressure();
  logic [31:0] accepted, refused, dead;
  int          pulses;
  longint      sample;
  place_adcs(random_skew(), 0.0);
  power_up();
  configure_full_events(1024, 256);
  tb_allow_trigger_flags(0);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_ENABLE));
  drain(1ms);
  for (int i = 0; i < 3; i++) write_register(trigger_register(PROC_TRG_ACCEPTED + 8'(i)), 32'd0);
  ack_delay      = 300us;
  ack_loss_per_k = 100;
  write_register(REG_CTRL_BASE + CTRL_NET_TIMEOUT, 32'd500);
  pulses = 0;
  sample = crate_sample_now() + 200;
  for (int i = 0; i < 20; i++) begin
    tb_add_pulse(sample, 32'hFFFF, 2500, SHAPE_PULSE);
    sample += 1200;
    pulses++;
  end
  while (crate_sample_now() < sample + 1200) #1us;
  read_register(trigger_register(PROC_TRG_ACCEPTED), accepted);
  read_register(trigger_register(PROC_TRG_REFUSED), refused);
  read_register(trigger_register(PROC_TRG_DEAD), dead);
  $display("%0d pulses: %0d accepted, %0d refused, %0d dead samples", pulses, accepted, refused, dead);
  check(int'(accepted + refused) == pulses, "accepted and refused triggers do not add up to the pulses");
  check(refused > 0 && dead > 0, "no trigger refused as dead time");
  ack_delay      = 2us;
  ack_loss_per_k = 0;
  drain(6ms);
  check(int'(accepted) == tb_events_checked(), "accepted triggers and events differ");
endtask

// ------------------------------------------------------------------
// E1: bit clock slips and short dropouts inside an open window. Every round puts an event on
// all 16 channels around the disturbance, which must arrive with FLAG_CLOCK_LOSS, waits for
// the lanes to train again and the samples to realign, and then takes an event that must be
// exact.

localparam int DISTURB_SLIP    = 0;
localparam int DISTURB_DROPOUT = 1;

localparam int ADC_LATENCY_FRAMES = 16;

task automatic wait_until(input realtime when);
  if (when > $realtime) #(when - $realtime);
endtask

// Time at which one ADC's lanes start the frame of a crate sample, plus part of a frame
function automatic realtime lane_time(input int side, input longint sample, input real fraction);
  real start_ps;
  start_ps = side == 0 ? adc_l.sample_time_ps(sample + ADC_LATENCY_FRAMES)
                       : adc_r.sample_time_ps(sample + ADC_LATENCY_FRAMES);
  return (start_ps + 25000.0 * fraction) / 1000.0;
endfunction

task automatic expect_retrained(input int side, input int trainings, input int losses);
  logic [31:0] status;
  string       name;
  name = side == 0 ? "ADC L" : "ADC R";
  check(capture_losses[side] > losses && capture_trainings[side] > trainings,
        $sformatf("%s lanes not trained again (aligned fell %0d and rose %0d times)", name,
                  capture_losses[side] - losses, capture_trainings[side] - trainings));
  read_register((side == 0 ? REG_CAPL_BASE : REG_CAPR_BASE) + CAP_STATUS, status);
  check(status[0] && !status[1], $sformatf("%s CAP_STATUS %08x after the recovery", name, status));
endtask

// One round: side 0 or 1 for a slip of `amount` bit clock cycles on that ADC, or a dropout of
// `amount` ns on both ADCs. `fraction` places the disturbance within the frame on the lanes.
task automatic disturb_in_window(input int kind, input int side, input int amount, input real fraction,
                                 output bit recovered);
  longint      sample, first_cut;
  int          earlier, resets, events;
  int          trainings [2], losses [2];
  logic [31:0] faults_before, losses_before, faults_after, losses_after;
  realtime     give_up;
  read_register(REG_CTRL_BASE + CTRL_FAULT_COUNT, faults_before);
  read_register(REG_CTRL_BASE + CTRL_LOSS_COUNT, losses_before);
  earlier = alignments;
  resets  = processing_resets;
  events  = tb_events_checked();
  for (int adc = 0; adc < 2; adc++) begin
    trainings[adc] = capture_trainings[adc];
    losses[adc]    = capture_losses[adc];
  end

  // Event whose window runs from 64 samples before the pulse to 191 after it, cut while the
  // lanes carry the frame of the sample 100 after the pulse
  pulse_channels(32'hFFFF, 2500, 200, sample);
  wait_until(lane_time(side, sample + 100, fraction));
  if (kind == DISTURB_SLIP) begin
    $display("[%0.1f us] ADC %s loses %0d bit clock cycles, %0.2f ns into the frame", $realtime / 1000.0,
             side == 0 ? "L" : "R", amount, 25.0 * fraction);
    if (side == 0) adc_l.lose_bit_clock(amount);
    else           adc_r.lose_bit_clock(amount);
    first_cut = side == 0 ? adc_l.disturbed_sample : adc_r.disturbed_sample;
  end else begin
    $display("[%0.1f us] %0d ns dropout on both ADCs, %0.2f ns into the frame", $realtime / 1000.0, amount,
             25.0 * fraction);
    fork
      adc_l.lose_clock(real'(amount) * 1000.0, adc_l.sample_phase());
      adc_r.lose_clock(real'(amount) * 1000.0, adc_r.sample_phase());
    join
    first_cut = adc_l.disturbed_sample < adc_r.disturbed_sample ? adc_l.disturbed_sample : adc_r.disturbed_sample;
  end
  check(processing_resets == resets, "processing reset before the disturbance was recorded");
  tb_disturbance(first_cut);

  give_up = $realtime + 3ms;
  while (alignments == earlier && $realtime < give_up) #5us;
  recovered = alignments > earlier;
  check(recovered, "samples not aligned again within 3 ms of the disturbance");
  if (!recovered) return;
  $display("[%0.1f us] realigned, first cut crate sample %0d, fault seen from index %0d", $realtime / 1000.0,
           first_cut, fault_first);

  for (int adc = 0; adc < 2; adc++)
    if (kind == DISTURB_DROPOUT || adc == side) expect_retrained(adc, trainings[adc], losses[adc]);
  read_register(REG_CTRL_BASE + CTRL_FAULT_COUNT, faults_after);
  read_register(REG_CTRL_BASE + CTRL_LOSS_COUNT, losses_after);
  check(faults_after + losses_after > faults_before + losses_before,
        "neither CTRL_FAULT_COUNT nor CTRL_LOSS_COUNT counted the disturbance");

  // Exact event after the realignment, its window clear of the restart
  pulse_channels(32'hFFFF, 2500, 600, sample);
  give_up = $realtime + 1ms;
  while (tb_alignment_events() == 0 && $realtime < give_up) #5us;
  #20us;
  check(tb_alignment_events() == 1, $sformatf("%0d events after the realignment, 1 expected",
                                              tb_alignment_events()));
  check(tb_events_checked() == events + 2, $sformatf("%0d events in the round, 2 expected",
                                                     tb_events_checked() - events));
endtask

task automatic case_disturbances(input int kind, input int side, input int amount, input int rounds);
  longint sample;
  int     done;
  bit     recovered;
  place_adcs(random_skew(), 0.0);
  power_up();
  configure_full_events(256, 64);
  tb_allow_trigger_flags(0);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_ENABLE));
  drain(1ms);

  // One undisturbed event first. +false_disturbance records a disturbance inside its window,
  // which the checker must then report as an event without FLAG_CLOCK_LOSS.
  pulse_channels(32'hFFFF, 2500, 200, sample);
  if ($test$plusargs("false_disturbance")) tb_disturbance(sample + 100);
  wait_for_events(1, 1ms);

  done = 0;
  for (int round = 0; round < rounds; round++) begin
    disturb_in_window(kind, side, amount, (real'(round) + real'(random_range(0, 999)) / 1000.0) / real'(rounds),
                      recovered);
    if (!recovered) break;
    done++;
  end
  drain(2ms);

  $display("%0d of %0d rounds recovered, %0d events over a disturbance flagged, %0d not, %0d ADC L and %0d ADC R codes wrong",
           done, rounds, tb_disturbed_flagged(), tb_disturbed_unflagged(), code_errors[0], code_errors[1]);
  check(tb_events_checked() == 1 + 2 * rounds, $sformatf("%0d events, %0d expected", tb_events_checked(),
                                                         1 + 2 * rounds));
  check(tb_disturbed_flagged() == rounds && tb_disturbed_unflagged() == 0,
        $sformatf("%0d events over a disturbance with FLAG_CLOCK_LOSS and %0d without, %0d expected with it",
                  tb_disturbed_flagged(), tb_disturbed_unflagged(), rounds));
  check(tb_triggers_undelivered(1) == 0, "accepted triggers without an event");
  check(code_errors[0] == 0 && code_errors[1] == 0,
        $sformatf("%0d ADC L and %0d ADC R codes wrong on samples taken as good", code_errors[0], code_errors[1]));
endtask

// ------------------------------------------------------------------
// E1: ADC R's bit clock drifts against its lanes until the tracked taps run off the end of
// the delay line. ADC R is the one drifted because its frame lane is tracked. ADC L's frame
// clock feeds only the processing PLL, so its lanes keep their trained taps and no tracker of
// ADC L can reach an end. Events on channel 8 follow each other closely, so one is open when
// the fault comes.

task automatic case_drift();
  localparam real RATE_PS_PER_US = 0.6;
  localparam real TAP_PS         = 25.0;
  localparam real BIT_PS         = 25000.0 / 14.0;
  logic [31:0] lane_status;
  int          tap, earlier, faults, trainings, losses;
  real         centre_ps;
  realtime     start, end_reached, eye_left, give_up;
  longint      sample;
  place_adcs(real'(random_range(-2000, 2000)), 0.0);
  power_up();
  configure_full_events(1024, 256);
  write_register(16'h8002, 32'h0100);
  tb_allow_trigger_flags(0);
  write_register(trigger_register(PROC_TRG_MASK), 32'h0100);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_ENABLE));
  drain(1ms);

  // Trained tap of ADC R's data lanes. The bit clock edge sits in the middle of a bit, so
  // the eye centres lie at the clock's shift plus whole bits of delay, and the trained tap
  // names the one the tracker follows.
  tap = 0;
  for (int lane = 0; lane < 8; lane++) begin
    read_register(REG_CAPR_BASE + CAP_LANE_STATUS + 16'(lane), lane_status);
    if (int'(lane_status[6:0]) > tap) tap = int'(lane_status[6:0]);
  end
  check(tap > 0 && tap < 127, $sformatf("ADC R data lanes trained at tap %0d", tap));
  centre_ps = adc_r.dco_shift() + BIT_PS * $floor((real'(tap) * TAP_PS - adc_r.dco_shift()) / BIT_PS + 0.5);

  // The eye centre passes the last tap at end_reached, and the last tap leaves the eye half a
  // bit of drift later, less 20 ps for the jitter of the lanes and the clock
  earlier   = alignments;
  faults    = capture_faults;
  trainings = capture_trainings[1];
  losses    = capture_losses[1];
  start     = $realtime;
  adc_r.set_dco_drift(RATE_PS_PER_US);
  end_reached = start + (127.0 * TAP_PS - centre_ps) / RATE_PS_PER_US * 1us;
  eye_left    = start + (127.0 * TAP_PS + BIT_PS / 2.0 - 20.0 - centre_ps) / RATE_PS_PER_US * 1us;
  $display("[%0.1f us] ADC R bit clock drifts %0.1f ps/us, trained at tap %0d, eye centre %0.1f taps: end of the line at %0.1f us, out of the eye at %0.1f us",
           $realtime / 1000.0, RATE_PS_PER_US, tap, centre_ps / TAP_PS, end_reached / 1000.0, eye_left / 1000.0);

  sample = crate_sample_now() + 200;
  while (real'(sample - crate_sample_now()) * 25.0 < (eye_left - $realtime) / 1ns + 3.0e5) begin
    tb_add_pulse(sample, 32'h0100, 2500, SHAPE_PULSE);
    sample += 1100;
  end

  while (capture_faults == faults && $realtime < eye_left) #1us;
  if (capture_faults == faults) begin
    fail("no capture fault before the last tap left the eye");
    tb_disturbance(adc_r.sample_disturbed_at(eye_left * 1000.0));
  end
  give_up = $realtime + 2ms;
  while (alignments == earlier && $realtime < give_up) #5us;
  adc_r.set_dco_drift(0.0);
  if (alignments > earlier) begin
    $display("[%0.1f us] realigned; the fault came %0.1f us after the eye centre passed the last tap",
             $realtime / 1000.0, (fault_time - end_reached) / 1000.0);
    check(fault_time > end_reached - 170us,
          "capture fault before the tracked taps could reach the end of the delay line");
    expect_retrained(1, trainings, losses);
  end else begin
    fail("samples not aligned again after the drift");
  end

  while (crate_sample_now() < sample + 1200) #10us;
  drain(3ms);
  check(tb_alignment_events() > 0, "no event after the realignment");
  check(tb_disturbed_unflagged() == 0, "events over the disturbance without FLAG_CLOCK_LOSS");
  check(tb_triggers_undelivered(1) == 0, "accepted triggers without an event");
  check(code_errors[0] == 0 && code_errors[1] == 0,
        $sformatf("%0d ADC L and %0d ADC R codes wrong on samples taken as good", code_errors[0], code_errors[1]));
endtask

// ------------------------------------------------------------------
// Host-requested processing reset (CTRL_RESET bit 2) with events in flight. Triggers are
// refused from the write on, every accepted trigger's event reaches the host (whole, or
// closed with FLAG_TRUNCATED), and the event after the reset is exact.

task automatic case_host_reset();
  longint sample;
  int     earlier, resets, accepted_before;
  place_adcs(random_skew(), 0.0);
  power_up();
  configure_full_events(1024, 256);
  tb_allow_trigger_flags(0);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_ENABLE));
  drain(1ms);

  for (int round = 0; round < 3; round++) begin
    // Pulses every 1,500 samples, faster than full events leave, so both event buffers fill
    sample = crate_sample_now() + 200;
    for (int i = 0; i < 12; i++) tb_add_pulse(sample + 1500 * i, 32'hFFFF, 2500, SHAPE_PULSE);
    wait_until(adc_l.sample_time_ps(sample) / 1000.0 + real'(40 + 55 * round) * 1us);

    earlier         = alignments;
    resets          = processing_resets;
    accepted_before = triggers_accepted;
    write_register(REG_CTRL_BASE + CTRL_RESET, 32'h4);
    while (processing_resets == resets && $realtime < host_reset_write_time + 3ms) #1us;
    check(processing_resets > resets, "no processing reset within 3 ms of the CTRL_RESET write");
    $display("[%0.1f us] CTRL_RESET bit 2 taken at %0.1f us, processing reset %0.2f us later, %0d triggers since the request was sent",
             $realtime / 1000.0, host_reset_write_time / 1000.0,
             (processing_reset_time - host_reset_write_time) / 1000.0, triggers_accepted - accepted_before);
    wait_for_alignment(earlier + 1, 2ms);

    // Exact event after the reset, its window clear of the restart
    while (crate_sample_now() < sample + 1500 * 12 + 1200) #5us;
    pulse_channels(32'hFFFF, 2500, 600, sample);
    wait_until(adc_l.sample_time_ps(sample) / 1000.0 + 30us);
    drain(3ms);
    check(tb_alignment_events() >= 1, "no event after the reset");
  end

  $display("%0d events, %0d truncated, %0d triggers accepted", tb_events_checked(), tb_events_truncated(),
           triggers_accepted);
  check(late_triggers == 0, $sformatf("%0d triggers accepted more than %0.0f ns after a CTRL_RESET write",
                                      late_triggers, RESET_GRACE));
  check(tb_triggers_undelivered(1) == 0, "accepted triggers whose events were lost in the reset");
  check(code_errors[0] == 0 && code_errors[1] == 0, "codes off their index");
endtask

// ------------------------------------------------------------------
// Image A at full rate: periodic full events at the 250 MB/s write rate while the host takes
// 100 MB/s, so the event buffer fills during the burst and empties after it

task automatic case_rate_a(input int events, input int period);
  longint      sample, first_pulse;
  logic [31:0] accepted, refused, dead;
  realtime     burst_end;
  place_adcs(random_skew(), 10.0);
  power_up();
  configure_full_events(1024, 256);
  tb_allow_trigger_flags(0);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_ENABLE));
  drain(1ms);
  for (int i = 0; i < 3; i++) write_register(trigger_register(PROC_TRG_ACCEPTED + 8'(i)), 32'd0);

  // The host takes 2,000 bytes every 20 us and acknowledges only what it has taken
  ack_enable     = 1'b0;
  host_taken     = host_received;
  host_take_rate = 2000;

  first_pulse = crate_sample_now() + 400;
  for (int i = 0; i < events; i++) tb_add_pulse(first_pulse + longint'(period) * i, 32'hFFFF, 2500, SHAPE_PULSE);
  sample = first_pulse + longint'(period) * (events - 1);
  memory_watch = 1'b1;
  while (crate_sample_now() < sample + 1200) #10us;
  burst_end = $realtime;
  drain(40ms);
  memory_watch   = 1'b0;
  host_take_rate = 0;
  ack_enable     = 1'b1;
  send_host_ack(host_received);

  read_register(trigger_register(PROC_TRG_ACCEPTED), accepted);
  read_register(trigger_register(PROC_TRG_REFUSED), refused);
  read_register(trigger_register(PROC_TRG_DEAD), dead);
  $display("rate-a: %0d triggers every %0d samples (%0.0f/s): %0d accepted, %0d refused, %0d dead samples",
           events, period, 40.0e6 / real'(period), accepted, refused, dead);
  $display("rate-a: %0d bytes, %0.1f MB/s at the trigger rate; drained %0.1f us after the last trigger",
           tb_stream_bytes(), real'(tb_stream_bytes()) / real'(events) * 40.0 / real'(period),
           ($realtime - burst_end) / 1000.0);
  $display("rate-a: SDRAM %0d data cycles in %0d waiting cycles, efficiency %0.2f %%; busy %0.2f %% of %0d cycles",
           memory_data_cycles, memory_wait_cycles, 100.0 * real'(memory_data_cycles) / real'(memory_wait_cycles),
           100.0 * real'(memory_data_cycles) / real'(memory_all_cycles), memory_all_cycles);
  $display("rate-a: event buffer peak %0d bytes unacknowledged (%0.1f full events)", buffer_peak_bytes,
           real'(buffer_peak_bytes) / 33048.0);
  check(int'(accepted) == events && refused == 0, "triggers refused at the full write rate");
  check(tb_events_checked() == events, $sformatf("%0d events, %0d expected", tb_events_checked(), events));
  check(tb_events_overwritten() == 0, $sformatf("%0d events with FLAG_RING_OVERWRITE", tb_events_overwritten()));
  check(tb_events_clock_loss() == 0 && tb_events_truncated() == 0, "flagged or truncated events at full rate");
  check(alignments == 1, "samples realigned during the run");
  check(code_errors[0] == 0 && code_errors[1] == 0, "codes off their index");
endtask

// ------------------------------------------------------------------
// Clock loss counts: both ADCs stop for 3 to 8 us with triggers running and an event open,
// then resume on their old timing. Both clocks read absent during the stop, so the loss is
// confirmed, and the stopped frames raise capture_fault: one recovery, both counters step once.

real         stop_marker_ps;
bit          stop_probed;
logic [31:0] stop_status;

task automatic stop_both_counted(input int duration_ns, input int stop, input real fraction);
  logic [31:0] faults_before, losses_before, faults_after, losses_after;
  bit          recovered;
  read_register(REG_CTRL_BASE + CTRL_FAULT_COUNT, faults_before);
  read_register(REG_CTRL_BASE + CTRL_LOSS_COUNT, losses_before);

  // CTRL_STATUS read 1 us into the stop, executed about 1.7 us into it. The probe uses
  // module variables only, since it runs beside the task.
  stop_probed    = 1'b0;
  stop_marker_ps = $realtime * 1000.0;
  fork
    begin
      wait (adc_l.loss_start_ps > stop_marker_ps);
      #1us;
      read_register(REG_CTRL_BASE + CTRL_STATUS, stop_status);
      stop_probed = 1'b1;
    end
  join_none

  disturb_in_window(DISTURB_DROPOUT, 0, duration_ns, fraction, recovered);
  check(stop_probed, $sformatf("stop %0d: CTRL_STATUS not read during the stop", stop));
  check(!stop_status[CTRL_STATUS_ADC_L_CLOCK] && !stop_status[CTRL_STATUS_ADC_R_CLOCK],
        $sformatf("stop %0d: CTRL_STATUS %08x during the stop, both ADC clocks should read absent", stop, stop_status));
  if (!recovered) return;
  wait_for_run(1ms);
  read_register(REG_CTRL_BASE + CTRL_FAULT_COUNT, faults_after);
  read_register(REG_CTRL_BASE + CTRL_LOSS_COUNT, losses_after);
  $display("[%0.1f us] stop %0d: CTRL_LOSS_COUNT %0d to %0d, CTRL_FAULT_COUNT %0d to %0d", $realtime / 1000.0, stop,
           losses_before[15:0], losses_after[15:0], faults_before[15:0], faults_after[15:0]);
  check(16'(losses_after - losses_before) == 16'd1 && 16'(faults_after - faults_before) == 16'd1,
        $sformatf("stop %0d (%0d ns): CTRL_LOSS_COUNT stepped by %0d and CTRL_FAULT_COUNT by %0d, 1 each expected",
                  stop, duration_ns, 16'(losses_after - losses_before), 16'(faults_after - faults_before)));
endtask

task automatic case_loss_counts();
  int     durations [3];
  longint sample;
  place_adcs(random_skew(), 0.0);
  power_up();
  configure_full_events(256, 64);
  tb_allow_trigger_flags(0);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_ENABLE));
  drain(1ms);
  pulse_channels(32'hFFFF, 2500, 200, sample);
  wait_for_events(1, 1ms);

  durations[0] = 3000;
  durations[1] = 8000;
  durations[2] = random_range(4000, 7000);
  for (int stop = 0; stop < 3; stop++)
    stop_both_counted(durations[stop], stop + 1, (real'(stop) + real'(random_range(0, 999)) / 1000.0) / 3.0);
  drain(2ms);

  check(tb_events_checked() == 7, $sformatf("%0d events, 7 expected", tb_events_checked()));
  check(tb_disturbed_flagged() == 3 && tb_disturbed_unflagged() == 0,
        $sformatf("%0d events over a stop with FLAG_CLOCK_LOSS and %0d without, 3 expected with it",
                  tb_disturbed_flagged(), tb_disturbed_unflagged()));
  check(tb_triggers_undelivered(1) == 0, "accepted triggers without an event");
  check(code_errors[0] == 0 && code_errors[1] == 0,
        $sformatf("%0d ADC L and %0d ADC R codes wrong on samples taken as good", code_errors[0], code_errors[1]));
endtask

// ------------------------------------------------------------------
// Lane training near three bits of lane skew (shared with image B), with the pulse check of r1

task automatic training_start();
  configure_full_events(64, 16);
  tb_allow_trigger_flags(0);
  write_register(trigger_register(PROC_TRG_CONTROL), TRG_RUN_BIT | (32'd1 << TRG_ENABLE));
endtask

task automatic training_pulse();
  pulse_trigger_check(2500);
endtask

task automatic training_end();
  drain(2ms);
  check(code_errors[0] == 0 && code_errors[1] == 0,
        $sformatf("%0d ADC L and %0d ADC R codes off their index", code_errors[0], code_errors[1]));
endtask

`include "tb_training.svh"

// ------------------------------------------------------------------

task automatic run_case(input string name);
  case (name)
    "smoke":        case_smoke();
    "fir":          case_fir();
    "sync":         case_sync();
    "r1":           case_r1(2);
    "r2":           case_r2(3);
    "r2long":       case_r2(12);
    "r3":           case_r3();
    "r4":           case_r4();
    "dropout":      case_dropout();
    "r7short":      case_r7(600us);
    "r7":           case_r7(10ms);
    "r10":          case_r10();
    "hostlink":     case_hostlink();
    "backpressure": case_backpressure();
    "dropout7":     case_disturbances(DISTURB_DROPOUT, 0, 7, 8);
    "drift":        case_drift();
    "hostreset":    case_host_reset();
    "losscounts":   case_loss_counts();
    "training":     case_training();
    "ratea":
      begin
        int events, period;
        if (!$value$plusargs("events=%d", events)) events = 100;
        if (!$value$plusargs("period=%d", period)) period = 5287;
        case_rate_a(events, period);
      end
    default:
      // slip-l2 is a slip of two bit clock cycles on ADC L, four times in a frame
      if (name.len() >= 7 && name.substr(0, 4) == "slip-" && (name.substr(5, 5) == "l" || name.substr(5, 5) == "r"))
        case_disturbances(DISTURB_SLIP, name.substr(5, 5) == "l" ? 0 : 1, name.substr(6, name.len() - 1).atoi(), 4);
      else
        fail({"unknown case ", name});
  endcase
endtask
