Interface timing budget
=======================

Every fast interface of the router is source synchronous, so each budget below
compares a clock edge with the data that travels beside it. The RGMII PHYs send
RXC with their 2 ns delay already added, and we capture RXD and RX_CTL with
IDDRX1F on that clock. We send TXC edge-aligned with TXD and TX_CTL from
ODDRX1F on clk_eth, and the PHY adds its 2 ns delay on the way in. Both PHY
delays are a PHY setting that we assume. Each board link forwards a 250 MHz
clock whose edges line up with the bit boundaries of its two 500 Mb/s lanes. We
capture each lane with IDDRX1F on that clock, behind a DELAYG in the
SCLK_ALIGNED mode, and we send with ODDRX2F from the 250 MHz edge clock. MDIO,
the UARTs, PPS and the discretes are slow and are sampled or driven by fabric
flip-flops in clk_eth or clk_ctrl.

A budget takes the window that the sender guarantees, or the unit interval
(UI) when the sender gives no window, and subtracts every contributor on each
side of the sampling point. What is left is the margin, given separately for
the setup side (data arriving late) and the hold side (data leaving early). A
figure marked with an A number is assumed. It comes from a data sheet that the
project does not hold, or from the board, and the table of assumed figures
near the end says what it stands for and where it must be confirmed. The
arithmetic is kept in the tables, so a reader can put in the confirmed figure
and redo it. All figures are in ns unless the unit is given.

Summary
-------

The margins take the delay taps that the RTL sets, 39 on every RGMII input and
50 on every link lane (see Input delay taps).

================  =================  =============================
Interface         Window or UI       Margin
================  =================  =============================
RGMII receive     UI 4.00            setup +0.50, hold +0.50
RGMII transmit    UI 4.00            +0.10 each side
Link receive      UI 2.00            +0.25 rising, +0.20 falling
Link transmit     UI 2.00            +0.25 rising, +0.20 falling
MDIO and MDC      MDC period 416     read setup +84, read hold +8,
                                     write +186, MDC period +15.96
                                     with the oscillator 100 ppm
                                     fast
UARTs             bit 8.68 us        +2.23 us at the stop bit
PPS input         pulse 100 minimum  +70 on the pulse width
Discretes         asynchronous       no timing relation
================  =================  =============================

Every margin above rests on assumed figures. None has been measured on
hardware.

RGMII receive
-------------

The PHY launches RXD and RX_CTL on both edges of its 125 MHz RXC and delays
RXC by 2 ns inside, so at its pins the clock sits near the middle of each
4 ns bit. The window is therefore the PHY's own setup and hold at its pins,
TsetupT and TholdT in the RGMII specification, version 2.0 (its timing table,
for a transmitter with the integrated delay). RXC and the data come from the
same PHY clock, so the PHY's clock jitter moves clock and data together and is
inside those two figures. They hold for each edge, so the duty cycle of RXC
(45% to 55% in the same table) adds nothing of its own.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Contributor
     - Setup side
     - Hold side
     - Figure
   * - PHY output window, TsetupT and TholdT at the PHY pins
     - +1.20
     - +1.20
     - A1
   * - Board skew, RXC against each of RXD[3:0] and RX_CTL
     - -0.10
     - -0.10
     - A3
   * - Clock jitter
     - 0
     - 0
     - common to clock and data, inside A1
   * - Duty-cycle distortion of RXC
     - 0
     - 0
     - per-edge figures, inside A1
   * - Our input setup and hold, GDDRX1_RX.SCLK.Centered
     - -0.60
     - -0.60
     - A4, with the mode's 39 taps
   * - Delay tap
     - 0
     - 0
     - fixed mode, inside A4
   * - Margin as designed
     - **+0.50**
     - **+0.50**
     - 1.20 - 0.10 - 0.60

