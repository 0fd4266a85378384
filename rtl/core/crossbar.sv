// Crossbar of 13 ports by 36-bit words with the transfer tag. A word is
// registered at its source, after each destination's multiplexer and at the
// destination, where only words from the granted source with the granted
// tag are taken. A source marks an idle cycle with tag 15. The destination
// registers that leave the core drive nothing else, and the scheduler takes
// its own copies of the strobes (dst_taken, dst_end).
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

  // Source stage, without reset because no destination is active before its
  // first set-up. Yosys turns the idle tag and the engines' abort word into
  // synchronous sets and resets here, a control set per source.
  logic [NP-1:0][XW-1:0] src_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < NP; s++)
      src_q[s] <= {src_valid[s] ? src_tag[s] : IDLE, src_word[s]};
  end

  // destination set-up
  vec_t       select [NP];
  logic [3:0] select_index [NP];
  logic [TAG_BITS-1:0] want_tag [NP];
  vec_t       active;

  // multiplexer stage
  logic [XW-1:0] mux_q [NP];
  logic [3:0]    mux_from [NP];
  vec_t          mux_any;
  vec_t          take;

  for (genvar d = 0; d < NP; d++) begin : g_dest
    logic [XW-1:0] picked;

    always_comb begin
      picked = '0;
      for (int s = 0; s < NP; s++)
        picked = picked | (select[d][s] ? src_q[s] : '0);
    end

    assign take[d] = active[d] && mux_any[d] && mux_from[d] == select_index[d] &&
                     mux_q[d][XW-1 -: TAG_BITS] == want_tag[d];

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        select[d]    <= '0;
        active[d]    <= 1'b0;
        dst_taken[d] <= 1'b0;
        dst_end[d]   <= 1'b0;
      end else begin
        if (load[d]) begin
          select[d] <= one_hot(load_source);
          active[d] <= 1'b1;
        end else if (take[d] && mux_q[d][BIT_EOP]) begin
          active[d] <= 1'b0;
        end

        dst_taken[d] <= take[d];
        dst_end[d]   <= take[d] && mux_q[d][BIT_EOP];
      end
    end

    // No reset, since take needs active, which the reset clears. The index
    // is compared only while mux_any shows a select that was loaded.
    always_ff @(posedge clk) begin
      if (load[d]) begin
        want_tag[d]     <= load_tag;
        select_index[d] <= load_source;
      end
      mux_q[d]    <= picked;
      mux_from[d] <= select_index[d];
      mux_any[d]  <= |select[d];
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
