#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <set>

#include "cases/bench.hpp"
#include "sim/registers.hpp"
#include "sim/tracker_events.hpp"

namespace tb {

void generation_wrap_case(Checker& check, const Options& options);
void age_limit_case(Checker& check, const Options& options);

namespace {

// A figure for the run record, one per note, as "figure NAME VALUE"
void figure(Checker& check, const std::string& name, double value) {
  char text[120];
  std::snprintf(text, sizeof text, "figure %s %.10g", name.c_str(), value);
  check.note(text);
}

// RUN FIGURES
// Simulated core cycles and wall time of a whole case, bring-up included.
class Stopwatch {
 public:
  explicit Stopwatch(const Board& board) : board_(board), start_(std::chrono::steady_clock::now()) {}

  void report(Checker& check) const {
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start_).count();
    figure(check, "core-cycles", double(board_.core_cycle));
    figure(check, "wall-seconds", seconds);
    figure(check, "core-cycles-per-second", double(board_.core_cycle) / seconds);
  }

 private:
  const Board& board_;
  std::chrono::steady_clock::time_point start_;
};

Time slot_time(int units) { return Time(units) * 16 * REFERENCE_PERIOD; }

// Peak of every transmit buffer and the spread of the burst latency
void datapath_figures(Bench& bench, Checker& check) {
  int peak = 0;
  for (int path = 0; path < PATHS; path++)
    peak = std::max(peak, int(bench.read(registers::occupancy(path)).data >> 16 & 0x3FF));
  const std::vector<int64_t>& latencies = bench.scoreboard.latencies;
  figure(check, "samples-compared", double(bench.scoreboard.samples_compared));
  figure(check, "bursts-compared", double(bench.scoreboard.bursts_compared));
  figure(check, "peak-occupancy", peak);
  if (!latencies.empty()) {
    figure(check, "latency-lowest", double(*std::min_element(latencies.begin(), latencies.end())));
    figure(check, "latency-highest", double(*std::max_element(latencies.begin(), latencies.end())));
  }
}

// FOUR PATHS AT FULL LENGTH
// Back-to-back 2,048-sample symbols on all four paths, each path observed in
// turn at its own power, with the tracker loop closed and a solve after every
// block. Every sample of every burst is compared with the model, and the
// latency and occupancy checks of the short cases run over the whole stream.
constexpr int LONGEST_UNITS = 293;
constexpr int FULL_LENGTH_SLOTS = 320;

void four_paths(Checker& check, const Options& options) {
  Bench bench(options, "full-length-paths");
  Stopwatch stopwatch(*bench.board);
  Board& board = *bench.board;
  bring_up(bench, check, dpd::MAX_SYMBOL);
  bench.set_temperature(40);

  std::vector<SlotEntry> entries;
  const int powers[PATHS] = {40, 100, 160, 220};
  for (int path = 0; path < PATHS; path++)
    entries.push_back({LONGEST_UNITS, dpd::MAX_SYMBOL, powers[path], 0xF, true, path, true});
  start_tracking(bench, check, entries, 40);
  bench.write(registers::CAPTURE_DELAY, uint32_t(calibrated_delay(bench, 40)));
  size_t slots = bench.scoreboard.slots.size();
  board.run_until([&]() { return bench.scoreboard.slots.size() >= slots + FULL_LENGTH_SLOTS; },
                  FULL_LENGTH_SLOTS * slot_time(LONGEST_UNITS + 1));
  bench.stop();

  // A block captured in the last observed slot is solved about 36,000 core
  // cycles later
  board.run_for(800 * MICROSECOND);

  TrackerMonitor& tracker = *bench.tracker;
  check.expect(tracker.writebacks_compared >= 8,
               describe("%lld write-backs compared bit for bit", (long long)tracker.writebacks_compared));
  std::set<int> observed;
  for (const Slot& slot : bench.scoreboard.slots)
    if (slot.observe)
      observed.insert(slot.observe_path);
  check.expect(observed.size() == PATHS, describe("%lld paths observed", (long long)observed.size()));
  HostPort::Access last = bench.read(registers::LAST_BLOCK);
  compare_history(bench, check, int(last.data >> 5 & 3), int(last.data & 31));
  uint32_t solves = bench.read(registers::SOLVES_STARTED).data;
  uint32_t sent = bench.read(registers::WRITEBACKS_SENT).data;
  check.expect(sent == tracker.writebacks_seen,
               describe("write-backs sent reads %lld, the port carried %lld", sent, (long long)tracker.writebacks_seen));
  finish_run(bench, check, 0xF);

  datapath_figures(bench, check);
  figure(check, "slots", double(bench.scoreboard.slots.size()));
  figure(check, "windows", double(tracker.windows));
  figure(check, "solves", solves);
  figure(check, "writebacks-compared", double(tracker.writebacks_compared));
  stopwatch.report(check);
}
Register four_paths_test("full-length-paths", four_paths);

// STARVED REPLAYS
constexpr int OBSERVED_PATH = 1;
constexpr int OBSERVED_SET = 9;   // power index 2, temperature index 1

// The clear scanner passes four core cycles per set, and the merge queue
// frees a place every 306. Filler sets no more than 64 apart in scan order
// therefore have a flagged set ready whenever a place frees. All of them are
// loaded in every slot, so the same requests are left when the loads stop.
constexpr int FILLERS[] = {12, 76, 108};

constexpr int SHORTEST_UNITS = 48;
constexpr int AGE_LIMIT = 254;

// STARVED SOLVE
// Host loads of sets on the unobserved paths keep the tracker's clear requests
// set, and the clear scanner takes the merge queue ahead of the sequencer, so
// the solve copy of a block can be held back for hundreds of slots from the
// subsystem ports. A load of the observed set before its merge is queued
// would discard the block, so the fillers also hold the merge back for a
// while and its loads start only once the merge is in the queue.
struct Round {
  bool captured = false;
  bool merged = false;
  bool held = false;              // the copy waited until the loads stopped
  bool decided = false;
  uint64_t boundary_cycle = 0;    // of the captured slot
  uint64_t decision_cycle = 0;
  int generation = -1;            // of the captured slot's blend
  int generation_at_decision = -1;
  int age = -1;                   // boundaries counted by the testbench
  int tracker_age = -1;
  int set_loads = 0;
  bool sent = false;
  uint32_t tracker_stale = 0;     // counter_stale_generation of the tracker, this round
  uint32_t bank_stale = 0;        // write-backs the bank discarded on their generation, this round
};

class Starver {
 public:
  Starver(Bench& bench, TrackerEvents& events) : bench_(bench), events_(events) {}

