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

`make core-unit` and `make core-lite-unit` judge their cases with `scripts/unit_verdict.sh` against `tb/unit/core/core_misses.txt` and `tb/unit/core/lite_misses.txt`, one line per case with its reason. A listed case must fail, and the target fails on an unlisted failure, a listed case that passes or is not run, a line without a reason, a missing list or a missing log. Each of these was planted once in a copy of a list or a log and failed the verdict. The in-order list is empty, and the core list holds res_tenure (see Reservation tenure).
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

## Rescans that keep the first lookup

A route-table write that landed while an Ethernet source had skipped packets waiting could drop or duplicate a packet, because every rescan step looked the packet's route up again. Take a packet routed to link A and skipped for a full queue. If a write moves its routing ID to link B before the rescan, the rescan finds no blocked destination in the new mask and never files the packet. A packet filed at once for an unblocked destination, whose new mask holds a blocked one, is filed a second time. With the change the walker numbers the packets of its forward walk and writes each mask into a block RAM (`bram_1024x18`) at that number, and a rescan reads the mask back with the header and makes no lookup. The reasons why a number cannot come round while its packet can be rescanned are in the specification, under Order and candidates.

`make core-unit` on the tree with the change passes all 20 cases. The walker trace of the overflow case (`+trace`) shows 4,968 rescan steps of 10 cycles following each other, and forward steps of 14 cycles. The case skipped 58 packets, and its longest wait of a packet for an idle link was 2,671 cycles. The tree before the change was not run on this bench in the same session, so there is no before column for these figures.

`make ooc-engine` (four seeds side by side, 120 MHz aim on clk_core) before and after:

| Engine | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| RTL of aa10301 (before) | 2,979 | 99 | 59 | 1,844 | 0 | 132.59 MHz | 126.61 MHz | 140.71 MHz | 133.00 MHz |
| with the kept masks | 3,067 | 118 | 59 | 1,898 | 1 | 133.53 MHz | 131.91 MHz | 130.51 MHz | 126.18 MHz |

Every seed meets 120 MHz on both trees. The engine grows by 88 LUT4, 19 CCU2C and 54 flip-flops (the sequence numbers beside the rescan positions, their increments and the ring check) and one block RAM, so the four Ethernet engines add four blocks. After the change the worst path of every seed runs from the selected queue or the probe flag through the round robin into the next selection (7.49 to 7.93 ns), a path that also set seeds 1 and 4 before. Before, seed 2 ended in the word issue's return pipeline (7.90 ns) and seed 3 in the walker check (7.11 ns). No worst path passes through the new logic, and the loss on seeds 3 and 4 is on unchanged paths.

The RAM wrapper was checked alone in a scratch testbench (not committed) that writes all 1,024 entries, then mixes random writes and reads and compares every read with a reference array. Both the simulation branch and the `SYNTHESIS` branch on our DP16KD model passed 9,930 reads. With the half select planted one read stage early in a copy of the wrapper, 2,505 of them failed.

No case of this bench writes the route table while a rescan is pending, so the fault itself is not shown failing here or passing after the fix. The ring check that stops the forward walk 1,022 packets past the oldest skipped one cannot engage in these cases, since none sends more than 400 packets from one source. In a scratch copy with the ring cut to 16 numbers (the check at 14), all 20 cases passed, and the overflow case's longest wait for an idle link grew from 2,671 to 79,621 cycles, so the check held the forward walk there without a loss, a duplicate or a reordering. The same copy without the check fails the overflow case at once (`ERROR 1 @11176: egress 5: packet 24 from 0 out of order, expected 120`), because reused numbers gave rescanned packets the masks of later ones; the other cases were not run on it. `make core-lite-unit` on the same tree passes its 20 cases, and `make tb-ci TB_JOBS=3 TB_TEST_JOBS=2` gives 22 passed, 0 failed, 0 unexpected results.

The top-level tb_unit_table_writes was run on the RTL with the kept masks, in a scratch copy of the testbench that prints every failure, every frame at ports 3 and 10 and the counters of ports 3, 7 and 10 at the end. It fails as before, and only on link 3's route moving from Ethernet 3 to spacecraft computer 0. Those packets are neither lost by the engines nor still queued. Spacecraft computer 0's egress discards them for lack of room, as the specification requires of that egress, because link 3 offers a packet about every 2 us and the UART, at divider 16 since the bring-up, sends one every 210 to 320 us:

```
DIAG image port 10 from 3760.650 to 3760.650 us, 82 bytes
DIAG image port 10 from 4076.210 to 4076.210 us, 98 bytes
FAIL 10046.090 us: port 10: packet 415 from port 7 arrived 59 places early
DIAG counter port 7 cause 8 reads 224, model 224
DIAG counter port 10 cause 1 reads 28, model 196
DIAG counter port 10 cause 6 reads 160, model 0
```

