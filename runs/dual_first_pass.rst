Dual-path derivative: trial synthesis and first full pass
=========================================================

The derivative builds the channel's RTL at two paths per partition
(``make PATHS=2``, results in ``build/dual``). These runs took both of its
levels from synthesis to GDS and through sign-off, with the project's own
checks beside them.

Trial synthesis
---------------

Run ``dual-trial`` synthesized both levels at the slow corner with the flow's
synthesis script, the top against the partition's final views. The counts
are those of the synthesis report, macros and blocks included in the top's.

==========================  ==========  ==========  ==========  =============
Level                       One path    Two paths   Ceiling     Cell area
==========================  ==========  ==========  ==========  =============
``pathgroup``, each         17,366      31,433      34,000      412,471 um2
``londrina``, own cells     13,755      14,437      28,000      196,757 um2
==========================  ==========  ==========  ==========  =============

The top's 682 extra cells are the path sum's second stage (84 flops more,
1,352 against 1,268) and its wider adders. Both levels stand under their
ceilings after synthesis. The channel has 140,169 cells after synthesis,
1.7 times the requirements' estimate of about 82,000, as two paths per
partition imply.

Partition: SRAM read into the window registers
----------------------------------------------

Run ``dual-pg-route-1`` placed and routed the partition with release 1.0's
column order, the trajectory memory lowest with its pins down. Placement
was within 2 % of the period, but routing lost 0.34 ns on one kind of path
and the sign-off (run ``dual-pg-signoff-1``, stopped after its timing
checks) read it worse still::

    fail setup/func/slow_1p08V_125C: -0.57056 ns, u_upsampler.g_traj_64.u_traj_mem.u_mem/A_DOUT[9]
         to u_upsampler.held[0][7][9]$_DFFE_PN0P_/D; 9 of 5904 endpoints miss, by 2.174 ns in all

    A_DOUT[9]   5.445 ns   macro clock-to-output
    rebuffer7817/X (sg13g2_buf_1)   0.933 ns, 0.197 pF, slew 1.241 ns
    _56451_/Y (sg13g2_nor2b_1)      0.542 ns

At two paths the 64-bit read data feed 512 window registers, and the placer
put many of them in the band between the two SRAM pairs, next to the
upsampler's multiply-accumulate unit, while the trajectory memory's pins
faced the band below it. Those nets ran round the 784.48 um macro. Run
``dual-pg-route-2`` swapped the lower pair at two paths, the coefficient
memory below with its pins down and the trajectory memory above it with its
pins up, facing that band (a setting of the build; one path keeps its
order). The router still lengthened a few read-data nets past their global
routes, which left one buf_1 driving 0.165 pF, so the derivative's partition
got a routed ECO stage (``flow/pathgroup/eco.tcl``): drivers on paths within
0.25 ns of failing whose slew is over 0.5 ns take the strongest size of their
function, and the nets that change are routed again. In run ``dual-pg-eco-1``
it resized nine buffers.

==================  ==========  ==========  ==========  ==========  =====
Run                 placed      clock tree  global      routed      DRC
==================  ==========  ==========  ==========  ==========  =====
dual-pg-route-1     -0.122      -0.066      -0.069      -0.407      0
dual-pg-route-2     -0.019      +0.097      +0.294      -0.066      0
dual-pg-eco-1       --          --          --          +0.104      0
==================  ==========  ==========  ==========  ==========  =====

Setup slack in ns at the slow corner, from the flow's own extraction.

Partition sign-off
------------------

Run ``dual-pg-signoff-2`` signed off the partition of run ``dual-pg-route-3``
(the build of ``dual-pg-eco-1`` in ``build/dual``): 27 checks passed, with
setup +0.009 ns and hold +0.058 ns, 0 DRC and LVS faults, coverage 100 % of
lines and branches and mutants 96.7 %. It failed two checks::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer971/Y 307.9 fF (at most 300)
    error run: runs/signoff.csv has no row for pathgroup_dual: run once with --record, and commit it

The ECO now runs the design repair (10 % margins) before it resizes, which
took ``rebuffer971`` from inv_1 to inv_2. The record check needs the
derivative's figures once, so the next runs record them.

Top
---

Run ``dual-top-route-1`` routed with two TopMetal1 spacing faults, where a
stripe of the top's own grid in the input region and the DAC row ended
0.44 um from the VSS tie along the east edge (at 984 um the tie fell in a
gap between stripes). The stripes now keep a spacing clear of both ties'
corridors; run ``dual-top-route-2`` routed with 0 DRC faults, setup +0.458 ns
and hold +0.037 ns. Its sign-off (run ``dual-top-signoff-1``) passed all 17
checks that ran before it was stopped for the partition's second pass.

Own checks on the first pass
----------------------------

The partition's routed floorplan check passed at 53.4 % (493,252 of
924,537 um2 of rows). The top's failed its utilization, as section 13.4 of
the specification derives::

    FAIL  utilization 44.2% of the free area (237712 of 537815 um2, routed band 49.0 to 51.0%)