  // The first solve after bring-up waits behind the clears of every set, so
  // the merge delay is measured on the block after it.
  void calibrate(Checker& check) {
    Board& board = *bench_.board;
    size_t decisions = events_.decisions.size();
    board.run_until([&]() { return events_.decisions.size() > decisions; }, 4000 * MICROSECOND);
    size_t captures = events_.captures.size();
    size_t merges = events_.merges.size();
    board.run_until([&]() { return events_.captures.size() > captures; }, 400 * MICROSECOND);
    board.run_until([&]() { return events_.merges.size() > merges; }, 1000 * MICROSECOND);
    bool measured = events_.captures.size() > captures && events_.merges.size() > merges;
    check.expect(measured, "a block is captured and merged before the starved rounds");
    if (measured)
      merge_delay_ = events_.merges.back() - events_.captures[captures];
    decisions = events_.decisions.size();
    board.run_until([&]() { return events_.decisions.size() > decisions; }, 1000 * MICROSECOND);
    check.note(describe("merge queued %lld core cycles after capture_start", (long long)merge_delay_));
  }

  // Holds the copy back for hold slots after the merge, loads the observed
  // set in the first set_loads of them, and once more after the copy when
  // asked.
  Round round(int hold, int set_loads, bool load_after_copy) {
    Board& board = *bench_.board;
    Round result;
    uint32_t tracker_stale = bench_.read(registers::COUNTER_TRACKER_STALE).data;
    uint32_t bank_stale = bench_.bank.counters.stale_generation;

    // CAPTURE
    size_t captures = events_.captures.size();
    result.captured = board.run_until([&]() { return events_.captures.size() > captures; }, 2000 * MICROSECOND);
    if (!result.captured)
      return result;
    uint64_t capture = events_.captures.back();
    const Slot* slot = nullptr;
    for (size_t index = bench_.scoreboard.slots.size(); index-- > 0 && !slot;)
      if (bench_.scoreboard.slots[index].observe && bench_.scoreboard.slots[index].core_cycle <= capture)
        slot = &bench_.scoreboard.slots[index];
    if (slot && slot->tables[OBSERVED_PATH] >= 0) {
      result.boundary_cycle = slot->core_cycle;
      result.generation = bench_.scoreboard.expansions[size_t(slot->tables[OBSERVED_PATH])].generation[OBSERVED_PATH];
    }

    // MERGE HELD BEHIND FILLER CLEARS
    size_t merges = events_.merges.size();
    while (board.core_cycle < capture + merge_delay_ + 2 * SHORTEST_UNITS * 7 && events_.merges.size() == merges)
      next_slot(false);
    result.merged = board.run_until([&]() { return events_.merges.size() > merges; }, 400 * MICROSECOND);
    if (!result.merged)
      return result;

    // COPY HELD BEHIND FILLER CLEARS
    size_t copies = events_.copies.size();
    for (int index = 0; index < hold; index++) {
      result.set_loads += next_slot(index < set_loads);
      if (events_.copies.size() > copies)
        break;
    }
    result.held = events_.copies.size() == copies;
    board.run_until([&]() { return events_.copies.size() > copies; }, 400 * MICROSECOND);
    if (load_after_copy && events_.copies.size() > copies) {
      bench_.write(registers::LOAD, registers::load_command(OBSERVED_PATH, OBSERVED_SET));
      result.set_loads++;
    }

    // AGE DECISION
    size_t decisions = events_.decisions.size();
    size_t writebacks = events_.writebacks.size();
    result.decided = board.run_until([&]() { return events_.decisions.size() > decisions; }, 400 * MICROSECOND);
    if (!result.decided)
      return result;
    result.decision_cycle = events_.decisions.back().cycle;
    result.tracker_age = events_.decisions.back().value;
    result.generation_at_decision = bench_.bank.state(OBSERVED_PATH, OBSERVED_SET).generation;
    result.age = 0;
    for (const Slot& each : bench_.scoreboard.slots)
      result.age += each.core_cycle > result.boundary_cycle && each.core_cycle < result.decision_cycle;
    if (bench_.options.inject == "age-count")
      result.age++;
    board.run_for(40 * MICROSECOND);
    for (size_t index = writebacks; index < events_.writebacks.size(); index++)
      result.sent |= events_.writebacks[index].value == result.generation;
    result.tracker_stale = bench_.read(registers::COUNTER_TRACKER_STALE).data - tracker_stale;
    result.bank_stale = bench_.bank.counters.stale_generation - bank_stale;
    return result;
  }

