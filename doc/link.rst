Board link protocol
===================

A board link joins the router to one processing board. Each direction has
two LVDS data lanes and a forwarded 250 MHz clock, and each lane carries
8b/10b symbols at 500 Mb/s, so one symbol time is 20 ns and a 32-bit word
takes two symbol times. We own both ends, so the same rules apply to the
board and to the router. The protocol follows the role of the LiteFast layer
in "LACE Network Firmware: A PolarFire FPGA Network for Data Routing and
Command Interfacing in Space Applications" (section 4.1), which codes 8b/10b,
aligns words, frames and checks the data, and keeps the link alive with idle
traffic, but it runs on plain LVDS pins without transceivers.

Between packets the sender sends idle frames. Each idle frame opens with a
comma, which the receiver uses to find the symbol boundary, and carries a
credit word. In every fourth idle frame the comma is the alignment marker,
on which the receiver lines up its two lanes. A packet travels as one frame:
a start symbol, the packet's words, a CRC-32 word and an end symbol. The
receiver stores a frame only when its CRC and length are right. Flow control
uses credits for the receiver's ingress buffer, and both ends keep
cumulative counts, so a lost symbol never loses credit for good.

The credit and link-state rules follow the Murphi model of the link
(model/link.m), whose header says what it checks and what it leaves out. With
data one way it passes, and its four rejected rules fail as they should
(make model). The 8b/10b layer, alignment, deskew and the timings are not in
the model, and the unit benches in tb/unit/link cover them.

Physical layer
--------------

Each end sends on its own 125 MHz link word clock. The framer hands the
gearbox one symbol per lane, and the gearbox sends four bits per lane per
word-clock cycle through an ODDRX2F on the 250 MHz edge clock, so two
symbols per lane leave in every five cycles. Bit a of a code goes on the
wire first, and bit 0 of each 4-bit group is the first of the group. The
forwarded clock is an ODDRX2F output driven 1, 0, 1, 0, and it stops while
the sending end is down (see Link states).

The receiver samples each lane with an IDDRX1F on the forwarded clock, which
gives two bits per receive-clock cycle. A per-lane aligner watches for the
first seven bits of K28.5 (0011111 or 1100000), which K28.1 shares, at
either bit offset. The first comma sets the symbol boundary. Once a lane is
aligned, a comma at another boundary becomes a candidate, and the lane moves
only when a second comma arrives at the candidate's boundary, a multiple of
five receive cycles later, with no comma at the present boundary in between.
One bit error therefore cannot break a good alignment, and a comma at the
present boundary drops the candidate. Every fifth receive cycle the aligner writes one 10-bit
code into a 16-entry LUT RAM FIFO. The receive clock drives only these
flip-flops, the LUT RAM write port and the input registers.

Everything after the FIFO runs on the receiving end's word clock. Codes
leave the FIFO with a valid flag, so a board clock that differs from ours by
a few hundred ppm needs no clock compensation. The reader takes one symbol
per lane per cycle at most, which is 2.5 times the arrival rate.

Decoding
~~~~~~~~

The receiver does not track running disparity. It takes a code that is
legal for either disparity as the symbol it encodes, and only a code that is
legal for neither is a code error. A disparity check would catch some bit
errors one or more symbols late, often in the start symbol of the next frame,
and so cost a second frame for one error. The CRC-32 and the rule that a
control symbol must appear on both lanes already catch what the check would.

Decoding takes two pipeline stages after deskew, so a lookup of ten code bits
never sits in one cycle. The first stage looks up each lane's 6-bit
sub-block and registers the five data bits it gives, the disparity it leaves
and the set of 4-bit sub-blocks that may follow it. The second stage checks
the 4-bit sub-block against that set, decodes its three data bits and
registers the symbol pair with one code error flag per lane. An illegal code decodes as
zero with its flag set. A pair reaches the receive framer two word-clock
cycles (16 ns) after it leaves deskew, one cycle more than a single stage
would take. Nothing else changes, because the pairs keep their order and
their valid flag travels with them.

Deskew
~~~~~~

