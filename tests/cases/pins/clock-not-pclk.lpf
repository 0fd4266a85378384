# Bad plan: eth2_rxc swapped with eth2_rxd[0], so the clock lands on GR_PCLK1_0
# fault: clock-pin

# bank supplies
BANK 0 VCCIO 2.5 V;
BANK 1 VCCIO 2.5 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;
BANK 8 VCCIO 3.3 V;

# reference oscillator, URC PLL input
LOCATE COMP "clk_osc_25" SITE "A24";
IOBUF PORT "clk_osc_25" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "clk_osc_25" 25 MHZ;

# generated clocks
FREQUENCY NET "clk_lb_l" 250 MHZ;
FREQUENCY NET "clk_lb_r" 250 MHZ;
FREQUENCY NET "clk_lw_l" 125 MHZ;
FREQUENCY NET "clk_lw_r" 125 MHZ;
FREQUENCY NET "clk_eth" 125 MHZ;
FREQUENCY NET "clk_ctrl" 50 MHZ;
FREQUENCY NET "clk_core" 90 MHZ;

# receive clocks
FREQUENCY PORT "eth0_rxc" 125 MHZ;
FREQUENCY PORT "eth1_rxc" 125 MHZ;
FREQUENCY PORT "eth2_rxc" 125 MHZ;
FREQUENCY PORT "eth3_rxc" 125 MHZ;
FREQUENCY PORT "link0_rx_clk" 250 MHZ;
FREQUENCY PORT "link1_rx_clk" 250 MHZ;
FREQUENCY PORT "link2_rx_clk" 250 MHZ;
FREQUENCY PORT "link3_rx_clk" 250 MHZ;
FREQUENCY PORT "link4_rx_clk" 250 MHZ;
FREQUENCY PORT "link5_rx_clk" 250 MHZ;

