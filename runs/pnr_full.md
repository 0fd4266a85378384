# Full place and route of rimini_top

The whole router is placed and routed with `make pnr` (one seed, seed 1 is the committed seed) or `make pnr-seeds` (seeds 1 to 4 side by side, two threads each). Both run nextpnr-ecp5 0.11.1 with `--85k --package CABGA554 --speed 8 --placer static --lpf constraints/router.lpf`, the default router (router1), and neither `--timing-allow-fail` nor `--lpf-allow-unconstrained`. The netlist comes from `make top-synth` (Yosys `read_slang` and `synth_ecp5 -nowidelut`). Every run below was made from a clean export of the named commit, so files that were not committed are not in it.

flow/floorplan.py runs before placement. It stops the run when the packed design needs more cells of any type than the device has, because the static placer does not stop on an oversized design. Given the 160% design of an earlier tree, it was still spreading cells after four minutes with nothing to show that it would stop. The regions of the architecture's floorplan are in the same script but stay off (`FLOORPLAN_REGIONS=0`) until a run shows that they are needed.

Each run leaves `summary.txt` beside its log, with the utilization, the global network of each clock, the Fmax of every clock against its target, the hold result, the worst path of each clock, `make top-globals`, `make top-crossings` and a placement picture. nextpnr ends with an error when a clock misses its target or a path fails hold, but it still writes its log, report and routed netlist, so the summary is made from whatever exists and the target fails when any part fails.

We kept router1. On the crossbar netlist out of context (static placer, seed 1, 120 MHz), router2 took about as long (31.9 s against 33.8 s) and reached 142.9 MHz against 212.6 MHz.

## Runs

| Run | Commit | Synthesis | Total LUT4s | TRELLIS_COMB | DP16KD | Outcome |
|---|---|---|---|---|---|---|
| 1 | 110fb58 | 1,173 s | 95,434 (114%) | 99,482 (119%) | 189 (91%) | does not fit, stopped by the fit check 22 s into nextpnr |
| 2 | c5d6b67 | 704 s | 70,467 (84%) | 74,319 (89%) | 189 (91%) | fits and places on seeds 1 to 4, every seed misses clk_core, clk_eth and both link word clocks after placement, routing unfinished |

Run 1 is the tree before the in-order source engine. The nine source engines of ports 4 to 12 alone held 21,945 LUT4s, 742 CCU2Cs and 414 LUT RAMs, about 24,000 LUT sites, which is more than the 15,842 sites by which the design overran the device.

Run 2 is the first tree with the in-order engine on ports 4 to 12 (commit a143f7b) and the smaller scheduler and Ethernet source engine. It was run as `make top-synth` and then `make pnr-seeds PNR_THREADS=2`, with the four seeds side by side. Packing and placement took about 23 minutes per seed (1,431 s for the placement-only rerun of seed 1, of which 699 s to 855 s was the annealing refinement). The design uses 70,467 LUT4s (55,887 logic, 10,686 carry, 2,596 RAM and 1,298 RAM write), 44,650 flip-flops, 189 of 208 block RAMs, 116 of 365 I/O pins, 30 IOLOGIC and 44 SIOLOGIC, 15 DCCAs, both PLLs and two CLKDIVFs. PLL A was placed in EHXPLL_UR next to A24 on every seed.

## Global networks

Every seed of run 2 gave the same assignment, and `make top-globals` passes on all four logs (15 clocks on global networks, the five block RAM clocks on networks 0 to 4, no edge clock on general routing):

| Network | Clock | Network | Clock |
|---|---|---|---|
| 0 | clk_ctrl | 8 | eth_rx_clk[0] |
| 1 | clk_lw[3] (right link word) | 9 | link_rx_clk[5] |
| 2 | clk_lw[0] (left link word) | 10 | link_rx_clk[4] |
| 3 | clk_eth | 11 | link_rx_clk[3] |
| 4 | clk_core | 12 | link_rx_clk[2] |
| 5 | eth_rx_clk[3] | 13 | link_rx_clk[1] |
| 6 | eth_rx_clk[2] | 14 | link_rx_clk[0] |
| 7 | eth_rx_clk[1] | | |

## Timing after placement

Routing had not finished on any seed when this record was written, so these figures are nextpnr's estimates after placement (MHz), not routed results:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 51.73 | 40.13 | 45.20 | 41.90 |
| clk_eth | 125 | 88.10 | 81.18 | 70.47 | 79.07 |
| clk_lw[0] (left) | 125 | 94.22 | 90.61 | 89.52 | 81.87 |
| clk_lw[3] (right) | 125 | 121.08 | 129.75 | 113.58 | 101.97 |
| clk_ctrl | 50 | 84.80 | 94.65 | 86.57 | 85.65 |
| eth_rx_clk[0] | 125 | 304.32 | 179.05 | 212.00 | 303.95 |
| eth_rx_clk[1] | 125 | 340.48 | 302.21 | 313.97 | 278.16 |
| eth_rx_clk[2] | 125 | 322.68 | 303.86 | 227.17 | 315.76 |
| eth_rx_clk[3] | 125 | 214.27 | 322.68 | 313.97 | 255.75 |
| link_rx_clk[0] | 250 | 227.17 | 303.95 | 282.57 | 343.17 |
| link_rx_clk[1] | 250 | 199.12 | 303.86 | 310.27 | 214.82 |
| link_rx_clk[2] | 250 | 336.13 | 273.37 | 310.17 | 303.95 |
| link_rx_clk[3] | 250 | 336.13 | 260.21 | 384.02 | 244.38 |
| link_rx_clk[4] | 250 | 233.75 | 293.26 | 247.89 | 179.21 |
| link_rx_clk[5] | 250 | 277.78 | 247.89 | 315.76 | 315.76 |

