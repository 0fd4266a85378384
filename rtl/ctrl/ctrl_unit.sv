// Control unit: spacecraft-computer ports, control port, register bus,
// tables, counters and mission time.
//
// The telecommand decoder in the control port is the only register bus
// master. Its accesses go to the global registers in the control clock, or
// through one bridge per clock domain to the core (tables and counters), the
// Ethernet ports and each side's board links. The spacecraft-computer ports
// look up their APIDs through bridges of their own, so a lookup never waits
// behind a telecommand.
module ctrl_unit (
  input  logic                  clk_ctrl,
  input  logic                  rst_ctrl,
  input  logic                  clk_core,
  input  logic                  rst_core,
  input  logic                  clk_eth,
  input  logic                  rst_eth,
  input  logic                  clk_lw_l,
  input  logic                  rst_lw_l,
  input  logic                  clk_lw_r,
  input  logic                  rst_lw_r,

  // pins
  input  logic                  sc0_rxd,
  output logic                  sc0_txd,
  input  logic                  sc1_rxd,
  output logic                  sc1_txd,
  input  logic                  pps_in,
  input  logic [4:0]            disc_in,
  output logic [4:0]            disc_out,

  // reset controller (clk_ctrl): core, Ethernet, link word left, link word right
  output logic [3:0]            soft_reset_req,

  // core (clk_core)
  input  logic                  lk_req,
  input  logic [10:0]           lk_rid,
  output logic                  lk_ack,
  output logic [17:0]           lk_entry,
  input  logic [3:0]            mac_req,
  input  logic [3:0][10:0]      mac_rid,
  output logic [3:0]            mac_ack,
  output logic [3:0][47:0]      mac_addr,
  output logic [63:0]           mission_time_core,
  input  logic [12:0]           port_up_all,
  input  logic [9:0][7:0]       cnt_event_port,
  input  logic [3:0][3:0]       cnt_event_eth,
  input  logic [12:0][7:0]      cnt_event_core,

  // ports 10, 11 and 12 towards the core (clk_core), index 0 is port 10
  input  logic [2:0]            ib_rd_en,
  input  logic [2:0][8:0]       ib_rd_addr,
  output logic [2:0][35:0]      ib_rd_word,
  output logic [2:0][9:0]       ib_commit_ptr,
  input  logic [2:0][9:0]       ib_release_ptr,
  output logic [2:0]            ib_core_ready,
  input  logic [2:0]            eb_xb_valid,
  input  logic [2:0][35:0]      eb_xb_word,
  output logic [2:0]            eb_room,
  output logic [2:0][9:0]       eb_free_words,
  output logic [2:0]            eb_ready,
  output logic [2:0]            port_up,

  // register bus to the Ethernet ports (clk_eth)
  output logic [15:0]           eth_reg_addr,
  output logic [31:0]           eth_reg_wdata,
  output logic                  eth_reg_write,
  output logic                  eth_reg_read,
  input  logic [31:0]           eth_reg_rdata,
  input  logic                  eth_reg_done,

  // register bus to the left board links (clk_lw_l)
  output logic [15:0]           lwl_reg_addr,
  output logic [31:0]           lwl_reg_wdata,
  output logic                  lwl_reg_write,
  output logic                  lwl_reg_read,
  input  logic [31:0]           lwl_reg_rdata,
  input  logic                  lwl_reg_done,

  // register bus to the right board links (clk_lw_r)
  output logic [15:0]           lwr_reg_addr,
  output logic [31:0]           lwr_reg_wdata,
  output logic                  lwr_reg_write,
  output logic                  lwr_reg_read,
  input  logic [31:0]           lwr_reg_rdata,
  input  logic                  lwr_reg_done
);

  import ctrl_pkg::*;

  // register bus
  logic [15:0] rb_addr;
  logic [31:0] rb_wdata;
  logic        rb_write;
  logic        rb_read;
  logic [31:0] rb_rdata;
  logic        rb_done;
  logic        rb_error;
  target_t     rb_target;
  logic [5:0]  target_ready;

  logic [31:0] local_rdata, core_rdata, eth_rdata, lwl_rdata, lwr_rdata;
  logic        local_done, core_done, eth_done, lwl_done, lwr_done;
  logic        core_error, eth_error, lwl_error, lwr_error;
  logic        core_ready, eth_ready, lwl_ready, lwr_ready;
  logic        none_done;

  // local reset copies, one per unit and domain
  localparam int CTRL_MAIN = 0, CTRL_CORE_BRIDGE = 1, CTRL_ETH_BRIDGE = 2, CTRL_LWL_BRIDGE = 3,
                 CTRL_LWR_BRIDGE = 4, CTRL_SC = 5, CTRL_LOOKUP = 7, CTRL_PORT = 9, CTRL_COPIES = 10;
  localparam int CORE_BRIDGE = 0, CORE_TABLES = 1, CORE_COUNTERS = 2, CORE_SC = 3, CORE_LOOKUP = 5,
                 CORE_PORT = 7, CORE_COPIES = 8;

  logic [CTRL_COPIES-1:0] ctrl_rst;
  logic [CORE_COPIES-1:0] core_rst;
  logic                   eth_rst, lwl_rst, lwr_rst;

  for (genvar i = 0; i < CTRL_COPIES; i++) begin : g_ctrl_reset
    reset_copy copy (.clk(clk_ctrl), .rst_in(rst_ctrl), .rst(ctrl_rst[i]));
  end

  for (genvar i = 0; i < CORE_COPIES; i++) begin : g_core_reset
    reset_copy copy (.clk(clk_core), .rst_in(rst_core), .rst(core_rst[i]));
  end

  reset_copy eth_reset (.clk(clk_eth),  .rst_in(rst_eth),  .rst(eth_rst));
  reset_copy lwl_reset (.clk(clk_lw_l), .rst_in(rst_lw_l), .rst(lwl_rst));
  reset_copy lwr_reset (.clk(clk_lw_r), .rst_in(rst_lw_r), .rst(lwr_rst));

  always_comb begin
    target_ready                    = '0;
    target_ready[TARGET_LOCAL]      = 1'b1;
    target_ready[TARGET_CORE]       = core_ready;
    target_ready[TARGET_ETH]        = eth_ready;
    target_ready[TARGET_LINK_LEFT]  = lwl_ready;
    target_ready[TARGET_LINK_RIGHT] = lwr_ready;
  end

  always_ff @(posedge clk_ctrl or posedge ctrl_rst[CTRL_MAIN]) begin
    if (ctrl_rst[CTRL_MAIN]) none_done <= 1'b0;
    else          none_done <= (rb_write || rb_read) && rb_target == TARGET_NONE;
  end

  assign rb_done  = local_done || core_done || eth_done || lwl_done || lwr_done || none_done;
  assign rb_error = core_error || eth_error || lwl_error || lwr_error || none_done;
  assign rb_rdata = local_rdata | core_rdata | eth_rdata | lwl_rdata | lwr_rdata;

  // bridges
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_write, core_read;
  logic [31:0] tables_rdata, counters_rdata;
  logic        tables_done, counters_done;

  reg_cdc core_bridge (
    .clk_src(clk_ctrl), .rst_src(ctrl_rst[CTRL_CORE_BRIDGE]),
    .s_addr(rb_addr), .s_wdata(rb_wdata),
    .s_write(rb_write && rb_target == TARGET_CORE), .s_read(rb_read && rb_target == TARGET_CORE),
    .s_rdata(core_rdata), .s_done(core_done), .s_error(core_error), .s_target_ready(core_ready),
    .clk_tgt(clk_core), .rst_tgt(core_rst[CORE_BRIDGE]),
    .t_addr(core_addr), .t_wdata(core_wdata), .t_write(core_write), .t_read(core_read),
    .t_rdata(tables_rdata | counters_rdata), .t_done(tables_done || counters_done)
  );

  reg_cdc eth_bridge (
    .clk_src(clk_ctrl), .rst_src(ctrl_rst[CTRL_ETH_BRIDGE]),
    .s_addr(rb_addr), .s_wdata(rb_wdata),
    .s_write(rb_write && rb_target == TARGET_ETH), .s_read(rb_read && rb_target == TARGET_ETH),
    .s_rdata(eth_rdata), .s_done(eth_done), .s_error(eth_error), .s_target_ready(eth_ready),
    .clk_tgt(clk_eth), .rst_tgt(eth_rst),
    .t_addr(eth_reg_addr), .t_wdata(eth_reg_wdata), .t_write(eth_reg_write), .t_read(eth_reg_read),
    .t_rdata(eth_reg_rdata), .t_done(eth_reg_done)
  );

  reg_cdc link_left_bridge (
    .clk_src(clk_ctrl), .rst_src(ctrl_rst[CTRL_LWL_BRIDGE]),
    .s_addr(rb_addr), .s_wdata(rb_wdata),
    .s_write(rb_write && rb_target == TARGET_LINK_LEFT), .s_read(rb_read && rb_target == TARGET_LINK_LEFT),
    .s_rdata(lwl_rdata), .s_done(lwl_done), .s_error(lwl_error), .s_target_ready(lwl_ready),
    .clk_tgt(clk_lw_l), .rst_tgt(lwl_rst),
    .t_addr(lwl_reg_addr), .t_wdata(lwl_reg_wdata), .t_write(lwl_reg_write), .t_read(lwl_reg_read),
    .t_rdata(lwl_reg_rdata), .t_done(lwl_reg_done)
  );

  reg_cdc link_right_bridge (
    .clk_src(clk_ctrl), .rst_src(ctrl_rst[CTRL_LWR_BRIDGE]),
    .s_addr(rb_addr), .s_wdata(rb_wdata),
    .s_write(rb_write && rb_target == TARGET_LINK_RIGHT), .s_read(rb_read && rb_target == TARGET_LINK_RIGHT),
    .s_rdata(lwr_rdata), .s_done(lwr_done), .s_error(lwr_error), .s_target_ready(lwr_ready),
    .clk_tgt(clk_lw_r), .rst_tgt(lwr_rst),
    .t_addr(lwr_reg_addr), .t_wdata(lwr_reg_wdata), .t_write(lwr_reg_write), .t_read(lwr_reg_read),
    .t_rdata(lwr_reg_rdata), .t_done(lwr_reg_done)
  );

  // global registers
  logic [12:0]       port_up_ctrl;
  logic [4:0]        disc_in_ctrl;
  logic              time_load;
  logic [31:0]       time_load_value;
  logic [31:0]       time_seconds, time_load_seconds;
  logic [25:0]       time_ticks;
  logic              time_load_armed, pps_level, pps_present;
  logic [3:0]        reply_port;
  logic [10:0]       reply_rid;
  logic [1:0]        sc_enable;
  logic [1:0][15:0]  baud_divider;
  logic              hk_enable, hk_restart;
  logic [15:0]       hk_period_ms;
  logic [10:0]       hk_rid;

  cdc_sync #(.WIDTH(13)) port_up_synchronizer (.clk(clk_ctrl), .rst(ctrl_rst[CTRL_MAIN]), .d(port_up_all), .q(port_up_ctrl));
  cdc_sync #(.WIDTH(5))  disc_synchronizer (.clk(clk_ctrl), .rst(ctrl_rst[CTRL_MAIN]), .d(disc_in), .q(disc_in_ctrl));

  global_regs globals (
    .clk(clk_ctrl), .rst(ctrl_rst[CTRL_MAIN]),
    .reg_addr(rb_addr), .reg_wdata(rb_wdata),
    .reg_write(rb_write && rb_target == TARGET_LOCAL), .reg_read(rb_read && rb_target == TARGET_LOCAL),
    .reg_rdata(local_rdata), .reg_done(local_done),
    .soft_reset_req, .domain_ready({lwr_ready, lwl_ready, eth_ready, core_ready}),
    .port_up(port_up_ctrl), .disc_in(disc_in_ctrl), .disc_out,
    .time_load, .time_load_value, .time_seconds, .time_ticks, .time_load_seconds, .time_load_armed,
    .pps_level, .pps_present,
    .reply_port, .reply_rid, .sc_enable, .baud_divider, .hk_enable, .hk_period_ms, .hk_restart, .hk_rid
  );

  // mission time
  mission_time clock (
    .clk_ctrl, .rst_ctrl(ctrl_rst[CTRL_MAIN]), .pps_in,
    .load(time_load), .load_value(time_load_value),
    .seconds(time_seconds), .ticks(time_ticks), .load_seconds(time_load_seconds),
    .load_armed(time_load_armed), .pps_level, .pps_present,
    .clk_core, .mission_time_core
  );

  // tables and counters
  logic [1:0]       apid_req, apid_ack;
  logic [1:0][10:0] apid_value;
  logic [1:0][11:0] apid_entry;
  logic [2:0][7:0]  own_event;

  route_tables tables (
    .clk(clk_core), .rst(core_rst[CORE_TABLES]),
    .lk_req, .lk_rid, .lk_ack, .lk_entry,
    .mac_req, .mac_rid, .mac_ack, .mac_addr,
    .apid_req, .apid(apid_value), .apid_ack, .apid_entry,
    .reg_addr(core_addr), .reg_wdata(core_wdata), .reg_write(core_write), .reg_read(core_read),
    .reg_rdata(tables_rdata), .reg_done(tables_done)
  );

  event_counters counters (
    .clk(clk_core), .rst(core_rst[CORE_COUNTERS]),
    .port_event({own_event, cnt_event_port}), .core_event(cnt_event_core), .eth_event(cnt_event_eth),
    .reg_addr(core_addr), .reg_write(core_write), .reg_read(core_read),
    .reg_rdata(counters_rdata), .reg_done(counters_done)
  );

  // spacecraft-computer ports
  logic [1:0]       sc_rxd, sc_txd;
  logic [1:0]       lookup_read, lookup_done, lookup_error;
  logic [1:0][15:0] lookup_addr;
  logic [1:0][15:0] lookup_target_addr;
  logic [1:0][31:0] lookup_rdata;

  assign sc_rxd  = {sc1_rxd, sc0_rxd};
  assign sc0_txd = sc_txd[0];
  assign sc1_txd = sc_txd[1];

  for (genvar s = 0; s < 2; s++) begin : g_sc
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] unused_wdata;
    logic        unused_write;
    logic        unused_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    sc_port #(.PORT(4'(10 + s))) port (
      .clk_ctrl, .rst_ctrl(ctrl_rst[CTRL_SC + s]), .rxd(sc_rxd[s]), .txd(sc_txd[s]),
      .enable(sc_enable[s]), .baud_divider(baud_divider[s]),
      .apid_read(lookup_read[s]), .apid_addr(lookup_addr[s]), .apid_done(lookup_done[s]),
      .apid_error(lookup_error[s]), .apid_entry(lookup_rdata[s][11:0]),
      .clk_core, .rst_core(core_rst[CORE_SC + s]),
      .ib_rd_en(ib_rd_en[s]), .ib_rd_addr(ib_rd_addr[s]), .ib_rd_word(ib_rd_word[s]),
      .ib_commit_ptr(ib_commit_ptr[s]), .ib_release_ptr(ib_release_ptr[s]), .ib_core_ready(ib_core_ready[s]),
      .eb_xb_valid(eb_xb_valid[s]), .eb_xb_word(eb_xb_word[s]), .eb_room(eb_room[s]),
      .eb_free_words(eb_free_words[s]), .eb_ready(eb_ready[s]),
      .port_up(port_up[s]), .cnt_event(own_event[s])
    );

    reg_cdc lookup_bridge (
      .clk_src(clk_ctrl), .rst_src(ctrl_rst[CTRL_LOOKUP + s]),
      .s_addr(lookup_addr[s]), .s_wdata('0), .s_write(1'b0), .s_read(lookup_read[s]),
      .s_rdata(lookup_rdata[s]), .s_done(lookup_done[s]), .s_error(lookup_error[s]), .s_target_ready(unused_ready),
      .clk_tgt(clk_core), .rst_tgt(core_rst[CORE_LOOKUP + s]),
      .t_addr(lookup_target_addr[s]), .t_wdata(unused_wdata), .t_write(unused_write), .t_read(apid_req[s]),
      .t_rdata({20'd0, apid_entry[s]}), .t_done(apid_ack[s])
    );

    assign apid_value[s] = lookup_target_addr[s][10:0];
  end

  // control port
  ctrl_port control (
    .clk_ctrl, .rst_ctrl(ctrl_rst[CTRL_PORT]),
    .rb_addr, .rb_wdata, .rb_write, .rb_read, .rb_target, .rb_rdata, .rb_done, .rb_error, .target_ready,
    .core_ready, .reply_port, .reply_rid, .hk_enable, .hk_period_ms, .hk_restart, .hk_rid,
    .hk_seconds(time_seconds), .hk_ticks({6'd0, time_ticks}),
    .hk_status({7'd0, pps_present, 3'd0, disc_in_ctrl, 3'd0, port_up_ctrl}),
    .clk_core, .rst_core(core_rst[CORE_PORT]),
    .ib_rd_en(ib_rd_en[2]), .ib_rd_addr(ib_rd_addr[2]), .ib_rd_word(ib_rd_word[2]),
    .ib_commit_ptr(ib_commit_ptr[2]), .ib_release_ptr(ib_release_ptr[2]), .ib_core_ready(ib_core_ready[2]),
    .eb_xb_valid(eb_xb_valid[2]), .eb_xb_word(eb_xb_word[2]), .eb_room(eb_room[2]),
    .eb_free_words(eb_free_words[2]), .eb_ready(eb_ready[2]),
    .port_up(port_up[2]), .cnt_event(own_event[2])
  );

endmodule
