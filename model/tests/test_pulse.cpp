// Image B cases: pulse processor, hit format, merge
#include <cmath>

#include "check.hpp"
#include "dgtz/merge.hpp"
#include "dgtz/pulse.hpp"

using namespace dgtz;

namespace {

struct Run {
  PulseProcessor processor;
  uint64_t index = 0;
  uint64_t restart_index = 0;
  std::vector<Hit> hits;

  explicit Run(const PulseRegisters& registers) : processor(5, registers) {}

  void step(int32_t sample, bool capture_fault = false) {
    PulseInput input;
    input.sample = int16_t(sample);
    input.index = index;
    input.timestamp = index + 1000;
    input.epoch = 1;
    input.capture_fault = capture_fault;
    input.restart_index = restart_index;
    processor.step(input, hits);
    ++index;
  }
};

// u[n] = 16384 / 2^n is an exact exponential with alpha one half for 15 samples
PulseRegisters halving_registers() {
  PulseRegisters registers;
  registers.enable = true;
  registers.baseline_enable = false;
  registers.rise = 4;
  registers.flat = 2;
  registers.pz_multiplier = 1;
  registers.pz_shift = 0;
  registers.fast_length = 1;
  registers.cfd_delay = 1;
  registers.fast_threshold = 8000;
  registers.energy_delay = 4;
  registers.energy_shift = 3;
  registers.energy_gain = 32768;
  return registers;
}

}  // namespace

TEST_CASE(pole_zero_exact_exponential) {
  Run run(halving_registers());
  for (int n = 0; n < 40; ++n) run.step(0);

  // (2^F + M) k A = 2 * 4 * 16384 on the flat top, zero once the span has passed
  const int64_t expected[] = {32768, 65536, 98304, 131072, 131072, 131072, 98304, 65536, 32768, 0, 0, 0, 0, 0, 0};
  for (int j = 0; j < 15; ++j) {
    run.step(16384 >> j);
    CHECK_EQ(run.processor.probe().trapezoid, expected[j]);
  }
  for (int n = 0; n < 40; ++n) run.step(0);

  // Energy at arm plus 4: (131072 >> 3) * 32768 / 65536, hit complete when its long gate closes
  CHECK_EQ(run.hits.size(), 1u);
  if (!run.hits.empty()) {
    CHECK_EQ(run.hits[0].energy, 8192);
    CHECK_EQ(run.hits[0].arm_index, 40u);
    CHECK_EQ(run.hits[0].flags, 0);
  }
}

// Writes to a running processor wait for the next start, where all of them act at one sample
TEST_CASE(settings_take_effect_at_start) {
  PulseRegisters before = halving_registers();
  PulseRegisters after = before;
  after.rise = 6;
  after.energy_gain = 16384;
  after.fast_threshold = 4000;

  Run changed(before);
  Run fixed(before);
  for (int n = 0; n < 100; ++n) {
    if (n == 20) changed.processor.registers = after;
    int32_t sample = n >= 40 && n < 55 ? 16384 >> (n - 40) : 0;
    changed.step(sample);
    fixed.step(sample);
    CHECK_EQ(changed.processor.probe().trapezoid, fixed.processor.probe().trapezoid);
  }
  CHECK_EQ(changed.hits.size(), 1u);
  CHECK_EQ(fixed.hits.size(), 1u);
  if (!changed.hits.empty() && !fixed.hits.empty()) CHECK_EQ(changed.hits[0].energy, fixed.hits[0].energy);
  CHECK_EQ(changed.processor.active().rise, 4);

  // One disabled sample stops it, and the next sample starts it with every written setting
  Run started(after);
  changed.processor.registers.enable = false;
  changed.step(0);
  changed.processor.registers.enable = true;
  for (int n = 0; n < 100; ++n) {
    int32_t sample = n >= 40 && n < 55 ? 16384 >> (n - 40) : 0;
    changed.step(sample);
    started.step(sample);
    CHECK_EQ(changed.processor.probe().trapezoid, started.processor.probe().trapezoid);
  }
  CHECK_EQ(changed.processor.active().rise, 6);
  CHECK_EQ(changed.hits.size(), 2u);
  CHECK_EQ(started.hits.size(), 1u);
  if (changed.hits.size() == 2 && !started.hits.empty()) CHECK_EQ(changed.hits[1].energy, started.hits[0].energy);
}

