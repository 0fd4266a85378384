// Deskew and decoding of the two receive lanes on the word clock. Every
// fourth idle frame opens with an alignment marker (K28.1) on both lanes, so
// one lane's markers are at least 16 symbol times apart. Until the lanes are
// deskewed we drop every head but a marker as it arrives, and a marker waits
// up to MARKER_WAIT cycles for the other lane's, so two markers that meet
// belong to the same idle frame. Code pairs then go out together and are
// decoded in a stage of their own.
module link_rx_deskew
  import link_pkg::*;
#(
  parameter int WAIT_CYCLES = 8,
  parameter int MARKER_WAIT = 16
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

  // K28.5 or K28.1, either disparity
  function automatic logic is_comma(input logic [9:0] code);
    return code == 10'h17C || code == 10'h283 || code == 10'h27C || code == 10'h183;
  endfunction

  // K28.1, either disparity
  function automatic logic is_marker(input logic [9:0] code);
    return code == 10'h27C || code == 10'h183;
  endfunction

  // head of each lane, with its comma and marker flags
  logic [9:0] head [2];
  logic [1:0] head_comma;
  logic [1:0] head_marker;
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
        head[l]        <= lane_code[l];
        head_comma[l]  <= is_comma(lane_code[l]);
        head_marker[l] <= is_marker(lane_code[l]);
      end
    end
  end

  // Pairing. The wait count has no room for MARKER_WAIT itself, so it wraps
  // to zero in the cycle of give_up, which clears it anyway.
  localparam int WAIT_BITS = $clog2(WAIT_CYCLES > MARKER_WAIT ? WAIT_CYCLES : MARKER_WAIT);

  logic [1:0]           marker;
  logic                 both;
  logic                 markers_meet;
  logic                 mismatch;
  logic                 alone;
  logic [WAIT_BITS-1:0] waited;
  logic                 give_up;
  logic                 abandon;
  logic                 emit;

  assign marker       = head_valid & head_marker;
  assign both         = &head_valid;
  assign markers_meet = &marker;
  assign mismatch     = head_comma[0] != head_comma[1] || head_marker[0] != head_marker[1];
  assign emit         = deskewed ? both && !mismatch : markers_meet;
  assign abandon      = give_up && !both;

  // Once deskewed, a head waits for the other lane's for WAIT_CYCLES, and
  // before that a marker waits for the other lane's marker for MARKER_WAIT.
  assign alone = deskewed ? ^head_valid : ^marker;

  always_comb begin
    if (deskewed)          take = both ? 2'b11 : abandon ? head_valid : 2'b00;
    else if (markers_meet) take = 2'b11;
    else                   take = head_valid & (~head_marker | {2{give_up}});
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
      // a head left alone too long is given up, registered one cycle ahead
      if (!alone || give_up) waited <= '0;
      else                   waited <= waited + 1'b1;
      give_up <= alone && !give_up &&
                 waited == (deskewed ? WAIT_BITS'(WAIT_CYCLES - 1) : WAIT_BITS'(MARKER_WAIT - 1));

      if (!deskewed && markers_meet)                        deskewed <= 1'b1;
      else if (deskewed && ((both && mismatch) || abandon)) deskewed <= 1'b0;
      slip <= deskewed && ((both && mismatch) || abandon);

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
