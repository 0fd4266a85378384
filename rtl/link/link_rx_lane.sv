// Symbol alignment of one receive lane on its forwarded clock. Two bits
// arrive per rx_clk cycle. A comma fixes the symbol boundary (one of two bit
// offsets and one of five cycle phases), and every fifth cycle the ten bits
// at that boundary go into a LUT RAM FIFO read on the link word clock. The
// lane synchronizes its own receive-domain reset from the word-side one, so
// the reset net stays within the lane.
module link_rx_lane (
  input  logic       rx_clk,
  input  logic [1:0] rx_bits,

  input  logic       clk_lw,
  input  logic       rst_lw,
  input  logic       pop,
  output logic       head_valid,
  output logic [9:0] head_code
);

  // the first seven bits of K28.5, either disparity
  function automatic logic comma(input logic [6:0] w);
    return (w == 7'b1111100) || (w == 7'b0000011);
  endfunction

  // Receive-domain reset, held while the word side holds the lane. It is
  // sampled by two flip-flops without a reset or an enable, which share the
  // control set of the shift register below. A synchronizer with an
  // asynchronous set has a control set of its own, and strict legalisation
  // placed its stages up to 79 rows from the lane on a full device. The
  // reset therefore asserts on the second rx_clk edge after the word side
  // raises it. The word side holds it while the clock monitor has not seen
  // 64 good divider edges, over 1,000 rx_clk cycles after the clock returns,
  // and while the link is disabled, between two register writes, so the
  // lane is reset long before it is released. Before the first
  // rx_clk edges the lane's registers hold what configuration gave them and
  // write nothing that is read: the read side is held by the same reset.
  (* async_reg = "true" *) logic [1:0] rx_reset_stage;
  logic rx_rst;

  // the word-side reset is data to this synchronizer and a reset to the
  // FIFO's read side
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge rx_clk) rx_reset_stage <= {rx_reset_stage[0], rst_lw};
  /* verilator lint_on SYNCASYNCNET */

  assign rx_rst = rx_reset_stage[1];

  // Bit shift register, newest bit on top, and the comma flags of both
  // offsets. None of these has a reset, because the clock runs through the
  // reset and fills them long before the lane is released.
  logic [11:1] shift;
  logic [11:1] shift_q;
  logic        hit_a;
  logic        hit_b;

  always_ff @(posedge rx_clk) begin
    shift   <= {rx_bits[1], rx_bits[0], shift[11:3]};
    shift_q <= shift[11:1];
    hit_a   <= comma(shift[8:2]);
    hit_b   <= comma(shift[7:1]);
  end

  // Boundary tracking. The boundary in use and a candidate each keep a
  // one-hot countdown over the five cycle phases, bit 0 marking the cycle
  // in which a comma at that boundary is due, and the candidate's is zero
  // while there is none. Once aligned, a comma at a new
  // boundary must be seen twice before we move, so a single bit error
  // cannot break a good alignment, and a comma where we are aligned drops
  // the candidate.
  //
  // What a comma at each offset would do is worked out a cycle ahead into
  // expect_* (it is where we are aligned) and move_* (it moves the
  // boundary). The comma flags then meet only those registers in one LUT,
  // and every state register is one more LUT away. The kept nets hold that
  // structure, which synthesis would otherwise flatten into four levels.
  logic       aligned;
  logic       offset;
  logic [4:0] phase;
  logic       candidate_offset;
  logic [4:0] candidate_phase;
  logic       expect_a, expect_b;
  logic       move_a, move_b;
  logic       select;

  (* keep *) logic no_hit;
  (* keep *) logic realign;
  (* keep *) logic new_candidate_a;
  (* keep *) logic new_candidate_b;
  (* keep *) logic due_a;
  (* keep *) logic due_b;

  assign no_hit          = !hit_a && !hit_b;
  assign realign         = (hit_a && move_a) || (hit_b && move_b);
  assign new_candidate_a = hit_a && !expect_a && !move_a;
  assign new_candidate_b = hit_b && !expect_b && !move_b;

  // the candidate is due next cycle and our own boundary is not
  assign due_a = candidate_phase[1] && !candidate_offset && !(phase[1] && !offset);
  assign due_b = candidate_phase[1] && candidate_offset && !(phase[1] && offset);

  logic offset_next;

  assign offset_next = realign ? !hit_a : offset;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      aligned          <= 1'b0;
      offset           <= 1'b0;
      phase            <= 5'b00001;
      candidate_offset <= 1'b0;
      candidate_phase  <= 5'b00000;
      expect_a         <= 1'b0;
      expect_b         <= 1'b0;
      move_a           <= 1'b1;
      move_b           <= 1'b1;
      select           <= 1'b0;
    end else begin
      aligned   <= aligned || realign;
      offset    <= offset_next;
      select    <= offset_next;
      phase     <= realign ? 5'b10000 : {phase[0], phase[4:1]};

      // any other comma drops the candidate
      candidate_offset <= new_candidate_b || (!new_candidate_a && candidate_offset);
      candidate_phase  <= {new_candidate_a || new_candidate_b || (no_hit && candidate_phase[0]),
                           candidate_phase[4:1] & {4{no_hit}}};

      // An unaligned lane moves on any comma. An aligned one moves on a
      // comma where the candidate is due, unless it is where we are aligned.
      expect_a <= !realign && aligned && phase[1] && !offset;
      expect_b <= !realign && aligned && phase[1] && offset;
      move_a   <= no_hit && (!aligned || due_a);
      move_b   <= no_hit && (!aligned || due_b);
    end
  end

  // Both windows are kept for one more cycle, and the chosen one is written.
  // A symbol is written after a move and whenever the boundary is due, and
  // the two causes are registered apart to keep the move off this path.
  logic       moved;
  logic       due;
  logic [9:0] window_a;
  logic [9:0] window_b;
  logic       sym_valid;
  logic [9:0] sym;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      moved     <= 1'b0;
      due       <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      moved     <= realign;
      due       <= aligned && phase[0];
      sym_valid <= moved || due;
    end
  end

  always_ff @(posedge rx_clk) begin
    window_a <= shift_q[11:2];
    window_b <= shift_q[10:1];
    sym      <= select ? window_b : window_a;
  end

  // crossing to the word clock
  link_rx_fifo #(.WIDTH(10), .DEPTH_BITS(4)) fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(sym_valid), .wr_data(sym),
    .rd_clk(clk_lw), .rd_rst(rst_lw), .rd_en(pop), .rd_valid(head_valid), .rd_data(head_code)
  );

endmodule
