`timescale 1ps/1ps
// Transmit chain from the schedule to the lanes, checked against the boundary ticks.
module transmit_chain_tb;

  // CLOCKS
  // 16 fabric cycles last exactly 7 core cycles, as with the core PLL locked.
  localparam int STEP = 581;            // ps, a fabric half period is 7 steps
  parameter int CORE_PHASE = 0;          // ps, core clock offset
  parameter int ACTUATOR_LATENCY = 8;    // core cycles, as gain_actuator
  parameter int BAD_OFFSET = 0;          // nonzero plants a wrong expected offset

  logic fabric_clock = 0;
  logic core_clock = 0;
  initial forever #(STEP * 7) fabric_clock = !fabric_clock;
  initial begin
    #(CORE_PHASE);
    forever #(STEP * 16) core_clock = !core_clock;
  end

  int errors = 0;

  logic fabric_reset_n = 0;
  logic core_reset_n = 0;
  logic configuration_reset_n = 0;
  logic fabric_block = 0;               // write blocks, raised ahead of a reset alone
  logic core_block = 0;

  // TIMEBASE AND SCHEDULER
  logic [31:0] timestamp;
  logic [31:0] next_timestamp;
  logic        unit_tick;
  logic        unit_toggle;

  timebase timebase (
    .clock          (fabric_clock),
    .reset_n        (fabric_reset_n),
    .timestamp      (timestamp),
    .next_timestamp (next_timestamp),
    .unit_tick      (unit_tick),
    .unit_toggle    (unit_toggle)
  );

  // TRANSMIT RESET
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

  logic        bus_select = 0;
  logic        bus_write = 0;
  logic [7:0]  bus_address = 0;
  logic [31:0] bus_write_data = 0;
  logic [31:0] bus_read_data;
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
  logic [6:0]  temperature = 7'd40;

  slot_scheduler scheduler (
    .clock                 (core_clock),
    .reset_n               (core_reset_n),
    .configuration_reset_n (configuration_reset_n),
    .fabric_reset_n        (fabric_reset_n),
    .write_block           (1'b0),
    .unit_toggle           (unit_toggle),
    .bus_select            (bus_select),
    .bus_write             (bus_write),
    .bus_address           (bus_address),
    .bus_write_data        (bus_write_data),
    .bus_read_data         (bus_read_data),
    .bus_ready             (bus_ready),
    .slot_boundary         (slot_boundary),
    .slot_symbol_length    (slot_symbol_length),
    .slot_path_enable      (slot_path_enable),
    .slot_observe          (slot_observe),
    .slot_observe_path     (slot_observe_path),
    .temperature           (temperature),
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

  // SLOT NUMBER AND ACTUATOR STAND-IN
  // Each sample carries its path, slot number and index, so the lanes can be
  // checked without a model.
  int          slot_number = 0;
  logic [ACTUATOR_LATENCY-1:0] valid_line = 0;
  logic [ACTUATOR_LATENCY-1:0] first_line = 0;
  logic [ACTUATOR_LATENCY-1:0][10:0] index_line = 0;
  logic [ACTUATOR_LATENCY-1:0][7:0]  slot_line = 0;

  logic [1:0][7:0] source_slot = 0;

  always @(posedge core_clock) begin
    if (slot_boundary)
      slot_number <= slot_number + 1;
    source_slot <= {source_slot[0], 8'(slot_number + (slot_boundary ? 1 : 0))};
    valid_line <= {valid_line, symbol_valid};
    first_line <= {first_line, symbol_first};
    index_line <= {index_line, symbol_index};
    slot_line  <= {slot_line, source_slot[1]};
  end

  // REAL ACTUATOR ON PATH 0
  // Its valid and first flags must match the stand-in's delay line and the
  // bridge's gate, so the stand-in keeps the RTL's latency. The tables are
  // reported ready about 300 core cycles after each expansion request.
  logic       tables_ready = 0;
  int         expansion_wait = 0;
  logic       real_valid;
  logic       real_first;
  logic       late_expansion;
  int         real_samples = 0;
  int         late_expansions = 0;

  always @(posedge core_clock) begin
    if (expand_request) begin
      tables_ready   <= 0;
      expansion_wait <= 300;
    end else if (expansion_wait == 1) begin
      tables_ready   <= 1;
      expansion_wait <= 0;
    end else if (expansion_wait > 0)
      expansion_wait <= expansion_wait - 1;
  end

  gain_actuator actuator (
    .core_clock      (core_clock),
    .core_reset_n    (core_reset_n),
    .write_block     (1'b0),
    .slot_boundary   (slot_boundary),
    .path_enable     (slot_path_enable[0]),
    .symbol_valid    (symbol_valid),
    .symbol_first    (symbol_first),
    .input_sample    (32'd0),
    .table_write     (4'd0),
    .table_index     (32'd0),
    .table_entry     (144'd0),
    .tables_ready    (tables_ready),
    .actuator_sample (),
    .actuator_valid  (real_valid),
    .actuator_first  (real_first),
    .late_expansion  (late_expansion),
    .table_collision ()
  );

  // OPERATING POINT
  // Powers above 224 and temperatures above 96 must reach the expander clamped.
  logic [255:0] powers_seen = 0;
  int           temperature_clamps = 0;
  logic [6:0]   temperature_at_boundary;

  always @(posedge core_clock) begin
    if (slot_boundary)
      temperature_at_boundary <= temperature;
    if (expand_request) begin
      powers_seen[expand_power] <= 1;
      if (expand_temperature != (temperature_at_boundary > 96 ? 7'd96 : temperature_at_boundary)) begin
        $display("ERROR expansion temperature %0d for a sensor value of %0d", expand_temperature,
                 temperature_at_boundary);
        errors++;
      end
      if (temperature_at_boundary > 96)
        temperature_clamps++;
    end
  end

  function automatic logic [31:0] expected_sample(input int path, input int slot, input int index);
    expected_sample = {2'(path), 1'b1, 5'(slot), 8'hA5 ^ 8'(index), 5'(index >> 8), 11'(index)};
  endfunction

  // BRIDGES AND PORT
  logic [3:0] bridge_first_write;
  logic        burst_start;
  logic [11:0] burst_length;
  logic [3:0]  burst_path_enable;
  logic        frame_sample;
  logic [3:0]  amplifier_enable;
  logic        transmit_receive_switch;
  logic [1:0]  observation_path_select;
  logic [3:0]  arrival_phase;
  logic        descriptor_overrun;

  burst_control burst_control (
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

  logic [127:0] transmit_sample;
  logic [3:0]   core_dropped;
  logic [39:0]  occupancy;
  logic [39:0]  peak_occupancy;
  logic [63:0]  underrun_count;
  logic [63:0]  overflow_count;
  logic [3:0]   buffer_collision;
  logic         clear_statistics = 0;

  for (genvar gp = 0; gp < 4; gp++) begin : g_path
    logic [31:0] actuator_sample;
    assign actuator_sample = {2'(gp), 1'b1, 5'(slot_line[ACTUATOR_LATENCY-1]),
                              8'hA5 ^ index_line[ACTUATOR_LATENCY-1][7:0],
                              5'(index_line[ACTUATOR_LATENCY-1] >> 8), index_line[ACTUATOR_LATENCY-1]};
    transmit_bridge bridge (
      .core_clock       (core_clock),
      .core_reset_n     (core_reset_n),
      .core_write_block (core_block),
      .slot_boundary    (slot_boundary),
      .slot_path_enable (slot_path_enable[gp]),
      .actuator_sample  (actuator_sample),
      .actuator_valid   (valid_line[ACTUATOR_LATENCY-1]),
      .actuator_first   (first_line[ACTUATOR_LATENCY-1]),
      .core_dropped     (core_dropped[gp]),
      .clock            (fabric_clock),
      .reset_n          (fabric_reset_n),
      .write_block      (fabric_block),
      .transmit_reset_n (transmit_reset_n),
      .core_running     (core_running_at_fabric),
      .read_slot_next   (next_timestamp[0]),
      .burst_start      (burst_start),
      .burst_length     (burst_length),
      .burst_enable     (burst_path_enable[gp]),
      .transmit_sample  (transmit_sample[gp*32 +: 32]),
      .clear_statistics (clear_statistics),
      .occupancy        (occupancy[gp*10 +: 10]),
      .peak_occupancy   (peak_occupancy[gp*10 +: 10]),
      .underrun_count   (underrun_count[gp*16 +: 16]),
      .overflow_count   (overflow_count[gp*16 +: 16]),
      .buffer_collision (buffer_collision[gp])
    );
    assign bridge_first_write[gp] = bridge.buffer_write && bridge.arrived[32];
  end

  always @(posedge core_clock) begin
    #1;
    if (core_reset_n) begin
      if (real_valid !== g_path[0].bridge.write_gate || (real_valid && !valid_line[ACTUATOR_LATENCY-1])
          || real_first !== (real_valid && first_line[ACTUATOR_LATENCY-1])) begin
        if (errors < 20)
          $display("ERROR actuator valid %b first %b, stand-in valid %b first %b, bridge gate %b at %0t",
                   real_valid, real_first, valid_line[ACTUATOR_LATENCY-1], first_line[ACTUATOR_LATENCY-1],
                   g_path[0].bridge.write_gate, $time);
        errors++;
      end
      if (real_valid) real_samples++;
      if (late_expansion) late_expansions++;
    end
  end

  logic [63:0] tx_data_bits;
  logic [3:0]  tx_clock_bits;
  logic [3:0]  tx_frame_bits;

  transmit_port port (
    .clock           (fabric_clock),
    .reset_n         (fabric_reset_n),
    .load_high_next  (next_timestamp[0]),
    .transmit_sample (transmit_sample),
    .frame_sample    (frame_sample),
    .tx_data_bits    (tx_data_bits),
    .tx_clock_bits   (tx_clock_bits),
    .tx_frame_bits   (tx_frame_bits)
  );

  // REGISTER ACCESS
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    @(posedge core_clock);
    bus_select <= 1; bus_write <= 1; bus_address <= address; bus_write_data <= data;
    do @(posedge core_clock); while (!bus_ready);
    bus_select <= 0; bus_write <= 0;
  endtask

  task automatic write_entry(input int entry, input int units, input int samples,
                             input int power, input int paths, input int transmit);
    write_register(8'h80 + 8'(2 * entry), {4'd0, 12'(samples), 4'd0, 12'(units)});
    write_register(8'h81 + 8'(2 * entry), {15'd0, 1'(transmit), 1'b0, 2'd0, 1'b0, 4'(paths), 8'(power)});
  endtask

  // CHECKS
  int bursts = 0;
  int boundary_tick [$];
  int length_queue [$];
  int slot_queue [$];
  int paths_queue [$];
  int latest_tick = 0;
  int first_write_latency = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;

  always @(posedge fabric_clock)
    if (unit_tick) latest_tick = timestamp;

  // The boundary's tick is the latest tick at the core boundary edge.
  logic reset_seen = 0;

  always @(negedge core_reset_n or negedge fabric_reset_n) begin
    reset_seen = 1;
    boundary_tick.delete();
    length_queue.delete();
    slot_queue.delete();
    paths_queue.delete();
  end

  always @(posedge core_clock)
    if (slot_boundary) begin
      boundary_tick.push_back(latest_tick);
      length_queue.push_back(slot_symbol_length);
      slot_queue.push_back(slot_number);
      paths_queue.push_back(slot_path_enable);
    end

  // Descriptor arrival within the unit of its tick
  int arrival_min = 16;
  int arrival_max = -1;
  always @(posedge fabric_clock)
    if (burst_control.arrival) begin
      int phase;
      phase = int'(timestamp[3:0]);
      if (phase < arrival_min) arrival_min = phase;
      if (phase > arrival_max) arrival_max = phase;
    end

  // First buffer write of each symbol after its tick
  int last_boundary_tick = 0;
  always @(posedge core_clock)
    if (slot_boundary) last_boundary_tick = latest_tick;
  always @(posedge fabric_clock)
    for (int p = 0; p < 4; p++)
      if (bridge_first_write[p] && timestamp - last_boundary_tick > first_write_latency)
        first_write_latency = timestamp - last_boundary_tick;

  // Burst check: frame start time, samples on every lane, gap zero.
  task automatic check_burst();
    int tick, length, slot, paths, start_time;
    // Idle slots have no burst.
    do begin
      if (boundary_tick.size() == 0) begin
        $display("ERROR burst at %0d without a boundary", timestamp);
        errors++;
        return;
      end
      tick = boundary_tick.pop_front();
      length = length_queue.pop_front();
      slot = slot_queue.pop_front() + 1;
      paths = paths_queue.pop_front();
    end while (paths == 0);
    start_time = timestamp;
    reset_seen = 0;
    if (start_time - tick != dpd_pkg::TX_OFFSET + BAD_OFFSET) begin
      $display("ERROR burst of slot %0d starts %0d cycles after its tick", slot, start_time - tick);
      errors++;
    end
    if (start_time - tick < latency_min) latency_min = start_time - tick;
    if (start_time - tick > latency_max) latency_max = start_time - tick;
    for (int i = 0; i < length; i++) begin
      logic [63:0] high_bits, low_bits;
      if (i > 0) begin
        @(posedge fabric_clock);
        #1;
      end
      if (reset_seen) return;
      high_bits = tx_data_bits;
      if (tx_frame_bits !== 4'b1111) begin
        $display("ERROR frame high nibble at sample %0d of slot %0d is %b", i, slot, tx_frame_bits);
        errors++;
      end
      @(posedge fabric_clock);
      #1;
      low_bits = tx_data_bits;
      if (reset_seen) return;
      if (tx_frame_bits !== 4'b0000) begin
        $display("ERROR frame low nibble at sample %0d of slot %0d", i, slot);
        errors++;
      end
      for (int p = 0; p < 4; p++) begin
        logic [31:0] received, expected;
        for (int lane = 0; lane < 4; lane++)
          received[(3-lane)*8 +: 8] = {high_bits[p*16 + lane*4 +: 4], low_bits[p*16 + lane*4 +: 4]};
        expected = paths[p] ? expected_sample(p, slot, i) : 32'd0;
        if (received !== expected) begin
          if (errors < 20)
            $display("ERROR path %0d sample %0d of slot %0d: %h, expected %h", p, i, slot, received, expected);
          errors++;
        end
      end
    end
    bursts++;
  endtask

  // The transmit side learns of a core reset through a synchronizer and its
  // own register copy, so a burst goes on for at most four fabric cycles of
  // the reset and the lanes are zero after that.
  logic checking = 0;
  logic fabric_was_running = 0;
  int core_reset_cycles = 0;
  logic core_reset_settled;

  assign core_reset_settled = !core_reset_n && core_reset_cycles > 4;

  always @(posedge fabric_clock) fabric_was_running <= fabric_reset_n;
  always @(posedge fabric_clock) core_reset_cycles <= core_reset_n ? 0 : core_reset_cycles + 1;

  initial begin
    @(posedge fabric_reset_n);
    forever begin
      @(posedge fabric_clock);
      #1;
      if (!core_reset_n && !core_reset_settled) begin
        // lanes may still carry the cut burst
      end else if (core_reset_settled && (tx_data_bits != 64'd0 || tx_frame_bits != 4'b0000)) begin
        $display("ERROR lanes not zero %0d fabric cycles into a core reset", core_reset_cycles);
        errors++;
      end else if (tx_frame_bits == 4'b1111) begin
        checking = 1;
        check_burst();
        checking = 0;
      end else if (tx_data_bits != 64'd0 && core_reset_n && fabric_reset_n) begin
        $display("ERROR data in the gap at %0d", timestamp);
        errors++;
      end
      if (tx_clock_bits !== 4'b1010 && fabric_reset_n && fabric_was_running) begin
        $display("ERROR clock lane %b at %0t", tx_clock_bits, $time);
        errors++;
      end
    end
  end

  // Slot-timed outputs: the amplifier enables lead the burst by 16 cycles.
  localparam int AMPLIFIER_DELTA = -16;
  int amplifier_time [$];
  int amplifier_state [$];
  int amplifier_checks = 0;
  logic [3:0] amplifier_before = 0;
  logic [3:0] amplifier_expected = 0;

  always @(negedge core_reset_n or negedge fabric_reset_n) begin
    amplifier_expected = 0;
    amplifier_time.delete();
    amplifier_state.delete();
  end

  always @(posedge core_clock)
    if (slot_boundary) begin
      amplifier_time.push_back(latest_tick + dpd_pkg::TX_OFFSET + AMPLIFIER_DELTA);
      amplifier_state.push_back(slot_path_enable);
    end else if (scheduler.stopping) begin
      amplifier_time.push_back(latest_tick + dpd_pkg::TX_OFFSET + AMPLIFIER_DELTA);
      amplifier_state.push_back(0);
    end

  // STOP
  // At the boundary after RUN is cleared every output goes idle at its own
  // delta after the offset, once the last burst is over.
  localparam int SWITCH_DELTA = 24;
  localparam int SELECT_DELTA = -40;
  int stops = 0;
  int stop_time = -1;
  int stop_switch_falls = 0;
  logic stopped = 0;
  int idle_checked = 0;

  always @(posedge core_clock)
    if (scheduler.stopping) begin
      stop_time = latest_tick + dpd_pkg::TX_OFFSET;
      stops++;
    end

  always @(posedge fabric_clock) begin
    #1;
    if (stop_time >= 0 && timestamp == stop_time + AMPLIFIER_DELTA && (checking || frame_sample)) begin
      $display("ERROR amplifiers drop at %0d while a burst plays", timestamp);
      errors++;
    end
    if (stop_time >= 0 && timestamp == stop_time + SWITCH_DELTA - 1 && transmit_receive_switch)
      stop_switch_falls++;
    if (stop_time >= 0 && timestamp == stop_time + SWITCH_DELTA && transmit_receive_switch !== 0) begin
      $display("ERROR switch still in transmit at %0d after the stop", timestamp);
      errors++;
    end
    if (stop_time >= 0 && timestamp == stop_time + SELECT_DELTA && observation_path_select !== 0) begin
      $display("ERROR path select %0d at %0d after the stop", observation_path_select, timestamp);
      errors++;
    end
    if (stop_time >= 0 && timestamp > stop_time + 1024) begin
      stop_time = -1;
      stopped = 1;
    end
    if (stopped) idle_checked++;
    if (stopped && (amplifier_enable != 0 || transmit_receive_switch || frame_sample)) begin
      $display("ERROR output active at %0d while stopped", timestamp);
      errors++;
      stopped = 0;
    end
  end

  always @(posedge fabric_clock) begin
    #1;
    if (amplifier_time.size() > 0 && timestamp == amplifier_time[0] - 1) begin
      amplifier_before = amplifier_enable;
    end
    if (amplifier_time.size() > 0 && timestamp == amplifier_time[0]) begin
      if (amplifier_enable != amplifier_state[0] || amplifier_before != amplifier_expected) begin
        $display("ERROR amplifier enables %b at %0d, expected %b", amplifier_enable, timestamp, amplifier_state[0]);
        errors++;
      end
      amplifier_expected = amplifier_state[0];
      void'(amplifier_time.pop_front());
      void'(amplifier_state.pop_front());
      amplifier_checks++;
    end
  end

  // STIMULUS
  initial begin
    #(STEP * 100);
    configuration_reset_n = 1;
    fabric_reset_n = 1;
    #(STEP * 37);
    core_reset_n = 1;
    repeat (10) @(posedge core_clock);

    write_entry(0, 48, 336, 10, 4'b1111, 1);
    write_entry(1, 300, 2048, 200, 4'b0101, 1);
    write_entry(2, 48, 1, 100, 4'b1111, 1);
    write_entry(3, 300, 2048, 255, 4'b1111, 1);
    write_entry(4, 60, 100, 30, 4'b1010, 0);
    write_register(8'h02, 5);
    write_register(8'h03, 32'h3f0);    // amplifiers lead by 16
    write_register(8'h04, SWITCH_DELTA);
    write_register(8'h05, 10'(SELECT_DELTA));
    write_register(8'h00, 1);

    repeat (9000) @(posedge core_clock);

    // Core reset alone in mid-traffic, released in the first cycle after
    core_block <= 1'b1;
    repeat (2) @(posedge core_clock);
    core_reset_n = 0;
    repeat (2) @(posedge core_clock);
    core_block <= 1'b0;
    @(posedge core_clock);
    core_reset_n = 1;
    repeat (9000) @(posedge core_clock);

    // Fabric reset alone restarts the timebase and with it the schedule.
    @(negedge fabric_clock);
    fabric_block = 1;
    repeat (2) @(negedge fabric_clock);
    fabric_reset_n = 0;
    repeat (2) @(negedge fabric_clock);
    fabric_block = 0;
    repeat (3) @(negedge fabric_clock);
    fabric_reset_n = 1;
    repeat (9000) @(posedge core_clock);

    // Stop in the slot of entry 0, so the slot that would follow transmits,
    // stay idle, then restart with a sensor value above the grid.
    do @(posedge core_clock); while (!(slot_boundary && scheduler.index_next == 6'd1));
    write_register(8'h00, 0);
    repeat (5000) @(posedge core_clock);
    stopped = 0;
    temperature = 7'd120;
    write_register(8'h00, 1);
    repeat (9000) @(posedge core_clock);

    $display("amplifier edges checked %0d, descriptor arrival at %0d to %0d cycles after the tick",
             amplifier_checks, arrival_min, arrival_max);
    if (arrival_max > 15 || arrival_max < 0) begin
      $display("ERROR descriptor arrival outside its unit");
      errors++;
    end
    $display("bursts %0d, latency %0d to %0d, first write %0d cycles after the tick, peak %0d %0d %0d %0d",
             bursts, latency_min, latency_max, first_write_latency,
             peak_occupancy[9:0], peak_occupancy[19:10], peak_occupancy[29:20], peak_occupancy[39:30]);
    if (underrun_count != 0 || overflow_count != 0) begin
      $display("ERROR underruns %h overflows %h", underrun_count, overflow_count);
      errors++;
    end
    $display("actuator samples %0d, late expansions %0d, stops %0d with %0d switch falls, temperature clamps %0d",
             real_samples, late_expansions, stops, stop_switch_falls, temperature_clamps);
    if (real_samples == 0 || late_expansions != 0) begin
      $display("ERROR actuator check without samples or with late expansions");
      errors++;
    end
    if (stops != 1 || idle_checked == 0 || temperature_clamps == 0) begin
      $display("ERROR stop or temperature clamp not exercised");
      errors++;
    end
    if (powers_seen != (256'd1 << 10 | 256'd1 << 200 | 256'd1 << 100 | 256'd1 << 224 | 256'd1 << 30)) begin
      $display("ERROR expansion powers seen %h", powers_seen);
      errors++;
    end
    if (bursts < 8) begin
      $display("ERROR only %0d bursts", bursts);
      errors++;
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL with %0d errors", errors);
    $finish;
  end

endmodule
