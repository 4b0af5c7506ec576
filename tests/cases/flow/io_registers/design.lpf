FREQUENCY PORT "clock" 100 MHz;

LOCATE COMP "clock" SITE "B11";
LOCATE COMP "step[0]" SITE "A9";
LOCATE COMP "step[1]" SITE "B10";
LOCATE COMP "step[2]" SITE "A10";
LOCATE COMP "step[3]" SITE "A11";
LOCATE COMP "data[0]" SITE "A6";
LOCATE COMP "data[1]" SITE "B6";
LOCATE COMP "address[0]" SITE "E10";
LOCATE COMP "address[1]" SITE "B9";
LOCATE COMP "memory_clock" SITE "C17";
LOCATE COMP "parity" SITE "C10";
LOCATE COMP "strobe" SITE "E16";
IOBUF PORT "clock" IO_TYPE=LVCMOS33;
IOBUF PORT "step[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "step[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "step[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "step[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "data[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "data[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "address[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "address[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "memory_clock" IO_TYPE=LVCMOS33;
IOBUF PORT "parity" IO_TYPE=LVCMOS33;
IOBUF PORT "strobe" IO_TYPE=LVCMOS25;
