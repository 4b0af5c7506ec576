#include "trace_bench.h"
#include "trigger_tb.h"

// RECORD CHECKS
struct RecordExpectation {
  unsigned group = 0;
  bool partial_allowed = false;   // overflow ends with a partial block
  uint64_t arm_edge = 0;
  uint64_t stop_edge = 0;         // 0 when no stop was written
  int64_t blocks = -1;            // exact count when known
};

struct RecordResult {
  uint32_t blocks = 0;
  uint32_t partial = 0;
  uint32_t words = 0;
};

static bool timestamp_known = false;
static int64_t timestamp_offset = 0;

static RecordResult check_record(Bench &bench, uint32_t words_written, const RecordExpectation &expect) {
  RecordResult result;
  SdramModel &memory = bench.memory;
  uint32_t position = 0;
  uint64_t previous_first = 0;
  bool first_block = true;
  int errors = 0;
  auto record_error = [&](const std::string &tag, const std::string &text) {
    if (errors++ < 4)
      fail(tag, text);
  };

  // whole blocks
  while (position + 17 <= words_written) {
    uint32_t trailer = memory.word(position + 16);
    if ((trailer >> 28) != 0xa)
      break;
    uint64_t first = memory.word(position) & 0x1fffffff;
    unsigned expected_events = 0;
    for (unsigned index = 0; index < 16; index++) {
      uint32_t word = memory.word(position + index);
      if (word != probe_word(expect.group, first + index))
        record_error("probe", "word " + std::to_string(position + index) + " is not the next probe word");
      expected_events |= events_at(first + index);
    }
    if (planted("expect_events") && result.blocks == 3)
      expected_events ^= 0x10;
    uint64_t step = planted("expect_continuity") ? 17 : 16;
    if (!first_block && first != previous_first + step)
      record_error("continuity", "block " + std::to_string(result.blocks) + " does not follow the last");
    uint64_t earliest = expect.arm_edge + (planted("expect_arm_latency") ? 9 : 0);
    if (first_block && expect.arm_edge && (first < earliest || first > expect.arm_edge + 8))
      record_error("arm_latency", "first word sampled " + std::to_string(int64_t(first - expect.arm_edge)) +
                                      " core cycles after the arm write");
    unsigned events = (trailer >> 20) & 0xff;
    if (events != expected_events)
      record_error("events", "block " + std::to_string(result.blocks) + " events " + std::to_string(events) +
                                 ", expected " + std::to_string(expected_events));
    int64_t offset = (int64_t(trailer & 0xfffff) - int64_t(first & 0xfffff)) & 0xfffff;
    if (planted("expect_timestamp") && result.blocks == 5)
      offset++;
    if (!timestamp_known) {
      timestamp_known = true;
      timestamp_offset = offset;
    } else if (offset != timestamp_offset) {
      record_error("timestamp", "block " + std::to_string(result.blocks) + " timestamp is off by " +
                                    std::to_string(offset - timestamp_offset) + " cycles");
    }
    previous_first = first;
    first_block = false;
    position += 17;
    result.blocks++;
  }

  // partial block after an overflow
  while (expect.partial_allowed && position < words_written && memory.word(position) != 0 &&
         result.partial < 17) {
    uint32_t word = memory.word(position);
    uint64_t edge = previous_first + 16 + result.partial;
    if (!first_block && (word & 0x1fffffff) != (edge & 0x1fffffff))
      record_error("continuity", "partial block word " + std::to_string(position) + " does not follow");
    if ((word >> 29) != expect.group)
      record_error("probe", "partial block word " + std::to_string(position) + " is not a probe word");
    position++;
    result.partial++;
  }
  check(result.partial < 16, "partial", "partial block of " + std::to_string(result.partial) + " words");

  // padding and the end of the record
  uint32_t pad = planted("expect_padding") ? 0xffffffffu : 0;
  uint32_t used = position;
  uint32_t rounded = (used + 7) & ~7u;
  check(words_written == rounded, "words_written",
        "status gives " + std::to_string(words_written) + " words for " + std::to_string(used) + " record words");
  for (uint32_t address = used; address < words_written; address++)
    if (!memory.written_in_epoch(address) || memory.word(address) != pad)
      record_error("padding", "word " + std::to_string(address) + " is not a zero pad word");
  check(memory.masked_words.empty(), "mask",
        std::to_string(memory.masked_words.size()) + " masked write beats in a hand-armed capture");
  check(memory.highest_written < int64_t(words_written), "beyond_end",
        "memory written up to word " + std::to_string(memory.highest_written) + " past the " +
            std::to_string(words_written) + " words reported");
  for (uint32_t address = 0; address < words_written; address++)
    if (!memory.written_in_epoch(address)) {
      record_error("unwritten", "word " + std::to_string(address) + " was not written in this capture");
      break;
    }

  if (expect.blocks >= 0)
    check(result.blocks == expect.blocks, "blocks",
          std::to_string(result.blocks) + " blocks, expected " + std::to_string(expect.blocks));
  if (expect.stop_edge) {
    uint64_t last_end = previous_first + 15 + (planted("expect_stop") ? 40 : 0);
    check(result.blocks > 0 && last_end + 1 >= expect.stop_edge && last_end <= expect.stop_edge + 24, "stop",
          "last block ends " + std::to_string(int64_t(last_end - expect.stop_edge)) +
              " core cycles after the stop write");
  }
  result.words = used;
  return result;
}

