#include "sim/preconditions.hpp"

#include <cstdio>

namespace tb {

namespace {

// The specification's minimum slot is 48 units of seven core cycles
constexpr uint64_t MINIMUM_SLOT_CYCLES = 48 * 7;
constexpr int OPERATION_MERGE = 0;

std::string text(const char* pattern, long long a = 0, long long b = 0, long long c = 0) {
  char buffer[200];
  std::snprintf(buffer, sizeof buffer, pattern, a, b, c);
  return buffer;
}

}  // namespace

void Preconditions::core_edge(const Outputs& probes, uint64_t core_cycle) {
  // SLOT BOUNDARIES
  // A start or a fabric reset opens the preparation slot at once, which cuts
  // the running slot short. That slot has no symbol and nothing to capture,
  // so it is the one short slot allowed.
  if (probes.slot_boundary && !boundary_level_) {
    bool preparation = probes.slot_path_enable == 0 && probes.slot_symbol_length == 1 && !probes.slot_observe;
    boundary(probes, core_cycle, preparation);
    if (inject_ == "short-slot" && slots_checked == 3)
      planted_boundary_ = core_cycle + 100;
  }
  boundary_level_ = probes.slot_boundary;
  if (planted_boundary_ && core_cycle == planted_boundary_)
    boundary(probes, core_cycle, false);

  // MERGE QUEUE
  if (probes.merge_finished && merges_open_[probes.merge_finished_set & 127] > 0)
    merges_open_[probes.merge_finished_set & 127]--;
  if (probes.operation_push && probes.operation_type == OPERATION_MERGE) {
    merge_queued(probes.operation_set & 127, core_cycle);
    if (inject_ == "merge-back-to-back" && !planted_merge_) {
      planted_merge_ = true;
      merge_queued(probes.operation_set & 127, core_cycle + 2);
    }
  }
}

void Preconditions::boundary(const Outputs& probes, uint64_t core_cycle, bool preparation) {
  if (last_boundary_ != 0) {
    uint64_t length = core_cycle - last_boundary_;
    slots_checked++;
    if (length < MINIMUM_SLOT_CYCLES && preparation)
      slots_cut++;
    else if (length < MINIMUM_SLOT_CYCLES)
      error(text("core cycle %lld: a slot of %lld core cycles reached the bank, below the minimum of %lld",
                 (long long)core_cycle, (long long)length, (long long)MINIMUM_SLOT_CYCLES));
    else if (shortest_slot == 0 || length < shortest_slot)
      shortest_slot = length;
  }
  last_boundary_ = core_cycle;

  if (probes.slot_observe) {
    observed_slots++;
    if (!(probes.tables_ready >> (probes.slot_observe_path & 3) & 1))
      error(text("core cycle %lld: an observed slot of path %lld opens on tables that are not ready",
                 (long long)core_cycle, probes.slot_observe_path));
  }
}

void Preconditions::merge_queued(int set, uint64_t core_cycle) {
  merges_checked++;
  if (merges_open_[size_t(set)] > 0)
    error(text("core cycle %lld: a merge of path %lld set %lld was queued behind another merge of that set",
               (long long)core_cycle, set / 32, set % 32));
  merges_open_[size_t(set)]++;
}

void Preconditions::error(const std::string& what) {
  if (errors.size() < 10)
    errors.push_back(what);
}

void Preconditions::datapath_reset() {
  last_boundary_ = 0;
  merges_open_.fill(0);
}

void Preconditions::check(Checker& check) const {
  for (const std::string& error : errors)
    check.fail("precondition: " + error);
  check.note(text("%lld slots checked, the shortest %lld core cycles, %lld cut short by a restart",
                  (long long)slots_checked, (long long)shortest_slot, (long long)slots_cut) +
             text(", %lld observed slots on ready tables, %lld merges queued alone", (long long)observed_slots,
                  (long long)merges_checked));
}

}  // namespace tb
