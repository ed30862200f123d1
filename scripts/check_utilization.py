#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_utilization.py    Routed tile utilization, outline and channels
# ----------------------------------------------------------------------

import argparse

from layout_data import CheckError, Def, PHYSICAL, lef_sizes, report, run, verdict

FILL = ("FILLER", "DECAP")


def tile_lines(args, sizes):
    tile = Def(args.tile_def)
    x0, y0, x1, y1 = tile.core(sizes)
    core_area = (x1 - x0) * (y1 - y0)
    cell_area = 0.0
    cells = 0
    for component in tile.components:
        master = component[1]
        if master.startswith(FILL):
            continue
        if master not in sizes:
            raise CheckError(f"{args.tile_def}: no LEF size for {master}")
        if component[3] is None:
            raise CheckError(f"{args.tile_def}: {component[0]} is not placed")
        width, height = sizes[master]
        cell_area += width * height
        cells += 1
    utilization = 100.0 * cell_area / core_area
    lines = [verdict(abs(utilization - args.utilization) <= args.tolerance, "utilization",
                     f"{utilization:.1f}% ({cell_area:.2f} um2 of cells and taps over a core of "
                     f"{core_area:.2f} um2), target {args.utilization:.0f}% within {args.tolerance} points")]

    die_x0, die_y0, die_x1, die_y1 = tile.die
    width, height = die_x1 - die_x0, die_y1 - die_y0
    aspect = height / width
    lines.append(verdict(abs(aspect - args.aspect) <= 0.02 * args.aspect, "outline",
                         f"tile {width:.3f} x {height:.3f} um, height over width {aspect:.3f}, "
                         f"target {args.aspect} within 2%"))
    return lines, cells


def channel_lines(args, sizes):
    top = Def(args.top_def)
    tiles = [(component[0], top.box(component, sizes)) for component in top.components if component[1] == "torp_tile"]
    srams = [top.box(component, sizes) for component in top.components if component[1].startswith("fakeram")]
    if len(tiles) != 8 or not srams:
        raise CheckError(f"{args.top_def}: {len(tiles)} tiles and {len(srams)} SRAMs placed")

    middle = (top.die[1] + top.die[3]) / 2
    north = sorted((box for name, box in tiles if box[1] > middle), key=lambda box: box[0])
    south = sorted((box for name, box in tiles if box[1] <= middle), key=lambda box: box[0])
    lines = [verdict(len(north) == 4 and len(south) == 4, "rows", f"{len(north)} tiles north, {len(south)} south")]

    gaps = []
    for row in (north, south):
        gaps += [right[0] - left[2] for left, right in zip(row, row[1:])]
    worst = max(gaps)
    lines.append(verdict(min(gaps) >= 0 and worst <= args.channel, "tile_channels",
                         f"{len(gaps)} channels between tiles, {min(gaps):.2f} to {worst:.2f} um, "
                         f"at most {args.channel} um"))

    # The spine is every object of the top between the rows: the SRAM
    # row and the logic bands placed above and below it
    north_edge = min(box[1] for box in north)
    south_edge = max(box[3] for box in south)
    spine = list(srams)
    for component in top.components:
        master = component[1]
        if master == "torp_tile" or master.startswith("fakeram") or PHYSICAL.match(master) or component[3] is None:
            continue
        box = top.box(component, sizes)
        if box[1] >= south_edge and box[3] <= north_edge:
            spine.append(box)
    spine_top = max(box[3] for box in spine)
    spine_bottom = min(box[1] for box in spine)
    sram_top = max(box[3] for box in srams)
    sram_bottom = min(box[1] for box in srams)
    for row, channel, sram_gap in (("north", north_edge - spine_top, north_edge - sram_top),
                                   ("south", spine_bottom - south_edge, sram_bottom - south_edge)):
        lines.append(verdict(0 <= channel <= args.channel, f"spine_{row}",
                             f"{channel:.2f} um from the {row} row to the spine's nearest cell "
                             f"({sram_gap:.2f} um to the SRAM row), at most {args.channel} um"))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    lines, cells = tile_lines(args, sizes)
    lines += channel_lines(args, sizes)
    return report(args.report, lines)


if __name__ == "__main__":
    run(main)