static void check_readback(Bench &bench, uint32_t start, uint32_t count, double probability) {
  auto words = bench.readback(start, count, probability);
  uint32_t base = start & ~7u;
  int errors = 0;
  for (uint32_t index = 0; index < words.size(); index++) {
    uint32_t expected = bench.memory.word(base + index);
    if (words[index] != expected && errors++ < 3) {
      char text[120];
      std::snprintf(text, sizeof text, "readback word %u is 0x%08x, memory holds 0x%08x", base + index,
                    words[index], expected);
      fail("readback_data", text);
    }
  }
}

// Arms, runs the given core cycles and stops, then waits for the memory side.
static uint32_t capture(Bench &bench, unsigned group, uint64_t cycles, RecordExpectation &expect) {
  bench.memory.new_epoch();
  bench.write(REG_CONTROL, group << 4);
  expect.group = group;
  expect.arm_edge = bench.core_edge + 1;
  bench.write(REG_CONTROL, (group << 4) | 1);
  check((bench.read(REG_CONTROL) & 1) == 1, "running", "capture running does not read 1 after the arm");
  bench.run_edges(CORE, cycles);
  expect.stop_edge = bench.core_edge + 1;
  bench.write(REG_CONTROL, (group << 4) | 2);
  bool ended = bench.wait_status(STATUS_BUSY | STATUS_IDLE, STATUS_IDLE, 200);
  check(ended, "end", "memory side not idle 200 us after the stop");
  check((bench.read(REG_CONTROL) & 1) == 0, "running", "capture running still reads 1 after the stop");
  return bench.read(REG_WORDS);
}

// TESTS
static void test_power_up(Bench &bench) {
  bench.release(MEMORY);
  bench.release(HOST);
  bench.release(FABRIC);
  bench.release(CORE);

  // first core cycle after reset
  uint32_t status = bench.read(REG_STATUS);
  uint32_t limit_reset = planted("expect_reset_value") ? MAX_BLOCKS - 1 : MAX_BLOCKS;
  check((status & (STATUS_INITIALIZED | STATUS_IDLE | STATUS_LIMIT | STATUS_OVERFLOW | STATUS_READING)) == 0,
        "reset_value", "status after reset " + std::to_string(status));
  check(bench.read(REG_CONTROL) == 0, "reset_value", "control does not read 0 after reset");
  check(bench.read(REG_WORDS) == 0, "reset_value", "words written does not read 0 after reset");
  check(bench.read(REG_LOST) == 0, "reset_value", "lost cycles does not read 0 after reset");
  check(bench.read(REG_START) == 0, "reset_value", "readback start does not read 0 after reset");
  check(bench.read(REG_LIMIT) == limit_reset, "reset_value", "block limit does not read 986895 after reset");

  bench.write(REG_LIMIT, 1234);
  check(bench.read(REG_LIMIT) == 1234, "limit_register", "block limit does not read back");
  bench.write(REG_LIMIT, 0);
  bench.write(REG_START, 0x123457);
  check((bench.read(REG_START) & ~7u) == 0x123450, "start_register", "readback start does not read back");
  bench.write(REG_CONTROL, 5 << 4);
  check(bench.read(REG_CONTROL) == (5u << 4), "group_register", "probe group does not read back");
  bench.write(REG_CONTROL, 0);

  check(bench.ready_for_command(), "initialized", "memory not initialized and idle 400 us after reset");
  check(bench.memory.initialized, "initialized", "the memory model saw no complete initialization");
}

