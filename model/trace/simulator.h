#pragma once
#include <cstdint>
#include <string>
#include <vector>

#include "samples.h"
#include "scene.h"
#include "sdram.h"
#include "tile_cache.h"

namespace svm::trace {

struct RunConfig {
  Size size = Size::full();
  CacheConfig cache[2];
  SdramTiming timing;
  int queue_depth = 128;
  int request_latency = 2;    // tag check to arbiter, assumed
  int return_latency = 3;     // last data word to bank write, assumed
  int pipeline_latency = 24;  // queue head to line FIFO, assumed
  int read_slot = 1, write_slot = 0;
  int64_t camera_phase = 0;   // first camera frame start, the same for all four cameras
  // refill credit of each channel in blocks: a sample waits for the credit of its blocks, and a pixel takes no
  // second sample while either channel's credit is below the reserve; a rate of 0 turns the rule off
  double credit_rate = 0, credit_depth = 0, credit_reserve = 0;
  double camera_clock_mhz = 72;
  double memory_clock_mhz = 125;
};

struct ViewResult {
  int width = 0, height = 0;
  uint64_t samples = 0, second_samples = 0, capped = 0, substituted = 0, credit_capped = 0;
  uint64_t fetched_blocks = 0, hits = 0, pinned_evictions = 0;
  double overfetch = 0;
  int footprint_max = 0, footprint_line = -1;
  std::vector<int> footprint, refills;
  size_t queue_max = 0, queue_max_active = 0;
  uint64_t stall_set = 0, stall_queue = 0, credit_wait = 0, late_skipped = 0;
  uint64_t stall_set_active = 0, stall_queue_active = 0;  // from the first active pixel on
  uint64_t stall_credit = 0, stall_credit_active = 0;
  int64_t latency_max = 0, latency_max_active = 0;        // miss to block ready
  double latency_mean = 0;
  uint64_t underrun_pixels = 0, late_lines = 0;
  int64_t worst_slack = never;  // cycles from the latest pixel completion to its deadline
  int worst_slack_line = -1;
  std::vector<int64_t> line_slack;
  int64_t finished = 0;
};

struct ChannelResult {
  ChannelStats stats;
  double average = 0;  // words on the bus a cycle over the frame
  // words asked for a cycle in the worst window from the first active line, all and refills alone
  double peak = 0, refill_peak = 0;
  // words on the bus a cycle in the worst window from the first active line, and from any cycle
  double served_peak = 0, peak_any = 0;
  int64_t peak_start = 0, refill_peak_start = 0, served_peak_start = 0, peak_any_start = 0;
  int window = 0, burst_window = 0;
};

struct WriterResult {
  int stripes = 0, late = 0;
  int64_t worst_margin = never;
};

struct RunResult {
  ViewResult view[2];
  ChannelResult channel[2];
  WriterResult writer;
  int64_t cycles = 0;
};

RunResult simulate(const RunConfig& config, SampleSource& source);

// the sample window of one source coordinate, blocks it touches
int window_blocks(const Sample& sample, BlockName* blocks);

}  // namespace svm::trace
