#include <set>

#include "trace_bench.h"
#include "trigger_tb.h"

namespace {

constexpr unsigned GROUP = 3;              // probe group of every ring capture
constexpr uint32_t COUNT_MASK = 0xfffff;   // trailer timestamp and latched cycle

// Event sources at the unit's ports, one per selectable pulse
enum Source { TRACKER_OR_BANK, LATE_EXPANSION, TABLE_COLLISION, BANK_COLLISION, TRANSMIT_COLLISION };

struct Event {
  unsigned number;
  Source source;
  unsigned path;                            // per-path sources only
  enum Qualifier { NONE, SET, PATH } qualifier;
};

const Event::Qualifier QUALIFIERS[18] = {
    Event::SET,  Event::SET,  Event::SET,  Event::NONE, Event::NONE, Event::SET,  Event::SET,
    Event::NONE, Event::NONE, Event::NONE, Event::SET,  Event::SET,  Event::SET,  Event::NONE,
    Event::PATH, Event::PATH, Event::NONE, Event::PATH,
};

Event event_of(unsigned number, unsigned path = 0) {
  Source source = number < 14    ? TRACKER_OR_BANK
                  : number == 14 ? LATE_EXPANSION
                  : number == 15 ? TABLE_COLLISION
                  : number == 16 ? BANK_COLLISION
                                 : TRANSMIT_COLLISION;
  return Event{number, source, path, number < 18 ? QUALIFIERS[number] : Event::NONE};
}

struct Arming {
  unsigned event = 0;
  bool qualify = false;
  unsigned path = 0;
  unsigned set = 0;
  uint32_t post = 0;
  uint32_t limit = 8;      // block limit, which sets the ring length
  bool keep_post = false;  // leave 0x09 as the last write or reset left it
};

uint32_t settings_word(const Arming &arming) {
  return arming.event | (arming.qualify ? 1u << 5 : 0) | arming.path << 6 | arming.set << 8;
}

// Core cycles in which the unit can have taken a write: from the first
// cycle of bus_select to the cycle of bus_ready
struct Write {
  uint64_t first;
  uint64_t last;
};

Write timed_write(Bench &bench, uint8_t address, uint32_t data) {
  uint64_t first = bench.core_edge + 1;
  bench.write(address, data);
  return {first, bench.core_edge};
}

// ARMING
// The latch keeps its value until the next firing, so it is read first and
// an arming that does not fire must leave it so. The post-trigger count goes
// before the arm, because 0x09 is ignored while armed.
uint32_t latched_slot = 0;
uint32_t latched_count = 0;

Write arm(Bench &bench, const Arming &arming) {
  latched_slot = bench.read(REG_LATCH_SLOT);
  latched_count = bench.read(REG_LATCH_CYCLE);
  bench.write(REG_CONTROL, GROUP << 4);
  if (!arming.keep_post)
    bench.write(REG_POST_BLOCKS, arming.post);
  bench.write(REG_LIMIT, arming.limit);
  bench.memory.new_epoch();
  return timed_write(bench, REG_TRIGGER, TRIGGER_ARM | settings_word(arming));
}

uint32_t ring_length(uint32_t limit) {
  if (limit == 0 || limit > MAX_BLOCKS)
    limit = MAX_BLOCKS;
  return limit < 8 ? 8 : limit / 8 * 8;
}

// Cycle of the ring's first probe word, read from the memory once the first
// block has landed. It must be that of cycle w + 2.
uint64_t ring_start(Bench &bench, const Write &arming) {
  bool running = (bench.read(REG_CONTROL) & 1) == 1 && (bench.read(REG_STATUS) & STATUS_IDLE) == 0;
  check(running != planted("expect_idle_armed"), "trigger_running",
        "an armed trigger does not read as a running capture");
  double end = bench.now + 20e6;
  while (!bench.memory.written_in_epoch(16) && bench.now < end)
    bench.step();
  if (!check(bench.memory.written_in_epoch(16), "trigger_arm", "the ring's first block never reached the memory"))
    return 0;
  uint64_t first = bench.memory.word(0) & 0x1fffffff;
  uint64_t earliest = arming.first + 2 + (planted("expect_ring_start") ? 1 : 0);
  check(first >= earliest && first <= arming.last + 2, "trigger_arm",
        "first probe word of cycle " + std::to_string(int64_t(first - arming.first)) +
            " after the arm's first bus cycle, its bus_ready " + std::to_string(arming.last - arming.first));
  return first;
}

// SOURCE PULSES
// A pulse at the unit's port in cycle p reaches the latch in p + 1.
void pulse(Bench &bench, const Event &event, uint64_t cycle, unsigned paths = 0) {
  EventPulses &pulses = bench.pulses[cycle];
  unsigned selected = paths ? paths : 1u << event.path;
  switch (event.source) {
    case TRACKER_OR_BANK: pulses.events |= 1u << event.number; break;
    case LATE_EXPANSION: pulses.late_expansion |= selected; break;
    case TABLE_COLLISION: pulses.table_collision |= selected; break;
    case BANK_COLLISION: pulses.bank_collision = true; break;
    case TRANSMIT_COLLISION: break;
  }
}

// A toggle change at a fabric edge reaches the latch 3 to 4 core cycles
// after the core cycle that holds the edge. Returns that core cycle.
uint64_t toggle(Bench &bench, unsigned paths) {
  uint64_t edge = bench.fabric_edge + 2;
  bench.toggle_changes[edge] |= paths;
  size_t seen = bench.toggle_history.size();
  while (bench.toggle_history.size() == seen && bench.fabric_edge < edge + 4)
    bench.step();
  if (!check(bench.toggle_history.size() > seen, "trigger_toggle", "the toggle change was not driven"))
    return 0;
  return bench.toggle_history.back().second;
}

// Runs to a pulse whose latch cycle is x, returning the window of x. A
// transmit collision is sent as early as needed to reach x at the latest.
struct Latch {
  uint64_t earliest;
  uint64_t latest;
};

Latch fire_at(Bench &bench, const Event &event, uint64_t x, unsigned paths = 0) {
  if (!check(x > bench.core_edge + 8, "trigger_bench", "a pulse aimed at a cycle already past"))
    return {0, 0};
  if (event.source != TRANSMIT_COLLISION) {
    pulse(bench, event, x - 1, paths);
    bench.run_edges(CORE, x + 2 - bench.core_edge);
    return {x, x};
  }
  while (bench.core_edge + 6 < x)
    bench.step();
  uint64_t held = toggle(bench, paths ? paths : 1u << event.path);
  bench.run_edges(CORE, 8);
  return {held + 3, held + 4};
}

bool wait_end(Bench &bench, double microseconds = 400) {
  double end = bench.now + microseconds * 1e6;
  while (bench.now < end) {
    if ((bench.read(REG_CONTROL) & 1) == 0 &&
        (bench.read(REG_STATUS) & (STATUS_BUSY | STATUS_IDLE)) == STATUS_IDLE)
      return true;
    bench.run_edges(CORE, 50);
  }
  return check(false, "trigger_end", "the ring capture did not end");
}

// RING RECORD
// Reads the ring from the memory in the order that the host is told to use
// and checks each block against its place in the capture that started with
// the given first word, the pad after the last one and the words past the
// ring.
struct Block {
  uint32_t slot;
  uint64_t first;
  uint32_t trailer;
};

struct Ring {
  uint32_t length = 8;
  uint32_t position = 0;
  bool wrapped = false;
  std::vector<Block> blocks;   // oldest first

