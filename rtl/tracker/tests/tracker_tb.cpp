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

  // One observed slot on path 1 under identity blends, nearest to one set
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
    bench.slot(1, symbol, observe(symbol, true_lag, random));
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

  std::printf("%s after %llu core cycles, %d failures\n", failures ? "FAIL" : "PASS",
              (unsigned long long)bench.cycle, failures);
  return failures ? 1 : 0;
}
