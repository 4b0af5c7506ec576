#include <algorithm>
#include <climits>
#include <cstdio>
#include <set>
#include <string>
#include <vector>

#include "cases/bench.hpp"
#include "sim/registers.hpp"

namespace tb {
namespace {

constexpr int QUARTER = 36;            // core cycles
constexpr int POLL_UNIT = 1024;        // core cycles per step of the poll interval
constexpr int INTERVAL = 2;
constexpr uint8_t ADDRESS = 0x48;
constexpr int BASE = 0x1800;
constexpr int SCALE = 24;
constexpr int HOLDING_CODE = 0x1B40;   // code bits 15 and 7 are zeros, so a cut there leaves the line held
constexpr size_t NOT_SEEN = SIZE_MAX;

std::string text(const char* pattern, long long a = 0, long long b = 0, long long c = 0, long long d = 0) {
  char buffer[240];
  std::snprintf(buffer, sizeof buffer, pattern, a, b, c, d);
  return buffer;
}

int axis_of(int code) {
  long long product = (long long)(int16_t(code) - BASE) * SCALE;
  long long scaled = product >= 0 ? product / 256 : -((-product + 255) / 256);
  return int(std::clamp(scaled, 0LL, 96LL));
}

// QUARTER WAVES
// The master's own pulls, one entry for every quarter it holds them

struct Quarter {
  bool clock_low;
  bool data_low;
  const char* step;
  int index;     // bit or pulse, -1 for none
  int quarter;
  int wait = 0;  // core cycles between the quarter before and this one
};
using Wave = std::vector<Quarter>;

std::string label(const Quarter& quarter) {
  if (quarter.index >= 0)
    return std::string(quarter.step) + text(" %lld quarter %lld", quarter.index, quarter.quarter);
  return std::string(quarter.step) + text(" quarter %lld", quarter.quarter);
}

std::string levels(bool clock_low, bool data_low) {
  return std::string("clock ") + (clock_low ? "low" : "released") + ", data " + (data_low ? "low" : "released");
}

Wave read_wave() {
  Wave wave;
  bool data_low = false;
  auto add = [&](const char* step, int index, int quarter, bool clock_low) {
    wave.push_back({clock_low, data_low, step, index, quarter});
  };
  add("start", -1, 0, false);
  data_low = true;
  add("start", -1, 1, false);
  add("start", -1, 2, true);
  for (int bit = 0; bit < 27; bit++) {
    bool released = bit < 8 ? ((ADDRESS << 1 | 1) >> (7 - bit) & 1) : bit != 17;
    add("bit", bit, 0, true);
    data_low = !released;
    add("bit", bit, 1, true);
    add("bit", bit, 2, false);
    add("bit", bit, 3, false);
  }
  add("stop", -1, 0, true);
  data_low = true;
  add("stop", -1, 1, true);
  add("stop", -1, 2, false);
  data_low = false;
  add("stop", -1, 3, false);
  return wave;
}

Wave recovery_wave(int pulses) {
  Wave wave = {{false, false, "recovery entry", -1, 0}};
  for (int pulse = 0; pulse < pulses; pulse++)
    for (int quarter = 0; quarter < 4; quarter++)
      wave.push_back({quarter < 2, false, "recovery pulse", pulse, quarter});
  wave.push_back({true, false, "recovery stop", -1, 0});
  wave.push_back({true, true, "recovery stop", -1, 1});
  wave.push_back({false, true, "recovery stop", -1, 2});
  wave.push_back({false, false, "recovery stop", -1, 3});
  return wave;
}

Wave recovery_and_read(int pulses) {
  Wave wave = recovery_wave(pulses);
  Wave read = read_wave();
  read.front().wait = 3;   // the read is owed as a poll
  wave.insert(wave.end(), read.begin(), read.end());
  return wave;
}

bool begins_with_release(const Wave& wave, size_t index) {
  return index > 0 && !wave[index].clock_low && wave[index - 1].clock_low;
}

// The quarters up to the one in which the core reset acts, then one rule at
// every quarter end until both lines are released. A planted fault tries the
// clock rule before the data rule.
Wave wind_down(const Wave& wave, size_t at, bool clock_first = false) {
  Wave result(wave.begin(), wave.begin() + long(at) + 1);
  Quarter level = wave[at];
  int low = 0;
  for (size_t index = at + 1; index-- > 0 && wave[index].clock_low;)
    low++;
  level.step = "wind-down";
  level.index = -1;
  level.quarter = 0;
  while (level.clock_low || level.data_low) {
    if (clock_first && level.clock_low && low >= 2)
      level.clock_low = false;
    else if (level.clock_low && level.data_low)
      level.data_low = false;
    else if (level.clock_low && low >= 2)
      level.clock_low = false;
    else if (!level.clock_low && level.data_low)
      level.clock_low = true;
    low = level.clock_low ? low + 1 : 0;
    level.quarter++;
    result.push_back(level);
  }
  return result;
}

// Core cycles that begin and end one quarter, counted on from the end of
// the first at 36 cycles, and 2 more for a quarter that begins with a release
std::pair<uint64_t, uint64_t> span_of(const Wave& wave, size_t target, uint64_t first_end) {
  uint64_t end = first_end;
  uint64_t begin = first_end - QUARTER;
  for (size_t index = 1; index <= target; index++) {
    begin = end + wave[index].wait;
    end = begin + QUARTER + (begins_with_release(wave, index) ? 2 : 0);
  }
  return {begin, end};
}

uint64_t middle_of(const Wave& wave, size_t target, uint64_t first_end) {
  std::pair<uint64_t, uint64_t> span = span_of(wave, target, first_end);
  return (span.first + span.second) / 2;
}

// A change of the master's levels at the end of one quarter, with the
// quarters since the change before
struct Step {
  size_t quarter;
  bool clock_low;
  bool data_low;
  int quarters;
  int releases;
  int waits;
};

std::vector<Step> steps_of(const Wave& wave) {
  std::vector<Step> steps;
  int quarters = 0;
  int releases = 0;
  int waits = 0;
  for (size_t index = 0; index < wave.size(); index++) {
    quarters++;
    releases += begins_with_release(wave, index);
    waits += wave[index].wait;
    if (index + 1 < wave.size() &&
        (wave[index + 1].clock_low != wave[index].clock_low || wave[index + 1].data_low != wave[index].data_low)) {
      steps.push_back({index, wave[index + 1].clock_low, wave[index + 1].data_low, quarters, releases, waits});
      quarters = 0;
      releases = 0;
      waits = 0;
    }
  }
  return steps;
}

// PIN RECORD

struct Change {
  uint64_t cycle;    // core edge that made it
  Time time;
  bool clock_low;
  bool data_low;
  bool data_line;    // data line just before it
};

struct Edge {
  uint64_t cycle;
  Time time;
};

struct SensorPins {
  std::vector<Change> changes;
  std::vector<Edge> resets;
  std::vector<Edge> releases;
  bool clock_low = false;
  bool data_low = false;
  bool in_reset = false;

