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

When this section was written the source engines had not been timed out of context, and no place and route of the core or of the full device had been run. The Ethernet source engine has since been timed (`runs/ooc_engine.md`) and the full device placed (`runs/pnr_full.md`). The whole-core figures predate steps 9 to 11, which changed the scheduler by a few dozen LUTs and the source engine's request stage only.

## Area cut of the scheduler and the Ethernet source engine

The core did not fit the device with the other units (about 95,000 LUT4 against 83,640), so the scheduler and the Ethernet source engine (ports 0 to 3) were cut down, keeping every rule of the scheduler and source engine sections of the specification. Each piece was synthesized alone with `read_slang` and `synth_ecp5 -nowidelut`, the engine as port 0 with its 11,776-word buffer. The scheduler figures include the harness registers (about 900 FF). The before column is commit 959af88, the after column is commit 65eacab.

| Piece | LUT4 before | LUT4 after | FF before | FF after | CCU2C before | CCU2C after | DPR16X4 |
|---|---|---|---|---|---|---|---|
| Scheduler | 5,746 | 4,275 | 5,577 | 5,452 | 378 | 378 | 0 |
| Ethernet source engine | 2,711 | 2,529 | 1,343 | 1,218 | 89 | 85 | 47 |

The scheduler closes at 127.63, 131.84, 133.96 and 127.42 MHz on seeds 1 to 4 (120 MHz target), against 127.21 to 133.01 MHz before. These are the figures of `make ooc-core` at commit 4d06e28, which now also prints the engine's cell counts. The crossbar is unchanged (218.34 to 225.02 MHz). The worst path (seed 4, 7.85 ns, 1.84 ns of it logic) runs from the safe-set registers through the clash test into the joins register:

```
Info: Max frequency for clock 'clk': 127.42 MHz (PASS at 120.00 MHz)
Info: 1.84 ns logic, 6.01 ns routing
```

Both targets are missed: the scheduler by 775 LUT4 against 3,500, and the engine by 1,029 against 1,500. The four engines now save 728 LUT4 together and the scheduler 1,471, so the core is about 2,200 LUT4 smaller.

### Scheduler

Most of the gain is the overlap test of the safe set. A registered matrix held, for every pair of requests, whether the request entering stage D overlapped a request in D, which took 169 pairs of 13-bit AND-OR trees. The clash test now reads the owner vectors that the scheduler already registers with the safe set (which safe members take each destination): a destination is taken by some other member when it has an owner that is not the request itself, or two owners. Winners of the per-destination picks never overlap each other, so two safe members share a destination only after a fallback cycle, and the two-owner flag is therefore registered from the requests in D in the fallback cycle, without the busy check. That flag can name more destinations than the members really share, which holds a member back for one cycle after a fallback but never lets two overlapping grants through. Everything else is exact.

| Step | Change | LUT4 | FF | Seeds 1 to 4 |
|---|---|---|---|---|
| 0 | Commit 959af88 | 5,746 | 5,577 | 133.01, 132.45, 127.21, 131.23 MHz |
| 1 | Clash test from the owner vectors, two owners found in the loop | 4,534 | 5,421 | 116.56, 120.48, 114.69, 115.42 MHz |
| 2 | Step 1, tag from the granted mask, final pointer as a thermometer | 4,283 | 5,278 | not placed |
| 3 | Step 2, reservation trees with a reserved flag per node | 4,079 | 5,296 | not placed |
| 4 | Step 3, two-owner flag registered from the fallback cycle | 4,166 | 5,309 | 114.16, 119.43, 120.21, 123.75 MHz |
| 5 | Step 4, loss vectors worked out from stage B | 4,215 | 4,828 | not placed |
| 6 | Step 4 with the 169-bit ahead matrix back, two-owner flag without the busy check | 4,275 | 5,452 | 127.63, 131.84, 133.96, 127.42 MHz |

Step 1 failed through a chain that found the two-owner case from the owner registers, nine LUTs into the joins register. Step 4 failed on seed 1 through the final pick, because the thermometer of step 2 puts the order test of the final pointer into the grant path, and on seed 2 through the busy vector into the new two-owner flag. Step 6 removed both. Step 5 saved 481 FF but no LUT4 and was dropped.

