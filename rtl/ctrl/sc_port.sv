// Spacecraft-computer port: CCSDS space packets over a UART.
//
// The receiver hunts for the sync marker, checks the primary header as soon as
// its six bytes are in, and then writes the space packet into the ingress
// buffer a word at a time while the CRC runs. The APID is looked up in the
// core's APID table during the body, and the packet is committed with the
// routing ID from that entry once the CRC is good, or rolled back. The
// transmitter sends each whole packet from the egress buffer, the payload
// after the router header, framed by the sync marker and the CRC. It first
// holds the payload's first word and peeks at the second, so a payload that is
// not a space packet of its own length is discarded before a byte is sent.
module sc_port #(
  parameter logic [3:0] PORT = 4'd10
) (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic        rxd,
  output logic        txd,
  input  logic        enable,
  input  logic [15:0] baud_divider,

  output logic        apid_read,
  output logic [15:0] apid_addr,
  input  logic        apid_done,
  input  logic        apid_error,
  input  logic [11:0] apid_entry,

  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        ib_rd_en,
  input  logic [8:0]  ib_rd_addr,
  output logic [35:0] ib_rd_word,
  output logic [9:0]  ib_commit_ptr,
  input  logic [9:0]  ib_release_ptr,
  output logic        ib_core_ready,
  input  logic        eb_xb_valid,
  input  logic [35:0] eb_xb_word,
  output logic        eb_room,
  output logic [9:0]  eb_free_words,
  output logic        eb_ready,
  output logic        port_up,
  output logic [7:0]  cnt_event
);

  import ctrl_pkg::*;
  import rtr_pkg::count_up, rtr_pkg::count_down, rtr_pkg::at_most;

  // buffers
  logic        wr_valid;
  logic [35:0] wr_word;
  logic        wr_commit;
  logic [31:0] wr_header;
  logic        wr_rollback;
  logic [9:0]  wr_free_words;
  logic        wr_ready;

  ingress_buffer #(.DEPTH_BLOCKS(1)) ingress (
    .wr_clk(clk_ctrl), .wr_rst(rst_ctrl),
    .wr_valid, .wr_word, .wr_commit, .wr_header, .wr_rollback, .wr_free_words, .wr_ready,
    .clk_core, .rst_core,
    .rd_en(ib_rd_en), .rd_addr(ib_rd_addr), .rd_word(ib_rd_word),
    .commit_ptr(ib_commit_ptr), .release_ptr(ib_release_ptr), .core_ready(ib_core_ready)
  );

  logic        rd_valid;
  logic [35:0] rd_word;
  logic        rd_ready;
  logic        drop_full;

  /* verilator lint_off PINCONNECTEMPTY */
  egress_buffer #(.DEPTH_BLOCKS(1), .MODE(buffer_pkg::ACCEPT_WHOLE)) egress (
    .clk_core, .rst_core,
    .xb_valid(eb_xb_valid), .xb_word(eb_xb_word), .room(eb_room), .free_words(eb_free_words),
    .ready(eb_ready), .drop_abort(), .drop_full,
    .rd_clk(clk_ctrl), .rd_rst(rst_ctrl), .rd_valid, .rd_word, .rd_ready,
    .ahead_valid(), .ahead_word(), .ahead_clear()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // UART, with dividers below 16 taken as 16
  logic [15:0] divider;
  logic [15:0] divider_less_one;
  logic        rx_valid;
  logic [7:0] rx_byte;
  logic       rx_frame_error;
  logic       tx_valid;
  logic [7:0] tx_byte;
  logic       tx_ready;

  assign divider          = (baud_divider[15:4] == 12'd0) ? 16'd16 : baud_divider;
  assign divider_less_one = count_down(divider);

  sc_uart_rx uart_rx (
    .clk(clk_ctrl), .rst(rst_ctrl), .rxd, .half_divider(divider[15:1]), .divider_less_one,
    .byte_valid(rx_valid), .byte_data(rx_byte), .frame_error(rx_frame_error)
  );

  sc_uart_tx uart_tx (
    .clk(clk_ctrl), .rst(rst_ctrl), .divider_less_one,
    .byte_valid(tx_valid), .byte_data(tx_byte), .byte_ready(tx_ready), .txd
  );

  // bit-time ticks for the receive gap limit, counted down so that no
  // compare against the divider is needed
  logic [15:0] tick_timer;
  logic        bit_tick;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) tick_timer <= '0;
    else          tick_timer <= bit_tick ? divider : count_down(tick_timer);
  end

  assign bit_tick = tick_timer[15:1] == 15'd0;

  // receive
  typedef enum logic [2:0] {R_HUNT, R_HEADER, R_BODY, R_CRC, R_DECIDE, R_SKIP} rx_state_t;

  // The header check passes only a data length field of 4k + 1 up to 1,005,
  // which is a space packet of 4(k + 2) bytes, whole words up to 1,012. The
  // bytes after the header are then counted down from the field itself, so
  // the count reaches 0 on the last data byte and its low bits are 0 on every
  // word's last byte. Skipping the packet and its CRC runs the same count on
  // to -2. The gap count stops at 1,025 bit times, the first count past the
  // 1,024 limit, so bits 10 and 0 alone show it.
  rx_state_t   rx_state;
  logic [23:0] sync_shift;
  logic [39:0] header_shift;
  logic [47:0] header_now;
  logic [15:0] length_field;
  logic        header_bad;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] words_short;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  body_words;
  logic [2:0]  index;
  logic [9:0]  left;
  logic [23:0] word_shift;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [10:0] gap;
  logic        gap_over;
  logic        written;
  logic [7:0]  port_event;

  logic        lookup_start;
  logic        lookup_busy;
  logic        lookup_ok;
  logic [10:0] lookup_rid;
  logic [10:0] lookup_apid;

  assign header_now   = {header_shift, rx_byte};
  assign length_field = header_now[15:0];
  assign header_bad   = header_now[47:45] != 3'b000 || length_field[15:10] != 6'd0 ||
                        length_field[9:4] == 6'h3F || length_field[1:0] != 2'b01;
  assign words_short  = {1'b0, wr_free_words} - {3'b000, length_field[9:2]};
  assign crc_next     = crc16_byte(crc, rx_byte);
  assign gap_over     = gap[10] && gap[0];

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      rx_state     <= R_HUNT;
      sync_shift   <= '0;
      index        <= '0;
      crc          <= '1;
      left         <= '0;
      gap          <= '0;
      written      <= 1'b0;
      port_event   <= '0;
      wr_valid     <= 1'b0;
      wr_commit    <= 1'b0;
      wr_rollback  <= 1'b0;
      lookup_start <= 1'b0;
    end else begin
      port_event   <= '0;
      wr_valid     <= 1'b0;
      wr_commit    <= 1'b0;
      wr_rollback  <= 1'b0;
      lookup_start <= 1'b0;

      if (rx_valid || rx_state == R_HUNT) gap <= '0;
      else if (bit_tick && !gap_over) gap <= 11'(count_up(16'(gap)));

      case (rx_state)
        R_HUNT: begin
          if (rx_valid && enable) begin
            sync_shift <= {sync_shift[15:0], rx_byte};
            if ({sync_shift, rx_byte} == SYNC_MARKER) begin
              rx_state <= R_HEADER;
              index    <= '0;
              crc      <= 16'hFFFF;
              written  <= 1'b0;
            end
          end
        end

        R_HEADER: begin
          if (rx_valid) begin
            crc          <= crc_next;
            index        <= index + 1'b1;
            if (index == 3'd5) begin
              sync_shift <= '0;
              left       <= length_field[9:0];
              // no room when the free words are fewer than k + 2
              if (header_bad) begin
                port_event[SC_HEADER_ERROR] <= 1'b1;
                rx_state <= R_HUNT;
              end else if (!wr_ready || words_short[10] || words_short[9:1] == 9'd0) begin
                port_event[SC_NO_ROOM] <= 1'b1;
                rx_state  <= R_SKIP;
              end else begin
                wr_valid     <= 1'b1;
                written      <= 1'b1;
                lookup_start <= 1'b1;
                rx_state     <= R_BODY;
              end
            end
          end
        end

        R_BODY: begin
          if (rx_valid) begin
            crc  <= crc_next;
            left <= 10'(count_down(16'(left)));
            if (left[1:0] == 2'b00) wr_valid <= 1'b1;
            if (left == 10'd0) begin
              index    <= '0;
              rx_state <= R_CRC;
            end
          end
        end

        R_CRC: begin
          if (rx_valid) begin
            crc   <= crc_next;
            index <= index + 1'b1;
            if (index[0]) rx_state <= R_DECIDE;
          end
        end

        R_DECIDE: begin
          if (!lookup_busy && !lookup_start) begin
            rx_state <= R_HUNT;
            if (crc != 16'h0000) begin
              wr_rollback <= 1'b1;
              port_event[SC_CRC_ERROR] <= 1'b1;
            end else if (!lookup_ok) begin
              wr_rollback <= 1'b1;
              port_event[SC_UNKNOWN_APID] <= 1'b1;
            end else begin
              wr_commit <= 1'b1;
              port_event[SC_COMMITTED] <= 1'b1;
            end
          end
        end

        default: begin
          if (rx_valid) begin
            left <= 10'(count_down(16'(left)));
            if (left == 10'h3FE) rx_state <= R_HUNT;
          end
        end
      endcase

      // a stalled or broken byte ends the packet
      if ((rx_state == R_HEADER || rx_state == R_BODY || rx_state == R_CRC || rx_state == R_SKIP) &&
          (rx_frame_error || gap_over)) begin
        rx_state   <= R_HUNT;
        sync_shift <= '0;
        if (rx_state != R_SKIP) begin
          port_event                   <= '0;
          port_event[SC_RECEIVE_ERROR] <= 1'b1;
          wr_valid                     <= 1'b0;
          lookup_start                 <= 1'b0;
          wr_rollback                  <= written;
        end
      end
    end
  end

  // Data registers without reset, loaded in the states that lead to the
  // strobe or compare that reads them
  always_ff @(posedge clk_ctrl) begin
    if (rx_valid) header_shift <= header_now[39:0];

    if (rx_state == R_HEADER && rx_valid && index == 3'd5) begin
      wr_word     <= {4'b0000, header_now[47:16]};
      word_shift  <= {8'h00, header_now[15:0]};
      lookup_apid <= header_now[42:32];
      body_words  <= length_field[9:2];
    end

    if (rx_state == R_BODY && rx_valid) begin
      word_shift <= {word_shift[15:0], rx_byte};
      if (left[1:0] == 2'b00) wr_word <= {2'b00, left == 10'd0, 1'b0, word_shift, rx_byte};
    end

    // 12 header bytes and a space packet of 4(k + 2) bytes
    if (rx_state == R_DECIDE) wr_header <= {lookup_rid, PORT, 3'b000, 3'd0, 9'(body_words) + 9'd5, 2'b00};
  end

  // APID lookup through the core's register bridge
  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      apid_read   <= 1'b0;
      lookup_busy <= 1'b0;
      lookup_ok   <= 1'b0;
    end else begin
      apid_read <= 1'b0;
      if (lookup_start) begin
        apid_read   <= 1'b1;
        lookup_busy <= 1'b1;
        lookup_ok   <= 1'b0;
      end else if (apid_done) begin
        lookup_busy <= 1'b0;
        lookup_ok   <= !apid_error && apid_entry[11];
      end
    end
  end

  // lookup_apid holds still from the strobe until the next header
  assign apid_addr = REG_APID | {5'd0, lookup_apid};

  always_ff @(posedge clk_ctrl) begin
    if (apid_done) lookup_rid <= apid_entry[10:0];
  end

  // transmit
  typedef enum logic [3:0] {
    T_IDLE, T_TIME, T_FIRST, T_CHECK, T_SYNC, T_HELD, T_DATA, T_PAD, T_CRC, T_DISCARD
  } tx_state_t;

  tx_state_t   tx_state;
  logic [1:0]  byte_index;
  logic [1:0]  last_byte;
  logic        time_left;
  logic [14:0] data_length;
  logic [9:0]  bytes_left;
  logic [31:0] held_word;
  logic [15:0] tx_crc;
  logic        tx_take;
  logic        tx_cut;
  logic        tx_sent;
  logic        sent_pending;
  logic        tx_discard;
  logic        rd_abort;

  assign last_byte = (rd_word[33] && rd_word[35:34] != 2'd0) ? rd_word[35:34] - 1'b1 : 2'd3;
  assign tx_take   = tx_valid && tx_ready;
  assign rd_abort  = rd_word[33] && rd_word[32];

  always_comb begin
    tx_valid = 1'b0;
    tx_byte  = '0;
    case (tx_state)
      T_SYNC: begin
        tx_valid = 1'b1;
        tx_byte  = SYNC_MARKER[{~byte_index, 3'b000} +: 8];
      end
      T_HELD: begin
        tx_valid = 1'b1;
        tx_byte  = held_word[{~byte_index, 3'b000} +: 8];
      end
      T_DATA: begin
        tx_valid = rd_valid && !rd_ready && !rd_abort;
        tx_byte  = rd_word[{1'b0, ~byte_index, 3'b000} +: 8];
      end
      T_PAD: begin
        tx_valid = 1'b1;
        tx_byte  = 8'h00;
      end
      T_CRC: begin
        tx_valid = 1'b1;
        tx_byte  = (byte_index[0] ? tx_crc[7:0] : tx_crc[15:8]) ^ {8{tx_cut}};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      tx_state      <= T_IDLE;
      byte_index    <= '0;
      time_left     <= 1'b0;
      data_length   <= '0;
      bytes_left    <= '0;
      tx_crc        <= '1;
      tx_cut        <= 1'b0;
      rd_ready      <= 1'b0;
      tx_sent       <= 1'b0;
      sent_pending  <= 1'b0;
      tx_discard    <= 1'b0;
    end else begin
      rd_ready   <= 1'b0;
      tx_sent    <= 1'b0;
      tx_discard <= 1'b0;

      // a frame counts as sent once the stop bit of its last byte has left
      if (sent_pending && tx_ready) begin
        tx_sent      <= 1'b1;
        sent_pending <= 1'b0;
      end

      case (tx_state)
        T_IDLE: begin
          if (rd_valid && !rd_ready) begin
            rd_ready <= 1'b1;
            if (rd_word[32] && !rd_word[33]) begin
              data_length   <= {1'b0, rd_word[13:0]} - 15'd19;
              time_left     <= 1'b1;
              tx_state      <= T_TIME;
            end
          end
        end

        // mission time words
        T_TIME: begin
          if (rd_valid && !rd_ready) begin
            rd_ready  <= 1'b1;
            time_left <= 1'b0;
            if (rd_word[33]) begin
              tx_discard <= 1'b1;
              tx_state   <= T_IDLE;
            end else if (!time_left) begin
              tx_state <= T_FIRST;
            end
          end
        end

        T_FIRST: begin
          if (rd_valid && !rd_ready) begin
            rd_ready  <= 1'b1;
            if (rd_word[33]) begin
              tx_discard <= 1'b1;
              tx_state   <= T_IDLE;
            end else begin
              tx_state <= T_CHECK;
            end
          end
        end

        // the data length field is in the second word, which is only peeked at
        T_CHECK: begin
          if (rd_valid && !rd_ready) begin
            byte_index <= '0;
            bytes_left <= 10'(data_length[9:0] + 10'd3);
            tx_crc     <= 16'hFFFF;
            tx_cut     <= 1'b0;
            if (enable && !data_length[14] && {2'b00, data_length[13:0]} == rd_word[31:16]) begin
              tx_state <= T_SYNC;
            end else begin
              tx_discard <= 1'b1;
              tx_state   <= T_DISCARD;
            end
          end
        end

        T_SYNC: begin
          if (tx_take) begin
            byte_index <= byte_index + 1'b1;
            if (byte_index == 2'd3) tx_state <= T_HELD;
          end
        end

        T_HELD: begin
          if (tx_take) begin
            tx_crc     <= crc16_byte(tx_crc, tx_byte);
            byte_index <= byte_index + 1'b1;
            if (byte_index == 2'd3) tx_state <= T_DATA;
          end
        end

        // A packet cut by an abort is filled out to the length in its header
        // and closed with the inverted CRC, so the computer stays in step with
        // the frames and rejects this one on its CRC. The CRC register is never
        // inverted, T_CRC sends it inverted while tx_cut is set.
        T_DATA: begin
          if (rd_valid && !rd_ready && rd_abort) begin
            rd_ready   <= 1'b1;
            tx_cut     <= 1'b1;
            tx_discard <= 1'b1;
            byte_index <= '0;
            if (bytes_left == 10'd0) begin
              tx_state <= T_CRC;
            end else begin
              tx_state <= T_PAD;
            end
          end else if (tx_take) begin
            tx_crc     <= crc16_byte(tx_crc, tx_byte);
            bytes_left <= 10'(count_down(16'(bytes_left)));
            byte_index <= byte_index + 1'b1;
            if (byte_index == last_byte) begin
              byte_index <= '0;
              rd_ready   <= 1'b1;
              if (rd_word[33]) tx_state <= T_CRC;
            end
          end
        end

        T_PAD: begin
          if (tx_take) begin
            tx_crc     <= crc16_byte(tx_crc, tx_byte);
            bytes_left <= 10'(count_down(16'(bytes_left)));
            if (bytes_left == 10'd1) tx_state <= T_CRC;
          end
        end

        T_CRC: begin
          if (tx_take) begin
            byte_index <= byte_index + 1'b1;
            if (byte_index[0]) begin
              sent_pending <= !tx_cut;
              tx_state     <= T_IDLE;
            end
          end
        end

        default: begin
          if (rd_valid && !rd_ready) begin
            rd_ready <= 1'b1;
            if (rd_word[33]) tx_state <= T_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (tx_state == T_FIRST && rd_valid && !rd_ready) held_word <= rd_word[31:0];
  end

  // port state and counters in the core clock
  logic enable_core;

  cdc_sync enable_synchronizer (.clk(clk_core), .rst(rst_core), .d(enable), .q(enable_core));

  // Port up leaves from a flip-flop, because it crosses to the control clock
  // and the AND of its terms could glitch.
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) port_up <= 1'b0;
    else          port_up <= enable_core && ib_core_ready && eb_ready;
  end

  logic [7:0] ctrl_event;
  logic [7:0] crossed;
  logic       core_discard;
  logic [1:0] discard_owed;
  logic [1:0] discard_sum;

  always_comb begin
    ctrl_event                    = port_event;
    ctrl_event[SC_SENT]           = tx_sent;
    ctrl_event[SC_EGRESS_DISCARD] = tx_discard;
  end

  // Each cause pulses at most once per byte time, far slower than the
  // crossing needs. The core end has no reset, so the discard of a frame that
  // a core reset cut still counts when it arrives inside that reset.
  for (genvar c = 0; c < 8; c++) begin : g_event
    cdc_pulse crossing (
      .src_clk(clk_ctrl), .src_rst(rst_ctrl), .src_pulse(ctrl_event[c]),
      .dst_clk(clk_core), .dst_rst(1'b0), .dst_pulse(crossed[c])
    );
  end

  // Buffer drops for lack of room and port discards share cause 6. When both
  // come in one cycle the second is counted in the next. A packet that ends
  // in an abort is counted at its source as a transfer cut.
  assign discard_sum = discard_owed + 2'(crossed[SC_EGRESS_DISCARD]) + 2'(core_discard);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      core_discard <= 1'b0;
      discard_owed <= '0;
    end else begin
      core_discard <= drop_full;
      discard_owed <= (discard_sum == 0) ? 2'd0 : discard_sum - 1'b1;
    end
  end

  always_comb begin
    cnt_event                    = crossed;
    cnt_event[SC_EGRESS_DISCARD] = discard_sum != 0;
  end

endmodule
