# ---------------------------------------------------------------------------
# timing.py   Cycle relations of the channel pipeline
# ---------------------------------------------------------------------------
# Every offset is in clock cycles. A value "in cycle c" is held by a register
# during cycle c, that is, it was captured at the edge that starts cycle c.

import os

# ---- build ----------------------------------------------------------------
# LONDRINA_BUILD names the build: release (release 1.0, one path per
# partition), dual (release 1.1, two paths) or north (two paths, one-hop
# lanes, the top's logic beside the macro). Without it, LONDRINA_PATHS picks
# release at 1 and dual at 2; given with it, it must match the build's paths.
PARTITIONS        = 4
BUILD_PATHS       = {"release": 1, "dual": 2, "north": 2}


def select_build(environment):
    build = environment.get("LONDRINA_BUILD", "")
    paths = environment.get("LONDRINA_PATHS", "")
    if not build:
        build = {"": "release", "1": "release", "2": "dual"}.get(paths.strip())
        if build is None:
            raise ValueError(f"LONDRINA_PATHS must be 1 or 2, not {paths}")
    if build not in BUILD_PATHS:
        raise ValueError(f"LONDRINA_BUILD must be one of {', '.join(BUILD_PATHS)}, not {build}")
    if paths.strip() and paths.strip() != str(BUILD_PATHS[build]):
        raise ValueError(f"LONDRINA_PATHS={paths} does not match the {build} build's {BUILD_PATHS[build]} paths")
    return build


BUILD             = select_build(os.environ)
PATHS             = BUILD_PATHS[BUILD]

# The north build's lanes cross every partition without a register. Its link
# lane puts one register between the pin register and the decoder, and its
# status lane one in the north region ahead of the bottom row's.
ONE_HOP_LANES     = BUILD == "north"
LINK_HOP          = 1 if ONE_HOP_LANES else 0
NORTH_STATUS      = 1 if ONE_HOP_LANES else 0

# ---- reset ----------------------------------------------------------------
TOP_RELEASE       = 1    # top registers leave reset in cycle R0 + 1
PARTITION_RELEASE = 2    # partitions leave reset in R0 + 2 (their local cycle 0)
LINK_IGNORED      = 4    # words at the pins in R0 .. R0 + 3 are dropped

# ---- packet decoder -------------------------------------------------------
# Everything that the decoder and the resampler take from the pins is one
# cycle later at the north build, from its link register on. Comments give
# the releases' figures.
LANE_ISSUE        = 3 + LINK_HOP   # last byte at the pins in t -> top broadcast register in t + 3
RATIO_REGISTER    = 3 + LINK_HOP   # last RATIO byte at the pins in t -> ratio register from t + 3

# ---- resampler ------------------------------------------------------------
BUFFER_WORDS      = 16             # elastic buffer entries
START_DELAY       = 6 + LINK_HOP   # DELTA: output k has its coefficient stage in c0 + 6 + k
ACCUMULATOR_STAGE = 4 + LINK_HOP   # (F_k, n_k) in the accumulator register in c0 + 4 + k
ACCUMULATOR_LEAD  = 3              # step k adds the ratio register of cycle c0 + 6 + k - 3
BYPASS            = 1 + LINK_HOP   # a word at the pins in t can be window word x2 in cycle t + 1
PIN_REGISTER      = 1              # a word at the pins in t is in the pin register in t + 1
INPUT_REGISTER    = PIN_REGISTER + LINK_HOP   # ... and in the register feeding the buffer in t + 1
RECEIVED_COUNT    = 1              # feeding register in t -> word counted as received from t + 1
FARROW_STAGES     = 3              # coefficient stage in C -> top broadcast register in C + 3
INPUT_LOST        = 32             # received - n at or below -32: input lost until reset
LATENESS          = 1              # J, the neighbor's allowed lateness per word

# ---- lanes ----------------------------------------------------------------
# Hop counts per partition are given by broadcast_hops(), result_hops() and
# status_hops() below, since they differ between the registered lanes of the
# releases and the one-hop lanes of the north build.
BROADCAST_HOP     = 1    # per register on the broadcast lane
RESULT_HOP        = 1    # per register on the result lane
STATUS_HOP        = 1    # per register on the status lane, downward
CONFIG_REGISTER   = 1    # write in bc_in in cycle b -> configuration register from b + 1
TRAJ_WRITE        = 0    # write in bc_in in cycle b -> trajectory memory written in cycle b
COEF_WRITE        = 0    # write in bc_in in cycle b -> coefficient memory written in cycle b
COEF_CHECK        = 0    # enable registers in cycle b + 0 decide whether a COEF write is dropped

