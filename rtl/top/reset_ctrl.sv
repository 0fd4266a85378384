// Reset controller. The control domain comes out of reset once PLL A locks.
// It then restarts both link edge clocks with their dividers in step, waits
// for PLL B, and releases the core, Ethernet and link word domains. Losing PLL
// A resets everything, losing PLL B resets the core, and a soft reset request
// holds its domain for at least MIN_HOLD control cycles.
module reset_ctrl #(
  parameter int STEP_CYCLES = 16,
  parameter int MIN_HOLD    = 16
) (
  input  logic       clk_ctrl,
  input  logic       clk_core,
  input  logic       clk_eth,
  input  logic       clk_lw_l,
  input  logic       clk_lw_r,
  input  logic       pll_a_lock,
  input  logic       pll_b_lock,

  // {link word right, link word left, Ethernet, core}, in clk_ctrl
  input  logic [3:0] soft_reset_req,

  output logic       eclk_stop,
  output logic       eclk_div_rst,
  output logic       rst_ctrl,
  output logic       rst_core,
  output logic       rst_eth,
  output logic       rst_lw_l,
  output logic       rst_lw_r
);

  localparam int CORE = 0;
  localparam int ETH  = 1;
  localparam int LW_L = 2;
  localparam int LW_R = 3;

  // control domain
  domain_reset ctrl_reset (.clk(clk_ctrl), .request(!pll_a_lock), .rst(rst_ctrl));

  logic pll_b_locked;

  cdc_sync pll_b_synchronizer (.clk(clk_ctrl), .rst(rst_ctrl), .d(pll_b_lock), .q(pll_b_locked));

  // start sequence
  typedef enum logic [2:0] {
    STOP_CLOCKS,
    RELEASE_DIVIDERS,
    START_CLOCKS,
    WAIT_PLL_B,
    RUN
  } step_t;

  localparam int STEP_BITS = $clog2(STEP_CYCLES + 1);

  step_t                step;
  logic [STEP_BITS-1:0] wait_count;
  logic                 step_done;

  assign step_done = wait_count == STEP_BITS'(STEP_CYCLES);

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      step         <= STOP_CLOCKS;
      wait_count   <= '0;
      eclk_stop    <= 1'b0;
      eclk_div_rst <= 1'b1;
    end else begin
      if (!step_done) wait_count <= wait_count + 1'b1;
      case (step)
        STOP_CLOCKS: begin
          eclk_stop <= 1'b1;
          if (step_done) begin
            step       <= RELEASE_DIVIDERS;
            wait_count <= '0;
          end
        end
        RELEASE_DIVIDERS: begin
          eclk_div_rst <= 1'b0;
          if (step_done) begin
            step       <= START_CLOCKS;
            wait_count <= '0;
          end
        end
        START_CLOCKS: begin
          eclk_stop <= 1'b0;
          if (step_done) begin
            step       <= WAIT_PLL_B;
            wait_count <= '0;
          end
        end
        WAIT_PLL_B: begin
          if (pll_b_locked) step <= RUN;
        end
        default: begin
        end
      endcase
    end
  end

  // domain holds, at least MIN_HOLD control cycles per soft request
  localparam int HOLD_BITS = $clog2(MIN_HOLD + 1);

  logic [3:0]                hold;
  logic [3:0][HOLD_BITS-1:0] hold_count;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      hold       <= '1;
      hold_count <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (step != RUN || soft_reset_req[d]) begin
          hold[d]       <= 1'b1;
          hold_count[d] <= '0;
        end else if (hold_count[d] != HOLD_BITS'(MIN_HOLD)) begin
          hold_count[d] <= hold_count[d] + 1'b1;
        end else begin
          hold[d] <= 1'b0;
        end
      end
    end
  end

  // PLL B lock is used raw so that its loss resets the core at once
  domain_reset core_reset (.clk(clk_core), .request(hold[CORE] || !pll_b_lock), .rst(rst_core));
  domain_reset eth_reset  (.clk(clk_eth),  .request(hold[ETH]),                 .rst(rst_eth));
  domain_reset lw_l_reset (.clk(clk_lw_l), .request(hold[LW_L]),                .rst(rst_lw_l));
  domain_reset lw_r_reset (.clk(clk_lw_r), .request(hold[LW_R]),                .rst(rst_lw_r));

endmodule
