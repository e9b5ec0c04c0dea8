#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py   Partition layout against its floorplan and scan targets
# ---------------------------------------------------------------------------
import argparse
import re
import sys

# ---- utilization bands -----------------------------------------------------
# The specification's 54% applies to the routed partition. Placement has not
# yet added the clock tree, hold buffers and antenna diodes, so its target is
# 54% scaled by the placed allowance over the routed one. Run pg-floorplan-4
# grew the synthesized cells with scan (251,576 um2) by 1.054 at placement
# (265,035 um2) and by 1.090 after routing (274,263 um2): 54% x 1.054 / 1.090
# gives 52.2%. At two paths per partition run dual-pg-route-3 grew them
# (453,360 um2) by 1.042 and 1.088, which gives 51.7%; the build passes that
# placed target. With feedthrough lanes run north-pg-route-4 grew them
# (442,075 um2) by 1.042 and 1.121, which gives 50.2%.
UTILIZATION_TARGET = {"placed": 0.522, "routed": 0.540}
UTILIZATION_TOLERANCE = 0.010
NOT_CELLS = re.compile(r"sg13g2_(fill|decap)_")
HALO_MIN = 20.0
HALO_MAX = 40.0
ROW_HEIGHT = 3.78
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS = 8
SYNCHRONIZER_FIRST = re.compile(r"\.stage1\b")


class DefError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise DefError(f"no {name} section")
        found[name] = match.group(2)
        found[name + " count"] = int(match.group(1))
    return found


def counted(parts, name, entries):
    if len(entries) != parts[name + " count"]:
        raise DefError(f"{len(entries)} of {parts[name + ' count']} {name} entries parsed")


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise DefError("no UNITS or DIEAREA")
    units = float(units.group(1))
    die = [float(v) / units for v in die.groups()]

    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))
    row_lines = len(re.findall(r"^ROW ", text, re.M))
    if not rows or len(rows) != row_lines:
        raise DefError(f"{len(rows)} of {row_lines} ROW lines parsed")
    parts = sections(text)

    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            parts["COMPONENTS"], re.M):
        components[name] = (master, status, float(x) / units, float(y) / units, orient)
    counted(parts, "COMPONENTS", components)

    pins = {}
    blocks = re.split(r"\n\s*- ", "\n" + parts["PINS"])[1:]
    counted(parts, "PINS", blocks)
    for block in blocks:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
        special = "+ SPECIAL" in block or "USE POWER" in block or "USE GROUND" in block
        if special:
            continue
        pins[name] = (layer.group(1) if layer else None,
                      (float(place.group(1)) / units, float(place.group(2)) / units) if place else None)

    nets = {}
    blocks = re.split(r"\n\s*- ", "\n" + parts["NETS"])[1:]
    counted(parts, "NETS", blocks)
    for block in blocks:
        name = block.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", block)
    return die, rows, components, pins, nets


def edge_of(place, die):
    x, y = place
    tolerance = 1.0
    if abs(y - die[1]) < tolerance:
        return "bottom"
    if abs(y - die[3]) < tolerance:
        return "top"
    if abs(x - die[0]) < tolerance:
        return "left"
    if abs(x - die[2]) < tolerance:
        return "right"
    return "inside"


def wanted_edge(port, lanes):
    match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", port)
    if match:
        upward = int(match.group(2)) < CHAINS // 2
        entering = match.group(1) == "in"
        return "bottom" if upward == entering else "top"
    downward = ("sd_",) if lanes == "registered" else ("sd_", "bc_")
    for prefix in downward:
        if port.startswith(prefix + "in_"):
            return "top"
        if port.startswith(prefix + "out_"):
            return "bottom"
    base = port.split("[")[0]
    if re.search(r"_in(_|$)", base):
        return "bottom"
    if re.search(r"_out(_|$)", base):
        return "top"
    return "bottom"


