Release 1.2
===========

Release 1.2 is the north derivative, the channel at two paths per partition
with every lane passed through the partitions as a buffered feedthrough and
the top's logic beside the DAC macro, and it is the channel's default build.
The broadcast runs the full length of the strip from the resampler to
``u_pg0`` in one clock, and the results run back up to ``path_sum`` in one
clock. The bottom row holds the pin, reset and status registers, and the
north region holds the rest of the top's logic with the macro in its
north-west corner. Its levels are ``pathgroup_north`` and ``londrina_north``,
it is specified in the specification, section 14, and the Interface
Specification, section 12, and its design review rows are N1 to N5. The RTL
was frozen at commit ``8c6543d``.

Commit ``bc692eb`` was cloned into an empty folder with an empty build
folder, and ``make signoff`` was run once, then the sign-off's release run of
each level and ``make handoff``. A second clone of the same commit rebuilt
releases 1.0 and 1.1 to GDS. The runs and their verdicts are given in the
next table.

========================  ===========================================  ===============  =========
Run                       Command                                      Verdict          Time
========================  ===========================================  ===============  =========
``north-pg-signoff-7``    ``make signoff``, partition's sign-off       SIGNOFF PASS     in total
``north-top-signoff-7``   ``make signoff``, top's sign-off             SIGNOFF PASS     in total
``north-checks-6``        ``make signoff``, own checks                 PASS             in total
(all three)               ``make signoff`` from the clean checkout     exit 0           5,403 s
``north-pg-release-1``    ``signoff run signoff/pathgroup_north.toml   SIGNOFF PASS     935 s
                          --release -j 7``
``north-top-release-1``   ``signoff run signoff/londrina_north.toml    SIGNOFF PASS     764 s
                          --release -j 7``
``north-handoff-1``       ``make handoff HANDOFF_RUNS="pathgroup=      34 views and     82 s
                          north-pg-signoff-7 londrina=                 a manifest
                          north-top-signoff-7"``
``release-gds-3``         ``make RELEASE=1.0`` and ``make              four GDS equal   439 s
                          RELEASE=1.1``, partition then top, in a      to their
                          second clean clone                           hand-offs
``ci-10``                 ``HOME= bash .ci/run`` in a clean clone,     PASS             907 s
                          on seven cores beside ``make signoff``
``ci-11``                 the same, alone on the machine               PASS             615 s
========================  ===========================================  ===============  =========

The make ran on eight of the 15 cores. Run ``ci-10`` and then the rebuild
of releases 1.0 and 1.1 shared the other seven during its first 30 minutes,
and the release runs of both levels, one after the other, during its own
checks. The hand-off was written after the make had ended, and CI was then
run alone.

Both sign-offs of ``make signoff`` passed their ``record`` check, so every
recorded figure equalled that of the working tree's runs
``north-pg-signoff-5`` and ``north-top-signoff-5`` within 2 %, and both GDS
were equal byte for byte to those of the working tree::

    0837e2af40fc10fcc1e997c4461fed49518a6a3ed6ddfccba83737a3c9dcddc2  pathgroup/final.gds
    55e2f9c01d22d426838bf8837e60ddc5098461409067dc4f59732fa5bf28e5f3  londrina/final.gds

The lock check reads not applicable in a clone outside the project's working
tree. ``signoff lock`` passes in the working tree.

The own checks of run ``north-checks-6`` gave every figure of run
``north-checks-4`` again, and the strict antenna check of the top, which the
working tree had not run on the 292-row layout, was run here::

    utilization 53.7% of 930192 um2 of rows (499058 um2 of cells), routed band 53.0 to 55.0%
    floorplan check: PASS
    ok    utilization 50.2% of the free area (270184 of 537815 um2 in the bottom row and the north region less the macro and its halo, routed band 49.0 to 51.0%)
    floorplan rules met
    chain 0: expected length 3037, marker seen after 3037 cycles
    chain 1: expected length 3037, marker seen after 3037 cycles
    chain 2: expected length 3037, marker seen after 3037 cycles
    chain 3: expected length 3016, marker seen after 3016 cycles
    SCAN SHIFT PASS
    RESET X PASS: 2 reset cycles, 160 cycles after release, 156 link words, 146 broadcast samples at u_pg0, 77 macro words
                  session setup  hold dac_setup dac_hold lane_setup lane_hold
     func_slow_1p08V_125C 0.230 0.325     2.999    1.156      1.894     1.075
     func_fast_1p32V_m40C 2.721 0.056     4.619    0.170      4.974     0.376
    shift_slow_1p08V_125C 6.528 0.195    35.727    1.156     34.622     1.075
    shift_fast_1p32V_m40C 7.000 0.014    37.347    0.170     37.702     0.376
    flat timing: PASS
    DAC macro rules met
    strict antenna deck on build/north/pathgroup/final.gds (pathgroup): 31 rules, 0 markers
    ANTENNA STRICT PASS
    strict antenna deck on build/north/londrina/final.gds (londrina): 31 rules, 0 markers
    ANTENNA STRICT PASS

