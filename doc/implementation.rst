==================================
Londrina-CIP Implementation Report
==================================

1. Design and size
==================

Londrina-CIP is one channel of a four-channel fading-channel emulator, built
in IHP SG13G2 for 137.5 MHz. It is hardened in two levels, the top
``londrina`` and four placements of one partition ``pathgroup``, with the DAC
serializer macro in the top. The figures of this report come from commit
``639b0a1`` and from the runs named with them.

Each partition serves one path (``PATHS = 1``). Trial synthesis (run
``trial-paths``) gave a channel of 83,503 cells at one path per partition and
139,671 at two. One path comes nearest the requirements' total of about
82,000, so it is built (Channel Specification, section 6.4). The sizes of the levels are given in
the next table. Logic cells exclude buffers and ties, and placed cells add the
clock trees and repair.

=====================  ===========  ======  ======  =========  ====================
Level                  Synthesized  Logic   Placed  Registers  Macros
=====================  ===========  ======  ======  =========  ====================
``pathgroup``, each    17,363       16,854  20,117  1,594      3 SRAMs
``londrina``, own      13,750       13,232  15,783  1,268      ``dacser``
Channel                83,202       80,648  96,251  7,644      12 SRAMs, ``dacser``
=====================  ===========  ======  ======  =========  ====================

The partition's figures are from run ``pg-signoff-7``, the top's from run
``top-signoff-7``, and the channel row adds four partitions to the top. The
placed channel is 17 % over the requirements' total, and ``PATHS = 1`` is the
smallest setting that they accept. The requirements' memory list of 16 SRAMs
assumes two paths per partition.

Sections 1 to 8 report release 1.0. Release 1.1, the dual-path derivative,
is reported in section 9, release 1.2, the north derivative, in section 10,
and release 1.3, its status-clear ECO and the default build, in section 11.


2. Floorplan
============

The routed channel is shown below, with the macro at the top left.

.. image:: layout.png
   :width: 120px
   :alt: Routed channel, input region at the bottom, four partitions, DAC row with the macro at the top left

The partition is 984.00 x 793.80 um with a core of 979.20 x 786.24 um
(208 rows). Its height follows from the 54 % utilization equation of the
Channel Specification, section 9.2, with a synthesized cell area of
228,438 um^2, a scan growth of 23,137 um^2, an allowance of 1.10 for the clock
tree and repair, and 256,077 um^2 of SRAM keep-out (run ``pg-floorplan-4``).
The width of 2,050 sites leaves the east column its 256 um beside the widest
SRAM and its halo (Channel Specification, section 9.4).

The top is 984.00 x 3,844.26 um (3.91:1), the sum of the input region
(279.06 um), four partitions, five 15 um channels and the 315 um DAC row
(Channel Specification, section 9.1). The input region's 73 rows follow from
the 50 % equation of the Channel Specification, section 9.3, with the top's
routed cell area of 223,440 um^2 (run ``top-signoff-5``).


3. Power grid and macro straps
==============================

The partition's grid has Metal1 rails, Metal5 stripes over the SRAMs and
TopMetal1 stripes (3.6 um on a 75.6 um pitch), which are its supply pins. The
top has its own Metal1 rails and TopMetal1 stripes (6.0 um on a 40 um pitch)
in the input region and the DAC row, and TopMetal2 stripes (4.8 um on a
30 um pitch per net) across the strip. The supply pins and the analog supply
are described in the Integration Notes, section 3.

The macro's four TopMetal1 supply pins are strapped south onto the TopMetal2
pair under the DAC row, as derived in the Channel Specification, section 10.
The project's DAC check (run ``checks-7``) read the currents and voltages of
the top's sign-off analysis (run ``top-signoff-7``) and gave the figures in
the next table. The limits are 150 mA on a 10 um strap (15 mA/um) and 10 mA
per TopVia2 cut.

=============  ======  =====  ====  =======  =========  ====  ===========
Strap, pin x   Length  Width  Cuts  Current  Worst cut  R     Drop, 20 mA
=============  ======  =====  ====  =======  =========  ====  ===========
VDD, 70.36     19.1    10.00  10    7.19 mA  2.49 mA    260   5.20 mV
VDD, 270.36    19.1    10.00  10    5.01 mA  1.67 mA    260   5.20 mV
VSS, 160.36    25.9    10.00  10    6.36 mA  2.18 mA    274   5.49 mV
VSS, 360.36    25.9    10.00  10    5.72 mA  1.88 mA    274   5.49 mV
=============  ======  =====  ====  =======  =========  ====  ===========

Positions, lengths and widths are in um, and resistances in mohm for each
strap with its cuts. The analysis carries the macro's full 20 mA on each rail.
The TopMetal2 stripes under the DAC row carry 14.72 mA (``VDD``) and
11.04 mA (``VSS``) against 76.8 mA. The drop at the macro's pins is 9.76 mV
(``VDD``) and 11.40 mV (``VSS``) against the top's 18 mV.

The worst static drop per level and rail is given in the next table.

=============  ==================  ==================  ===================
Level          ``VDD``             ``VSS``             Run
=============  ==================  ==================  ===================
``pathgroup``  0.477 mV (0.04 %)   0.479 mV (0.04 %)   ``pg-signoff-7``
``londrina``   9.76 mV (0.81 %)    11.40 mV (0.95 %)   ``top-signoff-7``
=============  ==================  ==================  ===================


4. Clock
========

The clock enters at the bottom edge, and a spine driver in the input region
feeds one TopMetal1 net that climbs a gap of the partitions' grid, drops onto
each partition's clock pin and ends at one buffer in the DAC row (Channel
Specification, section 8.1). The four partition clock pins take the clock
within 0.028 ns (slow corner) and 0.021 ns (fast corner) of each other, and
the macro's ``CLK`` pin leads the DAC row's registers by 0.94 ns and 0.39 ns
(run ``checks-7``). The tree has 1,598 clock pins in each partition and
1,280 in the top, with a worst clock slew at the typical corner of 56.9 ps
and 58.3 ps against 150 ps (runs ``pg-signoff-7`` and ``top-signoff-7``). The
arrivals at every level are given in the Integration Notes,
section 4.1.


