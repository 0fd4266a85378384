# Turns per destination (R1 jumbo loss)

tb_r1_rate lost one 9,210-byte packet of Ethernet 3 in its jumbo phase, refused for lack of ingress room. We reproduced it with tb_r1_rate_jumbo, which runs that phase alone, and added a report per phase of each port's share of each link, its wait for a link (from the end of its frame at the PHY to its first symbol on the link) and how often it was passed over there by other ports.

## Cause

An Ethernet source engine offers one candidate at a time and moves round its queues when a candidate is found waiting for a busy destination. When a link frees, the source whose offer happens to be for it takes it, and the per-destination round-robin pointer only orders the requests that are present in the same cycle. A port with packets waiting for several links is therefore often not requesting the link that frees. On 52ceb3f the jumbo phase gave:

```
  Ethernet 3 delivered 826 Mb/s of packets
  Ethernet 0 share of links 0 to 5 up to the last offer 26.2 25.0 32.7 25.0 24.6 25.0%, wait for a link mean 78.9 us, longest 303.8 us, passed over at most 3 times
  Ethernet 3 share of links 0 to 5 up to the last offer 24.6 25.0 2.0 25.0 24.6 25.0%, wait for a link mean 62.1 us, longest 339.0 us, passed over at most 3 times
  peak  11774 of 11776 words  top.rimini_top.g_eth[3].port.ingress.wr_free_words
  missing packet 404 from port 3 to port 6, 9210 bytes
```

A jumbo that waits longer than about 300 us fills an Ethernet ingress buffer, because the port keeps receiving at line rate and the buffer is released in order. The waits of up to 339 us are four transfers of 93.3 us on the link, one more than the worst alignment that the specification derives. After the lost packet the scoreboard matched the later packets of Ethernet 3 for link 2 out of order, so they have no start time, which is why that share reads 2.0%.

## Fix

