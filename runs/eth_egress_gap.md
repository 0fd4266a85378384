# Ethernet egress gap between waiting frames

Frames waiting in an Ethernet egress left 14 or 15 idle bytes apart instead of the 12 of Specification, Transmit.
The transmitter read the next packet's header only after its frame stage had taken the current packet's last word,
and then waited for the destination MAC lookup through the core, so the lookup ran in the FCS and the gap. Only the
padding of short frames hid it.

## Fix

The egress buffer now shows each word as it enters its read queue, about eleven words (44 byte times) ahead of
the transmitter's frame stage. The transmitter counts the start words between that point and its own input and takes
the routing ID of the first one that enters while none waits, which belongs to the packet after the header stage's
own. The lookup for it starts as soon as the header stage has handed its own packet to the frame stage. When the
header stage then reads that packet's header it uses the lookup if the routing IDs agree, and otherwise drops it and
looks up again. A packet whose start word enters while another waits (the packet before it is 40 bytes or shorter)
is looked up after its header is read, as before, and the padding of the frame before it covers the lookup. The
address is still held from the lookup's end to the frame start, and drops, causes 18 and 19, padding and FCS are
unchanged.

## Checks

The Ethernet unit bench sends 32 waiting packets of 13 to 1,503 bytes, in an order that puts every last-word length
and short packets before long ones, twice: with lookups answered 2 to 6 core cycles after the request and 2 to 12
cycles (the table port serving three other ports and a register access first). Every frame after the first must
follow the one before by exactly 12 idle bytes. A second case resets the core while a waiting packet's lookup is
held and checks that the next packet, with another routing ID, gets its own destination. The mutant that skips the
routing ID check fails it with a wrong destination address.

| Tree | Waiting frames with a gap other than 12 (of 62) | Gaps seen |
|---|---|---|
| 02ed05b, lookups within 6 core cycles | 19 | 13 to 18 |
| 02ed05b, lookups within 12 core cycles | 21 | 13 to 28 |
| ff33092, both | 0 | 12 |

With lookups answered within 20 core cycles every gap was still 12. At 30 cycles one frame (a 62-byte packet after a
61-byte one) left 15 bytes after the one before, which sets the margin at about three times the table port's slowest
answer.

OOC eth_port (`make ooc-eth`, seeds 1 to 4; the netlist synthesized from ff33092 is the one placed):

| Tree | LUT4 | TRELLIS_FF | clk_eth (MHz) |
|---|---|---|---|
| 02ed05b | 2,511 | 3,052 | 174.6, 168.5, 152.2 (fail), 177.4 |
| ff33092 | 2,548 | 3,080 | 177.2, 176.6, 172.6, 178.5 |

Carry cells, LUT RAMs and block RAMs are unchanged. Synthesized alone, eth_tx grows from 380 to 426 LUT4, of which
11 select the routing ID for the lookup and 9 compare it with the header's. Seed 3 of 02ed05b missed on the
policer's bucket arithmetic, not in the transmitter.

## Top-level tests

At ff33092 `make tb-ci TB_JOBS=2 TB_TEST_JOBS=2` gave 28 passes and 2 failures: tb_police_delays, the listed miss,
and tb_police_min_gap, which read one frame more than the model on eight counters, the last frame of each Ethernet
port (committed and granted at Ethernet 1 and 3, sent on links 1 and 3, policed at Ethernet 0 and 2):

```
FAIL 4352.800 us: counter 16 (port 1, cause 0) reads 113, model 112
FAIL 4352.800 us: counter 208 (port 0, cause 16) reads 47, model 46
8 failure(s), 986.8 us simulated
```

This is the failure that a register stage in the source engine met before (runs/engine_lutram.md). The
testbench gives a frame to the model only with its policer decision, up to 16 cycles after the receiver takes its
last byte, but the drain before the counter read waited only for the PHYs to go idle and polls every 200 ns. When the
poll fell between the last byte and the decisions, the counters were read before the model had the last four frames.
The change of this record moves every frame that waits in an Ethernet egress, the replies to telecommands on
Ethernet 0 among them, which is the likely cause of the shift, but we did not trace it. The drain now also waits until
no frame awaits its decision. With that, tb_police_min_gap and tb_eth_counters pass
(`make tb-one BUILD=build/fixcheck TESTS="tb_police_min_gap tb_eth_counters" TB_JOBS=1 TB_TEST_JOBS=1`). The whole CI
set was not run again after that change.

`make tb-one TESTS="tb_egress_disabled_waiting tb_egress_too_long tb_egress_no_room_waits tb_r3_small_returns"
TB_JOBS=2 TB_TEST_JOBS=2` at ff33092 passed all four (514, 319, 718 and 1,671 s). No top-level case measured the gaps
between waiting frames here.