static void test_capture(Bench &bench) {
  RecordExpectation expect;
  uint32_t words = capture(bench, 3, 400 * 16 + 7, expect);
  if (planted("expect_words"))
    words += 8;
  auto result = check_record(bench, words, expect);
  check(result.blocks >= 400, "blocks", "only " + std::to_string(result.blocks) + " blocks recorded");
  check(result.partial == 0, "partial", "a stopped capture ends with a partial block");
  uint32_t status = bench.read(REG_STATUS);
  check((status & (STATUS_OVERFLOW | STATUS_LIMIT)) == 0, "status", "overflow or limit set after a stopped capture");
  check(bench.read(REG_LOST) == 0, "lost", "core cycles lost at the nominal clocks");
  std::printf("     capture: %u blocks, %u words written\n", result.blocks, words);

  check_readback(bench, 0, words, 0.6);

  // second capture starts again at word 0
  RecordExpectation again;
  words = capture(bench, 6, 37 * 16 + 3, again);
  result = check_record(bench, words, again);
  check(result.blocks >= 37, "blocks", "second capture holds " + std::to_string(result.blocks) + " blocks");
}

static void test_sustained_rate(Bench &bench) {
  RecordExpectation expect;
  uint32_t words = capture(bench, 1, 1500 * 16, expect);
  auto result = check_record(bench, words, expect);
  check(result.blocks >= 1500, "blocks", "only " + std::to_string(result.blocks) + " blocks recorded");
  check((bench.read(REG_STATUS) & STATUS_OVERFLOW) == 0, "overflow", "overflow at one probe word per cycle");
  check(bench.read(REG_LOST) == 0, "lost", "core cycles lost at one probe word per cycle");
  const auto &cycles = bench.memory.write_cycles;
  if (cycles.size() > 2)
    std::printf("     sustained: %u blocks, write data on %.1f%% of memory cycles\n", result.blocks,
                100.0 * cycles.size() / double(cycles.back() - cycles.front() + 1));
}

static void test_block_limit(Bench &bench) {
  bench.memory.new_epoch();
  bench.write(REG_LIMIT, 5);
  check(bench.read(REG_LIMIT) == 5, "limit_register", "block limit does not read 5");
  bench.write(REG_CONTROL, 2 << 4 | 1);
  bool ended = bench.wait_status(STATUS_BUSY | STATUS_IDLE, STATUS_IDLE, 200);
  check(ended, "end", "memory side not idle after the block limit");
  check((bench.read(REG_CONTROL) & 1) == 0, "running", "capture running after the block limit");
  uint32_t status = bench.read(REG_STATUS);
  check((status & STATUS_LIMIT) != 0, "limit_status", "block limit status not set");
  check((status & STATUS_OVERFLOW) == 0, "status", "overflow set at the block limit");
  RecordExpectation expect;
  expect.group = 2;
  expect.blocks = planted("expect_limit") ? 6 : 5;
  uint32_t words = bench.read(REG_WORDS);
  check_record(bench, words, expect);
  check(words == 88, "words_written", "block limit of 5 gives " + std::to_string(words) + " words, expected 88");
  bench.write(REG_LIMIT, 0);

  // a new capture clears the limit status
  RecordExpectation again;
  words = capture(bench, 2, 20 * 16, again);
  check_record(bench, words, again);
  check((bench.read(REG_STATUS) & STATUS_LIMIT) == 0, "limit_status", "limit status kept after a new capture");
}

static void test_refusals(Bench &bench) {
  // readback refused during a capture
  bench.memory.new_epoch();
  bench.write(REG_CONTROL, 4 << 4 | 1);
  bench.run_edges(CORE, 200);
  check(!bench.readback_started(), "readback_refused", "readback runs during a capture");
  bench.check_idle_stream = false;
  uint64_t stop_edge = bench.core_edge + 1;
  bench.write(REG_CONTROL, 4 << 4 | 2);
  check(bench.wait_status(STATUS_BUSY | STATUS_IDLE, STATUS_IDLE, 200), "end", "memory side not idle after stop");
  RecordExpectation expect;
  expect.group = 4;
  expect.stop_edge = stop_edge;
  uint32_t words = bench.read(REG_WORDS);
  check_record(bench, words, expect);

  // arm refused during a readback held up by the host
  bench.ready_probability = 0.0;
  bench.received.clear();
  bench.write(REG_START, 0);
  bench.write(REG_COUNT, words);
  bench.run_edges(CORE, 300);
  check((bench.read(REG_STATUS) & STATUS_READING) != 0, "reading", "readback running does not read 1");
  uint32_t epoch_highest = bench.memory.highest_written;
  bench.write(REG_CONTROL, 4 << 4 | 1);
  bench.run_edges(CORE, 300);
  check((bench.read(REG_CONTROL) & 1) == 0, "arm_refused", "arm accepted during a readback");
  check(bench.memory.highest_written == epoch_highest, "arm_refused", "memory written during a readback");
  bench.ready_probability = 0.8;
  double end = bench.now + 400e6;
  while (bench.received.size() < words && bench.now < end)
    bench.step();
  check(bench.received.size() == words, "readback_count", "held readback did not complete");
  for (uint32_t index = 0; index < bench.received.size(); index++)
    if (bench.received[index] != bench.memory.word(index)) {
      fail("readback_data", "held readback differs at word " + std::to_string(index));
      break;
    }
  check(bench.ready_for_command(), "end", "not idle after the held readback");
}

