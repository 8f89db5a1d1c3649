#include "tile_cache.h"

#include <algorithm>
#include <stdexcept>

namespace svm::trace {

TileCache::TileCache(const CacheConfig& config) : config_(config) {
  if (config.ways < 1 || config.blocks % (4 * config.ways) != 0)
    throw std::runtime_error("cache blocks must be a multiple of four times the ways");
  sets_ = config.blocks / 4 / config.ways;
  if (sets_ & (sets_ - 1)) throw std::runtime_error("sets per quadrant must be a power of two");
  if (config.stamp_group < 0 || config.stamp_groups < 2 || (config.stamp_groups & (config.stamp_groups - 1)))
    throw std::runtime_error("stamp groups must be a power of two");
  if (config.replacement == Replacement::plru && (config.ways & (config.ways - 1)))
    throw std::runtime_error("pseudo-LRU needs a power-of-two way count");
  camera_factor_ = config.camera_factor ? config.camera_factor : std::max(1, sets_ / 4);
  entries_.resize(size_t(4) * sets_ * config.ways);
  tree_.assign(size_t(4) * sets_ * config.ways, 0);
}

int TileCache::set_of(const BlockName& block) const {
  unsigned column = unsigned(block.x >> 1), row = unsigned(config_.row_factor) * unsigned(block.y >> 1);
  unsigned value = (config_.xor_rows ? column ^ row : column + row) + unsigned(camera_factor_) * unsigned(block.camera);
  return int(value & unsigned(sets_ - 1));
}

int TileCache::find(int quadrant, int set, const BlockName& block) const {
  for (int way = 0; way < config_.ways; ++way) {
    const Entry& e = entries_[index(quadrant, set, way)];
    if (e.valid && e.name == block) return way;
  }
  return -1;
}

bool TileCache::pinned(const Entry& e) const {
  if (config_.stamp_group <= 0) return e.pins > 0;
  int64_t mask = config_.stamp_groups - 1;
  int64_t stamp = (e.stamp / config_.stamp_group) & mask;
  int64_t retire = (retired_ / config_.stamp_group) & mask;
  int64_t issue = (issued_ / config_.stamp_group) & mask;
  bool in_window = e.valid && issued_ != retired_ && ((stamp - retire) & mask) <= ((issue - retire) & mask);
  if (e.pins > 0 && !in_window) throw std::logic_error("stamp rule leaves a queued block unpinned");
  return in_window;
}

// invalid ways first, then the replacement order among unpinned ways
int TileCache::victim(int quadrant, int set) const {
  for (int way = 0; way < config_.ways; ++way)
    if (!entries_[index(quadrant, set, way)].valid) return way;

  if (config_.replacement == Replacement::lru) {
    int best = -1;
    for (int way = 0; way < config_.ways; ++way) {
      const Entry& e = entries_[index(quadrant, set, way)];
      if (pinned(e)) continue;
      if (best < 0 || e.used < entries_[index(quadrant, set, best)].used) best = way;
    }
    return best;
  }

  // tree walk that turns away from a subtree whose ways are all pinned
  const uint8_t* bits = &tree_[index(quadrant, set, 0)];
  auto free_in = [&](int first, int count) {
    for (int way = first; way < first + count; ++way)
      if (!pinned(entries_[index(quadrant, set, way)])) return true;
    return false;
  };
  if (!free_in(0, config_.ways)) return -1;
  int node = 0, first = 0, count = config_.ways;
  while (count > 1) {
    int half = count / 2;
    bool right = bits[node];
    if (right && !free_in(first + half, half)) right = false;
    if (!right && !free_in(first, half)) right = true;
    if (right) first += half;
    node = 2 * node + (right ? 2 : 1);
    count = half;
  }
  return first;
}

void TileCache::touch(int quadrant, int set, int way) {
  entries_[index(quadrant, set, way)].used = ++clock_;
  if (config_.replacement != Replacement::plru) return;
  uint8_t* bits = &tree_[index(quadrant, set, 0)];
  int node = 0, first = 0, count = config_.ways;
  while (count > 1) {
    int half = count / 2;
    bool right = way >= first + half;
    bits[node] = right ? 0 : 1;  // point away from the way just used
    if (right) first += half;
    node = 2 * node + (right ? 2 : 1);
    count = half;
  }
}

bool TileCache::issue(const BlockName* blocks, int count, int64_t now, Way* ways, bool* missed) {
  int found[4];
  for (int k = 0; k < count; ++k) {
    int quadrant = quadrant_of(blocks[k]);
    int set = set_of(blocks[k]);
    found[k] = find(quadrant, set, blocks[k]);
    missed[k] = found[k] < 0;
    if (missed[k]) {
      found[k] = victim(quadrant, set);
      if (found[k] < 0) return false;
    }
    ways[k] = Way{int16_t(quadrant), int16_t(found[k]), set};
  }

  for (int k = 0; k < count; ++k) {
    Entry& e = entry(ways[k]);
    if (missed[k]) {
      if (e.valid) ++evictions;
      if (e.pins) ++pinned_evictions;
      e.name = blocks[k];
      e.valid = true;
      e.ready = never;
      ++misses;
    } else {
      ++hits;
    }
    ++e.pins;
    e.stamp = issued_;
    touch(ways[k].quadrant, ways[k].set, ways[k].way);
  }
  (void)now;
  return true;
}

void TileCache::release(const Way& way) {
  Entry& e = entry(way);
  if (e.pins <= 0) throw std::logic_error("release of an unpinned block");
  --e.pins;
}

void TileCache::set_ready(const Way& way, int64_t time) { entry(way).ready = time; }

bool TileCache::holds(const BlockName& block) const {
  return find(quadrant_of(block), set_of(block), block) >= 0;
}

void TileCache::invalidate() {
  for (Entry& e : entries_) e = Entry{};
  std::fill(tree_.begin(), tree_.end(), 0);
  issued_ = retired_ = 0;
}

}  // namespace svm::trace
