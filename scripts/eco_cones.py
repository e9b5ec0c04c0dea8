#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_cones.py   Changed register cones between two gate netlists
# ---------------------------------------------------------------------------
"""Compares the netlist synthesized from the patched RTL with the one that
the routed database was built from, and writes the functional patch as Tcl
lists for the ECO stage.

Synthesis restructures logic that the patch does not touch, so registers are
compared by function: both netlists are simulated on the same random values
of the registers, ports and macro outputs, which keep their names, and a
register whose next state differs is a changed register. The fan-in cone of
every changed or new register is copied from the new netlist, except where an
old gate has the same simulated function, which then serves the new cone.
Constant and rare functions serve nothing, since random values cannot tell
them apart, and buffers pass their input on. The old netlist is
the routed database's own, so every gate that serves is in the layout, and of
several with one function the nearest to the cone's register serves. The
sign-off's equivalence check proves the result against the new netlist."""

import argparse
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)
PATTERNS = 16384

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}


# ---- netlist reading ---------------------------------------------------------
def read_netlist(path, macro_outputs):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "endmodule"):
            continue
        name = name.strip().lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = net.lstrip("\\")
        instances[name] = (cell, connections)
    drivers = {}
    for name, (cell, connections) in instances.items():
        outputs = macro_outputs.get(cell, OUTPUT_PINS)
        for pin, net in connections.items():
            if pin.split("[")[0] in outputs:
                drivers[net] = (name, pin)
    return ports, instances, drivers


def is_register(cell):
    return "dfrbp" in cell


def is_sequential(cell, pin, functions):
    function = functions.get((cell, pin))
    return function is None or "IQ" in function


def is_macro(cell):
    return not cell.startswith("sg13g2_")


# ---- net sources -----------------------------------------------------------------
class Structure:
    def __init__(self, ports, instances, drivers, functions):
        self.ports = ports
        self.instances = instances
        self.drivers = drivers
        self.functions = functions
        self.memo = {}

    def net(self, net):
        """What drives a net: a gate, or a leaf named as in both netlists."""
        if net in self.memo:
            return self.memo[net]
        if net not in self.drivers:
            if self.ports.get(net) == "input":
                key = ("port", net)
            elif re.fullmatch(r"\d+'[bh][01]", net):
                key = ("const", net[-1])
            else:
                key = ("undriven", net)
            self.memo[net] = key
            return key
        name, pin = self.drivers[net]
        cell, connections = self.instances[name]
        if cell.startswith("sg13g2_tie"):
            key = ("const", cell)
        elif is_macro(cell) or is_sequential(cell, pin, self.functions):
            key = ("reg", name, pin)
        else:
            key = ("gate", net)
        self.memo[net] = key
        return key


# ---- simulation ------------------------------------------------------------------
def cell_functions(liberty_file):
    """Output pin functions of the standard cells as Python expressions."""
    functions = {}
    text = open(liberty_file).read()
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        start = cell.end()
        following = re.search(r"\bcell\s*\(", text[start:])
        block = text[start:start + following.start()] if following else text[start:]
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
            body = block[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", body)
            if direction and direction.group(1) == "output" and function:
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell.group(1), pin.group(1))] = expression
    return functions


class Simulation:
    def __init__(self, structure, functions, leaves):
        self.structure = structure
        self.functions = functions
        self.leaves = leaves
        self.values = {}
        self.mask = (1 << PATTERNS) - 1

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(PATTERNS)
        return self.leaves[key]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        key = self.structure.net(net)
        if key[0] == "const":
            value = self.mask if key[1] in ("1", "sg13g2_tiehi") else 0
        elif key[0] != "gate":
            value = self.leaf(key)
        else:
            name, pin = self.structure.drivers[net]
            cell, connections = self.structure.instances[name]
            expression = self.functions[(cell, pin)]
            inputs = {p: self.net(n) for p, n in connections.items() if p not in OUTPUT_PINS}
            value = eval(expression, {}, inputs) & self.mask
        self.values[net] = value
        return value


