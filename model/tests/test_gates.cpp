// Image B gate charges: the pulse processor section's examples and limits, worked by hand
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <vector>

#include "check.hpp"
#include "dgtz/formats.hpp"
#include "dgtz/pulse.hpp"

using namespace dgtz;

namespace {

// A 20-bit field as the signed charge it holds
template <typename Field>
int32_t charge(Field field) {
  uint32_t bits = uint32_t(field) & 0xFFFFF;
  return int32_t(bits ^ 0x80000) - 0x80000;
}

struct Run {
  PulseProcessor processor;
  uint64_t index = 0;
  uint64_t restart_index = 0;
  uint8_t epoch = 0;
  uint64_t epoch_start = 0;
  bool unsynced = false;
  std::vector<Hit> hits;
  std::vector<uint64_t> completed_at;
  std::vector<int32_t> baseline;  // b of every sample since the run began

  explicit Run(const PulseRegisters& registers) : processor(3, registers) {}

  void step(int32_t sample, bool capture_fault = false) {
    PulseInput input;
    input.sample = int16_t(std::clamp(sample, -32768, 32767));
    input.index = index;
    input.timestamp = index - epoch_start;
    input.epoch = epoch;
    input.unsynced = unsynced;
    input.capture_fault = capture_fault;
    input.restart_index = restart_index;
    size_t before = hits.size();
    processor.step(input, hits);
    for (size_t k = before; k < hits.size(); ++k) completed_at.push_back(index);
    baseline.push_back(processor.probe().baseline);
    ++index;
  }

  void sync() {
    epoch = uint8_t((epoch + 1) & 3);
    epoch_start = index;
    unsynced = false;
  }

  // The hit armed at a sample, or null
  const Hit* armed(uint64_t sample) const {
    for (const Hit& hit : hits)
      if (hit.arm_index == sample) return &hit;
    return nullptr;
  }

  uint64_t completion(uint64_t sample) const {
    for (size_t k = 0; k < hits.size(); ++k)
      if (hits[k].arm_index == sample) return completed_at[k];
    return UINT64_MAX;
  }
};

// The Timing and Charges examples: kf = 2, D = 2, alpha = 128, T = 500, no input restorer, so
// u = z = y. A step of h >= T at sample s arms at s and gives the time of sample s + 1.
PulseRegisters example_registers() {
  PulseRegisters registers;
  registers.enable = true;
  registers.baseline_enable = false;
  registers.rise = 4;
  registers.flat = 2;
  registers.pz_multiplier = 0;
  registers.pz_shift = 0;
  registers.fast_length = 2;
  registers.cfd_delay = 2;
  registers.cfd_fraction = 128;
  registers.fast_threshold = 500;
  registers.energy_delay = 20;
  registers.energy_shift = 3;
  registers.energy_baseline_shift = 4;
  registers.energy_gain = 32768;
  registers.pre_gate = 4;
  registers.short_gate = 3;
  registers.long_gate = 12;
  registers.charge_shift = 1;
  return registers;
}

// u = 0 up to sample 99, 1,000 for samples 100 to 109, 0 after
int32_t example_sample(uint64_t n) { return n >= 100 && n < 110 ? 1000 : 0; }

// Gate sums over samples of a known input
int64_t gate_sum(const std::vector<int32_t>& samples, int64_t first, unsigned length) {
  int64_t sum = 0;
  for (int64_t n = first; n < first + int64_t(length); ++n)
    if (n >= 0 && n < int64_t(samples.size())) sum += samples[size_t(n)];
  return sum;
}

}  // namespace

