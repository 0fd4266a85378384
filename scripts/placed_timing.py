#!/usr/bin/env python3
"""Estimate the worst paths of a placed but unrouted nextpnr-ecp5 netlist.

nextpnr 0.11 prints each clock's estimated Fmax after placement but no path,
so this script repeats the estimate from the placed netlist that
`nextpnr-ecp5 --no-route --write placed.json` leaves. Each connection costs
what nextpnr's ECP5 placer predicts for it (76 ps per unit of distance at
speed grade 8, with the same allowances for carry chains, wide-function
multiplexers and nearby cells), and each cell costs its speed-grade-8 figure
from the Trellis timing database (worst corner, rounded). The result is an
estimate for finding which paths limit a clock, not a timing sign-off.

Usage: placed_timing.py PLACED_JSON [--paths N] [--clock NAME] [--groups N]

It prints, for every clock, the estimated Fmax, the worst path cell by cell,
and the number of failing endpoints grouped by the hierarchy of their start
and end cells. It exits non-zero when the netlist cannot be read, holds no
placed cell, or holds a cell type that it has no timing for.
"""

import argparse
import collections
import json
import re
import sys

PS_PER_UNIT = 120 - 22 * 2  # speed grade 8

# combinational arcs: (cell type, from pin prefix, to pin prefix) -> ps
COMB_LUT = 180      # A..D -> F
COMB_MUX = 306      # A..D -> OFX through the LUT and the wide multiplexer
MUX_M = 193         # M -> OFX, FXA/FXB -> OFX
CARRY_IN = 355      # A..D -> FCO
CARRY_CHAIN = 56    # FCI -> FCO
CARRY_SUM = 328     # FCI -> F
RAM_READ = 180      # RAD -> F
RAM_WCK = 714       # WCK -> F (LUT RAM written and read in one cycle)
FF_CLK_Q = 395
FF_SETUP = {"LSR": 287}
BRAM_CLK_Q = {"NOREG": 4263, "OUTREG": 738}
BRAM_SETUP = 256

BEL_RE = re.compile(r"X(\d+)/Y(\d+)/(\S+)")


def parse_args():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("placed")
    ap.add_argument("--paths", type=int, default=1, help="worst paths printed per clock")
    ap.add_argument("--clock", default=None, help="only this clock")
    ap.add_argument("--groups", type=int, default=15, help="failing groups printed per clock")
    ap.add_argument("--depth", type=int, default=3, help="hierarchy levels kept in a group name")
    ap.add_argument("--group-paths", action="store_true", help="print the worst path of each failing group")
    ap.add_argument("--target", action="append", default=[], metavar="CLOCK=MHZ",
                    help="target of a clock, for the failing-endpoint groups")
    ap.add_argument("--log", help="nextpnr log, for the targets of every clock and its own estimates")
    return ap.parse_args()


def bel_loc(cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        return None
    m = BEL_RE.match(bel)
    if not m:
        return None
    site = m.group(3)
    z = 0
    sm = re.match(r"SLICE([A-D])", site)
    if sm:
        z = "ABCD".index(sm.group(1))
    return int(m.group(1)), int(m.group(2)), z


def net_delay(src, sport, dst, dport):
    if (sport == "FCO" and dport == "FCI") or dport in ("FXA", "FXB"):
        return 0
    if sport.startswith("F") and dport.startswith("DI"):
        if src[:2] == dst[:2]:
            return 0
    dx = abs(src[0] - dst[0])
    dy = abs(src[1] - dst[1])
    return PS_PER_UNIT * (3 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))


def base(pin):
    return pin.rstrip("0123456789")


