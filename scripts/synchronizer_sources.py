#!/usr/bin/env python3
"""Check that every level synchronizer in a synthesized netlist samples a flip-flop of another clock."""
import argparse
import json
import sys

FLOP = "TRELLIS_FF"
HARD_LEVEL_OUTPUTS = {("EHXPLLL", "LOCK")}


def lut_inputs(cell):
    """The inputs of a LUT4 that its function depends on."""
    init = cell["parameters"].get("INIT", "")
    if isinstance(init, int):
        value = init
    else:
        value = int(init.replace("x", "0").replace("z", "0"), 2)
    used = []
    for index, port in enumerate("ABCD"):
        for address in range(16):
            if not address >> index & 1 and (value >> address & 1) != (value >> (address | 1 << index) & 1):
                used.append(port)
                break
    return used


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module.get("cells", {})
        self.driver = {}
        self.pin = {}
        for name, port in module.get("ports", {}).items():
            if port.get("direction") in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.pin[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        self.driver[bit] = (name, port)
        self.names = {}
        for name, net in module.get("netnames", {}).items():
            public = "$" not in name
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.names.setdefault(bit, []).append((not public, len(label), label))

    def name(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        labels = sorted(self.names.get(bit, []))
        return labels[0][2] if labels else f"net {bit}"

    def source(self, bit):
        """(kind, detail) of what drives a net bit."""
        if not isinstance(bit, int):
            return "constant", bit
        if bit in self.pin:
            return "pin", self.pin[bit]
        if bit not in self.driver:
            return "undriven", None
        name, port = self.driver[bit]
        cell = self.cells[name]
        if cell["type"] == FLOP and port == "Q":
            return "flop", name
        if (cell["type"], port) in HARD_LEVEL_OUTPUTS:
            return "hard", name
        return "logic", name

    def cone(self, bit, limit=400):
        """Flip-flops, pins and hard outputs that feed a net bit through logic."""
        found, seen, todo = [], set(), [bit]
        while todo and len(seen) < limit:
            bit = todo.pop()
            if bit in seen:
                continue
            seen.add(bit)
            kind, detail = self.source(bit)
            if kind == "logic":
                cell = self.cells[detail]
                ports = lut_inputs(cell) if cell["type"] == "LUT4" else [
                    port for port, direction in cell.get("port_directions", {}).items() if direction == "input"]
                for port in ports:
                    todo.extend(b for b in cell["connections"].get(port, []) if isinstance(b, int))
            elif kind in ("flop", "pin", "hard"):
                found.append((kind, detail, bit))
        return found


def truthy(value):
    return str(value).lower() in ("true", "1") or (str(value).strip("0") == "1")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default=None, help="module to check (default: the one marked top)")
    parser.add_argument("--list", action="store_true", help="print every first stage, not only the failures")
    args = parser.parse_args()

    try:
        with open(args.netlist) as file:
            design = json.load(file)
        modules = design["modules"]
        top = args.top or next(name for name, module in modules.items() if truthy(module.get("attributes", {}).get("top", 0)))
        module = modules[top]
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        print(f"synchronizer check: cannot read a top module from {args.netlist}: {error!r}")
        return 2

    netlist = Netlist(module)
    # Logic on a first stage's D can glitch when two of its inputs change on one source edge. A first stage
    # with a constant D and a driven asynchronous set or reset is a reset synchronizer, not judged here.
    groups = [(name, net) for name, net in module.get("netnames", {}).items()
              if truthy(net.get("attributes", {}).get("async_reg", 0))]

    # Stage flip-flops: those on a net marked async_reg, and those of the same source lines that are
    # chained to another of them. Synthesis keeps the name of a stage net on only some of its bits, so the
    # other stages are found by the source line that their cells keep.
    def location(cell_name):
        return netlist.cells[cell_name].get("attributes", {}).get("src", "").split("|")[0]

    def clock(cell_name):
        return netlist.cells[cell_name]["connections"].get("CLK", [None])[0]

    def d_flop(cell_name):
        bits = netlist.cells[cell_name]["connections"].get("DI", [])
        if len(bits) != 1:
            return None
        kind, detail = netlist.source(bits[0])
        return detail if kind == "flop" else None

    group_of = {}
    unnamed = 0
    odd = []
    for group, net in sorted(groups):
        for bit in net["bits"]:
            kind, detail = netlist.source(bit)
            if kind == "flop":
                group_of.setdefault(detail, group)
            elif kind in ("undriven", "constant"):
                unnamed += 1
            else:
                odd.append(f"{group}: a stage bit is driven by {kind} {detail}, not a flip-flop")
    locations = {location(cell) for cell in group_of} - {""}
    same_lines = [name for name, cell in netlist.cells.items() if cell["type"] == FLOP and location(name) in locations]
    stages = set(group_of)
    for name in same_lines:
        before = d_flop(name)
        if before and location(before) == location(name) and clock(before) == clock(name):
            stages.update((name, before))

    def is_chained(name):
        before = d_flop(name)
        return before in stages and location(before) == location(name) and clock(before) == clock(name)

    counts = {"flop": 0, "pin": 0, "hard": 0, "reset": 0}
    failures = odd
    listing = []
    for cell_name in sorted(stages, key=lambda name: (group_of.get(name, ""), name)):
        if is_chained(cell_name):
            continue
        cell = netlist.cells[cell_name]
        d_bits = cell["connections"].get("DI", [])
        q = cell["connections"].get("Q", [None])[0]
        group = group_of.get(cell_name) or netlist.name(q)
        label = f"{group} ({netlist.name(q)})"
        if len(d_bits) != 1:
            failures.append(f"{label}: first stage without a single D input")
            continue
        d = d_bits[0]
        kind, detail = netlist.source(d)
        if kind == "constant":
            lsr = cell["connections"].get("LSR", ["0"])[0]
            if isinstance(lsr, int):
                counts["reset"] += 1
                listing.append(f"{label}: reset synchronizer, asynchronous input {netlist.name(lsr)}, not judged")
            else:
                failures.append(f"{label}: first stage with a constant D and no asynchronous input")
            continue
        if kind == "flop":
            source_clock = clock(detail)
            if source_clock == clock(cell_name):
                failures.append(f"{label}: D is {netlist.name(d)}, a flip-flop of the same clock "
                                f"{netlist.name(source_clock)}, so nothing crosses here")
                continue
            counts["flop"] += 1
            listing.append(f"{label}: flip-flop {netlist.name(d)} ({netlist.name(source_clock)} to "
                           f"{netlist.name(clock(cell_name))})")
            continue
        if kind in ("pin", "hard"):
            counts[kind] += 1
            listing.append(f"{label}: {'pin' if kind == 'pin' else 'PLL lock'} {netlist.name(d)}")
            continue
        if kind == "logic":
            cell_d = netlist.cells[detail]
            sources = netlist.cone(d)
            inputs = lut_inputs(cell_d) if cell_d["type"] == "LUT4" else None
            if inputs is not None and len(inputs) == 1 and len(sources) == 1 and sources[0][0] in ("pin", "hard"):
                counts[sources[0][0]] += 1
                listing.append(f"{label}: {sources[0][0]} {netlist.name(sources[0][2])} through an inverter")
                continue
            described = []
            for source_kind, source, bit in sources[:8]:
                if source_kind == "flop":
                    described.append(f"{netlist.name(bit)} (flip-flop of {netlist.name(clock(source))} at "
                                     f"{location(source) or 'no source line'})")
                else:
                    described.append(f"{netlist.name(bit)} ({source_kind})")
            more = f" and {len(sources) - 8} more" if len(sources) > 8 else ""
            failures.append(f"{label}: D is {netlist.name(d)}, logic ({cell_d['type']}) of "
                            f"{', '.join(described)}{more}")
            continue
        failures.append(f"{label}: D is {netlist.name(d)}, {kind}")

    if args.list:
        for line in listing:
            print(line)
    for line in failures:
        print("FAIL " + line)
    first_stages = counts["flop"] + counts["pin"] + counts["hard"] + counts["reset"] + len(failures)
    print(f"{len(groups)} synchronizer nets, {len(stages)} stage flip-flops ({unnamed} stage bits without their "
          f"net name, found by source line), {first_stages} first stages: {counts['flop']} from flip-flops of another clock, {counts['pin']} "
          f"from pins, {counts['hard']} from PLL lock, {counts['reset']} reset synchronizers not judged, "
          f"{len(failures)} failed")
    if not groups:
        print("FAIL no net marked async_reg in the netlist")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