TEST_CASE(pole_zero_long_decay) {
  PulseRegisters registers;
  registers.enable = true;
  registers.baseline_enable = false;
  registers.set_decay(2000.0);
  CHECK_EQ(registers.pz_multiplier, 127968u);
  CHECK_EQ(registers.pz_shift, 6);

  // Rounded 50 us exponential of 4000 codes: flat top within 0.05%, tail under 0.05%
  Run run(registers);
  for (int n = 0; n < 10; ++n) run.step(0);
  double top = double((64 + 127968) * 160) * 4000.0;
  double flat_error = 0.0;
  double tail = 0.0;
  for (int j = 0; j < 4000; ++j) {
    run.step(int32_t(std::lround(4000.0 * std::exp(-j / 2000.0))));
    double value = double(run.processor.probe().trapezoid);
    if (j >= 160 && j < 200) flat_error = std::max(flat_error, std::fabs(value - top) / top);
    if (j >= 360) tail = std::max(tail, std::fabs(value) / top);
  }
  CHECK(flat_error < 5e-4);
  CHECK(tail < 5e-4);
}

TEST_CASE(cfd_fraction_known_pulse) {
  CHECK_EQ(cfd_fraction(-256000, 128000), 682);
  CHECK_EQ(cfd_fraction(0, 5), 0);
  CHECK_EQ(cfd_fraction(-1, 1), 512);
  CHECK_EQ(cfd_fraction(-1023, 1), 1023);

  // Step of 1000 at sample 10: fast 0 1000 2000 1000 0, cfd -128000 -256000 128000
  PulseRegisters registers;
  registers.enable = true;
  registers.baseline_enable = false;
  registers.fast_length = 2;
  registers.cfd_delay = 2;
  registers.cfd_fraction = 128;
  registers.fast_threshold = 500;
  registers.energy_delay = 20;
  Run run(registers);
  for (int n = 0; n < 60; ++n) {
    run.step(n >= 10 ? 1000 : 0);
    if (n == 10) CHECK(run.processor.probe().arm);
    if (n == 11) CHECK_EQ(run.processor.probe().cfd, -256000);
    if (n == 12) CHECK_EQ(run.processor.probe().cfd, 128000);
  }
  CHECK_EQ(run.hits.size(), 1u);
  if (!run.hits.empty()) {
    CHECK_EQ(run.hits[0].time, 1011u);
    CHECK_EQ(run.hits[0].fraction, 682);
    CHECK_EQ(run.hits[0].epoch, 1);
    CHECK_EQ(run.hits[0].channel, 5);
    CHECK_EQ(run.hits[0].crossing_index, 11u);
  }
}

