# Planted faults for the long top-level checks

The top-level tests added for recovery, housekeeping, the review cases, first-cycle resets and rates run too long for the
CI set, so the drawn planted bugs of `make mutants` never reach them. We wrote one plausible fault for each of these checks
into `tests/cases/planted_top_checks.tsv`, the same kind of row as the drawn table (file, exact original line, exact
faulty line) plus the tests that must fail and a pattern that each test's log must show. `scripts/planted_bugs.py top`
copies the tracked tree into `build/planted_top/` once per row, plants the fault, builds the top-level testbench from the
copy with `TB_JOBS=3` and runs the named tests with `Vrimini_top --jobs 1`. Rows run two at a time, one build at a time.

A row is caught only if every named test ends with FAIL and its log holds the row's pattern. A crash, a time-out, a
failure for some other reason or a testbench that does not build counts as not caught, and the runner exits with 1 if
any row is not caught. The tests run against `tb/top/expected_misses.txt`, so a listed test ends with FAIL only when the
fault takes it beyond its listed checks and figures (a test at its listed miss ends with MISS). For a row on a listed
test the runner also builds the unplanted tree, runs those tests once, and requires each to end there with MISS and
without the row's pattern.

`make top-mutants` runs the table with `--baseline`. It is not part of `make ci`, because one row with its build and
the shared bring-up took 6 to 45 minutes on this machine under load, and the rate tests alone need 15 to 35 minutes each
on a quieter one.

## Verdicts of rows 4, 5 and 7

Rows 4, 5 and 7 had no clean verdict after the first run below. Each was run again with its fault and without it, one
row at a time with `scripts/planted_bugs.py top ID` and the unplanted tests with `Vrimini_top --jobs 2` from the same
build, so that both runs of a row meet the same testbench. Row 4 needed a new first phase of tb_unit_overlapping_aged,
which reaches review case B2 with Ethernet 2 holding the reservation (`runs/gap_cases.md`).

The runs were made twice. The first used the RTL of b50d351 with the reference model of 1a764b5, because the model of
b50d351 already had the 224 counters of the policer while its RTL had 208, so that every counter read of the testbench
failed with an unexpected reply. The second used 4b98f75, the gap tests' tree with the main line's policer and 224-counter RTL
merged, and the rows unchanged.

| Row | Test | Without the fault | With the fault, first run | With the fault, 4b98f75 |
|---|---|---|---|---|
| 4 | tb_unit_overlapping_aged | pass, 14 frames in the case within 0.815 us (0.895 us at 4b98f75) | caught, worst 27.495 us | caught, worst 28.175 us |
| 5 | tb_reset_first_cycle_eth | pass, 829.5 s (606.8 s at 4b98f75) | caught | caught |
| 7 | tb_r1_rate | pass, 1,219.7 s, 11,159 packets and none lost; at 4b98f75 fail, one jumbo of Ethernet 0 refused for room | caught | fails with the row's line, but no clean verdict, since the line also appears without the fault |

Lines from the logs with the faults, at 4b98f75:

```
row 4  holder phase: Ethernet 2 held the reservation with Ethernet 0's multicast aged and links 4 and 5 not busy
       for 28.7 us in 1 spans (longest 28.7 us) within 562 us and 1 rounds
       holder phase: 64-byte frames of Ethernet 0 for idle link 0 in that state: 14, worst 28.175 us
       FAIL 4015.000 us: holder phase: a 64-byte frame for an idle link took 3 us or more
row 5  FAIL 4060.400 us: a read after the reset returned a value that was never written
       FAIL 4060.400 us: read strobes after the ready edge 96, reads with status 0 100
row 7  29155.800 us: 4919 packets delivered, 58 never came out
       29737.000 us: counter 5 (port 0, cause 5) reads 14, model 0
       29737.000 us: counter 21 (port 1, cause 5) reads 14, model 0
       29737.000 us: counter 37 (port 2, cause 5) reads 19, model 0
```

Without its fault row 5's test sees 1 to 7 reads refused with status 5 in attempts 0 to 3 and none of the row's lines.
With the fault every read of every attempt ends with status 0, four attempts read values that were never written, and
the whole test fails on the sweep as well. In row 7 the 9-block buffers refused 14 to 19 frames at each of Ethernet 0
to 2 for lack of room (13 to 14 in the first run), and the scoreboard saw packets out of order around each lost one before the counters were read.
At 4b98f75 tb_r1_rate fails without any fault. In its jumbo phase Ethernet 0 refused one 9,210-byte frame for link 3
for lack of room, and the scoreboard then saw Ethernet 0's later packets at link 3 arrive one place early (293 failures in all). The
same loss was seen once before, on Ethernet 3 on the RTL of aa10301 (below). Its cause was not found here. So row 7 is caught
cleanly only on the RTL of b50d351, and at 4b98f75 the row's line (port 0, cause 5, reads 1) comes without the fault
as well:

