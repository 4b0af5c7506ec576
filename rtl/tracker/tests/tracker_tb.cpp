#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include "Vtracker.h"
#include "Vtracker___024root.h"
#include "verilated.h"

#include "dpd/hfp.hpp"
#include "dpd/model.hpp"

using namespace dpd;

namespace {

// REGISTERS
constexpr int CONTROL = 0x00;
constexpr int FORGETTING = 0x01;
constexpr int REGULARIZATION = 0x02;
constexpr int SOLVE_INTERVAL = 0x03;
constexpr int CAPTURE_DELAY = 0x04;
constexpr int STATUS = 0x05;
constexpr int LAST_BLOCK = 0x06;
constexpr int COUNTERS = 0x10;
constexpr int HISTORY_ADDRESS = 0x20;
constexpr int HISTORY_LOW = 0x21;
constexpr int HISTORY_MIDDLE = 0x22;
constexpr int HISTORY_HIGH = 0x23;

enum Counter { BLOCKS, SOLVES, WRITEBACKS, SOLVES_DROPPED, SOLVE_ERRORS, OVERFLOWS, UNDERFLOWS,
               STALE, DISCARDED, RECOVERED, ABORTED, COLLISIONS };

// MERGE PIPELINE
enum Operation { MERGE, CLEAR, COPY };
constexpr int WRITE_DELAY = 19;   // tracker cycles from the issue of an entry to its write

int failures = 0;

void fail(const char* text, long a = 0, long b = 0) {
  if (failures < 20) std::printf("FAIL %s (%ld, %ld)\n", text, a, b);
  failures++;
}

struct WordSeen {
  int path, set, index, generation;
  Pair delta;
};

// WINDOW STREAM
// What the bridge delivers around a start. An older window whose flag came
// before the start may still send its tail, the start's own window follows
// unless the start is ignored, and another start's flag may cut the own
// window short.
struct StreamSample {
  Sample sample;
  bool first;
  int number;
};

struct Stream {
  int older = 0;            // unflagged samples of an older window after the start
  bool ignored = false;     // the start is answered as an overlap, and only the older window arrives
  int foreign_at = -1;      // own window sample where a window of another number begins
  bool lose_first = false;  // the own first sample is lost to a full FIFO, so the next is flagged

  bool early() const { return ignored || older > 0; }

  std::vector<StreamSample> build(const std::vector<Sample>& window, int number) const {
    std::vector<StreamSample> stream;
    const int older_number = (number + 3) & 3;
    if (early()) {
      const int tail = ignored ? CAPTURE_SAMPLES - 1 : older;
      for (int m = 0; m <= tail; m++)
        stream.push_back({window[size_t(CAPTURE_SAMPLES - 1 - m)], m == 0, older_number});
    }
    if (ignored)
      return stream;
    const int own = foreign_at < 0 ? CAPTURE_SAMPLES : foreign_at;
    for (int m = lose_first ? 1 : 0; m < own; m++)
      stream.push_back({window[size_t(m)], m == (lose_first ? 1 : 0), lose_first && m == 1 ? number ^ 3 : number});
    for (int m = 0; foreign_at >= 0 && m < CAPTURE_SAMPLES; m++)
      stream.push_back({window[size_t(CAPTURE_SAMPLES - 1 - m)], m == 0, (number + 1) & 3});
    return stream;
  }
};

struct Bench {
  Vtracker top;
  uint64_t cycle = 0;
  std::mt19937_64 random{12345};
  bool ready_random = false;
  std::vector<WordSeen> writeback;
  std::vector<uint64_t> word_cycles;
  int last_state = -1;
  int window_number = 0;   // kept as the observation bridge keeps it
  std::vector<std::pair<uint64_t, int>> states;   // core cycle of every sequencer state change

  Bench() {
    top.core_clock = 0;
    top.core_reset_n = 0;
    top.configuration_reset_n = 0;
    top.write_block = 0;
    top.tables_ready = 1;
    top.observation_locked = 1;
    top.writeback_ready = 1;
    top.capture_ready = 1;
    top.eval();
    for (int i = 0; i < 4; i++) tick();
    top.configuration_reset_n = 1;
    top.core_reset_n = 1;
    tick();
  }

  void tick() {
    top.core_clock = 0;
    top.eval();
    // The bank samples the word in the cycle that it sees valid and ready.
    if (top.writeback_valid && top.writeback_ready) {
      WordSeen word;
      word.path = top.writeback_path;
      word.set = top.writeback_set;
      word.index = top.writeback_index;
      word.generation = top.writeback_generation;
      word.delta = unpack_delta(top.writeback_delta);
      writeback.push_back(word);
      word_cycles.push_back(cycle);
    }
    top.core_clock = 1;
    top.eval();
    cycle++;
    const int state = top.rootp->tracker__DOT__state;
    if (state != last_state) {
      states.push_back({cycle, state});
      last_state = state;
    }
    if (ready_random) top.writeback_ready = (random() % 3) != 0;
  }