static void test_readback_offset(Bench &bench) {
  check_readback(bench, 40, 200, 0.5);
  check_readback(bench, 43, 64, 1.0);
  check_readback(bench, 1024, 8, 0.3);
}

static void test_overflow(Bench &bench) {
  // A memory clock of 58.5 MHz still lets the entry FIFO take a word every
  // cycle but leaves the controller short of the 57.1 M words/s that the
  // capture writes, so the controller runs saturated until the overflow and
  // this capture also measures its write efficiency.
  bench.set_memory_frequency(58.5);
  bench.memory.new_epoch();
  bench.write(REG_CONTROL, 7 << 4 | 1);
  double end = bench.now + 1500e6;
  while ((bench.read(REG_CONTROL) & 1) && bench.now < end)
    bench.run_edges(CORE, 200);
  check((bench.read(REG_CONTROL) & 1) == 0, "running", "capture still running 1.5 ms after the arm");
  uint32_t status = bench.read(REG_STATUS);
  check((status & STATUS_OVERFLOW) != 0, "overflow", "overflow status not set");
  uint32_t lost = bench.read(REG_LOST);
  check(lost != 0, "lost", "no lost core cycles counted");
  std::printf("     overflow: %u core cycles counted as lost\n", lost);
  bool ended = bench.wait_status(STATUS_BUSY | STATUS_IDLE, STATUS_IDLE, 200);
  check(ended, "end", "memory side not idle 200 us after an overflow");
  bench.set_memory_frequency(100.0);

  const auto &cycles = bench.memory.write_cycles;
  double efficiency = 0;
  size_t first = 400;
  if (cycles.size() > first + 1000) {
    // skip the start, before the backlog builds, and the last 520 words,
    // which may leave the buffers unsaturated
    size_t last = cycles.size() - 520;
    efficiency = double(last - first) / double(cycles[last] - cycles[first]);
  }
  // Consecutive bursts to the open row must follow without a gap while the
  // controller is saturated.
  int gaps = 0, chained = 0;
  if (cycles.size() > first + 1000)
    for (const auto &write : bench.memory.same_row_writes)
      if (write.first > cycles[first] && write.first < cycles[cycles.size() - 520]) {
        chained++;
        gaps += write.second != (planted("expect_no_gap") ? 9 : 8);
      }
  std::printf("     %d same-row bursts while saturated, %d with a gap\n", chained, gaps);
  check(chained > 100 && gaps == 0, "burst_gap", std::to_string(gaps) + " same-row bursts with a gap");

  double required = planted("expect_efficiency") ? 1.01 : 0.70;
  std::printf("     saturated write efficiency %.1f%% over %zu words\n", 100.0 * efficiency, cycles.size());
  check(efficiency >= required, "efficiency", "write efficiency below the 70% of the requirements");

  if (ended) {
    RecordExpectation expect;
    expect.group = 7;
    expect.partial_allowed = true;
    uint32_t words = bench.read(REG_WORDS);
    auto result = check_record(bench, words, expect);
    std::printf("     overflow record: %u blocks and %u words\n", result.blocks, result.partial);
  }
}

static void after_reset_capture(Bench &bench, unsigned group) {
  if (!check(bench.ready_for_command(), "recover", "not idle and initialized 400 us after the reset"))
    return;
  RecordExpectation expect;
  uint32_t words = capture(bench, group, 50 * 16, expect);
  auto result = check_record(bench, words, expect);
  check(result.blocks >= 50, "blocks", "capture after the reset holds " + std::to_string(result.blocks));
  check_readback(bench, 0, std::min<uint32_t>(words, 256), 0.7);
}

