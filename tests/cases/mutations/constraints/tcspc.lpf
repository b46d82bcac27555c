LOCATE COMP "clk_a" SITE "P3";
LOCATE COMP "clk_b" SITE "N5";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_a" 250 MHz;
FREQUENCY PORT "clk_b" 200 MHz;
LOCATE COMP "seen_a" SITE "P4";
IOBUF PORT "seen_a" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
