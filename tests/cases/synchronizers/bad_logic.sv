// A synchronizer fed from the AND of two flip-flops of the source clock
module sync_case (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_b,
  input  logic [1:0] ready,
  output logic seen
);

  logic [1:0] ready_a;

  always_ff @(posedge clk_a) ready_a <= ready;

  cdc_sync level_synchronizer (.clk(clk_b), .rst(rst_b), .d(&ready_a), .q(seen));

endmodule
