==========================
Londrina-CIP Design Review
==========================

1. Faults and fixes
===================

Before design work the plan was checked against the requirements by working
concrete cases through it (area and pin counts against the floorplan, timing
budgets across boundaries and corners, clock and power plans, and the
design's own hazards). Faults R1 to R12 came from that check, and S1 to S5
from a second check of the fixed plan. Each fault that could be shown is
listed in the next table with its failing case, its severity, the fix now in
the specification, and the testbench run or check that covers it. The run
names are those of the Channel Specification, section 12.

====  ========================================  ========  ========================================  ============================
ID    Failing case                              Severity  Fix or resolution                         Covered by
====  ========================================  ========  ========================================  ============================
R1    The path delay was counted in valid       serious   The resampler emits exactly one sample    ``workload`` (latency at
      samples. With a gapped resampled stream,            every cycle and the ratio is limited to   D = 0, 1, 127 and 254,
      D = 254 and two missing words took                  0.5 to 1.0, so samples and cycles are     r = 1), ``ratio_half``
      275 cycles against the bound of 274, and            the same downstream.                      (r = 0.5)
      taps updated every four cycles were not
      updated every four samples.
R2    At r = 0.5 with a word every cycle, one   serious   The input rate contract, the overrun and  ``ratio_half`` (no loss),
      word in two was lost, and just below                underrun outcomes and the legal ratio     ``ratio_half_full`` (drops
      r = 1 one word in about 40,000. The link            range are specified, and ratio writes     and flag as specified),
      has no backpressure.                                outside it are rejected.                  ``packets``
R3    A Horner step (a 16 x 16 multiply and an  serious   Estrin form with the powers of the        placed timing at the slow
      add, 5.0 to 6.8 ns) did not fit the                 fraction computed ahead, three Farrow     corner within 5 % of the
      6.0 ns of logic per stage with margin,              stages, 19 cycles plus D at every ratio.  period at both levels,
      and splitting the steps gave 22 to                                                            ``workload`` and
      23 cycles.                                                                                    ``ratio_half`` latency
                                                                                                    figure
R4    A 784.48 um SRAM, its halo and the        serious   Partition width from the widest macro,    CI floorplan check (macro
      300 um east column need 1,105 to                    its halo and the east column (1,125 um    column, halos, pin sides,
      1,125 um, against a 1,080 um partition.             at two paths), height from the 54 %       orientation), first
                                                          equation. At one path the 4:1 strip sets  partition placement
                                                          984 um.
R5    The planned outline gave 0.687 mm^2 of    serious   Full-width partitions, plain channels     utilization script on every
      free area for about 0.247 mm^2 of top               excluded like halos, a 315 um DAC row,    placement of the top
      cells, 36 % against 50 %.                           input region height from the area
                                                          equation. A conflict with routability
                                                          goes to the pending list, and the target
                                                          stays.
R6    Gating the whole fading datapath of a     serious   Only the fading arithmetic is gated.      ``path_enable``
      disabled path lost the configuration                Configuration registers, memory ports
      writes after reset without a flag, and a            and the sequencer run on the free clock,
      path disabled in mid-traffic kept its               and a disabled path gives zero.
      frozen tap in the sum.
R7    (-24,576 - j24,576) squared gave 36,864   serious   Path results and resampler output         ``full_scale``
      after the shift and was stored as                   saturate to +-32,767, and the headroom
      -28,672, so +1.125 became -0.875. The               of every stage is specified.
      cubic overshoot reaches 1.25 of full
      scale.
R8    Re-reading eight trajectory samples per   serious   Each path holds its eight samples in      ``fading_max``, RTL
      upsampled point needed 16 reads in every            registers and reads one per 32 points.    assertion that the window is
      16-cycle frame, so a write pushed a read            Writes have priority and a deferred read  complete at every tap update
      into a taken slot and the interpolator              completes in the next cycle.
      ran dry.
R9    rst_n was planned with a synchronizer     minor     rst_n has the link's input delay, is      sign-off timing and crossing
      and a maximum delay, so it was never                registered once at each level and is      checks at both levels,
      timed against clk, although READY is the            timed by recovery and removal checks.     ``reset_mid``
      only asynchronous input.
R10   After reset a path enabled with D = 254   minor     A count of samples written since reset    sign-off gate-level runs
      read 254 unwritten delay-line words, and            zeroes the path until D + 1 samples are   from random memory contents,
      D = 255 read the address written in the             written, and a delay of 255 is rejected.  ``reset_mid`` (D = 254 after
      same cycle.                                                                                   reset), ``packets`` (DELAY
                                                                                                    255)
R11   The macro's straps were sized for         minor     Strap width at least L/43 um and at       project's electromigration
      electromigration (1.33 um), but 18 mV               least four TopVia2 cuts per rail, with    and IR check at the macro's
      over 20 mA allows 0.9 ohm, so a 1.64 um             the cuts' resistance counted in the same  supply pins
      strap reaches only 70 um.                           budget.
R12   The planned heights summed to 4,675 um,   minor     The height is given as the sum of its     CI floorplan check
      so a 4.4 mm strip left 25 um for a                  parts.
      300 um input region.
S1    A source that is not derived from the     serious   Fixed. The neighbor runs an identical     ``ratio_half``, ``changes``
      ratio cannot match a U2.30 setting                  accumulator and applies a ratio change    (ratio change in mid-stream)
      exactly. At 10/11 the best setting                  at the same step as the resampler.
      drifts by one sample every 86 s, so a
      small buffer overruns or underruns long
      after any simulation ends.
S2    The latency table gave the elastic        serious   Fixed. Lateness is bounded to one cycle,  ``workload``, ``ratio_half``
      buffer no cycles. At r = 0.5 a neighbor             the buffer's look-ahead and reserve are
      with normal jitter forced two cycles of             counted (DELTA = 6) for 19 cycles plus D
      reserve, 21 cycles plus D against 20,               at every ratio, and latency is also
      and the bench measured only at r = 1.               measured at r = 0.5 with late words.
S3    A path disabled at trajectory index 137   serious   Fixed. Enabling restarts the path from    ``path_enable``
      and re-enabled after a new trajectory               position 0 with its samples reloaded,
      from index 0 resumed its old position               and its first tap follows after a fixed
      and held samples for thousands of                   restart time.
      cycles.
S4    No configuration write set the fading     serious   Fixed. A STEP target (U0.16, reset 0,     ``fading_max``, ``changes``,
      step, so the trajectory sample rate was             values above one quarter rejected) is     ``packets`` (STEP above
      undefined and a fixed step would play a             added and the trajectory rate is stated.  0x4000)
      slow trajectory many times too fast.
S5    An asynchronous reset during a memory     serious   Fixed in the specification, with a        sign-off gate-level runs,
      access can disturb stored words, while              weakness listed. Memories are invalid     ``reset_mid`` (reload after
      RTL simulation shows them retained, so a            after every reset and must be reloaded    reset)
      user who skips a reload passes the bench            before a path is enabled. The bench
      and fails in silicon.                               cannot randomize the memories at each
                                                          reset, because a portable bench may not
                                                          reach inside the design. Sign-off's
                                                          gate-level runs from random memory
                                                          contents and the reload rule stand in,
                                                          which is a known weakness.
====  ========================================  ========  ========================================  ============================


2. Change of paths per partition
================================

The change from two paths per partition to one, after trial synthesis, was
reviewed in the same way. The faults found are listed in the next table, with
the same columns.

====  ========================================  ========  ========================================  ============================
ID    Failing case                              Severity  Fix or resolution                         Covered by
====  ========================================  ========  ========================================  ============================
A1    The input region's height rested on the   serious   Fixed. The row count now comes from the   top floorplan check, routing
      synthesized cell area plus 15 %, a best             cell area of the first routed top         of the top with no overflow
      case. The first routed top's own cells              (75 rows), and the region is at about
      were 19 % over synthesis, which left the            77 % local density.
      region denser than planned and its
      routing unshown.
A2    The list of wrappers had none for the     minor     Fixed in the specification. The RTL has   partition synthesis at
      256x32 trajectory macro that one path               ``sram_1p_256x32``.                       ``PATHS = 1``
      per partition uses.
A3    The rule that the tap magnitudes sum to   minor     Fixed. The sum of abs(t_I) + abs(t_Q)     ``full_scale``
      at most 1.0 let the tap (23170, -23170)             over the paths must be at most 32,765.
      on the sample (32752, 32752) drive the I
      product of ``cmul`` to 46,317, which
      saturates.
A4    The strip width of about 980 um was not   minor     Fixed. The width is 984 um (2,050         CI floorplan check
      a multiple of the 0.48 um site and                  sites), derived for 4:1.
      disagreed with the floorplan.
A5    The cell count was compared with the      minor     As-placed figures added (96,251 cells,    sign-off placed cell count
      requirements' total as synthesized,                 17 % over the total, runs                 at both levels
      while the requirements count it as                  ``pg-signoff-7``, ``top-signoff-7``).
      placed.
A6    The channel places 12 SRAMs against the   minor     Recorded. One path per partition gives    partition floorplan (macro
      requirements' 16, and the SRAMs have                12, which the size requirement allows.    column), sign-off hold at
      fast views at m55C only, against the                The fast corner uses the m55C SRAM        the fast corner
      m40C fast corner.                                   views.
====  ========================================  ========  ========================================  ============================


3. Change of the clock distribution
===================================

The clock spine was moved from the strip's side margins, with steps on
Metal5 along the channels and a branch of two delay gates for ``u_pg0``, into
a gap of the partitions' TopMetal1 grid straight over their clock pins. The
changed sections of the specification (clocks, floorplan and constraints)
were checked against the requirements in the same way, for hold and setup at
every hop and at the macro, at both corners and in both modes, and for scan
shift. The faults found are listed in the next table. The measured figures
come from run ``checks-7`` on the layouts of runs ``pg-signoff-7`` and
``top-signoff-7``.

====  ========================================  ========  ========================================  ============================
ID    Failing case                              Severity  Fix or resolution                         Covered by
====  ========================================  ========  ========================================  ============================
C1    The specification said the macro's pin    serious   Fixed in the specification, which gives   flat timing at the macro's
      is clocked 0.9 ns early, but the tree's             the lead at each corner (0.94 ns slow,    data pins, both corners and
      delay sets the lead and about halves at             0.39 ns fast). Hold at the data pins is   modes; sign-off hold
      the fast corner while the macro's 0.4 ns            +0.142 ns at the fast corner.
      hold does not. With a 0.2 ns lead the
      data pins miss hold unless the wire adds
      0.13 ns.
C2    The DAC row's registers are later than    serious   Measured. The DAC row is 0.31 ns (slow)   flat hop ``u_pg3/rs_out`` to
      ``u_pg3``'s by the lateness of its tree,            and 0.14 ns (fast) later than the         ``u_path_sum`` (hold
      which one partition budget with a                   partitions' registers. The hop holds      +0.234 ns fast, +0.741 ns
      minimum output delay of 0 cannot cover:             +0.234 ns at the fast corner, and         slow); sign-off hold and
      hold into ``path_sum`` and reset removal            removal is within the sign-off's hold     removal at the top
      in the DAC row fail at 0.9 ns of                    figure (+0.044 ns).
      lateness.
