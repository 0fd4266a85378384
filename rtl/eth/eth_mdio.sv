// Clause 22 MDIO master. One operation is 32 preamble bits and a 32-bit
// frame, with MDIO changed after the falling edge of MDC and read at its
// rising edge. MDC is clk_eth / 52 (416 ns), not / 50, because a 400 ns
// period falls below the clause 22 minimum when the oscillator runs fast.
module eth_mdio #(
  parameter int HALF_PERIOD = 26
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

  import rtr_pkg::count_up;

  localparam int TIMER_BITS = $clog2(HALF_PERIOD);

  logic [TIMER_BITS-1:0] timer;
  logic                  edge_next;
  logic [5:0]            bit_index;
  logic [31:0]           frame;
  logic                  reading;
  logic [15:0]           shift_in;
  logic                  mdio_sync;
  logic                  frame_bits;

  cdc_sync mdio_synchronizer (.clk(clk), .rst(rst), .d(mdio_in), .q(mdio_sync));

  // The preamble is sent as constant ones, and the frame register shifts
  // from the bit before its first one. The PHY drives MDIO from bit 46 of a
  // read and its data from bit 48.
  assign frame_bits = bit_index[5] || bit_index[4:0] == 5'd31;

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
      timer     <= TIMER_BITS'(count_up(16'(timer)));
      edge_next <= timer == TIMER_BITS'(HALF_PERIOD - 2);
      if (edge_next) begin
        timer <= '0;
        mdc   <= ~mdc;
        if (mdc) begin
          // falling edge: next bit, or the end of the frame
          if (bit_index == 6'd63) begin
            busy    <= 1'b0;
            if (reading) read_data <= shift_in;
          end else begin
            bit_index <= 6'(count_up(16'(bit_index)));
            mdio_out  <= !frame_bits || frame[31];
          end
        end
      end
      if (bit_index == 6'd0 && timer == '0 && !mdc) begin
        mdio_out <= 1'b1;
      end
    end
  end

  // MDIO is driven through the whole operation but for bits 46 to 63 of a
  // read, where the PHY drives it. The enable follows the state a cycle
  // late (8 ns of a 416 ns MDC period) and is loaded on every cycle, so it
  // has no enable logic of its own and shares the port's plain reset control
  // set; as a register with its own enable, strict legalisation once placed
  // it 84 rows from its logic.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) mdio_oe <= 1'b0;
    else     mdio_oe <= busy && !(reading && bit_index >= 6'd46);
  end

  // Frame and read shift register, without reset: the frame is loaded at the
  // start, and all 16 read bits are shifted in before they are taken.
  // The start bits and the first turnaround bit are written from the
  // operation (01 or 10 whenever the frame loads) and the frame rotates,
  // because Yosys turns a constant load or shift-in into a synchronous set or
  // reset, a control set of its own that legalisation places far away.
  // The shifts come a cycle after their MDC edge, from flags registered at
  // the edge, which keeps the edge decode out of the 48 enables. The frame's
  // next bit is sent a whole MDC period later, and the read bit is sampled
  // 8 ns later in a 416 ns period.
  logic operation_valid;
  logic rotate;
  logic sample;

  assign operation_valid = operation[1] ^ operation[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rotate <= 1'b0;
      sample <= 1'b0;
    end else begin
      rotate <= busy && edge_next && mdc && frame_bits && bit_index != 6'd63;
      sample <= busy && edge_next && !mdc && reading && bit_index[5:4] == 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      if (start && (operation == 2'b01 || operation == 2'b10))
        frame <= {!operation_valid, operation_valid, operation, phy, register,
                  operation_valid, operation == 2'b10, write_data};
    end else begin
      if (rotate) frame    <= {frame[30:0], frame[31]};
      if (sample) shift_in <= {shift_in[14:0], mdio_sync};
    end
  end

endmodule
