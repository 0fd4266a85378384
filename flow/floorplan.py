# rimini_top fit check and floorplan, run by nextpnr-ecp5 --pre-place after packing
import collections
import os
import re

exec(open("flow/pnr_walk.py").read())

# The static placer does not stop on a design larger than the device but keeps
# spreading it for a long time, so the fit is checked before placement.
need = collections.Counter()
for pair in each(ctx.cells):
    need[str(pair.second.type)] += 1
have = collections.Counter(str(ctx.getBelType(bel)) for bel in each(ctx.getBels()))
over = ["%s %d of %d" % (kind, need[kind], have[kind]) for kind in sorted(need) if need[kind] > have[kind]]
for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO"):
    print("floorplan: %-13s %6d of %6d" % (kind, need[kind], have[kind]))
if over:
    raise RuntimeError("floorplan: design does not fit the device: " + ", ".join(over))

# Regions on the tile grid (logic at X 2 to 124, Y 2 to 93; Y grows downwards).
# Block RAM rows are at Y 22, 46, 70 and 82. Link pins are on X 0 and X 126
# between Y 38 and 86, the PHYs on Y 0, the UARTs and PPS on Y 95 near X 110.
REGIONS = [
    ("links_left", r"^g_link\[[012]\]\.", (2, 24, 40, 93)),
    ("links_right", r"^g_link\[[345]\]\.", (86, 24, 124, 93)),
    ("ethernet_left", r"^g_eth\[[01]\]\.", (2, 2, 70, 52)),
    ("ethernet_right", r"^g_eth\[[23]\]\.", (56, 2, 124, 52)),
    ("control", r"^control\.", (40, 60, 124, 93)),
    ("switch_centre", r"^switching\.(sched|xbar)\.", (34, 24, 92, 76)),
]
# Regions are set only with FLOORPLAN_REGIONS=1, and they hold logic cells alone,
# because with 91% of the block RAMs in use a hard RAM region can leave no legal site.
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

if os.environ.get("FLOORPLAN_REGIONS", "0") == "1":
    # logic sites per region
    sites = collections.Counter()
    for bel in each(ctx.getBels()):
        if str(ctx.getBelType(bel)) != "TRELLIS_COMB":
            continue
        loc = ctx.getBelLocation(bel)
        for name, _, (x0, y0, x1, y1) in REGIONS:
            if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                sites[name] += 1

    for name, _, (x0, y0, x1, y1) in REGIONS:
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
    placed = collections.Counter()
    for pair in each(ctx.cells):
        cell = pair.second
        if str(cell.type) not in LOGIC or cell.bel is not None and str(cell.bel) != "":
            continue
        cell_name = str(pair.first).lstrip("\\")
        for name, pattern, _ in REGIONS:
            if re.search(pattern, cell_name):
                ctx.constrainCellToRegion(pair.first, name)
                if str(cell.type) == "TRELLIS_COMB":
                    placed[name] += 1
                break

    # a region above 85% of its LUT sites would starve the placer
    for name, _, box in REGIONS:
        fill = placed[name] / max(sites[name], 1)
        print("floorplan: region %-15s %-20s %6d LUT cells in %6d sites (%3.0f%%)"
              % (name, box, placed[name], sites[name], 100 * fill))
        if fill > 0.85:
            raise RuntimeError("floorplan: region %s too full" % name)

# Each domain reset is released by one flip-flop that drives every LSR pin of
# its domain, so with FLOORPLAN_RESETS=1 that flip-flop is kept near the middle
# of the domain's own area instead of wherever the placer leaves it.
RESET_SITES = [
    ("resets.core_reset.held", (58, 42, 68, 52)),
    ("resets.eth_reset.held", (58, 8, 68, 16)),
    ("resets.ctrl_reset.held", (70, 44, 80, 54)),
    ("resets.lw_l_reset.held", (16, 56, 26, 66)),
    ("resets.lw_r_reset.held", (100, 56, 110, 66)),
]

if os.environ.get("FLOORPLAN_RESETS", "0") == "1":
    for prefix, (x0, y0, x1, y1) in RESET_SITES:
        region = "reset_" + prefix.split(".")[1]
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        found = 0
        for pair in each(ctx.cells):
            if str(pair.first).startswith(prefix) and str(pair.second.type) == "TRELLIS_FF":
                ctx.constrainCellToRegion(pair.first, region)
                found += 1
        print("floorplan: %s flip-flops of %s kept in %s" % (found, prefix, (x0, y0, x1, y1)))
        if found == 0:
            raise RuntimeError("floorplan: no reset flip-flop named " + prefix)

