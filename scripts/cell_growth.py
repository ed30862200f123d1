#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_growth.py    Cells added by each layout stage, by kind
# ----------------------------------------------------------------------
"""Usage: cell_growth.py RESULTS_DIR [--stages S1,S2,...] [--lef LEF ...]

Counts the instances of each stage's netlist (RESULTS_DIR/STAGE.v) by
the kind that the name of a new instance gives, and prints the cells
added or removed from stage to stage. Taps, fill and decap are counted
apart from the placed cells. With --lef, the cell areas from the SIZE
of each macro in the given LEF files are summed by kind as well, in
um2; a cell that no LEF gives stops the script.
"""

import argparse
import collections
import os
import re
import sys

STAGES = ["synth", "power_grid", "global_place", "detail_place", "cts",
          "global_route", "detail_route", "final"]

# Instance name prefixes that the layout steps give to new cells
KINDS = [
    ("hold", "hold repair"),
    ("load", "slew and load repair"),
    ("max_length", "wire length repair"),
    ("max_cap", "slew and load repair"),
    ("fanout", "fanout repair"),
    ("rebuffer", "timing repair buffers"),
    ("split", "timing repair buffers"),
    ("remap", "timing repair logic"),
    ("clone", "timing repair logic"),
    ("clkbuf", "clock tree"),
    ("clkinv", "clock tree"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("wire", "router repair"),
]

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def kind_of(cell, name):
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "taps, fill and decap"
    name = name.lstrip("\\")
    for prefix, kind in KINDS:
        if name.startswith(prefix):
            return kind
    return "synthesized logic"


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[macro] = float(fields[1]) * float(fields[3].rstrip(";"))
    if not sizes:
        sys.exit("cell_growth: no macro size read from %s" % " ".join(paths))
    return sizes


def count(path, sizes=None, skip=()):
    counts = collections.Counter()
    areas = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match or match.group(1) in KEYWORDS or match.group(1) in skip:
                continue
            kind = kind_of(*match.groups())
            counts[kind] += 1
            if sizes is not None:
                if match.group(1) not in sizes:
                    sys.exit("cell_growth: no LEF gives the size of %s" % match.group(1))
                areas[kind] += sizes[match.group(1)]
    if not counts:
        sys.exit("cell_growth: no instance read from %s" % path)
    return counts, areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    parser.add_argument("--stages", default=",".join(STAGES))
    parser.add_argument("--lef", nargs="+", help="cell LEF files, for areas")
    parser.add_argument("--skip", nargs="*", default=[],
                        help="cells left out, such as hardened blocks and SRAMs")
    args = parser.parse_args()

    sizes = read_sizes(args.lef) if args.lef else None
    stages = args.stages.split(",")
    table = {}
    area = {}
    for stage in stages:
        path = os.path.join(args.results, stage + ".v")
        if not os.path.exists(path):
            sys.exit("cell_growth: %s is missing" % path)
        table[stage], area[stage] = count(path, sizes, set(args.skip))

    kinds = ["synthesized logic"] + sorted({kind for _, kind in KINDS}) + ["taps, fill and decap"]
    width = max(len(stage) for stage in stages) + 2
    print("%-24s" % "kind" + "".join("%*s" % (width, stage) for stage in stages))
    for kind in kinds:
        if not any(table[stage][kind] for stage in stages):
            continue
        print("%-24s" % kind + "".join("%*d" % (width, table[stage][kind]) for stage in stages))
    placed = {stage: sum(v for k, v in table[stage].items() if k != "taps, fill and decap") for stage in stages}
    print("%-24s" % "placed cells" + "".join("%*d" % (width, placed[stage]) for stage in stages))
    first, last = stages[0], stages[-1]
    print("added from %s to %s: %d" % (first, last, placed[last] - placed[first]))
    if sizes is not None:
        print()
        print("%-24s" % "area (um2)" + "".join("%*s" % (width, stage) for stage in stages))
        for kind in kinds:
            if not any(table[stage][kind] for stage in stages):
                continue
            print("%-24s" % kind + "".join("%*.1f" % (width, area[stage][kind]) for stage in stages))
        placed_area = {stage: sum(v for k, v in area[stage].items() if k != "taps, fill and decap")
                       for stage in stages}
        print("%-24s" % "placed cells" + "".join("%*.1f" % (width, placed_area[stage]) for stage in stages))


if __name__ == "__main__":
    main()
