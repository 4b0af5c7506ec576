#pragma once

#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "sim/bank_model.hpp"
#include "sim/board.hpp"
#include "sim/check.hpp"
#include "sim/host_port.hpp"
#include "sim/preconditions.hpp"
#include "sim/scoreboard.hpp"
#include "sim/tracker_monitor.hpp"

namespace tb {

std::vector<std::unique_ptr<Dut>> make_duts(const Options& options, const std::string& test);

// A check's message with up to three integers, printf style
std::string describe(const char* pattern, long long a = 0, long long b = 0, long long c = 0);

// One schedule entry as the testbench programs it
struct SlotEntry {
  int units = 48;
  int length = 336;
  int power = 0;          // 0 to 224
  uint8_t enable = 0xF;
  bool observe = false;
  int observe_path = 0;
  bool transmit = true;   // switch high, and the enabled paths play
};

// Subsystem on the board with every monitor attached
class Bench {
 public:
  Bench(const Options& options, const std::string& test, Board::Settings settings = Board::Settings());

  // HOST ACCESS
  HostPort::Access frame(const std::vector<uint8_t>& bytes, Time timeout = 200 * MICROSECOND);
  HostPort::Access write(uint16_t address, uint32_t data, Time timeout = 200 * MICROSECOND);
  HostPort::Access read(uint16_t address, Time timeout = 200 * MICROSECOND);
  // Core cycles from issuing a write to the first core edge with the event
  uint64_t write_latency(uint16_t address, uint32_t data, const std::function<bool(const Outputs&)>& event);

  // BRING-UP
  bool wait_ready(Time timeout = 60 * MICROSECOND);
  void stage(const dpd::CoefficientSet& words);
  void load_set(int path, int set, const dpd::CoefficientSet& set_words);
  void load_waveforms(int length);
  void program_schedule(const std::vector<SlotEntry>& entries);
  void set_deltas(int amplifier, int transmit_receive_switch, int select);
  void start();
  void stop();
  void set_temperature(int axis);

  // Schedule entry that a slot ran, by counting slots since the last start
  const SlotEntry* entry_of(const Slot& slot) const;
  std::vector<SlotEntry> schedule;
  Scoreboard::Deltas deltas;

  // Random sets near identity, so the output stays in range
  dpd::CoefficientSet random_set();
  void load_all_sets();

  // Compares all bursts so far and reports every model's errors
  void finish(Checker& check);
  void check_blends(Checker& check);
  void check_counters(Checker& check);

  // Bank as the model holds it at every expand_request, after the commit
  struct BlendState {
    std::array<dpd::Bank, dpd::PATHS> bank{};
    std::array<std::array<int, dpd::SETS>, dpd::PATHS> generation{};
    int temperature = -1;   // register value in place of expand_temperature, -1 for none
  };
  int temperature_override = 0;   // the bank's temperature register selects 0 after reset
  std::vector<BlendState> blend_states;

  Options options;
  std::unique_ptr<Board> board;
  Waveforms waveforms;
  Scoreboard scoreboard;
  BankModel bank;
  Preconditions preconditions;
  std::unique_ptr<TrackerMonitor> tracker;
  std::unique_ptr<HostPort> host;
  std::vector<std::string> access_errors;
  bool expect_refusals = false;   // a status other than done is no error

  // Host loads as the testbench issued them, with the core cycle of the answer
  struct Load {
    uint64_t core_cycle;
    int path;
    int set;
    dpd::CoefficientSet words;
  };
  std::vector<Load> loads;
  dpd::CoefficientSet staged{};         // staging buffer as written
  dpd::CoefficientSet staged_known{};   // skips rewriting an unchanged buffer

 private:
  bool in_core_reset_ = true;
};

// Shared steps of the subsystem cases
void bring_up(Bench& bench, Checker& check, int waveform_length);
void run_schedule(Bench& bench, const std::vector<SlotEntry>& entries, int slots);
void finish_run(Bench& bench, Checker& check, uint8_t paths);
void check_latency(Bench& bench, Checker& check);
void check_slot_outputs(Bench& bench, Checker& check);
Scoreboard::SlotState slot_state(const Bench& bench, const Slot& slot);
void solve_every_block(Bench& bench);
void start_tracking(Bench& bench, Checker& check, const std::vector<SlotEntry>& entries, int delay);
int calibrated_delay(Bench& bench, int delay);
int compare_history(Bench& bench, Checker& check, int path, int set);
void wait_tracker_quiet(Bench& bench, Checker& check, bool idle = false);

}  // namespace tb