class Design:
    def __init__(self, path):
        with open(path) as f:
            data = json.load(f)
        mods = data.get("modules", {})
        if len(mods) != 1:
            raise SystemExit(f"error: expected one module in {path}, found {len(mods)}")
        mod = next(iter(mods.values()))
        self.cells = mod["cells"]
        self.bit_names = {}
        for name, info in mod.get("netnames", {}).items():
            for b in info["bits"]:
                if isinstance(b, int) and (b not in self.bit_names or len(name) < len(self.bit_names[b])):
                    self.bit_names[b] = name
        self.loc = {}
        self.drivers = {}          # bit -> (cell, port)
        self.users = collections.defaultdict(list)  # bit -> [(cell, port)]
        unplaced = 0
        for cname, c in self.cells.items():
            loc = bel_loc(c)
            if loc is None:
                unplaced += 1
                continue
            self.loc[cname] = loc
            dirs = c.get("port_directions", {})
            for port, bits in c["connections"].items():
                for i, b in enumerate(bits):
                    if not isinstance(b, int):
                        continue
                    pname = port if len(bits) == 1 else f"{port}{i}"
                    if dirs.get(port) == "output":
                        self.drivers[b] = (cname, pname)
                    else:
                        self.users[b].append((cname, pname))
        if not self.loc:
            raise SystemExit(f"error: no placed cell in {path}")
        self.unplaced = unplaced

    def clock_of(self, cname, pin="CLK"):
        c = self.cells[cname]
        bits = c["connections"].get(pin)
        if not bits or not isinstance(bits[0], int):
            return None
        return self.bit_names.get(bits[0], f"bit{bits[0]}")


SEQ_START = {
    "TRELLIS_FF": ("CLK", ["Q"]),
}


