// Multicast scheduler. Each source offers one request at a time. Stages A
// and B check it against the busy vector and the reservation, stages P, C
// and D work out the per-destination round-robin picks. Every cycle the winners in D
// that are still all-free and overlap nothing that may be granted in the
// current cycle form the safe set of the next cycle, and the final pick
// grants one member of the safe set per cycle, so the loop holds only the
// final pick.
module scheduler
  import rtr_pkg::*;
  import core_pkg::*;
#(
  parameter int FALLBACK_WAIT = 4,
  // cycles a holder keeps the reservation without its grant, 0 for no limit
  parameter int TENURE        = 65536,
  // cycles after a free in which the turn of the destination holds other
  // requests back, at least IDLE_QUIET
  parameter int TURN_WAIT     = 24
) (
  input  logic                                     clk,
  input  logic                                     rst,

  // requests from the source engines' output registers
  input  logic [NUM_PORTS-1:0]                     req_valid,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      req_mask,
  input  logic [NUM_PORTS-1:0][WORDS_BITS-1:0]     req_words,
  input  logic [NUM_PORTS-1:0][ENTRY_BITS-1:0]     req_entry,
  input  logic [PORT_LINK0-1:0]                    req_fresh,

  // queues of the Ethernet engines headed by a unicast, and the freed
  // destinations whose turn each of them holds
  input  logic [PORT_LINK0-1:0][NUM_PORTS-1:0]     req_wait,
  output logic [PORT_LINK0-1:0][NUM_PORTS-1:0]     turn,

  // each source's aged candidate, and the source holding the reservation
  input  logic [NUM_PORTS-1:0]                     aged_valid,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      aged_mask,
  output logic [NUM_PORTS-1:0]                     res_holder,

  // destination state, registered
  input  logic [NUM_PORTS-1:0]                     dest_up,
  input  logic [NUM_PORTS-1:0][EB_FREE_BITS-1:0]   dest_free,
  input  logic [NUM_PORTS-1:0]                     dest_release,
  input  logic [NUM_PORTS-1:0]                     dest_word,

  // one grant per cycle, each source with its own copy of the request
  output logic [NUM_PORTS-1:0]                     grant,
  output logic [NUM_PORTS-1:0][ENTRY_BITS-1:0]     grant_entry,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      grant_mask,
  // whether each source's granted mask has a destination left
  output logic [NUM_PORTS-1:0]                     grant_any,

  // crossbar set-up for the destinations of the last grant
  output logic [NUM_PORTS-1:0]                     xb_load,
  output logic [3:0]                               xb_source,
  output logic [TAG_BITS-1:0]                      xb_tag,

  output logic [NUM_PORTS-1:0]                     busy,
  // links idle for the idle-link rule, for the sources to mark packets fresh
  output logic [PORT_SC0-PORT_LINK0-1:0]           link_idle
);

  localparam int NP = NUM_PORTS;

  typedef logic [NP-1:0]           vec_t;
  typedef logic [WORDS_BITS-1:0]   words_t;
  typedef logic [EB_FREE_BITS-1:0] free_t;
  typedef logic [ENTRY_BITS-1:0]   entry_t;

  // sources after the one last granted, as a thermometer; built from the
  // encoded index rather than a running OR, which maps into a long chain
  function automatic vec_t after(input vec_t onehot);
    vec_t       t;
    logic [3:0] idx;
    idx = index_of(onehot);
    for (int i = 0; i < NP; i++) t[i] = |onehot && idx < 4'(i);
    return t;
  endfunction

  // Round-robin order over sources in groups of four. A source is ahead of
  // s when it is in the after set below s, or when s is not in the after
  // set and the source is in the after set or is any requester below s. The
  // group ORs are kept wires at the callers, because synthesis folded the
  // search over thirteen sources into one running chain of nine LUTs.
  localparam int NG = (NP + 3) / 4;

  typedef logic [NG-1:0] group_t;

  function automatic group_t group_any(input vec_t v);
    group_t g;
    for (int k = 0; k < NG; k++) g[k] = |(v & (vec_t'(4'hf) << (4 * k)));
    return g;
  endfunction

  function automatic vec_t rr_ahead(input vec_t after_set, input vec_t want_set,
                                    input group_t after_groups, input group_t want_groups);
    vec_t ahead_bits;
    for (int s = 0; s < NP; s++) begin
      group_t groups_below;
      vec_t   near_below;
      groups_below = group_t'((1 << (s / 4)) - 1);
      near_below   = vec_t'(((1 << (s % 4)) - 1) << (4 * (s / 4)));
      if (after_set[s]) ahead_bits[s] = |(after_groups & groups_below) || |(after_set & near_below);
      else              ahead_bits[s] = |after_groups || |(want_groups & groups_below) || |(want_set & near_below);
    end
    return ahead_bits;
  endfunction

  // request stages
  vec_t   b_base,  p_base,  c_base,  d_base;
  vec_t   d_winpre;
  vec_t   b_mask  [NP];
  vec_t   p_mask  [NP];
  vec_t   p_after [NP];
  vec_t   c_mask  [NP];
  vec_t   d_mask  [NP];
  words_t b_words [NP];
  words_t p_words [NP];
  words_t c_words [NP];
  words_t d_words [NP];
  entry_t b_entry [NP];
  entry_t p_entry [NP];
  entry_t c_entry [NP];
  entry_t d_entry [NP];
  vec_t   c_loses [NP];
  vec_t   dest_after [NP];

  // safe set, grant and the copies of the granted request
  vec_t   safe;
  vec_t   gsel;
  vec_t   gq;
  vec_t   cp_mask   [NP];
  words_t cp_words  [NP];
  entry_t cp_entry  [NP];
  vec_t   out_mask  [NP];
  vec_t   out_any;
  vec_t   p_idle, c_idle, d_idle, cp_idle, out_idle;
  words_t out_words [NP];
  entry_t out_entry [NP];
  vec_t   gm_next;
  vec_t   gm_now;
  words_t gw_now;
  logic [3:0] gt_now;

  assign grant = gq;
  for (genvar s = 0; s < NP; s++) begin : g_grant_out
    assign grant_entry[s] = out_entry[s];
    assign grant_mask[s]  = out_mask[s];
    assign grant_any[s]   = out_any[s];
  end

  // the granted mask is the granted source's copy, so the tag comes from it
  always_comb begin
    gw_now = '0;
    for (int s = 0; s < NP; s++) gw_now = gw_now | (gq[s] ? out_words[s] : '0);
    gt_now = lowest(gm_now);
  end

  assign xb_load   = gm_now;
  assign xb_source = index_of(gq);
  assign xb_tag    = gt_now;

  //--------------------------------------------------------------------------
  // busy vector, set in the cycle after a grant, and words left per
  // destination for the reservation
  words_t rem [NP];
  vec_t   busy_two;
  vec_t   busy_three;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy        <= '0;
      busy_two    <= '0;
      busy_three  <= '0;
      gm_now      <= '0;
      for (int d = 0; d < NP; d++) rem[d] <= '0;
    end else begin
      busy        <= (busy & ~dest_release) | gm_next;
      busy_two    <= busy | gm_next;
      busy_three  <= busy_two | gm_next;
      gm_now      <= gm_next;
      for (int d = 0; d < NP; d++) begin
        if (gm_now[d])                         rem[d] <= gw_now;
        else if (dest_word[d] && rem[d] != '0) rem[d] <= rem[d] - 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Reservation by one aged candidate at a time, taken in turn by the sources
  // that have one, and held until that candidate is granted or dropped or its
  // tenure runs out. A holder whose set has two links can wait for ever while
  // idle-link admissions keep one of them busy, so after TENURE cycles the
  // reservation passes to the next source in turn and the holder waits for
  // its own turn again.
  //
  // The next holder is picked every cycle from the sources aged in the cycle
  // before, after the holder in round-robin order, and takes over in the
  // cycle after the release, so a holder never leaves a cycle without one.
  // The pick takes over even if its candidate has just been granted, and
  // then releases a cycle later; waiting for a live pick would leave a gap.
  vec_t       res_src;
  vec_t       res_mask;
  vec_t       res_set;
  logic       res_valid;
  // kept as a plain register, since Yosys would recode the round-robin
  // pointer as a thirteen-state machine, which takes minutes and saves nothing
  (* fsm_encoding = "none" *) logic [3:0] res_last;
  vec_t       res_pick;
  vec_t       pick_mask;
  vec_t       res_mask_next;
  logic       res_release;
  logic       res_take;
  logic       res_handoff;

  assign res_holder = res_src;

  always_comb begin
    pick_mask = '0;
    for (int s = 0; s < NP; s++)
      pick_mask = pick_mask | (res_pick[s] ? aged_mask[s] : '0);
  end

  // tenure of the present holder
  localparam int TENURE_BITS = TENURE > 1 ? $clog2(TENURE) : 1;

  logic [TENURE_BITS-1:0] tenure;
  logic                   tenure_out;

  assign tenure_out  = TENURE != 0 && tenure == TENURE_BITS'(TENURE - 1);
  assign res_release = !(|(res_src & aged_valid)) || tenure_out;
  assign res_take    = (!res_valid || res_release) && |res_pick;
  assign res_handoff = res_take && !(|(res_pick & res_src));

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                         tenure <= '0;
    else if (!res_valid || res_take) tenure <= '0;
    else                             tenure <= tenure + 1'b1;
  end

  // The holder's set is kept from the take-over, since an aged candidate
  // keeps its set, and ANDed with the port-up mask every cycle.
  always_comb begin
    if (res_take)                       res_mask_next = pick_mask & dest_up;
    else if (res_valid && !res_release) res_mask_next = res_set & dest_up;
    else                                res_mask_next = '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_src   <= '0;
      res_set   <= '0;
      res_mask  <= '0;
      res_pick  <= '0;
      res_last  <= 4'(NP - 1);
    end else begin
      res_pick <= round_robin(aged_valid, res_last);
      res_mask <= res_mask_next;
      if (res_take) begin
        res_valid <= 1'b1;
        res_src   <= res_pick;
        res_last  <= index_of(res_pick);
        res_set   <= pick_mask;
      end else if (!(res_valid && !res_release)) begin
        res_valid <= 1'b0;
        res_src   <= '0;
      end
    end
  end

  // Settling after the reserved set changes. The longest transfer below
  // comes through five registers, so for five cycles after a take-over by
  // another source, or after a port of the set goes down, requests are
  // checked with L at 0. Requests already past stage B were checked against
  // the set before, so the final pick grants nothing in the first of those
  // cycles and stage D lets nothing join the safe set in the first four.
  logic       settle_start;
  logic [3:0] settle;
  logic       settle_pass;

  assign settle_start = res_handoff || (res_valid && |(res_mask & ~dest_up));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle      <= '0;
      settle_pass <= 1'b0;
    end else begin
      settle      <= {settle[2:0], settle_start};
      settle_pass <= settle_start || |settle[2:0];
    end
  end

  // Longest counted transfer on the reserved set, one comparison per stage.
  // A transfer admitted only by the idle-link rule is not counted, because it
  // can be longer than the longest transfer that was running, and counting it
  // would let other packets in behind it.
  // A node carries a flag for whether it holds any counted reserved
  // destination, in place of masking every leaf to a neutral value.
  logic       counted [NP];
  words_t     long_tree [1:4][NP];
  vec_t       in_tree   [1:4];
  words_t     long_next [1:4][NP];
  vec_t       in_next   [1:4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int d = 0; d < NP; d++) counted[d] <= 1'b0;
    end else begin
      for (int d = 0; d < NP; d++)
        if (gm_now[d]) counted[d] <= !(|(gq & out_idle));
    end
  end

  always_comb begin
    for (int level = 1; level < 5; level++) begin
      in_next[level] = '0;
      for (int i = 0; i < NP; i++) begin
        words_t la, lb;
        logic   ia, ib;
        la = '0;
        ia = 1'b0;
        lb = '0;
        ib = 1'b0;
        if (level == 1) begin
          if (2*i < NP)     begin la = rem[2*i];   ia = res_mask[2*i] && counted[2*i];     end
          if (2*i + 1 < NP) begin lb = rem[2*i+1]; ib = res_mask[2*i+1] && counted[2*i+1]; end
        end else begin
          if (2*i < NP)     begin la = long_tree[level-1][2*i];   ia = in_tree[level-1][2*i];   end
          if (2*i + 1 < NP) begin lb = long_tree[level-1][2*i+1]; ib = in_tree[level-1][2*i+1]; end
        end
        in_next[level][i]   = ia || ib;
        long_next[level][i] = (!ib || (ia && la > lb)) ? la : lb;
      end
    end
  end

  // the values need no reset, since a node is read only with its flag
  always_ff @(posedge clk or posedge rst) begin
    if (rst) in_tree <= '{default: '0};
    else     in_tree <= in_next;
  end

  always_ff @(posedge clk) long_tree <= long_next;

  // A request is shorter than the longest transfer by the allowance when its
  // word count is below res_bound. An empty set gives 0, so nothing is
  // excepted, and so does a tree that still holds the set of the last five
  // cycles. Read only while a reservation is held, so no reset.
  words_t res_bound;

  always_ff @(posedge clk) begin
    if (in_tree[4][0] && long_tree[4][0] > words_t'(RES_LAG) && !settle_start && !(|settle))
      res_bound <= long_tree[4][0] - words_t'(RES_LAG);
    else
      res_bound <= '0;
  end

  // Reserved destinations without room for each size class, less the words
  // that can still be on their way into them. Read only with b_hit, which
  // the reset clears, so no reset.
  vec_t res_short [FIT_CLASSES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < FIT_CLASSES; c++)
      for (int d = 0; d < NP; d++)
        res_short[c][d] <= res_mask_next[d] && dest_free[d] < free_t'(class_words(c) + RES_LAG);
  end

  // A link is idle once it has been free for IDLE_QUIET cycles, which covers
  // the words of its last transfer still on their way to the free count,
  // and its egress is empty. An idle reserved link is open to a fresh
  // unicast only while another destination of the reserved set is busy;
  // otherwise the holder is about to take the whole set.
  localparam int NL = PORT_SC0 - PORT_LINK0;

  // Every destination counts its quiet cycles up to TURN_WAIT, which also
  // bounds the turn of a freed destination below.
  logic [NL-1:0] link_open;
  logic [$clog2(TURN_WAIT+1)-1:0] quiet [NP];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      link_idle <= '0;
      link_open <= '0;
      for (int d = 0; d < NP; d++) quiet[d] <= '0;
    end else begin
      for (int d = 0; d < NP; d++) begin
        if (busy[d])                                       quiet[d] <= '0;
        else if (quiet[d] != $bits(quiet[d])'(TURN_WAIT)) quiet[d] <= quiet[d] + 1'b1;
      end
      for (int l = 0; l < NL; l++) begin
        link_idle[l] <= dest_up[PORT_LINK0+l] && !busy[PORT_LINK0+l] &&
                        quiet[PORT_LINK0+l] >= $bits(quiet[0])'(IDLE_QUIET) &&
                        dest_free[PORT_LINK0+l] == free_t'(LINK_EGRESS_WORDS);
        link_open[l] <= res_valid && res_mask[PORT_LINK0+l] && link_idle[l] &&
                        |(res_mask & busy & ~one_hot(4'(PORT_LINK0 + l)));
      end
    end
  end

  //--------------------------------------------------------------------------
  // Turn of a freed destination. An Ethernet engine offers one candidate at a
  // time and needs a few cycles to offer for a destination that has just
  // freed, while an in-order source requests it all the time, so the
  // Ethernet engines report their queues headed by a unicast instead. For
  // TURN_WAIT cycles after a free, a request for the destination is held back
  // while such a waiting Ethernet source comes before the requester from the
  // destination's pointer, and the first of them is told to offer that
  // queue. TURN_WAIT lets an engine serve two turns one after the other. An in-order source's waiting is its request, which the picks
  // order by the same pointer. A reserved destination keeps its own rules.
  localparam int NE = PORT_LINK0;

  vec_t waits      [NE];
  vec_t turn_open;
  vec_t wait_after;
  vec_t wait_any;
  vec_t eth_held   [NE];

  always_comb begin
    for (int d = 0; d < NP; d++)
      turn_open[d] = quiet[d] != $bits(quiet[0])'(TURN_WAIT) && !(res_valid && res_mask[d]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int e = 0; e < NE; e++) begin
        waits[e]    <= '0;
        eth_held[e] <= '0;
      end
      wait_after <= '0;
      wait_any   <= '0;
      turn       <= '0;
    end else begin
      for (int e = 0; e < NE; e++) waits[e] <= req_wait[e] & dest_up;

      // an Ethernet waiter comes before every in-order source after the
      // pointer, and before those ahead of the pointer if it is after it
      for (int d = 0; d < NP; d++) begin
        logic after_any;
        logic any;
        after_any = 1'b0;
        any       = 1'b0;
        for (int e = 0; e < NE; e++) begin
          after_any = after_any || (waits[e][d] && dest_after[d][e]);
          any       = any || waits[e][d];
        end
        wait_after[d] <= turn_open[d] && after_any;
        wait_any[d]   <= turn_open[d] && any;
      end

      for (int e = 0; e < NE; e++)
        for (int d = 0; d < NP; d++) begin
          logic other_first;
          other_first = 1'b0;
          for (int f = 0; f < NE; f++)
            if (f != e)
              other_first = other_first || (waits[f][d] && (dest_after[d][f] == dest_after[d][e] ? f < e : dest_after[d][f]));
          eth_held[e][d] <= turn_open[d] && other_first;
          turn[e][d]     <= turn_open[d] && !busy[d] && waits[e][d] && !other_first;
        end
    end
  end

  //--------------------------------------------------------------------------
  // stage A: busy check, and the parts of the reservation check that need
  // the request itself. A source granted in the last cycle may still offer
  // the same packet, so it sits out every stage once.
  vec_t a_mask [NP];
  vec_t a_base;
  vec_t b_hit;
  vec_t b_shorter;
  logic [PORT_LINK0-1:0] b_fresh;
  logic [FIT_CLASSES-1:0] b_within [NP];
  logic [FIT_CLASSES-1:0] b_tight  [NP];
  logic [PORT_LINK0-1:0]  b_one_link;

  for (genvar s = 0; s < NP; s++) begin : g_stage_a
    vec_t held;

    if (s < NE) begin : g_eth
      assign held = eth_held[s];
    end else begin : g_other
      vec_t ahead;
      for (genvar d = 0; d < NP; d++) begin : g_ahead
        assign ahead[d] = !dest_after[d][s];
      end
      assign held = wait_after | (wait_any & ahead);
    end
    assign a_mask[s] = req_mask[s] & dest_up;
    assign a_base[s] = req_valid[s] && !gq[s] && !(|(a_mask[s] & (busy | held)));
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NP; s++) begin
      b_hit[s]     <= res_valid && !res_src[s] && |(a_mask[s] & res_mask);
      b_shorter[s] <= req_words[s] < res_bound;
      for (int c = 0; c < FIT_CLASSES; c++) begin
        b_within[s][c] <= req_words[s] <= words_t'(class_words(c));
        b_tight[s][c]  <= |(a_mask[s] & res_short[c]);
      end
    end
    for (int s = 0; s < PORT_LINK0; s++) begin
      logic single;
      single = 1'b0;
      for (int l = 0; l < NL; l++) single = single || a_mask[s] == one_hot(4'(PORT_LINK0 + l));
      b_one_link[s] <= single;
    end
    b_fresh <= req_fresh;
  end

  // stage B: a request that meets the reservation goes on if it is shorter
  // than the longest counted transfer by the allowance and fits each reserved
  // destination of its own, or if it is a fresh Ethernet unicast for an open
  // idle link, fresh as its source marked it when reading its header
  vec_t b_go;
  vec_t b_idle;

  for (genvar s = 0; s < NP; s++) begin : g_stage_b
    logic fits;
    logic fresh_idle;

    assign fits = |(b_within[s] & ~b_tight[s]);
    if (s < PORT_LINK0) begin : g_eth
      assign fresh_idle = b_one_link[s] && |(b_mask[s][PORT_SC0-1:PORT_LINK0] & link_open) && b_fresh[s];
    end else begin : g_other
      assign fresh_idle = 1'b0;
    end
    assign b_go[s]   = b_base[s] && (!b_hit[s] || (b_shorter[s] && fits) || fresh_idle);
    assign b_idle[s] = b_hit[s] && !(b_shorter[s] && fits);
  end

  //--------------------------------------------------------------------------
  // per-destination picks: stage P holds, for every destination, the
  // requests that want it and those of them after its pointer, and stage C
  // the destinations each request loses to a requester ahead of it
  vec_t loses [NP];

  for (genvar d = 0; d < NP; d++) begin : g_pick
    vec_t p_want;
    vec_t ahead_of;
    (* keep *) group_t after_groups;
    (* keep *) group_t want_groups;

    for (genvar s = 0; s < NP; s++) begin : g_want
      assign p_want[s] = p_mask[s][d];
    end

    assign after_groups = group_any(p_after[d]);
    assign want_groups  = group_any(p_want);
    assign ahead_of     = rr_ahead(p_after[d], p_want, after_groups, want_groups);

    for (genvar s = 0; s < NP; s++) begin : g_lose
      assign loses[s][d] = p_want[s] && ahead_of[s];
    end
  end

  // Per-destination round-robin pointers, moved only by grants. The move
  // is registered once more, so the encoded grant reaches only a register
  // beside it, since the pointers now also feed the turns. A granted
  // destination is busy for more than the extra cycle, and every request
  // for it is dropped while it is busy, so no pick reads the old pointer.
  // The pointers start with no source after them, which gives the same
  // order as all after them and leaves bit 0 constant at zero.
  vec_t pointer_after;
  vec_t pointer_load;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pointer_load <= '0;
      for (int d = 0; d < NP; d++) dest_after[d] <= '0;
    end else begin
      pointer_load <= gm_now;
      for (int d = 0; d < NP; d++)
        if (pointer_load[d]) dest_after[d] <= pointer_after;
    end
  end

  // read only with pointer_load
  always_ff @(posedge clk) pointer_after <= after(gq);

  //--------------------------------------------------------------------------
  // Stages B, P, C and D. The destinations busy in any of three cycles are
  // those busy in the first and those granted since, so a request is
  // checked against them once on its way into D, in place of a check in
  // each of P, C and D. Stage C feeds only D and the winner bit, which is
  // read only together with D.

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      b_base <= '0;
      p_base <= '0;
      c_base <= '0;
      d_base <= '0;
    end else begin
      b_base <= a_base;
      for (int s = 0; s < NP; s++) begin
        p_base[s] <= b_go[s] && !gq[s];
        c_base[s] <= p_base[s] && !gq[s];
        d_base[s] <= c_base[s] && !gq[s] && !(|(c_mask[s] & busy_three));
      end
    end
  end

  // Masks, picks and request data need no reset. Each is read only with the
  // base bit of its own stage, and the per-destination picks of the first
  // cycle after a reset reach only a stage whose base bit is still clear.
  // Stage P keeps the mask of a request only when it goes on from B, so the
  // mask is also the per-destination want of the picks.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NP; s++) begin
      b_mask[s]    <= a_mask[s];
      p_mask[s]    <= b_go[s] ? b_mask[s] : '0;
      c_mask[s]    <= p_mask[s];
      d_mask[s]    <= c_mask[s];
      c_loses[s]   <= loses[s];
      d_winpre[s]  <= c_base[s] && !(|c_loses[s]);
    end
    for (int d = 0; d < NP; d++)
      for (int s = 0; s < NP; s++) p_after[d][s] <= b_go[s] && b_mask[s][d] && dest_after[d][s];
    p_idle   <= b_idle;
    c_idle   <= p_idle;
    d_idle   <= c_idle;
    cp_idle  <= d_idle;
    out_idle <= cp_idle;
    for (int s = 0; s < NP; s++) begin
      b_words[s]   <= req_words[s];
      b_entry[s]   <= req_entry[s];
      p_words[s]   <= b_words[s];
      p_entry[s]   <= b_entry[s];
      c_words[s]   <= p_words[s];
      c_entry[s]   <= p_entry[s];
      d_words[s]   <= c_words[s];
      d_entry[s]   <= c_entry[s];
      cp_mask[s]   <= d_mask[s];
      cp_words[s]  <= d_words[s];
      cp_entry[s]  <= d_entry[s];
      out_mask[s]  <= cp_mask[s];
      out_any[s]   <= |cp_mask[s];
      out_words[s] <= cp_words[s];
      out_entry[s] <= cp_entry[s];
    end
  end

  //--------------------------------------------------------------------------
  // safe set and final pick. A member of the safe set is a request that was
  // in D in the last cycle (its copy is in cp). A winner in D joins the next
  // safe set only if it is all-free against the busy vector, which already
  // holds the last grant, and overlaps no other member of the current safe
  // set, one of which is being granted now. A member that is not granted
  // stays if it is still a winner.
  vec_t eligible;
  vec_t joins;
  vec_t clash;
  vec_t ahead;
  vec_t ahead_in [NP];
  vec_t ahead_of [NP];
  vec_t gq_after;
  logic fallback;
  logic any_eligible;
  logic [$clog2(FALLBACK_WAIT+1)-1:0] stuck;

  // Destinations taken by some other safe member, that is any owner that is
  // not s, or two owners. Winners never overlap, so two members can share a
  // destination only after a fallback cycle; two owners are then assumed
  // wherever two requests in D overlapped, which may hold a member back a
  // cycle but never lets an overlap through. The busy check is left out of
  // that test to keep it off the grant path.
  vec_t owner [NP];
  vec_t owned_any;
  vec_t owned_two;

  always_comb begin
    for (int d = 0; d < NP; d++) owned_any[d] = |owner[d];
  end

  // read only where a destination has an owner, which the reset clears
  always_ff @(posedge clk) begin
    for (int d = 0; d < NP; d++) begin
      logic one;
      logic two;
      one = 1'b0;
      two = 1'b0;
      for (int s = 0; s < NP; s++) begin
        two = two || (one && d_base[s] && d_mask[s][d]);
        one = one || (d_base[s] && d_mask[s][d]);
      end
      owned_two[d] <= fallback && two;
    end
  end

  for (genvar s = 0; s < NP; s++) begin : g_safe
    vec_t taken;
    for (genvar d = 0; d < NP; d++) begin : g_taken
      assign taken[d] = owned_any[d] && (!owner[d][s] || owned_two[d]);
    end
    assign eligible[s] = d_base[s] && !(|(d_mask[s] & busy)) && !settle_pass;
    assign clash[s]    = |(d_mask[s] & taken);
    assign joins[s]    = eligible[s] && (d_winpre[s] || fallback) && !clash[s] && !gsel[s] && !gq[s];
    assign ahead[s]    = |(safe & ahead_of[s]) || settle[0];
    assign gsel[s]     = safe[s] && !ahead[s];
  end

  // the safe members that take each destination are registered with the
  // safe set, so the granted mask needs only the final pick

  always_comb begin
    for (int d = 0; d < NP; d++) begin
      gm_next[d] = 1'b0;
      for (int s = 0; s < NP; s++) gm_next[d] = gm_next[d] | (owner[d][s] && !ahead[s]);
    end
  end

  assign gq_after = after(gq);

  // Of two sources exactly one is ahead of the other, so only the sources
  // below s are registered and the rest are read from their own rows.
  always_comb begin
    for (int s = 0; s < NP; s++)
      for (int t = 0; t < NP; t++)
        ahead_of[s][t] = t < s ? ahead_in[s][t] : t > s && !ahead_in[t][s];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      safe         <= '0;
      gq           <= '0;
      for (int d = 0; d < NP; d++) owner[d] <= '0;
      stuck        <= '0;
      fallback     <= 1'b0;
      any_eligible <= 1'b0;
      for (int s = 0; s < NP; s++) ahead_in[s] <= '1;
    end else begin
      safe         <= joins;
      gq           <= gsel;
      for (int d = 0; d < NP; d++)
        for (int s = 0; s < NP; s++) owner[d][s] <= joins[s] && d_mask[s][d];
      any_eligible <= |eligible;

      // source t is ahead of source s when it comes first after the last
      // grant; taken from the registered grant, so it lags by a cycle
      if (|gq) begin
        for (int s = 0; s < NP; s++)
          for (int t = 0; t < NP; t++)
            if (t < s) ahead_in[s][t] <= gq_after[t] || !gq_after[s];
      end

      // let every eligible request in once the picks have agreed on no
      // winner for a few cycles, so a multicast cycle cannot livelock
      if (any_eligible && !(|gq) && !(|safe)) begin
        if (stuck != $bits(stuck)'(FALLBACK_WAIT)) stuck <= stuck + 1'b1;
      end else begin
        stuck <= '0;
      end
      fallback <= any_eligible && !(|gq) && !(|safe) && stuck == $bits(stuck)'(FALLBACK_WAIT - 1);
    end
  end

endmodule
