// Exhaustive checks of the link's 8b/10b and CRC functions
module tb_coding;
  import link_pkg::*;

  localparam logic [7:0] K_USED [7] = '{SYM_COM, SYM_MRK, SYM_CRD, SYM_FIL, SYM_SOF, SYM_EOF, SYM_EBD};
  localparam logic [7:0] K_ALL [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                                        8'hF7, 8'hFB, 8'hFD, 8'hFE};

  int errors = 0;
  int checks = 0;

  task automatic fail(input string msg);
    errors++;
    if (errors < 20) $display("FAIL %s", msg);
  endtask

  // symbol list: 256 data bytes, then the K codes
  function automatic logic [8:0] symbol(input int i, input bit all_k);
    if (i < 256) return {1'b0, 8'(i)};
    return {1'b1, all_k ? K_ALL[i - 256] : K_USED[i - 256]};
  endfunction

  function automatic bit is_comma(input logic [9:0] w);
    return (w[6:0] == 7'b1111100) || (w[6:0] == 7'b0000011);
  endfunction

  initial begin
    logic [9:0]  e, e2;
    logic        rd_after;
    logic [8:0]  s, s2, dk;
    logic [19:0] pair;
    int          n_valid [2];
    logic [31:0] crc;

    // round trip, disparity and run length
    for (int i = 0; i < 268; i++)
      for (int rd = 0; rd < 2; rd++) begin
        s = symbol(i, 1);
        e = encode_8b10b(s[7:0], s[8], 1'(rd));
        dk = decode_8b10b(e);
        checks++;
        if (dk != s) fail($sformatf("round trip %h rd %0d code %b gives %h", s, rd, e, dk));
        case (ones(e))
          5: ;
          6: if (rd != 0) fail($sformatf("plus code on a plus disparity for %h", s));
          4: if (rd != 1) fail($sformatf("minus code on a minus disparity for %h", s));
          default: fail($sformatf("bad weight for %h", s));
        endcase
        // the 6b and 4b sub-blocks also keep the disparity within one
        if (ones({4'b0, e[5:0]}) != 3 && ones({4'b0, e[5:0]}) != ((rd != 0) ? 2 : 4))
          fail($sformatf("6b sub-block weight for %h", s));
      end

    // K28.5 minus is 001111 1010, D21.5 and D10.2 alternate
    e = encode_8b10b(8'hBC, 1'b1, 1'b0);
    if (e != 10'h17C) fail($sformatf("K28.5 is %b", e));
    e = encode_8b10b(8'hB5, 1'b0, 1'b0);
    if (e != 10'b0101010101) fail($sformatf("D21.5 is %b", e));
    e = encode_8b10b(8'h4A, 1'b0, 1'b1);
    if (e != 10'b1010101010) fail($sformatf("D10.2 is %b", e));

    // exactly 268 codes are legal for each running disparity
    n_valid = '{0, 0};
    for (int c = 0; c < 1024; c++)
      for (int rd = 0; rd < 2; rd++) begin
        dk = decode_8b10b(10'(c));
        e = encode_8b10b(dk[7:0], dk[8], 1'(rd));
        if (e == 10'(c)) n_valid[rd]++;
      end
    checks++;
    if (n_valid[0] != 268 || n_valid[1] != 268)
      fail($sformatf("legal code count %0d %0d", n_valid[0], n_valid[1]));

    // a comma appears only at the start of K28.5 and K28.1 among the symbols we send
    for (int i = 0; i < 263; i++)
      for (int rd = 0; rd < 2; rd++)
        for (int j = 0; j < 263; j++) begin
          s = symbol(i, 0);
          s2 = symbol(j, 0);
          e = encode_8b10b(s[7:0], s[8], 1'(rd));
          rd_after = 1'(rd) ^ (ones(e) != 5);
          e2 = encode_8b10b(s2[7:0], s2[8], rd_after);
          pair = {e2, e};
          for (int off = 1; off < 10; off++)
            if (is_comma(10'(pair >> off))) fail($sformatf("comma at %0d in %h %h", off, s, s2));
          checks++;
          if (is_comma(e) != (s == {1'b1, SYM_COM} || s == {1'b1, SYM_MRK})) fail($sformatf("comma flag on %h", s));
        end

    // CRC-32 of "12345678" and CRC-8 of 12 34 56
    crc = crc32_word(crc32_word(32'hFFFFFFFF, 32'h31323334), 32'h35363738);
    checks++;
    if (~crc != 32'h9AE0DAAF) fail($sformatf("crc32 %h", ~crc));
    checks++;
    if (crc8_bytes(24'h123456) != 8'h7C) fail($sformatf("crc8 %h", crc8_bytes(24'h123456)));

    // the CRC a pair at a time against the whole-word one
    for (int i = 0; i < 2000; i++) begin
      logic [31:0] c, w;
      c = $urandom;
      w = $urandom;
      checks++;
      if (crc32_half(crc32_half(c, w[31:16]), w[15:0]) != crc32_word(c, w))
        fail($sformatf("crc by pairs at %h %h", c, w));
    end

    // the hardware encoder on every symbol, used or not, and both disparities
    for (int v = 0; v < 512; v++)
      for (int rd = 0; rd < 2; rd++) begin
        logic [10:0] got;
        logic        flips;
        got   = encode_symbol(9'(v), 1'(rd));
        e     = encode_8b10b(8'(v), v >= 256, 1'(rd));
        flips = ones(encode_8b10b(8'(v), v >= 256, 1'b0)) != 5;
        checks++;
        if (got != {flips, e}) fail($sformatf("encoder for %h rd %0d gives %b, expected %b", v, rd, got, {flips, e}));
      end

    // the hardware decoder on every code: a code legal for either disparity
    // decodes as the function does, and any other is flagged and gives zero
    for (int c = 0; c < 1024; c++) begin
      logic [9:0] got;
      logic       legal;
      dk    = decode_8b10b(10'(c));
      legal = encode_8b10b(dk[7:0], dk[8], 1'b0) == 10'(c) || encode_8b10b(dk[7:0], dk[8], 1'b1) == 10'(c);
      got   = decode_join(decode_split(10'(c)));
      checks++;
      if (got != {legal, dk & {9{legal}}})
        fail($sformatf("decoder for %b gives %b, expected %b", 10'(c), got, {legal, dk & {9{legal}}}));
    end

    // every code against the C++ reference model's encoder
    begin
      string path;
      int    fd, rd, k, value, code, compared;
      compared = 0;
      if ($value$plusargs("reference=%s", path)) begin
        fd = $fopen(path, "r");
        if (fd == 0) fail("cannot open the reference code list");
        else begin
          while ($fscanf(fd, "%d %d %d %d", rd, k, value, code) == 4) begin
            compared++;
            e = encode_8b10b(8'(value), k != 0, rd != 0);
            if (int'(e) != code) fail($sformatf("reference differs for k %0d byte %h rd %0d: %b, reference %b",
                                               k, value, rd, e, 10'(code)));
          end
          $fclose(fd);
        end
      end
      checks++;
      if (compared != 536) fail($sformatf("%0d reference codes compared, expected 536", compared));
    end

    // units per packet
    checks++;
    if (packet_units(14'd12) != 1 || packet_units(14'd256) != 1 || packet_units(14'd257) != 2 ||
        packet_units(14'd9216) != 36) fail("packet_units");

    if (errors == 0) $display("tb_coding: %0d checks passed", checks);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end
endmodule
