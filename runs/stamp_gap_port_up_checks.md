# Stamp order, Ethernet gap and port-up crossing: the new checks on the unmended RTL

Three checks were added with commits e58db26 and 2b3c568 and run on that tree and its successors on this branch, whose RTL is unchanged from 02ed05b. Each fails there, as it should until the RTL is mended.

## Stamp order

`make tb-one TESTS="tb_unit_stamp_order tb_eth_back_to_back" TB_TEST_JOBS=2` ran both top-level tests. In `tb_unit_stamp_order`, link 1 carries a 9,216-byte packet from board 3 while Ethernet 0 sends 212-byte packets for it and then packets for idle links. The packets beyond the two that the source engine's header queue for link 1 holds are stamped about 45 us after their arrival, when a later pass of the walker files them, and the environment's new stamp-order check fails four times:

```
FAIL 3624.857 us: port 0: the packet that arrived at 3532.217 us carries 178787 ticks (44.58 us after its arrival), later than the 176627 ticks (0.28 us) of the packet that arrived after it at 3533.321 us
packet for port 5, arrived 3532.217 us: 178787 ticks, 44.58 us after its arrival
packet for port 6, arrived 3533.321 us: 176627 ticks, 0.28 us after its arrival
```

The test took 88.6 to 106.9 s beside another test and 147.4 s in a `make tb-ci` run, which is about the two minutes that a CI test may take. The older check of each source and destination pair passes here, because the packets that cross go to different links.

## Ethernet gap

In `tb_eth_back_to_back`, boards 0 and 1 each send eight packets of one size to Ethernet 1. Idle bytes before each frame that waited in the egress, counted at the RGMII pins (final run, with the test as committed):

| Packet bytes | Frames judged waiting | 12 | 14 | 15 |
|---|---|---|---|---|
| 13 | 10 | 10 | 0 | 0 |
| 40 | 11 | 11 | 0 | 0 |
| 60 | 9 | 0 | 4 | 5 |
| 61 | 9 | 0 | 6 | 3 |
| 63 | 9 | 0 | 3 | 6 |
| 100 | 11 | 0 | 5 | 6 |
| 255 | 13 | 0 | 9 | 4 |
| 512 | 14 | 0 | 7 | 7 |
| 1,500 | 15 | 0 | 6 | 9 |

Only the padded frames leave 12 bytes apart. Earlier runs also had sizes 41, 62, 1,001 and 1,499 with the same picture (41 bytes all 12, the others 14 and 15), and they were dropped for time. A frame is judged to have waited only when its packet arrived more than 3 us plus two crossbar transfers before the previous frame ended, so about a third of the short frames are not judged.

The test took 136.6 s beside another test and 181.6 s in a `make tb-ci` run, over the two minutes that a CI test may take, so it runs in `tb-all` only.

## Stamps in older tests

The stamp-order check of the environment also fails three tests of the CI set on this tree, each with packets stamped long after their arrival and packets committed after them stamped at once:

| Test | Source | Late stamps after arrival | Stamps of later packets |
|---|---|---|---|
| tb_case_window_latency | Ethernet 0 | 44.4 to 44.5 us | 0.34 us |
| tb_case_credit_stall | Ethernet 0 | 7.8 to 40.4 us | 0.20 to 0.28 us |
| tb_police_random_short | Ethernet 1 | 25.4 to 51.1 us | 0.32 to 0.36 us |

They are listed misses until the mended RTL shows whether this one cause explains them all.

## Port-up crossing

`make top-synth top-synchronizers` synthesized the whole design (410 s) and checked the first stage of every synchronizer in 4 s:

```
FAIL control.port_up_synchronizer.stage (control.port_up_synchronizer.stage[23]): D is port_up[10], logic (LUT4) of ... (flip-flop of clk_core at rtl/common/reset_bridge_side.sv:52.3), ... (flip-flop of clk_core at rtl/common/cdc_sync.sv:15.3)
465 synchronizer nets, 1410 stage flip-flops (236 stage bits without their net name, found by source line), 705 first stages: 650 from flip-flops of another clock, 16 from pins, 1 from PLL lock, 35 reset synchronizers not judged, 3 failed
```

The three failures are the port-up bits of ports 10, 11 and 12 (both spacecraft-computer ports and the control port). `make synchronizers-check` passes in 7.5 s: its good case passes, and logic on D, a same-clock source, a design without a synchronizer and a cut netlist each fail.

## Not checked

The stamp check sees stamps only at link egress, where the header is sent, and leaves out the control port. The synchronizer check accepts any flip-flop of another clock, not the clock that the crossing table names, and does not judge reset synchronizers.
