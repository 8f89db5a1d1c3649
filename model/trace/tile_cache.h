#pragma once
#include <cstdint>
#include <limits>
#include <string>
#include <vector>

namespace svm::trace {

constexpr int64_t never = std::numeric_limits<int64_t>::max();

struct BlockName {
  int camera = 0, x = 0, y = 0;
  bool operator==(const BlockName& other) const {
    return camera == other.camera && x == other.x && y == other.y;
  }
};

// position of one block in the tag arrays
struct Way {
  int16_t quadrant = 0;
  int16_t way = 0;
  int32_t set = 0;
};

enum class Replacement { lru, plru };

struct CacheConfig {
  int blocks = 2048;
  int ways = 16;
  Replacement replacement = Replacement::plru;
  int row_factor = 9;     // set = (x/2 + row_factor * y/2 + camera_factor * camera) mod sets
  int camera_factor = 0;  // 0 means a quarter of the sets
  bool xor_rows = false;  // set = (x/2 xor row_factor * y/2) + camera_factor * camera
  // 0 pins a way while a queued sample names it. Otherwise a way is pinned while the group of its
  // last user's sequence number (the number over stamp_group, modulo stamp_groups) lies between
  // the groups of the retire and issue counts and the two counts differ, as in the RTL.
  int stamp_group = 0;
  int stamp_groups = 32;
};

// tags only, four quadrant arrays, block (x, y) in quadrant (x mod 2) + 2 (y mod 2)
class TileCache {
 public:
  explicit TileCache(const CacheConfig& config);

  int sets() const { return sets_; }
  int set_of(const BlockName& block) const;
  static int quadrant_of(const BlockName& block) { return (block.x & 1) + 2 * (block.y & 1); }

  // looks up all blocks of a window at once and pins them, or changes nothing
  bool issue(const BlockName* blocks, int count, int64_t now, Way* ways, bool* missed);
  void release(const Way& way);
  // sequence counts of the stamp rule, once for every sample that enters or leaves the queue
  void count_issue() { ++issued_; }
  void count_retire() { ++retired_; }
  void set_ready(const Way& way, int64_t time);
  int64_t ready(const Way& way) const { return entry(way).ready; }
  int pins(const Way& way) const { return entry(way).pins; }
  bool holds(const BlockName& block) const;
  void invalidate();

  uint64_t hits = 0, misses = 0, evictions = 0, pinned_evictions = 0, stamp_pinned_victims = 0;

 private:
  struct Entry {
    BlockName name;
    bool valid = false;
    int pins = 0;
    int64_t ready = never;
    uint64_t used = 0;
    int64_t stamp = 0;
  };
  Entry& entry(const Way& way) { return entries_[index(way.quadrant, way.set, way.way)]; }
  const Entry& entry(const Way& way) const { return entries_[index(way.quadrant, way.set, way.way)]; }
  size_t index(int quadrant, int set, int way) const { return (size_t(quadrant) * sets_ + set) * config_.ways + way; }
  int find(int quadrant, int set, const BlockName& block) const;
  int victim(int quadrant, int set) const;
  bool pinned(const Entry& e) const;
  void touch(int quadrant, int set, int way);

  CacheConfig config_;
  int sets_;
  int camera_factor_;
  std::vector<Entry> entries_;
  std::vector<uint8_t> tree_;  // pseudo-LRU bits, ways - 1 a set
  uint64_t clock_ = 0;
  int64_t issued_ = 0, retired_ = 0;
};

}  // namespace svm::trace