  uint32_t access(bool write, int address, uint32_t data = 0) {
    top.bus_select = 1;
    top.bus_write = write;
    top.bus_address = address;
    top.bus_write_data = data;
    int wait = 0;
    for (;;) {
      top.core_clock = 0;
      top.eval();
      const bool ready = top.bus_ready;
      const uint32_t value = top.bus_read_data;
      tick();
      if (ready) {
        top.bus_select = 0;
        if (wait > 64) fail("register access slower than 64 core cycles", wait);
        return value;
      }
      if (++wait > 1000) {
        fail("register access never answered", address);
        top.bus_select = 0;
        return 0;
      }
    }
  }

  void write(int address, uint32_t data) { access(true, address, data); }
  uint32_t read(int address) { return access(false, address); }

  Hfp history_entry(int path, int set, int entry) {
    write(HISTORY_ADDRESS, ((path * 32 + set) << 8) | entry);
    for (int poll = 0; poll < 100; poll++) {
      const uint32_t high = read(HISTORY_HIGH);
      if (high >> 31) {
        const uint64_t low = read(HISTORY_LOW) | (uint64_t(read(HISTORY_MIDDLE)) << 32);
        return Hfp::from_bits(high & 0xff, low);
      }
    }
    fail("history read never finished", entry);
    return Hfp();
  }

  void idle(int cycles) {
    for (int i = 0; i < cycles; i++) tick();
  }

  // Blend of the next slot, every path, one word per cycle
  void blend(const std::array<CoefficientSet, PATHS>& sets, const std::array<int, PATHS>& nearest,
             const std::array<int, PATHS>& generation) {
    for (int path = 0; path < PATHS; path++)
      for (int index = 0; index < COEFFICIENTS; index++) {
        top.blend_valid = 1;
        top.blend_path = path;
        top.blend_index = index;
        top.blend_coefficient = pack_pair18(sets[path][index]);
        top.blend_nearest_set = nearest[path];
        top.blend_generation = generation[path];
        tick();
      }
    top.blend_valid = 0;
  }

  void history_clear(int path, int set, int generation) {
    top.history_clear = 1;
    top.history_clear_path = path;
    top.history_clear_set = set;
    top.history_clear_generation = generation;
    tick();
    top.history_clear = 0;
  }

  // One observed slot: boundary, the symbol on the actuator output and the
  // observation window after capture_start.
  void slot(int path, const std::vector<Sample>& symbol, const std::vector<Sample>& window,
            int clear_path = -1, int clear_set = -1, int unlock_at = -1, const Stream& plan = Stream()) {
    top.slot_boundary = 1;
    top.slot_symbol_length = symbol.size();
    top.slot_path_enable = 0xf;
    top.slot_observe = 1;
    top.slot_observe_path = path;
    tick();
    top.slot_boundary = 0;
    top.slot_observe = 0;
    idle(6);
    // The older window's flag is sent in the cycle of sample 0, before the
    // start, so the stream runs from there
    const std::vector<StreamSample> stream = plan.build(window, window_number);
    size_t observed = 0;
    bool started = false;
    bool window_open = plan.early();
    int window_wait = 0;
    bool start_seen = false;
    int answer_in = 0;       // core cycles until the start's acknowledgement
    int own_number = 0;
    for (size_t n = 0; n < symbol.size() || !started || observed < stream.size(); n++) {
      top.actuator_valid = n < symbol.size() ? 1u << path : 0;
      top.actuator_first = n == 0 ? 1u << path : 0;
      for (int p = 0; p < PATHS; p++) {
        const uint32_t word = n < symbol.size() ? pack_sample(symbol[n]) : 0;
        top.actuator_sample[p] = p == path ? word : 0x12345678u * (p + 1);
      }
      top.observed_valid = window_open && window_wait == 0 && observed < stream.size();
      top.observed_sample = top.observed_valid ? pack_sample(stream[observed].sample) : 0;
      top.observed_first = top.observed_valid && stream[observed].first;
      top.observed_number = top.observed_valid ? stream[observed].number : own_number;
      top.capture_number = window_number;
      top.capture_ready = answer_in <= 1;
      top.capture_outcome_valid = answer_in == 1;
      top.capture_opened = !plan.ignored;
      top.capture_outcome_number = own_number;
      if (top.observed_valid) observed++;
      if (window_open && window_wait > 0) window_wait--;
      top.observation_locked = unlock_at < 0 || int(n) < unlock_at;
      if (n == 40 && clear_path >= 0) {
        top.history_clear = 1;
        top.history_clear_path = clear_path;
        top.history_clear_set = clear_set;
      } else {
        top.history_clear = 0;
      }
      tick();
      if (answer_in > 0) answer_in--;
      if (start_seen) {
        own_number = window_number;
        window_number = (window_number + 1) & 3;
        answer_in = 4;
        start_seen = false;
      }
      if (top.capture_start) {
        if (!window_open) window_wait = 3;
        window_open = true;
        started = true;
        start_seen = true;
      }
      if (n > 20000) {
        fail("observation window never completed");
        break;
      }
    }
    top.actuator_valid = 0;
    top.actuator_first = 0;
    top.observed_valid = 0;
    top.observed_first = 0;
    top.capture_ready = 1;
    top.capture_outcome_valid = 0;
    top.history_clear = 0;
    top.observation_locked = 1;
  }

  bool wait_idle(int limit) {
    for (int i = 0; i < limit; i += 64) {
      idle(64);
      if ((read(STATUS) & 0xf) == 1) return true;   // armed and waiting for a slot
    }
    return false;
  }

