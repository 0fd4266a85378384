rimini-rtr interface
====================

This is what the router shows at its pins and in its registers. The behaviour
behind it is in doc/specification.rst, the pin and bank plan in doc/pins.rst,
the clocks in doc/clocks.rst and the board link protocol in doc/link.rst.

Pins
----

All 152 pins, their balls and I/O standards are listed in doc/pins.rst. The
names below are the ports of rimini_top, with e = 0 to 3 and l = 0 to 5, and
a name that starts with an underscore continues the one before it (eth0_rxc,
eth0_rx_ctl, eth0_rxd).

==================================  =========  ==============================================
Pins                                Direction  Behaviour
==================================  =========  ==============================================
clk_osc_25                          in         25 MHz oscillator, the reference of every
                                               internal clock
eth{e}_rxc, _rx_ctl, _rxd[3:0]      in         RGMII receive at 1000 Mb/s. rxd[3:0] carries
                                               the low nibble on the rising edge of rxc and
                                               the high nibble on the falling edge. rx_ctl
                                               is RX_DV on the rising edge and RX_DV xor
                                               RX_ER on the falling edge.
eth{e}_txc, _tx_ctl, _txd[3:0]      out        RGMII transmit, the same layout, with TX_EN
                                               and TX_ER in place of RX_DV and RX_ER. txc is
                                               sent edge-aligned, and the PHY adds the 2 ns
                                               delay in both directions.
eth{e}_mdc, eth{e}_mdio             out, io    MDIO master (IEEE 802.3 clause 22), MDC at
                                               2.40 MHz, driven from the MDIO registers.
eth{e}_rst_n                        out        PHY reset, low while the PHY control register
                                               asks for it or the control domain is in reset
                                               (power-on or loss of PLL A lock).
eth{e}_int_n                        in         PHY interrupt, low active, readable in the PHY
                                               control register.
link{l}_rx_clk, _rx_d0, _rx_d1      in         Board link receive, LVDS, 250 MHz forwarded
                                               clock and two lanes at 500 Mb/s (doc/link.rst).
link{l}_tx_clk, _tx_d0, _tx_d1      out        Board link transmit, the same.
sc0_rxd, sc0_txd, sc1_rxd, sc1_txd  in, out    UARTs to the prime (0) and redundant (1)
                                               spacecraft computers, 8N1, idle high.
pps_in                              in         Pulse per second, rising edge active, high for
                                               at least 100 ns.
disc_in[4:0]                        in         Discrete inputs, synchronized in two stages and
                                               read through a register.
disc_out[4:0]                       out        Discrete outputs, driven from a register, low
                                               after reset.
==================================  =========  ==============================================

Register access
---------------

The register space has 65,536 word addresses of 32 bits. The spacecraft
reaches it only through telecommands to the control port (see the
specification). Inside the router, the telecommand decoder and the
housekeeping generator are its only masters, and they never run at the same
time. Units in other clock domains are reached through a request and
acknowledge bridge, so an access takes a few cycles of both domains.

An address that is not listed below is not mapped. A telecommand that touches
an unmapped address, or writes a read-only one, gets status 1 (bad address)
and nothing of that command is done. Bits that a register does not list read
as 0, and writing them has no effect.

Access types:

====  ==========================================================================
RW    read and write
RO    read only
RC    read only, and any write clears it to 0
WS    staged: a write is held and lands with the next commit write, and a read
      returns the committed value
====  ==========================================================================

Register map
------------

============  ====================================================  ============
Range         Block                                                 Words
============  ====================================================  ============
0x0000-00FF   global registers                                      256 (sparse)
0x0200-02DF   counters, index as in the specification               224
0x0400-073F   per-port settings, port p at 0x0400 + p x 0x40        13 x 64
                                                                    (sparse)
