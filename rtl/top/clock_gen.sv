// PLLs, link edge clocks and global clock buffers. PLL A turns the 25 MHz
// oscillator into the 250 MHz link bit clock, the Ethernet clock and the
// control clock, and PLL B makes the core clock from the control clock. The
// bit clock reaches the right side directly and the left side through the
// edge clock bridge, and each side's CLKDIVF makes its link word clock.
//
// The five clocks that drive block RAM or a PLL input get no DCCA here on
// purpose. nextpnr gives out global networks while it walks its DCCAs, newest
// first, and a clock with only clock-pin loads takes the lowest free network.
// Left to its own promotion, these five are buffered last, walked first, and
// take networks 0 to 4, which are among the eight that reach general routing.
module clock_gen (
  input  logic clk_osc_25,

  // edge clock start, from the reset controller
  input  logic eclk_stop,
  input  logic eclk_div_rst,

  output logic clk_lb_l,
  output logic clk_lb_r,
  output logic clk_lw_l,
  output logic clk_lw_r,
  output logic clk_eth,
  output logic clk_ctrl,
  output logic clk_core,
  output logic pll_a_lock,
  output logic pll_b_lock
);

  // unused PLL and bridge pins are left open
  /* verilator lint_off PINCONNECTEMPTY */

  logic pll_a_bit;
  logic bridge_out;

  // PLL A, 25 MHz in, VCO 500 MHz
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (10),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (0),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (4),
    .CLKOS_CPHASE    (0),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (10),
    .CLKOS2_CPHASE   (0),
    .CLKOS2_FPHASE   (0)
  ) pll_a (
    .CLKI         (clk_osc_25),
    .CLKFB        (pll_a_bit),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_a_bit),
    .CLKOS        (clk_eth),
    .CLKOS2       (clk_ctrl),
    .CLKOS3       (),
    .LOCK         (pll_a_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // PLL B, 50 MHz from the control clock's global network, VCO 720 MHz
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (5),
    .CLKFB_DIV       (9),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (8),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0)
  ) pll_b (
    .CLKI         (clk_ctrl),
    .CLKFB        (clk_core),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_core),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_b_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // left side, across the die through the bridge
  ECLKBRIDGECS bridge (.CLK0(pll_a_bit), .CLK1(), .SEL(1'b0), .ECSOUT(bridge_out));
  ECLKSYNCB eclk_left (.ECLKI(bridge_out), .STOP(eclk_stop), .ECLKO(clk_lb_l));
  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) divider_left (
    .CLKI(clk_lb_l), .RST(eclk_div_rst), .ALIGNWD(1'b0), .CDIVX(clk_lw_l)
  );

  // right side, on the corner PLL's own edge clock path
  ECLKSYNCB eclk_right (.ECLKI(pll_a_bit), .STOP(eclk_stop), .ECLKO(clk_lb_r));
  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) divider_right (
    .CLKI(clk_lb_r), .RST(eclk_div_rst), .ALIGNWD(1'b0), .CDIVX(clk_lw_r)
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
