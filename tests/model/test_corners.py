# ---------------------------------------------------------------------------
# test_corners.py   Bench cases reach the corners they are written for
# ---------------------------------------------------------------------------

from functools import lru_cache

import pytest

from model import timing as T
from model.channel import Word, simulate
from model.make_cases import CASE_ROOT as CASES, marker_latencies
from model.packets import T_COEF, T_ENABLE
from model.signals import interpolator


def signed_12(value):
    return value - 4096 if value & 0x800 else value


@lru_cache(maxsize=None)
def replay(name):
    """Model result of a committed case, read back from its stimulus file."""
    words = []
    for line in (CASES / name / "stim.hex").read_text().splitlines():
        if not line or line.startswith(("#", "/")):
            continue
        value = int(line, 16)
        words.append(Word(rst_n=value >> 35 & 1, ready=value >> 34 & 1, valid=value >> 33 & 1,
                          sop=value >> 32 & 1, cfg=value >> 24 & 0xFF,
                          q=signed_12(value >> 12 & 0xFFF), i=signed_12(value & 0xFFF)))
    return simulate(words)


def paths_of(result):
    return [path for partition in result.epochs[-1].partitions for path in partition.paths]


def enabled_at(result, cycle):
    """Partitions with a path enabled in a partition-local bc_in cycle."""
    return {partition.position for partition in result.epochs[-1].partitions
            for path in partition.paths if path.enable.at(cycle)}


# ---- coefficients ---------------------------------------------------------

def foreign_coefficient_writes(result):
    """COEF writes that reach partitions other than their own while those run."""
    found = []
    for cycle, write in result.epochs[-1].writes:
        if write.target != T_COEF:
            continue
        owner = write.path // T.PATHS
        for position in enabled_at(result, cycle + T.broadcast_hops(owner)) - {owner}:
            found.append((cycle, owner, position))
    return found


def test_changes_holds_two_coefficient_sets():
    result = replay("changes")
    partitions = result.epochs[-1].partitions
    first = [partitions[0].coefficients.read(10**9, a) for a in range(128)]
    second = [partitions[1].coefficients.read(10**9, a) for a in range(128)]
    assert first == interpolator()[:128]
    assert sum(a != b for a, b in zip(first, second)) > 100


def test_coefficient_writes_pass_running_partitions():
    running = {position for name in ("changes", "path_enable")
               for _, _, position in foreign_coefficient_writes(replay(name))}
    assert running == set(range(T.PARTITIONS))
    for name in ("changes", "path_enable"):
        assert replay(name).st_error == 0


# ---- restarts -------------------------------------------------------------

def test_restarts_reach_deep_negative_taps():
    for path in paths_of(replay("restarts")):
        taps = [tap for run in path.runs for tap in run.taps]
        for part in (0, 1):
            values = {tap[part] for tap in taps}
            assert any(-32767 < v < -24576 for v in values), (path.index, part)
            assert -32767 in values, (path.index, part)


def test_restarts_gain_writes_land_at_every_offset():
    for path in paths_of(replay("restarts")):
        run = path.runs[0]
        offsets = {(cycle - run.first_update + T.PARAMETER_LEAD) % T.UPDATE_PERIOD
                   for cycle, _ in path.gain.changes() if run.first_update < cycle < run.stop}
        assert offsets == set(range(T.UPDATE_PERIOD)), path.index


def test_restarts_enable_again_with_no_odd_data_between():
    result = replay("restarts")
    writes = result.epochs[-1].writes
    for path in range(T.PARTITIONS * T.PATHS):
        toggles = [n for n, (_, w) in enumerate(writes) if w.target == T_ENABLE and w.path == path]
        off = [n for n in toggles if writes[n][1].data == 0]
        assert off, path
        again = min(n for n in toggles if n > off[0])
        assert writes[again][1].data == 1
        assert all(w.data & 1 == 0 for _, w in writes[off[0]:again]), path
        runs = paths_of(result)[path].runs
        assert len(runs) == len(off) + 1 and all(run.taps for run in runs), path


# ---- resampler ------------------------------------------------------------

def test_underrun_follows_an_error_from_the_far_partition():
    result = replay("underrun")
    first = min(result.errors)
    assert first[1] == "coefficient write while enabled"
    assert {reason for _, reason in result.errors} == {first[1], "underrun"}


