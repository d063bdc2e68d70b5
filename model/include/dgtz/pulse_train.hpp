// Pulse-train generator for the command-line tool and the testbench inputs
#pragma once

#include <cstdint>
#include <random>
#include <vector>

namespace dgtz {

struct PulseTrainSettings {
  double rate = 10000.0;       // mean counts per second
  double amplitude = 2000.0;   // step height in ADC codes
  double rise = 50.0;          // rise time constant, ns
  double decay = 50000.0;      // decay time constant, ns
  double noise = 2.0;          // rms, ADC codes
  double baseline = 1000.0;    // ADC code
  bool negative = false;
  double sample_period = 25.0;  // ns
  double single_arrival = -1.0;  // samples; when set, one pulse there and no others
  double slow_fraction = 0.0;   // share of the pulse integral in a second decay
  double slow_decay = 0.0;      // ns
};

// Exponential pulses a * d / (d - r) * (exp(-t / d) - exp(-t / r)) at Poisson
// arrival times, Gaussian noise, rounded and clipped to 14-bit codes. The pulse
// has a step of height a once its decay is pole-zero corrected. With a slow fraction f
// the decay d keeps 1 - f of the integral a * d and a second decay s takes the rest,
// as a * f * d / (s - r) * (exp(-t / s) - exp(-t / r)).
class PulseTrain {
 public:
  PulseTrain(const PulseTrainSettings& settings, uint64_t seed);

  uint16_t next();

  // Arrival times in samples (fractional) of every pulse started so far
  const std::vector<double>& arrivals() const { return arrivals_; }
  uint64_t samples() const { return sample_; }

 private:
  double gaussian();
  double uniform();
  double interval();

  PulseTrainSettings settings_;
  std::mt19937_64 random_;
  uint64_t sample_ = 0;
  double next_arrival_ = 0.0;
  double decay_factor_ = 0.0;
  double rise_factor_ = 0.0;
  double slow_factor_ = 0.0;
  double scale_ = 1.0;
  double slow_scale_ = 0.0;
  double decay_sum_ = 0.0;
  double slow_sum_ = 0.0;
  double rise_sum_ = 0.0;
  bool have_spare_ = false;
  double spare_ = 0.0;
  std::vector<double> arrivals_;
};

}  // namespace dgtz
