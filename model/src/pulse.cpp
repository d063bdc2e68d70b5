// Image B pulse processor
#include "dgtz/pulse.hpp"

#include <algorithm>
#include <cmath>

#include "dgtz/front_end.hpp"

namespace dgtz {

namespace {

// Two's complement wrap to a register width
int64_t wrap(int64_t value, unsigned width) {
  uint64_t mask = (uint64_t(1) << width) - 1;
  uint64_t bits = uint64_t(value) & mask;
  if (bits >> (width - 1)) bits |= ~mask;
  return int64_t(bits);
}

template <size_t Depth>
int32_t tap(const std::array<int32_t, Depth>& line, uint64_t position, unsigned delay) {
  return position >= delay ? line[(position - delay) % Depth] : 0;
}

}  // namespace

unsigned PulseRegisters::rise_samples() const {
  unsigned value = rise & 0x3FF;
  return value == 0 ? 1 : value;
}

unsigned PulseRegisters::gap_samples() const {
  return std::min(rise_samples() + (flat & 0x3FF), SHAPER_DEPTH - 1);
}

unsigned PulseRegisters::fast_samples() const {
  return std::clamp(unsigned(fast_length & 0x1F), 1u, 16u);
}

unsigned PulseRegisters::cfd_samples() const {
  unsigned value = cfd_delay & 0xF;
  return value == 0 ? 1 : value;
}

unsigned PulseRegisters::energy_samples() const {
  return energy_delay & 0x7FF;
}

unsigned PulseRegisters::baseline_bits() const {
  return baseline_shift & 0xF;
}

unsigned PulseRegisters::energy_baseline_bits() const {
  return energy_baseline_shift & 0xF;
}

unsigned PulseRegisters::pre_gate_samples() const {
  return pre_gate & 0x1F;
}

unsigned PulseRegisters::short_gate_samples() const {
  unsigned value = short_gate & 0x3F;
  return value == 0 ? 1 : value;
}

unsigned PulseRegisters::long_gate_samples() const {
  return std::max(unsigned(long_gate & 0xFF), short_gate_samples());
}

unsigned PulseRegisters::charge_shift_bits() const {
  return charge_shift & 0x7;
}

unsigned PulseRegisters::baseline_hold_samples() const {
  return std::max(unsigned(baseline_hold & 0xFFF), long_gate_samples() + 2 * fast_samples() + cfd_samples());
}

void PulseRegisters::set_decay(double decay_samples) {
  double alpha = std::exp(-1.0 / decay_samples);
  double ratio = alpha / (1.0 - alpha);
  pz_shift = 0;
  for (unsigned shift = 15; shift > 0; --shift) {
    if (std::llround(std::ldexp(ratio, int(shift))) <= 0x1FFFF) {
      pz_shift = uint8_t(shift);
      break;
    }
  }
  pz_multiplier = uint32_t(std::min<long long>(std::llround(std::ldexp(ratio, pz_shift)), 0x1FFFF));
}

void PulseRegisters::set_energy_scale(double units_per_code) {
  double top = (std::ldexp(1.0, pz_shift & 0xF) + (pz_multiplier & 0x1FFFF)) * rise_samples();
  double largest = top * 65535.0 / units_per_code;
  unsigned shift = 0;
  while (shift < 63 && std::ldexp(largest, -int(shift)) > 131071.0) ++shift;
  energy_shift = uint8_t(shift);
  double gain = units_per_code * std::ldexp(65536.0, int(shift)) / top;
  energy_gain = uint16_t(std::clamp<long long>(std::llround(gain), 0, 0xFFFF));
}

int32_t scale_trapezoid(int64_t trapezoid, const PulseRegisters& registers) {
  return int32_t(std::clamp<int64_t>(trapezoid >> (registers.energy_shift & 0x3F), -131072, 131071));
}

uint16_t energy_from_scaled(int32_t scaled, int32_t baseline, const PulseRegisters& registers) {
  int64_t height = std::clamp<int64_t>(int64_t(scaled) - baseline, -131072, 131071);
  int64_t energy = (height * registers.energy_gain + 32768) >> 16;
  return uint16_t(std::clamp<int64_t>(energy, 0, 65535));
}

int32_t charge_from_sum(int64_t sum, const PulseRegisters& registers) {
  return int32_t(std::clamp<int64_t>(sum >> registers.charge_shift_bits(), -524288, 524287));
}

int32_t charge_value(uint32_t field) {
  return int32_t(wrap(field, 20));
}

uint16_t cfd_fraction(int64_t before, int64_t after) {
  return uint16_t((-before * 1024) / (after - before));
}

PulseProcessor::PulseProcessor(unsigned channel, const PulseRegisters& initial)
    : registers(initial), channel_(channel & 0xF), active_(initial) {}

void PulseProcessor::reset() {
  running_ = false;
  started_ = false;
  probe_ = PulseProbe{};
  position_ = 0;
  baseline_sum_ = 0;
  baseline_line_.fill(0);
  hold_count_ = 0;
  rise_line_.fill(0);
  gap_line_.fill(0);
  accumulator_ = 0;
  trapezoid_ = 0;
  fast_line_.fill(0);
  cfd_line_.fill(0);
  fast_ = 0;
  cfd_previous_ = 0;
  scaled_line_.fill(0);
  energy_sum_ = 0;
  energy_loaded_ = false;
  armed_ = true;
  searching_ = false;
  search_end_ = 0;
  running_sum_ = 0;
  sum_line_.fill(0);
  previous_timestamp_ = 0;
  previous_epoch_ = 0;
  previous_unsynced_ = false;
  pending_.clear();
  have_last_arm_ = false;
  last_arm_ = 0;
}

int32_t PulseProcessor::running_sum_at(int64_t position) const {
  return position < 0 ? 0 : sum_line_[position % SUM_DEPTH];
}

// Time sample known: gate start, completion, span and the gate's pile-up rule
void PulseProcessor::set_time(Pending& entry) {
  entry.timed = true;
  int64_t time = int64_t(entry.hit.crossing_index);
  int64_t gate = time - active_.pre_gate_samples();
  unsigned long_gate = active_.long_gate_samples();
  entry.completion_index = std::max<uint64_t>(entry.energy_index, uint64_t(time + long_gate));
  entry.span_start = std::min(entry.span_start, gate);
  if (entry.have_previous_arm && int64_t(entry.previous_arm) >= time - long_gate + 1) entry.hit.flags |= FLAG_PILEUP;
}

// Gate sums are differences of the wrapped running sum, read as signed 24-bit values
int64_t PulseProcessor::gate_sum(const Pending& entry, unsigned length) const {
  int64_t time = int64_t(entry.arm_position) + int64_t(entry.hit.crossing_index - entry.hit.arm_index);
  int64_t gate = time - active_.pre_gate_samples();
  return wrap(int64_t(running_sum_at(gate + length - 1)) - running_sum_at(gate - 1), 24);
}

Hit PulseProcessor::finish(Pending& entry, const PulseInput& input, bool truncated) {
  if (!entry.timed) set_time(entry);
  Hit hit = entry.hit;
  if (truncated) {
    hit.energy = 0;
    hit.flags |= FLAG_CLOCK_LOSS | FLAG_TRUNCATED;
  } else {
    hit.short_gate = uint32_t(charge_from_sum(gate_sum(entry, active_.short_gate_samples()), active_)) & 0xFFFFF;
    hit.long_gate = uint32_t(charge_from_sum(gate_sum(entry, active_.long_gate_samples()), active_)) & 0xFFFFF;
  }
  if (entry.span_start < int64_t(input.restart_index) || !entry.baseline_ready) hit.flags |= FLAG_CLOCK_LOSS;
  if (entry.unsynced) hit.flags |= FLAG_UNSYNCED;
  ++hit_count_;
  if (hit.flags & FLAG_PILEUP) ++pileup_count_;
  return hit;
}

void PulseProcessor::step(const PulseInput& input, std::vector<Hit>& completed) {
  if (!registers.enable) {
    reset();
    return;
  }

  // Enable in effect: every setting is taken here and holds until the next stop
  if (!running_) {
    active_ = registers;
    running_ = true;
  }

  // Start at the first sample without a capture fault. After a reset every sample before
  // restart_index carries the fault, so none of them reaches the processor's state.
  if (!started_) {
    if (input.capture_fault) return;
    started_ = true;
  }
  const PulseRegisters& settings = active_;
  uint64_t n = position_;

  // Polarity
  int32_t corrected = settings.negative ? sat16(-int64_t(input.sample)) : input.sample;

  // Baseline restorer
  unsigned baseline_bits = settings.baseline_bits();
  if (n == 0) baseline_sum_ = settings.baseline_enable ? int64_t(corrected) * (int64_t(1) << baseline_bits) : 0;
  int32_t baseline = 0;
  if (settings.baseline_enable) baseline = sat16(baseline_sum_ >> baseline_bits);
  int32_t restored = sat16(int64_t(corrected) - baseline);
  running_sum_ = int32_t(wrap(int64_t(running_sum_) + restored, 24));
  sum_line_[n % SUM_DEPTH] = running_sum_;
  int32_t baseline_input = tap(baseline_line_, n, BASELINE_DELAY);
  baseline_line_[n % BASELINE_DELAY] = corrected;

  // Trapezoid with pole-zero correction
  unsigned rise = settings.rise_samples();
  unsigned gap = settings.gap_samples();
  int32_t rise_difference = corrected - tap(rise_line_, n, rise);
  rise_line_[n % SHAPER_DEPTH] = corrected;
  int32_t difference = rise_difference - tap(gap_line_, n, gap);
  gap_line_[n % SHAPER_DEPTH] = rise_difference;
  accumulator_ = wrap(accumulator_ + difference, 27);
  int64_t pole_zero = accumulator_ * (int64_t(1) << (settings.pz_shift & 0xF)) +
                      int64_t(settings.pz_multiplier & 0x1FFFF) * difference;
  trapezoid_ = wrap(trapezoid_ + pole_zero, 52);
  int32_t scaled = scale_trapezoid(trapezoid_, settings);
  int32_t scaled_delayed = tap(scaled_line_, n, BASELINE_DELAY);
  scaled_line_[n % BASELINE_DELAY] = scaled;

  // Fast filter and constant fraction
  unsigned fast_samples = settings.fast_samples();
  int32_t fast_step = restored - 2 * tap(fast_line_, n, fast_samples) + tap(fast_line_, n, 2 * fast_samples);
  fast_line_[n % FAST_DEPTH] = restored;
  fast_ = int32_t(wrap(int64_t(fast_) + fast_step, 21));
  int64_t cfd = 256 * int64_t(tap(cfd_line_, n, settings.cfd_samples())) - int64_t(settings.cfd_fraction) * fast_;
  cfd_line_[n % CFD_DEPTH] = fast_;

  // Arming discriminator on the fast filter
  int64_t threshold = settings.fast_threshold & 0xFFFFF;
  bool arm = false;
  if (armed_ && threshold != 0 && fast_ >= threshold && !input.capture_fault) {
    arm = true;
    armed_ = false;
  } else if (!armed_ && fast_ < (threshold >> 1)) {
    armed_ = true;
  }

  // Baseline hold and update
  bool hold;
  if (!armed_) {
    hold_count_ = settings.baseline_hold_samples();
    hold = true;
  } else {
    hold = hold_count_ != 0;
    if (hold_count_ != 0) --hold_count_;
  }
  if (!settings.baseline_enable)
    baseline_sum_ = 0;
  else if (!hold && n >= BASELINE_DELAY)
    baseline_sum_ = wrap(baseline_sum_ + baseline_input - (baseline_sum_ >> baseline_bits), 32);

  // Energy baseline from trapezoid samples whose span holds no pulse
  unsigned energy_bits = settings.energy_baseline_bits();
  bool baseline_ready = energy_loaded_;
  int32_t energy_baseline = baseline_ready ? int32_t(energy_sum_ >> energy_bits) : 0;
  uint64_t quiet_span = rise + gap + BASELINE_DELAY;
  bool quiet = armed_ && !arm && n >= quiet_span && (!have_last_arm_ || input.index - last_arm_ >= quiet_span);
  if (quiet && !energy_loaded_) {
    energy_sum_ = int64_t(scaled_delayed) * (int64_t(1) << energy_bits);
    energy_loaded_ = true;
  } else if (quiet) {
    energy_sum_ = wrap(energy_sum_ + scaled_delayed - (energy_sum_ >> energy_bits), 34);
  }

  // New hit
  if (arm) {
    if (searching_) set_time(pending_.back());
    searching_ = false;
    unsigned energy_delay = settings.energy_samples();
    int64_t energy_index = int64_t(input.index + energy_delay);

    Pending entry;
    entry.hit.channel = uint8_t(channel_);
    entry.hit.time = input.timestamp;
    entry.hit.epoch = input.epoch & 3;
    entry.hit.arm_index = input.index;
    entry.hit.crossing_index = input.index;
    entry.unsynced = input.unsynced;
    entry.energy_index = uint64_t(energy_index);
    entry.completion_index = uint64_t(energy_index);
    entry.arm_position = n;
    entry.have_previous_arm = have_last_arm_;
    entry.previous_arm = last_arm_;
    entry.span_start = std::min<int64_t>(energy_index - rise - gap + 1,
                                         int64_t(input.index) - 2 * fast_samples - settings.cfd_samples());
    if (have_last_arm_ && int64_t(last_arm_) >= energy_index - rise - gap + 1) entry.hit.flags |= FLAG_PILEUP;
    for (Pending& earlier : pending_) earlier.hit.flags |= FLAG_PILEUP;

    // A full queue keeps the pile-up marks but takes no new hit
    if (pending_.size() < PENDING_DEPTH) {
      pending_.push_back(entry);
      searching_ = true;
      search_end_ = std::min<uint64_t>(input.index + 2 * fast_samples + settings.cfd_samples(), entry.energy_index);
    }
    have_last_arm_ = true;
    last_arm_ = input.index;
  }

  // Zero crossing of the newest hit
  if (searching_) {
    if (cfd_previous_ <= 0 && cfd > 0) {
      Hit& hit = pending_.back().hit;
      hit.time = previous_timestamp_;
      hit.epoch = previous_epoch_ & 3;
      hit.fraction = cfd_fraction(cfd_previous_, cfd);
      hit.crossing_index = input.index - 1;
      pending_.back().unsynced = previous_unsynced_;
      set_time(pending_.back());
      searching_ = false;
    } else if (input.index >= search_end_) {
      set_time(pending_.back());
      searching_ = false;
    }
  }

  // Energy at the energy sample, completion once the long gate has closed
  if (input.capture_fault) {
    for (Pending& entry : pending_) completed.push_back(finish(entry, input, true));
    pending_.clear();
    searching_ = false;
  } else {
    for (Pending& entry : pending_) {
      if (entry.measured || entry.energy_index > input.index) continue;
      entry.hit.energy = energy_from_scaled(scaled, energy_baseline, settings);
      entry.baseline_ready = baseline_ready;
      entry.measured = true;
    }
    while (!pending_.empty() && pending_.front().timed && pending_.front().completion_index <= input.index) {
      completed.push_back(finish(pending_.front(), input, false));
      pending_.pop_front();
    }
  }

  previous_timestamp_ = input.timestamp;
  previous_epoch_ = input.epoch;
  previous_unsynced_ = input.unsynced;
  cfd_previous_ = cfd;
  ++position_;

  probe_.corrected = corrected;
  probe_.baseline = baseline;
  probe_.restored = restored;
  probe_.difference = difference;
  probe_.accumulator = accumulator_;
  probe_.trapezoid = trapezoid_;
  probe_.scaled = scaled;
  probe_.energy_baseline = energy_baseline;
  probe_.fast = fast_;
  probe_.cfd = cfd;
  probe_.running_sum = running_sum_;
  probe_.armed = armed_;
  probe_.arm = arm;
  probe_.hold = hold;
}

}  // namespace dgtz