TEST_CASE(gate_worked_example) {
  // Gates 97 to 99 and 97 to 108: charges 0 and 9,000 >>> 1
  Run run(example_registers());
  for (uint64_t n = 0; n < 200; ++n) run.step(example_sample(n));
  CHECK_EQ(run.hits.size(), 1u);
  if (run.hits.empty()) return;
  const Hit& hit = run.hits[0];
  CHECK_EQ(hit.arm_index, 100u);
  CHECK_EQ(hit.crossing_index, 101u);
  CHECK_EQ(hit.fraction, 682);
  CHECK_EQ(charge(hit.short_gate), 0);
  CHECK_EQ(charge(hit.long_gate), 4500);

  // Completion at the later of a + E = 120 and t + Ll = 113
  CHECK_EQ(run.completed_at[0], 120u);

  // E = 5: the long gate closes last, at sample 113, and the energy is still that of a + E
  PulseRegisters early = example_registers();
  early.energy_delay = 5;
  Run late_gate(early);
  early.long_gate = 1;
  early.short_gate = 1;
  Run no_gate(early);
  for (uint64_t n = 0; n < 200; ++n) {
    late_gate.step(example_sample(n));
    no_gate.step(example_sample(n));
    if (n == 112) CHECK(late_gate.hits.empty());
  }
  CHECK_EQ(late_gate.hits.size(), 1u);
  CHECK_EQ(no_gate.hits.size(), 1u);
  if (late_gate.hits.empty() || no_gate.hits.empty()) return;
  CHECK_EQ(late_gate.completed_at[0], 113u);
  CHECK_EQ(no_gate.completed_at[0], 105u);
  CHECK_EQ(late_gate.hits[0].energy, no_gate.hits[0].energy);
  CHECK(late_gate.hits[0].energy > 0);
  CHECK_EQ(charge(late_gate.hits[0].long_gate), 4500);
  CHECK_EQ(charge(no_gate.hits[0].long_gate), 0);

  // The same with the input restorer on: b stays 0 on this input
  PulseRegisters restored = example_registers();
  restored.baseline_enable = true;
  Run with_restorer(restored);
  for (uint64_t n = 0; n < 200; ++n) with_restorer.step(example_sample(n));
  CHECK_EQ(with_restorer.hits.size(), 1u);
  if (!with_restorer.hits.empty()) {
    CHECK_EQ(charge(with_restorer.hits[0].short_gate), 0);
    CHECK_EQ(charge(with_restorer.hits[0].long_gate), 4500);
  }
}

TEST_CASE(gate_fields_clipped_where_used) {
  // Ls field 0 acts as 1, an Ll field below Ls acts as Ls, q takes three bits
  PulseRegisters registers = example_registers();
  registers.pre_gate = 0;
  registers.short_gate = 0;
  registers.long_gate = 0;
  registers.charge_shift = 0;
  Run run(registers);
  for (uint64_t n = 0; n < 200; ++n) run.step(example_sample(n));
  CHECK_EQ(run.hits.size(), 1u);
  if (!run.hits.empty()) {
    CHECK_EQ(charge(run.hits[0].short_gate), 1000);
    CHECK_EQ(charge(run.hits[0].long_gate), 1000);
  }

  // Ls = 5 and an Ll field of 3: both gates 101 to 105
  registers.short_gate = 5;
  registers.long_gate = 3;
  Run shorter(registers);
  for (uint64_t n = 0; n < 200; ++n) shorter.step(example_sample(n));
  CHECK_EQ(shorter.hits.size(), 1u);
  if (!shorter.hits.empty()) {
    CHECK_EQ(charge(shorter.hits[0].short_gate), 5000);
    CHECK_EQ(charge(shorter.hits[0].long_gate), 5000);
  }

  // Widest: P = 31, Ls = 63, Ll = 255 from sample 70, q = 7
  registers.pre_gate = 31;
  registers.short_gate = 63;
  registers.long_gate = 255;
  registers.charge_shift = 7;
  Run widest(registers);
  for (uint64_t n = 0; n < 600; ++n) widest.step(example_sample(n));
  CHECK_EQ(widest.hits.size(), 1u);
  if (!widest.hits.empty()) {
    CHECK_EQ(charge(widest.hits[0].short_gate), 10000 >> 7);
    CHECK_EQ(charge(widest.hits[0].long_gate), 10000 >> 7);
    CHECK_EQ(widest.completed_at[0], 101u + 255u);
  }
}

TEST_CASE(gate_before_start_reads_zero) {
  // A step at sample 2 after the start: t = 3, and with P = 8 the gates open at sample -5
  PulseRegisters registers = example_registers();
  registers.pre_gate = 8;
  registers.short_gate = 6;
  registers.long_gate = 10;
  registers.charge_shift = 0;
  std::vector<int32_t> samples(80, 0);
  for (unsigned n = 2; n < 12; ++n) samples[n] = 1000 + 10 * int32_t(n);

  // A first run longer than any history line fills them all, then the processor stops and
  // starts again
  Run run(registers);
  for (unsigned n = 0; n < 5000; ++n) run.step(n % 7 == 0 ? 3000 : 0);
  run.processor.registers.enable = false;
  run.step(0);
  run.processor.registers.enable = true;
  size_t earlier = run.hits.size();
  uint64_t start = run.index;
  for (int32_t value : samples) run.step(value);
  CHECK_EQ(run.hits.size(), earlier + 1);
  if (run.hits.size() != earlier + 1) return;
  const Hit& hit = run.hits.back();
  CHECK_EQ(hit.arm_index, start + 2);
  CHECK_EQ(hit.crossing_index, start + 3);
  CHECK_EQ(charge(hit.short_gate), 0);
  CHECK_EQ(charge(hit.long_gate), gate_sum(samples, -5, 10));
  CHECK_EQ(charge(hit.long_gate), 1020 + 1030 + 1040);
  CHECK(hit.flags & FLAG_CLOCK_LOSS);
}

