#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <string>
#include <vector>

#include "Vsensor_bus.h"
#include "verilated.h"
#include "checks.h"

// BUS TIMING IN CORE CYCLES
// Fast-mode limits at 53.76 MHz, rounded up to whole cycles.
static const double CYCLE_NS = 1000.0 / 53.76;
static const int64_t LOW_MIN = 70;         // tLOW 1.3 us
static const int64_t HIGH_MIN = 33;        // tHIGH 0.6 us
static const int64_t START_HOLD_MIN = 33;  // tHD;STA 0.6 us
static const int64_t STOP_SETUP_MIN = 33;  // tSU;STO 0.6 us
static const int64_t BUS_FREE_MIN = 70;    // tBUF 1.3 us
static const int64_t DATA_SETUP_MIN = 6;   // tSU;DAT 100 ns

// SENSOR MODEL
// A slave that answers a read of two bytes, code bits 15:8 first, and
// stretches the clock after each acknowledge when asked to.
struct Sensor {
  unsigned address = 0x48;
  uint16_t code = 0;
  int64_t stretch = 0;
  bool stuck = false;                      // holds the data line low for good
  int held_falls = 0;                      // holds it low for this many clock falls
  bool clock_hung = false;                 // holds the clock low until let go

  enum State { IDLE, ADDRESS, ADDRESS_ACK, DATA, MASTER_ACK, DONE, IGNORE } state = IDLE;
  int bit = 0;
  unsigned shift = 0;
  int byte_index = 0;
  uint16_t sending = 0;
  bool master_ack = false;
  bool sda_low = false;
  int64_t scl_hold_until = 0;

  bool last_scl = true, last_sda = true;
  int64_t scl_rise = -1000, scl_fall = -1000, sda_change = -1000, start_time = -1000, stop_time = -1000;
  bool after_start = false;

  std::vector<uint16_t> sent;
  std::vector<int64_t> starts;
  int nacks = 0;
  std::map<std::string, int64_t> timing_misses;
  std::map<std::string, int64_t> shortest;

  bool scl_held(int64_t now) const { return clock_hung || now < scl_hold_until; }
  bool sda_held() const { return sda_low || stuck || held_falls > 0; }

  void timing(const char *name, int64_t value, int64_t limit) {
    auto found = shortest.find(name);
    if (found == shortest.end() || value < found->second)
      shortest[name] = value;
    if (value < limit)
      timing_misses[name]++;
  }

  void drive_bit() {
    unsigned value = byte_index == 0 ? sending >> 8 : sending & 0xff;
    sda_low = !((value >> (7 - bit)) & 1);
  }

  void observe(int64_t now, bool scl, bool sda) {
    bool scl_rose = scl && !last_scl, scl_fell = !scl && last_scl;
    bool sda_rose = sda && !last_sda, sda_fell = !sda && last_sda;
    if (sda != last_sda)
      sda_change = now;

    if (scl && last_scl && sda_fell) {
      timing("tBUF", now - stop_time, BUS_FREE_MIN);
      state = ADDRESS;
      bit = 0;
      shift = 0;
      start_time = now;
      after_start = true;
      starts.push_back(now);
    } else if (scl && last_scl && sda_rose) {
      timing("tSU;STO", now - scl_rise, STOP_SETUP_MIN);
      // A stop may come at any time, and an idle sensor ignores it
      if (state == DONE)
        sent.push_back(sending);
      else if (state != IGNORE && state != IDLE)
        fail("protocol", "STOP inside a transaction");
      state = IDLE;
      sda_low = false;
      stop_time = now;
    }

    if (scl_rose) {
      timing("tLOW", now - scl_fall, LOW_MIN);
      if (state == ADDRESS || state == MASTER_ACK)
        timing("tSU;DAT", now - sda_change, DATA_SETUP_MIN);
      if (state == ADDRESS) {
        shift = (shift << 1) | (sda ? 1 : 0);
        bit++;
      } else if (state == MASTER_ACK) {
        master_ack = !sda;
      }
      scl_rise = now;
    }

    if (scl_fell) {
      if (held_falls > 0)
        held_falls--;
      timing("tHIGH", now - scl_rise, HIGH_MIN);
      if (after_start)
        timing("tHD;STA", now - start_time, START_HOLD_MIN);
      after_start = false;
      scl_fall = now;
      switch (state) {
        case ADDRESS:
          if (bit == 8) {
            if ((shift >> 1) == address && (shift & 1)) {
              sda_low = true;
              state = ADDRESS_ACK;
            } else {
              nacks++;
              state = IGNORE;
            }
          }
          break;
        case ADDRESS_ACK:
          state = DATA;
          byte_index = 0;
          bit = 0;
          sending = code;
          drive_bit();
          scl_hold_until = now + stretch;
          break;
        case DATA:
          bit++;
          if (bit == 8) {
            sda_low = false;
            state = MASTER_ACK;
          } else {
            drive_bit();
          }
          break;
        case MASTER_ACK:
          if (byte_index == 0 && master_ack) {
            byte_index = 1;
            bit = 0;
            state = DATA;
            drive_bit();
            scl_hold_until = now + stretch;
          } else if (!master_ack) {
            // A NACK ends a read after any byte. The master's bus recovery
            // after a reset in mid-read gives one after the first byte.
            state = DONE;
          } else {
            fail("protocol", byte_index == 0 ? "master NACK after the first byte" : "master ACK after the last byte");
            state = IGNORE;
          }
          break;
        default:
          break;
      }
    }
    last_scl = scl;
    last_sda = sda;
  }
};

// BENCH
// A change of one of the master's own pulls, seen after a clock edge.
struct PinEvent {
  int64_t time;
  bool clock;
  bool low;
  bool clock_low;                          // master's clock pull after the edge
};

