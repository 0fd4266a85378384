# First release run

`make release` was run once, on a clean clone of 9353f4d, before the scheduler, engine, port and test changes that followed it were merged. It checks every full-size item of the release on one commit and writes one summary. The run took about 2 hours 45 minutes with `-j4`, beside other work on the same machine. It failed on one step, so 9353f4d is not a release.

```
Release run of 9353f4d85adef2ee37b6fc5fa21e48e077b7cb4b
Steps
  synth          PASS               14 min 46 s
  pnr            FAIL (exit 2)      65 min 31 s
  bitstream      PASS                0 min  5 s
  tb-all         FAIL (exit 2)      64 min 22 s
  coverage       PASS               37 min 14 s
  netlist-smoke  PASS               75 min 56 s
  four-state     PASS                2 min 26 s
  model          PASS                6 min  8 s
Seeds
  seed 1: PASS, tightest clk_lw[3] 127.52 MHz against 125.00 (+2.0%)
  seed 2: PASS, tightest clk_eth 125.85 MHz against 125.00 (+0.7%)
  seed 3: FAIL, tightest clk_lw[3] 104.80 MHz against 125.00 (-16.2%), missed clk_eth 115.46, clk_lw[3] 104.80
  seed 4: FAIL, tightest clk_eth 108.55 MHz against 125.00 (-13.2%), missed clk_eth 108.55, link_rx_clk[4] 249.19
  closure: committed seed 1 passes, 1 other seed(s) pass, 0 without a result: MET
Result
  FAIL: tb-all
```

The pnr step exits non-zero because two seeds miss, while the summary's closure rule (the committed seed and one of the three others) is met. The four seeds are run 13 in runs/pnr_full.md. The bitstream was packed by ecppack from seed 1 (1,784,180 bytes) and is not kept.

tb-all ran 33 tests: 29 passed and 4 failed as listed misses (tb_housekeeping, tb_s1_reserved_long, tb_s1_reserved_late, tb_r5_reset_core). It failed because tb_r2_latency_b, listed as a miss, passed. That test measured about 19 us in earlier runs of the same RTL, so whether its probes meet the reservation depends on run conditions such as the relative phase of its streams, and a pass of it on one run shows nothing. The scheduler change merged later makes it pass by rule, and it has left the list. tb_r1_rate passed in its short form of that tree (986 s).

Line coverage by the CI set was 92.0% (3,356 of 3,647 lines) against the 90% floor. The netlist smoke test passed tb_smoke and tb_link_bring_up on the synthesized netlist of this RTL. The four-state run and both Murphi models with every rejected-rule variant passed.

Not checked by this run: anything merged after 9353f4d. The new top-level tests of recovery, rates and units, and the RTL changes, were run only on the trees where they were made, as the README records.

# Second release run, of 5b992d9

`make release` was started on a clean clone of 5b992d9, the tree with the merged scheduler, engine, port and test changes, beside eight other jobs on the same machine, so that the load stood between 25 and 55 on 15 cores for most of the run. It was stopped by hand after 3 hours 15 minutes and wrote no summary. What each step had shown by then:

| Step | Outcome |
|---|---|
| synth | pass, 13 min 56 s |
| pnr | fail: seeds 2 and 3 meet every clock, seeds 1 and 4 miss (run 14 in runs/pnr_full.md), about 130 minutes per seed under the load |
| bitstream | not packed, because seed 1 failed |
| tb-all | stopped after 43 of its 50 tests: 33 passed, 9 failed as listed misses, and tb_recovery_credit, never run before, failed unlisted; tb_unit_sc_slowest was still running and needs hours |
| coverage, netlist-smoke | stopped by hand after 63 minutes, to give their cores to the place and route |
| four-state | fail at once: the copy script's exact-text rewrites no longer matched the engine and scheduler (fixed afterwards by rewriting each named pattern from its file's struct declarations) |
| model | fail: sched_three missed its bound under the idle-link rule (reworked afterwards, runs/model_sched.md), and link_duplex did not finish within its five minutes on the loaded machine, against 153 s on a quiet one |

