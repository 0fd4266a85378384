# Board link port out of context

One link_port (receive capture and deskew, 8b/10b, framing with CRC-32, credits and link state, the 9-block ingress buffer and the 2-block cut-through egress FIFO) was synthesized alone with `flow/ooc_link.tcl` (Yosys 0.69, `read_slang`, `synth_ecp5 -nowidelut`) and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context` on seeds 1 to 4 (`make ooc-link`). The clocks are constrained a third above their running frequencies: rx_clk at 333.3 MHz, clk_lw at 166.7 MHz and clk_core at 120 MHz (`flow/ooc_link_clocks.py`).

The last run (commit b71a4f0) gives the 11 block RAMs intended (9 + 2 DP16KD), 2,818 LUT4, 15 LUT RAMs (the two 16-symbol receive FIFOs and the egress output queue), 259 carry cells and 2,161 flip-flops. After packing that is 3,426 LUT4 positions (2,818 logic, 518 carry, 60 RAM, 30 RAM write), against the 2,600 LUTs estimated for the unit. At 98f39ab synthesis gives 2,833 LUT4, 265 carry cells and 2,391 flip-flops, the flip-flops up by 228 for the state copies, the egress input register and per-block write registers, and the staged decode.

## First run and what limited it

The first complete port (commit 4d94d28) reached 73 to 78 MHz on clk_lw and 185 to 207 MHz on rx_clk, so it missed even the running frequencies. These paths set it:

- The 8b/10b decoder searched the 5b/6b table with a loop, which synthesized to a priority chain of 19 LUT levels, and checked each code by encoding it back in the same cycle.
- The encoder counted ones with integer additions, which became carry chains in the running-disparity loop.
- The transmit framer decided what to pop from the egress FIFO from the FIFO's own output word, and the CRC-32 was written bit-serially, which Yosys and ABC mapped to chains of 6 to 8 LUT levels.
- The receiver's credit limit was one expression of four additions and a comparison from the ingress buffer's free count.
- In the receive domain the aligner chose the symbol window with the comma decision in the same cycle.

## Fixes

The 8b/10b tables are built at elaboration from the coding functions, so encoding is a lookup on {K, byte} and decoding a lookup on the 10-bit code. The receiver now takes a code that is legal for either running disparity, which removed the disparity register from the decode path (doc/link.rst, Decoding). The decode runs in a stage of its own after deskew. Masking the decoded byte with the legality bit keeps Yosys from folding the table and its register into a block RAM ROM, which it had done in one run (13 DP16KD).

The CRC is written as two 32 x 32 matrices over GF(2), one XOR reduction per output bit, and the word's share is computed as the word is loaded. Yosys then maps the update to 5 levels where the bit-serial form gave 8 (148 LUT4 instead of 175 in a standalone check).

The framer keeps a head register in front of the egress FIFO, registers its credit check and credit-word gap check, and the receiver registers the symbol classes, the ingress buffer's ready and the link faults. The credit limit is pipelined over three cycles, one carry chain each. The gearbox strobes are registered a phase ahead. The aligner keeps both symbol windows for a cycle and selects after the decision, with countdowns instead of phase comparisons. The unit benches passed after every step (`make -C tb/unit/link all`).

The common LUT RAM FIFO compares its write pointer with the synchronized read pointer and gates the LUT RAM write enable with the result in the same cycle. In the receive domain that path ran at 240 MHz on seed 4 of the run after 03189ca, below the 250 MHz clock. The lanes now use their own FIFO (link_rx_fifo), which is the same design with the full flag registered in two stages. The flag is two cycles late, which is safe because the reader drains the FIFO 2.5 times faster than the aligner fills it. The link bench checks that, and the deepest fill it saw, counted on the write side with the read pointer's synchronization delay, was 3 of 16.

## Results

| Link tree (common buffers) | Seeds | rx_clk (MHz) | clk_lw (MHz) | clk_core (MHz) |
|---|---|---|---|---|
| 4d94d28, first complete port (64f5b36) | 1 to 4 | 193.5, 188.3, 206.9, 185.1 | 78.0, 75.8, 73.2, 74.2 | 154.8, 162.6, 169.1, 161.5 |
| b87ab85, tables, CRC matrices, head register, staged limit (1d8105b) | 1 to 4 | 285.1, 257.1, 271.1, 282.4 | 151.3, 160.4, 153.8, 148.2 | 170.6, 168.6, 164.1, 169.9 |
| 03189ca, registered faults, ready and gap (9fba358) | 1 to 4 | 309.3, 292.1, 285.2, 294.7 | 151.5, 160.4, 163.2, 163.3 | 166.8, 168.9, 165.6, 167.9 |
| 9b45cde and registered gearbox strobes (59d027c) | 1 to 4 | 295.2, 268.0, 268.9, 240.7 | 158.2, 154.3, 159.6, 163.3 | 171.2, 169.9, 164.9, 171.2 |
| b71a4f0, own receive FIFO with a registered full flag (59d027c) | 1 to 4 | 313.0, 313.5, 309.9, 298.9 | 156.0, 162.7, 165.8, 159.2 | 171.3, 170.6, 167.9, 170.2 |
| c408a35, before the whole-device work (c408a35) | 1 to 4 | 299.1, 322.1, 301.0, 297.0 | 155.5, 167.9, 147.3, 167.7 | 147.7, 163.2, 169.1, 171.3 |
| 98f39ab, state copies, spare output word, staged decode and length checks, lane resets (98f39ab) | 1 to 4 | 307.0, 319.5, 280.2, 306.0 | 163.6, 165.4, 166.9, 167.1 | 167.9, 167.3, 170.1, 169.0 |

The common buffers were pipelined between the first two rows, so part of the clk_core gain and none of the clk_lw paths named above come from them. The last two rows were run with `make ooc-link` on the same machine, and the c408a35 row replaces the b71a4f0 figures as the reference, since the tree had moved on in between.

```
seed 3: Info: Max frequency for clock   'clk_lw': 166.89 MHz (PASS at 166.72 MHz)
seed 1: ERROR: Max frequency for clock   'clk_lw': 163.61 MHz (FAIL at 166.72 MHz)
seed 1: clk_lw 6.11 ns, egress.g_block[0].ram.memory.0.0 -> egress.block_held[0], no logic
```

At 98f39ab clk_lw meets 166.7 MHz on seeds 3 and 4 and misses it by 0.8% and 1.9% on seeds 1 and 2. Those two are limited by the wire from an egress block RAM's output to its own output register, 1.8 ns after the block's 4.26 ns clock-to-output, with no logic. The worst paths with logic are six LUT levels at 6.0 ns, in the receive framer's end-of-frame checks and the link state's next state.

```
seed 3: ERROR: Max frequency for clock   'rx_clk': 309.89 MHz (FAIL at 333.33 MHz)
seed 3: ERROR: Max frequency for clock   'clk_lw': 165.78 MHz (FAIL at 166.72 MHz)
seed 3: Info: Max frequency for clock 'clk_core': 167.87 MHz (PASS at 120.00 MHz)
```

clk_core meets its aim on every seed. clk_lw is 25% to 33% above its 125 MHz clock and misses the 166.7 MHz aim by 0.5% to 6%. Its worst paths are spread over the receive framer's end-of-frame checks, the ingress buffer's ready into the framer and the deskew's decode stage, each four to six LUT levels in which routing is three quarters of the delay. rx_clk is 20% to 25% above its 250 MHz clock. Its worst paths are the aligner's realignment decision and the FIFO's full flag, four LUT levels each at 3.2 to 3.4 ns.

## Whole-device paths

After placement of the whole router (seed 1) the link word clocks were limited by paths that the out-of-context run had not shown as worst. The link state register fed its decoded up and down flags into both framers, the port-up synchronizer and, through the transmit framer's discard, the egress buffer's take, load and queue pointers, about twelve LUT levels and 10.7 ns on the right side. The receive framer's word and end-of-frame decisions fed the ingress buffer through seven or eight levels, and on one receive clock the lane reset flip-flop sat 6 ns of wire away from the shift register it reset.

The link state now loads registered copies of its up and down flags from its next state, one copy each for the receive framer, the transmit framer and the core, so they equal the decoded state in every cycle and no cycle relationship changes. At 98f39ab the egress buffer's reader ready steered only its output word, with a spare word behind it, so the queue pointers no longer waited for the framer. The receive framer works out the header's length checks from the newest word one word ahead, and loads its buffer word every cycle, so only the four flag bits depend on the end symbol. Decoding is split over two stages (one lookup per value of the code's top two bits, then a pick), which delays the pairs by one cycle. Each receive lane synchronizes its own reset onto the forwarded clock, and the bit and symbol registers have no reset, because the clock runs through the reset and fills them.

A one-cycle-later read in the cut-through egress (registered read controls per block, as the Ethernet egress now has) passed the unit benches but let two frames with a wrong length or CRC out on link 3 in the top-level reset test of the right link word domain, although the egress delivered exactly the words written, in order. The cut-through egress keeps its unregistered read controls until that is explained. With the other port changes above, the same two frames (3664.0 and 3675.2 us) still went out wrong at 98f39ab, while the port changes with the c408a35 egress buffer passed the test, so the egress buffer was set back to c408a35 at 7b1bbd1. The 98f39ab figures therefore include egress changes (spare output word, per-block write registers, a registered crossbar input) that the tree no longer has.

## Block reset copies, fewer resets and the receive aligner

After placement of the whole router (run 6, seed 1) clk_lw[0] was set by the link reset copies. The copies of links 0 to 2 sat at X98 Y54, on the right half of the die, and drove every block of their ports on the left edge, 9.6 to 11.9 ns away:

```
316  g_link[0].lw_reset.held_TRELLIS_FF_Q  ->  g_link[0].port.rx_frame  (worst 10.56 ns)
145  g_link[2].lw_reset.held_TRELLIS_FF_Q  ->  g_link[2].port.link  (worst 11.85 ns)
```

The port's copy in rimini_top now feeds one more copy per block inside link_port (receive clock monitor, receive framer, ingress write side, egress read side, link state, transmit framer, gearbox, event counters, registers), and the clock monitor keeps its own lane reset register for each lane and for deskew. Every clk_lw flip-flop that takes the domain reset passes two copies, so the register splits take a copy in rimini_top and one inside, and the control unit's bridges take a copy in rimini_top ahead of the one in ctrl_unit. The link word domain now leaves reset two cycles after rst_lw_l or rst_lw_r falls instead of one. In run 6 the left register split's address decode sat at X52, between the bridge at X98 and the ports, on a 12.4 ns path, so the splits are now registered in both directions. That adds two clk_lw cycles to a link register access, which the bridge's handshake absorbs.

Registers that are never read before they are written lost their reset: the symbol pairs, codes and lane heads in deskew, the symbol classes, credit word fields and frame state in the receive framer, the head word and frame data in the transmit framer, the receive FIFO's output word, and the ingress buffer's header, slot pointer and packet end. The status fields, the gearbox and the credit limit pipeline keep theirs, since they reach a register read or a pin in the first cycles after a reset.

The receive aligner works out what a comma at each offset would do a cycle ahead, keeps both countdowns one-hot, and registers the two causes of a symbol write apart. Its worst paths are now the comma detection, three LUT levels. The receive FIFO crosses and compares its pointers in Gray code, which removes the Gray-to-binary chain (four LUT levels on one seed of an intermediate run). The rework showed that the old aligner, when aligned at offset 1, dropped its candidate at every due cycle without a comma, so it could only move to the same phase at the other offset. The new `tb_align` bench compares the aligner with a cycle model of the rule in `doc/link.rst`, and the FIFO's output with what was written. With the FIFO one cycle faster, the link bench's garbage case filled a receive FIFO (16 of 16), because deskew kept dropping the heads of a lane without commas while the other lane waited with a comma at its head. Deskew now drops both heads after three symbols, and the deepest fill is 4 of 16.

| Tree | Seeds | rx_clk (MHz) | clk_lw (MHz) | clk_core (MHz) |
|---|---|---|---|---|
| 8b77278, before | 1 to 4 | 301.7, 289.9, 298.6, 325.7 | 161.2, 167.8, 160.4, 166.0 | 151.7, 149.1, 158.7, 150.4 |
| this tree | 1 to 4 | 361.4, 381.1, 367.5, 341.5 | 171.4, 176.6, 178.6, 171.2 | 171.3, 168.0, 171.6, 170.1 |

| Port alone, after synthesis | 8b77278 | this tree |
|---|---|---|
| LUT4 / flip-flops / carry cells | 2,810 / 2,263 / 261 | 2,758 / 2,265 / 266 |
| flip-flops with a reset | 1,691 | 1,180 |
| reset nets / largest (loads) | 13 / 1,170 | 29 / 245 |
| control sets (clock, reset, enable) | 133 | 146 |

The control sets rise by 13 because every block now has its own reset net. Each seed meets every aim. The worst clk_lw paths run from the ingress buffer's ready into the receive framer's length checks, and on seed 3 through the first decode stage, about 5.8 ns with six LUT levels each, three quarters of it routing. The worst rx_clk paths are the comma detection, three LUT levels.

```
seed 4: Info: Max frequency for clock   'rx_clk': 341.53 MHz (PASS at 333.33 MHz)
seed 4: Info: Max frequency for clock   'clk_lw': 171.17 MHz (PASS at 166.72 MHz)
seed 4: clk_lw 5.85 ns, ingress.wr_ready -> rx_frame.length_bad, 1.48 ns logic, 4.37 ns routing
```

`make ooc-link` could not pass before, whatever the timing. Its summary looked for `LUT4 123` in the statistics, which this Yosys prints as `123 LUT4`, and for one space after `clock`, which nextpnr pads. Both patterns are fixed, and the summary still fails when a seed's log has no result for a clock.

The whole router was placed once with these changes (`make top-synth`, `make pnr-place`, seed 1): 72,498 LUT4 and 48,304 flip-flops after packing. nextpnr's estimates after placement against run 6:

| Clock | Run 6 (MHz) | This tree (MHz) |
|---|---|---|
| clk_lw[0] | 94.2 | 105.4 |
| clk_lw[3] | 132.3 | 123.0 |
| link_rx_clk[0] to [5] | three of them 199 to 251 | 374.4, 214.0, 268.5, 288.1, 185.4, 226.9 |

No reset copy is left among the clk_lw[0] paths over 8 ns. The worst path now starts at the left split's request register, which the placer put at X91 beside the bridge, and runs through the port's read decode to X16, 7.7 ns of it wire:

```
69  left_registers.addr_q_TRELLIS_FF_Q_3  ->  g_link[2].port.registers_reset  (worst 11.02 ns)
```

A register on each port's bus input would take the logic off that crossing. It was tried: the unit benches, the four-state run and the top-level CI set gave the same results as without it, but out of context rx_clk fell to 321 to 372 MHz and clk_lw to 160 to 178 MHz, and every seed missed one of the two aims, so it is not in the tree. The worst receive clock paths are placement, not logic: on link 4 the divider's reset synchronizer sat 22 columns and 38 rows from the divider (6.2 ns), and on link 1 one lane's shift register was stretched from its pins at Y33 to Y85 (5.4 ns for one bit). Keeping each lane's receive logic next to its pins needs a placement region, which the RTL cannot give.

The four-state run of the whole RTL (`make top-four-state`) had never brought a link up since the reset copies came in. The receive clock monitor's divider took its reset through a synchronizer on rx_clk straight from a reset copy. A copy holds its reset from configuration without an edge, and the link's own forwarded clock, looped back in that run, is stopped during the reset, so in Icarus the synchronizer was never set and the divider was never cleared. A monitor on link 0 showed clock_ok low for the whole 32 us of ALIGN, until the align limit took the link down. The synchronizer now takes the reset through a word-clock register that is set on a clock edge inside the reset, and the four-state run ends with all six links up.

## A smaller port

The whole router placed but did not route, so every unit had to shrink. At ad97f0e one port packed into 3,600 LUT cells out of context. The largest parts were two 32-bit CRC-32 updates, each a 32 x 32 matrix on the running value and another on the word (283 LUT4 per framer in a standalone check), the 8b/10b lookups on the whole symbol or code (152 LUT4 per lane for decoding, 91 for encoding), and 20 carry chains in the framers and the link state, many of them for comparisons with constants. Each chain costs nextpnr its width plus four cells for its feed-in and feed-out.

The changes keep the behaviour at the port's pins and buffer ports cycle for cycle:

- Both framers take the CRC one symbol pair (16 bits) per cycle (`crc32_half`, 92 LUT4 in the same check). The receiver steps the newest word's two halves while the next word arrives, so at the end symbol its CRC covers every word before the CRC word, as before. A lone pair before the end symbol has already gone in, so the value from before it is kept and checked instead, which keeps such a frame a length error when its CRC is right. The transmitter steps from its pair register in the cycle after each data pair, and requests come at least two cycles apart.
- The encoder looks up the 5b/6b and 3b/4b sub-blocks apart. The decoder's first stage looks up the 6-bit sub-block (its x, the disparity it leaves and the fghj sets it takes) and the second checks the fghj and decodes y, with the same two cycles of latency.
- The header's length checks, the packet units and the credit-word gap are written bit by bit, and a header length of 9 to 12 bytes is caught by the length check at the header alone, so the separate few-words flag went. The credit limit takes three carry chains instead of five.
- The clock-loss, framing-loss and credit-stall timers are LFSRs, compared with the states that their limits reach, and the hold time is a flag set as the timer passes it. The silence and stall counts never pass their limit plus one, because the fault at the limit takes the link down in the next cycle, so they need no saturation.
- The receive FIFO's full compare is kept as one LUT per two pointer bits, because the first run of the smaller port mapped it over four levels and rx_clk fell to 326.8 and 331.2 MHz on seeds 1 and 2.

| link_port after synthesis (`synth_ecp5 -nowidelut`) | ad97f0e | 624b46e |
|---|---|---|
| LUT4 | 2,798 | 2,293 |
| CCU2C (chains) | 265 (45) | 197 (35) |
| TRELLIS_DPR16X4 | 15 | 15 |
| TRELLIS_FF | 2,313 | 2,152 |
| DP16KD | 11 | 11 |
| LUT cells after packing (TRELLIS_COMB) | 3,600 | 2,919 |

The unit by itself, synthesized alone as a top module, went from 578 to 370 LUT cells (LUT4 plus two per CCU2C) for the receive framer, 545 to 347 for the transmit framer, 272 to 192 for the link state, 310 to 243 for deskew and decoding and 211 to 136 for the gearbox. Six ports save about 4,100 LUT cells in the whole device.

| Tree | Seeds | rx_clk (MHz) | clk_lw (MHz) | clk_core (MHz) |
|---|---|---|---|---|
| ad97f0e, before | 1 to 4 | 372.7, 367.0, 360.8, 382.3 | 170.4, 163.2, 179.1, 175.6 | 167.9, 150.9, 153.9, 169.1 |
| 624b46e, after | 1 to 4 | 355.0, 353.7, 359.5, 353.2 | 172.7, 173.3, 172.9, 179.2 | 169.7, 170.2, 169.2, 170.0 |

```
seed 4: Info: Max frequency for clock   'rx_clk': 353.23 MHz (PASS at 333.33 MHz)
seed 1: Info: Max frequency for clock   'clk_lw': 172.74 MHz (PASS at 166.72 MHz)
seed 1: rx_clk 2.82 ns, lane1.window_b -> lane1.hit_a, 0.94 ns logic, 1.88 ns routing
```

Every seed now meets every aim, where ad97f0e missed clk_lw on seed 2. The worst rx_clk paths are the aligner's comma detection and realignment, three LUT levels as before, and only their routing is slower, by up to 0.2 ns, so the worst seed is 2% below the worst of ad97f0e.

The unit benches (`make link-unit`) passed at every commit with their five planted faults caught, and the link bench gives the same figures as before (up after 10.4 us, rejoin after 26.4 us, credit stall after 40.02 us, a credit-word gap of at most 251 symbol times). `tb_coding` now checks the hardware encoder on all 512 symbols at both disparities, the decoder on all 1,024 codes and the CRC by pairs against the whole-word CRC. It failed on the first decoder table, whose plus codes went to the wrong entries. A Yosys SAT check of the synthesized functions against the old tables showed the encoder and decoder equal, and the CRC by pairs equal to the old matrices on all 64 unit inputs, which settles a linear function. The old and new RTL were also compared cycle by cycle in benches that are not in the repository: the link bench with a copy of the ad97f0e port beside each port (3.8 million comparisons of every port output), the receive framer on random frames with CRC, length, code and cut errors (14 million cycles), the transmit framer with random clears (3 million cycles), and the link state at three sets of limits. None showed a difference, and each reported differences when a fault was planted. `make lint` is clean, and `make tb-ci` at f3a607a and at 624b46e gave 20 passes and the listed miss tb_r5_reset_core, with three jobs.

## Not met or not checked

- At 98f39ab the aim of 166.7 MHz on clk_lw was met on two seeds of four and the aim of 333.3 MHz on rx_clk on none. With the block reset copies and the aligner rework every seed meets both, with 2.5% to spare on rx_clk and 2.7% on clk_lw at worst, so a small change in placement can still miss them.
- With these changes tb_r10_link_ppm fails in the top-level CI set. Link 2's first frame after the board's power cycle reaches the board model with a wrong CRC, while the words and CRC that the transmit framer sends are right (checked from its symbol pairs). The board model's receiver clears both lanes' symbol queues whenever one lane realigns, so when both lanes realign on the same comma, lane 0's comma is lost and the model deskews the lanes one idle frame apart. With the clear limited to the realigning lane, in a copy of the model that is not committed, the test passes. The two bad frames of the egress trial above may have the same cause, which was not checked.
- The egress block RAM's output register is not held next to its block. The block RAM's own output register would remove that path but adds a read cycle, and that was not tried.
- The cause of the bad frames with the new egress read timing is not found, and the egress buffer changes are out of the tree until it is. The out-of-context figures of the tree as committed (7b1bbd1) were not measured. The egress output was checked word by word in that run, so the transmit framer or the board model's frame check is the place to look.
- The common LUT RAM FIFO's write path (pointer compare into the write enable) stays at about 240 MHz in the worst placement. The Ethernet receive domain runs at 125 MHz and is not affected, but any other user at 250 MHz would be.
- The unit is still 12% over its LUT estimate (2,919 LUT cells after packing against 2,600). The ingress and egress buffers (about 1,050 LUT cells after synthesis) were not part of the size work. The decoder still masks the byte of an illegal code, and registers that need no reset keep it, which were both left as they were.
- The decoding paragraph of the board link protocol document still describes the older first stage, one lookup per value of the code's top two bits.
- The whole router was not placed with the smaller ports, so their effect on routing congestion is not measured.
- Hold time is not reported by nextpnr-ecp5 out of context and was not checked.
- The crossings between rx_clk, clk_lw and clk_core are not constrained here. The receive FIFOs cross in Gray code, the counter events cross as 3-bit Gray counts, and the port-up bit and the divider bit cross through two-stage synchronizers. The bound to check in the whole design is one destination period.
- Out of context the pins are not placed, so the IDDRX1F and ODDRX2F timing belongs to the whole-design run.

## The merged tree

`make ooc-link` at 743a137, with the smaller port and the banked buffers together, four seeds side by side; it passes:

| Seed | rx_clk (aim 333.3) | clk_lw (aim 166.7) | clk_core (aim 120) |
|---|---|---|---|
| 1 | 348.19 | 174.95 | 154.37 |
| 2 | 350.39 | 177.90 | 168.41 |
| 3 | 372.30 | 171.47 | 169.06 |
| 4 | 381.39 | 177.65 | 176.55 |

## Shared input stage

The transmit framer's head register and spare word are now `rtl/common/skid_register.sv`, the stage that the Ethernet transmitter uses too, with the packet units carried as an extra field of 8 bits. The units are still worked out on the egress word before the stage. The head now loads whenever it is free, with or without a word, so the FIFO's valid no longer reaches the data enables. `make -j4 ooc-link` on the tree before (5b992d9) and after (dd466cb, whose link files are those of the later commits):

| Tree | rx_clk (MHz, aim 333.3) | clk_lw (MHz, aim 166.7) | clk_core (MHz, aim 120) |
|---|---|---|---|
| 5b992d9, before | 351.37, 367.11, 348.43, 382.85 | 178.00, 177.71, 181.19, 181.59 | 163.11, 163.59, 163.93, 158.23 |
| dd466cb, shared stage | 356.00, 377.22, 381.68, 374.11 | 176.58, 169.66, 175.62, 175.44 | 177.87, 166.78, 161.32, 168.49 |

Every seed meets every aim. Synthesis gives 2,250 LUT4 and 2,120 flip-flops. clk_lw keeps 1.8% on seed 2, where the limit is the receive framer's CRC update from its half-word register (six LUT levels, 4.42 ns of its 5.89 ns in routing). Seed 3 is set by the ingress buffer's reset bridge through its ready into the register bus write data, and seed 4 by the transmit framer's state into its CRC register, six LUT levels each:

```
seed 2: Info: Max frequency for clock   'clk_lw': 169.66 MHz (PASS at 166.72 MHz)
seed 2: clk_lw 5.89 ns, rx_frame.half -> rx_frame.crc[14], 1.48 ns logic, 4.42 ns routing
seed 4: clk_lw 5.70 ns, tx_frame state -> tx_frame.crc, 1.48 ns logic, 4.22 ns routing
```

The `ooc-link` summary printed a seed that missed an aim but did not fail. It now fails as `ooc-eth` does, which was shown by editing one seed's log to report a miss.

Not checked: hold (nextpnr does not report it out of context), and the whole device with these changes.
