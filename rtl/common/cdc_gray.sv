// Counter crossing in Gray code. The source count may step by at most one
// per source clock.
module cdc_gray #(
  parameter int WIDTH = 5
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_count
);

  logic [WIDTH-1:0] src_gray;
  logic [WIDTH-1:0] dst_gray;
  logic [WIDTH-1:0] dst_binary;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) src_gray <= '0;
    else         src_gray <= src_count ^ (src_count >> 1);
  end

  cdc_sync #(.WIDTH(WIDTH)) sync (.clk(dst_clk), .rst(dst_rst), .d(src_gray), .q(dst_gray));

  always_comb begin
    dst_binary[WIDTH-1] = dst_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) dst_binary[i] = dst_binary[i+1] ^ dst_gray[i];
  end

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) dst_count <= '0;
    else         dst_count <= dst_binary;
  end

endmodule
