// Receive symbol FIFO in LUT RAM, written on the forwarded clock and read on
// the link word clock. It differs from the common LUT RAM FIFO only in its
// registered full flag, which keeps the write enable one LUT from a register
// at 250 MHz. The flag is two cycles late, which is safe because the reader
// drains the FIFO 2.5 times faster than the aligner fills it, so it never
// comes near full.
module link_rx_fifo #(
  parameter int WIDTH      = 10,
  parameter int DEPTH_BITS = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0]    memory [DEPTH];
  logic [DEPTH_BITS:0] wr_ptr;
  logic [DEPTH_BITS:0] rd_ptr;
  logic [DEPTH_BITS:0] wr_ptr_at_rd;
  logic [DEPTH_BITS:0] rd_ptr_at_wr;
  logic                full;
  logic                same_slot;
  logic                other_lap;
  logic                write;

  // write side
  assign write = wr_en && !full;

  always_ff @(posedge wr_clk) begin
    if (write) memory[wr_ptr[DEPTH_BITS-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_ptr    <= '0;
      same_slot <= 1'b0;
      other_lap <= 1'b0;
      full      <= 1'b0;
    end else begin
      if (write) wr_ptr <= wr_ptr + 1'b1;
      same_slot <= wr_ptr[DEPTH_BITS-1:0] == rd_ptr_at_wr[DEPTH_BITS-1:0];
      other_lap <= wr_ptr[DEPTH_BITS] != rd_ptr_at_wr[DEPTH_BITS];
      full      <= same_slot && other_lap;
    end
  end

  cdc_gray #(.WIDTH(DEPTH_BITS + 1)) wr_crossing (
    .src_clk(wr_clk), .src_rst(wr_rst), .src_count(wr_ptr),
    .dst_clk(rd_clk), .dst_rst(rd_rst), .dst_count(wr_ptr_at_rd)
  );

  cdc_gray #(.WIDTH(DEPTH_BITS + 1)) rd_crossing (
    .src_clk(rd_clk), .src_rst(rd_rst), .src_count(rd_ptr),
    .dst_clk(wr_clk), .dst_rst(wr_rst), .dst_count(rd_ptr_at_wr)
  );

  // read side, first word falls through into a register
  logic load;
  assign load = (rd_ptr != wr_ptr_at_rd) && (!rd_valid || rd_en);

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_ptr   <= '0;
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else if (load) begin
      rd_data  <= memory[rd_ptr[DEPTH_BITS-1:0]];
      rd_ptr   <= rd_ptr + 1'b1;
      rd_valid <= 1'b1;
    end else if (rd_en) begin
      rd_valid <= 1'b0;
    end
  end

endmodule
