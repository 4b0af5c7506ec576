#include <cstdio>
#include <functional>

#include "cases/bench.hpp"
#include "sim/registers.hpp"

namespace tb {
namespace {

// A register of the domain's window that keeps its value over the domain's
// reset, and one of another domain that must stay reachable
struct Domain {
  const char* name;
  uint16_t address;
  uint32_t mask;                               // writable bits
  std::function<bool(const Outputs&)> in_reset;
  std::function<void(Bench&, bool)> hold;      // assert or release the reset alone
  bool host_command = false;                   // the hold itself is a host access
  bool cuts_bursts = false;                    // the lanes stop while it is held
};

uint32_t pattern(int iteration) { return 0x5A5A5A5Au ^ (uint32_t(iteration) * 0x01010101u); }

// DOMAIN RESET IN MID-TRAFFIC
// The domain is reset alone while accesses stream to its window and to the
// global window. Every access must end with a proper status: done, or in
// reset while the domain is held. A write answered done must read back, a
// refused one must leave the register as it was. Each release is repeated at
// shifted phases of the access stream, so an access lands in the first
// cycles after the reset ends.
void domain_reset(Checker& check, const Options& options, const Domain& domain, int iterations) {
  Bench bench(options, std::string("reset-") + domain.name);
  Board& board = *bench.board;
  bring_up(bench, check, 400);
  bench.program_schedule({{48, 336, 40, 0xF, false, 0, true}, {52, 364, 160, 0xF, false, 0, true}});
  bench.start();
  board.run_for(30 * MICROSECOND);

  uint32_t expected = 0;
  bool known = false;
  if (domain.mask) {
    bench.write(domain.address, pattern(0) & domain.mask);
    expected = pattern(0) & domain.mask;
    known = true;
  }

  int64_t closest = INT64_MAX;
  int refused = 0;
  int served_after = 0;
  bench.expect_refusals = true;
  for (int iteration = 1; iteration <= iterations; iteration++) {
    // Track the release edge of the domain reset in the subsystem
    Time released = -1;
    bool was_in_reset = false;
    auto previous = board.on_step;
    board.on_step = [&]() {
      previous();
      bool in_reset = domain.in_reset(board.outputs);
      if (was_in_reset && !in_reset)
        released = board.now();
      was_in_reset = in_reset;
    };

    // The stream starts one host half cycle later in every iteration
    Time shift = Time(iteration - 1) * HOST_PERIOD / 2;
    uint64_t cut = board.fabric_cycle;
    domain.hold(bench, true);
    if (!domain.host_command) {
      board.run_for(3 * MICROSECOND);

      // Accesses to the held window are refused, the global window still answers
      HostPort::Access held = bench.read(domain.address);
      int refusal = options.inject == "held-status" ? framing::DONE : framing::IN_RESET;
      check.expect(held.done && held.status == refusal,
                   std::string(domain.name) + " window answers in reset while held, got " + status_name(held.status));
      HostPort::Access global = bench.read(registers::IDENTIFICATION);
      check.expect(global.ok(), std::string("global window answers while ") + domain.name + " is held");
    }

    // Release, then stream writes and reads across the release edge
    domain.hold(bench, false);
    board.run_for(shift);
    for (int access = 0; access < 24; access++) {
      uint32_t value = pattern(iteration * 100 + access) & domain.mask;
      HostPort::Access answer = domain.mask ? bench.write(domain.address, value) : bench.read(domain.address);
      if (!answer.done) {
        check.fail(describe("access %lld after release %lld was never answered", access, iteration));
        break;
      }
      bool proper = answer.status == framing::DONE || answer.status == framing::IN_RESET;
      check.expect(proper, std::string("access after release answers done or in reset, got ") + status_name(answer.status));
      if (answer.status == framing::IN_RESET)
        refused++;
      if (domain.mask && answer.status == framing::DONE) {
        expected = value;
        known = true;
      }
      if (released >= 0 && answer.taken >= 0) {
        closest = std::min<int64_t>(closest, std::llabs(answer.taken - released));
        if (answer.status == framing::DONE && answer.taken > released)
          served_after++;
      }
      if (domain.mask && known) {
        HostPort::Access readback = bench.read(domain.address);
        if (readback.status == framing::DONE)
          check.expect((readback.data & domain.mask) == expected,
                       describe("register holds 0x%llx after the access, expected 0x%llx", readback.data, expected));
      }
      if (answer.status == framing::DONE && released >= 0 && access > 4)
        break;
    }
    board.on_step = previous;
    check.expect(released >= 0, std::string(domain.name) + " reset was released");

    // Bursts cut by the reset are not compared, and the schedule must resume
    if (domain.cuts_bursts) {
      size_t bursts = board.transmit.bursts.size();
      bool resumed = board.run_until([&]() { return board.transmit.bursts.size() > bursts + 1; }, 600 * MICROSECOND);
      check.expect(resumed, std::string("bursts resume after the ") + domain.name + " reset");
      bench.scoreboard.blackouts.push_back({cut, board.transmit.bursts.back().start_cycle - 1});
    }
  }
  bench.expect_refusals = false;

  check.expect(served_after >= iterations, describe("%lld accesses served after the releases", served_after));
  check.note(describe("closest access to a release: %lld ns, %lld refused at the edge", closest / NANOSECOND, refused));
  HostPort::Access identification = bench.read(registers::IDENTIFICATION);
  check.expect(identification.ok() && identification.data == registers::IDENTIFICATION_VALUE,
               "identification after the last release");
  // Samples dropped while a reset held the crossing are counted, as they
  // should be, so the counters restart here and must then stay at zero
  bench.write(registers::TRANSMIT_CLEAR, 1);
  board.run_for(60 * MICROSECOND);
  bench.stop();
  board.run_for(20 * MICROSECOND);
  finish_run(bench, check, 0xF);
}

Domain core_domain() {
  return {"core", registers::staging_i(15), 0x3FFFF,
          [](const Outputs& outputs) { return !outputs.core_reset_n; },
          [](Bench& bench, bool assert) {
            if (assert)
              bench.frame(framing::command(framing::CORE_RESET));
          },
          true, true};
}

Domain control_domain(const char* name, uint16_t address, uint32_t mask, uint32_t bit,
                      bool (*in_reset)(const Outputs&)) {
  return {name, address, mask, in_reset,
          [bit](Bench& bench, bool assert) { bench.write(registers::GLOBAL_CONTROL, assert ? bit : 0); }, false,
          bit == registers::HOLD_FABRIC};
}

Register core_test("reset-core", [](Checker& check, const Options& options) {
  domain_reset(check, options, core_domain(), 6);
});

Register fabric_test("reset-fabric", [](Checker& check, const Options& options) {
  domain_reset(check, options,
               control_domain("fabric", 0x0400, 0, registers::HOLD_FABRIC,
                              [](const Outputs& outputs) { return !outputs.fabric_reset_n; }),
               6);
});

Register observation_test("reset-observation", [](Checker& check, const Options& options) {
  domain_reset(check, options,
               control_domain("observation", 0x0500, 0, registers::HOLD_OBSERVATION,
                              [](const Outputs& outputs) { return !outputs.observation_reset_n; }),
               3);
});

Register sdram_test("reset-sdram", [](Checker& check, const Options& options) {
  domain_reset(check, options,
               control_domain("memory", registers::TRACE_READBACK_START, 0xFFFFF8, registers::HOLD_MEMORY,
                              [](const Outputs& outputs) { return !outputs.sdram_reset_n; }),
               6);
});

// HOST RESET
// Only the board reset resets the host domain, and it resets every other
// domain with it. A frame cut by it is lost, the strobes are released, and
// the first frame after it is served. The configuration is cleared.
void host_reset(Checker& check, const Options& options) {
  Bench bench(options, "reset-host");
  Board& board = *bench.board;
  check.expect(bench.wait_ready(400 * MICROSECOND), "subsystem leaves reset");
  bench.write(registers::TEMPERATURE, registers::TEMPERATURE_OVERRIDE | 55);

  // Cut a frame in the middle of its request bytes
  board.fifo.send({framing::WRITE, 0x02});
  board.run_for(400 * NANOSECOND);
  board.external_reset_n = false;
  board.run_for(1 * MICROSECOND);
  check.expect(board.outputs.host_rd_n && board.outputs.host_wr_n && !board.outputs.host_data_drive,
               "host strobes released and bus not driven in reset");
  bench.host->drop_outstanding();
  board.external_reset_n = true;

  Time released = -1;
  board.run_until([&]() {
    if (board.outputs.host_reset_n && released < 0)
      released = board.now();
    return released >= 0;
  }, 5 * MICROSECOND);
  check.expect(released >= 0, "host reset released");

  // The first frame goes in at once, so its first byte meets the first cycle
  check.expect(bench.wait_ready(400 * MICROSECOND), "subsystem leaves reset again");
  HostPort::Access temperature = bench.read(registers::TEMPERATURE);
  check.expect(temperature.ok() && temperature.data == registers::TEMPERATURE_OVERRIDE,
               describe("configuration cleared, temperature register reads 0x%llx", temperature.data));
  bench.finish(check);
}
Register host_test("reset-host", host_reset);

// WRITE CUT BY A RESET
// A write in flight when its target domain is reset must end with an error
// status, or with status 0 when its answer left the target before the reset
// and the write took effect. The reset is timed in steps across the write's
// flight.
void write_during_reset(Checker& check, const Options& options) {
  Bench bench(options, "write-during-reset");
  Board& board = *bench.board;
  check.expect(bench.wait_ready(400 * MICROSECOND), "subsystem leaves reset");
  bench.expect_refusals = true;

  int cut = 0;
  for (int step = 0; step < 10; step++) {
    // Core: the core PLL drops lock while a bank write is in flight
    int tag = bench.host->issue(framing::write(registers::TEMPERATURE, registers::TEMPERATURE_OVERRIDE | uint32_t(step)),
                                board.now());
    board.run_until([&]() { return bench.host->result(tag).taken >= 0; }, 20 * MICROSECOND);
    board.run_for(Time(step) * 20 * NANOSECOND);
    Time reset_at = board.now();
    bool answered_before = bench.host->done(tag);
    board.core.force_relock(board.now(), -1, 2 * MICROSECOND);
    board.run_until([&]() { return bench.host->done(tag); }, 20 * MICROSECOND);
    const HostPort::Access& access = bench.host->result(tag);
    check.expect(access.done, describe("write at step %lld answered", step));
    bool in_flight = !answered_before && access.answered > reset_at;
    check.expect(bench.wait_ready(400 * MICROSECOND), "subsystem leaves reset after the cut");
    if (in_flight) {
      // An answer that left the core side before the reset is a done write,
      // which the configuration register keeps through the core reset.
      cut++;
      uint32_t written = registers::TEMPERATURE_OVERRIDE | uint32_t(step);
      bool error_status = access.status == framing::ABORTED || access.status == framing::IN_RESET;
      bool done_status = access.status == framing::DONE && bench.read(registers::TEMPERATURE).data == written;
      bool outcome = error_status || done_status;
      check.expect(options.inject == "cut-status" ? !outcome : outcome,
                   describe("write cut by the core reset at step %lld ends with an error or as a done write, got "
                            "status %lld", step, access.status));
    }
  }
  check.expect(cut >= 3, describe("%lld writes were in flight when the reset landed", cut));

  // Memory: the memory PLL drops lock while a trace register write is in flight
  for (int step = 0; step < 6; step++) {
    int tag = bench.host->issue(framing::write(registers::TRACE_READBACK_START, 0x100u * uint32_t(step + 1)),
                                board.now());
    board.run_until([&]() { return bench.host->result(tag).taken >= 0; }, 20 * MICROSECOND);
    board.run_for(Time(step) * 20 * NANOSECOND);
    Time reset_at = board.now();
    bool answered_before = bench.host->done(tag);
    board.sdram_locked = false;
    board.run_until([&]() { return bench.host->done(tag); }, 20 * MICROSECOND);
    const HostPort::Access& access = bench.host->result(tag);
    if (!answered_before && access.answered > reset_at)
      check.expect(access.status != framing::DONE,
                   describe("write cut by the memory reset at step %lld ends with an error, got status %lld", step,
                            access.status));
    board.run_for(2 * MICROSECOND);
    board.sdram_locked = true;
    check.expect(bench.wait_ready(400 * MICROSECOND), "subsystem answers after the memory PLL relocks");
  }
  bench.expect_refusals = false;
  bench.finish(check);
}
Register write_reset_test("write-during-reset", write_during_reset);

}  // namespace
}  // namespace tb
