// Image B reference for the testbenches: 16 pulse processors, the merge and the hit checker
#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "dgtz/formats.hpp"
#include "dgtz/merge.hpp"
#include "dgtz/pulse.hpp"

namespace role_b {

constexpr unsigned CHANNELS = dgtz::NUM_CHANNELS;

// Role window
constexpr uint16_t PULSE_HITS = 0x8000;
constexpr uint16_t PULSE_RESET_LOST = 0x8001;
constexpr uint16_t PULSE_CHANNEL = 0x8100;
constexpr unsigned PULSE_CONTROL = 0x0;
constexpr unsigned PULSE_BASELINE = 0x1;
constexpr unsigned PULSE_SHAPER = 0x2;
constexpr unsigned PULSE_POLEZERO = 0x3;
constexpr unsigned PULSE_FAST = 0x4;
constexpr unsigned PULSE_THRESHOLD = 0x5;
constexpr unsigned PULSE_ENERGY = 0x6;
constexpr unsigned PULSE_GAIN = 0x7;
constexpr unsigned PULSE_CH_HITS = 0x8;
constexpr unsigned PULSE_CH_PILEUPS = 0x9;
constexpr unsigned PULSE_CH_REFUSED = 0xA;
constexpr unsigned PULSE_GATE = 0xB;

inline uint16_t channel_register(unsigned channel, unsigned offset) {
  return uint16_t(PULSE_CHANNEL + 16 * channel + offset);
}

inline uint32_t field(uint32_t value, unsigned low, unsigned width) {
  return (value >> low) & ((1u << width) - 1);
}

// Register word to model settings and back, fields as stored
inline void apply_register(dgtz::PulseRegisters& r, unsigned offset, uint32_t value) {
  switch (offset) {
    case PULSE_CONTROL:
      r.enable = value & 1;
      r.negative = value >> 1 & 1;
      r.baseline_enable = value >> 2 & 1;
      break;
    case PULSE_BASELINE:
      r.baseline_shift = uint8_t(field(value, 0, 4));
      r.baseline_hold = uint16_t(field(value, 16, 12));
      break;
    case PULSE_SHAPER:
      r.rise = uint16_t(field(value, 0, 10));
      r.flat = uint16_t(field(value, 16, 10));
      break;
    case PULSE_POLEZERO:
      r.pz_multiplier = field(value, 0, 17);
      r.pz_shift = uint8_t(field(value, 24, 4));
      break;
    case PULSE_FAST:
      r.fast_length = uint8_t(field(value, 0, 5));
      r.cfd_delay = uint8_t(field(value, 8, 4));
      r.cfd_fraction = uint8_t(field(value, 16, 8));
      break;
    case PULSE_THRESHOLD:
      r.fast_threshold = field(value, 0, 20);
      break;
    case PULSE_ENERGY:
      r.energy_delay = uint16_t(field(value, 0, 11));
      r.energy_shift = uint8_t(field(value, 16, 6));
      r.energy_baseline_shift = uint8_t(field(value, 24, 4));
      break;
    case PULSE_GAIN:
      r.energy_gain = uint16_t(field(value, 0, 16));
      break;
    case PULSE_GATE:
      r.pre_gate = uint8_t(field(value, 0, 5));
      r.short_gate = uint8_t(field(value, 8, 6));
      r.long_gate = uint8_t(field(value, 16, 8));
      r.charge_shift = uint8_t(field(value, 24, 3));
      break;
    default:
      break;
  }
}

inline uint32_t register_word(const dgtz::PulseRegisters& r, unsigned offset) {
  switch (offset) {
    case PULSE_CONTROL:
      return uint32_t(r.enable) | uint32_t(r.negative) << 1 | uint32_t(r.baseline_enable) << 2;
    case PULSE_BASELINE:
      return field(r.baseline_shift, 0, 4) | field(r.baseline_hold, 0, 12) << 16;
    case PULSE_SHAPER:
      return field(r.rise, 0, 10) | field(r.flat, 0, 10) << 16;
    case PULSE_POLEZERO:
      return field(r.pz_multiplier, 0, 17) | field(r.pz_shift, 0, 4) << 24;
    case PULSE_FAST:
      return field(r.fast_length, 0, 5) | field(r.cfd_delay, 0, 4) << 8 | uint32_t(r.cfd_fraction) << 16;
    case PULSE_THRESHOLD:
      return field(r.fast_threshold, 0, 20);
    case PULSE_ENERGY:
      return field(r.energy_delay, 0, 11) | field(r.energy_shift, 0, 6) << 16 |
             field(r.energy_baseline_shift, 0, 4) << 24;
    case PULSE_GAIN:
      return r.energy_gain;
    case PULSE_GATE:
      return field(r.pre_gate, 0, 5) | field(r.short_gate, 0, 6) << 8 | field(r.long_gate, 0, 8) << 16 |
             field(r.charge_shift, 0, 3) << 24;
    default:
      return 0;
  }
}

// Reset values of the section's register table
inline dgtz::PulseRegisters reset_registers() {
  dgtz::PulseRegisters r;
  apply_register(r, PULSE_CONTROL, 0x4);
  apply_register(r, PULSE_BASELINE, 0x02000008);
  apply_register(r, PULSE_SHAPER, 0x002800A0);
  apply_register(r, PULSE_POLEZERO, 0x0601F3E0);
  apply_register(r, PULSE_FAST, 0x00800408);
  apply_register(r, PULSE_THRESHOLD, 0x400);
  apply_register(r, PULSE_ENERGY, 0x081600B4);
  apply_register(r, PULSE_GAIN, 0xD1AA);
  apply_register(r, PULSE_GATE, 0x02280804);
  return r;
}

inline std::string hex64(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "%016llx", (unsigned long long)value);
  return text;
}

