// Two clocks and no synchronizer
module sync_case (
  input  logic clk_a,
  input  logic clk_b,
  input  logic ready,
  output logic seen
);

  logic ready_a;

  always_ff @(posedge clk_a) ready_a <= ready;
  always_ff @(posedge clk_b) seen <= ready_a;

endmodule
