// Unit testbench of the image A role, a behavioural shell against the reference model
#include <array>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vdgtz_role.h"
#include "verilated.h"

#include "dgtz/formats.hpp"
#include "dgtz/front_end.hpp"
#include "dgtz/waveform.hpp"

namespace {

constexpr unsigned CHANNELS = 16;
constexpr unsigned RING = 4096;
constexpr unsigned LATENCY = 5;
constexpr unsigned BUFFERS = 2;
constexpr uint16_t ROLE_ID_WAVEFORM = 0x00A1;

// Role registers, as in wave_pkg
constexpr uint16_t WAVE_WINDOW = 0x8000;
constexpr uint16_t WAVE_PRETRIGGER = 0x8001;
constexpr uint16_t WAVE_MASK = 0x8002;
constexpr uint16_t WAVE_STATUS = 0x8003;
constexpr uint16_t WAVE_EVENTS = 0x8004;
constexpr uint16_t WAVE_CHANNEL = 0x8100;
constexpr uint16_t ZS_CONTROL = 0x0;
constexpr uint16_t ZS_BASELINE = 0x1;
constexpr uint16_t ZS_THRESHOLD = 0x2;
constexpr uint16_t FIR_CONTROL = 0x4;
constexpr uint16_t FIR_THRESHOLD = 0x5;
constexpr uint16_t FIR_COEFF = 0x8;

uint16_t channel_register(unsigned channel, uint16_t offset) { return uint16_t(WAVE_CHANNEL + 16 * channel + offset); }

template <std::size_t N>
void put_bits(VlWide<N>& wide, unsigned low, unsigned width, uint32_t value) {
  for (unsigned bit = 0; bit < width; ++bit) {
    unsigned position = low + bit;
    uint32_t mask = 1u << (position % 32);
    if (value >> bit & 1)
      wide[position / 32] |= mask;
    else
      wide[position / 32] &= ~mask;
  }
}

template <std::size_t N>
uint32_t get_bits(const VlWide<N>& wide, unsigned low, unsigned width) {
  uint32_t value = 0;
  for (unsigned bit = 0; bit < width; ++bit) {
    unsigned position = low + bit;
    value |= (wide[position / 32] >> (position % 32) & 1u) << bit;
  }
  return value;
}

struct Failure {
  std::string message;
};

[[noreturn]] void fail(const std::string& message) { throw Failure{message}; }

std::string hex(uint64_t value) {
  char text[32];
  std::snprintf(text, sizeof text, "%016" PRIx64, value);
  return text;
}

// Register settings mirrored by the bench
struct Settings {
  dgtz::WindowRegisters window{1024, 256, 0xFFFF};
  std::array<dgtz::ZeroSuppressRegisters, CHANNELS> suppress{};
  std::array<dgtz::FirRegisters, CHANNELS> fir{};

  Settings() {
    for (auto& zs : suppress) zs = dgtz::ZeroSuppressRegisters{false, 0, 0, 0, 0};
    for (auto& f : fir) {
      f.coefficient.fill(0);
      f.shift = 0;
      f.enable = false;
      f.threshold = 0;
    }
  }
};

struct Accepted {
  dgtz::TriggerInfo info;
  Settings settings;
  bool synced = true;
  bool stale = false;
};

struct Request {
  uint64_t index = 0;
  uint8_t flags = 0;
  bool stale = false;
};

// Behavioural shell around the role: strobes and samples through the model's front ends, a ring
// with the shell's two-cycle read, a trigger source with the free-buffer credit, capture faults
// and an event sink that compares every event with the model
class Bench {
 public:
  std::unique_ptr<Vdgtz_role> top;
  uint64_t cycle = 0;

  // Stimulus
  std::function<uint16_t(unsigned, uint64_t)> raw = [](unsigned, uint64_t) { return uint16_t(8192); };
  std::function<bool(uint64_t)> ready = [](uint64_t) { return true; };

  // Event FIFO of 512 words in place of ready, drained at drain_rate(cycle) words per cycle
  std::function<double(uint64_t)> drain_rate;
  double fifo_fill = 0.0;
  bool synced = true;
  uint8_t epoch = 1;
  uint64_t restart_index = 0;
  uint64_t fault_cycle = UINT64_MAX;
  bool role_triggers = false;
  // Channels whose role_trigger is not compared with the model
  uint16_t unchecked_triggers = 0;
  double poisson_per_sample = 0.0;
  std::mt19937_64 random{12345};

  // Counters
  unsigned events = 0;
  unsigned refused = 0;
  unsigned accepted_count = 0;
  std::array<unsigned, CHANNELS> trigger_edges{};
  uint64_t event_words_total = 0;
  unsigned overwrite_events = 0;
  uint64_t last_event_span = 0;

  Settings settings;

  explicit Bench() : top(new Vdgtz_role) {
    top->clk = 0;
    top->rst = 1;
    top->eval();
  }

