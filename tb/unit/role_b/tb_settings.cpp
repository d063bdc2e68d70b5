// Settings written to running channels of the image B role, against the model to the sample
#include <array>
#include <cinttypes>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vdgtz_role.h"
#include "verilated.h"

#include "hit_reference.hpp"

namespace {

using role_b::CHANNELS;
using role_b::channel_register;

// Cycles from a write request at the role's boundary to the strobe of the first sample that
// sees the channel stopped, and from the channel's latest write to the earliest strobe of its
// next start, for an even channel (an odd one takes a cycle less)
constexpr uint64_t STOP_CYCLES = 5;
constexpr uint64_t START_CYCLES = 25;

// Cycles from one request to the next, well clear of the four-cycle answer
constexpr uint64_t REQUEST_SPACING = 12;

struct Shaping {
  unsigned rise, flat, fast, cfd_delay, fraction, threshold, energy_delay, baseline_shift, hold, energy_baseline_shift;
  double decay;
  uint32_t gates;  // PULSE_GATE
};

const Shaping SHAPINGS[] = {
    {40, 16, 4, 2, 128, 512, 48, 6, 128, 6, 400.0, 0x02280804},
    {16, 4, 2, 2, 96, 300, 20, 4, 64, 4, 200.0, 0x00C8100A},
    {80, 20, 6, 3, 128, 700, 90, 7, 256, 7, 600.0, 0x03FF3F1F},
    {24, 8, 3, 1, 200, 400, 28, 5, 80, 5, 300.0, 0x00010100},
    {60, 30, 5, 4, 160, 600, 75, 6, 200, 6, 500.0, 0x01962003},
};

// A long gate that closes 150 samples after the time sample, well after the energy sample
const Shaping LONG_GATE = {40, 16, 4, 2, 128, 512, 48, 6, 128, 6, 400.0, 0x01960806};

struct Request {
  uint16_t address;
  uint32_t data;
  uint64_t not_before;
};

// One enable change as the model must see it: from the sample whose strobe reaches the
// boundary in cycle `from` on
struct EnableChange {
  uint64_t from;
  bool enable;
};

class Check {
 public:
  std::unique_ptr<Vdgtz_role> top{new Vdgtz_role};
  role_b::HitReference reference;
  uint64_t cycle = 0;
  uint64_t index = 0;
  uint64_t hits = 0;
  uint64_t writes = 0;
  std::vector<std::string> errors;
  std::deque<Request> requests;

  std::array<bool, CHANNELS> enable_written{};
  std::array<std::deque<EnableChange>, CHANNELS> changes;
  std::array<double, CHANNELS> level{};
  std::array<double, CHANNELS> decay{};
  std::array<bool, CHANNELS> random_pulses{};
  std::array<uint64_t, CHANNELS> pulse_at{};

  explicit Check(uint64_t seed) : random_(seed) {
    for (auto& model : reference.registers) model.enable = false;
    decay.fill(300.0);
    random_pulses.fill(true);
    pulse_at.fill(UINT64_MAX);
  }

  // Register writes in program order, one request every REQUEST_SPACING cycles
  void write(unsigned channel, unsigned offset, uint32_t data, uint64_t not_before = 0) {
    requests.push_back({channel_register(channel, offset), data, not_before});
  }

  void write_shaping(unsigned c, const Shaping& s, bool enable, bool negative, bool restorer) {
    dgtz::PulseRegisters r = role_b::reset_registers();
    r.rise = uint16_t(s.rise);
    r.flat = uint16_t(s.flat);
    r.set_decay(s.decay);
    r.set_energy_scale(4.0);
    write(c, role_b::PULSE_BASELINE, s.baseline_shift | s.hold << 16);
    write(c, role_b::PULSE_SHAPER, s.rise | s.flat << 16);
    write(c, role_b::PULSE_POLEZERO, r.pz_multiplier | uint32_t(r.pz_shift) << 24);
    write(c, role_b::PULSE_FAST, s.fast | s.cfd_delay << 8 | s.fraction << 16);
    write(c, role_b::PULSE_THRESHOLD, s.threshold);
    write(c, role_b::PULSE_ENERGY, s.energy_delay | uint32_t(r.energy_shift) << 16 | s.energy_baseline_shift << 24);
    write(c, role_b::PULSE_GAIN, r.energy_gain);
    write(c, role_b::PULSE_GATE, s.gates);
    write(c, role_b::PULSE_CONTROL, (enable ? 1u : 0u) | (negative ? 2u : 0u) | (restorer ? 4u : 0u));
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; ++i) step();
  }

