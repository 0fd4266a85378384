// Unit testbench for one spacecraft-computer port at the fastest and the slowest baud

// Every process here is clocked and none waits on time, because with timed
// processes and clocks Verilator ran this bench about seven times slower, too
// slow for the 14 s of simulated time at the slowest rate. The clocks come
// from tb_sc_port_main.cpp.
module tb_sc_port (
  input logic clk_ctrl,
  input logic clk_core
);

  parameter int SEED = 1;

  localparam logic [31:0] MARKER     = 32'h1ACF_FC1D;
  localparam int          CONTROL_NS = 20;
  localparam int          MAX_SPACE  = 1012;

  // causes of a spacecraft-computer port
  localparam int COMMITTED = 0;
  localparam int SENT      = 1;

  // resets, and a later control reset of every domain on request
  logic rst_ctrl = 1, rst_core = 1;
  int   ctrl_resets = 10, core_resets = 30;
  bit   reset_request = 0;

  always @(posedge clk_ctrl) begin
    if (ctrl_resets != 0) ctrl_resets <= ctrl_resets - 1;
    rst_ctrl <= ctrl_resets != 0 || reset_request;
  end

  always @(posedge clk_core) begin
    if (core_resets != 0) core_resets <= core_resets - 1;
    rst_core <= core_resets != 0 || reset_request;
  end

  // port
  logic        rxd = 1;
  logic        txd;
  logic        enable = 1;
  logic [15:0] baud_divider = 16'd434;

  logic        apid_read;
  logic [15:0] apid_addr;
  logic        apid_done;
  logic        apid_error;
  logic [11:0] apid_entry;

  logic        ib_rd_en = 0;
  logic [8:0]  ib_rd_addr = '0;
  logic [35:0] ib_rd_word;
  logic [9:0]  ib_commit_ptr;
  logic [9:0]  ib_release_ptr = '0;
  logic        ib_core_ready;
  logic        eb_xb_valid = 0;
  logic [35:0] eb_xb_word = '0;
  logic        eb_room;
  logic [9:0]  eb_free_words;
  logic        eb_ready;
  logic        port_up;
  logic [7:0]  cnt_event;

  sc_port #(.PORT(4'd10)) dut (.*);

  int errors = 0;
  int checks = 0;
  bit fail_fast = 0;
  bit short = 0;
  int only = 0;

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
      if (fail_fast) begin
        $display("FAIL tb_sc_port (stopped at the first error)");
        $finish;
      end
    end
  endfunction

  // CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection
  function automatic logic [15:0] crc16(input logic [7:0] bytes [$]);
    /* verilator no_inline_task */
    logic [15:0] crc = 16'hFFFF;
    foreach (bytes[i]) begin
      crc ^= {bytes[i], 8'h00};
      for (int b = 0; b < 8; b++) crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // APID table: every APID valid, with a routing ID that differs from it
  function automatic logic [10:0] route_of(input logic [10:0] apid);
    return apid ^ 11'h2A5;
  endfunction

  logic [5:0]  lookup_pipe = '0;
  logic [10:0] lookup_apid = '0;
  int          lookups = 0;
  int          lookup_misplaced = 0;

  always @(posedge clk_ctrl) begin
    lookup_pipe <= {lookup_pipe[4:0], apid_read};
    if (apid_read) begin
      lookup_apid <= apid_addr[10:0];
      lookups <= lookups + 1;
      if (apid_addr[15:11] != 5'b00010) lookup_misplaced <= lookup_misplaced + 1;
    end
  end

  assign apid_done  = lookup_pipe[5];
  assign apid_error = 1'b0;
  assign apid_entry = {1'b1, route_of(lookup_apid)};

  // event pulses in the core clock
  int events [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  always @(posedge clk_core) begin
    if (!rst_core)
      for (int c = 0; c < 8; c++) if (cnt_event[c]) events[c] = events[c] + 1;
  end

  // Core side of the ingress buffer: every committed word is read one at a
  // time, five cycles after its read is issued, and the packet released at
  // its last word.
  typedef logic [35:0] word_t;

  word_t      received [$];
  int         received_sizes [$];
  logic [9:0] read_ptr = '0;
  logic       reading = 0;
  int         read_wait = 0;
  int         packet_words = 0;

  function automatic logic [9:0] next_pointer(input logic [9:0] p);
    return (p[8:0] == 9'h1FF) ? {~p[9], 9'h000} : p + 1'b1;
  endfunction

  always @(posedge clk_core) begin
    ib_rd_en <= 1'b0;
    if (rst_core || !ib_core_ready) begin
      read_ptr       <= '0;
      ib_release_ptr <= '0;
      reading        <= 1'b0;
      packet_words   =  0;
    end else if (!reading) begin
      if (ib_commit_ptr != read_ptr) begin
        ib_rd_en   <= 1'b1;
        ib_rd_addr <= read_ptr[8:0];
        reading    <= 1'b1;
        read_wait  <= 0;
      end
    end else if (read_wait != 4) begin
      read_wait <= read_wait + 1;
    end else begin
      received.push_back(ib_rd_word);
      packet_words = packet_words + 1;
      read_ptr <= next_pointer(read_ptr);
      reading  <= 1'b0;
      if (ib_rd_word[33]) begin
        received_sizes.push_back(packet_words);
        packet_words   =  0;
        ib_release_ptr <= next_pointer(read_ptr);
      end
    end
  end

  // crossbar side of the egress buffer, packets back to back
  word_t feed [$];
  logic  feeding = 0;

  always @(posedge clk_core) begin
    eb_xb_valid <= 1'b0;
    eb_xb_word  <= '0;
    if (!rst_core && feed.size() != 0 && (feeding || (eb_ready && eb_room))) begin
      eb_xb_valid <= 1'b1;
      eb_xb_word  <= feed[0];
      feeding     <= !feed[0][33];
      void'(feed.pop_front());
    end
  end

  // a space packet with the data length field of its size
  function automatic void space_packet(input logic [10:0] apid, input int size, ref logic [7:0] bytes [$]);
    bytes.delete();
    bytes.push_back({3'b000, 1'b1, 1'b0, apid[10:8]});
    bytes.push_back(apid[7:0]);
    bytes.push_back(8'hC0 | 8'($urandom_range(63)));
    bytes.push_back(8'($urandom));
    bytes.push_back(8'((size - 7) >> 8));
    bytes.push_back(8'(size - 7));
    while (bytes.size() < size) bytes.push_back(8'($urandom));
  endfunction

  // a router packet carrying a space packet, routing ID equal to its APID
  function automatic void queue_router_packet(ref logic [7:0] bytes [$]);
    logic [10:0] rid;
    rid = {bytes[0][2:0], bytes[1]};
    feed.push_back({4'b0001, rid, 4'd2, 3'b000, 14'(12 + bytes.size())});
    feed.push_back('0);
    feed.push_back('0);
    for (int i = 0; i < bytes.size(); i += 4) begin
      logic [31:0] data;
      int valid;
      data  = '0;
      valid = (bytes.size() - i >= 4) ? 4 : bytes.size() - i;
      for (int b = 0; b < valid; b++) data[31 - 8 * b -: 8] = bytes[i + b];
      feed.push_back({2'(valid % 4), i + 4 >= bytes.size(), 1'b0, data});
    end
  endfunction

  // Far end transmitter, sending the bytes queued for it at its own rate.
  // The line changes on the first control clock edge after each bit's true
  // time, which is where the port's synchronizer would take it anyway.
  logic [7:0] peer_bytes [$];
  real        peer_rates [$];
  longint     ctrl_cycle = 0;
  int         bit_cycles = 434;
  real        peer_next = 0.0;
  real        peer_rate = 1.0;
  int         peer_bit = -1;
  logic [9:0] peer_frame;

  always @(posedge clk_ctrl) begin
    ctrl_cycle = ctrl_cycle + 1;
    if (peer_bit < 0 && peer_bytes.size() != 0) begin
      peer_frame = {1'b1, peer_bytes.pop_front(), 1'b0};
      peer_rate  = peer_rates.pop_front();
      peer_bit   = 0;
      if (peer_next < real'(ctrl_cycle)) peer_next = real'(ctrl_cycle);
    end
    if (peer_bit >= 0 && real'(ctrl_cycle) >= peer_next) begin
      rxd       <= peer_frame[peer_bit];
      peer_next += real'(bit_cycles) / peer_rate;
      peer_bit   = (peer_bit == 9) ? -1 : peer_bit + 1;
    end
  end

  function automatic void peer_frame_out(ref logic [7:0] bytes [$], input real rate);
    logic [15:0] crc;
    crc = crc16(bytes);
    for (int b = 3; b >= 0; b--) peer_bytes.push_back(MARKER[8 * b +: 8]);
    foreach (bytes[i]) peer_bytes.push_back(bytes[i]);
    peer_bytes.push_back(crc[15:8]);
    peer_bytes.push_back(crc[7:0]);
    repeat (6 + bytes.size()) peer_rates.push_back(rate);
  endfunction

  // Far end receiver. Every edge of the transmit line inside a byte must fall
  // a whole number of set bit times after its start bit, and a start bit
  // must come at least ten of the last byte's bit times after its start.
  logic [7:0] line_bytes [$];
  bit         monitor_on = 0;
  int         stop_errors = 0;
  int         bit_time_errors = 0;
  bit         edge_check = 1;
  int         spacing_errors = 0;

  logic       line_last = 1;
  bit         line_busy = 0;
  int         line_bit;
  int         line_count;
  int         line_bit_cycles;
  longint     line_start = -1;
  logic [7:0] line_shift;

  always @(posedge clk_ctrl) begin
    line_last <= txd;
    if (monitor_on && !line_busy) begin
      if (line_last && !txd) begin
        if (line_start >= 0 && ctrl_cycle - line_start < 10 * line_bit_cycles) spacing_errors++;
        line_busy       = 1;
        line_bit        = 0;
        line_count      = 0;
        line_bit_cycles = bit_cycles;
        line_start      = ctrl_cycle;
      end
    end else if (monitor_on) begin
      line_count++;
      if (line_count == line_bit_cycles) begin
        line_count = 0;
        line_bit++;
      end
      if (txd != line_last && line_count != 0 && edge_check) bit_time_errors++;
      if (line_count == line_bit_cycles / 2) begin
        if (line_bit == 0 && txd) stop_errors++;
        if (line_bit >= 1 && line_bit <= 8) line_shift = {txd, line_shift[7:1]};
        if (line_bit == 9) begin
          if (!txd) stop_errors++;
          line_bytes.push_back(line_shift);
          line_busy = 0;
        end
      end
    end
  end

  // wall clock through the shell, when a scratch file is given
  string clock_file;
  bit    wall_clock = 0;

  function automatic real wall_seconds();
    int  fd;
    real seconds;
    if (!wall_clock) return 0.0;
    void'($system($sformatf("date +%%s.%%N > %s", clock_file)));
    fd = $fopen(clock_file, "r");
    if (fd == 0) return 0.0;
    void'($fscanf(fd, "%f", seconds));
    $fclose(fd);
    return seconds;
  endfunction

  // One phase sends its space packets into the receive line back to back at
  // the given far-end rates, and at the same time hands the egress the
  // router packets of its other space packets.
  string      phase_name;
  logic [15:0] phase_divider;
  int         in_sizes [$];
  real        in_rates [$];
  int         out_sizes [$];
  logic [7:0] in_bytes [$];
  int         in_ends [$];
  logic [7:0] out_bytes [$];
  int         out_ends [$];
  logic [7:0] phase_bytes [$];
  logic [7:0] frame_bytes [$];
  int         earlier [8];
  longint     phase_start;
  longint     phase_limit;
  real        wall_start;

  function automatic void start_phase(input int phase);
    case (phase)
      0: begin
        phase_name = "fastest"; phase_divider = 16'd16;
        in_sizes = '{MAX_SPACE, 8, 8, 8}; in_rates = '{1.0, 1.0, 1.02, 0.98}; out_sizes = '{MAX_SPACE, 7};
      end
      1: begin
        phase_name = "slowest"; phase_divider = 16'd65535;
        in_sizes = '{MAX_SPACE, 8, 8, 8}; in_rates = '{1.0, 1.0, 1.02, 0.98}; out_sizes = '{MAX_SPACE, 7};
      end
      default: begin
        phase_name = "fastest below 16"; phase_divider = 16'd5;
        in_sizes = '{8, MAX_SPACE}; in_rates = '{1.0, 1.0}; out_sizes = '{7, MAX_SPACE};
      end
    endcase
    if (short) begin
      in_sizes = '{8}; in_rates = '{1.0}; out_sizes = '{7};
    end

    bit_cycles = (phase_divider < 16) ? 16 : int'(phase_divider);
    for (int c = 0; c < 8; c++) earlier[c] = events[c];
    received.delete();
    received_sizes.delete();
    line_bytes.delete();
    in_bytes.delete();
    in_ends.delete();
    out_bytes.delete();
    out_ends.delete();
    check(port_up, $sformatf("%s: port up at the start", phase_name));
    phase_start = ctrl_cycle;
    wall_start  = wall_seconds();

    // egress packets all at once, into a buffer that holds them together
    foreach (out_sizes[n]) begin
      space_packet(11'(100 + n), out_sizes[n], phase_bytes);
      foreach (phase_bytes[i]) out_bytes.push_back(phase_bytes[i]);
      out_ends.push_back(out_bytes.size());
      queue_router_packet(phase_bytes);
    end

    // ingress frames back to back
    foreach (in_sizes[n]) begin
      space_packet(11'(1 + 2 * n), in_sizes[n], phase_bytes);
      foreach (phase_bytes[i]) in_bytes.push_back(phase_bytes[i]);
      in_ends.push_back(in_bytes.size());
      peer_frame_out(phase_bytes, in_rates[n]);
    end

    // the longer direction, an extra cycle a bit for the transmitter, and a margin
    phase_limit = 0;
    foreach (in_sizes[n]) phase_limit += longint'((6 + in_sizes[n]) * 10 * bit_cycles / in_rates[n]);
    if (out_bytes.size() + 6 * out_sizes.size() > 0 &&
        (out_bytes.size() + 6 * out_sizes.size()) * 10 * (bit_cycles + 1) > phase_limit)
      phase_limit = (out_bytes.size() + 6 * out_sizes.size()) * 10 * (bit_cycles + 1);
    phase_limit = phase_limit + phase_limit / 50 + 40 * bit_cycles + 1000;
  endfunction

  function automatic bit phase_done();
    return peer_bit < 0 && peer_bytes.size() == 0 && received_sizes.size() >= in_sizes.size() &&
           line_bytes.size() >= out_bytes.size() + 6 * out_sizes.size();
  endfunction

  function automatic void check_phase();
    int taken;
    int position;
    int frames;
    int wire_bytes;

    $display("%s: divider %0d, %0.1f baud, %0d + %0d frames, %0.6f s simulated, %0.1f s wall", phase_name,
             phase_divider, 50.0e6 / bit_cycles, in_sizes.size(), out_sizes.size(),
             real'(ctrl_cycle - phase_start) * CONTROL_NS * 1.0e-9, wall_seconds() - wall_start);
    $fflush();

    // ingress: header with the routing ID, port and length, space packet as payload
    check(received_sizes.size() == in_sizes.size(),
          $sformatf("%s: %0d of %0d space packets committed", phase_name, received_sizes.size(), in_sizes.size()));
    taken    = 0;
    position = 0;
    foreach (received_sizes[n]) begin
      int size;
      int first_error;
      logic [10:0] apid;
      if (n >= in_sizes.size()) break;
      size = in_sizes[n];
      apid = 11'(1 + 2 * n);
      check(received_sizes[n] == 3 + size / 4, $sformatf("%s: space packet %0d of %0d bytes arrives as %0d words",
                                                         phase_name, n, size, received_sizes[n]));
      check(received[taken][35:32] == 4'b0001 && received[taken][31:21] == route_of(apid) &&
            received[taken][20:17] == 4'd10 && received[taken][16:14] == 3'b000 &&
            received[taken][13:0] == 14'(12 + size),
            $sformatf("%s: router header %09x of space packet %0d", phase_name, received[taken], n));
      first_error = -1;
      for (int i = 0; i < size && 3 + i / 4 < received_sizes[n]; i++) begin
        word_t w;
        w = received[taken + 3 + i / 4];
        if (w[31 - 8 * (i % 4) -: 8] != in_bytes[position + i] && first_error < 0) first_error = i;
        if (i % 4 == 0 && (w[35:34] != 2'b00 || w[32] || w[33] != (i + 4 >= size)) && first_error < 0) first_error = i;
      end
      check(first_error < 0, $sformatf("%s: space packet %0d of %0d bytes in the payload (first wrong byte %0d)",
                                       phase_name, n, size, first_error));
      taken    += received_sizes[n];
      position  = in_ends[n];
    end

    // egress: sync marker, space packet and CRC-16 per frame, nothing between frames
    wire_bytes = out_bytes.size() + 6 * out_sizes.size();
    check(line_bytes.size() == wire_bytes,
          $sformatf("%s: %0d bytes on the transmit line for %0d", phase_name, line_bytes.size(), wire_bytes));
    position = 0;
    frames   = 0;
    for (int n = 0; n < out_sizes.size(); n++) begin
      int first;
      int length;
      int first_error;
      first = (n == 0) ? 0 : out_ends[n - 1];
      if (position + 10 > line_bytes.size()) break;
      check({line_bytes[position], line_bytes[position + 1], line_bytes[position + 2], line_bytes[position + 3]}
            == MARKER, $sformatf("%s: sync marker of frame %0d", phase_name, n));
      length = 7 + {line_bytes[position + 8], line_bytes[position + 9]};
      check(length == out_sizes[n], $sformatf("%s: frame %0d carries %0d bytes for %0d", phase_name, n, length,
                                              out_sizes[n]));
      if (position + 4 + length + 2 > line_bytes.size()) break;
      first_error = -1;
      frame_bytes.delete();
      for (int i = 0; i < length; i++) begin
        frame_bytes.push_back(line_bytes[position + 4 + i]);
        if (line_bytes[position + 4 + i] != out_bytes[first + i] && first_error < 0) first_error = i;
      end
      check(first_error < 0, $sformatf("%s: space packet of frame %0d (first wrong byte %0d)", phase_name, n,
                                       first_error));
      check({line_bytes[position + 4 + length], line_bytes[position + 5 + length]} == crc16(frame_bytes),
            $sformatf("%s: CRC-16 of frame %0d", phase_name, n));
      position += 6 + length;
      frames++;
    end
    check(frames == out_sizes.size() && position == line_bytes.size(),
          $sformatf("%s: %0d whole frames sent and %0d bytes left over", phase_name, frames,
                    line_bytes.size() - position));

    // counts
    check(events[COMMITTED] - earlier[COMMITTED] == in_sizes.size(),
          $sformatf("%s: %0d space packets counted committed", phase_name, events[COMMITTED] - earlier[COMMITTED]));
    check(events[SENT] - earlier[SENT] == out_sizes.size(),
          $sformatf("%s: %0d space packets counted sent", phase_name, events[SENT] - earlier[SENT]));
    for (int c = 2; c < 8; c++)
      check(events[c] == earlier[c], $sformatf("%s: %0d events of cause %0d", phase_name, events[c] - earlier[c], c));
    check(port_up, $sformatf("%s: port up at the end", phase_name));
  endfunction

  // A control reset, as a loss of PLL A lock gives, forces the line idle.
  // Here it lands just after the middle of the start bit of a frame's last
  // byte, so the far end takes 0xFF for the last CRC byte and drops the
  // frame, and the port must not count it as sent.
  localparam int CUT_LINE_BYTES = 4 + 7 + 2;

  logic [7:0] cut_bytes [$];
  logic [7:0] cut_crc_low;
  int         cut_sent_before;
  bit         cut_fired;
  longint     cut_release;

  function automatic void start_cut();
    logic [15:0] crc;
    phase_name = "control reset in the last byte";
    phase_divider = 16'd16;
    bit_cycles = 16;
    do begin
      space_packet(11'd200, 7, cut_bytes);
      crc = crc16(cut_bytes);
    end while (crc[7:0] == 8'hFF);
    cut_crc_low = crc[7:0];
    line_bytes.delete();
    cut_sent_before = events[SENT];
    cut_fired = 0;
    queue_router_packet(cut_bytes);
  endfunction

  function automatic void check_cut();
    check(line_bytes.size() == CUT_LINE_BYTES && line_bytes[CUT_LINE_BYTES - 1] != cut_crc_low,
          $sformatf("%s: the reset cut the last CRC byte on the line (%0d bytes)", phase_name, line_bytes.size()));
    check(events[SENT] == cut_sent_before, $sformatf("%s: a frame cut in its last byte is counted as sent (%0d counted)",
                                                     phase_name, events[SENT] - cut_sent_before));
    check(port_up, $sformatf("%s: port up after the reset", phase_name));
  endfunction

  function automatic void finish_run();
    check(lookups == 2 * 4 + 2 || only != 0 || short, $sformatf("%0d APID lookups", lookups));
    check(lookup_misplaced == 0, "APID lookups in the APID table");
    check(stop_errors == 0, $sformatf("%0d start or stop bits wrong on the transmit line", stop_errors));
    check(bit_time_errors == 0, $sformatf("%0d transmit edges off the bit time", bit_time_errors));
    check(spacing_errors == 0, $sformatf("%0d start bits less than a byte time apart", spacing_errors));
    $display("%0d checks", checks);
    if (errors == 0) $display("PASS tb_sc_port");
    else             $display("FAIL tb_sc_port (%0d errors)", errors);
    $finish;
  endfunction

  // Main sequence: +only=N runs phase N alone (1 fastest, 2 slowest, 3
  // fastest below 16, 4 control reset in the last byte), +short sends one
  // smallest packet each way in each phase, +fail_fast stops at the first
  // error, and +clock_file=PATH adds the wall clock time of each phase.
  typedef enum {SEQ_RESET, SEQ_START, SEQ_WAIT, SEQ_SETTLE, SEQ_CUT_WAIT, SEQ_CUT_SETTLE} sequence_t;

  sequence_t sequence_state = SEQ_RESET;
  int        phase = 0;
  longint    settle_end;
  string     check_string = "123456789";
  logic [7:0] digits [$];

  initial begin
    void'($urandom(SEED));
    fail_fast  = $test$plusargs("fail_fast");
    short      = $test$plusargs("short");
    wall_clock = $value$plusargs("clock_file=%s", clock_file);
    if (!$value$plusargs("only=%d", only)) only = 0;
    for (int i = 0; i < check_string.len(); i++) digits.push_back(check_string[i]);
  end

  always @(posedge clk_ctrl) begin
    case (sequence_state)
      SEQ_RESET: begin
        if (!rst_ctrl && !rst_core && ib_core_ready && eb_ready) begin
          check(crc16(digits) == 16'h29B1, "CRC-16 check value");
          monitor_on     = 1;
          sequence_state = SEQ_START;
        end
      end

      SEQ_START: begin
        if (phase == 4) begin
          finish_run();
        end else if (only != 0 && only != phase + 1) begin
          phase++;
        end else if (phase == 3) begin
          start_cut();
          baud_divider   <= phase_divider;
          phase_start    = ctrl_cycle;
          phase_limit    = 40 * CUT_LINE_BYTES * bit_cycles + 1000;
          sequence_state = SEQ_CUT_WAIT;
        end else begin
          start_phase(phase);
          baud_divider   <= phase_divider;
          sequence_state = SEQ_WAIT;
        end
      end

      // both directions, then 150 more bit times for anything extra
      SEQ_WAIT: begin
        if (phase_done() || ctrl_cycle - phase_start > phase_limit) begin
          settle_end     = ctrl_cycle + 150 * bit_cycles;
          sequence_state = SEQ_SETTLE;
        end
      end

      // The monitor runs on the same edge, so the start bit's middle is
      // matched with a few cycles to spare either way.
      SEQ_CUT_WAIT: begin
        if (line_bytes.size() == CUT_LINE_BYTES - 1 && line_busy && line_bit == 0 &&
            line_count > line_bit_cycles / 2 + 1 && line_count < line_bit_cycles - 2) begin
          edge_check     = 0;
          cut_fired      = 1;
          reset_request  = 1;
          cut_release    = ctrl_cycle + 8;
          settle_end     = ctrl_cycle + 40 * bit_cycles;
          sequence_state = SEQ_CUT_SETTLE;
        end else if (ctrl_cycle - phase_start > phase_limit) begin
          check(0, $sformatf("%s: the frame's last byte never started (%0d bytes)", phase_name, line_bytes.size()));
          settle_end     = ctrl_cycle;
          sequence_state = SEQ_CUT_SETTLE;
        end
      end

      SEQ_CUT_SETTLE: begin
        if (ctrl_cycle >= cut_release) reset_request = 0;
        if (ctrl_cycle >= settle_end && !rst_ctrl && !rst_core && !line_busy) begin
          if (cut_fired) check_cut();
          edge_check     = 1;
          phase++;
          sequence_state = SEQ_START;
        end
      end

      default: begin
        if (ctrl_cycle >= settle_end) begin
          check_phase();
          phase++;
          sequence_state = SEQ_START;
        end
      end
    endcase
  end

endmodule
