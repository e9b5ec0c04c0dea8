Release 1.4 first pass
======================

Release 1.4 is the north channel of release 1.3 built again from its own RTL
with clock gates on the register banks that load in few cycles and with the
delay lines' read ports idle while their path is disabled (Channel
Specification, section 15). Both levels were synthesized, laid out and signed
off in ``build/lp`` of the working tree, and again by ``make signoff`` from a
clean clone. The baseline is the run record Power
breakdown of release 1.3, whose figures the tables below repeat.

Power
-----

The sign-off's power on the locked workload at the signed-off period and the
typical corner is given in the next table for each copy of the partition,
for the partition's level (``u_pg3``) and for the channel, which counts every
copy at ``u_pg3``'s figure and the DAC macro at 24.0 mW. The goals are those
of section 15.10.

=============================  ==========  ==========  =========  ==========================================
Part                           Release     Release     Change     Runs (1.3, 1.4)
                               1.3         1.4
=============================  ==========  ==========  =========  ==========================================
``u_pg0``                      37.01 mW    23.65 mW    -36.1 %    ``power-u-pg0-1``, ``lp-power-u-pg0-1``
``u_pg1``                      37.30 mW    24.15 mW    -35.3 %    ``power-u-pg1-1``, ``lp-power-u-pg1-1``
``u_pg2``                      37.18 mW    23.86 mW    -35.8 %    ``power-u-pg2-1``, ``lp-power-u-pg2-1``
``u_pg3``, the level's figure  39.50 mW    27.00 mW    -31.7 %    ``power-u-pg3-1``, ``lp-pg-signoff-4``
Top's own logic                18.70 mW    16.02 mW    -14.3 %    ``power-top-u-pg3-1``, ``lp-top-signoff-3``
Channel                        200.68 mW   148.00 mW   -26.3 %    ``power-top-u-pg3-1``, ``lp-top-signoff-3``
=============================  ==========  ==========  =========  ==========================================

The partition's goal is at most 35.55 mW (90 % of 39.50 mW) and the
channel's at most 183.01 mW (24.0 mW and 90 % of 176.68 mW). Both are met,
the partition by 8.55 mW and the channel by 35.01 mW. What is not the DAC
macro falls from 176.68 mW to 124.00 mW, by 29.8 %.

The next table breaks ``u_pg3`` down by unit, from the sign-off's
per-instance power by ``scripts/power_breakdown.py`` (excerpts
``power_breakdown_power_u_pg3_1.tsv`` and
``power_breakdown_lp_pg_signoff_4.tsv``).

=========================  ===========  ===========  ========
Unit                       Release 1.3  Release 1.4  Change
=========================  ===========  ===========  ========
delay lines                17.76 mW     11.02 mW     -6.74 mW
upsampler                  5.54 mW      2.80 mW      -2.74 mW
interpolator               5.71 mW      5.37 mW      -0.34 mW
complex multipliers        4.09 mW      3.04 mW      -1.05 mW
path registers and decode  0.47 mW      0.03 mW      -0.44 mW
lanes and feedthroughs     1.61 mW      1.58 mW      -0.03 mW
reset and status           0.05 mW      0.04 mW      -0.01 mW
clock tree                 4.29 mW      3.10 mW      -1.19 mW
total                      39.50 mW     27.00 mW     -12.50 mW
=========================  ===========  ===========  ========

The idle read ports took 6.7 mW off the delay lines, 6.4 mW of it in their
SRAMs (16.46 to 10.04 mW) and the rest in the read registers, which now hold
zero while their path is disabled. That is above the 5.0 mW that section
15.6 estimated. With the read registers at zero, the multipliers' inputs
stop toggling while their path is disabled, which takes 1.05 mW off the
multipliers.
The window registers' two gates took 2.7 mW off the upsampler, and the
configuration gates all but the whole of the path registers. The clock tree
lost 1.19 mW, most of it in the leaves below the gates, which now switch only
when their bank loads. The top's own logic is broken down in the next table
(excerpts ``power_breakdown_power_top_u_pg3_1.tsv`` and
``power_breakdown_lp_top_signoff_3.tsv``).

=====================  ===========  ===========  ========
Unit                   Release 1.3  Release 1.4  Change
=====================  ===========  ===========  ========
resampler              10.15 mW     8.77 mW      -1.38 mW
clock tree             4.04 mW      3.24 mW      -0.80 mW
result lane register   1.63 mW      1.63 mW      0.00 mW
path sum               0.87 mW      0.87 mW      0.00 mW
link                   0.72 mW      0.76 mW      +0.04 mW
broadcast register     0.72 mW      0.51 mW      -0.21 mW
decoder                0.52 mW      0.18 mW      -0.34 mW
status                 0.05 mW      0.06 mW      +0.01 mW
total                  18.70 mW     16.02 mW     -2.68 mW
=====================  ===========  ===========  ========

