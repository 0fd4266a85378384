# Board link counts at the edge of a down

A link that went down counted some frames as sent that the far end never received, and counted some lost packets
twice. Both broke Specification, Counters (board link causes 1 and 6, and a packet counted once).

## Causes

The framer raised its sent event when it loaded the end-symbol pair. The gearbox takes a pair three word-clock
cycles before its first bits leave and needs two and a half more for its ten bits, but link_state cleared
tx_clock_on in the cycle in which the state went DOWN, and the forwarded clock's ODDRX2F stopped at once. So a down
up to about six cycles after the end symbol cut the frame at the far end, by every down cause. Separately, a clear
that came after a frame's start symbol and before its first word left the head counted the packet once for the
open frame and again, a cycle later, when that first word was dropped as a packet start. In the first mend a word
could also leave the head in the clearing cycle itself, which left the packet counted nowhere.

## Fix

The forwarded clock now runs for 12 cycles after a down (six for the last pair to leave the gearbox, six for the far
end's input registers, aligner and FIFO write), and the framer sends commas meanwhile, so a frame whose end symbol was
loaded before the down arrives whole, and an open frame is cut by the commas. The clear counts an open frame only if
its first word has left the head, and no word leaves the head in the clearing cycle, so the packet start left at the
head is dropped and counted once.

## Test

The link bench's case "down at each framer phase of a frame stream" has one end send 16 packets of 13 bytes and goes
down 0 to 44 cycles after the first end symbol by clearing its enable bit, and 0 to 29 cycles after it by stopping the
far end's clock, 75 downs in all. After each down it checks that the near end's cause 1 equals the frames that the far
end committed, that its cause 6 equals the packets given to its egress that never arrived, and that no lost packet is
counted twice or not at all. It requires a down at every cycle from 0 to 12 after an end symbol and downs between a
start symbol and its first word.

| Tree | Packets lost | Sent but never committed | Counted twice | Not counted |
|---|---|---|---|---|
| a059736 with the test | 1,001 | 26 | 2 | 0 |
| 12-cycle run-on and the clear rule (30f95f7 with the test) | not recorded | 0 | 0 | 2 |
| with no word taken in the clearing cycle (8350fdd) | 977 | 0 | 0 | 0 |

The bench's wiring model queued the data 40 bits behind an undelayed forwarded clock and dropped those bits when the
clock stopped, which no board does; with it even a 12-cycle run-on lost frames up to seven cycles after the end symbol.
The model now lets the clock run until the bits launched before the stop are out (bdf93d7). With the run-on, this
moves the bench's down times: the sender down after the receiver stopped its clock 0.30 us at 316a7df and 0.46 us at
1d3bda7, down after a far-end power loss 0.28 and 0.38 us, the far end down after a word domain reset 0.14 and 0.23 us.
The figures table of the Board link protocol gives the bench's figures at 1d3bda7.

The case adds about 2.5 s to the link bench, whose six mutants are still caught.

How long a board's receive path needs the clock after the last bit is not specified; 12 cycles covers our own
receiver.
