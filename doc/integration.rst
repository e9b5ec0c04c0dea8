==============================
Londrina-CIP Integration Notes
==============================

1. Outline
==========

Londrina-CIP is one channel of the four-channel fading-channel emulator and
is delivered as a hard block of 984.00 x 3,844.26 um (run ``top-signoff-7``).
The four channels stand side by side, so each long edge abuts a sibling
channel and carries no signal pin. Coordinates in these notes are in the
block's own frame, with the origin at its lower left corner. The derivation
of the outline is given in the Channel Specification, section 9. The use of
each edge is given in the next table.

=======================  =====================================================
Edge                     Contents
=======================  =====================================================
Bottom, y = 0            Input link, clock, reset, scan and status, 48 signal
                         pins
Top, y = 3,844.26 um     Serial outputs ``dac_txp`` and ``dac_txn``, 8 signal
                         pins above the macro. ``AVDD`` and ``AVSS`` over the
                         macro on TopMetal2.
West and east            ``VDD`` and ``VSS`` only
=======================  =====================================================

The DAC serializer macro ``u_dac`` abuts the top edge at x = 15.36 to
415.36 um and y = 3,544.26 to 3,844.26 um.

Sections 1 to 7 describe release 1.0, the channel at one path per partition.
Release 1.1, the dual-path derivative, differs as given in section 8,
release 1.2, the north derivative, as given in section 9, and release 1.3,
its status-clear ECO and the default build, as given in section 10.


2. Pins
=======

Every signal pin is on Metal2, 0.20 um wide, and reaches 0.72 um into the
block at the bottom edge and 1.00 um at the top edge. The pins of each
bottom edge group stand on a 2.40 um pitch in the order listed, west to
east. The x figures in the next table are pin centres in the routed layout
of run ``top-signoff-7``. The function of every port is given in the
Interface Specification, section 1.

================  ===============================  =====  ======  =========  =====================
Group             Pins, west to east               Dir    Edge    Layer      x (um)
================  ===============================  =====  ======  =========  =====================
Scan chains       ``scan_in[3]`` to ``[0]``        in     bottom  Metal2     453.12 to 460.32
                  ``scan_out[3]`` to ``[0]``       out    bottom  Metal2     462.72 to 469.92
Scan controls     ``scan_en``, ``test_mode``       in     bottom  Metal2     472.32, 474.72
Status            ``st_dac_ready``, ``st_error``   out    bottom  Metal2     477.12, 479.52
Clock, reset      ``clk``, ``rst_n``               in     bottom  Metal2     575.52, 577.92
Input link        ``rx_valid``, ``rx_sop``         in     bottom  Metal2     621.12, 623.52
                  ``rx_cfg[7]`` to ``[0]``         in     bottom  Metal2     625.92 to 642.72
                  ``rx_i[11]`` to ``[0]``          in     bottom  Metal2     645.12 to 671.52
                  ``rx_q[11]`` to ``[0]``          in     bottom  Metal2     673.92 to 700.32
Serial outputs    ``dac_txp[0]``, ``dac_txn[0]``   out    top     Metal2     202.08 to 228.96
                  to ``dac_txp[3]``,
                  ``dac_txn[3]``
Analog supply     ``AVDD``, ``AVSS``               inout  top     TopMetal2  35.36 to 395.36
Digital supply    ``VDD``, ``VSS``                 inout  west,   TopMetal2  long edges
                                                          east    Metal1
================  ===============================  =====  ======  =========  =====================

The serial outputs alternate between ``dac_txp`` and ``dac_txn`` on a 3.84 um
pitch. Each stands straight above the macro pin that drives it and is joined to
it by a short Metal2 wire. They are analog and are not timed. ``AVDD`` covers
y = 3,824.26 to 3,834.26 um and ``AVSS`` y = 3,806.26 to 3,816.26 um, each the
shape of the macro's own pin below it. The supply pins on the long edges are
described in section 3.1.


3. Supplies
===========

3.1 Grid and pins
-----------------

The block runs from ``VDD`` and ``VSS`` at 1.2 V. The top carries them on
TopMetal2 stripes across the full width, 4.8 um wide on a 30 um pitch per net,
with each ``VSS`` stripe 2 um below its ``VDD`` stripe. The lowest pair
spans y = 5.96 to 17.56 um. Each stripe end on a long edge is a supply pin
2 um deep, so the stripes run on through the sibling channels to the chip's
supply at its sides. The Metal1 rails of the input
region (both edges) and of the DAC row (east edge) also end on the long edges
as pins, where they meet the rails of the abutting channel. The partitions'
TopMetal1 grids and the top's own TopMetal1 stripes below TopMetal2 are
described in the Channel Specification, section 10.

3.2 DAC macro supplies
----------------------

The macro's digital supply pins (``VDD`` and ``VSS``, two 10 um TopMetal1 pins
per rail) are strapped inside the block. Each pin has its own TopMetal1 strap,
as wide as the pin, which runs south past the halo onto the TopMetal2 pair in
the channel under the DAC row through 10 TopVia2 cuts. The straps' figures
are given in the Implementation Report, section 3.

The macro's analog supply pins ``AVDD`` and ``AVSS`` on TopMetal2 are not
connected inside the block. Each is a block pin of the same shape over the
macro's pin, and the chip level must bring both supplies in on TopMetal2.
The block draws no TopMetal2 over the macro or its halo. In the DAC row its
TopMetal2 stripes begin at x = 457.00 um (``VSS``) and 467.00 um (``VDD``), so
TopMetal2 west of x = 457.00 um and above the channel under the DAC row
(y = 3,529.26 um) is left to the chip, apart from the two block pins.

3.3 Static IR drop
------------------

The specification's limit is 3 % of 1.2 V (36 mV) per rail. It is split into
1.5 % (18 mV) for the partition and 1.5 % for the top, because the drops of
the two levels add. Each sign-off analysis is static, with ideal supplies at
the level's own supply pins (the partition's TopMetal1 stripes and the top's
TopMetal2 stripe ends), and the top's includes the macro's 20 mA. The sum of
the two worst drops bounds the drop at every point of the block, and the chip
may take the rest of the 36 mV up to the stripe ends. The figures are given in
the next table.

=====  ====================  ===================  ==========  ==================
Rail   Partition, worst      Top, worst           Block       Left for the chip
       (``pg-signoff-7``)    (``top-signoff-7``)