TEST_CASE(pileup_and_clock_loss_flags) {
  // Pulses armed at 50, 54 and 100, span of each hit k + l = 10 samples
  Run run(halving_registers());
  for (int n = 0; n < 160; ++n) {
    int32_t sample = 0;
    for (int start : {50, 54, 100})
      if (n >= start && n - start < 15) sample += 16384 >> (n - start);
    run.step(sample);
  }
  CHECK_EQ(run.hits.size(), 3u);
  if (run.hits.size() == 3) {
    CHECK_EQ(run.hits[0].arm_index, 50u);
    CHECK_EQ(run.hits[0].flags, FLAG_PILEUP);
    CHECK_EQ(run.hits[1].arm_index, 54u);
    CHECK_EQ(run.hits[1].flags, FLAG_PILEUP);
    CHECK_EQ(run.hits[2].flags, 0);
  }
  CHECK_EQ(run.processor.pileup_count(), 2u);

  // Span of a hit armed at 50 starts at 50 + 4 - 10 + 1 = 45
  for (uint64_t restart : {45u, 46u}) {
    Run again(halving_registers());
    again.restart_index = restart;
    for (int n = 0; n < 100; ++n) again.step(n >= 50 && n < 65 ? 16384 >> (n - 50) : 0);
    CHECK_EQ(again.hits.size(), 1u);
    if (!again.hits.empty()) CHECK_EQ(again.hits[0].flags, restart == 45 ? 0 : FLAG_CLOCK_LOSS);
  }

  // No energy baseline yet: quiet from sample 26 at the earliest
  Run early(halving_registers());
  for (int n = 0; n < 60; ++n) early.step(n >= 10 && n < 25 ? 16384 >> (n - 10) : 0);
  CHECK_EQ(early.hits.size(), 1u);
  if (!early.hits.empty()) CHECK_EQ(early.hits[0].flags, FLAG_CLOCK_LOSS);
}

TEST_CASE(capture_fault_closes_hits) {
  Run run(halving_registers());
  for (int n = 0; n < 12; ++n) run.step(n >= 10 ? 16384 >> (n - 10) : 0);
  CHECK(run.hits.empty());
  run.step(0, true);
  CHECK_EQ(run.hits.size(), 1u);
  if (!run.hits.empty()) {
    CHECK_EQ(run.hits[0].flags, FLAG_CLOCK_LOSS | FLAG_TRUNCATED);
    CHECK_EQ(run.hits[0].energy, 0);
  }

  // No arming while the fault lasts
  run.step(30000, true);
  run.step(30000, true);
  CHECK(!run.processor.probe().arm);
}

TEST_CASE(baseline_restorer_settles_and_holds) {
  PulseRegisters registers;
  registers.enable = true;
  registers.baseline_shift = 2;
  registers.baseline_hold = 20;
  registers.fast_threshold = 400;
  registers.fast_length = 1;
  Run run(registers);

  for (int n = 0; n < 200; ++n) run.step(-5000);
  CHECK_EQ(run.processor.probe().baseline, -5000);
  CHECK_EQ(run.processor.probe().restored, 0);

  // A step holds the baseline while disarmed and for 20 samples after
  run.step(-4000);
  CHECK(run.processor.probe().arm);
  for (int n = 0; n < 21; ++n) {
    run.step(-4000);
    CHECK_EQ(run.processor.probe().baseline, -5000);
  }
  for (int n = 0; n < 40; ++n) run.step(-4000);
  CHECK(run.processor.probe().baseline > -5000);
  for (int n = 0; n < 200; ++n) run.step(-4000);
  CHECK_EQ(run.processor.probe().baseline, -4000);
}

TEST_CASE(energy_rounding_and_clamps) {
  PulseRegisters registers;
  registers.energy_shift = 0;
  registers.energy_gain = 32768;
  auto energy = [&registers](int64_t trapezoid, int32_t baseline) {
    return energy_from_scaled(scale_trapezoid(trapezoid, registers), baseline, registers);
  };
  CHECK_EQ(energy(1, 0), 1);
  CHECK_EQ(energy(2, 0), 1);
  CHECK_EQ(energy(-1, 0), 0);
  CHECK_EQ(energy(int64_t(1) << 40, 0), 65535);
  CHECK_EQ(energy(-(int64_t(1) << 40), 0), 0);
  CHECK_EQ(energy(1000, 998), 1);
  CHECK_EQ(energy(1000, 1001), 0);
  registers.energy_gain = 65535;
  CHECK_EQ(energy(131071, 0), 65535);
  registers.energy_shift = 4;
  CHECK_EQ(energy(160000, 0), 10000);
  CHECK_EQ(energy(-17, 0), 0);
  CHECK_EQ(scale_trapezoid(-17, registers), -2);
  CHECK_EQ(scale_trapezoid(int64_t(1) << 30, registers), 131071);
  registers.energy_shift = 0;
  registers.energy_gain = 32767;
  CHECK_EQ(energy(3, 0), 1);

  // Default scale is 4 units per code of step height
  PulseRegisters defaults;
  defaults.set_energy_scale(4.0);
  CHECK_EQ(defaults.energy_shift, 22);
  CHECK_EQ(defaults.energy_gain, 53674);
}

