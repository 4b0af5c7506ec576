#pragma once

#include <cstdint>
#include <functional>
#include <vector>

#include "sim/board.hpp"

namespace tb {

// TRACKER EVENTS
// Merge queue pushes and ends, history clears, age decisions and write-back
// words of one set as the probes show them, with every capture, expansion and
// core reset, kept for as long as the recorder lives.
class TrackerEvents {
 public:
  TrackerEvents(Board& board, int path, int set);
  ~TrackerEvents();

  struct Event {
    uint64_t cycle;
    int value;
  };

  std::vector<uint64_t> captures;
  std::vector<uint64_t> observed_slots;    // boundaries of slots that the tracker may capture
  std::vector<uint64_t> expansions;
  std::vector<uint64_t> core_resets;
  std::vector<uint64_t> merges;            // queued, of the set
  std::vector<uint64_t> merges_finished;
  std::vector<uint64_t> copies;            // solve copies queued, of the set
  std::vector<uint64_t> copies_finished;
  std::vector<uint64_t> clears;            // history_clear of the set
  std::vector<Event> decisions;            // with the tracker's own boundary count
  std::vector<Event> writebacks;           // word 0 for the set, with its generation

  // A merge or solve copy of the set is queued or in flight in that core
  // cycle. One that a core reset cuts is open up to the reset's first cycle.
  bool merging(uint64_t cycle) const { return open(merge_spans_, cycle); }
  bool copying(uint64_t cycle) const { return open(copy_spans_, cycle); }

  // First recorded cycle after a given one, or 0
  static uint64_t first_after(const std::vector<uint64_t>& cycles, uint64_t after);

  // Cycles ahead of the last one recorded, up to a limit, with the last round
  // of the schedule (entries events) repeated
  static std::vector<uint64_t> ahead(const std::vector<uint64_t>& cycles, size_t entries, uint64_t until);

 private:
  struct Span {
    uint64_t queued;
    uint64_t ended;   // 0 while open
  };

  void record(const Outputs& outputs);
  static void close_oldest(std::vector<Span>& spans, uint64_t cycle);
  static bool open(const std::vector<Span>& spans, uint64_t cycle);

  Board& board_;
  int path_;
  int set_;
  bool in_reset_ = false;
  bool boundary_ = false;
  std::vector<Span> merge_spans_;
  std::vector<Span> copy_spans_;
  std::function<void(const Outputs&)> previous_;
};

}  // namespace tb
