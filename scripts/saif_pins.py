#!/usr/bin/env python3
# ----------------------------------------------------------------------
# saif_pins.py    Net activity carried onto the pins of every cell
# ----------------------------------------------------------------------
"""The simulator's activity file lists the nets of each scope but leaves
out the pins of library cells, and the power analysis reads pins. Each
net's durations and toggles are written again on every cell pin that
the net reaches, using the netlists of the design and of its blocks."""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from scan_chains import Netlist  # noqa: E402

ENTRY = re.compile(r"^\((\S+)\s+(\(T0.*\))\)\s*$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_scopes(path):
    """Nets of every scope, by scope path, and the header lines"""
    header = []
    scopes = {}
    stack = []
    in_net = False
    for line in open(path):
        text = line.strip()
        if text.startswith("(INSTANCE"):
            stack.append(unescape(text.split(None, 1)[1]))
            scopes.setdefault("/".join(stack), {})
        elif text == "(NET":
            in_net = True
        elif text == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net:
            match = ENTRY.match(text)
            if match:
                scopes["/".join(stack)][unescape(match.group(1))] = match.group(2)
        elif not stack:
            header.append(line.rstrip("\n"))
    return header, scopes


def pins_of(netlist, nets):
    """Cell pin entries of one scope, by instance"""
    pins = {}
    for (instance, pin), net in netlist.outputs.items():
        if net in nets:
            pins.setdefault(instance, []).append((pin, nets[net]))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="scope of the design, such as bench/dut")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=FILE of a block's netlist")
    arguments = parser.parse_args()

    header, scopes = read_scopes(arguments.saif)
    if arguments.scope not in scopes:
        sys.exit(f"saif_pins: no scope {arguments.scope} in {arguments.saif}")
    design = Netlist(arguments.netlist)
    blocks = {name: Netlist(path) for name, path in (entry.split("=", 1) for entry in arguments.block)}

    # Scopes of the design and of each block instance within it
    work = [(arguments.scope, design)]
    for instance, master in design.masters.items():
        if master in blocks:
            path = f"{arguments.scope}/{instance}"
            if path not in scopes:
                sys.exit(f"saif_pins: no scope {path} for block {master}")
            work.append((path, blocks[master]))

    lines = [line for line in header if not line.startswith(")")]
    annotated = 0
    for path, netlist in work:
        nets = scopes[path]
        depth = path.count("/") + 1
        for name in path.split("/"):
            lines.append(f"(INSTANCE {escape(name)}")
        lines.append("(NET")
        for net, durations in nets.items():
            lines.append(f"({escape(net)} {durations})")
        lines.append(")")
        pins = pins_of(netlist, nets)
        for instance, entries in pins.items():
            lines.append(f"(INSTANCE {escape(instance)}")
            lines.append("(NET")
            for pin, durations in entries:
                lines.append(f"({escape(pin)} {durations})")
                annotated += 1
            lines.append(")")
            lines.append(")")
        lines.extend([")"] * depth)
        cells = sum(1 for master in netlist.masters.values() if master not in blocks)
        print(f"saif_pins: {path}: {len(nets)} nets onto {len(pins)} of {cells} cells")
    lines.append(")")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"saif_pins: {annotated} pins written to {arguments.output}")


if __name__ == "__main__":
    main()
