// Receive symbol FIFO in LUT RAM, written on the forwarded clock and read on
// the link word clock. Both pointers cross in Gray code and are compared in
// Gray code, so neither side converts back to binary. The full flag is
// registered and two cycles late, which keeps the write enable one LUT from
// a register at 250 MHz. That is safe because the reader drains the FIFO 2.5
// times faster than the aligner fills it and deskew holds a lane for a few
// symbols at most, so it never comes near full.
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

  typedef logic [DEPTH_BITS:0] pointer_t;

  function automatic pointer_t gray(input pointer_t p);
    return p ^ (p >> 1);
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];
  pointer_t         wr_ptr;
  pointer_t         wr_gray;
  pointer_t         rd_ptr;
  pointer_t         rd_gray;
  pointer_t         wr_gray_at_rd;
  pointer_t         rd_gray_at_wr;
  logic             full;
  logic             write;

  // write side
  assign write = wr_en && !full;

  always_ff @(posedge wr_clk) begin
    if (write) memory[wr_ptr[DEPTH_BITS-1:0]] <= wr_data;
  end

  // A full FIFO has the write pointer one lap ahead, which in Gray code
  // differs from the read pointer in its top two bits. The compare is kept
  // as one LUT per two bits and their AND, because synthesis has otherwise
  // chained it over four levels, at 250 MHz the slowest path of the domain.
  localparam int PARTS = (DEPTH_BITS + 2) / 2;

  logic [2*PARTS-1:0] wr_gray_wide;
  logic [2*PARTS-1:0] full_at;

  assign wr_gray_wide = (2 * PARTS)'(wr_gray);
  assign full_at      = (2 * PARTS)'(rd_gray_at_wr ^ pointer_t'(3 << (DEPTH_BITS - 1)));

  (* keep *) logic [PARTS-1:0] full_part;

  for (genvar j = 0; j < PARTS; j++) begin : g_full
    assign full_part[j] = wr_gray_wide[2 * j +: 2] == full_at[2 * j +: 2];
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
      full    <= 1'b0;
    end else begin
      if (write) wr_ptr <= wr_ptr + 1'b1;
      wr_gray <= gray(wr_ptr);
      full    <= &full_part;
    end
  end

  cdc_sync #(.WIDTH(DEPTH_BITS + 1)) wr_crossing (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd)
  );

  // The read pointer's crossing has no reset. In the lane, the write side's
  // reset is the read side's taken through two write-clock flip-flops, and
  // the word side holds it for hundreds of word-clock cycles at least, so
  // rd_gray sits at its reset value through most of the write side's reset,
  // and stays there after it until the write side has written. The crossing
  // thus holds that value when the write side is released. Without the write
  // reset on its pins it shares the write clock's plain control set and is
  // placed with the write side.
  cdc_sync #(.WIDTH(DEPTH_BITS + 1)) rd_crossing (
    .clk(wr_clk), .rst(1'b0), .d(rd_gray), .q(rd_gray_at_wr)
  );

  // read side, first word falls through into a register
  logic     load;
  pointer_t rd_ptr_next;

  assign load        = (rd_gray != wr_gray_at_rd) && (!rd_valid || rd_en);
  assign rd_ptr_next = rd_ptr + 1'b1;

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_ptr   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else if (load) begin
      rd_ptr   <= rd_ptr_next;
      rd_gray  <= gray(rd_ptr_next);
      rd_valid <= 1'b1;
    end else if (rd_en) begin
      rd_valid <= 1'b0;
    end
  end

  // the data is read only with rd_valid
  always_ff @(posedge rd_clk) begin
    if (load) rd_data <= memory[rd_ptr[DEPTH_BITS-1:0]];
  end

endmodule
