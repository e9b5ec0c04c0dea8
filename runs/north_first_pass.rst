North derivative: trial synthesis and first full pass
=====================================================

The north derivative (``make PATHS=2 FLOORPLAN=north``, results in
``build/north``) passes every lane through the partitions without a register
and puts the top's logic in a bottom row and a north region beside the DAC
macro (specification, section 14). These runs took both of its levels from
the first synthesis to GDS and through sign-off, with the project's own checks
beside them.

Trial synthesis
---------------

Run ``north-trial`` synthesized both levels at the slow corner, the top
against the partition's early abstract. The counts are those of the
synthesis report, without blocks and macros.

==========================  ===========  ==========  ==========  =============
Level                       Release 1.1  North       Ceiling     Cell area
==========================  ===========  ==========  ==========  =============
``pathgroup``, each         31,103       31,210      34,000      401,873 um2
``londrina``, own cells     14,378       16,413      28,000      220,903 um2
==========================  ===========  ==========  ==========  =============

The partition drops 199 lane flops and gains the feedthrough buffers that
synthesis puts on every port-to-port lane (1,254 buffers against 1,228). The
top gains the link register (34 flops) and the result register ahead of
``path_sum`` (260 flops): 1,648 registers against 1,352. Both levels stand
under their ceilings.

Partition: the position decode
------------------------------

In the first synthesis the partition passed ``pg_id_in`` straight to the path
decode, as the plan allowed for a constant lane. With its lane budget of
4.80 ns, synthesis read the decode into the upsampler's issue registers at
-3.107 ns, and placement (run ``north-pg-place-1``) at -0.067 ns after
repair::

    Startpoint: pg_id_in[1] (input port clocked by clk)
    Endpoint: u_upsampler.g_traj_64.u_traj_mem.u_mem
       4.800    4.800 v input external delay

The position is registered once inside the partition for its decode, as in
release 1.1. Placement then came to +0.214 ns at 51.2% of the placeable area,
with the feedthrough arcs at about 0.72 ns of their 1.00 ns.

Partition: minimum delay on the feedthrough arcs
------------------------------------------------

The first budgets held every feedthrough arc between 0.15 and 1.00 ns. The
routed repair then put delay cells on the arcs to meet the minimum, and the
ECO left the broadcast arc short of its maximum (run ``north-pg-route-1``)::

    bc_in_cfg_data[11] (in)  ->  input6165  rebuffer7239/7240  hold11655  output6257
    -0.018   slack (VIOLATED)      bc_out_cfg_data[11] (out)

The downward lanes are launched on the north region's later clock and need no
minimum, so run ``north-pg-route-2`` kept it on the input link alone. That
put three delay cells on each link bit and left the link arc at +0.022 ns.
The link's hold is a matter of the whole lane, from the bottom row to the
north region, so run ``north-pg-route-3`` dropped the minimum there too and
left the lane's hold to the top's repair in front of the link register. The
budgets count from the mean clock arrival, and the derates apply to that
reference, so each arc is timed against about 0.13 ns less than its 1.00 ns.

==================  ==========  ==========  ==========  ==========  ==========  =====
Run                 placed      clock tree  global      routed      routed ECO  DRC
==================  ==========  ==========  ==========  ==========  ==========  =====
north-pg-route-1    +0.214      n/a         n/a         +0.129      -0.018      0
north-pg-route-2    +0.206      +0.090      +0.038      -0.232      +0.022      0
north-pg-route-3    +0.203      +0.069      +0.158      +0.070      +0.201      0
==================  ==========  ==========  ==========  ==========  ==========  =====

Setup slack in ns at the slow corner from the flow's own extraction; hold
after the ECO was +0.036, +0.041 and +0.067 ns.

