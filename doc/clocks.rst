Clock and reset plan
====================

The router runs from one 25 MHz oscillator. PLL A multiplies it to the 250 MHz
link bit clock, the 125 MHz Ethernet clock and the 50 MHz control clock. PLL B
takes the 50 MHz control clock as its reference and makes the 90 MHz core
clock. The link bit clock reaches each side of the die as an edge clock, and a
CLKDIVF on each side divides it to that side's 125 MHz link word clock. Ten
more clocks arrive from outside, one from each RGMII PHY and one forwarded
clock from each board link. Every clock crossing goes through a synchronizer
from rtl/common or the unit that owns it, and no two of our clocks are treated
as related, even where one PLL makes both.

Clocks
------

============  =========  ============================================  ==============  ==========================================
Clock         Frequency  Source                                        Network         Drives
============  =========  ============================================  ==============  ==========================================
clk_osc_25    25 MHz     oscillator on A24 (URC_GPLL1T_IN)             PLL input only  PLL A
clk_lb_l/r    250 MHz    PLL A CLKOP                                   edge clock      ODDRX2F and CLKDIVF of the side
clk_lw_l/r    125 MHz    CLKDIVF of the side                           global 0 to 7   link logic, link buffers, ODDRX2F SCLK
clk_eth       125 MHz    PLL A CLKOS                                   global 0 to 7   Ethernet MACs, Ethernet buffers, ODDRX1F
clk_ctrl      50 MHz     PLL A CLKOS2                                  global 0 to 7   UARTs, control, register bus, PLL B
clk_core      90 MHz     PLL B CLKOP                                   global 0 to 7   source engines, scheduler, crossbar, tables
eth_rxc[e]    125 MHz    PHY, PCLKT pin of its bank                    global          IDDRX1F, byte FIFO write side
link_rxc[l]   250 MHz    board, PCLKT pin of its side                  global          IDDRX1F, symbol aligner, FIFO write side
============  =========  ============================================  ==============  ==========================================

The design uses 15 of the 16 primary clock networks. In nextpnr only networks
0 to 7 reach general routing, and any clock that drives a block RAM, a PLL
input or logic as data must use one of them. Five clocks do: clk_core,
clk_eth, clk_ctrl and the two link word clocks, because all five clock block
RAMs and clk_ctrl is also the reference of PLL B. The ten receive clocks drive
only IOLOGIC, flip-flops and LUT RAM write ports, so they can take networks 8
to 15.

nextpnr does not steer them there by itself. It hands out networks while it
walks its DCCAs, newest first, and gives a clock with only clock-pin loads the
lowest free network, while a clock with other loads waits for one of 0 to 7
and falls back to general routing when none is left. We therefore instantiate
a DCCA for each receive clock (in link_io and rgmii_io) and none for the five
fabric clocks. nextpnr buffers those five itself, last, so it walks them first
and they take networks 0 to 4. With a DCCA of ours on all fifteen clocks, the
receive clocks took networks 0 to 9 and four of the five fabric clocks were
left on general routing (see the run record on global clock networks).
``make top-globals`` reads a routed log and fails unless fifteen clocks are on
global networks, the five fabric clocks are on 0 to 7, and no edge clock fell
back to general routing.

Every DCCA has its enable tied high. Gating a clock off during reset would
also stop the reset synchronizers that must see it run.

PLL settings
------------

Both PLLs use CLKOP as feedback. The ECP5 EHXPLLL limits are 8 to 400 MHz at
CLKI, 3.125 to 400 MHz at the phase detector, 400 to 800 MHz for the VCO and
3.125 to 400 MHz at an output.

=========================  ===============  ===============
Setting                    PLL A            PLL B
=========================  ===============  ===============
Site                       EHXPLL_UR        placed by nextpnr
CLKI                       25 MHz (A24)     50 MHz (clk_ctrl)
CLKI_DIV                   1                5
Phase detector             25 MHz           10 MHz
CLKFB_DIV                  10               9
VCO                        500 MHz          720 MHz
CLKOP_DIV                  2 (250 MHz)      8 (90 MHz)
CLKOS_DIV                  4 (125 MHz)      off
CLKOS2_DIV                 10 (50 MHz)      off
CLKOP_CPHASE               0                3
=========================  ===============  ===============

