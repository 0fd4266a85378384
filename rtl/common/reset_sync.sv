// Reset synchronizer, asserted asynchronously and released on the second clock edge
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  (* async_reg = "true" *) logic [STAGES-1:0] stage;

  // Configuration loads the set state, as it does for every flip-flop with an
  // asynchronous set. A simulation must start there too, because a source
  // reset held from time zero gives no edge, and a clock that only starts
  // after that reset would otherwise shift zeros into unknown stages.
  initial stage = '1;

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) stage <= '1;
    else        stage <= {stage[STAGES-2:0], 1'b0};
  end

  assign rst_out = stage[STAGES-1];

endmodule