The run showed three faults of the release flow itself, beside the design's: a test that needs hours in the full list, a four-state copy step that breaks on any edit of the rewritten lines, and model time limits that the machine's load alone can break. The first two were changed after the run; the third is listed in the README.

# Full top-level list on the RTL of b1c2440

The `tb-all` step was run alone, as `Vrimini_top --all --jobs 6`, on the tree of 6d9277f (RTL of b1c2440), beside place and route run 15. It took 89 minutes, the longest tests being tb_unit_sc_fast (50 minutes), tb_r1_rate (37 minutes) and tb_unit_sc_slowest on its 30-minute time-out.

| Result | Tests |
|---|---|
| passed | 47 tests, tb_r3_small_returns among them (12,935 packets, none lost) |
| passed while listed | tb_b1_reset_eth_credit_wait and tb_unit_sc_fast, both since taken off the list, so the run's verdict was a failure |
| failed, listed | tb_r1_rate (one 9,210-byte packet of Ethernet 3 for link 2 refused for lack of room), tb_unit_table_writes, tb_unit_multicast_then_idle, tb_reset_first_cycle_eth, tb_reset_first_cycle_link_left, tb_reset_first_cycle_link_right, and tb_unit_sc_slowest ended by its time-out |

Seven of these tests were run again on 34d5d04, after the freshness change of ed62128: tb_r2_latency_b, tb_s1_reserved_long, tb_s1_reserved_late, tb_s6_aged_own_source, tb_unit_overlapping_aged and tb_b1_reset_eth_credit_wait passed with the same latency figures (0.715 to 0.767 us), and tb_unit_multicast_then_idle failed as listed. The other tests were not run on the final RTL apart from the CI set.

# Third release run, on the RTL of aa10301

`make release` was run from 23:34 to 02:16 (2 hours 42 minutes) on a clean clone of a tree whose RTL is that of aa10301 and whose commit is not in the history, beside six other jobs for most of that time, with the load between 20 and 42 on 15 cores. It wrote its summary, and it fails on the place and route rule alone. The summary's first line, which gives the full commit name of that tree, is left out below.

```
Steps
  synth          PASS                9 min 48 s
  pnr            FAIL (exit 2)      77 min  0 s
  bitstream      FAIL (exit 1)       0 min  0 s
  tb-all         PASS              155 min 47 s
  coverage       PASS               61 min 46 s
  netlist-smoke  PASS               98 min 35 s
  four-state     PASS                2 min 47 s
  model          PASS               42 min 16 s
Seeds
  seed 1: FAIL, tightest clk_eth 101.24 MHz against 125.00 (-19.0%), missed clk_eth 101.24, link_rx_clk[2] 229.73
  seed 2: PASS, tightest clk_core 97.01 MHz against 90.00 (+7.8%)
  seed 3: FAIL, tightest clk_eth 107.02 MHz against 125.00 (-14.4%), missed clk_eth 107.02
  seed 4: PASS, tightest clk_core 91.60 MHz against 90.00 (+1.8%)
  closure: committed seed 1 fails, 2 other seed(s) pass, 0 without a result: NOT MET
Result
  FAIL: bitstream, pnr
```

The four seeds are run 16 in runs/pnr_full.md. Each miss is a single register that strict legalisation placed far from its logic. The bitstream step packs only from a passing committed seed, so it failed with the seed.

tb-all ran all 56 tests: 49 passed and 7 failed as listed misses (tb_r1_rate, tb_unit_table_writes, tb_unit_multicast_then_idle, the three first-cycle tests and tb_unit_sc_slowest on its time-out), with no unexpected result. tb_unit_sc_fast passed in 52 minutes and tb_r1_rate failed as listed after 62 minutes. Line coverage by the CI set was 92.5% (3,441 of 3,721 lines). The netlist smoke test passed tb_smoke and tb_link_bring_up on the synthesized netlist with the block RAM output registers, the first time on that RTL. The four-state run passed. Every model run passed and every must-fail variant failed as expected, under the limit of processor time that replaced the five-minute wall-clock limit; link_duplex took 564 s of wall time on the loaded machine, which the old limit would have failed.