0x0800-0FFF   route table, entry i at 0x0800 + i                    2,048
0x1000-17FF   APID table, entry a at 0x1000 + a                     2,048
0x1800-183F   destination MAC table, entry n at 0x1800 + 2n         64
0x1900-19FF   source-MAC CAM, Ethernet port e at 0x1900 + e x 0x40  4 x 64
0x1A00-1DFF   policer, Ethernet port e at 0x1A00 + e x 0x100        4 x 256
                                                                    (sparse)
============  ====================================================  ============

Global registers
~~~~~~~~~~~~~~~~

=============  ===================  ======  ============  =====================================
Address        Name                 Access  Reset         Bits
=============  ===================  ======  ============  =====================================
0x0000         ID                   RO      0x52494D49    ASCII "RIMI"
0x0001         version              RO      0x00020000    [31:16] major, [15:0] minor
0x0002         domain reset         RW      0x0           [0] core, [1] Ethernet, [2] link word
                                                          left, [3] link word right. Writing 1
                                                          starts a reset of that domain and
                                                          writing 0 does nothing. A bit reads 1
                                                          from the write until the domain and
                                                          all its buffers are out of reset.
0x0003         port up              RO      0x0           [12:0] the port-up mask that the
                                                          scheduler uses, bit p for port p
0x0004         discrete inputs      RO      n/a           [4:0] disc_in, [8] pps_in level
0x0005         discrete outputs     RW      0x0           [4:0] disc_out
0x0006         time seconds         RO      0x0           [31:0] mission time seconds. A read
                                                          latches the ticks into 0x0007.
0x0007         time ticks           RO      0x0           [25:0] ticks latched by the last read
                                                          of 0x0006
0x0008         seconds load         RW      0x0           [31:0] seconds for the next start of
                                                          a second. A write arms the load.
0x0009         time status          RO      0x0           [0] PPS present (a rising edge in the
                                                          last 1.5 s), [1] load armed
0x000A         scratch              RW      0x0           [31:0] no effect, for access tests
0x0010-0x001C  reply routing ID     RW      see below     [10:0] routing ID of replies to
                                                          telecommands from port
                                                          address - 0x0010
=============  ===================  ======  ============  =====================================

The reply routing IDs reset to 0, except port 10 to 0x7F1 and port 11 to
0x7F2. The domain reset bits act on the reset controller in doc/clocks.rst,
which holds the domain in reset for at least 16 of its cycles. The control
domain has no reset bit.

Per-port settings
~~~~~~~~~~~~~~~~~

Each port has a block of 64 words at 0x0400 + p x 0x40. Only the offsets of
its own port type are mapped.

Ethernet ports 0 to 3:

======  ==================  ======  ==============  ===========================================
Offset  Name                Access  Reset           Bits
======  ==================  ======  ==============  ===========================================
0x00    control             RW      0x1             [0] enable. A disabled port drops arriving
                                                    frames (no room) and is down as a
                                                    destination.
0x01    station MAC high    WS      0x02000000      [31:0] MAC[47:16], staged
0x02    station MAC low     RW      0x520p          [15:0] MAC[15:0]. A write commits it with
                                                    the staged high word.
0x03    EtherType           RW      0x88B5          [15:0] EtherType accepted on receive and
                                                    sent on transmit
0x05    MDIO command        RW      0x0             [27:26] operation (01 write, 10 read),
                                                    [25:21] PHY address, [20:16] register,
                                                    [15:0] write data. A write starts the
                                                    operation, and one written while busy is
                                                    ignored. Bits 31:28 read 0.
0x06    MDIO status         RO      0x0             [31] busy, [15:0] data of the last read
0x07    PHY control         RW      0x0             [0] PHY reset (eth{e}_rst_n low while 1),
                                                    [8] read only, 1 while eth{e}_int_n is low
======  ==================  ======  ==============  ===========================================

The station MAC resets to 02:00:00:00:52:0p for port p. An MDIO operation
takes 64 MDC cycles, 26.6 us.

Board links, ports 4 to 9:

======  ==================  ======  ==============  ===========================================
Offset  Name                Access  Reset           Bits
======  ==================  ======  ==============  ===========================================
0x00    control             RW      0x1             [0] enable. A disabled link is held down.
0x08    link status         RO      0x0             [1:0] state (0 DOWN, 1 ALIGN, 2 UP),
                                                    [3:2] far end's state from its last good
                                                    credit word, [4] receive clock present,
                                                    [5] lanes aligned and deskewed, [6] up
                                                    in the core,
                                                    [10:8] cause of the last down (0 none,
                                                    1 clock loss, 2 framing loss, 3 credit
                                                    stall, 4 disabled, 5 buffer not ready,
                                                    6 align limit)
0x09    credit status       RO      0x0             [7:0] units the sender may still charge
                                                    (0 when the count is negative),
                                                    [15:8] units charged, [23:16] units
                                                    freed by the receiver (its limit less 72)
======  ==================  ======  ==============  ===========================================

The counts in the credit status are the 8-bit wrapping counts of
doc/link.rst.

Spacecraft-computer ports 10 and 11:

======  ==================  ======  ==============  ===========================================
Offset  Name                Access  Reset           Bits
======  ==================  ======  ==============  ===========================================
0x00    control             RW      0x1             [0] enable. A disabled port ignores its
                                                    receive line and is down as a destination.
0x04    baud divider        RW      434             [15:0] control clock cycles per bit,
                                                    values below 16 taken as 16
======  ==================  ======  ==============  ===========================================

Control port 12:

======  ======================  ======  ==============  =======================================
Offset  Name                    Access  Reset           Bits
======  ======================  ======  ==============  =======================================
0x00    housekeeping control    RW      0x1             [0] housekeeping on
0x01    housekeeping period     RW      1000            [15:0] period in ms, 0 stops it
0x02    housekeeping route ID   RW      0x7F3           [10:0] routing ID of housekeeping
======  ======================  ======  ==============  =======================================

Counters
~~~~~~~~

Counter index n is at address 0x0200 + n, with n = port x 16 + cause for
causes 0 to 15 and n = 208 + e x 4 + (cause - 16) for the causes 16 to 19 of
Ethernet port e. Every counter is RC, 32 bits wide, wraps and reads 0 after
configuration. No reset of any domain clears it. The causes per port type
are tabled in the specification, and the address of a counter follows from
them. For example, FCS errors on Ethernet 2 are counter 2 x 16 + 2 = 34 at
0x0222, packets of link 3 (port 7) that lost a destination because it was
down are counter 7 x 16 + 11 = 123 at 0x027B, and policed frames of
Ethernet 1 are counter 208 + 4 = 212 at 0x02D4.

A housekeeping packet carries all 224 counters in index order after its four
status words, 932 bytes in all (specification, Housekeeping). The control
port reads them 37 indices apart, modulo 224, because each read waits for the
counter's next visit (see Where requests meet) and that order follows the
visits.

Policer
~~~~~~~

Each Ethernet port e has its policer at 0x1A00 + e x 0x100, with n the CAM
entry and b the bucket, both 0 to 31. The settings and their arithmetic are
in the specification. Every word keeps its value through every reset but
configuration, after which it reads 0.

===============  ====================  ======  ====================================================
Address          Name                  Access  Bits
===============  ====================  ======  ====================================================
base + n         entry bucket          RW      [4:0] bucket that polices frames matching CAM entry n
base + 0x40+2b   bucket control        RW      [31] enable, [20:0] rate R in 2^-20 bytes per clk_eth
                                               cycle. A write fills the bucket.
base + 0x41+2b   bucket depth          RW      [18:0] depth D in bytes. A write fills the bucket.
base + 0x80+b    bucket drops          RC      [31:0] frames of this bucket dropped as policed,
                                               wrapping
===============  ====================  ======  ====================================================

For example, to police routing ID 0x123, which CAM entries 4 and 9 of
Ethernet 0 carry, to 10 Mb/s with a depth of 16 KB in bucket 3, software
writes 3 to 0x1A04 and 0x1A09, 16,384 to 0x1A47 and then 0x800028F6
(R = 10,486) to 0x1A46.

