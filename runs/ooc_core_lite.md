# In-order source engine, out of context and in the core bench

The whole design needs far more LUTs than the device has (see the whole-design fit record), and thirteen source engines make up most of the core. Only the Ethernet sources need the per-destination header queues, the rescan and one transfer slot per destination, because the specification's 3 us latency rule is about a packet from an Ethernet port to an idle link. `source_engine_lite` is a source engine with the same ports and parameters for the other nine sources (board links, spacecraft computers and the control port), which serve their packets strictly in order.

## How it works

The header walker reads the header of the oldest committed packet, asks the route lookup, clears the destinations whose limit the length exceeds and counts as the full engine does. A packet with a bad length or no destination is skipped at once and counted. Otherwise the walker stamps the mission time into the packet's registers and offers it to the scheduler as soon as the running transfer has issued its last word, so the next header is read and looked up while a transfer runs. One transfer runs at a time, with the tag that the scheduler gives it (the lowest destination of the granted mask), and it reads a word only while all its destinations have room. Words 0 to 2 are stamped with the source port and the mission time as in the full engine, except that the engine keeps the whole 32-bit seconds field instead of rebuilding it from six bits. The release pointer is the running transfer's read position, or the start of the next packet when no transfer runs, so space is freed word by word (one cycle behind the read) rather than in 64-word blocks. A grant whose mask is empty after the port-up mask drops the packet and counts it as no destination. The offered packet ages as a multicast and drives `aged_valid` and `aged_mask` as the full engine does, and a buffer reset cuts a running transfer with an abort word and clears the engine after the same eight-cycle wait for a late grant.

It leaves out the per-destination queues, the rescan, the header table and the per-destination transfer slots. A packet therefore waits for every older packet of its source, whatever their destinations, and an aged multicast holds back its own source's later packets, which the full engine avoids. The `EV_OVERFLOW` cause is never raised.

## Area and timing

