# Size of the Ethernet source engine

Each of the four Ethernet source engines took 3,545 LUT cells at 8047f8d, counted as nextpnr packs them (one per LUT4, two per CCU2C, six per TRELLIS_DPR16X4) from the synthesis of `source_engine` alone that `make ooc-engine` runs (port 0, 11,776-word buffer). Eight cuts, one commit each, bring it to 3,155 cells, 390 fewer (11.0%), or about 1,560 cells over the four engines. The LUT RAMs, the block RAMs and the cycle timing at the ports are unchanged, except that the release pointer can wait one more cycle after some grants (cut 1).

## Cuts

| Cut | Commit | LUT4 | CCU2C | DPR16X4 | FF | LUT cells | Gain |
|---|---|---|---|---|---|---|---|
| before | 8047f8d | 2,941 | 125 | 59 | 2,039 | 3,545 | |
| 1. slot blocks from the slot RAM's write port | 49b21d9 | 2,813 | 125 | 59 | 2,039 | 3,417 | 128 |
| 2. slot masks without the bits below the slot | 4ea775d | 2,764 | 125 | 59 | 1,961 | 3,368 | 49 |
| 3. resume points as walk sequence numbers | 0bed44e | 2,716 | 125 | 59 | 1,896 | 3,320 | 48 |
| 4. one-hot candidate decoded from its index | 5d5544d | 2,677 | 125 | 59 | 1,896 | 3,281 | 39 |
| 5. unicast test without a carry chain | 22a5582 | 2,682 | 118 | 59 | 1,896 | 3,272 | 9 |
| 6. committed words in one subtraction | a427fbf | 2,659 | 111 | 59 | 1,896 | 3,235 | 37 |
| 7. the grant's slot through the write-back register | 6396ece | 2,619 | 111 | 59 | 1,850 | 3,195 | 40 |
| 8. queues that flip a head bit instead of shifting | af4bb0c | 2,579 | 111 | 59 | 1,863 | 3,155 | 40 |

Every tree keeps its three DP16KD. The figures come from one synthesis each and are exact for the tree, but abc moves a count by about ten LUT4 on small unrelated changes. `make ooc-core-paths` at af4bb0c, with the core's hierarchy kept, gives each Ethernet engine 2,535 to 2,539 LUT4, 111 CCU2C, 59 TRELLIS_DPR16X4 and 1,861 flip-flops, which is 3,111 to 3,115 LUT cells, and finds 0 faults on 6,679 connections.

1. Each slot's block for the release hold was loaded from the descriptor at a grant or from the write-back, through a 9-bit multiplexer per slot. The slot blocks now load the slot RAM's write data, which is the grant's slot or the write-back and never both. The block of a granted slot thus lands a cycle later, so the hold test also takes the granted start while the grant's slot waits to be written. In that cycle the slot's block still holds its previous transfer's last block, which can hold the release pointer one more cycle. It never moves the pointer earlier.
2. A slot is the lowest destination of its grant, so its mask has no bits below its own number. They are now left at zero, and the room terms of 78 mask bits drop out of the candidate pick.
3. The resume point of a blocked destination was a 15-bit buffer position compared with the walker's position at each rescan read. It is now the 10-bit walk sequence number of the same packet. Sequence numbers are unique between base and the forward walker, the span that the kept masks already depend on, and a blocked destination's resume point lies in that span. The simulation model keeps the positions as well and stops with an error when the two forms disagree at a rescan read.
4. The one-hot candidate slot had its own round robin beside the encoded one. It is now decoded from the next index.
5. The unicast test of a filed mask used `m & (m - 1)`, a 13-bit carry chain, and now counts the set bits of four-bit groups.
6. The committed words from the walker's position were found with two subtractions and a select, and are now one subtraction plus the buffer size when the laps differ.
7. The grant's slot had a register of its own beside the write-back register, and the slot RAM's write and the issue's read each selected between them. A grant now loads the write-back register, which the issue does not use in a grant cycle.
8. Each queue's two places were a shift register, so the head took either the second place or the filed packet. The places now hold their packet, a head bit per queue names the head, and a pop flips it. The head select costs nothing in the pop and request compares, which take it into their LUTs.