=====  ====================  ===================  ==========  ==================
VDD    0.48 mV (0.04 %)      9.76 mV (0.81 %)     10.24 mV    25.76 mV (2.15 %)
VSS    0.48 mV (0.04 %)      11.40 mV (0.95 %)    11.88 mV    24.12 mV (2.01 %)
=====  ====================  ===================  ==========  ==================

The top's worst point on either rail is a supply pin of the macro. Elsewhere
the top's cells see at most 1.53 mV (``VDD``) and 2.04 mV (``VSS``), and the
partitions' supply pins 0.35 mV (run ``top-signoff-7``). The chip's share is a
measured margin, not a budget, because either level may grow to its own
18 mV. Each channel draws 131.5 mW in the workload run at the typical corner
(run ``top-signoff-7``), an estimate because the macro's share is its
specified 20 mA.


4. Clock, reset and test
========================

4.1 Clock
---------

``clk`` enters at the bottom edge and serves both modes, with a period of
7.272 ns (137.5 MHz) in ``func`` and 40 ns (25 MHz) in ``shift``. The block is
closed with 0.22 ns of setup and 0.05 ns of hold uncertainty and 5 % OCV,
so the jitter of the chip's clock at the pin must fit within that
uncertainty. The distribution inside the block is described in the Channel
Specification, section 8.1. The insertion from the ``clk`` pin is given in the
next table, as the latest rise at each point from the flat timing of run
``checks-7``, and for the top's own registers as the mean from run
``top-signoff-7``. The figures are the same in both modes.

=========================================  ===================  ===================
Point                                      Slow corner          Fast corner
=========================================  ===================  ===================
Partition clock pins, ``u_pg0`` to         0.487 to 0.515 ns    0.196 to 0.217 ns
``u_pg3``
Partition registers (1,594 per             1.588 to 1.624 ns    0.652 to 0.681 ns
partition), mean of each
Partition registers, earliest and latest   1.487, 1.697 ns      0.598, 0.723 ns
DAC row registers (31), mean               1.926 ns             0.813 ns
Macro ``CLK`` pin                          0.990 ns             0.425 ns
Top's registers, mean                      1.422 ns             0.592 ns
=========================================  ===================  ===================

4.2 Input link and status
-------------------------

Every port budget of the top counts from the clock as it reaches the top's
registers, at the register nearest their mean arrival (section 4.1). The input
link needs an input delay of 3.3 ns, so ``rx_*`` must settle within 3.3 ns
after that clock edge and must not change before it. In ``shift`` the
inputs and outputs have 0 to 10 ns. Every input is driven by an
``sg13g2_buf_4`` and every timed output carries 20 fF. The rest of the
constraints are given in the Channel Specification, section 11. The margins
that run ``top-signoff-7`` measured at the pins are given in the next table.

=============================  ==================  ===========================
Check                          Slack               Path
=============================  ==================  ===========================
Input hold, fast corner        +0.044 ns           ``scan_in[2]`` to ``link_rx``
Output setup, slow corner      +1.767 ns           ``u_pg0`` to ``scan_out[3]``
Output hold, fast corner       +0.271 ns           ``st_dac_ready``
=============================  ==================  ===========================

4.3 Reset
---------

``rst_n`` is active low and synchronous to ``clk`` at the pin, with the input
link's delay of 0 to 3.3 ns in ``func`` and 0 to 10 ns in ``shift``. It is
timed by recovery and removal at the top's reset register, which run
``top-signoff-7`` met with +3.066 ns of recovery at the slow corner and
+0.084 ns of removal at the fast corner. It must be held low for at least
2 cycles with ``clk`` running (Channel Specification, section 7). The first
word accepted after release is the one at the pins 4 cycles after the first
cycle with ``rst_n`` high. The macro has no reset from the block.

4.4 Scan
--------

Four muxed-D chains run from ``scan_in[c]`` to ``scan_out[c]`` while
``scan_en`` is high, at 25 MHz. ``scan_en`` and ``test_mode`` must be 0 in
functional operation. Each chain climbs through the four partitions and
returns through them, with one lock-up latch where it enters ``u_pg0``
(``scan_lockup_input_c``) and one at the turn in the DAC row
(``scan_lockup_dac_c``), as specified in the Channel Specification,
section 8.3. A lock-up latch adds no shift cycle. The chains' segments and
lengths from the scan shift simulation of run ``checks-7`` are given in the
next table, in shift order. The simulation saw a marker at every
``scan_out[c]`` after exactly the flop count of its chain.

=====  =============================================================  =====  =======
Chain  Segments (flops)                                               Flops  Latches
=====  =============================================================  =====  =======
0      top 309, chain 0 of ``u_pg0`` to ``u_pg3`` (4 x 200), top 8,   1,917  2
       chain 4 of ``u_pg3`` to ``u_pg0`` (4 x 200)
1      top 309, chain 1 up (4 x 200), top 9, chain 5 down (4 x 200)   1,918  2
2      top 309, chain 2 up (4 x 200), top 8, chain 6 down (4 x 200)   1,917  2
3      top 309, chain 3 up (4 x 200), top 6, chain 7 down (4 x 193)   1,887  2
=====  =============================================================  =====  =======

Flat timing in ``shift`` (run ``checks-7``) gives +6.743 ns of setup at
the slow corner and +0.064 ns of hold at the fast corner.


5. DAC macro
============

5.1 Placement and keep-out
--------------------------

``u_dac`` (cell ``dacser``, 400 x 300 um) is placed in N at
(15.36, 3,544.26) um with its serial output pins facing the top edge. The
keep-out is a 15 um halo, covered by placement blockage, with no cells, no
Metal1 to Metal4 of the block over the macro, and no TopMetal2 of the block
over it. The DAC check of run ``checks-7`` found no instance in the macro or
its halo and no shape of the block on those layers over the macro. The
block's wires reach the macro's pins through the openings that the abstract
leaves at them (39 shapes).

5.2 Views
---------

The macro's views in the hand-off are estimates made from the figures of
the requirements. They stand in ``views/dacser`` and are listed in the next
table.

