# Scheduler grant pipeline model

The Murphi model of the grant pipeline (`model/sched.m`) was checked with Rumur v2025.02.02-1, its C compiled with `cc -std=c11 -O2 -mcx16` and run by `make model` on the shared 15-core build machine, with `--deadlock-detection off` (the cycle rule is always enabled, and the wait bound is the progress check) and `--pack-state off`. Any packet may be picked as the watched one when it arrives, and its cycles as a candidate are counted. The committed runs use two destinations, packets of 1 or 2 cycles, an age limit of 4 cycles and at most one new packet per cycle, with either two sources holding two queued packets each (`sched`) or three sources holding one each (`sched_three`).

The model found that ageing only multicasts, as first specified, lets a unicast starve when two other sources take turns with multicasts to its destination. The committed model therefore lets the oldest candidate of every source age and reserve, whatever its set, and the rule that only multicasts age is kept as a failing variant.

The tables under Result and Failing variants come from the model before idle-link admission was added. The present runs and bounds are under Idle-link admission at the end.

## Result

| Run | Setting | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| sched | 2 sources, 2 queued packets each, bound 15 | 4,688,180 | 10,423,188 | 15 s | no error |
| sched_three | 3 sources, 1 queued packet each, bound 13 | 3,878,340 | 6,592,644 | 20 s | no error |
| sched_wide | 2 sources, 1 queued packet each, 3 destinations, bound 8 | 413,900 | 800,300 | 2 s | no error |
| sched_down | one port down and back up, no wait count | 2,809,468 | 7,046,474 | 8 s | no error |

```
sched: pass, 4688180 states, 10423188 rules fired in 15s., 15 s
sched_three: pass, 3878340 states, 6592644 rules fired in 20s., 20 s
sched_wide: pass, 413900 states, 800300 rules fired in 2s., 2 s
sched_down: pass, 2809468 states, 7046474 rules fired in 8s., 8 s
```

The smallest bounds that hold are 15, 13 and 8, so a candidate waits at most 14, 12 and 7 cycles in the three settings, and a bound one lower fails in each. With two sources the worst case is a unicast of source A for Y while source B keeps multicasting to {X, Y}. It waits for a multicast, then for an older packet of its own source to X, then for a second multicast that aged before it did, and it is granted under its own reservation.

The whole of `make model`, with the link runs, took 4 minutes (exit status 0).

## Failing variants

| Run | Setting | States | Time | Result |
|---|---|---|---|---|
| sched_bound_short | bound 14 | 2,994,905 | 10 s | wait bound exceeded |
| sched_three_bound_short | three sources, bound 12 | 3,149,281 | 13 s | wait bound exceeded |
| sched_wide_bound_short | three destinations, bound 7 | 361,039 | 1 s | wait bound exceeded |
| sched_multicast_age_only | three sources, only multicasts age, bound 40 | 1,362,482 | 3 s | wait bound exceeded |
| sched_short_age | only multicasts age, age limit 3, bound 40 | 168,833 | 0 s | wait bound exceeded |
| sched_no_bypass | last grant not bypassed into the check | 1,113 | 0 s | destination granted to two transfers |
| sched_shared_pointer | one round-robin pointer, only multicasts age, bound 40 | 2,224,850 | 7 s | wait bound exceeded |
| sched_admit_if_fits | reserved destination admits whatever fits, only multicasts age, bound 40 | 1,537,802 | 4 s | wait bound exceeded |
| sched_admit_late | longest transfer seen one cycle late, bound 40 | 1,546,254 | 4 s | wait bound exceeded |

```
sched_multicast_age_only: fails as expected (waited past the bound), 1362482 states, 2451660 rules fired in 3s., 3 s
sched_shared_pointer: fails as expected (waited past the bound), 2224850 states, 4898471 rules fired in 7s., 7 s
sched_admit_if_fits: fails as expected (waited past the bound), 1537802 states, 3226062 rules fired in 4s., 4 s
```

