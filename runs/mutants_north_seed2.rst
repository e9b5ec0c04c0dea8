Second draw of mutants at the north levels
==========================================

The second draw of mutants (``--seed 2``) was run at both levels of release
1.2, the partition ``pathgroup_north`` and the top ``londrina_north``, with
``signoff run signoff/<level>.toml --only mutants --seed 2 -j 4`` in a
separate work tree. The check reads only the sources, so no layout was built.
The partition passes both bars. The top catches 25 of 30 against the bar of
85 %, which asks for 26, and leaves the same five survivors as release 1.1's
top under new numbers. One survivor at each level was a gap in the cases, and
new cases of the north build catch both.

Draws
-----

The first draws (runs ``north-pg-mutants-2`` and ``north-top-mutants-2``,
excerpts ``excerpts/mutants_seed2_north_pg.txt`` and
``excerpts/mutants_seed2_north_top.txt``) gave these lines at the top::

    FAIL  mutants      1 of 2 items passed, 438 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
            note: survivor 5 (all): rtl/top/resampler.sv:45: u_resampler.lost stuck at 0
            note: survivor 100 (control): rtl/north/pathgroup.sv:151: u_pg0.error_flag stuck at 0 in 'sd_in_error || error_flag', ...

and at the partition::

    PASS  mutants      2 of 2 items passed, 119 s
            note: survivor 31 (all): rtl/pathgroup/cubic_interp.sv:342: 'scaled_i > 21'sd32767' stuck at 0, in the logic of g_path[0].u_interp.tap_next_i
            note: survivor 103 (control): rtl/pathgroup/delay_line.sv:37: g_path[0].u_delay_line.read_ok stuck at 1

The top's survivors 0, 2, 5, 25 and 29 are release 1.1's survivors 0, 1, 3,
22 and 26 (record ``mutants_seed2.rst``). The sign-off's own proof of each
ended within its CPU limit of 20 s with an empty log, as at release 1.1. The
top's ``patience = 3`` does not lengthen that limit.

Cases
-----

Survivor 31 of the partition never lets path 0's I tap reach its positive
limit. No case drives that tap above full scale. ``full_scale`` gives path 0
a trajectory at -32,768, and in the model path 0's I tap reaches at most
28,671 in any case (``long_fading``). The new case ``tap_limits`` runs all eight paths
at gain 0xFFFF and step 0x4000 on trajectories that step from one full scale
to the other between T[3] and T[4]. The signs of I and Q at the start differ
between paths, so in the model every path's I and Q taps meet both limits, 33
to 70 times each. Samples of at most 100 keep the 14-bit sum below its limit.
The generator fails if a path misses a limit.

Survivor 100 of the top never passes partition 0's coefficient error to the
status lane. The lane ORs each partition's error register into ``st_error``,
which is sticky, so only the first error of a case tests one register.
``packets`` raises decoder errors before its dropped coefficient writes, and
``underrun`` tests partition 3 first. In the new cases ``coef_error_0`` to
``coef_error_2`` one path runs alone, and a COEF write through the idle path
of its partition is dropped and is the only error. The bench then checks that
``st_error`` rises in exactly the model's cycle (593 in each) from that
partition's register.

Both cases are written for the north build alone, since ``case()`` in the
generator now takes the builds that write a case. They joined existing runs
(``+test=full_scale,tap_limits`` and
``+test=packets,coef_error_0,coef_error_1,coef_error_2``), so the bench keeps
11 runs. ``make test-model`` passes at all three releases, and the cases of
releases 1.0 and 1.1 are unchanged. The design and bench checks pass at both
levels, 14 of 14 items in 14 s (runs ``north-top-cases-1`` and
``north-pg-cases-1``), with the recorded figures: 11,869 cycles, 1,000 samples
per kilocycle, the steady window from 56,496 to 66,146 ns and a latency excess
of 19 cycles. In the draws after the cases, survivor 31 fails
``tap_limits``, and survivor 100 fails ``coef_error_0``, where ``st_error``
stays 0 instead of rising in cycle 593.

Proofs of the resampler's survivors
-----------------------------------

The north top uses the resampler of release 1.1 (``rtl/top/resampler.sv``),
so ``tests/mutants/prove.sh`` applies unchanged. It was run on the current
RTL (run ``north-mutant-proofs``), with the results in the next table.

