# Size of the scheduler

The router packs into 85.7% of the device's LUT cells, which is beyond the point where the placer legalises in reasonable time, so every unit is asked to give back LUT cells without any change of function. This record covers the scheduler. Each cut below keeps the scheduler's outputs equal to those of 8047f8d in every cycle, so no port timing changed and the grant pipeline that the Murphi model states is untouched.

## Result

Out-of-context synthesis of the scheduler alone (`make build/core/ooc/scheduler.json`, the scheduler half of `make ooc-core`). The flip-flops include about 900 harness registers. LUT cells count one per LUT4 and two per CCU2C, as nextpnr packs them. The scheduler has no LUT RAM.

| Commit | Cut | LUT4 | CCU2C | LUT RAM | FF | LUT cells |
|---|---|---|---|---|---|---|
| 8047f8d | before | 5,444 | 569 | 0 | 5,506 | 6,582 |
| 5caed34 | final pick keeps one order bit per pair of sources | 5,382 | 572 | 0 | 5,428 | 6,526 |
| 7991ec1 | pointers reset with no source after them | 5,307 | 563 | 0 | 5,389 | 6,433 |
| a920444 | reserved destinations short of room registered per class | 5,213 | 575 | 0 | 5,389 | 6,363 |
| 9c6226a | one bit per Ethernet source for a one-link request | 5,201 | 563 | 0 | 5,369 | 6,327 |
| cf459f6 | stage P busy check folded into stage C | 5,098 | 572 | 0 | 5,382 | 6,242 |
| e548e62 | stage C busy check folded into stage D | 5,010 | 578 | 0 | 5,395 | 6,166 |

The scheduler lost 416 LUT cells (6.3%) and 111 flip-flops. Inside the core, synthesized with its hierarchy kept (`make ooc-core-paths`), it went from 5,437 LUT4, 575 CCU2C and 4,320 FF (6,587 LUT cells) at 8aaa4ef to 5,005 LUT4, 572 CCU2C and 4,209 FF (6,149 LUT cells) at e548e62, 438 LUT cells fewer, and the logic-depth check passed (6,679 connections, 0 faults). The aim was 12%, which was not reached. The CCU2C count moves by up to 15 from one cut to the next with no change to any arithmetic, because the mapping of the constant comparisons shifts with small changes elsewhere, so a cut below about 20 LUT cells cannot be told apart from that noise.

Out of context at 120 MHz (`nextpnr-ecp5 --out-of-context --freq 120`, seeds 1 to 4). The base and e548e62 were run with the make targets, the other commits with the same Yosys and nextpnr commands on the scheduler and its packages alone, which gives the same cell counts.

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 8047f8d | 139.65 MHz | 139.63 MHz | 133.49 MHz | 120.35 MHz |
| 5caed34 | 136.24 MHz | 132.71 MHz | 140.86 MHz | 131.72 MHz |
| 7991ec1 | 135.87 MHz | 136.56 MHz | 126.66 MHz | 137.63 MHz |
| a920444 | 138.81 MHz | 133.60 MHz | 138.66 MHz | 136.89 MHz |
| 9c6226a | 130.84 MHz | 136.89 MHz | 129.02 MHz | 144.51 MHz |
| cf459f6 | 139.41 MHz | 132.47 MHz | 130.50 MHz | 139.49 MHz |
| e548e62 | 136.17 MHz | 133.48 MHz | 140.37 MHz | 135.57 MHz |

Every commit meets 120 MHz on every seed. On 8047f8d the worst seed (4) runs from `aged_valid` through the holder's release, take-over and hand-off into `res_bound`, six LUTs with 6.4 ns of routing. On e548e62 seed 1 ends on the same register, from the take-over decision, and the worst seed (2) runs from the grant register through the select of the granted word count into a words-left register, five LUTs with 6.2 ns of routing.

## The cuts

The final pick ranks the safe sources in round-robin order from the last grant. It kept a registered bit for every ordered pair of sources, 169 in all. Of two sources exactly one is ahead, so only whether each lower source is ahead of each higher one is registered (78 bits), and the other half is read inverted. The grant loop keeps its depth.

The per-destination pointers reset to all ones, meaning every source after the pointer. All zeros gives the same order in the picks, in the turns and in the hold-back of in-order sources, and since a grant never puts source 0 after the pointer, bit 0 of every pointer is then a constant that synthesis removes.

The fit check of the short-packet rule ANDed each request with the reserved set and with the room of each destination per size class. The reserved set is now folded in when the room is registered (`res_short`, from the reserved set's next value), so each of the 52 checks ANDs the request with one vector.

The idle-link rule compared each Ethernet request with the six one-link masks, 24 registered comparisons. It now registers one bit per source for a request of exactly one link, and reads which link from stage B's mask, which holds the same request.

Every stage checked its request against the busy vector. A destination is busy in one of several successive cycles exactly when it is busy in the first or granted in a later one, because busy bits are set only by grants. Stages P and C feed only the next stage (the winner bit of C is read only together with stage D's bit), so their checks are folded into the next one. At cf459f6 stage C checks against the destinations busy in either of its two cycles, and at e548e62 a single check at the entry of stage D reads `busy_three`, the destinations busy in any of the last three cycles, which costs two 13-bit registers.

## How the cuts were checked

Each cut was run in a lockstep testbench outside the repository, which drives the scheduler of 8047f8d and the new one with the same random requests, aged candidates, waiting queues, releases, words, free counts and port-up changes, and compares every output in every cycle. A tenure of 64 cycles was used so that tenures run out, and random resets were included. Every cut gave 0 mismatches over at least 400,000 cycles (two or three seeds of 200,000 or 300,000 cycles, and for the first cut one more seed with the full tenure), with grants in about 40% of the cycles and a holder in about half. Each 200,000 cycles held 50 to 70 fallback cycles, about 9,500 admissions to a reserved destination and 1,200 to 1,600 settling starts. Planted errors all gave mismatches: the settling cycle dropped from the final pick and the order register loaded in cycles without a grant (both on the variant that was not kept), the two-cycle and the three-cycle busy vectors without the grant, and the one-link bit set for any request that includes a link.

`make core-unit` on e548e62 passed all 29 cases. On the same tree `make tb-one` passed tb_case_rr_per_destination (link 4 served Ethernet 0 and 1 16 times each, longest run 1), tb_r2_latency_idle (worst 0.879 us), tb_case_reservation_starvation (multicast granted after 2.6 us), tb_unit_s9_unicast_ageing (67.4 us), tb_s6_aged_own_source, tb_unit_overlapping_aged, tb_smoke, tb_case_window_latency and tb_r2_latency_a. tb_unit_multicast_then_idle failed as its listed miss (idle_link_start 49.515 us, listed up to 49.52 us), and `make tb-ci` was not run, because it takes about 84 minutes at two tests at a time on this machine.

## Tried and not kept

- The final pick's order taken from a 13-bit register of the last grant, through the same group search as the per-destination picks, in place of the 169 (later 78) order bits. It saved 254 LUT cells and 156 flip-flops and passed the core bench, but it put two more LUTs on the grant loop, and seed 2 missed 120 MHz (117.86 MHz, from `safe` through the order and the granted mask into `busy`).
- The count of safe owners per destination during a fallback as a tree of pairs instead of a chain: 10 LUT cells more.
- Dropping `res_valid` where the reserved set is already empty without a holder: 16 LUT cells more, within the noise.
