# Credit-stall recovery with the turns per destination

The release run of 943377d, the main line with the turns per destination, the reservation hand-off and the grouped round-robin searches merged in, failed tb_recovery_credit with "board probe held after link 3 went down". The same test passes on the main line. We reproduced it with `make tb-one TESTS=tb_recovery_credit` on a trial tree that has the same scheduler and test and was not kept, and compared it with the scheduler of 356a482, the main line before the merge, with prints of the grants on link 3 and of board 5's in-order engine added to build copies that were not committed.

## Cause

In this test link 3 stops giving credit while Ethernet 0 to 2 and board 5 send to it, and board 5 also sends a 200-byte probe to Ethernet 3 every 10 us. Board 5 has an in-order engine, so its probes wait behind its packet for link 3, which waits for the stalled link until the link goes down. The check measured every such probe from the link going down and allowed its usual latency plus 10.5 us. The probes held in the stall leave together, though, and Ethernet 3 sends them one frame at a time, 1.83 us apart. The latest start after the down is therefore set by how many probes were held, which depends only on when board 5's packet started to wait.

Both trees make the same grants on link 3 from the start of the test up to 4,144.6 us, when link 3 frees with board 5 and Ethernet 1 both waiting for it:

```
356a482  4144.652 us  grant src 9 mask 0000010000000 words 250     board 5 first
         4154.963 us  grant src 1 mask 0000010000000 words 2303    Ethernet 1's jumbo
         4163.097 us  board 5 requests link 3 again, held until the link goes down at 4236.7 us
trial    4143.052 us  board 5 requests link 3, held until the link goes down at 4226.6 us
         4144.708 us  grant src 1 mask 0000010000000 words 2303    Ethernet 1 holds the turn
```

With the turns, the pointer of link 3 stood after Ethernet 0's multicast, so the turn went to Ethernet 1, the first waiting source after it, as the specification's round robin gives. Before the merge, board 5 took the link because Ethernet 1 did not request it in that cycle, most likely because its engine was offering another of its candidates (its offers were not traced). Board 5's packet then waited 83.5 us instead of 73.6 us, nine probes were held instead of eight, and the last one started 15.90 us after the down against a bound of 15.30 us.

After the down nothing was held. Board 5's packet for link 3 was dropped 0.09 us after the link went down, the engine moved the nine probes and dropped its four other packets for link 3 within 7.3 us, and the first probe started on Ethernet 3 1.26 us after the down. The specification lets an in-order source's packet wait behind its older packet for a busy destination, and asks that the down port's queue be flushed. It gives no bound on how long a destination takes to send the packets released by a flush, so the check tested something the specification does not ask.

## Fix

The check now takes each probe as due at the later of its usual latency after its arrival or the link going down, and a frame and an interframe gap after the probe before it was due. A probe that left before the down only marks Ethernet 3 busy until its own end. A probe that starts more than 10.5 us after it was due still fails, as before.

## Results

| Figure | 356a482 | Trial tree |
|---|---|---|
| Credit ran out after the hold | 143.84 us | 133.64 us |
| Link down after the credit ran out | 40.30 us | 40.34 us |
| Board 5 probes held at the down | 8 | 9 |
| Last held probe started after the down | 14.07 us | 15.90 us |
| Old check (limit 15.30 us) | passes | fails |
| New check, latest start after it was due (limit 10.5 us) | 0 (none late) | 0 (none late) |

The new check was seen to fail on two planted faults in copies of the trial tree that were not committed:

| Planted fault | Result |
|---|---|
| The scheduler's stage A mask not ANDed with the port-up mask | 12 packets queued for link 3 reached it after it rejoined, a held probe of board 5 had not come out when the check ran 85 us after the rejoin, and the test failed on both |
| Every in-order source's request held back for 1,500 core cycles after any destination goes down | a probe started 15.51 us after it was due, and the test failed on that and on four packets for link 3 sent after the rejoin |

## Runs

On the trial tree with the new check, beside other jobs, at most three at a time:

| Run | Result |
|---|---|
| `make lint` | passes |
| `make core-unit` | 27 cases pass, res_handoff_bound fails as a listed miss |
| `make tb-one` with tb_recovery_credit, tb_recovery_power, tb_recovery_framing, tb_s1_reserved_long and tb_s1_reserved_late | all pass |
| `make tb-ci` | 22 passed, no listed miss, no unexpected result, 18.6 minutes at three tests at a time |
| tb_recovery_credit on 356a482 with the new check | passes |

## Not run

The rest of the full list, the planted bugs and the planted top-level checks were not run. No row of `tests/cases/planted_top_checks.tsv` aims at the new check, and the fault that it has for tb_recovery_credit (the credit-stall timer) is judged by another check of the test. The 10 us that the check allows for the flush is unchanged, so a hold below that still passes. A multicast marked fresh passed Ethernet 1's turn on link 3 at 4,135.6 us in this test, which the specification does not allow (only a fresh unicast passes a turn). That moved Ethernet 1's jumbo by 9 us and with it the timing of the stall, but it is not what failed the old check.