  // PIPELINE STATE
  static bool bit(const VlWide<4>& word, int index) { return (word[index / 32] >> (index % 32)) & 1; }
  bool dirty(int set) { return bit(top.rootp->tracker__DOT__history_dirty, set); }
  bool clear_requested(int set) { return bit(top.rootp->tracker__DOT__clear_request, set); }

  // True in the first core cycle of the tracker cycle that issues an entry of
  // an operation on the set
  bool issuing(int kind, int set, int entry) {
    auto* root = top.rootp;
    return !root->tracker__DOT__phase && root->tracker__DOT__merge__DOT__issuing
           && root->tracker__DOT__merge__DOT__issue_type == kind
           && root->tracker__DOT__merge__DOT__issue_entry == entry
           && root->tracker__DOT__merge__DOT__slot_set[root->tracker__DOT__merge__DOT__issue_slot] == set;
  }

  // True in the first core cycle of the tracker cycle that writes the last
  // entry of an operation on the set
  bool writing_last(int set) {
    auto* root = top.rootp;
    return !root->tracker__DOT__phase && root->tracker__DOT__merge__DOT__release_slot_valid
           && root->tracker__DOT__merge__DOT__dirty_release_set == set;
  }

  bool drained() {
    auto* root = top.rootp;
    return !root->tracker__DOT__merge__DOT__recovery_active && root->tracker__DOT__merge__DOT__queue_count == 0
           && !root->tracker__DOT__merge__DOT__issuing && root->tracker__DOT__merge__DOT__stage_valid == 0;
  }

  bool wait_drained(int limit) {
    for (int i = 0; i < limit; i++) {
      if (drained()) return true;
      tick();
    }
    return false;
  }

  // Core reset under the write block, which the caller may have raised
  // already. The reset sequence drops the block before the release, and the
  // other order must give the same histories. The flags are taken while the
  // block holds them.
  VlWide<4> dirty_at_reset;

  void datapath_reset(bool release_first) {
    top.write_block = 1;
    idle(3);
    dirty_at_reset = top.rootp->tracker__DOT__history_dirty;
    top.core_reset_n = 0;
    idle(4);
    if (release_first) {
      top.core_reset_n = 1;
      idle(2);
      top.write_block = 0;
    } else {
      top.write_block = 0;
      idle(2);
      top.core_reset_n = 1;
    }
    idle(2);
  }

  History history(int path, int set) {
    History entries{};
    for (int entry = 0; entry < HISTORY_ENTRIES; entry++) entries[entry] = history_entry(path, set, entry);
    return entries;
  }

  // Writes a history of path 0 straight into the RAM cells, 18 bits per
  // column. Only sets 0 to 5 lie wholly in the first bank.
  void plant(int set, const History& entries) {
    auto* root = top.rootp;
    VlUnpacked<IData, 1024>* columns[4] = {
        &root->tracker__DOT__merge__DOT__history__DOT__bank__BRA__0__KET____DOT__column__BRA__0__KET____DOT__memory_cell__DOT__memory,
        &root->tracker__DOT__merge__DOT__history__DOT__bank__BRA__0__KET____DOT__column__BRA__1__KET____DOT__memory_cell__DOT__memory,
        &root->tracker__DOT__merge__DOT__history__DOT__bank__BRA__0__KET____DOT__column__BRA__2__KET____DOT__memory_cell__DOT__memory,
        &root->tracker__DOT__merge__DOT__history__DOT__bank__BRA__0__KET____DOT__column__BRA__3__KET____DOT__memory_cell__DOT__memory};
    if (set > 5) fail("planted set outside the first bank", set);
    for (int entry = 0; entry < HISTORY_ENTRIES && set <= 5; entry++) {
      const unsigned __int128 word = (static_cast<unsigned __int128>(entries[entry].high_bits()) << 64)
                                     | entries[entry].low_bits();
      for (int column = 0; column < 4; column++)
        (*columns[column])[set * HISTORY_ENTRIES + entry] = uint32_t(word >> (18 * column)) & 0x3ffff;
    }
  }
};

Sample random_sample(std::mt19937_64& random, int amplitude) {
  std::normal_distribution<double> normal(0.0, amplitude);
  auto part = [&]() { return int32_t(std::max(-32768.0, std::min(32767.0, std::round(normal(random))))); };
  return {part(), part()};
}

// Amplifier stand-in: gain, a cubic term and noise, delayed by the loop lag
std::vector<Sample> observe(const std::vector<Sample>& symbol, int lag, std::mt19937_64& random) {
  std::vector<Sample> window(CAPTURE_SAMPLES);
  std::normal_distribution<double> noise(0.0, 20.0);
  for (int m = 0; m < CAPTURE_SAMPLES; m++) {
    const int n = 13 + m - lag;
    double i = 0, q = 0;
    if (n >= 0 && n < int(symbol.size())) {
      i = symbol[n].i;
      q = symbol[n].q;
    }
    const double power = (i * i + q * q) / double(1 << 30);
    const double gain = 0.9 - 0.15 * power;
    window[m] = {int32_t(std::round(std::max(-32768.0, std::min(32767.0, gain * i - 0.05 * q + noise(random))))),
                 int32_t(std::round(std::max(-32768.0, std::min(32767.0, gain * q + 0.05 * i + noise(random)))))};
  }
  return window;
}

struct Expected {
  std::array<std::array<History, SETS>, PATHS> history{};
  std::array<std::array<int, SETS>, PATHS> since_solve{};
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Bench bench;
  Expected expected;
  TrackerConfig config;
  config.solve_interval = 2;
  const int true_lag = 8;

