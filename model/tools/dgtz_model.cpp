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
    "usage: dgtz_model resolution|write|charge [--option value ...]\n"
    "  pulses:  --rate 10000 --amplitude 2000 --rise-ns 50 --decay-ns 50000 --noise 2\n"
    "           --baseline 1000 --seed 1 --channels 1 --duration-ms 100\n"
    "  shaping: --rise 160 --flat 40 --fast-length 8 --fast-threshold 1024 --cfd-delay 4\n"
    "           --cfd-fraction 128 --energy-delay (rise + flat / 2) --energy-scale 4\n"
    "           --baseline-shift 8 --baseline-hold 512 --energy-baseline-shift 8\n"
    "  gates:   --pre-gate 4 --short-gate 8 --long-gate 40 --charge-shift 2\n"
    "  write:   --samples 2048 --out FILE [--hits FILE]\n";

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
                       "charge-shift"};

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

// Noise gain of the energy filter: the trapezoid at the energy sample is an
// FIR of the input over k + l samples, normalised to one per code of step
double energy_noise_gain(const PulseRegisters& r) {
  int k = int(r.rise_samples());
  int l = int(r.gap_samples());
  double one = std::ldexp(1.0, r.pz_shift & 0xF);
  double m = r.pz_multiplier & 0x1FFFF;
  double sum = 0.0;
  for (int j = 0; j < k + l; ++j) {
    double box = (j < k ? 1.0 : 0.0) - (j >= l && j < l + k ? 1.0 : 0.0);
    double trapezoid = 0.0;
    for (int a = 0; a < k; ++a)
      if (j - a >= 0 && j - a < l) trapezoid += 1.0;
    double weight = (one * trapezoid + m * box) / ((one + m) * k);
    sum += weight * weight;
  }
  return std::sqrt(sum);
}

struct LineFigures {
  double mean = 0.0;
  double sigma = 0.0;
  size_t count = 0;
};

LineFigures line_figures(std::vector<double> energies) {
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
    width = std::max(std::sqrt(std::max(squares / count - center * center, 0.0)), 0.5);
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
  std::cerr << usage;
  return 2;
}
