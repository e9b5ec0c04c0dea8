Release 1.1
===========

Release 1.1 is the dual-path derivative, the channel at two paths per
partition (``make PATHS=2``). Commit ``515ae49`` was cloned into an empty
folder with an empty build folder, and ``make PATHS=2 signoff`` was run once,
then ``make PATHS=2 handoff`` and the sign-off's release run of each level.
The runs and their verdicts are given in the next table.

========================  ===========================================  ===============  =========
Run                       Command                                      Verdict          Time
========================  ===========================================  ===============  =========
``dual-pg-signoff-7``     ``make PATHS=2 signoff``, partition's        SIGNOFF PASS     (in total)
                          sign-off
``dual-top-signoff-5``    ``make PATHS=2 signoff``, top's sign-off     SIGNOFF PASS     (in total)
``dual-checks-5``         ``make PATHS=2 signoff``, own checks         all PASS but     (in total)
                                                                       the top's
                                                                       utilization
(all three)               ``make PATHS=2 signoff`` from the clean      exit 2           7,270 s
                          checkout
``dual-handoff-1``        ``make PATHS=2 handoff HANDOFF_RUNS=...``    34 files and a   128 s
                                                                       manifest
``dual-pg-release-1``     ``signoff run signoff/pathgroup_dual.toml    SIGNOFF PASS,    987 s
                          --release``                                  release bars
``dual-top-release-1``    ``signoff run signoff/londrina_dual.toml     SIGNOFF PASS,    883 s
                          --release``                                  release bars
``ci-5``                  ``HOME= bash .ci/run`` in a second clean     PASS             1,027 s
                          clone, of commit ``4ca73d0``
========================  ===========================================  ===============  =========

The make ran beside release 1.0's clean build and, for its last half hour,
beside CI and the release runs on the same 15 cores, so its time includes
that load. It exited 2 on the top's routed floorplan check alone, whose
utilization is the open row of the pending list.

Both sign-offs of ``make PATHS=2 signoff`` passed their ``record`` check, so
every recorded figure equalled that of the closing runs ``dual-pg-signoff-6``
and ``dual-top-signoff-4`` within 2 %, and both GDS were equal byte for byte
to those of the closing build (SHA-256 ``cf2fdb39...`` for the partition and
``86aad0d0...`` for the top). The lock check reads not applicable in a clone
outside the project's working tree; ``signoff lock`` passes in the working
tree.

Own checks of ``dual-checks-5``::

    check-floorplan-pathgroup-routed  PASS  53.5 % of 913,405 um2 (band 53.0 to 55.0 %)
    check-floorplan-londrina-routed   FAIL  48.8 % of 490,785 um2 (band 49.0 to 51.0 %)
    scan-shift                        PASS  chains of 3,154, 3,154, 3,154 and 3,153 flops
    reset-x                           PASS  no unknown control output after reset
    flat-timing                       PASS  func slow setup +0.252, fast hold +0.093 ns;
                                            DAC pins +3.198 setup, +0.140 ns hold;
                                            clock pins 0.028 (slow) and 0.021 ns (fast) apart
    check-dac                         PASS  9.87 mV (VDD) and 11.67 mV (VSS) at the pins
    antenna-strict                    PASS  0 markers at both levels

Every figure of the flat timing equalled that of run ``dual-flat-4``.

Both release runs read the layouts and views of the ``make PATHS=2
signoff`` build and gave SIGNOFF PASS with the release bars and their record
check; the kit's extra DRC rules and density were left out, as the sign-off
does at a release of over 10,000 cells. The hand-off holds the GDS of both
levels, the partition's final abstract and the macro's LEF, the partition's
three timing views and the macro's three, the macro's model, the routed
netlists of both levels with and without supply pins, the sign-off's SPEF of
both levels at three corners, and both levels' constraints by mode and
corner with the partition's port budgets, with a manifest of checksums, the
commit and the runs (excerpt ``excerpts/handoff_manifest_dual.txt``).

Release 1.1 is therefore signed off at both levels by the sign-off command,
and its own checks pass except the top's utilization, 48.8 % of its free area
against 50 %, which stays open with its cause (specification, section 13.4).
It is not signed off in full.

Release 1.0 after release 1.1
-----------------------------