// A 20-bit charge field as the signed value it holds
template <typename Field>
int32_t charge(Field field) {
  uint32_t bits = uint32_t(field) & 0xFFFFF;
  return int32_t(bits ^ 0x80000) - 0x80000;
}

inline std::string describe(const dgtz::Hit& hit) {
  uint64_t words[2];
  dgtz::encode_hit(hit, words);
  char text[240];
  std::snprintf(text, sizeof text,
                "%s %s (channel %u, epoch %u, time %llu, fraction %u, energy %u, flags 0x%02x, charges %d and %d)",
                hex64(words[0]).c_str(), hex64(words[1]).c_str(), hit.channel, hit.epoch,
                (unsigned long long)hit.time, hit.fraction, hit.energy, hit.flags, charge(hit.short_gate),
                charge(hit.long_gate));
  return text;
}

inline bool same_words(const dgtz::Hit& a, const dgtz::Hit& b) {
  uint64_t x[2], y[2];
  dgtz::encode_hit(a, x);
  dgtz::encode_hit(b, y);
  return x[0] == y[0] && x[1] == y[1];
}

// One sample as the role receives it at its boundary
struct Strobe {
  std::array<int16_t, CHANNELS> sample{};
  uint64_t index = 0;
  uint64_t timestamp = 0;
  uint8_t epoch = 0;
  bool synced = true;
  bool capture_fault = false;
  uint64_t restart_index = 0;
};

// Gate settings as the datapath uses them
struct Gates {
  unsigned pre, short_length, long_length, shift;
};

inline Gates gates_of(const dgtz::PulseRegisters& r) {
  Gates g;
  g.pre = unsigned(r.pre_gate) & 0x1F;
  g.short_length = std::max(1u, unsigned(r.short_gate) & 0x3F);
  g.long_length = std::max(g.short_length, unsigned(r.long_gate) & 0xFF);
  g.shift = unsigned(r.charge_shift) & 7;
  return g;
}

inline int32_t shifted_charge(int64_t sum, unsigned shift) {
  return int32_t(std::clamp<int64_t>(sum >> shift, -524288, 524287));
}

// Every hit the model completes, checked against the pulse processor section's rules for gates,
// charges, completion, the energy sample, the input baseline hold, pile-up marks, the clock-loss
// flag and the limit of 16 waiting hits. It works from the model's restored samples, baselines,
// trapezoid values and arming decisions of every sample, so it shares none of the model's
// charge, completion or marking logic.
class SpecCheck {
 public:
  static constexpr unsigned DEPTH = 4096;
  static constexpr unsigned WAITING = 16;

  std::vector<std::string> errors;
  uint64_t hits_checked = 0;
  uint64_t gate_hits = 0;  // hits whose long gate closed after their energy sample
  uint64_t held_samples_checked = 0;
  uint64_t sixteen_waiting = 0;  // armings that found 16 hits waiting
  uint64_t gate_marks = 0;       // marked by the gate rule and by no other
  uint64_t tail_marks = 0;       // of those, with every earlier hit completed at its arming
  uint64_t truncated_open = 0;   // closed by a fault after their energy sample
  uint64_t sync_in_gate = 0;     // a sync-in between the time sample and the long gate's end
  uint64_t before_start = 0;     // gates opening before the channel's start
  uint64_t waiting_at_reset = 0; // armings not yet completed when a reset or a stop came

