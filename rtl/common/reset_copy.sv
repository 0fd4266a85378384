// Local copy of a domain reset. Copies can be chained, a unit's copy feeding
// one copy per block, so that each drives a short net within its own block.
// Every flip-flop of a domain passes the same number of copies, so all of
// them leave reset in the same cycle.
module reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst
);

  // Register bridges also sample the reset as status, in their own clock.
  /* verilator lint_off SYNCASYNCNET */
  logic held;
  /* verilator lint_on SYNCASYNCNET */

  initial held = 1'b1;

  // kept apart, since Yosys would otherwise merge the copies into one, and
  // marked for the flow
  (* keep, reset_copy *)
  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) held <= 1'b1;
    else        held <= 1'b0;
  end

  assign rst = held;

endmodule
