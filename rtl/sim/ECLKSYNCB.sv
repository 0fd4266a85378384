// Behavioural model of the ECP5 ECLKSYNCB edge clock gate, for simulation only
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  // STOP is taken while the clock is low, so the gate never clips a pulse
  logic run;

  always_latch begin
    if (!ECLKI) run = !STOP;
  end

  assign ECLKO = ECLKI & run;

endmodule
