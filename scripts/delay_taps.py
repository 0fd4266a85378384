#!/usr/bin/env python3
"""Input delay taps read back from a routed nextpnr text configuration, by package pin and port.

Every IOLOGIC DEL_VALUE word of the configuration is mapped to its pin through the Trellis
package data and to its port through the LPF. With --expect PATTERN=TAPS (repeatable) every
port matching the regular expression must read exactly that many taps, and every non-zero
word must belong to a port that some pattern names.
"""

import argparse
import json
import os
import re
import sys

PACKAGE = "CABGA554"


def load_pins(iodb_path):
    with open(iodb_path) as handle:
        pins = json.load(handle)["packages"][PACKAGE]
    return {(site["row"], site["col"], site["pio"]): name for name, site in pins.items()}


def load_ports(lpf_path):
    ports = {}
    with open(lpf_path) as handle:
        for line in handle:
            match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', line)
            if match:
                ports[match.group(2)] = match.group(1)
    return ports


def read_taps(config_path):
    """(tile, IOLOGIC letter, taps) for every DEL_VALUE word."""
    words = []
    tile = None
    with open(config_path) as handle:
        for line in handle:
            if line.startswith(".tile "):
                tile = line.split()[1]
            elif "DELAY.DEL_VALUE" in line:
                match = re.match(r"word: IOLOGIC([A-D])\.DELAY\.DEL_VALUE ([01]+)$", line.strip())
                if not match or tile is None:
                    sys.exit(f"unparsed line in {config_path}: {line.strip()}")
                words.append((tile, match.group(1), int(match.group(2), 2)))
    return words


def locate(tile, letter, pins, max_row, max_col):
    """The pin of one IOLOGIC. Top and bottom tiles pair with the PIO of their column or the
    one before; side tiles belong to the PIO group of their row or one of the two before."""
    match = re.match(r"MIB_R(\d+)C(\d+):PIC([LRTB])", tile)
    if not match:
        sys.exit(f"unknown I/O tile {tile}")
    row, col, side = int(match.group(1)), int(match.group(2)), match.group(3)
    if side in "TB":
        pin_row = 0 if side == "T" else max_row
        found = [pins[(pin_row, c, letter)] for c in (col, col - 1) if (pin_row, c, letter) in pins]
    else:
        pin_col = 0 if side == "L" else max_col
        found = [pins[(r, pin_col, letter)] for r in (row, row - 1, row - 2) if (r, pin_col, letter) in pins]
    if len(found) != 1:
        sys.exit(f"{tile} IOLOGIC{letter}: {len(found)} candidate pins")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--iodb", default=os.environ.get("ECP5_IODB"))
    parser.add_argument("--expect", action="append", default=[], help="PORT_REGEX=TAPS")
    args = parser.parse_args()
    if not args.iodb or not os.path.exists(args.iodb):
        sys.exit("no Trellis iodb.json (set ECP5_IODB or --iodb)")

    pins = load_pins(args.iodb)
    ports = load_ports(args.lpf)
    max_row = max(key[0] for key in pins)
    max_col = max(key[1] for key in pins)
    words = read_taps(args.config)
    if not words:
        sys.exit(f"no DEL_VALUE word in {args.config}")

    expect = []
    for item in args.expect:
        pattern, _, taps = item.rpartition("=")
        expect.append((re.compile(pattern), int(taps), [0]))

    bad = 0
    rows = []
    for tile, letter, taps in words:
        pin = locate(tile, letter, pins, max_row, max_col)
        port = ports.get(pin, "-")
        rules = [rule for rule in expect if rule[0].fullmatch(port)]
        if rules:
            rules[0][2][0] += 1
            if taps != rules[0][1]:
                bad += 1
                port += f" (expected {rules[0][1]})"
        elif taps and expect:
            bad += 1
            port += " (no expected value)"
        if taps or rules:
            rows.append((port, pin, tile, letter, taps))

    for port, pin, tile, letter, taps in sorted(rows):
        print(f"{port:34s} {pin:5s} {tile:24s} IOLOGIC{letter} {taps:3d}")
    for pattern, taps, seen in expect:
        if seen[0] == 0:
            bad += 1
            print(f"no port matches {pattern.pattern}")
    print(f"{len(rows)} delay cells with taps or an expected value, {bad} mismatched")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
