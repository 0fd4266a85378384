# Long rate runs (R1, R3)

tb_r1_rate was lengthened to 102 jumbo frames per Ethernet port, 1,500 minimum frames and 120 frames of mixed sizes, with the PHYs at +-100 and +-40 ppm and a rotation of links so that every pair of ports meets at every offset. tb_r3_small_returns adds phases of 67-byte and 13-byte return packets from the six boards. Both ran once with `make tb-rate` as of a8601ec, the tree before the scheduler, engine, link and Ethernet changes were merged, and both failed. They are listed misses.

| Test | Run time | Simulated | Delivered | Never came out | Failures |
|---|---|---|---|---|---|
| tb_r1_rate | 2,107 s | 28,956.6 us | 10,721 packets | 15 | 360 |
| tb_r3_small_returns | 1,231 s | 16,011.6 us | 11,607 packets | 4 | 13 |

Every loss is a packet from Ethernet 3 to a link, mostly link 2, and the later packets of the same flow then arrive one or two places early, which the scoreboard counts once for each packet:

```
FAIL 9050.397 us: port 9: packet 11593 from port 3 arrived 1 places early
FAIL 9357.957 us: port 6: packet 11609 from port 3 arrived 2 places early
FAIL 13011.600 us: after the traffic: 4 packets never came out
```

No router fault or drop counter explains them, and the cause was not looked for. It may lie in the Ethernet source engine or in the ingress release.

In the jumbo phase each link offered 480 Mb/s and delivered 464 to 465 Mb/s, measured up to each source's last delivery. The returns finish only after the outbound traffic drains, so the window may be what reads low. The mixed phase delivered 476 to 479 Mb/s, and no board waited for credit. With 13-byte returns a link delivered 98 Mb/s, close to the frame rate of the Ethernet egress ports (4 x 1.488 million frames/s x 13 bytes x 8 / 6 links, about 103 Mb/s, offered at 95%). A link itself carries about 433 Mb/s of 13-byte packets at 6 word times of 40 ns each, so 480 Mb/s needs return packets of at least 15 bytes on the link. The specification does not yet state this.

Peaks in the jumbo phase: Ethernet ingress 6,552 to 8,185 of 11,776 words, Ethernet egress 735 of 2,560, link egress 1,021 to 1,022 of 1,024, link ingress 54 of 4,608.

Not checked: no planted fault was shown to fail these checks, the rate check accepts a board offering 97% of its plan, and the two tests together take about 35 minutes, longer than the run was meant to take.
