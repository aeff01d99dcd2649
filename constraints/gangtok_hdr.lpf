# BOARD OSCILLATORS
LOCATE COMP "osc50_clock" SITE "C25";
IOBUF PORT "osc50_clock" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc50_clock" 50.0 MHz;

LOCATE COMP "osc49_clock" SITE "W25";
IOBUF PORT "osc49_clock" IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc49_clock" 49.5 MHz;

# FORWARDED OUTPUT CLOCK, VIDEO PLL CLKOS2
FREQUENCY NET "bit_clock90" 148.5 MHz;

# SENSOR LINKS, CAMERA 0 AND 1 (BANK 7)
# The true pin of each pair is located and the complement follows it.
LOCATE COMP "cam_clock[0]" SITE "K4";
LOCATE COMP "cam_data0[0]" SITE "K5";
LOCATE COMP "cam_data1[0]" SITE "M6";
LOCATE COMP "cam_clock[1]" SITE "N6";
LOCATE COMP "cam_data0[1]" SITE "J6";
LOCATE COMP "cam_data1[1]" SITE "H4";

# SENSOR LINKS, CAMERA 2 AND 3 (BANK 6)
LOCATE COMP "cam_clock[2]" SITE "H3";
LOCATE COMP "cam_data0[2]" SITE "K2";
LOCATE COMP "cam_data1[2]" SITE "K3";
LOCATE COMP "cam_clock[3]" SITE "H2";
LOCATE COMP "cam_data0[3]" SITE "L2";
LOCATE COMP "cam_data1[3]" SITE "K1";

