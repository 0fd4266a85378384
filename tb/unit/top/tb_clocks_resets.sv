`timescale 1ns / 1ps

// Clocks, start sequence, domain resets and the link and RGMII pad wrappers,
// on our primitive models. Links and RGMII run in loopback through the pins.
module tb_clocks_resets;

  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL %0.3f ns: %s", $realtime, what);
    end
  endtask

  // oscillator, stopped on request
  logic clk_osc_25 = 1'b0;
  bit   osc_running = 1'b1;

  initial forever begin
    #20.0;
    if (osc_running) clk_osc_25 = !clk_osc_25;
  end

  logic       clk_lb_l, clk_lb_r, clk_lw_l, clk_lw_r, clk_eth, clk_ctrl, clk_core;
  logic       pll_a_lock, pll_b_lock, eclk_stop, eclk_div_rst;
  logic       rst_ctrl, rst_core, rst_eth, rst_lw_l, rst_lw_r;
  logic [3:0] soft_reset_req = '0;

  clock_gen clocks (
    .clk_osc_25, .eclk_stop, .eclk_div_rst,
    .clk_lb_l, .clk_lb_r, .clk_lw_l, .clk_lw_r, .clk_eth, .clk_ctrl, .clk_core,
    .pll_a_lock, .pll_b_lock
  );

  reset_ctrl resets (
    .clk_ctrl, .clk_core, .clk_eth, .clk_lw_l, .clk_lw_r, .pll_a_lock, .pll_b_lock,
    .soft_reset_req, .eclk_stop, .eclk_div_rst,
    .rst_ctrl, .rst_core, .rst_eth, .rst_lw_l, .rst_lw_r
  );

  // link loopback, left side, with the clock delayed a quarter period to the middle of a bit
  logic       pad_tx_clk, pad_tx_d0, pad_tx_d1;
  logic       pad_rx_clk, pad_rx_d0, pad_rx_d1;
  logic       link_rx_clk;
  logic [3:0] tx_bits0, tx_bits1;
  logic [1:0] rx_bits0, rx_bits1;

  assign #1.0 pad_rx_clk = pad_tx_clk;
  assign pad_rx_d0 = pad_tx_d0;
  assign pad_rx_d1 = pad_tx_d1;

  link_io link (
    .clk_lb(clk_lb_l), .clk_lw(clk_lw_l), .gear_rst(eclk_div_rst), .tx_clock_on(1'b1),
    .tx_bits0, .tx_bits1, .rx_clk(link_rx_clk), .rx_bits0, .rx_bits1,
    .pad_tx_clk, .pad_tx_d0, .pad_tx_d1, .pad_rx_clk, .pad_rx_d0, .pad_rx_d1
  );

  // RGMII loopback, with the 2 ns delay a PHY adds to its clock
  logic       pad_txc, pad_tx_ctl, pad_rxc, pad_rx_ctl;
  logic [3:0] pad_txd, pad_rxd;
  logic       eth_rx_clk;
  logic [3:0] rxd_rise, rxd_fall, txd_rise, txd_fall;
  logic       rxctl_rise, rxctl_fall, txctl_rise, txctl_fall;

  assign #2.0 pad_rxc = pad_txc;
  assign pad_rxd    = pad_txd;
  assign pad_rx_ctl = pad_tx_ctl;

  rgmii_io rgmii (
    .clk_eth, .rx_clk(eth_rx_clk), .rxd_rise, .rxd_fall, .rxctl_rise, .rxctl_fall,
    .txd_rise, .txd_fall, .txctl_rise, .txctl_fall,
    .pad_rxc, .pad_rx_ctl, .pad_rxd, .pad_txc, .pad_tx_ctl, .pad_txd
  );

  // clock periods and the divided clock's phase
  realtime last_rise [5];
  realtime period [5];
  realtime lb_l_rise, lb_r_rise;
  int      phase_errors = 0;
  int      word_edges   = 0;

  always @(posedge clk_lb_l) lb_l_rise = $realtime;
  always @(posedge clk_lb_r) lb_r_rise = $realtime;

  always @(posedge clk_lw_l) begin
    if (lb_l_rise != $realtime) phase_errors++;
    word_edges++;
    period[0] = $realtime - last_rise[0];
    last_rise[0] = $realtime;
  end

  always @(posedge clk_lw_r) if (lb_r_rise != $realtime) phase_errors++;

  always @(posedge clk_eth)  begin period[1] = $realtime - last_rise[1]; last_rise[1] = $realtime; end
  always @(posedge clk_ctrl) begin period[2] = $realtime - last_rise[2]; last_rise[2] = $realtime; end
  always @(posedge clk_core) begin period[3] = $realtime - last_rise[3]; last_rise[3] = $realtime; end
  always @(posedge clk_lb_l) begin period[4] = $realtime - last_rise[4]; last_rise[4] = $realtime; end

  function automatic bit near(input realtime value, input realtime expected);
    return value > expected - 0.002 && value < expected + 0.002;
  endfunction

  // domain reset lengths in their own clock cycles
  int eth_reset_cycles  = 0;
  int core_reset_cycles = 0;

  always @(posedge clk_eth)  if (rst_eth)  eth_reset_cycles++;
  always @(posedge clk_core) if (rst_core) core_reset_cycles++;

  // one domain reset alone, with a short request between clock edges
  logic probe_request = 1'b0;
  logic probe_rst;
  int   probe_cycles  = 0;

  domain_reset probe (.clk(clk_eth), .request(probe_request), .rst(probe_rst));

  always @(posedge clk_eth) if (probe_rst) probe_cycles++;

  // link stimulus and capture
  logic [31:0] lfsr = 32'h1;
  logic [3:0]  next_bits;
  int          bit_index;
  logic        tx_stream [$];
  logic        rx_stream [$];

  function automatic logic [31:0] step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  always @(posedge clk_lw_l) begin
    if (rst_lw_l) begin
      tx_bits0 <= '0;
      tx_bits1 <= '0;
    end else begin
      for (bit_index = 0; bit_index < 4; bit_index++) begin
        lfsr                 = step(lfsr);
        next_bits[bit_index] = lfsr[0];
        tx_stream.push_back(lfsr[0]);
      end
      tx_bits0 <= next_bits;
      tx_bits1 <= ~next_bits;
    end
  end

  // lane 1 carries the inverse of lane 0 once the first stimulus has gone round
  int lane1_errors = 0;
  int link_cycles  = 0;

  always @(posedge link_rx_clk) begin
    if (rst_lw_l) begin
      link_cycles = 0;
    end else begin
      link_cycles++;
      rx_stream.push_back(rx_bits0[0]);
      rx_stream.push_back(rx_bits0[1]);
      if (link_cycles > 16 && rx_bits1 != ~rx_bits0) lane1_errors++;
    end
  end

  // RGMII stimulus and capture
  logic [9:0] nibble_count = '0;
  logic [9:0] rgmii_sent [$];
  int         rgmii_errors = 0;
  int         rgmii_checked = 0;

  always @(posedge clk_eth) begin
    nibble_count <= nibble_count + 10'd1;
    {txctl_fall, txd_fall, txctl_rise, txd_rise} <= nibble_count;
    rgmii_sent.push_back(nibble_count);
  end

  logic [9:0] seen;

  int rgmii_cycles = 0;

  always @(posedge eth_rx_clk) begin
    seen = {rxctl_fall, rxd_fall, rxctl_rise, rxd_rise};
    rgmii_cycles++;
    // after the capture registers have filled, the first match fixes the loopback latency
    if (rgmii_cycles < 8) begin
    end else if (rgmii_checked == 0) begin
      while (rgmii_sent.size() > 0 && rgmii_sent[0] != seen) rgmii_sent.delete(0);
    end
    if (rgmii_cycles >= 8 && rgmii_sent.size() > 0) begin
      if (seen != rgmii_sent[0]) rgmii_errors++;
      rgmii_sent.delete(0);
      rgmii_checked++;
    end
  end

  function automatic int find_offset();
    bit match;
    for (int shift = 0; shift < 64; shift++) begin
      match = 1'b1;
      for (int i = 0; i < 256; i++) begin
        if (rx_stream[shift + i] != tx_stream[i]) match = 1'b0;
      end
      if (match) return shift;
    end
    return -1;
  endfunction

  realtime released [5];

  always @(negedge rst_ctrl) released[0] = $realtime;
  always @(negedge rst_core) released[1] = $realtime;
  always @(negedge rst_eth)  released[2] = $realtime;
  always @(negedge rst_lw_l) released[3] = $realtime;
  always @(negedge rst_lw_r) released[4] = $realtime;

  realtime divider_release;
  bit      stopped_at_release;

  always @(negedge eclk_div_rst) begin
    divider_release    = $realtime;
    stopped_at_release = eclk_stop;
  end

  int offset;
  int tx_seen;
  int bit_errors;

  initial begin
    // start
    #1;
    check(rst_ctrl && rst_core && rst_eth && rst_lw_l && rst_lw_r, "every domain in reset before lock");
    wait (!rst_core && !rst_eth && !rst_lw_l && !rst_lw_r);
    #1;
    $display("started at %0.3f ns: ctrl %0.3f, core %0.3f, eth %0.3f, lw_l %0.3f, lw_r %0.3f ns", $realtime,
             released[0], released[1], released[2], released[3], released[4]);
    check(released[0] < divider_release, "dividers released after the control domain");
    check(stopped_at_release, "dividers released while the edge clocks are stopped");
    for (int d = 1; d < 5; d++) check(released[d] > divider_release, "domains released after the dividers");

    // clocks
    #2000;
    check(near(period[4], 4.0),  $sformatf("clk_lb_l period %0.3f ns", period[4]));
    check(near(period[0], 8.0),  $sformatf("clk_lw_l period %0.3f ns", period[0]));
    check(near(period[1], 8.0),  $sformatf("clk_eth period %0.3f ns", period[1]));
    check(near(period[2], 20.0), $sformatf("clk_ctrl period %0.3f ns", period[2]));
    check(near(period[3], 1000.0 / 90.0), $sformatf("clk_core period %0.3f ns", period[3]));
    check(phase_errors == 0, $sformatf("%0d word clock edges off the edge clock", phase_errors));
    check(word_edges > 100, "left word clock running");

    // link loopback
    offset  = find_offset();
    tx_seen = tx_stream.size();
    check(offset >= 0, "link lane 0 stream found in loopback");
    if (offset >= 0) begin
      bit_errors = 0;
      for (int i = 0; i + offset < rx_stream.size() && i < tx_stream.size(); i++)
        if (rx_stream[i + offset] != tx_stream[i]) bit_errors++;
      check(bit_errors == 0, $sformatf("%0d link bit errors", bit_errors));
      $display("link loopback: %0d bits sent, received %0d bits later in the stream", tx_seen, offset);
    end
    check(lane1_errors == 0, $sformatf("%0d lane 1 errors", lane1_errors));

    // RGMII loopback
    check(rgmii_checked > 100, "RGMII nibbles compared");
    check(rgmii_errors == 0, $sformatf("%0d RGMII nibble errors", rgmii_errors));

    // soft reset of the Ethernet domain alone, one control cycle long
    eth_reset_cycles  = 0;
    core_reset_cycles = 0;
    @(posedge clk_ctrl);
    soft_reset_req[1] = 1'b1;
    @(posedge clk_ctrl);
    soft_reset_req[1] = 1'b0;
    #1;
    check(rst_eth, "Ethernet reset asserted one control cycle after the request");
    wait (!rst_eth);
    check(eth_reset_cycles >= 16, $sformatf("Ethernet reset held %0d cycles", eth_reset_cycles));
    check(core_reset_cycles == 0 && !rst_core && !rst_lw_l && !rst_lw_r && !rst_ctrl,
          "other domains untouched by the Ethernet soft reset");

    // a 1 ns request still resets a domain for 16 of its cycles
    wait (!probe_rst);
    @(posedge clk_eth);
    #2.0;
    probe_cycles  = 0;
    probe_request = 1'b1;
    #1.0;
    check(probe_rst, "domain reset asserted without a clock edge");
    probe_request = 1'b0;
    wait (!probe_rst);
    check(probe_cycles >= 16, $sformatf("short request held the domain %0d cycles", probe_cycles));

    // PLL B loss resets the core alone
    #100;
    force clocks.pll_b_lock = 1'b0;
    #1;
    check(rst_core, "core reset asserted at once on PLL B loss");
    check(!rst_eth && !rst_lw_l && !rst_ctrl, "other domains untouched by PLL B loss");
    #500;
    release clocks.pll_b_lock;
    wait (!rst_core);
    $display("core released again at %0.3f ns", $realtime);

    // oscillator loss resets everything, and the start sequence runs again
    #100;
    osc_running = 1'b0;
    #300;
    check(!pll_a_lock, "PLL A unlocked without its reference");
    check(rst_ctrl && rst_core && rst_eth && rst_lw_l && rst_lw_r, "every domain in reset on PLL A loss");
    check(eclk_div_rst, "dividers held on PLL A loss");
    osc_running = 1'b1;
    wait (!rst_ctrl);
    wait (!rst_core && !rst_eth && !rst_lw_l && !rst_lw_r);
    $display("restarted at %0.3f ns", $realtime);
    phase_errors = 0;
    #2000;
    check(phase_errors == 0, $sformatf("%0d word clock edges off the edge clock after restart", phase_errors));

    if (failures == 0) $display("PASS tb_clocks_resets");
    else $fatal(1, "tb_clocks_resets: %0d failure(s)", failures);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "tb_clocks_resets: timed out");
  end

endmodule
