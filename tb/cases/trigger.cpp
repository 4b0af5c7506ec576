#include <algorithm>
#include <cstdio>
#include <set>

#include "cases/bench.hpp"
#include "sim/registers.hpp"

namespace tb {
namespace {

using namespace registers;

constexpr uint32_t PROBE_GROUP = 6;
constexpr uint32_t COUNT_MASK = 0xFFFFF;   // trailer timestamp and latched cycle
constexpr uint32_t ALL_SOURCES = 0x3FFFF;

std::vector<SlotEntry> traffic() {
  return {{48, 336, 40, 0xF, false, 0, true}, {52, 364, 160, 0xF, false, 0, true}};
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

// Board core cycles in which a latch may fall
struct Window {
  uint64_t earliest = 0;
  uint64_t latest = 0;
};

struct Block {
  uint32_t slot;
  uint32_t timestamp;
  uint64_t cycle;          // board core cycle of its first word
};

struct Ring {
  uint32_t length = 8;
  uint32_t position = 0;
  bool wrapped = false;
  bool placed = false;     // every word matched the probe input at one offset
  std::vector<Block> blocks;   // oldest first

  int index_of(uint32_t slot) const {
    for (size_t index = 0; index < blocks.size(); index++)
      if (blocks[index].slot == slot)
        return int(index);
    return -1;
  }
};

uint32_t ring_length(uint32_t limit) { return limit < 8 ? 8 : limit / 8 * 8; }

// TRIGGER RIG
// Keeps the trace unit's probe input of every core cycle, so that a record
// read back over the host can be placed on the board's cycles. The trace
// cycle count runs from the core reset, and its offset against the board's
// count is found from the first record and must then hold.
class Rig {
 public:
  Rig(Bench& bench, Checker& check) : bench_(bench), board_(*bench.board), check_(check) {
    auto core = board_.on_core_edge;
    board_.on_core_edge = [this, core](const Outputs& outputs) {
      core(outputs);
      core_edge(outputs);
    };
    auto fabric = board_.on_fabric_edge;
    board_.on_fabric_edge = [this, fabric](const Outputs& outputs) {
      fabric(outputs);
      fabric_edge(outputs);
    };
  }

  // Brings the subsystem up with slots running, and places a first record
  // on the board's cycles
  void start_traffic() {
    bring_up(bench_, check_, 400);
    bench_.program_schedule(traffic());
    bench_.start();
    board_.inputs.plant_enable = ALL_SOURCES;
    check_.expect(wait_idle(), "trace memory initialized and idle");
    fire_and_check({16, false, 0, 0, 0}, 0, 500);
  }

  // PLANTING
  // Returns the latch window of a pulse planted in a core cycle. A tracker
  // term counts only in a cycle with phase high, so it moves to the next one.
  Window plant(unsigned event, unsigned path, uint64_t cycle) {
    Board::CorePlant& pulse = board_.core_plants[cycle];
    if (event < 8) {
      if ((cycle - phase_cycle_) % 2 != 0)
        return plant(event, path, cycle + 1);
      pulse.tracker |= uint8_t(1u << event);
      return {cycle + 2, cycle + 2};
    }
    if (event < 14) {
      pulse.bank |= uint8_t(1u << (event - 8));
      return {cycle + 1, cycle + 1};
    }
    if (event == 14) {
      pulse.late_expansion |= uint8_t(1u << path);
      bench_.bank.counters.late_expansion++;
      return {cycle + 1, cycle + 1};
    }
    // RAM collisions in cycle c raise their registered flags in c + 1
    if (event == 15) {
      pulse.table_collision |= uint16_t(1u << (4 * path + path));
      return {cycle + 2, cycle + 2};
    }
    pulse.bank_collision |= uint8_t(1u << path);
    return {cycle + 2, cycle + 2};
  }

  // A transmit collision flag high in fabric cycle f reaches the latch 4 to
  // 5 core cycles after the core cycle that holds the edge ending f, and one
  // cycle later when the toggle was held by a collision just before.
  void plant_transmit(unsigned paths, uint64_t fabric_cycle) { board_.fabric_plants[fabric_cycle] |= uint8_t(paths); }

  Window transmit_window(uint64_t fabric_cycle, bool held = false) const {
    auto found = edges_.find(fabric_cycle);
    if (found == edges_.end())
      return {0, 0};
    return {found->second + 4, found->second + 5 + (held ? 1 : 0)};
  }

  // Plants one pulse of the event about a given number of core cycles ahead
  // and runs past it
  Window fire(unsigned event, unsigned path, uint64_t ahead = 40) {
    if (event == 17) {
      uint64_t fabric = board_.fabric_cycle + ahead * 2;
      plant_transmit(1u << path, fabric);
      board_.run_until([&]() { return board_.fabric_cycle > fabric + 20; }, 10 * MICROSECOND);
      return transmit_window(fabric);
    }
    Window window = plant(event, path, board_.core_cycle + ahead);
    board_.core_cycles(ahead + 8);
    return window;
  }

  // ARMING
  bool arm(const Arming& arming) {
    bench_.write(TRACE_CONTROL, PROBE_GROUP << 4);
    if (!arming.keep_post)
      bench_.write(TRACE_POST_BLOCKS, arming.post);
    bench_.write(TRACE_BLOCK_LIMIT, arming.limit);
    board_.sdram.masked_beats.clear();
    board_.sdram.set_word(Sdram::place(16), 0);
    uint32_t settings = arming.event | (arming.qualify ? 1u << 5 : 0) | arming.path << 6 | arming.set << 8;
    bench_.write(TRACE_TRIGGER, TRIGGER_ARM | settings);
    return (bench_.read(TRACE_TRIGGER_STATUS).data & TRIGGER_ARMED) != 0;
  }

  // Board cycle of the ring's first word, once its first block is in the
  // memory and the count offset is known
  uint64_t ring_start() {
    bool landed = board_.run_until([&]() { return board_.sdram.word(Sdram::place(16)) >> 28 == 0xA; },
                                   20 * MICROSECOND);
    check_.expect(landed, "the ring's first block reaches the memory");
    if (!landed || !offset_known_)
      return 0;
    return board_cycle(board_.sdram.word(Sdram::place(16)) & COUNT_MASK);
  }

  bool wait_idle(Time timeout = 400 * MICROSECOND) {
    Time end = board_.now() + timeout;
    while (board_.now() < end) {
      HostPort::Access control = bench_.read(TRACE_CONTROL);
      HostPort::Access status = bench_.read(TRACE_STATUS);
      if (control.ok() && status.ok() && (control.data & 1) == 0 && (status.data & 0x31) == 0x30)
        return true;
      board_.run_for(2 * MICROSECOND);
    }
    return false;
  }

  uint32_t status() { return bench_.read(TRACE_TRIGGER_STATUS).data; }

  void expect_status(uint32_t expected, const std::string& when) {
    HostPort::Access access = bench_.read(TRACE_TRIGGER_STATUS);
    check_.expect(access.ok() && access.data == expected,
                  describe("0x060a reads %lld ", access.data) + when + describe(", expected %lld", expected));
  }

  void expect_unfired(uint32_t expected, const std::string& when) {
    if (bench_.options.inject == "armed-status")
      expected ^= TRIGGER_ARMED;
    expect_status(expected, when);
    uint32_t slot = bench_.read(TRACE_LATCH_SLOT).data;
    uint32_t count = bench_.read(TRACE_LATCH_CYCLE).data;
    check_.expect(slot == latched_slot_ && count == latched_count_, "the latch did not move " + when);
  }

  // RING READBACK
  // The host reads the ring as the specification tells it: from the burst
  // that holds the oldest block to the ring's end, then from word 0.
  Ring read_ring(uint32_t length) {
    Ring ring;
    ring.length = length;
    check_.expect(wait_idle(), "the ring capture ends and the memory side is idle");
    uint32_t words = bench_.read(TRACE_WORDS).data;
    ring.position = words & 0xFFFFFF;
    ring.wrapped = (words >> 24 & 1) != 0;
    uint32_t ring_words = 17 * length;
    if (!check_.expect(ring.position % 8 == 0 && ring.position < ring_words,
                       describe("ring position %lld in a ring of %lld words", ring.position, ring_words)))
      return ring;
    uint32_t oldest = ring.position / 17;
    if (bench_.options.inject == "ring-order")
      oldest = (oldest + 1) % length;

    std::vector<uint32_t> image(ring_words, 0);
    std::vector<bool> read(ring_words, false);
    if (ring.wrapped) {
      uint32_t start = 17 * oldest / 8 * 8;
      readback(start, ring_words - start, image, read);
    }
    if (ring.position > 0)
      readback(0, ring.position, image, read);

    int wrong = 0;
    for (uint32_t word = 0; word < ring_words; word++)
      wrong += read[word] && image[word] != board_.sdram.word(Sdram::place(word));
    check_.expect(wrong == 0, describe("%lld words read back differ from the memory", wrong));

    uint32_t count = ring.wrapped ? length : oldest;
    int bad = 0;
    for (uint32_t index = 0; index < count; index++) {
      uint32_t slot = ring.wrapped ? (oldest + index) % length : index;
      uint32_t trailer = image[17 * slot + 16];
      bad += trailer >> 28 != 0xA;
      uint32_t timestamp = trailer & COUNT_MASK;
      if (index > 0 && timestamp != ((ring.blocks.back().timestamp + 16) & COUNT_MASK))
        bad++;
      ring.blocks.push_back({slot, timestamp, 0});
    }
    check_.expect(!ring.blocks.empty() && bad == 0,
                  describe("%lld blocks in record order, %lld with a wrong trailer or out of order",
                           (long long)ring.blocks.size(), bad));
    ring.placed = place(ring, image);

    // The pad after the last block is masked, so it keeps what it held
    std::set<uint32_t> masked(board_.sdram.masked_beats.begin(), board_.sdram.masked_beats.end());
    std::set<uint32_t> pad;
    for (uint32_t word = 17 * oldest; word < ring.position; word++)
      pad.insert(Sdram::place(word));
    if (bench_.options.inject == "ring-pad")
      pad.clear();
    check_.expect(masked == pad, describe("%lld masked write beats, the pad after the last block is %lld words",
                                          (long long)masked.size(), (long long)pad.size()));
    check_.expect(board_.sdram.partial_masks == 0, "every masked beat masks all four byte lanes");
    uint32_t status = bench_.read(TRACE_STATUS).data;
    check_.expect((status & 2) == 0, "the block limit bit stays clear in a ring capture");
    return ring;
  }

  // Checks the latch against the record and the post-trigger count, and
  // returns the latch's board cycle
  uint64_t check_fired(const Ring& ring, Window window, int64_t post) {
    expect_status(TRIGGER_FIRED, "after the firing");
    latched_slot_ = bench_.read(TRACE_LATCH_SLOT).data;
    latched_count_ = bench_.read(TRACE_LATCH_CYCLE).data;
    int index = ring.index_of(latched_slot_);
    if (!check_.expect(index >= 0, describe("latched slot %lld is in the record", latched_slot_)))
      return 0;
    const Block& block = ring.blocks[size_t(index)];
    uint32_t word = (latched_count_ - block.timestamp) & COUNT_MASK;
    if (!check_.expect(word < 16, describe("latched cycle lies %lld words into slot %lld", word, latched_slot_)))
      return 0;
    if (!ring.placed)
      return 0;
    uint64_t latch = block.cycle + word;
    uint64_t shift = bench_.options.inject == "trigger-latency" ? 1 : 0;
    check_.expect(latch >= window.earliest + shift && latch <= window.latest + shift,
                  describe("latch cycle %lld core cycles after the earliest expected, window of %lld",
                           int64_t(latch - window.earliest), int64_t(window.latest - window.earliest) + 1));
    if (post >= 0) {
      int64_t after = int64_t(ring.blocks.size()) - 1 - index;
      check_.expect(after == post, describe("%lld blocks after the event's block for a post-trigger count of %lld",
                                            after, post));
    }
    return latch;
  }

  // Runs a whole arming: arm, fire the event about the given cycles after
  // the ring's start and check the record
  uint64_t fire_and_check(const Arming& arming, unsigned path, uint64_t ahead) {
    check_.expect(arm(arming), describe("trigger armed for event %lld", arming.event));
    ring_start();
    Window window = fire(arming.event, path, ahead);
    Ring ring = read_ring(ring_length(arming.limit));
    return check_fired(ring, window, arming.post);
  }

  uint64_t board_cycle(uint32_t count) const {
    int64_t now = int64_t(board_.core_cycle);
    int64_t here = (now - int64_t(release_) + offset_) & COUNT_MASK;
    return uint64_t(now - ((here - int64_t(count)) & COUNT_MASK));
  }

  bool offset_known() const { return offset_known_; }
  uint64_t release() const { return release_; }
  uint64_t phase_cycle() const { return phase_cycle_; }
  const std::vector<std::pair<uint64_t, uint32_t>>& pulses() const { return pulses_; }
  const std::vector<std::pair<uint64_t, uint8_t>>& toggles() const { return toggles_; }

  // A core reset restarts the trace cycle count and clears the latch
  void core_reset_seen() {
    offset_known_ = false;
    latched_slot_ = 0;
    latched_count_ = 0;
  }

 private:
  void core_edge(const Outputs& outputs) {
    uint64_t cycle = board_.core_cycle;
    if (stream_.size() <= cycle)
      stream_.resize(cycle + 1 + (1 << 16));
    stream_[cycle] = outputs.trace_probe;
    if (!outputs.core_reset_n) {
      in_reset_ = true;
    } else if (in_reset_) {
      in_reset_ = false;
      release_ = cycle;
      core_reset_seen();
    }
    if (outputs.tracker_phase)
      phase_cycle_ = cycle;
    uint32_t sources = outputs.trigger_events | uint32_t(outputs.trigger_late_expansion != 0) << 14 |
                       uint32_t(outputs.trigger_table_collision != 0) << 15 |
                       uint32_t(outputs.trigger_bank_collision) << 16;
    if (sources)
      pulses_.push_back({cycle, sources});
  }

  void fabric_edge(const Outputs& outputs) {
    if (board_.inputs.plant_buffer_collision)
      edges_[board_.fabric_cycle] = board_.core_cycle + 1;
    if (outputs.collision_toggle != last_toggle_)
      toggles_.push_back({board_.fabric_cycle, outputs.collision_toggle});
    last_toggle_ = outputs.collision_toggle;
  }

  void readback(uint32_t start, uint32_t count, std::vector<uint32_t>& image, std::vector<bool>& read) {
    wait_idle();
    bench_.write(TRACE_READBACK_START, start);
    bench_.write(TRACE_READBACK_COUNT, count);
    HostPort::Access trace = bench_.frame(framing::trace(count), 4000 * MICROSECOND);
    check_.expect(trace.ok() && trace.words.size() == count,
                  describe("readback of %lld words from word %lld answered with status %lld", count, start,
                           trace.status));
    for (size_t index = 0; index < trace.words.size() && start + index < image.size(); index++) {
      image[start + index] = trace.words[index];
      read[start + index] = true;
    }
  }

  // Finds the one offset between the trace cycle count and the board's at
  // which every record word equals the probe input of its cycle
  bool place(Ring& ring, const std::vector<uint32_t>& image) {
    if (ring.blocks.empty())
      return false;
    auto matches = [&](int64_t offset) {
      int64_t saved = offset_;
      offset_ = offset;
      bool all = true;
      for (Block& block : ring.blocks) {
        block.cycle = board_cycle(block.timestamp);
        for (uint32_t word = 0; word < 16 && all; word++)
          all = block.cycle + word < stream_.size() && image[17 * block.slot + word] == stream_[block.cycle + word];
      }
      offset_ = saved;
      return all;
    };
    std::vector<int64_t> found;
    for (int64_t offset = -8; offset <= 8; offset++)
      if (matches(offset))
        found.push_back(offset);
    if (!check_.expect(found.size() == 1, describe("the record matches the probe input at %lld offsets",
                                                   (long long)found.size())))
      return false;
    if (offset_known_)
      check_.expect(found[0] == offset_, describe("the trace cycle count moved by %lld against the board's",
                                                  found[0] - offset_));
    offset_ = found[0];
    offset_known_ = true;
    matches(offset_);
    for (Block& block : ring.blocks)
      block.cycle = board_cycle(block.timestamp);
    return true;
  }

  Bench& bench_;
  Board& board_;
  Checker& check_;
  std::vector<uint32_t> stream_;
  std::vector<std::pair<uint64_t, uint32_t>> pulses_;   // core cycle, sources at the trigger's inputs
  std::map<uint64_t, uint64_t> edges_;                  // planted fabric cycle, core cycle holding its end
  std::vector<std::pair<uint64_t, uint8_t>> toggles_;   // fabric cycle of a toggle change, new levels
  uint8_t last_toggle_ = 0;
  uint64_t release_ = 0;
  uint64_t phase_cycle_ = 0;
  bool in_reset_ = true;
  int64_t offset_ = 0;
  bool offset_known_ = false;
  uint32_t latched_slot_ = 0;
  uint32_t latched_count_ = 0;
};

// Ends a case once the traffic has run on, and compares everything. The
// planted transmit collisions are counted, so the window is cleared first.
void finish_trigger(Bench& bench, Checker& check) {
  bench.write(TRANSMIT_CLEAR, 1);
  bench.board->run_for(60 * MICROSECOND);
  bench.stop();
  bench.board->run_for(20 * MICROSECOND);
  finish_run(bench, check, 0xF);
}

// The bursts that a reset cut are not compared, and the schedule must resume
void excuse_bursts(Bench& bench, Checker& check, uint64_t cut, const char* reset) {
  Board& board = *bench.board;
  size_t bursts = board.transmit.bursts.size();
  bool resumed = board.run_until([&]() { return board.transmit.bursts.size() > bursts + 1; }, 600 * MICROSECOND);
  check.expect(resumed, std::string("bursts resume after the ") + reset);
  if (resumed)
    bench.scoreboard.blackouts.push_back({cut, board.transmit.bursts.back().start_cycle - 1});
}

// Every case runs with slots on all paths, and ends with the usual checks
struct TriggerCase {
  TriggerCase(const char* name, void (*body)(Bench&, Rig&, Checker&))
      : registration(name, [name, body](Checker& check, const Options& options) {
          Bench bench(options, name);
          Rig rig(bench, check);
          rig.start_traffic();
          body(bench, rig, check);
          finish_trigger(bench, check);
        }) {}
  Register registration;
};

// ARMED TRIGGER AGAINST READBACK, HAND ARM AND STOP

TriggerCase armed_refuses_readback_test("trigger-armed-refuses-readback", [](Bench& bench, Rig& rig, Checker& check) {

  check.expect(rig.arm({16, false, 0, 0, 2}), "trigger armed");
  bench.write(TRACE_READBACK_START, 0);
  bench.write(TRACE_READBACK_COUNT, 64);
  bench.board->run_for(5 * MICROSECOND);
  uint32_t status = bench.read(TRACE_STATUS).data;
  check.expect((status & 8) == 0, describe("no readback runs while armed, status 0x%llx", status));
  rig.expect_status(TRIGGER_ARMED, "after a refused readback");
  Window window = rig.fire(16, 0, 300);
  Ring ring = rig.read_ring(8);
  rig.check_fired(ring, window, 2);
});

TriggerCase armed_refuses_arm_test("trigger-armed-refuses-arm", [](Bench& bench, Rig& rig, Checker& check) {

  check.expect(rig.arm({15, true, 1, 3, 3, 16}), "trigger armed");
  bench.write(TRACE_CONTROL, PROBE_GROUP << 4 | 1);
  bench.write(TRACE_TRIGGER, TRIGGER_ARM | 16);
  bench.write(TRACE_TRIGGER, 14);
  bench.write(TRACE_POST_BLOCKS, 7);
  bench.write(TRACE_BLOCK_LIMIT, 40);
  uint32_t settings = bench.read(TRACE_TRIGGER).data;
  check.expect(settings == (15u | 1u << 5 | 1u << 6 | 3u << 8), describe("0x0608 reads 0x%llx while armed", settings));
  check.expect(bench.read(TRACE_POST_BLOCKS).data == 3, "0x0609 unchanged while armed");
  check.expect(bench.read(TRACE_BLOCK_LIMIT).data == 16, "0x0606 unchanged while a ring capture runs");
  rig.expect_status(TRIGGER_ARMED, "after a hand arm and a second trigger arm");

  // pulses of the second arm's event and of another path do not fire
  rig.fire(16, 0);
  rig.fire(15, 2);
  rig.expect_unfired(TRIGGER_ARMED, "after pulses that the settings do not select");
  Window window = rig.fire(15, 1, 600);
  Ring ring = rig.read_ring(16);
  rig.check_fired(ring, window, 3);
});

TriggerCase stop_disarms_test("trigger-stop-disarms", [](Bench& bench, Rig& rig, Checker& check) {

  check.expect(rig.arm({8, false, 0, 0, 0}), "trigger armed");
  bench.board->run_for(5 * MICROSECOND);
  uint64_t issued = bench.board->core_cycle;
  bench.write(TRACE_CONTROL, PROBE_GROUP << 4 | 2);
  uint64_t answered = bench.board->core_cycle;
  rig.expect_status(bench.options.inject == "stop-status" ? TRIGGER_DISARMED : 0, "after the stop");
  rig.fire(8, 0);
  Ring ring = rig.read_ring(8);
  rig.expect_unfired(0, "after an event that follows the stop");
  uint64_t last = ring.placed ? ring.blocks.back().cycle + 15 : 0;
  check.expect(last > issued && last <= answered + 16,
               describe("the ring's last word is recorded %lld core cycles after the stop was issued, which took %lld",
                        int64_t(last - issued), int64_t(answered - issued)));
});

// THE EVENT IN THE RECORD
// A planted table RAM collision is found at the word that the latched slot
// and cycle give, with the blocks before it, for post-trigger counts of 0,
// 1 and R - 1 in a ring wrapped several times
TriggerCase event_in_record_test("trigger-event-in-record", [](Bench& bench, Rig& rig, Checker& check) {
  for (uint32_t limit : {8u, 19u}) {
    uint32_t length = ring_length(limit);
    for (uint32_t post : {0u, 1u, length - 1}) {
      check.expect(rig.arm({15, false, 0, 0, post, limit}), "trigger armed");
      uint64_t start = rig.ring_start();
      if (start == 0)
        break;
      Window window = rig.fire(15, 2, start + 16 * (3 * length + 2) + 7 - bench.board->core_cycle);
      Ring ring = rig.read_ring(length);
      check.expect(ring.wrapped && ring.blocks.size() == length, describe("a wrapped ring of %lld blocks", length));
      uint64_t latch = rig.check_fired(ring, window, post);
      uint32_t slot = bench.read(TRACE_LATCH_SLOT).data;
      check.expect(latch == 0 || slot == (latch - start) / 16 % length, "the latched slot is the block of the latch");
      if (post == length - 1)
        check.expect(ring.blocks.front().slot == slot, "the ring starts with the event's block");
    }
  }
});

// With no post-trigger block the event's block is the last, also when the
// latch falls on its last word
TriggerCase post_count_last_word_test("trigger-post-count-last-word", [](Bench& bench, Rig& rig, Checker& check) {
  for (unsigned word : {15u, 0u, 14u}) {
    check.expect(rig.arm({16, false, 0, 0, 0}), "trigger armed");
    uint64_t start = rig.ring_start();
    uint64_t latch = start + 16 * 30 + word;
    Window window = rig.plant(16, 0, latch - 2);
    bench.board->core_cycles(latch + 4 - bench.board->core_cycle);
    Ring ring = rig.read_ring(8);
    uint64_t found = rig.check_fired(ring, window, 0);
    check.expect(found == 0 || (found - start) % 16 == word, describe("the latch falls on word %lld", word));
    check.expect(!ring.blocks.empty() && ring.blocks.back().slot == bench.read(TRACE_LATCH_SLOT).data,
                 "the event's block is the last");
  }
});

// EVERY EVENT AT ITS LATENCY
// Each source is planted once, on every path where it has one, and found at
// the latch cycle that its latency gives. The qualifier must refuse a pulse
// of another set or path. Then two bank events that host loads bring about
// fire from the running subsystem.
TriggerCase event_latency_test("trigger-event-latency", [](Bench& bench, Rig& rig, Checker& check) {
  Board& board = *bench.board;

  int found = 0;
  int planted = 0;
  for (unsigned event = 0; event < 18; event++) {
    bool per_path = event == 14 || event == 15 || event == 17;
    for (unsigned path = 0; path < (per_path ? 4u : 1u); path++) {
      planted++;
      found += rig.fire_and_check({event, false, 0, 0, 0}, path, 200) != 0;
    }
  }
  check.note(describe("%lld of %lld planted sources found at their latency", found, planted));

  // The qualifier set must equal the set bus in the pulse's cycle. The
  // tracker is idle, so the bus holds one value.
  uint32_t set_bus = board.outputs.trigger_set;
  check.expect(rig.arm({10, true, (set_bus >> 5) ^ 1, set_bus & 31, 0}), "trigger armed for another path's set");
  rig.fire(10, 0);
  rig.expect_unfired(TRIGGER_ARMED, "after a pulse of a set that the qualifier does not select");
  bench.write(TRACE_CONTROL, PROBE_GROUP << 4 | 2);
  rig.read_ring(8);
  Arming qualified{10, true, set_bus >> 5, set_bus & 31, 0};
  check.expect(rig.arm(qualified), "trigger armed for the bus's set");
  rig.ring_start();
  Window window = rig.fire(10, 0);
  rig.check_fired(rig.read_ring(8), window, 0);

  // A load of a set that completes during an expansion is deferred, and a
  // second load before the commit withdraws the first
  board.inputs.plant_enable = ALL_SOURCES & ~(0x3Fu << 8);
  for (unsigned event : {13u, 9u}) {
    check.expect(rig.arm({event, false, 0, 0, 1}), describe("trigger armed for event %lld", event));
    size_t seen = rig.pulses().size();
    bench.load_set(2, 17, bench.random_set());
    for (int load = 0; load < 4; load++)
      bench.write(LOAD, load_command(2, 17));
    board.run_for(20 * MICROSECOND);
    uint64_t pulse = 0;
    for (size_t index = seen; index < rig.pulses().size() && !pulse; index++)
      if (rig.pulses()[index].second >> event & 1)
        pulse = rig.pulses()[index].first;
    check.expect(pulse != 0, describe("host loads bring about event %lld", event));
    if (pulse == 0) {
      bench.write(TRACE_CONTROL, PROBE_GROUP << 4 | 2);
      rig.read_ring(8);
      continue;
    }
    rig.check_fired(rig.read_ring(8), {pulse + 1, pulse + 1}, 1);
  }

  // A write-back of path 1's set 9 from the running tracker, which the
  // qualifier selects. Its term pulses as the solve ends, after the first
  // word is on the port.
  board.inputs.plant_enable = ALL_SOURCES & ~0x3FFFu;
  bench.stop();
  board.run_for(20 * MICROSECOND);
  bench.set_temperature(40);
  start_tracking(bench, check, {{60, 400, 70, 0xF, true, 1, true}, {48, 300, 70, 0xF, true, 1, true}}, 40);
  bench.write(CAPTURE_DELAY, uint32_t(calibrated_delay(bench, 40)));
  check.expect(rig.arm({0, true, 1, 9, 0}), "trigger armed for a write-back of path 1 set 9");
  size_t seen = rig.pulses().size();
  uint64_t sent = 0;
  board.run_until([&]() {
    for (; seen < rig.pulses().size() && !sent; seen++)
      if (rig.pulses()[seen].second & 1)
        sent = rig.pulses()[seen].first;
    return sent != 0;
  }, 3000 * MICROSECOND);
  check.expect(bench.tracker->writebacks_seen > 0, "the tracker sends a write-back");
  check.expect(sent != 0, "the write-back reaches the trigger as event 0");
  rig.check_fired(rig.read_ring(8), {sent + 1, sent + 1}, 0);

  // The next write-back completes during an expansion and is deferred, one
  // solved from the same tables as a committed one arrives with an old
  // generation, and a load of the observed set while the tracker holds its
  // block discards it
  for (unsigned event : {12u, 11u, 6u}) {
    check.expect(rig.arm({event, false, 0, 0, 0}), describe("trigger armed for event %lld", event));
    size_t next = rig.pulses().size();
    uint64_t pulse = 0;
    auto seen = [&]() {
      for (; next < rig.pulses().size() && !pulse; next++)
        if (rig.pulses()[next].second >> event & 1)
          pulse = rig.pulses()[next].first;
      return pulse != 0;
    };
    for (int attempt = 0; attempt < (event == 6 ? 20 : 3) && !seen(); attempt++) {
      if (event == 6)
        bench.load_set(1, 9, bench.random_set());
      board.run_until(seen, event == 6 ? 100 * MICROSECOND : 3000 * MICROSECOND);
    }
    check.expect(pulse != 0, describe("the tracker brings about event %lld", event));
    if (pulse)
      rig.check_fired(rig.read_ring(8), {pulse + 1, pulse + 1}, 0);
  }
});

// Event numbers 18 to 31 select nothing, whatever pulses, and the ring runs
// until a stop
TriggerCase no_event_test("trigger-no-event", [](Bench& bench, Rig& rig, Checker& check) {
  for (unsigned number : {18u, 25u, 31u}) {
    check.expect(rig.arm({number, false, 0, 0, 0}), describe("trigger armed with event number %lld", number));
    for (unsigned event = 0; event < 18; event++)
      rig.fire(event, event % 4, 20);
    bench.board->core_cycles(16 * 10);
    rig.expect_unfired(TRIGGER_ARMED, describe("with event number %lld", number));
    bench.write(TRACE_CONTROL, PROBE_GROUP << 4 | 2);
    Ring ring = rig.read_ring(8);
    check.expect(ring.wrapped && ring.placed, "the ring wrapped and its record is the probe input");
    rig.expect_unfired(0, "after the stop");
  }
});

// A RING OF 8 BLOCKS WRAPPED SEVERAL TIMES
// The event ends it at each of the eight slots, so the masked pad falls at
// each place against the oldest block
TriggerCase ring_wrap_test("trigger-ring-wrap", [](Bench& bench, Rig& rig, Checker& check) {
  for (uint32_t slot = 0; slot < 8; slot++) {
    check.expect(rig.arm({7, false, 0, 0, 0, 3}), "trigger armed");
    uint64_t start = rig.ring_start();
    if (start == 0)
      break;
    uint64_t latch = start + 16 * (8 * (3 + slot % 3) + slot) + 2 * slot;
    Window window = rig.plant(7, 0, latch - 2);
    bench.board->core_cycles(window.latest + 4 - bench.board->core_cycle);
    Ring ring = rig.read_ring(8);
    check.expect(ring.wrapped && ring.blocks.size() == 8, "a wrapped ring holds 8 blocks");
    rig.check_fired(ring, window, 0);
    uint32_t latched = bench.read(TRACE_LATCH_SLOT).data;
    check.expect(latched == slot, describe("the ring ends at slot %lld, aimed at %lld", latched, slot));
  }
});

// TRANSMIT COLLISIONS
// The window's collision count saturates at 255, and one more collision
// still fires the trigger through its toggle
TriggerCase transmit_saturated_test("trigger-transmit-saturated", [](Bench& bench, Rig& rig, Checker& check) {
  Board& board = *bench.board;
  uint64_t fabric = board.fabric_cycle + 40;
  for (int collision = 0; collision < 270; collision++)
    rig.plant_transmit(1u << (collision % 4), fabric + 4 * uint64_t(collision));
  board.fabric_cycles(4 * 270 + 100);
  board.run_for(2 * MICROSECOND);
  uint32_t count = bench.read(TRANSMIT_TIMING).data >> 16 & 0xFF;
  uint32_t saturated = bench.options.inject == "saturated-count" ? 254 : 255;
  check.expect(count == saturated, describe("transmit collision count reads %lld after 270 collisions", count));
  rig.fire_and_check({17, false, 0, 0, 0}, 3, 400);
  count = bench.read(TRANSMIT_TIMING).data >> 16 & 0xFF;
  check.expect(count == 255, describe("transmit collision count reads %lld after one more", count));
});

// Collisions one and two fabric cycles apart: the first fires, each toggle
// level lasts at least three fabric cycles and none is lost
TriggerCase transmit_collision_burst_test("trigger-transmit-collision-burst", [](Bench& bench, Rig& rig, Checker& check) {
  Board& board = *bench.board;
  for (unsigned apart : {1u, 2u}) {
    uint32_t before = bench.read(TRANSMIT_TIMING).data >> 16 & 0xFF;
    check.expect(rig.arm({17, false, 0, 0, 1}), "trigger armed");
    rig.ring_start();
    size_t toggles = rig.toggles().size();
    uint64_t fabric = board.fabric_cycle + 200;
    rig.plant_transmit(0x1, fabric);
    rig.plant_transmit(0x1, fabric + apart);
    board.fabric_cycles(300);
    Window window = rig.transmit_window(fabric);
    Ring ring = rig.read_ring(8);
    rig.check_fired(ring, window, 1);

    std::vector<uint64_t> changes;
    for (size_t index = toggles; index < rig.toggles().size(); index++)
      changes.push_back(rig.toggles()[index].first);
    check.expect(changes.size() == 2, describe("%lld toggle changes for two collisions %lld fabric cycles apart",
                                               (long long)changes.size(), apart));
    uint64_t hold = bench.options.inject == "toggle-hold" ? 4 : 3;
    if (changes.size() == 2)
      check.expect(changes[1] - changes[0] >= hold, describe("toggle level held %lld fabric cycles", changes[1] - changes[0]));
    uint32_t after = bench.read(TRANSMIT_TIMING).data >> 16 & 0xFF;
    check.expect(after == before + 2, describe("transmit collision count rose by %lld", after - before));
  }
});

// A CLEAR and a fabric reset while armed on transmit collisions do not fire,
// the window answers through the reset, and a collision after it fires
TriggerCase fabric_reset_armed_test("trigger-fabric-reset-armed", [](Bench& bench, Rig& rig, Checker& check) {
  Board& board = *bench.board;
  rig.plant_transmit(0x4, board.fabric_cycle + 20);
  board.fabric_cycles(100);
  check.expect((board.outputs.collision_toggle & 0x4) != 0, "path 2's toggle stands high before the arm");

  check.expect(rig.arm({17, false, 0, 0, 1}), "trigger armed");
  bench.write(TRANSMIT_CLEAR, 1);
  board.run_for(5 * MICROSECOND);
  rig.expect_unfired(TRIGGER_ARMED, "after a CLEAR");
  // The fabric and the observation domain held alone in turn, with an
  // access as soon as each is released
  uint64_t cut = board.fabric_cycle;
  auto hold = [&](uint32_t bit, const char* domain, const std::function<bool()>& released) {
    bench.write(GLOBAL_CONTROL, bit);
    board.run_for(5 * MICROSECOND);
    HostPort::Access held = bench.read(TRACE_TRIGGER_STATUS);
    check.expect(held.ok() && held.data == TRIGGER_ARMED,
                 std::string("the trace window answers armed while the ") + domain + " is held");
    bench.write(GLOBAL_CONTROL, 0);
    board.run_until(released, 10 * MICROSECOND);
    rig.expect_unfired(TRIGGER_ARMED, std::string("at the first access after a reset of the ") + domain);
    board.run_for(3 * MICROSECOND);
    rig.expect_unfired(TRIGGER_ARMED, std::string("after a reset of the ") + domain);
  };
  hold(HOLD_FABRIC, "fabric", [&]() { return board.outputs.fabric_reset_n; });
  hold(HOLD_OBSERVATION, "observation domain", [&]() { return board.outputs.observation_reset_n; });

  Window window = rig.fire(17, 1, 20);
  Ring ring = rig.read_ring(8);
  rig.check_fired(ring, window, 1);
  excuse_bursts(bench, check, cut, "fabric reset");
});

// DOMAIN RESETS WHILE ARMED
// Reads of the trigger status stream across the reset, so one lands in the
// first cycles after it ends. The first one answered done must show the
// outcome, and so must every later one until the next arm.
void status_across_reset(Bench& bench, Checker& check, uint32_t expected, const std::string& reset,
                         const std::function<void()>& apply) {
  bench.expect_refusals = true;
  apply();
  int refused = 0;
  int served = 0;
  for (int access = 0; access < 400 && served < 4; access++) {
    HostPort::Access answer = bench.read(TRACE_TRIGGER_STATUS, 400 * MICROSECOND);
    if (!answer.done) {
      check.fail("a status read after the " + reset + " was never answered");
      break;
    }
    if (answer.status != framing::DONE) {
      refused++;
      continue;
    }
    served++;
    uint32_t wanted = bench.options.inject == "reset-status" ? expected ^ TRIGGER_DISARMED : expected;
    check.expect(answer.data == wanted, describe("0x060a reads %lld after the ", answer.data) + reset +
                                            describe(", expected %lld", wanted));
  }
  bench.expect_refusals = false;
  check.note(describe("%lld status reads refused before the first answer", refused) + " after the " + reset);
}

TriggerCase core_reset_armed_test("trigger-core-reset-armed", [](Bench& bench, Rig& rig, Checker& check) {
  Board& board = *bench.board;

  // Host loads leave clears of many sets queued, so their histories are
  // flagged at the reset and recovered one by one after it
  board.inputs.plant_enable = ALL_SOURCES & ~(1u << 7);
  bench.stage(bench.random_set());
  for (int set = 0; set < 24; set++)
    bench.load_set(set / 12, set % 12, bench.staged);
  check.expect(rig.arm({11, false, 0, 0, 2}), "trigger armed");
  uint64_t cut = board.fabric_cycle;
  size_t seen = rig.pulses().size();
  status_across_reset(bench, check, TRIGGER_DISARMED, "core reset", [&]() {
    bench.host->issue(framing::command(framing::CORE_RESET), board.now());
  });
  check.expect(bench.read(TRACE_BLOCK_LIMIT).data == 986895, "the block limit returns to its reset value");
  for (uint16_t address : {TRACE_TRIGGER, TRACE_POST_BLOCKS, TRACE_LATCH_SLOT, TRACE_LATCH_CYCLE})
    check.expect(bench.read(address).data == 0, describe("0x%04llx reads its reset value after a core reset", address));

  // An arm is taken once the memory side has drained, and a later recovery
  // clear fires it. 0x09 is left at its reset value, so the capture ends
  // with the event's block.
  bool armed = false;
  for (int attempt = 0; attempt < 20 && !armed; attempt++)
    armed = rig.arm({7, false, 0, 0, 0, 8, true});
  check.expect(armed, "a trigger arm is taken after the core reset");
  size_t armed_at = rig.pulses().size();
  uint64_t recovered = 0;
  board.run_until([&]() {
    for (; armed_at < rig.pulses().size() && !recovered; armed_at++)
      if (rig.pulses()[armed_at].second >> 7 & 1)
        recovered = rig.pulses()[armed_at].first;
    return recovered != 0;
  }, 400 * MICROSECOND);
  int before = 0;
  for (size_t index = seen; index < rig.pulses().size(); index++)
    before += rig.pulses()[index].second >> 7 & 1;
  check.note(describe("%lld history recoveries after the core reset", before));
  check.expect(recovered != 0, "a history recovery after the arm");
  if (recovered)
    rig.check_fired(rig.read_ring(8), {recovered + 1, recovered + 1}, 0);

  // The reset value of 0x09 also ends a capture whose latch is the last word
  // of its block
  check.expect(rig.arm({16, false, 0, 0, 0, 8, true}), "trigger armed");
  uint64_t start = rig.ring_start();
  if (start) {
    uint64_t latch = start + 16 * 20 + 15;
    Window window = rig.plant(16, 0, latch - 2);
    board.core_cycles(latch + 4 - board.core_cycle);
    rig.check_fired(rig.read_ring(8), window, 0);
  }
  excuse_bursts(bench, check, cut, "core reset");
});

TriggerCase memory_reset_armed_test("trigger-memory-reset-armed", [](Bench& bench, Rig& rig, Checker& check) {
  Board& board = *bench.board;
  uint32_t lost = bench.read(TRACE_LOST).data;
  check.expect(rig.arm({12, false, 0, 0, 0}), "trigger armed");
  board.run_for(10 * MICROSECOND);
  bench.expect_refusals = true;
  bench.write(GLOBAL_CONTROL, HOLD_MEMORY);
  board.run_for(3 * MICROSECOND);
  HostPort::Access held = bench.read(TRACE_TRIGGER_STATUS);
  check.expect(held.done && held.status == framing::IN_RESET,
               std::string("the trace window answers in reset while the memory is held, got ") + status_name(held.status));
  rig.fire(12, 0);
  status_across_reset(bench, check, TRIGGER_DISARMED, "memory reset",
                      [&]() { bench.write(GLOBAL_CONTROL, 0); });

  // through the power-up wait an arm is ignored and an event does nothing
  uint32_t status = bench.read(TRACE_STATUS).data;
  check.expect((status & 0x30) == 0, describe("status 0x%llx in the power-up wait", status));
  check.expect((status & 4) != 0, "the memory reset ended the capture as an overflow");
  check.expect(bench.read(TRACE_LOST).data == lost + 1, "0x0603 counts the capture that the memory reset ended");
  check.expect((bench.read(TRACE_WORDS).data & 0xFFFFFF) == 0, "the ring position is cleared");
  check.expect(!rig.arm({12, false, 0, 0, 0}), "a trigger arm in the power-up wait is ignored");
  rig.fire(12, 0);
  rig.expect_unfired(TRIGGER_DISARMED, "after an event in the power-up wait");
  check.expect(rig.wait_idle(), "memory initialized after the power-up wait");
  rig.fire_and_check({12, false, 0, 0, 0}, 0, 500);
});

// The host domain alone, which only a testbench can reset
TriggerCase host_reset_armed_test("trigger-host-reset-armed", [](Bench& bench, Rig& rig, Checker& check) {
  Board& board = *bench.board;
  check.expect(rig.arm({13, false, 0, 0, 1}), "trigger armed");
  board.inputs.hold_host_reset = true;
  board.run_for(2 * MICROSECOND);
  bench.host->drop_outstanding();
  board.inputs.hold_host_reset = false;
  board.run_until([&]() { return board.outputs.host_reset_n; }, 5 * MICROSECOND);
  HostPort::Access first = bench.read(TRACE_TRIGGER_STATUS);
  check.expect(first.ok() && first.data == TRIGGER_ARMED,
               describe("the first access after a host reset reads 0x060a as %lld", first.data));
  Window window = rig.fire(13, 0, 300);
  Ring ring = rig.read_ring(8);
  rig.check_fired(ring, window, 1);
  check.expect((bench.read(TRACE_STATUS).data & 4) == 0, "a host reset alone does not end the capture");
});

// The host reset command resets every domain but the host. An event in the
// power-up wait that follows does nothing, and an arm waits for idle.
TriggerCase reset_command_armed_test("trigger-reset-command-armed", [](Bench& bench, Rig& rig, Checker& check) {
  Board& board = *bench.board;
  check.expect(rig.arm({14, false, 0, 0, 0}), "trigger armed");
  board.run_for(10 * MICROSECOND);
  status_across_reset(bench, check, TRIGGER_DISARMED, "host reset command", [&]() {
    bench.host->issue(framing::command(framing::HOST_RESET), board.now());
  });
  rig.fire(14, 3);
  uint32_t status = bench.read(TRACE_STATUS).data;
  check.expect((status & 0x30) == 0, describe("status 0x%llx in the power-up wait", status));
  check.expect(!rig.arm({14, false, 0, 0, 0}), "a trigger arm in the power-up wait is ignored");
  rig.expect_unfired(TRIGGER_DISARMED, "after an event in the power-up wait");
  check.expect(rig.wait_idle(), "memory initialized after the power-up wait");

  // the configuration is gone, so the subsystem is brought up again
  rig.start_traffic();
  rig.fire_and_check({14, false, 0, 0, 0}, 3, 500);
  bench.scoreboard.blackouts.push_back({0, board.fabric_cycle});
});

}  // namespace
}  // namespace tb
