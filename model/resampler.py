# ---------------------------------------------------------------------------
# resampler.py   Elastic buffer, phase accumulator and Farrow filter
# ---------------------------------------------------------------------------

from bisect import bisect_right

from . import timing as T
from .fixed import lagrange

FRACTION_BITS = 30
FRACTION_MASK = (1 << FRACTION_BITS) - 1
RATIO_RESET   = 0x4000_0000


class Timeline:
    """Register value by cycle: each set() holds from its cycle on."""

    def __init__(self, initial):
        self.cycles = []
        self.values = []
        self.initial = initial

    def set(self, cycle, value):
        position = bisect_right(self.cycles, cycle)
        self.cycles.insert(position, cycle)
        self.values.insert(position, value)

    def at(self, cycle):
        position = bisect_right(self.cycles, cycle)
        return self.values[position - 1] if position else self.initial

    def changes(self):
        return list(zip(self.cycles, self.values))


class Accumulator:
    """n_k and F_k of the phase accumulator, extended on demand."""

    def __init__(self, ratio_at):
        self.ratio_at = ratio_at
        self.fraction = [0]
        self.count = [0]
        self.ratios = []

    def extend(self, k, limit=None):
        while len(self.fraction) <= k:
            step = len(self.fraction) - 1
            ratio = self.ratio_at(step, limit)
            total = self.fraction[-1] + ratio
            self.ratios.append(ratio)
            self.fraction.append(total & FRACTION_MASK)
            self.count.append(self.count[-1] + (total >> FRACTION_BITS))

    def n(self, k, limit=None):
        self.extend(k, limit)
        return self.count[k]

    def f(self, k, limit=None):
        self.extend(k, limit)
        return self.fraction[k]


class Resampler:
    """One reset epoch of the elastic buffer and the Farrow filter."""

    def __init__(self, errors):
        self.errors = errors
        self.ratio = Timeline(RATIO_RESET)
        self.c0 = None
        self.words = []
        self.arrivals = []
        self.outputs = []
        self.lost = False
        self.accumulator = Accumulator(self.step_ratio)

    def step_ratio(self, step, limit):
        cycle = self.c0 + T.START_DELAY + step - T.ACCUMULATOR_LEAD
        if limit is not None and cycle >= limit + T.RATIO_REGISTER:
            raise AssertionError("accumulator step needs a ratio not yet decoded")
        return self.ratio.at(cycle)

    def accumulator_n(self, cycle):
        """n in the accumulator register in cycle, 0 before output 0 is stepped."""
        k = cycle - self.c0 - T.ACCUMULATOR_STAGE
        return self.accumulator.n(k, cycle) if k >= 0 else 0

    def coefficient_stage(self, cycle):
        if self.c0 is None:
            return
        self.check_lost(cycle, bisect_right(self.arrivals, cycle - T.INPUT_REGISTER - T.RECEIVED_COUNT))
        k = cycle - self.c0 - T.START_DELAY
        if k < 0:
            return
        assert k == len(self.outputs)
        n = self.accumulator.n(k, cycle)
        mu = self.accumulator.f(k, cycle) >> 14
        available = 0 if self.lost else bisect_right(self.arrivals, cycle - T.BYPASS)
        window = []
        missing = False
        for index in range(n - 1, n + 3):
            if index < 0:
                window.append((0, 0))
            elif index >= available:
                window.append((0, 0))
                missing = True
            else:
                window.append(self.words[index])
        if missing:
            self.errors.append((cycle + T.UNDERRUN_ERROR, "underrun"))
        yi = lagrange(*(w[0] for w in window), mu, 12)
        yq = lagrange(*(w[1] for w in window), mu, 12)
        self.outputs.append((yi, yq))

    def check_lost(self, cycle, received):
        """Input lost from the first cycle with received - n at or below -32, until reset."""
        if received - self.accumulator_n(cycle) <= -T.INPUT_LOST:
            self.lost = True

    def arrive(self, cycle, sample):
        if self.c0 is None:
            self.c0 = cycle
        self.check_lost(cycle + T.INPUT_REGISTER, len(self.words))
        if self.lost:
            return False
        n = self.accumulator_n(cycle + T.INPUT_REGISTER)
        if len(self.words) - n >= T.BUFFER_WORDS - 1:
            self.errors.append((cycle + T.OVERRUN_ERROR, "overrun"))
            return False
        self.words.append(sample)
        self.arrivals.append(cycle)
        return True
