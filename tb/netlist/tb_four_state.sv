// Four-state run of rimini_top in Icarus: no output or unit control signal is unknown after reset.
`timescale 1ns / 1ps
module tb_four_state;

  // Run length after the last domain reset ends, in microseconds
  parameter int RUN_US = 320;

  // oscillator and PHY receive clocks, each PHY a little off our rate
  logic clk_osc_25 = 1'b0;
  logic [3:0] phy_clock = '0;

  always #20.0 clk_osc_25 = !clk_osc_25;
  always #4.0004 phy_clock[0] = !phy_clock[0];
  always #3.9997 phy_clock[1] = !phy_clock[1];
  always #4.0002 phy_clock[2] = !phy_clock[2];
  always #3.9995 phy_clock[3] = !phy_clock[3];

  // RGMII receive pins, the clock 2 ns behind the data as the PHY sends it
  wire  [3:0]      eth_rxc;
  logic [3:0]      eth_rx_ctl = '0;
  logic [3:0][3:0] eth_rxd = '0;

  assign #2.0 eth_rxc = phy_clock;

  // PHY management bus with its pull-up
  tri1 [3:0] eth_mdio;

  wire [3:0]       eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
  wire [3:0][3:0]  eth_txd;
  wire [5:0]       link_tx_clk, link_tx_d0, link_tx_d1;
  wire             sc0_txd, sc1_txd;
  wire [4:0]       disc_out;
  logic [1:0]      uart_line = 2'b11;

  // Every link is looped back to itself through 1 ns of board, so that its
  // receiver sees our own symbols and can come up. Unknown pin levels are
  // passed on as zero to keep the receiver's own four-state behaviour apart
  // from ours, and the pins themselves are checked below.
  wire [5:0] link_rx_clk, link_rx_d0, link_rx_d1;

  for (genvar l = 0; l < 6; l++) begin : g_loop
    assign #1.0 link_rx_clk[l] = link_tx_clk[l] === 1'b1;
    assign #1.0 link_rx_d0[l]  = link_tx_d0[l] === 1'b1;
    assign #1.0 link_rx_d1[l]  = link_tx_d1[l] === 1'b1;
  end

  rimini_top dut (
    .clk_osc_25 (clk_osc_25),
    .eth0_rxc(eth_rxc[0]), .eth0_rx_ctl(eth_rx_ctl[0]), .eth0_rxd(eth_rxd[0]),
    .eth0_txc(eth_txc[0]), .eth0_tx_ctl(eth_tx_ctl[0]), .eth0_txd(eth_txd[0]),
    .eth0_mdc(eth_mdc[0]), .eth0_mdio(eth_mdio[0]), .eth0_rst_n(eth_rst_n[0]), .eth0_int_n(1'b1),
    .eth1_rxc(eth_rxc[1]), .eth1_rx_ctl(eth_rx_ctl[1]), .eth1_rxd(eth_rxd[1]),
    .eth1_txc(eth_txc[1]), .eth1_tx_ctl(eth_tx_ctl[1]), .eth1_txd(eth_txd[1]),
    .eth1_mdc(eth_mdc[1]), .eth1_mdio(eth_mdio[1]), .eth1_rst_n(eth_rst_n[1]), .eth1_int_n(1'b1),
    .eth2_rxc(eth_rxc[2]), .eth2_rx_ctl(eth_rx_ctl[2]), .eth2_rxd(eth_rxd[2]),
    .eth2_txc(eth_txc[2]), .eth2_tx_ctl(eth_tx_ctl[2]), .eth2_txd(eth_txd[2]),
    .eth2_mdc(eth_mdc[2]), .eth2_mdio(eth_mdio[2]), .eth2_rst_n(eth_rst_n[2]), .eth2_int_n(1'b1),
    .eth3_rxc(eth_rxc[3]), .eth3_rx_ctl(eth_rx_ctl[3]), .eth3_rxd(eth_rxd[3]),
    .eth3_txc(eth_txc[3]), .eth3_tx_ctl(eth_tx_ctl[3]), .eth3_txd(eth_txd[3]),
    .eth3_mdc(eth_mdc[3]), .eth3_mdio(eth_mdio[3]), .eth3_rst_n(eth_rst_n[3]), .eth3_int_n(1'b1),
    .link0_rx_clk(link_rx_clk[0]), .link0_rx_d0(link_rx_d0[0]), .link0_rx_d1(link_rx_d1[0]),
    .link0_tx_clk(link_tx_clk[0]), .link0_tx_d0(link_tx_d0[0]), .link0_tx_d1(link_tx_d1[0]),
    .link1_rx_clk(link_rx_clk[1]), .link1_rx_d0(link_rx_d0[1]), .link1_rx_d1(link_rx_d1[1]),
    .link1_tx_clk(link_tx_clk[1]), .link1_tx_d0(link_tx_d0[1]), .link1_tx_d1(link_tx_d1[1]),
    .link2_rx_clk(link_rx_clk[2]), .link2_rx_d0(link_rx_d0[2]), .link2_rx_d1(link_rx_d1[2]),
    .link2_tx_clk(link_tx_clk[2]), .link2_tx_d0(link_tx_d0[2]), .link2_tx_d1(link_tx_d1[2]),
    .link3_rx_clk(link_rx_clk[3]), .link3_rx_d0(link_rx_d0[3]), .link3_rx_d1(link_rx_d1[3]),
    .link3_tx_clk(link_tx_clk[3]), .link3_tx_d0(link_tx_d0[3]), .link3_tx_d1(link_tx_d1[3]),
    .link4_rx_clk(link_rx_clk[4]), .link4_rx_d0(link_rx_d0[4]), .link4_rx_d1(link_rx_d1[4]),
    .link4_tx_clk(link_tx_clk[4]), .link4_tx_d0(link_tx_d0[4]), .link4_tx_d1(link_tx_d1[4]),
    .link5_rx_clk(link_rx_clk[5]), .link5_rx_d0(link_rx_d0[5]), .link5_rx_d1(link_rx_d1[5]),
    .link5_tx_clk(link_tx_clk[5]), .link5_tx_d0(link_tx_d0[5]), .link5_tx_d1(link_tx_d1[5]),
    .sc0_rxd(uart_line[0]), .sc0_txd(sc0_txd), .sc1_rxd(uart_line[1]), .sc1_txd(sc1_txd),
    .pps_in(1'b0), .disc_in(5'h00), .disc_out(disc_out)
  );

  // domain resets, and the time the last of them ends
  wire [4:0] domain_reset = {dut.rst_ctrl, dut.rst_core, dut.rst_eth, dut.rst_lw_l, dut.rst_lw_r};
  logic released = 1'b0;
  realtime released_at;

  initial begin
    wait (domain_reset === 5'b00000 && dut.pll_a_lock === 1'b1 && dut.pll_b_lock === 1'b1);
    released_at = $realtime;
    released = 1'b1;
  end

  // Frames for the RGMII receive pins: preamble, addresses, EtherType 0x88B5,
  // payload and FCS. A payload comes from a seed, so that the frame that
  // leaves can be compared with the one that came in, or from the
  // telecommand bytes for seed -1.
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next = crc ^ {24'h0, data};
    for (int b = 0; b < 8; b++) next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next = crc ^ {data, 8'h00};
    for (int b = 0; b < 8; b++) next = next[15] ? (next << 1) ^ 16'h1021 : next << 1;
    return next;
  endfunction

  function automatic logic [7:0] payload_byte(input int seed, input int index);
    return 8'(index * 37 + seed * 11 + 5);
  endfunction

  localparam int FRAME_BYTES = 1600;

  logic [7:0] packet_bytes [256];
  int         packet_length = 0;
  logic [7:0] send_buffer [4][FRAME_BYTES];
  int         send_length [4];
  int         send_requests [4];
  int         frames_sent [4];

  task automatic send_frame(input int port, input logic [47:0] destination, input logic [47:0] source,
                            input int seed, input int payload_length, input bit bad_fcs);
    logic [31:0] crc = 32'hFFFFFFFF;
    logic [7:0]  data;
    int          length = 8;
    while (frames_sent[port] != send_requests[port]) #10;
    for (int n = 0; n < 7; n++) send_buffer[port][n] = 8'h55;
    send_buffer[port][7] = 8'hD5;
    for (int n = 0; n < 14 + payload_length; n++) begin
      if (n < 6)       data = destination[8*(5-n) +: 8];
      else if (n < 12) data = source[8*(11-n) +: 8];
      else if (n == 12) data = 8'h88;
      else if (n == 13) data = 8'hB5;
      else if (seed < 0) data = packet_bytes[n-14];
      else             data = payload_byte(seed, n - 14);
      send_buffer[port][length++] = data;
      crc = crc32_step(crc, data);
    end
    crc = ~crc ^ (bad_fcs ? 32'h00000100 : 32'h0);
    for (int n = 0; n < 4; n++) send_buffer[port][length++] = crc[8*n +: 8];
    send_length[port] = length;
    send_requests[port]++;
  endtask

  for (genvar e = 0; e < 4; e++) begin : g_phy
    initial begin
      send_requests[e] = 0;
      frames_sent[e]   = 0;
      forever begin
        while (send_requests[e] == frames_sent[e]) #10;
        for (int n = 0; n < send_length[e]; n++) begin
          @(posedge phy_clock[e]);
          eth_rx_ctl[e] = 1'b1;
          eth_rxd[e]    = send_buffer[e][n][3:0];
          @(negedge phy_clock[e]);
          eth_rxd[e]    = send_buffer[e][n][7:4];
        end
        @(posedge phy_clock[e]);
        eth_rx_ctl[e] = 1'b0;
        eth_rxd[e]    = 4'h0;
        repeat (12) @(posedge phy_clock[e]);
        frames_sent[e]++;
      end
    end
  end

  // One minimum frame into each Ethernet port a few microseconds after the
  // release, from a source the empty CAM does not know: ports 0 and 2 with a
  // good FCS, ports 1 and 3 with a bad one. Each is dropped and counted.
  for (genvar e = 0; e < 4; e++) begin : g_unknown
    initial begin
      wait (released);
      #3000;
      send_frame(e, 48'h025252525252, 48'h101112131415, e, 46, e % 2);
    end
  end

  // Frames at the RGMII transmit pins, sampled 2 ns after each TXC edge as
  // the PHY does. Ethernet 1 must see the frame of flow 0 and Ethernet 3
  // the copies of flow 1 from link 0, each with the table's destination MAC
  // and the port's reset station MAC. Any other frame, or a bad one, fails.
  localparam logic [47:0] TABLE_MAC = 48'h0A000000002A;
  localparam int          PAYLOAD   = 46;

  int    frames_out [4];
  int    frames_bad [4];
  string frame_error [4];

  for (genvar e = 0; e < 4; e++) begin : g_mac
    logic [7:0]  bytes [FRAME_BYTES];
    int          count = 0;
    logic [3:0]  low;
    logic        low_enable = 1'b0;
    logic        rising;
    bit          control_error = 0;
    int          expected_seed;

    initial begin
      frames_out[e] = 0;
      frames_bad[e] = 0;
      frame_error[e] = "";
      expected_seed = e == 1 ? 0 : e == 3 ? 1 : -1;
    end

    task automatic check_frame;
      logic [31:0] crc = 32'hFFFFFFFF;
      int          start = 0;
      string       error = "";
      while (start < count && bytes[start] == 8'h55) start++;
      if (start == 0 || start > 7 || start >= count || bytes[start] != 8'hD5) error = "bad preamble";
      else if (control_error) error = "TX_CTL error inside the frame";
      else if (count - start - 1 != 14 + PAYLOAD + 4) error = $sformatf("%0d bytes", count - start - 1);
      else begin
        start++;
        for (int n = 0; n < 14 + PAYLOAD; n++) crc = crc32_step(crc, bytes[start + n]);
        crc = ~crc;
        if ({bytes[start+63], bytes[start+62], bytes[start+61], bytes[start+60]} != crc) error = "bad FCS";
        else if (expected_seed < 0) error = "no frame expected";
        else if ({bytes[start], bytes[start+1], bytes[start+2], bytes[start+3], bytes[start+4], bytes[start+5]}
                 != TABLE_MAC) error = "destination MAC";
        else if ({bytes[start+6], bytes[start+7], bytes[start+8], bytes[start+9], bytes[start+10], bytes[start+11]}
                 != {40'h0200000052, 8'(e)}) error = "source MAC";
        else if ({bytes[start+12], bytes[start+13]} != 16'h88B5) error = "EtherType";
        else
          for (int n = 0; n < PAYLOAD; n++)
            if (bytes[start + 14 + n] != payload_byte(expected_seed, n) && error == "")
              error = $sformatf("payload byte %0d", n);
      end
      if (error == "") frames_out[e]++;
      else begin
        if (frames_bad[e] == 0) frame_error[e] = $sformatf("%s at %0.3f us", error, $realtime / 1000.0);
        frames_bad[e]++;
      end
    endtask

    always @(eth_txc[e]) begin
      rising = eth_txc[e];
      #2.0;
      if (released) begin
        if (rising === 1'b1) begin
          low        = eth_txd[e];
          low_enable = eth_tx_ctl[e];
        end else if (low_enable === 1'b1) begin
          if (count < FRAME_BYTES) bytes[count] = {eth_txd[e], low};
          count++;
          if (eth_tx_ctl[e] !== 1'b1) control_error = 1;
        end else if (count > 0) begin
          check_frame();
          count = 0;
          control_error = 0;
        end
      end
    end
  end

  // Spacecraft-computer UARTs at 16 control cycles a bit, 320 ns
  localparam realtime BIT_TIME = 320.0;

  wire  [1:0] sc_txd = {sc1_txd, sc0_txd};

  logic [7:0] uart_bytes [2][512];
  int         uart_count [2];
  int         uart_errors [2];

  task automatic uart_send(input int port, input logic [7:0] data);
    uart_line[port] = 1'b0;
    #(BIT_TIME);
    for (int b = 0; b < 8; b++) begin
      uart_line[port] = data[b];
      #(BIT_TIME);
    end
    uart_line[port] = 1'b1;
    #(BIT_TIME);
  endtask

  for (genvar s = 0; s < 2; s++) begin : g_uart
    logic [7:0] data;

    initial begin
      uart_count[s]  = 0;
      uart_errors[s] = 0;
      wait (released);
      forever begin
        @(negedge sc_txd[s]);
        #(BIT_TIME / 2);
        if (sc_txd[s] !== 1'b0) uart_errors[s]++;
        for (int b = 0; b < 8; b++) begin
          #(BIT_TIME);
          data[b] = sc_txd[s];
        end
        #(BIT_TIME);
        if (sc_txd[s] !== 1'b1) uart_errors[s]++;
        if (uart_count[s] < 512) uart_bytes[s][uart_count[s]] = data;
        uart_count[s]++;
      end
    end
  end

  // Telecommands. The space packet is built in packet_bytes from its command
  // words, with the APID 0x7F0 that the default tables route to the control
  // port, and the expected reply beside it: a telemetry header with the
  // reply APID and sequence count, the spare bytes and the result words.
  logic [31:0] command [64];
  logic [31:0] result [64];
  logic [7:0]  reply_expected [2][256];
  int          reply_length [2];

  task automatic build_telecommand(input int words);
    packet_length = 8 + 4 * words;
    packet_bytes[0] = 8'h1F;
    packet_bytes[1] = 8'hF0;
    packet_bytes[2] = 8'hC0;
    packet_bytes[3] = 8'h00;
    packet_bytes[4] = 8'((packet_length - 7) >> 8);
    packet_bytes[5] = 8'(packet_length - 7);
    packet_bytes[6] = 8'h00;
    packet_bytes[7] = 8'h00;
    for (int w = 0; w < words; w++)
      for (int b = 0; b < 4; b++) packet_bytes[8 + 4*w + b] = command[w][8*(3-b) +: 8];
  endtask

  task automatic expect_reply(input int port, input logic [10:0] apid, input int count, input int words);
    int length = 8 + 4 * words;
    reply_length[port] = length;
    reply_expected[port][0] = {5'b00000, apid[10:8]};
    reply_expected[port][1] = apid[7:0];
    reply_expected[port][2] = {2'b11, 6'(count >> 8)};
    reply_expected[port][3] = 8'(count);
    reply_expected[port][4] = 8'((length - 7) >> 8);
    reply_expected[port][5] = 8'(length - 7);
    reply_expected[port][6] = 8'h00;
    reply_expected[port][7] = 8'h00;
    for (int w = 0; w < words; w++)
      for (int b = 0; b < 4; b++) reply_expected[port][8 + 4*w + b] = result[w][8*(3-b) +: 8];
  endtask

  // CAM entries of Ethernet 0: 31 for the ground station, which sends the
  // second telecommand, and 0 to 6 for flows 0 to 6 with routing IDs 0x100
  // to 0x106. Flow 0 goes to Ethernet 1 and flow k + 1 to link k, where the
  // loopback returns it with its routing ID, so it circulates on that link
  // until the run ends. Link 0 also passes each return to Ethernet 3.
  localparam logic [47:0] GROUND_MAC = 48'h02474E440000;
  localparam int          FLOWS      = 7;

  function automatic logic [47:0] flow_mac(input int flow);
    return {32'h02E00001, 16'h0100 + 16'(flow)};
  endfunction

  logic [1:0] telecommand_sent = '0;
  logic       traffic_sent = 1'b0;

  initial begin
    int          words;
    logic [15:0] crc;
    wait (released);

    // The bench sets the prime UART's divider to 16 in place of a write,
    // because the first telecommand at the reset rate of 434 would take
    // 4 ms of simulated time. The second UART is set by that telecommand.
    dut.control.globals.baud_divider[0] = 16'd16;
    #1000;

    // first telecommand, on spacecraft computer 0
    command[0] = 32'h100106C4;
    command[1] = 32'd16;
    command[2] = 32'h1002193E;
    command[3] = GROUND_MAC[47:16];
    command[4] = {1'b1, 4'b0, 11'h7E0, GROUND_MAC[15:0]};
    command[5] = 32'h10010FE0;
    command[6] = 32'h00001000;
    command[7] = 32'h20020000;
    words = 8;
    result[0] = 32'h000106C4;
    result[1] = 32'h0002193E;
    result[2] = 32'h00010FE0;
    result[3] = 32'h00020000;
    result[4] = 32'h52494D49;
    result[5] = 32'h00020000;
    expect_reply(0, 11'h7F1, 0, 6);
    build_telecommand(words);
    begin
      crc = 16'hFFFF;
      uart_send(0, 8'h1A);
      uart_send(0, 8'hCF);
      uart_send(0, 8'hFC);
      uart_send(0, 8'h1D);
      for (int n = 0; n < packet_length; n++) begin
        uart_send(0, packet_bytes[n]);
        crc = crc16_step(crc, packet_bytes[n]);
      end
      uart_send(0, crc[15:8]);
      uart_send(0, crc[7:0]);
    end
    telecommand_sent[0] = 1'b1;
    $display("telecommand 1 sent on spacecraft computer 0 at %0.3f us", $realtime / 1000.0);

    // Second telecommand, from the ground station on Ethernet 0 once the
    // first has run, which its reply shows. Its reply goes to spacecraft
    // computer 1, and it reads the port-up mask with every link up.
    wait (uart_count[0] > 0);
    $display("reply 1 started at %0.3f us", $realtime / 1000.0);
    command[0] = 32'h10010010;
    command[1] = 32'h000007F2;
    command[2] = 32'h100E1900;
    for (int f = 0; f < FLOWS; f++) begin
      command[3 + 2*f] = flow_mac(f) >> 16;
      command[4 + 2*f] = {1'b1, 4'b0, 11'h100 + 11'(f), 16'(flow_mac(f))};
    end
    command[17] = 32'h10070900;
    command[18] = 32'h00000002;
    command[19] = 32'h00000018;
    for (int k = 1; k < 6; k++) command[19 + k] = 32'h1 << (4 + k);
    command[25] = 32'h10021800;
    command[26] = TABLE_MAC[47:16];
    command[27] = TABLE_MAC[15:0];
    command[28] = 32'h20010003;
    words = 29;
    result[0] = 32'h00010010;
    result[1] = 32'h000E1900;
    result[2] = 32'h00070900;
    result[3] = 32'h00021800;
    result[4] = 32'h00010003;
    result[5] = 32'h00001FFF;
    expect_reply(1, 11'h7F2, 1, 6);
    build_telecommand(words);
    send_frame(0, 48'h020000005200, GROUND_MAC, -1, packet_length, 0);
    telecommand_sent[1] = 1'b1;
    $display("telecommand 2 queued on Ethernet 0 at %0.3f us", $realtime / 1000.0);

    // flows 0 to 6 once the second telecommand has run
    wait (uart_count[1] > 0);
    $display("reply 2 started at %0.3f us", $realtime / 1000.0);
    for (int f = 0; f < FLOWS; f++) send_frame(0, 48'h020000005200, flow_mac(f), f, PAYLOAD, 0);
    while (frames_sent[0] != send_requests[0]) #10;
    traffic_sent = 1'b1;
    $display("flows 0 to %0d sent on Ethernet 0 at %0.3f us", FLOWS - 1, $realtime / 1000.0);
  end

  // Counter events of the Ethernet ports and links, by cause, and the core's
  // events by source port
  int port_events [80];
  int core_events [104];
  wire [79:0]  port_event_bits = dut.cnt_event_port;
  wire [103:0] core_event_bits = dut.cnt_event_core;

  always @(posedge dut.clk_core) begin
    for (int p = 0; p < 10; p++)
      for (int c = 0; c < 8; c++)
        if (port_event_bits[8*p + c] === 1'b1) port_events[8*p + c]++;
    for (int p = 0; p < 13; p++)
      for (int c = 0; c < 8; c++)
        if (core_event_bits[8*p + c] === 1'b1) core_events[8*p + c]++;
  end

  // planted fault for the check's own test: an unknown on one port's egress ready
`ifdef FOUR_STATE_FAULT
  initial begin
    wait (released);
    #5000;
    force dut.eb_ready[2] = 1'bx;
    #100;
    release dut.eb_ready[2];
  end
