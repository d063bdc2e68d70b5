// Unit testbench of the image B role, a behavioural shell against the reference model
#include <algorithm>
#include <array>
#include <cinttypes>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vdgtz_role.h"
#include "verilated.h"

#include "dgtz/front_end.hpp"
#include "hit_reference.hpp"

namespace {

using role_b::CHANNELS;
using role_b::channel_register;

constexpr uint16_t ROLE_ID_PULSE = 0x00B1;
constexpr unsigned ACK_LIMIT = 16;

struct Failure {
  std::string message;
};

[[noreturn]] void fail(const std::string& message) { throw Failure{message}; }

std::string hex(uint64_t value) { return role_b::hex64(value); }

uint32_t mix(uint64_t value) {
  value ^= value >> 33;
  value *= 0xff51afd7ed558ccdULL;
  value ^= value >> 33;
  value *= 0xc4ceb9fe1a85ec53ULL;
  value ^= value >> 33;
  return uint32_t(value);
}

// Waveforms of the corrected samples, per channel: a baseline, noise from a chosen sample on,
// and pulses with a rise and a decay time constant, or exact shapes given sample by sample
struct Pulse {
  double amplitude;
  double rise;
  double decay;
};

struct Channel {
  int baseline = 0;
  int noise = 0;
  uint64_t noise_from = UINT64_MAX;
  bool negative = false;
  std::multimap<uint64_t, Pulse> pulses;
  std::map<uint64_t, int> exact;
  std::map<uint64_t, int16_t> given;  // samples as the role receives them, in place of the waveform

  int16_t value(uint64_t index, unsigned channel) const {
    auto given_it = given.find(index);
    if (given_it != given.end()) return given_it->second;
    double signal = 0.0;
    for (auto it = pulses.lower_bound(index > 20000 ? index - 20000 : 0); it != pulses.end() && it->first <= index;
         ++it) {
      double t = double(index - it->first);
      const Pulse& p = it->second;
      double shape = std::exp(-t / p.decay) - (p.rise > 0.0 ? std::exp(-t / p.rise) : 0.0);
      signal += p.amplitude * shape;
    }
    auto exact_it = exact.find(index);
    if (exact_it != exact.end()) signal += exact_it->second;
    double total = negative ? -signal : signal;
    int64_t sample = baseline + int64_t(std::llround(total));
    if (index >= noise_from && noise > 0) sample += int64_t(mix(index * 17 + channel) % uint32_t(2 * noise + 1)) - noise;
    return int16_t(std::clamp<int64_t>(sample, -32768, 32767));
  }
};

class Bench;
Bench* current_bench = nullptr;

// Behavioural shell around the role: strobes and boundary signals, sync-in epochs, capture
// faults, a register master and an event sink that checks every hit against the model
class Bench {
 public:
  std::unique_ptr<Vdgtz_role> top;
  role_b::HitReference reference;
  std::array<Channel, CHANNELS> channels;
  uint64_t cycle = 0;

  std::function<bool(uint64_t)> ready = [](uint64_t) { return true; };
  uint64_t restart_index = 0;
  uint64_t fault_at = UINT64_MAX;  // sample index from which capture_fault is high
  uint64_t fault_until = 0;        // and below which it is high, as the shell holds it after a reset

  // sample_index of bench sample 0. The role sees every index modulo 2^48 and the model sees it
  // unwrapped, which the model's pulse processors need and its merge compares modulo 2^48.
  uint64_t index_origin = 0;

  uint64_t hits = 0;
  int64_t swap_at = -1;  // planted fault: hits swap_at and swap_at + 1 reach the checker swapped

  // Hits the merge took into its queues and did not send in full before each processing reset,
  // which PULSE_RESET_LOST must add up
  uint32_t reset_lost = 0;
  uint64_t taken_since_reset = 0;
  uint64_t sent_since_reset = 0;
  uint64_t stall_cycles = 0;
  uint64_t valid_cycles = 0;

  // Samples from completion to the merge's queue for every hit taken, refused hits skipped
  uint64_t handover_worst = 0;
  uint64_t handovers = 0;
  uint64_t late_handovers = 0;
  uint64_t refused_completions = 0;
  std::string late_handover;

  // Hits by the sync-ins taken between their time sample and their hand-over (4 counts four or
  // more), the most for each channel, and hits whose time reached 8,192 in their epoch
  std::array<uint64_t, 5> hits_by_syncs{};
  std::array<uint64_t, CHANNELS> syncs_worst{};
  uint64_t long_time_across_sync = 0;
  uint64_t one_sample_epoch_hits = 0;

  Bench() : top(new Vdgtz_role) {
    current_bench = this;
    reference.on_fate = [this](const dgtz::Hit& hit, bool received) { hit_fate(hit, received); };
    top->clk = 0;
    top->rst = 1;
    top->eval();
  }

  void step() {
    apply_inputs();
    top->clk = 0;
    top->eval();
    observe();
    advance();
    top->clk = 1;
    top->eval();
    ++cycle;
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; ++i) step();
  }

  void run_to_index(uint64_t index) {
    while (!started_ || next_index_ <= index) step();
  }

  uint64_t index() const { return next_index_; }

  // Bench sample at which the current epoch's timestamp is zero
  uint64_t epoch_start() const { return time_base_; }

  // A hit taken into a merge queue. Each channel hands its hits over in completion order. Where
  // hits can be refused, the take waits until the host list has shown which of the channel's
  // completions were refused.
  void handover(unsigned channel) {
    unsigned c = channel & 15;
    ++taken_since_reset;
    if (completions_[c].size() <= takes_[c].size())
      fail("the merge took a hit of channel " + std::to_string(c) + " that the model has not completed");
    if (reference.allow_gaps) {
      takes_[c].push_back(presented_index_);
      pair_takes(c);
      return;
    }
    Completion done = completions_[c].front();
    completions_[c].pop_front();
    measure(c, done, presented_index_);
  }

  // The host list's verdict on one of the model's hits, received or refused (a gap)
  void hit_fate(const dgtz::Hit& hit, bool received) {
    if (!reference.allow_gaps) return;
    unsigned c = hit.channel & 15;
    fates_[c][hit.arm_index] = received;
    pair_takes(c);
  }

  // Every take paired with a completion and, where hits can be refused, every completion judged
  void check_takes() {
    for (unsigned c = 0; c < CHANNELS; ++c) {
      if (!takes_[c].empty())
        fail(std::to_string(takes_[c].size()) + " hits that the merge took on channel " + std::to_string(c) +
             " match no received hit");
      if (reference.allow_gaps && !completions_[c].empty())
        fail(std::to_string(completions_[c].size()) + " completions on channel " + std::to_string(c) +
             " neither received nor refused, their hand-over unchecked");
    }
  }

  // The processing domain's reset. Settings stay, the sample index runs on.
  void reset(unsigned cycles = 6) {
    reset_lost += uint32_t(taken_since_reset - sent_since_reset);
    taken_since_reset = 0;
    sent_since_reset = 0;
    rst_ = true;
    for (unsigned i = 0; i < cycles; ++i) {
      step();
      if (top->event_valid || top->reg_ack || top->role_trigger)
        fail("event_valid, reg_ack or role_trigger active while rst is asserted");
    }
    rst_ = false;

    // Hits lost in a reset are neither received nor refused, so with gaps allowed the takes
    // before it cannot be paired
    if (reference.allow_gaps)
      for (unsigned c = 0; c < CHANNELS; ++c)
        if (!completions_[c].empty() || !takes_[c].empty())
          fail("a reset with hand-overs of channel " + std::to_string(c) + " unpaired while hits can be refused");
    reference.reset();
    for (auto& waiting : completions_) waiting.clear();
    for (auto& waiting : takes_) waiting.clear();
    for (auto& known : fates_) known.clear();
    half_word_ = false;
    time_base_ = next_index_;
    epoch_starts_.assign(1, index_origin + next_index_);
    epoch_ = 0;
    synced_ = false;
  }

  // Sync-in: the timestamp restarts at zero in the next epoch from the next strobe on
  void sync() {
    sync_pending_ = true;
  }

  uint32_t access(bool write, uint16_t address, uint32_t data) {
    reg_req_ = true;
    reg_write_ = write;
    reg_addr_ = address;
    reg_wdata_ = data;
    acks_expected_ = 1;
    step();
    reg_req_ = false;
    for (unsigned wait = 0; wait < ACK_LIMIT && acks_expected_ > 0; ++wait) step();
    if (acks_expected_ > 0) fail("no reg_ack within 16 cycles for " + hex(address));
    for (unsigned wait = 0; wait < 3; ++wait) step();
    return last_rdata_;
  }

  void write(uint16_t address, uint32_t data) { access(true, address, data); }
  uint32_t read(uint16_t address) { return access(false, address, 0); }

  void write_channel(unsigned channel, unsigned offset, uint32_t data) {
    write(channel_register(channel, offset), data);
  }

  // Every register that has a fixed answer now, against the model
  void check_registers() {
    for (unsigned c = 0; c < CHANNELS; ++c)
      for (unsigned offset = 0; offset <= role_b::PULSE_GATE; ++offset) {
        uint16_t address = channel_register(c, offset);
        uint32_t got = read(address);
        int64_t want = reference.read_value(address);
        if (want >= 0 && got != uint32_t(want))
          fail("register " + hex(address) + " reads " + hex(got) + ", model " + hex(uint64_t(want)));
      }
    uint32_t sent = read(role_b::PULSE_HITS);
    if (sent != reference.sent) fail("PULSE_HITS reads " + std::to_string(sent) + ", model " + std::to_string(reference.sent));
    uint32_t lost = read(role_b::PULSE_RESET_LOST);
    if (lost != reset_lost)
      fail("PULSE_RESET_LOST reads " + std::to_string(lost) + ", " + std::to_string(reset_lost) +
           " hits were taken into the merge's queues and not sent in full before processing resets");
  }

  // PULSE_CH_REFUSED of every channel against the gaps counted in the received list
  uint64_t check_refused() {
    uint64_t total = 0;
    for (unsigned c = 0; c < CHANNELS; ++c) {
      uint32_t got = read(channel_register(c, role_b::PULSE_CH_REFUSED));
      if (got != reference.refused(c))
        fail("PULSE_CH_REFUSED of channel " + std::to_string(c) + " reads " + std::to_string(got) + ", " +
             std::to_string(reference.refused(c)) + " hits missing from the received list");
      total += got;
    }
    return total;
  }

  // Runs until the merge has had time to release every hit and all have been received
  void drain(uint64_t limit = 40000) {
    uint64_t start = next_index_;
    uint64_t settle = dgtz::MERGE_HOLD + 2048 + 2 * dgtz::HANDOVER_LIMIT;
    auto waiting = [this]() {
      if (reference.allow_gaps) return !top->role_idle;
      return reference.missing() > 0;
    };
    while (next_index_ < start + settle || waiting() || reference.held() > 0 || top->event_valid) {
      step();
      if (next_index_ > start + limit)
        fail("hits not drained: " + std::to_string(reference.missing()) + " released by the model still missing");
    }
    reference.settle();
    if (half_word_) fail("hit stream ends after word 0");
  }

  void report(const char* label) {
    std::printf("  %s: %" PRIu64 " hits compared in order (%" PRIu64 " pile-up, %" PRIu64 " clock loss, %" PRIu64
                " truncated, %" PRIu64 " unsynced), %" PRIu64 " refused, merge held %zu at most, hand-over %" PRIu64
                " samples at most over %" PRIu64 " hits\n",
                label, reference.received, reference.flagged_pileup, reference.flagged_clock_loss,
                reference.flagged_truncated, reference.flagged_unsynced, reference.skipped, reference.held_peak,
                handover_worst, handovers);
    const role_b::SpecCheck& spec = reference.spec;
    uint64_t wraps = 0;
    for (uint64_t count : spec.wraps) wraps += count;
    std::printf("  %s: %" PRIu64 " model hits checked against the equations, %" PRIu64
                " completed at their long gate's close, %" PRIu64 " held baseline samples, %" PRIu64
                " armings with 16 waiting, %" PRIu64 " wraps of the 24-bit sum of u\n",
                label, spec.hits_checked, spec.gate_hits, spec.held_samples_checked, spec.sixteen_waiting, wraps);
  }

 private:
  bool rst_ = true;
  bool started_ = false;
  unsigned start_delay_ = 0;
  bool strobe_ = false;
  uint64_t next_index_ = 0;
  role_b::Strobe out_;
  uint64_t time_base_ = 0;
  uint8_t epoch_ = 0;
  bool synced_ = false;
  bool sync_pending_ = false;

  bool reg_req_ = false, reg_write_ = false;
  uint16_t reg_addr_ = 0;
  uint32_t reg_wdata_ = 0;
  int acks_expected_ = 0;
  uint32_t last_rdata_ = 0;

  bool last_valid_ = false, last_ready_ = false, last_last_ = false;
  uint64_t last_data_ = 0;
  bool half_word_ = false;
  uint64_t first_word_ = 0;
  bool ready_now_ = false;
  uint64_t swapped_[2] = {0, 0};

  // Each hit's completion in the model, its time sample and its arming sample, as unwrapped
  // sample_index. The arming sample names the hit within its channel.
  struct Completion {
    uint64_t index;
    uint64_t time_sample;
    uint64_t arm_index;
  };
  std::array<std::deque<Completion>, CHANNELS> completions_;

  // With gaps allowed: samples of the takes not yet paired, and the verdicts on hits not yet
  // reached in completion order, by arming sample
  std::array<std::deque<uint64_t>, CHANNELS> takes_;
  std::array<std::map<uint64_t, bool>, CHANNELS> fates_;

  std::vector<uint64_t> epoch_starts_;  // the reset and every sync-in since, as unwrapped sample_index
  uint64_t presented_index_ = 0;        // latest sample the role has been given

  // Pairs a channel's completions, oldest first, with its takes as far as the verdicts reach
  void pair_takes(unsigned c) {
    auto& waiting = completions_[c];
    while (!waiting.empty()) {
      auto verdict = fates_[c].find(waiting.front().arm_index);
      if (verdict == fates_[c].end()) return;
      if (verdict->second) {
        if (takes_[c].empty())
          fail("channel " + std::to_string(c) + " sent the hit armed at sample " +
               std::to_string(waiting.front().arm_index) + " without handing it to the merge");
        measure(c, waiting.front(), takes_[c].front());
        takes_[c].pop_front();
      } else {
        ++refused_completions;
      }
      fates_[c].erase(verdict);
      waiting.pop_front();
    }
  }

  // Hand-over delay and the sync-ins between the time sample and the take
  void measure(unsigned channel, const Completion& done, uint64_t taken) {
    uint64_t delay = taken - done.index;
    uint64_t time_sample = done.time_sample;
    ++handovers;

    // Sync-ins from the time sample to the take, and the epoch the time sample lies in
    auto after = std::upper_bound(epoch_starts_.begin(), epoch_starts_.end(), time_sample);
    uint64_t syncs = uint64_t(std::upper_bound(after, epoch_starts_.end(), taken) - after);
    ++hits_by_syncs[std::min<uint64_t>(syncs, 4)];
    syncs_worst[channel] = std::max(syncs_worst[channel], syncs);
    if (after != epoch_starts_.begin()) {
      uint64_t start = *(after - 1);
      if (syncs > 0 && time_sample - start >= 8192) ++long_time_across_sync;
      if (after != epoch_starts_.end() && *after - start == 1) ++one_sample_epoch_hits;
    }
    handover_worst = std::max(handover_worst, delay);
    if (delay > dgtz::HANDOVER_LIMIT && late_handovers++ == 0)
      late_handover = "channel " + std::to_string(channel) + " handed a hit to the merge " + std::to_string(delay) +
                      " samples after its completion at sample " + std::to_string(done.index) + ", the limit is " +
                      std::to_string(dgtz::HANDOVER_LIMIT);
  }