In this run the seeds waited 36 minutes for a job slot, because the make rule gave the four slots to the test steps and the models first. Since c7ff1e3 the release runs synthesis, the seeds and the bitstream as one chain that starts at once.

# Fourth release run, on the RTL of 156a40a

`make release RELEASE_JOBS=6` was started at 02:49 on a clean clone of a tree whose commit is not in the history, with the rescan, tenure, first-cycle, timing and test changes (the RTL of 156a40a) and the floorplan fix that binds the four new block RAMs. A first attempt on the same RTL without the fix stopped in the pnr step after 35 s, because the floorplan found the engines' new mask blocks without a site; the fix binds them to free sites of row 70. This was the first release run to start synthesis and the seeds at once.

| Step | Outcome | Time |
|---|---|---|
| synth | pass | 10 min 16 s |
| tb-all | pass: 56 tests, 53 passed and 3 failed as listed misses (tb_r1_rate, tb_unit_multicast_then_idle, tb_unit_sc_slowest on its time-out), no unexpected result | 99 min |
| coverage | pass: 92.4% of lines (3,472 of 3,756) by the CI set, floor 90% | 34 min |
| netlist-smoke | pass: tb_smoke and tb_link_bring_up on the synthesized netlist | 81 min |
| four-state | pass | 2 min 13 s |
| model | pass: every run and every must-fail variant, with the reservation tenure | 31 min |
| pnr | fail: no seed meets every clock (run 17 in runs/pnr_full.md); the committed seed misses link_rx_clk[4] at 233.48 MHz | 119 min |
| bitstream | fail, not packed because the committed seed failed | 0 s |

Every test that the specification's review rows and the README name as passing passed again, among them the three first-cycle tests, tb_unit_table_writes and tb_b1_reset_eth_credit_wait, which were listed misses or new on the tree of the third release run. Pin to pin, the worst idle-link latency was 0.759 us, and 0.751 to 0.767 us behind a reservation. tb_r1_rate failed as listed: Ethernet 3 delivered 826 Mb/s in the jumbo phase against 973 to 985 Mb/s for the others, filled its ingress to 11,774 of 11,776 words, and one 9,210-byte packet from Ethernet 3 to link 2 was never delivered; the six links returned 476 to 480 Mb/s of 480 offered in that phase.

The run ended at 05:00 (2 hours 11 minutes) with this summary:

```
  seed 1: FAIL, tightest link_rx_clk[4] 233.48 MHz against 250.00 (-6.6%), missed link_rx_clk[4] 233.48
  seed 2: FAIL, tightest clk_core 87.85 MHz against 90.00 (-2.4%), missed clk_core 87.85, clk_eth 122.93
  seed 3: FAIL, tightest link_rx_clk[5] 196.00 MHz against 250.00 (-21.6%), missed clk_core 84.51, clk_lw[3] 124.81, link_rx_clk[5] 196.00
  seed 4: FAIL, tightest clk_eth 114.47 MHz against 125.00 (-8.4%), missed clk_core 87.54, clk_eth 114.47
  closure: committed seed 1 fails, 0 other seed(s) pass, 0 without a result: NOT MET
Result
  FAIL: bitstream, pnr
```

So the tree of this run is not a release. Every step that checks function passed on this tree, and the closure lost ground against run 16: the new mask blocks, bound to the only free block RAM row, pull Ethernet engine 2's logic across the die, and two link lanes' reset synchronizers were again placed far apart.

# Fifth release run, of 246ce24

`make release RELEASE_JOBS=6` was run on a clean clone of 246ce24 from 07:09 to 08:35 (1 hour 26 minutes), beside unit-level work of up to six jobs. Its RTL adds to that of run 18 (52ceb3f) the registered change flag of the value crossings.