  void sample(const Board& board) {
    const Outputs& outputs = board.outputs;
    if (outputs.sensor_scl_low != clock_low || outputs.sensor_sda_low != data_low) {
      clock_low = outputs.sensor_scl_low;
      data_low = outputs.sensor_sda_low;
      changes.push_back({board.core_cycle, board.now(), clock_low, data_low, board.sensor.sda()});
    }
    bool reset = !outputs.core_reset_n;
    if (reset && !in_reset)
      resets.push_back({board.core_cycle, board.now()});
    if (!reset && in_reset)
      releases.push_back({board.core_cycle, board.now()});
    in_reset = reset;
  }
};

// Empty when the changes from `first` on follow the wave, otherwise the
// first difference. Every interval must hold its quarters in full, plus a
// few synchronizer cycles for each quarter that begins with a clock release.
std::string compare(const Wave& wave, const std::vector<Change>& seen, size_t first, bool timed = true) {
  std::vector<Step> steps = steps_of(wave);
  size_t count = seen.size() - first;
  for (size_t n = 0; n < std::max(steps.size(), count); n++) {
    if (n >= count)
      return text("change %lld missing, ", (long long)n) + levels(steps[n].clock_low, steps[n].data_low) +
             " at the end of " + label(wave[steps[n].quarter]);
    const Change& change = seen[first + n];
    if (n >= steps.size())
      return text("extra change %lld at cycle %lld to ", (long long)n, (long long)change.cycle) +
             levels(change.clock_low, change.data_low);
    const Step& step = steps[n];
    if (change.clock_low != step.clock_low || change.data_low != step.data_low)
      return text("change %lld at cycle %lld went to ", (long long)n, (long long)change.cycle) +
             levels(change.clock_low, change.data_low) + ", expected " + levels(step.clock_low, step.data_low) +
             " at the end of " + label(wave[step.quarter]);
    if (n == 0 || !timed)
      continue;
    long long interval = (long long)(change.cycle - seen[first + n - 1].cycle);
    long long shortest = (long long)QUARTER * step.quarters + step.waits;
    long long longest = shortest + 4LL * step.releases + 2;
    if (interval < shortest || interval > longest)
      return text("change %lld at the end of ", (long long)n) + label(wave[step.quarter]) +
             text(" came %lld cycles after the one before, expected %lld to %lld", interval, shortest, longest);
  }
  return "";
}

// SESSION
// The subsystem with only the sensor bus polling. The temperature axis has
// a base and scale of its own, so a stale or unmapped code shows.

class SensorSession {
 public:
  SensorSession(const Options& options, const std::string& test) : bench(options, test), board(*bench.board) {
    board.observation_ok = false;
    board.sensor_follows_amplifier = false;
    board.sensor.set_code(int16_t(HOLDING_CODE));
    auto previous = board.on_step;
    board.on_step = [this, previous]() {
      previous();
      pins.sample(board);
    };
  }

  void configure(Checker& check) {
    check.expect(bench.wait_ready(400 * MICROSECOND), "host reaches the core after reset");
    bench.write(registers::SENSOR_BASE, BASE);
    bench.write(registers::SENSOR_SCALE, SCALE);
    bench.write(registers::SENSOR_INTERVAL, INTERVAL);
    bench.write(registers::SENSOR_CONTROL, uint32_t(ADDRESS) << 8 | 1);
  }

  bool wait_changes(size_t count, Time timeout) {
    return board.run_until([&]() { return pins.changes.size() >= count; }, timeout);
  }

  Time period() const { return board.core.period(); }
  Time poll_time() const { return Time(INTERVAL * POLL_UNIT + 8 * QUARTER) * period(); }

  // First change of the next poll, NOT_SEEN if none came in time
  size_t await_poll(Checker& check, const std::string& what) {
    size_t first = pins.changes.size();
    if (!wait_changes(first + 1, poll_time())) {
      check.fail(what + ": no poll came");
      return NOT_SEEN;
    }
    return first;
  }

  // A whole poll checked against its wave. A poll that finds the data line
  // low recovers first, and reads only if the line is free after it.
  void check_poll(Checker& check, size_t first, const std::string& what, bool stays_low = false, bool timed = true) {
    const Change& opening = pins.changes[first];
    bool recovery = opening.clock_low;
    check.expect(recovery == !opening.data_line, what + ": the poll " + (recovery ? "recovers" : "reads") +
                                                     " while the data line is " + (opening.data_line ? "high" : "low"));
    Wave wave = !recovery ? read_wave() : stays_low ? recovery_wave(pulses) : recovery_and_read(pulses);
    wait_changes(first + steps_of(wave).size(), Time(wave.size() * 2 * QUARTER) * period() + 100 * MICROSECOND);
    board.core_cycles(2 * QUARTER);
    std::string difference = compare(wave, pins.changes, first, timed);
    check.expect(difference.empty(), what + ": " + difference);
    last_recovered = recovery;
  }

  size_t complete_poll(Checker& check, const std::string& what) {
    size_t first = await_poll(check, what);
    if (first != NOT_SEEN)
      check_poll(check, first, what);
    return first;
  }

  struct Status {
    uint32_t nacks;
    uint32_t last;          // reads completed and last code
    uint32_t temperature;
    uint32_t recoveries;
    uint32_t timeouts;      // with the stale bit
  };

  Status read_status() {
    return {bench.read(registers::SENSOR_NACKS).data, bench.read(registers::SENSOR_LAST_CODE).data,
            bench.read(registers::SENSOR_TEMPERATURE).data, bench.read(registers::SENSOR_RECOVERIES).data,
            bench.read(registers::SENSOR_TIMEOUTS).data};
  }

  static Status after_reads(int code, uint32_t reads, uint32_t recoveries, uint32_t timeouts = 0) {
    return {0, reads << 16 | (uint32_t(code) & 0xFFFF), registers::SENSOR_CODE_VALID | uint32_t(axis_of(code)),
            recoveries, timeouts};
  }

  void check_status(Checker& check, const std::string& what, const Status& expected) {
    Status status = read_status();
    check.expect(status.nacks == expected.nacks,
                 what + text(": NACK count 0x%llx, expected 0x%llx", status.nacks, expected.nacks));
    check.expect(status.last == expected.last,
                 what + text(": reads and last code 0x%08llx, expected 0x%08llx", status.last, expected.last));
    check.expect(status.temperature == expected.temperature,
                 what + text(": temperature register 0x%03llx, expected 0x%03llx", status.temperature,
                             expected.temperature));
    check.expect(status.recoveries == expected.recoveries,
                 what + text(": recovery counts 0x%08llx, expected 0x%08llx", status.recoveries, expected.recoveries));
    check.expect(status.timeouts == expected.timeouts,
                 what + text(": timeouts and stale bit 0x%05llx, expected 0x%05llx", status.timeouts, expected.timeouts));
  }