By kind, ``u_pg3`` spends 10.36 mW in SRAMs (16.78 mW in release 1.3), 6.96
mW in registers (10.61), 3.10 mW in the clock tree with its wires and pins
(4.29), 2.05 mW in combinational cells (2.32) and 4.53 mW in the wires and
pin loads of data nets. What remains is the function: the delay lines' writes
in every cycle and their reads while the path is enabled, the coefficient
memory's 16 reads in every frame, and the sample and result payloads, which
load in every cycle of the workload.

Layout runs
-----------

The first partition (run ``lp-pg-route-1``, gates only) came out at 285 rows
and 29,993 cells, and its sign-off (run ``lp-pg-signoff-1``) passed every
check but the record, which had no row yet: setup +0.249 ns, hold +0.109 ns
and 33.91 mW on ``u_pg3``. The delay line's idle read port was added then
(run ``lp-pg-route-2``, 288 rows, 30,134 cells).

The first top (run ``lp-top-route-1``) did not route. The TopMetal1 corridor
over the partitions, which holds eight wires, carried eight crossing nets
instead of release 1.3's five, and the router left 472 faults there (most
over ``u_pg1``) and the extraction stopped::

    crossing net net252 driven by fanout251 (sg13g2_buf_16)
    crossing net net371 driven by load_slew370 (sg13g2_buf_16)
    crossing net net387 driven by load_slew386 (sg13g2_buf_16)
    crossing net net1181 driven by wire1180 (sg13g2_buf_16)
    [WARNING DRT-9910] 472 violations are left after 4 rounds; this call does not close the route.

The clock gates of the north region take the reset into their enables, so
synthesis put buffers between the reset register and the partitions' reset
pins and hung those logic loads on them. The strip that carries the reset up
the corridor serves only the loads of the net at ``u_pg0``'s pin, and global
placement pulled the other buffers into the north region, so repair ran the
reset up the strip and back down. Moving the loads alone (run
``lp-top-route-2``, 480 faults) left the buffers in the north region; putting
them back beside the reset register (run ``lp-top-route-3``) left two crossing
nets, of the reset and of the scan enable, whose north loads global
placement had left below the north region's edge. Taking every cell that is not fenced in the bottom
row as a north load (run ``lp-top-route-4``) left one net beyond release 1.2's
four, the clear net, and the top routed clean.

The project's own checks on that layout (run ``lp-checks-1``) failed twice.
The top used 51.9 % of its free area, because its gates carry trees of their
own, so its growth from synthesis to routing is 1.252 against release 1.2's
1.205. And the scan shift failed on every chain of both levels: synthesis
buffers the reset register's output now, so the scan swap, which keeps a flop
plain only where it drives a reset pin directly, made both reset registers
scan flops, and they reset the chains while they shifted. A mixed run of
release 1.4's top with release 1.2's partition failed, and so did release
1.3's top with release 1.4's partition, while release 1.3 passed (runs
``lp-scan-mix-1`` to ``lp-scan-mix-3``). The scan stage of both levels now
makes those registers plain again (``flow/lp/scan_reset.tcl``), and the north
region is sized with 1.252 (run ``lp-top-route-5``, 49.6 %).

With the scan fix the top (run ``lp-top-route-6``) left 4 of its 81 broadcast
registers up to 14 um beyond the 200 um band over ``u_pg3``'s lane pins that
the floorplan check holds them to. A fence for them kept the path sum out of
its box beside the macro (run ``lp-top-route-7``, 100 of 375 cells outside).
Moving the stray registers into a band of 190 um after global placement left
one 4 um beyond it after legalization (run ``lp-top-route-8``). A band of 170
um kept all inside but left nine Metal4 spacing faults between top wires and
partition pins at the partitions' edges, which three rounds of rerouting
their nets did not clear (runs ``lp-top-route-9`` and ``lp-top-route-10``).
The layout of run ``lp-top-route-8``, repeated exactly by run
``lp-top-route-11``, was kept, with that one register in
``signoff/pending``, and signed off (run ``lp-top-signoff-1``, SIGNOFF PASS,
147.94 mW).

