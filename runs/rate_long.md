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

tb_r1_rate ran the same way on 5b992d9 (2,517 s, 29,459 us simulated) and lost 13 packets, again each one refused by
its Ethernet port for lack of ingress room (cause 5 reads 4, 5, 2 and 2 on Ethernet 0 to 3, and the committed and
granted counts are short by the same numbers). Two were Ethernet 3's, in the jumbo phase, and eleven came from all four
ports in the mixed phase. The minimum-frame phase lost nothing, and its Ethernet ingress peaks were 80 to 108 words.

| Phase of tb_r1_rate (5b992d9) | Ethernet ingress peaks (of 11,776) | Ethernet 0 to 3 delivered | Lost |
|---|---|---|---|
| Jumbo frames | 10,485, 8,267, 8,719, 11,774 | 985, 985, 973, 682 Mb/s | 2 |
| Minimum frames | 108, 80, 95, 104 | 690, 690, 690, 460 Mb/s | 0 |
| Mixed sizes | 11,774, 11,774, 11,774, 11,081 | 653, 544, 807, 567 Mb/s | 11 |

The two phases fail for different reasons.

The mixed phases offered some links more than they can carry. The test stepped the frame size with every frame, and
with twelve sizes over six links, each port starting three sizes on, a link got the same pair of sizes from a port for a
whole rotation. Counted from the rotation, with 40 ns per link word, three words of start, end and CRC per packet and the credit words,
link 2 was offered 123% of its rate over the 67-byte phase of tb_r3_small_returns and 120% over the mixed phase of
tb_r1_rate, and link 1 104% and 114%, while link 3 had 41% and 51%. No router can carry that, and the requirement asks for
the four ports spread over the links at about 83%, so the phases were wrong against the specification. From 5c14fbd a
port keeps one size for a whole rotation, so every link gets the same bytes from every port, and the test prints each
link's share of the outbound bytes.

The jumbo phase is spread evenly, yet Ethernet 3 filled its buffer while the other ports stayed below 10,500 words. Its
delivered rate, measured to its last delivery, was 682 Mb/s against 973 to 985 Mb/s for the others, so its packets were
served late throughout the phase. The worst alignment that the specification derives (10,340 words) is the first
rotation, where the first run of 8b42294 measured 10,421 words on Ethernet 3. Later rotations, in which three ports meet
and a port waits behind the others again before its older packet has gone, are not covered by that derivation, and with
release in order one waiting packet holds all the space behind it. A likely part of the cause is how an Ethernet engine
offers again after a destination frees. It clears its passed-over heads and then steps through its waiting queues one
offer at a time. The source that offers first takes the destination, and the per-destination round robin decides only
between offers that arrive together, so the port with the most waiting destinations comes last most often. A trial
change, in which the engine offers the freed destination's queue first, raised Ethernet 3 to 826 Mb/s in a
jumbo-only run and cut the loss to one packet (an early packet of the phase, for link 2), but Ethernet 3 still peaked at
11,774 words. The change was not kept, because it does not remove the loss and it touches the engine's queue selection,
whose timing out of context and core bench were not rerun with it.

## Runs of 5c14fbd

`make tb-rate TB_JOBS=4` ran both tests side by side on 5c14fbd, with every link now sent 16.7% of the outbound packet
bytes in every phase. The machine was shared with other work, so the wall times are long.

tb_r3_small_returns passed (854 s, 12,504.6 us simulated): 12,935 packets delivered, none missing, and every counter
matched the model at the end.

| Phase of tb_r3_small_returns | Ethernet ingress peaks (of 11,776) | Ethernet egress peaks (of 2,560) | Link egress, link ingress peaks | Links offered, delivered |
|---|---|---|---|---|
| 67-byte returns | 3,937, 4,393, 4,804, 4,051 | 802 to 818 | 1,021 to 1,022 of 1,024, 54 of 4,608 | 480, 464 to 465 Mb/s |
| 13-byte returns | 3,941, 2,882, 5,643, 4,061 | 6 | 1,021 to 1,022, 11 | 98, 98 Mb/s |

No board waited for credit in either phase. The delivered rate is taken from the phase's start to each source's last
delivery, and the last returns leave after the outbound traffic, so 464 Mb/s reads low against the 480 Mb/s offered. With
67-byte returns the Ethernet egress ports run at their full frame rate (the smallest size that fits, as the
specification derives). With 13-byte returns the boards offer 95% of the Ethernet egress frame rate, 98 Mb/s per link,
which is the limit the specification now states for packets below 67 bytes.

tb_r1_rate failed (1,921 s, 29,657.6 us simulated) on two packets of Ethernet 3, both in the jumbo phase, and it stays a
listed miss. The mixed phase lost nothing once the links were evenly loaded. The 581 failures are almost all later packets
of the two flows arriving one place early.

```
  29155.600 us: 10587 packets delivered, 2 never came out
  29155.600 us: missing packet 438 from port 3 to port 4, 9210 bytes
  29155.600 us: missing packet 404 from port 3 to port 6, 9210 bytes
  29657.600 us: counter 48 (port 3, cause 0) reads 1720, model 1722
  29657.600 us: counter 53 (port 3, cause 5) reads 2, model 0
```

| Phase of tb_r1_rate (5c14fbd) | Ethernet ingress peaks (of 11,776) | Ethernet 0 to 3 delivered | Links returned (480 offered) | Lost |
|---|---|---|---|---|
| Jumbo frames | 10,485, 8,267, 8,719, 11,774 | 985, 985, 973, 682 Mb/s | 476 to 479 Mb/s | 2 |
| Minimum frames | 108, 80, 95, 104 | 690, 690, 690, 460 Mb/s | 458 to 477 Mb/s | 0 |
| Mixed sizes | 7,714, 6,868, 6,226, 7,752 | 956, 955, 903, 615 Mb/s | 469 to 479 Mb/s | 0 |

Other peaks over the three phases: Ethernet egress 1,334 to 1,583 of 2,560 words, link egress 1,022 to 1,023 of 1,024,
link ingress 539 to 591 of 4,608. No board waited for credit and no link changed state. The jumbo phase is unchanged
from 5b992d9, because the stimulus change does not touch it. Ethernet 3's lower delivered rates in the other two phases
come from the same late service.

Not done or not checked: the late service of Ethernet 3 is not fixed, and its cause is only narrowed down as above. The
trial engine change was run once (jumbo phase only) and then dropped. No planted fault was shown to fail these checks.
The rate check still accepts a board that offers 97% of its plan, and the delivered rates still include the drain at the
end of each phase.

## tb_r1_rate on the RTL of cfb5e31 (77d7f6d)

`make tb-one TESTS=tb_r1_rate` on 77d7f6d passed in 902 s, with the same figures as on 246ce24: in the jumbo phase Ethernet 0 to 3 delivered 985, 985, 973 and 980 Mb/s with nothing lost, the links returned 476 to 479 Mb/s of 480, and the Ethernet ingress peaks were 11,246, 8,267, 10,427 and 10,427 of 11,776 words. This run took the test off the list of misses. The uneven service that lost a packet on 52ceb3f is not changed on this tree, so Ethernet 0's 530 words of headroom are a property of this phase of the offers, not a bound. The seventh release run repeated the result.
