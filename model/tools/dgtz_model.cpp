// Command-line front end of the reference model
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <string>
#include <vector>

#include "dgtz/formats.hpp"
#include "dgtz/front_end.hpp"
#include "dgtz/merge.hpp"
#include "dgtz/pulse.hpp"
#include "dgtz/pulse_train.hpp"

using namespace dgtz;

namespace {

constexpr int32_t CHARGE_LIMIT = 524287;

const char* usage =
    "usage: dgtz_model resolution|write|charge|energy|pileup|psd [--option value ...]\n"
    "  pulses:  --rate 10000 --amplitude 2000 --rise-ns 50 --decay-ns 50000 --noise 2\n"
    "           --baseline 1000 --seed 1 --channels 1 --duration-ms 100\n"
    "  shaping: --rise 160 --flat 40 --fast-length 8 --fast-threshold 1024 --cfd-delay 4\n"
    "           --cfd-fraction 128 --energy-delay (rise + flat / 2) --energy-scale 4\n"
    "           --baseline-shift 8 --baseline-hold 512 --energy-baseline-shift 8\n"
    "  gates:   --pre-gate 4 --short-gate 8 --long-gate 40 --charge-shift 2\n"
    "  write:   --samples 2048 --out FILE [--hits FILE]\n"
    "  energy:  defaults --amplitude 5000 --noise 4 --duration-ms 1000\n"
    "  pileup:  defaults --rate 250000 --amplitude 500 --duration-ms 400\n"
    "  psd:     --slow-decay-ns 400 --slow-fraction 0.1 --second-slow-fraction 0.3, defaults --rise-ns 40\n"
    "           --decay-ns 50 --amplitude 2000 (and a tenth of it) --fast-threshold 64 --charge-shift 0\n"
    "           --duration-ms 400\n";

struct Options {
  std::map<std::string, std::string> values;
  std::string command;

