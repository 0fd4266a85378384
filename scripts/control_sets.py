#!/usr/bin/env python3
"""Count the control sets of a packed or routed nextpnr-ecp5 netlist (--write output), by unit."""

import argparse
import collections
import json
import re
import sys

# Parameter defaults of TRELLIS_FF and of a TRELLIS_SLICE's flip-flops, as nextpnr reads them
DEFAULTS = {"CLKMUX": "CLK", "CEMUX": "1", "LSRMUX": "LSR", "SRMODE": "LSR_OVER_CE", "GSR": "ENABLED"}

ControlSet = collections.namedtuple("ControlSet", "clock clock_mux enable enable_mux lsr lsr_mux mode gsr")


class NetlistError(Exception):
    pass


def parameter(cell, name, default=None):
    value = cell.get("parameters", {}).get(name, DEFAULTS.get(name, default))
    # nextpnr writes string parameters with a trailing space
    return value.rstrip(" ") if isinstance(value, str) else value


def bit_of(cell, port):
    bits = cell.get("connections", {}).get(port, [])
    if len(bits) > 1:
        raise NetlistError(f"port {port} has {len(bits)} bits")
    if not bits:
        return None
    bit = bits[0]
    if isinstance(bit, int):
        return bit
    if bit in ("0", "1"):
        return "const" + bit
    raise NetlistError(f"port {port} is tied to '{bit}'")


def control_set(cell, name, slice_prefix=""):
    clock = bit_of(cell, "CLK")
    if clock is None:
        raise NetlistError(f"flip-flop {name} has no clock")

    # An enable mux of 1 ignores the CE pin, and 0 or a constant net never loads.
    enable_mux = parameter(cell, "CEMUX")
    enable = bit_of(cell, "CE")
    if enable_mux not in ("1", "0", "CE", "INV"):
        raise NetlistError(f"flip-flop {name} has CEMUX {enable_mux}")
    if enable_mux in ("1", "0") or enable is None:
        enable, enable_mux = None, enable_mux if enable_mux in ("1", "0") else "1"

    lsr_mux = parameter(cell, "LSRMUX")
    lsr = bit_of(cell, "LSR")
    if lsr_mux not in ("LSR", "INV", "0", "1"):
        raise NetlistError(f"flip-flop {name} has LSRMUX {lsr_mux}")
    mode = parameter(cell, "SRMODE")
    if mode not in ("LSR_OVER_CE", "ASYNC"):
        raise NetlistError(f"flip-flop {name} has SRMODE {mode}")
    if lsr is None or lsr_mux == "0":
        lsr, lsr_mux, mode = None, "0", None

    clock_mux = parameter(cell, "CLKMUX")
    if clock_mux not in ("CLK", "INV"):
        raise NetlistError(f"flip-flop {name} has CLKMUX {clock_mux}")
    return ControlSet(clock, clock_mux, enable, enable_mux, lsr, lsr_mux, mode, parameter(cell, "GSR"))


def flip_flops(module):
    """Yield (name, number of flip-flops, control set) for each TRELLIS_FF or used slice."""
    for name, cell in module.get("cells", {}).items():
        kind = cell.get("type")
        if kind == "TRELLIS_FF":
            yield name, 1, control_set(cell, name)
        elif kind == "TRELLIS_SLICE":
            used = sum(1 for q in ("Q0", "Q1") if cell.get("connections", {}).get(q))
            mode = parameter(cell, "MODE", "LOGIC")
            if used and mode != "RAMW":
                yield name, used, control_set(cell, name)


def source_line(cell):
    # the design's own source of a cell, without the lines of Yosys's cell library
    lines = cell.get("attributes", {}).get("src", "").split("|")
    own = [line for line in lines if line and "/share/yosys/" not in line]
    return own[0] if own else ""


def unit_of(name, depth):
    # Hierarchy separators are dots outside brackets; the last part is the register.
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:-1][:depth]) or "(top)"


def register_of(name):
    return re.sub(r"(_TRELLIS_FF_Q|_TRELLIS_FF)(_\d+)?$|\[\d+\]$", "", name)


