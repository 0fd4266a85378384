// UART transmitter, 8N1, with the bit time set in clock cycles
module sc_uart_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] divider,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  output logic        byte_ready,
  output logic        txd
);

  logic [9:0]  shift;
  logic [3:0]  bits_left;
  logic [15:0] timer;
  logic [15:0] bit_time;

  assign byte_ready = bits_left == 0 && timer == 0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      shift     <= '1;
      bits_left <= '0;
      timer     <= '0;
      bit_time  <= '0;
      txd       <= 1'b1;
    end else if (timer != 0) begin
      timer <= timer - 1'b1;
    end else if (bits_left != 0) begin
      txd       <= shift[0];
      shift     <= {1'b1, shift[9:1]};
      timer     <= bit_time - 1'b1;
      bits_left <= bits_left - 1'b1;
    end else if (byte_valid) begin
      shift     <= {1'b1, byte_data, 1'b0};
      bits_left <= 4'd10;
      bit_time  <= divider;
    end
  end

endmodule
