Floorplan
=========

The LFE5U-85F is a grid of 126 by 95 tiles. Logic sits at X 2 to 124 and
Y 2 to 93, with Y growing downwards, and the four block RAM rows are at Y 22,
46, 70 and 82, 52 sites each. The frozen pin plan (doc/pins.rst) fixes where
each unit's traffic enters the die: the four RGMII PHYs on the top edge, links
0 to 2 on the left edge and links 3 to 5 on the right, both between Y 38 and 86,
and the UARTs, PPS and discretes on the bottom edge near X 110. The core has no
pins, so it sits in the middle, where the crossbar is nearly the same distance
from every port.

The floorplan is applied by ``flow/floorplan.py``, which nextpnr runs with
``--pre-place`` after packing. It first checks that the packed design fits the
device, because the static placer does not stop on a design that is too large.
Then it binds every block RAM to its site. Logic placement is left to the static
placer.

Block RAM plan
--------------

The design used 198 of the 208 blocks after packing (run 24 in
``runs/pnr_full.md`` at 6134913, and ``make control-sets`` at e010eaa), and
the first-read stamps of the Ethernet engines add eight, which makes 206 by
count of the plan below. With so few spare, the placer would scatter each buffer over whatever sites are
left, and the buffer's logic would follow it across the die. Every buffer
therefore gets a run of neighbouring sites on the side of its pins. Rows 22,
46 and 82 are full, so the blocks that are not port buffers go to free sites
of row 70. Each Ethernet engine keeps the first-lookup mask and the
first-read stamp of every packet that it walks in three blocks (one for the
masks, two for the stamps), and the twelve are bound to sites 16 to 21, 23,
28, 29 and 35 to 37, the free sites nearest the middle, three neighbouring
sites per engine where the row allows. The engines lie well above them, so
each block's write port, read request and read data pass a register in the
engine, and only register-to-register nets cross to the block. The four
blocks of the Ethernet policers, one per port with every bucket word of that
port, are bound to sites 13, 22, 34 and 38, the free sites nearest their
ports' bands. That leaves sites 14 and 15 of row 70 free.

==========================  ====================================  =================================================
Blocks                      Sites                                 Reason
==========================  ====================================  =================================================
Ethernet port n ingress     a band of 13 columns from 13n, rows   under the port's PHY pins, next to the core
(23 blocks)                 22 and 46, and two sites of row 70
Ethernet port n egress      the same band, row 46, columns 8 to   beside the ingress, so the port's read and
(5 blocks)                  12                                    write sides stay in one band
Links 0 to 2                rows 70 and 82 from column 0 and 11   at the left edge beside the lane pins
(9 + 2 blocks each)
Links 3 to 5                rows 70 and 82 from column 30 and 41  the same at the right edge
Control unit (12 blocks)    rows 82 and 70 between the links      beside the UART pins on the bottom edge
Ethernet engine masks and   row 70, sites 16 to 18, 19 to 21,     nearest the engines in the upper middle
stamps (12 blocks)          23, 28 and 29, and 35 to 37
Ethernet port n policer     row 70, sites 13, 22, 34 and 38       nearest the port's band
(1 block)
==========================  ====================================  =================================================

A banked buffer keeps the four blocks of one lane together and puts its
512 x 36 blocks among them, so each data bit reaches fewer sites. The script
stops the run when a block RAM of the plan is missing from the netlist, so a
renamed buffer cannot fall back to the placer's choice unnoticed.

Regions
-------

The script also holds logic regions (links on their sides, the Ethernet ports
over the upper half, the control unit at the bottom, the scheduler and crossbar
in the middle) and reset sites for the five domain reset flip-flops. Neither is
in use. With the regions set, the static placer's strict legalisation of about
78,000 cells had not finished after 15 minutes, and holding the reset
flip-flops in their domains did not move any clock's estimate
(``runs/pnr_full.md``). The placement below comes from the block RAM plan
alone, and the units fall into the areas the regions would have given them.

