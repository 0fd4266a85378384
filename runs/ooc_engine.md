# Ethernet source engine, out of context

`make ooc-engine` synthesizes `source_engine` alone for its cell counts and inside `flow/ooc_engine.sv`, a harness that registers every input and output, as port 0 with its 11,776-word buffer, as the core builds it. The harness netlist is placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120` on seeds 1 to 4 side by side (`make -j 4 ooc-engine`). The target fails unless at least three seeds meet 120 MHz, and it fails when a log holds no timing result. It failed on the engine as it stood at c408a35, which is the "before" column below.

## Result

| Engine | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| c408a35 (before) | 63.34 MHz | 64.25 MHz | 59.43 MHz | 62.57 MHz |
| 625444e (after) | 134.12 MHz | 132.84 MHz | 134.34 MHz | 132.75 MHz |

| Engine alone | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF |
|---|---|---|---|---|
| c408a35 | 2,726 | 88 | 47 | 1,335 |
| 625444e | 2,992 | 83 | 59 | 1,751 |

The four Ethernet engines together grow by about 1,060 LUT4, 48 LUT RAMs and 1,660 flip-flops.

Before, the worst paths were 14 to 16 LUTs deep. On seeds 1 and 2 it ran from the registered destination room through the slot readiness, the round robin, the slot RAM read and the pointer increment into the slot RAM write (15.6 to 15.8 ns). On seeds 3 and 4 it ran from the selected queue through the head entry, the descriptor RAM and the probe test into the next selection (16.0 to 16.8 ns). The free-entry search and the walker decision into the header RAM writes were nearly as long.

After, every seed's worst path is 7 or 8 LUTs, 7.44 to 7.53 ns, of which 1.84 ns is logic:

| Seed | Worst path | Delay | Depth |
|---|---|---|---|
| 1 | candidate slot, slot RAM read, room check, slot end, slot active | 7.46 ns | 7 LUT and a RAM read |
| 2 | release pointer, block compares of the queues and slots, hold flag | 7.53 ns | 8 LUT |
| 3 | walker decision into the queue update | 7.44 ns | 8 LUT |
| 4 | probe and candidate queues, round robin, next selection | 7.53 ns | 8 LUT |

```
Info:   clk-to-q  0.40  0.40 Source unit.cand_idx_TRELLIS_FF_Q.Q
Info: Max frequency for clock 'clk': 134.12 MHz (PASS at 120.00 MHz)
```

## Changes

The word issue used to find the ready slots, pick one by round robin and read its pointer from the slot RAM in the cycle that also checked the destination room. We now pick the candidate slot a cycle ahead, from the room seen two cycles before, and the issue cycle only reads the candidate's slot and checks its own destinations' room as it arrives, so a full destination still stops its transfer in the same cycle as before. The slot started by a grant is made the candidate of the next cycle, so the first word still leaves in the cycle after the grant. Slot RAM writes are registered and land a cycle late, the grant's included, with a bypass on the read.

The request stage reads the head entry and compares it with the other heads in one stage and checks the set in the next, so a request still reaches the scheduler three cycles after a grant at the earliest and falls in the cycle after it. The queues of a granted packet are found by comparing the queue heads with the granted entry instead of reading its mask. The walker takes one check state before its decision, which registers every term, and repeats the check when a queue of the packet was popped or a full table freed an entry meanwhile, so the decision is the one the state at the decide cycle gives. The free-entry search and the round robins are written as trees, because Yosys mapped the loop forms into chains of one LUT per bit (17 LUTs for the 32 entries). The header stamps are built two stages ahead of the output, so the buffer word passes one multiplexer.

The commit pointer, mission time and the destination state for the request heuristics pass one more register in the engine. The room check, the wake-up of heads passed over for a busy destination, the grant and the lookup take their inputs as they arrive. The wake-up was first taken from the registered busy vector too, which let the probe path get ahead of the others and broke the per-destination fairness of the core bench's pointer case (3 packets in between against a limit of 2).

## Timing in cycles

The earliest new request after a grant, the fall of `req_valid` and `aged_valid` in the cycle after a grant, the first word in the cycle after it and the room stop are unchanged. A committed packet reaches its queues 13 cycles after the commit pointer moves when the lookup is free, two more than before (the commit pointer register and the check state), and one more for each cycle of read latency above 3. An aged multicast starts to age one cycle after it is first found ready, and a slot's block for the release pointer follows its reads one cycle late, which only holds the pointer longer.

| Core bench case | c408a35 | 625444e |
|---|---|---|
| window: idle router, first word after the commit | 27 cycles | 30 cycles |
| window: four packets committed just before it | 67 cycles | 74 cycles |
| aged: multicast start (age limit 2,048) | 2,807 cycles | 2,813 cycles |
| overflow: longest wait for an idle link | 2,357 cycles | 2,591 cycles |

## Inputs from across the core

Counted on the synthesized harness netlist, the deepest path from each input register to the next register is: commit pointer and time 0 LUTs, `lk_mask` and `rd_word` 1, `lk_take` and `lk_done` 2, `dest_up` and `dest_busy` 5 (the wake-up test), `dest_room` 6 (room check and slot end), `core_ready` 6, `grant` 6, `grant_entry` and `grant_mask` 7 (queue pops and slot start in the grant cycle). These inputs still react in the cycle they arrive, so they go through more than the two levels that a die-crossing connection should have.

## Tests

At 625444e, exported clean: `make core-unit` passes its 12 cases, `make core-lite-unit` its 18, and `make tb-ci` gives 20 passes and the listed miss tb_r5_reset_core (1 known miss, 0 unexpected results), as at c408a35. `make lint` is clean.

A buffer read latency of 5 was run only in a scratch copy of the tree, with `IB_READ_LATENCY` at 5, the core bench's buffer model reading in 5 cycles and `XBAR_SKID` at 10, and all twelve core bench cases passed (first word 34 cycles after the commit on an idle router). Those edits are not committed. The egress room rule needs the larger skid whatever the engine does. A word read in cycle i reaches the egress in cycle i + L + 3, so L + 5 words can be in flight when room falls, which is 8 at L = 3 and 10 at L = 5, against the 9 words that the room threshold of `XBAR_SKID` + 2 leaves at a skid of 8. The same scratch copy with `XBAR_SKID` left at 8 fails the core bench's random, unicast, window, pointer and overflow cases with egress overflows (`ERROR 1 @833: egress 11 overflows`).

## Unchecked

The engine was not placed in the full device, so the die-crossing inputs above are not timed where they are long. Hold was not looked at. The top-level testbench was not run with a read latency of 5.

## Resets and resume points

At 682763f the engine keeps its reset only on valid bits, counters and state, which takes its reset net from 1,809 to 448 flip-flops, and its thirteen resume points load one shared value. The reasons and the comparison with the previous core are in the scheduler and crossbar record, under reset loads and size. `make ooc-engine` on three seeds side by side, with the same tools as the before column (ad97f0e):

| Engine | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| ad97f0e | 2,964 | 84 | 59 | 1,782 | 145.52 MHz | 137.89 MHz | 142.51 MHz |
| 0d35dcd (resets only) | 3,100 | 83 | 59 | 1,783 | 131.72 MHz | 130.91 MHz | 123.53 MHz |
| 682763f | 2,908 | 83 | 59 | 1,783 | 134.84 MHz | 135.70 MHz | 134.28 MHz |
| Next commit (route taken in every wait cycle) | 2,891 | 83 | 59 | 1,783 | 140.61 MHz | 135.70 MHz | 126.23 MHz |

Every seed still passes 120 MHz, but the engine is slower than ad97f0e on every seed, by up to 11% (seed 3 of the last tree, 7.92 ns from the word issue into the return pipeline). The loss came with the reset step (0d35dcd), and the later changes won part of it back. At 682763f the worst path of seed 3 (7.45 ns) ran from the release pointer through the probe and grant logic into the hold flag, the release path of the earlier record, and that of seed 1 started at the candidate slot's one-hot pick, which lost its reset. We did not find the cause in the time we had, so it stands as a miss against the rule that timing must not get worse.
