// Pulse crossing through a toggle. Source pulses must be at least three
// destination cycles apart.
module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst)        toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;
  end

  cdc_sync sync (.clk(dst_clk), .rst(dst_rst), .d(toggle), .q(toggle_sync));

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) toggle_seen <= 1'b0;
    else         toggle_seen <= toggle_sync;
  end

  assign dst_pulse = toggle_sync ^ toggle_seen;

endmodule