| Step | Outcome | Time |
|---|---|---|
| synth | pass | 6 min 28 s |
| pnr | fail: seed 1 meets every clock, seeds 2, 3 and 4 miss clk_eth (run 19 in runs/pnr_full.md) | 75 min 30 s |
| bitstream | pass: packed from seed 1 | 3 s |
| tb-all | fail: 56 tests, 54 passed and 2 failed as listed misses (tb_unit_multicast_then_idle, tb_unit_sc_slowest on its time-out), and tb_r1_rate, a listed miss, passed | 62 min |
| coverage | pass: 92.5% of lines (3,495 of 3,777) by the CI set, floor 90% | 21 min |
| netlist-smoke | pass: tb_smoke and tb_link_bring_up on the synthesized netlist | 47 min |
| four-state | pass | 1 min 3 s |
| model | pass: every run and every must-fail variant | 28 min |

tb_r1_rate passed: in its jumbo phase Ethernet 0 to 3 delivered 985, 985, 973 and 980 Mb/s, the Ethernet ingress peaks were 11,246, 8,267, 10,427 and 10,427 of 11,776 words, and the links returned 476 to 479 Mb/s of 480. On 52ceb3f the same test lost one packet of Ethernet 3 in that phase. The cause of the loss, uneven service of ports that wait for one link, was not changed by 246ce24, whose crossings only shift when the engines see their pointers, so the pass shows a different phase of the offers and not a fix. The unexpected pass fails the step, because the list of misses must match the tree. Worst idle-link latencies in this run: 0.799 us behind 40 queued frames, 0.775 to 0.791 us while multicasts wait for the link, 0.855 us in tb_unit_overlapping_aged.

```
  seed 1: PASS, tightest clk_eth 132.21 MHz against 125.00 (+5.8%)
  seed 2: FAIL, tightest clk_eth 107.83 MHz against 125.00 (-13.7%), missed clk_eth 107.83
  seed 3: FAIL, tightest clk_eth 119.42 MHz against 125.00 (-4.5%), missed clk_eth 119.42
  seed 4: FAIL, tightest clk_eth 114.16 MHz against 125.00 (-8.7%), missed clk_eth 114.16
  closure: committed seed 1 passes, 0 other seed(s) pass, 0 without a result: NOT MET
Result
  FAIL: tb-all, pnr
```

So 246ce24 is not a release. It is the first release run whose committed seed met every clock.

# Sixth release run, of 943377d

`make release RELEASE_JOBS=7` was started at 09:14 on a clean clone of 943377d, which merged into the RTL of cfb5e31 the turns per destination (the scheduler gives a freed destination to the next waiting source in pointer order), the reservation hand-off without a cycle between holders, the scheduler's restructured round-robin searches and their bench cases and reviews. At 11:45 the steps stood as below, and seeds 1 and 4 were still routing after about 110 minutes with 20,000 to 24,000 overused wires left. The run was not waited for.

| Step | Outcome | Time |
|---|---|---|
| synth | pass | 5 min 52 s |
| pnr | not finished: seed 2 misses clk_eth (93.41 MHz) and clk_lw[3] (82.35 MHz), seed 3 misses clk_core (87.37 MHz), clk_eth (95.65 MHz) and clk_lw[3] (72.74 MHz); seeds 1 and 4 still routing | |
| tb-all | fail: 56 tests, 54 passed, 2 failed as listed misses, and tb_recovery_credit failed ("board probe held after link 3 went down"), not analysed | 66 min |
| coverage | pass: 93.1% of lines (3,559 of 3,821) by the CI set | 22 min |
| netlist-smoke | pass | 51 min |
| four-state | fail: Icarus does not elaborate the restructured scheduler (`turn_of` at scheduler.sv line 564, a variable index in a constant expression at line 568) | 2 s |
| model | pass | 27 min |

tb_r1_rate passed on this tree, with Ethernet 3's share of the links 23.4 to 24.6% and its longest wait for a link 273.6 us. The merged scheduler routes worse than that of run 19 on both finished seeds, and the tree breaks a recovery test and the four-state run, so the merge was reverted on the main line (its tree is that of cfb5e31 again) and the changes (the turns per destination, the reservation hand-off, the restructured searches and their reviews) stay out of the main line until these are fixed.


# Seventh release run, of 27b1d40: release 1.0