struct Bench {
  Vsensor_bus *top = new Vsensor_bus;
  Sensor sensor;
  int64_t now = 0;
  bool ready_seen = false;
  uint32_t data_seen = 0;
  bool scl_pulled = false;
  bool sda_pulled = false;
  std::vector<PinEvent> pin_events;

  void lines() {
    bool scl = !(top->scl_low || sensor.scl_held(now));
    bool sda = !(top->sda_low || sensor.sda_held());
    sensor.observe(now, scl, sda);
    top->scl = !(top->scl_low || sensor.scl_held(now));
    top->sda = !(top->sda_low || sensor.sda_held());
  }

  void record_pins() {
    if (top->scl_low != scl_pulled)
      pin_events.push_back({now, true, bool(top->scl_low), bool(top->scl_low)});
    if (top->sda_low != sda_pulled)
      pin_events.push_back({now, false, bool(top->sda_low), bool(top->scl_low)});
    scl_pulled = top->scl_low;
    sda_pulled = top->sda_low;
  }

  bool lines_released() const { return !top->scl_low && !top->sda_low; }

  void cycle() {
    ready_seen = top->bus_ready;
    data_seen = top->bus_read_data;
    top->core_clock = 1;
    top->eval();
    now++;
    record_pins();
    lines();
    top->eval();
    top->core_clock = 0;
    top->eval();
  }

  void run(int64_t cycles) {
    while (cycles--)
      cycle();
  }

  uint32_t access(bool write, uint8_t address, uint32_t data = 0) {
    top->bus_select = 1;
    top->bus_write = write;
    top->bus_address = address;
    top->bus_write_data = data;
    int cycles = 0;
    do {
      cycle();
      if (++cycles > 64) {
        fail("bus_timeout", "no bus_ready within 64 core cycles");
        break;
      }
    } while (!ready_seen);
    top->bus_select = 0;
    top->bus_write = 0;
    return data_seen;
  }
  uint32_t read(uint8_t address) { return access(false, address); }
  void write(uint8_t address, uint32_t data) { access(true, address, data); }

  uint32_t reads_completed() { return read(0x05) >> 16; }

  // Runs until the master changes a line, and gives the index of that change.
  size_t wait_pin_event(int64_t cycles) {
    size_t seen = pin_events.size();
    int64_t end = now + cycles;
    while (pin_events.size() == seen && now < end)
      cycle();
    return seen;
  }

  bool wait_reads(uint32_t count, int64_t cycles) {
    int64_t end = now + cycles;
    while (now < end) {
      if (reads_completed() >= count)
        return true;
      run(200);
    }
    return false;
  }
};

static unsigned expected_axis(uint16_t code, uint16_t base, uint16_t scale) {
  int64_t value = (int64_t(int16_t(code)) - int64_t(int16_t(base))) * int64_t(scale);
  value = value >= 0 ? value >> 8 : -((-value + 255) >> 8);
  return unsigned(std::clamp<int64_t>(value, 0, 96));
}

// TESTS
static void test_reset_values(Bench &bench) {
  bench.top->board_reset_n = 0;
  bench.top->core_reset_n = 0;
  bench.top->configuration_reset_n = 0;
  bench.top->write_block = 0;
  bench.run(5);
  bench.top->board_reset_n = 1;
  bench.top->core_reset_n = 1;
  bench.top->configuration_reset_n = 1;

  // first cycle after the reset
  uint32_t control = bench.read(0x00);
  check(control == (planted("expect_reset_value") ? 0x4900u : 0x4800u), "reset_value",
        "register 0x00 reads " + std::to_string(control));
  check(bench.read(0x01) == 5250, "reset_value", "poll interval does not read 5250");
  check(bench.read(0x02) == 0, "reset_value", "base does not read 0");
  check(bench.read(0x03) == 256, "reset_value", "scale does not read 256");
  for (uint8_t address = 0x04; address <= 0x08; address++)
    check(bench.read(address) == 0, "reset_value", "status register " + std::to_string(address) + " not 0");
  check(bench.top->scl_low == 0 && bench.top->sda_low == 0, "reset_lines", "bus lines pulled after reset");
}

struct ConversionCase {
  uint16_t code, base, scale;
};

static void test_conversion(Bench &bench) {
  const ConversionCase cases[] = {
      {40, 0, 256},           {0xffc4, 0xff9c, 256},  {50, 0, 0x0180},        {100, 0, 256},
      {0xfffb, 0, 256},       {0x7fff, 0x8000, 256},  {0x8000, 0x7fff, 256},  {3, 0, 0x0055},
      {4, 0, 0x0055},         {0x0c80, 0x0a00, 0x0026}, {0x1234, 0x1200, 0x0100}, {0x0200, 0x0100, 0x7fff},
  };
  bench.write(0x01, 2);
  uint32_t count = bench.reads_completed();
  for (const auto &each : cases) {
    bench.write(0x00, 0x4800);
    bench.write(0x02, each.base);
    bench.write(0x03, each.scale);
    bench.sensor.code = each.code;
    bench.write(0x00, 0x4801);
    count++;
    if (!check(bench.wait_reads(count, 40000), "no_read", "no read completed"))
      return;
    bench.run(20);
    uint32_t last = bench.read(0x05);
    uint32_t axis = bench.read(0x06);
    unsigned expected = expected_axis(each.code, each.base, each.scale);
    if (planted("expect_axis") && each.code == 50)
      expected++;
    char text[160];
    std::snprintf(text, sizeof text, "code 0x%04x base 0x%04x scale 0x%04x: read 0x%04x axis %u, expected %u",
                  each.code, each.base, each.scale, last & 0xffff, axis & 0x7f, expected);
    check((last & 0xffff) == (planted("expect_code") ? each.code ^ 1 : each.code), "code", text);
    check((axis & 0x7f) == expected, "axis", text);
    check((axis & 0x80) != 0, "valid", "valid bit not set after a read");
    check(bench.top->temperature_axis == (axis & 0x7f) && bench.top->temperature_valid, "axis_port",
          "temperature_axis port differs from the register");
    check(bench.sensor.sent.back() == each.code, "code", "the sensor did not finish the read");
    count = bench.reads_completed();
  }
  check(bench.read(0x04) == 0, "errors", "NACKs counted with the right address");
  bench.write(0x00, 0x4800);
  check((bench.read(0x06) & 0x80) == 0, "valid", "valid bit kept after the poll is disabled");
}

