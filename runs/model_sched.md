# Scheduler grant pipeline model

The Murphi model of the grant pipeline (`model/sched.m`) was checked with Rumur v2025.02.02-1, its C compiled with `cc -std=c11 -O2 -mcx16` and run by `make model` on the shared 15-core build machine, with `--deadlock-detection off` (the cycle rule is always enabled, and the wait bound is the progress check) and `--pack-state off`. The committed size is 2 sources, 2 destinations, 2 queued packets per source, packets of 1 to 3 cycles, an age limit of 5 cycles and at most one new packet per cycle. Any packet may be picked as the watched one when it arrives, and its cycles as a candidate are counted.

## Result

| Run | Setting | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| sched | wait bound 19, as committed | 22,461,042 | 50,908,170 | 82 s | no error |
| sched_down | one port down and back up, no wait count | 10,113,656 | 26,470,782 | 31 s | no error |
| sched_bound_short | wait bound 18 | 14,288,817 | 28,976,198 | 90 s | wait bound exceeded |
| sched_no_bypass | last grant not bypassed into the check | 1,776 | 2,632 | 0 s | destination granted to two transfers |
| sched_shared_pointer | one round-robin pointer for all destinations | 4,452,846 | 8,401,288 | 11 s | wait bound exceeded |
| sched_admit_if_fits | reserved destination admits whatever fits | 23,114,484 | 52,168,201 | 88 s | wait bound exceeded |
| sched_short_age | age limit 4 cycles | 7,303,583 | 14,084,964 | 30 s | wait bound exceeded |
| sched_admit_late | reservation rule sees the longest transfer one cycle late | 13,566,892 | 26,748,065 | 67 s | wait bound exceeded |

The whole of `make model`, with the link runs, took 7 minutes, and 8 minutes 40 seconds after the duplex link run and the late-view variant were added (exit status 0 both times). A failing run stops at its first error, and with several threads its state count differs from run to run.

```
sched: pass, 22461042 states, 50908170 rules fired in 82s., 82 s
sched_down: pass, 10113656 states, 26470782 rules fired in 31s., 31 s
sched_shared_pointer: fails as expected (waited past the bound), 4452846 states, 8401288 rules fired in 11s., 11 s
sched_short_age: fails as expected (waited past the bound), 7303583 states, 14084964 rules fired in 30s., 30 s
```

The smallest bound that holds is 19, so a candidate is granted or dropped after at most 18 cycles of waiting as a candidate. Bounds of 20 and 24 also pass with the same state count, and 18 fails. The worst case is a unicast for Y behind the multicasts of another source: a 3-cycle multicast to {X, Y} runs, a second one ages during it and reserves both, the waiting source is granted X only, and the unicast for Y is granted after the second multicast ends.

## The age limit

An age limit of 2 and then 4 cycles failed every bound we tried, up to 24. The trace is periodic. Source B sends back-to-back multicasts to {X, Y} of 3 cycles each, and source A waits with a 1-cycle unicast for Y. Each multicast becomes a candidate as the one before it is granted, ages during that transfer and reserves X and Y before they are free. When they free, nothing runs on the reserved set, so the unicast is not admitted and the multicast is granted again. The age limit must therefore exceed the longest transfer plus the two cycles from a grant to the start of its transfer, and with 5 cycles the waiting source wins Y on the round-robin pointer before the next multicast ages. The specification's 9,000 cycles (100 us) are above the longest busy time (93.3 us), but the core's `AGE_LIMIT` default is 2,048 cycles (22.8 us), which is below it.

## Starvation under the rejected rules

With one shared round-robin pointer, source A waits with a 1-cycle packet for X while it also sends 1-cycle packets to Y, and source B sends 1-cycle packets to X. Each grant to A on Y moves the shared pointer to B just before X frees, so B takes X every time. With a pointer per destination, X's pointer moves only on grants to X and points at A after B's grant.

With the old reservation rule, a 3-cycle multicast of source B to {X, Y} ages and reserves both. Source A sends 1-cycle unicasts to X and Y in turn, each one admitted because it fits the free egress space, so one of the two is always busy and the multicast waits for ever. Under the committed rule a packet is admitted only if it is shorter than the longest transfer running on the reserved set, so once both are free nothing is admitted and the multicast is granted.

Without the bypass, a multicast to {X, Y} is granted in one cycle and a unicast to X in the next, before the busy vector has taken the first grant.

## A late view of the longest transfer

The admission rule is safe because an admitted packet is shorter than the longest transfer left on the reserved set, so the lengths admitted one after another fall and the set is free after a bounded time. That argument needs the remaining length of the longest transfer as it is at the grant. The `sched_admit_late` run lets the rule see it one cycle late, modelled as a count up to one higher than the true one, and the aged multicast of source A to {X, Y} then waits for ever: source B sends 1-cycle unicasts to X and Y in turn, and each is admitted because 1 is less than the 1 cycle still running on the other destination plus the lag. The core computes the smallest free space and the longest transfer of the reserved set through a five-stage tree, and its requests are checked two stages before the grant, so it sees these values several cycles late. Comparing the packet's words plus that lag with the lagged longest transfer restores the argument. This was found after the lag was read in the core RTL and is not yet in the specification.

## Sizes that did not finish

Three sources and three destinations did not finish in five minutes, even without the wait count (48.6 million states in 278 s), nor did three sources with two destinations (76.8 million states in 278 s) or two sources with three destinations (62 million states in 267 s). The first version of the model, with arrivals as separate steps and the wait counted from arrival, reached 27 million states without finishing at two sources and two destinations, and its liveness check alone ran for minutes over 6 million states, so arrivals now follow each cycle, the wait counts from candidacy and the drain check was replaced by the wait bound.
