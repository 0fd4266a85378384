rimini-rtr specification
========================

The router is a store-and-forward packet switch for a small-satellite payload.
Thirteen ports surround a 36-bit crossbar in a 90 MHz core. Every port turns
its traffic into packets of 32-bit words that carry a routing ID, a length and
the mission time, and holds each packet in its own ingress buffer until the
packet is known to be good. A scheduler in the core then grants the packet
when every destination in its multicast set is free, and the crossbar copies
it to all of them at once. The device is an LFE5U-85F, speed grade 8, in the
CABGA554 package. The pins are described in doc/pins.rst, the clocks and the
reset sequence in doc/clocks.rst, and the board link protocol in doc/link.rst.

Ingress means from a port into the core, and egress from the core out of a
port. For the control port, telecommands arrive at its egress and its replies
leave through its ingress.

Ports
-----

====  ==============================  ====================  ==============  =============
Port  Unit                            Local clock           Ingress buffer  Egress buffer
====  ==============================  ====================  ==============  =============
0-3   Ethernet 0 to 3 (RGMII)         clk_eth, 125 MHz      23 blocks       5 blocks
4-9   Board links 0 to 5              clk_lw_l or clk_lw_r  9 blocks        2 blocks
10    Spacecraft computer, prime      clk_ctrl, 50 MHz      1 block         1 block
11    Spacecraft computer, redundant  clk_ctrl, 50 MHz      1 block         1 block
12    Control port                    clk_ctrl, 50 MHz      1 block         1 block
====  ==============================  ====================  ==============  =============

Links 0 to 2 sit on the left side of the die and use clk_lw_l. Links 3 to 5
sit on the right and use clk_lw_r. A block is one block RAM of 18 Kbit
(512 words of 36 bits). A buffer of four or more blocks uses every four of them
as a bank of 2,048 words, each block in 2048 x 9 mode holding nine bits of
every word, and its remaining blocks in 512 x 36 mode, so each write bit
reaches only one block per bank.

Every block reads through its own output register (DP16KD in REGMODE OUTREG),
because without it the block's clock-to-output time of 4.26 ns leaves no room
for the wire and the logic after it at 166.7 MHz. Yosys does not place that
register, so the block RAM wrappers place the cell themselves and keep a
behavioural copy for simulation. The output register keeps the last word its
block read, so the buffers mask every block but the one read before they OR
the blocks together. An ingress buffer answers a read four core cycles after
it (the block, its output register and two merge registers), and the source
engines see five, counting the core's request register. The egress buffers
keep their read latency, because the output register takes the place of the
fabric register that held each block's output before.

Packets
-------

Crossbar word
~~~~~~~~~~~~~

Every packet moves through the router as 36-bit words, and the block RAMs
store the same word.

=====  ===========  ===========================================================
Bits   Field        Meaning
=====  ===========  ===========================================================
31:0   data         Four packet bytes, the first of them in bits 31:24.
32     sop          First word of a packet.
33     eop          Last word of a packet.
35:34  count        Valid bytes in the last word, 0 meaning four. Bytes fill
                    from bits 31:24 down. Only meaningful with eop.
=====  ===========  ===========================================================

Header
~~~~~~

A packet starts with three header words, followed by its payload. The payload
starts in bits 31:24 of word 3.

======  =======  ==============================================================
Word    Bits     Field
======  =======  ==============================================================
0       31:21    Routing ID (11 bits, the width of an APID).
0       20:17    Source port, 0 to 12, written by the ingress at commit.
0       16:14    Zero.
0       13:0     Packet length in bytes, header included.
1       31:0     Mission time, seconds.
2       31:0     Mission time, 20 ns ticks within the second (0 to 49,999,999).
======  =======  ==============================================================

The ingress writes words 1 and 2 as zero. The core stamps the mission time
into them when it first reads the header, so every port is stamped in one
clock domain. A board link ingress keeps the routing ID that the board sent
and overwrites its source port field and time.

A packet of L bytes takes ceil(L / 4) words, and its last word has count
L mod 4. For example, a 58-byte packet is 15 words, and its last word holds
two bytes (count 2).

Abort marker
~~~~~~~~~~~~

A word with both sop and eop set is the abort marker. It never occurs in a
real packet, because the header alone is three words. The marker ends a packet
that was cut short by a reset, and it may follow any number of words of that
packet. Every egress discards a packet that ends in an abort, except the board
link egress, which passes the abort on to the board (see doc/link.rst). Data
and count bits of an abort word are zero.

Size limits
~~~~~~~~~~~

Every packet carries at least one payload byte, so the shortest packet
anywhere is 13 bytes (four words). The longest is 9,216 bytes, which is
2,304 words, so a 14-bit length field covers every packet. The limits below
count the whole packet, header included.

===================  ===========  ===========  ==========  ==========
Port type            Ingress min  Ingress max  Egress min  Egress max
===================  ===========  ===========  ==========  ==========
Ethernet             58           9,210        13          9,210
Board link           13           9,216        13          9,216
Spacecraft computer  20           1,024        19          1,024
Control              20           1,024        20          1,024
===================  ===========  ===========  ==========  ==========

The Ethernet figures follow from the frame layout. A frame carries a 14-byte
MAC header and a 4-byte FCS around its payload, and the packet replaces those
18 bytes with the 12-byte header, so a packet is 6 bytes shorter than its
frame. The shortest frame (64 bytes) gives 64 - 6 = 58 bytes, and the longest
(9,216 bytes) gives 9,210 bytes. Going out, a packet of L bytes makes a frame
of L + 6 bytes, padded to 64, so 9,210 bytes is the most an Ethernet egress
can send.

A spacecraft-computer packet is a space packet of at least 6 + 1 header and
data bytes, rounded up to a whole number of words, plus the 12-byte header:
12 + 8 = 20 bytes. A control port packet is at least the 12-byte header and
the 8-byte space packet prefix described below, so 20 bytes as well.

The egress minimums are what a port sends or acts on. An Ethernet egress pads
even a 13-byte packet to a 64-byte frame, and a link sends it as it is. A
spacecraft-computer egress needs a space packet of at least 7 bytes after the
header, 19 bytes in all, and discards anything shorter. A telecommand shorter
than 20 bytes holds no command word, so it runs nothing and gets a reply
without results.

The route lookup clears every destination whose egress maximum the packet
exceeds and counts the packet as oversize at its source. For example, a
9,216-byte board packet routed to a link and an Ethernet port reaches only
the link, because as a frame it would be 9,222 bytes.

Routing tables
--------------

The route, APID and destination MAC tables live in the core, and each
source-MAC CAM in its Ethernet port. All of them keep their contents through
every reset except a new configuration of the device.

============================  =============  ==================================
Table                         Entries        Entry
============================  =============  ==================================
Route table                   2,048 x 18     [12:0] destination mask, bit p
                              (by routing    for port p, [17:13] destination
                              ID)            MAC index
APID table                    2,048 x 12     [10:0] routing ID, [11] valid
                              (by APID)
Destination MAC table         32 x 48        MAC address for Ethernet egress
Source-MAC CAM, per Ethernet  32 x 60        valid, MAC address, routing ID
port
============================  =============  ==================================

A route entry with an all-zero mask means no route. The packet is then
dropped and counted at its source as no destination.

After configuration every entry is zero, except a small default set that lets
a spacecraft computer command the router and hear its replies and
housekeeping without any setup.

===================================  ==========================================
Default entry                        Meaning
===================================  ==========================================
APID 0x7F0 -> routing ID 0x7F0       telecommands from either spacecraft
                                     computer
Route 0x7F0 -> ports {12}            to the control port
Route 0x7F1 -> ports {10}            replies to the prime computer
Route 0x7F2 -> ports {11}            replies to the redundant computer
Route 0x7F3 -> ports {10, 11}        housekeeping to both computers
Reply routing ID of port 10 = 0x7F1  register reset value
Reply routing ID of port 11 = 0x7F2  register reset value
Housekeeping routing ID = 0x7F3      register reset value
===================================  ==========================================

Ethernet ports
--------------

Each Ethernet port connects an RGMII PHY at 1000 Mb/s, full duplex. The PHY
is set up by the spacecraft through the port's MDIO registers, and the router
never negotiates speeds itself.

Receive
~~~~~~~

The receiver takes the frame from the destination address to the FCS. It
discards the preamble and the start-of-frame delimiter (0xD5), which must
follow at least one preamble byte (0x55), and it accepts frames separated by
eight or more idle bytes. The port then strips the destination and source
addresses, the EtherType and the FCS. Only the payload is carried, padding
included, because the router cannot tell padding from data. The destination
address is not checked, and tagged frames are not understood (their
EtherType 0x8100 is simply a mismatch).

A frame is committed as a packet only when all of these hold:

* its FCS (CRC-32 of IEEE 802.3) is correct,
* it is 64 to 9,216 bytes long and RX_ER was never asserted during it,
* its EtherType equals the port's EtherType register (reset 0x88B5, the IEEE
  local experimental EtherType 1), and
* its source address matches a valid entry of the port's source-MAC CAM.

The CAM has 32 entries, each with a valid bit, a MAC address and the routing
ID that the packet gets. A search starts when the source address is in (byte
12 of the frame) and walks the entries in order, one per Ethernet cycle, so
the lowest-numbered valid match wins. It takes 35 cycles and ends by byte 47,
before the end of the shortest frame. A frame from an
unknown source is dropped and counted. We chose dropping over a default
routing ID, because an unknown instrument on a spacecraft is more likely a
fault than a guest, and it must not be able to fill a board's queue.

A frame that fails several checks is counted once, under the first failure
in this order: receive error (RX_ER, or the frame was cut by a reset or a
lost receive clock), length, FCS, EtherType, unknown source, policed, no
room. The drop is decided at the end of the frame, and a frame that runs out
of buffer space is written no further but still checked to its end.

Policing
~~~~~~~~

Each Ethernet port polices its frames by routing ID, so that a babbling
instrument cannot fill a board's queue. The port has 32 token buckets, and
each CAM entry names the bucket that polices the frames it matches, in the
port's entry bucket registers. Software names one bucket for all the entries
of one routing ID. Nothing checks this: two entries that name one bucket share
it whatever their routing IDs, and two entries of one routing ID that name
different buckets are policed apart.

A bucket has three settings and a state. All are integers, so the reference
model reproduces every decision exactly.

=========  ============  ==========================================================
Name       Width         Meaning
=========  ============  ==========================================================
E          1 bit         enable. A disabled bucket passes every frame and is never
                         updated.
R          21 bits       rate, in units of 2^-20 bytes per clk_eth cycle
D          19 bits       depth in bytes
T          39 bits       tokens, in units of 2^-20 bytes, 0 to D x 2^20
S          33 bits       time count of the bucket's last update
F          1 bit         full: the bucket reads as full at its next update
=========  ============  ==========================================================

