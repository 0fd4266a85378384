// Source engine of one port. A header walker follows the committed packets in
// the port's ingress buffer, looks up each route and files the packet in a
// two-deep queue per destination, so the oldest packet for every destination
// is offered to the scheduler whatever waits for the others. A packet that
// finds a queue full is skipped and its destinations are marked blocked, and
// a later rescan of the buffer from the oldest skipped packet files it in
// order, with the mask of its first lookup and the time stamp of its first
// header read kept in block RAM. Granted packets run in one transfer slot per
// destination and share the buffer read port word by word.
module source_engine
  import rtr_pkg::*;
  import core_pkg::*;
#(
  parameter  int PORT      = 0,
  parameter  int WORDS     = 4608,
  parameter  int AGE_LIMIT = 9000,
  localparam int AW        = $clog2(WORDS)
) (
  input  logic                  clk,
  input  logic                  rst,

  // ingress buffer
  output logic                  rd_en,
  output logic [AW-1:0]         rd_addr,
  input  logic [WORD_BITS-1:0]  rd_word,
  input  logic [AW:0]           commit_ptr,
  output logic [AW:0]           release_ptr,
  input  logic                  core_ready,

  // route lookup
  output logic                  lk_want,
  output logic [RID_BITS-1:0]   lk_want_rid,
  input  logic                  lk_take,
  input  logic                  lk_done,
  input  logic [NUM_PORTS-1:0]  lk_mask,

  // mission time, ticks below 50,000,000
  input  logic [31:0]           time_seconds,
  input  logic [25:0]           time_ticks,

  // destination state, registered in the core
  input  logic [NUM_PORTS-1:0]  dest_up,
  input  logic [NUM_PORTS-1:0]  dest_room,
  input  logic [NUM_PORTS-1:0]  dest_busy,
  input  logic [PORT_SC0-PORT_LINK0-1:0] link_idle,

  // request to the scheduler
  output logic                  req_valid,
  output logic [NUM_PORTS-1:0]  req_mask,
  output logic [WORDS_BITS-1:0] req_words,
  output logic [ENTRY_BITS-1:0] req_entry,
  output logic                  req_fresh,

  // queues headed by a unicast, which is always a candidate, and the freed
  // destinations whose turn this source holds
  output logic [NUM_PORTS-1:0]  req_wait,
  input  logic [NUM_PORTS-1:0]  turn,

  // the aged candidate, held until it is granted or dropped, and whether
  // this source holds the reservation
  output logic                  aged_valid,
  output logic [NUM_PORTS-1:0]  aged_mask,
  input  logic                  res_held,

  // grant, with the mask left after the port-up mask
  input  logic                  grant,
  input  logic [ENTRY_BITS-1:0] grant_entry,
  input  logic [NUM_PORTS-1:0]  grant_mask,

  // crossbar source side, registered in the crossbar
  output logic                  xb_valid,
  output logic [WORD_BITS-1:0]  xb_word,
  output logic [TAG_BITS-1:0]   xb_tag,

  output logic [7:0]            cnt_event
);

  localparam int NQ      = NUM_PORTS;
  localparam int NE      = 1 << ENTRY_BITS;
  // release in 64-word blocks; 512-word blocks on the Ethernet buffers saved
  // 182 LUT4 but left less headroom than the credit-stall limit needs
  localparam int BB      = 6;
  localparam int BW      = AW + 1 - BB;
  localparam int PROBE   = 4;
  localparam int RL      = IB_READ_LATENCY;
  localparam int SEQ_BITS = 10;

  // the header words are worked out two stages ahead of the buffer word,
  // and the free-entry search is written for 32 entries
  if (RL < 3) begin : g_latency_check
    $error("source_engine needs IB_READ_LATENCY of at least 3");
  end
  if (NE != 32) begin : g_entry_check
    $error("source_engine needs 32 header entries");
  end

  typedef logic [AW:0]         ptr_t;
  typedef logic [BW-1:0]       blk_t;
  typedef logic [NQ-1:0]       mask_t;
  typedef logic [ENTRY_BITS-1:0] entry_t;

  function automatic ptr_t advance(input ptr_t p, input logic [12:0] n);
    logic [15:0] sum;
    sum = 16'(p[AW-1:0]) + 16'(n);
    if (sum >= 16'(WORDS)) return {~p[AW], AW'(sum - 16'(WORDS))};
    return {p[AW], AW'(sum)};
  endfunction

  // one word on, with the end of the buffer found by a compare beside the
  // increment rather than after it
  function automatic ptr_t step(input ptr_t p);
    if (p[AW-1:0] == AW'(WORDS - 1)) return {~p[AW], {AW{1'b0}}};
    return {p[AW], p[AW-1:0] + 1'b1};
  endfunction

  // committed words from position p up to the commit pointer c
  function automatic ptr_t committed_from(input ptr_t p, input ptr_t c);
    return ptr_t'(c[AW-1:0]) - ptr_t'(p[AW-1:0]) + ((p[AW] == c[AW]) ? '0 : ptr_t'(WORDS));
  endfunction

  function automatic blk_t block_of(input ptr_t p);
    return {p[AW], p[AW-1:BB]};
  endfunction

  function automatic ptr_t next_block(input ptr_t p);
    logic [15:0] start;
    start = 16'({p[AW-1:BB], BB'(0)}) + 16'(1 << BB);
    if (start >= 16'(WORDS)) return {~p[AW], {AW{1'b0}}};
    return {p[AW], AW'(start)};
  endfunction

  function automatic mask_t size_ok(input logic [13:0] len);
    mask_t ok;
    for (int d = 0; d < NQ; d++) ok[d] = 32'(len) <= max_packet_bytes(d);
    return ok;
  endfunction

  // Priority encoders are written as trees of four-bit groups, because a
  // loop with an early exit maps into a chain of one LUT per bit.
  function automatic logic [3:0] first_index(input mask_t m);
    logic [15:0] v;
    logic [2:0]  any;
    logic [1:0]  low [4];
    v = 16'(m);
    for (int g = 0; g < 4; g++) low[g] = v[4*g] ? 2'd0 : v[4*g+1] ? 2'd1 : v[4*g+2] ? 2'd2 : 2'd3;
    for (int g = 0; g < 3; g++) any[g] = |v[4*g +: 4];
    if (any[0]) return {2'd0, low[0]};
    if (any[1]) return {2'd1, low[1]};
    if (any[2]) return {2'd2, low[2]};
    return {2'd3, low[3]};
  endfunction

  // exactly one bit set, from the four-bit groups rather than from m - 1,
  // which would take a carry chain
  function automatic logic single_bit(input mask_t m);
    logic [15:0] v;
    logic [3:0]  any;
    logic [3:0]  many;
    v = 16'(m);
    for (int g = 0; g < 4; g++) begin
      any[g]  = |v[4*g +: 4];
      many[g] = (v[4*g] && |v[4*g+1 +: 3]) || (v[4*g+1] && |v[4*g+2 +: 2]) || (v[4*g+2] && v[4*g+3]);
    end
    return |any && !(|many) && (any & (any - 1'b1)) == '0;
  endfunction

  function automatic mask_t first_bit(input mask_t m);
    mask_t pick;
    for (int i = 0; i < NQ; i++) pick[i] = m[i] && (i == 0 || !(|(m & mask_t'((1 << i) - 1))));
    return pick;
  endfunction

  // round robin after position last, which picks among the requests after
  // last and among all in parallel
  function automatic logic [3:0] rr_index(input mask_t req, input logic [3:0] last);
    mask_t high;
    for (int i = 0; i < NQ; i++) high[i] = req[i] && 4'(i) > last;
    return |high ? first_index(high) : first_index(req);
  endfunction

  function automatic entry_t lowest_free(input logic [NE-1:0] used);
    logic [31:0] v;
    logic [6:0]  any;
    logic [1:0]  low [8];
    logic        upper;
    logic [2:0]  half;
    logic [1:0]  group;
    v = 32'(~used);
    for (int g = 0; g < 8; g++) low[g] = v[4*g] ? 2'd0 : v[4*g+1] ? 2'd1 : v[4*g+2] ? 2'd2 : 2'd3;
    for (int g = 0; g < 7; g++) any[g] = |v[4*g +: 4];
    upper = ~|any[3:0];
    half  = upper ? any[6:4] : any[2:0];
    group = half[0] ? 2'd0 : half[1] ? 2'd1 : half[2] ? 2'd2 : 2'd3;
    return {upper, group, low[{upper, group}]};
  endfunction

  // port state
  logic live;
  logic flushing;
  logic [2:0] flush_wait;

  assign live = core_ready && !flushing;

  // Destination state, time and the commit pointer pass one more register
  // here, because they come from across the core and only steer the request
  // heuristics, the walker start and the stamps. The port-up mask reaches
  // nothing but these registers, and a change of it wakes the passed-over
  // heads a cycle later, together with the offers that see the new mask.
  // The room check of the word issue, the wake-up of heads passed over for
  // a busy destination and everything that reacts to a grant or a lookup
  // take the inputs as they arrive, so the sources keep the relative timing
  // that the scheduler's per-destination fairness depends on.
  mask_t       up_q;
  mask_t       busy_q;
  logic [PORT_SC0-PORT_LINK0-1:0] idle_q;
  logic [PORT_SC0-PORT_LINK0-1:0] w_idle;
  mask_t       room_q;
  mask_t       busy_seen;
  mask_t       up_seen;
  logic        held_q;
  logic [AW:0] commit_q;
  logic [31:0] seconds_q;
  logic [25:0] ticks_q;

  // Per-destination queues of two places each. The head is the place that
  // q_head names, a pop only flips it and a push writes the place after the
  // last, so the places load the filed packet and nothing else.
  logic [1:0]  q_count         [NQ];
  logic        q_head          [NQ];
  entry_t      q_place_entry   [NQ][2];
  blk_t        q_place_blk     [NQ][2];
  logic        q_place_unicast [NQ][2];
  entry_t      q_head_entry    [NQ];
  blk_t        q_head_blk      [NQ];
  mask_t       q_nonempty;
  mask_t       q_full;
  mask_t       unicast_head;

  for (genvar d = 0; d < NQ; d++) begin : g_queue_flags
    assign q_nonempty[d]   = q_count[d] != 2'd0;
    assign q_full[d]       = q_count[d] == 2'd2;
    assign q_head_entry[d] = q_place_entry[d][q_head[d]];
    assign q_head_blk[d]   = q_place_blk[d][q_head[d]];
    assign unicast_head[d] = q_nonempty[d] && q_place_unicast[d][q_head[d]];
  end

  // Header entries, kept twice in LUT RAM so that the grant and the request
  // stage each have their own read port.
  typedef struct packed {
    ptr_t                  start;
    logic [WORDS_BITS-1:0] words;
    logic [1:0]            count;
    mask_t                 mask;
  } desc_t;

  typedef struct packed {
    logic [WORDS_BITS-1:0] words;
    mask_t                 mask;
    logic                  fresh;
  } offer_t;

  logic [NE-1:0]        entry_used;
  desc_t                desc_grant [NE];
  offer_t               desc_offer [NE];
  logic [31:0]          time_ram   [NE];

  // The free entry is found a cycle ahead. Entries are only filled in the
  // walker's decide state, which never follows itself, so the entry found is
  // still free, and an entry freed meanwhile makes up for a full table.
  entry_t free_entry_q;
  logic   table_full_q;
  logic   freed_q;
  entry_t freed_entry_q;
  logic   table_full;
  entry_t insert_entry;
  logic   free_stamped;
  logic   dropped_q;
  entry_t dropped_entry_q;

  assign table_full   = table_full_q && !freed_q;
  assign insert_entry = table_full_q ? freed_entry_q : free_entry_q;

  // transfer slots, one per destination, tagged by the slot number
  typedef struct packed {
    ptr_t                  ptr;
    logic [WORDS_BITS-1:0] rem;
    logic                  last;
    logic [1:0]            kind;
    entry_t                entry;
    logic [1:0]            count;
    mask_t                 mask;
  } slot_t;

  logic                 slot_active [NQ];
  // keeps its reset, because a slot just started is first picked by the
  // room seen for the mask of its previous transfer
  mask_t                slot_mask   [NQ];
  blk_t                 slot_blk    [NQ];
  slot_t                slot_ram    [16];
  mask_t                active_vec;

  for (genvar d = 0; d < NQ; d++) begin : g_active
    assign active_vec[d] = slot_active[d];
  end

  // blocked destinations and the rescan round
  mask_t  blocked;
  mask_t  reached;
  mask_t  stalled;
  logic   round_active;
  ptr_t   round_x;
  ptr_t   base;
  ptr_t   base_next;
  logic   base_next_set;
  logic   rescan_wanted;
  logic   last_rescan;

  // Each packet the forward walk steps over gets the next walk sequence
  // number, and its route mask is kept at that number in a 1,024-entry RAM
  // for the rescans. A rescan reads only packets from base up to the forward
  // walker, all still in the buffer, since the release pointer stops at
  // base's block while anything is blocked. An Ethernet packet takes at least
  // 15 words, so at most 11,776 / 15 = 785 of them lie in that span and no
  // number comes round again while its packet can be rescanned. ring_full
  // stops the forward walk at 1,022 numbers past base all the same, because
  // the engine itself accepts packets of three words.
  typedef logic [SEQ_BITS-1:0] seq_t;
  seq_t   fw_seq;
  seq_t   w_seq;
  seq_t   base_seq;
  seq_t   base_next_seq;
  seq_t   round_seq;
  seq_t   resume [NQ];
  logic   ring_full;
  logic   kept_write;
  logic   kept_read;
  logic [17:0] kept_entry;
  logic [31:0] kept_stamp;

  // walker
  typedef enum logic [2:0] {W_IDLE, W_READ, W_WAIT, W_HEADER, W_LOOKUP, W_LKWAIT, W_DECIDE, W_CHECK} walk_t;
  walk_t          w_state;
  logic           w_rescan;
  ptr_t           w_x;
  ptr_t           w_fw;
  logic [10:0]    w_rid;
  logic [13:0]    w_len;
  logic [WORDS_BITS-1:0] w_words;
  logic           w_bad;
  ptr_t           w_next;
  ptr_t           w_avail;
  ptr_t           w_resync;
  logic [31:0]    w_stamp;
  logic           bad_hold;
  mask_t          w_fits;
  mask_t          w_too_long;
  mask_t          w_route;
  mask_t          w_oversize;
  mask_t          w_at_resume;
  logic           w_looked;
  logic           looking;
  logic           w_refile;
  logic           walk_forward;
  logic           walk_rescan;

  assign walk_rescan  = live && (round_active || (|blocked && rescan_wanted));
  assign walk_forward = live && w_fw != commit_q && !bad_hold && !ring_full &&
                        (!(round_active || (|blocked && rescan_wanted)) || last_rescan);

  // read return pipeline
  typedef struct packed {
    logic         valid;
    logic         header;
    logic         cut;
    logic [3:0]   tag;
    logic [1:0]   kind;
    logic         last;
    logic [1:0]   count;
    entry_t       entry;
  } ret_t;

  ret_t          ret [RL];
  ret_t          ret_new;
  logic [RL-1:0] ret_valid;

  // grant and entry events
  logic   grant_cycle;
  logic   grant_load;
  mask_t  grant_orig;
  mask_t  grant_start;
  logic [3:0] grant_tag;
  desc_t  desc_g;
  logic   walker_read;
  logic   insert;
  mask_t  insert_mask;
  logic   insert_unicast;
  mask_t  pushing;
  mask_t  popping;

  assign grant_cycle = grant;
  assign grant_load  = grant && grant_mask != '0;
  assign grant_tag   = first_index(grant_mask);
  assign grant_start = grant_cycle ? first_bit(grant_mask) : '0;
  assign walker_read = w_state == W_READ;
  assign desc_g      = desc_grant[grant_entry];
  assign grant_orig  = desc_g.mask;

  // The granted packet heads every queue of its set and no other, so its
  // queues are found by comparing the heads with the granted entry, which
  // keeps the descriptor read off the pop.
  for (genvar d = 0; d < NQ; d++) begin : g_pop
    assign popping[d] = grant_cycle && q_nonempty[d] && q_head_entry[d] == grant_entry;
  end

  //--------------------------------------------------------------------------
  // Word issue. A candidate slot is picked a cycle ahead by round robin over
  // the active slots whose destinations had room two cycles before, and in
  // the issue cycle only the room of the candidate's own destinations is
  // checked against dest_room as it arrives, so a full destination still
  // stops its transfer in the same cycle as before. The slot started by a
  // grant is the candidate of the cycle after the grant. Slot RAM writes
  // pass the write-back register and land a cycle late, the grant's
  // included, and the read bypasses them. A grant stops the issue, so the
  // grant's slot and a word's write-back never meet there.
  mask_t      room_seen;
  mask_t      pick_req;
  logic       cand_valid;
  // kept as a plain register, since Yosys would recode the round-robin
  // pointer as a thirteen-state machine, which takes minutes and saves nothing
  (* fsm_encoding = "none" *) logic [3:0] cand_idx;
  mask_t      cand_onehot;
  logic [3:0] cand_next;
  logic       g_first;
  logic       wb_valid;
  logic [3:0] wb_idx;
  slot_t      wb_slot;
  slot_t      ram_q;
  logic       slot_live;
  slot_t      slot_q;
  slot_t      slot_next;
  logic       room_ok;
  logic       can_go;
  logic       issue;
  logic       abort_now;
  mask_t      slot_end;
  logic       any_active;

  assign any_active = |active_vec;

  assign pick_req  = active_vec & room_seen;
  assign cand_next = grant_load ? grant_tag : rr_index(pick_req, cand_idx);

  assign slot_live = cand_valid && |(cand_onehot & active_vec);
  assign ram_q     = slot_ram[cand_idx];
  assign slot_q    = (wb_valid && wb_idx == cand_idx) ? wb_slot : ram_q;
  assign slot_next = '{ptr: step(slot_q.ptr), rem: slot_q.rem - 1'b1, last: slot_q.rem == WORDS_BITS'(2),
                       kind: (slot_q.kind == 2'd3) ? 2'd3 : slot_q.kind + 2'd1,
                       entry: slot_q.entry, count: slot_q.count, mask: slot_q.mask};
  // an issue never changes the mask, so its bypass is left out here
  assign room_ok   = &(dest_room | ~(g_first ? wb_slot.mask : ram_q.mask));
  assign can_go    = slot_live && room_ok && !grant_cycle && !walker_read;
  assign issue     = can_go && !flushing;
  // abort one running slot per cycle while the buffer is in reset
  assign abort_now = can_go && flushing;
  assign slot_end  = (can_go && (flushing || slot_q.last)) ? cand_onehot : '0;

  always_comb begin
    rd_en   = 1'b0;
    rd_addr = slot_q.ptr[AW-1:0];
    ret_new = '0;
    if (walker_read) begin
      rd_en          = 1'b1;
      rd_addr        = w_x[AW-1:0];
      ret_new.valid  = 1'b1;
      ret_new.header = 1'b1;
    end else if (abort_now) begin
      ret_new.valid = 1'b1;
      ret_new.cut   = 1'b1;
      ret_new.tag   = cand_idx;
    end else if (issue) begin
      rd_en         = 1'b1;
      ret_new.valid = 1'b1;
      ret_new.tag   = cand_idx;
      ret_new.kind  = slot_q.kind;
      ret_new.last  = slot_q.last;
      ret_new.count = slot_q.count;
      ret_new.entry = slot_q.entry;
    end
  end

  // only the valid bits take the reset, since every use of a return is
  // qualified by its valid bit
  always_ff @(posedge clk or posedge rst) begin
    if (rst) ret_valid <= '0;
    else     ret_valid <= {ret_valid[RL-2:0], ret_new.valid};
  end

  always_ff @(posedge clk) begin
    ret[0] <= ret_new;
    for (int i = 1; i < RL; i++) ret[i] <= ret[i-1];
  end

  //--------------------------------------------------------------------------
  // Words to the crossbar with the header stamped. An entry keeps only six
  // bits of the seconds, and word 1 is rebuilt from the current seconds,
  // which is exact while a packet waits less than 64 s in the core. The
  // stamp is read and the header words are built in the two stages before
  // the output, so the buffer word passes one multiplexer.
  ret_t        out;
  ret_t        early;
  logic [31:0] stamp;
  logic [31:0] now_seconds;
  logic [5:0]  seconds_back;
  logic [31:0] fill_value;
  logic [31:0] fill_use;
  logic [3:0]  fill_flags;

  always_comb begin
    out         = ret[RL-1];
    out.valid   = ret_valid[RL-1];
    early       = ret[RL-2];
    early.valid = ret_valid[RL-2];
  end
  // taken apart in two steps, because Icarus cannot select a member of an
  // array element
  /* verilator lint_off UNUSEDSIGNAL */
  ret_t   stamp_ret;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t stamp_entry;
  assign stamp_ret    = ret[RL-3];
  assign stamp_entry  = stamp_ret.entry;
  assign seconds_back = seconds_q[5:0] - stamp[31:26];
  assign now_seconds  = seconds_q - 32'(seconds_back);

  // the crossbar reads the word only with xb_valid
  always_ff @(posedge clk) begin
    stamp      <= time_ram[stamp_entry];
    fill_value <= '0;
    fill_use   <= '0;
    fill_flags <= {early.last ? early.count : 2'd0, early.last, early.kind == 2'd0};
    if (early.cut) begin
      fill_use   <= '1;
      fill_flags <= 4'b0011;
    end else begin
      case (early.kind)
        2'd0: begin
          fill_value[20:17] <= 4'(PORT);
          fill_use[20:17]   <= '1;
        end
        2'd1: begin
          fill_value <= now_seconds;
          fill_use   <= '1;
        end
        2'd2: begin
          fill_value <= {6'd0, stamp[25:0]};
          fill_use   <= '1;
        end
        default: ;
      endcase
    end
  end

  assign xb_valid = out.valid && !out.header;
  assign xb_tag   = out.tag;
  assign xb_word  = {fill_flags, (fill_use & fill_value) | (~fill_use & rd_word[31:0])};

  // an entry is free once word 2 has taken its time stamp
  assign free_stamped = out.valid && !out.header && !out.cut && out.kind == 2'd2;

  //--------------------------------------------------------------------------
  // Request selection over three stages: pick a queue, read its head entry
  // and compare it with the other heads, then check that the entry heads
  // every queue of its set and that its destinations are free.
  mask_t      not_ready;
  mask_t      not_free;
  mask_t      cand;
  logic       sel_valid;
  logic [3:0] sel_q;
  logic [3:0] sel_next;
  logic       sel_next_valid;
  logic [1:0] probe_count;
  logic [3:0] probe_ptr;
  logic       aging;
  logic       aged;
  logic [3:0] aging_q;
  entry_t     aging_entry;
  mask_t      aging_mask;
  logic       aged_free;
  logic       age_start;
  logic [3:0] age_start_q;
  entry_t     age_start_entry;
  mask_t      age_start_mask;
  logic [$clog2(AGE_LIMIT+1)-1:0] age;
  logic       aging_end;
  logic       aging_begin;

  assign cand = q_nonempty & ~not_ready & ~not_free;

  // every PROBE cycles look at the next queue whatever its state, so a
  // candidate waiting on busy destinations is seen and starts to age
  logic       probe_due;
  logic       probe;
  mask_t      rr_req;
  logic [3:0] rr_pick;

  // A freed destination whose turn this source holds is offered first. Its
  // head is a unicast, so it is a candidate and order is kept. A turn is
  // dropped here as soon as it is granted, two cycles before the scheduler
  // clears it, so the next turn is offered at once.
  mask_t      turn_pick;

  assign turn_pick = turn & unicast_head & ~dest_busy & ~(grant_cycle ? grant_mask : '0);

  assign probe_due = probe_count == 2'(PROBE - 1);
  assign probe     = probe_due && |q_nonempty;
  assign rr_req    = probe_due ? q_nonempty : cand;
  assign rr_pick   = rr_index(rr_req, probe_due ? probe_ptr : sel_q);

  always_comb begin
    sel_next       = sel_q;
    sel_next_valid = 1'b0;
    if (aged && held_q && aged_free && q_nonempty[aging_q]) begin
      sel_next       = aging_q;
      sel_next_valid = 1'b1;
    end else if (|turn_pick) begin
      sel_next       = (sel_valid && turn_pick[sel_q]) ? sel_q : first_index(turn_pick);
      sel_next_valid = 1'b1;
    end else if (probe || !(sel_valid && cand[sel_q])) begin
      sel_next       = rr_pick;
      sel_next_valid = |rr_req;
    end else begin
      sel_next_valid = 1'b1;
    end
  end

  // The aged candidate goes first whenever it holds the reservation and its
  // destinations are free. Without the reservation it takes its turn with
  // the others, because the scheduler would refuse it every cycle while
  // another source's aged candidate holds one of its destinations.
  assign aged_free   = ~|(aging_mask & up_q & busy_q);
  assign aging_end   = grant_cycle && aging && grant_entry == aging_entry;
  assign aging_begin = age_start && !(grant_cycle && grant_entry == age_start_entry);
  assign aged_valid = aged;
  assign aged_mask  = aging_mask;

  logic       offer_valid;
  logic [3:0] offer_q;
  entry_t     offer_entry;
  mask_t      offer_same;
  entry_t     sel_entry;
  offer_t     offer;
  mask_t      sel_mask;
  logic       sel_free;
  logic       sel_ready;

  assign sel_entry = q_head_entry[sel_q];
  assign sel_mask  = offer.mask;
  assign sel_free  = ~|(sel_mask & up_q & busy_q);
  assign sel_ready = &(offer_same | ~sel_mask);

  //--------------------------------------------------------------------------
  // Release pointer: move to the next block once nothing unfinished is left
  // in the current one, or straight to the walker when it is the last. The
  // hold test is registered, so the pointer waits a cycle after each move
  // and after each walker decision, which are the only times a new holder of
  // the block can appear.
  ptr_t  release_q;
  logic  held;
  logic  hold_seen;
  logic  release_fresh;
  logic  release_move;
  blk_t  rel_blk;

  assign rel_blk      = block_of(release_q);
  assign release_move = release_fresh && !hold_seen && release_q != w_fw;

  // A granted slot takes its block with its slot RAM write, a cycle after
  // the pop, so the start of the granted packet holds in that cycle.
  always_comb begin
    held = |blocked && block_of(base) == rel_blk;
    if (g_first && block_of(wb_slot.ptr) == rel_blk) held = 1'b1;
    for (int d = 0; d < NQ; d++) begin
      if (q_nonempty[d] && q_head_blk[d] == rel_blk) held = 1'b1;
      if (slot_active[d] && slot_blk[d] == rel_blk) held = 1'b1;
    end
  end

  assign release_ptr = release_q;

  //--------------------------------------------------------------------------
  // Walker decision. The check state before it registers every term of the
  // decision. Queue fullness and the free entries can change in between, but
  // only towards room, by a grant or a freed entry, so a check that found
  // room still holds, and one that found none is made again if one of the
  // packet's queues was popped or a full table freed an entry meanwhile.
  // The decision is thus the one the state at the decide cycle gives. Each
  // repeat follows the pop of a packet already queued or a freed entry, and
  // only the walker files packets, so the repeats end.
  logic  c_can;
  logic  c_changed;
  logic  d_retry;
  logic  c_nonzero;
  logic  c_blocked;
  logic  c_pending;
  mask_t c_mask_blocked;
  logic  c_open;
  logic  c_open_after;
  logic  c_keep_all;
  logic  c_keep_rest;
  mask_t d_mask;
  mask_t d_oversize;
  logic  d_pending;
  logic  d_can;
  logic  d_skip;
  mask_t d_stalled;
  logic  d_keep_any;
  logic  d_end;
  logic  d_stop;
  logic  d_insert;
  mask_t resume_load;

  // the route arrives already cut to the sizes, and zero unless looked up
  always_comb begin
    d_mask     = w_route;
    d_oversize = w_oversize;
    d_pending  = c_pending;
    d_can      = c_can;
    d_retry    = !c_can && c_changed;
    d_skip     = !w_rescan && c_nonzero && (c_blocked || !d_can);
    d_insert   = w_rescan ? d_pending && d_can : c_nonzero && !d_skip;
    d_stalled  = stalled | ((w_rescan && d_pending && !d_can) ? c_mask_blocked : '0);
    d_keep_any = d_insert ? c_keep_rest : c_keep_all;
    d_end      = w_rescan && w_next == w_fw;
    d_stop     = w_rescan && !d_end && !((w_rescan && d_pending && !d_can) ? c_open_after : c_open);
  end

  assign insert       = w_state == W_DECIDE && !d_retry && d_insert;
  assign resume_load  = (w_state == W_DECIDE && !d_retry && (w_rescan ? d_insert : d_skip)) ?
                        d_mask & (w_rescan ? '1 : ~blocked) : '0;
  assign pushing      = insert ? insert_mask : '0;
  assign insert_mask  = d_mask;
  assign insert_unicast = single_bit(d_mask);

  assign lk_want     = looking;
  assign lk_want_rid = w_rid;

  // First-lookup masks and first-read stamps, written by every forward
  // decision and read by a rescan with its header. The blocks cannot sit
  // beside the engine on a full device (doc/floorplan.rst), so their write
  // port, read request and read data each pass a register, and only
  // register-to-register nets cross to them. A write lands one cycle after the
  // decision, and a read is back in kept_entry three cycles after W_READ,
  // before the header, which takes IB_READ_LATENCY (at least 3) cycles and a
  // W_WAIT state. A rescan of a sequence number starts no earlier than two
  // cycles after the forward decision that wrote it (W_IDLE, W_READ), so the
  // delayed write is in the block first. Both orders are asserted below.
  logic        kept_wr_en;
  seq_t        kept_wr_addr;
  logic [17:0] kept_wr_data;
  logic        kept_rd_en;
  seq_t        kept_rd_addr;
  logic [17:0] kept_ram_out;

  assign kept_write = w_state == W_DECIDE && !w_rescan;
  assign kept_read  = walker_read && w_rescan;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      kept_wr_en <= 1'b0;
      kept_rd_en <= 1'b0;
    end else begin
      kept_wr_en <= kept_write;
      kept_rd_en <= kept_read;
    end
  end

  logic [17:0] stamp_low_out;
  logic [17:0] stamp_high_out;

  always_ff @(posedge clk) begin
    kept_wr_addr <= w_seq;
    kept_wr_data <= 18'(d_mask);
    kept_rd_addr <= w_seq;
    kept_entry   <= kept_ram_out;
    kept_stamp   <= {stamp_high_out[15:0], stamp_low_out[15:0]};
  end

  bram_1024x18 kept_masks (
    .wr_clk(clk), .wr_en(kept_wr_en), .wr_addr(kept_wr_addr), .wr_data(kept_wr_data),
    .rd_clk(clk), .rd_en(kept_rd_en), .rd_addr(kept_rd_addr), .rd_data(kept_ram_out)
  );

  // The stamps are written straight from w_stamp, which holds from the
  // header read until the next forward header, well after the write.
  bram_1024x18 kept_stamps_low (
    .wr_clk(clk), .wr_en(kept_wr_en), .wr_addr(kept_wr_addr), .wr_data({2'b00, w_stamp[15:0]}),
    .rd_clk(clk), .rd_en(kept_rd_en), .rd_addr(kept_rd_addr), .rd_data(stamp_low_out)
  );

  bram_1024x18 kept_stamps_high (
    .wr_clk(clk), .wr_en(kept_wr_en), .wr_addr(kept_wr_addr), .wr_data({2'b00, w_stamp[31:16]}),
    .rd_clk(clk), .rd_en(kept_rd_en), .rd_addr(kept_rd_addr), .rd_data(stamp_high_out)
  );

`ifndef SYNTHESIS
  // cycles since the last read request reached the block, saturating
  logic [2:0] kept_age;
  always @(posedge clk or posedge rst) begin
    if (rst)             kept_age <= 3'd7;
    else if (kept_rd_en) kept_age <= 3'd1;
    else if (kept_age != 3'd7) kept_age <= kept_age + 3'd1;
  end
  always @(posedge clk) begin
    if (!rst && w_state == W_HEADER && w_rescan && kept_age < 3'd3)
      $error("source_engine: a rescan took its kept mask %0d cycles after the read request", kept_age);
    if (!rst && kept_rd_en && kept_wr_en && kept_rd_addr == kept_wr_addr)
      $error("source_engine: a kept mask was read in the cycle of its write");
  end

  // resume points by position, to check those kept by sequence number
  ptr_t resume_at [NQ];
  always @(posedge clk) begin
    for (int d = 0; d < NQ; d++)
      if (!rst && w_state == W_READ && w_rescan && blocked[d] && (resume_at[d] == w_x) != (resume[d] == w_seq))
        $error("source_engine: the resume point of destination %0d differs by position and by number", d);
  end
`endif

  // the control bits of a buffer word are rebuilt, and the full mask at the
  // grant and the lookup flag are kept for the testbench
  logic unused_signals;
  assign unused_signals = &{1'b0, rd_word[35:32], grant_orig, w_looked, out.tag, out.last, out.count, early.valid,
                            early.header, early.tag, early.entry, kept_entry[17:NQ],
                            stamp_low_out[17:16], stamp_high_out[17:16]};

  //--------------------------------------------------------------------------
  // state
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flushing       <= 1'b0;
      flush_wait     <= '0;
      commit_q       <= '0;
      for (int d = 0; d < NQ; d++) begin
        q_count[d]     <= '0;
        q_head[d]      <= 1'b0;
        slot_active[d] <= 1'b0;
        slot_mask[d]   <= '0;
      end
      entry_used      <= '0;
      table_full_q    <= 1'b0;
      freed_q         <= 1'b0;
      dropped_q       <= 1'b0;
      cand_valid     <= 1'b0;
      cand_idx       <= '0;
      g_first        <= 1'b0;
      wb_valid       <= 1'b0;
      blocked        <= '0;
      reached        <= '0;
      stalled        <= '0;
      round_active   <= 1'b0;
      base_next_set  <= 1'b0;
      rescan_wanted  <= 1'b0;
      last_rescan    <= 1'b0;
      w_state        <= W_IDLE;
      w_fw           <= '0;
      fw_seq         <= '0;
      ring_full      <= 1'b0;
      bad_hold       <= 1'b0;
      looking        <= 1'b0;
      release_q      <= '0;
      hold_seen      <= 1'b1;
      release_fresh  <= 1'b0;
      not_ready      <= '0;
      not_free       <= '0;
      sel_valid      <= 1'b0;
      sel_q          <= '0;
      offer_valid    <= 1'b0;
      probe_count    <= '0;
      probe_ptr      <= '0;
      aging          <= 1'b0;
      aged           <= 1'b0;
      age            <= '0;
      age_start      <= 1'b0;
      req_valid      <= 1'b0;
      req_wait       <= '0;
      cnt_event      <= '0;
    end else begin
      cnt_event <= '0;

      commit_q <= commit_ptr;

      // grant: pop the packet from all its queues and start its slot
      if (grant_cycle) begin
        not_ready <= '0;
        if (|blocked) rescan_wanted <= 1'b1;
        if (grant_mask != '0) begin
          cnt_event[EV_GRANT]    <= 1'b1;
        end else begin
          cnt_event[EV_NO_DEST]  <= 1'b1;
        end
        if (|(popping & ~grant_mask)) cnt_event[EV_DEST_DOWN] <= 1'b1;
      end
      // a packet has at least its three header words, so a new slot is never
      // on its last word
      g_first  <= grant_load;
      wb_valid <= grant_load || issue;

      // slots: started by a grant, moved by a word, ended by the last word
      // or an abort
      cand_valid <= grant_load || |pick_req;
      if (grant_load || |pick_req) cand_idx <= cand_next;
      if (abort_now) cnt_event[EV_ABORT] <= 1'b1;
      // A slot is the lowest destination of its grant, so its mask bits
      // below its own number stay zero and their room terms drop out.
      for (int d = 0; d < NQ; d++) begin
        if (grant_start[d]) begin
          slot_active[d] <= 1'b1;
          slot_mask[d]   <= grant_mask & ~mask_t'((1 << d) - 1);
        end else if (slot_end[d]) begin
          slot_active[d] <= 1'b0;
        end
      end

      // entries; a packet dropped at its grant frees its entry a cycle later
      table_full_q    <= &entry_used;
      freed_q         <= free_stamped || dropped_q;
      dropped_q       <= grant_cycle && grant_mask == '0;
      for (int i = 0; i < NE; i++) begin
        if ((free_stamped && out.entry == entry_t'(i)) || (dropped_q && dropped_entry_q == entry_t'(i)))
          entry_used[i] <= 1'b0;
        if (insert && insert_entry == entry_t'(i))
          entry_used[i] <= 1'b1;
      end
      if ((free_stamped || dropped_q) && |blocked) rescan_wanted <= 1'b1;

      // queue counts; a push and a pop on one queue in the same cycle are merged
      for (int d = 0; d < NQ; d++) begin
        q_count[d] <= q_count[d] + 2'(pushing[d]) - 2'(popping[d]);
        q_head[d]  <= q_head[d] ^ popping[d];
        if (pushing[d] && (q_count[d] == 2'd0 || (q_count[d] == 2'd1 && popping[d]))) not_ready[d] <= 1'b0;
      end

      // request stage 1: the queue. A grant does not stop it, because the
      // next stage reads the queues after the pop.
      probe_count <= probe_count + 2'd1;
      if (probe) probe_ptr <= sel_next;
      sel_q     <= sel_next;
      sel_valid <= sel_next_valid && live;

      // request stage 2: its head entry, its header and the heads equal to it
      offer_valid <= sel_valid && q_nonempty[sel_q] && live && !grant_cycle;

      // request stage 3: the offer
      req_valid <= offer_valid && sel_ready && sel_free && live && !grant_cycle;
      req_wait  <= live ? unicast_head : '0;
      if (offer_valid && !grant_cycle && !sel_ready) not_ready[offer_q] <= 1'b1;

      // heads found waiting on a busy destination are passed over until a
      // destination frees or a port changes state
      if (|(busy_seen & ~dest_busy) || up_seen != up_q) not_free <= '0;
      else if (offer_valid && !grant_cycle && sel_ready && !sel_free) not_free[offer_q] <= 1'b1;

      // ageing of one ready candidate at a time, whatever its set, until it
      // is granted; a candidate found ready starts to age a cycle later
      // unless it is granted in that cycle
      age_start <= !aging && !age_start && offer_valid && !grant_cycle && sel_ready && live;
      if (aging_end) begin
        aging <= 1'b0;
        aged  <= 1'b0;
      end else if (aging_begin) begin
        aging <= 1'b1;
        age   <= '0;
      end else if (aging && !aged) begin
        age <= age + 1'b1;
        if (age == $bits(age)'(AGE_LIMIT - 1)) begin
          aged                <= 1'b1;
          cnt_event[EV_AGED]  <= 1'b1;
        end
      end

      // release pointer
      hold_seen     <= held;
      release_fresh <= !release_move && w_state != W_DECIDE;
      if (release_move) begin
        if (block_of(w_fw) == rel_blk) release_q <= w_fw;
        else                           release_q <= next_block(release_q);
      end

      // The flag lags a cycle, in which the forward walk can step once more,
      // so it stops two short of the ring and a write never reaches base's
      // number.
      ring_full <= |blocked && fw_seq - base_seq >= seq_t'((1 << SEQ_BITS) - 2);

      // walker
      case (w_state)
        W_IDLE: begin
          if (walk_forward) begin
            w_state     <= W_READ;
            last_rescan <= 1'b0;
          end else if (walk_rescan) begin
            w_state     <= W_READ;
            last_rescan <= 1'b1;
            if (!round_active) begin
              round_active  <= 1'b1;
              reached       <= '0;
              stalled       <= '0;
              base_next_set <= 1'b0;
              rescan_wanted <= 1'b0;
            end
          end
        end

        W_READ: w_state <= W_WAIT;

        // The lookup is asked for as soon as the header word is in, since
        // the request and the take each pass a register at the lookup. A
        // rescan never looks up, since it must file the packet with the mask
        // of its first lookup whatever the table holds now.
        W_WAIT: begin
          if (out.valid && out.header) begin
            w_state <= W_HEADER;
            looking <= !w_rescan;
          end
        end

        W_HEADER: begin
          if (w_rescan) reached <= reached | w_at_resume;
          if (looking) w_state <= W_LOOKUP;
          else         w_state <= W_CHECK;
        end

        W_LOOKUP: begin
          if (lk_take) begin
            w_state <= W_LKWAIT;
            looking <= 1'b0;
          end
        end

        W_LKWAIT: begin
          if (lk_done) w_state <= W_CHECK;
        end

        W_CHECK: w_state <= W_DECIDE;

        W_DECIDE: begin
          if (d_retry) begin
            w_state <= W_CHECK;
          end else begin
            w_state <= W_IDLE;
            // The end of a packet with a bad length is unknown, so the
            // walker goes on from the commit pointer it saw. It first lets
            // the skipped packets be filed, so that no rescan walks over
            // the dropped words.
            if (!w_rescan && w_bad && |blocked) begin
              bad_hold <= 1'b1;
            end else if (!w_rescan) begin
              w_fw   <= w_bad ? w_resync : w_next;
              fw_seq <= fw_seq + 1'b1;
              if (w_bad)                                cnt_event[EV_BAD_LEN]  <= 1'b1;
              else if (d_mask == '0)                    cnt_event[EV_NO_DEST]  <= 1'b1;
              if (d_oversize != '0)                     cnt_event[EV_OVERSIZE] <= 1'b1;
              if (d_skip) begin
                cnt_event[EV_OVERFLOW] <= 1'b1;
                blocked <= blocked | d_mask;
                for (int d = 0; d < NQ; d++)
                  if (d_mask[d] && !blocked[d]) reached[d] <= 1'b0;
              end
            end else begin
              stalled <= d_stalled;
              if (d_keep_any) base_next_set <= 1'b1;
              if (d_end || d_stop) begin
                round_active <= 1'b0;
                if (d_end) blocked <= blocked & ~((reached | (d_insert ? d_mask : '0)) & ~d_stalled);
              end
            end
          end
        end

        default: w_state <= W_IDLE;
      endcase
      if (bad_hold && !(|blocked)) bad_hold <= 1'b0;

      // flush while the buffer is in reset: cut every running transfer with
      // an abort, then clear everything once late grants have had time to land
      if (!core_ready && !flushing) begin
        flushing   <= 1'b1;
        flush_wait <= '0;
      end
      if (flushing) begin
        req_valid   <= 1'b0;
        sel_valid   <= 1'b0;
        offer_valid <= 1'b0;
        w_state     <= W_IDLE;
        looking     <= 1'b0;
        if (flush_wait != 3'd7) flush_wait <= flush_wait + 3'd1;
        if (flush_wait == 3'd7 && !grant_cycle && !any_active) begin
          for (int d = 0; d < NQ; d++) q_count[d] <= '0;
          entry_used    <= '0;
          blocked       <= '0;
          reached       <= '0;
          stalled       <= '0;
          round_active  <= 1'b0;
          rescan_wanted <= 1'b0;
          not_ready     <= '0;
          aging         <= 1'b0;
          aged          <= 1'b0;
          age_start     <= 1'b0;
          w_fw          <= '0;
          fw_seq        <= '0;
          ring_full     <= 1'b0;
          bad_hold      <= 1'b0;
          release_q     <= '0;
          release_fresh <= 1'b0;
          w_state       <= W_IDLE;
          if (core_ready) flushing <= 1'b0;
        end
      end
    end
  end

  // Contents without reset: queue entries, slot blocks, the
  // candidate and write-back of the word issue, the offer, the ageing
  // packet, the walker's packet and its check terms, and the rescan
  // positions. Each is read only under a flag that the reset clears (a queue
  // count, slot_active, cand_valid, g_first, wb_valid, offer_valid, age_start,
  // aging, blocked, round_active, base_next_set or the walker state) and is
  // written when that flag is set. The far inputs are copied every cycle and
  // only steer offers, which start several cycles after a reset.
  always_ff @(posedge clk) begin
    up_q      <= dest_up;
    busy_q    <= dest_busy;
    idle_q    <= link_idle;
    room_q    <= dest_room;
    busy_seen <= dest_busy;
    up_seen   <= up_q;
    held_q    <= res_held;
    seconds_q <= time_seconds;
    ticks_q   <= time_ticks;

    // grant and word issue
    if (grant_cycle) begin
      wb_idx  <= grant_tag;
      wb_slot <= '{ptr: desc_g.start, rem: desc_g.words, last: 1'b0, kind: 2'd0,
                   entry: grant_entry, count: desc_g.count, mask: grant_mask};
    end else begin
      wb_idx  <= cand_idx;
      wb_slot <= slot_next;
    end
    for (int d = 0; d < NQ; d++) room_seen[d] <= &(room_q | ~slot_mask[d]);
    if (grant_load || |pick_req) cand_onehot <= mask_t'(1) << cand_next;

    // The block of a slot's read position follows from the write-back a
    // cycle late, which only holds the release pointer longer.
    for (int d = 0; d < NQ; d++)
      if (wb_valid && wb_idx == 4'(d)) slot_blk[d] <= block_of(wb_slot.ptr);

    // entries
    free_entry_q    <= lowest_free(entry_used);
    freed_entry_q   <= free_stamped ? out.entry : dropped_entry_q;
    dropped_entry_q <= grant_entry;

    // queue contents
    // the place after the last is the head's own when the queue is empty,
    // or full and popped in the same cycle
    for (int d = 0; d < NQ; d++) begin
      if (pushing[d]) begin
        q_place_entry[d][q_head[d] ^ q_count[d][0]]   <= insert_entry;
        q_place_blk[d][q_head[d] ^ q_count[d][0]]     <= block_of(w_x);
        q_place_unicast[d][q_head[d] ^ q_count[d][0]] <= insert_unicast;
      end
    end

    // offer and request
    offer_q     <= sel_q;
    offer_entry <= sel_entry;
    offer       <= desc_offer[sel_entry];
    for (int d = 0; d < NQ; d++) offer_same[d] <= q_nonempty[d] && q_head_entry[d] == sel_entry;
    req_mask  <= sel_mask;
    req_words <= offer.words;
    req_fresh <= offer.fresh;
    req_entry <= offer_entry;

    // ageing packet
    if (!age_start) begin
      age_start_q     <= offer_q;
      age_start_entry <= offer_entry;
      age_start_mask  <= sel_mask;
    end
    if (!aging_end && aging_begin) begin
      aging_q     <= age_start_q;
      aging_entry <= age_start_entry;
      aging_mask  <= age_start_mask;
    end

    // walker packet
    case (w_state)
      W_IDLE: begin
        if (walk_forward) begin
          w_rescan <= 1'b0;
          w_x      <= w_fw;
          w_seq    <= fw_seq;
        end else if (walk_rescan) begin
          w_rescan <= 1'b1;
          w_x      <= round_active ? round_x : base;
          w_seq    <= round_active ? round_seq : base_seq;
          if (!round_active) begin
            round_x   <= base;
            round_seq <= base_seq;
          end
        end
      end

      // A unicast is fresh if its link is idle when its header is read, a
      // few cycles after its commit, and no earlier packet of this source
      // waits for the link when it is filed. Deciding this at its first
      // offer instead would let another port's packet, admitted in between,
      // take the freshness away.
      W_READ: begin
        w_idle <= idle_q;
        for (int d = 0; d < NQ; d++) w_at_resume[d] <= blocked[d] && resume[d] == w_seq;
      end

      // A rescan takes the kept mask only for a packet that may be filed.
      // Only the forward walk takes the stamp, since it reads every header
      // first.
      W_WAIT: begin
        if (out.valid && out.header) begin
          w_rid    <= rd_word[31:21];
          w_len    <= rd_word[13:0];
          w_refile <= w_rescan && |(blocked & (reached | w_at_resume) & ~stalled);
          if (!w_rescan) w_stamp <= {seconds_q[5:0], ticks_q};
        end
      end

      W_HEADER: begin
        w_words    <= (w_len < 14'd12) ? WORDS_BITS'(3) : WORDS_BITS'((15'(w_len) + 15'd3) >> 2);
        w_bad      <= w_len < 14'd12 || 32'(w_len) > MAX_PKT_LINK;
        w_fits     <= (w_len < 14'd12 || 32'(w_len) > MAX_PKT_LINK) ? '0 : size_ok(w_len);
        w_too_long <= (w_len < 14'd12 || 32'(w_len) > MAX_PKT_LINK) ? '0 : ~size_ok(w_len);
        w_looked   <= 1'b0;
        w_route    <= w_refile ? kept_entry[NQ-1:0] : '0;
        w_oversize <= '0;
        w_avail    <= committed_from(w_x, commit_q);
        w_resync   <= commit_q;
      end

      // a forward walk always looks the route up, so this state sees every
      // new header
      W_LOOKUP: begin
        if (32'(w_words) > 32'(w_avail)) begin
          w_bad      <= 1'b1;
          w_fits     <= '0;
          w_too_long <= '0;
        end
      end

      // The route is taken in every waiting cycle, so that lk_done steers
      // only the state, because the walker leaves this state only with it.
      W_LKWAIT: begin
        w_route    <= lk_mask & w_fits;
        w_oversize <= lk_mask & w_too_long;
        if (lk_done) w_looked <= 1'b1;
      end

      W_CHECK: begin
        c_nonzero      <= w_route != '0;
        c_blocked      <= |(w_route & blocked);
        c_pending      <= w_rescan && |(w_route & blocked & reached);
        c_can          <= ~|(w_route & (q_full | stalled)) && !table_full;
        c_changed      <= |(popping & w_route) || (table_full && (free_stamped || dropped_q));
        c_mask_blocked <= w_route & blocked;
        c_open         <= |(blocked & ~stalled);
        c_open_after   <= |(blocked & ~stalled & ~w_route);
        c_keep_all     <= |(blocked & w_at_resume);
        c_keep_rest    <= |(blocked & w_at_resume & ~w_route);
      end

      W_DECIDE: begin
        if (!d_retry) begin
          if (!w_rescan) begin
            if (d_skip && blocked == '0) begin
              base     <= w_x;
              base_seq <= w_seq;
            end
          end else begin
            if (d_keep_any && !base_next_set) begin
              base_next     <= w_x;
              base_next_seq <= w_seq;
            end
            if (d_end || d_stop) begin
              if (base_next_set) begin
                base     <= base_next;
                base_seq <= base_next_seq;
              end else if (d_keep_any) begin
                base     <= w_x;
                base_seq <= w_seq;
              end
            end else begin
              round_x   <= w_next;
              round_seq <= w_seq + 1'b1;
            end
          end
        end
      end

      default: ;
    endcase

    // A skip sets the resume point of a newly blocked destination to the
    // skipped packet, and a rescan that files a packet moves it past the
    // packet. Both take one shared value, so each point needs no multiplexer
    // of its own. The points are kept as walk sequence numbers, which name
    // the packets between base and the forward walker as well as their
    // positions do, and blocked points never fall behind base.
    for (int d = 0; d < NQ; d++)
      if (resume_load[d]) resume[d] <= w_rescan ? w_seq + 1'b1 : w_seq;

`ifndef SYNTHESIS
    for (int d = 0; d < NQ; d++)
      if (resume_load[d]) resume_at[d] <= w_rescan ? w_next : w_x;
`endif

    // next packet position, from the word count of the header state
    if (w_state == W_LOOKUP || w_state == W_CHECK) w_next <= advance(w_x, 13'(w_words));
  end

  logic [PORT_SC0-PORT_LINK0-1:0] fresh_links;

  assign fresh_links = w_idle & d_mask[PORT_SC0-1:PORT_LINK0] & ~q_nonempty[PORT_SC0-1:PORT_LINK0];

  // memories
  always_ff @(posedge clk) begin
    if (insert) begin
      desc_grant[insert_entry] <= '{start: w_x, words: w_words, count: w_len[1:0], mask: d_mask};
      desc_offer[insert_entry] <= '{words: w_words, mask: d_mask, fresh: fresh_links != '0};
      time_ram[insert_entry]   <= w_rescan ? kept_stamp : w_stamp;
    end
    if (wb_valid) slot_ram[wb_idx] <= wb_slot;
  end

endmodule
