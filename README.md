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
| `make netlist-smoke` | the top-level testbench built on the synthesized netlist, with a smoke set of tests |
| `make top-four-state` | the whole RTL in Icarus, checking that no control signal is unknown after reset |

`build/` holds every result and is not committed.

## Status

Figures below name the commit or run that made them. Records of the runs are in `runs/`. The tree moved during the working day, so they come from several commits, each named.

### Met

| Item | Figure | Source |
|---|---|---|
| CI (`.ci/run` in a clean clone, empty HOME) | passed in 16.4 minutes (`ci: 7 passed, 0 failed`), with a synthesis and placement running beside it | clean clone of 634496d |
| Top-level testbench, CI set | 20 passed, 1 listed miss (tb_r5_reset_core) | the CI run of 634496d |
| Unit benches (core, in-order engine, Ethernet, link, control, clocks and resets) | all pass, every planted mutant caught | the CI run of 634496d |
| Top-level testbench, every test | 28 passed, 5 failed, each failure a listed miss | `make tb-head-tb-all` at 8b42294 (not rerun since) |
| Line coverage of the RTL by the CI set | 91.5% (3,159 of 3,452 lines, `rtl/sim` included) | `make tb-coverage` after a86a48d (not rerun since) |
| Latency, Ethernet to an idle link, pin to pin | 0.735 us at worst (behind a 9,216-byte frame), 0.671 us for a 64-byte frame; limit 3 us | tb_r2_latency_idle in the CI run of 634496d |
| Rates (R1, R3) | four Ethernet ports at line rate from the worst alignment with jumbo and minimum frames, six links returning 486 to 492 Mb/s: 6,725 packets, none lost, Ethernet ingress peak 10,421 of 11,776 words | `runs/rate_r1_r3.md` (8b42294, not rerun since) |
| Port recovery | credit stall: link down 40.6 us after its credit ran out; stopped board clock seen as down in 0.56 us; link bench: fault to flushed 3.96 us | tb_case_credit_stall, tb_r10_link_ppm, `runs/ooc_link.md` |
| Pin plan | 152 pins in 116 ports pass the pin check; each of 15 bad plans in `tests/cases/pins/` fails it | `make pins-check` |
| Murphi models | both pass `make model` (link 163,898 states in 4 s, scheduler 4,688,180 states in 15 s), and every rejected rule fails as a variant | `runs/model_link.md`, `runs/model_sched.md` |
| Reference model | 38 unit tests pass | `make refmodel-test` |
| Planted bugs | 4 of 4 caught; the runner's self-check fails on a fault no check can catch | `runs/planted_bugs.md` |
| Fit and global networks (R6) | 70,467 LUT4s (84%), 189 of 208 block RAMs; all 15 clocks on global networks, the five block-RAM clocks on networks 0 to 4 | `runs/pnr_full.md`, run 2 at c5d6b67 |
| Units out of context (aim a third above the clock) | Ethernet source engine 132.8 to 134.3 MHz, scheduler 125.1 to 131.1 MHz, crossbar 218 to 225 MHz, in-order engine 187.8 to 206.8 MHz (aim 120); control unit clk_core 124 to 131 MHz | `runs/ooc_engine.md` (625444e), `runs/ooc_core.md`, `runs/ooc_core_lite.md`, `runs/ooc_ctrl.md` |
| Netlist smoke test | tb_smoke and tb_link_bring_up pass on the synthesized netlist, and a planted wiring fault fails it | `make netlist-smoke` on the RTL of c408a35 (`runs/netlist_checks.md`), not rerun on the present tree |
| Four-state run (Icarus) | no unknown value on 66 signal groups for 40 us after reset, one frame counted per Ethernet port; a forced X fails it; the board links do not come up in it (known issue 29) | `make top-four-state` at 793c167 (`runs/netlist_checks.md`) |
| Interface timing budgets | every external interface has a budget, each data-sheet and board figure marked as assumed | `doc/interface_timing.rst` |

### Open

| Item | Figure | Source |
|---|---|---|
| Full place and route | not routed; the present tree placed on seed 1 (run 6) estimates clk_core 63.1 MHz (target 90), clk_eth 65.0 (125), clk_lw[0] 94.2 (125), clk_lw[3] 132.3 (125), three link receive clocks 199 to 251 (250); routing of an earlier tree stalled with 47,000 wires overused | `runs/pnr_full.md`, run 6 at 793c167 |
| Hold and routed clock-crossing bounds | not checked, since no run finished routing | `runs/pnr_full.md` |
| Whole-design size | 72,867 LUT4s (87%, 76,727 LUT cells or 91%), 48,212 flip-flops, 189 block RAMs, against the 45,800-LUT estimate | `make top-pack` in the CI run of 634496d |
| Out-of-context aims | link word clock 163.6 to 167.1 MHz and its receive clock 280 to 320 MHz against 167 and 333; clk_eth 144 to 167 MHz against 167 | `runs/ooc_link.md`, `runs/ooc_eth.md` (98f39ab) |
| Release items | four-seed closure; the netlist smoke test on the present tree; confirmation of the budgets' assumed figures and of the routed delay taps | |

