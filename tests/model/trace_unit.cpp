#include <cstdio>
#include <cstdlib>
#include <string>

#include "checks.h"
#include "samples.h"
#include "scene.h"
#include "sdram.h"
#include "simulator.h"
#include "tile_cache.h"

using namespace svm::trace;

namespace {

int failures = 0;

void expect(bool condition, const std::string& what) {
  std::printf("%s %s\n", condition ? "pass" : "FAIL", what.c_str());
  if (!condition) ++failures;
}

Request read(int bank, int row) {
  Request request;
  request.bank = bank;
  request.row = row;
  return request;
}

// sdram timing

void test_sdram() {
  SdramTiming timing;
  Channel channel(timing, 10000);

  int64_t end = channel.serve(read(0, 5), 100);
  expect(end == 100 + timing.rcd + timing.cas + 16, "read of a closed bank costs tRCD + CAS + 16 (" + std::to_string(end - 100) + ")");

  end = channel.serve(read(0, 5), 200);
  expect(end == 200 + timing.cas + 16, "row hit costs CAS + 16 (" + std::to_string(end - 200) + ")");

  end = channel.serve(read(0, 6), 300);
  expect(end == 300 + timing.rp + timing.rcd + timing.cas + 16,
         "row miss costs tRP + tRCD + CAS + 16 (" + std::to_string(end - 300) + ")");
  expect(channel.stats.row_hits == 1 && channel.stats.row_empty == 1 && channel.stats.row_conflicts == 1,
         "row hit, empty and conflict counted once each");

  // back-to-back conflict in one bank waits for the burst, tRAS and tRC
  Channel busy(timing, 10000);
  int64_t first = busy.serve(read(1, 1), 0);
  int64_t second = busy.serve(read(1, 2), busy.busy_until());
  int64_t activate = 0, first_column = activate + timing.rcd;
  int64_t read_end = first_column + 2 * timing.burst;
  int64_t expected = std::max<int64_t>({read_end, activate + timing.ras}) + timing.rp;
  expected = std::max<int64_t>(expected, activate + timing.rc) + timing.rcd + timing.cas + 16;
  expect(second == expected, "same-bank conflict after a read waits for its burst (" + std::to_string(second) +
                                 " against " + std::to_string(expected) + ")");

  // another bank hides its activate under the data of the first
  Channel overlap(timing, 10000);
  first = overlap.serve(read(0, 1), 0);
  second = overlap.serve(read(1, 1), overlap.busy_until());
  expect(second == first + 16, "activate in another bank is hidden under the data (" + std::to_string(second - first) + ")");

  // write right after a read leaves one turnaround cycle
  Channel turn(timing, 10000);
  first = turn.serve(read(2, 3), 0);
  Request write = read(2, 3);
  write.write = true;
  second = turn.serve(write, turn.busy_until());
  expect(second == first + timing.turnaround + 16, "write after read keeps one idle bus cycle");

  // refresh rate
  Channel idle(timing, 200000);
  for (int64_t now = 0; now <= 100 * timing.refresh_interval; ++now) idle.step(now);
  expect(idle.stats.refreshes == 100, "one refresh every 1,953 cycles (" + std::to_string(idle.stats.refreshes) + ")");

  // memory map of the contract
  SdramAddress address = block_sdram_address(1, 2, 13, 22);
  expect(address.bank == 1 && address.row == 650 && address.column == 416, "block address of camera 1 slot 2 block (13, 22)");
  address = block_sdram_address(0, 0, 8, 8);
  expect(address.bank == 3, "bank rotates between regions (region (1, 1) in bank 3)");
  expect(block_channel(3, 5) == 0 && block_channel(3, 4) == 1, "checkerboard channel map");
}

// tile cache

BlockName same_set(const TileCache& cache, const BlockName& base, int skip) {
  int set = cache.set_of(base);
  for (int y = base.y; y < 200; y += 2)
    for (int x = base.x; x < 160; x += 2) {
      BlockName block{base.camera, x, y};
      if (cache.set_of(block) == set && !(block == base) && skip-- == 0) return block;
    }
  return BlockName{-1, -1, -1};
}

void test_cache(Replacement replacement) {
  std::string tag = replacement == Replacement::lru ? " (lru)" : " (plru)";
  CacheConfig config;
  config.blocks = 2048;
  config.ways = 8;
  config.replacement = replacement;
  TileCache cache(config);

  Way ways[4];
  bool missed[4];
  BlockName window[4] = {{0, 10, 20}, {0, 11, 20}, {0, 10, 21}, {0, 11, 21}};
  expect(cache.issue(window, 4, 0, ways, missed), "first window issues" + tag);
  expect(missed[0] && missed[1] && missed[2] && missed[3], "first window misses all four blocks" + tag);
  for (auto& way : ways) cache.release(way);
  expect(cache.issue(window, 4, 1, ways, missed), "repeated window issues" + tag);
  expect(!missed[0] && !missed[1] && !missed[2] && !missed[3] && cache.hits == 4, "repeated window hits" + tag);
  for (auto& way : ways) cache.release(way);

  // fill one set with pinned blocks, one more must stall
  TileCache pinned(config);
  BlockName base{2, 40, 60};
  Way held[8];
  for (int k = 0; k < 8; ++k) {
    BlockName block = k == 0 ? base : same_set(pinned, base, k - 1);
    bool miss;
    expect(pinned.issue(&block, 1, k, &held[k], &miss), "pin way " + std::to_string(k) + tag);
  }
  BlockName extra = same_set(pinned, base, 7);
  Way way;
  bool miss;
  expect(!pinned.issue(&extra, 1, 10, &way, &miss), "set of pinned ways stalls" + tag);
  expect(pinned.holds(base), "pinned block never evicted" + tag);
  pinned.release(held[3]);
  expect(pinned.issue(&extra, 1, 11, &way, &miss) && miss, "released way is replaced" + tag);
  expect(way.way == held[3].way && pinned.pinned_evictions == 0, "only the unpinned way was chosen" + tag);
}

// stamp groups as in the RTL: a way stays pinned until the retire count leaves its group, and
// nothing is pinned with the queue empty
void test_stamp_groups() {
  CacheConfig config;
  config.blocks = 2048;
  config.ways = 8;
  config.stamp_group = 4;
  TileCache cache(config);
  BlockName base{1, 30, 40};
  Way held[8];
  for (int k = 0; k < 8; ++k) {
    BlockName block = k == 0 ? base : same_set(cache, base, k - 1);
    bool miss;
    expect(cache.issue(&block, 1, k, &held[k], &miss), "stamp group: fill way " + std::to_string(k));
    cache.count_issue();
  }
  BlockName extra = same_set(cache, base, 7);
  Way way;
  bool miss;
  cache.release(held[0]);
  cache.count_retire();
  expect(!cache.issue(&extra, 1, 10, &way, &miss), "stamp group: a way retired inside the group stays pinned");
  for (int k = 1; k < 4; ++k) {
    cache.release(held[k]);
    cache.count_retire();
  }
  expect(cache.issue(&extra, 1, 11, &way, &miss) && miss && way.way < 4,
         "stamp group: ways of a retired group are free");

  // eight ways used and retired inside one group of 16
  CacheConfig wide = config;
  wide.stamp_group = 16;
  TileCache drained(wide);
  for (int k = 0; k < 8; ++k) {
    BlockName block = k == 0 ? base : same_set(drained, base, k - 1);
    expect(drained.issue(&block, 1, k, &held[k], &miss), "stamp group: fill way " + std::to_string(k) + " of one group");
    drained.count_issue();
  }
  for (int k = 0; k < 8; ++k) {
    drained.release(held[k]);
    drained.count_retire();
  }
  expect(drained.issue(&extra, 1, 12, &way, &miss) && miss, "stamp group: nothing pinned with the queue empty");

  CacheConfig odd = config;
  odd.stamp_groups = 24;
  bool refused = false;
  try {
    TileCache bad(odd);
  } catch (const std::exception&) {
    refused = true;
  }
  expect(refused, "stamp group: a group count that is not a power of two is refused");
}

// window of the contract

void test_window() {
  BlockName blocks[4];
  Sample sample;
  sample.u = (20 << 8) + 128;  // c = 10, words 9..12
  sample.v = 13 << 8;          // rows 12..15
  expect(window_blocks(sample, blocks) == 2 && blocks[0].x == 2 && blocks[1].x == 3 && blocks[0].y == 3,
         "window across a block column edge touches two blocks");
  sample.u = 12 << 8;  // c = 6, words 5..8
  sample.v = 6 << 8;   // rows 5..8
  expect(window_blocks(sample, blocks) == 4, "window across both edges touches four blocks");
  sample.u = 10 << 8;  // c = 5, words 4..7
  sample.v = 5 << 8;   // rows 4..7
  expect(window_blocks(sample, blocks) == 1 && blocks[0].x == 1 && blocks[0].y == 1, "aligned window touches one block");
}

// checks fail on a cache that is too small

void test_checks() {
  RunConfig config;
  config.size = Size::short_ci();
  SceneOptions options;
  options.second_cap[0] = 140;
  options.second_cap[1] = 128;
  Scene scene = decode(encode(make_scene(config.size, options)));

  StandInProjection normal_source(scene, config.size);
  RunResult normal = simulate(config, normal_source);
  Limits functional;
  functional.judge_rates = false;
  expect(all_pass(evaluate(config, normal, functional)), "short panorama passes the functional checks");

  for (auto& cache : config.cache) {
    cache.blocks = 64;
    cache.ways = 2;
  }
  StandInProjection small_source(scene, config.size);
  RunResult small = simulate(config, small_source);
  bool footprint_failed = false;
  for (const Check& check : evaluate(config, small, functional))
    if (check.name.rfind("footprint_", 0) == 0 && !check.pass) footprint_failed = true;
  expect(footprint_failed, "64-block cache fails the footprint check");

  expect(!all_pass({}), "an empty check list is not a pass");
}

}  // namespace

int main() {
  test_sdram();
  test_cache(Replacement::lru);
  test_cache(Replacement::plru);
  test_stamp_groups();
  test_window();
  test_checks();
  std::printf("%s, %d failures\n", failures ? "FAIL" : "PASS", failures);
  return failures ? 1 : 0;
}
