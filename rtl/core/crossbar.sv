// Crossbar of 13 ports by 36-bit words with the transfer tag. Each
// destination's multiplexer is cut into four partial multiplexers, one per
// group of sources (Ethernet, left links, right links, control), whose
// registered outputs are then ORed and registered again, and the word is
// registered once more at the destination, where only words from the granted
// source with the granted tag are taken. A source marks an idle cycle with
// tag 15. The destination registers that leave the core drive nothing else,
// and the scheduler takes its own copies of the strobes (dst_taken, dst_end).
module crossbar
  import rtr_pkg::*;
  import core_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  // a reset copy of their own for the egress strobes
  input  logic                                 rst_egress,

  input  logic [NUM_PORTS-1:0]                 src_valid,
  input  logic [NUM_PORTS-1:0][WORD_BITS-1:0]  src_word,
  input  logic [NUM_PORTS-1:0][TAG_BITS-1:0]   src_tag,

  // set-up from the scheduler, for every destination of a grant
  input  logic [NUM_PORTS-1:0]                 load,
  input  logic [3:0]                           load_source,
  input  logic [TAG_BITS-1:0]                  load_tag,

  // to the egress buffers
  output logic [NUM_PORTS-1:0]                 dst_valid,
  output logic [NUM_PORTS-1:0][WORD_BITS-1:0]  dst_word,

  // to the scheduler
  output logic [NUM_PORTS-1:0]                 dst_taken,
  output logic [NUM_PORTS-1:0]                 dst_end
);

  localparam int NP = NUM_PORTS;
  localparam int XW = TAG_BITS + WORD_BITS;
  localparam logic [TAG_BITS-1:0] IDLE = '1;

  typedef logic [NP-1:0] vec_t;

  // Source groups by the side of the die their ports sit on. A partial
  // multiplexer depends only on its own group's words, so it can be placed
  // near those ports, and the 520 source bits no longer meet in one block
  // whose inputs the local routing cannot carry.
  localparam int GROUPS = 4;

  function automatic int group_first(input int group);
    case (group)
      0:       return 0;
      1:       return 4;
      2:       return 7;
      3:       return 10;
      default: return 13;
    endcase
  endfunction

  if (group_first(1) != 4) begin : g_group_check
    $error("crossbar: the Ethernet group's multiplexer takes exactly four sources");
  end

  logic [XW-1:0] src_marked [NP];

`ifndef SYNTHESIS
  vec_t                         valid_before;
  logic [NP-1:0][TAG_BITS-1:0] tag_before;

  always @(posedge clk) begin
    valid_before <= src_valid;
    tag_before   <= src_tag;
  end
`endif

  for (genvar s = 0; s < NP; s++) begin : g_source
    assign src_marked[s] = {src_valid[s] ? src_tag[s] : IDLE, src_word[s]};
  end

  // destination set-up
  vec_t       select [NP];
  vec_t       select_eth;
  logic [3:0] select_index [NP];
  logic [TAG_BITS-1:0] want_tag [NP];
  vec_t       active;

  // multiplexer stage
  logic [XW-1:0] mux_q [NP];
  logic [1:0]    recent_load [NP];
  vec_t          take;

  for (genvar d = 0; d < NP; d++) begin : g_dest
    logic [XW-1:0] part_q [GROUPS];

    // The partial stage takes the place of the old source register, so a
    // word still reaches mux_q two cycles after it leaves its engine. It
    // applies the select a cycle earlier than the old multiplexer did, which
    // is safe because the set-up is in place at least three cycles before a
    // transfer's first word leaves its engine (core.sv). No reset is needed,
    // since take needs active.
    //
    // The Ethernet group takes the low bits of the source index through
    // slice multiplexers, and its register clears while no Ethernet source
    // is selected, which a synchronous reset does at no LUT cost. The
    // three-source groups keep their AND-OR, which takes two LUT4 per bit,
    // as a slice multiplexer would.
    logic [XW-1:0] eth_pick;

    mux4_slice #(.WIDTH(XW)) eth_mux (
      .in0(src_marked[0]), .in1(src_marked[1]), .in2(src_marked[2]), .in3(src_marked[3]),
      .sel(select_index[d][1:0]), .out(eth_pick)
    );

    always_ff @(posedge clk) begin
      if (select_eth[d]) part_q[0] <= eth_pick;
      else               part_q[0] <= '0;
    end

    for (genvar g = 1; g < GROUPS; g++) begin : g_group
      always_ff @(posedge clk) begin
        logic [XW-1:0] merged;
        merged = '0;
        for (int s = 0; s < NP; s++)
          if (s >= group_first(g) && s < group_first(g + 1))
            merged = merged | (select[d][s] ? src_marked[s] : '0);
        part_q[g] <= merged;
      end
    end


`ifndef SYNTHESIS
    // the set-up must lead the transfer's first word, in the load cycle and
    // the one before, whose words take does not look at
    always @(posedge clk) begin
      if (!rst && load[d] && (src_valid[load_source] && src_tag[load_source] == load_tag ||
                              valid_before[load_source] && tag_before[load_source] == load_tag))
        $error("crossbar: a word for destination %0d left source %0d before its set-up", d, load_source);
    end
`endif

    // For two cycles after a load, mux_q still holds words that the old
    // select picked, so take waits them out. A transfer's first word leaves
    // its engine at least three cycles after the set-up is in place, so none
    // of its words is in those two.
    assign take[d] = active[d] && recent_load[d] == 2'b00 && mux_q[d][XW-1 -: TAG_BITS] == want_tag[d];

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        select[d]      <= '0;
        select_eth[d]  <= 1'b0;
        active[d]      <= 1'b0;
        dst_taken[d]   <= 1'b0;
        dst_end[d]     <= 1'b0;
        recent_load[d] <= '0;
      end else begin
        recent_load[d] <= {recent_load[d][0], load[d]};

        if (load[d]) begin
          select[d]     <= one_hot(load_source);
          select_eth[d] <= load_source < 4'(group_first(1));
          active[d]     <= 1'b1;
        end else if (take[d] && mux_q[d][BIT_EOP]) begin
          active[d] <= 1'b0;
        end

        dst_taken[d] <= take[d];
        dst_end[d]   <= take[d] && mux_q[d][BIT_EOP];
      end
    end

    // no reset, since take needs active, which the reset clears
    always_ff @(posedge clk) begin
      if (load[d]) begin
        want_tag[d]     <= load_tag;
        select_index[d] <= load_source;
      end
      mux_q[d] <= part_q[0] | part_q[1] | part_q[2] | part_q[3];
    end

    // Egress copy of the strobe, which can be placed at the egress. Its own
    // reset keeps Yosys from merging it with dst_taken, which a keep
    // attribute does not. The word needs no reset, since every egress reads
    // it only with the strobe.
    always_ff @(posedge clk or posedge rst_egress) begin
      if (rst_egress) dst_valid[d] <= 1'b0;
      else            dst_valid[d] <= take[d];
    end

    always_ff @(posedge clk) dst_word[d] <= mux_q[d][WORD_BITS-1:0];
  end

endmodule
