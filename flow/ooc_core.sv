// Out-of-context harnesses for the scheduler and the crossbar. Every input
// and output passes one register, as it does inside the core, so the
// unit's own paths are timed from and to flip-flops.
module ooc_scheduler
  import rtr_pkg::*;
  import core_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [NUM_PORTS-1:0]                 req_valid,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  req_mask,
  input  logic [NUM_PORTS-1:0][WORDS_BITS-1:0] req_words,
  input  logic [NUM_PORTS-1:0]                 aged_valid,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  aged_mask,
  input  logic [NUM_PORTS-1:0][ENTRY_BITS-1:0] req_entry,
  input  logic [PORT_LINK0-1:0]                req_fresh,
  input  logic [PORT_LINK0-1:0][NUM_PORTS-1:0] req_wait,
  input  logic [NUM_PORTS-1:0]                 dest_up,
  input  logic [NUM_PORTS-1:0][EB_FREE_BITS-1:0] dest_free,
  input  logic [NUM_PORTS-1:0]                 dest_release,
  input  logic [NUM_PORTS-1:0]                 dest_word,
  output logic [NUM_PORTS-1:0]                 grant,
  output logic [NUM_PORTS-1:0][ENTRY_BITS-1:0] grant_entry,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  grant_mask,
  output logic [NUM_PORTS-1:0]                 grant_any,
  output logic [NUM_PORTS-1:0]                 xb_load,
  output logic [3:0]                           xb_source,
  output logic [TAG_BITS-1:0]                  xb_tag,
  output logic [NUM_PORTS-1:0]                 busy,
  output logic [NUM_PORTS-1:0]                 res_holder,
  output logic [PORT_LINK0-1:0][NUM_PORTS-1:0] turn,
  output logic [PORT_SC0-PORT_LINK0-1:0]       link_idle
);

  logic [NUM_PORTS-1:0]                 r_req_valid, r_aged_valid, r_dest_up, r_dest_release, r_dest_word;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  r_aged_mask;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  r_req_mask;
  logic [NUM_PORTS-1:0][WORDS_BITS-1:0] r_req_words;
  logic [NUM_PORTS-1:0][ENTRY_BITS-1:0] r_req_entry;
  logic [NUM_PORTS-1:0][EB_FREE_BITS-1:0] r_dest_free;
  logic [PORT_LINK0-1:0]                r_req_fresh;
  logic [PORT_LINK0-1:0][NUM_PORTS-1:0] r_req_wait, s_turn;
  logic [NUM_PORTS-1:0]                 s_res_holder;
  logic [PORT_SC0-PORT_LINK0-1:0]       s_link_idle;
  logic [NUM_PORTS-1:0]                 s_grant, s_xb_load, s_busy;
  logic [NUM_PORTS-1:0][ENTRY_BITS-1:0] s_grant_entry;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  s_grant_mask;
  logic [NUM_PORTS-1:0]                 s_grant_any;
  logic [3:0]                           s_xb_source;
  logic [TAG_BITS-1:0]                  s_xb_tag;

  always_ff @(posedge clk) begin
    r_req_valid    <= req_valid;
    r_req_mask     <= req_mask;
    r_req_words    <= req_words;
    r_aged_valid   <= aged_valid;
    r_aged_mask    <= aged_mask;
    r_req_entry    <= req_entry;
    r_req_fresh    <= req_fresh;
    r_req_wait     <= req_wait;
    r_dest_up      <= dest_up;
    r_dest_free    <= dest_free;
    r_dest_release <= dest_release;
    r_dest_word    <= dest_word;
    grant          <= s_grant;
    grant_entry    <= s_grant_entry;
    grant_mask     <= s_grant_mask;
    grant_any      <= s_grant_any;
    xb_load        <= s_xb_load;
    xb_source      <= s_xb_source;
    xb_tag         <= s_xb_tag;
    busy           <= s_busy;
    res_holder     <= s_res_holder;
    turn           <= s_turn;
    link_idle      <= s_link_idle;
  end

  scheduler unit (
    .clk(clk), .rst(rst),
    .req_valid(r_req_valid), .req_mask(r_req_mask), .req_words(r_req_words),
    .req_entry(r_req_entry), .req_fresh(r_req_fresh), .req_wait(r_req_wait), .turn(s_turn),
    .aged_valid(r_aged_valid), .aged_mask(r_aged_mask), .res_holder(s_res_holder),
    .dest_up(r_dest_up), .dest_free(r_dest_free), .dest_release(r_dest_release), .dest_word(r_dest_word),
    .grant(s_grant), .grant_entry(s_grant_entry), .grant_mask(s_grant_mask), .grant_any(s_grant_any),
    .xb_load(s_xb_load), .xb_source(s_xb_source), .xb_tag(s_xb_tag), .busy(s_busy), .link_idle(s_link_idle)
  );

endmodule

module ooc_crossbar
  import rtr_pkg::*;
  import core_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                rst_egress,
  input  logic [NUM_PORTS-1:0]                src_valid,
  input  logic [NUM_PORTS-1:0][WORD_BITS-1:0] src_word,
  input  logic [NUM_PORTS-1:0][TAG_BITS-1:0]  src_tag,
  input  logic [NUM_PORTS-1:0]                load,
  input  logic [3:0]                          load_source,
  input  logic [TAG_BITS-1:0]                 load_tag,
  output logic [NUM_PORTS-1:0]                dst_valid,
  output logic [NUM_PORTS-1:0][WORD_BITS-1:0] dst_word,
  output logic [NUM_PORTS-1:0]                dst_taken,
  output logic [NUM_PORTS-1:0]                dst_end
);

  logic [NUM_PORTS-1:0]                r_src_valid, r_load;
  logic [NUM_PORTS-1:0][WORD_BITS-1:0] r_src_word;
  logic [NUM_PORTS-1:0][TAG_BITS-1:0]  r_src_tag;
  logic [3:0]                          r_load_source;
  logic [TAG_BITS-1:0]                 r_load_tag;

  always_ff @(posedge clk) begin
    r_src_valid   <= src_valid;
    r_src_word    <= src_word;
    r_src_tag     <= src_tag;
    r_load        <= load;
    r_load_source <= load_source;
    r_load_tag    <= load_tag;
  end

  crossbar unit (
    .clk(clk), .rst(rst), .rst_egress(rst_egress),
    .src_valid(r_src_valid), .src_word(r_src_word), .src_tag(r_src_tag),
    .load(r_load), .load_source(r_load_source), .load_tag(r_load_tag),
    .dst_valid(dst_valid), .dst_word(dst_word), .dst_taken(dst_taken), .dst_end(dst_end)
  );

endmodule