How the design meets it: each RXC enters on a PCLKT pin of its PHY's bank (Pin
and bank plan, Pins), goes through a DCCA onto a primary clock network and
clocks five IDDRX1F cells, one per RXD pin and one for RX_CTL, in the same
bank. Each data pin passes a DELAYG in the SCLK_CENTERED mode, which is the
data sheet's case for a centred DDR x1 input clocked from a PCLK pin. Q0 takes
the rising edge (low nibble and RX_DV) and Q1 the falling edge (high nibble and
RX_DV xor RX_ER), and both reach the fabric together on the next rising edge,
so the fabric in the receive domain works on full 8 ns cycles. All pins are
LVCMOS25 at 2.5 V with no pull.

If the PHY's delay is off, the clock arrives edge-aligned, the setup side
loses about 2 ns and the budget fails. The spacecraft sets the PHY up through
the MDIO registers (specification, Ethernet ports), so the delay is either
strapped on the board or written then, and in both cases it belongs to this
budget (A1 and A2).

RGMII transmit
--------------

We send TXC edge-aligned, and the PHY's 2 ns delay puts its sampling point in
the middle of each bit. The window is the skew between TXC and data that the
PHY accepts at its pins with its delay on. We take TskewT of the RGMII
specification, version 2.0, which is the skew that a transmitter without its
own delay may have.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Contributor
     - Early data
     - Late data
     - Figure
   * - Skew that the PHY accepts, TskewT
     - +0.50
     - +0.50
     - A2
   * - Our output skew, TXC against data, GDDRX1_TX.SCLK.Aligned (tDIB, tDIA)
     - -0.30
     - -0.30
     - A5
   * - Board skew, TXC against each of TXD[3:0] and TX_CTL
     - -0.10
     - -0.10
     - A3
   * - Clock jitter
     - 0
     - 0
     - TXC and data leave on the same clk_eth edges
   * - Delay tap
     - 0
     - 0
     - no DELAYG on the output path
   * - Margin
     - **+0.10**
     - **+0.10**
     - 0.50 - 0.30 - 0.10

The duty cycle of TXC matters to the PHY, because it takes the high nibble on
the falling edge. TXC is an ODDRX1F that sends 1 while clk_eth is high and 0
while it is low, so its high time is that of clk_eth. PLL A makes clk_eth by
dividing its 500 MHz VCO by 4.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Value
     - Figure
   * - Nominal high time of TXC
     - 4.00
     - half of 8.00
   * - PLL A output duty-cycle error
     - -0.10
     - A6
   * - Output buffer duty-cycle distortion, LVCMOS25 8 mA fast
     - -0.10
     - A7
   * - Shortest high or low time
     - 3.80 (47.5%)
     - 4.00 - 0.10 - 0.10
   * - RGMII minimum at 1000 Mb/s, Duty_G 45% of 8.00
     - 3.60
     - RGMII 2.0 timing table
   * - Margin
     - **+0.20**
     - 3.80 - 3.60

The frequency of TXC is the oscillator's 25 MHz times 5, so its error is the
oscillator's. GTX_CLK must be within 0.01% (IEEE 802.3, clause 35, where
GTX_CLK is defined), which the oscillator must meet (A8). The period jitter
of PLL A (A9) is not budgeted here. It must be confirmed against the PHY's
limit for TXC jitter.

How the design meets it: five ODDRX1F cells on clk_eth drive TXD[3:0] and
TX_CTL, with D0 (low nibble and TX_EN) leaving while clk_eth is high and D1
(high nibble and TX_EN xor TX_ER) while it is low. A sixth ODDRX1F sends TXC
as 1 then 0, so TXC rises with the low nibble and falls with the high one.
All six sit in the PHY's bank, LVCMOS25, 8 mA, fast slew.

Board link receive
------------------