Every fourth idle frame that an end sends opens with the alignment marker
(MRK, K28.1) instead of COM, on both lanes in the same symbol time. A data
frame between two idle frames only moves the markers further apart, so the
markers of one lane are at least 16 symbol times (320 ns) apart. The lanes
may differ by up to three symbol times (60 ns), either lane first. The board
sends the markers and deskews on them as the router does.

Until the lanes are deskewed, the receiver drops every symbol that reaches
the head of a lane's FIFO except a marker. A marker waits at the head for up
to 16 word-clock cycles (128 ns) for a marker on the other lane, and is
dropped if none comes. When both heads are markers the lanes are deskewed,
and symbols then leave in pairs, one from each lane. A pair with a comma on
one lane only, or with MRK on one lane and COM on the other, is a slip and
clears the deskewed state, and so is one lane with data while the other has
none for eight cycles.

The commas alone could not do this. They come every four symbol times, so a
lane three symbol times behind looks the same as a lane one symbol time
ahead, and a lane that leaves reset just after its comma of one idle frame
has passed would be paired with the other lane's comma of the next. The
wait rests on the 16 symbol times between markers:

* Both markers of one idle frame reach the heads at most 60 ns apart, plus
  4 ns because the receive clock takes two bits a cycle and 8 ns because
  each lane's write pointer reaches the word clock on the first edge after
  the write, so 72 ns, nine cycles.
* The nearest marker of another idle frame is at least 320 - 60 = 260 ns
  away at the pins and 248 ns at the heads, 31 cycles. A marker waiting for
  it has been dropped long before.
* The wait of 16 cycles leaves 56 ns to spare on the near side and 120 ns on
  the far side.

Nothing but a marker waits before deskew, so the heads keep up with the
arrivals, and a marker that waits adds at most seven symbols to its 16-entry
FIFO. A lane carrying noise has no markers, so the other lane's markers wait
and go, and neither FIFO fills.

Symbols and striping
--------------------

Data bytes are striped over the lanes, lane 0 first. A word goes out as two
symbol times.

============  =============  =============
Symbol time   Lane 0         Lane 1
============  =============  =============
first         bits 31:24     bits 23:16
second        bits 15:8      bits 7:0
============  =============  =============

A control symbol is always sent on both lanes in the same symbol time. A
pair whose lanes hold different control symbols, or a control symbol and a
data byte, is treated like a code error.

======  =====  =============================================================
Symbol  Code   Meaning
======  =====  =============================================================
COM     K28.5  Comma, opens three idle frames in four
MRK     K28.1  Alignment marker, a comma that opens every fourth idle frame
CRD     K28.0  The next two symbol times hold a credit word
FIL     K28.2  Fill inside a frame while the egress FIFO has no word ready
SOF     K27.7  Start of frame
EOF     K29.7  End of a good frame
EBD     K30.7  End of a bad frame, which the receiver discards
======  =====  =============================================================

Idle frames
~~~~~~~~~~~

An idle frame takes four symbol times (80 ns): COM or MRK, CRD and the two
symbol times of the credit word. Idle frames follow each other until a
packet can start. A frame may start straight after an idle frame or straight after the
end symbol of the previous frame.

Data frames
~~~~~~~~~~~

A frame is SOF, the packet's words exactly as they are on the crossbar
(header word 0, the two mission-time words and the payload), one CRC word
and EOF. The last word is sent whole, and its unused bytes are sent as they
came. The receiver knows where the packet ends from the length field, so the
byte count of the last word is not sent.

Inside a frame the sender may put FIL in any symbol time when its FIFO is
empty. A credit block (CRD and a credit word) is inserted at a word boundary
as soon as 248 symbol times have passed since the last CRD, so credit words
are never more than 256 symbol times apart, in frames too. A receiver takes
a credit block in any symbol time, also in the middle of a word, and carries
on with the frame after it. The longest gap that the unit bench measured was
251 symbol times.

A packet that the core cuts short with an abort word ends its frame with EBD
instead of the CRC word and EOF. So does a frame whose next word from the
FIFO is a start of packet before the end of packet has come.

For example, a 16-byte packet with routing ID 5 from port 4 and the payload
word 0xDEADBEEF goes out as these 12 symbol times.

===========  ======  ======
Symbol time  Lane 0  Lane 1
===========  ======  ======
1            SOF     SOF
2            00      A8
3            00      10
4 to 7       00      00
8            DE      AD
9            BE      EF
10           0C      AF
11           93      6B
12           EOF     EOF
===========  ======  ======

