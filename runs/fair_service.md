# Fair service of a freed link

## Cause

An Ethernet engine offers one candidate at a time and needs about five cycles from a free to have its request for that destination checked, while an in-order engine requests its one packet every cycle. When a link frees, a board link that waits for it is therefore granted before any Ethernet port that waits for it is even offering it, and the per-destination pointer, which moves only on grants, never gets to order them. A port that waits for one link among several queues is served last at every free. The bench case fair_link shows it on the RTL of the main line: Ethernet 0 sends to links 0 to 5 in turn, the in-order link 2 sends to link 0 all the time, and link 0 went to link 2 up to 47 times in a row while Ethernet 0 had a packet queued for it.

```
fair_link: link 0 served Ethernet 0 40 times and passed it over 187 times, at most 47 in a row
ERROR 1 @29029: the in-order source took link 0 47 times in a row while Ethernet 0 waited
```

## Fix

Each Ethernet engine reports every cycle the destinations whose queue is headed by a unicast, which is always a candidate. For 24 cycles after a destination frees, unless it is reserved, its turn belongs to the first source at or after its pointer that waits for it, an in-order source waiting through its request. While an Ethernet source holds the turn, requests from sources after it in that order are held back as if the destination were busy for them, and its engine offers that queue first, dropping the turn as soon as it is granted so that a second turn is offered at once. The all-free grant, per-source order, the reservation (a reserved destination has no turn) and the idle-link admission are unchanged. The hold adds at most 24 cycles (267 ns) to the latency budget, which is now 2,060 ns.

Multicast candidates are not counted as waiting: while another destination of the set is busy a multicast cannot take the freed one, and holding the destination for it would leave it unused at every free. The engine offers out of its rotation only the head of a queue that is a unicast, so it never offers a packet that is behind an older packet of its own port (review case P3).

A first window of 8 cycles failed fair_link (twice in a row): an engine held turns for link 0 and link 1 at once, stayed on link 1 until it was granted, and the turn of link 0 lapsed. The window of 24 cycles covers two turns served one after the other.

## Model

`model/sched.m` gained one-at-a-time sources, in-order sources, the turn and a fairness check (grants that pass over a waiting unicast of a one-at-a-time source). These runs were made before the RTL was changed, with one thread each under `ulimit -t 1800`, on a machine at a load of 15 to 35:

| Run | Setting | Result |
|---|---|---|
| fair (first form, turn of 2 cycles) | 1 Ethernet-like and 1 in-order source, 2 packets each, 2 destinations, bound 40 | no error, 21,188,913 states, 534 s |
| sched_fair_no_turns | the same without the turn | passed over twice, as expected, 5,343,946 states, 75 s |
| sched_fair_turn_short | turn of 1 cycle, expected to fail | no error: one cycle suffices in the model, so the committed model uses 1 |
| sched_fair_jump_any | turn offers the oldest packet for the destination | out of order, as expected, 717,527 states, 4 s |
| sched_fair_pass_short | pass bound 1 | fails, as expected, 80,264 states |
| sched_fair_no_hold | turn steers the offer only | passed over twice, as expected, 5,969,151 states, 98 s |
| sched_fair_three | 2 Ethernet-like and 1 in-order source, 1 packet each, pass bound 3, bound 40 | no error, 19,239,577 states, 686 s |
| sched_fair_three_pass_short | the same with pass bound 2 | fails, as expected, 6,466,553 states, 131 s |
| sched_fair_bound_short (sched_fair, bound 15) | turn of 1 cycle | watched packet waited past the bound, as expected, 16,294,709 states, 495 s |
| sched_fair, bound 20 | turn of 1 cycle | no error, 16,308,653 states, 525 s |
| sched_fair, bound 17 | turn of 1 cycle | no error, 16,308,653 states, 626 s |
| sched_fair, bound 16 | turn of 1 cycle | no error, 16,308,653 states, 436 s |