==========================  ==================================================
View                        Contents
==========================  ==================================================
Abstract (LEF)              ``CLASS BLOCK``, 400 x 300 um. Data pins, ``CLK``
                            and ``READY`` on Metal2 at the bottom edge,
                            ``TXP`` and ``TXN`` on Metal2 at the top edge.
                            ``VDD`` and ``VSS`` as two 10 um TopMetal1 pins
                            each, the full height. ``AVDD`` and ``AVSS`` as
                            360 x 10 um TopMetal2 pins. Obstructions on
                            Metal1 to Metal4, and on TopMetal2 except around
                            its pins.
Liberty, slow, typical      Setup 1.5 ns and hold 0.4 ns of ``DATA_I``,
and fast corners            ``DATA_Q`` and ``VALID`` to ``CLK``, and 0.9 ns
                            of clock insertion, the same at every corner.
                            The 20 mA from ``VDD`` as leakage power. No arcs
                            on ``READY``, ``TXP`` and ``TXN``.
Behavioral model            Captures ``{VALID, DATA_Q, DATA_I}`` at every
                            ``CLK`` edge for the testbench, which also sets
                            ``READY``.
==========================  ==================================================


6. Estimated models
===================

The following figures of the hand-off rest on models that are estimates:

* Every figure at the macro's pins (setup, hold, insertion, the 20 mA, and
  with them the top's power and IR drop) rests on the views of section 5.2,
  not on characterised data.
* The kit ships the SRAMs' fast views at -55 C only, so the fast corner
  (``fast_1p32V_m40C``) uses them with the standard cells' -40 C views.
* The kit's extraction rules are nominal only. The slow and fast corners take
  their capacitance times 1.12 and 0.88.


7. Partition budgets
====================

7.1 Port constraints
--------------------

One netlist with one set of constraints serves all four placements of
``pathgroup``. Every budget counts from the clock at the register nearest the
mean arrival of the partition's own registers, which the sign-off's
``at_mean_arrival`` selects in the placed layout. Every input is driven by an
``sg13g2_buf_4`` and every output carries 20 fF. The driver is left out when
the partition's timing views are written, so that it is not built into their
arcs. The budgets are
given in the next table. They stand in the partition's constraints of both
modes and in its sign-off configuration (``[[timing.port]]``).

==================================  ==========================  ==========================
Ports                               ``func``                    ``shift``
==================================  ==========================  ==========================
``bc_in_*``, ``rs_in_*``,           input 0 to 4.5 ns           input 0 to 4.5 ns
``sd_in_*``, ``pg_id_in``
``bc_out_*``, ``rs_out_*``,         output 0 to 4.5 ns          output 0 to 4.5 ns
``sd_out_*``, ``pg_id_out``
``rst_n``                           input 0 to 4.5 ns           input 0 to 4.5 ns
``scan_in``                         input 0 to 4.5 ns           input 0 to 4.5 ns
``scan_out``                        output 0 to 4.5 ns          output 0 to 4.5 ns
``scan_en``, ``test_mode``          held at 0                   input 0 to 12 ns
``clk``                             period 7.272 ns             period 40 ns
==================================  ==========================  ==========================

The hand-off's constraints read alone. The flow's constraints ask the
sign-off's helper for the reference register, and the hand-off writes that
register's clock pin in as ``-reference_pin``, in one file for each level,
mode and corner (``LEVEL_MODE_CORNER.sdc``), since the register nearest the
mean differs by corner. A generated file names its source and the sign-off run
whose netlist and extraction it was resolved on. Like the flow's, these files
assume propagated clocks, which the reader sets after the clock tree.

The budget of 4.5 ns on either side of a hop is derived in the Channel
Specification, section 11. In ``shift`` the lanes keep the functional budget,
because a hop is the same wire at either period. The scan controls get the
top's 10 ns and 2 ns for the run up the strip.

7.2 Flat timing of the hops
---------------------------

Run ``checks-7`` timed the top with all four partitions from the
sign-off's extraction of both levels, and reported the worst setup and hold
slack of every hop across a channel. The figures in ``func`` are given in the
next table.

=================  ==============  ==============  ==========  ==========  ==========  ==========
From               To              Lane            Setup,      Setup,      Hold,       Hold,
                                                   slow (ns)   fast (ns)   slow (ns)   fast (ns)
=================  ==============  ==============  ==========  ==========  ==========  ==========
``u_resampler``    ``u_pg0``       ``bc``, sample  +5.329      +6.413      +0.641      +0.243
``u_pkt_decoder``  ``u_pg0``       ``bc``, write   +5.935      +6.583      +0.418      +0.177
``u_pg0``          ``u_pg1``       ``bc``          +4.721      +6.235      +1.118      +0.384
``u_pg0``          ``u_pg1``       ``rs``          +4.855      +6.281      +0.943      +0.321
``u_pg0``          ``u_pg1``       ``pg_id``       +5.098      +6.329      +1.083      +0.344
``u_pg1``          ``u_pg0``       ``sd``          +5.167      +6.349      +1.216      +0.430
``u_pg1``          ``u_pg2``       ``bc``          +4.697      +6.216      +1.138      +0.401
``u_pg1``          ``u_pg2``       ``rs``          +4.832      +6.262      +0.963      +0.338
``u_pg1``          ``u_pg2``       ``pg_id``       +5.075      +6.310      +1.104      +0.361
``u_pg2``          ``u_pg1``       ``sd``          +5.188      +6.366      +1.192      +0.410
``u_pg2``          ``u_pg3``       ``bc``          +4.695      +6.215      +1.140      +0.402
``u_pg2``          ``u_pg3``       ``rs``          +4.829      +6.260      +0.964      +0.339
``u_pg2``          ``u_pg3``       ``pg_id``       +5.073      +6.308      +1.105      +0.362
``u_pg3``          ``u_pg2``       ``sd``          +5.189      +6.367      +1.190      +0.409
``u_pg3``          ``u_path_sum``  ``rs``          +0.195      +4.423      +0.741      +0.234
=================  ==============  ==============  ==========  ==========  ==========  ==========

In ``shift`` every hold slack is the same as in ``func`` and every setup
slack is 32.728 ns larger, the difference of the periods. The worst hop of
that mode has +32.923 ns of setup at the slow corner (``u_pg3`` to
``u_path_sum``) and +0.177 ns of hold at the fast corner (``u_pkt_decoder``
to ``u_pg0``).

