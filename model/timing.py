# ---------------------------------------------------------------------------
# timing.py   Cycle relations of the channel pipeline
# ---------------------------------------------------------------------------
# Every offset is in clock cycles. A value "in cycle c" is held by a register
# during cycle c, that is, it was captured at the edge that starts cycle c.

import os

# ---- build ----------------------------------------------------------------
# LONDRINA_PATHS selects the build: 1 (release) or 2 (dual-path derivative).
PARTITIONS        = 4
PATHS             = int(os.environ.get("LONDRINA_PATHS", "1"))
if PATHS not in (1, 2):
    raise ValueError(f"LONDRINA_PATHS must be 1 or 2, not {PATHS}")

# ---- reset ----------------------------------------------------------------
TOP_RELEASE       = 1    # top registers leave reset in cycle R0 + 1
PARTITION_RELEASE = 2    # partitions leave reset in R0 + 2 (their local cycle 0)
LINK_IGNORED      = 4    # words at the pins in R0 .. R0 + 3 are dropped

# ---- packet decoder -------------------------------------------------------
LANE_ISSUE        = 3    # last byte at the pins in t -> top broadcast register in t + 3
RATIO_REGISTER    = 3    # last RATIO byte at the pins in t -> ratio register from t + 3

# ---- resampler ------------------------------------------------------------
BUFFER_WORDS      = 16   # elastic buffer entries
START_DELAY       = 6    # DELTA: output k has its coefficient stage in c0 + 6 + k
ACCUMULATOR_STAGE = 4    # (F_k, n_k) in the accumulator register in c0 + 4 + k
ACCUMULATOR_LEAD  = 3    # step k adds the ratio register of cycle c0 + 6 + k - 3
BYPASS            = 1    # a word at the pins in t can be window word x2 in cycle t + 1
PIN_REGISTER      = 1    # a word at the pins in t is in the pin register in t + 1
FARROW_STAGES     = 3    # coefficient stage in C -> top broadcast register in C + 3
INPUT_LOST        = 32   # received - n at or below -32: input lost until reset
LATENESS          = 1    # J, the neighbor's allowed lateness per word

# ---- lanes ----------------------------------------------------------------
BROADCAST_HOP     = 1    # per partition, top register -> u_pg0.bc_in -> u_pg1.bc_in ...
RESULT_HOP        = 1    # per partition on the result lane
STATUS_HOP        = 1    # per partition on the status lane, downward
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
# u_pg3.rs_out in Y - SUM_STAGES -> macro data register in Y; more than four
# terms are added as two registered half sums first
SUM_STAGES        = 1 if PARTITIONS * PATHS <= 4 else 2
READY_DELAY       = 3    # READY at the macro in t -> VALID in t + 3 (two-flop synchronizer)

# ---- st_error rise after the event ----------------------------------------
DECODER_ERROR     = 4    # byte at the pins in t that reveals the error -> st_error from t + 4
OVERRUN_ERROR     = 3    # dropped word at the pins in t -> st_error from t + 3
UNDERRUN_ERROR    = 2    # coefficient stage in C -> st_error from C + 2
PARTITION_ERROR   = 1    # COEF write in bc_in of partition p in b -> sd_out_error in b + 1
STATUS_OUTPUT     = 1    # u_pg0.sd_out_error in c -> st_error from c + 1

# ---- derived --------------------------------------------------------------
SAMPLE_TO_BROADCAST = START_DELAY + FARROW_STAGES
PIPELINE = (START_DELAY + FARROW_STAGES + BROADCAST_HOP + DELAY_LINE_STAGES
            + CMUL_STAGES + (PARTITIONS - 1) * RESULT_HOP + SUM_STAGES)
