#include <algorithm>
#include <array>
#include <cstdio>
#include <set>

#include "sim/check.hpp"
#include "sim/clocks.hpp"
#include "sim/host_fifo.hpp"
#include "sim/links.hpp"
#include "sim/sdram.hpp"
#include "sim/sensor.hpp"
#include "sim/sensor_timing.hpp"

using namespace tb;

namespace {

std::string format(const char* pattern, long long a, long long b = 0, long long c = 0) {
  char text[160];
  std::snprintf(text, sizeof text, pattern, a, b, c);
  return text;
}

struct ClockBench {
  std::mt19937_64 random;
  Oscillator reference;
  ConverterPll converter;
  CorePll core;
  ClockSet clocks;

  explicit ClockBench(uint64_t seed)
      : random(seed),
        reference(REFERENCE_PERIOD, 0.0, Time(seed * 977 % 4000000) + 1000000),
        converter(reference, random, ConverterPll::Settings{}),
        core(converter, random, CorePll::Settings{}) {
    clocks.add(&reference);
    clocks.add(&converter);
    clocks.add(&core);
  }
};

// CORE AND FABRIC RATIO

void core_ratio(Checker& check, const Options& options) {
  ClockBench bench(options.seed);
  std::vector<Time> fabric_edges;
  std::vector<Time> core_edges;
  while (bench.clocks.now() < 60 * MICROSECOND) {
    Time now = bench.clocks.step();
    if (!bench.core.locked())
      continue;
    if (bench.clocks.moved(&bench.converter) && bench.converter.level())
      fabric_edges.push_back(now);
    if (bench.clocks.moved(&bench.core) && bench.core.level())
      core_edges.push_back(now);
  }
  check.expect(core_edges.size() > 1000, "core PLL locked with edges");

  Time core_period = REFERENCE_PERIOD * 16 / 7;
  if (options.inject == "core-period")
    core_period += 14;
  int bad_spacing = 0;
  for (size_t i = 1; i < core_edges.size(); i++)
    bad_spacing += core_edges[i] - core_edges[i - 1] != core_period;
  check.expect(bad_spacing == 0, format("%lld core periods differ from 16/7 fabric periods", bad_spacing));

  // Seven core edges in every 16 fabric cycles
  int bad_windows = 0;
  for (size_t i = 16; i + 16 < fabric_edges.size(); i += 16) {
    auto count = std::count_if(core_edges.begin(), core_edges.end(), [&](Time t) {
      return t >= fabric_edges[i] && t < fabric_edges[i + 16];
    });
    bad_windows += count != 7;
  }
  check.expect(bad_windows == 0, format("%lld windows of 16 fabric cycles without 7 core edges", bad_windows));

  // Fabric edges hold the lock phase to the reference
  Time phase = bench.converter.lock_phase();
  int bad_phase = 0;
  for (Time edge : fabric_edges) {
    Time since = edge - phase - (bench.reference.last_rising() % REFERENCE_PERIOD);
    bad_phase += ((since % REFERENCE_PERIOD) + REFERENCE_PERIOD) % REFERENCE_PERIOD != 0;
  }
  check.expect(bad_phase == 0, format("%lld fabric edges off the lock phase", bad_phase));
}
Register core_ratio_test("clocks-core-ratio", core_ratio);

// RANDOM LOCK PHASE AND FORCED RELOCK

void lock_phase(Checker& check, const Options& options) {
  std::set<Time> converter_phases;
  std::set<Time> core_offsets;
  for (uint64_t seed = options.seed; seed < options.seed + 8; seed++) {
    ClockBench bench(seed);
    while (!bench.core.locked())
      bench.clocks.step();
    converter_phases.insert(bench.converter.lock_phase());
    core_offsets.insert(bench.core.offset());
  }
  check.expect(converter_phases.size() >= 6, format("%lld distinct converter lock phases in 8 seeds", converter_phases.size()));
  check.expect(core_offsets.size() >= 6, format("%lld distinct core lock offsets in 8 seeds", core_offsets.size()));

  ClockBench bench(options.seed);
  while (!bench.core.locked())
    bench.clocks.step();
  Time forced = 5 * REFERENCE_PERIOD / 3 / 14 * 14;
  bench.core.force_relock(bench.clocks.now(), forced, 2 * MICROSECOND);
  bool dropped = !bench.core.locked();
  while (!bench.core.locked())
    bench.clocks.step();
  check.expect(dropped, "forced relock drops lock");
  check.expect(bench.core.offset() == forced, "forced relock takes the given offset");

  // Every locked core rising edge is anchor + offset + j * 16T/7
  Time core_period = REFERENCE_PERIOD * 16 / 7;
  int bad = 0;
  int edges = 0;
  while (edges < 500) {
    Time now = bench.clocks.step();
    if (bench.clocks.moved(&bench.core) && bench.core.level()) {
      edges++;
      Time since = now - bench.core.anchor_time() - forced;
      bad += since % core_period != 0;
    }
  }
  check.expect(bad == 0, format("%lld core edges off the forced offset", bad));
}
Register lock_phase_test("clocks-lock-phase", lock_phase);

// REFERENCE LOSS AND RELOCK

void reference_loss(Checker& check, const Options& options) {
  ClockBench bench(options.seed);
  while (bench.clocks.now() < 30 * MICROSECOND)
    bench.clocks.step();
  check.expect(bench.converter.locked() && bench.core.locked(), "both PLLs locked before the loss");
  Time stop = bench.clocks.now();
  bench.reference.stop(stop);

  uint64_t fabric_before = bench.converter.rising_edges();
  Time lock_low = NEVER;
  uint64_t core_in_window = 0;
  uint64_t fabric_in_window = 0;
  while (bench.clocks.now() < stop + 15 * MICROSECOND) {
    bench.clocks.step();
    if (!bench.converter.locked() && lock_low == NEVER)
      lock_low = bench.clocks.now();
    if (bench.clocks.now() > stop + 5 * MICROSECOND) {
      core_in_window += bench.clocks.moved(&bench.core) && bench.core.level();
      fabric_in_window += bench.clocks.moved(&bench.converter) && bench.converter.level();
    }
  }
  check.expect(bench.converter.rising_edges() - fabric_before > 1000, "fabric clock keeps running without its reference");
  double drift = double(bench.converter.period()) / double(REFERENCE_PERIOD) - 1.0;
  check.expect(drift > 0.01, format("fabric drifts off frequency (%lld ppm)", (long long)(drift * 1e6)));
  check.expect(lock_low != NEVER && lock_low - stop >= 2 * MICROSECOND,
               "converter lock drops late, after the 2 us limit");
  check.expect(bench.core.locked(), "core PLL follows the drifting fabric clock");
  check.expect(std::llabs((long long)(core_in_window * 16) - (long long)(fabric_in_window * 7)) <= 16,
               "core stays at 7/16 of the drifting fabric clock");

  Time phase_before = bench.converter.lock_phase();
  uint64_t relocks = bench.converter.relocks();
  Time restart = bench.clocks.now();
  bench.reference.start(restart);
  bool core_dropped = false;
  while (bench.clocks.now() < restart + 20 * MICROSECOND) {
    bench.clocks.step();
    core_dropped |= bench.converter.relocks() > relocks && !bench.core.locked();
  }
  check.expect(bench.converter.locked() && bench.converter.relocks() == relocks + 1, "converter relocks once");
  check.expect(bench.converter.period() == REFERENCE_PERIOD, "relocked fabric is back on frequency");
  check.expect(core_dropped && bench.core.locked(), "core PLL drops lock on the phase jump and relocks");
  check.note(format("lock phase %lld fs before, %lld fs after", phase_before, bench.converter.lock_phase()));
}
Register reference_loss_test("clocks-reference-loss", reference_loss);

// OBSERVATION CLOCK DRIFT

void observation_drift(Checker& check, const Options& options) {
  Oscillator observation(REFERENCE_PERIOD, 100.0, 1234567);
  Oscillator nominal(REFERENCE_PERIOD, 0.0, 1234567);
  observation.set_wander(options.inject == "no-wander" ? 0.0 : 30.0, 50 * MICROSECOND);
  ClockSet clocks;
  clocks.add(&observation);
  clocks.add(&nominal);
  Time shortest = NEVER;
  Time longest = 0;
  while (clocks.now() < 400 * MICROSECOND) {
    clocks.step();
    shortest = std::min(shortest, observation.half_period());
    longest = std::max(longest, observation.half_period());
  }
  long long slip = (long long)observation.rising_edges() - (long long)nominal.rising_edges();
  check.expect(slip < 0, format("observation clock runs slow by %lld cycles in 400 us", -slip));
  double spread = double(longest - shortest) / double(REFERENCE_PERIOD / 2) * 1e6;
  check.expect(spread > 50.0, format("observation period wanders by %lld ppm", (long long)spread));
}
Register observation_drift_test("clocks-observation-drift", observation_drift);

// DAC LINK LOOPBACK

void link_loopback(Checker& check, const Options& options) {
  std::mt19937_64 random(options.seed);
  TransmitSerializer serializer;
  TransmitReceiver receiver;
  struct Expected {
    uint64_t start;
    std::vector<std::array<uint32_t, PATHS>> samples;
  };
  std::vector<Expected> expected;

  uint64_t cycle = random() & 1;
  int gaps = 0;
  auto gap = [&](int samples) {
    gaps++;
    for (int i = 0; i < 2 * samples; i++) {
      uint64_t data;
      uint8_t clock, frame;
      serializer.cycle(false, {}, data, clock, frame);
      if (options.inject == "link-data-in-gap" && gaps == 3 && i == 1)
        data |= 1ull << 37;
      receiver.cycle(cycle++, data, clock, frame, false);
    }
  };

  gap(5);
  for (int burst = 0; burst < 40; burst++) {
    Expected entry{cycle, {}};
    int length = 1 + int(random() % 300);
    for (int n = 0; n < length; n++) {
      std::array<uint32_t, PATHS> samples;
      for (uint32_t& sample : samples)
        sample = uint32_t(random());
      entry.samples.push_back(samples);
      for (int half = 0; half < 2; half++) {
        uint64_t data;
        uint8_t clock, frame;
        serializer.cycle(true, samples, data, clock, frame);
        if (options.inject == "link-frame-bit" && burst == 7 && n == 3 && half == 1)
          frame ^= 2;
        if (options.inject == "link-clock-lane" && burst == 3)
          clock = 0xC;
        receiver.cycle(cycle++, data, clock, frame, false);
      }
    }
    expected.push_back(entry);
    gap(1 + int(random() % 40));
  }

  for (const std::string& error : receiver.errors)
    check.fail(error);
  check.expect(receiver.bursts.size() == expected.size(),
               format("%lld bursts received, %lld sent", receiver.bursts.size(), expected.size()));
  size_t count = std::min(receiver.bursts.size(), expected.size());
  int mismatches = 0;
  for (size_t b = 0; b < count; b++) {
    const TransmitReceiver::Burst& got = receiver.bursts[b];
    check.expect(got.start_cycle == expected[b].start, format("burst %lld starts at cycle %lld", b, got.start_cycle));
    check.expect(got.samples[0].size() == expected[b].samples.size(), format("burst %lld length", b));
    for (size_t n = 0; n < std::min(got.samples[0].size(), expected[b].samples.size()); n++)
      for (int path = 0; path < PATHS; path++)
        mismatches += got.samples[path][n] != expected[b].samples[n][path];
  }
  check.expect(mismatches == 0, format("%lld samples differ", mismatches));
}
Register link_loopback_test("link-loopback", link_loopback);

// OBSERVATION LINK

void observation_link(Checker& check, const Options& options) {
  std::mt19937_64 random(options.seed);
  const double bit = ObservationTransmitter::BIT_PICOSECONDS;
  for (int skew = 8; skew <= 16; skew += 8) {
    // Half a bit less than whole samples centres the sampling point in the eye
    ObservationTransmitter transmitter(options.seed);
    for (int stream = 0; stream < ObservationTransmitter::STREAMS; stream++)
      transmitter.set_skew(stream, (skew - 0.5) * bit);
    if (options.inject == "observation-lane-skew")
      transmitter.set_skew(2, (skew + 0.5) * bit);

    std::vector<uint32_t> sent;
    std::vector<uint32_t> received;
    uint64_t first = 0, second = 0;
    uint8_t first_frame = 0;
    for (int cycle = 0; cycle < 400; cycle++) {
      uint32_t sample = uint32_t(random());
      if (cycle % 2 == 0)
        sent.push_back(sample);
      ObservationTransmitter::Word word = transmitter.cycle(sample);
      if (cycle % 2 == 0) {
        first = word.data_bits;
        first_frame = word.frame_bits;
        continue;
      }
      second = word.data_bits;
      uint32_t value = 0;
      for (int lane = 0; lane < LANES; lane++)
        value |= uint32_t(((first >> (4 * lane)) & 0xF) << 4 | ((second >> (4 * lane)) & 0xF)) << (24 - 8 * lane);
      received.push_back(value);
      if (cycle > 40)
        check.expect((first_frame << 4 | word.frame_bits) == FRAME_BURST, "observation frame is 1111 0000");
    }
    int delay = skew / 8;
    int mismatches = 0;
    for (size_t n = 20; n < received.size(); n++)
      mismatches += received[n] != sent[n - size_t(delay)];
    check.expect(mismatches == 0, format("%lld observation samples differ at skew %lld", mismatches, skew));
    check.expect(transmitter.uncertain_bits == 0, "no bit sampled near an edge in the eye centre");
  }

  // Sampled at the edge, about half the bits come out wrong
  ObservationTransmitter edge(options.seed);
  if (options.inject == "observation-no-jitter")
    edge.set_jitter(0.0);
  for (int cycle = 0; cycle < 200; cycle++)
    edge.cycle(uint32_t(random()));
  check.expect(edge.uncertain_bits > 1000, format("%lld bits uncertain at the edge", (long long)edge.uncertain_bits));

  // Forty taps move an edge-aligned lane to about the eye centre
  for (int tap = 0; tap < 40; tap++)
    edge.delay_move(0, true);
  check.expect(edge.margin(0) > 900.0, format("margin %lld ps after 40 taps", (long long)edge.margin(0)));
}
Register observation_link_test("observation-link", observation_link);

// USB FIFO HANDSHAKE

void host_fifo(Checker& check, const Options& options) {
  std::mt19937_64 random(options.seed);
  HostFifo fifo(random, HostFifo::Stalls{0.1, 0.1, 6});
  std::vector<uint8_t> message;
  for (int i = 0; i < 500; i++)
    message.push_back(uint8_t(random()));
  fifo.send(message);

  // Device side that echoes each byte back. The bus turns round for one
  // cycle after host_oe_n rises, because the FIFO drives it until then.
  bool oe_n = true, rd_n = true, wr_n = true, drive = false;
  bool turnaround = false;
  uint8_t data_out = 0;
  std::deque<uint8_t> echo;
  for (int cycle = 0; cycle < 20000; cycle++) {
    fifo.rising_edge(data_out, drive, rd_n, wr_n, oe_n);
    uint8_t bus = fifo.data_in();
    wr_n = true;
    drive = false;

    bool want_write = !echo.empty() && !fifo.txe_n() && (fifo.rxf_n() || echo.size() > 8);
    if (want_write && !oe_n) {
      oe_n = true;
      rd_n = true;
      turnaround = true;
      continue;
    }
    if (want_write && !turnaround) {
      drive = true;
      data_out = echo.front();
      wr_n = false;
      echo.pop_front();
      continue;
    }
    turnaround = false;
    if (!fifo.rxf_n() && !want_write) {
      if (oe_n && options.inject != "host-read-without-oe") {
        oe_n = false;
        rd_n = true;
      } else {
        echo.push_back(bus);
        rd_n = false;
      }
    } else {
      rd_n = true;
    }
  }
  for (const std::string& error : fifo.errors)
    check.fail(error);
  check.expect(fifo.from_device.size() == message.size(),
               format("%lld bytes echoed of %lld", fifo.from_device.size(), message.size()));
  check.expect(std::equal(message.begin(), message.end(), fifo.from_device.begin(), fifo.from_device.end()),
               "echoed bytes equal the sent bytes");
}
Register host_fifo_test("host-fifo-handshake", host_fifo);

// SDRAM COMMANDS

void sdram_commands(Checker& check, const Options& options) {
  Sdram memory;
  struct Step {
    uint8_t command;
    uint8_t bank;
    uint16_t address;
    int idle;   // NOP cycles after the command
  };
  int read_wait = options.inject == "sdram-early-read" ? 0 : 1;
  std::vector<Step> steps = {
      {Sdram::PRECHARGE, 0, 0x400, 2}, {Sdram::REFRESH, 0, 0, 7}, {Sdram::REFRESH, 0, 0, 7},
      {Sdram::LOAD_MODE, 0, 0x023, 2}, {Sdram::ACTIVE, 2, 0x155, 1},
  };
  for (const Step& step : steps) {
    memory.rising_edge(true, step.command, step.bank, step.address, 0, 0, false);
    for (int i = 0; i < step.idle; i++)
      memory.rising_edge(true, Sdram::NOP, 0, 0, 0, 0, false);
  }

  // Burst of eight writes, then read it back at CAS latency 2
  std::vector<uint32_t> written;
  for (int beat = 0; beat < 8; beat++) {
    uint32_t value = 0x1000u * uint32_t(beat) + 0xA5u;
    written.push_back(value);
    memory.rising_edge(true, beat == 0 ? Sdram::WRITE : Sdram::NOP, 2, 0x010, beat == 3 ? 0x1 : 0, value, true);
  }
  for (int i = 0; i < 2; i++)
    memory.rising_edge(true, Sdram::NOP, 0, 0, 0, 0, false);
  memory.rising_edge(true, Sdram::PRECHARGE, 2, 0, 0, 0, false);
  memory.rising_edge(true, Sdram::NOP, 0, 0, 0, 0, false);
  memory.rising_edge(true, Sdram::NOP, 0, 0, 0, 0, false);
  memory.rising_edge(true, Sdram::ACTIVE, 2, 0x155, 0, 0, false);
  for (int i = 0; i < read_wait; i++)
    memory.rising_edge(true, Sdram::NOP, 0, 0, 0, 0, false);
  memory.rising_edge(true, Sdram::READ, 2, 0x010, 0, 0, false);
  std::vector<uint32_t> read;
  for (int cycle = 0; cycle < 12; cycle++) {
    bool valid = memory.driving();
    uint32_t value = memory.dq_in();
    memory.rising_edge(true, Sdram::NOP, 0, 0, 0, 0, false);
    if (valid)
      read.push_back(value);
  }
  written[3] &= ~0xFFu;   // byte 0 masked, the erased memory keeps zero
  for (const std::string& error : memory.errors)
    check.fail(error);
  check.expect(read.size() == 8, format("%lld read beats", read.size()));
  int mismatches = 0;
  for (size_t i = 0; i < std::min<size_t>(read.size(), 8); i++)
    mismatches += read[i] != written[i];
  check.expect(mismatches == 0, format("%lld read beats differ, masked byte kept", mismatches));
}
Register sdram_commands_test("sdram-commands", sdram_commands);

// SENSOR BUS

void sensor_read(Checker& check, const Options& options) {
  TemperatureSensor sensor;
  sensor.set_hold(0);
  sensor.set_code(int16_t(0x7F81));
  bool scl_low = false, sda_low = false;
  auto half = [&](bool scl, bool sda) {
    scl_low = !scl;
    sda_low = !sda;
    sensor.update(scl_low, sda_low);
  };
  auto clock_bit = [&](bool value) {
    half(false, value);
    half(true, value);
    bool seen = sensor.sda();
    half(false, value);
    return seen;
  };

  uint8_t address = options.inject == "sensor-wrong-address" ? 0x49 : 0x48;
  half(true, true);
  half(true, false);   // START
  half(false, false);
  for (int bit = 7; bit >= 0; bit--)
    clock_bit(((address << 1 | 1) >> bit) & 1);
  bool acknowledged = !clock_bit(true);
  uint16_t code = 0;
  for (int byte = 0; byte < 2; byte++) {
    for (int bit = 0; bit < 8; bit++)
      code = uint16_t(code << 1 | (clock_bit(true) ? 1 : 0));
    clock_bit(byte == 1);   // ACK the first byte, NACK the last
  }
  half(false, false);
  half(true, false);
  half(true, true);    // STOP

  check.expect(acknowledged, "sensor acknowledges its address");
  check.expect(code == 0x7F81, format("code 0x%llx read back", code));
  check.expect(sensor.reads == 1, "one completed read counted");
}
Register sensor_read_test("sensor-read", sensor_read);

// SENSOR BUS IN QUARTER PERIODS
// The master's levels are held for whole quarters of 36 core cycles and
// change one line at a quarter end, and the sensor and the pin monitor see
// every 5 ns.
struct QuarterBus {
  TemperatureSensor sensor;
  SensorBusTiming timing;
  Time now = 0;
  Time quarter = 36 * (REFERENCE_PERIOD * 16 / 7);
  bool scl_low = false;
  bool sda_low = false;

