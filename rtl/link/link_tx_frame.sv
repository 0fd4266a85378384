// Transmit framing on the word clock, one symbol pair per request from the
// gearbox. Between frames it sends idle frames (comma, credit symbol and the
// credit word), every fourth with the alignment marker as its comma.
// A frame starts only when the credit covers the whole packet,
// then words come from the cut-through egress FIFO with fill symbols when it
// runs dry, and a credit word is inserted between words every 248 symbol times.
module link_tx_frame
  import link_pkg::*;
(
  input  logic        clk_lw,
  input  logic        rst_lw,
  input  logic        request,
  output sym_pair_t   pair,

  input  logic        eb_rd_valid,
  input  logic [33:0] eb_rd_word,
  output logic        eb_rd_ready,

  input  logic        clear,
  input  logic        send_frames,
  input  logic        discard,
  input  logic [1:0]  state,
  input  logic [7:0]  limit,
  input  logic [7:0]  rx_limit,
  input  logic        holding,
  output logic [7:0]  charged,
  output logic [7:0]  credit_left,
  output logic        waiting_credit,

  output logic        ev_sent,
  output logic        ev_discard
);

  typedef enum logic [3:0] {
    S_IDLE, S_CRD, S_CW_HIGH, S_CW_LOW, S_DATA_HIGH, S_DATA_LOW, S_CRC_HIGH, S_CRC_LOW, S_END
  } tx_state_t;

  function automatic sym_pair_t control(input logic [7:0] code);
    return {1'b1, code, 1'b1, code};
  endfunction

  function automatic sym_pair_t data(input logic [15:0] bytes);
    return {1'b0, bytes[7:0], 1'b0, bytes[15:8]};
  endfunction

  tx_state_t   st;
  logic [7:0]  ended;
  logic        in_frame;
  tx_state_t   resume;
  logic [15:0] low_half;
  logic        first;
  logic        last_word;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        first_byte;
  logic        second_byte;
  credit_word_t cw_word;
  logic [7:0]  units;
  logic [7:0]  since;
  logic        gap_due;
  logic [1:0]  idles;

  // Head register in front of the egress FIFO with a spare word behind it,
  // so every decision below starts from flip-flops and the FIFO's ready is
  // the spare's empty flag. Each word carries its packet units, worked out
  // before the stage.
  logic        head_valid;
  logic [33:0] head;
  logic [7:0]  head_units;
  logic        consume;
  logic        head_load;

  skid_register #(.WIDTH(42)) input_stage (
    .clk(clk_lw), .rst(rst_lw),
    .in_valid(eb_rd_valid), .in_data({packet_units(eb_rd_word[13:0]), eb_rd_word}), .in_ready(eb_rd_ready),
    .out_valid(head_valid), .out_data({head_units, head}), .out_ready(consume), .out_load(head_load)
  );

  logic head_sop, head_eop, head_abort, head_start;

  assign head_sop   = head[32];
  assign head_eop   = head[33];
  assign head_abort = head_sop && head_eop;
  assign head_start = head_valid && head_sop && !head_eop;

  // Credit check and credit word gap, registered. Requests come at least two
  // cycles apart, so the gap is up to date at each request. The credit check
  // runs two cycles behind the counts, and a head word loaded in the last
  // cycle has not been checked yet.
  logic       enough;
  logic       fresh;
  logic       credit_ok;

  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) begin
      gap_due        <= 1'b0;
      credit_left    <= '0;
      enough         <= 1'b0;
      fresh          <= 1'b0;
      waiting_credit <= 1'b0;
    end else begin
      gap_due        <= !below(14'(since), 14'(CREDIT_GAP));
      credit_left    <= limit - charged;
      enough         <= !credit_left[7] && credit_left >= head_units;
      fresh          <= head_load;
      waiting_credit <= send_frames && !in_frame && head_start && !fresh && !enough;
    end
  end

  assign credit_ok = enough && !fresh;

  // credit word for this symbol time
  credit_word_t cw_next;
  assign cw_next = {ended, rx_limit, state, holding, 5'b0, crc8_bytes({ended, rx_limit, state, holding, 5'b0})};

  // head words: frame words, stray words between frames, everything while discarding
  logic word_ok;
  logic cut;
  logic take_word;
  logic drop_stray;

  // inside a frame only its own first word may carry a start of packet
  assign word_ok    = head_valid && (first ? head_start : !head_sop);
  assign cut        = head_valid && (head_abort || (!first && head_sop));
  assign take_word  = request && !clear && st == S_DATA_HIGH && !gap_due && word_ok;
  assign drop_stray = !in_frame && head_valid && (discard || !head_sop || head_abort);
  assign consume    = take_word || drop_stray ||
                      (request && !clear && st == S_DATA_HIGH && !gap_due && cut && head_abort);

  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) begin
      st         <= S_IDLE;
      pair       <= control(SYM_COM);
      since      <= '0;
      idles      <= '0;
      charged    <= '0;
      ended      <= '0;
      in_frame   <= 1'b0;
      ev_sent    <= 1'b0;
      ev_discard <= 1'b0;
    end else begin
      ev_sent    <= 1'b0;
      ev_discard <= drop_stray && discard && head_start;

      // A frame whose first word is still at the head is counted when that
      // word is dropped as a packet start, so it is not counted here too.
      // The forwarded clock runs on after the clear, and commas follow the
      // last pair, which cuts an open frame at the far end.
      if (clear) begin
        st       <= S_IDLE;
        charged  <= '0;
        ended    <= '0;
        in_frame <= 1'b0;
        if (in_frame && !first) ev_discard <= 1'b1;
        if (request)            pair       <= control(SYM_COM);
      end else if (request) begin
        since <= 8'(increment(14'(since), since != 8'hFF));

        case (st)
          // comma opening an idle frame, or the start of a frame
          S_IDLE: begin
            if (send_frames && head_start && credit_ok) begin
              pair     <= control(SYM_SOF);
              charged  <= charged + head_units;
              in_frame <= 1'b1;
              st       <= S_DATA_HIGH;
            end else begin
              pair  <= control(idles == 2'd0 ? SYM_MRK : SYM_COM);
              idles <= idles + 2'd1;
              st    <= S_CRD;
            end
          end

          S_CRD: begin
            pair  <= control(SYM_CRD);
            since <= '0;
            st    <= S_CW_HIGH;
          end

          S_CW_HIGH: begin
            pair <= data(cw_word[31:16]);
            st   <= S_CW_LOW;
          end

          S_CW_LOW: begin
            pair <= data(cw_word[15:0]);
            st   <= resume;
          end

          // a word boundary inside a frame
          S_DATA_HIGH: begin
            if (gap_due) begin
              pair  <= control(SYM_CRD);
              since <= '0;
              st    <= S_CW_HIGH;
            end else if (cut) begin
              // an abort, or a new packet before this one ended, cuts the frame
              pair     <= control(SYM_EBD);
              ended    <= ended + units;
              in_frame <= 1'b0;
              st       <= S_IDLE;
            end else if (word_ok) begin
              pair <= data(head[31:16]);
              st   <= S_DATA_LOW;
            end else begin
              pair <= control(SYM_FIL);
            end
          end

          S_DATA_LOW: begin
            pair <= data(low_half);
            if (last_word) st <= S_CRC_HIGH;
            else           st <= S_DATA_HIGH;
          end

          S_CRC_HIGH: begin
            if (gap_due) begin
              pair  <= control(SYM_CRD);
              since <= '0;
              st    <= S_CW_HIGH;
            end else begin
              pair <= data(~crc_next[31:16]);
              st   <= S_CRC_LOW;
            end
          end

          S_CRC_LOW: begin
            pair <= data(~crc[15:0]);
            st   <= S_END;
          end

          default: begin
            pair     <= control(SYM_EOF);
            ended    <= ended + units;
            in_frame <= 1'b0;
            ev_sent  <= 1'b1;
            st       <= S_IDLE;
          end
        endcase
      end
    end
  end

  // Frame data. Each of these is loaded in the state before the one that
  // reads it, so none needs a reset.
  always_ff @(posedge clk_lw) begin
    if (!clear && request) begin
      case (st)
        S_IDLE: begin
          if (send_frames && head_start && credit_ok) begin
            units <= head_units;
            first <= 1'b1;
          end else begin
            resume <= S_IDLE;
          end
        end

        S_CRD: cw_word <= cw_next;

        S_DATA_HIGH: begin
          if (gap_due) begin
            cw_word <= cw_next;
            resume  <= S_DATA_HIGH;
          end else if (!cut && word_ok) begin
            first     <= 1'b0;
            low_half  <= head[15:0];
            last_word <= head_eop;
          end
        end

        S_CRC_HIGH: begin
          if (gap_due) begin
            cw_word <= cw_next;
            resume  <= S_CRC_HIGH;
          end
        end

        default: ;
      endcase
    end
  end

  // The CRC is set at every request between frames and takes each data pair
  // of a frame a byte at a time from the pair register, in the two cycles
  // after the pair is sent. Requests come at least two cycles apart, so a
  // step never meets the set or another pair's step, and the second step
  // may fall in the cycle that sends the CRC's upper half, which is
  // therefore taken from the CRC's next value.
  assign crc_next = (first_byte || second_byte) ? crc32_byte(crc, second_byte ? pair.d1 : pair.d0) : crc;

  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) begin
      first_byte  <= 1'b0;
      second_byte <= 1'b0;
    end else begin
      first_byte  <= !clear && request &&
                     ((st == S_DATA_HIGH && !gap_due && !cut && word_ok) || st == S_DATA_LOW);
      second_byte <= first_byte;
    end
  end

  always_ff @(posedge clk_lw) begin
    if (!clear && request && st == S_IDLE) crc <= '1;
    else                                   crc <= crc_next;
  end

endmodule
