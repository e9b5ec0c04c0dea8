Power breakdown of release 1.3
==============================

Release 1.3 is measured by the sign-off's power check at the typical corner
(1.20 V, 25 C, typical extraction) on the locked workload (the bench's
``workload`` and ``ratio_half`` cases of the north cases, 11,869 cycles) with
``clk`` at the signed-off 7.272 ns. The check computes the power of every leaf
instance from the pin activity of the gate-level run, which has no cell
delays, so glitch power is left out. ``scripts/power_breakdown.py`` divides
that per-instance table of one level by unit and by kind, and does not compute
any power of its own. Its totals must equal the report's ``power_mw`` within
0.01 mW, or it stops with exit 1. The breakdown replaces the estimates of
where the power goes with measured figures, and gives the register banks whose
clock could be stopped.

Runs
----

The partition was measured on each copy by a run of the power check alone,
whose configuration differs from the level's in the measured instance only.
The top counts each partition copy at one copy's figure and the DAC macro at
its 24.0 mW. The runs are given in the next table.

======================  ===========================================  =======================  ======
Run                     Folder                                       Level, copy                  mW
======================  ===========================================  =======================  ======
``north-pg-signoff-5``  ``build/north/signoff/pathgroup``            ``pathgroup_north``,      37.01
                                                                     ``u_pg0``
``power-u-pg0-1``       ``build/north_eco/signoff/power_u_pg0``      the same, ``u_pg0``       37.01
``power-u-pg1-1``       ``build/north_eco/signoff/power_u_pg1``      the same, ``u_pg1``       37.30
``power-u-pg2-1``       ``build/north_eco/signoff/power_u_pg2``      the same, ``u_pg2``       37.18
``power-u-pg3-1``       ``build/north_eco/signoff/power_u_pg3``      the same, ``u_pg3``       39.50
``eco-top-signoff-1``   ``build/north_eco/signoff/londrina``         ``londrina_north_eco``,  190.73
                                                                     copies at 37.01 mW
``power-top-u-pg3-1``   ``build/north_eco/signoff/power_top_u_pg3``  the same, copies at      200.68
                                                                     39.50 mW
======================  ===========================================  =======================  ======

The copy runs and ``power-top-u-pg3-1`` ran the power check only, so their
verdict is ``SIGNOFF PARTIAL``. The power check in the report of
``power-u-pg3-1`` passed with these items::

    annotated   pass  100 % (at least 95), of 126257 pins
    total       pass  39.5 mW on the run test=workload,ratio_half,cases=north,
                      mode func, corner typ_1p20V_25C
    period/clk  pass  the workload test=workload,ratio_half,cases=north runs
                      clk at 7.272 ns, and the mode func signs it off at 7.272 ns
    note: activity comes from a run without cell delays, so glitch power is
          left out

``power-top-u-pg3-1`` reads ``total 200.7 mW`` with the same annotation of
69,103 pins, and its report counts 181.99 mW of macros, which is four copies
at 39.496 mW and the DAC macro at 24.000 mW. Without the copies the top draws
42.70 mW in both top runs, of which 18.70 mW is its own logic and clock.

``power-u-pg0-1`` repeats ``north-pg-signoff-5`` exactly, in the report and
in every line of the breakdown. The copies differ by up to 2.49 mW, as the
next table shows in the sign-off's own groups. The partition's figure is therefore taken from ``u_pg3``.

==========  ======  =====  ==========  =============  =====
Copy        Total   Clock  Sequential  Combinational  Macro
==========  ======  =====  ==========  =============  =====
``u_pg0``   37.01   3.91   10.21       5.99           16.90
``u_pg1``   37.30   3.97   10.16       6.36           16.82
``u_pg2``   37.18   3.92   10.15       6.27           16.84
``u_pg3``   39.50   4.29   11.00       7.41           16.80
==========  ======  =====  ==========  =============  =====

Method
------

