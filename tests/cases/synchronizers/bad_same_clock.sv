// A synchronizer whose source flip-flop runs on its own clock
module sync_case (
  input  logic clk_b,
  input  logic rst_b,
  input  logic ready,
  output logic seen
);

  logic ready_b;

  always_ff @(posedge clk_b) ready_b <= ready;

  cdc_sync level_synchronizer (.clk(clk_b), .rst(rst_b), .d(ready_b), .q(seen));

endmodule
