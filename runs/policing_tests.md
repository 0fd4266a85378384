# Top-level policing tests

The policing tests (`tb/top/tests_policing.cpp`) were written from the specification apart from the policer's RTL and the reference model's buckets. The testbench hands each Ethernet frame to the model at its port's decision probe with the refill instant, unwrapped from the 33-bit time count into cycles since the end of the last Ethernet reset, and whether the frame found room, and applies every policer write and clear to the model at its landing probe, in order with the decisions. Every decision is compared with no tolerance: entry, bucket, enable, length, verdict and commit. Counters 208 to 223 are compared like the others.

The runs were made on the commits merged as 40031a0 and 6173084, with `make tb-one` and `make tb-ci`. "First policer" is the RTL that held every access through a decision (a1f0945); the others ran on the policer that holds only a control or depth write to the bucket being decided (3b23848 and later).

| Test | CI | Result | Figures |
|---|---|---|---|
| tb_police_min_gap | yes | pass, 69 s | 643 decisions (455 passed, 188 policed) on the first policer; a mixed-size phase at the shortest gap was added after |
| tb_police_babbler | yes | pass, 132 s | babbler passed 33,210 bytes against 35,036 allowed (18,420 depth and 100 Mb/s); 63 frames to idle link 5 within 0.879 us; Ethernet ingress lowest free 8,972 words |
| tb_police_random_short | yes | pass, 101 s | 603 decisions on the first policer |
| tb_police_random | no | pass, 569 s | 10,403 decisions (6,662 passed, 3,741 policed), 8.3 ms simulated |
| tb_police_rate_lowest | no | pass, 1,218 s | first policer; R = 67: three passes after the first drop over 1,815,576 cycles, -0.0072% against the setting |
| tb_police_rate_highest | no | pass, 183 s | R = 724,016, the highest rate that binds minimum frames: 1,505 of 1,505 frames passed; R = 362,008: 400 passes, +0.0001% |
| tb_police_wrap_32 | yes | pass, 45 s | refill instants at 2^32 - 40, -3, -2, -1 policed and at 2^32, +1, +40 passed |
| tb_police_wrap_33 | no | pass, 472 s | both buckets full at 2^33 + 5,000 and + 5,900 after a scan period |
| tb_police_writes | yes | pass, 146 s | control and depth writes to a jumbo's bucket held 9 to 55 us; a CAM move decided on the expected entries |
| tb_police_write_landing | no | pass, 184 s | other writes land 2.0 us after they are sent (24.8 to 59 us on the first policer, where it failed) |
| tb_police_resets | no | pass, 138 s | 4 frames cut by the Ethernet reset, first decision after it at t = 214, every policer word kept, the lost receive clock cut its frame without a decision |
| tb_police_counters | yes | pass, 65 s | 76 policed frames per port; counter 208 + 4e and all 128 drop counters agree with the model, with two clears in mid-traffic |
| tb_police_delays | yes | listed miss | refill instant 68.0 to 76.0 ns after byte 47 at the pins against 48 ns; write-back 14 cycles after the receiver takes the last byte, 188 ns after it is at the pins against 176 ns |

`make tb-ci` with these tests gave 28 passed and the one listed miss in about 25 minutes beside other jobs.

## Faults planted

Each was planted in a scratch copy and taken out. Caught: a rate 2% high given to the model, an entry bucket applied as bucket + 1, a length one byte short, a drop-counter clear not applied to the model, the decisions of Ethernet 2 ignored, a time jump 3,000 cycles too long, the end of the Ethernet reset taken 1 us late, the babbler sent to the probe link (20 to 92 us latencies), the others' bucket set to 10 Mb/s with a depth of 2,000, and the write-back limit moved by 17 cycles. On the first policer: the scan's full flag off (tb_police_wrap_33), the tokens' fraction dropped (tb_police_rate_highest), no cause 16 count (tb_police_counters), and the sequencer landing inside spans. The model given the write-back cycle instead of the refill instant passed tb_police_min_gap and tb_police_random_short and was caught only by tb_police_random at about its 2,660th frame, so tb_police_min_gap got a mixed-size phase at the shortest gap, which catches it.

Not caught at first: the others' bucket at 10 Mb/s with a depth of 20,000, because the depth covered their traffic.

## Not checked

The board's credit towards link 2 in the babbler test is not measured directly. CAM writes are kept away from the instrument's own frames, so the window in which a CAM write's order is free is not tested. "A few cycles" for accesses that are not held is checked as 10 us from sending the telecommand.

## Reruns on the policer with the sequencer

tb_police_rate_lowest and planted rows 8 and 10 of `tests/cases/planted_top_checks.tsv` were run again on 6c56c26, whose RTL is that of e010eaa. The lowest-rate test was run with `make tb-one TESTS=tb_police_rate_lowest TB_JOBS=3 TB_TEST_JOBS=1`, and the two rows with `TB_JOBS=1 python3 scripts/planted_bugs.py top --jobs 1 8 10`, each beside other simulations.

| Check | First policer (a1f0945) | 6c56c26 |
|---|---|---|
| tb_police_rate_lowest | pass, 1,218 s; R = 67: three passes after the first drop over 1,815,576 cycles, -0.0072% | pass, 839.1 s after a 127.4 s bring-up; the same three passes over 1,815,576 cycles, -0.0072%, in 32,443 decisions (5 passed, 32,438 policed) |
| Row 8, the scan never sets F (tb_police_wrap_33) | caught | caught, 334.5 s |
| Row 10, the write-back drops the tokens' fraction (tb_police_rate_highest) | caught | caught, 217.0 s |

```
lowest rate: R = 67 (0.0639 Mb/s), D = 58: 3 passes after the first drop over 1815576 cycles, 0.000064 bytes per cycle against 0.000064, error -0.0072%; 32425 frames in 22383.4 us simulated
planted top check 8 (rtl/eth/eth_policer.sv) tb_police_wrap_33: caught, FAIL 11921.000 us: a bucket idle past 2^33 cycles did not read full (334 s)
planted top check 10 (rtl/eth/eth_policer.sv) tb_police_rate_highest: caught, FAIL 3474.010 us: Ethernet 1: tag 65 at t = 433897 in bucket 3: port policed and not committed, model passed and committed (model refill 115 bytes, length 58) (217 s)
```

With row 8 the bucket idle past 2^33 cycles was policed where the model filled it, and the frame of the second flow got no decision (3 failures). With row 10 the first frame policed for a missing fraction came 3.47 ms into the run, and the packets behind it then arrived one place early at link 1 (2,284 failures). The lowest-rate run also reports 32,445 decisions outside the refill instant's 6 cycles or the verdict's 16, the delay of known issue 4 that tb_police_delays fails on, which this test counts but does not judge.

