// Image B top-level harness: ADC waveforms, the host's copy of the hit stream and the hit
// checker, called from tb_top_b.sv through DPI
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "svdpi.h"

#include "dgtz/formats.hpp"
#include "dgtz/front_end.hpp"
#include "hit_reference.hpp"

using namespace dgtz;

namespace {

// Waveforms

enum Shape { SHAPE_PULSE = 0, SHAPE_STEP = 1 };

struct Pulse {
  uint16_t channels;
  double amplitude;
  double decay;  // samples
  double rise = 1.0;
};

// Rectangular pulses of one width every period samples, each channel's train later by its
// number times the stagger
struct Train {
  int64_t first, last;
  uint16_t channels;
  int64_t period, stagger, width;
  int amplitude;
};

std::multimap<int64_t, Pulse> pulses;
std::multimap<int64_t, Pulse> steps;
std::vector<Train> trains;
std::array<int, NUM_CHANNELS> baseline{};
std::array<double, NUM_CHANNELS> longest_decay{};
int noise_codes = 3;
int64_t noise_from = INT64_MAX;
uint16_t noise_channels = 0xFFFF;
uint64_t pulses_added = 0;

uint32_t hash(uint32_t value) {
  value ^= value >> 16;
  value *= 0x7FEB352Du;
  value ^= value >> 15;
  value *= 0x846CA68Bu;
  value ^= value >> 16;
  return value;
}

// Rise time constant of one sample unless given, decay as given; the step has about the
// pulse's amplitude once the decay is pole-zero corrected
double pulse_value(const Pulse& pulse, int64_t age) {
  double t = double(age);
  double scale = pulse.decay / (pulse.decay - pulse.rise);
  return pulse.amplitude * scale * (std::exp(-t / pulse.decay) - std::exp(-t / pulse.rise));
}

int waveform(unsigned channel, int64_t sample) {
  double value = baseline[channel];
  if (sample >= noise_from && (noise_channels >> channel & 1))
    value += int(hash(uint32_t(sample) * 16u + channel) % uint32_t(2 * noise_codes + 1)) - noise_codes;
  int64_t span = int64_t(12.0 * longest_decay[channel]) + 20;
  for (auto it = pulses.lower_bound(sample - span); it != pulses.end() && it->first <= sample; ++it)
    if (it->second.channels >> channel & 1) value += pulse_value(it->second, sample - it->first);

  // The latest step of this channel at or before the sample
  double level = 0.0;
  for (auto it = steps.upper_bound(sample); it != steps.begin();) {
    --it;
    if (it->second.channels >> channel & 1) {
      level = it->second.amplitude;
      break;
    }
  }
  for (const Train& train : trains) {
    int64_t start = train.first + train.stagger * int64_t(channel);
    if (!(train.channels >> channel & 1) || sample < start || sample >= train.last) continue;
    if ((sample - start) % train.period < train.width) level += train.amplitude;
  }
  return std::clamp(int(std::lround(value + level)), 0, 16383);
}

// Checker state

role_b::HitReference reference;
int errors = 0;
bool verbose = false;
bool samples_checked = true;
int64_t alignment_offset = 0;
bool aligned = false;
std::array<FrontEnd, NUM_CHANNELS> front_ends;
uint64_t samples_compared = 0;
uint64_t hits_parsed = 0;
int64_t corrupt_hit = -1;
int64_t swap_hit = -1;
uint64_t held_words[2] = {0, 0};
bool planted_caught = false;
uint64_t held_at_resets = 0;
double now_ns = 0.0;
uint64_t restart = 0;
uint64_t strobes_since_reset = 0;
size_t spec_reported = 0;

// Hits the role's merge took into its queues and hits whose last word left the role, from the
// cover points bound into the RTL, for PULSE_RESET_LOST
uint64_t taken_since_reset = 0;
uint64_t sent_since_reset = 0;
uint64_t reset_lost = 0;
bool cover_points = false;

// The corrected sample the role sees for a sample_index, from the waveform and the front end
int corrected(unsigned channel, int64_t index) {
  FrontEnd copy = front_ends[channel];
  return copy.step(uint16_t(waveform(channel, index + alignment_offset)), uint64_t(index)).sample;
}

void error(const std::string& message) {
  ++errors;
  if (errors <= 20) std::printf("ERROR checker: %s\n", message.c_str());
}

// Hit stream as the host receives it

std::vector<uint8_t> stream;
size_t parsed_bytes = 0;
std::vector<uint64_t> packet_words;
uint64_t packet_offset = 0;

void parse_stream() {
  while (stream.size() - parsed_bytes >= 16) {
    uint64_t words[2] = {0, 0};
    for (unsigned i = 0; i < 16; ++i) words[i / 8] |= uint64_t(stream[parsed_bytes + i]) << (8 * (i % 8));
    parsed_bytes += 16;
    bool planted = int64_t(hits_parsed) == corrupt_hit;
    if (planted) words[1] ^= uint64_t(1) << 48;

    // Planted swap: hit swap_hit is held back and checked after the one behind it
    if (int64_t(hits_parsed) == swap_hit) {
      held_words[0] = words[0];
      held_words[1] = words[1];
      ++hits_parsed;
      continue;
    }
    bool swapped = swap_hit >= 0 && int64_t(hits_parsed) == swap_hit + 1;
    ++hits_parsed;
    std::string message;
    if (swapped) {
      bool first = reference.receive(words, &message);
      if (!first && message.find("first difference at position") != std::string::npos) {
        planted_caught = true;
        std::printf("[%.1f us] planted swap of hits %lld and %lld reported: %s\n", now_ns / 1000.0,
                    (long long)swap_hit, (long long)swap_hit + 1, message.c_str());
      } else {
        error("planted swap of hits " + std::to_string(swap_hit) + " and " + std::to_string(swap_hit + 1) +
              " was taken as good");
      }
      // The rest of the stream is checked as usual
      reference.receive(held_words, &message);
      reference.errors.clear();
      continue;
    }
    if (!reference.receive(words, &message)) {
      if (planted) {
        planted_caught = true;
        std::printf("[%.1f us] planted corruption of hit %llu reported: %s\n", now_ns / 1000.0,
                    (unsigned long long)hits_parsed - 1, message.c_str());
        // Takes the true hit in its place, so the rest of the stream is checked as usual
        words[1] ^= uint64_t(1) << 48;
        --reference.received;
        reference.errors.pop_back();
        if (!reference.receive(words, &message)) error(message);
      } else {
        error("stream offset " + std::to_string(parsed_bytes - 16) + ": " + message);
      }
    } else if (planted) {
      error("planted corruption of hit " + std::to_string(hits_parsed - 1) + " was taken as good");
    }
  }
}

}  // namespace

