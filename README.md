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

It lints all RTL with Verilator, checks the pin plan against the Trellis database, checks the small-control-set picker of the
synthesis flow on written cases, runs the reference model's unit tests and the CI set of the top-level testbench, synthesizes the
whole design and packs it for the device, and builds each planted bug to check that the project's checks catch it.

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models, four threads each, each run limited to 1,800 s of processor time and one hour of wall time |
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

Figures below name the commit or run that made them. Records of the runs are in `runs/`. The commits named d9d8b8d, c65ded4, f3a9824, 57dd3a8, 935faf8, 7484f86 and ccd21d3 were made on a line of work that was lost from the history before it landed; its changes were committed again, with the same content, as 156a40a to c7ff1e3 and the document commit that follows them.

**Release 1.0 is 27b1d40.** `make release` on a clean clone of that commit passed (the seventh release run, `runs/release_run.md`): synthesis, place and route with the committed seed 2 and seeds 3 and 4 meeting every clock with hold (seed 1 misses clk_core), the bitstream from seed 2, all 56 top-level tests with two listed misses, 92.5% line coverage by the CI set, the netlist smoke test, the four-state run and both Murphi models. Its RTL is that of cfb5e31, and its synthesis moves the enable and synchronous reset of every control set under four flip-flops into logic (known issue 2). The commits after it change documents and, in e5e9ffd, merge three copies of one delivery lookup in the testbench, after which the CI set and tb_recovery_credit passed again. The scheduler's turns per destination, which fix the uneven service of known issue 9 at its cause, and the reservation hand-off are on the branch `merge2` and do not yet close timing (known issue 50).

### Met

