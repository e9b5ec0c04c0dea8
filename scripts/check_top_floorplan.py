#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_top_floorplan.py   Top-level floorplan and placement rules
# ---------------------------------------------------------------------------
"""Hold a placed or routed DEF of the top level to its floorplan targets."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

PARTITION = "pathgroup"
DAC = "dacser"
PARTITION_NAMES = ["u_pg0", "u_pg1", "u_pg2", "u_pg3"]
BOTTOM_PORTS = re.compile(r"^(rx_\w+|clk|rst_n|scan_\w+|test_mode|st_\w+)(\[\d+\])?$")
TOP_PORTS = re.compile(r"^dac_tx[pn](\[\d+\])?$")
SUPPLY_USES = {"POWER", "GROUND"}
NOT_CELLS = re.compile(r"sg13g2_(fill|decap)_")

# ---- Utilization bands, percent of the free area
# The specification's 50% applies to the routed top. The placed target is 50%
# scaled by the placed allowance over the routed one. Run top-route-4 grew the
# top's own cells after synthesis with scan (206,918 um2) by 1.029 at
# placement (213,012 um2) and by 1.092 after routing (226,040 um2):
# 50% x 1.029 / 1.092 gives 47.1%.
UTILIZATION_TARGET = {"placed": 47.1, "routed": 50.0}
UTILIZATION_TOLERANCE = 1.0

# DEF orientations as (x, y) maps
ROTATE = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


# ---- Readers
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


class DefError(Exception):
    pass


def section(text, name):
    """Body of a DEF section, after checking that all its entries are there."""
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise DefError(f"no {name} section")
    entries = len(re.findall(r"^\s*-\s", match.group(2), re.M))
    if entries != int(match.group(1)):
        raise DefError(f"{entries} of {match.group(1)} {name} entries found")
    return match.group(2)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise DefError("no UNITS or DIEAREA")
    dbu = int(units.group(1))
    die = [int(v) for v in die.groups()]

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            if entry.strip():
                raise DefError(f"COMPONENTS entry not understood: {entry.strip()[:60]}")
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        components.append({
            "name": head.group(1).replace("\\", ""),
            "master": head.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        })

    pins = []
    for entry in section(text, "PINS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        rects = []
        for layer, x1, y1, x2, y2 in re.findall(
            r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry
        ):
            if place:
                turn = ROTATE[place.group(4)]
                ax, ay = turn(int(x1), int(y1))
                bx, by = turn(int(x2), int(y2))
                px, py = int(place.group(2)), int(place.group(3))
                rects.append((layer, min(ax, bx) + px, min(ay, by) + py,
                              max(ax, bx) + px, max(ay, by) + py))
        pins.append({
            "name": head.group(1).replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "rects": rects,
        })

    blockages = []
    for x1, y1, x2, y2 in re.findall(
        r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
        section(text, "BLOCKAGES"),
    ):
        blockages.append((int(x1), int(y1), int(x2), int(y2)))

    supply_layers = set()
    for entry in section(text, "SPECIALNETS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if head and head.group(1) in ("VDD", "VSS"):
            supply_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+", entry))

    signal_layers = set()
    for entry in section(text, "NETS").split(";"):
        signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s", entry))

    return dbu, die, components, pins, blockages, supply_layers, signal_layers


# ---- Geometry
def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(span, boxes):
    """True when the horizontal band span = (y1, y2, x1, x2) is inside the union of boxes."""
    y1, y2, x1, x2 = span
    cuts = sorted({y1, y2, *[b[1] for b in boxes if y1 < b[1] < y2],
                   *[b[3] for b in boxes if y1 < b[3] < y2]})
    for low, high in zip(cuts, cuts[1:]):
        row = sorted((b[0], b[2]) for b in boxes if b[1] <= low and b[3] >= high)
        reach = x1
        for left, right in row:
            if left > reach:
                break
            reach = max(reach, right)
        if reach < x2:
            return False
    return True


# ---- Rules of both floorplans
def check_pins(rule, pins, die, dac):
    die_x1, die_y1, die_x2, die_y2 = die
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        if not pin["rects"]:
            rule(False, f"pin {pin['name']} placed")
            continue
        sides = set()
        for _, x1, y1, x2, y2 in pin["rects"]:
            if y1 <= die_y1:
                sides.add("bottom")
            if y2 >= die_y2:
                sides.add("top")
            if x1 <= die_x1:
                sides.add("left")
            if x2 >= die_x2:
                sides.add("right")
        if BOTTOM_PORTS.match(pin["name"]):
            rule(sides == {"bottom"}, f"pin {pin['name']} on the bottom edge ({', '.join(sorted(sides)) or 'inside'})")
        elif TOP_PORTS.match(pin["name"]):
            inside = any(dac[0] <= x1 and x2 <= dac[2] for _, x1, _, x2, _ in pin["rects"])
            rule(sides == {"top"} and inside,
                 f"pin {pin['name']} on the top edge over the DAC macro ({', '.join(sorted(sides)) or 'inside'})")
        else:
            rule(not ({"left", "right"} & sides), f"pin {pin['name']} off the long edges")


def check_layers(rule, limits, layers, supply_layers, signal_layers):
    top_layer = limits.get("routing", {}).get("top_layer")
    supply_layer = limits.get("routing", {}).get("top_supply_layer")
    flow_top = layers.group(2)
    rule(flow_top == top_layer, f"signal routing up to {flow_top} (limit {top_layer})")
    rule(supply_layer in supply_layers,
         f"VDD and VSS carried on {supply_layer} (grid layers: {', '.join(sorted(supply_layers)) or 'none'})")
    layer_order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    above = {layer for layer in signal_layers
             if layer in layer_order and top_layer in layer_order
             and layer_order.index(layer) > layer_order.index(top_layer)}
    rule(not above, f"no signal wire above {top_layer}" + (f" ({', '.join(sorted(above))})" if above else ""))


# ---- North floorplan
# The north build stacks a bottom row, the four partitions and the north
# region, which holds the macro in its north-west corner and the rest of the
# top's logic. The lane registers are held to the lane pins of u_pg3's east
# column within LANE_REACH um, and path_sum, its input register and dac_if
# to the box between the result lane's entry and the macro's data pins
# within BOX_REACH um. About 115 lane flops with their decode and the
# region's 50% density fill a band some 150 um deep over the 110 um of the
# broadcast and link pins, so the reach is set at 200 um.
CHANNEL = 15.0
LANE_REACH = 200.0
BOX_REACH = 50.0
BOTTOM_MODULES = ("u_link_rx.", "u_rst_sync.", "u_status_output.")
BOX_MODULES = ("u_path_sum.", "u_result_register.", "u_dac_if.")
FLOP = re.compile(r"sg13g2_s?dfrbp")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
LATCH = re.compile(r"sg13g2_dll")
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
TOP_CHAINS = 4


def read_lef_pins(paths):
    """Direction and first shape of every pin, by master."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = masters.setdefault(words[1], {})
            elif macro is None or not words:
                continue
            elif words[0] == "PIN" and len(words) >= 2:
                pin = macro.setdefault(words[1], {"direction": "INPUT", "rect": None})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "RECT" and pin["rect"] is None:
                values = [w for w in words[1:] if w != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                pin["rect"] = tuple(float(v) for v in values[:4])
            elif words[0] == "END" and len(words) >= 2 and pin is not None and words[1] in macro:
                pin = None
    return masters


def read_connections(path):
    """Instance pins of every signal net, by net, from a DEF's NETS section."""
    text = Path(path).read_text()
    body = section(text, "NETS")
    nets = {}
    for entry in body.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        connections = entry[head.end():].split("+", 1)[0]
        nets[head.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin.replace("\\", ""))
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return nets


def check_north(rule, args, dbu, die, components, pins, blockages, sizes, limits, layers,
                supply_layers, signal_layers):
    um = lambda value: value / dbu
    die_x1, die_y1, die_x2, die_y2 = die
    die_width = die_x2 - die_x1
    site = round(0.48 * dbu)
    channel = round(CHANNEL * dbu)
    lef_pins = read_lef_pins(args.lef)
    by_name = {c["name"]: c for c in components}

    def box(component):
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"],
                component["x"] + round(width * dbu), component["y"] + round(height * dbu))

    def pin_point(component, pin):
        x1, y1, x2, y2 = lef_pins[component["master"]][pin]["rect"]
        return (component["x"] + round((x1 + x2) / 2 * dbu), component["y"] + round((y1 + y2) / 2 * dbu))

    # ---- Partitions
    parts = {c["name"]: c for c in components if c["master"] == PARTITION}
    rule(sorted(parts) == PARTITION_NAMES,
         f"four {PARTITION} instances named u_pg0..u_pg3 (found {', '.join(sorted(parts)) or 'none'})")
    if sorted(parts) != PARTITION_NAMES or any(p["x"] is None for p in parts.values()):
        rule(False, "partitions placed")
        return
    stack = [box(parts[name]) for name in PARTITION_NAMES]
    for name, (x1, y1, x2, y2) in zip(PARTITION_NAMES, stack):
        rule(x1 == die_x1 and x2 >= die_x2 - site,
             f"{name} spans the strip ({um(x1):.2f} .. {um(x2):.2f} of {um(die_x2):.2f} um)")
        rule(parts[name]["orient"] == "N", f"{name} in N (is {parts[name]['orient']})")
        rule(parts[name]["status"] in ("FIXED", "FIRM"), f"{name} fixed ({parts[name]['status']})")
    rule(all(a[3] <= b[1] for a, b in zip(stack, stack[1:])),
         "u_pg0 .. u_pg3 stacked bottom to top without overlap")

    # ---- Regions and channels
    bottom_row = (die_x1, die_y1, die_x2, stack[0][1] - channel)
    north = (die_x1, stack[3][3] + channel, die_x2, die_y2)
    rule(bottom_row[3] > die_y1, f"bottom row below u_pg0, {um(bottom_row[3] - die_y1):.2f} um tall")
    rule(north[1] < die_y2, f"north region above u_pg3, {um(die_y2 - north[1]):.2f} um tall")
    channels = [("bottom row / u_pg0", bottom_row[3], stack[0][1])]
    channels += [(f"u_pg{k} / u_pg{k + 1}", stack[k][3], stack[k + 1][1]) for k in range(3)]
    channels.append(("u_pg3 / north region", stack[3][3], north[1]))
    for name, y1, y2 in channels:
        height = um(y2 - y1)
        rule(abs(height - CHANNEL) <= 0.01 and height <= args.channel_max,
             f"channel {name} {height:.2f} um (planned {CHANNEL:g}, at most {args.channel_max:g})")
        rule(covered((y1, y2, die_x1, die_x2), blockages), f"channel {name} covered by placement blockages")

    # ---- DAC macro
    dacs = [c for c in components if c["master"] == DAC]
    rule(len(dacs) == 1, f"one {DAC} instance (found {len(dacs)})")
    if len(dacs) != 1 or dacs[0]["x"] is None:
        return
    dac_component = dacs[0]
    dac = box(dac_component)
    halo = round(args.halo * dbu)
    rule(dac[3] == die_y2, f"{dac_component['name']} abuts the top edge ({um(die_y2 - dac[3]):.3f} um gap)")
    rule(dac_component["orient"] == "N", f"{dac_component['name']} in R0 (is {dac_component['orient']})")
    rule(dac[0] - halo >= die_x1 and dac[2] + halo <= die_x2,
         f"{dac_component['name']} halo of {args.halo:g} um inside the die")
    rule(dac[0] - halo - die_x1 < 2 * site,
         f"{dac_component['name']} in the north-west corner, halo {um(dac[0] - halo - die_x1):.2f} um "
         f"from the west edge")
    halo_box = (max(die_x1, dac[0] - halo), max(die_y1, dac[1] - halo), min(die_x2, dac[2] + halo), die_y2)
    rule(halo_box[1] >= north[1], f"{dac_component['name']} and its halo inside the north region")
    rule(covered((halo_box[1], halo_box[3], halo_box[0], halo_box[2]), blockages),
         f"{dac_component['name']} halo covered by placement blockages")
    for component in list(parts.values()) + dacs:
        rule(component["x"] % 5 == 0 and component["y"] % 5 == 0,
             f"{component['name']} on the manufacturing grid")

    # ---- Cells
    keepouts = [("partition", b) for b in stack]
    keepouts += [("channel", (die_x1, y1, die_x2, y2)) for _, y1, y2 in channels]
    keepouts += [("halo", halo_box)]
    cells = [c for c in components if c["master"] not in (PARTITION, DAC)]
    placed = [c for c in cells if c["x"] is not None]
    intruders = []
    for cell in placed:
        cell_box = box(cell)
        for kind, keepout in keepouts:
            if overlap(cell_box, keepout):
                intruders.append(f"{cell['name']} in {kind}")
                break
        else:
            if not (die_x1 <= cell_box[0] and cell_box[2] <= die_x2
                    and die_y1 <= cell_box[1] and cell_box[3] <= die_y2):
                intruders.append(f"{cell['name']} outside the die")
    rule(not intruders, "no cell in partitions, channels or halo"
         + ("" if not intruders else ": " + ", ".join(intruders[:5])))
    rule(len(placed) == len(cells), f"{len(placed)} of {len(cells)} cells placed")

    # ---- Registers by region
    flops = [c for c in placed if FLOP.match(c["master"])]
    in_bottom = lambda c: inside_box(box(c), bottom_row)
    in_north = lambda c: inside_box(box(c), north)
    pin_registers = [c for c in flops if c["name"].startswith(BOTTOM_MODULES)]
    stray = [c["name"] for c in pin_registers if not in_bottom(c)]
    rule(pin_registers and not stray,
         f"{len(pin_registers)} pin, reset and status registers in the bottom row"
         + (f" ({len(stray)} outside, such as {stray[0]})" if stray else ""))
    others = [c for c in flops if not c["name"].startswith(BOTTOM_MODULES)]
    stray = [c["name"] for c in others if not in_north(c)]
    rule(others and not stray, f"{len(others)} other registers of the top in the north region"
         + (f" ({len(stray)} outside, such as {stray[0]})" if stray else ""))

    # ---- Lane registers
    nets = read_connections(args.def_file)
    driver_of, net_of = {}, {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = by_name[inst]["master"] if inst in by_name else None
            if master in lef_pins and lef_pins[master].get(pin, {}).get("direction") == "OUTPUT":
                driver_of[net] = (inst, pin)

    def source_register(inst, pin):
        """The register behind an input pin, through buffers."""
        net = net_of.get((inst, pin))
        while net in driver_of:
            inst, _ = driver_of[net]
            master = by_name[inst]["master"]
            if FLOP.match(master):
                return inst
            if not (PASS_CELL.match(master) or INVERTER.match(master)):
                return None
            net = net_of.get((inst, "A"))
        return None

    u_pg3 = parts["u_pg3"]
    lane_pins = [pin for pin in lef_pins[PARTITION] if pin.startswith(("bc_in_", "link_out_"))]
    points = [pin_point(u_pg3, pin) for pin in lane_pins]
    lane_x1 = min(x for x, _ in points) - round(LANE_REACH * dbu)
    lane_x2 = max(x for x, _ in points) + round(LANE_REACH * dbu)
    lane_band = (lane_x1, north[1], lane_x2, north[1] + round(LANE_REACH * dbu))
    broadcast = sorted({source_register("u_pg3", pin) for pin in lane_pins if pin.startswith("bc_in_")} - {None})
    broadcast_bits = len([pin for pin in lane_pins if pin.startswith("bc_in_")])
    rule(len(broadcast) == broadcast_bits,
         f"u_pg3's {broadcast_bits} bc_in pins driven by {len(broadcast)} broadcast registers")
    link = [c["name"] for c in flops if c["name"].startswith("u_link_register.")]
    for kind, names in (("broadcast", broadcast), ("link", link)):
        boxes = [box(by_name[name]) for name in names]
        stray = [name for name, where in zip(names, boxes) if not inside_box(where, lane_band)]
        extent = (f"placed x {um(min(b[0] for b in boxes)):.0f} .. {um(max(b[2] for b in boxes)):.0f},"
                  f" y {um(min(b[1] for b in boxes)):.0f} .. {um(max(b[3] for b in boxes)):.0f} um") if boxes else "none"
        rule(names and not stray,
             f"{len(names)} {kind} registers along the north region's bottom edge above u_pg3's lane pins "
             f"(x {um(lane_band[0]):.0f} .. {um(lane_band[2]):.0f}, y {um(lane_band[1]):.0f} .. "
             f"{um(lane_band[3]):.0f} um; {extent})" + (f", {len(stray)} outside, such as {stray[0]}" if stray else ""))

    # ---- Path sum beside the macro's data pins
    result_points = [pin_point(u_pg3, pin) for pin in lef_pins[PARTITION] if pin.startswith("rs_out_")]
    data_points = [pin_point(dac_component, pin) for pin in lef_pins[DAC]
                   if pin.startswith(("DATA_", "VALID"))]
    reach = round(BOX_REACH * dbu)
    sum_box = (min(x for x, _ in result_points + data_points) - reach, north[1],
               max(x for x, _ in result_points + data_points) + reach,
               max(y for _, y in data_points) + reach)
    members = [c for c in placed if c["name"].startswith(BOX_MODULES)]
    stray = [c["name"] for c in members if not inside_box(box(c), sum_box)]
    rule(members and not stray,
         f"{len(members)} cells of path_sum, its input register and dac_if between the result lane's entry "
         f"and the macro's data pins (x {um(sum_box[0]):.0f} .. {um(sum_box[2]):.0f}, y {um(sum_box[1]):.0f} .. "
         f"{um(sum_box[3]):.0f} um)" + (f", {len(stray)} outside, such as {stray[0]}" if stray else ""))

    # ---- Scan chains
    check_chains(rule, nets, net_of, driver_of, by_name, bottom_row, north, box)

    # ---- Utilization of the free area
    free = die_width * (bottom_row[3] - bottom_row[1]) + die_width * (north[3] - north[1])
    free -= (halo_box[2] - halo_box[0]) * (halo_box[3] - halo_box[1])
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                    for c in cells if not NOT_CELLS.match(c["master"]))
    utilization = 100.0 * cell_area / (free / dbu / dbu)
    target = args.placed_target if args.stage == "placed" and args.placed_target else UTILIZATION_TARGET[args.stage]
    low = target - UTILIZATION_TOLERANCE
    high = target + UTILIZATION_TOLERANCE
    rule(low <= utilization <= high,
         f"utilization {utilization:.1f}% of the free area ({cell_area:.0f} of {free / dbu / dbu:.0f} um2 in the"
         f" bottom row and the north region less the macro and its halo, {args.stage} band {low:.1f} to"
         f" {high:.1f}%)")

    check_pins(rule, pins, die, dac)
    check_layers(rule, limits, layers, supply_layers, signal_layers)