`make ooc-core-lite` synthesizes the engine alone for the cell counts (`read_slang`, `synth_ecp5 -nowidelut`) and in a harness that registers every input and output for timing, placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120` on four seeds. For comparison, the full engine was synthesized alone in the same way from its source as it stood just before commit 65eacab, which later narrowed its block compares.

| Engine | Buffer | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF |
|---|---|---|---|---|---|
| source_engine | link, 4,608 words | 2,640 | 83 | 47 | 1,276 |
| source_engine_lite | link, 4,608 words | 328 | 57 | 0 | 317 |
| source_engine | spacecraft computer, 512 words | 2,242 | 73 | 44 | 1,040 |
| source_engine_lite | spacecraft computer, 512 words | 296 | 51 | 0 | 301 |

In the harness, nextpnr counts 429 LUT4s for the link configuration (315 logic and 114 carry) and 382 for the 512-word one.

| Configuration | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Link (port 4) | 188.08 MHz | 188.54 MHz | 182.48 MHz | 177.09 MHz |
| Spacecraft computer (port 10) | 201.05 MHz | 187.41 MHz | 195.24 MHz | 186.99 MHz |

Every seed passes 120 MHz. The worst path (link, seed 4) runs from the registered grant mask through the transfer start into the read address, six LUTs:

```
Info:   clk-to-q  0.40  0.40 Source r_grant_mask_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  5.65 Source s_rd_addr_LUT4_Z_2_C_TRELLIS_FF_Q_3.DI
Info: 1.48 ns logic, 4.17 ns routing
```

## Whole core

The core at commit a143f7b, which builds ports 4 to 12 with the in-order engine (`LITE_FROM` = 4), was synthesized alone (`read_slang`, `synth_ecp5 -nowidelut`) as built and with `LITE_FROM` = 13, which puts the full engine on every port.

| Core | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | Synthesis time |
|---|---|---|---|---|---|
| Full engines on every port | 42,045 | 1,434 | 602 | 21,857 | 311 s |
| In-order engines on ports 4 to 12 | 22,552 | 1,210 | 188 | 13,850 | 167 s |

The in-order engines save 19,493 LUT4, 224 CCU2C, 414 TRELLIS_DPR16X4 and 8,007 flip-flops, close to the sum of the unit figures above.

## Bench

`make core-lite-unit` runs `tb/unit/core/lite_tb.sv`, the core bench with its model of the ingress and egress buffers, on `core` with `source_engine` on ports 0 to 3 and `source_engine_lite` on ports 4 to 12 (`LITE_FROM` = 4, as built). The first runs used a copy of the core's wiring with the same two branches, before the core took them. It keeps the core bench's checks: order per source and destination, no destination granted twice, no set-up over a running transfer, payload words, lengths and last-word counts, time stamps between the commit and the delivery, reads only inside committed and unreleased words (released words are overwritten with a marker), the event counts and aborts on a reset. For the in-order engines it adds that a grant finds the packet at the release pointer on offer and no transfer running, that the granted mask lies within the route, that packets of one source start in commit order, and that the release pointer reaches a + 1 two cycles after a transfer reads address a.

All 18 cases pass: the core bench's twelve, with the Ethernet engines unchanged, and six on in-order sources.

| Case | Result |
|---|---|
| aged_lite | multicast from link 5 started after 2,806 cycles (age limit 2,048), reservation held 720 cycles |
| aged_lite with ageing forced off | still starved after 39,898 cycles, as it must be |
| dest_down_lite | multicast finishes at the ports still up, 2 destination-down and 1 no-destination counts |
| src_reset_lite | one abort at each destination, one abort count, next packet delivered |
| cycle_lite | two multicast sets over links 2 to 5, no fallback grant |
| rate_lite | 13-byte packets back to back from one link, 19.0 cycles each |

A link frame of a 13-byte packet takes 12 symbol times (240 ns, 21.6 core cycles), so the engine keeps up with a link sending its shortest packets, with 2.6 cycles to spare.

Planted faults in copies of the engine, each caught by the case named:

| Fault | Caught by |
|---|---|
| release pointer one word ahead of the read | random (read outside the unreleased words) |
| release pointer held for the whole transfer | random (release pointer trails its transfer) |
| seconds stamped one less | random (time stamp out of range) |
| no abort on a buffer reset | src_reset_lite (words left in the buffer) |
| destination room ignored | random and aged_lite (egress overflow) |
| empty-mask grant not counted | dest_down_lite (no-destination count 0) |
| ageing never completes | aged_lite (multicast waited 39,898 cycles) |

## Lookup, commit pointer and resets after run 6

In run 6 of the full place and route record, the in-order engines of ports 5 to 12 had clk_core paths of up to 16.5 ns after placement, against the 11.1 ns period, every one through the lookup's round robin left of centre and back to the engine. The core now registers the requests before the round robin and returns the take from a register (see the scheduler and crossbar record), and the engine raises its request when the header word comes back, a cycle before it enters the lookup state, so the answer comes in the same cycle as before. The engine also starts header reads from a copy of the commit pointer a cycle old, and its header fields, time stamp and the transfer's count and stamp lost their reset, because each is read only after it is loaded.

| Configuration | Target | 8b77278, seeds 1 to 4 | This change, seeds 1 to 4 |
|---|---|---|---|
| Link (port 4) | `make ooc-core-lite` | 182.78, 189.50, 187.86, 194.29 MHz | 187.86, 177.37, 192.34, 173.25 MHz |
| Spacecraft computer (port 10) | `make ooc-core-lite` | 191.57, 194.14, 197.28, 191.57 MHz | 197.98, 182.32, 189.79, 194.63 MHz |

Alone, the engine for a link buffer has 335 LUT4, 57 CCU2C and 351 flip-flops (345, 56 and 337 before). All 18 cases of `make core-lite-unit` pass, and `rate_lite` still gives 19.0 cycles per 13-byte packet, against 21.6 cycles for such a frame on a link. The aged case's multicast starts one cycle later (2,815 cycles) because of the commit pointer copy. In the harness every input is registered, so these runs do not see the lookup change, and no placement of the whole device was run with it.

## Unchecked

No place and route of the core or of the full design was run with the in-order engines, and the full design was not synthesized with them. The top-level testbench has not run with them.