static void test_core_reset(Bench &bench) {
  bench.memory.new_epoch();
  bench.write(REG_CONTROL, 5 << 4 | 1);
  bench.run_edges(CORE, 1000);
  bench.assert_reset(CORE);
  bench.top->bus_select = 1;
  bench.top->bus_address = REG_LIMIT;
  for (int cycle = 0; cycle < 20; cycle++) {
    bench.run_edges(CORE, 1);
    check(!bench.top->bus_ready, "ready_in_reset", "bus_ready asserted during the core reset");
  }
  bench.top->bus_select = 0;
  bench.release(CORE);
  timestamp_known = false;

  // first core cycle after the reset
  uint32_t limit = bench.read(REG_LIMIT);
  check(limit == MAX_BLOCKS, "reset_value", "block limit reads " + std::to_string(limit) + " after a core reset");
  check((bench.read(REG_CONTROL) & 1) == 0, "running", "capture running after a core reset");
  after_reset_capture(bench, 5);
}

// Arms right after a memory reset that hit the given state. An arm taken
// then must lead to a clean capture.
static void arm_after_memory_reset(Bench &bench, unsigned group, const char *state, bool read_first) {
  bool overflow_before = bench.read(REG_STATUS) & STATUS_OVERFLOW;
  bench.assert_reset(MEMORY);
  bench.run_edges(MEMORY, 40);
  bench.release(MEMORY);

  // first core cycle after the reset
  uint32_t status = read_first ? bench.read(REG_STATUS) : 0;
  bench.write(REG_CONTROL, group << 4 | 1);
  uint32_t control = bench.read(REG_CONTROL);
  if (!read_first)
    status = bench.read(REG_STATUS);
  overflow_before = overflow_before || (read_first && (status & STATUS_OVERFLOW));
  uint32_t status_after = bench.read(REG_STATUS);
  bool accepted = (control & 1) || ((status_after & STATUS_OVERFLOW) && !overflow_before);
  std::printf("     arm after a memory reset %s %s\n", state, accepted ? "taken" : "refused");
  check((status & STATUS_INITIALIZED) == 0, "stale_status",
        std::string("memory initialized reads 1 after a memory reset ") + state);
  if (accepted) {
    if (control & 1) {
      bench.run_edges(CORE, 2000);
      bench.write(REG_CONTROL, group << 4 | 2);
    }
    bench.wait_status(STATUS_BUSY | STATUS_IDLE, STATUS_IDLE, 400);
    check((bench.read(REG_STATUS) & STATUS_OVERFLOW) == 0, "arm_in_reset",
          std::string("an arm taken after a memory reset ") + state + " ends in an overflow");
  }
}

static void test_memory_reset(Bench &bench) {
  bench.memory.new_epoch();
  bench.write(REG_CONTROL, 6 << 4 | 1);
  bench.run_edges(CORE, 1000);
  arm_after_memory_reset(bench, 6, "in mid-capture", true);
  check((bench.read(REG_CONTROL) & 1) == 0, "running", "capture running after a memory reset");
  after_reset_capture(bench, 6);

  bench.run_edges(CORE, 500);
  arm_after_memory_reset(bench, 3, "while idle", false);
  after_reset_capture(bench, 3);
}

static void test_host_reset_capture(Bench &bench) {
  bench.memory.new_epoch();
  bench.write(REG_CONTROL, 1 << 4);
  RecordExpectation expect;
  expect.group = 1;
  expect.arm_edge = bench.core_edge + 1;
  bench.write(REG_CONTROL, 1 << 4 | 1);
  bench.run_edges(CORE, 800);
  bench.assert_reset(HOST);
  bench.run_edges(HOST, 30);
  bench.release(HOST);
  bench.run_edges(CORE, 800);
  expect.stop_edge = bench.core_edge + 1;
  bench.write(REG_CONTROL, 1 << 4 | 2);
  check(bench.wait_status(STATUS_BUSY | STATUS_IDLE, STATUS_IDLE, 200), "end", "not idle after the stop");
  check((bench.read(REG_STATUS) & STATUS_OVERFLOW) == 0, "overflow", "a host reset disturbs the capture");
  check_record(bench, bench.read(REG_WORDS), expect);
}

