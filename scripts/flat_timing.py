#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flat_timing.py   Flat timing of the channel in every mode and corner
# ---------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STA_SCRIPT = ROOT / "scripts" / "flat_timing.tcl"

# The kit's extraction rules hold one nominal model. Wire capacitance is
# scaled to 1.12 of it for max RC and 0.88 for min RC, the spread that the
# sign-off applies to the same rules.
CAPACITANCE_SPREAD = {"slow": 1.12, "typical": 1.0, "fast": 0.88}


class Failure(Exception):
    pass


# ---- inputs ------------------------------------------------------------------
def parse_level(text):
    fields = dict(item.split("=", 1) for item in text.split(","))
    for key in ("name", "def", "spef"):
        if key not in fields:
            raise argparse.ArgumentTypeError(f"level {text!r} needs {key}=")
    return fields


def require(path, what):
    if not Path(path).is_file():
        raise Failure(f"missing {what}: {path}")
    return Path(path)


def newer(path, than):
    return path.stat().st_mtime >= than.stat().st_mtime


def signoff_views(level, corners, signoff_dir):
    """The sign-off's own netlist and extraction of a level, when a whole run
    of it is newer than the level's routed DEF."""
    folder = signoff_dir / level["name"]
    netlist = folder / "layout" / "final.v"
    spefs = {corner: folder / "parasitics" / f"{corner}.spef" for corner in corners}
    files = [folder / "report.json", netlist, *spefs.values()]
    if not all(path.is_file() for path in files):
        return None
    layout = Path(level["def"])
    if not all(newer(path, layout) for path in [netlist, *spefs.values()]):
        return None
    return netlist, spefs


def scaled_spef(source, target, factor):
    """Copies a SPEF with its capacitance unit scaled by factor."""
    with open(source, "rb") as reader, open(target, "wb") as writer:
        header = b""
        for line in reader:
            if line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET")):
                break
            header += line
        else:
            raise Failure(f"{source}: no nets")
        unit = re.search(rb"^\*C_UNIT\s+(\S+)\s+(\S+)", header, re.M)
        if not unit:
            raise Failure(f"{source}: no *C_UNIT in the header")
        value = float(unit.group(1)) * factor
        header = header[:unit.start()] + b"*C_UNIT %g %s" % (value, unit.group(2)) + header[unit.end():]
        writer.write(header)
        writer.write(line)
        shutil.copyfileobj(reader, writer)


def netlist_from_def(level, lefs, target, threads):
    """Writes the Verilog netlist of a routed DEF, for a level whose flow
    leaves none."""
    script = target.with_suffix(".tcl")
    lines = [f"read_lef {lef}" for lef in lefs]
    lines += [f"read_def {level['def']}", f"write_verilog {target}"]
    script.write_text("\n".join(lines) + "\n")
    log = target.with_suffix(".log")
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)],
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not target.is_file():
        raise Failure(f"netlist of {level['name']} not written from {level['def']}: see {log}")


def stage_inputs(levels, corners, args):
    """Copies each level's netlist and parasitics into the output folder, so
    that a run of the sign-off or the flow beside this one can't change them
    between sessions. Returns the netlists, the SPEFs by corner, and where
    each came from."""
    netlist_dir = args.out / "netlist"
    spef_dir = args.out / "parasitics"
    netlist_dir.mkdir(parents=True, exist_ok=True)
    spef_dir.mkdir(parents=True, exist_ok=True)
    netlists, spefs, sources = [], {corner: [] for corner in corners}, []
    for level in levels:
        name = level["name"]
        layout = require(level["def"], f"routed DEF of {name}")
        netlist = netlist_dir / f"{name}.v"
        found = signoff_views(level, corners, args.signoff)
        if found:
            shutil.copyfile(found[0], netlist)
            for corner, spef in found[1].items():
                target = spef_dir / f"{name}_{corner}.spef"
                shutil.copyfile(spef, target)
                spefs[corner] += [name, str(target)]
            sources.append(f"{name}: sign-off netlist and extraction in {args.signoff / name}")
        else:
            flow_spef = require(level["spef"], f"parasitics of {name}")
            if "netlist" in level:
                shutil.copyfile(require(level["netlist"], f"netlist of {name}"), netlist)
                origin = level["netlist"]
            else:
                netlist_from_def(level, [require(lef, "LEF") for lef in args.lef], netlist, args.threads)
                origin = f"written from {layout}"
            for corner, role in corners.items():
                target = spef_dir / f"{name}_{corner}.spef"
                scaled_spef(flow_spef, target, CAPACITANCE_SPREAD[role])
                spefs[corner] += [name, str(target)]
            sources.append(f"{name}: netlist {origin}, parasitics {flow_spef} scaled by corner")
        netlists.append(str(netlist))
    return netlists, spefs, sources