C3    The scan chains turn from ``u_pg3`` into  serious   Measured. The turn has lock-up latches    flat timing in ``shift`` at
      the DAC row, whose clock is later. A                (``scan_lockup_dac_*``) and the worst     the fast corner (worst hold
      lock-up latch on the late clock does not            shift-mode hold of both levels is         +0.064 ns)
      help, and at 0.9 ns of lateness hold                +0.064 ns, inside a partition.
      fails by about 0.3 ns.
C4    Budgets count from the mean arrival, so   minor     The 0.1 ns bound on the clock pins        flat timing of every hop
      two partitions that each pass with zero             stays, and every hop is timed flat. The   (worst hold +0.177 ns fast,
      slack and 0.1 ns of pin skew give                   pins are 0.028 ns (slow) and 0.021 ns     into ``u_pg0``)
      -0.05 ns flat.                                      (fast) apart.
C5    The drivers were said to sit 8 um below   minor     Fixed. They sit in the input region's     top floorplan check
      ``u_pg0``'s pin, which is inside the                top row under the pin.
      blocked channel.
C6    The spine runs 0.83 um over the           risk      Open. The top's extraction sees the       not covered; listed as a
      partitions' Metal5, whose wires the                 partition as its abstract. A coupling of  known weakness
      top's extraction does not see. At an                0.19 pF would slow the spine by about
      assumed dielectric constant of 3.9 this             0.04 ns, for the partitions and the DAC
      adds up to about 0.19 pF.                           row alike, against the input region.
