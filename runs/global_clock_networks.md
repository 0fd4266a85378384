# Global clock networks on the first whole-design place and route

Both runs placed and routed rimini_top with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 8 --placer heap --seed 1`, constraints/router.lpf). The design had the clock generator, reset controller, pad wrappers, control unit, six link ports and four Ethernet ports, with the switching core still a port list, so only 13 block RAMs survived synthesis.

In the first run every one of the fifteen global clocks went through a DCCA of ours. nextpnr walked those DCCAs with the receive clocks first and gave each the lowest free network, so the ten receive clocks took networks 0 to 9. A clock that drives anything but clock pins must have one of networks 0 to 7, so clk_lw left, clk_lw right, clk_ctrl and clk_core were skipped and left on general routing:

```
Info:     routing clock net link_rx_clk[0] using global 0
...
Info:     routing clock net link_rx_clk[3] using global 9
Info:     routing clock net clk_eth using global 10
```

The fix removes our DCCAs from the five fabric clocks and keeps them on the ten receive clocks. nextpnr then buffers the five itself during global promotion, as the newest DCCAs, and walks them first:

```
Info:     routing clock net $glbnet$clk_ctrl using global 0
Info:     routing clock net $glbnet$clk_core using global 1
Info:     routing clock net $glbnet$clk_lw[0] using global 2
Info:     routing clock net $glbnet$clk_lw[3] using global 3
Info:     routing clock net $glbnet$clk_eth using global 4
Info:     routing clock net link_rx_clk[5] using global 5
...
Info:     routing clock net eth_rx_clk[0] using global 14
```

| Run | Our DCCAs | Clocks on global networks | Fabric clocks on networks 0 to 7 | `make top-globals` |
|---|---|---|---|---|
| before | 15 | 11 | none (clk_eth on 10, four on general routing) | fails |
| after | 10 | 15 | all five, on 0 to 4 | passes |

In both runs PLL A was placed in EHXPLL_UR next to A24, both edge clocks were routed on dedicated paths (no `general routing will be used` line), and every LPF clock constraint found its net.

After the fix, `make top-crossings` found all 34 clock pairs under their crossing bound (the smaller of one source period and two destination periods); the tightest pair was clk_ctrl to clk_eth at 9.33 ns against 16 ns.

Not met or not checked: timing inside the units failed in both runs (after the fix: link word clocks 56 and 58 MHz against 125, clk_eth 98 MHz against 125, link receive clocks 182 to 201 MHz against 250). The worst link word path runs from the ingress buffer's release crossing through its free-space arithmetic into the receive framer. The order in which nextpnr walks its DCCAs is a property of the tool, so `make top-globals` must run on every routed design.