extern "C" {

// Waveform set-up

int tb_adc_code(int side, int lane, long long sample) { return waveform(unsigned(side * 8 + lane), sample); }

void tb_set_baseline(int channel, int code) { baseline[channel & 15] = code; }

void tb_noise_from(long long sample) { noise_from = sample; }

void tb_add_pulse(long long sample, int channels, double amplitude, double decay) {
  pulses.emplace(sample, Pulse{uint16_t(channels), amplitude, decay});
  for (unsigned c = 0; c < NUM_CHANNELS; ++c)
    if (channels >> c & 1) longest_decay[c] = std::max(longest_decay[c], decay);
  ++pulses_added;
}

void tb_add_step(long long sample, int channels, int amplitude) {
  steps.emplace(sample, Pulse{uint16_t(channels), double(amplitude), 1.0});
}

// A pulse of any rise time constant
void tb_add_shaped_pulse(long long sample, int channels, double amplitude, double rise, double decay) {
  Pulse pulse{uint16_t(channels), amplitude, decay, rise};
  pulses.emplace(sample, pulse);
  for (unsigned c = 0; c < NUM_CHANNELS; ++c)
    if (channels >> c & 1) longest_decay[c] = std::max(longest_decay[c], decay);
  ++pulses_added;
}

// A pulse whose step after an exact pole-zero correction of its decay is the given height. The
// sampled rise leaves (1 - alpha) / (1 - beta) of the amplitude behind, where alpha and beta are
// the decay and rise factors per sample.
void tb_add_exact_pulse(long long sample, int channels, double step, double decay) {
  double alpha = std::exp(-1.0 / decay), beta = std::exp(-1.0);
  double amplitude = step / (1.0 - (1.0 - alpha) / (1.0 - beta)) * (decay - 1.0) / decay;
  tb_add_pulse(sample, channels, amplitude, decay);
}

void tb_add_train(long long first, long long last, int channels, long long period, long long stagger,
                  long long width, int amplitude) {
  trains.push_back({first, last, uint16_t(channels), period, stagger, width, amplitude});
}

void tb_noise_channels(int channels) { noise_channels = uint16_t(channels); }

// Every train ends by this sample at the latest
void tb_end_trains(long long sample) {
  for (Train& train : trains) train.last = std::min<int64_t>(train.last, sample);
}

// Poisson arrivals on every channel in the mask, heights uniform between two values
long long tb_add_poisson(long long first, long long last, int channels, double per_sample, double low, double high,
                         double decay, int seed) {
  std::mt19937_64 generator{uint64_t(seed)};
  std::exponential_distribution<double> gap(per_sample);
  std::uniform_real_distribution<double> height(low, high);
  long long count = 0;
  for (unsigned c = 0; c < NUM_CHANNELS; ++c) {
    if (!(channels >> c & 1)) continue;
    double at = double(first);
    while (true) {
      at += gap(generator);
      if (at >= double(last)) break;
      tb_add_pulse((long long)at, 1 << c, height(generator), decay);
      ++count;
    }
  }
  return count;
}

void tb_verbose(int on) { verbose = on != 0; }

void tb_corrupt_hit(long long number) { corrupt_hit = number; }

void tb_swap_hits(long long number) { swap_hit = number; }

// Time base and the role's boundary

// The model's merge drops what it holds, which the interface states is lost
void tb_processing_reset(double time_ns) {
  held_at_resets += reference.held();
  reset_lost += taken_since_reset - sent_since_reset;
  taken_since_reset = 0;
  sent_since_reset = 0;
  strobes_since_reset = 0;
  reference.reset();
  aligned = false;
  if (verbose) std::printf("[%.1f us] processing reset\n", time_ns / 1000.0);
}

// A system reset starts the stream again at offset zero; a hit cut short is lost with it
void tb_system_reset() {
  stream.clear();
  parsed_bytes = 0;
}

void tb_aligned(long long restart_at, long long offset, double time_ns) {
  restart = uint64_t(restart_at);
  std::printf("[%.1f us] %llu role strobes from the processing reset to restart_index\n", time_ns / 1000.0,
              (unsigned long long)strobes_since_reset);
  alignment_offset = offset;
  aligned = true;
}

// One strobe as the role receives it. The samples of an aligned strobe without a fault are
// also checked against the model's front end for the codes the ADC models were given.
void tb_role_strobe(long long index, long long timestamp, int epoch, int synced, int fault, long long restart,
                    const svBitVecVal* samples) {
  ++strobes_since_reset;
  role_b::Strobe in;
  in.index = uint64_t(index);
  in.timestamp = uint64_t(timestamp);
  in.epoch = uint8_t(epoch & 3);
  in.synced = synced != 0;
  in.capture_fault = fault != 0;
  in.restart_index = uint64_t(restart);
  for (unsigned c = 0; c < NUM_CHANNELS; ++c) in.sample[c] = int16_t(uint16_t(samples[c / 2] >> (16 * (c % 2))));
  if (aligned && !in.capture_fault && index >= restart) {
    for (unsigned c = 0; c < NUM_CHANNELS; ++c) {
      int raw = waveform(c, index + alignment_offset);
      int16_t expected = front_ends[c].step(uint16_t(raw), uint64_t(index)).sample;
      if (samples_checked && expected != in.sample[c] && errors < 20)
        error("role sample " + std::to_string(index) + " channel " + std::to_string(c) + ": " +
              std::to_string(in.sample[c]) + ", model front end " + std::to_string(expected));
    }
    if (samples_checked) ++samples_compared;
  }
  reference.strobe(in);
  for (; spec_reported < reference.spec.errors.size(); ++spec_reported)
    error("the model against the pulse processor section: " + reference.spec.errors[spec_reported]);
}

// Cover points in the role
void tb_handover(int channel) {
  (void)channel;
  cover_points = true;
  ++taken_since_reset;
}

void tb_role_sent() { ++sent_since_reset; }

// PULSE_RESET_LOST as the cover points count it, or -1 without them
long long tb_reset_lost_expected() { return cover_points ? (long long)(reset_lost & 0xFFFFFFFF) : -1; }

// Front-end gain and offset for the samples the checker expects
void tb_front_end_gain(int channel, int gain) { front_ends[unsigned(channel) & 15].registers.gain = uint16_t(gain); }

void tb_front_end_offset(int channel, int offset) {
  front_ends[unsigned(channel) & 15].registers.offset = int16_t(offset);
}

// Off while the bench changes a front-end setting, which the shell applies at a strobe the
// bench cannot name
void tb_check_samples(int on) { samples_checked = on != 0; }

// A register write as it crosses the role boundary, after the strobe of the same cycle
void tb_role_write(int address, int data) { reference.write(uint16_t(address), uint32_t(data)); }

long long tb_expected_register(int address) { return reference.read_value(uint16_t(address)); }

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
  if (packet_offset <= received) {
    for (uint64_t position = packet_offset; position < std::min(received, end); position += 8) {
      uint64_t word = 0;
      for (unsigned k = 0; k < 8; ++k) word |= uint64_t(stream[position + k]) << (8 * k);
      if (word != packet_words[(position - packet_offset) / 8])
        error("resent word at offset " + std::to_string(position) + " differs from the first copy");
    }
    for (uint64_t position = received; position < end; position += 8) {
      uint64_t word = packet_words[(position - packet_offset) / 8];
      for (unsigned k = 0; k < 8; ++k) stream.push_back(uint8_t(word >> (8 * k)));
    }
    parse_stream();
  }
  return (long long)stream.size();
}

