// Unit testbench of the switching core, selected with +test=<name>

module core_tb;
  import rtr_pkg::*;
  import core_pkg::*;

  localparam int NP        = NUM_PORTS;
  localparam int MAXW      = 11776;
  localparam int MAXSEQ    = 4096;
  localparam int AGE       = 2048;   // above the longest transfer of the cases
  localparam longint TPS   = 50_000_000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  //--------------------------------------------------------------------------
  // DUT
  logic [NP-1:0]                   ib_rd_en;
  logic [NP-1:0][IB_ADDR_BITS-1:0] ib_rd_addr;
  logic [NP-1:0][WORD_BITS-1:0]    ib_rd_word;
  logic [NP-1:0][IB_PTR_BITS-1:0]  ib_commit_ptr;
  logic [NP-1:0][IB_PTR_BITS-1:0]  ib_release_ptr;
  logic [NP-1:0]                   ib_core_ready;
  logic [NP-1:0]                   eb_xb_valid;
  logic [NP-1:0][WORD_BITS-1:0]    eb_xb_word;
  logic [NP-1:0]                   eb_room;
  logic [NP-1:0][EB_FREE_BITS-1:0] eb_free_words;
  logic [NP-1:0]                   eb_ready;
  logic [NP-1:0]                   port_up;
  logic [NP-1:0][7:0]              cnt_event_core;
  logic                            lk_req;
  logic [RID_BITS-1:0]             lk_rid;
  logic                            lk_ack;
  logic [ROUTE_BITS-1:0]           lk_entry;
  logic [63:0]                     mission_time_core;

  core #(.AGE_LIMIT(AGE), .LITE_FROM(NUM_PORTS)) dut (.clk_core(clk), .rst_core(rst), .*);

  //--------------------------------------------------------------------------
  // errors and test settings
  int     errors = 0;
  string  test;
  bit     trace;
  bit     noage;
  bit     notenure;

  task automatic fail(input string msg);
    errors++;
    if (errors <= 20) $display("ERROR %0d @%0d: %s", errors, cycle, msg);
  endtask

  // a failure of a named check with its figure, which a listed miss names in core_misses.txt
  task automatic fail_check(input string check, input longint figure, input string msg);
    errors++;
    if (errors <= 20) $display("ERROR %0d @%0d: %s [check %s %0d]", errors, cycle, msg, check, figure);
  endtask

  //--------------------------------------------------------------------------
  // mission time: 50 MHz ticks approximated as one tick per core cycle,
  // started just below a 64-second boundary to exercise the seconds rebuild
  longint seconds = 63;
  longint ticks   = TPS - 20_000;

  always @(posedge clk) begin
    if (ticks == TPS - 1) begin
      ticks   <= 0;
      seconds <= seconds + 1;
    end else begin
      ticks <= ticks + 1;
    end
  end
  assign mission_time_core = {32'(seconds), 32'(ticks)};

  function automatic longint now_time();
    return seconds * TPS + ticks;
  endfunction

  //--------------------------------------------------------------------------
  // route table
  logic [ROUTE_BITS-1:0] route [2048];
  logic [1:0]            lk_pipe_req;
  logic [ROUTE_BITS-1:0] lk_pipe_entry [2];

  always @(posedge clk) begin
    lk_pipe_req      <= {lk_pipe_req[0], lk_req};
    lk_pipe_entry[0] <= route[lk_rid];
    lk_pipe_entry[1] <= lk_pipe_entry[0];
  end
  assign lk_ack   = lk_pipe_req[1];
  assign lk_entry = lk_pipe_entry[1];

  //--------------------------------------------------------------------------
  // packets
  int     pk_len    [NP][MAXSEQ];
  int     pk_claim  [NP][MAXSEQ];   // header length written in place of pk_len
  bit     room_off  [NP];           // egress reports no room
  int     pk_rid    [NP][MAXSEQ];
  longint pk_commit [NP][MAXSEQ];
  longint pk_tcommit[NP][MAXSEQ];
  longint pk_first  [NP][MAXSEQ];
  longint pk_stamp  [NP][MAXSEQ];
  int     next_seq  [NP];
  // seqs waiting to be written, and per source and destination the seqs
  // expected in order
  int     pend_buf  [NP][MAXSEQ];
  int     pend_rd   [NP];
  int     pend_wr   [NP];
  int     exp_buf   [NP][NP][MAXSEQ];
  int     exp_rd    [NP][NP];
  int     exp_wr    [NP][NP];
  bit     lossy     [NP];
  int     delivered [NP][NP];
  longint max_wait  [NP];

  function automatic int words_of(input int len);
    return (len + 3) / 4;
  endfunction

  function automatic logic [NP-1:0] size_mask(input int len);
    logic [NP-1:0] m;
    for (int d = 0; d < NP; d++) m[d] = len <= max_packet_bytes(d);
    return m;
  endfunction

  // queue a packet at source s; returns its sequence number
  function automatic int send(input int s, input int rid, input int len);
    int q;
    logic [NP-1:0] m;
    q = next_seq[s];
    next_seq[s]++;
    pk_len[s][q]   = len;
    pk_rid[s][q]   = rid;
    pk_first[s][q] = -1;
    pk_claim[s][q] = 0;
    pend_buf[s][pend_wr[s]] = q;
    pend_wr[s]++;
    m = route[rid][NP-1:0] & size_mask(len);
    for (int d = 0; d < NP; d++)
      if (m[d]) begin
        exp_buf[s][d][exp_wr[s][d]] = q;
        exp_wr[s][d]++;
      end
    return q;
  endfunction

  //--------------------------------------------------------------------------
  // ingress buffer models
  logic [WORD_BITS-1:0] mem [NP][MAXW];
  int  wlin   [NP];                // write pointer as wrap * W + address
  int  rlin   [NP];                // release pointer as seen last cycle
  int  gap    [NP];                // cycles left before the next commit
  int  rate   [NP];                // cycles per word of the port
  bit  gen_on [NP];
  // the core registers each read request, so the buffer answers one cycle
  // short of the engine's read latency
  logic [WORD_BITS-1:0] rd_pipe [NP][IB_READ_LATENCY-1];

  function automatic int ib_w(input int p);
    return ib_words(p);
  endfunction

  function automatic int ptr_to_lin(input int p, input logic [IB_PTR_BITS-1:0] v);
    int aw;
    aw = ib_addr_bits(p);
    return (v[aw] ? ib_w(p) : 0) + int'(v & ((1 << aw) - 1));
  endfunction

  function automatic logic [IB_PTR_BITS-1:0] lin_to_ptr(input int p, input int l);
    int aw;
    aw = ib_addr_bits(p);
    if (l >= ib_w(p)) return IB_PTR_BITS'((1 << aw) | (l - ib_w(p)));
    return IB_PTR_BITS'(l);
  endfunction

  function automatic int used(input int p);
    return (wlin[p] - rlin[p] + 2 * ib_w(p)) % (2 * ib_w(p));
  endfunction

  task automatic write_packet(input int s, input int q);
    int n, a, len;
    logic [31:0] h;
    len = pk_len[s][q];
    n   = words_of(len);
    h   = {11'(pk_rid[s][q]), 4'(s), 3'd0, 14'((pk_claim[s][q] > 0) ? pk_claim[s][q] : len)};
    for (int i = 0; i < n; i++) begin
      logic [WORD_BITS-1:0] w;
      if (i == 0)      w = {4'b0001, h};
      else if (i < 3)  w = '0;
      else             w = {4'b0000, 4'(s), 12'(q), 16'(i)};
      if (i == n - 1) w[35:33] = {2'(len % 4), 1'b1};
      a = (wlin[s] + i) % ib_w(s);
      mem[s][a] = w;
    end
    if (trace) $display("@%0d write source %0d seq %0d len %0d at %0d", cycle, s, q, len, wlin[s]);
    wlin[s]          = (wlin[s] + n) % (2 * ib_w(s));
    pk_commit[s][q]  = cycle;
    pk_tcommit[s][q] = now_time();
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < NP; p++) begin
        int newrel, adv;

        // poison released words so an early release shows up as bad data
        newrel = ptr_to_lin(p, ib_release_ptr[p]);
        if (!ib_core_ready[p] || src_flushing[p]) newrel = rlin[p];
        adv = (newrel - rlin[p] + 2 * ib_w(p)) % (2 * ib_w(p));
        if (adv > used(p)) fail($sformatf("source %0d release passed the write pointer", p));
        for (int i = 0; i < adv; i++) mem[p][(rlin[p] + i) % ib_w(p)] = 36'hBAD0BAD0B;
        rlin[p] = newrel;

        // reads only inside the committed, unreleased region
        if (ib_rd_en[p] && ib_core_ready[p] && !src_flushing[p]) begin
          int a, off;
          a = int'(ib_rd_addr[p]);
          off = (a - (rlin[p] % ib_w(p)) + ib_w(p)) % ib_w(p);
          if (a >= ib_w(p) || off >= used(p))
            fail($sformatf("source %0d reads address %0d outside its packets", p, a));
          rd_pipe[p][0] <= mem[p][a % ib_w(p)];
        end else begin
          rd_pipe[p][0] <= 36'hFFFFFFFFF;
        end
        for (int i = 1; i < IB_READ_LATENCY - 1; i++) rd_pipe[p][i] <= rd_pipe[p][i-1];

        // commit the next packet when the port has had time to receive it
        if (gap[p] > 0) gap[p]--;
        if (gen_on[p] && ib_core_ready[p] && gap[p] == 0 && pend_wr[p] > pend_rd[p]) begin
          int q;
          q = pend_buf[p][pend_rd[p]];
          if (used(p) + words_of(pk_len[p][q]) <= ib_w(p)) begin
            pend_rd[p]++;
            write_packet(p, q);
            gap[p] = words_of(pk_len[p][q]) * rate[p];
          end
        end
        ib_commit_ptr[p] <= lin_to_ptr(p, wlin[p]);
      end
    end
  end

  logic [NP-1:0] src_flushing;
  logic [NP-1:0] src_entries;

  function automatic int dut_entries(input int p);
    return int'(src_entries[p]);
  endfunction

  for (genvar p = 0; p < NP; p++) begin : g_rd
    assign ib_rd_word[p]   = rd_pipe[p][IB_READ_LATENCY-2];
    assign src_flushing[p] = dut.g_source[p].g_full.engine.flushing;
    assign src_entries[p]  = |dut.g_source[p].g_full.engine.entry_used || |dut.g_source[p].g_full.engine.blocked ||
                             dut.g_source[p].g_full.engine.any_active;
  end

  // reset one ingress buffer as a unit: not ready, then empty on both sides
  task automatic reset_source(input int p, input int hold);
    ib_core_ready[p] = 1'b0;
    repeat (hold) @(posedge clk);
    wlin[p] = 0;
    rlin[p] = 0;
    pend_rd[p] = pend_wr[p];
    for (int d = 0; d < NP; d++) exp_rd[p][d] = exp_wr[p][d];
    repeat (4) @(posedge clk);
    ib_core_ready[p] = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // egress buffer models: the room and free timing of the egress buffer, a
  // drain at the port's rate, and packet checks
  int  cap    [NP];
  int  fill   [NP];
  int  drain  [NP];               // cycles per word
  int  dcount [NP];
  bit  in_pkt [NP];
  int  got    [NP];
  int  cur_src[NP];
  int  cur_len[NP];
  int  cur_seq[NP];
  longint cur_start[NP];
  string cur_bad[NP];
  longint cur_time [NP];
  int  aborts [NP];
  bit  discard[NP];
  int  overflow_words [NP];
  int  log_buf [NP][16384];
  int  log_n   [NP];

  always @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < NP; d++) begin
        fill[d]   = 0;
        in_pkt[d] = 0;
        eb_room[d]       <= 1'b0;
        eb_free_words[d] <= '0;
      end
    end else begin
      for (int d = 0; d < NP; d++) begin
        int wrote;
        wrote = 0;
        if (eb_xb_valid[d] && discard[d]) begin
          // a port that is down takes every word and drops it
        end else if (eb_xb_valid[d]) begin
          if (fill[d] >= cap[d]) begin
            overflow_words[d]++;
            fail($sformatf("egress %0d overflows", d));
          end else begin
            fill[d]++;
            wrote = 1;
          end
          take_word(d, eb_xb_word[d]);
        end
        if (dcount[d] > 0) dcount[d]--;
        if (dcount[d] == 0 && fill[d] > 0) begin
          fill[d]--;
          dcount[d] = drain[d];
        end
        eb_room[d]       <= (cap[d] - fill[d]) >= XBAR_SKID && !room_off[d];
        eb_free_words[d] <= EB_FREE_BITS'(cap[d] - fill[d]);
      end
    end
  end

  task automatic take_word(input int d, input logic [WORD_BITS-1:0] w);
    logic sop, eop;
    if (discard[d]) return;
    sop = w[BIT_SOP];
    eop = w[BIT_EOP];
    if (sop && eop) begin
      aborts[d]++;
      in_pkt[d] = 0;
      return;
    end
    if (sop) begin
      if (in_pkt[d]) fail($sformatf("egress %0d: start inside a packet", d));
      in_pkt[d]  = 1;
      got[d]     = 1;
      cur_src[d] = int'(w[20:17]);
      cur_len[d] = int'(w[13:0]);
      cur_seq[d]   = -1;
      cur_start[d] = cycle;
      cur_bad[d]   = "";
      return;
    end
    if (!in_pkt[d]) begin
      fail($sformatf("egress %0d: word outside a packet", d));
      return;
    end
    got[d]++;
    if (got[d] == 2) cur_time[d] = longint'(w[31:0]) * TPS;
    if (got[d] == 3) begin
      cur_time[d] += longint'(w[31:0]);
      if (w[31:0] >= TPS && cur_bad[d] == "") cur_bad[d] = "ticks out of range";
    end
    if (got[d] >= 4) begin
      int s, q, i;
      s = int'(w[31:28]);
      q = int'(w[27:16]);
      i = int'(w[15:0]);
      // payload errors count only if the packet ends normally, not in an abort
      if ((s != cur_src[d] || i != got[d] - 1 || (cur_seq[d] >= 0 && q != cur_seq[d])) && cur_bad[d] == "")
        cur_bad[d] = $sformatf("egress %0d: bad payload %h (source %0d word %0d)", d, w, cur_src[d], got[d] - 1);
      cur_seq[d] = q;
    end
    if (eop) begin
      in_pkt[d] = 0;
      if (cur_bad[d] != "") fail(cur_bad[d]);
      if (got[d] != words_of(cur_len[d]) || int'(w[35:34]) != cur_len[d] % 4)
        fail($sformatf("egress %0d: packet of %0d words, length %0d", d, got[d], cur_len[d]));
      deliver(d);
    end
  endtask

  task automatic deliver(input int d);
    int s, q;
    s = cur_src[d];
    q = cur_seq[d];
    if (q < 0) begin
      fail("packet without payload");
      return;
    end
    // waits run from the commit to the first word at the egress
    if (pk_first[s][q] < 0) begin
      pk_first[s][q] = cur_start[d];
      if (cur_start[d] - pk_commit[s][q] > max_wait[s]) max_wait[s] = cur_start[d] - pk_commit[s][q];
    end
    if (cur_time[d] < pk_tcommit[s][q] || cur_time[d] > now_time())
      fail($sformatf("egress %0d: time stamp %0d outside %0d..%0d", d, cur_time[d], pk_tcommit[s][q], now_time()));
    if (pk_len[s][q] != cur_len[d]) fail("length changed");
    pk_stamp[s][q] = cur_time[d];
    while (lossy[s] && exp_wr[s][d] > exp_rd[s][d] && exp_buf[s][d][exp_rd[s][d]] != q)
      exp_rd[s][d]++;
    if (exp_wr[s][d] == exp_rd[s][d]) begin
      fail($sformatf("egress %0d: unexpected packet %0d from %0d", d, q, s));
    end else if (exp_buf[s][d][exp_rd[s][d]] != q) begin
      fail($sformatf("egress %0d: packet %0d from %0d out of order, expected %0d", d, q, s, exp_buf[s][d][exp_rd[s][d]]));
    end else begin
      exp_rd[s][d]++;
      delivered[s][d]++;
    end
    if (log_n[d] < 16384) log_buf[d][log_n[d]] = s;
    log_n[d]++;
  endtask

  //--------------------------------------------------------------------------
  // counters
  int events [NP][8];

  always @(posedge clk)
    if (!rst)
      for (int p = 0; p < NP; p++)
        for (int b = 0; b < 8; b++)
          if (cnt_event_core[p][b]) events[p][b]++;

  //--------------------------------------------------------------------------
  // assertions on the scheduler and the source engines
  int grants       = 0;
  int fallbacks    = 0;
  int reserved_cyc = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if ((dut.sched.gm_next & dut.sched.busy) != '0)
        fail("a busy destination was granted again");
      if ((dut.xbar.load & dut.xbar.active) != '0)
        fail("a destination was set up while a transfer still runs through it");
      if (!$onehot0(dut.sched.gq)) fail("more than one grant in a cycle");
      if (dut.lk_owner[LK_LATENCY] != '0 && !lk_ack) fail("lookup answer missing");
      if (|dut.sched.gq) begin
        grants++;
        if (trace) $display("@%0d grant source %0d mask %h", cycle, index_of(dut.sched.gq), dut.sched.gm_now);
      end
      if (trace) for (int p = 0; p < NP; p++) if (cnt_event_core[p] != 0) $display("@%0d events %0d: %b", cycle, p, cnt_event_core[p]);
      if (dut.sched.fallback) fallbacks++;
      if (dut.sched.res_valid) reserved_cyc++;
    end
  end

  for (genvar p = 0; p < NP; p++) begin : g_noage
    always @(posedge clk) if (noage) force dut.g_source[p].g_full.engine.aged = 1'b0;
  end

  // +notenure holds the scheduler's tenure count at zero, which is the
  // scheduler without the limit, for showing that res_tenure depends on it
  always @(posedge clk) if (notenure) force dut.sched.tenure = '0;

  for (genvar p = 0; p < NP; p++) begin : g_src_check
    always @(posedge clk)
      if (trace && dut.g_source[p].g_full.engine.w_state == 3'd6)
        $display("@%0d source %0d decide x=%h rescan=%0d len=%0d route=%h looked=%0d mask=%h insert=%0d skip=%0d",
                 cycle, p, dut.g_source[p].g_full.engine.w_x, dut.g_source[p].g_full.engine.w_rescan,
                 dut.g_source[p].g_full.engine.w_len, dut.g_source[p].g_full.engine.w_route,
                 dut.g_source[p].g_full.engine.w_looked, dut.g_source[p].g_full.engine.d_mask,
                 dut.g_source[p].g_full.engine.d_insert, dut.g_source[p].g_full.engine.d_skip);
    // the lookup's take finds the engine asking, and its answer finds it
    // waiting, except while the buffer is in reset
    always @(posedge clk) begin
      if (!rst && !dut.g_source[p].g_full.engine.flushing) begin
        if (dut.lk_take[p] && dut.g_source[p].g_full.engine.w_state != 3'd4)
          fail($sformatf("source %0d took a lookup it was not waiting for", p));
        if (dut.lk_owner[LK_LATENCY][p] && dut.g_source[p].g_full.engine.w_state != 3'd5)
          fail($sformatf("source %0d missed its lookup answer", p));
      end
    end

    always @(posedge clk) begin
      if (!rst && dut.grant[p]) begin
        if (dut.grant_mask[p] != '0 &&
            dut.g_source[p].g_full.engine.slot_active[lowest(dut.grant_mask[p])])
          fail($sformatf("source %0d granted into a running slot", p));
        if (dut.g_source[p].g_full.engine.grant_orig == '0)
          fail($sformatf("source %0d granted an entry without destinations", p));
        for (int d = 0; d < NP; d++)
          if (dut.g_source[p].g_full.engine.grant_orig[d] &&
              (dut.g_source[p].g_full.engine.q_count[d] == 0 ||
               dut.g_source[p].g_full.engine.q_head_entry[d] != dut.grant_entry[p]))
            fail($sformatf("source %0d granted a packet that is not at the head of queue %0d", p, d));
        if ((dut.grant_mask[p] & ~dut.g_source[p].g_full.engine.grant_orig) != '0)
          fail($sformatf("source %0d granted destinations outside its route", p));
      end
    end
  end

  //--------------------------------------------------------------------------
  // helpers for the tests
  task automatic setup();
    for (int i = 0; i < 2048; i++) route[i] = '0;
    for (int p = 0; p < NP; p++) begin
      wlin[p] = 0; rlin[p] = 0; gap[p] = 0; next_seq[p] = 0;
      pend_rd[p] = 0; pend_wr[p] = 0; log_n[p] = 0;
      for (int d = 0; d < NP; d++) begin
        exp_rd[p][d] = 0;
        exp_wr[p][d] = 0;
      end
      gen_on[p] = 1; lossy[p] = 0; max_wait[p] = 0;
      rate[p]  = (p < PORT_LINK0) ? 3 : (p < PORT_SC0) ? 4 : 8;
      cap[p]   = (p < PORT_LINK0) ? 2560 : (p < PORT_SC0) ? 1024 : 512;
      drain[p] = (p < PORT_LINK0) ? 3 : (p < PORT_SC0) ? 4 : 8;
      dcount[p] = 0;
      for (int b = 0; b < 8; b++) events[p][b] = 0;
      for (int d = 0; d < NP; d++) delivered[p][d] = 0;
    end
    ib_core_ready = '1;
    port_up       = '1;
    eb_ready      = '1;
  endtask

  // routing ID n+1 goes to the destinations in mask m
  int next_rid = 1;
  function automatic int rid_for(input logic [NP-1:0] m);
    for (int i = 1; i < next_rid; i++)
      if (route[i][NP-1:0] == m) return i;
    route[next_rid] = {5'd0, m};
    next_rid++;
    return next_rid - 1;
  endfunction

  task automatic run_until_drained(input int limit);
    int idle;
    idle = 0;
    for (int i = 0; i < limit && idle < 2000; i++) begin
      bit busy_now;
      @(posedge clk);
      busy_now = 0;
      for (int p = 0; p < NP; p++) if (pend_wr[p] > pend_rd[p] || used(p) > 0) busy_now = 1;
      for (int d = 0; d < NP; d++) if (in_pkt[d] || fill[d] > 0) busy_now = 1;
      idle = busy_now ? 0 : idle + 1;
    end
  endtask

  task automatic check_all_delivered();
    for (int s = 0; s < NP; s++) begin
      if (used(s) != 0) fail($sformatf("source %0d still holds %0d words", s, used(s)));
      if (dut_entries(s) != 0) fail($sformatf("source %0d left header entries in use", s));
    end
    for (int s = 0; s < NP; s++)
      for (int d = 0; d < NP; d++)
        if (!lossy[s] && exp_wr[s][d] > exp_rd[s][d])
          fail($sformatf("%0d packets from %0d never reached %0d (first %0d)",
                         exp_wr[s][d] - exp_rd[s][d], s, d, exp_buf[s][d][exp_rd[s][d]]));
  endtask

  function automatic int rand_len(input int maxlen);
    int r;
    r = $urandom_range(0, 99);
    if (r < 50) return $urandom_range(16, 128);
    if (r < 85) return $urandom_range(129, 1024);
    if (r < 97) return $urandom_range(1025, (maxlen < 2000) ? maxlen : 2000);
    return $urandom_range(16, maxlen);
  endfunction

  //--------------------------------------------------------------------------
  // tests
  task automatic test_random(input int packets, input int multicast_pct);
    for (int s = 0; s < NP; s++) begin
      for (int k = 0; k < packets; k++) begin
        logic [NP-1:0] m;
        int len;
        m = '0;
        m[$urandom_range(0, NP - 1)] = 1'b1;
        if ($urandom_range(0, 99) < multicast_pct) m[$urandom_range(0, NP - 1)] = 1'b1;
        len = rand_len(max_packet_bytes(s));
        void'(send(s, rid_for(m), len));
      end
    end
    run_until_drained(4_000_000);
    check_all_delivered();
  endtask

  // four packets for a busy link, then one for an idle link
  task automatic test_window();
    int q, w;
    drain[4] = 40;
    void'(send(1, rid_for(13'h0010), 9216));
    repeat (400) @(posedge clk);
    q = send(0, rid_for(13'h0040), 64);
    while (pk_first[0][q] < 0) @(posedge clk);
    w = int'(pk_first[0][q] - pk_commit[0][q]);
    $display("window: idle router, first word out %0d cycles after the commit", w);
    for (int k = 0; k < 4; k++) void'(send(0, rid_for(13'h0010), 1518));
    q = send(0, rid_for(13'h0020), 64);
    while (pk_first[0][q] < 0) @(posedge clk);
    w = int'(pk_first[0][q] - pk_commit[0][q]);
    $display("window: behind four packets for a busy link, first word out %0d cycles after the commit", w);
    if (w > 40) fail($sformatf("idle link waited %0d cycles", w));
    // the same with the four packets committed back to back just before it
    rate[0] = 0;
    for (int k = 0; k < 4; k++) void'(send(0, rid_for(13'h0010), 1518));
    q = send(0, rid_for(13'h0020), 64);
    while (pk_first[0][q] < 0) @(posedge clk);
    w = int'(pk_first[0][q] - pk_commit[0][q]);
    $display("window: four packets committed just before it, first word out %0d cycles after the commit", w);
    if (w > 100) fail($sformatf("idle link waited %0d cycles", w));
    run_until_drained(2_000_000);
    check_all_delivered();
  endtask

  // a multicast for two links, each kept busy by its own stream of long
  // packets half a period out of phase, plus short packets slipped in on
  // one of them; with +noage the ageing is forced off and the multicast
  // must starve until the streams end, which shows the case is real
  int aged_offset;

  task automatic test_aged();
    int q, w;
    drain[4] = 4;
    drain[5] = 4;
    rate[1]  = 0;
    rate[2]  = 0;
    rate[3]  = 0;
    for (int k = 0; k < 60; k++) void'(send(1, rid_for(13'h0010), 800));
    // about half the 812 cycles that an 800-byte packet takes at four cycles
    // a word; the exact phase that starves the multicast without ageing
    // depends on the engine's pipeline (+aged_offset to try another)
    repeat (aged_offset) @(posedge clk);
    for (int k = 0; k < 60; k++) void'(send(2, rid_for(13'h0020), 800));
    for (int k = 0; k < 400; k++) void'(send(3, rid_for(13'h0020), $urandom_range(16, 64)));
    repeat (4000) @(posedge clk);
    q = send(0, rid_for(13'h0030), 256);
    // once the multicast holds the reservation, its own source still sends
    // a unicast to an idle link at once
    if (!noage) begin
      int u, uw;
      while (!dut.sched.res_valid && cycle < 200_000) @(posedge clk);
      u = send(0, rid_for(13'h0040), 64);
      while (pk_first[0][u] < 0 && cycle < 200_000) @(posedge clk);
      uw = int'(pk_first[0][u] - pk_commit[0][u]);
      $display("aged: unicast from the holder's source to an idle link started after %0d cycles", uw);
      if (pk_first[0][u] < 0 || uw > 60) fail($sformatf("the holder's unicast waited %0d cycles", uw));
    end
    while (pk_first[0][q] < 0 && cycle < 200_000) @(posedge clk);
    w = int'(pk_first[0][q] - pk_commit[0][q]);
    if (pk_first[0][q] < 0) w = int'(cycle - pk_commit[0][q]);
    $display("aged: multicast %s after %0d cycles (age limit %0d), reservation held %0d cycles",
             (pk_first[0][q] < 0) ? "still waiting" : "started", w, AGE, reserved_cyc);
    if (noage) begin
      if (pk_first[0][q] >= 0 && w < 10 * AGE)
        fail("without ageing the multicast was not starved, so this case proves nothing");
    end else begin
      if (pk_first[0][q] < 0 || w > AGE + 2500) fail($sformatf("multicast waited %0d cycles", w));
      if (reserved_cyc == 0) fail("the multicast never reserved its destinations");
    end
    run_until_drained(4_000_000);
    check_all_delivered();
  endtask

  // the aged case with links that drain at once, so the egress always has
  // room: a long packet that fits the free space would be admitted to a
  // reserved link, and only the rule that it must end before the longest
  // transfer on the reserved set lets the multicast in
  task automatic test_aged_fast();
    int q, w;
    drain[4] = 1;
    drain[5] = 1;
    rate[1]  = 0;
    rate[2]  = 0;
    for (int k = 0; k < 150; k++) void'(send(1, rid_for(13'h0010), 800));
    repeat (100) @(posedge clk);
    for (int k = 0; k < 150; k++) void'(send(2, rid_for(13'h0020), 800));
    repeat (2000) @(posedge clk);
    q = send(0, rid_for(13'h0030), 256);
    while (pk_first[0][q] < 0 && cycle < 200_000) @(posedge clk);
    w = int'(pk_first[0][q] - pk_commit[0][q]);
    if (pk_first[0][q] < 0) w = int'(cycle - pk_commit[0][q]);
    $display("aged_fast: multicast %s after %0d cycles (age limit %0d), reservation held %0d cycles",
             (pk_first[0][q] < 0) ? "still waiting" : "started", w, AGE, reserved_cyc);
    if (pk_first[0][q] < 0 || w > AGE + 1000) fail($sformatf("multicast waited %0d cycles", w));
    run_until_drained(4_000_000);
    check_all_delivered();
  endtask

  // three sources on one destination while six others keep the rest busy
  task automatic test_pointer();
    int gaps [NP];
    for (int s = 0; s < 9; s++) rate[s] = 0;
    for (int k = 0; k < 200; k++) begin
      for (int s = 0; s < 3; s++) void'(send(s, rid_for(13'h0010), $urandom_range(16, 64)));
      for (int s = 3; s < 9; s++) void'(send(s, rid_for(13'(1 << (s + 2))), $urandom_range(16, 64)));
    end
    run_until_drained(2_000_000);
    check_all_delivered();
    // the longest run of other sources between two packets of one source
    for (int s = 0; s < 3; s++) begin
      int run, worst, seen;
      run = 0; worst = 0; seen = 0;
      for (int i = 0; i < log_n[4] && i < 16384; i++) begin
        if (log_buf[4][i] == s) begin
          if (seen > 0 && run > worst) worst = run;
          run = 0;
          seen++;
        end else begin
          run++;
        end
        if (seen == 200) break;
      end
      gaps[s] = worst;
      $display("pointer: source %0d got %0d packets at link 0, at most %0d others in between", s, seen, worst);
      if (worst > 2) fail($sformatf("source %0d waited behind %0d packets", s, worst));
    end
  endtask

  // a queue far longer than the header queues, mixed with packets for
  // idle links that must not wait behind it
  task automatic test_overflow();
    drain[4] = 12;
    rate[0]  = 0;
    for (int k = 0; k < 60; k++) begin
      void'(send(0, rid_for(13'h0010), 600));
      void'(send(0, rid_for(13'h0020 << (k % 3)), 64));
    end
    void'(send(0, rid_for(13'h0070), 200));
    run_until_drained(2_000_000);
    check_all_delivered();
    begin
      longint short_wait;
      short_wait = 0;
      for (int q = 0; q < next_seq[0]; q++)
        if (pk_len[0][q] == 64 && pk_first[0][q] - pk_commit[0][q] > short_wait) short_wait = pk_first[0][q] - pk_commit[0][q];
      $display("overflow: %0d packets skipped for rescan, longest wait of a packet for an idle link %0d cycles",
               events[0][EV_OVERFLOW], short_wait);
    end
    if (events[0][EV_OVERFLOW] == 0) fail("the header queues never overflowed");
  endtask

  // oversize and empty-mask packets
  task automatic test_oversize();
    void'(send(4, rid_for(13'h0410), 1500));   // link and UART 0: UART cleared
    void'(send(5, rid_for(13'h0021), 9216));   // Ethernet 0 and link 1: Ethernet cleared
    void'(send(4, rid_for(13'h0400), 1500));   // UART 0 only: dropped
    void'(send(6, rid_for(13'h0000), 100));    // no route: dropped
    void'(send(4, rid_for(13'h0410), 1024));   // fits both
    run_until_drained(1_000_000);
    check_all_delivered();
    if (events[4][EV_OVERSIZE] != 2) fail($sformatf("oversize count %0d, expected 2", events[4][EV_OVERSIZE]));
    if (events[5][EV_OVERSIZE] != 1) fail("oversize not counted on link 1");
    if (events[4][EV_NO_DEST] != 1 || events[6][EV_NO_DEST] != 1) fail("empty-mask drops not counted");
  endtask

  // a destination goes down in the middle of a multicast
  task automatic test_dest_down();
    int q;
    drain[5] = 6;
    q = send(0, rid_for(13'h0070), 9210);
    while (!in_pkt[5]) @(posedge clk);
    repeat (200) @(posedge clk);
    port_up[5] = 1'b0;
    exp_rd[0][5] = exp_wr[0][5];
    in_pkt[5] = 0;
    discard[5] = 1;
    void'(send(1, rid_for(13'h0020), 100));   // only to the port that is down: dropped
    void'(send(1, rid_for(13'h0060), 100));   // the other destination still gets it
    exp_rd[1][5] = exp_wr[1][5];
    while (pk_first[0][q] < 0 || in_pkt[4] || in_pkt[6]) @(posedge clk);
    repeat (3000) @(posedge clk);
    port_up[5] = 1'b1;
    discard[5] = 0;
    in_pkt[5]  = 0;
    repeat (10) @(posedge clk);
    void'(send(2, rid_for(13'h0020), 100));
    run_until_drained(1_000_000);
    check_all_delivered();
    if (delivered[0][4] != 1 || delivered[0][6] != 1) fail("multicast did not finish at the ports still up");
    if (events[1][EV_DEST_DOWN] != 2) fail($sformatf("destination-down count %0d, expected 2", events[1][EV_DEST_DOWN]));
  endtask

  // a source buffer reset in the middle of a multicast transfer
  task automatic test_source_reset();
    int q;
    drain[4] = 8;
    drain[6] = 8;
    q = send(2, rid_for(13'h0050), 9000);
    void'(send(2, rid_for(13'h0040), 200));
    void'(send(3, rid_for(13'h0010), 300));
    while (!in_pkt[4]) @(posedge clk);
    repeat (500) @(posedge clk);
    lossy[2] = 1;
    reset_source(2, 40);
    // access in the first cycle after the reset ends
    void'(send(2, rid_for(13'h0040), 100));
    run_until_drained(1_000_000);
    check_all_delivered();
    if (aborts[4] != 1 || aborts[6] != 1) fail($sformatf("aborts seen %0d and %0d, expected 1 each", aborts[4], aborts[6]));
    if (events[2][EV_ABORT] != 1) fail("abort not counted");
    if (delivered[2][6] != 1) fail("packet after the reset not delivered");
  endtask

  // two sources with the same multicast set
  task automatic test_cycle();
    for (int k = 0; k < 200; k++)
      for (int s = 0; s < 4; s++)
        void'(send(s, rid_for((s % 2 == 0) ? 13'h0030 : 13'h0018), $urandom_range(16, 200)));
    run_until_drained(2_000_000);
    check_all_delivered();
    $display("cycle: %0d fallback grants", fallbacks);
  endtask

  //--------------------------------------------------------------------------
  // Engine cases: ageing of every oldest candidate, the aged queue's
  // priority, reset state, header lengths and route changes

  // Sources 1 and 2 take turns with jumbo multicasts to links 0 and 1, so
  // each multicast ages while the other's transfer runs, and source 3 has a
  // jumbo unicast for link 0. The unicast must age and take the reservation
  // in its turn, within the age limit plus three transfers.
  task automatic test_aged_unicast();
    int q, w, bound;
    drain[4] = 4;
    drain[5] = 4;
    rate[1]  = 0;
    rate[2]  = 0;
    for (int k = 0; k < 16; k++) begin
      void'(send(1, rid_for(13'h0030), 9216));
      void'(send(2, rid_for(13'h0030), 9216));
    end
    repeat (5000) @(posedge clk);
    q = send(3, rid_for(13'h0010), 9216);
    bound = AGE + 3 * (words_of(9216) * drain[4] + 200);
    while (pk_first[3][q] < 0 && cycle - pk_commit[3][q] < 2 * bound) @(posedge clk);
    w = int'((pk_first[3][q] < 0) ? cycle - pk_commit[3][q] : pk_first[3][q] - pk_commit[3][q]);
    $display("aged_unicast: unicast %s after %0d cycles (bound %0d)",
             (pk_first[3][q] < 0) ? "still waiting" : "started", w, bound);
    if (pk_first[3][q] < 0 || w > bound) fail($sformatf("unicast waited %0d cycles", w));
    run_until_drained(4_000_000);
    check_all_delivered();
  endtask

  // Ethernet 2 holds the reservation with an aged multicast for Ethernet 1
  // and port 4 while Ethernet 1 is kept busy. Ethernet 0's aged multicast
  // for ports 4 and 5 then has free destinations but is not the holder, and
  // Ethernet 0's short packet for idle port 6 must still leave at once.
  // Ethernet 1 gets a small egress, so that the jumbo from Ethernet 3 is
  // paced by its drain and not swallowed by the egress.
  task automatic test_aged_pair();
    int u, w;
    drain[1] = 8;
    cap[1]   = 256;
    drain[5] = 4;
    void'(send(3, rid_for(13'h0002), 9210));
    void'(send(1, rid_for(13'h0020), 9216));
    repeat (100) @(posedge clk);
    void'(send(2, rid_for(13'h0012), 9210));
    repeat (300) @(posedge clk);
    void'(send(0, rid_for(13'h0030), 9210));
    while (!dut.sched.busy[5] && cycle < 50_000) @(posedge clk);
    while (dut.sched.busy[5] && cycle < 50_000) @(posedge clk);
    repeat (100) @(posedge clk);
    if (!dut.g_source[0].g_full.engine.aged || !dut.sched.res_src[2] || !dut.sched.busy[1] || dut.sched.busy[4])
      fail($sformatf("the two aged multicasts are not in place (aged %0b, holder %b, busy %b)",
                     dut.g_source[0].g_full.engine.aged, dut.sched.res_src, dut.sched.busy));
    u = send(0, rid_for(13'h0040), 64);
    while (pk_first[0][u] < 0 && cycle - pk_commit[0][u] < 30_000) @(posedge clk);
    w = int'((pk_first[0][u] < 0) ? cycle - pk_commit[0][u] : pk_first[0][u] - pk_commit[0][u]);
    $display("aged_pair: packet for an idle port %s after %0d cycles", (pk_first[0][u] < 0) ? "still waiting" : "started", w);
    if (pk_first[0][u] < 0 || w > 60) fail($sformatf("the packet for an idle port waited %0d cycles", w));
    run_until_drained(4_000_000);
    check_all_delivered();
  endtask

  // Timing after a core reset must be that after power-up. The same
  // packet for port 4 is sent once after power-up and once after a core
  // reset that follows a multicast to ports 4 and 5, each time while
  // port 5 reports no room, and its words must reach port 4 in the same
  // cycles relative to its commit.
  int reset_times [2][1024];
  int reset_count [2];
  int reset_phase = -1;
  int reset_seq;

  always @(posedge clk)
    if (!rst && reset_phase >= 0 && eb_xb_valid[4] && reset_count[reset_phase] < 1024) begin
      reset_times[reset_phase][reset_count[reset_phase]] = int'(cycle - pk_commit[0][reset_seq]);
      reset_count[reset_phase]++;
    end

  task automatic reset_pattern(input int phase);
    room_off[5] = 1;
    repeat (20) @(posedge clk);
    reset_count[phase] = 0;
    reset_seq   = send(0, rid_for(13'h0010), 400);
    reset_phase = phase;
    while (pk_first[0][reset_seq] < 0 || in_pkt[4]) @(posedge clk);
    reset_phase = -1;
    room_off[5] = 0;
    run_until_drained(100_000);
  endtask

  task automatic test_reset_timing();
    reset_pattern(0);
    void'(send(0, rid_for(13'h0030), 400));
    run_until_drained(100_000);
    check_all_delivered();

    // core reset with every buffer model emptied alongside, as the
    // buffers' reset handshake does
    rst = 1'b1;
    for (int p = 0; p < NP; p++) begin
      wlin[p] = 0;
      rlin[p] = 0;
      gap[p]  = 0;
      dcount[p] = 0;
    end
    ib_commit_ptr = '0;
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);

    reset_pattern(1);
    check_all_delivered();
    if (reset_count[0] != words_of(400) || reset_count[1] != reset_count[0])
      fail($sformatf("reset_timing: %0d and %0d words seen", reset_count[0], reset_count[1]));
    for (int i = 0; i < reset_count[0] && i < reset_count[1]; i++)
      if (reset_times[0][i] != reset_times[1][i]) begin
        fail($sformatf("reset_timing: word %0d at %0d cycles after power-up, %0d after the core reset",
                       i, reset_times[0][i], reset_times[1][i]));
        break;
      end
    $display("reset_timing: last word %0d cycles after the commit after power-up, %0d after the core reset",
             reset_times[0][reset_count[0] - 1], reset_times[1][reset_count[1] - 1]);
  endtask

  // A header whose length reaches past the commit pointer. Its packet
  // must be dropped and counted as a bad length, with no read past the
  // commit pointer, and the packets before and after it delivered.
  task automatic send_claimed(input int s, input int rid, input int len, input int claim);
    int q;
    q = next_seq[s];
    next_seq[s]++;
    pk_len[s][q]   = len;
    pk_rid[s][q]   = rid;
    pk_first[s][q] = -1;
    pk_claim[s][q] = claim;
    pend_buf[s][pend_wr[s]] = q;
    pend_wr[s]++;
  endtask

  task automatic test_bad_length(input int s);
    void'(send(s, rid_for(13'h0100), 100));
    send_claimed(s, rid_for(13'h0100), 100, 2000);
    repeat (500) @(posedge clk);
    void'(send(s, rid_for(13'h0100), 200));
    run_until_drained(200_000);
    check_all_delivered();
    $display("bad_length: source %0d counted %0d bad lengths, delivered %0d of 2", s,
             events[s][EV_BAD_LEN], delivered[s][8]);
    if (events[s][EV_BAD_LEN] != 1) fail($sformatf("bad-length count %0d, expected 1", events[s][EV_BAD_LEN]));
    if (delivered[s][8] != 2) fail("the packets around the bad length were not both delivered");
  endtask


  //--------------------------------------------------------------------------
  // Admission to a reserved destination. In each case source 6 runs a
  // transfer on the reserved set and Ethernet 2's short multicast waits for
  // it until it ages and holds the reservation. The packets offered against
  // the reservation come from ports 7 and 8, so no rule for Ethernet
  // unicasts applies to them.
  // the last grant of each source, with the fill of link 1 at that grant
  longint grant_fill [NP];
  longint grant_at   [NP] = '{default: -1};

  always @(posedge clk)
    if (!rst)
      for (int p = 0; p < NP; p++)
        if (dut.grant[p]) begin
          grant_fill[p] = fill[5];
          grant_at[p]   = cycle;
        end

  task automatic hold_reservation(input logic [NP-1:0] set, output int m);
    m = send(2, rid_for(set), 256);
    repeat (AGE + 400) @(posedge clk);
  endtask

  function automatic longint started_after(input int s, input int q);
    return (pk_first[s][q] < 0) ? -1 : pk_first[s][q] - pk_commit[s][q];
  endfunction

  // The longest transfer on the set is held with exactly n words left
  // (Ethernet 1 reports no room from the start). A packet is admitted only
  // if its words plus the allowance are fewer than n, so one of n - RES_LAG
  // words must wait for the multicast and one of n - RES_LAG - 1 words
  // must go at once.
  task automatic test_res_lag();
    int n, m, u_wait, u_go;
    longint w_go;
    n = 200;
    room_off[1] = 1;
    void'(send(6, rid_for(13'h0002), 4 * n));
    repeat (100) @(posedge clk);
    hold_reservation(13'h0222, m);
    u_wait = send(7, rid_for(13'h0020), 4 * (n - RES_LAG));
    u_go   = send(8, rid_for(13'h0200), 4 * (n - RES_LAG - 1));
    repeat (400) @(posedge clk);
    w_go = started_after(8, u_go);
    $display("res_lag: %0d words with %0d left %s, %0d words %s", n - RES_LAG - 1, n,
             (w_go < 0) ? "still waiting" : $sformatf("started after %0d cycles", w_go), n - RES_LAG,
             (grant_at[7] < 0) ? "waiting" : "admitted");
    if (w_go < 0 || w_go > 80) fail($sformatf("a packet of %0d words against %0d left was not admitted", n - RES_LAG - 1, n));
    if (grant_at[7] >= 0) fail($sformatf("a packet of %0d words against %0d left was admitted", n - RES_LAG, n));
    room_off[1] = 0;
    run_until_drained(1_000_000);
    check_all_delivered();
    if (pk_first[7][u_wait] < pk_first[2][m]) fail("the refused packet went before the multicast");
  endtask

  // Link 1 drains so slowly that its egress stays full while its transfer
  // has about a thousand words left. A short packet for idle link 5, the
  // other destination of the set, fits link 5 and must be admitted at once,
  // whatever the free space of link 1.
  task automatic test_res_fit_each();
    int m, u;
    longint w;
    drain[5] = 1000;
    void'(send(6, rid_for(13'h0020), 8000));
    while (fill[5] < cap[5] - 2 * XBAR_SKID) @(posedge clk);
    hold_reservation(13'h0220, m);
    u = send(7, rid_for(13'h0200), 256);
    repeat (200) @(posedge clk);
    w = started_after(7, u);
    $display("res_fit_each: link 1 has %0d words free, 64 words for link 5 %s", cap[5] - fill[5],
             (w < 0) ? "still waiting" : $sformatf("started after %0d cycles", w));
    if (w < 0 || w > 80) fail("a packet that fits its own reserved destination was not admitted");
    drain[5] = 1;
    run_until_drained(1_000_000);
    check_all_delivered();
  endtask

  // Link 1 has a 2,048-word egress that does not drain. A 1,000-word packet
  // is admitted to it and runs at a word per cycle while the next packet for
  // link 1, one word longer than the space that will be left, waits for it.
  // When link 1 frees, the words that have just arrived must count against
  // the free space, so that packet must wait for the multicast. A packet
  // is complete at the egress only at its last word, so admissions are
  // taken from the grants.

  task automatic test_res_in_flight();
    int m, t, u, words;
    cap[5]      = 2048;
    drain[5]    = 1_000_000_000;
    room_off[1] = 1;
    void'(send(6, rid_for(13'h0002), 9210));
    repeat (100) @(posedge clk);
    hold_reservation(13'h0022, m);
    // one word drains when the first one arrives
    words = cap[5] - 1000 + 2;
    t = send(7, rid_for(13'h0020), 4000);
    u = send(8, rid_for(13'h0020), 4 * words);
    while (grant_at[8] < 0 && cycle - pk_commit[8][u] < 20_000) @(posedge clk);
    if (grant_at[8] < 0)
      $display("res_in_flight: 1,000 words %s, then %0d words waiting", (grant_at[7] < 0) ? "waiting" : "admitted", words);
    else
      $display("res_in_flight: 1,000 words %s, then %0d words granted with %0d free", (grant_at[7] < 0) ? "waiting" : "admitted",
               words, cap[5] - grant_fill[8]);
    if (grant_at[7] < 0) fail("the 1,000-word packet that fits was not admitted, so the case is not reached");
    if (grant_at[8] >= 0 && grant_at[2] < 0 && words > cap[5] - grant_fill[8])
      fail($sformatf("a packet of %0d words was admitted with %0d words free", words, cap[5] - grant_fill[8]));
    room_off[1] = 0;
    drain[5]    = 1;
    dcount[5]   = 0;
    run_until_drained(1_000_000);
    check_all_delivered();
  endtask

  // Ethernet 2's multicast for {Ethernet 1, link 0} holds the reservation
  // while Ethernet 1 takes a transfer that cannot finish. Ethernet 3's short
  // packet for idle link 0 is committed first, and Ethernet 0's 275-word
  // packet for link 0 a few cycles later, before the first is granted. The
  // second is first offered while link 0 drains the first. Both reached an
  // idle link, so once link 0 is idle again the second must be admitted
  // rather than wait for the multicast. It is too long for the short-packet
  // rule on a link.
  task automatic test_res_fresh_race();
    int m, v, u;
    longint w;
    room_off[1] = 1;
    drain[4]    = 8;
    void'(send(6, rid_for(13'h0002), 4000));
    repeat (100) @(posedge clk);
    hold_reservation(13'h0012, m);
    v = send(3, rid_for(13'h0010), 64);
    repeat (12) @(posedge clk);
    u = send(0, rid_for(13'h0010), 1100);
    repeat (3000) @(posedge clk);
    w = started_after(0, u);
    $display("res_fresh_race: first packet committed at %0d, granted at %0d; second committed at %0d, %s",
             pk_commit[3][v], grant_at[3], pk_commit[0][u],
             (w < 0) ? "still waiting" : $sformatf("started %0d cycles after its commit", w));
    if (grant_at[3] < 0 || pk_commit[0][u] > grant_at[3] || (grant_at[0] >= 0 && grant_at[0] < grant_at[3]))
      fail("the second packet was not committed between the first one's commit and grant, so the case is not reached");
    if (w < 0 || w > 600) fail("a unicast that reached an idle link was left to wait for the multicast");
    room_off[1] = 0;
    run_until_drained(1_000_000);
    check_all_delivered();
  endtask

  //--------------------------------------------------------------------------
  // Reservation tenure. Ethernet 2's aged multicast for {Ethernet 1,
  // Ethernet 3} holds the reservation while Ethernet 1 takes a transfer that
  // never moves, so the multicast cannot be granted. Port 8 and then
  // Ethernet 0 each send a 1,000-byte unicast for free Ethernet 3, which the
  // reservation refuses until both have aged. When the tenure runs out, the
  // reservation must go to port 8, the next aged source after Ethernet 2,
  // which is granted at once, then to Ethernet 0 and back to Ethernet 2.
  // The bounds use the specification's tenure, not the scheduler's
  // parameter, so a scheduler without the limit fails here.
  localparam int SPEC_TENURE = 65536;
  localparam int HOLDER_GRANT = 13;   // holder granted after its set frees
  localparam int HANDOFF      = 2;    // cycles without a holder between two

  int     holder_src  [64];
  longint holder_from [64];
  longint holder_to   [64];
  int     holder_n = 0;
  int     grant_count [NP];
  longint busy_last   [NP] = '{default: -1};
  longint free_from   [NP];           // first cycle with the granted set free

  always @(posedge clk)
    if (!rst) begin
      logic [NP-1:0] h;
      h = dut.sched.res_holder;
      if (holder_n > 0 && holder_to[holder_n - 1] < 0 && h != (NP'(1) << holder_src[holder_n - 1]))
        holder_to[holder_n - 1] = cycle;
      if (h != '0 && (holder_n == 0 || holder_to[holder_n - 1] >= 0) && holder_n < 64) begin
        holder_src[holder_n]  = int'(index_of(h));
        holder_from[holder_n] = cycle;
        holder_to[holder_n]   = -1;
        holder_n++;
      end

      // a granted destination shows busy in its grant cycle already
      for (int p = 0; p < NP; p++)
        if (dut.grant[p]) begin
          grant_count[p]++;
          free_from[p] = 0;
          for (int d = 0; d < NP; d++)
            if (dut.grant_mask[p][d] && busy_last[d] + 1 > free_from[p]) free_from[p] = busy_last[d] + 1;
        end
      for (int d = 0; d < NP; d++) if (dut.sched.busy[d]) busy_last[d] = cycle;
    end

  task automatic test_res_tenure();
    int m, first, second;
    longint t_hold, limit;
    first  = 8;
    second = 0;
    $display("res_tenure: scheduler tenure %0d cycles%s, specification %0d", dut.sched.TENURE,
             notenure ? " with its count held at zero" : "", SPEC_TENURE);

    room_off[1] = 1;
    void'(send(6, rid_for(13'h0002), 64));
    repeat (100) @(posedge clk);
    hold_reservation(13'h000A, m);
    if (holder_n != 1 || holder_src[0] != 2 || !dut.sched.busy[1]) begin
      fail("Ethernet 2's multicast does not hold the reservation with Ethernet 1 busy, so the case is not reached");
      return;
    end
    t_hold = holder_from[0];
    void'(send(first, rid_for(13'h0008), 1000));
    repeat (20) @(posedge clk);
    void'(send(second, rid_for(13'h0008), 1000));

    // both unicasts must age and wait for the reservation
    repeat (2 * AGE) @(posedge clk);
    if (!dut.sched.aged_valid[first] || !dut.sched.aged_valid[second] ||
        grant_at[first] >= 0 || grant_at[second] >= 0)
      fail("the unicasts for Ethernet 3 were not waiting aged behind the reservation, so the case is not reached");

    // run until Ethernet 2 holds again, or well past the tenure
    limit = t_hold + SPEC_TENURE + 4000;
    while (holder_n < 4 && cycle < limit) @(posedge clk);
    $display("res_tenure: Ethernet 2 took the reservation at %0d and held it %0d cycles", t_hold,
             (holder_to[0] < 0) ? cycle - t_hold : holder_to[0] - t_hold);
    for (int k = 1; k < holder_n; k++)
      $display("res_tenure: holder %0d source %0d from %0d to %0d", k, holder_src[k], holder_from[k], holder_to[k]);
    $display("res_tenure: port %0d granted %0d cycles and Ethernet 0 %0d cycles after Ethernet 2 took the reservation",
             first, (grant_at[first] < 0) ? -1 : grant_at[first] - t_hold, (grant_at[second] < 0) ? -1 : grant_at[second] - t_hold);

    // Ethernet 2 keeps the reservation for exactly its tenure
    if (holder_to[0] < 0)
      fail($sformatf("Ethernet 2 still holds the reservation after %0d cycles", cycle - t_hold));
    else if (holder_to[0] - t_hold < SPEC_TENURE || holder_to[0] - t_hold > SPEC_TENURE + 1)
      fail($sformatf("Ethernet 2 held the reservation %0d cycles, not its tenure", holder_to[0] - t_hold));

    // then port 8, Ethernet 0 and Ethernet 2 again in round-robin order
    if (holder_n < 4 || holder_src[1] != first || holder_src[2] != second || holder_src[3] != 2)
      fail_check("res_order", holder_n - 1,
                 $sformatf("the reservation went to %0d holders after Ethernet 2, not to port %0d, Ethernet %0d and Ethernet 2",
                           holder_n - 1, first, second));
    for (int k = 1; k < holder_n; k++)
      if (holder_from[k] - holder_to[k - 1] > HANDOFF)
        fail($sformatf("the hand-off to source %0d took %0d cycles", holder_src[k], holder_from[k] - holder_to[k - 1]));

    // each unicast granted within a few cycles of holding with its set free
    // figure: cycles from the end of the tenure to the grant, with no grant counted as far beyond any bound
    if (grant_at[first] < 0 || grant_at[first] > t_hold + SPEC_TENURE + 1 + HANDOFF + HOLDER_GRANT)
      fail_check("res_grant", (grant_at[first] < 0) ? 64'sd1 << 40 : grant_at[first] - t_hold - SPEC_TENURE,
                 $sformatf("port %0d's unicast was not granted within the tenure, the hand-off and %0d cycles", first, HOLDER_GRANT));
    if (holder_n > 1 && grant_at[first] >= 0 && grant_at[first] < holder_from[1])
      fail($sformatf("port %0d's unicast was granted before it held the reservation", first));
    if (holder_n > 2 && (grant_at[second] < 0 ||
        grant_at[second] > ((holder_from[2] > free_from[second]) ? holder_from[2] : free_from[second]) + HOLDER_GRANT))
      fail($sformatf("Ethernet 0's unicast was not granted within %0d cycles of holding with Ethernet 3 free", HOLDER_GRANT));
    if (grant_count[2] != 0) fail("the multicast was granted while Ethernet 1 was still busy");

    room_off[1] = 0;
    run_until_drained(1_000_000);
    check_all_delivered();
    $display("res_tenure: grants of Ethernet 2, port %0d, Ethernet 0 and port 6: %0d %0d %0d %0d", first,
             grant_count[2], grant_count[first], grant_count[second], grant_count[6]);
    if (grant_count[2] != 1 || grant_count[first] != 1 || grant_count[second] != 1 || grant_count[6] != 1)
      fail("a packet of the case was granted more than once or not at all");
    if (delivered[2][1] != 1 || delivered[2][3] != 1 || delivered[first][3] != 1 || delivered[second][3] != 1 ||
        delivered[6][1] != 1)
      fail("a packet of the case was not delivered exactly once");
  endtask

  //--------------------------------------------------------------------------
  // Hand-off to a holder whose set has nothing running. Ethernet 2's aged
  // multicast for {Ethernet 1, link 1, Ethernet 3} holds the reservation
  // while Ethernet 1 takes a 2,000-word transfer that never moves and link
  // 1's egress is full with no transfer running. Port 8's 1,250-word unicast
  // for Ethernet 3 never fits a reserved destination, and Ethernet 0's
  // 16-word packet for {link 1, Ethernet 3} finds no room at link 1, so both
  // age behind the reservation. When the tenure runs out, port 8 holds
  // {Ethernet 3}. No counted transfer runs on that set, so L is 0, nothing
  // may be admitted to it, and port 8 must be granted within 13 cycles.
  task automatic test_res_handoff_bound();
    int m, n, c;
    longint t_hold, limit;
    string bounds;
    bit free3;
    drain[5]    = 1_000_000_000;
    room_off[1] = 1;
    void'(send(7, rid_for(13'h0020), 4000));
    void'(send(6, rid_for(13'h0002), 8000));
    repeat (100) @(posedge clk);
    while ((dut.sched.busy[5] || fill[5] < 900) && cycle < 20_000) @(posedge clk);
    hold_reservation(13'h002A, m);
    if (holder_n != 1 || holder_src[0] != 2 || !dut.sched.busy[1] || dut.sched.busy[5] ||
        cap[5] - fill[5] >= 16 + RES_LAG) begin
      fail("Ethernet 2 does not hold with Ethernet 1 busy and link 1 full but free, so the case is not reached");
      return;
    end
    t_hold = holder_from[0];
    n = send(8, rid_for(13'h0008), 5000);
    repeat (20) @(posedge clk);
    c = send(0, rid_for(13'h0028), 64);

    repeat (2 * AGE) @(posedge clk);
    if (!dut.sched.aged_valid[8] || !dut.sched.aged_valid[0] || grant_at[8] >= 0 || grant_at[0] >= 0)
      fail("the packets of port 8 and Ethernet 0 were not waiting aged behind the reservation, so the case is not reached");

    limit = t_hold + SPEC_TENURE + 4000;
    while (holder_n < 2 && cycle < limit) @(posedge clk);
    free3 = !dut.sched.busy[3];
    bounds = "";
    for (int k = 0; k < 8; k++) begin
      bounds = {bounds, $sformatf(" %0d", dut.sched.res_bound)};
      @(posedge clk);
    end
    while ((grant_at[8] < 0 || grant_at[0] < 0) && cycle < limit) @(posedge clk);
    $display("res_handoff_bound: Ethernet 2 held from %0d to %0d, then source %0d from %0d; Ethernet 3 %s at the hand-off",
             t_hold, holder_to[0], (holder_n > 1) ? holder_src[1] : -1, (holder_n > 1) ? holder_from[1] : -1,
             free3 ? "free" : "busy");
    $display("res_handoff_bound: short-packet bound in the first cycles of the new holder:%s", bounds);
    $display("res_handoff_bound: port 8 granted %0d and Ethernet 0 granted %0d cycles after the hand-off",
             (grant_at[8] < 0) ? -1 : grant_at[8] - holder_from[1], (grant_at[0] < 0) ? -1 : grant_at[0] - holder_from[1]);

    if (holder_n < 2 || holder_src[1] != 8 || !free3) begin
      fail("the reservation did not pass from Ethernet 2 to port 8 with Ethernet 3 free, so the case is not reached");
    end else begin
      if (grant_at[8] < 0 || grant_at[8] > holder_from[1] + HOLDER_GRANT)
        fail($sformatf("port 8 holds a free set and was not granted within %0d cycles", HOLDER_GRANT));
      if (grant_at[0] >= 0 && grant_at[0] >= holder_from[1] && (grant_at[8] < 0 || grant_at[0] < grant_at[8]))
        fail("Ethernet 0's packet was admitted to port 8's reserved set with no counted transfer on it");
    end

    room_off[1] = 0;
    drain[5]    = 4;
    dcount[5]   = 0;
    run_until_drained(1_000_000);
    check_all_delivered();
  endtask

  // Tenure of the only aged source. Ethernet 2's multicast for {Ethernet 1,
  // Ethernet 3} holds while Ethernet 1 takes a transfer that never moves,
  // and no other source has an aged candidate when the tenure runs out.
  // Ethernet 2 must reserve again at once with a new tenure. Ethernet 0's
  // 1,250-word unicast for free Ethernet 3, committed 1,000 cycles before,
  // has not aged and never fits a reserved destination, so it must not be
  // granted at the expiry.
  task automatic test_res_tenure_alone();
    int m, u;
    longint t_hold, t_out, gap_cycles;
    logic [NP-1:0] h;
    room_off[1] = 1;
    void'(send(6, rid_for(13'h0002), 64));
    repeat (100) @(posedge clk);
    hold_reservation(13'h000A, m);
    if (holder_n != 1 || holder_src[0] != 2 || !dut.sched.busy[1]) begin
      fail("Ethernet 2's multicast does not hold the reservation with Ethernet 1 busy, so the case is not reached");
      return;
    end
    t_hold = holder_from[0];
    while (cycle < t_hold + SPEC_TENURE - 1000) @(posedge clk);
    u = send(0, rid_for(13'h0008), 5000);

    gap_cycles = 0;
    t_out = -1;
    while (cycle < t_hold + SPEC_TENURE + 200) begin
      @(posedge clk);
      h = dut.sched.res_holder;
      if (h != 13'h0004) gap_cycles++;
      if (t_out < 0 && dut.sched.tenure_out) t_out = cycle;
    end
    $display("res_tenure_alone: Ethernet 2 took the reservation at %0d, tenure out at %0d, %0d cycles without Ethernet 2 holding, Ethernet 0 %s",
             t_hold, t_out, gap_cycles, (grant_at[0] < 0) ? "waiting" : $sformatf("granted at %0d", grant_at[0]));
    if (t_out < 0) fail("the tenure did not run out");
    if (gap_cycles != 0) fail("Ethernet 2, the only aged source, did not reserve again at once");
    if (dut.sched.tenure > 300) fail("the tenure did not restart");
    if (grant_at[0] >= 0) fail("Ethernet 0's unicast was granted Ethernet 3 at the expiry of the only holder's tenure");

    room_off[1] = 0;
    run_until_drained(1_000_000);
    check_all_delivered();
  endtask

  //--------------------------------------------------------------------------
  // Route table write during a pending rescan. The interface document's rule:
  // "The packet keeps the destinations of its first lookup. That holds in a
  // header queue, in a transfer, and for a packet that an Ethernet source
  // skipped for a full header queue and files on a later rescan, which must
  // not route it again. Every packet is thus routed exactly once."

  // a routing ID of its own, even when another one has the same mask
  function automatic int new_rid(input logic [NP-1:0] m);
    route[next_rid] = {5'd0, m};
    next_rid++;
    return next_rid - 1;
  endfunction

  int     watch_rid = -1;
  int     watch_lookups;
  longint watch_first = -1;

  always @(posedge clk)
    if (!rst && lk_req && int'(lk_rid) == watch_rid) begin
      if (watch_lookups == 0) watch_first = cycle;
      watch_lookups++;
    end

  // Ethernet 0 queues ten 2,000-byte packets for slow link 0, so its header
  // queue for link 0 fills and the later packets are skipped for a rescan.
  // Packet 5 has a routing ID of its own, and its entry moves to link 1
  // after its first lookup, long before link 0 frees. Packet 7 shares
  // another ID whose entry gains Ethernet 2 at the same time. Both must
  // still reach link 0 alone, once and in order. A packet with packet 5's ID
  // sent after the write must take the new entry.
  task automatic test_rescan_write();
    int plain, moved, widened, q_moved, q_widened, q_after;
    drain[4] = 12;
    rate[0]  = 0;
    plain   = rid_for(13'h0010);
    moved   = new_rid(13'h0010);
    widened = new_rid(13'h0010);
    for (int k = 0; k < 10; k++) begin
      int q;
      q = send(0, (k == 5) ? moved : (k == 7) ? widened : plain, 2000);
      if (k == 5) q_moved = q;
      if (k == 7) q_widened = q;
    end
    watch_rid = widened;
    while (watch_lookups == 0 && cycle < 20_000) @(posedge clk);
    repeat (LK_LATENCY + 2) @(posedge clk);
    $display("rescan_write: last rewritten packet first looked up at %0d, %0d overflows, %0d grants to link 0, rewrite at %0d",
             watch_first, events[0][EV_OVERFLOW], delivered[0][4] + (in_pkt[4] ? 1 : 0), cycle);
    if (watch_lookups == 0) fail("the rewritten packets were never looked up");
    if (events[0][EV_OVERFLOW] == 0 || pk_first[0][q_moved] >= 0 || pk_first[0][q_widened] >= 0 ||
        delivered[0][4] > 1)
      fail("the rewritten packets were not waiting for a rescan at the write, so the case is not reached");
    route[moved]   = {5'd0, 13'h0020};
    route[widened] = {5'd0, 13'h0014};
    q_after = send(0, moved, 200);
    run_until_drained(1_000_000);
    check_all_delivered();
    $display("rescan_write: link 0 got %0d of 10, link 1 got %0d of 1, Ethernet 2 got %0d of 0",
             delivered[0][4], delivered[0][5], delivered[0][2]);
    if (delivered[0][4] != 10 || delivered[0][5] != 1 || delivered[0][2] != 0)
      fail("a packet was not routed by its first lookup");
    if (pk_first[0][q_after] < 0) fail("the packet sent after the write was not delivered");
  endtask

  // A core reset in mid-traffic, then packets committed at two sources so
  // that the core sees the new commit pointers at its first clock edge out of
  // reset. Each must come out whole and once, as soon as the same packet does
  // from an idle router after power-up, give or take one walker step of 24
  // cycles.
  task automatic test_core_first_cycle();
    int idle_wait, q0, q7, before0, before7;
    longint w0, w7;
    q0 = send(0, rid_for(13'h0010), 400);
    while (pk_first[0][q0] < 0) @(posedge clk);
    idle_wait = int'(pk_first[0][q0] - pk_commit[0][q0]);
    run_until_drained(100_000);

    drain[4] = 8;
    drain[5] = 8;
    for (int k = 0; k < 6; k++) begin
      void'(send(0, rid_for(13'h0030), 1500));
      void'(send(7, rid_for(13'h0020), 900));
    end
    while (!in_pkt[4] || !in_pkt[5]) @(posedge clk);
    repeat (300) @(posedge clk);

    // core reset, every buffer model emptied alongside
    @(negedge clk) rst = 1'b1;
    for (int p = 0; p < NP; p++) begin
      gen_on[p] = 0;
      wlin[p]   = 0;
      rlin[p]   = 0;
      gap[p]    = 0;
      dcount[p] = 0;
      pend_rd[p] = pend_wr[p];
      for (int d = 0; d < NP; d++) exp_rd[p][d] = exp_wr[p][d];
    end
    ib_commit_ptr = '0;
    repeat (5) @(posedge clk);
    @(negedge clk) rst = 1'b0;
    while (dut.rst_sched) @(negedge clk);

    // the first cycle out of reset
    before0 = delivered[0][4];
    before7 = delivered[7][5];
    q0 = send(0, rid_for(13'h0010), 400);
    q7 = send(7, rid_for(13'h0020), 400);
    pend_rd[0]++;
    pend_rd[7]++;
    write_packet(0, q0);
    write_packet(7, q7);
    ib_commit_ptr[0] = lin_to_ptr(0, wlin[0]);
    ib_commit_ptr[7] = lin_to_ptr(7, wlin[7]);
    @(posedge clk);
    if (dut.rst_sched || dut.rst_engine[0] || dut.rst_engine[7]) fail("the core was still in reset at the commit edge");
    for (int p = 0; p < NP; p++) gen_on[p] = 1;

    run_until_drained(200_000);
    check_all_delivered();
    w0 = started_after(0, q0);
    w7 = started_after(7, q7);
    $display("core_first_cycle: idle router %0d cycles; first-cycle packets of Ethernet 0 and link 3 started after %0d and %0d",
             idle_wait, w0, w7);
    if (w0 < 0 || w7 < 0) fail("a packet committed in the first cycle after the core reset was lost");
    else if (w0 > idle_wait + 24 || w7 > idle_wait + 24) fail("a packet committed in the first cycle after the core reset was late");
    if (delivered[0][4] != before0 + 1 || delivered[7][5] != before7 + 1) fail("the first-cycle packets were not each delivered once");
  endtask

  //--------------------------------------------------------------------------
  // Turns per destination. Every destination logs the sources it is granted
  // to, in order, and the cycle in which it last went from busy to free.
  localparam int TURN_WAIT = 24;

  int     dest_src  [NP][64];
  longint dest_cyc  [NP][64];
  int     dest_n    [NP];
  longint freed_at  [NP] = '{default: -1};
  logic [NP-1:0] busy_prev;

  always @(posedge clk)
    if (!rst) begin
      for (int p = 0; p < NP; p++)
        if (dut.grant[p])
          for (int d = 0; d < NP; d++)
            if (dut.grant_mask[p][d] && dest_n[d] < 64) begin
              dest_src[d][dest_n[d]] = p;
              dest_cyc[d][dest_n[d]] = cycle;
              dest_n[d]++;
            end
      for (int d = 0; d < NP; d++)
        if (busy_prev[d] && !dut.sched.busy[d]) freed_at[d] = cycle;
      busy_prev = dut.sched.busy;
    end

  logic [NP-1:0] turn_seen [PORT_LINK0];

  always @(posedge clk)
    if (!rst)
      for (int s = 0; s < PORT_LINK0; s++) turn_seen[s] = turn_seen[s] | dut.sched.turn[s];

  // the first grant of destination d to source s at or after cycle from
  function automatic longint granted_at(input int d, input int s, input longint from);
    for (int k = 0; k < dest_n[d]; k++)
      if (dest_src[d][k] == s && dest_cyc[d][k] >= from) return dest_cyc[d][k];
    return -1;
  endfunction

  // Links 0, 1 and 3 each take a transfer that cannot move, so a source
  // with packets queued for them offers those queues in turn with its others.
  task automatic hold_decoys();
    room_off[4] = 1;
    room_off[5] = 1;
    room_off[7] = 1;
    void'(send(8, rid_for(13'h0010), 400));
    void'(send(9, rid_for(13'h0020), 400));
    void'(send(10, rid_for(13'h0080), 400));
    repeat (100) @(posedge clk);
  endtask

  // Ethernet 0 sends a 1,000-word packet to link 2, then three more.
  // Ethernet 1, 2 and 3 each queue a packet for link 2 behind short packets
  // for the three held links. When link 2 frees its pointer stands after
  // Ethernet 0, so link 2 must go to Ethernet 1, 2 and 3 in that order and
  // only then to Ethernet 0 again, although Ethernet 0 offers nothing else.
  task automatic test_turn_pointer();
    int first, expect_src [7];
    hold_decoys();
    drain[6] = 1;
    for (int s = 0; s < 4; s++) rate[s] = 0;
    first = send(0, rid_for(13'h0040), 4000);
    while (grant_at[0] < 0) @(posedge clk);
    for (int s = 1; s < 4; s++) begin
      void'(send(s, rid_for(13'h0010), 64));
      void'(send(s, rid_for(13'h0020), 64));
      void'(send(s, rid_for(13'h0080), 64));
      void'(send(s, rid_for(13'h0040), 400));
    end
    for (int k = 0; k < 3; k++) void'(send(0, rid_for(13'h0040), 400));
    repeat (400) @(posedge clk);
    if (!dut.sched.busy[6] || grant_at[1] >= 0 || grant_at[2] >= 0 || grant_at[3] >= 0)
      fail("link 2 freed before Ethernet 1, 2 and 3 were waiting for it, so the case is not reached");

    while (dest_n[6] < 7 && cycle < 40_000) @(posedge clk);
    expect_src = '{0, 1, 2, 3, 0, 0, 0};
    begin
      string order;
      order = "";
      for (int k = 0; k < dest_n[6]; k++) order = {order, $sformatf(" %0d", dest_src[6][k])};
      $display("turn_pointer: link 2 granted to sources%s", order);
    end
    if (dest_n[6] < 7) fail($sformatf("link 2 was granted %0d times, not 7", dest_n[6]));
    else
      for (int k = 0; k < 7; k++)
        if (dest_src[6][k] != expect_src[k]) begin
          fail($sformatf("grant %0d of link 2 went to source %0d, not %0d", k, dest_src[6][k], expect_src[k]));
          break;
        end

    room_off[4] = 0;
    room_off[5] = 0;
    room_off[7] = 0;
    run_until_drained(1_000_000);
    check_all_delivered();
  endtask

  // Port 12 multicasts to links 0 to 5 and both spacecraft-computer ports,
  // held by computer 1's egress, while Ethernet 1 queues a unicast for each
  // of the eight. When the multicast ends they all free together and
  // Ethernet 1 holds all eight turns, which it takes one at a time, so some
  // of them run out before it gets to them. With second set, Ethernet 2
  // also queues a unicast for computer 1.
  task automatic hold_eight_turns(input bit second, output longint t_free);
    int m;
    room_off[11] = 1;
    grant_at[12] = -1;
    m = send(12, rid_for(13'h0FF0), 200);
    while (grant_at[12] < 0 && cycle < 200_000) @(posedge clk);
    rate[1] = 0;
    for (int d = 4; d < 12; d++) void'(send(1, rid_for(13'(1 << d)), 64));
    if (second) void'(send(2, rid_for(13'h0800), 64));
    repeat (400) @(posedge clk);
    if (dut.req_wait[1] != 13'h0FF0)
      fail($sformatf("Ethernet 1 waits for %h, not for the eight destinations", dut.req_wait[1]));
    room_off[11] = 0;
    while (dut.sched.busy[11] && cycle < 200_000) @(posedge clk);
    @(posedge clk);
    t_free = freed_at[11];
    for (int d = 4; d < 11; d++)
      if (freed_at[d] != t_free) fail("the multicast's destinations did not free in the same cycle");
  endtask

  // Ethernet 2 also waits for computer 1, the last of Ethernet 1's eight
  // turns. Ethernet 1 does not take that turn within its 24 cycles, so
  // computer 1 must then go to Ethernet 2, held back until the turn ran out.
  task automatic test_turn_lapse();
    longint t_free, t_g, t_h;
    turn_seen = '{default: '0};
    hold_eight_turns(1'b1, t_free);
    repeat (TURN_WAIT) @(posedge clk);
    if (!turn_seen[1][11]) fail("Ethernet 1 never held the turn on computer 1, so the case is not reached");
    while (dest_n[11] < 3 && cycle < t_free + 4000) @(posedge clk);
    t_g = granted_at(11, 2, t_free);
    t_h = granted_at(11, 1, t_free);
    $display("turn_lapse: computer 1 freed at %0d; Ethernet 2 granted %0d and Ethernet 1 %0d cycles later",
             t_free, (t_g < 0) ? -1 : t_g - t_free, (t_h < 0) ? -1 : t_h - t_free);
    for (int d = 4; d < 12; d++)
      $display("turn_lapse: port %0d to Ethernet 1 %0d cycles after the free", d,
               (granted_at(d, 1, t_free) < 0) ? -1 : granted_at(d, 1, t_free) - t_free);
    if (t_h >= 0 && t_h <= t_free + TURN_WAIT)
      fail("Ethernet 1 took its turn on computer 1 in time, so the case is not reached");
    if (t_g < 0) fail("Ethernet 2 was never granted computer 1");
    else begin
      if (t_g <= t_free + TURN_WAIT) fail("Ethernet 2 was granted computer 1 during Ethernet 1's turn");
      if (t_g > t_free + TURN_WAIT + 24)
        fail($sformatf("computer 1 went to Ethernet 2 only %0d cycles after the turn ran out", t_g - t_free - TURN_WAIT));
      if (t_h >= 0 && t_h < t_g) fail("computer 1 went to Ethernet 1 first after its turn ran out");
    end
    run_until_drained(1_000_000);
    check_all_delivered();
  endtask

  //--------------------------------------------------------------------------
  // Ethernet 0 commits A for link 5 and then B for links 4 and 5 while a
  // multicast of Ethernet 1 holds both links, so both links free together
  // with Ethernet 0 first at both pointers and Ethernet 1 waiting for link 4
  // behind it. B heads the queue for link 4 but not the one for link 5, so
  // an engine that took B for a waiting packet would offer it on the turn
  // of link 4. B must never be granted ahead of A.
  task automatic test_turn_order();
    int a, b;
    for (int s = 0; s < NP; s++) rate[s] = 0;
    for (int k = 0; k < 20; k++) begin
      void'(send(1, rid_for(13'h0300), 600 + 40 * k));
      void'(send(1, rid_for(13'h0100), 100));
      repeat (60) @(posedge clk);
      a = send(0, rid_for(13'h0200), 64 + 8 * k);
      b = send(0, rid_for(13'h0300), 64);
      while ((pk_first[0][a] < 0 || pk_first[0][b] < 0) && cycle < 2_000_000) @(posedge clk);
      if (pk_first[0][b] <= pk_first[0][a])
        fail($sformatf("round %0d: B started at %0d, A at %0d", k, pk_first[0][b], pk_first[0][a]));
      run_until_drained(100_000);
    end
    check_all_delivered();
    $display("turn_order: 20 rounds, B after A in each");
  endtask

  //--------------------------------------------------------------------------
  // Link 1 is busy with a jumbo from link 3 while Ethernet 0 commits three
  // packets for it, so the third finds the queue full and waits for a
  // rescan, and then one for idle link 2. Every packet must carry the time
  // of the first read of its header, which the walker makes within a few
  // cycles of the commit here, so no stamp of Ethernet 0 is later than that
  // of a packet committed after it.
  task automatic test_stamp_order();
    int q [4];
    longint late;
    drain[5] = 4;
    void'(send(7, rid_for(13'h0020), 9216));
    while (!in_pkt[5]) @(posedge clk);
    for (int k = 0; k < 3; k++) q[k] = send(0, rid_for(13'h0020), 212);
    q[3] = send(0, rid_for(13'h0040), 112);
    run_until_drained(1_000_000);
    check_all_delivered();
    if (events[0][EV_OVERFLOW] == 0) fail("no packet was skipped for a full queue, so the case is not reached");
    late = 0;
    for (int k = 0; k < 4; k++) begin
      $display("stamp_order: packet %0d committed at %0d, stamped %0d", k, pk_tcommit[0][q[k]], pk_stamp[0][q[k]]);
      if (pk_stamp[0][q[k]] - pk_tcommit[0][q[k]] > late) late = pk_stamp[0][q[k]] - pk_tcommit[0][q[k]];
      if (k > 0 && pk_stamp[0][q[k]] < pk_stamp[0][q[k-1]])
        fail($sformatf("packet %0d is stamped %0d ticks before packet %0d, which was committed ahead of it",
                       k, pk_stamp[0][q[k-1]] - pk_stamp[0][q[k]], k - 1));
    end
    $display("stamp_order: %0d skipped, stamps at most %0d ticks after the commit", events[0][EV_OVERFLOW], late);
    if (late > 100) fail($sformatf("a stamp lies %0d ticks after its commit, later than the first read of its header", late));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    trace = $test$plusargs("trace");
    noage = $test$plusargs("noage");
    notenure = $test$plusargs("notenure");
    if (!$value$plusargs("aged_offset=%d", aged_offset)) aged_offset = 430;
    setup();
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);
    case (test)
      "random":    test_random(150, 20);
      "unicast":   test_random(150, 0);
      "window":    test_window();
      "aged":      test_aged();
      "aged_fast": test_aged_fast();
      "pointer":   test_pointer();
      "overflow":  test_overflow();
      "oversize":  test_oversize();
      "dest_down": test_dest_down();
      "src_reset": test_source_reset();
      "cycle":     test_cycle();
      "aged_unicast": test_aged_unicast();
      "aged_pair": test_aged_pair();
      "reset_timing": test_reset_timing();
      "bad_length": test_bad_length(0);
      "res_lag":   test_res_lag();
      "res_fit_each": test_res_fit_each();
      "res_in_flight": test_res_in_flight();
      "res_fresh_race": test_res_fresh_race();
      "res_tenure": test_res_tenure();
      "res_handoff_bound": test_res_handoff_bound();
      "res_tenure_alone": test_res_tenure_alone();
      "rescan_write": test_rescan_write();
      "core_first_cycle": test_core_first_cycle();
      "turn_pointer": test_turn_pointer();
      "turn_lapse": test_turn_lapse();
      "turn_order": test_turn_order();
      "stamp_order": test_stamp_order();
      default:     fail({"unknown test ", test});
    endcase
    $display("test %s: %0d grants, %0d errors, cycle %0d", test, grants, errors, cycle);
    if (errors == 0) $display("PASS %s", test);
    else             $display("FAIL %s", test);
    $finish;
  end

  initial begin
    #100ms;
    fail("time-out");
    $display("FAIL %s", test);
    $finish;
  end

endmodule