CRC
~~~

The CRC is CRC-32 with the Ethernet polynomial, reflected, started at all
ones and complemented at the end, which is the value that zlib's crc32
gives. It covers every word of the frame from header word 0 to the last
word, each word taken as four bytes from bits 31:24 down, and it includes
the unused bytes of the last word. The CRC word carries that value, with
bits 31:24 in the first symbol time. Credit blocks and fill symbols are not
covered. In the example above the CRC of the 16 bytes is 0x0CAF936B.

Credit word
~~~~~~~~~~~

=======  ======================================================================
Bits     Field
=======  ======================================================================
31:24    Charged: the sender's count of units charged for frames whose end
         symbol (EOF or EBD) went out before this word
23:16    Limit: the receiver's credit limit, in units, modulo 256
15:14    State of the sending end: 1 for ALIGN, 2 for UP
13       Holding: the sending end's ingress buffer holds words that its core
         has not released
12:8     Zero
7:0      CRC-8 of bits 31:8, polynomial 0x07, started at zero, bit 31 first
=======  ======================================================================

A credit word with a wrong check byte, nonzero bits 12:8 or a state other
than ALIGN or UP is ignored. For example, charged 0x12, limit 0x5A and state
UP give the word 0x125A8073, and the same word with the holding flag set is
0x125AA093.

Credits
-------

The credit unit is 64 words, and the receiver's ingress buffer of nine
blocks (4,608 words) holds 72 units. A packet of L bytes, header included,
charges ceil(L / 256) units, which is its buffer words rounded up to units,
so a maximum packet of 9,216 bytes charges 36 units and two of them fill the
buffer. Every count is 8 bits wide and wraps.

The sender keeps two counts. It adds a frame's units to its charged count
when it sends SOF, and to its ended count when it sends EOF or EBD. Its
credit words carry the ended count. It starts a frame only when the far
end's last limit, less its charged count, taken as a signed 8-bit number,
is at least the frame's units.

The receiver sets its seen count to the charged field of every good credit
word. Its limit is

  limit = seen + 72 - occupied

where occupied is the words in its ingress buffer, rounded up to units. They
are the words of committed packets that the core has not released, and the
words of the frame being received. The buffer also counts three reserved
header slots for the next packet, and we leave them out, except for six
cycles after each commit, while the buffer's count catches up with the
commit, when we count them to stay on the safe side.

This is why a lost symbol leaks nothing. When the start symbol of a
2,303-word frame is lost, the receiver never stores it, but the sender
charges 36 units for it. The sender's next credit word after the frame's EOF
carries a charged count that includes those 36 units, the receiver copies it
into seen, and the limit moves up by 36 units at once. A lost end symbol, a
CRC error and an aborted frame work the same way. A lost credit word only
delays the next limit. The charged count in a credit word must not include
the frame that is still being sent, because the receiver would then give
back space that the rest of that frame is about to fill. The model has this
as a variant. It overflowed the buffer before the holding flag was added,
and now it stops sooner: after a lost symbol it leaves the
sender short of credit from a far end that is up and not holding, which
the stall assertion catches.

While the receiver is receiving a frame, the words already stored are in
occupied and the whole frame is in the sender's charged count beyond seen,
so they count twice. The limit is then a little low until the next credit
word, never high.

Holding and stalls
~~~~~~~~~~~~~~~~~~

A receiver whose limit stands still is either holding, because its core has
not yet taken the packets in its buffer, or stalled. The router can hold a
board's packets far longer than 40 us in ordinary traffic. Say six boards
each return a 9,210-byte packet to Ethernet 0 at the same moment. The first
transfer into Ethernet 0's egress takes 25.6 us, its frame takes 73.9 us on
the wire, and each later transfer ends once the frame ahead of it has drained
the 2,046 words that the buffer's spare 257 words cannot take (65.5 us). The
sixth link's head packet is therefore granted about 312 us after the others
(25.6 + 3 x 73.9 + 65.5 us), and its ingress releases nothing meanwhile. A
board that sent two maximum packets back to back sees its limit stand still
for all that time.