// Results

int tb_errors() { return errors; }
int tb_planted_caught() { return planted_caught ? 1 : 0; }
long long tb_hits_received() { return (long long)reference.received; }
long long tb_hits_produced() { return (long long)reference.produced; }
long long tb_hits_missing() { return (long long)reference.missing(); }
long long tb_hits_held() { return (long long)reference.held(); }
long long tb_hits_held_peak() { return (long long)reference.held_peak; }
long long tb_hits_lost_in_reset() { return (long long)reference.lost(); }
long long tb_hits_held_at_resets() { return (long long)held_at_resets; }

// Received hits kept from now on, for checks across channels
void tb_hit_log(int on) {
  reference.keep_log = on != 0;
  reference.log.clear();
  reference.released.clear();
}

long long tb_logged_hits() { return (long long)reference.log.size(); }

int tb_logged_channels() {
  int mask = 0;
  for (const dgtz::Hit& hit : reference.log) mask |= 1 << (hit.channel & 15);
  return mask;
}

// Spread of the logged hits' crossing times in 1/1,024 of a sample, time and fraction together
long long tb_logged_time_spread() {
  if (reference.log.empty()) return -1;
  int64_t low = INT64_MAX, high = INT64_MIN;
  for (const dgtz::Hit& hit : reference.log) {
    int64_t position = int64_t(hit.time) * 1024 + int64_t(hit.fraction);
    low = std::min(low, position);
    high = std::max(high, position);
  }
  return (long long)(high - low);
}
long long tb_hits_skipped() { return (long long)reference.skipped; }
long long tb_hits_misplaced() { return (long long)reference.misplaced; }
long long tb_hits_mismatched() { return (long long)reference.errors.size(); }
// Hits the model produced with one flag, named by its bit number
long long tb_hits_flagged(int bit) {
  switch (1 << bit) {
    case FLAG_CLOCK_LOSS: return (long long)reference.flagged_clock_loss;
    case FLAG_TRUNCATED: return (long long)reference.flagged_truncated;
    case FLAG_PILEUP: return (long long)reference.flagged_pileup;
    case FLAG_UNSYNCED: return (long long)reference.flagged_unsynced;
    default: return -1;
  }
}
void tb_allow_gaps(int on) { reference.allow_gaps = on != 0; }
void tb_start_when_valid(int on) { reference.start_when_valid = on != 0; }
void tb_flagged_may_differ(int on) { reference.flagged_may_differ = on != 0; }
long long tb_settle_flagged() { return (long long)reference.settle_flagged(); }
long long tb_flagged_unmatched() { return (long long)reference.flagged_unmatched; }
long long tb_flagged_passed() { return (long long)reference.flagged_passed; }
int tb_gaps_allowed() { return reference.allow_gaps ? 1 : 0; }
long long tb_settle_gaps() { return (long long)reference.settle(); }
long long tb_expected_hits(int channel) { return (long long)reference.completed[unsigned(channel) & 15]; }
long long tb_hits_refused(int channel) { return (long long)reference.refused(unsigned(channel)); }
long long tb_pulses_added() { return (long long)pulses_added; }
long long tb_samples_compared() { return (long long)samples_compared; }
long long tb_stream_bytes() { return (long long)stream.size(); }
long long tb_parsed_bytes() { return (long long)parsed_bytes; }
long long tb_role_strobes() { return (long long)reference.strobes; }

