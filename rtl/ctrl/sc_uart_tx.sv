// UART transmitter, 8N1, with the bit time set in clock cycles
module sc_uart_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] divider_less_one,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  output logic        byte_ready,
  output logic        txd
);

  import rtr_pkg::count_down;

  // The shift register and the bit time, kept less one, are loaded with the
  // byte before they are read.
  logic [9:0]  shift;
  logic [3:0]  bits_left;
  logic [15:0] timer;
  logic [15:0] bit_time;

  assign byte_ready = bits_left == 0 && timer == 0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bits_left <= '0;
      timer     <= '0;
      txd       <= 1'b1;
    end else if (timer != 0) begin
      timer <= count_down(timer);
    end else if (bits_left != 0) begin
      txd       <= shift[0];
      timer     <= bit_time;
      bits_left <= bits_left - 1'b1;
    end else if (byte_valid) begin
      bits_left <= 4'd10;
    end
  end

  always_ff @(posedge clk) begin
    if (timer == 0) begin
      if (bits_left != 0) begin
        shift <= {1'b1, shift[9:1]};
      end else if (byte_valid) begin
        shift    <= {1'b1, byte_data, 1'b0};
        bit_time <= divider_less_one;
      end
    end
  end

endmodule