The script reads the run's ``power/instances.tsv``, ``report.json``,
``activity/activity.tcl`` (the pin activities that the power was computed
with), ``power/ports.sdc`` (port loads) and ``parasitics/typ_1p20V_25C.spef``,
the level's routed netlist (``build/north/pathgroup/final.v`` for the
partition, ``build/north_eco/londrina/final.v`` for the top), the kit's
typical standard-cell Liberty and the macro Liberty files of the run. Each
instance of the power table must be in the netlist with the same cell, and
each file must parse line by line. A missing file, an unparsed line or a total
that does not add up stops it with a message and exit 1. With the power table
cut short in the middle of a line it stopped on that line (``total is not the
sum of its parts``), and cut at a line end it stopped on the 41,566 netlist
instances that had no power.

A cell belongs to the unit that its instance name gives. The clock tree is
found by structure, as every buffer, inverter and clock-gate clock pin reached
from ``clk`` before a register or macro clock pin. Cells that the flow named
(``_12345_``, ``rebuffer*``, ``hold*``, ``fanout*`` and the like) follow their
output forward through unnamed combinational cells to the first named cells
and ports, and take the unit of most of them. Where the forward walk finds
nothing they follow their inputs backward the same way. In the partition, a
cell on a lane port or on a register-free path from a lane input to a lane
output belongs to lanes and feedthroughs. At the top, the broadcast register is
every register that drives ``u_pg3``'s ``bc_in`` pins through buffers. It is
81 flops, the decoder's ``cfg_*`` fields (48) and the resampler's output
register (``out_valid``, ``u_farrow_i.y``, ``u_farrow_q.y``). The partition
copies and the DAC macro are rows of their own. The top's power table gives
each copy 0 W, so each counts at the partition figure of the top run's
``[[macro]]`` report (its ``report.json`` among the inputs), and the script
checks that the report's total less its own instances is exactly four times
that figure.

The kinds are SRAM, clock tree, register and combinational for the internal
and leakage power of the SRAM macros, the clock tree's cells, the other
sequential cells and the rest. The switching power of every cell is shared
among its output nets by toggle rate times capacitance, and on each net
between wires (the net's capacitance in the SPEF, coupling included) and pin
load (the Liberty capacitance of its input pins and the port load of
``ports.sdc``). Pin load is a kind of its own. The script also sums the
instances into the sign-off's groups, and its clock, sequential, combinational
and macro sums equal the report's to 0.001 mW at both levels.

The next table gives how many cells each rule attributed and their power, for
``power-u-pg3-1`` and ``power-top-u-pg3-1``.

================  ==========  ==========  ==========  ==========
Rule              Partition   Partition   Top cells   Top mW
                  cells       mW
================  ==========  ==========  ==========  ==========
name              3,337       27.800      1,569       9.978
clock structure   459         4.286       286         4.043
lane source                               81          0.546
lane port buffer  1,007       0.502
feedthrough       623         0.476
forward           31,422      6.431       16,933      4.068
backward          10          0.002       37          0.063
hard block                                5           181.986
physical          44,697      0.000       25,572      0.000
none              10          0.000       205         0.000
================  ==========  ==========  ==========  ==========

The physical cells are fill with no pins and no power. The cells that no
rule placed draw less than 0.0001 mW together. In the partition they are the
10 antenna diodes on the scan and test-mode ports. At the top they are 199
tie cells (196 on ``u_pg0``'s constant inputs and the two of the lock-up
latches among them), the four scan-out port buffers and two test-mode buffers
that drive only partition pins. Where the forward or backward walk found two
units equally often, the first in the tables below was taken (58 cells in the
partition, 46 at the top).

Partition
---------

The partition's power by unit is given in the next table for each copy.

=========================  =====  =====  =====  =====  =======
Unit                       u_pg0  u_pg1  u_pg2  u_pg3  u_pg3 %
=========================  =====  =====  =====  =====  =======
delay lines                17.76  17.76  17.76  17.76     45.0
upsampler                   5.74   5.60   5.63   5.54     14.0
interpolator                3.90   4.23   3.99   5.71     14.5
complex multipliers         3.90   3.87   3.88   4.09     10.3
path registers and decode   0.48   0.46   0.48   0.47      1.2
lanes and feedthroughs      1.26   1.37   1.48   1.61      4.1
reset and status            0.05   0.05   0.05   0.05      0.1
clock tree                  3.91   3.97   3.92   4.29     10.9
not placed                  0.00   0.00   0.00   0.00      0.0
total                      37.01  37.30  37.18  39.50    100.0
=========================  =====  =====  =====  =====  =======

``u_pg3`` draws 2.49 mW more than ``u_pg0``. Of that, 1.81 mW is the
interpolator, which runs behind its path's clock gate (Channel Specification,
section 8.4). The workload enables the paths of ``u_pg3`` for 27 % and 34 % of
the run and those of ``u_pg0`` for 17 % (the duty of the ``enable`` registers
in the activity). The clock tree adds 0.37 mW, the complex multipliers
0.18 mW and the lanes 0.34 mW, most of which is the three live result slots
that ``u_pg3`` passes through. The upsampler draws 0.20 mW less.

