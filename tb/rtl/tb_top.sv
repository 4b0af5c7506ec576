// Subsystem with the board's symbol source on its auxiliary port, for the testbench.
module tb_top (
  input  logic         core_clock,
  input  logic         fabric_clock,
  input  logic         observation_clock,
  input  logic         sdram_clock,
  input  logic         host_clock,
  input  logic         reference_clock,
  input  logic         external_reset_n,
  input  logic         converter_pll_locked,
  input  logic         core_pll_locked,
  input  logic         sdram_pll_locked,
  input  logic         observation_clock_ok,

  output logic [63:0]  tx_data_bits,
  output logic [3:0]   tx_clock_bits,
  output logic [3:0]   tx_frame_bits,
  output logic         tx_gearbox_reset,
  input  logic [15:0]  obs_data_bits,
  input  logic [3:0]   obs_frame_bits,
  output logic         obs_delay_load,
  output logic [4:0]   obs_delay_move,
  output logic         obs_delay_direction,

  output logic [3:0]   amplifier_enable,
  output logic         transmit_receive_switch,
  output logic [1:0]   observation_path_select,
  output logic         sensor_scl_low,
  output logic         sensor_sda_low,
  input  logic         sensor_scl,
  input  logic         sensor_sda,

  input  logic [7:0]   host_data_in,
  output logic [7:0]   host_data_out,
  output logic         host_data_drive,
  input  logic         host_rxf_n,
  input  logic         host_txe_n,
  output logic         host_rd_n,
  output logic         host_wr_n,
  output logic         host_oe_n,

  output logic         sdram_cke,
  output logic [3:0]   sdram_command,
  output logic [1:0]   sdram_bank,
  output logic [12:0]  sdram_address,
  output logic [3:0]   sdram_mask,
  output logic [31:0]  sdram_dq_out,
  output logic         sdram_dq_drive,
  input  logic [31:0]  sdram_dq_in,

  // PLANTED EVENTS AND HOST RESET, TESTBENCH ONLY
  input  logic [17:0]  plant_enable,
  input  logic [7:0]   plant_tracker,
  input  logic [5:0]   plant_bank,
  input  logic [3:0]   plant_late_expansion,
  input  logic [15:0]  plant_table_collision,
  input  logic [3:0]   plant_bank_collision,
  input  logic [3:0]   plant_buffer_collision,   // fabric clock
  input  logic         hold_host_reset,
  input  logic [1:0]   plant_capture_start,      // {force, value}, core clock
  input  logic         plant_trace_collision,    // staging reads back on the written word

  // UNIT BOUNDARY PROBES
  output logic           probe_slot_boundary,
  output logic [11:0]    probe_slot_symbol_length,
  output logic [3:0]     probe_slot_path_enable,
  output logic           probe_slot_observe,
  output logic [1:0]     probe_slot_observe_path,
  output logic           probe_expand_request,
  output logic [7:0]     probe_expand_power,
  output logic [6:0]     probe_expand_temperature,
  output logic [3:0]     probe_tables_ready,
  output logic           probe_blend_valid,
  output logic [1:0]     probe_blend_path,
  output logic [3:0]     probe_blend_index,
  output logic [35:0]    probe_blend_coefficient,
  output logic [4:0]     probe_blend_nearest_set,
  output logic [7:0]     probe_blend_generation,
  output logic           probe_writeback_valid,
  output logic [1:0]     probe_writeback_path,
  output logic [4:0]     probe_writeback_set,
  output logic [3:0]     probe_writeback_index,
  output logic [39:0]    probe_writeback_delta,
  output logic [7:0]     probe_writeback_generation,
  output logic           probe_writeback_ready,
  output logic           probe_history_clear,
  output logic [1:0]     probe_history_clear_path,
  output logic [4:0]     probe_history_clear_set,
  output logic [7:0]     probe_history_clear_generation,
  output logic           probe_capture_start,
  output logic [11:0]    probe_capture_delay,
  output logic [31:0]    probe_observed_sample,
  output logic           probe_observed_valid,
  output logic           probe_observed_first,
  output logic [1:0]     probe_observed_number,
  output logic           probe_capture_ready,
  output logic [1:0]     probe_capture_number,
  output logic           probe_capture_outcome_valid,
  output logic           probe_capture_opened,
  output logic [1:0]     probe_capture_outcome_number,
  output logic           probe_observed_take,
  output logic           probe_symbol_valid,
  output logic           probe_symbol_first,
  output logic [10:0]    probe_symbol_index,
  output logic [3:0]     probe_actuator_valid,
  output logic [3:0]     probe_actuator_first,
  output logic [127:0]   probe_actuator_sample,
  output logic [31:0]    probe_fabric_timestamp,
  output logic           probe_fabric_unit_tick,
  output logic           probe_core_reset_n,
  output logic           probe_core_block,
  output logic           probe_core_configuration_reset_n,
  output logic           probe_fabric_reset_n,
  output logic           probe_observation_reset_n,
  output logic           probe_sdram_reset_n,
  output logic           probe_host_reset_n,
  output logic           probe_bank_load,
  output logic [9:0]     probe_bank_load_target,
  output logic           probe_bank_burst,
  output logic [3:0]     probe_bank_burst_word,
  output logic [6:0]     probe_bank_burst_target,

  // TRACKER INTERNALS
  output logic           probe_operation_push,
  output logic [1:0]     probe_operation_type,      // merge, clear, copy
  output logic [6:0]     probe_operation_set,
  output logic           probe_merge_finished,
  output logic [6:0]     probe_merge_finished_set,   // of a merge or a solve copy
  output logic           probe_copy_finished,
  output logic           probe_age_decision,
  output logic [7:0]     probe_age_boundaries,

  // TRACE TRIGGER INPUTS
  output logic [31:0]    probe_trace_probe,        // probe group 6
  output logic [13:0]    probe_trigger_events,
  output logic [3:0]     probe_trigger_late_expansion,
  output logic [3:0]     probe_trigger_table_collision,
  output logic           probe_trigger_bank_collision,
  output logic [3:0]     probe_collision_toggle,
  output logic [6:0]     probe_trigger_set,
  output logic           probe_tracker_phase
);

  logic          source_read;
  logic [10:0]   source_index;
  logic [127:0]  source_sample;
  logic          aux_select;
  logic          aux_write;
  logic [14:0]   aux_address;
  logic [31:0]   aux_write_data;
  logic [31:0]   aux_read_data;
  logic          aux_ready;

  // HOST FIFO PINS
  // The subsystem meets the FIFO through the board's pin registers.
  logic [7:0]    subsystem_data_in;
  logic [7:0]    subsystem_data_out;
  logic          subsystem_data_drive;
  logic          subsystem_rxf_n;
  logic          subsystem_txe_n;
  logic          subsystem_rd_n;
  logic          subsystem_wr_n;
  logic          subsystem_oe_n;

  host_pin_registers host_pins (
    .clock          (host_clock),
    .reset_n        (external_reset_n),
    .pin_data_in    (host_data_in),
    .pin_data_out   (host_data_out),
    .pin_data_drive (host_data_drive),
    .pin_rxf_n      (host_rxf_n),
    .pin_txe_n      (host_txe_n),
    .pin_rd_n       (host_rd_n),
    .pin_wr_n       (host_wr_n),
    .pin_oe_n       (host_oe_n),
    .data_in        (subsystem_data_in),
    .data_out       (subsystem_data_out),
    .data_drive     (subsystem_data_drive),
    .rxf_n          (subsystem_rxf_n),
    .txe_n          (subsystem_txe_n),
    .rd_n           (subsystem_rd_n),
    .wr_n           (subsystem_wr_n),
    .oe_n           (subsystem_oe_n)
  );

  // BOARD PIN REGISTERS
  // The board top level registers every memory pin once more in its I/O
  // cells and sets the controller's read latency to six to match, so the
  // testbench does both. The netlist is synthesized with that latency.
  logic        controller_cke;
  logic [3:0]  controller_command;
  logic [1:0]  controller_bank;
  logic [12:0] controller_address;
  logic [3:0]  controller_mask;
  logic [31:0] controller_dq_out;
  logic        controller_dq_drive;
  logic [31:0] controller_dq_in;

  always_ff @(posedge sdram_clock) begin
    sdram_cke        <= controller_cke;
    sdram_command    <= controller_command;
    sdram_bank       <= controller_bank;
    sdram_address    <= controller_address;
    sdram_mask       <= controller_mask;
    sdram_dq_out     <= controller_dq_out;
    sdram_dq_drive   <= controller_dq_drive;
    controller_dq_in <= sdram_dq_in;
  end

