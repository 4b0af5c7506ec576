#include <algorithm>
#include <cstdio>

#include "cases/bench.hpp"
#include "sim/registers.hpp"

namespace tb {
namespace {

// TRACE CAPTURE AND READBACK
// Path 0's actuator output is captured for a number of blocks while slots run
// and read back through the host's trace frame. Every block must hold 16
// consecutive probe words as the subsystem produced them, then its trailer,
// with block timestamps 16 cycles apart, and the memory must hold the same
// words at their word addresses.
void trace_capture(Checker& check, const Options& options) {
  Bench bench(options, "trace-capture");
  Board& board = *bench.board;
  bring_up(bench, check, 400);
  bench.program_schedule({{48, 336, 60, 0xF, false, 0, true}, {52, 364, 160, 0xF, false, 0, true}});
  bench.start();

  bool idle = false;
  for (int poll = 0; poll < 400 && !idle; poll++) {
    uint32_t status = bench.read(registers::TRACE_STATUS).data;
    idle = (status & 0x30) == 0x30;
    if (!idle)
      board.run_for(2 * MICROSECOND);
  }
  check.expect(idle, "trace memory initialized and idle");

  // Every core cycle's probe from the arm on
  std::vector<uint32_t> probes;
  auto previous = board.on_core_edge;
  board.on_core_edge = [&](const Outputs& outputs) {
    previous(outputs);
    probes.push_back(outputs.actuator_sample[0]);
  };
  constexpr int BLOCKS = 64;
  bench.write(registers::TRACE_BLOCK_LIMIT, BLOCKS);
  uint32_t limit = bench.read(registers::TRACE_BLOCK_LIMIT).data;
  check.expect(limit == BLOCKS, describe("block limit reads %lld after a write of %lld", limit, BLOCKS));
  bench.write(registers::TRACE_CONTROL, 1);
  bool ended = false;
  for (int poll = 0; poll < 200 && !ended; poll++) {
    board.run_for(1 * MICROSECOND);
    ended = (bench.read(registers::TRACE_CONTROL).data & 1) == 0 && (bench.read(registers::TRACE_STATUS).data & 1) == 0;
  }
  board.on_core_edge = previous;
  check.expect(ended, "capture ended at the block limit");

  uint32_t written = bench.read(registers::TRACE_WORDS).data;
  uint32_t words = BLOCKS * 17;
  check.expect(written == (words + 7) / 8 * 8, describe("%lld words written, %lld expected", written, (words + 7) / 8 * 8));
  bench.write(registers::TRACE_READBACK_START, 0);
  bench.write(registers::TRACE_READBACK_COUNT, (words + 7) / 8 * 8);
  HostPort::Access trace = bench.frame(framing::trace((words + 7) / 8 * 8), 2000 * MICROSECOND);
  check.expect(trace.ok() && trace.words.size() == (words + 7) / 8 * 8,
               describe("trace frame answered with status %lld and %lld words", trace.status, (long long)trace.words.size()));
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
  bench.stop();
  board.run_for(20 * MICROSECOND);
  bench.finish(check);
}
Register trace_test("trace-capture", trace_capture);

}  // namespace
}  // namespace tb