The board sends each lane and its clock from the same edge clock, with the
clock edges on the bit boundaries, so at our pins the UI is 2.00 ns and the
data changes on every clock edge. An aligned interface needs the receiver to
move its sampling point away from the edges. In the ECP5 the DELAYG in the
SCLK_ALIGNED mode does that, and the data sheet then gives, for each clock
edge, the time after the edge by which the data must be valid (tDVA) and the
time after the edge until which it must hold (tDVE). The technical note ECP5
and ECP5-5G High-Speed I/O Interface, section 5.13.2.2 (Receive Aligned
Interface), explains that the data sheet lists these as a fixed time before
and after half a UI, valid at the interface's maximum speed. We take 500 Mb/s
as the maximum of the DDR x1 case (A10), so the figures apply as they stand.

With A10 the data must be stable from 0.60 to 1.40 ns after each clock edge
(half a UI less and more 0.40), so a data edge may lie up to 0.60 ns either
side of its clock edge.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Contributor
     - Rising edge
     - Falling edge
     - Figure
   * - Allowed displacement of a data edge, 1.00 - 0.40
     - +0.60
     - +0.60
     - A10, with the mode's 50 taps
   * - Far-end launch skew, GDDRX2_TX.ECLK.Aligned (tDIA, tDIB)
     - -0.20
     - -0.20
     - A11
   * - LVDS25 output and input buffers
     - 0
     - 0
     - inside A10 and A11, A12
   * - Board skew, clock pair against a lane pair, both boards and connectors
     - -0.10
     - -0.10
     - A13
   * - Forwarded clock jitter not shared by the data
     - -0.05
     - -0.05
     - A14
   * - Duty-cycle distortion of the clock not shared by the data
     - 0
     - -0.05
     - A15, falling-edge samples only
   * - Delay tap
     - 0
     - 0
     - fixed mode, inside A10
   * - Margin as designed, each side
     - **+0.25**
     - **+0.20**
     - 0.60 - 0.20 - 0.10 - 0.05 (- 0.05)

The clock jitter line is small because clock and data leave the board on the
same edges. Only the jitter over the difference between our clock insertion
delay and the lane's own delay is left, since an edge samples a bit that
left a little earlier or later than itself. Which of the two bits of a cycle
a given edge takes does not matter, because the lane aligner finds the
symbol boundary at either bit offset (Board link protocol, Physical layer).
Lane to lane skew is taken up by deskew, which allows three symbol times
(60 ns), so it needs no budget here.

How the design meets it: each link's forwarded clock enters on a PCLKT pin of
its own side and bank, passes a DCCA onto a primary clock network and clocks
an IDDRX1F for each lane. Both lanes are in the clock's bank (banks 7, 6, 2
and 3, Pin and bank plan). Each lane passes a DELAYG in the SCLK_ALIGNED mode,
which is the data sheet's aligned DDR x1 case with the clock on a PCLK pin.
All inputs are LVDS with the 100 ohm termination on the die. Only the input
registers, the aligner and the write side of the symbol FIFO run on the
receive clock.

Board link transmit
-------------------

We send the way the board sends, so the board's receiver sees the budget of
the previous section with our transmitter as the far end. We own both ends
(Board link protocol), and we take the board's receiver to be built like ours.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Contributor
     - Rising edge
     - Falling edge
     - Figure
   * - Allowed displacement at the board's receiver, 1.00 - 0.40
     - +0.60
     - +0.60
     - A10
   * - Our launch skew, clock pair against a lane pair, GDDRX2_TX.ECLK.Aligned
     - -0.20
     - -0.20
     - A11
   * - LVDS25 output buffers
     - 0
     - 0
     - inside A11, A12
   * - Board skew, both boards and connectors
     - -0.10
     - -0.10
     - A13
   * - Clock jitter not shared by the data
     - -0.05
     - -0.05
     - A14
   * - Duty-cycle distortion, our clock buffer against our lane buffers
     - 0
     - -0.05
     - A15
   * - Margin at the board's receiver
     - **+0.25**
     - **+0.20**
     - 0.60 - 0.20 - 0.10 - 0.05 (- 0.05)