Every access goes through the policer's sequencer and completes when it has
landed. A write to the control or depth word of the bucket whose frame is
being decided waits for that decision, at most 73.5 us behind a jumbo frame,
which is within the register bridge's time-out of 4,095 control cycles
(81.9 us). Every other access waits only while the port of the bucket memory
that it needs is taken. No access lands in the two cycles up to a refill or
during a step of the idle scan (four cycles). A read also waits while the
refill reads the memory, up to 23 cycles after the refill, and while a
decision is asked for, which for a 64-byte frame lasts until 29 cycles after
its refill. A write waits while a decision is asked for and written back. An
access that is not held therefore lands within 40 clk_eth cycles (320 ns) of
reaching the policer, against 3 cycles when nothing is in its way.

Tables
~~~~~~

The tables keep their contents through every reset and are zero after
configuration, apart from the default entries in the specification.

==========================  ======  ===============================================================
Table word                  Access  Bits
==========================  ======  ===============================================================
Route entry 0x0800 + i      RW      [12:0] destination mask, bit p for port p, [17:13] destination
                                    MAC index
APID entry 0x1000 + a       RW      [10:0] routing ID, [11] valid
Destination MAC 0x1800+2n   WS      [31:0] MAC[47:16] of entry n, staged
Destination MAC 0x1801+2n   RW      [15:0] MAC[15:0] of entry n. A write commits the entry with
                                    the staged high word.
CAM 0x1900+0x40e+2n         WS      [31:0] MAC[47:16] of entry n of port e, staged
CAM 0x1901+0x40e+2n         RW      [31] valid, [26:16] routing ID, [15:0] MAC[15:0]. A write
                                    commits the entry with the staged high word.
==========================  ======  ===============================================================

A two-word entry changes in one step, so a lookup never sees half of an old
address and half of a new one. A staged word is held beside the table it
belongs to, one per table instance, and the next commit write to that
instance uses it whatever entry it was written for. The destination MAC
table keeps its staged word in the core domain, with no reset, like the
table. Each Ethernet port keeps the staged words of its CAM and of its
station MAC in the Ethernet domain, where they return to 0 only with the
control domain's reset, so a reset of the Ethernet domain between the two
writes keeps the staged word. Software writes the high word and then the low word, which
a write command with N = 2 at the high address does. Reads of either word
return the committed entry.

Where requests meet
-------------------

