# Scheduler and crossbar, out of context

The scheduler and the crossbar were each synthesized alone (`read_slang`, `synth_ecp5 -nowidelut`) and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120`, four seeds side by side (`make ooc-core`). Each unit sits in a harness that registers every input and output, as the core does around it, so its own paths run from flip-flop to flip-flop. The target is 120 MHz, a third above the 90 MHz core clock, because the full device takes about that much back.

## Result

| Unit | LUT4 | TRELLIS_FF | CCU2C | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| Scheduler | 5,746 | 5,577 | 378 | 133.01 MHz | 132.45 MHz | 127.21 MHz | 131.23 MHz |
| Crossbar | 5,079 | 2,439 | 0 | 218.34 MHz | 221.58 MHz | 225.02 MHz | 217.77 MHz |

Both units meet 120 MHz on every seed, the scheduler by 6% on its worst seed. The flip-flop counts include the harness registers, about 900 for the scheduler and 550 for the crossbar. The harness adds no LUTs.

The worst scheduler path (seed 3) runs from the lose bits of stage C through the winner test into stage D:

```
Info: Critical path report for clock 'clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source unit.loses_..._TRELLIS_FF_DI_Q
Info:      logic  0.18  7.74 Source unit.loses_LUT4_Z_1.F
Info:      setup  0.00  7.86 Source unit.joins_..._TRELLIS_FF_Q_1_DI_LUT
Info: 2.02 ns logic, 5.85 ns routing
Info: Max frequency for clock 'clk': 127.21 MHz (PASS at 120.00 MHz)
```

On seeds 1 and 4 the worst paths end at the same stage registers and at the reservation's longest-transfer tree, at 7.5 to 7.6 ns. Routing is three quarters of every path, at 0.6 to 0.8 ns per LUT, so the depth that fits 8.3 ns is about eight LUTs. The grant loop itself (safe set, final pick, granted mask, busy vector) no longer shows among the worst paths.

## How the loop got there

The first scheduler kept the all-free check, the per-destination picks and the final pick in one cycle. Yosys maps through ABC with a unit delay per LUT and no routing, so it chains wide ORs freely, and every path that was ten LUTs on paper came out longer. Each row below is one run on seeds 1 and 2 (more where noted).

| Step | Change | Seed 1 | Seed 2 | LUT4 |
|---|---|---|---|---|
| 1 | Picks registered ahead, reservation minimum and maximum found by a loop over the set | 48.72 MHz | 46.92 MHz | 4,532 |
| 2 | Minimum and maximum as a five-stage tree | 104.21 MHz | 99.69 MHz | 5,112 |
| 3 | Final pointer registered from the last grant | 105.93 MHz | 104.67 MHz | 5,322 |
| 4 | Picks split over two stages | 98.90 MHz | 100.68 MHz | 5,421 |
| 5 | Busy vector set straight from the loop (granted mask after the pick) | 94.68 MHz | 89.41 MHz | 5,488 |
| 6 | Granted mask built per destination beside the pick, three seeds | 97.30 MHz | 103.71 MHz | 5,618 |
| 7 | Safe set: the loop keeps only the final pick, three seeds | 112.70 MHz | 118.95 MHz | 5,573 |
| 8 | Picks over stages P and C, four seeds | 124.69 MHz | 125.87 MHz | 5,697 |
| 9 | Reservation held by a separate aged-multicast report from each source, four seeds | 118.55 MHz | 123.44 MHz | 5,562 |
| 10 | Safe members of each destination registered with the safe set, four seeds | 125.55 MHz | 126.41 MHz | 5,719 |
| 11 | Rotation thermometer from the encoded grant, four seeds (the result above) | 133.01 MHz | 132.45 MHz | 5,746 |

Step 1 failed on the reservation's smallest-free-space search, which compared the thirteen destinations one after another in a single cycle. In steps 2 to 6 the path was always the grant loop or the exclusion of the last grant from requests already in the pipeline: a multiplexer picking the granted mask by the one-hot grant, and then a 13-bit AND-OR against each request, ten to twelve LUTs once mapped. Moving the multiplexer around (steps 5 and 6) only moved the path.

Step 7 changed the loop. Every cycle the winners in stage D that are all-free against the busy vector, which already holds last cycle's grant, and that overlap no member of the current safe set, form the next safe set. The final pick grants one member per cycle. The overlap test against the grant being made now is thus done against every member that could be granted, one cycle ahead, and the loop holds only the pick. A new winner that overlaps a member which is not granted waits one cycle. Step 8 registered the per-destination request vectors before the picks, so no stage holds more than about eight LUTs.

Steps 9 to 11 followed a change of function (an aged multicast keeps its reservation while its source offers other packets). Step 9 failed on seed 1 (118.55 MHz) through the final pick and the granted mask into the busy vector, and step 10 on seed 3 (117.97 MHz) through a running OR that built the rotation thermometer from the last grant. Registering which safe members take each destination, and building the thermometer from the encoded grant, removed both.

## Whole core

The whole core (thirteen source engines, scheduler and crossbar) was synthesized alone at commit 411d4a4 (`read_slang`, `synth_ecp5 -nowidelut`, 640 s): 43,925 LUT4, 1,431 CCU2C, 602 TRELLIS_DPR16X4 and 22,206 TRELLIS_FF. A single source engine comes to 2,703 LUT4 with an Ethernet buffer, 2,613 with a link buffer and 2,248 with a 512-word buffer, plus 44 to 47 TRELLIS_DPR16X4 each. An earlier revision, with the header masks in flip-flops, came to 54,367 LUT4.

The source engines are in no unit estimate, and the scheduler's 5,746 LUTs are nearly twice its 3,000. Removing one function at a time from an Ethernet source engine and synthesizing again gives its main costs:

| Function left out | LUT4 saved | FF saved |
|---|---|---|
| Rescan rounds of the buffer | 658 | 273 |
| Release pointer by 64-word blocks | 531 | 351 |
| Word issue from the transfer slots | 411 | 42 |
| 16 header entries instead of 32 | 262 | 47 |

## Unchecked

The source engines were not timed out of context, and no place and route of the core or of the full device was run. The whole-core figures predate steps 9 to 11, which changed the scheduler by a few dozen LUTs and the source engine's request stage only.