`make release RELEASE_JOBS=6` was run on a clean clone of 27b1d40 from 15:03 to 16:18 (1 hour 16 minutes), beside a CI run of the same commit. Its RTL is that of cfb5e31, synthesized with the small control sets moved into logic (`runs/control_sets.md`), with seed 2 as the committed seed and tb_recovery_credit's check of the probes held in a credit stall (`runs/recovery_credit_turns.md`). The summary passed, so 27b1d40 is release 1.0.

| Step | Outcome | Time |
|---|---|---|
| synth | pass | 5 min 11 s |
| pnr | seeds 2, 3 and 4 meet every clock with hold, seed 1 misses clk_core (87.86 MHz); `make pnr-seeds` exits with an error for seed 1, and the summary judges closure by the release rule | 70 min 24 s |
| bitstream | pass: packed by ecppack from seed 2 | 2 s |
| tb-all | pass: 56 tests, 54 passed and 2 failed as listed misses (tb_unit_multicast_then_idle, tb_unit_sc_slowest on its time-out) | 60 min 45 s |
| coverage | pass: 92.5% of lines (3,491 of 3,773) by the CI set, floor 90% | 19 min 36 s |
| netlist-smoke | pass: tb_smoke and tb_link_bring_up on the netlist that place and route read | 40 min 54 s |
| four-state | pass, with every board link idle (README known issue 27) | 54 s |
| model | pass: every run and every must-fail variant | 23 min 34 s |

```
Seeds
  seed 1: FAIL, tightest clk_core 87.86 MHz against 90.00 (-2.4%), missed clk_core 87.86
  seed 2: PASS, tightest clk_eth 134.57 MHz against 125.00 (+7.7%)
  seed 3: PASS, tightest clk_eth 127.81 MHz against 125.00 (+2.2%)
  seed 4: PASS, tightest link_rx_clk[2] 257.33 MHz against 250.00 (+2.9%)
  closure: committed seed 2 passes, 2 other seed(s) pass, 0 without a result: MET
Result
  PASS
```

Every seed gave exactly the figures of run 20 (`runs/pnr_full.md`), whose netlist had the same content, and the placement picture of seed 2 is the same file. Every seed read back the expected delay taps on its 32 delay cells (39 on the RGMII inputs, 50 on the link lanes), had no hold violation and kept its 34 clock pairs within their bounds.

tb_r1_rate passed as on 246ce24: in its jumbo phase Ethernet 0 to 3 delivered 985, 985, 973 and 980 Mb/s with nothing lost, Ethernet 0's ingress peaked at 11,246 of its 11,776 words, and the links returned 476 to 479 Mb/s of 480. tb_r3_small_returns, the three recovery tests and the reset tests passed. Worst idle-link latency 0.799 us behind 40 queued frames, 0.783 us over frame sizes from 64 to 9,216 bytes, 0.855 us in tb_unit_overlapping_aged, against 3 us.

Not covered by this run: the uneven service of ports that wait for one link (README known issue 9), whose fix is in a trial tree with the reservation hand-off, outside the main line, and does not yet close timing (run 21); the out-of-context runs of the units; the UARTs at the slowest rate (tb_unit_sc_slowest ends on its time-out); and any hardware.

# Eighth release run, of e010eaa: the first run of the release 2 tree

`make release RELEASE_JOBS=6` was started on a clean clone of e010eaa at 02:48, beside the out-of-context and unit work that followed it. Its RTL is the release 2 tree of 316f359 (policing, the 224-counter map, the turn of a freed destination) with the version register at 2.0. It wrote no passing summary: the four-state step failed at once, and the place and route step could not place the design on three of its four seeds.

