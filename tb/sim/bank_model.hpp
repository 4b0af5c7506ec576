#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "dpd/model.hpp"
#include "sim/pins.hpp"

namespace tb {

// Ordering counters in the order of the collision table
struct OrderingCounters {
  uint32_t host_preempt = 0;
  uint32_t pending_withdrawn = 0;
  uint32_t writeback_dropped = 0;
  uint32_t stale_generation = 0;
  uint32_t writeback_deferred = 0;
  uint32_t load_deferred = 0;
  uint32_t late_expansion = 0;
  uint32_t block_discarded = 0;
  uint32_t history_recovered = 0;
};

// COEFFICIENT BANK ORDERING
// The set state and its rules as the specification gives them, stepped by
// the events seen on the unit boundaries, so that the testbench knows the
// current copy of every set, the generation and the counters at all times.
class BankModel {
 public:
  enum Owner { NONE, HOST, TRACKER };

  struct SetState {
    std::array<dpd::CoefficientSet, 2> copies{};
    int current = 0;
    Owner owner = NONE;
    uint16_t written = 0;
    bool pending = false;
    uint8_t generation = 0;
    bool clear_owed = false;
  };

  // A host load command taken by the bank, whose burst follows
  void host_load(int path, int set, const dpd::CoefficientSet& words);

  // One core cycle of the unit boundaries (probes as they stood before the edge)
  void core_edge(const Outputs& probes, uint64_t core_cycle);

  // Power-on or host reset clears everything, a datapath reset keeps it
  void configuration_reset();
  void datapath_reset();

  const dpd::CoefficientSet& current(int path, int set) const;
  dpd::Bank bank(int path) const;
  const SetState& state(int path, int set) const { return sets_[size_t(path)][size_t(set)]; }

  OrderingCounters counters;
  bool verbose = false;
  std::vector<std::string> errors;
  uint64_t writebacks_committed = 0;
  uint64_t loads_committed = 0;

 private:
  void word_written(SetState& state, int index);
  void error(uint64_t core_cycle, const std::string& text);

  std::array<std::array<SetState, dpd::SETS>, dpd::PATHS> sets_{};

  struct Burst {
    int path = 0;
    int set = 0;
    dpd::CoefficientSet words{};
    int next = 0;
  };
  std::vector<Burst> loads_;     // queued, the first one moving

  struct Port {
    bool open = false;
    bool accepted = false;
    int path = 0;
    int set = 0;
    int next = 0;
  };
  Port port_;
  bool expanding_ = false;
  bool after_start_ = true;
  uint64_t cycle_ = 0;
};

}  // namespace tb