  void apply_inputs() {
    top->rst = rst_;
    top->sample_strobe = strobe_;
    if (strobe_) presented_index_ = out_.index;
    for (unsigned w = 0; w < CHANNELS / 2; ++w)
      top->sample[w] = uint32_t(uint16_t(out_.sample[2 * w])) | uint32_t(uint16_t(out_.sample[2 * w + 1])) << 16;
    top->sample_flags = mix(out_.index) & 0x55555555u;
    top->sample_index = out_.index & dgtz::INDEX_MASK;
    top->timestamp = out_.timestamp;
    top->timestamp_epoch = out_.epoch;
    top->timestamp_synced = out_.synced;
    top->restart_index = out_.restart_index & dgtz::INDEX_MASK;
    top->capture_fault = out_.capture_fault;
    top->trigger_valid = 0;
    top->trigger_index = 0;
    top->trigger_time = 0;
    top->trigger_epoch = 0;
    top->trigger_number = 0;
    top->trigger_flags = 0;
    for (unsigned w = 0; w < CHANNELS / 2; ++w) top->ring_data[w] = 0;
    ready_now_ = !rst_ && ready(cycle);
    top->event_ready = ready_now_;
    top->reg_req = reg_req_;
    top->reg_write = reg_write_;
    top->reg_addr = reg_addr_;
    top->reg_wdata = reg_wdata_;

    // A write applies from the strobe after the one the request meets
    if (!rst_ && reg_req_ && reg_write_) reference.write(reg_addr_, reg_wdata_);
  }

  void observe() {
    if (top->role_id != ROLE_ID_PULSE) fail("role_id " + hex(top->role_id));
    if (rst_) {
      last_valid_ = false;
      return;
    }
    if (top->role_trigger) fail("role_trigger " + hex(top->role_trigger) + ", tied low in image B");

    if (top->reg_ack) {
      if (acks_expected_ <= 0) fail("reg_ack without an outstanding request");
      --acks_expected_;
      last_rdata_ = top->reg_rdata;
    }

    // A word offered stays until it is taken
    if (last_valid_ && !last_ready_) {
      if (!top->event_valid) fail("event_valid dropped before the word was taken");
      if (top->event_data != last_data_ || top->event_last != last_last_) fail("event word changed before it was taken");
    }
    last_valid_ = top->event_valid;
    last_ready_ = ready_now_;
    last_data_ = top->event_data;
    last_last_ = top->event_last;
    if (top->event_valid) {
      ++valid_cycles;
      if (!ready_now_) ++stall_cycles;
    }

    if (top->event_valid && ready_now_) {
      if (!half_word_) {
        if (top->event_last) fail("event_last on word 0 of a hit: " + hex(top->event_data));
        first_word_ = top->event_data;
        half_word_ = true;
      } else {
        if (!top->event_last) fail("word 1 of a hit without event_last: " + hex(top->event_data));
        uint64_t words[2] = {first_word_, top->event_data};
        half_word_ = false;
        ++sent_since_reset;
        if (int64_t(hits++) == swap_at) {
          swapped_[0] = words[0];
          swapped_[1] = words[1];
          return;
        }
        std::string message;
        if (!reference.receive(words, &message)) fail(message);
        if (swap_at >= 0 && int64_t(hits) == swap_at + 2 && !reference.receive(swapped_, &message)) fail(message);
      }
    }
  }

  void advance() {
    if (rst_) {
      started_ = false;
      start_delay_ = 0;
      strobe_ = false;
      out_.capture_fault = false;
      return;
    }
    if (!started_ && ++start_delay_ >= 3) started_ = true;
    bool strobe_next = started_ && !strobe_;
    if (strobe_next) {
      uint64_t n = next_index_++;
      if (sync_pending_) {
        sync_pending_ = false;
        time_base_ = n;
        epoch_ = uint8_t((epoch_ + 1) & 3);
        synced_ = true;
        epoch_starts_.push_back(index_origin + n);
      }
      out_.index = index_origin + n;
      out_.timestamp = n - time_base_;
      out_.epoch = epoch_;
      out_.synced = synced_;
      out_.restart_index = index_origin + restart_index;
      out_.capture_fault = n >= fault_at || n < fault_until;
      for (unsigned c = 0; c < CHANNELS; ++c) out_.sample[c] = channels[c].value(n, c);
      reference.strobe(out_);
      for (const dgtz::Hit& hit : reference.completed_now)
        completions_[hit.channel & 15].push_back({out_.index, hit.crossing_index, hit.arm_index});
    }
    strobe_ = strobe_next;
  }
};

// Channel settings
struct Shaping {
  unsigned rise, flat, fast, cfd_delay, fraction, threshold, energy_delay, baseline_shift, hold, energy_baseline_shift;
  double decay;
  double units_per_code;
  bool negative, restorer;
  unsigned pre_gate = 4, short_gate = 8, long_gate = 40, charge_shift = 2;
};

uint32_t gate_word(const Shaping& s) {
  return s.pre_gate | s.short_gate << 8 | s.long_gate << 16 | s.charge_shift << 24;
}

void configure(Bench& bench, unsigned c, const Shaping& s) {
  dgtz::PulseRegisters r = role_b::reset_registers();
  r.rise = uint16_t(s.rise);
  r.flat = uint16_t(s.flat);
  r.set_decay(s.decay);
  r.set_energy_scale(s.units_per_code);
  bench.write_channel(c, role_b::PULSE_BASELINE, s.baseline_shift | s.hold << 16);
  bench.write_channel(c, role_b::PULSE_SHAPER, s.rise | s.flat << 16);
  bench.write_channel(c, role_b::PULSE_POLEZERO, r.pz_multiplier | uint32_t(r.pz_shift) << 24);
  bench.write_channel(c, role_b::PULSE_FAST, s.fast | s.cfd_delay << 8 | s.fraction << 16);
  bench.write_channel(c, role_b::PULSE_THRESHOLD, s.threshold);
  bench.write_channel(c, role_b::PULSE_ENERGY, s.energy_delay | uint32_t(r.energy_shift) << 16 | s.energy_baseline_shift << 24);
  bench.write_channel(c, role_b::PULSE_GAIN, r.energy_gain);
  bench.write_channel(c, role_b::PULSE_GATE, gate_word(s));
  bench.channels[c].negative = s.negative;
  bench.write_channel(c, role_b::PULSE_CONTROL, 1u | (s.negative ? 2u : 0u) | (s.restorer ? 4u : 0u));
}

// Sixteen unequal settings: shaping from 0.4 to 6 us, fast filters of 2 to 16, both polarities
Shaping shaping_of(unsigned c) {
  static const Shaping table[CHANNELS] = {
      {160, 40, 8, 4, 128, 1024, 180, 8, 512, 8, 2000, 4.0, false, true},
      {40, 16, 4, 2, 128, 512, 48, 6, 128, 6, 200, 4.0, false, true},
      {16, 4, 2, 2, 96, 300, 20, 4, 64, 4, 100, 8.0, true, true},
      {240, 60, 16, 8, 160, 4000, 270, 8, 600, 8, 2000, 2.0, false, true},
      {80, 20, 6, 3, 128, 700, 90, 7, 256, 7, 400, 4.0, true, false},
      {100, 0, 8, 5, 64, 900, 100, 8, 300, 8, 1000, 3.0, false, true},
      {24, 8, 3, 1, 200, 400, 28, 5, 80, 5, 120, 6.0, false, true},
      {200, 100, 12, 6, 128, 2500, 250, 9, 700, 9, 3000, 4.0, true, true},
      {60, 30, 5, 4, 128, 600, 75, 6, 200, 6, 300, 4.0, false, false},
      {120, 40, 10, 5, 150, 1500, 140, 8, 400, 8, 1500, 4.0, false, true},
      {32, 12, 4, 2, 128, 500, 38, 5, 100, 5, 160, 5.0, true, true},
      {180, 20, 8, 4, 100, 1200, 190, 8, 500, 8, 2500, 4.0, false, true},
      {50, 50, 6, 3, 128, 650, 75, 6, 150, 6, 250, 4.0, false, true},
      {140, 60, 9, 7, 180, 1100, 170, 8, 450, 8, 1800, 3.5, true, true},
      {8, 2, 1, 1, 128, 250, 10, 3, 32, 3, 60, 8.0, false, true},
      {400, 100, 16, 15, 128, 5000, 450, 10, 900, 10, 2000, 2.0, false, true},
  };
  return table[c];
}

// Gates from the shortest to the widest, with every charge shift, so that the cases built on
// the 16 settings also cover long gates closing after the energy sample and saturated charges
void gates_of_channel(unsigned c, Shaping& s) {
  static const unsigned table[CHANNELS][4] = {
      {4, 8, 40, 2},    {0, 1, 1, 0},      {31, 63, 255, 3}, {10, 20, 200, 4}, {2, 5, 60, 1},   {16, 12, 12, 2},
      {8, 30, 120, 3},  {20, 40, 255, 5},  {1, 3, 25, 0},    {12, 16, 100, 2}, {6, 10, 80, 1},  {25, 50, 230, 6},
      {3, 6, 48, 0},    {18, 24, 160, 7},  {5, 2, 9, 1},     {30, 63, 255, 2},
  };
  s.pre_gate = table[c][0];
  s.short_gate = table[c][1];
  s.long_gate = table[c][2];
  s.charge_shift = table[c][3];
}

// Every channel is enabled on a constant input, which it must keep until the longest shaper
// span has passed. A write takes effect at a strobe the bench cannot name to the sample, and
// on a constant input that sample does not matter. Returns the first index for pulses.
uint64_t setup_all(Bench& bench, const std::function<void(unsigned, Shaping&)>& adjust = {}) {
  bench.reset();
  for (unsigned c = 0; c < CHANNELS; ++c) {
    Shaping s = shaping_of(c);
    gates_of_channel(c, s);
    if (adjust) adjust(c, s);
    bench.channels[c].baseline = s.restorer ? int(c * 977 % 1000) - 500 : 0;
    bench.channels[c].noise = 2 + int(c % 3);
    configure(bench, c, s);
  }
  uint64_t quiet_until = bench.index() + 1300;
  for (auto& channel : bench.channels) channel.noise_from = quiet_until;
  return quiet_until;
}

// Poisson pulses on every channel of the mask between two indices
void add_poisson(Bench& bench, uint64_t first, uint64_t last, double per_sample, std::mt19937_64& random,
                 unsigned mask = 0xFFFF) {
  for (unsigned c = 0; c < CHANNELS; ++c) {
    if (!(mask >> c & 1)) continue;
    Shaping s = shaping_of(c);
    double at = double(first);
    std::exponential_distribution<double> gap(per_sample);
    std::uniform_real_distribution<double> height(300.0, 6000.0);
    while (true) {
      at += gap(random);
      if (at >= double(last)) break;
      bench.channels[c].pulses.emplace(uint64_t(at), Pulse{height(random), 1.5, s.decay});
    }
  }
}

// Cases

void case_registers(Bench& bench) {
  // First access in the first cycle after reset, then reset values
  bench.reset();
  uint32_t first = bench.read(channel_register(3, role_b::PULSE_SHAPER));
  if (first != 0x002800A0) fail("first access after reset: PULSE_SHAPER reads " + hex(first));
  bench.check_registers();

  std::mt19937 random(11);
  for (unsigned c = 0; c < CHANNELS; ++c)
    for (unsigned offset : {1u, 2u, 3u, 4u, 5u, 6u, 7u, role_b::PULSE_GATE}) bench.write_channel(c, offset, random());
  for (unsigned c = 0; c < CHANNELS; ++c) bench.write_channel(c, role_b::PULSE_CONTROL, random() & ~1u);
  bench.check_registers();

  // Read-only registers ignore writes
  bench.write(role_b::PULSE_HITS, 0x1234);
  bench.write_channel(7, role_b::PULSE_CH_HITS, 99);
  bench.check_registers();

  // Settings survive a processing reset, so a clock-loss recovery needs no reconfiguration
  bench.reset();
  bench.check_registers();
}

void case_worked_examples(Bench& bench) {
  bench.reset();
  bench.reference.keep_log = true;

  // Channel 0: alpha one half, F = 0, M = 1, k = 4, l = 6, A = 16,384
  bench.write_channel(0, role_b::PULSE_SHAPER, 4 | 2 << 16);
  bench.write_channel(0, role_b::PULSE_POLEZERO, 1);
  bench.write_channel(0, role_b::PULSE_FAST, 1 | 1 << 8 | 128 << 16);
  bench.write_channel(0, role_b::PULSE_THRESHOLD, 8000);
  bench.write_channel(0, role_b::PULSE_ENERGY, 4 | 3 << 16 | 8 << 24);
  bench.write_channel(0, role_b::PULSE_GAIN, 32768);
  bench.write_channel(0, role_b::PULSE_CONTROL, 1);
  for (unsigned j = 0; j < 15; ++j) bench.channels[0].exact[3000 + j] = 16384 >> j;

  // Channel 1: kf = 2, D = 2, alpha = 128, T = 500, a step of 1,000 (fraction 682)
  bench.write_channel(1, role_b::PULSE_FAST, 2 | 2 << 8 | 128 << 16);
  bench.write_channel(1, role_b::PULSE_THRESHOLD, 500);
  bench.write_channel(1, role_b::PULSE_ENERGY, 20 | 22 << 16 | 8 << 24);
  bench.write_channel(1, role_b::PULSE_CONTROL, 1);
  for (uint64_t n = 3000; n < 3400; ++n) bench.channels[1].exact[n] = 1000;

  // Channel 2: the reset values, 50 us decay and 4 units per code, a 1,000-code pulse
  bench.write_channel(2, role_b::PULSE_CONTROL, 5);
  bench.channels[2].pulses.emplace(3000, Pulse{1000.0, 0.0, 2000.0});

  // Channel 3: the reset values with the input baseline at -7,192 (ADC code 1,000)
  bench.channels[3].baseline = -7192;
  bench.write_channel(3, role_b::PULSE_CONTROL, 5);
  bench.channels[3].pulses.emplace(4000, Pulse{2000.0, 1.0, 2000.0});

  bench.run_to_index(4600);
  bench.drain();
  bench.check_registers();
  bench.report("worked examples");

  // The figures of the pulse processor section
  std::array<const dgtz::Hit*, 4> found{};
  for (const dgtz::Hit& hit : bench.reference.log)
    if (hit.channel < 4 && !found[hit.channel]) found[hit.channel] = &hit;
  for (unsigned c = 0; c < 4; ++c)
    if (!found[c]) fail("no hit from worked example on channel " + std::to_string(c));
  if (found[0]->energy != 8192) fail("alpha one half: energy " + std::to_string(found[0]->energy) + ", 8192 expected");
  if (found[1]->fraction != 682 || found[1]->time != 3001)
    fail("CFD example: time " + std::to_string(found[1]->time) + " fraction " + std::to_string(found[1]->fraction) +
         ", 3001 and 682 expected");
  if (found[2]->energy < 3990 || found[2]->energy > 4010)
    fail("1,000 codes at 4 units per code gave " + std::to_string(found[2]->energy));
  if (found[3]->energy < 7980 || found[3]->energy > 8020)
    fail("2,000 codes on a baseline of -7,192 gave " + std::to_string(found[3]->energy));
  std::printf("  energies %u, %u, %u, CFD time %llu fraction %u\n", found[0]->energy, found[2]->energy,
              found[3]->energy, (unsigned long long)found[1]->time, found[1]->fraction);
}

