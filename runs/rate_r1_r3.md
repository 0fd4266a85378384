# First rate run (R1 and R3)

`make tb-rate` ran `tb_r1_rate` of the top-level testbench on the tree at commit 8b42294 (Verilator 5.046, 420 s of wall
time for 11.64 ms simulated). Every Ethernet port sends its k-th frame to link k mod 6, all four starting together, which is
the alignment where the four ports meet on one link, with the PHY clocks at +60, -60, +25 and -25 ppm. Every board returns
480 Mb/s of packets of 256 bytes and more, spread over the four Ethernet egress ports, with its clock at +300, -300, +120,
-120, 0 and +200 ppm.

| Phase | Offered | Links returned | Lost |
|---|---|---|---|
| Jumbo frames (9,216 bytes) | 12 frames per port at line rate, queued in 668 us | 492 Mb/s each, no credit wait | none |
| Minimum frames (64 bytes) | 1,500 frames per port at line rate, queued in 1,009 us | 486 Mb/s each, no credit wait | none |

All 6,725 packets were delivered and compared with the reference model. Peak occupancy of the buffers:

| Buffer | Peak | Size |
|---|---|---|
| Ethernet ingress 0, 1, 2, 3 | 10,418, 4,601, 7,505, 10,421 words | 11,776 |
| Ethernet egress 0, 1, 2, 3 | 1,589, 1,342, 1,426, 1,507 words | 2,560 |
| Link ingress 0 to 5 | 539 to 563 words | 4,608 |
| Link egress 0 to 5 | 1,022 words | 1,024 |
| Spacecraft-computer ingress and egress | 3 and 0 words | 512 |
| Control ingress and egress | 218 and 15 words | 512 |

```
  11640.200 us: 6725 packets delivered, 0 never came out
  11640.200 us:   peak  10421 of 11776 words  top.rimini_top.g_eth[3].port.ingress.wr_free_words
  0 failure(s), 11640.2 us simulated
PASS tb_r1_rate (420.2 s)
```

The Ethernet ingress peak of 10,421 words sits near the 10,340 words that the specification derives for the worst
alignment, and 1,355 words below the buffer's size. What was not run: a run long enough for drifting PHY clocks to walk
through every alignment (twelve jumbos per port cover one pass of the rotation), and return packets below 256 bytes.