The reference model does not predict these discards. The test also judges the route change at 3,658.8 us, before the first frame at port 10 has ended. The test was left as it is, and its line in `tb/top/expected_misses.txt` now gives this cause.

## Reservation tenure

A holder keeps the reservation for at most its tenure of 65,536 cycles, and the reservation then goes to the next source in round-robin order that has an aged candidate (specification, Ageing and reservation). The case res_tenure was written from that text and the Wait bound section, apart from the scheduler's code. Ethernet 2's aged multicast for {Ethernet 1, Ethernet 3} takes the reservation while port 6's 64-byte transfer to Ethernet 1 cannot move, because Ethernet 1 reports no room. Port 8 and then Ethernet 0 each send a 1,000-byte unicast for Ethernet 3, which is free but reserved. Neither can be admitted, because the longest counted transfer on the set has 16 words left and neither is an Ethernet unicast for a link, so both wait and age.

The case checks the following:

| Check | Fails when |
|---|---|
| Tenure | Ethernet 2 holds the reservation for other than 65,536 cycles (65,537 is accepted) |
| Order | the reservation does not go to port 8, Ethernet 0 and Ethernet 2 in that order |
| Hand-off | more than two cycles pass without a holder between two holders |
| Holder grant | a unicast is not granted within 13 cycles of holding the reservation with Ethernet 3 free |
| Multicast | the multicast is granted while Ethernet 1 is still busy |
| Once | after Ethernet 1 has room again, a packet of the case is granted or delivered other than once |

The bounds use the specification's 65,536 cycles rather than the scheduler's parameter. The bench runs the scheduler's default tenure, because `core.sv` passes none, Verilator 5.046 stops on a defparam more than one level down (`Unsupported: defparam with more than one dot`) and `-G` sets only parameters of the top module. The case therefore runs for about 75,000 cycles. The scheduler without the limit is shown by `+notenure`, which forces the tenure count to zero so that it never reaches the limit, which is the same as `TENURE = 0`.

Both runs used the bench with res_tenure on the RTL of the tenure change, left unchanged (`build/core/unit/core_tb +test=res_tenure`, once with `+notenure`):

| Scheduler | Verdict | Ethernet 2's hold | Holders after it | Grants after Ethernet 2 took the reservation |
|---|---|---|---|---|
| default tenure | FAIL, 2 errors | 65,536 cycles (2,179 to 67,715) | port 8 from 67,717 to 67,991, then Ethernet 2 from 67,993 | Ethernet 0 after 65,542 cycles, port 8 after 65,810 |
| count held at zero | FAIL, 3 errors | still held at 69,536 cycles | none | none while Ethernet 1 was busy |

```
res_tenure: Ethernet 2 took the reservation at 2179 and held it 65536 cycles
res_tenure: holder 1 source 8 from 67717 to 67991
res_tenure: holder 2 source 2 from 67993 to -1
res_tenure: port 8 granted 65810 cycles and Ethernet 0 65542 cycles after Ethernet 2 took the reservation
ERROR 1 @71715: the reservation went to 2 holders after Ethernet 2, not to port 8, Ethernet 0 and Ethernet 2
ERROR 2 @71715: port 8's unicast was not granted within the tenure, the hand-off and 13 cycles
```

With the tenure the hold ends after exactly 65,536 cycles and the reservation goes to port 8 two cycles later, as specified. Without it Ethernet 2 keeps the reservation and neither unicast moves (`Ethernet 2 still holds the reservation after 69536 cycles`), so the case depends on the tenure. In both runs every packet was granted once and delivered once after Ethernet 1 had room again.

The run with the tenure fails on the hand-off. In the two cycles between holders no destination is reserved, and Ethernet 0 is granted Ethernet 3 at cycle 67,721, four cycles after port 8 has taken the reservation. From the scheduler's stages, its request passed the reservation check in the cycles without a holder, and Ethernet 3's round-robin pointer, not yet moved, put source 0 ahead of source 8. This was read from the grant cycles and the RTL, not from a trace. Port 8 then holds the reservation with Ethernet 3 busy and is granted 272 cycles after taking it, when Ethernet 0's 250-word transfer has ended, and Ethernet 0 never holds. The specification's bounds still hold here, because a holder is granted within 13 cycles of its set becoming free and the transfer granted in the gap is a counted one. The specification does not say whether a destination of the next holder's set may be granted in the hand-off cycles, so the case is listed in `tb/unit/core/core_misses.txt` with this cause until that is decided. If those cycles are free by the specification, the order check should ask only for port 8 after Ethernet 2 and the grant check should start from the first cycle with Ethernet 3 free. Neither change has been made or run, because a rebuild of the bench takes about 45 minutes on the loaded machine. Whether the old holder reserves again at once when no other source has an aged candidate is not checked.

`make core-unit` with res_tenure in its list, on the same bench and RTL (run on two processor cores), gave 22 passes and res_tenure as a listed miss, with no unexpected result. The other cases' figures were within a few cycles of those above (an idle router 34 cycles from commit to first word).