def inside_box(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def check_chains(rule, nets, net_of, driver_of, by_name, bottom_row, north, box):
    """Traces each top chain back from its scan_out port: bottom-row flops, a
    lock-up latch, chain c up through u_pg0 .. u_pg3, north-region flops, a
    lock-up latch, and chain c + 4 down through u_pg3 .. u_pg0."""
    stitched = set()
    for chain in range(TOP_CHAINS):
        steps, fault = [], None
        net = net_of.get(("PIN", f"scan_out[{chain}]"))
        while fault is None:
            if net is None:
                fault = "open"
                break
            if ("PIN", f"scan_in[{chain}]") in nets.get(net, []):
                break
            if net not in driver_of:
                fault = f"net {net} has no driver"
                break
            inst, pin = driver_of[net]
            master = by_name[inst]["master"]
            if master == PARTITION and pin.startswith("scan_out["):
                steps.append(f"{inst}.{pin[len('scan_out['):-1]}")
                net = net_of.get((inst, "scan_in" + pin[len("scan_out"):]))
            elif SCAN_FLOP.match(master):
                region = "bottom" if inside_box(box(by_name[inst]), bottom_row) else \
                    "north" if inside_box(box(by_name[inst]), north) else "elsewhere"
                if not steps or steps[-1] != region:
                    steps.append(region)
                stitched.add(inst)
                net = net_of.get((inst, "SCD"))
            elif LATCH.match(master):
                steps.append("latch")
                net = net_of.get((inst, "D"))
            elif PASS_CELL.match(master) or INVERTER.match(master):
                net = net_of.get((inst, "A"))
            else:
                fault = f"runs into {master} {inst} pin {pin}"
        steps.reverse()
        planned = ["bottom", "latch"] + [f"{name}.{chain}" for name in PARTITION_NAMES] + ["north", "latch"] + \
                  [f"{name}.{chain + 4}" for name in reversed(PARTITION_NAMES)]
        rule(fault is None and steps == planned,
             f"chain {chain} from scan_in[{chain}] to scan_out[{chain}]: "
             + (fault if fault else " ".join(steps)))
    flops = {name for name, c in by_name.items() if SCAN_FLOP.match(c["master"])}
    missing = sorted(flops - stitched)
    rule(not missing, f"{len(stitched)} of {len(flops)} scan flops of the top on the chains"
         + (f", such as {missing[0]} on none" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF with cell and block sizes (repeat)")
    parser.add_argument("--limits", required=True, help="the top's limits TOML")
    parser.add_argument("--settings", required=True,
                        help="the flow's settings, holding 'set signal_layers MIN-MAX'")
    parser.add_argument("--channel-max", type=float, default=40.0)
    parser.add_argument("--halo", type=float, default=15.0)
    parser.add_argument("--dac-row", type=float, default=315.0)
    parser.add_argument("--placed-target", type=float,
                        help="placed utilization target in percent, for a build whose growth differs")
    parser.add_argument("--stage", choices=sorted(UTILIZATION_TARGET), required=True,
                        help="placed or routed, which sets the utilization band")
    parser.add_argument("--floorplan", choices=["strip", "north"], default="strip",
                        help="strip: input region and DAC row; north: bottom row and north region")
    args = parser.parse_args()

    failures = []

    def rule(ok, message):
        print(("ok    " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)

    try:
        sizes = read_lef_sizes(args.lef)
        dbu, die, components, pins, blockages, supply_layers, signal_layers = read_def(args.def_file)
        limits = tomllib.loads(Path(args.limits).read_text())
        layers = re.search(r"^\s*set\s+signal_layers\s+(\S+)-(\S+)", Path(args.settings).read_text(), re.M)
        if not layers:
            raise AttributeError(f"no signal_layers in {args.settings}")
    except (OSError, AttributeError, DefError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        return 1

    um = lambda value: value / dbu
    die_x1, die_y1, die_x2, die_y2 = die
    die_width = die_x2 - die_x1
    site = round(0.48 * dbu)

    def box(component):
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"],
                component["x"] + round(width * dbu), component["y"] + round(height * dbu))

    missing = sorted({c["master"] for c in components if c["master"] not in sizes})
    if missing:
        print(f"FAIL  no LEF size for {', '.join(missing)}")
        return 1

    if args.floorplan == "north":
        check_north(rule, args, dbu, die, components, pins, blockages, sizes, limits, layers,
                    supply_layers, signal_layers)
        print(f"{len(failures)} failed" if failures else "floorplan rules met")
        return 1 if failures else 0

    # ---- Partitions
    parts = {c["name"]: c for c in components if c["master"] == PARTITION}
    rule(sorted(parts) == PARTITION_NAMES,
         f"four {PARTITION} instances named u_pg0..u_pg3 (found {', '.join(sorted(parts)) or 'none'})")
    if sorted(parts) != PARTITION_NAMES or any(p["x"] is None for p in parts.values()):
        rule(False, "partitions placed")
        return 1
    stack = [box(parts[name]) for name in PARTITION_NAMES]
    for name, (x1, y1, x2, y2) in zip(PARTITION_NAMES, stack):
        rule(x1 == die_x1 and x2 >= die_x2 - site,
             f"{name} spans the strip ({um(x1):.2f} .. {um(x2):.2f} of {um(die_x2):.2f} um)")
        rule(parts[name]["orient"] == "N", f"{name} in N (is {parts[name]['orient']})")
        rule(parts[name]["status"] in ("FIXED", "FIRM"), f"{name} fixed ({parts[name]['status']})")
    rule(all(a[3] <= b[1] for a, b in zip(stack, stack[1:])),
         "u_pg0 .. u_pg3 stacked bottom to top without overlap")

    # ---- DAC macro
    dacs = [c for c in components if c["master"] == DAC]
    rule(len(dacs) == 1, f"one {DAC} instance (found {len(dacs)})")
    if len(dacs) != 1 or dacs[0]["x"] is None:
        return 1
    dac = box(dacs[0])
    halo = round(args.halo * dbu)
    rule(dac[3] == die_y2, f"{dacs[0]['name']} abuts the top edge ({um(die_y2 - dac[3]):.3f} um gap)")
    rule(dacs[0]["orient"] == "N", f"{dacs[0]['name']} in N (is {dacs[0]['orient']})")
    rule(dac[0] - halo >= die_x1 and dac[2] + halo <= die_x2,
         f"{dacs[0]['name']} halo of {args.halo:g} um inside the die")
    halo_box = (max(die_x1, dac[0] - halo), max(die_y1, dac[1] - halo),
                min(die_x2, dac[2] + halo), die_y2)
    rule(covered((halo_box[1], halo_box[3], halo_box[0], halo_box[2]), blockages),
         f"{dacs[0]['name']} halo covered by placement blockages")
    dac_row = die_y2 - halo_box[1]
    rule(abs(dac_row - round(args.dac_row * dbu)) <= 5,
         f"DAC row {um(dac_row):.2f} um tall (target {args.dac_row:g})")
    grid = 5
    for component in list(parts.values()) + dacs:
        rule(component["x"] % grid == 0 and component["y"] % grid == 0,
             f"{component['name']} on the manufacturing grid")

    # ---- Channels
    # Below u_pg0 the channel is the full-width blockage that ends at its
    # bottom edge, above u_pg3 the gap up to the DAC macro halo.
    channels = []
    below = [b for b in blockages if b[3] == stack[0][1] and b[0] <= die_x1 and b[2] >= die_x2 - site]
    rule(len(below) == 1, "blocked channel under u_pg0")
    if below:
        channels.append(("input region / u_pg0", below[0][1], below[0][3]))
    for k in range(3):
        channels.append((f"u_pg{k} / u_pg{k + 1}", stack[k][3], stack[k + 1][1]))
    channels.append(("u_pg3 / DAC row", stack[3][3], halo_box[1]))
    for name, y1, y2 in channels:
        height = um(y2 - y1)
        rule(0 < height <= args.channel_max, f"channel {name} {height:.2f} um (at most {args.channel_max:g})")
        rule(covered((y1, y2, die_x1, die_x2), blockages), f"channel {name} covered by placement blockages")

    # ---- Cells
    keepouts = [("partition", b) for b in stack]
    keepouts += [("channel", (die_x1, y1, die_x2, y2)) for _, y1, y2 in channels]
    keepouts += [("halo", halo_box)]
    cells = [c for c in components if c["master"] not in (PARTITION, DAC)]
    placed = [c for c in cells if c["x"] is not None]
    intruders = []
    for cell in placed:
        cell_box = box(cell)
        for kind, keepout in keepouts:
            if overlap(cell_box, keepout):
                intruders.append(f"{cell['name']} in {kind}")
                break
        else:
            if not (die_x1 <= cell_box[0] and cell_box[2] <= die_x2
                    and die_y1 <= cell_box[1] and cell_box[3] <= die_y2):
                intruders.append(f"{cell['name']} outside the die")
    rule(not intruders, "no cell in partitions, channels or halo"
         + ("" if not intruders else ": " + ", ".join(intruders[:5])))
    rule(len(placed) == len(cells), f"{len(placed)} of {len(cells)} cells placed")

    # ---- Utilization of the free area
    free = die_width * (die_y2 - die_y1)
    free -= sum(die_width * (b[3] - b[1]) for b in stack)
    free -= sum(die_width * (y2 - y1) for _, y1, y2 in channels)
    free -= (halo_box[2] - halo_box[0]) * (halo_box[3] - halo_box[1])
    # Fillers and decaps only fill the rows, so they are left out. Every other
    # standard cell counts, tie cells and antenna diodes included.
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                    for c in cells if not NOT_CELLS.match(c["master"]))
    utilization = 100.0 * cell_area / (free / dbu / dbu)
    target = args.placed_target if args.stage == "placed" and args.placed_target else UTILIZATION_TARGET[args.stage]
    low = target - UTILIZATION_TOLERANCE
    high = target + UTILIZATION_TOLERANCE
    rule(low <= utilization <= high,
         f"utilization {utilization:.1f}% of the free area ({cell_area:.0f} of {free / dbu / dbu:.0f} um2,"
         f" {args.stage} band {low:.1f} to {high:.1f}%)")

    check_pins(rule, pins, die, dac)
    check_layers(rule, limits, layers, supply_layers, signal_layers)

    print(f"{len(failures)} failed" if failures else "floorplan rules met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