The duty cycle of the edge clock is shared by clock and data, because the
forwarded clock is an ODDRX2F like the lanes, driven 1, 0, 1, 0, so it changes
on every edge-clock edge exactly where the lane bits change. The edge-clock
bridge that serves the left side delays the clock and the lanes alike. The
board's margin depends on the delay taps in the board's own bitstream, which
need the same care as ours (Input delay taps).

How the design meets it: each side's 250 MHz edge clock comes from PLL A
through an ECLKSYNCB (the left side through the bridge), and a CLKDIVF of the
same side makes the 125 MHz SCLK. Three ODDRX2F cells per link, two lanes and
the clock, sit on true LVDS A/B pairs of one bank per side (bank 6 on the
left, bank 3 on the right). The CLKDIVF and ODDRX2F resets are released while
the edge clock is stopped, so every gearbox of a side starts on the same edge
(Clock and reset plan, Start and reset sequence).

MDIO and MDC
------------

The MDIO master runs in clk_eth and toggles MDC every 26 cycles, so MDC is
2.40 MHz with 208 ns high and 208 ns low. It changes MDIO in the same clk_eth
cycle as the falling edge of MDC. It takes each of the PHY's bits from a
two-stage synchronizer one clk_eth cycle after the rising edge, through a
registered flag, so the pin is sampled one clk_eth cycle (8 ns) before our
MDC register rises. MDC, MDIO and the output enable are
fabric flip-flops, and their paths to the pins are not constrained (A17).
The limits are those of IEEE 802.3, clause 22: MDC high and low at least
160 ns and its period at least 400 ns (22.2.2.11), MDIO from the station set
up and held 10 ns about the rising edge of MDC, and MDIO from the PHY valid 0
to 300 ns after that edge (22.3.4).

===========================================  ===========================  ==========
Item                                         Arithmetic                   Margin
===========================================  ===========================  ==========
MDC high and low time                        208 - 160                    +48
MDC period                                   416 - 400                    +16
MDC period, oscillator 100 ppm fast (A8)     415.96 - 400                 +15.96
Write setup at the PHY                       208 - 10 (A17) - 2 (A18)     +186
                                             - 10
Write hold at the PHY                        208 - 10 - 2 - 10            +186
Read setup, PHY at its 300 ns limit          416 - 8 - 300 - 2 x 2        +84
                                             (A18) - 10 - 10 (A17)
Read hold, PHY at its 0 ns limit             8 + tCO + tIN, at least      +8
===========================================  ===========================  ==========

The half period is 26 cycles rather than 25, because 25 gives exactly the
400 ns minimum, and an oscillator that runs fast would make it short by the
same fraction (399.96 ns at 100 ppm). At 26 the period keeps 16 ns over the
minimum at any oscillator error within A8, and the Ethernet unit bench
checks every MDC period and level against the clause 22 limits raised by
100 ppm. The turnaround is set by the board's pull-up on MDIO, which must
bring the released line high well within one 208 ns half period.

Spacecraft-computer UARTs
-------------------------

Each receiver passes its line through a two-stage synchronizer in clk_ctrl,
takes a low sample after a high one as the start edge, and then samples at half
the divider and every divider cycles after it. With the reset divider of 434 a
bit is 8.68 us (115,207 baud), and the stop bit is sampled 9.5 bits after the
start edge. The window for every bit is half a bit either side of its sampling
point.

===========================================================  ===========
Contributor                                                  us
===========================================================  ===========
Half a bit                                                   +4.34
Far end 2% off the set rate, 9.5 x 0.02 x 8.68               -1.65
Start edge found to one control cycle                        -0.02
Our rate, 0.006% high, and the oscillator (A8), at 9.5 bits  -0.01
Line edge distortion through the board's transceivers        -0.43 (A19)
Margin at the stop bit                                       **+2.23**
===========================================================  ===========

