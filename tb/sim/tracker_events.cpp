#include "sim/tracker_events.hpp"

#include <algorithm>

namespace tb {

namespace {

constexpr int OPERATION_MERGE = 0;
constexpr int OPERATION_COPY = 2;

}  // namespace

TrackerEvents::TrackerEvents(Board& board, int path, int set)
    : board_(board), path_(path), set_(set), previous_(board.on_core_edge) {
  board_.on_core_edge = [this](const Outputs& outputs) {
    previous_(outputs);
    record(outputs);
  };
}

TrackerEvents::~TrackerEvents() { board_.on_core_edge = previous_; }

void TrackerEvents::record(const Outputs& outputs) {
  uint64_t cycle = board_.core_cycle;
  int target = path_ * 32 + set_;
  if (!outputs.core_reset_n && !in_reset_) {
    core_resets.push_back(cycle);
    for (std::vector<Span>* spans : {&merge_spans_, &copy_spans_})
      for (Span& span : *spans)
        span.ended = span.ended ? span.ended : cycle + 1;
  }
  in_reset_ = !outputs.core_reset_n;
  if (in_reset_)
    return;

  if (outputs.capture_start)
    captures.push_back(cycle);
  if (outputs.slot_boundary && !boundary_ && outputs.slot_observe)
    observed_slots.push_back(cycle);
  boundary_ = outputs.slot_boundary;
  if (outputs.expand_request)
    expansions.push_back(cycle);
  if (outputs.operation_push && outputs.operation_set == target && outputs.operation_type == OPERATION_MERGE) {
    merges.push_back(cycle);
    merge_spans_.push_back({cycle, 0});
  }
  if (outputs.operation_push && outputs.operation_set == target && outputs.operation_type == OPERATION_COPY) {
    copies.push_back(cycle);
    copy_spans_.push_back({cycle, 0});
  }
  if (outputs.merge_finished && outputs.merge_finished_set == target) {
    merges_finished.push_back(cycle);
    close_oldest(merge_spans_, cycle);
  }
  if (outputs.copy_finished && outputs.merge_finished_set == target) {
    copies_finished.push_back(cycle);
    close_oldest(copy_spans_, cycle);
  }
  if (outputs.history_clear && !outputs.core_block && outputs.history_clear_path == path_ && outputs.history_clear_set == set_)
    clears.push_back(cycle);
  if (outputs.age_decision)
    decisions.push_back({cycle, outputs.age_boundaries});
  if (outputs.writeback_valid && outputs.writeback_ready && outputs.writeback_index == 0 &&
      outputs.writeback_path == path_ && outputs.writeback_set == set_)
    writebacks.push_back({cycle, outputs.writeback_generation});
}

uint64_t TrackerEvents::first_after(const std::vector<uint64_t>& cycles, uint64_t after) {
  auto found = std::upper_bound(cycles.begin(), cycles.end(), after);
  return found == cycles.end() ? 0 : *found;
}

std::vector<uint64_t> TrackerEvents::ahead(const std::vector<uint64_t>& cycles, size_t entries, uint64_t until) {
  std::vector<uint64_t> result;
  if (entries == 0 || cycles.size() < entries + 1)
    return result;
  uint64_t cycle = cycles.back();
  for (size_t index = 0;; index++) {
    size_t last = cycles.size() - entries + index % entries;
    cycle += cycles[last] - cycles[last - 1];
    if (cycle > until)
      return result;
    result.push_back(cycle);
  }
}

void TrackerEvents::close_oldest(std::vector<Span>& spans, uint64_t cycle) {
  for (Span& span : spans) {
    if (span.ended == 0) {
      span.ended = cycle;
      return;
    }
  }
}

bool TrackerEvents::open(const std::vector<Span>& spans, uint64_t cycle) {
  for (const Span& span : spans)
    if (span.queued <= cycle && (span.ended == 0 || span.ended > cycle))
      return true;
  return false;
}

}  // namespace tb
