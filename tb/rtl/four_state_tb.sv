// Four-state run of the subsystem through reset, checking that no control output stays unknown.
`timescale 1ps / 1ps

module four_state_tb;

  // CLOCKS
  // The core clock is 16/7 of the fabric period with an arbitrary phase, the
  // others run free.
  localparam time FABRIC_HALF = 4069;
  localparam time CORE_HALF   = 9301;
  localparam time SDRAM_HALF  = 5000;
  localparam time HOST_HALF   = 8333;

  logic core_clock = 0, fabric_clock = 0, observation_clock = 0, sdram_clock = 0, host_clock = 0;
  logic reference_clock = 0;
  always #(CORE_HALF)   core_clock        = !core_clock;
  always #(FABRIC_HALF) fabric_clock      = !fabric_clock;
  always #(FABRIC_HALF + 1) observation_clock = !observation_clock;
  always #(SDRAM_HALF)  sdram_clock       = !sdram_clock;
  always #(HOST_HALF)   host_clock        = !host_clock;
  always #(FABRIC_HALF) reference_clock   = !reference_clock;

  // RESETS AND LOCKS
  logic external_reset_n = 1;
  logic converter_pll_locked = 0, core_pll_locked = 0, sdram_pll_locked = 0, observation_clock_ok = 0;
  // The observation clock is reported absent, so the datapath leaves reset
  // without waiting for the observation port's delay scan, which would take
  // several hundred microseconds of four-state simulation.
  initial begin
    #10_000 external_reset_n = 0;
    #1_000_000 external_reset_n = 1;
    #1_000_000 sdram_pll_locked = 1;
    #1_000_000 converter_pll_locked = 1;
    #2_000_000 core_pll_locked = 1;
  end

  // BOARD SIDE INPUTS
  logic [15:0] obs_data_bits = 16'h0;
  logic [3:0]  obs_frame_bits = 4'h0;
  always @(posedge observation_clock) obs_frame_bits <= ~obs_frame_bits;

  logic [63:0]  tx_data_bits;
  logic [3:0]   tx_clock_bits, tx_frame_bits;
  logic         tx_gearbox_reset, obs_delay_load, obs_delay_direction;
  logic [4:0]   obs_delay_move;
  logic [3:0]   amplifier_enable;
  logic         transmit_receive_switch;
  logic [1:0]   observation_path_select;
  logic         sensor_scl_low, sensor_sda_low;
  logic [7:0]   host_data_out;
  logic         host_data_drive, host_rd_n, host_wr_n, host_oe_n;
  logic         sdram_cke, sdram_dq_drive;
  logic [3:0]   sdram_command, sdram_mask;
  logic [1:0]   sdram_bank;
  logic [12:0]  sdram_address;
  logic [31:0]  sdram_dq_out;

  tb_top dut (
    .core_clock, .fabric_clock, .observation_clock, .sdram_clock, .host_clock, .reference_clock,
    .external_reset_n, .converter_pll_locked, .core_pll_locked, .sdram_pll_locked, .observation_clock_ok,
    .tx_data_bits, .tx_clock_bits, .tx_frame_bits, .tx_gearbox_reset,
    .obs_data_bits, .obs_frame_bits, .obs_delay_load, .obs_delay_move, .obs_delay_direction,
    .amplifier_enable, .transmit_receive_switch, .observation_path_select,
    .sensor_scl_low, .sensor_sda_low, .sensor_scl(!sensor_scl_low), .sensor_sda(!sensor_sda_low),
    .host_data_in(8'hFF), .host_data_out, .host_data_drive, .host_rxf_n(1'b1), .host_txe_n(1'b0),
    .host_rd_n, .host_wr_n, .host_oe_n,
    .sdram_cke, .sdram_command, .sdram_bank, .sdram_address, .sdram_mask, .sdram_dq_out,
    .sdram_dq_drive, .sdram_dq_in(32'h0),
    .plant_enable('0), .plant_tracker('0), .plant_bank('0), .plant_late_expansion('0), .plant_table_collision('0),
    .plant_bank_collision('0), .plant_buffer_collision('0), .hold_host_reset(1'b0),
    .plant_capture_start('0),
    .plant_trace_collision(1'b0)
  );

  // CHECK
  // Sampled in every fabric cycle of the last 20 us, after every domain has
  // left reset.
  logic [47:0] control;
  assign control = {tx_gearbox_reset, tx_clock_bits, tx_frame_bits, obs_delay_load, obs_delay_move,
                    obs_delay_direction, amplifier_enable, transmit_receive_switch, observation_path_select,
                    sensor_scl_low, sensor_sda_low, host_data_drive, host_rd_n, host_wr_n, host_oe_n,
                    sdram_cke, sdram_command, sdram_dq_drive, sdram_mask, sdram_bank, 1'b0};

  integer unknown_control = 0;
  integer unknown_data = 0;
  integer samples = 0;
  logic checking = 0;

  initial begin
    if ($test$plusargs("inject-unknown"))
      #25_000_000 force dut.amplifier_enable[2] = 1'bx;
  end

  always @(posedge fabric_clock) begin
    if (checking) begin
      samples = samples + 1;
      if (^control === 1'bx) begin
        if (unknown_control < 8)
          $display("error: unknown control output at %0t ps: %b", $time, control);
        unknown_control = unknown_control + 1;
      end
      if (^{tx_data_bits, host_data_out, sdram_address, sdram_dq_out} === 1'bx)
        unknown_data = unknown_data + 1;
    end
  end

  // The core and fabric domains must be out of reset, or the run shows nothing
  logic released;

  initial begin
    #20_000_000 checking = 1;
    released = dut.probe_core_reset_n === 1'b1 && dut.probe_fabric_reset_n === 1'b1;
    if (!released)
      $display("error: core or fabric domain still in reset at the start of the check");
    #20_000_000 checking = 0;
    $display("four-state: %0d fabric cycles checked, %0d with an unknown control output, %0d with unknown data",
             samples, unknown_control, unknown_data);
    if (released && samples > 0 && unknown_control == 0)
      $display("PASS four-state");
    else
      $display("FAIL four-state");
    $finish;
  end

endmodule