// Gate checks on the hits the model released while the log was on, which the stream must match
// bit for bit, each printing what it finds and returning the errors

long long tb_restart_index() { return (long long)restart; }

// Energies of hits without pile-up against units per code of their pulse's corrected step
int tb_check_energies(int channel, double units_per_code, int window) {
  int failures = 0, checked = 0;
  double worst = 0.0;
  for (const Hit& hit : reference.released) {
    if ((hit.channel & 15) != unsigned(channel) || (hit.flags & (FLAG_PILEUP | FLAG_TRUNCATED))) continue;
    int64_t arm = int64_t(hit.arm_index) + alignment_offset;
    const Pulse* found = nullptr;
    for (auto it = pulses.lower_bound(arm - window); it != pulses.end() && it->first <= arm; ++it)
      if (it->second.channels >> channel & 1) found = &it->second;
    if (!found) {
      error("channel " + std::to_string(channel) + ": no pulse for the hit armed at " + std::to_string(hit.arm_index));
      ++failures;
      continue;
    }
    double alpha = std::exp(-1.0 / found->decay), beta = std::exp(-1.0 / found->rise);
    double step = found->amplitude * found->decay / (found->decay - found->rise) * (1.0 - (1.0 - alpha) / (1.0 - beta));
    double expected = units_per_code * step;
    worst = std::max(worst, std::fabs(hit.energy - expected));
    ++checked;
    if (std::fabs(hit.energy - expected) > 1.0) {
      error("channel " + std::to_string(channel) + ": energy " + std::to_string(hit.energy) + " for a step of " +
            std::to_string(step) + " codes, " + std::to_string(expected) + " within one unit expected");
      ++failures;
    }
  }
  std::printf("channel %d: %d energies within %.2f unit of %.0f per code of step\n", channel, checked, worst,
              units_per_code);
  return checked > 0 ? failures : failures + 1;
}

