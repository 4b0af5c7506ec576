#include <algorithm>
#include <cstdio>
#include <set>

#include "cases/bench.hpp"
#include "sim/registers.hpp"

namespace tb {

namespace {

Time slots_time(const std::vector<SlotEntry>& entries, int slots) {
  Time units = 48;
  for (int index = 0; index < slots; index++)
    units += entries[size_t(index) % entries.size()].units;
  return Time(units) * 16 * REFERENCE_PERIOD;
}

}  // namespace

// SCHEDULE RUN
// Brings the subsystem up, loads sets and waveforms, runs the schedule for a
// number of slots and stops it, then compares everything.
void bring_up(Bench& bench, Checker& check, int waveform_length) {
  check.expect(bench.wait_ready(500 * MICROSECOND), "subsystem leaves reset and the observation port locks");
  bench.load_all_sets();
  bench.load_waveforms(waveform_length);
  std::uniform_int_distribution<int> axis(0, 96);
  bench.set_temperature(axis(bench.board->random));
}

void run_schedule(Bench& bench, const std::vector<SlotEntry>& entries, int slots) {
  bench.program_schedule(entries);
  bench.start();
  bench.board->run_for(slots_time(entries, slots));
  bench.stop();
  bench.board->run_for(slots_time(entries, 2) + 10 * MICROSECOND);
}

Scoreboard::SlotState slot_state(const Bench& bench, const Slot& slot) {
  const SlotEntry* entry = bench.entry_of(slot);
  if (!entry)
    return {0, false, 0};
  return {uint8_t(entry->transmit ? entry->enable : 0), entry->transmit, uint8_t(entry->observe_path)};
}

void check_latency(Bench& bench, Checker& check) {
  std::set<int64_t> latencies(bench.scoreboard.latencies.begin(), bench.scoreboard.latencies.end());
  if (bench.options.verbose)
    for (int64_t latency : bench.scoreboard.latencies)
      std::printf("latency %lld\n", (long long)latency);
  check.expect(!latencies.empty(), "bursts seen for the latency check");
  for (int64_t latency : latencies)
    check.expect(latency == TX_OFFSET, describe("burst starts %lld fabric cycles after its boundary tick", latency));
}

void check_occupancy(Bench& bench, Checker& check, uint8_t paths) {
  for (int path = 0; path < PATHS; path++) {
    HostPort::Access occupancy = bench.read(registers::occupancy(path));
    HostPort::Access errors = bench.read(registers::transmit_errors(path));
    int peak = int(occupancy.data >> 16 & 0x3FF);
    int bound = bench.options.inject == "occupancy-bound" ? 10 : 294;
    check.expect(occupancy.ok() && peak <= bound, describe("path %lld buffer peaks at %lld of at most %lld", path, peak, bound));
    if (paths >> path & 1)
      check.expect(peak > 0, describe("path %lld buffer was used", path));
    check.expect(errors.ok() && errors.data == 0, describe("path %lld underruns and overflows 0x%llx", path, errors.data));
  }
  HostPort::Access timing = bench.read(registers::TRANSMIT_TIMING);
  int phase = int(timing.data & 0xF);
  check.expect(timing.ok() && phase >= 4 && phase <= 15, describe("descriptor arrival phase %lld within 4 to 15", phase));
  check.expect((timing.data >> 8 & 0xFFFF) == 0, describe("no descriptor overrun or buffer collision (0x%llx)", timing.data));
  HostPort::Access drops = bench.read(registers::TRANSMIT_DROPS);
  check.expect(drops.ok() && drops.data == 0, describe("no sample dropped at the crossing (0x%llx)", drops.data));
  HostPort::Access status = bench.read(registers::SCHEDULE_STATUS);
  check.expect(status.ok() && !(status.data & 0x70000), describe("scheduler flags clear (0x%llx)", status.data));
}

void check_slot_outputs(Bench& bench, Checker& check) {
  bench.scoreboard.compare_slot_outputs(bench.board->slot_outputs, bench.deltas,
                                        [&](const Slot& slot) { return slot_state(bench, slot); },
                                        bench.board->fabric_cycle, check, bench.options.inject);
}

void finish_run(Bench& bench, Checker& check, uint8_t paths) {
  bench.finish(check);
  check.expect(bench.scoreboard.bursts_compared > 0, describe("%lld bursts compared", bench.scoreboard.bursts_compared));
  check.note(describe("%lld bursts and %lld samples compared with the model", bench.scoreboard.bursts_compared,
                      bench.scoreboard.samples_compared));
  check_latency(bench, check);
  check_occupancy(bench, check, paths);
}

namespace {

// SMOKE
void smoke(Checker& check, const Options& options) {
  Bench bench(options, "smoke");
  bring_up(bench, check, 512);
  std::vector<SlotEntry> entries = {
      {48, 336, 30, 0xF, false, 0, true}, {60, 420, 100, 0xF, false, 0, true},
      {48, 200, 170, 0x5, false, 0, true}, {52, 300, 224, 0xA, false, 0, true},
  };
  run_schedule(bench, entries, 8);
  finish_run(bench, check, 0xF);
}
Register smoke_test("smoke", smoke);

// LATENCY ON ALL PATHS
// Every burst of every path starts on the same cycle after its tick, for
// random symbol lengths and path sets.
void latency_paths(Checker& check, const Options& options) {
  Bench bench(options, "latency-paths");
  bring_up(bench, check, 512);
  std::vector<SlotEntry> entries;
  std::uniform_int_distribution<int> units(48, 70), power(0, 224), paths(1, 15);
  for (int index = 0; index < 6; index++) {
    int length_units = units(bench.board->random);
    int length = std::min(512, 1 + int(bench.board->random() % uint64_t(7 * length_units)));
    entries.push_back({length_units, length, power(bench.board->random), uint8_t(paths(bench.board->random)), false, 0, true});
  }
  run_schedule(bench, entries, 10);
  finish_run(bench, check, 0xF);
}
Register latency_test("latency-paths", latency_paths);

// BRIDGE OCCUPANCY
// Slots of N = 7 L keep every buffer at its steady-state peak.
void bridge_occupancy(Checker& check, const Options& options) {
  Bench bench(options, "bridge-occupancy");
  bring_up(bench, check, 512);
  std::vector<SlotEntry> entries = {{64, 448, 60, 0xF, false, 0, true}, {72, 504, 120, 0xF, false, 0, true}};
  run_schedule(bench, entries, 8);
  finish_run(bench, check, 0xF);
}
Register occupancy_test("bridge-occupancy", bridge_occupancy);

// SLOT-TIMED OUTPUTS
// Transmit and receive slots with every signal's own lead or lag.
void slot_outputs(Checker& check, const Options& options) {
  Bench bench(options, "slot-outputs");
  bring_up(bench, check, 512);
  bench.set_deltas(-37, 21, -300);
  std::vector<SlotEntry> entries = {
      {48, 336, 30, 0xF, true, 1, true}, {50, 0, 0, 0x0, true, 2, false},
      {48, 200, 90, 0x6, true, 3, true}, {56, 100, 150, 0x9, false, 0, false},
  };
  entries[1].length = 1;
  run_schedule(bench, entries, 9);
  finish_run(bench, check, 0xF);
  check_slot_outputs(bench, check);
}
Register slot_outputs_test("slot-outputs", slot_outputs);

// LONGEST SYMBOLS BACK TO BACK
void longest_symbols(Checker& check, const Options& options) {
  Bench bench(options, "longest-symbols");
  bring_up(bench, check, 2048);
  std::vector<SlotEntry> entries = {{293, 2048, 50, 0xF, false, 0, true}, {293, 2048, 200, 0xF, false, 0, true}};
  run_schedule(bench, entries, 4);
  finish_run(bench, check, 0xF);
}
Register longest_test("longest-symbols", longest_symbols);

// LONGEST AND SHORTEST IN TURN
void longest_shortest(Checker& check, const Options& options) {
  Bench bench(options, "longest-shortest-changes");
  bring_up(bench, check, 2048);
  std::vector<SlotEntry> entries = {
      {293, 2048, 50, 0xF, false, 0, true}, {48, 1, 120, 0xF, false, 0, true},
      {293, 2048, 90, 0xF, false, 0, true}, {48, 336, 10, 0xF, false, 0, true},
  };
  run_schedule(bench, entries, 6);
  finish_run(bench, check, 0xF);
}
Register longest_shortest_test("longest-shortest-changes", longest_shortest);

// SHORTEST SLOTS BACK TO BACK
// 48-unit slots with N = 336 leave no gap for the tables, and the memory taps
// must not reach into the previous symbol. The model clears its delay line at
// every first sample, so any leak shows as a differing sample.
void shortest_slots(Checker& check, const Options& options) {
  Bench bench(options, "shortest-slots");
  bring_up(bench, check, 512);
  std::vector<SlotEntry> entries = {
      {48, 336, 20, 0xF, false, 0, true}, {48, 336, 120, 0xF, false, 0, true}, {48, 336, 224, 0xF, false, 0, true},
  };
  run_schedule(bench, entries, 12);
  finish_run(bench, check, 0xF);
  HostPort::Access late = bench.read(registers::COUNTER_LATE_EXPANSION);
  check.expect(late.ok() && late.data == 0, describe("no late expansion in 48-unit slots (%lld)", late.data));
}
Register shortest_test("shortest-slots", shortest_slots);

// RANDOM TRAFFIC
// Random schedule with host stalls and register traffic while it runs.
void random_traffic(Checker& check, const Options& options) {
  Board::Settings settings;
  settings.host_stalls = {0.15, 0.15, 8};
  Bench bench(options, "random-traffic", settings);
  bring_up(bench, check, 1024);
  std::mt19937_64& random = bench.board->random;
  std::vector<SlotEntry> entries;
  for (int index = 0; index < 8; index++) {
    int units = 48 + int(random() % 100);
    int length = 1 + int(random() % uint64_t(std::min(1024, 7 * units)));
    entries.push_back({units, length, int(random() % 225), uint8_t(random() % 16), bool(random() & 1), int(random() % 4),
                       (random() % 4) != 0});
  }
  bench.set_deltas(int(random() % 200) - 100, int(random() % 200) - 100, int(random() % 200) - 100);
  bench.program_schedule(entries);
  bench.start();
  Time end = bench.board->now() + slots_time(entries, 10);
  while (bench.board->now() < end) {
    bench.read(registers::SLOT_COUNT);
    bench.read(registers::occupancy(int(random() % 4)));
  }
  bench.stop();
  bench.board->run_for(slots_time(entries, 2) + 10 * MICROSECOND);
  finish_run(bench, check, 0);
  check_slot_outputs(bench, check);
}
Register random_test("random-traffic", random_traffic);

// RESTART SOON AFTER A STOP
// Entry 0 leaves the amplifiers off and the switch in receive, entry 1
// transmits on all four paths, and every delta lags far behind E. RUN is
// cleared while entry 1 runs and set again as soon as STATUS shows the stop,
// so the stop's idle descriptor and the preparation slot's follow entry 1's
// descriptor while its events are still pending. The amplifiers and the
// switch must turn on at E + delta of that last slot and stay on until the
// stop's idle change, 16 L cycles later, and no descriptor overrun may be
// counted. The last stop of each delta is not followed by a restart.
void restart_after_stop(Checker& check, const Options& options) {
  Bench bench(options, "schedule-restart-after-stop");
  Board& board = *bench.board;
  bring_up(bench, check, 336);
  constexpr int UNITS = 48;
  std::vector<SlotEntry> entries = {{UNITS, 336, 60, 0xF, false, 0, false}, {UNITS, 336, 160, 0xF, false, 0, true}};
  bench.program_schedule(entries);

  struct Stop {
    size_t slot;
    int delta;
  };
  std::vector<Stop> stops;
  std::vector<double> restarts;
  auto stop_in_entry_one = [&](int delta) {
    size_t seen = bench.scoreboard.slots.size();
    bool running = board.run_until([&]() {
      if (bench.scoreboard.slots.size() == seen)
        return false;
      seen = bench.scoreboard.slots.size();
      return bench.entry_of(bench.scoreboard.slots.back()) == &bench.schedule[1];
    }, 60 * MICROSECOND);
    check.expect(running, describe("entry 1 runs before stop %lld", (long long)stops.size()));
    HostPort::Access timing = bench.read(registers::TRANSMIT_TIMING);
    check.expect(timing.ok() && (timing.data >> 8 & 0xFF) == 0,
                 describe("%lld descriptor overruns counted before stop %lld, 0 expected", timing.data >> 8 & 0xFF,
                          (long long)stops.size()));
    bench.stop();
    bool stopped = false;
    for (int poll = 0; poll < 100 && !stopped; poll++)
      stopped = (bench.read(registers::SCHEDULE_STATUS).data & 1) == 0;
    check.expect(stopped, describe("STATUS bit 0 reads 0 after stop %lld", (long long)stops.size()));
    stops.push_back({bench.scoreboard.slots.size() - 1, delta});
  };

  // Quick restarts, then a stop that stays, for each delta
  for (int delta : {511, 400, 300}) {
    bench.set_deltas(delta, delta, delta);
    bench.start();
    for (int round = 0; round < 3; round++) {
      stop_in_entry_one(delta);
      const Slot& last = bench.scoreboard.slots[stops.back().slot];
      int64_t stop_tick = last.fabric_origin + int64_t(last.boundary_timestamp) + 16 * UNITS;
      bench.start();
      restarts.push_back(double(int64_t(board.fabric_cycle) - stop_tick) * double(REFERENCE_PERIOD) / double(MICROSECOND));
    }
    stop_in_entry_one(delta);
    board.run_for(slots_time(entries, 2) + 10 * MICROSECOND);
  }

  // Output levels from the logged changes
  const std::vector<SlotOutputs>& changes = board.slot_outputs;
  auto level_at = [&](int64_t cycle) {
    auto after = std::upper_bound(changes.begin(), changes.end(), cycle,
                                  [](int64_t value, const SlotOutputs& change) { return value < int64_t(change.cycle); });
    return after == changes.begin() ? SlotOutputs{0, 0, false, 0} : *(after - 1);
  };
  for (size_t index = 0; index < stops.size(); index++) {
    const Slot& slot = bench.scoreboard.slots[stops[index].slot];
    const SlotEntry* entry = bench.entry_of(slot);
    check.expect(entry == &bench.schedule[1],
                 describe("stop %lld follows entry %lld, entry 1 expected", (long long)index,
                          entry ? entry - bench.schedule.data() : -1));
    int64_t on = bench.scoreboard.burst_start(slot) + stops[index].delta;
    int64_t off = on + 16 * UNITS;
    SlotOutputs before = level_at(on - 1);
    SlotOutputs during = level_at(on);
    SlotOutputs after = level_at(off);
    check.expect(before.amplifier_enable == 0 && !before.transmit_receive_switch,
                 describe("stop %lld: amplifier_enable 0x%llx and switch %lld before E + delta of the last slot, 0 and 0 "
                          "expected", (long long)index, before.amplifier_enable, before.transmit_receive_switch));
    check.expect(during.amplifier_enable == 0xF && during.transmit_receive_switch,
                 describe("stop %lld: amplifier_enable 0x%llx and switch %lld from E + delta of the last slot, 0xf and 1 "
                          "expected", (long long)index, during.amplifier_enable, during.transmit_receive_switch));
    long long moved = std::count_if(changes.begin(), changes.end(), [&](const SlotOutputs& change) {
      return int64_t(change.cycle) > on && int64_t(change.cycle) < off;
    });
    check.expect(moved == 0, describe("stop %lld: slot-timed outputs changed %lld times before the stop's idle change",
                                      (long long)index, moved));
    check.expect(after.amplifier_enable == 0 && !after.transmit_receive_switch && after.observation_path_select == 0,
                 describe("stop %lld: amplifier_enable 0x%llx and switch %lld at the stop's idle change, 0 and 0 "
                          "expected", (long long)index, after.amplifier_enable, after.transmit_receive_switch));
    check.expect(int64_t(board.fabric_cycle) > off, describe("stop %lld's idle change was reached", (long long)index));
  }
  if (!restarts.empty())
    check.note(describe("restart write answered %lld to %lld ns after the stop's boundary tick",
                        (long long)(*std::min_element(restarts.begin(), restarts.end()) * 1000),
                        (long long)(*std::max_element(restarts.begin(), restarts.end()) * 1000)));
  finish_run(bench, check, 0xF);
}
Register restart_after_stop_test("schedule-restart-after-stop", restart_after_stop);

}  // namespace

void shortest_slots_case(Checker& check, const Options& options) { shortest_slots(check, options); }

}  // namespace tb
