#pragma once

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Vtrace_unit.h"
#include "verilated.h"
#include "checks.h"
#include "sdram_model.h"

// REGISTERS
enum : uint8_t {
  REG_CONTROL = 0x00,
  REG_STATUS = 0x01,
  REG_WORDS = 0x02,
  REG_LOST = 0x03,
  REG_START = 0x04,
  REG_COUNT = 0x05,
  REG_LIMIT = 0x06,
  REG_TRIGGER = 0x08,
  REG_POST_BLOCKS = 0x09,
  REG_TRIGGER_STATUS = 0x0a,
  REG_LATCH_SLOT = 0x0b,
  REG_LATCH_CYCLE = 0x0c,
};
enum : uint32_t {
  STATUS_BUSY = 1u << 0,
  STATUS_LIMIT = 1u << 1,
  STATUS_OVERFLOW = 1u << 2,
  STATUS_READING = 1u << 3,
  STATUS_INITIALIZED = 1u << 4,
  STATUS_IDLE = 1u << 5,
  TRIGGER_ARMED = 1u << 0,
  TRIGGER_FIRED = 1u << 1,
  TRIGGER_DISARMED = 1u << 2,
  TRIGGER_ARM = 1u << 31,
  RING_WRAPPED = 1u << 24,
};
inline const uint32_t MAX_BLOCKS = 986895;

// STIMULUS PATTERNS
// A probe word carries its group and the core edge that samples it, so a
// record shows exactly which cycles it holds.
inline uint32_t probe_word(unsigned group, uint64_t edge) {
  return (group << 29) | static_cast<uint32_t>(edge & 0x1fffffff);
}

inline unsigned events_at(uint64_t edge) {
  unsigned events = 0;
  for (unsigned bit = 0; bit < 8; bit++)
    if ((edge + 13 * bit) % (29 + 2 * bit) == 0)
      events |= 1u << bit;
  return events;
}

// CLOCKS
struct Clock {
  double half_period;   // ps
  double drift;         // relative, peak
  double drift_period;  // ps
  double phase;         // rad
  double next;          // ps
  bool level = false;
  double step(double now) const {
    return half_period * (1.0 + drift * std::sin(2.0 * M_PI * now / drift_period + phase));
  }
};

enum Domain { CORE = 0, MEMORY = 1, HOST = 2, FABRIC = 3 };
constexpr int DOMAINS = 4;

// Trigger event inputs of one core cycle
struct EventPulses {
  uint32_t events = 0;          // trigger_events, events 0 to 13
  unsigned late_expansion = 0;  // per path
  unsigned table_collision = 0; // per path
  bool bank_collision = false;
  int set = -1;                 // trigger_set from this cycle on, -1 to keep it
};

struct Bench {
  Vtrace_unit *top;
  SdramModel memory;
  Clock clocks[DOMAINS];
  double now = 0;
  uint64_t core_edge = 0;
  uint64_t host_edge = 0;
  std::mt19937 random{12345};

  // bus driver state
  bool bus_ready_seen = false;
  uint32_t bus_data_seen = 0;

  // readback consumer
  double ready_probability = 1.0;
  std::vector<uint32_t> received;
  bool check_idle_stream = false;

  // memory cycles with the collision flag high, over the whole run
  uint64_t memory_collisions = 0;

  // per-domain reset state
  bool release_pending[DOMAINS] = {false, false, false, false};

  // trigger inputs, by the core edge that ends their cycle
  std::map<uint64_t, EventPulses> pulses;
  unsigned trigger_set = 0;

  // Collision toggles as the transmit bridges keep them in the fabric clock.
  // A change is scheduled by fabric edge, and the core cycle that holds the
  // edge is kept for the latency checks.
  uint64_t fabric_edge = 0;
  std::map<uint64_t, unsigned> toggle_changes;
  unsigned toggles = 0;
  std::vector<std::pair<unsigned, uint64_t>> toggle_history;   // paths, core cycle

