#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py   Writes the testbench cases from the model
# ---------------------------------------------------------------------------

import argparse
import math
import random
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from . import packets as P
from . import timing as T
from .channel import Word, simulate
from .signals import fading, interpolator, noise, silence, tone
from .stimulus import CONTRACT, DENSE, SILENT, Builder
from .vectors import write_case

COEFFICIENTS = interpolator()
WIDE_COEFFICIENTS = interpolator(window_beta=2.5)
PATH_TOTAL = T.PARTITIONS * T.PATHS
CASES = {}
CASE_FOLDER = {"release": "", "dual": "dual", "north": "north"}
CASE_ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases" / CASE_FOLDER[T.BUILD]
RESET_CYCLES = 4
MARKER = (2047, 2047)
MARKER_WINDOW = 48
LONG_SAMPLES = 140
LONG_UPDATES = 15500
LONG_GAIN_STEP = {1: 0x1400, 2: 0x0C00}
MARKER_RULE = ("marker CYCLE DELAY: the marker word enters the pins in CYCLE and reaches the macro through",
               "the one enabled path, whose delay is DELAY; its response is the largest macro word",
               "(|DATA_I| + |DATA_Q|) in cycles CYCLE + DELAY to CYCLE + DELAY + 47, and that word is unique;",
               "every macro word from CYCLE up to the first word of the response is zero")

def case(*settings, builds=None):
    """Registers a case for the builds with these paths per partition.

    A case written for two paths per partition alone carries the prefix
    dual_, so every build names its runs alike. With builds given, only
    those builds write the case, so the cases of the other builds stay as
    they are.
    """
    def register(function):
        if T.PATHS in settings and (builds is None or T.BUILD in builds):
            CASES[function.__name__.removeprefix("dual_")] = function
        return function
    return register


# ---- configuration helpers ------------------------------------------------

def load_coefficients(builder, partition, phases=range(32), table=COEFFICIENTS, lane=0):
    for phase in phases:
        for j in range(8):
            index = phase * 8 + j
            builder.send(P.coef(partition * T.PATHS + lane, index, table[index]))


