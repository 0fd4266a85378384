#!/usr/bin/env python3
"""Plant one wiring fault in the rimini_top netlist, for the netlist smoke test's own check."""
import argparse
import sys

# The falling-edge data of RGMII transmit bit 2 on Ethernet 1 is taken from
# bit 2 instead of bit 6, so every byte sent there with those bits unequal is
# wrong on the wire. The preamble and start delimiter have both bits set and
# pass, so the fault shows up only in the frame data and FCS.
INSTANCE = r"\g_rgmii_io[1].pads.g_tx[2].drive  ("
GOOD = r".D1(\g_rgmii_io[1].pads.txd_fall [2]),"
BAD = r".D1(\g_rgmii_io[1].pads.txd_rise [2]),"


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as source:
        lines = source.read().split("\n")
    starts = [n for n, line in enumerate(lines) if line.rstrip().endswith(INSTANCE)]
    if len(starts) != 1:
        print(f"instance {INSTANCE} found {len(starts)} times, expected once")
        return 1
    planted = 0
    for n in range(starts[0] + 1, min(starts[0] + 8, len(lines))):
        if lines[n].strip() == GOOD:
            lines[n] = lines[n].replace(GOOD, BAD)
            planted += 1
    if planted != 1:
        print(f"connection {GOOD} not found in {INSTANCE}")
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"planted at line {starts[0] + 1}: {BAD}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
