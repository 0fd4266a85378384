// Multi-bit value crossing with a request and acknowledge toggle. The
// source holds the value stable until the destination has taken it, so the
// value may jump by any amount, unlike a Gray-coded count. Updates that come
// while one is in flight are merged, and the destination sees the latest.
//
// The toggles have no reset, only power-on values, because resetting one side
// alone would fake a transfer. A flush clears the value registers instead,
// and the reset bridge raises it only while both sides are held clear.
module cdc_word #(
  parameter int WIDTH = 16
) (
  input  logic             src_clk,
  input  logic             src_hold,
  input  logic             src_flush,
  input  logic [WIDTH-1:0] src_value,
  input  logic             dst_clk,
  input  logic             dst_flush,
  output logic [WIDTH-1:0] dst_value
);

  /* verilator lint_off PROCASSINIT */
  logic [WIDTH-1:0] held    = '0;
  logic             request = 1'b0;
  logic             busy    = 1'b0;
  logic             ack     = 1'b0;
  logic             ack_sync;
  logic             request_sync;
  logic [WIDTH-1:0] value   = '0;
  logic             changed = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic             load;

  // source
  cdc_sync ack_synchronizer (.clk(src_clk), .rst(1'b0), .d(ack), .q(ack_sync));

  // The compare is registered, so that the held register's load is one LUT
  // from a register. On a full device a cell of this small control set is
  // sometimes placed far from the rest, and then the compare and the long
  // net no longer fit in one cycle together. A stale flag costs nothing: it
  // is seen only while not busy, so at worst it sends the held value again
  // or starts a change one cycle later.
  always_ff @(posedge src_clk) changed <= src_value != held;

  assign load = !busy && !src_hold && changed;

  always_ff @(posedge src_clk) begin
    if (busy && ack_sync == request) busy <= 1'b0;

    if (src_flush) begin
      held <= '0;
    end else if (load) begin
      held    <= src_value;
      request <= ~request;
      busy    <= 1'b1;
    end
  end

  // destination
  cdc_sync request_synchronizer (.clk(dst_clk), .rst(1'b0), .d(request), .q(request_sync));

  always_ff @(posedge dst_clk) begin
    if (request_sync != ack) begin
      ack   <= request_sync;
      value <= held;
    end
    if (dst_flush) value <= '0;
  end

  assign dst_value = value;

endmodule
