#include "sim/bank_model.hpp"

#include <cstdio>

namespace tb {

void BankModel::error(uint64_t core_cycle, const std::string& text) {
  if (errors.size() < 40) {
    char prefix[48];
    std::snprintf(prefix, sizeof prefix, "core cycle %llu: ", (unsigned long long)core_cycle);
    errors.push_back(prefix + text);
  }
}

void BankModel::host_load(int path, int set, const dpd::CoefficientSet& words) {
  Burst burst;
  burst.path = path;
  burst.set = set;
  burst.words = words;
  loads_.push_back(burst);
}

void BankModel::configuration_reset() {
  sets_ = {};
  loads_.clear();
  port_ = Port{};
  expanding_ = false;
  after_start_ = true;
  counters = OrderingCounters{};
}

void BankModel::datapath_reset() {
  loads_.clear();
  port_ = Port{};
  expanding_ = false;
  after_start_ = true;
}

const dpd::CoefficientSet& BankModel::current(int path, int set) const {
  const SetState& state = sets_[size_t(path)][size_t(set)];
  return state.copies[size_t(state.current)];
}

dpd::Bank BankModel::bank(int path) const {
  dpd::Bank bank{};
  for (int set = 0; set < dpd::SETS; set++)
    bank[size_t(set)] = current(path, set);
  return bank;
}

void BankModel::word_written(SetState& state, int index) {
  state.written = uint16_t(state.written | 1u << index);
  if (state.written != 0xFFFF)
    return;
  state.pending = true;
  if (expanding_) {
    if (state.owner == HOST)
      counters.load_deferred++;
    else
      counters.writeback_deferred++;
  }
}

void BankModel::core_edge(const Outputs& probes, uint64_t core_cycle) {
  cycle_ = core_cycle;

  // COMMIT AT EXPAND REQUEST
  if (probes.expand_request) {
    for (auto& path_sets : sets_) {
      for (SetState& state : path_sets) {
        if (!state.pending)
          continue;
        state.current ^= 1;
        if (state.owner == HOST) {
          state.clear_owed = true;
          loads_committed++;
        } else {
          writebacks_committed++;
        }
        state.owner = NONE;
        state.written = 0;
        state.pending = false;
        state.generation++;
      }
    }
    expanding_ = true;
  } else if (probes.tables_ready == 0xF) {
    expanding_ = false;
  }

  // HOST LOAD BURST
  // The words follow the bank's own burst, which waits for the state port
  // and the write-back stages, so its start is not fixed after the command.
  if (probes.bank_burst && loads_.empty())
    error(core_cycle, "host burst word without a load command");
  if (probes.bank_burst && !loads_.empty()) {
    Burst& burst = loads_.front();
    if (probes.bank_burst_target != burst.path * 32 + burst.set || probes.bank_burst_word != burst.next)
      error(core_cycle, "host burst word out of order or for another set");
    SetState& state = sets_[size_t(burst.path)][size_t(burst.set)];
    if (burst.next == 0) {
      if (verbose)
        std::printf("core cycle %llu: host burst to path %d set %d finds owner %d written %04x pending %d\n",
                    (unsigned long long)core_cycle, burst.path, burst.set, int(state.owner), state.written,
                    int(state.pending));
      if (state.owner == TRACKER) {
        counters.host_preempt++;
        if (port_.open && port_.path == burst.path && port_.set == burst.set)
          port_.accepted = false;
      } else if (state.owner == HOST && state.pending) {
        counters.pending_withdrawn++;
      }
      state.owner = HOST;
      state.written = 0;
      state.pending = false;
    }
    if (probes.writeback_valid && probes.writeback_ready)
      error(core_cycle, "write-back word taken during a host load burst");
    state.copies[size_t(1 - state.current)][size_t(burst.next)] = burst.words[size_t(burst.next)];
    word_written(state, burst.next);
    if (++burst.next == dpd::COEFFICIENTS)
      loads_.erase(loads_.begin());
  }

  // TRACKER WRITE-BACK PORT
  if (probes.writeback_valid && probes.writeback_ready) {
    int path = probes.writeback_path & 3;
    int set = probes.writeback_set & 31;
    int index = probes.writeback_index & 15;
    if (index == 0 && verbose)
      std::printf("core cycle %llu: write-back word 0 for path %d set %d generation %d, set generation %d owner %d\n",
                  (unsigned long long)core_cycle, path, set, int(probes.writeback_generation),
                  int(sets_[size_t(path)][size_t(set)].generation), int(sets_[size_t(path)][size_t(set)].owner));
    if (index == 0) {
      if (port_.open)
        error(core_cycle, "write-back started before the last one finished");
      port_ = Port{true, false, path, set, 0};
      SetState& state = sets_[size_t(path)][size_t(set)];
      if (probes.writeback_generation != state.generation) {
        counters.stale_generation++;
      } else if (state.owner == HOST) {
        counters.writeback_dropped++;
      } else {
        if (state.owner == TRACKER && state.pending)
          counters.pending_withdrawn++;
        state.owner = TRACKER;
        state.written = 0;
        state.pending = false;
        port_.accepted = true;
      }
    } else if (!port_.open || index != port_.next || path != port_.path || set != port_.set) {
      error(core_cycle, "write-back words out of order or interleaved");
    }

    if (port_.open && port_.accepted) {
      SetState& state = sets_[size_t(path)][size_t(set)];
      dpd::Pair delta = dpd::unpack_delta(probes.writeback_delta);
      const dpd::Pair& base = state.copies[size_t(state.current)][size_t(index)];
      dpd::Pair sum{dpd::saturate(int64_t(base.i) + delta.i, 18), dpd::saturate(int64_t(base.q) + delta.q, 18)};
      state.copies[size_t(1 - state.current)][size_t(index)] = sum;
      word_written(state, index);
    }
    port_.next = index + 1;
    if (index == dpd::COEFFICIENTS - 1)
      port_.open = false;
  }

  // HISTORY CLEARS OWED BY COMMITTED LOADS
  // The tracker takes no clear while the core write block is high, so the set
  // still owes it
  if (probes.history_clear && !probes.core_block) {
    SetState& state = sets_[size_t(probes.history_clear_path & 3)][size_t(probes.history_clear_set & 31)];
    if (!state.clear_owed)
      error(core_cycle, "history_clear for a set that owes none");
    else if (probes.history_clear_generation != state.generation)
      error(core_cycle, "history_clear carries a generation other than the set's");
    state.clear_owed = false;
  }

  // LATE EXPANSION
  // A fabric reset restarts the scheduler, and the restart's first slot has no symbol
  if (!probes.fabric_reset_n)
    after_start_ = true;
  if (probes.slot_boundary) {
    if (probes.tables_ready != 0xF && !after_start_)
      counters.late_expansion++;
    after_start_ = false;
  }
}

}  // namespace tb