  bench.write(FORGETTING, config.forgetting);
  bench.write(REGULARIZATION, config.regularization);
  bench.write(SOLVE_INTERVAL, config.solve_interval);
  bench.write(CAPTURE_DELAY, 40);
  if (bench.read(SOLVE_INTERVAL) != 2) fail("solve interval register");
  bench.write(CONTROL, 1);
  if (!bench.wait_idle(2000)) fail("tracker did not arm after reset");

  std::mt19937_64 random(7);
  std::array<int, PATHS> generation = {3, 9, 17, 250};
  int expected_writebacks = 0;
  int expected_blocks = 0;
  int expected_discarded = 0;

  // Two blocks take their window behind the tail of an older one, so their
  // histories show which samples were taken
  struct Step {
    int path, set, amplitude;
    bool clear_before, clear_during, ready_random;
    int older;
  };
  const Step steps[] = {
      {1, 5, 6000, false, false, false, 0},
      {1, 5, 9000, false, false, true, 0},
      {1, 5, 12000, false, false, false, 22},
      {2, 30, 8000, false, false, false, 0},
      {1, 5, 7000, true, false, false, 0},
      {2, 30, 8000, false, true, false, 0},
      {2, 30, 10000, false, false, true, 9},
      {2, 30, 16000, false, false, true, 0},
      {1, 5, 3000, false, false, false, 0},
  };

  for (const Step& step : steps) {
    bench.ready_random = step.ready_random;
    bench.top.writeback_ready = 1;
    if (step.clear_before) {
      generation[step.path]++;
      bench.history_clear(step.path, step.set, generation[step.path]);
      expected.history[step.path][step.set] = History{};
      expected.since_solve[step.path][step.set] = 0;
      bench.idle(600);
      for (int entry : {0, 17, 136, 151})
        if (bench.history_entry(step.path, step.set, entry) != Hfp()) fail("history not cleared", entry);
    }

    std::array<CoefficientSet, PATHS> blends{};
    std::array<int, PATHS> nearest{};
    for (int path = 0; path < PATHS; path++) {
      blends[path] = identity_set();
      for (int index = 1; index < COEFFICIENTS; index++)
        blends[path][index] = {int32_t(random() % 4001) - 2000, int32_t(random() % 4001) - 2000};
      nearest[path] = path == step.path ? step.set : (step.set + path) % SETS;
    }
    bench.blend(blends, nearest, generation);
    bench.idle(20);

    std::vector<Sample> symbol(128);
    for (Sample& sample : symbol) sample = random_sample(random, step.amplitude);
    const std::vector<Sample> window = observe(symbol, true_lag, random);
    const size_t words_before = bench.writeback.size();
    Stream stream;
    stream.older = step.older;
    bench.slot(step.path, symbol, window, step.clear_during ? step.path : -1, step.set, -1, stream);

    if (step.clear_during) {
      generation[step.path]++;
      expected.history[step.path][step.set] = History{};
      expected.since_solve[step.path][step.set] = 0;
      expected_discarded++;
      if (!bench.wait_idle(200000)) fail("tracker did not return after a discarded block");
      continue;
    }

    // Reference
    Capture capture;
    for (int i = 0; i < BLOCK_SAMPLES; i++) capture.actuator[i] = symbol[16 + i];
    for (int m = 0; m < CAPTURE_SAMPLES; m++) capture.observation[m] = window[m];
    const int lag = Tracker::estimate_lag(capture);
    HfpCounters counters;
    History& history = expected.history[step.path][step.set];
    Tracker::merge(history, Tracker::accumulate(capture, lag), config.forgetting, counters);
    expected_blocks++;
    bool solve = ++expected.since_solve[step.path][step.set] >= config.solve_interval;
    CoefficientSet solved{};
    bool solve_ok = false;
    if (solve) {
      expected.since_solve[step.path][step.set] = 0;
      solve_ok = Tracker::solve(history, config.regularization, solved, counters);
      if (solve_ok) expected_writebacks++;
    }

    if (!bench.wait_idle(400000)) fail("tracker did not finish the block");
    const uint32_t last = bench.read(LAST_BLOCK);
    if (int((last >> 15) & 31) != lag) fail("lag differs from the model", (last >> 15) & 31, lag);
    if (lag != true_lag) std::printf("note: model lag %d, loop lag %d\n", lag, true_lag);
    if (int(last & 127) != step.path * 32 + step.set) fail("block set", last & 127);

    int mismatches = 0;
    for (int entry = 0; entry < HISTORY_ENTRIES; entry++) {
      const Hfp seen = bench.history_entry(step.path, step.set, entry);
      if (seen != history[entry]) {
        if (mismatches++ < 4)
          std::printf("  entry %d: rtl e=%u %c%u %c%u model e=%u %c%u %c%u\n", entry, seen.e, seen.sr ? '-' : '+',
                      seen.mr, seen.si ? '-' : '+', seen.mi, history[entry].e, history[entry].sr ? '-' : '+',
                      history[entry].mr, history[entry].si ? '-' : '+', history[entry].mi);
      }
    }
    if (mismatches) fail("history entries differ from the model", mismatches);

    const size_t words = bench.writeback.size() - words_before;
    if (solve && solve_ok) {
      if (words != 16) fail("write-back word count", words);
      for (size_t w = 0; w < words && w < 16; w++) {
        const WordSeen& word = bench.writeback[words_before + w];
        const Pair delta = {solved[w].i - blends[step.path][w].i, solved[w].q - blends[step.path][w].q};
        if (word.index != int(w)) fail("write-back index order", word.index, w);
        if (word.path != step.path || word.set != step.set) fail("write-back set", word.path, word.set);
        if (word.generation != generation[step.path]) fail("write-back generation", word.generation);
        if (word.delta != delta)
          fail("write-back delta differs from the model", (long(word.delta.i) << 20) | (word.delta.q & 0xfffff),
               (long(delta.i) << 20) | (delta.q & 0xfffff));
      }
    } else if (words != 0) {
      fail("write-back without a successful solve", words);
    }
    if (solve && solve_ok && !step.ready_random && words > 0) {
      // Sequencer states: 3 wait for the capture, 4 block sums, 5 queue the
      // merge, 6 merge issue, 7 queue the copy, 8 copy, 9 solve, 10 write-back
      uint64_t entered[11] = {};
      for (auto it = bench.states.rbegin(); it != bench.states.rend(); ++it)
        if (it->second >= 3 && it->second <= 10 && entered[it->second] == 0) entered[it->second] = it->first;
      std::printf("timeline in core cycles: block sums %llu, merge issue %llu, copy %llu, solve %llu, "
                  "first word %llu after the solve started and %llu after the block sums started, words at +",
                  (unsigned long long)(entered[5] - entered[4]), (unsigned long long)(entered[7] - entered[6] + 1),
                  (unsigned long long)(entered[9] - entered[8]), (unsigned long long)(entered[10] - entered[9]),
                  (unsigned long long)(bench.word_cycles[words_before] - entered[9]),
                  (unsigned long long)(bench.word_cycles[words_before] - entered[4]));
      for (size_t w = words_before; w < bench.word_cycles.size(); w++)
        std::printf("%llu ", (unsigned long long)(bench.word_cycles[w] - bench.word_cycles[words_before]));
      std::printf("\n");
    }
    std::printf("block path %d set %d: lag %d, history %s, solve %s, %zu write-back words\n", step.path, step.set,
                lag, mismatches ? "DIFFERS" : "matches", solve ? (solve_ok ? "sent" : "dropped") : "none", words);
  }

