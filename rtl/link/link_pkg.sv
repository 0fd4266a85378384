// Board link symbols, word formats and coding functions
package link_pkg;

  // control symbols, as {K, byte}
  localparam logic [7:0] SYM_COM = 8'hBC;  // K28.5 comma, opens every idle frame
  localparam logic [7:0] SYM_CRD = 8'h1C;  // K28.0 credit/state word follows
  localparam logic [7:0] SYM_FIL = 8'h5C;  // K28.2 fill inside a frame
  localparam logic [7:0] SYM_SOF = 8'hFB;  // K27.7 start of frame
  localparam logic [7:0] SYM_EOF = 8'hFD;  // K29.7 end of frame
  localparam logic [7:0] SYM_EBD = 8'hFE;  // K30.7 end bad, the frame is discarded

  // link states, also the state field of the credit word
  typedef enum logic [1:0] {
    ST_DOWN  = 2'd0,
    ST_ALIGN = 2'd1,
    ST_UP    = 2'd2
  } link_state_t;

  // credit/state word
  localparam int COUNT_BITS = 8;

  typedef struct packed {
    logic [7:0] charged;  // sender's units charged, frames ended before this word
    logic [7:0] limit;    // receiver's credit limit, its last seen charged count plus free units
    logic [1:0] state;
    logic [5:0] zero;
    logic [7:0] check;    // CRC-8 over the three bytes above
  } credit_word_t;

  // symbol times between credit words inside a frame
  localparam int CREDIT_GAP = 248;

  // one symbol time on both lanes
  typedef struct packed {
    logic       k1;
    logic [7:0] d1;
    logic       k0;
    logic [7:0] d0;
  } sym_pair_t;

  // 8b/10b code tables, written abcdei and fghj with a leftmost
  function automatic logic [5:0] code6_neg(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // fghj for a running disparity of minus, y = 7 primary
  function automatic logic [3:0] code4_neg(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] v);
    int n;
    n = 0;
    for (int i = 0; i < 10; i++) n += int'(v[i]);
    return n;
  endfunction

  // code bit 0 (a) goes on the wire first
  function automatic logic [9:0] wire_order(input logic [5:0] abcdei, input logic [3:0] fghj);
    logic [9:0] code;
    for (int i = 0; i < 6; i++) code[i] = abcdei[5 - i];
    for (int i = 0; i < 4; i++) code[6 + i] = fghj[3 - i];
    return code;
  endfunction

  // rd is 1 for a plus running disparity, and it flips after every code that is not balanced
  function automatic logic [9:0] encode_8b10b(input logic [7:0] d, input logic k, input logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] c6;
    logic [3:0] c4;
    logic       rd6;
    logic       alt7;
    logic [9:0] code;
    x = d[4:0];
    y = d[7:5];

    // K codes are one fixed pattern, inverted for a plus disparity
    if (k) begin
      c6 = (x == 5'd28) ? 6'b001111 : code6_neg(x);
      c4 = (y == 3'd7) ? 4'b1000 : ~code4_neg(y);
      if (y == 3'd1 || y == 3'd2 || y == 3'd5 || y == 3'd6) c4 = code4_neg(y);
      code = wire_order(c6, c4);
      if (rd) code = ~code;
      return code;
    end

    // 5b/6b
    c6 = code6_neg(x);
    if (rd && (ones({4'b0, c6}) != 3 || x == 5'd7)) c6 = ~c6;
    rd6 = (ones({4'b0, c6}) == 3) ? rd : ~rd;

    // 3b/4b
    alt7 = (!rd6 && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
           ( rd6 && (x == 5'd11 || x == 5'd13 || x == 5'd14));
    c4 = (y == 3'd7 && alt7) ? 4'b0111 : code4_neg(y);
    if (rd6 && (ones({6'b0, c4}) != 2 || y == 3'd3)) c4 = ~c4;
    return wire_order(c6, c4);
  endfunction

  // lenient decode to {k, byte}; validity is checked by encoding back
  function automatic logic [8:0] decode_8b10b(input logic [9:0] code);
    logic [5:0] c6;
    logic [3:0] c4;
    logic [4:0] x;
    logic [2:0] y;
    logic       k;
    for (int i = 0; i < 6; i++) c6[5 - i] = code[i];
    for (int i = 0; i < 4; i++) c4[3 - i] = code[6 + i];

    x = 5'd0;
    for (int v = 0; v < 32; v++)
      if (c6 == code6_neg(5'(v)) ||
          ((ones({4'b0, code6_neg(5'(v))}) != 3 || v == 7) && c6 == ~code6_neg(5'(v))))
        x = 5'(v);
    if (c6 == 6'b001111 || c6 == 6'b110000) x = 5'd28;

    // K28 with a plus disparity inverts its fghj
    if (c6 == 6'b110000) c4 = ~c4;
    case (c4)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = 3'd1;
      4'b0101:          y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = 3'd5;
      4'b0110:          y = 3'd6;
      default:          y = 3'd7;
    endcase

    k = (x == 5'd28 && (c6 == 6'b001111 || c6 == 6'b110000)) ||
        ((x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30) && (c4 == 4'b0111 || c4 == 4'b1000));
    return {k, y, x};
  endfunction

  // Coding tables, built at elaboration from the functions above, so that
  // the encoder and decoder are flat lookups in hardware.
  function automatic logic [1023:0] legal_codes(input logic rd);
    logic [1023:0] mask;
    logic [8:0]    kd;
    for (int c = 0; c < 1024; c++) begin
      kd      = decode_8b10b(10'(c));
      mask[c] = encode_8b10b(kd[7:0], kd[8], rd) == 10'(c);
    end
    return mask;
  endfunction

  function automatic logic [9215:0] decode_codes();
    logic [9215:0] table_bits;
    for (int c = 0; c < 1024; c++) table_bits[9 * c +: 9] = decode_8b10b(10'(c));
    return table_bits;
  endfunction

  // encoding tables, indexed by {K, byte}
  function automatic logic [5119:0] encode_codes(input logic rd);
    logic [5119:0] table_bits;
    for (int v = 0; v < 512; v++) table_bits[10 * v +: 10] = encode_8b10b(8'(v), v >= 256, rd);
    return table_bits;
  endfunction

  // symbols whose codes move the running disparity, the same for either one
  function automatic logic [511:0] flipping_symbols();
    logic [511:0] mask;
    for (int v = 0; v < 512; v++) mask[v] = ones(encode_8b10b(8'(v), v >= 256, 1'b0)) != 5;
    return mask;
  endfunction

  localparam logic [5119:0] ENCODE_MINUS = encode_codes(1'b0);
  localparam logic [5119:0] ENCODE_PLUS  = encode_codes(1'b1);
  localparam logic [511:0]  FLIPS        = flipping_symbols();
  localparam logic [1023:0] LEGAL_MINUS  = legal_codes(1'b0);
  localparam logic [1023:0] LEGAL_PLUS   = legal_codes(1'b1);
  localparam logic [9215:0] DECODE_TABLE = decode_codes();

  // CRC-32 with the Ethernet polynomial, reflected, bytes taken from bit 31 down
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] w);
    logic [31:0] c;
    logic        fb;
    c = crc;
    for (int b = 3; b >= 0; b--)
      for (int i = 0; i < 8; i++) begin
        fb = c[0] ^ w[8 * b + i];
        c  = {1'b0, c[31:1]} ^ (fb ? 32'hEDB88320 : 32'h0);
      end
    return c;
  endfunction

  // The same CRC as two 32 x 32 matrices over GF(2), one for the running
  // value and one for the word. Written as one XOR reduction per output bit,
  // it maps to balanced trees instead of the bit-serial chain above.
  function automatic logic [1023:0] crc_matrix(input bit of_word);
    logic [1023:0] matrix;
    logic [31:0]   column;
    for (int j = 0; j < 32; j++) begin
      column = of_word ? crc32_word(32'h0, 32'h1 << j) : crc32_word(32'h1 << j, 32'h0);
      for (int i = 0; i < 32; i++) matrix[32 * i + j] = column[i];
    end
    return matrix;
  endfunction

  localparam logic [1023:0] CRC_STATE_MATRIX = crc_matrix(1'b0);
  localparam logic [1023:0] CRC_WORD_MATRIX  = crc_matrix(1'b1);

  function automatic logic [31:0] crc_advance(input logic [31:0] crc);
    logic [31:0] next;
    for (int i = 0; i < 32; i++) next[i] = ^(crc & CRC_STATE_MATRIX[32 * i +: 32]);
    return next;
  endfunction

  function automatic logic [31:0] crc_term(input logic [31:0] w);
    logic [31:0] term;
    for (int i = 0; i < 32; i++) term[i] = ^(w & CRC_WORD_MATRIX[32 * i +: 32]);
    return term;
  endfunction

  // CRC-8 with polynomial 0x07, zero start, MSB first
  function automatic logic [7:0] crc8_bytes(input logic [23:0] v);
    logic [7:0] c;
    logic       fb;
    c = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      fb = c[7] ^ v[i];
      c  = {c[6:0], 1'b0} ^ (fb ? 8'h07 : 8'h00);
    end
    return c;
  endfunction

  // credit units a packet charges, from its length in bytes
  function automatic logic [7:0] packet_units(input logic [13:0] length);
    return 8'((int'(length) + 4 * 64 - 1) / (4 * 64));
  endfunction

endpackage
