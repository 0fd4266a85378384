# Block RAM geometry of the ingress and egress buffers

Every buffer used to be a stack of 512x36 blocks cut by depth. Each block took all 36 write-data bits, and each read bit was an OR of every block's output, so in an Ethernet ingress buffer one write-data register drove 23 block RAMs spread over three RAM rows. We now cut the blocks by width wherever there are four of them. Four blocks in 2048x9 mode form a bank that holds 2,048 words, each block taking nine bits of the word (a lane), and the blocks left over stay 512x36. The banks take the low addresses, so the pointers stay word addresses and the buffers' pointer arithmetic is untouched. Only the block select changes: a word in a bank is found from address bits above bit 10, and a word in a leftover block from the bits above bit 8.

| Buffer | Blocks | Banks | 512x36 blocks | Words | Blocks per write bit | Sources per read bit |
|---|---|---|---|---|---|---|
| Ethernet ingress | 23 | 5 | 3 | 11,776 | 8 (was 23) | 8 (was 23) |
| Link ingress | 9 | 2 | 1 | 4,608 | 3 (was 9) | 3 (was 9) |
| Ethernet egress | 5 | 1 | 1 | 2,560 | 2 (was 5) | 2 (was 5) |
| Link egress, one-block buffers | 2 or 1 | 0 | 2 or 1 | unchanged | unchanged | unchanged |

The word count, the number of DP16KD and the latency at every port are the same as before. The ingress read still takes three core cycles, with the first OR level in groups of up to four banks or blocks (two groups instead of six in an Ethernet ingress buffer). The egress keeps one registered copy of the read controls per block RAM, and one output register per block, which is now nine bits wide in a bank.

## Mapping of a 2048x9 block

`bram_2048x9` has the ports and read behaviour of `bram_512x36` (registered output, read enable, output clear). Synthesized alone with `synth_ecp5 -nowidelut` (Yosys 0.69), it maps onto one DP16KD and no other cell, exactly like the 512x36 wrapper:

```
        1   DP16KD
    .DATA_WIDTH_B(32'd9),
    .REGMODE_B("NOREG"),
    .RESETMODE("SYNC"),
    .CEB(rd_en),
    .RSTB(rd_zero),
    .WEA(wr_en),
```

In the whole design (`make top-synth`) the buffers have 144 blocks in 9-bit mode, 4 x (20 + 4) + 6 x 8, every one with its output clear on RSTB, and 40 in 36-bit mode, 4 x (3 + 1) + 6 x (1 + 2) + 6.

## Size

Each buffer was synthesized alone with `read_slang` and `synth_ecp5 -nowidelut` at its size in the design. The ports are the `make ooc-eth` and `make ooc-link` netlists, and the whole design is `make top-synth`. Before is ad97f0e, after is aeb4d95.

| Unit | LUT4 | CCU2C | LUT RAM (DPR16X4) | Flip-flops | DP16KD |
|---|---|---|---|---|---|
| Ethernet ingress buffer (23 blocks) | 799 to 573 | 97 to 97 | 0 | 773 to 616 | 23 |
| Link ingress buffer (9 blocks) | 565 to 479 | 96 to 96 | 0 | 628 to 552 | 9 |
| Ethernet egress buffer (5 blocks, store-and-forward) | 463 to 427 | 53 to 53 | 9 | 617 to 516 | 5 |
| Ethernet port | 2,209 to 1,938 | 206 to 206 | 42 | 2,866 to 2,608 | 28 |
| Link port | 2,798 to 2,740 | 265 to 265 | 15 | 2,313 to 2,237 | 11 |
| rimini_top | 56,908 to 55,321 | 4,349 to 4,345 | 551 | 49,887 to 48,508 | 190 |

The saving is the first OR level of the ingress read (216 registers and their LUTs in an Ethernet ingress buffer become 72), the egress block output registers (180 to 72) and the OR behind them. nextpnr packs the whole design into 70,255 LUT cells of 83,640 (84.0%) instead of 71,850 (85.9%), 1,595 fewer.

## Wire

Without a placement the clearest measure is what the block RAM sites alone force. We packed both netlists with nextpnr, bound the block RAMs with `flow/floorplan.py` (`FLOORPLAN_RAMS=1`), and for every net that reaches a buffer's block RAMs summed the half perimeter of the box around those RAM sites, in tiles. Clocks, nets without loads and nets of over 2,000 loads (the constants) are left out. That is a lower bound on the wire of these nets, since the logic at their other end is not yet placed. The script that measured it is not in the repository.

