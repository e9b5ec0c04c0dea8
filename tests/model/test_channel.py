# ---------------------------------------------------------------------------
# test_channel.py   Cycle rules of the channel model
# ---------------------------------------------------------------------------

import pytest

from model import packets as P
from model import timing as T
from model.channel import Word, back, epochs_of, front, output, simulate
from model.make_cases import configure, enable, load_coefficients, load_trajectory, settle
from model.pathgroup import ModelError, Trajectory
from model.signals import noise, silence
from model.stimulus import CONTRACT, DENSE, SILENT, Builder

FLAT = [(16384, 0)] * 10

# Cycle relations counted from the pins: latency less the delay; the last
# byte of a bad header, a dropped word and the first cycle of a gap in the
# input to st_error; the last byte of ENABLE 0 to the first zero macro word,
# and of DELAY to the first macro word that uses it.
# The two-path sum takes a second cycle. The north build's one-hop lanes save
# two of the four lane cycles, its link register adds one to everything that
# comes from the pins, and its north status register one to the top's errors.
RELATIONS = {
    #          latency  decoder  overrun  underrun  disable  delay
    "release": (19,     4,       3,       6,        11,      13),
    "dual":    (20,     4,       3,       6,        12,      14),
    "north":   (19,     6,       5,       8,        11,      13),
}
LATENCY, DECODER_ERROR, OVERRUN_ERROR, UNDERRUN_ERROR, DISABLE, DELAY_USED = RELATIONS[T.BUILD]
NORTH = T.BUILD == "north"


def configuration_offset(position):
    """Last byte at the pins -> configuration register of the partition."""
    return 6 if NORTH else 5 + position


def partition_error_offset(position):
    """Last byte of a dropped COEF write at the pins -> st_error."""
    return 7 if NORTH else 6 + 2 * position