  const uint32_t blocks = bench.read(COUNTERS + BLOCKS);
  const uint32_t writebacks = bench.read(COUNTERS + WRITEBACKS);
  const uint32_t discarded = bench.read(COUNTERS + DISCARDED);
  if (int(blocks) != expected_blocks) fail("block counter", blocks, expected_blocks);
  if (int(writebacks) != expected_writebacks) fail("write-back counter", writebacks, expected_writebacks);
  if (int(discarded) != expected_discarded) fail("discarded block counter", discarded, expected_discarded);
  bench.write(COUNTERS + BLOCKS, 0);
  if (bench.read(COUNTERS + BLOCKS) != 0) fail("counter not cleared by a write");
  std::printf("counters: blocks %u, solves %u, write-backs %u, dropped %u, overflow %u, underflow %u, discarded %u, "
              "collisions %u\n", blocks, bench.read(COUNTERS + SOLVES), writebacks, bench.read(COUNTERS + SOLVES_DROPPED),
              bench.read(COUNTERS + OVERFLOWS), bench.read(COUNTERS + UNDERFLOWS), discarded,
              bench.read(COUNTERS + COLLISIONS));

  // One observed slot on path 1 under identity blends, nearest to one set.
  // Returns the model's block sums.
  auto identity_block = [&](int set) {
    std::array<CoefficientSet, PATHS> blends{};
    std::array<int, PATHS> nearest{};
    for (int path = 0; path < PATHS; path++) {
      blends[path] = identity_set();
      nearest[path] = set;
    }
    bench.blend(blends, nearest, generation);
    bench.idle(20);
    std::vector<Sample> symbol(128);
    for (Sample& sample : symbol) sample = random_sample(random, 9000);
    const std::vector<Sample> window = observe(symbol, true_lag, random);
    bench.slot(1, symbol, window);
    Capture capture;
    for (int i = 0; i < BLOCK_SAMPLES; i++) capture.actuator[i] = symbol[16 + i];
    for (int m = 0; m < CAPTURE_SAMPLES; m++) capture.observation[m] = window[m];
    return Tracker::accumulate(capture, Tracker::estimate_lag(capture));
  };