void case_pulses(Bench& bench) {
  // All 16 channels at about 25,000 counts/s each with noise, pile-up included
  std::mt19937_64 random(5);
  uint64_t t0 = setup_all(bench);
  add_poisson(bench, t0, t0 + 40000, 25000.0 * 25e-9, random);
  bench.run_to_index(t0 + 40000);
  bench.drain();
  bench.check_registers();
  bench.report("Poisson pulses");
  if (bench.reference.flagged_pileup == 0) fail("no pile-up in the pulse case");
}

void case_pileup(Bench& bench) {
  // Pairs of pulses closer than each channel's span, and bursts that fill the hit queue
  uint64_t t0 = setup_all(bench);
  uint64_t end = t0;
  for (unsigned c = 0; c < CHANNELS; ++c) {
    Shaping s = shaping_of(c);
    uint64_t at = t0 + 100 + 37 * c;
    for (unsigned k = 0; k < 6; ++k) {
      bench.channels[c].pulses.emplace(at, Pulse{3000.0, 1.5, s.decay});
      bench.channels[c].pulses.emplace(at + 3 + (s.rise + s.flat) * k / 4, Pulse{2000.0, 1.5, s.decay});
      at += 3 * (s.rise + s.flat) + s.energy_delay + 200;
    }
    at += 500;
    for (unsigned k = 0; k < 20; ++k)
      bench.channels[c].pulses.emplace(at + 2 * s.fast * k + 4 * k, Pulse{1500.0, 0.5, s.decay});
    end = std::max(end, at + 1000);
  }
  bench.run_to_index(end);
  bench.drain();
  bench.check_registers();
  bench.report("pile-up");
  if (bench.reference.flagged_pileup == 0) fail("no pile-up flagged");
}

void case_sync(Bench& bench) {
  // Sync-in with hits in flight on channels of unequal shaping time, five times so the epoch
  // wraps from 3 to 0; the first sync ends the unsynchronized part
  std::mt19937_64 random(21);
  uint64_t t0 = setup_all(bench);
  add_poisson(bench, t0, t0 + 28000, 40000.0 * 25e-9, random);
  for (uint64_t offset : {3000u, 7500u, 12000u, 16500u, 21000u}) {
    uint64_t at = t0 + offset;
    for (unsigned c = 0; c < CHANNELS; ++c)
      bench.channels[c].pulses.emplace(at - shaping_of(c).energy_delay / 2 - 5, Pulse{2500.0, 1.0, shaping_of(c).decay});
    bench.run_to_index(at - 1);
    bench.sync();
  }
  bench.run_to_index(t0 + 28000);
  bench.drain();
  bench.check_registers();
  bench.report("sync-in epochs");
  if (bench.reference.flagged_unsynced == 0) fail("no hit before the first sync");
}

void case_capture_fault(Bench& bench) {
  // A fault with hits waiting on every channel
  std::mt19937_64 random(31);
  uint64_t t0 = setup_all(bench);
  uint64_t fault = t0 + 7000;
  add_poisson(bench, t0, fault, 50000.0 * 25e-9, random);
  for (unsigned c = 0; c < CHANNELS; ++c)
    bench.channels[c].pulses.emplace(fault - 10 - shaping_of(c).energy_delay / 3, Pulse{4000.0, 1.0, shaping_of(c).decay});
  bench.fault_at = fault;
  bench.run_to_index(fault + 200);
  bench.drain();
  if (bench.reference.flagged_truncated == 0) fail("no hit closed by the fault");
  bench.check_registers();
  bench.report("capture fault");

  // The restart: restart_index 3,000 samples on, so the energy baselines are loaded by then,
  // and one pulse per channel whose shaper span starts 9 samples before it
  bench.reset();
  bench.fault_at = UINT64_MAX;
  uint64_t start = bench.index();
  bench.restart_index = start + 3000;
  for (unsigned c = 0; c < CHANNELS; ++c) {
    Shaping s = shaping_of(c);
    unsigned gap = std::min(s.rise + s.flat, 1023u);
    bench.channels[c].pulses.emplace(bench.restart_index + s.rise + gap - s.energy_delay - 10, Pulse{3000.0, 0.5, s.decay});
  }
  add_poisson(bench, start + 5000, start + 9000, 30000.0 * 25e-9, random);
  bench.run_to_index(start + 9000);
  bench.drain();
  bench.check_registers();
  bench.report("after the restart");
  if (bench.reference.flagged_clock_loss <= bench.reference.flagged_truncated)
    fail("no hit flagged for a span before restart_index");
}

// A recovery as the shell presents it: a capture fault with hits waiting, a processing reset, and
// capture_fault high from the reset to restart_index 24 samples later, over samples that are not
// valid. Channel 3 is stopped and started again while the fault is high. Pulses of up to 4,000
// codes follow 1,500 samples after restart_index, about 1,500 apart. Returns the hits received
// after the reset.
std::vector<dgtz::Hit> restart_run(Bench& bench, bool pattern) {
  std::mt19937_64 random(53);
  uint64_t t0 = setup_all(bench);
  add_poisson(bench, t0, t0 + 5000, 30000.0 * 25e-9, random);
  bench.fault_at = t0 + 5000;
  bench.run_to_index(bench.fault_at + 40);
  Shaping third = shaping_of(3);
  uint32_t control = (third.negative ? 2u : 0u) | (third.restorer ? 4u : 0u);
  bench.write_channel(3, role_b::PULSE_CONTROL, control);
  bench.write_channel(3, role_b::PULSE_CONTROL, control | 1u);
  bench.run_to_index(bench.fault_at + 300);
  bench.drain();

  bench.reset();
  bench.reference.keep_log = true;
  bench.reference.log.clear();
  bench.fault_at = UINT64_MAX;
  uint64_t first = bench.index();
  bench.restart_index = first + 24;
  bench.fault_until = bench.restart_index;

  // Before restart_index: the sync word through the front end on the first seven samples, then
  // lane data, or in the other run a ramp
  for (unsigned c = 0; c < CHANNELS; ++c)
    for (uint64_t n = first; n < bench.restart_index; ++n) {
      int word = n - first < 7 ? 8064 : int(mix(n * 31 + c) % 16384) - 8192;
      if (!pattern) word = int(n - first) * 1000 - 12000 + int(c) * 50;
      bench.channels[c].given[n] = int16_t(word);
    }

  for (unsigned c = 0; c < CHANNELS; ++c)
    for (unsigned j = 0; j < 6; ++j)
      bench.channels[c].pulses.emplace(bench.restart_index + 1500 + 1500 * j + 37 * c,
                                       Pulse{1000.0 + 600.0 * j, 1.0, shaping_of(c).decay});
  bench.run_to_index(bench.restart_index + 11000);
  bench.drain();
  bench.check_registers();
  bench.report(pattern ? "after the restart, sync word and lane data before it" : "after the restart, a ramp before it");
  return bench.reference.log;
}

// Every enabled channel starts at restart_index, so no sample before it reaches a channel's state
// and the same run with other samples before it gives exactly the same hits
void case_restart(Bench& bench) {
  std::vector<dgtz::Hit> with_pattern = restart_run(bench, true);
  std::vector<dgtz::Hit> with_ramp;
  {
    Bench other;
    try {
      with_ramp = restart_run(other, false);
      other.check_takes();
      if (!other.reference.spec.errors.empty())
        fail("with a ramp before restart_index, a model hit disagrees with the pulse processor section: " +
             other.reference.spec.errors.front());
    } catch (...) {
      current_bench = &bench;
      throw;
    }
  }
  current_bench = &bench;

  if (with_pattern.size() < 16 * 6) fail("only " + std::to_string(with_pattern.size()) + " hits after the restart");
  if (with_pattern.size() != with_ramp.size())
    fail(std::to_string(with_pattern.size()) + " hits after the restart, " + std::to_string(with_ramp.size()) +
         " with other samples before restart_index");
  for (size_t k = 0; k < with_pattern.size(); ++k) {
    uint64_t words[2][2];
    dgtz::encode_hit(with_pattern[k], words[0]);
    dgtz::encode_hit(with_ramp[k], words[1]);
    if (words[0][0] != words[1][0] || words[0][1] != words[1][1])
      fail("hit " + std::to_string(k) + " after the restart depends on the samples before restart_index: " +
           role_b::describe(with_pattern[k]) + " against " + role_b::describe(with_ramp[k]));
  }
  for (const dgtz::Hit& hit : with_pattern)
    if (hit.flags & dgtz::FLAG_CLOCK_LOSS) fail("hit after the restart with FLAG_CLOCK_LOSS: " + role_b::describe(hit));
  std::printf("  %zu hits after the restart, equal in both runs\n", with_pattern.size());
}

void case_stalls(Bench& bench) {
  // event_ready low in random short gaps and in long stretches, short of refusing a hit
  std::mt19937_64 random(41);
  uint64_t t0 = setup_all(bench);
  add_poisson(bench, t0, t0 + 28000, 40000.0 * 25e-9, random);
  bench.ready = [](uint64_t cycle) {
    uint64_t phase = cycle % 20000;
    if (phase > 12000 && phase < 15000) return false;
    return mix(cycle) % 8 < 3;
  };
  bench.run_to_index(t0 + 28000);
  bench.ready = [](uint64_t) { return true; };
  bench.drain();
  bench.check_registers();
  std::printf("  stalls: %" PRIu64 " of %" PRIu64 " cycles with event_valid were stalled\n", bench.stall_cycles,
              bench.valid_cycles);
  bench.report("event_ready stalls");
}

void case_overload(Bench& bench) {
  // event_ready low for 1 ms at 250,000 counts/s: hits the role refuses leave gaps, and the
  // counters must account for every one (hits completed = hits sent + hits refused)
  std::mt19937_64 random(51);
  uint64_t t0 = setup_all(bench);
  bench.reference.allow_gaps = true;
  add_poisson(bench, t0, t0 + 60000, 250000.0 * 25e-9, random);
  uint64_t stall_from = bench.cycle + 10000;
  bench.ready = [stall_from](uint64_t cycle) { return cycle < stall_from || cycle > stall_from + 80000; };
  bench.run_to_index(t0 + 60000);
  bench.ready = [](uint64_t) { return true; };
  bench.drain(60000);
  uint64_t completed = 0;
  for (unsigned c = 0; c < CHANNELS; ++c) completed += bench.read(channel_register(c, role_b::PULSE_CH_HITS));
  uint32_t sent = bench.read(role_b::PULSE_HITS);
  std::printf("  overload: model %" PRIu64 " hits, received %" PRIu64 ", skipped %" PRIu64
              "; role counts %" PRIu64 " completed, %u sent\n",
              bench.reference.produced, bench.reference.received, bench.reference.skipped, completed, sent);
  if (sent != bench.reference.received) fail("PULSE_HITS differs from the hits received");
  if (completed != bench.reference.produced) fail("hits completed differ from the model's");
  if (completed - sent != bench.reference.skipped) fail("refused hits and gaps in the received list differ");
  bench.check_refused();
  bench.report("overload");
}

void case_reset_in_traffic(Bench& bench) {
  // A reset with hits held in the merge and a stalled stream, a register access in the first
  // cycle after it, then hits from a fresh start of every channel
  std::mt19937_64 random(61);
  uint64_t t0 = setup_all(bench);
  add_poisson(bench, t0, t0 + 18000, 60000.0 * 25e-9, random);
  bench.ready = [](uint64_t cycle) { return cycle % 3 != 0; };
  bench.run_to_index(t0 + 7000);
  bench.reset();
  uint32_t first = bench.read(channel_register(9, role_b::PULSE_SHAPER));
  if (first != (shaping_of(9).rise | shaping_of(9).flat << 16)) fail("first access after reset: " + hex(first));
  bench.ready = [](uint64_t) { return true; };
  bench.run_to_index(t0 + 18000);
  bench.drain();
  bench.check_registers();
  std::printf("  %" PRIu64 " hits released by the model before the reset did not leave, PULSE_RESET_LOST %u\n",
              bench.reference.lost(), bench.reset_lost);
  if (bench.reset_lost == 0) fail("no hit was held in the merge's queues at the reset");
  bench.report("reset in traffic");
}

void case_fault16(Bench& bench) {
  // Sixteen hits waiting on every channel when a capture fault closes them all at once
  bench.reset();
  for (unsigned c = 0; c < CHANNELS; ++c) {
    Shaping s = shaping_of(1);
    s.energy_delay = 1500 + 16 * c;
    s.decay = 40;
    bench.channels[c].baseline = 0;
    configure(bench, c, s);
  }
  uint64_t first = bench.index() + 1300;
  for (unsigned c = 0; c < CHANNELS; ++c)
    for (unsigned k = 0; k < 16; ++k)
      bench.channels[c].pulses.emplace(first + 24 * k + c, Pulse{1500.0 + 50.0 * k, 0.5, 40.0});
  bench.fault_at = first + 24 * 15 + 120;
  bench.run_to_index(bench.fault_at + 400);
  bench.drain();
  bench.check_registers();
  bench.report("16 hits per channel closed by a fault");
  if (bench.reference.flagged_truncated != 256)
    fail(std::to_string(bench.reference.flagged_truncated) + " hits closed by the fault, 256 expected");
}

void case_queue_fill(Bench& bench) {
  // The event stream held back until channel 5's queue holds 64 hits and role_busy rises, then
  // 1,000 samples longer so that channel refuses hits, then released
  std::mt19937_64 random(71);
  uint64_t t0 = setup_all(bench);
  bench.reference.allow_gaps = true;
  add_poisson(bench, t0, t0 + 30000, 20000.0 * 25e-9, random);
  for (uint64_t at = t0 + 200; at < t0 + 30000; at += 70 + mix(at) % 60)
    bench.channels[5].pulses.emplace(at, Pulse{2500.0, 1.5, shaping_of(5).decay});
  bench.run_to_index(t0 + 2000);
  bool hold = true;
  bench.ready = [&hold](uint64_t) { return !hold; };
  uint64_t busy_at = 0;
  while (!bench.top->role_busy) {
    bench.step();
    if (bench.index() > t0 + 25000) fail("role_busy never rose with the event stream held back");
  }
  busy_at = bench.index();
  bench.run_to_index(busy_at + 1000);
  hold = false;
  bench.run_to_index(t0 + 30000);
  bench.ready = [](uint64_t) { return true; };
  bench.drain();
  uint64_t refused = bench.check_refused();
  if (bench.reference.refused(5) == 0) fail("channel 5 refused no hit while its queue was full");
  std::printf("  queue full at sample %" PRIu64 ", %" PRIu64 " hits refused, %u on channel 5\n", busy_at - t0, refused,
              bench.reference.refused(5));
  bench.report("queue fill");
}

