# ----------------------------------------------------------------------------
# tiny.lpf  Pins of the small crossing design
# ----------------------------------------------------------------------------

LOCATE COMP "core_clk"    SITE "D13";
LOCATE COMP "rgmii0_rxc"  SITE "A12";
LOCATE COMP "spi_mosi"    SITE "AB24";
LOCATE COMP "led[0]"      SITE "AD25";
LOCATE COMP "led[1]"      SITE "AF25";
LOCATE COMP "led[2]"      SITE "AE26";
LOCATE COMP "led[3]"      SITE "AD26";

IOBUF  PORT "core_clk"    IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii0_rxc"  IO_TYPE=LVCMOS25;
IOBUF  PORT "spi_mosi"    IO_TYPE=LVCMOS33;
IOBUF  PORT "led[0]"      IO_TYPE=LVCMOS33;
IOBUF  PORT "led[1]"      IO_TYPE=LVCMOS33;
IOBUF  PORT "led[2]"      IO_TYPE=LVCMOS33;
IOBUF  PORT "led[3]"      IO_TYPE=LVCMOS33;
