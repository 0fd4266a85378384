// Unit testbench for ingress_buffer: random packets with rollbacks, a slow
// and a fast reader, buffer overflow and resets of either side in mid-traffic,
// with a reader that may keep its old release pointer long after a reset.
module tb_ingress_buffer;

  parameter int DEPTH_BLOCKS = 2;
  parameter int PACKETS      = 3000;
  parameter int SEED         = 1;
  localparam int WORDS = DEPTH_BLOCKS * 512;
  localparam int AW    = $clog2(WORDS);
  localparam int MAX_PAYLOAD = (WORDS / 4 < 600) ? WORDS / 4 : 600;

  logic wr_clk = 0, clk_core = 0;
  logic wr_rst = 1, rst_core = 1;
  always #4.0  wr_clk   = ~wr_clk;
  always #5.55 clk_core = ~clk_core;

  logic          wr_valid = 0;
  logic [35:0]   wr_word = '0;
  logic          wr_commit = 0;
  logic [31:0]   wr_header = '0;
  logic          wr_rollback = 0;
  logic [AW:0]   wr_free_words;
  logic          wr_ready;
  logic          rd_en;
  logic [AW-1:0] rd_addr;
  logic [35:0]   rd_word;
  logic [AW:0]   commit_ptr;
  logic [AW:0]   release_ptr;
  logic          core_ready;

  ingress_buffer #(.DEPTH_BLOCKS(DEPTH_BLOCKS)) dut (.*);

  typedef logic [AW:0] pointer_t;

  function automatic pointer_t advance(input pointer_t p);
    if (p[AW-1:0] == AW'(WORDS - 1)) return {~p[AW], {AW{1'b0}}};
    return {p[AW], p[AW-1:0] + 1'b1};
  endfunction

  // expected packets in commit order
  typedef struct { int seq; int words; int epoch; } entry_t;
  entry_t expected [$];
  int epoch = 0;
  int errors = 0;
  int received = 0, cut = 0, committed = 0, rolled_back = 0, overflowed = 0, lost = 0;
  bit slow_reader = 0;
  bit lazy_reader = 0;

  function automatic logic [31:0] payload(input int seq, input int index);
    return {seq[15:0], index[15:0]} ^ 32'h5a5a_0000;
  endfunction

  // writer
  int  w_seq = 0;
  int  w_words, w_index, w_gap;
  bit  w_dirty, w_rollback;
  int  w_state = 0;
  int  w_epoch;

  always @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_valid <= 0; wr_commit <= 0; wr_rollback <= 0; w_state = 0; w_gap = 0;
    end else begin
      wr_valid <= 0; wr_commit <= 0; wr_rollback <= 0;
      if (!dut.wr_side_ready) w_dirty = 1;
      case (w_state)
        0: if (w_gap > 0) w_gap--;
           else if (wr_ready && w_seq < PACKETS) begin
             w_seq++;
             w_words = 1 + $urandom_range(0, MAX_PAYLOAD - 1);
             w_rollback = ($urandom_range(0, 9) == 0);
             w_index = 0; w_dirty = 0; w_epoch = epoch;
             w_state = 1;
           end
        1: if ($urandom_range(0, 3) != 0) begin
             if (wr_free_words <= (AW + 1)'(wr_valid)) begin
               overflowed++;
               w_rollback = 1; w_state = 2; w_gap = 2;
             end else begin
               wr_valid <= 1;
               wr_word  <= {w_index == w_words - 1 ? 4'b0010 : 4'b0000, payload(w_seq, w_index)};
               w_index++;
               if (w_index == w_words) begin w_state = 2; w_gap = $urandom_range(0, 3); end
             end
           end
        2: if (w_gap > 0) w_gap--;
           else begin
             if (w_rollback) begin
               wr_rollback <= 1; rolled_back++; w_state = 0;
             end else begin
               wr_commit <= 1;
               wr_header <= {w_seq[10:0], 4'd0, 3'd0, 14'((w_words + 3) * 4)};
               w_state = 3; w_gap = 4;
             end
           end
        3: if (w_gap > 0) w_gap--;
           else begin
             if (!w_dirty) begin
               expected.push_back('{w_seq, w_words, w_epoch});
               committed++;
             end
             w_state = 0; w_gap = $urandom_range(0, 6);
           end
        default: ;
      endcase
    end
  end

  // reader: stream every committed word and parse packets
  pointer_t issue_ptr, recv_ptr;
  // the buffer answers a read four cycles after it
  logic [3:0] tag;
  int r_index, r_words, r_seq;
  bit r_in_packet;
  int r_hold;

  // Like a source engine whose aborts wait for room at their destinations,
  // a lazy reader keeps its release pointer through the reset and for up to
  // 40 us after it, and clears it only when its own flush ends.
  bit r_flushing = 0;
  int r_flush_left = 0;

  assign rd_addr     = issue_ptr[AW-1:0];
  assign rd_en       = core_ready && !r_flushing && issue_ptr != commit_ptr && r_hold == 0;
  assign release_ptr = recv_ptr;

  always @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      if (r_in_packet) cut++;
      issue_ptr <= '0; recv_ptr <= '0; tag <= '0; r_in_packet = 0; r_hold = 0; r_flushing = 0;
    end else if (!core_ready && lazy_reader) begin
      if (!r_flushing) begin
        if (r_in_packet) cut++;
        r_in_packet = 0; r_flushing = 1; r_flush_left = $urandom_range(100, 3600);
      end
      tag <= '0;
    end else if (r_flushing) begin
      tag <= '0;
      if (r_flush_left > 0) r_flush_left--;
      else begin
        issue_ptr <= '0; recv_ptr <= '0; r_flushing = 0;
      end
    end else if (!core_ready) begin
      if (r_in_packet) cut++;
      issue_ptr <= '0; recv_ptr <= '0; tag <= '0; r_in_packet = 0;
    end else begin
      if (r_hold > 0) r_hold--;
      else if (slow_reader && $urandom_range(0, 15) == 0) r_hold = $urandom_range(1, 200);
      tag <= {tag[2:0], rd_en};
      if (rd_en) issue_ptr <= advance(issue_ptr);
      if (tag[3]) begin
        recv_ptr <= advance(recv_ptr);
        check_word(rd_word);
      end
    end
  end

  task automatic check_word(input logic [35:0] w);
    if (!r_in_packet) begin
      if (w[35:32] != 4'b0001) begin
        $display("%t ERROR header expected, got %h", $time, w); errors++;
        return;
      end
      r_seq = find_seq(int'(w[31:21]));
      r_words = (int'(w[13:0]) / 4) - 3;
      r_index = -2;
      r_in_packet = 1;
      return;
    end
    if (r_index < 0) begin
      if (w != '0) begin $display("%t ERROR header word not zero: %h", $time, w); errors++; end
    end else begin
      if (w[31:0] != payload(r_seq, r_index) || w[33] != (r_index == r_words - 1)) begin
        $display("%t ERROR seq %0d word %0d got %h", $time, r_seq, r_index, w); errors++;
      end
    end
    r_index++;
    if (r_index == r_words) begin r_in_packet = 0; received++; end
  endtask

  // the routing ID field carries the low bits of the sequence number
  function automatic int find_seq(input int rid);
    while (expected.size() > 0) begin
      entry_t e = expected.pop_front();
      if (e.seq[10:0] == rid[10:0]) return e.seq;
      if (e.epoch >= epoch) begin
        $display("%t ERROR packet %0d missing without a reset", $time, e.seq); errors++;
      end else lost++;
    end
    $display("%t ERROR unexpected packet rid %0d", $time, rid); errors++;
    return -1;
  endfunction

  // The free count may never show more than an empty buffer holds.
  bit free_error_seen = 0;

  always @(posedge wr_clk) begin
    if (!wr_rst && wr_free_words > (AW + 1)'(WORDS - 3) && !free_error_seen) begin
      $display("%t ERROR free words %0d above an empty buffer's %0d", $time, wr_free_words, WORDS - 3);
      errors++; free_error_seen = 1;
    end
  end

  // resets
  task automatic reset_side(input bit core);
    epoch++;
    if (core) begin rst_core = 1; repeat (16) @(posedge clk_core); rst_core = 0; end
    else      begin wr_rst = 1;   repeat (16) @(posedge wr_clk);   wr_rst = 0;   end
    wait (core_ready && dut.wr_side_ready && !r_flushing);
    // nothing committed before the reset may appear now
    while (expected.size() > 0 && expected[0].epoch < epoch) begin void'(expected.pop_front()); lost++; end
  endtask

  initial begin
    void'($urandom(SEED));
    repeat (20) @(posedge clk_core);
    wr_rst = 0; rst_core = 0;

    // write-side reset while the reader is stopped inside a packet with
    // packets already released, as an engine waiting for link credit
    lazy_reader = 1;
    wait (received >= 8 && r_in_packet);
    r_hold = 1000000;
    repeat (200) @(posedge clk_core);
    if (recv_ptr == '0) begin $display("ERROR the stale release case did not set up"); errors++; end
    reset_side(0);
    r_hold = 0;
    lazy_reader = 0;

    fork
      begin
        while (w_seq < PACKETS) begin
          repeat ($urandom_range(2000, 8000)) @(posedge clk_core);
          slow_reader = ($urandom_range(0, 2) == 0);
          lazy_reader = ($urandom_range(0, 1) == 0);
          if ($urandom_range(0, 3) == 0) reset_side($urandom_range(0, 1));
          lazy_reader = 0;
        end
      end
    join
    slow_reader = 0;
    repeat (20000) @(posedge clk_core);
    if (expected.size() != 0) begin $display("ERROR %0d packets never read", expected.size()); errors++; end
    // the running free count must come back to an empty buffer
    if (wr_free_words != (AW + 1)'(WORDS - 3)) begin
      $display("ERROR free words %0d when empty, expected %0d", wr_free_words, WORDS - 3); errors++;
    end
    $display("ingress_buffer DEPTH_BLOCKS=%0d: committed %0d received %0d cut %0d rolled back %0d overflowed %0d lost to resets %0d epochs %0d errors %0d",
             DEPTH_BLOCKS, committed, received, cut, rolled_back, overflowed, lost, epoch, errors);
    // The floor only shows that packets got through. With the lazy reader's
    // stalls a one- or two-block buffer delivers 340 to 1,200 of the 3,000
    // offered, depending on the seed.
    if (errors == 0 && received + cut + lost == committed && received > PACKETS / 10) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