// The input baseline over every hit's hold and the long charge against the pulse's own sum over
// the gate, on a channel with a flat baseline and no noise
int tb_check_held(int channel) {
  int failures = 0, checked = 0;
  const PulseRegisters& settings = reference.registers[unsigned(channel) & 15];
  role_b::Gates gates = role_b::gates_of(settings);
  for (const Hit& hit : reference.released) {
    if ((hit.channel & 15) != unsigned(channel) || (hit.flags & FLAG_TRUNCATED)) continue;
    int64_t first = int64_t(hit.crossing_index) - int64_t(gates.pre);
    const role_b::SpecCheck::Held* held = nullptr;
    for (const auto& range : reference.spec.held)
      if (range.channel == unsigned(channel) && range.arm == hit.arm_index) held = &range;
    int level = corrected(unsigned(channel), first - 1000);
    int64_t integral = 0;
    for (int64_t n = first; n < first + int64_t(gates.long_length); ++n) integral += corrected(unsigned(channel), n) - level;
    bool flat = held && held->low == level && held->high == level && held->last == first + int64_t(gates.long_length) - 1;
    bool sum = role_b::charge(hit.long_gate) == role_b::shifted_charge(integral, gates.shift);
    if (!flat || !sum) {
      error("channel " + std::to_string(channel) + ", hit armed at " + std::to_string(hit.arm_index) +
            ": input baseline " + (held ? std::to_string(held->low) + " to " + std::to_string(held->high) : "unrecorded") +
            " over its hold against " + std::to_string(level) + ", long charge " +
            std::to_string(role_b::charge(hit.long_gate)) + " against the pulse's " + std::to_string(integral));
      ++failures;
    }
    ++checked;
  }
  std::printf("channel %d: %d hits with the baseline held over the long gate and the pulse's sum as charge\n", channel,
              checked);
  return checked > 0 ? failures : failures + 1;
}

