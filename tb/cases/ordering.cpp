#include <dirent.h>
#include <sys/stat.h>

#include <algorithm>
#include <cstdio>
#include <functional>
#include <set>

#include "cases/bench.hpp"
#include "sim/registers.hpp"
#include "sim/tracker_events.hpp"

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

// Core cycles from capture_start to the queueing and the end of the block's
// merge and to the end of the solve copy behind it, taken from the probes.
// The tracker monitor takes the same delay from the window's end, so that
// its model merges each block in the core cycle in which the subsystem
// queues it.
struct MergeTiming {
  uint64_t after_boundary = 0;   // capture_start after the slot's boundary
  uint64_t queued = 0;
  uint64_t finished = 0;
  uint64_t copied = 0;
};

MergeTiming measure_merge(Bench& bench, Checker& check, const TrackerEvents& events) {
  Board& board = *bench.board;
  TrackerMonitor& tracker = *bench.tracker;
  size_t captures = events.captures.size();
  size_t windows = tracker.window_cycles.size();
  board.run_until([&]() { return events.captures.size() > captures; }, 3000 * MICROSECOND);
  uint64_t capture = events.captures.size() > captures ? events.captures[captures] : 0;
  board.run_until([&]() { return TrackerEvents::first_after(events.copies_finished, capture) != 0; },
                  1500 * MICROSECOND);

  uint64_t slot = 0;
  for (uint64_t boundary : events.observed_slots)
    slot = boundary <= capture ? boundary : slot;
  uint64_t queued = TrackerEvents::first_after(events.merges, capture);
  uint64_t finished = TrackerEvents::first_after(events.merges_finished, capture);
  uint64_t copied = TrackerEvents::first_after(events.copies_finished, capture);
  bool measured = capture && slot && queued && finished && copied && tracker.window_cycles.size() > windows;
  check.expect(measured, "a block of the observed set is merged and copied for its solve");
  if (!measured)
    return MergeTiming{};
  MergeTiming timing{capture - slot, queued - capture, finished - capture, copied - capture};
  tracker.queue_delay = queued - tracker.window_cycles[windows];
  tracker.merge_cycles = finished - queued;
  check.note(describe("merge queued %lld and ended %lld core cycles after capture_start, its copy ended at %lld",
                      (long long)timing.queued, (long long)timing.finished, (long long)timing.copied));
  return timing;
}

// OPERATION MET BY AN EXPANSION
// A host load commits at the first expand_request after its burst, so its
// clear can only land on the slot grid. The merge of a block starts a fixed
// time after its capture, so the tracker is armed for the observed slot ahead
// whose merge, or solve copy, an expansion falls inside. Returns that
// expansion and the one before it, or zeros. The tracker must be idle with
// its enable clear.
constexpr uint64_t CLEAR_MARGIN = 24;   // core cycles kept from either end of the operation

