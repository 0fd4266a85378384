#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run and fail unless it fits, meets every clock and has no hold violation."""
import argparse
import json
import os
import re
import sys

DEFAULT_TARGET_MHZ = 12.0
CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA",
         "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "MULT18X18D")


def clock_name(event):
    name = re.sub(r"^(posedge|negedge) ", "", event)
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def short(name, width=60):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def final_section(log):
    # timing after routing, or after placement when the router never finished
    done = [m.end() for m in re.finditer(r"^Info: Routing complete\.$", log, re.M)]
    if done:
        return log[done[-1]:], "routed"
    placed = [m.end() for m in re.finditer(r"^Info: .*placement time .*$", log, re.M)]
    if placed:
        return log[placed[-1]:], "placed only"
    return "", "not placed"


def utilization(log, report, failures):
    print("Utilization")
    pre = re.search(r"^Info: Logic utilisation before packing:\n((?:Info: .*\n|\n)+?)\nInfo: Packing", log, re.M)
    if pre:
        for line in pre.group(1).splitlines():
            if line.strip() != "Info:" and line.strip():
                print("  " + line[6:].strip())
    util = (report or {}).get("utilization") or {}
    if not util:
        table = re.search(r"^Info: Device utilisation:\n((?:Info: .*\n)+)", log, re.M)
        if table:
            for m in re.finditer(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)", table.group(1), re.M):
                util[m.group(1)] = {"used": int(m.group(2)), "available": int(m.group(3))}
    if not util:
        failures.append("no utilization table in the log or report")
        print("  missing")
        return
    for cell in CELLS:
        if cell in util:
            used, avail = util[cell]["used"], util[cell]["available"]
            print("  %-14s %6d / %6d  %5.1f%%" % (cell, used, avail, 100.0 * used / max(avail, 1)))
    for cell, fig in util.items():
        if fig["used"] > fig["available"]:
            failures.append("%s %d of %d, over the device" % (cell, fig["used"], fig["available"]))


def globals_(log, failures):
    print("Global networks")
    lines = re.findall(r"^Info:\s+routing clock net (\S+) using global (\d+)$", log, re.M)
    for net, number in sorted(lines, key=lambda item: int(item[1])):
        print("  %2s  %s" % (number, net))
    fallback = re.findall(r"^Warning: .*general routing will be used.*$", log, re.M)
    for line in fallback:
        print("  " + line)
    if not lines:
        print("  not routed")


def clocks(log, report, stage, failures):
    print("Clocks (%s)" % ("after routing" if stage == "routed" else "placement estimate, not routed"))
    fmax = (report or {}).get("fmax") if stage == "routed" else None
    section, _ = final_section(log)
    if not fmax:
        fmax = {}
        for m in re.finditer(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz "
                             r"\((?:PASS|FAIL) at ([\d.]+) MHz\)", section, re.M):
            fmax[m.group(1)] = {"achieved": float(m.group(2)), "constraint": float(m.group(3))}
    if not fmax:
        failures.append("no clock figures")
        print("  missing")
        return
    for clock, fig in sorted(fmax.items(), key=lambda item: clock_name(item[0])):
        achieved, target = fig["achieved"], fig["constraint"]
        verdict = "PASS" if achieved > target else "FAIL"
        if abs(target - DEFAULT_TARGET_MHZ) < 0.01:
            verdict = "FAIL (no constraint, default target)"
        if verdict != "PASS":
            failures.append("clock %s at %.2f MHz against %.2f MHz" % (clock_name(clock), achieved, target))
        print("  %-34s %8.2f MHz  target %7.2f  margin %+6.1f%%  %s"
              % (clock_name(clock), achieved, target, 100.0 * (achieved / target - 1), verdict))
    if stage != "routed":
        failures.append("timing not checked after routing (%s)" % stage)
    for name in re.findall(r"^Info: Clock '([^']+)' has no interior paths$", section, re.M):
        print("  %-34s no paths between its own registers" % clock_name(name))


