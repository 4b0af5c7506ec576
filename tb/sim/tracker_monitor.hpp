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
  uint64_t windows_given_up = 0;            // as the tracker counts them
  uint64_t answers = 0;                     // starts answered
  uint64_t starts_ignored = 0;              // answered as an overlap
  uint64_t starts_ignored_discarded = 0;    // of them, starts of captures that a clear discarded
  uint64_t starts_missed = 0;               // found the handshake busy
  uint64_t starts = 0;                      // taken by the handshake
  int first_number_after_reset = -1;        // number of the first start after the latest reset
  bool active() const { return capture_ != Capture::NONE && capture_ != Capture::STRAY; }
  bool start_waiting() const {
    return capture_ == Capture::ANSWER || capture_ == Capture::EARLY || capture_ == Capture::STRAY;
  }
  size_t window_position() const { return stream_open_ ? stream_count_ : 0; }
  bool planted_starts = false;              // starts come from the testbench, not the tracker
  uint64_t windows_cut = 0;                 // first-sample flags before the previous window's 128th sample
  uint64_t samples_misnumbered = 0;         // unflagged samples whose number is not their window's
  uint64_t takes_differing = 0;             // window samples that the tracker and the model take differently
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

  // Every window on the stream, taken or not, placed on the link against the
  // burst of the slot whose start opened it
  struct StreamWindow {
    uint64_t burst = 0;    // fabric cycle of the opening start's burst
    int delay = 0;         // capture_delay of the opening start
    uint64_t period = 0;   // transmitted period of the first sample, 0 if not found
  };
  std::vector<StreamWindow> stream_windows;
  // First sample from the opener's burst less its delay, in sample periods
  int64_t stream_shift(size_t window) const;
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

  void capture_edge(const Outputs& probes, uint64_t core_cycle);
  void give_up(uint64_t core_cycle, const char* reason);
  const Slot* observed_slot(uint64_t core_cycle) const;
  void slot_of(const Slot& slot, int& path, int& set) const;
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
  // Capture from its start: waiting for the outcome, receiving the window
  // before the outcome, given up before the outcome, waiting for its own
  // first sample, and receiving it
  enum class Capture { NONE, ANSWER, EARLY, STRAY, FIRST, WINDOW };
  Capture capture_ = Capture::NONE;
  uint8_t next_number_ = 0;
  uint8_t capture_number_ = 0;
  uint64_t capture_cycle_ = 0;
  int capture_delay_ = 0;
  int capture_path_ = -1;
  int capture_set_ = -1;
  bool capture_discarded_ = false;
  uint64_t discard_boundary_ = 0;   // boundary of a slot whose capture a clear discarded before its start
  bool after_reset_ = true;
  uint64_t spoiled_cycle_ = 0;      // latest core cycle with the fabric or observation domain in reset
  uint64_t observation_reset_cycle_ = 0;   // core cycle in which an observation reset landed
  bool observation_was_reset_ = false;
  struct Opener {
    uint64_t burst = 0;
    int delay = 0;
    bool known = false;
  };
  std::array<Opener, 4> openers_{};   // by window number, of the starts that opened a window
  Opener pending_opener_;
  std::vector<uint32_t> placing_;     // first samples of the latest window, to find it on the link
  bool placing_active_ = false;
  void place_window(uint32_t sample);
  uint64_t period_on_link(const std::vector<uint32_t>& samples) const;
  int64_t from_burst(uint64_t period, uint64_t burst_start) const;
  bool stream_open_ = false;
  bool stream_cut_ = false;         // by a reset, so the window may end short
  size_t stream_count_ = 0;
  uint8_t stream_number_ = 0;
  std::vector<uint32_t> window_;
  std::deque<Expected> expected_;
  std::deque<Expected> optional_;   // older generation than a later clear, may be discarded
  Observed observed_;
  std::string inject_;
  bool perturbed_ = false;
};

}  // namespace tb