def test_underrun_stays_behind_until_a_long_gap():
    result = replay("underrun")
    late = [cycle for cycle, reason in result.errors if reason == "underrun"]
    assert max(late) > len(result.expect) - 20

    # only the dual-path case ends with a gap that loses the input
    resampler = result.epochs[-1].resampler
    assert resampler.lost == (T.PATHS == 2)
    if resampler.lost:
        assert all(word == (1, 0, 0) for word in result.expect[-100:])


# ---- workload -------------------------------------------------------------

def test_workload_programs_every_path_apart():
    paths = paths_of(replay("workload"))
    assert len(paths) == T.PARTITIONS * T.PATHS
    for register in ("delay", "gain", "step"):
        values = [getattr(path, register).changes()[0][1] for path in paths]
        assert len(set(values)) == len(values), register
    first = [path.trajectory.read(10**9, 0) for path in paths]
    assert len(set(first)) == len(first)


# ---- latency markers ------------------------------------------------------

# The bench's figure is the worst latency less the delay over every marker.
WORST_EXCESS = {"release": 19, "dual": 20, "north": 19}


def test_markers_give_the_build_worst_latency():
    excess = []
    for name in ("workload", "ratio_half"):
        lines = (CASES / name / "meta.txt").read_text().splitlines()
        markers = [tuple(int(field) for field in line.split()[1:]) for line in lines if line.startswith("marker ")]
        assert markers, name
        excess += [latency - delay for _, delay, latency in marker_latencies(replay(name), markers)]
    assert max(excess) == WORST_EXCESS[T.BUILD]


# ---- two paths per partition ----------------------------------------------

dual = pytest.mark.skipif(T.PATHS != 2, reason="cases at two paths per partition")


@dual
def test_coefficient_writes_through_an_idle_path():
    result = replay("packets")
    partitions = result.epochs[-1].partitions
    table = interpolator()
    assert partitions[0].coefficients.read(10**9, 17) == table[17]
    assert partitions[1].coefficients.read(10**9, 18) == table[18]
    assert partitions[2].coefficients.read(10**9, 17) == 0x3000
    for path in paths_of(result)[:5]:
        assert path.runs and path.runs[-1].taps, path.index


@dual
def test_idle_path_write_is_the_first_error():
    result = replay("underrun")
    first = min(result.errors)
    assert first[1] == "coefficient write while enabled"
    cycle = max(c for c, w in result.epochs[-1].writes if w.target == T_COEF and w.path == 7)
    paths = paths_of(result)
    landed = cycle + T.broadcast_hops(3)
    assert paths[6].enable.at(landed) and not paths[7].enable.at(landed)

    # the error climbs three status registers at the dual-path build and none at the north build
    last_byte = cycle - T.LANE_ISSUE
    assert first[0] == last_byte + {"dual": 6 + 2 * 3, "north": 7}[T.BUILD]


@dual
def test_trajectory_writes_cross_the_other_paths_read():
    partition = replay("path_enable").epochs[-1].partitions[2]
    run = partition.paths[1].runs[0]
    low, high = run.reads[9] - 12, run.unused[9] + 13
    landed = partition.trajectory.halves[0].landings(9, low, high)
    assert landed[0] <= run.reads[9] and landed[-1] >= run.unused[9]
    assert partition.trajectory.halves[1].landings(9, low, high) == []


@dual
def test_fading_max_writes_both_halves_in_every_slot():
    result = replay("fading_max")
    partition = result.epochs[-1].partitions[0]
    release = result.epochs[-1].release + T.PARTITION_RELEASE
    for half in partition.trajectory.halves:
        cycles = [c for history in half.history.values() for c, _ in history]
        assert {(c - release) % T.FRAME for c in cycles} == set(range(T.FRAME))
    runs = [path.runs[0] for path in partition.paths]
    assert runs[0].first_update == runs[1].first_update
    assert [path.step.at(runs[0].first_update) for path in partition.paths] == [0x4000, 0x3400]
    assert min(len(run.reads) for run in runs) >= 20


@dual
def test_both_paths_restart_together_around_trajectory_writes():
    for partition in replay("restarts").epochs[-1].partitions:
        first, second = (path.runs[-1] for path in partition.paths)
        assert second.start - first.start == 2 and first.first_update == second.first_update
        assert partition.trajectory.halves[1].landings(3, first.start - 40, second.start + 1)
        assert partition.trajectory.halves[0].landings(2, first.start + T.FIRST_UNUSED, first.stop)
        during = [c for c in partition.trajectory.writes if first.start < c < second.start + T.FIRST_UNUSED]
        assert len(during) >= 2
