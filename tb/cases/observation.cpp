#include <algorithm>
#include <cstdio>
#include <functional>
#include <vector>

#include "cases/bench.hpp"
#include "sim/registers.hpp"

namespace tb {
namespace {

std::string describe(const char* pattern, long long a = 0, long long b = 0, long long c = 0) {
  char text[200];
  std::snprintf(text, sizeof text, pattern, a, b, c);
  return text;
}

// OBSERVATION REGISTER FIELDS
struct Alignment {
  bool locked;
  bool aligned;
  int tap;
  int eye;
  uint32_t unused;
};

Alignment alignment(uint32_t word) {
  return {bool(word & 1), bool(word >> 1 & 1), int(word >> 8 & 0x7F), int(word >> 16 & 0x7F), word & 0xFF8080F0u};
}

int frame_errors(uint32_t word) { return int(word & 0xFFFF); }
int lock_losses(uint32_t word) { return int(word >> 16 & 0xFF); }
int windows(uint32_t word) { return int(word & 0xFFFF); }
int overlaps(uint32_t word) { return int(word >> 16 & 0xFF); }
int overflows(uint32_t word) { return int(word >> 24); }

constexpr uint32_t REALIGN = 1u << 0;
constexpr uint32_t CLEAR = 1u << 1;
constexpr double LINK_JITTER = 120.0;           // picoseconds, the link model's default
constexpr Time REFRESH = 150 * NANOSECOND;      // reset release and snapshot round trip, with margin

// RELEASE AGAINST A READ IN FLIGHT
// The observation reset's release is moved from 90 ns after a read is taken
// to 50 ns before it, in steps of 10 ns, so that one step puts the read in the
// first core cycle after the release. The read's latency from its issue is
// measured once, because the release must come before some reads are taken.
constexpr int RELEASE_STEPS = 15;

Time release_offset(Time read_latency, int step) {
  return read_latency + Time(90 - 10 * step) * NANOSECOND;
}
constexpr int FRAME_STREAM = ObservationTransmitter::STREAMS - 1;

// FRAME LANE FAULTS
// The frame nibble is changed after the observation falling edge that drives
// it, so the port's next rising edge takes the changed value. One flipped bit
// spoils exactly one frame word, because the words do not overlap.
struct FrameFaults {
  int flips = 0;          // isolated bit errors still to make
  int blank = 0;          // cycles of an all-zero frame nibble still to send
  uint64_t falls = 0;
  uint64_t next_flip = 0;
  bool level = false;

  void step(Board& board) {
    bool now = board.inputs.observation_clock;
    if (level && !now) {
      falls++;
      if (blank > 0) {
        board.inputs.obs_frame_bits = 0;
        blank--;
      } else if (flips > 0 && falls >= next_flip) {
        board.inputs.obs_frame_bits ^= 0x2;
        flips--;
        next_flip = falls + 24;
      }
    }
    level = now;
  }
  bool idle() const { return blank == 0 && flips == 0; }
};

// PORT WATCH
// Delay reloads at the port and the release edges of the observation and
// core resets
struct PortWatch {
  FrameFaults faults;
  uint64_t loads = 0;
  bool loading = false;
  Time observation_released = -1;
  Time core_released = -1;
  bool observation_held = false;
  bool core_held = false;

  void attach(Board& board) {
    auto previous = board.on_step;
    board.on_step = [this, &board, previous]() {
      previous();
      faults.step(board);
      const Outputs& outputs = board.outputs;
      if (outputs.obs_delay_load && !loading)
        loads++;
      loading = outputs.obs_delay_load;
      if (observation_held && outputs.observation_reset_n)
        observation_released = board.now();
      observation_held = !outputs.observation_reset_n;
      if (core_held && outputs.core_reset_n)
        core_released = board.now();
      core_held = !outputs.core_reset_n;
    };
  }
};

// WINDOW WATCH
// capture_start and observed_valid as the tracker sees them
struct WindowWatch {
  uint64_t starts = 0;
  std::vector<uint64_t> start_cycles;
  uint64_t samples = 0;            // since the latest start
  uint64_t total = 0;
  uint64_t at_core_release = 0;    // samples delivered after a core reset, before the next start
  bool after_core_reset = false;