  // Hits whose e - eb lay beyond 18 bits at the energy sample, at the top end and at the bottom,
  // and those of them with e itself inside its range
  std::array<uint64_t, 2> saturated_heights{};
  std::array<uint64_t, 2> saturated_inside{};

  // Why a hit carries FLAG_CLOCK_LOSS, by channel and arming sample
  enum Reason : unsigned { SPAN = 1, GATE = 2, BASELINE = 4, FAULT = 8 };
  std::map<std::pair<unsigned, uint64_t>, unsigned> loss_reasons;
  std::array<uint64_t, CHANNELS> wraps{};  // wraps of a 24-bit running sum of u

  // Input baseline over each hit's hold, from its arming sample to its long gate's last sample
  struct Held {
    unsigned channel;
    uint64_t arm;
    int64_t last;
    int32_t low, high;
  };
  bool keep_held = false;
  std::vector<Held> held;

  void reset() {
    for (auto& channel : channels_) {
      if (channel.running)
        for (const Arm& arm : channel.arms) waiting_at_reset += !arm.resolved;
      channel.running = false;
    }
  }

  void sample(unsigned c, const dgtz::PulseRegisters& written, const Strobe& in, const dgtz::PulseProbe& probe) {
    Channel& ch = channels_[c];
    if (!written.enable) {
      if (ch.running)
        for (const Arm& arm : ch.arms) waiting_at_reset += !arm.resolved;
      ch.running = false;
      return;
    }
    if (!ch.running) {
      ch = Channel();
      ch.running = true;
      ch.settings = written;
    }

    // The channel starts at its first sample without a capture fault
    if (!ch.started) {
      if (in.capture_fault) return;
      ch.started = true;
      ch.start = in.index;
      ch.window = 0;
    }
    const dgtz::PulseRegisters& s = ch.settings;
    ch.sum += probe.restored;
    int64_t window = (ch.sum + (int64_t(1) << 23)) >> 24;
    if (window != ch.window) {
      wraps[c] += uint64_t(std::llabs(window - ch.window));
      ch.window = window;
    }

    Sample& record = ch.ring[in.index % DEPTH];
    record.index = in.index;
    record.sum = ch.sum;
    record.baseline = probe.baseline;
    record.scaled = probe.scaled;
    record.energy_baseline = probe.energy_baseline;
    record.timestamp = in.timestamp;
    record.epoch = in.epoch & 3;
    record.synced = in.synced;

    // Quiet samples load the energy baseline, judged as before the charges came in
    uint64_t span = s.rise_samples() + s.gap_samples() + dgtz::BASELINE_DELAY;
    uint64_t position = in.index - ch.start;
    bool quiet = probe.armed && !probe.arm && position >= span && (!ch.have_arm || in.index - ch.last_arm >= span);
    if (quiet && !ch.loaded) {
      ch.loaded = true;
      ch.first_quiet = in.index;
    }
    if (probe.arm) {
      ch.arms.push_back({in.index, false});
      ch.have_arm = true;
      ch.last_arm = in.index;
    }
    while (!ch.arms.empty() && ch.arms.front().index + 2 * DEPTH < in.index && ch.arms.front().resolved)
      ch.arms.pop_front();
    while (!ch.opened.empty() && ch.opened.front().completion + 2 * DEPTH < in.index) ch.opened.pop_front();
  }