The same copies by kind are given in the next table.

=============  =====  =====  =====  =====  =======
Kind           u_pg0  u_pg1  u_pg2  u_pg3  u_pg3 %
=============  =====  =====  =====  =====  =======
SRAM           16.87  16.79  16.81  16.78     42.5
clock tree      1.73   1.76   1.74   1.90      4.8
register        9.91   9.86   9.86  10.61     26.9
combinational   1.84   1.96   1.92   2.32      5.9
wires           3.13   3.24   3.24   3.66      9.3
pin load        3.52   3.69   3.61   4.24     10.7
total          37.01  37.30  37.18  39.50    100.0
=============  =====  =====  =====  =====  =======

The matrix of units and kinds of ``u_pg3`` is given in the next table, in mW.

=========================  =====  ==========  ========  =============  =====  ========  =====
Unit                        SRAM  clock tree  register  combinational  wires  pin load  total
=========================  =====  ==========  ========  =============  =====  ========  =====
delay lines                16.46        0.00      0.67           0.15   0.39      0.09  17.76
upsampler                   0.32        0.00      4.58           0.18   0.20      0.26   5.54
interpolator                0.00        0.00      2.35           1.04   0.88      1.44   5.71
complex multipliers         0.00        0.00      1.99           0.59   0.65      0.85   4.09
path registers and decode   0.00        0.00      0.46           0.00   0.01      0.00   0.47
lanes and feedthroughs      0.00        0.00      0.52           0.35   0.50      0.24   1.61
reset and status            0.00        0.00      0.05           0.00   0.00      0.00   0.05
clock tree                  0.00        1.90      0.00           0.00   1.03      1.35   4.29
not placed                  0.00        0.00      0.00           0.00   0.00      0.00   0.00
total                      16.78        1.90     10.61           2.32   3.66      4.24  39.50
=========================  =====  ==========  ========  =============  =====  ========  =====

The two delay-line macros draw 8.24 mW each on every copy. The coefficient
memory draws 0.17 to 0.29 mW and the trajectory memory 0.12 to 0.15 mW,
because the coefficient memory is enabled in only 6.6 % (``u_pg3``) to 12.8 %
(``u_pg0``) of the cycles of this workload. The clock tree with its nets is
4.29 mW on ``u_pg3``, and the 2,621 registers draw 11.00 mW in the sign-off's
sequential group, 2.51 mW of it in the 1,178 registers behind the two path
gates.

Top
---

The top's power by unit is given in the next table, with the copies at
37.01 mW (``eco-top-signoff-1``) and at 39.50 mW (``power-top-u-pg3-1``).