The one-cycle term grows as the divider shrinks. At the smallest divider of
16 it is one sixteenth of a bit, and with A19 still 5% of a bit the margin is
0.50 - 0.19 - 0.06 - 0.05 = 0.20 bit. A transceiver whose distortion is fixed
in time, not in bits, leaves less at such rates. The transmitter changes
its line on clk_ctrl edges counted by the same divider, so its bit times are
exact to the oscillator. Its LVCMOS33 output (8 mA, slow) adds a few ns,
which is nothing against a bit.

PPS input
---------

PPS is LVCMOS33 with a pull-down, synchronized in two stages in clk_ctrl, and
acts on its rising edge. The ticks return to zero two to three control cycles
after the edge reaches the first flip-flop, 40 to 60 ns, so the time takes
the edge with a resolution of one tick (20 ns) and a fixed delay.

=================================================  =====================  ==========
Item                                               Arithmetic             Margin
=================================================  =====================  ==========
Pulse seen for certain (high at least 100 ns)      100 - 20 - 10 (A20)    +70
Edge to ticks at zero, from the first flip-flop    40 to 60               fixed delay
Edge to ticks at zero, from the pin                40 to 60 + tIN (A17)   see below
=================================================  =====================  ==========

The specification gives 60 ns from the pin (Mission time). The delay from the
pin to the first flip-flop is not constrained and comes on top, up to 10 ns
by A17, so the specification's figure holds only for the part inside
the synchronizer. An edge that rings across the threshold can give two rising
edges 20 or 40 ns apart. The second one zeroes the ticks again and leaves the
seconds as they are, so the time is then late by that much.

Discrete inputs and outputs
---------------------------

The five discrete inputs are synchronized in two stages in clk_ctrl and read
through the discrete input register. They have no timing relation to
anything. A level is seen 40 to 60 ns after it reaches the first flip-flop,
and a pulse shorter than a control cycle (20 ns) can be missed. Because the
register is read by telecommand, only levels that last longer than the
spacecraft's reading interval are seen at all. The five outputs come from
the discrete output register and change together on the clk_ctrl edge after
the write, with a skew between pins of the difference of their unconstrained
paths (A17), which nothing outside relies on. They are low after reset.

Input delay taps
----------------

nextpnr turns a DELAYG's DEL_MODE into a tap count only when the cell has no
DEL_VALUE, and otherwise writes the DEL_VALUE. The top-level synthesis reads
the RTL with read_slang and the Yosys declarations of the ECP5 cells, and
read_slang elaborates the declaration's default, so every DELAYG carries a
DEL_VALUE whether the RTL sets it or not. With the named modes and DEL_VALUE 0
that rgmii_io and link_io first had, all 20 RGMII inputs and 12 board-link lane
inputs were built with zero taps, which leaves the RGMII hold side at
0.50 - 0.98 = -0.48 ns and moves the link sampling point 1.25 ns late, across
the next bit boundary. The RTL therefore now sets DEL_MODE USER_DEFINED with
DEL_VALUE 39 on the RGMII inputs and 50 on the link lanes.

These runs showed it, none of which is kept in the project:

* rgmii_io and link_io at c408a35, read with Yosys 0.69 read_slang and the
  ECP5 cell declarations, as the top-level synthesis reads them, and
  synthesized with synth_ecp5. All five DELAYG cells of rgmii_io
  (SCLK_CENTERED) and both of link_io (SCLK_ALIGNED) have DEL_VALUE 0 in the
  netlist.
* A test design of two inputs, one through a DELAYG in SCLK_ALIGNED on a left
  side LVDS pin (K5) and one through a DELAYG in SCLK_CENTERED on a top bank
  LVCMOS25 pin (E10), each into an IDDRX1F on a DCCA clock, placed and routed
  with nextpnr-ecp5 0.11.1 (--85k, CABGA554, speed 8) and written with
  --textcfg. The IOLOGIC word DELAY.DEL_VALUE read as follows.

=========================================================  =============  ============
Netlist                                                    SCLK_CENTERED  SCLK_ALIGNED
=========================================================  =============  ============
read_slang with the cell declarations, as the project      0              0
read_verilog, no DEL_VALUE on the cell                     39             50
read_slang, DEL_MODE USER_DEFINED, DEL_VALUE 39 and 50     39             50
=========================================================  =============  ============