def load_coefficients_for(builder, paths, phases=range(32), table=COEFFICIENTS):
    for partition in sorted({path // T.PATHS for path in paths}):
        load_coefficients(builder, partition, phases, table)


def load_trajectory(builder, path, samples, first=0):
    for offset, (i, q) in enumerate(samples):
        builder.send(P.traj(path, (first + offset) % 256, i, q))


def configure(builder, path, delay=0, gain=0x8000, step=0):
    builder.send(P.delay(path, delay), P.gain(path, gain), P.step(path, step))


def landing(builder, path):
    """bc_in cycle of the path's partition that holds the last packet sent."""
    return builder.cycle - 1 + T.LANE_ISSUE + T.broadcast_hops(path // T.PATHS)


def lane_cycle(builder, path):
    """Cycle from which the last packet sent is in the path's configuration register."""
    return landing(builder, path) + T.CONFIG_REGISTER


def enable(builder, path, on=True):
    builder.send(P.enable(path, on))
    builder.drain()
    return lane_cycle(builder, path)


def settle(builder, enabled):
    """Runs until a path enabled in `enabled` has its first tap."""
    builder.until(enabled + T.RESTART_CYCLES + T.FRAME + 8)


# ---- checks ---------------------------------------------------------------

def marker_latencies(result, markers):
    """Latency of each marker, taken at the unique largest word of its window."""
    latencies = []
    for cycle, delay in markers:
        window = range(cycle + delay, min(cycle + delay + MARKER_WINDOW, len(result.expect)))
        size = [abs(result.expect[c][1]) + abs(result.expect[c][2]) for c in window]
        peak = max(size)
        if peak == 0 or size.count(peak) != 1:
            raise AssertionError(f"marker at {cycle} has no unique peak")
        arrival = window[size.index(peak)]
        quiet = [c for c in range(cycle, arrival) if result.expect[c][1] or result.expect[c][2]]
        if quiet and quiet[0] < arrival - 8:
            raise AssertionError(f"marker at {cycle} is not alone before its response")
        latencies.append((cycle, delay, arrival - cycle))
    return latencies


def finish(name, builder, result, meta=(), comments=(), markers=(), error=0, root=None):
    if result.epochs[-1].hazards:
        raise AssertionError(f"{name}: trajectory writes in the order-free window {result.epochs[-1].hazards[:3]}")
    if result.st_error != error:
        raise AssertionError(f"{name}: st_error {result.st_error}, expected {error}: {result.errors[:5]}")
    meta = list(meta)
    if result.st_error:
        meta.append(("st_error_from", result.st_error_from))
        comments = list(comments) + ["st_error_from: first cycle in which st_error is high at its pin"]
    if markers:
        comments = list(comments) + list(MARKER_RULE)
        exact = all(ratio == 0x4000_0000 for _, ratio in result.epochs[-1].ratios)
        for cycle, delay, latency in marker_latencies(result, markers):
            if latency - delay > 20 or latency < delay or (exact and latency != T.PIPELINE + delay):
                raise AssertionError(f"{name}: marker at {cycle} has latency {latency} at delay {delay}")
            meta.append(("marker", f"{cycle} {delay}"))
    folder = Path(root) / name
    write_case(folder, builder.words, result, meta, comments)
    return len(builder.words), result.st_error


# ---- cases ----------------------------------------------------------------

@case(1, 2)
def workload(root):
    delays = [0, 1, 127, 254, 3, 64, 200, 33]
    gains = [0x3400, 0x3000, 0x2800, 0x3800, 0x1800, 0x2000, 0x2c00, 0x1400]
    steps = [0x4000, 0x1000, 0x2000, 0x0800, 0x3000, 0x0400, 0x0c00, 0x0100]
    builder = Builder(seed=11)
    builder.reset(RESET_CYCLES)
    builder.source = noise(101)

    # coefficients, trajectories and path settings
    for partition in range(T.PARTITIONS):
        load_coefficients(builder, partition)
    for path in range(PATH_TOTAL):
        load_trajectory(builder, path, fading(13, seed=200 + path, level=0.6, scatter=0.2))
        configure(builder, path, delays[path], gains[path], steps[path])
    builder.drain()

    # latency markers, each on a path enabled alone, longest delay first
    builder.source = silence
    quiet = builder.cycle
    markers = []
    order = sorted(range(PATH_TOTAL), key=lambda p: -delays[p])
    for path in order:
        settle(builder, enable(builder, path))
        builder.until(quiet + T.PIPELINE + max(delays) + 8)
        markers.append((builder.mark(MARKER), delays[path]))
        builder.run(T.PIPELINE + delays[path] + 4)
        if path != order[-1]:
            enable(builder, path, False)

    # sustained traffic on every path
    for path in order[:-1]:
        builder.send(P.enable(path, 1))
    builder.drain()
    builder.run(T.RESTART_CYCLES + T.FRAME + 8)
    builder.source = noise(102)
    steady = builder.cycle + T.PIPELINE + max(delays)
    builder.run(1600)
    result = simulate(builder.words)
    meta = [("ratio", "0x40000000"), ("steady", f"{steady} {len(builder.words) - 1}")]
    comments = [f"sustained workload at ratio 1.0, a word every cycle, all {PATH_TOTAL} paths enabled",
                "steady FIRST LAST: the throughput window, with every path's delay line full of traffic"]
    return finish("workload", builder, result, meta, comments, markers, root=root)


@case(1)
def ratio_half(root):
    builder = Builder(seed=21)
    builder.reset(RESET_CYCLES)
    builder.source = noise(111)
    builder.late = 0.3
    builder.send(P.ratio(0x2000_0000))
    load_coefficients_for(builder, [0], range(8))
    load_trajectory(builder, 0, fading(10, seed=300, level=0.7, scatter=0.15))
    configure(builder, 0, delay=0, gain=0x6000, step=0x0040)
    builder.drain()

    # latency markers at three delays
    builder.source = silence
    settle(builder, enable(builder, 0))
    markers = []
    current = 0
    for delay in (0, 1, 254):
        if delay != current:
            builder.send(P.delay(0, delay))
            builder.drain()
            builder.run(max(current, delay) + 40)
            current = delay
        markers.append((builder.mark(MARKER), delay))
        builder.run(T.PIPELINE + delay + 40)

    # random traffic
    builder.source = noise(112)
    builder.run(800)
    result = simulate(builder.words)
    comments = ["ratio 0.5, words at density 0.5 from the neighbor's accumulator, each up to one cycle late"]
    return finish("ratio_half", builder, result, [("ratio", "0x20000000")], comments, markers, root=root)


@case(1)
def ratio_half_full(root):
    builder = Builder(seed=22)
    builder.reset(RESET_CYCLES)
    builder.mode = DENSE
    builder.source = tone(0.011)
    load_coefficients_for(builder, [0], range(8))
    load_trajectory(builder, 0, fading(10, seed=301, level=0.7, scatter=0.15))
    configure(builder, 0, delay=3, gain=0x7000, step=0x0080)
    builder.drain()
    settle(builder, enable(builder, 0))

    # a word every cycle at ratio 0.5: the buffer overruns and drops words
    builder.send(P.ratio(0x2000_0000))
    builder.drain()
    builder.run(900)
    result = simulate(builder.words)
    comments = ["ratio 0.5 with a word every cycle: the elastic buffer overruns, drops words and sets st_error",
                "no packet follows the RATIO packet, so no byte rides on a dropped word"]
    return finish("ratio_half_full", builder, result, [("ratio", "0x20000000")], comments, error=1, root=root)


@case(1)
def path_enable(root):
    builder = Builder(seed=23)
    builder.reset(RESET_CYCLES)
    builder.source = noise(121)
    load_coefficients_for(builder, [2])
    load_coefficients_for(builder, [3], range(12))
    load_trajectory(builder, 2, fading(12, seed=310))
    load_trajectory(builder, 3, fading(10, seed=311))
    configure(builder, 2, delay=5, gain=0x5000, step=0x1000)
    configure(builder, 3, delay=254, gain=0x4000, step=0x0100)
    builder.drain()

    # configured while disabled, then enabled
    enable(builder, 2)
    builder.run(700)
    enable(builder, 3)
    builder.run(200)
    builder.send(P.coef(0, 40, 0x1234))
    builder.drain()
    builder.run(200)

    # path 2 off in mid-traffic, new trajectory, back on as a restart
    enable(builder, 2, False)
    builder.run(300)
    load_trajectory(builder, 2, fading(12, seed=312, level=0.3, scatter=0.3))
    configure(builder, 2, delay=9, gain=0x6000, step=0x2000)
    builder.drain()
    builder.run(50)
    enable(builder, 2)
    builder.run(700)
    result = simulate(builder.words)
    comments = ["paths 2 and 3 configured while disabled; path 2 disabled in mid-traffic and enabled again;",
                "partition 0 takes a coefficient write while paths 2 and 3 run"]
    return finish("path_enable", builder, result, [("ratio", "0x40000000")], comments, root=root)


@case(1, 2)
def full_scale(root):
    builder = Builder(seed=24)
    builder.reset(RESET_CYCLES)

    def extremes(number):
        if number % 7 < 4:
            return (2047, -2048) if number % 2 else (-2048, 2047)
        return (-2048, -2048) if number % 3 else (2047, 2047)
    builder.source = extremes

    for partition in range(T.PARTITIONS):
        load_coefficients(builder, partition, range(13))
    for path in range(PATH_TOTAL):
        if path % 2:
            # peaks between points 1 and 2 above full scale, so the upsampler clips
            # points 1 to 5 and the fading interpolator overshoots between them
            peak = [round(33000 * math.cos(math.pi * 0.5 * (j - 3 - 3 / 32))) for j in range(9)]
            samples = [(max(-32768, min(32767, v)), max(-32768, min(32767, -v))) for v in peak]
            if path >= 4:
                # at two paths the upper partitions take the peak on Q
                samples = [(q, i) for i, q in samples]
        elif path == 6:
            # a tap just below full scale, within 128 of the saturation bound
            samples = [(32700, 32700)] * 9
        else:
            samples = [(-32768, -32768)] * 9
        load_trajectory(builder, path, samples)
        configure(builder, path, delay=path, gain=0xFFFF if path % 4 < 2 else 0x8000, step=0x0800)
    builder.drain()
    for path in range(PATH_TOTAL):
        builder.send(P.enable(path, 1))
    builder.drain()
    builder.run(T.RESTART_CYCLES + T.FRAME + 16)

    # Farrow overshoot at a fractional ratio
    builder.send(P.ratio(0x3000_0000))
    builder.drain()
    builder.run(600)
    result = simulate(builder.words)
    comments = [f"full-scale samples and taps on all {PATH_TOTAL} paths, saturating the Farrow filter,",
                "the upsampler, the fading interpolator, the gain, the complex multiply and the 14-bit sum"]
    return finish("full_scale", builder, result, [], comments, root=root)


def fading_max_stimulus(choose):
    builder = Builder(seed=25)
    builder.reset(RESET_CYCLES)
    builder.source = noise(131)
    base = [fading(40, seed=320, level=0.5, scatter=0.35, rate=0.15)]
    load_coefficients_for(builder, [0])
    load_trajectory(builder, 0, base[0][:10])
    configure(builder, 0, delay=7, gain=0x6000, step=0x4000)
    builder.drain()
    enable(builder, 0)

    # trajectory packets back to back
    landings = []
    start = builder.cycle
    revision = {}
    for number in range(400):
        path = 0
        last = start + 6 * (number + 1) - 1
        landed = last + T.LANE_ISSUE + T.broadcast_hops(0) + T.TRAJ_WRITE
        index = choose(path, landed, number)
        landings.append((path, landed))
        revision[path, index] = revision.get((path, index), 0) + 1
        i, q = base[path][index % 40]
        turn = 1 - 0.02 * revision[path, index]
        builder.send(P.traj(path, index, round(i * turn), round(q * turn)))
    builder.drain()
    builder.run(200)
    return builder, landings


@case(1)
def fading_max(root):
    builder, _ = fading_max_stimulus(lambda path, landed, number: 10 + number % 20)
    result = simulate(builder.words)
    runs = {path.index: path.runs[0] for partition in result.epochs[-1].partitions
            for path in partition.paths if path.index == 0}

    def choose(path, landed, number):
        # ahead of the read point, outside every order-free window
        run = runs[path]
        future = [j for j, at in run.reads.items() if at > landed + 8]
        base = min(future) if future else max(run.reads) + 1
        for offset in range(12):
            index = base + (number + offset) % 12
            if index in run.reads:
                late = run.unused.get(index, run.stop)
                if run.reads[index] - 6 <= landed < late + 6:
                    continue
            return index
        raise AssertionError("no safe trajectory index")

    builder, _ = fading_max_stimulus(choose)
    result = simulate(builder.words)
    comments = ["path 0 at step 0x4000 while TRAJ packets for it arrive back to back,",
                "every write kept outside the order-free window of its sample"]
    return finish("fading_max", builder, result, [("ratio", "0x40000000")], comments, root=root)


def small_setup(builder, paths, seed, step=0x0100, delay=2):
    load_coefficients_for(builder, paths, range(8))
    for path in paths:
        load_trajectory(builder, path, fading(10, seed=seed + path, level=0.6, scatter=0.2))
        configure(builder, path, delay=delay + 11 * path, gain=0x6000 - 0x1000 * path, step=step)
    builder.drain()


@case(1)
def reset_mid(root):
    builder = Builder(seed=26)
    builder.reset(RESET_CYCLES)
    builder.source = noise(141)
    small_setup(builder, (0,), 330)
    settle(builder, enable(builder, 0))
    builder.run(300)

    # reset for the minimum length in the middle of a GAIN packet
    builder.send(P.gain(0, 0x1234))
    builder.run(2)
    builder.reset(2)
    release = builder.cycle
    builder.raw(Word(valid=1, sop=1, cfg=(P.ENABLE << 4) | 0, i=1000, q=-1000))
    builder.queue.append((0, 0x01))
    builder.run(4)

    # reload after reset, with the longest delay
    small_setup(builder, (0,), 340, delay=254)
    settle(builder, enable(builder, 0))
    builder.run(300)
    result = simulate(builder.words)
    meta = [("reset_low", f"{release - 2} {release - 1}"), ("reset_release", release),
            ("word_dropped", release), ("word_accepted", release + T.LINK_IGNORED)]
    comments = ["rst_n low for two cycles in mid-traffic; R0 = reset_release;",
                "the ENABLE header in R0 is dropped and its payload byte in R0 + 4 is idle;",
                "after the reload the path runs with delay 254"]
    return finish("reset_mid", builder, result, meta, comments, root=root)


@case(1)
def packets(root):
    builder = Builder(seed=27)
    builder.reset(RESET_CYCLES)
    builder.junk = True
    builder.source = noise(151)
    small_setup(builder, (0,), 350)
    settle(builder, enable(builder, 0))
    builder.run(60)

    def raw(*pairs):
        return list(pairs)

    sequence = [
        raw((1, 0x90), (0, 0x21), (0, 0x05)),                # unknown type 9, payload ignored
        raw((1, 0x00), (0, 0x20)),                           # unknown type 0
        P.delay(0, 255),                                     # illegal delay
        P.step(0, 0x4001),                                   # step above the limit
        P.ratio(0x1FFF_FFFF), P.ratio(0x4000_0001),          # ratio out of range
        P.gain(PATH_TOTAL, 0x7000), P.enable(15, 1),         # path out of range
        P.gain(0, 0x1111)[:2] + P.delay(0, 20),              # GAIN aborted by a DELAY header
        P.gain(0, 0x7000) + raw((0, 0x44), (0, 0x55)),       # trailing bytes are idle
        P.step(0, 0x0200) + P.delay(0, 6) + P.gain(0, 0x5000),  # back to back
        P.coef(0, 17, 0x2000),                               # coefficient write while path 0 runs
        P.coef(2, 17, COEFFICIENTS[17]),                     # path 2 idle: accepted
    ]
    for packet in sequence:
        builder.send(packet)
        builder.drain()
        builder.run(40)

    # the dropped coefficient write must not show after a restart
    enable(builder, 0, False)
    builder.run(20)
    settle(builder, enable(builder, 0))
    builder.run(200)
    result = simulate(builder.words)
    comments = ["malformed, unknown, aborted, out-of-range and back-to-back packets; junk on idle words"]
    return finish("packets", builder, result, [("ratio", "0x40000000")], comments, error=1, root=root)


@case(1)
def ready(root):
    builder = Builder(seed=28)
    builder.reset(RESET_CYCLES)
    builder.source = noise(161)
    small_setup(builder, (0,), 360, step=0x0200)
    settle(builder, enable(builder, 0))
    builder.run(100)
    for low, high in [(50, 100), (1, 1), (1, 1), (1, 3), (2, 1), (3, 5), (1, 1), (20, 60)]:
        builder.ready = 0
        builder.run(low)
        builder.ready = 1
        builder.run(high)
    builder.run(100)
    result = simulate(builder.words)
    comments = ["READY falls and rises in mid-stream; VALID and DATA are zero while it is seen low"]
    return finish("ready", builder, result, [("ratio", "0x40000000")], comments, root=root)


@case(1)
def changes(root):
    builder = Builder(seed=29)
    builder.reset(RESET_CYCLES)
    builder.source = noise(171, amplitude=1200)
    load_coefficients_for(builder, [0])
    load_coefficients_for(builder, [1], range(16), WIDE_COEFFICIENTS)
    load_trajectory(builder, 0, fading(14, seed=370))
    load_trajectory(builder, 1, fading(10, seed=371))
    configure(builder, 0, delay=4, gain=0x5000, step=0x1000)
    configure(builder, 1, delay=100, gain=0x3000, step=0x0200)
    builder.drain()
    enable(builder, 0)
    settle(builder, enable(builder, 1))
    builder.run(200)
    for packet in [P.delay(0, 17), P.gain(1, 0x6000), P.coef(2, 40, 0x1234), P.step(0, 0x4000),
                   P.ratio(0x3333_3333), P.delay(1, 3), P.ratio(0x2666_6666), P.step(1, 0x0010),
                   P.gain(0, 0x1000), P.ratio(0x4000_0000)]:
        builder.send(packet)
        builder.drain()
        builder.run(220)
    result = simulate(builder.words)
    comments = ["delay, gain, step and ratio changed in mid-stream; the neighbor follows every ratio;",
                "partitions 0 and 1 hold different coefficient sets, and partition 2 takes a",
                "coefficient write while the other two run"]
    return finish("changes", builder, result, [], comments, root=root)


@case(1)
def restarts(root):
    builder = Builder(seed=31)
    builder.reset(RESET_CYCLES)
    builder.source = noise(191, amplitude=200)

    # deep negative taps, between -32767 and -24576 at unit gain
    for partition in range(T.PARTITIONS):
        load_coefficients(builder, partition, range(16))
    for path in range(PATH_TOTAL):
        samples = [(-27500 + round(2500 * math.sin(0.9 * n + path)), -28500 + round(2500 * math.cos(0.7 * n - path)))
                   for n in range(12)]
        load_trajectory(builder, path, samples)
        configure(builder, path, delay=path + 2, gain=0x8000, step=0x0800)
    builder.drain()
    for path in range(PATH_TOTAL):
        builder.send(P.enable(path, 1))
    builder.drain()
    settle(builder, lane_cycle(builder, PATH_TOTAL - 1))
    builder.run(40)

    # GAIN packets three cycles apart land at every offset from the sampling cycle
    for path in range(PATH_TOTAL):
        for gain in (0x9000, 0x7400, 0xA000, 0x8800, 0xFFFF, 0x7800, 0x8000):
            builder.send(P.gain(path, gain))
        builder.drain()
        builder.run(24)

    # The lane holds the data of its last write, so each path is enabled
    # again before any other write with data bit 0 set passes.
    for path in range(PATH_TOTAL):
        enable(builder, path, False)
        builder.run(30)
        enable(builder, path)
        builder.run(40)
    builder.run(T.RESTART_CYCLES + T.FRAME + 60)
    result = simulate(builder.words)
    comments = ["taps between -32767 and -24576 and beyond full scale on all paths,",
                "GAIN writes at every offset from the sampling cycle, and each path",
                "disabled and enabled again with no other lane write in between"]
    return finish("restarts", builder, result, [("ratio", "0x40000000")], comments, root=root)


@case(1)
def underrun(root):
    builder = Builder(seed=32)
    builder.reset(RESET_CYCLES)
    builder.source = noise(201)
    builder.late = 0.3
    builder.send(P.ratio(0x3000_0000))
    small_setup(builder, (0, 3), 390, step=0x0200)
    enable(builder, 0)
    settle(builder, enable(builder, 3))

    # the first error comes from the far partition and climbs the whole status lane
    builder.send(P.coef(3, 17, 0x2000))
    builder.drain()
    builder.run(100)

    # The neighbor stalls twice and stays behind, so from then on each output
    # lacks window words that arrive in the cycle it takes them or later.
    for gap in (2, 5):
        builder.mode = SILENT
        builder.run(gap)
        builder.mode = CONTRACT
        builder.run(200)
    result = simulate(builder.words)
    comments = ["ratio 0.75; a coefficient write to running path 3 is the first error;",
                "the neighbor then falls two and then five cycles behind its contract,",
                "so windows miss their last words and read them as zero with an underrun"]
    return finish("underrun", builder, result, [("ratio", "0x30000000")], comments, error=1, root=root)


@case(1, 2)
def long_fading(root):
    builder = Builder(seed=30)
    builder.reset(RESET_CYCLES)
    builder.source = noise(181, amplitude=300)
    for partition in range(T.PARTITIONS):
        load_coefficients(builder, partition)

    # swings past full scale, so points and taps pass every saturation threshold
    for path in range(PATH_TOTAL):
        samples = [(round(34000 * math.sin(2 * math.pi * n / (19 + path) + path)),
                    round(34000 * math.cos(2 * math.pi * n / (23 - path) - path))) for n in range(LONG_SAMPLES)]
        samples = [(max(-32768, min(32767, i)), max(-32768, min(32767, q))) for i, q in samples]

        # Phase 0 passes a sample through unchanged, so at whole positions v
        # takes exactly -30720, a value the sweeps alone seldom hit.
        samples = [(-30720, -30720) if n % 9 == 4 else sample for n, sample in enumerate(samples)]
        load_trajectory(builder, path, samples)
        configure(builder, path, delay=9 * path + 2, gain=0x7000 - LONG_GAIN_STEP[T.PATHS] * path, step=P.STEP_MAX)
    builder.drain()
    for path in range(PATH_TOTAL):
        builder.send(P.enable(path, 1))
    builder.drain()

    # at the largest step the read index passes 128 after about 61,500 cycles
    enabled = lane_cycle(builder, PATH_TOTAL - 1)
    builder.until(enabled + T.RESTART_CYCLES + T.FRAME + LONG_UPDATES * T.UPDATE_PERIOD)
    result = simulate(builder.words)
    last = max(j for partition in result.epochs[-1].partitions for path in partition.paths
               for run in path.runs for j in run.reads)
    if last < 128:
        raise AssertionError(f"long_fading: trajectory read index reaches only {last}")
    comments = [f"all {PATH_TOTAL} paths at step 0x4000 until the trajectory read index has passed 128,",
                "on trajectories that swing past full scale"]
    return finish("long_fading", builder, result, [("ratio", "0x40000000")], comments, root=root)


# ---- cases at two paths per partition -------------------------------------
# Paths 2k and 2k + 1 share partition k, its coefficient memory and its
# trajectory port.

def dual_setup(builder, settings, seed, phases=range(8)):
    """Coefficients for each partition named, then each path's trajectory and (delay, gain, step)."""
    for partition in sorted({path // T.PATHS for path in settings}):
        load_coefficients(builder, partition, phases, lane=partition % T.PATHS)
    for path, (delay, gain, step) in settings.items():
        load_trajectory(builder, path, fading(10, seed=seed + path, level=0.6, scatter=0.2))
        configure(builder, path, delay, gain, step)
    builder.drain()


def enable_together(builder, paths, on=True):
    builder.send(*[P.enable(path, on) for path in paths])
    builder.drain()
    return lane_cycle(builder, paths[-1])


def restart_together(builder, first, second):
    """Enables both paths of a partition back to back, with one first update for both."""
    enabled = (builder.cycle + P.PAYLOAD[P.ENABLE] + T.LANE_ISSUE + T.broadcast_hops(first // T.PATHS)
               + T.CONFIG_REGISTER - builder.release - T.PARTITION_RELEASE)
    builder.run(-(enabled - 1) % T.FRAME)
    return enable_together(builder, (first, second))


def send_landing(builder, path, at, packet):
    """Sends a packet whose write is in the path's bc_in register in cycle at (a word every cycle)."""
    builder.until(at - T.LANE_ISSUE - T.broadcast_hops(path // T.PATHS) - len(packet) + 1)
    builder.send(packet)
    builder.drain()
    if landing(builder, path) != at:
        raise AssertionError(f"packet for path {path} lands in {landing(builder, path)}, not {at}")


@case(2)
def dual_ratio_half(root):
    builder = Builder(seed=41)
    builder.reset(RESET_CYCLES)
    builder.source = noise(411)
    builder.late = 0.3
    builder.send(P.ratio(0x2000_0000))
    load_coefficients(builder, 3, range(8), lane=1)
    load_trajectory(builder, 7, fading(10, seed=400, level=0.7, scatter=0.15))
    load_trajectory(builder, 6, fading(10, seed=401, level=0.5, scatter=0.25))
    configure(builder, 7, delay=0, gain=0x6000, step=0x0040)
    configure(builder, 6, delay=9, gain=0x4000, step=0x0100)
    builder.drain()

    # latency markers through path 7 alone
    builder.source = silence
    settle(builder, enable(builder, 7))
    markers = []
    current = 0
    for delay in (0, 1, 254):
        if delay != current:
            builder.send(P.delay(7, delay))
            builder.drain()
            builder.run(max(current, delay) + 40)
            current = delay
        markers.append((builder.mark(MARKER), delay))
        builder.run(T.PIPELINE + delay + 40)

    # random traffic on both paths of partition 3
    builder.source = noise(412)
    enable(builder, 6)
    builder.run(1000)
    result = simulate(builder.words)
    comments = ["ratio 0.5, words at density 0.5 from the neighbor's accumulator, each up to one cycle late;",
                "markers through path 7 alone, then random traffic on paths 6 and 7"]
    return finish("ratio_half", builder, result, [("ratio", "0x20000000")], comments, markers, root=root)


@case(2)
def dual_ratio_half_full(root):
    builder = Builder(seed=42)
    builder.reset(RESET_CYCLES)
    builder.mode = DENSE
    builder.source = tone(0.011)
    dual_setup(builder, {4: (3, 0x7000, 0x0080), 5: (40, 0x3000, 0x0200)}, 402)
    enable(builder, 4)
    settle(builder, enable(builder, 5))

    # a word every cycle at ratio 0.5: the buffer overruns and drops words
    builder.send(P.ratio(0x2000_0000))
    builder.drain()
    builder.run(900)
    result = simulate(builder.words)
    comments = ["ratio 0.5 with a word every cycle on paths 4 and 5: the elastic buffer overruns,",
                "drops words and sets st_error; no packet follows the RATIO packet"]
    return finish("ratio_half_full", builder, result, [("ratio", "0x20000000")], comments, error=1, root=root)


def dual_path_enable_stimulus(spray):
    builder = Builder(seed=43)
    builder.reset(RESET_CYCLES)
    builder.source = noise(421)
    load_coefficients(builder, 2, lane=1)
    load_coefficients(builder, 3, range(12))
    load_trajectory(builder, 4, fading(12, seed=420))
    load_trajectory(builder, 5, fading(24, seed=421, level=0.4, scatter=0.3))
    load_trajectory(builder, 7, fading(10, seed=422))
    configure(builder, 4, delay=5, gain=0x5000, step=0x1000)
    configure(builder, 5, delay=254, gain=0x4000, step=0x2000)
    configure(builder, 7, delay=77, gain=0x3000, step=0x0100)
    builder.drain()

    # configured while disabled, then enabled
    enable(builder, 4)
    builder.run(700)
    enable(builder, 5)
    builder.run(200)
    enable(builder, 7)
    builder.run(100)
    builder.send(P.coef(1, 40, 0x1234))
    builder.drain()
    builder.run(200)

    # path 4 off while path 5 runs, then a new trajectory and settings
    enable(builder, 4, False)
    builder.run(300)
    load_trajectory(builder, 4, fading(12, seed=423, level=0.3, scatter=0.3))
    configure(builder, 4, delay=9, gain=0x6000, step=0x2000)
    builder.drain()

    # Path 4 rewrites its half of word 9 across the window in which path 5
    # reads its own T[9] from the other half.
    if spray is None:
        builder.run(1500)
    else:
        low, high = spray
        for number, at in enumerate(range(low, high, T.TRAJ_WRITE_GAP)):
            send_landing(builder, 4, at, P.traj(4, 9, 9000 - 1100 * number, -6000 + 800 * number))
        builder.run(50)

    # path 4 restarts while path 5 runs
    enable(builder, 4)
    builder.run(700)
    return builder


@case(2)
def dual_path_enable(root):
    result = simulate(dual_path_enable_stimulus(None).words)
    run = result.epochs[-1].partitions[2].paths[1].runs[0]
    builder = dual_path_enable_stimulus((run.reads[9] - 12, run.unused[9] + 13))
    result = simulate(builder.words)
    comments = ["paths 4, 5 and 7 configured while disabled and enabled, path 5 with delay 254;",
                "partition 0 takes a coefficient write while partitions 2 and 3 run; path 4 is disabled",
                "in mid-traffic, rewrites its trajectory while path 5 reads the same words, and restarts"]
    return finish("path_enable", builder, result, [("ratio", "0x40000000")], comments, root=root)


DUAL_TRAJ_WRITES = 1200


def dual_fading_max_stimulus(choose):
    builder = Builder(seed=45)
    builder.reset(RESET_CYCLES)
    builder.source = noise(431)
    base = [fading(40, seed=440 + path, level=0.5, scatter=0.35, rate=0.15) for path in (0, 1)]
    load_coefficients(builder, 0, lane=1)
    for path in (0, 1):
        load_trajectory(builder, path, base[path][:10])
    configure(builder, 0, delay=7, gain=0x6000, step=0x4000)
    configure(builder, 1, delay=90, gain=0x5000, step=0x3400)
    builder.drain()

    # The paths restart together at different steps, so a read of one path
    # follows a read of another word by the other path, not of its own word.
    restart_together(builder, 0, 1)

    # Trajectory packets back to back, alternating between the paths. An idle
    # byte after every fifth moves the writes across the slot frame.
    revision = {}
    for number in range(DUAL_TRAJ_WRITES):
        path = number % 2
        last = builder.cycle + len(builder.queue) + P.PAYLOAD[P.TRAJ]
        index = choose(path, last + T.LANE_ISSUE + T.broadcast_hops(0) + T.TRAJ_WRITE, number)
        revision[path, index] = revision.get((path, index), 0) + 1
        i, q = base[path][index % 40]
        turn = 1 - 0.02 * revision[path, index]
        builder.send(P.traj(path, index, round(i * turn), round(q * turn)))
        if number % 5 == 4:
            builder.send([(0, 0)])
    builder.drain()

    # a sample read in the last write cycles is used only a row of points later
    builder.run(700)
    return builder


@case(2)
def dual_fading_max(root):
    builder = dual_fading_max_stimulus(lambda path, landed, number: 10 + (number // 2) % 20)
    result = simulate(builder.words)
    runs = {path.index: path.runs[0] for path in result.epochs[-1].partitions[0].paths}

    def choose(path, landed, number):
        # ahead of the path's own read point, outside every order-free window
        run = runs[path]
        future = [j for j, at in run.reads.items() if at > landed + 8]
        base = min(future) if future else max(run.reads) + 1
        for offset in range(12):
            index = base + (number // 2 + offset) % 12
            if index in run.reads:
                late = run.unused.get(index, run.stop)
                if run.reads[index] - 6 <= landed < late + 6:
                    continue
            return index
        raise AssertionError("no safe trajectory index")

    builder = dual_fading_max_stimulus(choose)
    result = simulate(builder.words)
    comments = ["paths 0 and 1 at steps 0x4000 and 0x3400, restarted together, while TRAJ packets for both",
                "arrive back to back; every write is kept outside its own path's order-free window"]
    return finish("fading_max", builder, result, [("ratio", "0x40000000")], comments, root=root)


@case(2)
def dual_reset_mid(root):
    builder = Builder(seed=46)
    builder.reset(RESET_CYCLES)
    builder.source = noise(441)
    dual_setup(builder, {0: (2, 0x6000, 0x0100), 1: (13, 0x5000, 0x0180), 6: (68, 0x3000, 0x0100)}, 450)
    enable(builder, 0)
    enable(builder, 6)
    settle(builder, enable(builder, 1))
    builder.run(300)

    # reset for the minimum length in the middle of a GAIN packet
    builder.send(P.gain(1, 0x1234))
    builder.run(2)
    builder.reset(2)
    release = builder.cycle
    builder.raw(Word(valid=1, sop=1, cfg=(P.ENABLE << 4) | 1, i=1000, q=-1000))
    builder.queue.append((0, 0x01))
    builder.run(4)

    # reload both paths of partition 0 after reset, one with the longest delay
    dual_setup(builder, {0: (254, 0x6000, 0x0100), 1: (37, 0x4800, 0x0200)}, 460)
    settle(builder, enable_together(builder, (0, 1)))
    builder.run(300)
    result = simulate(builder.words)
    meta = [("reset_low", f"{release - 2} {release - 1}"), ("reset_release", release),
            ("word_dropped", release), ("word_accepted", release + T.LINK_IGNORED)]
    comments = ["rst_n low for two cycles in mid-traffic with paths 0, 1 and 6 running; R0 = reset_release;",
                "the ENABLE header of path 1 in R0 is dropped and its payload byte in R0 + 4 is idle;",
                "after the reload paths 0 and 1 restart together, path 0 with delay 254"]
    return finish("reset_mid", builder, result, meta, comments, root=root)


@case(2)
def dual_packets(root):
    builder = Builder(seed=47)
    builder.reset(RESET_CYCLES)
    builder.junk = True
    builder.source = noise(451)
    dual_setup(builder, {0: (2, 0x6000, 0x0100), 1: (9, 0x5000, 0x0100), 2: (15, 0x3800, 0x0100),
                         3: (20, 0x4000, 0x0100), 4: (30, 0x5800, 0x0100)}, 460)
    enable(builder, 0)
    settle(builder, enable(builder, 3))
    builder.run(60)

    def raw(*pairs):
        return list(pairs)

    sequence = [
        raw((1, 0x90), (0, 0x21), (0, 0x05)),                # unknown type 9, payload ignored
        raw((1, 0x00), (0, 0x20)),                           # unknown type 0
        P.delay(1, 255),                                     # illegal delay
        P.step(3, 0x4001),                                   # step above the limit
        P.ratio(0x1FFF_FFFF), P.ratio(0x4000_0001),          # ratio out of range
        P.gain(PATH_TOTAL, 0x7000), P.enable(15, 1),         # path out of range
        P.gain(0, 0x1111)[:2] + P.delay(0, 20),              # GAIN aborted by a DELAY header
        P.gain(3, 0x7000) + raw((0, 0x44), (0, 0x55)),       # trailing bytes are idle
        P.step(0, 0x0200) + P.delay(3, 6) + P.gain(0, 0x5000),  # back to back
        P.coef(1, 17, 0x2000),                               # path 1 idle, path 0 runs: dropped
        P.coef(2, 18, 0x2000),                               # path 2 idle, path 3 runs: dropped
        P.coef(5, 17, 0x3000),                               # partition 2 idle: written
    ]
    for packet in sequence:
        builder.send(packet)
        builder.drain()
        builder.run(40)

    # every path of partitions 0 to 2 restarts on the coefficients as they stand
    enable_together(builder, (0, 3), False)
    builder.run(20)
    settle(builder, enable_together(builder, (0, 1, 2, 3, 4)))
    builder.run(200)
    result = simulate(builder.words)
    comments = ["malformed, unknown, aborted, out-of-range and back-to-back packets; junk on idle words;",
                "coefficient writes through the idle path of a partition whose other path runs are dropped,",
                "one to an idle partition is written, and five paths then restart on the coefficients"]
    return finish("packets", builder, result, [("ratio", "0x40000000")], comments, error=1, root=root)


@case(2)
def dual_ready(root):
    builder = Builder(seed=48)
    builder.reset(RESET_CYCLES)
    builder.source = noise(461)
    dual_setup(builder, {2: (5, 0x5000, 0x0200), 3: (40, 0x4000, 0x0300), 5: (11, 0x3000, 0x0200)}, 470)
    settle(builder, enable_together(builder, (2, 3, 5)))
    builder.run(100)
    for low, high in [(50, 100), (1, 1), (1, 1), (1, 3), (2, 1), (3, 5), (1, 1), (20, 60)]:
        builder.ready = 0
        builder.run(low)
        builder.ready = 1
        builder.run(high)
    builder.run(100)
    result = simulate(builder.words)
    comments = ["READY falls and rises in mid-stream with paths 2, 3 and 5 running;",
                "VALID and DATA are zero while it is seen low"]
    return finish("ready", builder, result, [("ratio", "0x40000000")], comments, root=root)


@case(2)
def dual_changes(root):
    builder = Builder(seed=49)
    builder.reset(RESET_CYCLES)
    builder.source = noise(471, amplitude=1200)
    load_coefficients(builder, 0)
    load_coefficients(builder, 1, range(16), WIDE_COEFFICIENTS, lane=1)
    load_coefficients(builder, 3, range(16), lane=1)
    settings = {0: (4, 0x5000, 0x1000), 1: (60, 0x2800, 0x0800), 2: (100, 0x3000, 0x0200),
                3: (150, 0x2000, 0x0300), 7: (230, 0x2400, 0x0100)}
    for path, (delay, gain, step) in settings.items():
        load_trajectory(builder, path, fading(24, seed=480 + path))
        configure(builder, path, delay, gain, step)
    builder.drain()
    settle(builder, enable_together(builder, list(settings)))
    builder.run(200)
    for packet in [P.delay(0, 17), P.gain(3, 0x6000), P.coef(5, 40, 0x1234), P.step(1, 0x4000),
                   P.ratio(0x3333_3333), P.delay(2, 3), P.step(0, 0x3000), P.ratio(0x2666_6666),
                   P.step(2, 0x0010), P.gain(1, 0x1000), P.delay(7, 254), P.gain(0, 0x1800),
                   P.ratio(0x4000_0000)]:
        builder.send(packet)
        builder.drain()
        builder.run(220)
    result = simulate(builder.words)
    comments = ["delay, gain, step and ratio changed in mid-stream on both paths of partitions 0 and 1",
                "and on path 7; the neighbor follows every ratio; partitions 0 and 1 hold different",
                "coefficient sets, and partition 2 takes a coefficient write while the other three run"]
    return finish("changes", builder, result, [], comments, root=root)


@case(2)
def dual_restarts(root):
    builder = Builder(seed=51)
    builder.reset(RESET_CYCLES)
    builder.source = noise(491, amplitude=200)

    # deep negative taps, between -32767 and -24576 at unit gain
    for partition in range(T.PARTITIONS):
        load_coefficients(builder, partition, lane=partition % T.PATHS)
    for path in range(PATH_TOTAL):
        samples = [(-27500 + round(2500 * math.sin(0.9 * n + path)), -28500 + round(2500 * math.cos(0.7 * n - path)))
                   for n in range(12)]
        load_trajectory(builder, path, samples)
        configure(builder, path, delay=path + 2, gain=0x8000, step=0x0800)
    builder.drain()
    enabled = enable_together(builder, list(range(PATH_TOTAL)))
    settle(builder, enabled)
    builder.run(40)

    # GAIN packets three cycles apart land at every offset from the sampling
    # cycle; the largest gain is held for six cycles, so every path samples it
    for path in range(PATH_TOTAL):
        for gain in (0x9000, 0x7400, 0xA000, 0x8800, 0xFFFF, 0xFFFF, 0x7800, 0x8000):
            builder.send(P.gain(path, gain))
        builder.drain()
        builder.run(24)

    # STEP packets likewise, between values whose carries differ, so a step
    # taken one cycle off its sampling cycle moves the window wrongly
    for path in range(PATH_TOTAL):
        for _ in range(4):
            for step in (0x4000, 0x0000, 0x3FFF, 0x0001, 0x4000, 0x2000, 0x0000, 0x3000):
                builder.send(P.step(path, step))
            builder.drain()
            builder.run(7)
        builder.send(P.step(path, 0x0800))
        builder.drain()
        builder.run(24)

    # The lane holds the data of its last write, so each path is enabled
    # again before any other write with data bit 0 set passes.
    for path in range(PATH_TOTAL):
        enable(builder, path, False)
        builder.run(30)
        enable(builder, path)
        builder.run(40)

    # Both paths of a partition restart together. A write of the second
    # path's T[3] ahead of the enables is used, three writes take the port
    # during the loads, and a write of the first path's T[2] from e + 40 on
    # waits for the next pass. The lane data between the two ENABLE 0
    # packets and the restart is even.
    for partition in range(T.PARTITIONS):
        first, second = partition * T.PATHS, partition * T.PATHS + 1
        enable_together(builder, (first, second), False)
        builder.run(30)
        builder.send(P.traj(second, 3, -30000, -26000 - 500 * partition))
        builder.drain()
        restart_together(builder, first, second)
        builder.send(P.traj(first, 200, 100, 100), P.traj(second, 201, 200, 200), P.traj(first, 202, 300, 300))
        builder.drain()
        builder.run(60)
        builder.send(P.traj(first, 2, -32000, -32000))
        builder.drain()
        builder.run(40)
    builder.run(T.RESTART_CYCLES + T.FRAME + 60)
    result = simulate(builder.words)
    comments = ["taps between -32767 and -24576 and beyond full scale on all paths, GAIN and STEP writes at",
                "every offset from the sampling cycle, each path disabled and enabled again with no other lane",
                "write in between, then both paths of each partition restarted together while trajectory",
                "writes take the port"]
    return finish("restarts", builder, result, [("ratio", "0x40000000")], comments, root=root)


@case(2)
def dual_underrun(root):
    builder = Builder(seed=52)
    builder.reset(RESET_CYCLES)
    builder.source = noise(501)
    builder.late = 0.3
    builder.send(P.ratio(0x3000_0000))
    dual_setup(builder, {0: (2, 0x6000, 0x0200), 1: (13, 0x5000, 0x0200), 6: (68, 0x4000, 0x0200)}, 510)
    enable_together(builder, (0, 1))
    settle(builder, enable(builder, 6))

    # the first error comes from the far partition, through its idle path 7
    builder.send(P.coef(7, 17, 0x2000))
    builder.drain()
    builder.run(100)

    # The neighbor stalls twice and stays behind, so from then on each output
    # lacks window words that arrive in the cycle it takes them or later.
    for gap in (2, 5):
        builder.mode = SILENT
        builder.run(gap)
        builder.mode = CONTRACT
        builder.run(200)

    # a gap of 40 cycles loses the input until reset
    builder.mode = SILENT
    builder.run(40)
    builder.mode = CONTRACT
    builder.run(150)
    result = simulate(builder.words)
    if not result.epochs[-1].resampler.lost:
        raise AssertionError("underrun: the input is not lost")
    comments = ["ratio 0.75; a coefficient write through idle path 7 while path 6 runs is the first error;",
                "the neighbor then falls two and then five cycles behind its contract,",
                "so windows miss their last words and read them as zero with an underrun;",
                "a last gap of 40 cycles loses the input, and every later output is zero"]
    return finish("underrun", builder, result, [("ratio", "0x30000000")], comments, error=1, root=root)


@case(2)
def dual_input_lost(root):
    builder = Builder(seed=53)
    builder.reset(RESET_CYCLES)
    builder.source = noise(521, amplitude=1800)
    builder.send(P.ratio(0x2000_0000))
    dual_setup(builder, {2: (3, 0x7000, 0x0400), 3: (21, 0x6000, 0x0300), 6: (9, 0x5000, 0x0200)}, 530,
               range(16))
    enable_together(builder, (2, 3))
    settle(builder, enable(builder, 6))
    builder.run(200)

    # a gap of 80 cycles at ratio 0.5 leaves the input 40 words behind
    builder.mode = SILENT
    builder.run(80)

    # The neighbor then catches up with a word every cycle and keeps the
    # contract. The input stays lost, so every later output is zero.
    builder.mode = DENSE
    builder.run(160)
    builder.mode = CONTRACT
    builder.run(400)
    result = simulate(builder.words)
    if not result.epochs[-1].resampler.lost:
        raise AssertionError("input_lost: the input is not lost")
    comments = ["ratio 0.5 with paths 2, 3 and 6 running; a gap of 80 cycles loses the input,",
                "then the neighbor sends a word every cycle for 160 cycles and keeps the contract after,",
                "so every output from the loss on is zero although the buffer could refill"]
    return finish("input_lost", builder, result, [("ratio", "0x20000000")], comments, error=1, root=root)


def linear_coefficients():
    """Linear interpolation between T[k + 3] and T[k + 4], with 4 * T[k + 2] added.

    On trajectory words whose Q is 2047 modulo 4096, the Q sum of every point
    then ends 4 below a rounding step, so its low bits decide each point.
    """
    table = []
    for phase in range(32):
        table.extend([0, 0, 4, 16384 - 512 * phase, 512 * phase, 0, 0, 0])
    return table


def rounding_trajectory(count, seed):
    rng = random.Random(seed)
    samples = []
    for n in range(count):
        level = max(-8, min(7, round(7.4 * math.sin(0.7 * n + seed) + rng.uniform(-1, 1))))
        samples.append((rng.randint(-6000, 6000), 2047 + 4096 * level))
    return samples


@case(2)
def dual_point_rounding(root):
    builder = Builder(seed=54)
    builder.reset(RESET_CYCLES)
    builder.source = noise(541, amplitude=2000)
    load_coefficients(builder, 2, table=linear_coefficients(), lane=1)
    load_trajectory(builder, 4, rounding_trajectory(24, 4))
    load_trajectory(builder, 5, rounding_trajectory(24, 5))
    configure(builder, 4, delay=6, gain=0x4C00, step=0x4000)

    # path 5 takes odd settings while disabled
    configure(builder, 5, delay=33, gain=0x4001, step=0x3001)
    builder.drain()
    settle(builder, enable_together(builder, (4, 5)))
    builder.run(600)

    # odd settings for both paths while they run
    for packet in [P.gain(5, 0x3801), P.step(5, 0x2FFF), P.delay(5, 7), P.gain(4, 0x4401),
                   P.step(4, 0x3FFF), P.delay(4, 1), P.gain(5, 0x5001), P.step(5, 0x4000)]:
        builder.send(packet)
        builder.drain()
        builder.run(180)
    builder.run(600)
    result = simulate(builder.words)
    comments = ["paths 4 and 5 on a linear upsampler whose Q sums end 4 below a rounding step,",
                "so every point depends on the low bits of the accumulator; path 5 takes odd",
                "delay, gain and step values while disabled, and both paths take odd values while they run"]
    return finish("point_rounding", builder, result, [("ratio", "0x40000000")], comments, root=root)


# ---- north build ----------------------------------------------------------

def coef_error(root, partition):
    builder = Builder(seed=60 + partition)
    builder.reset(RESET_CYCLES)
    builder.source = noise(601 + partition)
    running = partition * T.PATHS + partition % T.PATHS
    idle = partition * T.PATHS + 1 - partition % T.PATHS
    dual_setup(builder, {running: (5 + partition, 0x5000, 0x0400)}, 610)
    settle(builder, enable(builder, running))
    builder.run(60)

    # the write through the idle path is dropped and is the case's only error
    builder.send(P.coef(idle, 17, 0x2000))
    builder.drain()
    builder.run(200)
    result = simulate(builder.words)
    comments = [f"path {running} runs alone; a coefficient write to partition {partition} through its idle",
                f"path {idle} is dropped, and it is the only error, so st_error rises from partition {partition}'s",
                "status register alone"]
    return finish(f"coef_error_{partition}", builder, result, [("ratio", "0x40000000")], comments,
                  error=1, root=root)



@case(2, builds=("north",))
def tap_limits(root):
    builder = Builder(seed=64)
    builder.reset(RESET_CYCLES)

    # small samples keep the 14-bit sum clear of its limit, so every tap shows
    builder.source = noise(641, amplitude=100)

    # Each trajectory steps from full scale to the opposite full scale between
    # T[3] and T[4], and the sign of I and Q at the start differs between
    # paths, so at unit gain and above every path's tap meets both limits.
    for partition in range(T.PARTITIONS):
        load_coefficients(builder, partition, range(32), lane=partition % T.PATHS)
    for path in range(PATH_TOTAL):
        start_i = 32767 if path % 2 == 0 else -32768
        start_q = -32768 if path % 4 < 2 else 32767
        samples = [(start_i, start_q)] * 4 + [(-1 - start_i, -1 - start_q)] * 8
        load_trajectory(builder, path, samples)
        configure(builder, path, delay=3 * path, gain=0xFFFF, step=0x4000)
    builder.drain()
    settle(builder, enable_together(builder, list(range(PATH_TOTAL))))
    builder.run(600)
    result = simulate(builder.words)
    for partition in result.epochs[-1].partitions:
        for path in partition.paths:
            taps = [tap for run in path.runs for tap in run.taps]
            for part in (0, 1):
                if {-32767, 32767} - {tap[part] for tap in taps}:
                    raise AssertionError(f"tap_limits: path {path.index} misses a limit on {'IQ'[part]}")
    comments = ["all 8 paths at gain 0xFFFF and step 0x4000 on trajectories that step from full scale",
                "to the opposite full scale, so the I and Q taps of every path meet both of their limits;",
                "small samples keep the sum below its limit"]
    return finish("tap_limits", builder, result, [("ratio", "0x40000000")], comments, root=root)

# Partition 3's error comes first in the case underrun.
@case(2, builds=("north",))
def coef_error_0(root):
    return coef_error(root, 0)


@case(2, builds=("north",))
def coef_error_1(root):
    return coef_error(root, 1)


@case(2, builds=("north",))
def coef_error_2(root):
    return coef_error(root, 2)


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("names", nargs="*")
    parser.add_argument("--root", default=str(CASE_ROOT))
    arguments = parser.parse_args()
    for name in arguments.names or list(CASES):
        cycles, error = CASES[name](arguments.root)
        print(f"{name:18s} {cycles:6d} cycles  st_error {error}")


if __name__ == "__main__":
    main()
