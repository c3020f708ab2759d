#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan, pin and scan rules of a placed DEF
# ============================================================================
"""Check the floorplan rules of a placed antigua_rsmp DEF.

Usage: check_floorplan.py [--level release|compact|fast|altmem] [--def PLACED.def] [--config CONFIG.mk]
                          [--sram-lef SRAM.lef] [--used SPARES.rpt] [--unscanned PATTERN]
                          [--spares-report FILE]
"""

import argparse
import fnmatch
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
DEFAULT_DEF = BUILD / "flow/results/sky130hd/antigua_rsmp/base/3_place.def"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LEF = FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_LEF = PDK_ROOT / f"sky130A/libs.ref/sky130_sram_macros/lef/{SRAM}.lef"
ALTMEM_SRAM = "sram_1rw1r_32_256_8_sky130"
SRAM_MASTERS = "|".join((SRAM, ALTMEM_SRAM))

# ----------------------------------------------------------------------------
# Floorplan rules
# ----------------------------------------------------------------------------

NORTH_ROW = ["u_history.u_hist_bank0", "u_history.u_hist_bank1", "u_interp.u_coef_ram0",
             "u_history.u_hist_bank2", "u_history.u_hist_bank3"]
SOUTH_ROW = ["u_history.u_hist_bank4", "u_history.u_hist_bank5", "u_interp.u_coef_ram1",
             "u_history.u_hist_bank6", "u_history.u_hist_bank7"]

OUTER_CHANNEL = 40.0
COLUMN_CHANNEL = 60.0
EAST_CHANNEL = 50.0
CELL_GRID = 6.9
ROW_HEIGHT = 2.72
EDGE_OFFSET = 0.8
GRID_TOLERANCE = 0.05
MANUFACTURING_GRID = 0.005
PLACED_UTILIZATION_MARGIN = (-2.0, 10.0)
CLOCK_PIN_GAP = 10.0
CLOCK_PIN_FROM_MIDDLE = 20.0
SIGNAL_PIN_LAYERS = {"met2", "met3"}
SUPPLY_PIN_LAYER = "met5"
SCAN_CHAINS = 6
CHAIN_SPREAD = 0.10
LOCKUP_MASTER = r"sky130_fd_sc_hd__dlxtn_"
SCAN_ENABLE_FANOUT = 64
PLAIN_FLOP_PATTERNS = [re.compile(r"(^|\.)mux_"), re.compile(r"\.meta_q")]
SPARE_PREFIX = "spare_"
SPARE_SHARE = (0.008, 0.015)
SPARE_SPREAD_SLICES = 4