  // Datapath reset in the middle of a merge: the set's history is left half
  // merged, so the recovery must clear it, while a set whose merge finished
  // keeps its history.
  {
    identity_block(5);
    int wait = 0;
    while (bench.top.rootp->tracker__DOT__state != 6 && wait++ < 200000) bench.tick();
    bench.idle(40);
    bench.top.core_reset_n = 0;
    bench.idle(4);
    bench.top.core_reset_n = 1;
    bench.idle(2);
    if (!bench.wait_idle(100000)) fail("tracker did not recover after a datapath reset");
    if (bench.read(COUNTERS + RECOVERED) != 1) fail("recovered counter", bench.read(COUNTERS + RECOVERED));
    int nonzero = 0;
    for (int entry = 0; entry < HISTORY_ENTRIES; entry++)
      if (bench.history_entry(1, 5, entry) != Hfp()) nonzero++;
    if (nonzero) fail("half-merged history not cleared after the reset", nonzero);
    int kept = 0;
    for (int entry : {0, 40, 135, 140, 151})
      if (bench.history_entry(2, 30, entry) == expected.history[2][30][entry]) kept++;
    if (kept != 5) fail("a finished history changed across the reset", kept);
    std::printf("datapath reset during a merge: history of path 1 set 5 %s, path 2 set 30 %s\n",
                nonzero ? "NOT CLEARED" : "cleared", kept == 5 ? "kept" : "CHANGED");
  }

  // Clears of every set in consecutive core cycles, as the bank sends owed
  // clears after a reset. Each must be taken whatever the divider phase, and a
  // history read must still finish within one operation's issue.
  {
    identity_block(5);
    if (!bench.wait_idle(400000)) fail("tracker did not finish the block before the clears");
    int loaded = 0;
    for (int entry : {0, 40, 151})
      loaded += (bench.history_entry(1, 5, entry) != Hfp()) + (bench.history_entry(2, 30, entry) != Hfp());
    if (loaded != 6) fail("histories to clear hold no data", loaded);

    for (int set = 0; set < PATHS * SETS; set++) {
      bench.top.history_clear = 1;
      bench.top.history_clear_path = set / SETS;
      bench.top.history_clear_set = set % SETS;
      bench.top.history_clear_generation = 0;
      bench.tick();
    }
    bench.top.history_clear = 0;
    bench.idle(400);

    const uint64_t requested = bench.cycle;
    bench.write(HISTORY_ADDRESS, ((1 * 32 + 5) << 8) | 17);
    uint64_t waited = 0;
    while (!(bench.read(HISTORY_HIGH) >> 31) && waited < 100000) waited = bench.cycle - requested;
    waited = bench.cycle - requested;
    const uint64_t limit = 2 * (HISTORY_ENTRIES + 8) + 16;
    if (waited > limit) fail("history read behind the clears took too long", waited, limit);

    bench.idle(2 * PATHS * SETS * 160);
    int left = 0;
    for (int set : {1 * 32 + 5, 2 * 32 + 30})
      for (int entry = 0; entry < HISTORY_ENTRIES; entry++)
        left += bench.history_entry(set / 32, set % 32, entry) != Hfp();
    if (left) fail("entries left after clears in consecutive core cycles", left);
    for (int word = 0; word < PATHS * SETS / 32; word++)
      if (bench.top.rootp->tracker__DOT__clear_request[word]) fail("clear requests left over", word);
    std::printf("128 clears in consecutive core cycles: %d entries left, history read answered after %llu core "
                "cycles\n", left, (unsigned long long)waited);
  }

  // Age limit: a solve that ends 254 or more boundaries after its slot
  // started sends nothing and counts a stale write-back, one at 253 is sent.
  {
    bench.write(SOLVE_INTERVAL, 1);
    for (int passed : {253, 254}) {
      const uint32_t stale_before = bench.read(COUNTERS + STALE);
      const size_t words_before = bench.writeback.size();
      identity_block(7);
      for (int boundary = 0; boundary < passed; boundary++) {
        bench.top.slot_boundary = 1;
        bench.tick();
        bench.top.slot_boundary = 0;
        bench.idle(3);
      }
      if (!bench.wait_idle(400000)) fail("tracker did not finish the aged block");
      const size_t words = bench.writeback.size() - words_before;
      const uint32_t stale = bench.read(COUNTERS + STALE) - stale_before;
      if (passed >= 254 && (words != 0 || stale != 1)) fail("write-back sent after the age limit", words, stale);
      if (passed < 254 && (words != 16 || stale != 0)) fail("write-back dropped below the age limit", words, stale);
      std::printf("solve %d boundaries after its slot: %zu write-back words, %u stale\n", passed, words, stale);
    }
  }

  // Observation lock lost while the window arrives: the capture is given up
  // and counted, and nothing is merged.
  {
    const uint32_t aborted_before = bench.read(COUNTERS + ABORTED);
    const uint32_t blocks_before = bench.read(COUNTERS + BLOCKS);
    std::vector<Sample> symbol(128);
    for (Sample& sample : symbol) sample = random_sample(random, 9000);
    bench.slot(1, symbol, observe(symbol, true_lag, random), -1, -1, 60);
    if (!bench.wait_idle(400000)) fail("tracker did not re-arm after losing the observation lock");
    const uint32_t aborted = bench.read(COUNTERS + ABORTED) - aborted_before;
    const uint32_t merged = bench.read(COUNTERS + BLOCKS) - blocks_before;
    if (aborted != 1 || merged != 0) fail("capture kept across a lost observation lock", aborted, merged);
    std::printf("observation lock lost during a capture: %u given up, %u merged\n", aborted, merged);
  }

