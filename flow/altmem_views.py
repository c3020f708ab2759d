#!/usr/bin/env python3
# ============================================================================
# altmem_views.py
# Run-time LEF and Liberty of sram_1rw1r_32_256_8_sky130
# ============================================================================
#
# Usage: python3 flow/altmem_views.py OUTPUT_FOLDER

import os
import re
import sys

import klayout.db as db

MACRO = "sram_1rw1r_32_256_8_sky130"
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros"
CELLS = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib"

LAYER_NAMES = {"m1": "met1", "m2": "met2", "m3": "met3", "m4": "met4"}
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71}
SPACING = 0.3
# The router holds wires 0.4 um from metal wider than 3 um, which is how
# it sees an obstruction, so openings keep that much and a little more
OPEN_MARGIN = 0.45
WEST_STRIP = 0.5
EAST_STRIP = 375.9
FEED_LIMIT = 300
GATE_AREA = 0.06

CLOCK_CELLS = ["clkbuf_16", "clkbuf_8", "clkbuf_4", "clkinv_16", "clkinv_8"]
SLEW_POINT = 0.1
LOAD_POINT = 3

ROLES = {"typical": "TT_1p8V_25C", "fast": "FF_1p8V_25C", "slow": "SS_1p8V_25C"}
SCALED_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
SCALED_CHECKS = {"setup_rising", "setup_falling", "min_pulse_width", "minimum_period"}

# Hold tables keep the kit's values, because a negative hold scaled up
# becomes optimistic.
UNSCALED_CHECKS = {"hold_rising", "hold_falling"}


