# CLOCKS
FREQUENCY PORT "clock" 100 MHz;
FREQUENCY NET "delayed_clock" 100 MHz;

# PINS, LEFT BANK 6
LOCATE COMP "clock" SITE "G2";
LOCATE COMP "data_in" SITE "J4";
LOCATE COMP "data_out" SITE "K2";
IOBUF PORT "clock" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in" IO_TYPE=LVCMOS33;
IOBUF PORT "data_out" IO_TYPE=LVCMOS33;
