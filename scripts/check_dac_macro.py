#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_dac_macro.py   DAC macro keep-out, supply straps, EM and IR
# ---------------------------------------------------------------------------
"""Hold the routed top to the DAC macro's keep-out and supply rules."""

import argparse
import csv
import re
import sys
from pathlib import Path

MASTER = "dacser"
PARTITION = "pathgroup"
RAILS = {"VDD": "POWER", "VSS": "GROUND"}
ANALOG = {"AVDD": "POWER", "AVSS": "GROUND"}
KEEPOUT_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "TopMetal2")
STRAP_LAYER = "TopMetal1"
GRID_LAYER = "TopMetal2"
GRID_CUT = "TopVia2"
MIN_CUTS = 4

# In the north floorplan the straps land among the north region's logic, on
# a pair of stripes in a band just below the halo, and the top's IR share is
# split between the straps with their cuts and the grid beneath the landing.
LANDING_BAND = 15.0
CHANNEL = 15.0
STRAP_SHARE = 6.0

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


class InputError(Exception):
    pass


# ---- Geometry
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def covered(rect, boxes):
    """True when rect lies inside the union of boxes."""
    xs = sorted({rect[0], rect[2], *[v for b in boxes for v in (b[0], b[2]) if rect[0] < v < rect[2]]})
    ys = sorted({rect[1], rect[3], *[v for b in boxes for v in (b[1], b[3]) if rect[1] < v < rect[3]]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                return False
    return True


def join_upright(rects):
    """Join upright rects of one width that meet end to end."""
    joined = []
    for rect in sorted(rects, key=lambda r: (r[0], r[2], r[1])):
        last = joined[-1] if joined else None
        if last and last[0] == rect[0] and last[2] == rect[2] and rect[1] <= last[3]:
            joined[-1] = (last[0], last[1], last[2], max(last[3], rect[3]))
        else:
            joined.append(rect)
    return joined


def place_rect(rect, orient, origin, size):
    """LEF rect of a master placed at origin (lower left of its box) in orient."""
    turn = ROTATE[orient]
    corners = [turn(0, 0), turn(size[0], size[1])]
    shift_x = origin[0] - min(c[0] for c in corners)
    shift_y = origin[1] - min(c[1] for c in corners)
    ax, ay = turn(rect[0], rect[1])
    bx, by = turn(rect[2], rect[3])
    return (min(ax, bx) + shift_x, min(ay, by) + shift_y, max(ax, bx) + shift_x, max(ay, by) + shift_y)


# ---- LEF
def lef_statements(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    return [s.split() for s in text.replace(";", " ;\n").split("\n")]


def read_tech_lef(path, dbu):
    """Layers (type, width, DC limit, sheet resistance) and fixed vias."""
    layers, vias = {}, {}
    layer = via = None
    via_layer = None
    for words in lef_statements(path):
        if not words:
            continue
        key = words[0].upper()
        if key == "LAYER" and via is None and layer is None and len(words) == 2:
            layer = {"name": words[1], "type": None, "width": None, "dc": None, "rpersq": None}
            layers[words[1]] = layer
        elif key == "VIA" and layer is None and via is None and len(words) >= 2:
            via = {"name": words[1], "shapes": []}
        elif key == "END" and len(words) >= 2:
            if layer is not None and words[1] == layer["name"]:
                layer = None
            elif via is not None and words[1] == via["name"]:
                vias[via["name"]] = via["shapes"]
                via = None
        elif layer is not None:
            if key == "TYPE":
                layer["type"] = words[1].upper()
            elif key == "WIDTH" and len(words) == 3:
                layer["width"] = round(float(words[1]) * dbu)
            elif key == "RESISTANCE" and len(words) >= 3 and words[1].upper() == "RPERSQ":
                layer["rpersq"] = float(words[2])
            elif key == "RESISTANCE" and len(words) == 3:
                layer["resistance"] = float(words[1])
            elif key == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1].upper() != "AVERAGE":
                    raise InputError(f"{path}: layer {layer['name']} has a DC current table, not one value")
                layer["dc"] = float(words[2])
        elif via is not None:
            if key == "LAYER":
                via_layer = words[1]
            elif key == "RECT":
                x1, y1, x2, y2 = (round(float(v) * dbu) for v in words[1:5])
                via["shapes"].append((via_layer, (x1, y1, x2, y2)))
    return layers, vias


def read_macro_lef(paths, dbu):
    """Sizes of every master, and pins and obstructions of each MACRO."""
    masters = {}
    for path in paths:
        macro = pin = None
        in_obs = False
        layer = None
        for words in lef_statements(path):
            if not words:
                continue
            key = words[0].upper()
            if key == "MACRO":
                macro = {"size": None, "pins": {}, "obs": []}
                masters[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif key == "END" and len(words) >= 2 and words[1] == name:
                macro = None
            elif key == "END" and pin is not None and len(words) >= 2 and words[1] == pin["name"]:
                pin = None
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif key == "SIZE":
                macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif key == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                in_obs = True
            elif key == "USE" and pin is not None:
                pin["use"] = words[1].upper()
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and (pin is not None or in_obs):
                values = [w for w in words[1:] if w not in (";",)]
                if values[0].upper() == "MASK":
                    values = values[2:]
                rect = tuple(round(float(v) * dbu) for v in values[:4])
                (pin["rects"] if pin is not None else macro["obs"]).append((layer, rect))
    return masters


# ---- DEF
def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise InputError(f"no {name} section in the DEF")
    return match.group(1)


def def_entries(body):
    """Statements of a DEF section, split at '- ' starting an entry."""
    body = body.replace("(", " ( ").replace(")", " ) ")
    for entry in re.split(r"(?:^|\n)\s*-\s+", body):
        words = entry.split()
        if words and words[-1] == ";":
            words.pop()
        if words:
            yield words


def generated_via(params):
    """Shapes of a DEF via built from a via rule's parameters."""
    cut_w, cut_h = params["CUTSIZE"]
    space_x, space_y = params["CUTSPACING"]
    bottom, cut, top = params["LAYERS"]
    enc = params["ENCLOSURE"]
    rows, cols = params.get("ROWCOL", (1, 1))
    ox, oy = params.get("ORIGIN", (0, 0))
    offsets = params.get("OFFSET", (0, 0, 0, 0))
    width = cols * cut_w + (cols - 1) * space_x
    height = rows * cut_h + (rows - 1) * space_y
    shapes = []
    for row in range(rows):
        for col in range(cols):
            x1 = ox - width // 2 + col * (cut_w + space_x)
            y1 = oy - height // 2 + row * (cut_h + space_y)
            shapes.append((cut, (x1, y1, x1 + cut_w, y1 + cut_h)))
    for layer, ex, ey, dx, dy in ((bottom, enc[0], enc[1], offsets[0], offsets[1]),
                                  (top, enc[2], enc[3], offsets[2], offsets[3])):
        shapes.append((layer, (ox + dx - width // 2 - ex, oy + dy - height // 2 - ey,
                               ox + dx + width // 2 + ex, oy + dy + height // 2 + ey)))
    return shapes


def read_def_vias(text):
    vias = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.S | re.M)
    if not match:
        return vias
    for words in def_entries(match.group(1)):
        name, shapes, params = words[0], [], {}
        index = 1
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                x1, y1, x2, y2 = (int(v) for v in words[index + 3:index + 11] if v not in "()")
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 11
            elif key == "LAYERS":
                params[key] = words[index + 2:index + 5]
                index += 5
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                params[key] = (int(words[index + 2]), int(words[index + 3]))
                index += 4
            elif key in ("ENCLOSURE", "OFFSET"):
                params[key] = tuple(int(v) for v in words[index + 2:index + 6])
                index += 6
            else:
                index += 2
        if "PATTERN" in words:
            raise InputError(f"via {name} has a cut pattern, which this check does not read")
        vias[name] = shapes if shapes else generated_via(params)
    return vias


def via_layers(shapes, layers):
    return [layer for layer, _ in shapes if layers.get(layer, {}).get("type") == "ROUTING"]


def wire_shapes(words, index, special, widths, vias, layers, net):
    """Shapes of one net's routing, read from words[index:]."""
    shapes = []
    layer, width, last, points = None, 0, None, []

    def flush():
        half = width // 2
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            ext1 = e1 if e1 is not None else (0 if special else half)
            ext2 = e2 if e2 is not None else (0 if special else half)
            if (x1, y1) > (x2, y2):
                x1, y1, ext1, x2, y2, ext2 = x2, y2, ext2, x1, y1, ext1
            if x1 == x2:
                shapes.append((layer, (x1 - half, y1 - ext1, x1 + half, y2 + ext2), "wire"))
            elif y1 == y2:
                shapes.append((layer, (x1 - ext1, y1 - half, x2 + ext2, y1 + half), "wire"))
            else:
                raise InputError(f"net {net}: diagonal wire on {layer}")
        points.clear()

    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            flush()
            last = None
            layer = words[index + 1]
            index += 2
            if special:
                width = int(words[index])
                index += 1
            else:
                width = widths.get(layer, 0)
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y, int(values[2]) if len(values) > 2 else None))
            last = (x, y)
            index = close + 1
        elif word == "RECT" and last is not None and words[index + 1] == "(":
            dx1, dy1, dx2, dy2 = (int(v) for v in words[index + 2:index + 6])
            shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), "patch"))
            index += 7
        elif word == "VIRTUAL":
            flush()
            last = (int(words[index + 2]), int(words[index + 3]))
            index += 5
        elif word in vias and last is not None:
            turn = ROTATE["N"]
            if index + 1 < len(words) and words[index + 1] in ROTATE:
                turn = ROTATE[words[index + 1]]
                index += 1
            steps = (1, 1, 0, 0)
            if index + 1 < len(words) and words[index + 1] == "DO":
                steps = tuple(int(words[index + k]) for k in (2, 4, 6, 7))
                index += 7
            for i in range(steps[0]):
                for j in range(steps[1]):
                    x0, y0 = last[0] + i * steps[2], last[1] + j * steps[3]
                    for cut_layer, (x1, y1, x2, y2) in vias[word]:
                        ax, ay = turn(x1, y1)
                        bx, by = turn(x2, y2)
                        shapes.append((cut_layer, (x0 + min(ax, bx), y0 + min(ay, by),
                                                   x0 + max(ax, bx), y0 + max(ay, by)), "via " + word))
            # The path goes on from the via on its other layer.
            flush()
            points.append((last[0], last[1], None))
            other = [name for name in via_layers(vias[word], layers) if name != layer]
            if other:
                layer = other[0]
                if not special:
                    width = widths.get(layer, 0)
            index += 1
        elif word == "+":
            flush()
            key = words[index + 1] if index + 1 < len(words) else ""
            if key in ("ROUTED", "FIXED", "COVER"):
                index += 1
            elif key == "RECT":
                values = [int(v) for v in words[index + 3:index + 11] if v not in "()"]
                x1, y1, x2, y2 = values[:4]
                shapes.append((words[index + 2], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "patch"))
                index += 11
            elif key == "VIA":
                name = words[index + 2]
                index += 3
                if words[index] in ROTATE:
                    index += 1
                while index < len(words) and words[index] == "(":
                    x0, y0 = int(words[index + 1]), int(words[index + 2])
                    for cut_layer, (x1, y1, x2, y2) in vias[name]:
                        shapes.append((cut_layer, (x0 + x1, y0 + y1, x0 + x2, y0 + y2), "via " + name))
                    index += 4
            elif key in ("POLYGON", "NOSHIELD", "SHIELD"):
                raise InputError(f"net {net}: {key} routing is not read")
            else:
                index += 2
        else:
            index += 1
    flush()
    return shapes


