#include "simulator.h"

#include <algorithm>
#include <cmath>
#include <deque>
#include <stdexcept>

namespace svm::trace {

namespace {

int floor_div(int value, int divisor) { return value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor); }

}  // namespace

int window_blocks(const Sample& sample, BlockName* blocks) {
  int p = sample.u >> 8, q = sample.v >> 8;
  int c = floor_div(p, 2);
  int x0 = floor_div(c - 1, 4), x1 = floor_div(c + 2, 4);
  int y0 = floor_div(q - 1, 4), y1 = floor_div(q + 2, 4);
  int count = 0;
  for (int y = y0; y <= y1; ++y)
    for (int x = x0; x <= x1; ++x) blocks[count++] = BlockName{sample.camera, x, y};
  return count;
}

namespace {

struct QueueEntry {
  int pixel = 0;
  uint8_t count = 0;
  bool last = false;
  Way ways[4];
};

class ViewModel {
 public:
  ViewModel(int index, const RunConfig& config, SampleSource& source, Channel* channels, double* credit)
      : index_(index), config_(config), source_(source), channels_(channels), cache_(config.cache[index]),
        credit_(credit) {
    const Raster& raster = config.size.raster[index];
    result.width = raster.width;
    result.height = raster.height;
    result.footprint.assign(raster.height, 0);
    result.refills.assign(raster.height, 0);
    result.line_slack.assign(raster.height, never);
    cycles_per_pixel_ = config.memory_clock_mhz / raster.pixel_clock_mhz;
    blocks_x_ = config.size.camera_width / 8;
    blocks_y_ = config.size.camera_height / 4;
    stamp_.assign(size_t(4) * blocks_x_ * blocks_y_, -1);
    source_.line(index_, 0, pixels_);
  }

  int64_t deadline(int pixel) const {
    const Raster& raster = config_.size.raster[index_];
    int y = pixel / raster.width, x = pixel % raster.width;
    return int64_t(std::floor((double(raster.first_active_line + y) * raster.h_total + x) * cycles_per_pixel_));
  }

  bool done() const { return finished_pixels_ == result.width * result.height; }
  TileCache& cache() { return cache_; }

  void retire(int64_t now) {
    if (queue_.empty()) return;
    QueueEntry& head = queue_.front();
    for (int k = 0; k < head.count; ++k)
      if (cache_.ready(head.ways[k]) > now) return;
    for (int k = 0; k < head.count; ++k) cache_.release(head.ways[k]);
    cache_.count_retire();
    if (head.last) complete(head.pixel, now + config_.pipeline_latency);
    queue_.pop_front();
  }

  void issue(int64_t now) {
    int total = result.width * result.height;
    if (pixel_ >= total) return;
    bool active = now >= deadline(0);
    if (int(queue_.size()) >= config_.queue_depth) {
      ++result.stall_queue;
      result.stall_queue_active += active;
      return;
    }
    int fifo = int(config_.size.line_fifo_pixels);
    if (sample_ == 0 && pixel_ >= fifo && now < deadline(pixel_ - fifo)) {
      ++result.credit_wait;
      return;
    }

    const PixelSamples& pixel = pixels_[pixel_ % result.width];
    int line = pixel_ / result.width;
    if (sample_ == 0) {
      count_ = pixel.count;
      if (count_ == 2 && config_.credit_rate > 0 && std::min(credit_[0], credit_[1]) < config_.credit_reserve) {
        count_ = 1;
        ++result.credit_capped;
      }
    }
    QueueEntry entry;
    entry.pixel = pixel_;
    if (sample_ == 0 && now >= deadline(pixel_)) {
      ++result.late_skipped;
      entry.last = true;
    } else if (pixel.kind == PixelKind::substitute) {
      ++result.substituted;
      entry.last = true;
    } else {
      BlockName blocks[4];
      bool missed[4];
      int count = window_blocks(pixel.sample[sample_], blocks);
      if (config_.credit_rate > 0) {
        int need[2] = {0, 0};
        for (int k = 0; k < count; ++k) ++need[block_channel(blocks[k].x, blocks[k].y)];
        if (credit_[0] < need[0] || credit_[1] < need[1]) {
          ++result.stall_credit;
          result.stall_credit_active += active;
          return;
        }
      }
      if (!cache_.issue(blocks, count, now, entry.ways, missed)) {
        ++result.stall_set;
        result.stall_set_active += active;
        return;
      }
      entry.count = uint8_t(count);
      entry.last = sample_ + 1 == count_;
      ++result.samples;
      if (sample_ == 1) ++result.second_samples;
      for (int k = 0; k < count; ++k) {
        size_t slot = (size_t(blocks[k].camera) * blocks_y_ + blocks[k].y) * blocks_x_ + blocks[k].x;
        if (stamp_[slot] != line) {
          stamp_[slot] = line;
          ++result.footprint[line];
        }
        if (!missed[k]) continue;
        SdramAddress address = block_sdram_address(blocks[k].camera, config_.read_slot, blocks[k].x, blocks[k].y);
        Request request;
        request.arrival = now + config_.request_latency;
        request.bank = address.bank;
        request.row = address.row;
        request.source = index_;
        request.way = entry.ways[k];
        request.issued = now;
        int number = block_channel(blocks[k].x, blocks[k].y);
        channels_[number].refill[index_].push_back(request);
        channels_[number].ask(now, false);
        credit_[number] -= 1;
        ++result.fetched_blocks;
        ++result.refills[line];
      }
    }
    if (entry.last && pixel.capped && entry.count) ++result.capped;

    queue_.push_back(entry);
    cache_.count_issue();
    result.queue_max = std::max(result.queue_max, queue_.size());
    if (active) result.queue_max_active = std::max(result.queue_max_active, queue_.size());
    if (entry.last) {
      sample_ = 0;
      ++pixel_;
      if (pixel_ < total && pixel_ % result.width == 0) source_.line(index_, pixel_ / result.width, pixels_);
    } else {
      ++sample_;
    }
  }