Run ``north-pg-signoff-1`` failed LVS on 1,646 fill cells: a second make in
the same build folder had routed the partition again, which gave a route
database equal to the first, so the ECO stage did not run and ``final.def``
stayed the route stage's while the GDS was the ECO's. A new route now always
drops the ECO's stamp, at both levels (commit ``a743464``). Run
``north-pg-signoff-2``, on the partition of run ``north-pg-route-3``, gave
SIGNOFF PASS with 28 checks: setup +0.115 ns, hold +0.076 ns, 31,206 cells,
1,244.16 x 1,084.86 um (1,349,700 um2, 285 rows), 54.9% of the placeable
area routed (floorplan check PASS).

Top: outline
------------

The north region's height comes from the top's 50% (specification, section
14.5), with C the netlist's cell area times the 1.22 that release 1.1's top
grew from synthesis to routing. The first floorplan applied 1.22 on top of
the scan flops' growth, which counts scan twice, and gave a north region of
582.72 um at 4.03:1. Without it::

    outline     1244.16 x 4959.36 um (3.99:1), bottom row 11.34 um, north region 533.58 um
    free area   542518 um2, netlist cells 220903 um2 (40.7%), expected after repair 269502 um2 (49.7%)

Top: first route
----------------

Run ``north-top-route-1`` placed, clocked and routed the top on the partition
of run ``north-pg-route-3``. Placement read -2.372 ns: the reset from the
bottom row's register climbs 4.4 mm to the north region, which the placement
estimate puts on average metal (one buffer at 3.77 ns), and repair then
chains buffers to its 1,609 loads. The clock-tree stage routes the strip's
nets in the TopMetal1 corridor and repairs them:

==================  ==========  ==========  ==========  ==========  ==========  =====
Run                 placed      clock tree  global      routed      routed ECO  DRC
==================  ==========  ==========  ==========  ==========  ==========  =====
north-top-route-1   -2.372      +0.389      +0.723      +0.496      +0.496      0
==================  ==========  ==========  ==========  ==========  ==========  =====

Hold after the ECO was +0.132 ns. The clock arrived at the bottom row's
registers at 1.486 ns, at the partitions' registers at 1.521 ns (pin plus
insertion), at the north region's at 1.867 ns (0.35 ns late, within the
0.5 ns of the budgets) and at the macro's internal clock at 1.972 ns.

The one-hop lanes at global route, slack in ns at the slow corner for setup
and the fast corner for hold:

==========================================  ==========  ==========
Lane                                        Setup       Hold
==========================================  ==========  ==========
Link, pin register to link register         +2.396      +0.814
Broadcast, north region to ``u_pg0``        +3.700      +0.919
Broadcast, north region to ``u_pg3``        +5.263      +0.364
Result, ``u_pg0`` to ``u_result_register``  +1.864      +1.590
Result, ``u_pg3`` to ``u_result_register``  +4.084      +0.248
Status, north region to bottom row          +2.765      +1.165
==========================================  ==========  ==========

Run ``north-top-signoff-1`` failed three checks, and passed the other 27
(setup +0.421 ns, hold +0.127 ns, IR, DRC, LVS and the bench)::

    FAIL  clocks       9 of 10 items passed
        fail port_skew/func/slow_1p08V_125C/clk: 0.54011 ns (at most 0.5), u_link_rx.word_valid$_DFF_PN0_/CLK
             at 1.455, mean 1.995; 37 of 37 port registers over
    FAIL  constrained  17 of 19 items passed
        fail endpoints/func: 6 endpoints are unconstrained: u_pg1/pg_id_in[0], u_pg1/pg_id_in[1], ...
    FAIL  levels       0 of 1 items passed
        fail pathgroup: build/north/signoff/pathgroup/report.json says PASS, but changed since: rtl/north/pathgroup.sv

The north region holds nearly all of the top's registers, so the mean that
the port budgets count from is the north region's, and the bottom row's tree,
balanced to the partitions, stood 0.54 ns before it. The north build's
clock-tree stage now brings the bottom row to the north region's mean. A
feedthrough of the constant position has no launching register at the top,
which leaves ``pg_id_in`` of ``u_pg1`` to ``u_pg3`` untimed, so ``pg_id_out``
is registered again, as in release 1.1 (commit ``8c6543d``). The levels
check failed because that change was made while the run was going.

