#!/usr/bin/env python3
"""Distance of each LUT RAM from the logic around it, in a placed nextpnr-ecp5 netlist.

Usage: lutram_distance.py PLACED_JSON [--over TILES] [--summary]

A LUT RAM (TRELLIS_DPR16X4) is packed into four TRELLIS_COMB cells in DPRAM
mode, named RAM$DPRAM_COMB0 to 3, and the write cell RAM$RAMW_SLICE. For each
LUT RAM it prints its tile, the median tile of the cells that read its outputs
and of the cells that drive its read address, and the Manhattan distance in
tiles from the RAM to each of the two. The distance of a RAM is the larger of
the two, because a read crosses both in one cycle. The summary groups the RAMs
by memory (the name without its word and bit indices). It exits non-zero when
the netlist cannot be read or holds no placed LUT RAM, or when a LUT RAM is
unplaced or has neither readers nor an address.
"""

import argparse
import collections
import json
import re
import statistics
import sys

BEL_RE = re.compile(r"X(\d+)/Y(\d+)/")
PART_RE = re.compile(r"^(.*)\$(DPRAM_COMB\d|RAMW_SLICE)$")
ADDRESS = ("A", "B", "C", "D")
CLOCKS = ("CLK", "WCK", "CLKA", "CLKB")


def parse_args():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("placed")
    ap.add_argument("--over", type=int, default=25, help="distance counted as far, in tiles")
    ap.add_argument("--summary", action="store_true", help="print the groups only")
    return ap.parse_args()


def fail(message):
    print("error: " + message, file=sys.stderr)
    sys.exit(2)


def tile(cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    m = BEL_RE.match(bel or "")
    return (int(m.group(1)), int(m.group(2))) if m else None


def median_tile(tiles):
    if not tiles:
        return None
    return (statistics.median_low(x for x, _ in tiles), statistics.median_low(y for _, y in tiles))


def distance(a, b):
    if a is None or b is None:
        return None
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def group_of(ram):
    # word and bit indices of a memory split into several LUT RAMs
    return re.sub(r"(\.\d+)+$", "", ram)


def main():
    args = parse_args()
    try:
        with open(args.placed) as f:
            data = json.load(f)
    except (OSError, ValueError) as err:
        fail(f"cannot read {args.placed}: {err}")
    modules = data.get("modules", {})
    if len(modules) != 1:
        fail(f"expected one module in {args.placed}, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]

    # drivers and loads of every net bit
    drivers = {}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for b in bits:
                if not isinstance(b, int):
                    continue
                if directions.get(port) == "output":
                    drivers[b] = name
                elif port not in CLOCKS:
                    loads[b].append(name)

    # LUT RAMs and their cells
    parts = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
            m = PART_RE.match(name)
            parts[m.group(1) if m else name].append(name)
    if not parts:
        fail(f"no LUT RAM cell (TRELLIS_COMB in DPRAM mode) in {args.placed}")
    unplaced = [name for names in parts.values() for name in names if tile(cells[name]) is None]
    if unplaced:
        fail(f"{len(unplaced)} LUT RAM cells unplaced in {args.placed}, first {unplaced[0]}")

    rows = []
    for ram in sorted(parts):
        readers, address = set(), set()
        for name in parts[ram]:
            connections = cells[name]["connections"]
            for b in connections.get("F", []):
                if isinstance(b, int):
                    readers.update(n for n in loads.get(b, []) if not n.startswith(ram + "$"))
            for pin in ADDRESS:
                for b in connections.get(pin, []):
                    if isinstance(b, int) and b in drivers and not drivers[b].startswith(ram + "$"):
                        address.add(drivers[b])
        at = tile(cells[parts[ram][0]])
        read_at = median_tile([t for t in map(tile, (cells[n] for n in readers)) if t])
        address_at = median_tile([t for t in map(tile, (cells[n] for n in address)) if t])
        legs = [d for d in (distance(at, read_at), distance(at, address_at)) if d is not None]
        if not legs:
            fail(f"LUT RAM {ram} has neither placed readers nor a placed read address")
        rows.append((ram, at, read_at, address_at, distance(at, read_at), distance(at, address_at), max(legs)))

    def place(t):
        return f"X{t[0]:3d} Y{t[1]:3d}" if t else "   -    "

    def number(d):
        return f"{d:4d}" if d is not None else "   -"

    if not args.summary:
        print(f"{'LUT RAM':70s} {'tile':9s} {'readers':9s} {'address':9s} {'read':>4s} {'addr':>4s} {'dist':>4s}")
        for ram, at, read_at, address_at, read_d, address_d, worst in rows:
            print(f"{ram[:70]:70s} {place(at)} {place(read_at)} {place(address_at)} "
                  f"{number(read_d)} {number(address_d)} {worst:4d}")
        print()

    groups = collections.defaultdict(list)
    for row in rows:
        groups[group_of(row[0])].append(row[6])
    print(f"{'group':60s} {'count':>5s} {'median':>6s} {'worst':>5s} {'over ' + str(args.over):>7s}")
    for name in sorted(groups):
        d = groups[name]
        print(f"{name[:60]:60s} {len(d):5d} {statistics.median(d):6.1f} {max(d):5d} "
              f"{sum(1 for x in d if x > args.over):7d}")
    everything = [row[6] for row in rows]
    print(f"{'all':60s} {len(everything):5d} {statistics.median(everything):6.1f} {max(everything):5d} "
          f"{sum(1 for x in everything if x > args.over):7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
