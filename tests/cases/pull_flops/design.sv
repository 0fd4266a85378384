// A pipeline on one clock whose last two stages take their data straight
// from a flip-flop, on M, the last with an asynchronous reset of its own
module pull_case (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] a,
  output logic [3:0] y,
  output logic [3:0] z
);

  logic [3:0] first;
  logic [3:0] second;
  logic [3:0] late;
  logic [3:0] held;

  always_ff @(posedge clk) begin
    first  <= a ^ {a[2:0], a[3]};
    second <= first + 4'd3;
    late   <= second;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) held <= '0;
    else     held <= late;
  end

  assign y = second;
  assign z = held;

endmodule