  void attach(Board& board) {
    auto previous = board.on_core_edge;
    board.on_core_edge = [this, &board, previous](const Outputs& outputs) {
      previous(outputs);
      if (!outputs.core_reset_n) {
        after_core_reset = true;
        return;
      }
      if (outputs.capture_start) {
        starts++;
        start_cycles.push_back(board.core_cycle);
        samples = 0;
        after_core_reset = false;
      }
      if (outputs.observed_valid) {
        samples++;
        total++;
        at_core_release += after_core_reset;
      }
    };
  }
};

Alignment read_alignment(Bench& bench) { return alignment(bench.read(registers::OBSERVATION_STATUS).data); }

// Polls the alignment status until the port reports its lock
bool wait_locked(Bench& bench, Time timeout) {
  Board& board = *bench.board;
  Time end = board.now() + timeout;
  while (board.now() < end) {
    if (read_alignment(bench).locked)
      return true;
    board.run_for(4 * MICROSECOND);
  }
  return false;
}

// Makes isolated frame errors and waits for the copy to show them
void flip_frame_bits(Bench& bench, PortWatch& port, int count) {
  port.faults.flips = count;
  bench.board->run_until([&]() { return port.faults.idle(); }, 20 * MICROSECOND);
  bench.board->run_for(1 * MICROSECOND);
}

// ALIGNMENT STATUS AND ERROR COUNTS
// The status copy must show what the link model holds, frame errors and lock
// losses must count as specified, both control commands must act once, also
// when written while the observation clock is stopped, and the counters must
// clear with the observation reset and survive the core reset. Reads are
// placed in the first cycles after the release of each reset.
void observation_status(Checker& check, const Options& options) {
  Bench bench(options, "observation-status");
  Board& board = *bench.board;
  PortWatch port;
  port.attach(board);
  check.expect(bench.wait_ready(500 * MICROSECOND), "subsystem leaves reset");
  check.expect(wait_locked(bench, 400 * MICROSECOND), "observation port locks");

  // ALIGNMENT
  Alignment status = read_alignment(bench);
  ObservationTransmitter& link = board.loop.link();
  bool shared = true;
  for (int stream = 0; stream < ObservationTransmitter::STREAMS; stream++)
    shared = shared && link.taps(stream) == status.tap;
  check.expect(status.locked && status.aligned, "STATUS shows the port locked and bit-aligned");
  check.expect(shared, describe("STATUS delay tap %lld is the tap of every lane, the link holds %lld", status.tap,
                                link.taps(FRAME_STREAM)));
  check.expect(status.eye >= 8 && status.eye <= 127, describe("STATUS eye width %lld taps", status.eye));
  check.expect(status.unused == 0, describe("STATUS unused bits read zero (0x%llx)", status.unused));
  check.expect(link.margin(FRAME_STREAM) > LINK_JITTER,
               describe("frame lane sampled %lld ps from its nearest edge", (long long)link.margin(FRAME_STREAM)));
  uint32_t errors = bench.read(registers::OBSERVATION_ERRORS).data;
  uint32_t capture = bench.read(registers::OBSERVATION_CAPTURE).data;
  uint32_t missed = bench.read(registers::OBSERVATION_MISSED).data;
  check.expect(errors == 0 && capture == 0 && missed == 0,
               describe("ERRORS, CAPTURE and MISSED read zero after reset (0x%llx 0x%llx 0x%llx)", errors, capture,
                        missed));

  // FRAME ERRORS
  // Isolated bit errors count one frame error each and keep the lock
  uint64_t loads = port.loads;
  flip_frame_bits(bench, port, 5);
  errors = bench.read(registers::OBSERVATION_ERRORS).data;
  int expected_errors = options.inject == "frame-error-count" ? 4 : 5;
  check.expect(frame_errors(errors) == expected_errors && lock_losses(errors) == 0,
               describe("5 flipped frame bits read %lld frame errors and %lld lock losses", frame_errors(errors),
                        lock_losses(errors)));
  check.expect(read_alignment(bench).locked && port.loads == loads, "the port stays locked through isolated errors");

  // LOCK LOSS
  // The fourth bad frame word in a row drops the lock and restarts the scan
  port.faults.blank = 16;
  board.run_until([&]() { return port.faults.idle(); }, 20 * MICROSECOND);
  board.run_for(1 * MICROSECOND);
  errors = bench.read(registers::OBSERVATION_ERRORS).data;
  check.expect(frame_errors(errors) == 9 && lock_losses(errors) == 1,
               describe("a blank frame lane reads %lld frame errors and %lld lock losses, expected 9 and 1",
                        frame_errors(errors), lock_losses(errors)));
  check.expect(!read_alignment(bench).locked, "STATUS shows the lock lost");
  check.expect(port.loads == loads + 1, "the lock loss reloads the lane delays once");
  check.expect(wait_locked(bench, 400 * MICROSECOND), "the port locks again after the loss");

  // REALIGN COMMAND
  loads = port.loads;
  HostPort::Access realign = bench.write(registers::OBSERVATION_CONTROL, REALIGN);
  board.run_for(1 * MICROSECOND);
  check.expect(realign.ok() && port.loads == loads + 1, "a realign write reloads the lane delays once");
  check.expect(!read_alignment(bench).locked, "STATUS drops the lock on a realign");
  check.expect(wait_locked(bench, 400 * MICROSECOND), "the port locks again after the realign");
  errors = bench.read(registers::OBSERVATION_ERRORS).data;
  check.expect(frame_errors(errors) == 9 && lock_losses(errors) == 1,
               describe("a realign counts no frame error and no loss (%lld and %lld)", frame_errors(errors),
                        lock_losses(errors)));

  // CLEAR COMMAND
  loads = port.loads;
  HostPort::Access clear = bench.write(registers::OBSERVATION_CONTROL, CLEAR);
  board.run_for(1 * MICROSECOND);
  errors = bench.read(registers::OBSERVATION_ERRORS).data;
  check.expect(clear.ok() && errors == 0, describe("ERRORS reads 0x%llx after the clear", errors));
  check.expect(read_alignment(bench).locked && port.loads == loads, "a clear keeps the lock");

  // COMMANDS WITH THE OBSERVATION CLOCK STOPPED
  // The board's clock detector has not reacted yet, so the domain is not in
  // reset. Every write is answered, the second and third wait merged, and
  // both commands act once the clock returns.
  flip_frame_bits(bench, port, 3);
  board.observation_oscillator.stop(board.now());
  loads = port.loads;
  Time slowest = 0;
  for (uint32_t command : {CLEAR, REALIGN, CLEAR}) {
    HostPort::Access write = bench.write(registers::OBSERVATION_CONTROL, command);
    check.expect(write.ok(), "a control write is answered while the observation clock is stopped");
    slowest = std::max(slowest, write.answered - write.issued);
  }
  check.note(describe("control writes answered within %lld ns with the clock stopped", slowest / NANOSECOND));
  board.run_for(5 * MICROSECOND);
  errors = bench.read(registers::OBSERVATION_ERRORS).data;
  check.expect(frame_errors(errors) == 3 && port.loads == loads,
               describe("no command acts while the clock is stopped (%lld frame errors)", frame_errors(errors)));
  board.observation_oscillator.start(board.now());
  board.run_for(2 * MICROSECOND);
  errors = bench.read(registers::OBSERVATION_ERRORS).data;
  check.expect(errors == 0 && port.loads == loads + 1,
               describe("the clear and the realign act once the clock returns (ERRORS 0x%llx, %lld reloads)", errors,
                        (long long)(port.loads - loads)));

  // OBSERVATION RESET
  // The board's clock detector resets the domain. It is released at shifted
  // times against a read that is already on its way, so that one read is
  // served in the first core cycle after the window opens. A read may still
  // return the copy from before the reset within the snapshot refresh, and
  // after that the counters and the lock must read cleared.
  bench.expect_refusals = true;
  int refused = 0;
  int served = 0;
  int stale_copies = 0;
  bool edge_found = false;
  bool previous_served = false;
  Time first_served = -1;
  HostPort::Access probe = bench.read(registers::OBSERVATION_ERRORS);
  Time read_latency = probe.taken - probe.issued;
  for (int step = 0; step < RELEASE_STEPS; step++) {
    check.expect(wait_locked(bench, 400 * MICROSECOND), "the port locks before the reset");
    flip_frame_bits(bench, port, 2);
    uint32_t before = bench.read(registers::OBSERVATION_ERRORS).data;
    board.observation_ok = false;
    board.run_for(1 * MICROSECOND);
    int tag = bench.host->issue(framing::read(registers::OBSERVATION_ERRORS), board.now());
    board.run_for(release_offset(read_latency, step));
    board.observation_ok = true;
    board.run_until([&]() { return bench.host->done(tag); }, 20 * MICROSECOND);
    HostPort::Access access = bench.host->result(tag);
    Time after = access.taken - port.observation_released;
    if (access.status == framing::DONE) {
      served++;
      if (!previous_served && step > 0) {
        edge_found = true;
        first_served = after;
      }
      bool stale = access.data == before && after < REFRESH;
      stale_copies += stale;
      check.expect(access.data == 0 || stale,
                   describe("ERRORS read 0x%llx %lld ns after the observation reset", access.data, after / NANOSECOND));
    } else {
      refused++;
      check.expect(access.status == framing::IN_RESET, describe("a refused read answers in reset, got %lld",
                                                                access.status));
    }
    previous_served = access.status == framing::DONE;
    board.run_for(REFRESH);
    errors = bench.read(registers::OBSERVATION_ERRORS).data;
    check.expect(errors == 0 && !read_alignment(bench).locked,
                 describe("ERRORS 0x%llx and no lock after the observation reset", errors));
  }
  bench.expect_refusals = false;
  check.expect(edge_found, describe("a read served with the release 10 ns ahead of a refused one, so within the first "
                                    "core cycle (%lld served, %lld refused)", served, refused));
  check.note(describe("first served read taken %lld ns after the observation reset release, %lld of %lld served "
                      "reads showed the count from before the reset", first_served / NANOSECOND, stale_copies, served));

  // CORE RESET
  // The counters live in the observation clock and survive. The core copy
  // reads zero until the next copy arrives, and never anything else.
  check.expect(wait_locked(bench, 400 * MICROSECOND), "the port locks before the core resets");
  flip_frame_bits(bench, port, 4);
  uint32_t kept = bench.read(registers::OBSERVATION_ERRORS).data;
  check.expect(frame_errors(kept) == 4, describe("4 frame errors before the core resets, read %lld",
                                                 frame_errors(kept)));
  Time closest = INT64_MAX;
  int zero_copies = 0;
  bench.expect_refusals = true;
  for (int step = 0; step < 6; step++) {
    loads = port.loads;
    port.core_released = -1;
    bench.frame(framing::command(framing::CORE_RESET));
    board.run_for(Time(step) * 70 * NANOSECOND);
    for (int attempt = 0; attempt < 60; attempt++) {
      HostPort::Access access = bench.read(registers::OBSERVATION_ERRORS);
      if (access.status != framing::DONE || port.core_released < 0 || access.taken < port.core_released)
        continue;
      Time after = access.taken - port.core_released;
      closest = std::min(closest, after);
      zero_copies += access.data == 0;
      check.expect(access.data == kept || (access.data == 0 && after < REFRESH),
                   describe("ERRORS read 0x%llx %lld ns after the core reset", access.data, after / NANOSECOND));
      if (after > REFRESH)
        break;
    }
    check.expect(read_alignment(bench).locked && port.loads == loads,
                 "the core reset leaves the port locked and sends no command");
  }
  bench.expect_refusals = false;
  check.note(describe("%lld reads showed the zero copy", zero_copies));
  check.note(describe("closest read taken %lld ns after a core reset release", closest / NANOSECOND));
  bench.finish(check);
}
Register status_test("observation-status", observation_status);

// READS ACROSS THE CLOCK DETECTOR'S RELEASE
// The port is locked with one frame error counted when the board's clock
// detector drops observation_clock_ok for 1 to 4 us. The host reads STATUS,
// ERRORS and CAPTURE back to back from 0.5 us into the reset until 3 us
// after it. The first STATUS or ERRORS read after the low time is aimed: the
// detector raises the line 12 to 55 ns after the subsystem has taken that
// read's last byte, so the read is in the bridge while the domain leaves
// reset. Every answer must be in reset, or the restarted port's values,
// which are not locked and have every counter at zero.
void observation_release_read(Checker& check, const Options& options) {
  Bench bench(options, "observation-reset-release-read");
  Board& board = *bench.board;
  PortWatch port;
  port.attach(board);
  check.expect(bench.wait_ready(500 * MICROSECOND), "subsystem leaves reset");
  const uint16_t addresses[3] = {registers::OBSERVATION_STATUS, registers::OBSERVATION_ERRORS,
                                 registers::OBSERVATION_CAPTURE};

  int rounds = 30;
  int straddled = 0;
  int served = 0;
  int stale = 0;
  bench.expect_refusals = true;
  for (int round = 0; round < rounds; round++) {
    if (!check.expect(wait_locked(bench, 400 * MICROSECOND), describe("the port locks before reset %lld", round)))
      break;
    flip_frame_bits(bench, port, 1);
    uint32_t before[3];
    for (int index = 0; index < 3; index++)
      before[index] = bench.read(addresses[index]).data;
    check.expect(alignment(before[0]).locked && before[1] == 1,
                 describe("STATUS 0x%08llx and ERRORS 0x%llx before reset %lld, expected locked and one frame error",
                          before[0], before[1], round));

    // RESET
    Time low = Time(1 + round % 4) * MICROSECOND;
    Time lead = Time(12 + round * 3 % 44 + (options.inject == "mis-aimed-read" ? 400 : 0)) * NANOSECOND;
    board.observation_ok = false;
    Time fell = board.now();
    board.run_for(500 * NANOSECOND);
    Time rise = NEVER;
    int aimed = -1;
    for (int access = 0; board.now() < std::min(rise, fell + low + MICROSECOND) + 3 * MICROSECOND; access++) {
      int index = access % 3;
      int tag = bench.host->issue(framing::read(addresses[index]), board.now());
      if (aimed < 0 && index != 2 && board.now() >= fell + low)
        aimed = tag;
      board.run_until([&]() {
        if (tag == aimed && rise == NEVER && bench.host->result(tag).taken >= 0)
          rise = bench.host->result(tag).taken + lead;
        if (board.now() >= rise)
          board.observation_ok = true;
        return bench.host->done(tag);
      }, 40 * MICROSECOND);
      HostPort::Access answer = bench.host->result(tag);
      if (!answer.done) {
        check.fail(describe("read %lld of reset %lld was never answered", access, round));
        break;
      }

      // The aimed read must be taken before the release and answered after it
      if (tag == aimed) {
        Time released = port.observation_released > fell ? port.observation_released : NEVER;
        bool straddles = answer.taken < released && answer.answered > released;
        straddled += straddles;
        served += answer.status == framing::DONE;
        if (released == NEVER)
          check.fail(describe("reset %lld: the aimed read was answered %lld ns after it was taken, before the "
                              "observation reset's release", round, (answer.answered - answer.taken) / NANOSECOND));
        else
          check.expect(straddles, describe("reset %lld: the aimed read was taken %lld ns and answered %lld ns after "
                                           "the observation reset's release",
                                           round, (answer.taken - released) / NANOSECOND,
                                           (answer.answered - released) / NANOSECOND));
      }
      if (answer.status == framing::IN_RESET)
        continue;
      if (!check.expect(answer.status == framing::DONE,
                        describe("read of 0x%04llx across reset %lld answered status %lld", addresses[index], round,
                                 answer.status)))
        continue;

      bool restarted = index == 0 ? !alignment(answer.data).locked : answer.data == 0;
      bool kept = !restarted && answer.data == before[index];
      stale += kept;
      std::string when = describe("taken %lld ns into the reset", (answer.taken - fell) / NANOSECOND);
      if (rise != NEVER && answer.taken < rise)
        when = describe("taken %lld ns before observation_clock_ok rose", (rise - answer.taken) / NANOSECOND);
      else if (rise != NEVER)
        when = describe("taken %lld ns after observation_clock_ok rose", (answer.taken - rise) / NANOSECOND);
      if (options.verbose)
        std::printf("reset %d, %lld ns lead, %lld us low: read %d of 0x%04x%s %s answered 0x%08x\n", round,
                    (long long)(lead / NANOSECOND), (long long)(low / MICROSECOND), access, addresses[index],
                    tag == aimed ? " (aimed)" : "", when.c_str(), answer.data);
      check.expect(restarted, describe("read of 0x%04llx ", addresses[index]) + when +
                                  describe(" answered 0x%08llx, ", answer.data) +
                                  (kept ? "the value from before the reset" : "not the restarted port's"));
    }
    board.observation_ok = true;
  }
  bench.expect_refusals = false;
  check.expect(straddled == rounds, describe("%lld of %lld aimed reads were in the bridge at the release", straddled,
                                             rounds));
  check.note(describe("%lld aimed reads served, %lld answers from before the reset", served, stale));
  bench.finish(check);
}
Register release_read_test("observation-reset-release-read", observation_release_read);

constexpr int OBSERVED_PATH = 1;
constexpr int OBSERVED_SET = 9;        // nearest set at power 70 and temperature axis 40
constexpr int SAMPLES_BEFORE_CUT = 40;
constexpr int LONG_DELAY = 2500;        // observation samples, about 41 us

// Tracker set up for observed slots and watched from reset, before the
// schedule starts
void prepare_captures(Bench& bench, Checker& check, PortWatch& port, WindowWatch& window, int delay) {
  port.attach(*bench.board);
  window.attach(*bench.board);
  bring_up(bench, check, 512);
  bench.set_temperature(40);
  bench.write(registers::SOLVE_INTERVAL, 1);
  bench.write(registers::CAPTURE_DELAY, uint32_t(delay));
  bench.write(registers::TRACKER_ENABLE, 1);
  bench.program_schedule({{60, 400, 70, 0xF, true, OBSERVED_PATH, true}, {48, 300, 70, 0xF, true, OBSERVED_PATH, true}});
}

// Every window on the stream, taken or not, must begin capture_delay samples
// after its start, at one place against the burst of the start's slot
void check_window_places(Bench& bench, Checker& check) {
  const TrackerMonitor& tracker = *bench.tracker;
  std::string shifts;
  int64_t lowest = INT64_MAX;
  int64_t highest = INT64_MIN;
  size_t placed = 0;
  for (size_t index = 0; index < tracker.stream_windows.size(); index++) {
    int64_t shift = tracker.stream_shift(index);
    if (shift == INT64_MIN) {
      shifts += "- ";
      continue;
    }
    placed++;
    lowest = std::min(lowest, shift);
    highest = std::max(highest, shift);
    shifts += std::to_string(shift) + " ";
  }
  check.note("window starts less capture_delay after their bursts: " + shifts);
  check.expect(placed > 0 && highest - lowest <= 1,
               describe("%lld windows placed on the link, all within one sample (%lld to %lld)", (long long)placed,
                        placed ? lowest : 0, placed ? highest : 0));
}

// CAPTURE WINDOWS
// One start is dropped because the observation reset lands on it, one window
// is cut short by an observation reset, and later starts arrive while a long
// window is still waiting for its first sample. Each must show at the core
// and in the registers as specified. The tracker must give up the two
// captures that the resets spoiled and every capture whose start was
// ignored, except one that a host load had already discarded.
void observation_capture(Checker& check, const Options& options) {
  Bench bench(options, "observation-capture");
  Board& board = *bench.board;
  PortWatch port;
  WindowWatch window;
  prepare_captures(bench, check, port, window, 40);
  bench.start();

  // START ON A RESET
  // The reset reaches the core side of the start handshake through
  // synchronizers, so a start in the cycle in which it lands is taken and
  // the reset takes it in flight. No outcome returns and MISSED stays clear.
  bool drop_on_start = true;
  uint64_t dropped_start = 0;
  auto previous = board.on_step;
  board.on_step = [&]() {
    previous();
    if (drop_on_start && board.outputs.capture_start) {
      board.observation_ok = false;
      drop_on_start = false;
      dropped_start = window.starts + 1;
    }
  };
  check.expect(board.run_until([&]() { return dropped_start != 0; }, 1500 * MICROSECOND), "the tracker starts a capture");
  board.run_for(2 * MICROSECOND);
  board.observation_ok = true;
  board.run_for(20 * MICROSECOND);
  HostPort::Access missed = bench.read(registers::OBSERVATION_MISSED);
  check.expect(missed.ok() && missed.data == 0, describe("MISSED reads %lld after the start met the reset", missed.data));
  check.expect(window.samples == 0, describe("the dropped start delivered %lld samples", (long long)window.samples));

  // WINDOW CUT BY A RESET
  uint64_t cut_start = window.starts + 1;
  bool cut = board.run_until([&]() { return window.starts == cut_start && window.samples >= SAMPLES_BEFORE_CUT; },
                             1500 * MICROSECOND);
  check.expect(cut, "a window after the relock reaches its 40th sample");
  board.observation_ok = false;
  board.run_for(2 * MICROSECOND);
  board.observation_ok = true;
  board.run_for(10 * MICROSECOND);
  check.expect(window.starts == cut_start && window.samples < 128,
               describe("the cut window delivered %lld samples", (long long)window.samples));
  check.note(describe("window cut after %lld samples", (long long)window.samples));

  // STARTS DURING AN OPEN WINDOW
  // A host load of the captured set discards the capture before its window
  // has begun, and the tracker takes the next observed slot. That start and
  // every later one until the window has passed are ignored, and the second
  // load discards one of those captures.
  dpd::CoefficientSet replacement = bench.random_set();
  bench.stage(replacement);
  bench.write(registers::CAPTURE_DELAY, LONG_DELAY);
  uint64_t first = window.starts + 1;
  check.expect(board.run_until([&]() { return window.starts == first; }, 1500 * MICROSECOND),
               "a capture after the second relock");
  uint64_t total = window.total;
  Time first_time = board.now();
  for (uint64_t later = 1; later <= 2; later++) {
    bench.load_set(OBSERVED_PATH, OBSERVED_SET, replacement);
    check.expect(board.run_until([&]() { return window.starts == first + later; }, 40 * MICROSECOND) &&
                     window.total == total,
                 "another start comes before the first window has begun");
  }
  check.note(describe("third start %lld ns after the first", (board.now() - first_time) / NANOSECOND));
  board.run_for(60 * MICROSECOND);
  uint64_t delivered = window.total - total;
  if (options.inject == "second-window")
    delivered += 128;
  check.expect(delivered == 128, describe("%lld samples delivered after the long window's start, expected one "
                                          "window of 128", (long long)delivered));
  uint32_t capture = bench.read(registers::OBSERVATION_CAPTURE).data;
  TrackerMonitor& tracker = *bench.tracker;
  check.expect(windows(capture) == 1 && overlaps(capture) == int(tracker.starts_ignored) && overlaps(capture) >= 2 &&
                   overflows(capture) == 0,
               describe("CAPTURE reads %lld windows, %lld overlaps and %lld overflows, expected 1, ", windows(capture),
                        overlaps(capture), overflows(capture)) +
                   describe("the %lld starts answered as ignored and 0", (long long)tracker.starts_ignored));

  // CLEAR
  bench.write(registers::OBSERVATION_CONTROL, CLEAR);
  board.run_for(1 * MICROSECOND);
  capture = bench.read(registers::OBSERVATION_CAPTURE).data;
  missed = bench.read(registers::OBSERVATION_MISSED);
  check.expect(capture == 0 && missed.data == 0,
               describe("CAPTURE 0x%llx and MISSED %lld after the clear", capture, missed.data));

  bench.stop();
  board.run_for(40 * MICROSECOND);
  HostPort::Access given_up = bench.read(registers::CAPTURES_GIVEN_UP);
  uint64_t expected = 2 + tracker.starts_ignored - tracker.starts_ignored_discarded;
  check.expect(tracker.starts_ignored_discarded == 1,
               describe("%lld ignored starts belonged to a discarded capture, expected 1",
                        (long long)tracker.starts_ignored_discarded));
  check.expect(given_up.data == expected,
               describe("captures given up reads %lld, expected %lld", given_up.data, (long long)expected));
  check.expect(tracker.windows_given_up == expected,
               describe("the testbench gave up %lld windows", (long long)tracker.windows_given_up));
  check_window_places(bench, check);
  finish_run(bench, check, 0xF);
}
Register capture_test("observation-capture", observation_capture);

// WINDOWS BACK TO BACK
// The host lowers capture_delay between two starts, so the second window
// opens as the first one closes. A host load discards the first capture and
// the second start follows one slot later, 864 samples after the first, so a
// first delay of 734 samples closes the first window just before it arrives.
// Both windows must reach the core whole, and every sample that the crossing
// FIFO drops must show in the overflow count.
constexpr int FIRST_DELAY = 734;

void observation_back_to_back(Checker& check, const Options& options) {
  Bench bench(options, "observation-back-to-back");
  Board& board = *bench.board;
  PortWatch port;
  WindowWatch window;
  prepare_captures(bench, check, port, window, FIRST_DELAY);
  dpd::CoefficientSet replacement = bench.random_set();
  bench.stage(replacement);
  uint32_t before = bench.read(registers::OBSERVATION_CAPTURE).data;
  bench.start();

  uint64_t first = window.starts + 1;
  check.expect(board.run_until([&]() { return window.starts == first; }, 1500 * MICROSECOND),
               "the tracker starts a capture");
  uint64_t total = window.total;
  bench.write(registers::CAPTURE_DELAY, 0);
  bench.load_set(OBSERVED_PATH, OBSERVED_SET, replacement);
  check.expect(board.run_until([&]() { return window.starts == first + 1; }, 40 * MICROSECOND),
               "a second start follows the discarded capture");
  board.run_for(20 * MICROSECOND);
  uint64_t delivered = window.total - total;
  uint32_t capture = bench.read(registers::OBSERVATION_CAPTURE).data;
  int lost = overflows(capture) - overflows(before);
  check.expect(windows(capture) - windows(before) == 2 && overlaps(capture) == overlaps(before),
               describe("the second start found the first window closed (%lld windows, %lld overlaps)",
                        windows(capture) - windows(before), overlaps(capture) - overlaps(before)));
  check.expect(int64_t(delivered) + lost == 256,
               describe("every sample of the two windows delivered or counted lost (%lld delivered, %lld counted)",
                        (long long)delivered, lost));
  check.expect(delivered == 256, describe("both windows reach the core whole, %lld of 256 samples delivered",
                                          (long long)delivered));
  bench.stop();
  board.run_for(40 * MICROSECOND);
  check_window_places(bench, check);
  finish_run(bench, check, 0xF);
}
Register back_to_back_test("observation-back-to-back", observation_back_to_back);

// WINDOW IDENTITY
// Both schedule entries are the same observed slot, so every start follows
// the one before by 840 core cycles (960 samples). With a delay of 896
// samples, a start that follows a discarded capture arrives 64 samples into
// the discarded capture's window while that window is still arriving.
constexpr int OVERLAP_DELAY = 896;

void prepare_overlap(Bench& bench, Checker& check, PortWatch& port, WindowWatch& window) {
  prepare_captures(bench, check, port, window, OVERLAP_DELAY);
  solve_every_block(bench);
  SlotEntry slot = {60, 400, 70, 0xF, true, OBSERVED_PATH, true};
  bench.program_schedule({slot, slot});
}

// Discards the next capture with a host load of its set, so that the start
// after it meets the discarded capture's window
bool discard_next_capture(Bench& bench, WindowWatch& window, const dpd::CoefficientSet& replacement) {
  uint64_t first = window.starts + 1;
  if (!bench.board->run_until([&]() { return window.starts == first; }, 1500 * MICROSECOND))
    return false;
  bench.load_set(OBSERVED_PATH, OBSERVED_SET, replacement);
  return true;
}

// Window taken after the latest start, whole, with its own number
bool next_window_taken(Bench& bench, Checker& check, WindowWatch& window, const char* after) {
  TrackerMonitor& tracker = *bench.tracker;
  uint64_t taken = tracker.windows;
  uint64_t start = window.starts + 1;
  bool whole = bench.board->run_until(
      [&]() { return window.starts >= start && tracker.windows > taken; }, 1500 * MICROSECOND);
  check.expect(whole && window.starts == start && window.samples == 128,
               std::string("the next window after ") + after +
                   describe(" arrives whole and is taken (%lld samples of %lld starts)", (long long)window.samples,
                            (long long)(window.starts - start + 1)));
  return whole;
}

// One discarded capture, the start that meets its window and the window of
// the start after that, then the schedule stops
void run_overlap(Bench& bench, Checker& check, WindowWatch& window) {
  Board& board = *bench.board;
  dpd::CoefficientSet replacement = bench.random_set();
  bench.stage(replacement);
  bench.start();
  check.expect(discard_next_capture(bench, window, replacement), "the tracker starts a capture");
  uint64_t second = window.starts + 1;
  uint64_t delivered = window.total;
  check.expect(board.run_until([&]() { return window.starts == second; }, 40 * MICROSECOND),
               "a second start follows the discarded capture");
  check.note(describe("the second start came %lld core cycles after the first, with %lld samples of the first "
                      "window delivered", (long long)(window.start_cycles[second - 1] - window.start_cycles[second - 2]),
                      (long long)(window.total - delivered)));
  check.expect(board.run_until([&]() { return bench.tracker->starts_ignored > 0; }, 5 * MICROSECOND),
               "the second start is answered as ignored");
  next_window_taken(bench, check, window, "the ignored start");
  bench.stop();
  board.run_for(5 * MICROSECOND);
}

// START IGNORED AS AN OVERLAP
// The bridge ignores the start that meets the discarded window. The tracker
// must give that capture up and count it once, take the window of the
// following start whole, and leave the set's history as the model has it,
// since the model gives the same capture up.
void observation_overlap(Checker& check, const Options& options) {
  Bench bench(options, "observation-overlap");
  TrackerMonitor& tracker = *bench.tracker;
  PortWatch port;
  WindowWatch window;
  prepare_overlap(bench, check, port, window);
  uint32_t before = bench.read(registers::OBSERVATION_CAPTURE).data;
  uint32_t given_up_before = bench.read(registers::CAPTURES_GIVEN_UP).data;
  run_overlap(bench, check, window);

  uint32_t capture = bench.read(registers::OBSERVATION_CAPTURE).data;
  check.expect(windows(capture) - windows(before) == 2 && overlaps(capture) - overlaps(before) == 1 &&
                   overflows(capture) == overflows(before),
               describe("CAPTURE counts %lld windows, %lld overlap and %lld lost samples, expected 2, 1 and 0",
                        windows(capture) - windows(before), overlaps(capture) - overlaps(before),
                        overflows(capture) - overflows(before)));
  check.expect(tracker.starts_ignored == 1, describe("%lld starts answered as ignored", (long long)tracker.starts_ignored));
  wait_tracker_quiet(bench, check);
  uint32_t given_up = bench.read(registers::CAPTURES_GIVEN_UP).data - given_up_before;
  check.expect(given_up == 1, describe("captures given up rose by %lld, expected 1", given_up));
  check.expect(tracker.windows_given_up == 1,
               describe("the testbench gave up %lld captures", (long long)tracker.windows_given_up));
  compare_history(bench, check, OBSERVED_PATH, OBSERVED_SET);
  check_window_places(bench, check);
  finish_run(bench, check, 0xF);
}
Register overlap_test("observation-overlap", observation_overlap);

// WINDOW NUMBERS
// Every sample of a window must carry the number of the start that opened
// it, the first one flagged, and the numbers of the starts taken must count
// up from zero after reset.
void observation_window_numbers(Checker& check, const Options& options) {
  Bench bench(options, "observation-window-numbers");
  TrackerMonitor& tracker = *bench.tracker;
  PortWatch port;
  WindowWatch window;
  prepare_overlap(bench, check, port, window);
  run_overlap(bench, check, window);
  check.expect(tracker.starts == 3 && tracker.first_number_after_reset == 0,
               describe("%lld starts taken, the first with number %lld", (long long)tracker.starts,
                        tracker.first_number_after_reset));
  check.expect(window.total == 256, describe("%lld window samples delivered", (long long)window.total));
  check.expect(tracker.samples_misnumbered == 0,
               describe("%lld unflagged window samples carry a number other than their window's",
                        (long long)tracker.samples_misnumbered));
  check_window_places(bench, check);
  finish_run(bench, check, 0xF);
}
Register window_numbers_test("observation-window-numbers", observation_window_numbers);

// PLANTED START
// Forces capture_start in the first core cycle in which the chosen reset is
// seen released, for one cycle, and releases the force a cycle later.
struct StartPlant {
  bool armed = false;
  bool observation = true;   // the observation reset, else the core reset
  int stage = 0;
  int late = 0;              // core cycles after the first, for the planted fault
  int waited = 0;
  uint64_t planted = 0;

