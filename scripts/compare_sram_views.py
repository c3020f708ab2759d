#!/usr/bin/env python3
# ============================================================================
# compare_sram_views.py
# Timing, energy and leakage of the SRAM Liberty views
# ============================================================================
#
# Usage: python3 scripts/compare_sram_views.py [--views DIR]

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_altmem_views import KIT, ParseError, read_liberty, table_values, timing_groups  # noqa: E402

NEW = "sram_1rw1r_32_256_8_sky130"
OLD = "sky130_sram_1kbyte_1rw1r_32x256_8"
CORNERS = ["SS_1p8V_25C", "TT_1p8V_25C", "FF_1p8V_25C", "TT_1p8V_0C",
           "TT_1p8V_100C", "TT_1p7V_25C", "TT_1p9V_25C"]
CONSTRAINED = ("addr", "din", "csb")


def unit_value(text, unit):
    match = re.fullmatch(r"\s*([\d.eE+-]+)\s*(\w*)\s*", text or "")
    if not match:
        raise ParseError(f"unit '{text}'")
    scale = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15, "k": 1e3}
    prefix = match.group(2)[:-len(unit)] if match.group(2).endswith(unit) else None
    if prefix is None or prefix not in scale:
        raise ParseError(f"unit '{text}' is not in {unit}")
    return float(match.group(1)) * scale[prefix]


def summary(path):
    library = read_liberty(path)
    cell = [group for group in library.groups if group.kind == "cell"]
    if len(cell) != 1:
        raise ParseError(f"{path}: {len(cell)} cells")
    cell = cell[0]

    time_ns = unit_value(library.attributes.get("time_unit"), "s") / 1e-9
    load = library.attributes["capacitive_load_unit"][0]
    farad = float(load[0]) * {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}[load[1].lower()]
    volt = unit_value(library.attributes.get("voltage_unit"), "V")
    energy_pj = farad * volt * volt / 1e-12
    leakage_mw = unit_value(library.attributes.get("leakage_power_unit"), "W") / 1e-3

    access = []
    setup = []
    hold = []
    for pin, timing in timing_groups(cell):
        kind = timing.attributes.get("timing_type", "")
        if pin.startswith("dout") and kind in ("falling_edge", "rising_edge"):
            for table in ("cell_rise", "cell_fall"):
                access += [v for row in table_values(timing.first(table)) for v in row]
        elif pin.startswith(CONSTRAINED):
            target = setup if kind.startswith("setup") else hold if kind.startswith("hold") else None
            if target is None:
                continue
            for table in ("rise_constraint", "fall_constraint"):
                target += [v for row in table_values(timing.first(table)) for v in row]

    clock = [group for group in cell.groups if group.kind == "pin" and "clk0" in group.args]
    if not clock:
        raise ParseError(f"{path}: no clk0 pin")
    energies = []
    for power in clock[0].find("internal_power"):
        for table in ("rise_power", "fall_power"):
            rows = table_values(power.first(table))
            middle = rows[len(rows) // 2]
            energies.append(middle[len(middle) // 2])
    if not (access and setup and hold and energies):
        raise ParseError(f"{path}: arcs or clock power missing")

    leakage = float(cell.attributes["cell_leakage_power"]) * leakage_mw
    return {
        "access": (min(access) * time_ns, max(access) * time_ns),
        "setup": (min(setup) * time_ns, max(setup) * time_ns),
        "hold": (min(hold) * time_ns, max(hold) * time_ns),
        "energy": (min(energies) * energy_pj, max(energies) * energy_pj),
        "leakage": leakage,
    }


def span(pair, digits=3):
    low, high = pair
    if abs(high - low) < 10 ** -digits / 2:
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the SRAM Liberty views")
    parser.add_argument("--views", default="build/flow/sram_altmem")
    args = parser.parse_args()

    views = [(f"{NEW} {corner}", f"{KIT}/lib/{NEW}_{corner}.lib") for corner in CORNERS]
    views.append((f"{OLD} TT_1p8V_25C", f"{KIT}/lib/{OLD}_TT_1p8V_25C.lib"))
    views.append((f"{NEW} derived slow", f"{args.views}/{NEW}_slow.lib"))

    rows = []
    for name, path in views:
        try:
            found = summary(path)
        except (OSError, ParseError, KeyError, ValueError) as error:
            sys.exit(f"compare_sram_views: {path}: {error}")
        rows.append([name, span(found["access"]), span(found["setup"]), span(found["hold"]),
                     span(found["energy"], 2), f"{found['leakage']:.6f}"])

    header = ["View", "Access ns", "Setup ns", "Hold ns", "Clock pJ/edge", "Leakage mW"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