IOBUF PORT "cam_clock[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "cam_clock[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "cam_clock[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "cam_clock[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "cam_data0[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "cam_data0[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "cam_data0[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "cam_data0[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "cam_data1[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "cam_data1[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "cam_data1[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "cam_data1[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

FREQUENCY PORT "cam_clock[0]" 148.5 MHz;
FREQUENCY PORT "cam_clock[1]" 148.5 MHz;
FREQUENCY PORT "cam_clock[2]" 148.5 MHz;
FREQUENCY PORT "cam_clock[3]" 148.5 MHz;

# OUTPUT LINKS (BANK 3)
# Every output pair sits on an A/B pair, the only true LVDS drivers.
LOCATE COMP "out_clock[0]" SITE "H24";
LOCATE COMP "out_data0[0]" SITE "K25";
LOCATE COMP "out_data1[0]" SITE "L25";
LOCATE COMP "out_clock[1]" SITE "N26";
LOCATE COMP "out_data0[1]" SITE "P23";
LOCATE COMP "out_data1[1]" SITE "R23";
LOCATE COMP "out_clock[2]" SITE "V23";
LOCATE COMP "out_data0[2]" SITE "W23";
LOCATE COMP "out_data1[2]" SITE "T24";
LOCATE COMP "out_clock[3]" SITE "P25";
LOCATE COMP "out_data0[3]" SITE "V26";
LOCATE COMP "out_data1[3]" SITE "V24";

IOBUF PORT "out_clock[0]" IO_TYPE=LVDS;
IOBUF PORT "out_clock[1]" IO_TYPE=LVDS;
IOBUF PORT "out_clock[2]" IO_TYPE=LVDS;
IOBUF PORT "out_clock[3]" IO_TYPE=LVDS;
IOBUF PORT "out_data0[0]" IO_TYPE=LVDS;
IOBUF PORT "out_data0[1]" IO_TYPE=LVDS;
IOBUF PORT "out_data0[2]" IO_TYPE=LVDS;
IOBUF PORT "out_data0[3]" IO_TYPE=LVDS;
IOBUF PORT "out_data1[0]" IO_TYPE=LVDS;
IOBUF PORT "out_data1[1]" IO_TYPE=LVDS;
IOBUF PORT "out_data1[2]" IO_TYPE=LVDS;
IOBUF PORT "out_data1[3]" IO_TYPE=LVDS;

# HYPERRAM 0 (BANK 0)
LOCATE COMP "ram_ck[0]" SITE "A2";
LOCATE COMP "ram_ck_n[0]" SITE "A3";
LOCATE COMP "ram_cs_n[0]" SITE "B4";
LOCATE COMP "ram_reset_n[0]" SITE "A4";
LOCATE COMP "ram_rwds[0]" SITE "D5";
LOCATE COMP "ram_dq[0]" SITE "C5";
LOCATE COMP "ram_dq[1]" SITE "E6";
LOCATE COMP "ram_dq[2]" SITE "D6";
LOCATE COMP "ram_dq[3]" SITE "C6";
LOCATE COMP "ram_dq[4]" SITE "B6";
LOCATE COMP "ram_dq[5]" SITE "A5";
LOCATE COMP "ram_dq[6]" SITE "A6";
LOCATE COMP "ram_dq[7]" SITE "A8";

# HYPERRAM 1 (BANK 0)
LOCATE COMP "ram_ck[1]" SITE "E8";
LOCATE COMP "ram_ck_n[1]" SITE "D8";
LOCATE COMP "ram_cs_n[1]" SITE "D9";
LOCATE COMP "ram_reset_n[1]" SITE "C9";
LOCATE COMP "ram_rwds[1]" SITE "E10";
LOCATE COMP "ram_dq[8]" SITE "D10";
LOCATE COMP "ram_dq[9]" SITE "C10";
LOCATE COMP "ram_dq[10]" SITE "B10";
LOCATE COMP "ram_dq[11]" SITE "A10";
LOCATE COMP "ram_dq[12]" SITE "A11";
LOCATE COMP "ram_dq[13]" SITE "C11";
LOCATE COMP "ram_dq[14]" SITE "B11";
LOCATE COMP "ram_dq[15]" SITE "E11";

# HYPERRAM 2 (BANK 1)
LOCATE COMP "ram_ck[2]" SITE "E13";
LOCATE COMP "ram_ck_n[2]" SITE "E14";
LOCATE COMP "ram_cs_n[2]" SITE "D13";
LOCATE COMP "ram_reset_n[2]" SITE "D14";
LOCATE COMP "ram_rwds[2]" SITE "C13";
LOCATE COMP "ram_dq[16]" SITE "C14";
LOCATE COMP "ram_dq[17]" SITE "B13";
LOCATE COMP "ram_dq[18]" SITE "B14";
LOCATE COMP "ram_dq[19]" SITE "A14";
LOCATE COMP "ram_dq[20]" SITE "A15";
LOCATE COMP "ram_dq[21]" SITE "D16";
LOCATE COMP "ram_dq[22]" SITE "E16";
LOCATE COMP "ram_dq[23]" SITE "B16";

# HYPERRAM 3 (BANK 4)
LOCATE COMP "ram_ck[3]" SITE "AA22";
LOCATE COMP "ram_ck_n[3]" SITE "AA23";
LOCATE COMP "ram_cs_n[3]" SITE "AB24";
LOCATE COMP "ram_reset_n[3]" SITE "AA24";
LOCATE COMP "ram_rwds[3]" SITE "AB25";
LOCATE COMP "ram_dq[24]" SITE "AA25";
LOCATE COMP "ram_dq[25]" SITE "AE25";
LOCATE COMP "ram_dq[26]" SITE "AD25";
LOCATE COMP "ram_dq[27]" SITE "AF25";
LOCATE COMP "ram_dq[28]" SITE "AE26";
LOCATE COMP "ram_dq[29]" SITE "AD26";
LOCATE COMP "ram_dq[30]" SITE "AC26";
LOCATE COMP "ram_dq[31]" SITE "AB26";

# HYPERRAM I/O STANDARD
IOBUF PORT "ram_ck[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_ck[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_ck[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_ck[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_ck_n[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_ck_n[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_ck_n[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_ck_n[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_cs_n[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_cs_n[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_cs_n[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_cs_n[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_reset_n[0]" IO_TYPE=LVCMOS18;
IOBUF PORT "ram_reset_n[1]" IO_TYPE=LVCMOS18;
IOBUF PORT "ram_reset_n[2]" IO_TYPE=LVCMOS18;
IOBUF PORT "ram_reset_n[3]" IO_TYPE=LVCMOS18;
IOBUF PORT "ram_rwds[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_rwds[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_rwds[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_rwds[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[4]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[5]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[6]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[7]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[8]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[9]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[10]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[11]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[12]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[13]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[14]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[15]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[16]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[17]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[18]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[19]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[20]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[21]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[22]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[23]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[24]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[25]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[26]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[27]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[28]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[29]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[30]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[31]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;

# HOST SPI AND CONTROL (BANK 2)
LOCATE COMP "hub_reset_n" SITE "C23";
LOCATE COMP "irq" SITE "C24";
LOCATE COMP "spi_sck" SITE "D23";
LOCATE COMP "spi_cs_n" SITE "D24";
LOCATE COMP "spi_mosi" SITE "B26";
LOCATE COMP "spi_miso" SITE "B24";
LOCATE COMP "reload_n" SITE "F22";

IOBUF PORT "hub_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "irq" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33 PULLMODE=DOWN HYSTERESIS=ON;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "reload_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# SENSOR CONTROL (BANK 2)
LOCATE COMP "cam_trigger[0]" SITE "D25";
LOCATE COMP "cam_reset_n[0]" SITE "E26";
LOCATE COMP "cam_scl[0]" SITE "E24";
LOCATE COMP "cam_sda[0]" SITE "D26";
LOCATE COMP "cam_trigger[1]" SITE "F25";
LOCATE COMP "cam_reset_n[1]" SITE "F26";
LOCATE COMP "cam_scl[1]" SITE "E23";
LOCATE COMP "cam_sda[1]" SITE "F24";
LOCATE COMP "cam_trigger[2]" SITE "J21";
LOCATE COMP "cam_reset_n[2]" SITE "K21";
LOCATE COMP "cam_scl[2]" SITE "H23";
LOCATE COMP "cam_sda[2]" SITE "L22";
LOCATE COMP "cam_trigger[3]" SITE "K22";
LOCATE COMP "cam_reset_n[3]" SITE "J23";
LOCATE COMP "cam_scl[3]" SITE "M21";
LOCATE COMP "cam_sda[3]" SITE "M23";

IOBUF PORT "cam_trigger[0]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "cam_trigger[1]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "cam_trigger[2]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "cam_trigger[3]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "cam_reset_n[0]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "cam_reset_n[1]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "cam_reset_n[2]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "cam_reset_n[3]" IO_TYPE=LVCMOS33 DRIVE=8;

# The I2C lines are driven low or released by the RTL. The pull-ups are weak
# and the board must fit its own resistors for 400 kHz.
IOBUF PORT "cam_scl[0]" IO_TYPE=LVCMOS33 OPENDRAIN=ON PULLMODE=UP DRIVE=8;
IOBUF PORT "cam_scl[1]" IO_TYPE=LVCMOS33 OPENDRAIN=ON PULLMODE=UP DRIVE=8;
IOBUF PORT "cam_scl[2]" IO_TYPE=LVCMOS33 OPENDRAIN=ON PULLMODE=UP DRIVE=8;
IOBUF PORT "cam_scl[3]" IO_TYPE=LVCMOS33 OPENDRAIN=ON PULLMODE=UP DRIVE=8;
IOBUF PORT "cam_sda[0]" IO_TYPE=LVCMOS33 OPENDRAIN=ON PULLMODE=UP DRIVE=8;
IOBUF PORT "cam_sda[1]" IO_TYPE=LVCMOS33 OPENDRAIN=ON PULLMODE=UP DRIVE=8;
IOBUF PORT "cam_sda[2]" IO_TYPE=LVCMOS33 OPENDRAIN=ON PULLMODE=UP DRIVE=8;
IOBUF PORT "cam_sda[3]" IO_TYPE=LVCMOS33 OPENDRAIN=ON PULLMODE=UP DRIVE=8;

# CONFIGURATION FLASH (BANK 8)
LOCATE COMP "flash_cs_n" SITE "AA2";
LOCATE COMP "flash_mosi" SITE "AE2";
LOCATE COMP "flash_miso" SITE "AD2";

IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;