TEST_CASE(charge_shift_and_saturation) {
  // A level v from the start and a bump of d = 200 on samples s and s + 1 = 2,001: t = s + 1,
  // and with P = 1 both gates open at s. One more sample of the long gate takes up the rest,
  // so that the long sum is exactly the target. The running sum has wrapped many times by s.
  struct Row {
    int64_t target;
    unsigned shift;
    int32_t expected;
  };
  const Row rows[] = {
      {524287, 0, 524287},     {524288, 0, 524287},     {-524288, 0, -524288},   {-524289, 0, -524288},
      {1048575, 1, 524287},    {1048576, 1, 524287},    {-1048576, 1, -524288},  {-1048577, 1, -524288},
      {-1048575, 1, -524288},  {4194303, 3, 524287},    {4194304, 3, 524287},    {-4194304, 3, -524288},
      {-4194305, 3, -524288},  {-4194297, 3, -524288},  {600000, 2, 150000},     {-600001, 2, -150001},
      {8305085, 4, 519067},    {-8355440, 4, -522215},  {8305085, 7, 64883},     {-8355440, 7, -65277},
  };
  constexpr unsigned LONG = 255;
  constexpr int32_t BUMP = 200;
  constexpr uint64_t S = 2000;
  for (const Row& row : rows) {
    PulseRegisters registers = example_registers();
    registers.fast_threshold = BUMP;
    registers.energy_delay = 10;
    registers.pre_gate = 1;
    registers.short_gate = 63;
    registers.long_gate = LONG;
    registers.charge_shift = uint8_t(row.shift);
    int64_t rest = row.target - 2 * BUMP;
    int32_t level = int32_t(std::llround(double(rest) / LONG));
    int32_t adjust = int32_t(rest - int64_t(level) * LONG);
    CHECK(std::abs(adjust) < BUMP);
    CHECK(level + BUMP <= 32767 && level >= -32768);

    std::vector<int32_t> samples(S + 600, level);
    samples[S] += BUMP;
    samples[S + 1] += BUMP;
    samples[S + LONG - 1] += adjust;
    Run run(registers);
    for (int32_t value : samples) run.step(value);
    const Hit* hit = run.armed(S);
    CHECK(hit != nullptr);
    if (!hit) continue;
    CHECK_EQ(hit->crossing_index, S + 1);
    CHECK_EQ(gate_sum(samples, S, LONG), row.target);
    CHECK_EQ(charge(hit->long_gate), row.expected);
    int64_t short_sum = gate_sum(samples, S, 63);
    int64_t short_expected = std::clamp<int64_t>(short_sum >> row.shift, -524288, 524287);
    CHECK_EQ(charge(hit->short_gate), short_expected);
  }

  // Arithmetic shift: -5 >>> 1 is -3, on a gate of one sample before the bump
  PulseRegisters registers = example_registers();
  registers.fast_threshold = BUMP;
  registers.pre_gate = 2;
  registers.short_gate = 1;
  registers.long_gate = 1;
  registers.charge_shift = 1;
  Run run(registers);
  for (uint64_t n = 0; n < 300; ++n) run.step(n == 200 || n == 201 ? BUMP - 5 : -5);
  const Hit* hit = run.armed(200);
  CHECK(hit != nullptr);
  if (hit) {
    CHECK_EQ(charge(hit->short_gate), -3);
    CHECK_EQ(charge(hit->long_gate), -3);
  }

  // With q >= 4 the widest gate of full-scale samples fits
  CHECK((int64_t(32767) * 255 >> 4) < 524288);
  CHECK((int64_t(-32768) * 255 >> 4) >= -524288);
}

