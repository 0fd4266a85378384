// Out-of-context harness for the Ethernet source engine. Every input and
// output passes one register, as the core's neighbours do, so the engine's
// own paths are timed from and to flip-flops.
module ooc_source_engine
  import rtr_pkg::*;
  import core_pkg::*;
#(
  parameter  int PORT  = 0,
  parameter  int WORDS = IB_BLOCKS_ETH * BLOCK_WORDS,
  localparam int AW    = $clog2(WORDS)
) (
  input  logic                  clk,
  input  logic                  rst,
  output logic                  rd_en,
  output logic [AW-1:0]         rd_addr,
  input  logic [WORD_BITS-1:0]  rd_word,
  input  logic [AW:0]           commit_ptr,
  output logic [AW:0]           release_ptr,
  input  logic                  core_ready,
  output logic                  lk_want,
  output logic [RID_BITS-1:0]   lk_want_rid,
  input  logic                  lk_take,
  input  logic                  lk_done,
  input  logic [NUM_PORTS-1:0]  lk_mask,
  input  logic [31:0]           time_seconds,
  input  logic [25:0]           time_ticks,
  input  logic [NUM_PORTS-1:0]  dest_up,
  input  logic [NUM_PORTS-1:0]  dest_room,
  input  logic [NUM_PORTS-1:0]  dest_busy,
  input  logic [PORT_SC0-PORT_LINK0-1:0] link_idle,
  output logic                  req_valid,
  output logic [NUM_PORTS-1:0]  req_mask,
  output logic [WORDS_BITS-1:0] req_words,
  output logic [ENTRY_BITS-1:0] req_entry,
  output logic                  req_fresh,
  output logic [NUM_PORTS-1:0]  req_wait,
  input  logic [NUM_PORTS-1:0]  turn,
  output logic                  aged_valid,
  output logic [NUM_PORTS-1:0]  aged_mask,
  input  logic                  res_held,
  input  logic                  grant,
  input  logic [ENTRY_BITS-1:0] grant_entry,
  input  logic [NUM_PORTS-1:0]  grant_mask,
  output logic                  xb_valid,
  output logic [WORD_BITS-1:0]  xb_word,
  output logic [TAG_BITS-1:0]   xb_tag,
  output logic [7:0]            cnt_event
);

  logic [WORD_BITS-1:0]  r_rd_word;
  logic [AW:0]           r_commit_ptr;
  logic                  r_core_ready, r_lk_take, r_lk_done, r_grant, r_res_held;
  logic [NUM_PORTS-1:0]  r_lk_mask, r_dest_up, r_dest_room, r_dest_busy, r_grant_mask, r_turn;
  logic [31:0]           r_time_seconds;
  logic [25:0]           r_time_ticks;
  logic [ENTRY_BITS-1:0] r_grant_entry;
  logic [PORT_SC0-PORT_LINK0-1:0] r_link_idle;

  logic                  s_rd_en, s_lk_want, s_req_valid, s_req_fresh, s_aged_valid, s_xb_valid;
  logic [AW-1:0]         s_rd_addr;
  logic [AW:0]           s_release_ptr;
  logic [RID_BITS-1:0]   s_lk_want_rid;
  logic [NUM_PORTS-1:0]  s_req_mask, s_aged_mask, s_req_wait;
  logic [WORDS_BITS-1:0] s_req_words;
  logic [ENTRY_BITS-1:0] s_req_entry;
  logic [WORD_BITS-1:0]  s_xb_word;
  logic [TAG_BITS-1:0]   s_xb_tag;
  logic [7:0]            s_cnt_event;

  always_ff @(posedge clk) begin
    r_rd_word      <= rd_word;
    r_commit_ptr   <= commit_ptr;
    r_core_ready   <= core_ready;
    r_lk_take      <= lk_take;
    r_lk_done      <= lk_done;
    r_lk_mask      <= lk_mask;
    r_time_seconds <= time_seconds;
    r_time_ticks   <= time_ticks;
    r_dest_up      <= dest_up;
    r_dest_room    <= dest_room;
    r_dest_busy    <= dest_busy;
    r_link_idle    <= link_idle;
    r_grant        <= grant;
    r_res_held     <= res_held;
    r_grant_entry  <= grant_entry;
    r_grant_mask   <= grant_mask;
    r_turn         <= turn;
    rd_en          <= s_rd_en;
    rd_addr        <= s_rd_addr;
    release_ptr    <= s_release_ptr;
    lk_want        <= s_lk_want;
    lk_want_rid    <= s_lk_want_rid;
    req_valid      <= s_req_valid;
    req_mask       <= s_req_mask;
    req_words      <= s_req_words;
    req_entry      <= s_req_entry;
    req_fresh      <= s_req_fresh;
    req_wait       <= s_req_wait;
    aged_valid     <= s_aged_valid;
    aged_mask      <= s_aged_mask;
    xb_valid       <= s_xb_valid;
    xb_word        <= s_xb_word;
    xb_tag         <= s_xb_tag;
    cnt_event      <= s_cnt_event;
  end

  source_engine #(.PORT(PORT), .WORDS(WORDS)) unit (
    .clk(clk), .rst(rst),
    .rd_en(s_rd_en), .rd_addr(s_rd_addr), .rd_word(r_rd_word),
    .commit_ptr(r_commit_ptr), .release_ptr(s_release_ptr), .core_ready(r_core_ready),
    .lk_want(s_lk_want), .lk_want_rid(s_lk_want_rid), .lk_take(r_lk_take),
    .lk_done(r_lk_done), .lk_mask(r_lk_mask),
    .time_seconds(r_time_seconds), .time_ticks(r_time_ticks),
    .dest_up(r_dest_up), .dest_room(r_dest_room), .dest_busy(r_dest_busy),
    .req_valid(s_req_valid), .req_mask(s_req_mask), .req_words(s_req_words),
    .req_entry(s_req_entry), .link_idle(r_link_idle), .req_fresh(s_req_fresh),
    .req_wait(s_req_wait), .turn(r_turn),
    .aged_valid(s_aged_valid), .aged_mask(s_aged_mask), .res_held(r_res_held),
    .grant(r_grant), .grant_entry(r_grant_entry), .grant_mask(r_grant_mask),
    .xb_valid(s_xb_valid), .xb_word(s_xb_word), .xb_tag(s_xb_tag),
    .cnt_event(s_cnt_event)
  );

endmodule
