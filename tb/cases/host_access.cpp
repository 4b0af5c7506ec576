#include <chrono>
#include <cstdio>

#include "cases/bench.hpp"
#include "sim/registers.hpp"

namespace tb {
namespace {

std::string hex(const char* label, uint32_t value) {
  char text[96];
  std::snprintf(text, sizeof text, "%s 0x%08x", label, value);
  return text;
}

// REGISTER ACCESS
// Every status that the host bridge can give, with stalls on both FIFO flags.
void register_access(Checker& check, const Options& options) {
  auto started = std::chrono::steady_clock::now();
  Board::Settings settings;
  settings.host_stalls = options.inject == "no-stalls" ? HostFifo::Stalls{0, 0, 1} : HostFifo::Stalls{0.1, 0.1, 5};
  Bench bench(options, "register-access", settings);
  bench.board->observation_ok = options.inject == "observation-running";
  check.expect(bench.wait_ready(), "host reaches the core after reset");

  HostPort::Access identification = bench.read(registers::IDENTIFICATION);
  uint32_t identity = options.inject == "identification-value" ? 0x44504435 : registers::IDENTIFICATION_VALUE;
  check.expect(identification.ok() && identification.data == identity, hex("identification reads", identification.data));
  HostPort::Access version = bench.read(registers::VERSION);
  check.expect(version.ok() && version.data == 0x00010000, hex("version reads", version.data));

  bench.write(registers::TEMPERATURE, registers::TEMPERATURE_OVERRIDE | 37);
  HostPort::Access temperature = bench.read(registers::TEMPERATURE);
  check.expect(temperature.ok() && temperature.data == (registers::TEMPERATURE_OVERRIDE | 37),
               hex("temperature register reads back", temperature.data));

  bench.expect_refusals = true;
  HostPort::Access unmapped = bench.read(0x0900);
  check.expect(unmapped.done && unmapped.status == framing::UNMAPPED && unmapped.data == 0,
               std::string("address 0x0900 answers unmapped, got ") + status_name(unmapped.status));
  HostPort::Access bad = bench.frame({0x7E});
  check.expect(bad.done && bad.status == framing::BAD_OPCODE,
               std::string("opcode 0x7e answers bad opcode, got ") + status_name(bad.status));
  HostPort::Access after = bench.read(registers::IDENTIFICATION);
  check.expect(after.ok() && after.data == registers::IDENTIFICATION_VALUE, "a frame after a bad opcode is served");
  bench.expect_refusals = false;

  bench.finish(check);
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
  char text[120];
  std::snprintf(text, sizeof text, "%.1f us simulated in %.1f s", double(bench.board->now()) / double(MICROSECOND), seconds);
  check.note(text);
}
Register register_access_test("register-access", register_access);

}  // namespace
}  // namespace tb

namespace tb {
namespace {

// SENSOR POLL AND TEMPERATURE MAP
// The sensor model answers with a code, the subsystem maps it onto the
// temperature axis, and with the bank's override cleared every expansion
// takes that axis value.
void sensor_temperature(Checker& check, const Options& options) {
  Bench bench(options, "sensor-temperature");
  Board& board = *bench.board;
  board.observation_ok = false;
  board.sensor_follows_amplifier = false;
  check.expect(bench.wait_ready(), "host reaches the core after reset");

  int base = 3072;
  int scale = 100;
  bench.write(registers::SENSOR_BASE, uint32_t(base));
  bench.write(registers::SENSOR_SCALE, uint32_t(scale));
  bench.write(registers::SENSOR_INTERVAL, 1);
  bench.write(registers::SENSOR_CONTROL, 0x48u << 8 | 1);
  for (int code : {0x1A80, 0x0400, 0x7F00, -0x0200}) {
    board.sensor.set_code(int16_t(code));
    board.run_for(250 * MICROSECOND);
    int expected = std::min(96, std::max(0, ((code - base) * scale) >> 8));
    if (options.inject == "sensor-axis")
      expected++;
    HostPort::Access last = bench.read(registers::SENSOR_LAST_CODE);
    HostPort::Access axis = bench.read(registers::SENSOR_TEMPERATURE);
    check.expect(last.ok() && int16_t(last.data & 0xFFFF) == int16_t(code),
                 hex("last code read", last.data & 0xFFFF) + hex(", the sensor holds", uint32_t(code) & 0xFFFF));
    check.expect(axis.ok() && int(axis.data & 0x7F) == expected && (axis.data & 0x80),
                 hex("temperature axis", axis.data & 0xFF) + hex(", expected", uint32_t(expected)));
  }
  HostPort::Access reads = bench.read(registers::SENSOR_LAST_CODE);
  check.expect((reads.data >> 16) >= 4 && std::llabs(int64_t(reads.data >> 16) - int64_t(board.sensor.reads)) <= 1,
               hex("reads completed", reads.data >> 16) + hex(", the sensor answered", uint32_t(board.sensor.reads)));

  // A sensor at another address answers NACK, and the count shows it
  bench.write(registers::SENSOR_CONTROL, 0x49u << 8 | 1);
  board.run_for(250 * MICROSECOND);
  HostPort::Access nacks = bench.read(registers::SENSOR_NACKS);
  check.expect(nacks.ok() && nacks.data >= 1, hex("NACK count", nacks.data));
  HostPort::Access stale = bench.read(registers::SENSOR_TIMEOUTS);
  check.expect(stale.ok() && stale.data == registers::SENSOR_STALE, hex("timeouts and stale bit after a NACK", stale.data));
  bench.finish(check);
}
Register sensor_test("sensor-temperature", sensor_temperature);

}  // namespace
}  // namespace tb
