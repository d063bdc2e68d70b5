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
};

std::multimap<int64_t, Pulse> pulses;
std::multimap<int64_t, Pulse> steps;
std::array<int, NUM_CHANNELS> baseline{};
std::array<double, NUM_CHANNELS> longest_decay{};
int noise_codes = 3;
int64_t noise_from = INT64_MAX;
uint64_t pulses_added = 0;

uint32_t hash(uint32_t value) {
  value ^= value >> 16;
  value *= 0x7FEB352Du;
  value ^= value >> 15;
  value *= 0x846CA68Bu;
  value ^= value >> 16;
  return value;
}

// Rise time constant of one sample, decay as given; the step has the pulse's amplitude once
// the decay is pole-zero corrected
double pulse_value(const Pulse& pulse, int64_t age) {
  double t = double(age);
  double scale = pulse.decay / (pulse.decay - 1.0);
  return pulse.amplitude * scale * (std::exp(-t / pulse.decay) - std::exp(-t));
}

int waveform(unsigned channel, int64_t sample) {
  double value = baseline[channel];
  if (sample >= noise_from)
    value += int(hash(uint32_t(sample) * 16u + channel) % uint32_t(2 * noise_codes + 1)) - noise_codes;
  int64_t span = int64_t(12.0 * longest_decay[channel]) + 20;
  for (auto it = pulses.lower_bound(sample - span); it != pulses.end() && it->first <= sample; ++it)
    if (it->second.channels >> channel & 1) value += pulse_value(it->second, sample - it->first);
  double level = 0.0;
  for (auto it = steps.begin(); it != steps.end() && it->first <= sample; ++it)
    if (it->second.channels >> channel & 1) level = it->second.amplitude;
  return std::clamp(int(std::lround(value + level)), 0, 16383);
}

// Checker state

role_b::HitReference reference;
int errors = 0;
bool verbose = false;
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
  reference.reset();
  aligned = false;
  if (verbose) std::printf("[%.1f us] processing reset\n", time_ns / 1000.0);
}

// A system reset starts the stream again at offset zero; a hit cut short is lost with it
void tb_system_reset() {
  stream.clear();
  parsed_bytes = 0;
}

void tb_aligned(long long restart, long long offset, double time_ns) {
  (void)restart;
  (void)time_ns;
  alignment_offset = offset;
  aligned = true;
}

// One strobe as the role receives it. The samples of an aligned strobe without a fault are
// also checked against the model's front end for the codes the ADC models were given.
void tb_role_strobe(long long index, long long timestamp, int epoch, int synced, int fault, long long restart,
                    const svBitVecVal* samples) {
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
      if (expected != in.sample[c] && errors < 20)
        error("role sample " + std::to_string(index) + " channel " + std::to_string(c) + ": " +
              std::to_string(in.sample[c]) + ", model front end " + std::to_string(expected));
    }
    ++samples_compared;
  }
  reference.strobe(in);
}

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
int tb_gaps_allowed() { return reference.allow_gaps ? 1 : 0; }
long long tb_settle_gaps() { return (long long)reference.settle(); }
long long tb_expected_hits(int channel) { return (long long)reference.completed[unsigned(channel) & 15]; }
long long tb_hits_refused(int channel) { return (long long)reference.refused(unsigned(channel)); }
long long tb_pulses_added() { return (long long)pulses_added; }
long long tb_samples_compared() { return (long long)samples_compared; }
long long tb_stream_bytes() { return (long long)stream.size(); }
long long tb_parsed_bytes() { return (long long)parsed_bytes; }
long long tb_role_strobes() { return (long long)reference.strobes; }

}  // extern "C"