TEST_CASE(hit_packing) {
  Hit hit;
  hit.time = 0x123456789ABC;
  hit.epoch = 2;
  hit.fraction = 0x2AB;
  hit.channel = 0xD;
  hit.energy = 0xBEEF;
  hit.flags = 0x81;
  hit.long_gate = 0xABCDE;
  hit.short_gate = 0x12345;
  uint64_t words[2];
  encode_hit(hit, words);
  CHECK_EQ(words[0], 0x123456789ABCAABDull);
  CHECK_EQ(words[1], 0xBEEF81ABCDE12345ull);

  Hit back = decode_hit(words);
  CHECK_EQ(back.time, hit.time);
  CHECK_EQ(back.epoch, hit.epoch);
  CHECK_EQ(back.fraction, hit.fraction);
  CHECK_EQ(back.channel, hit.channel);
  CHECK_EQ(back.energy, hit.energy);
  CHECK_EQ(back.flags, hit.flags);
  CHECK_EQ(back.long_gate, hit.long_gate);
  CHECK_EQ(back.short_gate, hit.short_gate);

  // Oversized fields do not spill into their neighbours
  hit = Hit{};
  hit.fraction = 0x7FF;
  hit.epoch = 7;
  encode_hit(hit, words);
  CHECK_EQ(words[0], 0xFFF0ull);
}

TEST_CASE(merge_order_across_epochs) {
  auto make = [](uint64_t index, uint8_t epoch, uint64_t time, uint16_t fraction, uint8_t channel) {
    Hit hit;
    hit.crossing_index = index;
    hit.epoch = epoch;
    hit.time = time;
    hit.fraction = fraction;
    hit.channel = channel;
    return hit;
  };

  // A sync at index 10,000,000 moved the epoch from 3 to 0, and a second one at 10,001,000
  // to 1, closer than the hold. Hits of the older epochs wait for their hold like any other.
  HitMerge merge;
  merge.push(make(10000020, 0, 20, 100, 2));
  merge.push(make(9999950, 3, 9999950, 5, 0));
  merge.push(make(10001005, 1, 5, 0, 3));
  merge.push(make(10000020, 0, 20, 0, 0));
  merge.push(make(10000020, 0, 20, 100, 1));
  merge.push(make(9999950, 3, 9999950, 0, 1));

  std::vector<Hit> out;
  merge.release(10001100, out);
  CHECK_EQ(out.size(), 0u);
  merge.release(9999950 + MERGE_HOLD - 1, out);
  CHECK_EQ(out.size(), 0u);
  merge.release(9999950 + MERGE_HOLD, out);
  CHECK_EQ(out.size(), 2u);
  merge.release(10000020 + MERGE_HOLD, out);
  CHECK_EQ(out.size(), 5u);
  merge.release(10001005 + MERGE_HOLD, out);
  CHECK_EQ(out.size(), 6u);
  const uint8_t epochs[] = {3, 3, 0, 0, 0, 1};
  const uint16_t fractions[] = {0, 5, 0, 100, 100, 0};
  const uint8_t channels[] = {1, 0, 0, 1, 2, 3};
  for (size_t i = 0; i < out.size() && i < 6; ++i) {
    CHECK_EQ(out[i].epoch, epochs[i]);
    CHECK_EQ(out[i].fraction, fractions[i]);
    CHECK_EQ(out[i].channel, channels[i]);
  }

  // The index decides, whatever the epoch values and times
  CHECK(hit_before(make(5000, 2, 50, 0, 0), make(5001, 1, 10, 0, 0)));
  CHECK(!hit_before(make(5001, 1, 10, 0, 0), make(5000, 2, 50, 0, 0)));
  CHECK(hit_before(make(5000, 2, 10, 0, 0), make(5000, 2, 10, 0, 3)));

  // A capture fault sends every held hit in key order, not in the order of arrival
  merge.push(make(700, 0, 700, 0, 4));
  merge.push(make(650, 0, 650, 9, 5));
  merge.push(make(650, 0, 650, 3, 6));
  out.clear();
  merge.release(800, out);
  CHECK_EQ(out.size(), 0u);
  merge.flush(out);
  CHECK_EQ(out.size(), 3u);
  const uint8_t fault_channels[] = {6, 5, 4};
  for (size_t i = 0; i < out.size() && i < 3; ++i) CHECK_EQ(out[i].channel, fault_channels[i]);
  CHECK_EQ(merge.held(), 0u);

  // Across the 48-bit wrap of sample_index a hit from before the wrap still goes first
  const uint64_t wrap = uint64_t(1) << 48;
  merge.push(make(50, 1, 50, 0, 7));
  merge.push(make(wrap - 100, 1, wrap - 100, 0, 2));
  CHECK(hit_before(make(wrap - 100, 1, 0, 0, 2), make(50, 1, 0, 0, 7)));
  out.clear();
  merge.release(wrap - 100 + MERGE_HOLD - 1 - wrap, out);
  CHECK_EQ(out.size(), 0u);
  merge.release(wrap - 100 + MERGE_HOLD - wrap, out);
  CHECK_EQ(out.size(), 1u);
  merge.release(50 + MERGE_HOLD, out);
  CHECK_EQ(out.size(), 2u);
  if (out.size() == 2) {
    CHECK_EQ(out[0].channel, 2);
    CHECK_EQ(out[1].channel, 7);
  }
}