Flat timing on it (run ``lp-checks-2``) missed hold at the fast corner by
0.022 ns on five link registers (total -0.102 ns)::

    Startpoint: rx_i[5] (input port clocked by clk)
    Endpoint: u_link_rx.word_i[5]$_DFF_PN0_
       0.741 ^ u_pg1/g_path[1].u_interp.gain_used[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       0.818   data arrival time
       0.884 ^ u_link_rx.word_i[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      -0.022   slack (VIOLATED)

Flat timing counts the link's input delay from the register nearest the
mean clock arrival of the whole channel, which now lies in the partitions'
gated leaves, 0.14 ns ahead of the bottom row, while the top's sign-off counts
from the top's own mean. The bottom row cannot move earlier, because its
reset register already stands 0.425 ns before the top's mean against the
port skew limit of 0.5 ns. The ECO stage therefore puts a delay cell on each
of the 34 link registers' data pins (run ``lp-top-route-12``, flow setup
+0.287 ns, hold +0.093 ns, no routing fault), and that layout was signed
off again (run ``lp-top-signoff-2``, 147.99 mW).

Flat timing on it (run ``lp-checks-3``) met every corner in ``func``, with
hold +0.007 ns from ``scan_in[0]`` at the fast corner, and missed hold in
``shift`` at the fast corner by 0.038 ns from ``scan_en`` to the scan
enable pin of ``u_status_output.st_dac_ready``, for the same cause. Release
1.3 had met that path by only 0.015 ns. The ECO stage now also puts a delay
cell on the scan enable pin of each of the bottom row's scan flops (run
``lp-top-route-13``), and that layout is the one signed off (run
``lp-top-signoff-3``) and checked (run ``lp-checks-4``).

Sign-off and checks
-------------------

The next table gives the sign-off of both levels and the project's own
checks on the routed layouts.

===================================  ==============================  ============================
Figure                               ``pathgroup_lp``                ``londrina_lp``
===================================  ==============================  ============================
Run                                  ``lp-pg-signoff-4``             ``lp-top-signoff-3``
Verdict                              SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks
Setup, slow corner                   +0.250 ns                       +0.199 ns
Hold, fast corner                    +0.106 ns                       +0.090 ns
Clock slew, typical corner           144.8 ps (at most 150)          58.1 ps
Cells (synthesis)                    30,134                          15,336
Die area                             1,354,442 um^2 (goal            6,179,643 um^2 (goal
                                     1,383,000)                      6,305,000)
Outline                              1,244.16 x 1,088.64 um          1,244.16 x 4,966.92 um,
                                                                     3.99:1
Static IR drop                       0.06 %                          0.94 %, DAC pins 9.79 and
                                                                     11.3 mV
Coverage, lines and branches         100 %, 100 %                    100 %, 100 %
Mutants, drawn and control           30 of 30, 20 of 20              30 of 30, 19 of 20
Floorplan check (routed)             PASS                            1 register 4 um outside
Strict antenna check                 0 markers                       0 markers
===================================  ==============================  ============================

Flat timing of both levels (run ``lp-checks-4``) meets setup by +0.199 ns in
``func`` and +6.548 ns in ``shift`` at the slow corner, and hold by +0.009
ns in both modes at the fast corner, from ``scan_in[0]`` to the status
register's scan data pin. The DAC macro's data pins have +3.115 ns of setup
and +0.172 ns of hold, and the four partition clock pins lie within 0.026
ns. The DAC macro's check passes, with at most 7.20 mA in a strap, 2.49 mA
in a TopVia2 cut and 9.79 and 11.29 mV at the macro's supply pins. The scan
shift passes through chains of 3,037, 3,037, 3,037 and 3,019 flops, and the
four-state reset simulation passes.

The top's one control survivor, mutant 101, holds ``restart`` at 0 in the
clear of ``window_loaded`` in ``u_pg3``'s upsampler, so a path enabled again
reloads its eight trajectory samples by refills in its own slots instead of
by the initial load. A case written for it (``reload_under_writes``, path 7
disabled and enabled 16 times, once at each slot phase, each time followed
by trajectory writes to path 6 every six cycles) passed on the mutant and on
the RTL, and was not kept. Replaying the grant rules for every enable phase
and write pattern puts the mutant's last reload read at most 31 cycles after
the enabling write, against 9 to 20 for the design, and its first points
decided by 84 cycles, while the first update reads its window no earlier
than 150 cycles after the write. A write to the reloading samples in that
gap would show the difference, but the Interface Specification, section 8,
leaves the order of a write to those samples free from the enabling write
to 40 cycles after it, and the model refuses a case that has one. The mutant is therefore taken as
equivalent under every input that the specification defines. That is an
argument from the grant rules, not a proof, and the sign-off's own proof did
not decide it.

Releases 1.0 to 1.3
-------------------

