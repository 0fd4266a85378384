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
| `make tb-rate` | the full-length rate run (R1 and R3) with buffer peaks |
| `make pnr` | full-size place and route on the committed seed, with the utilization, clock and placement reports |
| `make pnr-seeds` | the same on seeds 1 to 4 side by side |
| `make pnr-place` | placement alone on one seed, with each clock's worst paths estimated from the placed netlist |
| `make ooc-core`, `make ooc-engine`, `make ooc-core-lite`, `make ooc-core-ib`, `make ooc-link`, `make ooc-eth`, `make ooc-ctrl` | units timed alone out of context |
| `make ooc-core-paths` | the core synthesized with its hierarchy kept, failing on a core output driven by logic or on more than two LUTs between the core's units |
| `make netlist-smoke` | the top-level testbench built on the synthesized netlist, with a smoke set of tests |
| `make top-four-state` | the whole RTL in Icarus, checking that no control signal is unknown after reset |

`build/` holds every result and is not committed.

## Status

Figures below name the commit or run that made them. Records of the runs are in `runs/`. The tree moved during the working day, so they come from several commits, each named.

### Met

| Item | Figure | Source |
|---|---|---|
| CI (`.ci/run` in a clean clone, empty HOME) | passed in 16.3 minutes (`ci: 7 passed, 0 failed`), with place and route runs beside it | clean clones of 9a5d46a and of e25f782, the last RTL change |
| Top-level testbench, CI set | 20 passed, 1 listed miss (tb_r5_reset_core) | the CI runs of 9a5d46a and e25f782 |
| Unit benches (core, in-order engine, Ethernet, link with its aligner, control, clocks and resets, common buffers) | all pass, every planted mutant caught | the CI runs of 9a5d46a and e25f782; the common buffer benches by `make -C tb/unit/common` at 743a137 |
| Top-level testbench, every test | 28 passed, 5 failed, each failure a listed miss | `make tb-head-tb-all` at 8b42294 (not rerun since) |
| Line coverage of the RTL by the CI set | 91.5% (3,159 of 3,452 lines, `rtl/sim` included) | `make tb-coverage` after a86a48d (not rerun since) |
| Latency, Ethernet to an idle link, pin to pin | 0.747 us at worst (a 1,518-byte frame), 0.679 us for a 64-byte frame; limit 3 us | tb_r2_latency_idle in `make tb-ci` at 743a137 |
| Rates (R1, R3) | four Ethernet ports at line rate from the worst alignment with jumbo and minimum frames, six links returning 486 to 492 Mb/s: 6,725 packets, none lost, Ethernet ingress peak 10,421 of 11,776 words | `runs/rate_r1_r3.md` (8b42294, not rerun since) |
| Port recovery | credit stall: link down 40.7 us after its credit ran out; stopped board clock seen as down in 0.56 us; link bench: fault to flushed 3.96 us | tb_case_credit_stall in `make tb-ci` at 743a137; the stopped clock in tb_r10_link_ppm of 06bc141; `runs/ooc_link.md` |
| Pin plan | 152 pins in 116 ports pass the pin check; each of 15 bad plans in `tests/cases/pins/` fails it | `make pins-check` |
| Murphi models | both pass `make model` (link 163,898 states in 4 s, scheduler 4,688,180 states in 15 s), and every rejected rule fails as a variant | `runs/model_link.md`, `runs/model_sched.md` |
| Reference model | 38 unit tests pass | `make refmodel-test` |
| Planted bugs | 4 of 4 caught; the runner's self-check fails on a fault no check can catch | `runs/planted_bugs.md` |
| Fit and global networks (R6) | 52,646 LUT4 packed into 62,720 LUT4s (74%) and 65,002 LUT cells (77.7%), 47,988 flip-flops, 190 of 208 block RAMs; all 15 clocks on global networks, the five block-RAM clocks on networks 0 to 4 | run 12 at e25f782 (`runs/pnr_full.md`) |
| Units out of context (aim a third above the clock) | scheduler 125.8 to 133.2 MHz and crossbar 184.8 to 207.4 MHz on four seeds (aim 120, `make ooc-core` at 743a137); Ethernet source engine 126.2 to 140.6 MHz (`runs/ooc_engine.md`, 682763f); in-order engine 173.3 to 198.0 MHz (`runs/ooc_core_lite.md`, e8577fd); link port word clock 171.5 to 177.9 MHz and receive clock 348.2 to 381.4 MHz (aims 167 and 333, `make ooc-link` at 743a137); control unit clk_ctrl 107.5 to 111.4 MHz and clk_core 138.1 to 141.7 MHz (`runs/ooc_ctrl.md`, 8b47f14) | as named; the engine and control figures come from their own branches before the merge; the Ethernet port is under Open |
| Netlist smoke test | tb_smoke and tb_link_bring_up pass on the synthesized netlist, and a planted wiring fault fails it | `make netlist-smoke` on the RTL of c408a35 with the planted fault (`runs/netlist_checks.md`); on the banked-buffer branch (ec93276) the two tests passed again without the planted fault (`runs/buffer_geometry.md`); not rerun on the merged tree |
| Four-state run (Icarus) | no unknown value on 66 signal groups for 40 us after reset, one frame counted per Ethernet port, all six board links up; a forced X fails it | `make top-four-state` at 9a5d46a; the forced X at 06bc141 (`runs/netlist_checks.md`) |
| Full place and route on the committed seed | `make pnr` passes (run 12 at e25f782, 50 minutes, no allow-fail option): clk_core 94.38 MHz (target 90), clk_eth 127.65 (125), clk_lw[0] 151.84 and clk_lw[3] 127.52 (125), clk_ctrl 109.52 (50), Ethernet receive clocks 235.52 to 287.69 (125), link receive clocks 276.47 to 373.69 (250) | `runs/pnr_full.md`, run 12 |
| Hold, global networks and clock crossings after routing | no hold violation; 15 clocks on global networks with the five block RAM clocks on networks 0 to 4; all 34 clock pairs within their bounds (the largest 9.67 ns against 16 ns) | runs 10, 11 and 12, `runs/pnr_full.md` |
| Interface timing budgets | every external interface has a budget, each data-sheet and board figure marked as assumed | `doc/interface_timing.rst` |

