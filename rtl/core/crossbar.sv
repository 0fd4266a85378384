// Crossbar of 13 ports by 36-bit words with the transfer tag. A word is
// registered at its source, after each destination's multiplexer and at the
// destination, where only words from the granted source with the granted
// tag are taken. A source marks an idle cycle with tag 15.
module crossbar
  import rtr_pkg::*;
  import core_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic [NUM_PORTS-1:0]                 src_valid,
  input  logic [NUM_PORTS-1:0][WORD_BITS-1:0]  src_word,
  input  logic [NUM_PORTS-1:0][TAG_BITS-1:0]   src_tag,

  // set-up from the scheduler, for every destination of a grant
  input  logic [NUM_PORTS-1:0]                 load,
  input  logic [3:0]                           load_source,
  input  logic [TAG_BITS-1:0]                  load_tag,

  output logic [NUM_PORTS-1:0]                 dst_valid,
  output logic [NUM_PORTS-1:0][WORD_BITS-1:0]  dst_word,
  output logic [NUM_PORTS-1:0]                 dst_end
);

  localparam int NP = NUM_PORTS;
  localparam int XW = TAG_BITS + WORD_BITS;
  localparam logic [TAG_BITS-1:0] IDLE = '1;

  typedef logic [NP-1:0] vec_t;

  // source stage
  logic [NP-1:0][XW-1:0] src_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int s = 0; s < NP; s++) src_q[s] <= {IDLE, {WORD_BITS{1'b0}}};
    end else begin
      for (int s = 0; s < NP; s++)
        src_q[s] <= {src_valid[s] ? src_tag[s] : IDLE, src_word[s]};
    end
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
        select[d]       <= '0;
        select_index[d] <= '0;
        want_tag[d]     <= '0;
        active[d]       <= 1'b0;
        mux_q[d]        <= '0;
        mux_from[d]     <= '0;
        mux_any[d]      <= 1'b0;
        dst_valid[d]    <= 1'b0;
        dst_word[d]     <= '0;
        dst_end[d]      <= 1'b0;
      end else begin
        if (load[d]) begin
          select[d]       <= one_hot(load_source);
          select_index[d] <= load_source;
          want_tag[d]     <= load_tag;
          active[d]       <= 1'b1;
        end else if (take[d] && mux_q[d][BIT_EOP]) begin
          active[d] <= 1'b0;
        end

        mux_q[d]    <= picked;
        mux_from[d] <= select_index[d];
        mux_any[d]  <= |select[d];

        dst_valid[d] <= take[d];
        dst_word[d]  <= mux_q[d][WORD_BITS-1:0];
        dst_end[d]   <= take[d] && mux_q[d][BIT_EOP];
      end
    end
  end

endmodule