# ---- report ------------------------------------------------------------------
NUMBER = r"-?\d+\.\d+"
SLACK = rf"(?:{NUMBER}|none)"
FIGURES = {
    "mode": r"\S+",
    "corner": r"\S+",
    "role": r"slow|typical|fast",
    "liberty": r"\S+",
    "netlist": r"\S+",
    "spef": r"\S+  \S+",
    "sdc": r"\S+",
    "period_ns": rf"\S+  {NUMBER}",
    "unloaded_drivers": r"\d+",
    "unannotated_nets": r"\d+",
    "unannotated": r"\S+",
    "setup_slack_ns": SLACK,
    "setup_tns_ns": NUMBER,
    "hold_slack_ns": SLACK,
    "hold_tns_ns": NUMBER,
    "dac_pin": rf"\S+  {SLACK}  {SLACK}",
    "hop": rf"\S+  \S+  {SLACK}  {SLACK}",
    "lane": rf"\S+  \S+  \S+  {SLACK}  {SLACK}",
    "clock_arrival": rf"\S+  \d+  {NUMBER}  {NUMBER}  {NUMBER}",
}

# The four partitions' clock pins must take the clock within this many ns of
# each other, at every corner and in every mode.
ARRIVAL_SPREAD = 0.1

PATH_LINES = [
    r"",
    r"-+",
    r"(Startpoint|Endpoint): \S+( \(.*\))?",
    r"\s+\(.*\)",
    r"Path Group: .+",
    r"Path Type: (max|min)",
    r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description",
    rf"\s+(\d+\s+)?({NUMBER}\s+)+([\^v]\s+)?\S.*",
    r"Time Borrowing Information",
    rf"(\S+ nominal pulse width|clock latency difference|library setup time|CRPR difference|max time borrow"
    rf"|actual time borrow)\s+{NUMBER}",
]
SLACK_LINE = re.compile(rf"\s+({NUMBER})\s+slack \((MET|VIOLATED)\)")
SECTIONS = ["setup, five worst", "hold, five worst", "DAC data pins, worst setup", "DAC data pins, worst hold",
            "hops, worst setup", "hops, worst hold", "end"]

# The north floorplan's lanes are one clock hop from the north region or the
# bottom row through all four partitions, and each is reported by name in
# place of the hops between neighbouring partitions. Its top registers are
# timed as the bottom row's and the north region's.
NORTH_SECTIONS = [section.replace("hops", "lanes") for section in SECTIONS]
NORTH_LANES = [("broadcast", "north_region", f"u_pg{k}/bc_in") for k in range(4)] + \
              [("result", f"u_pg{k}/rs_out", "u_result_register") for k in range(4)] + \
              [("link", "u_link_rx", "u_link_register"), ("status", "u_status_source", "u_status_output")]
REGION_GROUPS = {"strip": ["dac_row/registers"], "north": ["bottom_row/registers", "north_region/registers"]}


def read_report(path, sections):
    """Reads a session's report. Every line must be a known figure or part of
    a path report; anything else is an error."""
    figures = {key: [] for key in FIGURES}
    paths = {}
    errors = []
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.name}:{number}"
        if line.startswith("# ---- "):
            section = line[7:]
            if section not in sections or section in paths:
                errors.append(f"{where}: unexpected section {section!r}")
            paths[section] = []
            continue
        if section is None:
            key, _, rest = line.partition("  ")
            if key in FIGURES and re.fullmatch(FIGURES[key], rest):
                figures[key].append(rest.split("  "))
            else:
                errors.append(f"{where}: unparsed figure {line!r}")
            continue
        slack = SLACK_LINE.fullmatch(line)
        if slack:
            paths[section].append(float(slack.group(1)))
        elif not any(re.fullmatch(pattern, line) for pattern in PATH_LINES):
            errors.append(f"{where}: unparsed line {line!r}")
    if list(paths) != sections:
        errors.append(f"{path.name}: sections {list(paths)}, expected {sections}")
    return figures, paths, errors


def slack_value(text):
    return None if text == "none" else float(text)