`ifdef NETLIST
  dpd_subsystem subsystem (
`else
  dpd_subsystem #(
    .SDRAM_READ_LATENCY (6)
  ) subsystem (
`endif
    .*,
    .sdram_cke      (controller_cke),
    .sdram_command  (controller_command),
    .sdram_bank     (controller_bank),
    .sdram_address  (controller_address),
    .sdram_mask     (controller_mask),
    .sdram_dq_out   (controller_dq_out),
    .sdram_dq_drive (controller_dq_drive),
    .sdram_dq_in    (controller_dq_in),
    .host_data_in    (subsystem_data_in),
    .host_data_out   (subsystem_data_out),
    .host_data_drive (subsystem_data_drive),
    .host_rxf_n      (subsystem_rxf_n),
    .host_txe_n      (subsystem_txe_n),
    .host_rd_n       (subsystem_rd_n),
    .host_wr_n       (subsystem_wr_n),
    .host_oe_n       (subsystem_oe_n)
  );

  // Symbol source reset as on the board
  logic source_reset_n;

  synchronizer source_reset_sync (
    .clock    (core_clock),
    .reset_n  (external_reset_n && core_pll_locked),
    .data_in  (1'b1),
    .data_out (source_reset_n)
  );

  symbol_source source (
    .clock          (core_clock),
    .reset_n        (source_reset_n),
    .source_read    (source_read),
    .source_index   (source_index),
    .source_sample  (source_sample),
    .aux_select     (aux_select),
    .aux_write      (aux_write),
    .aux_address    (aux_address),
    .aux_write_data (aux_write_data),
    .aux_read_data  (aux_read_data),
    .aux_ready      (aux_ready)
  );

`ifdef NETLIST
  // A netlist keeps no unit boundary by name.
  assign probe_slot_boundary = '0;
  assign probe_slot_symbol_length = '0;
  assign probe_slot_path_enable = '0;
  assign probe_slot_observe = '0;
  assign probe_slot_observe_path = '0;
  assign probe_expand_request = '0;
  assign probe_expand_power = '0;
  assign probe_expand_temperature = '0;
  assign probe_tables_ready = '0;
  assign probe_blend_valid = '0;
  assign probe_blend_path = '0;
  assign probe_blend_index = '0;
  assign probe_blend_coefficient = '0;
  assign probe_blend_nearest_set = '0;
  assign probe_blend_generation = '0;
  assign probe_writeback_valid = '0;
  assign probe_writeback_path = '0;
  assign probe_writeback_set = '0;
  assign probe_writeback_index = '0;
  assign probe_writeback_delta = '0;
  assign probe_writeback_generation = '0;
  assign probe_writeback_ready = '0;
  assign probe_history_clear = '0;
  assign probe_history_clear_path = '0;
  assign probe_history_clear_set = '0;
  assign probe_history_clear_generation = '0;
  assign probe_capture_start = '0;
  assign probe_capture_delay = '0;
  assign probe_observed_sample = '0;
  assign probe_observed_valid = '0;
  assign probe_observed_first = '0;
  assign probe_observed_number = '0;
  assign probe_capture_ready = '0;
  assign probe_capture_number = '0;
  assign probe_capture_outcome_valid = '0;
  assign probe_capture_opened = '0;
  assign probe_capture_outcome_number = '0;
  assign probe_observed_take = '0;
  assign probe_symbol_valid = '0;
  assign probe_symbol_first = '0;
  assign probe_symbol_index = '0;
  assign probe_actuator_valid = '0;
  assign probe_actuator_first = '0;
  assign probe_actuator_sample = '0;
  assign probe_fabric_timestamp = '0;
  assign probe_fabric_unit_tick = '0;
  assign probe_core_reset_n = '0;
  assign probe_core_block = '0;
  assign probe_core_configuration_reset_n = '0;
  assign probe_fabric_reset_n = '0;
  assign probe_observation_reset_n = '0;
  assign probe_sdram_reset_n = '0;
  assign probe_host_reset_n = '0;
  assign probe_bank_load = '0;
  assign probe_bank_load_target = '0;
  assign probe_bank_burst = '0;
  assign probe_bank_burst_word = '0;
  assign probe_bank_burst_target = '0;
  assign probe_operation_push = '0;
  assign probe_operation_type = '0;
  assign probe_operation_set = '0;
  assign probe_merge_finished = '0;
  assign probe_merge_finished_set = '0;
  assign probe_copy_finished = '0;
  assign probe_age_decision = '0;
  assign probe_age_boundaries = '0;
  assign probe_trace_probe = '0;
  assign probe_trigger_events = '0;
  assign probe_trigger_late_expansion = '0;
  assign probe_trigger_table_collision = '0;
  assign probe_trigger_bank_collision = '0;
  assign probe_collision_toggle = '0;
  assign probe_trigger_set = '0;
  assign probe_tracker_phase = '0;
`else
  // The unit boundary signals are read by name inside the subsystem.
  assign probe_slot_boundary = subsystem.slot_boundary;
  assign probe_slot_symbol_length = subsystem.slot_symbol_length;
  assign probe_slot_path_enable = subsystem.slot_path_enable;
  assign probe_slot_observe = subsystem.slot_observe;
  assign probe_slot_observe_path = subsystem.slot_observe_path;
  assign probe_expand_request = subsystem.expand_request;
  assign probe_expand_power = subsystem.expand_power;
  assign probe_expand_temperature = subsystem.expand_temperature;
  assign probe_tables_ready = subsystem.tables_ready;
  assign probe_blend_valid = subsystem.blend_valid;
  assign probe_blend_path = subsystem.blend_path;
  assign probe_blend_index = subsystem.blend_index;
  assign probe_blend_coefficient = subsystem.blend_coefficient;
  assign probe_blend_nearest_set = subsystem.blend_nearest_set;
  assign probe_blend_generation = subsystem.blend_generation;
  assign probe_writeback_valid = subsystem.writeback_valid;
  assign probe_writeback_path = subsystem.writeback_path;
  assign probe_writeback_set = subsystem.writeback_set;
  assign probe_writeback_index = subsystem.writeback_index;
  assign probe_writeback_delta = subsystem.writeback_delta;
  assign probe_writeback_generation = subsystem.writeback_generation;
  assign probe_writeback_ready = subsystem.writeback_ready;
  assign probe_history_clear = subsystem.history_clear;
  assign probe_history_clear_path = subsystem.history_clear_path;
  assign probe_history_clear_set = subsystem.history_clear_set;
  assign probe_history_clear_generation = subsystem.history_clear_generation;
  assign probe_capture_start = subsystem.capture_start;
  assign probe_capture_delay = subsystem.capture_delay;
  assign probe_observed_sample = subsystem.observed_sample;
  assign probe_observed_valid = subsystem.observed_valid;
  assign probe_observed_first = subsystem.observed_first;
  assign probe_observed_number = subsystem.observed_number;
  assign probe_capture_ready = subsystem.capture_ready;
  assign probe_capture_number = subsystem.capture_number;
  assign probe_capture_outcome_valid = subsystem.capture_outcome_valid;
  assign probe_capture_opened = subsystem.capture_opened;
  assign probe_capture_outcome_number = subsystem.capture_outcome_number;
  assign probe_observed_take = subsystem.path_tracker.capture.observed_take;
  assign probe_symbol_valid = subsystem.symbol_valid;
  assign probe_symbol_first = subsystem.symbol_first;
  assign probe_symbol_index = subsystem.symbol_index;
  assign probe_actuator_valid = subsystem.actuator_valid;
  assign probe_actuator_first = subsystem.actuator_first;
  assign probe_actuator_sample = subsystem.actuator_sample;
  assign probe_fabric_timestamp = subsystem.timestamp;
  assign probe_fabric_unit_tick = subsystem.unit_tick;
  assign probe_core_reset_n = subsystem.core_reset_n;
  assign probe_core_block = subsystem.core_block;
  assign probe_core_configuration_reset_n = subsystem.core_configuration_reset_n;
  assign probe_fabric_reset_n = subsystem.fabric_reset_n;
  assign probe_observation_reset_n = subsystem.observation_reset_n;
  assign probe_sdram_reset_n = subsystem.sdram_reset_n;
  assign probe_host_reset_n = subsystem.host_reset_n;

  // A host load is taken when the bank answers a write of its LOAD register
  assign probe_bank_load = subsystem.bank.bus_select && subsystem.bank.bus_write && subsystem.bank.bus_ready &&
                           subsystem.bank.bus_address == 8'h20;
  assign probe_bank_load_target = subsystem.bank.bus_write_data[9:0];

  // The burst starts when the state port and the write-back stages let it
  assign probe_bank_burst = subsystem.bank.burst_start || subsystem.bank.burst_active;
  assign probe_bank_burst_word = subsystem.bank.load_word;
  assign probe_bank_burst_target = subsystem.bank.load_state;

  // The tracker's signals hold for a whole tracker cycle, so each is taken in
  // the core cycle that ends it and is seen once.
  assign probe_operation_push = subsystem.path_tracker.merge.push && subsystem.path_tracker.phase;
  assign probe_operation_type = subsystem.path_tracker.merge.push_type;
  assign probe_operation_set = subsystem.path_tracker.merge.push_set;
  assign probe_merge_finished = subsystem.path_tracker.merge.merge_finished && subsystem.path_tracker.phase;
  assign probe_merge_finished_set = subsystem.path_tracker.merge.dirty_release_set;
  assign probe_copy_finished = subsystem.path_tracker.merge.copy_finished && subsystem.path_tracker.phase;
  assign probe_age_decision = subsystem.path_tracker.state == 4'd9 && subsystem.path_tracker.delta_valid  // SOLVE
                              && subsystem.path_tracker.phase;
  assign probe_age_boundaries = subsystem.path_tracker.boundaries;

  // The trigger's inputs are read at the trace unit's ports, since the
  // subsystem connects most of them as expressions
  assign probe_trace_probe = subsystem.probe_groups[6*32 +: 32];
  assign probe_trigger_events = subsystem.trace.trigger_events;
  assign probe_trigger_late_expansion = subsystem.trace.trigger_late_expansion;
  assign probe_trigger_table_collision = subsystem.trace.trigger_table_collision;
  assign probe_trigger_bank_collision = subsystem.trace.trigger_bank_collision;
  assign probe_collision_toggle = subsystem.collision_toggle;
  assign probe_trigger_set = subsystem.trace.trigger_set;
  assign probe_tracker_phase = subsystem.path_tracker.phase;

  // PLANTED EVENT SOURCES
  // Each source is forced only while its enable is set, and every one of
  // them is zero in normal operation. A released net keeps its forced value
  // until its driver next changes, so a case leaves an enable set to its end.
  // Icarus refuses a force on a variable that a submodule port drives, and
  // the four-state run plants nothing, so only Verilator builds these.
`ifdef VERILATOR
`define PLANT(enable, target, value) \
  always @(enable or value) \
    if (enable) force target = value; \
    else release target;

  `PLANT(plant_enable[0], subsystem.path_tracker.writeback_sent, plant_tracker[0])
  `PLANT(plant_enable[1], subsystem.path_tracker.solve_dropped, plant_tracker[1])
  `PLANT(plant_enable[2], subsystem.path_tracker.solve_error, plant_tracker[2])
  `PLANT(plant_enable[3], subsystem.path_tracker.merge_overflow, {1'b0, plant_tracker[3]})
  `PLANT(plant_enable[4], subsystem.path_tracker.merge_underflow, {1'b0, plant_tracker[4]})
  `PLANT(plant_enable[5], subsystem.path_tracker.writeback_stale, plant_tracker[5])
  `PLANT(plant_enable[6], subsystem.path_tracker.block_discarded, plant_tracker[6])
  `PLANT(plant_enable[7], subsystem.path_tracker.history_recovered, plant_tracker[7])

  // The bank's counter events are registers, so they are planted where they
  // leave the bank
  `PLANT(|plant_enable[13:8], subsystem.bank_events, plant_bank)
  `PLANT(plant_enable[14], subsystem.late_expansion, plant_late_expansion)
  `PLANT(plant_enable[15], subsystem.table_collision, plant_table_collision)
  `PLANT(plant_enable[16], subsystem.bank_collision, plant_bank_collision)
  for (genvar path = 0; path < 4; path++) begin : plant_buffer
    `PLANT(plant_enable[17], subsystem.path_bridge[path].bridge.buffer_collision, plant_buffer_collision[path])
  end
  `PLANT(hold_host_reset, subsystem.host_reset_n, 1'b0)

  // A start that the tracker did not send. The register is written in every
  // core cycle, so it takes its own value again at the edge after the release.
  `PLANT(plant_capture_start[1], subsystem.path_tracker.capture.capture_start, plant_capture_start[0])
  `PLANT(plant_trace_collision, subsystem.trace.stage_read_enable, 1'b1)
  `PLANT(plant_trace_collision, subsystem.trace.back_steer, 1'b0)
`undef PLANT
`endif
`endif

endmodule
