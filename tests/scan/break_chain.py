#!/usr/bin/env python3
# ============================================================================
# break_chain.py
# Netlist copy with one scan flop bypassed
# ============================================================================
"""Write a copy of a stitched netlist in which one chain skips a flop.

Usage: break_chain.py STITCHED.v BROKEN.v
"""

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__se?df")


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()

    flops = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if SCAN_FLOP.match(master):
            pins = {pin: net for pin, net in CONNECTION.findall(body)}
            flops[name.strip()] = (pins, match)
    by_output = {pins["Q"].strip(): name for name, (pins, _) in flops.items() if "Q" in pins}

    # The first flop fed straight from another scan flop takes that flop's
    # own scan input instead, so its chain is one flop short
    for name, (pins, match) in flops.items():
        skipped = by_output.get(pins.get("SCD", "").strip())
        if skipped is None or skipped == name:
            continue
        bypass = flops[skipped][0]["SCD"]
        start, end = match.span(3)
        body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({bypass})", text[start:end], count=1)
        target.write_text(text[:start] + body + text[end:])
        print(f"break_chain: {name} now takes SCD from {bypass.strip()}, skipping {skipped}")
        return 0

    print("break_chain: no scan flop feeds another directly", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
