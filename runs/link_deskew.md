# Link deskew on alignment markers

Deskew paired whatever commas headed the two lane FIFOs. Both lanes leave reset on one receive clock edge, so
when lane 1 ran behind lane 0 and the release fell between the two lanes' commas of one idle frame, lane 1 took
that frame's comma and lane 0 the next one. Deskew then paired lane 0's symbol n + 4 with lane 1's symbol n. Idle
frames repeat one credit word, so every credit word passed its CRC-8 and the link went UP, and it fell with
framing loss at the first data frame. The board model's receiver paired commas the same way. A comma every four
symbol times cannot tell a lane three symbol times behind from one a symbol time ahead, so the mend adds a
longer-period marker: every fourth idle frame opens with K28.1, and deskew pairs two markers only when they reach
the FIFO heads within 16 word-clock cycles of each other (Board link protocol, Deskew, which gives the arithmetic).

## Runs

The "before" runs used the tree at 02ed05b with the new benches. Its transmitters send no marker, so the phy bench
sent K28.5 in place of K28.1 there. The unit benches ran with `make -C tb/unit/link phy link` and the model test
with `make tb-models-test`. The two top-level cases were scratch tests, not committed, which set constant skews
from power-on and sent 12 packets each way per link: lane 1 behind by 0, 15, 20, 25, 8 and 30 bits on links 0 to
5, and lane 0 behind by 30, 15, 20, 25, 10 and 29 bits. They ran at 4b44083, whose deskew differs from 3c04b1d
only in the width of its wait count.

| Check | 02ed05b, before | 4b44083 and 3c04b1d, after |
|---|---|---|
| tb_phy skew sweep, -30 to +30 bits, 20 start offsets each | 250 of 1,220 runs failed, skews of 4 bits and more | 0 of 1,220, longest marker wait 8 cycles |
| tb_link, five rejoins with skews of up to 30 bits both ways | 13, 10, 3, 10 and 8 downs, traffic lost | no down, no loss, deepest FIFO fill 7 of 16 |
| Model test link_phy_deskew_either_lane, 192 restarts | 72 failed | 0 failed |
| Top level, lane 1 behind | 53 failures, links 1 to 5 down (link 5 twice) | passed, no down |
| Top level, lane 0 behind | 63 failures, all six links down (link 5 twice) | passed, no down |

```
skew 30 bits: 8 of 20 runs failed
skew sweep: 1220 runs, 250 failed, longest marker wait 8 cycles
skew sweep: 1220 runs, 0 failed, longest marker wait 8 cycles
```

## Cost

`make ooc-link`, four seeds each:

| link_port | 02ed05b | 3c04b1d |
|---|---|---|
| LUT4 / CCU2C / flip-flops after synthesis | 2,292 / 198 / 2,090 | 2,299 / 198 / 2,091 |
| LUT cells after packing (TRELLIS_COMB) | 2,920 | 2,927 |
| rx_clk (MHz, aim 333.3) | 352.24, 352.61, 375.80, 361.93 | 363.90, 350.51, 371.89, 358.94 |
| clk_lw (MHz, aim 166.7) | 181.85, 187.55, 182.92, 180.77 | 191.57, 179.63, 176.37, 184.95 |
| clk_core (MHz, aim 120) | 197.20, 185.53, 186.39, 188.04 | 199.76, 198.10, 184.06, 203.75 |

Every seed meets every aim. The worst clk_lw path of seed 3 runs from the ingress buffer's ready through the
receive framer, not through deskew. Synthesized alone, deskew and decoding take 245 LUT4 and 106 flip-flops against
243 and 107 before. The first version of the rule (4b44083) had a five-bit wait count that Yosys mapped to a
three-cell carry chain, so the count is four bits at 3c04b1d. The transmit framer alone moved by more than its two
new flip-flops and one select would explain, and the same file with the marker logic removed gave 18 LUT4 more
than before, so that part of the difference is ABC's, not the logic's.

## Not checked

- The whole device was not placed or routed with the change.
- The arithmetic of the wait assumes that the two lanes' FIFO pointers cross into the word clock with the same
  two-flop delay. A crossing that resolves a cycle late on one lane adds 8 ns, which the 56 ns of margin covers
  but no bench produces.
- The board model pairs markers by their arrival times with the same 128 ns wait, not cycle by cycle as the RTL
  does.
