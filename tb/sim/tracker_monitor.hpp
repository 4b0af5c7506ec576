#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "dpd/model.hpp"
#include "sim/check.hpp"
#include "sim/loop.hpp"
#include "sim/pins.hpp"
#include "sim/scoreboard.hpp"

namespace tb {

// TRACKER WRITE-BACK
// Takes each observation window that the subsystem captured, pairs it with
// the actuator output and the blend of its slot, runs the model's tracker on
// it and compares every write-back word on the port with the model's.
class TrackerMonitor {
 public:
  TrackerMonitor(Scoreboard& scoreboard, const ObservationLoop& loop, const dpd::TrackerConfig& config,
                 const std::string& inject);

  void core_edge(const Outputs& probes, uint64_t core_cycle);
  void check(Checker& check) const;

  // The model's tracker, for tests that look at its histories
  dpd::Tracker& model() { return model_; }

  // Blocks, solves and write-backs in flight are lost in a datapath reset
  void datapath_reset();

  std::vector<uint64_t> window_cycles;      // core cycle of each window's last sample
  std::vector<uint64_t> writeback_cycles;   // core cycle of each write-back's word 0
  uint64_t windows = 0;
  uint64_t windows_given_up = 0;            // open when a fabric reset came
  uint64_t blocks_merged = 0;
  uint64_t blocks_discarded = 0;
  uint64_t histories_recovered = 0;
  uint64_t queue_delay = 4168 + 536 + 19456;   // lag search, basis and block sums
  uint64_t merge_cycles = 320;
  uint64_t writebacks_seen = 0;
  uint64_t writebacks_compared = 0;
  std::vector<int> lags;
  // Transmitted period carried by each window's first sample, with its slot's burst start cycle
  std::vector<std::pair<uint64_t, uint64_t>> window_places;
  // First window sample from its burst's first sample, in sample periods
  int64_t window_offset(size_t window) const;
  const std::map<uint64_t, uint64_t>* burst_periods_ = nullptr;
  std::vector<std::string> errors;
  bool verbose = false;

 private:
  struct Expected {
    dpd::WriteBack writeback;
    uint64_t window;
    dpd::CoefficientSet blend;
    bool copied;   // the solve copy of its set has been queued
  };
  struct Observed {
    int path = 0;
    int set = 0;
    int generation = 0;
    std::array<uint64_t, dpd::COEFFICIENTS> delta{};
    int words = 0;
  };

  void window_complete(uint64_t core_cycle);
  void queue_blocks(uint64_t core_cycle);
  void copy_queued(int path, int set);
  void clear_queued(int path, int set);

  // A block waits for its lag search, basis and block sums before its merge
  // is queued, and a history clear of its set before then discards it
  struct Block {
    dpd::Capture capture;
    dpd::CoefficientSet blend;
    int path;
    int set;
    uint32_t generation;
    uint64_t queue_cycle;
    uint64_t window;
    bool discarded;
  };
  std::deque<Block> blocks_;
  std::array<std::array<uint64_t, dpd::SETS>, dpd::PATHS> merging_until_{};
  std::array<std::array<int, dpd::SETS>, dpd::PATHS> cleared_generation_{};
  uint64_t core_cycle_ = 0;
  void compare(const Observed& observed);

  Scoreboard& scoreboard_;
  const ObservationLoop& loop_;
  dpd::Tracker model_;
  bool capturing_ = false;
  size_t dropping_ = 0;             // samples still due from a window given up
  uint64_t capture_cycle_ = 0;
  std::vector<uint32_t> window_;
  std::deque<Expected> expected_;
  std::deque<Expected> optional_;   // older generation than a later clear, may be discarded
  Observed observed_;
  std::string inject_;
  bool perturbed_ = false;
};

}  // namespace tb