DEL_MODE USER_DEFINED with DEL_VALUE 39 and 50 is kept by both readers. Those
counts are nextpnr's table for the named modes. Whether they are the counts for which the
data sheet's figures were measured is assumption A16 and must be confirmed
before they are relied on. The simulation model of DELAYG has no delay, so no
testbench can see any of this.

Assumed figures
---------------

=====  ============================  ==================================================  ==================================================
ID     Figure used                   Stands for                                          Confirm in
=====  ============================  ==================================================  ==================================================
A1     TsetupT and TholdT 1.20 ns    The PHY's RGMII receive output, with its RX clock   The PHY's data sheet, RGMII timing table with the
       minimum                       delay on, meets the RGMII 2.0 figures at its pins   internal delay on
A2     TskewT 0.50 ns each way       The PHY, with its TX clock delay on, accepts that   The PHY's data sheet, RGMII transmit input timing
                                     much skew between TXC and data at its pins          with the internal delay on
A3     0.10 ns                       RGMII trace length mismatch, clock against each     The board layout's length report for each PHY
                                     data line, each direction (RGMII 2.0 allows 0.20)
A4     0.60 ns setup, 0.60 ns hold   ECP5 input setup and hold at the pins for           ECP5 and ECP5-5G Family Data Sheet, External
                                     GDDRX1_RX.SCLK.Centered with a PCLK clock pin       Switching Characteristics, generic DDRX1 inputs
                                                                                         with clock and data centred
A5     0.30 ns each way              ECP5 output skew, data against forwarded clock,     Same table, generic DDRX1 outputs with clock and
                                     GDDRX1_TX.SCLK.Aligned (tDIA, tDIB)                 data aligned
A6     0.10 ns                       PLL A output duty-cycle error at an even divider    Same data sheet, sysCLOCK PLL timing table
A7     0.10 ns                       Duty-cycle distortion of an LVCMOS25 output, 8 mA,  Same data sheet, sysI/O buffer switching figures,
                                     fast slew                                           or measured at the pin
A8     100 ppm                       Oscillator frequency error over life and            The oscillator's data sheet
                                     temperature
A9     not budgeted                  PLL A period jitter on TXC, against the PHY's TXC   Same data sheet, sysCLOCK PLL timing table, and
                                     jitter limit                                        the PHY's data sheet
A10    half a UI less and more       ECP5 aligned receive window at the pins,            ECP5 data sheet, External Switching
       0.40 ns (0.60 to 1.40 ns)     GDDRX1_RX.SCLK.Aligned with a PCLK clock pin,       Characteristics, generic DDRX1 inputs with clock
                                     and that 500 Mb/s is that case's maximum            and data aligned (tDVA, tDVE, fMAX)
A11    0.20 ns each way              ECP5 output skew, GDDRX2_TX.ECLK.Aligned (tDIA,     Same table, generic DDRX2 outputs with clock and
                                     tDIB), taken as not growing below its maximum       data aligned. The High-Speed I/O Interface
                                     speed                                               technical note, section 5.13.3, uses 0.16 ns at
                                                                                         400 MHz as an example
A12    0                             The DDR figures of A10 and A11 were measured with   The footnotes of the External Switching
                                     LVDS25 buffers, so no buffer adder applies          Characteristics table and the sysI/O timing
                                                                                         adders table
A13    0.10 ns                       Link skew, clock pair against a lane pair, across   The length reports of both boards and the
                                     both boards and the connectors                      connector or harness data
A14    0.05 ns                       Forwarded clock jitter over the difference of the   Measured, or from the far end's PLL jitter in the
                                     clock and data delays in the receiver               sysCLOCK PLL timing table
A15    0.05 ns                       Duty-cycle distortion of the clock pair that the    Measured at the receiver pins
                                     lane pairs do not share
