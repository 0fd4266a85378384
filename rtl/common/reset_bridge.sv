// Makes the two clock domains of a buffer one reset unit. A reset on either
// side raises a request that the other side acknowledges once it has stopped
// and cleared its own state, so both sides are clear together before either
// runs again. Each side reports not ready from the moment it sees the request.
module reset_bridge (
  input  logic a_clk,
  input  logic a_rst,
  input  logic a_busy,
  output logic a_clear,
  output logic a_flush,
  output logic a_stop,
  output logic a_ready,

  input  logic b_clk,
  input  logic b_rst,
  input  logic b_busy,
  output logic b_clear,
  output logic b_flush,
  output logic b_stop,
  output logic b_ready
);

  logic a_request, a_ack;
  logic b_request, b_ack;

  reset_bridge_side side_a (
    .clk(a_clk), .rst(a_rst), .busy(a_busy),
    .peer_request(b_request), .peer_ack(b_ack),
    .request(a_request), .ack(a_ack),
    .clear(a_clear), .flush(a_flush), .stop(a_stop), .ready(a_ready)
  );

  reset_bridge_side side_b (
    .clk(b_clk), .rst(b_rst), .busy(b_busy),
    .peer_request(a_request), .peer_ack(a_ack),
    .request(b_request), .ack(b_ack),
    .clear(b_clear), .flush(b_flush), .stop(b_stop), .ready(b_ready)
  );

endmodule
