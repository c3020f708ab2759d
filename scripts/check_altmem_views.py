#!/usr/bin/env python3
# ============================================================================
# check_altmem_views.py
# Checks of the derived views of the second SRAM
# ============================================================================
#
# Usage: python3 scripts/check_altmem_views.py --views DIR [--lef FILE]
#        [--gds FILE] [--tlef FILE] [--model FILE]

import argparse
import os
import re
import sys

MACRO = "sram_1rw1r_32_256_8_sky130"
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros"
ROLES = {"typical": "TT_1p8V_25C", "fast": "FF_1p8V_25C", "slow": "SS_1p8V_25C"}
GDS_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71}
SPACING = 0.3
TOLERANCE = 0.0005


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or name in group.args)]

    def first(self, kind):
        found = self.find(kind)
        return found[0] if found else None


TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"unreadable text at line {line}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        result.append(token)
    return result


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    with open(path) as handle:
        items = tokens(handle.read())
    root = Group("file", [])
    stack = [root]
    index = 0

    def take():
        nonlocal index
        if index >= len(items):
            raise ParseError(f"{path}: unexpected end")
        index += 1
        return items[index - 1]

    while index < len(items):
        name = take()
        if name == "}":
            if len(stack) == 1:
                raise ParseError(f"{path}: unbalanced }}")
            stack.pop()
            continue
        marker = take()
        if marker == ":":
            value = []
            while items[index] != ";":
                value.append(unquote(take()))
            take()
            stack[-1].attributes[name] = " ".join(value)
        elif marker == "(":
            args = [""]
            while items[index] != ")":
                token = take()
                if token == ",":
                    args.append("")
                else:
                    args[-1] += unquote(token)
            take()
            args = [arg for arg in args if arg]
            if index < len(items) and items[index] == "{":
                take()
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if index < len(items) and items[index] == ";":
                    take()
                stack[-1].attributes.setdefault(name, []).append(args)
        else:
            raise ParseError(f"{path}: unexpected '{marker}' after '{name}'")
    if len(stack) != 1:
        raise ParseError(f"{path}: unclosed group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ParseError(f"{path}: expected one library group")
    return libraries[0]


def table_values(group):
    rows = group.attributes.get("values")
    if not rows:
        raise ParseError(f"table {group.kind} has no values")
    return [[float(v) for v in entry.split(",")] for entry in rows[0]]


def expand(name):
    match = re.match(r"(\w+)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{i}]" for i in range(high, low + step, step)]


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                pins[name] = group.attributes.get("direction")
        elif group.kind == "bus":
            direction = group.attributes.get("direction")
            for member in group.find("pin"):
                for name in member.args:
                    for bit in expand(name):
                        pins[bit] = member.attributes.get("direction", direction)
    return pins


def timing_groups(cell):
    found = []
    for group in cell.groups:
        members = [group] + group.find("pin") if group.kind == "bus" else [group]
        for member in members:
            if member.kind != "pin":
                continue
            for timing in member.find("timing"):
                found.append((member.args[0], timing))
    return found


def library_cell(library):
    cells = library.find("cell", MACRO)
    if len(cells) != 1:
        raise ParseError(f"library {library.args} has no single cell {MACRO}")
    return cells[0]


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------

def read_lef(path):
    lef = {"units": None, "size": None, "pins": {}, "obs": [], "layers": set()}
    with open(path) as handle:
        text = "\n".join(line.split("#", 1)[0] for line in handle)
    words = text.replace(";", " ; ").split()
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    pin = None
    section = None
    layer = None
    while position < len(words):
        key = words[position]
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                   "CLASS", "SYMMETRY", "FOREIGN", "ORIGIN", "SHAPE"):
            statement()
        elif key == "UNITS":
            section = "units"
            position += 1
        elif key == "DATABASE":
            found = statement()
            lef["units"] = int(found[2])
        elif key == "MACRO":
            if words[position + 1] != MACRO:
                raise ParseError(f"{path}: macro {words[position + 1]}")
            position += 2
        elif key == "SIZE":
            found = statement()
            lef["size"] = (float(found[1]), float(found[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "antenna": None, "rects": []}
            lef["pins"][words[position + 1]] = pin
            section = "pin"
            position += 2
        elif key in ("DIRECTION", "USE", "ANTENNAGATEAREA") and section == "pin":
            found = statement()
            if key == "ANTENNAGATEAREA":
                pin["antenna"] = float(found[1])
            else:
                pin[key.lower()] = found[1]
        elif key == "PORT" and section == "pin":
            section = "port"
            position += 1
        elif key == "OBS":
            section = "obs"
            position += 1
        elif key == "LAYER" and section in ("port", "obs"):
            layer = statement()[1]
            lef["layers"].add(layer)
        elif key == "RECT" and section in ("port", "obs"):
            rect = (layer, *map(float, statement()[1:5]))
            (pin["rects"] if section == "port" else lef["obs"]).append(rect)
        elif key == "END":
            if section == "port":
                section = "pin"
                position += 1
            elif section == "obs":
                section = None
                position += 1
            else:
                section = None
                position += 2
        else:
            raise ParseError(f"{path}: unexpected '{' '.join(words[position:position + 4])}'")
    if not lef["pins"]:
        raise ParseError(f"{path}: no pins")
    return lef


def technology_layers(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*LAYER\s+(\S+)\s*$", handle.read(), re.M))


# ----------------------------------------------------------------------------
# Verilog model ports
# ----------------------------------------------------------------------------

def model_pins(path):
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    parameters = {}
    for name, value in re.findall(r"parameter\s+(\w+)\s*=\s*([^;]+);", text):
        parameters[name] = value.strip()

    def evaluate(expression):
        for name in sorted(parameters, key=len, reverse=True):
            expression = re.sub(rf"\b{name}\b", f"({parameters[name]})", expression)
        if not re.fullmatch(r"[\d\s()+\-*<>]+", expression):
            raise ParseError(f"{path}: cannot evaluate {expression}")
        return int(eval(expression))

    pins = {}
    pattern = r"\b(input|output|inout)\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)\s*;"
    for direction, high, low, name in re.findall(pattern, text):
        if high:
            top, bottom = evaluate(high), evaluate(low)
            for bit in range(min(top, bottom), max(top, bottom) + 1):
                pins[f"{name}[{bit}]"] = direction
        else:
            pins[name] = direction
    if not pins:
        raise ParseError(f"{path}: no ports")
    return pins


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def line(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def run(self, name, check):
        try:
            ok, detail = check()
        except Exception as error:
            ok, detail = False, f"could not run ({error})"
        self.line(ok, name, detail)


def compare_pins(reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    wrong = sorted(p for p in set(reference) & set(other) if reference[p] != other[p])
    problems = []
    if missing:
        problems.append(f"missing {' '.join(missing[:6])}")
    if extra:
        problems.append(f"extra {' '.join(extra[:6])}")
    if wrong:
        problems.append(f"direction differs on {' '.join(wrong[:6])}")
    return not problems, "; ".join(problems)


def lef_signal_pins(lef):
    return {name: pin["direction"].lower() for name, pin in lef["pins"].items()
            if pin["use"] not in ("POWER", "GROUND")}


def box_text(box):
    return f"({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})"


def gds_metal(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        raise ParseError(f"{path}: {len(top)} top cells")
    metal = {}
    for name, number in GDS_LAYERS.items():
        region = db.Region()
        for purpose in (20, 16):
            index = layout.find_layer(number, purpose)
            if index is not None:
                region += db.Region(top[0].begin_shapes_rec(index))
        metal[name] = region.merged()
    return top[0].dbbox(), metal


def lef_region(rects, layer):
    import klayout.db as db
    region = db.Region()
    for rect_layer, x1, y1, x2, y2 in rects:
        if rect_layer == layer:
            region.insert(db.DBox(x1, y1, x2, y2).to_itype(0.001))
    return region.merged()


def pin_access(lef, extent):
    import klayout.db as db
    blocked = []
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        obstruction = lef_region(lef["obs"], pin["rects"][0][0])
        for layer, x1, y1, x2, y2 in pin["rects"]:
            distances = {"west": x1, "east": extent.right - x2,
                         "south": y1, "north": extent.top - y2}
            side = min(distances, key=distances.get)
            path = {"west": (0, y1 - SPACING, x2, y2 + SPACING),
                    "east": (x1, y1 - SPACING, extent.right, y2 + SPACING),
                    "south": (x1 - SPACING, 0, x2 + SPACING, y2),
                    "north": (x1 - SPACING, y1, x2 + SPACING, extent.top)}[side]
            corridor = db.Region(db.DBox(*path).to_itype(0.001))
            if not (corridor & obstruction).is_empty():
                blocked.append(name)
    return blocked


def main():
    parser = argparse.ArgumentParser(description="Checks of the derived SRAM views")
    parser.add_argument("--views", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--gds", default=f"{KIT}/gds/{MACRO}.gds")
    parser.add_argument("--tlef", default=f"{FLOW_HOME}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef")
    parser.add_argument("--model", default=f"{KIT}/verilog/{MACRO}.v")
    args = parser.parse_args()
    lef_path = args.lef or f"{args.views}/{MACRO}.lef"
    report = Report()
    state = {}

    # LEF
    def lef_read():
        state["lef"] = read_lef(lef_path)
        lef = state["lef"]
        return (lef["units"] == 1000 and lef["size"] is not None,
                f"{lef_path}, DATABASE MICRONS {lef['units']}, SIZE {lef['size']}")
    report.run("lef units", lef_read)

    def layers():
        known = technology_layers(args.tlef)
        unknown = sorted(state["lef"]["layers"] - known)
        return (not unknown and bool(known),
                f"{' '.join(sorted(state['lef']['layers']))}"
                + (f"; unknown {' '.join(unknown)}" if unknown else " known to the technology LEF"))
    report.run("lef layers", layers)

    def supplies():
        pins = state["lef"]["pins"]
        ok = (pins.get("vdd", {}).get("use") == "POWER" and pins.get("gnd", {}).get("use") == "GROUND"
              and pins["vdd"]["rects"] and pins["gnd"]["rects"])
        return ok, (f"vdd {len(pins.get('vdd', {}).get('rects', []))} shapes, "
                    f"gnd {len(pins.get('gnd', {}).get('rects', []))} shapes")
    report.run("lef supply pins", supplies)

    def antennas():
        inputs = [name for name, pin in state["lef"]["pins"].items()
                  if pin["direction"] == "INPUT"]
        missing = [name for name in inputs if state["lef"]["pins"][name]["antenna"] != 0.06]
        return bool(inputs) and not missing, (f"{len(inputs)} inputs, "
                                              f"{len(missing)} without ANTENNAGATEAREA 0.06")
    report.run("lef antenna", antennas)

    # Pins against the model and Liberty
    def model():
        state["model"] = model_pins(args.model)
        ok, detail = compare_pins(state["model"], lef_signal_pins(state["lef"]))
        return ok, detail or f"{len(state['model'])} pins of the model equal the LEF's"
    report.run("pins model/lef", model)

    libraries = {}
    for role, corner in ROLES.items():
        path = f"{args.views}/{MACRO}_{role}.lib"

        def pins(role=role, path=path):
            libraries[role] = read_liberty(path)
            cell_pins = liberty_pins(library_cell(libraries[role]))
            ok, detail = compare_pins(lef_signal_pins(state["lef"]), cell_pins)
            return ok, detail or f"{len(cell_pins)} pins of {os.path.basename(path)} equal the LEF's"
        report.run(f"pins {role}/lef", pins)

    for role in ROLES:
        def units(role=role):
            library = libraries[role]
            seen = {
                "time_unit": library.attributes.get("time_unit"),
                "voltage_unit": library.attributes.get("voltage_unit"),
                "current_unit": library.attributes.get("current_unit"),
                "leakage_power_unit": library.attributes.get("leakage_power_unit"),
                "capacitive_load_unit": ",".join(library.attributes.get("capacitive_load_unit", [[""]])[0]),
            }
            expected = {"time_unit": "1ns", "voltage_unit": "1V", "current_unit": "1mA",
                        "leakage_power_unit": "1mW", "capacitive_load_unit": "1,pF"}
            wrong = [f"{k} {seen[k]}" for k in expected if seen[k] != expected[k]]
            return not wrong, ("; ".join(wrong) if wrong else
                               "1ns 1V 1mA 1mW 1pF")
        report.run(f"units {role}", units)

    for role in ROLES:
        def cleaned(role=role):
            path = f"{args.views}/{MACRO}_{role}.lib"
            with open(path) as handle:
                text = handle.read()
            limits = re.findall(r"max_transition\s*:\s*0\.04\s*;", text)
            ok = "wmask1" not in text and not limits
            return ok, (f"wmask1 {'present' if 'wmask1' in text else 'absent'}, "
                        f"{len(limits)} limits of 0.04 ns")
        report.run(f"cleaned {role}", cleaned)

    # Slow tables against the kit's SS view
    def scaling():
        ratio = None
        with open(f"{args.views}/ratio.txt") as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["ratio"]:
                    ratio = float(words[1])
        if ratio is None:
            raise ParseError("no ratio line in ratio.txt")
        kit = library_cell(read_liberty(f"{KIT}/lib/{MACRO}_SS_1p8V_25C.lib"))
        slow = library_cell(libraries["slow"])

        def arc(cell, pin, kind, table):
            for name, timing in timing_groups(cell):
                if name == pin and timing.attributes.get("timing_type") == kind:
                    return table_values(timing.first(table))
            raise ParseError(f"no {kind} {table} on {pin}")

        results = []
        for pin, kind, table, factor in (("dout0[31:0]", "falling_edge", "cell_rise", ratio),
                                         ("addr0[7:0]", "setup_rising", "rise_constraint", ratio),
                                         ("addr0[7:0]", "hold_rising", "rise_constraint", 1.0),
                                         ("clk0", "min_pulse_width", "rise_constraint", ratio)):
            expected = arc(kit, pin, kind, table)
            seen = arc(slow, pin, kind, table)
            worst = max(abs(s - e * factor) for er, sr in zip(expected, seen)
                        for e, s in zip(er, sr))
            results.append((worst <= TOLERANCE, f"{pin} {kind} {expected[0][0]:.4f} -> "
                            f"{seen[0][0]:.4f} (x{factor:.3f})"))
        return all(ok for ok, _ in results), "; ".join(text for _, text in results)
    report.run("slow scaling", scaling)

    # Obstructions against the GDS
    def gds():
        state["extent"], state["metal"] = gds_metal(args.gds)
        extent = state["extent"]
        size = state["lef"]["size"]
        ok = (extent.left == 0 and extent.bottom == 0
              and abs(size[0] - extent.right) < 0.001 and abs(size[1] - extent.top) < 0.001)
        return ok, f"GDS extent {box_text(extent)}, LEF SIZE {size[0]} BY {size[1]}"
    report.run("size", gds)

    for layer in GDS_LAYERS:
        def cover(layer=layer):
            import klayout.db as db
            lef = state["lef"]
            metal = state["metal"][layer]
            pins = db.Region()
            for pin in lef["pins"].values():
                pins += lef_region(pin["rects"], layer)
            covered = (lef_region(lef["obs"], layer) + pins).merged()
            gds_box = metal.bbox().to_dtype(0.001)
            lef_box = covered.bbox().to_dtype(0.001)
            box_ok = (lef_box + gds_box) == lef_box
            open_metal = (metal - covered).merged()
            exposed = (open_metal - pins.merged()).area() * 1e-6
            ok = box_ok and open_metal.is_empty()
            return ok, (f"GDS {box_text(gds_box)}, OBS and pins {box_text(lef_box)}, "
                        f"{exposed:.4f} um2 of GDS metal outside OBS and pins")
        report.run(f"obs {layer}", cover)

    def access():
        blocked = pin_access(state["lef"], state["extent"])
        return not blocked, (f"{len(lef_signal_pins(state['lef']))} signal pins reach their edge"
                             if not blocked else f"blocked {' '.join(blocked[:6])}")
    report.run("pin access", access)

    def feeds():
        import klayout.db as db
        lef = state["lef"]
        obstruction = lef_region(lef["obs"], "met3")
        count = {}
        bad = []
        with open(f"{args.views}/feed_lines.txt") as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                net, side, low, high, x_end = line.split()
                low, high, x_end = float(low), float(high), float(x_end)
                count[(net, side)] = count.get((net, side), 0) + 1
                shape = [r for r in lef["pins"][net]["rects"]
                         if r[0] == "met3" and abs(r[2] - low) < 0.001 and abs(r[4] - high) < 0.001
                         and (r[1] == x_end if side == "west" else r[3] == x_end)]
                inside = x_end + (SPACING if side == "west" else -SPACING)
                end = db.Region(db.DBox(min(x_end, inside), low, max(x_end, inside), high)
                                .to_itype(0.001))
                if side not in ("west", "east") or not shape or not (end & obstruction).is_empty():
                    bad.append(f"{net} {side} {low}")
        ok = bool(count) and not bad
        return ok, (", ".join(f"{n} {s} {c}" for (n, s), c in sorted(count.items()))
                    + (f"; not a free line end: {' '.join(bad[:4])}" if bad else ""))
    report.run("feed lines", feeds)

    print(f"views check: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