// Crossings as close to a start as the equations allow, with the first sample arming on a
// flat input above the threshold. No crossing can fall on the first sample (the pulse
// processor's hits section gives the reason), so every hit is compared like any other.
void case_first_crossing(Bench& bench) {
  bench.reset();
  bench.reference.keep_log = true;
  for (unsigned round = 0; round < 6; ++round) {
    for (unsigned c = 0; c < CHANNELS; ++c) {
      unsigned fast = 1 + (c + round) % 4;
      unsigned delay = 1 + (c + 2 * round) % 5;
      unsigned fraction = (c * 37 + round * 91) % 256;
      bench.write_channel(c, role_b::PULSE_CONTROL, (c & 1) ? 2u : 0u);
      bench.write_channel(c, role_b::PULSE_SHAPER, 8 | 4 << 16);
      bench.write_channel(c, role_b::PULSE_FAST, fast | delay << 8 | fraction << 16);
      bench.write_channel(c, role_b::PULSE_THRESHOLD, 40 + 10 * c);
      bench.write_channel(c, role_b::PULSE_ENERGY, 40 | 3 << 16 | 8 << 24);
      bench.channels[c].negative = c & 1;
      bench.channels[c].baseline = (c & 1) ? -(500 + 100 * int(round)) : 500 + 100 * int(round);
    }

    // Starts by the enable bit, then by a processing reset with the channels enabled
    for (unsigned c = 0; c < CHANNELS; ++c)
      bench.write_channel(c, role_b::PULSE_CONTROL, 1u | ((c & 1) ? 2u : 0u));
    bench.run_to_index(bench.index() + 300);
    bench.reset();
    bench.run_to_index(bench.index() + 300);
    bench.drain();
  }
  bench.check_registers();
  bench.report("first-sample crossings");
}

// Sync-ins in three patterns, each taken once the running epoch has passed 8,192 samples so that
// the merge holds a long start: four on successive samples, four 700 samples apart, and three
// within one hold, the first on the sample after the long start is taken. Channel 15 runs at the
// largest energy offset, so its hits reach the merge up to 2,047 samples after their time sample.
void case_sync_burst(Bench& bench) {
  constexpr unsigned SLOW = 15;
  std::mt19937_64 random(81);
  auto offset = [](unsigned c) { return c == SLOW ? 2047u : shaping_of(c).energy_delay; };
  uint64_t t0 = setup_all(bench, [&offset](unsigned c, Shaping& s) { s.energy_delay = offset(c); });
  add_poisson(bench, t0, 34000, 20000.0 * 25e-9, random);

  // Hits in flight at the first sync-in of a group: pending, just completed and, on the slow
  // channel, armed up to 2,000 samples before it. More pulses fall between the sync-ins.
  auto place = [&](uint64_t first, const std::vector<uint64_t>& spacing) {
    for (unsigned c = 0; c < CHANNELS; ++c) {
      double decay = shaping_of(c).decay;
      auto& pulses = bench.channels[c].pulses;
      pulses.emplace(first - offset(c) / 2 - 5, Pulse{2500.0, 1.0, decay});
      pulses.emplace(first - offset(c) - 20, Pulse{3000.0, 1.0, decay});
      pulses.emplace(first - 3 + c % 6, Pulse{2000.0, 1.0, decay});
      for (uint64_t gap : spacing) pulses.emplace(first + gap / 2 + 7 * c, Pulse{1800.0, 1.0, decay});
    }
    for (uint64_t before : {2000u, 1500u, 1100u, 700u, 300u, 60u})
      bench.channels[SLOW].pulses.emplace(first - before, Pulse{2200.0, 1.0, shaping_of(SLOW).decay});
  };

  // Each group runs until its last hit in flight has been handed over, and reports how many
  // sync-ins its hits crossed between their time sample and their hand-over
  auto group = [&](const char* label, uint64_t first, const std::vector<uint64_t>& spacing) {
    place(first, spacing);
    bench.hits_by_syncs.fill(0);
    bench.syncs_worst.fill(0);
    bench.long_time_across_sync = 0;
    bench.one_sample_epoch_hits = 0;
    for (uint64_t gap : spacing) {
      bench.run_to_index(first + gap - 1);
      bench.sync();
    }
    bench.run_to_index(first + spacing.back() + dgtz::MERGE_HOLD);
    std::printf("  %s: hits by sync-ins crossed %" PRIu64 ", %" PRIu64 ", %" PRIu64 ", %" PRIu64 ", %" PRIu64
                " (none to four or more), channel %u at most %" PRIu64 ", %" PRIu64 " of a long epoch, %" PRIu64
                " from one-sample epochs\n",
                label, bench.hits_by_syncs[0], bench.hits_by_syncs[1], bench.hits_by_syncs[2], bench.hits_by_syncs[3],
                bench.hits_by_syncs[4], SLOW, bench.syncs_worst[SLOW], bench.long_time_across_sync,
                bench.one_sample_epoch_hits);
  };

  // Four on successive samples, so the epoch value comes round under the hits in flight
  uint64_t first = bench.epoch_start() + 9200;
  group("successive", first, {0, 1, 2, 3});
  if (bench.long_time_across_sync == 0) fail("no hit of the long epoch crossed the successive sync-ins");
  if (bench.hits_by_syncs[4] == 0) fail("no hit was handed over four sync-ins after its time sample");
  if (bench.one_sample_epoch_hits == 0) fail("no hit has its time sample in a one-sample epoch");

  // Four 700 samples apart
  first = bench.epoch_start() + 9200;
  group("700 apart", first, {0, 700, 1400, 2100});
  if (bench.long_time_across_sync == 0) fail("no hit of the long epoch crossed the sync-ins 700 samples apart");
  if (bench.syncs_worst[SLOW] < 3) fail("no hit of channel 15 crossed three sync-ins 700 samples apart");

  // Three within one hold, the first taken by the sample whose timestamp would be 8,193, in the
  // cycle in which the merge takes the long start. Only the sample before has a time of 8,192.
  first = bench.epoch_start() + 8193;
  group("within one hold", first, {0, 1000, 2000});
  if (bench.syncs_worst[SLOW] < 2) fail("no hit of channel 15 crossed two sync-ins within one hold");

  bench.run_to_index(first + 6000);
  bench.drain();
  bench.check_registers();
  bench.report("sync-in bursts");
}

// sample_index starts 6,000 samples before it wraps at 2^48, restart_index with it. Pulses on
// every channel straddle the wrap, and the stream is held back from 1,500 to 3,000 samples after
// it, so hits from before the wrap are still held when the hold limit has wrapped as well.
void case_index_wrap(Bench& bench) {
  constexpr uint64_t WRAP = 6000;
  bench.index_origin = (uint64_t(1) << 48) - WRAP;
  bench.reference.keep_log = true;
  std::mt19937_64 random(91);
  uint64_t t0 = setup_all(bench);
  add_poisson(bench, t0, WRAP + 10000, 40000.0 * 25e-9, random);
  for (unsigned c = 0; c < CHANNELS; ++c) {
    Shaping s = shaping_of(c);
    auto& pulses = bench.channels[c].pulses;
    pulses.emplace(WRAP - 30 + 4 * c, Pulse{2500.0, 1.0, s.decay});
    pulses.emplace(WRAP - s.energy_delay / 2, Pulse{3000.0, 1.0, s.decay});
    pulses.emplace(WRAP + 200 + 11 * c, Pulse{2000.0, 1.0, s.decay});
  }
  bench.ready = [&bench](uint64_t) { return bench.index() < WRAP + 1500 || bench.index() > WRAP + 3000; };
  bench.run_to_index(WRAP + 10000);
  bench.ready = [](uint64_t) { return true; };
  bench.drain();
  bench.check_registers();

  // No queue left holding a hit
  uint64_t idle_by = bench.index() + dgtz::MERGE_HOLD + 200;
  while (!bench.top->role_idle) {
    bench.step();
    if (bench.index() > idle_by)
      fail("role_idle still low " + std::to_string(dgtz::MERGE_HOLD + 200) + " samples after the drain");
  }
  bench.report("across the sample_index wrap");

  // Timestamps count from the reset at bench sample 0, so a time below WRAP lies before the wrap
  std::array<unsigned, CHANNELS> before{}, after{};
  for (const dgtz::Hit& hit : bench.reference.log) ++(hit.time < WRAP ? before : after)[hit.channel & 15];
  unsigned straddling = 0;
  for (unsigned c = 0; c < CHANNELS; ++c) straddling += before[c] > 0 && after[c] > 0;
  std::printf("  %u channels with hits on both sides of the wrap\n", straddling);
  if (straddling < CHANNELS) fail("only " + std::to_string(straddling) + " channels have hits on both sides of the wrap");
}

// The merge's worst hand-over: every channel arms 16 times, two samples apart, with E = 2,047, so
// 256 hits complete within 32 samples and all 16 channels offer at once. The input is a
// one-sample pulse on every second sample, and a fast filter of length one arms on each.
void case_burst_256(Bench& bench) {
  bench.reset();
  for (unsigned c = 0; c < CHANNELS; ++c) {
    Shaping s = {16, 4, 1, 1, 96 + 8 * c, 400, 2047, 4, 64, 4, 100.0, 8.0, false, false};
    bench.channels[c].baseline = 0;
    configure(bench, c, s);
  }
  uint64_t first = bench.index() + 200;
  for (unsigned c = 0; c < CHANNELS; ++c)
    for (unsigned k = 0; k < 16; ++k) bench.channels[c].exact[first + 2 * k] = 1000 + 40 * int(c) + 25 * int(k);
  bench.run_to_index(first + 32 + 2047 + 400);
  bench.drain();
  bench.check_registers();
  bench.report("256 hits armed in 32 samples");
  if (bench.reference.received != 256) fail(std::to_string(bench.reference.received) + " hits received, 256 expected");
  if (bench.handovers != 256) fail(std::to_string(bench.handovers) + " hand-overs measured, 256 expected");
  std::printf("  worst hand-over of the 256: %" PRIu64 " samples after completion, limit %u\n", bench.handover_worst,
              dgtz::HANDOVER_LIMIT);
}

// Fast arming: a pulse every 4 samples for 8,000 samples on the channels of a mask, with kf = 1
// and E = 10, so each arms about 2,000 times, faster than its divider serves crossings (one per
// 5.5 samples) and than its merge queue can hold. Every hit arrives in order or is refused, and
// every hit the merge takes is held to the hand-over limit. Returns the hits refused.
uint64_t run_fast_arming(Bench& bench, unsigned fast_mask, uint64_t seed) {
  constexpr uint64_t PULSES = 2000;
  const Shaping fast = {4, 2, 1, 1, 128, 200, 10, 8, 128, 8, 8.0, 4.0, false, true};
  std::mt19937_64 random(seed);
  uint64_t t0 = setup_all(bench, [&](unsigned c, Shaping& s) {
    if (fast_mask >> c & 1) s = fast;
  });
  bench.reference.allow_gaps = true;
  uint64_t first = t0 + 100;
  for (unsigned c = 0; c < CHANNELS; ++c)
    if (fast_mask >> c & 1)
      for (uint64_t k = 0; k < PULSES; ++k) bench.channels[c].pulses.emplace(first + 4 * k, Pulse{600.0, 0.0, 8.0});
  add_poisson(bench, first, first + 4 * PULSES, 30000.0 * 25e-9, random, ~fast_mask & 0xFFFF);
  bench.run_to_index(first + 4 * PULSES + 100);
  bench.drain(60000);

  // Counters against the list: refusals equal the gaps, and a hit refused at its opening never
  // completes in the role
  uint64_t refused = bench.check_refused();
  for (unsigned c = 0; c < CHANNELS; ++c) {
    uint32_t completed = bench.read(channel_register(c, role_b::PULSE_CH_HITS));
    uint32_t model = bench.reference.completed[c];
    uint32_t gaps = bench.reference.refused(c);
    if (completed > model || completed + gaps < model)
      fail("channel " + std::to_string(c) + " completed " + std::to_string(completed) + " hits, model " +
           std::to_string(model) + " with " + std::to_string(gaps) + " refused");
    if (fast_mask >> c & 1) {
      if (model < PULSES - 100)
        fail("channel " + std::to_string(c) + " armed " + std::to_string(model) + " times for 2,000 pulses");
      if (gaps == 0) fail("channel " + std::to_string(c) + " armed every 4 samples and refused no hit");
    } else if (gaps > 0) {
      fail("channel " + std::to_string(c) + " at 30,000 counts/s refused " + std::to_string(gaps) + " hits");
    }
  }
  uint32_t sent = bench.read(role_b::PULSE_HITS);
  if (sent != bench.reference.received) fail("PULSE_HITS differs from the hits received");
  if (bench.reference.received + bench.reference.skipped != bench.reference.produced)
    fail("hits received and refused do not add up to the model's");
  if (bench.handovers != bench.reference.received || bench.refused_completions != bench.reference.skipped)
    fail(std::to_string(bench.handovers) + " hand-overs measured for " + std::to_string(bench.reference.received) +
         " hits received, " + std::to_string(bench.refused_completions) + " completions skipped for " +
         std::to_string(bench.reference.skipped) + " refused");
  std::printf("  %" PRIu64 " of %" PRIu64 " hits received, %" PRIu64 " refused, %" PRIu64
              " hand-overs measured, worst %" PRIu64 " samples against %u\n",
              bench.reference.received, bench.reference.produced, refused, bench.handovers, bench.handover_worst,
              dgtz::HANDOVER_LIMIT);
  return refused;
}

// Channels 2, 6, 10 and 14 fast, as in the top-level case, the others at 30,000 counts/s
void case_fast_arming(Bench& bench) {
  run_fast_arming(bench, 0x4444, 101);
  bench.report("four channels arming every 4 samples");
}

// All 16 channels fast on the same samples, so that every channel offers to the merge at once
void case_fast_arming_all(Bench& bench) {
  run_fast_arming(bench, 0xFFFF, 103);
  bench.report("16 channels arming every 4 samples");
}

// Gate charges

role_b::Gates gates_of_shaping(const Shaping& s) {
  dgtz::PulseRegisters r;
  role_b::apply_register(r, role_b::PULSE_GATE, gate_word(s));
  return role_b::gates_of(r);
}

// u of a channel whose input restorer is off: the corrected sample, inverted for negative pulses
int32_t plain_restored(const Bench& bench, unsigned c, uint64_t n) {
  int32_t y = bench.channels[c].value(n, c);
  return bench.channels[c].negative ? dgtz::sat16(-int64_t(y)) : y;
}

// Sum of u over a gate from the bench's own waveform, zero before the channel's start
int64_t plain_sum(const Bench& bench, unsigned c, uint64_t start, int64_t first, unsigned length) {
  int64_t sum = 0;
  for (int64_t n = first; n < first + int64_t(length); ++n)
    if (n >= int64_t(start)) sum += plain_restored(bench, c, uint64_t(n));
  return sum;
}