PLL A is exactly what ``ecppll -i 25 -o 250 --clkout1 125 --clkout2 50``
gives (Trellis 1.4). For PLL B, ``ecppll -i 50 -o 90`` chooses a 630 MHz VCO
(CLKOP_DIV 7). We keep CLKOP_DIV 8 and a 720 MHz VCO, which the limits above
allow with the same CLKI_DIV and CLKFB_DIV, and take its CLKOP_CPHASE by the
rule ecppll uses for the primary output, (CLKOP_DIV - 1) / 2. Both PLLs carry
ecppll's loop filter attributes (ICP_CURRENT 12, LPF_RESISTOR 8).

The 90 MHz core clock cannot come from PLL A, because 90 MHz does not divide
the 500 MHz VCO that the 250 MHz link bit clock needs. The oscillator on A24
reaches the upper-right PLL over its dedicated input, and nextpnr places PLL A
there because it is the PLL nearest the pin.

Edge clocks and gearing
-----------------------

All nine transmit pairs of a side are in one bank (bank 6 on the left, bank 3
on the right), so each side needs one edge clock and one CLKDIVF.

======================  =========================================  ======================================
Block                   Left side (links 0 to 2)                   Right side (links 3 to 5)
======================  =========================================  ======================================
Edge clock source       PLL A CLKOP through ECLKBRIDGECS           PLL A CLKOP, dedicated corner path
ECLKSYNCB               ECLKI from the bridge, drives bank 6 ECLK  ECLKI from PLL A, drives bank 3 ECLK
CLKDIVF                 DIV 2.0, clk_lw_l                          DIV 2.0, clk_lw_r
Transmit cells          ODDRX2F, ECLK clk_lb_l, SCLK clk_lw_l      ODDRX2F, ECLK clk_lb_r, SCLK clk_lw_r
======================  =========================================  ======================================

PLL A sits in the upper-right corner, so its CLKOP has a dedicated path to the
right-side edge clocks but not to the left. The left side crosses the die
through the edge clock bridge. A trial place and route of this clock
structure alone (PLL A, the bridge, both ECLKSYNCB and CLKDIVF, and ODDRX2F in
banks 6 and 3) routed both edge clocks on dedicated paths, without the
``no route found, general routing will be used`` message that nextpnr prints
when it falls back to fabric routing. Only one bridge is used, which leaves
the second bridge spare.

The x2 gearing needs the CLKDIVF output in phase with the edge clock at every
ODDRX2F of the side. The start sequence below releases the CLKDIVF and
ODDRX2F resets while the edge clock is stopped, so every divider and gearbox
starts on the same edge. Our simulation models keep this relation too: the
CLKDIVF model toggles on the edge clock's rising edge, so the divided clock
rises on the same simulation time step as every second edge clock rise, and a
testbench sees the divided clock with the edge clock's phase.

The receivers run at x1. Each link captures its lanes with IDDRX1F on its own
forwarded clock, and the data pins use DELAYG in the SCLK_ALIGNED mode because
the board sends the clock edge-aligned with the data. RGMII receive uses
IDDRX1F with DELAYG in the SCLK_CENTERED mode, because the PHYs add the 2 ns
clock delay. RGMII transmit uses ODDRX1F on clk_eth, with TXC made by an
ODDRX1F that sends 1 then 0, and the PHY again adds the delay.

Start and reset sequence
------------------------

Every domain has its own active-high reset, asserted asynchronously and
released on its own clock. A reset stays asserted for at least 16 cycles of
the domain's clock after its request goes away, counted in the domain, so a
one-cycle request still gives a full reset.

