SYSCONFIG CONFIG_IOVOLTAGE=3.3 MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;

# clocks
FREQUENCY PORT "osc_sys" 25 MHZ;
FREQUENCY PORT "osc_panel" 30 MHZ;
FREQUENCY PORT "src_clk" 82.5 MHZ;
FREQUENCY NET "core_clk" 75 MHZ;
FREQUENCY NET "mem_clk" 125 MHZ;
FREQUENCY NET "link_eclk" 210 MHZ;
FREQUENCY NET "pnl_clk" 60 MHZ;

# oscillators, bank 2 and bank 7 (2.5 V)
LOCATE COMP "osc_sys" SITE "N21";
IOBUF PORT "osc_sys" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "osc_panel" SITE "N6";
IOBUF PORT "osc_panel" IO_TYPE=LVCMOS25 PULLMODE=NONE;

# source receiver, bank 6 and bank 8 (3.3 V)
LOCATE COMP "src_clk" SITE "H2";
IOBUF PORT "src_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_de" SITE "H3";
IOBUF PORT "src_de" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_hs" SITE "J3";
IOBUF PORT "src_hs" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_vs" SITE "H1";
IOBUF PORT "src_vs" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[0]" SITE "K2";
IOBUF PORT "src_data[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[1]" SITE "J1";
IOBUF PORT "src_data[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[2]" SITE "K3";
IOBUF PORT "src_data[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[3]" SITE "L3";
IOBUF PORT "src_data[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[4]" SITE "L2";
IOBUF PORT "src_data[4]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[5]" SITE "M1";
IOBUF PORT "src_data[5]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[6]" SITE "K1";
IOBUF PORT "src_data[6]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[7]" SITE "L1";
IOBUF PORT "src_data[7]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[8]" SITE "N1";
IOBUF PORT "src_data[8]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[9]" SITE "N2";
IOBUF PORT "src_data[9]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[10]" SITE "N3";
IOBUF PORT "src_data[10]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[11]" SITE "M3";
IOBUF PORT "src_data[11]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[12]" SITE "P4";
IOBUF PORT "src_data[12]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[13]" SITE "P5";
IOBUF PORT "src_data[13]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[14]" SITE "P6";
IOBUF PORT "src_data[14]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[15]" SITE "N4";
IOBUF PORT "src_data[15]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[16]" SITE "R4";
IOBUF PORT "src_data[16]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[17]" SITE "T5";
IOBUF PORT "src_data[17]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[18]" SITE "R6";
IOBUF PORT "src_data[18]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[19]" SITE "T4";
IOBUF PORT "src_data[19]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[20]" SITE "V4";
IOBUF PORT "src_data[20]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[21]" SITE "U5";
IOBUF PORT "src_data[21]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[22]" SITE "U6";
IOBUF PORT "src_data[22]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[23]" SITE "U4";
IOBUF PORT "src_data[23]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[24]" SITE "W4";
IOBUF PORT "src_data[24]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[25]" SITE "V6";
IOBUF PORT "src_data[25]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[26]" SITE "W5";
IOBUF PORT "src_data[26]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[27]" SITE "W6";
IOBUF PORT "src_data[27]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[28]" SITE "T3";
IOBUF PORT "src_data[28]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[29]" SITE "U3";
IOBUF PORT "src_data[29]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[30]" SITE "R3";
IOBUF PORT "src_data[30]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[31]" SITE "P3";
IOBUF PORT "src_data[31]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[32]" SITE "P2";
IOBUF PORT "src_data[32]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[33]" SITE "P1";
IOBUF PORT "src_data[33]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[34]" SITE "T2";
IOBUF PORT "src_data[34]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[35]" SITE "R1";
IOBUF PORT "src_data[35]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[36]" SITE "V1";
IOBUF PORT "src_data[36]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[37]" SITE "U2";
IOBUF PORT "src_data[37]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[38]" SITE "U1";
IOBUF PORT "src_data[38]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[39]" SITE "T1";
IOBUF PORT "src_data[39]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[40]" SITE "V3";
IOBUF PORT "src_data[40]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[41]" SITE "W1";
IOBUF PORT "src_data[41]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[42]" SITE "W2";
IOBUF PORT "src_data[42]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[43]" SITE "W3";
IOBUF PORT "src_data[43]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[44]" SITE "AA1";
IOBUF PORT "src_data[44]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[45]" SITE "AB1";
IOBUF PORT "src_data[45]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[46]" SITE "AC1";
IOBUF PORT "src_data[46]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "src_data[47]" SITE "AD1";
IOBUF PORT "src_data[47]" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# sdram clocks
LOCATE COMP "sdram_clk[0]" SITE "A12";
IOBUF PORT "sdram_clk[0]" IO_TYPE=LVCMOS33 DRIVE=12 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_clk[1]" SITE "H24";
IOBUF PORT "sdram_clk[1]" IO_TYPE=LVCMOS33 DRIVE=12 SLEWRATE=FAST PULLMODE=NONE;

