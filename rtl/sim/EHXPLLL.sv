// Behavioural model of the ECP5 EHXPLLL, for simulation only. The model times
// the reference edges and locks once 16 periods in a row agree within 1%. A
// VCO then runs at the rate the dividers give, and every enabled output
// divides it with a 50% duty cycle, all outputs rising together. Lock drops
// on RST or when the reference stops for four periods. Phase settings, the
// loop filter and dynamic phase shift are not modelled. The model works in
// the time unit it is compiled with and needs a precision of 1 ps or finer.
module EHXPLLL #(
  // settings the model does not use are accepted and ignored
  /* verilator lint_off UNUSEDPARAM */
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  localparam int LOCK_PERIODS = 16;
  function automatic int divider(input int k);
    case (k)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  // String settings are copied to variables and compared at run time,
  // because Icarus fails on constant string parameter comparisons.
  function automatic bit enabled(input int k);
    string setting;
    case (k)
      0:       setting = CLKOP_ENABLE;
      1:       setting = CLKOS_ENABLE;
      2:       setting = CLKOS2_ENABLE;
      default: setting = CLKOS3_ENABLE;
    endcase
    return setting == "ENABLED";
  endfunction

  function automatic int feedback_divider();
    string path;
    path = FEEDBK_PATH;
    if (path == "CLKOS")  return CLKOS_DIV;
    if (path == "CLKOS2") return CLKOS2_DIV;
    if (path == "CLKOS3") return CLKOS3_DIV;
    return CLKOP_DIV;
  endfunction

  // reference timing
  realtime last_edge = 0;
  realtime period    = 0;
  int      agreeing  = 0;
  logic    locked    = 1'b0;
  logic    stalled   = 1'b0;

  initial begin
    forever begin
      @(posedge CLKI or posedge RST);
      if (RST) begin
        agreeing = 0;
        locked   = 1'b0;
      end else begin
        if (last_edge > 0) begin
          realtime measured;
          measured = $realtime - last_edge;
          if (period > 0 && measured > 0.99 * period && measured < 1.01 * period) begin
            if (agreeing < LOCK_PERIODS) agreeing = agreeing + 1;
          end else begin
            agreeing = 0;
            locked   = 1'b0;
          end
          period = measured;
        end
        last_edge = $realtime;
        if (agreeing == LOCK_PERIODS) locked = 1'b1;
      end
    end
  end

  // VCO and output dividers, stopped when the reference stalls
  logic [3:0] outputs = '0;
  int         count [4];
  realtime    next_edge;
  realtime    vco_half;

  initial begin
    forever begin
      outputs = '0;
      if (stalled) begin
        wait (!locked);
        stalled = 1'b0;
      end
      wait (locked);
      vco_half  = period * CLKI_DIV / (CLKFB_DIV * feedback_divider()) / 2.0;
      next_edge = $realtime;
      for (int k = 0; k < 4; k++) begin
        count[k]   = 0;
        outputs[k] = enabled(k);
      end
      while (locked && !stalled) begin
        next_edge = next_edge + vco_half;
        // the step is never zero, so builds may pass --no-sched-zero-delay
        /* verilator lint_off ZERODLY */
        #(next_edge - $realtime);
        /* verilator lint_on ZERODLY */
        if ($realtime - last_edge > 4.0 * period) stalled = 1'b1;
        for (int k = 0; k < 4; k++) begin
          count[k] = count[k] + 1;
          if (count[k] == divider(k)) begin
            count[k]   = 0;
            outputs[k] = enabled(k) && !outputs[k];
          end
        end
      end
    end
  end

  assign CLKOP    = outputs[0];
  assign CLKOS    = outputs[1];
  assign CLKOS2   = outputs[2];
  assign CLKOS3   = outputs[3];
  assign LOCK     = locked && !stalled;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  logic unused_inputs;
  assign unused_inputs = &{1'b0, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
                           STDBY, PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

endmodule