Every hop between two partitions passes with at least +4.695 ns of setup
and +0.321 ns of hold, and a lane's slacks differ by at most 0.026 ns between
its three placements. The one set of budgets therefore holds at all four
placements. The tightest hop is the result lane into ``path_sum``, because
its paths run from ``u_pg3``'s lane registers through the adder tree of all
four path results to ``path_sum``'s registers in the same cycle. The
dual-path derivative sums eight results, and there this hop ends at two
registered half sums of four (Channel Specification, section 5.4), with
+1.001 ns of setup at the slow corner (run ``dual-flat-4``). The DAC row's registers
take the clock 0.31 ns (slow) and 0.14 ns (fast) after the partitions'
registers (section 4.1), which helps the setup of this hop and takes from
its hold.


8. Dual-path derivative
=======================

The dual-path derivative, to be released as release 1.1, is the channel
built with two paths per partition (``make PATHS=2``) into ``build/dual``,
with the sign-off levels ``pathgroup_dual`` and ``londrina_dual``. Its module,
port and supply names, constraint files and DAC macro views are those of
release 1.0. The cycle relations that move are given in the Interface
Specification, section 11.

8.1 Outline and pins
--------------------

The block is 1,244.16 x 4,978.26 um (4.00:1) and each partition
1,244.16 x 1,099.98 um. The stack and the use of the edges are those of
section 1, at the heights in the next table (run ``dual-top-signoff-4``).

========================  ==================================================
Part                      y (um)
========================  ==================================================
Input region              0 to 188.34
``u_pg0`` to ``u_pg3``    From 203.34, 1,318.32, 2,433.30 and 3,548.28, each
                          placed in N at x = 0
DAC row                   4,663.26 to 4,978.26, with ``u_dac`` in N at
                          x = 15.36 to 415.36 and y = 4,678.26 to 4,978.26
========================  ==================================================

In the same layout the signal pins keep the edges, layers and x of section 2,
except ``clk`` and ``rst_n`` at x = 582.72 and 585.12 um. ``AVDD`` covers
y = 4,958.26 to 4,968.26 um and ``AVSS`` y = 4,940.26 to 4,950.26 um. The lowest
TopMetal2 pair spans y = 29.96 to 41.56 um, with one more ``VDD`` stripe below
it at y = 6.76 to 11.56 um. ``VDD`` has 166 stripes and ``VSS`` 163, which end
in 322 and 316 supply pins on the long edges. The partition's signal pins
stand on its short edges on a 0.96 um pitch, Metal2 and Metal4 in turn, as
listed in the next table from its abstract in run ``dual-pg-signoff-6``. Its
supply pins are its TopMetal1 stripes.

=====================  ====================================  ====================================
x (um)                 Bottom edge                           Top edge
=====================  ====================================  ====================================
869.76 to 872.64       ``clk``, ``rst_n``, scan controls     none
902.88 to 909.60       ``scan_in[0:3]``, ``scan_out[4:7]``   ``scan_out[0:3]``, ``scan_in[4:7]``
910.56 to 987.36       ``bc_in_*`` (81)                      ``bc_out_*`` (81)
988.32 to 1,236.96     ``rs_in_*`` (195)                     ``rs_out_*`` (260)
1,237.92 to 1,240.80   ``pg_id_in``, ``sd_out_*``            ``pg_id_out``, ``sd_in_*``
=====================  ====================================  ====================================

8.2 Partition budgets and clock
-------------------------------

The partition takes the constraint files and budgets of section 7.1
unchanged. Only the result lane is wider, with ``rs_in_i`` and ``rs_in_q`` of
96 bits and ``rs_out_i`` and ``rs_out_q`` of 128 (Interface Specification,
section 11). The budgets count from the mean arrival at the partition's
registers, 1.414 ns (slow) and 0.580 ns (fast) after its ``clk`` pin (run
``dual-pg-signoff-6``). The flat timing of run ``dual-flat-4`` gives the
figures in ``func`` in the next table. In ``shift`` only the setup slacks
differ.

=====================================  =====================  =====================
Figure                                 Slow corner            Fast corner
=====================================  =====================  =====================
Clock at ``u_pg0`` to ``u_pg3`` pins   0.667, 0.682, 0.690,   0.272, 0.284, 0.290,
                                       0.695 ns               0.293 ns
Clock at partition registers, mean     2.102 to 2.137 ns      0.862 to 0.889 ns
Clock at DAC row registers, mean       2.163 ns               0.883 ns
Clock at macro ``CLK`` pin             1.203 ns               0.500 ns
Hops between partitions, worst         +3.998 ns setup        +0.305 ns hold
Hops into ``u_pg0``, worst             +5.225 ns setup        +0.160 ns hold
Hop into ``u_path_sum``                +1.001 ns setup        +0.285 ns hold
=====================================  =====================  =====================

The partition clock pins lie within 0.028 ns (slow) and 0.021 ns (fast) of
each other, against the 0.1 ns of the Channel Specification, section 13.5.
A lane's slacks differ by at most 0.015 ns between its three placements, so
one set of budgets holds at all four.

8.3 Supplies and DAC macro
--------------------------

Each level keeps its 1.5 % (18 mV) share of the IR limit per rail (section
3.3). The worst static drops are given in the next table.

=====  =========================  =========================  =================
Rail   Partition                  Top, at the macro's pins   Left for the chip
       (``dual-pg-signoff-6``)    (``dual-top-signoff-4``)
=====  =========================  =========================  =================
VDD    0.63 mV (0.05 %)           9.87 mV (0.82 %)           25.50 mV
VSS    0.45 mV (0.04 %)           11.67 mV (0.97 %)          23.88 mV
=====  =========================  =========================  =================

The keep-out is that of section 5.1, and the DAC check of run
``dual-checks-4`` found no cell in the macro or its halo and no shape of the
block on Metal1 to Metal4 or TopMetal2 over it. The straps of section 3.2 move
up with the macro onto the TopMetal2 pair under the DAC row (``VSS`` from
y = 4,649.96 um and ``VDD`` from 4,656.76 um, 4.8 um wide). The check measured
them as in the next table. Their currents are given in the Implementation
Report, section 9.3. The DAC row's TopMetal2 begins at x = 457.00 um (run
``dual-top-signoff-4``), so TopMetal2 west of it and above y = 4,663.26 um is
left to the chip, apart from ``AVDD`` and ``AVSS``.

====================  ===============  ========  ============
Straps, pin x (um)    Pin to stripe    Width     TopVia2 cuts
====================  ===============  ========  ============
VDD, 70.36, 270.36    19.1 um          10.00 um  10 each
VSS, 160.36, 360.36   25.9 um          10.00 um  10 each
====================  ===============  ========  ============

