#include "cases/bench.hpp"

#include <cstdio>

#include "sim/registers.hpp"

namespace tb {

std::string describe(const char* pattern, long long a, long long b, long long c) {
  char text[200];
  std::snprintf(text, sizeof text, pattern, a, b, c);
  return text;
}

Bench::Bench(const Options& options_in, const std::string& test, Board::Settings settings)
    : options(options_in), scoreboard(waveforms), preconditions(options_in.inject) {
  board = std::make_unique<Board>(options, settings, make_duts(options, test));
  host = std::make_unique<HostPort>(board->fifo);
  scoreboard.verbose = options.verbose;
  bank.verbose = options.verbose;
  tracker = std::make_unique<TrackerMonitor>(scoreboard, board->loop, dpd::TrackerConfig(), options.inject);
  tracker->verbose = options.verbose;
  tracker->burst_periods_ = &board->burst_periods;

  Board& b = *board;
  b.on_fabric_edge = [this](const Outputs& outputs) {
    scoreboard.fabric_edge(board->fabric_cycle, outputs.fabric_timestamp);
  };
  b.on_core_edge = [this](const Outputs& outputs) {
    if (!outputs.core_configuration_reset_n)
      bank.configuration_reset();
    if (!outputs.core_reset_n) {
      if (!in_core_reset_) {
        scoreboard.restart();
        bank.datapath_reset();
        tracker->datapath_reset();
        preconditions.datapath_reset();
      }
      in_core_reset_ = true;
      return;
    }
    in_core_reset_ = false;
    if (outputs.bank_load)
      bank.host_load(outputs.bank_load_target >> 8 & 3, outputs.bank_load_target & 31, staged);
    scoreboard.core_edge(outputs, board->core_cycle, board->fabric_cycle);
    bank.core_edge(outputs, board->core_cycle);
    preconditions.core_edge(outputs, board->core_cycle);
    if (outputs.expand_request) {
      BlendState state;
      state.temperature = temperature_override;
      for (int path = 0; path < dpd::PATHS; path++) {
        state.bank[size_t(path)] = bank.bank(path);
        for (int set = 0; set < dpd::SETS; set++)
          state.generation[size_t(path)][size_t(set)] = bank.state(path, set).generation;
      }
      blend_states.push_back(state);
    }
    tracker->core_edge(outputs, board->core_cycle);
  };
  b.on_step = [this]() { host->poll(board->now()); };
}

// HOST ACCESS

HostPort::Access Bench::frame(const std::vector<uint8_t>& bytes, Time timeout) {
  int tag = host->issue(bytes, board->now());
  if (!board->run_until([&]() { return host->done(tag); }, timeout)) {
    char text[96];
    std::snprintf(text, sizeof text, "frame 0x%02x not answered within %lld us", bytes.empty() ? 0 : bytes[0],
                  (long long)(timeout / MICROSECOND));
    access_errors.push_back(text);
    return HostPort::Access{};
  }
  return host->result(tag);
}

HostPort::Access Bench::write(uint16_t address, uint32_t data, Time timeout) {
  HostPort::Access access = frame(framing::write(address, data), timeout);
  if (access.done && !access.ok() && !expect_refusals) {
    char text[96];
    std::snprintf(text, sizeof text, "write of 0x%04x answered %s", address, status_name(access.status));
    access_errors.push_back(text);
  }
  return access;
}

HostPort::Access Bench::read(uint16_t address, Time timeout) {
  HostPort::Access access = frame(framing::read(address), timeout);
  if (access.done && !access.ok() && !expect_refusals) {
    char text[96];
    std::snprintf(text, sizeof text, "read of 0x%04x answered %s", address, status_name(access.status));
    access_errors.push_back(text);
  }
  return access;
}

uint64_t Bench::write_latency(uint16_t address, uint32_t data, const std::function<bool(const Outputs&)>& event) {
  uint64_t issued = board->core_cycle;
  uint64_t seen = 0;
  auto previous = board->on_core_edge;
  board->on_core_edge = [&](const Outputs& outputs) {
    previous(outputs);
    if (seen == 0 && event(outputs))
      seen = board->core_cycle;
  };
  write(address, data);
  board->run_until([&]() { return seen != 0; }, 10 * MICROSECOND);
  board->on_core_edge = previous;
  return seen > issued ? seen - issued : 0;
}

// BRING-UP

bool Bench::wait_ready(Time timeout) {
  Board& b = *board;
  bool locked = b.run_until([&]() { return b.converter.locked() && b.core.locked(); }, timeout);
  if (!locked)
    return false;
  // Poll the identification register until the core side answers
  Time end = b.now() + timeout;
  bool refusals = expect_refusals;
  expect_refusals = true;
  bool ready = false;
  while (b.now() < end && !ready) {
    HostPort::Access access = read(registers::IDENTIFICATION, 20 * MICROSECOND);
    ready = access.ok() && access.data == registers::IDENTIFICATION_VALUE;
    if (!ready)
      b.run_for(2 * MICROSECOND);
  }
  expect_refusals = refusals;
  return ready;
}

dpd::CoefficientSet Bench::random_set() {
  dpd::CoefficientSet set = dpd::identity_set();
  std::uniform_int_distribution<int> small(-3000, 3000);
  for (int word = 0; word < dpd::COEFFICIENTS; word++) {
    set[size_t(word)].i += small(board->random) / (1 + word % 4);
    set[size_t(word)].q += small(board->random) / (1 + word % 4);
  }
  return set;
}

void Bench::stage(const dpd::CoefficientSet& words) {
  if (words == staged_known)
    return;
  for (int word = 0; word < dpd::COEFFICIENTS; word++) {
    write(registers::staging_i(word), uint32_t(words[size_t(word)].i) & 0x3FFFF);
    write(registers::staging_q(word), uint32_t(words[size_t(word)].q) & 0x3FFFF);
  }
  staged = words;
  staged_known = words;
}

void Bench::load_set(int path, int set, const dpd::CoefficientSet& words) {
  stage(words);
  HostPort::Access access = write(registers::LOAD, registers::load_command(path, set));
  if (access.ok())
    loads.push_back({board->core_cycle, path, set, words});
  for (int attempt = 0; attempt < 40; attempt++) {
    HostPort::Access status = read(registers::BANK_STATUS);
    if (!status.ok() || !(status.data & registers::LOAD_BUSY))
      break;
  }
}

void Bench::load_all_sets() {
  // A few distinct sets, each staged once and loaded into many places
  std::vector<dpd::CoefficientSet> distinct;
  for (int index = 0; index < 8; index++)
    distinct.push_back(random_set());
  std::vector<std::pair<int, int>> places;
  for (int path = 0; path < dpd::PATHS; path++)
    for (int set = 0; set < dpd::SETS; set++)
      places.push_back({path, set});
  for (size_t index = 0; index < places.size(); index++)
    load_set(places[index].first, places[index].second, distinct[index % distinct.size()]);
}

void Bench::load_waveforms(int length) {
  dpd::StimulusConfig config;
  config.seed = uint32_t(options.seed);
  dpd::Stimulus stimulus(config);
  for (int path = 0; path < dpd::PATHS; path++) {
    waveforms[size_t(path)] = stimulus.symbol(length);
    for (int index = 0; index < length; index++)
      write(registers::waveform(path, index), dpd::pack_sample(waveforms[size_t(path)][size_t(index)]));
  }
}

void Bench::program_schedule(const std::vector<SlotEntry>& entries) {
  schedule = entries;
  for (size_t index = 0; index < entries.size(); index++) {
    const SlotEntry& entry = entries[index];
    write(registers::entry_timing(int(index)), registers::timing_word(entry.units, entry.length));
    write(registers::entry_control(int(index)),
          registers::control_word(entry.power, entry.enable, entry.observe, entry.observe_path, entry.transmit));
  }
  write(registers::SCHEDULE_LENGTH, uint32_t(entries.size()));
}

void Bench::set_deltas(int amplifier, int transmit_receive_switch, int select) {
  write(registers::AMPLIFIER_DELTA, uint32_t(amplifier) & 0x3FF);
  write(registers::SWITCH_DELTA, uint32_t(transmit_receive_switch) & 0x3FF);
  write(registers::SELECT_DELTA, uint32_t(select) & 0x3FF);
  deltas = {amplifier, transmit_receive_switch, select};
}

void Bench::start() {
  scoreboard.restart();
  write(registers::RUN, 1);
}

void Bench::stop() { write(registers::RUN, 0); }

void Bench::set_temperature(int axis) {
  HostPort::Access access = write(registers::TEMPERATURE, registers::TEMPERATURE_OVERRIDE | uint32_t(axis));
  if (access.ok())
    temperature_override = axis;
}

const SlotEntry* Bench::entry_of(const Slot& slot) const {
  if (schedule.empty() || slot.since_start == 0)
    return nullptr;
  return &schedule[size_t(slot.since_start - 1) % schedule.size()];
}

void Bench::check_blends(Checker& check) {
  uint64_t compared = 0;
  for (size_t index = 0; index < blend_states.size() && index < scoreboard.expansions.size(); index++) {
    const Expansion& expansion = scoreboard.expansions[index];
    if (!expansion.complete())
      continue;
    for (int path = 0; path < dpd::PATHS; path++) {
      int axis = blend_states[index].temperature >= 0 ? blend_states[index].temperature : expansion.temperature;
      dpd::Blend blend = dpd::Interpolator::blend(blend_states[index].bank[size_t(path)], expansion.power, axis);
      if (options.inject == "blend-word" && index == 1 && path == 2)
        blend.coefficients[5].q ^= 4;
      compared++;
      if (blend.coefficients != expansion.blend[size_t(path)] ||
          blend.nearest_set != expansion.nearest[size_t(path)]) {
        char text[160];
        std::snprintf(text, sizeof text, "expansion %zu path %d: blend differs from the model of the bank's current copies",
                      index, path);
        check.fail(text);
      }
      int generation = blend_states[index].generation[size_t(path)][size_t(blend.nearest_set)];
      if (expansion.generation[size_t(path)] != generation) {
        char text[160];
        std::snprintf(text, sizeof text, "expansion %zu path %d: blend generation %d, the set's is %d", index, path,
                      expansion.generation[size_t(path)], generation);
        check.fail(text);
      }
    }
  }
  check.expect(compared > 0 || scoreboard.expansions.empty(), "blends compared with the model");
}

void Bench::check_counters(Checker& check) {
  const OrderingCounters& model = bank.counters;
  struct Counter {
    uint16_t address;
    uint32_t expected;
    const char* name;
  };
  std::vector<Counter> counters = {
      {registers::COUNTER_HOST_PREEMPT, model.host_preempt, "counter_host_preempt"},
      {registers::COUNTER_PENDING_WITHDRAWN, model.pending_withdrawn, "counter_pending_withdrawn"},
      {registers::COUNTER_WRITEBACK_DROPPED, model.writeback_dropped, "counter_writeback_dropped"},
      {registers::COUNTER_STALE_GENERATION, model.stale_generation, "counter_stale_generation"},
      {registers::COUNTER_WRITEBACK_DEFERRED, model.writeback_deferred, "counter_writeback_deferred"},
      {registers::COUNTER_LOAD_DEFERRED, model.load_deferred, "counter_load_deferred"},
      {registers::COUNTER_LATE_EXPANSION, model.late_expansion, "counter_late_expansion"},
  };
  if (options.inject == "counter-expectation")
    counters[1].expected++;
  for (const Counter& counter : counters) {
    HostPort::Access access = read(counter.address);
    char text[120];
    std::snprintf(text, sizeof text, "%s reads %u, the ordering model counts %u", counter.name, access.data,
                  counter.expected);
    check.expect(access.ok() && access.data == counter.expected, text);
  }
}

void Bench::finish(Checker& check) {
  if (board->outputs.core_reset_n)
    check_counters(check);
  check_blends(check);
  scoreboard.compare(board->transmit, board->fabric_cycle, check, options.inject);
  tracker->check(check);
  preconditions.check(check);
  board->report(check);
  for (const std::string& error : bank.errors)
    check.fail("bank: " + error);
  for (const std::string& error : host->errors)
    check.fail("host port: " + error);
  for (const std::string& error : access_errors)
    check.fail("host access: " + error);
}

}  // namespace tb