static void test_host_reset(Bench &bench) {
  RecordExpectation expect;
  uint32_t words = capture(bench, 0, 200 * 16, expect);
  check_record(bench, words, expect);

  bench.ready_probability = 0.5;
  bench.received.clear();
  bench.write(REG_START, 0);
  bench.write(REG_COUNT, words);
  while (bench.received.size() < 300)
    bench.step();
  bench.assert_reset(HOST);
  bench.run_edges(HOST, 30);
  size_t before = bench.received.size();

  // first host cycle after the reset: ready high
  bench.ready_probability = 1.0;
  bench.top->readback_ready = 1;
  bench.release(HOST);
  bench.run_time(400.0);

  // whatever arrives after the reset must continue the readback in order
  uint32_t address = 0;
  bool ordered = true;
  for (size_t index = 0; index < bench.received.size(); index++) {
    while (address < words && bench.memory.word(address) != bench.received[index])
      address++;
    if (address >= words) {
      ordered = false;
      break;
    }
    address++;
  }
  check(ordered, "host_reset_order", "a word after the host reset is not the next record word");
  std::printf("     host reset: %zu words before, %zu after\n", before, bench.received.size() - before);
  check(bench.ready_for_command(), "recover", "not idle after a host reset in mid-readback");
  check_readback(bench, 0, 128, 0.7);
}

// WHOLE MEMORY
// One capture without a stop fills the memory to the block limit at one probe
// word per core cycle. The rate and the depth come from the simulated core
// clock, whose drift averages out over the 0.29 s.
static void test_full_capture(Bench &bench) {
  const uint32_t memory_words = 1u << 24;
  const double probe_rate = 53.76e6 * 4;
  const double capture_seconds = 64.0 * (1 << 20) / (probe_rate * 17 / 16);
  bench.memory.new_epoch();
  bench.write(REG_LIMIT, 0);
  RecordExpectation expect;
  expect.group = 2;
  expect.arm_edge = bench.core_edge + 1;
  expect.blocks = planted("expect_full_blocks") ? MAX_BLOCKS - 1 : MAX_BLOCKS;
  double armed = bench.now;
  uint64_t armed_edge = bench.core_edge;
  bench.write(REG_CONTROL, 2 << 4 | 1);
  while ((bench.read(REG_CONTROL) & 1) && bench.now < armed + 400e9)
    bench.run_edges(CORE, 100000);
  double period = (bench.now - armed) / double(bench.core_edge - armed_edge) * 1e-12;
  check((bench.read(REG_CONTROL) & 1) == 0, "running", "capture still running 0.4 s after the arm");
  check(bench.wait_status(STATUS_BUSY | STATUS_IDLE, STATUS_IDLE, 200), "end", "memory side not idle after the limit");

  uint32_t status = bench.read(REG_STATUS);
  check((status & STATUS_LIMIT) && !(status & STATUS_OVERFLOW), "limit_status", "status " + std::to_string(status));
  check(bench.read(REG_LOST) == 0, "lost", "core cycles lost in the whole capture");
  // The record is walked to the end of the memory whatever the count reads,
  // so a wrong count does not hide the rest
  uint32_t words = bench.read(REG_WORDS);
  check(words == memory_words, "words_written", std::to_string(words) + " words written of " + std::to_string(memory_words));
  auto result = check_record(bench, memory_words, expect);
  check_readback(bench, 0, 1024, 0.7);
  check_readback(bench, memory_words - 1024, 1024, 0.7);

  double seconds = double(result.blocks) * 16 * period;
  double rate = double(result.blocks) * 16 * 4 / seconds;
  double clock = planted("expect_full_rate") ? 1.01 : 1.0;
  check(std::abs(rate / (probe_rate * clock) - 1) < 1e-3, "rate", "probe words written at " + std::to_string(rate / 1e6) + " MB/s");
  check(std::abs(seconds * clock / capture_seconds - 1) < 1e-3, "depth", "memory holds " + std::to_string(seconds) + " s");
  const auto &cycles = bench.memory.write_cycles;
  std::printf("     full capture: %u blocks, %u words, %.0f bytes, %.0f core cycles in %.6f s\n", result.blocks,
              memory_words, double(memory_words) * 4, double(result.blocks) * 16, seconds);
  std::printf("     probe words at %.2f MB/s, %.2f MB/s written, write data on %.1f%% of memory cycles\n", rate / 1e6,
              rate * 17 / 16 / 1e6, cycles.size() > 2 ? 100.0 * cycles.size() / double(cycles.back() - cycles.front() + 1) : 0.0);
}