====  ========================================  ========  ========================================  ============================



4. Dual-path derivative
=======================

The dual-path derivative (Channel Specification, section 13) changes the
architecture, so its sections were checked in the same way before its
layout, against the requirements and the specification alone. The findings
that could be shown are listed in the next table.

====  ========================================  ========  ========================================  ============================
ID    Failing case                              Severity  Fix or resolution                         Covered by
====  ========================================  ========  ========================================  ============================
D1    The 54 % partition, a strip of 3.9 to     serious   Open. Three outlines were worked through  top floorplan check on the
      4.1:1 and the top at 50 % of its free               (Channel Specification, section 13.4).    derivative: 44.6 % at first
      area cannot all hold. At W = 1,244.16 um            The input region is packed to 49 rows,    (run ``dual-checks-2``),
      the DAC row beside the macro is                     94 % of it cells, the densest that        48.8 % at 49 rows (run
      256,460 um^2 of free area, 56 % of the              routed and closed, and the top is at      ``dual-top-route-9``)
      456,000 um^2 that 50 % allows, and holds            48.8 %. 50 % needs the input region
      about 10,000 um^2 of cells. The input               full. The row stays open in the pending
      region at 50 % would carry 218,000 um^2             list.
      on 199,540 um^2 (109 %). 50 % with a
      routable input region needs
      W <= 1,001.6 um, which gives 6.1:1.