```
  FAIL 14780.800 us:   missing packet 338 from port 0 to port 7, 9210 bytes
  29737.000 us: counter 5 (port 0, cause 5) reads 1, model 0
  FAIL tb_r1_rate (1470.7 s)
```

Row 4's fault shows only in the holder phase: the second phase, which is the whole of the test that the first run
judged, gave its 19 frames within 0.935 us with the fault as well (0.779 us in the first run).

## First run of the table

Run of `make top-mutants TB_JOBS=3` on a tree with the RTL of aa10301 (faults planted into copies of that tree), beside a release run and
other simulations, with the load between 24 and 35 on 15 cores, so the wall times are long.

| Row | File | Fault | Test | Verdict | Test time |
|---|---|---|---|---|---|
| 1 | `rtl/link/link_tx_frame.sv` | credit word sent with the holding flag left as a zero bit | tb_b4_six_boards | caught | 278 s |
| 2 | `rtl/link/link_state.sv` | credit-stall timer cleared by every credit word, even one that gives no new credit | tb_recovery_credit | caught | 93 s |
| 3 | `rtl/ctrl/ctrl_port.sv` | housekeeping millisecond counted as 25,000 control cycles, so the period is halved | tb_housekeeping | caught | 133 s |
| 3 | | | tb_unit_discretes_housekeeping | caught | 362 s |
| 4 | `rtl/core/source_engine.sv` | aged candidate offered first whenever its set is free, whether or not its source holds the reservation (review case 2 undone) | tb_unit_overlapping_aged | NOT CAUGHT, the test passed | 1,837 s |
| 5 | `rtl/ctrl/ctrl_port.sv` | a read of a domain in reset goes to the bridge instead of ending with status 5 (only writes are refused) | tb_reset_first_cycle_eth | failed with the row's lines; not counted as caught, because the unplanted run has no verdict | 2,259 s |
| 6 | `rtl/common/rtr_pkg.sv` | Ethernet ingress buffer of 9 blocks (two maximum packets) instead of 23 | tb_r3_small_returns | caught | 1,513 s |
| 7 | `rtl/common/rtr_pkg.sv` | the same | tb_r1_rate | not run to a verdict, stopped at its start for time | |

Test time is the runner's figure for the test alone. Each row also spent 190 to 835 s on the shared bring-up and a few
minutes on its build.

Lines from the logs:

```
row 1  FAIL 6979.400 us: link 3 went down while the router held its packets
       6979.400 us: board 3: 0 credit words with the holding flag, 1 downs at the board, 1 at the router
       (links 4 and 5 the same, with 3 and 4 downs)
row 2  FAIL 5052.600 us: link 3 did not go down within 1 ms of a credit stall
row 3  3945.200 us: first housekeeping packet 0.513 ms after the period was written
       FAIL 3945.200 us: first housekeeping packet not one period after the write
       6479.400 us: housekeeping 1 left 500.02 us after the one before
       FAIL 6479.400 us: housekeeping interval is not the 1 ms period
row 4  4949.600 us: Ethernet 0's multicast was aged while another source held an overlapping reservation for 219.6 us
       in 4 spans: held by Ethernet 1 86.8 us, Ethernet 2 0.0 us, link 2 0.0 us, link 3 132.8 us
       4949.600 us: 64-byte frames of Ethernet 0 for idle link 0 in that state: 27, worst 0.855 us
       PASS tb_unit_overlapping_aged (1836.5 s)
row 5  3981.500 us: attempt 0: 0 reads with status 5, 100 with status 0; first read strobe in control cycle 6 of the
       ready domain (cycle 0 is the first), its access in domain cycle 25.0 after the bridge's reset
       FAIL 3981.500 us: a read after the reset returned a value that was never written
       FAIL 3981.500 us: read strobes after the ready edge 96, reads with status 0 100
       FAIL 3981.500 us: the first read after the reset did not return the kept value
row 6  FAIL 8591.800 us: after the traffic: 1 packets never came out
       FAIL 8591.800 us:   missing packet 4282 from port 3 to port 5, 3994 bytes
       FAIL 13720.800 us:   missing packet 10951 from port 2 to port 9, 9210 bytes
       17224.600 us: counter 37 (port 2, cause 5) reads 1, model 0
       17224.600 us: counter 53 (port 3, cause 5) reads 1, model 0
```

In row 6 the 9-block buffers refused one frame of Ethernet 3 in the 67-byte phase and one jumbo of Ethernet 2 in the
13-byte phase for lack of room (cause 5), and the test failed on the two missing packets. With the 23-block buffers
this test passed at 5c14fbd with peaks of 3,937 to 5,643 words. The runner's summary of the whole run:

