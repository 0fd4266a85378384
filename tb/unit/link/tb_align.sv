// Receive lane aligner against a cycle model of its rules, on symbol streams
// with commas, bit errors, boundary moves and stretches of random bits
module tb_align;

  logic rx_clk = 0;
  logic clk_lw = 0;
  logic rst_lw = 1;
  logic [1:0] rx_bits = '0;

  bit rx_running = 1;

  always #2.0 if (rx_running) rx_clk = ~rx_clk;
  always #3.9 clk_lw = ~clk_lw;

  logic       head_valid;
  logic [9:0] head_code;

  link_rx_lane dut (
    .rx_clk(rx_clk), .rx_bits(rx_bits), .clk_lw(clk_lw), .rst_lw(rst_lw), .pop(head_valid),
    .head_valid(head_valid), .head_code(head_code)
  );

  // model: countdowns modulo five, the comma decision in the same cycle
  function automatic logic comma(input logic [6:0] w);
    return (w == 7'b1111100) || (w == 7'b0000011);
  endfunction

  function automatic logic [2:0] step(input logic [2:0] c);
    return (c == 3'd0) ? 3'd4 : c - 3'd1;
  endfunction

  logic       m_hit_a, m_hit_b, m_aligned, m_offset, m_due, m_candidate, m_candidate_offset, m_candidate_due;
  logic [2:0] m_countdown, m_candidate_countdown;
  logic       m_select, m_emit_q, m_valid;
  logic [9:0] m_window_a, m_window_b, m_sym;
  int         realigns = 0, moves = 0, candidates = 0;

  logic m_hit, m_hit_offset, m_expected, m_realign;
  assign m_hit        = m_hit_a | m_hit_b;
  assign m_hit_offset = !m_hit_a;
  assign m_expected   = m_hit && m_aligned && m_due && m_hit_offset == m_offset;
  assign m_realign    = m_hit && !m_expected &&
                        (!m_aligned || (m_candidate && m_candidate_due && m_candidate_offset == m_hit_offset));

  always @(posedge rx_clk) begin
    m_hit_a    <= comma(dut.shift[8:2]);
    m_hit_b    <= comma(dut.shift[7:1]);
    m_window_a <= dut.shift_q[11:2];
    m_window_b <= dut.shift_q[10:1];
    m_sym      <= m_select ? m_window_b : m_window_a;
    if (dut.rx_rst) begin
      m_aligned <= 0; m_offset <= 0; m_countdown <= 0; m_due <= 0;
      m_candidate <= 0; m_candidate_offset <= 0; m_candidate_countdown <= 0; m_candidate_due <= 0;
      m_select <= 0; m_emit_q <= 0; m_valid <= 0;
    end else begin
      m_countdown           <= step(m_countdown);
      m_due                 <= m_countdown == 3'd1;
      m_candidate_countdown <= step(m_candidate_countdown);
      m_candidate_due       <= m_candidate_countdown == 3'd1;
      if (m_realign) begin
        realigns++;
        if (m_aligned) moves++;
        m_aligned <= 1; m_offset <= m_hit_offset; m_countdown <= 4; m_due <= 0; m_candidate <= 0;
      end else if (m_hit && !m_expected) begin
        candidates++;
        m_candidate <= 1; m_candidate_offset <= m_hit_offset; m_candidate_countdown <= 4; m_candidate_due <= 0;
      end else if (m_expected) begin
        m_candidate <= 0;
      end
      m_select <= m_realign ? m_hit_offset : m_offset;
      m_emit_q <= m_realign || (m_aligned && m_due);
      m_valid  <= m_emit_q;
    end
  end

  // stimulus: ten-bit symbols with a comma every fourth, at a boundary that moves now and then
  localparam logic [9:0] COMMA_MINUS = 10'b0011111010;
  localparam logic [9:0] COMMA_PLUS  = 10'b1100000101;

  bit queue [$];
  int error_rate = 0;

  task automatic symbols(input int count, input int slip);
    for (int i = 0; i < slip; i++) queue.push_back(1'($urandom));
    for (int n = 0; n < count; n++) begin
      logic [9:0] code;
      if (n % 4 == 0) code = $urandom_range(1) ? COMMA_MINUS : COMMA_PLUS;
      else            code = 10'($urandom);
      for (int b = 9; b >= 0; b--) queue.push_back(code[b]);
    end
  endtask

  task automatic noise(input int bits);
    for (int i = 0; i < bits; i++) queue.push_back(1'($urandom));
  endtask

  always @(posedge rx_clk) begin
    logic [1:0] next;
    for (int i = 0; i < 2; i++) begin
      next[i] = queue.size() != 0 ? queue.pop_front() : 1'($urandom);
      if (error_rate != 0 && $urandom_range(error_rate - 1) == 0) next[i] = !next[i];
    end
    rx_bits <= next;
  end

  // compare every write into the FIFO
  int compared = 0, mismatches = 0;

  always @(posedge rx_clk) begin
    if (!dut.rx_rst && !$isunknown(m_valid)) begin
      if (dut.sym_valid !== m_valid || (m_valid && dut.sym !== m_sym)) begin
        mismatches++;
        if (mismatches < 5)
          $display("%0t mismatch: dut %b %h model %b %h", $realtime, dut.sym_valid, dut.sym, m_valid, m_sym);
      end
      if (m_valid) compared++;
    end
  end

  // every symbol written comes out of the FIFO on the word clock, in order
  logic [9:0] written [$];
  int         read = 0, fifo_errors = 0;

  always @(posedge rx_clk) begin
    if (dut.rx_rst) written.delete();
    else if (dut.sym_valid && !dut.fifo.full) written.push_back(dut.sym);
  end

  always @(posedge clk_lw) begin
    if (rst_lw) begin
      written.delete();
    end else if (head_valid) begin
      read++;
      if (written.size() == 0 || written[0] !== head_code) begin
        fifo_errors++;
        if (fifo_errors < 5) $display("%0t FIFO read %h, expected %h", $realtime, head_code,
                                      written.size() ? written[0] : 10'h0);
      end
      if (written.size() != 0) void'(written.pop_front());
    end
  end

  initial begin
    repeat (8) @(posedge clk_lw);
    rst_lw = 0;
    for (int round = 0; round < 40; round++) begin
      error_rate = (round % 3 == 0) ? 0 : (round % 3 == 1) ? 300 : 40;
      symbols(400, $urandom_range(9));
      noise(200 + $urandom_range(400));
      // a pause lets the reader empty the FIFO
      if (round % 5 == 2) begin
        wait (rx_clk == 0);
        rx_running = 0;
        repeat (50) @(posedge clk_lw);
        rx_running = 1;
      end
      if (round % 10 == 9) begin
        @(posedge clk_lw) rst_lw = 1;
        repeat (4) @(posedge clk_lw);
        rst_lw = 0;
      end
      wait (queue.size() < 100);
    end
    wait (queue.size() == 0);
    repeat (20) @(posedge rx_clk);
    $display("aligner: %0d symbols compared, %0d mismatches; model saw %0d alignments, %0d moves, %0d candidates",
             compared, mismatches, realigns, moves, candidates);
    $display("FIFO: %0d symbols read, %0d out of order or wrong", read, fifo_errors);
    if (compared < 10000 || moves < 20 || candidates < 1000 || read < compared - 100) mismatches++;
    mismatches += fifo_errors;
    $display("%0d passed, %0d failed", mismatches == 0 ? 1 : 0, mismatches == 0 ? 0 : 1);
    $finish;
  end

endmodule