  Bench() {
    top = new Vtrace_unit;
    clocks[CORE] = Clock{1e6 / 53.76 / 2, 150e-6, 61e6, 0.0, 3000.0};
    clocks[MEMORY] = Clock{1e6 / 100.0 / 2, 100e-6, 47e6, 1.0, 1000.0};
    clocks[HOST] = Clock{1e6 / 60.0 / 2, 200e-6, 83e6, 2.0, 2000.0};
    clocks[FABRIC] = Clock{1e6 / 122.88 / 2, 120e-6, 71e6, 3.0, 1500.0};
    memory.report = fail;
    top->core_reset_n = 0;
    top->sdram_reset_n = 0;
    top->host_reset_n = 0;
    top->fabric_reset_n = 0;
    top->eval();
    memory.controller_reset();
  }

  void set_core_frequency(double megahertz) { clocks[CORE].half_period = 1e6 / megahertz / 2; }
  void set_memory_frequency(double megahertz) { clocks[MEMORY].half_period = 1e6 / megahertz / 2; }

  void drive_probes(uint64_t edge) {
    for (unsigned group = 0; group < 8; group++)
      top->probe_groups[group] = probe_word(group, edge);
    top->trace_events = events_at(edge);

    EventPulses pulse;
    auto next = pulses.begin();
    while (next != pulses.end() && next->first < edge)
      next = pulses.erase(next);
    if (next != pulses.end() && next->first == edge) {
      pulse = next->second;
      pulses.erase(next);
    }
    if (pulse.set >= 0)
      trigger_set = unsigned(pulse.set);
    top->trigger_events = pulse.events;
    top->trigger_late_expansion = pulse.late_expansion;
    top->trigger_table_collision = pulse.table_collision;
    top->trigger_bank_collision = pulse.bank_collision;
    top->trigger_set = trigger_set;
  }

  // A toggle changes just after the fabric edge, so the core cycle that
  // holds the edge is the one running now
  void drive_toggles() {
    auto next = toggle_changes.begin();
    if (next == toggle_changes.end() || next->first > fabric_edge)
      return;
    if (next->first == fabric_edge && top->fabric_reset_n) {
      toggles ^= next->second;
      toggle_history.push_back({next->second, core_edge + 1});
    }
    toggle_changes.erase(next);
    top->collision_toggle = toggles;
  }

  SdramModel::Pins pins() const {
    return SdramModel::Pins{top->sdram_cke != 0, top->sdram_command, top->sdram_bank, top->sdram_address,
                            top->sdram_mask, top->sdram_dq_out, top->sdram_dq_drive != 0};
  }

  // Advances to the next clock transition. Returns the domain with a rising
  // edge, or -1 for a falling one.
  int step() {
    int domain = 0;
    for (int each = 1; each < DOMAINS; each++)
      if (clocks[each].next < clocks[domain].next)
        domain = each;
    Clock &clock = clocks[domain];
    now = clock.next;
    clock.next = now + clock.step(now);
    clock.level = !clock.level;
    bool rising = clock.level;

    // sample before the edge
    if (rising) {
      if (domain == CORE) {
        bus_ready_seen = top->bus_ready;
        bus_data_seen = top->bus_read_data;
      } else if (domain == MEMORY) {
        memory.edge(pins());
        memory_collisions += top->memory_collision;
      } else if (domain == HOST) {
        if (top->readback_valid && top->readback_ready)
          received.push_back(top->readback_data);
        if (!top->host_reset_n && top->readback_valid)
          fail("host_reset_valid", "readback_valid asserted during the host reset");
        if (check_idle_stream && top->readback_valid)
          fail("stream_extra", "readback word offered with no readback running");
      }
    }

    if (domain == CORE) top->core_clock = clock.level;
    if (domain == MEMORY) top->sdram_clock = clock.level;
    if (domain == HOST) top->host_clock = clock.level;
    top->eval();

    // drive after the edge
    if (rising) {
      if (domain == CORE) {
        core_edge++;
        drive_probes(core_edge + 1);
        if (release_pending[CORE]) {
          top->core_reset_n = 1;
          release_pending[CORE] = false;
        }
      } else if (domain == FABRIC) {
        fabric_edge++;
        drive_toggles();
        if (release_pending[FABRIC]) {
          top->fabric_reset_n = 1;
          release_pending[FABRIC] = false;
        }
      } else if (domain == MEMORY) {
        top->sdram_dq_in = memory.dq_for_next_edge();
        if (release_pending[MEMORY]) {
          top->sdram_reset_n = 1;
          release_pending[MEMORY] = false;
        }
      } else if (domain == HOST) {
        host_edge++;
        std::uniform_real_distribution<double> chance(0.0, 1.0);
        top->readback_ready = chance(random) < ready_probability;
        if (release_pending[HOST]) {
          top->host_reset_n = 1;
          release_pending[HOST] = false;
        }
      }
      top->eval();
      return domain;
    }
    return -1;
  }