5. Timing
=========

Each level is timed by its sign-off with extracted parasitics and 5 % OCV, the
top with the partition's timing views, and the whole channel by the project's
flat timing. The worst slacks are given in the next table, in ns.

=============  =====  =======  =======  =======  =======  ===================
Level          Mode   Setup,   Setup,   Hold,    Hold,    Run
                      slow     fast     slow     fast
=============  =====  =======  =======  =======  =======  ===================
``pathgroup``  func   +0.492   +1.971   +0.181   +0.054   ``pg-signoff-7``
``pathgroup``  shift  +22.815  +25.782  +0.181   +0.054   ``pg-signoff-7``
``londrina``   func   +0.271   +2.778   +0.173   +0.044   ``top-signoff-7``
``londrina``   shift  +6.743   +7.066   +0.173   +0.044   ``top-signoff-7``
Flat           func   +0.195   +2.823   +0.263   +0.064   ``checks-7``
Flat           shift  +6.743   +7.066   +0.263   +0.064   ``checks-7``
=============  =====  =======  =======  =======  =======  ===================

The partition's worst hold is at a scan input against its budget, which flat
timing replaces by the real neighbour. At the macro's data pins flat timing
gives +3.400 ns of setup (slow) and +0.142 ns of hold (fast), and across the
channels +0.195 ns and +0.177 ns. The hops are listed in the Londrina-CIP
Integration Notes, section 7.2.


6. Physical checks
==================

Both levels pass DRC, LVS and the antenna check with no error and no waiver.
Since the partition's abstract carries no antenna figures, the project's
strict antenna check also reads each level's merged GDS and counts a layer's
metal against a gate until diffusion joins the net (Runs, strict antenna
check). The figures are given in the next table.

===========  ===================================  ===================================
Check        ``pathgroup`` (``pg-signoff-7``)     ``londrina`` (``top-signoff-7``)
===========  ===================================  ===================================
DRC          0 markers, 862 rules                 0 markers, 590 rules
LVS          45,876 instances, 20,231 nets,       34,436 instances, 16,738 nets,
             423 ports                            60 ports
Antenna      0 nets                               0 nets
Strict       0 markers (``antenna-strict-1``)     0 markers (``antenna-strict-1``),
antenna                                           partitions merged
Routing      0 violations, 0 of 20,229 nets       0 violations, 0 of 16,734 nets
             open                                 open
===========  ===================================  ===================================

LVS takes the SRAMs and the DAC macro as black boxes and DRC the SRAMs, and
the top takes the partition as one in both, checked at its own level. Density
was not checked at either level, and the kit's extra rules were left out at
the top, as the sign-off allows above 10,000 cells.

The routed partition's cells fill 53.8 % of its 509,895 um^2 of rows against
the target of 54 %, and the top's own cells 50.1 % of its 449,105 um^2 of free
area against 50 % (run ``checks-7``). The checks hold them to 53.0 to 55.0 %
and 49.0 to 51.0 %, and the five channels are 15 um wide with no cells.


7. Run times
============

The release's run times are given in the next table. CI and ``make
signoff`` ran in two clean clones of commit ``639b0a1`` at the same time on
one machine of 15 cores, and the strict antenna check ran beside them for part
of that time, so the figures include that load. An earlier ``make signoff``
of commit ``e95763e`` took 1,426 s to both sign-offs (run
``pg-signoff-6``, Runs, clean rebuild before the release).

==================================================  =========  ======================
Command                                             Time       Run
==================================================  =========  ======================
``HOME= .ci/run`` (``make ci``)                     510 s      ``ci-1.0``
``make signoff`` (both levels, sign-offs, checks)   1,958 s    ``pg-signoff-7``,
                                                               ``top-signoff-7``,
                                                               ``checks-7``
``make handoff``                                    14 s       ``handoff-1``
``signoff run signoff/pathgroup.toml --release``    469 s      ``pg-release-1``
``signoff run signoff/londrina.toml --release``     549 s      ``top-release-1``
Strict antenna check, partition (2 threads)         685 s      ``antenna-strict-1``
Strict antenna check, top (4 threads)               1,390 s    ``antenna-strict-1``
==================================================  =========  ======================

The strict antenna check was run beside the release's ``make signoff`` and
has since become one of that target's own checks. In a later clean
``make signoff`` with no other build beside it, both levels, their sign-offs
and the other own checks took 1,818 s (runs ``pg-signoff-8``,
``top-signoff-8``, ``checks-8``), and the strict antenna check 2,132 s on
8 threads (run ``antenna-strict-2``). CI alone took 451 s (run ``ci-2``).


8. Open and unchecked
=====================

The items that stay open or unchecked are listed in the next table with their
reason.

=============================  ==========================================================
Item                           Reason
=============================  ==========================================================
12 SRAMs against 16            On the sign-off's pending list. One path per partition
                               was chosen from the trial synthesis, as the size
                               requirement allows.
Spine coupling                 The top's extraction sees the partition as its abstract,
                               so the spine's coupling to the partitions' Metal5 below it
                               is not extracted. It is estimated at 0.19 pF and 0.04 ns,
                               alike for the partitions and the DAC row (Design Review,
                               section 3, row C6).
SRAM contents at each reset    A portable testbench cannot reach inside the design to
                               randomize the memories at every reset. The reload rule
                               and the sign-off's gate-level runs from random memory
                               contents stand in (Design Review, section 1, row S5).
Mutant survivors               Two mutants of ``poly_upsampler`` move only reads inside
                               the order-free window after a restart, and one of
                               ``path_sum`` cannot change its compare (runs
                               ``pg-signoff-7``, ``pg-mutants-s2``, ``top-signoff-7``).
                               Both levels pass the mutant bars (Channel Specification,
                               section 12).
