# Clock targets for the out-of-context Ethernet port, a third above the
# running frequencies (clk_eth and the receive clock 125 MHz, clk_core 90 MHz)
ctx.addClock("clk_eth", 166.7)
ctx.addClock("rx_clk", 166.7)
ctx.addClock("clk_core", 120.0)
