`timescale 1ps/1ps
// Async FIFO and toggle handshake under unrelated clocks, stalls and one-sided resets.
module crossings_tb;

  parameter int WRITE_HALF = 9301;      // ps
  parameter int READ_HALF = 4069;       // ps
  parameter int SEED = 1;
  parameter int BAD_ORDER = 0;          // nonzero plants a wrong expectation

  logic write_clock = 0;
  logic read_clock = 0;
  initial forever #(WRITE_HALF) write_clock = !write_clock;
  initial begin
    #(READ_HALF / 3);
    forever #(READ_HALF) read_clock = !read_clock;
  end

  logic write_reset_n = 0;
  logic read_reset_n = 0;
  logic write_block = 0;
  logic read_block = 0;

  // FIFO
  logic        fifo_write_valid = 0;
  logic        fifo_write_ready;
  logic [31:0] fifo_write_data = 0;
  logic        fifo_read_valid;
  logic        fifo_read_ready = 0;
  logic [31:0] fifo_read_data;

  async_fifo #(
    .WIDTH (32),
    .DEPTH (8)
  ) fifo (
    .write_clock   (write_clock),
    .write_reset_n (write_reset_n),
    .write_block   (write_block),
    .write_valid   (fifo_write_valid),
    .write_ready   (fifo_write_ready),
    .write_data    (fifo_write_data),
    .read_clock    (read_clock),
    .read_reset_n  (read_reset_n),
    .read_block    (read_block),
    .read_valid    (fifo_read_valid),
    .read_ready    (fifo_read_ready),
    .read_data     (fifo_read_data)
  );

  // HANDSHAKE
  logic        handshake_valid = 0;
  logic        handshake_ready;
  logic [31:0] handshake_data = 0;
  logic        handshake_arrival;
  logic [31:0] handshake_arrived;

  /* verilator lint_off PINCONNECTEMPTY */
  toggle_handshake #(
    .WIDTH (32)
  ) handshake (
    .source_clock        (write_clock),
    .source_reset_n      (write_reset_n),
    .source_block        (write_block),
    .source_valid        (handshake_valid),
    .source_ready        (handshake_ready),
    .source_data         (handshake_data),
    .destination_clock   (read_clock),
    .destination_reset_n (read_reset_n),
    .destination_block   (read_block),
    .destination_valid   (handshake_arrival),
    .destination_data    (handshake_arrived),
    .destination_running ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SOURCES
  // Every word carries a sequence number. After any reset the source goes on
  // counting, so a word from before the reset is recognised if it reappears.
  int fifo_sent = 0;
  int handshake_sent = 0;
  int fifo_epoch_start = 0;
  int handshake_epoch_start = 0;

  always @(posedge write_clock) begin
    if (fifo_write_valid && fifo_write_ready) begin
      fifo_sent++;
      fifo_write_data <= fifo_sent;
    end
    fifo_write_valid <= $urandom_range(3) != 0;
    if (handshake_valid && handshake_ready) begin
      handshake_sent++;
      handshake_data <= handshake_sent;
    end
    handshake_valid <= $urandom_range(1);
  end

  always @(posedge read_clock)
    fifo_read_ready <= $urandom_range(4) != 0;

  // CHECKS
  // Words arrive in order with no repeat. A side learns of the other's reset
  // within three of its own cycles, so a word accepted before a reset arrives
  // no later than that, and one accepted in those cycles never arrives. The
  // word waiting at the source during a reset is sent after it.
  int errors = 0;
  int fifo_received = 0;
  int handshake_received = 0;
  int fifo_last = -1;
  int fifo_gaps = 0;
  int handshake_last = -1;

  always @(posedge read_clock) begin
    if (fifo_read_valid && fifo_read_ready) begin
      if (int'(fifo_read_data) <= fifo_last + BAD_ORDER || int'(fifo_read_data) < fifo_epoch_start) begin
        if (errors < 10) $display("ERROR fifo word %0d after %0d (epoch %0d)", fifo_read_data, fifo_last, fifo_epoch_start);
        errors++;
      end
      // Away from a reset no word may be lost either.
      if (int'(fifo_read_data) != fifo_last + 1 && int'(fifo_read_data) != fifo_epoch_start)
        fifo_gaps++;
      fifo_last = fifo_read_data;
      fifo_received++;
    end
    if (handshake_arrival) begin
      if (int'(handshake_arrived) <= handshake_last || int'(handshake_arrived) < handshake_epoch_start) begin
        if (errors < 10) $display("ERROR handshake word %0d after %0d", handshake_arrived, handshake_last);
        errors++;
      end
      handshake_last = handshake_arrived;
      handshake_received++;
    end
  end


  // As in the reset controller, a side's write block rises two cycles ahead
  // of its reset and falls one cycle into it.
  task automatic reset_side(input bit write_side, input int cycles);
    if (write_side) begin
      @(negedge write_clock);
      write_block = 1;
      repeat (2) @(negedge write_clock);
      write_reset_n = 0;
      fork
        mark_epoch_after(fifo_sent, handshake_sent, 1'b0);
      join_none
      @(negedge write_clock);
      write_block = 0;
      repeat (cycles) @(negedge write_clock);
      write_reset_n = 1;
    end else begin
      @(negedge read_clock);
      read_block = 1;
      repeat (2) @(negedge read_clock);
      read_reset_n = 0;
      fork
        mark_epoch_after(-1, -1, 1'b1);
      join_none
      @(negedge read_clock);
      read_block = 0;
      repeat (cycles) @(negedge read_clock);
      read_reset_n = 1;
    end
  endtask

  // The epoch starts once the far side has stopped. A negative count is taken
  // from the source at that time.
  task automatic mark_epoch_after(input int fifo_count, input int handshake_count, input bit on_write_clock);
    if (on_write_clock)
      repeat (4) @(posedge write_clock);
    else
      repeat (4) @(posedge read_clock);
    fifo_epoch_start      = fifo_count < 0 ? fifo_sent : fifo_count;
    handshake_epoch_start = handshake_count < 0 ? handshake_sent : handshake_count;
  endtask

  // Nothing may be accepted in a side's own block or reset, nor more than
  // three of its cycles into the other side's.
  int read_reset_edges = 0;

  always @(posedge write_clock) begin
    read_reset_edges = read_reset_n ? 0 : read_reset_edges + 1;
    if ((write_block || !write_reset_n || read_reset_edges > 3) && (fifo_write_ready || handshake_ready)) begin
      $display("ERROR source ready during a reset at %0t", $time);
      errors++;
    end
  end

  int seed = SEED;

  initial begin
    void'($urandom(seed));
    #100000;
    write_reset_n = 1;
    read_reset_n = 1;
    repeat (3000) @(posedge write_clock);
    for (int round = 0; round < 8; round++) begin
      reset_side(round % 2, 1 + round);
      repeat (1000 + 300 * round) @(posedge write_clock);
    end
    repeat (500) @(posedge write_clock);
    $display("fifo %0d sent, %0d received, %0d gaps; handshake %0d sent, %0d received",
             fifo_sent, fifo_received, fifo_gaps, handshake_sent, handshake_received);
    if (fifo_gaps != 0) begin
      $display("ERROR %0d words lost outside a reset", fifo_gaps);
      errors++;
    end
    if (fifo_received < 1000 || handshake_received < 100) begin
      $display("ERROR too little traffic");
      errors++;
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL with %0d errors", errors);
    $finish;
  end

endmodule