Equivalence with the RTL       271 of 5,551 compare points of the partition and 269 of
                               4,610 of the top rest on 20,000 random cycles, not on a
                               proof (runs ``pg-signoff-7``, ``top-signoff-7``).
Estimated models               The DAC views, the SRAMs' fast views at -55 C and the
                               nominal extraction rules (Integration Notes,
                               section 6).
Power                          Activity comes from a run without cell delays, so glitch
                               power is left out.
=============================  ==========================================================

The figures come from the release runs named in the README's release
section.


9. Dual-path derivative
=======================

The derivative is built by ``make PATHS=2`` into ``build/dual`` with the
same scripts. The build sets the partition's width (1,244.16 um), the order
of the lower SRAM pair (the trajectory memory above the coefficient memory,
its pins facing the band that holds its window registers), the partition's
placed utilization target (51.7 %), a setup margin of 0.20 ns for the
partition's repairs and the top's input rows (49), and adds a routed ECO
stage to each level (``flow/pathgroup/eco.tcl`` and ``flow/londrina/eco.tcl``).
Each stage repairs capacitance and slew with a 10 % margin and then setup on
the routed parasitics with a 0.20 ns margin, because the router lengthens
some nets well past their global routes (the trajectory memory's read data in
the partition, Farrow nets in the top's dense input region). The first
full pass and the closure are recorded in Runs, dual-path derivative: trial
synthesis and first full pass, and closure at its outline. The figures of
the closed layouts are given in the next table.

=============================  ==========================  ==========================
Figure                         ``pathgroup_dual``          ``londrina_dual``
=============================  ==========================  ==========================
Sign-off                       PASS, 29 checks             PASS, 30 checks
                               (``dual-pg-signoff-6``)     (``dual-top-signoff-4``)
Setup, slow corner             +0.311 ns                   +0.252 ns
Hold, fast corner              +0.054 ns                   +0.056 ns
Synthesized, logic, placed     31,099, 30,221, 35,894      14,373, 13,806, 16,740
Cell area after routing        489,095 um^2 (53.5 %)       239,374 um^2 (48.8 %)
Die                            1,244.16 x 1,099.98 um      1,244.16 x 4,978.26 um
Static IR drop                 0.05 %                      0.97 %; DAC pins 9.87 mV
                                                           and 11.67 mV
DRC, LVS                       clean                       clean
=============================  ==========================  ==========================

The channel places 16 SRAMs and 160,316 cells (4 x 35,894 + 16,740), of
which 134,690 are logic cells, about twice the requirements' estimate of
82,000 cells. Each partition's placed count is over its ceiling of 34,000,
while its synthesized count, which the sign-off holds to the ceiling, is
under it. The top's utilization misses
its 50 % target for the reason that the Channel Specification, section 13.4,
derives, and stands on the pending list.

9.1 Floorplan and pins
----------------------

The routed derivative is shown below, with the macro at the top left.

.. image:: layout_dual.png
   :width: 120px
   :alt: Routed dual-path channel, input region at the bottom, four partitions, DAC row with the macro at the top left

Both outlines follow from the Channel Specification, sections 13.3 and 13.4.
The positions of the partitions and the macro and the pin sides of both
levels are given in the Integration Notes, section 8.1. The partition keeps
the pin order of release 1.0, each lane bit entering below the x at which it
leaves, so the four placements stack with straight hops. The lanes take
339 um of the east column's 434.88 um (Channel Specification, section 13.3),
and the clock, reset and scan controls stand west of them under the last gap
of the partition's TopMetal1 grid, where the top brings these four nets up
the strip and drops each onto its pin. The routed partition's cells fill
53.5 % of its 913,405 um^2 of rows, within the check's 53.0 to 55.0 %, and the
top's own cells 48.8 % of its 490,785 um^2 of free area (run
``dual-checks-4``).

9.2 Budgets and clock
---------------------

The partition's port budgets are those of release 1.0, and only the result
lane is wider. Flat timing on the sign-off's extraction (run ``dual-flat-4``)
shows that they hold at all four placements, with the hops' slacks given in
the Integration Notes, section 8.2. The result lane into ``path_sum`` stays
the tightest hop. Eight terms do not fit one cycle after it, so it ends at
the registered half sums (Channel Specification, section 6.4).

The clock spine of section 4 serves the longer strip unchanged. The
arrivals at the partitions' clock pins and registers are given in the
Integration Notes, section 8.2. The macro's ``CLK`` pin leads the DAC row's
registers by 0.960 ns (slow) and 0.383 ns (fast), and flat timing gives
+3.198 ns of setup and +0.140 ns of hold at the macro's data pins (run
``dual-flat-4``). The top's tree has 1,364 clock pins, 84 more than at one
path for the second sum stage. The worst clock slew at the typical corner is
60.3 ps in the top and 63.9 ps in the partition, against 150 ps (runs
``dual-top-signoff-4`` and ``dual-pg-signoff-6``).

9.3 Power grid and macro straps
-------------------------------

Each level keeps 1.5 % (18 mV) of the 3 % IR limit per rail in its own
limits, because the drops of the two levels add. The drops per level and
what they leave for the chip are given in the Integration Notes, section 8.3.
The TopMetal2 pair under the DAC row keeps its place against the macro, so
the power grid stage builds the four straps of release 1.0 (Integration
Notes, section 8.3). The project's DAC check (run ``dual-checks-4``) read the
currents and voltages of the top's sign-off analysis (run
``dual-top-signoff-4``) and gave the figures in the next table.

=============  =======  =========  ====  ===========
Strap, pin x   Current  Worst cut  R     Drop, 20 mA
=============  =======  =========  ====  ===========
VDD, 70.36     7.25 mA  2.51 mA    260   5.20 mV
VDD, 270.36    4.97 mA  1.66 mA    260   5.20 mV
VSS, 160.36    6.44 mA  2.21 mA    274   5.49 mV
VSS, 360.36    5.64 mA  1.86 mA    274   5.49 mV
=============  =======  =========  ====  ===========