static void test_clock_stretch(Bench &bench) {
  bench.sensor.stretch = 600;
  bench.sensor.code = 0xa53c;
  bench.write(0x02, 0xa500);
  bench.write(0x03, 0x0080);
  uint32_t count = bench.reads_completed();
  bench.write(0x00, 0x4801);
  check(bench.wait_reads(count + 2, 60000), "no_read", "no read completed with a stretched clock");
  check((bench.read(0x05) & 0xffff) == 0xa53c, "code", "wrong code with a stretched clock");
  check((bench.read(0x06) & 0x7f) == expected_axis(0xa53c, 0xa500, 0x0080), "axis", "wrong axis value");
  bench.write(0x00, 0x4800);
  bench.run(5000);
  bench.sensor.stretch = 0;
}

static void test_nack(Bench &bench) {
  bench.write(0x04, 0);
  uint32_t reads = bench.reads_completed();
  uint32_t last = bench.read(0x05) & 0xffff;
  int nacks = bench.sensor.nacks;
  bench.write(0x00, 0x4901);
  bench.run(40000);
  bench.write(0x00, 0x4900);
  bench.run(8000);
  int given = bench.sensor.nacks - nacks;
  uint32_t errors = bench.read(0x04);
  if (planted("expect_errors"))
    given++;
  check(given >= 3, "nack", "only " + std::to_string(given) + " polls reached the sensor");
  check(errors == uint32_t(given), "errors",
        "error counter " + std::to_string(errors) + " after " + std::to_string(given) + " NACKs");
  check(bench.reads_completed() == reads, "reads", "reads counted on a NACK");
  check((bench.read(0x05) & 0xffff) == last, "code", "code changed on a NACK");
  check((bench.read(0x06) & 0x80) == 0, "valid", "valid bit set with no code read since the poll enable");
  uint32_t stale = planted("expect_stale_nack") ? 0 : 0x10000;
  check(bench.read(0x08) == stale, "stale", "0x08 reads " + std::to_string(bench.read(0x08)) + " after a NACK");
  bench.write(0x04, 0);
  check(bench.read(0x04) == 0, "errors", "a write does not clear the error counter");
}

static void test_poll_interval(Bench &bench) {
  bench.sensor.code = 0x0100;
  bench.write(0x01, 64);
  size_t first = bench.sensor.starts.size();
  bench.write(0x00, 0x4801);
  bench.run(64 * 1024 * 4 + 20000);
  bench.write(0x00, 0x4800);
  const auto &starts = bench.sensor.starts;
  check(starts.size() >= first + 4, "poll", "fewer than four polls in four intervals");
  for (size_t index = first + 1; index < starts.size(); index++) {
    int64_t spacing = starts[index] - starts[index - 1];
    int64_t longest = planted("expect_poll") ? 64 * 1024 : 64 * 1024 * 11 / 10;
    check(spacing >= 64 * 1024 && spacing <= longest, "poll",
          "polls " + std::to_string(spacing) + " core cycles apart for an interval of 65,536");
  }
  bench.write(0x01, 2);
  bench.run(8000);
}

static void test_core_reset(Bench &bench) {
  // reset while the sensor drives a zero bit of the first byte
  bench.sensor.code = 0x0f0f;
  bench.write(0x01, 2);
  bench.write(0x00, 0x4801);
  int64_t end = bench.now + 40000;
  while (!(bench.sensor.state == Sensor::DATA && bench.sensor.bit == 2) && bench.now < end)
    bench.cycle();
  bench.run(20);
  bench.top->core_reset_n = 0;
  bench.run(10);
  bench.top->core_reset_n = 1;

  // first cycle after the reset: settings kept, status cleared, polling
  // resumes without a host write
  check(bench.read(0x00) == 0x4801, "kept_setting", "poll enable or address lost by a core reset");
  check(bench.read(0x01) == (planted("expect_kept") ? 3u : 2u), "kept_setting", "poll interval lost by a core reset");
  check(bench.read(0x05) == 0, "reset_value", "reads and code not cleared by a core reset");

  bench.sensor.code = 0x3344;
  for (uint32_t count = 1; count <= 3; count++) {
    if (!check(bench.wait_reads(count, 40000), "no_read", "no read completed after a core reset"))
      return;
    char text[80];
    std::snprintf(text, sizeof text, "read %u after a core reset gives code 0x%04x", count,
                  bench.read(0x05) & 0xffff);
    check((bench.read(0x05) & 0xffff) == 0x3344, "code_after_reset", text);
  }
  bench.write(0x00, 0x4800);
  bench.run(8000);
}

// RESETS AT THE BUS
// A core reset acts on the fourth clock edge after it is asserted, and the
// wind-down then takes at most three quarters, the first of which can wait
// two cycles for the synchronized clock line.
static const int64_t QUARTER = 36;
static const int64_t ORDINARY_EDGES = 3;
static const int64_t WIND_DOWN_MAX = ORDINARY_EDGES + 3 * QUARTER + 2;

static int64_t timing_miss_total(const Sensor &sensor) {
  int64_t total = 0;
  for (const auto &entry : sensor.timing_misses)
    total += entry.second;
  return total;
}

