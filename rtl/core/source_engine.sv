// Source engine of one port. A header walker follows the committed packets in
// the port's ingress buffer, looks up each route and files the packet in a
// two-deep queue per destination, so the oldest packet for every destination
// is offered to the scheduler whatever waits for the others. A packet that
// finds a queue full is skipped and its destinations are marked blocked, and
// a later rescan of the buffer from the oldest skipped packet files it in
// order. Granted packets run in one transfer slot per destination and share
// the buffer read port word by word.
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

  // request to the scheduler
  output logic                  req_valid,
  output logic [NUM_PORTS-1:0]  req_mask,
  output logic [WORDS_BITS-1:0] req_words,
  output logic [ENTRY_BITS-1:0] req_entry,

  // the aged multicast, held until it is granted or dropped
  output logic                  aged_valid,
  output logic [NUM_PORTS-1:0]  aged_mask,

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

  // port state
  logic live;
  logic flushing;
  logic [2:0] flush_wait;

  // per-destination queues, entry 0 is the head
  logic [1:0]  q_count [NQ];
  entry_t      q_entry [NQ][2];
  blk_t        q_blk   [NQ][2];
  mask_t       q_nonempty;
  mask_t       q_full;

  for (genvar d = 0; d < NQ; d++) begin : g_queue_flags
    assign q_nonempty[d] = q_count[d] != 2'd0;
    assign q_full[d]     = q_count[d] == 2'd2;
  end

  // header entries: start, length and time stamp
  typedef struct packed {
    ptr_t                  start;
    logic [WORDS_BITS-1:0] words;
    logic [1:0]            count;
    mask_t                 mask;
  } desc_t;

  logic [NE-1:0]        entry_used;
  desc_t                desc_ram [NE];
  logic [31:0]          time_ram [NE];
  logic                 table_full;
  entry_t               free_entry;

  assign table_full = &entry_used;

  // lowest free entry: one-hot first, then encoded
  always_comb begin
    logic [NE-1:0] first;
    logic          found;
    found      = 1'b0;
    free_entry = '0;
    for (int i = 0; i < NE; i++) begin
      first[i] = !entry_used[i] && !found;
      found    = found || !entry_used[i];
    end
    for (int i = 0; i < NE; i++)
      if (first[i]) free_entry = free_entry | ENTRY_BITS'(i);
  end

  // transfer slots, one per destination, tagged by the slot number
  typedef struct packed {
    ptr_t                  ptr;
    logic [WORDS_BITS-1:0] rem;
    logic [1:0]            kind;
    entry_t                entry;
    logic [1:0]            count;
  } slot_t;

  logic                 slot_active [NQ];
  mask_t                slot_mask   [NQ];
  blk_t                 slot_blk    [NQ];
  slot_t                slot_ram    [16];

  // blocked destinations and the rescan round
  mask_t  blocked;
  ptr_t   resume [NQ];
  mask_t  reached;
  mask_t  stalled;
  logic   round_active;
  ptr_t   round_x;
  ptr_t   base;
  ptr_t   base_next;
  logic   base_next_set;
  logic   rescan_wanted;
  logic   last_rescan;

  // walker
  typedef enum logic [2:0] {W_IDLE, W_READ, W_WAIT, W_HEADER, W_LOOKUP, W_LKWAIT, W_DECIDE} walk_t;
  walk_t          w_state;
  logic           w_rescan;
  ptr_t           w_x;
  ptr_t           w_fw;
  logic [10:0]    w_rid;
  logic [13:0]    w_len;
  logic [WORDS_BITS-1:0] w_words;
  logic           w_bad;
  ptr_t           w_next;
  mask_t          w_route;
  mask_t          w_at_resume;
  logic           w_looked;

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

  ret_t ret [IB_READ_LATENCY];
  ret_t ret_new;

  // grant and entry events
  logic   grant_cycle;
  mask_t  grant_orig;
  mask_t  grant_start;
  logic [3:0] grant_tag;
  logic   walker_read;
  logic   insert;
  mask_t  insert_mask;
  mask_t  pushing;
  entry_t insert_entry;
  logic   free_stamped;
  logic   free_dropped;

  assign live        = core_ready && !flushing;
  assign grant_cycle = grant;
  assign grant_tag   = lowest(grant_mask);
  assign grant_start = grant_cycle ? first_set(grant_mask) : '0;
  assign walker_read = w_state == W_READ;

  // descriptor read port, shared by the grant and the request stage
  entry_t desc_addr;
  desc_t  desc_q;
  entry_t sel_entry;

  assign desc_addr  = grant_cycle ? grant_entry : sel_entry;
  assign desc_q     = desc_ram[desc_addr];
  assign grant_orig = desc_q.mask;

  //--------------------------------------------------------------------------
  // word issue
  mask_t slot_ready;
  mask_t slot_pick;
  // kept as a plain register, since Yosys would recode the round-robin
  // pointer as a thirteen-state machine, which takes minutes and saves nothing
  (* fsm_encoding = "none" *) logic [3:0] slot_last_pick;
  logic [3:0] slot_idx;
  logic       issue;
  slot_t      slot_q;
  blk_t       issue_blk;

  logic any_active;

  always_comb begin
    any_active = 1'b0;
    for (int d = 0; d < NQ; d++) any_active = any_active | slot_active[d];
  end

  for (genvar d = 0; d < NQ; d++) begin : g_slot_ready
    assign slot_ready[d] = slot_active[d] && &(dest_room | ~slot_mask[d]);
  end

  assign slot_pick  = round_robin(slot_ready, slot_last_pick);
  assign issue_blk  = block_of(advance(slot_q.ptr, 13'd1));
  assign slot_idx   = index_of(slot_pick);
  assign issue      = |slot_ready && !walker_read && !grant_cycle && !flushing;
  assign slot_q     = slot_ram[slot_idx];

  // abort one running slot per cycle while the buffer is in reset
  mask_t abort_pick;
  logic  abort_now;
  assign abort_pick = first_set(slot_ready);
  assign abort_now  = flushing && |slot_ready && !grant_cycle;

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
      ret_new.tag   = index_of(abort_pick);
    end else if (issue) begin
      rd_en         = 1'b1;
      ret_new.valid = 1'b1;
      ret_new.tag   = slot_idx;
      ret_new.kind  = slot_q.kind;
      ret_new.last  = slot_q.rem == WORDS_BITS'(1);
      ret_new.count = slot_q.count;
      ret_new.entry = slot_q.entry;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < IB_READ_LATENCY; i++) ret[i] <= '0;
    end else begin
      ret[0] <= ret_new;
      for (int i = 1; i < IB_READ_LATENCY; i++) ret[i] <= ret[i-1];
    end
  end

  //--------------------------------------------------------------------------
  // words to the crossbar with the header stamped. An entry keeps only six
  // bits of the seconds, and word 1 is rebuilt from the current seconds,
  // which is exact while a packet waits less than 64 s in the core.
  ret_t        out;
  logic [31:0] stamp;
  logic [31:0] now_seconds;
  logic [5:0]  seconds_back;

  assign out          = ret[IB_READ_LATENCY-1];
  assign stamp        = time_ram[out.entry];
  assign seconds_back = time_seconds[5:0] - stamp[31:26];
  assign now_seconds  = time_seconds - 32'(seconds_back);

  always_comb begin
    xb_valid = out.valid && !out.header;
    xb_tag   = out.tag;
    xb_word  = rd_word;
    if (out.cut) begin
      xb_word = {4'b0011, 32'd0};
    end else begin
      case (out.kind)
        2'd0:    xb_word[20:17] = 4'(PORT);
        2'd1:    xb_word[31:0]  = now_seconds;
        2'd2:    xb_word[31:0]  = {6'd0, stamp[25:0]};
        default: ;
      endcase
      xb_word[BIT_SOP]   = out.kind == 2'd0;
      xb_word[BIT_EOP]   = out.last;
      xb_word[35:34]     = out.last ? out.count : 2'd0;
    end
  end

  // an entry is free once word 2 has taken its time stamp
  assign free_stamped = out.valid && !out.header && !out.cut && out.kind == 2'd2;
  assign free_dropped = grant_cycle && grant_mask == '0;

  //--------------------------------------------------------------------------
  // request selection: pick a queue, then check that its head is at the head
  // of every queue it waits in
  mask_t      popping;
  mask_t      not_ready;
  mask_t      not_free;
  mask_t      busy_seen;
  mask_t      up_seen;
  mask_t      head_ok;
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
  logic [$clog2(AGE_LIMIT+1)-1:0] age;

  assign popping = grant_cycle ? grant_orig : '0;

  for (genvar d = 0; d < NQ; d++) begin : g_cand
    assign head_ok[d]  = q_nonempty[d] && !not_ready[d] && !popping[d];
  end
  assign cand = head_ok & ~not_free;

  // every PROBE cycles look at the next queue whatever its state, so a
  // multicast waiting on busy destinations is seen and starts to age
  logic       probe;
  mask_t      rr_req;
  logic [3:0] rr_pick;

  assign probe   = probe_count == 2'(PROBE - 1) && |(q_nonempty & ~popping);
  assign rr_req  = probe ? q_nonempty & ~popping : cand;
  assign rr_pick = index_of(round_robin(rr_req, probe ? probe_ptr : sel_q));

  always_comb begin
    sel_next       = sel_q;
    sel_next_valid = 1'b0;
    if (aged && aged_free && q_nonempty[aging_q] && !popping[aging_q]) begin
      sel_next       = aging_q;
      sel_next_valid = 1'b1;
    end else if (probe || !(sel_valid && cand[sel_q])) begin
      sel_next       = rr_pick;
      sel_next_valid = |rr_req;
    end else begin
      sel_next_valid = 1'b1;
    end
  end

  // an aged multicast goes first whenever its destinations are free, and the
  // source offers its other candidates meanwhile
  assign aged_free  = ~|(aging_mask & dest_up & dest_busy);
  assign aged_valid = aged;
  assign aged_mask  = aging_mask;

  mask_t      sel_mask;
  logic       sel_free;
  logic       sel_ready;
  logic       sel_multi;
  mask_t      same_head;

  assign sel_entry = q_entry[sel_q][0];
  assign sel_mask  = desc_q.mask;
  assign sel_free  = ~|(sel_mask & dest_up & dest_busy);
  assign sel_multi = |(sel_mask & (sel_mask - 1'b1));

  for (genvar d = 0; d < NQ; d++) begin : g_same
    assign same_head[d] = q_nonempty[d] && q_entry[d][0] == sel_entry;
  end
  assign sel_ready = &(same_head | ~sel_mask);

  //--------------------------------------------------------------------------
  // release pointer: move to the next block once nothing unfinished is left
  // in the current one, or straight to the walker when it is the last
  ptr_t  release_q;
  logic  held;
  blk_t  rel_blk;

  assign rel_blk = block_of(release_q);

  always_comb begin
    held = |blocked && block_of(base) == rel_blk;
    for (int d = 0; d < NQ; d++) begin
      if (q_nonempty[d] && q_blk[d][0] == rel_blk) held = 1'b1;
      if (slot_active[d] && slot_blk[d] == rel_blk) held = 1'b1;
    end
  end

  assign release_ptr = release_q;

  //--------------------------------------------------------------------------
  // walker decision
  mask_t d_mask;
  mask_t d_oversize;
  logic  d_pending;
  logic  d_can;
  logic  d_skip;
  mask_t d_stalled;
  mask_t d_keep;
  logic  d_end;
  logic  d_stop;
  logic  d_insert;

  always_comb begin
    d_mask     = (w_looked && !w_bad) ? w_route & size_ok(w_len) : '0;
    d_oversize = (w_looked && !w_bad) ? w_route & ~size_ok(w_len) : '0;
    d_pending  = w_rescan && |(d_mask & blocked & reached);
    d_can      = ~|(d_mask & (q_full | stalled)) && !table_full;
    d_skip     = !w_rescan && d_mask != '0 && (|(d_mask & blocked) || !d_can);
    d_insert   = w_rescan ? d_pending && d_can : d_mask != '0 && !d_skip;
    d_stalled  = stalled | ((w_rescan && d_pending && !d_can) ? d_mask & blocked : '0);
    d_keep     = blocked & w_at_resume & ~(d_insert ? d_mask : '0);
    d_end      = w_rescan && w_next == w_fw;
    d_stop     = w_rescan && !d_end && ~|(blocked & ~d_stalled);
  end

  assign insert       = w_state == W_DECIDE && d_insert;
  assign pushing      = insert ? insert_mask : '0;
  assign insert_mask  = d_mask;
  assign insert_entry = free_entry;

  assign lk_want     = w_state == W_LOOKUP;
  assign lk_want_rid = w_rid;

  //--------------------------------------------------------------------------
  // state
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flushing       <= 1'b0;
      flush_wait     <= '0;
      for (int d = 0; d < NQ; d++) begin
        q_count[d]     <= '0;
        q_entry[d][0]  <= '0;
        q_entry[d][1]  <= '0;
        q_blk[d][0]    <= '0;
        q_blk[d][1]    <= '0;
        slot_active[d] <= 1'b0;
        slot_mask[d]   <= '0;
        slot_blk[d]    <= '0;
        resume[d]      <= '0;
      end
      entry_used     <= '0;
      slot_last_pick <= '0;
      blocked        <= '0;
      reached        <= '0;
      stalled        <= '0;
      round_active   <= 1'b0;
      round_x        <= '0;
      base           <= '0;
      base_next      <= '0;
      base_next_set  <= 1'b0;
      rescan_wanted  <= 1'b0;
      last_rescan    <= 1'b0;
      w_state        <= W_IDLE;
      w_rescan       <= 1'b0;
      w_x            <= '0;
      w_fw           <= '0;
      w_rid          <= '0;
      w_len          <= '0;
      w_words        <= '0;
      w_bad          <= 1'b0;
      w_next         <= '0;
      w_route        <= '0;
      w_at_resume    <= '0;
      w_looked       <= 1'b0;
      release_q      <= '0;
      not_ready      <= '0;
      not_free       <= '0;
      busy_seen      <= '0;
      up_seen        <= '0;
      sel_valid      <= 1'b0;
      sel_q          <= '0;
      probe_count    <= '0;
      probe_ptr      <= '0;
      aging          <= 1'b0;
      aged           <= 1'b0;
      aging_q        <= '0;
      aging_entry    <= '0;
      aging_mask     <= '0;
      age            <= '0;
      req_valid      <= 1'b0;
      req_mask       <= '0;
      req_words      <= '0;
      req_entry      <= '0;
      cnt_event      <= '0;
    end else begin
      cnt_event <= '0;

      // grant: pop the packet from all its queues and start its slot
      if (grant_cycle) begin
        not_ready <= '0;
        if (|blocked) rescan_wanted <= 1'b1;
        if (grant_mask != '0) begin
          cnt_event[EV_GRANT]    <= 1'b1;
        end else begin
          cnt_event[EV_NO_DEST]  <= 1'b1;
        end
        if (|(grant_orig & ~grant_mask)) cnt_event[EV_DEST_DOWN] <= 1'b1;
      end

      // slots: started by a grant, moved by a word, ended by the last word
      // or an abort
      if (issue) slot_last_pick <= slot_idx;
      if (abort_now) cnt_event[EV_ABORT] <= 1'b1;
      for (int d = 0; d < NQ; d++) begin
        if (grant_start[d]) begin
          slot_active[d] <= 1'b1;
          slot_mask[d]   <= grant_mask;
          slot_blk[d]    <= block_of(desc_q.start);
        end else if (issue && slot_pick[d]) begin
          slot_blk[d] <= issue_blk;
          if (slot_q.rem == WORDS_BITS'(1)) slot_active[d] <= 1'b0;
        end else if (abort_now && abort_pick[d]) begin
          slot_active[d] <= 1'b0;
        end
      end

      // entries
      for (int i = 0; i < NE; i++) begin
        if ((free_stamped && out.entry == entry_t'(i)) || (free_dropped && grant_entry == entry_t'(i)))
          entry_used[i] <= 1'b0;
        if (insert && insert_entry == entry_t'(i))
          entry_used[i] <= 1'b1;
      end
      if ((free_stamped || free_dropped) && |blocked) rescan_wanted <= 1'b1;

      // queues; a push and a pop on one queue in the same cycle are merged
      for (int d = 0; d < NQ; d++) begin
        if (popping[d] && q_count[d] == 2'd2) begin
          q_entry[d][0] <= q_entry[d][1];
          q_blk[d][0]   <= q_blk[d][1];
        end else if (pushing[d] && (q_count[d] == 2'd0 || popping[d])) begin
          q_entry[d][0] <= insert_entry;
          q_blk[d][0]   <= block_of(w_x);
        end
        if (pushing[d] && (q_count[d] == 2'd2 || (q_count[d] == 2'd1 && !popping[d]))) begin
          q_entry[d][1] <= insert_entry;
          q_blk[d][1]   <= block_of(w_x);
        end
        q_count[d] <= q_count[d] + 2'(pushing[d]) - 2'(popping[d]);
        if (pushing[d] && (q_count[d] == 2'd0 || (q_count[d] == 2'd1 && popping[d]))) not_ready[d] <= 1'b0;
      end

      // request stage
      probe_count <= probe_count + 2'd1;
      if (probe) probe_ptr <= sel_next;
      sel_q     <= sel_next;
      sel_valid <= sel_next_valid && live && !grant_cycle;

      req_valid <= sel_valid && sel_ready && sel_free && live && !grant_cycle;
      req_mask  <= sel_mask;
      req_words <= desc_q.words;
      req_entry <= sel_entry;
      if (sel_valid && !grant_cycle && !sel_ready) not_ready[sel_q] <= 1'b1;

      // heads found waiting on a busy destination are passed over until a
      // destination frees or a port changes state
      busy_seen <= dest_busy;
      up_seen   <= dest_up;
      if (|(busy_seen & ~dest_busy) || up_seen != dest_up) not_free <= '0;
      else if (sel_valid && !grant_cycle && sel_ready && !sel_free) not_free[sel_q] <= 1'b1;

      // ageing of one ready multicast at a time, until it is granted
      if (grant_cycle && aging && grant_entry == aging_entry) begin
        aging <= 1'b0;
        aged  <= 1'b0;
      end else if (!aging && sel_valid && !grant_cycle && sel_ready && sel_multi && live) begin
        aging       <= 1'b1;
        aging_q     <= sel_q;
        aging_entry <= sel_entry;
        aging_mask  <= sel_mask;
        age         <= '0;
      end else if (aging && !aged) begin
        age <= age + 1'b1;
        if (age == $bits(age)'(AGE_LIMIT - 1)) begin
          aged                <= 1'b1;
          cnt_event[EV_AGED]  <= 1'b1;
        end
      end

      // release pointer
      if (release_q != w_fw && !held) begin
        if (block_of(w_fw) == rel_blk) release_q <= w_fw;
        else                           release_q <= next_block(release_q);
      end

      // walker
      case (w_state)
        W_IDLE: begin
          if (live && w_fw != commit_ptr && (!(round_active || (|blocked && rescan_wanted)) || last_rescan)) begin
            w_state     <= W_READ;
            w_rescan    <= 1'b0;
            w_x         <= w_fw;
            last_rescan <= 1'b0;
          end else if (live && (round_active || (|blocked && rescan_wanted))) begin
            w_state     <= W_READ;
            w_rescan    <= 1'b1;
            last_rescan <= 1'b1;
            if (round_active) begin
              w_x <= round_x;
            end else begin
              w_x           <= base;
              round_x       <= base;
              round_active  <= 1'b1;
              reached       <= '0;
              stalled       <= '0;
              base_next_set <= 1'b0;
              rescan_wanted <= 1'b0;
            end
          end
        end

        W_READ: begin
          w_state <= W_WAIT;
          for (int d = 0; d < NQ; d++) w_at_resume[d] <= blocked[d] && resume[d] == w_x;
        end

        W_WAIT: begin
          if (out.valid && out.header) begin
            w_rid   <= rd_word[31:21];
            w_len   <= rd_word[13:0];
            w_state <= W_HEADER;
          end
        end

        W_HEADER: begin
          w_words  <= (w_len < 14'd12) ? WORDS_BITS'(3) : WORDS_BITS'((15'(w_len) + 15'd3) >> 2);
          w_bad    <= w_len < 14'd12 || 32'(w_len) > MAX_PKT_LINK;
          w_looked <= 1'b0;
          w_route  <= '0;
          if (w_rescan) reached <= reached | w_at_resume;
          if (!w_rescan || |(blocked & (reached | w_at_resume) & ~stalled)) w_state <= W_LOOKUP;
          else                                                               w_state <= W_DECIDE;
        end

        W_LOOKUP: begin
          if (lk_take) w_state <= W_LKWAIT;
        end

        W_LKWAIT: begin
          if (lk_done) begin
            w_route  <= lk_mask;
            w_looked <= 1'b1;
            w_state  <= W_DECIDE;
          end
        end

        W_DECIDE: begin
          w_state <= W_IDLE;
          if (!w_rescan) begin
            w_fw <= w_next;
            if (w_bad)                                cnt_event[EV_BAD_LEN]  <= 1'b1;
            else if (d_mask == '0)                    cnt_event[EV_NO_DEST]  <= 1'b1;
            if (d_oversize != '0)                     cnt_event[EV_OVERSIZE] <= 1'b1;
            if (d_skip) begin
              cnt_event[EV_OVERFLOW] <= 1'b1;
              blocked <= blocked | d_mask;
              for (int d = 0; d < NQ; d++)
                if (d_mask[d] && !blocked[d]) begin
                  resume[d]  <= w_x;
                  reached[d] <= 1'b0;
                end
              if (blocked == '0) base <= w_x;
            end
          end else begin
            stalled <= d_stalled;
            if (d_insert)
              for (int d = 0; d < NQ; d++)
                if (d_mask[d]) resume[d] <= w_next;
            if (d_keep != '0 && !base_next_set) begin
              base_next     <= w_x;
              base_next_set <= 1'b1;
            end
            if (d_end || d_stop) begin
              round_active <= 1'b0;
              if (d_end) blocked <= blocked & ~((reached | (d_insert ? d_mask : '0)) & ~d_stalled);
              if (base_next_set)      base <= base_next;
              else if (d_keep != '0)  base <= w_x;
            end else begin
              round_x <= w_next;
            end
          end
        end

        default: w_state <= W_IDLE;
      endcase

      // next packet position, one cycle after the header
      if (w_state == W_HEADER) w_next <= advance(w_x, (w_len < 14'd12) ? 13'd3 : 13'((15'(w_len) + 15'd3) >> 2));

      // flush while the buffer is in reset: cut every running transfer with
      // an abort, then clear everything once late grants have had time to land
      if (!core_ready && !flushing) begin
        flushing   <= 1'b1;
        flush_wait <= '0;
      end
      if (flushing) begin
        req_valid <= 1'b0;
        sel_valid <= 1'b0;
        w_state   <= W_IDLE;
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
          w_fw          <= '0;
          release_q     <= '0;
          w_state       <= W_IDLE;
          if (core_ready) flushing <= 1'b0;
        end
      end
    end
  end

  // memories
  always_ff @(posedge clk) begin
    if (insert) begin
      desc_ram[insert_entry] <= '{start: w_x, words: w_words, count: w_len[1:0], mask: d_mask};
      time_ram[insert_entry] <= {time_seconds[5:0], time_ticks};
    end
    if (grant_cycle && grant_mask != '0)
      slot_ram[grant_tag] <= '{ptr: desc_q.start, rem: desc_q.words, kind: 2'd0,
                               entry: grant_entry, count: desc_q.count};
    else if (issue)
      slot_ram[slot_idx] <= '{ptr: advance(slot_q.ptr, 13'd1), rem: slot_q.rem - 1'b1,
                              kind: (slot_q.kind == 2'd3) ? 2'd3 : slot_q.kind + 2'd1,
                              entry: slot_q.entry, count: slot_q.count};
  end

endmodule