At 125 MHz one unit of R is 10^9 / 2^20 = 953.7 b/s, so the rate for r b/s is
R = round(r x 2^20 / 10^9). Line rate, 1 Gb/s, is R = 1,048,576, and 64 kb/s
is R = 67 (63.9 kb/s). Rounding to the nearest unit keeps the error under
0.75% from 64 kb/s up. The depth ranges from 0 to 524,287 bytes, which covers
one maximum packet (9,210 bytes) and 256 KB. Note that the rate and the depth
count packet bytes, the frame less 6 (see Size limits), because that is what
fills a board's queue. A minimum frame at line rate therefore brings 58 bytes
every 84 byte times, 690 Mb/s, so a bucket at 1 Gb/s never drops it.

The time count N counts clk_eth cycles modulo 2^33 and starts from 0 when
the Ethernet reset ends.

Each frame is decided in two steps. The refill instant t is the clk_eth cycle
in which the receiver takes byte 47 of the frame (byte 0 being the first
byte of the destination address), when the CAM search has ended. If the
search hit entry n, the port reads bucket b = entry bucket n and works out
the refilled count

* T' = D x 2^20 if F is set, or if the bucket's last update lies 2^32
  cycles (34.4 s) or more before t,
* T' = min(D x 2^20, T + R x ((t - S) mod 2^33)) otherwise.

The product needs up to 53 bits, and the minimum is taken on the exact
integers.

At the end of the frame, a frame that passes every earlier check (receive
error, length, FCS, EtherType, unknown source) with E set is policed: it
passes if T' >= L x 2^20, where L is its packet length in bytes, and it is
dropped and counted as policed otherwise. The bucket is then written back
with S = t, F = 0 and

* T = T' - L x 2^20 if the frame is committed,
* T = T' if it is not, because it was policed or found no room (which
  includes a port that is not ready or is disabled).

Only a committed frame takes tokens, so a frame dropped for lack of room
costs none. A frame that fails an earlier check, or whose bucket is
disabled, leaves the bucket as it was. A bucket shallower than a frame never
passes it. A bucket whose depth is less than a packet plus the tokens of one
gap between its frames loses tokens at the cap, so its long-run rate falls
below R. For example, a bucket of 58 bytes at R = 700,000 gains 56.1 bytes
between minimum frames 84 cycles apart, so it passes one frame in two, where
its rate would allow 56 frames in 58.

The full flag stands for a bucket that has been idle so long that the time
count could wrap. A scan of the 32 buckets sets F on every bucket whose last
update lies 2^32 or more cycles back. It visits each bucket at least once
every 2^20 cycles, so no distance of 2^33 or more goes unseen, and it never
acts on a bucket between that bucket's read and its write-back, so a
write-back always wins over a scan result read before it. A bucket at 64 kb/s
or more gains at least 67 x 2^32 / 2^20 = 274,432 bytes in 2^32 cycles, so
for every depth up to 256 KB reading it as full after that time is what the
refill would give anyway. Outside those ranges the rule still holds: a bucket
idle for 2^32 cycles or more reads as full whatever its rate. A bucket at
R = 0 therefore passes up to D bytes again after every such idle time, as
after every reset and settings write, and a bucket of 524,287 bytes at
R = 67 reads 524,287 bytes where its rate alone would give 274,432.

The verdict is ready at most 16 clk_eth cycles after the receiver takes the
frame's last byte, and the frame is committed or rolled back then. The next
frame's first word reaches the ingress buffer at least 30 cycles after that
byte, even at the shortest gap the receiver accepts (8 idle bytes, one
preamble byte and the delimiter, then 14 header bytes, four bytes of FCS
delay and the four bytes of the first word), so the open packet never holds
a word of the next frame.

The refill instant follows the arrival of byte 47 at the RGMII pins by the
delay of the input registers and the receive FIFO, at most 6 clk_eth cycles
(48 ns, the first row of the latency budget). The reference model is given
t, the CAM entry and the bucket of every decision, in clk_eth cycles since
the end of the last Ethernet reset (not wrapped), and checks the arithmetic,
the entry, the bucket, the settings and the counts.

Register accesses to the policer go through the port's own sequencer. A
frame's decision span runs from its refill instant to the first of its
write-back (at most 16 cycles after its last byte), the moment it is known
to fail an earlier check (a receive error, a lost receive clock, or byte
9,216 of a frame that is too long) and an Ethernet reset, so it lasts at
most 9,169 + 16 = 9,185 cycles (73.5 us). A write to the control or depth
word of the bucket being decided is held until the span ends, so a write
never falls between a bucket's read and its write-back, and a frame is
decided on the settings it found at its refill instant. Every other access
(entry bucket writes, writes to other buckets, reads and drop counter
clears) waits only for the port of the bucket memory that it needs, and is
served within 40 cycles (the two cycles before a refill, the refill's reads,
a scan step and the decision's reads and write-back), because none of them
can change a decision under way: the frame's bucket was chosen at its refill instant, and
its drop is counted at its write-back. A write to a bucket's control or depth
word sets F, so the bucket is full from that cycle. The reference model is
given the cycle in which each write lands.

================  =============================================================
Event             Effect on the policer
================  =============================================================
Ethernet reset    N restarts at 0 and every bucket's F is set, so every bucket
                  is full. A frame cut by the reset is not decided. Settings,
                  entry buckets and drop counters are kept.
Lost receive      The frame in progress ends as a receive error and is not
clock             decided. N runs on clk_eth, so the buckets are untouched.
Control reset     Settings, entry buckets and drop counters are kept, like
                  the CAM, so policing goes on. It also resets the Ethernet
                  domain, which fills every bucket.
Core or link      No effect.
reset
================  =============================================================

Every policed frame is counted at its port (cause 16, see Counters) and in
its bucket's drop counter, so the instrument that babbles can be found.
Policing is off after configuration, because every enable bit is clear.

Transmit
~~~~~~~~

The egress buffer holds a whole packet before its frame starts, because a
frame cannot pause on the wire. The transmitter sends seven preamble bytes,
the delimiter, and then:

=======================  ======================================================
Field                    Content
=======================  ======================================================
Destination address      Destination MAC table entry named by the route
                         entry's MAC index for the packet's routing ID
Source address           The port's station MAC register
EtherType                The port's EtherType register
Payload                  The packet bytes after the header, padded with zero
                         bytes to at least 46
FCS                      CRC-32 over the frame
=======================  ======================================================

Frames waiting in the buffer leave back to back with 12 idle bytes between
them, because the destination MAC lookup for the next frame runs while the
current one is sent. That lookup reads the route entry again for its MAC
index, at some time after the packet is whole in the egress buffer and
before its frame starts, so a route entry written between a packet's
routing and that lookup gives the frame the new entry's MAC index. The
header, including the mission time, is not sent. TX_ER is asserted only to
cut a frame when the port's buffer is reset mid-frame, so that the far end
discards it.

Board links
-----------

Each board link carries two lanes each way at 500 Mb/s with 8b/10b coding,
which gives 800 Mb/s of payload, or one 32-bit word every 40 ns. Bytes are
striped across the lanes, lane 0 first, so a word takes two symbol times. A
frame is a start symbol, the packet words as they are on the crossbar,
header included, a CRC-32 over the packet words and an end symbol. Between
frames the link sends idle frames of four symbol times, a comma for symbol
alignment and lane deskew and a credit word. The symbol codes, the word
formats, the checks and the link state machine are specified in
doc/link.rst.

Flow control uses credits in units of 64 words. The receiver's 9-block
ingress buffer is 4,608 words, which is 72 units. A packet of L bytes
charges ceil(L / 256) units, so a maximum packet (9,216 bytes) charges 36
units and two of them fill the buffer exactly. Both ends send cumulative
counts, the sender its count of units charged for frames that have ended and
the receiver its credit limit, so a lost credit word, and even a frame whose
start symbol was lost, leaks no credit. A frame starts only when the credit
covers the whole packet. Credit words are also inserted inside frames, at
least once every 256 symbol times, so a long outbound burst never starves the
return direction of credit.

The link egress is a cut-through FIFO of 2 blocks (1,024 words). The link
can insert fill symbols inside a frame, so a transfer that stalls in the core
never breaks the frame. A transfer that ends in an abort is sent as a frame
with a bad-end symbol, which the far end discards.

A link is DOWN, ALIGN or UP, and only an UP link is up in the core. A link
that goes down for any of the faults under Port recovery stops its forwarded
clock, which is how the far end learns of it, and clears its credit counts.
It rejoins by itself, with no router reset, once it has seen the far clock
stop, its hold time of 8 us has passed and the credit words have shown both
ends UP. While a link is not UP its egress discards every word that the
crossbar sends it, and packets already committed in its ingress buffer are
still delivered.

A link ingress drops a frame that ends with a bad-end symbol or a code
error, whose CRC-32 is wrong, whose length field is below 13 or above 9,216
or disagrees with the words received, or that does not fit the buffer (see
doc/link.rst for the order).

Several budgets below need the time a packet takes on the link. A frame of w
words takes one symbol time for its start, two per word, two for the CRC and
one for its end, and a credit word of three symbol times is inserted about
every 249 symbol times. A maximum Ethernet packet (2,303 words) therefore
takes 4,610 + 18 x 3 = 4,664 symbol times, which is 93.3 us, and a long frame
moves 2,303 / 93.3 us = 24.7 Mwords/s. A minimum Ethernet packet (15 words)
takes 34 symbol times, 680 ns. The 1,024 words of a full egress FIFO take
1,024 / 24.7 = 41.5 us to leave.

Spacecraft-computer ports
-------------------------

The two spacecraft-computer ports carry CCSDS space packets over UARTs, as in
the UART handler of "LACE Network Firmware: A PolarFire FPGA Network for Data
Routing and Command Interfacing in Space Applications" (Howes, Utah State
University, 2025), Section 6.2.

UART
~~~~

The UART sends and receives 8 data bits, least significant bit first, no
parity and one stop bit. The bit time is set by the port's baud divider
register in control clock cycles, with a reset value of 434, which gives
50 MHz / 434 = 115,207 baud (0.006% above 115,200). Divider values below 16
are taken as 16. The receiver samples each bit in its middle and accepts a
far end within 2% of the set rate. A byte whose stop bit is 0 is a framing
error.

Framing
~~~~~~~

Each space packet on the wire is preceded by the attached sync marker
0x1ACFFC1D and followed by a CRC-16 over the space packet (primary header and
data field). The CRC uses the polynomial 0x1021, initial value 0xFFFF, no
reflection and no final inversion, and is sent high byte first. Its check
value over the ASCII string "123456789" is 0x29B1.

The receiver hunts for the sync marker byte by byte, and bytes outside a
packet are discarded without being counted. After the marker it reads the
6-byte primary header (Section 3.1 of the same reference), whose fields are
the version (3 bits), type, secondary header flag, APID (11 bits), sequence
flags, sequence count and the data length field, which is the number of data
bytes minus one. A space packet is therefore 7 + data length field bytes
long.

The port checks the header when its sixth byte is in, then writes the space
packet into the ingress buffer while the CRC runs, and looks up the APID in
the APID table during the data. It drops a packet and counts it under the
first failing check, in this order:

=======================================================  ==================
Check, in the order applied                              Counted as
=======================================================  ==================
the version is not 000, the space packet exceeds 1,012   3 header error
bytes, or it is not a whole number of words (a multiple
of 4 bytes)
the ingress buffer has no room for it or is not ready    5 no room
a stop bit is 0, or more than 1,024 bit times pass       4 receive error
between two bytes of the packet
the CRC-16 does not match                                2 CRC error
the APID table entry for its APID is not valid           7 unknown APID
=======================================================  ==================

After a header error or a receive error the port hunts again from the next
byte, and after a no-room failure it skips the packet's bytes. The 1,012-byte limit is the
port's 1,024-byte packet limit less the 12-byte header, and 1,024 bit times
are 8.9 ms at 115,200 baud. The multiple of 4 keeps the router's words
aligned with the space packet, as in the reference's UART handler. Packet
type, secondary header flag, sequence flags and sequence count are carried
but not checked.

A good space packet becomes the payload of a router packet, primary header
included, with the routing ID from the APID table.

Egress
~~~~~~

The egress sends the payload after the router header as one space packet,
framed with the sync marker and CRC-16. The egress buffer (1 block) takes a
packet only if all of it fits when its first word arrives, and otherwise
discards and counts it, so a slow UART never holds the crossbar. The egress
also discards a payload that is not a space packet of its own length, that
is, shorter than 7 bytes or with a data length field other than the payload
length minus 7, so the computer never receives a frame that it would parse
with the wrong length. Sources that send to a spacecraft computer build the
space packet themselves, by convention with the APID equal to the packet's
routing ID. The control port does exactly this.

At 115,200 baud a byte takes 86.8 us, so the longest frame (4 + 1,012 + 2
bytes) takes 88.4 ms.

A packet can be cut while its frame is on the line, when a core reset makes
the egress buffer end it with an abort. The transmitter then fills the frame
out with zero bytes to the length in its primary header and closes it with
the complement of the CRC-16 over the bytes it sent. The computer therefore
sees a frame of the announced length whose CRC fails. It drops the frame and
finds the next sync marker where it expects one, so only the cut packet is
lost. For example, a 40-byte reply cut after 12 of its bytes is sent as the
sync marker, those 12 bytes, 28 zero bytes and the inverted CRC. The port
counts a cut packet as an egress discard (cause 6), not as sent.

Control port
------------

The control port executes telecommands on the register bus, sends a reply
for each one, and sends housekeeping telemetry. It is an ordinary port of
the crossbar, so a telecommand can come from any port whose routing ID is
routed to port 12, and its replies and housekeeping are routed like any
other packet.

Space packet prefix
~~~~~~~~~~~~~~~~~~~

Every packet that the control port takes or makes has an 8-byte prefix at the
start of its payload: a 6-byte space packet primary header and two spare
bytes. Command words and result words therefore start at payload byte 8,
which is word 5 of the packet and word-aligned. A telecommand from a
spacecraft computer arrives with its primary header in the prefix, and a
telecommand from another port must carry 8 bytes there as well. The control
port ignores the prefix of a telecommand.

The prefix of a reply or housekeeping packet is a valid primary header, so
the packet reaches a spacecraft computer as a space packet unchanged:

==================  ===========================================================
Field               Value
==================  ===========================================================
Version             000
Type                0 (telemetry)
Secondary header    0
APID                the packet's routing ID
Sequence flags      11 (unsegmented)
Sequence count      one count for every packet the control port makes,
                    modulo 16,384, starting at 0 after reset
Data length         payload length - 7
Spare bytes         0x0000
==================  ===========================================================

Telecommands
~~~~~~~~~~~~

After the prefix, a telecommand is a sequence of commands, each a command
word followed by its data.

=======  ==============================================================
Bits     Command word field
=======  ==============================================================
31:28    Opcode: 1 = write, 2 = read.
27:16    Word count N, 1 to 255.
15:0     Start word address.
=======  ==============================================================

A write is followed by N data words, written to N consecutive addresses. A
read has no data, and its reply carries N words read from N consecutive
addresses. Trailing bytes after the last whole word are ignored.

The commands run in order, each one completely before the next, and each is
checked as a whole before any of it runs. The result of every command is its
command word with bits 31:28 replaced by a status:

======  ===============  ======================================================
Status  Name             Meaning and what follows
======  ===============  ======================================================
0       ok               The command ran. A read's N words follow its result.
1       bad address      An address of the range is not mapped, or a write
                         meets a read-only register, or the range passes
                         0xFFFF. Nothing is written or read, a write's data
                         words are skipped, and decoding goes on.
2       bad command      The opcode is not 1 or 2, or N is 0 or above 255.
                         Decoding stops.
3       truncated        A write's data runs past the end of the telecommand.
                         Nothing is written, and decoding stops.
4       reply full       The reply has no room for this command's result.
                         Nothing runs, and decoding stops.
5       no response      The range reaches a clock domain that is in reset,
                         or an access there got no answer within 4,095
                         control cycles (82 us). Nothing more of the command
                         is done, a write's remaining data words are skipped,
                         and decoding goes on.
======  ===============  ======================================================

An access that meets a reset is done at most once, and never again after the
reset ends. A read that loses its answer after its result has gone out with
status 0 returns 0 for that word.

The reply is one packet per telecommand. Its payload is the prefix followed
by the results in order, and it is committed after the last command has run.
A reply may hold at most (1,024 - 12 - 8) / 4 = 251 result words. A command
needs one word for its result, and a read N more. When a command does not
fit, its result is written with status 4 if one word is still free, and
otherwise the reply ends without it. A telecommand holds at most 251 command
words, so only reads can fill a reply.

The reply's routing ID is the reply routing ID register of the telecommand's
source port (header word 0, bits 20:17), read when the reply is committed. A
telecommand whose source port is 12 is discarded and counted, so a reply
routed back to the control port never runs as a telecommand.

A telecommand is executed only after it has arrived whole, because the
control egress buffer shows a packet to the port only when its last word is
in. A telecommand that ends in an abort is never executed.

Housekeeping
~~~~~~~~~~~~

The control port sends a housekeeping packet every period, set in
milliseconds by the housekeeping period register (reset 1,000, and 0 stops
it). The first packet leaves one period after the control domain's reset
ends or the period register is written. The routing ID is the housekeeping
routing ID register (reset 0x7F3). The payload is the prefix and then:

======  =======================================================================
Word    Content
======  =======================================================================
0       [31:16] 0x484B, [15:0] housekeeping packet count, modulo 65,536, 0 in the first packet after reset
1       Mission time seconds when the packet is built
2       Mission time ticks when the packet is built
3       [12:0] port-up mask, [20:16] discrete inputs, [24] PPS present
4-227   Counters 0 to 223 in index order
======  =======================================================================

That is 12 + 8 + 228 x 4 = 932 bytes, within the 1,024-byte limit. On a
spacecraft computer it becomes a UART frame of 4 + 920 + 2 = 926 bytes, or
80.4 ms, which is 8.0% of the UART at the default period. The counters are
read one after another while the packet is built, so they are not a snapshot
of one cycle, and reading them does not clear them. A housekeeping packet
that falls due while a telecommand runs waits until that reply is committed.
One that finds no room in the control ingress buffer is skipped and counted.

So that each packet leaves on time, the port starts building it 200 us
before the end of its period and holds it until the period ends. It then
copies the packet into the control ingress buffer and commits it, which
takes 233 control cycles (4.7 us). A counter read waits for the counter
unit's next visit of that counter (see doc/interface.rst), so the port reads
the counters 37 indices apart, modulo 224, in the order in which the scan
reaches them. The 224 reads then take about 92 us instead of the 0.56 ms that
index order costs. With a 1 ms period, for example, the packet is built from
0.8 ms on and is committed at 1.0 ms after the period register was written.
A telecommand that arrives while a packet is built or held waits for it, at
most about 205 us.

Scheduler and crossbar
----------------------

Order and candidates
~~~~~~~~~~~~~~~~~~~~

Packets from one source reach each destination in the order in which the
source committed them. An Ethernet port's packets to different destinations
are not ordered, so a short packet there never waits behind a jumbo of its
own port that is going somewhere else.

The Ethernet ports, whose packets have the 3 us latency rule, get the full
source engine described below. The board links, the spacecraft-computer
ports and the control port get an in-order engine, which offers one packet
at a time in commit order, runs one transfer at a time and releases its
buffer at the transfer's read position. Order per source and destination
holds for it trivially, and a packet of such a port for an idle destination
can wait behind the port's older packet for a busy one. The return traffic
of a link (480 Mb/s) is a sixth of its crossbar port's 2.88 Gb/s, and its
72-unit ingress buffer absorbs such waits.

An Ethernet source keeps a header queue per destination, two packets deep. A
header walker follows the source's committed packets in order, looks up each
route and files the packet in the queue of every destination in its set. A
packet is a candidate when it is at the head of all those queues, that is,
when every earlier packet of the same source that shares a destination with
it has been granted. A packet that finds one of its queues full is skipped,
its destinations are marked blocked, and every later packet for a blocked
destination is skipped too, so order is kept. When a queue frees, the walker
scans the buffer again from the oldest skipped packet and files what it
skipped, in order. Every such overflow is counted as a header rescan. While
a rescan is pending the walker alternates between a rescan step and a step
over the next new packet, one header each, so a rescan never holds new
packets back by more than one step, however long the backlog is. The first
packet of a source for a destination that is not blocked is therefore a
candidate as soon as the walker reaches it, however many packets of that
source wait for other destinations. The walker reaches a newly committed
packet within 24 core cycles (267 ns), plus one step of the same length when
a rescan step or the step over an earlier packet is under way.

Only the first step over a packet looks its route up. A rescan files the
packet with the destinations of that first lookup, so a route-table write
that lands between the two neither drops the packet nor sends it twice. The
walker numbers the packets of its forward walk modulo 1,024 and writes each
packet's mask, already cut to the size limits, at its number in a block RAM
of 1,024 entries, together with the time stamp taken when the forward step
read the header. A rescan step reads both back beside the header and files
the packet with that stamp, so a skipped packet carries the time of its first
header read like every other packet (see Header). It
takes 10 core cycles (111 ns), one to start, one for the buffer read, five of
read latency, and one each for the header, the check and the decision. A
forward step takes 14 cycles when the lookup is free, so the figures above
still hold. The core bench's overflow case showed both step lengths in its
walker trace on the tree with the kept masks.

A number comes round again only after 1,024 forward steps. A rescan reads
packets from the oldest skipped packet up to the walker's forward position,
and all of them are still in the buffer, because the release pointer stops at
the block of the oldest skipped packet. The shortest Ethernet packet has 15
words (from a 64-byte frame), so that span holds at most 11,776 / 15 = 785
packets and no number is reused while its packet can still be rescanned. The
engine itself accepts packets of 3 words, though, so its forward walk also
waits while it is 1,022 numbers ahead of the oldest skipped packet. Ethernet
traffic never reaches that point.