// Late refreshes are gathered over the whole run, so that they do not mask
// the other checks of every test.
static void test_refresh_interval(Bench &bench) {
  const SdramModel &memory = bench.memory;
  for (const auto &entry : memory.closest)
    std::printf("     closest %-5s %lld memory cycles\n", entry.first.c_str(), (long long)entry.second);
  std::printf("     longest REFRESH spacing %lld memory cycles, %lld spacings above %d\n",
              (long long)memory.longest_refresh_gap, (long long)memory.late_refreshes, memory.refresh_interval);
  check(memory.late_refreshes == 0 && memory.longest_refresh_gap > 0, "sdram.refresh",
        "REFRESH spacing up to " + std::to_string(memory.longest_refresh_gap) + " cycles");
}

// STALE STATUS
// A status copy sent before the memory side took the last command must not
// end, start or refuse anything. Each command is followed by the request that
// such a copy could mislead, delayed by 0 to 23 core cycles so that the
// request meets every phase of the status round trip: a hand arm and a
// trigger arm after a capture that reached the limit, and a hand arm and a
// trigger arm after a readback command.
static bool limit_capture(Bench &bench, int delay, const std::string &after) {
  bench.memory.new_epoch();
  bench.run_edges(CORE, delay);
  bench.write(REG_CONTROL, 1);
  bool ended = bench.wait_status(STATUS_BUSY | STATUS_IDLE, STATUS_IDLE, 200);
  uint32_t words = bench.read(REG_WORDS);
  uint32_t status = bench.read(REG_STATUS);
  std::string when = " after " + after + ", armed " + std::to_string(delay) + " cycles later";
  check(ended, "stale_end", "memory side not idle 200 us into a capture of 3 blocks" + when);
  uint32_t expected = planted("expect_stale_words") ? 48 : 56;
  check(words == expected && (status & STATUS_LIMIT) && !(status & STATUS_OVERFLOW), "stale_limit",
        "capture of 3 blocks wrote " + std::to_string(words) + " words with status " + std::to_string(status) + when);
  return ended;
}

static void stop_ring(Bench &bench) {
  bench.write(REG_CONTROL, 2);
  check(bench.wait_status(STATUS_BUSY | STATUS_IDLE, STATUS_IDLE, 200), "stale_end",
        "memory side not idle 200 us after the stop of a ring capture");
}

static void test_stale_copy(Bench &bench) {
  bench.write(REG_LIMIT, 3);
  bench.ready_probability = 1.0;
  if (!limit_capture(bench, 0, "an idle unit"))
    return;
  int arms = 0;
  for (int delay = 0; delay < 24; delay++) {
    std::string cycles = std::to_string(delay) + " cycles";
    if (!limit_capture(bench, delay, "a capture that reached the limit"))
      return;
    arms++;

    // trigger arm after the limit, on event 31, which never fires
    bench.run_edges(CORE, delay);
    bench.write(REG_TRIGGER, TRIGGER_ARM | 31);
    bench.run_edges(CORE, 400);
    bool running = (bench.read(REG_CONTROL) & 1) && (bench.read(REG_STATUS) & STATUS_BUSY);
    check(running, "stale_ring", "ring capture armed " + cycles + " after a limit capture does not run 400 cycles later");
    stop_ring(bench);
    check(!(bench.read(REG_STATUS) & STATUS_OVERFLOW), "stale_ring",
          "ring capture armed " + cycles + " after a limit capture ends in an overflow");
    arms++;

    // hand arm after a readback command, held or refused but never lost
    if (!limit_capture(bench, 0, "a ring capture"))
      return;
    uint32_t lost = bench.read(REG_LOST);
    bench.received.clear();
    bench.write(REG_START, 0);
    bench.write(REG_COUNT, 56);
    bench.run_edges(CORE, delay);
    bench.write(REG_CONTROL, 1);
    double end = bench.now + 100e6;
    while (bench.received.size() < 56 && bench.now < end)
      bench.step();
    bool ended = false;
    for (int poll = 0; poll < 4 && !ended; poll++)
      ended = bench.wait_status(STATUS_BUSY | STATUS_IDLE, STATUS_IDLE, 200) && (bench.read(REG_CONTROL) & 1) == 0;
    uint32_t status = bench.read(REG_STATUS);
    check(bench.received.size() == 56, "stale_readback",
          "readback with an arm " + cycles + " later returned " + std::to_string(bench.received.size()) + " of 56 words");
    check(ended && !(status & STATUS_OVERFLOW) && bench.read(REG_LOST) == lost,
          "stale_readback", "arm written " + cycles + " after a readback command leaves status " +
                                std::to_string(status) + " and the capture " +
                                ((bench.read(REG_CONTROL) & 1) ? "running" : "ended"));
    check(bench.read(REG_WORDS) == 56, "stale_readback",
          "arm written " + cycles + " after a readback command leaves " + std::to_string(bench.read(REG_WORDS)) + " words");
    arms++;

    // trigger arm after a readback command, always refused
    bench.received.clear();
    bench.write(REG_START, 0);
    bench.write(REG_COUNT, 56);
    bench.run_edges(CORE, delay);
    bench.write(REG_TRIGGER, TRIGGER_ARM | 31);
    bool armed = bench.read(REG_TRIGGER_STATUS) & TRIGGER_ARMED;
    check(!armed, "stale_readback", "trigger arm written " + cycles + " after a readback command is taken");
    end = bench.now + 100e6;
    while (bench.received.size() < 56 && bench.now < end)
      bench.step();
    check(bench.received.size() == 56, "stale_readback",
          "readback with a trigger arm " + cycles + " later returned " + std::to_string(bench.received.size()) + " words");
    if (armed)
      stop_ring(bench);
    bench.wait_status(STATUS_BUSY | STATUS_IDLE, STATUS_IDLE, 200);
    arms++;
  }
  std::printf("     %d arms after a limit capture or a readback command\n", arms);
  bench.write(REG_LIMIT, 0);
}

