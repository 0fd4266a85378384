// RGMII receive domain. The DDR nibbles from the input registers become bytes
// that enter a LUT RAM FIFO only while RX_DV is high, each marked with RX_ER
// and with a last flag on the final byte of the frame, so nothing but
// flip-flops and the FIFO write port runs on the PHY's clock. A divide-by-16
// counter on that clock is watched from clk_eth, and while it stands still
// the receive domain and the FIFO are held in reset.
module eth_rx_capture #(
  parameter int LOSS_CYCLES = 32
) (
  input  logic       rx_clk,
  input  logic [3:0] rxd_rise,
  input  logic [3:0] rxd_fall,
  input  logic       rxctl_rise,
  input  logic       rxctl_fall,

  input  logic       clk_eth,
  input  logic       rst_eth,
  output logic       rx_lost,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       byte_error,
  output logic       byte_last,
  output logic       byte_preamble,
  output logic       byte_sfd
);

  // receive clock monitor
  /* verilator lint_off PROCASSINIT */
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */
  logic       divider_top;
  logic       divider_seen;
  logic [$clog2(LOSS_CYCLES+1)-1:0] quiet;

  always_ff @(posedge rx_clk) divider <= 4'(rtr_pkg::count_up(16'(divider)));

  cdc_sync divider_synchronizer (.clk(clk_eth), .rst(rst_eth), .d(divider[3]), .q(divider_top));

  // The monitor leaves reset taking the clock as running, so the receive side
  // is released with the Ethernet domain and a frame that starts right after
  // the reset keeps its preamble. A clock stopped at that point is found 32
  // cycles later.
  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      divider_seen <= 1'b0;
      quiet        <= '0;
      rx_lost      <= 1'b0;
    end else begin
      divider_seen <= divider_top;
      rx_lost      <= divider_top == divider_seen && (rx_lost || quiet == ($bits(quiet))'(LOSS_CYCLES));
      if (divider_top != divider_seen) begin
        quiet <= '0;
      end else if (quiet != ($bits(quiet))'(LOSS_CYCLES)) begin
        quiet <= ($bits(quiet))'(rtr_pkg::count_up(16'(quiet)));
      end
    end
  end

  // Resets of both FIFO sides. A frame already under way when the write side
  // leaves reset is written from that byte on. eth_rx takes it only if a
  // preamble byte is left before the delimiter, and otherwise skips it to
  // its last byte.
  logic rst_rx;
  logic rst_read;

  reset_sync rx_reset   (.clk(rx_clk),  .rst_in(rst_eth || rx_lost), .rst_out(rst_rx));
  reset_sync read_reset (.clk(clk_eth), .rst_in(rst_eth || rx_lost), .rst_out(rst_read));

  // bytes, held one cycle to mark the last
  logic [7:0] data_now, data_held;
  logic       valid_now, valid_held;
  logic       error_now, error_held;
  logic       overflow;
  logic       fifo_full;
  logic       write;

  always_ff @(posedge rx_clk or posedge rst_rx) begin
    if (rst_rx) begin
      data_now   <= '0;
      valid_now  <= 1'b0;
      error_now  <= 1'b0;
      data_held  <= '0;
      valid_held <= 1'b0;
      error_held <= 1'b0;
      overflow   <= 1'b0;
    end else begin
      data_now   <= {rxd_fall, rxd_rise};
      valid_now  <= rxctl_rise;
      error_now  <= rxctl_rise ^ rxctl_fall;
      data_held  <= data_now;
      valid_held <= valid_now;
      error_held <= error_now;

      overflow <= (write && fifo_full) || (overflow && !(write && !valid_now));
    end
  end

  assign write = valid_held;

  // The preamble and delimiter are recognised here, where there is time, and
  // travel with the byte.
  logic        read_valid;
  logic [11:0] read_data;

  lutram_fifo #(.WIDTH(12), .DEPTH_BITS(4)) fifo (
    .wr_clk(rx_clk), .wr_rst(rst_rx), .wr_en(write),
    .wr_data({data_held == 8'hD5, data_held == 8'h55, !valid_now, error_held || overflow, data_held}),
    .wr_full(fifo_full),
    .rd_clk(clk_eth), .rd_rst(rst_read), .rd_en(1'b1),
    .rd_valid(read_valid), .rd_data(read_data)
  );

  assign byte_valid    = read_valid;
  assign byte_sfd      = read_data[11];
  assign byte_preamble = read_data[10];
  assign byte_last  = read_data[9];
  assign byte_error = read_data[8];
  assign byte_data  = read_data[7:0];

endmodule