// Checks the master's line changes since a reset: both lines released by the
// end of the wind-down, one line per edge, and the data changed only under a
// low clock once the engine has taken the reset.
static int64_t check_wind_down(Bench &bench, size_t from, int64_t reset_time, const char *where) {
  int64_t limit = planted("expect_wind_down") ? WIND_DOWN_MAX - QUARTER : WIND_DOWN_MAX;
  int64_t last = reset_time;
  const auto &events = bench.pin_events;
  for (size_t index = from; index < events.size(); index++) {
    const PinEvent &event = events[index];
    last = event.time;
    if (event.time <= reset_time + ORDINARY_EDGES)
      continue;
    if (index > from && events[index - 1].time == event.time)
      fail("wind_down", std::string(where) + ": both lines changed on one edge");
    if (!event.clock && !event.clock_low)
      fail("wind_down", std::string(where) + ": data changed while the clock was released");
  }
  check(bench.lines_released(), "wind_down", std::string(where) + ": lines still pulled after the wind-down");
  check(last - reset_time <= limit, "wind_down",
        std::string(where) + ": last change " + std::to_string(last - reset_time) + " cycles after the reset");
  return last - reset_time;
}

struct SweepResult {
  int resets = 0;
  int recoveries = 0;
  int64_t longest = 0;
};

// Cuts one poll with a core reset a number of cycles after the master's first
// line change, then checks the wind-down and the read that follows.
static void cut_poll(Bench &bench, int64_t offset, int64_t length, int held_falls, SweepResult &result) {
  char where[96];
  std::snprintf(where, sizeof where, "reset %lld cycles into a %s for %lld cycles", (long long)offset,
                held_falls ? "recovery" : "read", (long long)length);
  uint16_t code = uint16_t(0x5a0f ^ (offset * 0x0101));
  int64_t misses = timing_miss_total(bench.sensor);
  bench.sensor.code = code;
  bench.sensor.held_falls = held_falls;

  size_t first = bench.wait_pin_event(20000);
  if (!check(first < bench.pin_events.size(), "no_poll", std::string(where) + ": no poll"))
    return;
  bench.run(offset);
  int64_t reset_time = bench.now;
  size_t from = bench.pin_events.size();
  bench.top->core_reset_n = 0;
  bench.run(length);
  bench.top->core_reset_n = 1;
  bench.run(std::max<int64_t>(WIND_DOWN_MAX - length, 0) + 20);
  result.longest = std::max(result.longest, check_wind_down(bench, from, reset_time, where));
  result.resets++;

  if (!check(bench.wait_reads(1, 40000), "read_after_reset", std::string(where) + ": no read completed"))
    return;
  uint32_t last = bench.read(0x05) & 0xffff;
  check(last == code, "read_after_reset", std::string(where) + ": wrong code " + std::to_string(last));
  uint32_t recovery = bench.read(0x07);
  check((recovery >> 16) == 0, "recovery_status", std::string(where) + ": a recovery left the data line low");
  result.recoveries += recovery & 0xffff;
  check(timing_miss_total(bench.sensor) == misses, "timing", std::string(where) + ": a fast-mode limit missed");
}

static void test_reset_sweep(Bench &bench) {
  bench.sensor.stretch = 0;
  bench.write(0x01, 2);
  bench.write(0x00, 0x4801);
  SweepResult result;

  // A read takes 115 quarters and a recovery 41. A step of one quarter and a
  // cycle moves the reset through every cycle of a quarter as it goes.
  for (int64_t offset = 0; offset < 115 * QUARTER + 80; offset += QUARTER + 1)
    cut_poll(bench, offset, offset % 2 ? 1 : 200, 0, result);
  for (int64_t offset = 0; offset < 41 * QUARTER + 40; offset += QUARTER + 1)
    cut_poll(bench, offset, offset % 2 ? 1 : 200, 5, result);

  std::printf("     %d core resets, longest wind-down %lld cycles (%.0f ns), %d recoveries after them\n", result.resets,
              (long long)result.longest, result.longest * CYCLE_NS, result.recoveries);
  bench.write(0x00, 0x4800);
  bench.run(8000);
}

// A reset held for longer than a poll interval starts no poll, and a
// configuration reset winds the lines down like a core reset.
static bool only_wind_down_since(Bench &bench, size_t from, int64_t reset_time) {
  return bench.pin_events.size() == from || bench.pin_events.back().time - reset_time <= WIND_DOWN_MAX;
}

static void cut_with_resets(Bench &bench, int64_t offset, bool configuration, int64_t length, const char *where) {
  if (!check(bench.wait_pin_event(20000) < bench.pin_events.size(), "no_poll", std::string(where) + ": no poll"))
    return;
  bench.run(offset);
  bool scl_before = bench.top->scl_low, sda_before = bench.top->sda_low;
  int64_t reset_time = bench.now;
  size_t from = bench.pin_events.size();
  bench.top->core_reset_n = 0;
  bench.top->configuration_reset_n = !configuration;
  bench.run(1);
  bool same = bench.top->scl_low == scl_before && bench.top->sda_low == sda_before;
  check(planted("expect_reset_hold") ? !same : same, "reset_hold", std::string(where) + ": lines changed at once");
  bench.run(length);
  check(only_wind_down_since(bench, from, reset_time), "reset_hold", std::string(where) + ": a poll started in reset");
  bench.top->core_reset_n = 1;
  bench.top->configuration_reset_n = 1;
  check_wind_down(bench, from, reset_time, where);
}

static void test_reset_hold(Bench &bench) {
  bench.sensor.code = 0x0ff0;
  bench.write(0x01, 0);
  bench.write(0x00, 0x4801);
  cut_with_resets(bench, 20 * QUARTER + 5, false, 5000, "core reset held for 5,000 cycles");
  check(bench.wait_reads(1, 20000) && (bench.read(0x05) & 0xffff) == 0x0ff0, "read_after_reset",
        "no read after the held core reset");

  // the host reset command clears the settings and resets the core with them
  cut_with_resets(bench, 7 * QUARTER + 20, true, 300, "configuration reset");
  check(bench.read(0x00) == 0x4800, "reset_hold", "poll enable kept through a configuration reset");
  size_t from = bench.pin_events.size();
  bench.run(5000);
  check(bench.pin_events.size() == from, "reset_hold", "a poll after the configuration reset cleared the enable");
}

