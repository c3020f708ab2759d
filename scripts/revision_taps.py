#!/usr/bin/env python3
# ============================================================================
# revision_taps.py
# Taps and spare clusters for the REVISION change
# ============================================================================

"""Lists every net that the REVISION change taps in a final layout, with its
driver, position and the nearest spare clusters, and the product terms of the
AHB address and bus-state logic that the layout already holds.

Usage: revision_taps.py --verilog FINAL.v --def FINAL.def --liberty CELLS.lib
                        --lef CELLS.lef [--out TABLE.txt] [--tcl TAPS.tcl]
"""

import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie$")
SEQUENTIAL = re.compile(r"__(s?e?df|dl|sdl|conb)")
ADDRESS_BITS = list(range(2, 12))
STATE_BITS = [0, 1, 2]

# Bus states in the slave's encoding: BusIdle 0, Error2 5, codes 6 and 7 unused
READY_STATES = (0, 5)
USED_STATES = 6


def fail(message):
    print(f"revision_taps: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "").strip()


def read_liberty(path):
    """Output functions and input pins of every cell"""
    cells = {}
    cell = pin = None
    direction = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            cells[cell] = {"inputs": set(), "outputs": {}}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and cell and pin:
            direction = match.group(1)
            if direction == "input":
                cells[cell]["inputs"].add(pin)
            elif direction == "output":
                cells[cell]["outputs"].setdefault(pin, None)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin and pin in cells[cell]["outputs"]:
            cells[cell]["outputs"][pin] = match.group(1)
    return cells


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    pattern = re.compile(r"^\s*(sky130_fd_sc_hd__\w+|sram_\w+|sky130_sram_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);",
                         re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body) if net.strip()}
        instances[plain(name)] = (master, pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances


def read_def(path):
    dbu = None
    places = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if dbu is None or not places:
        fail(f"no units or components in {path}")
    return dbu, places


def read_sizes(path):
    sizes = {}
    macro = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


# ----------------------------------------------------------------------------
# Boolean functions as truth tables
# ----------------------------------------------------------------------------

def parse_function(text):
    """Liberty function to a Python callable on bit-parallel integers"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|^()*+']|\s+", text)
    tokens = [token for token in tokens if token.strip()]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def expression():
        node = term()
        while peek() in ("|", "+"):
            take()
            right = term()
            node = ("or", node, right)
        return node

    def term():
        node = xor_term()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            right = xor_term()
            node = ("and", node, right)
        return node

    def xor_term():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ValueError(text)

    def evaluate(node, values, full):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "not":
            return full ^ evaluate(node[1], values, full)
        left = evaluate(node[1], values, full)
        right = evaluate(node[2], values, full)
        return left & right if kind == "and" else left | right if kind == "or" else left ^ right

    pins = sorted({node for node in re.findall(r"[A-Za-z_]\w*", text)})
    return pins, lambda values, full: evaluate(tree, values, full)


class Logic:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.functions = {}
        for name, (master, pins) in instances.items():
            outputs = cells.get(master, {}).get("outputs", {})
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def function_of(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells.get(master, {}).get("outputs", {}).get(pin)
            self.functions[key] = parse_function(text) if text and not SEQUENTIAL.search(master) else None
        return self.functions[key]

    def table(self, net, leaves, full, memo, depth=0):
        """Truth table of NET over LEAVES, or None where its cone leaves them"""
        if net in leaves:
            return leaves[net]
        if net in memo:
            return memo[net]
        memo[net] = None
        if depth > 12 or net not in self.driver:
            return None
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        function = self.function_of(master, pin)
        if function is None:
            return None
        inputs, evaluate = function
        values = {}
        for input_pin in inputs:
            if input_pin not in pins:
                return None
            value = self.table(pins[input_pin], leaves, full, memo, depth + 1)
            if value is None:
                return None
            values[input_pin] = value
        memo[net] = evaluate(values, full)
        return memo[net]


def cube_of(table, variables, care, full):
    """The product term that TABLE equals on the CARE rows, or None"""
    ones = table & care
    if ones == 0:
        return None
    literals = []
    cube = full
    for index, name in enumerate(variables):
        mask = variable_mask(index, len(variables))
        if ones & ~mask & full == 0:
            literals.append(name)
            cube &= mask
        elif ones & mask == 0:
            literals.append("~" + name)
            cube &= full ^ mask
    return literals if cube & care == ones else None


def variable_mask(index, count):
    """Rows in which variable INDEX is one, as a bit-parallel integer"""
    key = (index, count)
    if key not in MASKS:
        block = ((1 << (1 << index)) - 1) << (1 << index)
        period = 1 << (index + 1)
        mask = 0
        for start in range(0, 1 << count, period):
            mask |= block << start
        MASKS[key] = mask
    return MASKS[key]


MASKS = {}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--verilog", required=True, type=Path)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--liberty", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--tcl", type=Path, help="chosen taps as Tcl")
    arguments = parser.parse_args()
    for path in (arguments.verilog, arguments.def_path, arguments.liberty, arguments.lef):
        if not path.is_file():
            fail(f"cannot read {path}")

    cells = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.verilog)
    dbu, places = read_def(arguments.def_path)
    sizes = read_sizes(arguments.lef)
    logic = Logic(instances, cells)
    lines = []

    def centre(name):
        if name not in places:
            fail(f"no placement of {name}")
        master, x, y = places[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x / dbu + width / 2, y / dbu + height / 2

    # Spare clusters and their free cells
    clusters = {}
    ties = {}
    for name, (master, pins) in instances.items():
        match = SPARE_TIE.match(name)
        if match:
            ties[int(match.group(1))] = pins.get("LO")
    for name, (master, pins) in instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        index = int(match.group(1))
        outputs = cells.get(master, {}).get("outputs", {})
        free = all(net == ties.get(index) for pin, net in pins.items() if pin not in outputs) \
            and not any(pin in outputs for pin in pins)
        clusters.setdefault(index, {"cells": [], "free": []})
        clusters[index]["cells"].append(name)
        if free:
            clusters[index]["free"].append(match.group(2))
    if not clusters:
        fail("no spare clusters")
    cluster_centre = {index: centre(f"spare_{index}_tie") for index in clusters}

    def nearest(point, count=3):
        ranked = sorted((abs(point[0] - x) + abs(point[1] - y), index) for index, (x, y) in cluster_centre.items())
        return ranked[:count]

    # Leaves: the AHB inputs at their ports and the bus state registers
    state_nets = {}
    for bit in STATE_BITS:
        found = [pins.get("Q") for name, (master, pins) in instances.items()
                 if re.match(rf"u_ahb\.state\[{bit}\]\$", name)]
        if len(found) != 1 or not found[0]:
            fail(f"found {len(found)} registers for u_ahb.state[{bit}]")
        state_nets[bit] = found[0]
    variables = [f"haddr[{bit}]" for bit in ADDRESS_BITS] + ["hsel", "htrans[1]", "hready"] + \
                [f"state[{bit}]" for bit in STATE_BITS]
    nets = [f"haddr[{bit}]" for bit in ADDRESS_BITS] + ["hsel", "htrans[1]", "hready"] + \
           [state_nets[bit] for bit in STATE_BITS]
    count = len(variables)
    full = (1 << (1 << count)) - 1
    leaves = {net: variable_mask(index, count) for index, net in enumerate(nets)}
    state_value = [variable_mask(variables.index(f"state[{bit}]"), count) for bit in STATE_BITS]

    def state_is(code):
        table = full
        for bit in STATE_BITS:
            table &= state_value[bit] if code >> bit & 1 else full ^ state_value[bit]
        return table

    care = full
    for code in range(USED_STATES, 1 << len(STATE_BITS)):
        care &= full ^ state_is(code)
    ready_state = 0
    for code in READY_STATES:
        ready_state |= state_is(code)

    def var(name):
        return leaves[nets[variables.index(name)]]

    targets = {
        "load":     var("hready") & ready_state,
        "transfer": var("hready") & ready_state & var("hsel") & var("htrans[1]"),
        "page":     full,
    }
    for bit in range(5, 11):
        targets["page"] &= full ^ var(f"haddr[{bit}]")

    # Nets up to eight cells from the leaves
    frontier = list(leaves)
    seen = set(frontier)
    for _ in range(8):
        following = []
        for net in frontier:
            for name, pin in logic.loads.get(net, []):
                master, pins = instances[name]
                if SEQUENTIAL.search(master):
                    continue
                for output in cells.get(master, {}).get("outputs", {}):
                    out_net = pins.get(output)
                    if out_net and out_net not in seen:
                        seen.add(out_net)
                        following.append(out_net)
        frontier = following

    # A tap must equal its term in every state, the two unused codes too,
    # because equivalence compares next-state functions without reachability
    memo = {}
    terms = []
    matches = {key: [] for key in targets}
    for net in sorted(seen - set(leaves)):
        table = logic.table(net, leaves, full, memo)
        if table is None:
            continue
        for key, wanted in targets.items():
            if table == wanted:
                matches[key].append(net)
        literals = cube_of(table, variables, care, full)
        if literals and len(literals) >= 2:
            terms.append((net, literals))

    def driver_line(net):
        name, pin = logic.driver[net]
        master = instances[name][0].replace("sky130_fd_sc_hd__", "")
        x, y = centre(name)
        near = ", ".join(f"{index} at {distance:.0f} um ({len(clusters[index]['free'])} free)"
                         for distance, index in nearest((x, y)))
        return f"{net:<26} {name + '/' + pin:<44} {master:<12} {x:8.1f} {y:8.1f} " \
               f"{len(logic.loads.get(net, [])):4d}  {near}"

    header = f"{'net':<26} {'driver':<44} {'cell':<12} {'x_um':>8} {'y_um':>8} {'load':>4}  nearest clusters"
    lines.append("Taps of the released logic")
    lines.append(header)

    # Address and bus terms that the change can reuse
    for key in ("load", "transfer", "page"):
        if not matches[key]:
            lines.append(f"{key:<10} no net")
        for net in matches[key]:
            lines.append(f"{key:<10} " + driver_line(net))
    for bit in ADDRESS_BITS + ["sel", "trans1", "ready"]:
        port = {"sel": "hsel", "trans1": "htrans[1]", "ready": "hready"}.get(bit, f"haddr[{bit}]")
        buffered = [pins.get("X") for name, pin in logic.loads.get(port, [])
                    for master, pins in [instances[name]] if "buf" in master]
        for net in buffered:
            lines.append(f"{port:<10} " + driver_line(net))

    # Read data ahead of the output buffers
    for bit in (0, 8, 10):
        port = f"hrdata[{bit}]"
        if port not in logic.driver:
            fail(f"{port} has no driver")
        name, pin = logic.driver[port]
        master, pins = instances[name]
        lines.append(f"{'port':<10} " + driver_line(port))
        lines.append(f"{'read':<10} " + driver_line(pins["A"]))

    # Clock leaf and reset of the data select
    select = [name for name in instances if re.match(r"u_ahb\.data_sel\[0\]\$", name)]
    if len(select) != 1:
        fail("no data_sel[0] register")
    master, pins_of_select = instances[select[0]]
    for pin in ("CLK", "RESET_B"):
        net = pins_of_select[pin]
        sinks = logic.loads.get(net, [])
        xs = [centre(name)[0] for name, _ in sinks]
        ys = [centre(name)[1] for name, _ in sinks]
        lines.append(f"{pin.lower():<10} " + driver_line(net))
        lines.append(f"{'':<10} {len(sinks)} sinks in x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f} um")

    lines.append("")
    lines.append("Product terms over the AHB inputs and the bus state (nets with two or more literals)")
    for net, literals in sorted(terms, key=lambda item: (len(item[1]), item[0])):
        name, pin = logic.driver[net]
        x, y = centre(name)
        lines.append(f"{net:<26} {instances[name][0].replace('sky130_fd_sc_hd__', ''):<12} "
                     f"{x:8.1f} {y:8.1f}  {' & '.join(literals)}")

    lines.append("")
    lines.append("Spare clusters")
    lines.append(f"{'cluster':>7} {'x_um':>8} {'y_um':>8}  free cells")
    for index in sorted(clusters):
        x, y = cluster_centre[index]
        lines.append(f"{index:7d} {x:8.1f} {y:8.1f}  {' '.join(sorted(clusters[index]['free']))}")

    # The strongest driver of each term, then the one with fewest loads
    def strength(net):
        name, pin = logic.driver[net]
        size = re.search(r"_(\d+)$", instances[name][0])
        return (-(int(size.group(1)) if size else 0), len(logic.loads.get(net, [])), net)

    chosen = {}
    for key in ("load", "transfer", "page"):
        if not matches[key]:
            fail(f"no net equals the {key} term")
        chosen[key] = sorted(matches[key], key=strength)[0]
    for bit in (2, 3, 4, 11):
        buffered = [pins.get("X") for name, pin in logic.loads.get(f"haddr[{bit}]", [])
                    for master, pins in [instances[name]] if "buf" in master]
        if len(buffered) != 1:
            fail(f"haddr[{bit}] has {len(buffered)} input buffers")
        chosen[f"haddr{bit}"] = buffered[0]
    for bit in (0, 8, 10):
        name, pin = logic.driver[f"hrdata[{bit}]"]
        chosen[f"port{bit}"] = name
        chosen[f"read{bit}"] = instances[name][1]["A"]
    chosen["clock"] = pins_of_select["CLK"]

    text = "\n".join(lines) + "\n"
    if arguments.tcl:
        arguments.tcl.parent.mkdir(parents=True, exist_ok=True)
        arguments.tcl.write_text("# Generated by scripts/revision_taps.py from the released layout\n" +
                                 "".join(f"set tap({key}) {{{value}}}\n" for key, value in sorted(chosen.items())))
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