  void completed(const dgtz::Hit& hit, const Strobe& in) {
    unsigned c = hit.channel & 15;
    Channel& ch = channels_[c];
    ++hits_checked;
    if (!ch.started) return fail(hit, "completed on a channel that has not started");
    const dgtz::PulseRegisters& s = ch.settings;
    Gates g = gates_of(s);
    bool truncated = in.capture_fault;
    int64_t a = int64_t(hit.arm_index);
    int64_t t = int64_t(hit.crossing_index);
    int64_t first = t - int64_t(g.pre);
    int64_t energy_sample = a + int64_t(s.energy_samples());
    int64_t completion = std::max<int64_t>(energy_sample, t + int64_t(g.long_length));
    int64_t now = int64_t(in.index);

    // Completion at max(a + E, t + Ll), or at the fault
    if (!truncated && now != completion)
      fail(hit, "completed at sample " + std::to_string(now) + ", max(a + E, t + Ll) is " + std::to_string(completion));
    if (truncated && now > completion) fail(hit, "closed by the fault after its completion sample");
    if (!truncated && completion > energy_sample) ++gate_hits;

    // Time fields of the time sample
    if (const Sample* at = find(ch, t)) {
      if (hit.time != at->timestamp || hit.epoch != at->epoch)
        fail(hit, "time or epoch not those of its time sample " + std::to_string(t));
      bool unsynced = hit.flags & dgtz::FLAG_UNSYNCED;
      if (unsynced == at->synced) fail(hit, "FLAG_UNSYNCED differs from timestamp_synced at its time sample");
    } else {
      fail(hit, "time sample " + std::to_string(t) + " outside the channel's run");
    }

    // Charges from the restored samples: R[g + L - 1] - R[g - 1], zero before the start
    int32_t expected_short = 0, expected_long = 0;
    if (!truncated) {
      int64_t before = 0, short_end = 0, long_end = 0;
      if (!running(ch, first - 1, before) || !running(ch, first + g.short_length - 1, short_end) ||
          !running(ch, first + g.long_length - 1, long_end))
        return fail(hit, "gate samples no longer in the record");
      expected_short = shifted_charge(short_end - before, g.shift);
      expected_long = shifted_charge(long_end - before, g.shift);
    }
    if (charge(hit.short_gate) != expected_short || charge(hit.long_gate) != expected_long)
      fail(hit, "charges " + std::to_string(charge(hit.short_gate)) + " and " + std::to_string(charge(hit.long_gate)) +
                    ", the gates from sample " + std::to_string(first) + " give " + std::to_string(expected_short) +
                    " and " + std::to_string(expected_long));

    // Energy of the energy sample
    if (!truncated) {
      const Sample* at = find(ch, energy_sample);
      if (!at) {
        fail(hit, "energy sample outside the channel's run");
      } else {
        int64_t difference = int64_t(at->scaled) - at->energy_baseline;
        int64_t height = std::clamp<int64_t>(difference, -131072, 131071);
        if (height != difference) {
          unsigned end = difference < 0;
          ++saturated_heights[end];
          if (at->scaled > -131072 && at->scaled < 131071) ++saturated_inside[end];
        }
        int64_t energy = std::clamp<int64_t>((height * s.energy_gain + 32768) >> 16, 0, 65535);
        if (hit.energy != energy)
          fail(hit, "energy " + std::to_string(hit.energy) + ", sample a + E = " + std::to_string(energy_sample) +
                        " gives " + std::to_string(energy));
      }
    }

    // Input baseline constant from the arming sample to the last sample of the long gate
    if (!truncated) {
      Held range{c, hit.arm_index, first + int64_t(g.long_length) - 1, INT32_MAX, INT32_MIN};
      for (int64_t n = a; n <= range.last; ++n) {
        const Sample* at = find(ch, n);
        ++held_samples_checked;
        if (!at) {
          fail(hit, "no record of sample " + std::to_string(n) + " in its long gate");
          break;
        }
        range.low = std::min(range.low, at->baseline);
        range.high = std::max(range.high, at->baseline);
      }
      if (range.last >= a && range.low != range.high)
        fail(hit, "input baseline from " + std::to_string(range.low) + " to " + std::to_string(range.high) +
                      " between the arming sample and the last sample of the long gate");
      if (keep_held) held.push_back(range);
    }

    // Pile-up: an arming while it waits, an earlier arming in its energy span or in reach of its gates
    uint64_t k_l = s.rise_samples() + s.gap_samples();
    bool later = false, span_rule = false, gate_rule = false;
    const Arm* previous = nullptr;
    for (const Arm& arm : ch.arms) {
      if (int64_t(arm.index) < a) previous = &arm;
      if (int64_t(arm.index) > a && int64_t(arm.index) <= now) later = true;
    }
    if (previous) {
      int64_t before = int64_t(previous->index);
      span_rule = before >= energy_sample - int64_t(k_l) + 1;
      gate_rule = before >= t - int64_t(g.long_length) + 1;
    }
    bool marked = later || span_rule || gate_rule;
    if (bool(hit.flags & dgtz::FLAG_PILEUP) != marked)
      fail(hit, std::string(marked ? "not marked" : "marked") + " pile-up against the rules (previous arming " +
                    (previous ? std::to_string(previous->index) : std::string("none")) + ")");
    if (gate_rule && !later && !span_rule) {
      ++gate_marks;
      bool waited = false;
      for (const Opened& earlier : ch.opened) waited = waited || earlier.completion >= uint64_t(a);
      if (!waited) ++tail_marks;
    }
    if (truncated && now > energy_sample) ++truncated_open;
    if (!truncated && first < int64_t(ch.start)) ++before_start;
    if (!truncated) {
      const Sample* at_time = find(ch, t);
      const Sample* at_end = find(ch, first + int64_t(g.long_length) - 1);
      if (at_time && at_end && at_time->epoch != at_end->epoch) ++sync_in_gate;
    }

    // Clock loss: the span from the gate's first sample, the energy baseline or the fault
    int64_t span_start = std::min({energy_sample - int64_t(k_l) + 1,
                                   a - 2 * int64_t(s.fast_samples()) - int64_t(s.cfd_samples()), first});
    bool loaded = ch.loaded && int64_t(ch.first_quiet) < energy_sample;
    bool clock_loss = truncated || span_start < int64_t(in.restart_index) || !loaded;
    if (clock_loss) {
      int64_t restart = int64_t(in.restart_index);
      unsigned why = (truncated ? FAULT : 0) | (loaded ? 0 : BASELINE) | (first < restart ? GATE : 0) |
                     (std::min(energy_sample - int64_t(k_l) + 1, a - 2 * int64_t(s.fast_samples()) -
                                                                     int64_t(s.cfd_samples())) < restart ? SPAN : 0);
      loss_reasons[{c, hit.arm_index}] = why;
    }
    if (bool(hit.flags & dgtz::FLAG_CLOCK_LOSS) != clock_loss)
      fail(hit, std::string(clock_loss ? "no" : "a") + " FLAG_CLOCK_LOSS with its span from sample " +
                    std::to_string(span_start) + ", restart_index " + std::to_string(in.restart_index));
    if (bool(hit.flags & dgtz::FLAG_TRUNCATED) != truncated) fail(hit, "FLAG_TRUNCATED differs from the fault");

    // Every arming before it since the last hit opened none, so 16 hits waited then
    bool own = false;
    for (Arm& arm : ch.arms) {
      if (int64_t(arm.index) > a) break;
      own = own || int64_t(arm.index) == a;
      if (arm.resolved) continue;
      arm.resolved = true;
      unsigned waiting = 0;
      for (const Opened& earlier : ch.opened)
        if (earlier.arm < arm.index && earlier.completion >= arm.index) ++waiting;
      if (int64_t(arm.index) == a && waiting >= WAITING)
        fail(hit, "opened while " + std::to_string(waiting) + " hits were waiting");
      if (int64_t(arm.index) < a) {
        ++sixteen_waiting;
        if (waiting != WAITING)
          fail(hit, "the arming at sample " + std::to_string(arm.index) + " opened no hit with " +
                        std::to_string(waiting) + " waiting");
      }
    }
    if (!own) fail(hit, "no arming at its arming sample");
    ch.opened.push_back({hit.arm_index, uint64_t(now)});
  }

