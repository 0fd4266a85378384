// Receive framing on the word clock. Symbol pairs become 32-bit words, and
// the last two words of a frame are held back, because only the end symbol
// tells which word is the CRC and which is the packet's last word. Payload
// words go into the ingress buffer as they leave that delay, and the end
// symbol commits or rolls back the packet. Credit words are taken anywhere.
module link_rx_frame
  import link_pkg::*;
#(
  parameter int PORT = 4,
  parameter int AW   = 13
) (
  input  logic        clk_lw,
  input  logic        rst_lw,

  input  logic        pair_valid,
  input  sym_pair_t   pair,
  input  logic [1:0]  pair_error,
  input  logic        accept,

  output logic        ib_wr_valid,
  output logic [35:0] ib_wr_word,
  output logic        ib_wr_commit,
  output logic [31:0] ib_wr_header,
  output logic        ib_wr_rollback,
  input  logic [AW:0] ib_wr_free_words,
  input  logic        ib_wr_ready,

  output logic        cw_valid,
  output logic [7:0]  cw_charged,
  output logic [7:0]  cw_limit,
  output logic [1:0]  cw_state,

  output logic        ev_committed,
  output logic        ev_crc_error,
  output logic        ev_length_error,
  output logic        ev_frame_error,
  output logic        ev_no_room
);

  localparam int MAX_PACKET_BYTES = 9216;

  // symbol classes, registered with the pair
  function automatic logic control(input sym_pair_t p, input logic [1:0] err, input logic [7:0] code);
    return p.k0 && p.k1 && p.d0 == code && p.d1 == code && err == 2'b00;
  endfunction

  logic      pair_in;
  logic [15:0] pair_at;
  logic      is_data, is_sof, is_eof, is_ebd, is_crd, is_fil;

  // The classes follow the pair every cycle and are read only with pair_in.
  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) pair_in <= 1'b0;
    else        pair_in <= pair_valid;
  end

  always_ff @(posedge clk_lw) begin
    pair_at <= {pair.d0, pair.d1};
    is_data <= !pair.k0 && !pair.k1 && pair_error == 2'b00;
    is_sof  <= control(pair, pair_error, SYM_SOF);
    is_eof  <= control(pair, pair_error, SYM_EOF);
    is_ebd  <= control(pair, pair_error, SYM_EBD);
    is_crd  <= control(pair, pair_error, SYM_CRD);
    is_fil  <= control(pair, pair_error, SYM_FIL);
  end

  // credit word collection
  logic [1:0]  cw_count;
  logic [15:0] cw_high;
  logic        cw_take;
  logic [31:0] cw_word;

  assign cw_take = pair_in && cw_count != 2'd0;
  assign cw_word = {cw_high, pair_at};

  // The state field also shows in the status register, so it keeps its
  // reset. The counts are read only with cw_valid.
  always_ff @(posedge clk_lw) begin
    if (cw_take && is_data) begin
      if (cw_count == 2'd1) begin
        cw_high <= pair_at;
      end else begin
        cw_charged <= cw_word[31:24];
        cw_limit   <= cw_word[23:16];
      end
    end
  end

  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) begin
      cw_count <= '0;
      cw_valid <= 1'b0;
      cw_state <= '0;
    end else begin
      cw_valid <= 1'b0;
      if (cw_take) begin
        if (!is_data) begin
          cw_count <= '0;
        end else if (cw_count == 2'd1) begin
          cw_count <= 2'd2;
        end else begin
          cw_count   <= '0;
          cw_state   <= cw_word[15:14];
          if (cw_word[7:0] == crc8_bytes(cw_word[31:8]) && cw_word[12:8] == 5'd0 &&
              (cw_word[15:14] == ST_ALIGN || cw_word[15:14] == ST_UP))
            cw_valid <= 1'b1;
        end
      end else if (pair_in && is_crd) begin
        cw_count <= 2'd1;
      end
    end
  end

  // a pair that is not part of a credit word
  logic symbol;
  assign symbol = pair_in && !(cw_take && is_data);

  // The buffer's ready is used a cycle late. It only drops for its own reset
  // handshake, which takes the link down and cuts the frame anyway, and for
  // the three cycles after a commit, when no frame can write its first word.
  logic ready;
  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) ready <= 1'b0;
    else        ready <= ib_wr_ready;
  end

  // word assembly and the two-word delay
  logic        half;
  logic [15:0] upper;
  logic        word_done;
  logic [31:0] word;
  logic [31:0] newest, older;
  logic [1:0]  held;
  logic [1:0]  index;
  logic [31:0] crc;
  logic        crc_match;
  logic        match_before;
  logic [10:0] rid;
  logic [13:0] length;
  logic [11:0] payload_left;
  logic        one_left;
  logic        check_room;
  logic        length_bad;
  logic        discard;
  logic        wrote;
  logic        retire;
  logic        in_frame;

  assign word_done = in_frame && symbol && is_data && half;
  assign crc_match = ~crc == newest;
  assign word      = {upper, pair_at};
  assign retire    = word_done && held == 2'd2;

  // Length checks of the word moving into the older place, worked out from
  // the newest word one word ahead. They are used only for header word 0.
  logic        next_length_bad;
  logic        next_one_left;
  logic [11:0] next_payload_left;

  // the older word is the packet's last when exactly one payload word is left
  logic last_ok;
  assign last_ok = held == 2'd2 && !length_bad && !half && index == 2'd3 && one_left;

  // end of frame
  logic        finish;
  logic        finish_crc_ok;
  logic        finish_length_ok;
  logic        finish_no_room;
  logic        finish_wrote;

  logic end_now, abort_now, lost_now;

  assign end_now       = in_frame && symbol && is_eof;
  assign abort_now     = in_frame && symbol && (is_ebd || is_sof || !(is_data || is_fil || is_crd || is_eof));
  assign lost_now      = in_frame && !accept;

  // a start symbol opens a frame, also right after a cut one
  logic start;
  assign start = accept && pair_in && !(cw_take && is_data) && is_sof;

  // frame control
  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) begin
      in_frame        <= 1'b0;
      check_room      <= 1'b0;
      ib_wr_valid     <= 1'b0;
      finish          <= 1'b0;
      ib_wr_commit    <= 1'b0;
      ib_wr_rollback  <= 1'b0;
      ev_committed    <= 1'b0;
      ev_crc_error    <= 1'b0;
      ev_length_error <= 1'b0;
      ev_frame_error  <= 1'b0;
      ev_no_room      <= 1'b0;
    end else begin
      ib_wr_valid     <= 1'b0;
      ib_wr_commit    <= 1'b0;
      ib_wr_rollback  <= 1'b0;
      finish          <= 1'b0;
      check_room      <= 1'b0;
      ev_committed    <= 1'b0;
      ev_crc_error    <= 1'b0;
      ev_length_error <= 1'b0;
      ev_frame_error  <= 1'b0;
      ev_no_room      <= 1'b0;

      // the payload must fit the buffer, checked the cycle after the header word
      if (retire && index == 2'd0) check_room <= 1'b1;

      // two newer words exist, so the older one cannot be the packet's last
      if (retire && index == 2'd3 && !one_left && !discard && !length_bad && (wrote || ready))
        ib_wr_valid <= 1'b1;

      // end symbol: the newest word is the CRC, the older one ends the packet
      if (end_now) begin
        in_frame <= 1'b0;
        finish   <= 1'b1;
        if (last_ok && !discard && (wrote || ready)) ib_wr_valid <= 1'b1;
      end

      // commit or roll back one cycle after the last write
      if (finish) begin
        if (finish_crc_ok && finish_length_ok && !finish_no_room) begin
          ib_wr_commit <= 1'b1;
          ev_committed <= 1'b1;
        end else begin
          ib_wr_rollback  <= finish_wrote;
          ev_crc_error    <= !finish_crc_ok;
          ev_length_error <= finish_crc_ok && !finish_length_ok;
          ev_no_room      <= finish_crc_ok && finish_length_ok && finish_no_room;
        end
      end

      // cut frames
      if (abort_now || lost_now) begin
        in_frame       <= 1'b0;
        ib_wr_rollback <= wrote;
        ev_frame_error <= 1'b1;
      end

      if (start) in_frame <= 1'b1;
    end
  end

  // Frame state. Everything here is loaded at the start symbol or from the
  // words, and read only inside a frame or with the finish strobe, so it
  // needs no reset.
  always_ff @(posedge clk_lw) begin
    // data pairs
    if (in_frame && symbol && is_data) begin
      half <= !half;
      if (!half) upper <= pair_at;
    end

    // The CRC takes the newest word a pair at a time while the next word
    // arrives, so at the end symbol it covers every word before the newest.
    // A lone pair after the last whole word has already gone in, and then
    // the check from before it is the one that counts.
    if (in_frame && symbol && is_data && held != 2'd0) begin
      crc <= crc32_half(crc, half ? newest[15:0] : newest[31:16]);
      if (!half) match_before <= crc_match;
    end

    if (word_done) begin
      newest     <= word;
      older      <= newest;
      if (held != 2'd2) held <= held + 2'd1;
      next_length_bad   <= below(newest[13:0], 14'd13) || !below(newest[13:0], 14'(MAX_PACKET_BYTES + 1));
      next_one_left     <= !below(newest[13:0], 14'd13) && below(newest[13:0], 14'd17);
      // ceil(length / 4) - 3, as length / 4 - 3 with a carry in for a remainder
      next_payload_left <= 12'(({newest[13:2], 1'b1} + {12'hFFD, newest[1:0] != 2'd0}) >> 1);
    end

    if (check_room && {2'b00, payload_left} > 14'(ib_wr_free_words)) discard <= 1'b1;

    // retire the older word into the buffer
    if (retire) begin
      if (index != 2'd3) index <= index + 2'd1;
      if (index == 2'd0) begin
        payload_left <= next_payload_left;
        one_left     <= next_one_left;
        if (next_length_bad) length_bad <= 1'b1;
      end
      if (index == 2'd3) begin
        if (one_left) begin
          length_bad <= 1'b1;
        end else begin
          payload_left <= payload_left - 12'd1;
          one_left     <= payload_left == 12'd2;
          if (!discard && !length_bad) begin
            if (!wrote && !ready) discard <= 1'b1;
            else                  wrote   <= 1'b1;
          end
        end
      end
    end

    if (end_now) begin
      finish_crc_ok    <= held == 2'd2 && (half ? match_before : crc_match);
      finish_length_ok <= last_ok;
      finish_no_room   <= discard || (last_ok && !wrote && !ready);
      finish_wrote     <= wrote || (last_ok && !discard && ready);
    end

    if (start) begin
      half         <= 1'b0;
      held         <= '0;
      index        <= '0;
      crc          <= '1;
      payload_left <= '0;
      one_left     <= 1'b0;
      length_bad   <= 1'b0;
      discard      <= 1'b0;
      wrote        <= 1'b0;
    end
  end

  // Routing ID and length follow the older word until header word 0 has
  // retired, and are read only at the end of the frame.
  always_ff @(posedge clk_lw) begin
    if (index == 2'd0) begin
      rid    <= older[31:21];
      length <= older[13:0];
    end
  end

  // The buffer reads the word only with ib_wr_valid, and the older word is
  // the one written in every case, so the word is loaded each cycle and only
  // its flags depend on the end symbol.
  always_ff @(posedge clk_lw) begin
    ib_wr_word <= {end_now ? {length[1:0], 2'b10} : 4'b0000, older};
  end

  assign ib_wr_header = {rid, 4'(PORT), 3'b000, length};

endmodule