  // One processing clock cycle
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

  // Runs until the presented sample index reaches index
  void run_to_index(uint64_t index) {
    while (!started_ || next_index_ <= index) step();
  }

  uint64_t presented_index() const { return next_index_ == 0 ? 0 : next_index_ - 1; }

  void reset(unsigned cycles = 4) {
    rst_ = true;
    for (unsigned i = 0; i < cycles; ++i) {
      step();
      if (top->event_valid || top->reg_ack || top->buffer_free || top->role_trigger)
        fail("an output is active while rst is asserted");
    }
    rst_ = false;
  }

  // Register access: request in this cycle, acknowledge within 16 cycles
  uint32_t access(bool write, uint16_t address, uint32_t data) {
    reg_req_ = true;
    reg_write_ = write;
    reg_addr_ = address;
    reg_wdata_ = data;
    acks_expected_ = 1;
    step();
    reg_req_ = false;
    for (unsigned wait = 0; wait < 16 && acks_expected_ > 0; ++wait) step();
    if (acks_expected_ > 0) fail("no reg_ack within 16 cycles at " + hex(address));
    for (unsigned wait = 0; wait < 4; ++wait) step();
    if (write) mirror(address, data);
    return last_rdata_;
  }

  void write(uint16_t address, uint32_t data) { access(true, address, data); }
  uint32_t read(uint16_t address) { return access(false, address, 0); }

  void request(uint64_t index, uint8_t flags = dgtz::FLAG_SOFTWARE, bool stale = false) {
    requests_.push_back(Request{index, flags, stale});
  }

  // Runs until every accepted trigger has left as an event and the role reports idle
  void drain(uint64_t limit = 400000) {
    uint64_t start = cycle;
    while (!requests_.empty() || !expected_.empty() || !top->role_idle || trigger_pending_) {
      step();
      if (cycle - start > limit) fail("role did not drain");
    }
    if (credit_ != BUFFERS) fail("credit is " + std::to_string(credit_) + " after draining");
  }

  unsigned outstanding() const { return unsigned(expected_.size()); }

 private:
  // Shell state
  bool rst_ = true;
  bool started_ = false;
  unsigned start_delay_ = 0;
  bool strobe_ = false;
  uint64_t next_index_ = 0;
  uint64_t index_out_ = 0;
  std::array<uint16_t, CHANNELS> sample_out_{};
  std::array<uint8_t, CHANNELS> flags_out_{};
  std::array<dgtz::FrontEnd, CHANNELS> front_;
  std::array<dgtz::TriggerFir, CHANNELS> fir_;
  std::vector<std::array<uint16_t, CHANNELS>> history_;
  std::vector<uint16_t> fir_rise_;
  std::array<std::array<uint16_t, RING>, CHANNELS> ring_{};
  std::array<uint16_t, CHANNELS> ring_addr_reg_{}, ring_data_reg_{};
  bool fault_ = false;
  bool fault_seen_ = false;
  uint64_t fault_first_ = 0;
  uint16_t role_trigger_expected_ = 0;

  // Triggers
  std::deque<Request> requests_;
  std::deque<Accepted> expected_;
  unsigned credit_ = BUFFERS;
  bool trigger_pending_ = false;
  bool trigger_valid_ = false;
  Accepted trigger_out_;
  uint32_t trigger_number_ = 0;

  // Event sink
  std::vector<uint64_t> words_;
  bool last_valid_ = false, last_ready_ = false, last_last_ = false;
  uint64_t last_data_ = 0;
  unsigned sent_not_freed_ = 0;
  uint64_t event_first_cycle_ = 0;

  // Registers
  bool reg_req_ = false, reg_write_ = false;
  uint16_t reg_addr_ = 0;
  uint32_t reg_wdata_ = 0;
  int acks_expected_ = 0;
  uint32_t last_rdata_ = 0;

  void apply_inputs() {
    top->rst = rst_;
    top->sample_strobe = strobe_;
    for (unsigned c = 0; c < CHANNELS; ++c) {
      put_bits(top->sample, 16 * c, 16, sample_out_[c]);
      put_bits(top->ring_data, 16 * c, 16, ring_data_reg_[c]);
    }
    uint32_t flags = 0;
    for (unsigned c = 0; c < CHANNELS; ++c) flags |= uint32_t(flags_out_[c]) << (2 * c);
    top->sample_flags = flags;
    top->sample_index = index_out_;
    top->timestamp = index_out_;
    top->timestamp_epoch = epoch;
    top->timestamp_synced = synced;
    top->restart_index = restart_index;
    top->capture_fault = fault_;
    top->trigger_valid = trigger_valid_;
    top->trigger_index = trigger_out_.info.index;
    top->trigger_time = trigger_out_.info.time;
    top->trigger_epoch = trigger_out_.info.epoch;
    top->trigger_number = trigger_out_.info.number;
    top->trigger_flags = trigger_out_.info.flags;
    if (drain_rate) {
      fifo_fill = std::max(0.0, fifo_fill - drain_rate(cycle));
      top->event_ready = !rst_ && fifo_fill <= 511.0;
    } else {
      top->event_ready = !rst_ && ready(cycle);
    }
    top->reg_req = reg_req_;
    top->reg_write = reg_write_;
    top->reg_addr = reg_addr_;
    top->reg_wdata = reg_wdata_;
  }

