LOCATE COMP "clk" SITE "A6";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "d" SITE "B6";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "E6";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 50 MHZ;
LOCATE COMP "count[0]" SITE "C6";
IOBUF PORT "count[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "count[1]" SITE "C7";
IOBUF PORT "count[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "count[2]" SITE "E8";
IOBUF PORT "count[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "count[3]" SITE "D8";
IOBUF PORT "count[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "count[4]" SITE "C8";
IOBUF PORT "count[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "count[5]" SITE "B8";
IOBUF PORT "count[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "count[6]" SITE "A7";
IOBUF PORT "count[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "count[7]" SITE "A8";
IOBUF PORT "count[7]" IO_TYPE=LVCMOS33;