Positions are in um, and resistances in mohm for each strap with its cuts.
The limits are those of section 3, 150 mA on a 10 um strap and 10 mA per
TopVia2 cut. The TopMetal2 stripes under the DAC row carry 14.98 mA
(``VDD``) and 11.44 mA (``VSS``) against 76.8 mA.

9.4 Open items
--------------

The open items and their figures are listed in the Integration Notes, section
8.4. The partition's setup is +0.311 ns (run ``dual-pg-signoff-6``), against
+0.009 ns in the first pass (run ``dual-pg-signoff-3``) and +0.492 ns at one
path (run ``pg-signoff-7``). Its worst paths are still the complex multiplies
inside the partition, which the sign-off's extraction reads about 0.1 ns worse
than the flow's. The first pass read the memories' views from the platform's
copy, whose Liberty view of the 256x64 macro gives the read-data pins a
capacitance limit of 6.4e-14 pF, so the repairs sized no driver behind those
pins. With every memory view from the kit, every stage gained about 0.4 ns
(run ``dual-pg-route-6``). The 0.20 ns margin of the repairs now covers the
difference between the two extractions, and the routed ECO found nothing to
repair within it (Runs, dual-path derivative: closure at its outline).

The derivative's limits hold both die areas to goals, and both sign-offs
pass them. The partition's 1,368,551 um^2 is within its goal of
1,383,000 um^2 (run ``dual-pg-signoff-6``), and the top's 6,193,752 um^2
within its goal of 6,245,000 um^2 (run ``dual-top-signoff-4``). The top meets
its goal with the input region of 49 rows, while its utilization stays open
for the reason that the Channel Specification, section 13.4, derives.


10. North derivative (release 1.2)
==================================

Release 1.2 is the north derivative, the default build until release 1.3.
Releases 1.0 and 1.1 now build with ``make RELEASE=1.0`` and ``make
RELEASE=1.1``, so the commands of sections 1 to 9 are those of their time: a
bare ``make`` then built release 1.0, and ``make PATHS=2``, which still works,
release 1.1. ``make RELEASE=1.2`` builds release 1.2 into ``build/north`` with the partition's scripts of release 1.1 and the
top's own floorplan, grid, placement and clock-tree scripts for the bottom
row and the north region (Channel Specification, section 14). The build
passes every lane through the partition without a register, sets the pin
sides by lane direction, an allowance of 1.135 and a placed target of 49.7 %
for the partition, a setup margin of 0.20 ns for the partition's repairs and
a bottom row of three rows at the top, and keeps the routed ECO stage of both
levels. The partition's flow reads each corner's extraction at the
sign-off's scale of capacitance with the LEF's cut resistance
(``RC_CORNERS=signoff``). The first full pass is recorded in Runs, North
derivative: trial synthesis and first full pass, and the partition's rebuild
at 292 rows in Runs, North partition: setup margin and extraction
correlation. The figures of this section come from the sign-off of the
rebuilt partition and of the top built on it (runs ``north-pg-signoff-5``
and ``north-top-signoff-5``, on the layouts of runs ``north-pg-route-7`` and
``north-top-route-6``) and from the project's own checks on both layouts
(run ``north-checks-4``), unless another run is named. A clean
``make signoff`` of the release commit ``bc692eb`` gave every figure again,
with both GDS equal byte for byte, and the sign-off's release run passed at
both levels (runs ``north-pg-signoff-7``, ``north-top-signoff-7``,
``north-checks-6``, ``north-pg-release-1`` and ``north-top-release-1``, Runs,
Release 1.2). The figures of the levels are given in the next table.

=============================  ==========================  ==========================
Figure                         ``pathgroup_north``         ``londrina_north``
=============================  ==========================  ==========================
Sign-off                       PASS, 29 checks             PASS, 30 checks
                               (``north-pg-signoff-5``)    (``north-top-signoff-5``)
Setup, slow corner             +0.232 ns                   +0.591 ns
Hold, fast corner              +0.068 ns                   +0.120 ns
Synthesized, logic, placed     31,370, 29,899, 36,864      16,582, 15,961, 19,099
Registers                      2,621                       1,648
Cell area after routing        499,058 um^2 (53.7 %)       270,184 um^2 (50.2 %)
Die                            1,244.16 x 1,111.32 um      1,244.16 x 5,061.42 um
Die-area goal                  1,382,660 um^2 against      6,297,216 um^2 against
                               1,383,000 um^2              6,305,000 um^2
Static IR drop                 0.07 %                      0.94 %; DAC pins 9.79 mV
                                                           and 11.32 mV
DRC, LVS                       clean                       clean
=============================  ==========================  ==========================

The channel places 16 SRAMs and 166,555 cells (4 x 36,864 + 19,099), of which
135,557 are logic cells, and 12,132 registers. Against release 1.1 each
partition places 970 more cells, the repeaters and hold cells of its
feedthrough lanes less the 199 lane flops that it drops, and the top 2,359
more, among them its link and result registers (294 flops). Each partition's
synthesized count stays under its ceiling of 34,000 and its placed count is
over it, as in release 1.1.

10.1 Floorplan
--------------

The routed derivative is shown below, with the macro at the top left.

.. image:: layout_north.png
   :width: 120px
   :alt: Routed north derivative, bottom row, four partitions, north region with the macro at the top left

The partition keeps release 1.1's width and takes the 292 rows of its
die-area goal (1,111.32 um), which the allowance of 1.135 in the area
equation of the Channel Specification, section 9.2, gives with the
feedthrough repeaters and hold cells (Channel Specification, section 14.5).
The north region's height of 529.80 um follows from the top's 50 % with the
top's measured growth of 1.205 (Channel Specification, section 14.5). The
positions of the parts and the pins of both levels are given in the
Integration Notes, section 9.2. The routed partition's cells fill 53.7 % of
its rows and the top's own cells 50.2 % of its free area (run
``north-checks-4``), within the checks' bands of 53.0 to 55.0 % and 49.0 to
51.0 %. The top therefore meets the target that release 1.1 misses, because
the free area beside the macro now holds the decoder, the resampler and the
path sum.

