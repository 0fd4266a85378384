# Core unit bench

The bench in `tb/unit/core/core_tb.sv` drives the whole core (`make core-unit`, Verilator) with a model of each ingress buffer behind the core read port, a model of each egress buffer's core side with the egress room and free-space timing, and a two-cycle route table. Every packet carries its source, sequence number and word index in its payload, so each egress can check the header stamp, the length, the payload and the order per source and destination against a scoreboard. The bench also asserts on the scheduler and source engines directly:

| Check | Fails when |
|---|---|
| Double grant | a grant's mask meets the busy vector, or the crossbar sets up a destination whose transfer still runs |
| One grant per cycle | more than one source is granted in a cycle |
| Queue heads | a granted packet is not at the head of every queue of its route, or its slot is already running |
| Order | a packet reaches a destination out of order, twice, or not at all |
| Release | the release pointer passes a word still to be read (released words are overwritten, and reads outside the committed, unreleased region are flagged) |
| Room | an egress receives a word with no space left |
| Leaks | a source ends a case with words, header entries, blocked destinations or running slots |
| Lookup | an answer is taken without `lk_ack` |

## Cases

| Case | What it does | Result |
|---|---|---|
| random | 150 packets per source, 16 to 9,216 bytes, one destination or two (20%) | pass |
| unicast | the same with one destination each | pass |
| window | a packet for an idle link behind four 1,518-byte packets for a link held by a jumbo | pass, see below |
| aged | a multicast for two links that are never free together, plus short packets on one of them; once it holds the reservation its source sends a unicast to an idle link | pass, see below |
| aged-noage | the same with ageing forced off; passes only if the multicast starves | pass (starved) |
| aged_fast | the aged case with links that always have room, so long packets fit the free space | pass |
| pointer | three sources on one link while six others keep other links busy | pass, at most 2 others between two packets of a source |
| overflow | 60 packets for a slow link interleaved with 60 for three fast ones | pass, 58 packets skipped and filed later by rescans |
| oversize | 1,500 bytes for a link and a UART, 9,216 bytes for Ethernet and a link, packets left with no destination | pass, counts checked |
| dest_down | a link goes down in the middle of a 9,210-byte multicast | pass, the multicast ends at the other two links |
| src_reset | a source buffer resets in the middle of a 9,000-byte multicast, then takes a packet in the first cycle after | pass, one abort at each destination |
| cycle | four sources with two overlapping multicast sets | pass, 1 fallback grant |
| aged_unicast | two sources take turns with jumbo multicasts to links 0 and 1 while a third has a jumbo unicast for link 0, which must age and be granted within the age limit and three transfers | pass |
| aged_pair | Ethernet 2's aged multicast for {Ethernet 1, link 0} holds the reservation while Ethernet 0's aged multicast for {link 0, link 1} waits, and Ethernet 0's 64-byte packet for idle link 2 must leave within 60 cycles (review case 2) | pass |
| reset_timing | the same packet after power-up and after a core reset that follows a multicast, with one destination of the multicast reporting no room; every word must arrive in the same cycle relative to its commit | pass |
| bad_length | a 100-byte packet whose header claims 2,000 bytes between two good packets; one bad length counted, both good packets delivered, no read past the commit pointer | pass |
| res_lag | the longest transfer on the reserved set is held with exactly 200 words left; a packet of 200 - 16 words must wait for the multicast and one of 200 - 17 words must be admitted | pass |
| res_fit_each | one reserved link's egress is full while its transfer has about 980 words left; a 64-word packet for the other, idle reserved link must be admitted | pass |
| res_in_flight | a 1,000-word packet is admitted to a reserved link with a 2,048-word egress that does not drain, and the next packet for that link, one word longer than the space left, must not be admitted when the link frees | pass |

Figures from `make core-unit` on the tree of fa0dfc7 (cycles of the 90 MHz core, waits from the commit to the first word at the egress):

```
window: idle router, first word out 32 cycles after the commit
window: behind four packets for a busy link, first word out 32 cycles after the commit
window: four packets committed just before it, first word out 80 cycles after the commit
aged: unicast from the holder's source to an idle link started after 32 cycles
aged: multicast started after 2820 cycles (age limit 2048), reservation held 739 cycles
aged: multicast started after 39918 cycles (age limit 2048), reservation held 0 cycles    (+noage)
aged_fast: multicast started after 2268 cycles (age limit 2048), reservation held 193 cycles
overflow: 58 packets skipped for rescan, longest wait of a packet for an idle link 2821 cycles
aged_unicast: unicast started after 27844 cycles (bound 30296)
aged_pair: packet for an idle port started after 35 cycles
reset_timing: last word 131 cycles after the commit after power-up, 131 after the core reset
bad_length: source 0 counted 1 bad lengths, delivered 2 of 2
res_lag: 183 words with 200 left started after 33 cycles, 184 words waiting
res_fit_each: link 1 has 2 words free, 64 words for link 5 started after 32 cycles
res_in_flight: 1,000 words admitted, then 1050 words waiting
```

The bench sets the age limit to 2,048 cycles to keep the runs short. That is above the longest transfer of its cases (800 cycles), which the scheduler model shows is needed for the wait bound; the core's default is the specification's 9,000 cycles.

An idle router took 27 cycles (300 ns) from the commit to the first word at the egress on an earlier tree: 11 for the header read and lookup, 8 through the request stages to the grant, and 8 for the slot, the buffer read and the crossbar. At fa0dfc7 it takes 32 cycles (356 ns); the five extra cycles were not broken down here. In the aged case the two long streams are half a period apart, so without the reservation the multicast only starts when one stream runs out. The longest wait in the overflow case is queueing at the fast links themselves, which each take 20 packets at once.

