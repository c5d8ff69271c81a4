# Coincidence processor pins and clocks
# Bad: one IOBUF for the whole lane bus, which nextpnr ignores without a warning.

# Reference clock, one copy on the dedicated PLL input of each side
LOCATE COMP "ref_clk_left" SITE "C2";
IOBUF PORT "ref_clk_left" IO_TYPE=LVCMOS25;
LOCATE COMP "ref_clk_right" SITE "C25";
IOBUF PORT "ref_clk_right" IO_TYPE=LVCMOS25;

# Only the clocks that nextpnr times carry a FREQUENCY line, each the row of constraints/clock_targets.tsv
# with the same net or port. The reference, edge and forwarded clocks clock no register that nextpnr
# times, and a line for them would set a target that nothing checks.

# Receive PLLs and word clocks
FREQUENCY NET "word_clk_left" 100 MHz;
FREQUENCY NET "word_clk_right" 100 MHz;
FREQUENCY NET "clocks.sequence_clk_left" 50 MHz;
FREQUENCY NET "clocks.sequence_clk_right" 50 MHz;

# Engine PLL
FREQUENCY NET "engine_clk" 90 MHz;

# System PLL
FREQUENCY NET "sys_clk" 125 MHz;
FREQUENCY NET "out_clk" 100 MHz;

# Detector lanes on word_clk_left, sectors 0-3 in bank 7 and 4-7 in bank 6
LOCATE COMP "lane[0]" SITE "D4";
LOCATE COMP "lane[1]" SITE "B1";
LOCATE COMP "lane[2]" SITE "D2";
LOCATE COMP "lane[3]" SITE "E3";
LOCATE COMP "lane[4]" SITE "F2";
LOCATE COMP "lane[5]" SITE "E4";
LOCATE COMP "lane[6]" SITE "J6";
LOCATE COMP "lane[7]" SITE "H4";
LOCATE COMP "lane[8]" SITE "P4";
LOCATE COMP "lane[9]" SITE "P6";
LOCATE COMP "lane[10]" SITE "R4";
LOCATE COMP "lane[11]" SITE "R6";
LOCATE COMP "lane[12]" SITE "V4";
LOCATE COMP "lane[13]" SITE "U6";
LOCATE COMP "lane[14]" SITE "W4";
LOCATE COMP "lane[15]" SITE "W5";

# Detector lanes on word_clk_right, sectors 8-11 in bank 2 and 12-15 in bank 3
LOCATE COMP "lane[16]" SITE "D23";
LOCATE COMP "lane[17]" SITE "B26";
LOCATE COMP "lane[18]" SITE "D25";
LOCATE COMP "lane[19]" SITE "E24";
LOCATE COMP "lane[20]" SITE "F25";
LOCATE COMP "lane[21]" SITE "E23";
LOCATE COMP "lane[22]" SITE "J21";
LOCATE COMP "lane[23]" SITE "H23";
LOCATE COMP "lane[24]" SITE "P23";
LOCATE COMP "lane[25]" SITE "P21";
LOCATE COMP "lane[26]" SITE "R23";
LOCATE COMP "lane[27]" SITE "R21";
LOCATE COMP "lane[28]" SITE "V23";
LOCATE COMP "lane[29]" SITE "U21";
LOCATE COMP "lane[30]" SITE "W23";
LOCATE COMP "lane[31]" SITE "W22";
IOBUF PORT "lane" IO_TYPE=LVDS DIFFRESISTOR=100;

# Front-end reference and commands on out_clk, bank 6
LOCATE COMP "ref_out" SITE "T3";
IOBUF PORT "ref_out" IO_TYPE=LVDS;
LOCATE COMP "cmd_out" SITE "P2";
IOBUF PORT "cmd_out" IO_TYPE=LVDS;

# RGMII receive on rgmii_rxc, bank 1
FREQUENCY PORT "rgmii_rxc" 125 MHz;
LOCATE COMP "rgmii_rxc" SITE "D13";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rx_ctl" SITE "E13";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[0]" SITE "E14";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[1]" SITE "D14";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[2]" SITE "C13";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[3]" SITE "C14";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33;

# RGMII transmit on sys_clk and tx_clk_shifted, bank 1
LOCATE COMP "rgmii_txc" SITE "B13";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "B14";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "A14";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "A15";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "D16";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "E16";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# PHY management, bank 1
LOCATE COMP "mdc" SITE "B16";
IOBUF PORT "mdc" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "mdio" SITE "C16";
IOBUF PORT "mdio" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;

# SDRAM clock and commands on sdram_clk_shifted and sys_clk, bank 1
LOCATE COMP "sdram_clk" SITE "A16";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "A17";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "B17";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "C17";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "D17";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "E17";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "C18";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "D18";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "E19";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "D19";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "C19";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "B19";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[0]" SITE "A18";
IOBUF PORT "sdram_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[1]" SITE "A19";
IOBUF PORT "sdram_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[2]" SITE "A21";
IOBUF PORT "sdram_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[3]" SITE "A22";
IOBUF PORT "sdram_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[4]" SITE "B21";
IOBUF PORT "sdram_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[5]" SITE "C21";
IOBUF PORT "sdram_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[6]" SITE "D21";
IOBUF PORT "sdram_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[7]" SITE "E21";
IOBUF PORT "sdram_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[8]" SITE "C22";
IOBUF PORT "sdram_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[9]" SITE "D22";
IOBUF PORT "sdram_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[10]" SITE "A23";
IOBUF PORT "sdram_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[11]" SITE "B23";
IOBUF PORT "sdram_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_addr[12]" SITE "A24";
IOBUF PORT "sdram_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM data on sys_clk, bank 0
LOCATE COMP "sdram_dq[0]" SITE "A2";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[1]" SITE "A3";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[2]" SITE "B4";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[3]" SITE "A4";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[4]" SITE "D5";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[5]" SITE "C5";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[6]" SITE "E6";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[7]" SITE "D6";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[8]" SITE "C6";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[9]" SITE "B6";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[10]" SITE "A5";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[11]" SITE "A6";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[12]" SITE "A8";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[13]" SITE "A9";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[14]" SITE "B8";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[15]" SITE "C8";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[16]" SITE "E8";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[17]" SITE "D8";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[18]" SITE "D9";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[19]" SITE "C9";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[20]" SITE "E10";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[21]" SITE "D10";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[22]" SITE "C10";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[23]" SITE "B10";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[24]" SITE "A10";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[25]" SITE "A11";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[26]" SITE "C11";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[27]" SITE "B11";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[28]" SITE "E11";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[29]" SITE "D11";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[30]" SITE "A12";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[31]" SITE "A13";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# Board reset, PHY reset and LEDs, bank 4
LOCATE COMP "rst_n" SITE "AA22";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "AA23";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "led[0]" SITE "AB24";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[1]" SITE "AA24";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[2]" SITE "AB25";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "led[3]" SITE "AA25";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
