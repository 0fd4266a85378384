#!/usr/bin/env python3
"""Rename the flip-flops of thinly anchored control sets so that nextpnr legalises them first."""

# nextpnr's static placer legalises the clusters first and then the single
# cells, in descending order of their names, which it reads in sorted order.
# A flip-flop fits only a tile whose other flip-flops share its clock and LSR,
# and once every tile holds a flip-flop, a set with no member placed yet has
# nowhere to go and legalisation never ends (runs/pnr_full.md). A set is
# anchored by its flip-flops that form a cluster with the LUT that drives
# them, one tile of eight flip-flops each. The members of a set with fewer
# anchors than it needs tiles get a name that sorts after every other, so
# they are legalised while tiles without flip-flops are left.

import argparse
import collections
import json
import sys

from control_sets import NetlistError, control_set

TILE_FLIP_FLOPS = 8
FIRST = "~"


def tile_set(cell, name):
    """The part of a flip-flop's control set that the whole tile shares (the enable is per slice)."""
    full = control_set(cell, name)
    return (full.clock, full.clock_mux, full.lsr, full.lsr_mux, full.mode)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("output", help="the netlist with the flip-flops renamed")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        cells = design["modules"][args.top]["cells"]
    except (OSError, ValueError, KeyError) as error:
        print(f"legalise_order: cannot read {args.top} from {args.netlist}: {error}", file=sys.stderr)
        return 2

    readers = collections.Counter()
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            output = cell["port_directions"].get(port) == "output"
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if output:
                    driver[bit] = cell["type"]
                else:
                    readers[bit] += 1

    members = collections.defaultdict(list)
    anchors = collections.Counter()
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        try:
            key = tile_set(cell, name)
        except NetlistError as error:
            print(f"legalise_order: {error}", file=sys.stderr)
            return 2
        members[key].append(name)
        data = cell["connections"]["DI"][0]
        if not isinstance(data, str) and driver.get(data) == "LUT4" and readers[data] == 1:
            anchors[key] += 1
    if not members:
        print(f"legalise_order: {args.netlist} holds no TRELLIS_FF", file=sys.stderr)
        return 2

    moved = []
    sets = 0
    for key, names in members.items():
        if anchors[key] * TILE_FLIP_FLOPS < len(names):
            moved.extend(names)
            sets += 1
    if any(name.startswith(FIRST) for name in cells):
        print(f"legalise_order: {args.netlist} already has names starting with {FIRST}", file=sys.stderr)
        return 2
    first = set(moved)
    design["modules"][args.top]["cells"] = {
        (FIRST + name if name in first else name): cell for name, cell in cells.items()}

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"legalise_order: {len(members)} control sets, {sets} thinly anchored, {len(moved)} flip-flops legalised first")
    return 0


if __name__ == "__main__":
    sys.exit(main())