Clean clones of commit ``d5de030`` built each earlier release to GDS (run
``lp-rel-gds-1``, ``make RELEASE=1.3``, ``1.2``, ``1.1`` and ``1.0``). Every
GDS is equal by SHA-256 to its hand-off::

    0837e2af...  release 1.2 and 1.3, pathgroup   2d049343...  release 1.3, londrina
    0837e2af...  release 1.2, pathgroup           55e2f9c0...  release 1.2, londrina
    cf2fdb39...  release 1.1, pathgroup           86aad0d0...  release 1.1, londrina
    c9a7371d...  release 1.0, pathgroup           a1344d56...  release 1.0, londrina

Release 1.4 adds its own files in ``rtl/lp``, ``flow/lp``, ``tb/lp`` and the
level configurations, and changes three shared files without changing what
they build for releases 1.0 to 1.3: the Makefile (the release selection,
the partition's scan stage script by a variable whose default is release
1.2's, and release 1.4's includes), the placed floorplan check's recipe in
``flow/londrina/londrina.mk`` and its script's option for a placed target,
both empty for the earlier releases (commit ``f797246``, after run
``lp-rel-gds-1``). Every stage stamp of the earlier releases lists the same
files as before.

CI
--

CI in a clean clone of commit ``b20eeee`` (run ``ci-13``, 751 s) failed only
in the top's placed floorplan check: 45.8 % of the free area against the
band of 46.1 to 48.1 % that the check derives from release 1.0's growth from
placement to routing. Release 1.4's gate trees come with the clock tree
stage, so its top grows from 245,880 um^2 placed to 265,151 um^2 routed, and
the check now takes a placed target of 46.4 % for it. CI then passed in a
clean clone of commit ``f797246`` in 756 s (run ``ci-14``), beside the strict
antenna check of ``lp-checks-4`` on eight threads, and alone in a clean clone
of commit ``ec2417b`` in 784 s (run ``ci-15``).

Sign-off from a clean checkout
------------------------------

``make signoff`` ran in a clean clone of commit ``60888a9`` in 4,062 s on 15
cores, alone on the machine (runs ``lp-pg-signoff-5``, ``lp-top-signoff-4``
and ``lp-checks-5``). It rebuilt both levels to GDS, and both sign-offs gave
SIGNOFF PASS with the same figures as the working tree's runs
``lp-pg-signoff-4``, ``lp-top-signoff-3`` and ``lp-checks-4``:

===================================  ==============================  ============================
Figure                               ``pathgroup_lp``                ``londrina_lp``
===================================  ==============================  ============================
Run                                  ``lp-pg-signoff-5``             ``lp-top-signoff-4``
Verdict                              SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks
Setup, slow corner                   +0.250 ns                       +0.199 ns
Hold, fast corner                    +0.106 ns                       +0.090 ns
Power, typical corner                27.00 mW                        148.00 mW
Cells (synthesis)                    30,134                          15,336
Clock slew, typical corner           144.8 ps (at most 150)          58.1 ps
Static IR drop                       0.06 %                          0.94 %
===================================  ==============================  ============================

The lock check had no locked copy beside the clone and reported N/A; the
working tree's ``signoff lock`` passes. Of the own checks, flat timing
(+0.199 ns setup, +0.009 ns hold), the scan shift, the four-state reset
simulation, the DAC macro's check, the partition's floorplan check and the
strict antenna check of both levels (0 markers) passed, and the top's
floorplan check failed on the one register of ``londrina_lp_lane_band``,
which stands in ``signoff/pending``::

    FAIL  81 broadcast registers along the north region's bottom edge above u_pg3's lane
          pins (x 678 .. 1187, y 4441 .. 4641 um; placed x 674 .. 938, y 4442 .. 4578 um),
          1 outside, such as u_resampler.u_farrow_i.y[8]$_DFF_PN0_

So ``make signoff`` exits with an error on that item alone. The sign-offs'
verdict lines are in the excerpts ``pathgroup_lp_signoff.txt`` and
``londrina_lp_signoff.txt``. CI then passed in a clean clone of the same commit in
672 s, alone on the machine (run ``ci-16``).

The partition's worst clock slew, 144.8 ps at the typical corner, is at the
eight ``issued_count`` registers of the upsampler's first path, which a gate
cell of the smallest size (``sg13g2_slgcp_1``) drives without a buffer. Its
clock skew, which the sign-off reports without a limit, is 150.4 ps.

Not checked
-----------

The copies' figures ``lp-power-u-pg0-1`` to ``lp-power-u-pg2-1`` come from the
sign-off's power check alone, on the same layout as ``lp-pg-signoff-4``. The
sign-off's mutant runs bind none of the gate properties, so those were run
on the RTL by ``make properties`` and ``make properties-bad`` instead. No
hand-off of release 1.4 was built, and no ``signoff run --release`` was made.