The holding flag tells the two cases apart. Every credit word carries it,
set while the sending end's ingress buffer holds any word that its core has
not released, committed or still arriving. The rules are:

* A board times a credit stall only while the router's last good credit word
  had the flag clear. A credit word with the flag set or with a new limit
  restarts the timer. A board whose frame has waited 40 us with the limit
  unchanged and the flag clear goes down.
* The router ignores the flag in a board's credit words. It goes down after
  40 us of waiting with an unchanged limit whatever the flag says, which is
  the specification's rule, so a board must return credit within 40 us
  whenever the router waits for it.

A receiver with the flag clear has nothing in its buffer, so once the credit
words have gone round its limit leaves the sender the whole window. Idle
frames carry a credit word every 80 ns, so a sender that still waits after
40 us is facing a receiver that has lost count, and going down restarts the
counts. The model checks that a sender can never be short of credit from a
far end that is up, has its flag clear and has heard every count.

A longer stall limit at the board would not do. The router's longest hold is
the scheduler's wait bound (see the specification's section on the wait
bound). A packet that holds the reservation waits up to 433 us when its set
has no link and 766 us when it has one, and behind twelve other
reservations about 4.4 ms and 8.8 ms. Every source's oldest candidate ages,
unicasts from boards included, but a packet whose set has two links or more
can wait without bound, and so can every aged packet behind it. Going down
would not help either, because the packets committed in the router's ingress
buffer stay there across a rejoin. The
flag has one cost: a board cannot tell a hung router core from a slow one.
Both keep the flag set, and the board waits with the link up. Its clock,
framing and silence checks still take it down if the router stops sending.

In the six-board case above no link may go down, every packet must arrive,
and each board must see the flag set in the router's credit words while its
packet waits.

Receive checks
--------------

A frame is dropped at its end for the first of these faults, and counted
under that cause (the counter causes are tabled in the specification, in
its section on counters).

=========  =======================================================================
Cause      Fault
=========  =======================================================================
4 frame    EBD received, a code error, a control symbol other than FIL, CRD or
           EOF inside the frame (SOF, COM or MRK included), or the link leaving UP
2 CRC      The CRC word differs from the CRC of the frame's words
3 length   The length field is below 13 or above 9,216, or the frame does not
           hold exactly ceil(length / 4) words before its CRC word
5 no room  The packet does not fit the buffer's free space, or the buffer is
           not ready
=========  =======================================================================

A comma inside a frame cuts it, so a frame whose end symbol was lost is
dropped at the next idle frame instead of waiting for the next start symbol.
Without that rule the model finds a state in which the open frame keeps its
units for good and the window never returns to full. A start symbol inside a
frame cuts it as well and starts a new frame.

The receiver holds the two newest words of a frame back, because only the
end symbol tells which word is the CRC. Words leave that delay into the
ingress buffer, header word 0 is kept aside, and at EOF the older held word
is written as the packet's last word, with its byte count from the length
field. The packet is committed one cycle later with header word 0, in which
the source port is replaced by the receiving port. Mission-time words 1 and
2 are written as zero, because the core stamps the time. Frames are taken
only while the link is UP.

Link states
-----------

============  ================================================================
State         Behaviour
============  ================================================================
DOWN          The forwarded clock stops once the symbols already in the
              gearbox have left, and commas are sent until then. Counts are
              zero, the egress FIFO is emptied and counted, and received
              symbols are ignored.
ALIGN         The clock runs and idle frames carry state ALIGN and charged 0.
              No frame is sent or taken. The egress FIFO is still emptied.
UP            Frames are taken. Frames are sent, and the port's bit in the
              port-up mask is set, only once a good credit word in state UP
              has come from the far end.
============  ================================================================

A link that goes down stops its forwarded clock, which is how the far end
learns of it. The clock runs on for 12 cycles, long enough for the last
symbol pair that the framer gave the gearbox to leave (six cycles at most)
and to pass the far end's input registers and aligner. A frame whose end
symbol was loaded before the down therefore arrives whole and is counted as
sent. A frame that was still open is cut by the commas that follow, and its
packet is counted once as an egress discard. The far end's clock monitor sees the stop within 0.3 us and
goes down too, and stops its own clock. Going down clears the charged,
ended, seen and limit counts, cuts any open frame on both sides and empties
the egress FIFO, counting each packet start it discards. Packets already
committed in the ingress buffer stay there and are still delivered, so a
rejoined receiver starts with a limit of 72 less what they occupy.