  void attach(Board& board, TrackerMonitor& tracker) {
    auto previous = board.on_core_edge;
    board.on_core_edge = [this, &board, &tracker, previous](const Outputs& outputs) {
      previous(outputs);
      bool released = observation ? outputs.observation_reset_n : outputs.core_reset_n;
      waited = armed && released ? waited + 1 : 0;
      if (stage == 1) {
        board.inputs.plant_capture_start = 2;
        stage = 2;
      } else if (stage == 2) {
        board.inputs.plant_capture_start = 0;
        tracker.planted_starts = false;
        stage = 0;
      } else if (armed && released && waited > late) {
        board.inputs.plant_capture_start = 3;
        tracker.planted_starts = true;
        armed = false;
        planted++;
        stage = 1;
      }
    };
  }
};

// ACCESS AND START AFTER A RESET
// Each reset is released at shifted times against a CAPTURE read that waits
// in the host bridge, so that the first read served after the release is
// found to within one core cycle. A start is planted in the first core cycle
// after every release, and the handshake must drop it: MISSED is set, no
// outcome and no window follow, and the window number stays at zero.
struct ReleaseRace {
  int served = 0;
  int refused = 0;
  bool edge_found = false;
  Time first_served = -1;
};

ReleaseRace race_releases(Bench& bench, Checker& check, PortWatch& port, StartPlant& plant, bool observation,
                          uint64_t& core_latency) {
  Board& board = *bench.board;
  ReleaseRace race;
  bool previous_served = false;

  // The core reset is held for a fixed time from the command, so the read is
  // issued a little later on every step instead of the release being moved
  HostPort::Access probe = bench.read(registers::OBSERVATION_CAPTURE);
  Time read_latency = probe.taken - probe.issued;
  Time hold = 0;
  uint64_t latencies = 0;
  int resets = 0;
  bench.expect_refusals = true;
  for (int step = observation ? 0 : -1; step < (observation ? RELEASE_STEPS : 10); step++) {
    uint64_t issued = board.core_cycle;
    plant.observation = observation;
    if (observation) {
      board.observation_ok = false;
      board.run_until([&]() { return !board.outputs.observation_reset_n; }, 5 * MICROSECOND);
      latencies += board.core_cycle - issued;
      resets++;
      plant.armed = true;
      board.run_for(1 * MICROSECOND);
    } else {
      bench.host->issue(framing::command(framing::CORE_RESET), board.now());
      board.run_until([&]() { return !board.outputs.core_reset_n; }, 5 * MICROSECOND);
      latencies += board.core_cycle - issued;
      resets++;
      Time landed = board.now();
      if (step < 0) {
        board.run_until([&]() { return board.outputs.core_reset_n; }, 50 * MICROSECOND);
        hold = board.now() - landed;
        board.run_for(REFRESH);
        continue;
      }
      plant.armed = true;
      board.run_for(hold - read_latency - 30 * NANOSECOND + Time(10 * step) * NANOSECOND);
    }
    int tag = bench.host->issue(framing::read(registers::OBSERVATION_CAPTURE), board.now());
    if (observation) {
      board.run_for(release_offset(read_latency, step));
      board.observation_ok = true;
    }
    board.run_until([&]() { return bench.host->result(tag).taken >= 0; }, 20 * MICROSECOND);
    board.run_until([&]() { return bench.host->done(tag); }, 40 * MICROSECOND);
    HostPort::Access access = bench.host->result(tag);
    board.run_until([&]() { return plant.stage == 0 && !plant.armed; }, 50 * MICROSECOND);
    Time released = observation ? port.observation_released : port.core_released;
    bool served = access.status == framing::DONE;
    race.served += served;
    race.refused += !served;
    if (served && !previous_served && step > 0 && !race.edge_found) {
      race.edge_found = true;
      race.first_served = access.taken - released;
    }
    check.expect(!served || access.data == 0,
                 describe("CAPTURE read 0x%llx %lld ns after the release", access.data,
                          (access.taken - released) / NANOSECOND));
    check.expect(served || access.status == framing::IN_RESET,
                 describe("a refused read answers in reset, got %lld", access.status));
    previous_served = served;
    board.run_for(REFRESH);
  }
  bench.expect_refusals = false;
  core_latency = resets ? latencies / uint64_t(resets) : 0;
  return race;
}

// RESET WITH A START IN FLIGHT
// The reset lands in the middle of the discarded capture's window, two core
// cycles after the next start has entered the handshake, so that start gets
// no outcome and the tracker must give its capture up. No sample of the cut
// window may reach the core after the reset, and the next start must carry
// number zero and its window arrive whole and be taken.
constexpr uint64_t IN_FLIGHT = 2;   // core cycles after the start
constexpr uint64_t ANSWERED = 12;   // a reset after the outcome, for the planted fault

// State at the first core edge of a reset, taken before the monitors see it
struct ResetWatch {
  bool observation = true;
  bool held = false;
  int landings = 0;
  bool in_flight = false;
  size_t window_position = 0;
  uint64_t cycle = 0;

