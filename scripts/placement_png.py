#!/usr/bin/env python3
"""Draw a placed or routed nextpnr JSON as a small PNG, one colour per top-level instance."""
import json
import re
import struct
import sys
import zlib

PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
           (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
           (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
           (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128)]
SCALE = 5


def group_of(name, depth):
    parts = re.split(r"[.]", name.lstrip("\\"))
    return ".".join(parts[:depth]) if len(parts) > depth else "(top)"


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


def main(src, dst, depth=1):
    design = json.load(open(src))
    module = next(iter(design["modules"].values()))
    placed = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if m:
            placed.append((int(m.group(1)), int(m.group(2)), group_of(name, depth), cell["type"]))
    if not placed:
        sys.exit("placement_png: no placed cells in " + src)
    groups = sorted({g for _, _, g, _ in placed})
    colour = {g: PALETTE[i % len(PALETTE)] for i, g in enumerate(groups)}
    width = (max(x for x, _, _, _ in placed) + 2) * SCALE
    height = (max(y for _, y, _, _ in placed) + 2) * SCALE
    pixels = [[(24, 24, 24)] * width for _ in range(height)]
    for x, y, g, kind in placed:
        size = SCALE if kind in ("DP16KD", "EHXPLLL") else SCALE - 1
        for dy in range(size):
            for dx in range(size):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour[g]
    png(dst, width, height, pixels)
    for g in groups:
        print("%-30s rgb%s" % (g, colour[g]))


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: placement_png.py ROUTED_JSON OUT_PNG [DEPTH]")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) == 4 else 1)
