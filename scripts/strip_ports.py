#!/usr/bin/env python3
# ----------------------------------------------------------------------
# strip_ports.py    Netlist copy with output ports turned into wires
# ----------------------------------------------------------------------
"""Usage: strip_ports.py PORT[,PORT..] NETLIST OUT

Scan outputs that the RTL lacks are taken off a copy of the netlist, so
that it can be compared with the RTL at its other ports.
"""

import re
import sys


def main():
    ports = sys.argv[1].split(",")
    text = open(sys.argv[2]).read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(r"\s*\b%s\b,?" % re.escape(port), "", header, count=1)
        if not count:
            sys.exit("strip_ports: no port %s in the module header" % port)
        body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
        if not count:
            sys.exit("strip_ports: no output declaration of %s" % port)
    header = re.sub(r",\s*$", "", header)
    open(sys.argv[3], "w").write(header + body)


if __name__ == "__main__":
    main()
