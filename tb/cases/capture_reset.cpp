#include <string>

#include "cases/bench.hpp"
#include "sim/registers.hpp"

namespace tb {
namespace {

constexpr int OBSERVED_PATH = 1;
constexpr int OBSERVED_SET = 9;
constexpr uint64_t LAST_TAKEN = 80;   // symbol samples 16 to 79 have left the actuator
constexpr uint64_t AIM = 180;         // core cycles after capture_start, about midway to the burst

std::string number(uint64_t value) { return std::to_string(value); }

// Core cycles from issuing the hold to the fabric reset, taken before the
// schedule starts
uint64_t hold_latency(Bench& bench) {
  uint64_t latency = bench.write_latency(registers::GLOBAL_CONTROL, registers::HOLD_FABRIC,
                                         [](const Outputs& outputs) { return !outputs.fabric_reset_n; });
  bench.write(registers::GLOBAL_CONTROL, 0);
  bench.board->run_for(5 * MICROSECOND);
  return latency;
}

// One fabric reset aimed between the end of the symbol's capture at the
// actuator and its burst. Returns whether it landed there.
bool reset_in_capture(Bench& bench, Checker& check, uint64_t latency, Time hold) {
  Board& board = *bench.board;
  uint64_t capture = 0;
  uint64_t passed = 0;
  uint64_t reset_core = 0;
  uint64_t reset_fabric = 0;
  uint64_t passed_at_reset = 0;
  auto previous = board.on_core_edge;
  board.on_core_edge = [&](const Outputs& outputs) {
    previous(outputs);
    if (outputs.capture_start && capture == 0)
      capture = board.core_cycle;
    if (capture != 0 && (outputs.actuator_valid >> OBSERVED_PATH & 1))
      passed++;
    if (capture != 0 && !outputs.fabric_reset_n && reset_core == 0) {
      reset_core = board.core_cycle;
      reset_fabric = board.fabric_cycle;
      passed_at_reset = passed;
    }
  };
  bool started = board.run_until([&]() { return capture != 0; }, 3000 * MICROSECOND);
  check.expect(started, "the tracker starts a capture");
  board.run_until([&]() { return board.core_cycle + latency >= capture + AIM; }, 100 * MICROSECOND);
  uint64_t cut = board.fabric_cycle;
  bench.write(registers::GLOBAL_CONTROL, registers::HOLD_FABRIC);
  board.run_for(hold);
  bench.write(registers::GLOBAL_CONTROL, 0);
  board.on_core_edge = previous;

  // Burst of the captured slot
  const Slot* slot = nullptr;
  for (size_t index = bench.scoreboard.slots.size(); index-- > 0 && !slot;)
    if (bench.scoreboard.slots[index].core_cycle <= capture && bench.scoreboard.slots[index].observe)
      slot = &bench.scoreboard.slots[index];
  int64_t burst = slot ? bench.scoreboard.burst_start(*slot) : 0;
  bool inside = slot && reset_core != 0 && passed_at_reset >= LAST_TAKEN && int64_t(reset_fabric) < burst;
  check.note("fabric reset " + number(reset_core - capture) + " core cycles after capture_start, " +
             number(passed_at_reset) + " symbol samples out of the actuator, burst due " +
             std::to_string(burst - int64_t(reset_fabric)) + " fabric cycles later");

  // Bursts cut by the reset are not compared, and the schedule must resume
  size_t bursts = board.transmit.bursts.size();
  bool resumed = board.run_until([&]() { return board.transmit.bursts.size() > bursts + 1; }, 600 * MICROSECOND);
  check.expect(resumed, "bursts resume after the fabric reset");
  if (reset_core != 0)
    bench.scoreboard.blackouts.push_back({cut, board.transmit.bursts.back().start_cycle - 1});
  return inside;
}

// FABRIC RESET DURING A CAPTURE
// The tracker has taken an observed slot and its symbol has passed the
// actuator when a fabric reset zeroes the lanes before the burst. The window
// then holds receiver noise, so the tracker must give the capture up, count
// it and merge nothing. One reset is released before the window would have
// ended and one is held past it. The tracker then goes on, and its histories
// and write-backs must still equal the model's.
void reset_fabric_during_capture(Checker& check, const Options& options) {
  Bench bench(options, "reset-fabric-during-capture");
  Board& board = *bench.board;
  TrackerMonitor& tracker = *bench.tracker;
  bring_up(bench, check, 512);
  bench.set_temperature(40);
  uint64_t latency = hold_latency(bench);
  check.note("hold lands " + number(latency) + " core cycles after it is issued");
  std::vector<SlotEntry> entries = {{60, 400, 70, 0xF, true, OBSERVED_PATH, true},
                                    {48, 300, 70, 0xF, true, OBSERVED_PATH, true}};
  start_tracking(bench, check, entries, 40);
  bench.write(registers::CAPTURE_DELAY, uint32_t(calibrated_delay(bench, 40)));
  check.expect(board.run_until([&]() { return tracker.writebacks_compared >= 1; }, 3000 * MICROSECOND),
               "a write-back before the resets");

  std::vector<Time> holds = {0, 20 * MICROSECOND};
  int landed = 0;
  for (int attempt = 0; attempt < 6 && landed < int(holds.size()); attempt++)
    landed += reset_in_capture(bench, check, latency, holds[size_t(landed)]);
  check.expect(landed == int(holds.size()), "every fabric reset landed between the capture and its burst");

  uint64_t compared = tracker.writebacks_compared;
  check.expect(board.run_until([&]() { return tracker.writebacks_compared > compared; }, 3000 * MICROSECOND),
               "a write-back after the resets");
  bench.write(registers::TRANSMIT_CLEAR, 1);
  board.run_for(60 * MICROSECOND);
  bench.stop();
  board.run_for(40 * MICROSECOND);
  wait_tracker_quiet(bench, check);

  uint32_t given_up = bench.read(registers::CAPTURES_GIVEN_UP).data;
  check.expect(tracker.windows_given_up >= uint64_t(landed),
               "the testbench dropped " + number(tracker.windows_given_up) + " windows");
  check.expect(given_up == tracker.windows_given_up,
               "captures given up reads " + number(given_up) + ", expected " + number(tracker.windows_given_up));
  uint32_t merged = bench.read(registers::BLOCKS_MERGED).data;
  check.expect(merged == tracker.blocks_merged,
               "blocks merged reads " + number(merged) + ", the model merged " + number(tracker.blocks_merged));
  compare_history(bench, check, OBSERVED_PATH, OBSERVED_SET);
  finish_run(bench, check, 0xF);
}
Register reset_fabric_during_capture_test("reset-fabric-during-capture", reset_fabric_during_capture);

}  // namespace
}  // namespace tb