  void attach(Board& board, TrackerMonitor& tracker) {
    auto previous = board.on_core_edge;
    board.on_core_edge = [this, &board, &tracker, previous](const Outputs& outputs) {
      bool low = observation ? !outputs.observation_reset_n : !outputs.core_reset_n;
      if (low && !held) {
        landings++;
        in_flight = tracker.start_waiting();
        window_position = tracker.window_position();
        cycle = board.core_cycle;
      }
      held = low;
      previous(outputs);
    };
  }
};

// Runs an action in a chosen core cycle
struct CycleAction {
  uint64_t cycle = UINT64_MAX;
  std::function<void()> action;

  void attach(Board& board) {
    auto previous = board.on_core_edge;
    board.on_core_edge = [this, &board, previous](const Outputs& outputs) {
      previous(outputs);
      if (board.core_cycle == cycle && action) {
        cycle = UINT64_MAX;
        action();
      }
    };
  }
};

void reset_in_flight(Checker& check, const Options& options, bool observation) {
  uint64_t aim_after = options.inject == "late-reset" ? ANSWERED : IN_FLIGHT;
  Bench bench(options, observation ? "observation-reset-in-flight" : "observation-core-reset-in-flight");
  Board& board = *bench.board;
  TrackerMonitor& tracker = *bench.tracker;
  PortWatch port;
  WindowWatch window;
  StartPlant plant;
  ResetWatch reset;
  CycleAction aim;
  prepare_overlap(bench, check, port, window);
  plant.late = options.inject == "late-plant" ? 8 : 0;
  plant.attach(board, tracker);
  reset.observation = observation;
  reset.attach(board, tracker);
  aim.attach(board);

  // ACCESS AND START AFTER THE RELEASE
  uint64_t latency = 0;
  ReleaseRace race = race_releases(bench, check, port, plant, observation, latency);
  check.expect(race.edge_found, describe("a read served with the release 10 ns ahead of a refused one, so within the "
                                         "first core cycle (%lld served, %lld refused)", race.served, race.refused));
  check.note(describe("first served read taken %lld ns after the release", race.first_served / NANOSECOND));
  HostPort::Access missed = bench.read(registers::OBSERVATION_MISSED);
  uint32_t capture = bench.read(registers::OBSERVATION_CAPTURE).data;
  uint64_t steps = observation ? RELEASE_STEPS : 10;
  check.expect(plant.planted == steps && tracker.starts_missed == steps,
               describe("%lld starts planted in the first core cycle after a release, %lld found the handshake busy",
                        (long long)plant.planted, (long long)tracker.starts_missed));
  check.expect(missed.ok() && missed.data == 1 && capture == 0 && tracker.answers == 0 && window.total == 0,
               describe("the planted starts set MISSED (%lld) and opened no window (CAPTURE 0x%llx, %lld outcomes)",
                        missed.data, capture, (long long)tracker.answers));
  bench.write(registers::OBSERVATION_CONTROL, CLEAR);
  if (observation)
    check.expect(wait_locked(bench, 400 * MICROSECOND), "the port locks again after the releases");
  board.run_for(2 * MICROSECOND);

  // START IN FLIGHT
  dpd::CoefficientSet replacement = bench.random_set();
  bench.stage(replacement);
  uint32_t given_up_before = bench.read(registers::CAPTURES_GIVEN_UP).data;
  uint64_t monitor_before = tracker.windows_given_up;
  int landings = reset.landings;
  bench.start();
  uint64_t gap = 0;
  size_t bursts = board.transmit.bursts.size();
  std::vector<uint64_t> cut_cycles;
  uint64_t monitor_at_reset = 0;
  for (int attempt = 0; attempt < 5 && !reset.in_flight; attempt++) {
    check.expect(discard_next_capture(bench, window, replacement), "the tracker starts a capture");
    uint64_t first = window.starts;

    // The gap between two starts is measured on the first pair, whose second
    // start meets the window and is ignored. Each reset waits for its write
    // block, so it is aimed its measured latency ahead.
    if (gap == 0) {
      board.run_until([&]() { return window.starts == first + 1; }, 40 * MICROSECOND);
      gap = window.start_cycles[first] - window.start_cycles[first - 1];
      continue;
    }
    given_up_before = bench.read(registers::CAPTURES_GIVEN_UP).data;
    monitor_before = tracker.windows_given_up;
    aim.cycle = window.start_cycles[first - 1] + gap + aim_after - latency;
    check.expect(aim.cycle > board.core_cycle, "the reset is aimed after the host load has been answered");
    aim.action = [&]() {
      if (observation) {
        board.observation_ok = false;
      } else {
        cut_cycles.push_back(board.fabric_cycle);
        bench.host->issue(framing::command(framing::CORE_RESET), board.now());
      }
    };
    board.run_until([&]() { return reset.landings > landings; }, 40 * MICROSECOND);
    monitor_at_reset = tracker.windows_given_up;
    landings = reset.landings;
    check.note(describe("reset in core cycle %lld, %lld cycles after the start and %lld samples into the window",
                        (long long)reset.cycle, (long long)(reset.cycle - window.start_cycles.back()),
                        (long long)reset.window_position));
    if (observation) {
      board.run_for(2 * MICROSECOND);
      board.observation_ok = true;
    }
    board.run_until([&]() { return observation ? board.outputs.observation_reset_n : board.outputs.core_reset_n; },
                    50 * MICROSECOND);
  }
  check.expect(reset.in_flight && reset.window_position > 0 && reset.window_position < 128,
               describe("the reset landed with a start in flight and %lld samples into a window",
                        (long long)reset.window_position));
  if (observation)
    check.expect(wait_locked(bench, 400 * MICROSECOND), "the port locks again after the reset");

  // NEXT WINDOW
  uint64_t numbered = tracker.starts;
  next_window_taken(bench, check, window, observation ? "the observation reset" : "the core reset");
  check.expect(tracker.starts > numbered && tracker.first_number_after_reset == 0,
               describe("the first start after the reset carries number %lld", tracker.first_number_after_reset));
  bench.stop();
  check.expect(window.at_core_release == 0,
               describe("%lld samples of the cut window reached the core after the release", window.at_core_release));
  for (uint64_t cut : cut_cycles) {
    uint64_t end = board.fabric_cycle;
    for (size_t index = bursts; index < board.transmit.bursts.size(); index++)
      if (board.transmit.bursts[index].start_cycle > cut + 200) {
        end = board.transmit.bursts[index].start_cycle - 1;
        break;
      }
    bench.scoreboard.blackouts.push_back({cut, end});
  }
  board.run_for(40 * MICROSECOND);
  wait_tracker_quiet(bench, check);

  // The core reset clears the tracker's counters and the observation reset
  // leaves them. The in-flight capture is the only one given up by an
  // observation reset, and none is given up after a core reset.
  uint32_t given_up = bench.read(registers::CAPTURES_GIVEN_UP).data;
  uint64_t expected = observation ? given_up_before + 1 : 0;
  uint64_t monitor = tracker.windows_given_up - (observation ? monitor_before : monitor_at_reset);
  check.expect(given_up == expected,
               describe("captures given up reads %lld, expected %lld", given_up, (long long)expected));
  check.expect(monitor == (observation ? 1 : 0), describe("the testbench gave up %lld captures", (long long)monitor));
  missed = bench.read(registers::OBSERVATION_MISSED);
  check.expect(missed.ok() && missed.data == 0, "the start in flight is not counted as missed");
  compare_history(bench, check, OBSERVED_PATH, OBSERVED_SET);
  check_window_places(bench, check);
  finish_run(bench, check, 0xF);
}

void observation_reset_in_flight(Checker& check, const Options& options) { reset_in_flight(check, options, true); }
void core_reset_in_flight(Checker& check, const Options& options) { reset_in_flight(check, options, false); }
Register reset_in_flight_test("observation-reset-in-flight", observation_reset_in_flight);
Register core_reset_in_flight_test("observation-core-reset-in-flight", core_reset_in_flight);

// CORE RESET DURING A WINDOW
// A core reset alone lands while a window is arriving. The reset clears both
// ends of the capture crossings, so no sample of that window may reach the
// core after the release. The crossing FIFO is never full, so no sample may
// count as lost to a full FIFO either. The next window must arrive whole.
void observation_core_reset(Checker& check, const Options& options) {
  Bench bench(options, "observation-core-reset");
  Board& board = *bench.board;
  PortWatch port;
  WindowWatch window;
  prepare_captures(bench, check, port, window, 40);
  bench.start();

  uint64_t cut_start = window.starts + 1;
  bool open = board.run_until([&]() { return window.starts == cut_start && window.samples >= SAMPLES_BEFORE_CUT; },
                              1500 * MICROSECOND);
  check.expect(open, "a window reaches its 40th sample");
  uint64_t cut_cycle = board.fabric_cycle;
  port.observation_released = -1;
  bench.host->issue(framing::command(framing::CORE_RESET), board.now());
  check.expect(board.run_until([&]() { return !board.outputs.core_reset_n; }, 5 * MICROSECOND),
               "the core reset command lands");
  uint64_t samples_in = window.samples;
  Time asserted = board.now();
  check.expect(board.run_until([&]() { return board.outputs.core_reset_n; }, 50 * MICROSECOND), "the core is released");
  check.expect(port.observation_released < 0 && board.outputs.observation_reset_n, "the observation domain stays up");
  check.note(describe("core reset after %lld window samples, released %lld ns later", (long long)samples_in,
                      (port.core_released - asserted) / NANOSECOND));

  size_t bursts = board.transmit.bursts.size();
  bool resumed = board.run_until([&]() { return board.transmit.bursts.size() > bursts + 2; }, 800 * MICROSECOND);
  check.expect(resumed, "bursts resume after the core reset");
  uint64_t end = board.fabric_cycle;
  for (size_t index = bursts; index < board.transmit.bursts.size(); index++)
    if (board.transmit.bursts[index].start_cycle > cut_cycle + 200) {
      end = board.transmit.bursts[index].start_cycle - 1;
      break;
    }
  bench.scoreboard.blackouts.push_back({cut_cycle, end});
  check.expect(window.at_core_release == 0,
               describe("%lld samples of the cut window reached the core after the release", window.at_core_release));

  uint64_t next = window.starts + 1;
  bool whole = board.run_until([&]() { return window.starts == next && window.samples == 128; }, 1500 * MICROSECOND);
  check.expect(whole, "a whole window arrives after the core reset");
  board.run_for(5 * MICROSECOND);
  uint32_t capture = bench.read(registers::OBSERVATION_CAPTURE).data;
  check.expect(overflows(capture) == 0,
               describe("CAPTURE counts %lld samples lost to a full crossing FIFO, expected none", overflows(capture)));
  check.expect(overlaps(capture) == 0, describe("CAPTURE counts %lld overlaps", overlaps(capture)));
  bench.stop();
  board.run_for(40 * MICROSECOND);
  finish_run(bench, check, 0xF);
}
Register core_reset_test("observation-core-reset", observation_core_reset);

}  // namespace
}  // namespace tb
