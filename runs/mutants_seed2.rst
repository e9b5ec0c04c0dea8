Second draw of mutants at two paths
===================================

The second draw of mutants (``--seed 2``) at release 1.1's top caught 25 of
30 against the bar of 85 %, which asks for 26 (runs ``dual-top-mutants-2``
and ``dual-top-mutants-3``, record ``release_1_1.rst``). One survivor, bit 4
of the Farrow's cube product, was taken for a gap that a directed case could
close, and four were argued equivalent without proof. This record covers the
reading of the fifth, the proofs of two survivors, and both levels' draws
again on the current RTL and cases.

Cause
-----

The sign-off replaces a survivor when its own proof shows that no output
changes. At the top each of these five proofs ended within its CPU limit of
20 s with no answer and an empty log, so every one stays a survivor, whether
it is equivalent or not. The draw at the top, run again with every case file
unchanged (run ``dual-top-mutants-4``), gave the same five::

    FAIL  mutants      1 of 2 items passed, 441 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)
            note: survivor 3 (all): rtl/top/resampler.sv:45: u_resampler.lost stuck at 0
            note: survivor 26 (all): rtl/top/resampler.sv:166: bit 4 of '32'(square) * 32'(mu_d1)' inverted in ...

Survivor 26 is not a gap. The mutant inverts bit 4 of the 32-bit product
``square * mu_d1`` before the rounding half (32,768) is added, and the cube is
bits 16 to 31 of that sum. An inverted bit adds or takes away 16 with no
carry or borrow, and the rounding half has no bit below bit 15, so no carry
leaves bits 0 to 4 of the sum. The rounded cube is the same for every
fraction, and no case can catch the mutant. The earlier estimate of one cube
in 4,000 took the change for an addition of 16 that carries. No directed
case was therefore added, and no case file, design file or generator
changed.

Proofs of the resampler's survivors
-----------------------------------

``tests/mutants/prove.sh`` builds a miter of the resampler and a copy with
one mutant (a patch in ``tests/mutants/``). Both start in reset, every input
is then free in every cycle, and the miter compares all four outputs in every
cycle. The design's assertions are left out, as the mutant check leaves them
out. Yosys writes the miter as an AIGER model, and ABC searches it. A
survivor counts as proved when signal correspondence and ``dprove`` leave no
difference (ABC status 1). The same miter with bit 16 of the product inverted
must show a difference, which shows that the miter compares what it should.
The command was ``tests/mutants/prove.sh build/mutants`` (run
``dual-mutant-proofs``), with the results in the next table.

======================  ====================================  ==================  ======
Mutant                  Change                                Result              Time
======================  ====================================  ==================  ======
survivor 26             bit 4 of the cube product inverted    equal (status 1)    53 s
survivor 3              ``lost`` stuck at 0                   equal (status 1)    57 s
control                 bit 16 of the cube product inverted   differs, frame 10   5 s
======================  ====================================  ==================  ======

For survivor 3 the proof confirms the argument of release 1.1's record: once
the input is lost, the look-ahead count stays at its floor of -32, so the
loss condition holds without the flag. The resampler's ports are free in the
miter and are its only way to the top's outputs, so both results hold at the
top.

Survivors of the partitions
---------------------------

Survivors 0, 1 and 22 each change one path of one partition. Each was written
as a patch of that path (``restart_any_target``, ``window_q_unreset`` and
``filled_unreset`` in ``tests/mutants/``) and compared with the RTL at the
partition's ports and memory pins by the equivalence checker, from two
cycles of reset with free registers and 600 s each (run ``dual-pg-equiv-1``,
with the script and verdict lines in section 6 of ``tools/README.rst``). The
same run without a patch proves the RTL equal to its own netlist in 19 s.
The results are given in the next table.

======================  ==========================================  ======================
Mutant                  Change                                      Result
======================  ==========================================  ======================
survivor 0              path 1 restarts on any write with bit 0     differs at the
                        set while disabled                          coefficient memory's
                                                                    address, frame 344
survivor 1              path 0's ``window_q`` has no reset          no answer (exit 2)
survivor 22             path 1's ``filled`` has no reset            no answer (exit 2)
======================  ==========================================  ======================

