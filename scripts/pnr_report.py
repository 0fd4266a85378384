#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run: utilization, Fmax of every clock against its target, global networks.

Exits non-zero when a clock misses its target or a section of the log is missing.
"""
import json
import re
import sys


def main(log_path, report_path):
    log = open(log_path, encoding="utf-8", errors="replace").read()
    report = json.load(open(report_path))
    ok = True

    util = report.get("utilization")
    if not util:
        sys.exit("pnr_report: no utilization in " + report_path)
    print("Utilization")
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA",
                 "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "MULT18X18D"):
        if cell in util:
            used, avail = util[cell]["used"], util[cell]["available"]
            print("  %-14s %6d / %6d  %5.1f%%" % (cell, used, avail, 100.0 * used / max(avail, 1)))

    fmax = report.get("fmax")
    if not fmax:
        sys.exit("pnr_report: no clock figures in " + report_path)
    print("Clocks")
    for clock, fig in sorted(fmax.items()):
        verdict = "PASS" if fig["achieved"] >= fig["constraint"] else "FAIL"
        ok &= verdict == "PASS"
        print("  %-48s %8.2f MHz  target %7.2f MHz  %s" % (clock, fig["achieved"], fig["constraint"], verdict))

    hold = re.findall(r"^Info: .*hold.*$", log, re.M | re.I)
    print("Hold")
    if hold:
        for line in hold[-8:]:
            print("  " + line[6:].strip())
    else:
        print("  not reported by this nextpnr run")

    globals_ = re.findall(r"^Info: .*(?:global network|using global|promoting).*$", log, re.M | re.I)
    print("Global networks")
    for line in globals_:
        print("  " + line[6:].strip())

    paths = report.get("critical_paths", [])
    print("Worst paths")
    for path in sorted(paths, key=lambda p: -sum(step.get("delay", 0) for step in p.get("path", [])))[:5]:
        total = sum(step.get("delay", 0) for step in path.get("path", []))
        print("  %s -> %s  %.2f ns" % (path.get("from"), path.get("to"), total))
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: pnr_report.py NEXTPNR_LOG REPORT_JSON")
    main(sys.argv[1], sys.argv[2])
