#pragma once

#include <cstdint>
#include <cstring>
#include <string>

namespace tb {

struct Inputs {
  bool core_clock = false;
  bool fabric_clock = false;
  bool observation_clock = false;
  bool sdram_clock = false;
  bool host_clock = false;
  bool reference_clock = false;
  bool external_reset_n = false;
  bool converter_pll_locked = false;
  bool core_pll_locked = false;
  bool sdram_pll_locked = false;
  bool observation_clock_ok = false;
  uint16_t obs_data_bits = 0;
  uint8_t obs_frame_bits = 0;
  bool sensor_scl = true;
  bool sensor_sda = true;
  uint8_t host_data_in = 0xFF;
  bool host_rxf_n = true;
  bool host_txe_n = true;
  uint32_t sdram_dq_in = 0;

  // Event sources planted inside the subsystem, and the host domain's reset
  // held alone, which only a testbench can do
  uint32_t plant_enable = 0;            // one bit per trigger event number
  uint8_t plant_tracker = 0;            // events 0 to 7, core clock
  uint8_t plant_bank = 0;               // events 8 to 13
  uint8_t plant_late_expansion = 0;     // per path
  uint16_t plant_table_collision = 0;   // per path and tap
  uint8_t plant_bank_collision = 0;     // per bank RAM
  uint8_t plant_buffer_collision = 0;   // per path, fabric clock
  bool hold_host_reset = false;
  uint8_t plant_capture_start = 0;      // bit 1 forces capture_start to bit 0
  bool plant_trace_collision = false;   // trace staging reads on the word being written
};

// Every output port of the subsystem, compared as a whole in lockstep
struct Outputs {
  uint64_t tx_data_bits = 0;
  uint8_t tx_clock_bits = 0;
  uint8_t tx_frame_bits = 0;
  bool tx_gearbox_reset = false;
  bool obs_delay_load = false;
  uint8_t obs_delay_move = 0;
  bool obs_delay_direction = false;
  uint8_t amplifier_enable = 0;
  bool transmit_receive_switch = false;
  uint8_t observation_path_select = 0;
  bool sensor_scl_low = false;
  bool sensor_sda_low = false;
  uint8_t host_data_out = 0;
  bool host_data_drive = false;
  bool host_rd_n = true;
  bool host_wr_n = true;
  bool host_oe_n = true;
  bool sdram_cke = false;
  uint8_t sdram_command = 0xF;
  uint8_t sdram_bank = 0;
  uint16_t sdram_address = 0;
  uint8_t sdram_mask = 0;
  uint32_t sdram_dq_out = 0;
  bool sdram_dq_drive = false;

  // Unit boundary signals from inside the subsystem, core clock
  bool slot_boundary = false;
  uint16_t slot_symbol_length = 0;
  uint8_t slot_path_enable = 0;
  bool slot_observe = false;
  uint8_t slot_observe_path = 0;
  bool expand_request = false;
  uint8_t expand_power = 0;
  uint8_t expand_temperature = 0;
  uint8_t tables_ready = 0;           // one bit per path
  bool blend_valid = false;
  uint8_t blend_path = 0;
  uint8_t blend_index = 0;
  uint64_t blend_coefficient = 0;
  uint8_t blend_nearest_set = 0;
  uint8_t blend_generation = 0;
  bool writeback_valid = false;
  uint8_t writeback_path = 0;
  uint8_t writeback_set = 0;
  uint8_t writeback_index = 0;
  uint64_t writeback_delta = 0;
  uint8_t writeback_generation = 0;
  bool writeback_ready = false;
  bool history_clear = false;
  uint8_t history_clear_path = 0;
  uint8_t history_clear_set = 0;
  uint8_t history_clear_generation = 0;
  bool capture_start = false;
  uint16_t capture_delay = 0;
  uint32_t observed_sample = 0;
  bool observed_valid = false;
  bool observed_first = false;        // first-sample flag of the window crossing
  uint8_t observed_number = 0;        // window number, with observed_first
  bool capture_ready = false;         // start handshake free
  uint8_t capture_number = 0;         // number that a start in this cycle carries
  bool capture_outcome_valid = false; // acknowledgement of a start, one core cycle
  bool capture_opened = false;        // the start opened a window, else it was ignored
  uint8_t capture_outcome_number = 0;
  bool observed_take = false;         // the tracker writes this window sample into its capture
  bool symbol_valid = false;
  bool symbol_first = false;
  uint16_t symbol_index = 0;
  uint8_t actuator_valid = 0;
  uint8_t actuator_first = 0;
  uint32_t actuator_sample[4] = {0, 0, 0, 0};

  // Fabric clock
  uint32_t fabric_timestamp = 0;
  bool fabric_unit_tick = false;

  // Domain resets, active low
  bool core_reset_n = false;
  bool core_block = false;            // write block ahead of a core reset
  bool core_configuration_reset_n = false;
  bool fabric_reset_n = false;
  bool observation_reset_n = false;
  bool sdram_reset_n = false;
  bool host_reset_n = false;

  // Host load command taken by the bank, {path, 3'b0, set}
  bool bank_load = false;
  uint16_t bank_load_target = 0;
  bool bank_burst = false;            // a staged word moves into the spare copy
  uint8_t bank_burst_word = 0;
  uint8_t bank_burst_target = 0;      // path * 32 + set

  // Tracker merge queue and age decision, once per tracker cycle
  bool operation_push = false;
  uint8_t operation_type = 0;         // 0 merge, 1 clear, 2 copy
  uint8_t operation_set = 0;          // path * 32 + set
  bool merge_finished = false;
  uint8_t merge_finished_set = 0;     // of a merge or a solve copy
  bool copy_finished = false;
  bool age_decision = false;          // the solve's first delta decides sent or dropped
  uint8_t age_boundaries = 0;

  // Trace unit's probe group 6 and the trigger's inputs
  uint32_t trace_probe = 0;
  uint16_t trigger_events = 0;
  uint8_t trigger_late_expansion = 0;
  uint8_t trigger_table_collision = 0;
  bool trigger_bank_collision = false;
  uint8_t collision_toggle = 0;       // fabric clock
  uint8_t trigger_set = 0;
  bool tracker_phase = false;

  // First differing port, empty when equal (boundary signals excluded)
  std::string difference(const Outputs& other) const;
};

class Dut {
 public:
  virtual ~Dut() = default;
  virtual void apply(const Inputs& inputs) = 0;
  virtual void eval() = 0;
  virtual void read(Outputs& outputs) const = 0;
  virtual void finish(const std::string&) {}
};

}  // namespace tb