Release 1.1 took every memory view from the kit and changed build settings
that the default build shares (the partition's repair margin became a
setting, the top's routed ECO stage a setting that release 1.0 leaves off).
Commit ``0ea7137``, the last change of a build input, was cloned into an
empty folder and ``make signoff`` of the default build was run (runs
``pg-signoff-11``, ``top-signoff-11``, ``checks-11``).

The make exited 0 after 4,275 s, with the derivative's clean build beside
it. Both sign-offs passed with their ``record`` check, and both GDS equalled
release 1.0's hand-off byte for byte::

    SIGNOFF PASS pathgroup: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS londrina: 30 passed; not applicable: lock, frozen, rebuilt, faults
    c9a7371d81484d559bd394b8de6692a3bed0814f06bad371e2794c4831f5eee2  pathgroup/final.gds
    a1344d567d2b8c47295266065d53f713fc0e1810d83681a10de2165cf71ef1cd  londrina/final.gds

The own checks of ``checks-11`` gave the figures of ``checks-7``: the
partition at 53.8 % and the top at 50.1 %, scan shift and four-state reset
passing, flat timing +0.195 ns setup and +0.064 ns hold, 11.40 mV at the
macro's ``VSS`` pin, and no strict antenna marker at either level.

Mutants at a second draw
------------------------

After the release, a second draw of mutants (``--only mutants --seed 2``)
was run on release 1.1's layouts. The partition caught 29 of 30 and 18 of 20
(run ``dual-pg-mutants-2``) and passed; the top caught 24 of 30 against the
bar of 85 % (run ``dual-top-mutants-2``)::

    FAIL  mutants      1 of 2 items passed, 469 s
    survivor 0: pathgroup.sv:246 'cfg_target == TARGET_ENABLE' stuck at 1, u_pg2 path 1 restart
    survivor 1: cubic_interp.sv:140 u_pg3 path 0 window_q never reset
    survivor 3: resampler.sv:45 u_resampler.lost stuck at 0
    survivor 5: poly_upsampler.sv:381 bit 2 of u_pg2's s4_acc_q stuck at 1
    survivor 22: cubic_interp.sv:130 u_pg2 path 1 filled never reset
    survivor 26: resampler.sv:166 bit 4 of the cube product inverted

Two cases written by the model were added at commit ``44f58eb``.
``point_rounding`` gives partition 2 a linear coefficient table and
trajectories whose points end 4 below a rounding step, and writes gain, step
and delay to its running paths; it catches survivor 5. ``input_lost`` loses
the resampler's input at ratio 0.5 and lets the neighbor catch up, after
which the specification makes every output zero. With them the second draw
caught 25 of 30 (run ``dual-top-mutants-3``), and the default draws still
caught 30 of 30 and 20 of 20 at both levels with 100 % of lines and branches
(runs ``dual-pg-cases-1``, ``dual-top-cases-1``). The recorded bench figures
did not change.

CI of that commit (run ``ci-6``) then failed on the derivative's
configuration::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 13 runs (at most 12)

The two cases had gone in as runs of their own. Commit ``f00923d`` runs them
in the existing ``changes`` and ``restarts, underrun`` runs, and runs
``dual-pg-cases-2`` and ``dual-top-cases-2`` passed design, bench (0 of 3,511
and 4,191 judged words differ in the new cases), coverage and the default
mutant draws again, and CI of that commit passed in 1,019 s (run ``ci-7``).

Four of the five survivors left are argued equivalent from the RTL and the
specification, and no tool proved them. The restart condition keeps its
``!enable`` term, so survivor 0 restarts only a disabled path, which the next
enabling restart clears anyway. The resampler's loss condition also holds
while its look-ahead count stays at its floor, which it does once lost, so
survivor 3 changes nothing. Every enabling restart clears the fill flag and
writes the window before it is read (survivors 1 and 22). Survivor 26 is not
equivalent: the inverted bit moves the product by 16, which changes the
rounded cube by one LSB when the low 16 bits of the rounded sum lie within 16
of a step, about one product in 4,000, and no case steers the fraction there.
It needs a directed case. The second draw's bar therefore stays failed at the
top, and the item is listed with the release's weaknesses.


Record ``mutants_seed2.rst`` later proved survivors 3 and 26 equivalent. The
reading of survivor 26 above was wrong: an inverted bit 4 never carries into
the rounded cube, so no case can catch it.
