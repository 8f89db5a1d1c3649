#pragma once
#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

#include "tile_cache.h"

namespace svm::trace {

// mirror of block_sdram_address() in rtl/svm_pkg.sv
struct SdramAddress {
  int bank = 0, row = 0, column = 0;
};
SdramAddress block_sdram_address(int camera, int slot, int block_x, int block_y);
inline int block_channel(int block_x, int block_y) { return (block_x ^ block_y) & 1; }

// clk_mem cycles, values marked assumed in the model document
struct SdramTiming {
  int cas = 3, rcd = 3, rp = 3, ras = 6, rc = 9;
  int write_recovery = 2;
  int refresh_cycle = 9;
  int refresh_interval = 1953;  // 4,096 rows in 64 ms at 125 MHz
  int burst = 8;
  int turnaround = 1;  // idle bus cycle from read data to write data
};

struct Request {
  int64_t arrival = 0;
  int bank = 0, row = 0;
  bool write = false;
  int source = 0;  // 0 and 1 refills of a view, 2 to 5 camera writers
  Way way;
  int64_t urgent_at = never;  // writer stripe half way to its deadline
  int64_t issued = 0;
  int stripe = -1;
};

struct ChannelStats {
  uint64_t row_hits = 0, row_empty = 0, row_conflicts = 0;
  uint64_t read_blocks = 0, write_blocks = 0, refreshes = 0;
  uint64_t urgent_writes = 0;
};

// one SDR channel with its port arbiter: open-page, refills ahead of writers
// unless a writer is urgent, row hits ahead of older requests within a class
class Channel {
 public:
  Channel(const SdramTiming& timing, int64_t cycles);

  std::deque<Request> refill[2];
  std::deque<Request> writes[4];

  // on_read(request, data end) and on_write(request, data end)
  std::function<void(const Request&, int64_t)> on_read, on_write;

  void step(int64_t now);
  int open_row(int bank) const { return banks_[bank].row; }
  int64_t busy_until() const { return next_decision_; }

  // service of one request from an idle start, returns the cycle after its last data word
  int64_t serve(const Request& request, int64_t now);

  ChannelStats stats;
  std::vector<uint8_t> words;  // data words on the bus per cycle
  // words asked for per cycle, refills when the tag check sends them and writers when the stripe is complete
  std::vector<uint16_t> demand, refill_demand;
  void ask(int64_t at, bool write);

 private:
  struct Bank {
    int row = -1;
    int64_t activate = -1000;
    int64_t read_end = -1000;
    int64_t write_end = -1000;
  };
  bool pick(int64_t now, std::deque<Request>*& queue);
  void refresh(int64_t now);
  void account(int64_t start, int count);

  SdramTiming timing_;
  Bank banks_[4];
  int64_t next_decision_ = 0;
  int64_t bus_free_ = 0;
  bool last_write_ = false;
  int64_t refresh_due_;
};

}  // namespace svm::trace
