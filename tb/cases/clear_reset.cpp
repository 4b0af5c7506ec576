#include <algorithm>
#include <climits>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "cases/bench.hpp"
#include "sim/registers.hpp"

namespace tb {
namespace {

constexpr int STATES = dpd::PATHS * dpd::SETS;
constexpr int GROUP = 4;                 // sets loaded in each round of the sweep
constexpr int ATTEMPTS = 8;              // rounds allowed per offset
constexpr int OPERATION_MERGE = 0;
constexpr int OPERATION_CLEAR = 1;
constexpr int LAST_ENTRY = dpd::HISTORY_ENTRIES - 1;
constexpr uint64_t DRAINED = 1600;       // core cycles without a push, longer than four queued clears
constexpr uint64_t HOST_MARGIN = 40;     // core cycles kept free ahead of an aimed command
constexpr int LATE_BLOCK = 200;          // core cycles after the first clear, well inside one clear's run
constexpr int LISTED = 6;                // sets named in one message
constexpr int BLENDED_SET = 31;          // all the blend's weight at power 224 and temperature 96
constexpr uint64_t LEAD_GUESS = 7;       // expand_request to the first clear, until a round measures it
constexpr uint64_t LATENCY_GUESS = 12;   // reset command to the block, likewise
const SlotEntry SHORTEST = {48, 1, 224, 0xF, false, 0, true};
const SlotEntry LOADING = {96, 1, 224, 0xF, false, 0, true};    // the slot holds the loads of one group

std::string state_name(int state) { return describe("path %lld set %lld", state >> 5, state & 31); }

// CLEAR RECORD
// Expansions, history clears, merge queue pushes and the core write block, as
// the probes show them outside the core reset
class ClearRecord {
 public:
  explicit ClearRecord(Board& board) : board_(board), previous_(board.on_core_edge) {
    board_.on_core_edge = [this](const Outputs& outputs) {
      previous_(outputs);
      edge(outputs);
    };
  }
  ~ClearRecord() { board_.on_core_edge = previous_; }

  struct Push {
    uint64_t cycle;
    int type;
    int state;
  };

  std::vector<uint64_t> expansions;
  std::vector<std::pair<uint64_t, int>> clears;
  std::vector<Push> pushes;
  std::vector<uint64_t> blocks;
  std::vector<uint64_t> block_fabric_cycles;
  std::vector<uint64_t> releases;

 private:
  void edge(const Outputs& outputs) {
    uint64_t cycle = board_.core_cycle;
    if (outputs.core_block && !blocked_) {
      blocks.push_back(cycle);
      block_fabric_cycles.push_back(board_.fabric_cycle);
    }
    blocked_ = outputs.core_block;
    if (outputs.core_reset_n && in_reset_)
      releases.push_back(cycle);
    in_reset_ = !outputs.core_reset_n;
    if (in_reset_)
      return;
    if (outputs.expand_request)
      expansions.push_back(cycle);
    if (outputs.history_clear)
      clears.push_back({cycle, outputs.history_clear_path * dpd::SETS + outputs.history_clear_set});
    if (outputs.operation_push)
      pushes.push_back({cycle, outputs.operation_type, outputs.operation_set});
  }

  Board& board_;
  std::function<void(const Outputs&)> previous_;
  bool blocked_ = false;
  bool in_reset_ = true;
};

// One commit of consecutive sets with a core reset aimed into its clears
struct Round {
  int first = 0;            // path x 32 + set
  int count = 0;
  int aim = 0;              // block rise aimed at, core cycles after the first clear
  bool from_stop = false;   // committed by RUN at the preparation slot
  uint64_t commit = 0;
  uint64_t first_clear = 0;
  uint64_t block = 0;
  int offset = INT_MIN;     // block rise less the first clear
};

class ClearSweep {
 public:
  ClearSweep(Bench& bench, Checker& check) : bench_(bench), board_(*bench.board), check_(check), record_(board_) {}