======================  ====================================  ==================  ======
Mutant                  Change                                Result              Time
======================  ====================================  ==================  ======
survivor 29             bit 4 of the cube product inverted    equal (status 1)    46 s
survivor 5              ``lost`` stuck at 0                   equal (status 1)    54 s
control                 bit 16 of the cube product inverted   differs, frame 10   5 s
======================  ====================================  ==================  ======

Proofs of the partition's survivors
-----------------------------------

Survivors 25 and 2 take the reset away from registers of the interpolator
(``filled`` and ``window_q``), and survivor 0 adds restarts in the north
partition. Each of them, and a control next to each, is a patch in
``tests/mutants/``, and ``tests/mutants/prove_north.sh`` compares the mutated
module with the original. Survivors 25 and 2 are checked at the interpolator
(``cubic_interp_miter.sv``) and survivor 0 at the north partition
(``pathgroup_miter.sv``). The script was run as
``taskset -c 12-14 tests/mutants/prove_north.sh DIR`` with a scratch folder
outside the checkout, and each search stops after 1,200 s. The results are
given in the next table.

==========  ==========================  =======================  ==================  ==================  =====
Survivor    Change                      Method                   Prover and solver   Result              Time
==========  ==========================  =======================  ==================  ==================  =====
25          ``filled`` has no reset     interpolator miter,      ABC ``dprove``,     equal (status 1)    52 s
                                        signal correspondence    own SAT solver
control 25  the restart keeps           same miter, bounded      ABC ``bmc3``, own   differs, frame 9    10 s
            ``filled``                  search                   SAT solver
2           ``window_q`` has no reset   interpolator miter,      SBY ``smtbmc``,     equal, window rule  27 s
                                        window rule, induction   Z3                  assumed
                                        of depth 1
control 2   the Q window takes the I    same miter and rule,     SBY ``abc bmc3``    differs, step 163   79 s
            point                       search to depth 200
0           restart on a write to any   partition miter, window  SBY ``smtbmc``,     equal, window       190 s
            target                      rules of path 1,         Z3                  rules assumed
                                        induction of depth 1
control 0   path 1 also restarts while  same miter and rules,    SBY ``abc bmc3``    differs, step 6     56 s
            enabled                     search to depth 20
==========  ==========================  =======================  ==================  ==================  =====

The interpolator's miter drives both copies from the partition's control,
which is built into its inputs rather than assumed. Each step of the model is
an edge of the path's gated clock, which is open in reset and from the
enabling restart until the path is disabled. The first edge out of reset is
therefore a restart, the slot counts on from edge to edge except at a
restart, and points come only after the restart, never in the restart cycle
and only with room in the window. The taps are compared in every cycle, and
``point_room`` once the path has restarted since the last reset, because the
upsampler reads it only for an enabled path. The mutant's registers without a
reset start at any value.

The partition's miter starts both copies in reset and leaves ``rst_n`` free
after that, with ``scan_en`` and ``test_mode`` at 0. Lane writes keep the
packet rules (``lane_rules.sv``): a write comes at least as many cycles after
the previous one as its packet has bytes, and targets, paths, DELAY and STEP
are legal. The macros are cut. The miter also compares every macro pin in the
cycles in which the macro takes it, and the mutant reads what the original
reads, which is free in every cycle. No memory contents are assumed, so the
proof does not rest on the reload rule. Each gated register takes its gate's
enable on the free clock.

Both miters compare outputs, and each proof adds invariants that the
induction proves along with them (the ``.svh`` file named after the patch).
For survivor 25 this is one equality of ``filled`` after the restart, without
which ``dprove`` gave no answer in 320 s. Survivors 2 and 0 need the window
entries below ``filled`` to agree, and the datapath registers to agree from a
given step of ``warm`` after the first update. They also need the window
rule: every update of an enabled path finds four points in its window, and
for survivor 0 no point arrives without room (Channel Specification, section
5.6, and the interpolator's assertions ``window_complete`` and
``window_no_overflow``). The rule is assumed, not proved. A check of it on the
partition alone, with ABC's ``pdr`` under the lane rules, gave no answer in
1,100 s. The rules files (``interp_window_rules.svh`` and
``north_path1_rules.svh``) also state that a register loaded from a
multiplier agrees in both copies in the cycle after its operands agree. Both
copies load it with the same logic, so this restricts nothing. An earlier
attempt on survivor 2 that stated it for one multiplier only gave no answer
from Z3 in 25 minutes. The widest sum in these models has 35 bits, and Yices
is not used.

