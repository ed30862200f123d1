#!/usr/bin/env python3
# ----------------------------------------------------------------------
# saif_activity.py    Window activity of RTL signals from a SAIF
# ----------------------------------------------------------------------

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def parse(path):
    with open(path) as saif:
        text = "".join(line for line in saif if not line.lstrip().startswith("//"))
    tokens = TOKEN.findall(text)
    position = 0

    def expression():
        nonlocal position
        if tokens[position] != "(":
            word = tokens[position]
            position += 1
            return word
        position += 1
        items = []
        while tokens[position] != ")":
            items.append(expression())
        position += 1
        return items

    return expression()


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path of the design, / between levels")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tree = parse(args.saif)
    if not tree or tree[0] != "SAIFILE":
        sys.exit(f"{args.saif}: not a SAIF file")
    header = {item[0]: item[1:] for item in tree[1:] if isinstance(item, list) and item and item[0] != "INSTANCE"}
    if header.get("TIMESCALE") != ["1ps"]:
        sys.exit(f"{args.saif}: timescale {header.get('TIMESCALE')}, 1ps expected")

    # The simulator counts toggles and high time from the start of the
    # dump, but gives the whole run as the duration, so the window is
    # taken from the testbench's figures instead.
    window_ps = (args.to_ns - args.from_ns) * 1000.0
    if window_ps <= 0:
        sys.exit("empty window")

    node = [item for item in tree if isinstance(item, list) and item and item[0] == "INSTANCE"]
    for name in args.scope.split("/"):
        found = [item for item in node if item[1] == name]
        if not found:
            sys.exit(f"{args.saif}: no instance {name} on the way to {args.scope}")
        node = [item for item in found[0][2:] if isinstance(item, list) and item and item[0] == "INSTANCE"]
        scope = found[0]

    rows = []

    def walk(instance, prefix):
        for item in instance[2:]:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "INSTANCE":
                walk(item, prefix + unescape(item[1]) + ".")
            elif item[0] == "NET":
                for net in item[1:]:
                    values = {entry[0]: float(entry[1]) for entry in net[1:]}
                    if "TC" not in values or "T1" not in values:
                        sys.exit(f"{args.saif}: net {net[0]} has no TC or T1")
                    density = values["TC"] / (window_ps * 1e-12)
                    duty = min(1.0, values["T1"] / window_ps)
                    rows.append(f"{prefix}{unescape(net[0])}\t{density:.6g}\t{duty:.4f}")

    walk(scope, "")
    if not rows:
        sys.exit(f"{args.saif}: no nets under {args.scope}")
    with open(args.out, "w") as out:
        out.write("\n".join(rows) + "\n")
    print(f"{len(rows)} signals under {args.scope}, window {args.from_ns:.0f} to {args.to_ns:.0f} ns")


if __name__ == "__main__":
    main()