def read_nets(body, special, widths, ndr_widths, vias, layers):
    """Connections and routed shapes of every net of a NETS or SPECIALNETS section."""
    nets = {}
    for words in def_entries(body):
        name = words[0]
        conns, index = [], 1
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            conns.append(tuple(words[index + 1:index + 3]))
            index = close + 1
        use = "SIGNAL"
        if "USE" in words:
            use = words[words.index("USE") + 1]
        layer_widths = widths
        if "NONDEFAULTRULE" in words:
            layer_widths = ndr_widths.get(words[words.index("NONDEFAULTRULE") + 1], widths)
        shapes = wire_shapes(words, index, special, layer_widths, vias, layers, name)
        net = nets.setdefault(name, {"conns": [], "shapes": [], "use": use})
        net["conns"] += conns
        net["shapes"] += shapes
    return nets


def read_def(path, tech_path, lef_paths):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    layers, lef_vias = read_tech_lef(tech_path, dbu)
    masters = read_macro_lef(lef_paths, dbu)
    via_shapes = dict(lef_vias)
    via_shapes.update(read_def_vias(text))
    widths = {name: layer["width"] for name, layer in layers.items() if layer["width"]}

    ndr_widths = {}
    match = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END\s+NONDEFAULTRULES", text, re.S | re.M)
    if match:
        for words in def_entries(match.group(1)):
            rule = dict(widths)
            for k in range(len(words) - 3):
                if words[k] == "LAYER" and words[k + 2] == "WIDTH":
                    rule[words[k + 1]] = int(words[k + 3])
            ndr_widths[words[0]] = rule

    components = []
    for words in def_entries(def_section(text, "COMPONENTS")):
        status = next((w for w in words if w in ("PLACED", "FIXED", "FIRM", "COVER")), None)
        entry = {"name": words[0].replace("\\", ""), "master": words[1], "status": status or "UNPLACED"}
        if status:
            at = words.index(status)
            entry["origin"] = (int(words[at + 2]), int(words[at + 3]))
            entry["orient"] = words[at + 5]
        components.append(entry)

    pins = []
    for words in def_entries(def_section(text, "PINS")):
        entry = {"name": words[0], "net": None, "use": "SIGNAL", "rects": []}
        origin, orient, local = (0, 0), "N", []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                start = words.index("(", index)
                values = [int(v) for v in words[start:start + 8] if v not in "()"]
                local.append((words[index + 1], tuple(values)))
                index = start + 7
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                origin = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
            elif word == "PORT" and local:
                entry["rects"] += place_pin(local, origin, orient)
                local, origin, orient = [], (0, 0), "N"
            index += 1
        entry["rects"] += place_pin(local, origin, orient)
        pins.append(entry)

    nets = read_nets(def_section(text, "NETS"), False, widths, ndr_widths, via_shapes, layers)
    special = read_nets(def_section(text, "SPECIALNETS"), True, widths, ndr_widths, via_shapes, layers)
    return dbu, layers, masters, components, pins, nets, special


