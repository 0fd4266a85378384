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
| `rtl/eth` | RGMII, MAC, frame handler, source-MAC CAM, policer, MDIO |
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
synthesis flow, the constant-comparison mapping, the renaming for legalisation, the pull of displaced flip-flops after placement and the synchronizer check on written cases, runs the unit benches, the reference model's unit tests and the CI set of the top-level
testbench (34 tests, eight of them policing), synthesizes the whole design and packs it for the device, checks that the first stage of every synchronizer takes its
input from a flip-flop of another clock, a pin or the PLL lock, and builds each planted bug to check that the project's
checks catch it.

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models, four threads each, each run limited to 1,800 s of processor time and one hour of wall time |
| `make sc-port-unit` | one spacecraft-computer port with its UARTs and buffers at divider 16 and 65,535, space packets both ways at once, and its planted fault (about nine minutes) |
| `make tb-rate` | the full-length rate runs (R1 and R3, with small return packets) side by side, with buffer peaks and rates per phase |
| `make pnr` | full-size place and route on the committed seed, with the pull of displaced flip-flops after placement (`flow/pull_flops.py`) and the utilization, clock and placement reports |
| `make pnr-seeds` | the same on seeds 1 to 4 side by side |
| `make pnr-taps` | the input delay taps read back from the routed configuration and checked against the RTL's values (part of `make pnr`) |
| `make control-sets`, `make control-sets-eth` | control sets and those of a single flip-flop in the packed design, or in one Ethernet port |
| `make release` | from a clean checkout: synthesis, four seeds with every `make pnr` check, the bitstream from the committed seed, every top-level test, line coverage with a 90% floor, netlist smoke test, four-state run and the models, with one summary in `build/release/summary.txt` |
| `make pnr-place` | placement alone on one seed, with each clock's worst paths estimated from the placed netlist |
| `make ooc-core`, `make ooc-engine`, `make ooc-core-lite`, `make ooc-core-ib`, `make ooc-link`, `make ooc-eth`, `make ooc-ctrl` | units timed alone out of context |
| `make ooc-core-paths` | the core synthesized with its hierarchy kept, failing on a core output driven by logic or on more than two LUTs between the core's units |
| `make netlist-smoke` | the top-level testbench built on the synthesized netlist, with a smoke set of tests |
| `make top-four-state` | the whole RTL in Icarus with traffic on every port type, checking that no control signal is unknown after reset and that the traffic arrived |

`build/` holds every result and is not committed.

## Status

Figures below name the commit or run that made them. Records of the runs are in `runs/`.

**Release 1.0 is 27b1d40.** `make release` on a clean clone of that commit passed (the seventh release run, `runs/release_run.md`): the committed seed 2 and seeds 3 and 4 met every clock with hold, and every test but two listed misses passed.

**Release 2.0 is 24b9b1b.** `make release` on a clean clone of that commit passed (the twelfth release run, `runs/release_run.md`): the committed seed 2 and seeds 3 and 4 met every clock with no hold violation, seed 1 missed clk_lw[3], every test but four listed misses passed, and the bitstream packed. Release 2.0 adds per-routing-ID policing on Ethernet ingress (32 token buckets per port, specification section Policing), four Ethernet causes for policed frames and the Ethernet egress drops, and the turn of a freed destination, which serves ports that wait for one link evenly. The version register reads 2.0 (0x00020000). It also carries these RTL mends, each with a test that failed before it: deskew on an alignment marker every fourth idle frame (Board link protocol, Deskew), frames sent on a link only after a credit word in state UP from the far end (Link states), the stamp taken at the first read of a header also for a packet that a rescan files, the next packet's MAC lookup run during the frame before it (12 idle bytes between waiting frames), port-up bits of the spacecraft-computer and control ports leaving from a clk_core flip-flop, a reservation that passes from holder to holder with no cycle between them, and the counts of every port at a down or reset (below).

A board link that goes down now keeps its forwarded clock for 12 word-clock cycles, so a frame counted as sent has left whole, and counts a packet whose first word was still at its egress head once. An Ethernet port ends a counted frame normally when its domain is reset, a spacecraft-computer port counts a frame as sent only once its last stop bit has left and counts a frame cut by a core reset, and the spacecraft-computer and control ports no longer count a packet that ended in an abort at its source as an egress discard too (`runs/link_down_counts.md`, `runs/port_sent_counts.md`).

The design packs into 64,890 TRELLIS_COMB cells (77.6%) after the size cuts of every unit and the constant comparisons in LUTs (runs 29 and 30 in `runs/pnr_full.md`). Place and route renames the flip-flops of thinly anchored control sets so that nextpnr's strict legalisation ends (known issue 52), and after placement moves the flip-flops that legalisation left far from their logic back beside it (`flow/pull_flops.py`, run 32). Without that step every seed of this tree missed a clock (run 31); with it the release met the closure rule (run 33).

### Met

