// Top-level testbench harness: ADC waveforms, the host's view of the data stream and
// the event checker, called from tb_top.sv through DPI
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

#include "dgtz/formats.hpp"
#include "dgtz/front_end.hpp"
#include "dgtz/waveform.hpp"

using namespace dgtz;

namespace {

// Waveforms

enum Shape { SHAPE_PULSE = 0, SHAPE_STEP = 1 };

struct Pulse {
  uint16_t channels;
  int amplitude;
  int shape;
};

constexpr int64_t PULSE_SPAN = 600;

std::multimap<int64_t, Pulse> pulses;
std::array<int, NUM_CHANNELS> baseline{};
constexpr int noise_codes = 3;

uint32_t hash(uint32_t value) {
  value ^= value >> 16;
  value *= 0x7FEB352Du;
  value ^= value >> 15;
  value *= 0x846CA68Bu;
  value ^= value >> 16;
  return value;
}

int pulse_value(const Pulse& pulse, int64_t age) {
  switch (pulse.shape) {
    case SHAPE_STEP:
      return pulse.amplitude;
    default: {
      // Rise of about 2 samples, decay of about 40
      double t = double(age);
      double value = std::exp(-t / 40.0) - std::exp(-t / 2.0);
      return int(std::lround(pulse.amplitude * value / 0.9046));
    }
  }
}

int code_at(unsigned channel, int64_t sample) {
  int value = baseline[channel];
  value += int(hash(uint32_t(sample) * 16u + channel) % uint32_t(2 * noise_codes + 1)) - noise_codes;
  for (auto it = pulses.lower_bound(sample - PULSE_SPAN); it != pulses.end() && it->first <= sample; ++it) {
    if (!(it->second.channels >> channel & 1)) continue;
    value += pulse_value(it->second, sample - it->first);
  }
  return value;
}

// Steps are kept apart from pulses because they never end; each one sets a new level
std::multimap<int64_t, Pulse> steps;

int waveform(unsigned channel, int64_t sample) {
  int value = code_at(channel, sample);
  int level = 0;
  for (auto it = steps.begin(); it != steps.end() && it->first <= sample; ++it)
    if (it->second.channels >> channel & 1) level = it->second.amplitude;
  return std::clamp(value + level, 0, 16383);
}

// Registers as written over the host link, with the sample index at which each write
// was seen, so that every sample and trigger is checked against the settings in force

struct Registers {
  std::array<FrontEndRegisters, NUM_CHANNELS> front_end{};
  WindowRegisters window{};
  std::array<ZeroSuppressRegisters, NUM_CHANNELS> suppress{};
  std::array<FirRegisters, NUM_CHANNELS> fir{};
};

struct Write {
  uint64_t index;
  unsigned address;
  uint32_t value;
};

void apply(Registers& r, unsigned address, uint32_t value) {
  if (address >= 0x3100 && address < 0x3200) {
    unsigned channel = (address >> 4) & 15;
    switch (address & 15) {
      case 0: r.front_end[channel].gain = uint16_t(value); break;
      case 1: r.front_end[channel].offset = int16_t(value); break;
      case 2: r.front_end[channel].threshold = uint16_t(value); break;
      case 3: r.front_end[channel].disc = uint8_t(value & 0x1F); break;
      default: break;
    }
  } else if (address == 0x8000) {
    r.window.length = uint16_t(std::min<uint32_t>(value & 0x7FF, 1024));
  } else if (address == 0x8001) {
    r.window.pretrigger = uint16_t(std::min<uint32_t>(value & 0x3FF, 1023));
  } else if (address == 0x8002) {
    r.window.channel_mask = uint16_t(value);
  } else if (address >= 0x8100 && address < 0x8200) {
    unsigned channel = (address >> 4) & 15;
    unsigned field = address & 15;
    if (field == 0) {
      r.suppress[channel].enable = value & 1;
      r.suppress[channel].lead = uint8_t((value >> 8) & 15);
      r.suppress[channel].trail = uint8_t((value >> 12) & 15);
    } else if (field == 1) {
      r.suppress[channel].baseline = uint16_t(value & 0x3FFF);
    } else if (field == 2) {
      r.suppress[channel].threshold = uint16_t(value & 0x3FFF);
    } else if (field == 4) {
      r.fir[channel].enable = value & 1;
      r.fir[channel].shift = uint8_t((value >> 8) & 31);
    } else if (field == 5) {
      r.fir[channel].threshold = int32_t(value);
    } else if (field >= 8) {
      r.fir[channel].coefficient[field - 8] = int16_t(value);
    }
  }
}

// One stretch of samples between two processing resets

struct Alignment {
  bool valid = false;
  double start_ns = 0;  // processing reset
  double end_ns = 1e30;  // next processing reset
  double restart_ns = 0;  // strobe of the restart sample
  Registers base;        // settings when the processing reset ended
  std::vector<Write> writes;
  Registers stepping;    // settings applied to the model so far
  size_t stepped_writes = 0;
  int64_t offset = 0;  // crate sample = sample_index + offset
  uint64_t restart = 0;
  std::vector<std::pair<uint64_t, int>> bases;  // sample_index - timestamp, epoch, in order
  std::vector<bool> synced;
  std::array<FrontEnd, NUM_CHANNELS> front_ends;
  std::array<TriggerFir, NUM_CHANNELS> firs;
  std::array<std::vector<uint16_t>, NUM_CHANNELS> ring;  // from restart on
  std::vector<uint16_t> role_triggers;  // per sample, channels whose FIR fired
  uint64_t modelled = 0;                 // samples stepped so far
  uint32_t next_number = 0;
  std::vector<std::pair<uint64_t, uint64_t>> faults;  // sample ranges with capture_fault
  std::vector<uint64_t> trigger_indices;
  std::vector<std::pair<uint32_t, uint64_t>> accepted;  // trigger number and index at the boundary
  std::vector<uint32_t> delivered;                      // trigger numbers of the events received
  int64_t disturbed_from = -1;                          // first sample cut by an injected disturbance
};

std::vector<Alignment> alignments;
size_t parse_alignment = 0;

Registers settings_at(const Alignment& a, uint64_t index) {
  Registers r = a.base;
  for (const Write& w : a.writes)
    if (w.index <= index) apply(r, w.address, w.value);
  return r;
}

Registers latest_settings() {
  if (alignments.empty()) return Registers{};
  return settings_at(alignments.back(), ~uint64_t(0));
}

void step_model(Alignment& a, uint64_t up_to) {
  if (a.modelled == 0) a.stepping = a.base;
  while (a.restart + a.modelled <= up_to) {
    uint64_t index = a.restart + a.modelled;
    uint16_t fired = 0;
    while (a.stepped_writes < a.writes.size() && a.writes[a.stepped_writes].index <= index) {
      apply(a.stepping, a.writes[a.stepped_writes].address, a.writes[a.stepped_writes].value);
      ++a.stepped_writes;
    }
    for (unsigned channel = 0; channel < NUM_CHANNELS; ++channel) {
      a.front_ends[channel].registers = a.stepping.front_end[channel];
      a.firs[channel].registers = a.stepping.fir[channel];
      uint16_t raw = uint16_t(waveform(channel, int64_t(index) + a.offset));
      FrontEndOutput out = a.front_ends[channel].step(raw, index, true);
      a.ring[channel].push_back(out.ring_word);
      if (a.firs[channel].step(out.sample)) fired |= uint16_t(1u << channel);
    }
    a.role_triggers.push_back(fired);
    ++a.modelled;
  }
}

// Checker state

int errors = 0;
int events_checked = 0;
int events_clock_loss = 0;
int events_unsynced = 0;
int events_overwritten = 0;
int events_truncated = 0;
int disturbed_flagged = 0;
int disturbed_unflagged = 0;
int samples_compared = 0;
int stream_resends_checked = 0;
uint8_t allowed_trigger_flags = FLAG_SOFTWARE;
bool expect_clock_loss_allowed = false;
bool corrupt_next_event = false;
bool verbose = false;
bool planted_check = false;
bool planted_caught = false;

void error(const std::string& message) {
  ++errors;
  if (errors <= 20) std::printf("ERROR checker: %s\n", message.c_str());
}

std::string hex(uint64_t value) {
  char text[32];
  std::snprintf(text, sizeof text, "0x%016llx", (unsigned long long)value);
  return text;
}

// Data stream as the host receives it

std::vector<uint8_t> stream;
size_t parsed_bytes = 0;
std::vector<uint64_t> packet_words;
uint64_t packet_offset = 0;

uint64_t index_of(const Alignment& a, uint64_t time, int epoch) {
  for (auto it = a.bases.rbegin(); it != a.bases.rend(); ++it)
    if (it->second == epoch) return it->first + time;
  return time;
}

bool synced_at(const Alignment& a, int epoch) {
  for (size_t i = a.bases.size(); i-- > 0;)
    if (a.bases[i].second == epoch) return a.synced[i];
  return false;
}

bool in_fault(const Alignment& a, uint64_t first, uint64_t last) {
  for (auto& range : a.faults)
    if (range.first <= last && first <= range.second) return true;
  return false;
}

// The alignment an event belongs to: its trigger number continues that alignment's
// sequence (or starts one), and its trigger sample falls inside the alignment's lifetime.
// Trigger indices restart from zero at every processing reset, so the lifetime in
// simulated time tells alignments apart.
size_t alignment_of(uint32_t number, uint64_t time, int epoch, double now_ns) {
  for (size_t k = parse_alignment; k < alignments.size(); ++k) {
    const Alignment& a = alignments[k];
    if (!a.valid || number != a.next_number) continue;
    double trigger_ns = a.restart_ns + (double(index_of(a, time, epoch)) - double(a.restart)) * 25.0;
    if (trigger_ns >= a.start_ns && trigger_ns <= std::min(a.end_ns, now_ns)) return k;
  }
  return parse_alignment;
}

double now_ns = 0;

void check_event(const std::vector<uint64_t>& words, const Event& received) {
  ++events_checked;
  std::string name = "event " + std::to_string(received.number);

  if (alignments.empty()) {
    error(name + ": event before any alignment");
    return;
  }
  parse_alignment = alignment_of(received.number, received.time, received.epoch, now_ns);
  Alignment& a = alignments[parse_alignment];
  if (!a.valid) {
    error(name + ": event before any alignment");
    return;
  }
  if (received.number != a.next_number)
    error(name + ": trigger number out of sequence, expected " + std::to_string(a.next_number));
  a.next_number = received.number + 1;
  a.delivered.push_back(received.number);

  uint64_t index = index_of(a, received.time, received.epoch);
  a.trigger_indices.push_back(index);
  if (verbose)
    std::printf("[%.1f us] event %u of alignment %zu at index %llu, flags 0x%02x, %zu words\n", now_ns / 1000.0,
                received.number, parse_alignment, (unsigned long long)index, received.flags, words.size());
  Registers settings = settings_at(a, index);
  unsigned length = settings.window.effective_length();
  int64_t first = window_start(index, settings.window);
  uint64_t last = uint64_t(first) + length - 1;
  step_model(a, last);

  // A window that holds a sample from an injected disturbance onward must carry the flag,
  // whatever the design saw
  if (a.disturbed_from >= 0 && int64_t(last) >= a.disturbed_from) {
    if (received.flags & FLAG_CLOCK_LOSS) {
      ++disturbed_flagged;
    } else {
      ++disturbed_unflagged;
      error(name + " at index " + std::to_string(index) + ": window " + std::to_string(first) + " to " +
            std::to_string(last) + " holds samples from the disturbance at " + std::to_string(a.disturbed_from) +
            " on, without FLAG_CLOCK_LOSS");
    }
  }

  // Expected windows; samples before the restart hold stale ring words and are taken as received
  ChannelWindows windows;
  std::array<uint8_t, NUM_CHANNELS> channel_flags{};
  bool fault = in_fault(a, uint64_t(std::max<int64_t>(first, 0)), last);
  for (const ChannelBlock& block : received.channels) {
    unsigned channel = block.channel & 15;
    std::vector<uint16_t>& window = windows[channel];
    window.resize(length);
    for (unsigned i = 0; i < length; ++i) {
      int64_t sample = first + int64_t(i);
      // The last sample before a fault and every later one are copied as zero words, and
      // only the flag is specified for them
      bool after_fault = false;
      for (auto& range : a.faults)
        if (sample + 1 >= int64_t(range.first)) after_fault = true;
      if (!after_fault && sample >= int64_t(a.restart) && uint64_t(sample) - a.restart < a.ring[channel].size()) {
        window[i] = a.ring[channel][uint64_t(sample) - a.restart];
        ++samples_compared;
      } else if (block.segments.size() == 1 && block.segments[0].samples.size() == length) {
        window[i] = block.segments[0].samples[i];
      }
    }
    if (fault) channel_flags[channel] |= FLAG_CLOCK_LOSS;
  }

  TriggerInfo trigger;
  trigger.index = index;
  trigger.time = received.time;
  trigger.epoch = received.epoch;
  trigger.number = received.number;
  trigger.flags = uint8_t(received.flags & allowed_trigger_flags);
  if (!synced_at(a, received.epoch)) trigger.flags |= FLAG_UNSYNCED;
  Event expected = assemble_event(settings.window, settings.suppress, trigger, windows, channel_flags, a.restart);
  if (expected.flags & FLAG_CLOCK_LOSS) ++events_clock_loss;
  if (expected.flags & FLAG_UNSYNCED) ++events_unsynced;
  if (received.flags & FLAG_RING_OVERWRITE) ++events_overwritten;

  std::vector<uint64_t> want = encode_event(expected);
  if (want.size() != words.size()) {
    error(name + " at index " + std::to_string(index) + ": " + std::to_string(words.size()) + " words, model " +
          std::to_string(want.size()));
  }
  // First differing header or channel word, first differing sample word, and the count
  size_t count = std::min(want.size(), words.size());
  size_t differing = 0;
  bool header_told = false, sample_told = false;
  for (size_t i = 0; i < count; ++i) {
    if (want[i] == words[i]) continue;
    ++differing;
    bool structural = i < 3 || (want[i] >> 60) == CHANNEL_MARKER;
    bool& told = structural ? header_told : sample_told;
    if (planted_check && i == 2) planted_caught = true;
    if (!told)
      error(name + " at index " + std::to_string(index) + ", word " + std::to_string(i) + ": " + hex(words[i]) +
            ", model " + hex(want[i]));
    told = true;
  }
  if (differing > 1) error(name + ": " + std::to_string(differing) + " words differ from the model");
}

void parse_stream() {
  while (stream.size() - parsed_bytes >= 24) {
    std::vector<uint64_t> words((stream.size() - parsed_bytes) / 8);
    for (size_t i = 0; i < words.size() * 8; ++i)
      words[i / 8] |= uint64_t(stream[parsed_bytes + i]) << (8 * (i % 8));
    uint64_t length = words[0] & 0xFFFFFFFFu;
    if ((words[0] >> 56) != EVENT_MARKER || length < 3) {
      error("stream offset " + std::to_string(parsed_bytes) + ": no event header, word " + hex(words[0]));
      parsed_bytes = stream.size();
      return;
    }
    if (words.size() < length) return;
    words.resize(length);

    // A truncated event keeps the length written, so its channel blocks need not add up
    if ((words[0] >> 48 & 0xFF) & FLAG_TRUNCATED) {
      ++events_truncated;
      ++events_checked;
      if (length >= 3 && !alignments.empty()) {
        uint32_t number = uint32_t(words[2] >> 32);
        parse_alignment = alignment_of(number, words[1] & 0xFFFFFFFFFFFFull, int(words[1] >> 62), now_ns);
        Alignment& a = alignments[parse_alignment];
        if (number != a.next_number)
          error("truncated event " + std::to_string(number) + ": trigger number out of sequence, expected " +
                std::to_string(a.next_number));
        a.next_number = number + 1;
        a.delivered.push_back(number);
        if (verbose)
          std::printf("[%.1f us] event %u of alignment %zu truncated, %llu words\n", now_ns / 1000.0, number,
                      parse_alignment, (unsigned long long)length);
      }
      parsed_bytes += length * 8;
      continue;
    }
    // Planted error: the pre-trigger field of word 2, as if the comparison path had
    // corrupted it
    bool planted = false;
    if (corrupt_next_event) {
      words[2] ^= 1;
      corrupt_next_event = false;
      planted = true;
    }
    planted_check = planted;
    Event received;
    std::string message;
    if (decode_event(words.data(), words.size(), received, &message) == 0) {
      error("stream offset " + std::to_string(parsed_bytes) + ": " + message);
    } else {
      check_event(words, received);
    }
    parsed_bytes += length * 8;
  }
}

}  // namespace