| Buffers | Pins | RAM pins before | RAM pins after | Span before | Span after |
|---|---|---|---|---|---|
| Ethernet ingress (4) | write data | 3,312 | 1,152 | 10,872 | 4,923 |
| | read data (outputs with loads) | 2,944 | 1,024 | 0 | 0 |
| | address | 2,024 | 2,024 | 5,436 | 6,644 |
| | enables and output clears | 184 | 264 | 302 | 2,490 |
| Ethernet egress (4) | write data | 720 | 288 | 1,296 | 486 |
| | read data | 720 | 288 | 0 | 0 |
| | address | 440 | 440 | 324 | 396 |
| | enables and output clears | 40 | 56 | 0 | 36 |
| Link ingress (6) | write data | 1,944 | 648 | 3,888 | 1,458 |
| | read data | 1,728 | 576 | 0 | 0 |
| | address | 1,188 | 1,188 | 1,944 | 2,376 |
| | enables and output clears | 108 | 156 | 108 | 486 |
| All buffers | | 17,060 | 9,812 | 24,885 | 20,010 |

The write data span falls by 55% in the Ethernet ingress buffers and by 62% in the others, and 3,504 fewer RAM outputs need a path into the OR trees. Two things go the other way. A bank needs two more address bits, which reach every block of the buffer. A bank's write enable and output clear reach its four lanes, and because we put the blocks of one lane side by side (below), those four sit apart. The data nets are 36 bits against two control nets per bank, so the floorplan keeps the blocks of a lane together.

Each buffer keeps exactly its own block RAM sites. Within an Ethernet port's band, row 22 holds lane 0 of the five banks, the three 512x36 blocks and lane 1, row 46 holds lane 2 and three blocks of lane 3, and the two sites of row 70 the other two blocks of lane 3. A write bit of lanes 0 and 1 then stays on row 22 and one of lane 2 spans rows 22 and 46. Only lane 3 still spans rows 22, 46 and 70, as every bit did before. A link ingress buffer has lanes 0 and 1 of its two banks, its 512x36 block and lanes 2 and 3 in that order along its row. The whole pack with the floorplan bound every name:

```
floorplan: TRELLIS_COMB   70255 of  83640
floorplan: DP16KD           190 of    208
floorplan: 190 block RAMs bound to their sites
```

No placement of the whole design was run on this tree, so the placer's wirelength and the router's overuse are not known.

## Timing out of context

`make ooc-eth` on seeds 1 to 4, and the same nextpnr command on seeds 5 to 8, before and after. The aims are 166.7 MHz for clk_eth and rx_clk and 120 MHz for clk_core.

| Seed | clk_eth before | clk_eth after | clk_core before | clk_core after | rx_clk before | rx_clk after |
|---|---|---|---|---|---|---|
| 1 | 164.69 | 148.57 | 134.68 | 125.94 | 303.86 | 320.62 |
| 2 | 160.51 | 161.81 | 128.22 | 136.76 | 279.80 | 306.75 |
| 3 | 157.28 | 164.99 | 127.05 | 146.48 | 292.23 | 297.97 |
| 4 | 165.45 | 160.93 | 129.87 | 132.78 | 297.80 | 330.25 |
| 5 | 145.20 | 163.56 | 128.37 | 142.07 | 277.62 | 320.72 |
| 6 | 152.25 | 168.92 | 127.93 | 147.08 | 303.95 | 289.44 |
| 7 | 159.82 | 156.62 | 136.61 | 142.19 | 292.83 | 267.09 |
| 8 | 151.68 | 153.40 | 140.86 | 131.63 | 311.43 | 302.30 |
| Mean of 1 to 4 | 162.0 | 159.1 | 130.0 | 135.5 | 293.4 | 313.9 |
| Mean of 1 to 8 | 157.1 | 159.9 | 131.7 | 138.1 | 294.9 | 304.4 |

clk_eth missed its aim on all eight seeds before and on seven after (seed 6 passes at 168.92 MHz), so `make ooc-eth` fails as it did before. On seeds 1 to 4 alone clk_eth is 2.9 MHz lower on average and its worst seed is seed 1 at 148.57 MHz. That path is the same kind as before the change, the wire from an egress block RAM's output to its own output register, with no logic, and it set clk_eth on four of eight seeds both before and after:

```
seed 1: ERROR: Max frequency for clock  'clk_eth': 148.57 MHz (FAIL at 166.72 MHz)
clk-to-q  4.26  4.26 Source egress.g_bank[0].g_lane[0].ram.memory.0.0.DOB5
routing   2.47  6.73 Net egress.source_data[41] (31,46) -> (31,8)
```