Each engine checks the length field of a header before it uses it. A length
below 12 or above 9,216 bytes, or one that would reach past the commit
pointer, gives no trustworthy start for the next header. The engine then
drops the packet together with every word committed after it, up to the
commit pointer seen with the header, counts one bad length and goes on from
that pointer, so it never reads past the commit pointer. An Ethernet source
first lets the packets it skipped for full queues be filed, so that no rescan
walks over the dropped words. For example, a 100-byte packet whose header
claims 2,000 bytes, committed alone, is dropped with its 25 words, and the
next packet committed after it is routed as usual.

An Ethernet source offers the scheduler one candidate at a time. It keeps
offering the same one while it stays a candidate with free destinations,
moves round its queues to the next candidate when that one is granted or
blocked by a busy destination, and every fourth cycle offers the next queue
whatever its state, so that a candidate waiting for busy destinations is
seen and starts to age. A candidate that has free destinations but is
refused, for example by the reservation, keeps the offer until the next
fourth cycle, so a new candidate can wait for the other twelve queues in
turn, 48 cycles (533 ns) at most, before it is first offered.

Each Ethernet source also reports to the scheduler, every cycle, the
destinations whose queue is headed by a unicast. Such a packet is always a
candidate, since it is in no other queue. While the source holds the turn of
a freed destination (see Turn of a freed destination), it offers the head of
that queue first, ahead of its rotation. Only a unicast is offered this way,
because the head of one queue of a multicast can still be behind an older
packet of its source for another destination. For example, Ethernet 0
commits A for {link 5} and then B for {link 4, link 5}. B heads the queue of
link 4 but not that of link 5, so it is not a candidate until A has been
granted, and offering it when link 4 frees would send it to link 5 ahead of
A.

An Ethernet source can run one transfer per destination at a time, and
several transfers at once to disjoint sets. Its buffer read port serves its
running transfers in turn, one word each, and a transfer moves only while all
its destinations have room. Each crossbar word carries a 4-bit transfer tag,
and each destination takes only the words of the source and tag that it was
granted.

Eligibility and round robin
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate is eligible when every destination of its set that is up is
free (no transfer is running to it) and not reserved by another packet, or
when a reserved destination admits it under the rule below. Both the source
engines and the scheduler apply these checks to the set ANDed with the
port-up mask, so a destination that is down never holds a candidate back. A
candidate with no destination up is eligible at once and is dropped at its
grant (see Port-up mask and drops).

Each destination has its own round-robin pointer over the sources. In a
cycle, every free destination picks, among the eligible candidates that want
it, the first source at or after its pointer. A candidate that is picked by
all its destinations wins. A final round-robin pointer picks one winner per
cycle, which is granted. If eligible candidates exist but none wins all its
destinations for four cycles, as when two multicasts each hold one vote of
the other, the final pointer grants the first eligible candidate at or after
it anyway, so the scheduler never livelocks. A grant moves the pointer of
each destination it takes to the source after the granted one, and the final
pointer likewise. A destination's pointer moves only on grants to that
destination, so other sources being granted elsewhere never push a source
back. The pointer alone does not order sources that offer one candidate at a
time, though, which the turn below does.

The scheduler grants at most one packet per cycle. A destination is busy from
its grant until the end-of-packet word leaves the crossbar, and a grant is
bypassed into the next cycle's check, so two grants never overlap.

Turn of a freed destination
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An Ethernet source offers one candidate at a time, and it needs about five
cycles from a free to have its request for that destination checked. An
in-order source requests its packet every cycle, so without a further rule
it takes a freed destination before any Ethernet source that waits for it
is offering it, at every free, whatever the pointer says. A port that waits
for one link among several queues is then served last, and at line rate its
ingress buffer overflows.

The scheduler therefore gives each freed destination a turn. For 24 cycles
(267 ns) after a destination's busy bit clears, unless it is reserved, its
turn belongs to the first source at or after its pointer that waits for it.
An Ethernet source waits for it when the head of its queue for it is a
unicast, as the source reports. An in-order source waits for it when its
request includes it, so its request is its waiting. A request for the
destination is held back, as if the destination were busy for that
requester, while an Ethernet source that waits for it comes before the
requester from the destination's pointer, and the first such Ethernet
source is told to offer its queue for the destination. An in-order source
that comes before every waiting Ethernet source is not held, and its request
takes the destination through the ordinary pick. The turn ends when the
destination is granted or the 24 cycles have passed, whichever is first.

The 24 cycles cover an engine that holds two turns at once and offers them
one after the other, each about nine cycles from its offer to its grant. A
third turn of the same engine at the same time, or one that meets the
engine's own aged candidate under the reservation, can lapse, and the
destination then goes by the ordinary pick. A multicast candidate does not
count as waiting, because while another destination of its set is busy it
cannot take the freed one, and holding the destination for it would leave
the destination unused for 24 cycles at every free. Such a candidate is
bounded by ageing (see Wait bound). A reserved destination has no turn, so
the reservation and its two admission rules are unchanged.

With the turn, a unicast at the head of its queue at an Ethernet source,
for a destination that is not reserved, is passed over there only by
sources that come before it from the destination's pointer. Each grant of
the destination moves the pointer past the granted source, so the unicast
is passed over at most once by each of the 12 other sources before it is
granted, as long as its engine reaches its turn in time. The bench case
fair_link shows it: Ethernet 0 waits for link 0 among queues for five
other links, the in-order link 2 sends to link 0 all the time, and the link
went to link 2 up to 47 times in a row while Ethernet 0 waited before the
turn, and at most once with it (the in-order engine bench, see
runs/fair_service.md).

Ageing and reservation
~~~~~~~~~~~~~~~~~~~~~~

Each source ages one candidate at a time, whatever its set. An Ethernet source
ages the first candidate that it offers with its header ready after the
previous one has been granted or dropped, and an in-order source ages the
packet it offers. The age counts core cycles from the cycle after that first
offer, and at the age limit of 9,000 cycles (100 us) the candidate is aged. It
stays aged until it is granted or dropped, and the source's next candidate
then starts its age. A candidate offered while an earlier one of its source
ages therefore has no age of its own until that one is granted or dropped.

The sources with an aged candidate take the reservation in round-robin order,
and only one holds it at a time. The holder reserves every destination of its
aged candidate's set that is up, and the reserved set is taken again every
cycle, so a port that goes down leaves it. The holder releases the
reservation in the cycle after its aged candidate is granted or dropped, or
when it has held it for its tenure of 65,536 cycles (728.2 us), whichever
comes first. Every cycle the scheduler picks the next holder, the first
source after the holder in round-robin order that had an aged candidate in
the cycle before, and the pick takes over in the cycle after the release, so
the reservation passes from holder to holder with no cycle between them. The
holder itself is picked only when no other source is aged. A picked source
takes over even if its candidate has been granted in the meantime, and then
releases in the next cycle, because waiting for a pick that is still aged
would leave a cycle without a holder. Each source has at most one aged
candidate, so an aged candidate waits for at most 12 other reservations
before it holds its own.

A holder whose tenure runs out keeps its aged candidate, which stays aged
and is offered as before, and the reservation goes to the next source after
it in round-robin order that has an aged candidate. The old holder reserves
again only in its turn, or at once if no other source has an aged
candidate. The tenure is there for a multicast whose set has two links,
which can wait without bound (see Wait bound). Without it, such a holder
would keep the reservation for ever and every other aged candidate in the
router would wait behind it. The tenure is chosen above the longest time
that a holder whose set has at most one link can wait under its own
reservation, so it never runs out on such a holder while every destination
drains at its own pace.

An Ethernet source offers its aged candidate alone, ahead of its other
candidates, only while its own source holds the reservation and no
destination of the set is busy. Without the reservation the aged candidate
takes its turn with the source's other candidates, because the scheduler
would refuse it every cycle while another source's aged candidate holds one
of its destinations, and the source's packets for idle links would wait
behind it. The other candidates of the holder's source are never checked
against the reservation, since their sets are disjoint from the aged one.

Unicasts age as well as multicasts, because the scheduler model found a
unicast that starves otherwise. Two sources take turns with multicasts to
{X, Y}, each multicast ages while it waits for the other's transfer and
reserves X and Y before they free, and a third source's unicast for X is
never admitted. In the router that is two Ethernet ports multicasting jumbo
packets to the same two links while a third port has a jumbo for one of
them. When every source's candidate ages, the unicast joins the round robin
of the reservation and holds it in its turn.

Admission to a reserved destination
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request from any source other than the holder's, whose set meets the
reserved set in a destination that is up, is admitted by one of two rules.
Otherwise it waits until the aged candidate has been granted.

The first rule admits a short packet. Let L be the largest number of words
left in a counted transfer running on the reserved set, as the core sees it.
The packet is admitted when both hold:

* its words are fewer than L - 16, and
* it fits every reserved destination of its own set. The packet is rounded
  up to the first of four size classes (16, 64, 256 and 1,024 words) that
  holds it, and the class plus 16 words must be no more than the
  destination's free egress space. A packet above 1,024 words never fits,
  and since a link egress holds 1,024 words, a packet above 256 words never
  fits a reserved link.

Every transfer is counted except one admitted only by the idle-link rule
below. Such a unicast can be longer than any transfer that was running, and
counting it would let other packets of that length in behind it, so the
longest transfer could grow and the argument under Wait bound would fail.
When no counted transfer runs on the reserved set, L is 0 and nothing is
admitted by this rule.

The 16 words allow for the age of the core's view. The core keeps the words
left in each destination's transfer, loaded at the grant and counted down as
the destination takes words, and finds the largest over the reserved set
through a four-level tree and a register. The free egress space comes from
the destination through a register as well. A view is at most 12 cycles old
when the request checked against it is granted, and a destination takes at
most one word per cycle, so the true L can be up to 12 lower and the true
free space can hold up to 12 words still on their way. Without the allowance
a late view lets short packets on two destinations of the set keep one of
them busy for ever, which the scheduler model shows (see Model checking).

The tree takes five cycles to follow a change of the reserved set, so for
five cycles after another source takes over, or after a port of the set goes
down, L is taken as 0 and this rule admits nothing. Requests that passed the
reservation check before another source took over were checked against the
old holder's set. The scheduler therefore grants nothing in the new holder's
first cycle and lets no request into its final pick in the next four, and
such requests are offered again and checked against the new set. No request
granted in a hold was checked against another holder's set or L, or with no
holder. A holder whose set is free at the take-over is granted about six
cycles after it (core bench res_handoff_bound).

The second rule admits a fresh unicast for an idle link, so the latency rule
holds on a reserved link. A request is admitted when all hold:

* its source is an Ethernet port and its set is exactly one link,
* the link is reserved and idle, meaning it is up, no transfer has run to
  it for 8 cycles, and its egress FIFO is empty (1,024 words free),
* another destination of the reserved set is busy, and
* the packet is fresh.