  void observe() {
    if (rst_) {
      last_valid_ = false;
      return;
    }

    // Constants
    if (top->buffer_count != BUFFERS || top->trigger_latency != LATENCY || top->role_id != ROLE_ID_WAVEFORM)
      fail("constant outputs differ from the stated values");

    // Trigger FIR, checked in every cycle
    if (strobe_) {
      uint64_t n = index_out_;
      role_trigger_expected_ = n >= LATENCY ? fir_rise_[n - LATENCY] : 0;
    }
    if ((top->role_trigger ^ role_trigger_expected_) & ~unchecked_triggers & 0xFFFF)
      fail("role_trigger " + hex(top->role_trigger) + " expected " + hex(role_trigger_expected_) + " at index " +
           std::to_string(index_out_));
    if (strobe_)
      for (unsigned c = 0; c < CHANNELS; ++c) trigger_edges[c] += top->role_trigger >> c & 1;
    if (role_triggers && strobe_ && top->role_trigger) request(index_out_ - LATENCY, dgtz::FLAG_ROLE_TRIGGER);

    // Registers
    if (top->reg_ack) {
      if (acks_expected_ <= 0) fail("reg_ack without an outstanding request");
      --acks_expected_;
      last_rdata_ = top->reg_rdata;
    }

    // Event stream rules: a word offered stays until it is taken
    bool ready_now = top->event_ready;
    if (last_valid_ && !last_ready_) {
      if (!top->event_valid) fail("event_valid dropped before the word was taken");
      if (top->event_data != last_data_ || top->event_last != last_last_)
        fail("event word changed before it was taken");
    }
    last_valid_ = top->event_valid;
    last_ready_ = ready_now;
    last_data_ = top->event_data;
    last_last_ = top->event_last;

    if (top->event_valid && ready_now) {
      fifo_fill += 1.0;
      if (words_.empty()) event_first_cycle_ = cycle;
      words_.push_back(top->event_data);
      if (top->event_last) {
        check_event();
        words_.clear();
        ++sent_not_freed_;
      }
    }

    if (top->buffer_free) {
      if (sent_not_freed_ == 0) fail("buffer_free without a completed event");
      --sent_not_freed_;
      ++credit_;
      if (credit_ > BUFFERS) fail("buffer_free beyond the buffer count");
    }
  }

  void advance() {
    // Ring read, two cycles from address to data
    std::array<uint16_t, CHANNELS> addr_now{};
    for (unsigned c = 0; c < CHANNELS; ++c) addr_now[c] = uint16_t(get_bits(top->ring_addr, 12 * c, 12));
    for (unsigned c = 0; c < CHANNELS; ++c) ring_data_reg_[c] = ring_[c][ring_addr_reg_[c]];
    ring_addr_reg_ = addr_now;

    // The ring word of a sample is written in the cycle of the next strobe, after this cycle's
    // read, so an address presented one cycle before that strobe reads the old word
    if (!rst_ && strobe_ && index_out_ > 0)
      for (unsigned c = 0; c < CHANNELS; ++c) ring_[c][(index_out_ - 1) % RING] = history_[index_out_ - 1][c];

    trigger_valid_ = false;
    if (rst_) {
      started_ = false;
      start_delay_ = 0;
      strobe_ = false;
      next_index_ = 0;
      index_out_ = 0;
      history_.clear();
      fir_rise_.clear();
      for (auto& f : front_) f.reset();
      for (auto& f : fir_) f.reset();
      requests_.clear();
      expected_.clear();
      credit_ = BUFFERS;
      trigger_pending_ = false;
      trigger_number_ = 0;
      words_.clear();
      sent_not_freed_ = 0;
      fault_ = false;
      fault_seen_ = false;
      role_trigger_expected_ = 0;
      return;
    }

    // Capture fault, a level until the next reset
    if (cycle + 1 >= fault_cycle) fault_ = true;
    if (fault_ && !fault_seen_) {
      fault_seen_ = true;
      fault_first_ = next_index_ == 0 ? 0 : next_index_ - 1;
    }

    // Strobe every second cycle
    if (!started_) {
      if (++start_delay_ >= 3) started_ = true;
    }
    bool strobe_next = started_ && !strobe_;
    if (strobe_next) {
      uint64_t n = next_index_++;
      std::array<uint16_t, CHANNELS> words{};
      uint16_t rise = 0;
      for (unsigned c = 0; c < CHANNELS; ++c) {
        dgtz::FrontEndOutput out = front_[c].step(raw(c, n), n);
        sample_out_[c] = uint16_t(out.sample);
        flags_out_[c] = out.flags;
        words[c] = out.ring_word;
        fir_[c].registers = settings.fir[c];
        if (fir_[c].step(out.sample)) rise |= uint16_t(1u << c);
      }
      history_.push_back(words);
      fir_rise_.push_back(rise);
      index_out_ = n;
      if (poisson_per_sample > 0.0 && std::uniform_real_distribution<double>(0.0, 1.0)(random) < poisson_per_sample)
        request(n);
    }
    strobe_ = strobe_next;

    // Trigger source: one trigger per cycle at most, refused without credit, while busy or faulty
    if (!trigger_pending_ && !requests_.empty() && requests_.front().index <= presented_index() && started_) {
      Request r = requests_.front();
      requests_.pop_front();
      if (credit_ > 0 && !top->role_busy && !fault_) {
        --credit_;
        Accepted a;
        a.info.index = r.index;
        a.info.time = r.index;
        a.info.epoch = epoch;
        a.info.number = trigger_number_++;
        a.info.flags = r.flags;
        a.settings = settings;
        a.synced = synced;
        a.stale = r.stale;
        trigger_out_ = a;
        trigger_pending_ = true;
        ++accepted_count;
      } else {
        ++refused;
      }
    }
    if (trigger_pending_) {
      trigger_valid_ = true;
      trigger_pending_ = false;
      expected_.push_back(trigger_out_);
    }
  }

