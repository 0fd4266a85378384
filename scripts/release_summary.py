#!/usr/bin/env python3
"""One summary of a release run: every step's status, the seeds' clocks, and the verdict."""
import argparse
import os
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def seed_result(folder):
    """Verdict line and clock table of one seed's pnr summary, or None when the summary is missing."""
    path = os.path.join(folder, "summary.txt")
    if not os.path.exists(path):
        return None
    text = read(path)
    verdict = re.search(r"^pnr seed (\d+): (PASS|FAIL)$", text, re.M)
    if not verdict:
        return None
    clocks = re.findall(r"^  (\S+)\s+([\d.]+) MHz\s+target\s+([\d.]+)\s+margin\s+(\S+)\s+(PASS|FAIL)$", text, re.M)
    hold = "no violation reported" in text
    return verdict.group(2), clocks, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release_dir")
    parser.add_argument("--pnr", required=True, help="folder holding seed1 to seed4")
    parser.add_argument("--seed", type=int, default=1, help="the committed seed")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--steps", nargs="+", required=True)
    args = parser.parse_args()

    failed = []
    commit_path = os.path.join(args.release_dir, "commit")
    commit = read(commit_path).strip() if os.path.exists(commit_path) else "unknown"
    print(f"Release run of {commit}")
    print("Steps")
    for step in args.steps:
        status_path = os.path.join(args.release_dir, step + ".status")
        if not os.path.exists(status_path):
            print(f"  {step:14s} NOT RUN")
            failed.append(step)
            continue
        status = read(status_path).strip()
        seconds_path = os.path.join(args.release_dir, step + ".seconds")
        seconds = int(read(seconds_path).strip()) if os.path.exists(seconds_path) else None
        ok = status == "0"
        took = f"{seconds // 60:4d} min {seconds % 60:2d} s" if seconds is not None else "time not recorded"
        print(f"  {step:14s} {'PASS' if ok else 'FAIL (exit ' + status + ')':16s} {took}")
        if step != "pnr" and not ok:
            failed.append(step)

    # make pnr-seeds fails when any seed fails; the release needs the committed seed and one other
    if "pnr" in args.steps:
        print("Seeds")
        passed = []
        missing = []
        for seed in args.seeds:
            result = seed_result(os.path.join(args.pnr, f"seed{seed}"))
            if result is None:
                print(f"  seed {seed}: no result")
                missing.append(seed)
                continue
            verdict, clocks, hold = result
            if verdict == "PASS":
                passed.append(seed)
            worst = min(clocks, key=lambda c: float(c[1]) / float(c[2])) if clocks else None
            note = f", tightest {worst[0]} {worst[1]} MHz against {worst[2]} ({worst[3]})" if worst else ", no clock table"
            missed = [f"{c[0]} {c[1]}" for c in clocks if c[4] == "FAIL"]
            print(f"  seed {seed}: {verdict}{note}{', missed ' + ', '.join(missed) if missed else ''}"
                  f"{'' if hold else ', hold not clean'}")
        others = [seed for seed in passed if seed != args.seed]
        closed = args.seed in passed and len(others) > 0 and not missing
        print(f"  closure: committed seed {args.seed} {'passes' if args.seed in passed else 'fails'}, "
              f"{len(others)} other seed(s) pass, {len(missing)} without a result: {'MET' if closed else 'NOT MET'}")
        if not closed:
            failed.append("pnr")

    print("Result")
    print("  PASS" if not failed else "  FAIL: " + ", ".join(failed))
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
