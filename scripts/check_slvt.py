#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_slvt.py    SLVT share of placed cells, by level and total
# ----------------------------------------------------------------------

import argparse
from collections import Counter

from layout_data import CheckError, Def, PHYSICAL, VT, report, run, verdict


def count_cells(path, macros):
    design = Def(path)
    flavours = Counter()
    instances = Counter()
    for name, master, status, location in design.components:
        if master in macros:
            instances[master] += 1
            continue
        if PHYSICAL.match(master):
            continue
        if location is None:
            raise CheckError(f"{path}: {name} ({master}) is not placed")
        match = VT.search(master)
        if not match:
            raise CheckError(f"{path}: {name} has master {master} of no known threshold flavour")
        flavours[match.group(1)] += 1
    return flavours, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tile, _ = count_cells(args.tile_def, set())
    top, macros = count_cells(args.top_def, {"torp_tile", "fakeram_256x64", "fakeram_256x128"})
    total = Counter({key: args.tiles * value for key, value in tile.items()}) + top

    lines = [verdict(macros["torp_tile"] == args.tiles, "tiles",
                     f"{macros['torp_tile']} tile instances at the top, {args.tiles} expected")]
    for level, counts in (("tile", tile), ("top_own", top), ("total", total)):
        cells = sum(counts.values())
        share = 100.0 * counts["SL"] / cells if cells else 100.0
        lines.append(verdict(cells > 0 and share <= args.limit_pct, f"slvt_{level}",
                             f"{share:.1f}% SLVT of {cells} cells (LVT {counts['L']}, RVT {counts['R']}, "
                             f"SLVT {counts['SL']}), at most {args.limit_pct:.0f}%"))
    return report(args.report, lines)


if __name__ == "__main__":
    run(main)
