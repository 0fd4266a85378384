// Mission time in the control clock, with its copy into the core clock.
//
// Ticks of 20 ns count within the second and wrap at 50,000,000. A PPS rising
// edge zeroes the ticks, and it also steps the seconds unless the ticks
// wrapped less than half a second before, so a fast or slow oscillator never
// counts a second twice or drops one. A loaded seconds value replaces the
// step at the next start of a second. The core copy crosses whole through a
// handshake, so it is never torn, and it trails the control clock by a few
// ticks.
module mission_time (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic        pps_in,

  input  logic        load,
  input  logic [31:0] load_value,
  output logic [31:0] seconds,
  output logic [25:0] ticks,
  output logic [31:0] load_seconds,
  output logic        load_armed,
  output logic        pps_level,
  output logic        pps_present,

  input  logic        clk_core,
  output logic [63:0] mission_time_core
);

  import rtr_pkg::count_up;

  localparam logic [25:0] LAST_TICK = 26'd49_999_999;
  localparam logic [25:0] HALF_TICK = 26'd24_999_999;

  // PPS edge
  logic pps_sync;
  logic pps_last;
  logic pps_edge;

  cdc_sync pps_synchronizer (.clk(clk_ctrl), .rst(rst_ctrl), .d(pps_in), .q(pps_sync));

  assign pps_edge = pps_sync && !pps_last;

  // time
  // The ticks never pass 49,999,999, so 26 bits hold them. second_half is
  // set exactly while the ticks are 25,000,000 or above. PPS is lost 1.5 s
  // after its last edge, which is when the ticks reach the half second after
  // wrapping once by themselves.
  logic        second_half;
  logic        wrapped;
  logic        second_starts;
  logic [31:0] seconds_next;
  logic [31:0] seconds_step;
  logic [25:0] ticks_step;

  assign pps_level     = pps_sync;
  assign second_starts = pps_edge || ticks == LAST_TICK;

  // Both counts step in two halves of gates, because each also loads or
  // clears, which a carry chain would need another LUT per bit for.
  assign ticks_step   = {&ticks[15:0] ? 10'(count_up(16'(ticks[25:16]))) : ticks[25:16], count_up(ticks[15:0])};
  assign seconds_step = {&seconds[15:0] ? count_up(seconds[31:16]) : seconds[31:16], count_up(seconds[15:0])};

  always_comb begin
    seconds_next = seconds;
    if (load_armed)                    seconds_next = load_seconds;
    else if (!pps_edge || second_half) seconds_next = seconds_step;
  end

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      pps_last     <= 1'b0;
      seconds      <= '0;
      ticks        <= '0;
      second_half  <= 1'b0;
      load_seconds <= '0;
      load_armed   <= 1'b0;
      pps_present  <= 1'b0;
      wrapped      <= 1'b0;
    end else begin
      pps_last <= pps_sync;

      if (second_starts) begin
        ticks       <= '0;
        second_half <= 1'b0;
        seconds     <= seconds_next;
      end else begin
        ticks <= ticks_step;
        if (ticks == HALF_TICK) second_half <= 1'b1;
      end

      if (load) begin
        load_seconds <= load_value;
        load_armed   <= 1'b1;
      end else if (second_starts) begin
        load_armed <= 1'b0;
      end

      if (pps_edge) begin
        pps_present <= 1'b1;
        wrapped     <= 1'b0;
      end else begin
        if (ticks == LAST_TICK) wrapped <= 1'b1;
        if (wrapped && second_half) pps_present <= 1'b0;
      end
    end
  end

  // The core copy is refreshed continuously, so neither side needs a flush
  // on reset.
  cdc_word #(.WIDTH(64)) core_crossing (
    .src_clk  (clk_ctrl),
    .src_hold (1'b0),
    .src_flush(1'b0),
    .src_value({seconds, 6'd0, ticks}),
    .dst_clk  (clk_core),
    .dst_flush(1'b0),
    .dst_value(mission_time_core)
  );

endmodule