  Bench bench;
  Board& board;
  SensorPins pins;
  bool last_recovered = false;
  int pulses = bench.options.inject == "recovery-pulses" ? 8 : 9;
};

// CORE RESET IN A PHASE OF THE POLL
// The reset is aimed at the middle of one quarter of the coming poll, from
// the poll's predicted first change or, once it has been seen, from the
// change itself. What it hit is worked out afterwards from the cycle of the
// fourth core edge after the reset, at which the engine first winds down.

enum ResetBy { COMMAND, LOCK_LOSS, HOST_RESET };

struct Cut {
  std::string phase;    // empty if the lines matched no wind-down
  size_t first = NOT_SEEN;   // first change of the cut poll
  Edge reset{};
  Edge release{};
  uint64_t settled = 0;   // cycle of the wind-down's last change
  bool stopped = false;   // that change released the data under a released clock
  long long from_end = 0;   // first winding edge less the end of the aimed quarter
  Time lasted = 0;          // core reset to the wind-down's last change
};

constexpr int MIDDLE = INT32_MIN;

// With an edge other than MIDDLE the fourth edge after the reset is aimed at
// that many cycles after the end of the quarter
Cut cut_poll(SensorSession& session, Checker& check, const Wave& wave, size_t target, uint64_t predicted,
             uint64_t& latency, ResetBy reset_by, int edge = MIDDLE) {
  Board& board = session.board;
  SensorPins& pins = session.pins;
  size_t first = pins.changes.size();

  // AIM
  uint64_t first_end = predicted;
  if (target > 0 && session.wait_changes(first + 1, session.poll_time()))
    first_end = pins.changes[first].cycle;
  long long aimed = edge == MIDDLE ? (long long)middle_of(wave, target, first_end)
                                   : (long long)span_of(wave, target, first_end).second + edge;
  long long issue = aimed - 4 - (long long)latency;
  while ((long long)board.core_cycle < issue)
    board.step();

  // RESET
  size_t resets = pins.resets.size();
  size_t releases = pins.releases.size();
  uint64_t issued = board.core_cycle;
  int tag = -1;
  if (reset_by == COMMAND)
    tag = session.bench.host->issue(framing::command(framing::CORE_RESET), board.now());
  else if (reset_by == HOST_RESET)
    tag = session.bench.host->issue(framing::command(framing::HOST_RESET), board.now());
  else
    board.core.force_relock(board.now(), -1, 3 * MICROSECOND);
  Cut cut;
  if (!board.run_until([&]() { return pins.resets.size() > resets; }, 20 * MICROSECOND)) {
    check.fail("the core reset did not come");
    return cut;
  }
  cut.reset = pins.resets.back();
  latency = cut.reset.cycle - issued;
  if (session.bench.options.verbose)
    std::printf("predicted %llu, first change %lld, issued %llu, reset %llu, latency %llu\n",
                (unsigned long long)predicted, pins.changes.size() > first ? (long long)pins.changes[first].cycle : -1LL,
                (unsigned long long)issued, (unsigned long long)cut.reset.cycle, (unsigned long long)latency);
  board.run_until([&]() { return pins.releases.size() > releases && (tag < 0 || session.bench.host->done(tag)); },
                  400 * MICROSECOND);
  board.core_cycles(6 * QUARTER);
  if (pins.releases.size() == releases) {
    check.fail("the core reset was not released");
    return cut;
  }
  cut.release = pins.releases.back();

  // WHAT IT HIT
  // Quarter ends are taken from the changes seen before the reset acted and
  // counted on from them otherwise. A quarter that begins with a clock
  // release adds two cycles of doubt, because the specification gives its
  // synchronizer cycles only as a lower bound.
  uint64_t act = cut.reset.cycle + 4;
  std::vector<Step> steps = steps_of(wave);
  std::vector<uint64_t> quarter_end(wave.size());
  std::vector<int> doubt(wave.size());
  size_t matched = 0;
  for (size_t index = 0; index < wave.size(); index++) {
    bool seen = matched < steps.size() && steps[matched].quarter == index && first + matched < pins.changes.size() &&
                pins.changes[first + matched].cycle < act &&
                pins.changes[first + matched].clock_low == steps[matched].clock_low &&
                pins.changes[first + matched].data_low == steps[matched].data_low;
    if (seen) {
      quarter_end[index] = pins.changes[first + matched].cycle;
      doubt[index] = 0;
    } else if (index == 0) {
      quarter_end[index] = predicted;
      doubt[index] = 8;
    } else {
      quarter_end[index] = quarter_end[index - 1] + wave[index].wait + QUARTER + (begins_with_release(wave, index) ? 2 : 0);
      doubt[index] = doubt[index - 1] + (begins_with_release(wave, index) ? 2 : 0);
    }
    if (matched < steps.size() && steps[matched].quarter == index)
      matched++;
  }

  std::string first_difference;
  for (size_t index = 0; index < wave.size() && cut.phase.empty(); index++) {
    uint64_t begin = index == 0 ? quarter_end[0] - QUARTER : quarter_end[index - 1];
    int begin_doubt = index == 0 ? doubt[0] : doubt[index - 1];
    if (!((long long)begin - begin_doubt < (long long)act && act <= quarter_end[index] + uint64_t(doubt[index])))
      continue;
    std::string difference =
        compare(wind_down(wave, index, session.bench.options.inject == "wind-down-order"), pins.changes, first);
    if (difference.empty())
      cut.phase = label(wave[index]);
    else if (first_difference.empty())
      first_difference = "core reset in " + label(wave[index]) + ": " + difference;
  }
  if (cut.phase.empty() && act + 2 * QUARTER < quarter_end[0] && pins.changes.size() == first)
    cut.phase = "idle";
  check.expect(!cut.phase.empty(), first_difference.empty()
                                       ? text("core reset at cycle %lld matched no quarter of the poll", (long long)act)
                                       : first_difference);
  cut.from_end = (long long)act - (long long)quarter_end[target];
  if (pins.changes.size() > first) {
    cut.first = first;
    cut.settled = pins.changes.back().cycle;
    cut.stopped = pins.changes.size() > 1 && !pins.changes.back().clock_low && !pins.changes.back().data_low &&
                  !pins.changes[pins.changes.size() - 2].clock_low;
    if (cut.settled >= act)
      cut.lasted = pins.changes.back().time - cut.reset.time;
  }
  check.expect(cut.lasted <= 2100 * NANOSECOND,
               "core reset in " + cut.phase + text(": wind-down over %lld ns after the reset, the limit is 2,100 ns",
                                                   cut.lasted / NANOSECOND));

  // The wind-down makes no start and no stop
  Time acted = cut.reset.time + 3 * session.period();
  uint64_t marks = board.sensor_timing.count(SensorBusTiming::START, acted) +
                   board.sensor_timing.count(SensorBusTiming::STOP, acted);
  check.expect(marks == 0, text("%lld starts or stops at the pins after the core reset acted", (long long)marks));
  return cut;
}

// Shortest figures at the pins against the master's own times, in quarters.
// A read holds the clock high for two quarters, and only the wind-down may
// hold it for one. A core period is allowed for a relocking core clock.
std::string check_figures(SensorSession& session, Checker& check, const std::string& what, Time from, Time to,
                          int high_quarters) {
  struct Row {
    SensorBusTiming::Figure figure;
    int quarters;
  };
  std::string summary;
  Time quarter = QUARTER * session.period();
  for (const Row& row : {Row{SensorBusTiming::LOW, 2}, Row{SensorBusTiming::HIGH, high_quarters},
                         Row{SensorBusTiming::START_HOLD, 1}, Row{SensorBusTiming::DATA_SETUP, 1},
                         Row{SensorBusTiming::STOP_SETUP, 1}, Row{SensorBusTiming::BUS_FREE, 2}}) {
    std::string name = SensorBusTiming::name(row.figure);
    Time shortest = session.board.sensor_timing.shortest_between(row.figure, from, to);
    if (shortest == NEVER)
      continue;
    summary += text(" %lld", shortest / NANOSECOND).insert(1, name + " ") + " ns";
    check.expect(shortest >= row.quarters * quarter - session.period(),
                 what + ": shortest " + name +
                     text(" %lld ns, below the master's own %lld ns", shortest / NANOSECOND,
                          row.quarters * quarter / NANOSECOND));
  }
  return summary;
}

// The engine is idle three cycles after the release, or when the wind-down
// ends if that is later, and its first poll comes a full interval after that.
// A wind-down after a stop's data release ends with stop quarter 3.
void check_first_poll(SensorSession& session, Checker& check, const Cut& cut, size_t first, const std::string& phase) {
  if (first == NOT_SEEN)
    return;
  long long ended = (long long)cut.settled + (cut.stopped ? QUARTER : 0);
  long long idle = std::max((long long)cut.release.cycle + 3, ended);
  long long at = (long long)session.pins.changes[first].cycle - idle;
  long long earliest = INTERVAL * POLL_UNIT + QUARTER - 3;
  long long latest = INTERVAL * POLL_UNIT + QUARTER + 8;
  check.expect(at >= earliest && at <= latest,
               "after a reset in " + phase +
                   text(": first change of the next poll %lld cycles after the engine is idle, expected %lld to %lld",
                        at, earliest, latest));
}

struct Target {
  bool recovery;    // in the recovery that comes before the read
  size_t quarter;   // index into the poll's wave
  int edge = MIDDLE;
};

// Name of a placement, with the edge for one aimed at a quarter end
std::string placement(const Wave& wave, const Target& target) {
  std::string name = label(wave[target.quarter]);
  if (target.edge == MIDDLE)
    return name;
  return name + (target.edge == 0 ? " with its end on the fourth edge" : " with its end on the third edge");
}

size_t read_quarter(int bit, int quarter) { return size_t(3 + 4 * bit + quarter); }
size_t stop_quarter(int quarter) { return size_t(111 + quarter); }

void reset_phases(Checker& check, const Options& options, const char* test, const std::vector<Target>& targets,
                  ResetBy reset_by = COMMAND) {
  SensorSession session(options, test);
  Board& board = session.board;
  session.configure(check);

  // Two uncut polls give the spacing of polls
  size_t first = session.complete_poll(check, "first poll");
  if (first == NOT_SEEN)
    return;
  uint64_t last = session.pins.changes.back().cycle;
  size_t second = session.complete_poll(check, "second poll");
  if (second == NOT_SEEN)
    return;
  uint64_t spacing = session.pins.changes[second].cycle - last;
  last = session.pins.changes.back().cycle;
  check_figures(session, check, "uncut polls", session.pins.changes[first].time, board.now(), 2);

  // A reset while idle measures the latency of the reset
  uint64_t latency = 0;
  uint64_t after_release = INTERVAL * POLL_UNIT + QUARTER + 4;
  int code = 0x1900;
  Cut cut = cut_poll(session, check, read_wave(), 0, last + spacing / 2 + QUARTER / 2, latency, COMMAND);
  std::set<std::string> hit;
  int recoveries = 0;
  Time longest = 0;
  auto follow = [&](const Cut& made) {
    code += 0x61;
    board.sensor.set_code(int16_t(code));
    size_t next = session.complete_poll(check, "poll after a reset in " + made.phase);
    check_first_poll(session, check, made, next, made.phase);
    if (next != NOT_SEEN) {
      after_release = session.pins.changes[next].cycle - made.release.cycle;
      last = session.pins.changes.back().cycle;
    }
    session.check_status(check, "after a reset in " + made.phase,
                         SensorSession::after_reads(code, 1, session.last_recovered ? 1 : 0));
    recoveries += session.last_recovered;
    board.sensor.set_code(int16_t(HOLDING_CODE));
  };
  follow(cut);

  for (const Target& target : targets) {
    Wave wave = target.recovery ? recovery_and_read(session.pulses) : read_wave();
    std::string wanted = placement(wave, target);
    int attempts = target.edge == MIDDLE ? 3 : 6;
    for (int attempt = 0; attempt < attempts && !hit.count(wanted); attempt++) {
      if (target.recovery) {
        Cut hold = cut_poll(session, check, read_wave(), read_quarter(9, 1), last + spacing, latency, reset_by);
        hit.insert(hold.phase);
        if (!board.sensor.driving_low()) {
          check.fail("the sensor does not hold the data line after a reset in " + hold.phase);
          session.bench.finish(check);
          return;
        }
        cut = cut_poll(session, check, wave, target.quarter, hold.release.cycle + after_release, latency, reset_by);
        check_first_poll(session, check, hold, cut.first, hold.phase);
      } else {
        cut = cut_poll(session, check, wave, target.quarter, last + spacing, latency, reset_by, target.edge);
      }
      if (cut.phase.empty()) {
        session.bench.finish(check);
        return;
      }
      hit.insert(cut.phase);
      if (target.edge != MIDDLE && cut.from_end == target.edge)
        hit.insert(wanted);
      longest = std::max(longest, cut.lasted);
      if (options.verbose)
        std::printf("aimed at %s, hit %s\n", wanted.c_str(), cut.phase.c_str());
      follow(cut);
    }
    check.expect(hit.count(wanted) == 1, "a core reset was placed in " + wanted);
  }
  check.note(text("%lld phases hit, %lld polls after a reset began with a recovery, longest wind-down %lld ns",
                  (long long)hit.size(), recoveries, longest / NANOSECOND));
  bool any_recovery = std::any_of(targets.begin(), targets.end(), [](const Target& target) {
    return target.recovery || target.quarter == read_quarter(8, 1) || target.quarter == read_quarter(9, 1);
  });
  if (any_recovery)
    check.expect(recoveries > 0, "a cut read left the sensor holding the data line, and the next poll recovered");
  check.note("shortest at the pins:" + check_figures(session, check, "whole run", 0, board.now(), 1));
  session.bench.finish(check);
}

std::vector<Target> quarters_of(std::initializer_list<size_t> firsts) {
  std::vector<Target> targets;
  for (size_t first : firsts)
    for (size_t quarter = 0; quarter < 4; quarter++)
      targets.push_back({false, first + quarter});
  return targets;
}

// Start, an address bit with the data released (bit 0) and one with it low
// (bit 1), and the sensor's acknowledge. The end of bit 1's first quarter is
// also met by the third and the fourth edge after the reset, and the engine
// takes one reset on the first edge of bit 1's high half, which makes the
// longest wind-down.
Register address_test("sensor-reset-address", [](Checker& check, const Options& options) {
  std::vector<Target> targets = {{false, 1}, {false, 2}, {false, read_quarter(1, 0), 0}, {false, read_quarter(1, 0), 1},
                                 {false, read_quarter(1, 1), 1}};
  std::vector<Target> bits = quarters_of({read_quarter(0, 0), read_quarter(1, 0), read_quarter(8, 0)});
  targets.insert(targets.end(), bits.begin(), bits.end());
  targets.push_back({false, 0});
  reset_phases(check, options, "sensor-reset-address", targets);
});

// A zero (bit 9) and a one (bit 12) from the sensor, the master's
// acknowledge and NACK, and the stop, with the end of the acknowledge's
// first quarter on the third and the fourth edge
Register data_test("sensor-reset-data", [](Checker& check, const Options& options) {
  std::vector<Target> targets = quarters_of({read_quarter(9, 0), read_quarter(17, 0), stop_quarter(0)});
  targets.push_back({false, read_quarter(12, 2)});
  targets.push_back({false, read_quarter(26, 2)});
  targets.push_back({false, read_quarter(17, 0), 0});
  targets.push_back({false, read_quarter(17, 0), 1});
  reset_phases(check, options, "sensor-reset-data", targets);
});

// The recovery's entry, pulses, stop, and the bus free time before its read
Register recovery_test("sensor-reset-recovery", [](Checker& check, const Options& options) {
  std::vector<Target> targets = {{true, 0}, {true, 2}, {true, 19}, {true, 36}};
  for (size_t quarter = 37; quarter <= 41; quarter++)
    targets.push_back({true, quarter});
  reset_phases(check, options, "sensor-reset-recovery", targets);
});

// The core PLL drops lock, which holds the core reset far longer than the
// wind-down takes
Register lock_loss_test("sensor-reset-lock-loss", [](Checker& check, const Options& options) {
  reset_phases(check, options, "sensor-reset-lock-loss",
               {{false, read_quarter(9, 1)}, {false, read_quarter(17, 2)}, {false, stop_quarter(2)}}, LOCK_LOSS);
});

// First event of one kind at or after a time, NEVER if none
Time first_event(const SensorBusTiming& timing, SensorBusTiming::Kind kind, Time from) {
  for (const SensorBusTiming::Event& event : timing.events)
    if (event.kind == kind && event.time >= from)
      return event.time;
  return NEVER;
}

// Changes of one read from `first`, leaving out those of the read after it
std::string compare_read(const SensorPins& pins, size_t first) {
  Wave wave = read_wave();
  size_t count = std::min(pins.changes.size(), first + steps_of(wave).size());
  std::vector<Change> read(pins.changes.begin() + long(first), pins.changes.begin() + long(count));
  return compare(wave, read, 0);
}

// CORE RESET IN THE BUS FREE TIME
// At a poll interval of 0 every read follows the stop of the one before
// after the bus free time alone. The core reset is aimed at every second
// cycle of stop quarter 3 from the 3rd to the 29th, where both lines are
// released. Each must land in that quarter, leave its read whole and keep
// the bus free for tBUF before the next start, and every read after a reset
// must run whole.
Register stop_test("sensor-reset-in-stop", [](Checker& check, const Options& options) {
  SensorSession session(options, "sensor-reset-in-stop");
  Bench& bench = session.bench;
  Board& board = session.board;
  SensorPins& pins = session.pins;
  check.expect(bench.wait_ready(400 * MICROSECOND), "host reaches the core after reset");
  bench.write(registers::SENSOR_BASE, BASE);
  bench.write(registers::SENSOR_SCALE, SCALE);
  bench.write(registers::SENSOR_INTERVAL, 0);

  // LATENCY
  // The command's latency is the shortest seen, first on the idle engine,
  // because a stall of the FIFO only adds to it
  uint64_t issued = 0;
  size_t resets = 0;
  uint64_t latency = UINT64_MAX;
  for (int calibration = 0; calibration < 3; calibration++) {
    issued = board.core_cycle;
    resets = pins.resets.size();
    bench.frame(framing::command(framing::CORE_RESET));
    if (!board.run_until([&]() { return pins.resets.size() > resets && !pins.in_reset; }, 20 * MICROSECOND)) {
      check.fail("the core reset did not come and go with the engine idle");
      return bench.finish(check);
    }
    latency = std::min(latency, pins.resets[resets].cycle - issued);
    board.run_for(Time(calibration + 1) * HOST_PERIOD / 3);
  }
  bench.write(registers::SENSOR_CONTROL, uint32_t(ADDRESS) << 8 | 1);

  // Each read is checked once the next one has begun
  Wave wave = read_wave();
  size_t changes = steps_of(wave).size();
  Time read_time = Time(wave.size() * 2 * QUARTER) * session.period();
  auto read_whole = [&](size_t first, const std::string& what) {
    bool followed = session.wait_changes(first + changes + 1, read_time);
    board.core_cycles(4);
    std::string difference = compare_read(pins, first);
    check.expect(difference.empty(), what + ": " + difference);
    check.expect(followed, what + ": no read followed");
    return followed && difference.empty();
  };

  // UNCUT READ
  size_t first = pins.changes.size();
  if (!session.wait_changes(first + 1, session.poll_time()) || !read_whole(first, "first poll"))
    return bench.finish(check);
  uint64_t stop_gap = pins.changes[first + changes - 1].cycle - pins.changes[first + changes - 2].cycle;
  check.note(text("uncut reads at interval 0: tBUF %lld ns",
                  board.sensor_timing.shortest_between(SensorBusTiming::BUS_FREE, 0, board.now()) / NANOSECOND));

  // RESETS IN STOP QUARTER 3
  int landed = 0;
  int rounds = 0;
  long long earliest = QUARTER;
  long long latest = 0;
  Time shortest = NEVER;
  for (int target = 3; target < QUARTER - 6; target += 2) {
    rounds++;
    first += changes;
    std::string what = text("reset aimed %lld cycles into stop quarter 3", target);
    if (!session.wait_changes(first + changes - 1, read_time)) {
      check.fail(what + ": the stop's clock release never came");
      break;
    }
    uint64_t aim = uint64_t(target + (options.inject == "mis-aimed-reset" ? QUARTER : 0));
    uint64_t issue = pins.changes[first + changes - 2].cycle + stop_gap + aim - 4 - latency;
    while (board.core_cycle < issue)
      board.step();
    resets = pins.resets.size();
    size_t releases = pins.releases.size();
    issued = board.core_cycle;
    Time sent = board.now();
    int tag = bench.host->issue(framing::command(framing::CORE_RESET), sent);
    board.run_until([&]() { return pins.releases.size() > releases && bench.host->done(tag); }, 50 * MICROSECOND);
    if (pins.resets.size() == resets || pins.releases.size() == releases) {
      check.fail(what + ": the core reset did not come and go");
      break;
    }
    latency = std::min(latency, pins.resets[resets].cycle - issued);
    bool whole = read_whole(first, what);

    // The fourth core edge after the reset is the first that the engine acts on
    const Change& release = pins.changes[first + changes - 1];
    long long into = (long long)(pins.resets[resets].cycle + 4) - (long long)release.cycle;
    bool inside = whole && into > 0 && into <= QUARTER;
    landed += inside;
    earliest = std::min(earliest, into);
    latest = std::max(latest, into);
    Time stop = first_event(board.sensor_timing, SensorBusTiming::STOP, release.time);
    Time start = first_event(board.sensor_timing, SensorBusTiming::START, stop);
    Time free = start == NEVER || stop == NEVER ? 0 : start - stop;
    shortest = std::min(shortest, free);
    if (options.verbose)
      std::printf("%s: command %lld ns from the data release, acted %lld cycles in, bus free %lld ns\n", what.c_str(),
                  (long long)((sent - release.time) / NANOSECOND), into, (long long)(free / NANOSECOND));
    check.expect(inside, what + text(": the engine took it %lld cycles after the stop's data release", into));
    check.expect(free >= SensorBusTiming::minimum(SensorBusTiming::BUS_FREE),
                 text("core reset %lld cycles into stop quarter 3, the command %lld ns from the data release: "
                      "bus free %lld ns before the next start, fast mode needs 1,300 ns",
                      into, (long long)((sent - release.time) / NANOSECOND), (long long)(free / NANOSECOND)));
    if (!whole)
      break;
  }
  read_whole(first + changes, "read after the last reset");
  check.note(text("%lld resets taken in stop quarter 3, from cycle %lld to %lld, shortest bus free %lld ns", landed,
                  earliest, latest, shortest / NANOSECOND));
  check.expect(landed == rounds, text("%lld of %lld resets taken in stop quarter 3", landed, rounds));
  bench.finish(check);
});

// SETTINGS AFTER A CONFIGURATION OR BOARD RESET
// Defaults in the settings, a clear status and no poll until the host
// enables polling again, with the sensor still holding the line
void check_cleared(SensorSession& session, Checker& check, const std::string& what) {
  Bench& bench = session.bench;
  HostPort::Access control = bench.read(registers::SENSOR_CONTROL);
  HostPort::Access interval = bench.read(registers::SENSOR_INTERVAL);
  HostPort::Access base = bench.read(registers::SENSOR_BASE);
  HostPort::Access scale = bench.read(registers::SENSOR_SCALE);
  check.expect(control.ok() && control.data == 0x4800u, what + text(": control reads 0x%llx, expected 0x4800", control.data));
  check.expect(interval.ok() && interval.data == 5250, what + text(": interval reads %lld, expected 5250", interval.data));
  check.expect(base.ok() && base.data == 0, what + text(": base reads 0x%llx, expected 0", base.data));
  check.expect(scale.ok() && scale.data == 256, what + text(": scale reads %lld, expected 256", scale.data));
  SensorSession::Status status = session.read_status();
  check.expect(status.nacks == 0 && status.last == 0 && status.temperature == 0 && status.recoveries == 0 &&
                   status.timeouts == 0,
               what + text(": status 0x%llx 0x%llx 0x%llx 0x%llx", status.nacks, status.last, status.temperature,
                           status.recoveries) +
                   text(" 0x%llx, expected all clear", status.timeouts));

  size_t changes = session.pins.changes.size();
  session.board.run_for(3 * session.poll_time());
  check.expect(session.pins.changes.size() == changes, what + ": no poll while polling is disabled");
  check.expect(session.board.sensor.driving_low(), what + ": the sensor still holds the data line");
}

// The poll after polling is enabled again recovers and then reads
void recover_after_enable(SensorSession& session, Checker& check, const std::string& what) {
  int code = 0x1D07;
  session.board.sensor.set_code(int16_t(code));
  session.configure(check);
  session.complete_poll(check, what);
  check.expect(session.last_recovered, what + ": the first poll recovers");
  session.check_status(check, what, SensorSession::after_reads(code, 1, 1));
}

// CONFIGURATION RESET IN MID-READ
// The host reset command brings the core reset with it, so the lines wind
// down in the same way, and the settings return to their defaults.
Register configuration_test("sensor-configuration-reset", [](Checker& check, const Options& options) {
  SensorSession session(options, "sensor-configuration-reset");
  session.configure(check);
  session.complete_poll(check, "first poll");
  uint64_t latency = 0;
  Cut cut = cut_poll(session, check, read_wave(), read_quarter(9, 1), 0, latency, HOST_RESET);
  check.note("configuration reset in " + cut.phase);
  check.expect(session.bench.wait_ready(400 * MICROSECOND), "host reaches the core after the configuration reset");
  check_cleared(session, check, "after the configuration reset");
  recover_after_enable(session, check, "poll after the configuration reset");
  session.bench.finish(check);
});

// BOARD RESET IN MID-READ
// The board reset alone may cut a phase. It must release both lines as soon
// as the core's write block has been taken, within 180 ns, and the timing
// monitor forgives the cut phase.
Register board_test("sensor-board-reset", [](Checker& check, const Options& options) {
  SensorSession session(options, "sensor-board-reset");
  Board& board = session.board;
  session.configure(check);
  session.complete_poll(check, "first poll");
  size_t first = session.await_poll(check, "poll to cut");
  if (first != NOT_SEEN) {
    uint64_t middle = middle_of(read_wave(), read_quarter(9, 1), session.pins.changes[first].cycle);
    board.run_until([&]() { return board.core_cycle >= middle; }, 200 * MICROSECOND);
    check.expect(board.outputs.sensor_scl_low, "the clock is low in bit 9 when the board reset comes");
    size_t before = session.pins.changes.size();
    Time asserted = board.now();
    board.external_reset_n = false;
    board.run_for(1 * MICROSECOND);
    bool released = session.pins.changes.size() > before && !session.pins.changes[before].clock_low &&
                    !session.pins.changes[before].data_low;
    Time delay = released ? session.pins.changes[before].time - asserted : NEVER;
    check.expect(released && delay <= 180 * NANOSECOND,
                 text("board reset releases both lines within 180 ns, took %lld ps",
                      released ? delay / 1000 : -1LL));
    board.external_reset_n = true;
    session.bench.host->drop_outstanding();
  }
  check.expect(session.bench.wait_ready(400 * MICROSECOND), "host reaches the core after the board reset");
  check_cleared(session, check, "after the board reset");
  recover_after_enable(session, check, "poll after the board reset");
  session.bench.finish(check);
});

// DATA LINE STILL LOW AFTER THE RECOVERY
// A latched-up sensor holds the line through the pulses. The poll ends after
// the recovery's stop without a start, the status keeps the last read and
// flags the held line, and the next poll tries again.
Register stuck_test("sensor-recovery-stuck", [](Checker& check, const Options& options) {
  SensorSession session(options, "sensor-recovery-stuck");
  Board& board = session.board;
  session.configure(check);
  session.complete_poll(check, "first poll");
  session.check_status(check, "after the first poll", SensorSession::after_reads(HOLDING_CODE, 1, 0));

  board.sensor.set_stuck_low(true);
  for (uint32_t round = 1; round <= 2; round++) {
    std::string what = text("recovery %lld with the line held", round);
    size_t first = session.await_poll(check, what);
    if (first == NOT_SEEN)
      break;
    Time opened = session.pins.changes[first].time;
    session.check_poll(check, first, what, true);
    uint64_t marks = board.sensor_timing.count(SensorBusTiming::START, opened) +
                     board.sensor_timing.count(SensorBusTiming::STOP, opened);
    check.expect(marks == 0, what + text(": %lld starts or stops at the pins", (long long)marks));
    SensorSession::Status expected =
        SensorSession::after_reads(HOLDING_CODE, 1, round | round << 16, registers::SENSOR_STALE);
    expected.temperature |= registers::SENSOR_LINE_HELD;
    session.check_status(check, "after " + what, expected);
  }

  // FREED LINE
  // The next poll reads at once, and its start clears the held flag
  board.sensor.set_stuck_low(false);
  int code = 0x1C55;
  board.sensor.set_code(int16_t(code));
  size_t first = session.await_poll(check, "poll after the line is freed");
  if (first != NOT_SEEN) {
    board.core_cycles(8 * QUARTER);
    HostPort::Access during = session.bench.read(registers::SENSOR_TEMPERATURE);
    uint32_t expected = registers::SENSOR_CODE_VALID | uint32_t(axis_of(HOLDING_CODE));
    check.expect(during.ok() && during.data == expected,
                 text("temperature register 0x%03llx during the read, expected 0x%03llx", during.data, expected));
    session.check_poll(check, first, "poll after the line is freed");
    session.check_status(check, "after the line is freed", SensorSession::after_reads(code, 2, 2 | 2 << 16));
  }
  session.bench.finish(check);
});

// One uncut poll, then a core reset in bit 9 that leaves the sensor holding
// the line, and the code for the read after the recovery
void hold_line(SensorSession& session, Checker& check, int code) {
  session.configure(check);
  session.complete_poll(check, "first poll");
  uint64_t latency = 0;
  Cut cut = cut_poll(session, check, read_wave(), read_quarter(9, 1), 0, latency, COMMAND);
  check.expect(session.board.sensor.driving_low(), "the sensor holds the data line after a reset in " + cut.phase);
  session.board.sensor.set_code(int16_t(code));
}

// POLL ENABLE CLEARED DURING A RECOVERY
// The recovery and its read run to the end, and no poll follows. Bit 7 of
// the temperature register is left out, because a read that ends after the
// enable is cleared is not covered by its meaning.
Register disable_test("sensor-recovery-disable", [](Checker& check, const Options& options) {
  SensorSession session(options, "sensor-recovery-disable");
  Board& board = session.board;
  int code = 0x1A80;
  hold_line(session, check, code);
  size_t first = session.await_poll(check, "recovery");
  if (first != NOT_SEEN) {
    board.core_cycles(5 * QUARTER);
    session.bench.write(registers::SENSOR_CONTROL, uint32_t(ADDRESS) << 8);
    session.check_poll(check, first, "recovery with the poll enable cleared");
    check.expect(session.last_recovered, "the poll after the reset recovers");
  }
  SensorSession::Status status = session.read_status();
  SensorSession::Status expected = SensorSession::after_reads(code, 1, 1);
  check.expect(status.last == expected.last && status.recoveries == expected.recoveries && status.nacks == 0,
               text("reads and last code 0x%08llx, recoveries 0x%llx, NACKs %lld after the recovery", status.last,
                    status.recoveries, status.nacks));
  uint32_t mask = 0x17F;
  check.expect((status.temperature & mask) == (expected.temperature & mask),
               text("temperature register 0x%03llx, expected 0x%03llx in bits 8 and 6:0", status.temperature,
                    expected.temperature));
  size_t changes = session.pins.changes.size();
  board.run_for(3 * session.poll_time());
  check.expect(session.pins.changes.size() == changes, "no poll after the enable is cleared");
  session.bench.finish(check);
});

// CLOCK STRETCHED DURING THE RECOVERY
// Every quarter that releases the clock waits for the line, so each high at
// the pins keeps its two quarters and nothing is counted for the wait.
Register stretch_test("sensor-recovery-stretch", [](Checker& check, const Options& options) {
  SensorSession session(options, "sensor-recovery-stretch");
  Board& board = session.board;
  int code = 0x1E3C;
  hold_line(session, check, code);
  Time stretch = 2 * MICROSECOND;
  board.sensor.set_stretch(stretch);
  size_t first = session.await_poll(check, "stretched recovery");
  if (first != NOT_SEEN) {
    Time opened = session.pins.changes[first].time;
    session.check_poll(check, first, "stretched recovery and read", false, false);
    Time closed = board.now();
    Time high = board.sensor_timing.shortest_between(SensorBusTiming::HIGH, opened, closed);
    Time low = board.sensor_timing.shortest_between(SensorBusTiming::LOW, opened, closed);
    check.expect(high != NEVER && high >= 2 * QUARTER * session.period(),
                 text("shortest clock high %lld ns with the clock stretched, expected two quarters", high / NANOSECOND));
    check.expect(low != NEVER && low >= stretch,
                 text("shortest clock low %lld ns, the sensor stretches every low to %lld ns", low / NANOSECOND,
                      stretch / NANOSECOND));
    uint64_t pulses = board.sensor_timing.count(SensorBusTiming::CLOCK_RISE, opened, closed);
    check.expect(pulses == 9 + 1 + 27 + 1, text("%lld clock pulses in the recovery and read, expected 38", (long long)pulses));
  }
  board.sensor.set_stretch(0);
  session.check_status(check, "after the stretched recovery", SensorSession::after_reads(code, 1, 1));
  session.bench.finish(check);
});

// CLOCK HELD LOW BY THE SENSOR
// The sensor takes the clock in the low half of one read bit and keeps it.
// The engine must time out exactly one cycle after it has waited the
// clock-low timeout with the clock released, make no start or stop, count
// the timeout and mark the temperature stale while keeping the last code and
// its axis value. The next poll stalls in its first quarter until the sensor
// lets go 600 us into it, then reads, or recovers first if the sensor still
// drives a zero, and that read clears the stale bit. Idle slots of 1,000
// units run throughout with the bank's override cleared, so every boundary
// shows the temperature in use: the axis of the first code up to the last
// read, stale or not, and the new code's after it.
constexpr uint64_t CLOCK_TIMEOUT = 1344512;   // core cycles of clock held low

// Index of the change that ends one quarter of a wave
size_t step_ending(const Wave& wave, size_t quarter) {
  std::vector<Step> steps = steps_of(wave);
  for (size_t index = 0; index < steps.size(); index++)
    if (steps[index].quarter == quarter)
      return index;
  return steps.size();
}

struct Boundary {
  uint64_t cycle;
  int temperature;
};

// Every expansion between two core cycles must take one axis value
void check_boundaries(Checker& check, const std::vector<Boundary>& boundaries, uint64_t from, uint64_t to, int axis,
                      const std::string& what, int fewest) {
  int taken = 0;
  int other = 0;
  for (const Boundary& boundary : boundaries)
    if (boundary.cycle > from && boundary.cycle < to) {
      taken++;
      other += boundary.temperature != axis;
    }
  check.expect(taken >= fewest && other == 0,
               text("%lld of %lld expansions ", other, taken) + what + text(" take another temperature than %lld", axis));
  check.note(text("%lld expansions ", taken) + what + text(" at axis value %lld", axis));
}

// The timeout acts at the pins only where the master holds the data low
// (its acknowledge, bit 17). Elsewhere it is placed by reads of 0x08 a
// thousand cycles either side. With `disable` the host clears the poll
// enable halfway through the stall, which clears the valid bit but not the
// transfer, and sets it again after the timeout.
void clock_timeout(Checker& check, const Options& options, const std::string& test, int bit, bool disable) {
  SensorSession session(options, test);
  Board& board = session.board;
  Bench& bench = session.bench;
  SensorPins& pins = session.pins;
  std::vector<Boundary> boundaries;
  auto previous = board.on_core_edge;
  board.on_core_edge = [&](const Outputs& outputs) {
    previous(outputs);
    if (outputs.expand_request)
      boundaries.push_back({board.core_cycle, outputs.expand_temperature});
  };
  bench.wait_ready(400 * MICROSECOND);
  bench.load_all_sets();
  session.configure(check);
  bench.write(registers::TEMPERATURE, 0);
  bench.temperature_override = -1;
  bench.program_schedule({{1000, 1, 0, 0x0, false, 0, false}});
  bench.start();
  session.complete_poll(check, "first poll");
  uint64_t first_read = pins.changes.back().cycle;
  SensorSession::Status before = SensorSession::after_reads(HOLDING_CODE, 1, 0);
  session.check_status(check, "after the first poll", before);
  int code = 0x1A80;
  board.sensor.set_code(int16_t(code));

  // HOLD
  Wave wave = read_wave();
  size_t release = step_ending(wave, read_quarter(bit, 1));
  size_t first = session.await_poll(check, "poll to stall");
  if (first == NOT_SEEN)
    return bench.finish(check);
  session.wait_changes(first + release, Time(wave.size() * 2 * QUARTER) * session.period());
  check.expect(pins.clock_low, text("the master holds the clock low in bit %lld", bit));
  board.sensor.set_clock_held(true);
  session.wait_changes(first + release + 1, 4 * QUARTER * session.period());
  bool data_low = bit == 17;
  check.expect(pins.changes.size() == first + release + 1 && !pins.clock_low && pins.data_low == data_low,
               text("the master releases the clock in bit %lld", bit) + (data_low ? " and keeps the data low" : ""));
  uint64_t released = pins.changes.back().cycle;
  Time stalled = board.now();
  check.expect(board.sensor.driving_low() == (bit == 9), "the sensor drives the data low exactly where it sends a zero");

  // STALL
  board.core_cycles(released + CLOCK_TIMEOUT / 2 - board.core_cycle);
  session.check_status(check, "halfway through the stall", before);
  check.expect(pins.changes.size() == first + release + 1, "no change at the pins while the engine waits");
  if (disable) {
    bench.write(registers::SENSOR_CONTROL, uint32_t(ADDRESS) << 8);
    before.temperature &= ~registers::SENSOR_CODE_VALID;
    session.check_status(check, "after the poll enable is cleared in the stall", before);
  }

  // TIMEOUT
  uint64_t expected_cycle = released + CLOCK_TIMEOUT + (options.inject == "timeout-cycles" ? 0 : 1);
  SensorSession::Status stale = before;
  stale.timeouts = 1 | registers::SENSOR_STALE;
  if (data_low) {
    while (pins.changes.size() == first + release + 1 && board.core_cycle <= expected_cycle + 64)
      board.step();
    bool seen = pins.changes.size() == first + release + 2;
    check.expect(seen && !pins.changes.back().clock_low && !pins.changes.back().data_low,
                 "the timeout releases the data line and nothing else");
    if (seen)
      check.expect(pins.changes.back().cycle == expected_cycle,
                   text("data released %lld core cycles after the clock, expected %lld",
                        (long long)(pins.changes.back().cycle - released), (long long)(expected_cycle - released)));
  } else {
    board.core_cycles(expected_cycle - 1000 - board.core_cycle);
    session.check_status(check, "a thousand cycles before the timeout", before);
    board.core_cycles(expected_cycle + 1000 - board.core_cycle);
    check.expect(pins.changes.size() == first + release + 1, "no change at the pins at the timeout");
  }
  check.expect(!board.sensor.scl(), "the sensor still holds the clock at the timeout");
  uint64_t marks = board.sensor_timing.count(SensorBusTiming::START, stalled) +
                   board.sensor_timing.count(SensorBusTiming::STOP, stalled);
  check.expect(marks == 0, text("%lld starts or stops at the pins after the clock was held", (long long)marks));
  session.check_status(check, "after the timeout", stale);
  if (disable)
    bench.write(registers::SENSOR_CONTROL, uint32_t(ADDRESS) << 8 | 1);

  // NEXT POLL STILL HELD
  // It stalls in the first quarter of its start or of its recovery, which
  // the pins cannot show
  size_t opening = pins.changes.size();
  board.run_for(session.poll_time() + 600 * MICROSECOND);
  check.expect(pins.changes.size() == opening, "no change at the pins while the next poll waits for the clock");
  session.check_status(check, "before the sensor lets go", stale);
  board.sensor.set_clock_held(false);
  uint64_t last_read = 0;
  if (session.wait_changes(opening + 1, 4 * QUARTER * session.period())) {
    session.check_poll(check, opening, "poll after the sensor lets go");
    check.expect(session.last_recovered == (bit == 9),
                 std::string("the poll after the release ") + (bit == 9 ? "recovers before it reads" : "reads at once"));
    last_read = pins.changes.back().cycle;
  } else {
    check.fail("no change at the pins after the sensor let the clock go");
  }
  SensorSession::Status fresh = SensorSession::after_reads(code, 2, bit == 9 ? 1 : 0, 1);
  if (options.inject == "stale-kept")
    fresh.timeouts |= registers::SENSOR_STALE;
  session.check_status(check, "after the read that follows the release", fresh);

  // TEMPERATURE IN USE
  board.run_for(300 * MICROSECOND);
  check_boundaries(check, boundaries, first_read, expected_cycle, axis_of(HOLDING_CODE), "before the timeout", 100);
  check_boundaries(check, boundaries, expected_cycle, last_read, axis_of(HOLDING_CODE), "while the temperature is stale",
                   3);
  check_boundaries(check, boundaries, last_read + 4, board.core_cycle, axis_of(code), "after the last read", 1);
  bench.stop();
  bench.finish(check);
}

// In the master's acknowledge, with the data held low by the master
Register timeout_test("sensor-clock-timeout", [](Checker& check, const Options& options) {
  clock_timeout(check, options, "sensor-clock-timeout", 17, false);
});

// In code bit 15, a zero that the sensor drives, so the poll after the
// release recovers the bus, with the poll enable cleared during the stall
Register timeout_recovery_test("sensor-clock-timeout-recovery", [](Checker& check, const Options& options) {
  clock_timeout(check, options, "sensor-clock-timeout-recovery", 9, true);
});

// REGISTER ACCESS ACROSS THE CORE RESET RELEASE
// Accesses stream across each release, starting half a host cycle later
// every time, so one lands in the first cycles after the reset ends. Each
// must answer done or in reset. A write answered done must read back, the
// settings must keep their values, and the status must read clear.
Register access_test("sensor-reset-access", [](Checker& check, const Options& options) {
  SensorSession session(options, "sensor-reset-access");
  Bench& bench = session.bench;
  Board& board = session.board;
  session.configure(check);
  session.complete_poll(check, "first poll");

  int served_after = 0;
  long long closest = -1;
  bench.expect_refusals = true;
  for (int iteration = 1; iteration <= 6; iteration++) {
    size_t releases = session.pins.releases.size();
    bench.frame(framing::command(framing::CORE_RESET));
    board.run_for(Time(iteration - 1) * HOST_PERIOD / 2);
    int done_after = 0;
    for (int access = 0; access < 24 && done_after < 4; access++) {
      bool released = session.pins.releases.size() > releases;
      Time release = released ? session.pins.releases.back().time : NEVER;
      HostPort::Access answer;
      uint32_t value = uint32_t(SCALE + iteration * 16 + access);
      if (access % 2 == 0)
        answer = bench.write(registers::SENSOR_SCALE, value);
      else
        answer = bench.read(registers::SENSOR_LAST_CODE);
      if (!answer.done) {
        check.fail(text("access %lld after reset %lld was never answered", access, iteration));
        break;
      }
      check.expect(answer.status == framing::DONE || answer.status == framing::IN_RESET,
                   std::string("access near the release answers done or in reset, got ") + status_name(answer.status));
      if (answer.status != framing::DONE)
        continue;
      if (released || session.pins.releases.size() > releases) {
        release = session.pins.releases.back().time;
        long long distance = (long long)std::llabs(answer.taken - release);
        closest = closest < 0 ? distance : std::min(closest, distance);
        if (answer.taken > release) {
          served_after++;
          done_after++;
        }
      }
      if (access % 2 == 0) {
        HostPort::Access readback = bench.read(registers::SENSOR_SCALE);
        check.expect(readback.ok() && readback.data == value,
                     text("scale reads %lld after a write of %lld near the release", readback.data, value));
      } else {
        check.expect(answer.data == 0, text("status reads 0x%08llx after the core reset, expected clear", answer.data));
      }
    }
    HostPort::Access control = bench.read(registers::SENSOR_CONTROL);
    HostPort::Access interval = bench.read(registers::SENSOR_INTERVAL);
    check.expect(control.ok() && control.data == (uint32_t(ADDRESS) << 8 | 1) && interval.ok() &&
                     interval.data == uint32_t(INTERVAL),
                 text("control 0x%llx and interval %lld kept through the core reset", control.data, interval.data));
  }
  bench.expect_refusals = false;
  check.expect(served_after >= 6, text("%lld accesses served after the releases", served_after));
  check.note(text("closest access to a release: %lld ns", closest / NANOSECOND));

  // Polling resumes without host action
  bench.write(registers::SENSOR_SCALE, SCALE);
  size_t releases = session.pins.releases.size();
  bench.frame(framing::command(framing::CORE_RESET));
  board.run_until([&]() { return session.pins.releases.size() > releases; }, 20 * MICROSECOND);
  board.core_cycles(4 * QUARTER);
  Cut cut;
  cut.phase = "the last access";
  cut.release = session.pins.releases.back();
  size_t first = session.complete_poll(check, "poll after the resets");
  check_first_poll(session, check, cut, first, cut.phase);
  session.check_status(check, "after the resets", SensorSession::after_reads(HOLDING_CODE, 1, 0));
  bench.finish(check);
});

}  // namespace
}  // namespace tb
