#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_sdc.py   Hand-off constraints with resolved reference pins
# ---------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = Path(__file__).resolve().relative_to(ROOT)

SIGNOFF_INSTALL = "/opt/signoff/"
HELPER = re.compile(r"^\s*source\s+(\S+)\s*$")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$")
BANNER = re.compile(r"^#\s+(\S+\.sdc)(\s+)(.*)$")
FORBIDDEN = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_arrival::")

# One timer session for each corner, because the sign-off times each corner
# alone and the helper picks its register there. The abstracts are read
# although nothing is placed, since the helper leaves the macros' clock pins
# out of the mean only where it finds their masters as blocks.
SESSION = r"""
if {[catch {
    foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
    foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(HANDOFF_TOP)
    read_spef $::env(HANDOFF_SPEF)

    source $::env(HANDOFF_HELPER)
    set ::clock_tree_built 1
    cd $::env(HANDOFF_ROOT)
    source $::env(HANDOFF_SDC)

    foreach {variable clock} $::env(HANDOFF_REFERENCES) {
        set words {}
        foreach word [set ::$variable] {
            lappend words [expr {[string match *_p_Pin $word] ? [get_full_name $word] : $word}]
        }
        puts "RESOLVED\t$variable\t[format %.4f [mean_clock_arrival $clock]]\t[join $words \t]"
    }
} message]} {
    puts "HANDOFF_ERROR: $message"
    exit 1
}
exit 0
"""


class Failure(Exception):
    pass


def require(path, what):
    if not Path(path).is_file():
        raise Failure(f"missing {what}: {path}")
    return Path(path).resolve()


# ---- flow constraints --------------------------------------------------------
def read_constraints(sdc):
    text = require(sdc, "constraints").read_text()
    references = {}
    helpers = []
    for line in text.splitlines():
        if match := REFERENCE.match(line):
            references[match.group(1)] = match.group(2)
        elif (match := HELPER.match(line)) and match.group(1).startswith(SIGNOFF_INSTALL):
            helpers.append(match.group(1))
    if not references:
        raise Failure(f"{sdc} has no 'set VARIABLE [at_mean_arrival CLOCK]', so there is no reference arrival to resolve")
    if len(helpers) != 1:
        raise Failure(f"{sdc} sources {len(helpers)} files of {SIGNOFF_INSTALL}, where the helper alone was expected")
    return text, references, helpers[0]


# ---- timer sessions ----------------------------------------------------------
def start_session(args, corner, spef, libraries, references, helper, log):
    environment = dict(os.environ,
                       HANDOFF_LEFS=" ".join(str(require(lef, "LEF")) for lef in args.lef),
                       HANDOFF_LIBS=" ".join(str(require(library, "Liberty")) for library in libraries.split()),
                       HANDOFF_NETLIST=str(require(args.netlist, "netlist")),
                       HANDOFF_TOP=args.top,
                       HANDOFF_SPEF=str(require(spef, f"parasitics of {corner}")),
                       HANDOFF_HELPER=str(require(helper, "constraint helper")),
                       HANDOFF_ROOT=str(ROOT),
                       HANDOFF_SDC=str(Path(args.sdc).resolve()),
                       HANDOFF_REFERENCES=" ".join(f"{name} {clock}" for name, clock in references.items()))
    script = log.with_suffix(".tcl")
    script.write_text(SESSION)
    with open(log, "w") as stream:
        return subprocess.Popen(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment)


def read_session(corner, session, log, references):
    lines = log.read_text().splitlines()
    errors = [line for line in lines if line.startswith("HANDOFF_ERROR")]
    resolved = {}
    for line in lines:
        if line.startswith("RESOLVED\t"):
            _, name, mean, *words = line.split("\t")
            resolved[name] = (float(mean), words)
    if errors or session.returncode or set(resolved) != set(references):
        tail = "\n".join(errors or lines[-10:])
        raise Failure(f"{corner}: no reference arrival from the timer (log {log}):\n{tail}")
    for name, (_, words) in resolved.items():
        if "-reference_pin" not in words:
            raise Failure(f"{corner}: {references[name]} reaches no register with a propagated arrival, "
                          f"so at_mean_arrival gave only '{' '.join(words)}' (log {log})")
    return resolved


