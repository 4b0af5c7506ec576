// Directed tests of the bank ordering rules, the blend and the expansion time.
module bank_tb;
  import dpd_pkg::*;

  logic core_clock = 1'b0;
  logic core_reset_n = 1'b0;
  logic configuration_reset_n = 1'b0;
  logic write_block = 1'b0;
  always #5 core_clock = !core_clock;

  logic        bus_select = 1'b0;
  logic        bus_write = 1'b0;
  logic [7:0]  bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic [31:0] bus_read_data;
  logic        bus_ready;

  logic        slot_boundary = 1'b0;
  logic        expand_request = 1'b0;
  logic [7:0]  expand_power = '0;
  logic [6:0]  expand_temperature = '0;

  logic [PATHS*TAPS-1:0]    table_write;
  logic [PATHS*TAPS*8-1:0]  table_index;
  logic [PATHS*TAPS*36-1:0] table_entry;
  logic [PATHS-1:0]         tables_ready;
  logic [PATHS-1:0]         late_expansion = '0;

  logic         blend_valid;
  logic [1:0]   blend_path;
  logic [3:0]   blend_index;
  coefficient_t blend_coefficient;
  logic [4:0]   blend_nearest_set;
  logic [7:0]   blend_generation;

  logic        tracker_phase = 1'b1;   // the tracker shows a word only in its own phase
  logic        history_clear;
  logic [1:0]  history_clear_path;
  logic [4:0]  history_clear_set;
  logic [7:0]  history_clear_generation;
  logic        writeback_valid = 1'b0;
  logic [1:0]  writeback_path = '0;
  logic [4:0]  writeback_set = '0;
  logic [3:0]  writeback_index = '0;
  logic [39:0] writeback_delta = '0;
  logic [7:0]  writeback_generation = '0;
  logic        writeback_ready;
  logic [3:0]  bank_collision;
  logic [5:0]  bank_events;          // not checked here

  coefficient_bank dut (.*);

  // REGISTER ADDRESSES
  localparam logic [7:0] LOAD        = 8'h20;
  localparam logic [7:0] STATUS      = 8'h21;
  localparam logic [7:0] TEMPERATURE = 8'h22;
  localparam logic [7:0] SET_STATE   = 8'h80;

  localparam int HOST_PREEMPT       = 0;
  localparam int PENDING_WITHDRAWN  = 1;
  localparam int WRITEBACK_DROPPED  = 2;
  localparam int GENERATION_MISMATCH = 3;
  localparam int WRITEBACK_DEFERRED = 4;
  localparam int LOAD_DEFERRED      = 5;
  localparam int LATE_EXPANSION     = 6;

  int errors = 0;
  int plant = 0;
  int cycle = 0;
  always @(posedge core_clock) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  // A hung handshake ends the run as a failure.
  always @(posedge core_clock)
    if (cycle == 400000) begin
      $display("FAIL at cycle %0d: time-out", cycle);
      $fatal(1);
    end

  // REFERENCE STATE
  // The testbench keeps the content it expects in every current copy.
  logic [35:0] expected [PATHS*SETS][COEFFICIENTS];
  int          expected_generation [PATHS*SETS];
  bit          expected_current [PATHS*SETS];
  int          expected_counter [7];

  // BUS
  task automatic bus_access(input logic write, input logic [7:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    @(negedge core_clock);
    bus_select     = 1'b1;
    bus_write      = write;
    bus_address    = address;
    bus_write_data = data;
    do @(posedge core_clock); while (!bus_ready);
    read_data = bus_read_data;
    @(negedge core_clock);
    bus_select = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bus_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bus_access(1'b0, address, '0, data);
  endtask

  function automatic logic [35:0] pattern(int state, int word, int seed);
    logic [17:0] part_i, part_q;
    part_i = 18'((state * 977 + word * 131 + seed * 7919) % 200000 - 100000);
    part_q = 18'((state * 613 + word * 389 + seed * 104729) % 200000 - 100000);
    return {part_i, part_q};
  endfunction

  task automatic stage_set(int state, int seed);
    for (int word = 0; word < COEFFICIENTS; word++) begin
      logic [35:0] value;
      value = pattern(state, word, seed);
      write_register(8'(word), {14'd0, value[35:18]});
      write_register(8'(16 + word), {14'd0, value[17:0]});
    end
  endtask

  task automatic load_set(int state);
    logic [31:0] status;
    write_register(LOAD, {22'd0, 2'(state / SETS), 3'd0, 5'(state % SETS)});
    do read_register(STATUS, status); while (status[0]);
  endtask

  task automatic check_state(int state, int owner, int pending, int written);
    logic [31:0] value;
    int current;
    current = expected_current[state];
    read_register(SET_STATE + 8'(state), value);
    if (int'(value[21:20]) != owner || int'(value[22]) != pending || int'(value[15:0]) != written
        || int'(value[23]) != current || int'(value[31:24]) != (expected_generation[state] & 255))
      fail($sformatf("set %0d state %08x, want owner %0d pending %0d written %04x current %0d generation %0d",
                     state, value, owner, pending, written, current, expected_generation[state]));
  endtask

  task automatic check_counters();
    for (int c = 0; c < 7; c++) begin
      logic [31:0] value;
      read_register(8'h30 + 8'(c), value);
      if (int'(value) != expected_counter[c])
        fail($sformatf("counter %0d is %0d, want %0d", c, value, expected_counter[c]));
    end
  endtask

  // WRITE-BACK DRIVER
  // Sends words first to last of a write-back, each shown only while
  // tracker_phase is high, as the half-rate tracker does.
  task automatic send_writeback(int state, int generation, int first, int last, int seed,
                                int skip = -1, bit hold = 0);
    for (int word = first; word <= last; word++) begin
      if (word == skip)
        continue;
      @(negedge core_clock);
      writeback_valid      = 1'b1;
      writeback_path       = 2'(state / SETS);
      writeback_set        = 5'(state % SETS);
      writeback_index      = 4'(word);
      writeback_generation = 8'(generation);
      writeback_delta      = delta_of(state, word, seed);
      writeback_valid      = tracker_phase;
      @(posedge core_clock);
      while (!(writeback_ready && writeback_valid)) begin
        @(negedge core_clock);
        writeback_valid = tracker_phase;
        @(posedge core_clock);
      end
    end
    if (!hold) begin
      @(negedge core_clock);
      writeback_valid = 1'b0;
    end
  endtask

  function automatic logic [39:0] delta_of(int state, int word, int seed);
    logic [19:0] delta_i, delta_q;
    delta_i = 20'((state * 31 + word * 17 + seed * 1009) % 600000 - 300000);
    delta_q = 20'((state * 57 + word * 23 + seed * 2003) % 60000 - 30000);
    return {delta_i, delta_q};
  endfunction

  function automatic logic [35:0] updated(logic [35:0] word, logic [39:0] delta);
    return {saturate(int'($signed(word[35:18])) + int'($signed(delta[39:20]))),
            saturate(int'($signed(word[17:0])) + int'($signed(delta[19:0])))};
  endfunction

  function automatic logic [17:0] saturate(int value);
    if (value > 131071)
      return 18'h1ffff;
    if (value < -131072)
      return 18'h20000;
    return 18'(value);
  endfunction

  // BOUNDARY AND BLEND CHECK
  logic [35:0] blend_seen [PATHS][COEFFICIENTS];
  logic [7:0]  generation_seen [PATHS][COEFFICIENTS];
  int          blend_count;
  int          blend_power, blend_temperature;
  int          boundary_cycle;
  int          worst_expansion = 0;

  always @(posedge core_clock) begin
    if (blend_valid) begin
      blend_seen[blend_path][blend_index] <= blend_coefficient;
      generation_seen[blend_path][blend_index] <= blend_generation;
      blend_count <= blend_count + 1;
    end
    if (bank_collision != 4'h0)
      fail("bank RAM collision");
  end

  task automatic boundary(int power, int temperature, int wait_cycles = 400);
    @(negedge core_clock);
    slot_boundary = 1'b1;
    boundary_cycle = cycle;
    @(negedge core_clock);
    slot_boundary      = 1'b0;
    expand_request     = 1'b1;
    expand_power       = 8'(power);
    expand_temperature = 7'(temperature);
    blend_count        = 0;
    blend_power        = power;
    blend_temperature  = temperature;
    for (int s = 0; s < PATHS * SETS; s++)
      if (committing[s]) begin
        for (int word = 0; word < COEFFICIENTS; word++)
          expected[s][word] = spare[s][word];
        expected_generation[s]++;
        expected_current[s] = !expected_current[s];
        committing[s] = 0;
      end
    @(negedge core_clock);
    expand_request = 1'b0;
    if (wait_cycles > 0) begin
      while (tables_ready != 4'hf && cycle - boundary_cycle < 1000)
        @(negedge core_clock);
      if (cycle - boundary_cycle > worst_expansion)
        worst_expansion = cycle - boundary_cycle;
      check_blend();
      repeat (wait_cycles - (cycle - boundary_cycle)) @(negedge core_clock);
    end
  endtask

  // Copies the testbench expects to commit at the next boundary
  logic [35:0] spare [PATHS*SETS][COEFFICIENTS];
  bit          committing [PATHS*SETS];

  task automatic check_blend();
    int power, temperature, power_low, temperature_low, power_fraction, temperature_fraction;
    int weight [2][2];
    int nearest_power, nearest_temperature, best;
    power       = blend_power > 224 ? 224 : blend_power;
    temperature = blend_temperature > 96 ? 96 : blend_temperature;
    if (dut.temperature_from_register)
      temperature = int'(dut.temperature_value) > 96 ? 96 : int'(dut.temperature_value);
    power_low            = (power >> 5) > 6 ? 6 : power >> 5;
    temperature_low      = (temperature >> 5) > 2 ? 2 : temperature >> 5;
    power_fraction       = power - 32 * power_low;
    temperature_fraction = temperature - 32 * temperature_low;
    weight[0][0] = (32 - power_fraction) * (32 - temperature_fraction);
    weight[0][1] = (32 - power_fraction) * temperature_fraction;
    weight[1][0] = power_fraction * (32 - temperature_fraction);
    weight[1][1] = power_fraction * temperature_fraction + plant;
    best = -1;
    for (int dp = 0; dp < 2; dp++)
      for (int dt = 0; dt < 2; dt++)
        if (weight[dp][dt] > best) begin
          best = weight[dp][dt];
          nearest_power = power_low + dp;
          nearest_temperature = temperature_low + dt;
        end
    if (blend_count != 64)
      fail($sformatf("blend gave %0d words", blend_count));
    if (int'(blend_nearest_set) != 4 * nearest_power + nearest_temperature)
      fail($sformatf("nearest set %0d at P %0d T %0d", blend_nearest_set, power, temperature));
    for (int p = 0; p < PATHS; p++)
      for (int word = 0; word < COEFFICIENTS; word++) begin
        longint sum_i, sum_q;
        logic [35:0] want;
        sum_i = 512;
        sum_q = 512;
        for (int dp = 0; dp < 2; dp++)
          for (int dt = 0; dt < 2; dt++) begin
            int state;
            state = p * SETS + 4 * (power_low + dp) + temperature_low + dt;
            sum_i += longint'(weight[dp][dt]) * longint'($signed(expected[state][word][35:18]));
            sum_q += longint'(weight[dp][dt]) * longint'($signed(expected[state][word][17:0]));
          end
        want = {18'(sum_i >>> 10), 18'(sum_q >>> 10)};
        if (int'(generation_seen[p][word])
            != (expected_generation[p * SETS + 4 * nearest_power + nearest_temperature] & 255))
          fail($sformatf("blend generation %0d on path %0d", generation_seen[p][word], p));
        if (blend_seen[p][word] != want)
          fail($sformatf("blend path %0d word %0d at P %0d T %0d: %09x, want %09x",
                         p, word, power, temperature, blend_seen[p][word], want));
      end
  endtask

  // WRITE PORT, STATE PORT AND WEIGHT MONITORS
  // A host burst word and a write-back word written in one cycle would both
  // claim the single write port of a bank RAM.
  int load_meets_accept = 0;
  int last_accept_cycle = -100;
  int closest_accept = 100;
  int read_wait = 0;
  int worst_read_wait = 0;

  always @(posedge core_clock) begin
    if (dut.write_stage_valid && (dut.burst_start || dut.burst_active))
      fail("a host burst and a write-back word claim one bank write port");
    if (dut.load_write && dut.writeback_accept)
      load_meets_accept++;
    if (dut.burst_start && cycle - last_accept_cycle < closest_accept)
      closest_accept = cycle - last_accept_cycle;
    if (dut.writeback_accept)
      last_accept_cycle = cycle;

    if (bus_select && !bus_write && bus_address[7]) begin
      read_wait++;
      if (bus_ready) begin
        if (read_wait > worst_read_wait)
          worst_read_wait = read_wait;
        read_wait = 0;
      end
    end

    if (dut.interpolator.data_valid) begin
      int sum;
      sum = 0;
      for (int r = 0; r < 4; r++) begin
        sum += int'(dut.interpolator.weight[r]);
        if (dut.interpolator.weight[r] > 11'd1024)
          fail($sformatf("blend weight %0d out of range", dut.interpolator.weight[r]));
      end
      if (sum != 1024)
        fail($sformatf("blend weights sum to %0d", sum));
    end
  end

  // The blend at a grid point is the set itself on every path.
  task automatic check_grid_point(int set_number);
    if (int'(blend_nearest_set) != set_number)
      fail($sformatf("nearest set %0d, want %0d", blend_nearest_set, set_number));
    for (int p = 0; p < PATHS; p++)
      for (int word = 0; word < COEFFICIENTS; word++)
        if (blend_seen[p][word] != expected[p * SETS + set_number][word])
          fail($sformatf("blend path %0d word %0d is %09x, want set %0d word %09x", p, word,
                         blend_seen[p][word], set_number, expected[p * SETS + set_number][word]));
  endtask

  // HISTORY CLEAR MONITOR
  int clear_count = 0;
  int clear_last_state = -1;
  int clear_last_generation = -1;

  always @(posedge core_clock)
    if (history_clear) begin
      clear_count++;
      clear_last_state      = {history_clear_path, history_clear_set};
      clear_last_generation = history_clear_generation;
    end

  // HOST AND TRACKER OPERATIONS WITH THEIR EXPECTED OUTCOME
  task automatic host_load(int state, int seed);
    stage_set(state, seed);
    load_set(state);
    for (int word = 0; word < COEFFICIENTS; word++)
      spare[state][word] = pattern(state, word, seed);
    committing[state] = 1;
  endtask

  task automatic full_writeback(int state, int seed, bit hold = 0);
    send_writeback(state, expected_generation[state] & 255, 0, 15, seed, -1, hold);
    for (int word = 0; word < COEFFICIENTS; word++)
      spare[state][word] = updated(expected[state][word], delta_of(state, word, seed));
    committing[state] = 1;
  endtask

  // WRITE-BACK CUT BY THE CORE WRITE BLOCK AND RESET
  // Words go out one per cycle, so word k is taken at edge k of the round
  // and the block is first seen at edge rise. The tracker holds its word
  // under the block and loses it in the reset.
  task automatic blocked_writeback(int state, int seed, int rise, bit release_first,
                                   output int taken);
    taken = 0;
    for (int edge_count = 0; edge_count <= rise; edge_count++) begin
      @(negedge core_clock);
      if (edge_count == rise)
        write_block = 1'b1;
      writeback_valid      = taken < COEFFICIENTS;
      writeback_path       = 2'(state / SETS);
      writeback_set        = 5'(state % SETS);
      writeback_index      = 4'(taken);
      writeback_generation = 8'(expected_generation[state]);
      writeback_delta      = delta_of(state, taken, seed);
      @(posedge core_clock);
      if (writeback_valid && writeback_ready)
        taken++;
      else if (writeback_valid && !write_block)
        fail("write-back stalled ahead of the write block");
    end

    // The reset sequence releases the reset after the block falls. The other
    // order is run too.
    repeat (3) @(negedge core_clock);
    core_reset_n    = 1'b0;
    writeback_valid = 1'b0;
    repeat (5) @(negedge core_clock);
    if (release_first) begin
      core_reset_n = 1'b1;
      repeat (3) @(negedge core_clock);
      write_block = 1'b0;
    end else begin
      write_block = 1'b0;
      repeat (4) @(negedge core_clock);
      core_reset_n = 1'b1;
    end
    repeat (2) @(negedge core_clock);
  endtask

  int blocked_rounds = 0;
  int blocked_commits = 0;

  // A copy left pending must hold all 16 words of the write-back, and one
  // left open must not be pending. Words taken at least four edges before
  // the block have long left the pipeline and must stay marked.
  task automatic blocked_round(int state, int word, int offset, bit release_first, int seed);
    int          rise, taken, filled, set_number;
    logic [31:0] value;
    logic [15:0] written;
    string       round;

    rise       = word + offset;
    set_number = state % SETS;
    round      = $sformatf("block %0d cycles from word %0d, reset released %0s", offset, word,
                           release_first ? "first" : "last");
    repeat (2) @(negedge core_clock);
    blocked_writeback(state, seed, rise, release_first, taken);
    blocked_rounds++;

    read_register(SET_STATE + 8'(state), value);
    written = value[15:0];
    filled  = $countones(written);
    if ((written & (written + 16'd1)) != 0)
      fail($sformatf("%s: written %04x is not a run from word 0", round, written));
    if (filled > taken || filled < (taken < rise - 3 ? taken : rise - 3))
      fail($sformatf("%s: written %04x after %0d words taken", round, written, taken));
    if (filled > 0 && value[21:20] != 2'd2)
      fail($sformatf("%s: owner %0d, want the tracker", round, value[21:20]));
    if (value[22] != (filled == COEFFICIENTS))
      fail($sformatf("%s: pending %0d with written %04x", round, value[22], written));
    if (taken == COEFFICIENTS && rise >= COEFFICIENTS + 3 && !value[22])
      fail($sformatf("%s: a finished write-back was lost", round));

    if (value[22]) begin
      for (int w = 0; w < COEFFICIENTS; w++)
        spare[state][w] = updated(expected[state][w], delta_of(state, w, seed));
      committing[state] = 1;
      blocked_commits++;
    end

    // The grid point blend reads the set back on every path. The model takes
    // the blend afterwards, so a wrong word fails one round and not the rest.
    boundary(32 * (set_number / 4), 32 * (set_number % 4), 0);
    while (tables_ready != 4'hf && cycle - boundary_cycle < 1000)
      @(negedge core_clock);
    if (blend_count != 64 || int'(blend_nearest_set) != set_number)
      fail($sformatf("%s: blend of %0d words at nearest set %0d", round, blend_count,
                     blend_nearest_set));
    for (int p = 0; p < PATHS; p++)
      for (int w = 0; w < COEFFICIENTS; w++) begin
        if (blend_seen[p][w] != expected[p * SETS + set_number][w])
          fail($sformatf("%s: set %0d word %0d is %09x, want %09x", round, p * SETS + set_number,
                         w, blend_seen[p][w], expected[p * SETS + set_number][w]));
        expected[p * SETS + set_number][w] = blend_seen[p][w];
      end
    if (value[22])
      check_state(state, 0, 0, 0);
    else
      check_state(state, int'(value[21:20]), 0, written);
  endtask

  // BACKGROUND ACTIVITY
  logic toggle_phase = 1'b0;
  event delayed_boundary;

  always @(negedge core_clock)
    if (toggle_phase)
      tracker_phase = !tracker_phase;

  initial forever begin
    @(delayed_boundary);
    repeat (3) @(negedge core_clock);
    boundary(120, 40, 0);
  end

  event reader_boundary;
  int   reader_boundary_delay;
  bit   reading_done;

  initial forever begin
    @(reader_boundary);
    repeat (reader_boundary_delay) @(negedge core_clock);
    boundary(120, 40, 0);
  end

  // TESTS
  int state_a, state_b;
  int clears_before;

  initial begin
    if (!$value$plusargs("plant=%d", plant))
      plant = 0;
    for (int s = 0; s < PATHS * SETS; s++) begin
      expected_generation[s] = 0;
      expected_current[s] = 0;
      committing[s] = 0;
    end
    for (int c = 0; c < 7; c++)
      expected_counter[c] = 0;

    repeat (3) @(negedge core_clock);
    configuration_reset_n = 1'b1;
    core_reset_n = 1'b1;
    repeat (2) @(negedge core_clock);

    // Every copy holds the RAM's power-on content, so load every set once.
    write_register(TEMPERATURE, 32'h0000_0100);
    for (int s = 0; s < PATHS * SETS; s++)
      host_load(s, 1);
    boundary(0, 0);
    for (int s = 0; s < PATHS * SETS; s++)
      check_state(s, 0, 0, 0);
    if (clear_count != PATHS * SETS)
      fail($sformatf("%0d history clears after the first commit", clear_count));

    // Interpolator weights over the grid, including clamped points
    for (int power = 0; power <= 255; power += 17)
      for (int temperature = 0; temperature <= 127; temperature += 13) begin
        write_register(TEMPERATURE, {23'd0, 1'b1, 1'b0, 7'(temperature)});
        boundary(power, temperature);
      end
    write_register(TEMPERATURE, {23'd0, 1'b1, 1'b0, 7'd47});
    boundary(224, 0);
    boundary(96, 96);
    boundary(33, 31);

    // Ties of the nearest set at a fraction of 16
    for (int power = 16; power <= 208; power += 64)
      for (int temperature = 16; temperature <= 80; temperature += 32) begin
        write_register(TEMPERATURE, {23'd0, 1'b1, 1'b0, 7'(temperature)});
        boundary(power, temperature);
        write_register(TEMPERATURE, {23'd0, 1'b1, 1'b0, 7'(temperature + 1)});
        boundary(power + 1, temperature);
      end
    write_register(TEMPERATURE, {23'd0, 1'b1, 1'b0, 7'd47});

    // Temperature taken from the scheduler when the register source is off
    write_register(TEMPERATURE, 32'h0000_0000);
    boundary(100, 77);
    write_register(TEMPERATURE, {23'd0, 1'b1, 1'b0, 7'd40});

    // Load, pending, commit and history clear
    state_a = 1 * SETS + 13;
    clears_before = clear_count;
    host_load(state_a, 2);
    check_state(state_a, 1, 1, 16'hffff);
    boundary(120, 40);
    check_state(state_a, 0, 0, 0);
    if (clear_count != clears_before + 1 || clear_last_state != state_a
        || clear_last_generation != expected_generation[state_a])
      fail("no history clear with the new generation after a load");

    // Write-back adds saturated deltas to the current copy
    full_writeback(state_a, 3);
    check_state(state_a, 2, 1, 16'hffff);
    boundary(120, 40);
    check_state(state_a, 0, 0, 0);
    if (clear_count != clears_before + 1)
      fail("a write-back commit sent a history clear");

    // A host load pre-empts a write-back in progress
    send_writeback(state_a, expected_generation[state_a], 0, 7, 4);
    check_state(state_a, 2, 0, 16'h00ff);
    host_load(state_a, 5);
    expected_counter[HOST_PREEMPT]++;
    send_writeback(state_a, expected_generation[state_a], 8, 15, 4);
    check_state(state_a, 1, 1, 16'hffff);
    boundary(120, 40);
    check_counters();

    // A write-back that finds the copy claimed by the host is dropped
    host_load(state_a, 6);
    send_writeback(state_a, expected_generation[state_a], 0, 15, 7);
    expected_counter[WRITEBACK_DROPPED]++;
    check_state(state_a, 1, 1, 16'hffff);
    boundary(120, 40);
    check_counters();

    // A stale generation is discarded and writes nothing
    send_writeback(state_a, expected_generation[state_a] - 1, 0, 15, 8);
    expected_counter[GENERATION_MISMATCH]++;
    check_state(state_a, 0, 0, 0);
    check_counters();

    // Two loads before a commit withdraw the first
    state_b = 2 * SETS + 6;
    host_load(state_b, 9);
    host_load(state_b, 10);
    expected_counter[PENDING_WITHDRAWN]++;
    boundary(60, 70);
    check_counters();

    // A second write-back withdraws a pending first one
    full_writeback(state_b, 11);
    full_writeback(state_b, 12);
    expected_counter[PENDING_WITHDRAWN]++;
    boundary(60, 70);
    check_counters();

    // A write-back completing during an expansion commits at the next one
    boundary(60, 70, 0);
    repeat (80) @(negedge core_clock);
    full_writeback(state_b, 13);
    expected_counter[WRITEBACK_DEFERRED]++;
    if (dut.expansion_active !== 1'b1)
      fail("write-back did not complete inside the expansion");
    while (tables_ready != 4'hf) @(negedge core_clock);
    check_blend();
    check_state(state_b, 2, 1, 16'hffff);
    repeat (100) @(negedge core_clock);
    boundary(60, 70);
    check_state(state_b, 0, 0, 0);
    check_counters();

    // A load completing during an expansion is counted too
    boundary(60, 70, 0);
    repeat (20) @(negedge core_clock);
    host_load(state_b, 14);
    expected_counter[LOAD_DEFERRED]++;
    while (tables_ready != 4'hf) @(negedge core_clock);
    check_blend();
    repeat (100) @(negedge core_clock);
    boundary(60, 70);
    check_counters();

    // Words out of order break the write-back, and the copy stays open
    send_writeback(state_b, expected_generation[state_b], 0, 5, 15, 2);
    expected_counter[GENERATION_MISMATCH]++;
    check_state(state_b, 2, 0, 16'h0003);
    check_counters();
    // The next writer claims the open copy
    full_writeback(state_b, 16);
    boundary(60, 70);
    check_counters();

    // A word 0 while a write-back is open breaks it, and the new one is discarded too
    send_writeback(state_b, expected_generation[state_b], 0, 3, 22);
    send_writeback(state_b, expected_generation[state_b], 0, 15, 23);
    expected_counter[GENERATION_MISMATCH]++;
    check_state(state_b, 2, 0, 16'h000f);
    check_counters();
    full_writeback(state_b, 24);
    boundary(60, 70);
    boundary(60, 70);
    check_counters();

    // Half-rate tracker phase takes every word exactly once
    toggle_phase = 1'b1;
    full_writeback(state_a, 17);
    toggle_phase = 1'b0;
    @(negedge core_clock);
    tracker_phase = 1'b1;
    boundary(120, 40);
    check_counters();

    // A write-back held off by the boundary and the blend still lands whole
    -> delayed_boundary;
    full_writeback(state_a, 18);
    expected_counter[WRITEBACK_DEFERRED]++;
    while (tables_ready != 4'hf) @(negedge core_clock);
    check_blend();
    repeat (100) @(negedge core_clock);
    boundary(120, 40);
    check_counters();

    // A datapath reset in mid-burst keeps the load, which runs on the
    // configuration reset, and cuts a write-back short
    stage_set(state_b, 19);
    @(negedge core_clock);
    bus_select     = 1'b1;
    bus_write      = 1'b1;
    bus_address    = LOAD;
    bus_write_data = {22'd0, 2'(state_b / SETS), 3'd0, 5'(state_b % SETS)};
    do @(posedge core_clock); while (!bus_ready);
    @(negedge core_clock);
    bus_select = 1'b0;
    repeat (6) @(negedge core_clock);
    core_reset_n = 1'b0;
    repeat (3) @(negedge core_clock);
    core_reset_n = 1'b1;
    begin
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_register(STATUS, status);
        polls++;
      end while (status[0] && polls < 20);
      if (status[0])
        fail("load never finished after the datapath reset");
    end
    for (int word = 0; word < COEFFICIENTS; word++)
      spare[state_b][word] = pattern(state_b, word, 19);
    committing[state_b] = 1;
    check_state(state_b, 1, 1, 16'hffff);
    boundary(60, 70);
    check_state(state_b, 0, 0, 0);

    send_writeback(state_a, expected_generation[state_a], 0, 5, 20);
    core_reset_n = 1'b0;
    repeat (2) @(negedge core_clock);
    core_reset_n = 1'b1;
    // The word in stage B when the reset arrived is lost with it.
    check_state(state_a, 2, 0, 16'h001f);
    full_writeback(state_a, 21);
    boundary(120, 40);
    check_state(state_a, 0, 0, 0);
    check_counters();

    // A write-back of a later generation is a mismatch too
    send_writeback(state_a, expected_generation[state_a] + 1, 0, 15, 25);
    expected_counter[GENERATION_MISMATCH]++;
    check_state(state_a, 0, 0, 0);
    check_counters();

    // Operating points past the grid blend exactly the last grid point
    write_register(TEMPERATURE, 32'h0000_0000);
    boundary(255, 127);
    check_grid_point(31);
    boundary(255, 0);
    check_grid_point(28);
    boundary(0, 127);
    check_grid_point(3);
    boundary(230, 100);
    check_grid_point(31);
    write_register(TEMPERATURE, {23'd0, 1'b1, 1'b0, 7'd127});
    boundary(240, 0);
    check_grid_point(31);

    // A load written next to every word of a write-back on the same bank RAM.
    // Set 5 and set 13 both sit in RAM 3, and each blend at the grid point of
    // one of them checks all its words.
    write_register(TEMPERATURE, 32'h0000_0000);
    state_a = 5;
    state_b = 13;
    stage_set(state_b, 30);
    for (int offset = 0; offset < 8; offset++) begin
      fork
        full_writeback(state_a, 40 + offset);
        begin
          repeat (offset) @(negedge core_clock);
          write_register(LOAD, {22'd0, 2'(state_b / SETS), 3'd0, 5'(state_b % SETS)});
        end
      join
      begin
        logic [31:0] status;
        do read_register(STATUS, status); while (status[0]);
      end
      for (int word = 0; word < COEFFICIENTS; word++)
        spare[state_b][word] = pattern(state_b, word, 30);
      committing[state_b] = 1;
      boundary(32, 32);
      check_grid_point(5);
      check_state(state_b, 0, 0, 0);
    end
    boundary(96, 32);
    check_grid_point(13);
    check_counters();
    if (load_meets_accept == 0)
      fail("no load command met a write-back word");
    $display("bank: closest write-back word before a burst start %0d cycles", closest_accept);

    // Core write block rising at every cycle around a middle and the last
    // word of a write-back
    state_a = 2 * SETS + 10;
    for (int word = 7; word < COEFFICIENTS; word += 8)
      for (int offset = -4; offset <= 5; offset++)
        for (int release_first = 0; release_first < 2; release_first++)
          blocked_round(state_a, word, offset, release_first, 60 + blocked_rounds);
    check_counters();
    $display("bank: write block swept over words 7 and 15 in %0d rounds, %0d copies committed",
             blocked_rounds, blocked_commits);

    // Set state reads against a write-back stream without gaps, alone or
    // with loads waiting to burst, owed history clears and boundaries. The
    // stream ends after 200 write-backs, so a starved read still finishes
    // and is measured. This runs last, because the commits it causes are
    // not modelled.
    stage_set(3 * SETS, 32);
    for (int s = 0; s < SETS; s++)
      write_register(LOAD, {22'd0, 2'd3, 3'd0, 5'(s)});
    reading_done = 0;
    fork
      begin
        for (int n = 0; !reading_done && n < 200; n++)
          full_writeback(2 * SETS + n % SETS, 50 + n, 1'b1);
        @(negedge core_clock);
        writeback_valid = 1'b0;
      end
      begin
        for (int k = 0; k < 40; k++) begin
          logic [31:0] value;
          repeat (90) @(negedge core_clock);
          reader_boundary_delay = (k / 2) % 10;
          if (k % 4 != 3)
            -> reader_boundary;
          if (k % 2 == 0)
            write_register(LOAD, {22'd0, 2'd1, 3'd0, 5'(k % SETS)});
          read_register(SET_STATE + 8'(k), value);
        end
        reading_done = 1;
      end
    join
    $display("bank: longest set state read %0d cycles (limit 64)", worst_read_wait);
    if (worst_read_wait > 64)
      fail("a set state read took longer than the register bus allows");
    for (int c = 0; c < 7; c++) begin
      logic [31:0] value;
      read_register(8'h30 + 8'(c), value);
      expected_counter[c] = int'(value);
    end

    // Late expansion pulses from the actuators
    @(negedge core_clock);
    late_expansion = 4'b1011;
    @(negedge core_clock);
    late_expansion = 4'b0000;
    expected_counter[LATE_EXPANSION] += 3;
    check_counters();

    // A counter write clears it
    write_register(8'h30 + 8'(LATE_EXPANSION), 0);
    expected_counter[LATE_EXPANSION] = 0;
    check_counters();

    $display("bank: longest boundary to tables_ready %0d cycles (limit 336)", worst_expansion);
    if (worst_expansion > MIN_SLOT_UNITS * UNIT_CORE_CYCLES)
      fail("expansion longer than the minimum slot");
    if (errors != 0) begin
      $display("FAIL with %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
