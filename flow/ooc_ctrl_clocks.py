# Clock targets for the out-of-context control unit, a third above the
# running frequencies (clk_ctrl 50 MHz, clk_core 90 MHz, the Ethernet and
# link word clocks 125 MHz, which reach only the register bridges)
ctx.addClock("clk_ctrl", 66.7)
ctx.addClock("clk_core", 120.0)
ctx.addClock("clk_eth", 166.7)
ctx.addClock("clk_lw_l", 166.7)
ctx.addClock("clk_lw_r", 166.7)
