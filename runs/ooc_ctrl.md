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

## Size cut of the unit

The whole design filled 91% of the LUT cells, so the unit was gone through for logic that the specification does not need. The figures below are the synthesis of `make ooc-ctrl` alone (Yosys 0.69, `synth_ecp5 -nowidelut`) and nextpnr's count after packing, before on 8b77278 and after on 858eeb6.

| Tree | LUT4 | CCU2C | LUT RAM | Flip-flops | DP16KD | LUT4 after packing (seed 1) |
|---|---|---|---|---|---|---|
| 8b77278 | 7,679 | 1,772 | 203 | 7,730 | 11 | 12,441 |
| 858eeb6 | 6,831 | 720 | 57 | 7,518 | 12 | 8,613 |

Each CCU2C takes two LUT positions, so the unit needs about 2,950 LUT positions and 146 LUT RAMs fewer, for one more block RAM. Per block, from a synthesis that keeps the hierarchy (LUT4 + CCU2C, before and after):

| Block | Before | After | Change |
|---|---|---|---|
| Counters | 1,908 + 853 | 2,322 + 21 | 208 pending counts as 8-bit LFSRs, snapshot picked by the visit ring |
| Control port | 1,180 + 166, 128 LUT RAMs | 552 + 106, 1 DP16KD | result memory in a block RAM, address decode from bit fields, length and count compares without subtracts |
| Register bridges (six) | 125 + 11 each | 44 + 11 each | no second set of queue registers, read data cleared without a LUT |
| Global registers | 410 + 21 | 338 + 0, 6 LUT RAMs | reply routing IDs in LUT RAM with a written flag each, ranges from bit fields |
| Tables | 407 + 7, 48 LUT RAMs | 389 + 0, 24 LUT RAMs | one read port on the destination MAC table, ranges from bit fields |
| Mission time | 117 + 59 | 81 + 29 | 26-bit ticks, half-second flag instead of a compare and the 27-bit PPS timer |
| Spacecraft-computer port (each) | 436 + 107 | 429 + 68 | 10-bit lengths, 11-bit gap count, bit timer counted down, length check from one subtract |

The counters were the largest part. Each pending count was a binary 8-bit counter of four carry cells, and the snapshot was a 16-way multiplexer per port. A pending count is now an LFSR (XNOR of taps 8, 6, 5 and 4, 255 states from zero), which costs three LUTs (feedback, enable and clear) and no carry cell. The count of the visited counter is taken through an AND-OR with the one-hot visit ring, so only the visited port's group is nonzero and the second step is an OR. A 256-entry table in LUTs (about 320 LUT4) turns the one count per cycle back into binary, in a pipeline stage of its own, so the RAM word is written three cycles after the visit instead of two and a register read answers one core cycle later. The visit cycle and so the read and clear semantics are unchanged, and the counter bench passes unchanged. With the table in a block RAM the counters would save another 300 LUT4s, which we did not do because it would take a 191st block.

The control port's result memory (256 x 32) was LUT RAM to spare a block, and its read multiplexer alone took about 460 LUT4s. It is now a block RAM, read one word ahead while the reply is copied, so the router uses 190 block RAMs. That is the total of the specification's budget, in which the counters were given two blocks and use one.

Every output of a bridge on its target side now comes from a flip-flop of the target clock. The address and data used to be the source domain's held registers, so their paths into the Ethernet CAM, the link registers and the core tables were crossings that no clock constrained. They are now loaded on the target side in the cycle that raises the strobe. The largest routed delay from clk_ctrl into clk_core was 5.90 ns on 8b77278 (seed 1, the core bridge's held address into the table decode) and is 2.76 ns on 858eeb6 (seed 1), into a synchronizer.

Registers that are never read before they are written after a reset lost their reset: the counters' pipeline and operands, the tables' operand and read registers, the bridges' held access and read data, and the data registers of the control and spacecraft-computer ports. Read data registers that are zero outside their done cycle now clear synchronously, which maps onto the flip-flop's own clear instead of a LUT.