# ---- hand-off text -----------------------------------------------------------
def pin_words(words):
    text = []
    for option, value in zip(words[0::2], words[1::2]):
        if option == "-reference_pin":
            if re.search(r"[{}\s]", value):
                raise Failure(f"reference pin '{value}' can't be written inside braces")
            value = f"[get_pins {{{value}}}]"
        text += [option, value]
    return " ".join(text)


def handoff_text(text, output, corner, resolved, references, source, run):
    lines = []
    for line in text.splitlines():
        if (match := HELPER.match(line)) and match.group(1).startswith(SIGNOFF_INSTALL):
            continue
        if match := REFERENCE.match(line):
            mean, words = resolved[match.group(1)]
            pin = words[words.index("-reference_pin") + 1]
            lines.append(f"# At {corner}, {references[match.group(1)]} reaches {pin} closest to the mean")
            lines.append(f"# register clock arrival of {mean:.3f} ns, so the budgets count from that pin.")
            continue
        for name, (_, words) in resolved.items():
            line = line.replace(f"{{*}}${name}", pin_words(words))
        lines.append(line)

    # banner
    for index, line in enumerate(lines[:4]):
        if match := BANNER.match(line):
            gap = " " * max(3, len(match.group(1)) + len(match.group(2)) - len(output.name))
            lines[index] = f"# {output.name}{gap}{match.group(3)}"
            lines.insert(index + 1, f"# Generated by {SCRIPT} from {source}, sign-off run {run}, {corner}")
            break
    else:
        raise Failure(f"{source} has no banner line naming the file")

    result = "\n".join(lines) + "\n"
    for word in FORBIDDEN:
        if word in result:
            raise Failure(f"{output.name} still holds '{word}'")
    for name in resolved:
        if re.search(rf"\$\{{?{name}\b", result):
            raise Failure(f"{output.name} still reads ${name}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off constraints of one level and mode, one file "
                                                 "for each corner, with the reference arrival resolved.")
    parser.add_argument("sdc", help="the flow's constraints of the mode")
    parser.add_argument("--top", required=True, help="top module of the level")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro abstracts")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SPEF", "LIBERTY"),
                        help="corner name, its extraction and its Liberty files (one argument, space separated)")
    parser.add_argument("--run", required=True, help="sign-off run that the parasitics come from")
    parser.add_argument("--out", type=Path, required=True, help="folder of the written constraints")
    args = parser.parse_args()

    outputs = {corner: args.out / f"{Path(args.sdc).stem}_{corner}.sdc" for corner, _, _ in args.corner}
    sessions = {}
    try:
        args.out.mkdir(parents=True, exist_ok=True)
        for output in outputs.values():
            output.unlink(missing_ok=True)
        text, references, helper = read_constraints(args.sdc)
        source = os.path.relpath(Path(args.sdc).resolve(), ROOT)

        for corner, spef, libraries in args.corner:
            log = outputs[corner].with_suffix(".log")
            sessions[corner] = (start_session(args, corner, spef, libraries, references, helper, log), log)
        results = {}
        for corner, (session, log) in sessions.items():
            session.wait()
            results[corner] = read_session(corner, session, log, references)

        for corner, resolved in results.items():
            output = outputs[corner]
            output.write_text(handoff_text(text, output, corner, resolved, references, source, args.run))
            pins = "  ".join(words[words.index("-reference_pin") + 1] for _, words in resolved.values())
            print(f"handoff_sdc: {output}  {pins}")
    except (OSError, Failure) as error:
        for session, _ in sessions.values():
            session.kill()
        sys.exit(f"handoff_sdc: {error}")


if __name__ == "__main__":
    main()
