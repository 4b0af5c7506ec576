#include <algorithm>
#include <cstdio>
#include <set>

#include "cases/bench.hpp"
#include "sim/registers.hpp"

namespace tb {

// Reads every entry of one set's history and compares it with the model's
int compare_history(Bench& bench, Checker& check, int path, int set) {
  int differing = 0;
  int first_differing = -1;
  for (int entry = 0; entry < dpd::HISTORY_ENTRIES; entry++) {
    bench.write(registers::HISTORY_READ, uint32_t(entry) | uint32_t(path * 32 + set) << 8);
    HostPort::Access done;
    for (int poll = 0; poll < 40; poll++) {
      done = bench.read(registers::HISTORY_EXPONENT);
      if (done.data >> 31)
        break;
    }
    uint32_t low = bench.read(registers::HISTORY_LOW).data;
    uint32_t high = bench.read(registers::HISTORY_HIGH).data;
    const dpd::Hfp& model = bench.tracker->model().history_entry(path, set, entry);
    dpd::Hfp subsystem = dpd::Hfp::from_bits(done.data & 0xFF, uint64_t(high) << 32 | low);
    if (bench.options.inject == "history-entry" && entry == 7)
      subsystem.mr ^= 1;
    if (!(model == subsystem) && bench.options.verbose)
      std::printf("entry %d: model e %u re %lld im %lld, subsystem e %u re %lld im %lld\n", entry, model.e,
                  (long long)model.real(), (long long)model.imag(), subsystem.e, (long long)subsystem.real(),
                  (long long)subsystem.imag());
    if (!(model == subsystem) && differing++ == 0)
      first_differing = entry;
  }
  check.expect(differing == 0, describe("%lld of 152 history entries of path %lld set %lld differ from the model",
                                        differing, path, set) + describe(", first %lld", first_differing));
  return differing;
}

// TRACKER QUIET
// Polls the tracker status (tracker registers, offset 0x05) until no block,
// solve or history recovery runs and the sequencer is idle, or waiting for an
// observed slot when the schedule has stopped. Histories read back before
// then can meet a merge, and the model's write-backs may still be due.
void wait_tracker_quiet(Bench& bench, Checker& check, bool idle) {
  constexpr uint32_t SEQUENCER = 0xF;
  constexpr uint32_t WAITING_FOR_SLOT = 1;
  constexpr uint32_t RUNNING = 0xE0;   // block, solve and recovery
  Board& board = *bench.board;
  Time begin = board.now();
  uint32_t first = 0;
  uint32_t status = 0;
  int quiet = 0;

  // Two quiet answers in a row, so that a merge's last entries have been
  // written and no capture started between them
  for (int poll = 0; quiet < 2 && board.now() < begin + 3000 * MICROSECOND; poll++) {
    HostPort::Access access = bench.read(registers::TRACKER_STATUS);
    status = access.data;
    first = poll == 0 ? status : first;
    uint32_t state = status & SEQUENCER;
    bool resting = state == 0 || (!idle && state == WAITING_FOR_SLOT);
    quiet = access.ok() && resting && !(status & RUNNING) ? quiet + 1 : 0;
    if (quiet < 2)
      board.run_for(2 * MICROSECOND);
  }
  check.note(describe("tracker status 0x%llx, quiet %lld us later", first,
                      (long long)((board.now() - begin) / MICROSECOND)));
  check.expect(quiet == 2, describe("the tracker went quiet within 3 ms (status 0x%llx)", status));
}

// TRACKER BRING-UP
// Enables the tracker with one block per solve, runs observed slots and sets
// capture_delay from the first window's lag so that the lag sits near 8.
// One block per solve, and the model takes the settings that the subsystem holds
void solve_every_block(Bench& bench) {
  bench.write(registers::SOLVE_INTERVAL, 1);
  dpd::TrackerConfig config;
  config.forgetting = bench.read(registers::FORGETTING).data;
  config.regularization = int(bench.read(registers::REGULARIZATION).data);
  config.solve_interval = 1;
  bench.tracker->model().set_config(config);
}

void start_tracking(Bench& bench, Checker& check, const std::vector<SlotEntry>& entries, int delay) {
  solve_every_block(bench);
  bench.write(registers::CAPTURE_DELAY, uint32_t(delay));
  bench.write(registers::TRACKER_ENABLE, 1);
  bench.program_schedule(entries);
  bench.start();
  check.expect(bench.board->run_until([&]() { return bench.tracker->windows > 0; }, 400 * MICROSECOND),
               "the tracker captures a window");
}

// The first window's place against its burst gives the delay that puts
// y[0] on actuator sample 5 (lag 8), counting the receiver's 13 samples
int calibrated_delay(Bench& bench, int delay) {
  bench.board->run_for(10 * MICROSECOND);
  int64_t offset = bench.tracker->window_offset(0);
  if (offset == INT64_MIN)
    return delay;
  return std::max(0, int(delay + 13 + 5 - offset));
}

namespace {

// TRACKER WRITE-BACK
// Every write-back word on the port must equal the model tracker's, run on
// the window that the subsystem captured, the actuator output of its slot and
// the blend of its slot. The bank then adds it, which the blend check of the
// following expansions covers.
void tracker_writeback(Checker& check, const Options& options) {
  Bench bench(options, "tracker-writeback");
  bring_up(bench, check, 512);
  bench.set_temperature(40);
  std::vector<SlotEntry> entries = {{60, 400, 70, 0xF, true, 1, true}, {48, 300, 70, 0xF, true, 1, true}};
  start_tracking(bench, check, entries, 40);
  int delay = options.inject == "fixed-delay" ? 40 : calibrated_delay(bench, 40);
  bench.write(registers::CAPTURE_DELAY, uint32_t(delay));
  check.note(describe("capture_delay %lld after the first lag of %lld", delay,
                      bench.tracker->lags.empty() ? -1 : bench.tracker->lags.front()));

  bool written = bench.board->run_until([&]() { return bench.tracker->writebacks_seen >= 3; }, 3000 * MICROSECOND);
  check.expect(written, describe("%lld write-backs seen", (long long)bench.tracker->writebacks_seen));
  bench.stop();
  bench.board->run_for(60 * MICROSECOND);

  check.expect(bench.tracker->writebacks_compared >= 1,
               describe("%lld write-backs compared bit for bit", (long long)bench.tracker->writebacks_compared));
  for (size_t index = 1; index < bench.tracker->lags.size(); index++)
    check.expect(bench.tracker->lags[index] >= 2 && bench.tracker->lags[index] <= 29,
                 describe("window %lld lag %lld inside the search range", (long long)index, bench.tracker->lags[index]));
  // The last merged block and its history, entry by entry, against the model
  HostPort::Access last = bench.read(registers::LAST_BLOCK);
  int last_set = int(last.data & 0x7F);
  int last_lag = int(last.data >> 15 & 0x1F);
  check.expect(!bench.tracker->lags.empty() && last_lag == bench.tracker->lags.back(),
               describe("last block's lag %lld, the model's %lld", last_lag,
                        bench.tracker->lags.empty() ? -1 : bench.tracker->lags.back()));
  compare_history(bench, check, last_set >> 5, last_set & 31);

  HostPort::Access sent = bench.read(registers::WRITEBACKS_SENT);
  check.expect(sent.ok() && sent.data == bench.tracker->writebacks_seen,
               describe("write-backs sent reads %lld, the port carried %lld", sent.data,
                        (long long)bench.tracker->writebacks_seen));
  HostPort::Access dropped = bench.read(registers::COUNTER_SOLVE_DROPPED);
  check.expect(dropped.ok() && dropped.data == 0, describe("no solve dropped (%lld)", dropped.data));
  finish_run(bench, check, 0xF);
  check.note(describe("%lld windows, %lld write-backs", (long long)bench.tracker->windows,
                      (long long)bench.tracker->writebacks_seen));
  std::string lags;
  for (int lag : bench.tracker->lags)
    lags += std::to_string(lag) + " ";
  check.note("lags " + lags);
  std::string offsets;
  std::set<int64_t> later;
  for (size_t window = 0; window < bench.tracker->window_places.size(); window++) {
    int64_t offset = bench.tracker->window_offset(window);
    offsets += std::to_string(offset) + " ";
    if (window > 0 && offset != INT64_MIN)
      later.insert(offset);
  }
  check.expect(!later.empty() && *later.rbegin() - *later.begin() <= 2,
               "every window after the calibration sits at one place against its burst, within 2 samples");
  check.note("window starts after the burst's first sample by " + offsets);
}
Register writeback_test("tracker-writeback", tracker_writeback);

}  // namespace

void tracker_writeback_case(Checker& check, const Options& options) { tracker_writeback(check, options); }
}  // namespace tb
