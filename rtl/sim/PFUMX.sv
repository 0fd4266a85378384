// Behavioural model of the ECP5 PFUMX slice multiplexer, for simulation only
module PFUMX (
  input  logic ALUT,
  input  logic BLUT,
  input  logic C0,
  output logic Z
);

  assign Z = C0 ? ALUT : BLUT;

endmodule
