// Four-state check for Icarus: no control output of eth_port is unknown
// once the resets have ended, with idle pins and a quiet core.
module tb_eth_port_x;

  logic clk_core = 0, clk_eth = 0, rx_clk = 0;
  logic rst_core = 1, rst_eth = 1, rst_ctrl = 1;
  always #5.55  clk_core = ~clk_core;
  always #4.0   clk_eth  = ~clk_eth;
  always #4.002 rx_clk   = ~rx_clk;

  logic [3:0]  txd_rise, txd_fall;
  logic        txctl_rise, txctl_fall, mdc, mdio_out, mdio_oe, phy_rst_n;
  logic [31:0] reg_rdata;
  logic        reg_done;
  logic [35:0] ib_rd_word;
  logic [14:0] ib_commit_ptr;
  logic        ib_core_ready, eb_room, eb_ready, mac_req, port_up;
  logic [12:0] eb_free_words;
  logic [10:0] mac_rid;
  logic [7:0]  cnt_event;

  eth_port #(.PORT(1)) dut (
    .clk_core, .rst_core, .clk_eth, .rst_eth, .rst_ctrl,
    .rx_clk, .rxd_rise(4'h0), .rxd_fall(4'h0), .rxctl_rise(1'b0), .rxctl_fall(1'b0),
    .txd_rise, .txd_fall, .txctl_rise, .txctl_fall,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(1'b1), .phy_rst_n, .phy_int_n(1'b1),
    .reg_addr(16'h0), .reg_wdata(32'h0), .reg_write(1'b0), .reg_read(1'b0), .reg_rdata, .reg_done,
    .ib_rd_en(1'b0), .ib_rd_addr(14'h0), .ib_rd_word, .ib_commit_ptr, .ib_release_ptr(15'h0), .ib_core_ready,
    .eb_xb_valid(1'b0), .eb_xb_word(36'h0), .eb_room, .eb_free_words, .eb_ready,
    .mac_req, .mac_rid, .mac_ack(1'b0), .mac_addr(48'h0),
    .port_up, .cnt_event
  );

  logic [63:0] control;
  assign control = {txd_rise, txd_fall, txctl_rise, txctl_fall, mdc, mdio_oe, phy_rst_n, reg_done,
                    ib_core_ready, eb_room, eb_ready, mac_req, port_up, cnt_event,
                    ib_commit_ptr, eb_free_words};

  integer unknown = 0;

  initial begin
    repeat (20) @(posedge clk_eth);
    rst_ctrl = 0;
    repeat (20) @(posedge clk_eth);
    rst_eth = 0; rst_core = 0;
    repeat (200) @(posedge clk_core);
    repeat (1000) begin
      @(posedge clk_core);
      if ($isunknown(control)) unknown = unknown + 1;
    end
    if ($isunknown(control)) $display("unknown control outputs: %b", control);
    if (unknown == 0 && ib_core_ready && eb_ready && port_up) $display("PASS");
    else $display("FAIL: %0d cycles with unknown outputs, ready %b %b, up %b", unknown, ib_core_ready, eb_ready, port_up);
    $finish;
  end

endmodule
