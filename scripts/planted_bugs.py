#!/usr/bin/env python3
"""Planted bugs: draw faults into the design and check that the project's checks catch each one.

  planted_bugs.py draw --rtl N --constraints N --seed S   add rows to the table (never removes any)
  planted_bugs.py run [--jobs J] [ID ...]                 build every active mutant copy and run the checks
  planted_bugs.py show                                    print the table
  planted_bugs.py top [--jobs J] [--baseline] [ID ...]    run the written faults for named top-level tests

A row names the file, the exact original line and the exact faulty line. The fault follows its line:
the line is found by its text wherever it has moved in the file. A row whose line is no longer found
stops the run with an error until the row is updated by hand to the line's new text.
"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "cases", "planted_bugs.tsv")
FIELDS = ["id", "file", "operator", "original", "faulty", "status", "note"]

RTL_DIRS = ["rtl/common", "rtl/core", "rtl/eth", "rtl/link", "rtl/ctrl", "rtl/top"]
CONSTRAINT_FILES = ["constraints/router.lpf"]

# checks run on every mutant copy, cheapest first; the first failing one catches the fault.
# The unit bench of the faulty file's block runs before the top-level set.
UNIT_BENCH = {"rtl/common": "eth-unit", "rtl/core": "core-unit", "rtl/eth": "eth-unit",
              "rtl/link": "link-unit", "rtl/ctrl": "ctrl-unit", "rtl/top": "top-unit"}


def checks_for(path):
    steps = [("lint", ["make", "-s", "lint"]), ("pins-check", ["make", "-s", "pins-check"])]
    unit = UNIT_BENCH.get(os.path.dirname(path))
    if unit:
        steps.append((unit, ["make", "-s", unit]))
    steps.append(("tb-ci", ["make", "-s", "tb-ci"]))
    return steps


# fault operators
def op_invert_condition(line):
    m = re.search(r"\bif\s*\((.*)\)", line)
    if not m:
        return None
    inner = m.group(1)
    if inner.count("(") != inner.count(")"):
        return None
    return line[:m.start(1)] + "!(" + inner + ")" + line[m.end(1):]


def op_swap_relational(line):
    if re.search(r"<=\s*[^=]", line) and re.search(r"^\s*\w[\w\[\]\.:]*\s*<=", line):
        # a nonblocking assignment: only mutate a comparison to the right of it
        head, _, tail = line.partition("<=")
        swapped = op_swap_relational(tail)
        return head + "<=" + swapped if swapped else None
    for a, b in (("==", "!="), ("!=", "=="), (">=", "<"), ("&&", "||"), ("||", "&&")):
        if a in line:
            return line.replace(a, b, 1)
    m = re.search(r"[^<>=!]([<>])[^<>=]", line)
    if m:
        swap = {"<": ">=", ">": "<="}[m.group(1)]
        return line[:m.start(1)] + swap + line[m.end(1):]
    return None


def op_off_by_one(line):
    code = line.split("//")[0]
    for m in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])|('d)(\d+)", code):
        if m.group(1) is not None:
            value = int(m.group(1))
            return line[:m.start(1)] + str(value + 1) + line[m.end(1):]
        value = int(m.group(3))
        return line[:m.start(3)] + str(value + 1) + line[m.end(3):]
    return None


def op_lpf_iotype(line):
    m = re.search(r"IO_TYPE\s*=\s*(\w+)", line)
    if not m:
        return None
    other = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVDS25": "LVCMOS33",
             "LVCMOS33D": "LVCMOS25"}.get(m.group(1))
    return line[:m.start(1)] + other + line[m.end(1):] if other else None


def op_lpf_drop_locate(line):
    if not re.match(r"\s*LOCATE\s+COMP", line):
        return None
    return "# " + line.lstrip()


RTL_OPERATORS = {"invert-condition": op_invert_condition,
                 "swap-relational": op_swap_relational,
                 "off-by-one": op_off_by_one}
CONSTRAINT_OPERATORS = {"lpf-iotype": op_lpf_iotype,
                        "lpf-drop-locate": op_lpf_drop_locate}
# never drawn: the runner's own check uses it for a fault that no check can catch
SELFTEST_OPERATORS = {"comment-edit": lambda line: line.replace("//", "// edited:", 1) if "//" in line else None}
OPERATORS = dict(RTL_OPERATORS, **CONSTRAINT_OPERATORS, **SELFTEST_OPERATORS)


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="", encoding="utf-8") as f:
        rows = list(csv.DictReader(f, delimiter="\t"))
    for row in rows:
        if set(row) != set(FIELDS):
            sys.exit("planted_bugs: malformed row in table: %r" % row)
        if row["operator"] not in OPERATORS:
            sys.exit("planted_bugs: unknown operator %s in row %s" % (row["operator"], row["id"]))
    return rows


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="", encoding="utf-8") as f:
        w = csv.DictWriter(f, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        w.writeheader()
        for row in rows:
            w.writerow(row)


def candidate_lines(path):
    lines = open(os.path.join(ROOT, path), encoding="utf-8").read().split("\n")
    counts = {}
    for text in lines:
        counts[text] = counts.get(text, 0) + 1
    for number, text in enumerate(lines, 1):
        stripped = text.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        if counts[text] != 1:
            continue  # the line must be found again by its text
        yield number, text


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    taken = {(r["file"], r["original"]) for r in rows}
    next_id = 1 + max([int(r["id"]) for r in rows] or [0])

    def pick(files, operators, count):
        nonlocal next_id
        pool = [(f, n, t) for f in files for n, t in candidate_lines(f)]
        rng.shuffle(pool)
        added = 0
        for f, n, t in pool:
            if added == count:
                break
            if (f, t) in taken:
                continue
            name = rng.choice(sorted(operators))
            faulty = operators[name](t)
            if faulty is None or faulty == t:
                continue
            rows.append({"id": str(next_id), "file": f, "operator": name, "original": t,
                         "faulty": faulty, "status": "active",
                         "note": "drawn with seed %d at line %d" % (args.seed, n)})
            taken.add((f, t))
            next_id += 1
            added += 1
        if added < count:
            sys.exit("planted_bugs: only %d of %d lines could be drawn" % (added, count))

    rtl_files = sorted(os.path.relpath(os.path.join(d, f), ROOT).replace(os.sep, "/")
                       for d in (os.path.join(ROOT, x) for x in RTL_DIRS) if os.path.isdir(d)
                       for f in os.listdir(d) if f.endswith(".sv") and f != "rtr_pkg.sv")
    if args.rtl:
        pick(rtl_files, RTL_OPERATORS, args.rtl)
    if args.constraints:
        pick(CONSTRAINT_FILES, CONSTRAINT_OPERATORS, args.constraints)
    write_table(rows)
    show(None)


def show(_args):
    for row in read_table():
        print("%s\t%s\t%s\t%s\n\t- %s\n\t+ %s" % (row["id"], row["status"], row["operator"], row["file"],
                                                 row["original"].strip(), row["faulty"].strip()))


def tracked_files():
    out = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True, capture_output=True).stdout
    return [p for p in out.decode().split("\0") if p]


def make_copy(row, dest):
    if os.path.exists(dest):
        shutil.rmtree(dest)
    for path in tracked_files():
        src = os.path.join(ROOT, path)
        if not os.path.isfile(src):
            continue
        target = os.path.join(dest, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(src, target)
    os.makedirs(os.path.join(dest, "build"), exist_ok=True)
    if row is None:
        return
    target = os.path.join(dest, row["file"])
    lines = open(target, encoding="utf-8").read().split("\n")
    hits = [i for i, t in enumerate(lines) if t == row["original"]]
    if len(hits) != 1:
        raise RuntimeError("row %s: original line found %d times in %s; update the row to the line's "
                           "new text" % (row["id"], len(hits), row["file"]))
    lines[hits[0]] = row["faulty"]
    open(target, "w", encoding="utf-8").write("\n".join(lines))
    os.makedirs(os.path.join(dest, "build"), exist_ok=True)


def run_one(row, base):
    dest = os.path.join(base, "m%s" % row["id"])
    make_copy(row, dest)
    env = dict(os.environ, BUILD="build")
    for name, cmd in checks_for(row["file"]):
        start = time.time()
        with open(os.path.join(dest, "build", name + ".log"), "w") as log:
            rc = subprocess.run(cmd, cwd=dest, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
        if rc != 0:
            return name, time.time() - start
    return None, 0.0


def run(args):
    rows = [r for r in read_table() if r["status"] == "active" and (not args.ids or r["id"] in args.ids)]
    if not rows:
        sys.exit("planted_bugs: no active rows to run")
    base = os.path.join(ROOT, os.environ.get("BUILD", "build"), "planted_bugs")
    os.makedirs(base, exist_ok=True)
    missed = 0
    from concurrent.futures import ThreadPoolExecutor
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda r: (r, run_one(r, base)), rows))
    for row, (caught_by, seconds) in results:
        if caught_by:
            print("planted bug %s (%s in %s): caught by %s" % (row["id"], row["operator"], row["file"], caught_by))
        else:
            missed += 1
            print("planted bug %s (%s in %s): NOT CAUGHT" % (row["id"], row["operator"], row["file"]))
    print("%d passed, %d failed" % (len(rows) - missed, missed))
    sys.exit(1 if missed else 0)


# Written faults for the long top-level checks. Each row names the file, the exact original and faulty
# lines, the tests that must fail and a pattern that each test's log must show. A test that ends on a
# crash or time-out, or fails without the pattern, has not caught its fault. The tests run against the
# list of known misses, so a listed test catches its fault only by failing beyond its listed miss.
TOP_TABLE = os.path.join(ROOT, "tests", "cases", "planted_top_checks.tsv")
TOP_FIELDS = ["id", "file", "original", "faulty", "tests", "expect", "fault"]
TOP_MISSES = os.path.join(ROOT, "tb", "top", "expected_misses.txt")


def read_top_table(path):
    with open(path, newline="", encoding="utf-8") as f:
        rows = list(csv.DictReader(f, delimiter="\t"))
    for row in rows:
        if set(row) != set(TOP_FIELDS) or not row["tests"].split():
            sys.exit("planted_bugs: malformed row in %s: %r" % (path, row))
        re.compile(row["expect"])
    return rows


def listed_misses():
    names = set()
    for line in open(TOP_MISSES, encoding="utf-8"):
        if line.strip() and not line.startswith("#"):
            names.add(line.split()[0])
    return names


def test_sections(log_text):
    """Each test's lines from the runner's log, from its RUN line to its verdict line."""
    sections, current, lines = {}, None, []
    for line in log_text.split("\n"):
        if line.startswith("RUN  "):
            current, lines = line[5:].strip(), [line]
            continue
        if current is None:
            continue
        lines.append(line)
        m = re.match(r"(PASS|FAIL|MISS|ERROR)\S* (\S+) \(([\d.]+) s\)", line)
        if m and m.group(2) == current:
            sections[current] = (m.group(1), float(m.group(3)), "\n".join(lines))
            current = None
    return sections


build_lock = threading.Lock()


def build_and_run(dest, tests, name):
    """Build the testbench in a copy and run the tests one after another; the log's sections by test."""
    env = dict(os.environ, BUILD="build")
    log_path = os.path.join(dest, "build", name + ".log")
    with build_lock, open(os.path.join(dest, "build", "tb-build.log"), "w") as log:
        rc = subprocess.run(["make", "-s", "tb-build", "TB_JOBS=%s" % os.environ.get("TB_JOBS", "3")],
                            cwd=dest, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    if rc != 0:
        return None, log_path
    with open(log_path, "w") as log:
        subprocess.run([os.path.join("build", "verif", "top", "Vrimini_top"), "--jobs", "1",
                        "--misses", os.path.join("tb", "top", "expected_misses.txt"),
                        "--waivers", os.path.join("tb", "top", "waived_counters.txt")] + tests,
                       cwd=dest, env=env, stdout=log, stderr=subprocess.STDOUT)
    return test_sections(open(log_path, encoding="utf-8", errors="replace").read()), log_path


def run_top_row(row, base):
    dest = os.path.join(base, "t%s" % row["id"])
    start = time.time()
    make_copy(row, dest)
    sections, log_path = build_and_run(dest, row["tests"].split(), "top_checks")
    print("planted top check %s: built and run in %.0f s, log %s" % (row["id"], time.time() - start, log_path), flush=True)
    verdicts = []
    for test in row["tests"].split():
        if sections is None:
            verdicts.append((test, False, "testbench did not build", 0.0))
            continue
        if test not in sections:
            verdicts.append((test, False, "no verdict in " + log_path, 0.0))
            continue
        verdict, seconds, text = sections[test]
        match = re.search(row["expect"], text)
        if verdict != "FAIL":
            verdicts.append((test, False, verdict, seconds))
        elif not match:
            verdicts.append((test, False, "FAIL without the expected line", seconds))
        else:
            line = text[:match.end()].split("\n")[-1] + text[match.end():].split("\n")[0]
            verdicts.append((test, True, line.strip(), seconds))
    return verdicts


def run_baseline(tests, base):
    """The listed misses on the tree without a fault: the log of each, so that a row's pattern can be
    shown to come from its fault."""
    dest = os.path.join(base, "unplanted")
    make_copy(None, dest)
    sections, log_path = build_and_run(dest, tests, "baseline")
    return sections or {}, log_path


def top(args):
    rows = [r for r in read_top_table(args.top_table) if not args.ids or r["id"] in args.ids]
    if not rows:
        sys.exit("planted_bugs: no rows to run")
    base = os.path.join(ROOT, os.environ.get("BUILD", "build"), "planted_top",
                        os.path.splitext(os.path.basename(args.top_table))[0])
    os.makedirs(base, exist_ok=True)
    misses = listed_misses()
    listed = sorted({t for r in rows for t in r["tests"].split() if t in misses})
    if listed and not args.baseline:
        sys.exit("planted_bugs: %s listed as known misses; their rows need --baseline" % ", ".join(listed))

    from concurrent.futures import ThreadPoolExecutor
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baseline = pool.submit(run_baseline, listed, base) if listed else None
        results = list(pool.map(lambda r: (r, run_top_row(r, base)), rows))
        baseline_sections, baseline_log = baseline.result() if baseline else ({}, None)

    missed = 0
    for row, verdicts in results:
        caught = True
        for test, ok, detail, seconds in verdicts:
            if ok and test in misses:
                # a listed miss fails without any fault, so its pattern must be absent from the plain tree
                if test not in baseline_sections or baseline_sections[test][0] != "MISS":
                    ok, detail = False, "no listed miss as the baseline verdict in %s" % baseline_log
                elif re.search(row["expect"], baseline_sections[test][2]):
                    ok, detail = False, "the expected line also appears without the fault"
            caught &= ok
            print("planted top check %s (%s) %s: %s, %s (%.0f s)" % (row["id"], row["file"], test,
                                                                   "caught" if ok else "NOT CAUGHT", detail, seconds))
        missed += not caught
    for test in listed:
        if test in baseline_sections:
            verdict, seconds, _ = baseline_sections[test]
            print("baseline %s: %s (%.0f s)" % (test, verdict, seconds))
    print("%d caught, %d not caught" % (len(results) - missed, missed))
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="cmd", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--rtl", type=int, default=0)
    d.add_argument("--constraints", type=int, default=0)
    d.add_argument("--seed", type=int, required=True)
    r = sub.add_parser("run")
    r.add_argument("--jobs", type=int, default=4)
    r.add_argument("ids", nargs="*")
    sub.add_parser("show")
    t = sub.add_parser("top")
    t.add_argument("--jobs", type=int, default=2, help="rows run at once, each with one simulation")
    t.add_argument("--baseline", action="store_true", help="also run the listed misses without a fault")
    t.add_argument("--table", dest="top_table", default=TOP_TABLE)
    t.add_argument("ids", nargs="*")
    parser.add_argument("--table", help="table to use instead of tests/cases/planted_bugs.tsv")
    args = parser.parse_args()
    if args.table:
        global TABLE
        TABLE = os.path.abspath(args.table)
    {"draw": draw, "run": run, "show": show, "top": top}[args.cmd](args)


if __name__ == "__main__":
    main()
