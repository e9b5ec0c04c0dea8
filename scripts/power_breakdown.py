#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py   Sign-off power of one level by unit and kind
# ---------------------------------------------------------------------------
import argparse
import glob
import json
import os
import re
import sys
from collections import Counter, defaultdict, deque

TOLERANCE_MW = 0.01
BANK_MIN_FLOPS = 8
BANK_LOAD_LIMIT = 0.10
CLOCK_EVERY_CYCLE = 0.99
GATE_SHARE = 0.05


class Failure(Exception):
    pass


# ---- units -------------------------------------------------------------------
PARTITION_UNITS = [
    ("delay lines", r"g_path\[\d+\]\.u_delay_line\."),
    ("upsampler", r"u_upsampler\."),
    ("interpolator", r"g_path\[\d+\]\.u_interp\."),
    ("complex multipliers", r"g_path\[\d+\]\.u_cmul\."),
    ("path registers and decode", r"(g_path\[\d+\]\.)?(enable|delay|gain|step)\["),
    ("lanes and feedthroughs", r"(bc_|cfg_|pg_id)"),
    ("reset and status", r"(u_rst_sync\.|error_flag|valid_pipe|own_valid)"),
    ("clock tree", None),
]

TOP_UNITS = [
    ("decoder", r"u_pkt_decoder\."),
    ("resampler", r"u_resampler\."),
    ("path sum", r"u_path_sum\."),
    ("result lane register", r"u_result_register\."),
    ("link", r"u_link_(rx|register)\."),
    ("broadcast register", None),
    ("status", r"(u_status_\w+\.|u_dac_if\.|u_rst_sync\.)"),
    ("clock tree", None),
    ("partitions", None),
    ("DAC macro", None),
]

UNPLACED = "not placed"

KINDS = ["SRAM", "partition copies", "DAC macro", "clock tree", "register",
         "combinational", "wires", "pin load"]

LANE_INPUTS = r"(bc_in_|link_in_|rs_in_|sd_in_|pg_id_in)"
LANE_OUTPUTS = r"(bc_out_|link_out_|rs_out_|sd_out_|pg_id_out)"
TEST_PORTS = r"(scan_in|scan_out|scan_en|test_mode)(\[|$)"
PARTITION_PORT_UNITS = [(r"clk$", "clock tree"), (r"rst_n$", "reset and status"),
                        (r".*", "lanes and feedthroughs")]
TOP_PORT_UNITS = [(r"clk$", "clock tree"), (r"rx_", "link"), (r"(st_|rst_n$)", "status"),
                  (r"dac_", "DAC macro")]


def plain(name):
    return name.replace("\\", "")


def density(activity, key):
    if key not in activity:
        raise Failure(f"no activity for {key}")
    return activity[key][0]


