#!/usr/bin/env python3
# ============================================================================
# compare_lef.py
# Outline and pins of two block LEFs
# ============================================================================
"""Compare the outline and the pins of two LEF views of antigua_rsmp.

Usage: compare_lef.py REFERENCE.lef OTHER.lef
"""

import re
import sys
from pathlib import Path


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


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    try:
        reference, other = (read_view(path) for path in sys.argv[1:])
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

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