  // POWER-ON CONTENT
  // The histories hold undefined words until their first clear, and a lost
  // clear only shows in the content of a history that is not empty
  void read_power_on(int from, int to) {
    int empty = 0;
    uint32_t exponent = 0;
    for (int state = from; state < to; state++) {
      for (int entry : {0, LAST_ENTRY}) {
        dpd::Hfp word = read_entry(state, entry);
        if (bench_.options.inject == "empty-power-on")
          word = dpd::Hfp{};
        if (state == 1 && entry == 0)
          exponent = word.e;
        if (word == dpd::Hfp{})
          empty++;
        else
          known_content_[size_t(state)] = true;
      }
    }
    check_.expect(empty == 0, describe("%lld of %lld history entries read empty at power-on", empty, 2 * (to - from)));
    if (from <= 1 && to > 1)
      check_.note(describe("power-on history of path 0 set 1, entry 0 has exponent %lld", exponent));
  }

  // The RAM of an unloaded set is undefined too, so the blend's weight is put
  // on one set of every path
  void prepare() {
    bench_.set_temperature(96);
    bench_.stage(bench_.random_set());
    bench_.load_waveforms(SHORTEST.length);
  }

  void start_loading() {
    for (int path = 0; path < dpd::PATHS; path++) {
      bench_.load_set(path, BLENDED_SET, bench_.staged);
      known_content_[size_t(path * dpd::SETS + BLENDED_SET)] = false;
    }
    bench_.program_schedule({LOADING});
    bench_.start();
    board_.run_for(30 * MICROSECOND);
  }

  // SWEEP
  // Groups of consecutive sets, each loaded again for every offset of its
  // train and committed at an expansion of the running schedule
  void sweep(int from, int to) {
    for (int first = from; first < to; first += GROUP) {
      for (int aim = 0; aim < GROUP; aim++) {
        for (int attempt = 0; attempt < ATTEMPTS && !covered(first + aim); attempt++) {
          Round round;
          round.first = first;
          round.count = GROUP;
          round.aim = aim;
          if (bench_.options.inject == "mis-aimed-reset" && first + GROUP >= to)
            round.aim -= 1500;
          run(round);
        }
      }
    }
    for (int offset = from; offset < to; offset++)
      if (!covered(offset))
        uncovered_.push_back(offset);
    check_.note(describe("%lld rounds, %lld on the aimed core cycle, ", rounds_, on_aim_) +
                describe("%lld sets without a clear that still held power-on content", content_shown_));
  }

  // REPORTED CASE
  // Every set loaded with the schedule stopped, then RUN and a reset aimed
  // into the 128 clears of the preparation slot's expansion
  int reported(int aim) {
    stop();
    bench_.program_schedule({SHORTEST});
    Round round;
    round.first = 0;
    round.count = STATES;
    round.aim = aim;
    round.from_stop = true;
    run(round);
    uint32_t recovered = bench_.read(registers::COUNTER_HISTORY_RECOVERED).data;
    check_.expect(round.offset >= 0 && round.offset < STATES,
                  describe("the block of the reported case rose %lld core cycles after the first clear, aimed at %lld",
                           round.offset, aim));
    check_.note(describe("reported case: block %lld core cycles after the first of %lld clears, "
                         "counter_history_recovered %lld", round.offset, STATES, recovered));
    last_block_ = round.block;
    return round.offset;
  }

  // STALE MERGE
  // Observed slots at the set's own power and temperature point send every
  // block to it, and its first merge after the reported case must follow a
  // clear queued since that reset
  void track(int state) {
    stop();
    SlotEntry observed = {48, 96, 32 * (state >> 2 & 7), 0xF, true, state >> 5, true};
    bench_.set_temperature(32 * (state & 3));
    bench_.load_waveforms(observed.length);
    size_t index = record_.pushes.size();
    uint64_t merged = 0;
    auto merge_seen = [&]() {
      for (; index < record_.pushes.size() && merged == 0; index++)
        if (record_.pushes[index].state == state && record_.pushes[index].type == OPERATION_MERGE)
          merged = record_.pushes[index].cycle;
      return merged != 0;
    };
    start_tracking(bench_, check_, {observed}, 40);
    bench_.write(registers::CAPTURE_DELAY, uint32_t(calibrated_delay(bench_, 40)));
    check_.expect(board_.run_until(merge_seen, 3000 * MICROSECOND), "a block of " + state_name(state) + " is merged");
    bench_.write(registers::TRACKER_ENABLE, 0);
    wait_tracker_quiet(bench_, check_, true);

    uint64_t cleared = 0;
    for (const ClearRecord::Push& push : record_.pushes)
      if (push.state == state && push.type == OPERATION_CLEAR && push.cycle > last_block_ && cleared == 0)
        cleared = push.cycle;
    std::string clear = cleared ? describe("its clear at %lld", (long long)(cleared - last_block_))
                                : std::string("no clear of it queued since");
    check_.expect(cleared != 0 && cleared < merged,
                  "first merge of " + state_name(state) +
                      describe(" queued %lld core cycles after the reset, ", (long long)(merged - last_block_)) + clear);
    compare_history(bench_, check_, state >> 5, state & 31);
  }

