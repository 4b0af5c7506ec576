The board top level (``fpga/top.sv``) has 108 ports on 133 pins. The banks
follow the drivers' voltages: the converter links sit on the right (banks 2 and
3) and the observation receiver on the left (banks 6 and 7), all at 2.5 V, and
the SDRAM and the host FIFO sit on the top (banks 0 and 1) and the bottom
(bank 8) at 3.3 V. ``fpga/check_pins.py`` checks every choice below against
the package database and fails on a wrong bank, side, pair or pin function.

Banks
~~~~~

===============  =====  ============================================================  ========
Side and banks   VCCIO  Signals                                                       Pins
===============  =====  ============================================================  ========
Right, 2 and 3   2.5 V  16 transmit data pairs and the clock pair (LVDS, A/B pairs),  45 of 67
                        frame pair (LVDS25E, C/D pair), converter reference (lower
                        right PLL input), amplifier enables, switch, path select
Left, 6 and 7    2.5 V  observation data and frame pairs, forwarded clock pair        16 of 65
                        (clock pin), board oscillator (upper left PLL input),
                        sensor bus, reset
Top, 0 and 1     3.3 V  SDRAM, host clock (clock pin), host output enable and write   60 of 60
                        strobe
Bottom, 8        3.3 V  host data, RXF_N, TXE_N, RD_N, flash select                   12 of 13
===============  =====  ============================================================  ========

Two of the stated figures cannot both hold in this package, and we keep the
external ones:

* The requirement asks for 18 output pairs on the right side. The right side
  has 17 pairs with a true LVDS driver (A/B pairs), 9 in bank 2 and 8 in bank
  3, so the 16 data lanes and the clock take all of them. The frame is the
  lowest-rate lane (at most 61.44 MHz) and uses the emulated LVDS25E driver on
  a C/D pair, which needs an external termination network on the board.
* Bank 8 has only 13 pins, all shared with configuration, and no clock pin.
  The host clock and the host output enable go to a clock pin and a pin of
  bank 0. Pin T3 (the configuration write enable) sits in a tile whose I/O
  logic the device database cannot configure, so no I/O register can be
  packed there and the bitstream does not pack with one. The host write
  strobe, which needs its output register, goes to B20, the last free pin of
  bank 1, and T3 stays unused.
  The flash select is held high, so the configuration flash never drives the
  shared data pins, and the LPF releases the SPI ports after configuration.

I/O cells
~~~~~~~~~

Where the timing at the pin matters, the registers sit in the I/O cells, so
that timing does not depend on the route. Every other pin is driven from or
read into fabric registers over an untimed route.

==========================================  ===============================  ===========
Pins                                        I/O cell                         Clock
==========================================  ===============================  ===========
``tx_data``, ``tx_clock``, ``tx_frame``     ``ODDRX2F``, 4 bits per fabric   fabric and
                                            cycle                            edge
``obs_data``, ``obs_frame``                 ``DELAYF`` and ``IDDRX2F``, 4    observation
                                            bits per cycle                   and edge
``sdram_clock``                             ``ODDRX1F``, the memory clock    memory
                                            inverted
``sdram_dq``                                output, tristate and input       memory
                                            registers
``sdram_address``, ``sdram_bank``           output register                  memory
``sdram_mask``, ``sdram_cke``               output register                  memory
``sdram_cs_n``, ``sdram_ras_n``             output register                  memory
``sdram_cas_n``, ``sdram_we_n``             output register                  memory
==========================================  ===============================  ===========

The memory's I/O registers are the ``pin_register_*`` instances of
``fpga/top.sv``, and ``scripts/check_io_registers.py`` checks in a routed
design that each of them sits in an I/O cell.

Board rules
~~~~~~~~~~~

The budgets in "Clocks, resets and crossings" rest on these board figures:

* Every transmit pair (data, frame and clock) and every observation pair
  (data, frame and forwarded clock) is length-matched to the clock pair of its
  link within 5 mm.
* Every memory net, the clock included, is 60 to 120 mm long.
* Each sensor line has a pull-up of about 1 kohm to 2.5 V and at most 50 pF,
  so that it rises (30% to 70%) in under 65 ns. The sensor lines are open
  drain (driven low or released).
* The board reset is free of glitches and stays low for at least 1 us.