def flat_path(builder, path=0, delay=0, step=0):
    """Constant trajectory of 0.5 at unity gain: the tap is exactly 0.5."""
    load_coefficients(builder, path // T.PATHS, range(8))
    load_trajectory(builder, path, FLAT)
    configure(builder, path, delay=delay, gain=0x8000, step=step)
    builder.drain()


def started(seed=1):
    builder = Builder(seed=seed)
    builder.reset(4)
    builder.source = noise(seed)
    return builder


def words_at(builder):
    return {c: (w.i, w.q) for c, w in enumerate(builder.words) if w.valid and w.rst_n}


# ---- build selection ------------------------------------------------------

@pytest.mark.parametrize("environment, build", [
    ({}, "release"),
    ({"LONDRINA_PATHS": "1"}, "release"),
    ({"LONDRINA_PATHS": "2"}, "dual"),
    ({"LONDRINA_PATHS": "2", "LONDRINA_BUILD": ""}, "dual"),
    ({"LONDRINA_BUILD": "north"}, "north"),
    ({"LONDRINA_PATHS": "2", "LONDRINA_BUILD": "north"}, "north"),
])
def test_build_selection(environment, build):
    assert T.select_build(environment) == build


@pytest.mark.parametrize("environment", [
    {"LONDRINA_PATHS": "3"},
    {"LONDRINA_BUILD": "south"},
    {"LONDRINA_PATHS": "1", "LONDRINA_BUILD": "north"},
])
def test_build_selection_refuses(environment):
    with pytest.raises(ValueError):
        T.select_build(environment)


# ---- resampler ------------------------------------------------------------

@pytest.mark.parametrize("delay", [0, 7, 254])
def test_ratio_one_is_a_pure_delay(delay):
    builder = started()
    flat_path(builder, 0, delay)
    settle(builder, enable(builder, 0))
    builder.run(delay + 300)
    result = simulate(builder.words)
    words = words_at(builder)
    checked = 0
    for cycle in range(len(builder.words) - 250, len(builder.words)):
        source = cycle - T.PIPELINE - delay
        i, q = words[source]
        assert result.expect[cycle] == (1, 2 * i, 2 * q)
        checked += 1
    assert checked == 250 and result.errors == []


def test_pipeline_follows_the_latency_table():
    assert T.PIPELINE == LATENCY


def test_every_partition_sees_the_same_lane_cycles():
    hops = {T.broadcast_hops(k) + T.result_hops(k) for k in range(T.PARTITIONS)}
    assert hops == {2 if NORTH else 4}


@pytest.mark.parametrize("delay", [0, 1, 254])
def test_marker_latency(delay):
    builder = started()
    flat_path(builder, 0, delay)
    builder.source = silence
    settle(builder, enable(builder, 0))
    builder.run(300)
    cycle = builder.mark((1000, 0))
    builder.run(delay + 40)
    result = simulate(builder.words)
    nonzero = [c for c in range(cycle, len(builder.words)) if result.expect[c][1]]
    assert nonzero == [cycle + LATENCY + delay]
    assert result.expect[cycle + LATENCY + delay] == (1, 2000, 0)


@pytest.mark.parametrize("partition", range(T.PARTITIONS))
def test_marker_latency_is_the_same_in_every_partition(partition):
    path = partition * T.PATHS + T.PATHS - 1
    builder = started()
    flat_path(builder, path, 3)
    builder.source = silence
    settle(builder, enable(builder, path))
    builder.run(100)
    cycle = builder.mark((1000, 0))
    builder.run(40)
    result = simulate(builder.words)
    nonzero = [c for c in range(cycle, len(builder.words)) if result.expect[c][1]]
    assert nonzero == [cycle + LATENCY + 3]


def test_dense_words_at_half_ratio_overrun():
    builder = started()
    builder.mode = DENSE
    builder.send(P.ratio(0x2000_0000))
    builder.run(200)
    result = simulate(builder.words)
    resampler = result.epochs[0].resampler
    drops = [c for c, reason in result.errors if reason == "overrun"]
    assert drops and result.st_error == 1
    assert {r for _, r in result.errors} == {"overrun"}
    # in steady state every other word is dropped and the buffer stays full
    late = [c for c in drops if c > drops[0] + 40]
    assert all(b - a == 2 for a, b in zip(late, late[1:]))
    checked = resampler.arrivals[-1] + T.INPUT_REGISTER - resampler.c0 - T.ACCUMULATOR_STAGE
    assert len(resampler.words) - resampler.accumulator.n(checked) <= T.BUFFER_WORDS - 1


def test_contract_at_half_ratio_with_lateness_is_clean():
    builder = started(3)
    builder.late = 0.5
    builder.send(P.ratio(0x2000_0000))
    builder.run(2000)
    result = simulate(builder.words)
    density = sum(w.valid for w in builder.words[-1000:]) / 1000
    assert result.errors == [] and abs(density - 0.5) < 0.01


def test_missing_words_underrun_without_slip():
    builder = started()
    builder.run(100)
    builder.mode = SILENT
    builder.run(4)
    builder.mode = CONTRACT
    builder.run(50)
    result = simulate(builder.words)
    assert {r for _, r in result.errors} == {"underrun"}
    resampler = result.epochs[0].resampler
    # four cycles late, x2 is missing but x0 arrives in time at its own index
    for k in range(len(resampler.outputs) - 20, len(resampler.outputs)):
        assert resampler.outputs[k] == tuple(16 * x for x in resampler.words[k])


def test_ratio_change_keeps_the_neighbor_in_step():
    builder = started(5)
    builder.late = 0.3
    for ratio in (0x3333_3333, 0x2000_0000, 0x2AAA_AAAB, 0x4000_0000):
        builder.send(P.ratio(ratio))
        builder.drain()
        builder.run(300)
    result = simulate(builder.words)
    assert result.errors == []
    assert [r for _, r in result.epochs[0].ratios] == [0x3333_3333, 0x2000_0000, 0x2AAA_AAAB, 0x4000_0000]


def test_ratio_applies_from_step_t_minus_c0():
    builder = started()
    builder.run(20)
    builder.send(P.ratio(0x2000_0000))
    builder.drain()
    last = builder.cycle - 1
    builder.run(40)
    result = simulate(builder.words)
    resampler = result.epochs[0].resampler
    step = last - resampler.c0
    assert resampler.accumulator.ratios[step - 1] == 0x4000_0000
    assert resampler.accumulator.ratios[step] == 0x2000_0000


# ---- lanes ----------------------------------------------------------------

@pytest.mark.parametrize("partition", range(T.PARTITIONS))
def test_gain_write_reaches_its_partition(partition):
    path = partition * T.PATHS
    builder = started()
    builder.run(20)
    builder.send(P.gain(path, 0x1234))
    builder.drain()
    last = builder.cycle - 1
    builder.run(20)
    result = simulate(builder.words)
    gain = result.epochs[0].partitions[partition].paths[0].gain
    assert gain.changes() == [(last + configuration_offset(partition), 0x1234)]


# ---- delay line -----------------------------------------------------------

def test_delay_reads_zero_until_d_plus_one_samples():
    builder = started()
    builder.run(600)
    stimulus = builder.words
    epoch = epochs_of(stimulus)[0]
    front(stimulus, epoch)
    back(epoch)
    path = epoch.partitions[0].paths[0]
    path.enable.set(0, 1)
    path.delay.set(0, 254)
    path.tap_at = lambda cycle: (32767, 0)
    c0 = epoch.resampler.c0
    first = c0 + T.PIPELINE + 254
    for cycle in range(c0 + T.PIPELINE, first):
        assert output(stimulus, epoch, cycle)[1:] == (0, 0)
    nonzero = [c for c in range(first, first + 40) if output(stimulus, epoch, c)[1:] != (0, 0)]
    assert nonzero and nonzero[0] - first < 5


def test_delay_change_takes_effect_three_cycles_after_bc_in():
    builder = started()
    flat_path(builder, 0, 10)
    settle(builder, enable(builder, 0))
    builder.run(100)
    builder.send(P.delay(0, 20))
    builder.drain()
    last = builder.cycle - 1
    builder.run(60)
    result = simulate(builder.words)
    words = words_at(builder)
    bc_in = last + T.LANE_ISSUE + T.broadcast_hops(0)
    first_read_register = bc_in + 3
    for cycle in range(last, last + 50):
        read_register = cycle - T.SUM_STAGES - T.result_hops(0) - T.CMUL_STAGES
        delay = 20 if read_register >= first_read_register else 10
        i, q = words[cycle - T.PIPELINE - delay]
        assert result.expect[cycle] == (1, 2 * i, 2 * q)


@pytest.mark.parametrize("partition", range(T.PARTITIONS))
def test_delay_change_reaches_the_macro_alike_in_every_partition(partition):
    path = partition * T.PATHS
    builder = started()
    flat_path(builder, path, 10)
    settle(builder, enable(builder, path))
    builder.run(100)
    builder.send(P.delay(path, 20))
    builder.drain()
    last = builder.cycle - 1
    builder.run(60)
    result = simulate(builder.words)
    words = words_at(builder)
    for cycle in range(last, last + 50):
        delay = 20 if cycle >= last + DELAY_USED else 10
        i, q = words[cycle - LATENCY - delay]
        assert result.expect[cycle] == (1, 2 * i, 2 * q)


# ---- fading engine --------------------------------------------------------

def restart_case():
    builder = started()
    load_coefficients(builder, 0)
    load_trajectory(builder, 0, [(1000 * j, -700 * j) for j in range(12)])
    configure(builder, 0, delay=0, gain=0x8000, step=0x2000)
    builder.drain()
    first = enable(builder, 0)
    builder.run(600)
    enable(builder, 0, False)
    builder.run(37)
    second = enable(builder, 0)
    builder.run(600)
    return builder, first, second


def test_enable_restarts_the_path():
    builder, first, second = restart_case()
    result = simulate(builder.words)
    runs = result.epochs[0].partitions[0].paths[0].runs
    assert [r.start for r in runs] == [first, second]
    release = result.epochs[0].release + T.PARTITION_RELEASE
    for run in runs:
        assert run.first_update >= run.start + 160
        assert run.first_update < run.start + 176
        assert (run.first_update - release) % 16 == 0
        assert run.positions[0] == 0
    count = min(len(runs[0].taps), len(runs[1].taps))
    assert runs[0].taps[:count] == runs[1].taps[:count]
    path = result.epochs[0].partitions[0].paths[0]
    for cycle in range(second, runs[1].first_update + 1):
        assert path.tap_at(cycle) == (0, 0)
    assert path.tap_at(runs[1].first_update + 1) == runs[1].taps[0]


def test_enable_while_enabled_is_no_restart():
    builder = started()
    flat_path(builder, 0)
    enable(builder, 0)
    builder.run(50)
    enable(builder, 0)
    builder.run(300)
    result = simulate(builder.words)
    assert len(result.epochs[0].partitions[0].paths[0].runs) == 1


@pytest.mark.parametrize("partition", range(T.PARTITIONS))
def test_disabled_path_contributes_zero(partition):
    path = partition * T.PATHS
    builder = started()
    flat_path(builder, path)
    settle(builder, enable(builder, path))
    builder.run(50)
    builder.send(P.enable(path, 0))
    builder.drain()
    last = builder.cycle - 1
    builder.run(60)
    result = simulate(builder.words)
    first_zero = last + DISABLE
    assert any(result.expect[c][1] for c in range(first_zero - 10, first_zero))
    assert all(result.expect[c][1:] == (0, 0) for c in range(first_zero, len(builder.words)))


def test_step_and_gain_sampled_eight_cycles_ahead():
    builder, first, _ = restart_case()
    result = simulate(builder.words)
    path = result.epochs[0].partitions[0].paths[0]
    run = path.runs[0]
    assert all(b - a == 0x2000 for a, b in zip(run.positions, run.positions[1:]))


def test_coefficient_write_while_enabled_is_dropped():
    builder = started()
    flat_path(builder, 0)
    enable(builder, 0)
    builder.run(10)
    builder.send(P.coef(0, 5, 0x1234))
    builder.drain()
    builder.send(P.coef(T.PATHS, 5, 0x1234))
    builder.drain()
    builder.run(20)
    result = simulate(builder.words)
    epoch = result.epochs[0]
    assert [r for _, r in epoch.errors] == ["coefficient write while enabled"]
    assert all(v != 0x1234 for _, v in epoch.partitions[0].coefficients.history[5])
    assert epoch.partitions[1].coefficients.history[5][-1][1] == 0x1234
    assert result.st_error == 1


def test_trajectory_write_between_bounds_is_a_hazard():
    builder = started()
    flat_path(builder, 0)
    first = enable(builder, 0)
    bc_in = first - T.CONFIG_REGISTER
    builder.until(bc_in + 10 - T.LANE_ISSUE - T.broadcast_hops(0) - 5)
    builder.send(P.traj(0, 2, 5, 5))
    builder.drain()
    builder.run(200)
    result = simulate(builder.words)
    assert result.epochs[0].hazards


def test_unwritten_trajectory_sample_is_refused():
    builder = started()
    load_coefficients(builder, 0, range(8))
    load_trajectory(builder, 0, FLAT[:7])
    builder.drain()
    settle(builder, enable(builder, 0))
    with pytest.raises(Exception, match="unwritten trajectory"):
        simulate(builder.words)


# ---- reset and DAC interface ----------------------------------------------

def test_word_in_the_release_cycle_is_dropped():
    builder = Builder()
    builder.reset(2)
    builder.raw(Word(valid=1, sop=1, cfg=(P.ENABLE << 4) | 0, i=5, q=5))
    builder.queue.append((0, 0x01))
    builder.run(10)
    result = simulate(builder.words)
    epoch = result.epochs[0]
    assert epoch.resampler.c0 == epoch.release + 4
    assert epoch.writes == [] and result.errors == []


def test_reset_clears_the_outputs_at_once():
    builder = started()
    flat_path(builder, 0)
    settle(builder, enable(builder, 0))
    builder.run(100)
    low = builder.cycle
    builder.reset(2)
    builder.run(40)
    result = simulate(builder.words)
    assert result.expect[low - 1][0] == 1
    restart = low + 2 + T.LINK_IGNORED + T.PIPELINE
    assert all(result.expect[c] == (0, 0, 0) for c in range(low, restart))
    assert all(result.expect[c] == (1, 0, 0) for c in range(restart, len(builder.words)))


def test_ready_reaches_valid_three_cycles_later():
    builder = started()
    builder.run(60)
    builder.ready = 0
    low = builder.cycle
    builder.run(5)
    builder.ready = 1
    builder.run(10)
    result = simulate(builder.words)
    valid = [result.expect[c][0] for c in range(low, low + 12)]
    assert valid == [1, 1, 1, 0, 0, 0, 0, 0, 1, 1, 1, 1]


# ---- error timing ---------------------------------------------------------

def test_decoder_error_reaches_st_error():
    builder = started()
    builder.run(10)
    builder.send([(1, 0x90)])
    builder.drain()
    header = builder.cycle - 1
    builder.run(10)
    result = simulate(builder.words)
    assert result.st_error_from == header + DECODER_ERROR


def test_overrun_reaches_st_error():
    builder = started()
    builder.mode = DENSE
    builder.send(P.ratio(0x2000_0000))
    builder.run(200)
    result = simulate(builder.words)
    accepted = set(result.epochs[0].resampler.arrivals)
    dropped = min(c for c, w in enumerate(builder.words) if w.valid and w.rst_n and c not in accepted
                  and c >= builder.release + T.LINK_IGNORED)
    assert result.st_error_from == dropped + OVERRUN_ERROR


def test_underrun_reaches_st_error():
    builder = started()
    builder.run(100)
    gap = builder.cycle
    builder.mode = SILENT
    builder.run(4)
    builder.mode = CONTRACT
    builder.run(30)
    result = simulate(builder.words)
    assert result.st_error_from == gap + UNDERRUN_ERROR


@pytest.mark.parametrize("partition", range(T.PARTITIONS))
def test_partition_error_reaches_st_error(partition):
    builder = started()
    path = partition * T.PATHS
    flat_path(builder, path)
    enable(builder, path)
    builder.run(5)
    builder.send(P.coef(path, 0, 1))
    builder.drain()
    last = builder.cycle - 1
    builder.run(20)
    result = simulate(builder.words)
    assert result.st_error_from == last + partition_error_offset(partition)


def test_input_lost_after_a_long_gap():
    builder = started()
    builder.run(60)
    builder.mode = SILENT
    builder.run(60)
    builder.mode = CONTRACT
    builder.run(60)
    result = simulate(builder.words)
    resampler = result.epochs[0].resampler
    assert resampler.lost
    assert all(y == (0, 0) for y in resampler.outputs[-40:])
    assert {r for _, r in result.errors} == {"underrun"}


# ---- trajectory write visibility ------------------------------------------

def fast_path(write=None):
    builder = started()
    load_coefficients(builder, 0)
    load_trajectory(builder, 0, [(3000 * (j % 5), -2000 * (j % 3)) for j in range(12)])
    configure(builder, 0, delay=0, gain=0x8000, step=0x4000)
    builder.drain()
    enable(builder, 0)
    if write is not None:
        landed = write - T.LANE_ISSUE - T.broadcast_hops(0)
        builder.until(landed - 6 + 1)
        builder.send(P.traj(0, 8, 20000, 20000))
        builder.drain()
        assert builder.cycle - 1 == landed
    builder.until(2200)
    result = simulate(builder.words)
    return result.epochs[0].partitions[0].paths[0].runs[0], result


@pytest.mark.parametrize("offset, used", [(0, True), (-30, True)])
def test_trajectory_write_up_to_the_used_bound(offset, used):
    baseline, _ = fast_path()
    run, result = fast_path(baseline.reads[8] + offset)
    assert not result.epochs[0].hazards
    assert (run.taps != baseline.taps) == used


@pytest.mark.parametrize("offset", [0, 30])
def test_trajectory_write_from_the_unused_bound(offset):
    baseline, _ = fast_path()
    run, result = fast_path(baseline.unused[8] + offset)
    assert not result.epochs[0].hazards
    assert run.taps == baseline.taps


def test_trajectory_bounds_follow_the_position():
    baseline, _ = fast_path()
    first = baseline.first_update
    # 0x4000 moves one point per four updates: m_n >= 26 first at n = 104
    assert baseline.reads[8] == first + 104 * 4 + T.TRAJ_USED_AT
    assert baseline.unused[8] == first + 116 * 4 + T.TRAJ_UNUSED_AT


# ---- shared trajectory port -----------------------------------------------

def test_trajectory_writes_closer_than_a_packet_are_refused():
    memory = Trajectory(T.PATHS)
    memory.write(100, 5, 0, (1, 1))
    memory.write(106, 6, T.PATHS - 1, (2, 2))
    with pytest.raises(ModelError, match="deferred read"):
        memory.write(111, 7, 0, (3, 3))


@pytest.mark.skipif(T.PATHS != 2, reason="two paths per partition")
def test_each_path_writes_its_own_half_of_the_word():
    builder = started()
    load_coefficients(builder, 0, range(8))
    load_trajectory(builder, 0, FLAT)
    load_trajectory(builder, 1, [(-8192, 8192)] * 10)
    configure(builder, 0, delay=0, gain=0x8000)
    configure(builder, 1, delay=0, gain=0x8000)
    builder.drain()
    builder.send(P.enable(0, 1), P.enable(1, 1))
    builder.drain()
    settle(builder, builder.cycle + 8)
    builder.run(100)
    result = simulate(builder.words)
    paths = result.epochs[0].partitions[0].paths
    assert paths[0].runs[0].taps[-1] == (16384, 0)
    assert paths[1].runs[0].taps[-1] == (-8192, 8192)

    # the sample times 0.5 from path 0 and times (-0.25 + 0.25j) from path 1
    words = words_at(builder)
    cycle = len(builder.words) - 1
    i, q = words[cycle - T.PIPELINE]
    assert result.expect[cycle] == (1, i - q, i + q)