A domain reset leaves the reset controller on one flip-flop, and the
flip-flops of the domain take it through local copies (reset_copy), so that
no reset net crosses the die. The core and control domains pass one copy, a
unit's own. The Ethernet and link word domains pass two, the port's copy and
one per block inside the port, and the control unit's bridges and the link
register splits take two copies as well. Every flip-flop of a domain
therefore leaves reset in the same cycle: one cycle after the domain reset
for clk_core and clk_ctrl, two cycles after it for clk_eth and the link word
clocks.

========  ========================  ===========================================================
Step      Domain                    Action
========  ========================  ===========================================================
1         none                      Power-on and PLL A lock gate rst_ctrl.
2         clk_ctrl                  rst_ctrl is released 16 cycles after PLL A locks.
3         clk_ctrl                  Each side's ECLKSYNCB is stopped, its CLKDIVF and ODDRX2F
                                    resets are released, and the edge clock is started again.
4         clk_ctrl                  The sequencer waits for PLL B lock.
5         all                       rst_core, rst_eth, rst_lw_l and rst_lw_r are released, each
                                    on its own clock.
========  ========================  ===========================================================

Each step in clk_ctrl waits 16 control cycles. A loss of PLL A lock asserts
every reset at once and stops the edge clocks through the CLKDIVF resets, and
the sequence restarts from step 2 when lock returns. A loss of PLL B lock
asserts rst_core alone.

The control unit can reset the core, Ethernet and link word domains through
its domain reset register (soft_reset_req, in clk_ctrl). A request of any
length holds the domain's request for at least 16 control cycles. The control
domain itself is reset only by power-on and PLL A lock.

A receive domain is held in reset while its clock is lost. A divide-by-16
counter runs on the receive clock, and its top bit is sampled on the local word
clock (clk_lw of the side, or clk_eth). It toggles every eight receive cycles,
so it never looks still at any sampling phase, even with zero frequency
offset. The domain counts as lost after 32 local cycles without a toggle. The
loss holds the receive domain's reset, which is released on the receive clock
once the clock returns. Each port does this for its own receive domain: a link
port in link_rx_clock, which also waits for 64 toggles in a row before the
clock counts as back, and an Ethernet port in eth_rx_capture, which takes the
first toggle.

A link lane takes the reset through two receive-clock flip-flops that have no
reset of their own, because a synchronizer with an asynchronous set forms a
control set of its own, and strict legalisation placed such stages up to 79
rows from their lane. The lane therefore enters reset on the second receive
edge after the word side asserts it. The word side holds it for at least the
64 toggles of the clock's return, or while the link is disabled, so the lane is
reset well before it is released, and its FIFO's read side, reset at once by
the word side, holds the FIFO empty meanwhile.

The two monitors leave a reset of their domain differently. A link monitor
starts from a lost clock and waits for its 64 toggles after every link word
reset. The Ethernet monitor starts with the clock counted as running, so the
receive domain leaves reset one or two receive cycles after the Ethernet
domain, and a frame that starts at the pins in the first cycle after the
reset keeps most of its preamble. A receive clock that is stopped at that
moment is found 32 cycles later, like any other loss. Had it started from a
lost clock, it would hold the receive domain until the first toggle had
crossed, up to ten more cycles, which is long enough for a whole preamble to
pass.

Clock crossings
---------------

The bound is the routed delay that each crossing may have from the source
register to the first synchronizer stage. A Gray code needs less than one
period of the source clock between changes. A held value (cdc_word, reg_cdc)
needs less than the two destination cycles that its request spends in the
synchronizer, because the value is stable from before the request toggles
until the acknowledge returns. nextpnr does not constrain these paths but
prints the worst one of every clock pair. ``make top-crossings`` reads those
lines from a routed log and fails when one is not shorter than both one source
period and two destination periods, which is the tightest bound of any
crossing below, so the worst path of a pair covers every crossing in it.

