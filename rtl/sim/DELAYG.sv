// Behavioural model of the ECP5 DELAYG input delay, for simulation only. The
// delay is zero, so an IDDRX1F behind it takes the bit that was on the pin
// just before the clock edge.
module DELAYG #(
  // settings the model does not use are accepted and ignored
  /* verilator lint_off UNUSEDPARAM */
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic A,
  output logic Z
);

  assign Z = A;

endmodule