Every host FIFO pin has its register in the I/O logic. The outputs
(``host_rd_n``, ``host_wr_n``, ``host_oe_n``, the data and its output enable)
are registered on the rising edge of the host clock. The inputs
(``host_rxf_n``, ``host_txe_n`` and the data) are sampled on the falling edge,
with the I/O logic clock inverted, and retimed on the next rising edge in the
fabric. The host interface timing budget in "Clocks, resets and crossings"
derives this choice and leaves the outputs 0.24 ns, so the host clock, the
strobes and the data must each stay within 7.5 cm of the FIFO (0.5 ns of
flight).

Every LVDS input has the on-chip 100 ohm termination. The board reset, the
FIFO flags and the sensor lines also have the pin's own pull-up enabled.

Pins
~~~~

The pair column gives the true and complement pins of a differential port.
Only the true pin is a port of the top level.

==========================  ===  ====  ======  ========  =============
Port                        Pin  Bank  Side    Standard  Pair
==========================  ===  ====  ======  ========  =============
tx_data[0]                  C18  2     right   LVDS      A/B (C18/D17)
tx_data[1]                  D18  2     right   LVDS      A/B (D18/E17)
tx_data[2]                  F17  2     right   LVDS      A/B (F17/G18)
tx_data[3]                  H18  2     right   LVDS      A/B (H18/H17)
tx_data[4]                  K16  2     right   LVDS      A/B (K16/K17)
tx_data[5]                  C20  2     right   LVDS      A/B (C20/D19)
tx_data[6]                  E20  2     right   LVDS      A/B (E20/F19)
tx_data[7]                  G19  2     right   LVDS      A/B (G19/H20)
tx_data[8]                  L20  3     right   LVDS      A/B (L20/M20)
tx_data[9]                  L16  3     right   LVDS      A/B (L16/L17)
tx_data[10]                 N16  3     right   LVDS      A/B (N16/M17)
tx_data[11]                 N17  3     right   LVDS      A/B (N17/P16)
tx_data[12]                 N19  3     right   LVDS      A/B (N19/N20)
tx_data[13]                 P20  3     right   LVDS      A/B (P20/R20)
tx_data[14]                 T19  3     right   LVDS      A/B (T19/R18)
tx_data[15]                 U18  3     right   LVDS      A/B (U18/U17)
tx_clock                    J19  2     right   LVDS      A/B (J19/K19)
tx_frame                    J20  2     right   LVDS25E   C/D (J20/K20)
converter_reference         U16  3     right   LVDS      C/D (U16/T17)
amplifier_enable[0]         E16  2     right   LVCMOS25  -
amplifier_enable[1]         F16  2     right   LVCMOS25  -
amplifier_enable[2]         E18  2     right   LVCMOS25  -
amplifier_enable[3]         F18  2     right   LVCMOS25  -
transmit_receive_switch     G16  2     right   LVCMOS25  -
observation_path_select[0]  H16  2     right   LVCMOS25  -
observation_path_select[1]  J17  2     right   LVCMOS25  -
obs_clock                   G2   6     left    LVDS      A/B (G2/F1)
obs_data[0]                 J4   6     left    LVDS      A/B (J4/J5)
obs_data[1]                 K2   6     left    LVDS      A/B (K2/J1)
obs_data[2]                 K4   6     left    LVDS      A/B (K4/K5)
obs_data[3]                 M4   6     left    LVDS      A/B (M4/N5)
obs_frame                   N3   6     left    LVDS      A/B (N3/M3)
board_oscillator            A4   7     left    LVCMOS25  -
sensor_scl                  C4   7     left    LVCMOS25  -
sensor_sda                  B4   7     left    LVCMOS25  -
board_reset_n               A3   7     left    LVCMOS25  -
host_clock                  B11  0     top     LVCMOS33  -
host_oe_n                   C11  0     top     LVCMOS33  -
host_wr_n                   B20  1     top     LVCMOS33  -
sdram_dq[0]                 A6   0     top     LVCMOS33  -
sdram_dq[1]                 B6   0     top     LVCMOS33  -
sdram_dq[2]                 E6   0     top     LVCMOS33  -
sdram_dq[3]                 D6   0     top     LVCMOS33  -
sdram_dq[4]                 E7   0     top     LVCMOS33  -
sdram_dq[5]                 D7   0     top     LVCMOS33  -
sdram_dq[6]                 C6   0     top     LVCMOS33  -
sdram_dq[7]                 C7   0     top     LVCMOS33  -
sdram_dq[8]                 E8   0     top     LVCMOS33  -
sdram_dq[9]                 D8   0     top     LVCMOS33  -
sdram_dq[10]                C8   0     top     LVCMOS33  -
sdram_dq[11]                B8   0     top     LVCMOS33  -
sdram_dq[12]                A7   0     top     LVCMOS33  -
sdram_dq[13]                A8   0     top     LVCMOS33  -
sdram_dq[14]                D9   0     top     LVCMOS33  -
sdram_dq[15]                E9   0     top     LVCMOS33  -
sdram_mask[0]               C9   0     top     LVCMOS33  -
sdram_mask[1]               D10  0     top     LVCMOS33  -
sdram_address[0]            E10  0     top     LVCMOS33  -
sdram_address[1]            B9   0     top     LVCMOS33  -
sdram_address[2]            C10  0     top     LVCMOS33  -
sdram_address[3]            A9   0     top     LVCMOS33  -
sdram_address[4]            B10  0     top     LVCMOS33  -
sdram_address[5]            A10  0     top     LVCMOS33  -
sdram_address[6]            A11  0     top     LVCMOS33  -
sdram_dq[16]                D11  1     top     LVCMOS33  -
sdram_dq[17]                E11  1     top     LVCMOS33  -
sdram_dq[18]                B12  1     top     LVCMOS33  -
sdram_dq[19]                C12  1     top     LVCMOS33  -
sdram_dq[20]                D12  1     top     LVCMOS33  -
sdram_dq[21]                E12  1     top     LVCMOS33  -
sdram_dq[22]                A12  1     top     LVCMOS33  -
sdram_dq[23]                A13  1     top     LVCMOS33  -
sdram_dq[24]                B13  1     top     LVCMOS33  -
sdram_dq[25]                C13  1     top     LVCMOS33  -
sdram_dq[26]                D13  1     top     LVCMOS33  -
sdram_dq[27]                E13  1     top     LVCMOS33  -
sdram_dq[28]                A14  1     top     LVCMOS33  -
sdram_dq[29]                C14  1     top     LVCMOS33  -
sdram_dq[30]                D14  1     top     LVCMOS33  -
sdram_dq[31]                E14  1     top     LVCMOS33  -
sdram_mask[2]               A15  1     top     LVCMOS33  -
sdram_mask[3]               B15  1     top     LVCMOS33  -
sdram_address[7]            C15  1     top     LVCMOS33  -
sdram_address[8]            D15  1     top     LVCMOS33  -
sdram_address[9]            E15  1     top     LVCMOS33  -
sdram_address[10]           A16  1     top     LVCMOS33  -
sdram_address[11]           B16  1     top     LVCMOS33  -
sdram_address[12]           C16  1     top     LVCMOS33  -
sdram_bank[0]               D16  1     top     LVCMOS33  -
sdram_bank[1]               B17  1     top     LVCMOS33  -
sdram_clock                 C17  1     top     LVCMOS33  -
sdram_cke                   A17  1     top     LVCMOS33  -
sdram_cs_n                  B18  1     top     LVCMOS33  -
sdram_ras_n                 A18  1     top     LVCMOS33  -
sdram_cas_n                 B19  1     top     LVCMOS33  -
sdram_we_n                  A19  1     top     LVCMOS33  -
host_data[0]                W2   8     bottom  LVCMOS33  -
host_data[1]                V2   8     bottom  LVCMOS33  -
host_data[2]                Y2   8     bottom  LVCMOS33  -
host_data[3]                W1   8     bottom  LVCMOS33  -
host_data[4]                V1   8     bottom  LVCMOS33  -
host_data[5]                U1   8     bottom  LVCMOS33  -
host_data[6]                T1   8     bottom  LVCMOS33  -
host_data[7]                R1   8     bottom  LVCMOS33  -
host_rxf_n                  T2   8     bottom  LVCMOS33  -
host_txe_n                  U2   8     bottom  LVCMOS33  -
host_rd_n                   R3   8     bottom  LVCMOS33  -
flash_select_n              R2   8     bottom  LVCMOS33  -
==========================  ===  ====  ======  ========  =============