## Planted faults

Each check was seen to fail on a copy of the RTL with one fault planted (build/core/mut, not committed):

| Fault | Case | First errors |
|---|---|---|
| Safe set ignores the member being granted | random | a busy destination was granted again; a destination was set up while a transfer still runs through it |
| Transfers ignore egress room | aged | egress 4 overflows |
| Release ignores running transfers | random | source 1 reads address 1 outside its packets |
| A grant pops only one queue of a multicast | random | egress 12: packet 7 from 2 out of order, expected 8 |
| A reserved link admits whatever fits its free space | aged_fast | multicast waited 30952 cycles (reservation held 28,883) |
| One round-robin pointer for every destination | pointer | source 1 waited behind 135 packets |

The admit-if-fits fault passed the aged case, whose links fill their egress so long packets do not fit; aged_fast was added for it, and it also passed a first version of aged_fast with short packets from six sources, which left both links free together often enough.

## Later cases seen failing

The cases added for the reservation rule, the ageing and the header check were each run on a scratch copy of the RTL with the fault or the earlier file in place, built from a build folder and not committed. The plants were switched on by a plusarg in the scratch copy, so one build carried both; without the plusarg that copy is the present RTL, and it passed reset_timing and res_lag.

| RTL in the scratch copy | Case | Result |
|---|---|---|
| `slot_mask` left out of the Ethernet engine's reset | reset_timing | `word 1 at 33 cycles after power-up, 34 after the core reset` |
| reservation bound taken as `<=` instead of `<` | res_lag | `a packet of 184 words against 200 left was admitted` |
| scheduler before 2a4ac94 (lagged longest transfer without allowance, S7) | res_lag | `a packet of 184 words against 200 left was admitted` |
| scheduler before 2a4ac94 (smallest free space over the whole set) | res_fit_each | `res_fit_each: link 1 has 2 words free, 64 words for link 5 still waiting`, then `a packet that fits its own reserved destination was not admitted` |
| scheduler before 2a4ac94 (words on their way not counted) | res_in_flight | `a packet of 1050 words was admitted with 1049 words free` |
| Ethernet engine before 508fde5 (aged queue offered alone whenever its set is free) | aged_pair | `the packet for an idle port waited 9201 cycles`; 35 cycles on the present engine |
| both engines before 83702e0 (no check of the length against the commit pointer) | bad_length, bad_length_lite | `source 0 reads address 525 outside its packets`, 8,093 bad lengths counted and one good packet lost; the in-order engine likewise with 16,698 |

The earlier scheduler and engine files were adapted only by the `res_holder` port that the present core connects (an output of the scheduler, an unused input of the old engine). The old scheduler also fails res_lag on the same line as the planted bound, because without the allowance it admits 184 words against 200, so one case covers both S7 and the off-by-one.

The aged_pair case did not reach its case before: the jumbo that keeps Ethernet 1 busy fitted its 2,560-word egress model whole, so Ethernet 1 freed early, Ethernet 2's multicast was granted and Ethernet 0 took the reservation. The case now gives Ethernet 1 a 256-word egress, so the jumbo is paced by the drain.

## Expected misses

`make core-unit` and `make core-lite-unit` judge their cases with `scripts/unit_verdict.sh` against `tb/unit/core/core_misses.txt` and `tb/unit/core/lite_misses.txt`, one line per case with its reason. A listed case must fail, and the target fails on an unlisted failure, a listed case that passes or is not run, a line without a reason, a missing list or a missing log. Each of these was planted once in a copy of a list or a log and failed the verdict. Both lists are empty at present.
## Unchecked

The egress models all behave as FIFOs with room, so the accept-whole mode of the spacecraft-computer egress is not exercised. Mission time advances one tick per core cycle instead of one per 20 ns. A reset of the whole core in mid-traffic, a destination whose egress reports not ready (rather than its port going down), and a route table write during a rescan are not covered. The header check is covered only with a length that reaches past the commit pointer; a length that is too short, or too long but still inside the committed words, is not detected by either engine and is not tested. The reservation cases offer their packets from ports 7 and 8, so the admission of a fresh Ethernet unicast to an idle reserved link is not covered by this bench.

## Engines out of context after the header check

`make ooc-engine` and `make ooc-core-lite` were run on the RTL of 83702e0, which adds the header check to both engines, with the seeds one after another. Every seed meets 120 MHz:

| Engine | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| Ethernet (port 0, 11,776 words) | 2,987 | 99 | 59 | 1,813 | 129.40 MHz | 136.78 MHz | 141.86 MHz | 131.77 MHz |
| In-order, link (4,608 words) | 394 | 71 | 0 | 378 | 196.54 MHz | 195.39 MHz | 196.89 MHz | 199.64 MHz |
| In-order, spacecraft computer (512 words) | 344 | 60 | 0 | 350 | 199.20 MHz | 206.23 MHz | 200.16 MHz | 199.84 MHz |

The cell counts are those of each engine synthesized alone. Against the last Ethernet engine figures in its own record (2,891 LUT4, 83 CCU2C, 1,783 flip-flops) the check costs about 96 LUT4, 16 CCU2C and 30 flip-flops, and against the in-order engine's last figures (335 LUT4, 57 CCU2C and 351 flip-flops for the link buffer) about 59 LUT4, 14 CCU2C and 27 flip-flops. The worst paths of these runs were not read.

The top-level CI set (`make tb-ci`, three tests at a time) on the tree of 5c851c2, which carries the header check, gave 20 passed and 2 failed as listed misses (tb_r5_reset_core, tb_unit_mission_time), with no unexpected result. The other top-level tests were not run on it.