10.2 Lanes and clock
--------------------

Every lane crosses the partition in its east column, with repeaters on the
way. The only registers on the partition's lanes are its ``bc_in`` register,
its slot-0 result register, its error register and its position registers.
The port budgets that the lanes need and their flat timing are given in the
Integration Notes, section 9.4. The broadcast reaches ``u_pg0`` 1.91 ns inside
the period and the results leave it 1.89 ns inside, at the slow corner (run
``north-checks-4``).

The clock keeps the spine of section 4. The north region's registers take the
clock 0.40 to 0.43 ns after the partitions' registers, and the clock-tree
stage aims the bottom row's tree halfway between the two with 13 delay
buffers ahead of its root, so that its pin registers stand within the port
skew limit of both the top's sign-off, which counts from the north region,
and flat timing, which counts from the partitions (Runs, North derivative:
trial synthesis and first full pass). After extraction the bottom row's
registers take the clock level with the partitions' (1.963 ns against 1.947
to 1.985 ns at the slow corner). The macro's ``CLK`` pin leads the north
region's registers by 1.046 ns (slow) and 0.403 ns (fast), and flat timing
gives +2.999 ns of setup and +0.170 ns of hold at its data pins (run
``north-checks-4``). The tree has 2,627 clock pins in each partition and
1,660 in the top, with a worst clock slew at the typical corner of 64.1 ps
and 58.1 ps against 150 ps, and the top's port registers stand within
0.395 ns of its mean against 0.5 ns (runs ``north-pg-signoff-5`` and
``north-top-signoff-5``).

10.3 Power grid and macro straps
--------------------------------

The north region has its own Metal1 rails and TopMetal1 stripes under the
top's TopMetal2 stripes. The macro's straps land among the north region's
logic, so the top's 18 mV is split into 6 mV for the straps with their cuts
and 12 mV for the grid beneath the landing (Channel Specification, section
14.7). The four straps of section 3 fit that share unchanged, at 5.20 mV and
5.49 mV for one strap alone at 20 mA, and the grid beneath adds 7.62 mV and
8.66 mV (run ``north-checks-4``). The straps' currents and the drops of both
levels are given in the Integration Notes, section 9.5.

10.4 Timing
-----------

The worst slacks of each level and of flat timing are given in the next
table, in ns.

=====================  =====  =======  =======  =======  =======  ========================
Level                  Mode   Setup,   Setup,   Hold,    Hold,    Run
                              slow     fast     slow     fast
=====================  =====  =======  =======  =======  =======  ========================
``pathgroup_north``    func   +0.232   +0.684   +0.210   +0.068   ``north-pg-signoff-5``
``pathgroup_north``    shift  +22.193  +25.539  +0.210   +0.068   ``north-pg-signoff-5``
``londrina_north``     func   +0.591   +2.719   +0.414   +0.141   ``north-top-signoff-5``
``londrina_north``     shift  +6.528   +7.000   +0.414   +0.120   ``north-top-signoff-5``
Flat                   func   +0.230   +2.721   +0.325   +0.056   ``north-checks-4``
Flat                   shift  +6.528   +7.000   +0.195   +0.014   ``north-checks-4``
=====================  =====  =======  =======  =======  =======  ========================

The partition's setup at the slow corner is the derivative's worst setup
slack, both alone and flat, where the same multiplier path of path 0 reads
+0.230 ns in every partition. Its route stage leaves -0.364 ns, and the
routed ECO repairs it to +0.105 ns in the flow, which reads each corner at
the sign-off's scale and is up to 0.1 ns pessimistic on the multiplier paths
(run ``north-pg-route-7``). The sign-off reads +0.232 ns.

The thinnest hold margin is that of flat timing in ``shift`` at the fast
corner, +0.014 ns from the ``scan_en`` pin to the scan enable of bottom row
registers (``u_link_rx.holdoff_count[0]``, ``u_status_output.st_error``).
Flat timing counts the pin's minimum delay of 0 from the clock of a
``u_pg0`` register (0.753 ns), and these registers take the clock at
0.848 ns (run ``north-checks-4``).

10.5 Checks and verification
----------------------------

Both levels pass DRC, LVS and the antenna check with no error and no waiver,
and the project's own checks pass on the routed layouts. The strict antenna
check of the top was run in the clean build of the release (run
``north-checks-6``). The figures are given in the next table.

==============  ===================================  ===================================
Check           ``pathgroup_north``                  ``londrina_north``
                (``north-pg-signoff-5``)             (``north-top-signoff-5``)
==============  ===================================  ===================================
DRC             0 markers, 862 rules                 0 markers, 590 rules
LVS             81,565 instances, 37,073 nets,       44,683 instances, 20,702 nets,
                715 ports                            60 ports
Antenna         0 nets                               0 nets
Strict antenna  0 markers (``north-checks-4``)       0 markers, partitions merged
                                                     (``north-checks-6``)
Routing         0 violations, 0 of 37,071 nets       0 violations, 0 of 20,698 nets
                open                                 open
Coverage        lines and branches 100 %             lines and branches 100 %
Mutants         30 of 30 and 20 of 20                30 of 30 and 20 of 20
==============  ===================================  ===================================

The testbench's eleven runs pass on the RTL and on the netlists, with a
latency of 19 cycles beyond the programmed delay and 1000 samples per 1000
cycles. The scan shift simulation flushed four chains of 3,037, 3,037, 3,037
and 3,016 flops, and the four-state simulation found no control output
unknown after reset (run ``north-checks-4``). As in section 6, LVS and DRC
take the SRAMs and the macro as black boxes, and the top takes the partition
as one, checked at its own level.