TEST_CASE(gate_clock_loss_from_pre_gate) {
  // E = 6, k = 4, l = 8, kf = 2, D = 1 and a step arming 10 samples after restart_index: the span
  // without the gate starts at a - 5, and with P = 20 the gate opens at t - 20 = a - 19
  auto arming_after_restart = [](unsigned pre_gate, uint64_t after) {
    PulseRegisters registers = example_registers();
    registers.energy_delay = 6;
    registers.rise = 4;
    registers.flat = 4;
    registers.cfd_delay = 1;
    registers.pre_gate = uint8_t(pre_gate);
    registers.short_gate = 4;
    registers.long_gate = 8;
    Run run(registers);
    run.restart_index = 200;
    uint64_t arm = run.restart_index + after;
    for (uint64_t n = 0; n < arm + 60; ++n) run.step(n >= arm && n < arm + 6 ? 2000 : 0);
    const Hit* hit = run.armed(arm);
    CHECK(hit != nullptr);
    if (hit) CHECK_EQ(hit->crossing_index, arm + 1);
    return hit ? int(hit->flags) : -1;
  };
  CHECK_EQ(arming_after_restart(20, 10), FLAG_CLOCK_LOSS);
  CHECK_EQ(arming_after_restart(0, 10), 0);
  CHECK_EQ(arming_after_restart(20, 18), FLAG_CLOCK_LOSS);
  CHECK_EQ(arming_after_restart(20, 19), 0);
  CHECK_EQ(arming_after_restart(0, 4), FLAG_CLOCK_LOSS);
  CHECK_EQ(arming_after_restart(0, 5), 0);
}

TEST_CASE(gate_pileup_rules) {
  // Ramps whose crossing lies one sample before arming (kf = 1, D = 1, alpha = 128, T = 400):
  // u rises by 300, then by 500, so c[a - 1] < 0 < c[a] and t = a - 1. With E = 10 below
  // Ll = 20 a hit completes at t + Ll = a + 19, and k + l = 10 keeps the energy-span rule off.
  PulseRegisters registers = example_registers();
  registers.fast_length = 1;
  registers.cfd_delay = 1;
  registers.fast_threshold = 400;
  registers.energy_delay = 10;
  registers.pre_gate = 2;
  registers.short_gate = 5;
  registers.long_gate = 20;
  registers.charge_shift = 0;
  auto run_pair = [&registers](uint64_t spacing) {
    Run run(registers);
    const uint64_t first = 100;
    int32_t level = 0;
    for (uint64_t n = 0; n < 300; ++n) {
      if (n == first - 1 || n == first + spacing - 1) level += 300;
      if (n == first || n == first + spacing) level += 500;
      run.step(level);
    }
    return run;
  };

  // Second arming at a + Ll: its gate opens over the tail after the first hit completed
  Run corner = run_pair(20);
  const Hit* first = corner.armed(100);
  const Hit* second = corner.armed(120);
  CHECK(first && second);
  if (first && second) {
    CHECK_EQ(first->crossing_index, 99u);
    CHECK_EQ(first->fraction, 768);
    CHECK_EQ(corner.completion(100), 119u);
    CHECK_EQ(second->crossing_index, 119u);
    CHECK_EQ(first->flags & FLAG_PILEUP, 0);
    CHECK_EQ(second->flags & FLAG_PILEUP, FLAG_PILEUP);

    // Both gates on the staircase: 300 then 800 from sample 97, 1,100 and 1,600 from 117
    CHECK_EQ(charge(first->long_gate), 300 + 17 * 800);
    CHECK_EQ(charge(second->short_gate), 800 * 2 + 1100 + 1600 * 2);
    CHECK_EQ(charge(second->long_gate), 800 * 2 + 1100 + 1600 * 17);
  }

  // One sample later neither is marked
  Run apart = run_pair(21);
  first = apart.armed(100);
  second = apart.armed(121);
  CHECK(first && second);
  if (first && second) {
    CHECK_EQ(first->flags & FLAG_PILEUP, 0);
    CHECK_EQ(second->flags & FLAG_PILEUP, 0);
  }

  // Arming inside the first long gate after its energy sample: both marked, the first because
  // it still waits, and the gates overlap
  Run inside = run_pair(15);
  first = inside.armed(100);
  second = inside.armed(115);
  CHECK(first && second);
  if (first && second) {
    CHECK_EQ(first->flags & FLAG_PILEUP, FLAG_PILEUP);
    CHECK_EQ(second->flags & FLAG_PILEUP, FLAG_PILEUP);
    CHECK_EQ(charge(first->long_gate), 300 + 14 * 800 + 1100 + 2 * 1600);
    CHECK_EQ(inside.completion(100), 119u);
    CHECK_EQ(inside.completion(115), 134u);
  }
}