def place_pin(local, origin, orient):
    turn = ROTATE[orient]
    placed = []
    for layer, (x1, y1, x2, y2) in local:
        ax, ay = turn(x1, y1)
        bx, by = turn(x2, y2)
        placed.append((layer, (origin[0] + min(ax, bx), origin[1] + min(ay, by),
                               origin[0] + max(ax, bx), origin[1] + max(ay, by))))
    return placed


# ---- Sign-off's IR files
def read_currents(path, dbu):
    """Resistors of one net as (layer0, point0, layer1, point1, amperes)."""
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [h.strip() for h in next(reader)]
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if header != expected:
            raise InputError(f"{path}: unexpected header {header}")
        for row in reader:
            rows.append((row[0], (round(float(row[1]) * dbu), round(float(row[2]) * dbu)),
                         row[3], (round(float(row[4]) * dbu), round(float(row[5]) * dbu)),
                         abs(float(row[6]))))
    return rows


def read_voltages(path, instance):
    """Voltages of one instance's terminals as {terminal: [volts]}."""
    found = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [h.strip() for h in next(reader)]
        if header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            raise InputError(f"{path}: unexpected header {header}")
        for row in reader:
            if row[0].replace("\\", "") == instance:
                found.setdefault(row[1], []).append(float(row[-1]))
    return found