  std::string describe_round(const Round& round) const {
    return describe("block of generation %lld, solve decided %lld boundaries after its slot (the tracker counts %lld)",
                    round.generation, round.age, round.tracker_age) +
           describe(", %lld loads of the set, write-back ", round.set_loads) + (round.sent ? "sent" : "dropped");
  }

  uint64_t merge_delay() const { return merge_delay_; }

 private:
  // Waits for the next boundary and issues the slot's loads, the observed
  // set's first so that it lands in this slot. Returns the loads of the
  // observed set.
  int next_slot(bool load_set) {
    Board& board = *bench_.board;
    size_t slots = bench_.scoreboard.slots.size();
    board.run_until([&]() { return bench_.scoreboard.slots.size() > slots; }, slot_time(SHORTEST_UNITS + 8));
    if (load_set)
      bench_.write(registers::LOAD, registers::load_command(OBSERVED_PATH, OBSERVED_SET));
    for (int filler : FILLERS)
      bench_.write(registers::LOAD, registers::load_command(filler / 32, filler % 32));
    return load_set ? 1 : 0;
  }

  Bench& bench_;
  TrackerEvents& events_;
  uint64_t merge_delay_ = 0;
};

// Shortest observed slots at one operating point, so every block is a block
// of the observed set
void start_shortest_slots(Bench& bench, Checker& check) {
  bring_up(bench, check, 512);
  bench.set_temperature(40);
  std::vector<SlotEntry> entries = {{SHORTEST_UNITS, 7 * SHORTEST_UNITS, 70, 0xF, true, OBSERVED_PATH, true}};
  start_tracking(bench, check, entries, 40);
  bench.write(registers::CAPTURE_DELAY, uint32_t(calibrated_delay(bench, 40)));
}

// Bench, probe records and starver of one replay, with the merge delay measured
struct StarvedCase {
  StarvedCase(Checker& check, const Options& options, const std::string& name)
      : bench(options, name), stopwatch(*bench.board), events(*bench.board, OBSERVED_PATH, OBSERVED_SET),
        starver(bench, events) {
    start_shortest_slots(bench, check);
    starver.calibrate(check);
  }

