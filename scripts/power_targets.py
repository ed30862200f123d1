#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_targets.py    Release targets of the top's power and cells
# ----------------------------------------------------------------------

import argparse
import sys

# Limits of specification 9.7
TARGETS = [
    ("idle.top_mw",      "top's standard cells at idle",          4.7,    "mW"),
    ("workload.top_mw",  "top's standard cells at peak",          21.82,  "mW"),
    ("idle.sram_mw",     "SRAMs by Liberty at idle",              5.0,    "mW"),
    ("workload.sram_mw", "SRAMs by Liberty at peak",              28.0,   "mW"),
    ("hold_buffers",     "top's hold buffers, final",             2933,   ""),
    ("placed_area_um2",  "top's own placed cell area, final",     9467.0, "um2"),
]


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2:
                figures[fields[0]] = fields[1:]
    return figures


def read_growth(path):
    counts = None
    areas = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("kind"):
                section = "count"
            elif line.startswith("area"):
                section = "area"
            elif line.startswith("hold repair") and section == "count":
                counts = int(line.split()[-1])
            elif line.startswith("placed cells") and section == "area":
                areas = float(line.split()[-1])
    if counts is None or areas is None:
        sys.exit(f"FAIL no hold repair count or placed area in {path}")
    return counts, areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures")
    parser.add_argument("growth")
    args = parser.parse_args()

    figures = read_figures(args.figures)
    hold, area = read_growth(args.growth)
    values = {"hold_buffers": hold, "placed_area_um2": area}
    for key, _, _, _ in TARGETS[:4]:
        if key not in figures:
            sys.exit(f"FAIL no figure {key} in {args.figures}")
        values[key] = float(figures[key][0])

    failed = 0
    for key, name, limit, unit in TARGETS:
        verdict = "PASS" if values[key] <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {name:38s} {values[key]:>10} {unit:3s} at most {limit}")
    forward = figures.get("forward.sram_mw")
    if forward:
        print(f"INFO SRAMs by Liberty, forward window       {forward[0]:>10} mW")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
