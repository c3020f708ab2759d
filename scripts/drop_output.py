#!/usr/bin/env python3
# ============================================================================
# drop_output.py
# Netlist copy with one output port made internal
# ============================================================================
"""Copy a flat Verilog netlist with an output port turned into a wire.

Usage: drop_output.py NETLIST COPY PORT
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    netlist, copy, port = sys.argv[1:]
    text = open(netlist).read()

    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    header, removed = re.subn(rf"\s*,\s*{port}\b|\b{port}\s*,", "", header, count=1)
    body, declared = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{port};", rf"\1wire\2 {port};",
                             body, count=1, flags=re.M)
    if removed != 1 or declared != 1:
        print(f"drop_output: {port} is not an output port of {netlist}", file=sys.stderr)
        return 1

    with open(copy, "w") as handle:
        handle.write(header + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