| Item | Figure | Source |
|---|---|---|
| CI (`.ci/run` in a clean clone, empty HOME) | passed in 16.3 minutes on a quiet machine (`ci: 13 passed, 0 failed`; the top-level CI set 33 passed with tb_police_delays its one listed miss on its two checks); 33.5 minutes on 24b9b1b beside the twelfth release run. A wall-clock time-out can fail a passing test on a loaded machine (known issue 40) | `.ci/run` at ea3c3fa |
| Place and route of release 2.0 | seeds 2 (committed), 3 and 4 meet every clock with no hold violation; clk_core 92.17, 93.57 and 94.35 MHz against 90, clk_eth 140.45 to 146.35 against 125, clk_lw 138.75 to 149.88 against 125, link receive clocks 259.34 to 379.79 against 250; every seed keeps 34 clock pairs within their bounds and reads back 32 delay taps as expected; seed 1 misses clk_lw[3] (known issue 1); the bitstream packs from seed 2 | run 33, `runs/pnr_full.md` |
| Full test list and coverage | 82 tests: 78 pass and 4 fail as listed misses on their named checks (tb_police_delays, tb_recovery_inorder_flush_conflict, tb_unit_multicast_then_idle, tb_unit_sc_slowest), 0 unexpected, in 85 minutes; line coverage by the CI set 93.7% (3,856 of 4,117) against the 90% floor | the twelfth release run (24b9b1b), `runs/release_run.md` |
| RTL mends after d69f71d | tb_link_deskew (lane skews of 15 to 30 bits either way from power-on), tb_link_deskew_rejoin (three power cycles at shifted phases), tb_link_join_board_first and tb_link_join_router_first (every frame delivered or counted), tb_unit_stamp_order, tb_eth_back_to_back (every waiting frame 12 idle bytes after the previous one), core bench res_handoff_bound, res_tenure_alone, res_tenure and stamp_order, and `make top-synchronizers` (705 first stages, none fed by logic) each failed on the tree before its mend and pass on the merged tree; the link model's join check fails on the old rule and passes on the new one | `make tb-one` at 7a56922, CI at be63018, `runs/link_deskew.md`, `runs/link_join.md`, `runs/link_deskew_join_tests.md`, `runs/stamp_first_read.md`, `runs/eth_egress_gap.md`, `runs/stamp_gap_port_up_checks.md`, `runs/reservation_handoff.md` |
| Counts at a down or reset | the link bench's down at each framer phase (75 downs by disable and by a stopped far clock) counted 26 frames as sent that the far end never committed and 2 lost packets twice on a059736, and none of either, with every lost packet counted once, after the mends; the Ethernet bench's reset swept over the last FCS byte counted 4 cut frames as sent before and 0 after; the spacecraft-computer port bench's control reset in a frame's last byte and the control unit bench's core-reset cut and source aborts of ports 10 and 12 failed before and pass after | `make link-unit`, `make eth-unit`, `make ctrl-unit`, `make sc-port-unit` on the branches before the merge into 24b9b1b; CI at 24b9b1b; `runs/link_down_counts.md`, `runs/port_sent_counts.md` |
| Listed misses | a listed test or core bench case is a known miss only when exactly its named checks fail within their listed figures; any other failure, a crash or a time-out fails the run. Each listed test was seen to fail its run when another of its checks failed (planted rows 11 to 13: 3 caught), and a signal sent to a listed test gave ERROR | `runs/listed_misses.md` (bce34ed) |
| Policing, top level | 15 tests compare every decision with the reference model with no tolerance (entry, bucket, enable, length, verdict, commit); 14 pass and tb_police_delays is a listed miss (known issue 4). tb_police_random: 10,403 decisions over four ports and eight buckets each; tb_police_babbler: the babbler passed 33,210 bytes against 35,036 allowed and the others' frames to an idle link started within 0.879 us; tb_police_rate_lowest: R = 67 within 0.0072% of the setting; tb_police_wrap_32 and _33: buckets idle past 2^32 and 2^33 cycles read full; tb_police_writes: control and depth writes to the bucket being decided held 9 to 55 us, others landing 2.0 us after they are sent | `runs/policing_tests.md`; the whole set again in the eighth release run (e010eaa) and after the policer's size cuts (72ccb60) |
| Ethernet egress drops | tb_egress_disabled_waiting makes cause 19 at the pins (two waiting packets dropped, counter 219 up by exactly 2, the frame on the wire delivered intact); tb_egress_too_long and tb_egress_no_room_waits hold causes 18 and 17 at zero in the cases closest to them; four planted faults caught | `runs/egress_drops.md` (521de2e) |
| Ethernet port out of context | the port synthesizes to 2,343 LUT4, 232 CCU2C, 48 LUT RAMs and 3,168 flip-flops, and meets clk_eth at 178.57, 175.44, 171.64 and 179.53 MHz against the 166.7 MHz aim and clk_core at 143.97 to 156.94 MHz against 120; no DSP block | `runs/ooc_units_compare_luts.md` (eeef030); the size cuts in `runs/size_eth.md` |
| Fair service of a freed link | tb_r1_rate at four alignments of the Ethernet streams lost nothing, each port taking 23.2 to 28.6% of every link in every phase, where the RTL before the turn lost a jumbo at two of them and gave the losing port 2.0% of a link; on the merged tree of 316f359 the same four runs passed again, shares 23.2 to 28.6%, jumbo phase 971 to 985 Mb/s per port, Ethernet ingress peak 10,545 of 11,776 words | `runs/fair_service.md` (5b96214, 4c369c2, 316f359) |
| Scheduler and engines out of context | the scheduler 137.42, 125.36, 133.23 and 136.05 MHz (5,071 LUT4 and 279 CCU2C in synthesis) and the Ethernet engine 125.06, 123.23, 127.76 and 131.94 MHz (2,600 LUT4 and 89 CCU2C) against the 120 MHz aim on four seeds (`make ooc-core` and `make ooc-engine` at eeef030); before the constant-comparison step the branches of the size cuts gave 133.48 to 140.37 MHz for the scheduler (e548e62) and 129.20 to 133.17 MHz for the engine (af4bb0c); the in-order engines 171.64 to 202.47 MHz (28b3d52, flow3 without the constant-comparison step) | `runs/ooc_units_compare_luts.md`, `runs/size_sched.md`, `runs/size_engine.md`, `runs/size_xbar.md` |
| Control unit, crossbar and link port out of context | the control unit clk_ctrl 104.89 to 120.11 MHz against 66.7 and clk_core 136.17 to 147.28 MHz against 120, and the link port clk_lw 182.05 to 189.04 MHz against 166.7, its receive clock 356.13 to 380.23 MHz against 333.3 and clk_core 181.95 to 199.56 MHz (`make ooc-ctrl` and `make ooc-link` at eeef030, four seeds each); the crossbar 225.43 to 235.40 MHz against 120 (`make ooc-core` at eeef030) | `runs/ooc_units_compare_luts.md`, `runs/size_ctrl.md`, `runs/size_xbar.md`, `runs/size_link.md` |
| Reference model | 80 unit tests and 10 model tests pass, 34 of them the policer's, written from the specification apart from the model | `make refmodel-test` at 6c56c26 |
| Murphi models | `make model` passed every run: 10 runs pass and 25 must-fail variants fail, with the link model's join check and the join rule | the twelfth release run (24b9b1b); `make model` at be63018 |
| Unit benches | core bench 29 cases with no listed miss, in-order bench 21 cases, Ethernet bench with the transmit lookup case and seven mutants, link bench 21 cases with the marker sweep (1,220 skews and offsets) and its broken-deskew mutant, control benches with 224 counters, every mutant caught | CI at 892973e |
| UARTs at both baud limits | a spacecraft-computer port carries 1,012-byte space packets both ways at divider 16 and 65,535 (763 baud, 14.09 s simulated in 458 s) and its planted bit-time fault fails | `make sc-port-unit` at fefe82e |
| Netlist smoke test | tb_smoke, tb_link_bring_up and tb_police_rate_zero pass on the netlist with constant comparisons in LUTs and the crossbar's hand-placed multiplexers; with the planted wiring fault tb_smoke fails | the twelfth release run (24b9b1b); `runs/netlist_checks.md` |
| Four-state run (Icarus) | all six links up, two telecommands, Ethernet frames in and out and traffic on every link for 320 us with 69 signal groups never unknown; fails on a planted unknown | the twelfth release run (24b9b1b); `runs/four_state_traffic.md` |
| Review case B2 and the open scheduler bounds | tb_unit_overlapping_aged reaches B2 as the review gives it and fails with its planted fault (27.5 us); tb_unit_two_link_conflict measures the multicast granted after 1,654.7 us, two tenures and the hand-off, its unicasts within 0.803 us; tb_recovery_inorder_flush drops 24 packets of a down link 330.4 us after it went down | `runs/gap_cases.md` (4b98f75) |
| Planted faults for the long checks | rows 4, 5 and 7 have clean verdicts, rows 8 to 10 (policer) are caught, rows 8 and 10 again on the present policer | `runs/planted_top_checks.md`, `runs/policing_tests.md` (6c56c26) |
| Pin plan | 152 pins in 116 ports pass the pin check; each of 15 bad plans fails it | `make pins-check` in CI |
| Pull after placement | on a written case two flip-flops moved to a far corner return to within a tile of where the placer put them; with the pull turned off the check fails | `make pull-flops-check` in CI |
| Release 1.0 figures | full place and route, coverage (92.5%), netlist smoke test and models as given in `runs/release_run.md` | the seventh release run (27b1d40) |

