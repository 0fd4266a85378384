// Deskew and decoding of the two receive lanes on the word clock. Both lanes
// carry a comma in the same symbol time of every idle frame, so when one lane
// shows a comma and the other does not, the other lane is behind and its head
// symbol is dropped. Once the commas line up, code pairs go out together and
// are decoded in a stage of their own.
module link_rx_deskew
  import link_pkg::*;
#(
  parameter int WAIT_CYCLES = 8,
  parameter int SKEW_SYMBOLS = 3
) (
  input  logic       clk_lw,
  input  logic       rst_lw,

  input  logic [1:0] lane_valid,
  input  logic [9:0] lane_code [2],
  output logic [1:0] lane_pop,

  output logic       pair_valid,
  output sym_pair_t  pair,
  output logic [1:0] pair_error,
  output logic       deskewed,
  output logic       slip
);

  // K28.5, either disparity
  function automatic logic is_comma(input logic [9:0] code);
    return code == 10'h17C || code == 10'h283;
  endfunction

  // head of each lane, with its comma flag
  logic [9:0] head [2];
  logic [1:0] head_comma;
  logic [1:0] head_valid;
  logic [1:0] take;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign lane_pop[l] = lane_valid[l] && (!head_valid[l] || take[l]);

    always_ff @(posedge clk_lw or posedge rst_lw) begin
      if (rst_lw)           head_valid[l] <= 1'b0;
      else if (lane_pop[l]) head_valid[l] <= 1'b1;
      else if (take[l])     head_valid[l] <= 1'b0;
    end

    // the head itself is read only while it is valid
    always_ff @(posedge clk_lw) begin
      if (lane_pop[l]) begin
        head[l]       <= lane_code[l];
        head_comma[l] <= is_comma(lane_code[l]);
      end
    end
  end

  // pairing
  localparam int WAIT_BITS = $clog2(WAIT_CYCLES + 1);

  logic [WAIT_BITS-1:0] waited;
  logic                 give_up;
  logic                 abandon;
  logic                 both;
  logic                 commas_match;
  logic                 one_comma;
  logic                 emit;

  assign both         = &head_valid;
  assign commas_match = &head_comma;
  assign one_comma    = head_comma[0] != head_comma[1];
  assign emit         = both && !one_comma && (deskewed || commas_match);
  assign abandon      = give_up && !both;

  // A lane behind the other loses at most SKEW_SYMBOLS heads while we look
  // for its comma. After that both heads go, so noise on one lane cannot
  // hold the other lane's FIFO until it overflows.
  localparam int CHASE_BITS = $clog2(SKEW_SYMBOLS + 1);

  logic [CHASE_BITS-1:0] chased;
  logic                  chase_over;

  always_comb begin
    take = 2'b00;
    if (both) begin
      if (one_comma && !chase_over) take = head_comma[0] ? 2'b10 : 2'b01;
      else                          take = 2'b11;
    end else if (abandon) begin
      take = head_valid;
    end
  end

  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) begin
      chased     <= '0;
      chase_over <= 1'b0;
    end else if (both) begin
      chased     <= (one_comma && !chase_over) ? chased + 1'b1 : '0;
      chase_over <= one_comma && !chase_over && chased == CHASE_BITS'(SKEW_SYMBOLS - 1);
    end
  end

  // codes leaving in pairs
  logic       codes_valid;
  logic [9:0] codes [2];

  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) begin
      waited      <= '0;
      give_up     <= 1'b0;
      deskewed    <= 1'b0;
      slip        <= 1'b0;
      codes_valid <= 1'b0;
    end else begin
      // one lane alone for too long is given up, registered one cycle ahead
      if (both || head_valid == 2'b00 || give_up) waited <= '0;
      else                                        waited <= waited + 1'b1;
      give_up <= !both && head_valid != 2'b00 && !give_up && waited == WAIT_BITS'(WAIT_CYCLES - 1);

      if (both && commas_match)                deskewed <= 1'b1;
      else if ((both && one_comma) || abandon) deskewed <= 1'b0;
      slip <= deskewed && ((both && one_comma) || abandon);

      codes_valid <= emit;
    end
  end

  // Codes and pairs are read only with their valid flags, so they load in
  // every cycle, without a reset or an enable.
  always_ff @(posedge clk_lw) begin
    codes[0] <= head[0];
    codes[1] <= head[1];
  end

  // An illegal code decodes as zero with its error flag set.
  //
  // Decoding takes the code as sent even when it is legal only for the other
  // running disparity, because one bit error would otherwise also cost the
  // symbol after it. The CRC and the rule that control symbols come on both
  // lanes catch what that lets through.
  //
  // The first stage looks up each code's 6-bit sub-block, and the second
  // checks the 4-bit sub-block against it and decodes y.
  logic        parts_valid;
  code_split_t parts [2];

  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) parts_valid <= 1'b0;
    else        parts_valid <= codes_valid;
  end

  always_ff @(posedge clk_lw) begin
    parts[0] <= decode_split(codes[0]);
    parts[1] <= decode_split(codes[1]);
  end

  logic [9:0] picked [2];
  assign picked[0] = decode_join(parts[0]);
  assign picked[1] = decode_join(parts[1]);

  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) pair_valid <= 1'b0;
    else        pair_valid <= parts_valid;
  end

  always_ff @(posedge clk_lw) begin
    pair       <= {picked[1][8:0], picked[0][8:0]};
    pair_error <= {!picked[1][9], !picked[0][9]};
  end

endmodule