def load(path):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise NetlistError(f"{path} is not JSON: {error}")
    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not modules:
        raise NetlistError(f"{path} holds no modules")
    tops = [m for m, body in modules.items() if "top" in body.get("attributes", {})]
    top = tops[0] if len(tops) == 1 else ("top" if "top" in modules else None)
    if top is None:
        raise NetlistError(f"{path}: cannot tell the top module among {len(modules)}")
    return modules[top]


def drivers(module):
    result = {}
    for name, cell in module.get("cells", {}).items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell.get("connections", {}).get(port, []):
                    if isinstance(bit, int):
                        result[bit] = cell.get("type")
    for port in module.get("ports", {}).values():
        if port.get("direction") in ("input", "inout"):
            for bit in port.get("bits", []):
                result.setdefault(bit, "pin")
    return result


def source_kind(control, driver):
    """Why a control set exists, named after its set/reset and enable."""
    def origin(bit):
        kind = driver.get(bit, "undriven")
        return {"TRELLIS_FF": "register", "TRELLIS_COMB": "logic", "TRELLIS_SLICE": "slice",
                "LUT4": "logic", "DCCA": "clock", "pin": "pin"}.get(kind, kind)

    parts = []
    if control.lsr is not None:
        how = "async" if control.mode == "ASYNC" else "sync"
        parts.append(f"{how} set/reset from {origin(control.lsr)}")
    if control.enable is not None:
        parts.append(f"enable from {origin(control.enable)}")
    return ", ".join(parts) or "clock only"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="nextpnr --write JSON, packed or routed")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit (default 2)")
    parser.add_argument("--top", type=int, default=20, help="rows in the list of single-flip-flop sources")
    parser.add_argument("--unit", help="list every single-flip-flop control set of units starting with this")
    args = parser.parse_args()

    try:
        module = load(args.netlist)
        cells = list(flip_flops(module))
    except NetlistError as error:
        print(f"control_sets: {error}", file=sys.stderr)
        return 2
    if not cells:
        print(f"control_sets: {args.netlist} holds no TRELLIS_FF or TRELLIS_SLICE flip-flop", file=sys.stderr)
        return 2

    members = collections.defaultdict(list)
    for name, count, control in cells:
        members[control].append((name, count))
    size = {control: sum(count for _, count in names) for control, names in members.items()}

    units = collections.defaultdict(lambda: {"ffs": 0, "sets": set(), "single": set()})
    for name, count, control in cells:
        unit = units[unit_of(name, args.depth)]
        unit["ffs"] += count
        unit["sets"].add(control)
        if size[control] == 1:
            unit["single"].add(control)

    total_ffs = sum(size.values())
    singles = [control for control in members if size[control] == 1]
    print(f"flip-flops {total_ffs}, control sets {len(members)}, single-flip-flop control sets {len(singles)}")
    print()
    print(f"{'unit':40s} {'flip-flops':>10s} {'sets':>6s} {'single':>6s}")
    for name, unit in sorted(units.items(), key=lambda item: (-len(item[1]["single"]), item[0])):
        print(f"{name:40s} {unit['ffs']:10d} {len(unit['sets']):6d} {len(unit['single']):6d}")

    # single-flip-flop control sets grouped by register and cause
    driver = drivers(module)
    groups = collections.Counter()
    listed = []
    for control in singles:
        name = members[control][0][0]
        kind = source_kind(control, driver)
        groups[(unit_of(name, args.depth), register_of(name), kind)] += 1
        if args.unit is not None and name.startswith(args.unit):
            listed.append((name, kind, source_line(module["cells"][name])))

    kinds = collections.Counter()
    for (_, _, kind), count in groups.items():
        kinds[kind] += count
    print()
    print("single-flip-flop control sets by cause")
    for kind, count in kinds.most_common():
        print(f"{count:6d}  {kind}")

    print()
    print(f"largest sources of single-flip-flop control sets (unit, register, cause)")
    for (unit, register, kind), count in groups.most_common(args.top):
        print(f"{count:6d}  {unit}  {register}  ({kind})")

    if args.unit is not None:
        print()
        print(f"single-flip-flop control sets in {args.unit or 'the design'}")
        for name, kind, line in sorted(listed):
            print(f"  {name}  ({kind}){'  ' + line if line else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