| Item | Figure | Source |
|---|---|---|
| CI (`.ci/run` in a clean clone, empty HOME) | passed at 933cfc3 (the code of 27b1d40) in 13.0 minutes on a quiet machine, at 4392e93 in 12.0 minutes beside a four-seed place and route run, at 27b1d40 in 48 minutes beside the seventh release run and at baaf5ca in 12.4 minutes (`ci: 8 passed, 0 failed`), against the 20-minute aim | clean clones of 933cfc3, 4392e93, 27b1d40 and baaf5ca |
| Release 1.0 | `make release` passed on a clean clone of 27b1d40 in 1 hour 16 minutes | the seventh release run, `runs/release_run.md` |
| Full place and route | the committed seed 2 and seeds 3 and 4 meet every clock with hold (clk_core 99.54, 98.84 and 94.74 MHz, clk_eth 134.57, 127.81 and 128.98 MHz, clk_lw from 142.29 MHz, link receive clocks from 257.33 MHz); seed 1 misses clk_core at 87.86 MHz on an Ethernet engine's LUT RAM placed 43 columns from its logic (known issues 1 and 2) | runs 20 and 22 (the seventh release run), `runs/pnr_full.md` |
| Top-level testbench, CI set | 22 passed, no listed miss | the CI runs of baaf5ca and 27b1d40, the seventh release run |
| Unit benches (core with 24 cases, in-order engine with 21, Ethernet, link with its aligner, control, clocks and resets, common buffers) | all pass but the core bench's res_tenure, a listed miss (known issue 49); every planted mutant caught | `make core-unit eth-unit link-unit ctrl-unit top-unit` on cfb5e31 and its parents |
| Top-level testbench, every test | 56 tests: 54 passed and 2 failed as listed misses (tb_unit_multicast_then_idle, tb_unit_sc_slowest on its time-out); worst idle-link latency 0.799 us behind 40 queued frames, 0.783 us over frame sizes from 64 to 9,216 bytes, 0.855 us in tb_unit_overlapping_aged | the tb-all step of the seventh release run (27b1d40) |
| Latency, Ethernet to an idle link, pin to pin | 0.703 to 0.767 us over frame sizes from 64 to 9,216 bytes, behind frames of its own port and behind an aged multicast's reservation (tb_r2_latency_idle, tb_r2_latency_a, tb_r2_latency_b, tb_s1_reserved_long, tb_s1_reserved_late); limit 3 us | the full list on b1c2440, the tenure change at 6dc1fdf, and the fourth release run |
| Rates (R3) | tb_r3_small_returns passes; links returned 464 to 465 Mb/s of 480 offered with 67-byte returns (the figure includes each phase's drain), and 98 Mb/s with 13-byte returns, the Ethernet egress frame-rate limit, which the specification derives | `runs/rate_long.md` (5c14fbd) and the release runs |
| Port recovery | tb_recovery_power (each of six boards power-cycled in mid-traffic), tb_recovery_framing and tb_recovery_credit pass; credit stall: link down 40.7 us after its credit ran out; stopped board clock seen as down in 0.56 us | the release runs; `runs/ooc_link.md` |
| Resets and the first cycle after them | tb_r5_reset_core, _eth, _link_left, _link_right and _ctrl pass; counters match the model across a reset of each domain; frames started in the first clk_eth cycle after an Ethernet reset arrive (tb_reset_first_cycle_eth, since the receive-clock monitor leaves reset taking the clock as running), and the link first-cycle tests reach the first ready control cycle (known issue 22) | the fourth release run; `make eth-unit` at 045f715 |
| Table writes | a rescan files each skipped packet with its first lookup's mask (known issue 12); core bench rescan_write fails on ccd21d3 and passes; tb_unit_table_writes passes with traffic that the UART can carry (known issue 47) | `make core-unit` on d9d8b8d; the fourth release run |
| Housekeeping and mission time | first housekeeping packet 1.013 ms after the period is written with 1 ms (tb_housekeeping); tb_unit_mission_time and tb_unit_discretes_housekeeping pass | the release runs |
| Six boards returning at once (review case 4) | tb_b4_six_boards: longest wait 802 us, the holding flag seen at every board, no link down at either end | the full list on b1c2440 and the release runs |
| Pin plan | 152 pins in 116 ports pass the pin check; each of 15 bad plans in `tests/cases/pins/` fails it | `make pins-check` in the CI run of d9d8b8d |
| Murphi models | every run passes and every must-fail variant fails, with the reservation tenure (sched bound 15, sched_three 15, sched_wide 11, sched_two_links_drain 10, sched_two_links_tenure 16) under a limit of processor time; the turn of a freed destination (sched_fair, smallest bound 16 and passed over at most once, and sched_fair_three) passes and its three rejected rules fail, run by hand with `model/check.sh` | `make model` in the third to seventh release runs; `runs/model_sched.md`, `runs/fair_service.md` |
| Reference model | 38 unit tests pass | `make refmodel-test` in the CI run of d9d8b8d |
| Planted bugs | 4 of 4 drawn bugs caught; of seven written faults for the long top-level checks, four caught and three without a clean verdict (known issue 39) | `runs/planted_bugs.md`, `runs/planted_top_checks.md` |
| Four-state run (Icarus) and netlist smoke test | both pass; the four-state run with every board link idle (known issue 27) | the seventh release run |
| Line coverage by the CI set | 92.5% (3,491 of 3,773 lines), floor 90% | the seventh release run |
| Out of context | Ethernet port 178.35 to 189.61 MHz on clk_eth on eight seeds (aim 166.7); Ethernet engine 126.18 to 133.53 MHz on four seeds with the kept masks (aim 120) | `runs/ooc_eth.md` (935faf8), `runs/ooc_core_bench.md` (bf8fbeb) |
| Scheduler out of context | with the turn, the pointer stage and the grouped picks (4c369c2) seeds 1 to 4 meet 120 MHz (130.80 to 142.67 MHz) in the harness with the idle-link logic; before, seed 4 missed (116.10 MHz) on the grant pointer path without it | `runs/fair_service.md`, `runs/model_sched.md` |
| Hold, global networks, clock crossings and delay taps after routing | no hold violation on any finished seed of runs 10 to 22; 15 clocks on global networks with the five block RAM clocks on networks 0 to 4; all 34 clock pairs within their bounds; 32 delay cells read back with the expected taps (39 and 50) on every finished seed | runs 10 to 22, `runs/pnr_full.md` |
| Interface timing budgets | every external interface has a budget, each data-sheet and board figure marked as assumed; MDC now 416 ns, 15.96 ns over the 400 ns minimum with the oscillator 100 ppm fast | `doc/interface_timing.rst`, 316bc3e |

### Open

| Item | Figure | Source |
|---|---|---|
| Whole-design size | 69,859 LUT cells (83.5%), 49,204 flip-flops and 194 block RAMs after packing, against the 45,800-LUT estimate | runs 20 and 22 |
| Rate R1 at full length | with the turn of a freed destination (5b96214 and 4c369c2) nothing was lost at four alignments of the Ethernet streams, where the main-line RTL lost a jumbo packet at two of them; the test still fails as a whole on both trees on the counter read at its end, because the reference model already carries the policing counters (known issue 9) | `runs/fair_service.md` |
| Scheduler bounds | a multicast whose set holds two or more links has no wait bound under traffic the specification gives, the 3 us being kept; the reservation's tenure now limits how long such a holder blocks other aged candidates (728.2 us each); the 1 ms flush is not shown for in-order sources; review case 3 (own-order conflict, 49.5 us measured) stands; the hand-off between two holders is not specified (known issue 49) | `doc/specification.rst`, `doc/design_review.rst`, tb_unit_multicast_then_idle, res_tenure |

## Known issues

Each item gives its reason. The review tables in `doc/design_review.rst` carry the same findings with their tests.

1. Timing closes on three seeds of four. Runs 17 to 19 each removed the paths that set the run before, and each seed met a new register of a small control set placed far from its logic, so only seed 1 passed. With those sets moved into logic by synthesis (item 2), run 20 (88dac2a) met every clock on seeds 2, 3 and 4, with clk_eth at 2.2% and 3.2% of margin on seeds 3 and 4, and seed 1 missed clk_core (87.86 MHz) on the offered-header LUT RAM of Ethernet engine 3, placed 43 columns and 30 rows from the engine's read address, so the read crosses the die twice in one cycle. The committed seed is now 2, which has the widest margins of run 20 (clk_core 99.54 MHz, clk_eth 134.57 MHz). Router2 does not converge on this design, and router1 is used.
2. Strict legalisation puts a register of a small control set (an enable of its own, or a synchronous reset built from logic) far from its logic when the area around it is full, and every seed that missed from run 13 to run 19 missed on such a register. Synthesis now turns the enable and synchronous reset of every control set under four flip-flops into logic on D, where the set it joins is not small (`scripts/small_control_sets.py`, `runs/control_sets.md`): 2,617 sets with 618 single became 1,743 with 19, the domain reset copies, and the LUT count fell by 79. LUT RAM is placed under the same rule and still spreads: about a third of each Ethernet engine's 426 LUT RAM cells lie more than 25 tiles from the engine's median in run 20. The out-of-context flows do not use the step. The heap placer does not legalise the design at all. Regions for the whole design did not legalise in 15 minutes (run 8), and regions for small groups were not tried.
3. The design is far above the customer's LUT estimate: 55,549 LUT4 and 3,762 CCU2C in synthesis at b1c2440, packed into 69,021 LUT cells (82.5%), with 48,668 flip-flops and 190 of 208 block RAMs in run 15, against 45,800 LUTs; with the kept lookup masks run 17 packed 69,630 LUT cells, 48,999 flip-flops and 194 block RAMs. In Yosys LUT4s the scheduler takes about 4,000 (4,932 LUT4 with its test harness at 01d22df), each Ethernet engine 2,987 (`make ooc-engine` at 83702e0) and the crossbar 5,585 (`make ooc-core` at 743a137); a link port packs into 2,919 LUT cells (`runs/ooc_link.md`) and the control unit into 8,552 (`runs/ooc_ctrl.md`). The header-length check added about 96 LUT4 to each Ethernet engine and 59 to each in-order engine.
4. The block RAM wrappers place DP16KD cells with the output register (REGMODE OUTREG) only under `SYNTHESIS`, and keep a behavioural copy for simulation. The 36-bit output register is assumed to take CLKB and OCEB in pseudo dual-port mode, which was checked only against our own DP16KD model (`tb/netlist/DP16KD.sv`), which shares that assumption, and not against vendor data or hardware. Synthesis reads that model as the cell's declaration, so the file must keep no module-level localparams. The ingress read latency at the engines is now 5 cycles, which adds one core cycle to every latency row of the specification (derived, not measured apart from the tests). The earlier faults that withdrew a registered read were found in the link bench, which read one cycle early at the time; the two bad frames on link 3 with a cut-through egress of one more read cycle did not reproduce with that timing rebuilt, and their cause is unknown.
5. The Ethernet ports register `port_up` and `eb_ready` on clk_core, which makes a falling ready reach the core one cycle late, argued safe because the egress buffer drops every word while it is not ready, with no test aimed at that cycle. The link ports' `port_up` and `eb_ready` and every `ib_core_ready` still reach the core from LUTs. Inside the core, inputs from across the core still pass several LUTs before a register: the scheduler's `req_mask`, `req_words`, `aged_valid` and `dest_up` 8 levels, the Ethernet engine's `grant_mask` and `grant_entry` 8, `grant` 7, `dest_room` 6, `core_ready` and `dest_busy` 5, the in-order engine's `dest_room` 6. The lookup's own logic is 9 LUTs deep and no out-of-context target times it.
6. A reserved idle link takes every fresh Ethernet unicast while another destination of the reserved set is busy, and only such transfers are left out of the longest transfer that other packets are admitted against (01d22df). The specification derives the multicast's wait: 433 us with no link in its set and 766 us with one (193 and 245 us in ordinary traffic). With two or more links in the set the multicast has no bound under traffic that the specification gives (unicasts above 2,048 words for two links, 1,536 for three, about 25 words at four ports' line rate for four or more), and the 3 us is kept. No test reaches that case. The reservation tests check only the first multicast against 433 us; later multicasts waited up to 509.2 us, some behind their own source's earlier multicasts.
7. Both source engines age every source's oldest candidate, and the Ethernet engine offers its aged queue alone only while its source holds the reservation (review case 2). The core bench's aged_unicast and aged_pair cases fail on the engines before that change and pass. At the top level, tb_unit_overlapping_aged reaches two aged multicasts on overlapping sets with Ethernet 1 or link 3 holding the reservation, not Ethernet 2 as the review case has it; frames to idle link 0 started within 0.855 us while Ethernet 0's aged multicast waited 219 us.
8. The core bench cases res_lag, res_fit_each and res_in_flight fail on the scheduler before its lagged-view, per-destination-fit and words-in-flight changes and pass now; res_lag also fails on an off-by-one planted in the reservation bound, and reset_timing on a missing `slot_mask` reset (`runs/ooc_core_bench.md`). The cases offer their packets from ports 7 and 8, so the idle-link admission of Ethernet unicasts is not in the core bench, and the 12-cycle age of the scheduler's view behind the 16-word allowance is checked by no bench.
9. Ethernet ports that wait for the same link were not served evenly: an Ethernet engine offers one candidate at a time, and an in-order engine, which requests every cycle, took a freed link before any Ethernet port waiting for it was offering it. tb_r1_rate lost a jumbo packet in its jumbo phase on 52ceb3f, and on the main-line RTL of 631c196 it lost one at two of four alignments of the Ethernet streams (`TB_RATE_ALIGNMENT` 1 and 2, Ethernet 3 at 836 Mb/s and Ethernet 0 at 830 Mb/s, ingress peaks of 11,774 words). The cause is fixed by the turn of a freed destination (doc/specification.rst, Turn of a freed destination; 5b96214 and 4c369c2): each Ethernet engine reports its queues headed by a unicast, a freed destination is held for 24 cycles for the first waiting source after its pointer, and that engine offers the queue first. With it tb_r1_rate lost nothing at all four alignments on 5b96214 and 4c369c2, each port took 23.2 to 28.6% of every link in every phase, and the Ethernet ingress peaked at 10,545 words (`runs/fair_service.md`). The same runs on 4c369c2, with the registered pointer load and the grouped picks, printed the same output. Weaknesses: tb_r1_rate still fails as a whole on both trees on the counter read at its end (the reference model expects the policing counters); an engine that holds three turns at once can let the third lapse; multicast candidates are not counted as waiting and are bounded only by ageing; the turn adds 24 cycles (267 ns) to the latency budget, which is worked out, not measured; the core bench case turn_order passes on the main line too, and its fault was planted only by hand.
10. Ports 4 to 12 use the in-order source engine: a packet waits for every older packet of its port, and an aged multicast holds back its own port's later packets. It sends a 13-byte packet every 19.0 cycles at best in its bench, against 21.6 cycles for such a frame on a link.
11. Both engines drop a packet whose length is out of range or reaches past the commit pointer, together with every word committed up to that pointer, and count one bad length. Good packets committed after it in that span are lost and not counted one by one. A length that is too short, or too long but still inside the committed words, is not detected, because the engines do not check the start and end flags of the stored words. After a bad length the Ethernet walker waits until every skipped packet is filed, so new packets of that port wait as long as a destination stays blocked.
12. A route-table write that landed while an Ethernet source had skipped packets waiting for a rescan could drop or duplicate a packet, because the rescan looked each packet up again. Each Ethernet engine now keeps the mask of every packet's first lookup in one block RAM (1,024 entries, indexed by a walk sequence number) and a rescan files the packet with it (bf8fbeb). The core bench case rescan_write, written from `doc/interface.rst` apart from the fix, fails on ccd21d3 (a moved packet reached no port and a widened one also went to Ethernet 2) and passes with the fix. No top-level test writes the route table while a rescan is pending. The forward walk also stops 1,022 packets past the oldest skipped one, which Ethernet frames cannot reach; that guard was seen engaged only in a scratch copy with a 16-entry ring. The new wrapper `bram_1024x18` writes half of a DP16KD x36 word with byte enables, which was checked only against our own DP16KD model (item 4).
13. Packets flushed by a reset of their ingress buffer are not counted one by one, so the specification states cause 0 = causes 8 + 9 + 15 plus the flushed packets. Packets that an Ethernet egress drops for lack of room, for a length too long for a frame or because the port was disabled while they waited are counted by no Ethernet cause, because all eight are taken; a packet cut by an abort is counted at its source as cause 12. A link word reset clears its links' event crossings, so an event still crossing when the reset starts can be lost, and a link egress drop still owed when the core resets is lost too (that needs a drop and a link-side discard in the same cycle).
14. Egress buffer: the acknowledge of a core reset request is held while a start of packet is on show; the bench reaches that race on seed 1 in three of four modes, not in cut-through mode. In cut-through mode a start of packet that arrives while an owed abort is being written is lost and counted as a drop for lack of room, which the link ports now count as cause 6. The bench cases for both were written with the fix, not separately from the specification.
15. A PPS edge shortly after the ticks wrapped by themselves can step the mission time back by up to the oscillator error (about 50 us at 50 ppm). The core's copy of the time steps by up to 5 ticks (100 ns).
16. The board link goes UP on the first good credit word, which proves that we hear the far end, not that it hears us; a one-way fault gives a 30 us rejoin. The link RTL does not check the far end's charged count against the window. The link RTL was written alongside its Murphi model, not after it; `doc/link.rst` compares the two. The receive deskew gives up after three symbols of searching, and the aligner follows the rule in `doc/link.rst`; `tb_align` checks it against a model of that rule written with the change.
17. The link model's liveness check runs with data one way only; with data both ways only safety was checked, at a 2-unit buffer. Each model run is limited by processor time (1,800 s on four threads) instead of five minutes of wall time, which a loaded machine broke in the second release run; link_duplex used 740 s of processor time in 187 s on a quiet machine (ccd21d3). The runs with the reservation tenure took 117 to 522 s beside other jobs, and `sched_admit_late` runs without the tenure, because with it the run took 843 s.
18. Hold and the routed clock-crossing bounds are checked on every routed seed (runs 10 to 22 had no violation). nextpnr 0.11 checks hold at one delay model with ideal clocks and no fast corner; `make top-crossings` checks one uniform bound per clock pair and leaves paths from input pins to their budgets in `doc/interface_timing.rst`.
19. CI took 13.0 minutes in a clean clone of 933cfc3 on a quiet machine, 12.0 minutes in one of 4392e93 beside a place and route run, 10.0 minutes in one of e6e10be on a quiet machine and 48 minutes at 27b1d40 beside a release run, against the 20-minute aim. Whole-design synthesis and the top-level CI set take most of it.
20. A UART frame cut by a core reset is padded to its header length with zero bytes (up to 1,008 bytes, 88 ms at 115,200 baud) and closed with the inverted CRC-16, so the first packet after the reset on that UART can wait that long; its egress-discard count crosses into a core that may still be in reset and can be lost. Housekeeping builds each packet 200 us before its period ends and reads the counters 37 indices apart, which assumes that a read's round trip through the core bridge stays under 37 core cycles; a read that misses its visit costs a full scan of 2.3 us, and the lead absorbs about 50 such misses. A telecommand can wait up to about 205 us behind a build, and the time and counters in a packet are taken up to 200 us before it leaves. The top-level testbench now fails on any UART frame with a bad CRC-16 outside a reset window.
21. The interface budgets rest on assumed data-sheet and board figures (`doc/interface_timing.rst`). The input delay taps are set as user values of 39 and 50 because nextpnr writes zero taps for a named mode once synthesis has given the cell a DEL_VALUE; the routed configurations of runs 13 and 14 read back 39 and 50 on all 32 delay cells on every seed (`make pnr-taps`), but whether the vendor's tools use the same counts is unconfirmed.
22. An access in the first cycle after each reset is tested as follows. Frames started at the Ethernet pins in the first clk_eth cycle after an Ethernet reset were lost, because the receive-clock monitor left reset counting the clock as lost and held the receive side until the divider's first toggle had crossed (24 to 80 ns); it now leaves reset taking the clock as running and still finds a stopped clock after 32 cycles (6a662b1), and tb_reset_first_cycle_eth passes. The testbench cannot place a register access at a link port in the link word domain's first ready cycle, so that case is in the link bench (a read of the enable and the status and a write of the enable in the first clk_lw cycle); the top-level link tests judge the first ready cycle by the control port's readiness check, which their sweep reaches on its fourth attempt, so a change to the reset length or the control port's timing can leave the sweep short. The core domain is tried only in the core bench (core_first_cycle), not in the in-order bench or at the top level. The control domain cannot be reset alone, so tb_r5_reset_ctrl stops the oscillator and resets every domain. A frame that starts in the first cycle after an Ethernet reset has about two clk_eth cycles of margin before the buffer's reset handshake ends (derived; the Ethernet bench measured the buffer ready after 8 to 10 cycles), and the reset bridge outputs now come from flip-flops, which adds a cycle each way to that handshake (0c353a8). A frame cut by an Ethernet reset, or whose delimiter passed while the receive side was in reset, is not counted, although the specification lists a cut frame under cause 4, because the same reset clears the receiver and the event crossings. The link receive-clock monitor still starts from a lost clock after a link word reset and waits 64 toggles (about 2 us); board frames in that window were not examined.
23. Credit words carry a holding flag (bit 13, set while the router's ingress holds words the core has not released), and a board times its 40 us credit stall only while the flag is clear (`doc/link.rst`, review case 4). tb_b4_six_boards has six boards return to Ethernet 0 at once: the longest wait was 802 us, every board saw the flag, and no link went down at either end. The router still takes a board down after 40 us even when that board holds with its flag set. The flag is set by any word in the buffer, including a frame still arriving, while the link model sets it from committed units only, and with it a board cannot tell a hung router core from a slow one. Four must-fail link model variants stop on the same new assertion, not on their original faults.
24. The in-order engine's bench (`tb/unit/core/lite_tb.sv`) repeats most of the core bench's checking code instead of sharing it. The aged case of both benches depends on the phase between its two streams (the benches use 430 cycles). An idle router now takes 32 cycles in the benches from commit to first word, against 27 recorded before the output registers and the header check, and the five cycles were not broken down. The reservation cases are not in the in-order bench, whose ports 7 and 8 are in-order engines there. The bad-length cases (`send_claimed`, `test_bad_length`) are written out again in both benches, and both engines carry their own copy of the new `committed_from` beside their own `advance` and `step`, because each engine's pointer type follows its buffer size; no shared package function or include serves them. The planted faults of the link and control benches are near-identical Makefile stanzas (the control benches now have six, with the cut UART frame) rather than one rule. The new `bram_1024x18` writes out again the whole DP16KD instance of `bram_512x36` (and the behavioural branch of `bram_2048x9`) to add per-half byte enables; a byte-enable input on `bram_512x36` would let it serve both, but that changes the block under every buffer after the release run and was not made.
25. The ingress buffer holds its release pointer after a clear until the core side's first read (review case 1). This relies on every engine reading before it releases anything and not reading until its flush has ended, which no assertion checks. The buffer bench's case for it was written with the fix. tb_b1_reset_eth_credit_wait failed on 5b992d9 (none of 8 jumbos after the reset came out) and passes with the hold (8 of 8); the link-word case passes both ways.
26. The multicast wait bounds of item 6 exceed what an Ethernet ingress buffer holds behind a waiting jumbo (302 us at line rate), so that port can lose frames in the worst case and in ordinary traffic after three idle admissions; the specification states this.
27. The netlist smoke test runs two tests (those that need no internal signal) on the netlist that place and route reads, written out as Verilog, with zero-delay cell models and our own DP16KD model, since Yosys declares the cell without behaviour. It passed on the netlist of 31f92e2 (the RTL of cfb5e31 with small control sets moved into logic). The four-state run reads copies of the RTL in which `tb/netlist/icarus_rtl.py` rewrites named assignment patterns from each file's struct declarations and a few array copies that Icarus 13 cannot read by exact text (a rewrite that no longer matches stops the run), treats an unknown condition as false, and checks from the release of the last domain reset. No board link comes up in it: the link enable takes the control reset through a synchronizer on the link word clock, which starts only after that reset ends, so in Icarus the enable stays unknown, reads as false, and the run passes with every link idle. In the device the asynchronous set acts on its level. A power-up value for the synchronizer and a check that every link is up at the end are on the branch `m2-icarus`, not on the main line.
28. tb_r5_reset_eth passes only while its probes leave room for the reset telecommand in the control port's egress: a register access one Ethernet cycle slower lost that telecommand in a trial, so the test can fail on timing changes that have nothing to do with the reset.
29. Yosys warns of an asynchronous load value missing for two temporaries in the scheduler's reset block and of shift counts that overflow in the one-block buffers, whose results are correct; Verilator reports combinational loops of single bits in the synthesized netlist, which cost only simulation speed. These were seen at 793c167 and not checked again. A `keep` attribute did not stop Yosys merging the engines' destination copies in a trial synthesis, so the copies stay apart through each engine's own reset copy.
30. Several bench checks were written together with the RTL they check: the aligner bench, the egress reset cases, the lookup take assertions in the core benches, the MAC read case of the tables bench, the exhaustive 8b/10b and CRC-by-pairs checks in `tb/unit/link/tb_coding.sv`, the buffer bench's bank-decode mutant and release-hold case, the crossbar's set-up check, and the header-length check's bench cases.
31. The size work was checked against the old RTL by lockstep comparisons, which ran from build folders and are not in the repository; the core-reset comparison did not finish for three of eight cases.
32. In a banked buffer one write enable drives the four blocks of a bank, which the floorplan puts apart (one per lane), so those nets span further than before. The egress buffer's bank decode is checked only by hand mutation, not by a planted mutant of the buffer bench.
33. The crossbar's partial stage applies the select one cycle earlier than the old multiplexer, so the scheduler's set-up must reach the crossbar before a transfer's first word leaves its engine. A simulation check in `rtl/core/crossbar.sv` stops any run in which it does not, and no run on the present tree stopped on it; the lead in cycles after the output registers was not measured.
34. The smaller link state would behave differently from the old one only if the transmit framer waited for credit outside UP, which it never does (a comment says so). The bench's `CREDIT_GAP=300` mutant means no forced credit words at all, and the bench still catches it.
35. Out of context the Ethernet port meets 166.7 MHz on clk_eth on seeds 1 to 8 (178.35 to 189.61 MHz, `make ooc-eth` and the same command by hand at 935faf8), after the CAM search was compared in registered slices (one more cycle, 35 in all) and the buffer reset bridges drove their outputs from flip-flops (`runs/ooc_eth.md`). The margin is thin: one commit earlier (0c353a8) synthesis mapped the transmitter's frame-stage enables into 7 LUT levels instead of 6 and seven of eight seeds missed (149.10 to 166.58 MHz). The transmitter's frame stage, the ingress write side and commit crossing, the receiver's byte count into `cam_start` and the register read multiplexer all lie within about one LUT level of the aim. The link port meets every aim on four seeds (dd466cb) with 1.8% on clk_lw. The Ethernet engine passes 120 MHz on four seeds with the kept lookup masks (126.18 to 133.53 MHz at bf8fbeb), the in-order engines 195 to 206 MHz. The crossbar and control unit were not rerun after the merged changes.
36. The Ethernet engine keeps `grant_orig` and `w_looked` only for the core bench's checks. The specification's bound of 23 cycles from commit to candidate leaves out waiting for the shared route lookup and any rescan. A rescan step takes 10 cycles and never uses the shared lookup.
37. Review case 3 stands: a 64-byte frame for idle link 4 starts 49.2 to 49.5 us after its last byte behind its own port's 1,518-byte multicast to links 4 and 5 (tb_unit_multicast_then_idle, listed miss). No rule keeps order per source and destination, the all-free grant and the 3 us together, and the specification records the conflict with its arithmetic.
38. tb_unit_sc_slowest needs about 0.4 s of simulated time at 763 baud, hours at this testbench's speed, and ends on its 30-minute time-out as a listed miss, so no test runs the UARTs at the slowest rate. tb_unit_sc_fast was changed to wait four frame times for the last packets. With that window it passed on b1c2440 and left the listed misses.
39. Planted faults for the long top-level checks are in `tests/cases/planted_top_checks.tsv` and run by `make top-mutants` outside CI (`runs/planted_top_checks.md`, on the RTL of ccd21d3). Four of seven rows were caught: the six-board holding flag, the credit-stall timer, the housekeeping period (both housekeeping tests) and an undersized Ethernet ingress in tb_r3_small_returns. tb_unit_overlapping_aged does not catch review case 2: with the aged candidate offered whether or not its source holds the reservation, it passed (0.855 us at worst), probably because its traffic keeps link 5 busy so that the multicast's set is seldom free (not measured). A first phase that reaches the case as the review gives it (Ethernet 2 holding the reservation for {Ethernet 1, link 4} while Ethernet 0's jumbo multicast for {link 4, link 5} is aged with its set free for 33.2 us) was written apart from this tree's main line, and with the fault planted all 16 frames for idle link 0 in that span took up to 32.5 us and it failed; it was not run without the fault before this release, so it is not in the testbench. The test's present phase feeds Ethernet 1 from links 0 and 1 with 9,216-byte packets, which the lookup drops as too long for Ethernet, so only Ethernet 3 keeps Ethernet 1 busy there. The first-cycle row failed with its own lines but has no verdict, because its run without a fault was stopped, and the R1 rate row was not run. The runner's self-check was run on one of its two rows. The rate checks judge loss, link state and a board's offer (97% of plan), not the delivered rate, so a fault that only slows a port may be absorbed by the buffers over a phase and pass (worked out, not run). The mission-time check was shown failing earlier. The new whole-test rule of the first-cycle tests (an attempt whose reads all follow the reset is noted and only no straddling attempt fails) was not seen failing on a planted fault.
40. An aged candidate holds the reservation for at most 65,536 core cycles (728.2 us), then the reservation passes to the next source in round-robin order (7f54aa4). A holder with at most one link is granted within 665.7 us (705.7 us with a stalled link), so the 433 us and 766 us bounds stand. The multicast in the two-link conflict of item 6, and the packets ordered behind it, still wait without bound, and every other aged candidate waits at most one tenure for each such holder ahead of it (9.5 ms behind twelve). The scheduler model shows this with a watch that leaves out the conflicting multicast and its source's later packets (`WATCH_CONFLICT=false`), with a smallest tenure of 8 model cycles. The core bench case res_tenure reaches an expired tenure at the default value (item 49), and no top-level test does. Out of context the scheduler alone misses 120 MHz on seed 4 (116.10 MHz against 127.26 MHz before the change on the same seed) on the grant pointer path through `xb_source` into `p_after`, which the change does not touch; seeds 1 to 3 give 126.4 to 128.4 MHz. On 4c369c2, whose per-destination pointers load a registered thermometer of the grant and whose picks are grouped, all four seeds meet 120 MHz (known issue 53).
41. The flush bound of 462 us assumes each source reaches its packets for a down port at once. An in-order port drops such a packet only after its older packets are granted (up to 433 us, about 4.4 to 8.8 ms behind other reservations, or without bound), and an Ethernet port drops at most one per two walker steps, a rate not measured. So the 1 ms flush is not shown for every source (V4).
42. Each source ages one candidate at a time, so a later candidate's wait adds the earlier one's (about 490 us in the specification's example), and if the earlier one meets the two-link conflict, the later one never ages (V6).
43. The wait bounds assume that a board frees credit at link pace. A board that frees one unit every 39 us passes the 40 us stall rule while a jumbo waits about 1.4 ms for credit; no minimum credit rate is specified or checked (V10).
44. Two packets that reach one idle link together cannot both start within 3 us (with two jumbos one starts about 93.3 us late), and grants are not ordered by arrival. The specification's reading of an idle link (nothing granted to it or waiting for it at the last byte) has not been agreed with the customer (V11).
45. A unicast is fresh only if its header is read while its link is idle and no earlier packet of its port waits for that link (ed62128). If its port's walker is behind with a burst of headers and another packet takes the link first, the unicast waits for the reserved multicast. The scheduler model still has the earlier freshness rule and was not rerun, and no top-level test aims at the race; the core bench case res_fresh_race failed before the change and passes.
46. The specification's latency budget is 1,713 ns with the offer rotation, the final pick and a walker step under way added; these rows are worked from the RTL, not measured on their own, and the tests measured 0.703 to 0.767 us.
47. The reference model does not model a spacecraft-computer egress discarding a packet for lack of room, so a test that sends to a computer faster than its UART carries fails on packets that the model expects to arrive. tb_unit_table_writes therefore sends link 3 only three short packets after its route moves to computer 0; before that change its 160 discards (cause 6 at port 10) were the test's own failure, not a routing fault. That test took 2,999 s beside other jobs, close to its 3,600 s limit.
48. The CAM search result register, the port register's CAM read state, the register bridge's acknowledge and the Ethernet receiver's word registers were rewritten without control sets of their own before synthesis took over the rest (item 2). The per-unit counts of `make control-sets` move more than the RTL changes explain, because synthesis shares or splits enables differently when any part of the design changes.
49. The core bench case res_tenure, written from the specification apart from the tenure's RTL, lets Ethernet 2's aged multicast hold the reservation while one of its destinations cannot move. The hold ends after exactly 65,536 cycles and passes to port 8, the next aged source, two cycles later; with the tenure count held at zero (`+notenure`) it does not end. In the two cycles without a holder, which every hand-off has because the next holder is chosen a cycle after the release, Ethernet 0's aged unicast for the reserved and free Ethernet 3 is granted ahead of port 8, which then waits 272 cycles for that transfer. The specification does not say whether the hand-off cycles keep the reservation, and the scheduler model leaves out the cycle between two holders, so the case fails on its order and 13-cycle checks and is a listed miss (`tb/unit/core/core_misses.txt`). The case runs the default tenure, because `core.sv` passes no tenure value and Verilator accepts no deeper defparam; a holder whose set has links, the old holder taking the reservation back at once and the in-order engine are not covered. A fix that picks the next holder every cycle and hands over in the cycle after the release, with the model's HANDOFF check, passes res_tenure and is kept on the branch `handoff`; its review (H1 to H12, on the branch `handoff-review`) found the short-packet bound still checked against the old holder's set for five cycles after a take-over (bench case res_handoff_bound, failing), one cycle without a holder when the picked source is granted or flushed just before the release, and two wrong statements of the specification (nothing granted on the set in between, and 13 cycles where about 23 hold). It is on the branch `merge2`, not on the main line (item 50).
50. The turns per destination (item 9), the reservation hand-off (item 49) and the scheduler's round-robin searches split into groups of four were merged as 943377d and release-run. The full list lost tb_recovery_credit, whose check measured every held probe from the link going down although Ethernet 3 sends the probes released by the flush one frame at a time; the turns held one probe more, and the check now allows each probe a frame and a gap after the one before it (`runs/recovery_credit_turns.md`; it passes on both trees and failed on two planted faults). The four-state run stopped because Icarus did not elaborate the turn holders' loads, and place and route got worse, so the merge was reverted. Placed again with the control-set step as run 21 (ca8056c), it packed to 72,122 LUT cells (86.2%, 2,263 more than run 20) and missed on every seed, clk_eth by up to 26.6% and clk_lw[3] by 22.9% on seed 4, on LUT RAMs placed 40 to 65 tiles from their readers (`runs/pnr_full.md`). The branch `merge2` now holds that merge with the main line, the turn holders loaded per destination and per row (Icarus elaborates them and the four-state run passes; a Yosys equivalence check of the scheduler proved the logic unchanged), and the fixes of the two reviews: a new holder's short-packet bound held at 0 for five cycles (H1), only a fresh unicast for one idle link let past a turn (T9, T10), a source's fresh unicast for an idle link offered ahead of its own turns (T2), and the specification corrected for H3, H4 and T5, each fix with a core bench case seen failing without it. On that branch the core bench passes all 31 cases and the scheduler alone meets 120 MHz out of context on four seeds (137.72 to 147.08 MHz); its full list passed (57 tests, 2 listed misses, tb_r1_rate among the passes) and run 23 (5cf0117) met every clock on seed 2 only, the others missing on the same LUT RAM reads as run 20's seed 1; the models were not run on it. A breakdown of its size (`runs/sched_size.md` on the branch `m2-size`) puts about 1,460 of the scheduler's 1,790 added LUT4 in the turns, about 900 of them for counting the in-order sources as waiting, and finds about 320 LUT cells of savings that keep every rule. Weaknesses found there: the new core case turn_own_fresh passes by one cycle (+7 against a +8 limit); the engines still mark multicasts fresh, though nothing reads the mark; and the scheduler's out-of-context margin moves by several percent between equivalent ways of writing the same logic (a third form missed 120 MHz on one seed at 118.75 MHz). Still open there: one cycle without a holder when the picked source is granted or flushed just before the release (H2, worked out as at most one counted transfer, up to 93.3 us for a jumbo to a full link), and the size that keeps it from closing timing.
51. The worst idle-link latency rose from 0.759 to 0.783 us, behind a reservation from 0.767 to 0.791 us, and in tb_unit_overlapping_aged from 0.815 to 0.855 us, in the fifth release run on 246ce24. It most likely comes with the value crossings' registered compare, one more clk_eth cycle before a commit reaches the core; this was not checked further.
52. nextpnr's router1 can spend a long time at the start of routing without progress: in run 19 seed 3 routed 10,000 iterations in 25 minutes with all 304,639 arcs still left, ripping up about 990 arcs in every 1,000, and then converged. No seed has failed on this, and the pnr targets have no time limit of their own.
53. The out-of-context scheduler harness (`flow/ooc_core.sv`) now connects the fresh marks, the idle links, the reservation holder, the Ethernet engines' waiting queues and the turns. With it the scheduler of 4c369c2 takes 5,625 LUT4, 575 CCU2C and 5,488 flip-flops and meets 120 MHz on seeds 1 to 4 (135.48, 142.67, 130.80 and 141.86 MHz), against 4,878 LUT4, 519 CCU2C and 5,136 flip-flops for the main-line scheduler in the same harness without the turn ports, which gave 119.98 (a miss), 120.18, 122.25 and 125.60 MHz (`runs/fair_service.md`).
54. tb_recovery_credit's check of the probes held in a credit stall allows each probe 10.5 us past the time it is due, so a router that holds probes for less than that after the link goes down still passes (worked out, not run); the figure it prints is clamped at 0 when no probe is late, so it does not show the margin; and the probes' wait during the stall itself (up to 83 us, which the specification allows an in-order source) is not checked.
