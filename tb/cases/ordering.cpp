#include <dirent.h>
#include <sys/stat.h>

#include <cstdio>
#include <functional>
#include <set>

#include "cases/bench.hpp"
#include "sim/registers.hpp"

namespace tb {

void tracker_writeback_case(Checker& check, const Options& options);
void shortest_slots_case(Checker& check, const Options& options);
void generation_wrap_case(Checker& check, const Options& options);
void age_limit_case(Checker& check, const Options& options);

namespace {

// Observed slots on path 1 at one operating point, so every block goes to
// set 9 (power index 2, temperature index 1)
constexpr int OBSERVED_PATH = 1;
constexpr int OBSERVED_SET = 9;

std::vector<SlotEntry> observed_slots() {
  return {{60, 400, 70, 0xF, true, OBSERVED_PATH, true}, {48, 300, 70, 0xF, true, OBSERVED_PATH, true}};
}

void start_observing(Bench& bench, Checker& check) {
  bring_up(bench, check, 512);
  bench.set_temperature(40);
  start_tracking(bench, check, observed_slots(), 40);
  bench.write(registers::CAPTURE_DELAY, uint32_t(calibrated_delay(bench, 40)));
}

// Core cycles from issuing a LOAD frame to the bank taking it
uint64_t load_latency(Bench& bench, int path, int set) {
  return bench.write_latency(registers::LOAD, registers::load_command(path, set),
                             [](const Outputs& outputs) { return outputs.bank_load; });
}

// Issues a LOAD so that the bank takes it at a given core cycle
void load_at(Bench& bench, int path, int set, uint64_t target, uint64_t latency) {
  Board& board = *bench.board;
  board.run_until([&]() { return board.core_cycle + latency >= target; }, 2000 * MICROSECOND);
  bench.write(registers::LOAD, registers::load_command(path, set));
}

uint32_t read_counter(Bench& bench, uint16_t address) { return bench.read(address).data; }

// Core cycles from a window's last sample to the end of its merge, found by
// polling the merged-block count, and handed to the tracker monitor
uint64_t measure_merge(Bench& bench) {
  Board& board = *bench.board;
  TrackerMonitor& tracker = *bench.tracker;
  size_t windows = tracker.window_cycles.size();
  board.run_until([&]() { return tracker.window_cycles.size() > windows; }, 3000 * MICROSECOND);
  uint64_t window = tracker.window_cycles.back();
  uint32_t merged = bench.read(registers::BLOCKS_MERGED).data;
  while (bench.read(registers::BLOCKS_MERGED).data == merged && board.core_cycle < window + 60000) {
  }
  uint64_t end = board.core_cycle - window;
  tracker.queue_delay = end - tracker.merge_cycles;
  return end;
}

// WRITE-BACK MID-LOAD
// A host load of the observed set lands on the bank while a write-back of
// that set is between its words. The load claims the copy, the rest of the
// write-back is discarded and counter_host_preempt counts it. The timing is
// learned from the first block and retried until the load lands inside.
void writeback_mid_load(Checker& check, const Options& options) {
  Bench bench(options, "writeback-mid-load");
  start_observing(bench, check);
  Board& board = *bench.board;
  TrackerMonitor& tracker = *bench.tracker;
  bench.load_set(3, 30, bench.random_set());
  uint64_t latency = load_latency(bench, 3, 30);

  check.expect(board.run_until([&]() { return !tracker.writeback_cycles.empty(); }, 3000 * MICROSECOND),
               "a first write-back arrives");
  size_t window = tracker.window_cycles.size() - 1;
  while (window > 0 && tracker.window_cycles[window] > tracker.writeback_cycles[0])
    window--;
  uint64_t solve = tracker.writeback_cycles[0] - tracker.window_cycles[window];

  bool landed = false;
  int64_t correction = 8;
  // A write-back solved from tables older than the last commit is stale and
  // claims nothing, so attempts go on until one lands on an accepted one
  for (int attempt = 0; attempt < 8 && !landed; attempt++) {
    size_t windows = tracker.window_cycles.size();
    board.run_until([&]() { return tracker.window_cycles.size() > windows; }, 3000 * MICROSECOND);
    uint64_t target = tracker.window_cycles.back() + solve + uint64_t(correction);
    uint32_t before = bench.bank.counters.host_preempt;
    uint32_t stale_before = bench.bank.counters.stale_generation;
    bench.stage(bench.random_set());
    size_t writebacks = tracker.writeback_cycles.size();
    uint64_t taken = 0;
    auto previous = board.on_core_edge;
    board.on_core_edge = [&](const Outputs& outputs) {
      previous(outputs);
      if (outputs.bank_load && taken == 0)
        taken = board.core_cycle;
    };
    load_at(bench, OBSERVED_PATH, OBSERVED_SET, target, latency);
    board.run_until([&]() { return tracker.writeback_cycles.size() > writebacks; }, 200 * MICROSECOND);
    board.run_for(2 * MICROSECOND);
    board.on_core_edge = previous;
    landed = bench.bank.counters.host_preempt > before;
    uint64_t window = tracker.window_cycles[windows];
    check.note(describe("attempt %lld: load taken at %lld, write-back word 0 at %lld cycles after the window", attempt,
                        (long long)(taken - window),
                        tracker.writeback_cycles.size() > writebacks
                            ? (long long)(tracker.writeback_cycles.back() - window) : -1) +
               (bench.bank.counters.stale_generation > stale_before ? ", write-back stale" : ""));
    if (!landed && tracker.writeback_cycles.size() > writebacks)
      correction += int64_t(tracker.writeback_cycles.back()) - int64_t(target) + 8;
  }
  check.expect(landed, "a host load landed inside a write-back");
  board.run_for(100 * MICROSECOND);
  bench.stop();
  board.run_for(40 * MICROSECOND);
  check.expect(read_counter(bench, registers::COUNTER_HOST_PREEMPT) >= 1, "counter_host_preempt counted the pre-emption");
  finish_run(bench, check, 0xF);
}
Register writeback_mid_load_test("writeback-mid-load", writeback_mid_load);

// HOST LOAD DURING A MERGE
// A host load of the observed set commits while its block is being merged.
// The clear goes through the merge pipeline behind the merge, so the history
// ends cleared, and no write-back of the older generation reaches the bank.
void load_at_merge(Checker& check, const Options& options, int64_t after_merge_end) {
  Bench bench(options, "host-load-during-merge");
  start_observing(bench, check);
  Board& board = *bench.board;
  TrackerMonitor& tracker = *bench.tracker;
  bench.load_set(3, 30, bench.random_set());
  uint64_t latency = load_latency(bench, 3, 30);

  uint64_t merge_end = measure_merge(bench);
  size_t windows = tracker.window_cycles.size();
  board.run_until([&]() { return tracker.window_cycles.size() > windows; }, 3000 * MICROSECOND);
  bench.stage(bench.random_set());
  // The commit, and so the clear, comes at the next expand_request after the
  // load, so the load is placed up to one slot before the merge
  uint64_t target = uint64_t(int64_t(tracker.window_cycles.back() + merge_end) + after_merge_end - 7 * 48);
  load_at(bench, OBSERVED_PATH, OBSERVED_SET, target, latency);
  board.run_for(300 * MICROSECOND);
  bench.stop();
  board.run_for(40 * MICROSECOND);

  compare_history(bench, check, OBSERVED_PATH, OBSERVED_SET);
  check.note(describe("blocks discarded %lld, stale write-backs %lld",
                      read_counter(bench, registers::COUNTER_BLOCK_DISCARDED),
                      read_counter(bench, registers::COUNTER_STALE_GENERATION)));
  finish_run(bench, check, 0xF);
}
void load_during_merge(Checker& check, const Options& options) { load_at_merge(check, options, -160); }
Register load_during_merge_test("host-load-during-merge", load_during_merge);

// The clear of a load lands while the solve copies the set just merged
void load_during_copy(Checker& check, const Options& options) { load_at_merge(check, options, 160); }

// MERGE CUT BY A DATAPATH RESET
// A core reset lands in the middle of a merge. The set's history is left
// partly updated, so the tracker must clear it before any other operation,
// count the recovery, and never solve from the corrupt history.
void history_reset_clear(Checker& check, const Options& options) {
  Bench bench(options, "history-reset-clear");
  start_observing(bench, check);
  Board& board = *bench.board;
  TrackerMonitor& tracker = *bench.tracker;

  uint64_t merge_end = measure_merge(bench);
  size_t windows = tracker.window_cycles.size();
  board.run_until([&]() { return tracker.window_cycles.size() > windows; }, 3000 * MICROSECOND);
  uint64_t target = tracker.window_cycles.back() + merge_end - 160 - 20;   // the command takes about 20 cycles
  board.run_until([&]() { return board.core_cycle >= target; }, 2000 * MICROSECOND);
  uint64_t window = tracker.window_cycles.back();
  uint64_t reset_cycle = 0;
  uint64_t reset_fabric_cycle = 0;
  auto previous = board.on_core_edge;
  board.on_core_edge = [&](const Outputs& outputs) {
    previous(outputs);
    if (!outputs.core_reset_n && reset_cycle == 0) {
      reset_cycle = board.core_cycle;
      reset_fabric_cycle = board.fabric_cycle;
    }
  };
  bench.frame(framing::command(framing::CORE_RESET));
  board.run_for(100 * MICROSECOND);
  board.on_core_edge = previous;

  // Bursts cut by the reset are not compared, and the schedule must resume
  size_t bursts = board.transmit.bursts.size();
  bool resumed = board.run_until([&]() { return board.transmit.bursts.size() > bursts + 1; }, 600 * MICROSECOND);
  check.expect(resumed, "bursts resume after the core reset");
  bench.scoreboard.blackouts.push_back({reset_fabric_cycle, board.transmit.bursts.back().start_cycle - 1});
  check.note(describe("core reset %lld cycles after the window, its merge ends at %lld", (long long)(reset_cycle - window),
                      (long long)merge_end));
  check.expect(tracker.histories_recovered >= 1, "the reset cut a merge in the testbench's view");

  uint32_t recovered = read_counter(bench, registers::COUNTER_HISTORY_RECOVERED);
  check.expect(recovered >= 1, describe("counter_history_recovered reads %lld after a merge was cut", recovered));
  compare_history(bench, check, OBSERVED_PATH, OBSERVED_SET);
  board.run_for(600 * MICROSECOND);
  bench.stop();
  board.run_for(40 * MICROSECOND);
  finish_run(bench, check, 0xF);
}
Register history_reset_test("history-reset-clear", history_reset_clear);

// ORDERING COUNTERS
// Host loads at random times while slots run, twice in a row to one set so
// that the first is withdrawn, and while the tracker writes back. Every
// counter of the collision table must equal the ordering model's count.
void ordering_counters(Checker& check, const Options& options) {
  Bench bench(options, "ordering-counters");
  start_observing(bench, check);
  Board& board = *bench.board;
  std::mt19937_64& random = board.random;
  for (int round = 0; round < 24; round++) {
    int path = int(random() % 4);
    int set = int(random() % 32);
    bench.load_set(path, set, bench.random_set());
    if (round % 3 == 0)
      bench.write(registers::LOAD, registers::load_command(path, set));
    board.run_for(Time(random() % 20000) * NANOSECOND);
  }
  board.run_for(800 * MICROSECOND);
  bench.stop();
  board.run_for(40 * MICROSECOND);
  wait_tracker_quiet(bench, check);
  const OrderingCounters& model = bench.bank.counters;
  check.expect(model.pending_withdrawn >= 1, describe("loads withdrawn by a later load: %lld", model.pending_withdrawn));
  check.expect(model.load_deferred >= 1, describe("loads deferred by an expansion: %lld", model.load_deferred));
  finish_run(bench, check, 0xF);
}
Register counters_test("ordering-counters", ordering_counters);

// DOUBLE CORRECTION
// With one block per solve, a set is solved in two captured slots around one
// boundary. The first write-back commits and raises the generation, so the
// second arrives stale and is discarded. The blend check then shows that the
// set moved by one delta, never two.
void double_correction(Checker& check, const Options& options) {
  Bench bench(options, "double-correction");
  start_observing(bench, check);
  Board& board = *bench.board;
  bool stale = board.run_until([&]() { return bench.bank.counters.stale_generation >= 1; }, 4000 * MICROSECOND);
  check.expect(stale, "a second write-back from the same tables arrived stale");
  check.expect(bench.bank.writebacks_committed >= 1, "the first write-back committed");
  board.run_for(100 * MICROSECOND);
  bench.stop();
  board.run_for(40 * MICROSECOND);
  check.expect(read_counter(bench, registers::COUNTER_STALE_GENERATION) >= 1, "counter_stale_generation counted it");
  finish_run(bench, check, 0xF);
}

// BLOCK CAPTURED ACROSS A CLEAR
// A host load of the observed set commits while the tracker captures a block
// of that set. The block is discarded and counted, and the next merge of the
// set carries a block captured after the load, which the history comparison
// with the model shows.
void stale_block(Checker& check, const Options& options) {
  Bench bench(options, "stale-block");
  start_observing(bench, check);
  Board& board = *bench.board;
  TrackerMonitor& tracker = *bench.tracker;
  bench.stage(bench.random_set());
  size_t windows = tracker.window_cycles.size();
  board.run_until([&]() { return tracker.window_cycles.size() > windows; }, 3000 * MICROSECOND);

  // The next capture starts after the merge, at the first observed slot, and
  // the load goes in as soon as that capture has started
  bool capturing = false;
  auto previous = board.on_core_edge;
  board.on_core_edge = [&](const Outputs& outputs) {
    previous(outputs);
    capturing |= outputs.capture_start;
  };
  board.run_until([&]() { return capturing; }, 3000 * MICROSECOND);
  board.on_core_edge = previous;
  bench.write(registers::LOAD, registers::load_command(OBSERVED_PATH, OBSERVED_SET));
  size_t merged = tracker.window_cycles.size();
  board.run_until([&]() { return tracker.window_cycles.size() > merged + 1; }, 3000 * MICROSECOND);
  board.run_for(600 * MICROSECOND);
  bench.stop();
  board.run_for(40 * MICROSECOND);

  uint32_t discarded = read_counter(bench, registers::COUNTER_BLOCK_DISCARDED);
  check.expect(discarded >= 1, describe("counter_block_discarded reads %lld", discarded));
  check.expect(tracker.blocks_discarded >= 1, "the testbench saw the block discarded too");
  compare_history(bench, check, OBSERVED_PATH, OBSERVED_SET);
  finish_run(bench, check, 0xF);
}

// MODEL-CHECKER COUNTEREXAMPLES
// Each kept counterexample is replayed as the directed case that reaches the
// same collision on the subsystem. A counterexample that is missing, or one
// without a directed case yet, fails.
bool trace_present(Checker& check, const Options& options, const std::string& name) {
  struct stat info;
  std::string path = options.cases + "/ordering/" + name + ".trace";
  bool present = stat(path.c_str(), &info) == 0;
  check.expect(present, "counterexample " + path + " must be present");
  return present;
}

void replay(const std::string& name, std::function<void(Checker&, const Options&)> scenario) {
  registry().push_back({"ordering-" + name, [name, scenario](Checker& check, const Options& options) {
                          if (trace_present(check, options, name))
                            scenario(check, options);
                        }});
}

void not_built(Checker& check, const Options&) {
  check.fail("no directed case reaches this collision on the subsystem yet");
}

// Every kept counterexample must have its replay
void all_replayed(Checker& check, const Options& options) {
  std::string folder = options.cases + "/ordering";
  DIR* directory = opendir(folder.c_str());
  check.expect(directory != nullptr, "folder " + folder + " can be read");
  if (!directory)
    return;
  std::set<std::string> names;
  for (const TestCase& test : registry())
    if (test.name.rfind("ordering-", 0) == 0)
      names.insert(test.name.substr(9));
  while (dirent* entry = readdir(directory)) {
    std::string file = entry->d_name;
    if (file.size() > 6 && file.substr(file.size() - 6) == ".trace")
      check.expect(names.count(file.substr(0, file.size() - 6)) == 1, "counterexample " + file + " has a replay");
  }
  closedir(directory);
}
Register all_replayed_test("ordering-all-replayed", all_replayed);

struct Replays {
  Replays() {
    replay("bank_writeback_takes_host_load", writeback_mid_load);
    replay("bank_last_word_pending", writeback_mid_load);
    replay("bank_commit_during_expansion", ordering_counters);
    replay("merge_clear_bypass", load_during_merge);
    replay("merge_clear_behind_block", load_during_merge);
    replay("merge_reset_no_recovery", history_reset_clear);
    replay("merge_dirty_flag_early", history_reset_clear);
    replay("bank_double_correction", double_correction);
    replay("merge_stale_block", stale_block);
    replay("merge_solve_copy_unguarded", tracker_writeback_case);
    replay("bank_swap_unfinished", shortest_slots_case);
    replay("bank_capture_after_late", not_built);
    replay("bank_generation_wrap", generation_wrap_case);
    replay("bank_age_limit_late", age_limit_case);
    replay("merge_no_scoreboard", not_built);
    replay("merge_copy_keeps_set", load_during_copy);
  }
};
Replays replays;

}  // namespace
}  // namespace tb
