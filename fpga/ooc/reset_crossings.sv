// Scheduler, burst control and one transmit bridge with registered domain resets, for the routed crossing names.
module reset_crossings (
  input  logic         core_clock,
  input  logic         fabric_clock,
  input  logic         board_reset_n,

  input  logic         bus_select,
  input  logic         bus_write,
  input  logic [7:0]   bus_address,
  input  logic [31:0]  bus_write_data,
  input  logic [6:0]   temperature,
  input  logic [31:0]  actuator_sample,
  input  logic         clear_statistics,
  output logic [31:0]  bus_read_data,
  output logic [7:0]   observed,
  output logic [7:0]   core_observed
);

  // DOMAIN RESETS
  logic core_reset_n;
  logic fabric_reset_n;

  synchronizer core_reset_sync (
    .clock (core_clock), .reset_n (board_reset_n), .data_in (1'b1), .data_out (core_reset_n));
  synchronizer fabric_reset_sync (
    .clock (fabric_clock), .reset_n (board_reset_n), .data_in (1'b1), .data_out (fabric_reset_n));

  // SCHEDULE
  logic [31:0] timestamp;
  logic [31:0] next_timestamp;
  logic        transmit_reset_n;
  logic        core_running_at_fabric;
  logic        unit_tick;
  logic        unit_toggle;
  logic        bus_ready;
  logic        slot_boundary;
  logic [11:0] slot_symbol_length;
  logic [3:0]  slot_path_enable;
  logic        slot_observe;
  logic [1:0]  slot_observe_path;
  logic        expand_request;
  logic [7:0]  expand_power;
  logic [6:0]  expand_temperature;
  logic        source_read;
  logic [10:0] source_index;
  logic        symbol_valid;
  logic        symbol_first;
  logic [10:0] symbol_index;
  logic        descriptor_valid;
  logic        descriptor_ready;
  logic [52:0] descriptor;

  timebase fabric_timebase (
    .clock (fabric_clock), .reset_n (fabric_reset_n),
    .timestamp (timestamp), .next_timestamp (next_timestamp), .unit_tick (unit_tick),
    .unit_toggle (unit_toggle));

  synchronizer transmit_reset_sync (
    .clock (fabric_clock), .reset_n (fabric_reset_n), .data_in (1'b1),
    .data_out (transmit_reset_n));
  synchronizer transmit_core_sync (
    .clock (fabric_clock), .reset_n (fabric_reset_n), .data_in (core_reset_n),
    .data_out (core_running_at_fabric));

  slot_scheduler scheduler (
    .clock (core_clock), .reset_n (core_reset_n), .configuration_reset_n (core_reset_n),
    .fabric_reset_n (fabric_reset_n), .write_block (1'b0), .unit_toggle (unit_toggle),
    .bus_select (bus_select), .bus_write (bus_write), .bus_address (bus_address),
    .bus_write_data (bus_write_data), .bus_read_data (bus_read_data), .bus_ready (bus_ready),
    .slot_boundary (slot_boundary), .slot_symbol_length (slot_symbol_length),
    .slot_path_enable (slot_path_enable), .slot_observe (slot_observe),
    .slot_observe_path (slot_observe_path), .temperature (temperature),
    .expand_request (expand_request), .expand_power (expand_power),
    .expand_temperature (expand_temperature), .source_read (source_read),
    .source_index (source_index), .symbol_valid (symbol_valid), .symbol_first (symbol_first),
    .symbol_index (symbol_index), .descriptor_valid (descriptor_valid),
    .descriptor_ready (descriptor_ready), .descriptor (descriptor));

  // BURSTS
  logic        burst_start;
  logic [11:0] burst_length;
  logic [3:0]  burst_path_enable;
  logic        frame_sample;
  logic [3:0]  amplifier_enable;
  logic        transmit_receive_switch;
  logic [1:0]  observation_path_select;
  logic [3:0]  arrival_phase;
  logic        descriptor_overrun;

  burst_control bursts (
    .core_clock (core_clock), .core_reset_n (core_reset_n), .core_write_block (1'b0),
    .descriptor_valid (descriptor_valid), .descriptor_ready (descriptor_ready),
    .descriptor (descriptor), .clock (fabric_clock), .reset_n (fabric_reset_n), .write_block (1'b0),
    .transmit_reset_n (transmit_reset_n), .core_running (core_running_at_fabric),
    .timestamp (timestamp[11:0]), .burst_start (burst_start), .burst_length (burst_length),
    .burst_path_enable (burst_path_enable), .frame_sample (frame_sample),
    .amplifier_enable (amplifier_enable), .transmit_receive_switch (transmit_receive_switch),
    .observation_path_select (observation_path_select), .arrival_phase (arrival_phase),
    .descriptor_overrun (descriptor_overrun));

  // ONE BRIDGE
  logic        core_dropped;
  logic [31:0] transmit_sample;
  logic [9:0]  occupancy;
  logic [9:0]  peak_occupancy;
  logic [15:0] underrun_count;
  logic [15:0] overflow_count;
  logic        buffer_collision;

  transmit_bridge bridge (
    .core_clock (core_clock), .core_reset_n (core_reset_n), .core_write_block (1'b0),
    .slot_boundary (slot_boundary),
    .slot_path_enable (slot_path_enable[0]), .actuator_sample (actuator_sample ^ {21'd0, symbol_index}),
    .actuator_valid (symbol_valid), .actuator_first (symbol_first), .core_dropped (core_dropped),
    .clock (fabric_clock), .reset_n (fabric_reset_n), .write_block (1'b0),
    .transmit_reset_n (transmit_reset_n), .core_running (core_running_at_fabric), .read_slot_next (next_timestamp[0]),
    .burst_start (burst_start), .burst_length (burst_length), .burst_enable (burst_path_enable[0]),
    .transmit_sample (transmit_sample), .clear_statistics (clear_statistics),
    .occupancy (occupancy), .peak_occupancy (peak_occupancy), .underrun_count (underrun_count),
    .overflow_count (overflow_count), .buffer_collision (buffer_collision));

  always_ff @(posedge fabric_clock)
    observed <= {^transmit_sample, ^{occupancy, peak_occupancy, underrun_count, overflow_count},
                 buffer_collision, frame_sample, ^amplifier_enable, transmit_receive_switch,
                 ^{observation_path_select, arrival_phase}, descriptor_overrun};

  always_ff @(posedge core_clock)
    core_observed <= {core_dropped, expand_request, ^expand_power, ^expand_temperature, source_read,
                      ^source_index, slot_observe, ^slot_observe_path} ^ {7'd0, ^slot_symbol_length};
endmodule
