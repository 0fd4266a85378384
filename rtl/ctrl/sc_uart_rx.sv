// UART receiver, 8N1, with the bit time set in clock cycles
module sc_uart_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        rxd,
  input  logic [14:0] half_divider,
  input  logic [15:0] divider_less_one,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        frame_error
);

  import rtr_pkg::count_down;

  logic line;
  logic line_last;

  cdc_sync #(.RESET_VALUE(1'b1)) rxd_synchronizer (.clk(clk), .rst(rst), .d(rxd), .q(line));

  typedef enum logic [1:0] {IDLE, START, DATA, STOP} state_t;

  // The bit time is kept less one, so a bit reloads the timer without a
  // subtraction. The timer, bit time and bits are loaded before they are read.
  state_t      state;
  logic [15:0] bit_time;
  logic [15:0] timer;
  logic [2:0]  bit_index;
  logic [7:0]  shift;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= IDLE;
      line_last   <= 1'b1;
      byte_valid  <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      line_last   <= line;
      byte_valid  <= 1'b0;
      frame_error <= 1'b0;

      case (state)
        IDLE: if (line_last && !line) state <= START;

        // middle of the start bit
        START: begin
          if (timer == 0) begin
            if (line) state <= IDLE;
            else      state <= DATA;
          end
        end

        DATA: if (timer == 0 && bit_index == 3'd7) state <= STOP;

        default: begin
          if (timer == 0) begin
            if (line) byte_valid  <= 1'b1;
            else      frame_error <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        bit_time <= divider_less_one;
        timer    <= {1'b0, half_divider};
      end

      START: begin
        timer     <= (timer == 0) ? bit_time : count_down(timer);
        bit_index <= '0;
      end

      DATA: begin
        timer <= (timer == 0) ? bit_time : count_down(timer);
        if (timer == 0) begin
          shift     <= {line, shift[7:1]};
          bit_index <= bit_index + 1'b1;
        end
      end

      default: begin
        timer <= count_down(timer);
        if (timer == 0) byte_data <= shift;
      end
    endcase
  end

endmodule
