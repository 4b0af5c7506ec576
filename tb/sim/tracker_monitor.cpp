#include "sim/tracker_monitor.hpp"

#include <algorithm>
#include <cstdio>

namespace tb {

namespace {

constexpr uint64_t CAPTURE_TIMEOUT = 32767;   // core cycles
constexpr uint64_t OBSERVATION_GRACE = 5;     // core cycles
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

  capture_edge(probes, core_cycle);

  if (probes.history_clear && !probes.core_block) {
    int path = probes.history_clear_path & 3;
    int set = probes.history_clear_set & 31;
    model_.clear_history(path, set, probes.history_clear_generation);
    cleared_generation_[size_t(path)][size_t(set)] = probes.history_clear_generation;
    if (verbose)
      std::printf("tracker monitor: core cycle %llu, history clear of path %d set %d\n", (unsigned long long)core_cycle,
                  path, set);
    if (capture_ != Capture::NONE && path == capture_path_ && set == capture_set_)
      capture_discarded_ = true;

    // The tracker holds its capture from the slot's boundary, so a clear
    // between the boundary and the start discards it too
    const Slot* slot = observed_slot(core_cycle);
    int slot_path = -1;
    int slot_set = -1;
    if (slot)
      slot_of(*slot, slot_path, slot_set);
    if (slot && slot->core_cycle > capture_cycle_ && path == slot_path && set == slot_set)
      discard_boundary_ = slot->core_cycle;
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

// WINDOW IDENTITY
// The monitor numbers the starts itself and segments the window stream by its
// first-sample flags, so a wrong number or flag from the subsystem shows as a
// mismatch rather than being followed.
void TrackerMonitor::capture_edge(const Outputs& probes, uint64_t core_cycle) {
  // The planted fault takes the 128 samples after the start whatever their
  // flags and the answer, as the tracker of release 1.1 did
  bool untagged = inject_ == "untagged-window";

  // Samples already read from the crossing may still arrive in the cycles
  // after an observation reset lands, so the cut window stays open until the
  // next flag
  if (!probes.observation_reset_n) {
    next_number_ = 0;
    stream_cut_ = true;
    after_reset_ = true;
    openers_ = {};
  }

  // The core side of the start handshake learns of an observation reset
  // through synchronizers, so for OBSERVATION_GRACE core cycles a start may
  // still be taken with the old number, and an answer already on its way
  // back still arrives. Such a start gets no answer.
  if (!probes.observation_reset_n && !observation_was_reset_)
    observation_reset_cycle_ = core_cycle;
  observation_was_reset_ = !probes.observation_reset_n;
  bool observation_grace = core_cycle < observation_reset_cycle_ + OBSERVATION_GRACE;
  if (observation_grace)
    next_number_ = 0;

  // A fabric reset empties the lanes under an open window, so the tracker
  // gives the capture up. The tracker sees the reset two to three core cycles
  // late, so a reset in the last cycles of a window may go either way and
  // would show as a mismatch. An observation reset takes the port's lock and
  // ends the window early, and a start in flight gets no answer, so the
  // capture is given up in the same way.
  bool spoiled = !probes.fabric_reset_n || !probes.observation_reset_n;
  if (spoiled)
    spoiled_cycle_ = core_cycle;
  if (active() && spoiled && inject_ != "keep-aborted-window")
    give_up(core_cycle, "reset");
  if (core_cycle == observation_reset_cycle_ + OBSERVATION_GRACE && start_waiting())
    capture_ = Capture::NONE;
  if (active() && core_cycle > capture_cycle_ + CAPTURE_TIMEOUT)
    give_up(core_cycle, "timeout");

  if (probes.capture_outcome_valid && !untagged) {
    uint8_t number = probes.capture_outcome_number & 3;
    bool waiting = capture_ == Capture::ANSWER || capture_ == Capture::EARLY || capture_ == Capture::STRAY;
    if (!waiting)
      errors.push_back(text("core cycle %lld: start answered with number %lld, no start waits", (long long)core_cycle,
                            number));
    else if (number != (inject_ == "outcome-number" ? (capture_number_ + 1) & 3 : capture_number_))
      errors.push_back(text("core cycle %lld: answer carries number %lld, the start %lld", (long long)core_cycle,
                            number, capture_number_));
    if (waiting && probes.capture_opened && capture_ == Capture::STRAY)
      errors.push_back(text("core cycle %lld: start %lld opened a window while an older one was arriving",
                            (long long)core_cycle, capture_number_));
    if (waiting) {
      answers++;
      starts_ignored += !probes.capture_opened;
      starts_ignored_discarded += !probes.capture_opened && capture_discarded_;
      if (probes.capture_opened)
        openers_[number] = pending_opener_;
      if (capture_ == Capture::STRAY) {
        capture_ = Capture::NONE;
      } else if (probes.capture_opened) {
        capture_ = capture_ == Capture::EARLY ? Capture::WINDOW : Capture::FIRST;
      } else {
        give_up(core_cycle, "ignored");
        capture_ = Capture::NONE;
      }
    }
  }

  // A start that finds the handshake busy is dropped and raises no number.
  // The tracker gives its capture up, and a start planted by the testbench
  // belongs to no capture.
  if (probes.capture_start && !probes.capture_ready) {
    starts_missed++;
    if (!planted_starts) {
      capture_ = Capture::NONE;
      capture_discarded_ = false;
      give_up(core_cycle, "start missed");
    }
  } else if (probes.capture_start) {
    if (start_waiting())
      errors.push_back(text("core cycle %lld: capture_start before the previous start was answered",
                            (long long)core_cycle));
    else if (capture_ != Capture::NONE && !capture_discarded_)
      errors.push_back(text("core cycle %lld: capture_start during a capture that was not discarded",
                            (long long)core_cycle));
    uint8_t number = next_number_;
    next_number_ = uint8_t((next_number_ + 1) & 3);
    starts++;
    if (after_reset_ && !observation_grace)
      first_number_after_reset = probes.capture_number & 3;
    if (!observation_grace)
      after_reset_ = false;
    if (inject_ == "window-number")
      number = uint8_t((number + 1) & 3);
    if ((probes.capture_number & 3) != number && !observation_grace)
      errors.push_back(text("core cycle %lld: capture_start carries number %lld, expected %lld", (long long)core_cycle,
                            probes.capture_number & 3, number));
    capture_ = untagged ? Capture::WINDOW : Capture::ANSWER;
    capture_number_ = number;
    capture_cycle_ = core_cycle;
    capture_delay_ = probes.capture_delay;
    window_.clear();
    const Slot* slot = observed_slot(core_cycle);
    capture_path_ = -1;
    capture_set_ = -1;
    if (slot)
      slot_of(*slot, capture_path_, capture_set_);
    capture_discarded_ = slot && slot->core_cycle == discard_boundary_;
    pending_opener_ = {slot ? uint64_t(scoreboard_.burst_start(*slot)) : 0, capture_delay_, slot != nullptr};
  }

  if (!probes.observed_valid)
    return;

  // Stream of windows: each begins at a first-sample flag and holds at most 128
  uint8_t number = probes.observed_number & 3;
  if (probes.observed_first) {
    if (stream_open_ && !stream_cut_ && stream_count_ < size_t(dpd::CAPTURE_SAMPLES))
      windows_cut++;
    stream_cut_ = false;
    const Opener& opener = start_waiting() && number == capture_number_ ? pending_opener_ : openers_[number];
    placing_.clear();
    placing_active_ = opener.known;
    if (opener.known)
      stream_windows.push_back({opener.burst, opener.delay, 0});
    stream_open_ = true;
    stream_count_ = 0;
    stream_number_ = number;
  } else if (!stream_open_ || stream_count_ >= size_t(dpd::CAPTURE_SAMPLES)) {
    errors.push_back(text("core cycle %lld: observed_valid outside a window", (long long)core_cycle));
  } else if (number != stream_number_) {
    samples_misnumbered++;
  }
  stream_count_++;
  if (placing_active_)
    place_window(probes.observed_sample);

  // Any other flag after the start gives the capture up. Before the outcome
  // it belongs to a window that was open when the start arrived, so the
  // start will be ignored, and that window may even carry the start's own
  // number. After the outcome opened the next window to begin is the
  // start's own, because every older one had closed, and only a sample lost
  // to a full FIFO could flag another.
  bool own = number == capture_number_;
  if (probes.observed_first && !untagged) {
    if (capture_ == Capture::WINDOW || capture_ == Capture::EARLY) {
      give_up(core_cycle, "first-sample flag inside the window");
    } else if ((capture_ == Capture::ANSWER || capture_ == Capture::FIRST) && own) {
      capture_ = capture_ == Capture::ANSWER ? Capture::EARLY : Capture::WINDOW;
    } else if (capture_ == Capture::ANSWER) {
      give_up(core_cycle, "older window begins before the outcome");
    } else if (capture_ == Capture::FIRST) {
      errors.push_back(text("core cycle %lld: window %lld begins after start %lld was answered as opened",
                            (long long)core_cycle, number, capture_number_));
      give_up(core_cycle, "another window after the outcome");
    }
  }
  // The tracker must take exactly these samples. It sees a reset two to
  // three core cycles late and drops a discarded capture a tracker cycle
  // after the clear, so those cycles may differ.
  bool taking = capture_ == Capture::WINDOW || capture_ == Capture::EARLY;
  bool excused = capture_discarded_ || core_cycle <= spoiled_cycle_ + 4;
  if (taking != probes.observed_take && !excused && takes_differing++ < 3)
    errors.push_back(text("core cycle %lld: window sample taken by the tracker %lld, by the model %lld",
                          (long long)core_cycle, probes.observed_take, taking));
  if (!taking)
    return;
  window_.push_back(probes.observed_sample);
  if (window_.size() < size_t(dpd::CAPTURE_SAMPLES))
    return;
  capture_ = Capture::NONE;
  if (capture_discarded_) {
    blocks_discarded++;
    return;
  }
  window_cycles.push_back(core_cycle);
  window_complete(core_cycle);
}

// Sixteen samples find a window on the link, as they do for a taken window
void TrackerMonitor::place_window(uint32_t sample) {
  constexpr size_t PLACED = 16;
  placing_.push_back(sample);
  if (placing_.size() < PLACED)
    return;
  placing_active_ = false;
  stream_windows.back().period = period_on_link(placing_);
  placing_.clear();
}

// Transmitted period of the first of a run of samples that the link carried
// lately, 0 if none matches
uint64_t TrackerMonitor::period_on_link(const std::vector<uint32_t>& samples) const {
  const std::vector<uint32_t>& sent = loop_.sent();
  size_t search_from = sent.size() > 20000 ? sent.size() - 20000 : 0;
  for (size_t start = search_from; start + samples.size() <= sent.size(); start++)
    if (std::equal(samples.begin(), samples.end(), sent.begin() + long(start)))
      return loop_.sent_origin()[start];
  return 0;
}

int64_t TrackerMonitor::stream_shift(size_t window) const {
  if (window >= stream_windows.size())
    return INT64_MIN;
  const StreamWindow& placed = stream_windows[window];
  int64_t offset = from_burst(placed.period, placed.burst);
  return offset == INT64_MIN ? offset : offset - placed.delay;
}

int64_t TrackerMonitor::from_burst(uint64_t period, uint64_t burst_start) const {
  if (!burst_periods_ || period == 0 || burst_start == 0)
    return INT64_MIN;
  auto burst = burst_periods_->find(burst_start);
  if (burst == burst_periods_->end())
    return INT64_MIN;
  return int64_t(period) - int64_t(burst->second);
}

void TrackerMonitor::give_up(uint64_t core_cycle, const char* reason) {
  if (verbose)
    std::printf("tracker monitor: core cycle %llu, capture given up (%s)\n", (unsigned long long)core_cycle, reason);
  // A discarded capture counts as a discarded block, not as a capture given up
  if (!capture_discarded_)
    windows_given_up++;
  capture_ = start_waiting() ? Capture::STRAY : Capture::NONE;
  window_.clear();
}

void TrackerMonitor::slot_of(const Slot& slot, int& path, int& set) const {
  path = slot.observe_path;
  int tables = slot.tables[size_t(path)];
  set = tables >= 0 ? scoreboard_.expansions[size_t(tables)].nearest[size_t(path)] : -1;
}

const Slot* TrackerMonitor::observed_slot(uint64_t core_cycle) const {
  for (size_t index = scoreboard_.slots.size(); index-- > 0;) {
    const Slot& candidate = scoreboard_.slots[index];
    if (candidate.core_cycle <= core_cycle && candidate.observe)
      return &candidate;
  }
  return nullptr;
}

void TrackerMonitor::window_complete(uint64_t core_cycle) {
  windows++;

  // Slot of the window: the latest observed slot that started before its start
  const Slot* slot = observed_slot(capture_cycle_);
  if (!slot || slot->tables[size_t(slot->observe_path)] < 0) {
    errors.push_back(text("core cycle %lld: window without an observed slot that ran known tables",
                          (long long)core_cycle));
    return;
  }

  // The capture must be a contiguous run of what the link carried
  uint64_t period = period_on_link(window_);
  window_places.push_back({period, period ? uint64_t(scoreboard_.burst_start(*slot)) : 0});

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
  // A start in flight gets no answer, and the window number restarts
  capture_ = Capture::NONE;
  next_number_ = 0;
  after_reset_ = true;
  openers_ = {};
  placing_active_ = false;
  stream_open_ = false;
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
  if (window >= window_places.size())
    return INT64_MIN;
  return from_burst(window_places[window].first, window_places[window].second);
}

void TrackerMonitor::check(Checker& check) const {
  for (const std::string& error : errors)
    check.fail("tracker: " + error);
  check.expect(windows_cut == 0, text("%lld windows began before the previous one's 128th sample",
                                      (long long)windows_cut));
  check.expect(expected_.empty(), text("%lld write-backs of the model never appeared", (long long)expected_.size()));
}

}  // namespace tb
