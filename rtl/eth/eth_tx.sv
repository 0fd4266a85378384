// Ethernet transmit. The routing ID of the next packet is taken as its header
// word enters the egress buffer's read queue, some words ahead of the frame
// going out, and its destination MAC is looked up then. A header stage takes
// the header from the buffer after the frame before it and uses that lookup,
// or makes its own. The frame stage then sends preamble, delimiter,
// addresses, EtherType, the payload padded to 46 bytes and the FCS, one byte
// per cycle, and keeps 12 idle bytes between frames. An abort from the
// buffer, which means its other side was reset, cuts the frame with TX_ER.
module eth_tx (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        buffer_valid,
  input  logic [35:0] buffer_word,
  output logic        buffer_ready,
  input  logic        ahead_valid,
  input  logic [33:21] ahead_word,
  input  logic        ahead_clear,

  input  logic        enable,
  input  logic [47:0] station_mac,
  input  logic [15:0] ethertype,

  output logic        lookup_start,
  output logic [10:0] lookup_rid,
  input  logic        lookup_idle,
  input  logic        lookup_done,
  input  logic [47:0] lookup_mac,

  output logic        discard_long,
  output logic        discard_disabled,
  output logic        sent,

  output logic [3:0]  txd_rise,
  output logic [3:0]  txd_fall,
  output logic        txctl_rise,
  output logic        txctl_fall
);

  import eth_pkg::*;
  import rtr_pkg::count_up, rtr_pkg::at_most;

  // Input stage with a spare word, so the buffer's ready comes from a
  // flip-flop and the pop decisions below stay out of the buffer's read logic.
  // The length check of a first header word is made before the stage.
  logic        rd_valid;
  logic [35:0] rd_word;
  logic        rd_long;
  logic        rd_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  skid_register #(.WIDTH(37)) input_stage (
    .clk, .rst,
    .in_valid(buffer_valid),
    .in_data({!at_most(16'(buffer_word[13:0]), 16'(rtr_pkg::MAX_PKT_ETH)), buffer_word}),
    .in_ready(buffer_ready),
    .out_valid(rd_valid), .out_data({rd_long, rd_word}), .out_ready(rd_ready), .out_load()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic head_abort, head_sop, head_eop;
  assign head_sop   = rd_word[32] && !rd_word[33];
  assign head_eop   = rd_word[33] && !rd_word[32];
  assign head_abort = rd_word[32] && rd_word[33];

  // next packet, seen entering the read queue
  // The first start word to enter while none waits between the queue and the
  // header stage belongs to the packet after the header stage's own. At most
  // six start words fit between them (two-word packets in 11 words).
  logic [2:0]  starts_ahead;
  logic        start_in;
  logic        start_out;
  logic        next_seen;
  logic        next_valid;
  logic [10:0] next_rid;

  assign start_in  = ahead_valid && ahead_word[32] && !ahead_word[33];
  assign start_out = rd_valid && rd_ready && head_sop;
  assign next_seen = start_in && (starts_ahead == '0 || (starts_ahead == 3'd1 && start_out));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      starts_ahead <= '0;
      next_valid   <= 1'b0;
    end else if (ahead_clear) begin
      starts_ahead <= '0;
      next_valid   <= 1'b0;
    end else begin
      starts_ahead <= starts_ahead + 3'(start_in) - 3'(start_out && starts_ahead != '0);
      if (next_seen)      next_valid <= 1'b1;
      else if (start_out) next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_seen) next_rid <= ahead_word[31:21];
  end

  // header stage
  typedef enum logic [2:0] {H_IDLE, H_WORD1, H_WORD2, H_LOOKUP, H_READY, H_DROP} header_state_t;

  header_state_t header_state;
  logic [10:0]   header_rid;
  logic          too_long;
  logic          frame_owns;
  logic          header_pop;
  logic          frame_start;

  always_comb begin
    header_pop = 1'b0;
    if (!frame_owns && rd_valid) begin
      case (header_state)
        H_IDLE, H_WORD1, H_WORD2, H_DROP: header_pop = 1'b1;
        H_READY:                          header_pop = head_abort;
        default:                          header_pop = 1'b0;
      endcase
    end
  end

  // Destination lookup. One runs at a time, and its address is held until
  // the frame of its packet starts. The header stage starts the next
  // packet's lookup as soon as it has no packet of its own, and takes it
  // for the packet it reads if the routing IDs agree. Any other lookup is
  // left to finish, its address dropped, and the lookup made again.
  typedef enum logic [1:0] {L_FREE, L_BUSY, L_HELD} lookup_state_t;

  lookup_state_t lookup_state;
  logic          lookup_stale;
  logic          lookup_ours;
  logic          lookup_release;
  logic          lookup_next;
  logic          lookup_own;

  assign lookup_ours = lookup_state != L_FREE && !lookup_stale && lookup_rid == header_rid;
  assign lookup_next = header_state == H_IDLE && next_valid && lookup_state == L_FREE && lookup_idle;
  assign lookup_own  = header_state == H_LOOKUP && lookup_state == L_FREE && lookup_idle;

  // the header stage gives up its packet, or finds the lookup is not its own
  always_comb begin
    case (header_state)
      H_WORD1:  lookup_release = header_pop && (head_abort || head_eop || too_long);
      H_WORD2:  lookup_release = header_pop && (head_abort || head_eop);
      H_LOOKUP: lookup_release = !lookup_ours;
      H_READY:  lookup_release = header_pop || frame_start || !enable;
      default:  lookup_release = 1'b0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lookup_state <= L_FREE;
      lookup_stale <= 1'b0;
      lookup_start <= 1'b0;
    end else begin
      lookup_start <= 1'b0;
      case (lookup_state)
        L_FREE: if (lookup_next || lookup_own) begin
          lookup_start <= 1'b1;
          lookup_stale <= 1'b0;
          lookup_state <= L_BUSY;
        end
        L_BUSY: begin
          if (lookup_release) lookup_stale <= 1'b1;
          if (lookup_done && (lookup_stale || lookup_release)) lookup_state <= L_FREE;
          else if (lookup_done)                                 lookup_state <= L_HELD;
        end
        default: if (lookup_release) lookup_state <= L_FREE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_state == L_FREE) lookup_rid <= lookup_next ? next_rid : header_rid;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      header_state     <= H_IDLE;
      discard_long     <= 1'b0;
      discard_disabled <= 1'b0;
    end else begin
      discard_long     <= 1'b0;
      discard_disabled <= 1'b0;
      case (header_state)
        H_IDLE: if (header_pop && head_sop) begin
          header_state  <= H_WORD1;
        end
        // a packet too long for a frame is dropped whole
        H_WORD1: if (header_pop) begin
          if (head_abort || head_eop) begin
            header_state <= H_IDLE;
          end else if (too_long) begin
            header_state <= H_DROP;
            discard_long <= 1'b1;
          end else begin
            header_state <= H_WORD2;
          end
        end
        H_WORD2: if (header_pop) begin
          if (head_abort || head_eop) header_state <= H_IDLE;
          else                        header_state <= H_LOOKUP;
        end
        H_LOOKUP: if (lookup_ours && lookup_state == L_HELD) begin
          header_state <= H_READY;
        end
        H_READY: begin
          if (header_pop) header_state <= H_IDLE;
          else if (frame_start) header_state <= H_IDLE;
          else if (!enable) begin
            header_state     <= H_DROP;
            discard_disabled <= 1'b1;
          end
        end
        H_DROP: if (header_pop && (head_eop || head_abort)) header_state <= H_IDLE;
        default: header_state <= H_IDLE;
      endcase
    end
  end

  // header fields, loaded before they are used
  always_ff @(posedge clk) begin
    if (header_state == H_IDLE && header_pop && head_sop) begin
      header_rid <= rd_word[31:21];
      too_long   <= rd_long;
    end
  end

  // frame stage, one byte per cycle
  typedef enum logic [2:0] {F_IDLE, F_PREAMBLE, F_ADDRESS, F_PAYLOAD, F_PAD, F_FCS, F_GAP} frame_state_t;

  frame_state_t frame_state;
  logic [4:0]   step;
  logic [111:0] address_bytes;
  logic [13:0]  address_select;
  logic [7:0]   address_byte;
  logic [31:0]  word;
  logic [3:0]   word_select;
  logic [7:0]   word_byte;
  logic [2:0]   word_left;
  logic         word_last;
  logic [5:0]   payload_count;
  logic         frame_pop;
  logic [4:0]   step_next;
  logic [5:0]   payload_next;

  assign step_next    = 5'(count_up(16'(step)));
  assign payload_next = 6'(count_up(16'(payload_count)));

  // stage A, the byte to send
  logic       a_en, a_er, a_crc, a_first, a_fcs;
  logic [7:0] a_data;

  // The pops are decided from flags registered a cycle ahead, because the
  // pop steers the input stage in the same cycle.
  logic address_last;
  logic word_one;
  logic need_word;
  assign address_last = address_select[13];
  assign need_word = frame_state == F_PAYLOAD && word_one && !word_last;
  assign frame_pop = frame_owns && rd_valid && (address_last || need_word);
  assign rd_ready  = header_pop || frame_pop;

  assign frame_start = frame_state == F_IDLE && header_state == H_READY && enable &&
                       !(rd_valid && head_abort);

  function automatic logic [2:0] bytes_of(input logic [2:0] count_eop);
    if (!count_eop[0] || count_eop[2:1] == 2'd0) return 3'd4;
    return {1'b0, count_eop[2:1]};
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_state    <= F_IDLE;
      step           <= '0;
      word_left      <= '0;
      word_one       <= 1'b0;
      address_select <= '0;
      word_last      <= 1'b0;
      payload_count  <= '0;
      frame_owns     <= 1'b0;
      a_en           <= 1'b0;
      a_er           <= 1'b0;
      a_crc          <= 1'b0;
      a_first        <= 1'b0;
      a_fcs          <= 1'b0;
      a_data         <= '0;
      sent           <= 1'b0;
    end else begin
      sent    <= 1'b0;
      a_en    <= 1'b0;
      a_er    <= 1'b0;
      a_crc   <= 1'b0;
      a_first <= 1'b0;
      a_fcs   <= 1'b0;
      a_data  <= 8'h00;
      address_select <= {address_select[12:0], frame_state == F_PREAMBLE && step == 5'd7};

      case (frame_state)
        F_IDLE: begin
          step <= '0;
          if (frame_start) begin
            frame_state <= F_PREAMBLE;
            frame_owns  <= 1'b1;
          end
        end

        F_PREAMBLE: begin
          a_en   <= 1'b1;
          a_data <= (step == 5'd7) ? SFD : PREAMBLE;
          step   <= step_next;
          if (step == 5'd7) begin
            a_first     <= 1'b1;
            step        <= '0;
            frame_state <= F_ADDRESS;
          end
        end

        // destination, source and EtherType, 14 bytes
        F_ADDRESS: begin
          a_en   <= 1'b1;
          a_crc  <= 1'b1;
          a_data <= address_byte;
          if (address_last) begin
            payload_count <= '0;
            if (frame_pop && !head_abort) begin
              word_left   <= bytes_of(rd_word[35:33]);
              word_one    <= bytes_of(rd_word[35:33]) == 3'd1;
              word_last   <= head_eop;
              frame_state <= F_PAYLOAD;
            end else begin
              frame_state <= F_PAYLOAD;
              word_left   <= '0;
              word_one    <= 1'b0;
            end
          end
        end

        F_PAYLOAD: begin
          if (word_left == 3'd0) begin
            // cut: the buffer was reset or ran dry
            a_en        <= 1'b1;
            a_er        <= 1'b1;
            frame_owns  <= 1'b0;
            step        <= '0;
            frame_state <= F_GAP;
          end else begin
            a_en   <= 1'b1;
            a_crc  <= 1'b1;
            a_data <= word_byte;
            if (payload_count != 6'd63) payload_count <= payload_next;
            word_left <= word_left - 1'b1;
            word_one  <= word_left == 3'd2;
            if (word_one) begin
              if (word_last) begin
                frame_owns  <= 1'b0;
                step        <= '0;
                if (!at_most(16'(payload_count), 16'(MIN_PAYLOAD - 2))) frame_state <= F_FCS;
                else                                       frame_state <= F_PAD;
              end else if (frame_pop && !head_abort) begin
                word_left <= bytes_of(rd_word[35:33]);
                word_one  <= bytes_of(rd_word[35:33]) == 3'd1;
                word_last <= head_eop;
              end else begin
                word_left <= '0;
                word_one  <= 1'b0;
              end
            end
          end
        end

        F_PAD: begin
          a_en   <= 1'b1;
          a_crc  <= 1'b1;
          payload_count <= payload_next;
          if (payload_count == 6'(MIN_PAYLOAD - 1)) frame_state <= F_FCS;
        end

        F_FCS: begin
          a_en        <= 1'b1;
          a_fcs       <= 1'b1;
          step        <= step_next;
          if (step == 5'd3) begin
            step        <= '0;
            sent        <= 1'b1;
            frame_state <= F_GAP;
          end
        end

        default: begin
          step <= step_next;
          if (step == 5'(GAP_BYTES - 2)) frame_state <= F_IDLE;
        end
      endcase
    end
  end

  // Addresses, EtherType and payload word, loaded before they are sent. The
  // address bytes are copied in every idle cycle, the last time at the frame
  // start, and a one-hot select picks one per cycle. The looked-up
  // destination is already held at the frame start, because the header
  // stage waited for it, and the copy keeps it while the next lookup runs.
  always_comb begin
    address_byte = '0;
    for (int k = 0; k < 14; k++) address_byte |= {8{address_select[k]}} & address_bytes[111 - 8 * k -: 8];
  end

  always_ff @(posedge clk) begin
    if (frame_state == F_IDLE) address_bytes <= {lookup_mac, station_mac, ethertype};
  end

  // The payload word is held as loaded, and a one-hot select walks its
  // bytes from the top.
  logic word_load;

  assign word_load = frame_pop && !head_abort &&
                     ((frame_state == F_ADDRESS && address_last) ||
                      (frame_state == F_PAYLOAD && word_left != 3'd0 && word_one && !word_last));

  always_comb begin
    word_byte = '0;
    for (int k = 0; k < 4; k++) word_byte |= {8{word_select[k]}} & word[31 - 8 * k -: 8];
  end

  always_ff @(posedge clk) begin
    if (word_load) word <= rd_word[31:0];
    if (word_load)                                          word_select <= 4'b0001;
    else if (frame_state == F_PAYLOAD && word_left != 3'd0) word_select <= {word_select[2:0], 1'b0};
  end

  // Stage B: CRC and the FCS bytes. The FCS goes out from the low byte of
  // the CRC register, which shifts right by a byte after each FCS byte. A
  // CRC step on a zero byte and an all-zero register does that shift, so
  // the step's input is masked outside the frame bytes.
  logic [31:0] crc;
  logic [7:0]  crc_in;

  assign crc_in = a_crc ? crc[7:0] ^ a_data : 8'h00;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                 crc <= CRC_INIT;
    else if (a_first)        crc <= CRC_INIT;
    else if (a_crc || a_fcs) crc <= crc32_byte({crc[31:8], crc_in}, 8'h00);
  end

  // The output stage has no reset of its own. When rst_eth arrives during a
  // frame it sends one byte with TX_ER, so the far end drops the cut frame.
  // Once the last FCS byte is in the register the frame has been counted as
  // sent, so a reset then ends it as usual.
  /* verilator lint_off PROCASSINIT */
  logic       out_en = 1'b0;
  logic       out_er = 1'b0;
  logic       out_last = 1'b0;
  logic [7:0] out_data = 8'h00;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    out_en   <= a_en;
    out_er   <= a_er;
    out_last <= sent;
    out_data <= a_fcs ? ~crc[7:0] : a_data;
    if (rst) begin
      out_en <= out_en && !out_er && !out_last;
      out_er <= out_en && !out_er && !out_last;
    end
  end

  assign txd_rise   = out_data[3:0];
  assign txd_fall   = out_data[7:4];
  assign txctl_rise = out_en;
  assign txctl_fall = out_en ^ out_er;

endmodule
