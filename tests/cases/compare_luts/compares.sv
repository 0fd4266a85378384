// Comparisons for the constant-operand mapping check: four against a
// constant, two between variables, one of them with constant upper bits
module compares (
  input  logic [13:0]        count,
  input  logic [13:0]        limit,
  input  logic signed [9:0]  level,
  output logic [5:0]         flags
);
  assign flags[0] = count < 14'd9000;
  assign flags[1] = 14'd100 >= count;
  assign flags[2] = level > -10'sd37;
  assign flags[3] = count <= 14'd16383;
  assign flags[4] = count > limit;
  assign flags[5] = {2'b00, count[11:0]} >= limit;
endmodule
