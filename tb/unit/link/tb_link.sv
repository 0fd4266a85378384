// Two link ports back to back through behavioural wiring, each with its own
// oscillator, and behavioural core sides on both ends
module tb_link;
  import link_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int IB_AW = 13;
  localparam int EB_AW = 10;
  localparam int PORT_A = 4;
  localparam int PORT_B = 5;

  typedef logic [35:0] word_q [$];

  // clocks: each end's 250 MHz bit clock and its 125 MHz word clock, one core clock
  realtime half_a = 2.0;
  realtime half_b = 2.0;
  bit      osc_a = 1;
  bit      osc_b = 1;
  logic    bit_a = 0, bit_b = 0, lw_a = 0, lw_b = 0, clk_core = 0;

  initial forever begin #(half_a); if (osc_a) bit_a = ~bit_a; end
  initial begin #0.7; forever begin #(half_b); if (osc_b) bit_b = ~bit_b; end end
  always @(posedge bit_a) lw_a <= ~lw_a;
  always @(posedge bit_b) lw_b <= ~lw_b;
  initial forever #5.5556 clk_core = ~clk_core;

  logic rst_a = 1, rst_b = 1, rst_core_a = 1, rst_core_b = 1, rst_ctrl = 1;

  // the two ports
  logic [3:0]       a_tx0, a_tx1, b_tx0, b_tx1;
  logic             a_clock_on, b_clock_on;
  logic             a_rx_clk, b_rx_clk;
  logic [1:0]       a_rx0, a_rx1, b_rx0, b_rx1;
  logic             a_up, b_up;
  logic [7:0]       a_events, b_events;
  logic [5:0]       a_rb_addr = '0, b_rb_addr = '0;
  logic             a_rb_read = 0, b_rb_read = 0, a_rb_write = 0, b_rb_write = 0;
  logic [31:0]      a_rb_wdata = '0, b_rb_wdata = '0;
  logic [31:0]      a_rb_rdata, b_rb_rdata;
  logic             a_rb_done, b_rb_done;

  logic             a_ib_rd_en, b_ib_rd_en;
  logic [IB_AW-1:0] a_ib_rd_addr, b_ib_rd_addr;
  logic [35:0]      a_ib_rd_word, b_ib_rd_word;
  logic [IB_AW:0]   a_ib_commit, b_ib_commit, a_ib_release, b_ib_release;
  logic             a_ib_ready, b_ib_ready;
  logic             a_xb_valid, b_xb_valid;
  logic [35:0]      a_xb_word, b_xb_word;
  logic             a_room, b_room, a_eb_ready, b_eb_ready;
  logic [EB_AW:0]   a_free, b_free;

  link_port #(.PORT(PORT_A)) a (
    .clk_lw(lw_a), .rst_lw(rst_a), .rst_ctrl(rst_ctrl),
    .tx_bits0(a_tx0), .tx_bits1(a_tx1), .tx_clock_on(a_clock_on),
    .rx_clk(a_rx_clk), .rx_bits0(a_rx0), .rx_bits1(a_rx1),
    .clk_core(clk_core), .rst_core(rst_core_a),
    .ib_rd_en(a_ib_rd_en), .ib_rd_addr(a_ib_rd_addr), .ib_rd_word(a_ib_rd_word),
    .ib_commit_ptr(a_ib_commit), .ib_release_ptr(a_ib_release), .ib_core_ready(a_ib_ready),
    .eb_xb_valid(a_xb_valid), .eb_xb_word(a_xb_word), .eb_room(a_room), .eb_free_words(a_free),
    .eb_ready(a_eb_ready), .eb_drop_abort(), .eb_drop_full(),
    .port_up(a_up), .cnt_event(a_events),
    .rb_addr(a_rb_addr), .rb_wdata(a_rb_wdata), .rb_write(a_rb_write), .rb_read(a_rb_read),
    .rb_rdata(a_rb_rdata), .rb_done(a_rb_done)
  );

  link_port #(.PORT(PORT_B)) b (
    .clk_lw(lw_b), .rst_lw(rst_b), .rst_ctrl(rst_ctrl),
    .tx_bits0(b_tx0), .tx_bits1(b_tx1), .tx_clock_on(b_clock_on),
    .rx_clk(b_rx_clk), .rx_bits0(b_rx0), .rx_bits1(b_rx1),
    .clk_core(clk_core), .rst_core(rst_core_b),
    .ib_rd_en(b_ib_rd_en), .ib_rd_addr(b_ib_rd_addr), .ib_rd_word(b_ib_rd_word),
    .ib_commit_ptr(b_ib_commit), .ib_release_ptr(b_ib_release), .ib_core_ready(b_ib_ready),
    .eb_xb_valid(b_xb_valid), .eb_xb_word(b_xb_word), .eb_room(b_room), .eb_free_words(b_free),
    .eb_ready(b_eb_ready), .eb_drop_abort(), .eb_drop_full(),
    .port_up(b_up), .cnt_event(b_events),
    .rb_addr(b_rb_addr), .rb_wdata(b_rb_wdata), .rb_write(b_rb_write), .rb_read(b_rb_read),
    .rb_rdata(b_rb_rdata), .rb_done(b_rb_done)
  );

  // wiring both ways
  link_wire ab (
    .tx_word_clk(lw_a), .tx_bit_clk(bit_a), .tx_clock_on(a_clock_on),
    .tx_bits0(a_tx0), .tx_bits1(a_tx1), .gear_phase(a.gear.phase), .gear_code0(a.gear.code[0]),
    .rx_clk(b_rx_clk), .rx_bits0(b_rx0), .rx_bits1(b_rx1)
  );

  link_wire ba (
    .tx_word_clk(lw_b), .tx_bit_clk(bit_b), .tx_clock_on(b_clock_on),
    .tx_bits0(b_tx0), .tx_bits1(b_tx1), .gear_phase(b.gear.phase), .gear_code0(b.gear.code[0]),
    .rx_clk(a_rx_clk), .rx_bits0(a_rx0), .rx_bits1(a_rx1)
  );

  // core sides
  link_core_end ca (
    .clk_core(clk_core), .rst_core(rst_core_a),
    .ib_rd_en(a_ib_rd_en), .ib_rd_addr(a_ib_rd_addr), .ib_rd_word(a_ib_rd_word),
    .ib_commit_ptr(a_ib_commit), .ib_release_ptr(a_ib_release), .ib_core_ready(a_ib_ready),
    .eb_xb_valid(a_xb_valid), .eb_xb_word(a_xb_word), .eb_room(a_room), .eb_ready(a_eb_ready),
    .port_up(a_up)
  );

  link_core_end cb (
    .clk_core(clk_core), .rst_core(rst_core_b),
    .ib_rd_en(b_ib_rd_en), .ib_rd_addr(b_ib_rd_addr), .ib_rd_word(b_ib_rd_word),
    .ib_commit_ptr(b_ib_commit), .ib_release_ptr(b_ib_release), .ib_core_ready(b_ib_ready),
    .eb_xb_valid(b_xb_valid), .eb_xb_word(b_xb_word), .eb_room(b_room), .eb_ready(b_eb_ready),
    .port_up(b_up)
  );

  // counter events, one array per end
  int ev_a [8], ev_b [8];
  initial begin
    for (int c = 0; c < 8; c++) begin ev_a[c] = 0; ev_b[c] = 0; end
  end
  always @(posedge clk_core)
    for (int c = 0; c < 8; c++) begin
      if (a_events[c]) ev_a[c]++;
      if (b_events[c]) ev_b[c]++;
    end

  // fault kinds of link_wire
  localparam int FAULT_START = 1, FAULT_END = 2, FAULT_DATA = 3, FAULT_GARBAGE = 4;

  localparam int EV_COMMITTED = 0, EV_SENT = 1, EV_CRC = 2, EV_LENGTH = 3, EV_FRAME = 4,
                 EV_NO_ROOM = 5, EV_DISCARD = 6, EV_DOWN = 7;

  // scoreboard per direction: what each end should receive, in order
  typedef struct {
    word_q words;
    bit    may_lose;
  } expected_t;

  expected_t to_b [$];
  expected_t to_a [$];
  bit        lossy = 0;
  bit        quiet_losses = 0;
  int        packet_id = 0;
  int        errors = 0;
  int        delivered_ab = 0, delivered_ba = 0, lost_ab = 0, lost_ba = 0;

  task automatic fail(input string msg);
    errors++;
    if (errors < 30) $display("%t ERROR %s", $realtime, msg);
  endtask

  function automatic word_q make_packet(input int id, input int length, input int src);
    word_q w;
    int    words;
    words = (length + 3) / 4;
    w.push_back({4'b0001, 11'(id), 4'(src), 3'b000, 14'(length)});
    w.push_back({4'b0000, 32'(id)});
    w.push_back({4'b0000, ~32'(id)});
    for (int i = 3; i < words; i++)
      w.push_back({(i == words - 1) ? {2'(length % 4), 2'b10} : 4'b0000, 16'(id), 16'(i * 7 + 1)});
    return w;
  endfunction

  // what the far ingress buffer holds for it
  function automatic word_q as_received(input word_q w, input int port);
    word_q r;
    r = w;
    r[0] = {4'b0001, w[0][31:21], 4'(port), 3'b000, w[0][13:0]};
    r[1] = '0;
    r[2] = '0;
    return r;
  endfunction

  task automatic send_ab(input int length);
    expected_t e;
    word_q     w;
    w = make_packet(packet_id++, length, PORT_A);
    ca.send(w);
    e.words = as_received(w, PORT_B);
    e.may_lose = lossy;
    to_b.push_back(e);
  endtask

  task automatic send_ba(input int length);
    expected_t e;
    word_q     w;
    w = make_packet(packet_id++, length, PORT_B);
    cb.send(w);
    e.words = as_received(w, PORT_A);
    e.may_lose = lossy;
    to_a.push_back(e);
  endtask

  function automatic bit same(input word_q x, input word_q y);
    if (x.size() != y.size()) return 0;
    for (int i = 0; i < x.size(); i++) if (x[i] !== y[i]) return 0;
    return 1;
  endfunction

  // match arrivals against the expected order, allowing only may-lose gaps
  always @(posedge clk_core) begin
    while (cb.received.size() != 0) begin
      word_q got;
      got = cb.received.pop_front();
      while (to_b.size() != 0 && !same(to_b[0].words, got) && to_b[0].may_lose) begin
        if (!quiet_losses) $display("%t A to B: frame %h lost", $realtime, to_b[0].words[0]);
        void'(to_b.pop_front());
        lost_ab++;
      end
      if (to_b.size() == 0 || !same(to_b[0].words, got))
        fail($sformatf("A to B: unexpected packet, header %h, %0d words", got[0], got.size()));
      else begin
        void'(to_b.pop_front());
        delivered_ab++;
      end
    end
    while (ca.received.size() != 0) begin
      word_q got;
      got = ca.received.pop_front();
      while (to_a.size() != 0 && !same(to_a[0].words, got) && to_a[0].may_lose) begin
        $display("%t B to A: frame %h lost", $realtime, to_a[0].words[0]);
        void'(to_a.pop_front());
        lost_ba++;
      end
      if (to_a.size() == 0 || !same(to_a[0].words, got))
        fail($sformatf("B to A: unexpected packet, header %h %h, %0d words, expected %h, %0d queued", got[0], got[3], got.size(),
                       to_a.size() ? to_a[0].words[0] : '0, to_a.size()));
      else begin
        void'(to_a.pop_front());
        delivered_ba++;
      end
    end
  end

  // register reads on each end's word clock
  task automatic read_a(input logic [5:0] addr, output logic [31:0] data);
    @(negedge lw_a) begin a_rb_addr = addr; a_rb_read = 1; end
    @(negedge lw_a) a_rb_read = 0;
    while (!a_rb_done) @(negedge lw_a);
    data = a_rb_rdata;
  endtask

  task automatic read_b(input logic [5:0] addr, output logic [31:0] data);
    @(negedge lw_b) begin b_rb_addr = addr; b_rb_read = 1; end
    @(negedge lw_b) b_rb_read = 0;
    while (!b_rb_done) @(negedge lw_b);
    data = b_rb_rdata;
  endtask

  task automatic write_a(input logic [5:0] addr, input logic [31:0] data);
    @(negedge lw_a) begin a_rb_addr = addr; a_rb_wdata = data; a_rb_write = 1; end
    @(negedge lw_a) a_rb_write = 0;
  endtask

  // waits
  task automatic wait_up(input realtime limit, output realtime took);
    realtime t0;
    t0 = $realtime;
    while (!(a_up && b_up) && $realtime - t0 < limit) #100;
    took = $realtime - t0;
  endtask

  task automatic wait_drained(input realtime limit);
    realtime t0;
    t0 = $realtime;
    while ((to_b.size() != 0 || to_a.size() != 0 || ca.to_send.size() != 0 || cb.to_send.size() != 0)
           && $realtime - t0 < limit) #200;
    #2000;
  endtask

  // both credit windows are whole again: credit left at each sender is 72 units
  task automatic check_credit(input string name);
    logic [31:0] ra, rb;
    #3000;
    read_a(6'h09, ra);
    read_b(6'h09, rb);
    if (ra[7:0] != 8'd72 || rb[7:0] != 8'd72)
      fail($sformatf("%s: credit left A %0d, B %0d, not 72", name, ra[7:0], rb[7:0]));
    else
      $display("%t %s: both credit windows back to 72 units", $realtime, name);
  endtask

  // longest run of symbol times between credit symbols that A sends
  int  crd_gap = 0, crd_gap_max = 0;
  bit  request_seen = 0;
  always @(posedge lw_a) begin
    if (request_seen && a_clock_on) begin
      crd_gap++;
      if (a.tx_pair.k0 && a.tx_pair.d0 == SYM_CRD) begin
        if (crd_gap > crd_gap_max) crd_gap_max = crd_gap;
        crd_gap = 0;
      end
    end
    if (!a_clock_on) crd_gap = 0;
    request_seen <= a.request;
  end

  // when A's view of B's credit limit last changed
  realtime    limit_moved = 0;
  logic [7:0] limit_seen = '0;
  // Going down clears the limit, which is not a move. The state is polled
  // every 10 ns, so the clear can otherwise be seen first.
  always @(posedge lw_a) begin
    if (a.limit != limit_seen && a.state != ST_DOWN) limit_moved = $realtime;
    limit_seen <= a.limit;
  end

  // The receive FIFOs' full flag is two cycles late, which relies on them
  // never coming near full. Track the deepest fill seen on the write side.
  // The read pointer crosses in Gray code.
  function automatic logic [4:0] binary(input logic [4:0] gray);
    for (int i = 3; i >= 0; i--) gray[i] = gray[i] ^ gray[i+1];
    return gray;
  endfunction

  int fifo_peak = 0;
  always @(posedge b_rx_clk) begin
    int fill;
    fill = int'(5'(b.lane0.fifo.wr_ptr - binary(b.lane0.fifo.rd_gray_at_wr)));
    if (fill > fifo_peak) fifo_peak = fill;
    fill = int'(5'(b.lane1.fifo.wr_ptr - binary(b.lane1.fifo.rd_gray_at_wr)));
    if (fill > fifo_peak) fifo_peak = fill;
  end

  // Reset A's link word domain alone and present one register access at the
  // port so that it is sampled at the first clock edge after the port's
  // reset copies release. done_after is the cycle of rb_done counted from
  // that edge, or -1 if none came.
  task automatic first_cycle_access(input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                                    output logic [31:0] data, output int done_after);
    @(negedge lw_a) rst_a = 1;
    repeat (20) @(negedge lw_a);
    rst_a = 0;
    while (a.rst_ingress) @(negedge lw_a);
    a_rb_addr  = addr;
    a_rb_wdata = wdata;
    a_rb_write = write;
    a_rb_read  = !write;
    @(negedge lw_a) begin a_rb_read = 0; a_rb_write = 0; end
    done_after = -1;
    data = '0;
    for (int n = 0; n < 8 && done_after < 0; n++) begin
      if (a_rb_done) begin
        done_after = n;
        data = a_rb_rdata;
      end else begin
        @(negedge lw_a);
      end
    end
  endtask

  int cases = 0, case_failures = 0;

  task automatic close_case(input string name, input int errors_before);
    cases++;
    if (errors != errors_before) begin
      case_failures++;
      $display("CASE FAIL %s", name);
    end else begin
      $display("CASE PASS %s", name);
    end
  endtask

  task automatic traffic(input int count, input bit with_jumbo);
    for (int i = 0; i < count; i++) begin
      send_ab(13 + ($urandom % 1500));
      send_ba(13 + ($urandom % 1500));
    end
    if (with_jumbo) begin
      send_ab(9216);
      send_ba(9216);
      send_ab(9216);
      send_ba(77);
    end
  endtask

  // down and back up after a fault on one end; returns the detection time
  task automatic wait_down_a(input realtime limit, output realtime took);
    realtime t0;
    t0 = $realtime;
    while (a.state != ST_DOWN && $realtime - t0 < limit) #10;
    took = $realtime - t0;
  endtask

  task automatic wait_down_b(input realtime limit, output realtime took);
    realtime t0;
    t0 = $realtime;
    while (b.state != ST_DOWN && $realtime - t0 < limit) #10;
    took = $realtime - t0;
  endtask

  // One end loses power while the other waits, packets are queued both ways
  // while it is off, and its power returns within the far end's align limit.
  task automatic join_case(input bit cycle_a);
    realtime took, t_first, t_second;
    int      sent_a, sent_b, committed_a, committed_b;
    wait_drained(1ms);
    to_a.delete();
    to_b.delete();
    lossy = 0;
    if (cycle_a) begin
      rst_a = 1;
      rst_core_a = 1;
      wait_down_b(10us, took);
    end else begin
      rst_b = 1;
      rst_core_b = 1;
      wait_down_a(10us, took);
    end
    #12us;
    if ((cycle_a ? b.state : a.state) != ST_ALIGN) fail("far end not waiting in ALIGN");
    if (cycle_a) begin
      @(negedge lw_a) rst_a = 0;
      @(negedge clk_core) rst_core_a = 0;
      ca.received.delete();
    end else begin
      @(negedge lw_b) rst_b = 0;
      @(negedge clk_core) rst_core_b = 0;
      cb.received.delete();
    end
    sent_a = ev_a[EV_SENT];
    sent_b = ev_b[EV_SENT];
    committed_a = ev_a[EV_COMMITTED];
    committed_b = ev_b[EV_COMMITTED];
    for (int i = 0; i < 12; i++) begin
      send_ab(13 + 40 * i);
      send_ba(13 + 40 * i);
    end

    // which end reaches UP first
    t_first = -1;
    t_second = -1;
    while (t_second < 0 && $realtime < 40ms) begin
      #10;
      if (t_first < 0 && (cycle_a ? a.state : b.state) == ST_UP) t_first = $realtime;
      if ((cycle_a ? b.state : a.state) == ST_UP) t_second = $realtime;
    end
    $display("%t join: %s UP first, %0.2f us before the other", $realtime, cycle_a ? "A" : "B",
             (t_second - t_first) / 1000.0);
    if (t_first < 0 || t_first >= t_second) fail("the end whose power returned was not UP first");

    wait_drained(2ms);
    $display("%t join: A sent %0d, B committed %0d, B sent %0d, A committed %0d, unmatched %0d %0d", $realtime,
             ev_a[EV_SENT] - sent_a, ev_b[EV_COMMITTED] - committed_b, ev_b[EV_SENT] - sent_b,
             ev_a[EV_COMMITTED] - committed_a, to_b.size(), to_a.size());
    if (to_b.size() != 0 || to_a.size() != 0) fail("packets queued at the join did not all arrive");
    if (ev_a[EV_SENT] - sent_a != ev_b[EV_COMMITTED] - committed_b ||
        ev_b[EV_SENT] - sent_b != ev_a[EV_COMMITTED] - committed_a)
      fail("frames counted as sent were not committed");
    check_credit("join");
  endtask

  // A's framer seen through its pair register at each falling edge of its
  // word clock: the cycles at which the last start and end symbols were
  // loaded, and where the framer stood when A's state went DOWN
  longint      cycle_a = 0;
  longint      sof_at = -1000, eof_at = -1000;
  int          pairs_after_sof = 0;
  bit          loading = 0;
  link_state_t state_was = ST_DOWN;
  longint      down_since_eof = -1, down_since_sof = -1;
  int          down_pairs_after_sof = 0;

  // A down scheduled from the stream: after the given number of end
  // symbols, wait the given cycles, then write enable 0 or cut B's clock
  bit          trigger_armed = 0, trigger_by_clock = 0, trigger_fired = 0, write_pending = 0;
  int          trigger_eofs = 0, trigger_delay = 0;

  always @(negedge lw_a) begin
    bit eof_now;
    cycle_a++;
    eof_now = 0;
    if (loading) begin
      if (a.tx_pair.k0 && a.tx_pair.d0 == SYM_SOF) begin
        sof_at = cycle_a;
        pairs_after_sof = 0;
      end else begin
        pairs_after_sof++;
        if (a.tx_pair.k0 && a.tx_pair.d0 == SYM_EOF) begin
          eof_at = cycle_a;
          eof_now = 1;
        end
      end
    end
    loading = a.request && !a.tx_frame.clear;

    if (a.state == ST_DOWN && state_was == ST_UP) begin
      down_since_eof       = cycle_a - eof_at;
      down_since_sof       = cycle_a - sof_at;
      down_pairs_after_sof = pairs_after_sof;
    end
    state_was = a.state;

    if (write_pending) begin
      a_rb_write = 0;
      write_pending = 0;
    end
    if (trigger_armed) begin
      if (eof_now && trigger_eofs > 0) trigger_eofs--;
      if (trigger_eofs == 0) begin
        if (trigger_delay > 0) trigger_delay--;
        else begin
          trigger_armed = 0;
          trigger_fired = 1;
          if (trigger_by_clock) ba.cut = 1;
          else begin
            a_rb_addr     = 6'h00;
            a_rb_wdata    = 32'h0;
            a_rb_write    = 1;
            write_pending = 1;
          end
        end
      end
    end
  end

  function automatic string framer_at_down();
    if (down_since_eof < 0) return "not seen";
    if (down_since_sof > down_since_eof) return $sformatf("%0d cycles after an end symbol, between frames", down_since_eof);
    if (down_pairs_after_sof == 0)
      return $sformatf("%0d cycles after an end symbol, %0d after a start symbol, first word not loaded",
                       down_since_eof, down_since_sof);
    return $sformatf("%0d cycles after an end symbol, %0d pairs into the next frame", down_since_eof,
                     down_pairs_after_sof);
  endfunction

  // Sweep totals, and the downs seen at each cycle after an end symbol. The
  // sweep must hit every cycle up to SWEEP_COVER: the end pair's time in the
  // gearbox, the far end's input pipeline, and the next start symbol and
  // first word.
  localparam int SWEEP_NEAR = 20;
  localparam int SWEEP_COVER = 12;
  int sweep_downs = 0, sweep_sent_lost = 0, sweep_twice = 0, sweep_uncounted = 0;
  int sweep_since_eof [SWEEP_NEAR];
  int sweep_before_first_word = 0, sweep_after_first_word = 0;

  // A streams 13-byte frames to B and goes down the given number of cycles
  // after the first end symbol of the burst, by its enable bit or by a
  // stop of B's forwarded clock. After the rejoin, every packet given to A's
  // egress has either arrived at B or been counted once as an egress
  // discard at A, and A's sent count matches what B committed.
  task automatic down_in_stream(input bit by_clock, input int delay);
    int      base_a [8], base_b [8];
    int      started0, delivered0, lost0;
    int      given, arrived, lost, sent, committed, discards, unsent, overcount;
    realtime t0, took;
    string   name, where;

    name = $sformatf("%s, %0d cycles", by_clock ? "clock stop" : "disable", delay);
    base_a = ev_a;
    base_b = ev_b;
    started0 = ca.started;
    delivered0 = delivered_ab;
    lost0 = lost_ab;
    down_since_eof = -1;

    lossy = 1;
    for (int i = 0; i < 16; i++) send_ab(13);
    trigger_by_clock = by_clock;
    trigger_eofs = 1;
    trigger_delay = delay;
    trigger_fired = 0;
    trigger_armed = 1;
    t0 = $realtime;
    while (!trigger_fired && $realtime - t0 < 20us) #10;
    if (!trigger_fired) begin
      trigger_armed = 0;
      fail($sformatf("%s: A sent no frames to take it down in", name));
    end

    // Both port-up bits must have fallen before waiting for the rejoin,
    // because B's stays up until it sees A's clock stop.
    wait_down_a(2us, took);
    if (a.state != ST_DOWN) fail($sformatf("%s: A did not go down", name));
    if (!by_clock) write_a(6'h00, 32'h1);
    wait_down_b(2us, took);
    t0 = $realtime;
    while ((a_up || b_up) && $realtime - t0 < 2us) #10;
    if (a_up || b_up) fail($sformatf("%s: port-up bits still set after the down", name));
    if (by_clock) ba.cut = 0;
    where = framer_at_down();
    wait_up(300us, took);
    if (!(a_up && b_up)) fail($sformatf("%s: no rejoin", name));

    // two more packets push out the scoreboard's lost ones
    lossy = 0;
    send_ab(13);
    send_ab(13);
    wait_drained(1ms);
    if (to_b.size() != 0 || ca.to_send.size() != 0) fail($sformatf("%s: burst did not drain", name));

    given     = ca.started - started0;
    arrived   = delivered_ab - delivered0;
    lost      = lost_ab - lost0;
    sent      = ev_a[EV_SENT] - base_a[EV_SENT];
    committed = ev_b[EV_COMMITTED] - base_b[EV_COMMITTED];
    discards  = ev_a[EV_DISCARD] - base_a[EV_DISCARD];
    unsent    = sent > committed ? sent - committed : 0;
    // lost packets counted twice when above zero, never when below
    overcount = discards + unsent - (given - arrived);
    $display("%t down sweep, %s: down %s; given %0d, arrived %0d, A sent %0d, B committed %0d, A discards %0d%s%s",
             $realtime, name, where, given, arrived, sent, committed, discards,
             unsent != 0 ? $sformatf(", %0d sent but not committed", unsent) : "",
             overcount != 0 ? $sformatf(", %0d lost packets counted %s", overcount > 0 ? overcount : -overcount,
                                        overcount > 0 ? "twice" : "never") : "");

    // the bench's own bookkeeping
    if (given != arrived + lost) fail($sformatf("%s: %0d packets given, %0d arrived and %0d lost", name, given, arrived, lost));
    if (committed != arrived) fail($sformatf("%s: B committed %0d, its core got %0d", name, committed, arrived));

    // Cause 1 against what the far end committed and cause 6 against what
    // was lost. A lost packet counted as sent as well as discarded, or
    // discarded twice, is counted twice even where the totals match.
    if (sent != committed)
      fail($sformatf("%s: A counted %0d frames as sent, B committed %0d (down %s)", name, sent, committed, where));
    if (discards != given - arrived)
      fail($sformatf("%s: A counted %0d egress discards for %0d lost packets (down %s)", name, discards,
                     given - arrived, where));
    if (overcount > 0)
      fail($sformatf("%s: %0d lost packets counted twice at A, %0d discards and %0d frames sent for %0d lost (down %s)",
                     name, overcount, discards, unsent, given - arrived, where));

    // the rest of the accounting
    if (ev_a[EV_DOWN] - base_a[EV_DOWN] != 1 || ev_b[EV_DOWN] - base_b[EV_DOWN] != 1)
      fail($sformatf("%s: down events A %0d B %0d, not one each", name, ev_a[EV_DOWN] - base_a[EV_DOWN],
                     ev_b[EV_DOWN] - base_b[EV_DOWN]));
    if (ev_b[EV_CRC] != base_b[EV_CRC] || ev_b[EV_LENGTH] != base_b[EV_LENGTH] || ev_b[EV_NO_ROOM] != base_b[EV_NO_ROOM])
      fail($sformatf("%s: B counted CRC %0d, length %0d, no room %0d", name, ev_b[EV_CRC] - base_b[EV_CRC],
                     ev_b[EV_LENGTH] - base_b[EV_LENGTH], ev_b[EV_NO_ROOM] - base_b[EV_NO_ROOM]));
    if (ev_b[EV_FRAME] - base_b[EV_FRAME] > 1 || ev_b[EV_FRAME] - base_b[EV_FRAME] > given - arrived)
      fail($sformatf("%s: B counted %0d frame errors for %0d lost packets", name, ev_b[EV_FRAME] - base_b[EV_FRAME],
                     given - arrived));
    if (ev_b[EV_SENT] != base_b[EV_SENT] || ev_b[EV_DISCARD] != base_b[EV_DISCARD] ||
        ev_a[EV_COMMITTED] != base_a[EV_COMMITTED] || ev_a[EV_NO_ROOM] != base_a[EV_NO_ROOM])
      fail($sformatf("%s: counts of the idle direction moved", name));

    // keep one miss from spilling into the next down
    to_b.delete();
    ca.to_send.delete();

    sweep_downs++;
    sweep_sent_lost += unsent;
    if (overcount > 0) sweep_twice += overcount;
    if (overcount < 0) sweep_uncounted -= overcount;
    if (down_since_eof >= 0 && down_since_eof < SWEEP_NEAR) sweep_since_eof[down_since_eof]++;
    if (down_since_sof >= 0 && down_since_sof < down_since_eof) begin
      if (down_pairs_after_sof == 0) sweep_before_first_word++;
      else if (down_pairs_after_sof == 1) sweep_after_first_word++;
    end
  endtask

  initial begin
    realtime took, took2;
    int      e0, lost0, base_a [8], base_b [8];
    logic [31:0] r;

    $display("link bench: two link_ports back to back");
    #50;
    rst_ctrl = 0;
    #50;
    @(negedge lw_a) rst_a = 0;
    @(negedge lw_b) rst_b = 0;
    @(negedge clk_core) begin rst_core_a = 0; rst_core_b = 0; end

    // bring-up
    e0 = errors;
    wait_up(200us, took);
    $display("%t both ends up after %0.1f us", $realtime, took / 1000.0);
    if (!(a_up && b_up)) fail("link did not come up");
    close_case("bring-up", e0);

    // ordinary traffic at 0 ppm, with jumbo frames both ways
    e0 = errors;
    traffic(40, 1);
    wait_drained(2ms);
    $display("%t delivered A to B %0d, B to A %0d, waiting %0d %0d, unsent %0d %0d", $realtime, delivered_ab, delivered_ba,
             to_b.size(), to_a.size(), ca.to_send.size(), cb.to_send.size());
    $display("events A: %p", ev_a);
    $display("events B: %p", ev_b);
    if (to_b.size() != 0 || to_a.size() != 0) fail("traffic did not drain");
    if (ev_a[EV_DOWN] + ev_b[EV_DOWN] != 0) fail("link went down in ordinary traffic");
    check_credit("0 ppm traffic");
    close_case("traffic at 0 ppm", e0);

    // B's oscillator 300 ppm fast, then 300 ppm slow
    e0 = errors;
    half_b = 2.0 * (1.0 - 300e-6);
    traffic(30, 1);
    wait_drained(2ms);
    half_b = 2.0 * (1.0 + 300e-6);
    traffic(30, 0);
    wait_drained(2ms);
    if (to_b.size() != 0 || to_a.size() != 0) fail("300 ppm traffic did not drain");
    if (ev_a[EV_DOWN] + ev_b[EV_DOWN] != 0) fail("link went down at 300 ppm");
    check_credit("300 ppm traffic");
    close_case("traffic at +300 and -300 ppm", e0);

    // corrupted start symbol: the frame is lost and its credit comes back
    e0 = errors;
    base_a = ev_b;
    lossy = 1;
    ab.arm(FAULT_START);
    send_ab(2000);
    send_ab(600);
    wait_drained(1ms);
    lossy = 0;
    traffic(10, 0);
    wait_drained(1ms);
    $display("%t start symbol hit %0d, B committed %0d more, lost %0d", $realtime, ab.faults_done,
             ev_b[EV_COMMITTED] - base_a[EV_COMMITTED], lost_ab);
    if (ab.faults_done != 1) fail("start symbol was not corrupted");
    if (lost_ab != 1) fail("expected exactly one lost frame");
    check_credit("lost start symbol");
    close_case("corrupted start symbol", e0);

    // corrupted end symbol: frame error, credit comes back
    e0 = errors;
    base_a = ev_b;
    lost0 = lost_ab;
    lossy = 1;
    ab.arm(FAULT_END);
    send_ab(3000);
    send_ab(100);
    wait_drained(1ms);
    lossy = 0;
    traffic(10, 0);
    wait_drained(1ms);
    $display("%t end symbol hit %0d, frame errors %0d", $realtime, ab.faults_done,
             ev_b[EV_FRAME] - base_a[EV_FRAME]);
    if (ev_b[EV_FRAME] - base_a[EV_FRAME] != 1) fail("end symbol loss not counted as a frame error");
    if (lost_ab - lost0 != 1) fail($sformatf("%0d frames lost, expected one", lost_ab - lost0));
    check_credit("lost end symbol");
    close_case("corrupted end symbol", e0);

    // CRC error from a data symbol replaced by another legal one
    e0 = errors;
    base_a = ev_b;
    lost0 = lost_ab;
    lossy = 1;
    ab.arm(FAULT_DATA);
    send_ab(1000);
    wait_drained(1ms);
    lossy = 0;
    traffic(5, 0);
    wait_drained(1ms);
    $display("%t data symbol hit %0d, CRC errors %0d", $realtime, ab.faults_done,
             ev_b[EV_CRC] - base_a[EV_CRC]);
    if (ev_b[EV_CRC] - base_a[EV_CRC] != 1) fail("CRC error not counted");
    if (lost_ab - lost0 != 1) fail($sformatf("%0d frames lost, expected one", lost_ab - lost0));
    check_credit("CRC error");
    close_case("CRC error", e0);

    // stopped forwarded clock from A: B goes down within a microsecond, both rejoin
    e0 = errors;
    base_a = ev_a;
    base_b = ev_b;
    lossy = 1;
    traffic(20, 0);
    #5us;
    ab.cut = 1;
    wait_down_b(10us, took);
    $display("%t B saw the stopped clock and went down after %0.3f us", $realtime, took / 1000.0);
    if (took > 1000.0) fail("stopped clock not detected within 1 us");
    wait_down_a(10us, took2);
    $display("%t A went down %0.3f us later, when B stopped its own clock", $realtime, took2 / 1000.0);

    // The packet that B's core was sending still arrives and is discarded, so
    // B's egress is flushed once that packet's last word has come.
    begin
      realtime t0, t_up, t_empty;
      t0 = $realtime;
      t_up = -1;
      t_empty = -1;
      while ((t_up < 0 || t_empty < 0) && $realtime - t0 < 20us) begin
        #10;
        if (t_up < 0 && !b_up) t_up = $realtime - t0;
        if (t_empty < 0 && !b.eb_rd_valid && !b.tx_frame.head_valid && cb.current.size() == 0)
          t_empty = $realtime - t0;
      end
      $display("%t after B went down: port-up bit low in %0.2f us, egress flushed in %0.2f us", $realtime,
               t_up / 1000.0, t_empty / 1000.0);
      if (t_up < 0 || t_up > 1000.0 || t_empty < 0 || t_empty > 10000.0) fail("egress not flushed in time");
      if (b.state == ST_UP) fail("B came up while the clock was cut");
    end
    #20us;
    ab.cut = 0;
    wait_up(200us, took);
    $display("%t rejoined %0.1f us after the clock returned", $realtime, took / 1000.0);
    if (!(a_up && b_up)) fail("no rejoin after the clock returned");
    wait_drained(2ms);
    lossy = 0;
    traffic(10, 0);
    wait_drained(1ms);
    if (to_b.size() != 0 || to_a.size() != 0) fail("traffic after rejoin did not drain");
    $display("%t down events A %0d B %0d, egress discards A %0d B %0d", $realtime,
             ev_a[EV_DOWN] - base_a[EV_DOWN], ev_b[EV_DOWN] - base_b[EV_DOWN],
             ev_a[EV_DISCARD] - base_a[EV_DISCARD], ev_b[EV_DISCARD] - base_b[EV_DISCARD]);
    if (ev_b[EV_DOWN] - base_b[EV_DOWN] != 1) fail("B down event not counted once");
    check_credit("stopped clock");
    close_case("stopped clock, detection and rejoin", e0);

    // credit stall: B's core stops reading, A goes down after the stall limit
    e0 = errors;
    base_a = ev_a;
    lossy = 1;
    cb.hold = 1;
    for (int i = 0; i < 12; i++) send_ab(9216);
    wait_down_a(2ms, took);
    $display("%t A went down for a credit stall %0.2f us after its credit limit last moved, cause %0d",
             $realtime, ($realtime - limit_moved) / 1000.0, a.link.down_cause);
    if ($realtime - limit_moved < 39000.0 || $realtime - limit_moved > 41000.0) fail("stall not detected at 40 us");
    if (!b.tx_frame.cw_word.holding) fail("B's credit words do not report that it is holding");
    cb.hold = 0;
    wait_up(300us, took);
    if (!(a_up && b_up)) fail("no rejoin after the stall");
    wait_drained(3ms);
    lossy = 0;
    traffic(10, 0);
    wait_drained(1ms);
    if (to_b.size() != 0 || to_a.size() != 0) fail("traffic after the stall did not drain");
    if (a.link.holding || b.link.holding) fail("holding flag set with empty buffers");
    check_credit("credit stall");
    close_case("credit stall", e0);

    // far-end power cycle: B and its core held in reset for 50 us
    e0 = errors;
    base_a = ev_a;
    lossy = 1;
    traffic(10, 0);
    #10us;
    rst_b = 1;
    rst_core_b = 1;
    wait_down_a(10us, took);
    $display("%t A went down %0.3f us after B lost power", $realtime, took / 1000.0);
    if (took > 1000.0) fail("A did not see the power loss within 1 us");
    #50us;
    @(negedge lw_b) rst_b = 0;
    @(negedge clk_core) rst_core_b = 0;
    cb.to_send.delete();
    cb.received.delete();
    wait_up(300us, took);
    $display("%t rejoined %0.1f us after power returned", $realtime, took / 1000.0);
    if (!(a_up && b_up)) fail("no rejoin after the power cycle");
    wait_drained(2ms);
    to_a.delete();
    to_b.delete();
    lossy = 0;
    traffic(10, 1);
    wait_drained(2ms);
    if (to_b.size() != 0 || to_a.size() != 0) fail("traffic after the power cycle did not drain");
    check_credit("power cycle");
    close_case("far-end power cycle and rejoin", e0);

    // B's core domain reset alone in mid-traffic: B goes down, its buffers
    // restart, and both ends rejoin without touching A
    e0 = errors;
    base_b = ev_b;
    lossy = 1;
    traffic(10, 0);
    #20us;
    @(negedge clk_core) rst_core_b = 1;
    repeat (20) @(negedge clk_core);
    rst_core_b = 0;
    cb.received.delete();
    wait_down_b(10us, took);
    $display("%t B down after its core reset, cause %0d", $realtime, b.link.down_cause);
    if (b.link.down_cause != 3'd5) fail("core reset not seen as a buffer reset");
    wait_up(300us, took);
    if (!(a_up && b_up)) fail("no rejoin after the core reset");
    wait_drained(2ms);
    to_a.delete();
    to_b.delete();
    lossy = 0;
    traffic(10, 0);
    wait_drained(2ms);
    if (to_b.size() != 0 || to_a.size() != 0) fail("traffic after the core reset did not drain");
    check_credit("core reset");
    close_case("core domain reset of one end", e0);

    // A buffer drop that meets a link-side discard in one cycle is counted a
    // cycle late, and a core reset in that cycle must not lose it. The two
    // are forced together, because traffic seldom lines them up.
    e0 = errors;
    #5us;
    base_b = ev_b;
    @(negedge clk_core);
    force b.discard_crossed = 1'b1;
    force b.eb_drop_full    = 1'b1;
    @(negedge clk_core);
    release b.discard_crossed;
    release b.eb_drop_full;
    rst_core_b = 1;
    repeat (20) @(negedge clk_core);
    rst_core_b = 0;
    #2us;
    $display("%t B discards %0d for a drop owed at its core reset", $realtime, ev_b[EV_DISCARD] - base_b[EV_DISCARD]);
    if (ev_b[EV_DISCARD] - base_b[EV_DISCARD] != 2) fail("egress drop owed at a core reset not counted");
    wait_up(300us, took);
    if (!(a_up && b_up)) fail("no rejoin after the core reset with a drop owed");
    cb.received.delete();
    wait_drained(2ms);
    to_a.delete();
    to_b.delete();
    traffic(5, 0);
    wait_drained(2ms);
    if (to_b.size() != 0 || to_a.size() != 0) fail("traffic after the owed drop did not drain");
    close_case("egress drop owed at a core reset", e0);

    // B's link word domain reset alone in mid-traffic
    e0 = errors;
    lossy = 1;
    traffic(10, 0);
    #20us;
    @(negedge lw_b) rst_b = 1;
    repeat (20) @(negedge lw_b);
    rst_b = 0;
    wait_down_a(10us, took);
    $display("%t A down %0.3f us after B's word domain reset", $realtime, took / 1000.0);
    wait_up(300us, took);
    if (!(a_up && b_up)) fail("no rejoin after the word domain reset");
    wait_drained(2ms);
    to_a.delete();
    to_b.delete();
    lossy = 0;
    traffic(10, 0);
    wait_drained(2ms);
    if (to_b.size() != 0 || to_a.size() != 0) fail("traffic after the word domain reset did not drain");
    check_credit("word domain reset");
    close_case("link word domain reset of one end", e0);

    // framing loss: lane 1 inverted for 32 us
    e0 = errors;
    lossy = 1;
    ab.arm(FAULT_GARBAGE);
    wait_down_b(40us, took);
    $display("%t B went down %0.1f us into the garbage, cause %0d", $realtime, took / 1000.0, b.link.down_cause);
    if (b.link.down_cause != 3'd2) fail("down cause is not framing");
    while (ab.garbage_cycles > 0) #100;
    #20us;
    wait_up(300us, took);
    if (!(a_up && b_up)) fail("no rejoin after framing loss");
    lossy = 0;
    traffic(5, 0);
    wait_drained(1ms);
    check_credit("framing loss");
    close_case("framing loss and rejoin", e0);

    // a packet cut short in the core ends its frame with the end-bad symbol
    e0 = errors;
    base_a = ev_b;
    lost0 = lost_ab;
    begin
      word_q w;
      expected_t x;
      w = make_packet(packet_id++, 4000, PORT_A);
      w = w[0:400];
      w.push_back({4'b0011, 32'h0});
      ca.send(w);
      x.words = as_received(w, PORT_B);
      x.may_lose = 1;
      to_b.push_back(x);
    end
    traffic(5, 0);
    wait_drained(1ms);
    $display("%t aborted packet: B frame errors %0d, lost %0d", $realtime, ev_b[EV_FRAME] - base_a[EV_FRAME],
             lost_ab - lost0);
    if (ev_b[EV_FRAME] - base_a[EV_FRAME] != 1 || lost_ab - lost0 != 1) fail("aborted frame not discarded once");
    check_credit("aborted packet");
    close_case("egress abort sent as end-bad", e0);

    // disable through the register: held down, then back
    e0 = errors;
    write_a(6'h00, 32'h0);
    wait_down_a(10us, took);
    read_a(6'h08, r);
    if (r[1:0] != 2'd0 || r[10:8] != 3'd4) fail($sformatf("disabled status %h", r));
    #30us;
    if (a.state != ST_DOWN) fail("disabled link left down");
    // a link word reset keeps the setting
    @(negedge lw_a) rst_a = 1;
    repeat (20) @(negedge lw_a);
    rst_a = 0;
    #30us;
    read_a(6'h00, r);
    if (r[0] != 1'b0) fail("enable setting lost in a link word reset");
    if (a.state != ST_DOWN) fail("disabled link came up after a link word reset");
    write_a(6'h00, 32'h1);
    wait_up(300us, took);
    if (!(a_up && b_up)) fail("no rejoin after enable");
    read_a(6'h08, r);
    if (r[1:0] != 2'd2 || !r[6] || !r[5] || !r[4]) fail($sformatf("up status %h", r));
    close_case("disable and enable", e0);

    // Constant lane skews of up to three symbol times (30 bits), either lane
    // behind, in both directions. The forwarded clock is cut for each, so
    // both ends rejoin with the new skew, and then traffic must pass with
    // no loss and the link must stay up.
    e0 = errors;
    begin
      int skews_ab [5] = '{30, -30, 15, -25, 1};
      int skews_ba [5] = '{-30, 25, -15, 30, 29};
      for (int k = 0; k < 5; k++) begin
        ab.skew_bits = skews_ab[k];
        ba.skew_bits = skews_ba[k];
        ab.cut = 1;
        wait_down_a(10us, took);
        #5us;
        ab.cut = 0;
        wait_up(300us, took);
        if (!(a_up && b_up)) fail($sformatf("no rejoin with skews %0d and %0d bits", skews_ab[k], skews_ba[k]));
        base_a = ev_a;
        base_b = ev_b;
        lossy = 0;
        traffic(10, k == 0);
        wait_drained(2ms);
        $display("%t skews %0d bits A to B, %0d bits B to A: rejoined in %0.1f us, down events A %0d B %0d", $realtime,
                 skews_ab[k], skews_ba[k], took / 1000.0, ev_a[EV_DOWN] - base_a[EV_DOWN], ev_b[EV_DOWN] - base_b[EV_DOWN]);
        if (to_b.size() != 0 || to_a.size() != 0) fail("traffic with lane skew did not drain");
        if (ev_a[EV_DOWN] != base_a[EV_DOWN] || ev_b[EV_DOWN] != base_b[EV_DOWN]) fail("link went down with lane skew");
        check_credit("lane skew");
      end
      ab.skew_bits = 0;
      ba.skew_bits = 0;
    end
    close_case("lane skew either way at a rejoin", e0);

    // A register access in the first cycle after a link word reset ends
    // completes normally and sees the kept setting or the reset values.
    e0 = errors;
    begin
      int done_after;
      first_cycle_access(0, 6'h00, '0, r, done_after);
      $display("%t first-cycle read of the enable: done %0d cycles after, data %h", $realtime, done_after, r);
      if (done_after != 0 || r != 32'h1) fail("first-cycle read of the enable was lost or did not see the kept setting");
      first_cycle_access(0, 6'h08, '0, r, done_after);
      $display("%t first-cycle read of the status: done %0d cycles after, data %h", $realtime, done_after, r);
      if (done_after != 0 || r[1:0] != 2'd0 || r[6]) fail("first-cycle read of the status was lost or not the reset state");
      first_cycle_access(1, 6'h00, '0, r, done_after);
      read_a(6'h00, r);
      $display("%t first-cycle write of enable 0: done %0d cycles after, read back %h", $realtime, done_after, r);
      if (done_after != 0 || r != 32'h0) fail("first-cycle write of the enable was lost");
      write_a(6'h00, 32'h1);
      wait_up(300us, took);
      if (!(a_up && b_up)) fail("no rejoin after the first-cycle cases");
      wait_drained(1ms);
      to_a.delete();
      to_b.delete();
      traffic(5, 0);
      wait_drained(1ms);
      if (to_b.size() != 0 || to_a.size() != 0) fail("traffic after the first-cycle cases did not drain");
    end
    close_case("register access in the first cycle after a link word reset", e0);

    // Joins with packets waiting at both ends. The end whose power returns
    // has qualified the far clock during its hold time, so it goes UP on the
    // first credit word while the far end still qualifies its clock. No frame
    // may be lost in either direction, whichever end comes up first.
    for (int first = 0; first < 2; first++) begin
      e0 = errors;
      join_case(first == 1);
      close_case(first ? "join with packets waiting, A up first" : "join with packets waiting, B up first", e0);
    end

    // A taken down at every cycle of its framer around the end and start
    // symbols of a stream of short frames, first by its enable bit over a
    // frame and a half, then by a stop of B's forwarded clock over a frame
    e0 = errors;
    for (int c = 0; c < SWEEP_NEAR; c++) sweep_since_eof[c] = 0;
    wait_drained(1ms);
    quiet_losses = 1;
    lost0 = lost_ab;
    for (int delay = 0; delay < 45; delay++) down_in_stream(0, delay);
    for (int delay = 0; delay < 30; delay++) down_in_stream(1, delay);
    quiet_losses = 0;
    $display("%t down sweep: %0d downs, %0d packets lost; %0d frames counted as sent that B never committed, %0d lost packets counted twice, %0d not counted",
             $realtime, sweep_downs, lost_ab - lost0, sweep_sent_lost, sweep_twice, sweep_uncounted);
    begin
      string spread;
      spread = "";
      for (int c = 0; c < SWEEP_NEAR; c++) spread = {spread, $sformatf(" %0d", sweep_since_eof[c])};
      $display("down sweep: downs at 0 to %0d cycles after an end symbol:%s; between a start symbol and its first word %0d, one pair after it %0d",
               SWEEP_NEAR - 1, spread, sweep_before_first_word, sweep_after_first_word);
    end
    for (int c = 0; c <= SWEEP_COVER; c++)
      if (sweep_since_eof[c] == 0) fail($sformatf("down sweep: no down %0d cycles after an end symbol", c));
    if (sweep_before_first_word == 0 || sweep_after_first_word == 0)
      fail("down sweep: no down between a start symbol and its first word, or none just after it");
    check_credit("down sweep");
    close_case("down at each framer phase of a frame stream", e0);

    $display("delivered A to B %0d, B to A %0d, lost in fault cases %0d and %0d",
             delivered_ab, delivered_ba, lost_ab, lost_ba);
    $display("longest gap between credit symbols from A: %0d symbol times", crd_gap_max);
    $display("deepest receive FIFO fill at B: %0d of 16", fifo_peak);
    cases++;
    if (fifo_peak > 8) begin
      case_failures++;
      $display("CASE FAIL receive FIFO fill");
    end else $display("CASE PASS receive FIFO fill");
    cases++;
    if (crd_gap_max > 256 || crd_gap_max < 200) begin
      case_failures++;
      $display("CASE FAIL credit word gap");
    end else $display("CASE PASS credit word gap");
    $display("events A: %p", ev_a);
    $display("events B: %p", ev_b);
    $display("%0d passed, %0d failed", cases - case_failures, case_failures);
    $finish;
  end

  initial begin
    #40ms;
    $display("bench timeout");
    $display("%0d passed, %0d failed", cases - case_failures, case_failures + 1);
    $finish;
  end

endmodule