// Neither staging buffer reads the word being written, so no test may raise
// the collision flag. The planted copy of the unit must raise it.
static void test_collisions(Bench &bench) {
  std::printf("     %llu memory cycles with a staging collision\n", (unsigned long long)bench.memory_collisions);
  check(bench.memory_collisions == 0, "memory_collision",
        std::to_string(bench.memory_collisions) + " memory cycles with a staging collision over the run");
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);

  Bench bench;
  if (planted("model_trp")) bench.memory.row_precharge = 4;
  if (planted("model_trcd")) bench.memory.row_to_column = 4;
  if (planted("model_trfc")) bench.memory.refresh_cycle = 9;
  if (planted("model_twr")) bench.memory.write_recovery = 5;
  if (planted("model_tmrd")) bench.memory.mode_to_command = 5;
  if (planted("model_refresh")) bench.memory.refresh_interval = 700;
  if (planted("model_power_up")) bench.memory.power_up_wait = 25000;
  if (planted("model_mode")) bench.memory.mode_value = 0x032;
  if (planted("model_cas")) bench.memory.cas_latency = 2;
  if (planted("model_drop_write")) bench.memory.dropped_write = 2000;
  if (planted("model_burst_spacing")) bench.memory.burst_spacing = 9;
  if (planted("model_forget_active")) bench.memory.forget_active = true;
  if (planted("model_keep_open")) bench.memory.keep_open = true;
  if (planted("model_ignore_mask")) bench.memory.ignore_mask = true;

  // Every test starts from an idle unit, so one that hangs the unit does not
  // take the following tests down with it.
  auto prepare = [&bench] {
    if (bench.ready_for_command())
      return;
    std::printf("     unit not idle, resetting every domain\n");
    bench.reset_all();
    timestamp_known = false;
    bench.ready_for_command();
  };

  // The whole-memory capture simulates 0.3 s and runs only when asked
  if (argc > 1 && std::string(argv[1]) == "full_capture") {
    int status = run_tests<Bench>(bench, {{"power_up", test_power_up}, {"full_capture", test_full_capture}, {"collisions", test_collisions}}, prepare);
    delete bench.top;
    return status;
  }

  std::vector<Test<Bench>> tests = {
      {"power_up", test_power_up},
      {"capture", test_capture},
      {"sustained_rate", test_sustained_rate},
      {"block_limit", test_block_limit},
      {"refusals", test_refusals},
      {"readback_offset", test_readback_offset},
      {"overflow", test_overflow},
      {"core_reset", test_core_reset},
      {"memory_reset", test_memory_reset},
      {"host_reset_capture", test_host_reset_capture},
      {"host_reset", test_host_reset},
  };
  for (const auto &test : trigger_tests())
    tests.push_back(test);
  tests.push_back({"stale_copy", test_stale_copy});
  tests.push_back({"refresh_interval", test_refresh_interval});
  tests.push_back({"collisions", test_collisions});
  int status = run_tests<Bench>(bench, tests, prepare);
  delete bench.top;
  return status;
}
