# rimini-rtr

rimini-rtr is the FPGA image of a spacecraft payload packet router on an LFE5U-85F (speed grade 8, CABGA554). It joins four
RGMII gigabit Ethernet ports, six LVDS board links (two 500 Mb/s lanes and a forwarded clock each way) and two UARTs to the
prime and redundant spacecraft computers through a 13-port multicast crossbar in a 90 MHz core. Every port turns its traffic into
packets of 32-bit words with a routing ID, length and mission time, holds each packet in an ingress buffer until it is known to be
good, and asks the scheduler for its destinations. All RTL is ours, in SystemVerilog.

The design is described in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | packet formats, unit behaviour, scheduler rules, recovery, resets, counters, rate and latency budgets |
| `doc/interface.rst` | pins, register map, table formats, counters, and the outcome wherever two requests meet |
| `doc/link.rst` | the board-link protocol: symbols, striping, frames, credit words, link states |
| `doc/pins.rst` | the frozen pin and bank plan (generated from `constraints/router.lpf`) |
| `doc/clocks.rst` | PLLs, edge clocks, global networks, resets and every clock crossing |
| `doc/interface_timing.rst` | timing budget of every external interface, with each data-sheet figure marked as assumed |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `doc/floorplan.rst` | the block RAM plan, the regions and why units sit where they do, with the placement picture |

## Layout

| Folder | Contents |
|---|---|
| `rtl/common` | package, clock-crossing blocks, dual-clock ingress and egress buffers |
| `rtl/core` | source engines, multicast scheduler, crossbar |
| `rtl/eth` | RGMII, MAC, frame handler, source-MAC CAM, MDIO |
| `rtl/link` | board link: gearing, alignment, deskew, 8b/10b, framing, credits, link state |
| `rtl/ctrl` | spacecraft-computer ports, control port, telecommands, register bus, tables, counters, mission time |
| `rtl/top` | `rimini_top`, clocks, resets, I/O cells |
| `rtl/sim` | behavioural models of the ECP5 primitives, for simulation only |
| `constraints` | `router.lpf`, the frozen pin plan and clock constraints |
| `model` | Murphi models of the board-link protocol and the scheduler grant pipeline |
| `refmodel` | C++ transaction-level reference model with its unit tests |
| `tb` | top-level Verilator testbench (`tb/top`), unit benches (`tb/unit`), netlist smoke test and four-state run (`tb/netlist`) |
| `flow` | make fragments for synthesis, place and route, out-of-context timing, tests |
| `scripts` | pin check, report parsers, path estimate after placement, planted-bug tool |
| `runs` | short records of the runs that decided something |

## Building and testing

The tools are Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13 and g++;
`make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`, is

    make ci

It lints all RTL with Verilator, checks the pin plan against the Trellis database, runs the reference model's unit tests and the
CI set of the top-level testbench, synthesizes the whole design and packs it for the device, and builds each planted bug to check
that the project's checks catch it.

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models (each must finish in under five minutes) |
| `make tb-rate` | the full-length rate runs (R1 and R3, with small return packets) side by side, with buffer peaks and rates per phase |
| `make pnr` | full-size place and route on the committed seed, with the utilization, clock and placement reports |
| `make pnr-seeds` | the same on seeds 1 to 4 side by side |
| `make pnr-taps` | the input delay taps read back from the routed configuration and checked against the RTL's values (part of `make pnr`) |
| `make control-sets`, `make control-sets-eth` | control sets and those of a single flip-flop in the packed design, or in one Ethernet port |
| `make release` | from a clean checkout: synthesis, four seeds with every `make pnr` check, the bitstream from the committed seed, every top-level test, line coverage with a 90% floor, netlist smoke test, four-state run and the models, with one summary in `build/release/summary.txt` |
| `make pnr-place` | placement alone on one seed, with each clock's worst paths estimated from the placed netlist |
| `make ooc-core`, `make ooc-engine`, `make ooc-core-lite`, `make ooc-core-ib`, `make ooc-link`, `make ooc-eth`, `make ooc-ctrl` | units timed alone out of context |
| `make ooc-core-paths` | the core synthesized with its hierarchy kept, failing on a core output driven by logic or on more than two LUTs between the core's units |
| `make netlist-smoke` | the top-level testbench built on the synthesized netlist, with a smoke set of tests |
| `make top-four-state` | the whole RTL in Icarus, checking that no control signal is unknown after reset |