  // Pulses stop, and every hit the model released must have arrived once the merge is empty
  void drain() {
    random_pulses.fill(false);
    uint64_t quiet = 0;
    for (uint64_t i = 0; i < 400000 && quiet < 6000; ++i) {
      step();
      quiet = reference.missing() == 0 && reference.held() == 0 && !top->event_valid ? quiet + 1 : 0;
    }
    if (reference.missing() > 0) error(std::to_string(reference.missing()) + " hits released by the model never arrived");
  }

  std::mt19937_64& random() { return random_; }

 private:
  std::mt19937_64 random_;
  bool strobe_ = false;
  uint64_t next_request_ = 0;
  int outstanding_ = 0;
  bool half_word_ = false;
  uint64_t first_word_ = 0;

  void error(const std::string& text) {
    if (errors.size() < 10) std::printf("  cycle %" PRIu64 ": %s\n", cycle, text.c_str());
    errors.push_back(text);
  }

  // Written fields reach the model at once, because a running channel ignores them and a stopped
  // one takes them only at its start; the enable bit follows the stated latencies
  void request(const Request& r) {
    top->reg_req = 1;
    top->reg_write = 1;
    top->reg_addr = r.address;
    top->reg_wdata = r.data;
    ++outstanding_;
    ++writes;

    unsigned c = (r.address >> 4) & 15;
    unsigned offset = r.address & 15;
    uint64_t odd = c % 2;

    // Any write moves a start that has not happened yet
    for (EnableChange& change : changes[c])
      if (change.enable) change.from = std::max(change.from, cycle + START_CYCLES - odd);

    bool enable = reference.registers[c].enable;
    for (const EnableChange& change : changes[c]) enable = change.enable;
    role_b::apply_register(reference.registers[c], offset, r.data);
    reference.registers[c].enable = enable;
    if (offset != role_b::PULSE_CONTROL) return;

    bool now = r.data & 1;
    if (now == enable_written[c]) return;
    enable_written[c] = now;
    if (!now) {
      changes[c].push_back({cycle + STOP_CYCLES - odd, false});
    } else {
      changes[c].push_back({cycle + START_CYCLES - odd, true});
    }
  }

  int16_t sample(unsigned c) {
    level[c] *= std::exp(-1.0 / decay[c]);
    if (random_pulses[c] && std::uniform_real_distribution<double>(0.0, 1.0)(random_) < 0.004)
      level[c] += std::uniform_real_distribution<double>(500.0, 5000.0)(random_);
    if (index == pulse_at[c]) level[c] += 4000.0;
    double noise = std::normal_distribution<double>(0.0, 3.0)(random_);
    return int16_t(std::lround(std::clamp(200.0 + 37.0 * c + level[c] + noise, -32768.0, 32767.0)));
  }

  void step() {
    bool reset = cycle < 6;
    top->rst = reset;
    top->reg_req = 0;
    top->reg_write = 0;
    top->event_ready = 1;
    top->trigger_valid = 0;
    top->capture_fault = 0;
    top->timestamp_epoch = 0;
    top->timestamp_synced = 1;
    top->restart_index = 0;

    if (!reset && cycle >= next_request_ && !requests.empty() && cycle >= requests.front().not_before) {
      request(requests.front());
      requests.pop_front();
      next_request_ = cycle + REQUEST_SPACING;
    }

    strobe_ = !reset && cycle >= 12 && !strobe_;
    top->sample_strobe = strobe_;
    if (strobe_) {
      role_b::Strobe in;
      in.index = index;
      in.timestamp = index;
      in.epoch = 0;
      in.synced = true;
      for (unsigned c = 0; c < CHANNELS; ++c) {
        while (!changes[c].empty() && changes[c].front().from <= cycle) {
          reference.registers[c].enable = changes[c].front().enable;
          changes[c].pop_front();
        }
        in.sample[c] = sample(c);
      }
      for (unsigned w = 0; w < CHANNELS / 2; ++w)
        top->sample[w] = uint32_t(uint16_t(in.sample[2 * w])) | uint32_t(uint16_t(in.sample[2 * w + 1])) << 16;
      top->sample_index = index;
      top->timestamp = index;
      reference.strobe(in);
      ++index;
    }

    top->clk = 0;
    top->eval();
    if (!reset) observe();
    top->clk = 1;
    top->eval();
    ++cycle;
  }

