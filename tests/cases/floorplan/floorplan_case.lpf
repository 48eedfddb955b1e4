LOCATE COMP "core_clk" SITE "B11";
IOBUF PORT "core_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "rst" SITE "C6";
IOBUF PORT "rst" IO_TYPE=LVCMOS33;
LOCATE COMP "seed" SITE "C7";
IOBUF PORT "seed" IO_TYPE=LVCMOS33;
LOCATE COMP "parity[0]" SITE "E8";
IOBUF PORT "parity[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "parity[1]" SITE "D8";
IOBUF PORT "parity[1]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "core_clk" 50 MHZ;