# Bounds of each level. Releases 1.0 and 1.1 keep the statement's 45% and
# four to one; the compact derivative has its own outline, at 65% and the
# aspect that the release 1.0 height then gives. The 100 MHz grade keeps
# release 2.0's die and core exactly, and its netlist fills that core to
# between 65% and 70%. Release 5.0 has an outline of its own for the
# second SRAM, whose run-time LEF (the GDS extent) is written into the
# build folder by the flow.
LEVELS = {
    "release": {"config": "flow/config.mk", "utilization": 45.0, "aspect": (3.6, 4.2), "control_reach": None},
    "compact": {"config": "flow/compact.mk", "utilization": 65.0, "aspect": (2.7, 2.85), "control_reach": 150.0},
    "fast": {"config": "flow/fast.mk", "utilization": None, "starting": (65.0, 70.0), "aspect": (2.7, 2.85),
             "control_reach": 150.0, "die": (3084.30, 1126.08), "core": (10.12, 10.88, 3074.18, 1115.20)},
    "altmem": {"config": "flow/altmem.mk", "utilization": None, "starting": (63.0, 68.0), "aspect": (2.0, 2.2),
               "control_reach": 150.0, "die": (2570.94, 1226.72), "core": (10.12, 10.88, 2560.82, 1215.84),
               "die_area": 3200000.0, "height_setting": True, "central_channel": True, "sram": ALTMEM_SRAM,
               "sram_lef": BUILD / f"flow/sram_altmem/{ALTMEM_SRAM}.lef"},
}
# Instances that synthesis names; the flow's buffers, tree cells, spares,
# taps and fill have names of their own
SYNTHESIZED = re.compile(r"^(_\d+_|u_)")
CONTROL_PATTERN = "u_ahb.*"
SPARE_BUFFER = re.compile(r"sky130_fd_sc_hd__buf_(8|12|16)$")
# Repair buffers and delay cells carry a decode output but are not one, and
# a flop that drives a D pin is a register of its own
DECODE_EXCLUDED = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|probe)\w*_\d+$|__s?e?df|" + SRAM_MASTERS)
# Timing repair also buffers with pairs of inverters, which it names itself
REPAIR_INVERTER = re.compile(r"__(inv|clkinv)_\d+$")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name}" + (f"  ({detail})" if detail else ""))


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_config(path):
    settings = {}
    for line in path.read_text().splitlines():
        include = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if include:
            settings.update(read_config(path.parent / include.group(1)))
            continue
        if re.match(r"\s*-?include\s", line):
            raise ValueError(f"{path}: include not understood: {line.strip()}")
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "CLASS":
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_def(path):
    text = path.read_text()
    design = {"components": {}, "pins": {}, "soft": [], "nets": {}, "rows": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count * step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, status, int(x), int(y), orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            design["components"][name.replace("\\", "")] = (None, "UNPLACED", 0, 0, "N")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in re.split(r"\n\s*-\s+", "\n" + section):
        words = entry.split()
        if not words:
            continue
        name = words[0]
        layers = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        special = "SPECIAL" in words
        box = None
        if place and layers:
            x, y = int(place.group(2)), int(place.group(3))
            box = (min(x + int(layer[1]) for layer in layers), min(y + int(layer[2]) for layer in layers),
                   max(x + int(layer[3]) for layer in layers), max(y + int(layer[4]) for layer in layers))
        design["pins"][name.replace("\\", "")] = {
            "layers": {layer[0] for layer in layers},
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "box": box,
            "special": special,
            "net": re.search(r"\+ NET (\S+)", entry).group(1) if "+ NET" in entry else name,
        }

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for line in blockages.group(1).splitlines():
            if "PLACEMENT" in line and "SOFT" in line:
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if rect:
                    design["soft"].append(tuple(int(value) for value in rect.groups()))

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    design["routed_layers"] = {}
    if nets:
        for entry in re.split(r"\n\s*-\s+", "\n" + nets.group(1)):
            words = entry.split()
            if not words:
                continue
            name = words[0].replace("\\", "")
            head = entry.split("+")[0]
            design["nets"][name] = [(inst.replace("\\", ""), pin)
                                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            design["routed_layers"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(met\d|li1)", entry))
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def box_of(component, sizes, dbu):
    master, _, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def core_box(design):
    dbu = design["dbu"]
    rows = design["rows"]
    return (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
            max(row[2] for row in rows) / dbu,
            max(row[1] for row in rows) / dbu + ROW_HEIGHT)


def check_outline(report, design, sizes, classes, settings, core, level):
    dbu = design["dbu"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = component[0]
        if master not in sizes:
            continue
        width, height = sizes[master]
        if classes.get(master, "").startswith("BLOCK"):
            macro_area += width * height
        elif not re.search("WELLTAP|SPACER", classes.get(master, "")):
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = level["utilization"]
    if target is not None:
        setting = float(settings.get("CORE_UTILIZATION", "nan"))
        report.check("flow setting CORE_UTILIZATION is the level's", setting == target,
                     f"{setting:g}% against {target:g}%")
        low, high = target + PLACED_UTILIZATION_MARGIN[0], target + PLACED_UTILIZATION_MARGIN[1]
        report.check("utilization of cells and macros over the core", low <= utilization <= high,
                     f"{utilization:.1f}% against {low:.0f} to {high:.0f}%")
    else:
        check_given_outline(report, design, sizes, classes, settings, core, level, utilization)
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    low, high = level["aspect"]
    report.check("core aspect ratio", low <= aspect <= high,
                 f"{aspect:.2f} to one against {low:g} to {high:g}, core {core[2] - core[0]:.2f} x "
                 f"{core[3] - core[1]:.2f} um")


def check_given_outline(report, design, sizes, classes, settings, core, level, utilization):
    dbu = design["dbu"]
    die = tuple(value / dbu for value in design["die"])
    width, height = level["die"]
    report.check("die equal to the level's outline",
                 die[0] == 0 and die[1] == 0 and abs(die[2] - width) < 0.001 and abs(die[3] - height) < 0.001,
                 f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um against {width:.2f} x {height:.2f} um")
    if "die_area" in level:
        area = (die[2] - die[0]) * (die[3] - die[1])
        report.check("die area within the level's goal", area <= level["die_area"],
                     f"{area:,.0f} um2 against at most {level['die_area']:,.0f} um2")
    report.check("core equal to the level's core",
                 all(abs(found - wanted) < 0.001 for found, wanted in zip(core, level["core"])),
                 "rows span " + " ".join(f"{value:.2f}" for value in core) + " against "
                 + " ".join(f"{value:.2f}" for value in level["core"]))
    setting = float(settings.get("CORE_WIDTH", "nan"))
    report.check("flow setting CORE_WIDTH is the level's core width",
                 abs(setting - (level["core"][2] - level["core"][0])) < 0.001,
                 f"{setting:g} um against {level['core'][2] - level['core'][0]:.2f} um")
    if level.get("height_setting"):
        setting = float(settings.get("CORE_HEIGHT", "nan"))
        report.check("flow setting CORE_HEIGHT is the level's core height",
                     abs(setting - (level["core"][3] - level["core"][1])) < 0.001,
                     f"{setting:g} um against {level['core'][3] - level['core'][1]:.2f} um")
    # Starting utilization counts the cells that synthesis made, at their
    # masters in this DEF, with the macros
    start_area = 0.0
    for name, component in design["components"].items():
        master = component[0]
        if master not in sizes or not SYNTHESIZED.match(name):
            continue
        if not classes.get(master, "").startswith("BLOCK") and not re.search("WELLTAP|SPACER", classes.get(master, "")):
            start_area += sizes[master][0] * sizes[master][1]
    macro_area = sum(sizes[component[0]][0] * sizes[component[0]][1]
                     for component in design["components"].values()
                     if component[0] in sizes and classes.get(component[0], "").startswith("BLOCK"))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    starting = 100.0 * (start_area + macro_area) / core_area
    low, high = level["starting"]
    report.check("starting utilization of the synthesized cells and macros", low <= starting <= high,
                 f"{starting:.1f}% against {low:g} to {high:g}% ({utilization:.1f}% with every placed cell)")


def find_macros(design, master):
    macros = {}
    for name, component in design["components"].items():
        if component[0] == master:
            unit = name.rsplit(".u_macro", 1)[0]
            macros[unit] = (name, component)
    return macros


def check_macros(report, design, sizes, settings, core, level):
    dbu = design["dbu"]
    master = level.get("sram", SRAM)
    macros = find_macros(design, master)
    wanted = NORTH_ROW + SOUTH_ROW
    report.check("ten SRAM macros by name", sorted(macros) == sorted(wanted),
                 f"found {len(macros)}: {', '.join(sorted(macros))}")
    if any(unit not in macros for unit in wanted):
        return

    boxes = {unit: box_of(component, sizes, dbu) for unit, (_, component) in macros.items()}
    for unit, (name, component) in macros.items():
        _, status, x, y, orient = component
        on_grid = x % round(MANUFACTURING_GRID * dbu) == 0 and y % round(MANUFACTURING_GRID * dbu) == 0
        report.check(f"{unit} fixed on the manufacturing grid", status == "FIXED" and on_grid,
                     f"{status} at ({x / dbu:.3f}, {y / dbu:.3f})")

    for row, orient, name in ((NORTH_ROW, "FS", "north"), (SOUTH_ROW, "N", "south")):
        orients = [macros[unit][1][4] for unit in row]
        report.check(f"{name} row orientation {orient}, port 1 to the central channel",
                     all(value == orient for value in orients), ", ".join(orients))
        bottoms = {round(boxes[unit][1], 3) for unit in row}
        report.check(f"{name} row aligned", len(bottoms) == 1, f"bottom edges {sorted(bottoms)}")
        for unit in row:
            top = boxes[unit][3]
            offset = (top - EDGE_OFFSET) % CELL_GRID
            offset = min(offset, CELL_GRID - offset)
            report.check(f"{unit} top edge {EDGE_OFFSET} um above the {CELL_GRID} um grid",
                         offset <= GRID_TOLERANCE, f"top {top:.3f} um")
        for west, east in zip(row, row[1:]):
            gap = boxes[east][0] - boxes[west][2]
            report.check(f"channel {west} to {east}", COLUMN_CHANNEL <= gap < COLUMN_CHANNEL + 1.0,
                         f"{gap:.2f} um")
        east_gap = core[2] - boxes[row[-1]][2]
        report.check(f"{name} row east channel", east_gap >= EAST_CHANNEL, f"{east_gap:.2f} um")

    north_gap = core[3] - boxes[NORTH_ROW[0]][3]
    south_gap = boxes[SOUTH_ROW[0]][1] - core[1]
    for name, gap in (("north", north_gap), ("south", south_gap)):
        report.check(f"{name} outer channel", OUTER_CHANNEL <= gap < OUTER_CHANNEL + CELL_GRID,
                     f"{gap:.2f} um")
    for north, south in zip(NORTH_ROW, SOUTH_ROW):
        report.check(f"{north} above {south}", abs(boxes[north][0] - boxes[south][0]) < 1e-3
                     and boxes[north][1] > boxes[south][3])

    # Central channel as the macro script derives it from the core and the
    # macro height, both rows snapped to the routing-cell grid
    if level.get("central_channel"):
        height = sizes[master][1]
        north_top = math.floor((core[3] - OUTER_CHANNEL - EDGE_OFFSET) / CELL_GRID) * CELL_GRID + EDGE_OFFSET
        south_top = math.ceil((core[1] + OUTER_CHANNEL + height - EDGE_OFFSET) / CELL_GRID) * CELL_GRID + EDGE_OFFSET
        wanted_gap = north_top - height - south_top
        gap = boxes[NORTH_ROW[0]][1] - boxes[SOUTH_ROW[0]][3]
        report.check("central channel as the macro rule gives it", abs(gap - wanted_gap) < 1e-3,
                     f"{gap:.2f} um against {wanted_gap:.2f} um")

    # Keep-outs: no cell inside a macro halo, soft blockages in the channels
    halo_x, halo_y = (float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split())
    intruders = []
    macro_names = {name for name, _ in macros.values()}
    for name, component in design["components"].items():
        if name in macro_names or component[0] not in sizes or component[1] == "UNPLACED":
            continue
        x1, y1, x2, y2 = box_of(component, sizes, dbu)
        for box in boxes.values():
            if (x1 < box[2] + halo_x and x2 > box[0] - halo_x
                    and y1 < box[3] + halo_y and y2 > box[1] - halo_y):
                intruders.append(name)
                break
    report.check(f"no cell within the {halo_x:g} x {halo_y:g} um macro halo", not intruders,
                 f"{len(intruders)} cells, such as {intruders[0]}" if intruders else "")

    soft = [tuple(value / dbu for value in rect) for rect in design["soft"]]
    for row in (NORTH_ROW, SOUTH_ROW):
        for west, east in zip(row, row[1:]):
            x1, x2 = boxes[west][2], boxes[east][0]
            y1, y2 = boxes[west][1], boxes[west][3]
            covered = any(rect[0] <= x1 + 1e-3 and rect[2] >= x2 - 1e-3
                          and rect[1] <= y1 + 1e-3 and rect[3] >= y2 - 1e-3 for rect in soft)
            report.check(f"soft blockage between {west} and {east}", covered)


def pin_edge(pin, die):
    x1, y1, x2, y2 = pin["box"]
    if x1 == die[0]:
        return "west"
    if x2 == die[2]:
        return "east"
    if y2 == die[3]:
        return "north"
    if y1 == die[1]:
        return "south"
    return "inside"


def wanted_edge(name):
    if name in ("clk_oct", "clk_lid") or name.startswith("adc_"):
        return "west"
    if name.startswith("out_"):
        return "east"
    if name in ("rst_n", "hresetn") or name.startswith("scan_"):
        return "south"
    if name.startswith("h"):
        return "north"
    return None


def check_pins(report, design):
    dbu = design["dbu"]
    die = design["die"]
    misplaced = []
    wrong_layer = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        base = name.split("[")[0]
        if pin["box"] is None or pin_edge(pin, die) != wanted_edge(base):
            misplaced.append(name)
        if not pin["layers"] <= SIGNAL_PIN_LAYERS:
            wrong_layer.append(name)
    signals = [name for name, pin in design["pins"].items() if not pin["special"]]
    report.check("every port on its edge", signals and not misplaced,
                 f"{len(misplaced)} off, such as {misplaced[0]}" if misplaced else f"{len(signals)} ports")
    report.check("signal pins on met2 or met3", not wrong_layer,
                 f"{len(wrong_layer)}, such as {wrong_layer[0]}" if wrong_layer else "")

    oct_pin = design["pins"].get("clk_oct", {}).get("at")
    lid_pin = design["pins"].get("clk_lid", {}).get("at")
    if oct_pin and lid_pin:
        middle = (die[1] + die[3]) / 2 / dbu
        gap = abs(oct_pin[1] - lid_pin[1]) / dbu
        away = max(abs(oct_pin[1] / dbu - middle), abs(lid_pin[1] / dbu - middle))
        report.check("clk_oct and clk_lid side by side at mid-height",
                     gap <= CLOCK_PIN_GAP and away <= CLOCK_PIN_FROM_MIDDLE,
                     f"{gap:.2f} um apart, {away:.1f} um from the middle")
    else:
        report.check("clk_oct and clk_lid placed", False)

    supplies = [pin for pin in design["pins"].values() if pin["special"]]
    report.check("supply pins on met5", supplies and all(pin["layers"] == {SUPPLY_PIN_LAYER} for pin in supplies),
                 ", ".join(sorted({pin["net"] for pin in supplies})))


def check_layers(report, design, settings):
    report.check("routing layers met1 to met4 in the flow settings",
                 settings.get("MIN_ROUTING_LAYER") == "met1" and settings.get("MAX_ROUTING_LAYER") == "met4",
                 f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    high = [name for name, layers in design["routed_layers"].items() if "met5" in layers]
    report.check("no signal wire on met5", not high,
                 f"{len(high)} nets, such as {high[0]}" if high else "")


def check_scan(report, design, unscanned=()):
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    scan_enable = pin_net.get(("PIN", "scan_en"))
    report.check("scan_en has a net", scan_enable is not None)

    scan_flops = []
    plain = []
    for name, component in design["components"].items():
        master = component[0] or ""
        if name.startswith(SPARE_PREFIX):
            continue
        if re.match(r"sky130_fd_sc_hd__s(e?)df", master):
            scan_flops.append(name)
        elif re.match(r"sky130_fd_sc_hd__(e?)df", master):
            plain.append(name)
    outside = [name for name in plain if any(fnmatch.fnmatchcase(name, pattern) for pattern in unscanned)]
    stray = [name for name in plain if name not in outside
             and not any(pattern.search(name) for pattern in PLAIN_FLOP_PATTERNS)]
    report.check("every flop but the mux's and first stages is a scan flop", scan_flops and not stray,
                 f"{len(scan_flops)} scan, {len(plain)} plain" + (f", such as {stray[0]}" if stray else ""))
    if unscanned:
        report.check("flops named outside the chains exist and are plain", len(outside) > 0,
                     f"{len(outside)}: {' '.join(sorted(outside))}")
    # Port buffers and the repaired fanout tree, with inverter pairs, sit
    # between scan_en and SCE. Hold repair may turn a buffer of a chain
    # into a delay cell, slew repair may put a double buffer (bufbuf) on
    # a chain's net, and antenna repair hangs diodes on the nets.
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            master = design["components"].get(inst, ("",))[0] or ""
            match = re.match(r"sky130_fd_sc_hd__(clkbuf|buf|bufbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*|bufinv|clkinv|inv)_", master)
            if match and pin in ("X", "Y"):
                drivers[net] = (inst, match.group(1) in ("bufinv", "clkinv", "inv"))

    def source(net):
        inverted = False
        while net in drivers:
            inst, inverting = drivers[net]
            inverted ^= inverting
            net = pin_net.get((inst, "A"))
        return net, inverted

    wrong_enable = [name for name in scan_flops if source(pin_net.get((name, "SCE"))) != (scan_enable, False)]
    report.check("SCE of every scan flop on scan_en", not wrong_enable,
                 f"{len(wrong_enable)}, such as {wrong_enable[0]}" if wrong_enable else "")

    # Chains from scan_in to scan_out, through buffers and lockup latches
    def master_of(name):
        return design["components"].get(name, ("",))[0] or ""

    def output_net(name):
        return pin_net.get((name, "Q")) or pin_net.get((name, "Q_N"))

    buffers = {inst: inverting for inst, inverting in drivers.values()}

    def successors(net):
        found = []
        pending = [(net, False)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for inst, pin in design["nets"].get(net, []):
                master = master_of(inst)
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("port", pin, inverted))
                elif pin == "SCD" and inst in scan_set:
                    found.append(("flop", inst, inverted))
                elif pin == "D" and re.match(LOCKUP_MASTER, master):
                    found.append(("lockup", inst, inverted))
                elif pin == "A" and inst in buffers:
                    output = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                    pending.append((output, inverted ^ buffers[inst]))
        return found

    # Clock tree of a flop, from its clock pin back to the mux that roots it
    net_driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and pin in ("X", "Y", "GCLK"):
                net_driver[net] = inst

    def tree_of(name):
        net = pin_net.get((name, "CLK"))
        for _ in range(64):
            inst = net_driver.get(net)
            if inst is None:
                return None
            master = master_of(inst)
            if inst.startswith("u_clkmux.") and "__or3_" in master:
                return "core"
            if inst.startswith("u_hclk_mux.") and "__mux2_" in master:
                return "hclk"
            net = pin_net.get((inst, "CLK" if re.search(r"__s?dlclkp_", master) else "A"))
        return None

    scan_set = set(scan_flops)
    loops = [name for name in scan_flops if source(pin_net.get((name, "SCD"))) == (output_net(name), False)]
    report.check("chains stitched", len(loops) < len(scan_flops),
                 f"{len(loops)} of {len(scan_flops)} scan flops hold SCD on their own output")
    trees = {name: tree_of(name) for name in scan_flops}
    stray_trees = [name for name, tree in trees.items() if tree is None]
    report.check("every scan flop on the clk_core or hclk tree", not stray_trees,
                 f"{len(stray_trees)}, such as {stray_trees[0]}" if stray_trees else
                 f"{sum(tree == 'hclk' for tree in trees.values())} on hclk")

    chained = set()
    lengths = []
    lockups = 0
    unguarded = []
    last_flops = []
    for index in range(SCAN_CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        flops = []
        problem = ""
        previous_tree = None
        guarded = False
        while True:
            found = successors(net)
            after = flops[-1] if flops else f"scan_in[{index}]"
            if len(found) != 1:
                problem = f"{len(found)} successors after {after}"
                break
            kind, name, inverted = found[0]
            if inverted:
                problem = f"inverted after {after}"
                break
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problem = f"ends on {name}"
                break
            if kind == "lockup":
                lockups += 1
                guarded = True
                net = pin_net.get((name, "Q"))
                continue
            if name in chained:
                problem = f"{name} reached twice"
                break
            chained.add(name)
            flops.append(name)
            if previous_tree is not None and trees[name] != previous_tree and not guarded:
                unguarded.append(name)
            previous_tree = trees[name]
            guarded = False
            net = output_net(name)
        report.check(f"chain {index} from scan_in to scan_out", flops and not problem,
                     problem or f"{len(flops)} flops, ends on {flops[-1]}")
        lengths.append(len(flops))
        if flops:
            last_flops.append(flops[-1])

    if min(lengths) > 0:
        report.check("chains within 10% of each other", max(lengths) <= (1 + CHAIN_SPREAD) * min(lengths),
                     f"{min(lengths)} to {max(lengths)} flops")
    report.check("every scan flop in a chain", len(chained) == len(scan_flops),
                 f"{len(chained)} of {len(scan_flops)}")
    report.check("a lockup latch wherever a chain changes clock tree", not unguarded,
                 f"{len(unguarded)} without, such as before {unguarded[0]}" if unguarded
                 else f"{lockups} lockup {'latch' if lockups == 1 else 'latches'}")
    first_stages = [name for name in last_flops if PLAIN_FLOP_PATTERNS[1].search(name)]
    report.check("no chain ends on a synchronizer's first stage", not first_stages, ", ".join(first_stages))

    # scan_en through a buffer tree, as the flow's repair builds it
    tree_nets = [scan_enable]
    largest = 0
    direct = 0
    for net in tree_nets:
        loads = [(inst, pin) for inst, pin in design["nets"].get(net, [])
                 if inst != "PIN" and pin not in ("X", "Y", "DIODE")]
        largest = max(largest, len(loads))
        for inst, pin in loads:
            if inst in buffers and pin == "A":
                tree_nets.append(pin_net.get((inst, "X")) or pin_net.get((inst, "Y")))
            elif net == scan_enable:
                direct += 1
    report.check("scan_en through a buffer tree", direct == 0 and largest <= SCAN_ENABLE_FANOUT,
                 f"{len(tree_nets) - 1} buffers and inverters, largest fanout {largest}, "
                 f"{direct} cells on the port net")


def read_used_spares(path):
    used = []
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if not fields:
            break
        used.append(fields[0])
    return used


def check_spares(report, design, core, used=()):
    dbu = design["dbu"]
    spares = {name: component for name, component in design["components"].items()
              if name.startswith(SPARE_PREFIX) and not (component[0] or "").endswith("__conb_1")}
    logic = [name for name, component in design["components"].items()
             if not name.startswith(SPARE_PREFIX) and component[0]
             and not re.search(r"__(tapvpwrvgnd|fill|decap|diode)|" + SRAM_MASTERS, component[0])]
    share = len(spares) / max(1, len(logic))
    report.check("spares about 1% of the logic cells", SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                 f"{len(spares)} spares, {len(logic)} logic cells, {100 * share:.2f}%")

    # Inputs only on the spares' own tie nets, outputs free, except for the
    # spares that a metal-only change has put to use
    missing = [name for name in used if name not in spares]
    report.check("used spares are spare cells", not missing,
                 f"not found: {' '.join(missing)}" if missing else f"{len(used)} used")
    foreign = []
    for net, connections in design["nets"].items():
        members = [inst for inst, pin in connections
                   if inst.startswith(SPARE_PREFIX) and inst not in used]
        others = [inst for inst, pin in connections if not inst.startswith(SPARE_PREFIX)]
        if members and others:
            foreign.append(net)
    report.check("unused spares tied off and apart from the logic and the chains", not foreign,
                 f"{len(foreign)} nets, such as {foreign[0]}" if foreign else "")

    if used:
        # A used flop keeps its scan pins on its cluster's tie net, so that it
        # stays out of the chains
        pins_on = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                pins_on[(inst, pin)] = net
        chained = []
        for name in used:
            if not design["components"][name][0].split("__")[-1].startswith("sdf"):
                continue
            tie = pins_on.get((name.rsplit("_", 2)[0] + "_tie", "LO"))
            for pin in ("SCD", "SCE"):
                if tie is None or pins_on.get((name, pin)) != tie:
                    chained.append(f"{name}/{pin}")
        report.check("used spare flops outside the chains", not chained, " ".join(chained))
        kinds = {}
        for name in spares:
            kind = name.split("_")[2]
            kinds.setdefault(kind, [0, 0])
            kinds[kind][name in used] += 1
        print("spares by kind (left / used): " +
              ", ".join(f"{kind} {left} / {taken}" for kind, (left, taken) in sorted(kinds.items())))

    # Spread along the strip
    width = (core[2] - core[0]) / SPARE_SPREAD_SLICES
    counts = [0] * SPARE_SPREAD_SLICES
    for component in spares.values():
        slice_index = min(SPARE_SPREAD_SLICES - 1, int((component[2] / dbu - core[0]) / width))
        counts[slice_index] += 1
    report.check(f"spares in each {SPARE_SPREAD_SLICES}th of the strip", spares and min(counts) > 0,
                 " / ".join(str(count) for count in counts))


def check_control_spares(report, design, sizes, reach, report_path, used=()):
    """Distance from every control register and the logic gate that drives its
    D or DE pin to the nearest spare cluster, and a strong buffer in each
    cluster. After a metal-only change only clusters that still hold an
    unused cell count."""
    dbu = design["dbu"]
    clusters = {}
    for name, component in design["components"].items():
        match = re.match(SPARE_PREFIX + r"(\d+)_", name)
        if match and component[0] in sizes:
            clusters.setdefault(int(match.group(1)), []).append(component)
    if used:
        spent = set()
        for index in clusters:
            members = [name for name in design["components"]
                       if re.match(SPARE_PREFIX + rf"{index}_\w+_\d+$", name)]
            if members and all(name in used for name in members):
                spent.add(index)
        report.check("spare clusters with unused cells", len(spent) < len(clusters),
                     f"{len(clusters) - len(spent)} of {len(clusters)}"
                     + (f", spent: {' '.join(str(index) for index in sorted(spent))}" if spent else ""))
    centres = {}
    buffers = []
    for index, members in clusters.items():
        boxes = [box_of(component, sizes, dbu) for component in members]
        centres[index] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                          (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        buffers.append(sum(1 for component in members if SPARE_BUFFER.match(component[0])))
    report.check("one strong buffer in every spare cluster", clusters and all(count == 1 for count in buffers),
                 f"{len(clusters)} clusters, {sum(buffers)} buffers")

    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    registers = sorted(name for name, component in design["components"].items()
                       if fnmatch.fnmatchcase(name, CONTROL_PATTERN)
                       and re.match(r"sky130_fd_sc_hd__s?e?df", component[0] or ""))
    cells = [(name, "register") for name in registers]
    decoders = set()
    for name in registers:
        for pin in ("D", "DE"):
            for inst, driver_pin in design["nets"].get(pin_net.get((name, pin)), []):
                master = design["components"].get(inst, (None,))[0]
                if (inst != "PIN" and master in sizes and not DECODE_EXCLUDED.search(master)
                        and not (REPAIR_INVERTER.search(master) and not SYNTHESIZED.match(inst))
                        and driver_pin in ("X", "Y")):
                    decoders.add(inst)
    cells += [(name, "decode") for name in sorted(decoders - set(registers))]
    report.check("control registers found", bool(registers), f"{len(registers)} matching {CONTROL_PATTERN}")
    if not registers or not centres:
        return

    if used:
        centres = {index: centre for index, centre in centres.items() if index not in spent}
    rows = []
    for name, kind in cells:
        box = box_of(design["components"][name], sizes, dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance, index = min((abs(x - cx) + abs(y - cy), index) for index, (cx, cy) in centres.items())
        rows.append((name, kind, distance, index))
    far = [row for row in rows if row[2] > reach]
    worst = max(rows, key=lambda row: row[2])
    report.check(f"every control register and decode output within {reach:g} um of a spare cluster", not far,
                 f"{len(registers)} registers, {len(cells) - len(registers)} decode outputs, farthest "
                 f"{worst[2]:.1f} um ({worst[0]} to cluster {worst[3]})"
                 + (f", {len(far)} beyond" if far else ""))
    if report_path:
        lines = [f"{'cell':<48} {'kind':<9} {'distance_um':>11}  cluster"]
        lines += [f"{name:<48} {kind:<9} {distance:11.1f}  spare_{index}" for name, kind, distance, index in rows]
        report_path.parent.mkdir(parents=True, exist_ok=True)
        report_path.write_text("\n".join(lines) + "\n")
        print(f"spares report: {report_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(LEVELS), default="release")
    parser.add_argument("--def", dest="def_path", type=Path, default=DEFAULT_DEF)
    parser.add_argument("--config", type=Path, help="flow settings, by default the level's")
    parser.add_argument("--sram-lef", type=Path, help="SRAM LEF, by default the level's")
    parser.add_argument("--used", type=Path, help="spares report of a metal-only change")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="name pattern of plain flops that a later change adds outside the chains")
    parser.add_argument("--spares-report", type=Path,
                        help="where to list each control cell's distance to its nearest spare cluster")
    arguments = parser.parse_args()
    level = LEVELS[arguments.level]
    arguments.config = arguments.config or ROOT / level["config"]
    sram_lef = arguments.sram_lef or level.get("sram_lef", SRAM_LEF)

    for path in (arguments.def_path, arguments.config, CELL_LEF, sram_lef, arguments.used or CELL_LEF):
        if not path.is_file():
            print(f"FAIL  cannot read {path}")
            print("0 passed, 1 failed")
            return 1

    settings = read_config(arguments.config)
    sizes, classes = read_lef_sizes([CELL_LEF, sram_lef])
    master = level.get("sram", SRAM)
    if not classes.get(master, "").startswith("BLOCK"):
        print(f"FAIL  no BLOCK macro {master} in {sram_lef}")
        print("0 passed, 1 failed")
        return 1
    design = read_def(arguments.def_path)
    core = core_box(design)
    print(f"Checking {arguments.def_path} against the {arguments.level} level's bounds")

    report = Report()
    check_outline(report, design, sizes, classes, settings, core, level)
    check_macros(report, design, sizes, settings, core, level)
    check_pins(report, design)
    check_layers(report, design, settings)
    check_scan(report, design, arguments.unscanned)
    check_spares(report, design, core, read_used_spares(arguments.used) if arguments.used else ())
    if level["control_reach"] is not None:
        check_control_spares(report, design, sizes, level["control_reach"], arguments.spares_report,
                             read_used_spares(arguments.used) if arguments.used else ())
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
