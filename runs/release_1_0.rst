Release 1.0
===========

Release 1.0 is the channel at one path per partition, four paths and 12
SRAMs, with registered lanes and the top's logic below the partitions, on
the RTL frozen at commit ``bcddf78``. Its levels are ``pathgroup`` and
``londrina``, built into ``build``, and it is specified in sections 2 to 12
of the specification.

Commit ``639b0a1`` was cloned into an empty folder with an empty build
folder, and ``make signoff`` was run once (the default build then, ``make
RELEASE=1.0 signoff`` since release 1.2), then ``make handoff
HANDOFF_RUNS="pathgroup=pg-signoff-7 londrina=top-signoff-7"`` and the
sign-off's release runs. The runs and their verdicts are given in the next
table.

====================  =============================================  ===============  =========
Run                   Command                                        Verdict          Time
====================  =============================================  ===============  =========
``pg-signoff-7``      ``make signoff``, partition's sign-off         SIGNOFF PASS,    (in total)
                                                                     29 checks
``top-signoff-7``     ``make signoff``, top's sign-off               SIGNOFF PASS,    (in total)
                                                                     30 checks
``checks-7``          ``make signoff``, own checks                   all PASS         (in total)
(all three)           ``make signoff`` from the clean checkout       exit 0           1,958 s
``handoff-1``         ``make handoff HANDOFF_RUNS=...``              26 files         14 s
``pg-release-1``      ``signoff run signoff/pathgroup.toml           SIGNOFF PASS,    469 s
                      --release``                                    release bars
``top-release-1``     ``signoff run signoff/londrina.toml            SIGNOFF PASS,    549 s
                      --release``                                    release bars
``antenna-strict-1``  strict antenna check of both GDS               PASS             2,075 s
``ci-1.0``            ``HOME= .ci/run`` in a second clean clone      PASS             510 s
``ci-3``              the same at commit ``0f7ac09``, which adds     PASS             1,019 s
                      the derivative's checks, beside other runs
``ci-4``              the same at commit ``a8bbb24``, beside other   PASS             1,035 s
                      runs
====================  =============================================  ===============  =========

Both release runs read the layouts and views of the ``make signoff`` build,
and both gave SIGNOFF PASS with the release bars and nothing not run; the
kit's extra rules were left out, as the sign-off does at a release of over
10,000 cells, and density was not checked. CI and the strict antenna check ran beside ``make signoff`` on the same
15 cores, so both times include that load. Every figure of the partition's
and the top's sign-off equalled the recorded one of runs ``pg-signoff-5``
and ``top-signoff-6`` (the ``record`` check, 19 and 20 items), and the own
checks gave the figures of run ``checks-6``. The lock check reads not
applicable in a clone outside the project's working tree, since there is no
lock to compare it with there; ``signoff lock`` passes in the working tree.

Own checks of ``checks-7``::

    check-floorplan-pathgroup-routed  PASS  53.8 % of 509,895 um2 (band 53.0 to 55.0 %)
    check-floorplan-londrina-routed   PASS  50.1 % of 449,105 um2 (band 49.0 to 51.0 %)
    scan-shift                        PASS  chains of 1,917, 1,918, 1,917 and 1,887 flops
    reset-x                           PASS  no unknown control output after reset
    flat-timing                       PASS  func slow setup +0.195, fast hold +0.064 ns;
                                            clock pins 0.028 (slow) and 0.021 ns (fast) apart
    check-dac                         PASS  9.76 mV (VDD) and 11.40 mV (VSS) at the pins

The hand-off folder held the GDS of both levels, the partition's final
abstract and the macro's LEF, the partition's three timing views and the
macro's three, the macro's model, the routed netlists of both levels with and
without supply pins, the sign-off's SPEF of both levels at three corners, and
both levels' constraints in both modes, with a manifest of checksums, the
commit and the runs. Excerpts of the logs are in ``excerpts/``.