| Tree | Seeds | clk_ctrl (MHz) | clk_core (MHz) | clk_eth, clk_lw_l, clk_lw_r (MHz) |
|---|---|---|---|---|
| 8b77278 | 1 | 102.9 | 131.2 | 339.7 to 389.0 |
| fb3d607 | 1 to 4 | 110.4, 110.7, 115.1, 118.9 | 135.0, 134.0, 138.1, 126.9 | 280.3 to 412.0 |
| 858eeb6 | 1 to 4 | 115.4, 112.1, 111.7, 112.2 | 133.9, 126.5, 128.1, 135.8 | 236.6 to 421.6 |

```
seed 2: Info: Max frequency for clock 'clk_core': 126.45 MHz (PASS at 120.00 MHz)
seed 3: Info: Max frequency for clock 'clk_ctrl': 111.74 MHz (PASS at 66.70 MHz)
seed 1: Info: Max delay posedge clk_ctrl -> posedge clk_core: 2.76 ns
Info:     Total LUT4s:      8613/83640    10%
```

Every clock meets its aim on all four seeds of both trees. The worst clk_core path on every seed is still inside the one-block egress buffers' free-space count (2.4 to 2.7 ns logic and 4.8 to 5.4 ns routing), which this section did not touch.

### Checks and what was not checked

- `make tb-ci` on fb3d607 and on 858eeb6 passed 20 tests, and tb_r5_reset_core failed as its listed miss. The unit benches (`make ctrl-unit`) pass, with their planted faults caught. The counter fault is now pending counts that wrap after 127 events. The tables bench now also reads the MAC table over the register bus while the four MAC lookups run, 250 of those reads wait for a lookup, and a planted fault in that wait is caught.
- The mission time was run in lockstep against the previous version in a bench kept outside the repository, because it needs the old module. With both versions' constants cut by 1,000 it ran 187 million cycles and 3,000 PPS edges, at gaps of up to 3.2 of the shortened seconds, with random seconds loads. Seconds, ticks, load state and PPS presence agreed in every cycle, and the bench failed on a planted fault. The full-size constants were not run this way.
- `make top-four-state` on fb3d607 and on 858eeb6 passes: 66 signal groups stay known for 40 us after the release. The board links do not come up in it, as before these changes.
- The new address decode was compared with the previous one for all 65,536 addresses, read and write, and the range decodes of the global registers, tables and counters likewise, each check failing on a planted difference.
- A bench forces the ticks near the wrap. Because the half-second flag is now separate state, it is forced with them.
- Hold time was not checked, and the whole design was not placed with these changes.

## Second size cut

The whole router still did not route, so the unit was gone through once more, this time for carry chains. Of the 119 chains in the unit 69 are left, and most of those are in the buffers, which belong to rtl/common and were not touched. A counter that is also cleared or loaded needs a LUT per bit beside its chain, and nextpnr pads every chain with two more carry cells, so such counters and every compare against a constant are now built from gates (`count_up`, `count_down` and `at_most` in the control package).

| Block | Change |
|---|---|
| Register bridges (six) | The timeout count steps from gates. The drain wait enters from zero and stops at four, so bit 2 replaces both compares. |
| UARTs | The port forms the divider less one once for both directions, and each timer reloads from it, so the two subtractions per port are gone. The clamp of the divider is a bit-field test. |
| Space packet receiver | The header check passes only a data length field of 4k + 1 up to 1,005, so it is taken from bit fields. The bytes after the header are counted down from the field itself, which reaches 0 on the last data byte and has low bits 0 on the last byte of every word. Skipping a packet runs the same count on to -2. The room check is one subtraction, and the header length is 4(k + 5). |
| Control port | The reply-full, copy-room and 251-word checks use one sum or difference each and bit fields. The command word count is an 8-bit subtraction, the address decode's range compares come from gates, and the small counters step from gates. |
| Mission time | Ticks and seconds step in two halves of gates, because each is also cleared or loaded. |

The new address decode was compared with the one of ad97f0e for all 65,536 addresses, read and write, and that check failed on a planted difference.

Synthesis of `make ooc-ctrl` and nextpnr's packing (seed 1), before at ad97f0e and after at 8b47f14:

| Tree | LUT4 | CCU2C | LUT RAM | Flip-flops | DP16KD | LUT cells after packing | Total LUT4s |
|---|---|---|---|---|---|---|---|
| ad97f0e | 6,910 | 714 | 57 | 7,815 | 12 | 9,145 | 8,667 |
| 8b47f14 | 7,164 | 397 | 57 | 7,789 | 12 | 8,552 | 8,274 |