The rejected rules run with a bound of 40 cycles, several times what the design meets, and each of their traces repeats a short pattern, so we read them as starvation.

A failing run stops at its first error, and with several threads its state count differs from run to run.

## Multicast-only ageing

With two sources, ageing only multicasts holds a bound as long as the age limit is at least the longest transfer plus the two cycles from a grant to the start of its transfer (4 cycles for packets of 2 cycles, while 3 fails in `sched_short_age`). In an earlier version of the model with packets of 1 to 3 cycles, ages of 2 and 4 cycles failed every bound we tried up to 24, and 5 cycles held a bound of 19 (22,461,042 states, 82 s). The trace is periodic: source B sends back-to-back 3-cycle multicasts to {X, Y}, each becomes a candidate as the one before it is granted, ages during that transfer and reserves X and Y before they are free, and a 1-cycle unicast of source A for Y is never admitted because nothing runs on the reserved set when it frees.

With three sources a longer age limit did not help in the values we tried (4 cycles with packets of up to 2, and 5 and 6 with packets of up to 3). Sources A and B take turns with multicasts to {X, Y}, and each multicast waits for the other's transfer, so it ages during it and reserves X and Y before they free. A 2-cycle unicast of source C for X is admitted only while a longer transfer runs, and in the trace none does, so it waits for ever (`sched_multicast_age_only`). When every candidate ages, the unicast itself joins the aged list and holds the reservation in its turn. In the real router this is two Ethernet ports multicasting jumbo packets to the same two links while a third port has a jumbo unicast for one of them. The specification's age limit of 9,000 cycles (100 us) is above one link-paced jumbo (93.3 us), but a multicast that waits for another multicast's transfer after the tail of an earlier one waits longer than that.

The core's `AGE_LIMIT` default is 2,048 cycles (22.8 us), below both figures.

## A late view of the longest transfer

The admission rule is safe because an admitted packet is shorter than the longest transfer left on the reserved set, so the lengths admitted one after another fall and the set is free after a bounded time. That argument needs the remaining length as it is at the grant. The `sched_admit_late` run lets the rule see it one cycle late, modelled as a count up to one higher than the true one, and an aged multicast to {X, Y} then waits for ever while another source sends 1-cycle unicasts to X and Y in turn, each admitted because 1 is less than the 1 cycle still running on the other destination plus the lag. The core computes the smallest free space and the longest transfer of the reserved set through a five-stage tree, and its requests are checked two stages before the grant, so it sees these values several cycles late. Comparing the packet's words plus that lag with the lagged longest transfer restores the argument.

## Starvation under the rejected rules

With one shared round-robin pointer, source A waits with a packet for X while it also sends 1-cycle packets to Y, and source B sends short packets to X. Each grant to A on Y moves the shared pointer to B just before X frees, so B takes X every time. With a pointer per destination, X's pointer moves only on grants to X and points at A after B's grant.

With the old reservation rule, a multicast of source B to {X, Y} ages and reserves both. Source A sends 1-cycle unicasts to X and Y in turn, each one admitted because it fits the free egress space, so one of the two is always busy and the multicast waits for ever. Under the committed rule a packet is admitted only if it is shorter than the longest transfer running on the reserved set, so once both are free nothing is admitted and the multicast is granted.

Without the bypass, a multicast to {X, Y} is granted in one cycle and a unicast to X in the next, before the busy vector has taken the first grant.

## Sizes that did not finish

With every candidate ageing, packets of 1 to 3 cycles did not finish in five minutes even with two sources (no result in 290 s), nor did three sources with them (63 million states in 289 s). Three destinations did not finish without the wait count either: three sources (48.6 million states in 278 s, or 62 million in 283 s with one queued packet each) and two sources with two queued packets (62 million in 267 s). The first version of the model, with arrivals as separate steps and the wait counted from arrival, reached 27 million states without finishing at two sources and two destinations, and its liveness check alone ran for minutes over 6 million states, so arrivals now follow each cycle, the wait counts from candidacy, and the wait bound replaced the drain check.