# Ethernet PHY 0, bank 0
LOCATE COMP "eth0_rxc" SITE "E11";
LOCATE COMP "eth0_rx_ctl" SITE "D11";
LOCATE COMP "eth0_rxd[0]" SITE "E10";
LOCATE COMP "eth0_rxd[1]" SITE "D10";
LOCATE COMP "eth0_rxd[2]" SITE "C10";
LOCATE COMP "eth0_rxd[3]" SITE "B10";
LOCATE COMP "eth0_txc" SITE "B4";
LOCATE COMP "eth0_tx_ctl" SITE "A4";
LOCATE COMP "eth0_txd[0]" SITE "D5";
LOCATE COMP "eth0_txd[1]" SITE "C5";
LOCATE COMP "eth0_txd[2]" SITE "E6";
LOCATE COMP "eth0_txd[3]" SITE "D6";
LOCATE COMP "eth0_mdc" SITE "C6";
LOCATE COMP "eth0_mdio" SITE "B6";
LOCATE COMP "eth0_rst_n" SITE "A2";
LOCATE COMP "eth0_int_n" SITE "A3";
IOBUF PORT "eth0_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth0_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth0_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth0_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth0_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth0_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth0_txc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth0_tx_ctl" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth0_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth0_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth0_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth0_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth0_mdc" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "eth0_mdio" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "eth0_rst_n" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "eth0_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Ethernet PHY 1, bank 0
LOCATE COMP "eth1_rxc" SITE "A12";
LOCATE COMP "eth1_rx_ctl" SITE "A13";
LOCATE COMP "eth1_rxd[0]" SITE "A10";
LOCATE COMP "eth1_rxd[1]" SITE "A11";
LOCATE COMP "eth1_rxd[2]" SITE "C11";
LOCATE COMP "eth1_rxd[3]" SITE "B11";
LOCATE COMP "eth1_txc" SITE "A5";
LOCATE COMP "eth1_tx_ctl" SITE "A6";
LOCATE COMP "eth1_txd[0]" SITE "A8";
LOCATE COMP "eth1_txd[1]" SITE "A9";
LOCATE COMP "eth1_txd[2]" SITE "B8";
LOCATE COMP "eth1_txd[3]" SITE "C8";
LOCATE COMP "eth1_mdc" SITE "E8";
LOCATE COMP "eth1_mdio" SITE "D8";
LOCATE COMP "eth1_rst_n" SITE "D9";
LOCATE COMP "eth1_int_n" SITE "C9";
IOBUF PORT "eth1_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth1_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth1_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth1_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth1_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth1_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth1_txc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth1_tx_ctl" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth1_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth1_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth1_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth1_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth1_mdc" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "eth1_mdio" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "eth1_rst_n" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "eth1_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Ethernet PHY 2, bank 1
LOCATE COMP "eth2_rxc" SITE "C13";
LOCATE COMP "eth2_rx_ctl" SITE "E14";
LOCATE COMP "eth2_rxd[0]" SITE "E13";
LOCATE COMP "eth2_rxd[1]" SITE "C14";
LOCATE COMP "eth2_rxd[2]" SITE "B13";
LOCATE COMP "eth2_rxd[3]" SITE "B14";
LOCATE COMP "eth2_txc" SITE "B16";
LOCATE COMP "eth2_tx_ctl" SITE "C16";
LOCATE COMP "eth2_txd[0]" SITE "A16";
LOCATE COMP "eth2_txd[1]" SITE "A17";
LOCATE COMP "eth2_txd[2]" SITE "B17";
LOCATE COMP "eth2_txd[3]" SITE "C17";
LOCATE COMP "eth2_mdc" SITE "D17";
LOCATE COMP "eth2_mdio" SITE "E17";
LOCATE COMP "eth2_rst_n" SITE "C18";
LOCATE COMP "eth2_int_n" SITE "D18";
IOBUF PORT "eth2_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth2_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth2_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth2_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth2_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth2_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth2_txc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth2_tx_ctl" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth2_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth2_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth2_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth2_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth2_mdc" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "eth2_mdio" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "eth2_rst_n" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "eth2_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Ethernet PHY 3, bank 1
LOCATE COMP "eth3_rxc" SITE "D13";
LOCATE COMP "eth3_rx_ctl" SITE "D14";
LOCATE COMP "eth3_rxd[0]" SITE "A14";
LOCATE COMP "eth3_rxd[1]" SITE "A15";
LOCATE COMP "eth3_rxd[2]" SITE "D16";
LOCATE COMP "eth3_rxd[3]" SITE "E16";
LOCATE COMP "eth3_txc" SITE "E19";
LOCATE COMP "eth3_tx_ctl" SITE "D19";
LOCATE COMP "eth3_txd[0]" SITE "C19";
LOCATE COMP "eth3_txd[1]" SITE "B19";
LOCATE COMP "eth3_txd[2]" SITE "A18";
LOCATE COMP "eth3_txd[3]" SITE "A19";
LOCATE COMP "eth3_mdc" SITE "A21";
LOCATE COMP "eth3_mdio" SITE "A22";
LOCATE COMP "eth3_rst_n" SITE "B21";
LOCATE COMP "eth3_int_n" SITE "C21";
IOBUF PORT "eth3_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth3_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth3_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth3_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth3_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth3_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth3_txc" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth3_tx_ctl" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth3_txd[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth3_txd[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth3_txd[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth3_txd[3]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth3_mdc" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "eth3_mdio" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "eth3_rst_n" IO_TYPE=LVCMOS25 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "eth3_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Board links 0 to 2, left side
# Every transmit pair sits on a bank 6 A/B pair, so one edge clock serves the side.
LOCATE COMP "link0_rx_clk" SITE "K4";
LOCATE COMP "link0_rx_d0" SITE "K5";
LOCATE COMP "link0_rx_d1" SITE "J6";
LOCATE COMP "link0_tx_d0" SITE "H3";
LOCATE COMP "link0_tx_clk" SITE "K2";
LOCATE COMP "link0_tx_d1" SITE "L2";
LOCATE COMP "link1_rx_clk" SITE "N6";
LOCATE COMP "link1_rx_d0" SITE "M6";
LOCATE COMP "link1_rx_d1" SITE "H4";
LOCATE COMP "link1_tx_d0" SITE "P4";
LOCATE COMP "link1_tx_clk" SITE "R4";
LOCATE COMP "link1_tx_d1" SITE "V4";
LOCATE COMP "link2_rx_clk" SITE "H2";
LOCATE COMP "link2_rx_d0" SITE "K3";
LOCATE COMP "link2_rx_d1" SITE "K1";
LOCATE COMP "link2_tx_d0" SITE "W4";
LOCATE COMP "link2_tx_clk" SITE "T3";
LOCATE COMP "link2_tx_d1" SITE "P2";

