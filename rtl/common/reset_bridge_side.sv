// One side of the reset bridge
module reset_bridge_side (
  input  logic clk,
  input  logic rst,
  input  logic busy,
  input  logic peer_request,
  input  logic peer_ack,
  output logic request,
  output logic ack,
  output logic clear,
  output logic flush,
  output logic stop,
  output logic ready
);

  logic peer_request_sync;
  logic peer_ack_sync;
  logic waiting;

  cdc_sync request_synchronizer (.clk(clk), .rst(rst), .d(peer_request), .q(peer_request_sync));
  cdc_sync ack_synchronizer     (.clk(clk), .rst(rst), .d(peer_ack),     .q(peer_ack_sync));

  // own request, then wait for the peer to let go
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request <= 1'b1;
      waiting <= 1'b0;
    end else if (request) begin
      if (peer_ack_sync) begin
        request <= 1'b0;
        waiting <= 1'b1;
      end
    end else if (waiting && !peer_ack_sync) begin
      waiting <= 1'b0;
    end
  end

  // answer the peer once any packet in flight has been cut
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                ack <= 1'b0;
    else if (!ack && peer_request_sync && !busy) ack <= 1'b1;
    else if (ack && !peer_request_sync)     ack <= 1'b0;
  end

  assign clear = request | waiting | ack;
  assign flush = ack | (request & peer_ack_sync);
  assign stop  = peer_request_sync & ~ack;
  assign ready = ~clear & ~stop;

endmodule