## Idle-link admission

The model has links as the highest destinations, a drain time after each link transfer, and the rule that a reserved idle link takes a fresh unicast while another destination of the reserved set is busy. On the tree of the scheduler change (2a4ac94) `make model-sched` passed the two-source run (11,240,284 states in 42 s) and then failed the three-source run with "watched packet waited past the bound" at BOUND=13, and make stopped there.

The bounds had not been reworked for the new rule, and a larger bound holds. The model now also leaves out of the longest transfer only a transfer that was admitted by the idle-link rule alone, as the core does from 01d22df (before, every unicast to a link was left out), and it checks that a fresh unicast for an idle link is eligible unless the holder's whole set is free. With these changes (84bef7e), run by hand with 2 to 4 threads at a machine load of 25 to 37:

| Run | Setting | Bound | States | Time | Result |
|---|---|---|---|---|---|
| sched | 2 sources, 2 queued packets each, one link | 15 | 11,152,236 | 124 s | no error |
| sched | the same, bound 14 | 14 | | | not finished in 300 s |
| sched_three | 3 sources, 1 queued packet each | 15 | 9,482,616 | 258 s | no error |
| sched_three | bound 14 | 14 | | | wait bound exceeded |
| sched_wide | 3 destinations | 11 | 2,894,712 | 84 s | no error |
| sched_wide | bound 10 | 10 | | | wait bound exceeded |
| sched_down | one port down and back up | | 7,061,592 | 62 s | no error |
| sched_two_links_drain | 2 sources, 1 queued packet each, two links, drain 3 cycles | 10 | 255,144 | 3 s | no error |
| sched_two_links_drain | bound 9 | 9 | | | wait bound exceeded |
| sched_two_links | two links, drain 1 cycle, bound 40 | 40 | 168,105 | 4 s | wait bound exceeded |
| sched_idle_once | two links, one idle admission per link per reservation | 40 | 137,040 | 1 s | unicast for an idle link refused |
| counting idle admissions | 2 sources, bound 20 | 20 | 11,051,468 | 116 s | no error |
| counting idle admissions | 3 sources, bound 20 | 20 | 9,361,680 | 233 s | no error |

With one link in the set every bound holds, higher than before (15, 15 and 11 against 15, 13 and 8), because an idle admission adds its own transfer to the wait. With two links and a drain of one cycle the multicast waits for ever: the trace has unicasts of 2 cycles that reach each link as it goes idle while the other is busy. With a drain of 2 cycles it still fails, because the cycle from a grant to the start of its transfer lets a unicast admitted on one link outlast the other link's drain. With a drain of 3 cycles, longer than any transfer and that cycle together, the bound of 10 holds. The specification turns this into sizes for the real links.

One idle admission per link and reservation would end the conflict, and the new check shows what it costs: with two links a fresh unicast for an idle link is refused, against the 3 us. It is kept as a must-fail variant. The check was seen to fail on this variant and to pass on the committed rule.

Counting idle admissions in the longest transfer held the bounds in both runs, so the model does not decide it. We leave them out because the specification's argument for the bound needs a longest transfer that never grows, and no must-fail variant exists for it.

The two-source run took 124 to 294 s in four runs by hand on the loaded machine, and in a first `make model` at 4 threads (load about 35) it and its bound-14 variant did not finish in 300 s. A second `make model` at 22eb5bc, also with `MODEL_THREADS=4`, ran every scheduler run within the limit, but the link model's duplex run (`link_duplex`, 25 s when it was recorded in its own run record) again did not finish in 300 s, so `make model` exited with status 2 and did not pass in full. The scheduler runs of that make:

```
sched: pass, 11152236 states, 24124236 rules fired in 181s., 181 s
sched_three: pass, 9482616 states, 16116408 rules fired in 121s., 121 s
sched_wide: pass, 2894712 states, 5342472 rules fired in 37s., 37 s
sched_two_links_drain: pass, 255144 states, 437992 rules fired in 4s., 4 s
sched_down: pass, 7061592 states, 17083548 rules fired in 132s., 132 s
sched_bound_short: fails as expected (waited past the bound), 9325956 states, 19389620 rules fired in 167s., 167 s
sched_three_bound_short: fails as expected (waited past the bound), 9228342 states, 15630999 rules fired in 200s., 201 s
sched_wide_bound_short: fails as expected (waited past the bound), 2632373 states, 4474152 rules fired in 43s., 43 s
sched_two_links_drain_bound_short: fails as expected (waited past the bound), 84645 states, 114381 rules fired in 0s., 0 s
sched_two_links: fails as expected (waited past the bound), 136520 states, 217087 rules fired in 2s., 2 s
sched_idle_once: fails as expected (unicast for an idle link refused), 21415 states, 27811 rules fired in 0s., 0 s
sched_multicast_age_only: fails as expected (waited past the bound), 4565506 states, 8161313 rules fired in 74s., 74 s
sched_short_age: fails as expected (waited past the bound), 5121403 states, 10845448 rules fired in 71s., 71 s
sched_no_bypass: fails as expected (destination granted to two transfers), 1638 states, 2333 rules fired in 0s., 0 s
sched_shared_pointer: fails as expected (waited past the bound), 5663109 states, 12041651 rules fired in 61s., 62 s
sched_admit_if_fits: fails as expected (waited past the bound), 5965550 states, 12825427 rules fired in 48s., 48 s
sched_admit_late: fails as expected (waited past the bound), 12377374 states, 26609838 rules fired in 110s., 110 s
```

The two-source and three-source runs stay close to the five-minute limit whenever other jobs share the cores, and were not cut down.

The core with this rule (RTL of 01d22df) passes the five top-level tests it touches (`make tb-one TESTS="tb_r2_latency_b tb_s1_reserved_long tb_s1_reserved_late tb_r2_latency_idle tb_s6_aged_own_source" TB_JOBS=4 TB_TEST_JOBS=3`), with unicasts to a reserved idle link at 0.711 to 0.751 us pin to pin, as before the change. In tb_s1_reserved_late the sixth multicast of one source waited 509.2 us at link 4. The tests send the multicasts 75 us apart to the same set, and each starts to age only when the one before it is granted, so that figure includes the waits behind the earlier multicasts of its own source. The tests check only the first multicast, against 433 us, which is the bound without idle admissions. The set {Ethernet 1, link 4} holds one link, for which the specification's bound is now 766 us, or 245 us in ordinary traffic. The first multicasts waited 59.4 to 136.2 us.

## Tenure limit

Without a limit an aged candidate keeps the reservation until it is granted, and with two links in its set it may never be. The existing `sched_two_links` run shows only that the multicast itself starves: with two sources the watched packet in its trace is the multicast, and the other source is the one that keeps the links busy. To see what the holder does to others, the new runs use three sources with one queued packet each and two links, and `WATCH_CONFLICT=false` keeps the watch off any set with two links and off packets of that source queued behind one, which is the starvation the tenure is not meant to cure. Without the tenure (`sched_two_links_no_tenure`, `TENURE=0`) the run fails a bound of 40: source 1's multicast for both links ages and holds the reservation, source 2 sends unicasts of 1 and 2 cycles to each link as it goes idle, and source 0's unicast for link 0, not fresh because it came while the link was busy, ages behind the multicast and is never admitted. The trace repeats source 2's pattern, so we read it as starvation, as with the other variants.

The model's rule is `TENURE`: after that many cycles without its grant the holder goes to the back of the aged list and the next aged candidate reserves. A new check asserts that the tenure runs out only on a holder whose set has two links, so the tenure must be above the wait of any other holder under its own reservation. In the three-destination run a tenure of 7 cycles fails that check and 8 passes (`sched_short_tenure`), and 8 passes it in every other run, so the committed model uses 8. A holder with at most one link is then never cut short, the rule changes nothing for it, and the old runs keep their bounds. With three sources and two links every watched packet meets a bound of 16 cycles, and 15 fails: source 0's unicast for link 1 waits for its age limit, for the multicast's tenure of 8 cycles, and for its own grant.