def judge(figures, paths, floorplan):
    """The reasons a session fails, from its parsed report."""
    faults = []

    def check(label, text):
        value = slack_value(text)
        if value is None:
            faults.append(f"{label}: no constrained path")
        elif value < 0:
            faults.append(f"{label}: slack {value:.3f} ns")

    for key in ("setup_slack_ns", "hold_slack_ns", "setup_tns_ns", "hold_tns_ns",
                "unannotated_nets", "unloaded_drivers"):
        if len(figures[key]) != 1:
            faults.append(f"{key}: {len(figures[key])} figures")
    if faults:
        return faults
    check("setup", figures["setup_slack_ns"][0][0])
    check("hold", figures["hold_slack_ns"][0][0])
    for key in ("setup_tns_ns", "hold_tns_ns"):
        if float(figures[key][0][0]) < 0:
            faults.append(f"{key} {figures[key][0][0]}")
    if int(figures["unannotated_nets"][0][0]):
        shown = ", ".join(name for (name,) in figures["unannotated"][:5])
        faults.append(f"{figures['unannotated_nets'][0][0]} nets without parasitics ({shown} ...)")
    if not figures["dac_pin"]:
        faults.append("no DAC data pin reported")
    for pin, setup, hold in figures["dac_pin"]:
        check(f"{pin} setup", setup)
        check(f"{pin} hold", hold)
    if floorplan == "north":
        found = [tuple(row[:3]) for row in figures["lane"]]
        if found != NORTH_LANES:
            faults.append(f"lanes reported {found}, expected {NORTH_LANES}")
        if figures["hop"]:
            faults.append(f"{len(figures['hop'])} hops between partitions reported in the north floorplan")
        for name, start, end, setup, hold in figures["lane"]:
            check(f"lane {name} {start} -> {end} setup", setup)
            check(f"lane {name} {start} -> {end} hold", hold)
    else:
        if not figures["hop"]:
            faults.append("no hop reported")
        for start, end, setup, hold in figures["hop"]:
            check(f"hop {start} -> {end} setup", setup)
            check(f"hop {start} -> {end} hold", hold)
    faults += judge_arrivals(figures["clock_arrival"], floorplan)
    for section, slacks in paths.items():
        if section != "end" and not slacks:
            faults.append(f"section {section!r} holds no path")
        faults += [f"section {section!r}: slack {slack:.3f} ns" for slack in slacks if slack < 0]
    return faults


def partition_pins(arrivals):
    """Latest arrival at each partition's clock pin, by partition."""
    return {group[:-len("/clk")]: float(latest) for group, _, _, _, latest in arrivals
            if group.endswith("/clk") and group != "u_dac/CLK"}


def judge_arrivals(arrivals, floorplan):
    faults = []
    groups = [row[0] for row in arrivals]
    pins = partition_pins(arrivals)
    if len(pins) != 4:
        faults.append(f"clock arrivals at {len(pins)} partition clock pins, expected 4")
    for group in REGION_GROUPS[floorplan] + ["u_dac/CLK"]:
        if group not in groups:
            faults.append(f"no clock arrival for {group}")
    if pins:
        spread = max(pins.values()) - min(pins.values())
        if spread > ARRIVAL_SPREAD:
            shown = ", ".join(f"{name} {time:.3f}" for name, time in sorted(pins.items()))
            faults.append(f"partition clock pins {spread:.3f} ns apart, over {ARRIVAL_SPREAD} ns ({shown})")
    return faults


def arrival_row(session, arrivals, floorplan):
    pins = partition_pins(arrivals)
    by_group = {row[0]: row for row in arrivals}
    regions = REGION_GROUPS[floorplan]
    registers = [float(row[3]) for group, row in by_group.items() if group.endswith("/registers")
                 and group not in regions]
    spread = f"{max(pins.values()) - min(pins.values()):.3f}" if pins else "none"
    return [session, *(f"{pins[name]:.3f}" for name in sorted(pins)), spread,
            f"{min(registers):.3f}-{max(registers):.3f}" if registers else "none",
            *(by_group.get(group, [""] * 4)[3] or "none" for group in regions),
            by_group.get("u_dac/CLK", [""] * 5)[4] or "none"]