| Step | Outcome | Time |
|---|---|---|
| synth | pass: 58,719 LUT4, 4,304 CCU2C, 575 LUT RAMs, 51,886 flip-flops, 198 block RAMs, no multiplier | 5 min 47 s |
| pnr | fail: seeds 1 to 3 did not leave strict legalisation in 104 minutes and were stopped; seed 4 left it and was stopped in routing after 3.2 hours with 50,388 arcs left (run 25 in `runs/pnr_full.md`) | |
| bitstream | not packed | |
| tb-all | pass: 73 tests, 69 passed and 4 failed as listed misses (tb_police_delays, tb_recovery_inorder_flush_conflict, tb_unit_multicast_then_idle, and tb_unit_sc_slowest on its time-out) | 116 min 24 s |
| coverage | pass: 93.2% of lines (3,751 of 4,024) by the CI set, floor 90% | 47 min 22 s |
| netlist-smoke | pass: tb_smoke, tb_link_bring_up and tb_police_rate_zero on the synthesized netlist | 95 min 12 s |
| four-state | fail: Icarus 13 stopped at elaboration on the scheduler's turn output | 1 s |
| model | pass: 10 runs pass and 25 must-fail variants fail as they must | 58 min 40 s |

The four-state run had last passed on dc13cbd, before the policer and the turn were merged, and three faults stood behind each other. Icarus cannot elaborate a write to one bit of the scheduler's two-dimensional packed `turn` output with loop indices, so the copy for Icarus now keeps the turns in an unpacked array of rows (534abce). The run then failed on its first reply, which reads the version register, still expected as 1 (7504aab). Last, every Ethernet frame was dropped: the policer reads its settings from a block RAM that no reset clears, and our block RAM simulation models started unknown, where the configured device starts every word at zero. The models now start at zero (30ceab6), and the run passes with traffic on every port type (8 frames committed on Ethernet 0, 105 to 107 on every link, replies on both spacecraft computers, 69 signal groups never unknown over 320 us). Verilator had hidden the last fault, because it starts memories at zero.

tb-all and coverage ran on this tree for the first time: tb_r1_rate, tb_r3_small_returns, the fifteen policing tests, the gap tests and every recovery test passed or failed only as listed. The longest tests were tb_unit_sc_fast (43 minutes), tb_r8_max_telecommands (35 minutes) and tb_police_rate_lowest (29 minutes).

```
Seeds
  seed 1: no result
  seed 2: no result
  seed 3: no result
  seed 4: FAIL, tightest clk_lw[3] 60.60 MHz against 125.00 (-51.5%), missed clk_core 70.19, clk_eth 69.83, clk_lw[0] 69.17, clk_lw[3] 60.60, link_rx_clk[1] 244.44, link_rx_clk[5] 184.60, hold not clean
  closure: committed seed 2 fails, 0 other seed(s) pass, 3 without a result: NOT MET
Result
  FAIL: bitstream, four-state, pnr
```

The summary's figures for seed 4 are nextpnr's estimates after placement, because its routing never ended; `scripts/release_summary.py` takes the last clock table of the log whether or not routing finished, and fails the seed only because no hold result follows.

# Ninth release run, of 30ceab6

`make release RELEASE_JOBS=6` was run on a clean clone of 30ceab6 from 05:08 to 06:43, with the CAM's registered read address, the policer's size cuts and the fixes of the four-state run. Every step passed but place and route, so no bitstream was packed and 30ceab6 is not a release.

| Step | Outcome | Time |
|---|---|---|
| synth | pass: 58,570 LUT4, 4,226 CCU2C, 575 LUT RAMs, 51,914 flip-flops, 198 block RAMs | 6 min 29 s |
| pnr | fail: no seed left strict legalisation in 81 minutes; stopped (run 26 in `runs/pnr_full.md`) | 87 min 28 s |
| bitstream | not packed | |
| tb-all | pass: 76 tests, 72 passed and 4 failed as listed misses (tb_police_delays, tb_recovery_inorder_flush_conflict, tb_unit_multicast_then_idle, tb_unit_sc_slowest on its time-out); the three Ethernet egress drop tests pass | 88 min 16 s |
| coverage | pass: 93.3% of lines (3,760 of 4,030) by the CI set, floor 90% | 31 min 57 s |
| netlist-smoke | pass: tb_smoke, tb_link_bring_up and tb_police_rate_zero | 61 min 4 s |
| four-state | pass, with traffic on every port type | 16 min 27 s |
| model | pass: 10 runs pass and 25 must-fail variants fail | 35 min 8 s |

