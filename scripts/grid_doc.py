#!/usr/bin/env python3
# ----------------------------------------------------------------------
# grid_doc.py    Grid report figures as a document
# ----------------------------------------------------------------------

import argparse
import json
import os
import sys

TILES = [f"u_tile{index}" for index in range(8)]


def read_figures(path):
    figures = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if len(fields) != 2:
                    sys.exit(f"{path}: line {number} not understood: {line.rstrip()}")
                figures[fields[0]] = fields[1]
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    return figures


def read_windows(path):
    windows = {}
    for line in open(path):
        name, start, end = line.split()
        windows[name] = (float(start), float(end))
    return windows


def number(figures, name):
    if name not in figures:
        sys.exit(f"grid_doc: no figure {name}")
    return float(figures[name])


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def signoff_power(folder, level):
    """Sign-off's power figures and its SRAM and tile shares, or None"""
    report = os.path.join(folder, level, "report.json")
    instances = os.path.join(folder, level, "power", "instances.tsv")
    if not os.path.exists(report) or not os.path.exists(instances):
        return None
    data = json.load(open(report))
    figures = data["figures"]
    if "power_mw" not in figures:
        return None
    sram = 0.0
    srams = 0
    with open(instances) as file:
        next(file)
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[1].startswith("fakeram"):
                sram += 1e3 * float(fields[5])
                srams += 1
    items = {item["name"]: item["text"] for item in data["checks"].get("power", {}).get("items", [])}
    return {
        "total": figures["power_mw"],
        "cells": figures["sequential_power_mw"] + figures["combinational_power_mw"] + figures["clock_power_mw"],
        "clock": figures["clock_power_mw"],
        "internal": figures["internal_power_mw"],
        "switching": figures["switching_power_mw"],
        "leakage": figures["leakage_power_mw"],
        "macro": figures["macro_power_mw"],
        "sram_liberty": sram,
        "srams": srams,
        "workload_ns": figures.get("workload_ns", 0.0),
        "run": items.get("total", ""),
    }


def categories(path):
    """Power of the standard cells in mW by kind, from an instance table"""
    power = {"flops": 0.0, "clock gates": 0.0, "clock tree": 0.0, "other logic": 0.0}
    with open(path) as file:
        next(file)
        for line in file:
            name, cell, *values = line.rstrip("\n").split("\t")
            if cell.startswith("fakeram") or cell == "torp_tile":
                continue
            if cell.startswith("ICG"):
                kind = "clock gates"
            elif name.startswith(("clkbuf_", "clkload")):
                kind = "clock tree"
            elif cell.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
                kind = "flops"
            else:
                kind = "other logic"
            power[kind] += 1e3 * float(values[3])
    return power