 private:
  struct Sample {
    uint64_t index = UINT64_MAX;
    int64_t sum = 0;
    int32_t baseline = 0, scaled = 0, energy_baseline = 0;
    uint64_t timestamp = 0;
    uint8_t epoch = 0;
    bool synced = false;
  };
  struct Arm {
    uint64_t index;
    bool resolved;
  };
  struct Opened {
    uint64_t arm, completion;
  };
  struct Channel {
    bool running = false;
    bool started = false;
    dgtz::PulseRegisters settings;
    uint64_t start = 0;
    int64_t sum = 0;
    int64_t window = 0;
    bool have_arm = false;
    uint64_t last_arm = 0;
    bool loaded = false;
    uint64_t first_quiet = 0;
    std::deque<Arm> arms;
    std::deque<Opened> opened;
    std::vector<Sample> ring = std::vector<Sample>(DEPTH);
  };

  static const Sample* find(const Channel& ch, int64_t index) {
    if (index < int64_t(ch.start)) return nullptr;
    const Sample& at = ch.ring[uint64_t(index) % DEPTH];
    return at.index == uint64_t(index) ? &at : nullptr;
  }

  // Sum of u from the start to a sample, zero before the start
  static bool running(const Channel& ch, int64_t index, int64_t& sum) {
    sum = 0;
    if (index < int64_t(ch.start)) return true;
    const Sample* at = find(ch, index);
    if (at) sum = at->sum;
    return at != nullptr;
  }

