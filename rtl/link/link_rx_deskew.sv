// Decoding and deskew of the two receive lanes on the word clock. Both lanes
// carry a comma in the same symbol time of every idle frame, so when one lane
// shows a comma and the other does not, the other lane is behind and its head
// symbol is dropped. Once the commas line up, symbol pairs go out together.
module link_rx_deskew
  import link_pkg::*;
#(
  parameter int WAIT_CYCLES = 8
) (
  input  logic       clk_lw,
  input  logic       rst_lw,

  input  logic [1:0] lane_valid,
  input  logic [9:0] lane_code [2],
  output logic [1:0] lane_pop,

  output logic       pair_valid,
  output sym_pair_t  pair,
  output logic [1:0] pair_error,
  output logic       deskewed,
  output logic       slip
);

  typedef struct packed {
    logic       k;
    logic [7:0] d;
    logic       legal_minus;
    logic       legal_plus;
    logic       balanced;
    logic       comma;
  } head_t;

  function automatic head_t decode(input logic [9:0] code);
    head_t      h;
    logic [8:0] kd;
    kd            = DECODE_TABLE[9 * code +: 9];
    h.k           = kd[8];
    h.d           = kd[7:0];
    h.legal_minus = LEGAL_MINUS[code];
    h.legal_plus  = LEGAL_PLUS[code];
    h.balanced    = BALANCED[code];
    h.comma       = kd == {1'b1, SYM_COM} && (h.legal_minus || h.legal_plus);
    return h;
  endfunction

  // decode stage
  head_t      head [2];
  logic [1:0] head_valid;
  logic [1:0] take;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign lane_pop[l] = lane_valid[l] && (!head_valid[l] || take[l]);

    always_ff @(posedge clk_lw or posedge rst_lw) begin
      if (rst_lw) begin
        head_valid[l] <= 1'b0;
        head[l]       <= '0;
      end else if (lane_pop[l]) begin
        head_valid[l] <= 1'b1;
        head[l]       <= decode(lane_code[l]);
      end else if (take[l]) begin
        head_valid[l] <= 1'b0;
      end
    end
  end

  // pairing
  localparam int WAIT_BITS = $clog2(WAIT_CYCLES + 1);

  logic [WAIT_BITS-1:0] waited;
  logic                 both;
  logic                 commas_match;
  logic                 one_comma;
  logic                 give_up;
  logic                 emit;

  assign both         = &head_valid;
  assign commas_match = head[0].comma && head[1].comma;
  assign one_comma    = head[0].comma != head[1].comma;
  assign give_up      = (head_valid != 2'b00) && !both && waited == WAIT_BITS'(WAIT_CYCLES);
  assign emit         = both && !one_comma && (deskewed || commas_match);

  always_comb begin
    take = 2'b00;
    if (both) begin
      if (one_comma) take = head[0].comma ? 2'b10 : 2'b01;
      else           take = 2'b11;
    end else if (give_up) begin
      take = head_valid;
    end
  end

  // running disparity, resynchronized on a symbol that is legal only for the other one
  logic [1:0] rd;
  logic [1:0] legal;

  always_comb begin
    for (int l = 0; l < 2; l++)
      legal[l] = rd[l] ? head[l].legal_plus : head[l].legal_minus;
  end

  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) begin
      rd         <= '0;
      waited     <= '0;
      deskewed   <= 1'b0;
      slip       <= 1'b0;
      pair_valid <= 1'b0;
      pair       <= '0;
      pair_error <= '0;
    end else begin
      for (int l = 0; l < 2; l++)
        if (take[l]) begin
          if (legal[l] || !(rd[l] ? head[l].legal_minus : head[l].legal_plus))
            rd[l] <= rd[l] ^ !head[l].balanced;
          else
            rd[l] <= !rd[l] ^ !head[l].balanced;
        end

      if (both || head_valid == 2'b00) waited <= '0;
      else if (!give_up)               waited <= waited + 1'b1;
      else                             waited <= '0;

      if (both && commas_match)             deskewed <= 1'b1;
      else if ((both && one_comma) || give_up) deskewed <= 1'b0;
      slip <= deskewed && ((both && one_comma) || give_up);

      // A code that is legal only for the other disparity is taken as sent,
      // because one bit error would otherwise also cost the symbol after it.
      pair_valid <= emit;
      if (emit) begin
        pair <= '{k1: head[1].k, d1: head[1].d, k0: head[0].k, d0: head[0].d};
        for (int l = 0; l < 2; l++)
          pair_error[l] <= !(head[l].legal_minus || head[l].legal_plus);
      end
    end
  end

endmodule