  void mirror(uint16_t address, uint32_t data) {
    if (address == WAVE_WINDOW) settings.window.length = uint16_t(std::min<uint32_t>(std::max<uint32_t>(data, 1), 1024));
    if (address == WAVE_PRETRIGGER) settings.window.pretrigger = uint16_t(std::min<uint32_t>(data, 1023));
    if (address == WAVE_MASK) settings.window.channel_mask = uint16_t(data);
    if ((address & 0xFF00) == WAVE_CHANNEL) {
      unsigned c = address >> 4 & 0xF;
      unsigned offset = address & 0xF;
      auto& zs = settings.suppress[c];
      auto& fir = settings.fir[c];
      if (offset == ZS_CONTROL) {
        zs.enable = data & 1;
        zs.lead = uint8_t(data >> 8 & 0xF);
        zs.trail = uint8_t(data >> 12 & 0xF);
      }
      if (offset == ZS_BASELINE) zs.baseline = uint16_t(data & 0x3FFF);
      if (offset == ZS_THRESHOLD) zs.threshold = uint16_t(data & 0x3FFF);
      if (offset == FIR_CONTROL) {
        fir.enable = data & 1;
        fir.shift = uint8_t(data >> 8 & 0x1F);
      }
      if (offset == FIR_THRESHOLD) fir.threshold = int32_t(data);
      if (offset >= FIR_COEFF) fir.coefficient[offset - FIR_COEFF] = int16_t(data & 0xFFFF);
    }
  }