  void refill(const Request& request, int64_t ready) {
    cache_.set_ready(request.way, ready);
    int64_t latency = ready - request.issued;
    result.latency_max = std::max(result.latency_max, latency);
    if (request.issued >= deadline(0)) result.latency_max_active = std::max(result.latency_max_active, latency);
    latency_sum_ += double(latency);
    ++latency_count_;
  }

  void finish() {
    result.latency_mean = latency_count_ ? latency_sum_ / double(latency_count_) : 0;
    result.hits = cache_.hits;
    result.pinned_evictions = cache_.pinned_evictions;
    double active = double(result.width) * result.height;
    result.overfetch = double(result.fetched_blocks) * 64 / (active * 2);
    for (int line = 0; line < result.height; ++line) {
      if (result.footprint[line] > result.footprint_max) {
        result.footprint_max = result.footprint[line];
        result.footprint_line = line;
      }
      if (result.line_slack[line] < result.worst_slack) {
        result.worst_slack = result.line_slack[line];
        result.worst_slack_line = line;
      }
    }
  }

  ViewResult result;

 private:
  void complete(int pixel, int64_t time) {
    int line = pixel / result.width;
    int64_t slack = deadline(pixel) - time;
    if (slack < 0) {
      ++result.underrun_pixels;
      if (result.line_slack[line] >= 0) ++result.late_lines;
    }
    result.line_slack[line] = std::min(result.line_slack[line], slack);
    ++finished_pixels_;
    result.finished = std::max(result.finished, time);
  }

  int index_;
  const RunConfig& config_;
  SampleSource& source_;
  Channel* channels_;
  TileCache cache_;
  double cycles_per_pixel_;
  int blocks_x_, blocks_y_;
  std::vector<int> stamp_;
  std::vector<PixelSamples> pixels_;
  std::deque<QueueEntry> queue_;
  int pixel_ = 0, sample_ = 0, count_ = 0;
  double* credit_;
  int finished_pixels_ = 0;
  double latency_sum_ = 0;
  uint64_t latency_count_ = 0;
};

struct Stripe {
  int64_t ready = 0, deadline = 0, end = 0;
  int remaining = 0;
};

}  // namespace