A lookup, a counter update or a register access can meet another request on
the same entry or resource. The table gives the outcome, or states that the
order is free and which outcomes are allowed. The time of a request at the
pins is the time of its first or last byte, and the time of a register
access is the time its telecommand's last byte reaches the router plus its
place in the telecommand, so a test can keep a distance from the window
where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Route table write while packets with that routing ID are routed
     - The event that decides is the source's first lookup of the packet,
       which the core makes when it first reads the header after the commit
       (within 24 core cycles, 267 ns, of the commit while no rescan runs). A
       write lands in one step, so that lookup returns the old or the new
       entry whole. A packet whose last byte reaches the router after the
       write has completed uses the new entry. A packet whose first word has
       left any egress before the write started used the old one. In between
       the order is free.
   * - Route table write while a packet waits after its lookup
     - The packet keeps the destinations of its first lookup. That holds in
       a header queue, in a transfer, and for a packet that an Ethernet
       source skipped for a full header queue and files on a later rescan,
       which reads the mask kept from the first lookup and does not look the
       route up again. Every packet is thus routed exactly once. An Ethernet
       egress reads the entry's MAC index again for the frame (see the
       specification). A write completed before the packet reaches the
       egress buffer gives the frame the new entry's MAC index, one started
       after the frame's first byte has left does not, and in between the
       order is free.
   * - APID table write while a space packet with that APID arrives
     - The spacecraft-computer port reads the entry once per packet, after
       the packet's primary header is in and before its commit, and the
       routing ID it gets is the one that the route lookup uses. A write
       completed before the packet's first byte is used, one started after
       its last CRC byte is not, and in between the order is free.
   * - Destination MAC table write while an Ethernet egress builds a frame
     - The entry is read once per frame, before its first preamble byte
       leaves. A write committed before the packet's last byte reaches the
       router is used, one that starts after the frame's first byte has left
       is not, and in between the order is free. The address is never a mix.
   * - CAM write while a frame from that source arrives
     - The frame is looked up once, by a search that starts when its source
       address is in and visits the 32 entries in order, one per Ethernet
       cycle (280 ns in all). A write committed before the frame's first
       preamble byte is used, a write started after its last FCS byte is
       not, and in between the order is free. The entry changes in one step.
       Note that two writes that move an address from one entry to another
       can both fall inside one search, which then finds neither and drops
       the frame as an unknown source.
   * - Policer write (entry bucket, bucket control or depth) while frames
       of that port are decided
     - A frame is decided on the entry bucket, settings and state that it
       finds at its refill instant, and its bucket is written back at its
       end. The specification puts the refill instant at most 48 ns after
       byte 47 reaches the pins. The RTL takes 68 to 76 ns, which
       tb_police_delays measures as a listed miss. A control or depth write
       to that bucket is held until the write-back, so a write never
       changes a frame's decision half way, and writes that cannot change
       it (entry buckets, other buckets) land as the bucket memory allows
       (see Policer). A write that has completed before the frame's first
       preamble byte reaches the pins is used for the frame. A write that
       reaches the port after the refill instant (76 ns after byte 47 is at
       the pins, at the latest) is not used for it, and a control or depth
       write to its bucket then lands after the write-back, finds the
       bucket as that frame left it and fills it. In between the order is
       free. The reference model is given the cycle in which each write
       lands.
   * - CAM write while a frame from that source is policed
     - The CAM row above decides which entry the frame matches, and the
       entry bucket of that entry at the refill instant decides its bucket.
       A frame that matches no entry is dropped as an unknown source and
       leaves every bucket as it was.
   * - Bucket drop counter read or clear while its bucket drops frames
     - A drop is counted at its frame's write-back, and the sequencer takes
       one access at a time, so each drop is in the value read or counts
       from zero after the clear, never both and never neither. The port's
       policed counter (cause 16) follows the counter rows below.
   * - EtherType or station MAC write during a frame
     - The value is sampled once per frame, at its start. A frame in
       progress keeps the old value.
   * - Enable bit cleared during a frame
     - Sampled at the start of each frame. A frame in progress completes in
       both directions, and the next one is dropped or not sent. The port
       leaves the port-up mask within 1 us of the write, and packets for it
       are then dropped at their sources.
   * - Counter read while its event happens
     - The counter unit visits each counter once every 224 core cycles
       (2.5 us) and acts on a read or clear at the counter's next visit. A
       read returns every event that arrived before that visit, so an event
       within 2.5 us of the read is in it or not. The value is never torn,
       and no event is lost.
   * - Counter clear (write) while its event happens
     - The clear acts at the counter's next visit. Events before the visit
       go with the old value, and events after it count from zero, so each
       event is counted exactly once, in the discarded value or in the new
       count.
   * - Housekeeping and telecommand reading the same counters
     - They never run at the same time. A housekeeping packet whose build
       time (200 us before the end of its period) comes during a telecommand
       waits for that reply to be committed, and a telecommand that arrives
       during a build or hold waits until the housekeeping packet is
       committed.
   * - Telecommands from both spacecraft computers at once
     - Both are routed to port 12, and the round robin of port 12 grants
       them one after the other, in either order. Each telecommand runs
       whole before the next starts, and their replies leave in the order
       they ran. Writes to the same register by both leave the value of the
       one that ran last, and each reply shows what its own reads saw. The
       control egress holds two maximum telecommands, so both fit even when
       they arrive in the same microsecond. A third that arrives before the
       first has run is discarded and counted (cause 6 of port 12).
   * - Port goes down during a grant
     - Port-up is sampled at the grant. A port that is down in that cycle is
       left out of the set and counted at the source (cause 11), and a port
       that goes down later is in the transfer and its egress discards it
       (for a link, cause 6 of the link). Either way every other destination
       gets the packet exactly once, and the lost copy is counted exactly
       once.
   * - Two sources want the same destination in the same cycle
     - The destination's round-robin pointer decides, and it moves only on
       grants to that destination. The source that did not win is passed
       over at most once by each other source if it waits with the turn
       below (a unicast at the head of an Ethernet queue, or an in-order
       request) and its engine reaches every turn in time. Otherwise its
       wait is bounded by ageing (specification, Wait bound).
   * - Two sources wait for a destination that frees, one of them an
       Ethernet port that is offering another of its packets
     - For 24 core cycles after the free the destination's turn decides: the
       first waiting source at or after its pointer takes it. An Ethernet
       port waits when the head of its queue for the destination is a
       unicast, and an in-order port through its request. A turn that its
       engine does not reach within the 24 cycles lapses, and the
       destination then goes by the ordinary pick. A reserved destination
       has no turn.
   * - Domain reset during a register access to that domain
     - An access that reaches a domain in reset is not done, and its command
       gets status 5 (no response). An access already under way when the
       reset starts is done at most once and never replayed after the reset,
       so a write may or may not have landed. A register of that domain then
       shows its reset value, and a table, CAM or counter keeps a write that
       landed. A read never returns a value from inside the reset.
   * - Access in the first cycle after a domain's reset ends
     - It completes normally, with the reset values or kept contents. The
       domain counts as out of reset for register access once its reset
       has been released and seen in the control domain, two control
       cycles later.
   * - Ethernet reset while a frame is decided
     - The frame is cut and not decided, its bucket is not written back,
       and every bucket is full after the reset. A policer write that has
       not landed when the reset starts ends with status 5 and may or may
       not have landed, as for any domain reset.
   * - Frame at the Ethernet pins as an Ethernet reset ends
     - The Ethernet domain is out of reset once its port flip-flops leave
       it, two clk_eth cycles after rst_eth (see the clock and reset plan). A
       frame whose first preamble byte reaches the pins in the first clk_eth
       cycle after that, or later, is received and checked like any other.
       Its receive side leaves reset one or two receive clock cycles after
       the domain, inside the preamble, and the ingress buffer's reset
       handshake (two crossings each way, at most 13 clk_eth cycles) ends
       before the delimiter that follows seven preamble bytes reaches the
       receiver. A frame whose delimiter reaches the receiver before the
       buffer is ready is refused and counted as no room. A frame whose
       delimiter passed the pins before the receive side left reset is
       dropped without a count.
   * - Telecommand that resets the core
     - The core reset clears the control port's buffers, so the telecommand
       ends with that write. Later commands in it do not run, and no reply is
       sent. Resets of the other domains do not touch the control port, and
       the telecommand goes on.
   * - Reply routing ID written by the telecommand it answers
     - The reply uses the new value, because the register is read when the
       reply is committed.
   * - Seconds load written close to a PPS edge
     - A write completed more than three control cycles before the edge
       takes effect at that edge. Otherwise it takes effect at the next start
       of a second.
   * - Core reset while a space packet is on a UART
     - The frame keeps the length in its primary header, filled out with
       zero bytes, and ends with the complement of its CRC-16, so the
       computer drops it on the CRC and stays in step with the next sync
       marker. Packets behind it in the egress buffer are lost with the
       buffer, and the next packet the core sends after the reset goes out
       whole.
   * - Baud divider written while a byte is on the line
     - The new divider applies from the next start bit. The byte in progress
       keeps the old one.
   * - MDIO command written while an operation runs
     - Ignored. The status register shows busy until the first operation
       ends.
   * - Domain reset while counter events happen
     - The counter unit keeps counting through a core reset, and so do the
       event crossings of the Ethernet and spacecraft-computer ports, whose
       core end has no reset. The control port's crossings drop an event
       that reaches the core while it is in reset. A reset of a link word
       domain can lose an event of its links that is still in the port's
       crossing when the reset starts.
