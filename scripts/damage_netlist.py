#!/usr/bin/env python3
# ----------------------------------------------------------------------
# damage_netlist.py    Netlist copy with one scan link cut
# ----------------------------------------------------------------------
"""Copy a netlist with the SI pin of one scan flop, halfway down the
file, tied low, so that a scan shift check must reject the copy."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.compile(r"\.SI\(([^()]*)\)").search(text, len(text) // 2)
if not match:
    sys.exit("damage_netlist: no SI pin in the second half of the netlist")
text = text[:match.start()] + ".SI(1'b0)" + text[match.end():]
open(target, "w").write(text)
print(f"damage_netlist: SI tied low at offset {match.start()}, was {match.group(1).strip()}")
