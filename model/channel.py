# ---------------------------------------------------------------------------
# channel.py   Cycle model of the channel at the macro pins
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

from . import timing as T
from .fixed import cmul, rnd, sat
from .packets import Decoder, Write
from .pathgroup import ModelError, Partition
from .resampler import Resampler


@dataclass
class Word:
    rst_n: int = 1
    ready: int = 1
    valid: int = 0
    sop: int = 0
    cfg: int = 0
    q: int = 0
    i: int = 0


@dataclass
class Epoch:
    release: int                        # R0, first cycle with rst_n high
    end: int                            # first cycle of the next reset, or the run length
    resampler: Resampler = None
    partitions: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    ratios: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    hazards: list = field(default_factory=list)


@dataclass
class Result:
    expect: list                        # per cycle: (valid, data_i, data_q)
    epochs: list
    errors: list

    @property
    def st_error_from(self):
        """First cycle with st_error high in the last reset epoch, or None."""
        if not self.epochs or not self.epochs[-1].errors:
            return None
        return min(cycle for cycle, _ in self.epochs[-1].errors)

    @property
    def st_error(self):
        first = self.st_error_from
        return 1 if first is not None and first < len(self.expect) else 0

    def word(self, cycle):
        valid, di, dq = self.expect[cycle]
        return (valid << 28) | ((dq & 0x3FFF) << 14) | (di & 0x3FFF)


def epochs_of(stimulus):
    if not stimulus or stimulus[0].rst_n:
        raise ModelError("the stimulus must start in reset")
    found = []
    for cycle in range(1, len(stimulus)):
        if stimulus[cycle].rst_n and not stimulus[cycle - 1].rst_n:
            found.append(cycle)
    bounds = []
    for release in found:
        end = release
        while end < len(stimulus) and stimulus[end].rst_n:
            end += 1
        bounds.append(Epoch(release, end))
    return bounds


def front(stimulus, epoch):
    decoder = Decoder()
    resampler = Resampler(epoch.errors)
    epoch.resampler = resampler
    for cycle in range(epoch.release, epoch.end):
        resampler.coefficient_stage(cycle)
        word = stimulus[cycle]
        if cycle < epoch.release + T.LINK_IGNORED or not word.valid:
            continue
        resampler.arrive(cycle, (word.i, word.q))
        action, error = decoder.byte(word.sop, word.cfg)
        if error:
            epoch.errors.append((cycle + T.DECODER_ERROR, error))
        if isinstance(action, Write):
            epoch.writes.append((cycle + T.LANE_ISSUE, action))
        elif action:
            resampler.ratio.set(cycle + T.RATIO_REGISTER, action[1])
            epoch.ratios.append((cycle, action[1]))


def back(epoch):
    release = epoch.release + T.PARTITION_RELEASE
    for position in range(T.PARTITIONS):
        partition = Partition(position, release, epoch.end, epoch.errors, epoch.hazards)
        hop = T.broadcast_hops(position)
        for cycle, write in epoch.writes:
            if write.path // T.PATHS == position and cycle + hop < epoch.end:
                partition.configure(cycle + hop, write)
        partition.build()
        epoch.partitions.append(partition)


def output(stimulus, epoch, cycle):
    resampler = epoch.resampler
    if resampler.c0 is None:
        return (0, 0, 0)
    k = cycle - resampler.c0 - T.PIPELINE
    if k < 0:
        return (0, 0, 0)
    seen = cycle - T.READY_DELAY
    if seen < epoch.release + T.TOP_RELEASE or not stimulus[seen].ready:
        return (0, 0, 0)
    total_i = total_q = 0
    for partition in epoch.partitions:
        product = cycle - T.SUM_STAGES - T.result_hops(partition.position) - T.CMUL_STAGES
        for path in partition.paths:
            if not path.enable.at(product):
                continue
            sample = path.delayed(resampler.outputs, k, product)
            yi, yq = cmul(sample, path.tap_at(product))
            total_i += yi
            total_q += yq
    return (1, sat(rnd(total_i, 2), 14), sat(rnd(total_q, 2), 14))


def simulate(stimulus):
    epochs = epochs_of(stimulus)
    expect = [(0, 0, 0)] * len(stimulus)
    for epoch in epochs:
        front(stimulus, epoch)
        back(epoch)
        for cycle in range(epoch.release, epoch.end):
            expect[cycle] = output(stimulus, epoch, cycle)
    errors = [e for epoch in epochs for e in epoch.errors]
    return Result(expect, epochs, errors)
