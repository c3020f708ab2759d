#!/usr/bin/env python3
# ============================================================================
# power_groups.py
# Sign-off power grouped by macro port, clock and unit
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

TOLERANCE_MW = 0.05
LIBRARY = "sky130_fd_sc_hd__"
MACRO_CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"
MACRO_CLOCKS = ("clk0", "clk1")
CLOCK_ROOTS = ("clk_oct", "clk_lid", "hclk", "scan_clk")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "LO", "HI")
UNIT_ORDER = ("u_capture", "u_hilbert", "u_cordic", "u_search", "u_history", "u_interp",
              "u_output", "u_ahb", "u_clkmux", "u_hclk_mux", "u_core_rstsync", "u_por_rstsync")

BUFFER = re.compile(r"(clk)?(buf|inv|invlp|bufbuf|bufinv|dlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)$")
CLOCK_GATE = re.compile(r"s?dlclkp$")
REGISTER = re.compile(r"(s|se|e)?df\w*$|dl[xr]\w*$")
PHYSICAL = re.compile(r"(fill|tapvpwrvgnd|tapvgnd|tap|decap|diode|fakediode)$")

# Top-level names that synthesis and the layout flow give
TOP_LOGIC = re.compile(r"_\d+_(_\d+)?$|remap\d+$")
TOP_REPAIR = re.compile(r"(rebuffer|load_slew|max_cap|hold|antbuf|antload|split|input|output)\d+$"
                        r"|scan_(in|out)_buffer(_\d+)?$|scan_en_port\d+$|scan_en_split_\d+$")
TOP_INPUT_DELAY = re.compile(r"\w+_pad\d+(_\d+)?$")
TOP_SPARE = re.compile(r"spare_\d+_\w+$")
TOP_REGISTER = re.compile(r"spare_\d+_sdffr?(_\d+)?$|scan_lockup(_\d+)*$")


class ReportError(Exception):
    pass


def base_cell(cell, macro_cells):
    if cell in macro_cells:
        return "macro"
    if not cell.startswith(LIBRARY):
        raise ReportError(f"cell {cell} is neither the SRAM nor a {LIBRARY} cell")
    return re.sub(r"_\d+$", "", cell[len(LIBRARY):])