  void observe() {
    if (top->reg_ack) {
      if (--outstanding_ < 0) error("reg_ack without a request");
    }
    if (!top->event_valid) return;
    if (!half_word_) {
      first_word_ = top->event_data;
      half_word_ = true;
      return;
    }
    half_word_ = false;
    uint64_t words[2] = {first_word_, top->event_data};
    ++hits;
    std::string message;
    if (!reference.receive(words, &message)) error(message);
  }
};

// Every channel starts on a live input, then takes writes of every kind while it runs, and is
// stopped and started again after a short or a long pause
bool run_case(uint64_t seed) {
  Check check(seed);
  auto& random = check.random();
  std::uniform_int_distribution<unsigned> pick(0, std::size(SHAPINGS) - 1);
  for (unsigned c = 0; c < CHANNELS; ++c) {
    const Shaping& s = SHAPINGS[(c + seed) % std::size(SHAPINGS)];
    check.decay[c] = s.decay;
    check.write_shaping(c, s, true, false, c % 3 != 0);
  }
  check.run(3000);

  for (unsigned round = 0; round < 40; ++round) {
    unsigned c = random() % CHANNELS;
    const Shaping& s = SHAPINGS[pick(random)];
    switch (random() % 4) {
      case 0:
        // One register of each kind, the channel left running
        for (unsigned offset = role_b::PULSE_BASELINE; offset <= role_b::PULSE_GAIN; ++offset)
          check.write(c, offset, uint32_t(random()) & 0x0FFF0FFF);
        check.write(c, role_b::PULSE_GATE, uint32_t(random()));
        check.write(c, role_b::PULSE_CONTROL, 1u | (random() % 2 ? 4u : 0u));
        break;
      case 1:
        // A full new set while running, then a stop and a start after a short pause
        check.write_shaping(c, s, true, false, random() % 2);
        check.write(c, role_b::PULSE_CONTROL, 4);
        check.write(c, role_b::PULSE_CONTROL, 5);
        break;
      case 2:
        // Stop, a new set while stopped, start
        check.write(c, role_b::PULSE_CONTROL, 4);
        check.write_shaping(c, s, true, false, true);
        break;
      default:
        // A new set while running, taken at a later stop and start
        check.write_shaping(c, s, true, false, true);
        check.run(200 + random() % 3000);
        check.write(c, role_b::PULSE_CONTROL, 0);
        check.run(random() % 40);
        check.write(c, role_b::PULSE_CONTROL, 5);
        break;
    }
    check.run(500 + random() % 2500);
  }
  check.run(4000);

  // Stops swept over the completion of a lone pulse, so that one of them falls on the sample at
  // which the hit completes, on a channel of each parity: at the energy sample, and where the
  // long gate closes after it, at the time sample plus 150
  for (unsigned c : {2u, 5u, 3u, 6u}) {
    bool long_gate = c == 3 || c == 6;
    const Shaping& s = long_gate ? LONG_GATE : SHAPINGS[0];
    uint64_t completion = long_gate ? 151 : s.energy_delay;
    check.random_pulses[c] = false;
    check.write_shaping(c, s, true, false, true);
    check.run(3000);
    for (int offset = -10; offset < 30; ++offset) {
      uint64_t pulse = check.index + 300;
      check.pulse_at[c] = pulse;
      uint64_t stop_strobe = check.cycle + 2 * (pulse + completion - check.index) + offset;
      check.write(c, role_b::PULSE_CONTROL, 4, stop_strobe - STOP_CYCLES);
      check.write(c, role_b::PULSE_CONTROL, 5);
      check.run(2 * (300 + completion) + 1500);
    }
    check.random_pulses[c] = true;
  }
  check.run(2000);
  check.drain();
  std::printf("  seed %" PRIu64 ": %" PRIu64 " writes, %" PRIu64 " hits compared, %" PRIu64 " pile-up\n", seed,
              check.writes, check.reference.received, check.reference.flagged_pileup);
  if (check.reference.received < 500) {
    std::printf("  seed %" PRIu64 ": too few hits compared\n", seed);
    return false;
  }
  const auto& spec_errors = check.reference.spec.errors;
  for (size_t k = 0; k < spec_errors.size() && k < 3; ++k)
    std::printf("  model against the pulse processor section: %s\n", spec_errors[k].c_str());
  return check.errors.empty() && spec_errors.empty();
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  unsigned failed = 0;
  for (uint64_t seed : {1u, 2u, 3u}) {
    bool ok = run_case(seed);
    std::printf("%s settings seed %" PRIu64 "\n", ok ? "pass" : "FAIL", seed);
    if (!ok) ++failed;
  }
  std::printf("%u failed\n", failed);
  return failed == 0 ? 0 : 1;
}
