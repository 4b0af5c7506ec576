#include <sys/stat.h>

#include <memory>
#include <string>

#include "verilated.h"
#ifdef COVERAGE
#include "verilated_cov.h"
#endif

#ifdef MODEL_behavioral
#include "Vtb_behavioral.h"
#endif
#ifdef MODEL_ecp5
#include "Vtb_ecp5.h"
#endif
#ifdef MODEL_coverage
#include "Vtb_coverage.h"
#endif
#ifdef MODEL_netlist
#include "Vtb_netlist.h"
#endif

#include "cases/bench.hpp"

namespace tb {

void write_coverage();

// VERILATED SUBSYSTEM
template <class Model>
class VerilatedDut : public Dut {
 public:
  VerilatedDut(VerilatedContext* context, const char* name) : model_(context, name) {}

  void apply(const Inputs& inputs) override {
#define INPUT(port) model_.port = inputs.port;
    INPUT(core_clock) INPUT(fabric_clock) INPUT(observation_clock) INPUT(sdram_clock) INPUT(host_clock)
    INPUT(reference_clock) INPUT(external_reset_n) INPUT(converter_pll_locked) INPUT(core_pll_locked)
    INPUT(sdram_pll_locked) INPUT(observation_clock_ok) INPUT(obs_data_bits) INPUT(obs_frame_bits)
    INPUT(sensor_scl) INPUT(sensor_sda) INPUT(host_data_in) INPUT(host_rxf_n) INPUT(host_txe_n)
    INPUT(sdram_dq_in) INPUT(plant_enable) INPUT(plant_tracker) INPUT(plant_bank) INPUT(plant_late_expansion)
    INPUT(plant_table_collision) INPUT(plant_bank_collision) INPUT(plant_buffer_collision) INPUT(hold_host_reset)
    INPUT(plant_capture_start)
    INPUT(plant_trace_collision)
#undef INPUT
  }

  void eval() override { model_.eval(); }

  void read(Outputs& outputs) const override {
#define OUTPUT(port) outputs.port = model_.port;
    OUTPUT(tx_data_bits) OUTPUT(tx_clock_bits) OUTPUT(tx_frame_bits) OUTPUT(tx_gearbox_reset)
    OUTPUT(obs_delay_load) OUTPUT(obs_delay_move) OUTPUT(obs_delay_direction) OUTPUT(amplifier_enable)
    OUTPUT(transmit_receive_switch) OUTPUT(observation_path_select) OUTPUT(sensor_scl_low)
    OUTPUT(sensor_sda_low) OUTPUT(host_data_out) OUTPUT(host_data_drive) OUTPUT(host_rd_n) OUTPUT(host_wr_n)
    OUTPUT(host_oe_n) OUTPUT(sdram_cke) OUTPUT(sdram_command) OUTPUT(sdram_bank) OUTPUT(sdram_address)
    OUTPUT(sdram_mask) OUTPUT(sdram_dq_out) OUTPUT(sdram_dq_drive)
#undef OUTPUT
#define PROBE(signal) outputs.signal = model_.probe_##signal;
    PROBE(slot_boundary) PROBE(slot_symbol_length) PROBE(slot_path_enable) PROBE(slot_observe)
    PROBE(slot_observe_path) PROBE(expand_request) PROBE(expand_power) PROBE(expand_temperature)
    PROBE(tables_ready) PROBE(blend_valid) PROBE(blend_path) PROBE(blend_index) PROBE(blend_coefficient)
    PROBE(blend_nearest_set) PROBE(blend_generation) PROBE(writeback_valid) PROBE(writeback_path)
    PROBE(writeback_set) PROBE(writeback_index) PROBE(writeback_delta) PROBE(writeback_generation)
    PROBE(writeback_ready) PROBE(history_clear) PROBE(history_clear_path) PROBE(history_clear_set)
    PROBE(history_clear_generation) PROBE(capture_start) PROBE(capture_delay) PROBE(observed_sample)
    PROBE(observed_valid) PROBE(observed_first) PROBE(observed_number) PROBE(capture_ready) PROBE(capture_number)
    PROBE(capture_outcome_valid) PROBE(capture_opened) PROBE(capture_outcome_number) PROBE(observed_take) PROBE(symbol_valid) PROBE(symbol_first) PROBE(symbol_index) PROBE(actuator_valid)
    PROBE(actuator_first) PROBE(fabric_timestamp) PROBE(fabric_unit_tick) PROBE(core_reset_n) PROBE(core_block)
    PROBE(core_configuration_reset_n) PROBE(fabric_reset_n) PROBE(observation_reset_n) PROBE(sdram_reset_n)
    PROBE(host_reset_n) PROBE(bank_load) PROBE(bank_load_target) PROBE(bank_burst)
    PROBE(bank_burst_word) PROBE(bank_burst_target) PROBE(operation_push) PROBE(operation_type)
    PROBE(operation_set) PROBE(merge_finished) PROBE(merge_finished_set) PROBE(copy_finished) PROBE(age_decision)
    PROBE(age_boundaries)
    PROBE(trace_probe) PROBE(trigger_events) PROBE(trigger_late_expansion) PROBE(trigger_table_collision)
    PROBE(trigger_bank_collision) PROBE(collision_toggle) PROBE(trigger_set) PROBE(tracker_phase)
#undef PROBE
    for (int path = 0; path < 4; path++)
      outputs.actuator_sample[path] = model_.probe_actuator_sample[path];
  }

  void finish(const std::string&) override { model_.final(); }

  // Coverage is written while the model still holds its counters
  ~VerilatedDut() override { write_coverage(); }

 private:
  mutable Model model_;
};

namespace {

std::unique_ptr<VerilatedContext> context;
std::string coverage_file;

}  // namespace

std::string coverage_directory;
int coverage_writes = 0;

void write_coverage() {
#ifdef COVERAGE
  if (context && !coverage_file.empty() && !coverage_directory.empty()) {
    mkdir(coverage_directory.c_str(), 0755);
    std::string path = coverage_directory + "/" + coverage_file + "-" + std::to_string(coverage_writes++) + ".dat";
    context->coveragep()->write(path.c_str());
  }
#endif
}

std::vector<std::unique_ptr<Dut>> make_duts(const Options& options, const std::string& test) {
  if (!context) {
    context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->randSeed(int(options.seed & 0x7FFFFFFF));
  }
  std::vector<std::unique_ptr<Dut>> duts;
#if defined(MODEL_behavioral)
  duts.push_back(std::make_unique<VerilatedDut<Vtb_behavioral>>(context.get(), "behavioral"));
#endif
#if defined(MODEL_ecp5)
  duts.push_back(std::make_unique<VerilatedDut<Vtb_ecp5>>(context.get(), "ecp5"));
#endif
#if defined(MODEL_netlist)
  duts.push_back(std::make_unique<VerilatedDut<Vtb_netlist>>(context.get(), "netlist"));
#endif
#if defined(MODEL_coverage)
  duts.push_back(std::make_unique<VerilatedDut<Vtb_coverage>>(context.get(), "coverage"));
  coverage_file = test;
#endif
  (void)test;
  return duts;
}

}  // namespace tb

int main(int argc, char** argv) {
  std::string binary = argv[0];
  tb::coverage_directory = binary.substr(0, binary.rfind('/') + 1) + "data";
  return tb::run_main(argc, argv);
}
