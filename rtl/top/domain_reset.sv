// Reset of one clock domain. The request sets the reset at once, and the
// reset is released on the domain's clock no sooner than CYCLES cycles after
// the request has gone, so even a one-cycle request gives a full reset.
module domain_reset #(
  parameter int CYCLES = 16
) (
  input  logic clk,
  input  logic request,
  output logic rst
);

  localparam int COUNT_BITS = $clog2(CYCLES + 1);

  (* async_reg = "true" *) logic [1:0] stage;
  logic [COUNT_BITS-1:0] count;
  // Register bridges also sample the reset as status, in their own clock.
  /* verilator lint_off SYNCASYNCNET */
  logic                  held;
  /* verilator lint_on SYNCASYNCNET */

  // Configuration loads the reset state, so the domain is held from power-on
  // even before its request has had an edge.
  initial begin
    stage = '1;
    count = '0;
    held  = 1'b1;
  end

  // The count and the output take their reset values while stage[1] is still
  // set, so releasing the request near a clock edge cannot upset them.
  always_ff @(posedge clk or posedge request) begin
    if (request) begin
      stage <= '1;
      count <= '0;
      held  <= 1'b1;
    end else begin
      stage <= {stage[0], 1'b0};
      if (stage[1])                           count <= '0;
      else if (count != COUNT_BITS'(CYCLES)) count <= count + 1'b1;
      held <= stage[1] || count != COUNT_BITS'(CYCLES);
    end
  end

  assign rst = held;

endmodule