  // A start answered as an overlap while the older window's tail arrives, a
  // window cut by the flag of a window of another number, and a window whose
  // first sample was lost, so that its second carries the flag with the
  // inverted number, are each given up and counted at once, and nothing is
  // merged. A capture that waits out its timeout instead re-arms too late.
  struct Fault {
    const char* name;
    bool ignored;
    int foreign_at;
    bool lose_first;
  };
  for (const Fault& fault : {Fault{"ignored start", true, -1, false}, Fault{"foreign first-sample flag", false, 60, false},
                             Fault{"first sample lost", false, -1, true}}) {
    Stream stream;
    stream.ignored = fault.ignored;
    stream.foreign_at = fault.foreign_at;
    stream.lose_first = fault.lose_first;
    const uint32_t aborted_before = bench.read(COUNTERS + ABORTED);
    const uint32_t blocks_before = bench.read(COUNTERS + BLOCKS);
    std::vector<Sample> symbol(128);
    for (Sample& sample : symbol) sample = random_sample(random, 9000);
    bench.slot(1, symbol, observe(symbol, true_lag, random), -1, -1, -1, stream);
    const std::string kept = std::string("capture kept after: ") + fault.name;
    if (!bench.wait_idle(2000)) fail(("tracker re-armed later than 2,000 core cycles after: " + std::string(fault.name)).c_str());
    bench.wait_idle(400000);
    const uint32_t aborted = bench.read(COUNTERS + ABORTED) - aborted_before;
    const uint32_t merged = bench.read(COUNTERS + BLOCKS) - blocks_before;
    if (aborted != 1 || merged != 0) fail(kept.c_str(), aborted, merged);
    std::printf("%s: %u given up, %u merged\n", fault.name, aborted, merged);
  }

  // DATAPATH RESET AROUND THE LAST HISTORY WRITE
  // A clear or a merge runs, and the write block rises at one core edge near
  // the write of its last entry, followed by the core reset. Edge 0 ends the
  // first core cycle of the tracker cycle that writes entry 151, which is
  // written at edge 1. After the recovery the history must either be complete
  // or have been flagged at the reset and read empty.
  bench.write(SOLVE_INTERVAL, 15);

  auto clear_and_wait = [&](int path, int set) {
    const int index = path * 32 + set;
    bench.history_clear(path, set, generation[path]);
    int wait = 0;
    while (!(bench.drained() && !bench.clear_requested(index) && !bench.dirty(index)) && wait++ < 4000) bench.tick();
    if (wait > 4000) fail("history clear before a case did not finish", index);
  };

  auto cut = [&](int kind, int path, int set, int offset, bool release_first, const History& model) {
    const int index = path * 32 + set;
    const char* name = kind == CLEAR ? "clear" : "merge";
    const char* order = release_first ? "reset released before the block falls" : "block falls before the release";
    int wait = 0;
    while (!bench.issuing(kind, index, HISTORY_ENTRIES - 1) && wait++ < 100000) bench.tick();
    if (wait > 100000) fail("operation never issued its last entry", index, offset);

    for (int edge = 0; edge < 2 * WRITE_DELAY + offset; edge++) {
      if (edge == 2 * WRITE_DELAY && !bench.writing_last(index)) fail("last entry not in the write stage at edge 0", index);
      bench.tick();
    }
    bench.datapath_reset(release_first);
    const bool flagged = Bench::bit(bench.dirty_at_reset, index);
    int flagged_sets = 0;
    for (int s = 0; s < PATHS * SETS; s++) flagged_sets += Bench::bit(bench.dirty_at_reset, s);
    if (!bench.wait_idle(100000) || !bench.wait_drained(10000)) fail("tracker did not recover", index, offset);
    const uint32_t recovered = bench.read(COUNTERS + RECOVERED);
    if (int(recovered) != flagged_sets) fail("recovered counter differs from the flags at the reset", recovered, flagged_sets);

    const History seen = bench.history(path, set);
    const History expected = flagged ? History{} : model;
    int differ = 0, first = -1;
    for (int entry = 0; entry < HISTORY_ENTRIES; entry++) {
      if (seen[entry] == expected[entry]) continue;
      if (differ++ < 4)
        std::printf("  %s of path %d set %d, edge %+d, entry %d: rtl e=%u %c%u %c%u, expected e=%u %c%u %c%u\n", name,
                    path, set, offset, entry, seen[entry].e, seen[entry].sr ? '-' : '+', seen[entry].mr,
                    seen[entry].si ? '-' : '+', seen[entry].mi, expected[entry].e, expected[entry].sr ? '-' : '+',
                    expected[entry].mr, expected[entry].si ? '-' : '+', expected[entry].mi);
      if (first < 0) first = entry;
    }
    if (differ) {
      char text[240];
      std::snprintf(text, sizeof text,
                    "%s of path %d set %d cut by a block from core edge %+d (%s): history_dirty %s at the reset and "
                    "%d entries %s from entry %d",
                    name, path, set, offset, order, flagged ? "set" : "clear", differ,
                    flagged ? "not cleared by the recovery" : "differ from the finished operation", first);
      fail(text, first, differ);
    }
    return std::string(flagged ? "flagged" : "done") + (differ ? "/WRONG" : "");
  };