`build/` holds every result and is not committed.

## Status

Figures below name the commit or run that made them. Records of the runs are in `runs/`. The RTL of 9353f4d is that of e25f782, and the full-size runs come from it: the first release run (`runs/release_run.md`) and place and route runs 12 and 13. The changes merged after it (the scheduler's admission rule, ageing of every source's oldest candidate, the board-link holding flag, registered Ethernet port status and transmitter input stages, and the new top-level tests) were checked by CI at e4416de and by the runs their rows name, not by a full-size run.

### Met

| Item | Figure | Source |
|---|---|---|
| CI (`.ci/run` in a clean clone, empty HOME) | passed in 17.6 minutes (`ci: 7 passed, 0 failed`) | clean clone of e4416de, whose last RTL change is 0890fbd |
| Top-level testbench, CI set | 20 passed, 2 listed misses (tb_r5_reset_core, tb_unit_mission_time) | the CI run of e4416de |
| Unit benches (core, in-order engine, Ethernet, link with its aligner, control, clocks and resets, common buffers) | all pass, every planted mutant caught | the CI run of e4416de; the common buffer benches by `make -C tb/unit/common` at 743a137 |
| Top-level testbench, every test | 29 passed and 4 failed as listed misses of 33; tb_r2_latency_b, then listed, passed, so the step failed | the first release run at 9353f4d (`runs/release_run.md`); the tests added after it were run as the Open rows say |
| Line coverage of the RTL by the CI set | 92.0% (3,356 of 3,647 lines, `rtl/sim` included), floor 90% | the first release run at 9353f4d |
| Latency, Ethernet to an idle link, pin to pin | 0.747 us at worst (a 1,518-byte frame), 0.679 us for a 64-byte frame; limit 3 us. Behind an aged multicast's reservation (R2 case B, S1): 0.711, 0.751 and 0.743 us at worst in tb_r2_latency_b, tb_s1_reserved_long and tb_s1_reserved_late | tb_r2_latency_idle in `make tb-ci` at 743a137; the three reservation tests by `make tb-one` on the scheduler branch (2a4ac94) |
| Rates (R1, R3), short run | four Ethernet ports at line rate from the worst alignment with jumbo and minimum frames, six links returning 486 to 492 Mb/s: 6,725 packets, none lost, Ethernet ingress peak 10,421 of 11,776 words | `runs/rate_r1_r3.md` (8b42294); the short tb_r1_rate passed again in the first release run at 9353f4d. The longer run replaced it and is under Open |
| Port recovery | credit stall: link down 40.7 us after its credit ran out; stopped board clock seen as down in 0.56 us; link bench: fault to flushed 3.96 us. Each of the six boards power-cycled in turn in mid-traffic (tb_recovery_power) and a lane slipped with the clock running on links 1 and 4 (tb_recovery_framing): both pass, 151 lost copies counted by the router and by the model | tb_case_credit_stall in `make tb-ci` at 743a137; the stopped clock in tb_r10_link_ppm of 06bc141; `runs/ooc_link.md`; the two recovery tests on their branch (a8601ec), tree before the merged RTL changes |
| Pin plan | 152 pins in 116 ports pass the pin check; each of 15 bad plans in `tests/cases/pins/` fails it | `make pins-check` |
| Murphi models | both pass `make model` with every rejected rule failing as a variant at 9353f4d (first release run); with the holding flag the link models pass (276,142 states in 8 s, duplex 23.8 million in 153 s) on their branch (65b321c) | `runs/model_link.md`, `runs/model_sched.md`, `runs/release_run.md` |
| Reference model | 38 unit tests pass | `make refmodel-test` |
| Planted bugs | 4 of 4 caught; the runner's self-check fails on a fault no check can catch | `runs/planted_bugs.md` |
| Fit and global networks (R6) | 52,646 LUT4 packed into 62,720 LUT4s (74%) and 65,002 LUT cells (77.7%), 47,988 flip-flops, 190 of 208 block RAMs; all 15 clocks on global networks, the five block-RAM clocks on networks 0 to 4 | runs 12 and 13 on the RTL of e25f782 (`runs/pnr_full.md`) |
| Units out of context (aim a third above the clock) | scheduler 125.8 to 133.2 MHz and crossbar 184.8 to 207.4 MHz on four seeds (aim 120, `make ooc-core` at 743a137); Ethernet source engine 126.2 to 140.6 MHz (`runs/ooc_engine.md`, 682763f); in-order engine 173.3 to 198.0 MHz (`runs/ooc_core_lite.md`, e8577fd); link port word clock 171.5 to 177.9 MHz and receive clock 348.2 to 381.4 MHz (aims 167 and 333, `make ooc-link` at 743a137); control unit clk_ctrl 107.5 to 111.4 MHz and clk_core 138.1 to 141.7 MHz (`runs/ooc_ctrl.md`, 8b47f14) | as named; the engine and control figures come from their own branches before the merge; the Ethernet port is under Open |
| Netlist smoke test | tb_smoke and tb_link_bring_up pass on the synthesized netlist (76 minutes), and a planted wiring fault fails it | the first release run at 9353f4d; the planted fault on the RTL of c408a35 (`runs/netlist_checks.md`) |
| Four-state run (Icarus) | no unknown value on 66 signal groups for 40 us after reset, one frame counted per Ethernet port, all six board links up; a forced X fails it | the first release run at 9353f4d; the forced X at 06bc141 (`runs/netlist_checks.md`) |
| Full place and route, committed seed and one other | seeds 1 and 2 meet every clock with no allow-fail option: clk_core 94.38 and 91.00 MHz (target 90), clk_eth 127.65 and 125.85 (125), clk_lw[0] 151.84 and 135.76, clk_lw[3] 127.52 and 133.51 (125), clk_ctrl 109.52 and 114.47 (50), Ethernet receive clocks from 235.52 (125), link receive clocks from 276.47 (250); the bitstream packs from seed 1; routed delay taps read back as set on 32 cells | runs 12 and 13 on the RTL of e25f782, `runs/pnr_full.md`, `runs/release_run.md` |
| Hold, global networks and clock crossings after routing | no hold violation on any seed; 15 clocks on global networks with the five block RAM clocks on networks 0 to 4; all 34 clock pairs within their bounds (the largest 9.67 ns against 16 ns on run 12) | runs 10 to 13, `runs/pnr_full.md` |
| Interface timing budgets | every external interface has a budget, each data-sheet and board figure marked as assumed | `doc/interface_timing.rst` |

