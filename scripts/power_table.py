#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_table.py    Top's power by group, unit and window
# ----------------------------------------------------------------------
"""Puts every cell of the top in one unit by its instance name and sums
the power that power_breakdown.tcl wrote for each window. Exits 1 on
any missing or unreadable input, an unplaced cell or a sum that differs
from report_power's."""

import argparse
import collections
import csv
import os
import re
import sys

WINDOWS = [("idle", "idle"), ("workload", "peak"), ("forward", "forward")]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
TOP_GROUPS = {"clock": "Clock", "sequential": "Sequential", "combinational": "Combinational"}
GROUP_LINE = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$")

# Units by instance name, in the order of the tables. A cell must match
# exactly one unit. Taps, fill and decap must also be of such a cell.
UNITS = [
    ("dispatcher", [r"u_dispatcher\."]),
    ("tile ports", [r"u_spine\.g_tile\[\d+\]\.u_tile_port\."]),
    ("rotators", [r"u_spine\.u_(request|return)_rotator\."]),
    ("bank units", [r"u_spine\.g_bank\[\d+\]\."]),
    ("image port", [r"u_spine\.u_image_port\."]),
    ("result arbiter", [r"u_fwd_arbiter\."]),
    ("register block", [r"u_(cfg_regs|core_regs|table_port|counters|drain)\."]),
    ("statistics sum stage", [r"u_spine\.(merge|writeback)_sum\["]),
    ("BIST", [r"u_spine\.u_bist\."]),
    ("1687 network", [r"u_ijtag\."]),
    ("tile root gates", [r"u_gate\d+\."]),
    ("spine gate", [r"u_spine_gate\.", r"^(image_seen|spine_enable|spine_linger\[\d+\])\$"]),
    ("clock tree", [r"clk(buf|inv)_\S+$"]),
    ("repair cells without a unit",
     [r"(hold|rebuffer|split|remap|clone|fanout|max_length|max_cap|load_slew|input|output|wire)\d+$",
      r"hold_(image|scan)_in\d+$"]),
    ("rest", [r"^_\d+_$", r"^u_spine\._\d+_$", r"u_(test_sync|core_reset|cfg_reset)\.", r"u_spine\.(load|forward|back|unload)_mode\$"]),
    ("taps, fill and decap", [r"(FILLER|TAP_TAPCELL_ROW|PHY_EDGE_ROW)_[\w]+$"]),
]
# The tree builder names each buffer after the clock net it was built
# on, so the clock tree row is split by that net: a clock port's net,
# or the output of the clock gate that power_breakdown.tcl lists in
# WINDOW_gates.tsv, classed by the gate's instance name
TREE_PORTS = [("clk_core, free-running", "clk_core"), ("clk_cfg", "clk_cfg"), ("tck", "tck")]
TREE_GATES = [
    ("tile root gates' outputs", r"u_gate\d+\."),
    ("spine gate's output", r"u_spine_gate\."),
    ("dispatcher's gated clocks", r"u_dispatcher\."),
    ("result arbiter's gated clocks", r"u_fwd_arbiter\."),
    ("bank units' gated clocks", r"u_spine\.g_bank\[\d+\]\."),
    ("tile ports' gated clocks", r"u_spine\.g_tile\[\d+\]\."),
    ("image port's gated clocks", r"u_spine\.u_image_port\."),
    ("statistics counters' gated clocks", r"u_counters\."),
]
TREE_NETS = [label for label, _ in TREE_PORTS + TREE_GATES]


def read_gates(path):
    """Each clock gate's output net, as the tree builder spells it in its
    buffers' names, mapped to the tree row of the gate"""
    if not os.path.exists(path):
        fail(f"no clock gate list {path}")
    nets = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            found = [label for label, pattern in TREE_GATES if re.match(pattern, row["gate"])]
            if len(found) != 1:
                fail(f"the clock gate {row['gate']} is in {len(found)} of the tree rows")
            nets[re.sub(r"[^A-Za-z0-9_]", "_", row["net"])] = found[0]
    if not nets:
        fail(f"no clock gate in {path}")
    for label, net in TREE_PORTS:
        nets[net] = label
    return nets


