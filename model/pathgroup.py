# ---------------------------------------------------------------------------
# pathgroup.py   Partition: configuration, delay lines, fading engine
# ---------------------------------------------------------------------------

from . import timing as T
from .fixed import lagrange, rnd, sat, signed
from .packets import T_COEF, T_DELAY, T_ENABLE, T_GAIN, T_STEP, T_TRAJ
from .resampler import Timeline


class ModelError(Exception):
    """The stimulus makes an output depend on something the design leaves open."""


class Memory:
    """Write history of one SRAM, per address, for one reset epoch."""

    def __init__(self):
        self.history = {}

    def write(self, cycle, address, value):
        self.history.setdefault(address, []).append((cycle, value))

    def read(self, cycle, address):
        """Value of the last write landing before cycle, or None."""
        value = None
        for landed, data in self.history.get(address, ()):
            if landed < cycle:
                value = data
        return value

    def landings(self, address, low, high):
        return [c for c, _ in self.history.get(address, ()) if low <= c < high]


class Trajectory:
    """Trajectory macro of a partition, one masked half of the word per path."""

    def __init__(self, paths):
        self.halves = [Memory() for _ in range(paths)]
        self.writes = []

    def write(self, cycle, address, lane, value):
        if self.writes and cycle - self.writes[-1] < T.TRAJ_WRITE_GAP:
            raise ModelError(f"trajectory writes in cycles {self.writes[-1]} and {cycle} leave no cycle for a deferred read")
        self.writes.append(cycle)
        self.halves[lane].write(cycle, address, value)


class Run:
    """One enabled interval of a path, from its restart."""

    def __init__(self, path, start, stop, release):
        self.path = path
        self.start = start
        self.stop = stop
        local = start - release
        first = local + T.RESTART_CYCLES
        first += (-first) % T.FRAME
        self.first_update = first + release
        self.taps = []
        self.positions = []


class Path:
    def __init__(self, index, trajectory):
        self.index = index
        self.enable = Timeline(0)
        self.delay = Timeline(0)
        self.gain = Timeline(0)
        self.step = Timeline(0)
        self.trajectory = trajectory
        self.runs = []

    def delayed(self, samples, k, product):
        """Read register for the product formed in cycle `product`.

        Sample k was in bc_in three cycles earlier. The register reads zero
        until D + 1 samples have been written since reset.
        """
        delay = self.delay.at(product - T.DELAY_READ)
        return samples[k - delay] if k - delay >= 0 else (0, 0)

    def tap_at(self, cycle):
        for run in self.runs:
            if run.start <= cycle < run.stop:
                if cycle < run.first_update + T.TAP_HOLD:
                    return (0, 0)
                n = (cycle - run.first_update - T.TAP_HOLD) // T.UPDATE_PERIOD
                return run.taps[n]
        return (0, 0)


class Partition:
    def __init__(self, position, release, end, errors, hazards):
        self.position = position
        self.release = release
        self.end = end
        self.errors = errors
        self.hazards = hazards
        self.trajectory = Trajectory(T.PATHS)
        self.paths = [Path(position * T.PATHS + p, self.trajectory.halves[p]) for p in range(T.PATHS)]
        self.coefficients = Memory()

    # ---- configuration writes ---------------------------------------------

    def configure(self, cycle, write):
        lane = write.path - self.position * T.PATHS
        path = self.paths[lane]
        landed = cycle + T.CONFIG_REGISTER
        if write.target == T_ENABLE:
            path.enable.set(landed, write.data)
        elif write.target == T_DELAY:
            path.delay.set(cycle + T.DELAY_EFFECT, write.data)
        elif write.target == T_GAIN:
            path.gain.set(landed, write.data)
        elif write.target == T_STEP:
            path.step.set(landed, write.data)
        elif write.target == T_TRAJ:
            sample = (signed(write.data, 16), signed(write.data >> 16, 16))
            self.trajectory.write(cycle + T.TRAJ_WRITE, write.index, lane, sample)
        elif write.target == T_COEF:
            if any(p.enable.at(cycle + T.COEF_CHECK) for p in self.paths):
                rise = cycle + T.PARTITION_ERROR + T.status_hops(self.position) + T.STATUS_OUTPUT
                self.errors.append((rise, "coefficient write while enabled"))
            else:
                self.coefficients.write(cycle + T.COEF_WRITE, write.index, signed(write.data, 16))

    # ---- fading engine ----------------------------------------------------

    def build(self):
        for path in self.paths:
            level = 0
            start = None
            changes = path.enable.changes()
            for cycle, value in changes + [(self.end, 0)]:
                if value and not level:
                    start = cycle
                elif level and not value:
                    run = Run(path, start, min(cycle, self.end), self.release)
                    self.fade(path, run)
                    path.runs.append(run)
                level = value

    def fade(self, path, run):
        coefficients = {}
        points = {}
        trajectory = {}
        used = {j: run.start + T.FIRST_USED for j in range(8)}
        unused = {j: run.start + T.FIRST_UNUSED for j in range(8)}
        run.reads = used
        run.unused = unused

        def coefficient(address):
            if address not in coefficients:
                value = self.coefficients.read(run.start, address)
                if value is None:
                    raise ModelError(f"path {path.index} reads unwritten coefficient {address}")
                coefficients[address] = value
            return coefficients[address]

        def sample(j):
            if j not in trajectory:
                if j not in used:
                    raise ModelError(f"path {path.index} needs T[{j}] before its read")
                value = path.trajectory.read(used[j] + 1, j % 256)
                if value is None:
                    raise ModelError(f"path {path.index} reads unwritten trajectory sample {j % 256}")
                trajectory[j] = value
            return trajectory[j]

        def point(m):
            if m not in points:
                k, phase = m >> 5, m & 31
                total_i = total_q = 0
                for j in range(8):
                    h = coefficient(phase * 8 + j)
                    ti, tq = sample(k + j)
                    total_i += h * ti
                    total_q += h * tq
                points[m] = (sat(rnd(total_i, 14), 16), sat(rnd(total_q, 14), 16))
            return points[m]

        position = 0
        n = 0
        while True:
            update = run.first_update + n * T.UPDATE_PERIOD
            if update >= run.stop:
                break
            m, fraction = position >> 16, position & 0xFFFF

            # trajectory reads issued by this position
            newest = (m + T.TRAJ_USED_POINT) >> 5
            for j in range(max(used) + 1, newest + 1):
                used[j] = update + T.TRAJ_USED_AT
            newest = (m + T.TRAJ_UNUSED_POINT) >> 5
            for j in range(max(unused) + 1, newest + 1):
                unused[j] = update + T.TRAJ_UNUSED_AT
            for ahead in range(m, m + T.POINT_LEAD + 1):
                point(ahead)

            window = [point(m + i) for i in range(4)]
            gain = path.gain.at(update - T.PARAMETER_LEAD)
            vi = lagrange(*(w[0] for w in window), fraction, 16)
            vq = lagrange(*(w[1] for w in window), fraction, 16)
            run.taps.append((sat(rnd(vi * gain, 15), 16), sat(rnd(vq * gain, 15), 16)))
            run.positions.append(position)
            position += path.step.at(update - T.PARAMETER_LEAD)
            n += 1

        # writes between the two bounds have no defined order against the read
        for j, bound in used.items():
            late = unused.get(j, run.stop)
            landed = path.trajectory.landings(j % 256, bound + 1, late)
            if landed:
                self.hazards.append((path.index, j, landed, bound, late))
