// Fabric-side timing of bursts, frame and slot-timed outputs from the burst descriptors.
module burst_control (
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        core_write_block,
  input  logic        descriptor_valid,
  output logic        descriptor_ready,
  input  logic [52:0] descriptor,

  input  logic        clock,
  input  logic        reset_n,
  input  logic        write_block,
  input  logic        transmit_reset_n,    // the transmit side's one synchronized release
  input  logic        core_running,        // low in a core reset, fabric clock
  input  logic [11:0] timestamp,           // low bits of the timebase

  // BURST
  output logic        burst_start,         // three cycles before the first bit
  output logic [11:0] burst_length,
  output logic [3:0]  burst_path_enable,
  output logic        frame_sample,        // one cycle ahead of the frame lane

  // SLOT-TIMED OUTPUTS
  output logic [3:0]  amplifier_enable,
  output logic        transmit_receive_switch,
  output logic [1:0]  observation_path_select,

  // STATUS
  output logic [3:0]  arrival_phase,       // timestamp modulo 16 at the last arrival
  output logic        descriptor_overrun
);

  localparam int OFFSET = dpd_pkg::TX_OFFSET;          // a whole number of units
  localparam int EVENTS = 5;

  // FABRIC-SIDE RESET
  // A core reset also clears the fabric side, so no burst of a lost symbol
  // is played after a relock. The release is a copy of the transmit side's
  // one synchronizer, as in each bridge.
  logic side_reset_n;

  register_copy side_reset_copy (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (transmit_reset_n),
    .data_out (side_reset_n)
  );

  // The core reset arrives as a level in the fabric clock and clears the
  // fabric side synchronously, from this unit's own copy of it.
  logic side_running;

  register_copy core_running_copy (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (core_running),
    .data_out (side_running)
  );

  // DESCRIPTOR CROSSING
  // The fabric end is reset from the copy, so the handshake's own reset
  // synchronizers differ from those of the other transmit units and are not
  // merged with them.
  logic        arrival;
  logic [52:0] arrived;

  /* verilator lint_off PINCONNECTEMPTY */
  toggle_handshake #(
    .WIDTH (53)
  ) descriptor_crossing (
    .source_clock        (core_clock),
    .source_reset_n      (core_reset_n),
    .source_block        (core_write_block),
    .source_valid        (descriptor_valid),
    .source_ready        (descriptor_ready),
    .source_data         (descriptor),
    .destination_clock   (clock),
    .destination_reset_n (side_reset_n),
    .destination_block   (write_block),
    .destination_valid   (arrival),
    .destination_data    (arrived),
    .destination_running ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // EVENT TIMES
  // Every event lies within 2,048 cycles of the boundary tick, so twelve
  // timestamp bits identify its cycle without ambiguity. The times are worked
  // out in the cycle after the arrival, from registers, to keep the adders
  // off the arrival path.
  logic       placing;
  logic [7:0] first_bit_unit;
  logic [11:0] first_bit_time;
  logic [EVENTS-1:0][11:0] arrived_times;

  // A descriptor arrives 10 to 14 cycles after its tick. It is assigned to
  // the tick at least 4 cycles back, which centres the 16-cycle window on the
  // arrival spread instead of leaving 1 cycle of margin at its end.
  always_ff @(posedge clock or negedge side_reset_n) begin
    if (!side_reset_n) begin
      placing        <= 1'b0;
      first_bit_unit <= '0;
      arrival_phase  <= '0;
    end else if (!side_running) begin
      placing        <= 1'b0;
      first_bit_unit <= '0;
      arrival_phase  <= '0;
    end else begin
      placing <= arrival;
      if (arrival) begin
        first_bit_unit <= timestamp[11:4] + 8'(OFFSET >> 4) - {7'd0, timestamp[3:0] < 4'd4};
        arrival_phase  <= timestamp[3:0];
      end
    end
  end

  assign first_bit_time = {first_bit_unit, 4'd0};

  assign arrived_times[0] = first_bit_time - 12'd3;                             // burst start
  assign arrived_times[1] = first_bit_time - 12'd1;                             // frame
  assign arrived_times[2] = first_bit_time + {{2{arrived[32]}}, arrived[32:23]};  // amplifiers
  assign arrived_times[3] = first_bit_time + {{2{arrived[42]}}, arrived[42:33]};  // switch
  assign arrived_times[4] = first_bit_time + {{2{arrived[52]}}, arrived[52:43]};  // select

  // PENDING DESCRIPTORS
  // A lagged output of one slot can still be pending when the next slot's
  // descriptor arrives, so two descriptors are held. Each event is compared
  // with the next cycle's timestamp, because the outputs are registered.
  logic [1:0][EVENTS-1:0][11:0] event_time;
  logic [1:0][EVENTS-1:0]       armed;
  logic [1:0][22:0]             state;
  logic [1:0][EVENTS-1:0]       fire;
  logic [11:0]                  timestamp_next;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    for (genvar e = 0; e < EVENTS; e++) begin : g_event
      assign fire[entry][e] = armed[entry][e] && event_time[entry][e] == timestamp_next;
    end
  end

  always_ff @(posedge clock or negedge side_reset_n) begin
    if (!side_reset_n) begin
      timestamp_next     <= '0;
      event_time         <= '0;
      armed              <= '0;
      state              <= '0;
      descriptor_overrun <= 1'b0;
    end else if (!side_running) begin
      timestamp_next     <= '0;
      event_time         <= '0;
      armed              <= '0;
      state              <= '0;
      descriptor_overrun <= 1'b0;
    end else begin
      timestamp_next     <= timestamp + 12'd2;
      armed              <= armed & ~fire;
      descriptor_overrun <= 1'b0;
      if (placing) begin
        event_time[0]      <= event_time[1];
        armed[0]           <= armed[1] & ~fire[1];
        state[0]           <= state[1];
        event_time[1]      <= arrived_times;
        armed[1]           <= '1;
        state[1]           <= arrived[22:0];
        descriptor_overrun <= |(armed[0] & ~fire[0]);
      end
    end
  end

  // OUTPUTS
  // Descriptor state: {select[22:21], switch[20], amplifiers[19:16],
  // burst paths[15:12], symbol length[11:0]}.
  logic [12:0] frame_left;
  logic [EVENTS-1:0]       fired;
  logic [EVENTS-1:0][22:0] fired_state;

  // Entry 1 is the newer one, so it wins if both fire in one cycle.
  for (genvar e = 0; e < EVENTS; e++) begin : g_fired
    assign fired[e]       = fire[0][e] || fire[1][e];
    assign fired_state[e] = fire[1][e] ? state[1] : state[0];
  end

  assign frame_sample = frame_left != 13'd0;

  always_ff @(posedge clock or negedge side_reset_n) begin
    if (!side_reset_n) begin
      burst_start             <= 1'b0;
      burst_length            <= '0;
      burst_path_enable       <= '0;
      frame_left              <= '0;
      amplifier_enable        <= '0;
      transmit_receive_switch <= 1'b0;
      observation_path_select <= '0;
    end else if (!side_running) begin
      burst_start             <= 1'b0;
      burst_length            <= '0;
      burst_path_enable       <= '0;
      frame_left              <= '0;
      amplifier_enable        <= '0;
      transmit_receive_switch <= 1'b0;
      observation_path_select <= '0;
    end else begin
      burst_start <= 1'b0;
      if (frame_left != 13'd0)
        frame_left <= frame_left - 13'd1;

      if (fired[0]) begin
        burst_start       <= 1'b1;
        burst_length      <= fired_state[0][11:0];
        burst_path_enable <= fired_state[0][15:12];
      end
      if (fired[1] && fired_state[1][15:12] != 4'd0)
        frame_left <= {fired_state[1][11:0], 1'b0};
      if (fired[2])
        amplifier_enable <= fired_state[2][19:16];
      if (fired[3])
        transmit_receive_switch <= fired_state[3][20];
      if (fired[4])
        observation_path_select <= fired_state[4][22:21];
    end
  end

endmodule
