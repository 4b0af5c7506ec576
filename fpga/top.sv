// Board top level: clocks, converter gearing, I/O buffers and the symbol source around the subsystem.
module top (
  // CONVERTER (RIGHT, 2.5 V)
  input  logic        converter_reference,     // LVDS, 122.88 MHz
  output logic [15:0] tx_data,                 // LVDS, [path*4 + lane]
  output logic        tx_clock,                // LVDS
  output logic        tx_frame,                // LVDS25E
  output logic [3:0]  amplifier_enable,
  output logic        transmit_receive_switch,
  output logic [1:0]  observation_path_select,

  // OBSERVATION RECEIVER AND BOARD (LEFT, 2.5 V)
  input  logic        obs_clock,               // LVDS, 245.76 MHz forwarded
  input  logic [3:0]  obs_data,                // LVDS
  input  logic        obs_frame,               // LVDS
  input  logic        board_oscillator,        // 25 MHz
  inout  wire         sensor_scl,
  inout  wire         sensor_sda,
  input  logic        board_reset_n,

  // SDRAM AND HOST CLOCK (TOP, 3.3 V)
  inout  wire  [31:0] sdram_dq,
  output logic [12:0] sdram_address,
  output logic [1:0]  sdram_bank,
  output logic [3:0]  sdram_mask,
  output logic        sdram_clock,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  input  logic        host_clock,              // 60 MHz
  output logic        host_oe_n,

  // HOST FIFO AND FLASH (BOTTOM, 3.3 V)
  inout  wire  [7:0]  host_data,
  input  logic        host_rxf_n,
  input  logic        host_txe_n,
  output logic        host_rd_n,
  output logic        host_wr_n,
  output logic        flash_select_n
);

  /* verilator lint_off PINCONNECTEMPTY */

  // CONVERTER CLOCKS
  logic converter_edge_clock;                  // 245.76 MHz
  logic converter_edge_right_upper;
  logic converter_edge_right_lower;
  logic fabric_clock;                          // 122.88 MHz
  logic converter_pll_locked;

  (* FREQUENCY_PIN_CLKI = "122.88", FREQUENCY_PIN_CLKOP = "245.76" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (2),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (1),
    .CLKOP_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP")
  ) converter_pll (
    .CLKI         (converter_reference),
    .CLKFB        (converter_edge_clock),
    .CLKOP        (converter_edge_clock),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .LOCK         (converter_pll_locked),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKINTFB     (),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // Banks 2 and 3 each have their own edge clock. Both are fed from the one
  // PLL output and the fabric clock is divided from the bank 2 edge clock.
  logic tx_gearbox_reset;

  ECLKSYNCB tx_edge_sync_upper (
    .ECLKI (converter_edge_clock),
    .STOP  (1'b0),
    .ECLKO (converter_edge_right_upper)
  );

  ECLKSYNCB tx_edge_sync_lower (
    .ECLKI (converter_edge_clock),
    .STOP  (1'b0),
    .ECLKO (converter_edge_right_lower)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) fabric_divider (
    .CLKI    (converter_edge_right_upper),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (fabric_clock)
  );

  // CORE CLOCK
  // Input divide 2 and feedback from CLKOS at VCO/7 put the phase detector
  // at 61.44 MHz with the VCO at 430.08 MHz; CLKOP at VCO/8 is 53.76 MHz.
  logic core_clock;
  logic core_feedback_clock;                   // 61.44 MHz
  logic core_pll_locked;

  (* FREQUENCY_PIN_CLKI = "122.88", FREQUENCY_PIN_CLKOP = "53.76", FREQUENCY_PIN_CLKOS = "61.44" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (2),
    .CLKFB_DIV       (1),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (8),
    .CLKOP_CPHASE    (7),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (7),
    .CLKOS_CPHASE    (6),
    .CLKOS_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOS")
  ) core_pll (
    .CLKI         (fabric_clock),
    .CLKFB        (core_feedback_clock),
    .CLKOP        (core_clock),
    .CLKOS        (core_feedback_clock),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .LOCK         (core_pll_locked),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKINTFB     (),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // MEMORY CLOCK
  logic memory_clock;                          // 100 MHz
  logic sdram_pll_locked;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "100" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (4),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (5),
    .CLKOP_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP")
  ) memory_pll (
    .CLKI         (board_oscillator),
    .CLKFB        (memory_clock),
    .CLKOP        (memory_clock),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .LOCK         (sdram_pll_locked),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKINTFB     (),
    .INTLOCK      (),
    .REFCLK       ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // OBSERVATION CLOCKS
  logic observation_edge_clock;                // 245.76 MHz
  logic observation_clock;                     // 122.88 MHz

  ECLKSYNCB observation_edge_sync (
    .ECLKI (obs_clock),
    .STOP  (1'b0),
    .ECLKO (observation_edge_clock)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) observation_divider (
    .CLKI    (observation_edge_clock),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (observation_clock)
  );

  // TRANSMIT GEARBOXES
  // ODDRX2F sends D0 first, so bit 3 of each nibble goes to D0.
  logic [63:0] tx_data_bits;
  logic [3:0]  tx_clock_bits;
  logic [3:0]  tx_frame_bits;

  for (genvar lane = 0; lane < 16; lane++) begin : g_tx_lane
    ODDRX2F tx_data_gearbox (
      .D0   (tx_data_bits[lane*4 + 3]),
      .D1   (tx_data_bits[lane*4 + 2]),
      .D2   (tx_data_bits[lane*4 + 1]),
      .D3   (tx_data_bits[lane*4]),
      .ECLK (lane < 8 ? converter_edge_right_upper : converter_edge_right_lower),
      .SCLK (fabric_clock),
      .RST  (tx_gearbox_reset),
      .Q    (tx_data[lane])
    );
  end

  ODDRX2F tx_clock_gearbox (
    .D0   (tx_clock_bits[3]),
    .D1   (tx_clock_bits[2]),
    .D2   (tx_clock_bits[1]),
    .D3   (tx_clock_bits[0]),
    .ECLK (converter_edge_right_upper),
    .SCLK (fabric_clock),
    .RST  (tx_gearbox_reset),
    .Q    (tx_clock)
  );

  ODDRX2F tx_frame_gearbox (
    .D0   (tx_frame_bits[3]),
    .D1   (tx_frame_bits[2]),
    .D2   (tx_frame_bits[1]),
    .D3   (tx_frame_bits[0]),
    .ECLK (converter_edge_right_upper),
    .SCLK (fabric_clock),
    .RST  (tx_gearbox_reset),
    .Q    (tx_frame)
  );

  // OBSERVATION DELAYS AND GEARBOXES
  // IDDRX2F gives the earliest bit on Q0, which becomes bit 3 of the nibble.
  logic [15:0] obs_data_bits;
  logic [3:0]  obs_frame_bits;
  logic        obs_delay_load;
  logic [4:0]  obs_delay_move;
  logic        obs_delay_direction;
  logic [4:0]  obs_lane_pin;
  logic [4:0]  obs_lane_delayed;
  logic [19:0] obs_lane_bits;
  logic        observation_gearbox_reset;

  assign obs_lane_pin   = {obs_frame, obs_data};
  assign obs_data_bits  = obs_lane_bits[15:0];
  assign obs_frame_bits = obs_lane_bits[19:16];

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar lane = 0; lane < 5; lane++) begin : g_obs_lane
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) obs_delay (
      .A         (obs_lane_pin[lane]),
      .LOADN     (!obs_delay_load),
      .MOVE      (obs_delay_move[lane]),
      .DIRECTION (obs_delay_direction),
      .Z         (obs_lane_delayed[lane]),
      .CFLAG     ()
    );

    IDDRX2F obs_gearbox (
      .D       (obs_lane_delayed[lane]),
      .ECLK    (observation_edge_clock),
      .SCLK    (observation_clock),
      .RST     (observation_gearbox_reset),
      .ALIGNWD (1'b0),
      .Q0      (obs_lane_bits[lane*4 + 3]),
      .Q1      (obs_lane_bits[lane*4 + 2]),
      .Q2      (obs_lane_bits[lane*4 + 1]),
      .Q3      (obs_lane_bits[lane*4])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // BOARD RESETS
  // The symbol source and the observation gearboxes only need the board
  // reset and their clock's lock, synchronized to their own clock.
  logic source_reset_n;
  logic observation_reset_n;
  logic observation_clock_ok;

  synchronizer source_reset_sync (
    .clock    (core_clock),
    .reset_n  (board_reset_n && core_pll_locked),
    .data_in  (1'b1),
    .data_out (source_reset_n)
  );

  synchronizer observation_reset_sync (
    .clock    (observation_clock),
    .reset_n  (board_reset_n),
    .data_in  (1'b1),
    .data_out (observation_reset_n)
  );

  assign observation_gearbox_reset = !observation_reset_n;

  // OBSERVATION CLOCK DETECTOR
  // A toggle at an eighth of the observation clock is counted in windows of
  // 64 memory cycles. About ten changes are expected and four are required.
  logic [2:0] observation_divide;
  logic       observation_toggle;
  logic       toggle_at_memory;
  logic       toggle_previous;
  logic [5:0] window_count;
  logic [3:0] change_count;
  logic       memory_reset_n;

  always_ff @(posedge observation_clock or negedge observation_reset_n) begin
    if (!observation_reset_n) begin
      observation_divide <= '0;
      observation_toggle <= 1'b0;
    end else begin
      observation_divide <= observation_divide + 3'd1;
      if (observation_divide == 3'd7)
        observation_toggle <= !observation_toggle;
    end
  end

  synchronizer memory_reset_sync (
    .clock    (memory_clock),
    .reset_n  (board_reset_n && sdram_pll_locked),
    .data_in  (1'b1),
    .data_out (memory_reset_n)
  );

  synchronizer observation_toggle_sync (
    .clock    (memory_clock),
    .reset_n  (memory_reset_n),
    .data_in  (observation_toggle),
    .data_out (toggle_at_memory)
  );

  always_ff @(posedge memory_clock or negedge memory_reset_n) begin
    if (!memory_reset_n) begin
      toggle_previous      <= 1'b0;
      window_count         <= '0;
      change_count         <= '0;
      observation_clock_ok <= 1'b0;
    end else begin
      toggle_previous <= toggle_at_memory;
      window_count    <= window_count + 6'd1;
      if (window_count == 6'd63) begin
        observation_clock_ok <= change_count >= 4'd4;
        change_count         <= '0;
      end else if (toggle_at_memory != toggle_previous && change_count != 4'd15)
        change_count <= change_count + 4'd1;
    end
  end

  // SENSOR BUS
  logic sensor_scl_low;
  logic sensor_sda_low;
  logic sensor_scl_in;
  logic sensor_sda_in;

  // The bus is open drain, so each line is either pulled low or released.
  assign sensor_scl    = sensor_scl_low ? 1'b0 : 1'bz;
  assign sensor_sda    = sensor_sda_low ? 1'b0 : 1'bz;
  assign sensor_scl_in = sensor_scl;
  assign sensor_sda_in = sensor_sda;

  // SDRAM
  // The memory clock leaves inverted through an output register, so the
  // memory samples in the middle of each registered output. Every other
  // memory pin has its own register in its I/O cell, so its timing at the pin
  // does not depend on the route. That stage costs a cycle each way, so the
  // controller takes the first read word six cycles after it registers READ.
  localparam int SDRAM_READ_LATENCY = 6;

  logic        controller_cke;
  logic [3:0]  controller_command;
  logic [1:0]  controller_bank;
  logic [12:0] controller_address;
  logic [3:0]  controller_mask;
  logic [31:0] controller_dq_out;
  logic        controller_dq_drive;
  logic [31:0] controller_dq_in;
  logic [3:0]  sdram_command;              // {cs_n, ras_n, cas_n, we_n}
  logic [31:0] sdram_dq_out;
  logic [31:0] sdram_dq_release;           // high leaves the pin to the memory
  logic [31:0] sdram_dq_in;

  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = sdram_command;

  ODDRX1F sdram_clock_register (
    .D0   (1'b0),
    .D1   (1'b1),
    .SCLK (memory_clock),
    .RST  (1'b0),
    .Q    (sdram_clock)
  );

  // The command registers come up high, an inhibit, until the clock runs.
  for (genvar index = 0; index < 4; index++) begin : g_sdram_command
    OFS1P3BX pin_register_sdram_command (
      .SCLK (memory_clock),
      .SP   (1'b1),
      .PD   (1'b0),
      .D    (controller_command[index]),
      .Q    (sdram_command[index])
    );
  end

  // CKE, address, bank and mask come up low.
  logic [19:0] controller_outputs;
  logic [19:0] sdram_outputs;

  assign controller_outputs = {controller_cke, controller_address, controller_bank, controller_mask};
  assign {sdram_cke, sdram_address, sdram_bank, sdram_mask} = sdram_outputs;

  for (genvar index = 0; index < 20; index++) begin : g_sdram_output
    OFS1P3DX pin_register_sdram_output (
      .SCLK (memory_clock),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (controller_outputs[index]),
      .Q    (sdram_outputs[index])
    );
  end

  // The tristate register holds the release rather than the drive, because
  // the buffer's T input is high for release and an inverter after the
  // register would keep it out of the I/O cell.
  for (genvar index = 0; index < 32; index++) begin : g_sdram_dq
    OFS1P3DX pin_register_sdram_dq_out (
      .SCLK (memory_clock),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (controller_dq_out[index]),
      .Q    (sdram_dq_out[index])
    );

    OFS1P3BX pin_register_sdram_dq_release (
      .SCLK (memory_clock),
      .SP   (1'b1),
      .PD   (1'b0),
      .D    (!controller_dq_drive),
      .Q    (sdram_dq_release[index])
    );

    IFS1P3DX pin_register_sdram_dq_in (
      .SCLK (memory_clock),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (sdram_dq_in[index]),
      .Q    (controller_dq_in[index])
    );

    BB sdram_dq_buffer (
      .I (sdram_dq_out[index]),
      .T (sdram_dq_release[index]),
      .O (sdram_dq_in[index]),
      .B (sdram_dq[index])
    );
  end

  // HOST FIFO
  // The flash select is held high so the configuration flash never drives
  // the shared data pins.
  assign flash_select_n = 1'b1;

  // Every FIFO pin has its register in the I/O cell. The inputs are sampled
  // on the falling edge, because the insertion delay of the host clock would
  // put a rising-edge sample after the FIFO's next data, and are retimed on
  // the next rising edge in the fabric. IFS1P3BX has no clock inversion, so
  // the input registers carry the primitives' I/O register attribute instead
  // and nextpnr packs them with the I/O logic clock inverted.
  logic [7:0] bridge_data_in;
  logic [7:0] bridge_data_out;
  logic       bridge_data_drive;
  logic       bridge_rxf_n;
  logic       bridge_txe_n;
  logic       bridge_rd_n;
  logic       bridge_wr_n;
  logic       bridge_oe_n;
  logic       pin_reset;
  logic [7:0] host_data_pin;                   // input buffers
  logic [7:0] host_data_register;
  logic [7:0] host_data_tristate;

  (* syn_useioff *) logic [7:0] pin_register_host_data_in;
  (* syn_useioff *) logic       pin_register_host_rxf_n;
  (* syn_useioff *) logic       pin_register_host_txe_n;

  // The registers of one I/O cell share its set/reset line, so every pin
  // register takes this one net.
  assign pin_reset = !board_reset_n;

  // Falling-edge input samples
  always_ff @(negedge host_clock or posedge pin_reset) begin
    if (pin_reset) begin
      pin_register_host_data_in <= '0;
      pin_register_host_rxf_n   <= 1'b1;
      pin_register_host_txe_n   <= 1'b1;
    end else begin
      pin_register_host_data_in <= host_data_pin;
      pin_register_host_rxf_n   <= host_rxf_n;
      pin_register_host_txe_n   <= host_txe_n;
    end
  end

  // Retiming
  always_ff @(posedge host_clock or posedge pin_reset) begin
    if (pin_reset) begin
      bridge_data_in <= '0;
      bridge_rxf_n   <= 1'b1;
      bridge_txe_n   <= 1'b1;
    end else begin
      bridge_data_in <= pin_register_host_data_in;
      bridge_rxf_n   <= pin_register_host_rxf_n;
      bridge_txe_n   <= pin_register_host_txe_n;
    end
  end

  // Output registers
  OFS1P3BX pin_register_host_rd_n (.D(bridge_rd_n), .SP(1'b1), .SCLK(host_clock), .PD(pin_reset), .Q(host_rd_n));
  OFS1P3BX pin_register_host_wr_n (.D(bridge_wr_n), .SP(1'b1), .SCLK(host_clock), .PD(pin_reset), .Q(host_wr_n));
  OFS1P3BX pin_register_host_oe_n (.D(bridge_oe_n), .SP(1'b1), .SCLK(host_clock), .PD(pin_reset), .Q(host_oe_n));

  OFS1P3DX pin_register_host_data_out [7:0] (
    .D    (bridge_data_out),
    .SP   (1'b1),
    .SCLK (host_clock),
    .CD   (pin_reset),
    .Q    (host_data_register)
  );

  OFS1P3BX pin_register_host_data_tristate [7:0] (
    .D    ({8{!bridge_data_drive}}),
    .SP   (1'b1),
    .SCLK (host_clock),
    .PD   (pin_reset),
    .Q    (host_data_tristate)
  );

  // Data pads
  BB host_data_buffer [7:0] (
    .I (host_data_register),
    .T (host_data_tristate),
    .O (host_data_pin),
    .B (host_data)
  );

  // SYMBOL SOURCE
  logic         source_read;
  logic [10:0]  source_index;
  logic [127:0] source_sample;
  logic         aux_select;
  logic         aux_write;
  logic [14:0]  aux_address;
  logic [31:0]  aux_write_data;
  logic [31:0]  aux_read_data;
  logic         aux_ready;

  symbol_source symbol_source (
    .clock          (core_clock),
    .reset_n        (source_reset_n),
    .source_read    (source_read),
    .source_index   (source_index),
    .source_sample  (source_sample),
    .aux_select     (aux_select),
    .aux_write      (aux_write),
    .aux_address    (aux_address),
    .aux_write_data (aux_write_data),
    .aux_read_data  (aux_read_data),
    .aux_ready      (aux_ready)
  );

  // SUBSYSTEM
  dpd_subsystem #(
    .SDRAM_READ_LATENCY (SDRAM_READ_LATENCY)
  ) subsystem (
    .core_clock              (core_clock),
    .fabric_clock            (fabric_clock),
    .observation_clock       (observation_clock),
    .sdram_clock             (memory_clock),
    .host_clock              (host_clock),
    .reference_clock         (converter_reference),
    .external_reset_n        (board_reset_n),
    .converter_pll_locked    (converter_pll_locked),
    .core_pll_locked         (core_pll_locked),
    .sdram_pll_locked        (sdram_pll_locked),
    .observation_clock_ok    (observation_clock_ok),

    .tx_data_bits            (tx_data_bits),
    .tx_clock_bits           (tx_clock_bits),
    .tx_frame_bits           (tx_frame_bits),
    .tx_gearbox_reset        (tx_gearbox_reset),
    .obs_data_bits           (obs_data_bits),
    .obs_frame_bits          (obs_frame_bits),
    .obs_delay_load          (obs_delay_load),
    .obs_delay_move          (obs_delay_move),
    .obs_delay_direction     (obs_delay_direction),

    .amplifier_enable        (amplifier_enable),
    .transmit_receive_switch (transmit_receive_switch),
    .observation_path_select (observation_path_select),
    .sensor_scl_low          (sensor_scl_low),
    .sensor_sda_low          (sensor_sda_low),
    .sensor_scl              (sensor_scl_in),
    .sensor_sda              (sensor_sda_in),

    .host_data_in            (bridge_data_in),
    .host_data_out           (bridge_data_out),
    .host_data_drive         (bridge_data_drive),
    .host_rxf_n              (bridge_rxf_n),
    .host_txe_n              (bridge_txe_n),
    .host_rd_n               (bridge_rd_n),
    .host_wr_n               (bridge_wr_n),
    .host_oe_n               (bridge_oe_n),

    .sdram_cke               (controller_cke),
    .sdram_command           (controller_command),
    .sdram_bank              (controller_bank),
    .sdram_address           (controller_address),
    .sdram_mask              (controller_mask),
    .sdram_dq_out            (controller_dq_out),
    .sdram_dq_drive          (controller_dq_drive),
    .sdram_dq_in             (controller_dq_in),

    .source_read             (source_read),
    .source_index            (source_index),
    .source_sample           (source_sample),
    .aux_select              (aux_select),
    .aux_write               (aux_write),
    .aux_address             (aux_address),
    .aux_write_data          (aux_write_data),
    .aux_read_data           (aux_read_data),
    .aux_ready               (aux_ready)
  );

endmodule
