#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "sim/check.hpp"
#include "sim/pins.hpp"

namespace tb {

// UNREACHABLE ORDERING STATES
// Two model-checker counterexamples start from a state that the subsystem
// must never enter: a slot that the tracker may capture opening on tables
// that are not ready, which takes a slot shorter than the minimum at the
// bank, and a merge of a set queued while an earlier merge of that set is
// queued or in flight. Every case watches for both.
class Preconditions {
 public:
  explicit Preconditions(const std::string& inject) : inject_(inject) {}

  // Core edge, with the probes as they stood before it
  void core_edge(const Outputs& probes, uint64_t core_cycle);

  // The scheduler and the merge queue start over in a datapath reset
  void datapath_reset();

  void check(Checker& check) const;

  uint64_t slots_checked = 0;
  uint64_t shortest_slot = 0;       // core cycles, preparation slots excluded
  uint64_t slots_cut = 0;           // ended early by a restart into a preparation slot
  uint64_t observed_slots = 0;
  uint64_t merges_checked = 0;
  std::vector<std::string> errors;

 private:
  void boundary(const Outputs& probes, uint64_t core_cycle, bool preparation);
  void merge_queued(int set, uint64_t core_cycle);
  void error(const std::string& text);

  std::string inject_;
  uint64_t last_boundary_ = 0;
  bool boundary_level_ = false;
  uint64_t planted_boundary_ = 0;
  bool planted_merge_ = false;
  std::array<int, 128> merges_open_{};
};

}  // namespace tb