Both release runs read the layouts and views of the ``make signoff`` build
and gave their verdict with the release bars and the record check. The kit's
extra DRC rules and density were left out, as the sign-off does at a release
of over 10,000 cells (excerpts ``excerpts/pathgroup_north_release.txt`` and
``excerpts/londrina_north_release.txt``). The hand-off holds the GDS of both
levels, the partition's final abstract and the macro's LEF, the partition's
three timing views (each written in a session of its own, from the
extraction at the sign-off's scale for that corner) and the macro's three,
the macro's model, the routed netlists of both levels with and without
supply pins, the sign-off's SPEF of both levels at three corners, and both
levels' constraints by mode and corner, with the partition's feedthrough
budgets listed in the manifest (excerpt
``excerpts/handoff_manifest_north.txt``).

Releases 1.0 and 1.1 in the second clone gave these SHA-256 sums, each equal
to its hand-off's::

    c9a7371d81484d559bd394b8de6692a3bed0814f06bad371e2794c4831f5eee2  build/pathgroup/final.gds
    a1344d567d2b8c47295266065d53f713fc0e1810d83681a10de2165cf71ef1cd  build/londrina/final.gds
    cf2fdb39b805b2259d0da60cba10c41ea4654156499b0733af154049fbb84d7f  build/dual/pathgroup/final.gds
    86aad0d034477f889deb1799d9a14e20a2fed1e1a1356060ba26eccd494fdd95  build/dual/londrina/final.gds

Release 1.0's layout picture was drawn again from that rebuild, without the
stray cell label.

Earlier attempt
---------------

A first clean ``make signoff`` of commit ``8084fef`` gave SIGNOFF PASS with
the record check at both levels and the same two GDS sums (runs
``north-pg-signoff-6`` and ``north-top-signoff-6``), but the machine was shut
down during its own checks (``north-checks-5``) and the release runs that had
just started, and its build folder was lost with the machine. A clone of that
commit had rebuilt releases 1.0 and 1.1 to the four sums above in 765 s (run
``release-gds-2``). CI at commit ``f5b5d2c`` then passed alone on the machine
in 1,233 s (run ``ci-9``), over the 20 minutes. It checked the three builds
in turn, and their mutant checks took 864 s of it on eight cores each.
Commit ``bc692eb`` runs the three builds side by side with five cores for
each sign-off run.

Working-tree runs
-----------------

The figures of the README's targets table are those of the release layouts
in the working tree, which the clean build reproduced. Their runs are given
in the next table.

========================  ===========================================  ==========================================
Run                       What                                         Result
========================  ===========================================  ==========================================
``north-pg-signoff-5``    sign-off of the 292-row partition,           SIGNOFF PASS, 29 checks: setup +0.232 ns,
                          ``--record``                                 hold +0.068 ns, die-area goal met
``north-top-signoff-5``   sign-off of the top on it, ``--record``      SIGNOFF PASS, 30 checks: setup +0.591 ns,
                                                                       hold +0.120 ns, die-area goal met
``north-checks-4``        own checks on those layouts                  all PASS, the strict antenna check of the
                                                                       partition only
========================  ===========================================  ==========================================

Closed and open
---------------

Release 1.2 closes timing at both levels in both modes at both corners with
the feedthrough budgets, and flat with the one-hop lanes by name, the DAC
macro's data pins, the partition clock pins within 0.1 ns, both die-area
goals, the partition at 53.7 % and the top at 50.2 % of their areas (the
top's target that release 1.1 misses), the strip at 1,244.16 x 5,061.42 um
(4.07:1), the 16 SRAMs of the memory list, latency 19 cycles and 1000
samples per 1000 cycles, IR with the macro's straps at the split share, DRC,
LVS and antennas, coverage and the mutant bars, and the hand-off views.

Nothing of release 1.2 stands in ``signoff/pending``. Its weaknesses are
listed below with their causes. The second draw of mutants at the top and the
flat hold in ``shift`` are the nearest to a miss. The implementation report,
section 10.6, lists them too.

- A second draw of mutants (seed 2) catches 25 of 30 at the top against the
  bar of 85 % (run ``north-top-mutants-3``), and the partition passes (run
  ``north-pg-mutants-3``). The five survivors at the top are release 1.1's
  five. Two are proved equivalent, three are argued equivalent from the RTL
  and the specification but not proved, and the sign-off's own proof gives no
  answer on any (record ``mutants_north_seed2.rst``). The default draws catch
  30 of 30 and 20 of 20 at both levels.
- Flat hold in ``shift`` at the fast corner is +0.014 ns, from the
  ``scan_en`` pin to the scan enables of two bottom row registers, because
  flat timing counts the pin's minimum delay of 0 from the clock of a
  ``u_pg0`` register (0.753 ns) and these registers take the clock at
  0.848 ns (run ``north-checks-4``).
- The partition's routed ECO stops at +0.105 ns in the flow, short of its
  0.20 ns aim, because the flow's slow corner now reads up to 0.1 ns
  pessimistic on the multiplier paths (run ``north-pg-route-7``). The
  sign-off reads +0.232 ns.
- The north region is clocked 0.40 to 0.43 ns after the partitions'
  registers at the slow corner, within the 0.5 ns that the partition budgets
  allow, and each feedthrough arc is timed against about 0.13 ns less than
  its 1.00 ns budget, since the derates apply to the budgets' reference clock
  (run ``north-checks-4``).
- The top's reset climbs 4.4 mm from the bottom row to the north region, so
  placement reads -2.37 ns until the clock-tree stage routes the strip's nets
  in the TopMetal1 corridor (run ``north-top-route-1``).
- The partition stands at its die-area goal's 292 rows with 340 um2 to spare,
  so a taller partition needs a new goal (run ``north-pg-signoff-5``).
- Equivalence with the RTL rests on 20,000 random cycles for 486 of 9,227
  compare points in the partition and 269 of 6,294 in the top (runs
  ``north-pg-release-1`` and ``north-top-release-1``).
