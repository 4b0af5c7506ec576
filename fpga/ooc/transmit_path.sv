// Fabric side of the transmit path from descriptor to lanes and registers, for out-of-context timing.
module transmit_path (
  input  logic         core_clock,
  input  logic         core_reset_n,
  input  logic         core_block,
  input  logic         fabric_clock,
  input  logic         fabric_reset_n,
  input  logic         fabric_block,

  input  logic         descriptor_valid,
  output logic         descriptor_ready,
  input  logic [52:0]  descriptor,
  input  logic         slot_boundary,
  input  logic [3:0]   slot_path_enable,
  input  logic [127:0] actuator_sample,
  input  logic [3:0]   actuator_valid,
  input  logic [3:0]   actuator_first,
  input  logic         bus_select,
  input  logic         bus_write,
  input  logic [7:0]   bus_address,
  input  logic [31:0]  bus_write_data,

  output logic [63:0]  tx_data_bits,
  output logic [3:0]   tx_clock_bits,
  output logic [3:0]   tx_frame_bits,
  output logic [3:0]   amplifier_enable,
  output logic         transmit_receive_switch,
  output logic [1:0]   observation_path_select,
  output logic [3:0]   core_dropped,
  output logic [3:0]   collision_toggle,
  output logic [31:0]  bus_read_data,
  output logic         bus_ready
);

  // The instance names are the subsystem's, so that the netlist check of the
  // register copies reads this netlist as it reads the whole design.
  logic [39:0]  occupancy;
  logic [39:0]  peak_occupancy;
  logic [63:0]  underrun_count;
  logic [63:0]  overflow_count;
  logic [3:0]   buffer_collision;
  logic [3:0]   arrival_phase;
  logic         descriptor_overrun;
  logic         clear_statistics;

  logic [31:0]  timestamp;
  logic [31:0]  next_timestamp;
  logic         transmit_reset_n;
  logic         core_running_at_fabric;
  logic         unit_tick;
  logic         unit_toggle;
  logic         burst_start;
  logic [11:0]  burst_length;
  logic [3:0]   burst_path_enable;
  logic         frame_sample;
  logic [127:0] transmit_sample;

  timebase fabric_timebase (
    .clock          (fabric_clock),
    .reset_n        (fabric_reset_n),
    .timestamp      (timestamp),
    .next_timestamp (next_timestamp),
    .unit_tick      (unit_tick),
    .unit_toggle    (unit_toggle)
  );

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
    .amplifier_enable        (amplifier_enable),
    .transmit_receive_switch (transmit_receive_switch),
    .observation_path_select (observation_path_select),
    .arrival_phase           (arrival_phase),
    .descriptor_overrun      (descriptor_overrun)
  );

  for (genvar path = 0; path < 4; path++) begin : path_bridge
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
    .bus_select         (bus_select),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_write_data     (bus_write_data),
    .bus_read_data      (bus_read_data),
    .bus_ready          (bus_ready),
    .core_dropped       (core_dropped),
    .status_current     (),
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

endmodule