def analyse(d, args):
    # timing graph over (cell, pin) nodes
    arcs = collections.defaultdict(list)   # node -> [(node, ps, kind)]
    indeg = collections.Counter()
    starts = {}      # node -> (clock, launch ps)
    ends = {}        # node -> (clock, setup ps)
    unknown = collections.Counter()
    clock_bits = set()

    for cname, c in d.cells.items():
        if cname not in d.loc:
            continue
        t = c["type"]
        conns = c["connections"]
        dirs = c.get("port_directions", {})

        def pins(direction):
            out = []
            for port, bits in conns.items():
                if dirs.get(port) != direction:
                    continue
                for i, b in enumerate(bits):
                    if isinstance(b, int):
                        out.append(port if len(bits) == 1 else f"{port}{i}")
            return out

        ins, outs = pins("input"), pins("output")
        if t == "TRELLIS_FF":
            clk = d.clock_of(cname)
            clock_bits.add(conns["CLK"][0])
            for o in outs:
                starts[(cname, o)] = (clk, FF_CLK_Q)
            for i in ins:
                if i == "CLK":
                    continue
                ends[(cname, i)] = (clk, FF_SETUP.get(base(i), 0))
        elif t == "TRELLIS_COMB":
            mode = c.get("parameters", {}).get("MODE", "LOGIC") or "LOGIC"
            for i in ins:
                b = base(i)
                for o in outs:
                    ob = base(o)
                    ps = None
                    if b in ("A", "B", "C", "D"):
                        ps = {"F": COMB_LUT, "OFX": COMB_MUX, "FCO": CARRY_IN}.get(ob)
                    elif b == "FCI":
                        ps = {"FCO": CARRY_CHAIN, "F": CARRY_SUM}.get(ob)
                    elif b in ("M", "FXA", "FXB", "SEL", "F"):
                        ps = MUX_M if ob == "OFX" else None
                    elif b in ("RAD",):
                        ps = RAM_READ if ob == "F" else None
                    elif b in ("WAD", "WD", "WRE"):
                        ps = None   # ends at the RAM write
                    if ps is not None:
                        arcs[(cname, i)].append(((cname, o), ps, "cell"))
                    if b in ("WAD", "WD", "WRE") and mode == "DPRAM":
                        pass
                if b in ("WAD", "WD", "WRE") and mode == "DPRAM":
                    clk = d.clock_of(cname, "WCK")
                    ends[(cname, i)] = (clk, 0)
            if mode == "DPRAM" and "WCK" in conns:
                clk = d.clock_of(cname, "WCK")
                for o in outs:
                    if base(o) == "F":
                        starts[(cname, o)] = (clk, RAM_WCK)
        elif t == "DP16KD":
            # In the 36-bit mode every output belongs to the read port, the one
            # whose write enable is tied off; otherwise DOA and DOB follow CLKA and CLKB.
            p = c.get("parameters", {})
            wide = any(int(str(p.get(f"DATA_WIDTH_{s}", "0")), 2 if set(str(p.get(f"DATA_WIDTH_{s}", "0"))) <= {"0", "1"} else 10) == 36
                       for s in "AB")
            read_side = None
            if wide:
                for s in "AB":
                    we = conns.get(f"WE{s}") or ["0"]
                    if not isinstance(we[0], int):
                        read_side = s
            for o in outs:
                side = read_side or ("A" if o.startswith("DOA") else "B")
                mode = str(p.get(f"REGMODE_{side}", "NOREG"))
                clk = d.clock_of(cname, f"CLK{side}")
                starts[(cname, o)] = (clk, BRAM_CLK_Q.get(mode, BRAM_CLK_Q["NOREG"]))
            for i in ins:
                if i.startswith("CLK"):
                    continue
                side = "A" if re.search(r"A\d*$", i) else "B"
                if wide and base(i) in ("DIA", "DIB"):
                    side = "A" if read_side == "B" else "B"
                clk = d.clock_of(cname, f"CLK{side}")
                ends[(cname, i)] = (clk, BRAM_SETUP)
        elif t == "TRELLIS_RAMW":
            for i in ins:
                for o in outs:
                    arcs[(cname, i)].append(((cname, o), 0, "cell"))
        elif t in ("TRELLIS_IO", "DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS",
                   "IDDRX1F", "ODDRX2F", "ODDRX1F", "DELAYG", "TRELLIS_ECLKBUF", "DDRDLLA",
                   "DLLDELD", "GSR", "SGSR", "TRELLIS_GSR", "OSCG", "IOLOGIC", "SIOLOGIC",
                   "USRMCLK", "JTAGG", "DQSBUFM", "TRELLIS_DPR16X4", "$__ECP5_PDPW16KD"):
            # I/O, clocking and cells of the I/O ring: their own paths are not estimated;
            # each input ends a path and each output starts one at zero
            for o in outs:
                starts[(cname, o)] = (None, 0)
            for i in ins:
                ends[(cname, i)] = (None, 0)
        else:
            unknown[t] += 1

    if unknown:
        for t, n in unknown.items():
            print(f"error: no timing for cell type {t} ({n} cells)", file=sys.stderr)
        raise SystemExit(2)

    # nets
    for b, (dc, dp) in d.drivers.items():
        if b in clock_bits:
            continue
        src = (dc, dp)
        for uc, up in d.users.get(b, []):
            if up in ("CLK", "WCK", "CLKA", "CLKB"):
                continue
            ps = net_delay(d.loc[dc], dp, d.loc[uc], up)
            arcs[src].append(((uc, up), ps, "net"))

    for n, lst in arcs.items():
        for m, _, _ in lst:
            indeg[m] += 1

    # longest arrival per (node, launch clock), Kahn order
    nodes = set(arcs) | set(indeg) | set(starts) | set(ends)
    arrival = {}
    pred = {}
    for n, (clk, ps) in starts.items():
        arrival[(n, clk)] = ps
    by_node = collections.defaultdict(dict)
    for (n, clk), ps in arrival.items():
        by_node[n][clk] = ps
    queue = collections.deque(n for n in nodes if indeg[n] == 0)
    seen = 0
    while queue:
        n = queue.popleft()
        seen += 1
        for m, ps, kind in arcs.get(n, []):
            if m in starts:
                pass
            else:
                for clk, a in by_node[n].items():
                    v = a + ps
                    if v > by_node[m].get(clk, -1):
                        by_node[m][clk] = v
                        pred[(m, clk)] = (n, ps, kind)
            indeg[m] -= 1
            if indeg[m] == 0:
                queue.append(m)
    loops = len(nodes) - seen

    # endpoints
    per_clock = collections.defaultdict(list)
    for n, (clk, setup) in ends.items():
        if clk is None:
            continue
        a = by_node[n].get(clk)
        if a is None:
            continue
        per_clock[clk].append((a + setup, n))

    targets = {}
    estimates = {}
    if args.log:
        fmax_re = re.compile(r"Max frequency for clock\s+'(.+)': ([0-9.]+) MHz \((?:PASS|FAIL) at ([0-9.]+) MHz\)")
        with open(args.log) as f:
            for line in f:
                m = fmax_re.search(line)
                if m:
                    estimates[m.group(1)] = float(m.group(2))
                    targets[m.group(1)] = float(m.group(3))
        if not targets:
            raise SystemExit(f"error: no clock result in {args.log}")
    for t in args.target:
        k, v = t.split("=")
        targets[k] = float(v)

    def trace(n, clk):
        path = [n]
        while (n, clk) in pred:
            n = pred[(n, clk)][0]
            path.append(n)
        return list(reversed(path))

    def show(path, clk):
        for node in path:
            cname, pin = node
            x, y, _ = d.loc[cname]
            a = by_node[node].get(clk, 0)
            print(f"   {a / 1000:6.2f}  X{x:3d} Y{y:3d}  {d.cells[cname]['type'][:12]:12s} {pin:6s} {cname[:150]}")

    def group(cname):
        parts = re.split(r"[.]", cname.lstrip("~"))
        return ".".join(parts[:args.depth])

    print(f"cells placed: {len(d.loc)}, unplaced: {d.unplaced}, timing nodes in loops: {loops}")
    print(f"{'clock':28s} {'target':>8s} {'nextpnr':>8s} {'here':>8s}  failing endpoints")
    for clk in per_clock:
        per_clock[clk].sort(reverse=True)
    for clk in sorted(per_clock):
        lst = per_clock[clk]
        worst = lst[0][0]
        tgt = targets.get(clk)
        fails = sum(1 for a, _ in lst if tgt and a > 1e6 / tgt)
        print(f"{clk:28s} {tgt or 0:8.2f} {estimates.get(clk, 0):8.2f} {1e6 / worst:8.2f}  {fails if tgt else '-'}")
    for clk in sorted(per_clock):
        if args.clock and clk != args.clock:
            continue
        lst = per_clock[clk]
        worst = lst[0][0]
        print(f"\n== clock {clk}: {len(lst)} endpoints, worst {worst / 1000:.2f} ns, "
              f"estimated Fmax {1e6 / worst:.1f} MHz")
        for k in range(min(args.paths, len(lst))):
            total, n = lst[k]
            path = trace(n, clk)
            print(f"-- path {k + 1}: {total / 1000:.2f} ns")
            show(path, clk)
        if clk in targets:
            period = 1e6 / targets[clk]
            groups = collections.Counter()
            worst_of = {}
            for total, n in lst:
                if total <= period:
                    break
                path = trace(n, clk)
                key = (group(path[0][0]), group(n[0]))
                groups[key] += 1
                worst_of.setdefault(key, (total, path))
            print(f"-- endpoints over {period / 1000:.2f} ns by start and end group:")
            for (s, e), cnt in groups.most_common(args.groups):
                print(f"   {cnt:6d}  {s}  ->  {e}  (worst {worst_of[(s, e)][0] / 1000:.2f} ns)")
            if args.group_paths:
                for key, _ in groups.most_common(args.groups):
                    total, path = worst_of[key]
                    print(f"-- worst of {key[0]} -> {key[1]}: {total / 1000:.2f} ns")
                    show(path, clk)
    return 0


def main():
    args = parse_args()
    d = Design(args.placed)
    sys.exit(analyse(d, args))


if __name__ == "__main__":
    main()