```
planted top check 4 (rtl/core/source_engine.sv) tb_unit_overlapping_aged: NOT CAUGHT, PASS (1836 s)
planted top check 5 (rtl/ctrl/ctrl_port.sv) tb_reset_first_cycle_eth: NOT CAUGHT, no baseline verdict in ...
planted top check 6 (rtl/common/rtr_pkg.sv) tb_r3_small_returns: caught, FAIL 8591.800 us: after the traffic: 1 packets never came out (1513 s)
planted top check 7 (rtl/common/rtr_pkg.sv) tb_r1_rate: NOT CAUGHT, no verdict in ...
baseline tb_r1_rate: ERROR (3970 s)
baseline tb_reset_first_cycle_eth: ERROR (2903 s)
4 caught, 3 not caught
make: *** [Makefile:55: top-mutants] Error 1
```

The run took 149 minutes.

Row 4 puts back the fault of review case 2, and the test written for that case does not see it. With the fault,
Ethernet 0's engine offers only its aged multicast while that multicast's set {link 4, link 5} is not busy, and the
scheduler refuses it while another source holds the reservation. The test judges the small frames in every span where
Ethernet 0's multicast is aged and another source holds an overlapping reservation, but it keeps link 5 busy with three
feeders. The likely reason is that the set is seldom free inside those spans, so the engine is seldom stuck, but we did
not measure how long it was free. The row stays in the table as not caught.

## Runs of the unplanted tree

The runner's baseline copy ran tb_r1_rate and then tb_reset_first_cycle_eth on the unplanted tree of that run, one after
the other. Both were stopped before their end to free a simulation slot for the rate row before the end of the session, so
neither has a verdict and the runner cannot count the rows on them as caught.

tb_r1_rate was stopped after 3,970 s, at 26,155.8 us simulated, in its mixed phase. Its jumbo phase lost one
9,210-byte packet of Ethernet 3 again, with Ethernet 3 delivering 826 Mb/s against 973 to 985 Mb/s for the others:

```
  FAIL 14780.800 us: after the traffic: 1 packets never came out
  FAIL 14780.800 us:   missing packet 404 from port 3 to port 6, 9210 bytes
  14780.800 us:   peak  11243 of 11776 words  top.rimini_top.g_eth[0].port.ingress.wr_free_words
  14780.800 us:   peak  11774 of 11776 words  top.rimini_top.g_eth[3].port.ingress.wr_free_words
```

tb_reset_first_cycle_eth was stopped after 2,903 s, during its last attempt (9 of 0 to 9). Besides the later frames at
link 5 arriving one to three places early, which its entry in the listed misses gives, it failed from attempt 4 on
because no read met the reset any more, as the link tests do:

```
  8265.700 us: attempt 4: 0 reads with status 5, 100 with status 0; first read strobe in control cycle 6 of the ready domain
  FAIL 8265.700 us: the reads did not meet both the reset and the cycles after it
```

None of row 5's lines (read strobes against reads with status 0, a value never written, the kept value) appeared in
attempts 0 to 8.

## Self-check

`make top-mutants-selftest` runs `tests/cases/planted_top_checks_selftest.tsv`, whose two rows must both be missed: a
comment edit judged by tb_smoke, which passes, and the housekeeping fault of row 3 judged by tb_housekeeping with the
pattern that only tb_unit_discretes_housekeeping prints, so the test fails but not for the row's reason. The whole
target was not run. Its second row was run alone (`planted_bugs.py top --table
tests/cases/planted_top_checks_selftest.tsv 2`) and was missed as required:

```
planted top check 2 (rtl/ctrl/ctrl_port.sv) tb_housekeeping: NOT CAUGHT, FAIL without the expected line (186 s)
0 caught, 1 not caught
```

The comment-edit row was not run. The path of a test that passes on its fault was seen on a real row instead, row 4
above.

## Not done

- In the first run, row 7 and both unplanted runs were stopped before their end and row 4 was not caught; the section
  above gives their verdicts. `make top-mutants` as a whole, with `--baseline` and all seven rows, was not run again.
- No row was written for tb_unit_mission_time, tb_reset_first_cycle_link_left or tb_reset_first_cycle_link_right. The
  two link tests fail on their own set-up from the fifth attempt, and the same happens to the Ethernet test above.
- The rate checks judge loss, state changes and whether a board could offer 97% of its plan. A fault that only slows
  a port, such as a longer Ethernet interframe gap, can be absorbed by the buffers over a phase of about 1.3 ms and may
  pass. That was reasoned from the phase lengths and buffer sizes and was not run.