The difference of survivor 0 lies at a memory pin, not at an output. The
extra restart clears path 1's point counter, whose low bits the upsampler
latches as the coefficient row at each decision slot of path 1, enabled or
not. While path 1 is disabled the coefficient memory is not read in its
slots, so the row stands on the address pins of an idle memory. That is the
class of change that the sign-off sets aside when its own analysis finishes,
which it does not at the top. The checker stops at the first difference, so
the run does not show that this is the only one.

Neither result is a proof, so the three stay survivors, with these arguments.
Survivor 22 differs from the RTL only in ``filled`` after a reset, and only
until the next enabling restart clears it. Until then the path is disabled,
so no point arrives for it, its interpolator is clocked only while the reset
holds every other register, and the upsampler reads ``point_room`` only for
an enabled path. Survivors 1 and 0 rest on one property of the interpolator:
update 0 after a restart finds four points written since that restart (the
assertion ``window_complete``, which the bench checks in every run). With it
the taps come only from points written after the restart, whatever the
window held before (survivor 1). The extra restart of survivor 0 acts only
on a disabled path, whose output the complex multiplier holds at zero, and
the next enabling restart clears the path again, so only window entries and
datapath registers that the same property leaves unread can differ. The
property holds at the top because a trajectory read is granted only in a
cycle without a trajectory write, and a TRAJ packet takes six cycles. At the
partition's ports a write may come in every cycle, so a proof there claims
more than the top needs and need not hold for survivors 0 and 1, and a proof
over the whole top did not fit the time of this work.

Draws
-----

Both levels were run again with ``signoff run signoff/<level>.toml --only
lock,design,bench,mutants -j 4``, once with ``--seed 2`` and once with the
default draw. The runs are given in the next table (excerpts
``excerpts/mutants_seed2_dual_2.txt`` and ``excerpts/mutants_default_dual.txt``).

======================  ==============  =======  ==================  ==================  =======
Run                     Level           Draw     All                 Control             Verdict
======================  ==============  =======  ==================  ==================  =======
``dual-top-mutants-4``  londrina_dual   seed 2   25 of 30 (83.3 %)   20 of 20            FAIL
``dual-pg-mutants-3``   pathgroup_dual  seed 2   29 of 30 (96.7 %)   18 of 20 (90 %)     PASS
``dual-top-mutants-5``  londrina_dual   default  30 of 30            20 of 20            PASS
``dual-pg-mutants-4``   pathgroup_dual  default  30 of 30            20 of 20            PASS
======================  ==============  =======  ==================  ==================  =======

Every run passed design and bench (14 items each), and each printed the
recorded bench figures of ``signoff.csv``: 11,883 cycles, 1,000 samples per
kilocycle, the steady window from 56,598 to 66,240.6 ns and a latency excess
of 20 cycles. The partition's seed-2 draw keeps the survivors of run
``dual-pg-mutants-2``, survivor 31 of all and survivors 103 and 110 of the
control logic, and passes both bars.

The survivors of the top's seed-2 draw before and after this work are given in
the next table.

======================  ==========================  ==============================
Survivor                Before                      After
======================  ==========================  ==============================
26, cube product bit 4  open, taken for a gap       proved equal
3, ``lost`` at 0        argued equal                proved equal
0, restart on any       argued equal                argued equal, differs at the
target                                              partition only at an idle
                                                    memory's address
1, ``window_q``         argued equal                argued equal, no answer at the
                                                    partition
22, ``filled``          argued equal                argued equal, no answer at the
                                                    partition
score                   25 of 30, FAIL              25 of 30, FAIL
======================  ==========================  ==============================

Not checked
-----------

The top's seed-2 draw still fails its bar. Its five survivors are proved or
argued equivalent, so a better case cannot raise the score. The sign-off's
own proof at the top gives no answer on any of them, and only a proof that
finishes inside that check replaces a survivor. Coverage was not run again,
since no RTL, bench or case changed, and neither was release 1.0's level,
whose cases are not touched. The partition-level runs compare the partition
alone, not the top, and the resampler's proofs cover only the resampler.