The release's run times are given in the next table. Each command ran in a
clean clone of commit ``bc692eb`` on a machine of 15 cores, with the number
of cores given (Runs, Release 1.2).

================================================================  =========  ==========================
Command                                                           Time       Run
================================================================  =========  ==========================
``make signoff`` (both levels, sign-offs, own checks; 8 cores)    5,403 s    ``north-pg-signoff-7``,
                                                                             ``north-top-signoff-7``,
                                                                             ``north-checks-6``
``signoff run signoff/pathgroup_north.toml --release -j 7``       935 s      ``north-pg-release-1``
``signoff run signoff/londrina_north.toml --release -j 7``        764 s      ``north-top-release-1``
``make handoff``                                                  82 s       ``north-handoff-1``
``make RELEASE=1.0`` and ``RELEASE=1.1`` to GDS (7 cores)         439 s      ``release-gds-3``
``HOME= bash .ci/run`` (``make ci``), alone                       615 s      ``ci-11``
================================================================  =========  ==========================

10.6 Open items
---------------

The items that stay open or unchecked are listed in the next table with their
reason.

=============================  ==========================================================
Item                           Reason
=============================  ==========================================================
Partition setup margin         +0.232 ns at the slow corner (run
                               ``north-pg-signoff-5``), diagnosed in Runs, North
                               partition: setup margin and extraction correlation.
                               The routed ECO stops short of its 0.20 ns aim because
                               the flow now reads up to 0.1 ns pessimistic, see
                               section 10.4.
Flat hold in ``shift``         +0.014 ns at the fast corner from the ``scan_en`` pin
                               to bottom row registers (run ``north-checks-4``), see
                               section 10.4.
North region clock             0.40 to 0.43 ns after the partitions' registers at the
                               slow corner against the budgets' 0.5 ns (run
                               ``north-checks-4``).
Lane margins                   The results leave ``u_pg0`` 1.89 ns and the broadcast
                               reaches it 1.91 ns inside the period (run
                               ``north-checks-4``). Each feedthrough arc is timed
                               against about 0.13 ns less than its 1.00 ns, because
                               the derates apply to the budgets' reference clock.
Reset across the strip         The top's reset climbs 4.4 mm from the bottom row to
                               the north region, so placement reads -2.37 ns until
                               the clock-tree stage routes the strip's nets in the
                               TopMetal1 corridor (run ``north-top-route-1``).
Die-area goals                 Met at both levels (runs ``north-pg-signoff-5`` and
                               ``north-top-signoff-5``). The partition stands at the
                               goal's 292 rows with 340 um^2 to spare, so a taller
                               partition needs a new goal.
Density, extra rules           The release runs left out density and the kit's extra
                               DRC rules, as the sign-off does at a release of over
                               10,000 cells (runs ``north-pg-release-1`` and
                               ``north-top-release-1``).
Equivalence with the RTL       486 of 9,227 compare points of the partition and 269 of
                               6,294 of the top rest on 20,000 random cycles, not on a
                               proof (runs ``north-pg-signoff-5``,
                               ``north-top-signoff-5``).
Second draw of mutants         The top catches 25 of 30 against the bar of 85 % (run
                               ``north-top-mutants-3``), and the partition passes
                               both bars (run ``north-pg-mutants-3``). The five
                               survivors at the top are release 1.1's five. Two are
                               proved equivalent, and three at module level, two of
                               them under the window rule that no proof covers. The
                               sign-off's own proof gives no answer on any (Runs,
                               Second draw of mutants at the north levels).
Trajectory memory port         At two paths the meetings of both paths on the port
                               depend on the RTL's slot timing, which the testbench
                               sees only through the outputs.
As in section 8                The testbench cannot randomize the memories at each
                               reset, the spine's coupling to the partitions is not
                               extracted, the DAC views, the SRAMs' fast views and the
                               extraction rules are estimates, and glitch power is
                               left out.
=============================  ==========================================================


11. Status clear ECO (release 1.3)
==================================

Release 1.3 adds the ``CLEAR`` packet to release 1.2 as a functional ECO on
its routed top (Channel Specification, section 14.10). ``make`` rebuilds
release 1.2's database in ``build/north`` with release 1.2's scripts, copies
the sources into ``build/north_eco/src`` and applies the patches in ``eco/``
(RTL, model, testbench and cases), synthesizes the patched top, compares
that netlist with the routed top's own (``scripts/eco_cones.py``) and runs the
ECO stage (``flow/north_eco/clear.tcl``) on release 1.2's database. The
partition is release 1.2's, and so are its layout, views and sign-off. The
stage's development and its failed forms are recorded in Runs, Status clear
ECO on release 1.2's top. The figures of this section come from the
sign-off of the ECO's layout (run ``eco-top-signoff-1``) and from the
project's own checks on it (run ``eco-checks-1``), both in the working tree,
unless another run is named.

11.1 Patch
----------

The comparison simulates both netlists on the same random values of the
registers, ports and macro outputs, and finds five changed registers and two
new ones. Their cones need 17 new gates, and every other input of the cones
is served by an old net of the same function, the nearest with fewer than
eight sinks. The old gates that only the changed registers read, ten, are
removed. The ECO's cells are given in the next table.

===========================================  =====  ================================================
Cells                                        Count  Placement
===========================================  =====  ================================================
New gates of the cones                       17     At their register, legalized with every start
                                                    cell locked
``clear_pulse``, ``lane_clear``              2      Beside flops of north region leaves 129 and
                                                    137, 62 and 158 um from the registers of their
                                                    pipeline stage, both in scan chain 2
Clear net driver (``sg13g2_buf_16``)         1      At the north end of the TopMetal1 corridor
Fanout buffer (``packet_type[3]``)           1      At its loads
Slack buffer (``rebuffer1826``)              1      Beside the old pin
Removed gates                                10     None left behind
===========================================  =====  ================================================

