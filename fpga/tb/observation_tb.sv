`timescale 1ps/1ps
// Observation port and bridge against a lane model with skew, jitter and a random word phase.
module observation_tb;

  parameter int PHASE = 700;            // ps, sampling point at tap 0 within the stream
  parameter int JITTER = 200;           // ps, half width of the uncertain zone at a bit edge
  parameter int BAD_WINDOW = 0;         // nonzero plants a wrong window length in the check

  localparam int BIT = 2035;            // ps, 491.52 Mb/s
  localparam int TAP = 25;              // ps per delay step

  logic observation_clock = 0;
  logic core_clock = 0;
  initial forever #(BIT * 2) observation_clock = !observation_clock;
  initial forever #9301 core_clock = !core_clock;

  logic observation_reset_n = 0;
  logic core_reset_n = 0;
  logic observation_block = 0;          // write blocks, raised ahead of a reset alone
  logic core_block = 0;

  // LANE MODEL
  // Bit i of the stream belongs to sample i / 8. The receiver samples bit slot
  // j at j * BIT + PHASE + tap * TAP, and near an edge it takes either bit.
  logic [15:0] obs_data_bits;
  logic [3:0]  obs_frame_bits;
  logic        obs_delay_load;
  logic [4:0]  obs_delay_move;
  logic        obs_delay_direction;
  int          tap = 0;
  longint      slot = 0;

  function automatic logic [31:0] sample_value(input longint n);
    sample_value = {16'(n), ~16'(n)};
  endfunction

  function automatic logic stream_bit(input int lane, input longint i);
    logic [31:0] value;
    if (i < 0) return 1'b0;
    value = sample_value(i / 8);
    if (lane == 4) return (i % 8) < 4;
    return value[31 - lane * 8 - (i % 8)];
  endfunction

  always @(posedge observation_clock) begin
    if (obs_delay_load) tap = 0;
    else if (obs_delay_move != 0) tap = obs_delay_direction ? tap - 1 : tap + 1;
    if (tap < 0) tap = 0;
    if (tap > 127) tap = 127;
    for (int b = 0; b < 4; b++) begin
      longint position, index;
      int fraction;
      position = (slot + b) * BIT + PHASE + tap * TAP;
      index = position / BIT;
      fraction = position % BIT;
      for (int lane = 0; lane < 5; lane++) begin
        logic value;
        value = stream_bit(lane, index);
        if (fraction < JITTER && $urandom_range(1)) value = stream_bit(lane, index - 1);
        if (fraction > BIT - JITTER && $urandom_range(1)) value = stream_bit(lane, index + 1);
        if (lane == 4) obs_frame_bits[3 - b] <= value;
        else obs_data_bits[lane * 4 + 3 - b] <= value;
      end
    end
    slot += 4;
  end

  // DESIGN
  logic [31:0] sample;
  logic        sample_valid;
  logic        realign;
  logic        locked;
  logic        bit_aligned;
  logic [1:0]  word_offset;
  logic [6:0]  delay_tap;
  logic [6:0]  eye_width;
  logic        frame_error;
  logic        lock_lost;

  observation_port port (
    .clock               (observation_clock),
    .reset_n             (observation_reset_n),
    .obs_data_bits       (obs_data_bits),
    .obs_frame_bits      (obs_frame_bits),
    .realign             (realign),
    .obs_delay_load      (obs_delay_load),
    .obs_delay_move      (obs_delay_move),
    .obs_delay_direction (obs_delay_direction),
    .sample              (sample),
    .sample_valid        (sample_valid),
    .locked              (locked),
    .bit_aligned         (bit_aligned),
    .word_offset         (word_offset),
    .delay_tap           (delay_tap),
    .eye_width           (eye_width),
    .frame_error         (frame_error),
    .lock_lost           (lock_lost)
  );

  logic        capture_start = 0;
  logic [11:0] capture_delay = 0;
  logic [31:0] observed_sample;
  logic        observed_valid;
  logic        bus_select = 0;
  logic        bus_write = 0;
  logic [7:0]  bus_address = 0;
  logic [31:0] bus_write_data = 0;
  logic [31:0] bus_read_data;
  logic        bus_ready;

  observation_bridge bridge (
    .core_clock      (core_clock),
    .core_reset_n    (core_reset_n),
    .core_write_block (core_block),
    .capture_start   (capture_start),
    .capture_delay   (capture_delay),
    .observed_sample (observed_sample),
    .observed_valid  (observed_valid),
    .bus_select      (bus_select),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_read_data   (bus_read_data),
    .bus_ready       (bus_ready),
    .status_current  (),
    .clock           (observation_clock),
    .reset_n         (observation_reset_n),
    .write_block     (observation_block),
    .sample          (sample),
    .sample_valid    (sample_valid),
    .realign         (realign),
    .locked          (locked),
    .bit_aligned     (bit_aligned),
    .word_offset     (word_offset),
    .delay_tap       (delay_tap),
    .eye_width       (eye_width),
    .frame_error     (frame_error),
    .lock_lost       (lock_lost)
  );

  // CHECKS
  int errors = 0;
  int captured = 0;
  int stream_errors = 0;
  logic [15:0] previous_number;
  logic        previous_known = 0;

  // Locked samples must be consecutive stream samples.
  always @(posedge observation_clock) begin
    if (!locked) previous_known <= 0;
    else if (sample_valid) begin
      if (sample[15:0] != ~sample[31:16]) stream_errors++;
      if (previous_known && sample[31:16] != previous_number + 16'd1) stream_errors++;
      previous_number <= sample[31:16];
      previous_known  <= 1;
    end
  end

  // Samples written but not yet delivered, an upper bound of the FIFO fill
  int written = 0;
  int delivered = 0;
  int backlog_peak = 0;
  always @(posedge observation_clock)
    if (bridge.window_write && bridge.window_ready) written++;
  always @(posedge core_clock) begin
    if (observed_valid) delivered++;
    if (written - delivered > backlog_peak) backlog_peak = written - delivered;
  end
  always @(negedge observation_reset_n or negedge core_reset_n) begin
    written = 0;
    delivered = 0;
  end

  logic [15:0] window_first;
  logic [15:0] window_last;
  always @(posedge core_clock)
    if (observed_valid) begin
      if (captured == 0) window_first = observed_sample[31:16];
      else if (observed_sample[31:16] != window_last + 16'd1) begin
        $display("ERROR window sample %0d is %h after %h", captured, observed_sample[31:16], window_last);
        errors++;
      end
      window_last = observed_sample[31:16];
      captured++;
    end

  task automatic capture(input int delay, input int expected = dpd_pkg::CAPTURE_SAMPLES);
    captured = 0;
    @(posedge core_clock);
    capture_start <= 1;
    capture_delay <= 12'(delay);
    @(posedge core_clock);
    capture_start <= 0;
    repeat ((delay + 128) * 8 / 7 + 100) @(posedge core_clock);
    if (expected < 0 ? captured > dpd_pkg::CAPTURE_SAMPLES : captured != expected + BAD_WINDOW) begin
      $display("ERROR window of %0d samples", captured);
      errors++;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    @(posedge core_clock);
    bus_select <= 1; bus_write <= 1; bus_address <= address; bus_write_data <= data;
    do @(posedge core_clock); while (!bus_ready);
    bus_select <= 0; bus_write <= 0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    @(posedge core_clock);
    bus_select <= 1; bus_write <= 0; bus_address <= address;
    do @(posedge core_clock); while (!bus_ready);
    data = bus_read_data;
    bus_select <= 0;
  endtask

  logic [31:0] status;
  initial begin
    #50000;
    observation_reset_n = 1;
    core_reset_n = 1;
    wait (locked);
    $display("locked at %0t ps, tap %0d, eye %0d taps, word offset %0d", $time, delay_tap, eye_width, word_offset);
    repeat (200) @(posedge core_clock);

    capture(0);
    capture(37);
    capture(1000);

    // Observation reset alone in mid-window ends the window early, then a
    // capture after relock is whole again.
    fork
      capture(0, -1);
      begin
        repeat (40) @(posedge core_clock);
        @(posedge observation_clock);
        observation_block <= 1'b1;
        repeat (2) @(posedge observation_clock);
        observation_reset_n = 0;
        repeat (2) @(posedge observation_clock);
        observation_block <= 1'b0;
        @(posedge observation_clock);
        observation_reset_n = 1;
      end
    join
    wait (locked);
    repeat (50) @(posedge core_clock);
    capture(5);

    // Core reset alone, and a start in the first cycle after it ends. The
    // crossing is not ready yet, so the start is dropped and flagged.
    core_block <= 1'b1;
    repeat (2) @(posedge core_clock);
    core_reset_n = 0;
    @(posedge core_clock);
    core_block <= 1'b0;
    @(posedge core_clock);
    core_reset_n = 1;
    capture(3, 0);
    read_register(8'h04, status);
    if (status[0] !== 1'b1) begin
      $display("ERROR dropped start not flagged");
      errors++;
    end
    repeat (20) @(posedge core_clock);
    capture(3);

    // Realign from the register window, then capture again
    write_register(8'h00, 32'h1);
    wait (!locked);
    wait (locked);
    repeat (50) @(posedge core_clock);
    capture(9);

    read_register(8'h01, status);
    $display("status %h", status);
    read_register(8'h03, status);
    $display("windows %0d, overlaps %0d, overflows %0d, backlog peak %0d samples",
             status[15:0], status[23:16], status[31:24], backlog_peak);
    if (status[31:16] != 0) begin
      $display("ERROR overlapping or overflowing windows");
      errors++;
    end
    if (stream_errors != 0) begin
      $display("ERROR %0d stream errors while locked", stream_errors);
      errors++;
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