// Both charges of every received hit of the masked channels that a fault did not close, worked
// out from the waveform with the gates the channel started with. Returns the hits checked.
uint64_t check_plain_charges(Bench& bench, unsigned mask, uint64_t start, const std::array<Shaping, CHANNELS>& settings,
                             uint64_t from = 0, uint64_t until = UINT64_MAX) {
  uint64_t checked = 0;
  for (const dgtz::Hit& hit : bench.reference.log) {
    unsigned c = hit.channel & 15;
    if (!(mask >> c & 1) || (hit.flags & dgtz::FLAG_TRUNCATED)) continue;
    if (hit.crossing_index < from || hit.crossing_index >= until) continue;
    role_b::Gates g = gates_of_shaping(settings[c]);
    int64_t first = int64_t(hit.crossing_index) - int64_t(g.pre);
    int32_t short_charge = role_b::shifted_charge(plain_sum(bench, c, start, first, g.short_length), g.shift);
    int32_t long_charge = role_b::shifted_charge(plain_sum(bench, c, start, first, g.long_length), g.shift);
    if (role_b::charge(hit.short_gate) != short_charge || role_b::charge(hit.long_gate) != long_charge)
      fail("channel " + std::to_string(c) + " hit with time sample " + std::to_string(hit.crossing_index) +
           ": charges " + std::to_string(role_b::charge(hit.short_gate)) + " and " +
           std::to_string(role_b::charge(hit.long_gate)) + ", the input over the gates gives " +
           std::to_string(short_charge) + " and " + std::to_string(long_charge));
    ++checked;
  }
  return checked;
}

Shaping short_shaping() { return {16, 4, 2, 2, 128, 400, 20, 5, 64, 5, 60.0, 4.0, false, true}; }

// Every received hit of one channel, in order
std::vector<dgtz::Hit> hits_of(const Bench& bench, unsigned c) {
  std::vector<dgtz::Hit> list;
  for (const dgtz::Hit& hit : bench.reference.log)
    if ((hit.channel & 15) == c) list.push_back(hit);
  return list;
}

// Gates at their limits and fields that act as other values, on both polarities, with the input
// restorer off on even channels (u is then the bench's own sample) and on for odd ones. After a
// first run fills every delay line, a processing reset restarts all channels at one sample, and
// pulses arm from that sample on, so that pre-gates reach before the start.
void case_gate_extremes(Bench& bench) {
  static const unsigned gates[8][4] = {{0, 1, 1, 0},    {31, 1, 1, 0},  {0, 63, 255, 3}, {31, 63, 255, 3},
                                       {0, 0, 0, 0},    {17, 40, 10, 1}, {31, 63, 0, 7},  {5, 1, 255, 4}};
  bench.reference.keep_log = true;
  bench.reset();
  std::array<Shaping, CHANNELS> settings;
  for (unsigned c = 0; c < CHANNELS; ++c) {
    Shaping s = {24, 8, 3, 2, 128, 400, 28 + 7 * c, 5, 80, 5, 120.0, 6.0, c % 4 >= 2, c % 2 == 1};
    s.pre_gate = gates[c % 8][0];
    s.short_gate = gates[c % 8][1];
    s.long_gate = gates[c % 8][2];
    s.charge_shift = (gates[c % 8][3] + c / 8) & 7;
    settings[c] = s;
    bench.channels[c].baseline = s.restorer ? int(c * 37) - 300 : 0;
    bench.channels[c].noise = 2;
    configure(bench, c, s);
  }
  uint64_t quiet_until = bench.index() + 1300;
  for (auto& channel : bench.channels) channel.noise_from = quiet_until;
  std::mt19937_64 random(111);
  add_poisson(bench, quiet_until, quiet_until + 6000, 40000.0 * 25e-9, random);
  bench.run_to_index(quiet_until + 6100);

  // Restart with the lines full: pulses from the first sample of the new run on
  bench.reset();
  uint64_t start = bench.index();
  for (unsigned c = 0; c < CHANNELS; ++c) {
    auto& channel = bench.channels[c];
    if (c == 0 || c == 5) channel.exact[start] = 2500;
    for (unsigned k = 0; k < 4; ++k)
      channel.pulses.emplace(start + 1 + (5 * c + 9 * k) % 33, Pulse{2500.0 + 300.0 * k, 1.0, 120.0});
    channel.pulses.emplace(start + 400 + 13 * c, Pulse{3000.0, 1.0, 120.0});
    channel.pulses.emplace(start + 430 + 13 * c, Pulse{2000.0, 1.0, 120.0});
  }
  add_poisson(bench, start + 1000, start + 7000, 40000.0 * 25e-9, random);
  bench.run_to_index(start + 7000);
  bench.drain();
  bench.check_registers();
  bench.report("gate extremes");

  // Restorer off: every charge from the input itself; pre-gates reaching before the new start
  unsigned before_start = 0;
  for (const dgtz::Hit& hit : bench.reference.log)
    if (hit.crossing_index >= start && int64_t(hit.crossing_index) - int64_t(gates_of_shaping(settings[hit.channel & 15]).pre) < int64_t(start))
      ++before_start;
  uint64_t first_run = check_plain_charges(bench, 0x5555, 0, settings, 0, start);
  uint64_t second_run = check_plain_charges(bench, 0x5555, start, settings, start);
  std::printf("  %" PRIu64 " and %" PRIu64 " hits of the first and second run checked against the input, %u with gates "
              "opening before the start\n", first_run, second_run, before_start);
  if (before_start < 8) fail(std::to_string(before_start) + " hits with a gate reaching before the start, 8 expected");
  if (first_run < 20 || second_run < 60) fail("too few hits checked against the input");
}

// Review row C2: long gates ending after the energy sample, k = 40, l = 60, E = 50, Ll = 160 on
// channels 0 to 7 and k = 160, l = 200, E = 180, Ll = 255 on channels 8 to 15, 4 units per code
// on a 50 us decay. Isolated pulses of 1,000 to 4,000 codes must give energies within one unit
// of four times their step, and a second pulse inside a long gate marks both hits.
void case_long_gate_energy(Bench& bench) {
  constexpr double DECAY = 2000.0;
  constexpr double RISE = 1.0;
  bench.reference.keep_log = true;
  bench.reset();
  for (unsigned c = 0; c < CHANNELS; ++c) {
    bool fast = c < 8;
    Shaping s = fast ? Shaping{40, 20, 4, 2, 128, 600, 50, 8, 100, 8, DECAY, 4.0, c % 2 == 1, true}
                     : Shaping{160, 40, 8, 4, 128, 1024, 180, 8, 100, 8, DECAY, 4.0, c % 2 == 1, true};
    s.pre_gate = 2 + c % 5;
    s.short_gate = 8 + c;
    s.long_gate = fast ? 160 : 255;
    s.charge_shift = fast ? 2 : 3;
    bench.channels[c].baseline = int(c * 50) - 400;
    bench.channels[c].noise = 0;
    configure(bench, c, s);
  }

  // The step reaches A once the 50 us decay is corrected: the one-sample rise leaves a fraction
  // (1 - alpha) / (1 - beta) of its amplitude behind
  double alpha = std::exp(-1.0 / DECAY), beta = std::exp(-1.0 / RISE);
  double scale = 1.0 / (1.0 - (1.0 - alpha) / (1.0 - beta));
  const double heights[3] = {1000.0, 2500.0, 4000.0};
  uint64_t first = bench.index() + 1500;
  std::array<std::vector<std::pair<uint64_t, double>>, CHANNELS> isolated;
  for (unsigned c = 0; c < CHANNELS; ++c) {
    for (unsigned k = 0; k < 3; ++k) {
      uint64_t at = first + 3000 * k + 7 * c;
      bench.channels[c].pulses.emplace(at, Pulse{heights[k] * scale, RISE, DECAY});
      isolated[c].push_back({at, heights[k]});
    }
    uint64_t pair = first + 9000 + 7 * c;
    unsigned energy_delay = c < 8 ? 50 : 180;
    bench.channels[c].pulses.emplace(pair, Pulse{3000.0 * scale, RISE, DECAY});
    bench.channels[c].pulses.emplace(pair + energy_delay + 20, Pulse{1500.0 * scale, RISE, DECAY});
  }
  bench.run_to_index(first + 10500);
  bench.drain();
  bench.check_registers();
  bench.report("long gates after the energy sample");

  double worst = 0.0;
  for (unsigned c = 0; c < CHANNELS; ++c) {
    std::vector<dgtz::Hit> list = hits_of(bench, c);
    if (list.size() != 5) fail("channel " + std::to_string(c) + ": " + std::to_string(list.size()) + " hits, 5 expected");
    for (unsigned k = 0; k < 3; ++k) {
      const dgtz::Hit& hit = list[k];
      double expected = 4.0 * isolated[c][k].second;
      worst = std::max(worst, std::fabs(hit.energy - expected));
      if (std::fabs(hit.energy - expected) > 1.0 || (hit.flags & dgtz::FLAG_PILEUP))
        fail("channel " + std::to_string(c) + " pulse of " + std::to_string(int(isolated[c][k].second)) +
             " codes: energy " + std::to_string(hit.energy) + ", flags " + std::to_string(hit.flags) + ", " +
             std::to_string(int(expected)) + " within one unit expected");
    }
    if (!(list[3].flags & dgtz::FLAG_PILEUP) || !(list[4].flags & dgtz::FLAG_PILEUP))
      fail("channel " + std::to_string(c) + ": a pulse inside the first's long gate did not mark both hits");
  }
  std::printf("  isolated energies within %.0f unit of four per code of step\n", worst);
  if (bench.reference.spec.gate_hits < 5 * CHANNELS)
    fail(std::to_string(bench.reference.spec.gate_hits) + " hits completed at their long gate's close, 80 expected");
}

// Review row C3: hold H = 32 with a long gate of 200 samples and 4,000-count pulses of 1 us
// decay on flat baselines. The input baseline must not move from the arming sample through the
// last gate sample, so the long charge is the pulse's own sum over the gate.
void case_held_baseline(Bench& bench) {
  bench.reference.keep_log = true;
  bench.reference.spec.keep_held = true;
  bench.reset();
  std::array<Shaping, CHANNELS> settings;
  std::array<int, CHANNELS> level{};
  for (unsigned c = 0; c < CHANNELS; ++c) {
    Shaping s = {40, 10, 4, 2, 128, 800, 48, 4 + c % 4, 32, 6, 40.0, 4.0, c % 3 == 1, true};
    s.pre_gate = c % 6;
    s.short_gate = 10;
    s.long_gate = 200;
    s.charge_shift = c % 2;
    settings[c] = s;
    level[c] = int(c * 90) - 700;
    bench.channels[c].baseline = level[c];
    bench.channels[c].noise = 0;
    configure(bench, c, s);
  }
  uint64_t first = bench.index() + 1500;
  for (unsigned c = 0; c < CHANNELS; ++c)
    for (unsigned k = 0; k < 3; ++k) bench.channels[c].pulses.emplace(first + 2500 * k + 11 * c, Pulse{4000.0, 1.5, 40.0});
  bench.run_to_index(first + 7600);
  bench.drain();
  bench.check_registers();
  bench.report("short hold, long gate");

  unsigned checked = 0;
  for (const dgtz::Hit& hit : bench.reference.log) {
    unsigned c = hit.channel & 15;
    role_b::Gates g = gates_of_shaping(settings[c]);
    int64_t gate = int64_t(hit.crossing_index) - int64_t(g.pre);

    // The model's input baseline over the hold, as recorded when the hit completed
    const role_b::SpecCheck::Held* held = nullptr;
    for (const auto& range : bench.reference.spec.held)
      if (range.channel == c && range.arm == hit.arm_index) held = &range;
    int32_t level_in = settings[c].negative ? -level[c] : level[c];
    if (!held || held->last != gate + int64_t(g.long_length) - 1 || held->low != level_in || held->high != level_in)
      fail("channel " + std::to_string(c) + ": input baseline from " + std::to_string(held ? held->low : 0) + " to " +
           std::to_string(held ? held->high : 0) + " between the arming sample and the long gate's end, " +
           std::to_string(level_in) + " expected throughout");

    // The pulse alone, over the gate
    int64_t integral = 0;
    for (int64_t n = gate; n < gate + int64_t(g.long_length); ++n)
      integral += (settings[c].negative ? -1 : 1) * (bench.channels[c].value(uint64_t(n), c) - level[c]);
    if (role_b::charge(hit.long_gate) != role_b::shifted_charge(integral, g.shift))
      fail("channel " + std::to_string(c) + ": long charge " + std::to_string(role_b::charge(hit.long_gate)) +
           ", the pulse sums to " + std::to_string(integral) + " over the gate");
    if (integral < 0.9 * 4000.0 * 38.5) fail("gate holds only " + std::to_string(integral) + " of the pulse");
    ++checked;
  }
  if (checked != 3 * CHANNELS) fail(std::to_string(checked) + " hits, 48 expected");
}

// Review row C4: one shape at 10,000 and 1,000 counts on the two channels of each pair at the
// same sample. The smaller arms two samples later, but both gates open from the same time
// sample, so the short-to-long ratios agree within what one sample of gate position changes.
void case_amplitude_ratio(Bench& bench) {
  constexpr double RISE = 2.0, DECAY = 30.0;
  bench.reference.keep_log = true;
  bench.reset();
  std::array<Shaping, CHANNELS> settings;
  for (unsigned c = 0; c < CHANNELS; ++c) {
    Shaping s = {24, 8, 4, 1, 128, 1000, 30, 5, 64, 5, DECAY, 4.0, false, true};
    bool wide = c >= 8;
    s.pre_gate = wide ? 3 : 2;
    s.short_gate = wide ? 8 : 6;
    s.long_gate = wide ? 80 : 60;
    s.charge_shift = wide ? 1 : 0;
    settings[c] = s;
    bench.channels[c].baseline = 200 - int(c * 25);
    bench.channels[c].noise = 0;
    configure(bench, c, s);
  }
  uint64_t first = bench.index() + 1500;
  for (unsigned c = 0; c < CHANNELS; ++c)
    for (unsigned k = 0; k < 3; ++k)
      bench.channels[c].pulses.emplace(first + 1500 * k + 5 * (c / 2), Pulse{c % 2 ? 1000.0 : 10000.0, RISE, DECAY});
  bench.run_to_index(first + 4800);
  bench.drain();
  bench.check_registers();
  bench.report("two amplitudes ten times apart");

  double largest = 0.0;
  for (unsigned pair = 0; pair < CHANNELS / 2; ++pair) {
    std::vector<dgtz::Hit> large = hits_of(bench, 2 * pair), small = hits_of(bench, 2 * pair + 1);
    if (large.size() != 3 || small.size() != 3) fail("pair " + std::to_string(pair) + ": not three hits on each channel");
    role_b::Gates g = gates_of_shaping(settings[2 * pair]);
    for (unsigned k = 0; k < 3; ++k) {
      if (large[k].time != small[k].time || small[k].arm_index < large[k].arm_index + 2)
        fail("pair " + std::to_string(pair) + ": time samples " + std::to_string(large[k].crossing_index) + " and " +
             std::to_string(small[k].crossing_index) + ", arming " + std::to_string(large[k].arm_index) + " and " +
             std::to_string(small[k].arm_index));

      // One sample of gate position on the ideal shape
      uint64_t pulse = first + 1500 * k + 5 * pair;
      auto ratio_at = [&](int64_t gate) {
        double short_sum = 0.0, long_sum = 0.0;
        for (int64_t n = gate; n < gate + int64_t(g.long_length); ++n) {
          double t = double(n - int64_t(pulse));
          double v = t < 0 ? 0.0 : std::exp(-t / DECAY) - std::exp(-t / RISE);
          if (n < gate + int64_t(g.short_length)) short_sum += v;
          long_sum += v;
        }
        return short_sum / long_sum;
      };
      int64_t gate = int64_t(large[k].crossing_index) - int64_t(g.pre);
      double one_sample = std::max(std::fabs(ratio_at(gate + 1) - ratio_at(gate)), std::fabs(ratio_at(gate - 1) - ratio_at(gate)));
      double ratio_large = double(role_b::charge(large[k].short_gate)) / role_b::charge(large[k].long_gate);
      double ratio_small = double(role_b::charge(small[k].short_gate)) / role_b::charge(small[k].long_gate);
      largest = std::max(largest, std::fabs(ratio_large - ratio_small));
      if (std::fabs(ratio_large - ratio_small) > one_sample)
        fail("pair " + std::to_string(pair) + ": ratios " + std::to_string(ratio_large) + " and " +
             std::to_string(ratio_small) + ", one sample of gate position moves it by " + std::to_string(one_sample));
      if (std::fabs(ratio_at(gate + 2) - ratio_at(gate)) <= one_sample)
        fail("pair " + std::to_string(pair) + ": gates two samples apart do not tell the ratios apart");
    }
  }
  std::printf("  ratios of the two amplitudes within %.5f\n", largest);
}

