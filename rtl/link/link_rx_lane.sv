// Symbol alignment of one receive lane on its forwarded clock. Two bits
// arrive per rx_clk cycle. A comma fixes the symbol boundary (one of two bit
// offsets and one of five cycle phases), and every fifth cycle the ten bits
// at that boundary go into a LUT RAM FIFO read on the link word clock.
module link_rx_lane (
  input  logic       rx_clk,
  input  logic       rx_rst,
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

  // bit shift register, newest bit on top
  logic [11:1] shift;
  logic [11:1] shift_q;
  logic        hit_a;
  logic        hit_b;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      shift   <= '0;
      shift_q <= '0;
      hit_a   <= 1'b0;
      hit_b   <= 1'b0;
    end else begin
      shift   <= {rx_bits[1], rx_bits[0], shift[11:3]};
      shift_q <= shift[11:1];
      hit_a   <= comma(shift[8:2]);
      hit_b   <= comma(shift[7:1]);
    end
  end

  // boundary tracking
  logic [2:0] phase;
  logic       aligned;
  logic       offset;
  logic [2:0] align_phase;
  logic       candidate;
  logic       candidate_offset;
  logic [2:0] candidate_phase;
  logic       hit;
  logic       hit_offset;
  logic       expected;
  logic       realign;
  logic       emit;

  assign hit        = hit_a | hit_b;
  assign hit_offset = !hit_a;
  assign expected   = aligned && hit_offset == offset && phase == align_phase;

  // Once aligned, a comma at a new boundary must be seen twice before we move,
  // so a single bit error cannot break a good alignment.
  assign realign = hit && !expected &&
                   (!aligned || (candidate && candidate_offset == hit_offset && candidate_phase == phase));
  assign emit    = realign || (aligned && phase == align_phase);

  logic       sym_valid;
  logic [9:0] sym;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      phase            <= '0;
      aligned          <= 1'b0;
      offset           <= 1'b0;
      align_phase      <= '0;
      candidate        <= 1'b0;
      candidate_offset <= 1'b0;
      candidate_phase  <= '0;
      sym_valid        <= 1'b0;
      sym              <= '0;
    end else begin
      phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;

      if (realign) begin
        aligned     <= 1'b1;
        offset      <= hit_offset;
        align_phase <= phase;
        candidate   <= 1'b0;
      end else if (hit && !expected) begin
        candidate        <= 1'b1;
        candidate_offset <= hit_offset;
        candidate_phase  <= phase;
      end else if (expected && hit) begin
        candidate <= 1'b0;
      end

      sym_valid <= emit;
      if (emit) sym <= (realign ? hit_offset : offset) ? shift_q[10:1] : shift_q[11:2];
    end
  end

  // Crossing to the word clock. The reader takes symbols faster than they
  // arrive, so the FIFO never fills while the word domain runs.
  /* verilator lint_off PINCONNECTEMPTY */
  lutram_fifo #(.WIDTH(10), .DEPTH_BITS(4)) fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(sym_valid), .wr_data(sym), .wr_full(),
    .rd_clk(clk_lw), .rd_rst(rst_lw), .rd_en(pop), .rd_valid(head_valid), .rd_data(head_code)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