def must_exist(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    return path


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_instances(path):
    instances = {}
    with open(must_exist(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReportError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot parse {line.rstrip()!r}") from None
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise ReportError(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in instances:
                raise ReportError(f"{path}:{number}: instance {fields[0]} appears twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        raise ReportError(f"{path}: no instances")
    return instances


def read_activity(path):
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    depth = 0
    with open(must_exist(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")

            # The file ends with the Tcl loop that applies the array
            if depth or line.startswith("foreach "):
                depth += line.count("{") - line.count("}")
                continue
            if not line.strip() or line.lstrip().startswith("#"):
                continue

            match = entry.match(line)
            try:
                if not match:
                    raise ValueError
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot parse {line!r}") from None
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if depth:
        raise ReportError(f"{path}: unbalanced braces at the end")
    return activity


def read_netlist(path):
    with open(must_exist(path)) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise ReportError(f"{path}: the netlist is not one flat module")

    token = re.compile(r"\\\S+(?:\s+\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+")
    instances = {}
    aliases = []
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|supply[01])\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise ReportError(f"{path}: cannot parse {statement[:80]!r}")
            aliases.append((net_name(match.group(2)), net_name(match.group(1))))
            continue

        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ReportError(f"{path}: cannot parse {statement[:80]!r}")
        cell, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()])*)\)", connections):
            pins[pin.group(1)] = [net_name(net) for net in token.findall(pin.group(2))
                                  if "'" not in net]
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, aliases


def net_name(text):
    return re.sub(r"\s+", "", text.strip()).lstrip("\\")


def read_report(path):
    with open(must_exist(path)) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        raise ReportError(f"{path}: no power_mw figure")
    return figures


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def trace_clocks(netlist, aliases, macro_cells):
    # Follow every clock root through buffers, gates and muxes to the
    # registers and macro pins, and collect the cells passed on the way.
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append((name, pin))
    followers = collections.defaultdict(list)
    for source, target in aliases:
        followers[source].append(target)

    clock_nets = set(CLOCK_ROOTS)
    through = {}
    pending = list(CLOCK_ROOTS)
    while pending:
        net = pending.pop()
        reached = list(followers[net])
        for name, pin in loads[net]:
            cell, pins = netlist[name]
            kind = base_cell(cell, macro_cells)
            if kind == "macro" or REGISTER.match(kind):
                continue
            if CLOCK_GATE.match(kind):
                if pin != "CLK":
                    continue
                through[name] = "gate"
                reached += pins.get("GCLK", [])
            elif BUFFER.match(kind):
                if pin != "A":
                    continue
                through[name] = "tree"
                reached += pins.get("X", []) + pins.get("Y", [])
            elif pin not in OUTPUT_PINS:
                # A clock into any other cell is a clock mux (u_clkmux, u_hclk_mux)
                through[name] = "mux"
                reached += pins.get("X", []) + pins.get("Y", [])
        for target in reached:
            if target not in clock_nets:
                clock_nets.add(target)
                pending.append(target)
    return through


def macro_clock_rates(name, netlist, activity):
    rates = []
    for pin in MACRO_CLOCKS:
        key = f"{name}.{pin}"
        if key not in activity:
            nets = netlist.get(name, (None, {}))[1].get(pin, [])
            key = nets[0] if nets else key
        if key not in activity:
            raise ReportError(f"no activity for {name}.{pin} or its net")
        rates.append(activity[key][0])
    return rates


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def unit_label(name):
    return name.split(".", 1)[0]


def top_logic_row(name):
    if TOP_LOGIC.match(name):
        return "top level, synthesized logic"
    if TOP_REPAIR.match(name):
        return "top level, repair and port buffers"
    if TOP_INPUT_DELAY.match(name):
        return "top level, ADC input delay cells"
    if TOP_SPARE.match(name):
        return "top level, spare cells"
    return None


def group_run(folder, macro_mw, macro_cells):
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    netlist, aliases = read_netlist(os.path.join(folder, "layout", "final.v"))
    figures = read_report(os.path.join(folder, "report.json"))
    through = trace_clocks(netlist, aliases, macro_cells)
    unlisted = [name for name in netlist if name not in instances]
    if unlisted:
        raise ReportError(f"{len(unlisted)} netlist instances have no power row, the first {unlisted[0]}")

    sections = collections.OrderedDict((title, collections.OrderedDict()) for title in (
        "Macros", "Clock network", "Registers", "Logic"))

    def add(section, label, power, count=1):
        rows = sections[section]
        old_count, old_power = rows.get(label, (None, 0.0))
        if count is not None:
            count += old_count or 0
        rows[label] = (count, old_power + power)

    macros = sorted(name for name, fields in instances.items() if fields[0] in macro_cells)
    add("Macros", f"fixed share, {len(macros)} x {macro_mw:g} mW", len(macros) * macro_mw, len(macros))

    # The SRAM Liberty charges the same energy on every edge of either clock,
    # whatever csb is, so its internal power is split by clock edge rate.
    for name in macros:
        internal = instances[name][1]
        rates = macro_clock_rates(name, netlist, activity)
        if sum(rates) <= 0:
            raise ReportError(f"{name}: its clock pins never toggle")
        for port, (pin, rate) in enumerate(zip(MACRO_CLOCKS, rates)):
            label = f"{name.removesuffix('.u_macro')} port {port} ({pin})"
            add("Macros", label, internal * rate / sum(rates), None)
    for name in macros:
        add("Macros", "macro switching and leakage", instances[name][2] + instances[name][3])

    for name, (cell, internal, switching, leakage, total) in instances.items():
        if cell in macro_cells:
            continue
        kind = base_cell(cell, macro_cells)
        if name not in netlist and not PHYSICAL.match(kind):
            raise ReportError(f"{name} ({cell}) is not in the netlist")
        role = through.get(name)

        if PHYSICAL.match(kind):
            add("Logic", "fill, tap, diode and decap cells", total)
        elif CLOCK_GATE.match(kind):
            add("Clock network", "clock gates", total)
        elif role == "mux":
            add("Clock network", "clock mux cells", total)
        elif role == "tree":
            add("Clock network", "clock tree buffers, inverters, delays", total)
        elif REGISTER.match(kind):
            if "." not in name:
                if not TOP_REGISTER.match(name):
                    raise ReportError(f"register {name} ({cell}) falls in no group")
                add("Registers", "top level, spare and lockup", total)
            elif name.startswith(("u_history.bank_rdata", "u_history.g_read")):
                add("Registers", "u_history read registers", total)
            elif unit_label(name) == "u_history":
                add("Registers", "u_history other", total)
            else:
                add("Registers", unit_label(name), total)
        elif "." in name:
            add("Logic", unit_label(name), total)
        else:
            row = top_logic_row(name)
            if row is None:
                raise ReportError(f"instance {name} ({cell}) falls in no group")
            add("Logic", row, total)

    sections["Registers"] = order_units(sections["Registers"])
    sections["Logic"] = order_units(sections["Logic"])
    return sections, figures


def order_units(rows):
    def rank(label):
        unit = label.split()[0]
        if unit in UNIT_ORDER:
            return (0, UNIT_ORDER.index(unit), label)
        return (1 if unit.startswith("u_") else 2, 0, label)
    return collections.OrderedDict(sorted(rows.items(), key=lambda item: rank(item[0])))


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def build_table(runs):
    # Rows are the union over the runs, in the order of the first that has them
    labels = collections.OrderedDict()
    for sections, _ in runs:
        for title, rows in sections.items():
            labels.setdefault(title, [])
            for label in rows:
                if label not in labels[title]:
                    labels[title].append(label)

    def values_of(title, label):
        return [sections[title].get(label, (0, 0.0))[1] for sections, _ in runs]

    def summed(title, chosen):
        return [sum(sections[title].get(label, (0, 0.0))[1] for label in chosen)
                for sections, _ in runs]

    lines = []
    for title, section_labels in labels.items():
        lines.append(("title", title, None, None))
        for label in section_labels:
            lines.append(("row", label, runs[0][0][title].get(label, (None,))[0], values_of(title, label)))
        if title == "Macros":
            ports = [label for label in section_labels if " port " in label]
            for unit in dict.fromkeys(label.split(".", 1)[0] for label in ports):
                chosen = [label for label in ports if label.startswith(unit + ".")]
                lines.append(("subtotal", f"{unit} macro clock pins", None, summed(title, chosen)))
            lines.append(("subtotal", "all macro clock pins", None, summed(title, ports)))
        lines.append(("subtotal", f"{title.lower()}", None, summed(title, section_labels)))

    sums = [sum(power for rows in sections.values() for _, power in rows.values())
            for sections, _ in runs]
    reported = [figures["power_mw"] for _, figures in runs]
    lines.append(("title", "Total", None, None))
    lines.append(("row", "sum of groups", None, sums))
    lines.append(("row", "report.json power_mw", None, reported))
    lines.append(("row", "difference", None, [mine - theirs for mine, theirs in zip(sums, reported)]))
    return lines, sums, reported


def format_values(values):
    cells = [f"{round(value, 3) + 0.0:.3f}" for value in values]
    if len(values) == 2:
        cells.append(f"{round(values[0] - values[1], 3) + 0.0:+.3f}")
    return cells


def print_text(lines, headers):
    width = max(len(label) + 2 for _, label, _, _ in lines)
    print(f"{'group':<{width}}{'count':>7}" + "".join(f"{header:>12}" for header in headers))
    print("-" * (width + 7 + 12 * len(headers)))
    for kind, label, count, values in lines:
        if kind == "title":
            print()
            print(label)
            continue
        indent = "  " if kind == "row" else "    "
        count_text = "" if count is None else str(count)
        print(f"{indent + label:<{width}}{count_text:>7}"
              + "".join(f"{cell:>12}" for cell in format_values(values)))


def print_rst(lines, headers):
    table = [["Group", "Count"] + headers]
    for kind, label, count, values in lines:
        if kind == "title":
            table.append([f"**{label}**", ""] + [""] * len(headers))
        else:
            text = f"*{label}*" if kind == "subtotal" else label
            table.append([text, "" if count is None else str(count)] + format_values(values))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)

    def show(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        print("  ".join(cells).rstrip())

    print(rule)
    show(table[0])
    print(rule)
    for row in table[1:]:
        show(row)
    print(rule)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Group a sign-off run's power report, in mW.")
    parser.add_argument("out", help="sign-off output folder")
    parser.add_argument("--macro", action="append", default=[], metavar="CELL",
                        help=f"SRAM master besides {MACRO_CELL}, may be repeated")
    parser.add_argument("--macro-mw", type=float, default=6.0, help="fixed share per SRAM")
    parser.add_argument("--against", help="second run to compare")
    parser.add_argument("--rst", action="store_true", help="print a reST simple table")
    arguments = parser.parse_args()

    folders = [arguments.out] + ([arguments.against] if arguments.against else [])
    macro_cells = {MACRO_CELL, *arguments.macro}
    try:
        runs = [group_run(folder, arguments.macro_mw, macro_cells) for folder in folders]
    except (ReportError, OSError, json.JSONDecodeError) as error:
        print(f"power_groups: error: {error}", file=sys.stderr)
        return 1

    lines, sums, reported = build_table(runs)
    headers = ["mW"] if len(runs) == 1 else ["run mW", "against mW", "change"]
    for folder, header in zip(folders, ("run", "against")):
        print(f"{header}: {os.path.abspath(folder)}")
    print()
    (print_rst if arguments.rst else print_text)(lines, headers)

    status = 0
    for folder, mine, theirs in zip(folders, sums, reported):
        if abs(mine - theirs) > TOLERANCE_MW:
            print(f"power_groups: warning: {folder}: groups sum to {mine:.3f} mW, "
                  f"report.json gives {theirs:.3f} mW", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
