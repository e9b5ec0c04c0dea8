Release 1.1
===========

Release 1.1 is the dual-path derivative, the channel at two paths per
partition with registered lanes and the top's logic below the partitions. The
path sum is split into two registered halves above four terms, and the RTL
was frozen at commit ``3aba3b4``. Its levels are ``pathgroup_dual`` and
``londrina_dual``, built into ``build/dual``, and it is specified in the
specification, section 13, and the Interface Specification, section 11.

Commit ``515ae49`` was cloned into an empty folder with an empty build
folder, and ``make PATHS=2 signoff`` was run once (``make RELEASE=1.1
signoff`` since release 1.2), then ``make PATHS=2 handoff
HANDOFF_RUNS="pathgroup=dual-pg-signoff-7 londrina=dual-top-signoff-5"`` and
the sign-off's release run of each level. The runs and their verdicts are
given in the next table.

========================  ===========================================  ===============  =========
Run                       Command                                      Verdict          Time
========================  ===========================================  ===============  =========
``dual-pg-signoff-7``     ``make PATHS=2 signoff``, partition's        SIGNOFF PASS,    (in total)
                          sign-off                                     29 checks
``dual-top-signoff-5``    ``make PATHS=2 signoff``, top's sign-off     SIGNOFF PASS,    (in total)
                                                                       30 checks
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
``ci-7``                  the same at commit ``f00923d``, with the     PASS             1,019 s
                          bench cases added after the release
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

Both sign-offs met their die-area goals. The figures of this build against
the targets are given in the next table, from runs ``dual-pg-signoff-7``,
``dual-top-signoff-5`` and ``dual-checks-5`` (triples are the partition's, the
top's and flat timing's).

==========================  ===================================================
Target                      Release 1.1
==========================  ===================================================
Setup, slow corner          +0.311, +0.252, +0.252 ns
Hold, fast corner           +0.054, +0.056, +0.093 ns
Scan shift at 25 MHz        flat setup +6.502 ns, four chains of 3,153 and
                            3,154 flops flushed
DAC data pins               setup +3.198 ns, hold +0.140 ns
Partition clock pins        0.028 ns apart (slow), 0.021 ns (fast)
Input delay on the link     3.3 ns in the constraints, met
Latency less the delay      20 cycles, exactly at the bound
Throughput                  1000 samples per 1000 cycles
Size                        134,690 logic cells (4 x 30,221 + 13,806)
SRAM macros                 16
Outline                     1,244.16 x 4,978.26 um, 4.00:1
Die-area goals              1,368,551 um2 (<= 1,383,000) and 6,193,752 um2
                            (<= 6,245,000)
Utilization                 partition 53.5 %, top 48.8 % (open)
Channels                    15 um, no cells
Static IR drop              partition 0.05 %, top 0.97 %, DAC pins 9.87 and
                            11.67 mV
DAC supply straps           at most 7.25 mA per strap, 2.51 mA per cut
DRC, LVS, antennas          0 at both levels, strict antenna check 0 markers
Coverage, mutants           lines and branches 100 %, mutants 100 % at both
                            levels
==========================  ===================================================

Equivalence with the RTL rests on random cycles for 488 of 9,781 compare
points in the partition and 269 of 5,270 in the top.

Release 1.1 is therefore signed off at both levels by the sign-off command.
It closes timing at both levels and flat, in both modes at both corners, with
the DAC macro's data pins and the partition clock pins, both outlines with
their die-area goals, the partition's utilization, IR, EM at the macro's
straps, DRC, LVS and antennas, coverage and the mutant bars, latency and
throughput, the 16 SRAMs of the memory list and the hand-off views. Its own
checks pass except the top's utilization, 48.8 % of its free area against
50 %, which stays open in ``signoff/pending`` with its cause (specification,
section 13.4, design review row D1). It is not signed off in full.

Since the first pass every memory view comes from the kit, because the
platform's copy of the 256x64 Liberty views states a capacitance limit of
6.4e-14 pF on the read-data pins, under which the repairs sized no driver
behind them. The partition then signed off at +0.311 ns, not +0.009 ns. The
partition repairs setup with a 0.20 ns margin for the sign-off's extraction,
both levels get a timing repair on the routed database, and the top's input
region is packed from 59 to 49 rows (record ``dual_closure.rst``).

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
