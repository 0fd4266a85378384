// Behavioural model of the ECP5 ODDRX2F 4:1 serializer, for simulation only.
// D0 to D3 are taken on the rising edge of SCLK and leave in that order on
// the four ECLK edges of the next SCLK cycle, starting with the ECLK rising
// edge on which SCLK rises. SCLK must come from a CLKDIVF on the same ECLK.
module ODDRX2F #(
  // settings the model does not use are accepted and ignored
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D3,
  input  logic D2,
  input  logic D1,
  input  logic D0,
  output logic Q
);

  logic [3:0] word;
  logic [3:0] current;
  logic       second_half;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) word <= '0;
    else     word <= {D3, D2, D1, D0};
  end

  // SCLK still reads low on the ECLK edge where the divider is about to rise
  always_ff @(posedge ECLK or posedge RST) begin
    if (RST) begin
      current     <= '0;
      second_half <= 1'b0;
    end else if (!SCLK) begin
      current     <= word;
      second_half <= 1'b0;
    end else begin
      second_half <= 1'b1;
    end
  end

  assign Q = ECLK ? (second_half ? current[2] : current[0])
                  : (second_half ? current[3] : current[1]);

endmodule