extern "C" {

// Waveform set-up

int tb_adc_code(int side, int lane, long long sample) {
  return waveform(unsigned(side * 8 + lane), sample);
}

void tb_set_baseline(int channel, int code) { baseline[channel & 15] = code; }

void tb_add_pulse(long long sample, int channels, int amplitude, int shape) {
  Pulse pulse{uint16_t(channels), amplitude, shape};
  if (shape == SHAPE_STEP)
    steps.emplace(sample, pulse);
  else
    pulses.emplace(sample, pulse);
}

// Registers as written over the host link, seen at sample index

void tb_register_written(int address, int data, long long index) {
  if (alignments.empty()) alignments.emplace_back();
  alignments.back().writes.push_back(Write{uint64_t(index), unsigned(address) & 0xFFFF, uint32_t(data)});
}

void tb_allow_trigger_flags(int flags) { allowed_trigger_flags = uint8_t(flags); }

void tb_corrupt_next_event() { corrupt_next_event = true; }

void tb_verbose(int on) { verbose = on != 0; }

// Time base as seen at the top level

// Settings registers of the shell and the role keep their values through a processing
// reset; only the model's filter and discriminator histories start afresh
void tb_processing_reset(double time_ns) {
  Registers kept = latest_settings();
  if (!alignments.empty()) alignments.back().end_ns = time_ns;
  alignments.emplace_back();
  alignments.back().start_ns = time_ns;
  alignments.back().base = kept;
}

void tb_aligned(long long restart, long long offset, double time_ns) {
  if (alignments.empty()) alignments.emplace_back();
  Alignment& a = alignments.back();
  a.valid = true;
  a.restart = uint64_t(restart);
  a.offset = offset;
  a.restart_ns = time_ns;
}

void tb_time_base(long long index_minus_time, int epoch, int synced) {
  if (alignments.empty()) alignments.emplace_back();
  alignments.back().bases.emplace_back(uint64_t(index_minus_time), epoch);
  alignments.back().synced.push_back(synced != 0);
}

void tb_capture_fault(long long first, long long last) {
  if (!alignments.empty()) alignments.back().faults.emplace_back(uint64_t(first), uint64_t(last));
}

// A disturbance injected into an ADC model, as the first crate sample it cut; it belongs to
// the alignment in force, whose offset maps it to sample_index
void tb_disturbance(long long crate_sample) {
  if (alignments.empty() || !alignments.back().valid) return;
  Alignment& a = alignments.back();
  int64_t index = int64_t(crate_sample) - a.offset;
  if (a.disturbed_from < 0 || index < a.disturbed_from) a.disturbed_from = index;
  if (verbose) std::printf("disturbance from sample %lld of the current alignment\n", (long long)index);
}

// Trigger accepted at the role boundary
void tb_trigger_accepted(int number, long long index) {
  if (alignments.empty()) alignments.emplace_back();
  alignments.back().accepted.emplace_back(uint32_t(number), uint64_t(index));
}

// Accepted triggers whose event has not reached the host, over every alignment so far
int tb_triggers_undelivered(int report) {
  int missing = 0;
  for (size_t k = 0; k < alignments.size(); ++k) {
    const Alignment& a = alignments[k];
    for (auto& trigger : a.accepted) {
      if (std::find(a.delivered.begin(), a.delivered.end(), trigger.first) != a.delivered.end()) continue;
      ++missing;
      if (report && missing <= 5)
        std::printf("trigger %u of alignment %zu at index %llu accepted, its event never arrived\n", trigger.first, k,
                    (unsigned long long)trigger.second);
    }
  }
  return missing;
}

// Data packets: offset, then words; returns the host's received offset

void tb_packet_begin(long long offset, double time_ns) {
  now_ns = time_ns;
  packet_offset = uint64_t(offset);
  packet_words.clear();
}

void tb_packet_word(long long word) { packet_words.push_back(uint64_t(word)); }

long long tb_packet_end() {
  uint64_t received = stream.size();
  uint64_t end = packet_offset + 8 * packet_words.size();
  if (packet_offset <= received && received < end) {
    // Bytes already held must be resent unchanged
    for (uint64_t position = packet_offset; position < received; position += 8) {
      uint64_t word = 0;
      for (unsigned k = 0; k < 8; ++k) word |= uint64_t(stream[position + k]) << (8 * k);
      if (word != packet_words[(position - packet_offset) / 8])
        error("resent word at offset " + std::to_string(position) + " differs from the first copy");
      ++stream_resends_checked;
    }
    for (uint64_t position = received; position < end; position += 8) {
      uint64_t word = packet_words[(position - packet_offset) / 8];
      for (unsigned k = 0; k < 8; ++k) stream.push_back(uint8_t(word >> (8 * k)));
    }
    parse_stream();
  } else if (end <= received) {
    for (uint64_t position = packet_offset; position < end; position += 8) {
      uint64_t word = 0;
      for (unsigned k = 0; k < 8; ++k) word |= uint64_t(stream[position + k]) << (8 * k);
      if (word != packet_words[(position - packet_offset) / 8])
        error("resent word at offset " + std::to_string(position) + " differs from the first copy");
      ++stream_resends_checked;
    }
  }
  return (long long)stream.size();
}

// Trigger predictions: FIR rising edges of the model between two indices

int tb_fir_triggers_missing(long long first, long long last, int mask) {
  if (alignments.empty() || !alignments.back().valid) return -1;
  Alignment& a = alignments.back();
  step_model(a, uint64_t(last));
  int missing = 0;
  for (uint64_t n = uint64_t(std::max<long long>(first, (long long)a.restart)); n <= uint64_t(last); ++n) {
    if (!(a.role_triggers[n - a.restart] & mask)) continue;
    if (std::find(a.trigger_indices.begin(), a.trigger_indices.end(), n) == a.trigger_indices.end()) {
      ++missing;
      error("model role trigger at index " + std::to_string(n) + " has no event");
    }
  }
  for (uint64_t n : a.trigger_indices) {
    if (n < uint64_t(first) || n > uint64_t(last) || n < a.restart) continue;
    if (!(a.role_triggers[n - a.restart] & mask)) {
      ++missing;
      error("event at index " + std::to_string(n) + " where the model's FIR did not fire");
    }
  }
  return missing;
}

long long tb_last_trigger_index() {
  if (alignments.empty() || alignments.back().trigger_indices.empty()) return -1;
  return (long long)alignments.back().trigger_indices.back();
}

// Trigger index of the i-th event of the current alignment, or -1

long long tb_event_index(int event) {
  if (alignments.empty() || event < 0 || size_t(event) >= alignments.back().trigger_indices.size()) return -1;
  return (long long)alignments.back().trigger_indices[size_t(event)];
}

int tb_alignment_events() { return alignments.empty() ? 0 : int(alignments.back().trigger_indices.size()); }

// Discriminator hit of the model on one channel: first index in a range, or -1

long long tb_model_first_hit(int channel, long long first, long long last) {
  if (alignments.empty() || !alignments.back().valid) return -1;
  Alignment& a = alignments.back();
  step_model(a, uint64_t(last));
  for (uint64_t n = uint64_t(std::max<long long>(first, (long long)a.restart)); n <= uint64_t(last); ++n)
    if (a.ring[channel & 15][n - a.restart] & 0x8000) return (long long)n;
  return -1;
}

// Results

int tb_errors() { return errors; }
int tb_planted_caught() { return planted_caught ? 1 : 0; }
int tb_events_checked() { return events_checked; }
int tb_events_clock_loss() { return events_clock_loss; }
int tb_events_unsynced() { return events_unsynced; }
int tb_events_overwritten() { return events_overwritten; }
int tb_events_truncated() { return events_truncated; }
int tb_disturbed_flagged() { return disturbed_flagged; }
int tb_disturbed_unflagged() { return disturbed_unflagged; }
long long tb_samples_compared() { return samples_compared; }
long long tb_stream_bytes() { return (long long)stream.size(); }
long long tb_parsed_bytes() { return (long long)parsed_bytes; }
int tb_resends_checked() { return stream_resends_checked; }

}  // extern "C"
