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

  cdc_sync request_synchronizer (.clk(clk), .rst(rst), .d(peer_request), .q(peer_request_sync));
  cdc_sync ack_synchronizer     (.clk(clk), .rst(rst), .d(peer_ack),     .q(peer_ack_sync));

  // The outputs are flip-flops, because clear and ready reach a port's write
  // pointer and free count. Each is formed from the next state, so it never
  // lags the state. That needs the peer's levels a cycle ahead, so the state
  // works on one more stage after the synchronizers.
  logic peer_request_seen;
  logic peer_ack_seen;
  logic waiting;
  logic request_next;
  logic waiting_next;
  logic ack_next;

  always_comb begin
    // own request, then wait for the peer to let go
    request_next = request;
    waiting_next = waiting;
    if (request) begin
      if (peer_ack_seen) begin
        request_next = 1'b0;
        waiting_next = 1'b1;
      end
    end else if (waiting && !peer_ack_seen) begin
      waiting_next = 1'b0;
    end

    // answer the peer once any packet in flight has been cut
    ack_next = ack;
    if (!ack && peer_request_seen && !busy) ack_next = 1'b1;
    else if (ack && !peer_request_seen)     ack_next = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      peer_request_seen <= 1'b0;
      peer_ack_seen     <= 1'b0;
      request           <= 1'b1;
      waiting           <= 1'b0;
      ack               <= 1'b0;
      clear             <= 1'b1;
      flush             <= 1'b0;
      stop              <= 1'b0;
      ready             <= 1'b0;
    end else begin
      peer_request_seen <= peer_request_sync;
      peer_ack_seen     <= peer_ack_sync;
      request           <= request_next;
      waiting           <= waiting_next;
      ack               <= ack_next;
      clear             <= request_next | waiting_next | ack_next;
      flush             <= ack_next | (request_next & peer_ack_sync);
      stop              <= peer_request_sync & ~ack_next;
      ready             <= ~(request_next | waiting_next | ack_next) & ~(peer_request_sync & ~ack_next);
    end
  end

endmodule