`endif

  // Each signal is checked every nanosecond from the release on, off the
  // clock edges. The XOR reduction stands in for $isunknown, which Icarus
  // gets wrong above 32 bits.
  localparam int SIGNALS = 69;
  string      name    [SIGNALS];
  int         unknown [SIGNALS];
  realtime    first   [SIGNALS];
  string      value   [SIGNALS];
  int         samples = 0;

  task automatic sample(input int index, input string label, input logic unknown_now, input string text);
    name[index] = label;
    if (unknown_now) begin
      if (unknown[index] == 0) begin
        first[index] = $realtime;
        value[index] = text;
      end
      unknown[index]++;
    end
  endtask

`define SAMPLE(index, label, signal) sample(index, label, (^(signal)) === 1'bx, $sformatf("%h", signal))

  // A read address counts only while its enable is set. The full source
  // engines leave it at the slot RAM's output between reads, and that RAM is
  // never reset.
  logic [12:0][13:0] read_address;

  for (genvar p = 0; p < 13; p++) begin : g_read
    assign read_address[p] = dut.ib_rd_en[p] ? dut.ib_rd_addr[p] : '0;
  end

  // clock edges after the release, to show the check ran on live clocks
  int edges [7];
  wire [6:0] clocks = {dut.clk_core, dut.clk_eth, dut.clk_ctrl, dut.clk_lw_l, dut.clk_lw_r, dut.clk_lb_l, dut.clk_lb_r};
  for (genvar c = 0; c < 7; c++) begin : g_edges
    always @(posedge clocks[c]) if (released) edges[c]++;
  end

  always begin
    #0.137;
    if (released) begin
      samples++;

      // top-level outputs
      `SAMPLE(0, "eth_txc", eth_txc);
      `SAMPLE(1, "eth_tx_ctl", eth_tx_ctl);
      `SAMPLE(2, "eth_txd", eth_txd);
      `SAMPLE(3, "eth_mdc", eth_mdc);
      `SAMPLE(4, "eth_mdio (with pull-up)", eth_mdio);
      `SAMPLE(5, "eth_rst_n", eth_rst_n);
      `SAMPLE(6, "link_tx_clk", link_tx_clk);
      `SAMPLE(7, "link_tx_d0", link_tx_d0);
      `SAMPLE(8, "link_tx_d1", link_tx_d1);
      `SAMPLE(9, "sc0_txd", sc0_txd);
      `SAMPLE(10, "sc1_txd", sc1_txd);
      `SAMPLE(11, "disc_out", disc_out);

      // clocks, locks and resets
      `SAMPLE(12, "clocks", clocks);
      `SAMPLE(13, "pll_a_lock, pll_b_lock", {dut.pll_a_lock, dut.pll_b_lock});
      `SAMPLE(14, "domain resets", domain_reset);
      `SAMPLE(15, "eclk_stop, eclk_div_rst", {dut.eclk_stop, dut.eclk_div_rst});
      `SAMPLE(16, "soft_reset_req", dut.soft_reset_req);

      // port to core
      `SAMPLE(17, "ib_commit_ptr", dut.ib_commit_ptr);
      `SAMPLE(18, "ib_core_ready", dut.ib_core_ready);
      `SAMPLE(19, "eb_room", dut.eb_room);
      `SAMPLE(20, "eb_free_words", dut.eb_free_words);
      `SAMPLE(21, "eb_ready", dut.eb_ready);
      `SAMPLE(22, "port_up", dut.port_up);
      `SAMPLE(23, "cnt_event_port", dut.cnt_event_port);

      // core to port
      `SAMPLE(24, "ib_rd_en", dut.ib_rd_en);
      `SAMPLE(25, "ib_rd_addr while ib_rd_en", read_address);
      `SAMPLE(26, "ib_release_ptr", dut.ib_release_ptr);
      `SAMPLE(27, "eb_xb_valid", dut.eb_xb_valid);
      `SAMPLE(28, "cnt_event_core", dut.cnt_event_core);

      // route and MAC lookups, mission time
      `SAMPLE(29, "lk_req", dut.lk_req);
      `SAMPLE(30, "lk_ack", dut.lk_ack);
      `SAMPLE(31, "mac_req", dut.mac_req);
      `SAMPLE(32, "mac_ack", dut.mac_ack);
      `SAMPLE(33, "mission_time_core", dut.mission_time_core);

      // register buses
      `SAMPLE(34, "eth_reg_write, eth_reg_read", {dut.eth_reg_write, dut.eth_reg_read});
      `SAMPLE(35, "eth_reg_done", dut.eth_reg_done);
      `SAMPLE(36, "lwl_reg_write, lwl_reg_read", {dut.lwl_reg_write, dut.lwl_reg_read});
      `SAMPLE(37, "lwl_reg_done", dut.lwl_reg_done);
      `SAMPLE(38, "lwr_reg_write, lwr_reg_read", {dut.lwr_reg_write, dut.lwr_reg_read});
      `SAMPLE(39, "lwr_reg_done", dut.lwr_reg_done);
      `SAMPLE(40, "link_rb_write, link_rb_read", {dut.link_rb_write, dut.link_rb_read});
      `SAMPLE(41, "link_rb_done", dut.link_rb_done);
      `SAMPLE(42, "eth_port_done", dut.eth_port_done);

      // pad wrappers
      `SAMPLE(43, "link_tx_clock_on", dut.link_tx_clock_on);
      `SAMPLE(44, "link_tx_bits0, link_tx_bits1", {dut.link_tx_bits0, dut.link_tx_bits1});
      `SAMPLE(45, "eth_txctl_rise, eth_txctl_fall", {dut.eth_txctl_rise, dut.eth_txctl_fall});
      `SAMPLE(46, "eth_mdio_oe", dut.eth_mdio_oe);

      // scheduler, source engines and crossbar
      `SAMPLE(47, "core req_valid", dut.switching.req_valid);
      `SAMPLE(48, "core aged_valid", dut.switching.aged_valid);
      `SAMPLE(49, "core grant", dut.switching.grant);
      `SAMPLE(50, "core busy", dut.switching.busy);
      `SAMPLE(51, "core xb_load", dut.switching.xb_load);
      `SAMPLE(52, "core src_valid", dut.switching.src_valid);
      `SAMPLE(53, "core dst_end", dut.switching.dst_end);
      `SAMPLE(54, "core lk_want", dut.switching.lk_want);
      `SAMPLE(55, "core lk_take", dut.switching.lk_take);

      // link states
      `SAMPLE(56, "link 0 state", dut.g_link[0].port.state);
      `SAMPLE(57, "link 1 state", dut.g_link[1].port.state);
      `SAMPLE(58, "link 2 state", dut.g_link[2].port.state);
      `SAMPLE(59, "link 3 state", dut.g_link[3].port.state);
      `SAMPLE(60, "link 4 state", dut.g_link[4].port.state);
      `SAMPLE(61, "link 5 state", dut.g_link[5].port.state);

      // control ports toward the core
      `SAMPLE(62, "ctrl_ib_core_ready", dut.ctrl_ib_core_ready);
      `SAMPLE(63, "ctrl_eb_ready, ctrl_eb_room", {dut.ctrl_eb_ready, dut.ctrl_eb_room});
      `SAMPLE(64, "ctrl_port_up", dut.ctrl_port_up);
      `SAMPLE(65, "ctrl_ib_rd_en", dut.ctrl_ib_rd_en);

      // control unit's register bus and its local target
      `SAMPLE(66, "control rb_write, rb_read, rb_done", {dut.control.rb_write, dut.control.rb_read, dut.control.rb_done});
      `SAMPLE(67, "global_regs reg_write, reg_read, reg_done",
              {dut.control.globals.reg_write, dut.control.globals.reg_read, dut.control.globals.reg_done});

      // link enables, which take the control reset on the link word clock
      `SAMPLE(68, "link enable", {dut.g_link[0].port.enable, dut.g_link[1].port.enable, dut.g_link[2].port.enable,
                                  dut.g_link[3].port.enable, dut.g_link[4].port.enable, dut.g_link[5].port.enable});
    end
    #0.863;
  end

  // A reply must start with the sync marker and hold exactly the expected
  // space packet and its CRC-16.
  function automatic string reply_error(input int port);
    logic [15:0] crc = 16'hFFFF;
    int          length = reply_length[port];
    if (uart_errors[port] != 0) return $sformatf("%0d start or stop bit errors", uart_errors[port]);
    if (uart_count[port] != 4 + length + 2) return $sformatf("%0d bytes, expected %0d", uart_count[port], 4 + length + 2);
    if ({uart_bytes[port][0], uart_bytes[port][1], uart_bytes[port][2], uart_bytes[port][3]} != 32'h1ACFFC1D)
      return "no sync marker";
    for (int n = 0; n < length; n++) begin
      if (uart_bytes[port][4 + n] != reply_expected[port][n])
        return $sformatf("byte %0d of the space packet is %h, expected %h", n, uart_bytes[port][4 + n],
                         reply_expected[port][n]);
      crc = crc16_step(crc, uart_bytes[port][4 + n]);
    end
    if ({uart_bytes[port][4 + length], uart_bytes[port][5 + length]} != crc) return "bad CRC-16";
    return "";
  endfunction

  // verdict
  int failures = 0;

  initial begin
    for (int i = 0; i < SIGNALS; i++) unknown[i] = 0;
    for (int c = 0; c < 7; c++) edges[c] = 0;
    for (int p = 0; p < 10; p++)
      for (int c = 0; c < 8; c++) port_events[8*p + c] = 0;
    for (int p = 0; p < 13; p++)
      for (int c = 0; c < 8; c++) core_events[8*p + c] = 0;

    fork
      wait (released);
      #100000;
    join_any
    if (!released) begin
      $display("FAIL domain resets %b and PLL locks %b %b at %0.3f us, reset never released",
               domain_reset, dut.pll_a_lock, dut.pll_b_lock, $realtime / 1000.0);
      $display("FAIL tb_four_state");
      $finish;
    end
    $display("domain resets released at %0.3f us", released_at / 1000.0);

    #(RUN_US * 1000.0);

    // no unknown control signal
    for (int i = 0; i < SIGNALS; i++) begin
      if (name[i] == "") begin
        $display("FAIL signal %0d was never sampled", i);
        failures++;
      end else if (unknown[i] != 0) begin
        $display("FAIL %s unknown in %0d samples, first at %0.3f us as %s", name[i], unknown[i], first[i] / 1000.0, value[i]);
        failures++;
      end
    end
    for (int c = 0; c < 7; c++)
      if (edges[c] < 100) begin
        $display("FAIL clock %0d has %0d rising edges after the release", c, edges[c]);
        failures++;
      end

    // telecommands and their replies
    if (telecommand_sent != 2'b11 || !traffic_sent) begin
      $display("FAIL telecommands sent %b, flows sent %b", telecommand_sent, traffic_sent);
      failures++;
    end
    for (int s = 0; s < 2; s++)
      if (reply_error(s) != "") begin
        $display("FAIL reply on spacecraft computer %0d: %s", s, reply_error(s));
        failures++;
      end

    // Ethernet: the four dropped frames, the telecommand and the seven flows
    // in, one frame out on Ethernet 1 and the returns of link 0 on Ethernet 3
    for (int e = 0; e < 4; e++) begin
      logic [7:0] expected [8];
      for (int c = 0; c < 8; c++) expected[c] = 0;
      expected[e % 2 ? 2 : 7] = 1;
      if (e == 0) expected[0] = 1 + FLOWS;
      if (e == 1) expected[1] = 1;
      for (int c = 0; c < 8; c++)
        if (!(e == 3 && c == 1) && port_events[8*(e) + c] != expected[c]) begin
          $display("FAIL Ethernet %0d counted %0d events of cause %0d, expected %0d", e, port_events[8*(e) + c], c, expected[c]);
          failures++;
        end
      if (frames_bad[e] != 0) begin
        $display("FAIL Ethernet %0d sent %0d bad or unexpected frames, the first %s", e, frames_bad[e], frame_error[e]);
        failures++;
      end
    end
    if (frames_out[1] != 1 || frames_out[3] < 1 || port_events[8*(3) + 1] < 1) begin
      $display("FAIL frames out: Ethernet 1 %0d (expected 1), Ethernet 3 %0d (expected 1 or more)",
               frames_out[1], frames_out[3]);
      failures++;
    end

    // every link up, and at least two passes of its flow both ways
    for (int k = 0; k < 6; k++) begin
      if (port_events[8*(4 + k) + 0] < 2 || port_events[8*(4 + k) + 1] < 2) begin
        $display("FAIL link %0d committed %0d and sent %0d frames", k, port_events[8*(4 + k) + 0], port_events[8*(4 + k) + 1]);
        failures++;
      end
      for (int c = 2; c < 8; c++)
        if (port_events[8*(4 + k) + c] != 0) begin
          $display("FAIL link %0d counted %0d events of cause %0d", k, port_events[8*(4 + k) + c], c);
          failures++;
        end
    end
    if (dut.g_link[0].port.state !== 2 || dut.g_link[1].port.state !== 2 || dut.g_link[2].port.state !== 2 ||
        dut.g_link[3].port.state !== 2 || dut.g_link[4].port.state !== 2 || dut.g_link[5].port.state !== 2 ||
        dut.port_up !== 13'h1FFF) begin
      $display("FAIL links not all up at the end");
      failures++;
    end

    // no packet lost a destination or was cut in the core (causes 9 to 12 and 15)
    for (int p = 0; p < 13; p++)
      for (int c = 1; c < 8; c++)
        if ((c <= 4 || c == 7) && core_events[8*p + c] != 0) begin
          $display("FAIL port %0d counted %0d core events of cause %0d", p, core_events[8*p + c], 8 + c);
          failures++;
        end

    $display("Ethernet 0 to 3 frames committed %0d %0d %0d %0d, sent %0d %0d %0d %0d, good at the pins %0d %0d %0d %0d",
             port_events[8*(0) + 0], port_events[8*(1) + 0], port_events[8*(2) + 0], port_events[8*(3) + 0],
             port_events[8*(0) + 1], port_events[8*(1) + 1], port_events[8*(2) + 1], port_events[8*(3) + 1],
             frames_out[0], frames_out[1], frames_out[2], frames_out[3]);
    $display("links 0 to 5 frames committed %0d %0d %0d %0d %0d %0d, sent %0d %0d %0d %0d %0d %0d",
             port_events[8*(4) + 0], port_events[8*(5) + 0], port_events[8*(6) + 0], port_events[8*(7) + 0], port_events[8*(8) + 0],
             port_events[8*(9) + 0], port_events[8*(4) + 1], port_events[8*(5) + 1], port_events[8*(6) + 1], port_events[8*(7) + 1],
             port_events[8*(8) + 1], port_events[8*(9) + 1]);
    $display("core grants by source port: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             core_events[8*(0) + 0], core_events[8*(1) + 0], core_events[8*(2) + 0], core_events[8*(3) + 0], core_events[8*(4) + 0],
             core_events[8*(5) + 0], core_events[8*(6) + 0], core_events[8*(7) + 0], core_events[8*(8) + 0], core_events[8*(9) + 0],
             core_events[8*(10) + 0], core_events[8*(11) + 0], core_events[8*(12) + 0]);
    $display("UART bytes received: %0d on spacecraft computer 0, %0d on 1", uart_count[0], uart_count[1]);
    $display("link states at the end: %0d %0d %0d %0d %0d %0d, port_up %b",
             dut.g_link[0].port.state, dut.g_link[1].port.state, dut.g_link[2].port.state,
             dut.g_link[3].port.state, dut.g_link[4].port.state, dut.g_link[5].port.state, dut.port_up);
    $display("%0d signal groups checked in %0d samples over %0d us after the release", SIGNALS, samples, RUN_US);
    $display("%s tb_four_state", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
