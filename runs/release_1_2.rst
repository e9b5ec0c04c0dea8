Release 1.2
===========

Release 1.2 is the north derivative, the channel at two paths per partition
with every lane passed through the partitions and the top's logic beside the
DAC macro, and it is the channel's default build (``make``). Commit
``bc692eb`` was cloned into an empty folder with an empty build folder, and
``make signoff`` was run once, then the sign-off's release run of each level
and ``make handoff``. A second clone of the same commit rebuilt releases 1.0
and 1.1 to GDS. The runs and their verdicts are given in the next table.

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

Open
----

What stays open is listed in the README and in the implementation report,
section 10.6: the second draw of mutants at the top (25 of 30 against 85 %,
record ``mutants_north_seed2.rst``), the thin flat hold in ``shift`` mode
(+0.014 ns), and the estimates named there.