def text_table(heading, rows):
    widths = [max(len(str(row[column])) for row in [heading, *rows]) for column in range(len(heading))]
    return [" ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in [heading, *rows]]


def worst(values):
    numbers = [slack_value(value) for value in values]
    if not numbers or None in numbers:
        return "none"
    return f"{min(numbers):.3f}"


# ---- sessions ----------------------------------------------------------------
def run_session(mode, sdc, corner, role, libraries, netlists, spefs, args):
    report = args.out / f"{mode}_{corner}.rpt"
    log = args.out / f"{mode}_{corner}.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_ROLE=role, FLAT_TOP=args.top,
                       FLAT_SDC=sdc, FLAT_LIBS=" ".join(libraries), FLAT_NETLISTS=" ".join(netlists),
                       FLAT_SPEFS=" ".join(spefs), FLAT_REPORT=str(report), FLAT_PERIOD=args.period or "",
                       FLAT_FLOORPLAN=args.floorplan)
    command = ["sta", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(STA_SCRIPT)]
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    faults = []
    errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
    if status != 0 or errors:
        faults.append(f"sta exit status {status}: " + ("; ".join(errors[:3]) or f"see {log}"))
    if not report.is_file():
        return None, faults + [f"no report {report}"]
    figures, paths, unparsed = read_report(report, NORTH_SECTIONS if args.floorplan == "north" else SECTIONS)
    faults += unparsed[:10]
    if len(unparsed) > 10:
        faults.append(f"{len(unparsed) - 10} more unparsed lines")
    if not unparsed:
        faults += judge(figures, paths, args.floorplan)
    return figures, faults


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the channel with both levels' parasitics.")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--level", type=parse_level, action="append", required=True,
                        help="name=MODULE,def=DEF,spef=SPEF[,netlist=VERILOG]; the top first")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "ROLE", "LIBERTY"),
                        help="ROLE is slow (max RC) or fast (min RC); LIBERTY a list of files")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a netlist written from a DEF")
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off's runs")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--period", help="clock period in ns in place of the constraints' own")
    parser.add_argument("--floorplan", choices=["strip", "north"], default="strip",
                        help="strip: hops between registered partitions; north: one-hop lanes by name")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.signoff = args.signoff.resolve()

    corners = {name: role for name, role, _ in args.corner}
    libraries = {name: files.split() for name, _, files in args.corner}
    for role in corners.values():
        if role not in CAPACITANCE_SPREAD:
            parser.error(f"unknown corner role {role}")

    args.out.mkdir(parents=True, exist_ok=True)
    try:
        for files in libraries.values():
            for library in files:
                require(library, "liberty")
        for _, sdc in args.mode:
            require(ROOT / sdc, "constraints")
        netlists, spefs, sources = stage_inputs(args.level, corners, args)
    except Failure as fault:
        print(f"flat timing: FAIL: {fault}")
        return 1
    for source in sources:
        print(f"flat timing: {source}")

    north = args.floorplan == "north"
    crossing, first = ("lane", 3) if north else ("hop", 2)
    failed = False
    rows = []
    arrival_rows = []
    lane_columns = []
    for mode, sdc in args.mode:
        for corner, role in corners.items():
            figures, faults = run_session(mode, sdc, corner, role, libraries[corner], netlists, spefs[corner], args)
            if figures:
                rows.append([f"{mode}_{corner}",
                             worst(row[0] for row in figures["setup_slack_ns"]),
                             worst(row[0] for row in figures["hold_slack_ns"]),
                             worst(row[1] for row in figures["dac_pin"]),
                             worst(row[2] for row in figures["dac_pin"]),
                             worst(row[first] for row in figures[crossing]),
                             worst(row[first + 1] for row in figures[crossing])])
                arrival_rows.append(arrival_row(f"{mode}_{corner}", figures["clock_arrival"], args.floorplan))
                lanes = {tuple(row[:3]): f"{row[3]}/{row[4]}" for row in figures["lane"]}
                lane_columns.append((f"{mode}_{corner}", lanes))
            for fault in faults:
                print(f"flat timing: {mode}_{corner}: {fault}")
            failed |= bool(faults)

    heading = ["session", "setup", "hold", "dac_setup", "dac_hold", f"{crossing}_setup", f"{crossing}_hold"]
    table = text_table(heading, rows)
    regions = [group.replace("/registers", "_regs_mean") for group in REGION_GROUPS[args.floorplan]]
    arrival_heading = ["session", "u_pg0/clk", "u_pg1/clk", "u_pg2/clk", "u_pg3/clk", "spread",
                       "partition_regs_mean", *regions, "u_dac/CLK"]
    arrivals = text_table(arrival_heading, arrival_rows)
    summary = sources + [""] + table + [""] + arrivals
    print("\n".join(table))
    print("\nclock arrivals (latest rise, ns)")
    print("\n".join(arrivals))
    if north:
        lane_rows = [[*lane, *(lanes.get(lane, "none") for _, lanes in lane_columns)] for lane in NORTH_LANES]
        lane_table = text_table(["lane", "from", "to", *(session for session, _ in lane_columns)], lane_rows)
        summary += ["", "lanes, setup/hold slack (ns)"] + lane_table
        print("\nlanes, setup/hold slack (ns)")
        print("\n".join(lane_table))
    (args.out / "summary.txt").write_text("\n".join(summary) + "\n")
    print(f"flat timing: {'FAIL' if failed else 'PASS'} (slack in ns, reports in {args.out})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