// RESET AFTER A STOP
// At a poll interval of 0 the next start follows a stop's data release by
// two quarters and three cycles. A core reset that the engine takes from the
// last cycles of stop quarter 2 to the end of stop quarter 3 must not shorten
// that, whatever its length.
static const int64_t BUS_FREE = 2 * QUARTER + 3;

// Time of the master's next data release with the clock released
static int64_t next_stop_release(Bench &bench, int64_t cycles) {
  int64_t end = bench.now + cycles;
  size_t from = bench.pin_events.size();
  while (bench.now < end) {
    bench.cycle();
    for (; from < bench.pin_events.size(); from++) {
      const PinEvent &event = bench.pin_events[from];
      if (!event.clock && !event.low && !event.clock_low)
        return event.time;
    }
  }
  return -1;
}

static void test_reset_after_stop(Bench &bench) {
  bench.sensor.code = 0x6c93;
  bench.write(0x01, 0);
  bench.write(0x00, 0x4801);
  int64_t first = next_stop_release(bench, 20000);
  int64_t second = next_stop_release(bench, 20000);
  if (!check(first >= 0 && second >= 0, "no_read", "no two stops at a poll interval of 0"))
    return;
  int64_t period = second - first;
  int64_t least = planted("expect_bus_free") ? BUS_FREE + 1 : BUS_FREE;
  int64_t shortest = period;
  int resets = 0;

  // The reset is asserted 8 cycles before to 40 cycles after the release it
  // aims at, and the engine takes it on the fourth edge.
  for (int64_t offset = -8; offset <= QUARTER + 4; offset++) {
    char where[96];
    int64_t length = 1 + (offset + 8) * 7 % 40;
    std::snprintf(where, sizeof where, "reset %lld cycles from a stop's data release for %lld cycles",
                  (long long)offset, (long long)length);
    int64_t release = next_stop_release(bench, 20000);
    if (!check(release >= 0, "no_read", std::string(where) + ": no stop"))
      return;
    int64_t aimed = release + period;
    bench.run(aimed + offset - bench.now);
    int64_t misses = timing_miss_total(bench.sensor);
    size_t starts = bench.sensor.starts.size();
    bench.top->core_reset_n = 0;
    bench.run(length);
    bench.top->core_reset_n = 1;
    bench.run(std::max<int64_t>(aimed + 1 - bench.now, 0));
    int64_t stop = bench.sensor.stop_time;
    if (!check(bench.wait_reads(1, 20000), "read_after_reset", std::string(where) + ": no read completed"))
      return;
    check(timing_miss_total(bench.sensor) == misses, "timing", std::string(where) + ": a fast-mode limit missed");
    resets++;

    // A reset taken before the release leaves no stop to time
    if (stop < aimed || bench.sensor.starts.size() <= starts)
      continue;
    int64_t free = bench.sensor.starts[starts] - stop;
    shortest = std::min(shortest, free);
    check(free >= least, "bus_free",
          std::string(where) + ": start " + std::to_string(free) + " cycles after the stop");
  }
  std::printf("     %d core resets about a stop, shortest bus free time after them %lld cycles (%.0f ns)\n", resets,
              (long long)shortest, shortest * CYCLE_NS);
  bench.write(0x00, 0x4800);
  bench.write(0x01, 2);
  bench.run(8000);
}

// Expected line changes of a recovery, and the cycles since the change
// before, with a line that rises at once.
static std::vector<PinEvent> recovery_edges() {
  std::vector<PinEvent> edges = {{0, true, true, true}};
  for (int pulse = 0; pulse < 9; pulse++) {
    edges.push_back({2 * QUARTER, true, false, false});
    edges.push_back({2 * QUARTER + 2, true, true, true});
  }
  edges.push_back({QUARTER, false, true, true});
  edges.push_back({QUARTER, true, false, false});
  edges.push_back({planted("expect_recovery_pins") ? QUARTER : QUARTER + 2, false, false, false});
  return edges;
}

static void check_recovery_edges(Bench &bench, size_t first, const char *where) {
  auto expected = recovery_edges();
  const auto &events = bench.pin_events;
  if (!check(events.size() >= first + expected.size(), "recovery_pins",
             std::string(where) + ": " + std::to_string(events.size() - first) + " line changes"))
    return;
  for (size_t index = 0; index < expected.size(); index++) {
    const PinEvent &event = events[first + index];
    int64_t gap = index ? event.time - events[first + index - 1].time : 0;
    char text[160];
    std::snprintf(text, sizeof text, "%s: change %zu is %s %s after %lld cycles, expected %s %s after %lld", where,
                  index, event.clock ? "clock" : "data", event.low ? "low" : "released", (long long)gap,
                  expected[index].clock ? "clock" : "data", expected[index].low ? "low" : "released",
                  (long long)expected[index].time);
    check(event.clock == expected[index].clock && event.low == expected[index].low && gap == expected[index].time,
          "recovery_pins", text);
  }
}

static bool wait_stuck_count(Bench &bench, uint32_t count, int64_t cycles) {
  int64_t end = bench.now + cycles;
  while (bench.now < end) {
    if ((bench.read(0x07) >> 16) >= count)
      return true;
    bench.run(200);
  }
  return false;
}

