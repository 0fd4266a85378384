// One Ethernet port: RGMII receive domain, receive MAC and frame handler with
// the source-MAC CAM and the policer, a 23-block ingress buffer, a 5-block
// store-and-forward egress buffer, the transmit MAC with its destination
// lookup, MDIO, PHY reset and the port's registers. Counter events cross into
// clk_core here.
module eth_port
  import rtr_pkg::*;
#(
  parameter  int PORT     = 0,
  localparam int IB_WORDS = IB_BLOCKS_ETH * BLOCK_WORDS,
  localparam int IB_AW    = $clog2(IB_WORDS),
  localparam int EB_WORDS = EB_BLOCKS_ETH * BLOCK_WORDS,
  localparam int EB_AW    = $clog2(EB_WORDS)
) (
  input  logic              clk_core,
  input  logic              rst_core,
  input  logic              clk_eth,
  input  logic              rst_eth,
  input  logic              rst_ctrl,

  // RGMII through the pad wrapper
  input  logic              rx_clk,
  input  logic [3:0]        rxd_rise,
  input  logic [3:0]        rxd_fall,
  input  logic              rxctl_rise,
  input  logic              rxctl_fall,
  output logic [3:0]        txd_rise,
  output logic [3:0]        txd_fall,
  output logic              txctl_rise,
  output logic              txctl_fall,

  // PHY management
  output logic              mdc,
  output logic              mdio_out,
  output logic              mdio_oe,
  input  logic              mdio_in,
  output logic              phy_rst_n,
  input  logic              phy_int_n,

  // register bus, clk_eth side of the bridge
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  input  logic              reg_write,
  input  logic              reg_read,
  output logic [31:0]       reg_rdata,
  output logic              reg_done,

  // ingress buffer, core side
  input  logic              ib_rd_en,
  input  logic [IB_AW-1:0]  ib_rd_addr,
  output logic [35:0]       ib_rd_word,
  output logic [IB_AW:0]    ib_commit_ptr,
  input  logic [IB_AW:0]    ib_release_ptr,
  output logic              ib_core_ready,

  // egress buffer, core side
  input  logic              eb_xb_valid,
  input  logic [35:0]       eb_xb_word,
  output logic              eb_room,
  output logic [EB_AW:0]    eb_free_words,
  output logic              eb_ready,

  // destination MAC lookup, clk_core
  output logic              mac_req,
  output logic [10:0]       mac_rid,
  input  logic              mac_ack,
  input  logic [47:0]       mac_addr,

  output logic              port_up,
  output logic [eth_pkg::EVENT_BITS-1:0] cnt_event
);

  import eth_pkg::*;

  // Block resets. The port's copy of the Ethernet reset feeds one copy per
  // block, so every reset net stays inside its block. The control unit's
  // bridge passes two copies as well, so every flip-flop on the Ethernet
  // reset leaves it in the same cycle.
  logic rst_regs, rst_mdio, rst_capture, rst_cam, rst_rx, rst_policer;
  logic rst_ingress, rst_egress, rst_lookup, rst_tx, rst_events;

  reset_copy regs_reset    (.clk(clk_eth), .rst_in(rst_eth), .rst(rst_regs));
  reset_copy mdio_reset    (.clk(clk_eth), .rst_in(rst_eth), .rst(rst_mdio));
  reset_copy capture_reset (.clk(clk_eth), .rst_in(rst_eth), .rst(rst_capture));
  reset_copy cam_reset     (.clk(clk_eth), .rst_in(rst_eth), .rst(rst_cam));
  reset_copy rx_reset      (.clk(clk_eth), .rst_in(rst_eth), .rst(rst_rx));
  reset_copy policer_reset (.clk(clk_eth), .rst_in(rst_eth), .rst(rst_policer));
  reset_copy ingress_reset (.clk(clk_eth), .rst_in(rst_eth), .rst(rst_ingress));
  reset_copy egress_reset  (.clk(clk_eth), .rst_in(rst_eth), .rst(rst_egress));
  reset_copy lookup_reset  (.clk(clk_eth), .rst_in(rst_eth), .rst(rst_lookup));
  reset_copy tx_reset      (.clk(clk_eth), .rst_in(rst_eth), .rst(rst_tx));
  reset_copy events_reset  (.clk(clk_eth), .rst_in(rst_eth), .rst(rst_events));

  // settings keep their values through an Ethernet reset
  logic rst_settings;

  reset_sync settings_reset (.clk(clk_eth), .rst_in(rst_ctrl), .rst_out(rst_settings));

  logic        enable;
  logic [47:0] station_mac;
  logic [15:0] ethertype;
  logic        phy_reset;
  logic        phy_interrupt;

  logic        cam_write;
  logic [4:0]  cam_write_index;
  logic [59:0] cam_write_entry;
  logic        cam_read_req;
  logic [4:0]  cam_read_index;
  logic        cam_read_done;
  logic [59:0] cam_read_entry;

  logic        policer_request;
  logic        policer_write;
  logic [7:0]  policer_offset;
  logic [31:0] policer_data;
  logic        policer_done;
  logic [31:0] policer_word;

  logic        mdio_start;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] mdio_start_command;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        mdio_busy;
  logic [15:0] mdio_read_data;

  // The clock runs through every reset, so the synchronizer fills without one.
  // The pin is inverted after it, so the first stage samples the pin itself.
  logic phy_int_n_sync;

  cdc_sync interrupt_synchronizer (.clk(clk_eth), .rst(1'b0), .d(phy_int_n), .q(phy_int_n_sync));

  assign phy_interrupt = !phy_int_n_sync;

  eth_regs #(.PORT(PORT)) regs (
    .clk(clk_eth), .rst(rst_regs), .rst_settings,
    .reg_addr, .reg_wdata, .reg_write, .reg_read, .reg_rdata, .reg_done,
    .enable, .station_mac, .ethertype, .phy_reset, .phy_interrupt,
    .cam_write, .cam_write_index, .cam_write_entry,
    .cam_read_req, .cam_read_index, .cam_read_done, .cam_read_entry,
    .policer_request, .policer_write, .policer_offset, .policer_data, .policer_done, .policer_word,
    .mdio_start, .mdio_start_command, .mdio_busy, .mdio_read_data
  );

  assign phy_rst_n = !(phy_reset || rst_settings);

  eth_mdio mdio (
    .clk(clk_eth), .rst(rst_mdio),
    .start(mdio_start), .operation(mdio_start_command[27:26]), .phy(mdio_start_command[25:21]),
    .register(mdio_start_command[20:16]), .write_data(mdio_start_command[15:0]),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc, .mdio_out, .mdio_oe, .mdio_in
  );

  // receive
  logic       rx_lost;
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_error;
  logic       byte_last;
  logic       byte_preamble;
  logic       byte_sfd;

  eth_rx_capture capture (
    .rx_clk, .rxd_rise, .rxd_fall, .rxctl_rise, .rxctl_fall,
    .clk_eth, .rst_eth(rst_capture), .rx_lost,
    .byte_valid, .byte_data, .byte_error, .byte_last, .byte_preamble, .byte_sfd
  );

  logic        cam_start;
  logic [47:0] cam_mac;
  logic        cam_busy;
  logic        cam_hit;
  logic [10:0] cam_rid;
  logic [4:0]  cam_index;

  eth_cam cam (
    .clk(clk_eth), .rst(rst_cam),
    .search_start(cam_start), .search_mac(cam_mac),
    .search_busy(cam_busy), .search_hit(cam_hit), .search_rid(cam_rid), .search_index(cam_index),
    .write_en(cam_write), .write_index(cam_write_index), .write_entry(cam_write_entry),
    .read_req(cam_read_req), .read_index(cam_read_index),
    .read_done(cam_read_done), .read_entry(cam_read_entry)
  );

  logic          wr_valid;
  logic [35:0]   wr_word;
  logic          wr_commit;
  logic [31:0]   wr_header;
  logic          wr_rollback;
  logic [IB_AW:0] wr_free_words;
  logic          wr_ready;
  logic [8:0]    rx_events;
  logic          refill;
  logic          refill_soon;
  logic          police_cancel;
  logic          police_request;
  logic          police_eligible;
  logic          police_room;
  logic [13:0]   police_length;
  logic          police_done;
  logic          police_pass;

  // The enable bit reaches the receiver and the transmitter through copies
  // of their own, a cycle late, which is nothing beside a register access.
  // They need no reset, since they follow the enable register on every
  // clock, also while the settings reset holds it at 1.
  logic enable_rx;
  logic enable_tx;

  (* keep *)
  always_ff @(posedge clk_eth) begin
    enable_rx <= enable;
    enable_tx <= enable;
  end

  eth_rx #(.PORT(PORT)) rx (
    .clk(clk_eth), .rst(rst_rx),
    .fifo_valid(byte_valid), .fifo_data(byte_data), .fifo_error(byte_error), .fifo_last(byte_last),
    .fifo_preamble(byte_preamble), .fifo_sfd(byte_sfd), .fifo_lost(rx_lost),
    .enable(enable_rx), .ethertype,
    .cam_start, .cam_mac, .cam_busy, .cam_hit, .cam_rid,
    .wr_valid, .wr_word, .wr_commit, .wr_header, .wr_rollback,
    .wr_free_words, .wr_ready,
    .refill, .refill_soon, .police_cancel, .police_request, .police_eligible, .police_room, .police_length,
    .police_done, .police_pass,
    .events(rx_events)
  );

  eth_policer policer (
    .clk(clk_eth), .rst(rst_policer),
    .refill, .refill_soon, .refill_entry(cam_index), .cancel(police_cancel),
    .request(police_request), .request_eligible(police_eligible), .request_room(police_room),
    .request_length(police_length), .verdict_valid(police_done), .verdict_pass(police_pass),
    .reg_request(policer_request), .reg_write(policer_write), .reg_offset(policer_offset),
    .reg_data(policer_data), .reg_done(policer_done), .reg_word(policer_word)
  );

  ingress_buffer #(.DEPTH_BLOCKS(IB_BLOCKS_ETH)) ingress (
    .wr_clk(clk_eth), .wr_rst(rst_ingress),
    .wr_valid, .wr_word, .wr_commit, .wr_header, .wr_rollback, .wr_free_words, .wr_ready,
    .clk_core, .rst_core,
    .rd_en(ib_rd_en), .rd_addr(ib_rd_addr), .rd_word(ib_rd_word),
    .commit_ptr(ib_commit_ptr), .release_ptr(ib_release_ptr), .core_ready(ib_core_ready)
  );

  // transmit
  logic        eb_side_ready;
  logic        eb_rd_valid;
  logic [35:0] eb_rd_word;
  logic        eb_rd_ready;
  logic        drop_abort;
  logic        drop_full;
  logic        eb_ahead_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] eb_ahead_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        eb_ahead_clear;

  egress_buffer #(.DEPTH_BLOCKS(EB_BLOCKS_ETH), .MODE(buffer_pkg::STORE_FORWARD), .SKID(XBAR_SKID)) egress (
    .clk_core, .rst_core,
    .xb_valid(eb_xb_valid), .xb_word(eb_xb_word),
    .room(eb_room), .free_words(eb_free_words), .ready(eb_side_ready),
    .drop_abort, .drop_full,
    .rd_clk(clk_eth), .rd_rst(rst_egress),
    .rd_valid(eb_rd_valid), .rd_word(eb_rd_word), .rd_ready(eb_rd_ready),
    .ahead_valid(eb_ahead_valid), .ahead_word(eb_ahead_word), .ahead_clear(eb_ahead_clear)
  );

  logic        lookup_start;
  logic [10:0] lookup_rid;
  logic        lookup_idle;
  logic        lookup_done;
  logic [47:0] lookup_mac;
  logic        tx_discard_long;
  logic        tx_discard_disabled;
  logic        tx_sent;

  eth_mac_lookup lookup (
    .clk_eth, .rst_eth(rst_lookup),
    .start(lookup_start), .rid(lookup_rid), .idle(lookup_idle), .done(lookup_done), .mac(lookup_mac),
    .clk_core, .mac_req, .mac_rid, .mac_ack, .mac_addr
  );

  eth_tx tx (
    .clk(clk_eth), .rst(rst_tx),
    .buffer_valid(eb_rd_valid), .buffer_word(eb_rd_word), .buffer_ready(eb_rd_ready),
    .ahead_valid(eb_ahead_valid), .ahead_word(eb_ahead_word[33:21]), .ahead_clear(eb_ahead_clear),
    .enable(enable_tx), .station_mac, .ethertype,
    .lookup_start, .lookup_rid, .lookup_idle, .lookup_done, .lookup_mac,
    .discard_long(tx_discard_long), .discard_disabled(tx_discard_disabled), .sent(tx_sent),
    .txd_rise, .txd_fall, .txctl_rise, .txctl_fall
  );

  // Counter events into clk_core. A packet that the egress buffer drops for
  // lack of room is counted there, in clk_core, and a packet that the
  // transmitter drops as too long or for a disabled port is counted in
  // clk_eth. A packet cut by an abort is counted only at its source.
  logic [EVENT_BITS-1:0] eth_events;
  logic [EVENT_BITS-1:0] crossed;

  always_comb begin
    eth_events                        = '0;
    eth_events[8:0]                   = rx_events;
    eth_events[CAUSE_SENT]            = tx_sent;
    eth_events[EVENT_EGRESS_LONG]     = tx_discard_long;
    eth_events[EVENT_EGRESS_DISABLED] = tx_discard_disabled;
  end

  // The core end takes no reset, because the counters keep counting through
  // a core reset and a frame sent or refused meanwhile must still reach them.
  for (genvar c = 0; c < EVENT_BITS; c++) begin : g_event
    if (c == EVENT_EGRESS_ROOM) begin : g_core
      assign crossed[c] = drop_full;
    end else begin : g_crossing
      cdc_pulse crossing (
        .src_clk(clk_eth), .src_rst(rst_events), .src_pulse(eth_events[c]),
        .dst_clk(clk_core), .dst_rst(1'b0), .dst_pulse(crossed[c])
      );
    end
  end

  /* verilator lint_off PROCASSINIT */
  logic [EVENT_BITS-1:0] events_core = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core) events_core <= crossed;

  assign cnt_event = events_core;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_discards;
  assign unused_discards = drop_abort || eth_events[EVENT_EGRESS_ROOM];
  /* verilator lint_on UNUSEDSIGNAL */

  // a port is up while it is enabled and its egress buffer is ready
  logic enable_core;

  cdc_sync enable_synchronizer (.clk(clk_core), .rst(rst_core), .d(enable), .q(enable_core));

  // Both leave the port from flip-flops, so the core sees a falling ready one
  // cycle late. The egress buffer drops every word while it is not ready,
  // which covers that cycle as it covers the words already in the crossbar.
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      eb_ready <= 1'b0;
      port_up  <= 1'b0;
    end else begin
      eb_ready <= eb_side_ready;
      port_up  <= enable_core && eb_side_ready;
    end
  end

endmodule