A level synchronizer must sample a flip-flop of the source clock. Logic
between the two can glitch when two of its inputs change on one source edge,
and the first stage may capture the glitch. ``make top-synchronizers`` finds
every synchronizer stage in the synthesized netlist by its ``async_reg``
attribute and fails when a first stage takes its D from anything but a
flip-flop of another clock, an input pin (an inverter is allowed) or a PLL
lock output. Reset synchronizers, whose crossing is on the asynchronous set,
are listed and not judged.

===============================  ====================  =====================  ===================================================  =============================
Crossing                         From                  To                     Synchronizer                                         Bound on routed delay
===============================  ====================  =====================  ===================================================  =============================
Ingress committed pointer (13)   port clock            clk_core               held value, request and acknowledge (cdc_word)       two destination periods
Ingress release pointer (13)     clk_core              port clock             held value, request and acknowledge (cdc_word)       two destination periods
Egress write pointer (13)        clk_core              port clock             held value, request and acknowledge (cdc_word)       two destination periods
Egress release pointer (13)      port clock            clk_core               held value, request and acknowledge (cdc_word)       two destination periods
Buffer reset handshake (26)      either side           other side             request and acknowledge levels (reset_bridge)        one source period
Receive FIFO pointers (10)       eth_rxc, link_rxc     clk_eth, clk_lw        Gray code both ways (cdc_gray, cdc_sync)             one source period
Receive FIFO data (10)           eth_rxc, link_rxc     clk_eth, clk_lw        LUT RAM read after the pointer crossing              two destination periods
Receive clock sampling (10)      eth_rxc, link_rxc     clk_eth, clk_lw        top bit of a divide-by-16 counter, two stages        one source period
Receive domain reset (10)        clk_eth, clk_lw       eth_rxc, link_rxc      two stages, asynchronous assert for Ethernet         none (a level)
Register bridge (4)              clk_ctrl              core, eth, lw_l, lw_r  held request, toggle handshake (reg_cdc)             two destination periods
Bridge target reset (4)          target domain         clk_ctrl               level, two stages (cdc_sync in reg_cdc)              none (a level)
APID lookup bridge (2)           clk_ctrl              clk_core               held request, toggle handshake (reg_cdc)             two destination periods
Mission time                     clk_ctrl              clk_core               held value, request and acknowledge (cdc_word)       two destination periods
Link counter events (6 x 8)      clk_lw                clk_core               3-bit count per cause in Gray code (cdc_gray)        one source period
Control counter events (22)      clk_ctrl              clk_core               toggle per cause (cdc_pulse)                         one source period
Ethernet events (4 x 11)         clk_eth               clk_core               toggle per cause (cdc_pulse)                         one source period
MAC lookup for egress (4)        clk_eth               clk_core               held request, toggle handshake (eth_mac_lookup)      two destination periods
Ethernet settings reset (4)      clk_ctrl              clk_eth                asynchronous assert, released in clk_eth             none (asynchronous)
Link settings reset (6)          clk_ctrl              clk_lw                 asynchronous assert, released in clk_lw              none (asynchronous)
Link event crossing reset (6)    clk_lw                clk_core               asynchronous assert, released in clk_core            none (asynchronous)
Port up (13)                     clk_core              clk_ctrl               level, two stages (cdc_sync)                         one source period
Link state, port enable          clk_lw, eth, ctrl     clk_core               level, two stages (cdc_sync)                         one source period
Domain reset requests (4)        clk_ctrl              core, eth, lw_l, lw_r  asynchronous assert, released in the domain          none (asynchronous)
PLL lock                         PLL A, PLL B          clk_ctrl               two stages                                           none (asynchronous)
Edge clock start                 clk_ctrl              ECLKSYNCB, CLKDIVF     STOP and RST of the hard blocks                      none (released while stopped)
Pins                             UART, PPS, discretes  clk_ctrl               two stages                                           none (asynchronous)
Pins                             MDIO, PHY interrupt   clk_eth                two stages                                           none (asynchronous)
===============================  ====================  =====================  ===================================================  =============================

