// Pulse crossing through a toggle. Source pulses must be at least three
// destination cycles apart. The toggle and the destination's copy of it have
// power-on values and no reset, because resetting one side alone would fake
// a pulse. Pulses are dropped while either side is in reset.
module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  /* verilator lint_off PROCASSINIT */
  logic toggle      = 1'b0;
  logic toggle_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic toggle_sync;

  always_ff @(posedge src_clk) begin
    if (src_pulse && !src_rst) toggle <= ~toggle;
  end

  cdc_sync sync (.clk(dst_clk), .rst(1'b0), .d(toggle), .q(toggle_sync));

  always_ff @(posedge dst_clk) toggle_seen <= toggle_sync;

  assign dst_pulse = (toggle_sync ^ toggle_seen) && !dst_rst;

endmodule