// Short-to-long ratios of one shape on two channels, the second a tenth of the first: equal time
// samples, the second arming later, and ratios within what one sample of gate position changes
int tb_check_ratio(int large, int small) {
  std::vector<Hit> big, little;
  for (const Hit& hit : reference.released) {
    if ((hit.channel & 15) == unsigned(large)) big.push_back(hit);
    if ((hit.channel & 15) == unsigned(small)) little.push_back(hit);
  }
  role_b::Gates gates = role_b::gates_of(reference.registers[unsigned(large) & 15]);
  int failures = big.size() == little.size() && !big.empty() ? 0 : 1;
  double largest = 0.0;
  unsigned later = 0;
  for (size_t k = 0; k < std::min(big.size(), little.size()); ++k) {
    int level = corrected(unsigned(large), int64_t(big[k].crossing_index) - 1000);
    auto ratio_at = [&](int64_t first) {
      double short_sum = 0.0, long_sum = 0.0;
      for (int64_t n = first; n < first + int64_t(gates.long_length); ++n) {
        double v = corrected(unsigned(large), n) - level;
        if (n < first + int64_t(gates.short_length)) short_sum += v;
        long_sum += v;
      }
      return short_sum / long_sum;
    };
    int64_t first = int64_t(big[k].crossing_index) - int64_t(gates.pre);
    double one_sample =
        std::max(std::fabs(ratio_at(first + 1) - ratio_at(first)), std::fabs(ratio_at(first - 1) - ratio_at(first)));
    double ratio_big = double(role_b::charge(big[k].short_gate)) / role_b::charge(big[k].long_gate);
    double ratio_little = double(role_b::charge(little[k].short_gate)) / role_b::charge(little[k].long_gate);
    largest = std::max(largest, std::fabs(ratio_big - ratio_little));
    later += little[k].arm_index >= big[k].arm_index + 2;
    if (big[k].crossing_index != little[k].crossing_index || std::fabs(ratio_big - ratio_little) > one_sample) {
      error("channels " + std::to_string(large) + " and " + std::to_string(small) + ": time samples " +
            std::to_string(big[k].crossing_index) + " and " + std::to_string(little[k].crossing_index) + ", ratios " +
            std::to_string(ratio_big) + " and " + std::to_string(ratio_little) + ", one sample of gate moves it " +
            std::to_string(one_sample));
      ++failures;
    }
  }
  std::printf("channels %d and %d: %zu pairs, ratios within %.5f, the smaller arming two or more samples later in %u\n",
              large, small, big.size(), largest, later);
  return failures + (later == big.size() ? 0 : 1);
}

// Flags of the logged hit of the masked channels armed a number of samples after restart_index,
// or -1 when there is none
int tb_flags_armed_after_restart(int channels, long long after) {
  for (const Hit& hit : reference.released)
    if ((channels >> (hit.channel & 15) & 1) && int64_t(hit.arm_index) == int64_t(restart) + after) return hit.flags;
  return -1;
}

// Reasons for FLAG_CLOCK_LOSS of the hit of the masked channels armed a number of samples after
// restart_index: 1 its span, 2 its gate, 4 the energy baseline, 8 a fault; -1 when none
int tb_loss_reasons_after_restart(int channels, long long after) {
  for (const auto& [key, why] : reference.spec.loss_reasons)
    if ((channels >> key.first & 1) && int64_t(key.second) == int64_t(restart) + after) return int(why);
  return -1;
}

// Smallest and largest long charge of a channel's logged hits
int tb_long_charge_low(int channel) {
  int low = INT32_MAX;
  for (const Hit& hit : reference.released)
    if ((hit.channel & 15) == unsigned(channel)) low = std::min(low, role_b::charge(hit.long_gate));
  return low;
}

int tb_long_charge_high(int channel) {
  int high = INT32_MIN;
  for (const Hit& hit : reference.released)
    if ((hit.channel & 15) == unsigned(channel)) high = std::max(high, role_b::charge(hit.long_gate));
  return high;
}

// Counts of the model check, by name
long long tb_spec_count(const char* name) {
  const role_b::SpecCheck& spec = reference.spec;
  std::string what = name;
  if (what == "hits") return (long long)spec.hits_checked;
  if (what == "gate_hits") return (long long)spec.gate_hits;
  if (what == "sixteen_waiting") return (long long)spec.sixteen_waiting;
  if (what == "gate_marks") return (long long)spec.gate_marks;
  if (what == "tail_marks") return (long long)spec.tail_marks;
  if (what == "truncated_open") return (long long)spec.truncated_open;
  if (what == "sync_in_gate") return (long long)spec.sync_in_gate;
  if (what == "before_start") return (long long)spec.before_start;
  if (what == "waiting_at_reset") return (long long)spec.waiting_at_reset;
  if (what == "wraps") {
    uint64_t total = 0;
    for (uint64_t count : spec.wraps) total += count;
    return (long long)total;
  }
  error(std::string("no model check count named ") + name);
  return -1;
}

void tb_keep_held(int on) { reference.spec.keep_held = on != 0; }

}  // extern "C"
