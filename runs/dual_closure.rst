Dual-path derivative: closure at its outline
============================================

These runs closed the derivative (``make PATHS=2``) after its first full
pass: the partition's setup margin, the top's outline against the 50 % target
and the die-area goals of both levels, which the limits gained at this point
(1,383,000 um^2 for ``pathgroup_dual`` and 6,245,000 um^2 for
``londrina_dual``).

Partition: the memory view that the flow read
---------------------------------------------

The first pass signed the partition off at +0.009 ns (run
``dual-pg-signoff-3``), on complex multiplies of path 1 that had +0.49 ns at
one path. The worst path ran from the delay line's read register at
x = 378 um, beside the upper delay-line macro, along the 130 um band above
that macro to the product register in the east column at x = 940 um, and its
drivers were the smallest of their kind::

    g_path[1].u_delay_line.delayed_i[2] -> g_path[1].u_cmul.prod_iq[30]   slack +0.0087
    _30751_/Y (sg13g2_nand2_1)   43.7 fF   slew 0.417   0.412 ns
    rebuffer2539/X (sg13g2_buf_1) 29.7 fF  slew 0.165   0.344 ns

The flow's repair aimed at +0.05 ns on its own extraction, which reads about
0.1 ns better than the sign-off's, so it left these paths alone. Run
``dual-pg-route-5`` raised the margin to 0.20 ns at the clock tree, on global
routes and in the routed ECO, whose own sizing rule was replaced by the timing
repair on routed parasitics. Setup got worse, not better, and the worst path
became the trajectory memory's read into the window registers::

    u_traj_mem/A_DOUT[7] -> u_upsampler.held[0][7][7]   slack -0.138 (flow)
    rebuffer763/X (sg13g2_buf_1)   0.177 pF   slew 1.119   0.860 ns
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0036] Found 64 capacitance violations.

The routed repair changed no cell on that path, with the fewest-cells setting,
with sizing alone and with area priced ten times lower alike. The 64
capacitance faults were the 64 read-data pins of the 256x64 macro. The flow
took that macro's views from the platform's copy, whose Liberty gives those
pins a limit of 6.4e-14 pF, while the kit's views, which the sign-off reads,
give 0.064 pF; the two files differ in that line alone. Every load broke
that limit, and the repairs took no move on paths whose first buffer loads
one of those pins, which is also where the first pass needed a sizing rule of
its own. Synthesis under the same limit gave 330 more cells, 84 of them
buffers.

All memory views now come from the kit. Run ``dual-pg-route-6`` synthesized
31,099 cells without the SRAMs (31,429 before, 876 buffers against 960), so the area equation
of the specification, section 13.3, gave 289 rows instead of 291, and every
stage gained about 0.4 ns.

==============================  ==========  ==========  ==========  ==========  ==========
Run                             placed      tree        global      routed      ECO
==============================  ==========  ==========  ==========  ==========  ==========
First pass                      -0.019      +0.097      +0.294      -0.066      +0.104
``dual-pg-route-5``             -0.019      -0.033      +0.234      -0.138      -0.138
``dual-pg-route-6``             +0.468      +0.428      +0.568      +0.409      +0.407
==============================  ==========  ==========  ==========  ==========  ==========

Setup slack in ns at the slow corner, from the flow's own extraction. The
first pass's figures are those of runs ``dual-pg-route-2`` and
``dual-pg-eco-1``; run ``dual-pg-route-5`` kept their placement.

The sign-off of that layout (run ``dual-pg-signoff-6``) reads +0.311 ns on
the same kind of multiply, so the 0.20 ns margin now covers the difference
between the two extractions with room to spare. The routed ECO stage remains
and found nothing to repair within its margin.

Top: the input region's density
-------------------------------

