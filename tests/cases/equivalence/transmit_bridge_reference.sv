// Form of transmit_bridge at commit 24aadf7 with the write blocks added, the reference of the equivalence proof.
module transmit_bridge_reference (
  // CORE SIDE
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        core_write_block,
  input  logic        slot_boundary,
  input  logic        slot_path_enable,    // this path's bit
  input  logic [31:0] actuator_sample,
  input  logic        actuator_valid,
  input  logic        actuator_first,
  output logic        core_dropped,        // a sample found the crossing not ready

  // FABRIC SIDE
  input  logic        clock,
  input  logic        reset_n,
  input  logic        write_block,
  input  logic        transmit_reset_n,    // the transmit side's one synchronized release
  input  logic        core_running,        // low in a core reset, fabric clock
  input  logic        read_slot_next,      // timestamp bit 0 of the next cycle
  input  logic        burst_start,
  input  logic [11:0] burst_length,
  input  logic        burst_enable,        // this path's bit
  output logic [31:0] transmit_sample,

  // STATISTICS
  input  logic        clear_statistics,
  output logic [9:0]  occupancy,
  output logic [9:0]  peak_occupancy,
  output logic [15:0] underrun_count,
  output logic [15:0] overflow_count,
  output logic        buffer_collision,
  output logic        collision_toggle     // one change per collision, to the trace trigger
);

  // FABRIC-SIDE RESET
  // A core reset also clears the fabric side, so no burst of a lost symbol
  // is played after a relock. The release is this bridge's own copy of the
  // transmit side's one synchronizer, so every transmit unit leaves reset on
  // the same fabric edge and no reset net spans the right side.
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

  // READ SLOT
  // The bridge's copy of timestamp bit 0 is loaded from the next timestamp
  // and reset with the timebase, so it equals the timestamp in every cycle.
  logic read_slot;                  // high on odd timestamps

  register_copy read_slot_copy (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (read_slot_next),
    .data_out (read_slot)
  );

  // CORE-SIDE GATE
  // The enable is taken over at the symbol's first sample, because the tail
  // of the previous symbol can still be arriving after the boundary.
  logic enable_pending;
  logic enable_active;
  logic write_gate;
  logic crossing_ready;

  assign write_gate   = actuator_valid && (actuator_first ? enable_pending : enable_active);
  assign core_dropped = write_gate && !crossing_ready;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      enable_pending <= 1'b0;
      enable_active  <= 1'b0;
    end else begin
      if (slot_boundary)
        enable_pending <= slot_path_enable;
      if (actuator_valid && actuator_first)
        enable_active <= enable_pending;
    end
  end

  // CROSSING
  // The FIFO's read data is registered before any fabric logic uses it, so
  // the only paths from the core clock end at these flops. Its read side is
  // reset from the copy, so the FIFO's own reset synchronizers differ from
  // those of the other bridges and are not merged with them.
  logic        crossing_valid;
  logic [32:0] crossing_data;
  logic        arrived_valid;
  logic [32:0] arrived;

  async_fifo #(
    .WIDTH (33),
    .DEPTH (8)
  ) crossing (
    .write_clock   (core_clock),
    .write_reset_n (core_reset_n),
    .write_block   (core_write_block),
    .write_valid   (write_gate),
    .write_ready   (crossing_ready),
    .write_data    ({actuator_first, actuator_sample}),
    .read_clock    (clock),
    .read_reset_n  (side_reset_n),
    .read_block    (write_block),
    .read_valid    (crossing_valid),
    .read_ready    (1'b1),
    .read_data     (crossing_data)
  );

  always_ff @(posedge clock or negedge side_reset_n) begin
    if (!side_reset_n) begin
      arrived_valid <= 1'b0;
      arrived       <= '0;
    end else if (!side_running) begin
      arrived_valid <= 1'b0;
      arrived       <= '0;
    end else begin
      arrived_valid <= crossing_valid;
      arrived       <= crossing_data;
    end
  end

  // BUFFER WRITE
  localparam int DEPTH = dpd_pkg::BRIDGE_DEPTH;     // pointers carry one wrap bit

  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic [8:0] first_pointer;
  logic [9:0] write_pointer_next;
  logic [9:0] write_pointer_plus_one;
  logic       symbol_pending;
  logic       full;                 // registered, from the next pointers
  logic       buffer_write;

  assign buffer_write       = arrived_valid && !full;
  assign write_pointer_next = buffer_write ? write_pointer_plus_one : write_pointer;

  // BURST READ
  logic        playing;
  logic [11:0] samples_left;
  logic        start;
  logic        empty;               // registered, from the next pointers
  logic        advance;
  logic [9:0]  read_pointer_next;
  logic [9:0]  read_pointer_plus_one;
  logic [9:0]  first_pointer_plus_one;
  logic        buffer_read;
  logic [8:0]  read_address;
  logic        read_issued;
  logic [31:0] read_data;

  assign start        = burst_start && burst_enable && symbol_pending;
  assign advance      = playing && read_slot && !empty;
  assign buffer_read  = start || advance;
  assign read_address = start ? first_pointer : read_pointer[8:0];

  always_comb begin
    if (start)
      read_pointer_next = first_pointer_plus_one;
    else if (advance)
      read_pointer_next = read_pointer_plus_one;
    else
      read_pointer_next = read_pointer;
  end

  // FLAGS
  // Every pair of candidate pointers is compared at once, and each successor
  // is added to its candidate, so the burst start, the read slot and the
  // buffer write only select results and no compare or carry chain waits for
  // them.
  logic [2:0][9:0] read_candidate;      // held, advanced, restarted
  logic [2:0]      empty_held;          // by read candidate, with no write
  logic [2:0]      empty_written;
  logic [2:0]      full_held;
  logic [2:0]      full_written;
  logic [1:0]      read_choice;

  assign read_candidate = {first_pointer_plus_one, read_pointer_plus_one, read_pointer};
  assign read_choice    = start ? 2'd2 : advance ? 2'd1 : 2'd0;

  for (genvar choice = 0; choice < 3; choice++) begin : g_read
    logic [9:0] wrapped;                // the candidate one buffer ahead

    assign wrapped               = {!read_candidate[choice][9], read_candidate[choice][8:0]};
    assign empty_held[choice]    = write_pointer == read_candidate[choice];
    assign empty_written[choice] = write_pointer_plus_one == read_candidate[choice];
    assign full_held[choice]     = write_pointer == wrapped;
    assign full_written[choice]  = write_pointer_plus_one == wrapped;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  sram_1r1w #(
    .WIDTH (32),
    .DEPTH (DEPTH)
  ) buffer (
    .clock         (clock),
    .read_enable   (buffer_read && !write_block),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (buffer_write && !write_block),
    .write_address (write_pointer[8:0]),
    .write_data    (arrived[31:0]),
    .collision     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  collision_flag #(
    .ADDRESS_BITS (9)
  ) buffer_collision_flag (
    .clock         (clock),
    .reset_n       (side_reset_n),
    .read_enable   (buffer_read),
    .read_address  (read_address),
    .write_enable  (buffer_write),
    .write_address (write_pointer[8:0]),
    .collision     (buffer_collision)
  );

  always_ff @(posedge clock or negedge side_reset_n) begin
    if (!side_reset_n) begin
      write_pointer          <= '0;
      write_pointer_plus_one <= 10'd1;
      read_pointer           <= '0;
      read_pointer_plus_one  <= 10'd1;
      full                   <= 1'b0;
      empty                  <= 1'b1;
      first_pointer          <= '0;
      first_pointer_plus_one <= 10'd1;
      symbol_pending  <= 1'b0;
      playing         <= 1'b0;
      samples_left    <= '0;
      read_issued     <= 1'b0;
      transmit_sample <= '0;
    end else if (!side_running) begin
      write_pointer          <= '0;
      write_pointer_plus_one <= 10'd1;
      read_pointer           <= '0;
      read_pointer_plus_one  <= 10'd1;
      full                   <= 1'b0;
      empty                  <= 1'b1;
      first_pointer          <= '0;
      first_pointer_plus_one <= 10'd1;
      symbol_pending  <= 1'b0;
      playing         <= 1'b0;
      samples_left    <= '0;
      read_issued     <= 1'b0;
      transmit_sample <= '0;
    end else begin
      // The full and empty flags are compared on the next pointers, so that
      // the buffer's enables and its wrapper's bypass registers follow flops.
      // Each pointer keeps its successor in a register, so that the next
      // pointers are multiplexers and no adder lies ahead of the compares.
      write_pointer          <= write_pointer_next;
      write_pointer_plus_one <= buffer_write ? write_pointer_plus_one + 10'd1 : write_pointer_plus_one;
      read_pointer           <= read_pointer_next;
      read_pointer_plus_one  <= start   ? first_pointer_plus_one + 10'd1
                              : advance ? read_pointer_plus_one + 10'd1 : read_pointer_plus_one;
      full                   <= buffer_write ? full_written[read_choice] : full_held[read_choice];
      empty                  <= buffer_write ? empty_written[read_choice] : empty_held[read_choice];

      // buffer write
      if (buffer_write) begin
        if (arrived[32]) begin
          first_pointer          <= write_pointer[8:0];
          first_pointer_plus_one <= write_pointer_plus_one;
          symbol_pending         <= 1'b1;
        end
      end
      if (start && !(buffer_write && arrived[32]))
        symbol_pending <= 1'b0;

      // burst read
      if (start) begin
        playing      <= burst_length > 12'd1;
        samples_left <= burst_length - 12'd1;
      end else if (playing && read_slot) begin
        samples_left <= samples_left - 12'd1;
        playing      <= samples_left > 12'd1;
      end

      read_issued <= buffer_read;
      if (!read_slot)
        transmit_sample <= read_issued ? read_data : 32'd0;

    end
  end

  // COLLISION TOGGLE
  // Each level is held for at least three fabric cycles, longer than a core
  // period, so the core sees every change. A collision during the hold waits
  // in one bit for the next change.
  logic       collision_waiting;
  logic [1:0] collision_hold;               // changed at the end of the last two cycles
  logic       collision_change;

  assign collision_change = (buffer_collision || collision_waiting) && collision_hold == 2'b00;

  always_ff @(posedge clock or negedge side_reset_n) begin
    if (!side_reset_n) begin
      collision_toggle  <= 1'b0;
      collision_waiting <= 1'b0;
      collision_hold    <= '0;
    end else if (!side_running) begin
      collision_toggle  <= 1'b0;
      collision_waiting <= 1'b0;
      collision_hold    <= '0;
    end else begin
      collision_toggle  <= collision_toggle ^ collision_change;
      collision_waiting <= (buffer_collision || collision_waiting) && !collision_change;
      collision_hold    <= {collision_hold[0], collision_change};
    end
  end

  // STATISTICS
  // Counted one cycle late from registered events, to keep them off the
  // buffer control paths.
  logic underrun;
  logic overflow;

  always_ff @(posedge clock or negedge side_reset_n) begin
    if (!side_reset_n) begin
      underrun       <= 1'b0;
      overflow       <= 1'b0;
      occupancy      <= '0;
      peak_occupancy <= '0;
      underrun_count <= '0;
      overflow_count <= '0;
    end else if (!side_running) begin
      underrun       <= 1'b0;
      overflow       <= 1'b0;
      occupancy      <= '0;
      peak_occupancy <= '0;
      underrun_count <= '0;
      overflow_count <= '0;
    end else begin
      underrun  <= (playing && read_slot && empty) || (burst_start && burst_enable && !symbol_pending);
      overflow  <= arrived_valid && full;
      occupancy <= write_pointer - read_pointer;
      if (clear_statistics) begin
        peak_occupancy <= '0;
        underrun_count <= '0;
        overflow_count <= '0;
      end else begin
        if (occupancy > peak_occupancy)
          peak_occupancy <= occupancy;
        if (underrun && underrun_count != 16'hffff)
          underrun_count <= underrun_count + 16'd1;
        if (overflow && overflow_count != 16'hffff)
          overflow_count <= overflow_count + 16'd1;
      end
    end
  end

endmodule