That is 593 LUT cells fewer. The blocks synthesized alone with `synth_ecp5 -nowidelut` give LUT4 + 2 per CCU2C + 4 per carry chain + 6 per LUT RAM as follows:

| Block | ad97f0e | 8b47f14 |
|---|---|---|
| Spacecraft-computer port, with its UARTs and buffers (each) | 1,722 | 1,579 |
| Control port, with its buffers | 1,784 | 1,662 |
| Register bridge (each of six) | 74 | 51 |
| Mission time | 213 | 189 |
| Counters | 2,371 | 2,360 |

`make ooc-ctrl` was run on three seeds side by side for both trees:

| Tree | clk_ctrl (MHz), seeds 1 to 3 | clk_core (MHz) | clk_eth, clk_lw_l, clk_lw_r (MHz) |
|---|---|---|---|
| ad97f0e | 112.7, 110.8, 115.1 | 137.7, 136.5, 131.4 | 341.1 to 439.0 |
| 8b47f14 | 107.5, 111.4, 110.1 | 138.1, 141.7, 140.6 | 265.5 to 343.5 |

```
8b47f14 seed 1: Info: Max frequency for clock 'clk_ctrl': 107.49 MHz (PASS at 66.70 MHz)
8b47f14 seed 3: Info: Max frequency for clock 'clk_lw_l': 265.53 MHz (PASS at 166.72 MHz)
8b47f14 seed 1:         TRELLIS_COMB:    8552/  83640    10%
```

Every clock meets its aim on every seed of both trees. clk_ctrl has 61% to 67% to spare, and its worst paths still run from the control port's command register into the result and reply words, with 6 ns of routing. On seed 1 the worst is a UART transmit register into the egress buffer's reset bridge. The bridge target clocks are set by one or two LUTs between a synchronizer and a register of the bridge, unchanged logic whose 2.2 to 3.0 ns of routing varies with placement.

### Checks and what was not checked

- `make tb-ci` on 8b47f14 passed 20 tests, and tb_r5_reset_core failed as its listed miss.
- `make ctrl-unit` on 8b47f14 passed, with its planted faults caught, and `make lint` passed.
- The register bridge and the spacecraft-computer port were run in lockstep with their ad97f0e versions in benches kept outside the repository, and every output was compared at every clock edge. The bridge got random strobes, answers and resets on both sides, once with quick answers (100,000 cycles) and once with slow ones that reach the timeout (200,000 cycles). The port got UART frames with good and bad sync markers, headers, lengths, CRCs, stop bits and gaps, divider changes, APID answers of random latency and crossbar packets of right and wrong lengths, for 6 million control cycles on each of three seeds. Seed 2 alone counted 44 commits, 684 frames sent, 40 header errors, 44 packets without room, 11 receive errors, 7 CRC errors and 11 unknown APIDs. No output differed, and each bench failed on a planted fault (the drain wait, and the skip count of a packet without room).
- Mission time was run the same way, once with its own constants for 200 million cycles (19 PPS edges, which never let the ticks wrap) and once with both versions' second cut to 100,000 ticks for 40 million cycles (278 PPS edges, 278 wraps, loads next to the carry out of the low half of the seconds). No output differed, and the short run failed on a planted fault in that carry.
- The control port was not run in lockstep. Its changed checks are covered by the unit bench's telecommands (every status, a reply of 251 words, a full reply) and by `make tb-ci`.
- Hold time was not checked, and the whole router was not placed again.

## Main line at 6173084

Since the second size cut the unit has gained the policer's register range and counter causes 16 to 19 (224 counters in place of 208), a housekeeping packet of 228 words (932 bytes) built ahead of its period, counters that keep their events through a core reset, and a bridge acknowledge loaded from the next state. The unit of 6173084 was run with `make ooc-ctrl BUILD=build`, four seeds side by side, with the flow and clock aims unchanged (Yosys 0.69, nextpnr-ecp5 0.11.1).

| Tree | LUT4 | CCU2C | LUT RAM | Flip-flops | DP16KD | LUT cells after packing | Total LUT4s |
|---|---|---|---|---|---|---|---|
| 8b47f14 | 7,164 | 397 | 57 | 7,789 | 12 | 8,552 | 8,274 |
| 6173084 | 7,513 | 418 | 57 | 7,954 | 12 | 8,989 | 8,691 |

