// Clock monitor and reset controller: trip time, false-trip margin and recovery.
`timescale 1ps / 1ps
module monitor_tb;

  localparam int NOMINAL_HALF = 4069;     // 122.88 MHz
  localparam int LIMIT_PS     = 2000000;  // 2 us from loss to shutdown
  localparam int RELEASE_PS   = 5000000;  // clocks back to transmission allowed
  localparam int LOCK_PS      = 24000000; // shortest observation alignment

  logic sdram_clock = 0, reference_clock = 0, fabric_clock = 0;
  logic core_clock = 0, observation_clock = 0, host_clock = 0;
  int   reference_half = NOMINAL_HALF, fabric_half = NOMINAL_HALF;
  logic reference_running = 1, fabric_running = 1;

  always #5000 sdram_clock = !sdram_clock;
  always #9300 core_clock = !core_clock;
  always #4069 observation_clock = !observation_clock;
  always #8333 host_clock = !host_clock;
  always begin
    #(reference_half);
    if (reference_running) reference_clock = !reference_clock;
  end
  always begin
    #(fabric_half);
    if (fabric_running) fabric_clock = !fabric_clock;
  end

  logic external_reset_n = 0;
  logic converter_pll_locked = 1, core_pll_locked = 1, sdram_pll_locked = 0;
  logic tripped, port_release, datapath_release, amplifier_allow, tx_gearbox_reset;
  logic monitor_reset_n, core_configuration_reset_n, core_reset_n, fabric_reset_n;
  logic observation_reset_n, sdram_reset_n, host_reset_n, host_target_ready, core_reset_n_at_host;
  logic fabric_reset_n_at_core, observation_reset_n_at_core, sdram_reset_n_at_core;
  logic observation_locked_at_core;

  // The receiver model locks LOCK_PS after its port leaves reset, the
  // shortest alignment, or never when receiver_locks is low.
  logic receiver_locks = 1;
  logic observation_locked = 0;
  time  observation_release = 0;

  always @(posedge observation_reset_n) observation_release = $time;
  always @(posedge observation_clock or negedge observation_reset_n)
    observation_locked <= observation_reset_n && receiver_locks && $time - observation_release >= LOCK_PS;

  reset_control resets (
    .core_clock, .fabric_clock, .observation_clock, .sdram_clock, .host_clock,
    .external_reset_n, .converter_pll_locked, .core_pll_locked, .sdram_pll_locked,
    .observation_clock_ok (1'b1),
    .host_reset_request (1'b0), .core_reset_request (1'b0), .fabric_reset_request (1'b0),
    .observation_reset_request (1'b0), .sdram_reset_request (1'b0),
    .port_release, .datapath_release, .observation_locked,
    .monitor_reset_n, .core_board_reset_n (), .core_configuration_reset_n, .core_reset_n, .fabric_reset_n,
    .observation_reset_n, .sdram_reset_n, .host_reset_n, .host_target_ready, .core_reset_n_at_host,
    .fabric_reset_n_at_core, .observation_reset_n_at_core, .sdram_reset_n_at_core,
    .observation_locked_at_core);

  clock_monitor monitor (
    .clock (sdram_clock), .reset_n (monitor_reset_n), .reference_clock, .fabric_clock,
    .converter_pll_locked, .core_pll_locked,
    .tripped, .port_release, .datapath_release, .amplifier_allow, .tx_gearbox_reset);

  // GEARBOX RESET RELEASE
  // Every release must fall in the time step of a rising fabric edge.
  time last_fabric_edge = 0;
  int  gearbox_releases = 0;
  int  errors = 0;

  always @(posedge fabric_clock) last_fabric_edge = $time;

  always @(negedge tx_gearbox_reset) begin
    gearbox_releases++;
    if ($time != last_fabric_edge) begin
      $display("%t: gearbox reset released %0t ps after the last fabric edge", $time, $time - last_fabric_edge);
      errors++;
    end
  end

  // TRACKER GATE
  always @(posedge core_clock)
    if (observation_locked_at_core && !observation_locked) begin
      $display("%t: core sees an observation lock that the port does not have", $time);
      errors++;
    end

  time worst_trip = 0;
  time worst_recovery = 0;
  time last_recovery = 0;
  time worst_frequency_trip = 0;

  // Transmission may resume once the core and fabric are out of reset, the
  // gearboxes are released and the amplifiers are allowed. It must not wait
  // for the observation port.
  function automatic logic transmitting();
    return datapath_release && amplifier_allow && !tx_gearbox_reset && core_reset_n && fabric_reset_n;
  endfunction

  task automatic wait_running(input string name);
    time start = $time;
    while (!transmitting() && $time - start < 50us)
      @(posedge sdram_clock);
    if (!transmitting() || $time - start > RELEASE_PS) begin
      $display("%t: %s did not resume within %0d ps", $time, name, RELEASE_PS);
      errors++;
    end
    last_recovery = $time - start;
    if (last_recovery > worst_recovery)
      worst_recovery = last_recovery;
  endtask

  // After a loss both shutdown outputs must change within the limit. An
  // off-frequency clock must trip too, but the limit is not applied to it.
  task automatic expect_trip(input string name, input logic loss);
    time start = $time;
    while (!(tx_gearbox_reset && !amplifier_allow) && $time - start < 10us)
      #100;
    if (!(tx_gearbox_reset && !amplifier_allow) || (loss && $time - start > LIMIT_PS)) begin
      $display("%t: %s shut down after %0t ps, limit %0d ps", $time, name, $time - start, LIMIT_PS);
      errors++;
    end
    if (loss && $time - start > worst_trip) worst_trip = $time - start;
    if (!loss && $time - start > worst_frequency_trip) worst_frequency_trip = $time - start;
  endtask

  task automatic expect_no_trip(input string name, input time length);
    time start = $time;
    while ($time - start < length) begin
      @(posedge sdram_clock);
      if (!transmitting()) begin
        $display("%t: %s tripped", $time, name);
        errors++;
        return;
      end
    end
  endtask

  // The memory PLL locks after power-up, which resets the reset sequences
  initial begin
    #20ns sdram_pll_locked = 1;
    #30ns external_reset_n = 1;
    wait_running("power-on");

    // Reference lost while the converter PLL runs on
    for (int trial = 0; trial < 25; trial++) begin
      #($urandom_range(640000));
      reference_running = 0;
      fabric_half = NOMINAL_HALF + 200;
      expect_trip("reference loss", 1);
      #3us reference_running = 1;
      fabric_half = NOMINAL_HALF;
      wait_running("after reference loss");
    end

    // Fabric clock lost
    for (int trial = 0; trial < 10; trial++) begin
      #($urandom_range(640000));
      fabric_running = 0;
      expect_trip("fabric loss", 1);
      #3us fabric_running = 1;
      wait_running("after fabric loss");
    end

    // Off frequency
    fabric_half = NOMINAL_HALF * 100 / 125;
    expect_trip("fabric 25 percent fast", 0);
    fabric_half = NOMINAL_HALF;
    wait_running("after fast fabric");
    reference_half = NOMINAL_HALF * 100 / 75;
    expect_trip("reference 25 percent slow", 0);
    reference_half = NOMINAL_HALF;
    wait_running("after slow reference");

    // Lock loss alone
    core_pll_locked = 0;
    expect_trip("core lock loss", 1);
    if (port_release) begin
      $display("%t: ports released during a lock loss", $time);
      errors++;
    end
    #1us core_pll_locked = 1;
    wait_running("after lock loss");

    // Tolerance
    reference_half = NOMINAL_HALF * 100 / 103;
    fabric_half = NOMINAL_HALF * 103 / 100;
    expect_no_trip("3 percent offsets", 100us);
    reference_half = NOMINAL_HALF;
    fabric_half = NOMINAL_HALF;

    // Transmission comes back while the observation port is still aligning
    converter_pll_locked = 0;
    expect_trip("converter lock loss", 1);
    #1us converter_pll_locked = 1;
    wait_running("before the observation lock");
    $display("%t: resumed before the observation lock %0t ps after the PLL relocked", $time, last_recovery);
    if (observation_locked_at_core) begin
      $display("%t: capture allowed before the observation port locked", $time);
      errors++;
    end
    wait (observation_locked);
    repeat (4) @(posedge core_clock);
    if (!observation_locked_at_core) begin
      $display("%t: the core did not see the observation lock", $time);
      errors++;
    end

    // A receiver that never locks holds neither transmission nor a later trip
    for (int trial = 0; trial < 3; trial++) begin
      #($urandom_range(640000));
      reference_running = 0;
      expect_trip("reference loss without a receiver", 1);
      wait (!observation_reset_n);
      receiver_locks = 0;
      #3us reference_running = 1;
      wait_running("without a receiver");
      $display("%t: resumed without a receiver %0t ps after the reference returned", $time, last_recovery);
      expect_no_trip("running without a receiver", 50us);
      if (observation_locked_at_core) begin
        $display("%t: capture allowed without an observation lock", $time);
        errors++;
      end
    end
    receiver_locks = 1;

    if (gearbox_releases < 40) begin
      $display("%t: only %0d gearbox reset releases checked", $time, gearbox_releases);
      errors++;
    end

    $display("worst shutdown after a loss %0t ps, after a frequency error %0t ps, worst recovery %0t ps",
             worst_trip, worst_frequency_trip, worst_recovery);
    $display("%0d gearbox reset releases checked against the fabric edges", gearbox_releases);
    if (errors == 0) $display("monitor_tb passed");
    else $display("monitor_tb failed with %0d errors", errors);
    $finish;
  end

endmodule
