#!/usr/bin/env python3
"""Line coverage per file and in total from an lcov info file, for the files under one folder."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("folder")
    parser.add_argument("--min", type=float, help="fail below this total, in percent")
    args = parser.parse_args()
    path, folder = args.info, args.folder.rstrip("/") + "/"
    files = {}
    current = None
    with open(path) as info:
        for line in info:
            line = line.strip()
            if line.startswith("SF:"):
                name = line[3:]
                current = name[name.find(folder):] if folder in name else None
                if current:
                    files.setdefault(current, {})
            elif line.startswith("DA:") and current:
                number, hits = line[3:].split(",")[:2]
                lines = files[current]
                lines[number] = lines.get(number, 0) + int(hits)
    if not files:
        sys.exit("no coverage data for files under " + folder)
    total = hit = 0
    for name in sorted(files):
        lines = files[name]
        covered = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        hit += covered
        print(f"{100.0 * covered / len(lines):6.1f}%  {covered:5d}/{len(lines):<5d}  {name}")
    print(f"{100.0 * hit / total:6.1f}%  {hit:5d}/{total:<5d}  total")
    if args.min is not None and 100.0 * hit < args.min * total:
        sys.exit(f"line coverage {100.0 * hit / total:.1f}% is below {args.min:g}%")


if __name__ == "__main__":
    main()