==========  ===============================================  ===============
From        Condition                                        To
==========  ===============================================  ===============
DOWN        The far clock has been seen stopped since we     ALIGN
            went down, the hold time has run out, the port
            is enabled and the ingress buffer is ready
ALIGN       A good credit word in state ALIGN or UP          UP
ALIGN       The far clock stops after it was seen running,   DOWN
            or no good credit word within the align limit
UP          The receive clock stops (clock loss)             DOWN
UP          A deskew slip, the lanes not deskewed, or no     DOWN
            good credit word for the silence limit
            (framing loss)
UP          A frame has waited for credit and the limit has  DOWN
            not moved for the stall limit (credit stall),
            at a board only while the router's flag is
            clear
any         The port is disabled, or the ingress buffer      DOWN
            reports not ready for seven cycles (a reset of
            the core or of its write side)
==========  ===============================================  ===============

The link-down counter (cause 7) counts each time the link leaves UP, except
when a reset of its own link word domain takes it down. An ALIGN that ends at
the align limit, as with a board that is powered off, is not counted again
and again.

A DOWN end needs to see the far clock stopped before it leaves, so that both
ends pass through DOWN and clear their counts together. An end that is
powered off has no clock, so a powered-off board lets the router leave DOWN,
and the router then waits in ALIGN and goes back down at the align limit. A
board that powers up starts in DOWN with its clock stopped, and the router's
clock monitor sees that at once. The align limit must be longer than the far
end's hold time and clock qualification, so the end that reaches ALIGN
first waits for the other instead of going down again.

Timings
~~~~~~~

All counts are in cycles of the 125 MHz link word clock.

=====================  ==========  ========  =======================================
Timing                 Cycles      Time      Reason
=====================  ==========  ========  =======================================
Clock loss             32          256 ns    The sampled divider bit toggles every
                                             4 cycles (32 ns), with 8 times margin
Clock run-on           12          96 ns     The last pair leaves the gearbox within
                                             6 cycles, and 6 more give the far
                                             end's input registers, aligner and
                                             FIFO write 12 receive-clock edges
Clock good             64 toggles  2.0 us    Qualifies a returning clock
Down hold              1,000       8 us      Far more than the far end's 256 ns
                                             clock-loss detection
Align limit            4,000       32 us     Hold time plus clock qualification
                                             and alignment of the far end
Silence limit          2,000       16 us     Three credit-word periods of 256
                                             symbol times (5.12 us)
Stall limit            5,000       40 us     The specification's stall limit, from
                                             the Ethernet ingress headroom
=====================  ==========  ========  =======================================

The clock monitor samples the top bit of a divide-by-16 counter on the
receive clock. At 250 MHz that bit has a period of 64 ns, eight word-clock
cycles, so at any offset between the clocks, including zero, the word clock
sees it change at least every five cycles. A toggle per receive cycle would
have aliased to a slow beat at a few hundred ppm, and to nothing at all at
zero offset.

Down and flush
~~~~~~~~~~~~~~

From a fault to the port being down in the core takes the detection time
and the two-stage synchronizer of the port-up bit into the core (about
30 ns). The worst detection is the credit stall at 40 us plus the time the
head packet waited before its credit ran out. The link's own part of the
flush is the egress FIFO, which the port empties by discarding every word it
presents, while the core drops the packets still queued for the port. In the unit bench the egress was empty 3.98 us after
the port went down, once the packet that the core was still sending had
arrived and been discarded. The whole bound is in the specification, in its
section on port recovery.

Figures from the unit bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These come from make -C tb/unit/link link at 1d3bda7, which runs two link
ports back to back through behavioural wiring in which clock and data travel
together. An end is counted up when its port-up bit is set in the core.