A unicast is fresh when its link is idle at the cycle in which the source's
walker reads its header, and no earlier packet of the same source waits for
that link when the walker files it. The walker reads a header within 23
cycles of the commit, plus one step when it is busy (see Order and
candidates), so freshness is in effect decided when the packet arrives, and
each packet carries its own mark to the scheduler. A packet that arrives
while the link carries or drains another packet, including its own source's
earlier one, is not fresh. When no other destination of the reserved set is
busy, the holder is eligible on the whole set and is granted within a few
cycles, so the unicast waits behind it.

Here is an example. Ethernet 2's multicast for {Ethernet 1, link 4} has aged
and holds the reservation while Ethernet 1 takes another port's jumbo, with
1,800 words left. A 64-byte frame of Ethernet 0 for idle link 4 becomes a
15-word packet and is admitted by the second rule. A 256-word packet of link
5 for Ethernet 1, once Ethernet 1 is free, is admitted by the first rule
only while a counted transfer with more than 272 words left runs on the set.
The jumbo on Ethernet 1 has ended by then, and the link 4 unicast does not
count, so the packet waits for the multicast.

Freshness is decided per packet at its arrival because two packets from
different ports can reach one idle reserved link close together. In the
example above, let the multicast be a jumbo and Ethernet 1 be busy until
60 us. Ethernet 3's 64-byte frame for link 4 ends at -0.2 us and is admitted
at about 0.25 us. Ethernet 0's 1,518-byte frame for link 4 ends at 0, and
its header is read while link 4 is still idle, so it is fresh. It is first
offered at about 0.45 us, while link 4 still sends the short packet, and is
admitted when link 4 is idle again at about 1.2 us, so its frame starts
about 1.3 us after its last byte. Its 378 words are too many for the
short-packet rule on a link. Had freshness been decided at the first offer,
it would have been lost to the other port's packet, and the frame would
have waited for the multicast, which takes link 4 for 93.3 us from about
60 us, and started about 154 us after its last byte.

The age limit is chosen above the longest time that one destination stays
busy in ordinary traffic, which is a maximum packet paced by a link, 93.3 us.
A candidate that only waits for one transfer per destination therefore never
reserves, and the reservation holds back other traffic only when the
candidate would otherwise starve.

Port-up mask and drops
~~~~~~~~~~~~~~~~~~~~~~

At every grant the candidate's set is ANDed with the port-up mask. A port is
up when its unit reports it up, its egress buffer is ready (both sides out of
reset), and its enable bit is set. A destination removed this way is counted
at the source as destination down. A candidate whose set is then empty is
dropped at its source and counted as no destination as well. A port that goes
down after the grant stays in the transfer, and its egress discards the
words, so a multicast in progress finishes at its other destinations without
a stall.

The route lookup clears destinations whose size limit the packet exceeds
(counted as oversize), and a packet left with no destination, by an empty
route entry or by its size, is dropped (counted as no destination). A packet
whose length field disagrees with the words committed for it is dropped and
counted as a bad length. Every ingress writes the length itself, so this only
guards the core.

Buffer release
~~~~~~~~~~~~~~

The core returns ingress space to the writer through the release pointer. The
pointer follows the read position of the oldest unfinished packet of the
source as it is read, and when that packet finishes it moves on to the read
position of the next unfinished packet. It moves in steps of blocks of at
most 64 words, so it trails the read position by at most 63 words. The step
is a limit, not a choice of the core, because the stall limit below needs the
headroom: a 128-word step leaves 41.9 us of line rate in the worst alignment,
a 256-word step 37.8 us and a 512-word step 29.6 us, against the 40 us stall
limit. A packet dropped at its source finishes at once. We call this
word-by-word release, as against freeing a packet's space only when it has
finished.

The reason is the case where all four Ethernet ports line up on one link with
jumbo frames, and the last one in line waits for three transfers. Its packet
finishes 4 x 93.3 - 41.5 = 331.7 us after commit, because four packets take
4 x 93.3 us on the link and the last 1,024 words (41.5 us) are still in the
link egress FIFO when its transfer ends. Meanwhile the port keeps receiving.
If space were freed only when a packet finishes, its 11,776-word buffer would
hold five jumbo packets (11,515 words) when the sixth frame starts, 4 x
73.9 = 295.6 us after the first, and that frame would find only 261 words
free and be lost at 295.6 + 261 / 31.25 = 304.0 us, before 331.7 us. With
word-by-word release the waiting packet frees 24.7 words per microsecond
from the start of its transfer at 238.4 us, and the occupancy peaks at
11,515 - 2,303 + (331.7 - 295.6) x 31.25 = 10,340 words just before it
finishes, leaving 1,436 words free, or 1,373 with the 63 words that the
block steps can hold back.

Wait bound
~~~~~~~~~~

Take a candidate M with set D, a multicast or not, that its source first
offers at time 0, and suppose M is the candidate that its source ages. By the
age limit, it either has been granted by 100 us or it is aged. Suppose it
holds the reservation from then on. The holder is granted within 13 cycles
(0.2 us) of the first cycle in which no destination of D is busy, because then
neither admission rule lets anything else in. Two kinds of transfer keep D
busy: counted ones, and unicasts admitted by the idle-link rule.

For the counted transfers, let m be the largest number of words left in any
counted transfer on D. A packet admitted by the short-packet rule has fewer
words than m, so m never grows, and it falls by at least one word each time
every running transfer has moved a word. A running transfer moves at least
one word every 13 core cycles, because its source serves at most 13
transfers in turn and every healthy destination drains faster than that (a
link takes a word every 3.6 core cycles and an Ethernet port every 2.9, and a
spacecraft-computer or control egress has room for the whole packet). For a
link this assumes that the board frees credit at the link's pace while the
router sends to it. The link protocol does not require that. Its stall rule
only catches a credit limit that stands still for 40 us, so a board that
frees one 64-word unit every 39 us stays up while a jumbo frame waits about
1.4 ms for its 36 units, and the bounds below do not hold for it. So
every counted transfer on D has ended after at most C = 2,304 x 13 cycles =
332.8 us. When each source runs one transfer at a time, as in ordinary
traffic and the rate tests, the pace is set by the destination, and C is
93.3 us.

A unicast admitted by the idle-link rule starts only while another
destination of D is busy, so it extends the time during which D has a busy
destination by at most its own transfer, U. In ordinary traffic U is at most
51.8 us, a jumbo into an empty link FIFO (1,411 words in 15.7 us, then 892
words at link pace in 36.1 us), and at worst it is 2,303 x 13 cycles =
332.7 us. The core sees the busy vector a few cycles late at this check,
so an idle admission can still be granted in the first cycles after the
rest of D frees, and it counts as one more admission here. With n such
admissions during the wait, M is granted within
100 + C + n x U + 0.2 us. How large n can be depends on how many links D
holds:

* With no link in D, n is 0, and the bound is 433 us, or 193 us in ordinary
  traffic.
* With one link in D, the other destinations are busy only with counted
  transfers, so every idle admission starts before C, and the last one ends
  within U after it. The bound is 100 + C + U + 0.2 = 766 us, or 245 us in
  ordinary traffic.
* With two or more links in D, an idle admission to one link can start while
  another link of D takes an earlier idle admission, so n is bounded only by
  the traffic.

The last case is the conflict between the 3 us latency and the multicast
wait, and we keep the 3 us. Each link of D then alternates between an
admitted unicast of W words and the drain of its egress FIFO. For W up to
1,411 words the transfer takes W / 90 us and leaves 0.726 W words in the
FIFO, which drain in W / 34 us, so the link is busy for 27% of the time. For
longer packets the transfer takes 15.7 + (W - 1,411) / 24.7 us and the full
FIFO drains in 41.5 us. D is never free together only if the busy fractions
of its links add up to at least one. That needs unicasts of more than 2,048
words (8,192 bytes) with two links in D, and more than 1,536 words (6,144
bytes) with three. With four links or more, 27% per link is enough, and four
Ethernet ports at line rate can send the unicasts needed down to about 25
words (100 bytes). Such traffic must also aim each unicast at a link just as
it goes idle, so we expect it only rarely, but nothing in the router
prevents it, and the multicast then waits without bound.

The top-level test tb_unit_two_link_conflict holds such a pattern with two
links. Ethernet 1 and Ethernet 2 send 9,216-byte unicasts to link 0 and
link 1, each ending 1.5 us after its link goes idle and half a period after
the other link's. A unicast into the empty FIFO keeps its link busy for
52.1 us of every 95 us, so each link is busy 55% of the time, together
110%, and the two were never free at once. Ethernet 0's 1,518-byte multicast
for both links aged 100.5 us after its last byte and took the reservation at
once. The derived wait is then the age limit plus one tenure for every turn
in which the unicasts go on, with no bound of its own. In the test the
multicast held two tenures of exactly 65,536 cycles, taking the reservation
back at once after the first because no other source was aged. After the
second the reservation passed to an aged jumbo of Ethernet 3 for link 0,
whose grant broke the pattern, and the multicast was granted
100.5 + 2 x 728.2 + 97.8 = 1,654.7 us after its last byte, the last term
being Ethernet 3's turn and the drain of the two links. All 31 unicasts of
that time were admitted as fresh and started within 0.803 us of their last
byte, so the 3 us held throughout (make tb-one
TESTS=tb_unit_two_link_conflict at 4f96b2e).

In ordinary traffic the wait is 193.3 + 51.8 n us for n idle admissions. A
candidate that ages while k others hold or wait for the reservation, with k
at most 12, waits for their reservations too, each bounded in the same way.
Behind twelve others that comes to 100 + 13 x 333.0 us = 4.4 ms when no set
has a link, and 100 + 13 x 665.7 us = 8.8 ms when each set has one link.

The tenure follows from the one-link bound. A holder whose set has at most
one link is granted within C + U + 0.2 us = 665.7 us (about 59,900 cycles) of
taking the reservation, or within 705.7 us when a stalled link of its set
takes its 40 us to go down. The tenure of 65,536 cycles (728.2 us) is above
both, so the bounds above are unchanged, and it is a power of two so that
its counter is a plain 16-bit count. A holder in the conflict of two links
or more keeps the reservation for at most the tenure and then waits for its
turn again, so every other aged candidate still meets its bound, with at
most 728.2 us for each such holder ahead of it. Behind twelve of them a candidate whose set has one link is granted
within 100 + 12 x 728.2 + 665.7 us = 9.5 ms, and one whose set has no link
within 9.2 ms.

The starvation is thereby confined to the multicast in the conflict and the
packets ordered behind it, which are its own source's later packets for a
destination of its set and, at an in-order source, every later packet. For
example, a 256-byte multicast of link 2 for {Ethernet 1, Ethernet 2}, aged
while a multicast of Ethernet 0 for {link 0, link 1} holds the reservation
in the conflict, is granted within 100 + 728.2 + 333.0 us = 1.2 ms, where
without the tenure it would wait for ever.

A candidate that is not its source's ageing candidate starts to age only
when the earlier one is granted or dropped, so its wait is that of the
earlier candidate plus its own bound. For example, Ethernet 0's jumbo
unicast for link 4, offered 1 us after the port's jumbo multicast for
{Ethernet 1, link 5} has started to age, can wait 245 us for the multicast
and then about 245 us of its own, about 490 us in all. If the earlier
candidate's set has two links or more and it meets the conflict above, the
later candidate never ages.
A destination that goes down during the wait leaves the set, and a stalled
link adds at most its stall limit (40 us) before it goes down.