The transfer tag now comes from the granted mask, which is the granted source's copy of its request, instead of a lowest-bit search in each of the thirteen copies. The trees that find the smallest free space and the longest transfer on the reserved set carried a neutral value in every leaf that was not reserved, one LUT4 per bit. Each node now carries a flag for whether it holds a reserved destination, and the comparison takes the other side when one is empty.

### Ethernet source engine

The engine releases its ingress buffer in 512-word blocks instead of 64, which narrows the block number of the two queue entries per destination and of each transfer slot from 9 to 6 bits, along with the 26 compares against the release block. The release pointer can then trail the read position of the oldest unfinished packet by up to 511 words. In the four-jumbo case of the specification, the occupancy peaks at 10,340 words before the waiting packet finishes, so 1,436 - 511 = 925 words stay free of the 11,776, and no frame is lost. The other engines keep 64-word blocks.

Three more changes were synthesized and dropped because they cost LUTs:

| Change | LUT4 | FF |
|---|---|---|
| 512-word blocks (kept) | 2,531 | 1,226 |
| Round-robin pointer kept out of FSM recoding (kept) | 2,529 | 1,218 |
| Release test against a block number per header entry instead of per queue entry | 2,589 | 1,254 |
| Resume point always written with the walker position, with a flag for the packet after | 2,584 | 1,257 |
| Slot pointer step without the general wrap adder | 2,546 | 1,218 |

Leaving one function out at a time (with 512-word blocks) shows where the rest goes: the resume compares of the rescan 338 LUT4, the release test 341, the room check of the transfer slots 123, the head test of the offered packet 97, the round robin of the slots 81, and the round robin of the offered queue 31. A cut to 1,500 LUT4 needs a different structure for the rescan and the release, not a narrower one.

The round-robin pointers of the engine's slots and of the scheduler's reservation are marked `fsm_encoding = "none"`. Yosys otherwise recoded each as a thirteen-state machine, which made no difference to the area (2,726 against 2,711 LUT4 for the engine before the other changes) but took minutes in `fsm_extract`.

### Bench

`make core-unit` passes all thirteen runs on the final RTL, with the same figures as before except the fast-ageing case:

```
window: idle router, first word out 27 cycles after the commit
window: four packets committed just before it, first word out 67 cycles after the commit
aged: unicast from the holder's source to an idle link started after 27 cycles
aged_fast: multicast       started after 2239 cycles (age limit 2048), reservation held 170 cycles
overflow: 58 packets skipped for rescan, longest wait of a packet for an idle link 2357 cycles
cycle: 1 fallback grants
```

The fast-ageing multicast started after 2,252 cycles with the reservation held 183 cycles before the change. A copy of the scheduler whose clash test ignored single owners (taken only with two owners) fails the random case at cycle 66:

```
ERROR 1 @66: a busy destination was granted again
ERROR 2 @67: a destination was set up while a transfer still runs through it
```

### Unchecked

The engine was not placed or timed out of context, and the whole core was not synthesized again. The bench does not check how far the release pointer trails the read position, so the 511-word bound is argued, not tested. The reservation test still compares a packet's words with the longest transfer as the tree sees it, without the lag allowance that the specification asks for.

## Whole-device path work

After the full device showed die-crossing paths into and out of the engines (`runs/pnr_full.md`, run 3), the core registers each engine's read request before its buffer, gives each engine its own copy of the destination state and reset, registers the crossbar set-up, and the scheduler reports with each grant whether the granted mask kept a destination (`grant_any`), so the in-order engine loads its transfer registers on any grant and takes the tag a cycle later. Each figure below is four seeds of the existing targets at commit 3528ada:

| Unit | Target | Seeds 1 to 4 | Before |
|---|---|---|---|
| Scheduler with `grant_any` | `make ooc-core`, 120 MHz | 125.1 to 131.1 MHz | 127.4 to 134.0 MHz |
| In-order engine, link port | `make ooc-core-lite`, 120 MHz | 187.8 to 203.7 MHz | 177.1 to 188.5 MHz |
| In-order engine, spacecraft-computer port | `make ooc-core-lite`, 120 MHz | 189.3 to 206.8 MHz | 187.0 to 201.1 MHz |

