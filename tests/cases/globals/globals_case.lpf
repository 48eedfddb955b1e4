LOCATE COMP "clk[0]" SITE "A6";
IOBUF PORT "clk[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "clk[1]" SITE "B6";
IOBUF PORT "clk[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "clk[2]" SITE "E6";
IOBUF PORT "clk[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "clk[3]" SITE "D6";
IOBUF PORT "clk[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "clk[4]" SITE "E7";
IOBUF PORT "clk[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "clk[5]" SITE "D7";
IOBUF PORT "clk[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "clk[6]" SITE "C6";
IOBUF PORT "clk[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "clk[7]" SITE "C7";
IOBUF PORT "clk[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "enable_in" SITE "E8";
IOBUF PORT "enable_in" IO_TYPE=LVCMOS33;
LOCATE COMP "parity[0]" SITE "D8";
IOBUF PORT "parity[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "parity[1]" SITE "C8";
IOBUF PORT "parity[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "parity[2]" SITE "B8";
IOBUF PORT "parity[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "parity[3]" SITE "A7";
IOBUF PORT "parity[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "parity[4]" SITE "A8";
IOBUF PORT "parity[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "parity[5]" SITE "D9";
IOBUF PORT "parity[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "parity[6]" SITE "E9";
IOBUF PORT "parity[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "parity[7]" SITE "C9";
IOBUF PORT "parity[7]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk[0]" 50 MHZ;
FREQUENCY PORT "clk[1]" 50 MHZ;
FREQUENCY PORT "clk[2]" 50 MHZ;
FREQUENCY PORT "clk[3]" 50 MHZ;
FREQUENCY PORT "clk[4]" 50 MHZ;
FREQUENCY PORT "clk[5]" 50 MHZ;
FREQUENCY PORT "clk[6]" 50 MHZ;
FREQUENCY PORT "clk[7]" 50 MHZ;
