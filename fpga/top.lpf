# CLOCKS
FREQUENCY PORT "converter_reference" 122.88 MHz;
FREQUENCY NET "converter_edge_clock" 245.76 MHz;
FREQUENCY NET "converter_edge_right_upper" 245.76 MHz;
FREQUENCY NET "converter_edge_right_lower" 245.76 MHz;
FREQUENCY NET "fabric_clock" 122.88 MHz;
FREQUENCY NET "core_feedback_clock" 61.44 MHz;
FREQUENCY NET "core_clock" 53.76 MHz;
FREQUENCY PORT "obs_clock" 245.76 MHz;
FREQUENCY NET "observation_edge_clock" 245.76 MHz;
FREQUENCY NET "observation_clock" 122.88 MHz;
FREQUENCY PORT "board_oscillator" 25 MHz;
FREQUENCY NET "memory_clock" 100 MHz;
FREQUENCY PORT "host_clock" 60 MHz;

# CONVERTER REFERENCE AND TRANSMIT LANES, RIGHT BANKS 2 AND 3
LOCATE COMP "converter_reference" SITE "U16";
LOCATE COMP "tx_data[0]" SITE "C18";
LOCATE COMP "tx_data[1]" SITE "D18";
LOCATE COMP "tx_data[2]" SITE "F17";
LOCATE COMP "tx_data[3]" SITE "H18";
LOCATE COMP "tx_data[4]" SITE "K16";
LOCATE COMP "tx_data[5]" SITE "C20";
LOCATE COMP "tx_data[6]" SITE "E20";
LOCATE COMP "tx_data[7]" SITE "G19";
LOCATE COMP "tx_data[8]" SITE "L20";
LOCATE COMP "tx_data[9]" SITE "L16";
LOCATE COMP "tx_data[10]" SITE "N16";
LOCATE COMP "tx_data[11]" SITE "N17";
LOCATE COMP "tx_data[12]" SITE "N19";
LOCATE COMP "tx_data[13]" SITE "P20";
LOCATE COMP "tx_data[14]" SITE "T19";
LOCATE COMP "tx_data[15]" SITE "U18";
LOCATE COMP "tx_clock" SITE "J19";
LOCATE COMP "tx_frame" SITE "J20";
IOBUF PORT "converter_reference" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[2]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[3]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[4]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[5]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[6]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[7]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[8]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[9]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[10]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[11]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[12]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[13]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[14]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[15]" IO_TYPE=LVDS;
IOBUF PORT "tx_clock" IO_TYPE=LVDS;
IOBUF PORT "tx_frame" IO_TYPE=LVDS25E;