====================  =================  =====  =================  =====
Unit                  eco-top-signoff-1      %  power-top-u-pg3-1      %
====================  =================  =====  =================  =====
decoder                            0.52    0.3               0.52    0.3
resampler                         10.15    5.3              10.15    5.1
path sum                           0.87    0.5               0.87    0.4
result lane register               1.63    0.9               1.63    0.8
link                               0.72    0.4               0.72    0.4
broadcast register                 0.72    0.4               0.72    0.4
status                             0.05    0.0               0.05    0.0
clock tree                         4.04    2.1               4.04    2.0
partitions                       148.03   77.6             157.99   78.7
DAC macro                         24.00   12.6              24.00   12.0
not placed                         0.00    0.0               0.00    0.0
total                            190.73  100.0             200.68  100.0
====================  =================  =====  =================  =====

The status unit includes the top's reset register ``u_rst_sync``. The same
runs by kind are given in the next table.

================  =================  =====  =================  =====
Kind              eco-top-signoff-1      %  power-top-u-pg3-1      %
================  =================  =====  =================  =====
partition copies             148.03   77.6             157.99   78.7
DAC macro                     24.00   12.6              24.00   12.0
clock tree                     1.80    0.9               1.80    0.9
register                      10.06    5.3              10.06    5.0
combinational                  1.29    0.7               1.29    0.6
wires                          2.37    1.2               2.37    1.2
pin load                       3.18    1.7               3.18    1.6
total                        190.73  100.0             200.68  100.0
================  =================  =====  =================  =====

The matrix of ``power-top-u-pg3-1`` is given in the next table, in mW.

====================  ================  =========  ==========  ========  =============  =====  ========  ======
Unit                  partition copies  DAC macro  clock tree  register  combinational  wires  pin load   total
====================  ================  =========  ==========  ========  =============  =====  ========  ======
decoder                           0.00       0.00        0.00      0.48           0.01   0.01      0.02    0.52
resampler                         0.00       0.00        0.00      6.19           1.14   1.22      1.60   10.15
path sum                          0.00       0.00        0.00      0.70           0.05   0.06      0.06    0.87
result lane register              0.00       0.00        0.00      1.60           0.00   0.01      0.02    1.63
link                              0.00       0.00        0.00      0.54           0.02   0.08      0.07    0.72
broadcast register                0.00       0.00        0.00      0.50           0.07   0.06      0.09    0.72
status                            0.00       0.00        0.00      0.05           0.00   0.00      0.00    0.05
clock tree                        0.00       0.00        1.80      0.00           0.00   0.92      1.32    4.04
partitions                      157.99       0.00        0.00      0.00           0.00   0.00      0.00  157.99
DAC macro                         0.00      24.00        0.00      0.00           0.00   0.00      0.00   24.00
not placed                        0.00       0.00        0.00      0.00           0.00   0.00      0.00    0.00
total                           157.99      24.00        1.80     10.06           1.29   2.37      3.18  200.68
====================  ================  =========  ==========  ========  =============  =====  ========  ======

Register banks
--------------

A bank is the registers of one name with their indices left out. It is listed
when it has at least 8 flops, every clock pin toggles in every cycle, and
every D pin toggles in under 10 % of the cycles, by the activity of the run.
The saving is the bank's internal power less 5 % for the gate. The clock pins
column is the switching power of the tree's nets that falls on the bank's
clock pins, which a gate at the bank also removes but the saving leaves out.
Enable marks banks that synthesis mapped with an enable, whose RTL has a load
condition. The partition's banks on ``u_pg3`` are given in the next table, in
mW.

