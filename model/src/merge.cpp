// Image B event-list merge
#include "dgtz/merge.hpp"

#include <algorithm>

namespace dgtz {

bool hit_before(const Hit& first, const Hit& second) {
  if (first.crossing_index != second.crossing_index) return first.crossing_index < second.crossing_index;
  if (first.fraction != second.fraction) return first.fraction < second.fraction;
  return first.channel < second.channel;
}

void sort_hits(std::vector<Hit>& hits) { std::stable_sort(hits.begin(), hits.end(), hit_before); }

void HitMerge::release(uint64_t index, std::vector<Hit>& out) {
  while (!buffer_.empty()) {
    auto first = std::min_element(buffer_.begin(), buffer_.end(), hit_before);
    if (index < first->crossing_index + hold_) break;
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