# Block RAM sites. With 198 of 208 blocks in use the placer scatters each
# buffer over whatever sites are left, and the logic of the buffer follows
# it across the die. With FLOORPLAN_RAMS=1 every buffer gets a run of
# neighbouring sites: each Ethernet port a band of columns over rows 22 and
# 46 (and two blocks of row 70), the links and the control unit rows 70 and 82
# at the side of their pins.


def ram_plan():
    plan = []

    def put(row, first, names):
        for i, name in enumerate(names):
            plan.append((row, first + i, name))

    # A bank of 2048x9 blocks takes nine bits of the word in each lane, and a
    # 512x36 block all of them. Blocks of one lane sit together, so each data
    # bit stays on fewer sites, and the 512x36 blocks sit among them.
    def lane(buffer, bank, index):
        return "%s.g_bank[%d].g_lane[%d].ram.ram" % (buffer, bank, index)

    def single(buffer, index):
        return "%s.g_block[%d].ram.ram" % (buffer, index)

    for port in range(4):
        band = 13 * port
        ingress = "g_eth[%d].port.ingress" % port
        egress = "g_eth[%d].port.egress" % port
        put(22, band, [lane(ingress, b, 0) for b in range(5)] + [single(ingress, i) for i in range(3)] +
            [lane(ingress, b, 1) for b in (4, 3, 2, 1, 0)])
        put(46, band, [lane(ingress, b, 2) for b in range(5)] + [lane(ingress, b, 3) for b in (2, 1, 0)])
        put(46, band + 8, [lane(egress, 0, 0), lane(egress, 0, 1), single(egress, 0), lane(egress, 0, 2),
                           lane(egress, 0, 3)])
        put(70, band + (11 if port < 2 else 0), [lane(ingress, 3, 3), lane(ingress, 4, 3)])
    for link, (row, first) in enumerate([(70, 0), (82, 0), (82, 11), (70, 41), (82, 41), (82, 30)]):
        ingress = "g_link[%d].port.ingress" % link
        egress = "g_link[%d].port.egress" % link
        put(row, first, [lane(ingress, b, l) for l in (0, 1) for b in (0, 1)] + [single(ingress, 0)] +
            [lane(ingress, b, l) for l in (2, 3) for b in (0, 1)])
        put(row, first + 9, [single(egress, i) for i in range(2)])
    control = ["control.control.ingress", "control.control.egress", "control.g_sc[0].port.ingress",
               "control.g_sc[0].port.egress", "control.g_sc[1].port.ingress", "control.g_sc[1].port.egress"]
    names = [single(c, 0) for c in control] + [
        "control.control.result_mem.0.0", "control.counters.count_mem.0.0", "control.tables.apid_mem.0.0", "control.tables.apid_mem.0.1",
        "control.tables.route_mem.0.0", "control.tables.route_mem.0.1"]
    for i, name in enumerate(names):
        plan.append((82, 22 + i, name) if i < 8 else (70, 30 + i - 8, name))

    # first-lookup masks and first-read stamps of the Ethernet engines, on
    # free sites of row 70 towards the middle of the die, where the engines sit
    for engine, sites in enumerate(((16, 17, 18), (19, 20, 21), (23, 28, 29), (35, 36, 37))):
        for index, block in zip(sites, ("kept_masks", "kept_stamps_low", "kept_stamps_high")):
            plan.append((70, index, "switching.g_source[%d].g_full.engine.%s.ram" % (engine, block)))

    # bucket words of the Ethernet policers, on the free sites of row 70 nearest each port's band
    for port, index in enumerate((13, 22, 34, 38)):
        plan.append((70, index, "g_eth[%d].port.policer.ram.ram" % port))
    return plan


def ram_sites():
    sites = collections.defaultdict(list)
    for bel in each(ctx.getBels()):
        if str(ctx.getBelType(bel)) == "DP16KD":
            loc = ctx.getBelLocation(bel)
            sites[loc.y].append((loc.x, bel))
    for row in sites:
        sites[row].sort()
    return sites