  void fail(const dgtz::Hit& hit, const std::string& what) {
    if (errors.size() < 50)
      errors.push_back("model hit armed at sample " + std::to_string(hit.arm_index) + " with time sample " +
                       std::to_string(hit.crossing_index) + " on channel " + std::to_string(hit.channel) + ": " + what +
                       "; " + describe(hit));
  }

  std::array<Channel, CHANNELS> channels_;
};

// The model's hits as one ordered list per processing run. The host must receive them in
// exactly this order. A hit the role refused (PULSE_CH_REFUSED) leaves a gap when gaps are
// allowed, and every gap is counted for its channel so that the bench can compare the counts.
class HitReference {
 public:
  std::array<dgtz::PulseRegisters, CHANNELS> registers;

  // Hits the model produced and the host received, in order of arrival
  uint64_t produced = 0;
  uint64_t received = 0;
  uint64_t lost_in_reset = 0;
  uint64_t skipped = 0;
  uint64_t misplaced = 0;
  uint64_t flagged_clock_loss = 0;
  uint64_t flagged_truncated = 0;
  uint64_t flagged_pileup = 0;
  uint64_t flagged_unsynced = 0;
  std::array<uint32_t, CHANNELS> completed{};
  std::array<uint32_t, CHANNELS> pileups{};
  uint32_t sent = 0;
  uint64_t strobes = 0;
  size_t held_peak = 0;
  std::vector<std::string> errors;
  SpecCheck spec;
  std::vector<dgtz::Hit> log;       // received hits as the model has them, kept while keep_log is set
  std::vector<dgtz::Hit> released;  // every hit the model's merge released meanwhile
  bool keep_log = false;
  std::vector<dgtz::Hit> completed_now;  // hits completed at the latest strobe, in channel order

  // Refused hits may leave gaps in the received list; each one is counted for its channel
  bool allow_gaps = false;

  // Every channel's equations start at the first valid sample (capture_fault low, index not
  // below restart_index) or later, whatever the model does with the samples before it
  bool start_when_valid = false;

  // Hits with FLAG_CLOCK_LOSS need not follow the equations: a received one may have no
  // counterpart, and the model's may be passed over. Every other hit is compared as usual.
  bool flagged_may_differ = false;
  uint64_t flagged_unmatched = 0;  // received with FLAG_CLOCK_LOSS and not in the model's list
  uint64_t flagged_passed = 0;     // the model's with FLAG_CLOCK_LOSS, never received

  // Told once about each hit of the list when the host receives it or a gap passes over it
  std::function<void(const dgtz::Hit&, bool received)> on_fate;

  HitReference() {
    for (unsigned c = 0; c < CHANNELS; ++c) {
      processors_.emplace_back(c);
      registers[c] = reset_registers();
    }
    segments_.emplace_back();
  }

  // A register write as the role takes it. It applies from the next strobe on.
  void write(uint16_t address, uint32_t value) {
    if (address < PULSE_CHANNEL || address >= PULSE_CHANNEL + 16 * CHANNELS) return;
    apply_register(registers[(address >> 4) & 15], address & 15, value);
  }

  // Gaps counted for a channel since the last processing reset
  uint32_t refused(unsigned channel) const { return segments_.back().refused[channel & 15]; }

  // Expected read value, or -1 when the address has no fixed answer
  int64_t read_value(uint16_t address) const {
    if (address == PULSE_HITS) return sent;
    if (address < PULSE_CHANNEL || address >= PULSE_CHANNEL + 16 * CHANNELS) return -1;
    unsigned channel = (address >> 4) & 15;
    unsigned offset = address & 15;
    // A hit refused at its opening never completes in the role, so with gaps the counts have
    // no fixed answer
    bool counts_open = allow_gaps || flagged_unmatched + flagged_passed > 0;
    if (offset == PULSE_CH_HITS) return counts_open ? -1 : int64_t(completed[channel]);
    if (offset == PULSE_CH_PILEUPS) return counts_open ? -1 : int64_t(pileups[channel]);
    if (offset == PULSE_CH_REFUSED) return refused(channel);
    if (offset <= PULSE_GAIN || offset == PULSE_GATE) return register_word(registers[channel], offset);
    return 0;
  }