def tree_net(name, nets):
    """The row of a tree cell: the longest known net that ends its name"""
    found = [net for net in nets if name.endswith("_" + net)]
    if not found:
        return None
    return nets[max(found, key=len)]


FILL_UNIT = "taps, fill and decap"
FILL_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)")
SRAM_CELLS = {"fakeram_256x64": "image", "fakeram_256x128": "accumulator"}
SRAM_COUNT = 8
TILE_CELL = "torp_tile"


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def read_windows(path):
    if not os.path.exists(path):
        fail(f"no windows file {path}")
    windows = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3:
            windows[fields[0]] = (int(fields[1]), int(fields[2]))
    for window, _ in WINDOWS:
        if window not in windows:
            fail(f"no {window} window in {path}")
        start, end = windows[window]
        if end <= start:
            fail(f"the {window} window is empty ({start} to {end} ns)")
    return windows


def read_groups(path):
    """Group lines of one report_power, in watts: internal, switching, leakage, total"""
    if not os.path.exists(path):
        fail(f"no power report {path}")
    groups = {}
    for line in open(path):
        match = GROUP_LINE.match(line)
        if match and match.group(1) in GROUPS:
            try:
                groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
            except ValueError:
                fail(f"cannot read the {match.group(1)} line of {path}: {line.strip()}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"no {', '.join(missing)} line in {path}")
    return groups


def unit_of(name, cell, rules):
    found = [unit for unit, patterns in rules if any(pattern.match(name) for pattern in patterns)]
    if (FILL_UNIT in found) != bool(FILL_CELLS.match(cell)):
        return []
    return found


def read_cells(path, rules, gate_nets):
    if not os.path.exists(path):
        fail(f"no cell power {path}")
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    groups = collections.defaultdict(float)
    srams = collections.defaultdict(lambda: collections.defaultdict(float))
    tree = collections.defaultdict(float)
    tree_cells = collections.Counter()
    sram_count = collections.Counter()
    tiles = 0.0
    unassigned = []
    doubled = []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name, cell, group = row["instance"], row["cell"], row["group"]
            power = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            if group == "macro":
                if cell in SRAM_CELLS:
                    kind = SRAM_CELLS[cell]
                    sram_count[kind] += 1
                    for key, value in zip(("internal", "switching", "leakage", "total"), power):
                        srams[kind][key] += value
                elif cell == TILE_CELL:
                    tiles += power[3]
                else:
                    fail(f"{name} ({cell}) is a macro that is neither an SRAM nor a tile")
                groups["Macro"] += power[3]
                continue
            found = unit_of(name, cell, rules)
            if not found:
                unassigned.append(f"{name} ({cell})")
                continue
            if len(found) > 1:
                doubled.append(f"{name} ({cell}): {', '.join(found)}")
                continue
            unit = found[0]
            counts[unit] += 1
            if group == "none":
                continue
            if group not in TOP_GROUPS:
                fail(f"{name} has the unknown group {group}")
            units[unit][group] += power[0] + power[1]
            units[unit]["leakage"] += power[2]
            units[unit]["total"] += power[3]
            groups[TOP_GROUPS[group]] += power[3]
            if unit == "clock tree":
                net = tree_net(name, gate_nets)
                if net is None:
                    fail(f"the clock tree cell {name} is on none of the known clock nets")
                tree[net] += power[3]
                tree_cells[net] += 1
    if unassigned:
        fail(f"{len(unassigned)} cells of the top in no unit, such as " + "; ".join(unassigned[:8]))
    if doubled:
        fail(f"{len(doubled)} cells of the top in more than one unit, such as " + "; ".join(doubled[:8]))
    for kind in SRAM_CELLS.values():
        if sram_count[kind] != SRAM_COUNT:
            fail(f"{sram_count[kind]} {kind} SRAMs in {path}, expected {SRAM_COUNT}")
    return units, counts, groups, srams, tiles, (tree, tree_cells)


def read_reference(path):
    """Top and SRAM power of the analysis with no clock defined, by cell"""
    if not os.path.exists(path):
        fail(f"no cell power {path}")
    top = 0.0
    srams = collections.defaultdict(float)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            total = float(row["total_w"])
            if row["cell"] in SRAM_CELLS:
                srams[SRAM_CELLS[row["cell"]]] += total
            elif row["cell"] != TILE_CELL:
                top += total
    return top, srams


def check(name, value, reference, tolerance, lines):
    difference = value - reference
    limit = tolerance * abs(reference)
    ok = abs(difference) <= max(limit, 1e-12)
    lines.append(f"{'PASS' if ok else 'FAIL'} {name:<40} {1e3 * value:10.4f} mW against "
                 f"{1e3 * reference:10.4f} mW ({100 * difference / reference if reference else 0.0:+.4f}%)")
    return ok


def table(rows, align):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        cells = [text.ljust(width) if side == "l" else text.rjust(width)
                 for text, width, side in zip(row, widths, align)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def figure_name(text):
    return re.sub(r"[^A-Za-z0-9_]", "", text.replace(" ", "_"))


def mw(value):
    return f"{1e3 * value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of power_breakdown.tcl's files")
    parser.add_argument("--windows", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="share, such as 0.001")
    parser.add_argument("--out", required=True)
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    windows = read_windows(args.windows)
    rules = [(unit, [re.compile(pattern) for pattern in patterns]) for unit, patterns in UNITS]
    results = {}
    lines = []
    ok = True
    for window, label in WINDOWS:
        groups = read_groups(os.path.join(args.dir, f"{window}_groups.rpt"))
        reference = read_groups(os.path.join(args.dir, f"{window}_reference.rpt"))
        units, counts, sums, srams, tiles, tree = read_cells(os.path.join(args.dir, f"{window}_cells.tsv"), rules,
                                                                read_gates(os.path.join(args.dir, f"{window}_gates.tsv")))
        top = sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock"))
        top_reference, srams_reference = read_reference(os.path.join(args.dir, f"{window}_reference.tsv"))
        ok &= check(f"{label} no clock, cells against report", top_reference,
                    sum(reference[group][3] for group in ("Sequential", "Combinational", "Clock")),
                    args.tolerance, lines)
        rows_total = sum(values["total"] for values in units.values())
        for group in ("Sequential", "Combinational", "Clock", "Macro"):
            ok &= check(f"{label} {group}, cells against report", sums[group], groups[group][3], args.tolerance, lines)
        ok &= check(f"{label} top, unit rows against report", rows_total, top, args.tolerance, lines)
        ok &= check(f"{label} top, no clock against clocks", top_reference, top, args.tolerance, lines)
        results[window] = dict(groups=groups, units=units, counts=counts, srams=srams, tiles=tiles, tree=tree,
                               srams_reference=srams_reference, top=top, top_reference=top_reference)
    for line in lines:
        print(line)
    if not ok:
        fail("a sum differs from report_power's by more than "
             f"{100 * args.tolerance:g}%")

    # Groups
    rows = [["group"] + [label + " mW" for _, label in WINDOWS]]
    group_rows = [("clock network", "Clock"), ("registers", "Sequential"), ("logic", "Combinational")]
    figures = {}
    for name, group in group_rows:
        values = [results[window]["groups"][group] for window, _ in WINDOWS]
        rows.append([name] + [mw(value[0] + value[1]) for value in values])
        for (window, _), value in zip(WINDOWS, values):
            figures[f"{window}.{group.lower()}_mw"] = mw(value[0] + value[1])
    leakage = [sum(results[window]["groups"][group][2] for _, group in group_rows) for window, _ in WINDOWS]
    rows.append(["leakage"] + [mw(value) for value in leakage])
    rows.append(["top in all"] + [mw(results[window]["top"]) for window, _ in WINDOWS])
    rows.append(["top, no clock defined"] + [mw(results[window]["top_reference"]) for window, _ in WINDOWS])
    for (window, _), value in zip(WINDOWS, leakage):
        figures[f"{window}.leakage_mw"] = mw(value)
        figures[f"{window}.top_mw"] = mw(results[window]["top"])
        figures[f"{window}.top_no_clock_mw"] = mw(results[window]["top_reference"])
    groups_table = table(rows, "lrrr")

    # Units
    rows = [["unit", "cells"] + [label + " mW" for _, label in WINDOWS]]
    idle_rows = [["unit", "clock network", "registers", "logic", "leakage", "total"]]
    idle = results["idle"]
    for unit, _ in UNITS:
        rows.append([unit, f"{idle['counts'][unit]:,}"]
                    + [mw(results[window]["units"][unit]["total"]) for window, _ in WINDOWS])
        values = idle["units"][unit]
        idle_rows.append([unit] + [mw(values[group]) for group in ("clock", "sequential", "combinational")]
                         + [mw(values["leakage"]), mw(values["total"])])
        for window, _ in WINDOWS:
            figures[f"{window}.unit.{figure_name(unit)}_mw"] = mw(results[window]["units"][unit]["total"])
    rows.append(["top in all", f"{sum(idle['counts'].values()):,}"]
                + [mw(sum(v["total"] for v in results[window]["units"].values())) for window, _ in WINDOWS])
    idle_rows.append(["top in all"] + [mw(sum(v[group] for v in idle["units"].values()))
                                       for group in ("clock", "sequential", "combinational", "leakage", "total")])
    units_table = table(rows, "lrrrr")
    idle_table = table(idle_rows, "lrrrrr")

    # Clock tree by net
    rows = [["clock tree on", "cells"] + [label + " mW" for _, label in WINDOWS]]
    for net in TREE_NETS:
        rows.append([net, f"{idle['tree'][1][net]:,}"] + [mw(results[window]["tree"][0][net]) for window, _ in WINDOWS])
        for window, _ in WINDOWS:
            figures[f"{window}.tree.{figure_name(net)}_mw"] = mw(results[window]["tree"][0][net])
    tree_table = table(rows, "lrrrr")

    # SRAMs
    rows = [["SRAMs"] + [label + " mW" for _, label in WINDOWS]]
    for kind, name in (("image", "8 image (256x64)"), ("accumulator", "8 accumulator (256x128)")):
        rows.append([name] + [mw(results[window]["srams"][kind]["total"]) for window, _ in WINDOWS])
        for window, _ in WINDOWS:
            figures[f"{window}.sram_{kind}_mw"] = mw(results[window]["srams"][kind]["total"])
    rows.append(["all sixteen"] + [mw(sum(results[window]["srams"][kind]["total"] for kind in SRAM_CELLS.values()))
                                   for window, _ in WINDOWS])
    rows.append(["of which leakage"] + [mw(sum(results[window]["srams"][kind]["leakage"]
                                               for kind in SRAM_CELLS.values())) for window, _ in WINDOWS])
    rows.append(["all sixteen, no clock defined"] + [mw(sum(results[window]["srams_reference"].values()))
                                                     for window, _ in WINDOWS])
    rows.append(["tiles' output nets (Macro group)"] + [mw(results[window]["tiles"]) for window, _ in WINDOWS])
    for window, _ in WINDOWS:
        figures[f"{window}.sram_mw"] = mw(sum(results[window]["srams"][kind]["total"] for kind in SRAM_CELLS.values()))
    sram_table = table(rows, "lrrr")

    spans = ", ".join(f"{label} {windows[window][0]} to {windows[window][1]} ns" for window, label in WINDOWS)
    with open(args.out, "w") as handle:
        handle.write(f"Windows: {spans}.\n\n{groups_table}\n\n{units_table}\n\n{idle_table}\n\n{tree_table}\n\n{sram_table}\n")
    with open(args.figures, "w") as handle:
        for window, _ in WINDOWS:
            handle.write(f"window.{window} {windows[window][0]} {windows[window][1]}\n")
        for key, value in figures.items():
            handle.write(f"{key} {value}\n")
    print(open(args.out).read())
    print(f"POWER BREAKDOWN PASS: every cell of the top in one of {len(UNITS)} rows in each of "
          f"{len(WINDOWS)} windows, sums within {100 * args.tolerance:g}% of report_power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
