#!/usr/bin/env python3
"""Copy the RTL for Icarus Verilog, rewriting the few constructs that it cannot parse or elaborate."""
import argparse
import pathlib
import re
import sys

# Icarus 13 has no assignment patterns and no whole-array assignment of
# multidimensional unpacked arrays. Each rewrite gives the same value, with
# packed struct members concatenated in their declared order and arrays
# copied element by element. A rewrite that no longer matches its text
# exactly once stops the run, because the RTL has changed under it, and so
# does a named pattern that matches no struct of its file or several.
TREE_RESET = """    if (rst) in_tree <= '{default: '0};
"""
TREE_RESET_LOOP = """    if (rst) begin
      for (int level = 1; level < 5; level++) in_tree[level] <= '0;
    end
"""
TREE_LOAD = """  always_ff @(posedge clk) long_tree <= long_next;
"""
TREE_LOAD_LOOP = """  always_ff @(posedge clk) begin
    for (int level = 1; level < 5; level++)
      for (int i = 0; i < NP; i++) long_tree[level][i] <= long_next[level][i];
  end
"""
IN_LOAD = """    else     in_tree <= in_next;
"""
IN_LOAD_LOOP = """    else
      for (int level = 1; level < 5; level++) in_tree[level] <= in_next[level];
"""

# Icarus 13 cannot elaborate a write to one bit of a two-dimensional packed
# output with loop indices, so the copy keeps the scheduler's turns in an
# unpacked array of rows and drives the output from it.
TURN_DECLARE = """  vec_t eth_held   [NE];
"""
TURN_DECLARE_ROWS = """  vec_t eth_held   [NE];
  vec_t turn_rows  [NE];

  for (genvar row = 0; row < NE; row++) begin : g_turn_rows
    assign turn[row] = turn_rows[row];
  end
"""
TURN_RESET = """      turn       <= '0;
"""
TURN_RESET_ROWS = """      for (int row = 0; row < NE; row++) turn_rows[row] <= '0;
"""
TURN_SET = """          turn[e][d]     <= turn_open[d] && !busy[d] && waits[e][d] && !other_first;
"""
TURN_SET_ROWS = """          turn_rows[e][d] <= turn_open[d] && !busy[d] && waits[e][d] && !other_first;
"""

# Icarus 13 reads a constant of a wildcard-imported package as unknown where
# it is an operand in a port connection, so the register bus of the control
# unit would strobe every target with X. The copy names the package.
BUS_TARGETS = ["CORE", "ETH", "LINK_LEFT", "LINK_RIGHT"]
BUS_SELECTS = [
    (f"    .s_write(rb_write && rb_target == TARGET_{t}), .s_read(rb_read && rb_target == TARGET_{t}),\n",
     f"    .s_write(rb_write && rb_target == ctrl_pkg::TARGET_{t}), .s_read(rb_read && rb_target == ctrl_pkg::TARGET_{t}),\n")
    for t in BUS_TARGETS
] + [
    ("    .reg_write(rb_write && rb_target == TARGET_LOCAL), .reg_read(rb_read && rb_target == TARGET_LOCAL),\n",
     "    .reg_write(rb_write && rb_target == ctrl_pkg::TARGET_LOCAL), .reg_read(rb_read && rb_target == ctrl_pkg::TARGET_LOCAL),\n"),
]

REWRITES = {
    "rtl/core/scheduler.sv": [
        (TREE_RESET, TREE_RESET_LOOP),
        (TREE_LOAD, TREE_LOAD_LOOP),
        (IN_LOAD, IN_LOAD_LOOP),
        (TURN_DECLARE, TURN_DECLARE_ROWS),
        (TURN_RESET, TURN_RESET_ROWS),
        (TURN_SET, TURN_SET_ROWS),
    ],
    "rtl/ctrl/ctrl_unit.sv": BUS_SELECTS,
}

STRUCT = re.compile(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", re.S)
FIELD = re.compile(r"(\w+)\s*(?:\[[^\]]*\]\s*)*;")


def struct_fields(text):
    """Field names of every packed struct in a file, in declared order."""
    structs = {}
    for body, name in STRUCT.findall(text):
        fields = []
        for line in body.split(";"):
            line = line.split("//")[0].strip()
            if line:
                fields.append(re.sub(r"\[[^\]]*\]", "", line).split()[-1])
        structs[name] = fields
    return structs


def split_top(text):
    """Split at the commas that are not nested in brackets."""
    parts, depth, last = [], 0, 0
    for i, c in enumerate(text):
        if c in "([{":
            depth += 1
        elif c in ")]}":
            depth -= 1
        elif c == "," and depth == 0:
            parts.append(text[last:i])
            last = i + 1
    parts.append(text[last:])
    return parts


def named_patterns(name, text):
    """Rewrite each named assignment pattern as a concatenation in the order of the struct whose fields it names."""
    structs = struct_fields(text)
    out, pos, errors = [], 0, 0
    while True:
        at = text.find("'{", pos)
        if at < 0:
            break
        depth, end = 0, at + 1
        while True:
            c = text[end]
            depth += c in "([{"
            depth -= c in ")]}"
            if depth == 0:
                break
            end += 1
        items = [item.split(":", 1) for item in split_top(text[at + 2:end])]
        if any(len(item) != 2 for item in items) or items[0][0].strip() == "default":
            out.append(text[pos:end + 1])
            pos = end + 1
            continue
        values = {key.strip(): value.strip() for key, value in items}
        matches = [fields for fields in structs.values() if sorted(fields) == sorted(values)]
        if len(matches) != 1:
            print(f"{name}: assignment pattern names {sorted(values)}, matching {len(matches)} structs")
            errors += 1
            out.append(text[pos:end + 1])
        else:
            out.append(text[pos:at] + "{" + ", ".join(values[f] for f in matches[0]) + "}")
        pos = end + 1
    out.append(text[pos:])
    return "".join(out), errors


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    names = set()
    errors = 0
    listed = []
    for name in args.files:
        path = pathlib.Path(name)
        if path.name in names:
            print(f"two RTL files named {path.name}")
            return 1
        names.add(path.name)
        text = path.read_text()
        text, pattern_errors = named_patterns(name, text)
        errors += pattern_errors
        for old, new in REWRITES.get(name, []):
            count = text.count(old)
            if count != 1:
                print(f"{name}: rewrite matches {count} times, expected once:\n{old}")
                errors += 1
                continue
            text = text.replace(old, new)
        (out / path.name).write_text(text)
        listed.append(str(out / path.name))
    for name in REWRITES:
        if name not in args.files:
            print(f"{name} is not in the file list")
            errors += 1
    if errors:
        return 1

    # packages first, because Icarus resolves imports in file order
    packages = [f for f in listed if f.endswith("rtr_pkg.sv")]
    packages += [f for f in listed if f.endswith("_pkg.sv") and f not in packages]
    (out / "files.f").write_text("\n".join(packages + [f for f in listed if f not in packages]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
