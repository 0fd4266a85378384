#!/usr/bin/env python3
"""Summarize cell usage from a Yosys synth_ecp5 log; fail when the statistics are missing."""
import re
import sys

CELLS = ("LUT4", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "CCU2C", "PFUMX", "L6MUX21",
         "EHXPLLL", "IDDRX1F", "ODDRX1F", "ODDRX2F", "DELAYG", "CLKDIVF", "ECLKSYNCB",
         "ECLKBRIDGECS", "DCCA", "MULT18X18D")


def main(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    # the top-level statistics block is the last "design hierarchy" or the last stat block
    blocks = re.split(r"\n=== ", text)
    last = blocks[-1] if len(blocks) > 1 else ""
    counts = {}
    for cell in CELLS:
        found = re.findall(r"^\s+(\d+)\s+[\d.]*\s*" + cell + r"\s*$", last, re.M) or \
                re.findall(r"^\s+" + cell + r"\s+(\d+)\s*$", last, re.M)
        counts[cell] = int(found[-1]) if found else 0
    if counts["LUT4"] == 0 and counts["TRELLIS_FF"] == 0:
        sys.exit("synth_report: no cell statistics found in " + path)
    luts = counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts["TRELLIS_DPR16X4"]
    print(f"LUT4 {counts['LUT4']}  CCU2C {counts['CCU2C']}  DPR16X4 {counts['TRELLIS_DPR16X4']}  "
          f"(LUT equivalents {luts} of 83640)")
    print(f"FF {counts['TRELLIS_FF']}  DP16KD {counts['DP16KD']} of 208  MULT18X18D {counts['MULT18X18D']}")
    for cell in CELLS[7:16]:
        print(f"{cell} {counts[cell]}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: synth_report.py YOSYS_LOG")
    main(sys.argv[1])
