#include "checks.h"

namespace svm::trace {

std::vector<Check> evaluate(const RunConfig& config, const RunResult& result, const Limits& limits) {
  std::vector<Check> checks;
  auto add = [&](const std::string& name, double value, double limit, bool pass, const std::string& detail) {
    checks.push_back(Check{name, pass, false, value, limit, detail});
  };
  auto rate = [&](const std::string& name, double value, double limit, bool pass, const std::string& detail) {
    if (limits.judge_rates) add(name, value, limit, pass, detail);
    else checks.push_back(Check{name, true, true, value, limit, detail + ", not judged below full size"});
  };

  const ViewResult& main_view = result.view[0];
  rate("overfetch_view0", main_view.overfetch, limits.overfetch, main_view.overfetch <= limits.overfetch,
      "bytes fetched over active pixels times 2");

  for (int v = 0; v < 2; ++v) {
    const ViewResult& view = result.view[v];
    std::string tag = "view" + std::to_string(v);
    double capacity = limits.footprint_share * config.cache[v].blocks;
    add("footprint_" + tag, view.footprint_max, capacity, view.footprint_max < capacity,
        "largest line footprint in blocks, line " + std::to_string(view.footprint_line));
    add("underrun_" + tag, double(view.underrun_pixels), 0, view.underrun_pixels == 0,
        std::to_string(view.late_lines) + " late lines, " + std::to_string(view.late_skipped) + " skipped late");
    add("pinned_eviction_" + tag, double(view.pinned_evictions), 0, view.pinned_evictions == 0,
        "blocks replaced while a queued sample named them");
  }

  for (int c = 0; c < 2; ++c) {
    const ChannelResult& channel = result.channel[c];
    std::string tag = c == 0 ? "channel_a" : "channel_b";
    rate(tag + "_average", channel.average, limits.channel_share, channel.average < limits.channel_share,
        "words a cycle over the frame");
    rate(tag + "_peak", channel.peak, limits.channel_share, channel.peak < limits.channel_share,
        "words asked a cycle in the worst " + std::to_string(channel.window) +
            "-cycle window of active lines, from cycle " + std::to_string(channel.peak_start));
    rate(tag + "_refill_burst", channel.refill_peak, limits.refill_burst_share,
        channel.refill_peak <= limits.refill_burst_share,
        "refill words asked a cycle in the worst " + std::to_string(channel.burst_window) +
            "-cycle window of active lines, from cycle " + std::to_string(channel.refill_peak_start));
  }

  add("writer_deadline", double(result.writer.late), 0, result.writer.late == 0 && result.writer.stripes > 0,
      std::to_string(result.writer.stripes) + " stripes, worst margin " + std::to_string(result.writer.worst_margin) +
          " cycles");
  return checks;
}

bool all_pass(const std::vector<Check>& checks) {
  if (checks.empty()) return false;
  for (const Check& check : checks)
    if (!check.pass) return false;
  return true;
}

}  // namespace svm::trace