  double number(const std::string& name, double fallback) const {
    auto found = values.find(name);
    return found == values.end() ? fallback : std::strtod(found->second.c_str(), nullptr);
  }
  std::string text(const std::string& name) const {
    auto found = values.find(name);
    return found == values.end() ? std::string() : found->second;
  }
};

const char* known[] = {"rate",          "amplitude",    "rise-ns",        "decay-ns",      "noise",
                       "baseline",      "seed",         "channels",       "duration-ms",   "rise",
                       "flat",          "fast-length",  "fast-threshold", "cfd-delay",     "cfd-fraction",
                       "energy-delay",  "energy-scale", "baseline-shift", "baseline-hold", "energy-baseline-shift", "samples",
                       "out",           "hits",         "pre-gate",       "short-gate",    "long-gate",
                       "charge-shift",  "slow-decay-ns", "slow-fraction",  "second-slow-fraction"};

bool parse(int argc, char** argv, Options& options) {
  if (argc < 2) return false;
  options.command = argv[1];
  for (int i = 2; i < argc; i += 2) {
    std::string name = argv[i];
    if (name.rfind("--", 0) != 0 || i + 1 >= argc) return false;
    name = name.substr(2);
    if (std::find(std::begin(known), std::end(known), name) == std::end(known)) {
      std::cerr << "unknown option --" << name << "\n";
      return false;
    }
    options.values[name] = argv[i + 1];
  }
  return true;
}

PulseTrainSettings train_settings(const Options& options) {
  PulseTrainSettings settings;
  settings.rate = options.number("rate", 10000);
  settings.amplitude = options.number("amplitude", 2000);
  settings.rise = options.number("rise-ns", 50);
  settings.decay = options.number("decay-ns", 50000);
  settings.noise = options.number("noise", 2);
  settings.baseline = options.number("baseline", 1000);
  return settings;
}

PulseRegisters pulse_registers(const Options& options, const PulseTrainSettings& train) {
  PulseRegisters registers;
  registers.enable = true;
  registers.rise = uint16_t(options.number("rise", 160));
  registers.flat = uint16_t(options.number("flat", 40));
  registers.fast_length = uint8_t(options.number("fast-length", 8));
  registers.fast_threshold = uint32_t(options.number("fast-threshold", 1024));
  registers.cfd_delay = uint8_t(options.number("cfd-delay", 4));
  registers.cfd_fraction = uint8_t(options.number("cfd-fraction", 128));
  registers.baseline_shift = uint8_t(options.number("baseline-shift", 8));
  registers.baseline_hold = uint16_t(options.number("baseline-hold", 512));
  registers.energy_baseline_shift = uint8_t(options.number("energy-baseline-shift", 8));
  registers.pre_gate = uint8_t(options.number("pre-gate", 4));
  registers.short_gate = uint8_t(options.number("short-gate", 8));
  registers.long_gate = uint8_t(options.number("long-gate", 40));
  registers.charge_shift = uint8_t(options.number("charge-shift", 2));
  registers.energy_delay = uint16_t(options.number("energy-delay", registers.rise_samples() + (registers.flat & 0x3FF) / 2));
  registers.set_decay(train.decay / train.sample_period);
  registers.set_energy_scale(options.number("energy-scale", 4));
  return registers;
}

void print_registers(std::ostream& out, const PulseRegisters& r, const char* prefix) {
  out << prefix << "rise " << r.rise << ", flat " << r.flat << ", pz_multiplier " << r.pz_multiplier << ", pz_shift "
      << +r.pz_shift << ", fast_length " << +r.fast_length << ", fast_threshold " << r.fast_threshold
      << ", cfd_delay " << +r.cfd_delay << ", cfd_fraction " << +r.cfd_fraction << "\n"
      << prefix << "energy_delay " << r.energy_delay << ", energy_shift " << +r.energy_shift << ", energy_gain "
      << r.energy_gain << ", energy_baseline_shift " << +r.energy_baseline_shift << "\n"
      << prefix << "baseline_shift " << +r.baseline_shift << ", baseline_hold " << r.baseline_hold
      << ", negative " << r.negative << "\n"
      << prefix << "pre_gate " << +r.pre_gate << ", short_gate " << +r.short_gate << ", long_gate " << +r.long_gate
      << ", charge_shift " << +r.charge_shift << "\n";
}

// Weights of the energy filter: the trapezoid at the energy sample as an FIR of the input over
// k + l samples, normalised to one per code of step
std::vector<double> energy_weights(const PulseRegisters& r) {
  int k = int(r.rise_samples());
  int l = int(r.gap_samples());
  double one = std::ldexp(1.0, r.pz_shift & 0xF);
  double m = r.pz_multiplier & 0x1FFFF;
  std::vector<double> weights;
  for (int j = 0; j < k + l; ++j) {
    double box = (j < k ? 1.0 : 0.0) - (j >= l && j < l + k ? 1.0 : 0.0);
    double trapezoid = 0.0;
    for (int a = 0; a < k; ++a)
      if (j - a >= 0 && j - a < l) trapezoid += 1.0;
    weights.push_back((one * trapezoid + m * box) / ((one + m) * k));
  }
  return weights;
}

double energy_noise_gain(const PulseRegisters& r) {
  double sum = 0.0;
  for (double weight : energy_weights(r)) sum += weight * weight;
  return std::sqrt(sum);
}

struct LineFigures {
  double mean = 0.0;
  double sigma = 0.0;
  size_t count = 0;
};

LineFigures line_figures(std::vector<double> energies, double least_width = 0.5) {
  LineFigures figures;
  if (energies.size() < 10) return figures;
  std::sort(energies.begin(), energies.end());
  double center = energies[energies.size() / 2];
  double width = 1e9;

  // Mean and sigma with a 3 sigma clip around the line
  for (int pass = 0; pass < 10; ++pass) {
    double sum = 0.0;
    double squares = 0.0;
    size_t count = 0;
    for (double e : energies)
      if (std::fabs(e - center) <= 3.0 * width) {
        sum += e;
        squares += e * e;
        ++count;
      }
    if (count < 2) break;
    center = sum / count;
    width = std::max(std::sqrt(std::max(squares / count - center * center, 0.0)), least_width);
    figures.count = count;
  }
  figures.mean = center;
  figures.sigma = width;

  return figures;
}

int resolution(const Options& options) {
  PulseTrainSettings train = train_settings(options);
  PulseRegisters registers = pulse_registers(options, train);
  uint64_t seed = uint64_t(options.number("seed", 1));
  unsigned channels = std::clamp(unsigned(options.number("channels", 1)), 1u, NUM_CHANNELS);
  double duration = options.number("duration-ms", 100);
  uint64_t samples = uint64_t(duration * 1e6 / train.sample_period);
  uint64_t warmup = 20000;

  unsigned k = registers.rise_samples();
  unsigned l = registers.gap_samples();
  double energy_delay = registers.energy_samples();

  std::vector<double> energies;
  size_t hits = 0;
  size_t flagged = 0;
  size_t pulses = 0;
  size_t true_pileup = 0;
  for (unsigned channel = 0; channel < channels; ++channel) {
    PulseTrain generator(train, seed + channel);
    FrontEnd front_end;
    PulseProcessor processor(channel, registers);
    std::vector<Hit> completed;
    for (uint64_t n = 0; n < samples; ++n) {
      PulseInput input;
      input.sample = front_end.step(generator.next(), n).sample;
      input.index = n;
      input.timestamp = n;
      processor.step(input, completed);
    }

    // Hits armed clear of the start and of the end of the run
    for (const Hit& hit : completed) {
      if (hit.arm_index < warmup || hit.arm_index + 4 * (k + l) > samples) continue;
      ++hits;
      if (hit.flags & FLAG_PILEUP) ++flagged;
      if (!(hit.flags & (FLAG_PILEUP | FLAG_CLOCK_LOSS))) energies.push_back(hit.energy);
    }

    // True pile-up: another arrival within the span (E - k - l, E] around each pulse
    const std::vector<double>& arrivals = generator.arrivals();
    for (size_t i = 0; i < arrivals.size(); ++i) {
      if (arrivals[i] < warmup || arrivals[i] + 4 * (k + l) > samples) continue;
      ++pulses;
      bool piled = false;
      for (size_t j = i; j-- > 0 && arrivals[i] - arrivals[j] < k + l;)
        if (arrivals[j] - arrivals[i] > energy_delay - k - l) piled = true;
      for (size_t j = i + 1; j < arrivals.size() && arrivals[j] - arrivals[i] <= energy_delay; ++j) piled = true;
      if (piled) ++true_pileup;
    }
  }

  LineFigures line = line_figures(energies);
  double units_per_code = line.mean / train.amplitude;
  double fwhm = 2.3548 * line.sigma;
  double expected_sigma =
      std::sqrt(train.noise * train.noise + 1.0 / 12.0) * energy_noise_gain(registers) * units_per_code;

  std::printf("pulses: amplitude %.1f codes, rise %.1f ns, decay %.1f ns, noise %.2f codes rms, baseline %.1f\n",
              train.amplitude, train.rise, train.decay, train.noise, train.baseline);
  std::printf("rate %.0f counts/s per channel, %u channel(s), %.1f ms each, seed %llu\n", train.rate, channels,
              duration, (unsigned long long)seed);
  print_registers(std::cout, registers, "registers: ");
  std::printf("hits %zu, pulses %zu (first %llu samples and last %u of each channel left out)\n", hits, pulses,
              (unsigned long long)warmup, 4 * (k + l));
  std::printf("pile-up flagged %.2f%% (%zu of %zu hits), true %.2f%% (%zu of %zu pulses)\n",
              hits ? 100.0 * flagged / hits : 0.0, flagged, hits, pulses ? 100.0 * true_pileup / pulses : 0.0,
              true_pileup, pulses);
  std::printf("line: %zu of %zu clean hits within 3 sigma, mean %.2f units (%.4f units per code)\n", line.count,
              energies.size(), line.mean, units_per_code);
  std::printf("FWHM %.3f%%, %.2f units, %.3f codes (2.3548 sigma)\n", line.mean > 0 ? 100.0 * fwhm / line.mean : 0.0,
              fwhm, units_per_code > 0 ? fwhm / units_per_code : 0.0);
  std::printf("white-noise expectation: FWHM %.2f units, %.3f codes\n", 2.3548 * expected_sigma,
              units_per_code > 0 ? 2.3548 * expected_sigma / units_per_code : 0.0);
  return line.count >= 10 ? 0 : 1;
}

int write(const Options& options, int argc, char** argv) {
  std::string out_name = options.text("out");
  if (out_name.empty()) {
    std::cerr << "write needs --out FILE\n";
    return 2;
  }
  PulseTrainSettings train = train_settings(options);
  PulseRegisters registers = pulse_registers(options, train);
  uint64_t seed = uint64_t(options.number("seed", 1));
  unsigned channels = std::clamp(unsigned(options.number("channels", 16)), 1u, NUM_CHANNELS);
  uint64_t samples = uint64_t(options.number("samples", 2048));

  std::string command = "dgtz_model";
  for (int i = 1; i < argc; ++i) command += std::string(" ") + argv[i];

  // Sixteen channels; those past --channels carry noise on the baseline only
  std::vector<PulseTrain> generators;
  for (unsigned channel = 0; channel < NUM_CHANNELS; ++channel) {
    PulseTrainSettings settings = train;
    if (channel >= channels) settings.rate = 0.0;
    generators.emplace_back(settings, seed + channel);
  }
  std::vector<FrontEnd> front_ends(NUM_CHANNELS);
  std::vector<PulseProcessor> processors;
  for (unsigned channel = 0; channel < NUM_CHANNELS; ++channel) processors.emplace_back(channel, registers);

  std::ofstream out(out_name);
  out << "# Generated by " << command << "\n";
  out << "# sample index, then the 14-bit codes of channels 0 to 15 in hex\n";
  HitMerge merge;
  std::vector<Hit> merged;
  for (uint64_t n = 0; n < samples; ++n) {
    out << n;
    std::vector<Hit> completed;
    for (unsigned channel = 0; channel < NUM_CHANNELS; ++channel) {
      uint16_t code = generators[channel].next();
      char text[8];
      std::snprintf(text, sizeof text, " %04x", code);
      out << text;
      PulseInput input;
      input.sample = front_ends[channel].step(code, n).sample;
      input.index = n;
      input.timestamp = n;
      processors[channel].step(input, completed);
    }
    out << "\n";
    for (const Hit& hit : completed) merge.push(hit);
    merge.release(n, merged);
  }
  merge.flush(merged);
  if (!out) {
    std::cerr << "cannot write " << out_name << "\n";
    return 1;
  }

  std::string hits_name = options.text("hits");
  if (!hits_name.empty()) {
    std::ofstream hits(hits_name);
    hits << "# Generated by " << command << "\n";
    hits << "# front end at reset values, every channel's pulse processor set to\n";
    print_registers(hits, registers, "#   ");
    hits << "# merged hits, word 0 then word 1, in hex\n";
    for (const Hit& hit : merged) {
      uint64_t words[2];
      encode_hit(hit, words);
      char text[40];
      std::snprintf(text, sizeof text, "%016llx %016llx\n", (unsigned long long)words[0],
                    (unsigned long long)words[1]);
      hits << text;
    }
    if (!hits) {
      std::cerr << "cannot write " << hits_name << "\n";
      return 1;
    }
  }
  std::printf("%llu samples of 16 channels written to %s, %zu hits\n", (unsigned long long)samples,
              out_name.c_str(), merged.size());
  return 0;
}

int charge(const Options& options) {
  PulseTrainSettings train;
  train.amplitude = options.number("amplitude", 8192);
  train.rise = options.number("rise-ns", 10);
  train.decay = options.number("decay-ns", 1000);
  train.noise = 0.0;
  train.baseline = options.number("baseline", 100);
  train.single_arrival = 5000.0;
  const unsigned gate = 80;

  // Baseline restorer settled on the flat baseline before the pulse
  PulseRegisters registers;
  registers.enable = true;
  registers.fast_threshold = 1024;
  PulseTrain generator(train, 1);
  FrontEnd front_end;
  PulseProcessor processor(0, registers);
  std::vector<Hit> completed;
  int64_t sum = 0;
  int32_t peak = 0;
  for (uint64_t n = 0; n < 5000 + gate; ++n) {
    PulseInput input;
    input.sample = front_end.step(generator.next(), n).sample;
    input.index = n;
    processor.step(input, completed);
    if (n >= 5000) {
      sum += processor.probe().restored;
      peak = std::max(peak, processor.probe().restored);
    }
  }

  auto field = [](int64_t value, unsigned shift) {
    PulseRegisters settings;
    settings.charge_shift = uint8_t(shift);
    return charge_from_sum(value, settings);
  };
  auto shift_needed = [&field](int64_t value) {
    unsigned shift = 0;
    while (shift < 7 && std::abs(field(value, shift)) >= CHARGE_LIMIT) ++shift;
    return shift;
  };
  auto bits = [](int64_t value) {
    unsigned count = 1;
    while (count < 63 && (uint64_t(value < 0 ? -value : value) >> (count - 1)) != 0) ++count;
    return count;
  };
  std::printf("pulse %.0f codes, decay %.0f ns, rise %.0f ns, baseline code %.0f, no noise\n", train.amplitude,
              train.decay, train.rise, train.baseline);
  std::printf("restored peak %d, %u-sample gate sum %lld (%u bits signed)\n", peak, gate, (long long)sum, bits(sum));
  for (unsigned shift = 0; shift < 3; ++shift)
    std::printf("  shift %u: charge %d%s\n", shift, field(sum, shift),
                std::abs(field(sum, shift)) >= CHARGE_LIMIT ? " (saturated)" : "");
  int64_t full_code = 16383LL * gate;
  int64_t full_sample = 32767LL * gate;
  std::printf("bound, 16383 codes for %u samples: %lld (%u bits signed), shift %u needed\n", gate,
              (long long)full_code, bits(full_code), shift_needed(full_code));
  std::printf("bound, 32767 for %u samples: %lld (%u bits signed), shift %u needed\n", gate, (long long)full_sample,
              bits(full_sample), shift_needed(full_sample));
  return std::abs(field(sum, 0)) < CHARGE_LIMIT ? 0 : 1;
}

// Gaussian fitted to a histogram as a parabola in ln N, weighted by N, over the bins of at least
// five entries within 2.5 sigma of the clipped estimate. Bin edges lie at origin + i * bin.
struct GaussianFit {
  double mean = 0.0;
  double sigma = 0.0;
  size_t entries = 0;
  unsigned bins = 0;
  bool ok = false;
};

GaussianFit fit_gaussian(const std::vector<double>& values, double bin, double origin, double least_width) {
  GaussianFit fit;
  LineFigures first = line_figures(values, least_width);
  if (first.count < 10 || first.sigma <= 0.0) return fit;
  if (bin <= 0.0) bin = first.sigma / 4.0;

  // Histogram
  double low = origin + std::floor((first.mean - 2.5 * first.sigma - origin) / bin) * bin;
  size_t count = size_t(std::ceil(5.0 * first.sigma / bin)) + 2;
  std::vector<double> histogram(count, 0.0);
  for (double value : values) {
    double position = (value - low) / bin;
    if (position >= 0.0 && position < double(count)) histogram[size_t(position)] += 1.0;
  }

  // Normal equations in x = (centre - mean) / sigma
  double sums[5] = {};
  double moments[3] = {};
  for (size_t i = 0; i < count; ++i) {
    double entries = histogram[i];
    if (entries < 5.0) continue;
    double x = (low + (double(i) + 0.5) * bin - first.mean) / first.sigma;
    double y = std::log(entries);
    double power = entries;
    for (double& sum : sums) {
      sum += power;
      power *= x;
    }
    moments[0] += entries * y;
    moments[1] += entries * y * x;
    moments[2] += entries * y * x * x;
    ++fit.bins;
    fit.entries += size_t(entries);
  }
  if (fit.bins < 4) return fit;

  double matrix[3][4];
  for (int row = 0; row < 3; ++row) {
    for (int column = 0; column < 3; ++column) matrix[row][column] = sums[row + column];
    matrix[row][3] = moments[row];
  }
  for (int pivot = 0; pivot < 3; ++pivot) {
    if (std::fabs(matrix[pivot][pivot]) < 1e-12) return fit;
    for (int row = 0; row < 3; ++row) {
      if (row == pivot) continue;
      double factor = matrix[row][pivot] / matrix[pivot][pivot];
      for (int column = pivot; column < 4; ++column) matrix[row][column] -= factor * matrix[pivot][column];
    }
  }
  double linear = matrix[1][3] / matrix[1][1];
  double square = matrix[2][3] / matrix[2][2];
  if (!(square < 0.0)) return fit;
  fit.sigma = first.sigma * std::sqrt(-1.0 / (2.0 * square));
  fit.mean = first.mean - first.sigma * linear / (2.0 * square);
  fit.ok = std::isfinite(fit.mean) && std::isfinite(fit.sigma);
  return fit;
}

// One channel of the model on a pulse train, from a fresh start
std::vector<Hit> run_channel(const PulseTrainSettings& train, const PulseRegisters& registers, uint64_t samples,
                             uint64_t seed, std::vector<double>* arrivals = nullptr) {
  PulseTrain generator(train, seed);
  FrontEnd front_end;
  PulseProcessor processor(0, registers);
  std::vector<Hit> completed;
  for (uint64_t n = 0; n < samples; ++n) {
    PulseInput input;
    input.sample = front_end.step(generator.next(), n).sample;
    input.index = n;
    input.timestamp = n;
    processor.step(input, completed);
  }
  if (arrivals) *arrivals = generator.arrivals();
  return completed;
}

// White-noise gain of a hit's energy per code of noise, in units of the step height: the
// trapezoid at the energy sample less the energy baseline, which averages the trapezoid up to
// 17 samples before the arming sample when the samples before it were quiet
double energy_noise_gain_with_baseline(const PulseRegisters& r) {
  std::vector<double> trapezoid = energy_weights(r);

  double weight = std::ldexp(1.0, -int(r.energy_baseline_bits()));
  size_t terms = size_t(std::ceil(12.0 / weight));
  size_t offset = r.energy_samples() + BASELINE_DELAY + 1;
  std::vector<double> filter(offset + terms + trapezoid.size(), 0.0);
  for (size_t j = 0; j < trapezoid.size(); ++j) filter[j] += trapezoid[j];
  double share = weight;
  for (size_t i = 0; i < terms; ++i, share *= 1.0 - weight)
    for (size_t j = 0; j < trapezoid.size(); ++j) filter[offset + i + j] -= share * trapezoid[j];
  double sum = 0.0;
  for (double tap : filter) sum += tap * tap;
  return std::sqrt(sum);
}

int energy(const Options& options) {
  PulseTrainSettings train = train_settings(options);
  train.amplitude = options.number("amplitude", 5000);
  train.noise = options.number("noise", 4);
  PulseRegisters registers = pulse_registers(options, train);
  uint64_t seed = uint64_t(options.number("seed", 1));
  double duration = options.number("duration-ms", 1000);
  uint64_t samples = uint64_t(duration * 1e6 / train.sample_period);
  uint64_t warmup = 20000;
  unsigned span = registers.rise_samples() + registers.gap_samples();

  std::vector<Hit> completed = run_channel(train, registers, samples, seed);
  std::vector<double> energies;
  size_t hits = 0;
  for (const Hit& hit : completed) {
    if (hit.arm_index < warmup || hit.arm_index + 4 * span > samples) continue;
    ++hits;
    if (!(hit.flags & (FLAG_PILEUP | FLAG_CLOCK_LOSS))) energies.push_back(hit.energy);
  }
  GaussianFit fit = fit_gaussian(energies, 1.0, -0.5, 0.5);
  LineFigures clipped = line_figures(energies);

  double units_per_code = (std::ldexp(1.0, registers.pz_shift & 0xF) + (registers.pz_multiplier & 0x1FFFF)) *
                          registers.rise_samples() * registers.energy_gain /
                          std::ldexp(65536.0, registers.energy_shift & 0x3F);
  double white = std::sqrt(train.noise * train.noise + 1.0 / 12.0) * energy_noise_gain_with_baseline(registers) *
                 units_per_code;
  double step = registers.energy_gain / 65536.0;
  double expected = 2.3548 * std::sqrt(white * white + 2.0 * step * step / 12.0 + 1.0 / 12.0);

  std::printf("pulses: amplitude %.1f codes, rise %.1f ns, decay %.1f ns, noise %.2f codes rms, baseline %.1f\n",
              train.amplitude, train.rise, train.decay, train.noise, train.baseline);
  std::printf("rate %.0f counts/s, %.1f ms, seed %llu\n", train.rate, duration, (unsigned long long)seed);
  print_registers(std::cout, registers, "registers: ");
  std::printf("hits %zu (first %llu samples and last %u left out), %zu without pile-up or clock-loss flag\n", hits,
              (unsigned long long)warmup, 4 * span, energies.size());
  if (!fit.ok || energies.size() < 100) {
    std::printf("FAIL: no Gaussian fit to the line (%zu clean hits)\n", energies.size());
    return 1;
  }
  double fwhm = 2.3548 * fit.sigma;
  std::printf("fit: Gaussian on %u bins of 1 unit within 2.5 sigma, %zu hits\n", fit.bins, fit.entries);
  std::printf("peak %.2f units (%.4f units per code), sigma %.3f units\n", fit.mean, fit.mean / train.amplitude,
              fit.sigma);
  std::printf("FWHM %.2f units, %.4f%% of the peak, %.3f codes\n", fwhm, 100.0 * fwhm / fit.mean,
              fwhm * train.amplitude / fit.mean);
  std::printf("clipped estimate: FWHM %.2f units (2.3548 rms of %zu hits within 3 sigma)\n", 2.3548 * clipped.sigma,
              clipped.count);
  std::printf("expected from white noise through the filter and the energy baseline, with the rounding of e, eb "
              "and the energy: FWHM %.2f units\n",
              expected);
  return 0;
}

// Hits of two noise-free pulses the given number of samples apart, the first one at a fraction
// of a sample after sample 1,000. A pulse at sample 0 can leave them on its tail at a given level.
std::vector<Hit> pulse_pair(const PulseTrainSettings& train, const PulseRegisters& registers, double phase,
                            double separation, double tail = 0.0) {
  const double first = 1000.0 + phase;
  PulseTrainSettings one = train;
  one.noise = 0.0;
  one.single_arrival = first;
  PulseTrainSettings two = one;
  two.baseline = 0.0;
  two.single_arrival = first + separation;
  PulseTrainSettings earlier = two;
  earlier.single_arrival = 0.0;
  earlier.amplitude = tail * std::exp(first * train.sample_period / train.decay);
  PulseTrain first_pulse(one, 1);
  PulseTrain second_pulse(two, 1);
  PulseTrain earlier_pulse(earlier, 1);
  FrontEnd front_end;
  PulseProcessor processor(0, registers);
  std::vector<Hit> completed;
  uint64_t samples = uint64_t(first + separation) + registers.energy_samples() + registers.long_gate_samples() + 200;
  for (uint64_t n = 0; n < samples; ++n) {
    PulseInput input;
    uint16_t code = uint16_t(std::min(first_pulse.next() + second_pulse.next() + earlier_pulse.next(), 16383));
    input.sample = front_end.step(code, n).sample;
    input.index = n;
    input.timestamp = n;
    processor.step(input, completed);
  }
  return completed;
}

// Share of hits without a pile-up mark for Poisson pulses of rate per sample, when a pulse
// arms only if the previous pulse came at least tau earlier (a later pulse within tau extends
// the dead time) and a hit is marked by an arming up to before samples ahead of it or up to after
// samples behind it. Solves the two renewal equations on a grid of a hundredth of a sample.
double unmarked_share(double rate, double tau, unsigned before, unsigned after) {
  const double step = 0.01;
  size_t reach = size_t(std::lround(tau / step));

  // No arming within L after an arming pulse
  size_t after_points = size_t(std::lround(after / step)) + 1;
  std::vector<double> quiet(after_points, 1.0);
  for (size_t i = reach + 1; i < after_points; ++i) {
    double sum = std::exp(-rate * i * step);
    for (size_t j = 1; j <= reach; ++j) sum += rate * step * std::exp(-rate * j * step) * quiet[i - j];
    quiet[i] = sum;
  }

  // The chain of close pulses behind a pulse reaches beyond L
  double span = std::max(double(before) - tau, 0.0);
  size_t before_points = size_t(std::lround(span / step)) + 1;
  std::vector<double> beyond(before_points, 0.0);
  for (size_t i = 0; i < before_points; ++i) {
    double sum = 0.0;
    for (size_t j = 1; j <= reach; ++j)
      sum += rate * step * std::exp(-rate * j * step) * (j > i ? 1.0 : beyond[i - j]);
    beyond[i] = sum;
  }

  // The previous pulse lies at tau + u behind the hit's own
  double clear_before = std::exp(-rate * span);
  for (size_t i = 1; i < before_points; ++i)
    clear_before += rate * step * std::exp(-rate * i * step) * beyond[before_points - 1 - i];
  return quiet.back() * clear_before;
}

int pileup(const Options& options) {
  PulseTrainSettings train = train_settings(options);
  train.rate = options.number("rate", 250000);
  train.amplitude = options.number("amplitude", 500);
  PulseRegisters registers = pulse_registers(options, train);
  uint64_t seed = uint64_t(options.number("seed", 1));
  double duration = options.number("duration-ms", 400);
  uint64_t samples = uint64_t(duration * 1e6 / train.sample_period);
  uint64_t warmup = 20000;
  unsigned k = registers.rise_samples();
  unsigned l = registers.gap_samples();
  unsigned delay = registers.energy_samples();
  unsigned long_gate = registers.long_gate_samples();
  unsigned search = 2 * registers.fast_samples() + registers.cfd_samples();

  std::printf("pulses: amplitude %.1f codes, rise %.1f ns, decay %.1f ns, noise %.2f codes rms, baseline %.1f\n",
              train.amplitude, train.rise, train.decay, train.noise, train.baseline);
  print_registers(std::cout, registers, "registers: ");

  // Separation scan in eighths of a sample, the first pulse on a sample
  std::printf("pairs of noise-free pulses, separation in samples:\n");
  const double step = 0.125;
  double smallest = -1.0;
  double largest = -1.0;
  unsigned scan_steps = unsigned((k + l + 40) / step);
  std::string previous;
  double range_start = 0.0;
  for (unsigned i = 0; i <= scan_steps + 1; ++i) {
    double separation = i * step;
    std::string outcome;
    if (i <= scan_steps) {
      std::vector<Hit> pair = pulse_pair(train, registers, 0.0, separation);
      unsigned marked = 0;
      for (const Hit& hit : pair) marked += (hit.flags & FLAG_PILEUP) ? 1 : 0;
      if (marked && smallest < 0.0) smallest = separation;
      if (marked) largest = separation;
      outcome = std::to_string(pair.size()) + " hit(s), " + std::to_string(marked) + " marked";
    }
    if (outcome != previous) {
      if (!previous.empty()) std::printf("  %.3f to %.3f: %s\n", range_start, separation - step, previous.c_str());
      previous = outcome;
      range_start = separation;
    }
  }
  if (smallest < 0.0) {
    std::printf("FAIL: no separation up to %u samples was marked\n", k + l + 40);
    return 1;
  }
  std::printf("first pulse on a sample: smallest marked separation %.3f samples, largest %.3f\n", smallest, largest);

  // Resolving time in the train over the first pulse's phase, in sixteenths of a sample. Between
  // pulses the tails of earlier ones pull the fast filter down by about rho A kf^2, which makes the
  // train resolve closer pulses than a pair alone, so the pairs sit on a tail at the train's mean level.
  double rate = train.rate * train.sample_period * 1e-9;
  double tail = rate * train.amplitude * train.decay / train.sample_period;
  const unsigned phases = 16;
  double resolving_sum = 0.0;
  double resolving_least = 1e9;
  double resolving_most = 0.0;
  for (unsigned phase = 0; phase < phases; ++phase) {
    double separation = 0.0;
    while (separation < smallest + 4.0) {
      unsigned marked = 0;
      for (const Hit& hit : pulse_pair(train, registers, double(phase) / phases, separation, tail))
        marked += (hit.flags & FLAG_PILEUP) ? 1 : 0;
      if (marked) break;
      separation += 1.0 / phases;
    }
    resolving_sum += separation;
    resolving_least = std::min(resolving_least, separation);
    resolving_most = std::max(resolving_most, separation);
  }
  double resolving = resolving_sum / phases;
  std::printf("on a tail of %.0f codes, over %u phases of the first pulse: smallest marked separation %.4f to %.4f "
              "samples, mean tau %.4f (%.0f ns)\n",
              tail, phases, resolving_least, resolving_most, resolving, resolving * train.sample_period);

  // Poisson train
  std::vector<double> arrivals;
  std::vector<Hit> completed = run_channel(train, registers, samples, seed, &arrivals);
  size_t hits = 0;
  size_t marked = 0;
  size_t pulses = 0;
  for (const Hit& hit : completed) {
    if (hit.arm_index < warmup || hit.arm_index + 4 * (k + l) > samples) continue;
    ++hits;
    if (hit.flags & FLAG_PILEUP) ++marked;
  }
  for (double arrival : arrivals)
    if (arrival >= warmup && arrival + 4 * (k + l) <= samples) ++pulses;

  // Windows of the marking rules. The closed form needs fixed windows: the long gate closes before
  // the energy sample, and the gate rule lies inside the energy span rule.
  std::printf("rate %.0f counts/s, %.1f ms, seed %llu\n", train.rate, duration, (unsigned long long)seed);
  std::printf("hits %zu, pulses %zu (%.3f hits per pulse), first %llu samples and last %u left out\n", hits, pulses,
              pulses ? double(hits) / pulses : 0.0, (unsigned long long)warmup, 4 * (k + l));
  if (hits < 1000) {
    std::printf("FAIL: too few hits (%zu)\n", hits);
    return 1;
  }
  if (k + l <= delay || long_gate + search - 1 > delay || long_gate + search - 2 > k + l - delay - 1) {
    std::printf("FAIL: the gates move the marking windows, so the closed form does not hold\n");
    return 1;
  }
  double fraction = double(marked) / hits;
  double error = std::sqrt(fraction * (1.0 - fraction) / hits);
  unsigned before = k + l - delay - 1;
  unsigned after = delay;
  double window = double(before + after) - 2.0 * resolving;
  double closed_form = 1.0 - std::exp(-rate * window);
  double expected = 1.0 - unmarked_share(rate, resolving, before, after);
  std::printf("hits per pulse expected exp(-rho tau) = %.4f\n", std::exp(-rate * resolving));
  std::printf("marked %zu of %zu hits: %.4f +- %.4f\n", marked, hits, fraction, error);
  std::printf("expected with rho %.6f per sample, Wb = k + l - E - 1 = %u, Wa = E = %u, tau = %.4f:\n", rate, before,
              after, resolving);
  std::printf("  1 - exp(-rho (Wb + Wa - 2 tau)) = %.4f\n", closed_form);
  std::printf("  with chains of pulses closer than tau = %.4f, difference %.4f, %.1f standard errors\n", expected,
              fraction - expected, (fraction - expected) / error);
  return 0;
}

// Short-to-long ratios of the clean hits of one pulse shape at one amplitude
struct RatioRun {
  std::vector<double> ratios;
  GaussianFit fit;
  double long_charge = 0.0;
  size_t hits = 0;
};

RatioRun ratio_run(const PulseTrainSettings& train, const PulseRegisters& registers, uint64_t samples, uint64_t seed) {
  RatioRun run;
  double long_sum = 0.0;
  for (const Hit& hit : run_channel(train, registers, samples, seed)) {
    if (hit.arm_index < 20000) continue;
    ++run.hits;
    int32_t long_charge = charge_value(hit.long_gate);
    if ((hit.flags & (FLAG_PILEUP | FLAG_CLOCK_LOSS)) || long_charge <= 0) continue;
    run.ratios.push_back(double(charge_value(hit.short_gate)) / long_charge);
    long_sum += long_charge;
  }
  if (!run.ratios.empty()) run.long_charge = long_sum / run.ratios.size();
  run.fit = fit_gaussian(run.ratios, 0.0, 0.0, 0.0);
  return run;
}

int psd(const Options& options) {
  PulseTrainSettings train = train_settings(options);
  train.rise = options.number("rise-ns", 40);
  train.decay = options.number("decay-ns", 50);
  train.slow_decay = options.number("slow-decay-ns", 400);
  double fractions[2] = {options.number("slow-fraction", 0.1), options.number("second-slow-fraction", 0.3)};
  double high = options.number("amplitude", 2000);
  double amplitudes[2] = {high, high / 10.0};
  uint64_t seed = uint64_t(options.number("seed", 1));
  double duration = options.number("duration-ms", 400);
  uint64_t samples = uint64_t(duration * 1e6 / train.sample_period);

  // Reset values, but a threshold for the smaller pulses and no charge shift
  PulseRegisters registers;
  registers.enable = true;
  registers.fast_threshold = uint32_t(options.number("fast-threshold", 64));
  registers.cfd_fraction = uint8_t(options.number("cfd-fraction", 128));
  registers.energy_delay = uint16_t(options.number("energy-delay", 180));
  registers.pre_gate = uint8_t(options.number("pre-gate", 4));
  registers.short_gate = uint8_t(options.number("short-gate", 8));
  registers.long_gate = uint8_t(options.number("long-gate", 40));
  registers.charge_shift = uint8_t(options.number("charge-shift", 0));

  std::printf("pulses: rise %.1f ns, decays %.1f and %.1f ns, slow fractions %.3f and %.3f, noise %.2f codes rms, "
              "baseline %.1f\n",
              train.rise, train.decay, train.slow_decay, fractions[0], fractions[1], train.noise, train.baseline);
  std::printf("rate %.0f counts/s, %.1f ms per run, seed %llu\n", train.rate, duration, (unsigned long long)seed);
  print_registers(std::cout, registers, "registers: ");

  bool failed = false;
  RatioRun runs[2][2];
  for (int shape = 0; shape < 2; ++shape)
    for (int level = 0; level < 2; ++level) {
      PulseTrainSettings pulses = train;
      pulses.slow_fraction = fractions[shape];
      pulses.amplitude = amplitudes[level];
      runs[shape][level] = ratio_run(pulses, registers, samples, seed + shape);
      const RatioRun& run = runs[shape][level];
      if (!run.fit.ok || run.ratios.size() < 500) {
        std::printf("FAIL: slow fraction %.3f at %.0f codes: no fit to the ratio (%zu clean hits)\n",
                    fractions[shape], amplitudes[level], run.ratios.size());
        failed = true;
        continue;
      }
      std::printf("slow fraction %.3f, amplitude %.0f codes: %zu hits, %zu clean, mean long charge %.0f, "
                  "ratio peak %.4f, FWHM %.4f (fit on %u bins, %zu hits)\n",
                  fractions[shape], amplitudes[level], run.hits, run.ratios.size(), run.long_charge, run.fit.mean,
                  2.3548 * run.fit.sigma, run.fit.bins, run.fit.entries);
    }
  if (failed) return 1;

  // Histogram at the higher amplitude
  const GaussianFit& narrow = runs[0][0].fit;
  const GaussianFit& wide = runs[1][0].fit;
  double low = std::min(narrow.mean - 4 * narrow.sigma, wide.mean - 4 * wide.sigma);
  double bin = (std::max(narrow.mean + 4 * narrow.sigma, wide.mean + 4 * wide.sigma) - low) / 40.0;
  std::printf("short-to-long ratio histogram at %.0f codes (bin start, slow fraction %.3f, %.3f):\n", amplitudes[0],
              fractions[0], fractions[1]);
  for (int i = 0; i < 40; ++i) {
    size_t counts[2] = {0, 0};
    for (int shape = 0; shape < 2; ++shape)
      for (double ratio : runs[shape][0].ratios)
        if (ratio >= low + i * bin && ratio < low + (i + 1) * bin) ++counts[shape];
    std::printf("  %.4f %6zu %6zu\n", low + i * bin, counts[0], counts[1]);
  }

  // Figure of merit
  for (int level = 0; level < 2; ++level) {
    const GaussianFit& first = runs[0][level].fit;
    const GaussianFit& second = runs[1][level].fit;
    double merit = std::fabs(second.mean - first.mean) / (2.3548 * (first.sigma + second.sigma));
    std::printf("FOM at %.0f codes: %.3f (separation %.4f, FWHM %.4f and %.4f)\n", amplitudes[level], merit,
                std::fabs(second.mean - first.mean), 2.3548 * first.sigma, 2.3548 * second.sigma);
  }

  // Walk: the ratio at the two amplitudes against the change from moving the short gate by one sample
  for (int shape = 0; shape < 2; ++shape) {
    PulseTrainSettings pulses = train;
    pulses.slow_fraction = fractions[shape];
    pulses.amplitude = amplitudes[0];
    double moved[2];
    for (int side = 0; side < 2; ++side) {
      PulseRegisters gate = registers;
      gate.short_gate = uint8_t(registers.short_gate_samples() + (side ? 1 : -1));
      RatioRun run = ratio_run(pulses, gate, samples, seed + shape);
      if (!run.fit.ok) {
        std::printf("FAIL: no fit to the ratio with the short gate moved\n");
        return 1;
      }
      moved[side] = std::fabs(run.fit.mean - runs[shape][0].fit.mean);
    }
    double bound = std::min(moved[0], moved[1]);
    double walk = std::fabs(runs[shape][0].fit.mean - runs[shape][1].fit.mean);
    bool within = walk < bound;
    std::printf("slow fraction %.3f: ratio %.4f at %.0f codes, %.4f at %.0f, difference %.4f, bound %.4f "
                "(short gate one sample shorter %.4f, longer %.4f): %s\n",
                fractions[shape], runs[shape][0].fit.mean, amplitudes[0], runs[shape][1].fit.mean, amplitudes[1], walk,
                bound, moved[0], moved[1], within ? "within" : "FAIL");
    if (!within) failed = true;
  }
  return failed ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  if (!parse(argc, argv, options)) {
    std::cerr << usage;
    return 2;
  }
  if (options.command == "resolution") return resolution(options);
  if (options.command == "write") return write(options, argc, argv);
  if (options.command == "charge") return charge(options);
  if (options.command == "energy") return energy(options);
  if (options.command == "pileup") return pileup(options);
  if (options.command == "psd") return psd(options);
  std::cerr << usage;
  return 2;
}
