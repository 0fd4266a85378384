# LUT RAM reads in the ports

At full size the placer puts some LUT RAM 40 to 65 tiles from the logic that reads it, because the areas around the ports hold few slices that are free for a LUT RAM. Two such reads missed their clock in runs 21 and 23 (`runs/pnr_full.md`): the CAM table of Ethernet port 3 (8.3 to 10.9 ns against 8 ns) and the egress output queue of link 4 (10.38 ns).

## CAM

The CAM table had logic on both sides, the address multiplexer (search index or register read index) in front and the bank multiplexer behind, so a table placed away from the search logic could put a long net on each side of it within one path. The address is now a register. Its first form (9473ccd) took the next state of the index, which left the index increment and the end-of-table compare, five LUTs, ahead of a long net once the register sat beside the table. The CAM now counts the entry after the one being read and keeps a step flag, both registered, so the address register takes the start pulse, the step flag, the next entry and the read index through one LUT (02931de). The table read ends in the bank multiplexer and the entry register, which feeds the slice compares as before.

A search reads the same entry in the same cycle as before, so its result is still ready in the cycle in which byte 47 is taken, where the policer reads the entry bucket of the hit. The search has no cycle to spare there. With bytes back to back, the hit of entry 31 reaches `search_index` in exactly that cycle, so a register on the read data would have moved the refill instant. A register read of an entry now starts one cycle after its request, because the index arrives from the port registers together with the request.

## Egress output queue

The output word is loaded from the queue at the head pointer, with only the abort select between, and the head pointer feeds nothing but the queue and its own increment. The queue read therefore already has logic on one side only, and the placer may keep the pointer beside the queue. We tried a register for the head word that nothing else loads, with the queue read at the word behind the head and the register following the queue input while at most one word is queued (eecde6c). Every word then left in the same cycle as before. With the queue held far away (below) it did not raise clk_eth, because the load decision then crosses to the head register and the read pointer beside the queue, as it crossed to the head pointer before. It cost 36 flip-flops and 22 to 36 LUT4 in each of the 13 egress buffers, so it was withdrawn (c34e1f2), and the link 4 miss of run 21 is still open.

## Checks

Both changes were run in lockstep with their e010eaa versions in benches kept outside the repository, since they need the old modules. Every output was compared in every cycle.

| Bench | Runs | Result |
|---|---|---|
| egress buffer bench with the old buffer beside it (eecde6c) | cut-through 2 blocks, store-and-forward 5 and 1 blocks, accept-whole 1 block, seeds 1 to 4 each | 16 passes, 1.8 to 3.0 million comparisons each, no difference |
| same, head register following the input only while the queue is empty (planted) | cut-through, seed 1 | 692,675 differences, and the bench's own check found 466,736 errors |
| random searches, writes and reads on the old and new CAM (02931de) | seeds 1 to 4, 2 million cycles each | search outputs equal in every cycle, about 164,000 reads per seed with equal values, 148,000 of them one cycle later |
| same, address from the current state, read in its request cycle, or step flag without the end of the table (planted) | seed 1 | 168,300, 163,896 and 18,412 differences |

`make eth-unit` passed in full on the tree of eecde6c (the first CAM form with the head register), with the five buffer mutants and the six port mutants caught. On c34e1f2 the buffer benches, their lint and five mutants, the port bench, its four-state run and its lint passed, and the port mutants were stopped unfinished to free the machine for the top-level tests. `make link-unit` (16 cases, mutants caught) and `make ctrl-unit` (every planted fault caught) passed on eecde6c, and the link and control RTL of c34e1f2 is that of e010eaa.

On c34e1f2, `make lint` passed and `make tb-ci TB_JOBS=3 TB_TEST_JOBS=3` gave 29 passes and the listed miss tb_police_delays (its refill instant 68 to 76 ns after byte 47 at the pins, as before). tb_r5_reset_eth, whose probes read the CAM, passed with 265 probes answered normally. The CAM mutant of the port bench (a search that takes every match) fails the bench on c34e1f2 (`ERROR routing ID 7ff, expected 456`).

A monitor added to a copy of the port bench, kept outside the repository, counted 290 refill instants on c34e1f2. In 287 the CAM result became final in the refill cycle itself and in none was the search still running, so the search has no cycle to spare.

## Out of context

`make ooc-eth` before (e010eaa) and after (c34e1f2), four seeds each:

| Clock (aim) | Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_eth (166.7 MHz) | e010eaa | 197.20 | 187.86 | 194.29 | 168.55 |
| clk_eth | c34e1f2 | 168.41 | 183.52 | 185.46 | 183.08 |
| clk_core (120 MHz) | e010eaa | 150.65 | 143.78 | 157.83 | 152.32 |
| clk_core | c34e1f2 | 148.48 | 151.81 | 155.18 | 158.63 |
| receive clock (166.7 MHz) | e010eaa | 278.09 | 253.23 | 255.17 | 247.10 |
| receive clock | c34e1f2 | 229.57 | 221.78 | 237.47 | 285.80 |

Every worst clk_eth path is outside the CAM in both trees. Before, they started at the policer's block RAM (seed 1), the receiver's commit flag (seed 2) and the transmitter's input stage (seeds 3 and 4). After, all four are in the policer:

```
c34e1f2 seed 1: clk_eth 5.94 ns, policer.ram DOA4 -> policer.carry_in, 2.76 ns net
c34e1f2 seed 3: clk_eth 5.39 ns, policer.tokens_low -> policer.low enable, 1.29 ns logic, 4.10 ns routing
e010eaa seed 4: clk_eth 5.93 ns, tx.input_stage.head_open -> tx.input_stage enable, 1.29 ns logic, 4.64 ns routing
```

`make ooc-link` on e010eaa met every aim (clk_lw 180.77 to 187.55 MHz, rx_clk 352.24 to 375.80 MHz, clk_core 185.53 to 197.20 MHz). The link RTL of c34e1f2 is the same. With the head register (eecde6c) it gave clk_lw 175.56 to 186.43 MHz and rx_clk 367.11 to 385.65 MHz.

| Cells | Ethernet port, e010eaa | Ethernet port, c34e1f2 | Ethernet port, eecde6c | Link port, e010eaa | Link port, eecde6c |
|---|---|---|---|---|---|
| LUT4 | 2,524 | 2,538 | 2,562 | 2,292 | 2,314 |
| Flip-flops | 3,045 | 3,051 | 3,086 | 2,090 | 2,124 |
| LUT RAM (TRELLIS_DPR16X4) | 48 | 48 | 48 | 15 | 15 |

The CAM costs 14 LUT4 and 6 flip-flops per port. The first CAM form cost 2 LUT4 and 5 flip-flops, so the registered step flag and next entry came to 12 LUT4 more. The Ethernet port now grows by 348 LUT4 (15.9%) over b73d23f, against 334 (`runs/ooc_eth_policer.md`).

## LUT RAM held far away

The out-of-context runs place every RAM beside its logic, so they cannot show the full-size case. We held the port's other cells in X 5 to 55, Y 5 to 45 and the LUT RAM under test in X 100 to 112, Y 60 to 72, with a pre-place script kept outside the repository, and left the cells of the unit under test free:

| Far LUT RAM | Seed | e010eaa | After | Worst clk_eth path after |
|---|---|---|---|---|
| CAM table | 1 | 152.91 MHz, 6.54 ns, register read index over 3.17 ns into the address multiplexer beside the table | 161.60 MHz (02931de) | port registers into the policer block RAM, outside the CAM |
| CAM table | 2 | 149.50 MHz, 6.69 ns, entry register beside the table over 4.62 ns into the slice compare | 167.31 MHz (02931de) | the same path, with a 3.26 ns net |
| egress queue | 1 | 126.77 MHz, 7.89 ns, read-side reset bridge into the load, whose LUT sat midway, and back | 126.25 MHz (eecde6c) | the load over 5.28 ns into the read pointer enable beside the queue |
| egress queue | 2 | 144.15 MHz, 6.94 ns, the same path | 122.87 MHz (eecde6c) | the same, with a 5.68 ns net (8.14 ns) |

The first CAM form gave 142.29 and 153.37 MHz in the same test, set on seed 1 by the index increment ahead of a 3.64 ns net into the address register.

## Not met or not checked

- The whole device was not placed and routed, so the CAM change meets the full-size miss by construction and by the test above, not by a measured run.
- The egress queue read of link 4 (run 21) is not fixed. A head register cycle-exact with the present buffer moves the long net to the load decision rather than removing it. A queue that runs ahead of the reader by a registered word or two would need a cycle more of latency or a larger rework of the read side, and was not tried.
- A CAM register read takes one clk_eth cycle more. The interface gives no cycle count for it, and a read already waits for a search under way (up to 33 cycles).
- The port's other five mutants were not run again on c34e1f2. Their lines are outside the CAM.
- The out-of-context figures moved on every seed although only the CAM changed (clk_eth of seed 1 from 197.20 to 168.41 MHz, receive clock by up to 55 MHz), which is placement spread. Seed 1 keeps 1% over the aim.
- Hold was not checked, as nextpnr does not report it out of context.
