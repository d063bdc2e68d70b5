// Image B pulse processor
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <vector>

#include "dgtz/formats.hpp"

namespace dgtz {

constexpr unsigned SHAPER_DEPTH = 1024;
constexpr unsigned FAST_DEPTH = 32;
constexpr unsigned CFD_DEPTH = 16;
constexpr unsigned BASELINE_DELAY = 16;
constexpr unsigned PENDING_DEPTH = 16;
constexpr unsigned SUM_DEPTH = 4096;
constexpr unsigned HANDOVER_LIMIT = 144;

struct PulseRegisters {
  // PP_CONTROL
  bool enable = false;
  bool negative = false;
  bool baseline_enable = true;

  // PP_BASELINE
  uint8_t baseline_shift = 8;
  uint16_t baseline_hold = 512;

  // PP_SHAPER
  uint16_t rise = 160;
  uint16_t flat = 40;

  // PP_POLEZERO
  uint32_t pz_multiplier = 127968;
  uint8_t pz_shift = 6;

  // PP_FAST and PP_FAST_THRESHOLD
  uint8_t fast_length = 8;
  uint8_t cfd_delay = 4;
  uint8_t cfd_fraction = 128;
  uint32_t fast_threshold = 1024;

  // PP_ENERGY and PP_ENERGY_GAIN
  uint16_t energy_delay = 180;
  uint8_t energy_shift = 22;
  uint8_t energy_baseline_shift = 8;
  uint16_t energy_gain = 53674;

  // PULSE_GATE
  uint8_t pre_gate = 4;
  uint8_t short_gate = 8;
  uint8_t long_gate = 40;
  uint8_t charge_shift = 2;

  // Values the datapath acts on after clipping to the legal ranges
  unsigned rise_samples() const;
  unsigned gap_samples() const;  // rise plus flat top, the second delay
  unsigned fast_samples() const;
  unsigned cfd_samples() const;
  unsigned energy_samples() const;
  unsigned baseline_bits() const;
  unsigned energy_baseline_bits() const;
  unsigned pre_gate_samples() const;
  unsigned short_gate_samples() const;
  unsigned long_gate_samples() const;
  unsigned charge_shift_bits() const;

  // Hold in use, long enough to keep the input baseline frozen over every gate
  unsigned baseline_hold_samples() const;

  // Register values as the host computes them: pole-zero from a decay time
  // constant in samples, and energy shift and gain for energy units per code
  void set_decay(double decay_samples);
  void set_energy_scale(double units_per_code);
};

struct PulseInput {
  int16_t sample = 0;
  uint64_t index = 0;
  uint64_t timestamp = 0;
  uint8_t epoch = 0;
  bool unsynced = false;
  bool capture_fault = false;
  uint64_t restart_index = 0;
};

// Internal values of the last step, for tests and the command-line tool
struct PulseProbe {
  int32_t corrected = 0;
  int32_t baseline = 0;
  int32_t restored = 0;
  int32_t difference = 0;
  int64_t accumulator = 0;
  int64_t trapezoid = 0;
  int32_t scaled = 0;
  int32_t energy_baseline = 0;
  int32_t fast = 0;
  int64_t cfd = 0;
  int32_t running_sum = 0;
  bool armed = true;
  bool arm = false;
  bool hold = false;
};

class PulseProcessor {
 public:
  // Settings as written. An enabled processor acts on the set it took when the enable took
  // effect, so a write takes effect at the first sample after the next stop; only enable acts at
  // once.
  PulseRegisters registers;

  explicit PulseProcessor(unsigned channel, const PulseRegisters& initial = {});

  // One strobe. Appends the hits completed at this sample, in arming order.
  // The RTL hands each to the merge within HANDOVER_LIMIT samples.
  void step(const PulseInput& input, std::vector<Hit>& completed);

  const PulseProbe& probe() const { return probe_; }
  const PulseRegisters& active() const { return active_; }
  uint32_t hit_count() const { return hit_count_; }
  uint32_t pileup_count() const { return pileup_count_; }

  // Processing-domain reset, also what enable low does every sample. The next enabled sample
  // takes the written settings, and the processor starts at the first enabled sample without a
  // capture fault.
  void reset();

 private:
  struct Pending {
    Hit hit;
    uint64_t energy_index = 0;
    uint64_t completion_index = 0;
    uint64_t arm_position = 0;
    int64_t span_start = 0;
    bool unsynced = false;
    bool timed = false;
    bool measured = false;
    bool baseline_ready = false;
    bool have_previous_arm = false;
    uint64_t previous_arm = 0;
  };

  void set_time(Pending& entry);
  int32_t running_sum_at(int64_t position) const;
  int64_t gate_sum(const Pending& entry, unsigned length) const;
  Hit finish(Pending& entry, const PulseInput& input, bool truncated);

  unsigned channel_;
  PulseProbe probe_;

  // Settings in effect since the enable, and whether the first valid sample has come since
  PulseRegisters active_;
  bool running_ = false;
  bool started_ = false;

  // Stream position since the last reset, for delay-line taps
  uint64_t position_ = 0;

  // Baseline restorer
  int64_t baseline_sum_ = 0;
  std::array<int32_t, BASELINE_DELAY> baseline_line_{};
  uint32_t hold_count_ = 0;

  // Shaper
  std::array<int32_t, SHAPER_DEPTH> rise_line_{};
  std::array<int32_t, SHAPER_DEPTH> gap_line_{};
  int64_t accumulator_ = 0;
  int64_t trapezoid_ = 0;

  // Energy baseline
  std::array<int32_t, BASELINE_DELAY> scaled_line_{};
  int64_t energy_sum_ = 0;
  bool energy_loaded_ = false;

  // Fast filter and constant fraction
  std::array<int32_t, FAST_DEPTH> fast_line_{};
  std::array<int32_t, CFD_DEPTH> cfd_line_{};
  int32_t fast_ = 0;
  int64_t cfd_previous_ = 0;
  bool armed_ = true;
  bool searching_ = false;
  uint64_t search_end_ = 0;

  // Running sum of the restored sample for the charge gates
  int32_t running_sum_ = 0;
  std::array<int32_t, SUM_DEPTH> sum_line_{};

  // Previous sample's time, for a crossing found one sample late
  uint64_t previous_timestamp_ = 0;
  uint8_t previous_epoch_ = 0;
  bool previous_unsynced_ = false;

  // Hits waiting for their energy sample and the end of their long gate
  std::deque<Pending> pending_;
  bool have_last_arm_ = false;
  uint64_t last_arm_ = 0;

  uint32_t hit_count_ = 0;
  uint32_t pileup_count_ = 0;
};

// Trapezoid scaled to the energy domain, and energy from its height above the
// energy baseline
int32_t scale_trapezoid(int64_t trapezoid, const PulseRegisters& registers);
uint16_t energy_from_scaled(int32_t scaled, int32_t baseline, const PulseRegisters& registers);

// Gate sum to its 20-bit charge, and a hit's charge field back to its value
int32_t charge_from_sum(int64_t sum, const PulseRegisters& registers);
int32_t charge_value(uint32_t field);

// CFD fraction of a crossing between samples with values before <= 0 < after
uint16_t cfd_fraction(int64_t before, int64_t after);

}  // namespace dgtz
