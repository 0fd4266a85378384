// UART receiver, 8N1, with the bit time set in clock cycles
module sc_uart_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        rxd,
  input  logic [15:0] divider,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        frame_error
);

  logic line;
  logic line_last;

  cdc_sync #(.RESET_VALUE(1'b1)) rxd_synchronizer (.clk(clk), .rst(rst), .d(rxd), .q(line));

  typedef enum logic [1:0] {IDLE, START, DATA, STOP} state_t;

  state_t      state;
  logic [15:0] bit_time;
  logic [15:0] timer;
  logic [2:0]  bit_index;
  logic [7:0]  shift;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= IDLE;
      line_last   <= 1'b1;
      bit_time    <= '0;
      timer       <= '0;
      bit_index   <= '0;
      shift       <= '0;
      byte_valid  <= 1'b0;
      byte_data   <= '0;
      frame_error <= 1'b0;
    end else begin
      line_last   <= line;
      byte_valid  <= 1'b0;
      frame_error <= 1'b0;

      case (state)
        IDLE: begin
          if (line_last && !line) begin
            bit_time <= divider;
            timer    <= {1'b0, divider[15:1]};
            state    <= START;
          end
        end

        // middle of the start bit
        START: begin
          if (timer != 0) begin
            timer <= timer - 1'b1;
          end else if (line) begin
            state <= IDLE;
          end else begin
            timer     <= bit_time - 1'b1;
            bit_index <= '0;
            state     <= DATA;
          end
        end

        DATA: begin
          if (timer != 0) begin
            timer <= timer - 1'b1;
          end else begin
            shift     <= {line, shift[7:1]};
            timer     <= bit_time - 1'b1;
            bit_index <= bit_index + 1'b1;
            if (bit_index == 3'd7) state <= STOP;
          end
        end

        default: begin
          if (timer != 0) begin
            timer <= timer - 1'b1;
          end else begin
            if (line) begin
              byte_valid <= 1'b1;
              byte_data  <= shift;
            end else begin
              frame_error <= 1'b1;
            end
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
