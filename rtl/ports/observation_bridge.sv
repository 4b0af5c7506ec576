// Observation bridge: capture window from the observation clock to the core, and its registers.
module observation_bridge (
  // CORE SIDE
  input  logic        core_clock,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_reset_n,     // also sampled by the observation side
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_write_block,
  input  logic        capture_start,
  input  logic [11:0] capture_delay,
  output logic        capture_ready,
  output logic [1:0]  capture_number,    // carried by a start in this cycle
  output logic        capture_outcome_valid,
  output logic        capture_opened,
  output logic [1:0]  capture_outcome_number,
  output logic [31:0] observed_sample,
  output logic        observed_valid,
  output logic        observed_first,
  output logic [1:0]  observed_number,

  input  logic        bus_select,
  input  logic        bus_write,
  input  logic [7:0]  bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_write_data,   // bits 1:0 used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] bus_read_data,
  output logic        bus_ready,
  output logic        status_current,    // the copy was sent after the last reset of either side

  // OBSERVATION SIDE
  input  logic        clock,
  input  logic        reset_n,
  input  logic        write_block,
  input  logic [31:0] sample,
  input  logic        sample_valid,
  output logic        realign,
  input  logic        locked,
  input  logic        bit_aligned,
  input  logic [1:0]  word_offset,
  input  logic [6:0]  delay_tap,
  input  logic [6:0]  eye_width,
  input  logic        frame_error,
  input  logic        lock_lost
);

  // OBSERVATION BLOCK
  // The observation block is taken through a register copy beside this side,
  // so its one register does not have to reach across the device. The reset
  // sequence waits for a copy made the same way.
  logic observation_block;

  block_copy observation_block_copy (
    .clock     (clock),
    .block_in  (write_block),
    .block_out (observation_block)
  );

  localparam int WINDOW = dpd_pkg::CAPTURE_SAMPLES;

  // WINDOW RESETS
  // A core reset also clears the window, so no sample of a window cut by it
  // crosses after the release and none is counted as lost meanwhile. Either
  // reset restarts the window number on both sides. Each side takes the
  // other's reset through a synchronizer in its own clock and clears its
  // registers synchronously. An observation reset is caught at once by the
  // asynchronous reset of one more cell, so no short pulse is missed at the
  // slower core clock.
  logic core_running;                 // observation clock
  logic observation_running;          // core clock
  logic observation_caught;

  synchronizer side_reset_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  synchronizer observation_catch_sync (
    .clock    (core_clock),
    .reset_n  (reset_n),
    .data_in  (1'b1),
    .data_out (observation_caught)
  );

  synchronizer core_side_reset_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (observation_caught),
    .data_out (observation_running)
  );

  // CAPTURE START CROSSING
  logic        start_accepted;
  logic        start_missed;
  logic        start_arrival;
  logic [13:0] start_word;          // {number, delay}
  logic [1:0]  start_number;
  logic [11:0] start_delay;
  logic        start_opens;
  logic [2:0]  start_outcome;       // {opened, number}
  logic        start_ready;

  // A start waits for the core side to have seen an observation reset end,
  // so no start is taken while the window number is held at zero.
  assign capture_ready  = start_ready && observation_running;
  assign start_accepted = capture_start && capture_ready;
  assign start_missed   = capture_start && !capture_ready;
  assign start_number   = start_word[13:12];
  assign start_delay    = start_word[11:0];

  always_ff @(posedge core_clock or negedge core_reset_n)
    if (!core_reset_n)
      capture_number <= '0;
    else if (!observation_running)
      capture_number <= '0;
    else if (start_accepted)
      capture_number <= capture_number + 2'd1;

  request_handshake #(
    .WIDTH          (14),
    .RESPONSE_WIDTH (3)
  ) start_crossing (
    .source_clock          (core_clock),
    .source_reset_n        (core_reset_n),
    .source_block          (core_write_block),
    .source_valid          (capture_start && observation_running),
    .source_ready          (start_ready),
    .source_data           ({capture_number, capture_delay}),
    .source_response_valid (capture_outcome_valid),
    .source_response       ({capture_opened, capture_outcome_number}),
    .destination_clock     (clock),
    .destination_reset_n   (reset_n),
    .destination_block     (observation_block),
    .destination_valid     (start_arrival),
    .destination_data      (start_word),
    .destination_response  (start_outcome)
  );

  assign start_outcome = {start_opens, start_number};

  // WINDOW
  logic [11:0] delay_left;
  logic [7:0]  window_left;
  logic [1:0]  window_number;
  logic        waiting;
  logic        window_write;
  logic        window_ready;
  logic        window_drop;
  logic        window_damaged;
  logic        capture_overlap;
  logic        window_overflow;

  logic        window_sample_valid;
  logic        window_opening;
  logic [31:0] window_sample;
  logic        window_first;
  logic [1:0]  window_tag;

  assign start_opens         = !waiting && window_left == 8'd0;
  assign window_sample_valid = sample_valid && !waiting && window_left != 8'd0;
  assign window_opening      = window_left == 8'(WINDOW);
  assign window_drop         = window_write && !window_ready;

  // The window sample is registered once more before the crossing, which
  // keeps the window counters off the FIFO's write enable decode.
  // After a sample is lost to a full FIFO, the next one written carries a
  // first-sample flag, inside the same window with the number inverted, so
  // the damaged window shows a second flag and is given up, never shifted.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_write   <= 1'b0;
      window_sample  <= '0;
      window_first   <= 1'b0;
      window_tag     <= '0;
      window_damaged <= 1'b0;
    end else if (!core_running) begin
      window_write   <= 1'b0;
      window_sample  <= '0;
      window_first   <= 1'b0;
      window_tag     <= '0;
      window_damaged <= 1'b0;
    end else begin
      window_write  <= window_sample_valid;
      window_sample <= sample;
      window_first  <= window_opening || window_damaged || window_drop;
      window_tag    <= (window_damaged || window_drop) && !window_opening ? ~window_number : window_number;
      if (window_sample_valid)
        window_damaged <= 1'b0;
      else if (window_drop)
        window_damaged <= 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      delay_left      <= '0;
      window_left     <= '0;
      window_number   <= '0;
      waiting         <= 1'b0;
      capture_overlap <= 1'b0;
      window_overflow <= 1'b0;
    end else if (!core_running) begin
      delay_left      <= '0;
      window_left     <= '0;
      window_number   <= '0;
      waiting         <= 1'b0;
      capture_overlap <= 1'b0;
      window_overflow <= 1'b0;
    end else begin
      capture_overlap <= start_arrival && !start_opens;
      window_overflow <= window_drop;

      // An ignored start must not hold the counters for a sample, or the
      // open window would be shifted or lengthened by one.
      if (start_arrival && start_opens) begin
        waiting       <= start_delay != 12'd0;
        delay_left    <= start_delay;
        window_left   <= 8'(WINDOW);
        window_number <= start_number;
      end else if (sample_valid) begin
        if (waiting) begin
          delay_left <= delay_left - 12'd1;
          waiting    <= delay_left != 12'd1;
        end else if (window_left != 8'd0)
          window_left <= window_left - 8'd1;
      end
    end
  end

  // WINDOW CROSSING
  // A new window can open as the previous one closes, so the FIFO holds the
  // previous window's tail and the new window's build-up, 22 samples each.
  logic        crossing_valid;
  logic [34:0] crossing_data;       // {first, number, sample}

  async_fifo #(
    .WIDTH (35),
    .DEPTH (64)
  ) window_crossing (
    .write_clock   (clock),
    .write_reset_n (reset_n),
    .write_block   (observation_block),
    .write_valid   (window_write),
    .write_ready   (window_ready),
    .write_data    ({window_first, window_tag, window_sample}),
    .read_clock    (core_clock),
    .read_reset_n  (core_reset_n),
    .read_block    (core_write_block),
    .read_valid    (crossing_valid),
    .read_ready    (1'b1),
    .read_data     (crossing_data)
  );

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      observed_sample <= '0;
      observed_first  <= 1'b0;
      observed_number <= '0;
      observed_valid  <= 1'b0;
    end else begin
      observed_valid <= crossing_valid;
      if (crossing_valid)
        {observed_first, observed_number, observed_sample} <= crossing_data;
    end
  end

  // STATUS SNAPSHOT
  logic [15:0] frame_errors;
  logic [7:0]  lock_losses;
  logic [7:0]  overlaps;
  logic [7:0]  overflows;
  logic [15:0] windows;
  logic        clear_at_port;
  logic [73:0] snapshot;
  logic [73:0] snapshot_at_core;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        snapshot_ready;       // the snapshot is resent whenever the crossing is free
  /* verilator lint_on UNUSEDSIGNAL */
  logic        snapshot_arrival;
  logic        status_running;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_errors <= '0;
      lock_losses  <= '0;
      overlaps     <= '0;
      overflows    <= '0;
      windows      <= '0;
    end else if (clear_at_port) begin
      frame_errors <= '0;
      lock_losses  <= '0;
      overlaps     <= '0;
      overflows    <= '0;
      windows      <= '0;
    end else begin
      if (frame_error && frame_errors != 16'hffff)
        frame_errors <= frame_errors + 16'd1;
      if (lock_lost && lock_losses != 8'hff)
        lock_losses <= lock_losses + 8'd1;
      if (capture_overlap && overlaps != 8'hff)
        overlaps <= overlaps + 8'd1;
      if (window_overflow && overflows != 8'hff)
        overflows <= overflows + 8'd1;
      if (window_sample_valid && window_left == 8'd1 && windows != 16'hffff)
        windows <= windows + 16'd1;
    end
  end

  assign snapshot = {windows, overflows, overlaps, lock_losses, frame_errors,
                     eye_width, delay_tap, word_offset, bit_aligned, locked};

  toggle_handshake #(
    .WIDTH (74)
  ) status_crossing (
    .source_clock        (clock),
    .source_reset_n      (reset_n),
    .source_block        (observation_block),
    .source_valid        (1'b1),
    .source_ready        (snapshot_ready),
    .source_data         (snapshot),
    .destination_clock   (core_clock),
    .destination_reset_n (core_reset_n),
    .destination_block   (core_write_block),
    .destination_valid   (snapshot_arrival),
    .destination_data    (snapshot_at_core),
    .destination_running (status_running)
  );

  // CONTROL CROSSING
  // A control write is answered at once and its bits wait here until the
  // crossing takes them, so a stopped observation clock never stalls the bus.
  logic       command_write;
  logic [1:0] command_pending;       // {clear, realign}
  logic       command_valid;
  logic       command_ready;
  logic       command_arrival;
  logic       command_clear;
  logic [1:0] command;

  assign command_write = bus_select && !bus_ready && bus_write && bus_address == 8'h00;
  assign command_valid = command_pending != 2'd0;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n)
      command_pending <= '0;
    else if (command_valid && command_ready)
      command_pending <= command_write ? bus_write_data[1:0] : 2'd0;
    else if (command_write)
      command_pending <= command_pending | bus_write_data[1:0];
  end

  /* verilator lint_off PINCONNECTEMPTY */
  toggle_handshake #(
    .WIDTH (2)
  ) control_crossing (
    .source_clock        (core_clock),
    .source_reset_n      (core_reset_n),
    .source_block        (core_write_block),
    .source_valid        (command_valid),
    .source_ready        (command_ready),
    .source_data         (command_pending),
    .destination_clock   (clock),
    .destination_reset_n (reset_n),
    .destination_block   (observation_block),
    .destination_valid   (command_arrival),
    .destination_data    (command),
    .destination_running ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign realign       = command_arrival && command[0];
  assign command_clear = command_arrival && command[1];
  assign clear_at_port = command_clear;

  // REGISTERS
  logic [73:0] status;
  logic        missed_start;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status         <= '0;
      status_current <= 1'b0;
      missed_start   <= 1'b0;
      bus_ready      <= 1'b0;
      bus_read_data  <= '0;
    end else begin
      bus_ready <= 1'b0;
      // The copy reads the restarted port's values, all zero, while the
      // crossing restarts. After a core reset the window waits for a copy.
      if (!status_running)
        status <= '0;
      else if (snapshot_arrival)
        status <= snapshot_at_core;
      if (snapshot_arrival)
        status_current <= 1'b1;
      if (start_missed)
        missed_start <= 1'b1;

      if (bus_select && !bus_ready) begin
        bus_ready <= 1'b1;
        if (command_write && bus_write_data[1])
          missed_start <= 1'b0;
        case (bus_address)
          8'h01:   bus_read_data <= {9'd0, status[17:11], 1'b0, status[10:4], 4'd0, status[3:0]};
          8'h02:   bus_read_data <= {8'd0, status[41:18]};
          8'h03:   bus_read_data <= {status[57:42], status[73:58]};
          8'h04:   bus_read_data <= {31'd0, missed_start};
          default: bus_read_data <= '0;
        endcase
      end
    end
  end

endmodule
