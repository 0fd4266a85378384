// Behavioural model of the ECP5 LUT4, for simulation only. Z is INIT at
// index {D, C, B, A}, chosen as a tree so that an unknown input whose value
// does not matter gives a known output.
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);

  logic [7:0] by_d;
  logic [3:0] by_c;
  logic [1:0] by_b;

  assign by_d = D ? INIT[15:8] : INIT[7:0];
  assign by_c = C ? by_d[7:4] : by_d[3:0];
  assign by_b = B ? by_c[3:2] : by_c[1:0];
  assign Z    = A ? by_b[1] : by_b[0];

endmodule
