// Lockstep comparison of the behavioral cells against the device wrappers.
module cell_lockstep;

  localparam int WIDTH  = 36;
  localparam int DEPTH  = 8;
  localparam int ABITS  = $clog2(DEPTH);
  localparam int CYCLES = 200000;

  logic clock = 1'b0;
  always #5 clock = !clock;

  int unsigned cycle;
  int unsigned mismatches;
  int unsigned collisions_1r1w;
  int unsigned collisions_2p;
  int unsigned writes_both_2p;
  int unsigned gated_updates;
  int unsigned divider_resets;
  int unsigned selects_high;             // with when_low and when_high apart
  int unsigned selects_low;

  // STIMULUS
  logic             p1_enable, p1_write;
  logic [ABITS-1:0] p1_address;
  logic [WIDTH-1:0] p1_write_data;

  logic             rw_read_enable, rw_write_enable;
  logic [ABITS-1:0] rw_read_address, rw_write_address;
  logic [WIDTH-1:0] rw_write_data;

  logic             dp_enable_0, dp_write_0, dp_enable_1, dp_write_1;
  logic [ABITS-1:0] dp_address_0, dp_address_1;
  logic [WIDTH-1:0] dp_write_data_0, dp_write_data_1;

  logic gate_enable, gate_test_enable;
  logic divider_reset_n;
  logic sync_reset_n, sync_data;
  logic select, when_low, when_high;

  function automatic logic [WIDTH-1:0] random_word();
    return {$urandom(), $urandom()} & {WIDTH{1'b1}};
  endfunction

  // The memories are filled before random traffic so both builds start from
  // the same contents.
  task automatic drive();
    logic preload;
    preload = cycle < DEPTH;

    p1_enable     = preload || ($urandom_range(3) != 0);
    p1_write      = preload || ($urandom_range(1) != 0);
    p1_address    = preload ? ABITS'(cycle) : ABITS'($urandom());
    p1_write_data = random_word();

    rw_write_enable  = preload || ($urandom_range(1) != 0);
    rw_write_address = preload ? ABITS'(cycle) : ABITS'($urandom());
    rw_write_data    = random_word();
    rw_read_enable   = !preload && ($urandom_range(3) != 0);
    rw_read_address  = ABITS'($urandom());

    dp_enable_0     = preload || ($urandom_range(3) != 0);
    dp_write_0      = preload || ($urandom_range(1) != 0);
    dp_address_0    = preload ? ABITS'(cycle) : ABITS'($urandom());
    dp_write_data_0 = random_word();
    dp_enable_1     = !preload && ($urandom_range(3) != 0);
    dp_write_1      = $urandom_range(1) != 0;
    dp_address_1    = ABITS'($urandom());
    dp_write_data_1 = random_word();

    gate_enable      = $urandom_range(2) != 0;
    gate_test_enable = $urandom_range(9) == 0;
    divider_reset_n  = cycle > 2 && $urandom_range(499) != 0;
    sync_reset_n     = cycle > 2 && $urandom_range(199) != 0;
    sync_data        = $urandom_range(1) != 0;

    select    = $urandom_range(1) != 0;
    when_low  = $urandom_range(1) != 0;
    when_high = $urandom_range(1) != 0;
  endtask

  // PARENT-CLOCK SOURCE
  // Advances on the parent edge, so the gated and divided registers must
  // take its old value in both builds.
  logic [31:0] source;
  always_ff @(posedge clock) source <= source * 32'd1664525 + 32'd1013904223;
  initial source = 32'd1;

  // BEHAVIORAL CELLS
  logic [WIDTH-1:0] b_p1_read_data, b_rw_read_data, b_dp_read_data_0, b_dp_read_data_1;
  logic             b_rw_collision, b_dp_collision;
  logic             b_gated_clock, b_gated_enable;
  logic             b_divided_clock, b_divided_enable, b_phase;
  logic             b_sync_out;
  logic             b_selected;

  behavioral_sram_1p #(.WIDTH(WIDTH), .DEPTH(DEPTH)) b_sram_1p (
    .clock, .enable(p1_enable), .write(p1_write), .address(p1_address),
    .write_data(p1_write_data), .read_data(b_p1_read_data));

  behavioral_sram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH)) b_sram_1r1w (
    .clock, .read_enable(rw_read_enable), .read_address(rw_read_address),
    .read_data(b_rw_read_data), .write_enable(rw_write_enable),
    .write_address(rw_write_address), .write_data(rw_write_data),
    .collision(b_rw_collision));

  behavioral_sram_2p #(.WIDTH(WIDTH), .DEPTH(DEPTH)) b_sram_2p (
    .clock, .enable_0(dp_enable_0), .write_0(dp_write_0), .address_0(dp_address_0),
    .write_data_0(dp_write_data_0), .read_data_0(b_dp_read_data_0),
    .enable_1(dp_enable_1), .write_1(dp_write_1), .address_1(dp_address_1),
    .write_data_1(dp_write_data_1), .read_data_1(b_dp_read_data_1),
    .collision(b_dp_collision));

  behavioral_clock_gate b_clock_gate (
    .clock, .enable(gate_enable), .test_enable(gate_test_enable),
    .gated_clock(b_gated_clock), .gated_enable(b_gated_enable));

  behavioral_clock_divider b_clock_divider (
    .clock, .reset_n(divider_reset_n), .divided_clock(b_divided_clock),
    .divided_enable(b_divided_enable), .phase(b_phase));

  behavioral_synchronizer b_synchronizer (
    .clock, .reset_n(sync_reset_n), .data_in(sync_data), .data_out(b_sync_out));

  behavioral_kept_select b_kept_select (
    .select, .when_low, .when_high, .selected(b_selected));

  // DEVICE WRAPPERS
  logic [WIDTH-1:0] w_p1_read_data, w_rw_read_data, w_dp_read_data_0, w_dp_read_data_1;
  logic             w_rw_collision, w_dp_collision;
  logic             w_gated_clock, w_gated_enable;
  logic             w_divided_clock, w_divided_enable, w_phase;
  logic             w_sync_out;
  logic             w_selected;

  sram_1p #(.WIDTH(WIDTH), .DEPTH(DEPTH)) w_sram_1p (
    .clock, .enable(p1_enable), .write(p1_write), .address(p1_address),
    .write_data(p1_write_data), .read_data(w_p1_read_data));

  sram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH)) w_sram_1r1w (
    .clock, .read_enable(rw_read_enable), .read_address(rw_read_address),
    .read_data(w_rw_read_data), .write_enable(rw_write_enable),
    .write_address(rw_write_address), .write_data(rw_write_data),
    .collision(w_rw_collision));

  sram_2p #(.WIDTH(WIDTH), .DEPTH(DEPTH)) w_sram_2p (
    .clock, .enable_0(dp_enable_0), .write_0(dp_write_0), .address_0(dp_address_0),
    .write_data_0(dp_write_data_0), .read_data_0(w_dp_read_data_0),
    .enable_1(dp_enable_1), .write_1(dp_write_1), .address_1(dp_address_1),
    .write_data_1(dp_write_data_1), .read_data_1(w_dp_read_data_1),
    .collision(w_dp_collision));

  clock_gate w_clock_gate (
    .clock, .enable(gate_enable), .test_enable(gate_test_enable),
    .gated_clock(w_gated_clock), .gated_enable(w_gated_enable));

  clock_divider w_clock_divider (
    .clock, .reset_n(divider_reset_n), .divided_clock(w_divided_clock),
    .divided_enable(w_divided_enable), .phase(w_phase));

  synchronizer w_synchronizer (
    .clock, .reset_n(sync_reset_n), .data_in(sync_data), .data_out(w_sync_out));

  kept_select w_kept_select (
    .select, .when_low, .when_high, .selected(w_selected));

  // REGISTERS BEHIND THE GATE AND THE DIVIDER
  logic [31:0] b_gated_register, w_gated_register, b_gated_next, w_gated_next;
  logic [31:0] b_divided_register, w_divided_register, b_divided_next, w_divided_next;

  always_ff @(posedge b_gated_clock) if (b_gated_enable) b_gated_register <= source;
  always_ff @(posedge w_gated_clock) if (w_gated_enable) w_gated_register <= source;
  always_ff @(posedge b_divided_clock) if (b_divided_enable) b_divided_register <= source;
  always_ff @(posedge w_divided_clock) if (w_divided_enable) w_divided_register <= source;

  always_ff @(posedge clock) begin
    b_gated_next   <= b_gated_register;
    w_gated_next   <= w_gated_register;
    b_divided_next <= b_divided_register;
    w_divided_next <= w_divided_register;
  end

  initial begin
    b_gated_register   = '0;
    w_gated_register   = '0;
    b_divided_register = '0;
    w_divided_register = '0;
  end

  // COMPARISON
  task automatic compare(string name, logic [WIDTH-1:0] behavioral, logic [WIDTH-1:0] wrapper);
    if (behavioral !== wrapper) begin
      mismatches++;
      if (mismatches <= 10)
        $display("cycle %0d: %s behavioral %h wrapper %h", cycle, name, behavioral, wrapper);
    end
  endtask

  always @(negedge clock) begin
    if (cycle > DEPTH) begin
      compare("sram_1p read_data", b_p1_read_data, w_p1_read_data);
      compare("sram_1r1w read_data", b_rw_read_data, w_rw_read_data);
      compare("sram_2p read_data_0", b_dp_read_data_0, w_dp_read_data_0);
      compare("sram_2p read_data_1", b_dp_read_data_1, w_dp_read_data_1);
    end
    compare("sram_1r1w collision", WIDTH'(b_rw_collision), WIDTH'(w_rw_collision));
    compare("sram_2p collision", WIDTH'(b_dp_collision), WIDTH'(w_dp_collision));
    compare("gated register", WIDTH'(b_gated_register), WIDTH'(w_gated_register));
    compare("gated next", WIDTH'(b_gated_next), WIDTH'(w_gated_next));
    compare("divider phase", WIDTH'(b_phase), WIDTH'(w_phase));
    compare("divided register", WIDTH'(b_divided_register), WIDTH'(w_divided_register));
    compare("divided next", WIDTH'(b_divided_next), WIDTH'(w_divided_next));
    compare("synchronizer", WIDTH'(b_sync_out), WIDTH'(w_sync_out));
    compare("kept_select", WIDTH'(b_selected), WIDTH'(w_selected));

    if (b_rw_collision) collisions_1r1w++;
    if (b_dp_collision) collisions_2p++;
    if (b_dp_collision && dp_write_0 && dp_write_1) writes_both_2p++;
    if (w_gated_enable && gate_test_enable && !gate_enable) gated_updates++;
    if (!divider_reset_n) divider_resets++;
    if (when_low != when_high && select) selects_high++;
    if (when_low != when_high && !select) selects_low++;

    cycle++;
    drive();
  end

  initial begin
    cycle = 0;
    mismatches = 0;
    drive();
    repeat (CYCLES) @(posedge clock);
    $display("cycles %0d, collisions 1r1w %0d, 2p %0d (write-write %0d), test-enable updates %0d, divider resets %0d, kept selects high %0d low %0d",
             CYCLES, collisions_1r1w, collisions_2p, writes_both_2p, gated_updates, divider_resets,
             selects_high, selects_low);
    if (collisions_1r1w < 1000 || writes_both_2p < 1000 || gated_updates < 100 || divider_resets < 100
        || selects_high < 1000 || selects_low < 1000)
      $fatal(1, "stimulus did not reach every collision, enable and select case");
    if (mismatches != 0)
      $fatal(1, "%0d mismatches between behavioral cells and wrappers", mismatches);
    $display("cell lockstep passed");
    $finish;
  end

endmodule