  // RESULTS
  void report() {
    std::string missing;
    for (size_t index = 0; index < uncovered_.size() && index < 16; index++)
      missing += " " + std::to_string(uncovered_[index]);
    check_.expect(uncovered_.empty(),
                  describe("%lld offsets of the clear train never met by the block:", (long long)uncovered_.size()) + missing);
    expect_none(unclear_, "committed sets without a clear queued after the reset and before any other operation");
    expect_none(stale_, "histories not empty after the recovery");
    expect_none(late_, "rounds whose block rose too late to judge their clears");
    expect_none(unread_, "history reads not complete");
    expect_none(unpending_, "loads not pending before the commit");
  }

 private:
  bool covered(int offset) const { return coverage_[size_t(offset)] > 0; }

  // Most frequent value so far, since a slow host port only ever delays
  static uint64_t typical(const std::vector<uint64_t>& values, uint64_t guess) {
    uint64_t best = guess;
    long most = 0;
    for (uint64_t value : values) {
      long count = std::count(values.begin(), values.end(), value);
      if (count > most || (count == most && value < best)) {
        best = value;
        most = count;
      }
    }
    return best;
  }

  void expect_none(const std::vector<std::string>& found, const std::string& what) {
    std::string listed;
    for (size_t index = 0; index < found.size() && index < LISTED; index++)
      listed += (index ? ", " : ": ") + found[index];
    check_.expect(found.empty(), describe("%lld ", (long long)found.size()) + what + listed);
  }

  void stop() {
    bench_.stop();
    bool stopped = false;
    for (int poll = 0; poll < 40 && !stopped; poll++) {
      stopped = !(bench_.read(registers::SCHEDULE_STATUS).data & 1);
      if (!stopped)
        board_.run_for(2 * MICROSECOND);
    }
    check_.expect(stopped, "the schedule stops");
    board_.run_for(10 * MICROSECOND);
  }

  dpd::Hfp read_entry(int state, int entry) {
    bench_.write(registers::HISTORY_READ, uint32_t(entry) | uint32_t(state) << 8);
    HostPort::Access done;
    for (int poll = 0; poll < 40; poll++) {
      done = bench_.read(registers::HISTORY_EXPONENT);
      if (done.data >> 31)
        break;
    }
    if (!(done.data >> 31))
      unread_.push_back(state_name(state) + describe(" entry %lld", entry));
    uint32_t low = bench_.read(registers::HISTORY_LOW).data;
    uint32_t high = bench_.read(registers::HISTORY_HIGH).data;
    return dpd::Hfp::from_bits(done.data & 0xFF, uint64_t(high) << 32 | low);
  }

  void load(const Round& round) {
    for (int state = round.first; state < round.first + round.count; state++)
      bench_.load_set(state >> 5, state & 31, bench_.staged);
    for (int state = round.first; state < round.first + round.count; state++) {
      bool pending = false;
      for (int poll = 0; poll < 4 && !pending; poll++)
        pending = bench_.read(registers::set_state(state >> 5, state & 31)).data >> 22 & 1;
      if (!pending)
        unpending_.push_back(state_name(state));
    }
  }

  // The command goes out in the first half of a host clock period, where its
  // latency to the block does not move, and with the host FIFO stalls off
  void command_reset() {
    const Oscillator& host = board_.host_oscillator;
    if (board_.now() - host.last_rising() > HOST_PERIOD * 2 / 5) {
      uint64_t edges = host.rising_edges();
      board_.run_until([&]() { return host.rising_edges() > edges; }, 1 * MICROSECOND);
    }
    board_.fifo.set_stalls({0, 0, 1});
    bench_.frame(framing::command(framing::CORE_RESET));
    board_.fifo.set_stalls(Board::Settings().host_stalls);
  }