if os.environ.get("FLOORPLAN_RAMS", "0") == "1":
    sites = ram_sites()
    rams = {str(pair.first).lstrip("\\"): pair.first for pair in each(ctx.cells)
            if str(pair.second.type) == "DP16KD"}
    plan = ram_plan()
    taken = set()
    for row, index, name in plan:
        if name not in rams:
            raise RuntimeError("floorplan: no block RAM named " + name)
        if (row, index) in taken:
            raise RuntimeError("floorplan: site %d of row %d given twice" % (index, row))
        taken.add((row, index))
        ctx.bindBel(sites[row][index][1], ctx.cells[rams[name]], STRENGTH_USER)
    if len(plan) != len(rams):
        missing = sorted(set(rams) - {name for _, _, name in plan})
        raise RuntimeError("floorplan: block RAMs without a site: " + ", ".join(missing[:5]))
    print("floorplan: %d block RAMs bound to their sites" % len(plan))

# LUT RAM regions. In full-size runs the placer put CAM entries and egress
# queues 40 to 65 tiles from the logic that reads them, likely because the area
# around the port had no slice left for a LUT RAM. With FLOORPLAN_LUTRAM=1 these
# LUT RAMs and their write cells are held in a small area beside their port's
# block RAMs. Large logic regions are avoided, because their strict legalisation
# did not finish. The engines' LUT RAMs stay free, because where an engine's
# logic lies is not known before placement. Note that the static placer's solver
# ignores regions, and only legalisation and refinement keep a cell in its own.


def lutram_regions():
    sites = ram_sites()
    column = {name: sites[row][index][0] for row, index, name in ram_plan()}

    # a box of the given width centred on the columns of a buffer's blocks
    def around(buffer, width, y0, y1):
        xs = [x for name, x in column.items() if name.startswith(buffer + ".")]
        if not xs:
            raise RuntimeError("floorplan: no block RAM of " + buffer)
        left = max(2, min((min(xs) + max(xs)) // 2 - width // 2, 125 - width))
        return left, y0, left + width - 1, y1

    regions = []
    for port in range(4):
        eth = "g_eth[%d].port" % port
        regions.append((eth + ".cam.entries", around(eth + ".ingress", 14, 24, 33)))
        regions.append((eth + ".egress.queue", around(eth + ".egress", 10, 40, 52)))
    for link in range(6):
        egress = "g_link[%d].port.egress" % link
        row = next(r for r, _, name in ram_plan() if name.startswith(egress + "."))
        regions.append((egress + ".queue", around(egress, 12, row - 5, row + 5)))
    return regions


if os.environ.get("FLOORPLAN_LUTRAM", "0") == "1":
    if os.environ.get("FLOORPLAN_RAMS", "0") != "1":
        raise RuntimeError("floorplan: FLOORPLAN_LUTRAM=1 needs the block RAM plan (FLOORPLAN_RAMS=1)")
    regions = lutram_regions()

    # a tile holds one LUT RAM, so a region's capacity is its write cell sites
    capacity = collections.Counter()
    for bel in each(ctx.getBels()):
        if str(ctx.getBelType(bel)) != "TRELLIS_RAMW":
            continue
        loc = ctx.getBelLocation(bel)
        for prefix, (x0, y0, x1, y1) in regions:
            if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                capacity[prefix] += 1

    for prefix, (x0, y0, x1, y1) in regions:
        name = "lutram_" + re.sub(r"\W+", "_", prefix)
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        rams = 0
        for pair in each(ctx.cells):
            if not str(pair.first).lstrip("\\").startswith(prefix + "."):
                continue
            # the RAM's four LUTs, its write cell and the two LUTs beside that
            cell = pair.second
            kind = str(cell.type)
            mode = str(cell.params["MODE"]) if "MODE" in cell.params else ""
            if kind == "TRELLIS_RAMW" or kind == "TRELLIS_COMB" and mode in ("DPRAM", "RAMW_BLOCK"):
                ctx.constrainCellToRegion(pair.first, name)
                rams += kind == "TRELLIS_RAMW"
        print("floorplan: %-28s %3d LUT RAMs in %s, %4d sites" % (prefix, rams, (x0, y0, x1, y1), capacity[prefix]))
        if rams == 0:
            raise RuntimeError("floorplan: no LUT RAM named " + prefix)
        # the region's slices are shared with free logic, so it keeps room to spare
        if 3 * rams > capacity[prefix]:
            raise RuntimeError("floorplan: LUT RAM region of %s too small" % prefix)