A waiting packet of w words holds its source's release pointer, and an
Ethernet ingress buffer holds (11,776 - w - 63) / 31.2 us of line rate
behind it, counting the 63 words that the release steps can hold back.
That is 302 us behind a jumbo packet (9,410 words) and 375 us behind a
15-word packet. Behind a jumbo the ordinary wait fits with up to two idle
admissions (296.9 us) but not with three (348.7 us), nor in the worst cases
of 433 and 766 us, nor behind other reservations. The waiting packet's own
port can then lose frames, which it counts as no room.

Model checking
--------------

The board link protocol and the scheduler's grant pipeline are checked in
Murphi with rumur, at the smallest sizes at which requests collide, by make
model outside CI. The sizes were cut down wherever a run took more than five
minutes on the whole machine, and what they leave out is said here. Each run
now has four threads and a limit of 1,800 s of processor time.

The link model (model/link.m) has two ends, each with a sender and a
receiver, a receive buffer of 3 credit units, frames of 1 or 2 units, 3
symbols in flight per direction, one credit word in flight, 3-bit counts and
one fault (a power cycle or a framing loss). It checks that the receive
buffer never overflows, that every credit word fits the count window, that a
frame is delivered only if every one of its symbols arrived, that nothing
from before a rejoin is delivered after it, that no end meets a symbol its
state does not expect, and that from every state the link can come back up
with both windows full and nothing in flight, which rules out both credit
leaks and deadlock. It leaves out the 8b/10b layer, alignment, deskew, fill
symbols, time (each timer may expire whenever its condition holds), frame
contents (the CRC-32 is taken to catch every damaged frame) and more than one
credit word in flight.

The model decided three rules of doc/link.rst. Each rejected rule is kept
as a variant that must still fail:

==========================================  ======================================
Rule kept                                   Rejected rule and what it breaks
==========================================  ======================================
A credit word's charged count covers only   Counting the open frame as well lets
frames whose end symbol has gone            the receive buffer overflow
The receiver's limit is its last seen       A limit from the units freed alone
charged count plus its free space           loses a lost frame's units for ever
An idle frame cuts a frame left open by a   Waiting for the next start symbol can
lost end symbol                             leave the link unable to recover
==========================================  ======================================

The counterexamples are covered by the link's unit bench (lost start and end
symbols, and a credit word that counts the open frame as a planted bug) and
by tb_r4_start_end_symbols at the top level. With data frames in one
direction and credit words in both, the model passes every check with
163,898 states in 4 s (runs/model_link.md). With data frames both ways, a
2-unit buffer and 2 symbols in flight it passes every check but liveness,
with 8.6 million states in 25 s. Liveness with data both ways did not finish
in five minutes at any size tried, because rumur checks it in a second pass
after the search, so that case is left out.

The scheduler model (model/sched.m) runs the grant pipeline cycle by cycle
with two destinations, packets of 1 or 2 cycles, an age limit of 4 cycles and
at most one new packet per cycle, either with two sources holding two queued
packets each or with three sources holding one each, once more with three
destinations, and once with two sources, one queued packet each and two
links. The highest destinations are links, which stay busy for a drain time
after each transfer, and every source may send fresh unicasts to them. The
model has the per-destination queues, the busy vector with the last grant
bypassed into the check, the per-destination and final round-robin
pointers, the fallback grant, ageing, the reservation with both admission
rules and a port going down. It checks that no destination is granted while
it still has a transfer, that each source's packets reach each destination
in order, that a fresh unicast for an idle link is eligible unless the
holder's whole set is free, and that a watched packet, which may be any
packet, is granted or dropped within a bound, which also rules out deadlock
and livelock. It also checks that the tenure runs out only on a holder whose
set has two links. The model's tenure is 8 cycles, the smallest that passes
that check, and with it the smallest bounds that hold are 15 cycles with two
sources, 15 with three sources and 11 with three destinations, all with one
link, and 10 with two links whose drain (3 cycles) outlasts every transfer
and the cycle from grant to start. One less fails in each
(runs/model_sched.md). With two links and a drain of one cycle, the
multicast waits without bound, which is the conflict derived under Wait
bound. With three sources and two links the watch then leaves out the
multicast in the conflict and any packet of its source queued behind it,
and every other packet meets a bound of 16 cycles (15 fails). Without the
tenure the same run fails a bound of 40 on an aged unicast of the third
source. The model leaves out egress
room (every transfer runs at one word per cycle), the request and pick
stages of the core, the settling cycles after a take-over, the reservation's order
by source number (the model passes it on in ageing order), the 16-word allowance, header reading with queue
overflow and rescan, drops other than an empty set at the grant, and the
crossbar and release. Larger sizes did not finish in five minutes.

The model decided eight rules, and each rejected one is kept as a variant
that must still fail:

==========================================  ======================================
Rule kept                                   Rejected rule and what it breaks
==========================================  ======================================
Every source's oldest candidate ages,       Ageing only multicasts lets two
unicasts too                                sources that take turns with
                                            multicasts starve a third source's
                                            unicast
One round-robin pointer per destination     One shared pointer lets a source that
                                            is granted elsewhere keep another
                                            source off a common destination
A reserved destination admits only          Admitting whatever fits lets short
packets that end before the longest         unicasts keep one destination of the
transfer on the reserved set                set busy at all times
The last grant is bypassed into the         Without it a destination is granted to
next cycle's check                          two transfers
The age limit exceeds the longest           With multicast-only ageing, a shorter
transfer plus the two cycles from a grant   limit lets back-to-back multicasts of
to the start of its transfer                one source reserve their set before it
                                            frees, for ever
The reservation rule uses the longest       Seeing it one cycle late lets short
transfer's remaining words as they are at   unicasts on two destinations keep the
the grant, or allows for its lag            aged candidate waiting for ever
A reserved idle link takes every fresh      One idle admission per link and
unicast while another destination of the    reservation refuses a fresh unicast
set is busy                                 for an idle link with two links in
                                            the set
A holder keeps the reservation for at most  Without the tenure, a multicast in the
its tenure, which exceeds the wait of a     conflict of two links keeps the
holder whose set has one link               reservation and a third source's aged
                                            unicast waits for ever. A tenure one
                                            cycle short runs out on a set with one
                                            link
==========================================  ======================================

The age rule is met by 9,000 cycles against the longest ordinary transfer of
93.3 us. A transfer can take longer when its source shares its read port
with four or more link transfers (4 x 24.7 Mwords/s is more than the port's
90), and a multicast that waits for another multicast's transfer after the
tail of an earlier one also waits longer than that. In both cases a
unicast kept off one of those destinations ages too and holds the
reservation in its turn, so its wait stays within the bound above. The counterexamples are covered by tb_case_rr_per_destination,
tb_case_reservation_starvation and the core's unit bench, which checks every
grant against the busy vector. The rule that every oldest candidate ages is
covered by the core bench case aged_unicast, which fails with multicast-only
ageing, and the allowance for the lag by res_lag, which has not been run
without the allowance (S9 and S7 in doc/design_review.rst). Both pass in
make core-unit on the RTL of b7b9e6f.

Counting idle admissions in the longest transfer held the same bounds in the
model, so the model did not decide that rule. Idle admissions are left out
of the count because the argument under Wait bound needs a longest transfer
that never grows. The latency under idle admission is measured by
tb_r2_latency_b, tb_s1_reserved_long and tb_s1_reserved_late. The multicast
wait with two links in the set has no test.

The model marks a unicast as not fresh when it is a candidate while its link
is not idle. The RTL decides at the packet's header read instead (see
Admission to a reserved destination), which differs only for a unicast that
arrives at an idle link a few cycles before another port's packet takes it.
The model was not run again with that rule.

The turn of a freed destination was checked before its RTL was written, in
runs of its own. In them the lowest sources stand for Ethernet engines and
offer one candidate at a time, the same one while its destinations are free
and otherwise the next one in turn, decided a cycle ahead. The other sources
are in-order ones, which offer only their oldest packet. A new check counts
the grants that take the destination of a watched unicast of a
one-at-a-time source while the unicast is a candidate and the destination is
not reserved. With one such source beside one in-order source, two queued
packets each and two destinations (sched_fair), the unicast is passed over
at most once. With two such sources beside one in-order source, one packet
each (sched_fair_three), it is passed over at most twice. Order, the busy
check, the idle-link check (for the packet that a one-at-a-time source
offers) and the tenure check hold in both, and the smallest watch bound of
sched_fair is 16 cycles, against 15 for sched, because a turn holds the
in-order source back while the Ethernet source comes to offer. The bound of sched_fair_three was only checked at 40. Three
rejected rules are kept as variants that must fail: without the turn the
unicast is passed over twice (sched_fair_no_turns), a turn that only steers
its holder's offer and holds nothing back does no better
(sched_fair_no_hold), and a turn that offers the oldest packet for the
destination, candidate or not, breaks order (sched_fair_jump_any). The
model's turn lasts one cycle, because its offer is decided a cycle ahead,
where the core needs about five cycles and gives 24. These runs leave out an
engine that holds turns for several destinations at once beyond what two
queued packets allow, the core's lag in seeing the waiting queues, an
in-order source's single transfer, and multicast candidates of the
one-at-a-time sources as waiters, which the RTL does not count either.

Mission time
------------

Mission time is 64 bits, 32 bits of seconds and 32 bits of ticks within the
second. It is counted in the control domain, so its resolution is one tick of
20 ns, and the ticks run from 0 to 49,999,999.

The PPS input is synchronized in two stages and acts on its rising edge. At
an edge the ticks return to 0, and the seconds advance by one if the ticks
were at 25,000,000 or above. An edge that comes less than half a second after
the ticks wrapped by themselves therefore belongs to the second that has just
started, and the seconds stay. Without PPS the ticks wrap at 50,000,000 and
the seconds advance. The time follows the PPS edge at the pin within three
control cycles (60 ns).

Writing the seconds load register arms a load. At the next start of a second,
by PPS edge or by wrap, the seconds take the written value instead of
advancing. Reading the seconds register latches the ticks, and the ticks
register returns the latched value, so the pair is read consistently.

The core receives the time through a held-value crossing and stamps it into
words 1 and 2 of each packet when it first reads the header. The stamp lies
between the time the packet's last byte reached the router and the time its
first word left at any egress, and stamps of one source never go backwards.

Port recovery
-------------

The spacecraft power-cycles the processing boards one at a time, so a link
must fail alone and come back alone. A link port goes down for any of these
faults:

=============  ================================================================
Fault          Detection
=============  ================================================================
Clock loss     The receive domain runs a divide-by-16 counter, and its top bit
               toggles every eight receive cycles (32 ns). The side's word
               clock samples it, and the clock is lost after 32 word cycles
               (256 ns) without a toggle.
Framing loss   A deskew slip or lost deskew at once, or no good credit word
               for the silence limit of 16 us (three credit-word periods).
