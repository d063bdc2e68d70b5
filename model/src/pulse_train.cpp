// Pulse-train generator
#include "dgtz/pulse_train.hpp"

#include <algorithm>
#include <cmath>

namespace dgtz {

PulseTrain::PulseTrain(const PulseTrainSettings& settings, uint64_t seed) : settings_(settings), random_(seed) {
  double decay = settings_.decay / settings_.sample_period;
  double rise = settings_.rise / settings_.sample_period;
  decay_factor_ = std::exp(-1.0 / decay);
  rise_factor_ = rise > 0.0 ? std::exp(-1.0 / rise) : 0.0;
  scale_ = rise > 0.0 ? decay / (decay - rise) : 1.0;
  if (settings_.slow_fraction > 0.0) {
    double slow = settings_.slow_decay / settings_.sample_period;
    slow_factor_ = std::exp(-1.0 / slow);
    slow_scale_ = settings_.slow_fraction * decay / (slow - std::max(rise, 0.0));
  }
  if (settings_.single_arrival >= 0.0)
    next_arrival_ = settings_.single_arrival;
  else if (settings_.rate > 0.0)
    next_arrival_ = interval();
  else
    next_arrival_ = INFINITY;
}

double PulseTrain::interval() {
  return -std::log(1.0 - uniform()) / settings_.rate * 1e9 / settings_.sample_period;
}

double PulseTrain::uniform() {
  return double(random_() >> 11) * 0x1.0p-53;
}

// Box-Muller, written out so that the stream does not depend on the library
double PulseTrain::gaussian() {
  if (have_spare_) {
    have_spare_ = false;
    return spare_;
  }
  double radius = std::sqrt(-2.0 * std::log(1.0 - uniform()));
  double angle = 6.283185307179586 * uniform();
  spare_ = radius * std::sin(angle);
  have_spare_ = true;
  return radius * std::cos(angle);
}

uint16_t PulseTrain::next() {
  double now = double(sample_);

  // Decay, slow decay and rise components, carried as exponential sums
  decay_sum_ *= decay_factor_;
  rise_sum_ *= rise_factor_;
  slow_sum_ *= slow_factor_;
  while (next_arrival_ <= now) {
    double age = now - next_arrival_;
    double height = settings_.amplitude * scale_;
    if (settings_.slow_fraction > 0.0) {
      double slow_height = settings_.amplitude * slow_scale_;
      height *= 1.0 - settings_.slow_fraction;
      slow_sum_ += slow_height * std::pow(slow_factor_, age);
      if (rise_factor_ > 0.0) rise_sum_ += slow_height * std::pow(rise_factor_, age);
    }
    decay_sum_ += height * std::pow(decay_factor_, age);
    if (rise_factor_ > 0.0) rise_sum_ += height * std::pow(rise_factor_, age);
    arrivals_.push_back(next_arrival_);
    next_arrival_ = settings_.single_arrival >= 0.0 || settings_.rate <= 0.0 ? INFINITY : next_arrival_ + interval();
  }

  double signal = decay_sum_ + slow_sum_ - rise_sum_;
  if (settings_.negative) signal = -signal;
  double value = settings_.baseline + signal + settings_.noise * gaussian();
  ++sample_;
  return uint16_t(std::clamp(std::floor(value + 0.5), 0.0, 16383.0));
}

}  // namespace dgtz