D2    The interface specification gave the      serious   The interface specification states the    bench at two paths
      one-path cycles only. The second sum                two-path widths and moves every relation  (latency figure, DAC word
      stage moves each relation at the macro's            at the macro's pins by one cycle; the     checks in every run)
      pins by one cycle, and the port widths              synchronized ready still gates the last
      double, so a bench written from it would            stage, so ``READY`` to ``VALID`` stays
      check the wrong cycles.                             three cycles.
D3    Both paths of a partition share the       serious   The interface specification states the    bench cases at two paths
      trajectory memory's one port. Enabled               rule: each path refills only in the       with both paths at the
      two cycles apart at the largest step,               other path's half of the frame, restart   largest step and one
      both paths get the same u_0 and advance             loads take free cycles, the lower path    restart time, and
      at the same update, and nothing stated              first, and a TRAJ write takes the port    trajectory packets during
      which read waits.                                   from both paths.                          both restarts
D4    The top's trial count rose by 6 cells,    minor     Counted from the derivative's own         run ``dual-trial``
      yet the second sum stage needs at least             synthesis: 14,437 cells with 1,352 flops
      72 flops (4,964 um^2).                              against 13,755 and 1,268 at one path.
                                                          The 14,431 of the one-path table was a
                                                          figure of an earlier RTL.
D5    The east column was given as 437 um;      minor     Corrected to 434.88 um inside the core.   CI floorplan check
      inside the core it is 434.88 um.
D6    The strip height of 5,043.18 um was not   minor     The input region takes the remainder, as  top floorplan check
      a whole number of rows.                             at one path: 226.14 um, strip
                                                          5,046.30 um (4.06:1).
D7    The macro's setup and hold working        minor     Corrected. The timing model checks setup  flat timing at the macro's
      counted the 0.9 ns insertion and the                and hold at ``CLK``, and the insertion    data pins at both corners
      tree's lead with opposite signs.                    serves only the tree builder, so the      (+3.400 ns setup, +0.142 ns
                                                          lead costs setup and helps hold: a        hold at one path, run
                                                          4.61 ns setup budget and a 0.06 ns hold   ``checks-7``)
                                                          need at the fast corner.
====  ========================================  ========  ========================================  ============================

The check found sound the keep-out area (435,302 um^2), the column height
(671.5 um of 1,099.98 um), the pin edges facing logic bands, 353 pin columns
in the east column, the 18 and 20 bit sums, the latency of 20 + D at every
ratio, the coefficient memory's 16 reads per frame, the spine (about 58 ohm,
a pin spread near 0.05 ns), the scan chains (about 3,150 flops, 126 us of
shift) and the macro's supply straps (5.4 mV at 20 mA). The top's share of
static IR over the longer strip was not estimated and is measured by the
sign-off run of the derivative.


5. North derivative
===================

The north derivative (Channel Specification, section 14) changes the
architecture, so its design was checked in the same way before its RTL,
against the requirements and the specification alone, by working cases
through its lanes, budgets, floorplan and power. The findings that could be
shown are listed in the next table.