=========================  =====================================  =====  ======  ===  =====  ======  ==========
Unit                       Bank                                   Flops  Enable  D %     mW  Saving  Clock pins
=========================  =====================================  =====  ======  ===  =====  ======  ==========
upsampler                  ``u_upsampler.held[*][*][*]``            512  yes     0.2  2.618   2.486       0.301
path registers and decode  ``g_path[*].step[*]``                     32  yes     0.0  0.184   0.175       0.019
path registers and decode  ``g_path[*].gain[*]``                     32  yes     0.0  0.182   0.172       0.019
upsampler                  ``u_upsampler.s4_acc_q[*]``               35  yes     1.9  0.181   0.171       0.021
lanes and feedthroughs     ``cfg_data[*]``                           32  no      7.0  0.181   0.166       0.019
upsampler                  ``u_upsampler.s4_acc_i[*]``               35  yes     1.8  0.181   0.170       0.021
upsampler                  ``u_upsampler.next_point[*][*]``          26  yes     0.3  0.147   0.140       0.015
delay lines                ``g_path[*].u_delay_line.written[*]``     16  yes     4.3  0.096   0.090       0.009
upsampler                  ``u_upsampler.issued[*][*]``              16  yes     0.2  0.093   0.088       0.009
upsampler                  ``u_upsampler.returned[*][*]``            16  yes     0.2  0.092   0.088       0.009
path registers and decode  ``g_path[*].delay[*]``                    16  yes     0.0  0.083   0.079       0.009
upsampler                  ``u_upsampler.point_q[*]``                16  no      1.9  0.082   0.077       0.009
upsampler                  ``u_upsampler.point_i[*]``                16  no      1.8  0.082   0.077       0.009
upsampler                  ``u_upsampler.s2_coef[*]``                16  no      2.8  0.078   0.073       0.009
with enable                                                         736               3.856   3.660       0.432
all                                                                 816               4.279   4.052       0.479
=========================  =====================================  =====  ======  ===  =====  ======  ==========

The test measures how often the data changes, not how often a bank loads. The
banks without an enable load in every cycle and pass only because their data
is quiet in this workload, so a gate on an existing condition saves nothing
there. ``cfg_data`` is the ``bc_in`` capture, which stays on the free clock
because its enable would come from a lane input. On ``u_pg0`` the same test
also lists the complex multipliers' products and results and the upsampler's
``s3_prod`` (1,200 flops in all). ``u_pg0``'s paths are disabled for 83 % of
the run, and while a path is disabled its multiplier registers load a zero in
every cycle and the MAC pipeline idles. The banks with an enable save
3.91 mW on ``u_pg0``, 3.74 mW on ``u_pg1``, 3.86 mW on ``u_pg2`` and 3.66 mW
on ``u_pg3``. The enable of ``s4_acc`` is the MAC pipeline's valid, which is
high in 3.8 % of the cycles on ``u_pg3``.

The top's banks are given in the next table, in mW. They are the same in both
top runs.

==================  ====================================  =====  ======  ===  =====  ======  ==========
Unit                Bank                                  Flops  Enable  D %     mW  Saving  Clock pins
==================  ====================================  =====  ======  ===  =====  ======  ==========
resampler           ``u_resampler.buffer[*][*]``            384  yes     2.2  1.857   1.745       0.225
resampler           ``u_resampler.u_farrow_q.term_3[*]``     30  no      8.1  0.201   0.184       0.018
resampler           ``u_resampler.u_farrow_i.term_2[*]``     30  no      7.9  0.201   0.186       0.018
resampler           ``u_resampler.u_farrow_i.term_3[*]``     30  no      8.1  0.201   0.184       0.018
resampler           ``u_resampler.u_farrow_i.term_1[*]``     30  no      8.1  0.196   0.182       0.018
resampler           ``u_resampler.u_farrow_q.term_2[*]``     30  no      8.3  0.196   0.182       0.018
resampler           ``u_resampler.u_farrow_q.term_1[*]``     30  no      8.5  0.195   0.181       0.018
resampler           ``u_resampler.step_ratio[*]``            31  no      0.0  0.182   0.173       0.018
decoder             ``u_pkt_decoder.ratio[*]``               31  yes     0.0  0.181   0.172       0.018
broadcast register  ``u_pkt_decoder.cfg_data[*]``            32  yes     7.0  0.181   0.169       0.019
with enable                                                 447               2.220   2.086       0.262
all                                                         658               3.592   3.358       0.386
==================  ====================================  =====  ======  ===  =====  ======  ==========