static void test_recovery(Bench &bench) {
  bench.write(0x00, 0x4800);
  bench.run(8000);
  bench.write(0x01, 2);
  uint32_t before = bench.read(0x07);
  uint32_t errors = bench.read(0x04);
  uint32_t last = bench.read(0x05);

  // a sensor that never lets go: nine pulses and a stop, then no start
  bench.sensor.stuck = true;
  bench.run(10);
  size_t starts = bench.sensor.starts.size();
  bench.write(0x00, 0x4801);
  size_t first = bench.wait_pin_event(20000);
  check(wait_stuck_count(bench, (before >> 16) + 1, 20000), "recovery_status", "no recovery ended");
  check_recovery_edges(bench, first, "recovery with the data held");
  check(bench.pin_events.size() == first + recovery_edges().size(), "recovery_pins",
        "the lines changed after a recovery that left the data line low");
  check(bench.sensor.starts.size() == starts, "recovery_pins", "a start after a recovery that left the data low");
  check(bench.lines_released(), "recovery_pins", "lines pulled after the recovery");
  uint32_t recovery = bench.read(0x07);
  uint32_t stuck_expected = (before >> 16) + (planted("expect_recovery_count") ? 2 : 1);
  check((recovery & 0xffff) == (before & 0xffff) + 1 && (recovery >> 16) == stuck_expected, "recovery_status",
        "register 0x07 reads " + std::to_string(recovery));
  check((bench.read(0x06) & 0x100) != 0, "recovery_status", "bit 8 of 0x06 clear after a recovery that failed");
  check(bench.read(0x04) == errors, "recovery_status", "a recovery counted as a NACK");
  check(bench.read(0x05) == last, "recovery_status", "a recovery changed the code or the read count");

  // the next poll tries again
  check(wait_stuck_count(bench, (before >> 16) + 2, 20000), "recovery_status", "no second recovery");

  // a free line gives a plain read, which clears the status bit
  bench.sensor.stuck = false;
  bench.sensor.code = 0x1234;
  check(bench.wait_reads((last >> 16) + 1, 20000), "no_read", "no read after the line was freed");
  check((bench.read(0x05) & 0xffff) == 0x1234, "code", "wrong code after the line was freed");
  check((bench.read(0x06) & 0x100) == 0, "recovery_status", "bit 8 of 0x06 kept after a start");
  check(bench.read(0x07) == before + 0x00020002, "recovery_status", "a recovery on a free line");

  // a sensor that lets go within the pulses: a stop, and the start two
  // quarters and three cycles later
  bench.sensor.held_falls = 4;
  bench.sensor.code = 0x00ff;
  uint32_t reads = bench.reads_completed();
  first = bench.wait_pin_event(20000);
  check(bench.wait_reads(reads + 1, 20000), "no_read", "no read after a recovery");
  check_recovery_edges(bench, first, "recovery that frees the line");
  size_t start = first + recovery_edges().size();
  if (check(bench.pin_events.size() > start, "recovery_pins", "no start after a recovery")) {
    const PinEvent &event = bench.pin_events[start];
    check(!event.clock && event.low && event.time - bench.pin_events[start - 1].time == 2 * QUARTER + 3, "recovery_pins",
          "the start does not follow the stop by two quarters and three cycles");
  }
  check((bench.read(0x05) & 0xffff) == 0x00ff, "code", "wrong code after a recovery");
  check(bench.read(0x07) == before + 0x00020003, "recovery_status", "recovery that frees the line miscounted");

  // a recovery and its read finish after the poll enable is cleared
  bench.sensor.held_falls = 3;
  reads = bench.reads_completed();
  bench.wait_pin_event(20000);
  bench.write(0x00, 0x4800);
  check(bench.wait_reads(reads + 1, 20000), "no_read", "a cleared poll enable cut a recovery or its read");
  bench.run(8000);
}

// CLOCK-LOW TIMEOUT
// A hung sensor takes the clock in a low half and keeps it. The engine must
// act at the end of the cycle after its stall timer has counted the whole
// timeout: both lines released, no start or stop, 0x08 counting one with the
// stale bit, and the code, the counts and the axis left as they were. A read
// of 0x08 in that cycle still returns the old value, and one two cycles later
// the new. Let go, the sensor is read again by the next poll or the one after
// its recovery, and that read clears the stale bit. The codes map to axis
// values 0 to 60, so a changed axis shows.
static const int64_t CLOCK_TIMEOUT = 1344512;

// The sensor lets go a quarter after each timeout. A release within a few
// cycles of it would give the sensor a data change just before its clock
// rises, which it would count against its own setup time.
struct Held {
  uint32_t timeouts = 0;   // as 0x08 counts them since the last core reset
  uint32_t total = 0;
  int64_t longest = 0;   // stall to timeout, in cycles
};

// Index of the master's next change of the clock to the given level, the
// number of changes if it does not come within the cycles given
static size_t next_clock_change(Bench &bench, size_t from, bool low, int64_t cycles) {
  int64_t end = bench.now + cycles;
  for (;;) {
    const auto &events = bench.pin_events;
    for (size_t index = from; index < events.size(); index++)
      if (events[index].clock && events[index].low == low)
        return index;
    if (bench.now >= end)
      return events.size();
    bench.cycle();
  }
}