The ingress release pointer is not sent after a buffer clear until the core
side has read again, because a source engine still flushing keeps its old
pointer (see Resets in the specification). A block RAM crossing has no
synchronizer: the write and read ports of a DP16KD take different clocks, and
a word is read only after its committed pointer has crossed, several
destination cycles after the write.

A count in brackets is the number of instances. The ports whose clock is not
clk_core are the Ethernet ports (clk_eth), the links (clk_lw of their side)
and the UART and control ports (clk_ctrl). Pulses through cdc_pulse
must be at least three destination cycles apart, which every cause meets
because it fires at most once per packet and a packet takes longer than three
core cycles (33 ns) on every port, 672 ns for a minimum Ethernet frame.

Each spacecraft-computer port sends its eight causes across, and the control
port causes 0 to 5. An Ethernet port sends eleven of its twelve causes
across, causes 0, 2 to 7 and 16 from the receiver and causes 1, 18 and 19
from the transmitter. Cause 17, a packet that the egress buffer drops for lack of
room, is counted in clk_core where it happens. The transmitter drops a packet
too long for a frame after reading it whole, and a packet for a disabled
port after its MAC lookup through the core, so causes 18 and 19 also keep
their pulses more than three core cycles apart. The core end of the Ethernet
crossings has no reset, so events keep reaching the counters through a core
reset, while the crossings of the UART and control ports drop the events
that arrive during one.

The policer of each Ethernet port runs wholly in clk_eth and adds no
crossing. Register accesses reach it through the Ethernet register bridge,
whose acknowledge waits until the policer's sequencer has landed the access,
and its verdict goes to the receiver in the same clock. It takes rst_eth
through a reset copy of its own, which clears its time count, the decision
under way and the sequencer, and after the reset a sweep sets every bucket's
full flag in 33 cycles. Its block RAM and LUT RAMs have no reset, so the
settings, entry buckets and drop counters are kept through every reset.

The crossings give 34 clock pairs, each direction counted apart. Each is
checked by ``make top-crossings`` on its worst path:

===========================================================  =====
Pairs                                                        Count
===========================================================  =====
clk_core with clk_eth, clk_lw_l, clk_lw_r and clk_ctrl       8
clk_ctrl with clk_eth, clk_lw_l and clk_lw_r                 6
eth_rxc[e] with clk_eth                                      8
link_rxc[l] with clk_lw of its side                          12
===========================================================  =====

Verification
------------

``make top-unit`` runs tb/unit/top/tb_clocks_resets.sv in Icarus and in
Verilator on our primitive models. It checks the five generated clock periods
(4, 8, 8, 20 and 11.11 ns), that every rising edge of each link word clock
falls on a rising edge of its edge clock, a link loopback through ODDRX2F and
IDDRX1F with no bit errors on either lane, an RGMII loopback through ODDRX1F
and IDDRX1F with the PHY's 2 ns clock delay, the start order of the domains,
a one-cycle soft reset of the Ethernet domain alone, a 1 ns request to a
domain reset that still holds the domain for 16 cycles, PLL B loss resetting
the core alone, and oscillator loss resetting everything followed by a clean
restart. Both simulators pass. The bench fails when the divider model is
clocked on the wrong edge and when the domain reset stretch is cut to four
cycles.

A place and route of the whole design with the core still a port list (heap
placer, seed 1) put PLL A in EHXPLL_UR, routed both edge clocks on dedicated
paths, and gave the five fabric clocks networks 0 to 4 and the receive clocks
5 to 14, which ``make top-globals`` accepts. The same run did not meet timing
inside the units (link word clocks 58 MHz, clk_eth 98 MHz, link receive clocks
182 to 201 MHz). In that run all 34 clock pairs met their crossing bound
(``make top-crossings``); the tightest was clk_ctrl to clk_eth at 9.33 ns
against 16 ns. The core was still a port list then. Every seed of the
seventh release run (27b1d40, release 1.0) kept all 34 pairs within their
bounds. The release 2 tree, with the policers and the new event crossings,
has no routed run yet, so its crossings have not been checked after
routing.
