// Behavioural model of the ECP5 CLKDIVF, for simulation only. Only DIV "2.0"
// is modelled. The output toggles on the rising edge of CLKI, so it rises in
// the same time step as every second edge clock rise, as on the device.
module CLKDIVF #(
  // settings the model does not use are accepted and ignored
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  initial begin
    if (DIV != "2.0") $fatal(1, "CLKDIVF model supports DIV 2.0 only, got %s", DIV);
  end

  // ALIGNWD holds the divider for one edge clock cycle, which slips its phase
  logic divided;

  always_ff @(posedge CLKI or posedge RST) begin
    if (RST)           divided <= 1'b0;
    else if (!ALIGNWD) divided <= !divided;
  end

  assign CDIVX = divided;

endmodule