# sdram address and command, top centre, right and bottom
LOCATE COMP "sdram_cke" SITE "AA25";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_cs_n" SITE "E13";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_ras_n" SITE "E14";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_cas_n" SITE "D13";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_we_n" SITE "D14";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_ba[0]" SITE "D11";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_ba[1]" SITE "A13";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[0]" SITE "D9";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[1]" SITE "C9";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[2]" SITE "E10";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[3]" SITE "D10";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[4]" SITE "C10";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[5]" SITE "B10";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[6]" SITE "A10";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[7]" SITE "A11";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[8]" SITE "C11";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[9]" SITE "B11";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[10]" SITE "E11";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[11]" SITE "J24";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[12]" SITE "H25";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;

# sdram byte 0, bank 0
LOCATE COMP "sdram_dq[0]" SITE "A2";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[1]" SITE "A3";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[2]" SITE "B4";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[3]" SITE "A4";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[4]" SITE "C5";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[5]" SITE "E6";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[6]" SITE "D6";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[7]" SITE "C6";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[0]" SITE "D5";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram byte 1, bank 0
LOCATE COMP "sdram_dq[8]" SITE "B6";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[9]" SITE "A5";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[10]" SITE "A6";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[11]" SITE "A8";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[12]" SITE "B8";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[13]" SITE "C8";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[14]" SITE "E8";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[15]" SITE "D8";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[1]" SITE "A9";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram byte 2, bank 1
LOCATE COMP "sdram_dq[16]" SITE "C13";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[17]" SITE "C14";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[18]" SITE "B13";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[19]" SITE "B14";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[20]" SITE "A15";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[21]" SITE "D16";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[22]" SITE "E16";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[23]" SITE "B16";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[2]" SITE "A14";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram byte 3, bank 1
LOCATE COMP "sdram_dq[24]" SITE "C16";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[25]" SITE "A16";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[26]" SITE "A17";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[27]" SITE "B17";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[28]" SITE "D17";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[29]" SITE "E17";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[30]" SITE "C18";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[31]" SITE "D18";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[3]" SITE "C17";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram byte 4, bank 1
LOCATE COMP "sdram_dq[32]" SITE "E19";
IOBUF PORT "sdram_dq[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[33]" SITE "D19";
IOBUF PORT "sdram_dq[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[34]" SITE "C19";
IOBUF PORT "sdram_dq[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[35]" SITE "B19";
IOBUF PORT "sdram_dq[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[36]" SITE "A19";
IOBUF PORT "sdram_dq[36]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[37]" SITE "A21";
IOBUF PORT "sdram_dq[37]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[38]" SITE "A22";
IOBUF PORT "sdram_dq[38]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[39]" SITE "B21";
IOBUF PORT "sdram_dq[39]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[4]" SITE "A18";
IOBUF PORT "sdram_dqm[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram byte 5, bank 1
LOCATE COMP "sdram_dq[40]" SITE "C21";
IOBUF PORT "sdram_dq[40]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[41]" SITE "D21";
IOBUF PORT "sdram_dq[41]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[42]" SITE "E21";
IOBUF PORT "sdram_dq[42]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[43]" SITE "C22";
IOBUF PORT "sdram_dq[43]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[44]" SITE "A23";
IOBUF PORT "sdram_dq[44]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[45]" SITE "B23";
IOBUF PORT "sdram_dq[45]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[46]" SITE "A24";
IOBUF PORT "sdram_dq[46]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[47]" SITE "A25";
IOBUF PORT "sdram_dq[47]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[5]" SITE "D22";
IOBUF PORT "sdram_dqm[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram byte 6, bank 3
LOCATE COMP "sdram_dq[48]" SITE "H26";
IOBUF PORT "sdram_dq[48]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[49]" SITE "K25";
IOBUF PORT "sdram_dq[49]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[50]" SITE "J26";
IOBUF PORT "sdram_dq[50]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[51]" SITE "K24";
IOBUF PORT "sdram_dq[51]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[52]" SITE "L25";
IOBUF PORT "sdram_dq[52]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[53]" SITE "M26";
IOBUF PORT "sdram_dq[53]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[54]" SITE "K26";
IOBUF PORT "sdram_dq[54]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[55]" SITE "L26";
IOBUF PORT "sdram_dq[55]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[6]" SITE "L24";
IOBUF PORT "sdram_dqm[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram byte 7, bank 3
LOCATE COMP "sdram_dq[56]" SITE "N26";
IOBUF PORT "sdram_dq[56]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[57]" SITE "N25";
IOBUF PORT "sdram_dq[57]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[58]" SITE "N24";
IOBUF PORT "sdram_dq[58]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[59]" SITE "M24";
IOBUF PORT "sdram_dq[59]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[60]" SITE "P22";
IOBUF PORT "sdram_dq[60]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[61]" SITE "P21";
IOBUF PORT "sdram_dq[61]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[62]" SITE "N23";
IOBUF PORT "sdram_dq[62]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[63]" SITE "R23";
IOBUF PORT "sdram_dq[63]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[7]" SITE "P23";
IOBUF PORT "sdram_dqm[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram byte 8, bank 3
LOCATE COMP "sdram_dq[64]" SITE "T22";
IOBUF PORT "sdram_dq[64]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[65]" SITE "R21";
IOBUF PORT "sdram_dq[65]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[66]" SITE "T23";
IOBUF PORT "sdram_dq[66]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[67]" SITE "V23";
IOBUF PORT "sdram_dq[67]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[68]" SITE "U21";
IOBUF PORT "sdram_dq[68]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[69]" SITE "U23";
IOBUF PORT "sdram_dq[69]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[70]" SITE "W23";
IOBUF PORT "sdram_dq[70]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[71]" SITE "V21";
IOBUF PORT "sdram_dq[71]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[8]" SITE "U22";
IOBUF PORT "sdram_dqm[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram byte 9, bank 3
LOCATE COMP "sdram_dq[72]" SITE "W22";
IOBUF PORT "sdram_dq[72]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[73]" SITE "W21";
IOBUF PORT "sdram_dq[73]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[74]" SITE "T24";
IOBUF PORT "sdram_dq[74]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[75]" SITE "U24";
IOBUF PORT "sdram_dq[75]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[76]" SITE "P24";
IOBUF PORT "sdram_dq[76]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[77]" SITE "P25";
IOBUF PORT "sdram_dq[77]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[78]" SITE "P26";
IOBUF PORT "sdram_dq[78]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[79]" SITE "T25";
IOBUF PORT "sdram_dq[79]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[9]" SITE "R24";
IOBUF PORT "sdram_dqm[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram byte 10, bank 3
LOCATE COMP "sdram_dq[80]" SITE "R26";
IOBUF PORT "sdram_dq[80]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[81]" SITE "V26";
IOBUF PORT "sdram_dq[81]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[82]" SITE "U25";
IOBUF PORT "sdram_dq[82]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[83]" SITE "U26";
IOBUF PORT "sdram_dq[83]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[84]" SITE "V24";
IOBUF PORT "sdram_dq[84]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[85]" SITE "W26";
IOBUF PORT "sdram_dq[85]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[86]" SITE "W25";
IOBUF PORT "sdram_dq[86]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[87]" SITE "W24";
IOBUF PORT "sdram_dq[87]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[10]" SITE "T26";
IOBUF PORT "sdram_dqm[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# sdram byte 11, bank 4
LOCATE COMP "sdram_dq[88]" SITE "AB26";
IOBUF PORT "sdram_dq[88]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[89]" SITE "AA26";
IOBUF PORT "sdram_dq[89]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[90]" SITE "AD26";
IOBUF PORT "sdram_dq[90]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[91]" SITE "AC26";
IOBUF PORT "sdram_dq[91]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[92]" SITE "AE26";
IOBUF PORT "sdram_dq[92]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[93]" SITE "AE25";
IOBUF PORT "sdram_dq[93]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[94]" SITE "AD25";
IOBUF PORT "sdram_dq[94]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[95]" SITE "AB25";
IOBUF PORT "sdram_dq[95]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[11]" SITE "AF25";
IOBUF PORT "sdram_dqm[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# panel links 0 and 1, bank 7 (2.5 V)
LOCATE COMP "lvds_data[0]" SITE "C2";
IOBUF PORT "lvds_data[0]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[1]" SITE "D4";
IOBUF PORT "lvds_data[1]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[2]" SITE "D2";
IOBUF PORT "lvds_data[2]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[3]" SITE "F2";
IOBUF PORT "lvds_data[3]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[4]" SITE "F5";
IOBUF PORT "lvds_data[4]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[5]" SITE "J6";
IOBUF PORT "lvds_data[5]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[6]" SITE "K5";
IOBUF PORT "lvds_data[6]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[7]" SITE "K4";
IOBUF PORT "lvds_data[7]" IO_TYPE=LVDS;
LOCATE COMP "lvds_clk[0]" SITE "B1";
IOBUF PORT "lvds_clk[0]" IO_TYPE=LVDS25E;
LOCATE COMP "lvds_clk[1]" SITE "H4";
IOBUF PORT "lvds_clk[1]" IO_TYPE=LVDS25E;

