// Image B event-list merge by sample_index, fraction and channel
#pragma once

#include <cstdint>
#include <vector>

#include "dgtz/formats.hpp"

namespace dgtz {

constexpr uint32_t MERGE_HOLD = 2240;

// sample_index has 48 bits, and keys are compared modulo 2^48
constexpr uint64_t INDEX_MASK = (uint64_t(1) << 48) - 1;

// Sort key: the sample_index of the hit's time sample (crossing_index), then the
// fraction, then the channel. sample_index does not restart at a sync-in, so this is
// the order of epoch, then time. Indices within 2^47 of each other compare across the
// 48-bit wrap.
bool hit_before(const Hit& first, const Hit& second);

void sort_hits(std::vector<Hit>& hits);

class HitMerge {
 public:
  explicit HitMerge(uint32_t hold = MERGE_HOLD) : hold_(hold) {}

  void push(const Hit& hit) { buffer_.push_back(hit); }

  // Hits released at the strobe with this sample_index, in key order
  void release(uint64_t index, std::vector<Hit>& out);

  // Every hit still held, in key order. The merge does this once the channels have
  // handed over the hits closed by a capture fault, which the model has at the fault's
  // first sample.
  void flush(std::vector<Hit>& out);

  size_t held() const { return buffer_.size(); }

 private:
  uint32_t hold_;
  std::vector<Hit> buffer_;
};

}  // namespace dgtz
