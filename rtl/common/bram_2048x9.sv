// One block RAM as 2048x9, with the write and read ports of bram_512x36
module bram_2048x9 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [10:0] wr_addr,
  input  logic [8:0]  wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic        rd_zero,
  input  logic [10:0] rd_addr,
  output logic [8:0]  rd_data
);

  logic [8:0] memory [2048];

  always_ff @(posedge wr_clk) begin
    if (wr_en) memory[wr_addr] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_zero)    rd_data <= '0;
    else if (rd_en) rd_data <= memory[rd_addr];
  end

endmodule
