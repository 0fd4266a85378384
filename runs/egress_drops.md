# Ethernet egress drops

Each Ethernet port counts three egress drops of its own: no room in the egress buffer (cause 17), a packet too long
for a frame (cause 18) and a packet that waited while the port was disabled (cause 19), at counter
208 + 4e + (cause - 16). No test made these counters move, and the reference model counted every routed packet as
sent. The tests in `tb/top/tests_egress_drops.cpp` were written from the specification. They read the counters at
the index that the specification gives, apart from the model's own mapping, check the rise of every counter that a
case touches, and compare every counter with the model at the end.

Only cause 19 has a condition that traffic at the pins can meet. The route lookup clears every destination whose
egress maximum a packet exceeds (Size limits), so no packet above 9,210 bytes reaches an Ethernet egress, and a
transfer moves only while all its destinations have room (Order and candidates), so the egress buffer is never
short of room. The specification names no case in which either drop happens, so the tests for causes 17 and 18 check
that these counters stay at zero in the cases that come closest, and neither counter was made to rise.

## Model

The model has no egress timing and cannot tell which packets wait in an egress. `Router::eth_egress_discard` takes
a delivery that the testbench has found dropped and counts it under cause 17, 18 or 19 in place of sent. It refuses
any other port or cause. Three unit tests cover it and the route clearing of packets too long for a frame.

## Tests

The three tests ran on 521de2e with `make tb-build TB_JOBS=3` and then
`Vrimini_top --jobs 3 --misses tb/top/expected_misses.txt --waivers tb/top/waived_counters.txt` with the three test
names, beside a release run. An earlier run on the same tests with time-outs of 1,800 s (a18d499), one test at a
time, gave the same lines in shorter times, which the table gives in parentheses.

| Test | Case | Result |
|---|---|---|
| tb_egress_disabled_waiting | Ethernet 2 disabled while a 9,018-byte frame from Ethernet 1 goes out on its wire and two packets of board link 0 wait behind it, then a packet of link 0 after the port is down, then the port enabled again and four more packets | pass, 415.4 s (149.5 s), 3,606 us simulated |
| tb_egress_too_long | board packets of 9,211 and 9,216 bytes for Ethernet 1 to 3, a 9,216-byte multicast for each with a link, and a 9,210-byte packet for each | pass, 295.6 s (96.1 s), 2,277 us simulated |
| tb_egress_no_room_waits | Ethernet 1 and 3 and links 0 to 2 each send Ethernet 2 a jumbo and two more packets at once, link 2's as multicasts that also go to link 3 | pass, 465.6 s (186.1 s), 4,751 us simulated |

```
jumbo frame started at Ethernet 2 at 4107.3 us; the waiting packets' last bytes 4.6 us after it; disable write sent 9.7 us and answered 13.9 us after it
while disabled: 1 frame starts and 1 frames at Ethernet 2, jumbo delivered
Ethernet 2: counter 219 (cause 19) rose by 2 in all, cause 1 by 5
Ethernet 1: 1 frame at the pins, 9216 bytes; counter 214 (cause 18) rose by 0
Ethernet 2: 1 frame at the pins, 9216 bytes; counter 218 (cause 18) rose by 0
Ethernet 3: 1 frame at the pins, 9216 bytes; counter 222 (cause 18) rose by 0
Ethernet 2: 15 of 15 packets delivered in 15 frames from 4109.9 to 4536.8 us, widest gap between frames 120 ns; lowest free words in its egress buffer 2 of 2,560
```

In the first test the jumbo's frame completed and was delivered intact, the two waiting packets never started at the
TX_CTL pin, and cause 19 of Ethernet 2 (counter 219) rose by exactly 2. Link 0 counted three packets committed, two
granted, and the late one as destination down and no destination, which shows that the two dropped packets had been
granted to the port before the write. Ethernet 2 counted one frame sent while disabled and four after it was enabled
again, and every other counter agreed with the model. In the second, each Ethernet port sent exactly one frame, of
9,216 bytes, and each board link counted three oversize packets, two with no destination left. In the third, all 15
packets came out, the egress buffer went down to 2 free words of 2,560, and cause 17 stayed at zero.

## Faults planted

Each was planted in the test file, built with `make tb-build` and run with the three tests, and taken out. In the
first run with the faults, tb_egress_disabled_waiting and tb_egress_too_long got about 5% of a core beside the
release run and ended on their 1,800 s time-out, so both were run again with time-outs of 3,600 s, which the tests
now have (521de2e).

| Fault | Test | Seen |
|---|---|---|
| The cause 19 check reads cause 18 of the port (counter 218 for 219) | tb_egress_disabled_waiting | caught, counter 218 rose by 0, expected 2 |
| The two waiting packets not named to the model as drops | tb_egress_disabled_waiting | caught, counter 33 reads 5, model 7, and counter 219 reads 2, model 0 |
| Each packet too long for a frame expected once under cause 18 | tb_egress_too_long | caught, counters 214, 218 and 222 rose by 0, expected 1 |
| One drop for lack of room expected at Ethernet 2 | tb_egress_no_room_waits | caught, counter 217 rose by 0, expected 1 |

## Not checked

* A short disable. Cause 19 is defined as a packet dropped because the port was disabled while it waited, while the
  rule for a write to the enable bit says the bit is sampled at the start of each frame. If the port is disabled and
  enabled again while a packet waits behind a frame in progress, the first reading drops the packet and the second
  sends it. No test covers this case.
* A packet still moving into the egress when the port is disabled. Port-up mask and drops says its egress discards the
  words, but not whether that counts as cause 19, so the test sends nothing for 5 us before the write.
* Causes 17 and 18 never rise. Their path through the counter unit is therefore not exercised at the top level.
* The testbench, not the model, decides which packets were waiting. It names the two packets sent after the jumbo's
  frame had started and checks at the pins that the frame was still going out when the write was answered.
* The gap between frames. In the third test the widest gap at Ethernet 2 was 120 ns from the first idle byte to the
  next preamble byte, about 15 idle bytes where the specification sends waiting frames with 12. The testbench only
  fails a gap below 12, and the test does not know whether the next packet was whole in the buffer at the time, so
  the figure is not judged.
* None of the three tests runs in under a minute, so they are in `make tb-all` and not in the CI set.