  int index_of(uint32_t slot) const {
    for (size_t index = 0; index < blocks.size(); index++)
      if (blocks[index].slot == slot)
        return int(index);
    return -1;
  }
};

Ring read_ring(Bench &bench, uint32_t length, uint64_t first) {
  Ring ring;
  ring.length = length;
  uint32_t words = bench.read(REG_WORDS);
  ring.position = words & 0xffffff;
  ring.wrapped = (words & RING_WRAPPED) != 0;
  SdramModel &memory = bench.memory;
  check(ring.position % 8 == 0 && ring.position < 17 * length, "ring_position",
        "ring position " + std::to_string(ring.position) + " in a ring of " + std::to_string(length) + " blocks");
  uint32_t oldest = ring.position / 17;
  if (planted("expect_ring_order"))
    oldest = (oldest + 1) % length;

  int errors = 0;
  auto ring_error = [&](const std::string &tag, const std::string &text) {
    if (errors++ < 4)
      fail(tag, text);
  };
  int64_t offset = 0;
  uint32_t count = ring.wrapped ? length : oldest;
  for (uint32_t index = 0; index < count; index++) {
    uint32_t slot = ring.wrapped ? (oldest + index) % length : index;
    uint32_t base = 17 * slot;
    Block block{slot, memory.word(base) & 0x1fffffff, memory.word(base + 16)};
    unsigned events = 0;
    for (unsigned word = 0; word < 16; word++) {
      if (memory.word(base + word) != probe_word(GROUP, block.first + word))
        ring_error("ring_block", "slot " + std::to_string(slot) + " word " + std::to_string(word) +
                                     " is not the next probe word");
      events |= events_at(block.first + word);
    }
    if ((block.trailer >> 28) != 0xa || ((block.trailer >> 20) & 0xff) != events)
      ring_error("ring_block", "slot " + std::to_string(slot) + " trailer type or events wrong");
    int64_t block_offset = (int64_t(block.trailer & COUNT_MASK) - int64_t(block.first & COUNT_MASK)) & COUNT_MASK;
    if (index == 0)
      offset = block_offset;
    else if (block_offset != offset)
      ring_error("ring_block", "slot " + std::to_string(slot) + " timestamp moves against its probe words");
    uint64_t since = block.first - first;
    if (since % 16 != 0 || since / 16 % length != slot)
      ring_error("ring_order", "slot " + std::to_string(slot) + " holds block " + std::to_string(since / 16) +
                                   " of the capture, word " + std::to_string(since % 16));
    if (index > 0 && block.first != ring.blocks.back().first + 16)
      ring_error("ring_order", "slot " + std::to_string(slot) + " does not follow slot " +
                                   std::to_string(ring.blocks.back().slot));
    ring.blocks.push_back(block);
  }
  check(!ring.blocks.empty(), "ring_block", "the ring holds no block");

  // The pad completes the last burst with masked words, so they keep what
  // they held: the oldest block's head after a wrap, older data before one
  std::set<uint32_t> masked(memory.masked_words.begin(), memory.masked_words.end());
  uint32_t pad_start = 17 * (ring.position / 17);
  uint32_t pad_end = ring.position > pad_start ? ring.position : pad_start;
  for (uint32_t address = pad_start; address < pad_end; address++) {
    if (!masked.count(address))
      ring_error("ring_pad", "pad word " + std::to_string(address) + " was not written masked");
    if (!ring.wrapped && memory.written_in_epoch(address))
      ring_error("ring_pad", "pad word " + std::to_string(address) + " was overwritten");
  }
  check(masked.size() == pad_end - pad_start, "ring_pad",
        std::to_string(masked.size()) + " masked words, the pad is " + std::to_string(pad_end - pad_start));
  check(memory.highest_written < int64_t(17 * length), "ring_pad",
        "memory written up to word " + std::to_string(memory.highest_written) + " past the ring");
  check((bench.read(REG_STATUS) & STATUS_LIMIT) == 0, "trigger_status", "the limit bit set in a ring capture");
  return ring;
}

// Checks the latch against the record and the post-trigger count. The
// latch cycle must lie in the given window.
uint64_t check_fired(Bench &bench, const Ring &ring, Latch expected, int64_t post) {
  uint32_t status = bench.read(REG_TRIGGER_STATUS);
  if (!check(status == TRIGGER_FIRED, "trigger_status", "status " + std::to_string(status) + " after firing"))
    return 0;
  uint32_t slot = bench.read(REG_LATCH_SLOT);
  uint32_t count = bench.read(REG_LATCH_CYCLE);
  int index = ring.index_of(slot);
  if (!check(index >= 0, "trigger_latch", "latched slot " + std::to_string(slot) + " is not in the record"))
    return 0;
  const Block &block = ring.blocks[size_t(index)];
  uint32_t word = (count - block.trailer) & COUNT_MASK;
  if (!check(word < 16, "trigger_latch",
             "latched cycle lies " + std::to_string(word) + " words after the start of slot " + std::to_string(slot)))
    return 0;
  uint64_t x = block.first + word;
  uint64_t shift = planted("expect_trigger_latency") ? 1 : 0;
  check(x >= expected.earliest + shift && x <= expected.latest + shift, "trigger_latency",
        "latched word of cycle " + std::to_string(int64_t(x - expected.earliest)) + " against the earliest expected");
  if (post >= 0) {
    int64_t after = int64_t(ring.blocks.size()) - 1 - index;
    check(after == post + (planted("expect_post_count") ? 1 : 0), "trigger_post",
          std::to_string(after) + " blocks after the event's block, the post-trigger count is " +
              std::to_string(post));
  }
  return x;
}

void check_status(Bench &bench, uint32_t expected, const std::string &when) {
  uint32_t status = bench.read(REG_TRIGGER_STATUS);
  if (planted("expect_trigger_status") && when == "after the stop")
    expected ^= TRIGGER_DISARMED;
  check(status == expected, "trigger_status",
        "0x0a reads " + std::to_string(status) + " " + when + ", expected " + std::to_string(expected));
}

void check_not_fired(Bench &bench, uint32_t expected, const std::string &when) {
  check_status(bench, expected, when);
  check(bench.read(REG_LATCH_SLOT) == latched_slot && bench.read(REG_LATCH_CYCLE) == latched_count,
        "trigger_latch", "the latch changed " + when);
}

// TESTS

// Settings read back when idle, and the reset values
void test_trigger_registers(Bench &bench) {
  check_status(bench, TRIGGER_DISARMED, "after power-up");
  check(bench.read(REG_TRIGGER) == 0 && bench.read(REG_POST_BLOCKS) == 0, "trigger_registers",
        "settings not zero after power-up");
  check(bench.read(REG_LATCH_SLOT) == 0 && bench.read(REG_LATCH_CYCLE) == 0, "trigger_registers",
        "latch not zero after power-up");
  bench.write(REG_TRIGGER, 0x7fffe000u | 0x1fff);
  check(bench.read(REG_TRIGGER) == 0x1fff, "trigger_registers", "0x08 does not read back bits 12:0 alone");
  bench.write(REG_POST_BLOCKS, 0xfffff5);
  check(bench.read(REG_POST_BLOCKS) == 0xffff5, "trigger_registers", "0x09 does not read back bits 19:0");
  check_status(bench, TRIGGER_DISARMED, "after settings writes");
  check((bench.read(REG_CONTROL) & 1) == 0, "trigger_registers", "a settings write started a capture");
  bench.write(REG_TRIGGER, 0);
  bench.write(REG_POST_BLOCKS, 0);
}

// Pulses in every cycle across the arm: x = w and w + 1 do not fire, so the
// first firing is the ring's first word, in slot 0
void test_trigger_arm_meeting(Bench &bench) {
  Event event = event_of(11);
  for (uint64_t cycle = bench.core_edge + 2; cycle < bench.core_edge + 400; cycle++)
    pulse(bench, event, cycle);
  Write write = arm(bench, {11, false, 0, 0, 1});
  uint64_t first = ring_start(bench, write);
  wait_end(bench);
  bench.pulses.clear();
  Ring ring = read_ring(bench, 8, first);
  check_fired(bench, ring, {first, first}, 1);
  check(bench.read(REG_LATCH_SLOT) == 0, "trigger_latch", "first firing not in slot 0");
  check(ring.blocks.size() == 2 && !ring.wrapped && ring.position == 40, "ring_position",
        "ring of " + std::to_string(ring.blocks.size()) + " blocks ending at word " + std::to_string(ring.position));
}

// A readback while armed is ignored, and the event still fires into the ring
void test_trigger_armed_refuses_readback(Bench &bench) {
  Event event = event_of(9);
  Write write = arm(bench, {9, false, 0, 0, 2});
  uint64_t first = ring_start(bench, write);
  bench.run_edges(CORE, 300);
  check(!bench.readback_started(), "trigger_refusal", "readback runs while armed");
  check_status(bench, TRIGGER_ARMED, "after a readback write");
  uint64_t x = first + 16 * 40 + 5;
  Latch latch = fire_at(bench, event, x);
  wait_end(bench);
  bench.check_idle_stream = false;
  Ring ring = read_ring(bench, 8, first);
  check(ring.wrapped, "ring_position", "the ring did not wrap in 40 blocks");
  check_fired(bench, ring, latch, 2);
}

// A hand arm, a second trigger arm and writes of 0x06, 0x08 and 0x09 are
// ignored while armed, so the first arm's capture and settings go on
void test_trigger_armed_refuses_arm(Bench &bench) {
  Write write = arm(bench, {4, false, 0, 0, 3, 16});
  uint64_t first = ring_start(bench, write);
  bench.run_edges(CORE, 100);
  bench.write(REG_CONTROL, GROUP << 4 | 1);
  check_status(bench, TRIGGER_ARMED, "after a hand arm");
  bench.write(REG_TRIGGER, TRIGGER_ARM | settings_word({5, false, 0, 0, 0}));
  bench.write(REG_TRIGGER, 6);
  bench.write(REG_POST_BLOCKS, 7);
  bench.write(REG_LIMIT, 40);
  check(bench.read(REG_TRIGGER) == (planted("expect_second_arm") ? 5u : 4u), "trigger_refusal",
        "0x08 changed while armed");
  check(bench.read(REG_POST_BLOCKS) == 3, "trigger_refusal", "0x09 changed while armed");
  check(bench.read(REG_LIMIT) == 16, "trigger_refusal", "0x06 changed while a ring capture runs");
  check_status(bench, TRIGGER_ARMED, "after a second trigger arm");

  // the second arm's event does not fire, the first's does
  pulse(bench, event_of(5), bench.core_edge + 20);
  pulse(bench, event_of(6), bench.core_edge + 22);
  bench.run_edges(CORE, 60);
  check_not_fired(bench, TRIGGER_ARMED, "after pulses of other events");
  uint64_t x = first + 16 * 35 + 9;
  Latch latch = fire_at(bench, event_of(4), x);
  wait_end(bench);
  Ring ring = read_ring(bench, 16, first);
  check_fired(bench, ring, latch, 3);
}

// A stop disarms and ends the ring with its block. A stop after the firing
// ends the capture at the earlier of its block and the post-trigger end.
void test_trigger_stop_disarms(Bench &bench) {
  Write write = arm(bench, {2, false, 0, 0, 4});
  uint64_t first = ring_start(bench, write);
  bench.run_edges(CORE, 16 * 11);
  Write stop = timed_write(bench, REG_CONTROL, GROUP << 4 | 2);
  check_status(bench, 0, "after the stop");
  pulse(bench, event_of(2), bench.core_edge + 3);
  wait_end(bench);
  check_not_fired(bench, 0, "after an event that follows the stop");
  Ring ring = read_ring(bench, 8, first);
  uint64_t last_word = ring.blocks.back().first + 15;
  check(last_word > stop.first && last_word <= stop.last + 16, "trigger_stop",
        "the ring's last word is of cycle " + std::to_string(int64_t(last_word - stop.first)) +
            " after the stop's first bus cycle");
  check(ring.blocks.front().first >= first, "trigger_stop", "the ring holds words from before the arm");

  // After the firing every request but the stop is ignored while the
  // capture runs on to its post-trigger end, and a stop ends it earlier
  write = arm(bench, {3, false, 0, 0, 20, 32});
  first = ring_start(bench, write);
  Latch latch = fire_at(bench, event_of(3), first + 16 * 20 + 3);
  bench.write(REG_POST_BLOCKS, 99);
  bench.write(REG_TRIGGER, 22);
  bench.write(REG_TRIGGER, TRIGGER_ARM | 23);
  bench.write(REG_CONTROL, GROUP << 4 | 1);
  check(!bench.readback_started(), "trigger_refusal", "a readback started after the firing");
  bench.check_idle_stream = false;
  check(bench.read(REG_POST_BLOCKS) == 20 && bench.read(REG_TRIGGER) == 3, "trigger_refusal",
        "settings changed while the fired capture runs");
  check_status(bench, TRIGGER_FIRED, "after requests while the fired capture runs");
  Write late = timed_write(bench, REG_CONTROL, GROUP << 4 | 2);
  wait_end(bench);
  ring = read_ring(bench, 32, first);
  uint64_t x = check_fired(bench, ring, latch, -1);
  last_word = ring.blocks.back().first + 15;
  check(last_word > late.first && last_word <= late.last + 16 && last_word < x + 16 * 20, "trigger_stop",
        "a stop after the firing did not end the ring with its own block");
}

// The unit takes a write a fixed number of cycles into its access, which the
// arm shows, since its first word is that of w + 2. A stop taken in w meets
// a latch in w, which fires because the stop disarms at the end of w, and a
// latch in w + 1, which does not.
void test_trigger_stop_meeting(Bench &bench) {
  for (uint64_t later : {0u, 1u}) {
    Write write = arm(bench, {5, false, 0, 0, 30});
    uint64_t first = ring_start(bench, write);
    uint64_t taken = first - 2 - write.first;
    uint64_t x = bench.core_edge + 40;
    pulse(bench, event_of(5), x - 1);
    while (bench.core_edge < x - later - taken - 1)
      bench.step();
    Write stop = timed_write(bench, REG_CONTROL, GROUP << 4 | 2);
    check(stop.first + taken == x - later, "trigger_bench", "the stop was not taken in the planned cycle");
    wait_end(bench);
    Ring ring = read_ring(bench, 8, first);
    uint64_t last_word = ring.blocks.back().first + 15;
    uint64_t stop_cycle = x - later + (planted("expect_stop_block") ? 16 : 0);
    check(last_word > stop_cycle && last_word <= stop_cycle + 16, "trigger_stop",
          "the ring does not end with the stop's block");
    if (later == 0)
      check_fired(bench, ring, {x, x}, -1);
    else
      check_not_fired(bench, 0, "after a latch cycle just after the stop");
  }
}

// A trigger arm is ignored whole while a hand capture runs and while a
// readback runs
void test_trigger_arm_while_busy(Bench &bench) {
  bench.write(REG_TRIGGER, 7);
  uint32_t status = bench.read(REG_TRIGGER_STATUS);
  bench.memory.new_epoch();
  bench.write(REG_CONTROL, GROUP << 4 | 1);
  bench.run_edges(CORE, 100);
  bench.write(REG_TRIGGER, TRIGGER_ARM | 9);
  check(bench.read(REG_TRIGGER) == 7, "trigger_refusal", "a trigger arm during a hand capture changed the settings");
  check(bench.read(REG_TRIGGER_STATUS) == status, "trigger_refusal", "a trigger arm during a hand capture was taken");
  bench.write(REG_CONTROL, GROUP << 4 | 2);
  wait_end(bench);
  uint32_t words = bench.read(REG_WORDS);

  bench.ready_probability = 0.0;
  bench.received.clear();
  bench.write(REG_START, 0);
  bench.write(REG_COUNT, words);
  bench.run_edges(CORE, 300);
  check((bench.read(REG_STATUS) & STATUS_READING) != 0, "trigger_bench", "the held readback does not run");
  bench.write(REG_TRIGGER, TRIGGER_ARM | 9);
  check(bench.read(REG_TRIGGER) == 7, "trigger_refusal", "a trigger arm during a readback changed the settings");
  check(bench.read(REG_TRIGGER_STATUS) == status, "trigger_refusal", "a trigger arm during a readback was taken");
  bench.ready_probability = 1.0;
  double end = bench.now + 400e6;
  while (bench.received.size() < words && bench.now < end)
    bench.step();
  check(bench.received.size() == words, "trigger_bench", "the held readback did not complete");
  wait_end(bench);
}

// The event's word is found from the latch, with the blocks before it, for
// post-trigger counts of 0, 1 and R - 1
void test_trigger_event_in_record(Bench &bench) {
  for (uint32_t limit : {8u, 16u})
    for (uint32_t post : {0u, 1u, ring_length(limit) - 1}) {
      uint32_t length = ring_length(limit);
      Event event = event_of(15, 2);
      Write write = arm(bench, {15, false, 0, 0, post, limit});
      uint64_t first = ring_start(bench, write);
      Latch latch = fire_at(bench, event, first + 16 * (3 * length + 5) + 7);
      wait_end(bench);
      Ring ring = read_ring(bench, length, first);
      check(ring.wrapped && ring.blocks.size() == length, "ring_position", "the ring does not hold R blocks");
      uint64_t x = check_fired(bench, ring, latch, post);
      uint32_t slot = bench.read(REG_LATCH_SLOT);
      uint32_t block = uint32_t((x - first) / 16 + (planted("expect_latch_slot") ? 1 : 0));
      check(slot == block % length, "trigger_latch", "latched slot is not the block of the latch cycle");
      if (post == length - 1)
        check(ring.blocks.front().slot == slot, "trigger_post", "the ring does not start with the event's block");
    }
}

// With no post-trigger block the event's block is the last, also when the
// latch cycle is its last word or its first
void test_trigger_post_count_last_word(Bench &bench) {
  for (unsigned word : {15u, 0u}) {
    Write write = arm(bench, {16, false, 0, 0, 0});
    uint64_t first = ring_start(bench, write);
    Latch latch = fire_at(bench, event_of(16), first + 16 * 21 + word);
    wait_end(bench);
    Ring ring = read_ring(bench, 8, first);
    uint64_t x = check_fired(bench, ring, latch, 0);
    check((x - first) % 16 == word, "trigger_latch", "latch cycle is not the intended word of its block");
    check(ring.blocks.back().slot == bench.read(REG_LATCH_SLOT), "trigger_post", "the event's block is not the last");
  }
}

// Every event number at its port, with the qualifier where it applies. A
// pulse must not fire for a qualifier that it does not meet, a set that
// matches only in the next cycle included.
void test_trigger_event_latency(Bench &bench) {
  std::vector<Event> events;
  for (unsigned number = 0; number < 18; number++) {
    bool per_path = number == 14 || number == 15 || number == 17;
    for (unsigned path = 0; path < (per_path ? 4u : 1u); path++)
      events.push_back(event_of(number, path));
  }
  int fired = 0;
  for (const Event &event : events) {
    unsigned qualified_set = 0x55 ^ event.number;       // {path, set}
    Arming arming{event.number, true, qualified_set >> 5, qualified_set & 31, 0};
    if (event.qualifier == Event::PATH)
      arming.path = event.path;
    bench.trigger_set = qualified_set ^ 0x21;
    Write write = arm(bench, arming);
    uint64_t first = ring_start(bench, write);

    // pulses that the qualifier refuses
    if (event.qualifier == Event::SET) {
      pulse(bench, event, bench.core_edge + 20);
      bench.pulses[bench.core_edge + 21].set = int(qualified_set);
      bench.run_edges(CORE, 40);
      bench.pulses[bench.core_edge + 5].set = int(qualified_set ^ 2);
      bench.run_edges(CORE, 10);
      check_not_fired(bench, TRIGGER_ARMED, "after event " + std::to_string(event.number) + " of another set");
      bench.pulses[bench.core_edge + 5].set = int(qualified_set);
    }
    if (event.qualifier == Event::PATH) {
      Event other = event;
      other.path = (event.path + 1) % 4;
      fire_at(bench, other, bench.core_edge + 20);
      check_not_fired(bench, TRIGGER_ARMED, "after event " + std::to_string(event.number) + " on another path");
    }

    // the set of the pulse's own cycle counts, not the next one's
    uint64_t x = first + 16 * 12 + (event.number % 16);
    if (event.qualifier == Event::SET)
      bench.pulses[x].set = int(qualified_set ^ 4);
    Latch latch = fire_at(bench, event, x);
    wait_end(bench);
    Ring ring = read_ring(bench, 8, first);
    if (check_fired(bench, ring, latch, 0))
      fired++;
  }
  bench.trigger_set = 0;
  std::printf("     %d of %zu event sources fired at their latency\n", fired, events.size());

  // several selected pulses in one cycle fire once, later ones leave the latch
  Write write = arm(bench, {15, false, 0, 0, 2});
  uint64_t first = ring_start(bench, write);
  uint64_t x = first + 16 * 10 + 3;
  pulse(bench, event_of(15), x - 1, 0xf);
  pulse(bench, event_of(15), x + 4, 0x1);
  fire_at(bench, event_of(15), x + 20, 0x2);
  wait_end(bench);
  Ring ring = read_ring(bench, 8, first);
  check_fired(bench, ring, {x, x}, 2);
}

// Event numbers 18 to 31 select nothing, and the ring runs until a stop
void test_trigger_no_event(Bench &bench) {
  for (unsigned number : {18u, 23u, 31u}) {
    Write write = arm(bench, {number, false, 0, 0, 0});
    uint64_t first = ring_start(bench, write);
    for (unsigned source = 0; source < 18; source++)
      fire_at(bench, event_of(source, source % 4), bench.core_edge + 12, 0xf);
    bench.run_edges(CORE, 16 * 20);
    check_not_fired(bench, TRIGGER_ARMED, "with event number " + std::to_string(number));
    bench.write(REG_CONTROL, GROUP << 4 | 2);
    wait_end(bench);
    check_not_fired(bench, 0, "after the stop");
    Ring ring = read_ring(bench, 8, first);
    check(ring.wrapped, "ring_position", "a ring of 8 blocks did not wrap in 38 blocks");
  }
}

// A wrapped ring ends at every slot position modulo 8, by the event and by a
// stop, with the oldest block whole behind the masked pad
void test_trigger_ring_wrap(Bench &bench) {
  for (uint32_t limit : {3u, 11u}) {
    for (uint32_t slot = 0; slot < 8; slot++) {
      Write write = arm(bench, {7, false, 0, 0, 0, limit});
      uint64_t first = ring_start(bench, write);
      uint64_t x = first + 16 * (8 * (3 + slot % 3) + slot) + slot;
      Latch latch = fire_at(bench, event_of(7), x);
      wait_end(bench);
      Ring ring = read_ring(bench, 8, first);
      check(ring.wrapped && ring.blocks.size() == 8, "ring_position", "a wrapped ring does not hold 8 blocks");
      check_fired(bench, ring, latch, 0);
      check(bench.read(REG_LATCH_SLOT) == slot, "trigger_latch", "the ring did not end at slot " + std::to_string(slot));
    }
  }

  for (uint32_t slot = 0; slot < 8; slot++) {
    Write write = arm(bench, {31, false, 0, 0, 0, 16});
    uint64_t first = ring_start(bench, write);
    while (bench.core_edge < first + 16 * (16 * 2 + slot) + 4)
      bench.step();
    bench.write(REG_CONTROL, GROUP << 4 | 2);
    wait_end(bench);
    Ring ring = read_ring(bench, 16, first);
    check(ring.wrapped && ring.blocks.back().slot == slot, "ring_position",
          "a stop in slot " + std::to_string(slot) + " ended the ring at slot " +
              std::to_string(ring.blocks.back().slot));
  }
}

// Neither edge of a fabric reset is a transmit collision, and a collision
// right after it still fires
void test_trigger_fabric_reset_armed(Bench &bench) {
  toggle(bench, 0x2);
  bench.run_edges(CORE, 20);
  Write write = arm(bench, {17, false, 0, 0, 1});
  uint64_t first = ring_start(bench, write);
  bench.assert_reset(FABRIC);
  bench.run_edges(FABRIC, 40);
  bench.release(FABRIC);
  bench.run_edges(CORE, 200);
  check_not_fired(bench, TRIGGER_ARMED, "after a fabric reset");

  bench.toggle_changes[bench.fabric_edge + 1] |= 0x4;
  bench.assert_reset(FABRIC);
  bench.run_edges(FABRIC, 20);
  bench.release(FABRIC);
  uint64_t released = bench.core_edge + 1;
  uint64_t held = toggle(bench, 0x4);
  bench.run_edges(CORE, 40);
  wait_end(bench);
  Ring ring = read_ring(bench, 8, first);

  // The core end leaves reset two cycles after the release, and a change
  // before then counts from that cycle
  uint64_t latest = std::max(held, released + 2) + 4;
  check_fired(bench, ring, {held + 3, latest}, 1);
  check(ring.blocks.front().first >= first, "ring_block", "the ring holds words from before the arm");
}

// A core reset ends the ring and returns every register to its reset value.
// The memory side pads the partial block with masked words.
void test_trigger_core_reset_armed(Bench &bench) {
  Write write = arm(bench, {8, false, 0, 0, 3});
  ring_start(bench, write);
  bench.run_edges(CORE, 16 * 30 + 5);
  bench.assert_reset(CORE);
  pulse(bench, event_of(8), bench.core_edge + 3);
  bench.run_edges(CORE, 20);
  bench.release(CORE);

  // first core cycle after the reset
  check_status(bench, TRIGGER_DISARMED, "in the first access after a core reset");
  check(bench.read(REG_TRIGGER) == 0 && bench.read(REG_POST_BLOCKS) == 0, "trigger_registers",
        "settings kept over a core reset");
  check(bench.read(REG_LATCH_SLOT) == 0 && bench.read(REG_LATCH_CYCLE) == 0, "trigger_registers",
        "latch kept over a core reset");
  latched_slot = 0;
  latched_count = 0;
  check(bench.ready_for_command(), "trigger_end", "memory side not idle after a core reset");
  bool zero = false;
  for (uint32_t address = 0; address < 17 * 8; address++)
    zero |= bench.memory.written_in_epoch(address) && bench.memory.word(address) == 0;
  check(!zero, "ring_pad", "the pad after a core reset wrote zero words into the ring");
  check(bench.memory.highest_written < 17 * 8, "ring_pad", "the drain after a core reset wrote past the ring");

  // 0x09 is 0 after the reset, so an arm that leaves it ends with the
  // event's block, also when the latch is its last word
  write = arm(bench, {8, false, 0, 0, 0, 8, true});
  uint64_t first = ring_start(bench, write);
  Latch latch = fire_at(bench, event_of(8), first + 16 * 12 + 15);
  wait_end(bench);
  Ring ring = read_ring(bench, 8, first);
  check_fired(bench, ring, latch, 0);

  // a latch is lost with the reset
  write = arm(bench, {8, false, 0, 0, 0});
  first = ring_start(bench, write);
  latch = fire_at(bench, event_of(8), first + 16 * 12 + 2);
  bench.run_edges(CORE, 100);
  bench.assert_reset(CORE);
  bench.run_edges(CORE, 20);
  bench.release(CORE);
  latched_slot = 0;
  latched_count = 0;
  check_not_fired(bench, TRIGGER_DISARMED, "after a core reset that follows a firing");
  bench.ready_for_command();
  write = arm(bench, {8, false, 0, 0, 0});
  first = ring_start(bench, write);
  latch = fire_at(bench, event_of(8), first + 16 * 12 + 2);
  wait_end(bench);
  ring = read_ring(bench, 8, first);
  check_fired(bench, ring, latch, 0);
}

// A memory reset disarms with the disarmed-by-reset bit, ends the capture as
// an overflow and clears the ring position. Arms are ignored through the
// power-up wait.
void test_trigger_memory_reset_armed(Bench &bench) {
  uint32_t lost = bench.read(REG_LOST);
  Write write = arm(bench, {10, false, 0, 0, 0});
  ring_start(bench, write);
  bench.run_edges(CORE, 16 * 20);
  bench.assert_reset(MEMORY);
  bench.run_edges(CORE, 40);
  check_not_fired(bench, TRIGGER_DISARMED, "during a memory reset");
  check((bench.read(REG_STATUS) & STATUS_OVERFLOW) != 0, "trigger_status", "overflow bit not set by a memory reset");
  check(bench.read(REG_LOST) == lost + 1, "trigger_status", "a memory reset did not add one to 0x03");
  check((bench.read(REG_CONTROL) & 1) == 0, "trigger_status", "capture still running during a memory reset");
  bench.run_edges(MEMORY, 20);
  bench.release(MEMORY);

  // through the power-up wait
  pulse(bench, event_of(10), bench.core_edge + 4);
  bench.run_time(20.0);
  uint32_t status = bench.read(REG_STATUS);
  check((status & (STATUS_INITIALIZED | STATUS_IDLE)) == 0, "trigger_status",
        "memory initialized or idle during the power-up wait");
  check((bench.read(REG_WORDS) & 0xffffff) == 0, "trigger_status", "ring position not cleared by a memory reset");
  bench.write(REG_TRIGGER, TRIGGER_ARM | 13);
  check_not_fired(bench, TRIGGER_DISARMED, "after an arm in the power-up wait");
  check(bench.read(REG_TRIGGER) == 10, "trigger_refusal", "an ignored arm changed the settings");
  check(bench.ready_for_command(), "trigger_end", "memory not ready after the power-up wait");

  // a memory reset just after the arm withdraws the capture
  bench.memory.new_epoch();
  bench.write(REG_TRIGGER, TRIGGER_ARM | 10);
  bench.assert_reset(MEMORY);
  bench.run_edges(CORE, 40);
  check_not_fired(bench, TRIGGER_DISARMED, "after a memory reset at the arm");
  check((bench.read(REG_CONTROL) & 1) == 0, "trigger_status", "capture running after a memory reset at the arm");
  bench.release(MEMORY);
  check(bench.ready_for_command(), "trigger_end", "memory not ready after the second reset");

  // after a firing the latch is kept, and the capture ends
  write = arm(bench, {10, false, 0, 0, 30});
  uint64_t first = ring_start(bench, write);
  fire_at(bench, event_of(10), first + 16 * 9 + 6);
  uint32_t slot = bench.read(REG_LATCH_SLOT);
  uint32_t count = bench.read(REG_LATCH_CYCLE);
  bench.assert_reset(MEMORY);
  bench.run_edges(CORE, 40);
  check_status(bench, TRIGGER_FIRED, "after a memory reset that follows a firing");
  check(bench.read(REG_LATCH_SLOT) == slot && bench.read(REG_LATCH_CYCLE) == count, "trigger_latch",
        "a memory reset changed the latch");
  bench.release(MEMORY);

  // the count is a copy of the memory side's status, so it shows the
  // cleared position once a copy after the reset has arrived
  bench.run_time(20.0);
  check((bench.read(REG_WORDS) & 0xffffff) == 0, "trigger_status", "ring position not cleared");
  check(bench.ready_for_command(), "trigger_end", "memory not ready after the third reset");
}

// A host reset alone leaves the trigger and its capture running
void test_trigger_host_reset_armed(Bench &bench) {
  Write write = arm(bench, {12, true, 1, 6, 1});
  uint64_t first = ring_start(bench, write);
  bench.trigger_set = 1 << 5 | 6;
  bench.run_edges(CORE, 16 * 5);
  bench.assert_reset(HOST);
  bench.run_edges(HOST, 30);
  bench.release(HOST);
  check_status(bench, TRIGGER_ARMED, "in the first access after a host reset");
  Latch latch = fire_at(bench, event_of(12), first + 16 * 14 + 11);
  wait_end(bench);
  bench.trigger_set = 0;
  Ring ring = read_ring(bench, 8, first);
  check_fired(bench, ring, latch, 1);
  check((bench.read(REG_STATUS) & STATUS_OVERFLOW) == 0, "trigger_status", "a host reset disturbed the ring");
}

// An overflow disarms like a memory reset
void test_trigger_overflow_armed(Bench &bench) {
  bench.set_memory_frequency(58.5);
  Write write = arm(bench, {31, false, 0, 0, 0, 0});
  ring_start(bench, write);
  double end = bench.now + 1500e6;
  while ((bench.read(REG_CONTROL) & 1) && bench.now < end)
    bench.run_edges(CORE, 200);
  check((bench.read(REG_STATUS) & STATUS_OVERFLOW) != 0, "trigger_status", "no overflow at 58.5 MHz");
  check_not_fired(bench, TRIGGER_DISARMED, "after an overflow");
  wait_end(bench);
  bench.set_memory_frequency(100.0);
}

}  // namespace

