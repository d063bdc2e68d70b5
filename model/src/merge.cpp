// Image B event-list merge
#include "dgtz/merge.hpp"

#include <algorithm>

namespace dgtz {

namespace {

// Samples from index back to now, modulo 2^48
uint64_t distance(uint64_t index, uint64_t now) { return (now - index) & INDEX_MASK; }

}  // namespace

bool hit_before(const Hit& first, const Hit& second) {
  uint64_t ahead = distance(second.crossing_index, first.crossing_index);
  if (ahead != 0) return ahead >= (uint64_t(1) << 47);
  if (first.fraction != second.fraction) return first.fraction < second.fraction;
  return first.channel < second.channel;
}

void sort_hits(std::vector<Hit>& hits) { std::stable_sort(hits.begin(), hits.end(), hit_before); }

void HitMerge::release(uint64_t index, std::vector<Hit>& out) {
  while (!buffer_.empty()) {
    auto first = std::min_element(buffer_.begin(), buffer_.end(), hit_before);
    uint64_t waited = distance(first->crossing_index, index);
    if (waited < hold_ || waited >= (uint64_t(1) << 47)) break;
    out.push_back(*first);
    buffer_.erase(first);
  }
}

void HitMerge::flush(std::vector<Hit>& out) {
  sort_hits(buffer_);
  out.insert(out.end(), buffer_.begin(), buffer_.end());
  buffer_.clear();
}

}  // namespace dgtz