def hold(log, stage, failures):
    print("Hold (same-clock register paths, minimum data delay against the flip-flop hold time)")
    if stage != "routed":
        print("  not checked, the run did not finish routing")
        failures.append("hold not checked")
        return
    section, _ = final_section(log)
    count = re.search(r"^Info: (\d+) Hold/min time violations", section, re.M)
    if count:
        failures.append("%s hold violations" % count.group(1))
        print("  %s violations" % count.group(1))
        for line in re.findall(r"^(?:ERROR|Warning): Hold/min time violation .*$", section, re.M)[:10]:
            print("  " + line)
    else:
        print("  no violation reported")


def path_summary(path):
    total = sum(step["delay"] for step in path)
    logic = sum(step["delay"] for step in path if step["type"] != "routing")
    levels = sum(1 for step in path if step["type"] == "logic")
    routes = [step for step in path if step["type"] == "routing"]
    longest = max(routes, key=lambda step: step["delay"]) if routes else None
    return total, logic, levels, longest


def worst_paths(report, stage, fmax_targets):
    print("Worst paths (one per clock, worst slack first)")
    paths = (report or {}).get("critical_paths") or []
    rows = []
    for item in paths:
        start, end = item.get("from", ""), item.get("to", "")
        if clock_name(start) != clock_name(end) or "<async>" in start:
            continue
        target = fmax_targets.get(clock_name(start))
        if not target or not item.get("path"):
            continue
        period = 1000.0 / target
        if start.split(" ")[0] != end.split(" ")[0]:
            period /= 2
        total, logic, levels, longest = path_summary(item["path"])
        rows.append((period - total, clock_name(start), total, logic, levels, item["path"], longest))
    if not rows:
        print("  none in the report")
        return
    for slack, clock, total, logic, levels, path, longest in sorted(rows)[:10]:
        print("  %s: %.2f ns (slack %+.2f ns), %.2f ns logic in %d levels, %.2f ns routing"
              % (clock, total, slack, logic, levels, total - logic))
        print("    from %s" % short(path[0]["from"]["cell"]))
        print("    to   %s" % short(path[-1]["to"]["cell"]))
        if longest:
            print("    longest net %s %.2f ns, (%d,%d) -> (%d,%d)"
                  % (short(longest.get("net", "?"), 50), longest["delay"], *longest["from"]["loc"], *longest["to"]["loc"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("report")
    parser.add_argument("--status", type=int, default=0, help="exit status of nextpnr")
    parser.add_argument("--seconds", type=int, help="run time of nextpnr")
    parser.add_argument("--console", help="nextpnr's console output, for the pre-place script's lines")
    args = parser.parse_args()

    if not os.path.exists(args.log):
        sys.exit("pnr_report: no log " + args.log)
    log = open(args.log, encoding="utf-8", errors="replace").read()
    report = None
    if os.path.exists(args.report):
        try:
            report = json.load(open(args.report))
        except json.JSONDecodeError as error:
            print("report %s unreadable: %s" % (args.report, error))
    failures = []
    _, stage = final_section(log)

    print("Run")
    print("  stage reached: %s, nextpnr exit status %d, report %s"
          % (stage, args.status, "written" if report else "missing"))
    if args.seconds is not None:
        print("  run time %d min %d s" % divmod(args.seconds, 60))
    finished = "Program finished normally" in log
    if args.status != 0:
        failures.append("nextpnr exit status %d" % args.status)
    if not finished:
        failures.append("nextpnr did not finish")
    for line in re.findall(r"^ERROR: .*$", log, re.M)[:10]:
        print("  " + line)
    if args.console and os.path.exists(args.console):
        console = open(args.console, encoding="utf-8", errors="replace").read()
        for line in re.findall(r"^(?:floorplan: .*|\w*Error: .*)$", console, re.M):
            print("  " + line)

    utilization(log, report, failures)
    globals_(log, failures)
    clocks(log, report, stage, failures)
    hold(log, stage, failures)

    section, _ = final_section(log)
    targets = {}
    for m in re.finditer(r"Max frequency for clock\s+'([^']+)': [\d.]+ MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)", section):
        targets[clock_name(m.group(1))] = float(m.group(2))
    for clock, fig in ((report or {}).get("fmax") or {}).items():
        targets[clock_name(clock)] = fig["constraint"]
    worst_paths(report if stage == "routed" else None, stage, targets)

    print("Result")
    for failure in failures:
        print("  FAIL " + failure)
    if not failures:
        print("  PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
