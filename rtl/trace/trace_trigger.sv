// Event trigger that ends a ring capture a programmed number of blocks after a chosen event.
module trace_trigger (
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        fabric_reset_n,
  input  logic        write_block,             // core write block

  // EVENTS
  input  logic [13:0] trigger_events,          // {bank_events, tracker_events}
  input  logic [3:0]  trigger_late_expansion,
  input  logic [3:0]  trigger_table_collision,
  input  logic        trigger_bank_collision,
  input  logic [3:0]  collision_toggle,        // fabric clock, one per transmit bridge
  input  logic [6:0]  trigger_set,             // {writeback_path, writeback_set}

  // SETTINGS
  input  logic        settings_write,          // 0x08 bits 12:0
  input  logic        post_write,              // 0x09
  input  logic        arm,
  input  logic        stop,
  input  logic [19:0] write_data,
  input  logic        write_zero,              // write_data is zero
  output logic [12:0] settings,
  output logic [19:0] post_blocks,

  // CAPTURE
  input  logic        capture_running,
  input  logic        word_taken,              // this cycle's probe word enters the record
  input  logic        block_end,
  input  logic        memory_lost,             // memory reset seen, or an entry FIFO overflow
  input  logic [16:0] ring_groups,             // ring length in groups of eight blocks
  input  logic [19:0] timestamp,
  output logic        post_end,                // the capture ends with this block

  // STATUS
  output logic        armed,
  output logic        fired,
  output logic        disarmed_by_reset,
  output logic [19:0] latched_slot,
  output logic [19:0] latched_count
);

  // SETTINGS
  // Events 0, 1, 2, 5, 6, 10, 11 and 12 concern the set on the shared
  // write-back bus, and only they take the set qualifier. The path mask and
  // the set qualifier enable are decoded as the settings are written.
  localparam logic [31:0] SET_EVENTS = 32'h0000_1c67;

  logic [4:0] event_number;
  logic       qualify;
  logic [1:0] qualifier_path;
  logic [4:0] qualifier_set;
  logic [3:0] path_mask;
  logic       set_qualified;
  logic       post_zero;

  assign settings = {qualifier_set, qualifier_path, qualify, event_number};

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      event_number   <= '0;
      qualify        <= 1'b0;
      qualifier_path <= '0;
      qualifier_set  <= '0;
      path_mask      <= 4'b1111;
      set_qualified  <= 1'b0;
      post_blocks    <= '0;
      post_zero      <= 1'b1;
    end else begin
      if (settings_write) begin
        {qualifier_set, qualifier_path, qualify, event_number} <= write_data[12:0];
        path_mask     <= write_data[5] ? 4'b0001 << write_data[7:6] : 4'b1111;
        set_qualified <= write_data[5] && SET_EVENTS[write_data[4:0]];
      end
      if (post_write) begin
        post_blocks <= write_data;
        post_zero   <= write_zero;
      end
    end
  end

  // COLLISION TOGGLES
  // The bridges' toggles return to zero in a fabric reset. The core end
  // catches the reset at once in one synchronizer cell and takes it into
  // the core clock through a second, while each toggle passes one register
  // more, so the reset is seen no later than the toggle's return. No change
  // is taken until the reset has been seen released, and the last value
  // restarts from zero, so neither edge of a fabric reset reads as a change.
  logic       collision_caught;
  logic       collision_running;
  logic [3:0] toggle_seen;
  logic [3:0] toggle_held;
  logic [3:0] toggle_last;
  logic [3:0] collision_change;

  synchronizer collision_catch_sync (
    .clock    (core_clock),
    .reset_n  (fabric_reset_n),
    .data_in  (1'b1),
    .data_out (collision_caught)
  );

  synchronizer collision_reset_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (collision_caught),
    .data_out (collision_running)
  );

  for (genvar path = 0; path < 4; path++) begin : path_toggle
    synchronizer toggle_sync (
      .clock    (core_clock),
      .reset_n  (core_reset_n),
      .data_in  (collision_toggle[path]),
      .data_out (toggle_seen[path])
    );
  end

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      toggle_held <= '0;
      toggle_last <= '0;
    end else begin
      toggle_held <= toggle_seen;
      toggle_last <= collision_running ? toggle_held : '0;
    end
  end

  assign collision_change = collision_running ? toggle_held ^ toggle_last : '0;

  // SELECTION
  logic [31:0] pulses;
  logic        set_match;
  logic        hit;

  // The set qualifier is only ever enabled together with an event that
  // takes it, so it can gate the selected pulse instead of every event.
  assign set_match = !set_qualified || trigger_set == {qualifier_path, qualifier_set};

  always_comb begin
    pulses        = '0;
    pulses[13:0]  = trigger_events;
    pulses[14]    = |(trigger_late_expansion & path_mask);
    pulses[15]    = |(trigger_table_collision & path_mask);
    pulses[16]    = trigger_bank_collision;
    pulses[17]    = |(collision_change & path_mask);
  end

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n)
      hit <= 1'b0;
    else
      hit <= pulses[event_number] && set_match;
  end

  // ARMING AND LATCH
  logic       firing;
  logic       post_active;             // fired in the running capture
  logic [19:0] block_count;

  assign firing = armed && hit && word_taken;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      armed             <= 1'b0;
      fired             <= 1'b0;
      disarmed_by_reset <= 1'b1;
      post_active       <= 1'b0;
      latched_slot      <= '0;
      latched_count     <= '0;
    end else begin
      if (arm) begin
        armed             <= 1'b1;
        fired             <= 1'b0;
        disarmed_by_reset <= 1'b0;
      end else if (firing) begin
        armed <= 1'b0;
        fired <= 1'b1;
      end else if (armed && memory_lost) begin
        armed             <= 1'b0;
        disarmed_by_reset <= 1'b1;
      end else if (armed && stop) begin
        armed <= 1'b0;
      end

      if (firing) begin
        latched_slot  <= block_count;
        latched_count <= timestamp;
      end

      post_active <= capture_running && (post_active || firing);
    end
  end

  // SLOT AND POST-TRIGGER COUNT
  // One counter gives the ring slot until the firing and then the blocks
  // ended since the event's block. It has no reset, because every capture
  // starts it from zero and only a firing reads it. Each compare looks for
  // the first count that holds every one bit of its limit, which for a count
  // rising by one from below the limit is the limit itself.
  logic [19:0] block_next;
  logic        ring_end;
  logic        block_restart;

  assign block_next    = block_count + 20'd1;
  assign ring_end      = !post_active && &(block_next[19:3] | ~ring_groups);
  assign block_restart = !capture_running || firing || (block_end && ring_end);

  always_ff @(posedge core_clock) begin
    if (!write_block) begin
      if (block_restart)
        block_count[19:1] <= '0;
      else if (block_end)
        block_count[19:1] <= block_next[19:1];
    end
  end

  // A firing in the last word of a block counts that block as ended.
  always_ff @(posedge core_clock) begin
    if (!write_block) begin
      if (!capture_running || (block_end && ring_end && !firing))
        block_count[0] <= 1'b0;
      else if (firing || block_end)
        block_count[0] <= firing ? block_end : block_next[0];
    end
  end

  assign post_end = block_end && (firing ? post_zero : post_active && &(block_count | ~post_blocks));

endmodule