```
fair_no_turns: fails as expected (waiting unicast passed over past the bound), 5343946 states, 9911951 rules fired in 75s., 75 s
fair_three: pass, 19239577 states, 31690169 rules fired in 685s., 686 s
fair16: pass, 16308653 states, 35120237 rules fired in 436s., 436 s
```

The smallest bound of sched_fair is therefore 16 cycles, one more than sched's 15 without the turn, because the turn holds the in-order source back while the other source comes to offer. The idle-link check applies, for a one-at-a-time source, only to the packet it offers, since its other candidates wait for their turn in its rotation, which the latency budget carries.

The runs without the new constants (OFFER_ONE = 0) keep every source offering all its candidates, so the turn changes nothing in them and their bounds stand. They were not run again. `make model` as a whole was not run, and the names in `flow/model.mk` (sched_fair and so on) were run by hand with `model/check.sh` under the names in the left column without the `sched_` prefix.

## Benches

| Case | Main line RTL (631c196) | With the turn |
|---|---|---|
| fair_link, in-order engine bench | fails: Ethernet 0 passed over 187 times in its 40 services, up to 47 times in a row | passes on 5b96214: 37 passes in 40 services, at most one in a row |
| turn_order, core bench | passes: B after A in all 20 rounds, as expected, since the main line never offers out of its rotation | passes on 4c369c2: B after A in all 20 rounds |

```
main line:  fair_link: link 0 served Ethernet 0 40 times and passed it over 187 times, at most 47 in a row
5b96214:    fair_link: link 0 served Ethernet 0 40 times and passed it over 37 times, at most 1 in a row
```

fair_link counts a grant of link 0 to another source as a pass while Ethernet 0's queue for link 0 holds a packet (always a unicast in this case). In its first form it counted every in-order packet between two of Ethernet 0's, which gave 32 in a row on the main line and 79 with a first version of the turn whose window was only 8 cycles; with the window of 8 cycles and the committed count it gave 2 in a row, which is how the 24-cycle window was chosen.

`make core-unit` passed every case on the RTL of 5b96214 and again on 4c369c2 (with the committed turn_order) but res_tenure, which stays a listed miss (the turn does not touch the hand-off). `make core-lite-unit` passed all 21 cases on 5b96214 and again on 4c369c2 (fair_link: 37 passes in 40 services, at most one in a row). `make lint` passed on 5b96214 and on 4c369c2.

## Out of context

Scheduler with its harness, which now also connects the fresh marks, the idle links, the waiting queues, the turns and the reservation holder (Yosys LUT4, `flow/ooc_core.mk`, 120 MHz):

| Tree | LUT4 | CCU2C | Flip-flops | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| 631c196, main line RTL, harness with fresh marks and idle links | 4,878 | 519 | 5,136 | 119.98, fails | 120.18 | 122.25 | 125.60 |
| 5b96214, the turn | 5,444 | 578 | 5,463 | 122.58 | 116.60 | 115.97 | stopped |
| 4c369c2, pointers registered and grouped picks | 5,625 | 575 | 5,488 | 135.48 | 142.67 | 130.80 | 141.86 |

The harness adds 104 of the flip-flops for the new ports. On 5b96214 seeds 2 and 3 missed on the path from the grant register through the encoded source into the per-destination pointers, and once those loaded a register a cycle later, seed 2 missed at 118.84 MHz on the per-destination pick, a chain of nine LUTs (seeds 1, 3 and 4 gave 129.53, 126.41 and 123.95 MHz). The main line's seed 1 misses on the same pick (from `p_after`, 2.02 ns logic and 6.32 ns routing). The grouped search of that pick is the one written for the scheduler merged in 943377d and reverted before release 1.0.

Ethernet engine alone (`make ooc-engine`, Yosys): 3,046 LUT4, 118 CCU2C and 1,936 flip-flops on the main line (synthesis only), 3,197, 123 and 1,975 with the turn. With its harness, which now connects the waiting queues and the turns, the engine of 4c369c2 meets 120 MHz on all four seeds (125.61, 122.53, 126.82 and 131.93 MHz), against 126.18 to 133.53 MHz recorded for the main line's engine in `runs/ooc_engine.md`; the main line's engine was not placed again here. The four engines add 604 LUT4 and the scheduler 747 with the timing changes, about 1,350 in all against 1,460 for the turns per destination in the scheduler alone.

