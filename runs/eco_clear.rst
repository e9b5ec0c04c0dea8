Status clear ECO on release 1.2's top
=====================================

Release 1.3 adds the ``CLEAR`` packet as a functional ECO on release 1.2's
routed top (Channel Specification, section 14.10). The ECO stage reads
release 1.2's database ``build/north/londrina/10_eco.odb``, as make rebuilds
it, and the netlist synthesized from the patched RTL, and writes
``build/north_eco/londrina``. The runs of this record were made in the
working tree, on release 1.2's database rebuilt from commit ``bc692eb``
(GDS equal by SHA-256 to the hand-off, ``55e2f9c0...``).

Patch
-----

The first comparison matched gates by structure, down to registers and
ports by name. Synthesis of the patched RTL restructured logic that the
patch does not touch, so 12,905 gates of the new netlist had no match and
most of the resampler's registers looked changed. The comparison now
simulates both netlists on the same 16,384 random values of the registers,
ports and macro outputs and calls a register changed when its next state
differs. The old netlist is the routed database's own (``final.v``), so every
gate that serves a new cone is in the layout. The first RTL patch also
rewrote the decoder's field multiplexer for the new type, which changed the
next state of all 47 lane field registers. The RTL now lets ``CLEAR`` take the
default branch with ``cfg_valid`` low, so the field registers keep their cones
(``scripts/eco_cones.py``, report ``reports/eco_patch.rpt``)::

    changed registers 5
      u_pkt_decoder.cfg_valid$_DFF_PN0_
      u_pkt_decoder.error_pulse$_DFF_PN0_
      u_pkt_decoder.in_packet$_DFFE_PN0P_
      u_pkt_decoder.parse_error_q$_DFF_PN0_
      u_status_output.st_error$_DFF_PN0_
    added registers   2
      u_pkt_decoder.clear_pulse$_DFF_PN0_
      u_status_source.lane_clear$_DFF_PN0_
    gates created     17

Stage runs
----------

The stage was run seven times in the working tree before its last form,
each from the same start and each overwriting the last, so the figures are
those that the runs printed. They are given in the next table, with the
flow's extracted slack. A figure that was not kept is marked n/k.

===============  =====  =======  ====  ===============  =========================================
Run              Added  Removed  Nets  Setup / hold     Finding
===============  =====  =======  ====  ===============  =========================================
``eco-stage-1``  n/a    n/a      n/a   n/a              Stopped in the dead-gate sweep, which met
                                                        a net that it had already destroyed
``eco-stage-2``  22     10       59    +0.514 / +0.144  Fanout 9 on two clock leaves, the new
                                                        register's reset net and ``_04500_``, 10
                                                        on ``packet_type[3]``; a repair on
                                                        placement estimates added two buffers
                                                        and upsized two cells for nothing
``eco-stage-3``  n/k    10       n/k   +0.507 / +0.144  Leaves with room and fanout buffers; one
                                                        buffer could not help a net already at 8
                                                        sinks, and the reset net stayed at 9
``eco-stage-4``  21     10       60    +0.490 / +0.144  Old sources with room chosen; the
                                                        registers landed 274 and 456 um from
                                                        their stage, because reset and scan
                                                        enable had to have room on the same flop
``eco-stage-5``  21     10       63    +0.503 / +0.144  Reset and scan enable from the nearest
                                                        nets with room; the sign-off read setup
                                                        +0.424 ns (run ``eco-top-dev-2``),
                                                        0.167 ns below release 1.2
``eco-stage-6``  35     10       77    +0.649 / +0.144  Old pins isolated where their slack fell
                                                        by 20 ps: 14 buffers, most on pins whose
                                                        worst path was a new one
``eco-stage-7``  22     10       64    +0.649 / +0.144  Isolated only below 1 ns: one buffer
===============  =====  =======  ====  ===============  =========================================

The loss in ``eco-stage-5`` was one new load on ``rebuffer1826``, the
inverted ``word_valid`` that the comparison chose as the nearest old net of
the function. It lies on the top's worst path, from ``word_valid`` to the
Farrow stage::

    3   51.5149    0.2888    0.3714    3.3205 v rebuffer1826/Y (sg13g2_inv_1)
    ...
                                        0.4238   slack (MET)

The repair now measures every old pin that the new gates load against its
slack before the ECO and gives the new loads a buffer of their own where the
pin lost more than 20 ps and stands under 1 ns. In ``eco-stage-7`` that was
only ``rebuffer1826/Y`` (0.321 ns lost, 0.503 ns left), and the top's worst
slack in the flow is release 1.2's +0.649 ns again.

Changes
-------

The last stage run changed the cells given in the next table, from its change
list ``reports/11_clear_changes.rpt``.