std::vector<Test<Bench>> trigger_tests() {
  return {
      {"trigger_registers", test_trigger_registers},
      {"trigger_arm_meeting", test_trigger_arm_meeting},
      {"trigger_armed_refuses_readback", test_trigger_armed_refuses_readback},
      {"trigger_armed_refuses_arm", test_trigger_armed_refuses_arm},
      {"trigger_stop_disarms", test_trigger_stop_disarms},
      {"trigger_stop_meeting", test_trigger_stop_meeting},
      {"trigger_arm_while_busy", test_trigger_arm_while_busy},
      {"trigger_event_in_record", test_trigger_event_in_record},
      {"trigger_post_count_last_word", test_trigger_post_count_last_word},
      {"trigger_event_latency", test_trigger_event_latency},
      {"trigger_no_event", test_trigger_no_event},
      {"trigger_ring_wrap", test_trigger_ring_wrap},
      {"trigger_fabric_reset_armed", test_trigger_fabric_reset_armed},
      {"trigger_core_reset_armed", test_trigger_core_reset_armed},
      {"trigger_memory_reset_armed", test_trigger_memory_reset_armed},
      {"trigger_host_reset_armed", test_trigger_host_reset_armed},
      {"trigger_overflow_armed", test_trigger_overflow_armed},
  };
}