The scheduler still passes 120 MHz on every seed but lost a little on its worst one. The in-order engine's deepest path from the grant inputs is 3 LUTs (6 before), from `lk_mask` none (4) and from `lk_take` 1 (2). `lk_take` cannot go lower without changing the cycle in which the engine reacts, because it is a round robin over all thirteen engines' requests in the same cycle.

`make ooc-core-ib` times an ingress buffer alone at 23 and 9 blocks. A version with a register on each block's output and per-group copies of the request and write port reached 160.3 to 184.0 MHz on clk_core against 143.9 to 164.9 MHz for the buffer of c408a35, but it was taken out again because with it the link bench lost and misordered packets around a framing loss (`runs/pnr_full.md`), so the tree keeps the buffer of c408a35, whose read path runs from the block RAM through one LUT into a group register.


## Connections between units after run 6

Run 6 of the full place and route record placed the whole device, and four groups of its failing clk_core paths came from the core. Each left a unit through several LUTs and crossed much of the die on the way, at about 0.08 ns per tile of wire. We made the connections of these four groups, every core output and every connection in the core's own logic run from a flip-flop with at most two LUTs before the next flip-flop. The deeper connections that remain inside the units are listed under the connection check.

| Run 6 paths | Worst path after placement (period 11.1 ns) | Cause |
|---|---|---|
| In-order engines of ports 5 to 12 | 11.5 to 16.5 ns | The lookup's round robin took every engine's request and returned `lk_take` in the same cycle, so an engine's state register reached its own state logic through the round robin left of centre and back |
| Scheduler into the egress of Ethernet port 3 | 13.4 ns | The crossbar's `dst_valid` also counted down the scheduler's remaining words (`rem`), so it was placed beside the scheduler, far from the egress |
| `dest_up_q` of Ethernet engine 3 into the engine | 12.3 ns | The engine compared the port-up mask as it arrived with its own earlier copy, so the core's copy drove logic in the engine and was placed near the port |
| Crossbar word into the control port's egress | 11.8 ns | The word leaves the crossbar from a register, and 8.7 ns of the path is the egress's own logic after it |

### Changes

The lookup registers the thirteen requests and routing IDs (`lk_want_q`, `lk_rid_q`) before its round robin, and the engines see the pick from `lk_owner[0]`, a cycle after it is made. An engine drops its request in the cycle after it sees the take, so a picked request is masked for the two cycles that it still shows, by a register of the last two cycles' picks (`lk_recent`) that is kept apart from `lk_owner[0]`, so that the take can be placed towards the engines. To keep the cycle in which the answer arrives, both engines raise the request when the header word comes back instead of a cycle later. The request then reaches the round robin in the same cycle as before, and `lk_req`, `lk_rid` and `lk_done` keep their timing. The Ethernet engine decides at that point whether a rescan looks the packet up, from the same registers as before.

The crossbar's `dst_valid` and `dst_word` go to the egress buffers and nowhere else, and the scheduler counts its remaining words from a copy of the strobe, `dst_taken`. Yosys merges two flip-flops with the same input and reset even when the block carries a keep attribute, which a trial synthesis showed, so `dst_valid` takes its own reset copy (`egress_reset`), which releases in the same cycle as the others.

The Ethernet engine's port-up copy now feeds only the register `up_q`. Heads passed over for a busy destination are woken when `up_q` differs from its value a cycle earlier, one cycle later than before, and the offers that set `not_free` already use `up_q`, so a set and a clear never see different masks.

The in-order engine starts header reads from a copy of the commit pointer a cycle old, as the Ethernet engine does. The pointer only grows, so this costs a cycle of latency for a packet committed in the cycle before and nothing while packets wait.

Registers that are read only after they are loaded lost their reset: the read address per engine (the buffer ignores it while the enable is low), the crossbar's multiplexer and output word registers and its wanted tag, and the in-order engine's header fields, time stamp and the transfer's copy of the count and stamp. The crossbar's source stage and the set-up's source and tag keep their reset. Without it, Yosys made the idle tag, the engines' abort word and the zero tag into synchronous sets and resets, 35 more control sets in the core. In the core synthesized alone and flattened, the flip-flops with a reset fall from 15,333 of 16,736 to 12,990 of 17,089, while the control sets rise from 564 to 592, mostly because registers that lost their reset share a clock enable with registers that keep one.