# Board links 3 to 5, right side
LOCATE COMP "link3_rx_clk" SITE "K23";
LOCATE COMP "link3_rx_d0" SITE "K22";
LOCATE COMP "link3_rx_d1" SITE "J21";
LOCATE COMP "link3_tx_d0" SITE "H24";
LOCATE COMP "link3_tx_clk" SITE "K25";
LOCATE COMP "link3_tx_d1" SITE "L25";
LOCATE COMP "link4_rx_clk" SITE "N21";
LOCATE COMP "link4_rx_d0" SITE "M21";
LOCATE COMP "link4_rx_d1" SITE "H23";
LOCATE COMP "link4_tx_d0" SITE "P23";
LOCATE COMP "link4_tx_clk" SITE "R23";
LOCATE COMP "link4_tx_d1" SITE "V23";
LOCATE COMP "link5_rx_clk" SITE "H25";
LOCATE COMP "link5_rx_d0" SITE "K24";
LOCATE COMP "link5_rx_d1" SITE "K26";
LOCATE COMP "link5_tx_d0" SITE "W23";
LOCATE COMP "link5_tx_clk" SITE "T24";
LOCATE COMP "link5_tx_d1" SITE "P25";

# link receivers terminate on the die, the board has no termination resistors
IOBUF PORT "link0_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_rx_d0" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_rx_d1" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_rx_d0" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link1_rx_d1" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_rx_d0" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link2_rx_d1" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_rx_d0" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link3_rx_d1" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link4_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link4_rx_d0" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link4_rx_d1" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link5_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link5_rx_d0" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link5_rx_d1" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link0_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "link0_tx_d0" IO_TYPE=LVDS;
IOBUF PORT "link0_tx_d1" IO_TYPE=LVDS;
IOBUF PORT "link1_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "link1_tx_d0" IO_TYPE=LVDS;
IOBUF PORT "link1_tx_d1" IO_TYPE=LVDS;
IOBUF PORT "link2_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "link2_tx_d0" IO_TYPE=LVDS;
IOBUF PORT "link2_tx_d1" IO_TYPE=LVDS;
IOBUF PORT "link3_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "link3_tx_d0" IO_TYPE=LVDS;
IOBUF PORT "link3_tx_d1" IO_TYPE=LVDS;
IOBUF PORT "link4_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "link4_tx_d0" IO_TYPE=LVDS;
IOBUF PORT "link4_tx_d1" IO_TYPE=LVDS;
IOBUF PORT "link5_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "link5_tx_d0" IO_TYPE=LVDS;
IOBUF PORT "link5_tx_d1" IO_TYPE=LVDS;

# spacecraft computers, PPS and discretes, bank 4
LOCATE COMP "sc0_rxd" SITE "AA22";
LOCATE COMP "sc0_txd" SITE "AA23";
LOCATE COMP "sc1_rxd" SITE "AB24";
LOCATE COMP "sc1_txd" SITE "AA24";
LOCATE COMP "pps_in" SITE "AB25";
LOCATE COMP "disc_in[0]" SITE "AA25";
LOCATE COMP "disc_in[1]" SITE "AE25";
LOCATE COMP "disc_in[2]" SITE "AD25";
LOCATE COMP "disc_in[3]" SITE "AF25";
LOCATE COMP "disc_out[0]" SITE "AE26";
LOCATE COMP "disc_out[1]" SITE "AD26";
LOCATE COMP "disc_out[2]" SITE "AC26";
LOCATE COMP "disc_out[3]" SITE "AB26";
LOCATE COMP "disc_out[4]" SITE "AA26";
IOBUF PORT "sc0_rxd" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "sc0_txd" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "sc1_rxd" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "sc1_txd" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "pps_in" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "disc_in[0]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "disc_in[1]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "disc_in[2]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "disc_in[3]" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "disc_out[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "disc_out[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "disc_out[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "disc_out[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "disc_out[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# one discrete input on a bank 8 pin that master SPI configuration leaves unused (D7)
LOCATE COMP "disc_in[4]" SITE "AA1";
IOBUF PORT "disc_in[4]" IO_TYPE=LVCMOS33 PULLMODE=UP;