Each control changes the function next to its survivor, and the same miter
under the same rules, without the invariants, tells it apart. Control 25
differs at ``point_room`` in frame 9, and control 0 at the trajectory macro's
address in step 6, where its reload starts again at word 0. A tap comes 160
cycles after a restart at the earliest, so the search on control 2 is limited
to one restart, a point whenever there is room, step 0 and gain 0x4000
(``interp_search_hints.svh``). It differs at the taps in step 163.

Release 1.3's ECO changes neither module, and its CLEAR packet writes nothing
on the lane, so these results hold for its partitions as well.

Survivors without a case
------------------------

The top's survivors 0, 2 and 25 change the path logic of partitions 2 and 3,
and the proofs above show that no case can catch them. Survivor 25 is equal
to the original without further rules, and survivors 0 and 2 wherever the
window rule holds, which every bench run checks through the interpolator's
assertions.
Survivors 2 and 25 are proved at the interpolator and survivor 0 at the north
partition, not at the top.

The partition's survivors 103 and 110 hold ``read_ok`` of a delay line at 1,
so the path reads delay-line words instead of zero until D + 1 samples have
been written since reset. The fill count stops at 255, so this lasts at most
the first 255 samples after a reset, and the words read are from before the
reset. The product is not zero only for a path with a tap that is not zero,
and such a path needs the reload that the specification requires after every
reset (Memories, Contents after reset). The points of a path's first update
read 56 coefficients and 8 trajectory samples. With its GAIN and ENABLE
packets that is 277 bytes, each on a word that also carries a sample, and the
first tap comes at least 160 cycles after the enabling write. More than 400
samples have therefore been written before any tap of a path is not zero, so
no stimulus that keeps the reload rule can catch these two mutants. They are
not proved. The partition passes its control bar with them.

Results
-------

The draws before and after the cases are given in the next table.

=======================  ===============  ==================  ==================  =======  ======
Run                      Level            All                 Control             Verdict  Time
=======================  ===============  ==================  ==================  =======  ======
``north-pg-mutants-2``   pathgroup_north  29 of 30 (96.7 %)   18 of 20 (90 %)     PASS     119 s
``north-top-mutants-2``  londrina_north   25 of 30 (83.3 %)   19 of 20 (95 %)     FAIL     438 s
``north-pg-mutants-3``   pathgroup_north  30 of 30            18 of 20 (90 %)     PASS     131 s
``north-top-mutants-3``  londrina_north   25 of 30 (83.3 %)   20 of 20            FAIL     437 s
=======================  ===============  ==================  ==================  =======  ======

Each survivor and its outcome are given in the next table.

===============  =========  ===================================  ====================================
Level            Survivor   Change                               Outcome
===============  =========  ===================================  ====================================
pathgroup_north  31         path 0's positive I tap limit off    caught by ``tap_limits``
pathgroup_north  103, 110   ``read_ok`` stuck at 1               listed, unreachable under the
                                                                 reload rule
londrina_north   0          restart on a write to any target     proved equal, window rules assumed
londrina_north   2          ``window_q`` has no reset            proved equal, window rule assumed
londrina_north   5          ``lost`` stuck at 0                  proved equal
londrina_north   25         ``filled`` has no reset              proved equal
londrina_north   29         bit 4 of the cube product inverted   proved equal
londrina_north   100        ``u_pg0.error_flag`` stuck at 0      caught by ``coef_error_0``
===============  =========  ===================================  ====================================

Not checked
-----------

The top's seed-2 draw fails its bar, 25 of 30 against 26. This is a miss of
the sign-off's own proofs, which give no answer at the top within their
20 s, and not of the cases. Its five survivors are now proved equivalent at
module level, so no case can raise the score, and these proofs do not enter
the sign-off's count. The default draws, coverage and gate-level runs were
not repeated with the new cases, and neither were the levels of releases 1.0
and 1.1, whose cases did not change.

Three steps are not proved. The window rule, which the proofs of survivors 0
and 2 assume, is checked only by simulation. The partition's control that the
interpolator's miter builds into its inputs is taken from
``rtl/north/pathgroup.sv`` and ``rtl/pathgroup/poly_upsampler.sv`` by
reading. The step from each module to the top rests on comparing every
output of the module where the partition or the top reads it, and is
argued. The resampler's
proofs cover the resampler alone, and the arguments for the partition's
survivors 103 and 110 are not proofs.