  void run(Round& round) {
    rounds_++;
    size_t pushes = record_.pushes.size();
    size_t clears = record_.clears.size();
    size_t blocks = record_.blocks.size();
    size_t releases = record_.releases.size();
    size_t bursts = 0;

    // Commit
    uint64_t expected = 0;
    if (round.from_stop) {
      load(round);
      size_t expansions = record_.expansions.size();
      bench_.scoreboard.restart();
      int tag = bench_.host->issue(framing::write(registers::RUN, 1), board_.now());
      board_.run_until([&]() { return record_.expansions.size() > expansions && bench_.host->done(tag); },
                       100 * MICROSECOND);
      check_.expect(bench_.host->done(tag) && bench_.host->result(tag).ok(), "RUN is written");
      expected = record_.expansions.size() > expansions ? record_.expansions[expansions] : 0;
    } else {
      size_t expansions = record_.expansions.size();
      board_.run_until([&]() { return record_.expansions.size() > expansions; }, 100 * MICROSECOND);
      expansions = record_.expansions.size();
      uint64_t period = expansions > 1 ? record_.expansions.back() - record_.expansions[expansions - 2] : 0;
      load(round);
      if (record_.expansions.size() == expansions && period)
        expected = record_.expansions.back() + period;
    }

    // Reset aimed into the clears
    int64_t lead = int64_t(typical(leads_, LEAD_GUESS));
    int64_t issue = int64_t(expected) + lead + round.aim - int64_t(typical(latencies_, LATENCY_GUESS));
    if (expected != 0 && int64_t(board_.core_cycle + (round.from_stop ? 0 : HOST_MARGIN)) < issue) {
      board_.run_until([&]() { return int64_t(board_.core_cycle) >= issue; }, 100 * MICROSECOND);
      uint64_t issued = board_.core_cycle;
      command_reset();
      board_.run_until([&]() { return record_.releases.size() > releases; }, 100 * MICROSECOND);
      bursts = board_.transmit.bursts.size();
      if (record_.blocks.size() > blocks) {
        round.block = record_.blocks[blocks];
        latencies_.push_back(round.block - issued);
      }
    }

    // Recovery, then every queued clear drained
    wait_recovery();
    uint64_t last = board_.core_cycle;
    board_.run_until([&]() {
      if (record_.pushes.size() > pushes && record_.pushes.back().cycle > last)
        last = record_.pushes.back().cycle;
      return board_.core_cycle > last + DRAINED;
    }, 5000 * MICROSECOND);
    if (round.block)
      resume(record_.block_fabric_cycles[blocks], bursts);

    // Commit and train as the probes show them
    for (size_t index = clears; index < record_.clears.size() && round.first_clear == 0; index++)
      if (record_.clears[index].second == round.first)
        round.first_clear = record_.clears[index].first;
    for (uint64_t expansion : record_.expansions)
      if (expansion < round.first_clear)
        round.commit = expansion;
    if (round.first_clear && round.commit)
      leads_.push_back(round.first_clear - round.commit);
    if (round.block && round.first_clear) {
      round.offset = int(int64_t(round.block) - int64_t(round.first_clear));
      on_aim_ += round.offset == round.aim;
      if (round.offset >= 0 && round.offset < round.count)
        coverage_[size_t(round.first + round.offset)]++;
    }
    if (bench_.options.verbose)
      std::printf("round at path %d set %d: aimed %d, block %d core cycles after the first clear\n", round.first >> 5,
                  round.first & 31, round.aim, round.offset);

    check_round(round, pushes);
  }

  // Bursts cut by the reset are not compared
  void resume(uint64_t cut, size_t bursts) {
    bool resumed = board_.run_until([&]() { return board_.transmit.bursts.size() > bursts + 1; }, 200 * MICROSECOND);
    check_.expect(resumed, "bursts resume after the core reset");
    if (resumed)
      bench_.scoreboard.blackouts.push_back({cut, board_.transmit.bursts.back().start_cycle - 1});
  }

  void wait_recovery() {
    for (int poll = 0; poll < 2000; poll++) {
      HostPort::Access status = bench_.read(registers::TRACKER_STATUS);
      if (status.ok() && !(status.data & 0x80))
        return;
      board_.run_for(2 * MICROSECOND);
    }
    check_.fail("history recovery still running 4 ms after the reset");
  }

