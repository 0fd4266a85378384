// Clause 22 MDIO master. One operation is 32 preamble bits and a 32-bit
// frame, with MDIO changed after the falling edge of MDC and read at its
// rising edge.
module eth_mdio #(
  parameter int HALF_PERIOD = 25
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [1:0]  operation,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int TIMER_BITS = $clog2(HALF_PERIOD);

  logic [TIMER_BITS-1:0] timer;
  logic                  edge_next;
  logic [5:0]            bit_index;
  logic [63:0]           frame;
  logic                  reading;
  logic [15:0]           shift_in;
  logic                  mdio_sync;

  cdc_sync mdio_synchronizer (.clk(clk), .rst(rst), .d(mdio_in), .q(mdio_sync));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      timer     <= '0;
      edge_next <= 1'b0;
      bit_index <= '0;
      reading   <= 1'b0;
      busy      <= 1'b0;
      read_data <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else if (!busy) begin
      mdc <= 1'b0;
      if (start && (operation == 2'b01 || operation == 2'b10)) begin
        busy      <= 1'b1;
        reading   <= operation == 2'b10;
        bit_index <= '0;
        timer     <= '0;
      end
    end else begin
      // MDC edges, flagged a cycle ahead
      timer     <= timer + 1'b1;
      edge_next <= timer == TIMER_BITS'(HALF_PERIOD - 2);
      if (edge_next) begin
        timer <= '0;
        mdc   <= ~mdc;
        if (mdc) begin
          // falling edge: next bit, or the end of the frame
          if (bit_index == 6'd63) begin
            busy    <= 1'b0;
            mdio_oe <= 1'b0;
            if (reading) read_data <= shift_in;
          end else begin
            bit_index <= bit_index + 1'b1;
            mdio_out  <= frame[62];
            mdio_oe   <= !(reading && bit_index >= 6'd45);
          end
        end
      end
      if (bit_index == 6'd0 && timer == '0 && !mdc) begin
        mdio_out <= frame[63];
        mdio_oe  <= 1'b1;
      end
    end
  end

  // Frame and read shift register, without reset: the frame is loaded at the
  // start, and all 16 read bits are shifted in before they are taken.
  always_ff @(posedge clk) begin
    if (!busy) begin
      if (start && (operation == 2'b01 || operation == 2'b10))
        frame <= {32'hFFFF_FFFF, 2'b01, operation, phy, register,
                  operation == 2'b10 ? 2'b11 : 2'b10, write_data};
    end else if (edge_next) begin
      if (mdc && bit_index != 6'd63)             frame    <= {frame[62:0], 1'b1};
      if (!mdc && reading && bit_index >= 6'd48) shift_in <= {shift_in[14:0], mdio_sync};
    end
  end

endmodule
