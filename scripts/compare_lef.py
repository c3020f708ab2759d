#!/usr/bin/env python3
# ============================================================================
# compare_lef.py
# Outline and pins of two block LEFs
# ============================================================================
"""Compare the outline and the pins of two LEF views of antigua_rsmp.

Usage: compare_lef.py [--outline WIDTH HEIGHT] REFERENCE.lef OTHER.lef
"""

import re
import sys
from pathlib import Path

EDGE_TOLERANCE = 0.001


def read_view(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO section")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN ([-\d.]+) ([-\d.]+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE in {macro.group(1)}")
    pins = {}
    order = []
    for pin in re.finditer(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.M | re.S):
        name = pin.group(1)
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                shapes.append((layer, tuple(round(float(value), 3) for value in found.groups())))
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
        order.append(name)
    return {
        "name": macro.group(1),
        "size": tuple(float(value) for value in size.groups()),
        "origin": tuple(float(value) for value in origin.groups()) if origin else (0.0, 0.0),
        "pins": pins,
        "order": order,
    }


def pin_side(view, shapes):
    width, height = view["size"]
    x0, y0 = view["origin"]
    x1 = min(rect[0] for _, rect in shapes) + x0
    y1 = min(rect[1] for _, rect in shapes) + y0
    x2 = max(rect[2] for _, rect in shapes) + x0
    y2 = max(rect[3] for _, rect in shapes) + y0
    sides = [side for side, touches in (("west", x1 <= EDGE_TOLERANCE), ("east", x2 >= width - EDGE_TOLERANCE),
                                        ("south", y1 <= EDGE_TOLERANCE), ("north", y2 >= height - EDGE_TOLERANCE))
             if touches]
    # Supply straps lie inside the core and touch no edge
    if len(sides) != 1:
        return "across", 0.0
    along = (y1 + y2) / 2 if sides[0] in ("west", "east") else (x1 + x2) / 2
    return sides[0], along


def edges_of(view):
    edges = {}
    for name, (_, shapes) in view["pins"].items():
        if shapes:
            side, along = pin_side(view, shapes)
            edges.setdefault(side, []).append((along, name))
    return {side: [name for _, name in sorted(pins)] for side, pins in edges.items()}


def compare_order(reference, other, outline, reference_path):
    # A view on an outline of its own: pins at new places, with the
    # reference's names, directions, sides and order along each edge
    failures = []
    if reference["name"] != other["name"]:
        failures.append(f"macro {other['name']} against {reference['name']}")
    if (any(abs(found - wanted) > EDGE_TOLERANCE for found, wanted in zip(other["size"], outline))
            or other["origin"] != reference["origin"]):
        failures.append(f"outline {other['size'][0]} x {other['size'][1]} at {other['origin']} against "
                        f"{outline[0]} x {outline[1]} at {reference['origin']}")
    missing = sorted(set(reference["pins"]) - set(other["pins"]))
    extra = sorted(set(other["pins"]) - set(reference["pins"]))
    if missing or extra:
        failures.append(f"pins missing {missing[:5]}, pins added {extra[:5]}")
    turned = [name for name in reference["pins"]
              if name in other["pins"] and reference["pins"][name][0] != other["pins"][name][0]]
    if turned:
        failures.append(f"{len(turned)} pins differ in direction, first {turned[0]}")
    if not reference["pins"]:
        failures.append("the reference view has no pins")
    bare = [name for view in (reference, other) for name, (_, shapes) in view["pins"].items() if not shapes]
    if bare:
        failures.append(f"{len(bare)} pins without a shape, first {bare[0]}")

    wanted_edges = edges_of(reference)
    found_edges = edges_of(other)
    wanted_side = {name: side for side, names in wanted_edges.items() for name in names}
    found_side = {name: side for side, names in found_edges.items() for name in names}
    moved = [name for name in wanted_side if name in found_side and found_side[name] != wanted_side[name]]
    if moved:
        failures.append(f"{len(moved)} pins on another side, first {moved[0]} on {found_side[moved[0]]} "
                        f"against {wanted_side[moved[0]]}")
    for side in ("west", "north", "east", "south"):
        wanted = [name for name in wanted_edges.get(side, []) if found_side.get(name) == side]
        found = [name for name in found_edges.get(side, []) if wanted_side.get(name) == side]
        for position, (mine, theirs) in enumerate(zip(found, wanted)):
            if mine != theirs:
                failures.append(f"{side} edge order differs at pin {position}: {mine} where the reference "
                                f"has {theirs}")
                break

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    counts = ", ".join(f"{len(wanted_edges.get(side, []))} {side}" for side in ("west", "north", "east", "south"))
    print(f"compare_lef: outline {other['size'][0]} x {other['size'][1]} um and {len(other['pins'])} pins "
          f"({counts}) in the sides and order of {reference_path}")
    return 0


def main():
    arguments = sys.argv[1:]
    outline = None
    if arguments[:1] == ["--outline"]:
        try:
            outline = (float(arguments[1]), float(arguments[2]))
        except (IndexError, ValueError):
            print(__doc__.strip().splitlines()[-1])
            return 2
        arguments = arguments[3:]
    if len(arguments) != 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    try:
        reference, other = (read_view(path) for path in arguments)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    if outline:
        return compare_order(reference, other, outline, arguments[0])

    failures = []
    if reference["name"] != other["name"]:
        failures.append(f"macro {other['name']} against {reference['name']}")
    if reference["size"] != other["size"] or reference["origin"] != other["origin"]:
        failures.append(f"outline {other['size'][0]} x {other['size'][1]} at {other['origin']} against "
                        f"{reference['size'][0]} x {reference['size'][1]} at {reference['origin']}")
    missing = sorted(set(reference["pins"]) - set(other["pins"]))
    extra = sorted(set(other["pins"]) - set(reference["pins"]))
    if missing or extra:
        failures.append(f"pins missing {missing[:5]}, pins added {extra[:5]}")
    moved = [name for name in reference["pins"]
             if name in other["pins"] and reference["pins"][name] != other["pins"][name]]
    if moved:
        failures.append(f"{len(moved)} pins differ in direction or shapes, first {moved[0]}")
    if not reference["pins"]:
        failures.append("the reference view has no pins")
    bare = [name for view in (reference, other) for name, (_, shapes) in view["pins"].items() if not shapes]
    if bare:
        failures.append(f"{len(bare)} pins without a shape, first {bare[0]}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print(f"compare_lef: outline {other['size'][0]} x {other['size'][1]} um and "
          f"{len(other['pins'])} pins equal to {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
