#!/usr/bin/env python3
"""Check the logic depth on the core's connections in a hierarchical netlist."""
import argparse
import collections
import json
import sys

sys.setrecursionlimit(200000)

# fabric cells; any other cell type in a module is an instance of ours
PRIMS = {'TRELLIS_FF', 'LUT4', 'CCU2C', 'TRELLIS_DPR16X4', 'PFUMX', 'L6MUX21', 'DP16KD'}


class Module:
    def __init__(self, name, body):
        self.name = name
        self.cells = body['cells']
        self.ports = body['ports']
        self.driver = {}
        self.loads = collections.Counter()
        self.in_port = {}
        for cn, c in self.cells.items():
            for pn, direction in c.get('port_directions', {}).items():
                for b in c['connections'][pn]:
                    if not isinstance(b, int):
                        continue
                    if direction == 'output':
                        self.driver[b] = (cn, pn)
                    else:
                        self.loads[b] += 1
        self.out_uses = collections.Counter()
        for pn, p in self.ports.items():
            for b in p['bits']:
                if not isinstance(b, int):
                    continue
                if p['direction'] == 'input':
                    self.in_port[b] = pn
                else:
                    self.out_uses[b] += 1
        self.memo = {}

    # Deepest LUT count from each source to a net. A source is 'ff', 'in:<port>'
    # or 'inst:<instance>'. A carry chain counts one LUT where it is entered.
    def arrival(self, b):
        if not isinstance(b, int):
            return {}
        if b in self.memo:
            return self.memo[b]
        self.memo[b] = {}
        r = {}

        def merge(bits, add):
            for x in bits:
                for s, d in self.arrival(x).items():
                    if d + add > r.get(s, -1):
                        r[s] = d + add

        if b in self.in_port:
            r['in:' + self.in_port[b]] = 0
        if b in self.driver:
            cn, pn = self.driver[b]
            c = self.cells[cn]
            conn = c['connections']
            t = c['type']
            if t == 'TRELLIS_FF':
                r['ff'] = 0
            elif t == 'LUT4':
                merge(conn['A'] + conn['B'] + conn['C'] + conn['D'], 1)
            elif t == 'CCU2C':
                half = {'S0': '0', 'S1': '1'}.get(pn)
                ins = ['A0', 'B0', 'C0', 'D0', 'A1', 'B1', 'C1', 'D1']
                if half:
                    ins = [x for x in ins if x.endswith(half)]
                merge(sum((conn[x] for x in ins), []), 1)
                merge(conn['CIN'], 0)
            elif t == 'TRELLIS_DPR16X4':
                merge(conn['RAD'], 1)
            elif t in PRIMS:
                for ipn, direction in c['port_directions'].items():
                    if direction == 'input':
                        merge(conn[ipn], 1)
            else:
                r['inst:' + cn] = 0
        self.memo[b] = r
        return r

    # every place where a path ends: register and LUT RAM write inputs,
    # instance inputs and output ports
    def sinks(self, instances):
        found = []
        for cn, c in self.cells.items():
            conn = c['connections']
            if c['type'] == 'TRELLIS_FF':
                found += [('register', conn[p]) for p in ('DI', 'CE') if p in conn]
            elif c['type'] == 'TRELLIS_DPR16X4':
                found += [('register', conn[p]) for p in ('WAD', 'DI', 'WRE')]
            elif cn in instances:
                found += [('inst:%s.%s' % (cn, p), conn[p])
                          for p, d in c['port_directions'].items() if d == 'input']
        for pn, p in self.ports.items():
            if p['direction'] == 'output':
                found.append(('out:' + pn, p['bits']))
        return found

    def input_depth(self, port):
        depth = -1
        for label, bits in self.sinks(()):
            for b in bits:
                depth = max(depth, self.arrival(b).get('in:' + port, -1))
        return depth

    def output_depth(self, port):
        depth = -1
        for b in self.ports[port]['bits']:
            for s, d in self.arrival(b).items():
                depth = max(depth, d)
        return depth


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument('netlist', help='Yosys JSON of the core, synthesized with its hierarchy kept')
    ap.add_argument('--top', default='core')
    ap.add_argument('--limit', type=int, default=2, help='LUTs allowed on a connection between units')
    ap.add_argument('--exclusive', default='',
                    help='comma-separated outputs whose flip-flops may drive nothing else')
    ap.add_argument('--inputs', default='',
                    help='comma-separated module.port:LUTs, the most logic that an instance of a '
                         'module whose name starts so may put between that input and a flip-flop')
    args = ap.parse_args()

    with open(args.netlist) as f:
        design = json.load(f)
    bodies = {n: b for n, b in design['modules'].items() if not b.get('attributes', {}).get('blackbox')}
    if args.top not in bodies:
        print('no module %s in %s' % (args.top, args.netlist))
        return 1
    top = Module(args.top, bodies[args.top])
    instances = {cn: c['type'] for cn, c in top.cells.items() if c['type'] not in PRIMS}
    for cn, t in instances.items():
        if t not in bodies:
            print('instance %s of %s has no body in the netlist' % (cn, t))
            return 1
    modules = {}

    def module(t):
        if t not in modules:
            modules[t] = Module(t, bodies[t])
        return modules[t]

    faults = []
    checked = 0

    # Connections in the core's own logic: from an instance or a core input to
    # anything, and from a core flip-flop to an instance.
    worst = {}
    for label, bits in top.sinks(instances):
        for b in bits:
            for s, d in top.arrival(b).items():
                if s == 'ff' and not label.startswith('inst:'):
                    continue
                if s.startswith('in:rst') or label.endswith('.rst') or label.endswith('.rst_in'):
                    continue
                key = (s, label)
                checked += 1
                if d > worst.get(key, -1):
                    worst[key] = d
    for (s, label), d in sorted(worst.items()):
        if d > args.limit:
            faults.append('%s -> %s: %d LUTs' % (s, label, d))

    # Outputs: from a flip-flop with no logic after it, in the core or in the
    # instance that drives them.
    exclusive = [x for x in args.exclusive.split(',') if x]
    for pn, p in sorted(top.ports.items()):
        if p['direction'] != 'output':
            continue
        for i, b in enumerate(p['bits']):
            if not isinstance(b, int):
                continue
            if b not in top.driver:
                faults.append('output %s[%d] has no driver' % (pn, i))
                continue
            cn, opn = top.driver[b]
            c = top.cells[cn]
            checked += 1
            if c['type'] == 'TRELLIS_FF':
                shared = top.loads[b] > 0 or top.out_uses[b] > 1
            elif cn in instances:
                sub = module(instances[cn])
                sb = sub.ports[opn]['bits'][c['connections'][opn].index(b)]
                if not isinstance(sb, int):
                    continue
                if sub.output_depth(opn) != 0 or sb not in sub.driver or \
                        sub.cells[sub.driver[sb][0]]['type'] != 'TRELLIS_FF':
                    faults.append('output %s[%d] is not a flip-flop of %s' % (pn, i, cn))
                    continue
                shared = top.loads[b] > 0 or top.out_uses[b] > 1 or \
                    sub.loads[sb] > 0 or sub.out_uses[sb] > 1
            else:
                faults.append('output %s[%d] comes from logic' % (pn, i))
                continue
            if pn in exclusive and shared:
                faults.append('output %s[%d] shares its flip-flop inside the core' % (pn, i))

    # Inputs of the instances that must be registered at once
    for item in [x for x in args.inputs.split(',') if x]:
        name, limit = item.split(':')
        prefix, port = name.rsplit('.', 1)
        seen = 0
        for cn, t in sorted(instances.items()):
            if not t.startswith(prefix):
                continue
            sub = module(t)
            if port not in sub.ports or sub.ports[port]['direction'] != 'input':
                continue
            seen += 1
            checked += 1
            depth = sub.input_depth(port)
            if depth > int(limit):
                faults.append('%s.%s: %d LUTs before a flip-flop' % (cn, port, depth))
        if seen == 0:
            faults.append('no instance of %s has an input %s' % (prefix, port))

    if checked == 0:
        print('nothing was checked')
        return 1
    for line in faults:
        print(line)
    print('%d connections checked, %d faults' % (checked, len(faults)))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