Each destination now has a turn. Every source whose next packet for the destination is a unicast counts as waiting for it (the Ethernet engines report their queues headed by a unicast, and an in-order engine's offered unicast counts), and the turn belongs to the first waiting source at or after the destination's round-robin pointer. For 32 cycles after the destination frees, the scheduler holds back every other source's request that includes it, except a fresh Ethernet unicast and any request for a reserved destination, and the holder's engine offers that queue ahead of its other candidates. A first version that ordered the waiting sources by arrival instead of by pointer took 9,446 LUT4 in the scheduler's harness against 6,380 for the round robin, and was dropped before it finished a run.

## Results

| Figure | 52ceb3f | With turns |
|---|---|---|
| tb_r1_rate | fails (one packet lost) in the release runs | passes, 11,159 packets delivered, none missing, 1,400 s |
| Jumbo phase, Ethernet 0 to 3 | 985, 985, 973, 826 Mb/s | 985, 985, 973, 980 Mb/s |
| Jumbo phase, longest wait for a link, Ethernet 0 to 3 | 303.8, 211.8, 225.8, 339.0 us | 280.7, 284.6, 171.5, 280.7 us |
| Jumbo phase, Ethernet ingress peaks | 11,243, 8,261, 8,717, 11,774 words | 10,482, 10,540, 7,020, 10,423 words |
| Minimum frames, Ethernet 0 to 3 | not run | 690, 690, 689, 690 Mb/s, ingress peaks 71 to 108 words |
| Mixed sizes, Ethernet 0 to 3 | not run | 956, 955, 895, 923 Mb/s, ingress peaks 5,520 to 8,615 words |

The before column of the jumbo phase is tb_r1_rate_jumbo on 52ceb3f with the new report, and the after column is tb_r1_rate on the RTL of d7259d7 as first written, which tested a unicast mask with `$onehot` (Yosys's `read_slang` does not take it, so the committed RTL uses a package function) and which lacks only the core bench wiring fix of cd563f6. The peak of 10,540 words is 200 words above the 10,340 that the specification derives for the worst alignment, and the difference was not broken down. In the mixed phase a packet was passed over up to 10 times, because the count starts at the end of its frame and includes the time it waits behind its own port's earlier packets for the same link, before it heads its queue.

## Out of context

The scheduler's harness in `flow/ooc_core.sv` left the fresh marks, the reservation holder and the idle links unconnected, so synthesis removed the idle-link admission logic from the timed netlist. The harness now connects them, with the new want and turn ports. To tell the two changes apart, the scheduler of 52ceb3f was synthesized in the same harness without the new ports. Both ran as the four `build/core/ooc/scheduler-N.pnr.log` targets of `flow/ooc_core.mk`, one seed after another, at 120 MHz, beside other jobs.

| Scheduler | LUT4 | CCU2C | Flip-flops | Seeds 1 to 4 (MHz) |
|---|---|---|---|---|
| 52ceb3f, full harness | 4,878 | 519 | 5,136 | 119.98, 120.18, 122.25, 125.60 |
| With turns (cd563f6) | 6,380 | 628 | 5,708 | 134.39, 124.60, 114.72, 118.79 |

The turns cost 1,502 LUT4, 109 CCU2C and 572 flip-flops. Their logic lies between registers and is on none of the failing paths. Seed 3 misses on the grant loop, from the final pick's `ahead_in` registers through `joins` and `gm_next` into `busy` (8.72 ns, 6.88 ns of it routing), and seed 4 on the reservation tree from `gq` into `long_next` (8.42 ns, 7.12 ns routing). The earlier record gave 126.4 to 128.4 MHz on seeds 1 to 3 and 116.10 MHz on seed 4 with the old harness, so the scheduler missed 120 MHz on one seed before this change and misses it on two now. This is a loss of margin on clk_core that stands.

`make ooc-engine` (the Ethernet engine in its harness, which now carries the want and turn ports) passes on all four seeds: 138.20, 131.39, 132.45 and 129.90 MHz, with 3,162 LUT4, 124 CCU2C, 59 LUT RAMs and 1,975 flip-flops for the engine alone.

## Tests

On cd563f6 (the RTL of this record), each run one test at a time beside other jobs:

| Run | Result |
|---|---|
| `make lint` | passes |
| `make tb-ci` (one test at a time) | 22 passed, no listed miss, no unexpected result |
| Core bench (`make core-unit` cases, built by hand with its Verilator command at `-j 1`) | 22 pass, res_tenure a listed miss, as before; an idle router 34 cycles from commit to first word |
| tb_r2_latency_idle, tb_r2_latency_a | pass, idle link 0.703 to 0.759 us pin to pin, behind its own port's jumbo 0.711 us |
| tb_r2_latency_b, tb_s1_reserved_long, tb_s1_reserved_late | pass, unicasts to the reserved link 0.751 to 0.767 us while aged multicasts wait for it, multicasts waited up to 509.2 us, the figures recorded before the change |
| tb_r3_small_returns | passes, 12,935 packets delivered, links returned 464 to 465 Mb/s with 67-byte returns and 98 Mb/s with 13-byte returns |
| tb_r1_rate_jumbo | passes in 745 s with the figures of the after column above, the same as the first phase of tb_r1_rate |
| In-order engine bench (`make core-lite-unit` cases, built the same way) | 20 pass |

The new report also counts, for each packet, the packets of other ports that started on its link while it waited although their frames ended after its own. With the turns this still happens (in the jumbo phase to 12 of Ethernet 3's 102 packets, at most twice each), because a turn follows the round-robin pointer and not the order of arrival.

## Not run or not shown

Whole-design synthesis (`make top-synth`) read the committed RTL and gave 57,532 LUT4, 3,978 CCU2C, 49,778 flip-flops and 194 DP16KD. `make ooc-core-paths` stops at elaboration, because its read of the core has no declaration of DP16KD, which the mask RAM of every Ethernet engine places, so the logic depth on the core's connections was not checked. Packing (`make top-pack`), the planted bugs (`make mutants`), the crossbar's out-of-context run, the other top-level tests outside the CI set, the netlist smoke test, the four-state run and `make model` were not run on this change. The first version of the RTL used `$onehot`, which Verilator took and Yosys's `read_slang` refused. The scheduler model does not have the turns. No core bench case aims at a turn, so the 32-cycle hold, its time-out and the fresh-unicast exception were seen only through the top-level tests above, and no planted fault in the turn logic was tried.
