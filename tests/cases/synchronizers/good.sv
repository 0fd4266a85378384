// Synchronizers fed from a flip-flop of another clock, from a pin, and a reset synchronizer
module sync_case (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_request,
  input  logic pin,
  input  logic [1:0] ready,
  output logic [1:0] seen,
  output logic rst_b
);

  logic both_ready;

  reset_sync reset_synchronizer (.clk(clk_b), .rst_in(rst_request), .rst_out(rst_b));

  always_ff @(posedge clk_a) both_ready <= &ready;

  cdc_sync level_synchronizer (.clk(clk_b), .rst(rst_b), .d(both_ready), .q(seen[0]));
  cdc_sync pin_synchronizer (.clk(clk_b), .rst(1'b0), .d(!pin), .q(seen[1]));

endmodule