====  ========================================  ========  ========================================  ============================
ID    Failing case                              Severity  Fix or resolution                         Covered by
====  ========================================  ========  ========================================  ============================
N1    The partition budgets of the Channel      serious   The north build has its own budgets       partition sign-off at
      Specification, section 11 (4.5 ns in and            (Channel Specification, section 14.6).    ``pathgroup_north`` with the
      out, minimum 0), assume registered                  Each feedthrough arc is held under        feedthrough budgets (run
      lanes. On the ``bc_in`` to ``bc_out``               1.00 ns, a lane input is budgeted at its  ``north-pg-signoff-3``), flat
      arc of ``u_pg2`` they add to 9.35 ns                latest arrival for setup and its          timing of both modes at both
      against 7.05 ns, on about 312                       earliest for hold, and hold on the hops   corners with the one-hop
      feedthrough arcs. A minimum of 0 at the             into the north region counts the north    lanes reported by name, and
      mean clock under-budgets hold into the              tree's lateness. Pin sides follow the     the floorplan check's pin
      north region, whose tree is late, and               lane directions (section 14.2).           sides (run
      the pin sides of the Interface                                                                ``north-checks-2``)
      Specification, section 2, put ``bc_in``
      on the wrong edge.
N2    The decoder and the resampler moved to    moderate  The status source register in the north   bench cases ``packets``,
      the north region, and the status lane               region takes the synchronized ready and   ``ratio_half_full`` and
      was launched only from the DAC                      the OR of the decoder's and the           ``underrun`` at the north
      synchronizer. A packet with ``rx_sop``              resampler's error pulses and launches     build, each checking the
      inside its payload was flagged in the               the lane, and the bottom row's status     cycle in which ``st_error``
      north region while ``st_error`` stayed              output register drives the pins (Channel  rises (run
      0.                                                  Specification, section 14.3).             ``north-top-signoff-3``)
N3    The macro's straps were sized for 18 mV   moderate  The share is split, about 6 mV for the    sign-off's IR check at
      at 20 mA, the top's whole 1.5 %, while              straps and their cuts (0.3 ohm per rail,  ``londrina_north`` and the
      their landing moves among the north                 a strap alone at least L/14 um wide) and  project's EM and IR check at
      region's logic, about twelve times the              12 mV for the grid beneath. The top's IR  the macro's supply pins
      current beside release 1.1's DAC row.               is run with the north region's activity   (runs ``north-top-signoff-3``
      6 mV at the landing and a strap of the              before its TopMetal2 pitch is fixed       and ``north-checks-2``)
      full share give 24 mV.                              (section 14.7).
N4    The partition was planned nine rows       minor     From the area equation of section 9.2 at  partition floorplan check at
      shorter, but it keeps its ``bc_in`` (81             54 % (section 14.5). The repeaters and    54 % at ``pathgroup_north``:
      flops) and slot-0 (65) registers, so                hold cells took the allowance to 1.12,    55.2 % with the allowance of
      only 199 lane flops go, and about 312               so the partition stays at release 1.1's   1.10 (run
      lanes gain repeaters of 5,000 to                    289 rows, 1,099.98 um.                    ``north-pg-route-4``), 54.7 %
      8,000 um^2.                                                                                   (run ``north-pg-route-5``)
N5    The top's cell area left out its new      minor     C is about 259,000 um^2 in the north      top floorplan check at 50 %
      lane registers. The input register of               region's equation, H_north about 516 um   at ``londrina_north``: 49.0 %
      ``path_sum`` (260 flops) and the link               and the strip about 4,960 um, 4.0:1       with the growth of 1.22 (run
      register (34) add about 19,000 um^2, so             (estimates). Measured: C 267,958 um^2,    ``north-top-route-3``), 50.3 %
      the north region at 50 % is about 516 um            H_north 526.02 um, 5,012.28 um, 4.03:1    with 1.205 (run
      tall, not 480 um.                                   (section 14.5).                           ``north-top-route-4``); the
                                                                                                    die-area goal joins at the
                                                                                                    north build's RTL freeze
====  ========================================  ========  ========================================  ============================