8.4 Hand-off and open items
---------------------------

``make PATHS=2 handoff HANDOFF_RUNS="pathgroup=RUN londrina=RUN"`` writes the
hand-off into ``build/dual/handoff``. Each run is the sign-off of its level
whose extraction in ``build/dual/signoff`` the hand-off copies. Release
1.1's hand-off (run ``dual-handoff-1``) came from a clean build of commit
``515ae49`` with runs ``dual-pg-signoff-7`` and ``dual-top-signoff-5``, whose
GDS equal those of the closing runs ``dual-pg-signoff-6`` and
``dual-top-signoff-4`` byte for byte. The files carry the names of release
1.0's hand-off, so the two are told apart by ``MANIFEST.txt``, which names
the checkout and each level's run and verdict.

The top's die area of 6,193,752 um^2 meets its goal of at most
6,245,000 um^2 (run ``dual-top-signoff-4``), and the partition's setup slack
is +0.311 ns at the slow corner (run ``dual-pg-signoff-6``), so neither stays
open. The strict antenna check found no marker at either level of release
1.1 (run ``dual-checks-5``). The item that remains open is given in the next
table.

======================  ======================================================
Item                    Figure and reason
======================  ======================================================
Top utilization         48.8 % of the free area (239,374 of 490,785 um^2)
                        against 50 % (run ``dual-checks-4``), on the pending
                        list. At 4:1 the DAC row alone is more than half of
                        the free area that 50 % allows, and the input region
                        of 49 rows is the densest that routed and met timing
                        (Channel Specification, section 13.4).
======================  ======================================================


9. North derivative (release 1.2)
=================================

Release 1.2 is the north derivative, the default build until release 1.3.
It is the channel at two paths per partition, with every lane passed through
the partitions without a register and the top's logic split between a bottom
row and a north region beside the DAC macro (Channel Specification, section
14). Its
sign-off levels are ``pathgroup_north`` and ``londrina_north``. The top keeps
the module name, ports, port edges and constraint files of release 1.1, and
the macro keeps its views. The partition has the ports of the Interface
Specification, section 12.1, and constraints of its own. The partition is
292 rows tall, the outline of its die-area goal, and its flow reads each
corner's extraction at the sign-off's scale (Runs, North partition: setup
margin and extraction correlation). The figures of this section come from
the sign-off of that partition and of the top built on it (runs
``north-pg-signoff-5`` and ``north-top-signoff-5``) and from the project's
own checks on both layouts (run ``north-checks-4``), unless another run is
named. A clean ``make signoff`` of the release commit ``bc692eb`` gave the
same figures and GDS (runs ``north-pg-signoff-7``, ``north-top-signoff-7`` and
``north-checks-6``), and the hand-off of release 1.2 was built in that clone
(run ``north-handoff-1``).

9.1 Builds
----------

Each release is built into a folder of its own with the sign-off levels of
the next table. A make target takes the release in the same way, for
example ``make RELEASE=1.1 handoff``.

===================  ======================  ================  ==========================================
Release              Command                 Results           Sign-off levels
===================  ======================  ================  ==========================================
1.4, low power       ``make``                ``build/lp``      ``pathgroup_lp``, ``londrina_lp``
1.3, status clear    ``make RELEASE=1.3``    see below         ``pathgroup_north``, ``londrina_north_eco``
1.2, north           ``make RELEASE=1.2``    ``build/north``   ``pathgroup_north``, ``londrina_north``
1.1, dual path       ``make RELEASE=1.1``    ``build/dual``    ``pathgroup_dual``, ``londrina_dual``
1.0, one path        ``make RELEASE=1.0``    ``build``         ``pathgroup``, ``londrina``
===================  ======================  ================  ==========================================

Release 1.3 keeps release 1.2's partition and routed top in ``build/north``
and writes its own top into ``build/north_eco`` (section 10). The commands
of the earlier notes still hold. ``make PATHS=2`` builds release 1.1, and
``make PATHS=2 FLOORPLAN=north`` builds release 1.2.

9.2 Outline and pins
--------------------

The block is 1,244.16 x 5,061.42 um (4.07:1). Its parts are stacked from the
bottom edge as given in the next table, with 15 um channels between the
bottom row and ``u_pg0``, between the partitions and between ``u_pg3`` and
the north region.

========================  ==================================================
Part                      y (um)
========================  ==================================================
Bottom row                0 to 11.34 (three rows)
``u_pg0`` to ``u_pg3``    From 26.34, 1,152.66, 2,278.98 and 3,405.30, each
                          1,111.32 um tall and placed in N at x = 0
North region              4,531.62 to 5,061.42, with ``u_dac`` in N at
                          x = 15.36 to 415.36 and y = 4,761.42 to 5,061.42
========================  ==================================================

The edges are used as in section 1, and every signal pin has the layer,
width and depth of section 2. The pins whose place differs from section 2
are given in the next table, as pin centres in the routed layout of run
``north-top-signoff-5``. The scan, scan control and status pins and the
serial outputs keep their x.

================  ===============================  =====  ======  =========  =====================
Group             Pins, west to east               Dir    Edge    Layer      x (um)
================  ===============================  =====  ======  =========  =====================
Clock, reset      ``clk``, ``rst_n``               in     bottom  Metal2     541.92, 544.32
Input link        ``rx_valid``, ``rx_sop``         in     bottom  Metal2     779.52, 781.92
                  ``rx_cfg[7]`` to ``[0]``         in     bottom  Metal2     784.32 to 801.12
                  ``rx_i[11]`` to ``[0]``          in     bottom  Metal2     803.52 to 829.92
                  ``rx_q[11]`` to ``[0]``          in     bottom  Metal2     832.32 to 858.72
Analog supply     ``AVDD``, ``AVSS``               inout  top     TopMetal2  35.36 to 395.36
================  ===============================  =====  ======  =========  =====================

``AVDD`` covers y = 5,041.42 to 5,051.42 um and ``AVSS`` y = 5,023.42 to
5,033.42 um, each over the macro's own pin. The partition's signal pins
stand on its short edges on a 0.96 um pitch, Metal2 and Metal4 in turn, as
listed in the next table from its abstract in run ``north-pg-signoff-5``.
Each lane takes the same x range on both edges, so the four placements stack
with straight hops. Its supply pins are its TopMetal1 stripes.