```
Release run of 30ceab6223f9d89f31f6f20c1a0cc903fd37937d
Seeds
  seed 1: FAIL, no clock table, hold not clean
  seed 2: FAIL, no clock table, hold not clean
  seed 3: FAIL, no clock table, hold not clean
  seed 4: FAIL, no clock table, hold not clean
  closure: committed seed 2 fails, 0 other seed(s) pass, 0 without a result: NOT MET
Result
  FAIL: bitstream, pnr
```

The longest tests were tb_unit_sc_fast (31 minutes) and tb_police_rate_lowest (26 minutes). Not covered by this run: any routed figure of the tree, hold, the clock crossings and the delay taps, which need a placement first, and any hardware.


# Tenth release run, of d69f71d

`make release RELEASE_JOBS=6` was started at 01:03 on a clean clone of d69f71d, the RTL of 30ceab6 with LUTs mapped by ABC's flow3 script (run 27 in `runs/pnr_full.md`). The test steps ran beside eight other jobs at a load of 25 to 45 and all passed. Place and route had not ended on any seed when two seeds were stopped to leave the machine to CI.

| Step | Outcome | Time |
|---|---|---|
| synth | pass: 71,120 LUT cells and 51,917 flip-flops after packing, 198 block RAMs | 8 min 28 s |
| pnr | not finished: seeds 1 to 3 legalised, seed 4 stopped in legalisation after about three hours, seed 2 stopped in routing (run 28) | over 3 h 35 min |
| bitstream | not packed | |
| tb-all | pass: 76 tests, 72 passed and 4 failed as listed misses (tb_police_delays, tb_recovery_inorder_flush_conflict, tb_unit_multicast_then_idle, tb_unit_sc_slowest on its time-out), judged by the runner of that tree, which did not yet pin a miss to its checks | 119 min 16 s |
| coverage | pass: 93.3% of lines (3,760 of 4,030) by the CI set, floor 90% | 44 min 24 s |
| netlist-smoke | pass: tb_smoke, tb_link_bring_up and tb_police_rate_zero on the flow3 netlist | 77 min 5 s |
| four-state | pass, with traffic on every port type | 14 min 53 s |
| model | pass | 46 min 54 s |

The netlist smoke test is the one check of these that sees the new mapping, and it passed. No routed figure of this tree exists yet, so it is not a release.


# Eleventh release run, of 2eff51d

`make release RELEASE_JOBS=6 PNR_THREADS=2` was started at 10:38 on a clean clone of 2eff51d: the six RTL mends, the size cuts of every unit, the constant comparisons in LUTs (run 29) and the netlist for place and route with thinly anchored control sets renamed (run 30). It ran beside a CI run and unit benches at a load of 13 to 33.

| Step | Outcome | Time |
|---|---|---|
| synth | pass: 52,452 LUT4, 3,422 CCU2C, 572 LUT RAMs, 51,071 flip-flops; 64,926 TRELLIS_COMB (77.6%) after packing, 206 block RAMs | 7 min 51 s |
| pnr | fail: every seed routed in 78 to 85 minutes with no hold violation, 34 clock pairs within their bounds and 32 delay cells as expected, and clk_core met on all four, but every seed misses a clock (run 31 in `runs/pnr_full.md`) | 85 min 44 s |
| bitstream | not packed, because the committed seed 2 failed | |
| tb-all | pass: 82 tests, 78 passed and 4 failed as listed misses on their named checks (tb_police_delays, tb_recovery_inorder_flush_conflict, tb_unit_multicast_then_idle, tb_unit_sc_slowest), 0 unexpected | 93 min 58 s |
| coverage | pass: 93.6% of lines (3,845 of 4,106) by the CI set, floor 90% | 25 min 13 s |
| netlist-smoke | pass: tb_smoke, tb_link_bring_up and tb_police_rate_zero on the netlist with constant comparisons in LUTs and the crossbar's hand-placed multiplexers | 49 min 5 s |
| four-state | fail: Icarus warned on a loop of the scheduler bounded by its outer index (`for (int t = 0; t < s; t++)`), which the check does not accept; rewritten in 5dea1c9, where the run passes with all six links up and 69 signal groups never unknown over 320 us | 2 s |
| model | pass | 38 min 14 s |