Second pass: position register, bottom row balance and outlines
---------------------------------------------------------------

Run ``north-pg-route-4`` (position registered) routed the partition at
+0.215 ns after the ECO, but the routed floorplan check failed on
utilization::

    utilization 55.2% of 898380 um2 of rows (495685 um2 of cells), routed band 53.0 to 55.0%
    FAIL utilization 55.2% outside the routed band 53.0 to 55.0%

Its synthesized cells with scan (442,075 um2) grew by 1.042 at placement and
1.121 after routing, against release 1.1's 1.042 and 1.088: the feedthrough
repeaters and the hold cells on the lanes are the difference. Its sign-off
was stopped. The north build now passes the partition an allowance of 1.12
and a placed target of 50.2%, which gives 289 rows (run
``north-pg-route-5``).

Run ``north-top-route-3`` on that partition balanced the bottom row to the
north region (2.098 ns against 2.129 ns, partitions 1.669 ns), but filled
only 49.0% of its free area, at the edge of the band: the north region had
been sized with release 1.1's growth of 1.22, where this top grew by 1.205.
Run ``north-top-route-4`` sized it with 1.205.

==================  ==========  ==========  ==========  ==========  ==========  =====  ===========
Run                 placed      clock tree  global      routed      routed ECO  DRC    utilization
==================  ==========  ==========  ==========  ==========  ==========  =====  ===========
north-pg-route-4    +0.215      +0.209      +0.250      -0.068      +0.215      0      55.2%
north-pg-route-5    +0.118      +0.189      +0.126      -0.299      +0.182      0      54.7%
north-top-route-2   n/a         +0.505      +0.621      +0.041      +0.256      0      n/a
north-top-route-3   n/a         +0.521      +0.668      +0.268      +0.268      0      49.0%
north-top-route-4   n/a         +0.367      +0.807      +0.468      +0.468      0      50.3%
==================  ==========  ==========  ==========  ==========  ==========  =====  ===========

Hold after the ECO: +0.067 and +0.037 ns at the partition, +0.109, +0.139
and +0.113 ns at the top. Run ``north-top-route-4`` measured the outline at
1,244.16 x 5,012.28 um (4.03:1), the north region at 526.02 um, and the clock
at 2.083 ns in the bottom row, 1.710 ns at the partitions' registers and
2.106 ns in the north region (0.40 ns late).

Sign-off and own checks
-----------------------

Run ``north-pg-signoff-3`` on the partition of run ``north-pg-route-5`` gave
SIGNOFF PASS with 28 checks: setup +0.058 ns, hold +0.059 ns, 31,370 cells
(29,899 without buffers and ties against the bound of 51,000), 1,368,600 um2,
IR 0.05%. Run ``north-top-signoff-2`` on the top of run ``north-top-route-4``
gave SIGNOFF PASS with 30 checks: setup +0.397 ns, hold +0.066 ns, IR 0.82%
(VDD) and 0.94% (VSS) with the macro's 20 mA, port skew 0.159 ns, latency 19
and 1000 samples per 1000 cycles.

The project's own checks on those layouts (run ``north-checks-1``) passed but
for flat timing, which read one hold miss in shift mode at the fast corner::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_link_rx.holdoff_count[0]$_DFFE_PN0P_
       0.804   reference: u_pg1/g_path[0].u_interp.window_i[4][0]$_DFFE_PN0P_/CLK
       0.924   capture clock, after the bottom row's 15 delay buffers
      -0.005   slack (VIOLATED)

Flat timing counts the port budgets from the partitions' registers, which are
the many, and the top's sign-off from the north region's, so a bottom row
balanced to the north region stood 0.12 ns after the flat reference. Run
``north-top-route-5`` brings the bottom row halfway between the partitions and
the north region (1.875 ns against 1.708 and 2.104 ns, 13 delay buffers):
setup +0.398 ns and hold +0.109 ns after the ECO, 50.6% of the free area.
Run ``north-top-signoff-3`` gave SIGNOFF PASS with 30 checks: setup
+0.360 ns, hold +0.105 ns, port skew 0.311 ns (limit 0.5 ns).

