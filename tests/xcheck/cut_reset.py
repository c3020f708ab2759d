#!/usr/bin/env python3
# ============================================================================
# cut_reset.py
# Netlist copy with one flop's reset tied off
# ============================================================================
"""Write a copy of a netlist in which one flop never sees its reset.

Usage: cut_reset.py NETLIST.v CUT.v REGISTER

REGISTER is the hierarchical register name, for example u_output.sweep_open.
A suffix that synthesis appends to the instance name after a '$' is allowed.
"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    source, target, register = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    text = source.read_text()

    cell = re.compile(r"^\s*sky130_fd_sc_hd__\w+\s+\\" + re.escape(register) + r"(\$\S*)?\s+\((.*?)\);",
                      re.M | re.S)
    matches = list(cell.finditer(text))
    if len(matches) != 1:
        print(f"cut_reset: {len(matches)} cells named {register}, expected one", file=sys.stderr)
        return 1
    match = matches[0]

    body, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", match.group(2), count=1)
    if count == 0:
        print(f"cut_reset: {register} has no RESET_B pin", file=sys.stderr)
        return 1

    start, end = match.span(2)
    target.write_text(text[:start] + body + text[end:])
    print(f"cut_reset: RESET_B of {register} tied high")
    return 0


if __name__ == "__main__":
    sys.exit(main())
