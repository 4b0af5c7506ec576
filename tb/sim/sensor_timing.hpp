#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "sim/clocks.hpp"

namespace tb {

// FAST-MODE TIMING AT THE SENSOR PINS
// Watches both lines as the sensor sees them. A phase that began before the
// last board reset is not judged, because the board reset is allowed to cut
// one short.
class SensorBusTiming {
 public:
  enum Figure { LOW, HIGH, START_HOLD, START_SETUP, DATA_SETUP, STOP_SETUP, BUS_FREE, FIGURES };
  static const char* name(Figure figure);
  static Time minimum(Figure figure);

  void observe(bool scl, bool sda, Time now);
  void excuse(Time now) { excused_ = now; }

  enum Kind { CLOCK_FALL, CLOCK_RISE, DATA_FALL, DATA_RISE, START, STOP };
  struct Event {
    Time time;
    Kind kind;
  };
  std::vector<Event> events;
  uint64_t count(Kind kind, Time from = 0, Time to = NEVER) const;

  std::array<Time, FIGURES> shortest = filled(NEVER);
  std::array<uint64_t, FIGURES> measured{};
  std::vector<std::string> errors;

  // Shortest of one figure over a stretch of time, NEVER if none was measured
  Time shortest_between(Figure figure, Time from, Time to) const;

 private:
  static std::array<Time, FIGURES> filled(Time value);
  void measure(Figure figure, Time from, Time now);
  void record(Time now, Kind kind);

  struct Measurement {
    Time end;
    Figure figure;
    Time length;
  };
  std::vector<Measurement> history_;

  bool scl_ = true;
  bool sda_ = true;
  Time clock_fell_ = -1;
  Time clock_rose_ = -1;
  Time data_changed_ = -1;
  Time started_ = -1;
  Time stopped_ = -1;
  bool hold_open_ = false;   // START seen, its clock fall not yet
  Time excused_ = -1;
};

}  // namespace tb