## Rate test at four alignments

tb_r1_rate now prints each port's share of every link, and `TB_RATE_ALIGNMENT` picks one of four alignments of the Ethernet streams (PHY clock offsets, clock phases and start times), alignment 0 being the committed one.

Each run was `TB_RATE_ALIGNMENT=n build/verif/top/Vrimini_top --jobs 1 --misses tb/top/expected_misses.txt --waivers tb/top/waived_counters.txt tb_r1_rate`, the four side by side, on a build of 631c196 (main line RTL with the new prints) and of 5b96214 (the turn, before the timing changes of 4c369c2). The same four runs on a build of 4c369c2 printed exactly the same output as on 5b96214 at all four alignments, apart from the run times (955.6, 933.0, 900.9 and 1,155.0 s), so the registered pointer load and the grouped picks changed no grant that the test sees, and the rows for 5b96214 below stand for 4c369c2 too. In every alignment the four ports together offer each link the same bytes (16.7%), and in the jumbo phase all four meet on one link at rotation 0, so a port's share of a link shows how evenly the link served the ports that waited for it.

Jumbo phase, share of the link that the lost packet was for (link 0, or link 3 in alignment 2), delivered rate, highest Ethernet ingress peak and packets lost in the whole test:

| Alignment | Tree | Shares of Ethernet 0 to 3 | Mb/s of Ethernet 0 to 3 | Ingress peak (words of 11,776) | Lost |
|---|---|---|---|---|---|
| 0 | 631c196 | 26.2, 24.6, 24.6, 24.6% | 985, 985, 973, 980 | 11,246 (Ethernet 0) | 0 |
| 0 | 5b96214 | 26.2, 24.6, 24.6, 24.6% | 985, 985, 973, 980 | 10,545 (Ethernet 1) | 0 |
| 1 | 631c196 | 33.3, 31.4, 31.4, 3.9% | 985, 973, 985, 836 | 11,774 (Ethernet 3) | 1, Ethernet 3 to link 0 |
| 1 | 5b96214 | 26.2, 24.6, 24.6, 24.6% | 985, 973, 985, 980 | 10,505 (Ethernet 1) | 0 |
| 2 | 631c196 | 2.0, 32.7, 32.7, 32.7% (link 3) | 830, 985, 973, 980 | 11,774 (Ethernet 0) | 1, Ethernet 0 to link 3 |
| 2 | 5b96214 | 25.0, 25.0, 25.0, 25.0% (link 3) | 984, 985, 973, 980 | 10,544 (Ethernet 1) | 0 |
| 3 | 631c196 | 26.2, 24.6, 24.6, 24.6% | 984, 983, 971, 978 | 11,055 (Ethernet 3) | 0 |
| 3 | 5b96214 | 26.2, 24.6, 24.6, 24.6% | 984, 983, 971, 978 | 10,190 (Ethernet 1) | 0 |

