#!/usr/bin/env python3
# ----------------------------------------------------------------------
# count_cells.py    Cell counts of a flat netlist by unit
# ----------------------------------------------------------------------
"""Usage: count_cells.py NETLIST [DEPTH]

Counts the cells of each unit, a unit being the first DEPTH levels of
the instance path (kept modules are separated by '/', flattened ones by
'.'). Buffers, inverters and ties are counted apart, as are flops.
"""

import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\]./]*)\s*\(")


def unit_of(name, depth):
    name = name.lstrip("\\")
    parts = re.split(r"[/.]", name)
    if len(parts) == 1:
        return "(top)"
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:min(depth, len(parts) - 1)])


def main():
    depth = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    counts = collections.defaultdict(collections.Counter)
    for line in open(sys.argv[1]):
        match = CELL.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name = match.groups()
        kind = "cells"
        if re.match(r"(BUF|INV|HB|TIE)", cell):
            kind = "buffers"
        elif re.match(r"(DFF|SDF|DHL|DLL)", cell):
            kind = "flops"
        elif cell.startswith("fakeram") or cell.startswith("torp_"):
            kind = "macros"
        counts[unit_of(name, depth)][kind] += 1
    total = collections.Counter()
    print("%-48s %8s %8s %8s %8s" % ("unit", "logic", "flops", "buffers", "macros"))
    for unit in sorted(counts, key=lambda u: -sum(counts[u].values())):
        c = counts[unit]
        total.update(c)
        print("%-48s %8d %8d %8d %8d" % (unit, c["cells"] + c["flops"], c["flops"], c["buffers"], c["macros"]))
    print("%-48s %8d %8d %8d %8d" % ("total", total["cells"] + total["flops"], total["flops"], total["buffers"], total["macros"]))


if __name__ == "__main__":
    main()