  void run_edges(Domain domain, uint64_t count) {
    while (count)
      if (step() == domain)
        count--;
  }

  void run_time(double microseconds) {
    double end = now + microseconds * 1e6;
    while (now < end)
      step();
  }

  // Waits for a rising edge of the domain and releases its reset just after
  // it, as the reset synchronizer would.
  void release(Domain domain) {
    release_pending[domain] = true;
    while (release_pending[domain])
      step();
  }

  void assert_reset(Domain domain) {
    if (domain == CORE) top->core_reset_n = 0;
    if (domain == MEMORY) {
      top->sdram_reset_n = 0;
      memory.controller_reset();
    }
    if (domain == HOST) top->host_reset_n = 0;
    if (domain == FABRIC) {
      top->fabric_reset_n = 0;
      toggles = 0;
      top->collision_toggle = 0;
    }
    top->eval();
  }

  // One register access, started right after the last core edge.
  uint32_t access(bool write, uint8_t address, uint32_t data = 0) {
    top->bus_select = 1;
    top->bus_write = write;
    top->bus_address = address;
    top->bus_write_data = data;
    top->eval();
    int cycles = 0;
    for (;;) {
      if (step() != CORE)
        continue;
      cycles++;
      if (bus_ready_seen)
        break;
      if (cycles > 64) {
        fail("bus_timeout", "no bus_ready within 64 core cycles at address " + std::to_string(address));
        break;
      }
    }
    top->bus_select = 0;
    top->bus_write = 0;
    top->eval();
    return bus_data_seen;
  }

  uint32_t read(uint8_t address) { return access(false, address); }
  void write(uint8_t address, uint32_t data) { access(true, address, data); }

  bool wait_status(uint32_t mask, uint32_t value, double microseconds) {
    double end = now + microseconds * 1e6;
    while (now < end) {
      if ((read(REG_STATUS) & mask) == value)
        return true;
      run_edges(CORE, 50);
    }
    return false;
  }

  void reset_all() {
    assert_reset(CORE);
    assert_reset(MEMORY);
    assert_reset(HOST);
    assert_reset(FABRIC);
    run_edges(MEMORY, 10);
    release(MEMORY);
    release(HOST);
    release(FABRIC);
    release(CORE);
  }

  bool ready_for_command() {
    if (wait_status(STATUS_IDLE | STATUS_INITIALIZED, STATUS_IDLE | STATUS_INITIALIZED, 400))
      return true;
    return false;
  }

  // Writes a readback while a capture runs and reports whether it started.
  // The stream must stay idle.
  bool readback_started() {
    check_idle_stream = true;
    write(REG_START, 0);
    write(REG_COUNT, 64);
    run_edges(CORE, 200);
    return (read(REG_STATUS) & STATUS_READING) != 0;
  }

  std::vector<uint32_t> readback(uint32_t start, uint32_t count, double probability) {
    ready_probability = probability;
    received.clear();
    write(REG_START, start);
    write(REG_COUNT, count);
    double end = now + (20.0 + count * 0.2 / std::max(probability, 0.05)) * 1e6;
    while (received.size() < count && now < end)
      step();
    check(received.size() == count, "readback_count",
          "readback returned " + std::to_string(received.size()) + " of " + std::to_string(count) + " words");
    run_time(5.0);
    check(received.size() == count, "readback_extra",
          "readback returned " + std::to_string(received.size()) + " words for " + std::to_string(count));
    return received;
  }
};