The control port's egress still runs a carry chain straight from the incoming word (`write_now` into `free`). That logic is in the egress buffer, and registering the word as it enters the buffer would leave only a wire from the core.

### Connection check

`make ooc-core-paths` synthesizes the core with its hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`, about 150 s) and runs `flow/ooc_core_paths.py` on it. The check fails when a core output comes from logic or from a unit output that is not a flip-flop, when `eb_xb_valid` or `eb_xb_word` shares its flip-flop with anything in the core, when a connection in the core's own logic from an input, a register or a unit to a unit carries more than two LUTs, or when a source engine puts logic between `dest_up` and a register or more than two LUTs after `lk_take` or `lk_done`.

| Tree | Faults | Faults found |
|---|---|---|
| 8b77278, before | 201 | 171 into `lk_take` from other engines' requests (3 to 7 LUTs), 13 from an engine's request into the lookup's registers (up to 10 LUTs), 4 on the Ethernet engines' `dest_up` (5 and 6 LUTs), 13 egress strobes shared with the scheduler |
| This change with a keep attribute instead of `egress_reset` | 13 | the egress strobes, merged with `dst_taken` |
| This change | 0 | 6,543 connections checked |

The check sees the core's own logic and the named engine inputs only. Inside the units, the same netlist still has these depths from an input to the first register, each fed by a register of another unit: the scheduler's `req_mask`, `req_words` and `dest_up` 8 LUTs and `aged_valid` 8, the Ethernet engine's `grant_mask` and `grant_entry` 8, `grant` 7, `dest_room` 6 and `core_ready` 5, and the in-order engine's `dest_room` 6, `grant` 3 and `core_ready` 3. None of them failed in run 6. The lookup's own logic, from its registers through the round robin and the routing-ID multiplexer into `lk_rid`, is 9 LUTs deep and sits in one place.

### Out of context

Each unit was timed as its target does, four seeds side by side, at 120 MHz. The before column is the tree of 8b77278 run the same way with the same tools.

| Unit | Target | Before, seeds 1 to 4 | After, seeds 1 to 4 |
|---|---|---|---|
| Crossbar | `make ooc-core` | 218.34, 221.58, 225.02, 217.77 MHz | 219.83, 217.77, 219.20, 208.46 MHz |
| Ethernet source engine | `make ooc-engine` | 130.77, 133.83, 128.45, 139.39 MHz | 145.52, 137.89, 142.51, 136.41 MHz |
| In-order engine, link port | `make ooc-core-lite` | 182.78, 189.50, 187.86, 194.29 MHz | 187.86, 177.37, 192.34, 173.25 MHz |
| In-order engine, spacecraft-computer port | `make ooc-core-lite` | 191.57, 194.14, 197.28, 191.57 MHz | 197.98, 182.32, 189.79, 194.63 MHz |

Every seed passes 120 MHz. The crossbar's worst path (seed 4, 4.80 ns) is its multiplexer into `mux_q`, as before. With the source stage also without reset it had reached only 204.04 to 210.66 MHz. The worst engine path (seed 4, 7.33 ns) runs from the harness's grant mask register into a clock enable, and the worst in-order path (link, seed 4, 5.77 ns) from an event register through the transfer start into the read return pipeline. The scheduler's RTL did not change, and `make ooc-core` gives it 131.11, 127.29, 125.13 and 129.25 MHz, the figures of 3528ada. Alone, the Ethernet engine has 2,964 LUT4 and 1,782 flip-flops (2,981 and 1,768 before), the in-order engine with a link buffer 335 LUT4 and 351 flip-flops (345 and 337), and the crossbar in its harness 5,071 LUT4 and 2,452 flip-flops (5,079 and 2,439). The core synthesized alone and flattened has 24,563 LUT4 and 17,089 flip-flops against 24,337 and 16,736. Part of the 226 LUT4 is ABC's spread, since four identical Ethernet engines synthesized with the hierarchy kept come to 2,912 to 2,978 LUT4 each.

### Bench

`make core-unit` passes its 13 runs and `make core-lite-unit` its 18. Every figure they print is the same as `make core-lite-unit` gave on 8b77278, except that the in-order aged multicast starts a cycle later (2,815 against 2,814 cycles) because of the commit pointer copy, so the lookup change moved no Ethernet walker by a cycle, rescans included (58 packets skipped, longest wait 2,821 cycles, as before). The in-order engine still sends 13-byte packets every 19.0 cycles (`rate_lite`), against 21.6 cycles for such a frame on a link.

Both benches now also check, for every engine outside a buffer reset, that a take from the lookup finds the engine in its lookup state and that the answer finds it waiting. In a copy of the core whose lookup masks a picked request for one cycle instead of two, `rate_lite` and `random` of the in-order bench fail at once (`source 6 took a lookup it was not waiting for`, then `source 6 missed its lookup answer`). With the check in place, both benches pass on the final tree, and `random` passes on eight more seeds in each bench (`+verilator+seed+11` to `18`).

`make tb-ci` on the final tree (e8577fd) gives 20 passed and the listed miss `tb_r5_reset_core`, as before, in 20.5 minutes with three jobs. `make top-four-state` passes on the same tree: 66 signal groups known over 40 us after the release, one frame counted per Ethernet port, no board link up (the known issue of that run). `make lint` passes.

### Whole core placed alone

The core of bfbcb4e was also placed alone once, which no target does (`nextpnr-ecp5 --out-of-context --freq 120 --no-route`, seed 1, then `scripts/placed_timing.py`). That placement spreads the core over much of the die, so its 58.6 MHz is no closure figure, but it shows which connections break first. The 5,902 endpoints over 8.33 ns are led by the scheduler's grant registers (`gsel`, `out_mask`, `busy`) into the Ethernet engines, up to 15.5 ns, and by paths inside the Ethernet engines, up to 13.2 ns. The lookup's own path from `lk_owner[0]` through the round robin into `lk_rid` took 9.7 ns there, because `lk_owner[0]` was placed towards the engines, which led to `lk_recent` in the next commit. That placement was not repeated. No failing group started at the crossbar's outputs, at `dest_up_q` or at the read address.

### Unchecked

No placement of the whole device was run with these changes, so their effect on the run 6 paths is argued from the netlists, not measured. The four-state run carries little core traffic in its 40 us, so the registers that lost their reset were checked there mostly through their reset state and by reading each of their consumers. The unit benches and `make tb-ci` ran on the final tree only, not on each commit. `make ooc-core-paths` is not in the CI set. The control port's egress logic is unchanged.

## Reset loads and size

After placement of the full device, the reset nets of the Ethernet source engines, the scheduler and the crossbar were among the most congested nets. We took the reset off every register whose value is never read before it is written after a reset, and kept it on valid bits, counters and state. Each register was checked by reading its consumers, and the whole core was then compared cycle by cycle with the core of ad97f0e (see below).

| Reset net (core alone, flattened) | ad97f0e | 0d35dcd | 682763f |
|---|---|---|---|
| `rst_engine` of each Ethernet source engine | 1,809 | 448 | 448 |
| `rst_sched` (scheduler and the core's destination registers) | 2,896 | 843 | 830 |
| `rst_xbar` (crossbar and its set-up registers) | 801 | 221 | 221 |

The Ethernet engine's queue entries and blocks, the slot blocks, the grant and write-back copies of a slot, the candidate's one-hot pick, the offer and request data, the ageing packet, the walker's packet and check terms, the rescan positions, the copies of time and destination state, the return pipeline except its valid bits, and the header stamps have no reset now. In the scheduler the stage masks, the per-destination picks, the two-owner flag and the values of the reservation trees lost theirs, and in the crossbar the source stage and the select index. The crossbar's source stage kept its reset before, because without one Yosys turns the idle tag and the abort word into synchronous sets and resets. That is still so, and it now costs 53 LUT4 less in the harness.

One register had to keep its reset. `slot_mask` looks like slot contents, but the room of a slot that has just started is first picked from `room_seen`, which was computed from the mask of the slot's previous transfer, or from the reset value before its first one. Without the reset the first word of such a transfer could leave a cycle later. The core unit bench did not notice this, but the comparison below did.

### Size

Every figure is Yosys `read_slang` and `synth_ecp5 -nowidelut`, the same way before and after. The scheduler and crossbar are in their `make ooc-core` harness, the engine alone as port 0 with its 11,776-word buffer, and the core alone and flattened. LUT cells count LUT4 + 2 per CCU2C + 2 per TRELLIS_DPR16X4.

| Unit | Tree | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | LUT cells |
|---|---|---|---|---|---|---|
| Scheduler | ad97f0e | 4,308 | 378 | 0 | 5,478 | 5,064 |
| Scheduler | 0d35dcd | 4,300 | 378 | 0 | 5,478 | 5,056 |
| Scheduler | 682763f | 4,006 | 312 | 0 | 4,983 | 4,630 |
| Ethernet source engine | ad97f0e | 2,964 | 84 | 59 | 1,782 | 3,250 |
| Ethernet source engine | 0d35dcd | 3,100 | 83 | 59 | 1,783 | 3,384 |
| Ethernet source engine | 682763f | 2,908 | 83 | 59 | 1,783 | 3,192 |
| Ethernet source engine | next commit | 2,891 | 83 | 59 | 1,783 | 3,175 |
| Crossbar | ad97f0e | 5,071 | 0 | 0 | 2,452 | 5,071 |
| Crossbar | 682763f | 5,018 | 0 | 0 | 2,452 | 5,018 |
| Core | ad97f0e | 24,563 | 1,199 | 236 | 17,089 | 27,433 |
| Core | 0d35dcd | 25,060 | 1,201 | 236 | 16,880 | 27,934 |
| Core | 682763f | 23,862 | 1,134 | 236 | 16,385 | 26,602 |

No core unit has block RAM. The reset step alone made the Ethernet engine 136 LUT4 larger. Trials that put the reset back on the header stamps (2,923 LUT4) or on the return pipeline data (2,943) were both larger than the result, so we kept the step and recovered the LUT4 with the resume points below.

In the scheduler, a request is excepted from the reservation when its word count fits the smallest free space and is below the longest transfer on the reserved set. Those were two comparisons for each of the thirteen sources. For integers, words <= free and words < longest hold together exactly when words < min(free + 1, longest), and that bound is at most 4,095 whenever a set is reserved. The tree now registers the bound once, from its last level, and each source makes a single 12-bit comparison. An empty set gives a bound of 0, which excepts nothing, as before. To keep the lag of five cycles, the trees take their leaves straight from `dest_free` and `rem`, which are registers already, instead of from a copy of them. This removed 13 carry chains net (26 comparisons became 13, plus one comparison and one increment for the bound).

Stage P now keeps a request's mask only while its base bit from stage B is set, and the per-destination picks read that mask instead of a separate 169-bit want matrix. Everything after stage P reads the mask only with its own base bit, so no consumer sees a difference, and Yosys maps the gating into the flip-flops' synchronous reset.

In the Ethernet engine, a resume point is loaded with the skipped packet's position by a skip and with the next packet's position by a rescan that files the packet. Both writes now take one value chosen by `w_rescan`, so the thirteen resume registers share one multiplexer instead of one per destination.

### Comparison with the previous core

A scratch testbench, not committed, ran each case of the core unit bench with the core of ad97f0e (modules renamed) beside the changed core, on the same inputs, and compared every core output at every cycle: the read enables and release pointers, the egress strobes, the counter events and the lookup request, the read address while its enable is set and the egress word while its strobe is set. The flip-flops without reset started at all ones and, in a second run, at random values (`+verilator+rand+reset+1` and `+2`), and a third run held the core reset for six cycles in the middle of traffic at cycle 3,000.

| Run | Cases | Differing cycles |
|---|---|---|
| 0d35dcd before the `slot_mask` fix, random start | 12 | first at cycle 1,128 of `random`, in 5 cases |
| 0d35dcd, all ones and random start | 11 | 0 |
| 0d35dcd, reset at cycle 3,000 | 5 finished, 3 stopped early | 0 |
| 682763f, all ones | 11 | 0 |
| 682763f with the bound made words < free, all ones | 4 | 137,193 in `random`, 58,942 in `aged` |
| Next commit (route taken in every wait cycle), all ones | 11 | 0 |

The aged case with ageing forced off is left out, because the force reaches only the changed core. After the reset in mid traffic the unit bench's own checks fail, since its buffer models are not reset, so only the comparison counts there. The `random`, `unicast` and `oversize` runs with that reset were stopped at a time limit before their end, without a difference up to that point. The last row is a planted fault, which the comparison finds while `make core-unit` still passes every case.

### Tests

`make core-unit` passes its 13 runs and `make core-lite-unit` its 18 on 0d35dcd, on 682763f and on the commit that follows it, with the same printed figures on each (for example 32 cycles from the commit to the first word on an idle router, 58 packets skipped for rescan). Both benches were built by hand with the targets' Verilator command and `-j 1` to `-j 3`, and after 0d35dcd with `-O0` instead of `-O1`, and then run by the make targets. `make tb-ci` on 682763f gives 20 passes and the listed miss `tb_r5_reset_core`, which fails for its known reason (a 13-byte frame on spacecraft computer 1), with two jobs. `make lint` passes. `make ooc-core-paths` failed on 682763f with two faults, `lk_done` 3 LUTs before a flip-flop in the engines of ports 1 and 2, because the walker's route registers now loaded under `lk_done` with a clock enable of their own. The route is now taken in every cycle of the wait state, which the walker leaves only with `lk_done`, and the check passes again with 6,543 connections and no fault on the next commit.

### Out of context

Each unit was run as its target does, three seeds side by side at 120 MHz, and the before column is ad97f0e run the same way with the same tools. It gave the figures of the earlier record again.

| Unit | Target | ad97f0e, seeds 1 to 3 | After, seeds 1 to 3 |
|---|---|---|---|
| Scheduler | `make ooc-core` | 131.11, 127.29, 125.13 MHz | 131.27, 132.01, 125.83 MHz (682763f) |
| Crossbar | `make ooc-core` | 219.83, 217.77, 219.20 MHz | 203.62, 203.29, 201.57 MHz (682763f) |
| Crossbar, reset kept on the source tag | `make ooc-core` | | 210.79, 216.40, 227.22 MHz (trial, not committed) |
| Ethernet source engine | `make ooc-engine` | 145.52, 137.89, 142.51 MHz | 140.61, 135.70, 126.23 MHz (next commit), see the record "Ethernet source engine, out of context" |

The scheduler is as fast as before on every seed. The crossbar lost 7 to 8%, as the earlier record found when its source stage lost the reset (204.04 to 210.66 MHz then). Its worst path is still the multiplexer into `mux_q`, at 4.96 ns on seed 3, and it keeps more than 60% of margin at 120 MHz. A trial that kept the reset on the four tag bits of each source (52 more reset loads, 5,065 LUT4) gave 210.79 to 227.22 MHz. Neither version is as fast as ad97f0e on every seed, so this stands as a miss against the rule that timing must not get worse, and we left the committed version without the reset. The in-order engine did not change, so `make ooc-core-lite` was not run again.

### Unchecked

The cut of at least 2,000 LUT cells was not reached. The core is 831 (27,433 to 26,602 in the synthesis count, and 11 carry chains fewer, about 44 more cells in packing) LUT cells smaller, most of it in the scheduler. The crossbar's select registers were not copied per group of destination bits, and no placement of the full device was run with these changes. The equivalence comparison is a scratch bench outside the repository, and neither core bench catches the planted bound fault above. `make top-four-state` now stops at its first step, because `tb/netlist/icarus_rtl.py` rewrites the whole-array assignments of the reservation trees for Icarus and no longer finds their old text. With a copy of that script whose tree rewrites were changed to the new text (levels 1 to 4, `in_tree` reset and load apart from the values), the run passes on 6c555d4: 66 signal groups known in 40,000 samples over 40 us after the release. The script itself still has to be changed. The comparison started every flip-flop without reset at known values, not unknown ones, so the four-state run is the only check of unknown values, and it carries little core traffic.

## Crossbar in partial multiplexers

The crossbar's multiplexers gathered all 520 source bits, 13 times each, in one block, and in the whole design that block carried the largest share of the router's overuse (`runs/pnr_full.md`). Each destination's multiplexer is now four partial multiplexers, one per group of ports (Ethernet 0 to 3, links 0 to 2, links 3 to 5, the spacecraft-computer and control ports), registered where the source stage was, and the multiplexer stage ORs the four partial results. The latency is the same; the select reaches the partial stage one cycle earlier than it reached the old multiplexer, and a simulation check stops a run in which a transfer's first word leaves its engine before its set-up.

`make ooc-core` at 743a137 (the merged tree), four seeds side by side at 120 MHz:

| Unit | LUT4 | Flip-flops (wrapper included) | Seeds 1 to 4 |
|---|---|---|---|
| Scheduler | 4,006 | 4,983 | 131.27, 132.01, 125.83, 133.21 MHz |
| Crossbar | 5,585 | 4,077 | 203.54, 207.38, 187.90, 184.77 MHz |

Alone (`synth_ecp5 -nowidelut` of the crossbar), the partial multiplexers take 5,591 LUT4 and 3,523 flip-flops against 5,078 and 1,898 for the single multiplexer of ad97f0e. `make core-unit` passes its 12 cases; the same bench with the set-up delayed by four more cycles in a copy of `core.sv` stopped all 12 on the check.

## Crossbar and scheduler at 6173084

The crossbar had not been timed since the partial multiplexers (743a137). `make ooc-core BUILD=build` times it together with the scheduler and also synthesizes the Ethernet engine, so the scheduler below is the scheduler of the main line at 6173084, with the harness that leaves its fresh-request input undriven (Yosys warns of `unit.req_fresh` used without a driver, so the idle-link admission is not timed). Four seeds ran side by side at 120 MHz, with Yosys 0.69 and nextpnr-ecp5 0.11.1. No unit has a block RAM, and the flip-flops include the harness registers.

| Unit | LUT4 | CCU2C | Flip-flops | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| Crossbar, 743a137 | 5,585 | 0 | 4,077 | 203.54 | 207.38 | 187.90 | 184.77 MHz |
| Crossbar, 6173084 | 5,582 | 0 | 4,077 | 230.68 | 212.95 | 221.24 | 226.86 MHz |
| Scheduler, 6173084 | 4,732 | 535 | 5,025 | 128.40 | 126.41 | 128.35 | 116.10 MHz |

```
crossbar seed 2: Info: Max frequency for clock 'clk': 212.95 MHz (PASS at 120.00 MHz)
scheduler seed 4: ERROR: Max frequency for clock 'clk': 116.10 MHz (FAIL at 120.00 MHz)
scheduler seed 4: Info: 1.65 ns logic, 6.96 ns routing
```

The crossbar keeps 77% to 92% to spare. Its worst path on every seed is the take test of one destination (the multiplexer's source and tag against the select and the wanted tag), four LUTs into the clock enable of the destination's active flag, 4.34 to 4.70 ns with 1.12 ns of logic. The Ethernet engine synthesized by the same target comes to 3,046 LUT4, 59 TRELLIS_DPR16X4 and 1,936 flip-flops, and was not placed.

The scheduler misses on seed 4 at the 116.10 MHz that `runs/model_sched.md` gives for the reservation tenure, and seeds 1 to 3 match that record too. The path starts at bit 8 of the grant register `gq`, passes the encoder that also forms `xb_source` (two LUTs) and five LUTs of the rotation thermometer `after(gq)`, and ends in bit 9 of one destination's round-robin pointer (`dest_after`). The thermometer bit feeds the pointers of all thirteen destinations, and its last wire crosses 27 columns in 1.80 ns. Seed 2 ends in the same pointers (`gq[5]` into bit 7, 7.91 ns), and seeds 1 and 3 end in stage C's lose bits and in the joins register. The scheduler is being changed on another branch, so the path was left as it is.

`make ooc-core` used to print a seed that missed and still exit with status 0. It now exits non-zero when any seed of either unit fails, as `make ooc-ctrl` does, and it also prints CCU2C and DP16KD counts. On 6173084 it fails on the scheduler's seed 4, and with `OOC_CORE_UNITS=crossbar` it passes.

### Not checked

Hold time is not reported out of context and was not checked. The idle-link admission of the scheduler is still outside the harness, and the whole core was not synthesized or placed.