  // Processing-domain reset: channels and merge start afresh, settings stay
  void reset() {
    for (auto& processor : processors_) processor.reset();
    started_.fill(false);
    spec.reset();
    for (auto& recent : recent_) recent.clear();
    merge_ = dgtz::HitMerge();
    completed.fill(0);
    pileups.fill(0);
    sent = 0;
    segments_.back().closed = true;
    segments_.emplace_back();
  }

  void strobe(const Strobe& in) {
    ++strobes;
    bool valid = !in.capture_fault && in.index >= in.restart_index;
    std::vector<dgtz::Hit> done;
    for (unsigned c = 0; c < CHANNELS; ++c) {
      dgtz::PulseRegisters written = registers[c];
      if (start_when_valid && !started_[c] && !valid) written.enable = false;
      started_[c] = written.enable;
      processors_[c].registers = written;
      dgtz::PulseInput input;
      input.sample = in.sample[c];
      input.index = in.index;
      input.timestamp = in.timestamp;
      input.epoch = in.epoch & 3;
      input.unsynced = !in.synced;
      input.capture_fault = in.capture_fault;
      input.restart_index = in.restart_index;
      size_t before = done.size();
      processors_[c].step(input, done);
      spec.sample(c, written, in, processors_[c].probe());
      for (size_t k = before; k < done.size(); ++k) {
        ++completed[c];
        if (done[k].flags & dgtz::FLAG_PILEUP) ++pileups[c];
        spec.completed(done[k], in);
      }
    }
    completed_now = done;
    for (const dgtz::Hit& hit : done) {
      merge_.push(hit);
      auto& recent = recent_[hit.channel & 15];
      recent.push_back(hit);
      if (recent.size() > 3) recent.erase(recent.begin());
    }
    held_peak = std::max(held_peak, merge_.held());

    // The model's merge decides the order, a capture fault and a sync-in included
    std::vector<dgtz::Hit> out;
    if (in.capture_fault)
      merge_.flush(out);
    else
      merge_.release(in.index, out);
    Segment& segment = segments_.back();
    for (const dgtz::Hit& hit : out) {
      segment.list.push_back(hit);
      if (keep_log) released.push_back(hit);
      ++produced;
      ++sent;
      if (hit.flags & dgtz::FLAG_CLOCK_LOSS) ++flagged_clock_loss;
      if (hit.flags & dgtz::FLAG_TRUNCATED) ++flagged_truncated;
      if (hit.flags & dgtz::FLAG_PILEUP) ++flagged_pileup;
      if (hit.flags & dgtz::FLAG_UNSYNCED) ++flagged_unsynced;
    }
  }

  size_t held() const { return merge_.held(); }

  // One hit as the host received it, which must be the model's next
  bool receive(const uint64_t words[2], std::string* message = nullptr) {
    dgtz::Hit got = dgtz::decode_hit(words);
    ++received;
    while (true) {
      Segment& segment = segments_[current_];
      segment.used.resize(segment.list.size(), false);
      while (segment.next < segment.list.size() && segment.used[segment.next]) ++segment.next;
      if (segment.next < segment.list.size() && same_words(segment.list[segment.next], got)) {
        segment.used[segment.next++] = true;
        if (keep_log) log.push_back(segment.list[segment.next - 1]);
        tell(segment.list[segment.next - 1], true);
        return true;
      }
      size_t later = segment.find(got);

      // A refused hit leaves a gap, and the received one must still come later in the list
      if (allow_gaps && later < segment.list.size()) {
        for (size_t j = segment.next; j < later; ++j)
          if (!segment.used[j]) {
            segment.used[j] = true;
            ++segment.refused[segment.list[j].channel & 15];
            ++skipped;
            tell(segment.list[j], false);
          }
        segment.used[later] = true;
        if (keep_log) log.push_back(segment.list[later]);
        tell(segment.list[later], true);
        return true;
      }

      // Flagged hits of the model passed over, when the received hit comes later in the list
      if (flagged_may_differ && later < segment.list.size()) {
        bool flagged = true;
        for (size_t j = segment.next; j < later; ++j)
          if (!segment.used[j] && !(segment.list[j].flags & dgtz::FLAG_CLOCK_LOSS)) flagged = false;
        if (flagged) {
          for (size_t j = segment.next; j < later; ++j)
            if (!segment.used[j]) {
              segment.used[j] = true;
              ++flagged_passed;
            }
          segment.used[later] = true;
          if (keep_log) log.push_back(segment.list[later]);
          tell(segment.list[later], true);
          return true;
        }
      }

      // Hits the model released before a processing reset that never left the board
      if (segment.closed && current_ + 1 < segments_.size()) {
        lost_in_reset += segment.remaining();
        ++current_;
        continue;
      }

      if (flagged_may_differ && (got.flags & dgtz::FLAG_CLOCK_LOSS)) {
        ++flagged_unmatched;
        return true;
      }

      std::string text = "first difference at position " + std::to_string(segment.next) +
                         " of the hit list since the last processing reset (hit " + std::to_string(received) +
                         " received): got " + describe(got);
      if (segment.next < segment.list.size())
        text += "; the model has " + describe(segment.list[segment.next]);
      else
        text += "; the model has released no further hit";
      if (later < segment.list.size()) {
        text += "; the received hit is at position " + std::to_string(later) + " in the model's list";
        segment.used[later] = true;
        ++misplaced;
      } else {
        text += "; it is nowhere later in the model's list";
      }
      text += "; the model's latest on channel " + std::to_string(got.channel) + ":";
      for (const dgtz::Hit& hit : recent_[got.channel & 15]) text += " " + describe(hit) + ";";
      errors.push_back(text);
      if (message) *message = text;
      return false;
    }
  }