The edge clocks clk_lb_l and clk_lb_r and the oscillator have no paths between their own registers. Every seed misses the core, Ethernet and left link word clocks by 24% to 56%, and some receive clocks by up to 28%, while each unit out of context met its clock with 25% to 40% to spare. nextpnr 0.11.1 writes no path report after placement (the report's path list is empty until routing ends), so the paths behind these figures were not seen.

We first suspected the domain resets, reading the seed 1 placement from a placement-only rerun with `--no-route`, which repeated the same placement (the placer costs at the iterations compared and every Fmax estimate came out the same). Each domain reset leaves one flip-flop in the reset controller and drives the LSR pins of its whole domain over general routing, because all global networks that reach fabric are taken by clocks. nextpnr neither buffers nor copies such a net, so it spans wherever the domain is placed. The farther its farthest load, the lower the estimated Fmax of that clock, at about 0.08 ns to 0.09 ns per tile:

| Reset | Driver tile | Loads | Farthest load (tiles) | Clock | Seed 1 after placement | Period |
|---|---|---|---|---|---|---|
| rst_core | X124 Y90 | 14,721 (14,468 LSR, 252 LUT inputs) | 210 | clk_core | 51.73 MHz | 19.3 ns |
| rst_ctrl | X116 Y7 | 3,315 | 143 | clk_ctrl | 84.80 MHz | 11.8 ns |
| rst_eth | X124 Y32 | 5,788 | 143 | clk_eth | 88.10 MHz | 11.4 ns |
| rst_lw[0] (left) | X91 Y76 | 3,664 | 132 | clk_lw[0] | 94.22 MHz | 10.6 ns |
| rst_lw[3] (right) | X105 Y45 | 3,664 | 89 | clk_lw[3] | 121.08 MHz | 8.3 ns |

The core reset sits in the lower right corner beside PLL B, and its loads reach the upper left corner. The left link word reset sits at X91, more than 50 tiles right of the left links it serves, and that clock fails while the right one, whose reset lies among its links, nearly passes. Of the 15,334 connections from clk_core flip-flops to loads 60 or more tiles away, 14,287 start at the reset controller. To test it, seed 1 was placed again with the five reset flip-flops held near the middle of their domains (`FLOORPLAN_RESETS=1` in flow/floorplan.py, which halves the farthest distance of rst_core). The estimates did not follow: clk_core 50.75 MHz (51.73 before), clk_eth 81.84 MHz (88.10), clk_lw[0] 87.10 MHz (94.22), clk_lw[3] 128.52 MHz (121.08), clk_ctrl 83.25 MHz (84.80). The reset driver's position therefore does not set these clocks, and the correlation above was misleading. The reset nets stay a routing load (rst_core alone has 14,721 loads across the die), and copying the release per unit remains worth doing, but the paths that limit the clocks are still unknown. The link receive clocks that miss (192 MHz at worst in this placement) are not explained either.

Seed 1 of this run also had the core spread across the die. The links and the Ethernet ports sit on their own edges, but the scheduler (yellow) lies against the left edge among links 0 to 2, the crossbar (magenta) in the lower centre, the Ethernet source engines (cyan) across the upper left, and the control unit (green) on the right half instead of at the bottom.

| Colour | Unit | Colour | Unit |
|---|---|---|---|
| yellow | scheduler | red | links 0 to 2 |
| magenta | crossbar | orange | links 3 to 5 |
| cyan | Ethernet source engines | blue | Ethernet ports |
| teal | other source engines | green | control unit |

## Fixes tried

The floorplan regions were tried on seed 1 (`FLOORPLAN_REGIONS=1`, logic only: links 0 to 2 in X 2 to 40 and Y 24 to 93, links 3 to 5 mirrored, Ethernet ports 0 and 1 and 2 and 3 over the upper half, control at the bottom, scheduler and crossbar in X 34 to 92 and Y 24 to 76, each region 23% to 54% full). The static placer spread the cells, but its strict legalisation of all 77,787 cells had not finished more than 15 minutes after it began, and the run was stopped. The regions are therefore not in use.

Routing the seed 1 placement with router2 from a placement-only netlist was also tried. nextpnr packed the loaded netlist again and moved both PLLs (PLL A to EHXPLL_LL), so the run was stopped and is not a result.

## Paths after placement, and the changes that followed

nextpnr 0.11 prints each clock's estimated Fmax after placement but no path, so `scripts/placed_timing.py` repeats the estimate from a placed netlist (`nextpnr-ecp5 --no-route --write`): every connection costs what nextpnr's ECP5 placer predicts for it (76 ps per unit of distance at speed 8, with its allowances for short and carry connections), every cell its speed-8 figure from the Trellis timing database, and it prints each clock's worst path and the failing endpoints grouped by unit. `make pnr-place` runs it after a placement-only run. On the run below its estimates were 4% to 14% below nextpnr's own (clk_core 38.6 against 40.0 MHz, clk_eth 67.9 against 78.7 MHz), close enough to rank paths but not a sign-off figure.

Run 3 placed the tree of c408a35 (the netlist of run 2 with the 512-word release undone) on seed 1. nextpnr estimated clk_core 40.03, clk_eth 78.72, clk_lw[0] 97.65, clk_lw[3] 106.60 MHz and link_rx_clk[1] 185.39 MHz. What limited each clock:

| Clock | Worst estimated path | Delay |
|---|---|---|
| clk_core | the core's room register (X99 Y23) across the die to Ethernet engine 3 (X16 Y54), ten LUTs of word-issue logic, the ingress read enable and block select, back across the die to a block RAM's RSTB (X100 Y22) | 25.9 ns |
| clk_core | inside each Ethernet source engine: about 20 LUTs from the entry insertion through the descriptor RAM to a LUT RAM write enable (1,160 to 1,730 failing endpoints per engine) | 15.7 to 18.0 ns |
| clk_core | the core reset flip-flop to the engines' LSR pins (2,500 failing endpoints) | 12.3 to 15.8 ns |
| clk_eth | the write side of an Ethernet ingress buffer, spread from X44 to X118 along the block RAM row with its 23 blocks | 14.7 ns |
| clk_eth, clk_lw[0] | the domain reset flip-flop to the LSR pins of every port | up to 12.4 ns |
| clk_lw[3] | link state, up decode, transmit framer, egress read controls: 12 LUTs | 10.7 ns |
| link_rx_clk[1] | the lane FIFO's receive-side reset flip-flop at X21 Y87 to the lane logic at X3 Y45 | 6.2 ns |

Routing the same placement with router2 (8 threads, `--timing-allow-fail`, a diagnostic run) left 110,098 wires overused after the first iteration and 47,035 of 1.52 million after the sixth, about 25 minutes in, with the count no longer falling, so it was stopped. The design is congested as well as slow, which fits the hour that router1 needed without finishing in run 2.

The fixes, each tested with the unit benches and `make tb-ci` before it landed:

| Change | Commit | Effect |
|---|---|---|
| Every unit takes its resets through its own `reset_copy` (ports, register splits and control unit blocks in c202517; engines, scheduler, crossbar and lookup in the core) | c202517, 0981319 | run 4, below |
| Each copy moved after placement to the free flip-flop nearest the median of its loads (`flow/reset_relocate.py`, nextpnr's pre-route step) | a1c395b | withdrawn from the default flow, see run 5 |
| Ethernet source engine pipelined (candidate slot a cycle ahead, registered slot writes, three-stage request, check state before the walker decision, trees for the encoders) | 2f9d3b0 | out of context 59 to 64 MHz before, 132.8 to 134.3 MHz after (`runs/ooc_engine.md`) |
| Core: engine read requests registered, each engine its own copy of the destination state, crossbar set-up registered, in-order engine inputs through fewer LUTs | 0981319 | in-order engine 187.8 to 206.8 MHz out of context |
| Link: registered copies of the up and down state, per-lane receive resets, no reset on the receive data registers, decode in two stages; Ethernet: local enable copies | 66b86c2 | link word clock 163.6 to 167.1 MHz and rx_clk 280 to 320 MHz out of context (`runs/ooc_link.md`) |
| RGMII and link input delay taps set as user values (39 and 50); with the named modes nextpnr had written zero taps | c202517 | `doc/interface_timing.rst` |

Run 4 placed c202517 (reset copies in the ports and the control unit, not yet in the core) on seed 1. nextpnr estimated clk_core 41.72 MHz (40.03 in run 3), clk_eth 92.17 (78.72), clk_lw[0] 108.12 (97.65), clk_lw[3] 131.46 (106.60, now above its 125 MHz) and the link receive clocks 209 to 278 MHz. The failing core endpoints fell from 13,947 to 9,491 and the Ethernet ones from 5,029 to 1,890. The copies themselves were left at X116 Y36 beside the domain reset, 12.9 ns from their farthest loads, because the static placer's wirelength model pulls a driver only by the pins at the edges of its net and gives a net of five or more loads no timing weight. Binding the copies to sites before placement did not hold (strict legalisation rips up any cell outside a chain), so they are now moved after placement.

Run 5 placed the tree with every change above and an ingress buffer with a per-block output register and per-group request and write copies (read latency 5, the netlist of 6ae6cbe). The design grew to 76,331 LUT cells (91%) and 53,698 flip-flops in 2,583 control sets, 731 of them single flip-flops. The static placer's strict legalisation of its 88,163 cells had not finished after 55 minutes and was stopped; the whole placement of run 4, at 89% and with fewer control sets, took about 20 minutes. The heap placer, tried on the same netlist, stopped with "Unable to find legal placement for cell 'g_eth[3].eth_reset.held_TRELLIS_FF_Q'" after 11.5 million attempts. That cell is a reset copy. To make the copies movable after placement their data input had become the incoming reset instead of a constant (a moved copy's constant, which comes from the LUT beside it, could not be routed in a test design), so the copies are the likely reason neither placer finished. The copies are back to a constant input, and moving them after placement is left off (`PNR_RELOCATE=1` turns it on), which gives the placement of run 4 for them. That ingress buffer was then taken out again, because with it the link bench lost and misordered packets around a framing loss and an egress abort and its receive FIFO filled, which the bench of the buffer alone did not show and which was not explained in time; the tree now registers the read request in the core and keeps the buffer of c408a35 (read latency 4).

Run 6 placed the present tree (the RTL of 793c167, synthesized for the CI run's tree) on seed 1 with `make pnr-place`: 72,867 LUT4s, 76,727 LUT cells (91%), 48,212 flip-flops, 189 block RAMs, and strict legalisation finished, so the reset copies with a data input, or the withdrawn buffer's extra registers, had stopped run 5. In it the Ethernet engines lay over the upper left, the scheduler and the crossbar left of centre and the control unit on the right.

| Clock | Target | nextpnr after placement | `placed_timing.py` | Failing endpoints | Run 3 (nextpnr) |
|---|---|---|---|---|---|
| clk_core | 90 | 63.08 | 55.81 | 1,146 | 40.03 |
| clk_eth | 125 | 65.02 | 66.48 | 2,551 | 78.72 |
| clk_lw[0] (left) | 125 | 94.22 | 80.76 | 2,760 | 97.65 |
| clk_lw[3] (right) | 125 | 132.33 | 115.38 | 5 | 106.60 |
| clk_ctrl | 50 | 74.84 | 67.32 | 0 | 91.67 |
| eth_rx_clk[0] to [3] | 125 | 239.75 to 342.58 | 232.61 to 372.72 | 0 | 224.01 to 268.53 |
| link_rx_clk[0] to [5] | 250 | 198.69 to 335.57 | 168.04 to 299.49 | 23 | 185.39 to 335.57 |

The failing core endpoints fell from 13,947 to 1,146. What is left in clk_core is inside the in-order engines of ports 5 to 12 (11.5 to 16.5 ns), the scheduler's remaining-words register to an Ethernet egress buffer (13.4 ns), an engine's destination copy into the Ethernet engine (12.3 ns) and a crossbar output into the control port's egress (11.8 ns). clk_eth got worse: the read side of the Ethernet egress buffers (15.0 ns, the egress work was withdrawn), the Ethernet reset copies to their ingress buffers (9.2 ns) and the control unit's Ethernet bridge into the CAMs (12.2 ns). clk_lw[0] is set by the link reset copies, which again sit away from their links (9.6 to 11.9 ns to their loads). Three link receive clocks are below 250 MHz.

## Block RAM floorplan, and routing the placements of runs 6 and 7

In run 6 a buffer's blocks were spread over whatever RAM sites were left, and its logic followed them: the read side of Ethernet egress buffer 3 ran from X3 to X92. `flow/floorplan.py` now binds every block RAM to a site before placement (`FLOORPLAN_RAMS=1`, on by default in `make pnr` and `make pnr-place`). The four RAM rows (Y 22, 46, 70 and 82) hold 52 sites each. Each Ethernet port takes a band of 13 columns over rows 22 and 46 (ingress blocks 0 to 20 and the egress buffer) and two sites of row 70 (ingress blocks 21 and 22). Links 0 to 2 take rows 70 and 82 at the left edge, links 3 to 5 the same at the right, and the control unit's blocks (eleven in run 7, twelve since the control port's result memory moved into a block RAM) rows 82 and 70 between them. The script stops the run when a RAM of the plan is missing from the netlist; on a link port netlist it stopped with `floorplan: no block RAM named g_eth[0].port.ingress.g_block[0].ram.memory.0.0`.

Run 7 placed the netlist of run 6 with this plan on seed 1 (`make pnr-place`). The placer's wirelength fell from 716,386 to 596,307 and its timing cost from 8,462 to 4,133 at the same iteration of the refinement:

| Clock | Target | Run 6 | Run 7 | Failing endpoints (run 6, run 7) |
|---|---|---|---|---|
| clk_core | 90 | 63.08 | 67.65 | 1,146, 949 |
| clk_eth | 125 | 65.02 | 86.25 | 2,551, 1,610 |
| clk_lw[0] (left) | 125 | 94.22 | 149.63 | 2,760, 0 |
| clk_lw[3] (right) | 125 | 132.33 | 121.55 | 5, 5 |
| clk_ctrl | 50 | 74.84 | 76.30 | 0, 0 |
| eth_rx_clk[0] to [3] | 125 | 239.75 to 342.58 | 302.21 to 340.48 | 0, 0 |
| link_rx_clk[0] to [5] | 250 | 198.69 to 335.57 | 200.68 to 322.68 | 23, 2 |

With the RAMs in place, clk_eth is limited by the Ethernet reset copies to their ingress buffers and transmitters (up to 12.0 ns), the interrupt synchronizer's reset into the port registers (12.3 ns) and the register bridge into the ports (12.2 ns). clk_core is still limited inside the engines (13.4 to 16.6 ns), clk_lw[3] by the transmit framer of link 4 (9.1 ns) and link_rx_clk[4] by one lane path (5.8 ns).

Both placements were routed with router2 as a diagnostic, from the placed netlist (`--no-pack --no-place`, with `--timing-allow-fail`, six to eight threads), with nextpnr's congestion maps written each iteration:

| Placement | Overused wires by iteration | Stopped |
|---|---|---|
| run 6 | 127,896, 94,109, 77,828, 70,943, 69,810, 70,953, 73,862 | after iteration 7, rising |
| run 7 | 119,651, 79,840, 58,344, 47,383, 41,650, 39,572, 38,955, 39,427, 40,516, 42,238, 44,778 | after iteration 11, rising since iteration 7 |
| run 8 | 114,688, 75,622, 54,746, 44,010, 38,753, 36,590, 36,148, 36,167, 37,489, 39,343 | after iteration 10, rising since iteration 8 |

Neither converges, nor does run 8 below. The maps put the overuse in the short general wires (H00 to H06, V00 to V06) and the slice inputs, and on the die in the middle, X 42 to 84 and Y 42 to 78, where the scheduler, the crossbar and the source engines sit; the edges, with the links, Ethernet ports and control unit, are far less congested. The most congested nets are the core's unit resets (`switching.rst_xbar`, `switching.rst_sched`), nextpnr's constant-zero net (2,095 sinks, mostly carry-chain inputs), the control unit's counter scan and the crossbar's source selects. The cause is the density: with 91% of the LUT cells in use, the placer fills the middle as full as the edges, and the core's connections there exceed the local routing. A routed run needs the design smaller (the core's data registers without reset would also take most loads off the two reset nets). Synthesis without `-nowidelut`, tried for size, gave 57,425 LUT4 and 4,440 PFUMX against 57,947 LUT4 for the same RTL, and the crossbar alone 5,142 LUT4 against 5,069, so the wide multiplexers do not make it smaller.

## Run 8: the merged timing and size work

Run 8 placed the tree of 06bc141 on seed 1 with `make pnr-place` and the block RAM plan. Since run 7 the tree has taken: a smaller control unit (counter pending counts as LFSRs, the control port's result memory in a block RAM, narrower spacecraft-computer counters, `runs/ooc_ctrl.md`); core outputs straight from flip-flops, a registered lookup and fewer resets in the core (`runs/ooc_core.md`); registered crossbar input, read controls and bridge requests in the egress buffers and Ethernet ports (`runs/ooc_eth.md`); a second stage of reset copies, one per block, in the link and Ethernet ports; and a faster link receive path (`runs/ooc_link.md`). Synthesis gives 56,908 LUT4, 4,349 CCU2C, 551 LUT RAMs, 49,887 flip-flops and 190 block RAMs, which nextpnr packs into 68,912 LUT4s (82%) and 71,850 LUT cells (85.9%, 91.7% in run 6).

| Clock | Target | Run 6 | Run 7 | Run 8 | `placed_timing.py`, run 8 | Failing endpoints, run 8 |
|---|---|---|---|---|---|---|
| clk_core | 90 | 63.08 | 67.65 | 72.66 | 64.60 | 326 |
| clk_eth | 125 | 65.02 | 86.25 | 66.76 | 56.12 | 789 |
| clk_lw[0] (left) | 125 | 94.22 | 149.63 | 111.40 | 97.90 | 35 |
| clk_lw[3] (right) | 125 | 132.33 | 121.55 | 118.60 | 100.46 | 2 |
| clk_ctrl | 50 | 74.84 | 76.30 | 71.35 | 66.34 | 0 |
| eth_rx_clk[0] to [3] | 125 | 239.75 to 342.58 | 302.21 to 340.48 | 189.14 to 230.20 | 168.75 to 233.26 | 0 |
| link_rx_clk[0] to [5] | 250 | 198.69 to 335.57 | 200.68 to 322.68 | 153.07 to 402.58 | 130.02 to 395.10 | 36 |

The reset copies are gone from every clock's worst groups. What remains:

- clk_core: paths inside the source engines (Ethernet engine 3 up to 12.1 ns, in-order engines 11.7 to 14.9 ns), and the egress buffers' ready and room outputs of links 4 and 5 through the ports' `port_up` logic into the engines' destination copies and the scheduler (14.7 to 15.5 ns). `port_up`, `eb_ready` and `ib_core_ready` still leave their ports from LUTs.
- clk_eth: paths inside the Ethernet ports, no longer between units. The worst (17.8 ns) ends at one flip-flop of the MDIO frame register of port 0 that strict legalisation put at X3 Y86, while the rest of the MDIO block sits at X67 Y3; it takes its LSR from a LUT, so it needs a slice with that control set of its own. The others are the transmitter's enable copy into the transmitter (up to 11.8 ns), the receiver into the CAM (11.2 ns), the port registers (12.2 ns) and the ingress write side (14.0 ns).
- clk_lw[0] and clk_lw[3]: the register splits' address into the ports' leaf copies and bridges (8 to 9 ns).
- link_rx_clk[4]: lane 0's receive reset synchronizer was placed at X29 Y90 and its FIFO at X117 Y90 (7.7 ns at 250 MHz); run 7 had 200.7 MHz on the same clock from a different lane path. eth_rx_clk[0] to [3] fell from about 300 to 189 to 230 MHz, still well above 125.

In run 8 the Ethernet ports lay in blue along the top, their engines in cyan below them, the scheduler in yellow and the crossbar in magenta in the middle, links 0 to 2 in red on the left, 3 to 5 in orange on the right and the control unit in green at the bottom.

clk_eth estimated 74.0 MHz on the same tree without the Ethernet ports' second reset stage (a trial placement of the four sets of changes before they were merged), so the single flip-flops that legalisation pushes away vary from one placement to the next and now set clk_eth. Router2 on run 8, run the same way as on runs 6 and 7 (table above), did not converge at 85.9% of the LUT cells either: the overuse bottomed out at 36,148 wires in iteration 7 and rose from iteration 9. In its tenth iteration 49% of the overuse lay in X 42 to 84 and Y 42 to 78, 13% of the die, and the most congested nets were still the scheduler's and the crossbar's unit resets (`switching.rst_sched`, `switching.rst_xbar`, whose loads are now the control registers that kept their reset), an engine's reset and nextpnr's constant nets.

## Why router2 does not converge, and run 9

Four trials on the netlist of 06bc141 (run 8) and three on a smaller trial netlist separated the router's settings from the design. Router2 was run on a placed netlist reloaded with `--no-pack --no-place` and with its congestion maps written each iteration. The smaller netlist is 06bc141 with links 2 and 5 tied off in a local copy of `rimini_top` (not committed), which also lets Yosys remove the core logic that served them: 46,838 LUT4 and 59,740 LUT cells (71.4%).

| Trial | Netlist | Placement | Router | Overused wires by iteration | Best |
|---|---|---|---|---|---|
| a | 06bc141 | run 8 | router2 | 114,688 to 36,148, then rising (table above) | 36,148 |
| b | 06bc141 | run 8 | router2 without timing weights | 114,492, 70,768, 50,061, 39,983, 36,456, 35,412, 35,754, 36,975 | 35,412 |
| c | 06bc141 | placed without timing (`--no-tmdriv`, wirelength 572,176 against 604,150) | router2 without timing weights | 115,353, 71,682, 50,640, 40,431, 36,659, 35,554, then up to 40,401 | 35,554 |
| d | 06bc141 | run 8 | router1 | 316,825 arcs left at 5,000 iterations, 127,262 at 51 minutes, 57,857 at 3.3 hours, 35,868 at 4.8 hours | stopped |
| e | trial, 71.4% | seed 1, RAM plan | router2 without timing weights | 86,176 to 6,870 at iteration 10, then up to 15,150 at 28 | 6,870 |
| f | trial, crossbar in bit groups | seed 1, RAM plan | the same | 84,871 to 6,167 at 11, then up to 7,909 at 16 | 6,167 |
| g | trial, crossbar in partial multiplexers | seed 1, RAM plan | the same | 86,224 to 2,845 at 15, then up to 8,401 at 27 | 2,845 |

Router2 scales the congestion cost of each connection by one minus the square of its criticality, so with clocks failing by 20% and more the critical connections ignore congestion. Trials b and c show that this is not why it stalls: without timing weights, and on a placement with 5% less wire, it stops at the same level. Even at 71.4% (trial e) it stalls, and there 84% of the overuse lay in X 36 to 71, Y 44 to 77, and 43% of it on the crossbar's own multiplexer nets. Each of its 13 destinations ORed 13 sources of 40 bits (36 data and the 4-bit tag), so all 520 source bits met, 13 times each, in one block of 5,000 LUTs, most of them with four different input nets.

Cutting the multiplexers into four groups of ten bits, each with its own copy of the selects (trial f), let the placer separate the groups, but they stayed side by side and the crossbar still made 39% of the overuse. The crossbar now ORs each destination's sources in four partial multiplexers, one per group of ports (Ethernet, left links, right links, control), registered in place of the old source stage, and ORs the four partial results into the multiplexer stage (rtl/core/crossbar.sv). The latency is the same. The select is applied one cycle earlier than before, which is safe because the scheduler's set-up reaches the crossbar three cycles before a transfer's first word leaves its engine; a simulation check in the crossbar stops the run if a word of a new transfer leaves before its set-up, and it stopped all 12 core bench cases when the set-up was delayed by four more cycles in a copy of core.sv (with three more cycles, the three cases that ran before that run was stopped passed). The crossbar grows from 5,078 to 5,593 LUT4 and from 1,898 to 3,523 flip-flops. In trial g its share of the overuse fell to 8% and the best overuse to 2,845.

Run 9 placed cd2d3dd, which has that crossbar and the size work that followed run 8: link framers with the CRC a symbol pair at a time, sub-block 8b/10b tables and LFSR fault timers (`runs/ooc_link.md`); buffers of four or more blocks banked by width (`runs/buffer_geometry.md`); fewer carry chains and a smaller transmit address path in the Ethernet ports and the control unit (`runs/ooc_eth.md`, `runs/ooc_ctrl.md`); and the core without reset on its data registers and with a smaller scheduler (`runs/ooc_core.md`). Synthesis gives 52,523 LUT4, 3,381 CCU2C, 551 LUT RAMs, 47,988 flip-flops and 190 block RAMs, which nextpnr packs into 64,873 LUT cells (77.6%, 85.9% in run 8). The engines' reset nets fell from 1,809 loads to 448 each, the scheduler's from 2,896 to 830 and the crossbar's from 801 to 221.

| Clock | Target | Run 8 | Run 9 | Failing endpoints, run 9 |
|---|---|---|---|---|
| clk_core | 90 | 72.66 | 67.21 | 472 |
| clk_eth | 125 | 66.76 | 106.06 | 210 |
| clk_lw[0] (left) | 125 | 111.40 | 129.15 | 16 |
| clk_lw[3] (right) | 125 | 118.60 | 129.45 | 3 |
| clk_ctrl | 50 | 71.35 | 80.65 | 0 |
| eth_rx_clk[0] to [3] | 125 | 189.14 to 230.20 | 206.78 to 267.59 | 0 |
| link_rx_clk[0] to [5] | 250 | 153.07 to 402.58 | 281.14 to 392.62 | 1 |

These are nextpnr's estimates after placement. The worst clk_core paths are single flip-flops that strict legalisation put far from their logic (an Ethernet egress commit crossing's register 70 tiles from its enable logic, 17.6 ns), the scheduler's grant select into Ethernet engine 3 (14.0 ns) and paths inside the engines (13 to 15 ns).

In the placement of run 9 (colours as in run 8) the crossbar's partial multiplexers (magenta) are spread over the middle among the engines, and the scheduler (yellow) sits in two parts, above the middle and to its left.

Router2 on run 9 did better than on run 8 but still did not converge: with timing weights 92,873, 54,128, 33,957, 22,024, 15,867, 12,357, 10,262, 9,142, 8,719, 8,568, 8,204 and then rising, and without them a best of 7,482 at iteration 9. The overuse now lies in X 40 to 90, Y 40 to 88, and the nets that carry most of it are the Ethernet source engines' (27%), the in-order engines' (14%), the link ports' event crossings to the counters (9%) and the crossbar's (5%).

Router1 on the same placement, reloaded the same way, finished: "Routing complete" after 2,009 s, with 220,410 arcs left at 149 s, 55,324 at 818 s and 2,667 at 1,954 s. That result is not a routed design, for two reasons the log and the written netlist show. The LPF's frequency constraints name the nets before nextpnr promotes them to globals (`clk_core`), and in a reloaded netlist they do not reach the promoted nets (`$glbnet$clk_core`), so every clock was timed against nextpnr's default of 12 MHz and the router had no timing pressure. And the global router routed only the ten receive clocks (networks 0 to 9); the five promoted fabric clocks carry no routing in the written netlist, so `make top-globals` fails on that log (10 clocks on global networks, none of the five block RAM clocks). What it does show is that router1 can route every data net of this placement. With ideal clocks, its report gives clk_core 96.50 MHz, clk_eth 126.57, clk_lw[0] 133.64, clk_lw[3] 137.29, clk_ctrl 100.11, the receive clocks 232.56 to 266.95 (Ethernet) and 285.47 to 371.61 MHz (links), no hold error, and a worst clk_core path of 10.36 ns, an Ethernet egress commit crossing register 51 columns and 40 rows from its enable logic (4.29 ns and 4.12 ns of routing each way). The routed wires are much faster than the estimates after placement: 4.3 ns for a connection that `placed_timing.py` puts at about 8 ns. `make top-crossings` on that log found every clock pair within its bound once it was taught that nextpnr's `<async>` source is an input pin (two such paths, a discrete input into its synchronizer in 4.07 ns and a PHY interrupt in 3.25 ns); it fails when one pair's delay is raised above its bound.

## Run 10: the first routed run

Run 10 is `make pnr` on seed 1 (the committed seed) at 743a137, the merged tree of run 9 with its last fixes, made in one nextpnr process from the synthesized netlist with the LPF, the RAM plan and router1, and with neither `--timing-allow-fail` nor `--lpf-allow-unconstrained`. It routed: "Routing complete" after 2,079 s of routing, 3,155 s in all. Synthesis gives 52,422 LUT4, 3,383 CCU2C, 551 LUT RAMs, 47,980 flip-flops and 190 block RAMs; nextpnr packs them into 62,494 LUT4s (74%) and 64,776 LUT cells (77.4%).

| Clock | Target (MHz) | After routing (MHz) | Margin |
|---|---|---|---|
| clk_core | 90 | 96.89 | +7.7% |
| clk_eth | 125 | 104.68 | -16.3% (fails) |
| clk_lw[0] (left) | 125 | 141.00 | +12.8% |
| clk_lw[3] (right) | 125 | 134.92 | +7.9% |
| clk_ctrl | 50 | 105.82 | +111.6% |
| eth_rx_clk[0] to [3] | 125 | 233.97 to 296.47 | +87% and more |
| link_rx_clk[0] to [5] | 250 | 306.84 to 360.88 | +22.7% and more |

- Hold: nextpnr reported no violation.
- Global networks (`make top-globals`): 15 clocks on global networks, the five block RAM clocks on networks 0 to 4, and no clock on general routing (R6).
- Clock crossings (`make top-crossings`): all 34 clock pairs within their bounds, the largest clk_ctrl to clk_lw[0] at 9.48 ns against 16 ns; four paths start at input pins and have no bound here.
- nextpnr ends with an error for clk_eth, so `make pnr` fails, as it must while a clock misses its target.

The routed delays are well below the estimates after placement: run 9, a placement of nearly the same tree, was estimated at 67.2 MHz on clk_core, and run 10 reached 96.9 MHz routed. The worst clk_core path (10.32 ns) runs inside an Ethernet engine, with one 2.27 ns connection across 41 columns; the worst link word clock paths are 10 LUT levels in the transmit framers. clk_eth is set by one path:

```
clk_eth: 9.55 ns (slack -1.55 ns), 2.12 ns logic in 8 levels, 7.43 ns routing
  to   g_eth[0].port.mdio.frame_TRELLIS_FF_Q_30
  longest net g_eth[0].port.mdio.frame_TRELLIS_FF_Q_30_LSR 3.99 ns, (65,13) -> (82,85)
```

The MDIO frame register loaded its start and turnaround bits as constants and shifted in ones, and Yosys turned those constant loads into synchronous sets and resets, so two frame bits each had an LSR of their own, driven by the start logic. Strict legalisation found no slice with that control set near the MDIO block and put the bit 72 rows away. e25f782 loads those bits from the operation (01 or 10 whenever the frame loads) and rotates the frame, which gives the same MDIO waveform (`make eth-unit` passes) and leaves no frame bit with an LSR from logic (the MDIO block alone has 11 control sets instead of 14). That change has not yet been through a full run. Other single flip-flops with a control set of their own remain, so another one may set clk_eth next (README, known issue 2).

The placement pictures are drawn by scripts/placement_png.py, in the colours of run 8.

Run 11 is `make pnr` on seed 2 of the same tree, run beside run 10. It routed too (3,276 s in all), with no hold violation, the same global networks and all 34 clock pairs within their bounds, and it misses two clocks:

| Clock | Target (MHz) | Run 10, seed 1 | Run 11, seed 2 |
|---|---|---|---|
| clk_core | 90 | 96.89 | 97.62 |
| clk_eth | 125 | 104.68 (fails) | 115.78 (fails) |
| clk_lw[0] | 125 | 141.00 | 142.90 |
| clk_lw[3] | 125 | 134.92 | 118.78 (fails) |
| clk_ctrl | 50 | 105.82 | 102.98 |
| eth_rx_clk[0] to [3] | 125 | 233.97 to 296.47 | 251.26 to 303.58 |
| link_rx_clk[0] to [5] | 250 | 306.84 to 360.88 | 303.21 to 367.78 |

On seed 2 clk_eth is set by the Ethernet transmitter's enable logic (10 LUT levels, 8.64 ns, one connection of 24 rows at 1.77 ns), and clk_lw[3] by one register of link 5's egress release crossing that legalisation put 45 rows from the rest of it (8.42 ns, 3.06 ns on that net). Neither is changed by e25f782. Seeds 3 and 4 were not run.

## Run 12: every clock met on the committed seed

Run 12 is `make pnr` on seed 1 of e25f782, the tree of run 10 with the MDIO frame register changed. It passed: routed after 1,758 s of routing (3,020 s in all), every clock at or above its target, no hold violation, 15 clocks on global networks with the five block RAM clocks on networks 0 to 4, and all 34 clock pairs within their bounds (the largest clk_ctrl to clk_lw[0] at 9.67 ns against 16 ns). Synthesis gave 52,646 LUT4 this time, packed into 62,720 LUT4s (74%) and 65,002 LUT cells (77.7%).

| Clock | Target (MHz) | Run 10 | Run 12 | Margin, run 12 |
|---|---|---|---|---|
| clk_core | 90 | 96.89 | 94.38 | +4.9% |
| clk_eth | 125 | 104.68 | 127.65 | +2.1% |
| clk_lw[0] | 125 | 141.00 | 151.84 | +21.5% |
| clk_lw[3] | 125 | 134.92 | 127.52 | +2.0% |
| clk_ctrl | 50 | 105.82 | 109.52 | +119.0% |
| eth_rx_clk[0] to [3] | 125 | 233.97 to 296.47 | 235.52 to 287.69 | +88% and more |
| link_rx_clk[0] to [5] | 250 | 306.84 to 360.88 | 276.47 to 373.69 | +10.6% and more |

The margins are thin. clk_eth and clk_lw[3] are now set by ten LUT levels each (the Ethernet transmitter's enable logic with one 1.76 ns connection, and link 4's transmit framer), with 0.17 ns and 0.16 ns of slack, and clk_core by a request mask into an in-order engine's read address (10.60 ns, one 2.97 ns connection). Run 11 showed that another seed can miss on the same kinds of path, and the MDIO change was not tried on seeds 2 to 4. runs/pnr_full_seed1.png showed the placement of run 12 until run 15 replaced it.

## Run 13: four seeds of the same RTL, in the first release run

Run 13 is the `pnr` step of `make release` on a clean clone of 9353f4d, whose RTL is that of e25f782 (run 12), so synthesis gave the same 52,646 LUT4 and seed 1 repeated run 12 exactly. The four seeds ran side by side, 54 to 65 minutes each. Seeds 1 and 2 meet every clock with no hold violation, so the release rule (the committed seed and one of three others) is met on this RTL. Seeds 3 and 4 miss. Every seed reads back 32 delay cells with the expected taps and none mismatched (`make pnr-taps`).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 94.38 | 91.00 | 98.52 | 94.30 |
| clk_eth | 125 | 127.65 | 125.85 | 115.46 | 108.55 |
| clk_lw[0] | 125 | 151.84 | 135.76 | 142.11 | 143.02 |
| clk_lw[3] | 125 | 127.52 | 133.51 | 104.80 | 142.69 |
| clk_ctrl | 50 | 109.52 | 114.47 | 99.47 | 111.88 |
| eth_rx_clk[0] to [3] | 125 | 235.52 to 287.69 | 238.61 to 298.33 | 213.86 to 286.29 | 178.95 to 313.38 |
| link_rx_clk[0] to [5] | 250 | 276.47 to 373.69 | 295.77 to 367.24 | 322.58 to 375.38 | 249.19 (link 4) to 357.78 |
| Hold | | met | met | met | met |

The misses are the outliers of known issue 2, single registers far from their logic. On seed 3 clk_lw[3] is set by a register of link 4's egress release crossing whose busy net runs 3.48 ns from row 84 to row 11 (4 LUT levels, 8.43 ns of routing), and clk_eth by the Ethernet transmitter's enable logic of port 1 (10 LUT levels, one 1.77 ns connection). On seed 4 clk_eth is set by a register of Ethernet 2's ingress commit crossing (busy net 3.59 ns from row 18 to row 89), and link_rx_clk[4] by the second stage of its divider reset synchronizer, 3.62 ns of wire from (101,88) to (118,31) with no logic. Seed 2 passes with 0.7% on clk_eth and 1.1% on clk_core, set by an Ethernet ingress bridge acknowledge (8 levels) and a request mask into an in-order engine's read address (7 levels, one 3.07 ns connection).

## Run 14: the merged tree of 5b992d9, in a second release run

Run 14 is the `pnr` step of `make release` on a clean clone of 5b992d9, the first full-size run of the scheduler's idle-link admission, the engines' ageing of every oldest candidate, the registered Ethernet port status, the transmitters' spare words and the link holding flag. Synthesis gave 53,699 LUT4, 48,589 flip-flops and 190 block RAMs (66,429 LUT cells, 79.4%). The four seeds ran side by side on a machine loaded well beyond its cores by other simulations, 127 to 130 minutes each, so the run times say nothing of the design. Seeds 2 and 3 meet every clock, seeds 1 (the committed seed) and 4 miss, so the release rule is not met on this tree. No seed has a hold violation, all 34 clock pairs are within their bounds (4 pairs from input pins are not bounded), and every seed reads back 32 delay cells with the expected taps.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 94.07 | 90.30 | 90.40 | 88.12 |
| clk_eth | 125 | 132.45 | 146.91 | 139.80 | 113.79 |
| clk_lw[0] | 125 | 137.72 | 143.18 | 139.90 | 136.78 |
| clk_lw[3] | 125 | 140.69 | 144.59 | 137.51 | 138.35 |
| clk_ctrl | 50 | 98.84 | 95.78 | 105.67 | 102.30 |
| link_rx_clk[0] to [5] | 250 | 180.25 (link 2) to 347.83 | 319.08 to 342.00 | 271.15 to 371.61 | 273.52 to 379.51 |
| Hold | | met | met | met | met |

Every miss is again one long wire to a displaced register, with little logic. On seed 1 link_rx_clk[2] is set by a lane's alignment compare, from `lane0.shift_q` to `lane0.hit_a` in 2 LUT levels, with a 4.37 ns connection from (96,87) to (20,72), so part of link 2's lane logic sits on the far side of the die from its edge clock. On seed 4 clk_eth is set by Ethernet 1's CAM search (a 4.18 ns net from row 5 to row 89) and clk_core by Ethernet 2's ingress release crossing (a 4.51 ns busy net from row 2 to row 87). Seeds 2 and 3 pass clk_core by 0.3% and 0.4% on a request mask into the in-order engine of port 8's read address (7 LUT levels, one 3.1 to 3.3 ns connection), the path that set seed 2 in run 13. The admission logic of the new scheduler rule does not appear among the worst paths.

## Run 15: the tree with the block RAM output registers and the review fixes

Run 15 is `make -j4 pnr-seeds` on a clean clone of 52d16ff, whose RTL is that of b1c2440: the block RAM output registers, the ingress release hold, the header-length check, the scheduler's counting of idle-link admissions only, the counters kept through a core reset, the control and timing changes. Synthesis gave 55,549 LUT4, 3,762 CCU2C, 48,668 flip-flops and 190 block RAMs, packed into 66,379 LUT4s (79%) and 69,021 LUT cells (82.5%). The first attempt stopped in packing, because the floorplan script looked for the block RAMs under the names that Yosys gives inferred memories and the wrappers now place their own DP16KD cells; 52d16ff renames them. The seeds ran side by side for 71 to 80 minutes, on a machine shared with the full test list. Seeds 1 (the committed seed), 2 and 3 meet every clock, so the release rule is met on this RTL. Seed 4 misses clk_eth. No seed has a hold violation, all 34 clock pairs are within their bounds (4 from input pins are not bounded), and every seed reads back 32 delay cells with the expected taps.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 99.99 | 102.05 | 99.63 | 98.69 |
| clk_eth | 125 | 127.93 | 132.36 | 126.97 | 106.52 |
| clk_lw[0] | 125 | 152.77 | 139.90 | 143.70 | 146.20 |
| clk_lw[3] | 125 | 148.04 | 136.20 | 133.05 | 137.10 |
| clk_ctrl | 50 | 99.88 | 98.87 | 100.51 | 103.59 |
| eth_rx_clk[0] to [3] | 125 | 222.62 to 302.76 | 150.15 to 298.95 | 219.39 to 307.22 | 242.19 to 275.94 |
| link_rx_clk[0] to [5] | 250 | 257.27 to 375.38 | 262.47 to 355.49 | 305.72 to 367.38 | 273.45 to 358.17 |
| Hold | | met | met | met | met |

clk_core gained about 10% on every seed against runs 13 and 14: the request mask into an in-order engine's read address, which set it before, is gone from the worst paths, and seed 1 is now set inside the scheduler (10 LUT levels, no connection above 1.35 ns). clk_eth is the thin clock. Seed 4 misses it on Ethernet 1's CAM search, whose result register sits 81 rows from its logic (a 4.71 ns connection from (81,4) to (96,85)), the same displaced register as in run 14. Seeds 1 and 3 pass it by 2.3% and 1.6%, on the receiver's final-word logic with one 4.33 ns connection and on the ingress reset bridge's request into the write side (8 LUT levels), which the out-of-context runs also name. The slowest receive clocks are set by single stages far from their partners: link 5's divider reset synchronizer on seed 1 (3.49 ns of wire, 2.9% to spare) and a link 2 lane shift register bit on seed 2 (3.41 ns).

## Run 16: the third release run, on the RTL of aa10301

Run 16 is the pnr step of `make release` on a clean clone of a tree with the RTL of aa10301, which adds the freshness change of ed62128 to that of run 15. Synthesis and packing gave the same sizes within a few cells (69,119 LUT cells, 82.6%, 48,678 flip-flops, 190 block RAMs). The seeds ran side by side for 71 to 77 minutes, beside the release's test steps and other work. Seeds 2 and 4 meet every clock. Seed 1, the committed seed, misses clk_eth and one link receive clock, and seed 3 misses clk_eth, so the release rule is not met and no bitstream was packed. No seed has a hold violation, all 34 clock pairs are within their bounds, and every seed reads back 32 delay cells with the expected taps.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 92.12 | 97.01 | 93.76 | 91.60 |
| clk_eth | 125 | 101.24 | 136.78 | 107.02 | 130.87 |
| clk_lw[0] | 125 | 137.32 | 143.02 | 139.70 | 147.12 |
| clk_lw[3] | 125 | 141.24 | 141.66 | 141.48 | 136.02 |
| clk_ctrl | 50 | 103.35 | 103.28 | 100.65 | 112.63 |
| eth_rx_clk[0] to [3] | 125 | 222.32 to 313.19 | 243.13 to 306.47 | 233.15 to 301.93 | 132.45 to 344.00 |
| link_rx_clk[0] to [5] | 250 | 229.73 to 346.50 | 304.51 to 341.18 | 258.53 to 349.41 | 286.94 to 388.95 |
| Hold | | met | met | met | met |

Every miss is a single register placed far from its logic, as in runs 14 and 15:

```
seed 1: clk_eth 9.88 ns, g_eth[3].port.cam.entry -> cam.search_rid, longest net 5.66 ns, (109,4) -> (58,80)
seed 1: link_rx_clk[2] 4.35 ns, lane0.shift -> lane0.shift_q, 0 LUT levels, 3.96 ns, (36,26) -> (16,87)
seed 3: clk_eth 9.34 ns, g_eth[1].port.egress.release_crossing.held[6], 3.99 ns, (97,89) -> (57,41)
```

The CAM's result register is the one that set seed 4 of runs 14 and 15. clk_core lost about 6% against run 15 on seeds 1 and 4, on paths from a source engine's rescan flag through `c_changed` with one connection of about 5 ns across the die (from row 84 or 90 to row 13 or 14).

## Run 17: the fourth release run, on the RTL of 156a40a

Run 17 is the pnr step of `make release` on a clean clone of a tree with the RTL of 156a40a: the kept first-lookup masks (four more block RAMs, bound to the free sites of row 70), the reservation tenure, the receive-clock monitor's reset value, the registered CAM compare and reset bridge outputs. Packing gave 69,630 LUT cells (83%), 48,999 flip-flops and 194 block RAMs. The seeds ran side by side beside the release's test steps and CI, and routing took longer than in run 16 (router1 needed 740,000 to 820,000 iterations against about 650,000). No seed meets every clock, so the release rule is not met. Every seed has no hold violation, all 34 clock pairs within their bounds and 32 delay cells read back with the expected taps.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 95.59 | 87.85 | 84.51 | 87.54 |
| clk_eth | 125 | 125.52 | 122.93 | 131.48 | 114.47 |
| clk_lw[0] | 125 | 139.20 | 144.95 | 135.80 | 139.59 |
| clk_lw[3] | 125 | 135.80 | 132.29 | 124.81 | 134.72 |
| clk_ctrl | 50 | 94.10 | 101.92 | 104.12 | 106.72 |
| eth_rx_clk[0] to [3] | 125 | 232.07 to 273.45 | 185.98 to 271.22 | 223.81 to 271.67 | 268.89 to 293.60 |
| link_rx_clk[0] to [5] | 250 | 233.48 to 362.06 | 310.46 to 383.00 | 196.00 to 344.12 | 313.28 to 357.53 |
| Hold | | met | met | met | met |
| Result | | fail | fail | fail | fail |

The misses:

```
seed 1: link_rx_clk[4] 4.28 ns, lane0.rx_reset.stage -> lane0.fifo.rd_crossing.rst, 3.89 ns, (121,91) -> (121,12)
seed 3: clk_core 11.83 ns, engine[2].resume_load -> engine[2].w_rescan, kept_masks.wr_en net 5.22 ns, (86,26) -> (33,88)
seed 3: link_rx_clk[5] 5.10 ns, lane0.rx_reset.stage -> lane0.fifo.rd_crossing.rst, 4.71 ns, (122,15) -> (100,89)
seed 3: clk_lw[3] 8.01 ns, link 3 egress release_crossing.held -> busy, 2.22 ns
seed 4: clk_core 11.42 ns, engine[2].resume_load -> engine[2].w_rescan, one 5.37 ns net to (39,93)
seed 4: clk_eth 8.74 ns, eth2 MDIO output enable logic, one 5.51 ns net, (97,2) -> (54,86)
seed 2: clk_core 11.38 ns, engine[2].w_rescan -> engine[2].time_ram, c_blocked net 4.36 ns, (52,79) -> (86,25)
```

Two causes stand out. A lane's receive reset synchronizer has a control set of its own and strict legalisation placed its stages up to 79 rows apart on seeds 1 and 3, as single registers were in every earlier run. The Ethernet engine's new mask block sits on row 70, the only free block RAM row, while the engines lie in the upper middle, so its write enable pulls Ethernet engine 2's walker logic across the die, and clk_core misses on that engine on seeds 2, 3 and 4 (87.85, 84.51 and 87.54 MHz; seed 2 also misses clk_eth at 122.93). Registering the mask block's write port, or moving an Ethernet buffer block to free a site beside the engines, would address the second; neither was tried. The CAM search result, which set seeds of runs 14 to 16, is not the worst clk_eth path of any seed.

## Run 18: registered mask ports, sampled lane reset and MDIO enable, on 52ceb3f

Run 18 is `make pnr-seeds` on a clean export of 52ceb3f, beside CI and two unit-level jobs. It changes three things that set run 17: each Ethernet engine's mask block has a register on its write port, its read request and its read data, a link lane samples its receive reset with two flip-flops of the lane's plain control set and its FIFO's read-pointer crossing has no reset, and the MDIO output enable is loaded every cycle. Packing gave 69,605 LUT cells (83.2%), 49,151 flip-flops and 194 block RAMs. Each seed took 68 to 78 minutes. Seed 1 meets every clock, and seeds 2 to 4 each miss one or two. `runs/pnr_full_seed1.png` is the placement of this run's seed 1. Every seed has no hold violation, 34 clock pairs within their bounds and 32 delay cells with the expected taps.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 97.41 | 91.55 | 91.17 | 91.96 |
| clk_eth | 125 | 131.70 | 80.66 | 134.64 | 123.40 |
| clk_lw[0] | 125 | 139.86 | 148.61 | 131.30 | 138.20 |
| clk_lw[3] | 125 | 139.26 | 122.71 | 119.36 | 144.74 |
| clk_ctrl | 50 | 99.37 | 103.05 | 104.31 | 97.80 |
| eth_rx_clk[0] to [3] | 125 | 186.74 to 305.16 | 170.10 to 302.57 | 139.33 to 272.33 | 211.42 to 295.51 |
| link_rx_clk[0] to [5] | 250 | 257.27 to 330.69 | 308.83 to 357.27 | 278.47 to 362.06 | 295.07 to 346.86 |
| Hold | | met | met | met | met |
| Result | | pass | fail | fail | fail |

The misses:

```
seed 2: clk_eth 12.40 ns, g_eth[2].port.ingress.commit_crossing.held, net held[6] 4.95 ns, (51,87) -> (84,15)
seed 2: clk_lw[3] 8.15 ns, g_link[3].port.egress.release_crossing.held -> busy, 6 levels, 6.67 ns routing
seed 3: clk_lw[3] 8.38 ns, g_link[4].port.ingress.commit_crossing.held, net busy_LUT4_C_Z[1] 3.26 ns, (104,65) -> (120,19)
seed 4: clk_eth 8.10 ns, eth0 MDIO register logic, one 5.29 ns net, (83,2) -> (107,92)
```

The engine, lane and MDIO enable paths of run 17 are gone: clk_core passes on every seed, with its worst path on seeds 2 to 4 in an engine's offer logic, and no link receive clock is below 257 MHz. Three of the four misses are in a value crossing (cdc_word), whose held register has a control set of its own (its load enable and its flush) and whose load enable came from a 13-bit compare of the held and offered values. Where legalisation placed one of its cells far from the rest, the compare and the long net no longer fit in one cycle. The compare is now registered (246ce24), so the held register's load is one LUT from the registered change flag.

## Run 19: the fifth release run, on 246ce24

Run 19 is the pnr step of `make release` on a clean clone of 246ce24, whose RTL adds the registered change flag of the value crossings to that of run 18. Packing gave 69,657 LUT cells, 49,204 flip-flops and 194 block RAMs. Each seed took 56 to 75 minutes. Seed 3 spent its first 25 minutes of routing with all 304,639 arcs left, ripping up about 990 arcs in every 1,000 iterations, and then converged. Seed 1 meets every clock, and seeds 2, 3 and 4 miss clk_eth. Every seed has no hold violation, 34 clock pairs within their bounds and 32 delay cells with the expected taps.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 98.12 | 97.56 | 95.28 | 101.46 |
| clk_eth | 125 | 132.21 | 107.83 | 119.42 | 114.16 |
| clk_lw[0] | 125 | 140.41 | 148.06 | 152.53 | 142.76 |
| clk_lw[3] | 125 | 149.12 | 132.07 | 155.01 | 142.59 |
| clk_ctrl | 50 | 111.89 | 101.03 | 106.30 | 85.53 |
| eth_rx_clk[0] to [3] | 125 | 169.41 to 284.98 | 162.81 to 277.39 | 217.82 to 305.62 | 225.63 to 315.96 |
| link_rx_clk[0] to [5] | 250 | 300.30 to 362.45 | 282.25 to 350.26 | 289.10 to 352.86 | 280.43 to 365.10 |
| Hold | | met | met | met | met |
| Result | | pass | fail | fail | fail |

```
seed 2: clk_eth 9.27 ns, control.eth_bridge.t_read -> control.eth_bridge.ack (CE), net 6.02 ns, (89,30) -> (6,90)
seed 3: clk_eth 8.37 ns, g_eth[3].port.rx.byte_error -> g_eth[3].port.rx.wr_word (LSR), net 5.51 ns, (119,15) -> (74,90)
seed 4: clk_eth 8.76 ns, g_eth[2].port.rx.count -> g_eth[2].port.rx.word, net 5.26 ns, (98,19) -> (49,89)
```

The value crossings and the paths of run 18 are gone, and clk_core has 5.9% to 12.7% margin. Each miss is again one register of a small control set placed at the bottom of the die, 60 to 75 rows from its logic: the register bridge's acknowledge into the Ethernet domain, which loads with an enable of its own, and the Ethernet receiver's word registers, whose lower bytes are cleared by the first byte of each word (a synchronous reset built from logic) and whose stored word takes an enable of its own. These are the kinds of control set that known issue 2 of the README describes, and none of them was changed for this run.

## Run 20: small control sets moved into logic, on 88dac2a

Run 20 is `make pnr-seeds` on 88dac2a, whose RTL is that of cfb5e31 and whose synthesis moves the enable and synchronous reset of every control set under four flip-flops into logic before the flip-flops are mapped (`runs/control_sets.md`). Packing gave 69,859 LUT cells, 49,204 flip-flops and 194 block RAMs. The seeds ran side by side beside other jobs and took 45 to 55 minutes each. Seeds 2, 3 and 4 meet every clock, and seed 1 misses clk_core by 2.4%. Every seed has no hold violation, 34 clock pairs within their bounds and 32 delay cells with the expected taps.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 87.86 | 99.54 | 98.84 | 94.74 |
| clk_eth | 125 | 126.82 | 134.57 | 127.81 | 128.98 |
| clk_lw[0] | 125 | 145.69 | 144.47 | 142.29 | 145.88 |
| clk_lw[3] | 125 | 147.12 | 149.54 | 145.79 | 147.47 |
| clk_ctrl | 50 | 101.60 | 97.28 | 100.86 | 97.94 |
| eth_rx_clk[0] to [3] | 125 | 237.64 to 282.09 | 175.65 to 286.29 | 221.88 to 317.16 | 240.50 to 280.27 |
| link_rx_clk[0] to [5] | 250 | 275.18 to 356.51 | 289.35 to 331.13 | 282.49 to 332.23 | 257.33 to 369.82 |
| Hold | | met | met | met | met |
| Result | | fail | pass | pass | pass |

```
seed 1: clk_core 11.38 ns, engine 3 q_entry -> sel_entry -> desc_offer (LUT RAM) -> offer, nets 3.69 and 3.36 ns, (100,33) -> (57,63) -> (88,28)
seed 2: clk_eth 7.43 ns (slack +0.57), Ethernet 0 lookup ack_sync -> enable of mac, nets 2.85 and 3.24 ns, (83,39) -> (28,35) -> (87,25)
seed 3: clk_eth 7.82 ns (slack +0.18), 8 LUT levels inside one Ethernet port, longest net 1.65 ns
seed 4: clk_eth 7.75 ns (slack +0.25), Ethernet 0 lookup request -> enable of mac, net 3.32 ns, (26,23) -> (80,41)
```

No miss is on a displaced register of a small control set, the cause of every failing seed since run 13. Seed 1 misses on one of the Ethernet engine's LUT RAMs (the offered-header copy) placed 43 columns and 30 rows from the engine's read address, so the read crosses the die twice in one cycle; of the 426 LUT RAM cells of each engine about a third lie more than 25 tiles from the engine's median, because the upper half is full. The thinnest passing figures are clk_eth on seeds 3 and 4 (2.2% and 3.2%): Ethernet 0's MAC lookup is pulled towards the middle of the die, and its enable logic sits beside the port's reset copy, 55 to 60 columns away.

## Run 21: the merged scheduler with the control-set step, on a trial tree

Run 21 is `make pnr-seeds` on a trial tree that was not kept: the tree of 943377d (the turns per destination, the reservation hand-off and the grouped round-robin searches merged into the RTL of cfb5e31) with the control-set step of run 20. It ran beside run 20, the CI run and other jobs, and each seed took 72 to 85 minutes. Packing gave 72,122 LUT cells (86.2%), 2,263 more than run 20. Every seed misses at least one clock. Hold, the 34 clock pairs and the 32 delay cells pass on every seed.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 88.80 | 91.95 | 90.04 | 90.20 |
| clk_eth | 125 | 120.45 | 102.03 | 107.78 | 91.76 |
| clk_lw[0] | 125 | 144.43 | 148.32 | 126.28 | 132.54 |
| clk_lw[3] | 125 | 143.20 | 137.67 | 144.70 | 96.37 |
| link_rx_clk[0] to [5] | 250 | 280.19 to 334.90 | 277.62 to 320.92 | 212.04 to 318.17 | 303.40 to 335.91 |
| Result | | fail | fail | fail | fail |

```
seed 2: clk_eth 9.80 ns, Ethernet 3 CAM address -> entries (LUT RAM) -> entry, net 3.88 ns, (68,55) -> (115,20)
seed 4: clk_eth 10.90 ns, the same path, net 4.34 ns, (62,60) -> (108,14)
seed 4: clk_lw[3] 10.38 ns, link 4 egress queue_head -> queue (LUT RAM) -> out_word, net 4.88 ns, (120,84) -> (57,44)
seed 3: clk_core 11.11 ns, Ethernet engine 3 q_entry -> desc_offer (LUT RAM) -> offer, net 3.34 ns, (90,31) -> (74,72)
```

The misses are LUT RAMs placed 40 to 65 tiles from the logic that reads them: the CAM entries of Ethernet port 3, link 4's egress queue and Ethernet engine 3's offered-header copy, the same kind of path that set seed 1 of run 20. With 2,263 more LUT cells the areas around the ports hold fewer tiles whose slices are free for a LUT RAM. The merged scheduler is therefore not on the main line; reducing its size, or keeping LUT RAM near its readers, comes first.

## Run 22: the seventh release run, on 27b1d40

The pnr step of the seventh release run placed and routed a netlist with the same content as run 20 and gave the same figures on all four seeds: seeds 2, 3 and 4 meet every clock with hold, and seed 1 misses clk_core at 87.86 MHz. Seed 2, the committed seed since run 20, gave the bitstream of release 1.0 (`runs/release_run.md`).

## Run 23: the merged scheduler with the review fixes, on a trial tree

Run 23 is `make pnr-seeds` on a trial tree that was not kept: the tree of run 21 with the main line merged in, the turn holders loaded per destination and per row, and the fixes of the hand-off and turn reviews. Packing gave 72,304 LUT cells (86%). Each seed took 65 to 72 minutes beside the full test list of the same tree. Seed 2 meets every clock, seeds 1, 3 and 4 miss, and every seed has no hold violation.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 87.00 | 93.72 | 99.39 | 106.62 |
| clk_eth | 125 | 131.18 | 130.41 | 121.07 | 110.91 |
| clk_lw[0] | 125 | 138.08 | 142.61 | 137.76 | 138.05 |
| clk_lw[3] | 125 | 133.46 | 143.08 | 149.32 | 144.72 |
| Result | | fail | pass | fail | fail |

```
seed 1: clk_core 11.49 ns, Ethernet engine 3 sel_q -> desc_offer (LUT RAM) -> offer, net 3.55 ns, (93,36) -> (56,65)
seed 3: clk_eth 8.26 ns, Ethernet 3 CAM address -> entries (LUT RAM) -> entry, net 2.95 ns, (80,47) -> (113,20)
seed 4: clk_eth 9.02 ns, the same path, net 3.33 ns, (101,35) -> (68,8)
```

The misses are the same LUT RAM reads as in runs 20 and 21, and the trial tree is one passing seed short of the release rule. The full test list of the same tree passed beside it (57 tests, 55 passed and the 2 listed misses; tb_r1_rate and tb_r1_rate_jumbo pass, with Ethernet ingress peaks of 7,516 to 10,544 of 11,776 words).

## Run 24: the policer tree, before the turn of a freed destination (6134913)

Run 24 is `make pnr-seeds PNR_THREADS=2` on a clean clone of 6134913, whose RTL is that of 85edf4d: the Ethernet policers, the 224-counter map and the Ethernet port's timing fixes, without the turn of a freed destination. Synthesis moved 943 control sets under four flip-flops into logic (2,771 sets, 671 single). Packing gave 72,807 LUT cells (87%), 51,813 flip-flops and 198 block RAMs. The first attempt stopped in the floorplan script, because the four policer block RAMs had no site in the RAM plan; they are now bound to the free sites 13, 22, 34 and 38 of row 70, nearest their ports' bands.

The seeds shared the machine with CI, the four alignments of tb_r1_rate and other simulations, at a load of 10 to 28 on 15 cores. Seeds 1 and 4 were stopped in routing after about 45 minutes of it, with 124,457 and 144,879 arcs left, to leave the cores to the committed seed 2 and to seed 3. Placement took 587 to 648 s per seed. The placer's own estimates after placement (clk_core 68.40 and 68.70 MHz, clk_eth 66.93 and 73.96 MHz on seeds 2 and 3) are not routed figures; earlier runs routed about a third faster than these estimates.

Router1 was still converging on seeds 2 and 3 when this record was written, two hours after the run started: at 02:00 seed 2 had 32,185 arcs left after 1,111,000 iterations and seed 3 25,805 after 1,170,000, against about 650,000 to 820,000 iterations for a whole route in runs 16 to 20 on a quieter machine. No routed timing, hold, crossing or tap figure of this tree exists yet, and the closure of the release 2 tree starts from these sizes.

## Run 25: the release 2 tree in the eighth release run (e010eaa)

Run 25 is the pnr step of the eighth release run (`runs/release_run.md`) on a clean clone of e010eaa, the tree of run 24 with the turn of a freed destination and the version register at 2.0. Synthesis moved 956 control sets under four flip-flops into logic, leaving 1,834 sets (19 of a single flip-flop). Packing gave 73,711 LUT cells of 83,640 (88.1%, 87% in run 24), 51,886 flip-flops and 198 block RAMs, and the static placer had 84,429 cells to legalise (83,648 in run 24).

The static placer spreads the cells until they overlap by less than a tenth and then legalises them strictly, one cell at a time, ripping up cells that are in the way. On every seed the spreading ended about six minutes after packing, at 9.9% to 10.0% overlap of the logic cells and a wirelength of about 420,000. Seed 4 left legalisation after about 17 minutes, with its wirelength doubled to 865,639 (run 24 saw the same doubling, to 806,483 to 819,236). Seeds 1, 2 and 3 began legalising at 03:01 and had not finished at 04:45, when they were stopped; a placement-only run of seed 2 on the same netlist, and one with the LUT RAM regions of `runs/lutram_regions.md`, did not finish in 106 and 91 minutes either. nextpnr's legaliser ends with an error only after eight times as many attempts as there are cells, so a run can spend hours there. All four seeds of run 24 legalised, so the 781 more cells of this tree seem to have taken the placer over an edge. The HeAP placer, tried on the same netlist with the block RAM plan, stopped with "Unable to find legal placement for cell 'g_eth[2].port.ingress.write_data_staged_TRELLIS_FF_Q_5'" after 10,001 attempts, and with no limit on attempts it had not finished its first legalisation after 12 minutes and was stopped. Moving control sets of up to eight flip-flops into logic (`SMALL_SET=8`) left 1,691 sets against 1,834 but 74,043 LUT cells against 73,711, so it was not taken. Adding `-abc9` to `synth_ecp5` gave exactly the same 58,570 LUT4 and 73,370 LUT cells on the tree of run 26, because the ECP5 synthesis of this Yosys already maps with ABC9.

Seed 4's estimates after placement were clk_core 70.19, clk_eth 69.83, clk_lw[0] 69.17, clk_lw[3] 60.60, clk_ctrl 61.53 MHz, with link_rx_clk[1] and [5] at 244.44 and 184.60 MHz. Its routing ran beside the other runs of the session:

```
Info:     100000 |    19245      80754 |  184   816 |    271683|       2.76     301.63|
Info:     541000 |   160075     380636 |  484   516 |    162217|       6.28    2927.74|
Info:     920000 |   310147     608326 |  461   539 |     96647|       7.94    6112.91|
Info:    1322000 |   492360     826058 |  354   636 |     50388|       6.74   11689.05|
```

Its routing was stopped at 06:41, 3.2 hours in, with 50,388 arcs still to route; at its last rate it needed more than another hour and a half. So no seed of this tree has routed, and the release summary's line for seed 4 repeats the estimates after placement, not routed figures.

## Run 26: the ninth release run (30ceab6)

Run 26 is the pnr step of the ninth release run on a clean clone of 30ceab6: the tree of run 25 with the CAM's registered read address (`runs/port_lutram.md`), the policer's size cuts (`runs/ooc_eth_policer.md`) and simulation-only changes. Synthesis gave 58,570 LUT4, 4,226 CCU2C, 575 LUT RAMs and 51,914 flip-flops, packed into 73,370 LUT cells (87.7%), 341 fewer than run 25, and 84,419 cells to legalise. All four seeds began strict legalisation at 05:20 and none had left it at 06:41, 81 minutes later, when they were stopped to free the machine. A placement-only run of seed 2 with `--debug-placer` beside them reached legalisation after 47 minutes under the load and printed nothing more than the plain run.

| Run | Commit | LUT cells | Cells legalised | Seeds that left legalisation |
|---|---|---|---|---|
| 24 | 6134913 | 72,807 | 83,648 | 1, 2, 3, 4 |
| 25 | e010eaa | 73,711 | 84,429 | 4 (of 1 to 4, and none of two placement-only runs of seed 2) |
| 26 | 30ceab6 | 73,370 | 84,419 | none in 81 minutes |

After the release run, the same netlist was placed alone on an otherwise quiet machine (`--no-route`, two threads each): seeds 5, 6 and 7 with the block RAM plan began legalising at 07:06 and had not finished at 07:37, and seed 2 without the block RAM plan (`FLOORPLAN_RAMS=0`, the block RAMs placed by the placer) began at 06:49 and had not finished after 48 minutes. So the stall is not the block RAM plan's, and none of eight seeds of this tree (1 to 7, and 2 without the plan) has legalised.

The 341 cells that the CAM and policer changes took out did not help. What makes this tree's legalisation stall where run 24's finished has not been found: the turn of a freed destination is the one RTL change between the two, about 800 cells in the scheduler and engines, and nextpnr 0.11 prints nothing from inside the legaliser. The next step is a smaller design, with the legalisation of each candidate tried on a placement-only run before a release run.

## Run 27: LUT mapping with ABC's flow3 script (d69f71d)

The stall of runs 25 and 26 comes from density, so we looked for LUT cells in the synthesis script before cutting RTL. `synth_ecp5` maps LUTs with ABC9's default script. Yosys also carries the scripts of ABC's own flows, chosen by `scratchpad -copy abc9.script.<name> abc9.script` before the mapping. Each was run on the RTL of 30ceab6 with the rest of the synthesis unchanged and packed with `--pack-only`:

| LUT mapping | LUT cells | Flip-flops |
|---|---|---|
| default (before) | 73,370 | 51,914 |
| `abc9.script.default.area` | 73,239 | 51,914 |
| `abc9.script.flow3` | 71,120 | 51,917 |
| `abc9.script.flow3mfs` | 70,645 | 51,914 |
| `abc9.script.flow` | ABC stopped with exit code 134 | |
| default, no small control set moved into logic | 73,385 | 51,914 |
| default, only the synchronous resets of small sets moved (`dffunmap -srst-only`) | 73,489 | 51,914 |

The two control-set rows show that moving the small sets into logic costs nothing in LUT cells, so it stays. With flow3 the 71,120 LUT cells (85.0%) gave 82,204 cells to legalise, and placement alone (`--no-route`, the block RAM plan, two threads each, three seeds side by side) left strict legalisation on seeds 1, 2 and 3 within 14 minutes, with the wirelength doubled as before (829,703, 844,826 and 828,655 after legalisation). Two placements of the flow3mfs netlist, seeds 2 and 4, were still legalising after 27 minutes and were stopped to free the machine, so flow3 was taken. Synthesis takes about twice as long, 11 minutes beside other jobs. The out-of-context flows use the same script.

nextpnr's estimates after placement were clk_core 69.40 and 62.47 MHz, clk_eth 77.44 and 74.33, clk_lw[0] 62.72 and 57.57, clk_lw[3] 61.52 and 61.99, clk_ctrl 69.45 and 66.66 on seeds 1 and 2, and link_rx_clk[5] 136.69 MHz on seed 2. Release 1.0's seeds were estimated at about the same clk_core and clk_eth and routed a third faster. Seed 1's routing reached 221,125 arcs left after 721 s and was stopped for the tenth release run, which places and routes the same netlist on four seeds.

Out of context with flow3 (d69f71d), the Ethernet port maps into 2,462 LUT4 (2,511 before) and meets clk_eth at 164.74, 175.07, 186.64 and 177.71 MHz, seed 1 missing the 166.7 MHz aim, and clk_core at 143.55 to 155.93 MHz. The Ethernet engine maps into 2,881 LUT4 (3,197) and gives 126.49, 116.51, 121.09 and 128.75 MHz against the 120 MHz aim, seed 2 missing it. The policer's growth figure compares two trees mapped with the old script and was not measured again with the new one.

## Run 28: the tenth release run (d69f71d), and the mended tree placed alone

Run 28 is the pnr step of the tenth release run (`runs/release_run.md`) on a clean clone of d69f71d, the RTL of 30ceab6 mapped with flow3 (run 27). Synthesis took 508 s and gave the same 71,120 LUT cells and 82,204 cells to legalise as run 27. Seeds 1, 2 and 3 left strict legalisation with the same wirelengths as their placement-only runs, so the static placer repeats itself on one netlist and seed. Seed 4 had not left legalisation after about three hours and was stopped.

Router1 ran beside the release's test steps at a load of 25 to 45 and then beside CI. Seed 2 spent its first 2.4 hours of routing with all 314,844 arcs left, ripping up about 990 of every 1,000 arcs it routed, as seed 3 of run 19 once did for 25 minutes, and then began to converge. Seed 3 went through a shorter spell of the same.

| Seed | Arcs left after about 8,700 s of routing | Then |
|---|---|---|
| 1 | 81,627 | 43,462 after 14,194 s, 36,904 after 17,486 s, still routing when this was written |
| 2 | 212,340 | stopped to leave the machine to CI |
| 3 | 107,385 | 59,444 after 14,226 s, 36,728 after 17,553 s, still routing when this was written |
| 4 | not placed | stopped in legalisation |

The six RTL mends after d69f71d (`runs/link_deskew.md`, `runs/link_join.md`, `runs/stamp_first_read.md`, `runs/eth_egress_gap.md`, `runs/reservation_handoff.md`) add about 520 LUT cells and eight block RAMs. The tree of 2b3f82c (deskew, gap, stamp and port-up mends, before the join and hand-off ones) packed into 71,637 LUT cells, 52,294 flip-flops and 206 block RAMs, with 82,879 cells to legalise. Placed alone with the block RAM plan, seed 2 had not left legalisation after 65 minutes, nor seeds 1 and 3 after 40, when they were stopped. The head (be63018, with the join and hand-off mends) packs into 71,659 LUT cells with flow3. Mapped with flow3mfs it packs into 71,278, and seeds 1, 2 and 3 of that netlist, placed alone with the block RAM plan, had not left legalisation after 28 minutes and were stopped. The tree of d69f71d legalised at 71,120 LUT cells on three seeds, and a head at 71,278 did not, so the cell count alone does not explain the stall; the eight new block RAMs on row 70, beside the engines, are the other difference. The head's flow3 netlist placed without the block RAM plan (`FLOORPLAN_RAMS=0`, seeds 1 and 2) had not left logic legalisation after 75 minutes either, so the plan's sites alone are not the cause. The head does not yet place.

## Run 29: comparisons with a constant off the carry chains, and where the legalisation cliff lies

Yosys turns every `<`, `<=`, `>` and `>=` into a carry chain of one LUT cell per bit, also where one operand is a constant and a few LUTs would do. `flow/compare_luts.ys` now maps such comparisons into gates before `synth_ecp5`, in the whole-design synthesis and in every out-of-context flow, and ABC packs them into LUTs. On the RTL of 8aaa4ef:

| Synthesis | LUT4 | CCU2C | LUT cells | Flip-flops | Cells to legalise |
|---|---|---|---|---|---|
| before | 56,857 | 4,222 | 71,659 | 52,318 | 82,879 |
| constant comparisons in LUTs | 57,122 | 3,713 | 70,384 | 52,310 | 82,926 (trial mapping of the same kind) |

Mapping the comparisons of two variables up to 8 or 6 bits wide as well gave 70,246 and 70,229 LUT cells, too little to take. `make compare-luts-check` (in CI) maps a written module with four constant and two variable comparisons, proves the result equivalent to the RTL with Yosys's SAT solver and checks that both variable comparisons are left, and fails on two bad scripts, one that maps every comparison and one that changes a comparison before mapping.

The trial netlist of 70,304 LUT cells (the same mapping applied after `share`) did not leave strict legalisation on seeds 1 to 4 in 58 to 85 minutes, although it has fewer LUT cells than d69f71d (71,120), which legalised. So we placed d69f71d with each mend of the head added alone, seeds 1 and 2 each, with the block RAM plan and two threads, beside a rerun of d69f71d on seed 1:

| Tree | LUT cells | Flip-flops | Cells to legalise | Strict legalisation |
|---|---|---|---|---|
| d69f71d | 71,120 | 51,917 | 82,204 | left after 11 minutes (wirelength 829,703, as in run 27) |
| d69f71d with the deskew mend | 71,214 | 51,923 | 82,309 | not left after 15 minutes, seeds 1 and 2 |
| d69f71d with the Ethernet gap mend | 71,372 | 52,026 | 82,491 | not left after 15 minutes, seeds 1 and 2 |
| d69f71d with the stamp mend | 71,380 | 52,173 | 82,567 | not left after 15 minutes, seeds 1 and 2 |

Every mend alone, even the deskew one with 94 LUT cells and six flip-flops more, takes the tree over the edge, so no single unit or block RAM causes the stall. The number of cells to legalise counts here more than the LUT cells: the constant comparisons turn each two-LUT carry cell into about one LUT4, so the cell count rose while the LUT cells fell. The size cuts of every unit followed (run 30), and run 30 found the real cause.

## Run 30: why strict legalisation never ended, and the size cuts

The size cuts of the units (`runs/size_engine.md`, `runs/size_sched.md`, `runs/size_xbar.md`, `runs/size_link.md`, `runs/size_eth.md`, `runs/size_ctrl.md`) brought a trial merge of all six branches with the constant comparisons to 66,275 LUT cells (79%) and 79,162 cells to legalise. Placed alone on seeds 1 to 4 it had still not left strict legalisation after 30 minutes, and the heap placer had not finished its first legalisation after 15. So density was not the cause.

nextpnr links Python, so we called into each stalled process with gdb (`PyRun_SimpleStringFlags` on a script that walks `ctx.cells` and `ctx.getBels()`) and read its state without stopping it. On seed 1, 1,627 cells were unplaced, every one of them in the control unit, and the count did not move in a minute and a half. Every one of the 10,455 logic tiles already held a flip-flop:

```
tiles 10455 with no FF 0 with free comb 5233 free comb total 18297 free ff total 32491
 20 unplaced of set ('$glbnet$clk_ctrl', 'control.control.ingress.wr_flush'): compatible tiles with a free FF 0
 20 unplaced of set ('$glbnet$clk_core', 'control.control.egress.core_flush'): compatible tiles with a free FF 0
 10 unplaced of set ('$glbnet$clk_ctrl', 'control.control.ingress.write_next_LUT4_Z_C[1]'): compatible tiles with a free FF 0
```

The eight flip-flops of a tile share one clock and one LSR, so a flip-flop of a set that has no member placed yet fits only a tile without flip-flops, and there was none. The static placer legalises clusters first (carry chains, LUT RAMs and each LUT with the flip-flop it alone drives), spreading flip-flops over every tile, and then the single cells in descending order of their names, which nextpnr reads sorted, so the control unit comes last. A single cell that finds no legal site is searched for again without end, so the run never fails either. Reordering the cells in the netlist file changed nothing, because the order is that of the names. Moving more small sets into logic before the flip-flops are mapped was tried on the trial merge as well, to leave fewer sets to place: sets under 16 flip-flops packed into 76,435 TRELLIS_COMB cells (66,275 with the usual limit of four), sets under 16 with only their synchronous resets moved into 69,855, and sets under 64 with only their synchronous resets into 72,221, so none was placed.

`scripts/legalise_order.py` now writes the netlist for place and route with the flip-flops of every thinly anchored set renamed with a leading `~`, which sorts after every other name, so they are legalised first among the single cells. A set counts as thinly anchored when its flip-flops that form a cluster with their LUT, one tile each at most, cannot hold all its members (fewer than one per eight flip-flops). On the trial netlist that renames 5,301 flip-flops of 234 of the 714 sets, and seeds 1 to 4 left strict legalisation about four minutes after entering it (wirelengths 741,049, 737,966, 743,065 and 745,094). `make legalise-order-check` (in CI) runs the script on a written netlist of five sets and fails when a set's verdict changes (shown with eight flip-flops per tile changed to nine) or when a netlist is renamed twice. The placement picture and the timing estimate strip the `~`.

| Tree | LUT cells | Flip-flops | Cells to legalise | Legalised |
|---|---|---|---|---|
| trial merge, names as synthesized | 66,275 | 51,844 | 79,162 | none of 4 seeds in 30 minutes |
| the same netlist, thinly anchored sets renamed | 66,275 | 51,844 | 79,162 | 4 of 4 seeds, about 4 minutes each |

The trial merge still held the control unit's carry-chain counter snapshot, which that branch dropped afterwards (`runs/size_ctrl.md`). Main at 69bf1a3, the merge as kept, synthesizes into 52,452 LUT4, 3,422 CCU2C, 572 LUT RAMs and 51,071 flip-flops, 62,728 LUT cells by the count used above (71,659 at 8aaa4ef).

## Run 31: the eleventh release run (2eff51d), every seed routed

Run 31 is the pnr step of the eleventh release run (`runs/release_run.md`) on a clean clone of 2eff51d, the size-cut tree with the renaming of run 30 (238 of 718 control sets, 5,259 flip-flops). Packing gave 64,926 TRELLIS_COMB cells (77.6%), 51,071 flip-flops and 206 block RAMs. Every seed left strict legalisation within minutes (wirelengths 639,146, 630,318, 640,674 and 660,273) and router1 finished on all four, beside the release's test steps, a CI run and unit benches:

| Seed | Run time | clk_core (90) | clk_eth (125) | clk_lw[0] / [3] (125) | Link receive clocks (250) | Worst path |
|---|---|---|---|---|---|---|
| 1 | 81 min 52 s | 93.06 | 137.99 | 145.86 / 132.82 | link_rx_clk[4] 244.56, others 295.42 to 356.38 | link 4's receive-divider reset synchronizer, stage to output 3.69 ns of routing, (120,18) to (115,90) |
| 2 (committed) | 78 min 25 s | 94.55 | 93.71 | 119.33 / 145.39 | all above 264.41 | Ethernet 1's policer `asked_length` at (7,8), 3.54 ns from its logic at (39,47); link 1's settings reset at (6,8), 4.33 ns from (31,73) |
| 3 | 85 min 2 s | 91.81 | 139.76 | 143.16 / 150.69 | link_rx_clk[0] 244.14, others 273.60 to 393.55 | link 0's receive-divider reset synchronizer, (3,51) to (56,74) |
| 4 | 85 min 29 s | 92.00 | 133.76 | 125.82 / 133.39 | link_rx_clk[4] 240.79, others 267.45 to 328.95 | link 4's lane 1 window registers, 2.28 ns from (104,88) to (122,61) |

Every seed has no hold violation, 34 clock pairs within their bounds (4 from input pins not bounded) and 32 delay cells with the expected taps. clk_core, which set every earlier miss of this tree's estimates, now passes on all four seeds with 2.0% to 5.1%. The placer's estimates after placement were 68.20 to 71.75 MHz for clk_core, so routing again came out about a third faster.

Three of the four worst paths start or end at a renamed flip-flop (the `~` in their names) that legalisation put 30 to 80 tiles from its logic. These sets are legalised first among the single cells, but after the clusters, and by then no tile without a flip-flop is left near their logic, so each goes to the nearest free tile, at the die's edge or in a corner. The renaming ends the search that never finished, but it does not keep the sets close. Seed 4's miss is an ordinary spread of the lane logic, 0.15 ns short.

We measured, for every renamed flip-flop, the farthest cell that drives its data input or reads its output. On seed 1 the median is 6 tiles, 639 of the 5,259 are more than 20 tiles from such a cell and 204 more than 40 (seed 2: 646 and 191). A trial, in a copy of the netlist only, gave each thinly anchored set one clustered member for each tile it needs, by a LUT of its own in front of one flip-flop in eight where that flip-flop is not a synchronizer stage (666 LUTs, 65,592 TRELLIS_COMB). Placed alone on seeds 1 and 2 it left 623 and 608 flip-flops more than 20 tiles away and 197 and 183 more than 40, and nextpnr's estimates after placement on seed 2 were no better (clk_core 65.89, clk_eth 79.85 MHz), so it was dropped without routing. Keeping these sets near their logic needs another means, for example regions for the sets of each port or fewer sets of this kind in the RTL.

`runs/pnr_full_placement.png` is the placement of seed 2 of this run.

## Run 32: flip-flops pulled back beside their logic after placement (a059736)

Run 31's misses came from flip-flops of small sets that legalisation put tens of tiles from their logic. Once every
cell is placed, tiles of those sets have usually filled in beside the logic, so `flow/pull_flops.py` now runs as
nextpnr's pre-route step: each flip-flop more than eight tiles outside the box of its data neighbours moves to the
nearest free legal site in that box, clearing a tile of one or two flip-flops that can move at most three tiles where
no site is free, in up to three passes. This run used the netlist of a059736 (the RTL of the eleventh release run with
the four-state and lint fixes), placed on seeds 1 and 2 with `make pnr-place` and then pulled:

| Seed | Flip-flops more than 20 tiles outside their box, before / after | clk_eth estimate before / after (125) | clk_lw[0] estimate before / after (125) |
|---|---|---|---|
| 1 | 249 / 8 | 79.51 / 106.15 | 74.63 / 97.44 |
| 2 | 287 / 7 | 60.56 / 105.16 | 85.83 / 96.72 |

The estimates are those of `scripts/placed_timing.py`; clk_core stayed at 59.97 and 63.44 MHz, which routing has
always turned into about 92.

The first full run moved flip-flops that take their data on DI as well, and router1 failed on all four seeds with
"Failed to find a route for arc 0 of net g_eth[0].port.regs.write_phy_TRELLIS_FF_Q_DI" and the like: DI comes only
from the LUT beside the flip-flop in its slice. The pull now moves only flip-flops that take their data on M (about
1,360 per seed, 25,147 stay for data on DI). Seeds 3 and 4 of the second run were stopped to give the release run its
cores:

| Seed | Run time | clk_core (90) | clk_eth (125) | clk_lw[0] / [3] (125) | Link receive clocks (250) | Result |
|---|---|---|---|---|---|---|
| 1 | 74 min 35 s | 91.98 | 148.85 | 138.14 / 145.75 | 262.40 to 386.40 | every clock met, no hold violation |
| 2 | 68 min 50 s | 92.35 | 145.31 | 136.93 / 142.15 | link_rx_clk[4] 227.53, others 315.86 to 392.77 | link_rx_clk[4] missed |

Against run 31's seed 2, clk_eth rose from 93.71 to 145.31 MHz and clk_lw[0] from 119.33 to 136.93. Seed 2's miss is
lane 1 of link 4: its receive pin is on row 38 and its FIFO and comma logic on rows 59 to 71, and its shift and window
registers lie strung between them (x 107 to 124, rows 35 to 67), each inside the box of its neighbours, so the pull
leaves them. A trial that instead moved every flip-flop whose farthest connection was more than eight tiles longer
than from the middle of its box moved about 7,400 flip-flops per seed and gave mixed estimates (link_rx_clk[4] 212 to
242 MHz on seed 1 but 198 to 185 on seed 2, clk_eth lower on both), so it was not kept.

## Run 33: the twelfth release run (24b9b1b), release 2.0

Run 33 is the pnr step of the twelfth release run (`runs/release_run.md`) on a clean clone of 24b9b1b: the tree of
run 31 with the mends of the counts at a down or reset and the pull of run 32. Packing gave 64,890 TRELLIS_COMB cells
(77.6%), 51,098 flip-flops and 206 block RAMs. The pull moved 1,344 to 1,468 flip-flops per seed and cleared room for
88 to 108 of them. Every seed routed in 58 to 65 minutes beside the release's test steps and a CI run:

| Seed | Run time | clk_core (90) | clk_eth (125) | clk_lw[0] / [3] (125) | Link receive clocks (250) | Result |
|---|---|---|---|---|---|---|
| 1 | 64 min 37 s | 95.42 | 147.75 | 137.78 / 109.99 | 260.35 to 362.45 | clk_lw[3] missed |
| 2 (committed) | 64 min 2 s | 92.17 | 146.35 | 143.14 / 139.33 | 307.22 to 357.02 | every clock met |
| 3 | 58 min 2 s | 93.57 | 144.89 | 149.88 / 140.59 | 259.34 to 379.79 | every clock met |
| 4 | 57 min 56 s | 94.35 | 140.45 | 139.02 / 138.75 | 271.81 to 315.06 | every clock met |

Every seed has no hold violation, 34 clock pairs within their bounds (4 from input pins not bounded) and 32 delay
cells with the expected taps, so the release rule is met on the committed seed and two others. Seed 1's miss runs
from link 4's framer head register to its `units` register, which sat 52 rows from its logic on a 4.02 ns net,
(124,75) to (96,23): that register takes its data on DI, from the LUT beside it, so the pull leaves it. The tightest
link receive clocks, on seeds 3 and 4, are again lane registers strung between a lane's pin and its FIFO, with
0.14 and 0.32 ns of slack.

`runs/pnr_full_placement.png` is the placement of seed 2 of this run.

## Not met or not checked

- Timing: on 24b9b1b (release 2.0) seeds 2, 3 and 4 meet every clock and seed 1 misses clk_lw[3] at 109.99 MHz on a register that takes its data on DI and sat 52 rows from its logic (run 33). Before the pull after placement, every seed of this tree missed a clock (run 31).
- Router2 does not converge on this design (runs 6 to 9, trials a to g above); router1 does, in about 35 minutes on run 10.
- The heap placer, tried on the netlist of run 7 with the RAM plan, stopped with "Unable to find legal placement for cell 'control.counters.visit_TRELLIS_FF_Q_6'" after its first iterations, so only the static placer places this design. On the netlist of a059736 it stopped the same way, on an Ethernet ingress register, although `--placer-heap-cell-placement-timeout 200000` was given (its message still gave 10,001 attempts).
- Single flip-flops with a control set of their own are put far from their logic by strict legalisation when the area around them is full (run 8: an MDIO frame bit 64 tiles across the die, a lane's reset synchronizer 88 tiles from its FIFO; run 10: an MDIO frame bit 72 rows from its block, which set clk_eth). Only the MDIO register was changed; the other such flip-flops stay. Since run 32 the pull after placement moves such flip-flops back beside their logic when they take their data on M; one that takes it on DI stays where legalisation put it.
- Hold: nextpnr 0.11 checks hold after routing, and run 10 reported no violation. It compares the shortest data arrival at each register input (clock to output, logic and routing, from the one delay model of the speed grade) with that register's hold time, with ideal clocks. It checks no fast corner and no I/O path (the LPF sets no input or output delays), and paths between our unrelated clocks are bounded by `make top-crossings` instead.
- The Fmax figures of runs 1 to 9 are estimates after placement, by nextpnr or by `scripts/placed_timing.py`, and they were about a third lower than the routed figures of run 10.