def check(args):
    faults = []
    die, rows, components, pins, nets = read_def(args.definition)
    sizes = lef_sizes(args.lef)

    # ---- utilization of the placeable area ------------------------------------
    # Fillers and decaps only fill the rows, so they are left out. Every other
    # standard cell counts, tie cells and antenna diodes included.
    placeable = sum(row_length * ROW_HEIGHT for _, _, row_length in rows)
    unknown = sorted({c[0] for c in components.values() if c[0] not in sizes})
    if unknown:
        faults.append(f"no LEF size for {', '.join(unknown)}")
    macros = {name: c for name, c in components.items() if c[0].startswith("RM_IHPSG13_") and c[0] in sizes}
    cells = 0.0
    for name, (master, *_rest) in components.items():
        if name in macros or master not in sizes or NOT_CELLS.match(master):
            continue
        cells += sizes[master][0] * sizes[master][1]
    utilization = cells / placeable
    target = args.placed_target if args.stage == "placed" and args.placed_target else UTILIZATION_TARGET[args.stage]
    low, high = target - UTILIZATION_TOLERANCE, target + UTILIZATION_TOLERANCE
    print(f"utilization {100 * utilization:.1f}% of {placeable:.0f} um2 of rows ({cells:.0f} um2 of cells),"
          f" {args.stage} band {100 * low:.1f} to {100 * high:.1f}%")
    if not low <= utilization <= high:
        faults.append(f"utilization {100 * utilization:.1f}% outside the {args.stage} band"
                      f" {100 * low:.1f} to {100 * high:.1f}%")

    # ---- SRAM column and halos ------------------------------------------------
    if len(macros) < 3:
        faults.append(f"{len(macros)} SRAMs, fewer than a delay line, a trajectory and a coefficient memory")
    west = min((x for *_, x, _, _ in macros.values()), default=0.0)
    boxes = []
    for name, (master, status, x, y, orient) in macros.items():
        width, height = sizes[master]
        boxes.append((name, x, y, x + width, y + height, orient))
        if status != "FIXED":
            faults.append(f"{name} is {status}, not fixed")
        if orient not in ("N", "FS"):
            faults.append(f"{name} has orientation {orient}: its pin edge must stay horizontal")
        if abs(x - west) > 0.5 or west - die[0] > 10.0:
            faults.append(f"{name} is not in the column on the west edge")
    for name, left, bottom, right, top, orient in boxes:
        for row_x, row_y, row_length in rows:
            gap_x = max(row_x - right, left - (row_x + row_length), 0.0)
            gap_y = max(row_y - top, bottom - (row_y + ROW_HEIGHT), 0.0)
            if gap_x < HALO_MIN - 0.01 and gap_y < HALO_MIN - 0.01:
                faults.append(f"row at y {row_y:.2f} within {HALO_MIN} um of {name}")
                break
        pin_edge = bottom if orient == "N" else top
        facing = [row_y for row_x, row_y, row_length in rows
                  if row_x < right and row_x + row_length > left
                  and (pin_edge - (row_y + ROW_HEIGHT) if orient == "N" else row_y - pin_edge) <= HALO_MAX + ROW_HEIGHT
                  and (pin_edge - (row_y + ROW_HEIGHT) if orient == "N" else row_y - pin_edge) >= 0]
        if not facing:
            faults.append(f"the pin edge of {name} faces no logic rows within {HALO_MAX} um")

    # ---- pins -----------------------------------------------------------------
    for port, (layer, place) in sorted(pins.items()):
        if place is None:
            faults.append(f"port {port} has no pin")
            continue
        edge = edge_of(place, die)
        if edge in ("left", "right", "inside"):
            faults.append(f"port {port} on the {edge} edge")
        elif edge != wanted_edge(port, args.lanes):
            faults.append(f"port {port} on the {edge} edge, not the {wanted_edge(port, args.lanes)}")
        if layer not in LAYERS:
            faults.append(f"port {port} on {layer}, above the partition's signal layers")
    for port, (layer, place) in pins.items():
        partner = port.replace("_in_", "_out_").replace("_in[", "_out[")
        if partner != port and partner in pins and place and pins[partner][1] and not port.startswith("sd_"):
            if abs(place[0] - pins[partner][1][0]) > 0.01:
                faults.append(f"ports {port} and {partner} not at the same x")

    # ---- routing layers of the flow -------------------------------------------
    settings = open(args.settings).read()
    match = re.search(r"set signal_layers\s+(\S+)-(\S+)", settings)
    if not match or match.group(1) not in LAYERS or match.group(2) not in LAYERS:
        faults.append("signal layers of the flow are not within Metal1 to Metal5")

    # ---- scan chains ----------------------------------------------------------
    # Chains are traced from each scan_in port through SCD pins, Q pins and the
    # buffers and inverters that placement and repair put on the way.
    scan_flops = {name for name, c in components.items() if c[0].startswith("sg13g2_sdfrbp")}
    outputs = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            if pin in ("Q", "X", "Y"):
                outputs[(inst, pin)] = net

    def next_stage(net):
        seen, todo = set(), [net]
        while todo:
            net = todo.pop()
            seen.add(net)
            for inst, pin in nets.get(net, []):
                if inst == "PIN" and pin.startswith("scan_out["):
                    return "PIN", pin
                if pin == "SCD":
                    return inst, None
                master = components.get(inst, ("",))[0]
                if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", master):
                    output = outputs.get((inst, "X"), outputs.get((inst, "Y")))
                    if output and output not in seen:
                        todo.append(output)
        return None, None

    stitched = set()
    for chain in range(CHAINS):
        order = []
        inst, port = next_stage(f"scan_in[{chain}]")
        while inst not in (None, "PIN") and inst not in order:
            order.append(inst)
            inst, port = next_stage(outputs.get((inst, "Q")))
        if not order or port != f"scan_out[{chain}]":
            faults.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        stitched.update(order)
        first, last = components[order[0]][3], components[order[-1]][3]
        if (chain < CHAINS // 2) != (last >= first):
            faults.append(f"chain {chain} runs the wrong way ({first:.0f} to {last:.0f} um)")
        if SYNCHRONIZER_FIRST.search(order[-1].replace("\\", "")):
            faults.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
        print(f"chain {chain}: {len(order)} flops, y {first:.0f} to {last:.0f} um")
    missing = scan_flops - stitched
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", choices=sorted(UTILIZATION_TARGET), required=True)
    parser.add_argument("--placed-target", type=float)
    # The broadcast runs down through feedthrough partitions, so there its
    # input is on the top edge.
    parser.add_argument("--lanes", choices=["registered", "feedthrough"], default="registered")
    try:
        faults = check(parser.parse_args())
    except OSError as error:
        faults = [f"cannot read {error.filename}: {error.strerror}"]
    except DefError as error:
        faults = [f"DEF not understood: {error}"]
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