Over eight seeds clk_eth and clk_core are higher after, and their worst seeds are 148.57 against 145.20 MHz and 125.94 against 127.05 MHz. Before, clk_core was set on every seed by an ingress block RAM's output into the first OR level (7.10 to 7.87 ns). After, that path sets it on five seeds (6.83 to 7.94 ns), and on the other three it is the egress buffer's pointers.

The link ports were timed the same way, with the nextpnr command of `make ooc-link` on seeds 1 to 8 (aims 166.7 MHz for clk_lw, 120 for clk_core and 333.3 for rx_clk).

| Seed | clk_lw before | clk_lw after | clk_core before | clk_core after | rx_clk before | rx_clk after |
|---|---|---|---|---|---|---|
| 1 | 170.44 | 163.77 | 167.87 | 173.22 | 372.72 | 349.41 |
| 2 | 163.19 | 152.51 | 150.92 | 178.00 | 366.97 | 329.82 |
| 3 | 179.05 | 181.13 | 153.85 | 177.65 | 360.75 | 350.14 |
| 4 | 175.59 | 173.61 | 169.09 | 174.73 | 382.26 | 356.89 |
| 5 | 166.83 | 159.11 | 168.32 | 172.32 | 374.11 | 349.28 |
| 6 | 166.92 | 164.61 | 171.70 | 174.95 | 345.30 | 366.17 |
| 7 | 159.11 | 168.24 | 168.61 | 160.95 | 380.37 | 333.33 |
| 8 | 163.29 | 160.98 | 160.80 | 171.91 | 351.86 | 345.90 |
| Mean | 168.1 | 165.5 | 163.9 | 173.0 | 366.8 | 347.6 |

On the link port clk_core rises by 9 MHz on average, while clk_lw falls by 2.6 MHz and rx_clk by 19 MHz. The worst clk_lw paths after are in logic that did not change: the receive framer from the deskew (six LUT levels, 6.56 ns on seed 2), the ingress buffer's ready into its write pointer and the framer's discard (6.11 ns on seed 1), and an egress block RAM's output into its own register, as before. rx_clk has no path into the buffers. Before, it was set on every seed by the aligner at three LUT levels (2.62 to 2.90 ns). After, four seeds are set by the lane FIFO's write logic at four LUT levels (2.86 to 3.03 ns), so synthesis maps that logic differently once the rest of the netlist changes. It misses 333.3 MHz on seed 2 (329.82 MHz). We did not look further into that mapping, and rx_clk in the whole design is not known.

## Tests

| Check | Result |
|---|---|
| Buffer benches (`tb/unit/common`, ingress at 1, 2, 9 and 23 blocks, egress 2-0, 5-1, 1-1, 1-2, LUT RAM FIFO) | pass, and every bench prints the same packet counts and end time as on ad97f0e with the same seed |
| Buffer bench mutants, now four with a 512x36 block decoded one bank too high | all four caught (ib-9 with 39,928 errors) |
| `make eth-unit` | pass |
| `make ctrl-unit` | pass |
| `make core-unit` | pass |
| `make link-unit` with `bram_2048x9.sv` added to the unit bench's file list | pass, all mutants caught |
| `make link-unit` as committed | fails to build, because the link bench lists its source files by name and `bram_2048x9.sv` is not among them |
| `make lint` | pass |
| `make tb-ci` | 20 passed, 1 known miss (tb_r5_reset_core), 0 unexpected |
| `make top-four-state` | pass, 66 signal groups in 40,000 samples |
| `make netlist-smoke` (the testbench on the synthesized netlist, our DP16KD model in 9-bit and 36-bit mode) | 2 passed (tb_link_bring_up, tb_smoke) |
| Floorplan of ad97f0e on the new netlist | stops as it should, `floorplan: no block RAM named g_eth[0].port.ingress.g_block[3].ram.memory.0.0` |

A lane wired to the wrong write bits (ingress, 9 blocks) and an egress bank that clears its output when it is read instead of when it is not (5 blocks) were also tried by hand, and the benches failed on both (286,100 and 657,660 errors).

## Not run or not met

- `make ooc-core-ib` lists its source files by name as well and was not run. It needs `bram_2048x9` in its list.
- The netlist smoke test with its planted wiring fault (`NETLIST_FAULT=1`) was not run on this tree.
- No whole-design placement or routing was run, so the effect on the placer's wire and the router's overuse is not measured.
- clk_eth still misses 166.7 MHz out of context, on eight seeds of eight before and seven after. clk_lw misses it on three seeds before and five after. rx_clk of the link port is lower after the change, and the reason was not found.