Credit stall   A frame has waited for credit and the credit limit has not
               moved for the stall limit of 40 us (5,000 word cycles).
=============  ================================================================

The stall limit comes from the Ethernet ingress headroom. When a board stops
giving credit, the packets for its link stay in the Ethernet ingress buffers,
and because release is in order they hold back all space behind them. In the
worst alignment above an Ethernet buffer peaks at 10,403 of 11,776 words,
counting the 63 words that the release steps can hold back, so 1,373 words
are left. A port fills them at line rate in 1,373 / 31.25 = 43.9 us, after
which frames for healthy links would be lost. A stall limit of 40 us leaves
3.9 us for the port to go down and the core to start dropping, which takes
about 0.1 us. The release stops no earlier than the stall timer starts,
because the core keeps filling the link's egress FIFO until it is full. A
limit near the 1 ms allowance would lose traffic on healthy links long before
the stalled port went down. The boards must therefore return credit within 40
us whenever the router is waiting for it.

Going down clears the port's bit in the port-up mask, so the port leaves
every multicast set at the next grant. Its egress discards whatever the
crossbar sends it, packets queued for it at the sources are dropped at their
next grant, and every loss is counted (see Counters). Packets already
committed in its own ingress buffer are still delivered.

================================================  =============================
Step                                              Bound
================================================  =============================
Detection, worst fault (credit stall)             40 us
Port-up bit into the core                         0.1 us
Emptying the link egress FIFO (1,024 words)       8.2 us, at the same time
Dropping every packet queued for the port         462 us
Total, fault to port down and flushed             502 us, within 1 ms
================================================  =============================

The link's unit bench measured 0.01 us from going down to the port-up bit low
in the core, and 3.98 us until the egress FIFO was empty with the packet in
flight discarded (doc/link.rst). The flush bound assumes that the core drops
the packets queued for the port at a rate of at least one every four cycles,
counted over all sources together. Queues hold at most 10,384 packets: 4 x
11,776 / 15 = 3,140 in the Ethernet buffers, 6 x 4,608 / 4 = 6,912 in the
link buffers, 2 x 512 / 5 = 204 in the spacecraft-computer buffers and 512 /
4 = 128 in the control buffer. 10,384 x 4 cycles is 462 us. An in-order
engine reads one header at a time and needs about 11 cycles per dropped
packet, so a single link source takes up to 1,152 x 11 cycles = 141 us alone,
but the sources drop in parallel.

Flushing the queue means that every packet routed to the port and not yet
granted is dropped at its grant and counted. The bound above assumes that
each source reaches its packets for the port at once, and two things break
that assumption, so the 1 ms is not shown for them:

* An in-order source reaches a packet only after every older packet of its
  own has been granted. When board link 2 holds a jumbo multicast for
  {Ethernet 1, Ethernet 2} and then a 64-byte packet for link 4, and board 4
  is power-cycled, the small packet is dropped only after the multicast is
  granted, which can take up to 433 us holding the reservation, about 4.4 ms
  behind twelve other reservations, 8.8 ms if their sets each hold one link,
  and without bound in the conflict under Wait bound. At the top level,
  board link 2's 24 packets of 64 bytes for link 4, queued behind its jumbo
  multicast for two busy Ethernet ports, were all dropped 330.4 us after
  link 4 went down (tb_recovery_inorder_flush). Behind a 1,024-byte
  multicast for {link 0, link 1} in that conflict none was dropped while the
  unicasts went on, and all were dropped 1,600.2 us after link 4 went down,
  100 us after the unicasts stopped (tb_recovery_inorder_flush_conflict,
  which fails on the 1 ms). Both figures are from make tb-one at 4b98f75.
* An Ethernet source holds at most two packets per destination in its
  queues. Each drop frees one place, the next packet for the port is filed
  by a rescan step, and rescan steps alternate with steps over new packets,
  so such a source drops at most one packet for the port every two walker
  steps. That rate has not been measured.

The link rejoins by itself as described under Board links, which took
10.7 us after a far-end power cycle in the link's unit bench (doc/link.rst).
Its bit in the port-up mask is set again, and the next packets routed to it
are granted normally. A credit stall is timed from the first cycle in which
a frame waits for credit, so a board that stops freeing space is not stalled
while the router still has credit from it, and its link keeps moving
traffic until then.

An Ethernet port is down only while it is disabled or in reset. A
spacecraft-computer port is down only while it is disabled or in reset.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously (see doc/clocks.rst). The rule that ties them together is that
every dual-clock buffer is one reset unit. A reset on either side is requested
across, both sides report not ready, a packet in flight is cut with an abort
marker, and both sides clear together before either is released. No port
accepts a transfer while the logic behind it is in reset, because an egress
buffer that is not ready takes its port out of the port-up mask, and an
ingress buffer that is not ready makes its port refuse to start a packet.

Settings registers return to their reset values only with the control
domain, whichever domain they sit in, and the tables, the CAM and the
counters keep their contents through every reset but configuration, so a
reset of any other domain clears only traffic state.

================  =============================================================
Domain            What a reset of this domain alone does
================  =============================================================
Core (rst_core)   Clears the scheduler, the crossbar, the header queues and the
                  core side of every buffer, so every buffer in the router
                  empties. Running transfers end, and every link goes down
                  and rejoins with a fresh credit exchange. Frames arriving
                  during the reset are dropped and counted as no room by
                  their ports. The counter unit keeps counting through
                  the reset, so no counter event is lost.
                  A loss of PLL B lock resets the core alone.
Ethernet          Clears the four MACs, frame handlers and receive FIFOs and
(rst_eth)         their ingress and egress buffers. A transfer reading from an
                  Ethernet ingress buffer is cut with an abort at every
                  destination, and a frame on the wire is cut with TX_ER
                  unless its last FCS byte is already in the output register
                  and counted as sent, in which case it ends normally. The
                  ports are down until their buffers are ready again.
Link word, left   Clears links 0 to 2 (or 3 to 5) and their buffers. The links
or right          go down, the boards see them go down, and they rejoin after
(rst_lw_l/r)      the reset. The other side is untouched.
Control           Happens only at power-on or loss of PLL A lock, which resets
(rst_ctrl)        every domain. Settings return to their reset values, and
                  mission time restarts at 0.
Receive domain    Held while its clock is lost. The receive FIFO empties, and
                  a frame in progress is dropped as a receive error.
================  =============================================================

A source engine cuts its running transfers with aborts, and an abort needs
room at its destination, so an engine may still hold its old release pointer
well after the reset handshake of its ingress buffer has finished. The buffer
therefore keeps the release pointer from crossing to the writer after a clear
until the core side's first read, which no engine makes before its own flush
has ended and set the pointer back to 0. Without this, an Ethernet reset while
a jumbo waits for link credit lets the old pointer reach the cleared writer,
and its later return to 0 reads as a wrap of 23,552 words, so the free count
goes negative and the port refuses every frame. On a link, the same case gives
the board a full credit window over packets that have not been read. The
ingress buffer bench reproduces this with a reader that keeps its pointer for
up to 40 us after the reset.

Packets lost inside a buffer that is reset are not counted one by one. A
transfer cut by a reset is counted at its source, and the abort that ends it
makes each egress discard it. A register access that reaches a domain in
reset is not done and gets status 5 (no response).

A register access in the first cycle after a domain's reset ends behaves
normally and sees the kept contents or the reset values. The domain reset
register, the access rules and the outcome of a frame that meets the end of
an Ethernet reset are in doc/interface.rst.

Counters
--------

Every port has 16 counters, and each Ethernet port has four more, so there
are 224. Counter index = port x 16 + cause for causes 0 to 15, and
208 + e x 4 + (cause - 16) for the causes 16 to 19 of Ethernet port e.
Causes 0 to 7 and 16 to 19 come from the port's own unit and their meaning
depends on the port type. Causes 8 to 15 come from the core, mean the same on
every port and are counted at the source port of the packet. Each counter is
32 bits and wraps. A packet that fails several checks is counted once, under its
first failure. Every port raises at most one event per cause per cycle, and
the counter unit loses none of them, however many arrive at once.

.. list-table:: Port causes 0 to 7
   :header-rows: 1
   :widths: 6 22 24 24 24

   * - Cause
     - Ethernet 0-3
     - Board link 4-9
     - Spacecraft computer 10-11
     - Control 12
   * - 0
     - frame committed
     - frame committed
     - space packet committed
     - reply or housekeeping packet committed
   * - 1
     - frame sent
     - frame sent
     - space packet sent
     - telecommand executed
   * - 2
     - FCS error
     - CRC-32 error
     - CRC-16 error
     - telecommand with a nonzero status or a command left out of a full reply
   * - 3
     - length error: below 64 or above 9,216 bytes
     - length error: length field wrong, below 13 or above 9,216 bytes
     - header error: version not 000, not whole words, above 1,012 bytes
     - housekeeping packet sent
   * - 4
     - receive error: RX_ER, or cut by a reset or a lost receive clock
     - frame error: abort received, code error or framing lost inside a frame
     - receive error: stop bit 0 or a byte gap inside a packet
     - telecommand from port 12 discarded
   * - 5
     - no room, not ready or disabled
     - no room: frame beyond its credit, or not ready
     - no room, not ready or disabled
     - no room: reply or housekeeping lost
   * - 6
     - EtherType mismatch
     - egress discard: flushed when the link went down, or dropped in
       the egress buffer
     - egress discard: no room, or not a space packet
     - egress discard: telecommand without room
   * - 7
     - unknown source MAC
     - link down events
     - unknown APID
     - always 0

.. list-table:: Ethernet causes 16 to 19
   :header-rows: 1
   :widths: 8 92

   * - Cause
     - Ethernet 0-3
   * - 16
     - policed: dropped by its bucket (see Policing)
   * - 17
     - egress discard, no room: the egress buffer had no room for the packet
   * - 18
     - egress discard, too long: the packet is too long for a frame
   * - 19
     - egress discard, disabled: the port was disabled while the packet
       waited

The core causes in detail:

=====  ===================  ======================================================
Cause  Name                 Counts one per packet of this source that
=====  ===================  ======================================================
8      granted              was granted to at least one destination
9      no destination       was dropped because no destination was left, for an
                            empty route entry, for size limits, or for ports
                            down at the grant
10     oversize             lost at least one destination to its size limit
11     destination down     lost at least one destination because it was down,
                            disabled or not ready at the grant
12     transfer cut         was cut with an abort because its ingress buffer
                            was reset during the transfer
13     header rescan        overflowed its header queue, so the core read the
                            buffer again for it (not a drop)
14     aged                 reached the age limit as its source's oldest
                            candidate (not a drop)
15     bad length           had a length field that disagreed with its words
                            and was dropped
=====  ===================  ======================================================

Every packet that a port commits ends in exactly one of granted, no
destination and bad length, unless a reset of its ingress buffer flushes it
first. Flushed packets are not counted one by one (see Resets), so once the
buffer is empty cause 0 at the source equals the sum of causes 8, 9 and 15
plus the packets that resets have flushed. Without a reset of the port's own
domain or of the core the sum is exact. Oversize and destination down count
packets that lost a destination, whether or not others were left.

