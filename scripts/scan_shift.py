#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py   Shift simulation through every scan chain
# ---------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

TOP_CHAINS = 4
BLOCK_CHAINS = 8
PARTITIONS = ["u_pg0", "u_pg1", "u_pg2", "u_pg3"]
FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LATCH = re.compile(r"sg13g2_(dll|dlh)\w*_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# ---- netlist reading ---------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.instances = []
        self.drivers = {}


def bit_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_netlist(path, cell_outputs):
    """Reads a flat netlist written by the layout tools.

    cell_outputs maps a cell to its output pins; a pin of any other module
    instance is an output where that module declares it so.
    """
    text = re.sub(r"//[^\n]*", "", open(path).read())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise SystemExit(f"{path}: expected {value!r}, found {tokens[position]!r}")
        position += 1

    def read_bits():
        nonlocal position
        if tokens[position] == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits.extend(read_bits())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        name = bit_name(tokens[position])
        position += 1
        if tokens[position] == "[":
            index = tokens[position + 1]
            position += 3
            return [f"{name}[{index}]"]
        return [name]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                if tokens[position] == "[":
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != "," and word != "wire":
                        module.directions[bit_name(tokens[position])] = word
                    position += 1
                position += 1
            elif word == "assign":
                position += 1
                target = read_bits()
                expect("=")
                source = read_bits()
                expect(";")
                for to_bit, from_bit in zip(target, source):
                    module.instances.append(("assign", f"assign_{to_bit}", {"A": from_bit, "X": to_bit}))
                    module.drivers[to_bit] = (len(module.instances) - 1, "X")
            else:
                cell = word
                name = bit_name(tokens[position + 1])
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    bits = read_bits() if tokens[position] != ")" else []
                    expect(")")
                    pins[pin] = bits[0] if len(bits) == 1 else bits
                    if tokens[position] == ",":
                        position += 1
                position += 1
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1

    # Drivers of every net, from cell outputs and from sub-module outputs
    for module in modules.values():
        for number, (cell, name, pins) in enumerate(module.instances):
            if cell == "assign":
                continue
            sub = modules.get(cell)
            for pin, bits in pins.items():
                if sub is not None:
                    output = sub.directions.get(pin) == "output"
                else:
                    output = pin in cell_outputs.get(cell, ())
                if not output:
                    continue
                if isinstance(bits, list):
                    for index, bit in enumerate(reversed(bits)):
                        module.drivers[bit] = (number, f"{pin}[{index}]")
                else:
                    module.drivers[bits] = (number, pin)
    return modules


def cell_outputs_of(model_path):
    outputs = {}
    for name, body in re.findall(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", open(model_path).read(),
                                 re.S | re.M):
        found = re.findall(r"^\s*output\s+([^;]+);", body, re.M)
        outputs[name] = {pin.strip() for line in found for pin in line.split(",")}
    return outputs


# ---- chain tracing -----------------------------------------------------------
def pin_bit(pins, pin, index):
    bits = pins[pin]
    return bits[len(bits) - 1 - index] if isinstance(bits, list) else bits


def trace(module, end_net, start_net, blocks=None):
    """Walks a chain back from end_net to start_net by drivers.

    Returns the segments in shift order: ("flops", n), ("latch", name) and, where
    blocks gives a sub-module's chains, ("block", instance, chain); then the
    count of inverters and the names of the module's own flops.
    """
    segments = []
    names = []
    inversions = 0
    net = end_net
    flops = 0
    while net != start_net:
        if net not in module.drivers:
            raise SystemExit(f"{module.name}: scan net {net} has no driver")
        number, pin = module.drivers[net]
        cell, name, pins = module.instances[number]
        if FLOP.match(cell):
            flops += 1
            names.append(name)
            net = pins["SCD"]
        elif LATCH.match(cell):
            if flops:
                segments.append(("flops", flops))
                flops = 0
            segments.append(("latch", name))
            net = pins["D"]
        elif BUFFER.match(cell) or cell == "assign":
            net = pins["A"]
        elif INVERTER.match(cell):
            inversions += 1
            net = pins["A"]
        elif blocks is not None and cell in blocks and pin.startswith("scan_out["):
            if flops:
                segments.append(("flops", flops))
                flops = 0
            chain = int(pin[len("scan_out["):-1])
            segments.append(("block", name, chain))
            net = pin_bit(pins, "scan_in", chain)
        else:
            raise SystemExit(f"{module.name}: chain runs into {cell} {name} pin {pin}")
        if not isinstance(net, str) or "'" in net:
            raise SystemExit(f"{module.name}: chain cut at {name}")
    if flops:
        segments.append(("flops", flops))
    return list(reversed(segments)), inversions, names


def top_chain(top, block_lengths, chain):
    segments, inversions, _ = trace(top, f"scan_out[{chain}]", f"scan_in[{chain}]", {"pathgroup"})
    flops = 0
    latches = 0
    route = []
    for segment in segments:
        if segment[0] == "flops":
            flops += segment[1]
            route.append(f"top {segment[1]}")
        elif segment[0] == "latch":
            latches += 1
            route.append(f"latch {segment[1]}")
        else:
            _, name, block_chain = segment
            count, block_inversions = block_lengths[block_chain]
            flops += count
            inversions += block_inversions
            route.append(f"{name}.{block_chain} {count}")
    return flops, latches, inversions % 2, route


def check_route(chain, route):
    """Holds the chain to its planned order: the top's flops at the bottom
    edge (input region, or the north build's bottom row), lock-up latch, up
    through the partitions, the top's flops at the far end (DAC row, or the
    north region), lock-up latch, down through them."""
    steps = [step.split()[0] for step in route]
    planned = ["top", "latch"] + [f"{name}.{chain}" for name in PARTITIONS] + ["top", "latch"] + \
              [f"{name}.{chain + 4}" for name in reversed(PARTITIONS)]
    if steps != planned:
        raise SystemExit(f"chain {chain}: runs {' '.join(steps)}, planned {' '.join(planned)}")


# ---- simulation inputs -------------------------------------------------------
def broken_copy(top_path, out_path, chain, top):
    """Ties the scan input of one top flop in chain low."""
    _, _, names = trace(top, f"scan_out[{chain}]", f"scan_in[{chain}]", {"pathgroup"})
    victim = names[len(names) // 2]
    text = open(top_path).read()
    escaped = re.escape(f"\\{victim} " if not re.match(r"^[A-Za-z_][\w$]*$", victim) else f"{victim} ")
    match = re.search(r"sg13g2_sdfrbpq?_\d+\s+" + escaped + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"break: flop {victim} not found in {top_path}")
    body = re.sub(r"\.SCD\(([^()]*)\)", ".SCD(1'b0)", match.group(1))
    text = text[:match.start(1)] + body + text[match.end(1):]
    with open(out_path, "w") as handle:
        handle.write(text)
    return victim


def block_netlist(args):
    """The partition's routed netlist, written from its DEF where needed."""
    if args.block_netlist:
        return args.block_netlist
    out = os.path.join(args.work, "pathgroup.v")
    script = os.path.join(args.work, "write_pathgroup.tcl")
    with open(script, "w") as handle:
        for lef in args.lef:
            handle.write(f"read_lef {lef}\n")
        handle.write(f"read_def {args.block_def}\n")
        handle.write(f"write_verilog {out}\n")
    with open(os.path.join(args.work, "write_pathgroup.log"), "w") as log:
        subprocess.run(["openroad", "-exit", "-no_init", script], stdout=log, stderr=subprocess.STDOUT,
                       check=True)
    return out


# ---- main --------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the routed channel")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-def")
    parser.add_argument("--block-netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--sram-models", required=True)
    parser.add_argument("--dac-model", nargs="+", required=True)
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--simulate", default="tools/simulate.sh")
    parser.add_argument("--work", default="build/scan_sim")
    parser.add_argument("--break", dest="break_chain", type=int, metavar="CHAIN",
                        help="simulate a copy with one scan input of CHAIN tied low")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for path in [args.top_netlist, args.bench, args.simulate] + args.dac_model:
        if not os.path.isfile(path):
            raise SystemExit(f"missing {path}")
    if not args.block_netlist and not (args.block_def and os.path.isfile(args.block_def)):
        raise SystemExit("missing the partition's routed netlist or DEF")

    cell_model = os.path.join(args.cells, "sg13g2_stdcell.v")
    outputs = cell_outputs_of(cell_model)
    outputs["dacser"] = {"READY", "TXP", "TXN"}
    for sram in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                 "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"):
        outputs[sram] = {"A_DOUT", "B_DOUT"}

    # Chains of the partition, then of the top through it
    block_path = block_netlist(args)
    block = parse_netlist(block_path, outputs)["pathgroup"]
    block_lengths = {}
    for chain in range(BLOCK_CHAINS):
        segments, inversions, _ = trace(block, f"scan_out[{chain}]", f"scan_in[{chain}]")
        if any(segment[0] != "flops" for segment in segments):
            raise SystemExit(f"pathgroup chain {chain}: unexpected element {segments}")
        block_lengths[chain] = (sum(segment[1] for segment in segments), inversions % 2)

    outputs["pathgroup"] = {port for port, direction in block.directions.items() if direction == "output"}
    top = parse_netlist(args.top_netlist, outputs)["londrina"]
    lengths = []
    print(f"{'chain':<6} {'flops':>6} {'latches':>8} {'length':>7} {'inverted':>9}  route")
    for chain in range(TOP_CHAINS):
        flops, latches, inverted, route = top_chain(top, block_lengths, chain)
        check_route(chain, route)
        lengths.append((flops, latches, inverted))
        print(f"{chain:<6} {flops:>6} {latches:>8} {flops + latches:>7} {inverted:>9}  {', '.join(route)}")

    # Simulation files
    top_path = args.top_netlist
    if args.break_chain is not None:
        top_path = os.path.join(args.work, "londrina_broken.v")
        victim = broken_copy(args.top_netlist, top_path, args.break_chain, top)
        print(f"broken copy: scan input of {victim} (chain {args.break_chain}) tied low")

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        for path in [os.path.join(args.cells, "sg13g2_udp.v"), cell_model]:
            handle.write(os.path.abspath(path) + "\n")
        for name in ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
                     "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
                     "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x16_c2_bm_bist.v"):
            handle.write(os.path.abspath(os.path.join(args.sram_models, name)) + "\n")
        for path in args.dac_model + [block_path, top_path, args.bench]:
            handle.write(os.path.abspath(path) + "\n")

    plusargs = []
    for chain, (flops, latches, inverted) in enumerate(lengths):
        plusargs += [f"+length{chain}={flops}", f"+inverted{chain}={inverted}"]
    log_path = os.path.join(args.work, "simulation.log")
    with open(log_path, "w") as log:
        result = subprocess.run([args.simulate, "--top", "scan_shift_tb", "--files", file_list, "--netlist",
                                 "--define", "FUNCTIONAL"]
                                + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    print(result.stdout, end="")

    passed = result.returncode == 0 and "SCAN SHIFT PASS" in result.stdout
    print(f"scan shift {'passed' if passed else 'FAILED'} (log {log_path})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
