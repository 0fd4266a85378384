// Receive clock monitor and receive-domain reset. A divide-by-16 counter runs
// on rx_clk and its top bit is sampled on the word clock. Its period is eight
// word-clock cycles, so every sampling offset sees it toggle and a healthy
// clock never looks stopped. A stopped clock holds the receive lanes in
// reset, and each lane synchronizes that reset onto rx_clk itself.
module link_rx_clock
  import link_pkg::*;
#(
  parameter int LOSS_CYCLES = 32,
  parameter int GOOD_EDGES  = 64,
  parameter int COPIES      = 1
) (
  input  logic              rx_clk,
  input  logic              clk_lw,
  input  logic              rst_lw,
  input  logic              hold,
  output logic              clock_ok,
  output logic [COPIES-1:0] lw_rx_rst
);

  // Divider, reset only with the word domain so that it runs whenever rx_clk
  // does. Its synchronizer takes the reset through a word-clock register,
  // which is set on a word-clock edge inside the reset. A reset copy holds
  // its reset from configuration without an edge, and rx_clk is stopped
  // during the reset, so a synchronizer fed straight from the copy is never
  // set in a four-state simulation and the divider stays unknown.
  logic       divider_hold;
  logic       divider_rst;
  logic [3:0] divider;

  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) divider_hold <= 1'b1;
    else        divider_hold <= 1'b0;
  end

  reset_sync divider_reset (.clk(rx_clk), .rst_in(divider_hold), .rst_out(divider_rst));

  always_ff @(posedge rx_clk or posedge divider_rst) begin
    if (divider_rst) divider <= '0;
    else             divider <= 4'(increment(14'(divider), 1'b1));
  end

  // sampled on the word clock
  logic top_sync;
  logic top_seen;
  logic edge_seen;

  cdc_sync #(.STAGES(2)) top_sampler (.clk(clk_lw), .rst(rst_lw), .d(divider[3]), .q(top_sync));

  assign edge_seen = top_sync ^ top_seen;

  // Both counts run up from a clear and meet only their limits, so they count
  // in LFSRs, compared with the state that each limit takes them to.
  localparam int SILENT_BITS = $clog2(LOSS_CYCLES + 2);
  localparam int EDGE_BITS   = $clog2(GOOD_EDGES + 2);

  localparam logic [15:0] SILENT_TAPS = lfsr_taps(SILENT_BITS);
  localparam logic [15:0] EDGE_TAPS   = lfsr_taps(EDGE_BITS);

  localparam logic [SILENT_BITS-1:0] SILENT_CLEAR = SILENT_BITS'(lfsr_after(SILENT_BITS, 0));
  localparam logic [SILENT_BITS-1:0] SILENT_LOST  = SILENT_BITS'(lfsr_after(SILENT_BITS, LOSS_CYCLES));
  localparam logic [EDGE_BITS-1:0]   EDGE_CLEAR   = EDGE_BITS'(lfsr_after(EDGE_BITS, 0));
  localparam logic [EDGE_BITS-1:0]   EDGE_GOOD    = EDGE_BITS'(lfsr_after(EDGE_BITS, GOOD_EDGES));

  logic [SILENT_BITS-1:0] silent;
  logic [EDGE_BITS-1:0]   edges;

  always_ff @(posedge clk_lw or posedge rst_lw) begin
    if (rst_lw) begin
      top_seen <= 1'b0;
      silent   <= SILENT_CLEAR;
      edges    <= EDGE_CLEAR;
      clock_ok <= 1'b0;
    end else begin
      top_seen <= top_sync;
      if (edge_seen) begin
        silent <= SILENT_CLEAR;
        if (edges != EDGE_GOOD) edges <= EDGE_BITS'(lfsr_next(16'(edges), EDGE_TAPS));
        else                    clock_ok <= 1'b1;
      end else if (silent == SILENT_LOST) begin
        edges    <= EDGE_CLEAR;
        clock_ok <= 1'b0;
      end else begin
        silent <= SILENT_BITS'(lfsr_next(16'(silent), SILENT_TAPS));
      end
    end
  end

  // Receive-lane reset, one register per block that takes it. Each copy is
  // a register of its own and kept, since synthesis merges the bits of one
  // register that load the same value.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk_lw or posedge rst_lw) begin
      if (rst_lw) lw_rx_rst[c] <= 1'b1;
      else        lw_rx_rst[c] <= !clock_ok || hold;
    end
  end

endmodule
