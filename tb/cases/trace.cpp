#include <algorithm>
#include <cstdio>
#include <string>

#include "cases/bench.hpp"
#include "sim/registers.hpp"

namespace tb {
namespace {

// SHARED STEPS

bool wait_trace_idle(Bench& bench, Checker& check) {
  bool idle = false;
  for (int poll = 0; poll < 400 && !idle; poll++) {
    uint32_t status = bench.read(registers::TRACE_STATUS).data;
    idle = (status & 0x30) == 0x30;
    if (!idle)
      bench.board->run_for(2 * MICROSECOND);
  }
  return check.expect(idle, "trace memory initialized and idle");
}

// A short capture can end before the status copy shows the memory side busy,
// so its end is taken from the idle bit, which needs two copies sent since
// the last command
bool wait_capture_end(Bench& bench, Checker& check, const std::string& end) {
  bool ended = false;
  for (int poll = 0; poll < 200 && !ended; poll++) {
    bench.board->run_for(1 * MICROSECOND);
    ended = (bench.read(registers::TRACE_CONTROL).data & 1) == 0 &&
            (bench.read(registers::TRACE_STATUS).data & 0x21) == 0x20;
  }
  return check.expect(ended, "capture ended " + end);
}

// Slots of two lengths on every path, and the trace memory ready
void start_slots(Bench& bench, Checker& check) {
  bring_up(bench, check, 400);
  bench.program_schedule({{48, 336, 60, 0xF, false, 0, true}, {52, 364, 160, 0xF, false, 0, true}});
  bench.start();
  wait_trace_idle(bench, check);
}

void end_slots(Bench& bench, Checker& check) {
  bench.stop();
  bench.board->run_for(20 * MICROSECOND);
  bench.finish(check);
}

// A hand-armed capture that ends at the block limit, with the words written.
// An arm while the status copy still shows a readback is ignored, so the
// capture waits for the memory side to be idle.
uint32_t capture_blocks(Bench& bench, Checker& check, int blocks) {
  wait_trace_idle(bench, check);
  bench.write(registers::TRACE_BLOCK_LIMIT, uint32_t(blocks));
  uint32_t limit = bench.read(registers::TRACE_BLOCK_LIMIT).data;
  check.expect(limit == uint32_t(blocks), describe("block limit reads %lld after a write of %lld", limit, blocks));
  bench.write(registers::TRACE_CONTROL, 1);
  wait_capture_end(bench, check, "at the block limit");
  return bench.read(registers::TRACE_WORDS).data;
}

uint32_t capture_stopped(Bench& bench, Checker& check, Time length) {
  wait_trace_idle(bench, check);
  bench.write(registers::TRACE_CONTROL, 1);
  bench.board->run_for(length);
  bench.write(registers::TRACE_CONTROL, 2);
  wait_capture_end(bench, check, "after the stop");
  return bench.read(registers::TRACE_WORDS).data;
}

HostPort::Access read_trace(Bench& bench, Checker& check, uint32_t start, uint32_t count) {
  bench.write(registers::TRACE_READBACK_START, start);
  bench.write(registers::TRACE_READBACK_COUNT, count);
  HostPort::Access trace = bench.frame(framing::trace(count), 2000 * MICROSECOND);
  check.expect(trace.ok() && trace.words.size() == count,
               describe("trace frame answered with status %lld and %lld words", trace.status, (long long)trace.words.size()));
  return trace;
}

// TRACE CAPTURE AND READBACK
// Path 0's actuator output is captured for a number of blocks while slots run
// and read back through the host's trace frame. Every block must hold 16
// consecutive probe words as the subsystem produced them, then its trailer,
// with block timestamps 16 cycles apart, and the memory must hold the same
// words at their word addresses.
void trace_capture(Checker& check, const Options& options) {
  Bench bench(options, "trace-capture");
  Board& board = *bench.board;
  start_slots(bench, check);

  // Every core cycle's probe from the arm on
  std::vector<uint32_t> probes;
  auto previous = board.on_core_edge;
  board.on_core_edge = [&](const Outputs& outputs) {
    previous(outputs);
    probes.push_back(outputs.actuator_sample[0]);
  };
  constexpr int BLOCKS = 64;
  uint32_t written = capture_blocks(bench, check, BLOCKS);
  board.on_core_edge = previous;

  uint32_t words = BLOCKS * 17;
  check.expect(written == (words + 7) / 8 * 8, describe("%lld words written, %lld expected", written, (words + 7) / 8 * 8));
  HostPort::Access trace = read_trace(bench, check, 0, (words + 7) / 8 * 8);
  if (trace.words.size() < words)
    return bench.finish(check);

  // Blocks against the probe stream
  std::vector<uint32_t> expected = probes;
  // Align on the first block whose words are not all alike, since a gap
  // gives runs of one value that match anywhere
  int anchor = 0;
  while (anchor < BLOCKS - 1 &&
         std::all_of(&trace.words[size_t(anchor) * 17], &trace.words[size_t(anchor) * 17 + 16],
                     [&](uint32_t word) { return word == trace.words[size_t(anchor) * 17]; }))
    anchor++;
  auto found = std::search(expected.begin(), expected.end(), trace.words.begin() + anchor * 17,
                           trace.words.begin() + anchor * 17 + 16);
  check.expect(found != expected.end() && size_t(found - expected.begin()) >= size_t(anchor) * 16,
               describe("block %lld's probe words are a run of path 0's actuator output", anchor));
  size_t origin = found == expected.end() ? 0 : size_t(found - expected.begin()) - size_t(anchor) * 16;
  if (options.inject == "trace-word" && origin + 16 * size_t(anchor) + 3 < expected.size())
    expected[origin + 16 * size_t(anchor) + 3] ^= 1;
  int bad_blocks = 0;
  int bad_trailers = 0;
  for (int block = 0; block < BLOCKS; block++) {
    const uint32_t* words_of = &trace.words[size_t(block) * 17];
    bool same = origin + size_t(block + 1) * 16 <= expected.size() &&
                std::equal(words_of, words_of + 16, expected.begin() + long(origin + size_t(block) * 16));
    bad_blocks += !same;
    uint32_t trailer = words_of[16];
    uint32_t first_trailer = trace.words[16];
    bool trailer_ok = (trailer >> 28) == 0xA && ((trailer - first_trailer) & 0xFFFFF) == uint32_t(16 * block);
    bad_trailers += !trailer_ok;
  }
  check.expect(bad_blocks == 0, describe("%lld of %lld blocks differ from the probe stream", bad_blocks, BLOCKS));
  check.expect(bad_trailers == 0, describe("%lld of %lld trailers wrong in type or timestamp", bad_trailers, BLOCKS));

  // The memory holds what came back
  int bad_memory = 0;
  for (uint32_t word = 0; word < words; word++)
    bad_memory += board.sdram.word(Sdram::place(word)) != trace.words[word];
  check.expect(bad_memory == 0, describe("%lld memory words differ from the readback", bad_memory));
  check.expect(board.sdram.masked_beats.empty(),
               describe("%lld masked write beats in a hand-armed capture", (long long)board.sdram.masked_beats.size()));
  end_slots(bench, check);
}
Register trace_test("trace-capture", trace_capture);

// TRACE MEMORY COLLISIONS
// Neither staging buffer reads the word that is being written in normal
// operation, so global 0x06 must read zero after the memory initialization,
// after a capture that the host stops and one that ends at the block limit,
// and after every readback, from the first word, from inside a burst and of
// the last burst alone. Each readback must still return what the memory
// holds. The capture at the limit comes last, because a capture armed after
// one has its own case below. The planted fault puts both staging reads back
// on the word being written, which leaves the data right and only the count
// can show.
void trace_collisions(Checker& check, const Options& options) {
  Bench bench(options, "trace-collisions");
  Board& board = *bench.board;
  start_slots(bench, check);
  board.inputs.plant_trace_collision = options.inject == "staging-collision";

  auto expect_none = [&](const std::string& after) {
    board.run_for(2 * MICROSECOND);
    HostPort::Access count = bench.read(registers::TRACE_COLLISIONS);
    check.expect(count.ok() && count.data == 0,
                 describe("global 0x06 reads %lld after ", count.data) + after + ", expected 0");
  };
  auto read_and_compare = [&](uint32_t start, uint32_t count) {
    HostPort::Access trace = read_trace(bench, check, start, count);
    int differ = 0;
    for (size_t word = 0; word < trace.words.size(); word++)
      differ += board.sdram.word(Sdram::place((start & ~7u) + uint32_t(word))) != trace.words[word];
    check.expect(differ == 0, describe("%lld of %lld words read back from %lld differ from the memory", differ,
                                       (long long)trace.words.size(), start));
    expect_none(describe("a readback of %lld words from word %lld", count, start));
  };

  expect_none("the memory initialization");
  uint32_t words = capture_stopped(bench, check, 12 * MICROSECOND);
  check.expect(words >= 544 && words % 8 == 0, describe("%lld words written by a capture of 12 us", words));
  expect_none("a capture stopped by the host");
  read_and_compare(0, words);
  read_and_compare(43, 64);
  read_and_compare(words - 8, 8);

  words = capture_blocks(bench, check, 3);
  check.expect(words == 56, describe("%lld words written by 3 blocks, expected 56", words));
  expect_none("a capture of 3 blocks");
  read_and_compare(0, words);
  end_slots(bench, check);
}
Register collisions_test("trace-collisions", trace_collisions);

// CAPTURE ARMED AFTER ONE THAT REACHED THE LIMIT
// The limit sets the full bit, and only the next arm clears it at the memory
// side. A status copy that left the memory side before the arm reached it
// must not end the new capture. The first capture after a readback of 560
// words showed this, so the readback comes first. Then short captures, each
// of which reaches its own limit, move the arm through the phases of the
// status handshake in steps of 2 ns. The sweep stops at the first capture
// that does not end.
void arm_after_limit(Checker& check, const Options& options) {
  Bench bench(options, "trace-arm-after-limit");
  Board& board = *bench.board;
  start_slots(bench, check);

  uint32_t words = capture_blocks(bench, check, 40);
  check.expect(words == 680, describe("%lld words written by 40 blocks, expected 680", words));
  read_trace(bench, check, 0, 560);
  int armed = 0;
  for (int step = 0; step <= 48; step++) {
    board.run_for(Time(step) * 2 * NANOSECOND);
    uint64_t writes = board.sdram.writes;
    Checker attempt;
    words = capture_blocks(bench, attempt, 3);
    armed++;
    if (!attempt.passed() || words != 56 || board.sdram.writes == writes) {
      check.fail(describe("capture %lld after a limit, armed %lld ns later in the sweep, wrote %lld words and did not "
                          "end, expected 56 words", armed, step * 2, words));
      break;
    }
  }
  check.note(describe("%lld captures armed after a capture that reached the limit", armed));
  end_slots(bench, check);
}
Register arm_after_limit_test("trace-arm-after-limit", arm_after_limit);

// TRACE FRAME RATE
// A readback of 1,024 words has 20 us to fill the readback buffer before the
// trace frame asks for it, with host_txe_n low throughout and the next frame
// already waiting behind it (host_rxf_n low). Every byte of the words must
// then leave three host cycles after the one before, twelve cycles a word, at
// the FIFO's write strobe. The register read queued behind the frame must
// answer at the same three cycles a byte.
void trace_frame_rate(Checker& check, const Options& options) {
  Board::Settings settings;
  settings.host_stalls = {0, 0, 1};
  Bench bench(options, "trace-frame-rate", settings);
  Board& board = *bench.board;
  check.expect(bench.wait_ready(500 * MICROSECOND), "host reaches the core after reset");

  constexpr uint32_t WORDS = 1024;
  uint32_t written = capture_blocks(bench, check, 61);
  check.expect(written >= WORDS, describe("%lld words written by 61 blocks, at least %lld needed", written, WORDS));
  wait_trace_idle(bench, check);
  bench.write(registers::TRACE_READBACK_START, 0);
  bench.write(registers::TRACE_READBACK_COUNT, WORDS);
  board.run_for(20 * MICROSECOND);

  // FIFO cycle of every byte written, taken before the host port empties the
  // FIFO, and the flags at every edge of the trace answer
  std::vector<uint64_t> strobes;
  uint64_t edge = 0;
  int flags_high = 0;
  auto previous = board.on_step;
  board.on_step = [&]() {
    if (board.fifo.cycles != edge) {
      edge = board.fifo.cycles;
      for (size_t index = 0; index < board.fifo.from_device.size(); index++)
        strobes.push_back(edge);
      if (!strobes.empty() && strobes.size() < 2 + 4 * WORDS)
        flags_high += board.fifo.txe_n() || board.fifo.rxf_n();
    }
    previous();
  };
  int trace_tag = bench.host->issue(framing::trace(WORDS), board.now());
  int read_tag = bench.host->issue(framing::read(registers::TRACE_WORDS), board.now());
  bool answered = board.run_until([&]() { return bench.host->done(read_tag); }, 2000 * MICROSECOND);
  board.on_step = previous;
  check.expect(answered, "trace frame and the read behind it answered within 2 ms");
  if (!answered)
    return bench.finish(check);

  const HostPort::Access& trace = bench.host->result(trace_tag);
  const HostPort::Access& read = bench.host->result(read_tag);
  check.expect(trace.ok() && trace.words.size() == WORDS,
               describe("trace frame answered with status %lld, closing status %lld and %lld words", trace.status,
                        trace.closing_status, (long long)trace.words.size()));
  check.expect(read.ok() && read.data == written, describe("words-written register reads %lld after the frame, %lld expected",
                                                          read.data, written));
  int differ = 0;
  for (uint32_t word = 0; word < trace.words.size(); word++)
    differ += board.sdram.word(Sdram::place(word)) != trace.words[word];
  check.expect(differ == 0, describe("%lld of %lld words read back differ from the memory", differ, WORDS));

  // Word bytes follow the status byte, and the read's five bytes follow the closing status
  size_t answer_bytes = 2 + 4 * WORDS;
  if (!check.expect(strobes.size() == answer_bytes + 5,
                    describe("%lld bytes written to the FIFO, %lld expected", (long long)strobes.size(),
                             (long long)answer_bytes + 5)))
    return bench.finish(check);
  check.expect(flags_high == 0, describe("host_txe_n or host_rxf_n high in %lld cycles of the trace answer", flags_high));
  int slow = 0;
  uint64_t longest = 0;
  for (size_t byte = 2; byte <= 4 * WORDS; byte++) {
    uint64_t gap = strobes[byte] - strobes[byte - 1];
    slow += gap != 3;
    longest = std::max(longest, gap);
  }
  uint64_t span = strobes[4 * WORDS] - strobes[1];
  check.expect(slow == 0, describe("%lld of %lld gaps between word bytes differ from 3 host cycles, the longest is %lld",
                                   slow, 4 * WORDS - 1, (long long)longest));
  check.expect(span == 3 * (4 * WORDS - 1),
               describe("%lld words took %lld host cycles from first to last byte, %lld expected", WORDS,
                        (long long)span, 3 * (4 * WORDS - 1)));
  check.note(describe("trace words leave at %lld.%02lld host cycles a word", (long long)(span + 3) * 100 / WORDS / 100,
                      (long long)(span + 3) * 100 / WORDS % 100));

  int slow_read = 0;
  for (size_t byte = answer_bytes + 1; byte < answer_bytes + 5; byte++)
    slow_read += strobes[byte] - strobes[byte - 1] != 3;
  check.expect(slow_read == 0, describe("%lld of 4 gaps between the read answer's bytes differ from 3 host cycles", slow_read));
  bench.finish(check);
}
Register frame_rate_test("trace-frame-rate", trace_frame_rate);

}  // namespace
}  // namespace tb