The new registers are on existing leaves of the tree, so no clock buffer is
added or moved. No start cell moved or changed size, and the sign-off's
frozen check holds ports, pins, pin order, outline, placement and clock tree
to release 1.2's routed top with the ten removed cells and two added sinks
listed. Its figures are 22 cells added, 10 removed, 0 resized, 0 moved and 85
nets rerouted, within the ECO's goals of 30, 10, 0, 0 and 126.

11.2 Before and after
---------------------

The ECO leaves the top's figures as given in the next table, release 1.2's
from its clean build (run ``north-top-signoff-7``, flat timing run
``north-checks-6``).

==================================  ====================  ====================
Figure                              Release 1.2           Release 1.3
==================================  ====================  ====================
Sign-off                            PASS, 30 checks       PASS, 31 checks with
                                                          frozen and goals
Setup, ``func``, slow corner        +0.591 ns             +0.591 ns
Hold, ``func``, fast corner         +0.141 ns             +0.141 ns
Setup, ``shift``, slow corner       +6.528 ns             +6.527 ns
Hold, ``shift``, fast corner        +0.120 ns             +0.121 ns
Flat setup / hold, ``func``         +0.230 / +0.056 ns    +0.230 / +0.057 ns
Flat hold, ``shift``                +0.014 ns             +0.015 ns
DAC pins, setup / hold              +2.999 / +0.170 ns    +2.998 / +0.170 ns
Placed cells                        19,099                19,111
Cell area, utilization              270,184 um^2, 50.2 %  270,451 um^2, 50.3 %
TopMetal1 wire                      20,241 um             24,908 um
Static IR drop, DAC pins            0.94 %, 9.79 and      0.94 %, 9.79 and
                                    11.32 mV              11.32 mV
Power                               190.71 mW             190.73 mW
Scan chains                         3,037 x 3, 3,016      3,037 x 2, 3,039,
                                                          3,016
==================================  ====================  ====================

The latency (19 cycles beyond the programmed delay), the throughput (1000
samples per 1000 cycles), the outline (1,244.16 x 5,061.42 um) and the die
area (6,297,216 um^2) are release 1.2's, measured again by the bench and the
sign-off. The clear path from ``lane_clear`` to ``st_error`` crosses 4.4 mm
of TopMetal1 with +5.1 ns of setup in the flow.

11.3 Checks and verification
----------------------------

The ECO's layout passes DRC, LVS and the antenna check with no error and no
waiver, and the project's own checks pass on it: both routed floorplan
checks, the scan shift through all four chains at their new lengths, the
four-state reset simulation on the patched RTL, flat timing of both levels
in both modes at both corners, the DAC macro's check and the strict antenna
check (0 markers). Equivalence is to the netlist of the patched RTL and to
the patched RTL, where 268 of 6,300 compare points rest on 20,000 random
cycles. The testbench takes twelve runs, one of them new for the ``CLEAR``
cases, which check ``st_error`` at its pin in every cycle. Coverage is 100 %
of lines and branches, and the default draw of mutants catches 30 of 30 and
20 of 20.

A clean ``make signoff`` of the release commit ``e0b9cc9`` rebuilt release
1.2's database equal byte for byte to release 1.2's clean build, gave every
figure of the working tree's runs again with both GDS equal, and passed the
sign-off at both levels and every own check (runs ``eco-pg-signoff-1``,
``eco-top-signoff-2`` and ``eco-checks-2``, Runs, Release 1.3). The release
runs and their times are given in the next table, each in a clean clone on a
machine of 15 cores.

================================================================  =========  ==========================
Command                                                           Time       Run
================================================================  =========  ==========================
``make signoff`` (both levels, sign-offs, own checks; 8 cores)    5,436 s    ``eco-pg-signoff-1``,
                                                                             ``eco-top-signoff-2``,
                                                                             ``eco-checks-2``
``signoff run signoff/pathgroup_north.toml --release -j 7``       936 s      ``eco-pg-release-1``
``signoff run signoff/londrina_north_eco.toml --release -j 7``    820 s      ``eco-top-release-1``
``make handoff``                                                  89 s       ``eco-handoff-1``
``make RELEASE=1.0``, ``1.1`` and ``1.2`` to GDS (7 cores)        307 s      ``release-gds-5``
``make`` (release 1.3 to GDS, 7 cores)                            406 s      ``make-default-1``
================================================================  =========  ==========================

11.4 Open items
---------------

Release 1.3 adds no open item to release 1.2's (section 10.6). The items
that concern it are given in the next table.

=============================  ==========================================================
Item                           Reason
=============================  ==========================================================
Two new registers              The plan's first count was one new flop, which cannot
                               meet the status register in the cycle of a decoder error
                               (review row E3). Both sit on leaves with room in the
                               north region, in chain 2.
Resampler unchanged            The plan held the resampler's error high while the input
                               is lost, but the resampler already reports an underrun in
                               every cycle then (review row E1), which the case
                               ``clear_input_lost`` checks.
Hand-off views of the top      No abstract or timing view of the top itself is handed
                               over, as in release 1.2, so the chip times it flat.
=============================  ==========================================================

12. Power recovery (release 1.4)
================================

Release 1.4 is release 1.3 built again from its own RTL for lower power
(Channel Specification, section 15). ``make`` builds it in ``build/lp`` with
release 1.2's stage scripts where nothing changes and its own in ``flow/lp``
where something does, and ``make RELEASE=1.3`` and earlier still build the
earlier releases to their hand-off GDS. The runs are recorded in Runs,
Release 1.4 first pass, and the baseline in Runs, Power breakdown of release
1.3. The figures of this section come from ``make signoff`` of commit
``60888a9`` in a clean clone, the sign-offs ``lp-pg-signoff-5`` and
``lp-top-signoff-4`` and the own checks ``lp-checks-5``, whose figures equal
those of the working tree's runs ``lp-pg-signoff-4``, ``lp-top-signoff-3``
and ``lp-checks-4``.

