Release 1.3
===========

Release 1.3 is release 1.2 with the ``CLEAR`` packet, which clears
``st_error`` without a reset (Interface Specification, section 13), built as
a functional ECO on release 1.2's routed top (specification, section 14.10).
Its levels are ``pathgroup_north``, release 1.2's partition, and
``londrina_north_eco``, and its design review rows are E1 to E3. Release
1.2's RTL and scripts are unchanged, and the RTL, model, testbench and case
changes stand as patches in ``eco/``. The ECO itself is recorded in
``eco_clear.rst``.

Commit ``e0b9cc9`` was cloned into an empty folder with an empty build
folder, and ``make signoff`` was run once, then the sign-off's release run of
each level and ``make handoff``. A second clone of the same commit rebuilt
releases 1.0, 1.1 and 1.2 to GDS. The runs and their verdicts are given in
the next table.

========================  ===========================================  ===============  =========
Run                       Command                                      Verdict          Time
========================  ===========================================  ===============  =========
``eco-pg-signoff-1``      ``make signoff``, partition's sign-off       SIGNOFF PASS     in total
``eco-top-signoff-2``     ``make signoff``, top's sign-off             SIGNOFF PASS     in total
``eco-checks-2``          ``make signoff``, own checks                 PASS             in total
(all three)               ``make signoff`` from the clean checkout     exit 0           5,436 s
``eco-pg-release-1``      ``signoff run signoff/pathgroup_north.toml   SIGNOFF PASS     936 s
                          --release -j 7``
``eco-top-release-1``     ``signoff run                                SIGNOFF PASS     820 s
                          signoff/londrina_north_eco.toml --release
                          -j 7``
``eco-handoff-1``         ``make handoff HANDOFF_RUNS="pathgroup=      34 views and     89 s
                          eco-pg-signoff-1 londrina=                   a manifest
                          eco-top-signoff-2"``
``release-gds-4``         ``make RELEASE=1.0``, ``1.1`` and ``1.2``    tops differ      870 s
                          to GDS, each in one make, in a second clone
``release-gds-5``         the same, partition's views first, then      six GDS equal    307 s
                          the top in a make of its own                 to their
                                                                       hand-offs
``make-default-1``        ``make`` in a clean clone of commit          both GDS equal   406 s
                          ``203f7a9``                                  to the above
``ci-12``                 ``HOME= bash .ci/run`` in a clean clone of   PASS             790 s
                          commit ``203f7a9``, beside three single-core
                          proof runs
========================  ===========================================  ===============  =========

The make ran on eight of the 15 cores. The rebuilds of the earlier releases
shared the other seven during its first 40 minutes, and the release runs of
both levels, one after the other, during its own checks. The hand-off was
written after the make had ended, and CI ran after it, with no other run
but three single-core proofs of mutants. Commit ``203f7a9`` changes only the
default target's recipe, which no stage's inputs include, and a clean clone
of it built release 1.3 with a bare ``make`` to the same two GDS
(``make-default-1``).

The hand-off's manifest compares every file with release 1.2's hand-off by
SHA-256 (excerpt ``excerpts/handoff_manifest_north_eco.txt``). The
partition's GDS, abstract, timing views and netlists and the macro's views
are equal. The partition's three SPEF files differ from release 1.2's only
in the extraction's ``*DATE`` line, and its six constraint files only in the
header line that names the sign-off run that made them, since the partition
was signed off again in this build. The top's GDS, netlists, SPEF and
constraint files differ, the constraints in their header and in the register
clock pin nearest the mean arrival, from which the port budgets count.

Both sign-offs of ``make signoff`` passed their ``record`` check, so every
recorded figure equalled that of the working tree's runs within 2 %, and
both GDS were equal byte for byte to the working tree's, the partition's to
release 1.2's hand-off::

    0837e2af40fc10fcc1e997c4461fed49518a6a3ed6ddfccba83737a3c9dcddc2  north/pathgroup/final.gds
    2d049343f9efdbe3c376f2907a0a61c361bd457c6931bcf6d63d451d24221e32  north_eco/londrina/final.gds

Release 1.2's routed top, which the ECO starts from, was rebuilt in the same
make with release 1.2's rules, and its database and DEF were equal byte for
byte to those of release 1.2's clean build.

Earlier releases
----------------

In ``release-gds-4`` each release was built to GDS with
``make RELEASE=... gds-pathgroup gds-londrina``. The three partitions were
equal to their hand-offs, and the three tops were not. The top's synthesis
takes the partition's timing view only where the view exists when make
starts, and in one make it did not, so the top was synthesized without it.
The hand-offs were built by ``make signoff``, which runs the top in a make of
its own. The default target ``make`` now does the same (commit ``203f7a9``).
In ``release-gds-5`` the same clone built each partition's views and then
the top in a make of its own, and all six GDS were equal to their hand-offs::

    c9a7371d...  release 1.0, pathgroup   a1344d56...  release 1.0, londrina
    cf2fdb39...  release 1.1, pathgroup   86aad0d0...  release 1.1, londrina
    0837e2af...  release 1.2, pathgroup   55e2f9c0...  release 1.2, londrina

Closed and open
---------------

Release 1.3 passes every check of both levels and every own check, with the
frozen table and the ECO's goals (cells added 22 of 30, removed 10 of 10,
resized 0, moved 0, nets rerouted 85 of 126). It has no row in
``signoff/pending``. Its weaknesses are release 1.2's, listed in
``release_1_2.rst``, with the flat hold in ``shift`` at +0.015 ns, and the
items of the implementation report, section 11.4.
