#include "sim/tracker_monitor.hpp"

#include <algorithm>
#include <cstdio>

namespace tb {

namespace {

constexpr int OPERATION_CLEAR = 1;
constexpr int OPERATION_COPY = 2;

std::string text(const char* pattern, long long a = 0, long long b = 0, long long c = 0) {
  char buffer[200];
  std::snprintf(buffer, sizeof buffer, pattern, a, b, c);
  return buffer;
}

}  // namespace

TrackerMonitor::TrackerMonitor(Scoreboard& scoreboard, const ObservationLoop& loop,
                               const dpd::TrackerConfig& config, const std::string& inject)
    : scoreboard_(scoreboard), loop_(loop), model_(config), inject_(inject) {}

void TrackerMonitor::core_edge(const Outputs& probes, uint64_t core_cycle) {
  core_cycle_ = core_cycle;
  queue_blocks(core_cycle);

  // A fabric reset empties the lanes under an open window, so the tracker
  // gives the capture up and the rest of the window arrives unused. The
  // tracker sees the reset two to three core cycles late, so a reset in the
  // last cycles of a window may go either way and would show as a mismatch.
  // An observation reset takes the port's lock and ends the window early, so
  // the capture is given up in the same way.
  bool spoiled = !probes.fabric_reset_n || !probes.observation_reset_n;
  if (capturing_ && spoiled && inject_ != "keep-aborted-window") {
    capturing_ = false;
    dropping_ = size_t(dpd::CAPTURE_SAMPLES) - window_.size();
    window_.clear();
    windows_given_up++;
  }

  if (probes.capture_start) {
    if (capturing_ && !window_.empty())
      errors.push_back(text("core cycle %lld: capture_start during an open window", (long long)core_cycle));
    capturing_ = true;
    dropping_ = 0;
    capture_cycle_ = core_cycle;
    window_.clear();
  }
  if (probes.observed_valid) {
    if (!capturing_ && dropping_ > 0) {
      dropping_--;
    } else if (!capturing_) {
      errors.push_back(text("core cycle %lld: observed_valid outside a window", (long long)core_cycle));
    } else {
      window_.push_back(probes.observed_sample);
      if (window_.size() == size_t(dpd::CAPTURE_SAMPLES)) {
        capturing_ = false;
        window_cycles.push_back(core_cycle);
        window_complete(core_cycle);
      }
    }
  }

  if (probes.history_clear) {
    int path = probes.history_clear_path & 3;
    int set = probes.history_clear_set & 31;
    model_.clear_history(path, set, probes.history_clear_generation);
    cleared_generation_[size_t(path)][size_t(set)] = probes.history_clear_generation;
    for (Block& block : blocks_) {
      if (block.path == path && block.set == set && !block.discarded) {
        block.discarded = true;
        blocks_discarded++;
      }
    }
    // A write-back of the set under an older generation may now be dropped
    for (auto entry = expected_.begin(); entry != expected_.end();) {
      if (entry->writeback.path == path && entry->writeback.set == set) {
        optional_.push_back(*entry);
        entry = expected_.erase(entry);
      } else {
        ++entry;
      }
    }
  }

  // MERGE QUEUE ORDER
  // The solve copy takes the history in queue order, so a clear queued ahead
  // of the copy leaves the solve a cleared history
  if (probes.operation_push && probes.operation_type == OPERATION_COPY)
    copy_queued(probes.operation_set >> 5 & 3, probes.operation_set & 31);
  if (probes.operation_push && probes.operation_type == OPERATION_CLEAR)
    clear_queued(probes.operation_set >> 5 & 3, probes.operation_set & 31);

  if (probes.writeback_valid && probes.writeback_ready) {
    int index = probes.writeback_index & 15;
    if (index == 0)
      writeback_cycles.push_back(core_cycle);
    if (index == 0)
      observed_ = Observed{probes.writeback_path & 3, probes.writeback_set & 31, probes.writeback_generation, {}, 0};
    observed_.delta[size_t(index)] = probes.writeback_delta & ((1ull << 40) - 1);
    observed_.words++;
    if (index == dpd::COEFFICIENTS - 1) {
      writebacks_seen++;
      if (observed_.words != dpd::COEFFICIENTS)
        errors.push_back(text("core cycle %lld: write-back of %lld words", (long long)core_cycle, observed_.words));
      compare(observed_);
    }
  }
}

void TrackerMonitor::window_complete(uint64_t core_cycle) {
  windows++;

  // Slot of the window: the latest observed slot that started before it
  const Slot* slot = nullptr;
  for (size_t index = scoreboard_.slots.size(); index-- > 0;) {
    const Slot& candidate = scoreboard_.slots[index];
    if (candidate.core_cycle <= capture_cycle_ && candidate.observe) {
      slot = &candidate;
      break;
    }
  }
  if (!slot || slot->tables[size_t(slot->observe_path)] < 0) {
    errors.push_back(text("core cycle %lld: window without an observed slot that ran known tables",
                          (long long)core_cycle));
    return;
  }

  // The capture must be a contiguous run of what the link carried
  const std::vector<uint32_t>& sent = loop_.sent();
  bool found = false;
  size_t position = 0;
  size_t search_from = sent.size() > 20000 ? sent.size() - 20000 : 0;
  for (size_t start = search_from; start + window_.size() <= sent.size() && !found; start++) {
    found = std::equal(window_.begin(), window_.end(), sent.begin() + long(start));
    position = start;
  }
  if (found)
    window_places.push_back({loop_.sent_origin()[position], uint64_t(scoreboard_.burst_start(*slot))});
  else
    window_places.push_back({0, 0});

  dpd::Capture capture;
  int path = slot->observe_path;
  std::vector<uint32_t> actuator = scoreboard_.expected(*slot, path);
  for (int i = 0; i < dpd::BLOCK_SAMPLES; i++) {
    size_t n = size_t(dpd::CAPTURE_OFFSET + i);
    capture.actuator[size_t(i)] = dpd::unpack_sample(n < actuator.size() ? actuator[n] : 0);
  }
  for (int m = 0; m < dpd::CAPTURE_SAMPLES; m++)
    capture.observation[size_t(m)] = dpd::unpack_sample(window_[size_t(m)]);

  const Expansion& expansion = scoreboard_.expansions[size_t(slot->tables[size_t(path)])];
  lags.push_back(dpd::Tracker::estimate_lag(capture));
  blocks_.push_back({capture, expansion.blend[size_t(path)], path, expansion.nearest[size_t(path)],
                     uint32_t(expansion.generation[size_t(path)]), core_cycle + queue_delay, windows, false});
}

void TrackerMonitor::queue_blocks(uint64_t core_cycle) {
  while (!blocks_.empty() && blocks_.front().queue_cycle <= core_cycle) {
    Block block = blocks_.front();
    blocks_.pop_front();
    if (block.discarded)
      continue;
    // A block solved from an older generation than the set's last clear is stale
    int cleared = cleared_generation_[size_t(block.path)][size_t(block.set)];
    if (int8_t(uint8_t(block.generation) - uint8_t(cleared)) < 0) {
      blocks_discarded++;
      continue;
    }
    dpd::TrackerResult result = model_.process(block.capture, block.blend, block.path, block.set, block.generation);
    blocks_merged++;
    merging_until_[size_t(block.path)][size_t(block.set)] = core_cycle + merge_cycles;
    if (result.writeback.valid)
      expected_.push_back({result.writeback, block.window, block.blend, false});
  }
}

void TrackerMonitor::copy_queued(int path, int set) {
  for (std::deque<Expected>* list : {&expected_, &optional_}) {
    for (Expected& entry : *list) {
      if (entry.writeback.path == path && entry.writeback.set == set && !entry.copied) {
        entry.copied = true;
        return;
      }
    }
  }
}

void TrackerMonitor::clear_queued(int path, int set) {
  for (std::deque<Expected>* list : {&expected_, &optional_}) {
    for (auto entry = list->begin(); entry != list->end();) {
      if (entry->writeback.path != path || entry->writeback.set != set || entry->copied) {
        ++entry;
        continue;
      }
      dpd::HfpCounters counters;
      dpd::CoefficientSet solved;
      if (!dpd::Tracker::solve(model_.history(path, set), model_.config().regularization, solved, counters)) {
        entry = list->erase(entry);
        continue;
      }
      entry->writeback.solved = solved;
      for (int index = 0; index < dpd::COEFFICIENTS; index++)
        entry->writeback.delta[size_t(index)] = {solved[size_t(index)].i - entry->blend[size_t(index)].i,
                                                 solved[size_t(index)].q - entry->blend[size_t(index)].q};
      ++entry;
    }
  }
}

void TrackerMonitor::datapath_reset() {
  capturing_ = false;
  dropping_ = 0;
  window_.clear();
  blocks_.clear();

  // A merge cut by the reset leaves its set to be cleared by the recovery
  for (int path = 0; path < dpd::PATHS; path++) {
    for (int set = 0; set < dpd::SETS; set++) {
      if (merging_until_[size_t(path)][size_t(set)] > core_cycle_) {
        model_.clear_history(path, set, uint32_t(cleared_generation_[size_t(path)][size_t(set)]));
        merging_until_[size_t(path)][size_t(set)] = 0;
        histories_recovered++;
      }
    }
  }
  for (const Expected& entry : expected_)
    optional_.push_back(entry);
  expected_.clear();
}

void TrackerMonitor::compare(const Observed& observed) {
  // A write-back that a clear or reset may have discarded is matched first
  for (auto entry = optional_.begin(); entry != optional_.end(); ++entry) {
    if (entry->writeback.path == observed.path && entry->writeback.set == observed.set &&
        int(entry->writeback.generation & 0xFF) == observed.generation &&
        (expected_.empty() || expected_.front().writeback.set != observed.set ||
         int(expected_.front().writeback.generation & 0xFF) != observed.generation)) {
      expected_.push_front(*entry);
      optional_.erase(entry);
      break;
    }
  }
  if (expected_.empty()) {
    errors.push_back(text("write-back of path %lld set %lld that the model did not make", observed.path,
                          observed.set));
    return;
  }
  Expected expected = expected_.front();
  expected_.pop_front();
  writebacks_compared++;
  const dpd::WriteBack& model = expected.writeback;
  if (observed.path != model.path || observed.set != model.set || observed.generation != int(model.generation & 0xFF))
    errors.push_back(text("write-back for path %lld set %lld, the model's for set %lld", observed.path,
                          observed.set, model.set));
  int differing = 0;
  for (int index = 0; index < dpd::COEFFICIENTS; index++) {
    uint64_t word = dpd::pack_delta(model.delta[size_t(index)]);
    if (inject_ == "writeback-bit" && !perturbed_) {
      word ^= 1ull << 7;
      perturbed_ = true;
    }
    differing += word != observed.delta[size_t(index)];
    if (verbose && word != observed.delta[size_t(index)]) {
      dpd::Pair got = dpd::unpack_delta(observed.delta[size_t(index)]);
      std::printf("  word %d model %d %d subsystem %d %d\n", index, model.delta[size_t(index)].i,
                  model.delta[size_t(index)].q, got.i, got.q);
    }
  }
  if (differing)
    errors.push_back(text("write-back of set %lld: %lld of 16 deltas differ from the model", observed.set, differing));
}

int64_t TrackerMonitor::window_offset(size_t window) const {
  if (!burst_periods_ || window >= window_places.size() || window_places[window].second == 0)
    return INT64_MIN;
  auto burst = burst_periods_->find(window_places[window].second);
  if (burst == burst_periods_->end())
    return INT64_MIN;
  return int64_t(window_places[window].first) - int64_t(burst->second);
}

void TrackerMonitor::check(Checker& check) const {
  for (const std::string& error : errors)
    check.fail("tracker: " + error);
  check.expect(expected_.empty(), text("%lld write-backs of the model never appeared", (long long)expected_.size()));
}

}  // namespace tb
