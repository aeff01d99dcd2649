FREQUENCY PORT "mem_clock" 200 MHZ;
FREQUENCY PORT "mem_clock90" 200 MHZ;
FREQUENCY PORT "merge_clock" 120 MHZ;

LOCATE COMP "ram_ck" SITE "B4";
LOCATE COMP "ram_ck_n" SITE "A4";
LOCATE COMP "ram_cs_n" SITE "D5";
LOCATE COMP "ram_reset_n" SITE "C5";
LOCATE COMP "ram_rwds" SITE "E6";
LOCATE COMP "ram_dq[0]" SITE "D6";
LOCATE COMP "ram_dq[1]" SITE "C6";
LOCATE COMP "ram_dq[2]" SITE "B6";
LOCATE COMP "ram_dq[3]" SITE "A5";
LOCATE COMP "ram_dq[4]" SITE "A6";
LOCATE COMP "ram_dq[5]" SITE "A8";
LOCATE COMP "ram_dq[6]" SITE "A9";
LOCATE COMP "ram_dq[7]" SITE "B8";
IOBUF PORT "ram_ck" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_ck_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_cs_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_reset_n" IO_TYPE=LVCMOS18;
IOBUF PORT "ram_rwds" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[4]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[5]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[6]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
IOBUF PORT "ram_dq[7]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