TEST_CASE(waiting_until_long_gate_closes) {
  // Ll = 255 and E = 10: steps of 1,000 every 8 samples, each arming once. Sixteen hits wait,
  // the seventeenth arming marks them and opens none, and a later one opens again.
  PulseRegisters registers = example_registers();
  registers.energy_delay = 10;
  registers.pre_gate = 0;
  registers.short_gate = 8;
  registers.long_gate = 255;
  registers.charge_shift = 4;
  Run run(registers);
  int32_t level = 0;
  for (uint64_t n = 0; n < 1200; ++n) {
    if (n >= 100 && n < 100 + 8 * 17 && (n - 100) % 8 == 0) level += 1000;
    if (n == 700) level += 1000;
    run.step(std::min(level, 32000));
  }
  CHECK_EQ(run.hits.size(), 17u);
  unsigned marked = 0;
  for (const Hit& hit : run.hits)
    if (hit.flags & FLAG_PILEUP) ++marked;
  CHECK_EQ(marked, 16u);
  CHECK(run.armed(100 + 8 * 16) == nullptr);
  CHECK(run.armed(700) != nullptr);
  if (!run.hits.empty()) CHECK_EQ(run.completed_at[0], 101u + 255u);
}

TEST_CASE(baseline_frozen_over_long_gate) {
  // H = 32 and Ll = 200 on a settled baseline of 500 with a 4,000-count pulse of 40-sample decay:
  // b holds from the arming sample to the last gate sample, so the long charge is the pulse sum
  PulseRegisters registers = example_registers();
  registers.baseline_enable = true;
  registers.baseline_shift = 4;
  registers.baseline_hold = 32;
  registers.fast_threshold = 500;
  registers.energy_delay = 40;
  registers.pre_gate = 3;
  registers.short_gate = 10;
  registers.long_gate = 200;
  registers.charge_shift = 0;
  std::vector<int32_t> pulse(2000, 0);
  for (unsigned n = 1000; n < 2000; ++n)
    pulse[n] = int32_t(std::lround(4000.0 * (std::exp(-(n - 1000.0) / 40.0) - std::exp(-(n - 1000.0) / 1.5))));
  Run run(registers);
  for (int32_t value : pulse) run.step(500 + value);
  CHECK_EQ(run.hits.size(), 1u);
  if (run.hits.empty()) return;
  const Hit& hit = run.hits[0];
  int64_t first = int64_t(hit.crossing_index) - 3;
  for (int64_t n = int64_t(hit.arm_index); n < first + 200; ++n) CHECK_EQ(run.baseline[size_t(n)], 500);
  CHECK_EQ(charge(hit.long_gate), gate_sum(pulse, first, 200));
  CHECK_EQ(charge(hit.short_gate), gate_sum(pulse, first, 10));
  CHECK(gate_sum(pulse, first, 200) > 140000);
}

TEST_CASE(capture_fault_inside_long_gate) {
  // A hit past its energy sample whose long gate is open closes with both charges zero; one
  // completed before the fault keeps its charges
  PulseRegisters registers = example_registers();
  registers.energy_delay = 5;
  registers.long_gate = 60;
  Run run(registers);
  for (uint64_t n = 0; n < 250; ++n) run.step(example_sample(n + 40));
  CHECK_EQ(run.hits.size(), 1u);
  for (uint64_t n = 250; n < 340; ++n) run.step(example_sample(n - 200), n >= 320);
  CHECK_EQ(run.hits.size(), 2u);
  if (run.hits.size() != 2) return;
  CHECK_EQ(run.completed_at[0], 61u + 60u);
  CHECK_EQ(charge(run.hits[0].long_gate), 10000 >> 1);
  CHECK_EQ(run.completed_at[1], 320u);
  CHECK_EQ(run.hits[1].arm_index, 300u);
  CHECK_EQ(run.hits[1].flags, FLAG_CLOCK_LOSS | FLAG_TRUNCATED);
  CHECK_EQ(run.hits[1].energy, 0);
  CHECK_EQ(charge(run.hits[1].short_gate), 0);
  CHECK_EQ(charge(run.hits[1].long_gate), 0);
}

