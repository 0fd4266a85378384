// Unit testbench for ctrl_unit: telecommands over the control port, space
// packets in and out of the UARTs, housekeeping, mission time, the bridges to
// the other clock domains and the counters under simultaneous events
module tb_ctrl_unit;

  import ctrl_pkg::*;

  parameter int SEED = 1;

  // clocks and resets
  logic clk_ctrl = 0, clk_core = 0, clk_eth = 0, clk_lw_l = 0, clk_lw_r = 0;
  logic rst_ctrl = 1, rst_core = 1, rst_eth = 1, rst_lw_l = 1, rst_lw_r = 1;

  always #10.0  clk_ctrl = ~clk_ctrl;
  always #5.555 clk_core = ~clk_core;
  always #4.0   clk_eth  = ~clk_eth;
  always #4.1   clk_lw_l = ~clk_lw_l;
  always #3.9   clk_lw_r = ~clk_lw_r;

  // pins
  logic       sc0_rxd = 1, sc1_rxd = 1;
  logic       sc0_txd, sc1_txd;
  logic       pps_in = 0;
  logic [4:0] disc_in = 5'h15;
  logic [4:0] disc_out;
  logic [3:0] soft_reset_req;

  // core side
  logic             lk_req = 0;
  logic [10:0]      lk_rid = '0;
  logic             lk_ack;
  logic [17:0]      lk_entry;
  logic [3:0]       mac_req = '0;
  logic [3:0][10:0] mac_rid = '0;
  logic [3:0]       mac_ack;
  logic [3:0][47:0] mac_addr;
  logic [63:0]      mission_time_core;
  logic [12:0]      port_up_all;
  logic [9:0][7:0]  cnt_event_port = '0;
  logic [12:0][7:0] cnt_event_core = '0;
  logic [3:0][3:0]  cnt_event_eth = '0;

  logic [2:0]       ib_rd_en = '0;
  logic [2:0][8:0]  ib_rd_addr = '0;
  logic [2:0][35:0] ib_rd_word;
  logic [2:0][9:0]  ib_commit_ptr;
  logic [2:0][9:0]  ib_release_ptr = '0;
  logic [2:0]       ib_core_ready;
  logic [2:0]       eb_xb_valid = '0;
  logic [2:0][35:0] eb_xb_word = '0;
  logic [2:0]       eb_room;
  logic [2:0][9:0]  eb_free_words;
  logic [2:0]       eb_ready;
  logic [2:0]       port_up;

  // register buses to the other domains
  logic [15:0] eth_reg_addr, lwl_reg_addr, lwr_reg_addr;
  logic [31:0] eth_reg_wdata, lwl_reg_wdata, lwr_reg_wdata;
  logic        eth_reg_write, lwl_reg_write, lwr_reg_write;
  logic        eth_reg_read, lwl_reg_read, lwr_reg_read;
  logic [31:0] eth_reg_rdata, lwl_reg_rdata, lwr_reg_rdata;
  logic        eth_reg_done, lwl_reg_done, lwr_reg_done;

  assign port_up_all = {port_up, 10'h3FF};

  ctrl_unit dut (.*);

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // reset controller: a soft reset request holds its domain for 20 of its cycles
  task automatic hold_reset(input int domain, input int cycles);
    case (domain)
      0: begin rst_core = 1; repeat (cycles) @(posedge clk_core); @(negedge clk_core); rst_core = 0; end
      1: begin rst_eth  = 1; repeat (cycles) @(posedge clk_eth);  @(negedge clk_eth);  rst_eth  = 0; end
      2: begin rst_lw_l = 1; repeat (cycles) @(posedge clk_lw_l); @(negedge clk_lw_l); rst_lw_l = 0; end
      default: begin rst_lw_r = 1; repeat (cycles) @(posedge clk_lw_r); @(negedge clk_lw_r); rst_lw_r = 0; end
    endcase
  endtask

  int soft_resets [4] = '{0, 0, 0, 0};

  always @(posedge clk_ctrl) begin
    for (int d = 0; d < 4; d++) begin
      if (soft_reset_req[d]) begin
        soft_resets[d]++;
        fork
          automatic int dd = d;
          hold_reset(dd, 20);
        join_none
      end
    end
  end

  // register slaves in the Ethernet and link domains: a plain register file
  // that answers two cycles after each strobe
  logic [31:0] eth_file [0:1023];
  logic [31:0] lwl_file [0:1023];
  logic [31:0] lwr_file [0:1023];

  function automatic int file_index(input logic [15:0] address);
    return (address >= 16'h1900) ? 256 + int'(address - 16'h1900) : int'(address & 16'h03FF);
  endfunction

  logic [1:0] eth_pipe = '0, lwl_pipe = '0, lwr_pipe = '0;
  logic [31:0] eth_q, lwl_q, lwr_q;

  always @(posedge clk_eth) begin
    eth_pipe <= {eth_pipe[0], eth_reg_write || eth_reg_read};
    if (eth_reg_write) eth_file[file_index(eth_reg_addr)] <= eth_reg_wdata;
    if (eth_reg_read)  eth_q <= eth_file[file_index(eth_reg_addr)];
  end
  assign eth_reg_done  = eth_pipe[1];
  assign eth_reg_rdata = eth_pipe[1] ? eth_q : '0;

  always @(posedge clk_lw_l) begin
    lwl_pipe <= {lwl_pipe[0], lwl_reg_write || lwl_reg_read};
    if (lwl_reg_write) lwl_file[file_index(lwl_reg_addr)] <= lwl_reg_wdata;
    if (lwl_reg_read)  lwl_q <= lwl_file[file_index(lwl_reg_addr)];
  end
  assign lwl_reg_done  = lwl_pipe[1];
  assign lwl_reg_rdata = lwl_pipe[1] ? lwl_q : '0;

  always @(posedge clk_lw_r) begin
    lwr_pipe <= {lwr_pipe[0], lwr_reg_write || lwr_reg_read};
    if (lwr_reg_write) lwr_file[file_index(lwr_reg_addr)] <= lwr_reg_wdata;
    if (lwr_reg_read)  lwr_q <= lwr_file[file_index(lwr_reg_addr)];
  end
  assign lwr_reg_done  = lwr_pipe[1];
  assign lwr_reg_rdata = lwr_pipe[1] ? lwr_q : '0;

  // core side of the ingress buffers: every committed packet is read out
  bit hold_reader [3] = '{0, 0, 0};

  // one queue per port, because arrays of queues are not reliable in every
  // simulator
  typedef logic [35:0] word_t;
  word_t received_0 [$], received_1 [$], received_2 [$];
  int    lengths_0 [$], lengths_1 [$], lengths_2 [$];

  function automatic void push_word(input int p, input word_t w);
    case (p)
      0: received_0.push_back(w);
      1: received_1.push_back(w);
      default: received_2.push_back(w);
    endcase
  endfunction

  function automatic void push_length(input int p, input int n);
    case (p)
      0: lengths_0.push_back(n);
      1: lengths_1.push_back(n);
      default: lengths_2.push_back(n);
    endcase
  endfunction

  function automatic int packets_waiting(input int p);
    case (p)
      0: return lengths_0.size();
      1: return lengths_1.size();
      default: return lengths_2.size();
    endcase
  endfunction

  function automatic int pop_length(input int p);
    case (p)
      0: return lengths_0.pop_front();
      1: return lengths_1.pop_front();
      default: return lengths_2.pop_front();
    endcase
  endfunction

  function automatic word_t pop_word(input int p);
    case (p)
      0: return received_0.pop_front();
      1: return received_1.pop_front();
      default: return received_2.pop_front();
    endcase
  endfunction

  for (genvar p = 0; p < 3; p++) begin : g_reader
    initial begin
      logic [9:0] read_ptr;
      int words;
      read_ptr = '0;
      forever begin
        @(negedge clk_core);
        if (rst_core || !ib_core_ready[p]) begin
          read_ptr = '0;
          ib_release_ptr[p] = '0;
        end else if (ib_commit_ptr[p] != read_ptr && !hold_reader[p]) begin
          words = 0;
          forever begin
            ib_rd_en[p]   = 1;
            ib_rd_addr[p] = read_ptr[8:0];
            @(negedge clk_core);
            ib_rd_en[p] = 0;
            // the buffer answers one cycle short of the engines' read latency
            repeat (rtr_pkg::IB_READ_LATENCY - 2) @(negedge clk_core);
            push_word(p, ib_rd_word[p]);
            words++;
            read_ptr = (read_ptr[8:0] == 9'h1FF) ? {~read_ptr[9], 9'h000} : read_ptr + 1'b1;
            if (ib_rd_word[p][33]) break;
          end
          push_length(p, words);
          ib_release_ptr[p] = read_ptr;
        end
      end
    end
  end

  task automatic take_packet(input int p, ref word_t words [$], input int timeout_us = 2000);
    int waited = 0;
    int length;
    words.delete();
    while (packets_waiting(p) == 0 && waited < timeout_us * 90) begin
      @(negedge clk_core);
      waited++;
    end
    if (packets_waiting(p) == 0) return;
    length = pop_length(p);
    for (int i = 0; i < length; i++) words.push_back(pop_word(p));
  endtask

  // crossbar side of the egress buffers
  task automatic send_packet(input int p, input word_t words [$]);
    while (!eb_ready[p]) @(negedge clk_core);
    foreach (words[i]) begin
      @(negedge clk_core);
      eb_xb_valid[p] = 1;
      eb_xb_word[p]  = words[i];
    end
    @(negedge clk_core);
    eb_xb_valid[p] = 0;
    eb_xb_word[p]  = '0;
  endtask

  // a router packet from its header fields and payload bytes
  function automatic void make_packet(input logic [10:0] rid, input logic [3:0] source, input logic [7:0] bytes [$],
                                      ref word_t words [$]);
    int length;
    length = 12 + bytes.size();
    words.delete();
    words.push_back({4'b0001, rid, source, 3'b000, 14'(length)});
    words.push_back('0);
    words.push_back('0);
    for (int i = 0; i < bytes.size(); i += 4) begin
      logic [31:0] data;
      int valid;
      data = '0;
      valid = (bytes.size() - i >= 4) ? 4 : bytes.size() - i;
      for (int b = 0; b < valid; b++) data[31 - 8 * b -: 8] = bytes[i + b];
      words.push_back({2'(valid % 4), 1'b0, 1'b0, data});
    end
    words[words.size() - 1][33] = 1;
  endfunction

  function automatic logic [15:0] crc16(input logic [7:0] bytes [$]);
    logic [15:0] crc = 16'hFFFF;
    foreach (bytes[i]) crc = crc16_byte(crc, bytes[i]);
    return crc;
  endfunction

  function automatic void space_packet(input logic [10:0] apid, input int data_bytes, input int seed,
                                       ref logic [7:0] bytes [$]);
    bytes.delete();
    bytes.push_back({3'b000, 1'b1, 1'b0, apid[10:8]});
    bytes.push_back(apid[7:0]);
    bytes.push_back(8'hC0);
    bytes.push_back(8'(seed));
    bytes.push_back(8'((data_bytes - 1) >> 8));
    bytes.push_back(8'(data_bytes - 1));
    for (int i = 0; i < data_bytes; i++) bytes.push_back(8'(seed * 7 + i * 13));
  endfunction

  // telecommands
  bit verbose = 0;
  initial verbose = $test$plusargs("verbose");

  logic [4:0] decoder_state = '0;
  always @(posedge clk_ctrl) begin
    if (verbose && dut.control.state != decoder_state)
      $display("%t decoder state %0d, results %0d", $time, dut.control.state, dut.control.used);
    decoder_state <= dut.control.state;
  end

  task automatic run_tc(input logic [3:0] source, input logic [31:0] commands [$], ref logic [31:0] results [$],
                        output bit replied, input logic [10:0] expected_rid = 11'h7FF);
    logic [7:0] bytes [$];
    word_t packet [$];
    word_t reply [$];
    int length;
    for (int i = 0; i < 8; i++) bytes.push_back(8'(i == 1 ? 8'hF0 : 0));
    foreach (commands[i]) for (int b = 3; b >= 0; b--) bytes.push_back(commands[i][8 * b +: 8]);
    make_packet(11'h7F0, source, bytes, packet);
    send_packet(2, packet);
    take_packet(2, reply, 3000);
    results.delete();
    replied = reply.size() != 0;
    if (verbose) begin
      $display("%t reply of %0d words", $time, reply.size());
      foreach (reply[i]) $display("  %0d: %09x", i, reply[i]);
    end
    if (!replied) return;
    length = reply[0][13:0];
    check(reply[0][32] && reply[0][20:17] == 4'd12, "reply header has sop and source port 12");
    check(length == 12 + 4 * (reply.size() - 3), $sformatf("reply length field %0d for %0d words", length, reply.size()));
    if (expected_rid != 11'h7FF) check(reply[0][31:21] == expected_rid, $sformatf("reply routing ID %03x", reply[0][31:21]));
    check(reply[3][31:16] == {3'b000, 1'b0, 1'b0, reply[0][31:21]} && reply[3][15:14] == 2'b11,
          "reply prefix carries the routing ID as APID");
    check(reply[4][31:16] == 16'(length - 12 - 7) && reply[4][15:0] == 0, "reply prefix data length");
    for (int i = 5; i < reply.size(); i++) results.push_back(reply[i][31:0]);
  endtask

  function automatic logic [31:0] command(input logic [3:0] opcode, input int count, input logic [15:0] address);
    return {opcode, 12'(count), address};
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] results [$];
    bit replied;
    run_tc(4'd0, '{command(OP_WRITE, 1, address), data}, results, replied);
    check(replied && results.size() == 1 && results[0] == command(STATUS_OK, 1, address),
          $sformatf("write of %04x", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [31:0] results [$];
    bit replied;
    run_tc(4'd0, '{command(OP_READ, 1, address)}, results, replied);
    check(replied && results.size() == 2 && results[0] == command(STATUS_OK, 1, address),
          $sformatf("read of %04x", address));
    data = (results.size() == 2) ? results[1] : 'x;
  endtask

  // UART pins
  int  divider [2] = '{434, 434};
  real far_rate = 1.0;
  logic [7:0] uart_out_0 [$], uart_out_1 [$];

  task automatic uart_send(input int sc, input logic [7:0] data, input bit bad_stop = 0);
    logic [9:0] frame;
    frame = {!bad_stop, data, 1'b0};
    for (int b = 0; b < 10; b++) begin
      if (sc == 0) sc0_rxd = frame[b];
      else         sc1_rxd = frame[b];
      #(divider[sc] * 20 / far_rate);
    end
    if (sc == 0) sc0_rxd = 1;
    else         sc1_rxd = 1;
  endtask

  task automatic uart_frame(input int sc, input logic [7:0] space [$], input bit bad_crc = 0);
    logic [15:0] crc;
    crc = crc16(space) ^ (bad_crc ? 16'h0100 : 16'h0000);
    for (int b = 3; b >= 0; b--) uart_send(sc, SYNC_MARKER[8 * b +: 8]);
    foreach (space[i]) uart_send(sc, space[i]);
    uart_send(sc, crc[15:8]);
    uart_send(sc, crc[7:0]);
  endtask

  for (genvar s = 0; s < 2; s++) begin : g_uart_monitor
    initial begin
      logic [7:0] data;
      forever begin
        @(negedge (s == 0 ? sc0_txd : sc1_txd));
        #(divider[s] * 20 * 3 / 2);
        for (int b = 0; b < 8; b++) begin
          data[b] = (s == 0) ? sc0_txd : sc1_txd;
          #(divider[s] * 20);
        end
        check((s == 0) ? sc0_txd : sc1_txd, "UART stop bit");
        if (s == 0) uart_out_0.push_back(data);
        else        uart_out_1.push_back(data);
      end
    end
  end

  // counters through telecommands
  task automatic read_counter(input int port, input int cause, output logic [31:0] value);
    reg_read(REG_COUNTERS + 16'(port * 16 + cause), value);
  endtask

  // main sequence
  logic [31:0] data;
  logic [31:0] results [$];
  bit          replied;
  int          seed = SEED;
  int          tests;
  int          only = 0;

  initial begin
    for (int i = 0; i < 1024; i++) begin
      eth_file[i] = '0;
      lwl_file[i] = '0;
      lwr_file[i] = '0;
    end

    #200;
    rst_ctrl = 0;
    #100;
    rst_core = 0;
    rst_eth  = 0;
    rst_lw_l = 0;
    rst_lw_r = 0;
    repeat (20) @(negedge clk_ctrl);

    // +tests=N runs the first N tests, +only=N the Nth alone
    if (!$value$plusargs("tests=%d", tests)) tests = 13;
    if ($value$plusargs("only=%d", only)) tests = 0;
    if (tests > 0)  test_defaults();
    if (tests > 1)  test_status_codes();
    if (tests > 2)  test_tables();
    if (tests > 3)  test_bridges_and_reset();
    if (tests > 4)  test_counters_together();
    if (tests > 5)  test_uart_in();
    if (tests > 6)  test_uart_out();
    if (tests > 7)  test_time();
    if (tests > 8)  test_housekeeping();
    if (tests > 9)  test_back_to_back();
    if (tests > 10) test_core_reset_telecommand();
    if (tests > 11 || only == 12) test_uart_cut();
    if (tests > 12 || only == 13) test_egress_abort();

    $display("%0d checks", checks);
    if (errors == 0) $display("PASS tb_ctrl_unit");
    else             $display("FAIL tb_ctrl_unit (%0d errors)", errors);
    $finish;
  end

  // reset values and the identity registers
  task automatic test_defaults();
    logic [31:0] expected [16];
    run_tc(4'd10, '{command(OP_READ, 11, 16'h0000), command(OP_READ, 13, REG_REPLY_RID)}, results, replied, 11'h7F1);
    check(replied && results.size() == 26, "default read of the global registers");
    if (results.size() == 26) begin
      check(results[1] == ID_VALUE, "ID");
      check(results[2] == VERSION_VALUE, "version");
      check(results[3] == 0, "domain reset idle");
      check(results[4][12:0] == 13'h1FFF, $sformatf("port-up mask %04x", results[4]));
      check(results[5][4:0] == 5'h15, "discrete inputs");
      check(results[6] == 0, "discrete outputs after reset");
      check(results[11] == 0, "scratch after reset");
      check(results[12] == command(STATUS_OK, 13, REG_REPLY_RID), "reply routing ID read");
      check(results[13 + 10] == 32'h7F1 && results[13 + 11] == 32'h7F2 && results[13] == 0, "reply routing ID defaults");
    end
    run_tc(4'd11, '{command(OP_READ, 3, REG_CTRL_SETTINGS), command(OP_READ, 1, REG_SC0_SETTINGS + 16'h4),
                    command(OP_READ, 1, REG_SC1_SETTINGS)}, results, replied, 11'h7F2);
    check(replied && results.size() == 8, "default settings read");
    if (results.size() == 8) begin
      check(results[1] == 1 && results[2] == 1000 && results[3] == 32'h7F3, "housekeeping defaults");
      check(results[5] == 434, "baud divider default");
      check(results[7] == 1, "port 11 enabled");
    end
    reg_read(16'h0800 + 16'h7F0, data);
    check(data == 32'h01000, "default route of the telecommand ID");
    reg_read(16'h1000 + 16'h7F0, data);
    check(data == 32'hFF0, "default APID entry");
  endtask

  // every status the decoder gives
  task automatic test_status_codes();
    // read-only, unmapped and wrapping addresses
    run_tc(4'd0, '{command(OP_WRITE, 1, REG_ID), 32'h1,
                   command(OP_READ, 2, 16'h000F),
                   command(OP_READ, 2, 16'hFFFF),
                   command(OP_WRITE, 2, REG_SCRATCH), 32'hAAAA_5555, 32'h1234,
                   command(OP_READ, 1, REG_SCRATCH)}, results, replied);
    check(replied && results.size() == 6, $sformatf("status reply has %0d words", results.size()));
    if (results.size() == 6) begin
      check(results[0] == command(STATUS_BAD_ADDRESS, 1, REG_ID), "write to a read-only register");
      check(results[1] == command(STATUS_BAD_ADDRESS, 2, 16'h000F), "read of an unmapped address");
      check(results[2] == command(STATUS_BAD_ADDRESS, 2, 16'hFFFF), "range past 0xFFFF");
      check(results[3] == command(STATUS_BAD_ADDRESS, 2, REG_SCRATCH), "write running into an unmapped word");
      check(results[4] == command(STATUS_OK, 1, REG_SCRATCH) && results[5] == 0, "nothing of a bad write lands");
    end

    // bad command stops decoding
    run_tc(4'd0, '{command(4'd7, 1, REG_ID), command(OP_READ, 1, REG_ID)}, results, replied);
    check(replied && results.size() == 1 && results[0] == command(STATUS_BAD_COMMAND, 1, REG_ID), "bad opcode");
    run_tc(4'd0, '{command(OP_READ, 0, REG_ID)}, results, replied);
    check(replied && results.size() == 1 && results[0][31:28] == STATUS_BAD_COMMAND, "count of zero");
    run_tc(4'd0, '{command(OP_READ, 256, REG_ID)}, results, replied);
    check(replied && results.size() == 1 && results[0][31:28] == STATUS_BAD_COMMAND, "count above 255");

    // truncated write
    run_tc(4'd0, '{command(OP_WRITE, 1, REG_SCRATCH), 32'h77, command(OP_WRITE, 3, REG_SCRATCH), 32'h1}, results, replied);
    check(replied && results.size() == 2 && results[1] == command(STATUS_TRUNCATED, 3, REG_SCRATCH), "truncated write");
    reg_read(REG_SCRATCH, data);
    check(data == 32'h77, "a truncated write writes nothing");

    // reply full: 251 result words at most
    run_tc(4'd0, '{command(OP_READ, 200, REG_ROUTE), command(OP_READ, 50, REG_ROUTE),
                   command(OP_READ, 1, REG_ID)}, results, replied);
    check(replied && results.size() == 202, $sformatf("full reply has %0d words", results.size()));
    if (results.size() == 202) begin
      check(results[0] == command(STATUS_OK, 200, REG_ROUTE), "full reply keeps its earlier results");
      check(results[201] == command(STATUS_REPLY_FULL, 50, REG_ROUTE), "reply full status, and decoding stops");
    end
    run_tc(4'd0, '{command(OP_READ, 249, REG_ROUTE), command(OP_READ, 1, REG_ID), command(OP_READ, 1, REG_ID)},
           results, replied);
    check(replied && results.size() == 251 && results[250] == command(STATUS_REPLY_FULL, 1, REG_ID),
          "the last free word takes the reply-full result");

    // a telecommand from the control port itself is discarded
    begin
      logic [31:0] earlier, later;
      read_counter(12, CP_FROM_ITSELF, earlier);
      run_tc(4'd12, '{command(OP_READ, 1, REG_ID)}, results, replied);
      check(!replied, "a telecommand from port 12 gets no reply");
      read_counter(12, CP_FROM_ITSELF, later);
      check(later == earlier + 1, "a telecommand from port 12 is counted");
    end
  endtask

  // write and read back every table entry
  task automatic test_tables();
    logic [31:0] route_values [2048];
    logic [31:0] apid_values [2048];
    logic [47:0] macs [32];
    logic [31:0] commands [$];

    for (int i = 0; i < 2048; i++) begin
      route_values[i] = 32'($urandom(seed + i)) & 32'h3FFFF;
      apid_values[i]  = 32'($urandom(seed + 4096 + i)) & 32'hFFF;
    end
    // keep the default telecommand path, which the later tests use
    route_values[11'h7F0] = 32'h01000;
    route_values[11'h7F1] = 32'h00400;
    route_values[11'h7F2] = 32'h00800;
    route_values[11'h7F3] = 32'h00C00;
    apid_values[11'h7F0]  = 32'hFF0;

    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int start = 0; start < 2048; start += 250) begin
        int n = (2048 - start < 250) ? 2048 - start : 250;
        logic [15:0] base = (table_index == 0) ? REG_ROUTE : REG_APID;
        commands.delete();
        commands.push_back(command(OP_WRITE, n, base + 16'(start)));
        for (int i = 0; i < n; i++)
          // unused high bits are set, and must read back as zero
          commands.push_back(table_index == 0 ? route_values[start + i] | 32'hFFFC_0000
                                              : apid_values[start + i] | 32'hFFFF_F000);
        run_tc(4'd0, commands, results, replied);
        check(replied && results.size() == 1 && results[0][31:28] == STATUS_OK, "table write block");
      end
      for (int start = 0; start < 2048; start += 250) begin
        int n = (2048 - start < 250) ? 2048 - start : 250;
        logic [15:0] base = (table_index == 0) ? REG_ROUTE : REG_APID;
        run_tc(4'd0, '{command(OP_READ, n, base + 16'(start))}, results, replied);
        check(replied && results.size() == n + 1, "table read block");
        for (int i = 0; i < n && i + 1 < results.size(); i++) begin
          logic [31:0] expected = (table_index == 0) ? route_values[start + i] : apid_values[start + i];
          if (results[i + 1] != expected) begin
            check(0, $sformatf("table %0d entry %03x reads %08x, wrote %08x", table_index, start + i, results[i + 1], expected));
            break;
          end
        end
      end
    end

    // destination MAC table, the high word staged
    commands.delete();
    commands.push_back(command(OP_WRITE, 64, REG_DEST_MAC));
    for (int n = 0; n < 32; n++) begin
      macs[n] = {16'($urandom(seed + 100 + n)), 32'($urandom(seed + 200 + n))};
      commands.push_back(macs[n][47:16]);
      commands.push_back({16'hFFFF, macs[n][15:0]});
    end
    run_tc(4'd0, commands, results, replied);
    check(replied && results.size() == 1 && results[0][31:28] == STATUS_OK, "MAC table write");
    run_tc(4'd0, '{command(OP_READ, 64, REG_DEST_MAC)}, results, replied);
    check(replied && results.size() == 65, "MAC table read");
    for (int n = 0; n < 32 && results.size() == 65; n++)
      check(results[1 + 2 * n] == macs[n][47:16] && results[2 + 2 * n] == {16'h0, macs[n][15:0]},
            $sformatf("MAC entry %0d", n));

    // the core's lookups see what the telecommands wrote
    for (int n = 0; n < 16; n++) begin
      logic [10:0] rid = 11'($urandom(seed + 300 + n));
      @(negedge clk_core);
      lk_req = 1;
      lk_rid = rid;
      @(negedge clk_core);
      lk_req = 0;
      @(negedge clk_core);
      check(lk_ack && lk_entry == route_values[rid][17:0], $sformatf("header lookup of %03x", rid));
      mac_rid[n % 4] = rid;
      mac_req[n % 4] = 1;
      while (!mac_ack[n % 4]) @(negedge clk_core);
      mac_req[n % 4] = 0;
      check(mac_addr[n % 4] == macs[route_values[rid][17:13]], $sformatf("MAC lookup of %03x", rid));
    end

    // restore zero entries apart from the defaults, for the UART tests
    for (int start = 0; start < 2048; start += 250) begin
      int n = (2048 - start < 250) ? 2048 - start : 250;
      commands.delete();
      commands.push_back(command(OP_WRITE, n, REG_APID + 16'(start)));
      for (int i = 0; i < n; i++) commands.push_back((start + i == 11'h7F0) ? 32'hFF0 : 32'h0);
      run_tc(4'd0, commands, results, replied);
    end
  endtask

  // the Ethernet and link bridges, and a domain in reset
  task automatic test_bridges_and_reset();
    run_tc(4'd0, '{command(OP_WRITE, 4, 16'h0400), 32'h1, 32'h0200_0000, 32'h5200, 32'h88B5,
                   command(OP_WRITE, 1, 16'h0500), 32'h0,
                   command(OP_WRITE, 1, 16'h0640), 32'h1,
                   command(OP_WRITE, 2, 16'h1902), 32'hDEAD_BEEF, 32'h8123_4567,
                   command(OP_READ, 4, 16'h0400), command(OP_READ, 1, 16'h0500), command(OP_READ, 1, 16'h0640),
                   command(OP_READ, 2, 16'h1902),
                   command(OP_WRITE, 1, 16'h0508), 32'h0,
                   command(OP_READ, 1, 16'h0501)}, results, replied);
    check(replied && results.size() == 18, $sformatf("bridge reply has %0d words", results.size()));
    if (results.size() == 18) begin
      check(results[5] == 1 && results[6] == 32'h0200_0000 && results[7] == 32'h5200 && results[8] == 32'h88B5,
            "Ethernet settings through the bridge");
      check(results[9] == command(STATUS_OK, 1, 16'h0500) && results[10] == 0, "left link settings");
      check(results[12] == 1, "right link settings");
      check(results[14] == 32'hDEAD_BEEF && results[15] == 32'h8123_4567, "CAM through the bridge");
      check(results[16][31:28] == STATUS_BAD_ADDRESS, "write to a link status register");
      check(results[17][31:28] == STATUS_BAD_ADDRESS, "read of an unmapped link offset");
    end
    check(lwr_file[16'h0640 & 16'h03FF] == 1 && lwl_file[0] == 32'h0 && eth_file[0] == 1, "bridged writes landed");

    // a domain held in reset answers with status 5, and nothing is written
    fork
      hold_reset(1, 4000);
      begin
        #2000;
        run_tc(4'd0, '{command(OP_WRITE, 1, 16'h0403), 32'h1234, command(OP_READ, 1, REG_SCRATCH)}, results, replied);
      end
    join
    check(replied && results.size() == 3 && results[0] == command(STATUS_NO_RESPONSE, 1, 16'h0403),
          "access to a domain in reset");
    check(eth_file[3] == 32'h88B5, "no write reaches a domain in reset");

    // the domain reset register starts a reset and shows it until it ends
    run_tc(4'd0, '{command(OP_WRITE, 1, REG_DOMAIN_RESET), 32'h2, command(OP_READ, 1, REG_DOMAIN_RESET)}, results, replied);
    check(replied && results.size() == 3 && results[2] == 32'h2, "domain reset bit reads 1 while the reset runs");
    #3000;
    reg_read(REG_DOMAIN_RESET, data);
    check(data == 0 && soft_resets[1] == 1, "domain reset bit clears after the reset");

    // access in the first cycles after the reset ends
    fork
      hold_reset(2, 40);
      begin
        while (!rst_lw_l) #1;
        while (rst_lw_l) #1;
        while (!dut.lwl_ready) @(posedge clk_ctrl);
        run_tc(4'd0, '{command(OP_READ, 1, 16'h0500)}, results, replied);
      end
    join
    check(replied && results.size() == 2 && results[0][31:28] == STATUS_OK, "access right after a reset ends");
  endtask

  // every counter input at once, and reads while they count
  task automatic test_counters_together();
    logic [31:0] earlier [224];
    logic [31:0] later [224];
    int pulses [224];
    for (int i = 0; i < 224; i++) pulses[i] = 0;
    for (int start = 0; start < 224; start += 112) begin
      run_tc(4'd0, '{command(OP_READ, 112, REG_COUNTERS + 16'(start))}, results, replied);
      for (int i = 0; i < 112; i++) earlier[start + i] = results[i + 1];
    end
    fork
      begin
        for (int c = 0; c < 3000; c++) begin
          @(negedge clk_core);
          for (int p = 0; p < 13; p++) begin
            logic [7:0] port_bits, core_bits;
            port_bits = (c < 300) ? 8'hFF : 8'($urandom(seed + c * 13 + p));
            core_bits = (c < 300) ? 8'hFF : 8'($urandom(seed + c * 29 + p));
            if (p < 10) cnt_event_port[p] = port_bits;
            cnt_event_core[p] = core_bits;
            for (int b = 0; b < 8; b++) begin
              if (p < 10 && port_bits[b]) pulses[p * 16 + b]++;
              if (core_bits[b]) pulses[p * 16 + 8 + b]++;
            end
          end
          for (int e = 0; e < 4; e++) begin
            logic [3:0] eth_bits;
            eth_bits = (c < 300) ? 4'hF : 4'($urandom(seed + c * 7 + e));
            cnt_event_eth[e] = eth_bits;
            for (int b = 0; b < 4; b++) if (eth_bits[b]) pulses[208 + e * 4 + b]++;
          end
        end
        @(negedge clk_core);
        cnt_event_port = '0;
        cnt_event_core = '0;
        cnt_event_eth  = '0;
      end
      begin
        // reads in the middle of the traffic must only ever grow
        for (int n = 0; n < 4; n++) begin
          logic [31:0] first, second;
          read_counter(3, 8, first);
          read_counter(3, 8, second);
          check(second >= first, "a counter read in traffic never goes back");
        end
      end
    join
    #5000;
    for (int start = 0; start < 224; start += 112) begin
      run_tc(4'd0, '{command(OP_READ, 112, REG_COUNTERS + 16'(start))}, results, replied);
      for (int i = 0; i < 112; i++) later[start + i] = results[i + 1];
    end
    for (int i = 0; i < 224; i++) begin
      // the control unit's own ports count their telecommand traffic as well
      if (i < 208 && i / 16 >= 10 && i % 16 < 8) continue;
      if (later[i] - earlier[i] != pulses[i]) begin
        check(0, $sformatf("counter %0d counted %0d of %0d events", i, later[i] - earlier[i], pulses[i]));
        break;
      end
    end
    check(1, "simultaneous events");

    // clear on write
    reg_write(REG_COUNTERS + 16'd20, 32'h0);
    reg_read(REG_COUNTERS + 16'd20, data);
    check(data == 0, "a counter write clears it");
  endtask

  // space packets in on the UARTs
  task automatic test_uart_in();
    logic [7:0] space [$];
    word_t packet [$];
    logic [31:0] earlier [16];
    logic [31:0] later [16];

    // a faster line for this test, set and then used by both ends
    reg_write(REG_SC0_SETTINGS + 16'h4, 32'd16);
    reg_write(REG_SC1_SETTINGS + 16'h4, 32'd8);
    divider[0] = 16;
    divider[1] = 16;
    reg_write(REG_APID + 16'h123, 32'h800 | 32'h456);

    for (int c = 0; c < 8; c++) read_counter(10, c, earlier[c]);

    // good packet: routing ID from the APID table, whole space packet as payload
    space_packet(11'h123, 30, 1, space);
    uart_frame(0, space);
    take_packet(0, packet, 500);
    check(packet.size() == 3 + 9, $sformatf("good space packet arrives as %0d words", packet.size()));
    if (packet.size() == 12) begin
      check(packet[0][31:21] == 11'h456 && packet[0][20:17] == 4'd10 && packet[0][13:0] == 14'(12 + 36),
            $sformatf("space packet header %08x", packet[0][31:0]));
      check(packet[3][31:0] == {space[0], space[1], space[2], space[3]} &&
            packet[11][31:0] == {space[32], space[33], space[34], space[35]} && packet[11][33],
            "space packet payload");
    end

    // CRC error, unknown APID, bad version, not whole words, too long
    uart_frame(0, space, 1);
    space_packet(11'h124, 30, 2, space);
    uart_frame(0, space);
    space_packet(11'h123, 30, 3, space);
    space[0][7:5] = 3'b001;
    uart_frame(0, space);
    space_packet(11'h123, 31, 4, space);
    uart_frame(0, space);
    space_packet(11'h123, 1010, 5, space);
    uart_frame(0, space);

    // a packet that stops in the middle, then a good one later the gap
    space_packet(11'h123, 30, 6, space);
    for (int b = 3; b >= 0; b--) uart_send(0, SYNC_MARKER[8 * b +: 8]);
    for (int i = 0; i < 10; i++) uart_send(0, space[i]);
    #(1100 * 16 * 20);
    // a stop bit of 0 inside a packet
    for (int b = 3; b >= 0; b--) uart_send(0, SYNC_MARKER[8 * b +: 8]);
    for (int i = 0; i < 10; i++) uart_send(0, space[i], i == 9);
    #(20 * 16 * 20);
    // the largest packet that fits
    space_packet(11'h123, 1006, 7, space);
    uart_frame(0, space);
    take_packet(0, packet, 5000);
    check(packet.size() == 3 + 253 && packet[0][13:0] == 14'd1024, $sformatf("largest space packet, %0d words", packet.size()));
    take_packet(0, packet, 1);
    check(packet.size() == 0, "no bad packet reaches the core");

    // a far end 2% fast and 2% slow
    for (int n = 0; n < 2; n++) begin
      far_rate = (n == 0) ? 1.02 : 0.98;
      space_packet(11'h123, 30, 9 + n, space);
      uart_frame(0, space);
      take_packet(0, packet, 500);
      check(packet.size() == 12 && packet[3][31:0] == {space[0], space[1], space[2], space[3]},
            $sformatf("far end at %0.2f of the set rate", far_rate));
    end
    far_rate = 1.0;

    // no room: with the core not reading, two largest packets fill the
    // one-block buffer and the third is dropped
    hold_reader[0] = 1;
    for (int n = 0; n < 3; n++) begin
      space_packet(11'h123, 1006, 20 + n, space);
      uart_frame(0, space);
    end
    #100000;
    hold_reader[0] = 0;
    for (int n = 0; n < 2; n++) begin
      take_packet(0, packet, 500);
      check(packet.size() == 256, $sformatf("a packet that fits is kept while the core waits (%0d words)", packet.size()));
    end
    take_packet(0, packet, 100);
    check(packet.size() == 0, "the packet without room is dropped");

    for (int c = 0; c < 8; c++) read_counter(10, c, later[c]);
    check(later[SC_NO_ROOM] - earlier[SC_NO_ROOM] == 1, "no room counted");
    check(later[SC_COMMITTED] - earlier[SC_COMMITTED] == 6, "space packets committed");
    check(later[SC_CRC_ERROR] - earlier[SC_CRC_ERROR] == 1, "CRC errors");
    check(later[SC_UNKNOWN_APID] - earlier[SC_UNKNOWN_APID] == 1, "unknown APID");
    check(later[SC_HEADER_ERROR] - earlier[SC_HEADER_ERROR] == 3, "header errors");
    check(later[SC_RECEIVE_ERROR] - earlier[SC_RECEIVE_ERROR] == 2, "receive errors");

    // the redundant port at its own rate, and a disabled port ignores its line
    space_packet(11'h7F0, 10, 8, space);
    divider[1] = 16;
    uart_frame(1, space);
    take_packet(1, packet, 500);
    check(packet.size() == 3 + 4 && packet[0][31:21] == 11'h7F0 && packet[0][20:17] == 4'd11,
          "divider below 16 is taken as 16");
    reg_write(REG_SC1_SETTINGS, 32'h0);
    uart_frame(1, space);
    take_packet(1, packet, 100);
    check(packet.size() == 0, "a disabled port ignores its receive line");
    reg_write(REG_SC1_SETTINGS, 32'h1);
  endtask

  // space packets out on the UARTs
  task automatic test_uart_out();
    logic [7:0] space [$];
    logic [7:0] wire_bytes [$];
    word_t packet [$];
    logic [31:0] sent_before, sent_after, discard_before, discard_after;
    logic [15:0] crc;
    int frame;

    read_counter(10, SC_SENT, sent_before);
    read_counter(10, SC_EGRESS_DISCARD, discard_before);
    uart_out_0.delete();

    space_packet(11'h321, 21, 9, space);
    make_packet(11'h321, 4'd4, space, packet);
    send_packet(0, packet);

    // not a space packet of its own length, and too short
    space_packet(11'h321, 21, 10, space);
    space[5] = space[5] + 1;
    make_packet(11'h321, 4'd4, space, packet);
    send_packet(0, packet);
    space = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06};
    make_packet(11'h321, 4'd4, space, packet);
    send_packet(0, packet);

    // the good one again, to see the discarded ones left nothing behind
    space_packet(11'h321, 21, 9, space);
    make_packet(11'h321, 4'd4, space, packet);
    send_packet(0, packet);

    #((4 + 27 + 2) * 2 * 10 * 16 * 20 + 50000);
    wire_bytes = uart_out_0;
    crc = crc16(space);
    if (verbose) foreach (wire_bytes[i]) $display("  wire byte %0d: %02x", i, wire_bytes[i]);
    frame = 4 + space.size() + 2;
    check(wire_bytes.size() == 2 * frame, $sformatf("UART sent %0d bytes", wire_bytes.size()));
    if (wire_bytes.size() == 2 * frame) begin
      for (int n = 0; n < 2; n++) begin
        check({wire_bytes[frame * n], wire_bytes[frame * n + 1], wire_bytes[frame * n + 2], wire_bytes[frame * n + 3]}
              == SYNC_MARKER, "sync marker on the wire");
        for (int i = 0; i < space.size(); i++)
          if (wire_bytes[frame * n + 4 + i] != space[i]) begin
            check(0, $sformatf("space packet byte %0d on the wire", i));
            break;
          end
        check({wire_bytes[frame * n + frame - 2], wire_bytes[frame * n + frame - 1]} == crc, "CRC on the wire");
      end
    end
    read_counter(10, SC_SENT, sent_after);
    read_counter(10, SC_EGRESS_DISCARD, discard_after);
    check(sent_after - sent_before == 2, "space packets sent");
    check(discard_after - discard_before == 2, "payloads that are not space packets are discarded");
  endtask

  // mission time, PPS and the seconds load
  task automatic test_time();
    logic [63:0] last;
    longint unsigned largest_step = 0;
    logic [31:0] seconds, ticks;

    // the core copy never goes back and never tears, and its steps are small
    last = mission_time_core;
    for (int n = 0; n < 3000; n++) begin
      @(negedge clk_core);
      check(mission_time_core >= last, "core time never goes back");
      check(mission_time_core[31:0] < 50_000_000, "core ticks below a second");
      if (mission_time_core - last > largest_step) largest_step = mission_time_core - last;
      last = mission_time_core;
    end
    $display("largest step of the core time: %0d ticks", largest_step);
    check(largest_step <= 8, "core time steps by at most 8 ticks");

    // load 1000 at the next PPS
    reg_write(REG_SECONDS_LOAD, 32'd1000);
    reg_read(REG_TIME_STATUS, data);
    check(data[1] == 1, "seconds load armed");
    pps_in = 1;
    #200;
    pps_in = 0;
    #1000;
    run_tc(4'd0, '{command(OP_READ, 2, REG_TIME_SECONDS), command(OP_READ, 1, REG_TIME_STATUS)}, results, replied);
    check(replied && results.size() == 5 && results[1] == 1000, "seconds loaded at the PPS edge");
    if (results.size() == 5) begin
      check(results[2] < 32'd50_000, $sformatf("ticks restart at the PPS edge (%0d)", results[2]));
      check(results[4][0] == 1 && results[4][1] == 0, "PPS present and load done");
    end
    check(mission_time_core[63:32] == 1000, "core time follows");

    // a PPS early in the second zeroes the ticks and keeps the seconds
    #100000;
    pps_in = 1;
    #200;
    pps_in = 0;
    #1000;
    reg_read(REG_TIME_SECONDS, seconds);
    check(seconds == 1000, "an early PPS keeps the seconds");

    // without PPS the ticks wrap at 50,000,000
    force dut.clock.ticks       = 26'd49_999_990;
    force dut.clock.second_half = 1'b1;
    @(negedge clk_ctrl);
    release dut.clock.ticks;
    release dut.clock.second_half;
    repeat (20) @(negedge clk_ctrl);
    check(dut.clock.seconds == 1001 && dut.clock.ticks < 20,
          $sformatf("ticks wrap into the next second (%0d s, %0d ticks)", dut.clock.seconds, dut.clock.ticks));
  endtask

  // housekeeping packets
  task automatic test_housekeeping();
    word_t packet [$];
    logic [31:0] expected_counter;
    realtime written, first;

    reg_write(REG_CTRL_SETTINGS + 16'h1, 32'd1);
    written = $realtime;
    take_packet(2, packet, 3000);
    first = $realtime;
    check(first - written > 990_000 && first - written < 1_020_000,
          $sformatf("first housekeeping packet %0.1f us after the write", (first - written) / 1000.0));
    check(packet.size() == 3 + 2 + 228, $sformatf("housekeeping packet of %0d words", packet.size()));
    if (packet.size() == 217) begin
      check(packet[0][31:21] == 11'h7F3 && packet[0][13:0] == 14'd932, "housekeeping header");
      check(packet[3][26:16] == 11'h7F3 && packet[4][31:16] == 16'(920 - 7), "housekeeping prefix");
      check(packet[5][31:16] == 16'h484B, "housekeeping tag");
      check(packet[6][31:0] >= 1000, "housekeeping time");
      check(packet[8][12:0] == 13'h1FFF && packet[8][20:16] == 5'h15 && packet[8][24], "housekeeping status word");
      expected_counter = packet[9 + 10 * 16 + SC_CRC_ERROR][31:0];
      read_counter(10, SC_CRC_ERROR, data);
      check(data == expected_counter && data != 0, "housekeeping carries the counters");
    end
    take_packet(2, packet, 3000);
    check(packet.size() == 233 && packet[5][15:0] != 0, "housekeeping repeats with its count");
    check($realtime - first > 999_000 && $realtime - first < 1_001_000,
          $sformatf("housekeeping packets %0.1f us apart", ($realtime - first) / 1000.0));
    reg_write(REG_CTRL_SETTINGS, 32'h0);
    #3000000;
    while (packets_waiting(2) != 0) take_packet(2, packet, 1);
    #3000000;
    check(packets_waiting(2) == 0, "housekeeping stops when switched off");
  endtask

  // two telecommands waiting at once run one later the other
  task automatic test_back_to_back();
    logic [7:0] bytes [$];
    word_t first [$];
    word_t second [$];
    word_t reply_a [$];
    word_t reply_b [$];
    logic [31:0] words_a [$];
    logic [31:0] words_b [$];
    words_a = '{command(OP_WRITE, 1, REG_SCRATCH), 32'hA, command(OP_READ, 1, REG_SCRATCH)};
    words_b = '{command(OP_WRITE, 1, REG_SCRATCH), 32'hB, command(OP_READ, 1, REG_SCRATCH)};
    bytes.delete();
    for (int i = 0; i < 8; i++) bytes.push_back(0);
    foreach (words_a[i]) for (int b = 3; b >= 0; b--) bytes.push_back(words_a[i][8 * b +: 8]);
    make_packet(11'h7F0, 4'd10, bytes, first);
    bytes.delete();
    for (int i = 0; i < 8; i++) bytes.push_back(0);
    foreach (words_b[i]) for (int b = 3; b >= 0; b--) bytes.push_back(words_b[i][8 * b +: 8]);
    make_packet(11'h7F0, 4'd11, bytes, second);
    send_packet(2, first);
    send_packet(2, second);
    take_packet(2, reply_a, 2000);
    take_packet(2, reply_b, 2000);
    check(reply_a.size() == 8 && reply_a[0][31:21] == 11'h7F1 && reply_a[7][31:0] == 32'hA, "first telecommand's reply");
    check(reply_b.size() == 8 && reply_b[0][31:21] == 11'h7F2 && reply_b[7][31:0] == 32'hB, "second telecommand's reply");
    check(reply_b.size() == 8 && reply_b[3][13:0] == reply_a[3][13:0] + 1, "reply sequence count steps");
  endtask

  // a telecommand that resets the core ends there, without a reply
  task automatic test_core_reset_telecommand();
    run_tc(4'd0, '{command(OP_WRITE, 1, REG_SCRATCH), 32'h1,
                   command(OP_WRITE, 1, REG_DOMAIN_RESET), 32'h1,
                   command(OP_WRITE, 1, REG_SCRATCH), 32'h2}, results, replied);
    check(!replied, "no reply after a core reset");
    #5000;
    reg_read(REG_SCRATCH, data);
    check(data == 32'h1, "commands after the core reset do not run");
    check(soft_resets[0] == 1, "the core reset was requested");
  endtask

  // a core reset cuts a space packet while the UART sends it
  task automatic test_uart_cut();
    logic [7:0] space [$];
    logic [7:0] wire_bytes [$];
    logic [7:0] sent [$];
    word_t packet [$];
    logic [15:0] crc;
    logic [31:0] sent_before, sent_after, discard_before, discard_after;
    int frame;
    int differ;

    read_counter(10, SC_SENT, sent_before);
    read_counter(10, SC_EGRESS_DISCARD, discard_before);
    reg_write(REG_SC0_SETTINGS + 16'h4, 32'd16);
    divider[0] = 16;
    space_packet(11'h321, 197, 12, space);
    make_packet(11'h321, 4'd4, space, packet);
    frame = 4 + space.size() + 2;
    uart_out_0.delete();
    send_packet(0, packet);
    while (uart_out_0.size() < 40) @(negedge clk_ctrl);
    hold_reset(0, 20);
    #((frame + 4) * 10 * divider[0] * 20);

    wire_bytes = uart_out_0;
    check(wire_bytes.size() == frame, $sformatf("a cut frame is sent at the length in its header (%0d of %0d bytes)",
                                                wire_bytes.size(), frame));
    if (wire_bytes.size() == frame) begin
      check({wire_bytes[0], wire_bytes[1], wire_bytes[2], wire_bytes[3]} == SYNC_MARKER, "cut frame sync marker");
      differ = 0;
      for (int i = 0; i < space.size(); i++) begin
        sent.push_back(wire_bytes[4 + i]);
        if (wire_bytes[4 + i] != space[i]) differ++;
      end
      check(differ != 0, "the reset cut the packet on the wire");
      check(sent[4] == space[4] && sent[5] == space[5], "cut frame keeps its data length field");
      crc = crc16(sent);
      check({wire_bytes[frame - 2], wire_bytes[frame - 1]} != crc, "a cut frame fails its CRC");
    end
    read_counter(10, SC_SENT, sent_after);
    read_counter(10, SC_EGRESS_DISCARD, discard_after);
    check(sent_after == sent_before, $sformatf("a cut frame is not counted as sent (%0d counted)",
                                               sent_after - sent_before));
    check(discard_after - discard_before == 1, $sformatf("a cut frame is counted once as an egress discard (%0d counted)",
                                                         discard_after - discard_before));

    // the next packet goes out whole
    uart_out_0.delete();
    space_packet(11'h321, 21, 13, space);
    make_packet(11'h321, 4'd4, space, packet);
    send_packet(0, packet);
    frame = 4 + space.size() + 2;
    #((frame + 4) * 10 * divider[0] * 20);
    wire_bytes = uart_out_0;
    crc = crc16(space);
    check(wire_bytes.size() == frame && {wire_bytes[frame - 2], wire_bytes[frame - 1]} == crc,
          $sformatf("the packet after a cut frame goes out whole (%0d bytes)", wire_bytes.size()));
    read_counter(10, SC_SENT, sent_before);
    check(sent_before - sent_after == 1, $sformatf("the packet after a cut frame is counted as sent (%0d counted)",
                                                   sent_before - sent_after));
  endtask

  // A transfer that a reset cuts at its source reaches the egress buffers
  // with an abort in place of its end. The source counts it as a transfer
  // cut, so neither the UART egress nor the control port counts it again.
  task automatic test_egress_abort();
    logic [7:0] space [$];
    logic [7:0] bytes [$];
    word_t packet [$];
    logic [31:0] sc_before, sc_after, sent_before, sent_after, control_before, control_after;
    int frame;

    reg_write(REG_SC0_SETTINGS + 16'h4, 32'd16);
    divider[0] = 16;
    read_counter(10, SC_SENT, sent_before);
    read_counter(10, SC_EGRESS_DISCARD, sc_before);
    read_counter(12, CP_EGRESS_DISCARD, control_before);
    uart_out_0.delete();

    // a space packet for the computer, cut after its fourth payload word
    space_packet(11'h321, 41, 14, space);
    make_packet(11'h321, 4'd4, space, packet);
    packet = packet[0:6];
    packet.push_back({4'b0011, 32'h0});
    send_packet(0, packet);

    // a telecommand that would write the scratch register, cut the same way
    for (int i = 0; i < 8; i++) bytes.push_back(8'(i == 1 ? 8'hF0 : 0));
    for (int b = 3; b >= 0; b--) bytes.push_back(8'(command(OP_WRITE, 1, REG_SCRATCH) >> (8 * b)));
    for (int b = 3; b >= 0; b--) bytes.push_back(8'(32'h5A5A_0013 >> (8 * b)));
    make_packet(11'h7F0, 4'd4, bytes, packet);
    packet = packet[0:3];
    packet.push_back({4'b0011, 32'h0});
    send_packet(2, packet);

    // whole packets after them still go through
    space_packet(11'h321, 21, 15, space);
    make_packet(11'h321, 4'd4, space, packet);
    send_packet(0, packet);
    frame = 4 + space.size() + 2;
    #((frame + 4) * 10 * divider[0] * 20 + 20000);
    check(uart_out_0.size() == frame, $sformatf("only the whole packet reaches the UART (%0d bytes for %0d)",
                                               uart_out_0.size(), frame));
    reg_read(REG_SCRATCH, data);
    check(data != 32'h5A5A_0013, "a telecommand cut by an abort does not run");

    read_counter(10, SC_SENT, sent_after);
    read_counter(10, SC_EGRESS_DISCARD, sc_after);
    read_counter(12, CP_EGRESS_DISCARD, control_after);
    check(sent_after - sent_before == 1, $sformatf("the whole packet is counted as sent (%0d counted)",
                                                  sent_after - sent_before));
    check(sc_after == sc_before, $sformatf("a space packet cut at its source is not an egress discard of port 10 (%0d counted)",
                                           sc_after - sc_before));
    check(control_after == control_before, $sformatf("a telecommand cut at its source is not an egress discard of port 12 (%0d counted)",
                                                     control_after - control_before));
  endtask

endmodule