The check found sound the latency of 19 + D at every ratio, the north
region's area equation, the pin counts on the partition's edges (387 on the
top edge and 322 on the bottom edge, in the 434.88 um east column), the
one-hop lanes of 3.4 and 4.5 mm at about 2.2 ns against 7.05 ns, and the
spine's skew across one channel.


6. Status clear (release 1.3)
=============================

Release 1.3 adds the ``CLEAR`` packet as a functional ECO on release 1.2's
routed top (Channel Specification, section 14.10, and Interface
Specification, section 13). Its design was checked in the same way before
its RTL, by working the clear pulse, the status register's next state and
the ECO's repair rule through concrete cases. The findings that could be
shown are listed in the next table.

====  ========================================  ========  ========================================  ============================
ID    Failing case                              Severity  Fix or resolution                         Covered by
====  ========================================  ========  ========================================  ============================
E1    A clear while the input is lost was       minor     While the input is lost every output is   bench case ``clear_input_lost``:
      said to let ``st_error`` rise again.                zero-filled with an underrun, so the      ``st_error`` high in every
      The lane's error bit is 1 in every                  lane's error bit is 1 in every cycle      cycle after the loss, through
      cycle while the input is lost, so the               and ``st_error`` stays high without a     the ``CLEAR`` (run
      next state ``(1 and not clear) or 1``               break through any ``CLEAR`` (Interface    ``eco-top-signoff-1``)
      is 1 in every cycle, and a case written             Specification, section 13.3). No RTL
      to "rises again" would fail against                 change is needed in the resampler.
      correct RTL.
E2    The new flop's scan hops could miss       moderate  Each new register goes between two flops  ``londrina_north_eco`` hold in
      hold: stitched between flops of other               of one clock leaf, and the repair may     ``shift`` at the fast corner,
      leaves, a hop with a leaf 0.05 ns later             buffer the two new scan nets (Channel     flat hold in ``shift`` and
      than its source fails hold at the fast              Specification, section 14.10).            the scan shift simulation
      corner, and the repair rule allowed no                                                        through the longer chain (runs
      buffer outside the copied cones.                                                              ``eco-top-signoff-1`` and
                                                                                                    ``eco-checks-1``)
E3    If the clear pulse passed two registers   minor     The clear passes the same two registers   bench cases ``clear_decoder``
      more than a decoder error, a header                 as a decoder error and meets the status   (errors one cycle before and
      with an unknown type one cycle after the            register with an error found in the       after the last byte) and
      ``CLEAR`` would reach the status                    ``CLEAR``'s own last byte, and the error  ``clear_coef`` (a COEF error
      register before the clear and be erased.            wins (Interface Specification, section    in flight) (run
                                                          13.2).                                    ``eco-top-signoff-1``)
====  ========================================  ========  ========================================  ============================

The check found sound the setup of the clear net over about 4,435 um of
TopMetal1, its hold with the launch at the corridor's north end, its coupling
to the spine at one track's spacing, the clear path at 40 ns in ``shift``,
the frozen items with the added sinks listed, the area and IR drop of a few
cells, and a ``CLEAR`` with bit 0 clear, broken by ``rx_sop``, cut by reset
and in the first cycle after reset.


7. Power recovery (release 1.4)
===============================

Release 1.4 implements release 1.3 again from RTL with clock gates on its
idle register banks (Channel Specification, section 15, and Interface
Specification, section 14). Section 15 of the specification was checked
against the requirements in the same way before its RTL, by working cases
through it: its power figures against the kit's Liberty, the gates' enables
against the lane budgets, the gates in reset and in scan shift, the mutant
draws, and the rebuild of the earlier releases. The findings that could be
shown are listed in the next table.

====  ========================================  ========  ========================================  ============================
ID    Failing case                              Severity  Fix or resolution                         Covered by
====  ========================================  ========  ========================================  ============================
P1    With the gates and held registers         serious   Release 1.4 has its changed modules in    ``make RELEASE=1.3``, 1.2,
      written into the files that releases 1.0            ``rtl/lp`` and its stage settings in      1.1 and 1.0 from a clean
      to 1.2 build from, ``make RELEASE=1.3``             ``flow/lp``, starting from release 1.3's  clone, each GDS equal by
      fails where the ECO's patches no longer             RTL, and no file that builds releases     SHA-256 to its hand-off
      apply, release 1.2's routed top changes             1.0 to 1.3 changes in what it builds
      so that the ECO's frozen check fails,               (Channel Specification, section 15.1).
      and releases 1.0 and 1.1 lose their
      byte-identical GDS.