// Review row C5: E = 6, k = 4, l = 8, kf = 2, D = 1 and P = 20 (P = 0 on channels 12 to 15), one
// step per channel arming at a chosen distance from restart_index. A step arms at its first
// sample and times at the next, so the span starts at min(a - 5, a + 1 - P).
void case_gate_clock_loss(Bench& bench) {
  static const int after[CHANNELS] = {-2, 4, 5, 9, 10, 11, 17, 18, 19, 20, 25, 40, 4, 5, 10, 12};
  bench.reference.keep_log = true;
  bench.reset();
  for (unsigned c = 0; c < CHANNELS; ++c) {
    Shaping s = {4, 4, 2, 1, 128, 500, 6, 4, 64, 4, 100.0, 4.0, false, false};
    s.pre_gate = c < 12 ? 20 : 0;
    s.short_gate = 4;
    s.long_gate = 8;
    s.charge_shift = 0;
    bench.channels[c].baseline = 0;
    bench.channels[c].noise = 0;
    configure(bench, c, s);
  }
  bench.run(200);
  bench.reset();
  uint64_t start = bench.index();
  bench.restart_index = start + 300;
  for (unsigned c = 0; c < CHANNELS; ++c)
    for (unsigned j = 0; j < 6; ++j) bench.channels[c].exact[uint64_t(int64_t(bench.restart_index) + after[c]) + j] = 2000;
  bench.run_to_index(start + 600);
  bench.drain();
  bench.check_registers();
  bench.report("pre-gate against restart_index");

  for (unsigned c = 0; c < CHANNELS; ++c) {
    std::vector<dgtz::Hit> list = hits_of(bench, c);
    if (list.size() != 1) fail("channel " + std::to_string(c) + ": " + std::to_string(list.size()) + " hits, 1 expected");
    int64_t arm = int64_t(bench.restart_index) + after[c];
    int64_t time_sample = int64_t(bench.epoch_start() + list[0].time);
    int64_t pre = c < 12 ? 20 : 0;
    bool flagged = std::min(arm - 5, time_sample - pre) < int64_t(bench.restart_index);
    if (time_sample != arm + 1 || bool(list[0].flags & dgtz::FLAG_CLOCK_LOSS) != flagged)
      fail("channel " + std::to_string(c) + ", arming " + std::to_string(after[c]) + " after restart_index: time sample " +
           std::to_string(time_sample - int64_t(bench.restart_index)) + " after it, flags " + std::to_string(list[0].flags) +
           (flagged ? ", FLAG_CLOCK_LOSS expected" : ", no FLAG_CLOCK_LOSS expected"));
  }
  if (!(hits_of(bench, 4)[0].flags & dgtz::FLAG_CLOCK_LOSS) || (hits_of(bench, 14)[0].flags & dgtz::FLAG_CLOCK_LOSS))
    fail("the arming ten samples after restart_index is not flagged with P = 20, or flagged with P = 0");
}

// Pile-up with overlapping gates. Staircase steps of 300 then 500 with kf = 1, D = 1 and
// alpha = 128 arm on the second sample and time on the first (t = a - 1). Each channel runs
// groups of armings at set spacings, and the marks follow from the section's three rules:
// a later arming while a hit waits, an earlier arming in the energy span, and an earlier
// arming at or after t - Ll + 1 even when that hit has completed.
void case_gate_pileup(Bench& bench) {
  struct Plan {
    unsigned rise, flat, energy_delay, long_gate;
    std::vector<std::vector<unsigned>> groups;  // spacings from the first arming
  };
  static const Plan plans[4] = {
      {4, 2, 10, 20, {{15}, {19}, {20}, {21}, {5, 10}}},
      {4, 2, 10, 60, {{55}, {59}, {60}, {61}, {30, 59}}},
      {20, 10, 25, 5, {{5}, {6}, {24}, {25}, {26}}},
      {4, 2, 10, 100, {{30, 60}, {99}, {100}, {50, 100, 150}, {101}}},
  };
  bench.reference.keep_log = true;
  bench.reset();
  std::array<Shaping, CHANNELS> settings;
  for (unsigned c = 0; c < CHANNELS; ++c) {
    const Plan& plan = plans[c / 4];
    Shaping s = {plan.rise, plan.flat, 1, 1, 128, 400, plan.energy_delay, 5, 64, 5, 100.0, 4.0, c % 2 == 1, false};
    s.pre_gate = 2 + c % 4;
    s.short_gate = 5;
    s.long_gate = plan.long_gate;
    s.charge_shift = c % 3;
    settings[c] = s;
    bench.channels[c].baseline = 0;
    bench.channels[c].noise = 0;
    configure(bench, c, s);
  }

  // Expected marks, by arming sample
  std::array<std::map<uint64_t, bool>, CHANNELS> expected;
  uint64_t at = bench.index() + 1500;
  uint64_t end = at;
  for (unsigned c = 0; c < CHANNELS; ++c) {
    const Plan& plan = plans[c / 4];
    uint64_t group_at = at + 3 * c;
    for (const auto& spacings : plan.groups) {
      std::vector<uint64_t> arms = {group_at};
      for (unsigned spacing : spacings) arms.push_back(group_at + spacing);
      int level = 0;
      for (uint64_t arm : arms) {
        for (uint64_t n = arm - 1; n < arm - 1 + 250; ++n) {
          int step = n == arm - 1 ? 300 : 800;
          int value = bench.channels[c].exact[n];
          bench.channels[c].exact[n] = std::max(value, level + step);
        }
        level += 800;
      }
      uint64_t k_l = plan.rise + std::min(plan.rise + plan.flat, 1023u);
      for (size_t i = 0; i < arms.size(); ++i) {
        int64_t a = int64_t(arms[i]), t = a - 1;
        int64_t completion = std::max<int64_t>(a + plan.energy_delay, t + plan.long_gate);
        bool marked = i + 1 < arms.size() && int64_t(arms[i + 1]) <= completion;
        if (i > 0) {
          int64_t before = int64_t(arms[i - 1]);
          marked = marked || before >= a + int64_t(plan.energy_delay) - int64_t(k_l) + 1 ||
                   before >= t - int64_t(plan.long_gate) + 1;
        }
        expected[c][arms[i]] = marked;
      }
      group_at = arms.back() + 600;
    }
    end = std::max(end, group_at);
  }
  bench.run_to_index(end + 200);
  bench.drain();
  bench.check_registers();
  bench.report("pile-up with overlapping gates");

  unsigned marked = 0;
  for (unsigned c = 0; c < CHANNELS; ++c) {
    std::vector<dgtz::Hit> list = hits_of(bench, c);
    if (list.size() != expected[c].size())
      fail("channel " + std::to_string(c) + ": " + std::to_string(list.size()) + " hits, " +
           std::to_string(expected[c].size()) + " armings planned");
    auto plan = expected[c].begin();
    for (const dgtz::Hit& hit : list) {
      uint64_t time_sample = bench.epoch_start() + hit.time;
      if (time_sample + 1 != plan->first || bool(hit.flags & dgtz::FLAG_PILEUP) != plan->second)
        fail("channel " + std::to_string(c) + ": hit with time sample " + std::to_string(time_sample) + ", flags " +
             std::to_string(hit.flags) + ", planned arming " + std::to_string(plan->first) +
             (plan->second ? " marked" : " unmarked"));
      marked += plan->second;
      ++plan;
    }
  }
  uint64_t checked = check_plain_charges(bench, 0xFFFF, 0, settings);
  std::printf("  %u of %" PRIu64 " hits marked as planned, charges of overlapping gates checked against the input\n",
              marked, checked);
  if (checked != 180) fail(std::to_string(checked) + " hits checked against the input, 180 planned");
}

// The limit of 16 waiting hits counts hits until their long gate closes: steps every few samples
// with E = 10 and long gates of 160 to 255 samples. Armings while 16 hits wait open none.
void case_waiting_16(Bench& bench) {
  static const unsigned spacing[4] = {8, 12, 6, 10};
  static const unsigned long_gate[4] = {255, 200, 160, 180};
  bench.reference.keep_log = true;
  bench.reset();
  // The arming that reopens a channel comes 3, 9 or 10 samples after its first long gate closes,
  // when that completed hit may still hold its slot, so the role may refuse it (Hits and
  // hand-over). Gaps are allowed, and each refusal must be counted.
  bench.reference.allow_gaps = true;
  std::array<Shaping, CHANNELS> settings;
  for (unsigned c = 0; c < CHANNELS; ++c) {
    Shaping s = {4, 2, 2, 2, 128, 500, 10, 5, 64, 5, 100.0, 4.0, false, false};
    s.pre_gate = c % 5;
    s.short_gate = 8;
    s.long_gate = long_gate[c % 4];
    s.charge_shift = 4;
    settings[c] = s;
    bench.channels[c].baseline = 0;
    bench.channels[c].noise = 0;
    configure(bench, c, s);
  }
  uint64_t first = bench.index() + 1500;
  std::array<unsigned, CHANNELS> opened{};
  for (unsigned c = 0; c < CHANNELS; ++c) {
    unsigned steps = 17 + c % 4;
    std::vector<std::pair<uint64_t, uint64_t>> waiting;
    for (unsigned k = 0; k < steps; ++k) {
      uint64_t arm = first + 2 * c + spacing[c % 4] * k;
      for (uint64_t n = arm; n < first + 2000; ++n) bench.channels[c].exact[n] += 1000;
      unsigned count = 0;
      for (auto& [a, completion] : waiting) count += completion >= arm;
      if (count < 16) {
        waiting.push_back({arm, arm + 1 + long_gate[c % 4]});
        ++opened[c];
      }
    }
    // One more arming after every gate has closed
    for (uint64_t n = first + 1500; n < first + 2000; ++n) bench.channels[c].exact[n] += 1000;
    ++opened[c];
  }
  bench.run_to_index(first + 2300);
  bench.drain();
  for (unsigned c = 0; c < CHANNELS; ++c)
    if (bench.reference.refused(c) > 1)
      fail("channel " + std::to_string(c) + ": " + std::to_string(bench.reference.refused(c)) +
           " hits refused, only the reopening arming may be");
  bench.check_refused();
  uint32_t sent = bench.read(role_b::PULSE_HITS);
  if (sent != bench.reference.received) fail("PULSE_HITS differs from the hits received");
  bench.report("16 waiting hits");

  for (unsigned c = 0; c < CHANNELS; ++c) {
    std::vector<dgtz::Hit> list = hits_of(bench, c);
    unsigned marked = 0;
    for (const dgtz::Hit& hit : list) marked += (hit.flags & dgtz::FLAG_PILEUP) != 0;
    // A refused hit is the reopening one, which arms while others wait and is marked
    unsigned refused = unsigned(bench.reference.refused(c));
    if (list.size() + refused != opened[c] || marked + refused != opened[c] - 1)
      fail("channel " + std::to_string(c) + ": " + std::to_string(list.size()) + " hits received, " +
           std::to_string(refused) + " refused and " + std::to_string(marked) + " marked, " +
           std::to_string(opened[c]) + " opened and " + std::to_string(opened[c] - 1) + " marked expected");
  }
  check_plain_charges(bench, 0xFFFF, 0, settings);
  if (bench.reference.spec.sixteen_waiting < CHANNELS)
    fail("only " + std::to_string(bench.reference.spec.sixteen_waiting) + " armings found 16 hits waiting");
}

// Charges at both ends of the field for shifts 0, 1, 3, 4 and 7. Each channel holds a level from
// its start and gets a two-sample bump of 200 that arms and times at its second sample. With P = 1
// the gates open at the bump, and one sample of the long gate takes the remainder, so that the
// long sum is exactly the row's. The levels run the 24-bit sum of u past 2^23 before the bump.
void case_charge_saturation(Bench& bench) {
  struct Row {
    int64_t target;
    unsigned shift;
    int32_t expected;
  };
  static const Row rows[CHANNELS] = {
      {524287, 0, 524287},    {524288, 0, 524287},    {-524288, 0, -524288},   {-524289, 0, -524288},
      {1048575, 1, 524287},   {1048576, 1, 524287},   {-1048576, 1, -524288},  {-1048577, 1, -524288},
      {-1048575, 1, -524288}, {4194303, 3, 524287},   {4194304, 3, 524287},    {-4194304, 3, -524288},
      {-4194305, 3, -524288}, {8305085, 4, 519067},   {-8355440, 4, -522215},  {-8355440, 7, -65277},
  };
  constexpr int BUMP = 200;
  constexpr unsigned LONG = 255;
  bench.reference.keep_log = true;
  bench.reset();
  std::array<Shaping, CHANNELS> settings;
  std::array<uint64_t, CHANNELS> bump{};
  for (unsigned c = 0; c < CHANNELS; ++c) {
    Shaping s = {4, 2, 2, 2, 128, BUMP, 10, 5, 64, 5, 100.0, 4.0, c == 13, false};
    s.pre_gate = 1;
    s.short_gate = 63;
    s.long_gate = LONG;
    s.charge_shift = rows[c].shift;
    settings[c] = s;
    bench.channels[c].noise = 0;
    bench.channels[c].baseline = 0;
    configure(bench, c, s);
  }
  bench.run(200);
  bench.reset();
  uint64_t start = bench.index();
  for (unsigned c = 0; c < CHANNELS; ++c) {
    int64_t rest = rows[c].target - 2 * BUMP;
    int level = int(std::llround(double(rest) / LONG));
    int adjust = int(rest - int64_t(level) * LONG);
    if (std::abs(adjust) >= BUMP || level + BUMP > 32767 || level < -32768) fail("row " + std::to_string(c) + " cannot be built");
    // The bench inverts the pulses of a negative channel but not its baseline
    bench.channels[c].baseline = bench.channels[c].negative ? -level : level;
    bump[c] = start + 2000 + 5 * c;
    bench.channels[c].exact[bump[c]] = BUMP;
    bench.channels[c].exact[bump[c] + 1] = BUMP;
    bench.channels[c].exact[bump[c] + LONG - 1] = adjust;
  }
  bench.run_to_index(start + 2600);
  bench.drain();
  bench.check_registers();
  bench.report("charge saturation");

  for (unsigned c = 0; c < CHANNELS; ++c) {
    const dgtz::Hit* found = nullptr;
    for (const dgtz::Hit& hit : bench.reference.log)
      if ((hit.channel & 15) == c && bench.epoch_start() + hit.time == bump[c] + 1) found = &hit;
    if (!found) fail("channel " + std::to_string(c) + ": no hit from the bump");
    if (plain_sum(bench, c, start, int64_t(bump[c]), LONG) != rows[c].target || role_b::charge(found->long_gate) != rows[c].expected)
      fail("channel " + std::to_string(c) + ": long charge " + std::to_string(role_b::charge(found->long_gate)) +
           " for a sum of " + std::to_string(plain_sum(bench, c, start, int64_t(bump[c]), LONG)) + " at shift " +
           std::to_string(rows[c].shift) + ", " + std::to_string(rows[c].expected) + " expected");
  }
  uint64_t checked = check_plain_charges(bench, 0xFFFF, start, settings);
  unsigned wrapped = 0;
  for (unsigned c = 0; c < CHANNELS; ++c) wrapped += bench.reference.spec.wraps[c] > 0;
  std::printf("  every row's charge as expected, %" PRIu64 " hits checked against the input, %u channels past 2^23\n",
              checked, wrapped);
  if (wrapped < 8) fail("only " + std::to_string(wrapped) + " channels ran the 24-bit sum past 2^23");
}