  // A clear queued less than one clear's run before the block was cut by it,
  // so each committed set needs one queued after the block, ahead of any
  // other operation on it
  void check_round(const Round& round, size_t pushes) {
    if (round.offset != INT_MIN && round.offset > LATE_BLOCK)
      late_.push_back(state_name(round.first) + describe(" (offset %lld)", round.offset));
    uint64_t after = std::max(round.block, round.commit);
    for (int state = round.first; state < round.first + round.count; state++) {
      uint64_t cleared = 0;
      uint64_t used = 0;
      for (size_t index = pushes; index < record_.pushes.size(); index++) {
        const ClearRecord::Push& push = record_.pushes[index];
        if (push.state != state || push.cycle <= round.commit)
          continue;
        if (push.type == OPERATION_CLEAR && push.cycle > after && cleared == 0)
          cleared = push.cycle;
        if (push.type != OPERATION_CLEAR && used == 0)
          used = push.cycle;
      }
      bool ordered = cleared != 0 && (used == 0 || cleared < used);
      std::string where = state_name(state) + describe(" (offset %lld)", round.offset);
      if (!ordered)
        unclear_.push_back(where);

      bool stale = false;
      for (int entry : {0, LAST_ENTRY}) {
        dpd::Hfp word = read_entry(state, entry);
        if (!(word == dpd::Hfp{}) && !stale) {
          stale = true;
          stale_.push_back(where + describe(" entry %lld exponent %lld", entry, word.e));
        }
      }
      content_shown_ += !ordered && known_content_[size_t(state)];
      known_content_[size_t(state)] = stale;
    }
  }

  Bench& bench_;
  Board& board_;
  Checker& check_;
  ClearRecord record_;
  std::vector<uint64_t> leads_;       // expand_request to the first clear
  std::vector<uint64_t> latencies_;   // reset command to the block
  std::vector<int> coverage_ = std::vector<int>(STATES, 0);
  std::vector<bool> known_content_ = std::vector<bool>(STATES, false);
  std::vector<int> uncovered_;
  std::vector<std::string> unclear_;
  std::vector<std::string> stale_;
  std::vector<std::string> late_;
  std::vector<std::string> unread_;
  std::vector<std::string> unpending_;
  uint64_t last_block_ = 0;
  int rounds_ = 0;
  int on_aim_ = 0;
  int content_shown_ = 0;
};

// RESET AMONG HISTORY CLEARS
// A host load of all 128 sets commits at the preparation slot, and the bank
// sends one history_clear per core cycle. A core reset whose write block
// rises inside that train must still leave every committed history cleared
// before the tracker uses it, so every history reads empty after the
// recovery and the set that the tracker observes next is merged into a
// cleared history.
void reset_among_clears(Checker& check, const Options& options) {
  Bench bench(options, "reset-among-history-clears");
  ClearSweep sweep(bench, check);
  check.expect(bench.wait_ready(500 * MICROSECOND), "subsystem leaves reset and the observation port locks");
  sweep.read_power_on(0, STATES);
  sweep.prepare();
  int offset = sweep.reported(95);
  sweep.track(std::max(0, std::min(STATES - 1, offset)));
  sweep.reported(31);
  sweep.report();
  bench.stop();
  bench.board->run_for(40 * MICROSECOND);
  finish_run(bench, check, 0xF);
}
Register reset_among_clears_test("reset-among-history-clears", reset_among_clears);

// SWEEP OVER HALF THE BANK
// The block is moved over every offset of the clear train of half the bank,
// a few sets at a time, with the loads of each round committed by the
// running schedule. An offset that no round met fails.
void sweep_clears(Checker& check, const Options& options, const std::string& name, int from, int to) {
  Bench bench(options, name);
  ClearSweep sweep(bench, check);
  check.expect(bench.wait_ready(500 * MICROSECOND), "subsystem leaves reset and the observation port locks");
  sweep.read_power_on(from, to);
  sweep.prepare();
  sweep.start_loading();
  sweep.sweep(from, to);
  sweep.report();
  bench.stop();
  bench.board->run_for(40 * MICROSECOND);
  finish_run(bench, check, 0xF);
}

void first_paths(Checker& check, const Options& options) {
  sweep_clears(check, options, "reset-among-history-clears-paths-0-1", 0, 64);
}
Register first_paths_test("reset-among-history-clears-paths-0-1", first_paths);

void last_paths(Checker& check, const Options& options) {
  sweep_clears(check, options, "reset-among-history-clears-paths-2-3", 64, STATES);
}
Register last_paths_test("reset-among-history-clears-paths-2-3", last_paths);

}  // namespace
}  // namespace tb