// Holds the clock from the master's fall that begins low half number `fall`
// of the poll (0 for bit 0, 27 for the stop) to just after the timeout.
// A sensor that holds the data for some falls makes the poll a recovery, in
// which fall 0 begins pulse 0 and fall 9 the stop.
static void hold_at_fall(Bench &bench, int fall, Held &held, int data_falls = 0) {
  char where[64];
  std::snprintf(where, sizeof where, "clock held from fall %d of a %s", fall, data_falls ? "recovery" : "read");
  uint16_t code = uint16_t(0x3c00 | fall * 9);
  bench.sensor.code = code;
  uint32_t reads = bench.read(0x05);
  uint32_t errors = bench.read(0x04);
  uint32_t axis = bench.read(0x06);
  uint32_t recoveries = bench.read(0x07);

  bench.sensor.held_falls = data_falls;
  size_t first = bench.wait_pin_event(20000);
  if (!check(first < bench.pin_events.size(), "no_poll", std::string(where) + ": no poll"))
    return;
  size_t pull = next_clock_change(bench, first, true, 8 * QUARTER);
  for (int count = 1; count <= fall && pull < bench.pin_events.size(); count++)
    pull = next_clock_change(bench, pull + 1, true, 8 * QUARTER);
  if (!check(pull < bench.pin_events.size(), "timeout", std::string(where) + ": the fall never came"))
    return;
  bench.sensor.clock_hung = true;
  size_t starts = bench.sensor.starts.size();
  size_t release = next_clock_change(bench, pull, false, 4 * QUARTER);
  if (!check(release < bench.pin_events.size(), "timeout", std::string(where) + ": the master did not release the clock")) {
    bench.sensor.clock_hung = false;
    return;
  }
  int64_t released = bench.pin_events[release].time;
  bool data_low = bench.top->sda_low;
  int64_t acts = released + CLOCK_TIMEOUT + (planted("expect_timeout_cycle") ? 2 : 1);

  // Each access samples on the first edge after it starts
  bench.run(acts - 1 - bench.now);
  uint32_t before = bench.read(0x08);
  uint32_t after = bench.read(0x08);
  check(before == held.timeouts && after == ((held.timeouts + 1) | 0x10000), "timeout",
        std::string(where) + ": 0x08 reads " + std::to_string(before) + " in the timeout cycle and " +
            std::to_string(after) + " two cycles later");
  check(bench.pin_events.size() == release + 1 + data_low && bench.lines_released(), "timeout",
        std::string(where) + ": the lines are not released by the timeout alone");
  if (data_low && bench.pin_events.size() > release + 1)
    check(bench.pin_events[release + 1].time == acts, "timeout",
          std::string(where) + ": data released " + std::to_string(bench.pin_events[release + 1].time - released) +
              " cycles after the clock");
  check(bench.read(0x05) == reads && bench.read(0x04) == errors && bench.read(0x06) == axis, "timeout_kept",
        std::string(where) + ": the timeout changed the code, a count or the axis");
  check(bench.read(0x07) == recoveries + (data_falls ? 1u : 0u), "timeout_kept",
        std::string(where) + ": 0x07 reads " + std::to_string(bench.read(0x07)) + " after the timeout");
  check(bench.sensor.starts.size() == starts, "timeout", std::string(where) + ": a start while the clock was held");
  held.timeouts++;
  held.total++;
  held.longest = std::max(held.longest, acts - released);

  bench.run(QUARTER);
  bench.sensor.clock_hung = false;
  if (!check(bench.wait_reads((reads >> 16) + 1, 40000), "no_read", std::string(where) + ": no read after the release"))
    return;
  check((bench.read(0x05) & 0xffff) == code, "code", std::string(where) + ": wrong code after the release");
  check(bench.read(0x08) == held.timeouts, "timeout", std::string(where) + ": stale bit kept after a read");
}

// Held from before the poll, it stalls the first quarter of the start, or of
// the recovery if the sensor drives the data too. A recovery stalled in its
// entry is not counted, and one that gets going frees the line.
static void hold_from_idle(Bench &bench, bool data_held, Held &held) {
  const char *where = data_held ? "clock and data held before the poll" : "clock held before the poll";
  bench.write(0x00, 0x4800);
  bench.run(2000);
  bench.sensor.clock_hung = true;
  bench.sensor.held_falls = data_held ? 3 : 0;
  bench.sensor.code = data_held ? 0x3cc8 : 0x3c80;
  uint32_t reads = bench.read(0x05) >> 16;
  uint32_t recoveries = bench.read(0x07);
  size_t events = bench.pin_events.size();
  bench.write(0x00, 0x4801);
  bench.run(CLOCK_TIMEOUT + 2 * 1024 + 400);
  check(bench.pin_events.size() == events, "timeout", std::string(where) + ": the lines moved");
  check(bench.read(0x08) == ((held.timeouts + 1) | 0x10000), "timeout", std::string(where) + ": no timeout counted");
  check(bench.read(0x07) == recoveries, "timeout", std::string(where) + ": a recovery stalled in its entry counted");
  held.timeouts++;
  held.total++;
  bench.sensor.clock_hung = false;
  if (!check(bench.wait_reads(reads + 1, 40000), "no_read", std::string(where) + ": no read after the release"))
    return;
  check((bench.read(0x05) & 0xffff) == (data_held ? 0x3cc8u : 0x3c80u), "code",
        std::string(where) + ": wrong code after the release");
  check(bench.read(0x07) == recoveries + (data_held ? 1u : 0u), "timeout",
        std::string(where) + ": 0x07 after the release reads " + std::to_string(bench.read(0x07)));
  check(bench.read(0x08) == held.timeouts, "timeout", std::string(where) + ": stale bit kept after a read");
}

// A core reset while the sensor holds the clock in the high half of address
// bit 1, a zero from the master, leaves the wind-down waiting for the clock
// with the data low. Its timer starts only when the engine leaves the reset,
// which takes the two cycles of the reset synchronizer, so the data is
// released a timeout after that, and the timeout is counted and marked.
static void hold_in_wind_down(Bench &bench, Held &held) {
  const char *where = "wind-down held after a core reset";
  bench.sensor.code = 0x3ca0;
  size_t first = bench.wait_pin_event(20000);
  size_t pull = next_clock_change(bench, first, true, 8 * QUARTER);
  pull = next_clock_change(bench, pull + 1, true, 8 * QUARTER);
  if (!check(pull < bench.pin_events.size(), "timeout", std::string(where) + ": no fall before address bit 1"))
    return;
  bench.sensor.clock_hung = true;
  size_t release = next_clock_change(bench, pull, false, 4 * QUARTER);
  if (!check(release < bench.pin_events.size() && bench.top->sda_low, "timeout",
             std::string(where) + ": the master does not release the clock with the data low")) {
    bench.sensor.clock_hung = false;
    return;
  }
  bench.run(10);
  bench.top->core_reset_n = 0;
  bench.run(100);
  bench.top->core_reset_n = 1;
  int64_t leaves = bench.now + 2;
  size_t events = bench.pin_events.size();
  int64_t acts = leaves + CLOCK_TIMEOUT + 1;
  bench.run(acts - 1 - bench.now);
  check(bench.pin_events.size() == events && bench.top->sda_low, "timeout",
        std::string(where) + ": the data moved before the timeout");
  bench.run(2);
  check(bench.pin_events.size() == events + 1 && bench.lines_released() && bench.pin_events[events].time == acts,
        "timeout", std::string(where) + ": the data is not released a timeout after the engine leaves the reset");
  held.timeouts = 1;
  check(bench.read(0x08) == (held.timeouts | 0x10000), "timeout", std::string(where) + ": the timeout is not counted");
  held.total++;
  bench.run(QUARTER);
  bench.sensor.clock_hung = false;
  if (!check(bench.wait_reads(1, 40000), "no_read", std::string(where) + ": no read after the release"))
    return;
  check((bench.read(0x05) & 0xffff) == 0x3ca0, "code", std::string(where) + ": wrong code after the release");
  check(bench.read(0x08) == held.timeouts, "timeout", std::string(where) + ": stale bit kept after a read");
}