def fail(message):
    sys.exit(f"altmem_views: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Cell delay ratio, ss against tt
# ----------------------------------------------------------------------------

def cell_block(text, cell):
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        fail(f"{cell} not found")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    fail(f"{cell} is not closed")


def delay_tables(block):
    tables = {}
    pattern = (r'(cell_rise|cell_fall)\s*\("[^"]*"\)\s*\{\s*'
               r'index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*'
               r'values\s*\((.*?)\);')
    for kind, index_1, index_2, values in re.findall(pattern, block, re.S):
        rows = [[float(v) for v in row.split(",")]
                for row in re.findall(r'"([^"]*)"', values)]
        tables[kind] = ([float(v) for v in index_1.split(",")],
                        [float(v) for v in index_2.split(",")], rows)
    if set(tables) != {"cell_rise", "cell_fall"}:
        fail("delay tables incomplete")
    return tables


def segment(index, value):
    for i in range(len(index) - 1):
        if index[i] <= value <= index[i + 1]:
            return i, (value - index[i]) / (index[i + 1] - index[i])
    fail(f"{value} outside the table index")


def lookup(table, slew, load):
    slews, loads, rows = table
    i, u = segment(slews, slew)
    j, v = segment(loads, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def measure_ratio():
    typical_path = f"{CELLS}/sky130_fd_sc_hd__tt_025C_1v80.lib"
    slow_path = f"{CELLS}/sky130_fd_sc_hd__ss_100C_1v60.lib"
    typical_text = read(typical_path)
    slow_text = read(slow_path)
    lines = []
    ratios = []
    for short in CLOCK_CELLS:
        cell = f"sky130_fd_sc_hd__{short}"
        typical = delay_tables(cell_block(typical_text, cell))
        slow = delay_tables(cell_block(slow_text, cell))
        for kind in ("cell_rise", "cell_fall"):

            # The ss tables have their own indices, so both are interpolated
            # at the tt table's middle load.
            load = typical[kind][1][LOAD_POINT]
            typical_delay = lookup(typical[kind], SLEW_POINT, load)
            slow_delay = lookup(slow[kind], SLEW_POINT, load)
            ratio = slow_delay / typical_delay
            ratios.append(ratio)
            lines.append(f"{cell:28s} {kind:9s}  {SLEW_POINT:.3f}  {load:.5f}  "
                         f"{typical_delay:.4f}  {slow_delay:.4f}  {ratio:.3f}")
    return round(max(ratios), 3), sum(ratios) / len(ratios), lines, typical_path, slow_path


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def drop_group(lines, opener):
    kept = []
    depth = 0
    dropped = 0
    for line in lines:
        if depth == 0 and re.match(opener, line):
            depth = line.count("{") - line.count("}")
            dropped += 1
            continue
        if depth > 0:
            depth += line.count("{") - line.count("}")
            continue
        kept.append(line)
    return kept, dropped


NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def scale_quoted(line, ratio):
    def scaled(match):
        return f"{float(match.group(0)) * ratio:.4f}"
    return re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(scaled, quoted.group(0)), line)


def scale_timing(lines, ratio, counts):
    found = re.search(r'timing_type\s*:\s*"?(\w+)"?', "\n".join(lines))
    kind = found.group(1) if found else "combinational"
    if kind not in SCALED_CHECKS | UNSCALED_CHECKS | {"falling_edge", "rising_edge"}:
        fail(f"timing_type {kind} has no scaling rule")
    result = []
    scale = False
    for line in lines:
        opened = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
        if opened:
            table = opened.group(1)
            scale = (table in SCALED_TABLES
                     or (table in ("rise_constraint", "fall_constraint")
                         and kind in SCALED_CHECKS))
            if scale:
                key = f"{kind} {table}"
                counts[key] = counts.get(key, 0) + 1
        elif line.strip().startswith("}"):
            scale = False
        elif scale:
            line = scale_quoted(line, ratio)
        result.append(line)
    return result


def scale_liberty(lines, ratio):
    result = []
    counts = {}
    timing = None
    depth = 0
    for line in lines:
        if timing is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            timing = [line]
            depth = line.count("{") - line.count("}")
            continue
        if timing is not None:
            timing.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                result.extend(scale_timing(timing, ratio, counts))
                timing = None
            continue
        result.append(line)
    return result, counts


def write_liberty(folder, role, corner, ratio):
    source = f"{MACRO}_{corner}.lib"
    lines = read(f"{KIT}/lib/{source}").split("\n")

    lines, buses = drop_group(lines, r"\s*bus\s*\(\s*wmask1\s*\)")
    if buses != 1:
        fail(f"{source}: expected one wmask1 bus, found {buses}")
    if any("wmask1" in line for line in lines):
        fail(f"{source}: wmask1 still named after the bus was dropped")

    # The 0.04 ns pin limit is met by no kit cell at ss. The SDC sets the
    # real limit on these pins.
    kept = [line for line in lines
            if not re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)]
    limits = len(lines) - len(kept)
    if limits == 0:
        fail(f"{source}: no 0.04 ns pin limit found")
    lines = kept

    # The kit declares its bus types from bit 0 up, where the model and the
    # LEF count down from the top bit, and synthesis refuses the mismatch
    turned = 0
    for number, line in enumerate(lines):
        match = re.match(r"(\s*)bit_from\s*:\s*0\s*;", line)
        if match and number + 1 < len(lines):
            upper = re.match(r"\s*bit_to\s*:\s*(\d+)\s*;", lines[number + 1])
            if upper and int(upper.group(1)) > 0:
                indent = match.group(1)
                lines[number] = f"{indent}bit_from : {upper.group(1)};"
                lines[number + 1] = f"{indent}bit_to : 0;"
                turned += 1
    if turned != 3:
        fail(f"{source}: expected three bus types counted from bit 0, found {turned}")

    counts = {}
    if role == "slow":
        lines, counts = scale_liberty(lines, ratio)

    lines = [re.sub(r"^library\s*\(\s*\w+\s*\)", f"library ({MACRO}_{role}_lib)", line)
             for line in lines]
    header = f"/* Generated by flow/altmem_views.py from the kit's lib/{source}"
    if role == "slow":
        header += f", tables scaled by {ratio:.3f}"
    lines.insert(0, header + " */")

    target = f"{folder}/{MACRO}_{role}.lib"
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return limits, counts


