// Checks the actuator output, latency, table swap and late expansion against a direct model.
module actuator_tb;
  import dpd_pkg::*;

  logic core_clock = 1'b0;
  logic core_reset_n = 1'b0;
  logic write_block = 1'b0;
  always #5 core_clock = !core_clock;

  logic               slot_boundary = 1'b0;
  logic               path_enable = 1'b1;
  logic               symbol_valid = 1'b0;
  logic               symbol_first = 1'b0;
  sample_t            input_sample = '0;
  logic [TAPS-1:0]    table_write = '0;
  logic [TAPS*8-1:0]  table_index = '0;
  logic [TAPS*36-1:0] table_entry = '0;
  logic               tables_ready = 1'b0;
  sample_t            actuator_sample;
  logic               actuator_valid;
  logic               actuator_first;
  logic               late_expansion;
  logic [TAPS-1:0]    table_collision;

  gain_actuator dut (.*);

  localparam int LATENCY = 8;
  localparam int LATE_LATENCY = 4;   // symbol_first to late_expansion

  int errors = 0;
  int plant = 0;
  bit verbose = 0;
  int cycle = 0;
  always @(posedge core_clock) cycle <= cycle + 1;

  task automatic fail(string message);
    if (errors < 20)
      $display("FAIL at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // TABLE CONTENT
  // Table set n is a hash of (n, tap, entry); set 0 is the identity on tap 0.
  function automatic logic [35:0] table_value(int set_number, int tap, int entry);
    int part_i, part_q;
    if (set_number == 0)
      return tap == 0 ? {18'd65536, 18'd0} : 36'd0;
    part_i = (set_number * 7919 + tap * 104729 + entry * 613) % 262144 - 131072;
    part_q = (set_number * 3571 + tap * 15485 + entry * 977) % 262144 - 131072;
    if (tap != 0) begin
      part_i = part_i / 8;
      part_q = part_q / 8;
    end
    return {18'(part_i), 18'(part_q)};
  endfunction

  task automatic write_tables(int set_number);
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      @(negedge core_clock);
      table_write = '1;
      for (int k = 0; k < TAPS; k++) begin
        table_index[k*8 +: 8]  = 8'(entry);
        table_entry[k*36 +: 36] = table_value(set_number, k, entry);
      end
    end
    @(negedge core_clock);
    table_write = '0;
  endtask

  // REFERENCE MODEL
  int active_set = -1;
  int pending_set = -1;
  int written_set = -1;
  logic [31:0] history [TAPS];
  int expected_queue [$];
  int expected_first [$];
  int expected_late = 0;
  int seen_late = 0;
  int late_cycles [$];
  int valid_cycles [$];
  int worst_latency = -1;
  int best_latency = 1000;

  function automatic int index_of(logic [31:0] sample);
    longint magnitude;
    magnitude = longint'($signed(sample[31:16])) * longint'($signed(sample[31:16]))
              + longint'($signed(sample[15:0])) * longint'($signed(sample[15:0]));
    magnitude = magnitude >>> 23;
    return magnitude > 255 ? 255 : int'(magnitude);
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic logic [31:0] model_output(logic [31:0] taps [TAPS], int set_number);
    longint sum_i, sum_q;
    sum_i = 32768;
    sum_q = 32768;
    for (int k = 0; k < TAPS; k++) begin
      logic [35:0] entry;
      longint x_i, x_q, t_i, t_q;
      entry = table_value(set_number, k, index_of(taps[k]));
      x_i = longint'($signed(taps[k][31:16]));
      x_q = longint'($signed(taps[k][15:0]));
      t_i = longint'($signed(entry[35:18]));
      t_q = longint'($signed(entry[17:0]));
      sum_i += x_i * t_i - x_q * t_q;
      sum_q += x_i * t_q + x_q * t_i;
    end
    return {16'(saturate16(sum_i >>> 16)), 16'(saturate16(sum_q >>> 16))};
  endfunction

  // STIMULUS
  task automatic boundary(bit ready, bit enable);
    @(negedge core_clock);
    slot_boundary = 1'b1;
    tables_ready  = ready;
    path_enable   = enable;
    if (ready)
      pending_set = written_set;
    else
      pending_set = -1;
    @(negedge core_clock);
    slot_boundary = 1'b0;
    tables_ready  = 1'b0;
  endtask

  function automatic logic [31:0] random_sample(int style);
    case (style)
      0: return 32'h8000_8000;
      1: return 32'h7fff_7fff;
      2: return {16'($urandom_range(0, 4095) - 2048), 16'($urandom_range(0, 4095) - 2048)};
      default: return $urandom;
    endcase
  endfunction

  task automatic play_symbol(int length, bit enable);
    bit late;
    late = pending_set < 0;
    if (late)
      expected_late++;
    else
      active_set = pending_set;
    pending_set = -1;
    if (verbose)
      $display("cycle %0d: symbol of %0d samples on table set %0d", cycle, length, active_set);
    for (int k = 0; k < TAPS; k++)
      history[k] = '0;
    for (int n = 0; n < length; n++) begin
      logic [31:0] sample;
      sample = random_sample($urandom_range(0, 5));
      @(negedge core_clock);
      symbol_valid = 1'b1;
      symbol_first = n == 0;
      input_sample = sample;
      if (n == 0 && late)
        late_cycles.push_back(cycle);
      for (int k = TAPS - 1; k > 0; k--)
        history[k] = history[k-1];
      history[0] = sample;
      if (enable) begin
        expected_queue.push_back(int'(model_output(history, active_set)) + plant);
        expected_first.push_back(n == 0);
        valid_cycles.push_back(cycle);
      end
    end
    @(negedge core_clock);
    symbol_valid = 1'b0;
    symbol_first = 1'b0;
  endtask

  // OUTPUT CHECK
  always @(posedge core_clock) begin
    if (late_expansion) begin
      seen_late++;
      if (late_cycles.size() == 0)
        fail("late_expansion without a late symbol");
      else if (cycle != late_cycles.pop_front() + LATE_LATENCY)
        fail("late_expansion not at the first sample of the late symbol");
    end
    if (table_collision != '0)
      fail("table RAM collision");
    if (actuator_valid) begin
      if (expected_queue.size() == 0)
        fail("unexpected actuator_valid");
      else begin
        int want, first, entered, latency;
        want    = expected_queue.pop_front();
        first   = expected_first.pop_front();
        entered = valid_cycles.pop_front();
        latency = cycle - entered;
        if (latency > worst_latency) worst_latency = latency;
        if (latency < best_latency) best_latency = latency;
        if (actuator_sample != 32'(want))
          fail($sformatf("output %08x, want %08x", actuator_sample, 32'(want)));
        if (actuator_first != 1'(first))
          fail("actuator_first misplaced");
      end
    end
  end

  event delayed_write;

  initial forever begin
    @(delayed_write);
    repeat (17) @(negedge core_clock);
    write_tables(21);
  end

  // TESTS
  initial begin
    if (!$value$plusargs("plant=%d", plant))
      plant = 0;
    verbose = $test$plusargs("verbose");
    repeat (3) @(negedge core_clock);
    core_reset_n = 1'b1;
    repeat (2) @(negedge core_clock);

    // First tables, then slots whose expansion ends in time
    write_tables(0);
    written_set = 0;
    for (int slot = 1; slot <= 12; slot++) begin
      boundary(1'b1, 1'b1);
      repeat ($urandom_range(0, 3)) @(negedge core_clock);
      play_symbol($urandom_range(1, 40), 1'b1);
      repeat ($urandom_range(16, 20)) @(negedge core_clock);
      write_tables(slot);
      written_set = slot;
    end

    // A late expansion keeps the active tables for one more symbol
    boundary(1'b0, 1'b1);
    play_symbol(30, 1'b1);
    write_tables(20);
    written_set = 20;
    boundary(1'b1, 1'b1);
    play_symbol(30, 1'b1);

    // Writes to the new shadow while a long symbol plays
    write_tables(25);
    written_set = 25;
    boundary(1'b1, 1'b1);
    -> delayed_write;
    play_symbol(300, 1'b1);
    written_set = 21;

    // A disabled path gives no valid output, and its swap still happens
    boundary(1'b1, 1'b0);
    play_symbol(25, 1'b0);
    write_tables(22);
    written_set = 22;
    boundary(1'b1, 1'b1);
    play_symbol(25, 1'b1);

    // A slot without a symbol completes its swap at the next boundary
    write_tables(23);
    written_set = 23;
    boundary(1'b1, 1'b0);
    repeat (30) @(negedge core_clock);
    write_tables(24);
    written_set = 24;
    boundary(1'b1, 1'b1);
    play_symbol(40, 1'b1);

    // Back-to-back symbols of one sample
    for (int slot = 0; slot < 6; slot++) begin
      repeat (16) @(negedge core_clock);
      write_tables(30 + slot);
      written_set = 30 + slot;
      boundary(1'b1, 1'b1);
      play_symbol(1, 1'b1);
    end

    // A late boundary without a symbol gives no pulse, and the next symbol
    // swaps in the tables of the boundary after it
    repeat (16) @(negedge core_clock);
    boundary(1'b0, 1'b1);
    repeat (40) @(negedge core_clock);
    write_tables(36);
    written_set = 36;
    boundary(1'b1, 1'b1);
    play_symbol(20, 1'b1);

    // A late symbol on a disabled path still pulses once
    boundary(1'b0, 1'b0);
    play_symbol(20, 1'b0);

    // After a reset the first slot has no path enabled and no symbol, and
    // the tables are not ready at its boundary. It gives no pulse.
    repeat (20) @(negedge core_clock);
    core_reset_n = 1'b0;
    @(negedge core_clock);
    core_reset_n = 1'b1;
    @(negedge core_clock);
    boundary(1'b0, 1'b0);
    repeat (30) @(negedge core_clock);
    write_tables(37);
    written_set = 37;
    boundary(1'b1, 1'b1);
    play_symbol(20, 1'b1);
    boundary(1'b0, 1'b1);
    play_symbol(20, 1'b1);

    repeat (20) @(negedge core_clock);
    if (late_cycles.size() != 0)
      fail($sformatf("%0d late symbols without a pulse", late_cycles.size()));
    $display("actuator: latency %0d to %0d cycles from symbol_valid to actuator_valid", best_latency,
             worst_latency);
    if (expected_queue.size() != 0)
      fail($sformatf("%0d outputs missing", expected_queue.size()));
    if (seen_late != expected_late)
      fail($sformatf("%0d late_expansion pulses, want %0d", seen_late, expected_late));
    if (best_latency != LATENCY || worst_latency != LATENCY)
      fail("latency is not the stated constant");
    if (errors != 0) begin
      $display("FAIL with %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