# ---- sign-off outputs ----------------------------------------------------------
def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        raise Failure(f"{path}: missing")
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON ({error})")
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path}: no figure {key}")
    return report


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise Failure(f"{path}:1: header is not {' '.join(header)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: a power field is not a number")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in instances:
                raise Failure(f"{path}:{number}: {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_activity(path):
    line_pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                break
            match = line_pattern.match(line)
            if not match:
                raise Failure(f"{path}:{number}: not an activity line")
            try:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: activity is not a number")
        else:
            raise Failure(f"{path}: ends before the lines that apply the activity")
    return activity


def read_port_loads(path):
    pattern = re.compile(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$")
    loads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set_load"):
                continue
            match = pattern.match(line.strip())
            if not match:
                raise Failure(f"{path}:{number}: set_load not understood")
            loads[plain(match.group(2))] = float(match.group(1))
    return loads


# ---- parasitics ------------------------------------------------------------------
def read_spef(path):
    scale = None
    names = {}
    wire = {}
    section = "header"
    number_line = re.compile(r"\d+ \S+( \S+)? [-+0-9.eE]+$")
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line:
                continue
            word = line.split()[0]
            if word == "*C_UNIT":
                units = {"PF": 1.0, "FF": 1e-3}
                value, unit = line.split()[1:3]
                scale = float(value) * units[unit.upper()]
            elif word == "*NAME_MAP":
                section = "names"
            elif word == "*PORTS":
                section = "ports"
            elif word == "*D_NET":
                fields = line.split()
                if len(fields) != 3:
                    raise Failure(f"{path}:{number}: D_NET line not understood")
                net = plain(names.get(fields[1], fields[1]))
                if net in wire:
                    raise Failure(f"{path}:{number}: {net} has two D_NET sections")
                wire[net] = float(fields[2])
                section = "net"
            elif word in ("*CONN", "*CAP", "*RES", "*END") and section == "net":
                pass
            elif section == "net" and (word in ("*P", "*I") or number_line.match(line)):
                pass
            elif section == "names" and re.match(r"\*\d+ \S+$", line):
                key, value = line.split()
                names[key] = value
            elif section == "ports" and re.match(r"\S+ [IOB]( .*)?$", line):
                pass
            elif section == "header" and word.startswith("*"):
                pass
            else:
                raise Failure(f"{path}:{number}: line not understood")
    if scale is None:
        raise Failure(f"{path}: no *C_UNIT")
    return {net: value * scale for net, value in wire.items()}


# ---- Liberty ----------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r"""
    \s*(?:
      (?P<open>[A-Za-z_][\w.]*)\s*\((?P<open_args>(?:[^()"]|"(?:[^"\\]|\\.)*")*)\)\s*\{ |
      (?P<close>\})\s*;? |
      (?P<complex>[A-Za-z_][\w.]*)\s*\((?P<complex_args>(?:[^()"]|"(?:[^"\\]|\\.)*")*)\)[ \t]*(?:;|(?=\n)) |
      (?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}"\n]*?)[ \t]*(?:;|(?=\n))
    )""", re.X | re.S)


def read_liberty(path, cells):
    try:
        with open(path) as handle:
            text = handle.read()
    except FileNotFoundError:
        raise Failure(f"{path}: missing")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    stack = []
    scale = 1.0
    defaults = {"input": 0.0, "inout": 0.0}
    cell = None
    pin = None
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: Liberty not understood")
        position = match.end()
        if match.group("open"):
            group = match.group("open")
            argument = match.group("open_args").strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "sequential": False, "clock_gate": False}
                cells[argument] = cell
            elif group in ("pin", "bus") and cell is not None and (
                    len(stack) == 3 or (len(stack) == 4 and stack[2] == "bus")):
                pin = {"direction": None, "capacitance": None, "rise": None, "fall": None,
                       "clock": False, "parent": pin if group == "pin" and stack[-2] == "bus" else None}
                cell["pins"][argument] = pin
            elif group in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and cell is not None:
                cell["sequential"] = True
        elif match.group("close"):
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            group = stack.pop()
            if group in ("pin", "bus"):
                pin = pin["parent"] if pin else None
            elif group == "cell":
                cell = None
        elif match.group("complex"):
            if match.group("complex") == "capacitive_load_unit" and len(stack) == 1:
                value, unit = (part.strip().strip('"') for part in match.group("complex_args").split(","))
                scale = float(value) * {"pf": 1.0, "ff": 1e-3}[unit.lower()]
        else:
            name = match.group("simple")
            value = match.group("value").strip().strip('"')
            if len(stack) == 1 and name in ("default_input_pin_cap", "default_inout_pin_cap"):
                defaults[name.split("_")[1]] = float(value)
            elif cell is not None and name == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif pin is not None and stack[-1] in ("pin", "bus") and len(stack) <= 4:
                if name == "direction":
                    pin["direction"] = value
                elif name == "capacitance":
                    pin["capacitance"] = float(value)
                elif name == "rise_capacitance":
                    pin["rise"] = float(value)
                elif name == "fall_capacitance":
                    pin["fall"] = float(value)
                elif name == "clock" and value == "true":
                    pin["clock"] = True
    if stack:
        raise Failure(f"{path}: ends inside a group")

    # bits inherit from their bus, then capacitance in pF
    for info in cells.values():
        if info.get("settled"):
            continue
        for pin in info["pins"].values():
            parent = pin.pop("parent", None)
            if parent:
                for key in ("direction", "capacitance", "rise", "fall"):
                    if pin[key] is None:
                        pin[key] = parent[key]
                pin["clock"] = pin["clock"] or parent["clock"]
        for pin in info["pins"].values():
            capacitance = pin["capacitance"]
            if capacitance is None and pin["rise"] is not None and pin["fall"] is not None:
                capacitance = (pin["rise"] + pin["fall"]) / 2
            if capacitance is None:
                capacitance = defaults.get(pin["direction"], 0.0)
            pin["capacitance"] = capacitance * scale
        info["settled"] = True


# ---- netlist ----------------------------------------------------------------------
NETLIST_TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},.;:]))")


def tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except FileNotFoundError:
        raise Failure(f"{path}: missing")
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: netlist not understood")
        position = match.end()
        escaped, word, number, mark = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif word:
            yield ("name", word)
        elif number:
            yield ("number", number)
        else:
            yield ("mark", mark)


def read_netlist(path):
    stream = tokens(path)
    buses = {}
    ports = {}
    instances = {}

    def take(kind=None, value=None):
        token = next(stream, None)
        if token is None or (kind and token[0] != kind) or (value and token[1] != value):
            raise Failure(f"{path}: expected {value or kind}, found {token[1] if token else 'the end'}")
        return token

    def bits(name, token):
        # bit select, whole bus or net
        if token == ("mark", "["):
            index = take("number")[1]
            take("mark", "]")
            return [f"{name}[{index}]"], next(stream, None)
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], token
        return [name], token

    def expression(token):
        if token == ("mark", "{"):
            nets = []
            while True:
                part, token = expression(next(stream, None))
                nets.extend(part)
                if token == ("mark", "}"):
                    return nets, next(stream, None)
                if token != ("mark", ","):
                    raise Failure(f"{path}: concatenation not understood")
        if token and token[0] == "number":
            return [None], next(stream, None)
        if token and token[0] == "name":
            return bits(token[1], next(stream, None))
        return [], token

    take("name", "module")
    take("name")
    take("mark", "(")
    while take()[1] != ")":
        pass
    take("mark", ";")
    while True:
        token = take()
        if token == ("name", "endmodule"):
            break
        keyword = token[1]
        if keyword in ("input", "output", "inout", "wire"):
            token = take()
            width = None
            if token == ("mark", "["):
                high = int(take("number")[1])
                take("mark", ":")
                low = int(take("number")[1])
                take("mark", "]")
                width = (high, low)
                token = take()
            while True:
                name = token[1]
                if width:
                    buses[name] = width
                if keyword != "wire":
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        for bit in range(width[0], width[1] + step, step):
                            ports[f"{name}[{bit}]"] = keyword
                    else:
                        ports[name] = keyword
                token = take()
                if token == ("mark", ";"):
                    break
                if token != ("mark", ","):
                    raise Failure(f"{path}: declaration of {name} not understood")
                token = take("name")
            continue
        if token[0] != "name" or keyword == "assign":
            raise Failure(f"{path}: statement {keyword} not understood")
        name = take("name")[1]
        take("mark", "(")
        pins = {}
        token = take()
        while token != ("mark", ")"):
            if token != ("mark", "."):
                raise Failure(f"{path}: connection of {name} not understood")
            pin = take("name")[1]
            take("mark", "(")
            nets, token = expression(next(stream, None))
            if token != ("mark", ")"):
                raise Failure(f"{path}: pin {pin} of {name} not understood")
            pins[pin] = nets
            token = take()
            if token == ("mark", ","):
                token = take()
        take("mark", ";")
        if name in instances:
            raise Failure(f"{path}: instance {name} twice")
        instances[name] = (keyword, pins)
    return ports, instances


# ---- connectivity -----------------------------------------------------------------
class Design:
    def __init__(self, ports, netlist, cells, macro_cells):
        self.ports = ports
        self.cell = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.sequential = set()
        self.clock_gates = set()
        self.macros = set()
        self.clock_pin = {}
        for name, (cell_name, pins) in netlist.items():
            info = cells.get(cell_name)
            if info is None:
                raise Failure(f"no Liberty for cell {cell_name} of {name}")
            self.cell[name] = cell_name
            if info["sequential"] and not info["clock_gate"]:
                self.sequential.add(name)
            if info["clock_gate"]:
                self.clock_gates.add(name)
            if cell_name in macro_cells:
                self.macros.add(name)
            for pin, nets in pins.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    pin_name = pin if width == 1 and pin in info["pins"] else f"{pin}[{width - 1 - position}]"
                    entry = info["pins"].get(pin_name) or info["pins"].get(pin)
                    if entry is None:
                        raise Failure(f"{cell_name} has no pin {pin_name} ({name})")
                    if net is None:
                        continue
                    if entry["direction"] == "output":
                        self.outputs[name].append((pin_name, net))
                        self.drivers[net].append((name, pin_name))
                    elif entry["direction"] in ("input", "inout"):
                        self.inputs[name].append((pin_name, net))
                        self.loads[net].append((name, pin_name, entry["capacitance"]))
                        if entry["clock"]:
                            self.clock_pin[name] = (pin_name, net)
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                raise Failure(f"net {net} has {len(drivers)} drivers")


# ---- attribution ------------------------------------------------------------------
def clock_cells(design):
    clock_nets = set(net for net, direction in design.ports.items()
                     if direction == "input" and re.fullmatch(r"clk", net))
    cells = set()
    queue = deque(clock_nets)
    while queue:
        net = queue.popleft()
        for name, pin, _ in design.loads[net]:
            if name in cells or name in design.macros:
                continue
            if name in design.sequential:
                continue
            if name in design.clock_gates and design.clock_pin.get(name, (None,))[0] != pin:
                continue
            cells.add(name)
            for _, out in design.outputs[name]:
                if out not in clock_nets:
                    clock_nets.add(out)
                    queue.append(out)
    return cells


def port_unit(port, rules):
    if re.match(TEST_PORTS, port):
        return None
    for pattern, unit in rules:
        if re.match(pattern, port):
            return unit
    return None


def trace(design, start, named, blocked, port_rules, forward):
    # unnamed combinational cells to named ends
    found = Counter()
    seen = {start}
    pending = [net for _, net in (design.outputs[start] if forward else design.inputs[start])]
    visited_nets = set(pending)
    while pending:
        net = pending.pop()
        if forward:
            ends = [(name, None) for name, _, _ in design.loads[net]]
            if net in design.ports and design.ports[net] == "output":
                ends.append((None, net))
        else:
            ends = [(name, None) for name, _ in design.drivers[net]]
            if net in design.ports and design.ports[net] == "input":
                ends.append((None, net))
        for name, port in ends:
            if port is not None:
                unit = port_unit(port, port_rules)
                if unit:
                    found[("port", port, unit)] += 1
                continue
            if name in seen or name in blocked:
                continue
            seen.add(name)
            if name in named:
                found[("cell", name, named[name])] += 1
                continue
            if name in design.sequential or name in design.macros:
                continue
            for _, other in (design.outputs[name] if forward else design.inputs[name]):
                if other not in visited_nets:
                    visited_nets.add(other)
                    pending.append(other)
    return Counter(unit for _, _, unit in found)


def majority(votes, order):
    if not votes:
        return None
    best = max(votes.values())
    return min((unit for unit, count in votes.items() if count == best), key=order.index)


def reach(design, nets, allowed, forward):
    # cells reached through allowed cells
    reached = set()
    pending = list(nets)
    seen = set(pending)
    while pending:
        net = pending.pop()
        ends = [name for name, _, _ in design.loads[net]] if forward else [name for name, _ in design.drivers[net]]
        for name in ends:
            if name in reached or name not in allowed:
                continue
            reached.add(name)
            for _, other in (design.outputs[name] if forward else design.inputs[name]):
                if other not in seen:
                    seen.add(other)
                    pending.append(other)
    return reached


def attribute(design, level, power):
    units = PARTITION_UNITS if level == "partition" else TOP_UNITS
    order = [unit for unit, _ in units] + [UNPLACED]
    port_rules = PARTITION_PORT_UNITS if level == "partition" else TOP_PORT_UNITS
    unit_of = {}
    rule_of = {}

    # hard blocks and clock tree
    clock = clock_cells(design)
    blocked = set()
    for name, cell in design.cell.items():
        if level == "top" and cell == "pathgroup":
            unit_of[name], rule_of[name] = "partitions", "hard block"
            blocked.add(name)
        elif level == "top" and cell == "dacser":
            unit_of[name], rule_of[name] = "DAC macro", "hard block"
            blocked.add(name)
        elif name in clock:
            unit_of[name], rule_of[name] = "clock tree", "clock structure"

    # names
    for name in design.cell:
        if name in unit_of:
            continue
        for unit, pattern in units:
            if pattern and re.match(pattern, name):
                unit_of[name], rule_of[name] = unit, "name"
                break

    # broadcast register, driving u_pg3.bc_in
    broadcast = []
    if level == "top":
        top_copy = "u_pg3"
        if top_copy not in design.cell:
            raise Failure(f"no {top_copy} in the top's netlist")
        lane_nets = [net for pin, net in design.inputs[top_copy] if pin.startswith("bc_in_")]
        if not lane_nets:
            raise Failure(f"{top_copy} has no bc_in pins connected")
        buffers = set(name for name in design.cell
                      if name not in design.sequential and name not in design.macros and name not in clock)
        nets = set(lane_nets)
        for name in reach(design, lane_nets, buffers, forward=False):
            nets.update(net for _, net in design.inputs[name])
        drivers = set(name for net in nets for name, _ in design.drivers[net])
        for name in sorted(drivers):
            if name in design.sequential:
                broadcast.append(name)
                unit_of[name], rule_of[name] = "broadcast register", "lane source"
        if not broadcast:
            raise Failure(f"no register drives {top_copy}'s bc_in pins")

    named = {name: unit for name, unit in unit_of.items() if rule_of[name] != "hard block"}
    unnamed = [name for name in design.cell if name not in unit_of]
    free = set(name for name in unnamed if name not in design.sequential and name not in design.macros)

    # lane port buffers and feedthroughs
    if level == "partition":
        lane_in = set(net for net, direction in design.ports.items()
                      if direction == "input" and re.match(LANE_INPUTS, net))
        lane_out = set(net for net, direction in design.ports.items()
                       if direction == "output" and re.match(LANE_OUTPUTS, net))
        for name in unnamed:
            if name not in free:
                continue
            touches = [net for _, net in design.inputs[name] if net in lane_in]
            touches += [net for _, net in design.outputs[name] if net in lane_out]
            if touches:
                unit_of[name], rule_of[name] = "lanes and feedthroughs", "lane port buffer"
        through = reach(design, lane_in, free, True) & reach(design, lane_out, free, False)
        for name in through:
            if name not in unit_of:
                unit_of[name], rule_of[name] = "lanes and feedthroughs", "feedthrough"

    # forward, then backward
    ties = 0
    for name in unnamed:
        if name in unit_of:
            continue
        if not design.outputs[name] and not design.inputs[name]:
            if any(abs(value) > 0 for value in power[name][1:]):
                unit_of[name], rule_of[name] = UNPLACED, "none"
            else:
                unit_of[name], rule_of[name] = None, "physical"
            continue
        for forward, rule in ((True, "forward"), (False, "backward")):
            votes = trace(design, name, named, blocked, port_rules, forward)
            if votes:
                best = max(votes.values())
                if sum(1 for count in votes.values() if count == best) > 1:
                    ties += 1
                unit_of[name], rule_of[name] = majority(votes, order), rule
                break
        else:
            unit_of[name], rule_of[name] = UNPLACED, "none"
    return unit_of, rule_of, clock, broadcast, ties, order


# ---- kinds ------------------------------------------------------------------------
def split_switching(design, name, switching, wire, activity, port_loads):
    # share by net, then wire against pins
    parts = []
    for pin, net in design.outputs[name]:
        rate = density(activity, f"{name}.{pin}")
        if net not in wire and design.loads[net]:
            raise Failure(f"net {net} is not in the parasitics")
        wire_cap = wire.get(net, 0.0)
        pin_cap = sum(capacitance for _, _, capacitance in design.loads[net])
        pin_cap += port_loads.get(net, 0.0)
        parts.append((rate, wire_cap, pin_cap))
    weight = sum(rate * (wire_cap + pin_cap) for rate, wire_cap, pin_cap in parts)
    if switching == 0:
        return 0.0, 0.0
    if weight <= 0:
        raise Failure(f"{name} has switching power but no toggling load")
    wire_part = sum(switching * rate * wire_cap / weight for rate, wire_cap, _ in parts)
    return wire_part, switching - wire_part


def kind_of(design, name, clock):
    cell = design.cell[name]
    if cell.startswith("RM_IHPSG13_"):
        return "SRAM"
    if cell == "dacser":
        return "DAC macro"
    if name in clock:
        return "clock tree"
    if name in design.sequential:
        return "register"
    return "combinational"


# ---- register banks ---------------------------------------------------------------
def bank_pattern(name):
    pattern = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", pattern)


def net_switching(design, net, power, wire, activity, port_loads):
    drivers = design.drivers[net]
    if not drivers:
        return 0.0
    name, pin = drivers[0]
    weights = {}
    for output, other in design.outputs[name]:
        capacitance = wire.get(other, 0.0) + port_loads.get(other, 0.0)
        capacitance += sum(value for _, _, value in design.loads[other])
        weights[output] = density(activity, f"{name}.{output}") * capacitance
    total = sum(weights.values())
    return power[name][2] * weights[pin] / total if total > 0 else 0.0


def register_banks(design, power, unit_of, activity, clock_rate, wire, port_loads):
    cycle = clock_rate / 2
    banks = defaultdict(list)
    for name in design.sequential:
        if "D" in dict(design.inputs[name]):
            banks[bank_pattern(name)].append(name)
    rows = []
    every = []
    for pattern, flops in banks.items():
        clock_rates = []
        data_rates = []
        for flop in flops:
            clock_pin = design.clock_pin.get(flop)
            if clock_pin is None:
                raise Failure(f"{flop} has no clock pin in Liberty")
            clock_rates.append(density(activity, f"{flop}.{clock_pin[0]}"))
            data_rates.append(density(activity, f"{flop}.D"))
        total = sum(power[flop][4] for flop in flops) * 1e3
        internal = sum(power[flop][1] for flop in flops) * 1e3

        # clock pins' share of the tree's nets
        pins = 0.0
        for flop in flops:
            pin, net = design.clock_pin[flop]
            capacitance = wire.get(net, 0.0) + sum(value for _, _, value in design.loads[net])
            own = next(value for name, other, value in design.loads[net] if name == flop and other == pin)
            pins += net_switching(design, net, power, wire, activity, port_loads) * own / capacitance * 1e3
        enabled = all("$_DFFE_" in flop or "$_SDFFE_" in flop for flop in flops)
        units = Counter(unit_of[flop] for flop in flops)
        unit = units.most_common(1)[0][0]
        clocked = min(clock_rates) >= CLOCK_EVERY_CYCLE * clock_rate
        loads = max(data_rates) / cycle
        row = {"unit": unit, "pattern": pattern, "flops": len(flops), "power": total,
               "internal": internal, "saving": (1 - GATE_SHARE) * internal, "load": loads,
               "pins": pins, "enable": enabled}
        if clocked and loads < BANK_LOAD_LIMIT and len(flops) >= BANK_MIN_FLOPS:
            rows.append(row)
        elif clocked:
            every.append(row)
    rows.sort(key=lambda row: -row["power"])
    every.sort(key=lambda row: -row["power"])
    return rows, every


# ---- output -----------------------------------------------------------------------
def table(header, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = []
        for cell, width, side in zip(cells, widths, align):
            text.append(str(cell).rjust(width) if side == "r" else str(cell).ljust(width))
        return "  ".join(text).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def summarize(design, level, power, unit_of, rule_of, clock, wire, activity, port_loads, block):
    by_unit = defaultdict(float)
    by_kind = defaultdict(float)
    matrix = defaultdict(float)
    by_rule = defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        by_rule[rule_of[name]][0] += 1
        by_rule[rule_of[name]][1] += total * 1e3
        unit = unit_of[name]
        if unit is None or unit == "partitions":
            continue
        wire_part, pin_part = split_switching(design, name, switching, wire, activity, port_loads)
        for kind, value in ((kind_of(design, name, clock), internal + leakage),
                            ("wires", wire_part), ("pin load", pin_part)):
            by_unit[unit] += value * 1e3
            by_kind[kind] += value * 1e3
            matrix[(unit, kind)] += value * 1e3

    # The top's table gives each copy 0 W, so each counts at the block's figure.
    if level == "top":
        figure, copies = block
        by_unit["partitions"] += figure * copies
        by_kind["partition copies"] += figure * copies
        matrix[("partitions", "partition copies")] += figure * copies
        by_rule["hard block"][1] += figure * copies
    return by_unit, by_kind, matrix, by_rule


def signoff_groups(design, power, clock, macro_cells, block_total):
    groups = defaultdict(float)
    for name, values in power.items():
        if design.cell[name] in macro_cells:
            key = "macro_power_mw"
        elif name in clock:
            key = "clock_power_mw"
        elif name in design.sequential:
            key = "sequential_power_mw"
        else:
            key = "combinational_power_mw"
        groups[key] += values[4] * 1e3
    groups["macro_power_mw"] += block_total
    return groups


RULES = ["name", "clock structure", "lane source", "lane port buffer", "feedthrough",
         "forward", "backward", "hard block", "physical", "none"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--activity")
    parser.add_argument("--block-figure", type=float)
    parser.add_argument("--run-name")
    parser.add_argument("--rst")
    parser.add_argument("--tsv")
    args = parser.parse_args()

    # sign-off outputs
    run = args.run.rstrip("/")
    run_name = args.run_name or os.path.basename(run)
    report = read_report(os.path.join(run, "report.json"))
    figures = report["figures"]
    level = {"pathgroup": "partition", "londrina": "top"}.get(report.get("top"))
    if level is None:
        raise Failure(f"{run}: level {report.get('top')} is neither pathgroup nor londrina")
    power = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(args.activity or os.path.join(run, "activity", "activity.tcl"))
    port_loads = read_port_loads(os.path.join(run, "power", "ports.sdc"))
    wire = read_spef(args.spef or os.path.join(run, "parasitics", "typ_1p20V_25C.spef"))
    if "clk" not in activity:
        raise Failure("no activity for the clk port")
    clock_rate = activity["clk"][0]

    # cells and netlist
    cells = {}
    read_liberty(args.liberty, cells)
    macro_cells = set()
    for path in sorted(glob.glob(os.path.join(run, "power", "macro*.lib"))):
        before = set(cells)
        read_liberty(path, cells)
        macro_cells |= set(cells) - before
    ports, netlist = read_netlist(args.netlist)
    design = Design(ports, netlist, cells, macro_cells)
    for name, (cell, *_) in power.items():
        if name not in design.cell:
            raise Failure(f"{name} of the power table is not in {args.netlist}")
        if design.cell[name] != cell:
            raise Failure(f"{name} is {cell} in the power table, {design.cell[name]} in the netlist")
    missing = [name for name in design.cell if name not in power]
    if missing:
        raise Failure(f"{len(missing)} netlist instances have no power, {missing[0]} first")

    unit_of, rule_of, clock, broadcast, ties, order = attribute(design, level, power)

    # partition figure at the top
    copies = sum(1 for unit in unit_of.values() if unit == "partitions")
    block = (0.0, 0)
    source = None
    if level == "top":
        if args.block_figure is not None:
            figure, source = args.block_figure, "--block-figure"
        else:
            reports = [path for path in report.get("inputs", {}) if path.endswith("report.json")]
            if len(reports) != 1:
                raise Failure(f"{len(reports)} block reports among the inputs, give --block-figure")
            source = reports[0]
            figure = read_report(source)["figures"]["power_mw"]
        block = (figure, copies)
        counted = figures["power_mw"] - sum(values[4] for values in power.values()) * 1e3
        if abs(counted - figure * copies) > TOLERANCE_MW:
            raise Failure(f"the report counts {counted:.3f} mW for its {copies} partition copies, "
                          f"not {copies} x {figure:.3f} mW")

    # sums and their checks
    by_unit, by_kind, matrix, by_rule = summarize(design, level, power, unit_of, rule_of, clock,
                                                  wire, activity, port_loads, block)
    total = sum(by_unit.values())
    for label, value in (("units", total), ("kinds", sum(by_kind.values()))):
        if abs(value - figures["power_mw"]) > TOLERANCE_MW:
            raise Failure(f"{label} add up to {value:.3f} mW, the report says {figures['power_mw']:.3f} mW")
    groups = signoff_groups(design, power, clock, macro_cells, block[0] * block[1])
    banks, every = register_banks(design, power, unit_of, activity, clock_rate, wire, port_loads)
    kinds = [kind for kind in KINDS if abs(by_kind[kind]) > 0.0005]
    units = [unit for unit in order if unit in by_unit]

    # tables
    out = [f"Run ``{run_name}`` ({report.get('name', '')}, {figures['power_mw']:.2f} mW, "
           f"clock {clock_rate / 2e6:.2f} MHz from the activity)."]
    if level == "top":
        out.append(f"Partition copies: {copies} at {block[0]:.2f} mW from {source}.")
    if broadcast:
        names = sorted(set(bank_pattern(name) for name in broadcast))
        out.append(f"Broadcast register: {len(broadcast)} flops, {', '.join(names)}.")
    out.append("")
    rows = [(unit, f"{by_unit[unit]:.2f}", f"{100 * by_unit[unit] / total:.1f}") for unit in units]
    rows.append(("total", f"{total:.2f}", "100.0"))
    out += [table(("Unit", "mW", "%"), rows, "lrr"), ""]
    rows = [(kind, f"{by_kind[kind]:.2f}", f"{100 * by_kind[kind] / total:.1f}") for kind in kinds]
    rows.append(("total", f"{sum(by_kind.values()):.2f}", "100.0"))
    out += [table(("Kind", "mW", "%"), rows, "lrr"), ""]
    rows = [[unit] + [f"{matrix[(unit, kind)]:.2f}" for kind in kinds] + [f"{by_unit[unit]:.2f}"]
            for unit in units]
    rows.append(["total"] + [f"{by_kind[kind]:.2f}" for kind in kinds] + [f"{total:.2f}"])
    out += [table(["Unit"] + kinds + ["total"], rows, "l" + "r" * (len(kinds) + 1)), ""]
    rows = [(rule, by_rule[rule][0], f"{by_rule[rule][1]:.3f}") for rule in RULES if rule in by_rule]
    out.append(table(("Rule", "Cells", "mW"), rows, "lrr"))
    out += [f"Majorities decided by unit order: {ties}.", ""]
    rows = [(key, f"{figures[key]:.3f}", f"{groups[key]:.3f}") for key in
            ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")]
    out += [table(("Sign-off group", "Report", "Cells classed here"), rows, "lrr"), ""]

    # banks
    rows = [(row["unit"], f"``{row['pattern']}``", row["flops"], "yes" if row["enable"] else "no",
             f"{100 * row['load']:.1f}", f"{row['power']:.3f}", f"{row['saving']:.3f}", f"{row['pins']:.3f}")
            for row in banks]
    for label, chosen in (("with enable", [row for row in banks if row["enable"]]), ("all", banks)):
        rows.append((label, "", sum(row["flops"] for row in chosen), "", "",
                     f"{sum(row['power'] for row in chosen):.3f}",
                     f"{sum(row['saving'] for row in chosen):.3f}",
                     f"{sum(row['pins'] for row in chosen):.3f}"))
    out.append(table(("Unit", "Bank", "Flops", "Enable", "D %", "mW", "Saving", "Clock pins"),
                     rows, "llrlrrrr"))
    out.append(f"Clocked every cycle and not listed: {len(every)} banks, "
               f"{sum(row['flops'] for row in every)} flops, {sum(row['power'] for row in every):.3f} mW.")

    # what no rule placed
    unplaced = sorted(name for name, rule in rule_of.items() if rule == "none")
    if len(unplaced) <= 20:
        listed = [f"{name} ({design.cell[name]})" for name in unplaced]
    else:
        shapes = Counter(re.sub(r"\d+", "N", name) for name in unplaced)
        listed = [f"{shape} ({count})" for shape, count in sorted(shapes.items())]
    out.append(f"Not placed: {len(unplaced)} cells, {sum(power[name][4] for name in unplaced) * 1e3:.4f} mW"
               + (": " + ", ".join(listed) if listed else "") + ".")
    text = "\n".join(out) + "\n"
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)

    # the same for comparison
    if not args.tsv:
        return
    lines = [f"# scripts/power_breakdown.py, run {run_name} ({run}), netlist {args.netlist}"
             + (f", partition copies at {block[0]:.3f} mW from {source}" if level == "top" else ""),
             "section\tunit\titem\tcount\tmw\tpercent\tsaving_mw\tclock_pins_mw"]
    lines += [f"unit\t{unit}\t\t\t{by_unit[unit]:.6f}\t{100 * by_unit[unit] / total:.2f}\t\t" for unit in units]
    lines += [f"kind\t\t{kind}\t\t{by_kind[kind]:.6f}\t{100 * by_kind[kind] / total:.2f}\t\t" for kind in kinds]
    lines += [f"matrix\t{unit}\t{kind}\t\t{matrix[(unit, kind)]:.6f}\t{100 * matrix[(unit, kind)] / total:.2f}\t\t"
              for unit in units for kind in kinds]
    lines += [f"rule\t\t{rule}\t{by_rule[rule][0]}\t{by_rule[rule][1]:.6f}\t{100 * by_rule[rule][1] / total:.2f}\t\t"
              for rule in RULES if rule in by_rule]
    lines += [f"bank\t{row['unit']}\t{row['pattern']}\t{row['flops']}\t{row['power']:.6f}\t"
              f"{100 * row['power'] / total:.2f}\t{row['saving']:.6f}\t{row['pins']:.6f}" for row in banks]
    lines.append(f"total\t\t\t\t{total:.6f}\t100.00\t\t")
    with open(args.tsv, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
