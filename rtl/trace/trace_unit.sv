// Trace unit that records one probe group per core cycle into the memory.
module trace_unit #(
  parameter int SDRAM_INIT_CYCLES  = 20000,
  parameter int SDRAM_READ_LATENCY = 4
) (
  input  logic         core_clock,
  input  logic         core_reset_n,
  input  logic         core_write_block,
  input  logic         sdram_clock,
  input  logic         sdram_reset_n,
  input  logic         sdram_write_block,
  input  logic         host_clock,
  input  logic         host_reset_n,
  input  logic         host_write_block,
  input  logic         fabric_reset_n,       // clears the core end of the collision toggles

  // PROBES
  input  logic [255:0] probe_groups,         // eight groups of 32 bits
  input  logic [7:0]   trace_events,
  output logic         memory_collision,

  // TRIGGER EVENTS
  input  logic [13:0]  trigger_events,
  input  logic [3:0]   trigger_late_expansion,
  input  logic [3:0]   trigger_table_collision,
  input  logic         trigger_bank_collision,
  input  logic [3:0]   collision_toggle,     // fabric clock
  input  logic [6:0]   trigger_set,

  // REGISTER BUS
  input  logic         bus_select,
  input  logic         bus_write,
  input  logic [7:0]   bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  bus_write_data,       // bits 30:24 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  bus_read_data,
  output logic         bus_ready,

  // READBACK STREAM, HOST CLOCK
  output logic         readback_valid,
  input  logic         readback_ready,
  output logic [31:0]  readback_data,

  // MEMORY PINS
  output logic         sdram_cke,
  output logic [3:0]   sdram_command,
  output logic [1:0]   sdram_bank,
  output logic [12:0]  sdram_address,
  output logic [3:0]   sdram_mask,
  output logic [31:0]  sdram_dq_out,
  output logic         sdram_dq_drive,
  input  logic [31:0]  sdram_dq_in
);

  // MEMORY BLOCK
  // The memory block is taken through a register copy beside the memory
  // side, so its one register does not have to reach across the device. The
  // reset sequence waits for a copy made the same way.
  logic memory_block;

  block_copy memory_block_copy (
    .clock     (sdram_clock),
    .block_in  (sdram_write_block),
    .block_out (memory_block)
  );

  localparam logic [3:0] RECORD_TYPE    = 4'hA;
  localparam int         MAX_BLOCKS     = 986895;   // whole 17-word blocks in 2^24 words

  // Compares against a constant are built as a chain of gates, which maps to
  // about a third of the LUTs that a carry chain over the same bits takes.
  function automatic logic above(input logic [19:0] value, input logic [19:0] limit);
    above = 1'b0;
    for (int position = 0; position < 20; position++)
      above = limit[position] ? value[position] && above : value[position] || above;
  endfunction

  localparam logic [1:0] COMMAND_ARM      = 2'd1;
  localparam logic [1:0] COMMAND_STOP     = 2'd2;
  localparam logic [1:0] COMMAND_READBACK = 2'd3;

  // CORE REGISTERS
  logic [2:0]  probe_select;
  logic [19:0] block_limit;
  logic        limit_short;                  // block limit below eight
  logic [20:0] readback_start;               // in bursts of eight words
  logic        capture_enable;
  logic        stop_requested;
  logic        abort_pending;
  logic        arm_pending;
  logic        ring_capture;                 // the last arm was a trigger arm
  logic [31:0] core_timestamp;

  logic        command_valid;
  logic        command_ready;
  logic [1:0]  command_code;
  logic [41:0] command_payload;
  logic        command_sequence;             // flips with every command taken
  logic        status_current;               // copy sent after the last command was taken

  logic        status_valid;
  logic [27:0] status_data;
  logic        sdram_busy;
  logic        sdram_full;
  logic        sdram_reading;
  logic        sdram_initialized;
  logic [22:0] sdram_bursts_written;

  logic        core_overflow;
  logic        overflowed;
  logic        block_end;
  logic [15:0] blocks_dropped;
  logic [16:0] blocks_dropped_next;          // carry set when the count is full
  logic        memory_idle;
  logic        entry_ready;

  // TRIGGER
  logic        capture_busy;                 // 0x00 bit 0
  logic        register_write;
  logic        trigger_settings_write;
  logic        trigger_post_write;
  logic        trigger_arm;
  logic        trigger_stop;
  logic        trigger_post_end;
  logic        trigger_armed;
  logic        trigger_fired;
  logic        trigger_disarmed_by_reset;
  logic [12:0] trigger_settings;
  logic [19:0] trigger_post_blocks;
  logic [19:0] trigger_slot;
  logic [19:0] trigger_count;
  logic [16:0] ring_groups;

  // FAR RESETS
  // Each side learns of the other's reset through a synchronizer in its own
  // clock, so a one-sided reset never leaves a capture or a stale status
  // behind, and no register of one clock is cleared from the other.
  logic memory_running_at_core;
  logic core_running_at_memory;

  synchronizer memory_reset_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (sdram_reset_n),
    .data_out (memory_running_at_core)
  );

  synchronizer core_reset_sync (
    .clock    (sdram_clock),
    .reset_n  (sdram_reset_n),
    .data_in  (core_reset_n),
    .data_out (core_running_at_memory)
  );

  // The status copy lags the memory side, so a new command waits for a
  // status word that carries the sequence bit of the last command taken. The
  // memory side flips its own bit in the cycle in which it acts on a command,
  // so no word sent before that can pass.
  logic reading_seen;

  assign memory_idle  = !command_valid && status_current && !sdram_busy && sdram_initialized;
  assign reading_seen = sdram_reading && !command_valid && status_current;

  // A trigger arm is taken whole only when the memory side is idle, and its
  // settings stay fixed while any capture is armed or running.
  assign capture_busy           = capture_enable || arm_pending;
  assign register_write         = bus_select && !bus_ready && bus_write;
  assign trigger_settings_write = register_write && bus_address == 8'h08 && !capture_busy
                                  && (!bus_write_data[31] || memory_idle);
  assign trigger_arm            = trigger_settings_write && bus_write_data[31];
  assign trigger_post_write     = register_write && bus_address == 8'h09 && !capture_busy;
  assign trigger_stop           = register_write && bus_address == 8'h00 && bus_write_data[1];

  // The ring holds the block limit rounded down to whole groups of eight
  // blocks, and at least one group.
  assign ring_groups = {block_limit[19:4], block_limit[3] || limit_short};

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      probe_select           <= '0;
      block_limit            <= 20'(MAX_BLOCKS);
      limit_short            <= 1'b0;
      readback_start         <= '0;
      capture_enable         <= 1'b0;
      stop_requested         <= 1'b0;
      abort_pending          <= 1'b0;
      arm_pending            <= 1'b0;
      ring_capture           <= 1'b0;
      overflowed             <= 1'b0;
      command_valid          <= 1'b0;
      command_code           <= '0;
      command_payload        <= '0;
      command_sequence       <= 1'b0;
      status_current         <= 1'b0;
      bus_ready              <= 1'b0;
      bus_read_data          <= '0;
      sdram_busy             <= 1'b1;
      sdram_full             <= 1'b0;
      sdram_reading          <= 1'b0;
      sdram_initialized      <= 1'b0;
      sdram_bursts_written   <= '0;
      core_timestamp         <= '0;
    end else begin
      core_timestamp <= core_timestamp + 32'd1;
      bus_ready      <= 1'b0;

      if (command_valid && command_ready) begin
        command_valid    <= 1'b0;
        command_sequence <= !command_sequence;
        status_current   <= 1'b0;
      end else if (status_valid) begin
        status_current <= status_data[25] == command_sequence;
      end

      // Both sequence bits restart from zero after a reset of either side, and
      // the copy counts again from the first word sent after the release.
      if (!memory_running_at_core) begin
        sdram_busy           <= 1'b1;
        sdram_full           <= 1'b0;
        sdram_reading        <= 1'b0;
        sdram_initialized    <= 1'b0;
        sdram_bursts_written <= '0;
        command_sequence     <= 1'b0;
        status_current       <= 1'b0;
      end else if (status_valid) begin
        sdram_busy           <= status_data[27];
        sdram_full           <= status_data[26];
        sdram_reading        <= status_data[24];
        sdram_initialized    <= status_data[23];
        sdram_bursts_written <= status_data[22:0];
      end

      // CAPTURE END
      // A host stop ends the capture at the next block end, so the memory
      // holds whole blocks. An overflow or a full memory ends it at once.
      // A full bit counts only from a status word sent after the arm.
      if (capture_enable && (core_overflow
                             || (status_valid && status_data[26] && status_data[25] == command_sequence
                                 && !command_valid))) begin
        capture_enable <= 1'b0;
        overflowed     <= overflowed || core_overflow;
        stop_requested <= 1'b0;
        abort_pending  <= core_overflow;
      end else if (capture_enable && (stop_requested || trigger_post_end) && block_end && !command_valid) begin
        capture_enable  <= 1'b0;
        stop_requested  <= 1'b0;
        command_valid   <= 1'b1;
        command_code    <= COMMAND_STOP;
      end
      if (!capture_enable)
        stop_requested <= 1'b0;

      // An arm waits for the status copy to show the memory side idle, since
      // the copy lags a readback or a drain that has just ended.
      if (arm_pending && !abort_pending && memory_idle) begin
        arm_pending     <= 1'b0;
        capture_enable  <= 1'b1;
        command_valid   <= 1'b1;
        command_code    <= COMMAND_ARM;
        command_payload <= {20'd0, limit_short, ring_capture, block_limit};
      end

      // A memory reset withdraws a trigger arm that has not started, where a
      // hand arm waits for the memory side instead.
      if (trigger_armed && arm_pending && !memory_running_at_core)
        arm_pending <= 1'b0;

      // An overflow ends the capture at once and tells the memory side to stop.
      if (abort_pending && !command_valid && !(capture_enable && core_overflow)) begin
        abort_pending <= 1'b0;
        command_valid <= 1'b1;
        command_code  <= COMMAND_STOP;
      end

      if (bus_select && !bus_ready) begin
        bus_ready <= 1'b1;
        if (bus_write) begin
          case (bus_address)
            8'h00: begin
              probe_select <= bus_write_data[6:4];
              if (bus_write_data[0] && !capture_busy && !reading_seen) begin
                arm_pending  <= 1'b1;
                ring_capture <= 1'b0;
                overflowed   <= 1'b0;
              end else if (bus_write_data[1] && arm_pending) begin
                arm_pending <= 1'b0;
              end else if (bus_write_data[1] && capture_enable) begin
                stop_requested <= 1'b1;
              end
            end
            8'h04: readback_start <= bus_write_data[23:3];
            8'h05: if (!capture_enable && !arm_pending && !abort_pending && memory_idle) begin
              command_valid   <= 1'b1;
              command_code    <= COMMAND_READBACK;
              command_payload <= {readback_start, bus_write_data[23:3]};
            end
            8'h06: if (!(ring_capture && capture_busy)) begin
              block_limit <= (above(bus_write_data[19:0], 20'(MAX_BLOCKS)) || bus_write_data[19:0] == 0)
                             ? 20'(MAX_BLOCKS) : bus_write_data[19:0];
              limit_short <= bus_write_data[19:3] == 17'd0 && bus_write_data[2:0] != 3'd0;
            end
            8'h08: if (trigger_arm) begin
              arm_pending  <= 1'b1;
              ring_capture <= 1'b1;
              overflowed   <= 1'b0;
            end
            default: ;
          endcase
        end else begin
          case (bus_address)
            8'h00: bus_read_data <= {25'd0, probe_select, 3'b000, capture_busy};
            8'h01: bus_read_data <= {26'd0, memory_idle, sdram_initialized, sdram_reading,
                                     overflowed, sdram_full, sdram_busy};
            8'h02: bus_read_data <= {6'd0, sdram_bursts_written, 3'b000};
            8'h03: bus_read_data <= {16'd0, blocks_dropped};
            8'h04: bus_read_data <= {8'd0, readback_start, 3'b000};
            8'h06: bus_read_data <= {12'd0, block_limit};
            8'h08: bus_read_data <= {19'd0, trigger_settings};
            8'h09: bus_read_data <= {12'd0, trigger_post_blocks};
            8'h0a: bus_read_data <= {29'd0, trigger_disarmed_by_reset, trigger_fired, trigger_armed};
            8'h0b: bus_read_data <= {12'd0, trigger_slot};
            8'h0c: bus_read_data <= {12'd0, trigger_count};
            default: bus_read_data <= '0;
          endcase
        end
      end
    end
  end

  // BLOCK FORMATION
  logic [3:0]  block_word;
  logic [7:0]  block_events;
  logic [19:0] block_timestamp;
  logic [31:0] probe_word;
  logic        entry_valid;
  logic [64:0] entry_data;

  always_comb begin
    probe_word = probe_groups[probe_select*32 +: 32];
  end

  assign entry_valid   = capture_enable;
  assign block_end     = block_word == 4'd15;
  assign entry_data    = {block_word == 4'd15,
                          RECORD_TYPE, block_events | trace_events, block_timestamp,
                          probe_word};
  // The entry FIFO refuses words while the core block is up, and the core
  // reset that follows ends the capture, so that is no overflow.
  assign core_overflow = capture_enable && !entry_ready && !core_write_block;

  // The count saturates on the carry out of its own increment.
  assign blocks_dropped_next = {1'b0, blocks_dropped} + 17'd1;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      block_word      <= '0;
      block_events    <= '0;
      block_timestamp <= '0;
      blocks_dropped  <= '0;
    end else if (!capture_enable) begin
      block_word   <= '0;
      block_events <= '0;
    end else begin
      if (core_overflow && !blocks_dropped_next[16])
        blocks_dropped <= blocks_dropped_next[15:0];
      if (block_word == 4'd0)
        block_timestamp <= core_timestamp[19:0];
      block_word   <= block_word + 4'd1;
      block_events <= block_word == 4'd15 ? 8'd0 : block_events | trace_events;
    end
  end

  // EVENT TRIGGER
  trace_trigger trigger (
    .core_clock              (core_clock),
    .core_reset_n            (core_reset_n),
    .fabric_reset_n          (fabric_reset_n),
    .write_block             (core_write_block),
    .trigger_events          (trigger_events),
    .trigger_late_expansion  (trigger_late_expansion),
    .trigger_table_collision (trigger_table_collision),
    .trigger_bank_collision  (trigger_bank_collision),
    .collision_toggle        (collision_toggle),
    .trigger_set             (trigger_set),
    .settings_write          (trigger_settings_write),
    .post_write              (trigger_post_write),
    .arm                     (trigger_arm),
    .stop                    (trigger_stop),
    .write_data              (bus_write_data[19:0]),
    .write_zero              (bus_write_data[19:0] == 20'd0),
    .settings                (trigger_settings),
    .post_blocks             (trigger_post_blocks),
    .capture_running         (capture_enable),
    .word_taken              (entry_valid && entry_ready),
    .block_end               (block_end),
    .memory_lost             (!memory_running_at_core || core_overflow),
    .ring_groups             (ring_groups),
    .timestamp               (core_timestamp[19:0]),
    .post_end                (trigger_post_end),
    .armed                   (trigger_armed),
    .fired                   (trigger_fired),
    .disarmed_by_reset       (trigger_disarmed_by_reset),
    .latched_slot            (trigger_slot),
    .latched_count           (trigger_count)
  );

  // CORE TO MEMORY CROSSINGS
  // The entry FIFO and both handshakes run between the same two resets, so
  // they share one reset exchange and restart together.
  logic [2:0]  core_exchange;
  logic [2:0]  memory_exchange;

  reset_exchange exchange (
    .first_clock    (core_clock),
    .first_reset_n  (core_reset_n),
    .first_block    (core_write_block),
    .first_side     (core_exchange),
    .second_clock   (sdram_clock),
    .second_reset_n (sdram_reset_n),
    .second_block   (memory_block),
    .second_side    (memory_exchange)
  );

  logic        sdram_entry_valid;
  logic        sdram_entry_ready;
  logic [64:0] sdram_entry_data;

  async_fifo #(.WIDTH(65), .DEPTH(16), .SHARED_EXCHANGE(1'b1)) entry_fifo (
    .write_clock    (core_clock),
    .write_reset_n  (core_reset_n),
    .write_exchange (core_exchange),
    .write_block    (core_write_block),
    .write_valid    (entry_valid),
    .write_ready    (entry_ready),
    .write_data     (entry_data),
    .read_clock     (sdram_clock),
    .read_reset_n   (sdram_reset_n),
    .read_exchange  (memory_exchange),
    .read_block     (memory_block),
    .read_valid     (sdram_entry_valid),
    .read_ready     (sdram_entry_ready),
    .read_data      (sdram_entry_data)
  );

  logic        sdram_command_valid;
  logic [43:0] sdram_command_data;

  /* verilator lint_off PINCONNECTEMPTY */
  toggle_handshake #(.WIDTH(44), .SHARED_EXCHANGE(1'b1)) command_crossing (
    .source_clock         (core_clock),
    .source_reset_n       (core_reset_n),
    .source_exchange      (core_exchange),
    .source_block         (core_write_block),
    .source_valid         (command_valid),
    .source_ready         (command_ready),
    .source_data          ({command_code, command_payload}),
    .destination_clock    (sdram_clock),
    .destination_reset_n  (sdram_reset_n),
    .destination_exchange (memory_exchange),
    .destination_block    (memory_block),
    .destination_valid    (sdram_command_valid),
    .destination_data     (sdram_command_data),
    .destination_running  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  /* verilator lint_off UNUSEDSIGNAL */
  logic        status_send_ready;          // status words are sent whenever the handshake is free
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0] status_send_data;

  /* verilator lint_off PINCONNECTEMPTY */
  toggle_handshake #(.WIDTH(28), .SHARED_EXCHANGE(1'b1)) status_crossing (
    .source_clock         (sdram_clock),
    .source_reset_n       (sdram_reset_n),
    .source_exchange      (memory_exchange),
    .source_block         (memory_block),
    .source_valid         (1'b1),
    .source_ready         (status_send_ready),
    .source_data          (status_send_data),
    .destination_clock    (core_clock),
    .destination_reset_n  (core_reset_n),
    .destination_exchange (core_exchange),
    .destination_block    (core_write_block),
    .destination_valid    (status_valid),
    .destination_data     (status_data),
    .destination_running  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // MEMORY SIDE CONTROL
  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_CAPTURE,
    MODE_DRAIN,
    MODE_DISCARD,
    MODE_PAD,
    MODE_READ
  } mode_t;

  mode_t       mode;
  logic        full;
  logic [19:0] blocks_left;
  logic [20:0] write_burst;
  logic        write_wrapped;           // the whole memory or the ring has been written
  logic        ring_mode;
  logic        ring_short;
  logic [16:0] ring_groups_memory;      // groups of eight blocks, 17 bursts each
  logic [20:0] ring_bursts;
  logic        ring_wrap;
  logic        memory_sequence;         // flips with every command taken
  logic        reading;                 // mode is MODE_READ, kept apart for the request address
  logic [20:0] read_burst;
  logic [20:0] read_bursts_left;
  logic [3:0]  quiet_cycles;

  logic        request_valid;
  logic        request_write;
  logic        request_ready;
  logic        controller_initialized;
  logic        write_data_pull;
  logic [31:0] write_data;
  logic        write_mask;
  logic        read_data_valid;
  logic [31:0] read_data;

  // WRITE STAGING BUFFER
  // The read port always addresses the word after the ones taken in this
  // cycle, so its registered output holds the buffer's head without a stall.
  // The RAM write runs one cycle behind the push to keep the entry FIFO off
  // the RAM's input pins. A burst starts only once eight words are pushed and
  // takes them one per cycle, so its last word is in the RAM before it is read.
  // A word pushed while no other is unread would be written where the read
  // port looks. The count flags that a cycle ahead and the port skips that
  // read, which is safe because the next burst is at least ten cycles off.
  logic [8:0]  stage_write_pointer;
  logic [8:0]  stage_read_pointer;
  logic [8:0]  stage_read_next;             // pointer plus one, kept to stay off the RAM address path
  logic [9:0]  stage_count;
  logic [9:0]  stage_unreserved;
  logic [9:0]  stage_unreserved_kept;      // next count without a burst accept
  logic [9:0]  stage_unreserved_taken;     // and with one
  logic [9:0]  stage_count_next;
  logic        stage_push;
  logic [32:0] stage_push_data;            // mask bit and word
  logic        trailer_pending;
  logic [31:0] trailer_word;
  logic        write_accept;
  logic        entry_take;
  logic        entry_keep;
  logic        take_ready;                // entry_take but for the FIFO's valid
  logic        count_ready;               // and a counted trailer but for its flag
  logic        trailer_take;
  logic        trailer_counted;
  logic [8:0]  stage_read_address;
  logic        stage_collision;
  logic        stage_head_written;          // the RAM write in this cycle lands on the head
  logic        stage_next_written;          // or on the word after it
  logic        stage_room;
  logic        stage_read_enable;
  logic        stage_write_enable;
  logic [8:0]  stage_write_address;
  logic [32:0] stage_write_data;

  assign write_accept      = request_valid && request_write && request_ready;
  assign entry_keep        = mode == MODE_CAPTURE || mode == MODE_DRAIN;
  assign sdram_entry_ready = mode == MODE_DISCARD
                             || (entry_keep && !trailer_pending && stage_room);
  assign entry_take        = sdram_entry_valid && take_ready;

  // The FIFO's valid and trailer flag arrive late, so the register terms of
  // each take are gathered first and the two late inputs join them last.
  assign take_ready      = entry_keep && !trailer_pending && stage_room;
  assign count_ready     = mode == MODE_CAPTURE && !ring_mode && !trailer_pending && stage_room;
  assign trailer_take    = sdram_entry_valid && sdram_entry_data[64] && take_ready;
  assign trailer_counted = sdram_entry_valid && sdram_entry_data[64] && count_ready;

  always_comb begin
    stage_push      = 1'b0;
    stage_push_data = '0;
    if (trailer_pending) begin
      stage_push      = 1'b1;
      stage_push_data = {1'b0, trailer_word};
    end else if (entry_take) begin
      stage_push      = 1'b1;
      stage_push_data = {1'b0, sdram_entry_data[31:0]};
    end else if (mode == MODE_PAD && stage_unreserved[2:0] != 3'd0) begin
      stage_push      = 1'b1;
      stage_push_data = {ring_mode, 32'd0};
    end
  end

  // Every count is formed on the registers alone, and the push and the
  // accept only select. The accept ends the controller's ready decode, and
  // the push follows the entry FIFO's pointer crossing.
  assign stage_unreserved_kept  = stage_push ? stage_unreserved + 10'd1 : stage_unreserved;
  assign stage_unreserved_taken = stage_push ? stage_unreserved - 10'd7 : stage_unreserved - 10'd8;

  always_comb begin
    case ({stage_push, write_data_pull})
      2'b10:   stage_count_next = stage_count + 10'd1;
      2'b01:   stage_count_next = stage_count - 10'd1;
      default: stage_count_next = stage_count;
    endcase
  end

  assign stage_read_address = write_data_pull ? stage_read_next : stage_read_pointer;
  assign stage_read_enable  = !(write_data_pull ? stage_next_written : stage_head_written);

  /* verilator lint_off PINCONNECTEMPTY */
  sram_1r1w #(.WIDTH(33), .DEPTH(512)) write_stage (
    .clock         (sdram_clock),
    .read_enable   (stage_read_enable && !memory_block),
    .read_address  (stage_read_address),
    .read_data     ({write_mask, write_data}),
    .write_enable  (stage_write_enable && !memory_block),
    .write_address (stage_write_address),
    .write_data    (stage_write_data),
    .collision     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  collision_flag #(.ADDRESS_BITS(9)) stage_collision_flag (
    .clock         (sdram_clock),
    .reset_n       (sdram_reset_n),
    .read_enable   (stage_read_enable),
    .read_address  (stage_read_address),
    .write_enable  (stage_write_enable),
    .write_address (stage_write_address),
    .collision     (stage_collision)
  );

  always_ff @(posedge sdram_clock or negedge sdram_reset_n) begin
    if (!sdram_reset_n) begin
      stage_write_pointer <= '0;
      stage_read_pointer  <= '0;
      stage_read_next     <= 9'd1;
      stage_count         <= '0;
      stage_room          <= 1'b0;
      stage_unreserved    <= '0;
      trailer_pending     <= 1'b0;
      trailer_word        <= '0;
      stage_write_enable  <= 1'b0;
      stage_write_address <= '0;
      stage_write_data    <= '0;
      stage_head_written  <= 1'b0;
      stage_next_written  <= 1'b0;
    end else begin
      stage_write_enable  <= stage_push;
      stage_head_written  <= stage_push && stage_count == (write_data_pull ? 10'd1 : 10'd0);
      stage_next_written  <= stage_push && stage_count == (write_data_pull ? 10'd2 : 10'd1);
      stage_write_address <= stage_write_pointer;
      stage_write_data    <= stage_push_data;
      if (stage_push)
        stage_write_pointer <= stage_write_pointer + 9'd1;
      if (write_data_pull) begin
        stage_read_pointer <= stage_read_next;
        stage_read_next    <= stage_read_next + 9'd1;
      end
      stage_count      <= stage_count_next;
      stage_room       <= !above(20'(stage_count), 20'd507);
      stage_unreserved <= write_accept ? stage_unreserved_taken : stage_unreserved_kept;

      if (trailer_pending)
        trailer_pending <= 1'b0;
      else if (trailer_take) begin
        trailer_pending <= 1'b1;
        trailer_word    <= sdram_entry_data[63:32];
      end
    end
  end

  // READBACK STAGING BUFFER
  // A word that arrives while no other is unread is wanted on the head in the
  // next cycle. The read port then takes its other address, off the word being
  // written, and a copy of the word stands in for the RAM data for one cycle.
  logic [8:0]  back_write_pointer;
  logic [8:0]  back_read_pointer;
  logic [8:0]  back_read_next;
  logic [9:0]  back_count;
  logic [9:0]  back_reserved;
  logic        back_pop;
  logic [31:0] back_head;
  logic [31:0] back_memory_data;
  logic        back_steer;
  logic        back_bypass;
  logic [31:0] back_bypass_data;
  logic        back_out_ready;
  logic [8:0]  back_read_address;
  logic        back_collision;
  logic        read_accept;

  assign read_accept = request_valid && !request_write && request_ready;
  assign back_pop    = back_count != 10'd0 && back_out_ready;

  assign back_steer        = read_data_valid && back_count == (back_pop ? 10'd1 : 10'd0);
  assign back_read_address = (back_pop ^ back_steer) ? back_read_next : back_read_pointer;
  assign back_head         = back_bypass ? back_bypass_data : back_memory_data;

  /* verilator lint_off PINCONNECTEMPTY */
  sram_1r1w #(.WIDTH(32), .DEPTH(512)) readback_stage (
    .clock         (sdram_clock),
    .read_enable   (!memory_block),
    .read_address  (back_read_address),
    .read_data     (back_memory_data),
    .write_enable  (read_data_valid && !memory_block),
    .write_address (back_write_pointer),
    .write_data    (read_data),
    .collision     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  collision_flag #(.ADDRESS_BITS(9)) back_collision_flag (
    .clock         (sdram_clock),
    .reset_n       (sdram_reset_n),
    .read_enable   (1'b1),
    .read_address  (back_read_address),
    .write_enable  (read_data_valid),
    .write_address (back_write_pointer),
    .collision     (back_collision)
  );

  always_ff @(posedge sdram_clock or negedge sdram_reset_n) begin
    if (!sdram_reset_n) begin
      back_write_pointer <= '0;
      back_read_pointer  <= '0;
      back_read_next     <= 9'd1;
      back_count         <= '0;
      back_reserved      <= '0;
      back_bypass        <= 1'b0;
    end else begin
      back_bypass      <= back_steer;
      if (read_data_valid)
        back_write_pointer <= back_write_pointer + 9'd1;
      if (back_pop) begin
        back_read_pointer <= back_read_next;
        back_read_next    <= back_read_next + 9'd1;
      end
      back_count    <= back_count + 10'(read_data_valid) - 10'(back_pop);
      back_reserved <= back_reserved + (read_accept ? 10'd8 : 10'd0) - 10'(back_pop);
    end
  end

  // Held like the RAM's own bypass word, so that synthesis merges the two.
  always_ff @(posedge sdram_clock)
    if (!memory_block)
      back_bypass_data <= read_data;

  async_fifo #(.WIDTH(32), .DEPTH(8)) readback_fifo (
    .write_clock   (sdram_clock),
    .write_reset_n (sdram_reset_n),
    .write_block   (memory_block),
    .write_valid   (back_pop),
    .write_ready   (back_out_ready),
    .write_data    (back_head),
    .read_clock    (host_clock),
    .read_reset_n  (host_reset_n),
    .read_block    (host_write_block),
    .read_valid    (readback_valid),
    .read_ready    (readback_ready),
    .read_data     (readback_data)
  );

  // BURST REQUESTS
  // The request is a register, cut for one cycle after each accept so that
  // the counters it is derived from have caught up. This keeps the staging
  // compare off the controller's row-hit path.
  logic write_wanted;
  logic read_wanted;

  assign write_wanted = !reading && stage_unreserved >= 10'd8;
  assign read_wanted  = reading && read_bursts_left != 0 && !above(20'(back_reserved), 20'd496);

  always_ff @(posedge sdram_clock or negedge sdram_reset_n) begin
    if (!sdram_reset_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_valid <= !(request_valid && request_ready) && (write_wanted || read_wanted);
      request_write <= write_wanted;
    end
  end

  // CAPTURE STATE
  // Drain and discard end after eight quiet cycles of the entry FIFO, longer
  // than its pointer crossing, so no entry written before the stop is missed.
  // A ring capture wraps its burst address instead of stopping at the limit.
  // It takes its length from the block count, which it does not count down.
  // Write bursts are accepted at least eight cycles apart, so the wrap compare
  // is made a cycle ahead in a register.
  assign ring_groups_memory = {blocks_left[19:4], blocks_left[3] || ring_short};
  assign ring_bursts        = 21'({ring_groups_memory, 4'b0000}) + 21'(ring_groups_memory);

  always_ff @(posedge sdram_clock or negedge sdram_reset_n) begin
    if (!sdram_reset_n) begin
      mode               <= MODE_IDLE;
      full               <= 1'b0;
      blocks_left        <= '0;
      write_burst        <= '0;
      write_wrapped      <= 1'b0;
      ring_mode          <= 1'b0;
      ring_short         <= 1'b0;
      ring_wrap          <= 1'b0;
      memory_sequence    <= 1'b0;
      reading            <= 1'b0;
      read_burst         <= '0;
      read_bursts_left   <= '0;
      quiet_cycles       <= '0;
    end else begin
      quiet_cycles <= sdram_entry_valid ? 4'd0 : (quiet_cycles == 4'd15 ? 4'd15 : quiet_cycles + 4'd1);
      ring_wrap    <= ring_mode && &(write_burst + 21'd1 | ~ring_bursts) && !write_accept;

      // Every command flips the bit, also one that the mode ignores, because
      // the core side counts every command that it sends.
      if (!core_running_at_memory)
        memory_sequence <= 1'b0;
      else if (sdram_command_valid)
        memory_sequence <= !memory_sequence;

      if (write_accept) begin
        write_burst <= ring_wrap ? '0 : write_burst + 21'd1;
        if (&write_burst || ring_wrap)
          write_wrapped <= 1'b1;
      end
      if (read_accept) begin
        read_burst       <= read_burst + 21'd1;
        read_bursts_left <= read_bursts_left - 21'd1;
      end

      case (mode)
        MODE_IDLE: if (sdram_command_valid) begin
          if (sdram_command_data[43:42] == COMMAND_ARM) begin
            mode               <= MODE_CAPTURE;
            full               <= 1'b0;
            blocks_left        <= sdram_command_data[19:0];
            ring_mode          <= sdram_command_data[20];
            ring_short         <= sdram_command_data[21];
            write_burst        <= '0;
            write_wrapped      <= 1'b0;
          end else if (sdram_command_data[43:42] == COMMAND_READBACK) begin
            mode             <= MODE_READ;
            reading          <= 1'b1;
            read_burst       <= sdram_command_data[41:21];
            read_bursts_left <= sdram_command_data[20:0];
          end
        end

        MODE_CAPTURE: begin
          if (!core_running_at_memory)
            mode <= MODE_DRAIN;
          if (trailer_counted) begin
            blocks_left <= blocks_left - 20'd1;
            if (blocks_left == 20'd1) begin
              mode <= MODE_DISCARD;
              full <= 1'b1;
            end
          end
          if (sdram_command_valid && sdram_command_data[43:42] == COMMAND_STOP)
            mode <= MODE_DRAIN;
        end

        MODE_DRAIN, MODE_DISCARD:
          if (quiet_cycles >= 4'd8 && !trailer_pending)
            mode <= MODE_PAD;

        MODE_PAD:
          if (stage_unreserved == 10'd0 && stage_count == 10'd0)
            mode <= MODE_IDLE;

        MODE_READ:
          if (read_bursts_left == 0 && back_reserved == 10'd0) begin
            mode    <= MODE_IDLE;
            reading <= 1'b0;
          end

        default: mode <= MODE_IDLE;
      endcase
    end
  end

  assign status_send_data = {mode != MODE_IDLE, full, memory_sequence, reading,
                             controller_initialized, 1'b0, write_wrapped, write_burst};

  // The flags are compared on registered addresses and leave registered
  // again, so that their count across the chip stays off the buffer paths.
  always_ff @(posedge sdram_clock or negedge sdram_reset_n) begin
    if (!sdram_reset_n)
      memory_collision <= 1'b0;
    else
      memory_collision <= stage_collision || back_collision;
  end

  // CONTROLLER
  sdram_controller #(
    .INIT_CYCLES  (SDRAM_INIT_CYCLES),
    .READ_LATENCY (SDRAM_READ_LATENCY)
  ) controller (
    .clock           (sdram_clock),
    .reset_n         (sdram_reset_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_burst   (reading ? read_burst : write_burst),
    .request_ready   (request_ready),
    .initialized     (controller_initialized),
    .write_data_pull (write_data_pull),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .sdram_cke       (sdram_cke),
    .sdram_command   (sdram_command),
    .sdram_bank      (sdram_bank),
    .sdram_address   (sdram_address),
    .sdram_mask      (sdram_mask),
    .sdram_dq_out    (sdram_dq_out),
    .sdram_dq_drive  (sdram_dq_drive),
    .sdram_dq_in     (sdram_dq_in)
  );

endmodule