# ----------------------------------------------------------------------------
# LEF pins and GDS layers
# ----------------------------------------------------------------------------

def read_pins(path):
    pins = []
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "OBS":
                break
            if words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None,
                       "shape": None, "rects": []}
                pins.append(pin)
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "SHAPE":
                pin["shape"] = words[1]
            elif words[0] == "LAYER":
                if words[1] not in LAYER_NAMES:
                    fail(f"pin {pin['name']} on unknown layer {words[1]}")
                layer = LAYER_NAMES[words[1]]
            elif words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "POLYGON":
                fail(f"pin {pin['name']} has a polygon")
    if not pins:
        fail(f"no pins in {path}")
    return pins


def box_region(x1, y1, x2, y2):
    return db.Region(db.DBox(x1, y1, x2, y2).to_itype(0.001))


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    if abs(layout.dbu - 0.001) > 1e-12:
        fail(f"{path}: database unit {layout.dbu}")
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != MACRO:
        fail(f"{path}: top cell is not {MACRO}")
    metal = {}
    for name, number in GDS_LAYERS.items():
        region = db.Region()
        for purpose in (20, 16):
            index = layout.find_layer(number, purpose)
            if index is not None:
                region += db.Region(top[0].begin_shapes_rec(index))
        metal[name] = region.merged()
    return top[0].dbbox(), metal


# ----------------------------------------------------------------------------
# Openings in the obstruction
# ----------------------------------------------------------------------------

def signal_corridor(rect, extent):
    layer, x1, y1, x2, y2 = rect
    if layer == "met4" and y1 < 1.0:
        return box_region(x1 - OPEN_MARGIN, 0, x2 + OPEN_MARGIN, y2)
    if layer == "met4" and y2 > extent.top - 1.0:
        return box_region(x1 - OPEN_MARGIN, y1, x2 + OPEN_MARGIN, extent.top)
    if layer == "met3" and x1 < 1.0:
        return box_region(0, y1 - OPEN_MARGIN, x2, y2 + OPEN_MARGIN)
    if layer == "met3" and x2 > extent.right - 1.0:
        return box_region(x1, y1 - OPEN_MARGIN, extent.right, y2 + OPEN_MARGIN)
    fail(f"pin shape {rect} is not at an edge")


def feed_lines(pins, metal, foreign, blocked, extent):
    shapes = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            region = db.Region()
            for layer, x1, y1, x2, y2 in pin["rects"]:
                if layer == "met3":
                    region.insert(db.DBox(x1, y1, x2, y2).to_itype(0.001))
            shapes[pin["name"]] = region.merged()

    all_shapes = db.Region()
    for region in shapes.values():
        all_shapes += region
    all_shapes.merge()

    strips = (box_region(0, 0, WEST_STRIP, extent.top)
              + box_region(EAST_STRIP, 0, extent.right, extent.top))
    edge_metal = metal["met3"] & strips
    foreign = foreign & strips
    blocked = blocked & strips

    chosen = []
    opening = db.Region()
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for side in ("west", "east"):
            ends = []
            for layer, x1, y1, x2, y2 in pin["rects"]:
                if layer != "met3" or y2 - y1 > 0.5:
                    continue
                if side == "west" and x1 <= 0.0:
                    end = box_region(0, y1 - SPACING, WEST_STRIP, y2 + SPACING)
                    x_end = x1
                elif side == "east" and x2 >= EAST_STRIP + 0.5 and x2 < extent.right - 0.5:
                    end = box_region(EAST_STRIP, y1 - SPACING, extent.right, y2 + SPACING)
                    x_end = x2
                else:
                    continue
                if not ((edge_metal & end) - shapes[pin["name"]]).is_empty():
                    continue
                if not (foreign & end).is_empty() or not (blocked & end).is_empty():
                    continue
                if side == "west":
                    opened = box_region(0, y1 - OPEN_MARGIN, WEST_STRIP, y2 + OPEN_MARGIN)
                else:
                    opened = box_region(EAST_STRIP, y1 - OPEN_MARGIN, extent.right, y2 + OPEN_MARGIN)
                if not ((edge_metal & opened) - all_shapes).is_empty():
                    continue
                if not (blocked & opened).is_empty():
                    continue
                ends.append((y1, y2, x_end, opened))
            ends.sort()
            if len(ends) > FEED_LIMIT:
                step = len(ends) / FEED_LIMIT
                ends = [ends[int(i * step)] for i in range(FEED_LIMIT)]
            for y1, y2, x_end, end in ends:
                chosen.append((pin["name"], side, y1, y2, x_end))
                opening += end
    return chosen, opening.merged()


