#!/usr/bin/env python3
"""Pick the flip-flops of small control sets whose enable or synchronous reset goes back into logic."""

import argparse
import collections
import re
import sys

# Yosys fine-grained flip-flop types before ECP5 mapping, with the meaning of each polarity letter
LAYOUT = {
    ("DFF", 1): "C", ("DFF", 3): "CRV",
    ("DFFE", 2): "CE", ("DFFE", 4): "CRVE",
    ("SDFF", 3): "CRV", ("SDFFE", 4): "CRVE", ("SDFFCE", 4): "CRVE",
}
KEPT_TYPES = ("ALDFF", "ALDFFE", "DFFSR", "DFFSRE", "DLATCH", "DLATCHSR")

Control = collections.namedtuple("Control", "clock clock_pol enable enable_pol reset reset_pol mode")


class NetlistError(Exception):
    pass


def cells_of(path):
    """Yield (module, cell name, type, connections) for each cell of an RTLIL file."""
    module = None
    cell = None
    try:
        handle = open(path)
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith(("#", "attribute", "autoidx", "wire", "parameter")):
                continue
            words = line.split(None, 2)
            if words[0] == "module":
                module = words[1]
            elif words[0] == "cell":
                if module is None or len(words) != 3:
                    raise NetlistError(f"{path}:{number}: cell outside a module or without a name")
                cell = (words[1], words[2], {})
            elif words[0] == "connect" and cell is not None:
                if len(words) != 3:
                    raise NetlistError(f"{path}:{number}: cannot read '{line}'")
                cell[2][words[1]] = words[2]
            elif words[0] == "end" and cell is not None:
                yield module, cell[1], cell[0], cell[2]
                cell = None
            elif words[0] == "end":
                module = None
            elif cell is not None:
                raise NetlistError(f"{path}:{number}: unexpected '{line}' in cell {cell[1]}")
            elif words[0] not in ("connect", "process", "memory", "switch", "case", "sync", "assign"):
                raise NetlistError(f"{path}:{number}: unexpected '{line}'")
    if module is not None or cell is not None:
        raise NetlistError(f"{path} ends inside a module")


def control_of(kind, connections):
    match = re.fullmatch(r"\$_([A-Z]+)_([PN01]+)_", kind)
    if not match:
        raise NetlistError(f"cell type {kind} is not a Yosys flip-flop")
    base, letters = match.groups()
    if base in KEPT_TYPES:
        return None
    layout = LAYOUT.get((base, len(letters)))
    if layout is None:
        raise NetlistError(f"cell type {kind} is not expected before flip-flop mapping")
    pol = dict(zip(layout, letters))
    for port in ("C", "D", "Q") + (("E",) if "E" in pol else ()) + (("R",) if "R" in pol else ()):
        if port not in connections and "\\" + port not in connections:
            raise NetlistError(f"{kind} cell has no {port} connection")
    net = {port.lstrip("\\"): value for port, value in connections.items()}
    mode = None
    if "R" in pol:
        mode = "sync" if base.startswith("SDFF") else "async"
    return Control(net["C"], pol["C"], net.get("E"), pol.get("E"),
                   net.get("R"), pol.get("R"), mode)


def reduced(control):
    """The control set a flip-flop joins once its enable and synchronous reset become logic."""
    if control.mode == "async":
        return control._replace(enable=None, enable_pol=None)
    return Control(control.clock, control.clock_pol, None, None, None, None, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flops", help="RTLIL of the flip-flop cells (write_rtlil -selected)")
    parser.add_argument("--below", type=int, required=True,
                        help="pick sets with fewer flip-flops than this")
    parser.add_argument("--selection", required=True, help="Yosys selection file to write")
    parser.add_argument("--script", required=True, help="Yosys script that unmaps the selection")
    args = parser.parse_args()

    members = collections.defaultdict(list)
    total = 0
    try:
        for module, name, kind, connections in cells_of(args.flops):
            total += 1
            control = control_of(kind, connections)
            if control is not None:
                members[control].append((module, name))
    except NetlistError as error:
        print(f"small_control_sets: {error}", file=sys.stderr)
        return 2
    if not members:
        print(f"small_control_sets: {args.flops} holds no flip-flop", file=sys.stderr)
        return 2

    # A small set moves only where the set it joins, with every set moving there, is not small.
    size = {control: len(names) for control, names in members.items()}
    moving = collections.defaultdict(list)
    for control, count in size.items():
        target = reduced(control)
        if count < args.below and target != control:
            moving[target].append(control)

    picked = []
    sets = 0
    for target, controls in moving.items():
        if size.get(target, 0) + sum(size[control] for control in controls) >= args.below:
            for control in controls:
                picked.extend(members[control])
            sets += len(controls)

    singles = sum(1 for count in size.values() if count == 1)
    print(f"flip-flops {total}, control sets {len(size)}, single {singles}; "
          f"sets below {args.below} moved into logic {sets}, flip-flops {len(picked)}")

    with open(args.selection, "w") as handle:
        for module, name in sorted(picked):
            handle.write(f"{module.lstrip(chr(92))}/{name.lstrip(chr(92))}\n")
    with open(args.script, "w") as handle:
        handle.write(f"select -read {args.selection}\n")
        handle.write(f"select -assert-count {len(picked)} %\n")
        if picked:
            handle.write("dffunmap\n")
        handle.write("select -clear\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