def macro_output_pins(liberty_files):
    outputs = {}
    for path in liberty_files:
        text = open(path).read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            start = cell.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            block = text[start:start + following.start()] if following else text[start:]
            pins = set()
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", block, re.S):
                if pin.group(4) == "output":
                    pins.add(pin.group(2))
            outputs[cell.group(1)] = pins
    return outputs


def placements(def_file):
    """Instance origins of a DEF, in its units."""
    origins = {}
    text = open(def_file).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)", section, re.M):
        origins[name.replace("\\", "")] = (int(x), int(y))
    return origins


# ---- patch -----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the routed database's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed database's placement")
    parser.add_argument("--anchor", action="append", default=[],
                        help="NEW=OLD: a new register is placed beside an old one")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--cells", required=True, help="standard cells' timing view, for their functions")
    parser.add_argument("--liberty", action="append", default=[], help="macro timing views, for their output pins")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True, help="patch written as Tcl lists")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    random.seed(args.seed)
    macros = macro_output_pins(args.liberty)
    functions = cell_functions(args.cells)
    old = Structure(*read_netlist(args.old, macros), functions)
    new = Structure(*read_netlist(args.new, macros), functions)
    origins = placements(args.def_file)
    anchors = dict(anchor.split("=", 1) for anchor in args.anchor)
    leaves = {}
    old_values = Simulation(old, functions, leaves)
    new_values = Simulation(new, functions, leaves)

    # old gate outputs by structure and by function; a constant or rare
    # function serves nothing, since random values cannot tell two apart
    by_function = defaultdict(list)
    rare = PATTERNS // 64
    for net in sorted(old.drivers):
        key = old.net(net)
        if key[0] in ("gate", "reg"):
            value = old_values.net(net)
            ones = bin(value).count("1")
            if rare <= ones <= PATTERNS - rare:
                by_function[value].append(old.drivers[net])

    # sinks of each old net, antenna diodes aside, against Liberty's fanout
    # limit of 8
    fanout = defaultdict(int)
    for name, (cell, connections) in old.instances.items():
        if cell == "sg13g2_antennanp":
            continue
        outputs = macros.get(cell, OUTPUT_PINS)
        for pin, net in connections.items():
            if pin.split("[")[0] not in outputs and net in old.drivers:
                fanout[old.drivers[net]] += 1

    # registers
    changed = []
    added = []
    for name, (cell, connections) in sorted(new.instances.items()):
        if not is_register(cell):
            continue
        if name not in old.instances:
            added.append(name)
            continue
        old_cell, old_connections = old.instances[name]
        if new_values.net(connections["RESET_B"]) != old_values.net(old_connections["RESET_B"]):
            sys.exit(f"{name}: the reset changed, which the ECO does not handle")
        if new_values.net(connections["D"]) != old_values.net(old_connections["D"]):
            changed.append(name)
    removed = sorted(n for n, (c, _) in old.instances.items() if is_register(c) and n not in new.instances
                     and not n.startswith("scan_"))
    if removed:
        sys.exit(f"registers removed: {removed}")

    # every other sink of the new netlist must see the old structure
    for name, (cell, connections) in new.instances.items():
        if is_register(cell) or cell.startswith("sg13g2_tie"):
            continue
        if is_macro(cell):
            old_connections = old.instances[name][1]
            for pin, net in connections.items():
                # scan chains are stitched by the layout flow
                if pin.startswith("scan_in"):
                    continue
                if pin.split("[")[0] not in macros.get(cell, set()) and \
                        new_values.net(net) != old_values.net(old_connections.get(pin, "")):
                    sys.exit(f"macro pin {name}/{pin} changed, which the ECO does not handle")
    for port, direction in new.ports.items():
        if direction == "output" and port in new.drivers and port in old.drivers and not port.startswith("scan_out"):
            if new_values.net(port) != old_values.net(port):
                sys.exit(f"output {port} changed, which the ECO does not handle")

    # new gates: the fan-in of changed and added registers that the old
    # netlist does not serve
    created = {}
    references = {}

    def nearest(candidates, place):
        def distance(driver):
            x, y = origins.get(driver[0], (1 << 40, 1 << 40))
            return abs(x - place[0]) + abs(y - place[1])
        free = [driver for driver in candidates if fanout[driver] < 8]
        driver = min(free or candidates, key=distance)
        if not free:
            print(f"note: every old source of {driver[0]}/{driver[1]}'s function drives 8 sinks")
        fanout[driver] += 1
        return driver

    def reference(net, place):
        key = new.net(net)
        if key[0] == "port":
            return ["port", key[1]]
        if key[0] in ("reg", "macro"):
            if new_values.net(net) in by_function:
                return ["pin", *nearest(by_function[new_values.net(net)], place)]
            return ["pin", key[1], key[2]]
        if key[0] == "const":
            return ["const", "1" if key[1] in ("1", "sg13g2_tiehi") else "0"]
        if key[0] == "gate":
            if new_values.net(net) in by_function:
                return ["pin", *nearest(by_function[new_values.net(net)], place)]
            name, pin = new.drivers[net]
            cell, connections = new.instances[name]
            if cell.startswith("sg13g2_buf_"):
                return reference(connections["A"], place)
            if name not in created:
                created[name] = None
                inputs = {p: reference(n, place) for p, n in connections.items() if p not in OUTPUT_PINS}
                outputs = {p: n for p, n in connections.items() if p in OUTPUT_PINS}
                created[name] = (cell, inputs, outputs)
            return ["new", net]
        sys.exit(f"net {net} has no driver that the ECO can use ({key[0]})")

    for name in added:
        if name not in anchors or anchors[name] not in origins:
            sys.exit(f"new register {name} has no anchor in the layout (--anchor)")
    for name in changed + added:
        place = origins[anchors.get(name, name)]
        references[name] = reference(new.instances[name][1]["D"], place)

    # Tcl lists
    def tcl(items):
        return "{" + " ".join(tcl(i) if isinstance(i, list) else "{" + str(i) + "}" for i in items) + "}"

    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/eco_cones.py from\n")
        out.write(f"#   {args.old}\n#   {args.new}\n")
        out.write("set eco_gates [list \\\n")
        for name, (cell, inputs, outputs) in created.items():
            pins = [[p, r] for p, r in sorted(inputs.items())]
            outs = [[p, n] for p, n in sorted(outputs.items())]
            out.write(f"  {tcl([name, cell, pins, outs])} \\\n")
        out.write("]\n")
        out.write("set eco_changed [list \\\n")
        for name in changed:
            out.write(f"  {tcl([name, references[name]])} \\\n")
        out.write("]\n")
        out.write("set eco_added [list \\\n")
        for name in added:
            cell, connections = new.instances[name]
            loads = sorted(f"{i}/{p}" for i, (c, conns) in new.instances.items()
                           for p, n in conns.items() if n == connections["Q"] and p not in OUTPUT_PINS
                           and not is_register(c))
            out.write(f"  {tcl([name, cell, references[name], connections['Q'], anchors[name]])} \\\n")
        out.write("]\n")

    with open(args.report, "w") as out:
        out.write(f"changed registers {len(changed)}\n")
        for name in changed:
            out.write(f"  {name}\n")
        out.write(f"added registers   {len(added)}\n")
        for name in added:
            out.write(f"  {name}\n")
        out.write(f"gates created     {len(created)}\n")
        cells = defaultdict(int)
        for cell, _, _ in created.values():
            cells[cell] += 1
        for cell, count in sorted(cells.items()):
            out.write(f"  {cell:24s} {count}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
