// Multicast scheduler. Each source offers one request at a time. The first
// register stage checks it against the busy vector and the reservation, the
// second works out the per-destination round-robin picks and the overlap of
// every request with the previous stage, so the grant loop keeps only the
// all-free check against the last grant and the final round-robin pick, and
// still grants once per cycle.
module scheduler
  import rtr_pkg::*;
  import core_pkg::*;
#(
  parameter int FALLBACK_WAIT = 4
) (
  input  logic                                     clk,
  input  logic                                     rst,

  // requests from the source engines' output registers
  input  logic [NUM_PORTS-1:0]                     req_valid,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      req_mask,
  input  logic [NUM_PORTS-1:0][WORDS_BITS-1:0]     req_words,
  input  logic [NUM_PORTS-1:0]                     req_aged,
  input  logic [NUM_PORTS-1:0][3:0]                req_queue,
  input  logic [NUM_PORTS-1:0][ENTRY_BITS-1:0]     req_entry,

  // destination state, registered
  input  logic [NUM_PORTS-1:0]                     dest_up,
  input  logic [NUM_PORTS-1:0][EB_FREE_BITS-1:0]   dest_free,
  input  logic [NUM_PORTS-1:0]                     dest_release,
  input  logic [NUM_PORTS-1:0]                     dest_word,

  // one grant per cycle, each source with its own copy of the request
  output logic [NUM_PORTS-1:0]                     grant,
  output logic [NUM_PORTS-1:0][3:0]                grant_queue,
  output logic [NUM_PORTS-1:0][ENTRY_BITS-1:0]     grant_entry,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      grant_mask,

  // crossbar set-up for the destinations of the last grant
  output logic [NUM_PORTS-1:0]                     xb_load,
  output logic [3:0]                               xb_source,
  output logic [TAG_BITS-1:0]                      xb_tag,

  output logic [NUM_PORTS-1:0]                     busy
);

  localparam int NP = NUM_PORTS;

  typedef logic [NP-1:0]           vec_t;
  typedef logic [WORDS_BITS-1:0]   words_t;
  typedef logic [EB_FREE_BITS-1:0] free_t;

  // sources after the one last granted, as a thermometer
  function automatic vec_t after(input vec_t onehot);
    vec_t t;
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < NP; i++) begin
      t[i] = seen;
      seen = seen | onehot[i];
    end
    return t;
  endfunction

  // last grant, registered, and the copy of its request
  vec_t                  gq;
  vec_t                  cp_mask [NP];
  words_t                cp_words [NP];
  logic [3:0]            cp_queue [NP];
  logic [ENTRY_BITS-1:0] cp_entry [NP];
  logic [3:0]            cp_tag [NP];
  vec_t                  gm_now;
  words_t                gw_now;
  logic [3:0]            gt_now;

  always_comb begin
    gm_now = '0;
    gw_now = '0;
    gt_now = '0;
    for (int s = 0; s < NP; s++) begin
      gm_now = gm_now | (gq[s] ? cp_mask[s] : '0);
      gw_now = gw_now | (gq[s] ? cp_words[s] : '0);
      gt_now = gt_now | (gq[s] ? cp_tag[s] : '0);
    end
  end

  assign grant = gq;
  for (genvar s = 0; s < NP; s++) begin : g_grant_out
    assign grant_queue[s] = cp_queue[s];
    assign grant_entry[s] = cp_entry[s];
    assign grant_mask[s]  = cp_mask[s];
  end

  assign xb_load   = gm_now;
  assign xb_source = index_of(gq);
  assign xb_tag    = gt_now;

  //--------------------------------------------------------------------------
  // busy vector and words left per destination
  words_t rem [NP];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy <= '0;
      for (int d = 0; d < NP; d++) rem[d] <= '0;
    end else begin
      busy <= (busy & ~dest_release) | gm_now;
      for (int d = 0; d < NP; d++) begin
        if (gm_now[d])                     rem[d] <= gw_now;
        else if (dest_word[d] && rem[d] != '0) rem[d] <= rem[d] - 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // reservation by the oldest aged multicast, one at a time
  vec_t   res_src;
  vec_t   res_mask;
  logic   res_valid;
  vec_t   aged_now;
  free_t  res_free;
  words_t res_longest;

  assign aged_now  = req_valid & req_aged;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_src   <= '0;
      res_mask  <= '0;
    end else if (res_valid) begin
      if (|(gq & res_src) || !(|(res_src & req_valid & req_aged))) begin
        res_valid <= 1'b0;
        res_src   <= '0;
        res_mask  <= '0;
      end else begin
        for (int s = 0; s < NP; s++)
          if (res_src[s]) res_mask <= req_mask[s] & dest_up;
      end
    end else if (|aged_now) begin
      res_valid <= 1'b1;
      res_src   <= vec_t'(1) << lowest(aged_now);
      res_mask  <= req_mask[lowest(aged_now)] & dest_up;
    end
  end

  // smallest free space and longest transfer on the reserved set, one
  // comparison per stage; the answer lags the set by five cycles
  free_t  free_tree [5][NP];
  words_t long_tree [5][NP];
  free_t  free_next [5][NP];
  words_t long_next [5][NP];

  always_comb begin
    for (int d = 0; d < NP; d++) begin
      free_next[0][d] = res_mask[d] ? dest_free[d] : '1;
      long_next[0][d] = res_mask[d] ? rem[d] : '0;
    end
    for (int level = 1; level < 5; level++) begin
      for (int i = 0; i < NP; i++) begin
        free_t  fa, fb;
        words_t la, lb;
        fa = (2*i < NP)     ? free_tree[level-1][2*i]   : '1;
        la = (2*i < NP)     ? long_tree[level-1][2*i]   : '0;
        fb = (2*i + 1 < NP) ? free_tree[level-1][2*i+1] : '1;
        lb = (2*i + 1 < NP) ? long_tree[level-1][2*i+1] : '0;
        free_next[level][i] = (fa < fb) ? fa : fb;
        long_next[level][i] = (la > lb) ? la : lb;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      free_tree <= '{default: '{default: '0}};
      long_tree <= '{default: '{default: '0}};
    end else begin
      free_tree <= free_next;
      long_tree <= long_next;
    end
  end

  assign res_free    = free_tree[4][0];
  assign res_longest = long_tree[4][0];

  //--------------------------------------------------------------------------
  // stage B: busy and reservation check
  vec_t   b_base;
  vec_t   b_mask [NP];
  words_t b_words [NP];
  logic [3:0]            b_queue [NP];
  logic [ENTRY_BITS-1:0] b_entry [NP];

  vec_t   a_mask [NP];
  vec_t   a_base;

  for (genvar s = 0; s < NP; s++) begin : g_stage_a
    logic res_hit;
    logic excepted;

    assign a_mask[s] = req_mask[s] & dest_up;
    assign res_hit   = res_valid && !res_src[s] && |(a_mask[s] & res_mask);
    // a reserved destination takes only a packet that fits its free space
    // and ends before the longest transfer on the reserved set
    assign excepted  = 13'(req_words[s]) <= 13'(res_free) && req_words[s] < res_longest;
    assign a_base[s] = req_valid[s] && !gq[s] && !(|(a_mask[s] & (busy | gm_now))) &&
                       !(res_hit && !excepted);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      b_base <= '0;
      for (int s = 0; s < NP; s++) begin
        b_mask[s]  <= '0;
        b_words[s] <= '0;
        b_queue[s] <= '0;
        b_entry[s] <= '0;
      end
    end else begin
      b_base <= a_base;
      for (int s = 0; s < NP; s++) begin
        b_mask[s]  <= a_mask[s];
        b_words[s] <= req_words[s];
        b_queue[s] <= req_queue[s];
        b_entry[s] <= req_entry[s];
      end
    end
  end

  //--------------------------------------------------------------------------
  // stage C: per-destination picks and overlap with the request in C
  vec_t dest_after [NP];
  vec_t loses [NP];

  for (genvar d = 0; d < NP; d++) begin : g_pick
    vec_t want;
    vec_t want_after;
    vec_t ahead_of;

    for (genvar s = 0; s < NP; s++) begin : g_want
      assign want[s]       = b_base[s] && b_mask[s][d];
      assign want_after[s] = want[s] && dest_after[d][s];
    end

    // a source loses destination d to any requester ahead of it in d's order
    always_comb begin
      logic any_plain;
      logic any_after;
      any_plain = 1'b0;
      any_after = 1'b0;
      for (int s = 0; s < NP; s++) begin
        ahead_of[s] = dest_after[d][s] ? any_after : (|want_after || any_plain);
        any_plain = any_plain | want[s];
        any_after = any_after | want_after[s];
      end
    end

    for (genvar s = 0; s < NP; s++) begin : g_lose
      assign loses[s][d] = b_mask[s][d] && ahead_of[s];
    end
  end

  vec_t c_base;
  vec_t c_winpre;
  vec_t c_mask [NP];
  vec_t overlap [NP];
  words_t                c_words [NP];
  logic [3:0]            c_queue [NP];
  logic [ENTRY_BITS-1:0] c_entry [NP];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      c_base   <= '0;
      c_winpre <= '0;
      for (int s = 0; s < NP; s++) begin
        c_mask[s]   <= '0;
        overlap[s]  <= '0;
        cp_mask[s]  <= '0;
        cp_words[s] <= '0;
        cp_queue[s] <= '0;
        cp_entry[s] <= '0;
        cp_tag[s]   <= '0;
      end
    end else begin
      for (int s = 0; s < NP; s++) begin
        c_base[s]   <= b_base[s] && !gq[s] && !(|(b_mask[s] & gm_now));
        c_winpre[s] <= b_base[s] && !(|loses[s]);
        c_mask[s]   <= b_mask[s];
        for (int t = 0; t < NP; t++)
          overlap[s][t] <= (s == t) || |(b_mask[s] & c_mask[t]);
      end
      // copy of the request in C, for whichever source the loop grants
      for (int s = 0; s < NP; s++) begin
        cp_mask[s]  <= c_mask[s];
        cp_words[s] <= c_words[s];
        cp_queue[s] <= c_queue[s];
        cp_entry[s] <= c_entry[s];
        cp_tag[s]   <= lowest(c_mask[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NP; s++) begin
      c_words[s] <= b_words[s];
      c_queue[s] <= b_queue[s];
      c_entry[s] <= b_entry[s];
    end
  end

  // per-destination round-robin pointers, moved only by grants
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int d = 0; d < NP; d++) dest_after[d] <= '1;
    end else begin
      for (int d = 0; d < NP; d++)
        if (gm_now[d]) dest_after[d] <= after(gq);
    end
  end

  //--------------------------------------------------------------------------
  // grant loop: all-free check against the last grant, then the final pick.
  // The final pointer and its priority matrix are registered from the last
  // grant, so they lag it by one cycle. That grant's source is never eligible
  // in the cycle that follows it, so the lag only shifts where the rotation
  // starts after back-to-back grants.
  vec_t eligible;
  vec_t allowed;
  vec_t cand;
  vec_t ahead_in [NP];
  vec_t gsel;
  vec_t gq_after;
  logic fallback;
  logic any_eligible;
  logic [$clog2(FALLBACK_WAIT+1)-1:0] stuck;

  for (genvar s = 0; s < NP; s++) begin : g_loop
    assign allowed[s]  = c_base[s] && (c_winpre[s] || fallback);
    assign eligible[s] = c_base[s] && !(|(gq & overlap[s]));
    assign cand[s]     = allowed[s] && !(|(gq & overlap[s]));
    assign gsel[s]     = cand[s] && !(|(cand & ahead_in[s]));
  end

  assign gq_after = after(gq);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      gq           <= '0;
      stuck        <= '0;
      fallback     <= 1'b0;
      any_eligible <= 1'b0;
      for (int s = 0; s < NP; s++) ahead_in[s] <= vec_t'((1 << s) - 1);
    end else begin
      gq           <= gsel;
      any_eligible <= |eligible;

      // source t is ahead of source s when it comes first after the last grant
      if (|gq) begin
        for (int s = 0; s < NP; s++)
          for (int t = 0; t < NP; t++)
            ahead_in[s][t] <= (t < s) ? (gq_after[t] || !gq_after[s])
                                      : (t > s && gq_after[t] && !gq_after[s]);
      end

      // grant an eligible request anyway once the picks have agreed on no
      // winner for a few cycles, so a multicast cycle cannot livelock
      if (any_eligible && !(|gq)) begin
        if (stuck != $bits(stuck)'(FALLBACK_WAIT)) stuck <= stuck + 1'b1;
      end else begin
        stuck <= '0;
      end
      fallback <= any_eligible && !(|gq) && stuck == $bits(stuck)'(FALLBACK_WAIT - 1);
    end
  end

endmodule
