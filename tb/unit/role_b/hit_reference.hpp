// Image B reference for the testbenches: 16 pulse processors, the merge and the hit checker
#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "dgtz/formats.hpp"
#include "dgtz/merge.hpp"
#include "dgtz/pulse.hpp"

namespace role_b {

constexpr unsigned CHANNELS = dgtz::NUM_CHANNELS;

// Role window
constexpr uint16_t PULSE_HITS = 0x8000;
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
  return r;
}

inline std::string hex64(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "%016llx", (unsigned long long)value);
  return text;
}

inline std::string describe(const dgtz::Hit& hit) {
  uint64_t words[2];
  dgtz::encode_hit(hit, words);
  char text[200];
  std::snprintf(text, sizeof text, "%s %s (channel %u, epoch %u, time %llu, fraction %u, energy %u, flags 0x%02x)",
                hex64(words[0]).c_str(), hex64(words[1]).c_str(), hit.channel, hit.epoch,
                (unsigned long long)hit.time, hit.fraction, hit.energy, hit.flags);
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
  std::vector<dgtz::Hit> log;  // received hits, kept while keep_log is set
  bool keep_log = false;
  std::vector<dgtz::Hit> completed_now;  // hits completed at the latest strobe, in channel order

  // Refused hits may leave gaps in the received list; each one is counted for its channel
  bool allow_gaps = false;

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
    if (offset == PULSE_CH_HITS) return allow_gaps ? -1 : int64_t(completed[channel]);
    if (offset == PULSE_CH_PILEUPS) return allow_gaps ? -1 : int64_t(pileups[channel]);
    if (offset == PULSE_CH_REFUSED) return refused(channel);
    if (offset <= PULSE_GAIN) return register_word(registers[channel], offset);
    return 0;
  }

  // Processing-domain reset: channels and merge start afresh, settings stay
  void reset() {
    for (auto& processor : processors_) processor.reset();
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
    std::vector<dgtz::Hit> done;
    for (unsigned c = 0; c < CHANNELS; ++c) {
      processors_[c].registers = registers[c];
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
      for (size_t k = before; k < done.size(); ++k) {
        ++completed[c];
        if (done[k].flags & dgtz::FLAG_PILEUP) ++pileups[c];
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
        if (keep_log) log.push_back(got);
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
        if (keep_log) log.push_back(got);
        tell(segment.list[later], true);
        return true;
      }

      // Hits the model released before a processing reset that never left the board
      if (segment.closed && current_ + 1 < segments_.size()) {
        lost_in_reset += segment.remaining();
        ++current_;
        continue;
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

  // Hits released by the model since the last processing reset and not yet received
  uint64_t missing() const {
    uint64_t count = 0;
    for (size_t s = current_; s < segments_.size(); ++s)
      if (!segments_[s].closed) count += segments_[s].remaining();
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
    uint64_t remaining() const {
      uint64_t count = 0;
      for (size_t k = next; k < list.size(); ++k)
        if (!taken(k)) ++count;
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
  std::array<std::vector<dgtz::Hit>, CHANNELS> recent_;
  dgtz::HitMerge merge_;
  std::vector<Segment> segments_;
  size_t current_ = 0;
};

}  // namespace role_b