## Timing

`make ooc-engine` at 120 MHz, four seeds, beside other jobs. Every seed of every tree meets the aim:

| Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 8047f8d | 123.55 MHz | 126.14 MHz | 127.94 MHz | 126.33 MHz |
| a427fbf (cuts 1 to 6) | 127.29 MHz | 134.55 MHz | 128.34 MHz | 124.50 MHz |
| 6396ece (cuts 1 to 7) | 136.13 MHz | 128.63 MHz | 132.10 MHz | 135.14 MHz |
| af4bb0c (cuts 1 to 8) | 129.20 MHz | 131.96 MHz | 133.17 MHz | 129.60 MHz |

Cut 8 puts one more LUT in front of the read address of `desc_offer`, where the 13-way select of the queue heads by `sel_q` now selects the head place too (5 LUTs from a register, 4 before, counted on the netlist of the engine alone). That path missed clk_core in the full device in runs 20, 21 and 23 (see the record on the engine's LUT RAM reads), so cut 8 can be left out by merging the branch up to cut 7. Keeping the entries shifting and only the blocks and unicast flags in places was tried and gave 2,632 LUT4, more than cut 7.

## Tests

At af4bb0c `make core-unit` passes all 29 cases (window: first word 34 cycles after the commit on an idle router, 86 cycles behind four packets; overflow: longest wait for an idle link 2,671 cycles). `make lint` is clean on af4bb0c, and the engine file of every earlier cut passes the same lint in the tree around it.

We also ran the core bench in lockstep, in a copy kept outside the repository. The engine of 8047f8d ran beside the engine of af4bb0c in every source of the bench's core, on the same inputs, and every output that its consumer reads was compared in every cycle (the read address with the read, the request fields with the request, the crossbar word and tag with the word, the aged mask with the aged flag, the rest always), along with whether the new release pointer passed the old one. In the other 28 cases, 21.7 million engine cycles over the bench's 13 engines, no output differed and the release pointers never differed. In aged-noage the bench forces the new engine's aged flag low and not the old engine's, so port 0 differed in 37,823 cycles there, as it must, and every other engine was equal.

The check of the resume numbers against the positions fails on a planted fault. With the rescan filing setting a resume point to the filed packet's own number instead of the next one, the overflow and rescan_write cases stop at it:

```
[3825] %Error: source_engine.sv:825: Assertion failed in core_tb.dut.g_source[0].g_full.engine.unnamedblk11: source_engine: the resume point of destination 4 differs by position and by number
```

`make core-lite-unit` passes all 21 cases on af4bb0c. `make tb-ci TB_JOBS=2 TB_TEST_JOBS=2` gives 33 passes and tb_police_delays as its listed miss (1 known miss, 0 unexpected results). It ran on the tree of af4bb0c before the head entry and block were renamed from `q_entry` and `q_blk`, the same logic. `make tb-one TB_JOBS=2 TB_TEST_JOBS=2` on af4bb0c passes the six engine tests outside the CI set that we ran: tb_eth_back_to_back, tb_s6_aged_own_source, tb_unit_s9_unicast_ageing, tb_case_release_word_by_word, tb_s1_reserved_late and tb_recovery_inorder_flush. tb_unit_overlapping_aged, tb_case_reservation_starvation, tb_s1_reserved_long and the other recovery tests were not run.

## Tried and not kept

The current seconds of word 1 were rebuilt as the upper 26 bits less a borrow above the kept six bits, instead of the 32-bit subtraction of the back count. It saved 3 CCU2C but cost 13 LUT4. The queue form with shifting entries is described under timing.

## Not checked

The benches and the top-level tests ran on the last tree only. The earlier cuts were synthesized, linted and, for cuts 1 to 6 and 1 to 7, placed out of context, but not simulated on their own. No tree was placed in the full device, so whether the engines' paths meet clk_core there, cut 8's offer read in particular, is open. Cut 3 rests on the rule that a blocked destination's resume point lies between base and the forward walker, which the simulation check above tests in the benches and which was not proven. Cut 6 gives the same count as before only while the walker is not past the commit pointer, which the design keeps but no check tests.