| Clock (aim) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 8b47f14, seeds 1 to 3 |
|---|---|---|---|---|---|
| clk_ctrl (66.7 MHz) | 106.29 | 120.99 | 113.53 | 111.35 | 107.5, 111.4, 110.1 |
| clk_core (120 MHz) | 123.79 | 139.53 | 131.23 | 130.11 | 138.1, 141.7, 140.6 |
| clk_eth (166.7 MHz) | 285.31 | 321.34 | 312.40 | 283.93 | 265.5 to 343.5 for the three bridge clocks |
| clk_lw_l (166.7 MHz) | 279.88 | 274.73 | 310.27 | 292.57 | |
| clk_lw_r (166.7 MHz) | 286.29 | 367.78 | 288.18 | 293.77 | |

```
seed 1: Info: Max frequency for clock 'clk_core': 123.79 MHz (PASS at 120.00 MHz)
seed 2: Info: Max frequency for clock 'clk_ctrl': 120.99 MHz (PASS at 66.70 MHz)
seed 1: Info: 2.41 ns logic, 5.66 ns routing
Info:         TRELLIS_COMB:    8989/  83640    10%
```

Every clock meets its aim on every seed, and the unit packs into 437 LUT cells more than at 8b47f14. No path lies within 3% of its aim, so no path was changed. The nearest is clk_core on seed 1, at 8.08 ns against 8.33 ns (3.2% to spare). It is the free-space count of the control port's egress buffer, as on every earlier run. It starts at the registered crossbar word (`in_word[2]`, a bit of the length field), passes one carry cell of the fits compare, five LUTs that form `write_now` and three carry cells and a LUT of `free + returned - write_now`, and ends in `free`. The register is placed 22 columns from the compare that it feeds, so the first wire alone takes 1.62 ns. Seeds 2 to 4 end in the same count, in the control port's egress on seeds 2 and 4 and in the egress of spacecraft-computer port 1 on seed 3, with 2.36 to 2.53 ns of logic. The buffer is in rtl/common and also serves the Ethernet and link ports, and registering the fits compare would move the cycle in which `free` answers the core, so we left it.

Because seed 1 came close, seeds 5 to 8 were also run by the same rule (`make` of `seed5.log` to `seed8.log` in the unit's build folder). They pass as well, with clk_core at 129.40, 137.19, 135.43 and 141.08 MHz, clk_ctrl at 105.41, 113.42, 102.03 and 104.81 MHz and the bridge clocks at 260.42 MHz or more. On seeds 5 and 8 the worst clk_core path is in the counters, from `snapshot_code` through the 256-entry table that turns an LFSR count into binary (ten LUTs as mapped) into `taken_count`, 7.73 ns on seed 5. The table is as large for 224 counters as it was for 208.

Among the four seeds of the rule, the counters and the housekeeping packet set no clock. In a placement-only estimate of seed 1 (`scripts/placed_timing.py` on a `--no-route` run, target 140 MHz), 46 clk_core endpoints exceed 7.14 ns. Apart from the control port's egress buffer they are five bits of the counters' add, from `taken_count` through the 32-bit adder into the count RAM, at up to 7.57 ns estimated against 8.79 ns for the egress count. clk_ctrl keeps 59% to 81% to spare. Its worst paths are the control port's command and result-write logic (seeds 1 and 3, nine LUTs and a short carry chain), an event crossing of spacecraft-computer port 0 into its transmit byte enable (seed 2) and the transmit enable of port 1 (seed 4), each with 6.2 to 7.0 ns of routing. The bridge clocks are set by the request synchronizer into the acknowledge (three LUTs) or by the target's done flag into the enable of the held read data (one LUT and a wire of up to 2.64 ns).

### Not checked

- Hold time is not reported by nextpnr-ecp5 out of context and was not checked.
- The placement estimate is the script's, not nextpnr's routed timing, and only seed 1 was estimated.
- The crossings are still not constrained. The largest routed crossing delay on seeds 1 to 8 was 3.03 ns (clk_lw_l into clk_ctrl, seed 1, held read data into its clk_ctrl register).
- The whole router was not placed with this unit.
