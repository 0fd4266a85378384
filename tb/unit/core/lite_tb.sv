// Unit testbench of the switching core with in-order source engines on ports 4 to 12, selected with +test=<name>

module lite_tb;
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

  core #(.AGE_LIMIT(AGE), .LITE_FROM(PORT_LINK0)) dut (.clk_core(clk), .rst_core(rst), .*);

  //--------------------------------------------------------------------------
  // errors and test settings
  int     errors = 0;
  string  test;
  bit     trace;
  bit     noage;

  task automatic fail(input string msg);
    errors++;
    if (errors <= 20) $display("ERROR %0d @%0d: %s", errors, cycle, msg);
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
  int     pk_rid    [NP][MAXSEQ];
  longint pk_commit [NP][MAXSEQ];
  longint pk_tcommit[NP][MAXSEQ];
  longint pk_first  [NP][MAXSEQ];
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
  int     last_started [NP];
  int     pk_claim  [NP][MAXSEQ];   // header length written in place of pk_len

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
    assign ib_rd_word[p] = rd_pipe[p][IB_READ_LATENCY-2];
    if (p < PORT_LINK0) begin : g_full
      assign src_flushing[p] = dut.g_source[p].g_full.engine.flushing;
      assign src_entries[p]  = |dut.g_source[p].g_full.engine.entry_used ||
                               |dut.g_source[p].g_full.engine.blocked ||
                               dut.g_source[p].g_full.engine.any_active;
    end else begin : g_lite
      assign src_flushing[p] = dut.g_source[p].g_lite.engine.flushing;
      assign src_entries[p]  = dut.g_source[p].g_lite.engine.w_state != 3'd0 ||
                               dut.g_source[p].g_lite.engine.slot_active;
    end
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
        eb_room[d]       <= (cap[d] - fill[d]) >= XBAR_SKID;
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
      if (s >= PORT_LINK0 && q < last_started[s])
        fail($sformatf("source %0d started packet %0d after packet %0d", s, q, last_started[s]));
      if (q > last_started[s]) last_started[s] = q;
      pk_first[s][q] = cur_start[d];
      if (cur_start[d] - pk_commit[s][q] > max_wait[s]) max_wait[s] = cur_start[d] - pk_commit[s][q];
    end
    if (cur_time[d] < pk_tcommit[s][q] || cur_time[d] > now_time())
      fail($sformatf("egress %0d: time stamp %0d outside %0d..%0d", d, cur_time[d], pk_tcommit[s][q], now_time()));
    if (pk_len[s][q] != cur_len[d]) fail("length changed");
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

  // the lookup's take finds the engine asking, and its answer finds it
  // waiting, except while the buffer is in reset; both engines code the two
  // states as 4 and 5
  for (genvar p = 0; p < NP; p++) begin : g_lookup_check
    logic [2:0] state;
    if (p < PORT_LINK0) begin : g_full
      assign state = dut.g_source[p].g_full.engine.w_state;
    end else begin : g_lite
      assign state = dut.g_source[p].g_lite.engine.w_state;
    end

    always @(posedge clk) begin
      if (!rst && !src_flushing[p]) begin
        if (dut.lk_take[p] && state != 3'd4)
          fail($sformatf("source %0d took a lookup it was not waiting for", p));
        if (dut.lk_owner[LK_LATENCY][p] && state != 3'd5)
          fail($sformatf("source %0d missed its lookup answer", p));
      end
    end
  end

  for (genvar p = 0; p < NP; p++) begin : g_src_check
    if (p < PORT_LINK0) begin : g_full
      always @(posedge clk) if (noage) force dut.g_source[p].g_full.engine.aged = 1'b0;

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
    end else begin : g_lite
      always @(posedge clk) if (noage) force dut.g_source[p].g_lite.engine.aged = 1'b0;

      // the grant must find the oldest packet on offer and no transfer
      // running, except for a late grant while the buffer is in reset
      always @(posedge clk) begin
        if (!rst && dut.grant[p]) begin
          if (dut.g_source[p].g_lite.engine.slot_active)
            fail($sformatf("source %0d granted while its transfer runs", p));
          if (dut.g_source[p].g_lite.engine.w_state != 3'd7 && !dut.g_source[p].g_lite.engine.flushing)
            fail($sformatf("source %0d granted with nothing on offer", p));
          if (dut.g_source[p].g_lite.engine.w_route == '0)
            fail($sformatf("source %0d granted a packet without destinations", p));
          if ((dut.grant_mask[p] & ~dut.g_source[p].g_lite.engine.w_route) != '0)
            fail($sformatf("source %0d granted destinations outside its route", p));
          if (!dut.g_source[p].g_lite.engine.flushing &&
              ptr_to_lin(p, IB_PTR_BITS'(dut.g_source[p].g_lite.engine.w_x)) != ptr_to_lin(p, ib_release_ptr[p]))
            fail($sformatf("source %0d granted a packet other than its oldest", p));
        end
      end

      // word-by-word release: two cycles after a transfer reads address a,
      // the release pointer is at a + 1 or beyond
      int xfer_read [2] = '{-1, -1};
      always @(posedge clk) begin
        if (!rst && ib_core_ready[p] && !src_flushing[p] && xfer_read[1] >= 0) begin
          int rel, behind;
          rel    = ptr_to_lin(p, ib_release_ptr[p]);
          behind = (xfer_read[1] + 1 - rel + 2 * ib_w(p)) % (2 * ib_w(p));
          if (behind != 0 && behind <= ib_w(p))
            fail($sformatf("source %0d release pointer %0d trails its transfer at %0d", p, rel, xfer_read[1] + 1));
        end
        xfer_read[1] = xfer_read[0];
        xfer_read[0] = dut.g_source[p].g_lite.engine.issue ?
                       ptr_to_lin(p, IB_PTR_BITS'(dut.g_source[p].g_lite.engine.slot_ptr)) : -1;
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
      gen_on[p] = 1; lossy[p] = 0; max_wait[p] = 0; last_started[p] = -1;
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

  // a destination goes down in the middle of a multicast from source a, and
  // source b sends to it
  task automatic test_dest_down(input int a, input int b, input int c);
    int q;
    drain[5] = 6;
    q = send(a, rid_for(13'h0070), 9210);
    while (!in_pkt[5]) @(posedge clk);
    repeat (200) @(posedge clk);
    port_up[5] = 1'b0;
    exp_rd[a][5] = exp_wr[a][5];
    in_pkt[5] = 0;
    discard[5] = 1;
    void'(send(b, rid_for(13'h0020), 100));   // only to the port that is down: dropped
    void'(send(b, rid_for(13'h0060), 100));   // the other destination still gets it
    exp_rd[b][5] = exp_wr[b][5];
    while (pk_first[a][q] < 0 || in_pkt[4] || in_pkt[6]) @(posedge clk);
    repeat (3000) @(posedge clk);
    port_up[5] = 1'b1;
    discard[5] = 0;
    in_pkt[5]  = 0;
    repeat (10) @(posedge clk);
    void'(send(c, rid_for(13'h0020), 100));
    run_until_drained(1_000_000);
    check_all_delivered();
    if (delivered[a][4] != 1 || delivered[a][6] != 1) fail("multicast did not finish at the ports still up");
    if (events[b][EV_DEST_DOWN] != 2) fail($sformatf("destination-down count %0d, expected 2", events[b][EV_DEST_DOWN]));
    if (events[b][EV_NO_DEST] != 1) fail($sformatf("no-destination count %0d, expected 1", events[b][EV_NO_DEST]));
  endtask

  // a source buffer reset in the middle of a multicast transfer
  task automatic test_source_reset(input int s, input int t);
    int q;
    drain[4] = 8;
    drain[6] = 8;
    q = send(s, rid_for(13'h0050), 9000);
    void'(send(s, rid_for(13'h0040), 200));
    void'(send(t, rid_for(13'h0010), 300));
    while (!in_pkt[4]) @(posedge clk);
    repeat (500) @(posedge clk);
    lossy[s] = 1;
    reset_source(s, 40);
    // access in the first cycle after the reset ends
    void'(send(s, rid_for(13'h0040), 100));
    run_until_drained(1_000_000);
    check_all_delivered();
    if (aborts[4] != 1 || aborts[6] != 1) fail($sformatf("aborts seen %0d and %0d, expected 1 each", aborts[4], aborts[6]));
    if (events[s][EV_ABORT] != 1) fail("abort not counted");
    if (delivered[s][6] != 1) fail("packet after the reset not delivered");
  endtask

  // two sources with the same multicast set
  task automatic test_cycle(input int first);
    for (int k = 0; k < 200; k++)
      for (int s = first; s < first + 4; s++)
        void'(send(s, rid_for((s % 2 == 0) ? 13'h0030 : 13'h0018), $urandom_range(16, 200)));
    run_until_drained(2_000_000);
    check_all_delivered();
    $display("cycle: %0d fallback grants", fallbacks);
  endtask

  // the aged case with in-order sources: link 2 and link 3 keep links 0 and
  // 1 busy half a period apart, link 4 slips short packets in on link 1, and
  // link 5 multicasts to both
  task automatic test_aged_lite();
    int q, w;
    drain[4] = 4;
    drain[5] = 4;
    rate[6]  = 0;
    rate[7]  = 0;
    rate[8]  = 0;
    for (int k = 0; k < 60; k++) void'(send(6, rid_for(13'h0010), 800));
    repeat (400) @(posedge clk);
    for (int k = 0; k < 60; k++) void'(send(7, rid_for(13'h0020), 800));
    for (int k = 0; k < 400; k++) void'(send(8, rid_for(13'h0020), $urandom_range(16, 64)));
    repeat (4000) @(posedge clk);
    q = send(9, rid_for(13'h0030), 256);
    while (pk_first[9][q] < 0 && cycle < 200_000) @(posedge clk);
    w = int'(pk_first[9][q] - pk_commit[9][q]);
    if (pk_first[9][q] < 0) w = int'(cycle - pk_commit[9][q]);
    $display("aged_lite: multicast %s after %0d cycles (age limit %0d), reservation held %0d cycles",
             (pk_first[9][q] < 0) ? "still waiting" : "started", w, AGE, reserved_cyc);
    if (noage) begin
      if (pk_first[9][q] >= 0 && w < 10 * AGE)
        fail("without ageing the multicast was not starved, so this case proves nothing");
    end else begin
      if (pk_first[9][q] < 0 || w > AGE + 2500) fail($sformatf("multicast waited %0d cycles", w));
      if (reserved_cyc == 0) fail("the multicast never reserved its destinations");
      if (events[9][EV_AGED] != 1) fail("ageing not counted");
    end
    run_until_drained(4_000_000);
    check_all_delivered();
  endtask

  // shortest packets back to back from one link to an idle link; a link
  // frame of a 13-byte packet takes 12 symbol times (240 ns, 21.6 cycles)
  task automatic test_rate_lite();
    int n, first, last;
    longint t0, t1;
    n = 400;
    drain[5] = 1;
    rate[6]  = 0;
    first = next_seq[6];
    for (int k = 0; k < n; k++) void'(send(6, rid_for(13'h0020), 13));
    last = next_seq[6] - 1;
    while (pk_first[6][last] < 0 && cycle < 100_000) @(posedge clk);
    t0 = pk_first[6][first];
    t1 = pk_first[6][last];
    $display("rate_lite: %0d packets of 13 bytes, %0.1f cycles each", n, real'(t1 - t0) / real'(n - 1));
    if (pk_first[6][last] < 0 || (t1 - t0) > 21 * (n - 1))
      fail("shortest packets leave slower than a link delivers them");
    run_until_drained(1_000_000);
    check_all_delivered();
  endtask

  // Ethernet 0 sends in turn to links 0 to 5 (ports 4 to 9), so it waits for
  // link 0 among five other queues, while the in-order link 2 (port 6) sends
  // to link 0 all the time. While Ethernet 0 has a packet, always a unicast
  // here, in its queue for link 0, the in-order source may be granted the
  // link at most once in a row, since a freed destination goes to the first waiting source
  // after the one last served.
  int  fair_run;
  int  fair_worst;
  int  fair_passes;
  int  fair_served;
  bit  fair_on;

  always @(posedge clk)
    if (fair_on && dut.sched.xb_load[4]) begin
      if (dut.sched.xb_source == 4'd0) begin
        fair_served++;
        fair_run = 0;
      end else if (dut.g_source[0].g_full.engine.q_count[4] != 2'd0) begin
        fair_passes++;
        fair_run++;
        if (fair_run > fair_worst) fair_worst = fair_run;
        if (trace) $display("@%0d link 0 to source %0d while Ethernet 0 waits (%0d in a row)", cycle,
                            dut.sched.xb_source, fair_run);
      end
    end

  task automatic test_fair_link();
    for (int s = 0; s < NP; s++) rate[s] = 0;
    for (int d = 5; d < 10; d++) drain[d] = 6;
    fair_on = 1;
    for (int k = 0; k < 240; k++) void'(send(0, rid_for(13'(1 << (4 + k % 6))), $urandom_range(64, 160)));
    for (int k = 0; k < 200; k++) void'(send(6, rid_for(13'h0010), $urandom_range(64, 160)));
    run_until_drained(2_000_000);
    check_all_delivered();
    $display("fair_link: link 0 served Ethernet 0 %0d times and passed it over %0d times, at most %0d in a row",
             fair_served, fair_passes, fair_worst);
    if (fair_served != 40) fail("Ethernet 0 was not served 40 times on link 0");
    if (fair_worst > 1) fail($sformatf("the in-order source took link 0 %0d times in a row while Ethernet 0 waited", fair_worst));
  endtask

  // A header of an in-order source whose length reaches past the commit
  // pointer. Its packet must be dropped and counted as a bad length, with no
  // read past the commit pointer, and the packets before and after it
  // delivered.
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
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    trace = $test$plusargs("trace");
    noage = $test$plusargs("noage");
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
      "dest_down": test_dest_down(0, 1, 2);
      "src_reset": test_source_reset(2, 3);
      "cycle":     test_cycle(0);
      "aged_lite": test_aged_lite();
      "dest_down_lite": test_dest_down(8, 7, 9);
      "src_reset_lite": test_source_reset(8, 5);
      "cycle_lite": test_cycle(6);
      "rate_lite": test_rate_lite();
      "bad_length": test_bad_length(0);
      "bad_length_lite": test_bad_length(6);
      "fair_link": test_fair_link();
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
