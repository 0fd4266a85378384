// Source engine for a port that serves its packets strictly in order. The
// header walker reads one committed packet at a time, looks up its route and
// offers it to the scheduler as soon as the previous transfer has issued its
// last word, so the next header is read while a transfer runs. One transfer
// runs at a time, and the release pointer is its read position.
module source_engine_lite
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

  // the aged candidate, held until it is granted or dropped
  output logic                  aged_valid,
  output logic [NUM_PORTS-1:0]  aged_mask,

  // grant, with the mask left after the port-up mask and whether it is
  // not empty
  input  logic                  grant,
  input  logic [ENTRY_BITS-1:0] grant_entry,
  input  logic [NUM_PORTS-1:0]  grant_mask,
  input  logic                  grant_any,

  // crossbar source side, registered in the crossbar
  output logic                  xb_valid,
  output logic [WORD_BITS-1:0]  xb_word,
  output logic [TAG_BITS-1:0]   xb_tag,

  output logic [7:0]            cnt_event
);

  localparam int NQ = NUM_PORTS;
  localparam int SW = ((AW > WORDS_BITS) ? AW : WORDS_BITS) + 2;

  typedef logic [AW:0]   ptr_t;
  typedef logic [NQ-1:0] mask_t;

  // a power-of-two buffer wraps by itself
  function automatic ptr_t advance(input ptr_t p, input logic [WORDS_BITS:0] n);
    logic [SW-1:0] sum;
    if ((1 << AW) == WORDS) return p + ptr_t'(n);
    sum = SW'(p[AW-1:0]) + SW'(n);
    if (sum >= SW'(WORDS)) return {~p[AW], AW'(sum - SW'(WORDS))};
    return {p[AW], AW'(sum)};
  endfunction

  function automatic ptr_t step(input ptr_t p);
    if ((1 << AW) == WORDS) return p + 1'b1;
    if (p[AW-1:0] == AW'(WORDS - 1)) return {~p[AW], {AW{1'b0}}};
    return {p[AW], p[AW-1:0] + 1'b1};
  endfunction

  // Whether the end p of a packet of at most WORDS words lies beyond the
  // commit pointer c. On one lap that is p above c, and across the wrap it
  // is p at or below c, since an end equal to c a lap away would be WORDS
  // words past it.
  function automatic logic beyond(input ptr_t p, input ptr_t c);
    return (p[AW-1:0] > c[AW-1:0]) ^ p[AW] ^ c[AW];
  endfunction

  // the scheduler answers every request of this engine with entry 0, and
  // the busy and port-up checks are left to it
  logic unused_inputs;
  assign unused_inputs = &{1'b0, grant_entry, dest_up, dest_busy};
  assign req_entry     = '0;

  // port state
  logic       live;
  logic       flushing;
  logic [2:0] flush_wait;
  ptr_t       commit_q;

  assign live = core_ready && !flushing;

  // The commit pointer only grows, so a copy a cycle old is safe to start a
  // read from, and it keeps the buffer's pointer off the walker's compare.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) commit_q <= '0;
    else     commit_q <= commit_ptr;
  end

  // walker
  typedef enum logic [2:0] {W_IDLE, W_READ, W_WAIT, W_HEADER, W_LOOKUP, W_LKWAIT, W_DECIDE, W_OFFER} walk_t;
  walk_t                 w_state;
  ptr_t                  w_x;
  ptr_t                  w_next;
  logic [RID_BITS-1:0]   w_rid;
  logic [13:0]           w_len;
  logic [WORDS_BITS:0]   w_words;
  logic                  w_bad;
  ptr_t                  w_resync;
  logic                  w_fits_eth;
  logic                  w_fits_sc;
  mask_t                 w_lookup;
  mask_t                 w_route;
  logic [31:0]           w_seconds;
  logic [25:0]           w_ticks;
  mask_t                 size_ok;
  mask_t                 route_now;
  logic                  walker_read;
  logic                  looking;

  always_comb begin
    for (int d = 0; d < NQ; d++) begin
      if (d < PORT_LINK0)    size_ok[d] = w_fits_eth;
      else if (d < PORT_SC0) size_ok[d] = 1'b1;
      else                   size_ok[d] = w_fits_sc;
    end
  end

  // The lookup answer is registered as it arrives and sized in the next
  // cycle, so the answer from the tables passes no logic on its way in.
  assign route_now   = w_bad ? '0 : w_lookup & size_ok;
  assign walker_read = w_state == W_READ;
  assign lk_want     = looking;
  assign lk_want_rid = w_rid;
  assign req_mask    = w_route;
  assign req_words   = w_words[WORDS_BITS-1:0];

  // transfer
  logic                  slot_active;
  mask_t                 slot_mask;
  logic [TAG_BITS-1:0]   slot_tag;
  ptr_t                  slot_ptr;
  ptr_t                  slot_end;
  logic                  slot_last;
  logic [1:0]            slot_kind;
  logic [1:0]            slot_count;
  logic [31:0]           slot_seconds;
  logic [25:0]           slot_ticks;
  logic                  room;
  logic                  issue;
  logic                  abort_now;
  logic                  started;
  logic                  granted;

  assign room      = &(dest_room | ~slot_mask);
  assign issue     = slot_active && room && !walker_read && !flushing;
  assign abort_now = slot_active && room && flushing;
  assign slot_last = step(slot_ptr) == slot_end;
  assign started   = grant && grant_any;

  assign rd_en   = walker_read || issue;
  assign rd_addr = walker_read ? w_x[AW-1:0] : slot_ptr[AW-1:0];

  // read return pipeline
  typedef struct packed {
    logic       valid;
    logic       header;
    logic       cut;
    logic [1:0] kind;
    logic       last;
  } ret_t;

  ret_t ret [IB_READ_LATENCY];
  ret_t ret_new;
  ret_t out;

  always_comb begin
    ret_new = '0;
    if (walker_read) begin
      ret_new.valid  = 1'b1;
      ret_new.header = 1'b1;
    end else if (abort_now) begin
      ret_new.valid = 1'b1;
      ret_new.cut   = 1'b1;
    end else if (issue) begin
      ret_new.valid = 1'b1;
      ret_new.kind  = slot_kind;
      ret_new.last  = slot_last;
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

  assign out = ret[IB_READ_LATENCY-1];

  // The tag, count and time stamp are read from the transfer registers when
  // the word comes back. They change only in the cycle after the next grant,
  // which comes at least eight cycles after the last word was issued (one to
  // drop slot_active, one to raise req_valid and six through the scheduler),
  // so the read latency must not exceed eight.
  if (IB_READ_LATENCY > 8) begin : g_latency_check
    $error("source_engine_lite: IB_READ_LATENCY above 8 overlaps the next grant");
  end

  always_comb begin
    xb_valid = out.valid && !out.header;
    xb_tag   = slot_tag;
    xb_word  = rd_word;
    if (out.cut) begin
      xb_word = {4'b0011, 32'd0};
    end else begin
      case (out.kind)
        2'd0:    xb_word[20:17] = 4'(PORT);
        2'd1:    xb_word[31:0]  = slot_seconds;
        2'd2:    xb_word[31:0]  = {6'd0, slot_ticks};
        default: ;
      endcase
      xb_word[BIT_SOP] = out.kind == 2'd0;
      xb_word[BIT_EOP] = out.last;
      xb_word[35:34]   = out.last ? slot_count : 2'd0;
    end
  end

  // Header fields, the stamp and the transfer's copy of them have no reset,
  // because each is read only after it has been loaded.
  always_ff @(posedge clk) begin
    if (w_state == W_WAIT && out.valid && out.header) begin
      w_rid     <= rd_word[31:21];
      w_len     <= rd_word[13:0];
      w_seconds <= time_seconds;
      w_ticks   <= time_ticks;
    end
    if (w_state == W_HEADER) w_resync <= commit_q;
    if (grant) begin
      slot_end     <= w_next;
      slot_count   <= w_len[1:0];
      slot_seconds <= w_seconds;
      slot_ticks   <= w_ticks;
    end
  end

  // ageing of the offered packet, whatever its set
  logic                           aging;
  logic                           aged;
  logic [$clog2(AGE_LIMIT+1)-1:0] age;

  assign aged_valid = aged;
  assign aged_mask  = w_route;

  // The count has no reset and clears while no packet ages, so the clear
  // goes to the flip-flops' synchronous reset instead of into logic.
  always_ff @(posedge clk) begin
    if (!aging)    age <= '0;
    else if (!aged) age <= age + 1'b1;
  end

  // release pointer: the running transfer's read position, or the start of
  // the next packet
  ptr_t release_q;

  assign release_ptr = release_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flushing     <= 1'b0;
      flush_wait   <= '0;
      w_state      <= W_IDLE;
      w_x          <= '0;
      w_next       <= '0;
      w_words      <= '0;
      w_bad        <= 1'b0;
      w_fits_eth   <= 1'b0;
      w_fits_sc    <= 1'b0;
      w_lookup     <= '0;
      w_route      <= '0;
      looking      <= 1'b0;
      granted      <= 1'b0;
      slot_active  <= 1'b0;
      slot_mask    <= '0;
      slot_tag     <= '0;
      slot_ptr     <= '0;
      slot_kind    <= '0;
      aging        <= 1'b0;
      aged         <= 1'b0;
      release_q    <= '0;
      req_valid    <= 1'b0;
      cnt_event    <= '0;
    end else begin
      cnt_event <= '0;

      // walker
      case (w_state)
        W_IDLE:
          if (live && w_x != commit_q) w_state <= W_READ;

        W_READ:
          w_state <= W_WAIT;

        // The lookup is asked for as soon as the header word is in, since
        // the request and the take each pass a register at the lookup.
        W_WAIT:
          if (out.valid && out.header) begin
            w_state <= W_HEADER;
            looking <= 1'b1;
          end

        // A packet longer than the buffer could never have been committed
        // whole, and the room test below takes only ends at most one buffer
        // length on.
        W_HEADER: begin
          w_words    <= (w_len < 14'd12) ? (WORDS_BITS + 1)'(3) : (WORDS_BITS + 1)'((15'(w_len) + 15'd3) >> 2);
          w_bad      <= w_len < 14'd12 || 32'(w_len) > MAX_PKT_LINK || 32'(w_len) > 4 * WORDS;
          w_fits_eth <= 32'(w_len) <= MAX_PKT_ETH;
          w_fits_sc  <= 32'(w_len) <= MAX_PKT_SC;
          w_state    <= W_LOOKUP;
        end

        W_LOOKUP: begin
          if (lk_take) begin
            w_state <= W_LKWAIT;
            looking <= 1'b0;
          end
        end

        // A packet that runs past the committed words has a bad length.
        // Its end, w_next, follows w_words by a cycle, so it is ready here.
        W_LKWAIT: begin
          if (beyond(w_next, w_resync)) w_bad <= 1'b1;
          if (lk_done) begin
            w_lookup <= lk_mask;
            w_state  <= W_DECIDE;
          end
        end

        // drop a packet with a bad length or no destination, or offer it.
        // The end of a packet with a bad length is unknown, so the walker
        // goes on from the commit pointer it saw.
        W_DECIDE: begin
          w_route <= route_now;
          if (w_bad)                 cnt_event[EV_BAD_LEN]  <= 1'b1;
          else if (route_now == '0)  cnt_event[EV_NO_DEST]  <= 1'b1;
          if (!w_bad && |(w_lookup & ~size_ok)) cnt_event[EV_OVERSIZE] <= 1'b1;
          if (route_now == '0) begin
            w_x     <= w_bad ? w_resync : w_next;
            w_state <= W_IDLE;
          end else begin
            w_state <= W_OFFER;
          end
        end

        default: ;
      endcase

      // next packet position, stable from the lookup on
      w_next <= advance(w_x, w_words);

      // request, once the running transfer has issued its last word
      req_valid <= w_state == W_OFFER && !slot_active && live && !grant;

      // grant: start the transfer, or drop the packet if every destination
      // has gone down. The walker goes straight on to the next header when
      // it is already committed, which saves a cycle per packet.
      if (grant) begin
        w_x     <= w_next;
        looking <= 1'b0;
        if (live && w_next != commit_q) w_state <= W_READ;
        else                            w_state <= W_IDLE;
      end

      // Grant counts are taken a cycle late from the transfer's mask, which
      // holds the granted mask by then, so the grant inputs feed few loads.
      granted <= grant;
      if (granted) begin
        if (slot_mask != '0) cnt_event[EV_GRANT]   <= 1'b1;
        else                 cnt_event[EV_NO_DEST] <= 1'b1;
        if (|(w_route & ~slot_mask)) cnt_event[EV_DEST_DOWN] <= 1'b1;
      end

      // The transfer registers are loaded at every grant, because no
      // transfer runs then (a request needs slot_active clear), and only
      // slot_active tests the granted mask. The tag follows the mask a cycle
      // later, long before the first word returns.
      slot_tag <= lowest(slot_mask);
      if (grant) begin
        slot_mask    <= grant_mask;
        slot_ptr     <= w_x;
        slot_kind    <= 2'd0;
      end else if (issue) begin
        slot_ptr <= step(slot_ptr);
        if (slot_kind != 2'd3) slot_kind <= slot_kind + 2'd1;
      end

      if (started)                 slot_active <= 1'b1;
      else if (issue && slot_last) slot_active <= 1'b0;
      else if (abort_now)          slot_active <= 1'b0;
      if (abort_now) cnt_event[EV_ABORT] <= 1'b1;

      // ageing from the first offer until the grant
      if (grant) begin
        aging <= 1'b0;
        aged  <= 1'b0;
      end else if (!aging && req_valid) begin
        aging <= 1'b1;
      end else if (aging && !aged) begin
        if (age == $bits(age)'(AGE_LIMIT - 1)) begin
          aged               <= 1'b1;
          cnt_event[EV_AGED] <= 1'b1;
        end
      end

      release_q <= slot_active ? slot_ptr : w_x;

      // flush while the buffer is in reset: cut a running transfer with an
      // abort, then clear once a late grant has had time to land
      if (!core_ready && !flushing) begin
        flushing   <= 1'b1;
        flush_wait <= '0;
      end
      if (flushing) begin
        req_valid <= 1'b0;
        w_state   <= W_IDLE;
        looking   <= 1'b0;
        if (flush_wait != 3'd7) flush_wait <= flush_wait + 3'd1;
        if (flush_wait == 3'd7 && !grant && !slot_active) begin
          aging     <= 1'b0;
          aged      <= 1'b0;
          w_x       <= '0;
          release_q <= '0;
          if (core_ready) flushing <= 1'b0;
        end
      end
    end
  end

endmodule
