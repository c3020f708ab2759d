#!/usr/bin/env python3
# ============================================================================
# compare_pins.py
# Ports, sides and pin order of two layouts
# ============================================================================
"""Compare the signal ports of a layout with those of a reference layout.

Usage: compare_pins.py REFERENCE.def LAYOUT.def

Both must have the same signal ports with the same directions, each pin on
the same edge of its own die, and the same order of pins along each edge.
Positions and the outline may differ.
"""

import re
import sys

ENTRY = re.compile(
    r"^\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)\s*"
    r"\+ PORT\s*\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
    r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) \w+ ;", re.S)


def read_pins(path):
    text = open(path).read()
    die = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not die or not section:
        raise ValueError(f"{path}: no DIEAREA or PINS section")
    x_low, y_low, x_high, y_high = map(int, die.groups())
    pins = {}
    for chunk in re.split(r"\n(?=\s*- )", section.group(1).strip()):
        if " + USE POWER" in chunk or " + USE GROUND" in chunk:
            continue
        match = ENTRY.match(chunk)
        if not match:
            raise ValueError(f"{path}: cannot read the pin entry '{chunk.splitlines()[0].strip()}'")
        name, direction, _, x1, y1, x2, y2, x, y = match.groups()
        x, y = int(x), int(y)
        left, bottom, right, top = x + int(x1), y + int(y1), x + int(x2), y + int(y2)
        if top == y_high:
            side, key = "north", (left + right) / 2
        elif bottom == y_low:
            side, key = "south", (left + right) / 2
        elif left == x_low:
            side, key = "west", (bottom + top) / 2
        elif right == x_high:
            side, key = "east", (bottom + top) / 2
        else:
            raise ValueError(f"{path}: pin {name} touches no edge of the die")
        pins[name.replace("\\", "")] = (direction, side, key)
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return pins


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    try:
        reference = read_pins(sys.argv[1])
        layout = read_pins(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    failed = 0

    def check(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'}  {name}  ({detail})")
        failed += not ok

    missing = sorted(set(reference) - set(layout))
    extra = sorted(set(layout) - set(reference))
    check("same ports", not missing and not extra,
          f"{len(layout)} ports" if not missing and not extra
          else f"missing {' '.join(missing[:5])}, extra {' '.join(extra[:5])}")
    common = sorted(set(reference) & set(layout))
    turned = [name for name in common if reference[name][0] != layout[name][0]]
    check("same directions", not turned, f"{len(turned)} differ" + (f", first {turned[0]}" if turned else ""))
    moved = [name for name in common if reference[name][1] != layout[name][1]]
    check("same sides", not moved,
          f"{len(moved)} on another side" + (f", first {moved[0]}" if moved else ""))
    for side in ("north", "south", "west", "east"):
        wanted = [name for name in sorted(common, key=lambda n: reference[n][2]) if reference[name][1] == side]
        found = [name for name in sorted(common, key=lambda n: layout[n][2]) if layout[name][1] == side]
        first = next((index for index, (a, b) in enumerate(zip(wanted, found)) if a != b), None)
        check(f"{side} pin order", wanted == found,
              f"{len(found)} pins" if wanted == found
              else f"differs at pin {first}: {found[first]} where the reference has {wanted[first]}")
    print(f"compare_pins: {7 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