// The difference e - eb beyond 18 bits at both ends, on an ADC input at unit gain. With 8 units
// per code on the 50 us setting (shift 21) a code is 9.77 in e, and a baseline near ADC code 1,000
// or 15,383 puts eb near -7,024 or +7,023. A pulse of 13,800 codes saturates the difference with
// e still inside its range, and one of 15,000 codes saturates e too. Channels 4 to 7 fall that far
// on the sample after a spike of 1,000 codes, which arms them. Their restorers are on, because
// with it off a z that starts far above zero arms the channel on its first sample, and they hold
// the input baseline for 4,000 samples, because a restorer that follows the undershoot's tail
// raises u fast enough to arm again.
void case_energy_saturation(Bench& bench) {
  struct Plan {
    bool negative, restorer;
    int baseline;
    bool falling;
  };
  static const Plan plans[4] = {
      {false, false, -7192, false},
      {true, true, 7191, false},
      {false, true, 7191, true},
      {true, true, -7192, true},
  };
  constexpr unsigned USED = 8;
  bench.reference.keep_log = true;
  bench.reset();
  for (unsigned c = 0; c < USED; ++c) {
    const Plan& plan = plans[c / 2];
    unsigned hold = plan.falling ? 4000 : 512;
    Shaping s = {160, 40, 4, 2, 128, 512, 180, 8, hold, 8, 2000, 8.0, plan.negative, plan.restorer};
    bench.channels[c].baseline = plan.baseline;
    bench.channels[c].noise = 3;
    configure(bench, c, s);
  }
  uint64_t quiet_until = bench.index() + 1300;
  std::array<uint64_t, USED> pulse_at{};
  for (unsigned c = 0; c < USED; ++c) {
    double height = c % 2 ? 15000.0 : 13800.0;
    Channel& channel = bench.channels[c];
    channel.noise_from = quiet_until;
    pulse_at[c] = quiet_until + 500 + 20 * c;
    if (plans[c / 2].falling) {
      channel.pulses.emplace(pulse_at[c], Pulse{1000.0, 0.0, 2000.0});
      channel.pulses.emplace(pulse_at[c] + 1, Pulse{-(height + 1000.0), 0.0, 2000.0});
    } else {
      channel.pulses.emplace(pulse_at[c], Pulse{height, 0.0, 2000.0});
    }
  }
  bench.run_to_index(quiet_until + 1200);
  bench.drain();
  bench.check_registers();
  bench.report("energy saturation");

  // One clean hit per channel, at the top or the bottom of the energy range
  for (unsigned c = 0; c < USED; ++c) {
    std::vector<const dgtz::Hit*> found;
    for (const dgtz::Hit& hit : bench.reference.log)
      if ((hit.channel & 15) == c) found.push_back(&hit);
    if (found.size() != 1) fail("channel " + std::to_string(c) + ": " + std::to_string(found.size()) + " hits, one expected");
    const dgtz::Hit& hit = *found.front();
    unsigned expected = plans[c / 2].falling ? 0 : 65535;
    if (hit.arm_index != pulse_at[c] || hit.energy != expected ||
        (hit.flags & (dgtz::FLAG_PILEUP | dgtz::FLAG_CLOCK_LOSS | dgtz::FLAG_TRUNCATED)))
      fail("channel " + std::to_string(c) + ": energy " + std::to_string(hit.energy) + " where " +
           std::to_string(expected) + " was expected from an arming at " + std::to_string(pulse_at[c]) + "; " +
           role_b::describe(hit));
  }

  const role_b::SpecCheck& spec = bench.reference.spec;
  std::printf("  e - eb saturated on %" PRIu64 " hits at the top and %" PRIu64 " at the bottom, e inside its range on %" PRIu64
              " and %" PRIu64 "\n",
              spec.saturated_heights[0], spec.saturated_heights[1], spec.saturated_inside[0], spec.saturated_inside[1]);
  for (unsigned end = 0; end < 2; ++end)
    if (spec.saturated_heights[end] != 4 || spec.saturated_inside[end] != 2)
      fail(std::string("e - eb did not saturate as planned at the ") + (end ? "bottom" : "top"));
}

// Gates interrupted: a capture fault while long gates are open past their energy samples, a
// sync-in inside gates, a gate setting written while a gate is open (it acts only at the next
// start) and a processing reset while gates are open, followed by pulses at the new start
void case_gate_interruptions(Bench& bench) {
  bench.reference.keep_log = true;
  bench.reset();
  std::array<Shaping, CHANNELS> settings;
  for (unsigned c = 0; c < CHANNELS; ++c) {
    Shaping s = short_shaping();
    s.restorer = c % 2 == 1;
    s.negative = c % 4 == 3;
    s.pre_gate = 3 + c % 8;
    s.short_gate = 6 + c;
    s.long_gate = 160 + 5 * c;
    s.charge_shift = 1 + c % 3;
    settings[c] = s;
    bench.channels[c].baseline = s.restorer ? 300 : 0;
    bench.channels[c].noise = 0;
    configure(bench, c, s);
  }
  auto pulse = [&bench](unsigned c, uint64_t at, double height) {
    bench.channels[c].pulses.emplace(at, Pulse{height, 1.5, 60.0});
  };

  // Fault: one hit completed before it, one past its energy sample with its long gate open, one
  // before its energy sample
  uint64_t fault = bench.index() + 2000;
  for (unsigned c = 0; c < CHANNELS; ++c) {
    pulse(c, fault - 420 - c, 2500.0);
    pulse(c, fault - 120 - c, 2000.0);
    pulse(c, fault - 8, 1500.0);
  }
  bench.fault_at = fault;
  bench.run_to_index(fault + 300);
  bench.drain();
  unsigned open_gates = 0;
  for (const dgtz::Hit& hit : bench.reference.log) {
    if (!(hit.flags & dgtz::FLAG_TRUNCATED)) continue;
    if (hit.short_gate != 0 || hit.long_gate != 0) fail("a hit closed by the fault has nonzero charges");
    open_gates += hit.arm_index + settings[hit.channel & 15].energy_delay < fault;
  }
  if (open_gates < CHANNELS) fail(std::to_string(open_gates) + " hits closed past their energy sample, 16 expected");
  if (bench.reference.flagged_truncated != 2 * CHANNELS)
    fail(std::to_string(bench.reference.flagged_truncated) + " hits closed by the fault, 32 expected");
  uint64_t before_fault = check_plain_charges(bench, 0x5555, 0, settings);
  bench.fault_at = UINT64_MAX;
  bench.reset();

  // Sync-ins inside the gates of every channel
  uint64_t start = bench.index();
  uint64_t sync_at = start + 1500;
  for (unsigned c = 0; c < CHANNELS; ++c) {
    pulse(c, sync_at - 60 - 3 * c, 2500.0);
    pulse(c, sync_at + 400 - 150 - 3 * c, 2500.0);
  }
  bench.run_to_index(sync_at - 1);
  bench.sync();
  bench.run_to_index(sync_at + 399);
  bench.sync();

  // New gates written while a gate is open on channels 0 to 7. They act from the next start only.
  uint64_t write_at = sync_at + 1500;
  for (unsigned c = 0; c < 8; ++c) pulse(c, write_at - 50, 3000.0);
  bench.run_to_index(write_at);
  std::array<Shaping, CHANNELS> changed = settings;
  for (unsigned c = 0; c < 8; ++c) {
    changed[c].pre_gate = 31 - c;
    changed[c].short_gate = 63 - c;
    changed[c].long_gate = 40 + 20 * c;
    changed[c].charge_shift = c % 8;
    bench.write_channel(c, role_b::PULSE_GATE, gate_word(changed[c]));
  }
  bench.run_to_index(write_at + 1500);
  uint64_t restart = bench.index();
  for (unsigned c = 0; c < 8; ++c) bench.write_channel(c, role_b::PULSE_CONTROL, settings[c].restorer ? 4u : 0u);
  for (unsigned c = 0; c < 8; ++c)
    bench.write_channel(c, role_b::PULSE_CONTROL, 1u | (settings[c].negative ? 2u : 0u) | (settings[c].restorer ? 4u : 0u));
  uint64_t after = bench.index() + 600;
  for (unsigned c = 0; c < 8; ++c) pulse(c, after + 7 * c, 2800.0);

  // A processing reset while gates are open, once the merge has sent the hits before, and pulses
  // from the first samples after it
  uint64_t reset_at = after + 3000;
  for (unsigned c = 0; c < CHANNELS; ++c) pulse(c, reset_at - 100 + c, 2000.0);
  bench.run_to_index(reset_at);
  bench.reset();
  uint64_t second = bench.index();
  for (unsigned c = 0; c < CHANNELS; ++c) pulse(c, second + 2 + c % 6, 2200.0);
  bench.run_to_index(second + 1200);
  bench.drain();
  bench.check_registers();
  bench.report("gates interrupted");

  uint64_t old_gates = check_plain_charges(bench, 0x5555, start, settings, start, restart);
  uint64_t new_gates = check_plain_charges(bench, 0x0055, start, changed, restart, second);
  uint64_t after_reset = check_plain_charges(bench, 0x5555, second, changed, second);
  std::printf("  hits checked against the input: %" PRIu64 " before the fault, %" PRIu64 " around the sync-ins and "
              "the write, %" PRIu64 " with the new gates, %" PRIu64 " after the reset; PULSE_RESET_LOST %u\n",
              before_fault, old_gates, new_gates, after_reset, bench.reset_lost);
  if (old_gates != 20 || new_gates != 4 || after_reset < 8) fail("hits missing from a part of the case");
}

// Energy delays of 0, 1 and 2 samples (E = c % 3), so the energy sample falls on the arming
// sample or just after it and the crossing search is cut short at a + E. Every channel gets four
// isolated pulses and four pairs close enough to pile up, once with the reset gates, once with a
// 255-sample long gate and once with one-sample gates, with which a hit completes at a + E.
// Decays are cut to 200 samples so that no tail reaches the next round's constant start.
void case_energy_delay_small(Bench& bench) {
  static const unsigned gates[3][4] = {{4, 8, 40, 2}, {12, 30, 255, 3}, {0, 1, 1, 0}};
  static const int ramp[6] = {100, 300, 600, 1000, 1500, 2000};
  bench.reference.keep_log = true;
  for (const auto& gate : gates) {
    // Channels 12 to 15 cross within one sample of arming (kf = 1, D = 1), so that E decides
    // whether the search finds the crossing
    std::array<Shaping, CHANNELS> settings;
    uint64_t t0 = setup_all(bench, [&](unsigned c, Shaping& s) {
      s.energy_delay = c % 3;
      s.decay = std::min(s.decay, 200.0);
      if (c >= 12) {
        s.fast = 1;
        s.cfd_delay = 1;
        s.fraction = 150;
        s.threshold = 250;
      }
      s.pre_gate = gate[0];
      s.short_gate = gate[1];
      s.long_gate = gate[2];
      s.charge_shift = gate[3];
      settings[c] = s;
    });
    size_t logged = bench.reference.log.size();

    // Isolated pulses, then pairs from just past the fast filter's reach to beyond the long gate
    std::array<unsigned, CHANNELS> planned{};
    uint64_t end = t0;
    for (unsigned c = 0; c < CHANNELS; ++c) {
      const Shaping& s = settings[c];
      auto& channel = bench.channels[c];
      uint64_t at = t0 + 100 + 11 * c;
      for (unsigned k = 0; k < 4; ++k, at += 1200, ++planned[c])
        channel.pulses.emplace(at, Pulse{1500.0 + 700.0 * k, 1.5, s.decay});
      const unsigned gaps[4] = {2 * s.fast + s.cfd_delay + 2, 3 * s.fast + s.cfd_delay + 6, 30 + s.fast, 70 + s.fast};
      for (unsigned gap : gaps) {
        channel.pulses.emplace(at, Pulse{3000.0, 1.5, s.decay});
        channel.pulses.emplace(at + gap, Pulse{2000.0 + 10.0 * gap, 1.5, s.decay});
        at += 1200;
        planned[c] += 2;
      }

      // A rising slope arms on its third sample, where c[a - 1] < 0 < c[a], so the time sample
      // is a - 1 and even E = 0 finds the crossing
      if (c >= 12) {
        for (unsigned j = 0; j < 30; ++j) channel.exact[at + j] = ramp[std::min(j, 5u)];
        at += 1200;
        ++planned[c];
      }
      end = std::max(end, at);
    }
    bench.run_to_index(end);
    bench.drain();
    bench.check_registers();

    // No entry or offered hit left in any channel, nothing held in the merge
    uint64_t idle_by = bench.index() + dgtz::MERGE_HOLD + 200;
    while (!bench.top->role_idle) {
      bench.step();
      if (bench.index() > idle_by)
        fail("role_idle still low " + std::to_string(dgtz::MERGE_HOLD + 200) + " samples after the drain");
    }

    // Every pulse arms once and its hit arrives, with a pile-up mark on each channel
    std::string label = "gates " + std::to_string(gate[0]) + ", " + std::to_string(gate[1]) + ", " +
                        std::to_string(gate[2]);
    std::array<unsigned, CHANNELS> count{}, marked{};
    unsigned crossings = 0, before_arming = 0, at_energy = 0;
    for (size_t k = logged; k < bench.reference.log.size(); ++k) {
      const dgtz::Hit& hit = bench.reference.log[k];
      unsigned c = hit.channel & 15;
      ++count[c];
      marked[c] += (hit.flags & dgtz::FLAG_PILEUP) != 0;
      crossings += hit.crossing_index != hit.arm_index || hit.fraction != 0;
      before_arming += hit.crossing_index + 1 == hit.arm_index;
      role_b::Gates g = gates_of_shaping(settings[c]);
      at_energy += hit.arm_index + settings[c].energy_delay >= hit.crossing_index + g.long_length;
    }
    unsigned total = 0, total_marked = 0;
    for (unsigned c = 0; c < CHANNELS; ++c) {
      if (count[c] != planned[c] || marked[c] == 0)
        fail(label + ", channel " + std::to_string(c) + " (E = " + std::to_string(settings[c].energy_delay) + "): " +
             std::to_string(count[c]) + " hits received, " + std::to_string(marked[c]) + " marked pile-up, " +
             std::to_string(planned[c]) + " pulses planned");
      total += count[c];
      total_marked += marked[c];
    }
    std::printf("  %s: %u hits, %u marked pile-up, %u with a crossing (%u a sample before arming), %u completed at "
                "a + E\n", label.c_str(), total, total_marked, crossings, before_arming, at_energy);
    if (before_arming < 4) fail(label + ": " + std::to_string(before_arming) + " time samples before arming, 4 planned");

    // A channel left enabled runs on through the next reset with the settings it started with,
    // so every channel is stopped before the next round writes its own. The noise stops as well,
    // because the role and the model start a channel some samples apart and need a constant input.
    for (unsigned c = 0; c < CHANNELS; ++c) bench.write_channel(c, role_b::PULSE_CONTROL, 0);
    for (auto& channel : bench.channels) channel.noise_from = UINT64_MAX;
  }
  bench.report("energy delays of 0 to 2");
  if (bench.reference.received != bench.reference.produced)
    fail(std::to_string(bench.reference.received) + " hits received of the model's " +
         std::to_string(bench.reference.produced));
}