  void run(Time duration) {
    Time end = now + duration;
    while (now < end) {
      now = std::min(end, now + 5 * NANOSECOND);
      sensor.update(scl_low, sda_low, now);
      timing.observe(sensor.scl(), sensor.sda(), now);
    }
  }
  void hold(int quarters) { run(quarters * quarter); }
  void drive(bool clock_low, bool data_low) {
    scl_low = clock_low;
    sda_low = data_low;
    sensor.update(scl_low, sda_low, now);
    timing.observe(sensor.scl(), sensor.sda(), now);
  }

  void start() {
    hold(1);
    drive(false, true);
    hold(1);
    drive(true, true);
    hold(1);
  }
  // A planted fault can shorten the low half or move the data late in it
  bool bit(bool value, Time shorten = 0, Time late = 0) {
    run(quarter + late);
    drive(true, !value);
    run(quarter - shorten - late);
    drive(false, sda_low);
    hold(1);
    bool seen = sensor.sda();
    hold(1);
    drive(true, sda_low);
    return seen;
  }
  void stop() {
    hold(1);
    drive(true, true);
    hold(1);
    drive(false, true);
    hold(1);
    drive(false, false);
    hold(1);
  }
  uint16_t read(uint8_t address, Time shorten = 0, Time late = 0) {
    start();
    return read_after_start(address, shorten, late);
  }
  uint16_t read_after_start(uint8_t address, Time shorten = 0, Time late = 0) {
    for (int bit_index = 7; bit_index >= 0; bit_index--)
      bit(((address << 1 | 1) >> bit_index) & 1, bit_index == 3 ? shorten : 0, bit_index == 6 ? late : 0);
    bit(true);
    uint16_t code = 0;
    for (int byte = 0; byte < 2; byte++) {
      for (int bit_index = 0; bit_index < 8; bit_index++)
        code = uint16_t(code << 1 | (bit(true) ? 1 : 0));
      bit(byte == 1);
    }
    stop();
    return code;
  }
  // Pulses with the data released and a stop, the bits seen at each pulse
  std::vector<int> recover(int pulses) {
    std::vector<int> seen;
    hold(1);
    drive(true, false);
    for (int pulse = 0; pulse < pulses; pulse++) {
      hold(2);
      drive(false, false);
      hold(1);
      seen.push_back(sensor.sda());
      hold(1);
      drive(true, false);
    }
    stop();
    return seen;
  }
};

// Cut reads leave the sensor driving a zero. The master then finishes the
// bit in progress and gives nine pulses and a stop, which must free the line
// and leave the sensor ready for the next read.
void sensor_cut_read(Checker& check, const Options& options) {
  QuarterBus bus;
  bus.sensor.set_code(int16_t(0x1A80));
  check.expect(bus.read(0x48) == 0x1A80, "uncut read returns the code");

  // CUT IN THE FIRST CODE BYTE
  // Bit 9 carries code bit 15, a zero, and the read stops with the clock high
  bus.hold(2);
  bus.start();
  for (int bit_index = 7; bit_index >= 0; bit_index--)
    bus.bit((0x91 >> bit_index) & 1);
  bus.bit(true);
  bus.hold(1);
  bus.drive(true, false);
  bus.hold(1);
  bus.drive(false, false);
  bus.hold(40);
  check.expect(bus.sensor.driving_low() && !bus.sensor.sda(), "sensor holds code bit 15 after the cut");
  std::vector<int> seen = bus.recover(9);
  std::vector<int> rest = {0, 0, 1, 1, 0, 1, 0, 1, 1};   // code bits 14:8, then the released acknowledge slots
  check.expect(seen == rest, "recovery pulses see the rest of the byte and then a released line");
  check.expect(!bus.sensor.driving_low() && bus.sensor.sda(), "line free after the recovery's stop");
  bus.hold(1);
  check.expect(bus.read(0x48) == 0x1A80, "read after the recovery returns the code");

  // CUT IN THE ADDRESS ACKNOWLEDGE
  // The sensor is owed nine clock falls (the recovery's entry and eight of
  // its pulses) before it lets go. Code bit 8 is a zero, so a recovery that
  // stops one fall short leaves the line held.
  bus.hold(2);
  bus.start();
  for (int bit_index = 7; bit_index >= 0; bit_index--)
    bus.bit((0x91 >> bit_index) & 1);
  bus.hold(2);
  bus.drive(false, false);
  bus.hold(40);
  check.expect(bus.sensor.driving_low() && !bus.sensor.sda(), "sensor holds its acknowledge after the cut");
  bus.recover(options.inject == "sensor-short-recovery" ? 7 : 9);
  check.expect(!bus.sensor.driving_low() && bus.sensor.sda(), "line free after nine pulses and a stop");
  bus.hold(1);
  check.expect(bus.read(0x48) == 0x1A80, "read after the second recovery returns the code");

  // STRETCHED CLOCK
  bus.sensor.set_stretch(1 * MICROSECOND);
  bus.drive(true, false);
  bus.run(500 * NANOSECOND);
  bus.drive(false, false);
  bus.run(400 * NANOSECOND);
  check.expect(!bus.sensor.scl(), "sensor holds the clock low while it stretches");
  bus.run(200 * NANOSECOND);
  check.expect(bus.sensor.scl(), "clock rises when the stretch ends");
  for (const std::string& error : bus.sensor.errors)
    check.fail(error);
}
Register sensor_cut_read_test("sensor-cut-read", sensor_cut_read);

// CLOCK HELD LOW BY THE SENSOR
// The sensor takes the clock in the low half of code bit 15 and keeps it
// through twenty quarters that the master releases. Let go, it must carry on
// from that bit, so the read still returns the code. The planted fault takes
// the clock while it is high, which the sensor counts as an extra fall.
void sensor_clock_held(Checker& check, const Options& options) {
  QuarterBus bus;
  bus.sensor.set_code(int16_t(0x1A80));
  bus.hold(2);
  bus.start();
  for (int bit_index = 7; bit_index >= 0; bit_index--)
    bus.bit((0x91 >> bit_index) & 1);
  bus.bit(true);

  bool early = options.inject == "sensor-held-fall";
  if (early) {
    bus.drive(false, false);
    bus.hold(1);
  } else {
    bus.hold(1);
  }
  bus.sensor.set_clock_held(true);
  bus.drive(false, false);
  bus.hold(20);
  check.expect(!bus.sensor.scl(), "the clock stays low while the sensor holds it");
  check.expect(!bus.sensor.sda(), "code bit 15, a zero, stays on the data line while the clock is held");
  bus.sensor.set_clock_held(false);
  bus.run(5 * NANOSECOND);
  check.expect(bus.sensor.scl(), "the clock rises once the sensor lets go");
  bus.hold(1);
  uint16_t code = bus.sensor.sda() ? 1 : 0;
  bus.hold(1);
  bus.drive(true, false);
  for (int bit_index = 1; bit_index < 8; bit_index++)
    code = uint16_t(code << 1 | (bus.bit(true) ? 1 : 0));
  bus.bit(false);
  for (int bit_index = 0; bit_index < 8; bit_index++)
    code = uint16_t(code << 1 | (bus.bit(true) ? 1 : 0));
  bus.bit(true);
  bus.stop();
  check.expect(code == 0x1A80, format("read across the held clock returns 0x%04llx, the sensor holds 0x1a80", code));
  bus.hold(1);
  check.expect(bus.read(0x48) == 0x1A80, "the next read returns the code");
  for (const std::string& error : bus.sensor.errors)
    check.fail(error);
}
Register sensor_clock_held_test("sensor-clock-held", sensor_clock_held);

// FAST-MODE MONITOR
// A legal read, a recovery and the read after it must pass with the
// figures of the master's table. Each planted fault breaks one figure.
void sensor_bus_timing(Checker& check, const Options& options) {
  QuarterBus bus;
  bus.sensor.set_code(int16_t(0x1A80));
  bus.read(0x48);
  bus.hold(4);
  bus.recover(9);

  // Bus free between the recovery's stop and the start is two quarters
  Time cut = options.inject == "sensor-short-free" ? 120 * NANOSECOND : 0;
  bus.run(bus.quarter - cut);
  bus.drive(false, true);
  bus.hold(1);
  bus.drive(true, true);
  bus.hold(1);
  Time shorten = options.inject == "sensor-short-low" ? 80 * NANOSECOND : 0;
  Time late = options.inject == "sensor-short-setup" ? bus.quarter - 80 * NANOSECOND : 0;
  check.expect(bus.read_after_start(0x48, shorten, late) == 0x1A80, "read after the recovery returns the code");

  for (const std::string& error : bus.timing.errors)
    check.fail(error);
  Time quarter = bus.quarter;
  struct Expected {
    SensorBusTiming::Figure figure;
    Time shortest;
  };
  for (const Expected& expected : {Expected{SensorBusTiming::LOW, 2 * quarter}, Expected{SensorBusTiming::HIGH, 2 * quarter},
                                   Expected{SensorBusTiming::START_HOLD, quarter}, Expected{SensorBusTiming::DATA_SETUP, quarter},
                                   Expected{SensorBusTiming::STOP_SETUP, quarter}, Expected{SensorBusTiming::BUS_FREE, 2 * quarter}}) {
    std::string name = SensorBusTiming::name(expected.figure);
    Time shortest = bus.timing.shortest[expected.figure];
    check.expect(shortest != NEVER, name + " measured");
    if (shortest != NEVER && options.inject.empty())
      check.expect(std::llabs(shortest - expected.shortest) <= 10 * NANOSECOND,
                   name + format(" shortest %lld ns, the master's table gives %lld ns", shortest / NANOSECOND,
                                 expected.shortest / NANOSECOND));
  }
  check.expect(bus.timing.count(SensorBusTiming::START) == 2 && bus.timing.count(SensorBusTiming::STOP) == 3,
               format("%lld starts and %lld stops at the pins", bus.timing.count(SensorBusTiming::START),
                      bus.timing.count(SensorBusTiming::STOP)));
}
Register sensor_bus_timing_test("sensor-bus-timing", sensor_bus_timing);

}  // namespace

int main(int argc, char** argv) { return run_main(argc, argv); }
