North partition: setup margin and extraction correlation
========================================================

The north partition signed off at +0.058 ns of setup (run
``north-pg-signoff-3``), while release 1.1's partition, with the same path
units, signed off at +0.311 ns (run ``dual-pg-signoff-7``). Flat timing's
worst path was the same partition path, and the lanes themselves kept 1.0 to
4.5 ns (run ``north-checks-2``), so the loss lay inside the partition. The
flow of run ``north-pg-route-5`` read +0.126 ns after the repair on global
routes, -0.299 ns after detailed routing and +0.182 ns after the routed ECO,
and the sign-off then read 0.124 ns less than the flow.

Worst paths
-----------

The 20 worst setup endpoints at sign-off all lie in the path units. The next
table gives each unit's worst endpoint in both partitions, from the
sign-off's slow corner in mode ``func``.

==============================  ==================  ==================
Unit                            Release 1.1         North, first pass
==============================  ==================  ==================
``g_path[].u_interp``           +0.422              +0.058
``g_path[].u_cmul``             +0.311              +0.076
``g_path[].u_delay_line``       +0.349              +0.129
``u_upsampler.held``            +0.515              +0.152
``u_upsampler.s4_acc_q``        +0.573              +0.408
==============================  ==================  ==================

The worst path runs from the upsampler's phase register at the bottom of the
partition to the operand registers of path 0's interpolator. Its nets are
long: a ``sg13g2_a22oi_1`` drives 44 fF with a 0.61 ns slew, and on the
delay line's path to the multiplier a ``sg13g2_buf_2`` drives 174 fF. The
north placer put path 0's interpolator at y = 355 to 748 um, above an
upsampler at y = 34 to 427 um, where release 1.1 had the two side by side,
and path 0's multiplier runs along the top edge at y = 1,013 to 1,089 um
toward the slot-0 result pins.

The feedthrough lanes keep to the east column, in stripes by pin order:
broadcast repeaters at x = 820 to 968 um, the link at 948 to 993 um and the
result lanes at 989 to 1,239 um. A result bit passes three to five cells (a
pair of ``sg13g2_inv_8``, a hold buffer and the port buffer), about 1,300
cells on 312 lanes. The global router's tightest box was in that column
(1,008 to 1,037 um, 590 to 619 um, 97 % of capacity), with Metal2 at 53 % and
Metal5 at 19 % of their tracks over the whole partition. No overflow was
left.

Correlation with the sign-off's extraction
------------------------------------------

The flow's timer, given the sign-off's own parasitics for the same layout,
read +0.057 ns at the worst endpoint against the sign-off's +0.058 ns, so the
timers agree and the whole difference lies in the parasitics. Two causes were
found:

* The sign-off times the slow corner at maximum RC, with 12 % more
  capacitance than the extraction rules give (``*C_UNIT 1.12 PF`` in its
  SPEF), and the fast corner at minimum RC (0.88). The flow read its own
  extraction at the rules' nominal values at both corners.
* The platform's wire script gives Via1 to Via4 2 ohm a cut and TopVia1
  0.4 ohm, a tenth of the technology LEF's values, and the value is written
  into the database, where the flow's extraction reads it. The sign-off
  extracts with the LEF's values.

``flow/pathgroup/correlate.tcl`` reads a routed stage, extracts it both ways
and writes the flow's slack at a list of endpoints, here the sign-off's
worst. On the layout of run ``north-pg-route-5`` the worst endpoint read as
follows.

====================================================  ===========
Parasitics at ``u_interp.operand_i[18]`` of path 0     Setup (ns)
====================================================  ===========
Flow as built: nominal capacitance, platform cuts     +0.212
LEF cuts, nominal capacitance                         +0.201
LEF cuts, slow corner at 1.12                         -0.008
Sign-off's own SPEF in the flow's timer               +0.057
Sign-off                                              +0.058
====================================================  ===========

The cuts are worth about 0.01 ns on this path, and the corner capacitance
0.21 ns. At the corner's scale the flow's extractor reads 2 to 5 % more
capacitance than the sign-off's, so the flow is then 0.01 to 0.11 ns
pessimistic across the 20 worst endpoints, where it had been 0.07 to 0.15 ns
optimistic.

Attempts
--------

Two runs were made, both from the floorplan, with the RTL and constraints
unchanged. The figures are the flow's own at each stage, with the slow
corner at the sign-off's scale from run ``north-pg-route-6`` on, and the
sign-off's slack and electrical checks (runs ``north-pg-slack-1`` and
``north-pg-slack-2``).

=====================  ===========  ===========  ===========  ===========
Figure                 route-5      route-6      route-7      Sign-off of
                                                              route-7
