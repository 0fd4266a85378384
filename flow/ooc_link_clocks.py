# Clock targets for the out-of-context link port, a third above the running
# frequencies (receive 250 MHz, link word 125 MHz, core 90 MHz)
ctx.addClock("rx_clk", 333.3)
ctx.addClock("clk_lw", 166.7)
ctx.addClock("clk_core", 120.0)