====================================================  =========================
Case                                                  Result
====================================================  =========================
Both ends up after reset                              10.9 us
Stopped forwarded clock seen by the receiver          0.28 us
The sender down after the receiver stopped its clock  0.46 us later
Port-up bit low in the core after going down          0.01 us
Egress flushed, the packet in flight included         3.82 us
Rejoin after the clock returned                       2.7 us
Down after a far-end power loss                       0.38 us
Rejoin after the far end's power returned             10.9 us
Join, 12 packets queued each way, either end first    second end UP 2.49 to 2.51
                                                      us later, 24 of 24 arrive
Framing loss (garbage on the lanes) seen              16.2 us
Credit stall, from the last change of the limit       40.02 us, cause 3
Longest gap between credit symbols                    251 symbol times
Core reset of one end in mid-traffic                  down with cause 5, rejoin
Link word reset of one end in mid-traffic             far end down in 0.23 us
Lane skew of up to 30 bits, either lane behind        five rejoins, no down, no
                                                      loss
Down at each framer phase, 75 downs                   every frame counted as
                                                      sent arrived, each of 977
                                                      lost packets counted once
Deepest receive FIFO fill                             7 of 16
====================================================  =========================

The phy bench (make -C tb/unit/link phy) restarts one receiver with constant
skews from 30 bits one way to 30 bits the other, from 20 start offsets each.
At 3c04b1d all 1,220 runs deskewed on one idle frame and delivered the
stream, and no marker waited more than eight cycles for the other lane's.

Registers
---------

The link's registers are in the port's settings block, at the offsets that
the interface document gives. The link status register has the state in
bits 1:0, the far end's state from its last good credit word in bits 3:2,
receive clock present in bit 4, lanes aligned and deskewed in bit 5, the
port-up bit in bit 6 and the cause of the last down in bits 10:8 (0 none,
1 clock loss, 2 framing loss, 3 credit stall, 4 disabled, 5 buffer not
ready, 6 align limit). The credit status register has the units the sender
may still charge in bits 7:0 (0 when the difference is negative), the
charged count in bits 15:8 and the receiver's limit less 72, its count of
units freed, in bits 23:16.

Model and RTL
-------------

The RTL follows the model's rules. It refines them in five places, each of
which the model allows or leaves out.

* The model may take an end from ALIGN to DOWN at any time (its align limit)
  and whenever the far end is not clocking. The RTL leaves ALIGN early only
  when the far clock stops after it was seen running, and otherwise waits
  for the align limit, so the end that reaches ALIGN first waits for the
  other.
* The model has no time, so it lets the stall timer expire whenever the far
  end is not up, or once the credit words have gone round (nothing of the
  sender in flight, the far end has its ended count, and the sender holds
  the far end's present limit and flag) with the flag clear. It asserts that
  the stall never takes down a far end that is up, and its variant that also
  times a holding far end, as boards did before the flag, fails on that
  assertion. The router RTL follows the specification and goes down after
  40 us without a new limit whatever the board's flag says. A board that is
  up but stops freeing its buffer is then one more fault, like a framing
  loss in the model.
* The model sets the flag from committed units only. The RTL sets it while
  its ingress buffer holds any word, so also while a frame arrives and for
  six cycles after each commit. A flag that is set more often only makes a
  board wait longer, and the extra cases end within a frame.
* The model counts the receiver's occupancy in whole units per frame. The
  RTL counts buffer words and rounds the total up, which is never more than
  the model's count, and is exact for two maximum packets.
* The model has no time between one end going down and the other noticing.
  In the RTL the far end keeps its old seen count for about 0.3 us, until
  its clock monitor takes it down too. No frame or credit word crosses in
  that time, because the clock that carries them has stopped.

Decisions and limits
--------------------

* The link goes UP on the first good credit word from a far end in ALIGN or
  UP, as in the model. That word proves that we hear the far end, not that
  it hears us or that it takes frames yet, hence the wait for a credit word
  in state UP. Either end can be first. An end whose hold time ends last
  has qualified the far clock while it held, so it goes UP on the first
  credit word, while the far end still needs 2 us to qualify the new clock,
  and sends idle frames until the far end is UP too. When only one
  direction works, one end stays UP without frames until the far end's
  align limit takes both down, and nothing is lost.
* The receiver does not check the far end's charged count for a jump larger
  than the window, which the model asserts. A board that sends a wrong count
  can make the router overfill its own credit, which the ingress buffer then
  refuses as no room.