std::pair<uint64_t, uint64_t> arm_for_expansion(Bench& bench, Checker& check, const TrackerEvents& events,
                                                const MergeTiming& timing, bool during_copy, uint64_t latency) {
  Board& board = *bench.board;
  size_t entries = bench.schedule.size();
  uint64_t from = (during_copy ? timing.finished : timing.queued) + CLEAR_MARGIN;
  uint64_t to = (during_copy ? timing.copied : timing.finished) - CLEAR_MARGIN;
  if (bench.options.inject == "mis-aimed-load") {
    from += 1500;
    to += 1500;
  }

  // The enable lands in the slot before the one to capture, and the slot now
  // running is left for the write
  std::vector<uint64_t> slots = TrackerEvents::ahead(events.observed_slots, entries, board.core_cycle + 3000);
  for (size_t index = 2; index < slots.size(); index++) {
    uint64_t capture = slots[index] + timing.after_boundary;
    std::vector<uint64_t> expansions = TrackerEvents::ahead(events.expansions, entries, capture + to);
    auto inside = std::find_if(expansions.begin() + (expansions.empty() ? 0 : 1), expansions.end(),
                               [&](uint64_t expansion) { return expansion >= capture + from; });
    if (inside == expansions.end())
      continue;

    board.run_until([&]() { return board.core_cycle + latency >= (slots[index - 1] + slots[index]) / 2; },
                    100 * MICROSECOND);
    size_t captures = events.captures.size();
    bench.write(registers::TRACKER_ENABLE, 1);
    board.run_until([&]() { return events.captures.size() > captures; }, 100 * MICROSECOND);
    bench.write(registers::TRACKER_ENABLE, 0);
    uint64_t taken = events.captures.size() > captures ? events.captures[captures] : 0;
    check.note(describe("capture aimed at core cycle %lld, taken at %lld", (long long)capture, (long long)taken));
    if (taken != capture)
      return {0, 0};
    return {*inside, *(inside - 1)};
  }
  return {0, 0};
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
// The tracker is armed for one chosen slot per attempt, and the case fails
// unless the clear lands inside the operation.
void load_at_merge(Checker& check, const Options& options, bool during_copy) {
  Bench bench(options, "host-load-during-merge");
  Board& board = *bench.board;
  TrackerEvents events(board, OBSERVED_PATH, OBSERVED_SET);
  start_observing(bench, check);
  bench.load_set(3, 30, bench.random_set());
  uint64_t latency = load_latency(bench, 3, 30);
  MergeTiming timing = measure_merge(bench, check, events);
  const std::string operation = during_copy ? "solve copy" : "merge";
  bench.write(registers::TRACKER_ENABLE, 0);

  bool landed = false;
  for (int attempt = 0; attempt < 4 && !landed && timing.copied != 0; attempt++) {
    wait_tracker_quiet(bench, check, true);
    bench.stage(bench.random_set());
    std::pair<uint64_t, uint64_t> expansion = arm_for_expansion(bench, check, events, timing, during_copy, latency);
    if (expansion.first == 0)
      continue;

    // The burst must end after the expansion before and ahead of this one
    uint64_t capture = events.captures.back();
    size_t clears = events.clears.size();
    load_at(bench, OBSERVED_PATH, OBSERVED_SET, (expansion.first + expansion.second) / 2, latency);
    board.run_until([&]() { return events.clears.size() > clears; }, 100 * MICROSECOND);
    uint64_t clear = events.clears.size() > clears ? events.clears[clears] : 0;
    const std::vector<uint64_t>& ends = during_copy ? events.copies_finished : events.merges_finished;
    board.run_until([&]() { return TrackerEvents::first_after(ends, clear) != 0; }, 100 * MICROSECOND);
    landed = clear != 0 && (during_copy ? events.copying(clear) : events.merging(clear));
    check.note(describe("attempt %lld: expansion %lld and clear %lld core cycles after capture_start, ", attempt,
                        (long long)(expansion.first - capture), clear ? (long long)(clear - capture) : -1) +
               (landed ? "inside the " : "outside the ") + operation);
  }
  check.expect(landed, "the clear of a host load landed while the " + operation + " of its set was queued or in flight");
  bench.write(registers::TRACKER_ENABLE, 1);
  board.run_for(300 * MICROSECOND);
  bench.stop();
  board.run_for(40 * MICROSECOND);
  wait_tracker_quiet(bench, check);

  compare_history(bench, check, OBSERVED_PATH, OBSERVED_SET);
  check.note(describe("blocks discarded %lld, stale write-backs %lld",
                      read_counter(bench, registers::COUNTER_BLOCK_DISCARDED),
                      read_counter(bench, registers::COUNTER_STALE_GENERATION)));
  finish_run(bench, check, 0xF);
}
void load_during_merge(Checker& check, const Options& options) { load_at_merge(check, options, false); }
Register load_during_merge_test("host-load-during-merge", load_during_merge);

// The clear of a load lands while the solve copies the set just merged
void load_during_copy(Checker& check, const Options& options) { load_at_merge(check, options, true); }

// MERGE CUT BY A DATAPATH RESET
// A core reset lands in the middle of a merge. The set's history is left
// partly updated, so the tracker must clear it before any other operation,
// count the recovery, and never solve from the corrupt history.
void history_reset_clear(Checker& check, const Options& options) {
  Bench bench(options, "history-reset-clear");
  Board& board = *bench.board;
  TrackerMonitor& tracker = *bench.tracker;
  TrackerEvents events(board, OBSERVED_PATH, OBSERVED_SET);
  start_observing(bench, check);

  MergeTiming merge = measure_merge(bench, check, events);
  size_t captures = events.captures.size();
  board.run_until([&]() { return events.captures.size() > captures; }, 3000 * MICROSECOND);
  uint64_t capture = events.captures.back();
  uint64_t target = capture + (merge.queued + merge.finished) / 2 - 8;   // the command lands about 8 cycles later
  if (options.inject == "mis-aimed-reset")
    target += 1500;
  board.run_until([&]() { return board.core_cycle >= target; }, 2000 * MICROSECOND);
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
  check.note(describe("core reset %lld cycles after capture_start, its merge queued at %lld and ended at %lld",
                      (long long)(reset_cycle - capture), (long long)merge.queued, (long long)merge.finished));
  check.expect(reset_cycle != 0 && events.merging(reset_cycle), "the core reset cut a merge of the observed set");
  check.expect(tracker.histories_recovered >= 1, "the reset cut a merge in the testbench's view");

  uint32_t recovered = read_counter(bench, registers::COUNTER_HISTORY_RECOVERED);
  check.expect(recovered >= 1, describe("counter_history_recovered reads %lld after a merge was cut", recovered));

  // The tracker is paused for the readout, because a merge during it would
  // leave entries of two different histories
  uint64_t compared = tracker.writebacks_compared;
  bench.write(registers::TRACKER_ENABLE, 0);
  wait_tracker_quiet(bench, check, true);
  compare_history(bench, check, OBSERVED_PATH, OBSERVED_SET);
  bench.write(registers::TRACKER_ENABLE, 1);

  board.run_for(600 * MICROSECOND);
  bench.stop();
  board.run_for(40 * MICROSECOND);
  wait_tracker_quiet(bench, check);
  check.expect(tracker.writebacks_compared > compared, "a write-back solved after the recovery was compared");
  compare_history(bench, check, OBSERVED_PATH, OBSERVED_SET);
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
