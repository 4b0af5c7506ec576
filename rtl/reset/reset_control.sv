// Per-domain resets, released after each clock runs and its PLL is locked.
module reset_control (
  input  logic core_clock,
  input  logic fabric_clock,
  input  logic observation_clock,
  input  logic sdram_clock,
  input  logic host_clock,

  input  logic external_reset_n,
  input  logic converter_pll_locked,
  input  logic core_pll_locked,
  input  logic sdram_pll_locked,
  input  logic observation_clock_ok,

  // REQUESTS
  input  logic host_reset_request,         // host clock, clears the configuration too
  input  logic core_reset_request,         // host clock
  input  logic fabric_reset_request,       // core clock, from the global control register
  input  logic observation_reset_request,  // core clock
  input  logic sdram_reset_request,        // core clock
  input  logic port_release,               // sdram clock, clocks back in band
  input  logic datapath_release,           // sdram clock, clocks settled
  input  logic observation_locked,         // observation clock, port aligned

  // DOMAIN RESETS
  output logic monitor_reset_n,            // sdram clock, power-on and memory PLL only
  output logic core_board_reset_n,         // core clock, board reset only
  output logic core_configuration_reset_n,
  output logic core_reset_n,
  output logic fabric_reset_n,
  output logic observation_reset_n,
  output logic sdram_reset_n,
  output logic host_reset_n,

  // WRITE BLOCKS
  // Each is high in its own clock from before its domain's reset asserts
  // until the clear has settled, and holds the state that the reset keeps.
  output logic core_block,
  output logic fabric_block,
  output logic observation_block,
  output logic sdram_block,
  output logic host_block,

  // FAR RESETS
  output logic host_target_ready,          // host clock, register accesses allowed
  output logic core_reset_n_at_host,
  output logic fabric_reset_n_at_core,
  output logic observation_reset_n_at_core,
  output logic sdram_reset_n_at_core,
  output logic observation_locked_at_core  // core clock, capture allowed
);

  // CONDITIONS
  logic configuration_good;
  logic core_good;
  logic fabric_good;
  logic observation_good;
  logic sdram_good;

  assign configuration_good = external_reset_n && !host_reset_request;
  assign core_good          = configuration_good && !core_reset_request && converter_pll_locked
                              && core_pll_locked && datapath_release;
  assign fabric_good        = configuration_good && !fabric_reset_request && converter_pll_locked
                              && port_release;
  assign observation_good   = configuration_good && !observation_reset_request
                              && observation_clock_ok && port_release;
  assign sdram_good         = configuration_good && !sdram_reset_request && sdram_pll_locked;

  // MONITOR
  synchronizer monitor_sync (
    .clock    (sdram_clock),
    .reset_n  (external_reset_n && sdram_pll_locked),
    .data_in  (1'b1),
    .data_out (monitor_reset_n)
  );

  // SEQUENCES
  // Every domain reset but the monitor's is asserted by a sequence in the
  // memory clock, so the board reset is sequenced too. The sequences are reset
  // at power-on only, until the memory PLL's lock is first seen, and every
  // reset is asserted until then. A later loss of the memory PLL's lock is a
  // condition of the memory reset, and through the monitor's reset of the
  // core, fabric and observation resets, each of which asserts after its
  // block. The configuration, board-level and host resets only follow the
  // board reset pin and the host's request, so a memory PLL loss keeps the
  // configuration and the host link.
  logic sequence_reset_n;

  power_on sequence_power_on (
    .clock      (sdram_clock),
    .ready      (sdram_pll_locked),
    .power_on_n (sequence_reset_n)
  );


  // CORE
  // The host bridge refuses new accesses as soon as the core condition
  // appears, through host_target_ready, while the core reset waits for its
  // block.
  // A release is read by its own sequence and clears a domain's reset
  // synchronizer asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic [2:0] core_released;               // board, configuration, core
  logic       core_release;

  reset_sequence #(.LEVELS(3)) core_sequence (
    .control_clock   (sdram_clock),
    .control_reset_n (sequence_reset_n),
    .domain_clock    (core_clock),
    .condition_good  ({core_good, configuration_good, external_reset_n}),
    .released        (core_released),
    .block           (core_block)
  );

  // The levels are nested, so each reset also follows the releases of the
  // wider levels. That also shows the reset check which resets assert
  // together.
  assign core_release = &core_released;

  synchronizer core_board_sync (
    .clock    (core_clock),
    .reset_n  (core_released[0]),
    .data_in  (1'b1),
    .data_out (core_board_reset_n)
  );

  synchronizer core_configuration_sync (
    .clock    (core_clock),
    .reset_n  (core_released[1] && core_released[0]),
    .data_in  (1'b1),
    .data_out (core_configuration_reset_n)
  );

  synchronizer core_sync (
    .clock    (core_clock),
    .reset_n  (core_release),
    .data_in  (1'b1),
    .data_out (core_reset_n)
  );

  synchronizer host_target_sync (
    .clock    (host_clock),
    .reset_n  (core_good && core_release && core_reset_n),
    .data_in  (1'b1),
    .data_out (host_target_ready)
  );

  // OTHER DOMAINS
  logic fabric_release;
  logic observation_release;
  logic sdram_release;
  logic host_release;
  /* verilator lint_on SYNCASYNCNET */

  reset_sequence #(.HEARTBEAT_BIT(1)) fabric_sequence (
    .control_clock   (sdram_clock),
    .control_reset_n (sequence_reset_n),
    .domain_clock    (fabric_clock),
    .condition_good  (fabric_good),
    .released        (fabric_release),
    .block           (fabric_block)
  );

  synchronizer fabric_sync (
    .clock    (fabric_clock),
    .reset_n  (fabric_release),
    .data_in  (1'b1),
    .data_out (fabric_reset_n)
  );

  reset_sequence #(.HEARTBEAT_BIT(1)) observation_sequence (
    .control_clock   (sdram_clock),
    .control_reset_n (sequence_reset_n),
    .domain_clock    (observation_clock),
    .condition_good  (observation_good),
    .released        (observation_release),
    .block           (observation_block)
  );

  synchronizer observation_sync (
    .clock    (observation_clock),
    .reset_n  (observation_release),
    .data_in  (1'b1),
    .data_out (observation_reset_n)
  );

  reset_sequence #(.HEARTBEAT_BIT(1)) sdram_sequence (
    .control_clock   (sdram_clock),
    .control_reset_n (sequence_reset_n),
    .domain_clock    (sdram_clock),
    .condition_good  (sdram_good),
    .released        (sdram_release),
    .block           (sdram_block)
  );

  synchronizer sdram_sync (
    .clock    (sdram_clock),
    .reset_n  (sdram_release),
    .data_in  (1'b1),
    .data_out (sdram_reset_n)
  );

  reset_sequence host_sequence (
    .control_clock   (sdram_clock),
    .control_reset_n (sequence_reset_n),
    .domain_clock    (host_clock),
    .condition_good  (external_reset_n),
    .released        (host_release),
    .block           (host_block)
  );

  synchronizer host_sync (
    .clock    (host_clock),
    .reset_n  (host_release),
    .data_in  (1'b1),
    .data_out (host_reset_n)
  );

  // FAR SIDES
  synchronizer core_at_host_sync (
    .clock    (host_clock),
    .reset_n  (core_reset_n),
    .data_in  (1'b1),
    .data_out (core_reset_n_at_host)
  );

  // A far reset is caught at once by the asynchronous reset of one
  // synchronizer cell, so no short pulse is missed, and enters the core clock
  // through a second one, so no core register is cleared from another clock.
  logic fabric_caught;
  logic observation_caught;
  logic sdram_caught;

  synchronizer fabric_catch_sync (
    .clock    (core_clock),
    .reset_n  (fabric_reset_n),
    .data_in  (1'b1),
    .data_out (fabric_caught)
  );

  synchronizer fabric_at_core_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (fabric_caught),
    .data_out (fabric_reset_n_at_core)
  );

  synchronizer observation_catch_sync (
    .clock    (core_clock),
    .reset_n  (observation_reset_n),
    .data_in  (1'b1),
    .data_out (observation_caught)
  );

  synchronizer observation_at_core_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (observation_caught),
    .data_out (observation_reset_n_at_core)
  );

  synchronizer sdram_catch_sync (
    .clock    (core_clock),
    .reset_n  (sdram_reset_n),
    .data_in  (1'b1),
    .data_out (sdram_caught)
  );

  synchronizer sdram_at_core_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (sdram_caught),
    .data_out (sdram_reset_n_at_core)
  );

  // OBSERVATION LOCK
  // The port's lock is decoded from its state, so it is registered once in
  // its own clock to leave that clock from a flip-flop.
  logic observation_lock_level;

  always_ff @(posedge observation_clock or negedge observation_reset_n) begin
    if (!observation_reset_n)
      observation_lock_level <= 1'b0;
    else
      observation_lock_level <= observation_locked;
  end

  synchronizer observation_lock_sync (
    .clock    (core_clock),
    .reset_n  (observation_reset_n),
    .data_in  (observation_lock_level),
    .data_out (observation_locked_at_core)
  );

endmodule