# panel links 2 and 3, bank 2 (2.5 V)
LOCATE COMP "lvds_data[8]" SITE "C25";
IOBUF PORT "lvds_data[8]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[9]" SITE "D23";
IOBUF PORT "lvds_data[9]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[10]" SITE "D25";
IOBUF PORT "lvds_data[10]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[11]" SITE "F25";
IOBUF PORT "lvds_data[11]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[12]" SITE "F22";
IOBUF PORT "lvds_data[12]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[13]" SITE "J21";
IOBUF PORT "lvds_data[13]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[14]" SITE "K22";
IOBUF PORT "lvds_data[14]" IO_TYPE=LVDS;
LOCATE COMP "lvds_data[15]" SITE "K23";
IOBUF PORT "lvds_data[15]" IO_TYPE=LVDS;
LOCATE COMP "lvds_clk[2]" SITE "B26";
IOBUF PORT "lvds_clk[2]" IO_TYPE=LVDS25E;
LOCATE COMP "lvds_clk[3]" SITE "H23";
IOBUF PORT "lvds_clk[3]" IO_TYPE=LVDS25E;

# panel power, bank 7 (2.5 V)
LOCATE COMP "panel_vdd_en" SITE "E4";
IOBUF PORT "panel_vdd_en" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=DOWN;
LOCATE COMP "panel_bl_en" SITE "F3";
IOBUF PORT "panel_bl_en" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=DOWN;

# host port and board reset, bank 8 (3.3 V)
LOCATE COMP "spi_sck" SITE "AE1";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "spi_mosi" SITE "AF2";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "spi_cs_n" SITE "AB2";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_miso" SITE "AC2";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "irq_n" SITE "AB3";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "reset_n" SITE "AD3";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
