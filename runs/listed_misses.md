# Listed misses held to their checks

The top-level runner counted any failure of a listed test as its known miss, a crash or the time-out included, and `scripts/unit_verdict.sh` took any unit bench log without a PASS line as a listed case's miss. So no run bounded the three policing delays of tb_police_delays, and a lost frame, a model mismatch or a hang in any listed test or case would have passed.

Each listed line now names the checks that fail and the highest figure each may reach, and a test reports such a failure with its figure (`Env::fail_check` at the top, `fail_check` in the core bench). A listed test ends with MISS only when exactly those checks fail within their figures. Every other failure is FAIL, a crash or time-out is ERROR, and neither counts as the miss. tb_police_delays now counts its three limits apart, so a late write-back (more than 16 cycles after the receiver takes the last byte) fails it outright. tb_unit_sc_slowest, which ended on its 1,800 s time-out, stops once the first character of each computer's frame has left the router and fails check simulated_budget on the packets still owed.

## Measured figures

The figures below come from the baseline of `python3 scripts/planted_bugs.py top --jobs 2 --baseline 11 12 13` at bce34ed, which ran the four listed tests on the unplanted tree with `Vrimini_top --jobs 1 --misses tb/top/expected_misses.txt`, and from `make core-unit` at 8dc9b72. Each of the four ended with MISS, and the core bench with MISS res_tenure. The same figures had come out of earlier runs of the uncommitted tree of 28e8cc3 against a list that still held the old rounded figures (49.5 us, 1,600.2 us, 188 ns), and those three tests then failed beyond them.

| Test or case | Listed checks | Measured | Listed up to |
|---|---|---|---|
| tb_police_delays | refill_instant, pin_to_decision | 68.0 to 75.998 ns, worst 188.006 ns (243 decisions); write-back at most 14 cycles, within its 16 | 76 ns, 188.01 ns |
| tb_unit_multicast_then_idle | idle_link_start | 49.335, 49.375, 49.515 us; the multicast waited 35.6 to 35.8 us | 49.52 us |
| tb_recovery_inorder_flush_conflict | flush_time | all 24 dropped 1,600.241 us after link 4 went down | 1,600.25 us |
| tb_unit_sc_slowest | simulated_budget | 3 of 3 packets owed 13.770 ms after the sends; both first characters 0x1A with their 5 edges within 0.0 ns of whole bit times of 1,310.7 us | 3 |
| res_tenure (core bench) | res_order, res_grant | 2 holders after Ethernet 2; port 8 granted 274 cycles after the tenure ends | 274 |

tb_unit_sc_slowest took 1,403 s and, in the baseline, 1,931 s, on a machine at a load of 25 to 38, within its new 3,600 s time-out. The shared bring-up simulates 3,424 us in 198 to 613 s depending on the load, 6 to 17 us a second, so the 0.4 s that the three packets need at 763 baud is still out of reach.

## Other failures of a listed test

| Run | Result |
|---|---|
| `make core-unit` | MISS res_tenure (checks res_order=2 res_grant=274) |
| res_tenure with `+notenure` | FAIL (an error outside the listed checks; res_grant beyond 274) |
| res_tenure killed mid-run (SIGSEGV), log empty | FAIL (no log) |
| res_tenure log cut after its errors (an edited copy) | FAIL (no verdict of the bench) |
| res_tenure log ending on the bench's time-out lines (an edited copy) | FAIL (error outside the listed checks) |
| res_tenure with res_grant<=273, and with res_order left out of the list | FAIL, FAIL |
| tb_police_delays, its child sent SIGALRM (the runner's time-out) | ERROR, 1 unexpected result |
| tb_police_delays, its child sent SIGSEGV | ERROR, 1 unexpected result |
| tb_unit_multicast_then_idle with idle_link_start<=49.5 | FAIL, 49.515 beyond 49.5 |
| tb_recovery_inorder_flush_conflict with flush_time<=1600.2 | FAIL, 1,600.241 beyond 1,600.2 |
| tb_police_delays with pin_to_decision<=188 | FAIL, 188.006 beyond 188 |
| planted top check 11 (refill instant at byte 48) | FAIL: refill_instant 83.998 ns beyond 76, pin_to_decision 196.006 ns beyond 188.01 |
| planted top check 12 (link sent count dropped), tb_police_delays | FAIL: 6 counter mismatches (`counter 65 (port 4, cause 1) reads 0, model 29`), its listed checks at 75.998 and 188.006 |
| planted top check 12, tb_unit_multicast_then_idle | FAIL: 2 counter mismatches, idle_link_start at 49.515 |
| planted top check 12, tb_recovery_inorder_flush_conflict | FAIL: 2 counter mismatches, flush_time at 1,600.241 |
| planted top check 13 (divider's top bit dropped), tb_unit_sc_slowest | FAIL: both first characters' edges up to 5,898,240 ns off whole bit times, simulated_budget at 3 |

Rows 11 to 13 are in `tests/cases/planted_top_checks.tsv`, so `make top-mutants` repeats these three. The run printed `3 caught, 0 not caught` with every baseline a MISS. The rows took 1,242 s, 3,191 s and 1,662 s with their builds, under that load.

## CI set

`make tb-ci TB_JOBS=2 TB_TEST_JOBS=2` at bce34ed ended with `29 passed, 1 failed` and `1 known misses, 0 unexpected results`, the miss being tb_police_delays on its two listed checks (75.998 ns and 188.006 ns).

## Not checked

tb-all was not run, nor `make core-lite-unit` beyond one pass at 8dc9b72 (21 PASS, no listed case). tb_unit_sc_slowest still shows no whole frame at 763 baud in either direction, and no counter after it.