def contains(rect, point):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def worst_cut(resistors, cuts):
    """Largest current of one cut, from the via resistors of a strap.

    The grid analysis may lump neighbouring cuts into one resistor. Each cut
    then takes an equal part of the resistor nearest to it, and resistors
    sharing a nearest cut add up on that cut."""
    def middle(r):
        return ((r[1][0] + r[3][0]) / 2, (r[1][1] + r[3][1]) / 2)

    def nearest(point, candidates, centre):
        return min(range(len(candidates)), key=lambda k: (centre(candidates[k])[0] - point[0]) ** 2
                   + (centre(candidates[k])[1] - point[1]) ** 2)

    cut_centre = lambda c: ((c[0] + c[2]) / 2, (c[1] + c[3]) / 2)
    if len(resistors) >= len(cuts):
        per_cut = [0.0] * len(cuts)
        for r in resistors:
            per_cut[nearest(middle(r), cuts, cut_centre)] += r[4]
        return max(per_cut)
    shares = [0] * len(resistors)
    for cut in cuts:
        shares[nearest(cut_centre(cut), resistors, middle)] += 1
    return max(r[4] / max(share, 1) for r, share in zip(resistors, shares))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True,
                        help="cell and block LEF (repeat); one of them holds the macro")
    parser.add_argument("--ir", required=True,
                        help="sign-off's ir folder of the top, with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--halo", type=float, default=15.0, help="placement halo, um")
    parser.add_argument("--current", type=float, default=20.0, help="macro supply current, mA")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage, V")
    parser.add_argument("--ir-limit", type=float, default=1.5,
                        help="the top's share of the static drop, percent of the supply")
    parser.add_argument("--floorplan", choices=["strip", "north"], default="strip",
                        help="north: straps land in a band of the north region, with their own IR share")
    args = parser.parse_args()

    failures = []

    def rule(ok, message):
        print(("ok    " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)
        return ok

    def note(message):
        print("      " + message)

    try:
        dbu, layers, masters, components, pins, nets, special = read_def(args.def_file, args.tech_lef, args.lef)
    except (OSError, InputError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  cannot read the layout: {error}")
        return 1

    um = lambda value: value / dbu
    box_text = lambda r: f"({um(r[0]):.2f} {um(r[1]):.2f}) ({um(r[2]):.2f} {um(r[3]):.2f})"

    # ---- Macro
    if MASTER not in masters:
        print(f"FAIL  no LEF of {MASTER}")
        return 1
    lef = masters[MASTER]
    placed = [c for c in components if c["master"] == MASTER]
    if not rule(len(placed) == 1 and placed[0]["status"] in ("PLACED", "FIXED", "FIRM"),
                f"one placed instance of {MASTER} (found {len(placed)})"):
        return 1
    macro = placed[0]
    name = macro["name"]
    width, height = lef["size"]
    if macro["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    body = (macro["origin"][0], macro["origin"][1], macro["origin"][0] + width, macro["origin"][1] + height)
    halo = round(args.halo * dbu)
    keepout = (body[0] - halo, body[1] - halo, body[2] + halo, body[3] + halo)
    note(f"{name} ({MASTER}) {macro['orient']} at {box_text(body)}, halo {args.halo:g} um")

    def macro_pin(pin_name):
        return [(layer, place_rect(rect, macro["orient"], macro["origin"], lef["size"]))
                for layer, rect in lef["pins"][pin_name]["rects"]]

    # ---- Keep-out: cells
    missing = sorted({c["master"] for c in components if c["master"] not in masters})
    rule(not missing, f"LEF sizes of every master{' (none for ' + ', '.join(missing) + ')' if missing else ''}")
    intruders = []
    for component in components:
        if component is macro or component["master"] not in masters:
            continue
        if component["status"] == "UNPLACED":
            intruders.append(f"{component['name']} unplaced")
            continue
        size = masters[component["master"]]["size"]
        cell = place_rect((0, 0, size[0], size[1]), component["orient"], component["origin"], size)
        if overlaps(cell, keepout):
            intruders.append(f"{component['name']} ({component['master']}) at {box_text(cell)}")
    rule(not intruders, f"no instance in the macro or its halo ({len(intruders)} found)")
    for text in intruders[:10]:
        note(text)

    # ---- Keep-out: routing over the macro
    # The abstract leaves openings in its obstructions only where its pins
    # are reached. A shape there on a net of such a pin is pin access; any
    # other shape over the body, and any TopMetal2 at all, is a miss.
    obstructions = [(layer, place_rect(rect, macro["orient"], macro["origin"], lef["size"]))
                    for layer, rect in lef["obs"]]
    pin_layers = {}
    for net_name, net in list(nets.items()) + list(special.items()):
        for instance, pin_name in net["conns"]:
            if instance in (name, "*") and pin_name in lef["pins"]:
                pin_layers.setdefault(net_name, set()).update(l for l, _ in lef["pins"][pin_name]["rects"])

    def pin_access(net_name, layer, rect):
        if layer == GRID_LAYER or layer not in pin_layers.get(net_name, ()):
            return False
        part = clip(rect, body)
        return not any(l == layer and overlaps(part, r) for l, r in obstructions)

    over = {layer: [] for layer in KEEPOUT_LAYERS}
    access = 0
    for net_name, net in list(nets.items()) + list(special.items()):
        for layer, rect, kind in net["shapes"]:
            if layer not in over or not overlaps(rect, body):
                continue
            if pin_access(net_name, layer, rect):
                access += 1
                continue
            over[layer].append(f"{net_name} {kind} {box_text(rect)}")
    for layer in KEEPOUT_LAYERS:
        rule(not over[layer], f"no {layer} of the block over the macro ({len(over[layer])} shapes)")
        for text in over[layer][:5]:
            note(text)
    note(f"{access} shapes reach the macro's pins through the abstract's openings")

    pin_over = []
    for pin in pins:
        for layer, rect in pin["rects"]:
            if layer not in KEEPOUT_LAYERS or not overlaps(rect, body):
                continue
            if pin_access(pin["net"], layer, rect):
                continue
            own = [r for l, r in macro_pin(pin["name"]) if l == layer] if pin["name"] in lef["pins"] else []
            if layer == GRID_LAYER and pin["net"] in ANALOG and own and covered(clip(rect, body), own):
                continue
            pin_over.append(f"{pin['name']} {layer} {box_text(rect)}")
    rule(not pin_over, f"no block pin over the macro other than its analog supply and pin access "
                       f"({len(pin_over)} found)")
    for text in pin_over[:5]:
        note(text)

    # ---- Supply connections
    def on_net(pin_name, net_name, use):
        holders = sorted({n for n, net in list(nets.items()) + list(special.items())
                          if (name, pin_name) in net["conns"] or ("*", pin_name) in net["conns"]})
        net = special.get(net_name) or nets.get(net_name)
        ok = holders == [net_name] and net is not None and net["use"] == use
        return rule(ok, f"{name}/{pin_name} on net {net_name} ({use}) (found on {', '.join(holders) or 'none'})")

    for pin_name, use in {**RAILS, **ANALOG}.items():
        if not rule(pin_name in lef["pins"] and lef["pins"][pin_name]["use"] == use,
                    f"{MASTER} has a {use} pin {pin_name}"):
            continue
        on_net(pin_name, pin_name, use)

    for rail in RAILS:
        fed = [p for p in pins if p["net"] == rail and p["rects"]]
        rule(bool(fed), f"net {rail} has block pins ({sum(len(p['rects']) for p in fed)} shapes)")
    for pin_name in ANALOG:
        shapes = [r for l, r in macro_pin(pin_name) if l == GRID_LAYER]
        block = [r for p in pins if p["net"] == pin_name for l, r in p["rects"] if l == GRID_LAYER]
        ok = bool(shapes) and all(covered(shape, block) for shape in shapes)
        rule(ok, f"{pin_name} brought out as a {GRID_LAYER} block pin over the macro's pin "
                 f"({len(shapes)} pin shapes, {len(block)} block pin shapes)")

    # ---- Straps and their cuts
    straps = {}
    for rail in RAILS:
        net = special.get(rail, {"shapes": []})
        wires = join_upright([r for l, r, k in net["shapes"] if l == STRAP_LAYER and k == "wire"])
        grid = [r for l, r, k in net["shapes"] if l == GRID_LAYER and k == "wire"]
        cuts = [r for l, r, k in net["shapes"] if l == GRID_CUT]
        pin_shapes = [r for l, r in macro_pin(rail) if l == STRAP_LAYER] if rail in lef["pins"] else []
        rule(bool(pin_shapes), f"{name}/{rail} has {STRAP_LAYER} shapes ({len(pin_shapes)})")
        straps[rail] = []
        for shape in pin_shapes:
            found = [w for w in wires if overlaps(w, shape) and w[1] < keepout[1]]
            centre = um(shape[0] + shape[2]) / 2
            if not rule(bool(found), f"{rail} pin at x {centre:.2f} um strapped south past the halo"):
                continue
            for wire in found:
                own = [c for c in cuts if inside(c, wire)]
                landed = [c for c in own if any(inside(c, g) for g in grid)]
                stripes = [g for g in grid if any(inside(c, g) for c in landed)]
                below = all(c[3] <= keepout[1] for c in landed)
                landing = sum(s[1] + s[3] for s in stripes) / (2 * len(stripes)) if stripes else wire[1]
                length = um(shape[1] - landing)
                straps[rail].append({"wire": wire, "cuts": landed, "stripes": stripes, "length": length})
                note(f"{rail} strap {box_text(wire)}: {um(wire[2] - wire[0]):.2f} um wide, "
                     f"{length:.1f} um from pin to stripe, {len(landed)} {GRID_CUT} cuts on "
                     f"{len(stripes)} {GRID_LAYER} stripe(s)")
                rule(below and bool(landed), f"{rail} strap lands on {GRID_LAYER} below the halo")
        total = sum(len(s["cuts"]) for s in straps[rail])
        rule(total >= MIN_CUTS,
             f"{rail} joined to the {GRID_LAYER} grid by at least {MIN_CUTS} {GRID_CUT} cuts ({total})")

    # ---- Landing band in the north region
    if args.floorplan == "north":
        band = (keepout[1] - round(LANDING_BAND * dbu), keepout[1])
        blocks = [c for c in components if c["master"] == PARTITION and c.get("origin")]
        region = max((c["origin"][1] + masters[c["master"]]["size"][1] for c in blocks), default=None)
        if rule(region is not None, f"partitions found below the north region ({len(blocks)})"):
            region += round(CHANNEL * dbu)
            rule(band[0] >= region, f"landing band y {um(band[0]):.2f} .. {um(band[1]):.2f} um inside the north "
                                    f"region (from y {um(region):.2f} um)")
        for rail in RAILS:
            stripes = []
            for strap in straps[rail]:
                stripes += [s for s in strap["stripes"] if s not in stripes]
            inside_band = [s for s in stripes if band[0] <= s[1] and s[3] <= band[1]]
            rule(len(stripes) == 1 and inside_band == stripes,
                 f"{rail} straps land on one {GRID_LAYER} stripe in the {LANDING_BAND:g} um band below the halo "
                 f"({', '.join(f'y {um(s[1]):.2f} .. {um(s[3]):.2f}' for s in stripes) or 'none'})")

    # ---- Electromigration
    limit_wire = layers[STRAP_LAYER]["dc"]
    limit_cut = layers[GRID_CUT]["dc"]
    limit_grid = layers[GRID_LAYER]["dc"]
    note(f"DC limits: {STRAP_LAYER} {limit_wire:g} mA/um, {GRID_CUT} {limit_cut:g} mA per cut, "
         f"{GRID_LAYER} {limit_grid:g} mA/um")
    ir = Path(args.ir)
    carried = {}
    for rail in RAILS:
        path = ir / f"{rail}.current.csv"
        resistors = None
        if path.is_file():
            try:
                resistors = read_currents(path, dbu)
            except (OSError, InputError, ValueError, IndexError) as error:
                rule(False, f"read {path}: {error}")
                continue
            note(f"{rail}: currents from {path}")
        else:
            # Without sign-off's currents each strap is judged at the whole
            # macro current, as if the other strap of its rail were open.
            note(f"{rail}: no {path}, so each strap is judged at the whole {args.current:g} mA")
        via_total = 0.0
        stripes = []
        for strap in straps[rail]:
            wire = strap["wire"]
            span = um(min(wire[2] - wire[0], wire[3] - wire[1]))
            where = f"{rail} strap at x {um(wire[0] + wire[2]) / 2:.2f} um"
            stripes += [s for s in strap["stripes"] if s not in stripes]
            if resistors is None:
                strap_ma = args.current
                cut_ma = args.current / max(len(strap["cuts"]), 1)
            else:
                segments = [r[4] for r in resistors if r[0] == STRAP_LAYER and r[2] == STRAP_LAYER
                            and contains(wire, r[1]) and contains(wire, r[3])]
                through = [r for r in resistors
                           if (r[0], r[2]) in ((STRAP_LAYER, GRID_LAYER), (GRID_LAYER, STRAP_LAYER))
                           and contains(wire, r[1] if r[0] == STRAP_LAYER else r[3])
                           and any(contains(g, r[3] if r[0] == STRAP_LAYER else r[1]) for g in strap["stripes"])]
                if not rule(bool(segments) and bool(through) and bool(strap["cuts"]),
                            f"{where} found in {path.name} ({len(segments)} {STRAP_LAYER} segments, "
                            f"{len(through)} {GRID_CUT} resistors)"):
                    continue
                strap_ma = 1000 * max(segments)
                cut_ma = 1000 * worst_cut(through, strap["cuts"])
                via_total += sum(r[4] for r in through)
                strap["carried"] = 1000 * sum(r[4] for r in through)
            rule(strap_ma <= span * limit_wire,
                 f"{where}: {strap_ma:.2f} mA on {span:.2f} um (limit {span * limit_wire:.1f} mA)")
            rule(cut_ma <= limit_cut,
                 f"{where}: {cut_ma:.2f} mA in its worst {GRID_CUT} cut (limit {limit_cut:g} mA)")
        for stripe in stripes:
            stripe_span = um(min(stripe[2] - stripe[0], stripe[3] - stripe[1]))
            stripe_ma = args.current
            if resistors is not None:
                segments = [r[4] for r in resistors if r[0] == GRID_LAYER and r[2] == GRID_LAYER
                            and contains(stripe, r[1]) and contains(stripe, r[3])]
                if not rule(bool(segments), f"{rail} {GRID_LAYER} stripe at y {um(stripe[1]):.2f} um "
                                            f"found in {path.name} ({len(segments)} segments)"):
                    continue
                stripe_ma = 1000 * max(segments)
            rule(stripe_ma <= stripe_span * limit_grid,
                 f"{rail} {GRID_LAYER} stripe at y {um(stripe[1]):.2f} um: {stripe_ma:.2f} mA on "
                 f"{stripe_span:.2f} um (limit {stripe_span * limit_grid:.1f} mA)")
        if resistors is not None:
            carried[rail] = 1000 * via_total

    # ---- IR drop at the macro's supply pins
    limit_mv = args.supply * args.ir_limit * 10
    for rail in RAILS:
        sheet = layers[STRAP_LAYER]["rpersq"]
        for strap in straps[rail]:
            wire = strap["wire"]
            ohms = (sheet * strap["length"] / um(wire[2] - wire[0])
                    + layers[GRID_CUT]["resistance"] / max(len(strap["cuts"]), 1))
            strap["ohms"] = ohms
            if args.floorplan == "north":
                rule(ohms * args.current <= STRAP_SHARE,
                     f"{rail} strap at x {um(wire[0] + wire[2]) / 2:.2f} um and its cuts alone: {1000 * ohms:.0f} mohm, "
                     f"{ohms * args.current:.2f} mV at {args.current:g} mA (strap share {STRAP_SHARE:g} mV, "
                     f"{1000 * STRAP_SHARE / args.current:.0f} mohm)")
            else:
                note(f"{rail} strap at x {um(wire[0] + wire[2]) / 2:.2f} um and its cuts: {1000 * ohms:.0f} mohm, "
                     f"{ohms * args.current:.2f} mV at {args.current:g} mA")
        # The straps feed nothing but the macro, so their cuts carry exactly
        # the current that the analysis gave it.
        if rail in carried:
            rule(carried[rail] >= 0.95 * args.current,
                 f"sign-off's {rail} analysis carries the macro's {args.current:g} mA "
                 f"({carried[rail]:.2f} mA through its {GRID_CUT} cuts)")
        else:
            rule(False, f"sign-off's {rail} analysis carries the macro's {args.current:g} mA (no current file)")
        path = ir / f"{rail}.voltage.csv"
        if not path.is_file():
            rule(False, f"{rail} drop at {name}/{rail} within {limit_mv:.0f} mV (no {path})")
            continue
        try:
            volts = read_voltages(path, name).get(rail, [])
        except (OSError, InputError, ValueError, IndexError) as error:
            rule(False, f"read {path}: {error}")
            continue
        if not rule(bool(volts), f"{name}/{rail} found in {path}"):
            continue
        drops = [args.supply - v if RAILS[rail] == "POWER" else v for v in volts]
        worst = 1000 * max(drops)
        rule(worst <= limit_mv, f"{rail} drop at {name}/{rail}: {worst:.2f} mV "
                                f"({100 * worst / 1000 / args.supply:.2f}%, limit {limit_mv:.0f} mV)")

        # The straps of a rail are parallel, so the grid beneath the landing
        # takes the pin's drop less the smallest drop across a strap, each
        # strap at the current that the analysis gave it.
        if args.floorplan == "north":
            across = [s["carried"] * s["ohms"] for s in straps[rail] if "carried" in s and "ohms" in s]
            grid_share = limit_mv - STRAP_SHARE
            if not rule(bool(across), f"{rail} straps' currents known for the grid's share"):
                continue
            rule(worst - min(across) <= grid_share,
                 f"{rail} drop in the grid beneath the landing: {worst - min(across):.2f} mV "
                 f"({worst:.2f} mV at the pin less {min(across):.2f} mV across a strap, grid share "
                 f"{grid_share:.0f} mV)")

    print(f"{len(failures)} failed" if failures else "DAC macro rules met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
