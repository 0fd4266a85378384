// Unit testbench for egress_buffer in each mode: random packets with aborts,
// a crossbar that honours room with the full skid, a stalling reader, resets
// of either side in mid-traffic and core resets timed to a start of packet.
module tb_egress_buffer;

  parameter int DEPTH_BLOCKS = 1;
  parameter int MODE         = 1;
  parameter int PACKETS      = 3000;
  parameter int SEED         = 1;
  localparam int WORDS = DEPTH_BLOCKS * 512;
  localparam int AW    = $clog2(WORDS);
  localparam int SKID  = 8;
  // a lone packet must fit below the room threshold, or it waits for ever
  localparam int MAX_WORDS = (WORDS < 600) ? WORDS - SKID - 3 : 600;

  logic clk_core = 0, rd_clk = 0;
  logic rst_core = 1, rd_rst = 1;
  always #5.55 clk_core = ~clk_core;
  always #4.0  rd_clk   = ~rd_clk;

  logic        xb_valid = 0;
  logic [35:0] xb_word = '0;
  logic        room;
  logic [AW:0] free_words;
  logic        ready;
  logic        drop_abort, drop_full;
  logic        rd_valid;
  logic [35:0] rd_word;
  logic        rd_ready = 0;
  logic        ahead_valid;
  logic [35:0] ahead_word;
  logic        ahead_clear;

  egress_buffer #(.DEPTH_BLOCKS(DEPTH_BLOCKS), .MODE(MODE), .SKID(SKID)) dut (.*);

  typedef struct { int seq; int words; int abort_at; int epoch; } entry_t;
  entry_t expected [$];
  int epoch = 0, errors = 0;
  int sent = 0, received = 0, aborted = 0, dropped = 0, cut = 0, lost = 0;
  bit slow_reader = 0;
  bit may_skip [int];
  int clean_aborts = 0;

  function automatic logic [31:0] payload(input int seq, input int index);
    return {seq[15:0], index[15:0]} ^ 32'h3c3c_0000;
  endfunction

  function automatic logic [35:0] packet_word(input int seq, input int words, input int index);
    if (index == 0) return {4'b0001, seq[10:0], 4'd1, 3'd0, 14'((words - 1) * 4 + 2)};
    if (index < 3) return '0;
    if (index == words - 1) return {4'b1010, payload(seq, index)};
    return {4'b0000, payload(seq, index)};
  endfunction

  // Crossbar side. Room is seen so late that exactly SKID words reach the
  // buffer after it falls, which the buffer must take without an overrun.
  logic [SKID-2:0] room_seen;
  logic [3:0] ready_seen;
  int  c_seq = 0, c_words, c_index, c_abort_at, c_epoch, c_state = 0, c_gap = 0;
  bit  c_dirty, c_dropped;
  // an abort counts as clean only if no reset comes before its drop pulse
  int  clean_wait = 0;

  always @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      xb_valid <= 0; c_state = 0; room_seen <= '0; ready_seen <= '0; clean_wait = 0;
    end else begin
      if (clean_wait > 0) begin
        if (!ready) clean_wait = 0;
        else begin
          clean_wait--;
          if (clean_wait == 0) clean_aborts++;
        end
      end
      room_seen  <= {room_seen[SKID-3:0], room};
      ready_seen <= {ready_seen[2:0], ready};
      xb_valid <= 0;
      if (!ready) c_dirty = 1;
      if (drop_full || drop_abort) c_dropped = 1;
      case (c_state)
        0: if (c_gap > 0) c_gap--;
           else if (ready_seen[3] && room_seen[SKID-2] && c_seq < PACKETS) begin
             c_seq++;
             c_words = 4 + $urandom_range(0, MAX_WORDS - 4);
             c_abort_at = ($urandom_range(0, 7) == 0) ? $urandom_range(1, c_words - 1) : -1;
             c_index = 0; c_dirty = 0; c_dropped = 0; c_epoch = epoch;
             c_state = 1;
             if (MODE == 0) expected.push_back('{c_seq, c_words, c_abort_at, c_epoch});
           end
        1: if (room_seen[SKID-2] || MODE == 2) begin
             xb_valid <= 1;
             if (c_index == c_abort_at) begin
               xb_word <= {4'b0011, 32'h0};
               c_state = 2; c_gap = 1;
             end else begin
               xb_word <= packet_word(c_seq, c_words, c_index);
               c_index++;
               if (c_index == c_words) begin c_state = 2; c_gap = 1; end
             end
           end
        2: if (c_gap > 0) c_gap--;
           else begin
             sent++;
             if (c_abort_at >= 0) aborted++;
             if (c_dropped) dropped++;
             if (c_dirty || c_dropped) may_skip[c_seq] = 1;
             if (!c_dirty && c_abort_at >= 0) clean_wait = 4;
             if (!c_dirty && !c_dropped && c_abort_at < 0 && MODE != 0)
               expected.push_back('{c_seq, c_words, c_abort_at, c_epoch});
             c_state = 0; c_gap = $urandom_range(0, 3);
           end
        default: ;
      endcase
    end
  end

  // port side
  int r_seq, r_words, r_index, r_abort_at, r_epoch;
  bit r_in_packet = 0;
  int r_hold = 0;

  // For a reset timed to a start of packet the reader waits race_wait cycles,
  // takes one word and then pauses race_pause cycles, so that over many
  // resets the start is taken in every cycle around the reset request.
  bit race = 0, race_taken = 0;
  int race_wait = 0, race_pause = 0;

  always @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_ready <= 0; if (r_in_packet) cut++; r_in_packet = 0;
    end else begin
      if (race) begin
        if (race_wait > 0)       begin race_wait--; rd_ready <= 0; end
        else if (!race_taken)    begin race_taken = 1; rd_ready <= 1; end
        else if (race_pause > 0) begin race_pause--; rd_ready <= 0; end
        else race = 0;
      end else if (r_hold > 0) begin r_hold--; rd_ready <= 0; end
      else begin
        rd_ready <= ($urandom_range(0, 3) != 0);
        if (slow_reader && $urandom_range(0, 31) == 0) r_hold = $urandom_range(1, 400);
      end
      if (rd_valid && rd_ready) check_word(rd_word);
    end
  end

  // Every word the reader takes has passed the read queue's input, in order,
  // except the abort that a reset request puts straight into the output word.
  // A clear drops the words still queued.
  logic [35:0] ahead_seen [$];
  int ahead_checked = 0;

  always @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      ahead_seen = {};
    end else begin
      if (rd_valid && rd_ready) begin
        if (ahead_seen.size() > 0 && ahead_seen[0] == rd_word) begin
          void'(ahead_seen.pop_front());
          ahead_checked++;
        end else if (rd_word[35:32] != 4'b0011) begin
          $display("%t ERROR word %h read without passing the read queue's input", $time, rd_word); errors++;
        end
      end
      if (ahead_clear)      ahead_seen = {};
      else if (ahead_valid) ahead_seen.push_back(ahead_word);
    end
  end

  task automatic check_word(input logic [35:0] w);
    if (w[35:32] == 4'b0011) begin
      if (!r_in_packet) begin $display("%t ERROR abort outside a packet", $time); errors++; end
      else if (r_index != r_abort_at && r_epoch >= epoch && !may_skip.exists(r_seq)) begin
        $display("%t ERROR packet %0d aborted at %0d without a reset", $time, r_seq, r_index); errors++;
      end
      if (r_index != r_abort_at) cut++; else received++;
      r_in_packet = 0;
      return;
    end
    if (!r_in_packet) begin
      if (w[35:32] != 4'b0001) begin $display("%t ERROR header expected, got %h", $time, w); errors++; return; end
      find_seq(int'(w[31:21]));
      r_index = 0;
      r_in_packet = 1;
    end
    if (w != packet_word(r_seq, r_words, r_index)) begin
      $display("%t ERROR packet %0d word %0d got %h", $time, r_seq, r_index, w); errors++;
    end
    r_index++;
    if (r_index == r_words) begin r_in_packet = 0; received++; end
  endtask

  task automatic find_seq(input int rid);
    while (expected.size() > 0) begin
      entry_t e = expected.pop_front();
      if (e.seq[10:0] == rid[10:0]) begin
        r_seq = e.seq; r_words = e.words; r_abort_at = e.abort_at; r_epoch = e.epoch;
        return;
      end
      if (e.epoch >= epoch && !may_skip.exists(e.seq)) begin $display("%t ERROR packet %0d missing without a reset", $time, e.seq); errors++; end
      else lost++;
    end
    $display("%t ERROR unexpected packet rid %0d", $time, rid); errors++;
  endtask

  task automatic reset_side(input bit core);
    epoch++;
    if (core) begin rst_core = 1; repeat (16) @(posedge clk_core); rst_core = 0; end
    else      begin rd_rst = 1;   repeat (16) @(posedge rd_clk);   rd_rst = 0;   end
    wait (ready && dut.rd_side_ready);
    while (expected.size() > 0 && expected[0].epoch < epoch) begin void'(expected.pop_front()); lost++; end
  endtask

  // a core reset timed to a start of packet on show at the reader
  task automatic reset_at_start();
    int waited = 0;
    while (!(rd_valid && rd_word[35:32] == 4'b0001) && waited < 20000) begin
      @(posedge rd_clk);
      waited++;
    end
    race_wait  = $urandom_range(0, 5);
    race_pause = $urandom_range(1, 3);
    race_taken = 0;
    race       = 1;
    reset_side(1);
  endtask

  // drops are counted by the buffer, and a packet counted twice is an error
  int drop_pulses = 0;
  always @(posedge clk_core) if (drop_full || drop_abort) drop_pulses++;

  // The crossbar keeps to room, so only an accept-whole buffer may lack space.
  int overruns = 0;
  always @(posedge clk_core) if (MODE != 2 && drop_full) overruns++;

  initial begin
    void'($urandom(SEED));
    repeat (20) @(posedge clk_core);
    rst_core = 0; rd_rst = 0;
    while (c_seq < PACKETS) begin
      repeat ($urandom_range(2000, 8000)) @(posedge clk_core);
      slow_reader = ($urandom_range(0, 2) == 0);
      if ($urandom_range(0, 3) == 0)      reset_side($urandom_range(0, 1));
      else if ($urandom_range(0, 2) == 0) reset_at_start();
    end
    slow_reader = 0;
    repeat (30000) @(posedge clk_core);
    if (expected.size() != 0) begin $display("ERROR %0d packets never read", expected.size()); errors++; end
    if (free_words != (AW + 1)'(WORDS)) begin
      $display("ERROR free words %0d when empty, expected %0d", free_words, WORDS); errors++;
    end
    if (overruns != 0) begin $display("ERROR %0d overruns although room was kept", overruns); errors++; end
    if (MODE != 0 && drop_pulses < clean_aborts) begin
      $display("ERROR %0d drop pulses for %0d aborted packets", drop_pulses, aborted); errors++;
    end
    $display("egress_buffer MODE=%0d DEPTH_BLOCKS=%0d: sent %0d received %0d aborted %0d dropped %0d cut %0d lost to resets %0d epochs %0d errors %0d",
             MODE, DEPTH_BLOCKS, sent, received, aborted, dropped, cut, lost, epoch, errors);
    if (ahead_checked < received) begin $display("ERROR only %0d words seen entering the read queue", ahead_checked); errors++; end
    if (errors == 0 && received > PACKETS / 4) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