On 631c196 the packets of the losing port after the lost one were reported as early and have no start time, so its shares there read low for the rest of the test. With the turn every share of every link in every phase lies between 23.2% and 28.6% (the 28.6% is Ethernet 0 on link 0 in the mixed phase, the same on both trees, where the ports' frame sizes differ by rotation), and the minimum-frame phase gives 665 to 690 Mb/s per port with the turn.

```
5b96214, alignment 1, jumbo frames: 102 frames per port queued at the PHYs in 7320.0 us, last delivery 7724.6 us after the start
  Ethernet 3 delivered 980 Mb/s of packets
  Ethernet 3 share of links 0 to 5 up to the last offer 24.6 25.0 26.2 25.0 24.6 25.0%, wait for a link mean 81.5 us, longest 278.7 us, passed over at most 2 times
631c196, alignment 1:
  Ethernet 3 delivered 836 Mb/s of packets
  missing packet 440 from port 3 to port 4, 9210 bytes
```

Every one of the eight runs ends with the same two failures after the traffic: the control port's reply to the counter read is 64 bytes where the reference model expects 930, and a read telecommand gets no reply. The reference model of the main line already carries the policing counters, which the RTL does not have yet, and tb_eth_counters of the CI set fails the same way on 631c196. So tb_r1_rate fails as a whole on both trees, and the figures above are those of its traffic checks, which the end check does not touch.

## Checks seen to fail

fair_link fails on the main line RTL, as above. turn_order passes on the main line, which never offers out of its rotation, so its check was seen to fail on a planted fault in a copy of 5b96214 that was not committed: the engine's request stage no longer required the offered entry to head every queue of its set, and the waiting queues and the turn pick took any non-empty queue instead of a unicast head. That copy fails the case in its third round:

```
ERROR 1 @5849: source 0 granted a packet that is not at the head of queue 9
ERROR 3 @5914: round 2: B started at 5858, A at 5894
```

## Top-level CI set

`make tb-ci BUILD=build TB_JOBS=5 TB_TEST_JOBS=5` on exports of 4c369c2 and of 631c196 (the main line RTL) gave the same verdicts, 5 passed and 17 failed, with the same failure messages test by test. Every failing test fails on the counter or register read at its end (a 64-byte reply where the reference model expects 930 bytes, then no reply to a read telecommand, and in tb_case_credit_stall a link-down counter read as 4294967295), because the reference model of the main line already carries the policing counters that the RTL does not have yet. So tb-ci does not pass on either tree, and the turn changes none of its results. The traffic figures inside the failing tests stayed as before, for example tb_r2_latency_idle at 0.783 us at worst pin to pin, tb_r2_latency_a at 0.711 and 0.735 us, tb_case_window_latency at 0.799 us, and tb_case_rr_per_destination with link 4 serving Ethernet 0 and Ethernet 1 16 times each, never twice in a row.

## Not done

- `make model` as a whole, and the old scheduler runs with the turn's constants left off, were not run again.
- The turn's 24 cycles in the latency budget, and the delay of a packet whose own engine is busy offering its turns, are worked out, not measured.

## On the merged tree with the policer

tb_r1_rate was run again at the four alignments on a clean clone of 316f359, the main line with the policer and the turn merged, with `TB_RATE_ALIGNMENT` 0 to 3 and one test job each, side by side beside a place and route run. All four passed with nothing lost, in 1,063 to 1,251 s.

| Alignment | Jumbo phase, Ethernet 0 to 3 (Mb/s) | Highest Ethernet ingress peak (words of 11,776) |
|---|---|---|
| 0 | 985, 985, 973, 980 | 10,545 |
| 1 | 985, 973, 985, 980 | 10,502 |
| 2 | 984, 985, 973, 980 | 10,537 |
| 3 | 984, 983, 971, 978 | 10,192 |

Every port's share of every link in every phase lay between 23.2% and 28.6%, as on 4c369c2. A waiting port was passed over at most 3 times in a row in the jumbo phase, and at most 10 and 13 times in two of the minimum-frame phases (Ethernet 2), where 24 frames of each port are queued at once.

```
alignment 0: 0 failure(s), 20585.2 us simulated
PASS tb_r1_rate (1089.8 s)
alignment 3: 0 failure(s), 25951.4 us simulated
PASS tb_r1_rate (1250.9 s)
```

## `make model` on the merged tree

`make model` ran on a clean clone of 316f359 in 28 minutes 57 seconds beside a place and route run. Every run gave its expected verdict: 10 pass (link, link_duplex, the scheduler runs with and without the tenure, sched_fair and sched_fair_three among them) and 25 must-fail variants fail with the error they are written for.

```
sched_fair: pass, 16308653 states, 35120237 rules fired in 92s., 92 s
sched_fair_three: pass, 19239577 states, 31690169 rules fired in 155s., 155 s
sched_fair_no_turns: fails as expected (waiting unicast passed over past the bound)
sched_fair_jump_any: fails as expected (packets of one source out of order)
```