### Open

| Item | Figure | Source |
|---|---|---|
| Full place and route, all four seeds | seeds 3 and 4 of the RTL of e25f782 miss clk_eth (115.46 and 108.55 MHz), clk_lw[3] on seed 3 (104.80) and link_rx_clk[4] on seed 4 (249.19), on displaced single registers and the Ethernet transmitter's enable logic; the RTL merged after 9353f4d was not placed or routed | run 13, `runs/pnr_full.md` |
| Whole-design size | 65,002 LUT cells (77.7%), 47,988 flip-flops, 190 block RAMs, against the 45,800-LUT estimate | run 12 at e25f782 |
| Out-of-context aims | the Ethernet port misses 166.7 MHz on clk_eth on three seeds of four (156.05, 154.80 and 159.44 MHz, 181.79 on seed 4) after its status outputs were registered: seeds 2 and 3 on the path from an egress block RAM's output, seed 1 inside the ingress buffer's reset bridge; not rerun after its last transmitter and capture changes. The link port, scheduler and engines were not rerun after the merged changes | `make -j4 ooc-eth` on the Ethernet branch (between 47232d3 and 2ffe5b9); `runs/ooc_link.md` (743a137) |
| Longer rate run (R1, R3) | tb_r1_rate at full length (102 jumbos per port, 1,500 minimum and 120 mixed frames, PHYs at +-100 and +-40 ppm) and tb_r3_small_returns fail: a packet of Ethernet 3 for a link (mostly link 2) never arrives and later packets of its flow arrive early, 15 and 4 packets lost; links returned 464 to 465 Mb/s in the jumbo phase and 476 to 479 Mb/s in the mixed phase against 480 offered, 98 Mb/s with 13-byte returns (the Ethernet egress frame rate bounds that case at about 103 Mb/s); link egress peak 1,021 of 1,024 words, link 5 ingress peak 586 of 4,608 | both tests on their branch (a8601ec), tree before the merged RTL changes; `runs/rate_long.md`; `runs/rate_r1_r3.md` holds the short run of 8b42294 |
| Top-level tests of the units | of 13 new tests, 5 pass (counts across Ethernet and link resets and a link going down, and the S9 case, which does not reach the starvation it is meant to show) and 7 fail as listed misses (mission time, discretes and housekeeping, table writes, counts after a core reset, two aged multicasts on overlapping sets, a unicast behind its own port's multicast at 14.4 us, the spacecraft computers at 3,125,000 baud); tb_unit_sc_slowest was not run | their branch (27c24c6), tree before the merged RTL changes; not rerun on the merged tree |
| Control sets | 2,729 control sets, 757 with a single flip-flop, before; 2,689 and 709 after the Ethernet units' changes; the placement was not rerun with them | `make control-sets` method on 81a15d8 and on the Ethernet branch (2ffe5b9), `runs/control_sets.md` |
| Release 1.0 | not released: `make release` failed at 9353f4d on tb-all and on two seeds, and the merged RTL has no release run. The hand-off documents have not been brought up to the merged RTL (specification scheduler sections, `doc/interface.rst` outcomes for table writes, design review statuses) | `runs/release_run.md` |

## Known issues

Each item gives its reason. The review tables in `doc/design_review.rst` carry the same findings with their tests.

1. Timing closes on the committed seed and on seed 2 of the RTL of e25f782 (runs 12 and 13) and narrowly: 2.0% on clk_lw[3] and 2.1% on clk_eth on seed 1, 0.7% on clk_eth and 1.1% on clk_core on seed 2. Seeds 3 and 4 miss clk_eth (115.46 and 108.55 MHz) on the Ethernet transmitter's enable logic (ten LUT levels) and on a displaced register of an Ethernet ingress commit crossing, clk_lw[3] on seed 3 (104.80 MHz) on a displaced register of link 4's egress release crossing, and link_rx_clk[4] on seed 4 (249.19 MHz) on a divider reset synchronizer stage placed 57 rows from its partner. The RTL merged after 9353f4d has not been placed or routed, so closure of the present tree is unknown; its scheduler admission logic adds to clk_core, which had 1.1% on seed 2. Router2 does not converge on this design even at 71% of the LUT cells, and router1 is used (`runs/pnr_full.md`): the crossbar's 13-way multiplexers gathered all 520 source bits in one block that the local routing could not feed, and after they were cut into registered partial multiplexers per group of ports, router2's overuse on run 9 still bottoms out at about 7,500 wires in the middle of the die, mostly on the source engines' nets. The estimates after placement (`scripts/placed_timing.py` and nextpnr's own) came out about a third below the routed figures.
2. Strict legalisation puts single flip-flops with a control set of their own far from their logic when the area around them is full: in run 9 the worst clk_core path is a register of an Ethernet egress commit crossing 91 tiles from its own enable logic; in run 8 a bit of the MDIO frame register of Ethernet port 0 (its LSR comes from a LUT) landed 64 tiles across the die from the rest of the block (17.8 ns on clk_eth), and a link lane's receive reset synchronizer 88 tiles from its FIFO (link_rx_clk[4]). The same tree without the Ethernet ports' second reset stage estimated clk_eth at 74.0 MHz in a trial placement, so these outliers move from one placement to the next. The heap placer does not legalise the design at all. Fewer control sets and regions for the receive lanes are the likely fixes; neither was tried. Reset copies that took the incoming reset as data (so that they could be moved after placement) made the design unplaceable earlier and are not used.
3. The design is far above the customer's LUT estimate: 64,776 LUT cells (77.4%) at 743a137 against 45,800 LUTs. In Yosys LUT4s the scheduler takes 4,006, each Ethernet engine 2,891 and the core in all about 24,400 (`runs/ooc_core.md`, and `make ooc-core` at 743a137 for the crossbar's 5,585); a link port packs into 2,919 LUT cells (`runs/ooc_link.md`) and the control unit into 8,552 (`runs/ooc_ctrl.md`); the Ethernet port took 2,192 LUT4 with its own size work (`runs/ooc_eth.md`) and 1,938 with the banked buffers (`runs/buffer_geometry.md`), each measured on its own branch. The crossbar's partial multiplexers cost 515 LUT4 and 1,625 flip-flops more than the single 13-way multiplexer they replaced (`runs/pnr_full.md`).
4. The ingress buffer's read path runs from the block RAM (4.26 ns clock to output at speed 8) through one LUT into a group register. A version with a register on each block's output was withdrawn, because with it the link bench lost and misordered packets around a framing loss and an egress abort; the cause was not found. No block RAM uses its output register, so `make ooc-eth` misses 166.7 MHz on seed 1 (164.0 MHz) on the wire from an egress block's output to its register.
5. The Ethernet ports now register `port_up` and `eb_ready` on clk_core, which makes a falling ready reach the core one cycle late, argued safe because the egress buffer drops every word while it is not ready, with no test aimed at that cycle. The link ports' `port_up` and `eb_ready` and every `ib_core_ready` still reach the core from LUTs; in run 8 the ready and room outputs of links 4 and 5 reach the engines' destination copies and the scheduler in 14.7 to 15.5 ns. Registering them adds a cycle to a port going down, which the egress buffer's reset handshake must allow, so it was not done. Inside the core, inputs from across the core still pass several LUTs before a register: the scheduler's `req_mask`, `req_words`, `aged_valid` and `dest_up` 8 levels, the Ethernet engine's `grant_mask` and `grant_entry` 8, `grant` 7, `dest_room` 6, `core_ready` and `dest_busy` 5, the in-order engine's `dest_room` 6. The lookup's own logic is 9 LUTs deep and no out-of-context target times it.
6. An idle link reserved by an aged multicast now takes a fresh unicast from an Ethernet port while another destination of the reserved set is busy, and such a transfer does not count in the longest transfer that other packets are admitted against, so tb_r2_latency_b, tb_s1_reserved_long and tb_s1_reserved_late pass (0.711 to 0.751 us). The cost is not yet settled. The scheduler model's three-source run `sched_three` fails its wait bound with this rule (the other runs and the variants were not run after it), a reserved set of two links can be kept from ever being free together by unicasts of about 7 KB or more that reach each link as it goes idle (worked by hand and seen in the model with two links, so the multicast can starve), a set with one link is estimated by hand at about 766 us against the 433 us bound, the later multicasts of the three tests waited up to 509.2 us and are not checked against any bound, and `doc/specification.rst` still describes the old rule. Every unicast from an Ethernet port to a link is left out of the longest transfer, not only those admitted to an idle link, so a packet that is shorter than such a transfer is refused on the reserved set and waits for the multicast, which the rule as written would admit. Ports 4 to 12 get no idle-link admission. The fit classes (16, 64, 256 and 1,024 words) can refuse a packet that would fit, and the 16-word allowance assumes a view at most 12 cycles old, which no bench checks.
7. Both source engines now age every source's oldest candidate, and the Ethernet engine offers its aged queue alone only while its source holds the reservation (review case 2). The core bench's aged_unicast case fails on the earlier RTL and passes on this one. The top-level S9 test passed before the change, because its traffic does not starve the unicast, so it shows nothing yet, and the effect of unicasts holding the reservation on the scheduler model and its bound was not checked.
8. The reservation rule now takes the lagged longest transfer and the free space with a 16-word allowance, and counts the words on their way (S7). No core bench case shows either without its fix.
9. The fit is now checked for each reserved destination of the packet, which removed the cause of tb_r2_latency_b's 19 us (the smallest free space over the set came from an egress kept full by a running jumbo). No core bench case shows it without its fix.
10. Ports 4 to 12 use the in-order source engine: a packet waits for every older packet of its port, and an aged multicast holds back its own port's later packets. Its effect on the link return rate has not been measured. It sends a 13-byte packet every 19.0 cycles at best in its bench, against 21.6 cycles for such a frame on a link.
11. Neither source engine checks the header length against the committed words; a too-long length would read past the commit pointer, and a length of 16,381 bytes or more gives the Ethernet engine's 12-bit word count 0. The core bench case bad_length fails for this reason. A check that drops such a packet was written but not built or tested, and is not in the tree.
12. A route-table change while a rescan is pending for that routing ID can drop or duplicate a packet, because the rescan looks the route up again.
13. Packets flushed by a buffer reset are counted under no core cause, so cause 0 = causes 8 + 9 + 15 does not hold across a reset.
14. Egress buffer: the acknowledge of a core reset request is now held while a start of packet is on show, so the race in which the next packet's words could follow the first packet's header is closed; the bench reaches it on seed 1 in three of four modes, not in cut-through mode. In cut-through mode a start of packet that arrives while an owed abort is being written is still lost; it is now counted as a drop for lack of room inside the buffer, but the top leaves the links' drop outputs open, so no counter sees it. The bench cases for both were written with the fix, not separately from the specification.
15. A PPS edge shortly after the ticks wrapped by themselves can step the mission time back by up to the oscillator error (about 50 us at 50 ppm). The core's copy of the time steps by up to 5 ticks (100 ns).
16. The board link goes UP on the first good credit word, which proves that we hear the far end, not that it hears us; a one-way fault gives a 30 us rejoin. The link RTL does not check the far end's charged count against the window. The link RTL was written alongside its Murphi model, not after it; `doc/link.rst` compares the two. The receive deskew now gives up after three symbols of searching, and the aligner follows the rule in `doc/link.rst`, which the old one did not at offset 1; `tb_align` checks it against a model of that rule written with the change.
17. The link model's liveness check runs with data one way only; with data both ways only safety was checked, at a 2-unit buffer.
18. Hold and the routed clock-crossing bounds were checked on runs 10, 11 and 12 only. nextpnr 0.11 checks hold at one delay model with ideal clocks and no fast corner; `make top-crossings` checks one uniform bound per clock pair and leaves paths from input pins to their budgets in `doc/interface_timing.rst`.
19. Whole-design synthesis and the top-level CI set take most of the CI run: the clean-clone run of e4416de took 17.6 minutes, under the 20-minute aim with little margin.
20. A reply already leaving on a spacecraft computer when the core resets is cut in its egress buffer, but the UART transmitter is not told and closes the frame with a good CRC (tb_r5_reset_core). The first housekeeping packet comes 1.5 ms after the period is written with 1 ms (tb_housekeeping); each of its 212 counter reads waits for that counter's next visit of the scan (about 2.3 us), which likely accounts for about 0.5 ms.
21. The interface budgets rest on assumed data-sheet and board figures (`doc/interface_timing.rst`). The input delay taps are set as user values of 39 and 50 because nextpnr writes zero taps for a named mode once synthesis has given the cell a DEL_VALUE; the routed configurations of run 13 read back 39 and 50 on all 32 delay cells on every seed (`make pnr-taps`), but whether the vendor's tools use the same counts is unconfirmed. MDC runs at exactly the 400 ns minimum period, 0.04 ns short if the oscillator is 100 ppm fast.
22. The reset tests approximate "an access in the first cycle after the reset": register probes bracket the release within 0.3 to 1.3 us, and after a core reset the only probe path is the UART, 116 us later. The control domain cannot be reset alone, so tb_r5_reset_ctrl stops the oscillator and resets every domain. The Ethernet and link word domains now leave reset two cycles after the domain reset (one per copy stage) and a link register access takes two link word cycles more through the registered split.
23. Credit words now carry a holding flag (bit 13, set while the router's ingress holds words the core has not released), and a board times its 40 us credit stall only while the flag is clear (`doc/link.rst`, review case 4). The router still takes a board down after 40 us even when that board holds with its flag set. The flag is set by any word in the buffer, including a frame still arriving, while the link model sets it from committed units only. With it, a board cannot tell a hung router core from a slow one. Four must-fail link model variants (charge-open, freed-only, no-idle-cut, stall-on-hold) now stop on the same new assertion, not on their original faults. The six-board return case has no top-level test. The board model flushes only the realigning lane's queue, as before.
24. The in-order engine's bench (`tb/unit/core/lite_tb.sv`) repeats most of the core bench's checking code instead of sharing it, including the `aged_offset` plusarg. The aged case of both benches depends on the phase between its two streams: every phase from 380 to 500 cycles but 406 starves the multicast without ageing, as the case needs, and the benches use 430. The buffer's own read latency (IB_READ_LATENCY - 1) is worked out separately in the core, in-order engine, Ethernet and link benches.
25. Packets dropped in an Ethernet egress buffer (abort or no room) or too long for the transmitter are counted only by the core, because the specification's eight Ethernet causes are all taken; its Counters section still calls such a packet an egress discard at the port.
26. The link enable register resets with the link word domain, while the specification keeps settings through every reset but the control domain's.
27. The multicast wait bound (433 us at worst) exceeds the 377 us of line rate that an Ethernet ingress buffer holds behind a waiting packet, so that port can lose frames in the worst case; the specification states this.
28. The netlist smoke test runs two tests (those that need no internal signal) with zero-delay cell models and our own DP16KD model, since Yosys declares the cell without behaviour; it took 76 minutes in the first release run, on the RTL of 9353f4d. The four-state run reads copies of the RTL in which `tb/netlist/icarus_rtl.py` rewrites the assignment patterns and array copies that Icarus 13 cannot read, treats an unknown condition as false, and checks from the release of the last domain reset.
29. tb_r5_reset_eth passes only while its probes leave room for the reset telecommand in the control port's egress: a register access one Ethernet cycle slower lost that telecommand in a trial, so the test can fail on timing changes that have nothing to do with the reset.
30. Yosys warns of an asynchronous load value missing for two temporaries in the scheduler's reset block and of shift counts that overflow in the one-block buffers, whose results are correct; Verilator reports combinational loops of single bits in the synthesized netlist, which cost only simulation speed. These were seen at 793c167 and not checked again. In a trial synthesis a `keep` attribute did not stop Yosys merging the engines' destination copies, nor the bits of one multi-bit register, so the destination copies stay apart through each engine's own reset copy, the crossbar's egress strobe has a reset copy of its own, and the link lane resets use one register per copy. The reset copies and the egress buffers' per-block read registers, kept with the same attribute on their own `always_ff` blocks, are separate flip-flops in the netlist of 06bc141; which constructs the attribute holds was not worked out.
31. The Ethernet engine keeps `grant_orig` and `w_looked` only for the core bench's checks. The specification's bound of 23 cycles from commit to candidate leaves out waiting for the shared route lookup. `make ooc-engine` builds the engine with its Ethernet buffer size written into the flow and passes with three seeds of four. A nextpnr crash or a run without a routed report now fails its out-of-context seed (flow/ooc_common.mk), shown on a truncated netlist and a killed nextpnr.
32. Removing resets from data registers raised the control sets slightly (core 564 to 592, 13 more per link port, 6 more per Ethernet port), which works against item 2. A register stage on each link port's bus input was tried and left out, because every out-of-context seed then missed one aim. Out of context the link port has 2.5% margin on its receive clock and 2.7% on its word clock. The Ethernet ports' enable copies and interrupt synchronizer take no reset and rely on clk_eth running through every reset. The common buffer benches (`tb/unit/common`) run seed 1 only, and the egress acknowledge race is not reached on seed 1 in cut-through mode. The link bench's planted faults are five near-identical Makefile stanzas rather than one rule.
33. Several bench checks were written together with the RTL they check: the aligner bench, the egress reset cases, the lookup take assertions in the core benches, the MAC read case of the tables bench, the exhaustive 8b/10b and CRC-by-pairs checks in `tb/unit/link/tb_coding.sv`, the buffer bench's bank-decode mutant and the crossbar's set-up check. The size reductions in the units were otherwise checked by the existing benches, written before them.
34. The size work was checked against the old RTL by lockstep comparisons (old and new units side by side on random and bench traffic, every output compared each cycle: core, link port and framers, Ethernet transmitter, receiver and MDIO, register bridges, spacecraft-computer port, mission time), which ran from build folders and are not in the repository. The core benches do not catch a missing reset on an engine's `slot_mask` or an off-by-one in the scheduler's reservation bound, which only the comparison caught; the core-reset comparison did not finish for three of eight cases.
35. Out of context after the size work: the Ethernet engine fell from 137.9 to 145.5 MHz to 126.2 to 140.6 MHz (aim 120) when its data registers lost their reset, for a reason not found, and in isolation it grew by 136 LUT4; the merged Ethernet port misses 166.7 MHz on clk_eth on seed 2 of four (153.5 MHz, `make ooc-eth` at 743a137); the link port's receive clock fell to 353 to 360 MHz with the smaller port and missed 333.3 MHz on one of eight seeds with the banked buffers alone (329.8 MHz).
36. The gate-counter functions are now shared from `rtr_pkg`. The MDIO command register reads back bits 31:28 as written, while `doc/interface.rst` says unlisted bits read 0. `doc/interface.rst` says staged table words are held in the control domain, but `eth_regs` holds them in the Ethernet domain and `route_tables` in the core domain. `HK_WORDS` in `ctrl_port` is unused. The Ethernet transmitter's address bytes come from the lookup's held address, which relies on the next lookup never starting while a frame owns the buffer (true of the present frame handler, and stated in a comment).
37. In a banked buffer one write enable and one output clear drive the four blocks of a bank, which the floorplan puts apart (one per lane), so those control nets span further than before. The egress buffer's bank decode is checked only by hand mutation, not by a planted mutant of the buffer bench.
38. The crossbar's partial stage applies the select one cycle earlier than the old multiplexer, so the scheduler's set-up must reach the crossbar before a transfer's first word leaves its engine; at present it leads by three cycles. A simulation check in `rtl/core/crossbar.sv` stops any run in which it does not.
39. The smaller link state would behave differently from the old one only if the transmit framer waited for credit outside UP, which it never does (a comment says so). With the new credit-gap logic the bench's `CREDIT_GAP=300` mutant means no forced credit words at all, and the bench still catches it, with 13 failures instead of 1.
40. The long rate runs lose packets: in tb_r1_rate at full length and in tb_r3_small_returns a packet of Ethernet 3 for a link (mostly link 2, also links 0 and 5) never arrives and later packets of the same flow arrive one or two places early (15 and 4 packets). No router fault is logged and the cause is not found. Both are listed misses, the runs took 35 minutes side by side, and their checks were not shown failing on a planted fault. The rate checks accept a board that offers 97% of its planned rate.
41. Seven new top-level unit tests fail as listed misses, each with the cause seen in its one run, before the merged RTL changes: link stamps up to 110 ticks above the mission clock model after the first PPS edge (tb_unit_mission_time, in the CI set), link 3's frames-sent counter in housekeeping packets 1 to 4 below the model (tb_unit_discretes_housekeeping), packets of Ethernet 1 arriving 31 places earlier than the model after its route entry changes (tb_unit_table_writes), three ports counting one frame sent fewer than seen after a core reset (tb_unit_counts_reset_core), two aged multicasts that never aged so review case 2 is not reached, with an unexplained link 4 down event (tb_unit_overlapping_aged), a 64-byte frame for idle link 4 waiting 14.4 us behind its own port's multicast (tb_unit_multicast_then_idle, review case 3, which the specification does not yet record as a conflict), and two 1,018-byte space packets between the computers at 3,125,000 baud that never come out (tb_unit_sc_fast). Whether the model or the RTL is wrong was not worked out for the first four and the last. tb_unit_sc_slowest was not run. None of the new tests was shown failing on a planted fault, and none was run on the merged tree.
42. Review case 1 (a domain reset during a credit wait corrupts the ingress free count) holds as far as the code shows: the release crossing is held only while the core side clears and `b_busy` is tied low, so an engine still aborting sends its old release pointer to the cleared writer. No test exists and nothing was fixed. The block RAM output registers are not in use, and the two faults that withdrew them earlier (packets lost and misordered around a framing loss and an egress abort in the link bench, two bad frames on link 3 in tb_r5_reset_link_right) were not reproduced or explained: the link bench passed with the extra latency on seed 1. The ingress buffer bench's pass threshold (more than a fifth of the packets received) depends on latency and seed.
43. `flow/control_sets.mk` names its targets with build folders that are set only in files read after it, so both packed-netlist rules become `/packed.json` and make warns that one overrides the other; `make control-sets` and `make control-sets-eth` were never run as targets, and the counts in `runs/control_sets.md` come from the same commands run by hand.
44. The new core bench cases aged_unicast, aged_pair, reset_timing and bad_length are not in the core-unit list, so CI does not run them; aged_pair fails in its set-up (Ethernet 0 wins the reservation first, so Ethernet 2 never holds it) and bad_length fails on known issue 11. The reset of an engine's `slot_mask` and the reservation bound's off-by-one still fail no committed bench case that was shown by planting them.
