// Four-path predistortion subsystem with its host bridge, resets and clock monitor.
module dpd_subsystem
  import dpd_pkg::*;
#(
  parameter int SDRAM_READ_LATENCY = 4     // memory cycles from READ at the controller's outputs to its data register
) (
  // CLOCKS AND RESETS
  input  logic          core_clock,
  input  logic          fabric_clock,
  input  logic          observation_clock,
  input  logic          sdram_clock,
  input  logic          host_clock,
  input  logic          reference_clock,
  input  logic          external_reset_n,
  input  logic          converter_pll_locked,
  input  logic          core_pll_locked,
  /* verilator lint_off SYNCASYNCNET */
  input  logic          sdram_pll_locked,      // resets the reset sequences, and a condition of the memory reset
  /* verilator lint_on SYNCASYNCNET */
  input  logic          observation_clock_ok,

  // CONVERTER LANES
  output logic [63:0]   tx_data_bits,
  output logic [3:0]    tx_clock_bits,
  output logic [3:0]    tx_frame_bits,
  output logic          tx_gearbox_reset,
  input  logic [15:0]   obs_data_bits,
  input  logic [3:0]    obs_frame_bits,
  output logic          obs_delay_load,
  output logic [4:0]    obs_delay_move,
  output logic          obs_delay_direction,

  // AMPLIFIER CONTROL AND SENSOR BUS
  output logic [3:0]    amplifier_enable,
  output logic          transmit_receive_switch,
  output logic [1:0]    observation_path_select,
  output logic          sensor_scl_low,
  output logic          sensor_sda_low,
  input  logic          sensor_scl,
  input  logic          sensor_sda,

  // HOST FIFO
  input  logic [7:0]    host_data_in,
  output logic [7:0]    host_data_out,
  output logic          host_data_drive,
  input  logic          host_rxf_n,
  input  logic          host_txe_n,
  output logic          host_rd_n,
  output logic          host_wr_n,
  output logic          host_oe_n,

  // MEMORY
  output logic          sdram_cke,
  output logic [3:0]    sdram_command,
  output logic [1:0]    sdram_bank,
  output logic [12:0]   sdram_address,
  output logic [3:0]    sdram_mask,
  output logic [31:0]   sdram_dq_out,
  output logic          sdram_dq_drive,
  input  logic [31:0]   sdram_dq_in,

  // SYMBOL SOURCE AND AUXILIARY REGISTERS
  output logic          source_read,
  output logic [10:0]   source_index,
  input  logic [127:0]  source_sample,
  output logic          aux_select,
  output logic          aux_write,
  output logic [14:0]   aux_address,
  output logic [31:0]   aux_write_data,
  input  logic [31:0]   aux_read_data,
  input  logic          aux_ready
);

  // RESETS
  logic monitor_reset_n;
  logic core_board_reset_n;
  logic core_configuration_reset_n;
  // The domain resets are also sampled as data by the synchronizers through
  // which the other domains learn of them.
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;                      // also sampled by the sensor bus engine's synchronizer
  logic fabric_reset_n;
  logic observation_reset_n;
  logic sdram_reset_n;
  logic host_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_block;                        // write blocks, one per domain
  logic fabric_block;
  logic observation_block;
  logic sdram_block;
  logic host_block;
  logic host_target_ready;
  logic core_reset_n_at_host;
  logic fabric_reset_n_at_core;
  logic observation_reset_n_at_core;
  logic sdram_reset_n_at_core;
  logic host_reset_request;
  logic core_reset_request;
  logic fabric_reset_request;
  logic observation_reset_request;
  logic sdram_reset_request;
  logic port_release;
  logic datapath_release;
  logic observation_locked;
  logic observation_locked_at_core;

  reset_control resets (
    .core_clock                  (core_clock),
    .fabric_clock                (fabric_clock),
    .observation_clock           (observation_clock),
    .sdram_clock                 (sdram_clock),
    .host_clock                  (host_clock),
    .external_reset_n            (external_reset_n),
    .converter_pll_locked        (converter_pll_locked),
    .core_pll_locked             (core_pll_locked),
    .sdram_pll_locked            (sdram_pll_locked),
    .observation_clock_ok        (observation_clock_ok),
    .host_reset_request          (host_reset_request),
    .core_reset_request          (core_reset_request),
    .fabric_reset_request        (fabric_reset_request),
    .observation_reset_request   (observation_reset_request),
    .sdram_reset_request         (sdram_reset_request),
    .port_release                (port_release),
    .datapath_release            (datapath_release),
    .observation_locked          (observation_locked),
    .monitor_reset_n             (monitor_reset_n),
    .core_board_reset_n          (core_board_reset_n),
    .core_configuration_reset_n  (core_configuration_reset_n),
    .core_reset_n                (core_reset_n),
    .fabric_reset_n              (fabric_reset_n),
    .observation_reset_n         (observation_reset_n),
    .sdram_reset_n               (sdram_reset_n),
    .host_reset_n                (host_reset_n),
    .core_block                  (core_block),
    .fabric_block                (fabric_block),
    .observation_block           (observation_block),
    .sdram_block                 (sdram_block),
    .host_block                  (host_block),
    .host_target_ready           (host_target_ready),
    .core_reset_n_at_host        (core_reset_n_at_host),
    .fabric_reset_n_at_core      (fabric_reset_n_at_core),
    .observation_reset_n_at_core (observation_reset_n_at_core),
    .sdram_reset_n_at_core       (sdram_reset_n_at_core),
    .observation_locked_at_core  (observation_locked_at_core)
  );

  // CLOCK MONITOR
  logic monitor_tripped;
  logic amplifier_allow;

  clock_monitor monitor (
    .clock                (sdram_clock),
    .reset_n              (monitor_reset_n),
    .reference_clock      (reference_clock),
    .fabric_clock         (fabric_clock),
    .converter_pll_locked (converter_pll_locked),
    .core_pll_locked      (core_pll_locked),
    .tripped              (monitor_tripped),
    .port_release         (port_release),
    .datapath_release     (datapath_release),
    .amplifier_allow      (amplifier_allow),
    .tx_gearbox_reset     (tx_gearbox_reset)
  );

  // HOST BRIDGE AND REGISTER BUS
  logic         request_valid;
  logic         request_ready;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_write_data;
  logic         response_valid;
  logic [2:0]   response_status;
  logic [31:0]  response_read_data;
  logic         readback_valid;
  logic         readback_ready;
  logic [31:0]  readback_data;

  logic [7:0]   unit_select;
  logic [7:0]   unit_ready;
  logic [7:0]   unit_in_reset;
  logic [255:0] unit_read_data;
  logic         bus_write;
  logic [7:0]   bus_address;
  logic [31:0]  bus_write_data;

  host_bridge bridge (
    .clock              (host_clock),
    .reset_n            (host_reset_n),
    .host_data_in       (host_data_in),
    .host_data_out      (host_data_out),
    .host_data_drive    (host_data_drive),
    .host_rxf_n         (host_rxf_n),
    .host_txe_n         (host_txe_n),
    .host_rd_n          (host_rd_n),
    .host_wr_n          (host_wr_n),
    .host_oe_n          (host_oe_n),
    .target_ready       (host_target_ready),
    .target_reset_n     (core_reset_n_at_host),
    .request_valid      (request_valid),
    .request_ready      (request_ready),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_valid     (response_valid),
    .response_status    (response_status),
    .response_read_data (response_read_data),
    .readback_valid     (readback_valid),
    .readback_ready     (readback_ready),
    .readback_data      (readback_data),
    .host_reset_request (host_reset_request),
    .core_reset_request (core_reset_request)
  );

  // Windows 0x0400 to 0x0600 front logic in other clocks, so an access there
  // is refused while that clock's domain is in reset. The port windows are
  // also refused until their status copy is one sent after the last reset.
  logic transmit_status_current;
  logic observation_status_current;

  assign unit_in_reset = {1'b0, !sdram_reset_n_at_core,
                          !observation_reset_n_at_core || !observation_status_current,
                          !fabric_reset_n_at_core || !transmit_status_current, 4'b0000};

  register_bus #(.UNITS_PRESENT(8'b1111_1111)) bus (
    .host_clock         (host_clock),
    .host_reset_n       (host_reset_n),
    .host_write_block   (host_block),
    .request_valid      (request_valid),
    .request_ready      (request_ready),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_valid     (response_valid),
    .response_status    (response_status),
    .response_read_data (response_read_data),
    .core_clock         (core_clock),
    .core_reset_n       (core_reset_n),
    .core_write_block   (core_block),
    .unit_in_reset      (unit_in_reset),
    .unit_select        (unit_select),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_write_data     (bus_write_data),
    .unit_read_data     (unit_read_data),
    .unit_ready         (unit_ready),
    .aux_select         (aux_select),
    .aux_write          (aux_write),
    .aux_address        (aux_address),
    .aux_write_data     (aux_write_data),
    .aux_read_data      (aux_read_data),
    .aux_ready          (aux_ready)
  );

  // SENSOR BUS
  // The scheduler takes the mapped axis as it stands, and the valid flag is
  // only shown in the sensor window.
  logic [6:0] temperature_axis;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       temperature_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  sensor_bus sensor (
    .core_clock        (core_clock),
    .board_reset_n     (core_board_reset_n),
    .core_reset_n      (core_reset_n),
    .configuration_reset_n (core_configuration_reset_n),
    .write_block       (core_block),
    .bus_select        (unit_select[7]),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_read_data     (unit_read_data[224 +: 32]),
    .bus_ready         (unit_ready[7]),
    .temperature_axis  (temperature_axis),
    .temperature_valid (temperature_valid),
    .scl_low           (sensor_scl_low),
    .sda_low           (sensor_sda_low),
    .scl               (sensor_scl),
    .sda               (sensor_sda)
  );

  // SCHEDULER AND TIMEBASE
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       timestamp;          // low twelve bits used here
  logic [31:0]       next_timestamp;     // bit 0 used here
  logic              unit_tick;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              unit_toggle;
  logic              slot_boundary;
  logic [11:0]       slot_symbol_length;
  logic [PATHS-1:0]  slot_path_enable;
  logic              slot_observe;
  logic [1:0]        slot_observe_path;
  logic              expand_request;
  logic [7:0]        expand_power;
  logic [6:0]        expand_temperature;
  logic              symbol_valid;
  logic              symbol_first;
  logic [10:0]       symbol_index;
  logic              descriptor_valid;
  logic              descriptor_ready;
  logic [52:0]       descriptor;

  timebase fabric_timebase (
    .clock          (fabric_clock),
    .reset_n        (fabric_reset_n),
    .timestamp      (timestamp),
    .next_timestamp (next_timestamp),
    .unit_tick      (unit_tick),
    .unit_toggle    (unit_toggle)
  );

  slot_scheduler scheduler (
    .clock                 (core_clock),
    .reset_n               (core_reset_n),
    .configuration_reset_n (core_configuration_reset_n),
    .fabric_reset_n        (fabric_reset_n),
    .write_block           (core_block),
    .unit_toggle           (unit_toggle),
    .bus_select            (unit_select[1]),
    .bus_write             (bus_write),
    .bus_address           (bus_address),
    .bus_write_data        (bus_write_data),
    .bus_read_data         (unit_read_data[32 +: 32]),
    .bus_ready             (unit_ready[1]),
    .slot_boundary         (slot_boundary),
    .slot_symbol_length    (slot_symbol_length),
    .slot_path_enable      (slot_path_enable),
    .slot_observe          (slot_observe),
    .slot_observe_path     (slot_observe_path),
    .temperature           (temperature_axis),
    .expand_request        (expand_request),
    .expand_power          (expand_power),
    .expand_temperature    (expand_temperature),
    .source_read           (source_read),
    .source_index          (source_index),
    .symbol_valid          (symbol_valid),
    .symbol_first          (symbol_first),
    .symbol_index          (symbol_index),
    .descriptor_valid      (descriptor_valid),
    .descriptor_ready      (descriptor_ready),
    .descriptor            (descriptor)
  );

  // BANK, INTERPOLATOR AND EXPANDER
  logic [PATHS*TAPS-1:0]    table_write;
  logic [PATHS*TAPS*8-1:0]  table_index;
  logic [PATHS*TAPS*36-1:0] table_entry;
  logic [PATHS-1:0]         tables_ready;
  logic [PATHS-1:0]         late_expansion;
  logic                     blend_valid;
  logic [1:0]               blend_path;
  logic [3:0]               blend_index;
  coefficient_t             blend_coefficient;
  logic [4:0]               blend_nearest_set;
  logic [7:0]               blend_generation;
  logic                     history_clear;
  logic [1:0]               history_clear_path;
  logic [4:0]               history_clear_set;
  logic [7:0]               history_clear_generation;
  logic                     writeback_valid;
  logic [1:0]               writeback_path;
  logic [4:0]               writeback_set;
  logic [3:0]               writeback_index;
  logic [39:0]              writeback_delta;
  logic [7:0]               writeback_generation;
  logic                     writeback_ready;
  logic [3:0]               bank_collision;
  logic [5:0]               bank_events;

  coefficient_bank bank (
    .core_clock               (core_clock),
    .core_reset_n             (core_reset_n),
    .configuration_reset_n    (core_configuration_reset_n),
    .write_block              (core_block),
    .bus_select               (unit_select[2]),
    .bus_write                (bus_write),
    .bus_address              (bus_address),
    .bus_write_data           (bus_write_data),
    .bus_read_data            (unit_read_data[64 +: 32]),
    .bus_ready                (unit_ready[2]),
    .slot_boundary            (slot_boundary),
    .expand_request           (expand_request),
    .expand_power             (expand_power),
    .expand_temperature       (expand_temperature),
    .table_write              (table_write),
    .table_index              (table_index),
    .table_entry              (table_entry),
    .tables_ready             (tables_ready),
    .late_expansion           (late_expansion),
    .blend_valid              (blend_valid),
    .blend_path               (blend_path),
    .blend_index              (blend_index),
    .blend_coefficient        (blend_coefficient),
    .blend_nearest_set        (blend_nearest_set),
    .blend_generation         (blend_generation),
    .history_clear            (history_clear),
    .history_clear_path       (history_clear_path),
    .history_clear_set        (history_clear_set),
    .history_clear_generation (history_clear_generation),
    .writeback_valid          (writeback_valid),
    .writeback_path           (writeback_path),
    .writeback_set            (writeback_set),
    .writeback_index          (writeback_index),
    .writeback_delta          (writeback_delta),
    .writeback_generation     (writeback_generation),
    .writeback_ready          (writeback_ready),
    .bank_collision           (bank_collision),
    .bank_events              (bank_events)
  );

  // ACTUATORS
  logic [PATHS*32-1:0]   actuator_sample;
  logic [PATHS-1:0]      actuator_valid;
  logic [PATHS-1:0]      actuator_first;
  logic [PATHS*TAPS-1:0] table_collision;

  for (genvar path = 0; path < PATHS; path++) begin : path_actuator
    gain_actuator actuator (
      .core_clock      (core_clock),
      .core_reset_n    (core_reset_n),
      .write_block     (core_block),
      .slot_boundary   (slot_boundary),
      .path_enable     (slot_path_enable[path]),
      .symbol_valid    (symbol_valid),
      .symbol_first    (symbol_first),
      .input_sample    (source_sample[path*32 +: 32]),
      .table_write     (table_write[path*TAPS +: TAPS]),
      .table_index     (table_index[path*TAPS*8 +: TAPS*8]),
      .table_entry     (table_entry[path*TAPS*36 +: TAPS*36]),
      .tables_ready    (tables_ready[path]),
      .actuator_sample (actuator_sample[path*32 +: 32]),
      .actuator_valid  (actuator_valid[path]),
      .actuator_first  (actuator_first[path]),
      .late_expansion  (late_expansion[path]),
      .table_collision (table_collision[path*TAPS +: TAPS])
    );
  end

  // TRACKER
  // The observation port realigns after every clock trip while transmission
  // resumes, so the tracker is offered a capture only while the port is locked.
  logic        capture_start;
  logic [11:0] capture_delay;
  logic        capture_ready;
  logic [1:0]  capture_number;
  logic        capture_outcome_valid;
  logic        capture_opened;
  logic [1:0]  capture_outcome_number;
  sample_t     observed_sample;
  logic        observed_valid;
  logic        observed_first;
  logic [1:0]  observed_number;
  logic        fabric_running;
  logic        capture_allowed;
  logic [7:0]  tracker_events;

  // A fabric reset zeroes the lanes under a symbol that the tracker may
  // already have taken, so the tracker gives up the capture as on a lost
  // lock. The lock level falls asynchronously to the core clock when the
  // observation domain is reset, so it passes the synchronizer cell once
  // more before it reaches the capture state machine.
  logic observation_running;

  assign fabric_running = fabric_reset_n_at_core;

  synchronizer observation_running_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (observation_locked_at_core),
    .data_out (observation_running)
  );

  assign capture_allowed = observation_running && fabric_running;

  tracker path_tracker (
    .core_clock               (core_clock),
    .core_reset_n             (core_reset_n),
    .configuration_reset_n    (core_configuration_reset_n),
    .write_block              (core_block),
    .bus_select               (unit_select[3]),
    .bus_write                (bus_write),
    .bus_address              (bus_address),
    .bus_write_data           (bus_write_data),
    .bus_read_data            (unit_read_data[96 +: 32]),
    .bus_ready                (unit_ready[3]),
    .slot_boundary            (slot_boundary),
    .slot_symbol_length       (slot_symbol_length),
    .slot_path_enable         (slot_path_enable),
    .slot_observe            (slot_observe),
    .observation_locked      (capture_allowed),
    .slot_observe_path        (slot_observe_path),
    .tables_ready             (tables_ready[slot_observe_path]),
    .actuator_sample          (actuator_sample),
    .actuator_valid           (actuator_valid),
    .actuator_first           (actuator_first),
    .blend_valid              (blend_valid),
    .blend_path               (blend_path),
    .blend_index              (blend_index),
    .blend_coefficient        (blend_coefficient),
    .blend_nearest_set        (blend_nearest_set),
    .blend_generation         (blend_generation),
    .history_clear            (history_clear),
    .history_clear_path       (history_clear_path),
    .history_clear_set        (history_clear_set),
    .history_clear_generation (history_clear_generation),
    .writeback_valid          (writeback_valid),
    .writeback_path           (writeback_path),
    .writeback_set            (writeback_set),
    .writeback_index          (writeback_index),
    .writeback_delta          (writeback_delta),
    .writeback_generation     (writeback_generation),
    .writeback_ready          (writeback_ready),
    .capture_start            (capture_start),
    .capture_delay            (capture_delay),
    .capture_ready            (capture_ready),
    .capture_number           (capture_number),
    .capture_outcome_valid    (capture_outcome_valid),
    .capture_opened           (capture_opened),
    .capture_outcome_number   (capture_outcome_number),
    .observed_sample          (observed_sample),
    .observed_valid           (observed_valid),
    .observed_first           (observed_first),
    .observed_number          (observed_number),
    .tracker_events           (tracker_events)
  );

  // TRANSMIT RESET
  // One synchronizer releases the transmit side. Each bridge and port group
  // registers its own copy of it, so all of them leave reset on the same
  // fabric edge and the latency after a reset stays one constant. A core
  // reset reaches the transmit side as a level through a second
  // synchronizer, and each unit clears its fabric side synchronously from its
  // own copy of that level.
  logic transmit_reset_n;
  logic core_running_at_fabric;

  synchronizer transmit_reset_sync (
    .clock    (fabric_clock),
    .reset_n  (fabric_reset_n),
    .data_in  (1'b1),
    .data_out (transmit_reset_n)
  );

  synchronizer transmit_core_sync (
    .clock    (fabric_clock),
    .reset_n  (fabric_reset_n),
    .data_in  (core_reset_n),
    .data_out (core_running_at_fabric)
  );

  // TRANSMIT PATH
  logic                burst_start;
  logic [11:0]         burst_length;
  logic [PATHS-1:0]    burst_path_enable;
  logic                frame_sample;
  logic [PATHS-1:0]    slot_amplifier_enable;
  logic [3:0]          arrival_phase;
  logic                descriptor_overrun;
  logic [PATHS-1:0]    core_dropped;
  logic [PATHS*32-1:0] transmit_sample;
  logic                clear_statistics;
  logic [PATHS*10-1:0] occupancy;
  logic [PATHS*10-1:0] peak_occupancy;
  logic [PATHS*16-1:0] underrun_count;
  logic [PATHS*16-1:0] overflow_count;
  logic [PATHS-1:0]    buffer_collision;
  logic [PATHS-1:0]    collision_toggle;

  burst_control bursts (
    .core_clock              (core_clock),
    .core_reset_n            (core_reset_n),
    .core_write_block        (core_block),
    .descriptor_valid        (descriptor_valid),
    .descriptor_ready        (descriptor_ready),
    .descriptor              (descriptor),
    .clock                   (fabric_clock),
    .reset_n                 (fabric_reset_n),
    .write_block             (fabric_block),
    .transmit_reset_n        (transmit_reset_n),
    .core_running            (core_running_at_fabric),
    .timestamp               (timestamp[11:0]),
    .burst_start             (burst_start),
    .burst_length            (burst_length),
    .burst_path_enable       (burst_path_enable),
    .frame_sample            (frame_sample),
    .amplifier_enable        (slot_amplifier_enable),
    .transmit_receive_switch (transmit_receive_switch),
    .observation_path_select (observation_path_select),
    .arrival_phase           (arrival_phase),
    .descriptor_overrun      (descriptor_overrun)
  );

  for (genvar path = 0; path < PATHS; path++) begin : path_bridge
    transmit_bridge bridge (
      .core_clock       (core_clock),
      .core_reset_n     (core_reset_n),
      .core_write_block (core_block),
      .slot_boundary    (slot_boundary),
      .slot_path_enable (slot_path_enable[path]),
      .actuator_sample  (actuator_sample[path*32 +: 32]),
      .actuator_valid   (actuator_valid[path]),
      .actuator_first   (actuator_first[path]),
      .core_dropped     (core_dropped[path]),
      .clock            (fabric_clock),
      .reset_n          (fabric_reset_n),
      .write_block      (fabric_block),
      .transmit_reset_n (transmit_reset_n),
      .core_running     (core_running_at_fabric),
      .read_slot_next   (next_timestamp[0]),
      .burst_start      (burst_start),
      .burst_length     (burst_length),
      .burst_enable     (burst_path_enable[path]),
      .transmit_sample  (transmit_sample[path*32 +: 32]),
      .clear_statistics (clear_statistics),
      .occupancy        (occupancy[path*10 +: 10]),
      .peak_occupancy   (peak_occupancy[path*10 +: 10]),
      .underrun_count   (underrun_count[path*16 +: 16]),
      .overflow_count   (overflow_count[path*16 +: 16]),
      .buffer_collision (buffer_collision[path]),
      .collision_toggle (collision_toggle[path])
    );
  end

  transmit_port transmit (
    .clock           (fabric_clock),
    .reset_n         (fabric_reset_n),
    .load_high_next  (next_timestamp[0]),
    .transmit_sample (transmit_sample),
    .frame_sample    (frame_sample),
    .tx_data_bits    (tx_data_bits),
    .tx_clock_bits   (tx_clock_bits),
    .tx_frame_bits   (tx_frame_bits)
  );

  transmit_registers transmit_window (
    .core_clock         (core_clock),
    .core_reset_n       (core_reset_n),
    .core_write_block   (core_block),
    .bus_select         (unit_select[4]),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_write_data     (bus_write_data),
    .bus_read_data      (unit_read_data[128 +: 32]),
    .bus_ready          (unit_ready[4]),
    .core_dropped       (core_dropped),
    .status_current     (transmit_status_current),
    .clock              (fabric_clock),
    .reset_n            (fabric_reset_n),
    .write_block        (fabric_block),
    .transmit_reset_n   (transmit_reset_n),
    .clear_statistics   (clear_statistics),
    .occupancy          (occupancy),
    .peak_occupancy     (peak_occupancy),
    .underrun_count     (underrun_count),
    .overflow_count     (overflow_count),
    .buffer_collision   (buffer_collision),
    .arrival_phase      (arrival_phase),
    .descriptor_overrun (descriptor_overrun)
  );

  // The monitor's own register forces the enables low, so a lost fabric clock
  // cannot hold an amplifier on.
  assign amplifier_enable = slot_amplifier_enable & {PATHS{amplifier_allow}};

  // OBSERVATION PATH
  sample_t     port_sample;
  logic        port_sample_valid;
  logic        realign;
  logic        bit_aligned;
  logic [1:0]  word_offset;
  logic [6:0]  delay_tap;
  logic [6:0]  eye_width;
  logic        frame_error;
  logic        lock_lost;

  observation_port observation (
    .clock               (observation_clock),
    .reset_n             (observation_reset_n),
    .obs_data_bits       (obs_data_bits),
    .obs_frame_bits      (obs_frame_bits),
    .realign             (realign),
    .obs_delay_load      (obs_delay_load),
    .obs_delay_move      (obs_delay_move),
    .obs_delay_direction (obs_delay_direction),
    .sample              (port_sample),
    .sample_valid        (port_sample_valid),
    .locked              (observation_locked),
    .bit_aligned         (bit_aligned),
    .word_offset         (word_offset),
    .delay_tap           (delay_tap),
    .eye_width           (eye_width),
    .frame_error         (frame_error),
    .lock_lost           (lock_lost)
  );

  observation_bridge observation_window (
    .core_clock      (core_clock),
    .core_reset_n    (core_reset_n),
    .core_write_block       (core_block),
    .capture_start          (capture_start),
    .capture_delay          (capture_delay),
    .capture_ready          (capture_ready),
    .capture_number         (capture_number),
    .capture_outcome_valid  (capture_outcome_valid),
    .capture_opened         (capture_opened),
    .capture_outcome_number (capture_outcome_number),
    .observed_sample        (observed_sample),
    .observed_valid         (observed_valid),
    .observed_first         (observed_first),
    .observed_number        (observed_number),
    .bus_select      (unit_select[5]),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_read_data   (unit_read_data[160 +: 32]),
    .bus_ready       (unit_ready[5]),
    .status_current  (observation_status_current),
    .clock           (observation_clock),
    .reset_n         (observation_reset_n),
    .write_block     (observation_block),
    .sample          (port_sample),
    .sample_valid    (port_sample_valid),
    .realign         (realign),
    .locked          (observation_locked),
    .bit_aligned     (bit_aligned),
    .word_offset     (word_offset),
    .delay_tap       (delay_tap),
    .eye_width       (eye_width),
    .frame_error     (frame_error),
    .lock_lost       (lock_lost)
  );

  // TRACE
  logic [255:0] probe_groups;
  logic [7:0]   trace_events;
  logic         memory_collision;
  logic [15:0]  memory_collisions;

  logic [255:0] probe_groups_next;
  logic [7:0]   trace_events_next;
  logic [19:0]  collision_registered;
  logic [3:0]   table_collision_path;

  // TRIGGER EVENTS
  logic [13:0]      trigger_events;
  logic [PATHS-1:0] trigger_late_expansion;
  logic [PATHS-1:0] trigger_table_collision;
  logic             trigger_bank_collision;
  logic [6:0]       trigger_set;

  assign trigger_events         = {bank_events, tracker_events};
  assign trigger_late_expansion = late_expansion;
  assign trigger_set            = {writeback_path, writeback_set};

  // The trigger's collision inputs are registered with the flags they gather,
  // so they equal the OR of the registered flags, and the trace event bit
  // takes its OR from the same per-path terms.
  for (genvar path = 0; path < PATHS; path++) begin : path_collision
    assign table_collision_path[path] = |table_collision[path*TAPS +: TAPS];
  end

  // A history clear stands through the core block and is taken once it falls
  logic history_clear_taken;

  assign history_clear_taken = history_clear && !core_block;

  assign probe_groups_next = {
    {1'b0, writeback_path, writeback_set, writeback_index, writeback_delta[39:20]},
    {slot_boundary, expand_request, symbol_valid, symbol_first, tables_ready, slot_path_enable,
     actuator_valid, observed_valid, capture_start, history_clear_taken, writeback_valid && writeback_ready,
     1'b0, symbol_index},
    source_sample[31:0],
    observed_sample,
    actuator_sample
  };

  assign trace_events_next = {expand_request, capture_start, slot_boundary, writeback_valid && writeback_ready,
                              history_clear_taken, |bank_collision, |table_collision_path, |late_expansion};

  // PROBE AND COLLISION REGISTERS
  // The probes and collision flags come from every unit and leave them
  // without a register, so they are registered here before they cross the
  // device to the trace unit and the global counters. Both see every event
  // one cycle later.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      probe_groups            <= '0;
      trace_events            <= '0;
      collision_registered    <= '0;
      trigger_table_collision <= '0;
      trigger_bank_collision  <= 1'b0;
    end else begin
      probe_groups            <= probe_groups_next;
      trace_events            <= trace_events_next;
      collision_registered    <= {bank_collision, table_collision};
      trigger_table_collision <= table_collision_path;
      trigger_bank_collision  <= |bank_collision;
    end
  end

  trace_unit #(.SDRAM_READ_LATENCY(SDRAM_READ_LATENCY)) trace (
    .core_clock       (core_clock),
    .core_reset_n     (core_reset_n),
    .core_write_block (core_block),
    .sdram_clock      (sdram_clock),
    .sdram_reset_n    (sdram_reset_n),
    .sdram_write_block (sdram_block),
    .host_clock       (host_clock),
    .host_reset_n     (host_reset_n),
    .host_write_block (host_block),
    .fabric_reset_n   (fabric_reset_n),
    .probe_groups     (probe_groups),
    .trace_events     (trace_events),
    .memory_collision (memory_collision),
    .trigger_events          (trigger_events),
    .trigger_late_expansion  (trigger_late_expansion),
    .trigger_table_collision (trigger_table_collision),
    .trigger_bank_collision  (trigger_bank_collision),
    .collision_toggle        (collision_toggle),
    .trigger_set             (trigger_set),
    .bus_select       (unit_select[6]),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_write_data   (bus_write_data),
    .bus_read_data    (unit_read_data[192 +: 32]),
    .bus_ready        (unit_ready[6]),
    .readback_valid   (readback_valid),
    .readback_ready   (readback_ready),
    .readback_data    (readback_data),
    .sdram_cke        (sdram_cke),
    .sdram_command    (sdram_command),
    .sdram_bank       (sdram_bank),
    .sdram_address    (sdram_address),
    .sdram_mask       (sdram_mask),
    .sdram_dq_out     (sdram_dq_out),
    .sdram_dq_drive   (sdram_dq_drive),
    .sdram_dq_in      (sdram_dq_in)
  );

  // The trace memory collision is in the memory clock, so it is counted there
  // and read through a gray code.
  count_crossing memory_collision_count (
    .source_clock        (sdram_clock),
    .source_reset_n      (sdram_reset_n),
    .source_event        (memory_collision),
    .destination_clock   (core_clock),
    .destination_reset_n (core_configuration_reset_n),
    .destination_count   (memory_collisions)
  );

  // GLOBAL WINDOW
  global_registers #(.COLLISION_GROUPS(5), .EVENTS(PATHS)) global_window (
    .clock                     (core_clock),
    .reset_n                   (core_reset_n),
    .configuration_reset_n     (core_configuration_reset_n),
    .write_block               (core_block),
    .bus_select                (unit_select[0]),
    .bus_write                 (bus_write),
    .bus_address               (bus_address),
    .bus_write_data            (bus_write_data),
    .bus_read_data             (unit_read_data[0 +: 32]),
    .bus_ready                 (unit_ready[0]),
    .converter_pll_locked      (converter_pll_locked),
    .core_pll_locked           (core_pll_locked),
    .sdram_pll_locked          (sdram_pll_locked),
    .observation_clock_ok      (observation_clock_ok),
    .monitor_tripped           (monitor_tripped),
    .monitor_port_release      (port_release),
    .fabric_reset_n            (fabric_reset_n_at_core),
    .observation_reset_n       (observation_reset_n_at_core),
    .sdram_reset_n             (sdram_reset_n_at_core),
    .collision                 ({4'd0, collision_registered[19:16],
                                 4'd0, collision_registered[12 +: 4], 4'd0, collision_registered[8 +: 4],
                                 4'd0, collision_registered[4 +: 4], 4'd0, collision_registered[0 +: 4]}),
    .ordering_event            (late_expansion),
    .memory_collisions         (memory_collisions),
    .fabric_reset_request      (fabric_reset_request),
    .observation_reset_request (observation_reset_request),
    .sdram_reset_request       (sdram_reset_request)
  );

endmodule
