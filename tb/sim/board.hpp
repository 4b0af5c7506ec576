#pragma once

#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "sim/check.hpp"
#include "sim/clocks.hpp"
#include "sim/host_fifo.hpp"
#include "sim/links.hpp"
#include "sim/loop.hpp"
#include "sim/pins.hpp"
#include "sim/sdram.hpp"
#include "sim/sensor.hpp"
#include "sim/sensor_timing.hpp"

namespace tb {

// Level changes of the slot-timed outputs, in fabric cycles
struct SlotOutputs {
  uint64_t cycle;
  uint8_t amplifier_enable;
  bool transmit_receive_switch;
  uint8_t observation_path_select;
};

// Sample of the converter lanes that were all zero, for clock-loss timing
struct LaneEvent {
  Time time;
  uint64_t fabric_cycle;
};

class Board {
 public:
  struct Settings {
    double observation_ppm = 60.0;
    double observation_wander_ppm = 40.0;
    double host_ppm = -30.0;
    double sdram_ppm = 20.0;
    HostFifo::Stalls host_stalls{0.02, 0.02, 6};
    Time reset_release = 1 * MICROSECOND;
    double lane_skew_picoseconds = 400.0;
    Time forced_core_offset = -1;
  };

  Board(const Options& options, Settings settings, std::vector<std::unique_ptr<Dut>> duts);
  ~Board();

  // RUN
  void step();
  void run_for(Time duration);
  bool run_until(const std::function<bool()>& done, Time timeout);
  void fabric_cycles(uint64_t count);
  void core_cycles(uint64_t count);
  Time now() const { return clocks.now(); }

  // Records of the checks that every test shares
  void report(Checker& check) const;

  // CLOCKS
  std::mt19937_64 random;
  Oscillator reference;
  Oscillator sdram_oscillator;
  Oscillator host_oscillator;
  Oscillator observation_oscillator;
  ConverterPll converter;
  CorePll core;
  ClockSet clocks;
  bool sdram_locked = false;
  bool observation_ok = true;
  bool external_reset_n = false;

  // MODELS
  TransmitReceiver transmit;
  ObservationLoop loop;
  HostFifo fifo;
  Sdram sdram;
  TemperatureSensor sensor;
  SensorBusTiming sensor_timing;
  bool sensor_follows_amplifier = true;   // code from path 0's amplifier temperature

  // COUNTS AND RECORDS
  uint64_t fabric_cycle = 0;
  uint64_t core_cycle = 0;
  uint64_t observation_cycle = 0;
  std::vector<SlotOutputs> slot_outputs;
  std::vector<uint64_t> boundaries;          // fabric cycle of each slot_boundary
  std::vector<uint64_t> unit_ticks;
  std::map<uint64_t, uint64_t> burst_periods;   // burst start cycle -> transmitted sample period
  Inputs inputs;
  Outputs outputs;
  std::vector<std::string> lockstep_errors;
  uint64_t lockstep_compares = 0;
  bool host_bus_conflict = false;

  // Monitors, called at each rising edge with the outputs as they stood
  // before it, and after every step
  // Planted event sources by the cycle that they fill, each applied at the
  // falling edge before that cycle and cleared at the next
  struct CorePlant {
    uint8_t tracker = 0;
    uint8_t bank = 0;
    uint8_t late_expansion = 0;
    uint16_t table_collision = 0;
    uint8_t bank_collision = 0;
  };
  std::map<uint64_t, CorePlant> core_plants;
  std::map<uint64_t, uint8_t> fabric_plants;   // buffer collisions per path

  std::function<void(const Outputs&)> on_core_edge;
  std::function<void(const Outputs&)> on_fabric_edge;
  std::function<void()> on_step;

 private:
  Options options_;
  Settings settings_;
  std::vector<std::unique_ptr<Dut>> duts_;
  Inputs pending_;
  bool last_boundary_ = false;
  bool reset_released_ = false;
  bool sdram_powered_ = false;
  bool burst_open_ = false;
};

}  // namespace tb