A16    25 ps a tap, and 39 and 50    The DELAYG step, and that the vendor's tools use    The DELAYG description in the High-Speed I/O
       taps for the modes            nextpnr's tap counts for SCLK_CENTERED and          Interface technical note and the data sheet, and
                                     SCLK_ALIGNED                                        a vendor-tool build or a tap sweep on hardware
A17    10 ns                         Unconstrained fabric path from a flip-flop to a     nextpnr's routed delays for these nets
                                     pin, or from a pin to a flip-flop
A18    2 ns                          MDC and MDIO flight time on the board, each way     The board layout
A19    5% of a bit (0.43 us)         Edge distortion of the UART lines through the       The transceivers' data sheets and the harness
                                     board's line transceivers and harness
A20    10 ns                         Rise time of the PPS input at the pin               The PPS source and the board
=====  ============================  ==================================================  ==================================================

What place and route does not check
-----------------------------------

Besides pins and I/O standards, the LPF gives only clock frequencies, and
nextpnr applies no input or output delay to any port of this design. It times
every register-to-register path inside each clock, hold too with ideal clocks,
so the fabric paths from an IDDRX1F and into an ODDRX1F or ODDRX2F are timed at
the clock's frequency, as far as nextpnr's model of those cells goes. Nothing
at the pins is checked:

* setup and hold from a pin to an IDDRX1F against its forwarded clock, and the
  insertion delay of a receive clock from its PCLKT pin through the DCCA;
* the skew from an ODDRX1F or ODDRX2F to its pin against the forwarded clock,
  and the LVDS25 and LVCMOS25 buffer delays;
* the effect of a DELAYG. nextpnr only writes the tap count, and it gives no
  warning when DEL_VALUE overrides DEL_MODE;
* the phase of each CLKDIVF against its edge clock at the ODDRX2F, which the
  start sequence sets;
* any path between a pin and a fabric flip-flop for MDIO, the UARTs, PPS and
  the discretes. The routed delays of these nets can be read from nextpnr, but
  nothing compares them with a limit.

The fabric side is timed by nextpnr alone. In the seventh release run
(27b1d40, release 1.0) the committed seed 2 and seeds 3 and 4 met every
clock, hold included. No run of the release 2 tree has finished routing yet
(run 24 in its run record), so its fabric paths from the input cells and into
the output cells have not been timed. The RGMII and link loopbacks of the clock and
reset bench run on our behavioural models, whose DELAYG has no delay and
whose DDR cells have no setup or hold, so they show the bit order and the
edges used, not a margin.

What a release must confirm or measure
--------------------------------------

No margin in this document has been measured, and no hardware has been run.
A release needs the following.

* Each assumed figure confirmed in the document named in the table above, and
  every budget redone with it. A budget whose margin is then negative is a
  design change, not a waiver.
* The routed configuration of the release read back to show DELAY.DEL_VALUE
  39 on every RGMII input and 50 on every link lane. `make pnr-taps` does
  this on every routed seed. In place and route runs 13 to 17 (the RTL of
  e25f782, 5b992d9, b1c2440, aa10301 and 156a40a, seeds 1 to 4 each, runs 16
  and 17 being the third and fourth release runs) all 32 delay cells read
  back with these values and none differed. The seventh release run, of
  27b1d40 (release 1.0), read them back on all 32 cells of every seed.
* The PHY's clock delays read back through MDIO after the spacecraft's setup.
* On the board, at temperature and supply corners: TXC against TXD at each
  PHY's pins and TXC's duty cycle, RXC against RXD at our pins, and the
  forwarded clock against each lane at both ends of every link.
* For every link lane, a sweep of DEL_VALUE over its range (one build a step,
  or a DELAYF in a test build) while the link runs and its CRC and code-error
  counters are read, giving the edges of the
  window. The built setting must sit well inside them, and the window must
  be wider than the displacements budgeted above.
* A long error-free run of all four Ethernet ports and all six links at line
  rate on the board, with the counters read at the end.