=====================  ===========  ===========  ===========  ===========
Rows                   289          289          292          292
Placed                 +0.118       +0.203       +0.202       n/a
Clock tree             +0.189       +0.171       +0.186       n/a
Global, first          +0.137       -0.401       +0.188       n/a
Global, repaired       +0.126       +0.205       +0.229       n/a
Routed                 -0.299       -0.125       -0.364       n/a
Routed ECO             +0.182       +0.209       +0.105       +0.232
Hold after ECO         +0.037       +0.056       +0.066       +0.068
Sign-off setup         +0.058       +0.248       +0.232       +0.232
Utilization, routed    54.7 %       55.7 %       53.7 %       53.7 %
=====================  ===========  ===========  ===========  ===========

Run ``north-pg-route-6`` scaled the estimates as well as the extractions:
the layer values of the platform script, given again for each corner with
their capacitance scaled. The layout tool then dropped its own estimate model
for those values, and the first global route read 0.54 ns worse. The repairs
on it bought +0.248 ns at sign-off but grew the routed cells to 55.7 % of the
rows, outside the band of 53 to 55 %, and 292 rows, the most that the
die-area goal allows, would still have left 55.1 %. That run also read the
fast corner at the slow corner's scale, by a fault of the first script, so
its hold repair saw slow wires (flow +0.056 ns, sign-off +0.039 ns).

Run ``north-pg-route-7`` keeps the tool's estimate model and scales only the
extractions: the routed ECO reads each corner at the sign-off's scale with
the LEF's cuts, and so do the partition's timing views. The outline takes
the 292 rows of the die-area goal's derivation (allowance 1.135 in the
floorplan's area equation, 1,244.16 x 1,111.32 um, 1,382,660 um2 against
1,383,000 um2). The ECO resized 60 cells, stopped where the tool priced
further slack above its area, and added 271 hold buffers. The sign-off read
+0.232 ns of setup and +0.068 ns of hold at 53.7 % of the rows, and its 20
worst endpoints read as follows (flow at the sign-off's scale, then as the
flow read them before).

==================================================  ========  ===========  ==========
Endpoint                                            Sign-off  Flow, scale  Flow, old
==================================================  ========  ===========  ==========
``g_path[0].u_cmul.prod_qi[31]``                    +0.232    +0.129       +0.303
``g_path[0].u_delay_line.delayed_i[2]``             +0.233    +0.219       +0.315
``g_path[0].u_cmul.prod_qi[30]``                    +0.236    +0.135       +0.308
``g_path[0].u_delay_line.delayed_i[6]``             +0.255    +0.246       +0.339
``g_path[0].u_delay_line.delayed_i[3]``             +0.266    +0.267       +0.354
``g_path[0].u_cmul.prod_qi[28]``                    +0.275    +0.171       +0.345
``u_upsampler.held[0][7][28]``                      +0.279    +0.266       +0.332
``u_upsampler.held[0][7][29]``                      +0.281    +0.261       +0.387
``g_path[0].u_cmul.prod_ii[30]``                    +0.284    +0.202       +0.323
``g_path[0].u_delay_line.delayed_i[12]``            +0.288    +0.289       +0.384
``u_upsampler.held[1][7][7]``                       +0.290    +0.287       +0.385
``g_path[0].u_delay_line.delayed_i[13]``            +0.306    +0.296       +0.385
``g_path[1].u_interp.power[15]``                    +0.306    +0.208       +0.379
``g_path[1].u_interp.product_i[33]``                +0.309    +0.240       +0.390
``g_path[0].u_interp.weight_i[13]``                 +0.311    +0.206       +0.376
``g_path[0].u_interp.product_i[33]``                +0.312    +0.219       +0.362
``g_path[0].u_cmul.prod_qi[29]``                    +0.313    +0.210       +0.384
``g_path[0].u_cmul.prod_qi[19]``                    +0.317    +0.209       +0.387
``g_path[1].u_interp.operand_i[17]``                +0.317    +0.237       +0.368
``g_path[0].u_cmul.prod_ii[26]``                    +0.318    +0.238       +0.360
==================================================  ========  ===========  ==========

Outcome
-------

The margin was lost to the flow's extraction, not to the lanes: the routed
repair aimed at +0.20 ns on figures that the sign-off read 0.12 to 0.15 ns
worse. With the corners and cuts of the sign-off, the partition's setup rose
from +0.058 to +0.232 ns, within 0.08 ns of release 1.1's, at a utilization
of 53.7 % and the outline of the die-area goal. The lane repeaters were not
fenced and the lanes were not moved to other layers, because no worst path
runs through the lanes and the east column had no overflow; the third attempt
was not needed. The build setting is ``RC_CORNERS=signoff``, given to the
north partition only, so the earlier releases keep their flow unchanged.

The flow's slow corner now reads up to 0.1 ns pessimistic on the multiplier
paths, which the ECO's margin of 0.20 ns does not allow for, so the ECO
stops short of its aim (+0.105 ns in the flow). The top's flow keeps the
platform's values: it signs off with +0.36 ns.