```
  seed 1: FAIL, tightest link_rx_clk[4] 244.56 MHz against 250.00 (-2.2%), missed link_rx_clk[4] 244.56
  seed 2: FAIL, tightest clk_eth 93.71 MHz against 125.00 (-25.0%), missed clk_eth 93.71, clk_lw[0] 119.33
  seed 3: FAIL, tightest link_rx_clk[0] 244.14 MHz against 250.00 (-2.3%), missed link_rx_clk[0] 244.14
  seed 4: FAIL, tightest link_rx_clk[4] 240.79 MHz against 250.00 (-3.7%), missed link_rx_clk[4] 240.79
  closure: committed seed 2 fails, 0 other seed(s) pass, 0 without a result: NOT MET
```

This is the first run in which every seed of the release 2 tree placed and routed. It is not a release: the closure rule, the bitstream and the four-state step failed.


# Twelfth release run, of 24b9b1b: release 2.0

`make release RELEASE_JOBS=6 PNR_THREADS=2` was started at 16:40 on a clean clone of 24b9b1b and ended at about
18:05: the tree of the eleventh run with the four-state and lint fixes, the mends of the board link's counts at a down
(`runs/link_down_counts.md`) and of the Ethernet and spacecraft-computer ports' counts at a reset
(`runs/port_sent_counts.md`), and the pull of displaced flip-flops after placement (run 32 in `runs/pnr_full.md`). It
ran beside a CI run of the same commit and two seeds of run 32.

| Step | Outcome | Time |
|---|---|---|
| synth | pass: 52,416 LUT4, 3,422 CCU2C, 572 LUT RAMs, 51,098 flip-flops; 64,890 TRELLIS_COMB (77.6%) after packing, 206 block RAMs | 14 min 51 s |
| pnr | seeds 2, 3 and 4 meet every clock with no hold violation, seed 1 misses clk_lw[3] (109.99 MHz); every seed keeps its 34 clock pairs within their bounds and reads back 32 delay cells as expected; `make pnr-seeds` exits with an error for seed 1, and the summary judges closure by the release rule (run 33) | 64 min 56 s |
| bitstream | pass: packed by ecppack from seed 2 | 2 s |
| tb-all | pass: 82 tests, 78 passed and 4 failed as listed misses on their named checks (tb_police_delays, tb_recovery_inorder_flush_conflict, tb_unit_multicast_then_idle, tb_unit_sc_slowest), 0 unexpected | 85 min 12 s |
| coverage | pass: 93.7% of lines (3,856 of 4,117) by the CI set, floor 90% | 34 min 4 s |
| netlist-smoke | pass: tb_smoke, tb_link_bring_up and tb_police_rate_zero | 41 min 29 s |
| four-state | pass: 69 signal groups never unknown over 320 us after the release, with traffic on every port type | 9 min 6 s |
| model | pass: every run and every must-fail variant | 28 min 47 s |

```
Seeds
  seed 1: FAIL, tightest clk_lw[3] 109.99 MHz against 125.00 (-12.0%), missed clk_lw[3] 109.99
  seed 2: PASS, tightest clk_core 92.17 MHz against 90.00 (+2.4%)
  seed 3: PASS, tightest link_rx_clk[3] 259.34 MHz against 250.00 (+3.7%)
  seed 4: PASS, tightest clk_core 94.35 MHz against 90.00 (+4.8%)
  closure: committed seed 2 passes, 2 other seed(s) pass, 0 without a result: MET
Result
  PASS
```

The summary passed, so 24b9b1b is release 2.0. Not covered by this run: the out-of-context runs of the units, the
spacecraft-computer port bench at the slowest rate (`make sc-port-unit`, run on the port's mends before the merge),
the full-length rate runs of `make tb-rate`, and any hardware.
