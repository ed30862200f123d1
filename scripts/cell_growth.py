#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_growth.py    Cells added by each layout stage, by kind
# ----------------------------------------------------------------------
"""Usage: cell_growth.py RESULTS_DIR [--stages S1,S2,...]

Counts the instances of each stage's netlist (RESULTS_DIR/STAGE.v) by
the kind that the name of a new instance gives, and prints the cells
added or removed from stage to stage. Taps, fill and decap are counted
apart from the placed cells.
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


def count(path):
    counts = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            counts[kind_of(*match.groups())] += 1
    if not counts:
        sys.exit("cell_growth: no instance read from %s" % path)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    parser.add_argument("--stages", default=",".join(STAGES))
    args = parser.parse_args()

    stages = args.stages.split(",")
    table = {}
    for stage in stages:
        path = os.path.join(args.results, stage + ".v")
        if not os.path.exists(path):
            sys.exit("cell_growth: %s is missing" % path)
        table[stage] = count(path)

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


if __name__ == "__main__":
    main()
