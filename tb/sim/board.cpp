#include "sim/board.hpp"

#include <cstdio>

namespace tb {

namespace {

// The entry for a cycle, dropping any left from before it
template <class Value>
Value take(std::map<uint64_t, Value>& plants, uint64_t cycle) {
  Value value{};
  while (!plants.empty() && plants.begin()->first <= cycle) {
    if (plants.begin()->first == cycle)
      value = plants.begin()->second;
    plants.erase(plants.begin());
  }
  return value;
}

dpd::ReceiverConfig receiver_config(uint64_t seed) {
  dpd::ReceiverConfig config;
  config.seed = uint32_t(seed * 2654435761u);
  return config;
}

}  // namespace

Board::Board(const Options& options, Settings settings, std::vector<std::unique_ptr<Dut>> duts)
    : random(options.seed),
      reference(REFERENCE_PERIOD, 0.0, Time(random() % uint64_t(REFERENCE_PERIOD)) + 1),
      sdram_oscillator(SDRAM_PERIOD, settings.sdram_ppm, Time(random() % uint64_t(SDRAM_PERIOD)) + 1),
      host_oscillator(HOST_PERIOD, settings.host_ppm, Time(random() % uint64_t(HOST_PERIOD)) + 1),
      observation_oscillator(REFERENCE_PERIOD, settings.observation_ppm,
                             Time(random() % uint64_t(REFERENCE_PERIOD)) + 1),
      converter(reference, random, ConverterPll::Settings{}),
      core(converter, random, CorePll::Settings{}),
      loop(dpd::AmplifierConfig(), receiver_config(options.seed)),
      fifo(random, settings.host_stalls),
      options_(options),
      settings_(settings),
      duts_(std::move(duts)) {
  observation_oscillator.set_wander(settings.observation_wander_ppm, 80 * MICROSECOND);
  std::uniform_real_distribution<double> skew(0.0, settings.lane_skew_picoseconds);
  for (int stream = 0; stream < ObservationTransmitter::STREAMS; stream++)
    loop.link().set_skew(stream, skew(random));
  clocks.add(&reference);
  clocks.add(&sdram_oscillator);
  clocks.add(&host_oscillator);
  clocks.add(&observation_oscillator);
  clocks.add(&converter);
  clocks.add(&core);
  if (settings.forced_core_offset >= 0)
    core.force_relock(0, settings.forced_core_offset, 3 * MICROSECOND);
}

Board::~Board() = default;

void Board::step() {
  Time now = clocks.step();
  bool fabric_rise = clocks.moved(&converter) && converter.level();
  bool core_rise = clocks.moved(&core) && core.level();
  bool host_rise = clocks.moved(&host_oscillator) && host_oscillator.level();
  bool host_fall = clocks.moved(&host_oscillator) && !host_oscillator.level();
  bool observation_rise = clocks.moved(&observation_oscillator) && observation_oscillator.level();
  bool observation_fall = clocks.moved(&observation_oscillator) && !observation_oscillator.level();
  bool sdram_fall = clocks.moved(&sdram_oscillator) && !sdram_oscillator.level();
  bool core_fall = clocks.moved(&core) && !core.level();
  bool fabric_fall = clocks.moved(&converter) && !converter.level();

  // The board reset falls at 10 ns, so every asynchronous reset sees a real
  // edge, and outputs are only watched from then on.
  bool watching = now > 20 * NANOSECOND;
  if (!watching) {
    fabric_rise = core_rise = host_rise = observation_rise = sdram_fall = core_fall = fabric_fall = false;
  }

  // SAMPLE OUTPUTS BEFORE THE EDGE
  if (fabric_rise) {
    fabric_cycle++;
    uint64_t seen = transmit.samples_seen();
    transmit.cycle(fabric_cycle, outputs.tx_data_bits, outputs.tx_clock_bits, outputs.tx_frame_bits,
                   outputs.tx_gearbox_reset);
    if (transmit.samples_seen() != seen) {
      if (transmit.in_burst() && !burst_open_)
        burst_periods[transmit.current_start()] = loop.transmitted();
      burst_open_ = transmit.in_burst();
      loop.transmit(transmit.last_samples(), outputs.amplifier_enable, outputs.observation_path_select);
    }
    else if (!transmit.sample_phase_known() && fabric_cycle % 2 == 0)
      loop.transmit({}, outputs.amplifier_enable, outputs.observation_path_select);
    if (slot_outputs.empty() || slot_outputs.back().amplifier_enable != outputs.amplifier_enable ||
        slot_outputs.back().transmit_receive_switch != outputs.transmit_receive_switch ||
        slot_outputs.back().observation_path_select != outputs.observation_path_select)
      slot_outputs.push_back({fabric_cycle, outputs.amplifier_enable, outputs.transmit_receive_switch,
                              outputs.observation_path_select});
    if (outputs.fabric_unit_tick)
      unit_ticks.push_back(fabric_cycle);
    if (on_fabric_edge)
      on_fabric_edge(outputs);
  }
  if (core_rise) {
    core_cycle++;
    if (outputs.slot_boundary && !last_boundary_)
      boundaries.push_back(fabric_cycle);
    last_boundary_ = outputs.slot_boundary;
    if (on_core_edge)
      on_core_edge(outputs);
  }
  if (host_rise) {
    host_bus_conflict |= outputs.host_data_drive && !outputs.host_oe_n;
    fifo.rising_edge(outputs.host_data_out, outputs.host_data_drive, outputs.host_rd_n, outputs.host_wr_n,
                     outputs.host_oe_n);
    pending_.host_data_in = fifo.data_in();
    pending_.host_rxf_n = fifo.rxf_n();
    pending_.host_txe_n = fifo.txe_n();
  }
  if (observation_rise) {
    observation_cycle++;
    if (outputs.obs_delay_load)
      loop.link().delay_load();
    for (int stream = 0; stream < ObservationTransmitter::STREAMS; stream++)
      if (outputs.obs_delay_move >> stream & 1)
        loop.link().delay_move(stream, !outputs.obs_delay_direction);
    ObservationTransmitter::Word word = loop.cycle();
    pending_.obs_data_bits = word.data_bits;
    pending_.obs_frame_bits = word.frame_bits;
  }

  // The memory clock reaches the part inverted, so the part samples the pins
  // at the falling edge, half a cycle after the pin registers changed them.
  // The beat it returns for that edge is taken by the input registers at the
  // next rising edge, where the board's pin timing puts the capture.
  if (sdram_fall) {
    if (!outputs.sdram_reset_n)
      sdram.controller_reset();
    sdram.rising_edge(outputs.sdram_cke, outputs.sdram_command, outputs.sdram_bank, outputs.sdram_address,
                      outputs.sdram_mask, outputs.sdram_dq_out, outputs.sdram_dq_drive);
    inputs.sdram_dq_in = sdram.driving() ? sdram.dq_in() : 0;
  }

  // DRIVE INPUTS
  // Data inputs change at the falling edge of their clock, half a cycle
  // after the edge that produced them, so no flop sees them early.
  if (host_fall) {
    inputs.host_data_in = pending_.host_data_in;
    inputs.host_rxf_n = pending_.host_rxf_n;
    inputs.host_txe_n = pending_.host_txe_n;
  }
  if (observation_fall) {
    inputs.obs_data_bits = pending_.obs_data_bits;
    inputs.obs_frame_bits = pending_.obs_frame_bits;
  }
  if (core_fall && (!core_plants.empty() || inputs.plant_enable)) {
    CorePlant plant = take(core_plants, core_cycle + 1);
    inputs.plant_tracker = plant.tracker;
    inputs.plant_bank = plant.bank;
    inputs.plant_late_expansion = plant.late_expansion;
    inputs.plant_table_collision = plant.table_collision;
    inputs.plant_bank_collision = plant.bank_collision;
  }
  if (fabric_fall && (!fabric_plants.empty() || inputs.plant_enable))
    inputs.plant_buffer_collision = take(fabric_plants, fabric_cycle + 1);

  if (!sdram_powered_ && now > 2 * MICROSECOND) {
    sdram_locked = true;
    sdram_powered_ = true;
  }
  if (now < 10 * NANOSECOND)
    external_reset_n = true;
  else if (now < settings_.reset_release)
    external_reset_n = false;
  else if (!reset_released_) {
    external_reset_n = true;
    reset_released_ = true;
  }

  inputs.core_clock = core.level();
  inputs.fabric_clock = converter.level();
  inputs.observation_clock = observation_oscillator.level();
  inputs.sdram_clock = sdram_oscillator.level();
  inputs.host_clock = host_oscillator.level();
  inputs.reference_clock = reference.level();
  inputs.external_reset_n = external_reset_n;
  inputs.converter_pll_locked = converter.locked();
  inputs.core_pll_locked = core.locked();
  inputs.sdram_pll_locked = sdram_locked;
  inputs.observation_clock_ok = observation_ok;
  if (sensor_follows_amplifier && fabric_rise && fabric_cycle % 4096 == 0)
    sensor.set_code(int16_t(int(loop.amplifier(0).temperature() * 256.0) & ~0x7F));
  sensor.update(outputs.sensor_scl_low, outputs.sensor_sda_low, now);
  if (!external_reset_n)
    sensor_timing.excuse(now);
  sensor_timing.observe(sensor.scl(), sensor.sda(), now);
  inputs.sensor_scl = sensor.scl();
  inputs.sensor_sda = sensor.sda();

  for (size_t index = 0; index < duts_.size(); index++) {
    duts_[index]->apply(inputs);
    duts_[index]->eval();
  }
  duts_[0]->read(outputs);

  if (duts_.size() > 1 && watching) {
    Outputs other;
    duts_[1]->read(other);
    if (options_.inject == "lockstep-output" && lockstep_compares == 500000)
      other.amplifier_enable ^= 1;
    lockstep_compares++;
    std::string difference = outputs.difference(other);
    if (!difference.empty() && lockstep_errors.size() < 20) {
      char text[64];
      std::snprintf(text, sizeof text, "at %.3f us: ", double(now) / double(MICROSECOND));
      lockstep_errors.push_back(text + difference);
    }
  }
  if (on_step)
    on_step();
}

void Board::run_for(Time duration) {
  Time end = now() + duration;
  while (now() < end)
    step();
}

bool Board::run_until(const std::function<bool()>& done, Time timeout) {
  Time end = now() + timeout;
  while (now() < end) {
    step();
    if (done())
      return true;
  }
  return false;
}

void Board::fabric_cycles(uint64_t count) {
  uint64_t end = fabric_cycle + count;
  while (fabric_cycle < end)
    step();
}

void Board::core_cycles(uint64_t count) {
  uint64_t end = core_cycle + count;
  while (core_cycle < end)
    step();
}

void Board::report(Checker& check) const {
  for (const std::string& error : transmit.errors)
    check.fail("transmit link: " + error);
  for (const std::string& error : fifo.errors)
    check.fail("host FIFO: " + error);
  for (const std::string& error : sdram.errors)
    check.fail("memory: " + error);
  for (const std::string& error : sensor.errors)
    check.fail("sensor bus: " + error);
  for (const std::string& error : sensor_timing.errors)
    check.fail("sensor bus timing: " + error);
  for (const std::string& error : lockstep_errors)
    check.fail("lockstep: " + error);
  check.expect(!host_bus_conflict, "host data bus never driven while host_oe_n is low");
  if (duts_.size() > 1)
    check.expect(lockstep_compares > 0, "the second build was compared in lockstep");
}

// OUTPUT COMPARISON

std::string Outputs::difference(const Outputs& other) const {
  char text[96];
#define COMPARE(port)                                                                              \
  if (port != other.port) {                                                                        \
    std::snprintf(text, sizeof text, #port " %llx against %llx", (unsigned long long)port,          \
                  (unsigned long long)other.port);                                                 \
    return text;                                                                                   \
  }
  COMPARE(tx_data_bits)
  COMPARE(tx_clock_bits)
  COMPARE(tx_frame_bits)
  COMPARE(tx_gearbox_reset)
  COMPARE(obs_delay_load)
  COMPARE(obs_delay_move)
  COMPARE(obs_delay_direction)
  COMPARE(amplifier_enable)
  COMPARE(transmit_receive_switch)
  COMPARE(observation_path_select)
  COMPARE(sensor_scl_low)
  COMPARE(sensor_sda_low)
  COMPARE(host_data_out)
  COMPARE(host_data_drive)
  COMPARE(host_rd_n)
  COMPARE(host_wr_n)
  COMPARE(host_oe_n)
  COMPARE(sdram_cke)
  COMPARE(sdram_command)
  COMPARE(sdram_bank)
  COMPARE(sdram_address)
  COMPARE(sdram_mask)
  COMPARE(sdram_dq_out)
  COMPARE(sdram_dq_drive)
#undef COMPARE
  return "";
}

}  // namespace tb