P2    The sign-off measured the partition on    moderate  The partition's power is measured on      sign-off power at
      ``u_pg0``, whose three incoming result              ``u_pg3`` from release 1.4 on, release    ``pathgroup_lp`` (on
      slots are constant, and the top counted             1.3's baseline is measured again there,   ``u_pg3``) and
      every copy at that figure. ``u_pg3``                the goals join at RTL freeze from that    ``londrina_lp``, per-copy
      passes 192 live result bits through                 baseline, and the power record gives      figures in the power record
      about 1,090 um each, about 0.2 x 42 pF x            every copy's own figure (sections 15.1,
      1.44 V^2 x 137.5 MHz = 1.7 mW more, so              15.2 and 15.10).
      the channel's figure was about 3.4 mW
      low and a goal met on ``u_pg0`` could be
      missed by ``u_pg3``.
P3    The coefficient memory serves 16 reads    moderate  The banks are chosen from the measured    power breakdown records of
      in every 16-cycle frame, about 1.95 mW              breakdown of release 1.3, the trajectory  releases 1.3 and 1.4
      per partition that no gate recovers, so             sample registers first, and no payload
      about 18.7 mW is recoverable and 10 % of            is held. The specification lists each
      the partition (3.7 mW) is 20 % of it.               bank with its measured power and
      The sample and result payloads are valid            compares the sum with 10 % of each level
      in every cycle of the workload, so                  (sections 15.2 and 15.3).
      holding them saves nothing, and the
      named partition banks (about 200 flops)
      save about 0.6 mW. The largest idle
      bank, the 512 trajectory sample
      registers, loaded once in 512 cycles at
      the largest step (about 1.5 mW of
      clock-pin power), was not named.
P4    Every gate is open during reset, so an    moderate  One two-sided property per gate (open     gate and held-register
      assertion that a gate opens only in                 exactly when its load condition holds,    properties on the RTL
      cycles in which its bank loads fires in             reset is asserted or ``scan_en`` is       (``make properties``), each
      the first reset cycle of every test, and            high) and one per held register, in       seen to fail with its gate
      read as "is clocked" it always holds.               files of their own, run on the RTL only.  forced open (``make
      Assertions on RTL names cannot elaborate            The scan shift simulation covers the      properties-bad``), the
      in the netlist runs. Mutants on a gate's            test-enable terms.
      reset and test-enable terms were not                Each bank that now holds in idle cycles   mutant draws of both levels,
      covered, and a gated bank that formerly             is named with the reason that nothing     the scan shift simulation;
      loaded every cycle is not equivalent to             reads it then (sections 15.7 and 15.11).  the sign-off's mutant runs
      the old one.                                                                                  bind no property (section
                                                                                                    15.11)
P5    A gate on the partition's ``bc_in``       moderate  The ``bc_in`` capture stays on the free   partition sign-off timing
      capture took ``bc_in_cfg_valid`` as its             clock, and the north region's broadcast   with the feedthrough
      enable, which reaches ``u_pg0`` after               register holds the 47 configuration       budgets, flat timing of both
      three feedthroughs and then had to meet             field bits between writes. Each gate is   levels
      setup at the gate's clock pin, about 1              a node of the clock tree with the
      ns ahead of the bank's (the gate's 0.63             buffers below it that its fanout needs
      to 0.83 ns into its bank at the slow                (sections 15.4, 15.5 and 15.8).
      corner, plus its setup). No budget of
      the Channel Specification, section 14.6,
      covers it.
P6    If the path registers' gate, ``enable``   minor     Every configuration gate hangs from the   bench case ``path_enable``
      included, hung below the gate of a                  free clock (section 15.4).                on release 1.4
      disabled path, the write that enables
      the path would never be clocked, and the
      path would stay off.
====  ========================================  ========  ========================================  ============================

The check found sound the goals' arithmetic, the delay lines' 33.45 pJ per
write and 26.01 pJ per read (16.3 mW per partition), a flop's clock energy of
10.5 to 11.1 fJ per edge, the leakage at the typical corner, which is
negligible, every gate open in ``shift`` through its test enable, the
latch-based gate with its asynchronously asserted reset term, and the
clock-gating hold.
