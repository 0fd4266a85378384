// Behavioural model of the ECP5 ODDRX1F, for simulation only. D0 leaves while
// SCLK is high and D1 while it is low, both taken on the rising edge.
module ODDRX1F #(
  // settings the model does not use are accepted and ignored
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic high_bit;
  logic low_bit;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      high_bit <= 1'b0;
      low_bit  <= 1'b0;
    end else begin
      high_bit <= D0;
      low_bit  <= D1;
    end
  end

  assign Q = SCLK ? high_bit : low_bit;

endmodule
