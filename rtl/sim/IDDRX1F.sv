// Behavioural model of the ECP5 IDDRX1F, for simulation only. Q0 is the bit
// taken on a rising edge and Q1 the bit taken on the falling edge after it,
// and both appear together on the next rising edge.
module IDDRX1F #(
  // settings the model does not use are accepted and ignored
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_bit;
  logic fall_bit;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_bit <= 1'b0;
      Q0       <= 1'b0;
      Q1       <= 1'b0;
    end else begin
      rise_bit <= D;
      Q0       <= rise_bit;
      Q1       <= fall_bit;
    end
  end

  always_ff @(negedge SCLK or posedge RST) begin
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;
  end

endmodule