A packet for a port that goes down is counted at its source as destination
down, or, if it was already in the port's egress when the port went down, at
the port as an egress discard. A board link also counts as egress discards
the packets that its egress buffer drops, because a new packet started
before the last one ended or because the buffer had no room. A link frame
that ends in an abort passed on from a cut transfer is counted only at its
source, as transfer cut, and never as sent. An Ethernet egress counts the
packets it drops for lack of room, for a length too long for a frame and
because the port was disabled while they waited under causes 17, 18 and 19.
A packet cut by an abort is counted at its source as transfer cut and
dropped by the Ethernet egress without a count of its own.

The counter unit keeps counting through a core reset, and the Ethernet
ports' events reach it during that reset. A reset of a link word domain
clears the event crossings of its links, so an event of those links that is
still crossing when the reset starts (a few cycles) can be lost.

Budgets
-------

Buffers
~~~~~~~

====================  ======  ========  ======================================
Buffer                Blocks  Words     Sized for
====================  ======  ========  ======================================
Ethernet ingress      23      11,776    five maximum packets (5 x 2,303 =
                                        11,515) and the alignment below
Ethernet egress       5       2,560     one maximum packet (2,303) plus the
                                        start of the next
Link ingress          9       4,608     72 credit units, two maximum packets
Link egress           2       1,024     41 us of link time, cut-through
Spacecraft ingress    1       512       two maximum packets (2 x 256)
Spacecraft egress     1       512       two maximum packets
Control ingress       1       512       two maximum replies
Control egress        1       512       two maximum telecommands
====================  ======  ========  ======================================

With the route and APID tables (two blocks each), the counters (one), the
control port's result memory (one), the control buffers and the mask RAM of
each Ethernet source engine (one each) the router uses 194 of the 208 block
RAMs, which is 93%:
4 x 28 + 6 x 11 + 2 x 2 + 4 + 1 + 1 + 2 + 4 = 194.

In the worst alignment of the rate tests, all four Ethernet ports send a
jumbo to the same link at the same time. The link carries them one after
another. The first transfer fills the 1,024-word link FIFO at the crossbar
rate less the link rate (90 - 24.7 = 65.3 Mwords/s) for 15.7 us, moving
1,411 words, and sends the other 892 at link pace in 36.1 us, so it holds the
link 51.8 us. The others each take 93.3 us. The last in line starts after
51.8 + 2 x 93.3 = 238.4 us and finishes at 331.7 us, and its buffer peaks at
10,340 words as derived under Buffer release. The four ports meet again on
the next link of the rotation only after the first link has finished
(4 x 93.3 = 373.1 us of link time in every 6 x 73.9 = 443.3 us).

Rates
~~~~~

A jumbo frame of 9,216 bytes takes 9,236 byte times on the wire with its
preamble and gap, which is 73.9 us. Its packet is 9,210 bytes, so an Ethernet
port at line rate delivers 9,210 x 8 / 73.9 us = 997 Mb/s of packets, or
31.2 Mwords/s. A minimum frame of 64 bytes takes 84 byte times (672 ns),
which is 1.488 million frames per second, each a 15-word packet.

=====================================  ============================  ============
Figure                                 Arithmetic                    Result
=====================================  ============================  ============
Link load, jumbo frames                4 x 997 / 6 Mb/s              665 Mb/s,
                                                                     83% of 800
Link time, jumbo frames (with CRC,     2 / 3 x 93.3 us per 73.9 us   84%
start, end and credit words)
Link load, minimum frames              4 x 1.488 M x 58 x 8 / 6      460 Mb/s
Link time, minimum frames (17 word     4 / 6 x 1.488 M x 680 ns      67%
times each)
Crossbar port rate                     32 bits x 90 MHz              2.88 Gb/s
Speedup over Ethernet and a link       2.88 / 0.997 and 2.88 / 0.8   2.9 and 3.6
Grants, minimum frames in              4 x 1.488 M                   5.95 M/s,
                                                                     7% of 90 M
Return traffic per Ethernet egress     6 x 480 / 4 Mb/s              720 Mb/s
Shortest return packet that fits       720 x (L + 26) / L <= 1,000   L >= 67 bytes
Return at 256-byte packets             720 x 282 / 256               793 Mb/s
=====================================  ============================  ============

A return packet of L bytes leaves as a frame of L + 6 bytes and adds 20 bytes
of preamble and gap, which is where the 26 comes from. The rate tests
therefore return packets of 256 bytes and more. Each link then carries 83%
outbound while its board returns 480 Mb/s (60%), with credit words inside the
outbound frames (see doc/link.rst).

Below 67 bytes the four Ethernet egress ports, not the links, limit what the
boards can return. The shortest link packet, 13 bytes, leaves Ethernet as a
padded 64-byte frame of 84 byte times, so the four ports take at most 4 x
1.488 million such packets per second, and each of the six links can return
only 4 x 1.488 M x 13 x 8 / 6 = 103 Mb/s of them. The link itself would carry
more. A packet of up to 16 bytes takes four data words, the CRC word and the
start and end symbols, which is 12 symbol times (240 ns), so a link carries
433 Mb/s of 13-byte packets and 480 Mb/s from 15 bytes (494 Mb/s after the
credit words). A link therefore returns 480 Mb/s for every packet size of 67
bytes and more, and with 13-byte packets the ports' frame rate is the limit.

Latency
~~~~~~~

A unicast packet from an Ethernet port to an idle link must start onto the
link within 3 us of its last byte, measured from the last FCS byte at the
RGMII pins to the first start symbol at the LVDS pins. The link egress is
cut-through, so the frame starts as soon as the first word reaches it.

=========================================  ==========  ======  ==============
Step                                       Clock       Cycles  Budget (ns)
=========================================  ==========  ======  ==============
Input registers and receive FIFO           125 MHz     6       48
FCS check, policing, last write, commit    125 MHz     16      128
Committed pointer into the core            90 MHz      4       44
Walker step already under way              90 MHz      24      267
Header read, route lookup, queue           90 MHz      24      267
Offer rotation over the other queues       90 MHz      48      533
Turn of a freed link held by another port  90 MHz      24      267
Request, checks, round-robin picks, grant  90 MHz      8       89
Final pick among the winners               90 MHz      12      133
Buffer read and three crossbar stages      90 MHz      9       100
Egress FIFO write and pointer crossing     125 MHz     5       40
End of the current idle frame              125 MHz     10      80
Encoding, gearing and output               125 MHz     8       64
Total                                                          2,060
=========================================  ==========  ======  ==============

The budget is an allocation for the RTL, to be measured pin to pin by the
latency tests. A frame starts only at the end of an idle frame, which is four
symbol times (comma, credit symbol and the two halves of the credit word), so
the wait for it is at most 80 ns. The scheduler takes a request through a
check stage, two stages of round-robin picks and a safe-set stage before its
final pick grants it, and the final pick grants one of up to 13 winners per
cycle in round-robin order. A granted transfer issues its first word in the
cycle after the grant, ahead of the source's running transfers, or one cycle
later when the walker reads a header then, so the packet does not wait for a
turn at the read port. The total leaves 0.9 us of margin. The latency tests
measured 0.61 to 0.74 us pin to pin on the committed tree at 110fb58, to an
idle link, behind the port's own jumbo and behind 40 queued frames
(doc/design_review.rst), though each of those runs failed a later register
read. The three rows for the walker step under way, the offer rotation and
the final pick were added to the budget after those runs and are worked
from the RTL, not measured, and the policing row grew from 6 to 16 cycles
after them. The turn of a freed link is worked out as well. It holds the
packet back only when its link freed less than 24 cycles before and an
Ethernet source that waits for the link comes before its own, and it ends
after 24 cycles whether that source has taken the link or not. If that
source takes the link, the packet waits for its transfer, which is the case
of two packets that meet at one link, below. The packet's own engine can
also be offering its turns for other freed destinations when the packet
becomes a candidate. Each such turn ends at its grant, about nine cycles
later, or after 24 cycles, and this delay is not in the table, because
nothing bounds how many turns follow one another. A packet that shares its source's read port
with other transfers moves more slowly through the crossbar, but the link
egress is cut-through, so only its first word counts here.

The latency holds while the same port sends other packets to other
destinations, because of the per-destination header queues. It also holds
while an aged multicast reserves the idle link and another destination of
the reserved set is busy, because the packet is then admitted by the
idle-link rule under Admission to a reserved destination, because its
header is read while the link is idle. The multicast's wait is what gives
way, as derived under Wait bound. A walker that is behind with a burst of
its port's headers can read the header only after the link has been taken,
and the packet is then not fresh. That case, and the two cases below, are
not covered.

In the first, the reserved set has no other busy destination. The holder is
then eligible on its whole set and is granted within about 13 cycles, so a
unicast that arrives in that window is in the position of a second packet for
a link that has just been granted, and it waits for the multicast's transfer,
up to 93.3 us. This is one instance of two packets that meet at one idle link.
The requirement does not say which of them the idle link is owed to, and no
rule can meet the 3 us for both when the first is long. Two 9,216-byte
unicasts from Ethernet 0 and Ethernet 3 whose last bytes arrive in the same
cycle take link 4 one after the other, so one starts about 93.3 us late. The
per-destination round robin does not order by arrival, and an in-order engine
reads a header in about 11 cycles against the Ethernet walker's 23, so a
packet that completes slightly later can take the link first. We read the rule
as applying to a packet for a link that is idle, with nothing granted to it or
waiting for it, at the packet's last byte. That reading has not been agreed,
so this case is open.

The second is a conflict between the requirements. Take a 1,518-byte frame
that Ethernet 0 multicasts to {link 4, link 5} while link 5 carries another
port's jumbo, and 1 us later a 64-byte frame of Ethernet 0 for idle link 4.
Order per source and destination keeps the 64-byte packet behind the
multicast at link 4, and the multicast is granted only when link 5 is free
as well. The multicast waits up to 93.3 us for link 5, its 378 words take
4.2 us on the crossbar, and the 64-byte packet's frame starts on link 4 only
after the multicast's frame, 378 / 24.7 = 15.3 us after the multicast
starts, so about 108 us after its last byte. The multicast is not even a
candidate while older packets of its own source for link 5 are queued, so
in general the unicast waits for its source's queued traffic for the
multicast's other destinations, then the multicast's wait under Wait bound,
then the multicast's time on the link, up to 93.3 us for a jumbo. For
example, if Ethernet 0 first sends two jumbo packets for link 5, they take
link 5 from 0 to 186.6 us, the multicast is granted at 186.6 us and the
64-byte packet starts at about 202 us, about 195 us after its last byte
(6.9 us), or about 273 us with a jumbo multicast. No scheduling rule can keep the order, the all-free grant and the 3 us
at once: starting the unicast first breaks the order, and sending the
multicast to link 4 first breaks the all-free grant. All three are
requirements. The design keeps the order and the all-free grant, and this
case is open against the 3 us with the figures above.