// A core reset just after a stop's data release leaves the wind-down in stop
// quarter 3. A sensor that then holds the clock stalls that quarter, and the
// wind-down times out as any other that waits for the clock.
static void hold_after_stop(Bench &bench, Held &held) {
  const char *where = "clock held in stop quarter 3 after a core reset";
  bench.sensor.code = 0x3cb4;
  if (!check(next_stop_release(bench, 20000) >= 0, "timeout", std::string(where) + ": no stop"))
    return;
  bench.run(5);
  bench.sensor.clock_hung = true;
  bench.top->core_reset_n = 0;
  bench.run(10);
  bench.top->core_reset_n = 1;
  bench.run(CLOCK_TIMEOUT + 100);
  held.timeouts = 1;
  check(bench.read(0x08) == (held.timeouts | 0x10000), "timeout", std::string(where) + ": the timeout is not counted");
  held.total++;
  bench.sensor.clock_hung = false;
  if (!check(bench.wait_reads(1, 40000), "no_read", std::string(where) + ": no read after the release"))
    return;
  check((bench.read(0x05) & 0xffff) == 0x3cb4, "code", std::string(where) + ": wrong code after the release");
  check(bench.read(0x08) == held.timeouts, "timeout", std::string(where) + ": stale bit kept after a read");
}

static void test_clock_timeout(Bench &bench) {
  bench.top->core_reset_n = 0;
  bench.run(5);
  bench.top->core_reset_n = 1;
  bench.run(10);
  bench.write(0x01, 2);
  bench.write(0x02, 0x3c00);
  bench.write(0x03, 0x0040);
  bench.write(0x00, 0x4801);
  Held held;
  for (int fall = 0; fall <= 27; fall++)
    hold_at_fall(bench, fall, held);
  hold_at_fall(bench, 3, held, 5);
  hold_at_fall(bench, 9, held, 5);
  hold_from_idle(bench, false, held);
  hold_from_idle(bench, true, held);
  hold_in_wind_down(bench, held);
  hold_after_stop(bench, held);
  std::printf("     %u clock-low timeouts, each %lld cycles after the stall began\n", held.total,
              (long long)held.longest);
  bench.write(0x00, 0x4800);
  bench.run(8000);
}

static void test_bus_timing(Bench &bench) {
  for (const auto &entry : bench.sensor.shortest)
    std::printf("     shortest %-8s %4lld cycles, %6.0f ns\n", entry.first.c_str(), (long long)entry.second,
                entry.second * CYCLE_NS);
  auto misses = bench.sensor.timing_misses;
  if (planted("bus_timing"))
    misses["tHIGH"]++;
  for (const auto &entry : misses)
    fail("timing", entry.first + " below the fast-mode limit " + std::to_string(entry.second) + " times");
}

// The board reset releases both lines at once, the one reset that can cut a
// phase short, so it runs after the timing summary.
static void test_board_reset(Bench &bench) {
  bench.sensor.code = 0x2222;
  bench.write(0x01, 2);
  bench.write(0x00, 0x4801);
  bench.wait_pin_event(20000);
  bench.run(7 * QUARTER + 10);
  check(bench.top->scl_low, "board_reset", "clock not pulled in the middle of a bit");
  bench.top->board_reset_n = 0;
  bench.top->configuration_reset_n = 0;
  bench.top->core_reset_n = 0;
  bench.top->eval();
  check(bench.lines_released(), "board_reset", "a board reset did not release the lines at once");
  bench.run(10);
  bench.top->board_reset_n = 1;
  bench.top->configuration_reset_n = 1;
  bench.top->core_reset_n = 1;
  bench.write(0x01, 2);
  bench.write(0x00, 0x4801);
  check(bench.wait_reads(1, 40000) && (bench.read(0x05) & 0xffff) == 0x2222, "board_reset",
        "no read after a board reset");
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);

  Bench bench;
  if (planted("model_address"))
    bench.sensor.address = 0x49;

  int status = run_tests<Bench>(bench, {
                                           {"sensor_reset_values", test_reset_values},
                                           {"sensor_conversion", test_conversion},
                                           {"sensor_clock_stretch", test_clock_stretch},
                                           {"sensor_nack", test_nack},
                                           {"sensor_poll_interval", test_poll_interval},
                                           {"sensor_core_reset", test_core_reset},
                                           {"sensor_reset_sweep", test_reset_sweep},
                                           {"sensor_reset_hold", test_reset_hold},
                                           {"sensor_reset_after_stop", test_reset_after_stop},
                                           {"sensor_recovery", test_recovery},
                                           {"sensor_clock_timeout", test_clock_timeout},
                                           {"sensor_bus_timing", test_bus_timing},
                                           {"sensor_board_reset", test_board_reset},
                                       });
  delete bench.top;
  return status;
}