TEST_CASE(sync_between_arm_and_crossing) {
  // Same step as the CFD case, with a sync-in at sample 12: the hit keeps sample 11's time
  PulseRegisters registers;
  registers.enable = true;
  registers.baseline_enable = false;
  registers.fast_length = 2;
  registers.cfd_delay = 2;
  registers.fast_threshold = 500;
  registers.energy_delay = 20;
  PulseProcessor processor(3, registers);
  std::vector<Hit> hits;
  for (uint64_t n = 0; n < 60; ++n) {
    PulseInput input;
    input.sample = n >= 10 ? 1000 : 0;
    input.index = n;
    input.timestamp = n < 12 ? 5000 + n : n - 12;
    input.epoch = n < 12 ? 3 : 0;
    input.unsynced = n < 12;
    processor.step(input, hits);
  }
  CHECK_EQ(hits.size(), 1u);
  if (!hits.empty()) {
    CHECK_EQ(hits[0].time, 5011u);
    CHECK_EQ(hits[0].epoch, 3);
    CHECK_EQ(hits[0].fraction, 682);
    CHECK(hits[0].flags & FLAG_UNSYNCED);
  }
}

TEST_CASE(pending_queue_limit) {
  // Seventeen steps 2 samples apart inside one energy delay: sixteen hits, all piled up
  PulseRegisters registers = halving_registers();
  registers.energy_delay = 100;
  registers.fast_threshold = 500;
  Run run(registers);
  for (int n = 0; n < 40; ++n) run.step(0);
  int32_t level = 0;
  for (int n = 0; n < 34; ++n) {
    if (n % 2 == 0) level += 1000;
    run.step(level);
  }
  for (int n = 0; n < 120; ++n) run.step(level);
  CHECK_EQ(run.hits.size(), 16u);
  for (const Hit& hit : run.hits) CHECK(hit.flags & FLAG_PILEUP);
}