=====================  ====================================  ====================================
x (um)                 Bottom edge                           Top edge
=====================  ====================================  ====================================
831.36 to 834.24       ``clk``, ``rst_n``, scan controls     none
870.24 to 876.96       ``scan_in[0:3]``, ``scan_out[4:7]``   ``scan_out[0:3]``, ``scan_in[4:7]``
877.92 to 954.72       ``bc_out_*`` (81)                     ``bc_in_*`` (81)
955.68 to 987.36       ``link_in_*`` (34)                    ``link_out_*`` (34)
988.32 to 1,236.96     ``rs_in_*`` (195)                     ``rs_out_*`` (260)
1,237.92 to 1,240.80   ``pg_id_in``, ``sd_out_*``            ``pg_id_out``, ``sd_in_*``
=====================  ====================================  ====================================

9.3 Clock
---------

``clk`` enters at the bottom edge. The bottom row's tree and the spine driver
stand in the bottom row, the spine climbs the gap of the partitions'
TopMetal1 grid, and the north region's local tree starts at its end, where
one buffer drives the macro's ``CLK`` (Channel Specification, section 14.7).
The clock-tree stage aims the bottom row's tree halfway between the
partitions and the north region with 13 delay buffers ahead of its root.
After extraction it arrives level with the partitions' registers. The
insertion from the ``clk`` pin is given in the next table, as the latest rise
at each point from the flat timing of run ``north-checks-4``, and for the
top's own registers as the mean of run ``north-top-signoff-5``. The figures
are the same in both modes.

=====================================  ================================  ================================
Point                                  Slow corner                       Fast corner
=====================================  ================================  ================================
Clock pins of ``u_pg0`` to ``u_pg3``   0.604, 0.621, 0.629, 0.635 ns     0.243, 0.256, 0.262, 0.266 ns
Partition registers, mean of each      1.947 to 1.985 ns                 0.797 to 0.827 ns
Bottom row registers, mean             1.963 ns                          0.848 ns
North region registers, mean           2.381 ns                          0.951 ns
Macro ``CLK`` pin                      1.335 ns                          0.548 ns
Top's registers, mean                  2.261 ns                          0.904 ns
=====================================  ================================  ================================

The partition clock pins lie within 0.031 ns (slow) and 0.023 ns (fast) of
each other, against the 0.1 ns of the Channel Specification, section 14.7.
The north region's registers take the clock 0.40 to 0.43 ns after the
partitions' registers at the slow corner, within the 0.5 ns that the
partition budgets allow for. Nearly all of the top's registers stand in the
north region, so the top's port budgets of section 4.2 now count from a
clock 2.261 ns after the ``clk`` pin at the slow corner, against 1.422 ns in
release 1.0. The pin registers in the bottom row stand up to 0.395 ns before
that mean, within the port skew limit of 0.5 ns (run
``north-top-signoff-5``).

9.4 Lanes and partition budgets
-------------------------------

Every lane crosses each partition as a buffered feedthrough and is one clock
hop from the register that launches it to the register that captures it. The
input link climbs from the pin register in the bottom row to the link
register in the north region, the broadcast and the status descend from the
north region, and the results climb to the input register of ``path_sum``
(Channel Specification, section 14.2). One set of partition constraints
holds at all four placements. A lane input that feeds a register takes its
latest arrival for setup and its earliest for hold, and each feedthrough arc
is held under 1.00 ns by the output budget that its input budget leaves. The
budgets are derived in the Channel Specification, section 14.6, and are given
in the next table in ns from the mean clock arrival at the partition's
registers. Both modes take the same lane budgets.

============================  =======  =======  =======  =======  ========================================
Ports                         In max   In min   Out max  Out min  Lane
============================  =======  =======  =======  =======  ========================================
``bc_in_*``, ``sd_in_*``      4.80     0.00                       Broadcast and status, from the north
                                                                  region
``bc_out_*``, ``sd_out_*``                      1.25     0.00     Broadcast and status, to the partition
                                                                  below or the bottom row
``pg_id_in``                  4.80     0.00                       Position, a constant
``pg_id_out``                                   1.25     0.00     Position, registered
``link_in_*``                 4.30     0.10                       Input link, from the pin register
``link_out_*``                                  1.75     -0.10    Input link, to the link register
``rs_in_*``                   5.55     0.50                       Results of the partitions below
``rs_out_*``, slot 0                            3.80     -0.50    Own results, to ``path_sum``
``rs_out_*``, slots 1 to 3                      0.50     -0.50    Passed results, to ``path_sum``
``rst_n``, ``scan_in``        4.5      0                          Registered inside
``scan_out``                                    4.5      0        Registered inside
``scan_en``, ``test_mode``    12.0     0                          ``shift`` only, held at 0 in ``func``
============================  =======  =======  =======  =======  ========================================

Slot 0 of ``rs_out`` is ``rs_out_valid[0]`` and bits 31:0 of ``rs_out_i``
and ``rs_out_q``. The budgets stand in the partition's constraints of both
modes and in its sign-off configuration (``[[timing.port]]``), which holds
all of ``rs_out_*`` to the bounds of slots 1 to 3. In the hand-off they are
the files ``pathgroup_north_MODE_CORNER.sdc``, with the reference register
written in as in section 7.1, and the manifest lists these files as the
partition's budgets.

Run ``north-checks-4`` timed every lane flat from the sign-off's extraction
of both levels. The slacks of the longest and the shortest hop of each lane
are given in the next table, in ns in ``func``. In ``shift`` every hold slack
is the same and every setup slack is 32.728 ns larger.

==========================================  ==========  ==========  ==========  ==========
Lane                                        Setup,      Setup,      Hold,       Hold,
                                            slow        fast        slow        fast
==========================================  ==========  ==========  ==========  ==========
Broadcast, north region to ``u_pg0``        +1.912      +5.207      +2.361      +0.929
Broadcast, north region to ``u_pg3``        +4.340      +6.103      +1.075      +0.376
Result, ``u_pg0`` to ``u_result_register``  +1.894      +4.974      +3.542      +1.426
Result, ``u_pg3`` to ``u_result_register``  +4.027      +5.809      +1.836      +0.769
Link, pin register to link register         +2.118      +5.187      +1.695      +0.748
Status, north region to bottom row          +2.219      +5.295      +2.971      +1.185
==========================================  ==========  ==========  ==========  ==========