===============================================  =========================================
Cells                                            Role
===============================================  =========================================
``eco_clear__*`` (17)                            The new gates of the changed and new cones
``u_pkt_decoder.clear_pulse``,                   The new registers, on leaves
``u_status_source.lane_clear``                   ``clknet_leaf_129`` and ``clknet_leaf_137``
                                                 of the north region, both in chain 2
``clear_strip*`` (``sg13g2_buf_16``)             The clear net's driver at the corridor's
                                                 north end
``eco_clear_fanout*`` (``sg13g2_buf_2``)         ``packet_type[3]`` with three new loads
                                                 and its nearest old one
``eco_clear_isolate*`` (``sg13g2_buf_1``)        The new load of ``rebuffer1826/Y``
``_29888_``, ``_31327_`` to ``_31349_`` (10)     Removed, the old cones' dead gates
===============================================  =========================================

No start cell moved or changed size. The clear net climbs the corridor on
TopMetal1 at x = 820.16 and 822.44 um, four and five tracks west of the
clock spine at 831.56 um, and crosses to the bottom row's two gates of
``st_error``'s cone. In the slow corner it carries 0.66 pF with a slew of
0.27 ns at the driver, and the path from ``lane_clear`` to ``st_error`` has
+5.1 ns of setup and +0.34 ns of hold in the flow.

The pictures ``excerpts/eco_clear_strip.png`` and
``excerpts/eco_clear_north.png`` show the added cells in green and the clear
net in yellow, over the whole strip and over the north region.

Sign-off
--------

The sign-off of the last stage run's layout, with ``--record`` (run
``eco-top-signoff-1``, excerpt ``excerpts/londrina_north_eco_signoff.txt``),
ends::

    PASS  frozen       7 of 7 items passed, 154 s
            note: placement: frozen.except allows 10 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS londrina_north_eco: 31 passed; not applicable: rebuilt, faults, record

The project's own checks on it passed (run ``eco-checks-1``, excerpt
``excerpts/eco_clear_flat_timing.txt``): both routed floorplan checks, the
scan shift, the four-state reset simulation on the patched RTL, flat timing,
the DAC macro's check and the strict antenna check with 0 markers. The
figures before and after the ECO are given in the next table, release 1.2's
from its clean build (runs ``north-top-signoff-7`` and ``north-checks-6``).

=================================  =====================  =====================
Figure                             Release 1.2            ECO
=================================  =====================  =====================
Setup ``func`` slow / typ / fast   +0.591 / +2.318 /      +0.591 / +2.318 /
                                   +2.719 ns              +2.720 ns
Hold ``func`` slow / typ / fast    +0.414 / +0.241 /      +0.413 / +0.241 /
                                   +0.141 ns              +0.141 ns
Setup ``shift`` slow               +6.528 ns              +6.527 ns
Hold ``shift`` fast                +0.120 ns              +0.121 ns
Flat ``func``, setup / hold        +0.230 / +0.056 ns     +0.230 / +0.057 ns
Flat ``shift``, hold               +0.014 ns              +0.015 ns
DAC pins, setup / hold             +2.999 / +0.170 ns     +2.998 / +0.170 ns
Static IR drop                     0.94 %                 0.94 %
Utilization of the free area       50.2 %                 50.3 %
Cells placed                       19,099                 19,111
=================================  =====================  =====================

Not checked
-----------

The ECO's runs used release 1.2's database from the clean build of commit
``bc692eb`` rather than one rebuilt in this work tree. Make rebuilds it
from the same scripts, and the clean build of the release commit repeats
every step (record ``release_1_3.rst``). The partition's sign-off that the
top's levels check read here is release 1.2's run ``north-pg-signoff-7``.
The functional comparison finds changed registers by random simulation. The
sign-off then compares in two steps, and only the first is a full proof. Its
equivalence check proved the final netlist equal to the netlist synthesized
from the patched RTL at every output, every register's next state, clock and
reset (1,650 registers) and every macro input. Its RTL check proved that
netlist against the patched RTL for the outputs, clocks, resets, macro inputs
and 1,384 of the 1,652 registers' next states. The other 268 compare points
rest on 64 random runs of 20,000 cycles, which found no difference. They are
all products of the resampler's Farrow datapath (``cube``, ``square``, ``p1``
to ``p3`` and the ``a1`` to ``a3`` and ``term_1`` to ``term_3`` registers of
both Farrow units), which the ECO did not change and which release 1.2's
sign-off also left to random cycles (269 of 6,294 points, run
``north-top-signoff-7``). The decoder and status registers that the ECO
changed or added are among the proved points, so no change to them was
missed, but the statement holds for the patch only together with those
random cycles for the Farrow products.