Run by `make model-sched` on the tree of the tenure model with 4 threads, on the shared machine at a load of 26 to 47:

| Run | Setting | Bound before (84bef7e) | Bound now | States now | Time | Result |
|---|---|---|---|---|---|---|
| sched | 2 sources, 2 queued packets each, one link | 15 | 15 | 16,560,854 | 200 s | no error |
| sched_three | 3 sources, 1 queued packet each, one link | 15 | 15 | 14,841,780 | 522 s | no error |
| sched_wide | 3 destinations | 11 | 11 | 3,439,120 | 117 s | no error |
| sched_two_links_drain | two links, drain 3 cycles | 10 | 10 | 302,056 | 7 s | no error |
| sched_down | one port down and back up | | | 10,695,320 | 369 s | no error |
| sched_two_links_tenure | 3 sources, two links, drain 1, watch off the conflict | none | 16 | 13,520,808 | 384 s | no error |

```
sched: pass, 16560854 states, 35444838 rules fired in 199s., 200 s
sched_three: pass, 14841780 states, 24460596 rules fired in 522s., 522 s
sched_wide: pass, 3439120 states, 6172480 rules fired in 117s., 117 s
sched_two_links_drain: pass, 302056 states, 503336 rules fired in 7s., 7 s
sched_down: pass, 10695320 states, 25885216 rules fired in 369s., 369 s
sched_two_links_tenure: pass, 13520808 states, 22036368 rules fired in 383s., 384 s
```

The state counts grow by 18 to 52% with the tenure count. Four runs took longer than five minutes of wall-clock time beside the release run and other jobs, against 200 s or less for the same runs alone by hand before the change (sched_three 177 s at 00:15). They were not cut down, because each stays well within the processor-time limit of `model/check.sh`.

By hand before the make, with the same model: `sched_two_links_tenure` passed at bounds 16, 17, 20 and 40 with the same state count and failed at 15 and 14, and with `TENURE=0` and bound 40 it failed (7,256,577 states, 60 s). In two-source runs even a tenure of 1 cycle held the old bounds (`sched_two_links_drain` 255,144 states, `sched_wide` 2,894,712, before the tenure check existed), because with two sources the reservation can only pass back and forth.

Two rejected rules, admitting whatever fits and a late view of the longest transfer, starve a holder with one link, so with the tenure on they stop first on the tenure check. `sched_admit_if_fits` now runs with that check off and still fails the bound of 40 with the tenure (8,129,195 states, 70 s), so the tenure does not rescue it. `sched_admit_late` with the check off also failed the bound (20,943,450 states, 843 s), which is too long for `make model`, so it runs without the tenure as before.

The variants, run by `make model-variants` on the same model after the runs above, all stopped on their expected error (exit status 0 for the whole target):

```
sched_bound_short: fails as expected (waited past the bound), 16500506 states, 35255935 rules fired in 454s., 454 s
sched_three_bound_short: fails as expected (waited past the bound), 13537868 states, 22174809 rules fired in 366s., 366 s
sched_wide_bound_short: fails as expected (waited past the bound), 3101046 states, 5423308 rules fired in 79s., 79 s
sched_two_links_drain_bound_short: fails as expected (waited past the bound), 282775 states, 460104 rules fired in 5s., 5 s
sched_two_links: fails as expected (waited past the bound), 196368 states, 304244 rules fired in 4s., 4 s
sched_two_links_tenure_bound_short: fails as expected (waited past the bound), 12673792 states, 20467807 rules fired in 336s., 336 s
sched_two_links_no_tenure: fails as expected (waited past the bound), 6835279 states, 11525931 rules fired in 109s., 109 s
sched_short_tenure: fails as expected (tenure ran out on a set with fewer than two links), 3049472 states, 5327601 rules fired in 41s., 41 s
sched_idle_once: fails as expected (unicast for an idle link refused), 164631 states, 261426 rules fired in 2s., 2 s
sched_multicast_age_only: fails as expected (waited past the bound), 6363846 states, 11008556 rules fired in 114s., 114 s
sched_short_age: fails as expected (waited past the bound), 6510218 states, 13905116 rules fired in 106s., 106 s
sched_no_bypass: fails as expected (destination granted to two transfers), 1456 states, 2012 rules fired in 0s., 0 s
sched_shared_pointer: fails as expected (waited past the bound), 8285932 states, 17644844 rules fired in 107s., 107 s
sched_admit_if_fits: fails as expected (waited past the bound), 8451307 states, 18312486 rules fired in 104s., 104 s
sched_admit_late: fails as expected (waited past the bound), 12099906 states, 26100100 rules fired in 157s., 157 s
```