The scan shift passed on all four chains (3,154, 3,154, 3,154 and 3,153
flops with two lock-up latches each) after the simulation got the 256x64
macro's model, and the four-state reset simulation passed. Flat timing on the
flows' own extraction (run ``dual-flat-1``) read -0.067 ns, on a complex
multiply inside ``u_pg0`` (``delayed_i[1]`` to ``prod_iq[30]``), where the
partition's own sign-off read +0.009 ns.

Second pass
-----------

Runs ``dual-pg-route-4`` and ``dual-top-route-3`` rebuilt both levels with
the capacitance repair in the ECO, and their sign-offs recorded the
derivative's figures (``signoff run ... --record``, rows ``pathgroup_dual``
and ``londrina_dual`` of ``signoff.csv``). Both passed every check that
judged something.

======================  ============================  ============================
Figure                  ``dual-pg-signoff-3``         ``dual-top-signoff-2``
======================  ============================  ============================
Verdict                 SIGNOFF PASS, 28 checks       SIGNOFF PASS, 30 checks
Setup, slow corner      +0.009 ns                     +0.169 ns
Hold, fast corner       +0.058 ns                     +0.044 ns
Cells (synth, placed)   31,429, 36,312                14,381, 16,949
Cell area               493,270 um2                   239,782 um2
Static IR drop          0.06 %                        0.97 %
Coverage, mutants       100 %, 100 %; 30/30, 20/20    100 %, 100 %; 30/30, 20/20
Latency excess, rate    20 cycles, 1000 per kcycle    20 cycles, 1000 per kcycle
======================  ============================  ============================

The partition's setup margin is small: its worst paths are complex
multiplies inside the partition, which had +0.49 ns at one path, and the
sign-off's extraction reads about 0.1 ns worse than the flow's, whose repair
aims at +0.05 ns. The routed ECO sizes only weak drivers, and the timing
repair found no further gain worth its area.

Own checks of the second pass (``dual-checks-2``)::

    check-floorplan-pathgroup-routed  PASS  53.4 % of 924,537 um2 (band 53.0 to 55.0 %)
    check-floorplan-londrina-routed   FAIL  44.6 % of 537,815 um2 (band 49.0 to 51.0 %)
    scan-shift                        PASS  chains of 3,154, 3,154, 3,154 and 3,153 flops
    reset-x                           PASS  no unknown control output after reset
    flat-timing                       PASS  func slow setup +0.010, fast hold +0.072 ns;
                                            DAC pins +3.221 setup, +0.117 ns hold;
                                            clock pins 0.026 (slow) and 0.020 ns (fast) apart
    check-dac                         PASS  9.86 mV (VDD) and 11.67 mV (VSS) at the pins
    antenna-strict                    PASS  0 markers at both levels (run dual-antenna-1)

The first flat run on the sign-off's extraction (``dual-flat-2``) stopped on
the time-borrowing lines that the timer adds to a path from a scan lock-up
latch, which the check did not know; with them read, run ``dual-flat-3``
gave the figures above. The top's utilization is the one miss, and it stands
on the pending list.

Release 1.0 kept
----------------

A clone of commit ``d2289cb`` (the derivative's build settings, the split
sum, the tie corridors and the ECO stage in place) with an empty build
folder ran ``make signoff``: both levels gave SIGNOFF PASS with every
recorded figure equal (runs ``pg-signoff-9``, ``top-signoff-9``, the
``record`` check 19 and 20 items), the own checks all passed (``checks-9``,
strict antenna 0 markers at both levels), and both GDS equal those of the
release's hand-off byte for byte::

    pathgroup  c9a7371d81484d559bd394b8de6692a3bed0814f06bad371e2794c4831f5eee2
    londrina   a1344d567d2b8c47295266065d53f713fc0e1810d83681a10de2165cf71ef1cd

CI in a clean clone of commit ``0f7ac09`` with an empty home folder passed in
1,019 s (run ``ci-3``), beside the derivative's sign-offs on the same cores.

After the last change of any build input, both builds ran again from clean
clones, side by side on the same cores. ``make signoff`` of commit
``a8bbb24`` (runs ``pg-signoff-10``, ``top-signoff-10``, ``checks-10``) exited
0 in 4,402 s: SIGNOFF PASS at both levels with the ``record`` check (19 and 20
items), every own check passing with the figures of ``checks-7``, and both
GDS equal to the hand-off's SHA-256 above. CI of the same commit passed in
1,035 s (run ``ci-4``). ``make PATHS=2 signoff`` of commit ``e5c1190`` gave a
partition GDS equal byte for byte to that of the working build, and
SIGNOFF PASS at both derivative levels with every recorded figure equal
(runs ``dual-pg-signoff-4``, ``dual-top-signoff-3``). Its own checks (run
``dual-checks-3``) gave the figures of ``dual-checks-2``: the top's
utilization fails at 44.6 %, and the partition's floorplan, the scan shift,
the reset simulation, flat timing (+0.010 and +0.072 ns), the DAC check and
the strict antenna check (0 markers at both levels) pass. The whole target
took 7,126 s beside the release rebuild and exited 2 on the utilization
check alone.

