// Behavioural model of the ECP5 DCCA global clock buffer, for simulation only
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  // CE is taken while the clock is low, so the gate never clips a pulse
  logic enable;

  always_latch begin
    if (!CLKI) enable = CE;
  end

  assign CLKO = CLKI & enable;

endmodule
