// Switching core: one source engine per port, the multicast scheduler and
// the crossbar, all in clk_core. Buffer-side buses are as wide as the widest
// buffer, with each port's pointer zero-extended, so the wrap bit of port p
// sits at bit ib_addr_bits(p).
module core
  import rtr_pkg::*;
  import core_pkg::*;
#(
  parameter int AGE_LIMIT = 9000,
  // sources from this port on serve their packets in order
  parameter int LITE_FROM = PORT_LINK0
) (
  input  logic                                   clk_core,
  input  logic                                   rst_core,

  // ingress buffer core sides
  output logic [NUM_PORTS-1:0]                   ib_rd_en,
  output logic [NUM_PORTS-1:0][IB_ADDR_BITS-1:0] ib_rd_addr,
  input  logic [NUM_PORTS-1:0][WORD_BITS-1:0]    ib_rd_word,
  input  logic [NUM_PORTS-1:0][IB_PTR_BITS-1:0]  ib_commit_ptr,
  output logic [NUM_PORTS-1:0][IB_PTR_BITS-1:0]  ib_release_ptr,
  input  logic [NUM_PORTS-1:0]                   ib_core_ready,

  // egress buffer core sides
  output logic [NUM_PORTS-1:0]                   eb_xb_valid,
  output logic [NUM_PORTS-1:0][WORD_BITS-1:0]    eb_xb_word,
  input  logic [NUM_PORTS-1:0]                   eb_room,
  input  logic [NUM_PORTS-1:0][EB_FREE_BITS-1:0] eb_free_words,
  input  logic [NUM_PORTS-1:0]                   eb_ready,

  // port state and source counter causes 8..15
  input  logic [NUM_PORTS-1:0]                   port_up,
  output logic [NUM_PORTS-1:0][7:0]              cnt_event_core,

  // header lookup to the tables unit
  output logic                                   lk_req,
  output logic [RID_BITS-1:0]                    lk_rid,
  input  logic                                   lk_ack,
  input  logic [ROUTE_BITS-1:0]                  lk_entry,

  input  logic [63:0]                            mission_time_core
);

  localparam int NP = NUM_PORTS;

  // the MAC index is for the Ethernet egress, and ticks stay below 2^26
  logic unused_inputs;
  assign unused_inputs = &{1'b0, lk_entry[ROUTE_BITS-1:NP], mission_time_core[31:26]};

  // Local reset copies for the lookup, the scheduler, the crossbar, the
  // crossbar's egress strobes and each engine, so no reset net spans the
  // core. Every copy releases in the same cycle.
  logic          rst_lookup;
  logic          rst_sched;
  logic          rst_xbar;
  logic          rst_egress;
  logic [NP-1:0] rst_engine;

  reset_copy lookup_reset (.clk(clk_core), .rst_in(rst_core), .rst(rst_lookup));
  reset_copy sched_reset  (.clk(clk_core), .rst_in(rst_core), .rst(rst_sched));
  reset_copy xbar_reset   (.clk(clk_core), .rst_in(rst_core), .rst(rst_xbar));
  reset_copy egress_reset (.clk(clk_core), .rst_in(rst_core), .rst(rst_egress));

  // destination state for the scheduler, registered at the core
  logic [NP-1:0]                   dest_up;
  logic [NP-1:0][EB_FREE_BITS-1:0] dest_free;

  always_ff @(posedge clk_core or posedge rst_sched) begin
    if (rst_sched) dest_up <= '0;
    else           dest_up <= port_up & eb_ready;
  end

  // the scheduler reads the free space only of a reserved destination
  always_ff @(posedge clk_core) dest_free <= eb_free_words;

  // Header lookup, one request per cycle in turn. The requests and routing
  // IDs are registered here before the round robin, and the engines see the
  // pick from lk_owner[0], so the wires between the engines and the lookup
  // carry no logic. An engine drops its request the cycle after it sees the
  // take, so a picked request is masked for the two cycles it still shows,
  // by lk_recent, which holds the picks of the last two cycles apart from
  // lk_owner so that the take can be placed towards the engines. An engine
  // must be waiting for the answer when it comes, so LK_LATENCY must be at
  // least 1.
  logic [NP-1:0]               lk_want;
  logic [NP-1:0][RID_BITS-1:0] lk_want_rid;
  logic [NP-1:0]               lk_want_q;
  logic [NP-1:0]               lk_open;
  logic [NP-1:0]               lk_recent;
  logic [NP-1:0][RID_BITS-1:0] lk_rid_q;
  logic [NP-1:0]               lk_pick;
  logic [NP-1:0]               lk_take;
  logic [RID_BITS-1:0]         lk_pick_rid;
  logic [3:0]                  lk_last;
  logic [NP-1:0]               lk_owner [LK_LATENCY+1];

  if (LK_LATENCY < 1) begin : g_lookup_check
    $error("core: the lookup needs LK_LATENCY of at least 1");
  end

  assign lk_open = lk_want_q & ~lk_recent;
  assign lk_pick = round_robin(lk_open, lk_last);
  assign lk_take = lk_owner[0];

  always_comb begin
    lk_pick_rid = '0;
    for (int p = 0; p < NP; p++) lk_pick_rid = lk_pick_rid | (lk_pick[p] ? lk_rid_q[p] : '0);
  end

  always_ff @(posedge clk_core) lk_rid_q <= lk_want_rid;

  always_ff @(posedge clk_core or posedge rst_lookup) begin
    if (rst_lookup) begin
      lk_want_q <= '0;
      lk_recent <= '0;
      lk_req    <= 1'b0;
      lk_rid    <= '0;
      lk_last   <= '0;
      for (int i = 0; i <= LK_LATENCY; i++) lk_owner[i] <= '0;
    end else begin
      lk_want_q   <= lk_want;
      lk_recent   <= lk_pick | lk_owner[0];
      lk_req      <= |lk_open;
      lk_owner[0] <= lk_pick;
      for (int i = 1; i <= LK_LATENCY; i++) lk_owner[i] <= lk_owner[i-1];
      if (|lk_open) begin
        lk_rid  <= lk_pick_rid;
        lk_last <= index_of(lk_pick);
      end
    end
  end

  // source engines
  logic [NP-1:0]                   req_valid;
  logic [NP-1:0][NP-1:0]           req_mask;
  logic [NP-1:0][WORDS_BITS-1:0]   req_words;
  logic [NP-1:0]                   aged_valid;
  logic [NP-1:0][NP-1:0]           aged_mask;
  // only the Ethernet engines take it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NP-1:0]                   res_holder;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NP-1:0][ENTRY_BITS-1:0]   req_entry;
  // only the Ethernet sources' marks are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NP-1:0]                   req_fresh;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PORT_SC0-PORT_LINK0-1:0]  link_idle;
  logic [PORT_LINK0-1:0][NP-1:0]   req_wait;
  logic [PORT_LINK0-1:0][NP-1:0]   turn;
  logic [NP-1:0]                   grant;
  logic [NP-1:0][ENTRY_BITS-1:0]   grant_entry;
  logic [NP-1:0][NP-1:0]           grant_mask;
  // only the in-order engines take it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NP-1:0]                   grant_any;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NP-1:0]                   src_valid;
  logic [NP-1:0][WORD_BITS-1:0]    src_word;
  logic [NP-1:0][TAG_BITS-1:0]     src_tag;
  logic [NP-1:0]                   busy;

  for (genvar p = 0; p < NP; p++) begin : g_source
    localparam int AW = ib_addr_bits(p);

    logic          rd_en;
    logic [AW-1:0] rd_addr;
    logic [AW:0]   release_ptr;
    logic          rd_en_q;
    logic [AW-1:0] rd_addr_q;
    logic [NP-1:0] dest_up_q;
    logic [NP-1:0] dest_room_q;

    reset_copy engine_reset (.clk(clk_core), .rst_in(rst_core), .rst(rst_engine[p]));

    // Each engine takes its own copy of the destination state, one register
    // after the ports as before, so no register fans out to every engine.
    // A port that is down discards, so it never holds a transfer back.
    (* keep *)
    always_ff @(posedge clk_core or posedge rst_engine[p]) begin
      if (rst_engine[p]) dest_room_q <= '0;
      else               dest_room_q <= eb_room | ~(port_up & eb_ready);
    end

    // only the full engine checks the port-up mask itself
    if (p < LITE_FROM) begin : g_up
      (* keep *)
      always_ff @(posedge clk_core or posedge rst_engine[p]) begin
        if (rst_engine[p]) dest_up_q <= '0;
        else               dest_up_q <= port_up & eb_ready;
      end
    end else begin : g_no_up
      assign dest_up_q = '0;
    end

    // The read request is registered here, beside the engine, so the wire to
    // the buffer starts at a flip-flop. The engine counts this cycle in
    // IB_READ_LATENCY. The address has no reset, because the buffer ignores
    // it while the enable is low.
    always_ff @(posedge clk_core or posedge rst_engine[p]) begin
      if (rst_engine[p]) rd_en_q <= 1'b0;
      else               rd_en_q <= rd_en;
    end

    always_ff @(posedge clk_core) rd_addr_q <= rd_addr;

    // per-destination queues only where the idle-link latency rule applies;
    // only the Ethernet engines report their waiting queues and take turns
    if (p < LITE_FROM) begin : g_full
      logic [NP-1:0] wait_queues;
      logic [NP-1:0] turn_here;

      if (p < PORT_LINK0) begin : g_turn
        assign req_wait[p] = wait_queues;
        assign turn_here   = turn[p];
      end else begin : g_no_turn
        assign turn_here   = '0;
      end

      source_engine #(
        .PORT(p), .WORDS(ib_words(p)), .AGE_LIMIT(AGE_LIMIT)
      ) engine (
        .clk(clk_core), .rst(rst_engine[p]),
        .rd_en(rd_en), .rd_addr(rd_addr), .rd_word(ib_rd_word[p]),
        .commit_ptr(ib_commit_ptr[p][AW:0]), .release_ptr(release_ptr),
        .core_ready(ib_core_ready[p]),
        .lk_want(lk_want[p]), .lk_want_rid(lk_want_rid[p]), .lk_take(lk_take[p]),
        .lk_done(lk_owner[LK_LATENCY][p] && lk_ack), .lk_mask(lk_entry[NP-1:0]),
        .time_seconds(mission_time_core[63:32]), .time_ticks(mission_time_core[25:0]),
        .dest_up(dest_up_q), .dest_room(dest_room_q), .dest_busy(busy),
        .req_valid(req_valid[p]), .req_mask(req_mask[p]), .req_words(req_words[p]),
        .req_entry(req_entry[p]), .link_idle(link_idle), .req_fresh(req_fresh[p]),
        .req_wait(wait_queues), .turn(turn_here),
        .aged_valid(aged_valid[p]), .aged_mask(aged_mask[p]), .res_held(res_holder[p]),
        .grant(grant[p]), .grant_entry(grant_entry[p]),
        .grant_mask(grant_mask[p]),
        .xb_valid(src_valid[p]), .xb_word(src_word[p]), .xb_tag(src_tag[p]),
        .cnt_event(cnt_event_core[p])
      );
    end else begin : g_lite
      assign req_fresh[p] = 1'b0;

      if (p < PORT_LINK0) begin : g_no_wait
        assign req_wait[p] = '0;
      end

      source_engine_lite #(
        .PORT(p), .WORDS(ib_words(p)), .AGE_LIMIT(AGE_LIMIT)
      ) engine (
        .clk(clk_core), .rst(rst_engine[p]),
        .rd_en(rd_en), .rd_addr(rd_addr), .rd_word(ib_rd_word[p]),
        .commit_ptr(ib_commit_ptr[p][AW:0]), .release_ptr(release_ptr),
        .core_ready(ib_core_ready[p]),
        .lk_want(lk_want[p]), .lk_want_rid(lk_want_rid[p]), .lk_take(lk_take[p]),
        .lk_done(lk_owner[LK_LATENCY][p] && lk_ack), .lk_mask(lk_entry[NP-1:0]),
        .time_seconds(mission_time_core[63:32]), .time_ticks(mission_time_core[25:0]),
        .dest_up(dest_up_q), .dest_room(dest_room_q), .dest_busy(busy),
        .req_valid(req_valid[p]), .req_mask(req_mask[p]), .req_words(req_words[p]),
        .req_entry(req_entry[p]),
        .aged_valid(aged_valid[p]), .aged_mask(aged_mask[p]),
        .grant(grant[p]), .grant_entry(grant_entry[p]),
        .grant_mask(grant_mask[p]), .grant_any(grant_any[p]),
        .xb_valid(src_valid[p]), .xb_word(src_word[p]), .xb_tag(src_tag[p]),
        .cnt_event(cnt_event_core[p])
      );
    end

    assign ib_rd_en[p]       = rd_en_q;
    assign ib_rd_addr[p]     = IB_ADDR_BITS'(rd_addr_q);
    assign ib_release_ptr[p] = IB_PTR_BITS'(release_ptr);
  end

  // scheduler
  logic [NP-1:0]         xb_load;
  logic [3:0]            xb_source;
  logic [TAG_BITS-1:0]   xb_tag;
  logic [NP-1:0]         dst_taken;
  logic [NP-1:0]         dst_end;

  scheduler sched (
    .clk(clk_core), .rst(rst_sched),
    .req_valid(req_valid), .req_mask(req_mask), .req_words(req_words),
    .req_entry(req_entry), .req_fresh(req_fresh[PORT_LINK0-1:0]),
    .req_wait(req_wait), .turn(turn),
    .aged_valid(aged_valid), .aged_mask(aged_mask), .res_holder(res_holder),
    .dest_up(dest_up), .dest_free(dest_free), .dest_release(dst_end), .dest_word(dst_taken),
    .grant(grant), .grant_entry(grant_entry), .grant_mask(grant_mask), .grant_any(grant_any),
    .xb_load(xb_load), .xb_source(xb_source), .xb_tag(xb_tag),
    .busy(busy), .link_idle(link_idle)
  );

  // The crossbar set-up is registered between the scheduler and the
  // multiplexers, so the encoders of the source and the tag sit at the
  // scheduler and only wires cross to the destinations. The first word of a
  // transfer reaches the multiplexers IB_READ_LATENCY + 2 cycles after its
  // grant, and the set-up now takes two, so it is always in place first.
  // A destination is loaded again at least four cycles after its last end
  // word, which is when the scheduler sees it free.
  logic [NP-1:0]       xb_load_q;
  logic [3:0]          xb_source_q;
  logic [TAG_BITS-1:0] xb_tag_q;

  always_ff @(posedge clk_core or posedge rst_xbar) begin
    if (rst_xbar) xb_load_q <= '0;
    else          xb_load_q <= xb_load;
  end

  // read only with xb_load_q
  always_ff @(posedge clk_core) begin
    xb_source_q <= xb_source;
    xb_tag_q    <= xb_tag;
  end

  // crossbar
  crossbar xbar (
    .clk(clk_core), .rst(rst_xbar), .rst_egress(rst_egress),
    .src_valid(src_valid), .src_word(src_word), .src_tag(src_tag),
    .load(xb_load_q), .load_source(xb_source_q), .load_tag(xb_tag_q),
    .dst_valid(eb_xb_valid), .dst_word(eb_xb_word), .dst_taken(dst_taken), .dst_end(dst_end)
  );

endmodule
