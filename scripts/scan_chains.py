#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py    Scan chain lengths traced in a netlist
# ----------------------------------------------------------------------
"""Trace every chain of a flat netlist from scan_in[i] through the SI
and QN pins of the scan flops to scan_out[i] and write one line a chain:
index, clock and length in flops. A chain that passes through a block
(the tile in the cluster) counts that block's own chain, traced in the
block's netlist given with --block NAME=FILE."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
REPEATERS = re.compile(r"^(BUF|HB|INV)")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


class Netlist:
    def __init__(self, path):
        self.loads = {}
        self.outputs = {}
        self.masters = {}
        self.ports = {}
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "wire", "endmodule")):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.ports.setdefault(net_name(assign.group(2)), []).append(net_name(assign.group(1)))
                continue
            match = STATEMENT.match(statement)
            if not match:
                continue
            master, instance = match.group(1), net_name(match.group(2))
            self.masters[instance] = master
            for pin, expression in PIN.findall(match.group(3) + " "):
                nets = bits(expression)
                for index, net in enumerate(nets):
                    name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    self.loads.setdefault(net, []).append((instance, name))
                    self.outputs[(instance, name)] = net

    def ends(self, net, inversions=0, depth=0):
        """Scan-relevant loads of a net, seen through repeaters"""
        if depth > 64:
            sys.exit(f"scan_chains: repeater loop at {net}")
        found = [("port", port, None, inversions) for port in self.ports.get(net, [])]
        if re.match(r"^scan_out\[\d+\]$", net):
            found.append(("port", net, None, inversions))
        for instance, pin in self.loads.get(net, []):
            master = self.masters[instance]
            if pin == "SI" and master.startswith("SDFH"):
                found.append(("flop", instance, None, inversions))
            elif re.match(r"^scan_in\[\d+\]$", pin) and not master.endswith(("_R", "_L", "_SL")):
                found.append(("block", instance, pin, inversions))
            elif REPEATERS.match(master) and pin == "A":
                step = 1 if master.startswith("INV") else 0
                output = self.outputs.get((instance, "Y"))
                if output:
                    found += self.ends(output, inversions + step, depth + 1)
        return found


def trace(netlist, chain, blocks):
    net = f"scan_in[{chain}]"
    target = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    seen = set()
    while True:
        ends = netlist.ends(net)
        if any(kind == "port" and name == target for kind, name, _, _ in ends):
            parity = [inv for kind, name, _, inv in ends if name == target][0]
            return length, inversions + parity
        steps = [end for end in ends if end[0] in ("flop", "block")]
        if len(steps) != 1:
            sys.exit(f"scan_chains: chain {chain} has {len(steps)} successors after {length} flops at {net}")
        kind, instance, pin, parity = steps[0]
        inversions += parity
        if instance in seen:
            sys.exit(f"scan_chains: chain {chain} loops at {instance}")
        seen.add(instance)
        if kind == "flop":
            length += 1
            inversions += 1
            net = netlist.outputs.get((instance, "QN"))
        else:
            bit = int(pin[pin.index("[") + 1:-1])
            master = netlist.masters[instance]
            if master not in blocks:
                sys.exit(f"scan_chains: no netlist given for block {master}")
            inner_length, inner_inversions = blocks[master][bit]
            length += inner_length
            inversions += inner_inversions
            net = netlist.outputs.get((instance, f"scan_out[{bit}]"))
        if net is None:
            sys.exit(f"scan_chains: chain {chain} is open after {length} flops")


def chains(netlist, blocks):
    found = []
    while f"scan_in[{len(found)}]" in netlist.loads:
        found.append(trace(netlist, len(found), blocks))
    if not found:
        sys.exit("scan_chains: no scan_in port")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--plan", default="clk_core 4", help="clock and chain count pairs of the level")
    parser.add_argument("--first", type=int, default=0, help="first chain of the level, the ones below belong to blocks")
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        blocks[name] = chains(Netlist(path), {})
    found = chains(Netlist(arguments.netlist), blocks)

    words = arguments.plan.split()
    clocks = ["clk_core"] * arguments.first
    for clock, count in zip(words[0::2], words[1::2]):
        clocks += [clock] * int(count)
    if len(clocks) != len(found):
        sys.exit(f"scan_chains: {len(found)} chains in the netlist, {len(clocks)} in the plan")

    with open(arguments.output, "w") as handle:
        for index, (length, inversions) in enumerate(found):
            handle.write(f"{index} {clocks[index]} {length} {inversions % 2}\n")
    print(f"scan_chains: {len(found)} chains, {sum(l for l, _ in found)} flops, lengths "
          + " ".join(str(l) for l, _ in found))


if __name__ == "__main__":
    main()