A third set, off as well, holds only the LUT RAMs of each port's CAM and egress
queue in a small box beside the port's block RAMs (``FLOORPLAN_LUTRAM=1``). Its
first trial was not finished, because strict legalisation of the present tree
had not ended after 106 minutes without any region either
(``runs/lutram_regions.md``).

Control sets
------------

A slice's two flip-flops share their clock, enable and set/reset, and the
eight flip-flops of a tile share the clock and set/reset. When the area around a register of
a small control set is full, the static placer's strict legalisation moves it
to the nearest slice that takes its set, which was 60 to 90 rows away in
several runs. Synthesis therefore turns the enable and synchronous reset of
every set under four flip-flops into logic on D (``runs/control_sets.md``).
On the release 2 tree (``make control-sets`` at e010eaa) that moved 956 sets
and left 19 single-flip-flop sets in the device, each kept apart by its
asynchronous reset: five domain reset copies, the enable and PHY reset
registers of each Ethernet port, and one register of each link port on the
settings reset from the control domain.

The tile rule also decides whether placement ends at all. The static placer
legalises the clusters first (carry chains, LUT RAMs and every LUT with the
flip-flop that it alone drives), and those flip-flops end up in every tile.
It then legalises the single cells in descending order of their names. A
flip-flop of a set that has no member in any tile yet fits only a tile
without flip-flops, and once there is none, the placer searches for it
without end. The control unit's names sort first, so its flush registers
were the ones left over (run 30 in ``runs/pnr_full.md``). Place and route
therefore reads a copy of the netlist in which every flip-flop of a set with
fewer clustered members than one per eight flip-flops carries a leading
``~`` in its name, which sorts after every other name, so these sets are
legalised while free tiles remain (``scripts/legalise_order.py``). On the
size-cut tree that renames about 5,300 flip-flops of 238 sets. Legalisation
then ends within minutes, but it still comes after the clusters, so a renamed
set whose neighbourhood has no free tile left goes to the nearest one, which
put a reset synchronizer of a link and a policer register 30 to 80 tiles from
their logic in run 31.

Once every cell is placed, tiles of those sets have usually filled in beside
the logic, so a step after placement (``flow/pull_flops.py``, nextpnr's
pre-route script) moves each flip-flop that lies more than eight tiles outside
the box around its data neighbours to the nearest free legal site in that box.
The neighbours are the driver of its data and enable inputs and the readers of
its output, leaving out clock and set/reset pins. Where no site is free, a tile
holding one or two flip-flops that can each move three tiles at most is
cleared for it. Only flip-flops that take their data on M move, because DI
comes only from the LUT beside the flip-flop in its slice and the router
cannot reach it from elsewhere. On the placements of seeds 1 and 2 of the
netlist of a059736 it moved 1,358 and 1,392 flip-flops in three passes, and
left 8 and 7 flip-flops more than 20 tiles outside their box, where 249 and
287 had been (run 32 in ``runs/pnr_full.md``).

Placement
---------

``runs/pnr_full_placement.png`` shows the placement of the committed seed, one
pixel block per tile, coloured by unit. The figure in the repository is that of
seed 2 of the twelfth release run (24b9b1b, run 33 in ``runs/pnr_full.md``),
release 2.0. The scheduler sits in the upper middle
with the crossbar below it, the Ethernet source engines spread over the upper
half around them, under the Ethernet ports along the top, the links fill the
lower corners beside their pins, and the control unit takes the bottom middle
above the UARTs. The policer block RAMs sit on row 70 below their ports' bands.

That run met every clock on seeds 2, 3 and 4. Seed 1 missed clk_lw[3] on a
register of link 4's framer that takes its data on DI, which the pull after
placement leaves where legalisation put it, 52 rows from its logic. Release 1.0's placement (27b1d40) had the same layout of units.
