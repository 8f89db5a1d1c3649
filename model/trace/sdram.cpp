#include "sdram.h"

#include <algorithm>

namespace svm::trace {

SdramAddress block_sdram_address(int camera, int slot, int block_x, int block_y) {
  int region_x = block_x >> 3, region_y = block_y >> 3;
  SdramAddress address;
  address.bank = (region_x + 2 * (region_y & 1)) & 3;
  address.row = (camera * 3 + slot) * 128 + region_y * 5 + (region_x >> 2);
  address.column = ((block_y & 7) * 4 + ((block_x & 7) >> 1)) * 16;
  return address;
}

Channel::Channel(const SdramTiming& timing, int64_t cycles)
    : words(size_t(cycles) + 64, 0), demand(size_t(cycles) + 64, 0), refill_demand(size_t(cycles) + 64, 0),
      timing_(timing), refresh_due_(timing.refresh_interval) {}

void Channel::account(int64_t start, int count) {
  for (int k = 0; k < count; ++k)
    if (size_t(start + k) < words.size()) ++words[size_t(start + k)];
}

void Channel::ask(int64_t at, bool write) {
  if (at < 0 || size_t(at) >= demand.size()) return;
  demand[size_t(at)] += uint16_t(2 * timing_.burst);
  if (!write) refill_demand[size_t(at)] += uint16_t(2 * timing_.burst);
}

// all banks precharged, one auto refresh, banks left closed
void Channel::refresh(int64_t now) {
  int64_t precharge = std::max(now, bus_free_);
  for (Bank& bank : banks_) {
    if (bank.row < 0) continue;
    precharge = std::max({precharge, bank.activate + timing_.ras, bank.read_end,
                          bank.write_end + timing_.write_recovery});
  }
  int64_t command = precharge + timing_.rp;
  for (Bank& bank : banks_) {
    bank.row = -1;
    bank.activate = command + timing_.refresh_cycle - timing_.rc;
  }
  next_decision_ = command + timing_.refresh_cycle;
  refresh_due_ += timing_.refresh_interval;
  ++stats.refreshes;
}

int64_t Channel::serve(const Request& request, int64_t now) {
  Bank& bank = banks_[request.bank];
  int64_t column_ready;
  if (bank.row == request.row) {
    ++stats.row_hits;
    column_ready = std::max(now, bank.activate + timing_.rcd);
  } else {
    int64_t activate;
    if (bank.row < 0) {
      ++stats.row_empty;
      activate = std::max(now, bank.activate + timing_.rc);
    } else {
      ++stats.row_conflicts;
      int64_t precharge = std::max({now, bank.activate + timing_.ras, bank.read_end,
                                    bank.write_end + timing_.write_recovery});
      activate = std::max(precharge + timing_.rp, bank.activate + timing_.rc);
    }
    bank.row = request.row;
    bank.activate = activate;
    column_ready = activate + timing_.rcd;
  }

  // two bursts of eight from one row
  int64_t first_command, first_data;
  if (request.write) {
    first_command = std::max(column_ready, bus_free_ + (last_write_ ? 0 : timing_.turnaround));
    first_data = first_command;
  } else {
    first_command = std::max(column_ready, bus_free_ - timing_.cas);
    first_data = first_command + timing_.cas;
  }
  int64_t last_command = first_command + timing_.burst;
  int64_t data_end = first_data + 2 * timing_.burst;
  if (request.write) bank.write_end = data_end;
  else bank.read_end = last_command + timing_.burst;
  bus_free_ = data_end;
  last_write_ = request.write;
  next_decision_ = last_command + 1;
  account(first_data, 2 * timing_.burst);
  return data_end;
}

bool Channel::pick(int64_t now, std::deque<Request>*& queue) {
  queue = nullptr;
  int best_class = 3;
  bool best_hit = false;
  int64_t best_age = never;
  auto consider = [&](std::deque<Request>& q, int rank) {
    if (q.empty() || q.front().arrival > now) return;
    const Request& head = q.front();
    bool hit = banks_[head.bank].row == head.row;
    int64_t age = head.write ? head.urgent_at : head.arrival;
    if (rank < best_class || (rank == best_class && (hit > best_hit || (hit == best_hit && age < best_age)))) {
      best_class = rank;
      best_hit = hit;
      best_age = age;
      queue = &q;
    }
  };
  for (auto& q : writes)
    if (!q.empty() && q.front().arrival <= now) consider(q, q.front().urgent_at <= now ? 0 : 2);
  for (auto& q : refill) consider(q, 1);
  return queue != nullptr;
}

void Channel::step(int64_t now) {
  if (now < next_decision_) return;
  if (now >= refresh_due_) {
    refresh(now);
    return;
  }
  std::deque<Request>* queue;
  if (!pick(now, queue)) return;
  Request request = queue->front();
  queue->pop_front();
  if (request.write && request.urgent_at <= now) ++stats.urgent_writes;
  int64_t end = serve(request, now);
  if (request.write) {
    ++stats.write_blocks;
    if (on_write) on_write(request, end);
  } else {
    ++stats.read_blocks;
    if (on_read) on_read(request, end);
  }
}

}  // namespace svm::trace