// Pile-up marks at the edges of the rules, on channels of unlike settings. Three shapes fix the
// time sample t against the arming sample a: a step of 800 with kf = 1 times at a, a staircase of
// 300 then 500 times one sample before it, and a step of 1,000 with kf = 2 and D = 2 one sample
// after it. The hits, marks and fault closures of every plan were worked out by hand from the
// rules, with the completion sample c = max(a + E, t + Ll).
void case_pileup_marks(Bench& bench) {
  enum Shape { STEP, STAIR, WIDE };
  struct Plan {
    Shape shape;
    unsigned rise, flat, energy_delay, short_gate, long_gate;
    unsigned spacing;  // between groups, or 0 for one group placed before the fault
    std::vector<std::vector<int>> groups;
    std::vector<int> refused;  // armings of the first group that find 16 hits waiting
    unsigned hits, marked, truncated;
  };
  auto sixteen = [](int first, int apart, const std::vector<int>& more) {
    std::vector<int> arms;
    for (int k = 0; k < 16; ++k) arms.push_back(first + apart * k);
    arms.insert(arms.end(), more.begin(), more.end());
    return arms;
  };
  const Plan plans[CHANNELS] = {
      // Second arming at c - 1, c and c + 1 of the first. a + E sets c on channels 0, 1 and 15,
      // t + Ll on 2, 3, 4 and 14, where the gate rule also marks some of the second hits.
      {STEP, 4, 2, 30, 4, 8, 800, {{0, 29}, {0, 30}, {0, 31}}, {}, 6, 2, 0},
      {STAIR, 6, 3, 45, 4, 8, 800, {{0, 44}, {0, 45}, {0, 46}}, {}, 6, 2, 0},
      {WIDE, 4, 2, 4, 10, 120, 800, {{0, 120}, {0, 121}, {0, 122}}, {}, 6, 2, 0},
      {STAIR, 8, 4, 6, 20, 200, 800, {{0, 198}, {0, 199}, {0, 200}}, {}, 6, 5, 0},
      {STEP, 4, 0, 2, 6, 60, 800, {{0, 59}, {0, 60}, {0, 61}}, {}, 6, 3, 0},

      // Several waiting, then an arming just after the first completes or after two have
      {STEP, 4, 2, 60, 1, 1, 800, {{0, 61, 63, 65, 67, 69}, {0, 4, 8, 12, 66}}, {}, 11, 8, 0},
      {STAIR, 4, 2, 40, 1, 1, 800, {{0, 41, 44, 47, 50}, {0, 3, 6, 9, 12, 45}}, {}, 11, 8, 0},

      // 16 waiting and an arming that opens none, inside their wait or at the first one's c. On
      // channel 9 the refused arming at 290 is the previous arming of the hit at 340, which the
      // energy span rule marks (290 >= 340 + 300 - 400 + 1), while the last opened one at 180 is
      // out of its reach.
      {STEP, 4, 2, 200, 2, 4, 800, {sixteen(0, 4, {64}), {0}}, {64}, 17, 16, 0},
      {STEP, 4, 2, 50, 1, 3, 800, {sixteen(0, 3, {50}), {0}}, {50}, 17, 16, 0},
      {STEP, 150, 100, 300, 4, 8, 800, {sixteen(0, 12, {290, 340}), {0}}, {290}, 18, 17, 0},

      // Closed by the fault: after accepted armings, after a refused one, 16 with no arming after
      // the newest, and one past its energy sample with its long gate open
      {STEP, 4, 2, 400, 4, 8, 0, {{-600, -80, -70, -60, -5}}, {}, 5, 3, 4},
      {STEP, 4, 2, 500, 2, 4, 0, {sixteen(-200, 4, {-100})}, {-100}, 16, 16, 16},
      {STAIR, 4, 2, 500, 1, 2, 0, {sixteen(-100, 3, {})}, {}, 16, 15, 16},
      {WIDE, 4, 2, 10, 10, 200, 0, {{-400, -150}}, {}, 2, 0, 1},

      // Pairs again, with E = 0 and with E = 2,047
      {STEP, 10, 5, 0, 8, 255, 800, {{0, 254}, {0, 255}, {0, 256}}, {}, 6, 3, 0},
      {STEP, 16, 4, 2047, 8, 40, 4300, {{0, 2046}, {0, 2047}, {0, 2048}}, {}, 6, 2, 0},
  };

  bench.reference.keep_log = true;
  bench.reset();
  for (unsigned c = 0; c < CHANNELS; ++c) {
    const Plan& plan = plans[c];
    bool wide = plan.shape == WIDE;
    Shaping s = {plan.rise, plan.flat, wide ? 2u : 1u, wide ? 2u : 1u, 128, wide ? 500u : 400u, plan.energy_delay,
                 5, 64, 5, 2000.0, 4.0, c % 2 == 1, false};
    s.pre_gate = 3 * c % 8;
    s.short_gate = plan.short_gate;
    s.long_gate = plan.long_gate;
    s.charge_shift = c % 4;
    bench.channels[c].baseline = 0;
    bench.channels[c].noise = 0;
    configure(bench, c, s);
  }

  // Pulses held to the end of their group, and the armings that open a hit
  uint64_t first = bench.index() + 1500;
  uint64_t fault = first + 13500;
  std::array<std::vector<uint64_t>, CHANNELS> opened;
  for (unsigned c = 0; c < CHANNELS; ++c) {
    const Plan& plan = plans[c];
    auto& exact = bench.channels[c].exact;
    for (size_t g = 0; g < plan.groups.size(); ++g) {
      uint64_t origin = plan.spacing ? first + plan.spacing * g + 5 * c : fault;
      uint64_t end = plan.spacing ? origin + plan.spacing - 100 : fault + 200;
      for (int offset : plan.groups[g]) {
        uint64_t at = uint64_t(int64_t(origin) + offset);
        if (plan.shape == STAIR) exact[at - 1] += 300;
        for (uint64_t n = at; n < end; ++n) exact[n] += plan.shape == WIDE ? 1000 : 800;
        if (g > 0 || std::find(plan.refused.begin(), plan.refused.end(), offset) == plan.refused.end())
          opened[c].push_back(at);
      }
    }
  }
  bench.fault_at = fault;
  bench.run_to_index(fault + 400);
  bench.drain();
  bench.check_registers();
  bench.report("pile-up marks");

  // Every planned hit at its arming and time sample, and the counts worked out for its channel
  std::array<unsigned, 3> energy_edges{}, gate_edges{};
  std::string counts;
  for (unsigned c = 0; c < CHANNELS; ++c) {
    const Plan& plan = plans[c];
    std::vector<dgtz::Hit> list = hits_of(bench, c);
    int64_t delta = plan.shape == STAIR ? -1 : plan.shape == WIDE ? 1 : 0;
    unsigned marked = 0, truncated = 0;
    for (size_t k = 0; k < list.size(); ++k) {
      const dgtz::Hit& hit = list[k];
      if (k >= opened[c].size() || hit.arm_index != opened[c][k] ||
          int64_t(hit.crossing_index) - int64_t(hit.arm_index) != delta)
        fail("channel " + std::to_string(c) + ": hit " + std::to_string(k) + " armed at sample " +
             std::to_string(hit.arm_index) + " with time sample " + std::to_string(hit.crossing_index) +
             ", planned arming " + (k < opened[c].size() ? std::to_string(opened[c][k]) : std::string("none")) +
             " with the time sample " + std::to_string(delta) + " from it");
      marked += (hit.flags & dgtz::FLAG_PILEUP) != 0;
      truncated += (hit.flags & dgtz::FLAG_TRUNCATED) != 0;

      // Where this arming fell against the completion of the hit before
      if (k == 0 || (list[k - 1].flags & dgtz::FLAG_TRUNCATED)) continue;
      int64_t by_energy = int64_t(list[k - 1].arm_index) + plan.energy_delay;
      int64_t by_gate = int64_t(list[k - 1].crossing_index) + plan.long_gate;
      int64_t offset = int64_t(hit.arm_index) - std::max(by_energy, by_gate);
      if (offset >= -1 && offset <= 1) ++(by_energy > by_gate ? energy_edges : gate_edges)[size_t(offset + 1)];
    }
    if (list.size() != plan.hits || marked != plan.marked || truncated != plan.truncated)
      fail("channel " + std::to_string(c) + ": " + std::to_string(list.size()) + " hits, " + std::to_string(marked) +
           " marked pile-up, " + std::to_string(truncated) + " closed by the fault, " + std::to_string(plan.hits) +
           ", " + std::to_string(plan.marked) + " and " + std::to_string(plan.truncated) + " expected");
    counts += " " + std::to_string(marked) + "/" + std::to_string(list.size());
  }
  std::printf("  marked and received hits by channel:%s\n", counts.c_str());
  std::printf("  armings at c - 1, c and c + 1 of the hit before: %u, %u, %u where a + E sets c, %u, %u, %u where "
              "t + Ll does\n", energy_edges[0], energy_edges[1], energy_edges[2], gate_edges[0], gate_edges[1],
              gate_edges[2]);
  if (energy_edges != std::array<unsigned, 3>{3, 3, 5} || gate_edges != std::array<unsigned, 3>{4, 4, 4})
    fail("armings next to the completion sample differ from the plans");

  // The check resolves a refused arming only when a later hit completes, which the refusal
  // before the fault never gets
  if (bench.reference.spec.sixteen_waiting != 3)
    fail(std::to_string(bench.reference.spec.sixteen_waiting) + " armings found 16 hits waiting, 3 expected");
}

// Planted swap of hits 30 and 31 on their way to the checker, which must report it
void case_planted_swap(Bench& bench) {
  bench.swap_at = 30;
  try {
    case_pulses(bench);
  } catch (const Failure& f) {
    if (f.message.find("first difference at position 30 ") == std::string::npos)
      fail("swap reported at the wrong place: " + f.message);
    std::printf("  reported: %.200s\n", f.message.c_str());
    return;
  }
  fail("hits 30 and 31 swapped were not reported");
}

}  // namespace


extern "C" void tb_handover(int channel) { current_bench->handover(unsigned(channel)); }

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::vector<std::string> only, skip;
  for (int k = 1; k < argc; ++k) {
    if (argv[k][0] == '-') skip.push_back(argv[k] + 1);
    else if (argv[k][0] != '+') only.push_back(argv[k]);
  }

  struct Case {
    const char* name;
    std::function<void(Bench&)> run;
  };
  std::vector<Case> cases = {
      {"registers", case_registers},
      {"worked_examples", case_worked_examples},
      {"pulses", case_pulses},
      {"pileup", case_pileup},
      {"sync", case_sync},
      {"capture_fault", case_capture_fault},
      {"restart", case_restart},
      {"stalls", case_stalls},
      {"overload", case_overload},
      {"reset_in_traffic", case_reset_in_traffic},
      {"fault16", case_fault16},
      {"queue_fill", case_queue_fill},
      {"first_crossing", case_first_crossing},
      {"sync_burst", case_sync_burst},
      {"index_wrap", case_index_wrap},
      {"burst_256", case_burst_256},
      {"fast_arming", case_fast_arming},
      {"fast_arming_all", case_fast_arming_all},
      {"gate_extremes", case_gate_extremes},
      {"long_gate_energy", case_long_gate_energy},
      {"held_baseline", case_held_baseline},
      {"amplitude_ratio", case_amplitude_ratio},
      {"gate_clock_loss", case_gate_clock_loss},
      {"gate_pileup", case_gate_pileup},
      {"waiting_16", case_waiting_16},
      {"charge_saturation", case_charge_saturation},
      {"energy_saturation", case_energy_saturation},
      {"gate_interruptions", case_gate_interruptions},
      {"energy_delay_small", case_energy_delay_small},
      {"pileup_marks", case_pileup_marks},
      {"planted_swap", case_planted_swap},
  };

  unsigned passed = 0, failed = 0;
  for (const Case& c : cases) {
    if (!only.empty() && std::find(only.begin(), only.end(), c.name) == only.end()) continue;
    if (std::find(skip.begin(), skip.end(), c.name) != skip.end()) continue;
    Bench bench;
    try {
      c.run(bench);
      bench.check_takes();
      const auto& spec_errors = bench.reference.spec.errors;
      if (!spec_errors.empty())
        fail(std::to_string(spec_errors.size()) + " model hits disagree with the pulse processor section, the first: " +
             spec_errors.front());
      if (bench.late_handovers > 0)
        fail(std::to_string(bench.late_handovers) + " of " + std::to_string(bench.handovers) +
             " hits handed over late, the worst " + std::to_string(bench.handover_worst) +
             " samples, the first: " + bench.late_handover);
      std::printf("pass %s (%" PRIu64 " hits, %" PRIu64 " cycles, hand-over %" PRIu64 " samples at most over %" PRIu64
                  " hits)\n",
                  c.name, bench.hits, bench.cycle, bench.handover_worst, bench.handovers);
      ++passed;
    } catch (const Failure& f) {
      std::printf("FAIL %s at cycle %" PRIu64 ": %s\n", c.name, bench.cycle, f.message.c_str());
      for (size_t k = 0; k < bench.reference.spec.errors.size() && k < 3; ++k)
        std::printf("  model against the section: %s\n", bench.reference.spec.errors[k].c_str());
      ++failed;
    }
  }
  for (const std::string& name : skip)
    if (std::none_of(cases.begin(), cases.end(), [&name](const Case& c) { return name == c.name; })) {
      std::printf("FAIL %s: unknown case\n", name.c_str());
      ++failed;
    }
  for (const std::string& name : only)
    if (std::none_of(cases.begin(), cases.end(), [&name](const Case& c) { return name == c.name; })) {
      std::printf("FAIL %s: unknown case\n", name.c_str());
      ++failed;
    }
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