  // Clear of a planted history of path 0 set 3, with both orders of the
  // block and the release
  {
    History planted{};
    HfpCounters counters;
    for (int entry = 0; entry < HISTORY_ENTRIES; entry++)
      planted[entry] = normalize(1000 + 37 * entry, -500 - 11 * entry, HFP_BIAS + 4, counters);
    for (bool release_first : {false, true}) {
      std::string outcomes;
      for (int offset = -3; offset <= 3; offset++) {
        bench.plant(3, planted);
        if (bench.history_entry(0, 3, 0) != planted[0] || bench.history_entry(0, 3, 151) != planted[151])
          fail("planted history does not read back", offset);
        bench.history_clear(0, 3, generation[0]);
        outcomes += " " + std::to_string(offset) + ":" + cut(CLEAR, 0, 3, offset, release_first, History{});
      }
      std::printf("clear cut at core edges -3 to +3 of its last write, %s:%s\n",
                  release_first ? "release before the block falls" : "block falls first", outcomes.c_str());
    }
  }

  // Merge of one block into the empty history of path 1 set 9
  {
    std::string outcomes;
    for (int offset = -1; offset <= 2; offset++) {
      clear_and_wait(1, 9);
      History model{};
      HfpCounters counters;
      Tracker::merge(model, identity_block(9), config.forgetting, counters);
      outcomes += " " + std::to_string(offset) + ":" + cut(MERGE, 1, 9, offset, false, model);
    }
    std::printf("merge cut at core edges -1 to +2 of its last write:%s\n", outcomes.c_str());
  }

  // CLEAR PENDING BEHIND A MERGE
  // The host clears path 1 set 11 while its merge is in flight and after the
  // scanner has passed the set, so the merge writes its last entry with the
  // clear request still set. The scanner then queues the clear, and a core
  // reset cuts it at entry 100. The recovery must leave the history empty.
  {
    const int path = 1, set = 11, index = path * 32 + set;
    clear_and_wait(path, set);
    identity_block(set);
    int wait = 0;
    while (!bench.issuing(MERGE, index, 0) && wait++ < 100000) bench.tick();
    if (wait > 100000) fail("merge before the pending clear never issued", index);

    // One tracker cycle per pass, starting in a first core cycle. The clear
    // is sent once the scanner will not reach the set before the merge ends.
    bool sent = false;
    for (int cycle = 0; cycle < HISTORY_ENTRIES && !sent; cycle++) {
      auto* root = bench.top.rootp;
      const int ahead = (index - root->tracker__DOT__merge__DOT__scan_set) & 127;
      const int scan = root->tracker__DOT__merge__DOT__scan_read ? 2 * ahead : ahead == 0 ? 255 : 2 * ahead - 1;
      const int left = HISTORY_ENTRIES - 1 + WRITE_DELAY - cycle;
      if (scan > left + 4) {
        bench.history_clear(path, set, generation[path]);
        bench.tick();
        sent = true;
      } else {
        bench.idle(2);
      }
    }
    if (!sent) fail("pending clear case: no cycle to send the clear while the merge ran");

    wait = 0;
    while (!bench.writing_last(index) && wait++ < 1000) bench.tick();
    if (wait > 1000) fail("pending clear case: merge never wrote its last entry");
    if (!bench.clear_requested(index)) fail("pending clear case: clear request taken before the merge ended");
    bench.tick();
    const bool dirty_after_merge = bench.dirty(index);

    wait = 0;
    while (!bench.issuing(CLEAR, index, 100) && wait++ < 4000) bench.tick();
    if (wait > 4000) fail("pending clear case: clear never reached entry 100");
    if (bench.clear_requested(index)) fail("pending clear case: clear request still set while the clear runs");
    bench.datapath_reset(false);
    const bool flagged = Bench::bit(bench.dirty_at_reset, index);
    if (!bench.wait_idle(100000) || !bench.wait_drained(10000)) fail("tracker did not recover after the cut clear");

    int left = 0, first = -1;
    for (int entry = 0; entry < HISTORY_ENTRIES; entry++)
      if (bench.history_entry(path, set, entry) != Hfp()) {
        if (first < 0) first = entry;
        left++;
      }
    if (left) {
      char text[200];
      std::snprintf(text, sizeof text,
                    "clear pending behind a merge of path %d set %d, cut at entry 100: history_dirty %s at the reset "
                    "and %d entries not cleared from entry %d",
                    path, set, flagged ? "set" : "clear", left, first);
      fail(text, first, left);
    }
    std::printf("clear pending behind a merge of path %d set %d: history_dirty %s after the merge and %s at the reset, "
                "%d entries left after the recovery\n",
                path, set, dirty_after_merge ? "set" : "clear", flagged ? "set" : "clear", left);
  }

  std::printf("%s after %llu core cycles, %d failures\n", failures ? "FAIL" : "PASS",
              (unsigned long long)bench.cycle, failures);
  return failures ? 1 : 0;
}