# ---- delay line -----------------------------------------------------------
DELAY_LINE_STAGES = 3    # sample in bc_in in c -> read register in c + 3 + D
DELAY_READ        = 2    # the read for the read register of cycle R is issued in R - 2
DELAY_EFFECT      = 1    # DELAY write in bc_in in b -> used by reads issued from b + 1

# ---- fading engine --------------------------------------------------------
FRAME             = 16   # slot sequencer frame
UPDATE_PERIOD     = 4    # cycles between tap updates
RESTART_CYCLES    = 160  # u_0 is the first frame start at or after e + 160
PARAMETER_LEAD    = 8    # gain and step for update n are sampled in u_n - 8
TAP_HOLD          = 1    # tap_n is in the tap register from u_n + 1
POINT_LEAD        = 6    # points are started up to 6 beyond the window base m_n

# The partition's paths share one trajectory port, each with its own masked
# half of the word at two paths. A write defers a read of its cycle to the
# next, which holds only while writes are at least six cycles apart.
TRAJ_WRITE_GAP    = 6

# Trajectory write visibility per path, writes counted by their bc_in cycle c.
# T[0..7] are loaded at the restart in e: used if c <= e, unused if c >= e + 40.
# T[j], j >= 8: n_a is the first update with m_n >= 32j - 230, n_b the first with
# m_n >= 32j - 227; used if c <= u_{n_a} - 1, unused if c >= u_{n_b} - 25.
FIRST_USED        = 0
FIRST_UNUSED      = 40
TRAJ_USED_POINT   = 230
TRAJ_UNUSED_POINT = 227
TRAJ_USED_AT      = -1
TRAJ_UNUSED_AT    = -25

# ---- complex multiply, path sum and DAC interface -------------------------
CMUL_STAGES       = 2    # product formed in R -> rs_out slot 0 in R + 2
# Sum input in Y - SUM_STAGES -> macro data register in Y. The sum input is
# u_pg3.rs_out at the releases and path_sum's input register at the north
# build; more than four terms are added as two registered half sums first.
SUM_STAGES        = 1 if PARTITIONS * PATHS <= 4 else 2
READY_DELAY       = 3    # READY at the macro in t -> VALID in t + 3 (two-flop synchronizer)

# ---- st_error rise after the event ----------------------------------------
# At the north build the top's error flags pass the north status register
# before the bottom row's. Comments give the releases' figures.
DECODER_ERROR     = 4 + LINK_HOP + NORTH_STATUS   # byte at the pins in t that reveals it -> st_error from t + 4
OVERRUN_ERROR     = 3 + LINK_HOP + NORTH_STATUS   # dropped word at the pins in t -> st_error from t + 3
UNDERRUN_ERROR    = 2 + NORTH_STATUS              # coefficient stage in C -> st_error from C + 2
PARTITION_ERROR   = 1                             # COEF write in bc_in in b -> error register in b + 1
STATUS_OUTPUT     = 1                             # u_pg0.sd_out_error in c -> st_error from c + 1


# ---- hops per partition ---------------------------------------------------

def broadcast_hops(position):
    """Top broadcast register in c -> bc_in register of partition `position` in c + hops."""
    return BROADCAST_HOP if ONE_HOP_LANES else (1 + position) * BROADCAST_HOP


def result_hops(position):
    """Slot-0 result register of partition `position` in c -> sum input in c + hops."""
    return RESULT_HOP if ONE_HOP_LANES else (PARTITIONS - 1 - position) * RESULT_HOP


def status_hops(position):
    """Error register of partition `position` in c -> u_pg0.sd_out_error in c + hops."""
    return 0 if ONE_HOP_LANES else position * STATUS_HOP


# ---- derived --------------------------------------------------------------
SAMPLE_TO_BROADCAST = START_DELAY + FARROW_STAGES
PIPELINE = (START_DELAY + FARROW_STAGES + broadcast_hops(0) + DELAY_LINE_STAGES
            + CMUL_STAGES + result_hops(0) + SUM_STAGES)