### Open

| Item | Figure | Source |
|---|---|---|
| Policer growth | like for like, the Ethernet port grew 14.7% in LUT4 and 18.5% in packed cells when the policer came in (44f698c), against under a tenth; after the mapping changes and size cuts the port packs into 3,114 cells, 8.3% above release 1.0's port, which is not a like-for-like figure (known issue 3) | `runs/ooc_eth_policer.md`, `runs/size_eth.md` |
| Refill instant at the pins | 68.0 to 76.0 ns after byte 47 against the specification's 48 ns (tb_police_delays, listed miss on refill_instant and pin_to_decision, known issue 4) | CI at be63018 |
| Scheduler bounds | a multicast whose set holds two links waits without bound under traffic the specification gives (1,654.7 us measured); the flush of an in-order source's packets behind such a multicast (listed miss, 1,600.2 us, against 1 ms); review case 3 (listed miss) | known issues 27 to 29 |

## Known issues

Each item gives its figure, cause and run. The review tables in `doc/design_review.rst` carry the same findings with their tests, and `runs/known_issues_history.md` says which items of release 1.0's list were closed and how.

1. Release 2.0 meets every clock on seeds 2, 3 and 4 but not on seed 1, which misses clk_lw[3] at 109.99 MHz against 125 (run 33): the path ends at a register of link 4's framer that takes its data on DI, from the LUT beside it, and that legalisation put 52 rows from its logic, which the pull after placement cannot move (known issue 53). The tightest link receive clocks (seed 3 at 259.34 MHz, 0.14 ns of slack) and the miss of run 32's seed 2 (227.53 MHz) are lane registers strung between a lane's receive pin and its FIFO, each inside the box of its neighbours, which the pull leaves too. clk_core passes by 2.4% to 6.0%. Router1 needed 58 to 65 minutes per seed beside other jobs; router2 does not converge on this design (runs 6 to 9), and the HeAP placer stops on the control-set rule.
2. The design is above the customer's 45,800-LUT estimate: 52,416 LUT4, 3,422 CCU2C, 572 LUT RAMs and 51,098 flip-flops in synthesis, which nextpnr packs into 64,890 of 83,640 TRELLIS_COMB cells (77.6%), with 206 of 208 block RAMs and no multiplier (24b9b1b; 71,690 at 8aaa4ef, release 1.0 69,859). Comparisons with a constant now map into LUTs instead of carry chains (run 29), and every unit was cut without a change at its ports that its benches see (`runs/size_*.md`). The largest parts are the 13 source engines (the four Ethernet engines about 3,100 LUT cells each), the scheduler (about 6,150), the crossbar (4,834 LUT4 and 520 PFUMX) and the control unit (about 8,500). nextpnr adds a carry cell in front of a chain whose carry-in is connected and behind one whose last carry feeds logic, which the LUT4 and CCU2C counts of synthesis leave out, so TRELLIS_COMB is the figure to compare with the device.
3. The policer's growth limit is not shown to be met. Like for like, the Ethernet port grew 14.7% in LUT4 (2,190 to 2,511) and 18.5% in packed cells (2,876 to 3,407) when the policer was added (`make ooc-eth` at 44f698c, `runs/ooc_eth_policer.md`), against under a tenth. After flow3, the constant-comparison step and the size cuts of the transmitter and the buffers, the port packs into 3,114 cells (d98e84b), 8.3% above release 1.0's port, but those changes would also shrink a port without the policer, and no such port was synthesized again. The carry chains of the exact arithmetic (33-bit times, a 35-bit step adder over 22 steps, two 20-bit subtractions) and two LUT RAMs pack to about 190 cells. A multiplier-based refill was estimated at about 120 cells less and not tried, because Yosys does not infer the ALU54B adders it needs.
4. The refill instant comes 68.0 to 76.0 ns after byte 47 reaches the RGMII pins, against the 48 ns that the specification derives from the first row of the latency budget, so the write-back comes up to 188.0 ns after the last byte against 176 ns, though at most 14 cycles after the receiver takes it, within its 16 (tb_police_delays, a listed miss on its checks refill_instant up to 76 ns and pin_to_decision up to 188.01 ns; any other failure of the test fails the run). The receive path before the frame handler (input registers, two capture stages, the LUT RAM FIFO and its pointer crossing) takes about 9 clk_eth cycles, where the budget row gives 6. Every decision still matches the model, which is given the instant, and the 3 us latency is not at risk (0.879 us at worst with policing on).
5. Policer details. An access that the policer does not hold waits only for the block RAM port it needs, within 40 clk_eth cycles as worked out from the sequencer (38 seen in a scratch bench that was not kept); no committed test measures it, and the tests see landings 2.0 us after the telecommand. A settings read answers two cycles later than in release 1.0 and a CAM register read one more cycle later, and the settings word reaches the port's read data through an OR that relies on the read strobe being one cycle wide. No test sends a frame that never ends, resets the control domain with policing on, or aims at the scan against a write-back; the held-write bench case covers a depth write only. The testbench applies telecommand writes to the model's policer at their landing and needs bucket 0 of Ethernet 0 disabled for that. The long-run rate within 1% needs a depth of at least a packet plus one gap's tokens, which the specification states. Of the Ethernet egress drops only cause 19 (disabled while waiting) can be made at the pins; the route lookup and the room check keep causes 17 and 18 at zero, which two tests check without making them rise (`runs/egress_drops.md`), so their counting paths are not exercised at the top level. Whether a disable that ends before a waiting packet's turn drops it is not stated; the RTL drops it.
6. The turn of a freed destination (`runs/fair_service.md`) counts only unicast queue heads as waiting, so a multicast candidate is still bounded only by ageing; an engine that holds three turns at once, or whose own aged candidate holds the reservation, can let a turn lapse. The 24-cycle hold is in the latency budget (2,060 ns in all), and the delay of a packet whose own engine is offering turns is not, since nothing bounds how many follow one another; neither is measured. The scheduler model runs the turn for one cycle, not 24, and leaves out the core's lag. turn_order passes on the RTL before the turn too and was seen failing only on a fault planted by hand. The pointer register stage was argued safe, not proven.
7. The block RAM wrappers place DP16KD cells with the output register only under `SYNTHESIS`. The 36-bit output register is assumed to take CLKB and OCEB in pseudo dual-port mode, checked only against our own DP16KD model (`tb/netlist/DP16KD.sv`), which shares the assumption. `bram_1024x18` writes half of an x36 word with byte enables under the same check.
8. Inside the core, inputs from across the core pass several LUTs before a register (the scheduler's request inputs 8 levels, the Ethernet engine's grant inputs 7 to 8), and the lookup's own logic is 9 LUTs deep with no out-of-context target of its own. The link ports' `port_up` and `eb_ready` and every `ib_core_ready` reach the core from LUTs; the Ethernet ports register theirs, so a falling ready reaches the core a cycle late, argued safe and not tested.
9. Ports 4 to 12 use the in-order source engine: a packet waits for every older packet of its port, and an aged multicast holds back its port's later packets. It sends a 13-byte packet every 20.0 cycles at best (`make core-lite-unit` at 8aaa4ef and at 84133b5).
10. Both engines drop a packet whose length is out of range or reaches past the commit pointer together with every word committed up to that pointer, and count one bad length; a length too short, or too long but inside the committed words, is not detected.
11. A rescan files each skipped packet with its first lookup's mask (core bench rescan_write), but no top-level test writes the route table while a rescan is pending, and the forward walk's guard 1,022 packets past the oldest skipped one was seen engaged only in a scratch copy.
12. Packets flushed by a reset of their ingress buffer are not counted one by one, so cause 0 equals causes 8 + 9 + 15 plus the flushed packets. A link word reset clears its links' event crossings, so an event still crossing can be lost. A link egress drop that meets a link-side discard in one cycle is counted a cycle late and now survives a core reset (link bench case, failing before the change at be1c113).
13. Egress buffer: the acknowledge of a core reset request is held while a start of packet is on show, reached on seed 1 in three of four modes. In cut-through mode a start of packet that arrives while an owed abort is written is lost and counted as no room. Both bench cases were written with the fix.
14. A PPS edge shortly after the ticks wrapped by themselves can step the mission time back by up to the oscillator error (about 50 us at 50 ppm); the core's copy steps by up to 5 ticks.
15. The board link goes UP on the first good credit word, which proves that we hear the far end, not that it hears us. It sends frames and sets its port-up bit only after a credit word in state UP, so a one-way fault keeps the link UP without traffic until the far end's align limit, and no frame is lost at a join. The link does not check the far end's charged count. For about 0.3 us after the far end goes down the router keeps sending until its clock monitor notices, so a short frame that ends in that window is counted as sent and lost uncounted at the far end (seen in the link bench, `runs/link_join.md`). The router takes a board down after 40 us of stall even while that board holds with its flag set, and the flag is set by any word in the buffer. `link_duplex` of the link model grew from 8.6 to 23.7 million states with the join rule.
16. The link model's liveness check runs with data one way only. Model runs are limited by processor time (1,800 s), and sched_admit_late runs without the tenure, which took 843 s with it.
17. nextpnr 0.11 checks hold at one delay model with ideal clocks and no fast corner; `make top-crossings` checks one uniform bound per clock pair and leaves paths from input pins to their budgets in `doc/interface_timing.rst`, whose data-sheet and board figures are assumed. The input delay taps are user values of 39 and 50, read back from every routed configuration, but not confirmed against the vendor's tools.
18. A UART frame cut by a core reset is padded to its header length (up to 88 ms at 115,200 baud) and closed with the inverted CRC-16. Housekeeping builds each packet 200 us before its period ends and reads the counters 37 indices apart, which assumes a read's round trip under 37 core cycles; a telecommand can wait about 205 us behind a build.
19. The first cycle after each reset: the link first-cycle tests reach the first ready control cycle by a sweep that lands on its fourth attempt, so a change of reset length can leave it short; the core domain is tried only in the core bench; a frame cut by an Ethernet reset is not counted although cause 4 lists it; frames in the 2 us after a link word reset were not examined. tb_r5_reset_eth passes only while its probes leave room for the reset telecommand.
20. The ingress buffer holds its release pointer after a clear until the core's first read (review case 1), which relies on every engine's order with no assertion.
21. The multicast wait bounds exceed what an Ethernet ingress buffer holds behind a waiting jumbo (302 us at line rate), so that port can lose frames in the worst case; the specification states this.
22. The netlist smoke test runs three tests that need no internal signal, with zero-delay cell models and our DP16KD model; its policing case covers buckets at R = 0 with room only, so refill at a nonzero rate, the idle rule, the delays and writes during a decision are checked on the RTL alone, and that mode does not follow an Ethernet reset. The four-state run reads copies of the RTL rewritten for Icarus 13 (`tb/netlist/icarus_rtl.py`, which also names the package in five register bus selects where Icarus reads a wildcard-imported constant as unknown, and keeps the scheduler's turns in an unpacked array of rows); it sets the UART divider to 16 itself, and each link is looped back as its own far end.
23. Yosys warns of an asynchronous load value missing for two temporaries in the scheduler's reset block and of shift counts that overflow in the one-block buffers (seen at 793c167); Verilator reports single-bit combinational loops in the netlist.
24. Several bench checks were written with the RTL they check (the aligner bench, egress reset cases, the core benches' lookup assertions, the exhaustive 8b/10b check, the header-length cases, the policer's unit bench section), and the benches repeat code (the in-order bench the core bench's checks, the gap tests a feeder of `tests_units.cpp`, and the two in-order flush tests the same closing steps of draining, counter deltas, skipped counters and the 1 ms verdict, the planted-fault Makefile stanzas, `bram_1024x18` the DP16KD instance of `bram_512x36`).
25. Out of context the Ethernet port meets clk_eth with 2.9% to 7.7% (eeef030); on seeds 3 and 4 its worst path is the policer's block RAM output into the step adder, and on seed 1 its length register into the bucket subtraction. The block RAM output path missed the aim on seed 4 before the size cuts (158.93 MHz) and on seed 3 at 44f698c (152.16 MHz), and the full-size plan puts that block RAM on row 70, away from the port's band. Registering the block RAM word before the step was not tried. The control unit's tightest clock out of context is clk_core, 136.17 MHz on seed 2 against 120 (eeef030). The crossing bounds out of context are not constrained and hold is not checked there.
26. The Ethernet engine keeps `grant_orig` and `w_looked` only for the core bench. The 23-cycle bound from commit to candidate leaves out waiting for the shared lookup and any rescan.
27. A multicast whose set holds two or more links has no wait bound under traffic that the specification gives, the 3 us being kept: tb_unit_two_link_conflict measured 1,654.7 us with two tenures of 728.2 us and a hand-off. Each source ages one candidate at a time, so a later candidate's wait adds the earlier one's, and behind such a multicast it never ages. Every other aged candidate waits at most one tenure per such holder ahead of it (9.5 ms behind twelve). The two-link tests pace their traffic from the core's busy and idle-link vectors and depend on the scheduler's timing.
28. The 1 ms flush is not met for an in-order source whose packets for a down link wait behind its own multicast in that conflict: tb_recovery_inorder_flush_conflict (listed miss on flush_time up to 1,600.25 us) dropped them 1,600.24 us after the link went down, when its unicasts stopped. Without the conflict the flush took 330.4 us; the rate at which an Ethernet source drops packets for a down port is not measured, and an ageing limit planted 90,000 cycles long still passed that test.
29. Review case 3 stands: a 64-byte frame for idle link 4 starts 49.34 to 49.52 us after its last byte behind its own port's multicast to links 4 and 5, which waits 35.6 to 35.8 us (tb_unit_multicast_then_idle, listed miss on idle_link_start up to 49.52 us); no rule keeps order, the all-free grant and the 3 us together.
30. At 763 baud the three packets of tb_unit_sc_slowest need about 0.4 s of simulated time, hours of this testbench. The test stops 13.8 ms after the sends, once both dividers read back 65,535 and the first character of each computer's frame has left the router on whole bit times of 1,310.7 us, and fails its simulated_budget check with the three packets owed (listed miss). No whole frame at that rate is shown at the top level, nor the counters after it. It used 54% of its 3,600 s time-out at a load of about 30, and a time-out now fails the run. The port bench covers the slowest rate but leaves out the divider's register write, the APID lookup through the bridge, bad frames and byte gaps at that rate.
31. The reservation passes from holder to holder, and from a lone holder to itself at the end of its tenure, with no cycle between them (core bench res_handoff_bound, res_tenure_alone and res_tenure pass, `runs/reservation_handoff.md`). Each hand-off to another source pauses every grant for five cycles, and a request checked in those cycles is offered again and can wait one more engine rotation (up to 533 ns), which the latency budget does not carry and no test measures. No bench case reaches review findings H2 or H3, which are fixed by reading the RTL. The scheduler alone gives 125.36 to 137.42 MHz against the 120 MHz aim (eeef030), its worst path on seed 2 from an input register of its request path into the bound register; at e548e62 it ran from the grant register through the granted word count into a words-left register; in the full device clk_core's worst path on seed 1 of run 31 runs from an in-order engine's aged flag into the scheduler's bound register. tb_unit_two_link_conflict now counts whole tenures in each hold, and that form of its check has not been seen to fail.
32. Two packets that reach one idle link together cannot both start within 3 us, and grants are not ordered by arrival; the reading of an idle link in the specification has not been agreed with the customer. A unicast whose port's walker is behind can lose its freshness to another packet.
33. The wait bounds assume that a board frees credit at link pace; a board freeing one unit every 39 us passes the 40 us stall rule while a jumbo waits about 1.4 ms, and no minimum credit rate is specified.
34. The reference model does not model a spacecraft-computer egress discarding for lack of room, so tb_unit_table_writes sends only what the UART can carry, and it took 2,999 s against its 3,600 s limit beside other jobs.
35. tb_recovery_credit allows each held probe 10.5 us past its due time, so a router that holds probes briefly after the link goes down still passes, and the probes' wait during the stall is not checked.
36. The planted faults for the long checks are judged by their rows' tests only; the rate checks judge loss, link state and a board's offer, not the delivered rate, so a fault that only slows a port may pass (worked out, not run). Policer rows 8 and 10 were caught again on the policer of 6c56c26 (`runs/policing_tests.md`); the size cuts of 4164635 changed the policer after that and the rows were not run on it.
37. tb_r1_rate's share figures count a port as passed over when another source takes a link it waits for; in the minimum-frame phases a port was passed over up to 13 times in a row at 316f359, where 24 frames of each port queue at once, and the test judges loss and rates, not that count. It runs about 20 minutes per alignment outside CI.
38. The policer keeps its settings in a block RAM that no reset clears, as the specification asks, so its state after power-up is the configured device's all-zero content (every bucket disabled). Our block RAM simulation models start at zero for that reason (30ceab6); Verilator starts memories at zero anyway, so only the four-state run saw the fault, and no check reads the configured content of the policer's block RAM from a bitstream.
39. LUT RAM far from its logic, the cause of release 1.0's misses, is fixed only in the CAM (`runs/port_lutram.md`). A register stage on the Ethernet engine's offered-header RAM met 120 MHz on four seeds out of context but made tb_eth_counters and tb_police_min_gap count one packet more than the model (`runs/engine_lutram.md`). That count was a testbench race, since the drain before the counter read did not wait for the policer decisions of the last frames, and the drain now waits for them (`runs/eth_egress_gap.md`). The register stage was not tried again. The egress buffer's output queue gained nothing from a head register, because its read address already comes straight from a register.
40. The top-level tests end on wall-clock time-outs, so a machine loaded far beyond its cores can fail a passing test: with two release runs beside it, CI's tb_drifting_clocks ended on its 2,400 s time-out on 30ceab6, and the same set passed in 14.2 minutes on bc81cbb with the same RTL.
41. `scripts/release_summary.py` reads the last clock table of a seed's log whether routing finished or not, so a seed stopped in routing is shown with nextpnr's estimates after placement (seed 4 of the eighth release run, `runs/release_run.md`). Such a seed still fails, because no hold result follows, but its figures are not routed ones. The summary does not say which kind it read.
42. Deskew pairs the alignment markers that start every fourth idle frame, and its 128 ns wait rests on the arithmetic in the Board link protocol, Deskew: two markers of one idle frame reach the FIFO heads at most 72 ns apart, which assumes that both lanes' FIFO pointers cross into the word clock with the same delay. A crossing that resolves a cycle late adds 8 ns inside the 56 ns margin, and no bench makes that case. Under the join rule a far end sends no frame before it has seen this end UP, so the markers come in every idle stretch before a join. In tb_link_deskew_rejoin a board's power cycle showed as framing loss (cause 2) on every skewed link in two of three rounds and as clock loss in the first, because the lagging lane runs dry before the 256 ns clock-loss check; the test accepts either cause for a power cycle, and why the rounds differ was not traced.
43. Each Ethernet source engine holds its first-read stamps and first-lookup masks in three block RAMs, so the block RAM plan uses 206 of the 208 blocks. A stamp keeps six bits of the seconds and is exact while a packet waits under 64 s after its first header read. About 32 LUT4 per engine would go by using the block RAM in its native 1024x18 mode, which our DP16KD model does not cover. The stamp order is checked at link egress only, because only links carry the header, and the control port's replies are left out (`runs/stamp_gap_port_up_checks.md`).
44. The Ethernet transmitter looks up a waiting packet's destination MAC as soon as its start word enters the egress read queue, up to a whole frame (74 us behind a jumbo) before it leaves, so a route-table write in that time is not seen by the frame. A packet whose start enters the queue while another still waits for its header is looked up after its header is read, as before, and the padding of the short frame before it covers that lookup by arithmetic, not by a test of the worst table-port contention. The margin rests on the read queue staying eight words deep. tb_eth_back_to_back covers links 0 and 1 into Ethernet 1 only and judges about two thirds of the short frames (`runs/eth_egress_gap.md`).
45. `make top-synchronizers` finds synchronizers by their `async_reg` stages. It accepts any other clock as a first stage's source, not the one that `doc/clocks.rst` names, does not judge the 35 reset synchronizers, cannot see a crossing without an `async_reg` stage, and for 236 stage bits whose net name synthesis drops it relies on the source line kept on the cells. A port-up glitch itself cannot be shown in zero-delay simulation, so the mend of the spacecraft-computer and control ports is checked by this structural check alone.
46. A listed miss names its failing checks with their figures in `tb/top/expected_misses.txt` and `tb/unit/core/core_misses.txt`. A line in the older form (name, then reason) reads the first word of the reason as a check name; it cannot pass unnoticed, because that check never fails, but the format gives no error for it. `Env::drain` polls every 200 ns while a board counts as idle only in the gap between idle frames, so tests that use it can idle up to 1 ms of simulated time; the newer tests settle on a 20 ns poll instead.
47. The size cuts were checked with the benches named in their records, the CI set and the release run. The scheduler's cuts were also run in lockstep with the scheduler of 8047f8d on random inputs (0 mismatches in 400,000 to 900,000 cycles per cut, five planted faults caught), and the Ethernet engine's in the core bench beside the engine of 8047f8d (21.7 million engine cycles, no output differed); neither lockstep bench is in the repository, because each needs a copy of the old unit. The earlier commits of each branch were synthesized and timed but not simulated on their own.
48. The Ethernet engine keeps a blocked destination's resume point as a 10-bit walk sequence number, which is exact only while that point lies between base and the forward walker, a rule that a simulation check tests and nothing proves. Its committed-word count is exact only while the walker is not past the commit pointer, which the design keeps and no check tests. A grant's slot block lands a cycle later, so the release pointer can wait one more cycle, never less. Its queues flip a head bit instead of shifting, which puts one more LUT (five) in front of the offered-header RAM's read address, the path that missed clk_core in runs 20, 21 and 23.
49. The link port's transmit path takes one link word cycle more, because one 8b/10b encoder serves both lanes and the framer is asked a cycle earlier, and its transmit CRC now takes a byte at a time and is the worst clk_lw path out of context (176.24 to 183.65 MHz against 166.7). The link bench's bring-up and rejoin times (10.9 us to both ends up and after a power cycle, 2.49 to 2.51 us to join, at 1d3bda7) are 0.2 us above those of 316a7df; the tree before this change was not run for comparison. The credit status register's units left trail the charged count by one cycle.
50. The crossbar's destination takes no word for two cycles after a load, which relies on a transfer's set-up leading its first word by at least two cycles (about five are worked out); a simulation check in the crossbar stops the run if a word of the transfer leaves in the load cycle or the one before. Its Ethernet group is built from hand-placed LUT4 and PFUMX cells (`rtl/core/mux4_slice.sv`) whose models in `rtl/sim` are read as declarations by synthesis and left out of the netlist simulation, and its register is cleared by a synchronous reset through an inverter.
51. The in-order engine rejects a packet longer than its buffer as a bad length at once, and its age count and packet end start unknown in four-state simulation, read only after they are written. The egress buffer's output word has no reset and is read only with its valid flag.
52. Place and route reads a copy of the netlist in which the flip-flops of 238 thinly anchored control sets carry a leading `~` (`scripts/legalise_order.py`), because nextpnr 0.11 legalises single cells in descending order of their names and otherwise searches without end for a tile that takes a set with no member placed (run 30). This rests on nextpnr's order, not on an option it offers, so another version may need another rule; `make legalise-order-check` checks the script, not nextpnr. Reports of placed and routed netlists show those flip-flops with the `~`.
53. The pull after placement (`flow/pull_flops.py`) moves only flip-flops that take their data on M, about 1,400 per seed; the 25,147 that take it on DI stay, because DI comes only from the LUT beside them and moving them left nets that router1 could not route (run 32). It trusts nextpnr's own legality check for each site and writes the new site into the cell's attributes itself. A flip-flop between distant neighbours is left inside their box however far from its best spot, and a trial that moved those as well gave no better estimates (run 32). `make pull-flops-check` runs it on a written case of four flip-flops, not on a design as full as the router. The older reset-copy move (`flow/reset_relocate.py`, `PNR_RELOCATE=1`, off) stops on the placement of seed 2 of a059736's netlist with "no free flip-flop near X69 Y91" for a left-side register reset copy.
54. A board link keeps its forwarded clock for 12 word-clock cycles after it goes down, which covers our own receiver's input registers, aligner and FIFO write; how many edges a processing board needs after the last bit is not specified. The link bench's wiring model now lets a stopping clock carry out the bits launched before it stopped, as on a board; with it and the run-on the bench's down times grew by 0.09 to 0.16 us, and the figures table of the Board link protocol now gives those of 1d3bda7 (`runs/link_down_counts.md`).
55. An Ethernet port's sent crossing and its transmitter take their resets from two reset copies, so a reset that lands within their skew of the sent event could lose the count of a whole frame (found by reading, not simulated). The spacecraft-computer ports' event crossings now count an event that reaches the core inside a core reset, which also keeps their ingress no-room events in that reset, and the control port's crossings still drop such events (interface document, Domain reset while counter events happen).
