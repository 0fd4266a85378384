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

## Where the packets went (5b992d9)

tb_r3_small_returns ran again on 5b992d9, the tree after the merged scheduler, engine, link and Ethernet changes, with the
test printing the router's counters and the boards' link errors when packets are missing (the drain check stops before
the counter comparison in that case, which is why no counter was seen before). It lost three packets, two of Ethernet 1
and one of Ethernet 3, all in the 67-byte phase, and every one is a frame that its Ethernet port refused for lack of
ingress room:

```
  16482.600 us: missing packet 5656 from port 1 to port 5, 1512 bytes
  16482.600 us: missing packet 5665 from port 1 to port 6, 9210 bytes
  16482.600 us: missing packet 11609 from port 3 to port 6, 9210 bytes
  16482.600 us: link 0: 0 frames ended bad, 0 CRC errors, 0 protocol errors
  16985.800 us: counter 16 (port 1, cause 0) reads 118, model 120
  16985.800 us: counter 21 (port 1, cause 5) reads 2, model 0
  16985.800 us: counter 48 (port 3, cause 0) reads 119, model 120
  16985.800 us: counter 53 (port 3, cause 5) reads 1, model 0
```

The Ethernet ingress peaks of that phase were 7,161, 11,774, 11,001 and 9,409 of 11,776 words. No link frame ended bad and
no board saw a CRC or protocol error, so nothing was lost after the source engines. The router does count the drop (cause
5, no room, at the Ethernet port). The model expects every frame to be delivered, because the specification sizes the
Ethernet ingress for the worst alignment with no loss, and the later packets of the flow then show up as arriving early.
The other differences in that list are the counter-read telecommand itself and the rescan and ageing counters, which
depend on timing and are never compared.
