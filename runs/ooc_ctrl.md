# Control unit out of context

The whole ctrl_unit (both spacecraft-computer ports, the control port, the tables, the counters, mission time, the global registers and the six register bridges) was synthesized alone with `flow/ooc_ctrl.tcl` (Yosys 0.69, `read_slang`, `synth_ecp5 -nowidelut`) and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context` on seeds 1 to 4 side by side (`make ooc-ctrl`). Each clock is constrained a third above its running frequency: clk_ctrl at 66.7 MHz, clk_core at 120 MHz, and clk_eth, clk_lw_l and clk_lw_r at 166.7 MHz. The last three clock only the target side of the bridges.

Synthesis of the final tree (0238ee5) gives 11 DP16KD, 7,681 LUT4, 1,770 carry cells, 203 LUT RAMs and 7,702 flip-flops, which pack into 12,439 LUT4s. The block RAMs are the four table blocks, one counter block and one ingress and one egress block for each of ports 10, 11 and 12. The control port's result memory (256 x 32) is LUT RAM to spare a block.

## First run and what limited it

The first complete unit (aa6ca72 with this flow) met clk_ctrl on every seed but clk_core on two of four, at 118.0 and 110.1 MHz. Three paths set clk_core:

- The round robin over the four Ethernet MAC lookups drove the route table's port B address and the compare for the write bypass in the same cycle (seed 2).
- The counter snapshot was a 208-way multiplexer of 9 bits in LUT4s only, after an 8-bit compare of the scan index for each of the 208 synchronous clears.
- The free-space count of the one-block egress buffers (rtl/common), an add and subtract with its room and fits logic in one cycle.

## Fixes

The route table's port B pick is registered, so the block RAM address and the bypass compare start from flip-flops. MAC lookups take one cycle more. This was run on 3fc0974, where the counter multiplexer then limited seeds 1 and 2 (113.1 and 120.4 MHz).

The counter snapshot is now taken in two registered steps, a 16-way pick inside each port's group and a 13-way pick of the groups in the next cycle. The RAM word arrives in the same cycle as before, so the pipeline depth and the read and clear timing are unchanged. The visited count is cleared from a one-hot ring that turns with the scan index, instead of 208 decoders. The counter bench passes unchanged.

## Results

| Tree | Seeds | clk_ctrl (MHz) | clk_core (MHz) | clk_eth, clk_lw_l, clk_lw_r (MHz) |
|---|---|---|---|---|
| aa6ca72, first complete unit | 1 to 4 | 98.3, 107.0, 108.7, 105.9 | 125.7, 118.0, 123.1, 110.1 | 295.8 to 426.4 |
| 3fc0974, port B pick registered | 1 to 4 | 108.7, 104.8, 105.8, 104.2 | 113.1, 120.4, 123.8, 123.0 | 282.6 to 458.3 |
| 0238ee5, two-step counter snapshot | 1 to 4 | 109.8, 107.0, 105.0, 107.9 | 124.2, 125.4, 127.0, 130.9 | 338.0 to 475.3 |

```
seed 1: Info: Max frequency for clock 'clk_core': 124.24 MHz (PASS at 120.00 MHz)
seed 1: Info: Max frequency for clock 'clk_ctrl': 109.78 MHz (PASS at 66.70 MHz)
seed 2: Info: Max delay posedge clk_ctrl -> posedge clk_core: 6.28 ns
Info:     Total LUT4s:     12439/83640    14%
```

On 0238ee5 every clock meets its aim on all four seeds. clk_core has 3.5% to 9% to spare, and its worst path on every seed is now inside the egress buffers' free-space count (eight LUT levels and a carry chain, 2.5 to 2.7 ns logic and 5.0 to 5.4 ns routing). clk_ctrl has 57% to 65% to spare, and its worst paths run through the telecommand decoder into the result memory and into the bridges' held address.

## Not met or not checked

- The unit packs into 12,439 LUT4s against 9,900 estimated for its parts (two spacecraft-computer ports at 1,600, tables 2,200, counters and housekeeping 2,500, mission time, register bus and control 2,000). Synthesized alone, the counters take 1,908 LUT4 and 853 carry cells (about 3,600 LUT4s) for 208 pending counts of 8 bits and their snapshot multiplexer, and the six bridges about 150 each.
- Hold time is not reported by nextpnr-ecp5 out of context and was not checked.
- The crossings are not constrained here. The largest routed crossing delay was 6.28 ns (clk_ctrl to clk_core, seed 2), which is the bridges' held address and data into the core-side table and counter decode. That data is held from before the request toggle until the acknowledge returns, and the target samples it two synchronizer stages after the request, so the bound to check in the whole design is two core periods (22.2 ns). The mission time crosses through the held-value handshake in rtl/common.
- Out of context the UART, PPS and discrete pins are not placed, so their input timing belongs to the whole-design run.
