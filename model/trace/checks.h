#pragma once
#include <string>
#include <vector>

#include "simulator.h"

namespace svm::trace {

struct Limits {
  double overfetch = 1.8;         // view 0 only
  double footprint_share = 0.75;  // of the cache blocks, every line of both views
  double channel_share = 0.70;    // of one word a cycle, average and stripe-window peak
  double refill_burst_share = 0.520;  // refill words a cycle before the writer priority point
  bool judge_rates = true;        // false skips overfetch and channel limits, which hold at full size only
};

struct Check {
  std::string name;
  bool pass = false;
  bool skipped = false;
  double value = 0, limit = 0;
  std::string detail;
};

std::vector<Check> evaluate(const RunConfig& config, const RunResult& result, const Limits& limits = Limits());
bool all_pass(const std::vector<Check>& checks);

}  // namespace svm::trace