The longest hops, the broadcast into ``u_pg0`` and the results out of it,
run the length of the strip in one clock with 1.91 ns and 1.89 ns to spare at
the slow corner. At the macro's data pins flat timing gives +2.999 ns of
setup (slow) and +0.170 ns of hold (fast).

9.5 Supplies and DAC macro
--------------------------

The top's TopMetal2 stripes are those of section 3.1, 4.8 um wide on a 30 um
pitch per net, with one pair in the landing band under the macro's halo.
Below ``u_pg0`` the grid has a ``VDD`` stripe at y = 0.80 to 3.20 um, 2.4 um
wide and ending at x = 1,193.00 um, and a ``VSS`` stripe off the pitch at
y = 7.60 to 12.40 um. The pitch positions that fall in channels carry no
stripe (``VSS`` centred at y = 25.52, 2,275.52 and 4,525.52 um, ``VDD`` at
1,142.32 and 3,392.32 um). ``VDD`` has 167 stripes and ``VSS`` 166, which end
in 323 and 322 supply pins on the long edges. The Metal1 rails of the bottom row and of
the north region also end on both long edges as pins. Every pin on the west
edge lies below the macro's halo (y = 4,746.42 um).

The block draws no TopMetal2 over the macro or its halo. In the north region
above y = 4,746.42 um its TopMetal2 stripes begin at x = 457.00 um (``VSS``)
and 467.00 um (``VDD``), so TopMetal2 west of x = 457.00 um and above
y = 4,746.42 um is left to the chip, apart from the ``AVDD`` and ``AVSS``
pins. As in section 3.2, the chip must bring both analog supplies in on
TopMetal2, and the macro's ``VDD`` and ``VSS`` are strapped inside the block.

The keep-out is that of section 5.1. The DAC check of run ``north-checks-4``
found no cell in the macro or its halo and no shape of the block on Metal1 to
Metal4 or TopMetal2 over it, and 39 shapes reaching the macro's pins through
the openings of its abstract. The straps run south from the macro's pins onto
the TopMetal2 pair in the 15 um band under the halo (``VSS`` from
y = 4,733.12 um and ``VDD`` from 4,739.92 um). The check measured them as in
the next table, with the currents of the top's sign-off analysis at the
macro's 20 mA.

====================  ===============  ========  ============  ==================  ===========
Straps, pin x (um)    Pin to stripe    Width     TopVia2 cuts  Current, worst cut  R, 20 mA
====================  ===============  ========  ============  ==================  ===========
VDD, 70.36            19.1 um          10.00 um  10            7.21 mA, 2.49 mA    260 mohm,
                                                                                   5.20 mV
VDD, 270.36           19.1 um          10.00 um  10            5.00 mA, 1.67 mA    260 mohm,
                                                                                   5.20 mV
VSS, 160.36           25.9 um          10.00 um  10            6.33 mA, 2.17 mA    274 mohm,
                                                                                   5.49 mV
VSS, 360.36           25.9 um          10.00 um  10            5.74 mA, 1.88 mA    274 mohm,
                                                                                   5.49 mV
====================  ===============  ========  ============  ==================  ===========

The limits are 150 mA on a 10 um strap and 10 mA per TopVia2 cut. Each strap
with its cuts stays within the 6 mV (0.3 ohm) that the Channel
Specification, section 14.7, gives the straps of the top's 18 mV. The
landing stripes carry 14.80 mA (``VDD``) and 10.92 mA (``VSS``) against
76.8 mA, and the grid beneath the landing drops 7.62 mV and 8.66 mV against
its 12 mV. The worst static drops per level are given in the next table.

=====  =========================  =========================  =================
Rail   Partition                  Top, at the macro's pins   Left for the chip
       (``north-pg-signoff-5``)   (``north-top-signoff-5``)
=====  =========================  =========================  =================
VDD    0.57 mV (0.05 %)           9.79 mV (0.82 %)           25.64 mV
VSS    0.82 mV (0.07 %)           11.32 mV (0.94 %)          23.86 mV
=====  =========================  =========================  =================

Each channel draws 190.7 mW in the workload run at the typical corner (run
``north-top-signoff-5``), an estimate because the macro's share is its
specified 20 mA.

9.6 Views and hand-off
----------------------

``make handoff HANDOFF_RUNS="pathgroup=RUN londrina=RUN"`` writes the
hand-off of release 1.2 into ``build/north/handoff``. Each run is the sign-off
of its level whose extraction in ``build/north/signoff`` the hand-off copies.
The views and what each rests on are given in the next table.

==========================  ==================================================
View                        Contents and source
==========================  ==================================================
GDS                         Both levels, streamed from the routed layouts.
                            The SRAMs' layouts come from the kit, and the
                            macro stays an empty cell for the chip to fill.
LEF                         The partition's abstract, written from its routed
                            database, and the macro's abstract of section 5.2.
Liberty                     The partition at the slow, typical and fast
                            corners, each written in a session of its own
                            from the routed database with the flow's
                            extraction at the sign-off's scale of the corner
                            and the kit's SRAM models, and the macro's three
                            views of section 5.2.
Model                       The macro's behavioral model and its package.
Netlist                     The routed netlists of both levels, with and
                            without supply pins.
SPEF                        The sign-off's extraction of both levels at the
                            three corners.
SDC                         Both levels by mode and corner, as in section
                            7.1. The partition's files carry the budgets of
                            section 9.4.
==========================  ==================================================

Every file keeps the name that it has in the hand-off of release 1.0, except
the partition's constraints, which are named after their source
(``pathgroup_north_func_slow_1p08V_125C.sdc`` and so on). ``MANIFEST.txt``
names the checkout, each level's run and verdict, and the partition's budget
files. The estimates of section 6 hold for this release unchanged.

9.7 Open items
--------------

The items that remain open or unchecked are given in the next table.

=========================  ======================================================
Item                       Figure and reason
=========================  ======================================================
Partition setup            +0.232 ns at the slow corner (run
                           ``north-pg-signoff-5``), the derivative's worst
                           setup slack. The first pass's +0.058 ns came from
                           the flow's extraction, which read the corners at
                           nominal capacitance. The flow now reads them at the
                           sign-off's scale, up to 0.1 ns pessimistic on the
                           multiplier paths, so the routed ECO stops short of
                           its 0.20 ns aim (Runs, North partition: setup
                           margin and extraction correlation).
