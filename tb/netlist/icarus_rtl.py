#!/usr/bin/env python3
"""Copy the RTL for Icarus Verilog, rewriting the few constructs that it cannot parse or elaborate."""
import argparse
import pathlib
import sys

# Icarus 13 has no assignment patterns and no whole-array assignment of
# multidimensional unpacked arrays. Each rewrite gives the same value, with
# packed struct members concatenated in their declared order and arrays
# copied element by element. A rewrite that no longer matches its text
# exactly once stops the run, because the RTL has changed under it.
TREE_RESET = """    if (rst) in_tree <= '{default: '0};
"""
TREE_RESET_LOOP = """    if (rst) begin
      for (int level = 1; level < 5; level++) in_tree[level] <= '0;
    end
"""
TREE_LOAD = """  always_ff @(posedge clk) begin
    free_tree <= free_next;
    long_tree <= long_next;
  end
"""
TREE_LOAD_LOOP = """  always_ff @(posedge clk) begin
    for (int level = 1; level < 5; level++)
      for (int i = 0; i < NP; i++) begin
        free_tree[level][i] <= free_next[level][i];
        long_tree[level][i] <= long_next[level][i];
      end
  end
"""
IN_LOAD = """    else     in_tree <= in_next;
"""
IN_LOAD_LOOP = """    else
      for (int level = 1; level < 5; level++) in_tree[level] <= in_next[level];
"""

REWRITES = {
    "rtl/core/scheduler.sv": [
        (TREE_RESET, TREE_RESET_LOOP),
        (TREE_LOAD, TREE_LOAD_LOOP),
        (IN_LOAD, IN_LOAD_LOOP),
    ],
    "rtl/core/source_engine.sv": [
        ("'{start: w_x, words: w_words, count: w_len[1:0], mask: d_mask}",
         "{w_x, w_words, w_len[1:0], d_mask}"),
        ("'{words: w_words, multi: d_multi, mask: d_mask}",
         "{w_words, d_multi, d_mask}"),
        ("'{ptr: step(slot_q.ptr), rem: slot_q.rem - 1'b1, last: slot_q.rem == WORDS_BITS'(2),\n"
         "                       kind: (slot_q.kind == 2'd3) ? 2'd3 : slot_q.kind + 2'd1,\n"
         "                       entry: slot_q.entry, count: slot_q.count, mask: slot_q.mask}",
         "{step(slot_q.ptr), slot_q.rem - 1'b1, slot_q.rem == WORDS_BITS'(2),\n"
         "                       (slot_q.kind == 2'd3) ? 2'd3 : slot_q.kind + 2'd1,\n"
         "                       slot_q.entry, slot_q.count, slot_q.mask}"),
        ("'{ptr: desc_g.start, rem: desc_g.words, last: 1'b0, kind: 2'd0,\n"
         "                    entry: grant_entry, count: desc_g.count, mask: grant_mask}",
         "{desc_g.start, desc_g.words, 1'b0, 2'd0,\n"
         "                    grant_entry, desc_g.count, grant_mask}"),
    ],
}

# struct layouts the concatenations rely on
LAYOUTS = {
    "rtl/core/source_engine.sv": [
        """    ptr_t                  start;
    logic [WORDS_BITS-1:0] words;
    logic [1:0]            count;
    mask_t                 mask;
  } desc_t;""",
        """    logic [WORDS_BITS-1:0] words;
    logic                  multi;
    mask_t                 mask;
  } offer_t;""",
        """    ptr_t                  ptr;
    logic [WORDS_BITS-1:0] rem;
    logic                  last;
    logic [1:0]            kind;
    entry_t                entry;
    logic [1:0]            count;
    mask_t                 mask;
  } slot_t;""",
    ],
}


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
        for layout in LAYOUTS.get(name, []):
            if text.count(layout) != 1:
                print(f"{name}: struct layout changed:\n{layout}")
                errors += 1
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
