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

Not checked by this run: anything merged after 9353f4d. The new top-level tests of recovery, rates and units, and the RTL changes, were run only as their own branches record (README).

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
