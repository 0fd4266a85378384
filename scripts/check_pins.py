#!/usr/bin/env python3
"""Check an LPF pin plan against the Trellis package data and the top-level ports.

The frozen plan must pass. With --bad-cases, every LPF in a folder must fail with
the fault named on its '# fault:' line, which shows that each rule can fire.
"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
PIN_COUNT = 152
TOP_MODULE = "rimini_top"
IODB_ENV = "ECP5_IODB"

# bank supply each standard needs
VCCIO = {
    "LVCMOS33": 3.3,
    "LVCMOS25": 2.5,
    "LVCMOS18": 1.8,
    "LVCMOS15": 1.5,
    "LVCMOS12": 1.2,
    "LVDS": 2.5,
}
DIFFERENTIAL = {"LVDS"}
DRIVES = {
    "LVCMOS33": {"4", "8", "12", "16"},
    "LVCMOS25": {"4", "8", "12", "16"},
    "LVCMOS18": {"4", "8", "12", "16"},
    "LVCMOS15": {"4", "8"},
    "LVCMOS12": {"4", "8"},
}
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}

# clock inputs by the project's port names
CLOCK_PORT = re.compile(r"^clk_|_rxc$|_rx_clk$")
CLOCK_PIN = re.compile(r"^PCLKT\d_\d$|^[UL][LR]C_GPLL\dT_IN$")


class PlanError(Exception):
    pass


def load_package(iodb_path, package):
    if not iodb_path:
        raise PlanError(f"no Trellis iodb.json given (use --iodb or set {IODB_ENV})")
    path = Path(iodb_path)
    if not path.is_file():
        raise PlanError(f"Trellis iodb.json not found: {path}")
    with open(path) as handle:
        iodb = json.load(handle)
    if package not in iodb.get("packages", {}):
        raise PlanError(f"package {package} not in {path}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for name, loc in iodb["packages"][package].items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in meta:
            raise PlanError(f"pin {name} has no PIO metadata in {path}")
        info = meta[key]
        pins[name] = {
            "row": loc["row"],
            "col": loc["col"],
            "pio": loc["pio"],
            "bank": info["bank"],
            "function": info.get("function", ""),
        }
    by_site = {(p["row"], p["col"], p["pio"]): n for n, p in pins.items()}
    return pins, by_site


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_top(path, module=TOP_MODULE):
    """Return {bit name: direction} from the ANSI port list of the top module."""
    path = Path(path)
    if not path.is_file():
        raise PlanError(f"top-level source not found: {path}")
    text = strip_comments(path.read_text())
    start = re.search(r"\bmodule\s+" + module + r"\b", text)
    if not start:
        raise PlanError(f"module {module} not found in {path}")
    rest = text[start.end():]
    rest = re.sub(r"^(\s*import\s+[\w:*,\s]+;)+", "", rest)
    if rest.lstrip().startswith("#"):
        depth = 0
        for index, char in enumerate(rest):
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    rest = rest[index + 1:]
                    break
    open_at = rest.find("(")
    if open_at < 0:
        raise PlanError(f"no port list for {module} in {path}")
    depth = 0
    for index in range(open_at, len(rest)):
        if rest[index] == "(":
            depth += 1
        elif rest[index] == ")":
            depth -= 1
            if depth == 0:
                port_text = rest[open_at + 1:index]
                break
    else:
        raise PlanError(f"unterminated port list for {module} in {path}")

    declaration = re.compile(
        r"^(input|output|inout)\s+(?:(?:wire|logic|reg|var)\s+)*(?:signed\s+)?"
        r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$")
    ports = {}
    direction = width = None
    for item in port_text.split(","):
        item = " ".join(item.split())
        if not item:
            continue
        match = declaration.match(item)
        if match:
            direction = match.group(1)
            width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
            name = match.group(4)
        elif direction and re.fullmatch(r"[A-Za-z_]\w*", item):
            name = item
        else:
            raise PlanError(f"cannot parse port declaration '{item}' in {path}")
        if width is None:
            ports[name] = direction
        else:
            high, low = max(width), min(width)
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise PlanError(f"{module} in {path} has no ports")
    return ports


def parse_lpf(path):
    path = Path(path)
    if not path.is_file():
        raise PlanError(f"LPF not found: {path}")
    plan = {"locate": {}, "iobuf": {}, "freq_port": {}, "freq_net": {}, "bank": {}}
    faults = []
    buffer = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        buffer += " " + line
        while ";" in buffer:
            statement, buffer = buffer.split(";", 1)
            statement = statement.strip()
            if statement:
                parse_statement(statement, number, plan, faults)
    if buffer.strip():
        faults.append(("parse", f"unterminated statement at end of file: '{buffer.strip()}'"))
    return plan, faults


def parse_statement(statement, number, plan, faults):
    words = statement.split()
    unquote = lambda word: word.strip('"')
    verb = words[0].upper()
    if verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
        port = unquote(words[2])
        if port in plan["locate"]:
            faults.append(("duplicate", f"line {number}: {port} located twice"))
        plan["locate"][port] = (unquote(words[4]), number)
    elif verb == "IOBUF" and len(words) >= 4 and words[1] == "PORT":
        port = unquote(words[2])
        settings = {}
        for word in words[3:]:
            if "=" not in word:
                faults.append(("parse", f"line {number}: setting '{word}' is not KEY=VALUE"))
                continue
            key, value = word.split("=", 1)
            settings[key.upper()] = unquote(value).upper()
        if port in plan["iobuf"]:
            faults.append(("duplicate", f"line {number}: IOBUF for {port} given twice"))
        plan["iobuf"][port] = (settings, number)
    elif verb == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET"):
        try:
            value = float(words[3])
        except ValueError:
            faults.append(("parse", f"line {number}: bad frequency '{words[3]}'"))
            return
        scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
        if scale is None:
            faults.append(("parse", f"line {number}: bad frequency unit '{words[4]}'"))
            return
        table = plan["freq_port"] if words[1] == "PORT" else plan["freq_net"]
        table[unquote(words[2])] = (value * scale, number)
    elif verb == "BANK" and len(words) == 5 and words[2].upper() == "VCCIO" and words[4].upper() == "V":
        try:
            plan["bank"][int(words[1])] = (float(words[3]), number)
        except ValueError:
            faults.append(("parse", f"line {number}: bad bank statement '{statement}'"))
    else:
        faults.append(("parse", f"line {number}: unsupported statement '{statement}'"))


def check(lpf_path, iodb_path, top_path, package=PACKAGE, expected_count=PIN_COUNT):
    """Return (faults, summary). A fault is (code, message)."""
    pins, by_site = load_package(iodb_path, package)
    ports = parse_top(top_path)
    plan, faults = parse_lpf(lpf_path)
    summary = {"ports": len(ports), "pins": 0, "banks": {}}

    used_sites = {}
    bank_users = {}

    def claim(site, port, number):
        if site in used_sites:
            faults.append(("duplicate", f"line {number}: {port} on {site}, already used by {used_sites[site]}"))
        else:
            used_sites[site] = port

    for port in plan["locate"]:
        if port not in ports:
            faults.append(("unknown-port", f"line {plan['locate'][port][1]}: LOCATE for {port}, not a port of {TOP_MODULE}"))
    for port in plan["iobuf"]:
        if port not in ports:
            faults.append(("unknown-port", f"line {plan['iobuf'][port][1]}: IOBUF for {port}, not a port of {TOP_MODULE}"))

    for port, direction in sorted(ports.items()):
        if port not in plan["locate"]:
            faults.append(("no-pin", f"{direction} {port} has no LOCATE"))
            continue
        site, number = plan["locate"][port]
        settings = plan["iobuf"].get(port, ({}, number))[0]
        io_type = settings.get("IO_TYPE")
        if io_type is None:
            faults.append(("no-standard", f"{direction} {port} has no IO_TYPE"))
        elif io_type not in VCCIO:
            faults.append(("io-type", f"{port}: IO_TYPE {io_type} is not one the plan uses"))
            io_type = None

        if site not in pins:
            faults.append(("site", f"line {number}: {port} on {site}, which {package} does not have"))
            continue
        pin = pins[site]
        claim(site, port, number)
        differential = io_type in DIFFERENTIAL
        summary["pins"] += 2 if differential else 1
        bank_users.setdefault(pin["bank"], []).append((port, io_type, site, 2 if differential else 1))

        if differential:
            partner = {"A": "B", "C": "D"}.get(pin["pio"])
            if partner is None:
                faults.append(("diff-site", f"{port}: differential on {site} (PIO {pin['pio']}), needs the true pin of a pair"))
            else:
                other = by_site.get((pin["row"], pin["col"], partner))
                if other is None:
                    faults.append(("diff-site", f"{port}: {site} has no complement pin in {package}"))
                else:
                    claim(other, port + " (complement)", number)
            if direction != "input" and (pin["pio"] != "A" or pin["bank"] not in LVDS_OUTPUT_BANKS):
                faults.append(("lvds-output", f"{port}: {io_type} output on {site} (bank {pin['bank']}, PIO {pin['pio']}), "
                               "true LVDS outputs need an A/B pair in bank 2, 3, 6 or 7"))

        drive = settings.get("DRIVE")
        if drive is not None and (differential or direction == "input"):
            faults.append(("drive", f"{port}: DRIVE set on a {'differential' if differential else 'input'} port"))
        elif drive is not None and io_type in DRIVES and drive not in DRIVES[io_type]:
            faults.append(("drive", f"{port}: DRIVE={drive} not available for {io_type}"))
        elif drive is None and io_type and not differential and direction != "input":
            faults.append(("drive", f"{direction} {port} has no DRIVE"))

        resistor = settings.get("DIFFRESISTOR")
        if differential and direction == "input" and resistor != "100":
            faults.append(("termination", f"{port}: LVDS input needs DIFFRESISTOR=100 (no board termination)"))
        if resistor is not None and not (differential and direction == "input"):
            faults.append(("termination", f"{port}: DIFFRESISTOR on a port that is not a differential input"))

        clock_named = bool(CLOCK_PORT.search(port)) and direction == "input"
        if clock_named or port in plan["freq_port"]:
            if direction != "input":
                faults.append(("clock-freq", f"{port}: FREQUENCY PORT on an {direction}"))
            elif port not in plan["freq_port"]:
                faults.append(("clock-freq", f"clock input {port} has no FREQUENCY PORT"))
            if not CLOCK_PIN.match(pin["function"]):
                function = pin["function"] or "no clock function"
                faults.append(("clock-pin", f"clock input {port} on {site} ({function}), needs a PCLKT or PLL input pin"))

    for port, (_, number) in plan["freq_port"].items():
        if port not in ports:
            faults.append(("unknown-port", f"line {number}: FREQUENCY PORT {port}, not a port of {TOP_MODULE}"))

    for bank, users in sorted(bank_users.items()):
        declared = plan["bank"].get(bank)
        needed = {VCCIO[io_type] for _, io_type, _, _ in users if io_type}
        if declared is None:
            faults.append(("bank-voltage", f"bank {bank} is used but has no BANK VCCIO statement"))
            continue
        for port, io_type, site, _ in users:
            if io_type and VCCIO[io_type] != declared[0]:
                faults.append(("bank-voltage", f"{port} on {site} is {io_type} ({VCCIO[io_type]} V) in bank {bank} "
                               f"at {declared[0]} V"))
        summary["banks"][bank] = (declared[0], sum(count for *_, count in users), sorted(needed))
    for bank in plan["bank"]:
        if not any(pin["bank"] == bank for pin in pins.values()):
            faults.append(("bank-voltage", f"bank {bank} does not exist in {package}"))

    if summary["pins"] != expected_count:
        faults.append(("count", f"{summary['pins']} pins constrained, the plan has {expected_count}"))
    return faults, summary


def report(lpf, faults, summary, out=sys.stdout):
    if faults:
        print(f"FAIL {lpf}: {len(faults)} fault(s)", file=out)
        for code, message in faults:
            print(f"  [{code}] {message}", file=out)
    else:
        banks = ", ".join(f"bank {b} {v:.1f} V {n} pin{'s' if n != 1 else ''}" for b, (v, n, _) in sorted(summary["banks"].items()))
        print(f"PASS {lpf}: {summary['ports']} ports, {summary['pins']} pins ({banks})", file=out)


def run_bad_cases(folder, iodb, top):
    cases = sorted(Path(folder).glob("*.lpf"))
    if not cases:
        print(f"error: no bad cases in {folder}", file=sys.stderr)
        return 2
    missed = 0
    for case in cases:
        expected = re.findall(r"^#\s*fault:\s*([\w-]+)", case.read_text(), flags=re.M)
        if not expected:
            print(f"MISS {case.name}: no '# fault:' line", file=sys.stderr)
            missed += 1
            continue
        faults, _ = check(case, iodb, top)
        codes = {code for code, _ in faults}
        if set(expected) <= codes:
            first = next(message for code, message in faults if code == expected[0])
            print(f"caught {case.name}: [{expected[0]}] {first}")
        else:
            print(f"MISS {case.name}: expected {expected}, got {sorted(codes) or 'a pass'}")
            missed += 1
    print(f"{len(cases) - missed} of {len(cases)} bad cases caught")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lpf", nargs="?", help="LPF to check")
    parser.add_argument("--iodb", default=os.environ.get(IODB_ENV),
                        help=f"Trellis {DEVICE} iodb.json (default: ${IODB_ENV})")
    parser.add_argument("--top", default="rtl/top/rimini_top.sv", help="source of the top module")
    parser.add_argument("--bad-cases", metavar="DIR", help="check that every LPF in DIR fails with its named fault")
    args = parser.parse_args()
    try:
        if args.bad_cases:
            return run_bad_cases(args.bad_cases, args.iodb, args.top)
        if not args.lpf:
            parser.error("give an LPF or --bad-cases DIR")
        faults, summary = check(args.lpf, args.iodb, args.top)
    except PlanError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    report(args.lpf, faults, summary)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