  Bench bench;
  Stopwatch stopwatch;
  TrackerEvents events;
  Starver starver;
};

void close_round(Bench& bench, Checker& check) {
  bench.stop();
  bench.board->run_for(40 * MICROSECOND);
  wait_tracker_quiet(bench, check);
  compare_history(bench, check, OBSERVED_PATH, OBSERVED_SET);
  finish_run(bench, check, 0xF);
}

// Outcome of one round against the age rule
void check_age_rule(Checker& check, const Starver& starver, const Round& round) {
  check.note(starver.describe_round(round));
  check.expect(round.captured && round.merged && round.decided, "the round captured, merged and solved a block");
  check.expect(std::min(round.age, 255) == round.tracker_age,
               describe("the testbench counts %lld boundaries, the tracker %lld", round.age, round.tracker_age));
  bool stale = round.age >= AGE_LIMIT;
  check.expect(round.sent != stale, describe("a solve %lld boundaries old is ", round.age) + (round.sent ? "sent" : "dropped"));
  check.expect(round.tracker_stale == uint32_t(stale),
               describe("counter_stale_generation of the tracker rose by %lld", round.tracker_stale));
}

// GENERATION WRAP AT THE PORTS
// The observed set is loaded in 256 consecutive slots while its block's copy
// is held back, so when the solve is decided the set's generation is back at
// the value of the block's blend. The write-back would then alias the set's
// generation, and the tracker must drop it on its age.
void generation_wrap(Checker& check, const Options& options) {
  StarvedCase replay(check, options, "ordering-bank_generation_wrap");
  Starver& starver = replay.starver;
  Round round = starver.round(256, 256, false);
  check_age_rule(check, starver, round);
  check.expect(round.held, "the copy was held back until the last load");
  check.expect(round.set_loads == 256, describe("%lld loads of the set issued", round.set_loads));
  int aliased = round.generation_at_decision;
  if (options.inject == "generation-alias")
    aliased++;
  check.expect(aliased == round.generation,
               describe("the set's generation at the decision is %lld, the block's %lld", aliased, round.generation));
  check.expect(round.age >= AGE_LIMIT, describe("the solve was decided %lld boundaries after its slot", round.age));
  close_round(replay.bench, check);

  figure(check, "wrap-age", round.age);
  figure(check, "wrap-loads", round.set_loads);
  figure(check, "merge-delay", double(starver.merge_delay()));
  replay.stopwatch.report(check);
}

// AGE LIMIT AT THE PORTS
// Solves are decided exactly 253 and 254 boundaries after their slot. The
// observed set is loaded once after each copy, so the write-back of 253 is
// sent and discarded by the bank on its generation, and the one of 254 is
// dropped by the tracker. The hold that gives each age is found from the
// rounds before it.
void age_limit(Checker& check, const Options& options) {
  StarvedCase replay(check, options, "ordering-bank_age_limit_late");
  Starver& starver = replay.starver;
  int hold = 140;
  std::set<int> reached;
  std::vector<int> targets = {AGE_LIMIT - 1, AGE_LIMIT};
  int rounds = 0;
  for (int target : targets) {
    for (int attempt = 0; attempt < 8 && !reached.count(target); attempt++) {
      Round round = starver.round(hold, 0, true);
      rounds++;
      check_age_rule(check, starver, round);
      if (!round.decided || !round.held)
        continue;
      if (round.age == target) {
        reached.insert(target);
        check.expect(round.age >= AGE_LIMIT || round.bank_stale == 1,
                     describe("the bank discarded %lld write-backs on their generation", round.bank_stale));
        figure(check, describe("hold-for-age-%lld", target), hold);
      }
      hold += target - round.age;
    }
    check.expect(reached.count(target) == 1, describe("a solve was decided exactly %lld boundaries after its slot", target));
  }
  close_round(replay.bench, check);

  figure(check, "rounds", rounds);
  replay.stopwatch.report(check);
}

// WHOLE TRACE MEMORY
// Path 0's actuator output is captured at one probe word per core cycle
// until the block limit fills the 2^24-word memory, while 2,048-sample
// symbols play on all four paths. Every block in the memory must be 16
// consecutive probe words and a trailer 16 cycles after the last, so no core
// cycle is lost, and the first and last words are read back over the host
// port. The rate and the capture time come from the simulated core clock.
constexpr uint32_t MAXIMUM_BLOCKS = 986895;
constexpr uint32_t MEMORY_WORDS = 1u << 24;
constexpr uint16_t TRACE_LOST = 0x0603;
constexpr double PROBE_RATE = 53.76e6 * 4;                          // bytes per second
constexpr double CAPTURE_SECONDS = 64.0 * (1 << 20) / (PROBE_RATE * 17 / 16);
constexpr int READBACK_WORDS = 1024;

uint32_t memory_place(uint32_t word) { return (word >> 9 & 3) << 22 | (word >> 11) << 9 | (word & 0x1FF); }

// Reads back count words from start over the host port and compares them
// with the memory model, returning the words that differ
int readback_differences(Bench& bench, Checker& check, uint32_t start, uint32_t count) {
  bench.write(registers::TRACE_READBACK_START, start);
  bench.write(registers::TRACE_READBACK_COUNT, count);
  HostPort::Access trace = bench.frame(framing::trace(count), 2000 * MICROSECOND);
  check.expect(trace.ok() && trace.words.size() == count,
               describe("readback from word %lld answered %lld words", start, (long long)trace.words.size()));
  int differing = 0;
  for (uint32_t index = 0; index < trace.words.size(); index++)
    differing += trace.words[index] != bench.board->sdram.word(memory_place(start + index));
  return differing;
}

void whole_trace(Checker& check, const Options& options) {
  Bench bench(options, "full-length-trace");
  Stopwatch stopwatch(*bench.board);
  Board& board = *bench.board;
  bring_up(bench, check, dpd::MAX_SYMBOL);
  bench.program_schedule({{LONGEST_UNITS, dpd::MAX_SYMBOL, 60, 0xF, false, 0, true},
                          {LONGEST_UNITS, dpd::MAX_SYMBOL, 160, 0xF, false, 0, true}});
  bench.start();

  bool idle = false;
  for (int poll = 0; poll < 400 && !idle; poll++) {
    idle = (bench.read(registers::TRACE_STATUS).data & 0x30) == 0x30;
    if (!idle)
      board.run_for(2 * MICROSECOND);
  }
  check.expect(idle, "trace memory initialized and idle");
  uint32_t limit = bench.read(registers::TRACE_BLOCK_LIMIT).data;
  check.expect(limit == MAXIMUM_BLOCKS, describe("block limit reads %lld, the whole memory is %lld blocks", limit,
                                                 MAXIMUM_BLOCKS));

  // CAPTURE
  std::vector<uint32_t> probes;
  probes.reserve(size_t(MAXIMUM_BLOCKS) * 16 + 1000000);
  auto previous = board.on_core_edge;
  board.on_core_edge = [&](const Outputs& outputs) {
    previous(outputs);
    probes.push_back(outputs.actuator_sample[0]);
  };
  Time armed = board.now();
  uint64_t armed_cycle = board.core_cycle;
  bench.write(registers::TRACE_CONTROL, 1);
  bool ended = false;
  for (int poll = 0; poll < 2000 && !ended; poll++) {
    board.run_for(200 * MICROSECOND);
    ended = (bench.read(registers::TRACE_CONTROL).data & 1) == 0 && (bench.read(registers::TRACE_STATUS).data & 1) == 0;
  }
  board.on_core_edge = previous;
  double core_period = double(board.now() - armed) / double(board.core_cycle - armed_cycle) * 1e-15;
  check.expect(ended, "capture ended");

  uint32_t status = bench.read(registers::TRACE_STATUS).data;
  uint32_t written = bench.read(registers::TRACE_WORDS).data;
  uint32_t lost = bench.read(TRACE_LOST).data;
  check.expect((status & 0x2) && !(status & 0x4), describe("status 0x%llx shows the block limit and no overflow", status));
  check.expect(written == MEMORY_WORDS, describe("words written reads %lld, the record fills %lld", written, MEMORY_WORDS));
  check.expect(lost == 0, describe("%lld core cycles lost", lost));

  // RECORD AGAINST THE PROBE STREAM
  const Sdram& memory = board.sdram;
  uint32_t anchor = 0;
  while (anchor < 64 && memory.word(memory_place(anchor * 17)) == memory.word(memory_place(anchor * 17 + 1)))
    anchor++;
  std::vector<uint32_t> pattern;
  for (uint32_t index = 0; index < 16; index++)
    pattern.push_back(memory.word(memory_place(anchor * 17 + index)));
  auto found = std::search(probes.begin(), probes.end(), pattern.begin(), pattern.end());
  size_t origin = found == probes.end() ? 0 : size_t(found - probes.begin()) - size_t(anchor) * 16;
  check.expect(found != probes.end() && size_t(found - probes.begin()) >= size_t(anchor) * 16,
               describe("block %lld's probe words are a run of path 0's actuator output", anchor));
  if (options.inject == "trace-word" && origin + 16 * size_t(anchor) + 3 < probes.size())
    probes[origin + 16 * size_t(anchor) + 3] ^= 1;
  uint32_t bad_blocks = 0;
  uint32_t bad_trailers = 0;
  uint32_t first_trailer = memory.word(memory_place(16));
  for (uint32_t block = 0; block < MAXIMUM_BLOCKS; block++) {
    size_t first = origin + size_t(block) * 16;
    bool same = first + 16 <= probes.size();
    for (uint32_t index = 0; index < 16 && same; index++)
      same = memory.word(memory_place(block * 17 + index)) == probes[first + index];
    bad_blocks += !same;
    uint32_t trailer = memory.word(memory_place(block * 17 + 16));
    bad_trailers += (trailer >> 28) != 0xA || ((trailer - first_trailer) & 0xFFFFF) != ((16 * block) & 0xFFFFF);
  }
  check.expect(bad_blocks == 0, describe("%lld of %lld blocks differ from the probe stream", bad_blocks, MAXIMUM_BLOCKS));
  check.expect(bad_trailers == 0, describe("%lld of %lld trailers wrong in type or timestamp", bad_trailers, MAXIMUM_BLOCKS));
  uint32_t padding = memory.word(memory_place(MAXIMUM_BLOCKS * 17));
  check.expect(padding == 0, describe("the word after the last block is the pad 0x%llx", padding));
  int differing = readback_differences(bench, check, 0, READBACK_WORDS) +
                  readback_differences(bench, check, MEMORY_WORDS - READBACK_WORDS, READBACK_WORDS);
  check.expect(differing == 0, describe("%lld words read back differ from the memory", differing));

  // RATE AND DEPTH
  double cycles = double(MAXIMUM_BLOCKS) * 16;
  double seconds = cycles * core_period;
  double probe_rate = cycles * 4 / seconds;
  double planted = options.inject == "capture-rate" ? 1.01 : 1.0;
  check.expect(std::abs(probe_rate / (PROBE_RATE * planted) - 1) < 1e-3,
               describe("probe words written at %lld kB/s", (long long)(probe_rate / 1e3)));
  check.expect(std::abs(seconds * planted / CAPTURE_SECONDS - 1) < 1e-3,
               describe("the memory holds %lld us of capture", (long long)(seconds * 1e6)));

  bench.stop();
  board.run_for(2 * slot_time(LONGEST_UNITS) + 10 * MICROSECOND);
  finish_run(bench, check, 0xF);

  datapath_figures(bench, check);
  figure(check, "capture-blocks", MAXIMUM_BLOCKS);
  figure(check, "capture-words-read", written);
  figure(check, "capture-bytes", double(MEMORY_WORDS) * 4);
  figure(check, "capture-core-cycles", cycles);
  figure(check, "capture-seconds", seconds);
  figure(check, "probe-rate-megabytes", probe_rate / 1e6);
  figure(check, "write-rate-megabytes", probe_rate * 17 / 16 / 1e6);
  stopwatch.report(check);
}
Register whole_trace_test("full-length-trace", whole_trace);

}  // namespace

void generation_wrap_case(Checker& check, const Options& options) { generation_wrap(check, options); }
void age_limit_case(Checker& check, const Options& options) { age_limit(check, options); }

}  // namespace tb