The Farrow terms load in every cycle, because the resampler emits a sample in
every cycle. ``step_ratio`` copies ``ratio`` in every cycle, so it can take
the ratio write as its enable, or be dropped, for another 0.17 mW.

Recovery and floor
------------------

A cut of 10 % of what is not the DAC macro needs 3.95 mW on ``u_pg3`` and
17.67 mW for the channel (200.68 mW less 24.0 mW). With every copy at its own
3.95 mW, the top's own logic must give 1.87 mW. The banks with an enable give
the figures of the next table, in mW.

=================  ======  ==============  ==========  =====
Level              Needed  Banks, saving   Clock pins  Both
=================  ======  ==============  ==========  =====
Partition          3.95    3.66            0.43        4.09
Top's own logic    1.87    2.09            0.26        2.35
Channel            17.67   16.73           1.99        18.72
=================  ======  ==============  ==========  =====

The top's banks reach their share by the saving alone, mostly the resampler's
elastic buffer. The partition's banks fall 0.29 mW short on ``u_pg3`` by the
saving alone, and reach it only with the switching power of their clock pins.
Of the partition's 3.66 mW, the trajectory registers ``held`` give 2.49 mW.
The clock buffers that a gate makes idle below it are not counted in either
column.

The floor of the partition is mostly the delay lines. Their macros draw
16.46 mW on every copy, because each line writes and reads in 99.7 % of the
cycles. The writes keep the line's history and are the function. The reads
are made whether or not the path is enabled, and a disabled path multiplies
by zero. The macro's typical Liberty gives 26.0 pJ per read, about 3.6 mW
per line at 137.5 MHz, so holding a disabled path's read port idle would save
about 5.0 mW on ``u_pg3`` (paths disabled in 73 % and 66 % of the run) and
6.0 mW on ``u_pg0``. This is an estimate from the Liberty and the duty of
``enable``, because the power table gives each macro one figure, and the first
product after an enabling write would need its read in time. The coefficient
and trajectory memories draw 0.32 mW together, so idle memory controls win
little there. The payload registers that load in every cycle with live data
are the rest of the floor: on ``u_pg3`` 51 banks, 627 flops and 4.20 mW
(the delay lines' read registers, the MAC pipeline's operands, the
``bc_i`` and ``bc_q`` capture and the complex multipliers), and at the top
89 banks, 1,000 flops and 6.98 mW, led by the result lane register (1.61 mW)
and the resampler's window (0.74 mW).

Not checked
-----------

The breakdown divides the sign-off's figures and computes no power, so it
inherits the check's limits: typical corner only, activity without glitches,
and the DAC macro at the 24.0 mW that its Liberty states. The split between
wires and pin load shares each cell's switching power by the capacitance of
the SPEF and the Liberty, and the attribution of unnamed cells by majority is
a convention. Those two columns, and the share of the 6.43 mW (partition) and
4.13 mW (top) that the forward and backward walks attributed, rest on these
conventions. The savings take a bank's whole
internal power as recovered, including what its D and Q toggles spend, and
do not include the gate's own clock pin or the tree's rebalance. The delay
lines' read estimate was not measured. The four copy runs and the top run at
39.50 mW ran the power check only, and their figures were not compared with a
whole sign-off run of the same configuration.

The script's excerpts are ``excerpts/power_breakdown_*.tsv``, one per run,
each with the run and netlist in its first line. A copy's breakdown is made
by::

    python3 scripts/power_breakdown.py build/north_eco/signoff/power_u_pg3 \
        --netlist build/north/pathgroup/final.v \
        --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        --run-name power-u-pg3-1 --tsv runs/excerpts/power_breakdown_power_u_pg3_1.tsv
