// Two short pipelines on one clock, the second with an asynchronous reset of
// its own, so that its flip-flops form a control set of their own
module pull_case (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] a,
  output logic [3:0] y,
  output logic [3:0] z
);

  logic [3:0] first;
  logic [3:0] second;
  logic [3:0] held;

  always_ff @(posedge clk) begin
    first  <= a ^ {a[2:0], a[3]};
    second <= first + 4'd3;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) held <= '0;
    else     held <= second & {second[0], second[3:1]};
  end

  assign y = second;
  assign z = held;

endmodule