The top's 50 % target cannot hold with a routable input region at 4:1, as the
specification, section 13.4, derives. Input regions from 55 down to 48 rows
were placed and global-routed, the first four against the first pass's
partition (1,107.54 um tall) and the last three against the partition of run
``dual-pg-route-6``; the input region is the same at both heights. Each was
read at global route before it was routed.

=====================  ====  =========  ===========  ==========  ========  =======  ======
Run                    Rows  Density    Global       Tightest    Routed    ECO      U
=====================  ====  =========  ===========  ==========  ========  =======  ======
``dual-top-rows-55``   55    85 %       +0.707       103 %       --        --       46.8 %
``dual-top-rows-52``   52    89 %       +0.508       101 %       +0.127    --       47.6 %
``dual-top-rows-50``   50    95 %       +0.590       105 %       -0.076    --       49.6 %
``dual-top-rows-49``   49    96 %       +0.491       110 %       --        --       49.5 %
``dual-top-route-4``   50    93 %       +0.679       105 %       -0.155    +0.211   48.8 %
``dual-top-route-6``   49    94 %       +0.631       108 %       +0.130    +0.314   48.8 %
``dual-top-route-7``   48    97 %       +0.551       109 %       -0.128    -0.085   49.7 %
=====================  ====  =========  ===========  ==========  ========  =======  ======

Setup slack in ns at the slow corner from the flow. Density is the input
region's cells, C less 19,000 um^2 for the DAC row, over its area; tightest is the fullest global-route cell
against what detailed routing can fill; U is the top's cells over its free
area, from the design's area on global routes for the first four runs and
from the routed floorplan check for the others. No run overflowed.

At 50 rows the router lost 0.08 to 0.16 ns on Farrow nets that it detoured
past their global routes, with one weak driver each::

    _24400_/Y (sg13g2_o21ai_1)   0.049 pF   slew 0.765   0.683 ns
    _24524_/X (sg13g2_xor2_1)    0.086 pF   slew 1.131   1.210 ns

The top therefore got a routed ECO stage of its own (derivative only), the
timing repair on routed parasitics with a 0.20 ns margin. It mended 50 rows
(+0.211 ns), but one Metal2 spacing fault at ``u_pg3``'s ``scan_out[0]`` pin
stayed after the router's second pass and after a reroute of that net. At 48
rows the repair found no move that paid and the top missed by 0.085 ns, and
by 0.077 ns with area priced ten times lower (run ``dual-top-route-8``). At 49
rows the top routed with no fault, the ECO resized three cells and setup was
+0.314 ns; that is the derivative's outline, 1,244.16 x 4,978.26 um (4.00:1),
6,193,752 um^2 under the goal. Its utilization, 48.8 %, stays open.

Sign-off of the closed layouts
------------------------------

Runs ``dual-pg-signoff-6`` and ``dual-top-signoff-4`` signed off the closed
layouts with ``--record`` and both gave SIGNOFF PASS, with their die-area
goals. The project's own checks on them (run ``dual-checks-4``, flat timing
``dual-flat-4``) passed except the top's utilization.

==========================  ========================  ========================
Figure                      First pass                Closed
==========================  ========================  ========================
Partition setup, sign-off   +0.009 ns                 +0.311 ns
Top setup, sign-off         +0.169 ns                 +0.252 ns
Flat setup, hold            +0.010, +0.072 ns         +0.252, +0.093 ns
DAC pins setup, hold        +3.221, +0.117 ns         +3.198, +0.140 ns
Partition die area          1,377,957 um^2            1,368,551 um^2
Top die area                6,278,405 um^2            6,193,752 um^2
Top utilization             44.6 %                    48.8 %
Partition utilization       53.4 %                    53.5 %
Static IR, partition, top   0.06 %, 0.97 %            0.05 %, 0.97 %
==========================  ========================  ========================

The goals are at most 1,383,000 and 6,245,000 um^2. A clean
``make PATHS=2 signoff`` of the same inputs repeated these figures and both
GDS byte for byte (record ``release_1_1.rst``).