## Known issues

Each item gives its reason. The review tables in `doc/design_review.rst` carry the same findings with their tests.

1. The full place and route does not meet timing and has not been routed (`runs/pnr_full.md`). The paths found after placement were die-crossing connections with logic on them (engine read requests into block RAMs spread along the rows, the shared destination state, the domain resets, the spread write side of the Ethernet ingress buffers) and about 20 LUT levels inside the Ethernet source engines. With their fixes, the present tree (run 6, seed 1, after placement) reaches clk_core 63.1 MHz against 90 (40.0 before), with what remains inside the in-order engines and on a few scheduler and crossbar outputs; clk_eth 65.0 against 125, limited by the Ethernet egress buffers' read side and the reset copies; clk_lw[0] 94.2 against 125, limited by the link reset copies placed away from their links; clk_lw[3] 132.3 meets 125. Routing an earlier placement stalled with 47,000 wires overused, so the design is congested as well as slow.
2. The tree with a per-block ingress output register and reset copies that took the incoming reset as their data input could not be placed: the static placer's strict legalisation ran 55 minutes without end, and the heap placer found no legal site for a reset copy. The copies had been given that input so that they could be moved to their loads after placement, since a moved copy with a constant input cannot be routed. They are back to a constant and stay where the placer leaves them, which in run 4 was beside the domain reset, 12.9 ns from their farthest loads at 125 MHz. The synthesized netlist of 793c167 has 48,212 flip-flops in 2,583 control sets, 731 of them a single flip-flop; registers that need no reset would cut both the reset fan-out and the control sets.
3. The design is far above the customer's LUT estimate: 72,867 LUT4 against 45,800. The core takes about 23,500 with the in-order engines on ports 4 to 12, the board links are 32% and the control unit 26% above their estimates (`runs/whole_design_fit.md`, `runs/ooc_core_lite.md`, `runs/ooc_ctrl.md`).
4. The ingress buffer's read path runs from the block RAM (4.26 ns clock to output at speed 8) through one LUT into a group register. A version with a register on each block's output and per-group copies of the request and the write port was withdrawn, because with it the link bench lost and misordered packets around a framing loss and an egress abort and its receive FIFO filled, while the buffer's own bench passed; the cause was not found.
5. In the Ethernet source engine the inputs from across the core still pass several LUTs before a register, because the engine must react to them in the cycle they arrive: `grant_entry` and `grant_mask` 7 levels, `grant`, `core_ready` and `dest_room` 6, `dest_up` and `dest_busy` 5. `lk_take` is a round robin over all thirteen engines' requests and crosses the core twice in one cycle. `ib_commit_ptr` reaches the engines through about six LUTs unregistered.
6. An idle link reserved by an aged multicast can make a unicast wait for the multicast (S1): a unicast above 4,096 bytes never fits, and a short one that arrives late is not admitted. tb_s1_reserved_long, tb_s1_reserved_late and tb_r2_latency_b (about 19 us for three of eight unicasts) are listed misses. The external 3 us figure stands.
7. The scheduler model found that ageing only multicasts lets a unicast starve when two other sources take turns with multicasts. The specification now ages every source's oldest candidate; both source engines still age only multicasts (S9).
8. The reservation rule in the RTL compares against a lagged view of the longest running transfer without the allowance the specification requires (S7). The model shows that a one-cycle-late view can starve an aged multicast. No test covers it yet. The scheduler's free-space figure for a reserved destination lags by six or more cycles and does not count the last words on their way, so a packet can be admitted that then waits for room.
9. The fits check uses the smallest free space over the whole reserved set, not each reserved destination of the packet.
10. Ports 4 to 12 use the in-order source engine: a packet waits for every older packet of its port, and an aged multicast holds back its own port's later packets. Its effect on the link return rate has not been measured. It now sends a 13-byte packet every 20.0 cycles at best, against 21.6 cycles for such a frame on a link, which leaves 1.6 cycles.
11. Neither source engine checks the header length against the committed words; a too-long length would read past the commit pointer.
12. A route-table change while a rescan is pending for that routing ID can drop or duplicate a packet, because the rescan looks the route up again.
13. Packets flushed by a buffer reset are counted under no core cause, so cause 0 = causes 8 + 9 + 15 does not hold across a reset.
14. Egress buffer, found by reading the code and not yet fixed: a start of packet on show can be taken in the very cycle a reset request from the core arrives, so the acknowledge goes out on the old busy flag and the next packet's words can follow the first packet's header; and a word that arrives while a pending abort is being written is ignored, so a start of packet arriving then loses its whole packet without a count. The fix for the first was withdrawn with the egress timing work, which let two bad frames out in tb_r5_reset_link_right for a reason not found.
15. A PPS edge shortly after the ticks wrapped by themselves can step the mission time back by up to the oscillator error (about 50 us at 50 ppm). The core's copy of the time steps by up to 5 ticks (100 ns).
16. The board link goes UP on the first good credit word, which proves that we hear the far end, not that it hears us; a one-way fault gives a 30 us rejoin. The link RTL does not check the far end's charged count against the window. The link RTL was written alongside its Murphi model, not after it; `doc/link.rst` compares the two. Decoding now takes two stages, while `doc/link.rst` still describes one.
17. The link model's liveness check runs with data one way only; with data both ways only safety was checked, at a 2-unit buffer.
18. Hold and the routed clock-crossing bounds are unchecked, since no full run finished routing. nextpnr 0.11 checks hold at one delay model with ideal clocks; `make top-crossings` checks one uniform bound per clock pair.
19. Whole-design synthesis and the top-level CI set take most of the CI run: the clean-clone run of 634496d took 16.4 minutes with a placement running beside it, under the 20-minute aim with little margin.
20. A reply already leaving on a spacecraft computer when the core resets is cut in its egress buffer, but the UART transmitter is not told and closes the frame with a good CRC (tb_r5_reset_core). The first housekeeping packet comes 1.5 ms after the period is written with 1 ms (tb_housekeeping).
21. The interface budgets rest on assumed data-sheet and board figures (`doc/interface_timing.rst`). The input delay taps are set as user values of 39 and 50 because nextpnr writes zero taps for a named mode once synthesis has given the cell a DEL_VALUE; the routed configuration has not yet been read back to show them, and whether the vendor's tools use the same counts is unconfirmed. MDC runs at exactly the 400 ns minimum period, 0.04 ns short if the oscillator is 100 ppm fast.
22. The reset tests approximate "an access in the first cycle after the reset": register probes bracket the release within 0.3 to 1.3 us, and after a core reset the only probe path is the UART, 116 us later. The control domain cannot be reset alone, so tb_r5_reset_ctrl stops the oscillator and resets every domain.
23. The board model applies the 40 us credit-stall rule at the board too, which `doc/link.rst` leaves open for boards.
24. The in-order engine's bench (`tb/unit/core/lite_tb.sv`) repeats most of the core bench's checking code instead of sharing it. The aged case of both benches depends on the phase between its two streams: every phase from 380 to 500 cycles but 406 starves the multicast without ageing, as the case needs, and the benches use 430.
25. Packets dropped in an Ethernet egress buffer (abort or no room) or too long for the transmitter are counted only by the core, because the specification's eight Ethernet causes are all taken; its Counters section still calls such a packet an egress discard at the port.
26. The link enable register resets with the link word domain, while the specification keeps settings through every reset but the control domain's.
27. The multicast wait bound (433 us at worst) exceeds the 377 us of line rate that an Ethernet ingress buffer holds behind a waiting packet, so that port can lose frames in the worst case; the specification states this.
28. The netlist smoke test runs two tests (those that need no internal signal) with zero-delay cell models and our own DP16KD model, since Yosys declares the cell without behaviour; it takes about an hour and was run on the RTL of c408a35 only. The four-state run reads copies of the RTL in which `tb/netlist/icarus_rtl.py` rewrites the assignment patterns and array copies that Icarus 13 cannot read, treats an unknown condition as false, and checks from the release of the last domain reset. The full source engines drive an unknown read address between reads (their slot RAM has no reset), which is harmless while the read enable is low.
29. In the four-state run no board link comes up within 40 us (at 793c167), and in a 150 us run all six were still aligning at the end (at ffe6587), although every checked signal stays known and the frames are counted. With the link ports taking the link word and core resets straight from the reset controller instead of through their reset copies, all six come up, as they did before the copies; the two-state Verilator runs bring the links up with the copies (tb_link_bring_up, tb_drifting_clocks, tb_r10_link_ppm). The cause is not found, so a behaviour that only Icarus's event order shows is not ruled out.
30. Yosys warns of an asynchronous load value missing for two temporaries in the scheduler's reset block (`scheduler.sv`, the tree stage) and of shift counts that overflow in the one-block buffers, whose results are correct; Verilator reports combinational loops of single bits in the synthesized netlist (the header words of Ethernet port 3 and the control unit), which cost only simulation speed. None was changed.
31. The Ethernet engine keeps `grant_orig` and `w_looked` only for the core bench's checks. The specification's bound of 23 cycles from commit to candidate leaves out waiting for the shared route lookup. `make ooc-engine` builds the engine with its Ethernet buffer size written into the flow, and a nextpnr crash leaves a log that make then treats as up to date.