RunResult simulate(const RunConfig& config, SampleSource& source) {
  const Size& size = config.size;
  double frame_cycles = double(size.raster[0].h_total) * size.raster[0].v_total * config.memory_clock_mhz /
                        size.raster[0].pixel_clock_mhz;
  int64_t frame = int64_t(std::ceil(frame_cycles));
  int64_t limit = frame + frame / 4;

  std::vector<Channel> channels;
  channels.reserve(2);
  channels.emplace_back(config.timing, limit);
  channels.emplace_back(config.timing, limit);

  double credit[2] = {config.credit_depth, config.credit_depth};
  ViewModel views[2] = {ViewModel(0, config, source, channels.data(), credit),
                        ViewModel(1, config, source, channels.data(), credit)};

  // refill data return
  for (int c = 0; c < 2; ++c)
    channels[c].on_read = [&, c](const Request& request, int64_t end) {
      views[request.source].refill(request, end + config.return_latency);
    };

  // camera stripes, all cameras aligned
  double line_cycles = size.camera_line_clocks * config.memory_clock_mhz / config.camera_clock_mhz;
  int stripes_per_frame = size.camera_height / 4;
  int blocks_x = size.camera_width / 8;
  std::vector<Stripe> stripes;
  std::vector<std::pair<int64_t, int>> releases;  // ready time, stripe number in the frame
  for (int camera_frame = 0;; ++camera_frame) {
    double start = double(config.camera_phase) + camera_frame * size.camera_lines * line_cycles;
    if (start > double(limit)) break;
    for (int s = 0; s < stripes_per_frame; ++s) {
      int64_t ready = int64_t(start + (4 * s + 4) * line_cycles);
      if (ready >= 0 && ready < frame) releases.push_back({ready, s});
    }
  }
  int64_t stripe_period = int64_t(4 * line_cycles);
  size_t next_release = 0;
  WriterResult writer;
  for (int c = 0; c < 2; ++c)
    channels[c].on_write = [&](const Request& request, int64_t end) {
      Stripe& stripe = stripes[size_t(request.stripe)];
      stripe.end = std::max(stripe.end, end);
      if (--stripe.remaining == 0) {
        writer.worst_margin = std::min(writer.worst_margin, stripe.deadline - stripe.end);
        if (stripe.end > stripe.deadline) ++writer.late;
      }
    };

  int64_t now = 0;
  for (; now < limit; ++now) {
    while (next_release < releases.size() && releases[next_release].first <= now) {
      auto [ready, row] = releases[next_release++];
      for (int camera = 0; camera < 4; ++camera) {
        stripes.push_back(Stripe{ready, ready + stripe_period, 0, blocks_x});
        ++writer.stripes;
        for (int x = 0; x < blocks_x; ++x) {
          SdramAddress address = block_sdram_address(camera, config.write_slot, x, row);
          Request request;
          request.arrival = ready;
          request.write = true;
          request.bank = address.bank;
          request.row = address.row;
          request.source = 2 + camera;
          request.urgent_at = ready + stripe_period / 2;
          request.stripe = int(stripes.size() - 1);
          channels[block_channel(x, row)].writes[camera].push_back(request);
          channels[block_channel(x, row)].ask(ready, true);
        }
      }
    }
    for (auto& channel : channels) channel.step(now);
    for (double& channel_credit : credit) channel_credit = std::min(config.credit_depth, channel_credit + config.credit_rate);
    for (auto& view : views) {
      view.retire(now);
      view.issue(now);
    }
    if (now >= frame && views[0].done() && views[1].done()) break;
  }
  if (!views[0].done() || !views[1].done()) throw std::runtime_error("views did not finish within 1.25 frames");

  RunResult result;
  result.cycles = frame;
  for (int v = 0; v < 2; ++v) {
    views[v].finish();
    result.view[v] = views[v].result;
  }
  // one stripe period of four active lines at the fast drift limit, refill bursts up to the writer priority point
  int window = int(8.0 * size.camera_width * config.memory_clock_mhz / (config.camera_clock_mhz * 1.0001));
  int burst_window = window / 2;

  // the frame-start fill lies in vertical blanking, so peaks are judged from the later first active line on
  int64_t active_start = 0;
  for (int v = 0; v < 2; ++v)
    active_start = std::max(active_start, views[v].deadline(0));
  // worst window of every series that starts in active lines
  auto worst = [&](const auto& series, int length, int64_t from, int64_t& start) {
    int64_t sum = 0, best = 0;
    for (int64_t t = 0; t < frame; ++t) {
      sum += series[size_t(t)];
      if (t >= length) sum -= series[size_t(t - length)];
      if (t - length + 1 >= from && sum > best) {
        best = sum;
        start = t - length + 1;
      }
    }
    return double(best) / length;
  };
  for (int c = 0; c < 2; ++c) {
    ChannelResult& out = result.channel[c];
    out.stats = channels[c].stats;
    out.window = window;
    out.burst_window = burst_window;
    uint64_t total = 0;
    for (int64_t t = 0; t < frame; ++t) total += channels[c].words[size_t(t)];
    out.average = double(total) / double(frame);
    out.peak = worst(channels[c].demand, window, active_start, out.peak_start);

    out.refill_peak = worst(channels[c].refill_demand, burst_window, active_start, out.refill_peak_start);
    out.served_peak = worst(channels[c].words, window, active_start, out.served_peak_start);
    out.peak_any = worst(channels[c].words, window, 0, out.peak_any_start);
  }
  result.writer = writer;
  return result;
}

}  // namespace svm::trace