  void check_event() {
    if (expected_.empty()) fail("event without an accepted trigger");
    Accepted a = expected_.front();
    expected_.pop_front();

    // Window contents as the role must have copied them
    const dgtz::WindowRegisters& window = a.settings.window;
    int64_t first = dgtz::window_start(a.info.index, window);
    unsigned length = window.effective_length();
    int64_t last = first + int64_t(length) - 1;
    bool lost = fault_seen_ && last >= int64_t(fault_first_);
    dgtz::ChannelWindows windows;
    std::array<uint8_t, CHANNELS> channel_flags{};
    for (unsigned c = 0; c < CHANNELS; ++c) {
      windows[c].resize(length);
      for (unsigned i = 0; i < length; ++i) {
        int64_t s = first + int64_t(i);
        if (lost && s >= int64_t(fault_first_))
          windows[c][i] = 0;
        else if (a.stale)
          windows[c][i] = history_.at(size_t(s) + RING)[c];
        else if (s < 0)
          windows[c][i] = 0;
        else
          windows[c][i] = history_.at(size_t(s))[c];
      }
      channel_flags[c] = uint8_t((lost ? dgtz::FLAG_CLOCK_LOSS : 0) | (a.stale ? dgtz::FLAG_RING_OVERWRITE : 0));
    }
    dgtz::TriggerInfo info = a.info;
    if (!a.synced) info.flags |= dgtz::FLAG_UNSYNCED;
    dgtz::Event event = dgtz::assemble_event(window, a.settings.suppress, info, windows, channel_flags, restart_index);
    std::vector<uint64_t> expected = dgtz::encode_event(event);

    for (size_t i = 0; i < std::max(expected.size(), words_.size()); ++i) {
      uint64_t want = i < expected.size() ? expected[i] : 0;
      uint64_t got = i < words_.size() ? words_[i] : 0;
      if (i >= expected.size() || i >= words_.size() || want != got)
        fail("event " + std::to_string(a.info.number) + " word " + std::to_string(i) + " is " + hex(got) +
             ", expected " + hex(want) + " (" + std::to_string(words_.size()) + " words, expected " +
             std::to_string(expected.size()) + ")");
    }
    if (words_[0] >> 50 & 1) ++overwrite_events;
    ++events;
    last_event_span = cycle - event_first_cycle_ + 1;
    event_words_total += words_.size();
  }
};

// Stimulus
uint32_t mix(uint64_t value) {
  value ^= value >> 33;
  value *= 0xff51afd7ed558ccdULL;
  value ^= value >> 33;
  value *= 0xc4ceb9fe1a85ec53ULL;
  value ^= value >> 33;
  return uint32_t(value);
}

uint16_t noisy_code(unsigned channel, uint64_t index) {
  return uint16_t(8192 + int(mix(index * 31 + channel) % 9) - 4);
}

void check_reset_values(Bench& bench) {
  if (bench.read(WAVE_WINDOW) != 1024) fail("window length reset value");
  if (bench.read(WAVE_PRETRIGGER) != 256) fail("pre-trigger reset value");
  if (bench.read(WAVE_MASK) != 0xFFFF) fail("channel mask reset value");
}

// Cases

void case_reset_access(Bench& bench) {
  // Register access in the first cycle after reset
  bench.reset();
  if (bench.read(WAVE_WINDOW) != 1024) fail("first access after reset did not return the window length");
  check_reset_values(bench);

  // Every channel register written and read back
  std::mt19937 random(7);
  for (unsigned c = 0; c < CHANNELS; ++c) {
    uint32_t zs = (random() & 0xFF01);
    uint32_t baseline = random() & 0x3FFF, threshold = random() & 0x3FFF, control = random() & 0x1F01;
    uint32_t fir_threshold = random();
    bench.write(channel_register(c, ZS_CONTROL), zs);
    bench.write(channel_register(c, ZS_BASELINE), baseline);
    bench.write(channel_register(c, ZS_THRESHOLD), threshold);
    bench.write(channel_register(c, FIR_CONTROL), control & 0x1F00);
    bench.write(channel_register(c, FIR_THRESHOLD), fir_threshold);
    std::array<uint32_t, 8> coeff{};
    for (unsigned t = 0; t < 8; ++t) {
      coeff[t] = random() & 0xFFFF;
      bench.write(channel_register(c, uint16_t(FIR_COEFF + t)), coeff[t]);
    }
    if (bench.read(channel_register(c, ZS_CONTROL)) != zs) fail("suppression control read-back");
    if (bench.read(channel_register(c, ZS_BASELINE)) != baseline) fail("baseline read-back");
    if (bench.read(channel_register(c, ZS_THRESHOLD)) != threshold) fail("threshold read-back");
    if (bench.read(channel_register(c, FIR_CONTROL)) != (control & 0x1F00)) fail("FIR control read-back");
    if (bench.read(channel_register(c, FIR_THRESHOLD)) != fir_threshold) fail("FIR threshold read-back");
    for (unsigned t = 0; t < 8; ++t)
      if (bench.read(channel_register(c, uint16_t(FIR_COEFF + t))) != coeff[t]) fail("coefficient read-back");
  }
  bench.write(WAVE_WINDOW, 5000);
  if (bench.read(WAVE_WINDOW) != 1024) fail("window length not clamped");
  bench.write(WAVE_WINDOW, 0);
  if (bench.read(WAVE_WINDOW) != 1) fail("window length zero not raised to one");
  if (bench.read(0x8FFF) != 0) fail("unmapped address does not read zero");
  if ((bench.read(WAVE_STATUS) & 3) != 2) fail("status after reset is not idle");

  // A second reset keeps the settings, so acquisition resumes with them after a clock-loss
  // recovery; only the configuration loads the reset values
  uint32_t coefficient = bench.read(channel_register(5, FIR_COEFF + 3));
  bench.reset();
  if (bench.read(WAVE_WINDOW) != 1) fail("window length lost in a processing reset");
  if (bench.read(channel_register(5, FIR_COEFF + 3)) != coefficient) fail("coefficient lost in a processing reset");
}

void case_full_events(Bench& bench) {
  // Default window on all channels, including a window across the ring's address wrap
  bench.reset();
  bench.settings = Settings();
  bench.raw = noisy_code;
  bench.run_to_index(1500);
  bench.request(1400);
  bench.request(1401);  // 25 ns after the first
  bench.drain();
  std::printf("  full event of %" PRIu64 " words left in %" PRIu64 " cycles without back-pressure\n",
              bench.event_words_total / 2, bench.last_event_span);
  bench.run_to_index(2 * RING + 300);
  bench.request(2 * RING + 250);  // first sample at ring address 4090
  bench.write(WAVE_WINDOW, 1024);
  bench.drain();
  if (bench.read(WAVE_EVENTS) != 3) fail("event counter");
}

void case_pretrigger_edges(Bench& bench) {
  bench.reset();
  bench.settings = Settings();
  bench.raw = noisy_code;
  bench.write(WAVE_MASK, 0xA5C3);
  const unsigned lengths[] = {1, 2, 3, 37, 64};
  uint64_t index = 600;
  for (unsigned length : lengths) {
    for (unsigned pre : {0u, length - 1}) {
      bench.write(WAVE_WINDOW, length);
      bench.write(WAVE_PRETRIGGER, pre);
      bench.run_to_index(index);
      bench.request(index - 1);
      bench.drain();
      index += 200;
    }
  }
  // Pre-trigger beyond the window and an empty readout mask
  bench.write(WAVE_WINDOW, 10);
  bench.write(WAVE_PRETRIGGER, 900);
  bench.run_to_index(index);
  bench.request(index - 2);
  bench.drain();
  bench.write(WAVE_MASK, 0);
  bench.request(index + 5);
  bench.drain();
}

// Pulses placed relative to a window, one map per channel
std::array<std::map<uint64_t, int>, CHANNELS> pulses;

uint16_t pulse_code(unsigned channel, uint64_t index) {
  int code = noisy_code(channel, index);
  auto it = pulses[channel].find(index);
  if (it != pulses[channel].end()) code += it->second;
  return uint16_t(std::min(std::max(code, 0), 16383));
}

void case_suppression(Bench& bench) {
  bench.reset();
  bench.settings = Settings();
  bench.raw = pulse_code;
  for (auto& p : pulses) p.clear();
  std::mt19937 random(99);

  uint64_t index = 400;
  const unsigned lengths[] = {64, 37, 1024, 1, 2, 5, 200, 63};
  for (unsigned round = 0; round < 16; ++round) {
    unsigned length = lengths[round % 8];
    unsigned pre = (round & 1) ? length - 1 : unsigned(random() % length);
    uint64_t trigger = index + 1100;
    uint64_t first = trigger - pre;
    bench.write(WAVE_WINDOW, length);
    bench.write(WAVE_PRETRIGGER, pre);
    for (unsigned c = 0; c < CHANNELS; ++c) {
      unsigned lead = random() % 16, trail = random() % 16, threshold = 20;
      bool enable = c != 0;
      auto& p = pulses[c];
      switch (c) {
        case 1: p[first] = 400; break;                       // first sample
        case 2: p[first + length - 1] = -400; break;         // last sample
        case 3: break;                                       // everything suppressed
        case 4:                                              // every second sample, no lead or trail
          lead = trail = 0;
          for (unsigned i = 0; i < length; i += 2) p[first + i] = 300;
          break;
        case 5:                                              // merging segments
          lead = trail = 15;
          p[first + length / 3] = 500;
          p[first + length / 2] = 500;
          break;
        case 6: threshold = 0; break;                        // noise marks
        case 7: threshold = 3; break;
        case 8:                                              // marks just outside the window
          p[first - 1] = 600;
          p[first + length] = 600;
          break;
        default:
          for (unsigned k = 0; k < 4; ++k) p[first + random() % length] = int(random() % 800) - 400;
          break;
      }
      bench.write(channel_register(c, ZS_CONTROL), (enable ? 1u : 0u) | lead << 8 | trail << 12);
      bench.write(channel_register(c, ZS_BASELINE), 8192);
      bench.write(channel_register(c, ZS_THRESHOLD), threshold);
    }
    bench.run_to_index(trigger);
    bench.request(trigger);
    bench.drain();
    index = trigger + length + 50;
  }
}

void case_fir(Bench& bench) {
  // Sub-threshold pulses on channel 6 fire its FIR, the bench turns role_trigger into triggers
  bench.reset();
  bench.settings = Settings();
  for (auto& p : pulses) p.clear();
  bench.raw = [](unsigned channel, uint64_t index) -> uint16_t {
    if (channel == 10) return uint16_t(pulse_code(channel, index) - 100);
    if (index < 300) return 8192;
    return pulse_code(channel, index);
  };
  const int16_t coeff[8] = {3, 7, 12, 9, -2, -6, 1, 4};
  for (unsigned t = 0; t < 8; ++t) bench.write(channel_register(6, uint16_t(FIR_COEFF + t)), uint16_t(coeff[t]));
  bench.write(channel_register(6, FIR_THRESHOLD), 40);
  bench.write(channel_register(6, FIR_CONTROL), 2u << 8);
  // Channel 9 at the top of the coefficient range, channel 10 with a negative threshold
  bench.write(channel_register(9, FIR_COEFF), 0x7FFF);
  bench.write(channel_register(9, FIR_THRESHOLD), 1);
  bench.write(channel_register(9, FIR_CONTROL), 20u << 8);
  for (unsigned t = 0; t < 8; ++t) bench.write(channel_register(10, uint16_t(FIR_COEFF + t)), 1);
  bench.write(channel_register(10, FIR_THRESHOLD), uint32_t(-5));
  bench.write(channel_register(10, FIR_CONTROL), 4u << 8);
  // Channels 11 and 12 have all coefficients zero and limits beyond 36 bits. Wrapped instead of
  // saturated, -7 * 2^26 shifted by 8 would become +2^34 and never fire, and +7 * 2^26 would
  // become -2^34 and fire at once. Channel 11 fires as soon as it is enabled, which the model
  // sees a few samples later than the role, so its edges are counted instead of compared.
  bench.unchecked_triggers = 1u << 11;
  bench.write(channel_register(11, FIR_THRESHOLD), uint32_t(-7 * (1 << 26)));
  bench.write(channel_register(11, FIR_CONTROL), 8u << 8);
  bench.write(channel_register(12, FIR_THRESHOLD), uint32_t(7 * (1 << 26)));
  bench.write(channel_register(12, FIR_CONTROL), 8u << 8);
  // The compare limit follows a threshold or shift write within 36 cycles, so enable after it
  bench.run(40);
  bench.write(channel_register(6, FIR_CONTROL), 1 | 2u << 8);
  bench.write(channel_register(9, FIR_CONTROL), 1 | 20u << 8);
  bench.write(channel_register(10, FIR_CONTROL), 1 | 4u << 8);
  bench.write(channel_register(11, FIR_CONTROL), 1 | 8u << 8);
  bench.write(channel_register(12, FIR_CONTROL), 1 | 8u << 8);
  bench.write(WAVE_WINDOW, 48);
  bench.write(WAVE_PRETRIGGER, 16);
  for (unsigned k = 0; k < 12; ++k) {
    uint64_t at = 400 + 150 * k;
    pulses[6][at] = 30;  // far below the discriminator threshold of 256
    pulses[6][at + 1] = 20;
    pulses[9][at + 7] = (k & 1) ? 40 : 31;
    if (k % 3 == 0)
      for (unsigned j = 0; j < 8; ++j) pulses[10][at + 60 + j] = 100;
  }
  bench.role_triggers = true;
  bench.run_to_index(2400);
  bench.role_triggers = false;
  bench.drain();
  if (bench.trigger_edges[6] < 12)
    fail("channel 6 FIR fired " + std::to_string(bench.trigger_edges[6]) + " times, expected 12 or more");
  if (bench.trigger_edges[11] != 1 || bench.trigger_edges[12] != 0)
    fail("saturated limits: channel 11 fired " + std::to_string(bench.trigger_edges[11]) +
         " times and channel 12 " + std::to_string(bench.trigger_edges[12]) + " times, expected once and never");
  if (bench.accepted_count + bench.refused == 0 || bench.events != bench.accepted_count) fail("role triggers lost");
  std::printf("  role triggers: %u accepted, %u refused for want of a buffer\n", bench.accepted_count, bench.refused);
}

void case_back_pressure(Bench& bench) {
  bench.reset();
  bench.settings = Settings();
  bench.raw = pulse_code;
  for (auto& p : pulses) p.clear();
  std::mt19937 random(3);
  for (unsigned c = 0; c < CHANNELS; ++c) {
    bench.write(channel_register(c, ZS_CONTROL), (c & 1) | 2u << 8 | 3u << 12);
    bench.write(channel_register(c, ZS_BASELINE), 8192);
    bench.write(channel_register(c, ZS_THRESHOLD), 2);
  }
  bench.write(WAVE_WINDOW, 300);
  bench.write(WAVE_PRETRIGGER, 120);
  bench.ready = [](uint64_t cycle) { return mix(cycle) % 10 < 3; };
  bench.request(500);
  bench.request(501);
  for (unsigned k = 1; k <= 4; ++k) bench.request(500 + 2600 * k);
  bench.drain();
  if (bench.refused != 0) fail("triggers refused under back-pressure");
  bench.ready = [](uint64_t) { return true; };
}

void case_capture_fault(Bench& bench) {
  bench.reset();
  bench.settings = Settings();
  bench.raw = noisy_code;
  bench.write(WAVE_WINDOW, 1024);
  bench.write(WAVE_PRETRIGGER, 100);
  bench.run_to_index(700);
  bench.request(700);
  bench.request(701);
  // Fault 300 samples into the first window's post-trigger part
  bench.fault_cycle = bench.cycle + 2 * 300 + 5;
  bench.run(3000);
  bench.request(1200);  // refused by the shell while the fault lasts
  bench.drain();
  if (bench.refused != 1) fail("trigger during the fault was not refused");
  if ((bench.read(WAVE_STATUS) & 0x6) != 0x6) fail("status does not show the fault and idle");
  bench.fault_cycle = UINT64_MAX;

  // Restart index: windows reaching before it carry the clock-loss flag
  bench.reset();
  bench.restart_index = 2000;
  bench.synced = false;
  bench.write(WAVE_WINDOW, 200);
  bench.write(WAVE_PRETRIGGER, 150);
  bench.run_to_index(2300);
  bench.request(2100);
  bench.request(2151);
  bench.drain();
  bench.restart_index = 0;
  bench.synced = true;
}

void case_overwrite(Bench& bench) {
  // A trigger index far behind the ring: the window must carry the overwrite flag
  bench.reset();
  bench.settings = Settings();
  bench.raw = noisy_code;
  bench.write(WAVE_WINDOW, 16);
  bench.write(WAVE_PRETRIGGER, 0);
  bench.run_to_index(6000);
  bench.request(6000 - 5000, dgtz::FLAG_SOFTWARE, true);
  bench.drain();
  if (bench.overwrite_events != 1) fail("overwrite flag not set");
}

void case_reset_in_traffic(Bench& bench) {
  bench.reset();
  bench.settings = Settings();
  bench.raw = noisy_code;
  bench.run_to_index(1300);
  bench.request(1290);
  bench.request(1295);
  bench.ready = [](uint64_t cycle) { return cycle % 3 == 0; };
  uint64_t start = bench.cycle;
  while (bench.cycle - start < 2000) bench.step();
  bench.reset();  // events in flight are lost with the domain
  bench.ready = [](uint64_t) { return true; };
  if (bench.read(WAVE_EVENTS) != 0) fail("event counter not cleared by reset");
  bench.run_to_index(1100);
  bench.request(1050);
  bench.drain();
}

void case_rate(Bench& bench, bool poisson, unsigned count, const char* label) {
  // Full events at 250 MB/s. The event FIFO drains in 4 us bursts at 500 MB/s and stalls for
  // 2 us between them, about 330 MB/s on average.
  bench.reset();
  bench.settings = Settings();
  bench.raw = noisy_code;
  bench.refused = 0;
  bench.events = 0;
  bench.overwrite_events = 0;
  bench.event_words_total = 0;
  bench.accepted_count = 0;
  bench.drain_rate = [](uint64_t cycle) { return cycle % 488 < 328 ? 0.78 : 0.0; };
  const double samples_per_event = 131e-6 * 40e6;
  uint64_t start_index = 2000;
  bench.run_to_index(start_index);
  uint64_t start_cycle = bench.cycle;
  if (poisson) {
    bench.poisson_per_sample = 1.0 / samples_per_event;
    bench.run(uint64_t(count * samples_per_event * 2));
    bench.poisson_per_sample = 0.0;
  } else {
    for (unsigned k = 0; k < count; ++k) bench.request(start_index + uint64_t(k * samples_per_event));
    bench.run_to_index(start_index + uint64_t(count * samples_per_event));
  }
  bench.drain();
  double seconds = double(bench.cycle - start_cycle) / 80e6;
  double rate = double(bench.event_words_total) * 8 / seconds / 1e6;
  std::printf("  %s: %u events accepted, %u refused, %.0f MB/s of events, overwrite flags %u\n", label,
              bench.events, bench.refused, rate, bench.overwrite_events);
  if (bench.overwrite_events != 0) fail("ring overwrite at the full event rate");
  if (!poisson && bench.refused != 0) fail("periodic triggers at 131 us were refused");
  bench.drain_rate = nullptr;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const char* only = argc > 1 ? argv[argc - 1] : nullptr;
  if (only && only[0] == '+') only = nullptr;

  struct Case {
    const char* name;
    std::function<void(Bench&)> run;
  };
  std::vector<Case> cases = {
      {"reset_access", case_reset_access},
      {"full_events", case_full_events},
      {"pretrigger_edges", case_pretrigger_edges},
      {"suppression", case_suppression},
      {"fir", case_fir},
      {"back_pressure", case_back_pressure},
      {"capture_fault", case_capture_fault},
      {"overwrite", case_overwrite},
      {"reset_in_traffic", case_reset_in_traffic},
      {"rate_periodic", [](Bench& b) { case_rate(b, false, 12, "periodic 131 us"); }},
      {"rate_poisson", [](Bench& b) { case_rate(b, true, 24, "Poisson 7,630/s"); }},
  };

  unsigned passed = 0, failed = 0;
  for (const Case& c : cases) {
    if (only && std::string(only) != c.name) continue;
    Bench bench;
    try {
      c.run(bench);
      std::printf("pass %s (%u events, %" PRIu64 " cycles)\n", c.name, bench.events, bench.cycle);
      ++passed;
    } catch (const Failure& f) {
      std::printf("FAIL %s at cycle %" PRIu64 ": %s\n", c.name, bench.cycle, f.message.c_str());
      ++failed;
    }
  }
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