# SLOT-TIMED OUTPUTS, RIGHT BANKS 2 AND 3
LOCATE COMP "amplifier_enable[0]" SITE "E16";
LOCATE COMP "amplifier_enable[1]" SITE "F16";
LOCATE COMP "amplifier_enable[2]" SITE "E18";
LOCATE COMP "amplifier_enable[3]" SITE "F18";
LOCATE COMP "transmit_receive_switch" SITE "G16";
LOCATE COMP "observation_path_select[0]" SITE "H16";
LOCATE COMP "observation_path_select[1]" SITE "J17";
IOBUF PORT "amplifier_enable[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "amplifier_enable[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "amplifier_enable[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "amplifier_enable[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "transmit_receive_switch" IO_TYPE=LVCMOS25;
IOBUF PORT "observation_path_select[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "observation_path_select[1]" IO_TYPE=LVCMOS25;

# OBSERVATION RECEIVER, LEFT BANK 6
LOCATE COMP "obs_clock" SITE "G2";
LOCATE COMP "obs_data[0]" SITE "J4";
LOCATE COMP "obs_data[1]" SITE "K2";
LOCATE COMP "obs_data[2]" SITE "K4";
LOCATE COMP "obs_data[3]" SITE "M4";
LOCATE COMP "obs_frame" SITE "N3";
IOBUF PORT "obs_clock" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "obs_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "obs_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "obs_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "obs_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "obs_frame" IO_TYPE=LVDS DIFFRESISTOR=100;

# BOARD OSCILLATOR, SENSOR BUS AND RESET, LEFT BANK 7
LOCATE COMP "board_oscillator" SITE "A4";
LOCATE COMP "sensor_scl" SITE "C4";
LOCATE COMP "sensor_sda" SITE "B4";
LOCATE COMP "board_reset_n" SITE "A3";
IOBUF PORT "board_oscillator" IO_TYPE=LVCMOS25;
IOBUF PORT "sensor_scl" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "sensor_sda" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# SDRAM, TOP BANKS 0 AND 1
LOCATE COMP "sdram_dq[0]" SITE "A6";
LOCATE COMP "sdram_dq[1]" SITE "B6";
LOCATE COMP "sdram_dq[2]" SITE "E6";
LOCATE COMP "sdram_dq[3]" SITE "D6";
LOCATE COMP "sdram_dq[4]" SITE "E7";
LOCATE COMP "sdram_dq[5]" SITE "D7";
LOCATE COMP "sdram_dq[6]" SITE "C6";
LOCATE COMP "sdram_dq[7]" SITE "C7";
LOCATE COMP "sdram_dq[8]" SITE "E8";
LOCATE COMP "sdram_dq[9]" SITE "D8";
LOCATE COMP "sdram_dq[10]" SITE "C8";
LOCATE COMP "sdram_dq[11]" SITE "B8";
LOCATE COMP "sdram_dq[12]" SITE "A7";
LOCATE COMP "sdram_dq[13]" SITE "A8";
LOCATE COMP "sdram_dq[14]" SITE "D9";
LOCATE COMP "sdram_dq[15]" SITE "E9";
LOCATE COMP "sdram_dq[16]" SITE "D11";
LOCATE COMP "sdram_dq[17]" SITE "E11";
LOCATE COMP "sdram_dq[18]" SITE "B12";
LOCATE COMP "sdram_dq[19]" SITE "C12";
LOCATE COMP "sdram_dq[20]" SITE "D12";
LOCATE COMP "sdram_dq[21]" SITE "E12";
LOCATE COMP "sdram_dq[22]" SITE "A12";
LOCATE COMP "sdram_dq[23]" SITE "A13";
LOCATE COMP "sdram_dq[24]" SITE "B13";
LOCATE COMP "sdram_dq[25]" SITE "C13";
LOCATE COMP "sdram_dq[26]" SITE "D13";
LOCATE COMP "sdram_dq[27]" SITE "E13";
LOCATE COMP "sdram_dq[28]" SITE "A14";
LOCATE COMP "sdram_dq[29]" SITE "C14";
LOCATE COMP "sdram_dq[30]" SITE "D14";
LOCATE COMP "sdram_dq[31]" SITE "E14";
LOCATE COMP "sdram_address[0]" SITE "E10";
LOCATE COMP "sdram_address[1]" SITE "B9";
LOCATE COMP "sdram_address[2]" SITE "C10";
LOCATE COMP "sdram_address[3]" SITE "A9";
LOCATE COMP "sdram_address[4]" SITE "B10";
LOCATE COMP "sdram_address[5]" SITE "A10";
LOCATE COMP "sdram_address[6]" SITE "A11";
LOCATE COMP "sdram_address[7]" SITE "C15";
LOCATE COMP "sdram_address[8]" SITE "D15";
LOCATE COMP "sdram_address[9]" SITE "E15";
LOCATE COMP "sdram_address[10]" SITE "A16";
LOCATE COMP "sdram_address[11]" SITE "B16";
LOCATE COMP "sdram_address[12]" SITE "C16";
LOCATE COMP "sdram_bank[0]" SITE "D16";
LOCATE COMP "sdram_bank[1]" SITE "B17";
LOCATE COMP "sdram_mask[0]" SITE "C9";
LOCATE COMP "sdram_mask[1]" SITE "D10";
LOCATE COMP "sdram_mask[2]" SITE "A15";
LOCATE COMP "sdram_mask[3]" SITE "B15";
LOCATE COMP "sdram_clock" SITE "C17";
LOCATE COMP "sdram_cke" SITE "A17";
LOCATE COMP "sdram_cs_n" SITE "B18";
LOCATE COMP "sdram_ras_n" SITE "A18";
LOCATE COMP "sdram_cas_n" SITE "B19";
LOCATE COMP "sdram_we_n" SITE "A19";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_address[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_bank[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_bank[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_mask[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_mask[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_mask[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_mask[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_clock" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# HOST CLOCK, OUTPUT ENABLE AND WRITE STROBE, TOP BANKS 0 AND 1
LOCATE COMP "host_clock" SITE "B11";
LOCATE COMP "host_oe_n" SITE "C11";
LOCATE COMP "host_wr_n" SITE "B20";
IOBUF PORT "host_clock" IO_TYPE=LVCMOS33;
IOBUF PORT "host_oe_n" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "host_wr_n" IO_TYPE=LVCMOS33 DRIVE=8;

# HOST FIFO AND FLASH SELECT, BOTTOM BANK 8
LOCATE COMP "host_data[0]" SITE "W2";
LOCATE COMP "host_data[1]" SITE "V2";
LOCATE COMP "host_data[2]" SITE "Y2";
LOCATE COMP "host_data[3]" SITE "W1";
LOCATE COMP "host_data[4]" SITE "V1";
LOCATE COMP "host_data[5]" SITE "U1";
LOCATE COMP "host_data[6]" SITE "T1";
LOCATE COMP "host_data[7]" SITE "R1";
LOCATE COMP "host_rxf_n" SITE "T2";
LOCATE COMP "host_txe_n" SITE "U2";
LOCATE COMP "host_rd_n" SITE "R3";
LOCATE COMP "flash_select_n" SITE "R2";
IOBUF PORT "host_data[0]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "host_data[1]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "host_data[2]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "host_data[3]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "host_data[4]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "host_data[5]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "host_data[6]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "host_data[7]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "host_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "host_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "host_rd_n" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "flash_select_n" IO_TYPE=LVCMOS33 DRIVE=8;

# CONFIGURATION PINS RELEASED FOR THE HOST FIFO
SYSCONFIG MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE CONFIG_IOVOLTAGE=3.3;
