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
  // cycles after a destination frees in which only the source whose turn it
  // is may take it
  parameter int TURN_WAIT     = 32
) (
  input  logic                                     clk,
  input  logic                                     rst,

  // requests from the source engines' output registers
  input  logic [NUM_PORTS-1:0]                     req_valid,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      req_mask,
  input  logic [NUM_PORTS-1:0][WORDS_BITS-1:0]     req_words,
  input  logic [NUM_PORTS-1:0][ENTRY_BITS-1:0]     req_entry,
  input  logic [PORT_LINK0-1:0]                    req_fresh,

  // the Ethernet engines' queues headed by a unicast, and the free
  // destinations whose turn each of them holds
  input  logic [PORT_LINK0-1:0][NUM_PORTS-1:0]     req_want,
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

  // Two or more bits set, found over a tree of pairs. A running count over
  // the sources mapped into a chain of thirteen LUTs.
  function automatic logic two_set(input vec_t v);
    logic any_set [16];
    logic two_seen [16];
    for (int i = 0; i < 16; i++) begin
      any_set[i]  = i < NP ? v[i] : 1'b0;
      two_seen[i] = 1'b0;
    end
    for (int width = 8; width > 0; width /= 2)
      for (int i = 0; i < width; i++) begin
        two_seen[i] = two_seen[2*i] || two_seen[2*i+1] || (any_set[2*i] && any_set[2*i+1]);
        any_set[i]  = any_set[2*i] || any_set[2*i+1];
      end
    return two_seen[0];
  endfunction

  function automatic logic one_set(input vec_t v);
    return |v && !two_set(v);
  endfunction

  // Lowest set bit and round robin with one OR per bit over the bits below
  // it. The package's running form maps into a chain of up to thirteen LUTs.
  function automatic vec_t first_of(input vec_t v);
    vec_t pick;
    for (int i = 0; i < NP; i++) pick[i] = v[i] && !(|(v & vec_t'((1 << i) - 1)));
    return pick;
  endfunction

  // Round-robin order over sources in groups of four. A source is ahead of
  // s when it is in the after set below s, or when s is not in the after
  // set and the source is in the after set or is any requester below s. The
  // group ORs are kept wires at the callers, so synthesis cannot fold the
  // searches of the thirteen sources into one running chain.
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

  // Sources after the one last granted, as a thermometer, from the kept
  // group ORs of the grant. A running OR, and the encoded index with its
  // compares, both mapped into long chains.
  function automatic vec_t after_grant(input vec_t onehot, input group_t groups);
    vec_t t;
    for (int i = 0; i < NP; i++)
      t[i] = |(groups & group_t'((1 << (i / 4)) - 1)) || |(onehot & vec_t'(((1 << (i % 4)) - 1) << (4 * (i / 4))));
    return t;
  endfunction

  function automatic vec_t next_after(input vec_t v, input logic [3:0] last);
    vec_t higher;
    for (int i = 0; i < NP; i++) higher[i] = 4'(i) > last;
    return |(v & higher) ? first_of(v & higher) : first_of(v);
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
  vec_t   turn_other [NP];

  // safe set, grant and the copies of the granted request
  vec_t   safe;
  (* keep *) vec_t gsel;    // see the final pick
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
  // Kept as wires so that the 169 order bits and the pointers read the
  // thermometer rather than each fold an OR of the grant into themselves.
  (* keep *) vec_t   gq_after;
  (* keep *) group_t gq_groups;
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

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy   <= '0;
      gm_now <= '0;
      for (int d = 0; d < NP; d++) rem[d] <= '0;
    end else begin
      busy   <= (busy & ~dest_release) | gm_next;
      gm_now <= gm_next;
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
  // The next holder is picked every cycle, also while one holds, and takes
  // over in the cycle after the release. A cycle without a holder would let
  // any packet take the next holder's free destinations.
  vec_t       res_src;
  vec_t       res_mask;
  logic       res_valid;
  // kept as a plain register, since Yosys would recode the round-robin
  // pointer as a thirteen-state machine, which takes minutes and saves nothing
  (* fsm_encoding = "none" *) logic [3:0] res_last;
  vec_t       res_pick;
  vec_t       holder_mask;
  vec_t       pick_mask;
  logic       res_release;
  logic       res_take;

  assign res_holder = res_src;

  always_comb begin
    holder_mask = '0;
    pick_mask   = '0;
    for (int s = 0; s < NP; s++) begin
      holder_mask = holder_mask | (res_src[s]  ? aged_mask[s] : '0);
      pick_mask   = pick_mask   | (res_pick[s] ? aged_mask[s] : '0);
    end
  end

  // tenure of the present holder
  localparam int TENURE_BITS = TENURE > 1 ? $clog2(TENURE) : 1;

  logic [TENURE_BITS-1:0] tenure;
  logic                   tenure_out;

  assign tenure_out = TENURE != 0 && tenure == TENURE_BITS'(TENURE - 1);

  // release of the present holder, and a picked source that is still aged
  assign res_release = !(|(res_src & aged_valid)) || tenure_out;
  assign res_take    = (!res_valid || res_release) && |(res_pick & aged_valid);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                         tenure <= '0;
    else if (!res_valid || res_take) tenure <= '0;
    else                             tenure <= tenure + 1'b1;
  end

  // While a source holds, the pick comes from after it, so it is the holder
  // itself only when no other source has an aged candidate.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_src   <= '0;
      res_mask  <= '0;
      res_pick  <= '0;
      res_last  <= 4'(NP - 1);
    end else begin
      res_pick <= next_after(aged_valid, res_last);
      if (res_take) begin
        res_valid <= 1'b1;
        res_src   <= res_pick;
        res_last  <= index_of(res_pick);
        res_mask  <= pick_mask & dest_up;
      end else if (res_valid && !res_release) begin
        res_mask  <= holder_mask & dest_up;
      end else begin
        res_valid <= 1'b0;
        res_src   <= '0;
        res_mask  <= '0;
      end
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
  // excepted. Read only while a reservation is held, so no reset.
  words_t res_bound;

  always_ff @(posedge clk) begin
    if (in_tree[4][0] && long_tree[4][0] > words_t'(RES_LAG)) res_bound <= long_tree[4][0] - words_t'(RES_LAG);
    else                                                      res_bound <= '0;
  end

  // room of each destination for each size class, less the words that can
  // still be on their way into it
  vec_t room_for [FIT_CLASSES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < FIT_CLASSES; c++)
      for (int d = 0; d < NP; d++)
        room_for[c][d] <= dest_free[d] >= free_t'(class_words(c) + RES_LAG);
  end

  // A link is idle once it has been free for IDLE_QUIET cycles, which covers
  // the words of its last transfer still on their way to the free count,
  // and its egress is empty. An idle reserved link is open to a fresh
  // unicast only while another destination of the reserved set is busy;
  // otherwise the holder is about to take the whole set.
  localparam int NL = PORT_SC0 - PORT_LINK0;

  logic [NL-1:0] link_open;
  logic [$clog2(IDLE_QUIET+1)-1:0] quiet [NL];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      link_idle <= '0;
      link_open <= '0;
      for (int l = 0; l < NL; l++) quiet[l] <= '0;
    end else begin
      for (int l = 0; l < NL; l++) begin
        if (busy[PORT_LINK0+l])                          quiet[l] <= '0;
        else if (quiet[l] != $bits(quiet[l])'(IDLE_QUIET)) quiet[l] <= quiet[l] + 1'b1;
        link_idle[l] <= dest_up[PORT_LINK0+l] && !busy[PORT_LINK0+l] && quiet[l] == $bits(quiet[l])'(IDLE_QUIET) &&
                        dest_free[PORT_LINK0+l] == free_t'(LINK_EGRESS_WORDS);
        link_open[l] <= res_valid && res_mask[PORT_LINK0+l] && link_idle[l] &&
                        |(res_mask & busy & ~one_hot(4'(PORT_LINK0 + l)));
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
  logic [NL-1:0]          b_unicast [PORT_LINK0];

  for (genvar s = 0; s < NP; s++) begin : g_stage_a
    logic waits_turn;

    assign a_mask[s] = req_mask[s] & dest_up;
    if (s < PORT_LINK0) begin : g_eth
      assign waits_turn = |(a_mask[s] & turn_other[s]) && !req_fresh[s];
    end else begin : g_other
      assign waits_turn = |(a_mask[s] & turn_other[s]);
    end
    assign a_base[s] = req_valid[s] && !gq[s] && !(|(a_mask[s] & busy)) && !waits_turn;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NP; s++) begin
      b_hit[s]     <= res_valid && !res_src[s] && |(a_mask[s] & res_mask);
      b_shorter[s] <= req_words[s] < res_bound;
      for (int c = 0; c < FIT_CLASSES; c++) begin
        b_within[s][c] <= req_words[s] <= words_t'(class_words(c));
        b_tight[s][c]  <= |(a_mask[s] & res_mask & ~room_for[c]);
      end
    end
    for (int s = 0; s < PORT_LINK0; s++)
      for (int l = 0; l < NL; l++) b_unicast[s][l] <= a_mask[s] == one_hot(4'(PORT_LINK0 + l));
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
      assign fresh_idle = |(b_unicast[s] & link_open) && b_fresh[s];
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

  // per-destination round-robin pointers, moved only by grants
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int d = 0; d < NP; d++) dest_after[d] <= '1;
    end else begin
      for (int d = 0; d < NP; d++)
        if (gm_now[d]) dest_after[d] <= gq_after;
    end
  end

  //--------------------------------------------------------------------------
  // Turns. A source offers one packet at a time, so when a destination frees,
  // the source that happens to be offering for it takes it, and a source with
  // many waiting queues is often last. Every source whose next packet for a
  // destination is a unicast is therefore counted as waiting for it, and the
  // turn goes to the first of them at or after the destination's pointer.
  // For TURN_WAIT cycles after the destination frees only the holder of the
  // turn may request it, while its engine is steered to that queue. A fresh
  // Ethernet unicast is let through so the idle-link latency is kept, and a
  // reserved destination has no turn so the reservation rules stand.
  vec_t want      [NP];
  vec_t turn_of   [NP];
  vec_t turn_pick [NP];
  vec_t turn_open;
  logic [$clog2(TURN_WAIT+1)-1:0] free_for [NP];

  // an in-order source offers its one packet all the time, so its request
  // shows what it waits for
  for (genvar s = 0; s < NP; s++) begin : g_want
    vec_t wanted;

    if (s < PORT_LINK0) begin : g_eth
      assign wanted = req_want[s];
    end else begin : g_other
      assign wanted = (req_valid[s] && one_set(req_mask[s])) ? req_mask[s] : '0;
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) want[s] <= '0;
      else     want[s] <= wanted & dest_up;
    end
  end

  for (genvar d = 0; d < NP; d++) begin : g_turn
    vec_t column;
    vec_t waits_after;
    (* keep *) group_t after_groups;
    (* keep *) group_t want_groups;

    for (genvar s = 0; s < NP; s++) begin : g_column
      assign column[s] = want[s][d];
    end

    assign waits_after  = column & dest_after[d];
    assign after_groups = group_any(waits_after);
    assign want_groups  = group_any(column);
    assign turn_of[d]   = column & ~rr_ahead(waits_after, column, after_groups, want_groups);
    assign turn_open[d] = free_for[d] != $bits(free_for[d])'(TURN_WAIT) && !(res_valid && res_mask[d]);
  end

  // The holder is registered before it gates the requests, because the
  // round-robin search over the want column and the gating together were
  // too deep for one cycle. The turn therefore follows the wants and the
  // pointer a cycle later, while the destination is still busy.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int d = 0; d < NP; d++) free_for[d] <= '0;
      for (int d = 0; d < NP; d++) turn_pick[d] <= '0;
      for (int s = 0; s < NP; s++) turn_other[s] <= '0;
      turn <= '0;
    end else begin
      for (int d = 0; d < NP; d++) begin
        if (busy[d])                                           free_for[d] <= '0;
        else if (free_for[d] != $bits(free_for[d])'(TURN_WAIT)) free_for[d] <= free_for[d] + 1'b1;
      end
      turn_pick <= turn_of;
      for (int s = 0; s < NP; s++)
        for (int d = 0; d < NP; d++) turn_other[s][d] <= turn_open[d] && |turn_pick[d] && !turn_pick[d][s];
      for (int s = 0; s < PORT_LINK0; s++)
        for (int d = 0; d < NP; d++) turn[s][d] <= turn_open[d] && turn_pick[d][s] && !busy[d];
    end
  end

  //--------------------------------------------------------------------------
  // stages B, P, C and D

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      b_base <= '0;
      p_base <= '0;
      c_base <= '0;
      d_base <= '0;
    end else begin
      b_base <= a_base;
      for (int s = 0; s < NP; s++) begin
        p_base[s] <= b_go[s] && !gq[s] && !(|(b_mask[s] & busy));
        c_base[s] <= p_base[s] && !gq[s] && !(|(p_mask[s] & busy));
        d_base[s] <= c_base[s] && !gq[s] && !(|(c_mask[s] & busy));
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
  // The final pick is kept apart from the granted mask and the join test,
  // because synthesis otherwise merged the three into eight LUT levels.
  (* keep *) vec_t ahead;
  vec_t ahead_in [NP];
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
      vec_t column;
      for (int s = 0; s < NP; s++) column[s] = d_base[s] && d_mask[s][d];
      owned_two[d] <= fallback && two_set(column);
    end
  end

  for (genvar s = 0; s < NP; s++) begin : g_safe
    vec_t taken;
    for (genvar d = 0; d < NP; d++) begin : g_taken
      assign taken[d] = owned_any[d] && (!owner[d][s] || owned_two[d]);
    end
    assign eligible[s] = d_base[s] && !(|(d_mask[s] & busy));
    assign clash[s]    = |(d_mask[s] & taken);
    assign joins[s]    = eligible[s] && (d_winpre[s] || fallback) && !clash[s] && !gq[s];
    assign ahead[s]    = |(safe & ahead_in[s]);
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

  assign gq_groups = group_any(gq);
  assign gq_after  = after_grant(gq, gq_groups);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      safe         <= '0;
      gq           <= '0;
      for (int d = 0; d < NP; d++) owner[d] <= '0;
      stuck        <= '0;
      fallback     <= 1'b0;
      any_eligible <= 1'b0;
      for (int s = 0; s < NP; s++) ahead_in[s] <= vec_t'((1 << s) - 1);
    end else begin
      safe         <= joins & ~gsel;
      gq           <= gsel;
      for (int d = 0; d < NP; d++)
        for (int s = 0; s < NP; s++) owner[d][s] <= joins[s] && !gsel[s] && d_mask[s][d];
      any_eligible <= |eligible;

      // source t is ahead of source s when it comes first after the last
      // grant; taken from the registered grant, so it lags by a cycle
      if (|gq) begin
        for (int s = 0; s < NP; s++)
          for (int t = 0; t < NP; t++)
            ahead_in[s][t] <= (t < s) ? (gq_after[t] || !gq_after[s])
                                      : (t > s && gq_after[t] && !gq_after[s]);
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