Flat hold                  +0.014 ns in ``shift`` at the fast corner (run
                           ``north-checks-4``), from the ``scan_en`` pin to the
                           scan enable of bottom row registers
                           (``u_link_rx.holdoff_count[0]``,
                           ``u_status_output.st_error``). Flat timing counts
                           the pin's minimum delay of 0 from the clock of a
                           ``u_pg0`` register (0.753 ns), and these registers
                           take the clock at 0.848 ns.
Feedthrough arcs           Timed against about 0.13 ns less than their 1.00 ns,
                           because the derates apply to the budgets' reference
                           clock (Channel Specification, section 14.6).
North region clock         0.40 to 0.43 ns after the partitions' registers
                           (run ``north-checks-4``), within the 0.5 ns of the
                           budgets. The bottom row, aimed halfway through 13
                           delay buffers, arrives level with the partitions
                           after extraction.
Die-area goals             Met: 1,382,660 um^2 against 1,383,000 um^2 and
                           6,297,216 um^2 against 6,305,000 um^2 (runs
                           ``north-pg-signoff-5`` and ``north-top-signoff-5``).
                           The partition stands at the goal's 292 rows, so a
                           taller partition needs a new goal.
Spine coupling             Not extracted, as in release 1.0 (Implementation
                           Report, section 8).
Density, extra rules       Density was not checked at either level, and the
                           kit's extra DRC rules were left out at the top, as
                           the sign-off allows above 10,000 cells.
=========================  ======================================================


10. Status clear (release 1.3)
==============================

Release 1.3 is release 1.2 with one packet more, ``CLEAR``, which clears
``st_error`` without a reset (Interface Specification, section 13). It is
built as a functional ECO on release 1.2's routed top (Channel
Specification, section 14.10), and is the default build: ``make`` rebuilds
release 1.2's database in ``build/north`` and writes release 1.3's top into
``build/north_eco``. Its sign-off levels are ``pathgroup_north``, release
1.2's partition unchanged, and ``londrina_north_eco``. ``make RELEASE=1.2``
still builds release 1.2 alone, and sections 9.1 to 9.7 hold for release 1.3
but for this section.

10.1 CLEAR for the firmware
---------------------------

The firmware clears the sticky error with a two-byte packet: a header with
type 0x8 and any path (0x80 to 0x8F), then one payload byte with bit 0 set.
``st_error`` reads 0 from six cycles after the payload byte is at the pins,
unless an error is set in that cycle. Every error revealed after the
payload byte is kept, and every decoder error revealed before it is
cleared. A payload byte with bit 0 clear does nothing. While the input is
lost, ``st_error`` stays 1 through any ``CLEAR`` until reset, because the
resampler then reports an underrun in every cycle. So a test set that has
read ``st_error`` as 1 sends ``CLEAR``, reads ``st_error`` again after at
least six cycles, and resets the channel only if it is still 1 with the
input lost.

A release 1.2 channel takes type 0x8 as an unknown type and sets
``st_error`` for it, so firmware that serves both releases sends ``CLEAR``
only to release 1.3.

10.2 What changed in the views
------------------------------

The ports, their edges and order, the pins, the outline, the partitions'
placement and the clock tree are those of release 1.2, as the sign-off's
frozen check holds them. The top's GDS, netlists, extraction and
constraints by mode and corner are rebuilt. ``MANIFEST.txt`` compares every
file with release 1.2's hand-off by SHA-256 (run ``eco-handoff-1``). The
partition's GDS, abstract, timing views and netlists and the macro's views
are equal. The partition is signed off again in release 1.3's build, so its
three SPEF files differ from release 1.2's in the extraction's date line
alone, and its six constraint files in the header line that names the run.
The views of the top that change are given in the next table.

==========================  ==================================================
View                        Change
==========================  ==================================================
GDS of the top              22 cells added and 10 removed in the north region
                            and the bottom row, and one net more in the
                            TopMetal1 corridor over the partitions.
Netlists of the top         The same cells, the two new registers and their
                            place in scan chain 2, which grows from 3,037 to
                            3,039 flops.
SPEF of the top             Extracted again by the sign-off.
SDC                         The constraint files are release 1.2's. The
                            hand-off copies are written again with the
                            reference clock pin of each mode and corner.
==========================  ==================================================

The hand-off has no abstract or timing view of the top itself, as in
release 1.2, so the chip level times the channel flat from its netlists and
extraction, as section 7.2 does for the hops.

11. Low-power release (1.4)
===========================

Release 1.4 is release 1.3 built again from its own RTL with clock gates on
the register banks that load in few cycles and with the delay lines' reads
idle while their path is disabled (Channel Specification, section 15). It is
the default build, in ``build/lp``, with the sign-off levels
``pathgroup_lp`` and ``londrina_lp``, and ``make RELEASE=1.3`` builds
release 1.3 as before. Sections 9 and 10 hold for release 1.4 but for this
section.

11.1 Pins and function
----------------------

The ports of both levels, their edges, order and pins, the lanes and their
budgets are release 1.3's. Every output is release 1.3's in every cycle. The
one difference on a lane is that the broadcast lane's configuration fields
keep the last write's values between writes, where release 1.3 loaded them
with a ``CLEAR``'s bytes (Interface Specification, section 14). A partition
reads them only with ``cfg_valid``, so nothing at the chip level changes.

11.2 Power
----------

On the locked workload at 137.5 MHz and the typical corner, the channel
draws 148.00 mW with each partition copy counted at ``u_pg3``'s 27.00 mW
and the DAC macro at 24.0 mW, against release 1.3's 200.68 mW counted the
same way. The copies themselves draw 23.65 to 27.00 mW, depending on how
long the workload enables their paths. A path that the firmware leaves
disabled now costs little beyond its delay line's writes, so the channel's
power grows with the time for which paths are enabled. The workload enables
each path for only part of the run, and a channel with all eight paths
enabled throughout, which draws more than the workload's figure, was not
measured. The chip's power budget should therefore keep release 1.3's figure
for that case. The IR analysis of section 9.5 stands.

11.3 Views
----------

The partition's layout and its clock insertion change, so its abstract,
timing views, netlists and extraction are all new, and the top balances the
four partition clock pins against the new views. No hand-off of release 1.4
has been built yet, so the views of section 9.6 are release 1.3's.
