// Four-state check of ctrl_unit: after reset no control output is unknown
module tb_ctrl_unit_x;

  logic clk_ctrl = 0, clk_core = 0, clk_eth = 0, clk_lw_l = 0, clk_lw_r = 0;
  logic rst_ctrl = 1, rst_core = 1, rst_eth = 1, rst_lw_l = 1, rst_lw_r = 1;

  always #10.0  clk_ctrl = ~clk_ctrl;
  always #5.555 clk_core = ~clk_core;
  always #4.0   clk_eth  = ~clk_eth;
  always #4.1   clk_lw_l = ~clk_lw_l;
  always #3.9   clk_lw_r = ~clk_lw_r;

  logic             sc0_txd, sc1_txd;
  logic [4:0]       disc_out;
  logic [3:0]       soft_reset_req;
  logic             lk_ack;
  logic [17:0]      lk_entry;
  logic [3:0]       mac_ack;
  logic [3:0][47:0] mac_addr;
  logic [63:0]      mission_time_core;
  logic [2:0][35:0] ib_rd_word;
  logic [2:0][9:0]  ib_commit_ptr;
  logic [2:0]       ib_core_ready;
  logic [2:0]       eb_room;
  logic [2:0][9:0]  eb_free_words;
  logic [2:0]       eb_ready;
  logic [2:0]       port_up;
  logic [15:0]      eth_reg_addr, lwl_reg_addr, lwr_reg_addr;
  logic [31:0]      eth_reg_wdata, lwl_reg_wdata, lwr_reg_wdata;
  logic             eth_reg_write, lwl_reg_write, lwr_reg_write;
  logic             eth_reg_read, lwl_reg_read, lwr_reg_read;

  ctrl_unit dut (
    .clk_ctrl, .rst_ctrl, .clk_core, .rst_core, .clk_eth, .rst_eth,
    .clk_lw_l, .rst_lw_l, .clk_lw_r, .rst_lw_r,
    .sc0_rxd(1'b1), .sc0_txd, .sc1_rxd(1'b1), .sc1_txd, .pps_in(1'b0), .disc_in(5'h00), .disc_out,
    .soft_reset_req,
    .lk_req(1'b0), .lk_rid(11'h000), .lk_ack, .lk_entry,
    .mac_req(4'h0), .mac_rid('0), .mac_ack, .mac_addr,
    .mission_time_core, .port_up_all(13'h1FFF), .cnt_event_port('0), .cnt_event_eth('0), .cnt_event_core('0),
    .ib_rd_en(3'b000), .ib_rd_addr('0), .ib_rd_word, .ib_commit_ptr, .ib_release_ptr('0), .ib_core_ready,
    .eb_xb_valid(3'b000), .eb_xb_word('0), .eb_room, .eb_free_words, .eb_ready, .port_up,
    .eth_reg_addr, .eth_reg_wdata, .eth_reg_write, .eth_reg_read, .eth_reg_rdata('0), .eth_reg_done(1'b0),
    .lwl_reg_addr, .lwl_reg_wdata, .lwl_reg_write, .lwl_reg_read, .lwl_reg_rdata('0), .lwl_reg_done(1'b0),
    .lwr_reg_addr, .lwr_reg_wdata, .lwr_reg_write, .lwr_reg_read, .lwr_reg_rdata('0), .lwr_reg_done(1'b0)
  );

  int errors = 0;

  task automatic expect_known(input logic [1023:0] value, input int width, input string name);
    for (int i = 0; i < width; i++)
      if (value[i] === 1'bx || value[i] === 1'bz) begin
        errors++;
        $display("FAIL %s bit %0d is unknown", name, i);
        return;
      end
  endtask

  initial begin
    #200 rst_ctrl = 0;
    #100;
    rst_core = 0;
    rst_eth  = 0;
    rst_lw_l = 0;
    rst_lw_r = 0;

    // every cycle for 20 us, the control outputs must be known
    repeat (1000) begin
      @(negedge clk_ctrl);
      expect_known(sc0_txd, 1, "sc0_txd");
      expect_known(sc1_txd, 1, "sc1_txd");
      expect_known(disc_out, 5, "disc_out");
      expect_known(soft_reset_req, 4, "soft_reset_req");
      expect_known(lk_ack, 1, "lk_ack");
      expect_known(mac_ack, 4, "mac_ack");
      expect_known(ib_commit_ptr, 30, "ib_commit_ptr");
      expect_known(ib_core_ready, 3, "ib_core_ready");
      expect_known(eb_room, 3, "eb_room");
      expect_known(eb_free_words, 30, "eb_free_words");
      expect_known(eb_ready, 3, "eb_ready");
      expect_known(port_up, 3, "port_up");
      expect_known({eth_reg_write, eth_reg_read, lwl_reg_write, lwl_reg_read, lwr_reg_write, lwr_reg_read}, 6,
                   "register bridge strobes");
      if (errors > 10) break;
    end
    expect_known(mission_time_core, 64, "mission_time_core");

    if (errors == 0) $display("PASS tb_ctrl_unit_x");
    else             $display("FAIL tb_ctrl_unit_x (%0d errors)", errors);
    $finish;
  end

endmodule