12.1 RTL freeze
---------------

RTL freeze is declared at commit ``2f96848``. The measured power reaches the
aim at both levels, as the next table shows against release 1.3's baseline
on the same copy.

=============================  ===========  ===========  ================
Figure                         Release 1.3  Release 1.4  Aim
=============================  ===========  ===========  ================
Partition, on ``u_pg3``        39.50 mW     27.00 mW     at most 35.55 mW
Top's own logic                18.70 mW     16.02 mW
Channel, copies at ``u_pg3``   200.68 mW    148.00 mW    at most 183.01 mW
=============================  ===========  ===========  ================

Every copy draws less than 90 % of its release 1.3 figure (23.65, 24.15,
23.86 and 27.00 mW for ``u_pg0`` to ``u_pg3``). The saving comes from the
delay lines' idle reads (6.7 mW of ``u_pg3``), the gated banks (2.7 mW in the
upsampler, most of it in the trajectory windows, 0.4 mW in the path
registers, 1.4 mW in the resampler, most of it in the elastic buffer, and
0.3 mW in the decoder), the clock leaves below the gates (1.2 mW
of the partition's tree and 0.8 mW of the top's) and the multipliers, whose
inputs now stay at zero while their path is disabled (1.0 mW).

12.2 Layout
-----------

The outline follows the new cell areas. The partition's floorplan takes 288
rows, 1,244.16 x 1,088.64 um (1,354,442 um^2 against the goal of 1,383,000),
at 54.2 % of its rows after routing. The top's north region is sized with a
growth of 1.252 from synthesis to routing, against release 1.2's 1.205,
because every gate carries a tree of its own below it. The strip is 1,244.16
x 4,966.92 um (3.99:1, 6,179,643 um^2 against 6,305,000), and the top's cells
fill 49.7 % of its free area.

Three changes to release 1.2's scripts were needed, each in a script of
``flow/lp``:

* The gates' enables take the reset, so synthesis buffers the reset
  register's output. The scan swap then made the reset registers of both
  levels scan flops, which reset the chains while they shift, and the scan
  stage now makes them plain again (``scan_reset.tcl``).
* At the top, the reset buffers' north loads and buffers pulled extra nets
  into the TopMetal1 corridor, which then could not be routed (472 faults).
  Placement gathers the reset's buffer tree, serves its north loads from the
  strip, puts its buffers back beside the register, and takes every cell not
  fenced in the bottom row as north (``place.tcl``). The corridor carries
  the four nets of release 1.2 and the clear net.
* Lane registers that global placement leaves outside their band are moved
  into it, and the ECO stage puts a delay cell on each link register's data
  pin (``place.tcl``, ``eco.tcl``).

The tree stage lists every gate's output net with the roots, so each gate is
a sink of its region's tree with a tree of its own below it
(``flow/lp/cts.tcl``). The partition's gates are built by the partition's
tree stage as they were in release 1.2. The partition's worst clock slew at
the typical corner is 144.8 ps against the sign-off's 150 ps, the nearest
figure to its limit, at the eight ``issued_count`` registers of the
upsampler's first path, which a gate cell of the smallest size drives without
a buffer. The partition's clock skew is 150.4 ps, which the sign-off reports
without a limit.

12.3 Checks and verification
----------------------------

The locked bench and cases pass on the RTL and on the synthesized and final
netlists of both levels, with coverage of 100 % of lines and branches at
both. The partition's mutant draws catch 30 of 30 and 20 of 20, and the
top's 30 of 30 and 19 of 20. The top's survivor, mutant 101, holds
``restart`` at 0 in the clear of ``window_loaded`` of one path of
``u_pg3``'s upsampler, which only delays the window's reload after the path
is enabled again, by at most 31 cycles of the 150-cycle start-up. A write
that could show it falls in the 40 cycles after an enabling write in which
the Interface Specification, section 8, leaves the order free, and a case
written for it passed on the mutant (Runs, Release 1.4 first pass). The
gate properties run on the RTL by ``make properties``, and ``make
properties-bad`` sees each fail with its gate forced open. The sign-off's
mutant runs bind no property, because they flatten the mutated level.

The scan shift passes through the four chains (3,037, 3,037, 3,037 and
3,019 flops, with every gate open through its test enable), the four-state
reset simulation passes, and the floorplan checks pass at the partition and
at the top but for one lane register 4 um outside its band. Flat timing of
both levels meets setup and hold in both modes at both corners: setup
+0.199 ns in ``func`` and +6.548 ns in ``shift`` at the slow corner, and hold
+0.009 ns in both modes at the fast corner, from ``scan_in[0]`` to the scan
data pin of the status register. The DAC macro's data pins have +3.115 ns of
setup and +0.172 ns of hold, and the partition clock pins lie within 0.026
ns of each other. The first flat runs missed hold on the link registers and
on the bottom row's scan enable pins, because the channel's mean clock
arrival, from which flat timing counts the input budgets, moved into the
partitions' gated leaves, 0.14 ns ahead of the bottom row at the fast
corner. The ECO stage puts a delay cell on each of those pins. The DAC
check passes (at most 7.20 mA in a strap and 2.49 mA in a cut, 9.79 and
11.29 mV at the macro's supply pins), and the strict antenna check finds
no marker at either level.

12.4 Open items
---------------

* One broadcast register stands 4 um outside the 200 um band of the top's
  floorplan check (``signoff/pending``, run ``lp-top-route-11``).
* ``make signoff`` from a clean checkout gives SIGNOFF PASS at both levels
  and exits with an error on that floorplan check alone. No hand-off has
  been built.
* The power goals are not yet in the limits, which take them from the
  baseline of section 12.1.
* The partition's worst clock slew is within 5.2 ps of the sign-off's limit.
* The top's control mutant 101 survives, undecided by the sign-off's proof.