  // With gaps allowed, the hits still missing once the role has sent everything were refused
  uint64_t settle() {
    uint64_t count = 0;
    if (!allow_gaps) return count;
    for (size_t s = current_; s < segments_.size(); ++s) {
      Segment& segment = segments_[s];
      if (segment.closed) continue;
      segment.used.resize(segment.list.size(), false);
      for (size_t k = segment.next; k < segment.list.size(); ++k)
        if (!segment.used[k]) {
          segment.used[k] = true;
          ++segment.refused[segment.list[k].channel & 15];
          ++count;
          tell(segment.list[k], false);
        }
      segment.next = segment.list.size();
    }
    skipped += count;
    return count;
  }

  // Hits released by the model since the last processing reset and not yet received, without
  // the flagged ones where those may differ
  uint64_t missing() const {
    uint64_t count = 0;
    for (size_t s = current_; s < segments_.size(); ++s)
      if (!segments_[s].closed) count += segments_[s].remaining(flagged_may_differ);
    return count;
  }

  // Flagged hits of the model still open once the role has sent everything, where those may differ
  uint64_t settle_flagged() {
    if (!flagged_may_differ) return 0;
    uint64_t count = 0;
    for (size_t s = current_; s < segments_.size(); ++s) {
      Segment& segment = segments_[s];
      if (segment.closed) continue;
      segment.used.resize(segment.list.size(), false);
      for (size_t k = segment.next; k < segment.list.size(); ++k)
        if (!segment.used[k] && (segment.list[k].flags & dgtz::FLAG_CLOCK_LOSS)) {
          segment.used[k] = true;
          ++count;
        }
    }
    flagged_passed += count;
    return count;
  }

  // Hits released by the model before a processing reset that never left the board, which the
  // pulse processor section allows for held hits
  uint64_t lost() const {
    uint64_t count = lost_in_reset;
    for (size_t s = current_; s < segments_.size(); ++s)
      if (segments_[s].closed) count += segments_[s].remaining();
    return count;
  }

 private:
  struct Segment {
    std::vector<dgtz::Hit> list;
    std::vector<bool> used;
    std::array<uint32_t, CHANNELS> refused{};
    size_t next = 0;
    bool closed = false;

    bool taken(size_t k) const { return k < used.size() && used[k]; }
    uint64_t remaining(bool unflagged_only = false) const {
      uint64_t count = 0;
      for (size_t k = next; k < list.size(); ++k)
        if (!taken(k) && !(unflagged_only && (list[k].flags & dgtz::FLAG_CLOCK_LOSS))) ++count;
      return count;
    }
    size_t find(const dgtz::Hit& got) const {
      for (size_t k = next; k < list.size(); ++k)
        if (!taken(k) && same_words(list[k], got)) return k;
      return list.size();
    }
  };

  void tell(const dgtz::Hit& hit, bool received) {
    if (on_fate) on_fate(hit, received);
  }

  std::vector<dgtz::PulseProcessor> processors_;
  std::array<bool, CHANNELS> started_{};
  std::array<std::vector<dgtz::Hit>, CHANNELS> recent_;
  dgtz::HitMerge merge_;
  std::vector<Segment> segments_;
  size_t current_ = 0;
};

}  // namespace role_b