So every old bound is still the smallest that holds with the tenure, since one lower fails in each. The link model's runs were not repeated, apart from the four link variants at the head of `make model-variants`, which failed as expected.

The tenure model leaves out the cycle between two holders and the core's round-robin order by source number (the model moves the holder to the back of its aged list in ageing order).

### The core with the tenure

The scheduler with the tenure takes the reservation from its holder after `TENURE` cycles (65,536 by default) and picks the next holder in round-robin order from the holder's own index, as at the end of an ordinary reservation, so the old holder comes round again only after every other source with an aged candidate. The core passes no `TENURE` of its own, so the benches and the top-level testbench run with the default. No bench case or top-level test reaches a holder in the two-link conflict, so the tenure running out was not simulated.

With that RTL, `make lint` passed, `make core-unit` passed all 20 cases, and `make tb-one TESTS="tb_r2_latency_b tb_s1_reserved_long tb_s1_reserved_late tb_unit_overlapping_aged tb_s6_aged_own_source" TB_JOBS=3 TB_TEST_JOBS=2` passed all five: tb_r2_latency_b, tb_s1_reserved_long, tb_s1_reserved_late and tb_s6_aged_own_source with 0.715 to 0.767 us at worst for a unicast to the reserved link or from the waiting source, pin to pin, and the same multicast waits as before the change (up to 509.2 us for the sixth multicast in tb_s1_reserved_late). In tb_unit_overlapping_aged Ethernet 0's aged multicast waited 219.6 us behind other holders, and its 64-byte frames for idle link 0 started within 0.855 us, the figures recorded before the change. The longest multicast wait in these tests is below the tenure, so it never ran out in them. `make core-lite-unit` passed all 20 cases. `make tb-ci` was not run in the time left, and `make ooc-core` was run for the scheduler only, not for the crossbar or the engine.

Out of context (`make` of the four `build/core/ooc/scheduler-N.pnr.log` targets of `flow/ooc_core.mk`, 120 MHz aim), the scheduler with the tenure takes 4,732 LUT4, 535 CCU2C and 5,025 flip-flops with its harness, against 4,715, 527 and 5,009 for the scheduler before the tenure, synthesized the same way:

| Seed | Before (no tenure) | With the tenure |
|---|---|---|
| 1 | not run | 128.40 MHz |
| 2 | not run | 126.41 MHz |
| 3 | not run | 128.35 MHz |
| 4 | 127.26 MHz | 116.10 MHz, fails |

Seed 4 misses 120 MHz on a path that the change does not touch, from the grant register through the encoded source (`xb_source`) and the pointer thermometer (`gq_after`) into the per-destination pick register `p_after`, 1.65 ns of logic and 6.96 ns of routing with one 1.80 ns net:

```
Info: Max frequency for clock 'clk': 116.10 MHz (FAIL at 120.00 MHz)
Info: 1.65 ns logic, 6.96 ns routing
```

The tenure counter and its compare are 16 bits beside the reservation registers, and no path through them is in the report. The miss comes from placement moved by the new cells, and no fix was tried.
