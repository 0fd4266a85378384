#!/usr/bin/env python3
"""Draw a placed or routed nextpnr JSON of rimini_top as a small PNG, one colour per unit."""
import collections
import json
import os
import re
import struct
import sys
import zlib

# each tile takes the colour of the unit with most cells in it
UNITS = [
    (r"^switching\.sched\.", "scheduler", (255, 225, 25)),
    (r"^switching\.xbar\.", "crossbar", (240, 50, 230)),
    (r"^switching\.g_source\[(0|1|2|3)\]\.", "source engines, Ethernet", (70, 240, 240)),
    (r"^switching\.g_source\[", "source engines, other ports", (0, 128, 128)),
    (r"^switching\.", "core, other", (170, 255, 195)),
    (r"^g_link\[(0|1|2)\]\.", "links 0 to 2 (left)", (230, 25, 75)),
    (r"^g_link\[(3|4|5)\]\.", "links 3 to 5 (right)", (245, 130, 48)),
    (r"^g_eth\[", "Ethernet ports", (0, 130, 200)),
    (r"^control\.", "control unit", (60, 180, 75)),
    (r"", "clocks, resets, I/O", (200, 200, 200)),
]
SCALE = 5
BACKGROUND = (24, 24, 24)


def unit_of(name):
    name = name.lstrip("\\~")
    for pattern, label, _ in UNITS:
        if re.search(pattern, name):
            return label
    return UNITS[-1][1]


def png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(c for px in row for c in px) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main(src, dst):
    if not os.path.exists(src):
        sys.exit("placement_png: no placed design " + src)
    design = json.load(open(src))
    module = next(iter(design["modules"].values()))

    # cells per tile and unit
    tiles = collections.defaultdict(collections.Counter)
    rams = set()
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not m:
            continue
        x, y = int(m.group(1)), int(m.group(2))
        tiles[(x, y)][unit_of(name)] += 1
        if cell["type"] == "DP16KD":
            rams.add((x, y))
    if not tiles:
        sys.exit("placement_png: no placed cells in " + src)

    # draw, block RAMs as full squares
    colour = {label: rgb for _, label, rgb in UNITS}
    width = (max(x for x, _ in tiles) + 2) * SCALE
    height = (max(y for _, y in tiles) + 2) * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    count = collections.Counter()
    for (x, y), units in tiles.items():
        label = units.most_common(1)[0][0]
        count[label] += 1
        size = SCALE if (x, y) in rams else SCALE - 1
        for dy in range(size):
            for dx in range(size):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour[label]
    png(dst, width, height, pixels)
    print("%s, %d x %d pixels, %d bytes" % (dst, width, height, os.path.getsize(dst)))
    for _, label, rgb in UNITS:
        if count[label]:
            print("  %-30s #%02x%02x%02x  %5d tiles" % (label, *rgb, count[label]))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py ROUTED_JSON OUT_PNG")
    main(sys.argv[1], sys.argv[2])
