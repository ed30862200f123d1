#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sim_cells.py    Cell models for the LVT and SLVT flavours
# ----------------------------------------------------------------------
"""Write a wrapper module for every cell of the platform's RVT models
under its LVT and SLVT names, so that a mixed-Vt netlist can be
simulated with the kit's models read in place."""

import re
import sys

HEADER = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(\((.*?)\))?\s*;", re.S | re.M)


def cells(path):
    text = open(path).read()
    for match in HEADER.finditer(text):
        body = text[match.end():text.index("endmodule", match.end())]
        ports = [p.strip() for p in (match.group(3) or "").split(",") if p.strip()]
        directions = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for name in names.split(","):
                directions[name.strip()] = kind
        yield match.group(1), ports, directions


def main():
    output, models = sys.argv[1], sys.argv[2:]
    seen = set()
    lines = ["`timescale 1ns/10ps"]
    for path in models:
        for base, ports, directions in cells(path):
            if base in seen:
                continue
            seen.add(base)
            missing = [p for p in ports if p not in directions]
            if missing:
                sys.exit(f"sim_cells: {base} has ports without direction {missing}")
            for flavour in ("L", "SL"):
                lines.append(f"module {base}_ASAP7_75t_{flavour} ({', '.join(ports)});")
                for port in ports:
                    lines.append(f"  {directions[port]} {port};")
                if ports:
                    connections = ", ".join(f".{p}({p})" for p in ports)
                    lines.append(f"  {base}_ASAP7_75t_R rvt ({connections});")
                # A flop wrapper carries its own clock-to-output path, so
                # that a delay file can annotate it by the wrapper's name
                if "CLK" in ports and "QN" in ports:
                    lines.append("  specify")
                    lines.append("    (posedge CLK => (QN +: 1'b0)) = 0;")
                    lines.append("  endspecify")
                lines.append("endmodule")
    if not seen:
        sys.exit("sim_cells: no cell models found")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"sim_cells: {len(seen)} cells, {2 * len(seen)} wrappers in {output}")


if __name__ == "__main__":
    main()