The figures of this build against the targets are given in the next table,
from runs ``pg-signoff-7``, ``top-signoff-7`` and ``checks-7``, with the SRAM
count from run ``trial-paths`` and the strict antenna check from run
``antenna-strict-1`` (triples are the partition's, the top's and flat
timing's).

==========================  ===================================================
Target                      Release 1.0
==========================  ===================================================
Setup, slow corner          +0.492, +0.271, +0.195 ns
Hold, fast corner           +0.054, +0.044, +0.064 ns
Scan shift at 25 MHz        flat setup +6.743 ns, four chains of 1,887 to 1,918
                            flops flushed
DAC data pins               setup +3.400 ns, hold +0.142 ns
Partition clock pins        0.028 ns apart (slow), 0.021 ns (fast)
Input delay on the link     3.3 ns in the constraints, met
Latency less the delay      19 cycles
Throughput                  1000 samples per 1000 cycles
Size                        80,648 logic cells (4 x 16,854 + 13,232)
SRAM macros                 12 against 16 (open)
Outline                     984.00 x 3,844.26 um, 3.91:1
Die-area goals              781,099 um2 (<= 785,000) and 3,782,752 um2
                            (<= 3,810,000)
Utilization                 partition 53.8 %, top 50.1 %
Channels                    15 um, no cells
Static IR drop              partition 0.04 %, top 0.95 %, DAC pins 9.76 and
                            11.40 mV
DAC supply straps           at most 7.19 mA per strap, 2.49 mA per cut
DRC, LVS, antennas          0 at both levels, strict antenna check 0 markers
Coverage, mutants           lines 99.7 %, branches 99.2 % (top), bars passed
==========================  ===================================================

Equivalence with the RTL rests on 20,000 random cycles for 271 of 5,551
compare points in the partition and 269 of 4,610 in the top (excerpts
``excerpts/pathgroup_signoff.txt`` and ``excerpts/londrina_signoff.txt``).
At one path three mutants survive the draws: two in ``poly_upsampler`` only
move trajectory reads inside the order-free window after a restart, and one
in ``path_sum`` cannot change its compare.

Release 1.0 closes timing at both levels and flat, in both modes at both
corners, hold at the DAC macro's data pins, the partition clock pins within
0.1 ns, both outlines and their die-area goals, the utilization of both
levels within one point of its target, IR, EM at the macro's straps, DRC,
LVS and antennas, coverage and the mutant bars, latency and throughput, and
the hand-off views. It leaves open the SRAM count (12 against 16, in
``signoff/pending``). The kit's extra DRC rules and density were not checked
at a release of over 10,000 cells, as the sign-off allows.

Rebuild after the release
-------------------------

Commit ``9deaa56`` has the strict antenna check in ``make signoff`` and
changes no input of a layout. In another clean clone its ``make signoff``
(runs ``pg-signoff-8``, ``top-signoff-8``, ``checks-8``) gave both sign-offs
PASS with the same figures as the release, the same own-check figures and a
top GDS identical byte for byte to the release's. It reached the strict
antenna check after 1,818 s, with no other build beside it.

That check then failed at both levels::

    ANTENNA STRICT FAIL: KLayout wrote no report build/antenna_strict/pathgroup_antenna.lyrdb
    ERROR: RuntimeError: Unable to open file:
      /var/cache/londrina/head_build/pathgroup//build/antenna_strict/pathgroup_antenna.lyrdb

KLayout resolves a relative report path from the layout's folder, and
``make`` passes relative paths, while ``antenna-strict-1`` had been given
absolute ones by hand. Commit ``d2cc8ea`` gives KLayout absolute paths. Run
``antenna-strict-2`` (``make antenna-strict ANTENNA_THREADS=8`` on the same
build) then gave 0 markers at both levels in 2,132 s (642 s for the
partition, 1,451 s for the top).

CI of commit ``6262a23`` (``HOME= bash .ci/run`` in a clean clone, run
``ci-2``, with no other build beside it) passed in 451 s.

Later rebuilds
--------------

Release 1.0 was built again from clean clones as the later releases changed
shared build settings, and each build gave SIGNOFF PASS at both levels with
the ``record`` check, every own check passing and both GDS equal to the
hand-off's by SHA-256. Commit ``d2289cb``, with the derivative's build
settings, the two-stage sum above four terms and the top grid's tie
corridors, gave runs ``pg-signoff-9``, ``top-signoff-9``, ``checks-9`` and
``antenna-strict-3``, and commit ``a8bbb24`` runs ``pg-signoff-10``,
``top-signoff-10`` and ``checks-10`` in 4,402 s beside other runs (record
``dual_first_pass.rst``). Commit ``0ea7137``, after release 1.1 took every
memory view from the kit, gave runs ``pg-signoff-11``, ``top-signoff-11`` and
``checks-11`` (record ``release_1_1.rst``), and commit ``bc692eb`` rebuilt it
to GDS in run ``release-gds-3`` (record ``release_1_2.rst``).