### Open

| Item | Figure | Source |
|---|---|---|
| Full place and route, other seeds | the present tree was not run on seeds 2 to 4; seed 2 of 743a137 (run 11) missed clk_eth (115.78 MHz) and clk_lw[3] (118.78) on paths the last change does not touch | `runs/pnr_full.md`, run 11 |
| Whole-design size | 65,002 LUT cells (77.7%), 47,988 flip-flops, 190 block RAMs, against the 45,800-LUT estimate | run 12 at e25f782 |
| Out-of-context aims | the merged Ethernet port misses 166.7 MHz on clk_eth on one seed of four (153.5 MHz on seed 2; 170.5 to 174.1 on the others), so `make ooc-eth` fails; the merged link port meets every aim on four seeds (`make ooc-link` at 743a137: receive clock 348.2 to 381.4 MHz, clk_lw 171.5 to 177.9, clk_core 154.4 to 176.6) | `runs/ooc_eth.md`, `runs/ooc_link.md` (743a137) |
| Release items | closure on the committed seed and on one of three others, all four reported; the netlist smoke test on the present tree; confirmation of the budgets' assumed figures and of the routed delay taps | |

## Known issues

Each item gives its reason. The review tables in `doc/design_review.rst` carry the same findings with their tests.

1. Timing closes on the committed seed only, and narrowly: run 12 (e25f782, seed 1) meets every clock, with 2.1% margin on clk_eth and 2.0% on clk_lw[3], both set by ten LUT levels (the Ethernet transmitter's enable logic, link 4's transmit framer). The present tree was not run on seeds 2 to 4. Seed 2 of the previous tree (run 11) missed clk_eth at 115.78 MHz on the same transmitter logic and clk_lw[3] at 118.78 MHz on one displaced register of link 5's egress release crossing, and seed 1 of that tree (run 10) missed clk_eth at 104.68 MHz on an MDIO frame bit whose Yosys-made synchronous reset gave it a control set of its own, which e25f782 removed. Router2 does not converge on this design even at 71% of the LUT cells, and router1 is used (`runs/pnr_full.md`): the crossbar's 13-way multiplexers gathered all 520 source bits in one block that the local routing could not feed, and after they were cut into registered partial multiplexers per group of ports, router2's overuse on run 9 still bottoms out at about 7,500 wires in the middle of the die, mostly on the source engines' nets. The estimates after placement (`scripts/placed_timing.py` and nextpnr's own) came out about a third below the routed figures.
2. Strict legalisation puts single flip-flops with a control set of their own far from their logic when the area around them is full: in run 9 the worst clk_core path is a register of an Ethernet egress commit crossing 91 tiles from its own enable logic; in run 8 a bit of the MDIO frame register of Ethernet port 0 (its LSR comes from a LUT) landed 64 tiles across the die from the rest of the block (17.8 ns on clk_eth), and a link lane's receive reset synchronizer 88 tiles from its FIFO (link_rx_clk[4]). The same tree without the Ethernet ports' second reset stage estimated clk_eth at 74.0 MHz in a trial placement, so these outliers move from one placement to the next. The heap placer does not legalise the design at all. Fewer control sets and regions for the receive lanes are the likely fixes; neither was tried. Reset copies that took the incoming reset as data (so that they could be moved after placement) made the design unplaceable earlier and are not used.
3. The design is far above the customer's LUT estimate: 64,776 LUT cells (77.4%) at 743a137 against 45,800 LUTs. In Yosys LUT4s the scheduler takes 4,006, each Ethernet engine 2,891 and the core in all about 24,400 (`runs/ooc_core.md`, and `make ooc-core` at 743a137 for the crossbar's 5,585); a link port packs into 2,919 LUT cells (`runs/ooc_link.md`) and the control unit into 8,552 (`runs/ooc_ctrl.md`); the Ethernet port took 2,192 LUT4 with its own size work (`runs/ooc_eth.md`) and 1,938 with the banked buffers (`runs/buffer_geometry.md`), each measured on its own branch. The crossbar's partial multiplexers cost 515 LUT4 and 1,625 flip-flops more than the single 13-way multiplexer they replaced (`runs/pnr_full.md`).
4. The ingress buffer's read path runs from the block RAM (4.26 ns clock to output at speed 8) through one LUT into a group register. A version with a register on each block's output was withdrawn, because with it the link bench lost and misordered packets around a framing loss and an egress abort; the cause was not found. No block RAM uses its output register, so `make ooc-eth` misses 166.7 MHz on seed 1 (164.0 MHz) on the wire from an egress block's output to its register.
5. `port_up`, `eb_ready` and `ib_core_ready` reach the core from LUTs in the ports, not from flip-flops; in run 8 the ready and room outputs of links 4 and 5 reach the engines' destination copies and the scheduler in 14.7 to 15.5 ns. Registering them adds a cycle to a port going down, which the egress buffer's reset handshake must allow, so it was not done. Inside the core, inputs from across the core still pass several LUTs before a register: the scheduler's `req_mask`, `req_words`, `aged_valid` and `dest_up` 8 levels, the Ethernet engine's `grant_mask` and `grant_entry` 8, `grant` 7, `dest_room` 6, `core_ready` and `dest_busy` 5, the in-order engine's `dest_room` 6. The lookup's own logic is 9 LUTs deep and no out-of-context target times it.
6. An idle link reserved by an aged multicast can make a unicast wait for the multicast (S1): a unicast above 4,096 bytes never fits, and a short one that arrives late is not admitted. tb_s1_reserved_long, tb_s1_reserved_late and tb_r2_latency_b (about 19 us for three of eight unicasts) are listed misses. The external 3 us figure stands.
7. The scheduler model found that ageing only multicasts lets a unicast starve when two other sources take turns with multicasts. The specification now ages every source's oldest candidate; both source engines still age only multicasts (S9).
8. The reservation rule in the RTL compares against a lagged view of the longest running transfer without the allowance the specification requires (S7). The model shows that a one-cycle-late view can starve an aged multicast. No test covers it yet. The scheduler's free-space figure for a reserved destination lags by six or more cycles and does not count the last words on their way (one more since the egress buffers register the crossbar word), so a packet can be admitted that then waits for room.
9. The fits check uses the smallest free space over the whole reserved set, not each reserved destination of the packet.
10. Ports 4 to 12 use the in-order source engine: a packet waits for every older packet of its port, and an aged multicast holds back its own port's later packets. Its effect on the link return rate has not been measured. It sends a 13-byte packet every 19.0 cycles at best in its bench, against 21.6 cycles for such a frame on a link.
11. Neither source engine checks the header length against the committed words; a too-long length would read past the commit pointer.
12. A route-table change while a rescan is pending for that routing ID can drop or duplicate a packet, because the rescan looks the route up again.
13. Packets flushed by a buffer reset are counted under no core cause, so cause 0 = causes 8 + 9 + 15 does not hold across a reset.
14. Egress buffer: the acknowledge of a core reset request is now held while a start of packet is on show, so the race in which the next packet's words could follow the first packet's header is closed; the bench reaches it on seed 1 in three of four modes, not in cut-through mode. In cut-through mode a start of packet that arrives while an owed abort is being written is still lost; it is now counted as a drop for lack of room inside the buffer, but the top leaves the links' drop outputs open, so no counter sees it. The bench cases for both were written with the fix, not separately from the specification.
15. A PPS edge shortly after the ticks wrapped by themselves can step the mission time back by up to the oscillator error (about 50 us at 50 ppm). The core's copy of the time steps by up to 5 ticks (100 ns).
16. The board link goes UP on the first good credit word, which proves that we hear the far end, not that it hears us; a one-way fault gives a 30 us rejoin. The link RTL does not check the far end's charged count against the window. The link RTL was written alongside its Murphi model, not after it; `doc/link.rst` compares the two. The receive deskew now gives up after three symbols of searching, and the aligner follows the rule in `doc/link.rst`, which the old one did not at offset 1; `tb_align` checks it against a model of that rule written with the change.
17. The link model's liveness check runs with data one way only; with data both ways only safety was checked, at a 2-unit buffer.
18. Hold and the routed clock-crossing bounds were checked on runs 10, 11 and 12 only. nextpnr 0.11 checks hold at one delay model with ideal clocks and no fast corner; `make top-crossings` checks one uniform bound per clock pair and leaves paths from input pins to their budgets in `doc/interface_timing.rst`.
19. Whole-design synthesis and the top-level CI set take most of the CI run: the clean-clone runs of 9a5d46a and e25f782 took 16.3 minutes each with place and route runs beside them, under the 20-minute aim with little margin.
20. A reply already leaving on a spacecraft computer when the core resets is cut in its egress buffer, but the UART transmitter is not told and closes the frame with a good CRC (tb_r5_reset_core). The first housekeeping packet comes 1.5 ms after the period is written with 1 ms (tb_housekeeping); each of its 212 counter reads waits for that counter's next visit of the scan (about 2.3 us), which likely accounts for about 0.5 ms.
21. The interface budgets rest on assumed data-sheet and board figures (`doc/interface_timing.rst`). The input delay taps are set as user values of 39 and 50 because nextpnr writes zero taps for a named mode once synthesis has given the cell a DEL_VALUE; the routed configuration has not yet been read back to show them, and whether the vendor's tools use the same counts is unconfirmed. MDC runs at exactly the 400 ns minimum period, 0.04 ns short if the oscillator is 100 ppm fast.
22. The reset tests approximate "an access in the first cycle after the reset": register probes bracket the release within 0.3 to 1.3 us, and after a core reset the only probe path is the UART, 116 us later. The control domain cannot be reset alone, so tb_r5_reset_ctrl stops the oscillator and resets every domain. The Ethernet and link word domains now leave reset two cycles after the domain reset (one per copy stage) and a link register access takes two link word cycles more through the registered split.
23. The board model applies the 40 us credit-stall rule at the board too, which `doc/link.rst` leaves open for boards. The model used to flush both lanes' queues when one lane realigned, which deskewed the lanes a frame apart when both realigned on the same comma and made tb_r10_link_ppm and tb_r5_reset_link_right report bad CRCs from the router; it now flushes only the realigning lane.
24. The in-order engine's bench (`tb/unit/core/lite_tb.sv`) repeats most of the core bench's checking code instead of sharing it, including the `aged_offset` plusarg. The aged case of both benches depends on the phase between its two streams: every phase from 380 to 500 cycles but 406 starves the multicast without ageing, as the case needs, and the benches use 430. The buffer's own read latency (IB_READ_LATENCY - 1) is worked out separately in the core, in-order engine, Ethernet and link benches.
25. Packets dropped in an Ethernet egress buffer (abort or no room) or too long for the transmitter are counted only by the core, because the specification's eight Ethernet causes are all taken; its Counters section still calls such a packet an egress discard at the port.
26. The link enable register resets with the link word domain, while the specification keeps settings through every reset but the control domain's.
27. The multicast wait bound (433 us at worst) exceeds the 377 us of line rate that an Ethernet ingress buffer holds behind a waiting packet, so that port can lose frames in the worst case; the specification states this.
28. The netlist smoke test runs two tests (those that need no internal signal) with zero-delay cell models and our own DP16KD model, since Yosys declares the cell without behaviour; it takes about an hour and was run on the RTL of c408a35 only. The four-state run reads copies of the RTL in which `tb/netlist/icarus_rtl.py` rewrites the assignment patterns and array copies that Icarus 13 cannot read, treats an unknown condition as false, and checks from the release of the last domain reset.
29. tb_r5_reset_eth passes only while its probes leave room for the reset telecommand in the control port's egress: a register access one Ethernet cycle slower lost that telecommand in a trial, so the test can fail on timing changes that have nothing to do with the reset.
30. Yosys warns of an asynchronous load value missing for two temporaries in the scheduler's reset block and of shift counts that overflow in the one-block buffers, whose results are correct; Verilator reports combinational loops of single bits in the synthesized netlist, which cost only simulation speed. These were seen at 793c167 and not checked again. In a trial synthesis a `keep` attribute did not stop Yosys merging the engines' destination copies, nor the bits of one multi-bit register, so the destination copies stay apart through each engine's own reset copy, the crossbar's egress strobe has a reset copy of its own, and the link lane resets use one register per copy. The reset copies and the egress buffers' per-block read registers, kept with the same attribute on their own `always_ff` blocks, are separate flip-flops in the netlist of 06bc141; which constructs the attribute holds was not worked out.
31. The Ethernet engine keeps `grant_orig` and `w_looked` only for the core bench's checks. The specification's bound of 23 cycles from commit to candidate leaves out waiting for the shared route lookup. `make ooc-engine` builds the engine with its Ethernet buffer size written into the flow, and a nextpnr crash leaves a log that make then treats as up to date.
32. Removing resets from data registers raised the control sets slightly (core 564 to 592, 13 more per link port, 6 more per Ethernet port), which works against item 2. A register stage on each link port's bus input was tried and left out, because every out-of-context seed then missed one aim. Out of context the link port has 2.5% margin on its receive clock and 2.7% on its word clock. The Ethernet ports' enable copies and interrupt synchronizer take no reset and rely on clk_eth running through every reset. The common buffer benches (`tb/unit/common`) run seed 1 only, and the egress acknowledge race is not reached on seed 1 in cut-through mode. The link bench's planted faults are five near-identical Makefile stanzas rather than one rule.
33. Several bench checks were written together with the RTL they check: the aligner bench, the egress reset cases, the lookup take assertions in the core benches, the MAC read case of the tables bench, the exhaustive 8b/10b and CRC-by-pairs checks in `tb/unit/link/tb_coding.sv`, the buffer bench's bank-decode mutant and the crossbar's set-up check. The size reductions in the units were otherwise checked by the existing benches, written before them.
34. The size work was checked against the old RTL by lockstep comparisons (old and new units side by side on random and bench traffic, every output compared each cycle: core, link port and framers, Ethernet transmitter, receiver and MDIO, register bridges, spacecraft-computer port, mission time), which ran from build folders and are not in the repository. The core benches do not catch a missing reset on an engine's `slot_mask` or an off-by-one in the scheduler's reservation bound, which only the comparison caught; the core-reset comparison did not finish for three of eight cases.
35. Out of context after the size work: the Ethernet engine fell from 137.9 to 145.5 MHz to 126.2 to 140.6 MHz (aim 120) when its data registers lost their reset, for a reason not found, and in isolation it grew by 136 LUT4; the merged Ethernet port misses 166.7 MHz on clk_eth on seed 2 of four (153.5 MHz, `make ooc-eth` at 743a137); the link port's receive clock fell to 353 to 360 MHz with the smaller port and missed 333.3 MHz on one of eight seeds with the banked buffers alone (329.8 MHz).
36. The gate-counter functions (`count_up`, `count_down`, `at_most`) are copied in `eth_pkg` and `ctrl_pkg`, since `rtr_pkg` was not changed in the same step. The MDIO command register reads back bits 31:28 as written, while `doc/interface.rst` says unlisted bits read 0. `doc/interface.rst` says staged table words are held in the control domain, but `eth_regs` holds them in the Ethernet domain and `route_tables` in the core domain. `HK_WORDS` in `ctrl_port` is unused. The Ethernet transmitter's address bytes come from the lookup's held address, which relies on the next lookup never starting while a frame owns the buffer (true of the present frame handler, and stated in a comment).
37. In a banked buffer one write enable and one output clear drive the four blocks of a bank, which the floorplan puts apart (one per lane), so those control nets span further than before. The egress buffer's bank decode is checked only by hand mutation, not by a planted mutant of the buffer bench.
38. The crossbar's partial stage applies the select one cycle earlier than the old multiplexer, so the scheduler's set-up must reach the crossbar before a transfer's first word leaves its engine; at present it leads by three cycles. A simulation check in `rtl/core/crossbar.sv` stops any run in which it does not.
39. The smaller link state would behave differently from the old one only if the transmit framer waited for credit outside UP, which it never does (a comment says so). With the new credit-gap logic the bench's `CREDIT_GAP=300` mutant means no forced credit words at all, and the bench still catches it, with 13 failures instead of 1.