TEST_CASE(sync_inside_long_gate) {
  // The hit keeps the time and epoch of its time sample when a sync-in falls in its gates
  PulseRegisters registers = example_registers();
  registers.long_gate = 60;
  Run run(registers);
  run.unsynced = true;
  for (uint64_t n = 0; n < 300; ++n) {
    if (n == 130) run.sync();
    run.step(example_sample(n));
  }
  CHECK_EQ(run.hits.size(), 1u);
  if (run.hits.empty()) return;
  CHECK_EQ(run.hits[0].time, 101u);
  CHECK_EQ(run.hits[0].epoch, 0);
  CHECK(run.hits[0].flags & FLAG_UNSYNCED);
  CHECK_EQ(charge(run.hits[0].long_gate), 10000 >> 1);
  CHECK_EQ(run.completed_at[0], 161u);
}

TEST_CASE(gate_settings_wait_for_start) {
  // A gate write while a gate is open acts only after the next stop and start
  Run run(example_registers());
  for (uint64_t n = 0; n < 105; ++n) run.step(example_sample(n));
  run.processor.registers.long_gate = 200;
  run.processor.registers.charge_shift = 0;
  for (uint64_t n = 105; n < 300; ++n) run.step(example_sample(n));
  CHECK_EQ(run.hits.size(), 1u);
  if (!run.hits.empty()) CHECK_EQ(charge(run.hits[0].long_gate), 4500);
  run.processor.registers.enable = false;
  run.step(0);
  run.processor.registers.enable = true;
  uint64_t start = run.index;
  for (uint64_t n = 0; n < 400; ++n) run.step(example_sample(n));
  CHECK_EQ(run.hits.size(), 2u);
  if (run.hits.size() == 2) {
    CHECK_EQ(run.hits[1].crossing_index, start + 101);
    CHECK_EQ(charge(run.hits[1].long_gate), 10000);
  }
}

TEST_CASE(charge_ratio_independent_of_amplitude) {
  // One shape (rise time constant 2 samples, decay 30) at 10,000 and 1,000 counts: the smaller
  // arms two samples later, the time sample is the same, and the short-to-long ratios agree
  // within what one sample of gate position changes
  PulseRegisters registers;
  registers.enable = true;
  registers.baseline_enable = false;
  registers.fast_length = 4;
  registers.cfd_delay = 1;
  registers.cfd_fraction = 128;
  registers.fast_threshold = 1000;
  registers.energy_delay = 30;
  registers.pre_gate = 2;
  registers.short_gate = 6;
  registers.long_gate = 60;
  registers.charge_shift = 0;
  auto shape = [](double amplitude, uint64_t n) {
    if (n < 500) return 0;
    double t = double(n - 500);
    return int32_t(std::lround(amplitude * (std::exp(-t / 30.0) - std::exp(-t / 2.0))));
  };
  Run large(registers);
  Run small(registers);
  for (uint64_t n = 0; n < 800; ++n) {
    large.step(shape(10000.0, n));
    small.step(shape(1000.0, n));
  }
  CHECK(large.hits.size() == 1 && small.hits.size() == 1);
  if (large.hits.size() != 1 || small.hits.size() != 1) return;
  CHECK_EQ(large.hits[0].arm_index, 501u);
  CHECK_EQ(small.hits[0].arm_index, 503u);
  CHECK_EQ(large.hits[0].crossing_index, 502u);
  CHECK_EQ(small.hits[0].crossing_index, 502u);
  double ratio_large = double(charge(large.hits[0].short_gate)) / charge(large.hits[0].long_gate);
  double ratio_small = double(charge(small.hits[0].short_gate)) / charge(small.hits[0].long_gate);

  // One sample of gate position, and the two samples by which gates at the arming sample differ
  std::vector<int32_t> ideal(800);
  for (uint64_t n = 0; n < 800; ++n) ideal[n] = shape(10000.0, n);
  auto ratio_at = [&ideal](int64_t first) { return double(gate_sum(ideal, first, 6)) / gate_sum(ideal, first, 60); };
  double one_sample = std::fabs(ratio_at(501) - ratio_at(500));
  CHECK(std::fabs(ratio_large - ratio_small) <= one_sample);
  CHECK(std::fabs(ratio_at(501) - ratio_at(499)) > one_sample);
}
