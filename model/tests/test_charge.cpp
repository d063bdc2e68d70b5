// Image B charge fields: gate sums must fit the hit's signed 20-bit fields
#include <algorithm>
#include <cstdlib>

#include "check.hpp"
#include "dgtz/formats.hpp"
#include "dgtz/front_end.hpp"
#include "dgtz/pulse.hpp"
#include "dgtz/pulse_train.hpp"

using namespace dgtz;

namespace {

constexpr int64_t CHARGE_LIMIT = 524287;
constexpr unsigned GATE = 80;
constexpr uint64_t ARRIVAL = 5000;

struct GateSum {
  int64_t sum = 0;
  int32_t peak = 0;
};

// Restored samples of one noise-free pulse summed over the gate that opens at its arrival.
// The input baseline has settled on the flat baseline by then and holds through the gate.
GateSum integrate(double amplitude, double decay_ns) {
  PulseTrainSettings train;
  train.amplitude = amplitude;
  train.rise = 10.0;
  train.decay = decay_ns;
  train.noise = 0.0;
  train.baseline = 100.0;
  train.single_arrival = double(ARRIVAL);

  PulseRegisters registers;
  registers.enable = true;
  registers.fast_threshold = 1024;
  PulseTrain generator(train, 1);
  FrontEnd front_end;
  PulseProcessor processor(0, registers);
  std::vector<Hit> completed;
  GateSum gate;
  for (uint64_t n = 0; n < ARRIVAL + GATE; ++n) {
    PulseInput input;
    input.sample = front_end.step(generator.next(), n).sample;
    input.index = n;
    processor.step(input, completed);
    if (n >= ARRIVAL) {
      gate.sum += processor.probe().restored;
      gate.peak = std::max(gate.peak, processor.probe().restored);
    }
  }
  return gate;
}

unsigned bits_needed(int64_t value) {
  unsigned count = 0;
  while (count < 63 && (uint64_t(std::llabs(value)) >> count) != 0) ++count;
  return count;
}

int64_t field_value(int64_t sum, unsigned shift) {
  PulseRegisters registers;
  registers.charge_shift = uint8_t(shift);
  return charge_from_sum(sum, registers);
}

}  // namespace

TEST_CASE(charge_half_scale_pulse_fits) {
  // Half scale (8,192 codes) with a 1 us decay over an 80-sample gate
  GateSum gate = integrate(8192.0, 1000.0);
  CHECK_EQ(gate.sum, 280767);
  CHECK_EQ(bits_needed(gate.sum), 19u);
  CHECK(gate.peak > 7000 && gate.peak <= 8192);
  CHECK(field_value(gate.sum, 0) < CHARGE_LIMIT);

  // Both fields carry it through the hit words unchanged
  Hit hit;
  hit.long_gate = uint32_t(field_value(gate.sum, 0));
  hit.short_gate = uint32_t(field_value(gate.sum, 0));
  hit.energy = 0xFFFF;
  hit.flags = 0xFF;
  uint64_t words[2];
  encode_hit(hit, words);
  Hit back = decode_hit(words);
  CHECK_EQ(charge_value(back.long_gate), gate.sum);
  CHECK_EQ(charge_value(back.short_gate), gate.sum);
  CHECK_EQ(back.energy, 0xFFFF);
  CHECK_EQ(back.flags, 0xFF);
}

TEST_CASE(charge_shift_for_full_scale) {
  // The field is signed, so a full 14-bit step held over the gate needs shift 2, a full 16-bit sample shift 3
  int64_t full_code = 16383LL * GATE;
  int64_t full_sample = 32767LL * GATE;
  CHECK_EQ(full_code, 1310640);
  CHECK(field_value(full_code, 1) == CHARGE_LIMIT);
  CHECK(field_value(full_code, 2) < CHARGE_LIMIT);
  CHECK_EQ(full_sample, 2621360);
  CHECK(field_value(full_sample, 2) == CHARGE_LIMIT);
  CHECK(field_value(full_sample, 3) < CHARGE_LIMIT);

  // The largest noise-free 1 us pulse the 14-bit input carries needs shift 1
  GateSum largest = integrate(16283.0, 1000.0);
  CHECK(largest.sum > 280767);
  CHECK(field_value(largest.sum, 0) == CHARGE_LIMIT);
  CHECK(field_value(largest.sum, 1) < CHARGE_LIMIT);
}
