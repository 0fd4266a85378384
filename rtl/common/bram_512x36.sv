// One 512x36 block RAM with a write port and a registered read port. A read
// port that is not selected can clear its output, so several blocks can be
// combined with an OR instead of a multiplexer.
module bram_512x36 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [35:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic        rd_zero,
  input  logic [8:0]  rd_addr,
  output logic [35:0] rd_data
);

  logic [35:0] memory [512];

  always_ff @(posedge wr_clk) begin
    if (wr_en) memory[wr_addr] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_zero)    rd_data <= '0;
    else if (rd_en) rd_data <= memory[rd_addr];
  end

endmodule
