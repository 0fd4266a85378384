# LUT RAM regions beside their ports

Runs 20 to 23 of `runs/pnr_full.md` missed clk_eth, clk_lw[3] and clk_core on LUT RAM reads: the CAM entries of Ethernet port 3, the egress queue of link 4 and the offered-header copy of Ethernet engine 3 were placed 40 to 65 tiles from the logic that addresses and reads them, so the read crossed the die in one cycle. The logic regions for whole units (`FLOORPLAN_REGIONS=1`) are not in use, because their strict legalisation did not finish. This record tries regions for the LUT RAMs alone.

## The option

`FLOORPLAN_LUTRAM=1` (off by default, exported by `flow/pnr.mk`) makes `flow/floorplan.py` hold every cell of the chosen LUT RAMs (the four LUTs in DPRAM mode, the TRELLIS_RAMW write cell and the two LUTs beside it) in a rectangle derived from the block RAM plan of the same script. Each rectangle is centred on the columns of its port's own block RAMs:

| Memory | LUT RAMs | Rows | Width (columns) | RAM sites in the region |
|---|---|---|---|---|
| Ethernet port n, CAM entries | 30 | 24 to 33, between the ingress rows 22 and 46 | 14, centred on the port's ingress band | 140 |
| Ethernet port n, egress queue | 9 | 40 to 52, across row 46 | 10, centred on the port's egress blocks | 120 |
| Link n, egress queue | 9 | 5 rows either side of the egress blocks' row | 12, centred on the egress blocks | 120 |

A tile holds one LUT RAM, so the capacity of a region is its count of TRELLIS_RAMW sites, and the script stops when a region has fewer than three times the sites its LUT RAMs need or when no LUT RAM of a memory is found. It needs the block RAM plan (`FLOORPLAN_RAMS=1`). The engines' LUT RAMs stay free, because where an engine's logic lies is not known before placement. nextpnr's static placer ignores regions while it solves. Only its strict legalisation and the annealing refinement keep a cell inside its own, so a region cell that the solver left far away is moved into the region during legalisation.

`scripts/lutram_distance.py` reads a placed or routed netlist and prints, for every LUT RAM, its tile, the median tile of the cells that read its outputs and of the cells that drive its read address, the Manhattan distance to each, and per memory the count, the median and worst of the larger distance and how many are over 25 tiles. `make pnr-place` now writes it to `lutram.txt`. It exits with an error on a netlist without a placed LUT RAM. It was seen to fail on a placed netlist of a small test design without LUT RAM ("no LUT RAM cell (TRELLIS_COMB in DPRAM mode)"), on a synthesized netlist of several modules, and on a placed netlist with one LUT RAM cell's placement removed, and to pass on the same design with a 16-word LUT RAM.

## Runs

Both runs placed the netlist that the release run on e010eaa synthesized (Yosys, 347 s), which nextpnr packs into 73,711 TRELLIS_COMB cells of 83,640 (88.1%), 51,886 flip-flops, 575 LUT RAMs and 198 block RAMs. Each ran as `make pnr-place` does, with nextpnr-ecp5 called directly under `nice -n 15`:

```
FLOORPLAN_RAMS=1 [FLOORPLAN_LUTRAM=1] nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --lpf constraints/router.lpf --placer static --threads 2 --run flow/place_only.py \
  --seed 2 --json rimini_top.json --write placed.json --log nextpnr.log
```

With the option, the script constrained 210 LUT RAMs (1,470 cells):

```
floorplan: g_eth[3].port.cam.entries     30 LUT RAMs in (99, 24, 112, 33),  140 sites
floorplan: g_eth[3].port.egress.queue     9 LUT RAMs in (110, 40, 119, 52),  120 sites
floorplan: g_link[4].port.egress.queue    9 LUT RAMs in (113, 77, 124, 87),  120 sites
```

Neither run finished placement, so there is no before-and-after figure:

| | Baseline (block RAM plan) | With `FLOORPLAN_LUTRAM=1` |
|---|---|---|
| Started (UTC) | 02:54:38 | 03:10:00 |
| HPWL after the block RAM legalisation step | 372,444 | 446,973 |
| Strict legalisation of 84,429 cells began | 02:59:12 | 03:14:43 |
| Ended | 04:45:50, by a SIGTERM from outside the run, still in strict legalisation (106 minutes in it) | the same (91 minutes in it) |
| Placement time, distances, placed_timing.py | none | none |

The baseline did not finish either, so this tree stalls in strict legalisation without any region, and the trial says nothing about whether the LUT RAM regions add to the stall. The release run on the same commit placed the same netlist beside these runs, at normal priority and without the option: its seed 2 reached the same HPWL as our baseline after block RAM legalisation (372,444.47), so the two are the same placement, and its seeds 1, 2 and 3, which began strict legalisation between 03:00:59 and 03:01:17, were still in it at 04:38 and had ended without a placement by 04:47, when seed 4 alone was left. Only its seed 4 left legalisation within 36 minutes (annealing 474.6 s), with nextpnr's estimates after placement of clk_core 70.19, clk_eth 69.83, clk_lw[0] 69.17 and clk_lw[3] 60.60 MHz. The machine ran at a load of 40 to 45 on 15 cores from 03:10 on, so the times are long for that reason too, but the four release seeds shared that load and only one of them left legalisation.

The option run went a different way from the start: its HPWL after the block RAM legalisation step differs from the baseline's, although the static solver ignores regions. The cause was not looked into. A comparison on one seed is therefore between two different placements, not the same placement with the LUT RAMs moved.

## Not checked

- No placement of either run finished, so the distances, the placement time, `scripts/placed_timing.py` and nextpnr's estimates after placement were not compared, and no second seed was tried. Nothing was routed, and no routed result was expected.
- `scripts/lutram_distance.py` has been run only on the small test design, not on a full-size placed netlist.
- Where the readers of each memory sit in a finished placement of this tree was not seen, so the rows and widths of the regions are chosen from the block RAM plan and the misses of runs 20 to 23 alone. A region that is not where the port's logic lies would pull the logic, or leave the read as long as before.
- The capacity rule counts write cell sites only. It does not check that the region's slices are free of logic of other control sets, which strict legalisation also needs.
- The engines' LUT RAMs (desc_offer among them), which set clk_core in runs 20, 21 and 23, are not constrained.
- The option stays off. Whether strict legalisation of this tree finishes at all, with or without regions, is the first thing to settle.