# ----------------------------------------------------------------------------
# LEF text
# ----------------------------------------------------------------------------

def rectangles(region):
    best = None
    for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        boxes = []
        for polygon in region.merged().each():
            for part in polygon.decompose_trapezoids(mode):
                if not part.is_box():
                    fail("obstruction is not rectilinear")
                boxes.append(part.bbox().to_dtype(0.001))
        if best is None or len(boxes) < len(best):
            best = boxes
    return best


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def write_lef(folder, pins, extent, obstruction):
    source = f"lef/{MACRO}.lef"
    lines = [
        f"# Generated by flow/altmem_views.py from the kit's {source}",
        f"# and the extent of gds/{MACRO}.gds",
        "VERSION 5.7 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        "  DATABASE MICRONS 1000 ;",
        "END UNITS",
        f"MACRO {MACRO}",
        "   CLASS BLOCK ;",
        "   ORIGIN 0 0 ;",
        f"   SIZE {extent.right:.2f} BY {extent.top:.2f} ;",
        "   SYMMETRY X Y R90 ;",
    ]
    antennas = 0
    for pin in pins:
        lines.append(f"   PIN {pin['name']}")
        lines.append(f"      DIRECTION {pin['direction']} ;")
        lines.append(f"      USE {pin['use'] or 'SIGNAL'} ;")
        if pin["shape"]:
            lines.append(f"      SHAPE {pin['shape']} ;")
        if pin["direction"] == "INPUT":
            lines.append(f"      ANTENNAGATEAREA {GATE_AREA} ;")
            antennas += 1
        lines.append("      PORT")
        layer = None
        for rect_layer, x1, y1, x2, y2 in sorted(pin["rects"]):
            if rect_layer != layer:
                lines.append(f"         LAYER {rect_layer} ;")
                layer = rect_layer
            lines.append(f"         RECT {number(x1)} {number(y1)} {number(x2)} {number(y2)} ;")
        lines.append("      END")
        lines.append(f"   END {pin['name']}")
    lines.append("   OBS")
    for layer, region in obstruction.items():
        lines.append(f"      LAYER {layer} ;")
        for box in rectangles(region):
            lines.append(f"         RECT {number(box.left)} {number(box.bottom)} "
                         f"{number(box.right)} {number(box.top)} ;")
    lines.append("   END")
    lines.append(f"END {MACRO}")
    lines.append("END LIBRARY")
    with open(f"{folder}/{MACRO}.lef", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return antennas


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: python3 flow/altmem_views.py OUTPUT_FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    # Ratio
    ratio, mean, ratio_lines, typical_path, slow_path = measure_ratio()

    # Liberty views
    report = []
    for role, corner in ROLES.items():
        limits, counts = write_liberty(folder, role, corner, ratio)
        report.append(f"{role}: wmask1 dropped, {limits} limits of 0.04 ns removed")
        if role == "slow":
            report.append("slow: scaled " + ", ".join(
                f"{count} {kind}" for kind, count in sorted(counts.items())))

    # Pins and GDS

    # The GDS draws met3 up to 0.9 um past the kit's SIZE and met1, met2 and
    # li1 a little past it. Outline and blockage take the GDS's extent.
    pins = read_pins(f"{KIT}/lef/{MACRO}.lef")
    extent, metal = read_gds(f"{KIT}/gds/{MACRO}.gds")
    if extent.left != 0 or extent.bottom != 0:
        fail(f"GDS extent {extent} does not start at 0 0")
    whole = box_region(extent.left, extent.bottom, extent.right, extent.top)

    pin_metal = {name: db.Region() for name in GDS_LAYERS}
    for pin in pins:
        for layer, x1, y1, x2, y2 in pin["rects"]:
            pin_metal[layer].insert(db.DBox(x1, y1, x2, y2).to_itype(0.001))
    foreign = {name: (metal[name] - pin_metal[name].merged()) for name in GDS_LAYERS}

    # Signal pin corridors
    corridors = {"met3": db.Region(), "met4": db.Region()}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for rect in pin["rects"]:
            corridors[rect[0]] += signal_corridor(rect, extent)
    kept = {}
    for layer in corridors:
        whole_corridors = corridors[layer].merged()
        corridors[layer] = (whole_corridors - foreign[layer]).merged()
        kept[layer] = (whole_corridors & foreign[layer]).area() * 1e-6

    # Supply line ends on met3

    # A line end is left open only where nothing but its own pin shape lies
    # within 0.3 um of it out to the extent, away from the signal corridors.
    # The supply feed overlaps these ends with special wiring.
    blocked = corridors["met3"].sized(int(SPACING * 1000))
    chosen, feed_opening = feed_lines(pins, metal, foreign["met3"], blocked, extent)
    feed_opening = (feed_opening - foreign["met3"]).merged()

    obstruction = {
        "li1": whole,
        "met1": whole,
        "met2": whole,
        "met3": (whole - corridors["met3"] - feed_opening).merged(),
        "met4": (whole - corridors["met4"]).merged(),
    }
    antennas = write_lef(folder, pins, extent, obstruction)

    # Records
    with open(f"{folder}/feed_lines.txt", "w") as handle:
        handle.write(f"# Generated by flow/altmem_views.py from the kit's lef/{MACRO}.lef"
                     f" and gds/{MACRO}.gds\n")
        handle.write("# NET SIDE YLOW YHIGH XEND (um, macro coordinates)\n")
        for name, side, y1, y2, x_end in chosen:
            handle.write(f"{name} {side} {number(y1)} {number(y2)} {number(x_end)}\n")

    with open(f"{folder}/ratio.txt", "w") as handle:
        handle.write(f"# Generated by flow/altmem_views.py from the kit's "
                     f"{os.path.basename(slow_path)} and {os.path.basename(typical_path)}\n")
        handle.write(f"# cell_rise and cell_fall from A, interpolated at {SLEW_POINT} ns input slew"
                     f" and the tt table's middle load (index_2 entry {LOAD_POINT + 1} of 7)\n")
        handle.write("# The largest ratio is taken, the pessimistic one for setup.\n")
        handle.write("# cell                       arc        slew_ns load_pF  tt_ns   ss_ns   ratio\n")
        for line in ratio_lines:
            handle.write(line + "\n")
        handle.write(f"mean {mean:.3f}\n")
        handle.write(f"ratio {ratio:.3f}\n")

    counts = {}
    for name, side, *_ in chosen:
        counts[(name, side)] = counts.get((name, side), 0) + 1
    size = f"{extent.right:.2f} x {extent.top:.2f}"
    print(f"altmem_views: ratio {ratio:.3f} (mean {mean:.3f}), SIZE {size}, "
          f"{antennas} input pins with gate area")
    for line in report:
        print(f"altmem_views: {line}")
    for layer, region in obstruction.items():
        print(f"altmem_views: OBS {layer} {len(rectangles(region))} rectangles")
    for layer, region in corridors.items():
        print(f"altmem_views: {layer} corridors {region.count()} openings, "
              f"{kept[layer]:.4f} um2 of non-pin metal left blocked in them")
    print("altmem_views: open line ends " + ", ".join(
        f"{name} {side} {count}" for (name, side), count in sorted(counts.items())))


if __name__ == "__main__":
    main()
