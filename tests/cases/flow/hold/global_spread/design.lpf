# CLOCKS
FREQUENCY PORT "clock" 100 MHz;

# PINS, ONE PAIR PER SIDE
LOCATE COMP "clock" SITE "G2";
LOCATE COMP "data_in[0]" SITE "J4";
LOCATE COMP "data_out[0]" SITE "K2";
LOCATE COMP "data_in[1]" SITE "C18";
LOCATE COMP "data_out[1]" SITE "D18";
LOCATE COMP "data_in[2]" SITE "U16";
LOCATE COMP "data_out[2]" SITE "U18";
LOCATE COMP "data_in[3]" SITE "A4";
LOCATE COMP "data_out[3]" SITE "B4";
IOBUF PORT "clock" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_out[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_out[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_out[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "data_out[3]" IO_TYPE=LVCMOS33;