def mw(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--signoff", required=True, help="folder with a sign-off run of each level")
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--breakdown", help="tables of make power-breakdown, when it has run")
    args = parser.parse_args()

    tile = read_figures(args.tile)
    cluster = read_figures(args.cluster)
    windows = read_windows(args.windows)
    idle_from, idle_to = windows["idle"]
    peak_from, peak_to = windows["workload"]
    supply = number(cluster, "supply_v")
    scale = number(cluster, "scale")
    worst_tile = tile["scope"]
    tile_hash = tile.get("layout_hash", "none")[:12]
    cluster_hash = cluster.get("layout_hash", "none")[:12]

    # Power
    tiles_peak = sum(number(tile, f"peak_mw.{name}") for name in TILES)
    tiles_idle = sum(number(tile, f"idle_mw.{name}") for name in TILES)
    top_peak = number(cluster, "peak_mw")
    top_idle = number(cluster, "idle_mw")
    sram_peak = number(cluster, "stated_sram_mw")
    sram_idle = number(cluster, "idle_macro_liberty_mw")
    cells_peak = top_peak + tiles_peak
    cells_idle = top_idle + tiles_idle
    power_rows = [
        ("Part", "Peak mW", "Idle mW", "Basis"),
        (f"Tile standard cells ({worst_tile})", mw(number(tile, "peak_mw")), mw(number(tile, "idle_mw")),
         "netlist activity"),
        ("Standard cells of all eight tiles", mw(tiles_peak), mw(tiles_idle), "netlist activity"),
        ("Top standard cells", mw(top_peak), mw(top_idle), "netlist activity"),
        ("Standard cells of the cluster", mw(cells_peak), mw(cells_idle), "netlist activity"),
        ("SRAMs, 8 x 256x64 and 8 x 256x128", mw(sram_peak), mw(sram_idle),
         "estimate: stated at peak, Liberty at idle"),
        ("Cluster in all", mw(cells_peak + sram_peak), mw(cells_idle + sram_idle), "estimate"),
    ]
    idle_share = 100.0 * cells_idle / cells_peak

    # Drop
    share_tile = number(tile, "share_pct")
    share_top = number(cluster, "share_pct")
    total_limit = number(cluster, "total_limit_pct")
    drop_rows = [("Rail", "Level", "At peak", "Share", "At 1.25 x peak", "Limit", "Worst spot (x, y in um)", "Result")]
    results = []
    for net in ("VDD", "VSS"):
        for name, figures, share in (("tile", tile, share_tile), ("cluster", cluster, share_top)):
            passed = figures[f"ir_{net}_peak_pass"] == "1" and figures[f"ir_{net}_scaled_pass"] == "1"
            results.append(passed)
            drop_rows.append((
                net, "cluster, estimate" if name == "cluster" else name,
                f"{figures[f'ir_{net}_peak_mv']} mV, {figures[f'ir_{net}_peak_pct']}%", f"{share:g}%",
                f"{figures[f'ir_{net}_scaled_mv']} mV, {figures[f'ir_{net}_scaled_pct']}%",
                f"{share * scale:.3f}%",
                f"{figures[f'ir_{net}_spot']} ({figures[f'ir_{net}_x']}, {figures[f'ir_{net}_y']})",
                "pass" if passed else "fail",
            ))
        passed = cluster[f"ir_{net}_total_pass"] == "1"
        results.append(passed)
        peak_sum = number(tile, f"ir_{net}_peak_mv") + number(cluster, f"ir_{net}_peak_mv")
        drop_rows.append((
            net, "sum, estimate",
            f"{peak_sum:.2f} mV, {100 * peak_sum / (supply * 1e3):.3f}%", f"{share_tile + share_top:g}%",
            f"{cluster[f'ir_{net}_total_mv']} mV, {cluster[f'ir_{net}_total_pct']}%",
            f"{total_limit:g}%", "tile and cluster worst spots added", "pass" if passed else "fail",
        ))
    replaced = tile.get("layout_replaced") != "0" or cluster.get("layout_replaced") != "0"

    # Bumps
    load = number(cluster, "load_mw")
    bump_rows = [("Rail", "Bumps", "Current at peak", f"At {scale:g} x peak", "Mean a bump at peak")]
    for net in ("VDD", "VSS"):
        bumps = int(cluster[f"bumps_{net}"])
        current = number(cluster, f"current_{net}_ma")
        bump_rows.append((net, str(bumps), f"{current:.1f} mA", f"{current * scale:.1f} mA",
                          f"{current / bumps:.2f} mA" if bumps else "no bumps"))

    # Sign-off
    signoff_cluster = signoff_power(args.signoff, "torp_cluster")
    signoff_tile = signoff_power(args.signoff, "torp_tile")
    if signoff_cluster and signoff_tile:
        tiles_signoff = signoff_cluster["macro"] - signoff_cluster["sram_liberty"] - sram_peak
        ours_kinds = categories(os.path.join(os.path.dirname(args.cluster), "cluster_instances.tsv"))
        signoff_kinds = categories(os.path.join(args.signoff, "torp_cluster", "power", "instances.tsv"))
        other_gap = signoff_kinds["other logic"] - ours_kinds["other logic"]
        comparison_rows = [
            ("Part", "This report", "Sign-off"),
            ("Top standard cells", mw(top_peak), mw(signoff_cluster["cells"])),
            *((f"of which {kind}", mw(ours_kinds[kind]), mw(signoff_kinds[kind])) for kind in ours_kinds),
            ("SRAMs by their Liberty views", "left out", mw(signoff_cluster["sram_liberty"])),
            ("SRAMs, stated power", mw(sram_peak), mw(sram_peak)),
            ("Tiles as macros", mw(number(cluster, "stated_tile_mw")), mw(tiles_signoff)),
            ("Cluster in all", mw(load), mw(signoff_cluster["total"])),
            ("Tile standard cells, u_tile0", mw(number(tile, "peak_mw.u_tile0")), mw(signoff_tile["cells"])),
        ]
        comparison = f"""Sign-off's power check ({signoff_cluster['run']}) covers {signoff_cluster['workload_ns']:.0f} ns
of the workload run, the same back-projection window, with every pin
annotated from its own run of the final netlist. It counts each SRAM
by its Liberty view and adds the stated power to that, and counts each
tile with the power of the tile's own sign-off run ({tiles_signoff / 8:.2f} mW a tile
here). Its internal and switching figures ({signoff_cluster['internal']:.2f} and {signoff_cluster['switching']:.2f} mW)
include the SRAMs' Liberty power, so they are not the top's own. The
table sets its figures beside this report's.

{table(comparison_rows)}

The top's standard cells differ by {signoff_cluster['cells'] - top_peak:.2f} mW, of which {other_gap:.2f} mW is in
logic other than flops and the clock network, mainly behind the SRAMs
(the return rotator, the bank datapaths and the repair buffers on their
nets). The SRAM simulation models drive their read data unknown after
every cycle without a read, and the four-state netlist run counts no
toggle on an unknown net, while sign-off's two-state run gives the
unknown a fixed value. A macro that holds its last read would fall
between the two figures. Sign-off counts every tile at the figure of
the tile's own sign-off run ({signoff_tile['cells']:.2f} mW, from the tile bench's
workload), while this report takes each tile's activity in the
cluster's window ({number(tile, "peak_mw.u_tile0"):.2f} mW for u_tile0), so the tiles differ by
{tiles_signoff - number(cluster, "stated_tile_mw"):.2f} mW in all."""
    else:
        comparison = "No sign-off power run of both levels was found, so no comparison is made."

    if args.breakdown and os.path.exists(args.breakdown):
        breakdown = "The tables below come from make power-breakdown on the same layouts and\n" \
                    "activity, with the three functional clocks defined so that the clock\n" \
                    "network is a group of its own. Peak is the back-projection window, and\n" \
                    "the forward window is the sustained forward run. The SRAMs are counted\n" \
                    "by their Liberty views in every window.\n\n" + open(args.breakdown).read().strip()
    else:
        breakdown = "make power-breakdown has not run on these layouts, so no table is given."

    def under_build(path):
        # Paths are given relative to the checkout, with the build folder
        # as build/ wherever it points on the machine that ran it
        build = os.path.realpath(args.build)
        full = os.path.realpath(path)
        if full == build or full.startswith(build + os.sep):
            return os.path.join("build", os.path.relpath(full, build))
        return os.path.relpath(full) if os.path.isabs(path) else path

    text = f""".. Generated by scripts/grid_doc.py from {under_build(args.tile)} and {under_build(args.cluster)}.
.. Layouts: tile {under_build(tile.get('layout', '?'))} (run {tile_hash}), cluster {under_build(cluster.get('layout', '?'))} (run {cluster_hash}).

Power grid report
=================

1. Power
--------

Power is taken at the typical corner on the final layouts of both
levels, from the activity of every pin in the testbench's runs on the
final netlists. Peak is the back-projection window of the sustained
workload run ({peak_from:.0f} to {peak_to:.0f} ns) and idle is the idle window of the
idle run ({idle_from:.0f} to {idle_to:.0f} ns). No clock is defined in the analysis, so
a stopped tile clock draws nothing. The tile row is {worst_tile}, the tile
that draws most at peak. The SRAMs are counted at the stated
full-access power of 3.0 mW for a 256x64 and 5.0 mW for a 256x128
at peak, and by their Liberty views at idle. The table lists the
power of each part.

{table(power_rows)}

The standard cells of the cluster draw {idle_share:.1f}% of their peak power at
idle, against at most 15%. The idle check takes its figures from the
same activity and power script.

2. Static drop
--------------

The drop is solved at peak power on each rail and is linear in
current, so the drop at 1.25 times peak is the peak drop times 1.25.
Percentages are of {supply:.2f} V, the slow corner's supply, as the
specification gives them, and the grid is solved at that supply. The
tile is fed along its supply pins, and the cluster at the bumps' feed
points with each tile drawing its own peak power from its pins. The
two levels' drops add, and the sum adds the worst spot of each. The
cluster's figures rest on the stated SRAM power and on the tiles' peak
power, so they are estimates. The table gives the drop of each rail.

{table(drop_rows)}

{"The layout was replaced during a run, so these figures are void." if replaced else ""}

3. Bumps
--------

The cluster is fed only from bumps on a 50 um pitch. The table gives
the current of each rail at the {load:.1f} mW peak load.

{table(bump_rows)}

4. Comparison with sign-off
---------------------------

{comparison}

5. Top and SRAM power by group, unit and window
-----------------------------------------------

{breakdown}

6. Drop maps
------------

Each picture shows the worst drop at peak in each pixel, VDD on the
left and VSS on the right, on one scale from no drop (blue) to the
level's worst drop (red). Grey areas hold no cell of the level.

.. figure:: images/torp_tile_drop.png

   Tile {worst_tile} at peak, 0 to {max(number(tile, 'ir_VDD_peak_mv'), number(tile, 'ir_VSS_peak_mv')):.2f} mV, layout run {tile_hash}
   (scripts/drop_map.py).

.. figure:: images/torp_cluster_drop.png

   Cluster at peak, 0 to {max(number(cluster, 'ir_VDD_peak_mv'), number(cluster, 'ir_VSS_peak_mv')):.2f} mV, layout run {cluster_hash}
   (scripts/drop_map.py). Tiles and SRAMs are grey, each with one dot
   at the supply terminal that the analysis gives it.
"""
    while "\n\n\n" in text:
        text = text.replace("\n\n\n", "\n\n")
    with open(args.out, "w") as out:
        out.write(text)
    print(f"grid_doc: {args.out}, drop {'within' if all(results) else 'over'} the limits")


if __name__ == "__main__":
    main()
