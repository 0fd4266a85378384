// Board link symbols, word formats and coding functions
package link_pkg;

  // control symbols, as {K, byte}
  localparam logic [7:0] SYM_COM = 8'hBC;  // K28.5 comma, opens three idle frames in four
  localparam logic [7:0] SYM_MRK = 8'h3C;  // K28.1 alignment marker, a comma opening every fourth idle frame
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
    logic       holding;  // receiver's ingress buffer holds words its core has not released
    logic [4:0] zero;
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

  // Sub-block tables for the encoder and decoder in hardware, built at
  // elaboration from the functions above. Each sub-block is looked up on its
  // own few bits and a handful of gates joins them, which is far smaller than
  // a lookup on the whole symbol or code.
  function automatic bit unbalanced(input logic [5:0] c);
    return ones({4'b0, c}) != 3;
  endfunction

  // per 5-bit x: the minus code, and whether a plus disparity inverts it
  function automatic logic [223:0] code6_table();
    logic [223:0] table_bits;
    logic [5:0]   c6;
    for (int x = 0; x < 32; x++) begin
      c6 = code6_neg(5'(x));
      table_bits[7 * x +: 7] = {unbalanced(c6) || x == 7, c6};
    end
    return table_bits;
  endfunction

  localparam logic [223:0] CODE6 = code6_table();

  // x values whose y = 7 takes the alternate fghj after each disparity
  localparam logic [31:0] ALT7_MINUS = (32'h1 << 17) | (32'h1 << 18) | (32'h1 << 20);
  localparam logic [31:0] ALT7_PLUS  = (32'h1 << 11) | (32'h1 << 13) | (32'h1 << 14);

  // y values whose fghj is inverted after a plus disparity, and those unbalanced
  localparam logic [7:0] INVERT4     = 8'b1001_1001;
  localparam logic [7:0] UNBALANCED4 = 8'b1001_0001;

  // {disparity flips, code} for a {K, byte} symbol, the same as encode_8b10b
  function automatic logic [10:0] encode_symbol(input logic [8:0] symbol, input logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic       k;
    logic       k28;
    logic [6:0] entry;
    logic [5:0] c6;
    logic       flips6;
    logic       rd6;
    logic       alt7;
    logic [3:0] c4;
    x     = symbol[4:0];
    y     = symbol[7:5];
    k     = symbol[8];
    k28   = k && x == 5'd28;
    entry = CODE6[7 * x +: 7];

    // 5b/6b, K28 has its own unbalanced code and every K code inverts whole
    c6     = k28 ? 6'b001111 : entry[5:0];
    flips6 = k28 || (entry[6] && x != 5'd7);
    if (rd && (k || entry[6])) c6 = ~c6;
    rd6 = rd ^ flips6;

    // 3b/4b
    alt7 = rd6 ? ALT7_PLUS[x] : ALT7_MINUS[x];
    c4   = (y == 3'd7 && (k || alt7)) ? 4'b0111 : code4_neg(y);
    if (k ? INVERT4[y] ^ rd : INVERT4[y] && rd6) c4 = ~c4;

    return {flips6 ^ UNBALANCED4[y], wire_order(c6, c4)};
  endfunction

  // Decoding in two steps. The first looks up the 6-bit sub-block alone: its
  // x, which disparities it can leave, and which fghj sets it takes. The
  // second checks the fghj against those sets and decodes y.
  typedef struct packed {
    logic [4:0] x;
    logic       valid;      // a sub-block of some symbol, for which alone the flags below hold
    logic       minus;      // leaves a minus disparity, so the fghj is from the minus set
    logic       plus;
    logic       alt_minus;  // A7 (0111) instead of the primary 7 in the minus set
    logic       alt_plus;   // A7 (1000) in the plus set
    logic       k7;         // K23, K27, K29 or K30, which add A7 as K.7
    logic       k28;
    logic [3:0] fghj;
  } code_split_t;

  function automatic logic [703:0] split6_table();
    logic [703:0] table_bits;
    logic [5:0]   c6;
    logic [10:0]  entry;
    bit           k7;
    // a sub-block of no symbol takes its own abcde as x, which is never read
    // and happens to need the fewest LUTs
    for (int c = 0; c < 64; c++)
      table_bits[11 * c +: 11] = {c[1], c[2], c[3], c[4], c[5], 6'b0};
    for (int x = 0; x < 32; x++) begin
      c6 = code6_neg(5'(x));
      k7 = x == 23 || x == 27 || x == 29 || x == 30;
      entry = {5'(x), 1'b0, 1'b0, ALT7_MINUS[x], ALT7_PLUS[x], k7, 1'b0};
      // the minus code, a balanced one also serving a plus disparity
      entry[5] = !unbalanced(c6);
      entry[4] = unbalanced(c6) || x != 7;
      table_bits[11 * int'(c6) +: 11] = entry;
      // the plus code where it differs
      if (unbalanced(c6) || x == 7) begin
        c6       = ~c6;
        entry[5] = x != 7;
        entry[4] = x == 7;
        table_bits[11 * int'(c6) +: 11] = entry;
      end
    end
    table_bits[11 * 6'b001111 +: 11] = {5'd28, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
    table_bits[11 * 6'b110000 +: 11] = {5'd28, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1};
    return table_bits;
  endfunction

  localparam logic [703:0] SPLIT6 = split6_table();

  // The flags matter only for a sub-block of some symbol, and alt_minus and
  // alt_plus only on their own side, so each is looked up on the few bits
  // that tell those sub-blocks apart: c to i, or d to i with the count of
  // ones in abcd (two, or one). Any other sub-block reads whatever entry its
  // bits pick, and its valid flag, from SPLIT6, makes the code illegal.
  function automatic logic [1:0] ones_abcd(input logic [3:0] abcd);
    int n;
    n = int'(abcd[3]) + int'(abcd[2]) + int'(abcd[1]) + int'(abcd[0]);
    return {n == 2, n == 1};
  endfunction

  function automatic bit valid6(input int c);
    return SPLIT6[11 * c + 5] || SPLIT6[11 * c + 4];
  endfunction

  // {minus, plus} at {d, e, i, two ones, one one}
  function automatic logic [63:0] side_table();
    logic [63:0] table_bits;
    table_bits = '0;
    for (int c = 0; c < 64; c++)
      if (valid6(c)) table_bits[2 * int'({3'(c), ones_abcd(4'(c >> 2))}) +: 2] = SPLIT6[11 * c + 4 +: 2];
    return table_bits;
  endfunction

  // SPLIT6 bit `flag` at {c, d, e, i}, from the sub-blocks with bit `need` set
  function automatic logic [15:0] flag_table(input int flag, input int need);
    logic [15:0] table_bits;
    table_bits = '0;
    for (int c = 0; c < 64; c++)
      if (SPLIT6[11 * c + need]) table_bits[c % 16] = SPLIT6[11 * c + flag];
    return table_bits;
  endfunction

  // k7 at {e, two ones, one one}
  function automatic logic [7:0] k7_table();
    logic [7:0] table_bits;
    table_bits = '0;
    for (int c = 0; c < 64; c++)
      if (valid6(c)) table_bits[int'({1'(c >> 1), ones_abcd(4'(c >> 2))})] = SPLIT6[11 * c + 1];
    return table_bits;
  endfunction

  localparam logic [63:0] SIDES     = side_table();
  localparam logic [15:0] ALT_MINUS = flag_table(3, 5);
  localparam logic [15:0] ALT_PLUS  = flag_table(2, 4);
  localparam logic [15:0] K28       = flag_table(0, 5) | flag_table(0, 4);
  localparam logic [7:0]  K7        = k7_table();

  function automatic code_split_t decode_split(input logic [9:0] code);
    logic [5:0]  c6;
    logic [3:0]  c4;
    logic [6:0]  entry;
    logic [4:0]  side;
    code_split_t split;
    for (int i = 0; i < 6; i++) c6[5 - i] = code[i];
    for (int i = 0; i < 4; i++) c4[3 - i] = code[6 + i];
    entry                     = SPLIT6[11 * c6 + 4 +: 7];
    side                      = {c6[2:0], ones_abcd(c6[5:2])};
    split.x                   = entry[6:2];
    split.valid               = entry[1] || entry[0];
    {split.minus, split.plus} = SIDES[2 * side +: 2];
    split.alt_minus           = ALT_MINUS[c6[3:0]];
    split.alt_plus            = ALT_PLUS[c6[3:0]];
    split.k28                 = K28[c6[3:0]];
    split.k7                  = K7[{c6[1], ones_abcd(c6[5:2])}];
    split.fghj                = c4;
    return split;
  endfunction

  // {legal, K, byte}, the same as decode_8b10b for a code legal for either
  // disparity, and zero for any other
  function automatic logic [9:0] decode_join(input code_split_t split);
    logic [3:0] f;
    logic       in_minus;
    logic       in_plus;
    logic       legal;
    logic       k;
    logic [2:0] y;
    f = split.fghj;
    in_minus = f == 4'b1011 || f == 4'b1001 || f == 4'b0101 || f == 4'b1100 || f == 4'b1101 ||
               f == 4'b1010 || f == 4'b0110 || (f == 4'b1110 && !split.alt_minus) ||
               (f == 4'b0111 && (split.alt_minus || split.k7));
    in_plus  = f == 4'b0100 || f == 4'b1001 || f == 4'b0101 || f == 4'b0011 || f == 4'b0010 ||
               f == 4'b1010 || f == 4'b0110 || (f == 4'b0001 && !split.alt_plus) ||
               (f == 4'b1000 && (split.alt_plus || split.k7));
    legal = split.valid && ((split.minus && in_minus) || (split.plus && in_plus));
    k     = split.k28 || (split.k7 && (f == 4'b0111 || f == 4'b1000));

    // K28 with a plus disparity inverts its fghj
    if (split.k28 && split.minus) f = ~f;
    case (f)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = 3'd1;
      4'b0101:          y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = 3'd5;
      4'b0110:          y = 3'd6;
      default:          y = 3'd7;
    endcase
    return {legal, {k, y, split.x} & {9{legal}}};
  endfunction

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

  // The same CRC over one byte, and over one 16-bit symbol pair, bits 15:8
  // first. The framers take a word as two pairs, which halves the XOR trees
  // of a whole-word update, and the transmit framer takes each pair a byte
  // at a time.
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] b);
    logic [31:0] c;
    logic        fb;
    c = crc;
    for (int i = 0; i < 8; i++) begin
      fb = c[0] ^ b[i];
      c  = {1'b0, c[31:1]} ^ (fb ? 32'hEDB88320 : 32'h0);
    end
    return c;
  endfunction

  function automatic logic [31:0] crc32_half(input logic [31:0] crc, input logic [15:0] h);
    return crc32_byte(crc32_byte(crc, h[15:8]), h[7:0]);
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

  // Small adders and comparisons with a constant, written out bit by bit.
  // Synthesis would give each one a carry chain, and a short chain costs
  // more in packing than the few LUTs of the same logic.
  function automatic logic [13:0] increment(input logic [13:0] value, input logic carry);
    logic [13:0] sum;
    for (int i = 0; i < 14; i++) begin
      sum[i] = value[i] ^ carry;
      carry  = carry & value[i];
    end
    return sum;
  endfunction

  // value < bound, for a constant bound
  function automatic logic below(input logic [13:0] value, input logic [13:0] bound);
    logic less;
    logic equal;
    less  = 1'b0;
    equal = 1'b1;
    for (int i = 13; i >= 0; i--) begin
      less  = less | (equal & bound[i] & !value[i]);
      equal = equal & (bound[i] == value[i]);
    end
    return less;
  endfunction

  // Maximal-length LFSR taps for 2 to 16 bits, bit t - 1 for tap t. A timer
  // that only runs up from a clear and is compared with constants can count
  // in an LFSR, which takes no carry chain.
  function automatic logic [15:0] lfsr_taps(input int bits);
    case (bits)
      2:       return 16'h0003;
      3:       return 16'h0006;
      4:       return 16'h000C;
      5:       return 16'h0014;
      6:       return 16'h0030;
      7:       return 16'h0060;
      8:       return 16'h00B8;
      9:       return 16'h0110;
      10:      return 16'h0240;
      11:      return 16'h0500;
      12:      return 16'h0829;
      13:      return 16'h100D;
      14:      return 16'h2015;
      15:      return 16'h6000;
      default: return 16'hD008;
    endcase
  endfunction

  function automatic logic [15:0] lfsr_next(input logic [15:0] state, input logic [15:0] taps);
    return {state[14:0], ^(state & taps)};
  endfunction

  // the state of a cleared LFSR after a number of steps, for the comparisons
  function automatic logic [15:0] lfsr_after(input int bits, input int steps);
    logic [15:0] state;
    state = 16'h0001;
    for (int i = 0; i < steps; i++) state = lfsr_next(state, lfsr_taps(bits)) & 16'((1 << bits) - 1);
    return state;
  endfunction

  // credit units a packet charges, ceil(length / 256), from its length in bytes
  function automatic logic [7:0] packet_units(input logic [13:0] length);
    return 8'(increment(14'(length[13:8]), length[7:0] != 8'd0));
  endfunction

endpackage