Run ``north-checks-2`` ran every own check on the layouts of runs
``north-pg-signoff-3`` and ``north-top-signoff-3``:

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
Partition floorplan         PASS, 54.7% of the placeable area, pin sides by lane
Top floorplan               PASS, 50.6% of the free area, bottom row 11.34 um, north
                            region 526.02 um, macro in R0 at the north-west corner
Four-state reset            PASS, 146 broadcast samples at ``u_pg0``, 77 macro words
Scan shift                  PASS, four chains of 3,037, 3,038, 3,036 and 3,016 flops
DAC macro                   PASS, straps with their cuts 260 and 274 mohm (share
                            300 mohm), 9.81 and 11.33 mV at the pins, at most 7.22 mA
                            per strap and 2.50 mA per cut
Flat timing                 PASS, setup +0.058 ns, hold +0.053 ns; DAC pins +3.176 and
                            +0.105 ns; partition clock pins 0.073 ns apart (slow)
Strict antenna              PASS, 0 markers in the partition and in the top
==========================  ===========================================================

The one-hop lanes in flat timing, setup and hold slack in ns in mode
``func``:

==========================================  =============  =============
Lane                                        Slow corner    Fast corner
==========================================  =============  =============
Broadcast, north region to ``u_pg0``        +1.671/+2.739  +5.006/+1.074
Broadcast, north region to ``u_pg3``        +4.499/+0.983  +6.109/+0.340
Result, ``u_pg0`` to ``u_result_register``  +1.012/+3.644  +4.690/+1.373
Result, ``u_pg3`` to ``u_result_register``  +3.728/+1.670  +5.707/+0.660
Link, pin register to link register         +2.127/+2.759  +5.168/+1.020
Status, north region to bottom row          +2.113/+3.794  +5.113/+1.306
==========================================  =============  =============

The broadcast reaches ``u_pg0`` 1.67 ns inside the period and the results
leave it 1.01 ns inside, so the strip's full length in one clock has margin.

Releases unchanged
------------------

A clone of commit ``83bd67a`` with an empty build folder built release 1.0
(``make gds-pathgroup views-pathgroup``, then ``make gds-londrina``, as
``make signoff`` does) and release 1.1 (the same with ``PATHS=2``) to GDS
(run ``release-gds-1``, 234 s and 397 s). Every GDS equals its hand-off's::

    c9a7371d81484d559bd394b8de6692a3bed0814f06bad371e2794c4831f5eee2  build/pathgroup/final.gds
    a1344d567d2b8c47295266065d53f713fc0e1810d83681a10de2165cf71ef1cd  build/londrina/final.gds
    cf2fdb39b805b2259d0da60cba10c41ea4654156499b0733af154049fbb84d7f  build/dual/pathgroup/final.gds
    86aad0d034477f889deb1799d9a14e20a2fed1e1a1356060ba26eccd494fdd95  build/dual/londrina/final.gds

A first attempt built both levels in one make: the top's synthesis then ran
before the partition's timing views existed, read no view of the partition,
and its GDS differed (``f6ae04be...``). Later commits change only the north
build's own scripts and documents.

Clean checkout
--------------

A clone of commit ``7fcb4e3`` with an empty build folder ran
``make PATHS=2 FLOORPLAN=north signoff`` once (runs ``north-pg-signoff-4``,
``north-top-signoff-4`` and ``north-checks-3``, 5,904 s). Both levels
gave SIGNOFF PASS with the record check (19 and 20 figures within 2% of
``signoff.csv``), both GDS are equal byte for byte to those of runs
``north-pg-signoff-3`` and ``north-top-signoff-3``, and every own check
passed with the same figures as run ``north-checks-2``::

    SIGNOFF PASS pathgroup_north: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS londrina_north: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check reads not applicable in a clone outside the project's working
tree; ``signoff lock`` passes in it.

Not run
-------

The north derivative has no die-area goals in its limits yet, and no release
run or hand-off.
