#include "sim/sensor_timing.hpp"

#include <algorithm>
#include <cstdio>

namespace tb {

const char* SensorBusTiming::name(Figure figure) {
  static const char* names[FIGURES] = {"tLOW", "tHIGH", "tHD;STA", "tSU;STA", "tSU;DAT", "tSU;STO", "tBUF"};
  return names[figure];
}

Time SensorBusTiming::minimum(Figure figure) {
  static const Time minimums[FIGURES] = {1300 * NANOSECOND, 600 * NANOSECOND, 600 * NANOSECOND, 600 * NANOSECOND,
                                         100 * NANOSECOND,  600 * NANOSECOND, 1300 * NANOSECOND};
  return minimums[figure];
}

std::array<Time, SensorBusTiming::FIGURES> SensorBusTiming::filled(Time value) {
  std::array<Time, FIGURES> values;
  values.fill(value);
  return values;
}

void SensorBusTiming::record(Time now, Kind kind) { events.push_back({now, kind}); }

void SensorBusTiming::measure(Figure figure, Time from, Time now) {
  if (from < 0 || from <= excused_)
    return;
  Time length = now - from;
  measured[figure]++;
  shortest[figure] = std::min(shortest[figure], length);
  history_.push_back({now, figure, length});
  if (length < minimum(figure) && errors.size() < 20) {
    char text[160];
    std::snprintf(text, sizeof text, "%s of %.1f ns ending at %.3f us, fast mode needs %.0f ns", name(figure),
                  double(length) / NANOSECOND, double(now) / MICROSECOND, double(minimum(figure)) / NANOSECOND);
    errors.push_back(text);
  }
}

void SensorBusTiming::observe(bool scl, bool sda, Time now) {
  bool clock_rises = scl && !scl_;
  bool clock_falls = !scl && scl_;
  bool data_moves = sda != sda_;

  // A clock fall and a data change in one step count as fall first (hold of
  // zero, legal), a rise and a data change as data first (setup of zero).
  if (clock_falls) {
    record(now, CLOCK_FALL);
    measure(HIGH, clock_rose_, now);
    if (hold_open_)
      measure(START_HOLD, started_, now);
    hold_open_ = false;
    clock_fell_ = now;
  }

  if (data_moves) {
    record(now, sda ? DATA_RISE : DATA_FALL);
    if (scl_ && !clock_falls) {
      if (!sda) {
        record(now, START);
        measure(START_SETUP, clock_rose_, now);
        measure(BUS_FREE, stopped_, now);
        started_ = now;
        hold_open_ = true;
      } else {
        record(now, STOP);
        measure(STOP_SETUP, clock_rose_, now);
        stopped_ = now;
      }
    }
    data_changed_ = now;
  }

  if (clock_rises) {
    record(now, CLOCK_RISE);
    measure(LOW, clock_fell_, now);
    if (data_changed_ >= clock_fell_)
      measure(DATA_SETUP, data_changed_, now);
    clock_rose_ = now;
  }

  scl_ = scl;
  sda_ = sda;
}

uint64_t SensorBusTiming::count(Kind kind, Time from, Time to) const {
  return uint64_t(std::count_if(events.begin(), events.end(), [&](const Event& event) {
    return event.kind == kind && event.time >= from && event.time <= to;
  }));
}

Time SensorBusTiming::shortest_between(Figure figure, Time from, Time to) const {
  Time least = NEVER;
  for (const Measurement& measurement : history_)
    if (measurement.figure == figure && measurement.end >= from && measurement.end <= to)
      least = std::min(least, measurement.length);
  return least;
}

}  // namespace tb
