// Ethernet receive MAC and frame handler. Bytes from the receive FIFO are
// checked for preamble and delimiter, run through the CRC, and split into the
// MAC header, which is checked, and the payload, which goes into the ingress
// buffer packed into words. The last four bytes are held back, since only
// the end of the frame shows that they were the FCS. At the end of the frame
// the packet is committed with its header, or rolled back and counted under
// its first failure.
module eth_rx #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        fifo_valid,
  input  logic [7:0]  fifo_data,
  input  logic        fifo_error,
  input  logic        fifo_last,
  input  logic        fifo_preamble,
  input  logic        fifo_sfd,
  input  logic        fifo_lost,

  input  logic        enable,
  input  logic [15:0] ethertype,

  output logic        cam_start,
  output logic [47:0] cam_mac,
  input  logic        cam_busy,
  input  logic        cam_hit,
  input  logic [10:0] cam_rid,

  output logic        wr_valid,
  output logic [35:0] wr_word,
  output logic        wr_commit,
  output logic [31:0] wr_header,
  output logic        wr_rollback,
  input  logic [14:0] wr_free_words,
  input  logic        wr_ready,

  // policer: refill instant, then the verdict at the end of the frame
  output logic        refill,
  output logic        refill_soon,
  output logic        police_cancel,
  output logic        police_request,
  output logic        police_eligible,
  output logic        police_room,
  output logic [13:0] police_length,
  input  logic        police_done,
  input  logic        police_pass,

  output logic [8:0]  events
);

  import eth_pkg::*;

  typedef enum logic [1:0] {HUNT, PREAMBLE_SEEN, FRAME, SKIP} state_t;

  // input register, placed near the logic it feeds
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_error;
  logic       byte_last;
  logic       byte_preamble;
  logic       byte_sfd;
  logic       byte_start;
  logic       rx_lost;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      byte_valid <= 1'b0;
      rx_lost    <= 1'b0;
    end else begin
      byte_valid <= fifo_valid;
      rx_lost    <= fifo_lost;
    end
  end

  // the byte and its flags are used only with byte_valid
  always_ff @(posedge clk) begin
    byte_data     <= fifo_data;
    byte_error    <= fifo_error;
    byte_last     <= fifo_last;
    byte_preamble <= fifo_preamble;
    byte_sfd      <= fifo_sfd;
    // a delimiter that can open a frame, decoded ahead for the frame flags
    byte_start    <= fifo_valid && !fifo_lost && !fifo_last && fifo_sfd;
  end

  // The byte count runs 5 behind the byte index, so at the last byte it is
  // already the packet length (frame bytes less 18 plus the 12-byte header).
  // It stops where the byte index would reach 16,383.
  localparam logic [13:0] COUNT_START = 14'h3FFB;

  function automatic logic [13:0] at_byte(input int index);
    return 14'(index - 5);
  endfunction

  state_t      state;
  logic [13:0] count;
  logic [31:0] crc;
  logic [39:0] source;
  logic [7:0]  type_high;
  logic [15:0] type_expected;
  logic        type_bad;
  logic        truncated;
  logic        too_long;
  logic        no_room;
  logic        storing;
  logic [31:0] delay;
  logic [31:0] word;
  logic [1:0]  word_bytes;
  logic        pending;

  // payload byte leaving the delay line
  logic        payload_valid;
  logic [7:0]  payload_byte;
  logic        room_for_word;

  // position flags, set one byte ahead so no byte waits for a comparison
  logic past_type;
  logic past_fcs_delay;
  logic long_enough;
  logic at_limit;
  logic at_refill;
  logic at_soon;

  assign payload_valid = state == FRAME && byte_valid && past_fcs_delay && !too_long;
  assign payload_byte  = delay[31:24];
  // Room and readiness are registered. Words are at least four cycles apart
  // apart from the final one, so two words of margin cover the lag.
  // The buffer is not ready for three cycles after a commit while it writes
  // the header. That is not held against the next frame, whose delimiter can
  // come 16 cycles after the last byte while the policer's verdict takes up
  // to 14, and whose first word comes much later.
  logic       ready_seen;
  logic       start_ok;
  logic [3:0] committing;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      room_for_word <= 1'b0;
      ready_seen    <= 1'b0;
      start_ok      <= 1'b0;
      committing    <= '0;
    end else begin
      room_for_word <= wr_free_words[14:2] != 13'd0 || wr_free_words[1:0] == 2'b11;
      ready_seen    <= wr_ready || committing != '0;
      start_ok      <= enable && (wr_ready || committing != '0);
      committing    <= {committing[2:0], wr_commit};
    end
  end

  // end of frame: final word, then the verdict
  logic        finish;
  logic        decide;
  logic        finish_error;
  logic        finish_short;
  logic [13:0] packet_length;
  logic        fcs_bad;
  logic        frame_byte;
  logic        final_word;

  assign frame_byte = !rx_lost && byte_valid && state == FRAME;
  assign final_word = finish && storing && !finish_error && !finish_short && (pending || word_bytes != 2'd0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= HUNT;
      count         <= '0;
      word_bytes    <= '0;
      pending       <= 1'b0;
      wr_valid      <= 1'b0;
      cam_start     <= 1'b0;
      finish        <= 1'b0;
      finish_error  <= 1'b0;
      finish_short  <= 1'b0;
      packet_length <= '0;
    end else begin
      wr_valid  <= 1'b0;
      cam_start <= 1'b0;
      finish    <= 1'b0;

      // a lost receive clock ends the frame as a receive error
      if (rx_lost) begin
        if (state == FRAME) begin
          finish       <= 1'b1;
          finish_error <= 1'b1;
          finish_short <= 1'b0;
        end
        state <= HUNT;
      end else if (byte_valid) begin
        case (state)
          HUNT: begin
            if (byte_preamble && !byte_last) state <= PREAMBLE_SEEN;
            else if (!byte_last)                     state <= SKIP;
          end

          PREAMBLE_SEEN: begin
            if (byte_last) begin
              state <= HUNT;
            end else if (byte_sfd) begin
              state         <= FRAME;
              count         <= COUNT_START;
              word_bytes    <= '0;
              pending       <= 1'b0;
            end else if (!byte_preamble) begin
              state <= SKIP;
            end
          end

          FRAME: begin
            if (count != at_byte(16383)) count <= count + 1'b1;

            // MAC header
            if (count == at_byte(11)) cam_start <= 1'b1;

            // payload, four bytes behind
            if (payload_valid) begin
              if (pending && storing && room_for_word) wr_valid <= 1'b1;
              pending    <= word_bytes == 2'd3;
              word_bytes <= word_bytes + 1'b1;
            end

            if (byte_last) begin
              state            <= HUNT;
              finish           <= 1'b1;
              finish_error     <= truncated || byte_error;
              finish_short     <= !long_enough;
              packet_length    <= count;
            end
          end

          default: begin
            if (byte_last) state <= HUNT;
          end
        endcase
      end

      // final word, with its byte count
      if (final_word && room_for_word) wr_valid <= 1'b1;
      if (finish) pending <= 1'b0;
    end
  end

  // Frame flags, written as plain next-state logic. With the usual if
  // statements Yosys gives each flag an enable of its own, a control set of
  // one flip-flop that legalisation can place far from its logic.
  logic frame_begin;
  logic type_seen;
  logic word_lost;

  assign frame_begin = byte_start && state == PREAMBLE_SEEN;
  assign type_seen   = frame_byte && count == at_byte(13);
  assign word_lost   = frame_byte && payload_valid && pending && storing && !room_for_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      past_type      <= 1'b0;
      past_fcs_delay <= 1'b0;
      long_enough    <= 1'b0;
      at_limit       <= 1'b0;
      at_refill      <= 1'b0;
      at_soon        <= 1'b0;
      type_bad       <= 1'b0;
      truncated      <= 1'b0;
      too_long       <= 1'b0;
      no_room        <= 1'b0;
      storing        <= 1'b0;
      fcs_bad        <= 1'b0;
    end else begin
      past_type      <= !frame_begin && (past_type || (frame_byte && count == at_byte(13)));
      past_fcs_delay <= !frame_begin && (past_fcs_delay || (frame_byte && count == at_byte(17)));
      long_enough    <= !frame_begin && (long_enough || (frame_byte && count == at_byte(MIN_FRAME - 2)));
      at_limit       <= !frame_begin && (at_limit || (frame_byte && count == at_byte(MAX_FRAME - 1)));
      // set while byte 47 is the next one, so the refill pulse is one LUT deep
      at_refill      <= frame_byte ? count == at_byte(46) && !byte_last : at_refill && state == FRAME;
      // set from byte 45 to byte 47, so it leads the refill by a cycle at least
      at_soon        <= frame_byte ? (count == at_byte(45) && !byte_last) || (at_soon && !at_refill)
                                   : at_soon && state == FRAME;
      truncated      <= !frame_begin && (truncated || (frame_byte && byte_error));
      too_long       <= !frame_begin && (too_long || (frame_byte && at_limit));
      type_bad       <= !frame_begin && ((type_seen && {type_high, byte_data} != type_expected) ||
                                         (!type_seen && type_bad));

      storing <= !finish && (frame_begin ? start_ok
                                         : storing && !(frame_byte && (!ready_seen || at_limit)) && !word_lost);
      no_room <= (frame_begin ? !start_ok
                              : no_room || (frame_byte && !ready_seen) || word_lost) ||
                 (final_word && !room_for_word);

      // read only in the cycle after finish, when the CRC register holds the
      // whole frame with its FCS
      fcs_bad <= crc != CRC_RESIDUE;
    end
  end

  // The payload bytes shift into the word, which is one register with one
  // enable. Written byte by byte, with the lower bytes cleared at the first,
  // it formed four control sets, one with a synchronous reset built from
  // logic, and strict legalisation placed one of their registers 70 rows
  // away. A short final word is moved to the top and padded with zeros as
  // it is stored, by a mask rather than a constant so that the stored word
  // keeps its enable alone.
  logic [31:0] final_rotated;
  logic [31:0] final_mask;
  logic [31:0] final_aligned;

  always_comb begin
    case (word_bytes)
      2'd1:    begin final_rotated = {word[7:0], word[31:8]};  final_mask = 32'hFF00_0000; end
      2'd2:    begin final_rotated = {word[15:0], word[31:16]}; final_mask = 32'hFFFF_0000; end
      2'd3:    begin final_rotated = {word[23:0], word[31:24]}; final_mask = 32'hFFFF_FF00; end
      default: begin final_rotated = word;                      final_mask = 32'hFFFF_FFFF; end
    endcase
  end

  assign final_aligned = final_rotated & final_mask;

  // Frame datapath without reset. The CRC and the expected EtherType are set
  // at the delimiter, and everything else is loaded before it is used.
  always_ff @(posedge clk) begin
    if (frame_begin) begin
      crc           <= CRC_INIT;
      type_expected <= ethertype;
    end

    if (frame_byte) begin
      crc <= crc32_byte(crc, byte_data);
      // the last five bytes, which are source bytes 0 to 4 when byte 11 arrives
      source <= {source[31:0], byte_data};
      if (count == at_byte(12)) type_high <= byte_data;
      if (past_type) delay <= {delay[23:0], byte_data};
      if (payload_valid) begin
        if (pending) wr_word[31:0] <= word;
        word <= {word[23:0], payload_byte};
      end
    end

    if (final_word) wr_word[31:0] <= final_aligned;

    // The flags load in every cycle, because a flag bit that only the final
    // word sets and a middle word clears becomes a control set of its own.
    // They are masked rather than selected against a constant, which Yosys
    // would turn into a synchronous reset. Middle and final words never meet
    // in one cycle.
    wr_word[35:32] <= {pending ? 2'd0 : word_bytes, 2'b10} & {4{final_word}};
  end

  // The CAM takes the address only in the cycle of cam_start, so the address
  // register loads every cycle and needs no enable from the byte count.
  always_ff @(posedge clk) cam_mac <= {source, byte_data};

  // The refill instant is the cycle in which byte 47 is taken here. The
  // policer's sequencer lands no access while refill_soon is set, which is
  // from the cycle after byte 45 to the refill, so no access falls into it.
  // The policer may end a frame's decision early once the frame has failed.
  assign refill        = frame_byte && at_refill;
  assign refill_soon   = at_soon;
  assign police_cancel = truncated || too_long;

  // verdict of the receiver's own checks, one cycle after the final word
  logic [7:0] verdict;

  always_comb begin
    verdict = '0;
    if (finish_error)       verdict[CAUSE_RECEIVE_ERROR]  = 1'b1;
    else if (finish_short || too_long) verdict[CAUSE_LENGTH] = 1'b1;
    else if (fcs_bad)       verdict[CAUSE_BAD_FCS]        = 1'b1;
    else if (type_bad)      verdict[CAUSE_BAD_ETHERTYPE]  = 1'b1;
    else if (!cam_hit)      verdict[CAUSE_UNKNOWN_SOURCE] = 1'b1;
    else if (no_room)       verdict[CAUSE_NO_ROOM]        = 1'b1;
    else                    verdict[CAUSE_COMMITTED]      = 1'b1;
  end

  assign police_request  = decide;
  assign police_eligible = verdict[CAUSE_COMMITTED] || verdict[CAUSE_NO_ROOM];
  assign police_room     = !no_room;
  assign police_length   = packet_length;

  // The policer answers within 14 cycles of the last byte, long before the
  // next frame's first word reaches the ingress buffer, so the open packet is
  // committed or rolled back then. Policed comes after unknown source and
  // before no room.
  logic [7:0] held;
  logic       waiting;
  logic       answered;
  logic       policed;

  assign answered = waiting && police_done;
  assign policed  = (held[CAUSE_COMMITTED] || held[CAUSE_NO_ROOM]) && !police_pass;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      decide      <= 1'b0;
      waiting     <= 1'b0;
      wr_commit   <= 1'b0;
      wr_rollback <= 1'b0;
      events      <= '0;
    end else begin
      decide      <= finish;
      waiting     <= decide || (waiting && !police_done);
      wr_commit   <= answered && held[CAUSE_COMMITTED] && police_pass;
      wr_rollback <= answered && !(held[CAUSE_COMMITTED] && police_pass);
      events      <= {9{answered}} & (policed ? 9'h100 : {1'b0, held});
    end
  end

  always_ff @(posedge clk) begin
    if (decide) held <= verdict;
  end

  // the header is taken only with a commit
  always_ff @(posedge clk) begin
    if (decide) wr_header <= {cam_rid, 4'(PORT), 3'b000, packet_length};
  end

  // cam_busy is low again long before a frame of legal length ends
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = cam_busy;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
