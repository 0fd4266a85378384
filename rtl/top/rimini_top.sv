// Router top level. The clock generator and reset controller feed every
// domain, the pad wrappers turn the DDR pins into words on the port clocks,
// and the thirteen ports meet the switching core on clk_core. Ports are
// numbered as on the crossbar: Ethernet 0 to 3, board links 4 to 9, the
// spacecraft computers 10 and 11, and the control port 12.
module rimini_top
  import rtr_pkg::*;
  import core_pkg::*;
(
  input  logic       clk_osc_25,

  input  logic       eth0_rxc,
  input  logic       eth0_rx_ctl,
  input  logic [3:0] eth0_rxd,
  output logic       eth0_txc,
  output logic       eth0_tx_ctl,
  output logic [3:0] eth0_txd,
  output logic       eth0_mdc,
  inout  wire        eth0_mdio,
  output logic       eth0_rst_n,
  input  logic       eth0_int_n,

  input  logic       eth1_rxc,
  input  logic       eth1_rx_ctl,
  input  logic [3:0] eth1_rxd,
  output logic       eth1_txc,
  output logic       eth1_tx_ctl,
  output logic [3:0] eth1_txd,
  output logic       eth1_mdc,
  inout  wire        eth1_mdio,
  output logic       eth1_rst_n,
  input  logic       eth1_int_n,

  input  logic       eth2_rxc,
  input  logic       eth2_rx_ctl,
  input  logic [3:0] eth2_rxd,
  output logic       eth2_txc,
  output logic       eth2_tx_ctl,
  output logic [3:0] eth2_txd,
  output logic       eth2_mdc,
  inout  wire        eth2_mdio,
  output logic       eth2_rst_n,
  input  logic       eth2_int_n,

  input  logic       eth3_rxc,
  input  logic       eth3_rx_ctl,
  input  logic [3:0] eth3_rxd,
  output logic       eth3_txc,
  output logic       eth3_tx_ctl,
  output logic [3:0] eth3_txd,
  output logic       eth3_mdc,
  inout  wire        eth3_mdio,
  output logic       eth3_rst_n,
  input  logic       eth3_int_n,

  input  logic       link0_rx_clk,
  input  logic       link0_rx_d0,
  input  logic       link0_rx_d1,
  output logic       link0_tx_clk,
  output logic       link0_tx_d0,
  output logic       link0_tx_d1,

  input  logic       link1_rx_clk,
  input  logic       link1_rx_d0,
  input  logic       link1_rx_d1,
  output logic       link1_tx_clk,
  output logic       link1_tx_d0,
  output logic       link1_tx_d1,

  input  logic       link2_rx_clk,
  input  logic       link2_rx_d0,
  input  logic       link2_rx_d1,
  output logic       link2_tx_clk,
  output logic       link2_tx_d0,
  output logic       link2_tx_d1,

  input  logic       link3_rx_clk,
  input  logic       link3_rx_d0,
  input  logic       link3_rx_d1,
  output logic       link3_tx_clk,
  output logic       link3_tx_d0,
  output logic       link3_tx_d1,

  input  logic       link4_rx_clk,
  input  logic       link4_rx_d0,
  input  logic       link4_rx_d1,
  output logic       link4_tx_clk,
  output logic       link4_tx_d0,
  output logic       link4_tx_d1,

  input  logic       link5_rx_clk,
  input  logic       link5_rx_d0,
  input  logic       link5_rx_d1,
  output logic       link5_tx_clk,
  output logic       link5_tx_d0,
  output logic       link5_tx_d1,

  input  logic       sc0_rxd,
  output logic       sc0_txd,
  input  logic       sc1_rxd,
  output logic       sc1_txd,
  input  logic       pps_in,
  input  logic [4:0] disc_in,
  output logic [4:0] disc_out
);

  // clocks and resets
  logic clk_lb_l;
  logic clk_lb_r;
  logic clk_lw_l;
  logic clk_lw_r;
  logic clk_eth;
  logic clk_ctrl;
  logic clk_core;
  logic pll_a_lock;
  logic pll_b_lock;
  logic eclk_stop;
  logic eclk_div_rst;
  logic rst_ctrl;
  logic rst_core;
  logic rst_eth;
  logic rst_lw_l;
  logic rst_lw_r;
  logic [3:0] soft_reset_req;

  clock_gen clocks (
    .clk_osc_25   (clk_osc_25),
    .eclk_stop    (eclk_stop),
    .eclk_div_rst (eclk_div_rst),
    .clk_lb_l     (clk_lb_l),
    .clk_lb_r     (clk_lb_r),
    .clk_lw_l     (clk_lw_l),
    .clk_lw_r     (clk_lw_r),
    .clk_eth      (clk_eth),
    .clk_ctrl     (clk_ctrl),
    .clk_core     (clk_core),
    .pll_a_lock   (pll_a_lock),
    .pll_b_lock   (pll_b_lock)
  );

  reset_ctrl resets (
    .clk_ctrl       (clk_ctrl),
    .clk_core       (clk_core),
    .clk_eth        (clk_eth),
    .clk_lw_l       (clk_lw_l),
    .clk_lw_r       (clk_lw_r),
    .pll_a_lock     (pll_a_lock),
    .pll_b_lock     (pll_b_lock),
    .soft_reset_req (soft_reset_req),
    .eclk_stop      (eclk_stop),
    .eclk_div_rst   (eclk_div_rst),
    .rst_ctrl       (rst_ctrl),
    .rst_core       (rst_core),
    .rst_eth        (rst_eth),
    .rst_lw_l       (rst_lw_l),
    .rst_lw_r       (rst_lw_r)
  );

  // board link pads, links 0 to 2 on the left and 3 to 5 on the right
  logic [NUM_LINKS-1:0] pad_link_rx_clk;
  logic [NUM_LINKS-1:0] pad_link_rx_d0;
  logic [NUM_LINKS-1:0] pad_link_rx_d1;
  logic [NUM_LINKS-1:0] pad_link_tx_clk;
  logic [NUM_LINKS-1:0] pad_link_tx_d0;
  logic [NUM_LINKS-1:0] pad_link_tx_d1;

  assign pad_link_rx_clk = {link5_rx_clk, link4_rx_clk, link3_rx_clk, link2_rx_clk, link1_rx_clk, link0_rx_clk};
  assign pad_link_rx_d0  = {link5_rx_d0,  link4_rx_d0,  link3_rx_d0,  link2_rx_d0,  link1_rx_d0,  link0_rx_d0};
  assign pad_link_rx_d1  = {link5_rx_d1,  link4_rx_d1,  link3_rx_d1,  link2_rx_d1,  link1_rx_d1,  link0_rx_d1};
  assign {link5_tx_clk, link4_tx_clk, link3_tx_clk, link2_tx_clk, link1_tx_clk, link0_tx_clk} = pad_link_tx_clk;
  assign {link5_tx_d0,  link4_tx_d0,  link3_tx_d0,  link2_tx_d0,  link1_tx_d0,  link0_tx_d0}  = pad_link_tx_d0;
  assign {link5_tx_d1,  link4_tx_d1,  link3_tx_d1,  link2_tx_d1,  link1_tx_d1,  link0_tx_d1}  = pad_link_tx_d1;

  logic [NUM_LINKS-1:0]      clk_lw;
  logic [NUM_LINKS-1:0]      rst_lw;
  logic [NUM_LINKS-1:0]      link_rx_clk;
  logic [NUM_LINKS-1:0]      link_tx_clock_on;
  logic [NUM_LINKS-1:0][3:0] link_tx_bits0;
  logic [NUM_LINKS-1:0][3:0] link_tx_bits1;
  logic [NUM_LINKS-1:0][1:0] link_rx_bits0;
  logic [NUM_LINKS-1:0][1:0] link_rx_bits1;

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link_io
    localparam bit LEFT = l < NUM_LINKS / 2;

    assign clk_lw[l] = LEFT ? clk_lw_l : clk_lw_r;
    assign rst_lw[l] = LEFT ? rst_lw_l : rst_lw_r;

    link_io pads (
      .clk_lb     (LEFT ? clk_lb_l : clk_lb_r),
      .clk_lw     (clk_lw[l]),
      .gear_rst   (eclk_div_rst),
      .tx_clock_on(link_tx_clock_on[l]),
      .tx_bits0   (link_tx_bits0[l]),
      .tx_bits1   (link_tx_bits1[l]),
      .rx_clk     (link_rx_clk[l]),
      .rx_bits0   (link_rx_bits0[l]),
      .rx_bits1   (link_rx_bits1[l]),
      .pad_tx_clk (pad_link_tx_clk[l]),
      .pad_tx_d0  (pad_link_tx_d0[l]),
      .pad_tx_d1  (pad_link_tx_d1[l]),
      .pad_rx_clk (pad_link_rx_clk[l]),
      .pad_rx_d0  (pad_link_rx_d0[l]),
      .pad_rx_d1  (pad_link_rx_d1[l])
    );
  end

  // Ethernet PHY pads
  logic [NUM_ETH-1:0]      pad_eth_rxc;
  logic [NUM_ETH-1:0]      pad_eth_rx_ctl;
  logic [NUM_ETH-1:0][3:0] pad_eth_rxd;
  logic [NUM_ETH-1:0]      pad_eth_txc;
  logic [NUM_ETH-1:0]      pad_eth_tx_ctl;
  logic [NUM_ETH-1:0][3:0] pad_eth_txd;

  assign pad_eth_rxc    = {eth3_rxc, eth2_rxc, eth1_rxc, eth0_rxc};
  assign pad_eth_rx_ctl = {eth3_rx_ctl, eth2_rx_ctl, eth1_rx_ctl, eth0_rx_ctl};
  assign pad_eth_rxd    = {eth3_rxd, eth2_rxd, eth1_rxd, eth0_rxd};
  assign {eth3_txc, eth2_txc, eth1_txc, eth0_txc}             = pad_eth_txc;
  assign {eth3_tx_ctl, eth2_tx_ctl, eth1_tx_ctl, eth0_tx_ctl} = pad_eth_tx_ctl;
  assign {eth3_txd, eth2_txd, eth1_txd, eth0_txd}             = pad_eth_txd;

  logic [NUM_ETH-1:0]      eth_rx_clk;
  logic [NUM_ETH-1:0][3:0] eth_rxd_rise;
  logic [NUM_ETH-1:0][3:0] eth_rxd_fall;
  logic [NUM_ETH-1:0]      eth_rxctl_rise;
  logic [NUM_ETH-1:0]      eth_rxctl_fall;
  logic [NUM_ETH-1:0][3:0] eth_txd_rise;
  logic [NUM_ETH-1:0][3:0] eth_txd_fall;
  logic [NUM_ETH-1:0]      eth_txctl_rise;
  logic [NUM_ETH-1:0]      eth_txctl_fall;

  for (genvar e = 0; e < NUM_ETH; e++) begin : g_rgmii_io
    rgmii_io pads (
      .clk_eth    (clk_eth),
      .rx_clk     (eth_rx_clk[e]),
      .rxd_rise   (eth_rxd_rise[e]),
      .rxd_fall   (eth_rxd_fall[e]),
      .rxctl_rise (eth_rxctl_rise[e]),
      .rxctl_fall (eth_rxctl_fall[e]),
      .txd_rise   (eth_txd_rise[e]),
      .txd_fall   (eth_txd_fall[e]),
      .txctl_rise (eth_txctl_rise[e]),
      .txctl_fall (eth_txctl_fall[e]),
      .pad_rxc    (pad_eth_rxc[e]),
      .pad_rx_ctl (pad_eth_rx_ctl[e]),
      .pad_rxd    (pad_eth_rxd[e]),
      .pad_txc    (pad_eth_txc[e]),
      .pad_tx_ctl (pad_eth_tx_ctl[e]),
      .pad_txd    (pad_eth_txd[e])
    );
  end

  // PHY management
  logic [NUM_ETH-1:0] eth_mdio_out;
  logic [NUM_ETH-1:0] eth_mdio_oe;
  logic [NUM_ETH-1:0] eth_mdio_in;

  assign eth0_mdio   = eth_mdio_oe[0] ? eth_mdio_out[0] : 1'bz;
  assign eth1_mdio   = eth_mdio_oe[1] ? eth_mdio_out[1] : 1'bz;
  assign eth2_mdio   = eth_mdio_oe[2] ? eth_mdio_out[2] : 1'bz;
  assign eth3_mdio   = eth_mdio_oe[3] ? eth_mdio_out[3] : 1'bz;
  assign eth_mdio_in = {eth3_mdio, eth2_mdio, eth1_mdio, eth0_mdio};

  // core-side buses of all thirteen ports, zero-extended to the widest buffer
  logic [NUM_PORTS-1:0]                   ib_rd_en;
  logic [NUM_PORTS-1:0][IB_ADDR_BITS-1:0] ib_rd_addr;
  logic [NUM_PORTS-1:0][WORD_BITS-1:0]    ib_rd_word;
  logic [NUM_PORTS-1:0][IB_PTR_BITS-1:0]  ib_commit_ptr;
  logic [NUM_PORTS-1:0][IB_PTR_BITS-1:0]  ib_release_ptr;
  logic [NUM_PORTS-1:0]                   ib_core_ready;
  logic [NUM_PORTS-1:0]                   eb_xb_valid;
  logic [NUM_PORTS-1:0][WORD_BITS-1:0]    eb_xb_word;
  logic [NUM_PORTS-1:0]                   eb_room;
  logic [NUM_PORTS-1:0][EB_FREE_BITS-1:0] eb_free_words;
  logic [NUM_PORTS-1:0]                   eb_ready;
  logic [NUM_PORTS-1:0]                   port_up;
  logic [NUM_PORTS-1:0][7:0]              cnt_event_core;
  logic [PORT_SC0-1:0][7:0]               cnt_event_port;
  logic [NUM_ETH-1:0][3:0]                cnt_event_eth;

  logic                  lk_req;
  logic [RID_BITS-1:0]   lk_rid;
  logic                  lk_ack;
  logic [ROUTE_BITS-1:0] lk_entry;
  logic [63:0]           mission_time_core;
  logic [NUM_ETH-1:0]       mac_req;
  logic [NUM_ETH-1:0][10:0] mac_rid;
  logic [NUM_ETH-1:0]       mac_ack;
  logic [NUM_ETH-1:0][47:0] mac_addr;

  // register buses from the control unit
  logic [15:0] eth_reg_addr, lwl_reg_addr, lwr_reg_addr;
  logic [31:0] eth_reg_wdata, lwl_reg_wdata, lwr_reg_wdata;
  logic        eth_reg_write, lwl_reg_write, lwr_reg_write;
  logic        eth_reg_read, lwl_reg_read, lwr_reg_read;
  logic [31:0] eth_reg_rdata, lwl_reg_rdata, lwr_reg_rdata;
  logic        eth_reg_done, lwl_reg_done, lwr_reg_done;

  // switching core
  core switching (
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .ib_rd_en          (ib_rd_en),
    .ib_rd_addr        (ib_rd_addr),
    .ib_rd_word        (ib_rd_word),
    .ib_commit_ptr     (ib_commit_ptr),
    .ib_release_ptr    (ib_release_ptr),
    .ib_core_ready     (ib_core_ready),
    .eb_xb_valid       (eb_xb_valid),
    .eb_xb_word        (eb_xb_word),
    .eb_room           (eb_room),
    .eb_free_words     (eb_free_words),
    .eb_ready          (eb_ready),
    .port_up           (port_up),
    .cnt_event_core    (cnt_event_core),
    .lk_req            (lk_req),
    .lk_rid            (lk_rid),
    .lk_ack            (lk_ack),
    .lk_entry          (lk_entry),
    .mission_time_core (mission_time_core)
  );

  // control unit, ports 10 to 12
  localparam int SC_IB_AW = $clog2(IB_BLOCKS_SC * BLOCK_WORDS);

  logic [2:0]               ctrl_ib_rd_en;
  logic [2:0][SC_IB_AW-1:0] ctrl_ib_rd_addr;
  logic [2:0][35:0]         ctrl_ib_rd_word;
  logic [2:0][SC_IB_AW:0]   ctrl_ib_commit_ptr;
  logic [2:0][SC_IB_AW:0]   ctrl_ib_release_ptr;
  logic [2:0]               ctrl_ib_core_ready;
  logic [2:0]               ctrl_eb_room;
  logic [2:0][9:0]          ctrl_eb_free_words;
  logic [2:0]               ctrl_eb_ready;
  logic [2:0]               ctrl_port_up;

  // The control unit takes one copy of each link word reset and of the
  // Ethernet reset inside, so its bridges get a copy here first and pass the
  // same two stages as the links and the Ethernet ports.
  logic lwl_bridge_rst, lwr_bridge_rst, eth_bridge_rst;

  reset_copy left_bridge_reset  (.clk(clk_lw_l), .rst_in(rst_lw_l), .rst(lwl_bridge_rst));
  reset_copy right_bridge_reset (.clk(clk_lw_r), .rst_in(rst_lw_r), .rst(lwr_bridge_rst));
  reset_copy eth_bridge_reset   (.clk(clk_eth),  .rst_in(rst_eth),  .rst(eth_bridge_rst));

  ctrl_unit control (
    .clk_ctrl          (clk_ctrl),
    .rst_ctrl          (rst_ctrl),
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .clk_eth           (clk_eth),
    .rst_eth           (eth_bridge_rst),
    .clk_lw_l          (clk_lw_l),
    .rst_lw_l          (lwl_bridge_rst),
    .clk_lw_r          (clk_lw_r),
    .rst_lw_r          (lwr_bridge_rst),
    .sc0_rxd           (sc0_rxd),
    .sc0_txd           (sc0_txd),
    .sc1_rxd           (sc1_rxd),
    .sc1_txd           (sc1_txd),
    .pps_in            (pps_in),
    .disc_in           (disc_in),
    .disc_out          (disc_out),
    .soft_reset_req    (soft_reset_req),
    .lk_req            (lk_req),
    .lk_rid            (lk_rid),
    .lk_ack            (lk_ack),
    .lk_entry          (lk_entry),
    .mac_req           (mac_req),
    .mac_rid           (mac_rid),
    .mac_ack           (mac_ack),
    .mac_addr          (mac_addr),
    .mission_time_core (mission_time_core),
    .port_up_all       (port_up),
    .cnt_event_port    (cnt_event_port),
    .cnt_event_eth     (cnt_event_eth),
    .cnt_event_core    (cnt_event_core),
    .ib_rd_en          (ctrl_ib_rd_en),
    .ib_rd_addr        (ctrl_ib_rd_addr),
    .ib_rd_word        (ctrl_ib_rd_word),
    .ib_commit_ptr     (ctrl_ib_commit_ptr),
    .ib_release_ptr    (ctrl_ib_release_ptr),
    .ib_core_ready     (ctrl_ib_core_ready),
    .eb_xb_valid       (eb_xb_valid[PORT_CTRL:PORT_SC0]),
    .eb_xb_word        (eb_xb_word[PORT_CTRL:PORT_SC0]),
    .eb_room           (ctrl_eb_room),
    .eb_free_words     (ctrl_eb_free_words),
    .eb_ready          (ctrl_eb_ready),
    .port_up           (ctrl_port_up),
    .eth_reg_addr      (eth_reg_addr),
    .eth_reg_wdata     (eth_reg_wdata),
    .eth_reg_write     (eth_reg_write),
    .eth_reg_read      (eth_reg_read),
    .eth_reg_rdata     (eth_reg_rdata),
    .eth_reg_done      (eth_reg_done),
    .lwl_reg_addr      (lwl_reg_addr),
    .lwl_reg_wdata     (lwl_reg_wdata),
    .lwl_reg_write     (lwl_reg_write),
    .lwl_reg_read      (lwl_reg_read),
    .lwl_reg_rdata     (lwl_reg_rdata),
    .lwl_reg_done      (lwl_reg_done),
    .lwr_reg_addr      (lwr_reg_addr),
    .lwr_reg_wdata     (lwr_reg_wdata),
    .lwr_reg_write     (lwr_reg_write),
    .lwr_reg_read      (lwr_reg_read),
    .lwr_reg_rdata     (lwr_reg_rdata),
    .lwr_reg_done      (lwr_reg_done)
  );

  for (genvar s = 0; s < 3; s++) begin : g_ctrl_ports
    localparam int P = PORT_SC0 + s;

    assign ctrl_ib_rd_en[s]       = ib_rd_en[P];
    assign ctrl_ib_rd_addr[s]     = ib_rd_addr[P][SC_IB_AW-1:0];
    assign ctrl_ib_release_ptr[s] = ib_release_ptr[P][SC_IB_AW:0];
    assign ib_rd_word[P]          = ctrl_ib_rd_word[s];
    assign ib_commit_ptr[P]       = IB_PTR_BITS'(ctrl_ib_commit_ptr[s]);
    assign ib_core_ready[P]       = ctrl_ib_core_ready[s];
    assign eb_room[P]             = ctrl_eb_room[s];
    assign eb_free_words[P]       = EB_FREE_BITS'(ctrl_eb_free_words[s]);
    assign eb_ready[P]            = ctrl_eb_ready[s];
    assign port_up[P]             = ctrl_port_up[s];
  end

  // board links, ports 4 to 9
  localparam int LINK_IB_AW = $clog2(IB_BLOCKS_LINK * BLOCK_WORDS);
  localparam int LINK_EB_AW = $clog2(EB_BLOCKS_LINK * BLOCK_WORDS);

  logic [NUM_LINKS-1:0][5:0]  link_rb_addr;
  logic [NUM_LINKS-1:0][31:0] link_rb_wdata;
  logic [NUM_LINKS-1:0]       link_rb_write;
  logic [NUM_LINKS-1:0]       link_rb_read;
  logic [NUM_LINKS-1:0][31:0] link_rb_rdata;
  logic [NUM_LINKS-1:0]       link_rb_done;

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
    localparam int P = PORT_LINK0 + l;

    logic [LINK_IB_AW:0] commit_ptr;
    logic [LINK_EB_AW:0] free_words;
    logic                port_rst_lw, port_rst_core, port_rst_ctrl;

    // the port copies its link word reset once more for each of its blocks
    reset_copy lw_reset   (.clk(clk_lw[l]), .rst_in(rst_lw[l]), .rst(port_rst_lw));
    reset_copy core_reset (.clk(clk_core),  .rst_in(rst_core),  .rst(port_rst_core));
    reset_copy ctrl_reset (.clk(clk_ctrl),  .rst_in(rst_ctrl),  .rst(port_rst_ctrl));

    // The port counts its own egress drops, and the strobes are for its bench.
    /* verilator lint_off PINCONNECTEMPTY */
    link_port #(.PORT(P)) port (
      .clk_lw         (clk_lw[l]),
      .rst_lw         (port_rst_lw),
      .rst_ctrl       (port_rst_ctrl),
      .tx_bits0       (link_tx_bits0[l]),
      .tx_bits1       (link_tx_bits1[l]),
      .tx_clock_on    (link_tx_clock_on[l]),
      .rx_clk         (link_rx_clk[l]),
      .rx_bits0       (link_rx_bits0[l]),
      .rx_bits1       (link_rx_bits1[l]),
      .clk_core       (clk_core),
      .rst_core       (port_rst_core),
      .ib_rd_en       (ib_rd_en[P]),
      .ib_rd_addr     (ib_rd_addr[P][LINK_IB_AW-1:0]),
      .ib_rd_word     (ib_rd_word[P]),
      .ib_commit_ptr  (commit_ptr),
      .ib_release_ptr (ib_release_ptr[P][LINK_IB_AW:0]),
      .ib_core_ready  (ib_core_ready[P]),
      .eb_xb_valid    (eb_xb_valid[P]),
      .eb_xb_word     (eb_xb_word[P]),
      .eb_room        (eb_room[P]),
      .eb_free_words  (free_words),
      .eb_ready       (eb_ready[P]),
      .eb_drop_abort  (),
      .eb_drop_full   (),
      .port_up        (port_up[P]),
      .cnt_event      (cnt_event_port[P]),
      .rb_addr        (link_rb_addr[l]),
      .rb_wdata       (link_rb_wdata[l]),
      .rb_write       (link_rb_write[l]),
      .rb_read        (link_rb_read[l]),
      .rb_rdata       (link_rb_rdata[l]),
      .rb_done        (link_rb_done[l])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign ib_commit_ptr[P] = IB_PTR_BITS'(commit_ptr);
    assign eb_free_words[P] = EB_FREE_BITS'(free_words);
  end

  // Link register blocks, three per side at 0x40 words each (left from 0x0500,
  // right from 0x05C0). Each split copies its reset once more inside.
  logic left_registers_rst, right_registers_rst;

  reset_copy left_registers_reset  (.clk(clk_lw_l), .rst_in(rst_lw_l), .rst(left_registers_rst));
  reset_copy right_registers_reset (.clk(clk_lw_r), .rst_in(rst_lw_r), .rst(right_registers_rst));

  link_reg_split #(.BASE(16'h0500)) left_registers (
    .clk(clk_lw_l), .rst(left_registers_rst),
    .reg_addr(lwl_reg_addr), .reg_wdata(lwl_reg_wdata), .reg_write(lwl_reg_write), .reg_read(lwl_reg_read),
    .reg_rdata(lwl_reg_rdata), .reg_done(lwl_reg_done),
    .rb_addr(link_rb_addr[2:0]), .rb_wdata(link_rb_wdata[2:0]), .rb_write(link_rb_write[2:0]),
    .rb_read(link_rb_read[2:0]), .rb_rdata(link_rb_rdata[2:0]), .rb_done(link_rb_done[2:0])
  );

  link_reg_split #(.BASE(16'h05C0)) right_registers (
    .clk(clk_lw_r), .rst(right_registers_rst),
    .reg_addr(lwr_reg_addr), .reg_wdata(lwr_reg_wdata), .reg_write(lwr_reg_write), .reg_read(lwr_reg_read),
    .reg_rdata(lwr_reg_rdata), .reg_done(lwr_reg_done),
    .rb_addr(link_rb_addr[5:3]), .rb_wdata(link_rb_wdata[5:3]), .rb_write(link_rb_write[5:3]),
    .rb_read(link_rb_read[5:3]), .rb_rdata(link_rb_rdata[5:3]), .rb_done(link_rb_done[5:3])
  );

  // Ethernet ports 0 to 3. Every port decodes its own register blocks, and
  // together they cover the whole Ethernet target range of the bridge.
  localparam int ETH_IB_AW = $clog2(IB_BLOCKS_ETH * BLOCK_WORDS);
  localparam int ETH_EB_AW = $clog2(EB_BLOCKS_ETH * BLOCK_WORDS);

  logic [NUM_ETH-1:0]       eth_mdc;
  logic [NUM_ETH-1:0]       eth_phy_rst_n;
  logic [NUM_ETH-1:0]       eth_phy_int_n;
  logic [NUM_ETH-1:0][31:0] eth_port_rdata;
  logic [NUM_ETH-1:0]       eth_port_done;

  assign {eth3_mdc, eth2_mdc, eth1_mdc, eth0_mdc}         = eth_mdc;
  assign {eth3_rst_n, eth2_rst_n, eth1_rst_n, eth0_rst_n} = eth_phy_rst_n;
  assign eth_phy_int_n = {eth3_int_n, eth2_int_n, eth1_int_n, eth0_int_n};

  for (genvar e = 0; e < NUM_ETH; e++) begin : g_eth
    localparam int P = PORT_ETH0 + e;

    logic [ETH_IB_AW:0] commit_ptr;
    logic [ETH_EB_AW:0] free_words;
    logic               port_rst_core, port_rst_eth, port_rst_ctrl;

    reset_copy core_reset (.clk(clk_core), .rst_in(rst_core), .rst(port_rst_core));
    reset_copy eth_reset  (.clk(clk_eth),  .rst_in(rst_eth),  .rst(port_rst_eth));
    reset_copy ctrl_reset (.clk(clk_ctrl), .rst_in(rst_ctrl), .rst(port_rst_ctrl));

    eth_port #(.PORT(P)) port (
      .clk_core       (clk_core),
      .rst_core       (port_rst_core),
      .clk_eth        (clk_eth),
      .rst_eth        (port_rst_eth),
      .rst_ctrl       (port_rst_ctrl),
      .rx_clk         (eth_rx_clk[e]),
      .rxd_rise       (eth_rxd_rise[e]),
      .rxd_fall       (eth_rxd_fall[e]),
      .rxctl_rise     (eth_rxctl_rise[e]),
      .rxctl_fall     (eth_rxctl_fall[e]),
      .txd_rise       (eth_txd_rise[e]),
      .txd_fall       (eth_txd_fall[e]),
      .txctl_rise     (eth_txctl_rise[e]),
      .txctl_fall     (eth_txctl_fall[e]),
      .mdc            (eth_mdc[e]),
      .mdio_out       (eth_mdio_out[e]),
      .mdio_oe        (eth_mdio_oe[e]),
      .mdio_in        (eth_mdio_in[e]),
      .phy_rst_n      (eth_phy_rst_n[e]),
      .phy_int_n      (eth_phy_int_n[e]),
      .reg_addr       (eth_reg_addr),
      .reg_wdata      (eth_reg_wdata),
      .reg_write      (eth_reg_write),
      .reg_read       (eth_reg_read),
      .reg_rdata      (eth_port_rdata[e]),
      .reg_done       (eth_port_done[e]),
      .ib_rd_en       (ib_rd_en[P]),
      .ib_rd_addr     (ib_rd_addr[P][ETH_IB_AW-1:0]),
      .ib_rd_word     (ib_rd_word[P]),
      .ib_commit_ptr  (commit_ptr),
      .ib_release_ptr (ib_release_ptr[P][ETH_IB_AW:0]),
      .ib_core_ready  (ib_core_ready[P]),
      .eb_xb_valid    (eb_xb_valid[P]),
      .eb_xb_word     (eb_xb_word[P]),
      .eb_room        (eb_room[P]),
      .eb_free_words  (free_words),
      .eb_ready       (eb_ready[P]),
      .mac_req        (mac_req[e]),
      .mac_rid        (mac_rid[e]),
      .mac_ack        (mac_ack[e]),
      .mac_addr       (mac_addr[e]),
      .port_up        (port_up[P]),
      .cnt_event      ({cnt_event_eth[e], cnt_event_port[P]})
    );

    assign ib_commit_ptr[P] = IB_PTR_BITS'(commit_ptr);
    assign eb_free_words[P] = EB_FREE_BITS'(free_words);
  end

  // a port leaves its read data at zero outside its own access
  assign eth_reg_rdata = eth_port_rdata[0] | eth_port_rdata[1] | eth_port_rdata[2] | eth_port_rdata[3];
  assign eth_reg_done  = |eth_port_done;

endmodule
