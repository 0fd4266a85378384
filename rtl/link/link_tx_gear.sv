// 8b/10b encoding and 10:4 gearing of both transmit lanes. Two symbols per
// lane leave in every five word-clock cycles. The framer is asked for the next
// symbol pair three cycles before its first bits go out, and one encoder
// takes lane 0 and then lane 1 in the two cycles that the pair is held.
module link_tx_gear
  import link_pkg::*;
(
  input  logic      clk_lw,
  input  logic      rst_lw,
  output logic      request,
  input  sym_pair_t pair,
  output logic [3:0] tx_bits0,
  output logic [3:0] tx_bits1
);

  logic [2:0] phase;
  logic [1:0] encode;

  // framer registers at phases 2 and 4, encoder at 3 and 0 for lane 0 and at
  // 4 and 1 for lane 1, gearbox loads at 0 and 2, and the strobes are
  // registered a phase ahead
  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) begin
      phase   <= '0;
      request <= 1'b0;
      encode  <= '0;
    end else begin
      phase   <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
      request <= phase == 3'd1 || phase == 3'd3;
      encode  <= {phase == 3'd3 || phase == 3'd0, phase == 3'd2 || phase == 3'd4};
    end
  end

  logic [1:0]  rd;
  logic [9:0]  code [2];
  logic [7:0]  rest [2];
  logic [3:0]  bits [2];
  logic [8:0]  symbol;
  logic        symbol_rd;
  logic [10:0] coded;

  assign symbol    = encode[1] ? {pair.k1, pair.d1} : {pair.k0, pair.d0};
  assign symbol_rd = encode[1] ? rd[1] : rd[0];
  assign coded     = encode_symbol(symbol, symbol_rd);

  for (genvar l = 0; l < 2; l++) begin : g_lane
    always_ff @(posedge clk_lw or posedge rst_lw) begin
      if (rst_lw) begin
        rd[l]   <= 1'b0;
        code[l] <= '0;
        rest[l] <= '0;
        bits[l] <= '0;
      end else begin
        if (encode[l]) begin
          rd[l]   <= rd[l] ^ coded[10];
          code[l] <= coded[9:0];
        end

        // bits left over: 6, 2, 8, 4, 0 after phases 0 to 4
        case (phase)
          3'd0: begin bits[l] <= code[l][3:0]; rest[l] <= {2'b00, code[l][9:4]}; end
          3'd1: begin bits[l] <= rest[l][3:0]; rest[l] <= {6'b0, rest[l][5:4]}; end
          3'd2: begin bits[l] <= {code[l][1:0], rest[l][1:0]}; rest[l] <= code[l][9:2]; end
          default: begin bits[l] <= rest[l][3:0]; rest[l] <= {4'b0, rest[l][7:4]}; end
        endcase
      end
    end
  end

  assign tx_bits0 = bits[0];
  assign tx_bits1 = bits[1];

endmodule
