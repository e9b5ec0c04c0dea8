Clock spine over the partitions
===============================

Run ``top-route-3`` clocked the four partitions from one spine that climbed
the strip on TopMetal1 in the east margin, which the partitions' abstract
left free, and stepped along each channel on Metal5 to the clock pins, which
sat 213 um further west. ``u_pg0``'s pin sat beside the spine driver and hung
on a branch of two delay gates. Flat timing on the sign-off's extraction
(``flat-timing-3``) put the partitions' clock pins 0.706 ns apart at the slow
corner and 0.217 ns apart at the fast corner, and left +0.007 ns of hold on the
status lane into ``u_pg0`` at the slow corner.

Diagnosis
---------

The routed spine (net ``clk_spine912``) had these segments. Resistance is the
kit's sheet resistance (0.103 ohm per square on Metal5 at 0.20 um, 0.021 ohm
per square on TopMetal1 at 1.64 um) times the squares.

==============================  =========  ==========  ============
Segment                         Layer      Length      Resistance
==============================  =========  ==========  ============
Driver up to the channel        Metal4     11 um       6 ohm
Channel under ``u_pg0``, east   Metal5     203 um      105 ohm
East margin, four partitions    TopMetal1  3,334 um    43 ohm
Step to ``u_pg1`` to ``u_pg3``  Metal5     3 x 214 um  110 ohm each
Step to the DAC row buffer      Metal5     532 um      274 ohm
==============================  =========  ==========  ============

The extracted net held 0.60 pF and 1,134 ohm in all (slow corner, with vias).
The driver, one ``sg13g2_buf_16``, gave a slew of 0.31 ns at its output and
0.46 ns at the upper partitions' pins (slow). Nearly all of the resistance was
in the 1.4 mm of thin Metal5 steps, not in the TopMetal1 trunk. Without the
delay gates ``u_pg0`` would have taken the clock at 0.44 ns (slow) and
0.16 ns (fast), against 0.58 ns and 0.27 ns at the partitions above, which
is why its result lane into ``u_pg1`` missed hold; the gates then made it the
latest partition by 0.7 ns. The margins held only four tracks because the
partition's abstract merged its TopMetal1 stripes and their via pads into one
obstruction over the whole partition.

Fix
---

* The partition's floorplan puts ``clk``, ``rst_n``, ``scan_en`` and
  ``test_mode`` in the middle of one gap of its TopMetal1 grid (x 702.60 to
  736.80 um), and its abstracts show TopMetal1 as the stripes as drawn.
* The top closes TopMetal1 over the partitions but for that gap. The spine
  climbs it straight from a driver under ``u_pg0``'s pin, drops onto each pin
  by a via stack in the channel, and ends at the DAC row's buffer straight
  above ``u_pg3``'s pin. The delay gates are gone.
* The reset, scan enable and test mode each get one driver under ``u_pg0``
  and one buffer at the gap's top for the DAC row. The first run of the new
  spine (``top-cts-4``) left these nets to repair, which gave every
  partition pin a buffer of its own. Nine nets then needed the gap's eight
  tracks, and global routing in the clock tree stage stopped (GRT-0116).
* A first abstract written as drawn on every layer (``top-route-4``) showed
  the partition's wires that meet its pins as obstructions, and the top's
  router left 61 spacing violations at ``u_pg3``'s top-edge pins. Only
  TopMetal1 is now written as drawn.

The new spine (``clk_spine883`` of ``top-route-5``) is 3,245 um of TopMetal1
and 48 um of Metal2 to Metal5 in its via stacks, about 41 ohm.

Results
-------

Flat timing with the sign-off's extraction, latest rise at each clock pin
(runs ``flat-timing-3`` before, ``flat-timing-4`` after).

=====================================  ===============  ===============
Figure                                 Before           After
=====================================  ===============  ===============
``u_pg0`` .. ``u_pg3`` pins, slow      0.577 to 1.283   0.484 to 0.499
Spread of the pins, slow               0.706 ns         0.015 ns
``u_pg0`` .. ``u_pg3`` pins, fast      0.263 to 0.480   0.191 to 0.202
Spread of the pins, fast               0.217 ns         0.011 ns
Worst hop hold, fast                   +0.055 ns        +0.212 ns
Worst hop hold, slow                   +0.007 ns        +0.487 ns
Flat setup, slow                       +0.367 ns        +0.426 ns
Flat hold, fast                        +0.055 ns        +0.064 ns
Macro data pins hold, fast             +0.123 ns        +0.082 ns
=====================================  ===============  ===============

The flat timing script now fails where the four pins differ by more than
0.1 ns. On the inputs of ``flat-timing-3`` it fails::

    partition clock pins 0.706 ns apart, over 0.1 ns (u_pg0 1.283, u_pg1 0.577, u_pg2 0.581, u_pg3 0.584)
    partition clock pins 0.217 ns apart, over 0.1 ns (u_pg0 0.480, u_pg1 0.263, u_pg2 0.267, u_pg3 0.269)

Not covered: the top's extraction sees the partition as its abstract, so the
coupling of the spine to the partitions' Metal5 below it is not extracted
(review row C6).
