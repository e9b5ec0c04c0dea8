==================================
Londrina-CIP Channel Specification
==================================

1. Function
===========

Londrina-CIP is one channel of a four-channel fading-channel emulator for
satellite and high-speed-rail test sets, built in IHP SG13G2 and clocked at
137.5 MHz (period 7.272 ns). Four identical channels sit side by side on the
chip. Every cycle the receive neighbor delivers one 34-bit word holding a
complex sample (12-bit I and Q), one byte of a configuration packet stream, a
packet-start flag and a valid bit.

The channel resamples the sample stream in time to emulate Doppler, passes it
through eight independently delayed and faded propagation paths, sums the
paths and drives the DAC serializer macro at the top edge with 14-bit I and
Q. Four partitions serve two paths each (``PATHS = 2``) and hold the 16 SRAMs
of the memory list (section 13.1). The top's logic stands in the north region
beside the macro, and every lane passes through the partitions without a
register, so each lane is one clock hop from end to end (section 14).
Throughput is one complex sample per cycle. Each path's complex tap is
interpolated from a coarse fading trajectory and is updated every four
samples.

The resampler emits exactly one sample every cycle, so samples and cycles are
the same thing downstream of it. The programmed path delay is therefore
absolute, and the latency from the input pins to the macro's data pins is a
fixed 19 cycles plus the path's programmed delay D at every ratio
(section 14.4).

Sections 2 to 12 specify release 1.0, on which the later releases are
built, and sections 13 to 15 give what each later release changes. In the
strip of releases 1.0 and 1.1 most of the top's logic stands in the input
region at the bottom edge and every partition registers the lanes that cross
it. The releases are compared in the next table, and ``make RELEASE=1.0`` or
``make RELEASE=1.1`` builds an earlier one.
Release 1.3 adds the CLEAR packet to release 1.2 as an ECO on its routed
top (section 14.10), and release 1.4, the default build, implements release
1.3 again from RTL for lower power (section 15). ``make RELEASE=1.3`` and
``make RELEASE=1.2`` build those releases.

=======  =====  ======================  ======================  =======  ========
Release  Paths  Arrangement             Sign-off levels         Latency  Sections
=======  =====  ======================  ======================  =======  ========
1.0      4      Strip, one path per     ``pathgroup``,          19 + D   2 to 12
                partition               ``londrina``
1.1      8      Strip, two paths per    ``pathgroup_dual``,     20 + D   13
                partition               ``londrina_dual``
1.2      8      North, two paths per    ``pathgroup_north``,    19 + D   14
                partition               ``londrina_north``
1.3      8      North, ECO on release   ``pathgroup_north``,    19 + D   14.10
                1.2                     ``londrina_north_eco``
1.4      8      North, clock gates on   ``pathgroup_lp``,       19 + D   15
                idle banks              ``londrina_lp``
=======  =====  ======================  ======================  =======  ========

The names in the next table are used by the sign-off limits and are kept in
the RTL, the constraints and the layout.

==============================  ===============================================
Item                            Name
==============================  ===============================================
Top level                       Module ``londrina``, sign-off level
                                ``londrina_north``
Partition                       Module ``pathgroup``, sign-off level
                                ``pathgroup_north``, instances ``u_pg0``
                                (bottom) to ``u_pg3`` (top)
DAC serializer black box        Cell ``dacser``, instance ``u_dac``
Clock (port and SDC clock)      ``clk``
Modes                           ``func`` (main), ``shift``
Reset                           ``rst_n``, active low
Paths per partition             Parameter ``PATHS``, built with 2
==============================  ===============================================


2. Units and data flow
======================

2.1 Top
-------

The top contains the following units, listed in data-flow order.

==================  ==========================================================
Unit                Function
==================  ==========================================================
``link_rx``         Registers the 34 input bits at the pins and drops words
                    in the reset window (section 7).
``pkt_decoder``     Parses the byte stream, writes the ratio register, issues
                    configuration writes onto the broadcast lane and flags
                    malformed packets.
``resampler``       Elastic input buffer of 16 words, U2.30 phase
                    accumulator, four-word window and cubic Lagrange Farrow
                    interpolator in Estrin form. One output every cycle.
``path_sum``        Adds the four path results from ``u_pg3``, rounds and
                    saturates to 14 bits and registers the macro's data pins.
``dac_if``          Two-flop synchronizer on the macro's ``READY``, gating of
                    ``VALID``, status lane source.
``status``          Sticky error register and the ``st_dac_ready`` register.
Wrappers            ``rst_sync``, ``sync2``, ``clock_gate``, ``sram_2p_256x32``,
                    ``sram_1p_256x32``, ``sram_1p_256x64``,
                    ``sram_1p_256x16``. Kit cells and macros are
                    instantiated only inside these. ``PATHS`` selects the
                    trajectory wrapper, ``sram_1p_256x32`` at one path per
                    partition and ``sram_1p_256x64`` at two.
==================  ==========================================================

2.2 Partition
-------------

Each of the four ``pathgroup`` instances serves ``PATHS`` paths. Path ``p`` of
the partition at position ``pg_id`` has the global index
``pg_id * PATHS + p``, which is ``pg_id`` as built. ``PATHS`` is set in one
place, the package ``londrina_pkg``, and no instance overrides it. Each
partition contains the following units.

==================  ==========================================================
Unit                Function
==================  ==========================================================
Lane registers      Broadcast, result, status and position lanes
                    (section 2.3).
Configuration       Per-path delay, gain, enable and step registers, write
                    decode for trajectory and coefficient memories, and the
                    coefficient-write check.
``delay_line``      Per path. Writes every broadcast sample and reads the
                    sample D samples older, D from 0 to 254.
``poly_upsampler``  Per path. x32 polyphase interpolation of the trajectory
                    (8 taps, 32 phases), on the partition's coefficient
                    memory and multiply-accumulate unit.
``cubic_interp``    Per path. Fading phase accumulator, cubic interpolation of
                    the upsampled trajectory and gain, giving a 16-bit complex
                    tap every four cycles.
``cmul``            Per path. Delayed sample times tap, rounded and saturated
                    to the 16-bit path result. Zero while the path is
                    disabled.
Slot sequencer      16-cycle frame that schedules the coefficient memory and
                    the multiply-accumulate unit (section 6.2).
==================  ==========================================================

2.3 Lanes
---------

All traffic between the levels is carried by registered lanes through the
partitions, so every top-level connection is one short hop across a channel.
The broadcast lane (resampled sample, sample valid and one configuration write)
enters ``u_pg0`` and climbs one register per partition. Each partition places
its own results in result slot 0 of ``rs_out`` and passes the three incoming
slots up, so ``u_pg3.rs_out`` holds all four paths. At ``path_sum``, result
slot ``s`` comes from partition ``3 - s``.

A path in partition k sees k + 1 broadcast hops and 3 - k result hops. Every
path therefore has the same latency, and one netlist with one set of
partition constraints serves all four placements. The status lane runs down
the same way and carries the synchronized DAC ready and the partitions' error
flags to the bottom edge. The position lane gives ``u_pg0`` the value 0, and
each partition passes its registered position plus one to the next.


3. Pipeline and latency
=======================

3.1 Resampler schedule
----------------------

Let c0 be the pin cycle of the first word accepted after reset. Output k
(k = 0, 1, 2 and so on) of the resampler then follows a fixed schedule that
does not depend on the ratio. The accumulator register holds (F_k, n_k) in
cycle c0 + 4 + k, and step k is taken in that cycle. The window is
pre-selected in c0 + 5 + k, the coefficient stage runs in c0 + 6 + k, the
product stage in c0 + 7 + k, and the sum, round and saturate stage in
c0 + 8 + k. Output k is in the top's broadcast register in cycle c0 + 9 + k and
in ``u_pg0``'s own input register in c0 + 10 + k. The broadcast sample valid
is 0 before output 0.

The coefficient stage of output 0 runs at DELTA = 6 cycles after c0. DELTA is
the look-ahead of two words at the lowest ratio (ceil(2 / 0.5) = 4), plus the
permitted lateness J = 1 of a word, plus the pin register. Because the start
is fixed, the latency is the same at every ratio and a later ratio change
cannot cause an underrun. The coefficient stage may take the newest window
word straight from the pin register, so a word at the pins in cycle t can be
window word x2 in the coefficient stage of cycle t + 1.

3.2 Latency
-----------

The latency is counted from the cycle t in which an input word is at the pins
to the cycle in which the first output with this word as x0 is at the macro's
data pins. Where that output's fraction is zero, it is the word itself scaled
by 16, which serves as a marker for measurement. The next table follows a
punctual word through a path in partition k with programmed delay D.

======================================================  ======  ======================
Stage                                                   Cycles  Held in cycle
======================================================  ======  ======================
Input word at the pins                                          t
Pin register in ``link_rx``                             1       t + 1
Look-ahead to window word x2, at r = 0.5 (2 at r = 1)   4
Lateness reserve J                                      1       coefficient stage
                                                                t + 6
Farrow coefficients, products, sum and saturate         3       top broadcast
                                                                register t + 9
Broadcast hops                                          k + 1   ``u_pgk.bc_in``
                                                                t + 10 + k
Delay line write, read and read register                3 + D   t + 13 + k + D
Complex multiply products, round into slot 0            2       ``rs_out`` slot 0
                                                                t + 15 + k + D
Result hops                                             3 - k   ``u_pg3.rs_out``
                                                                t + 18 + D
Sum, round, saturate, macro data register               1       macro pins
                                                                t + 19 + D
Total                                                   19 + D
======================================================  ======  ======================

The bound is 20 cycles plus D, so one cycle of margin remains at every ratio.
The dual-path derivative (section 6.4) registers two half sums ahead of the
rounding stage, which takes that cycle, so its total is 20 + D.
A word that arrives one cycle late (within the contract of section 4) sees
18 cycles plus D. At r = 1 the look-ahead needs only two of the four cycles,
and the elastic buffer holds the two extra words instead.

The Estrin form keeps every Farrow stage to one bare multiply or one sum,
because a Horner step (multiply and add in series) does not fit the period at
the slow corner. The powers of the fraction are computed ahead from the
accumulator in parallel stages between cycle c0 + 4 + k and the product stage.


4. Input rate contract
======================

The receive neighbor generates ``rx_valid`` from a U2.30 phase accumulator
identical to the resampler's, so the two sides never drift apart, however
long the stream runs. A source whose rate is not derived this way cannot be
matched exactly by any U2.30 ratio and will eventually overrun or underrun
the buffer.

The contract has the following rules.

* Word 0 is sent in cycle c0, at or after the first accepted cycle R0 + 4
  (section 7). The neighbor's 30-bit fraction F starts at 0 in c0.
* In every later cycle c0 + j the neighbor adds the ratio to F modulo 2^30. A
  carry out of bit 29 makes the next word due in that cycle. Word i is
  therefore due in the cycle in which the count of carries reaches i.
* A word may arrive up to J = 1 cycle after it is due, never before, in order
  and at most one per cycle.
* The neighbor's addition in cycle c uses the ratio of the last RATIO packet
  whose last byte it sent in a cycle before c. The resampler applies the same
  ratio to the same accumulator step (Interface Specification, section 6).

Under the contract the buffer never holds more than three words beyond the
accumulator's count n, against an overrun threshold of 15. The outcomes
outside the contract are listed in the next table, with received(X) the
number of words accepted at the pins in cycles up to X - 2, and n(X) the
accumulator count n_k of the step taken in cycle X.

=================  ===========================================================
Case               Outcome
=================  ===========================================================
Overrun            The sample of a valid word in the pin register in cycle
                   X with received(X) - n(X) >= 15 is dropped and not
                   counted, and ``st_error`` is set. Later words take the
                   dropped word's index, so the stream slips by one word.
                   Only the sample is lost. The word's configuration byte
                   is still decoded.
Underrun           A window word that has not been accepted by cycle
                   c0 + 5 + k reads as 0 for output k, and ``st_error`` is
                   set. The stream does not slip. A late word still lands at
                   its own index and is used by later outputs.
Input lost         From the first cycle X with received(X) - n(X) <= -32
                   until reset, samples are dropped and not counted, without
                   an overrun error. Every later output is zero-filled with
                   an underrun error, and no earlier output changes. The
                   configuration bytes are still decoded.
Early word         Accepted and counted. Harmless until it causes an overrun.
=================  ===========================================================

Window word xm of output 0 (index -1) reads as 0 without an error.


5. Arithmetic
=============

5.1 Operators
-------------

The datapath is defined bit-exactly by the following operators on integers,
where ``>>`` is an arithmetic shift. Rounding is half up and saturation is
symmetric, so -2^(b-1) is never produced.

.. code-block:: python

   def rnd(x, s):
       return (x + (1 << (s - 1))) >> s

   def sat(x, b):
       limit = (1 << (b - 1)) - 1
       return max(-limit, min(limit, x))

   def lagrange(xm, x0, x1, x2, f, s):
       # f is a U0.16 fraction, s the output shift
       a1 = 6 * x1 - 2 * xm - 3 * x0 - x2
       a2 = 3 * xm + 3 * x1 - 6 * x0
       a3 = x2 - xm + 3 * x0 - 3 * x1
       p1 = rnd(f * 10923, 16)
       q2 = rnd(f * f, 16)
       p2 = rnd(q2 * 10923, 16)
       q3 = rnd(q2 * f, 16)
       p3 = rnd(q3 * 10923, 16)
       return sat(rnd((x0 << 16) + a1 * p1 + a2 * p2 + a3 * p3, s), 16)

The constant 10923 is 2^16 / 6, rounded. ``lagrange`` interpolates between x0
and x1 through four equally spaced points, and returns x0 scaled by
2^(16 - s) when f is 0.

5.2 Resampler
-------------

The accumulator starts at n_0 = 0 and F_0 = 0. Step k gives
F_(k+1) = (F_k + r) mod 2^30 and n_(k+1) = n_k + carry, with r the ratio
register value of cycle c0 + 3 + k, one cycle before the step is taken. The window of output k
is xm = w[n_k - 1], x0 = w[n_k], x1 = w[n_k + 1] and x2 = w[n_k + 2], where
w[i] is accepted word i and w[-1] = 0. The fraction is mu_k = F_k >> 14, the
top 16 of its 30 bits. I and Q are computed separately as

  y_k = lagrange(xm, x0, x1, x2, mu_k, 12)

which scales the 12-bit input by 16 into a 16-bit output. At r = 1.0 the
fraction stays 0 and y_k = 16 * w[k] exactly.

5.3 Fading engine
-----------------

Each path reads its trajectory T (256 complex samples) and the partition's
coefficients h (256 values, phase ``ph`` at addresses ``ph * 8`` to
``ph * 8 + 7``). The upsampled point m (13 bits, index k = m[12:5] and
phase ph = m[4:0]) is, per component,

  u[m] = sat(rnd(sum over j = 0 to 7 of h[ph * 8 + j] * T[(k + j) mod 256], 14), 16)

The path position is P = (m, f), with a 16-bit fraction f. P_0 = 0 at the
restart, and P_(n+1) = P_n + s_n, with the carry from f into m and m taken
modulo 8192. Tap update n interpolates, per component,

  v_n = lagrange(u[m], u[m + 1], u[m + 2], u[m + 3], f, 16)

with indices modulo 8192, and scales it by the gain,

  tap_n = sat(rnd(v_n * g_n, 15), 16)

Here s_n and g_n are the step and gain register values sampled for update n
(section 5.6). With a constant step s (U0.16 upsampled points per update) one
trajectory sample lasts 2^23 / s cycles, so the trajectory sample rate is

  f_T = 137.5 MHz * s / 2^23

which is 268.6 kS/s at the largest step 0x4000 and 10 kS/s at s = 610.

5.4 Complex multiply and sum
----------------------------

With x the delayed sample (0 while not valid) and t the tap, each path gives

  y_I = sat(rnd(x_I * t_I - x_Q * t_Q, 15), 16)

  y_Q = sat(rnd(x_I * t_Q + x_Q * t_I, 15), 16)

and 0 while the path is disabled. ``path_sum`` adds the 4 * ``PATHS`` results
per component into S and drives DATA = sat(rnd(S, 2), 14). With more than four
terms the sum is split over two cycles: the lower and the upper half of the
slots are added into two registers, the rounding constant with the lower
half, and S is their sum in the next cycle. The result is the same integer.

5.5 Formats and headroom
------------------------

The formats of every stage and the handling of its largest value are given in
the next table. Widths are signed two's complement unless marked U.

=====================  =========  ==============================================
Signal                 Format     Headroom
=====================  =========  ==============================================
Input sample           Q0.11      12 bits, -2048 to 2047.
Resampler a1, a2, a3   16, 16,    Up to 24,570, 24,570 and 16,380.
                       15 bits
Powers p1, p2, p3      U14        At most 10,923.
Resampler sum          31 bits    Bound 8.5e8 from the operand widths.
Resampler output       Q0.15      Input times 16. The cubic overshoot reaches
                                  1.25 of full scale at a fraction of 0.5 and
                                  is saturated to +-32,767.
Trajectory T           Q0.15      16 bits per component, as written.
Coefficient h          Q1.14      16 bits, -2 to 2 - 2^-14.
Upsampled sum          35 bits    Eight products of Q1.29, bound 2^33.
Upsampled point u      Q0.15      Rounded by 14, saturated to +-32,767.
Fading a1, a2, a3      20, 20,    Up to 393,210, 393,210 and 262,140.
                       19 bits
Fading sum             35 bits    Overshoot 1.25 of full scale, saturated.
Gain g                 U1.15      0 to 2 - 2^-15.
Product v * g          32 bits    Rounded by 15, saturated to +-32,767.
Tap                    Q0.15      16 bits per component.
Step s                 U0.16      0 to 0x4000 (one quarter point per update).
Position P             U13.16     m wraps at 8192.
Ratio r                U2.30      0x2000_0000 (0.5) to 0x4000_0000 (1.0).
Complex products       33 bits    Sum of two Q0.30 products, bound 2^31.
Path result            Q0.15      Rounded by 15, saturated to +-32,767. The
                                  rounded sum reaches 65,532 (2.0 of full
                                  scale), for example the Q part of the
                                  tap (32767, 32767) on the sample
                                  (32767, 32767).
Path sum S             20 bits    Four results, at most 131,068. Twelve
                                  still fit, so the width serves every
                                  ``PATHS``.
DAC data               Q0.13      Rounded by 2, saturated to +-8,191.
=====================  =========  ==============================================

DAC full scale equals the full scale of one path result. A bound on the tap
magnitudes does not prevent saturation, because each component of the
product adds two terms. The tap (23170, -23170) has a magnitude just under
1.0, yet on the sample (32752, 32752) its I product is 46,317 after the
shift, and ``cmul`` saturates. Since each path's sample can take any value,
the rule that keeps ``cmul``, the path sum and the DAC data free of
saturation for every sample is

  sum over the paths of (abs(t_I) + abs(t_Q)) <= 32,765

with the taps as integers in Q0.15, which is just under 1.0. The bound is
tight, since four taps with abs(t_I) + abs(t_Q) of 8,191, 8,191, 8,192 and
8,192 (sum 32,766) can clip the DAC data by one step. The taps follow from the
trajectories and the gains, so the rule is the user's to keep.

5.6 Tap schedule
----------------

All partitions count local cycles from their reset release, and local cycle 0
is cycle R0 + 2 (section 7). Tap updates happen in local cycles u_n with
u_n = u_0 + 4n. When a path's enable register becomes 1 in local cycle e, the
path restarts. Its position is cleared, its trajectory read index returns to
0, its eight held trajectory samples are reloaded and its point window is
refilled. The first update u_0 is the first local cycle at or after e + 160
with u_0 = 0 modulo 16.

The step and gain register values in cycle u_n - 8 are used for update n. The
tap register holds tap_n in cycles u_n + 1 to u_n + 4, and 0 from reset and in
cycles e to u_0. The product formed in cycle c uses the delay line's read
register and the tap register of cycle c and reaches result slot 0 in c + 2.
A path whose enable register is 0 in cycle d gives zero products from cycle
d, so its slot is zero from d + 2.

The restart time of 160 cycles covers the eight trajectory loads, which
complete by e + 40, and points u[0] to u[5], which are in the window when
update 0 reads it in u_0 - 10. The RTL asserts at every tap update that the
four points of its window are present.


6. Memories
===========

6.1 Macros
----------

Each partition contains three SRAM macros of the IHP kit, behind the project's
wrappers, so the channel has 12. The requirements list 16, which assumes two
paths per partition. The next table gives each macro's use.

=====================================  ======  ===============================
Macro                                  Count   Contents
=====================================  ======  ===============================
``RM_IHPSG13_2P_256x32_c2_bm_bist``    1 x 4   Delay line. Word {Q, I} of a
                                               broadcast sample.
``RM_IHPSG13_1P_256x32_c2_bm_bist``    1 x 4   Trajectory, word {Q, I} at
                                               the trajectory index.
``RM_IHPSG13_1P_256x16_c2_bm_bist``    1 x 4   Coefficients h, address
                                               ``ph * 8 + j``.
=====================================  ======  ===============================

The BIST ports are tied off, and ``A_DLY`` and ``B_DLY`` are tied to 1. The
RTL selects the trajectory macro by ``PATHS``, through the wrapper
``sram_1p_256x32`` at one path per partition.

6.2 Port sharing and slot frame
-------------------------------

The delay line is two-port. Port A writes every valid broadcast sample at
``wptr`` (valid samples since reset, modulo 256). Port B reads address
``wptr - 1 - D`` every cycle. Delays are limited to 254, so the read address
never equals the write address of the same cycle, which the macro does not
resolve.

The coefficient memory is single-port and is scheduled by a 16-cycle frame
(slot = local cycle modulo 16). Slots 0 to 7 serve path 0, and slots 8 to 15
are idle at ``PATHS = 1``. In each slot of a path one coefficient is read and
one complex multiply-accumulate is made, so a path can compute one new
upsampled point per frame. At the largest step a path needs one new point
every 16 cycles. The engine keeps two points ahead of its window. A
coefficient write uses the port only while every path of the partition is
disabled, when the frame reads nothing.

The trajectory memory is single-port. Each path holds its eight current
trajectory samples in registers and reads one new sample T[k + 8] when its
index k advances, once per 32 upsampled points, plus eight reads at a
restart. A trajectory write takes the port in the cycle it is decoded and
defers a read of that cycle to the next one. A TRAJ packet has six bytes, so
writes are at least six cycles apart and a deferred read never meets a second
write.

6.3 Contents after reset
------------------------

Memory contents are undefined after every reset, including a reset in
mid-traffic. An asynchronous assertion can clear a memory's address or enable
register inside the macro's setup or hold window and disturb a stored word.
Coefficients and trajectories must be reloaded after every reset before a
path is enabled. Delay-line contents never reach the output, because a path
reads zero until D + 1 samples have been written since reset. Gate-level runs
start from random memory contents, so no output may depend on an unwritten
word.

6.4 Paths per partition and size
--------------------------------

The number of paths per partition moves the size most, and the requirements
accept 1 to 3 after trial synthesis, with about 82,000 cells in the channel.
Trial synthesis of the same RTL at the slow corner gave the counts in the next
table. The count at three paths is an estimate from the per-path and shared
parts.

=====  ==================  ==============  ==================
PATHS  Partition cells     Top's own       Channel total
=====  ==================  ==============  ==================
1      17,268              14,431          83,503
2      31,310              14,431          139,671
3      about 45,350        14,431          about 195,800
=====  ==================  ==============  ==================

Each path takes 14,042 cells and the shared part of a partition 3,226.
``PATHS = 1`` comes nearest the total, so it is built. The next table states
what each setting needs.

=====  ============  ======================  ========================  ======
PATHS  Delay lines   Trajectory              Coefficients              Macros
=====  ============  ======================  ========================  ======
1      1 2P 256x32   1P 256x32               1P 256x16, slots 8 to 15  12
                                             idle
2      2 2P 256x32   1P 256x64, bits 31:0    1P 256x16, all 16 slots   16
                     path 0 and 63:32 path
                     1, bit mask per path
3      3 2P 256x32   1P 256x64 (paths 0      two 1P 256x16 with the    28
                     and 1) and 1P 256x32    same contents, 24 reads
                     (path 2)                per frame
=====  ============  ======================  ========================  ======

Every cycle relation of this specification is the same at one and two paths,
and at two the slots 8 to 15 serve path 1. At three paths one macro cannot
serve 24 coefficient reads in 16 cycles. The alternative to a second copy is a
24-cycle frame, which lowers the step limit to one sixth of a point and moves
the restart alignment. The path index stays 4 bits and the path sum takes
4 * ``PATHS`` terms. Eight terms do not fit one cycle after the hop from
``u_pg3``, so at two paths the sum takes two cycles (section 5.4) and the
latency is 20 + D.

6.5 Size as placed
------------------

The requirements count the channel's size as placed. The placed cell counts,
from the sign-off figures of the routed partition and of the first routed top
(run ``top-route-1``), are compared with synthesis in the next table. They
include the clock trees and the buffers of timing and design repair, and
exclude the macros.

==========================  ==============  ==============
Level                       Synthesized     Placed
==========================  ==============  ==============
``pathgroup``, each         17,268          20,400
``londrina``, own cells     14,431          15,764
Channel                     83,503          97,364
==========================  ==============  ==============

The placed channel is 19 % above the requirements' total of about 82,000
cells. ``PATHS = 1`` is the smallest setting that the requirements accept, so
no setting comes nearer. The channel places 12 SRAM macros and the DAC
macro. The requirements' memory list gives 16 SRAMs, which is the count at
two paths per partition, and their size item accepts one path per partition
after trial synthesis, which gives 12.


7. Reset
========

The channel has one clock domain and one reset. ``rst_n`` is synchronous to
``clk`` at the pin and is timed like the input link. The top's reset register
(``rst_sync``, one flop with asynchronous clear and its input tied high)
resets the whole top and drives every partition's ``rst_n``. Each partition
registers it once more in the same way. Every flop clears asynchronously when
``rst_n`` falls, lanes included. The macro has no reset from this block, and
its ``VALID`` is held low from assertion (Interface Specification,
section 9).

Let R0 be the first cycle in which ``rst_n`` is high at the pin. The release
then proceeds as in the next table.

=================  ===========================================================
Cycle              Event
=================  ===========================================================
R0                 ``rst_n`` high at the pin. A word at the pins is dropped.
R0 + 1             Top out of reset. Words at the pins in R0 + 1 to R0 + 3
                   are dropped by a counter, without an error.
R0 + 2             Partitions out of reset, local cycle 0.
R0 + 4             First cycle whose word is accepted.
=================  ===========================================================

The dropped words are not counted. Every partition has left reset before any
lane carries a valid word, so no unit accepts a transfer while the logic
behind it is in reset.

``rst_n`` must be low for at least 2 cycles with ``clk`` running. Assertion
reaches every register asynchronously, so no pipeline has to be flushed by
clocking. The second cycle covers the 3.3 ns input delay and the propagation
through both reset registers and their trees, so every register is clear and
every memory enable is low at a full clock edge before release.

The configuration registers reset to the values given in the Interface
Specification, section 5. The sticky error, the synchronizer and every lane
register reset to 0, so ``VALID`` is 0. Memory contents are undefined
(section 6.3).


8. Clocks, scan and clock gating
================================

8.1 Functional clock
--------------------

The root is the ``clk`` pin on the bottom edge. It feeds two branches, the
input region's tree and a spine driver (``sg13g2_buf_16``) in the input
region's top row, under ``u_pg0``'s clock pin. The spine is one net. It
climbs on TopMetal1 in one gap of the partitions' TopMetal1 grid, drops onto
each partition's clock pin by a via stack in the channel below that
partition, and ends at one local buffer in the DAC row, straight above
``u_pg3``'s clock pin. That buffer drives the macro's ``CLK`` and the DAC
row's tree.

The partition's floorplan puts ``clk``, ``rst_n``, ``scan_en`` and
``test_mode`` in the middle of the last gap of its TopMetal1 grid west of the
lanes (x 702.60 to 736.80 um, 34.2 um between two stripes). The partition's
abstract shows its TopMetal1 stripes as drawn, so the gap is open to the top.
The top closes Metal1 to Metal5 over each partition, short of the 1.5 um pin
strips at its two edges, and TopMetal1 but for the gap. The gap holds eight
TopMetal1 wires at the layer's width and spacing, and four nets use it. They
are the only nets that cross a partition: the spine, and the partitions'
``rst_n``, ``scan_en`` and ``test_mode``. Each of the last three has one
``sg13g2_buf_16`` driver in the input region's top row under ``u_pg0``'s pin
and, for the DAC row's own
loads, one buffer at the gap's upper end, and repair leaves the net between
the two alone. The spine's 3.2 mm of TopMetal1 at 1.64 um and 0.021 ohm per
square are about 41 ohm, so it needs no buffer, which the channels could not
hold, and no partition pin is reached through thin metal.

The input region's tree is delayed by buffers ahead of its root until it
meets the mean arrival at the partitions' registers. The DAC row is later
than the partitions, because its local tree adds about 0.4 ns ahead of its
registers to clock the macro's pin early by the macro's insertion, and the
two share the spine. Hold from ``u_pg3``'s result lane into the DAC row is met
at the fast corner.

The four partition clock pins must take the clock within 0.1 ns of each
other at both corners and in both modes. Flat timing reports the arrivals and
fails otherwise. The arrivals of run ``checks-7`` (latest rise, from the
clock pin, with the sign-off's extraction) are given in the next table. The
partitions' registers are counted inside the partitions, so their figure
includes the partition's own tree.

==============================  ==============  ==============
Clock arrival (latest rise)     Slow corner     Fast corner
==============================  ==============  ==============
``u_pg0`` clock pin             0.487 ns        0.196 ns
``u_pg1`` clock pin             0.509 ns        0.212 ns
``u_pg2`` clock pin             0.513 ns        0.215 ns
``u_pg3`` clock pin             0.515 ns        0.217 ns
Spread of the four pins         0.028 ns        0.021 ns
Partition registers, mean       1.588-1.624 ns  0.652-0.681 ns
DAC row registers, mean         1.926 ns        0.813 ns
Macro ``CLK`` pin               0.990 ns        0.425 ns
==============================  ==============  ==============

The macro's ``CLK`` pin and the registers that drive its data pins hang on
one local buffer, so the spine is common to launch and capture and only the
last branch differs. The macro's internal insertion of 0.9 ns is given to the
tree builder, which clocks the pin ahead of the DAC row's registers by the
tree's own delay: 0.94 ns at the slow corner but only 0.39 ns at the fast
corner, where the buffers are about twice as fast and the macro's insertion
is not. The macro's timing model checks setup (1.5 ns) and hold (0.4 ns) at
its ``CLK`` pin, and the insertion serves only the tree builder, so the lead
costs setup and helps hold. The setup budget from the launch clock is

  7.272 - 0.22 (uncertainty) - 1.5 (setup) - 0.94 (lead) = 4.61 ns

at the slow corner, for the data register's clock-to-output and the wire to
the pin. The hold requirement, 0.4 ns plus 0.05 ns of uncertainty less the
0.39 ns lead, leaves 0.06 ns at the fast corner for the clock-to-output and
the wire, and the timing repair of the top pads the pins that need it. Flat timing
gives +3.400 ns of setup (slow) and +0.142 ns of hold (fast) at the macro's
data pins (run ``checks-7``).

8.2 Asynchronous input
----------------------

The macro's ``READY`` is the only asynchronous input. It enters a two-flop
synchronizer in ``dac_if`` and is bounded by a maximum delay of one
functional period. The synchronizer's flops are reset by the top's reset
register.

8.3 Scan
--------

Scan is muxed-D with ``sg13g2_sdfrbp`` flops, swapped in after the floorplan
and stitched in placement order. The shift clock is 25 MHz. Each partition
has eight chains, 0 to 3 running from the bottom edge to the top edge and 4 to
7 running back down. The top has four chains. Chain c enters at
``scan_in[c]``, climbs through chain c of ``u_pg0`` to ``u_pg3``, returns
through chain c + 4 of ``u_pg3`` to ``u_pg0`` and leaves at ``scan_out[c]``, so
no scan wire runs the length of the strip. The top's own flops join the
chains in the input region and at the turn in the DAC row. Lock-up latches
sit where a chain crosses between levels, and no chain ends on a
synchronizer's first stage.

8.4 Clock gating
----------------

Each path has one ``clock_gate`` (``sg13g2_slgcp_1``, test enable
``scan_en``), which stops that path's fading arithmetic (interpolator pipeline
and tap register) while the path is disabled. The gate is also open in the
cycle of an enabling write, so that the restart clears the interpolator, and
while the partition is in reset, so that the gated registers clear. No cycle
relation changes. The configuration registers, the memory ports, the
multiply-accumulate unit and the slot sequencer stay on the free clock, so a
disabled path can be configured. Because enabling restarts the path
(section 5.6), nothing frozen in the gated registers is used again.


9. Floorplan
============

9.1 Outline
-----------

The channel is a strip of 984.00 x 3,844.26 um (3.91:1), with the sibling
channels on both long edges, which carry no signal pins. The width is 2,050
sites of 0.48 um. The parts are stacked from the bottom edge as listed in the
next table, with the heights of the routed partition (run ``pg-floorplan-4``)
and of the routed top (run ``top-signoff-7``).

==========================  ====================  ============================
Part                        Height                Contents
==========================  ====================  ============================
Input region                279.06 um             Link, decoder, resampler,
                                                  status. Input link, clock,
                                                  reset, scan and status pins
                                                  on the bottom edge.
Channel                     15 um                 Wires only
``u_pg0`` to ``u_pg3``      4 x 793.80 um         Full width, each followed
                                                  by a 15 um channel
DAC row                     315 um                ``u_dac`` abutting the top
                                                  edge, ``path_sum``,
                                                  ``dac_if``
==========================  ====================  ============================

The height is the sum of its parts, 279.06 + 4 x 793.80 + 5 x 15 + 315 =
3,844.26 um. The channels are plain and 15 um wide, within the 40 um limit,
so each hop is a short wire.

9.2 Partition
-------------

The three SRAMs stand in one column against the west edge. From the bottom
come a logic band, the trajectory memory with its pin edge down, the
coefficient memory with its pin edge up, a second band, the delay line with
its pin edge down, and a third band, so every pin edge faces a logic band.
The halos are 20 um in x and 30 um in y, and the two lower memories stand
20 um apart. The delay line sits high, near the complex multiplier that feeds
the result lane on the top edge. The east column, 256 um wide and the full
height, holds the lanes, the complex multiplier and the port registers. The
``_in`` pins are grouped on the bottom edge and the ``_out`` pins on the top
edge above the east column, so the lanes run straight.

The partition's utilization is its standard-cell area after the clock tree
and repair over its placeable area, the core less the macros and their halos
A_keep. It must be 54 %, so the core height is

  H_core = (1.10 (A_syn + A_scan) / 0.54 + A_keep) / W_core

with A_syn the synthesized cell area, A_scan the growth of the flops swapped
for scan flops, and 1.10 the allowance for the clock tree and repair, which
the first routed partition measured (277,356 um^2 over 251,576 um^2, run
``pg-signoff-3``; the 1.15 assumed before left it at 51.7 %). The core is
rounded up to whole rows of 3.78 um and has margins of five sites at each
side and one row at the bottom and top. The figures of run ``pg-floorplan-4``
are given in the next table.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Cells after synthesis           17,363 (507 buffers, 1,594 flops)
Cell area A_syn                 228,438 um^2
Scan growth A_scan              23,137 um^2
Placed area target, x 1.10      276,733 um^2
Placeable area, at 54 %         512,469 um^2
Keep-out A_keep                 256,077 um^2
Core                            979.20 x 786.24 um (208 rows)
Die                             984.00 x 793.80 um (781,099 um^2)
==============================  ==============================================

The routed partition of that run holds 274,263 um^2 of cells (fillers not
counted), 53.8 % of its 509,895 um^2 of rows. The floorplan check holds the
routed partition to 53.0 to 55.0 % and the placed one to 51.2 to 53.2 %, the
target scaled by the placed allowance (1.054) over the routed one (1.090).

9.3 Top
-------

The DAC row is 315 um tall, the drawn macro height of 300 um plus its 15 um
halo. The macro is drawn 400 um wide and 300 um tall, with its data pins on
the bottom edge and its serial outputs on the top edge. Its keep-out is a
15 um halo with no cells, no Metal1 to Metal4 over the macro, and no
TopMetal2 of the block over it. The row's free area beside the macro and its
halo is F_dac = (W - 430 um) x 315 um, which is 174,510 um^2 at W = 984 um.
It holds only ``path_sum`` and ``dac_if``.

The top's utilization is its own cell area after scan, the clock tree and
repair C over its free area, the core less the partitions, the macro, the
halos and the channels. It must be 50 %, so the input region's height is

  H_in = (2C - F_dac) / W

The routed top on the netlist synthesized against the partition's final
views measured C = 223,440 um^2 (run ``top-signoff-5``), which gives
H_in = (2C - 174,510) / 984 = 276.8 um, and so 73 rows (275.94 um).
The die is then rounded up to whole rows, so that the rows reach the top edge
where the macro sits, and the remainder of 3.12 um lies below the first
channel. The input region is 279.06 um tall and the free area is
449,105 um^2. Run ``top-signoff-7`` holds C = 225,125 um^2 there, 50.1 % of the
free area, and the floorplan check holds the routed top to 49.0 to 51.0 %.
The DAC row holds about 7,600 um^2 of cells, so the input region carries
nearly all of C at about 79 % local density.

9.4 Width
---------

With the equations above the strip's area is fixed, and only W trades height
against width. With A_p the partition's area, which the equation of
section 9.2 fixes, the strip's height is

  H = (4 A_p + 2C + F) / W + 75 um

where F = 430 um x 315 um = 135,450 um^2 is the macro with its halo in the DAC
row, and 75 um is the five channels. With A_p = 781,099 um^2 and
C = 225,125 um^2, a strip of exactly 4:1 would be 972.5 um wide. The width
stays at 2,050 sites (984 um), which gives 3.91:1 and leaves the east column
of section 9.2 its 256 um beside the widest macro (702.83 um, the 2P 256x32)
and its halo. A narrower strip would take the width from that column, which
carries the lanes' 225 pin columns.

10. Power
=========

The supplies are ``VDD`` and ``VSS`` at 1.2 V. The partition grid has Metal1
follow-pins, Metal5 stripes over the SRAMs (whose ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins run upright on Metal4), and TopMetal1 stripes, which are the
partition's supply pins. The top carries power on TopMetal2 stripes across the
strip, joins the partitions' TopMetal1 pins through TopVia2, and has its own
Metal1 and TopMetal1 grid in the input region and the DAC row. TopMetal2 stops
short of the macro. The macro's analog supply pins on TopMetal2 become block
pins for the chip level.

The 3 % static IR limit per rail is split as 1.5 % (18 mV) in the partition
and 1.5 % at the top, because the drops of the two levels add. The top's
share includes the drop at the macro's supply pins, and the macro's 20 mA is
added to the top's analysis.

The macro's digital supply pins on TopMetal1 are joined by TopMetal1 straps
that leave its footprint southward and meet the TopMetal2 stripes below its
halo through TopVia2 cuts. Electromigration does not size them. At 20 mA the
technology LEF's 15 mA/um needs 1.33 um, below the 1.64 um minimum width of
TopMetal1, and its 10 mA per TopVia2 cut needs two cuts. The IR share sets the
size. 18 mV over 20 mA allows 0.9 ohm per rail, which is 43 squares of
TopMetal1 at 0.021 ohm per square. A strap L um long alone therefore needs a
width of at least L/43 um, and each rail has at least four TopVia2 cuts.

The cuts count against the same 0.9 ohm. The technology LEF gives 2.2 ohm per
TopVia2 cut, so four cuts take 0.55 ohm and the strap width follows from

  R_strap + 2.2 ohm / N <= 0.9 ohm, less the grid's share

with R_strap = 0.021 ohm x L / w for a strap L um long and w um wide, and N
cuts. With N = 4 that is
w >= L/16.7 um, and with N = 8 it is w >= L/29.8 um. The macro has two
TopMetal1 pins per rail, each 10 um wide, and each pin gets its own strap as
wide as the pin with 10 TopVia2 cuts. The straps are 19 um long on ``VDD``
and 26 um on ``VSS``, which gives 0.04 + 0.22 = 0.26 ohm and
0.05 + 0.22 = 0.27 ohm for one strap alone, within the budget with the
grid's share to spare. The project's own check reads the sign-off run's
current and voltage files at the macro's pins and holds the straps and cuts
to these limits.


11. Constraints
===============

Constraints are written per mode and arranged by clock and interface. Port
budgets count from the mean clock arrival at the registers. The settings of
each mode are given in the next table.

========================  ==========================  ==========================
Item                      ``func``                    ``shift``
========================  ==========================  ==========================
``clk`` period            7.272 ns                    40 ns
Uncertainty               0.22 ns setup, 0.05 ns      as ``func``
                          hold
Derates                   5 % early and late, cells   as ``func``
                          and nets
``scan_en``,              held at 0                   timed as inputs
``test_mode``
``rx_*``, ``rst_n``       input delay 0 to 3.3 ns     input delay 0 to 10 ns
``st_*``, ``scan_out``    output delay 0 to 3.3 ns    output delay 0 to 10 ns
Port drive and load       ``sg13g2_buf_4``, 20 fF     as ``func``
``READY``                 maximum delay 7.272 ns,     as ``func``
                          no hold check
``dac_txp``, ``dac_txn``  analog, not timed           analog, not timed
Partition ports           input and output budget     as ``func``
                          0 to 4.5 ns
========================  ==========================  ==========================

The partition's budget of 4.5 ns leaves 7.272 - 0.22 - 4.5 = 2.55 ns inside
each partition on either side of a hop, because every lane is registered at
the boundary. ``rst_n`` is timed by recovery and removal checks. Setup is
checked at the slow corner (``slow_1p08V_125C``, maximum RC) and hold also at
the fast corner (``fast_1p32V_m40C``). The kit ships the SRAMs' fast views at
``fast_1p32V_m55C`` only, so the fast corner uses them with the standard
cells' m40C views. Flat timing of the top with all four
partitions, from extracted parasitics, is run by the project's own script in
both modes at both corners, including the macro's data pins and the hops
across the channels.


12. Verification
================

The specification and a bit-accurate Python model come first. The
self-checking testbench is written from the specification by a different
author from the RTL's. It drives the model's stimulus at the input pins and
compares every word that the macro's behavioral model captures with the
model's expected word. The runs and what each covers are listed in the next
table.

=====================  ========================================================
Run                    Coverage
=====================  ========================================================
``workload``           Sustained traffic at r = 1 with a word every cycle and all
                       four paths enabled, and latency markers on delays 0, 1,
                       127 and 254. Prints ``FIGURE samples_per_kcycle`` (goal at
                       least 1000) and ``FIGURE latency_excess_cycles`` (goal
                       at most 20), measured by the bench from marker words.
``ratio_half``         r = 0.5 at the contract's density, each word up to one
                       cycle late. No error. Latency measured on delays 0, 1
                       and 254.
``ratio_half_full``    r = 0.5 with a word every cycle. Overruns drop words as
                       specified and set ``st_error``.
``path_enable``        Paths configured while disabled and enabled (one with
                       D = 254), one of them disabled in mid-traffic, given a
                       new trajectory and settings, and enabled again as a
                       restart.
``full_scale``         Full-scale samples and taps on all four paths,
                       saturating the resampler, the upsampler, the fading
                       interpolator, the gain, the complex multiply and the
                       14-bit sum.
``fading_max``         A path at step 0x4000 while trajectory packets for it
                       arrive back to back, each write outside the order-free
                       window of its sample.
``reset_mid``          ``rst_n`` low for its minimum length in mid-traffic,
                       inside a packet, a header in R0 (dropped) with its
                       payload in R0 + 4 (idle), then reload and a path with
                       D = 254.
``packets``            Every malformed packet, an aborted packet, trailing
                       idle bytes, packets back to back, and a COEF write
                       while a path of its partition runs (dropped, flagged)
                       beside one to an idle partition (written).
``ready``              ``READY`` low for 1 to 50 cycles at a time in
                       mid-stream. ``VALID`` and data are zero while it is
                       seen low.
``changes``            Delay, gain, step and ratio changed in mid-stream, with
                       the neighbor following every ratio.
=====================  ========================================================

Sign-off also runs every bench run on the synthesized and final netlists from
random memory and register contents, which gives the resets their random start
states, measures line and branch coverage, and runs mutants. The project's own
scripts cover a scan shift through every chain of the flat netlist, a four-
state reset simulation in which no control output is unknown after reset, flat
timing across both levels with the clock arrivals at the partitions,
utilization and channel width, the macro's keep-out and supply connections,
and the electromigration and IR limits of the macro's straps.

Three mutants survive the sign-off's draws, and both levels pass the mutant
bars with them. In ``poly_upsampler``, ``loaded`` stuck at 1 and the inverted
reload count only move the cycles in which a restart's eight trajectory words
are read, inside the window after an enable where section 8 of the interface
specification leaves the order free. No case written from the specification
can expect one outcome there, and the sign-off's proofs show that both differ
from the design. In ``path_sum``, bit 11 of the quarter sum stuck at 1 at the
compare against ``DATA_MAX`` cannot change the compare's result, because
every bit below 13 is already set in 8191 and a negative operand stays
negative. The model's tests show this by enumerating every operand of 18 and
20 bits, and show that a stuck bit at 13 or above does change the result.


13. Dual-path derivative
========================

13.1 Build
----------

The dual-path derivative is the same RTL built at two paths per partition
(``PATHS = 2``), so the channel sums eight paths and places the 16 SRAMs of
the requirements' memory list. Release 1.0 at one path stayed the default
build until release 1.2. The derivative's package sets ``PATHS`` and is the only source that
differs, and its results stay in a build folder of their own. The module,
instance, clock, mode and port names are those of section 1. The sign-off
levels are named as in the next table.

==============================  ==============================================
Level                           Contents
==============================  ==============================================
``pathgroup_dual``              Module ``pathgroup`` at two paths, instances
                                ``u_pg0`` to ``u_pg3``
``londrina_dual``               Module ``londrina`` at eight paths, with
                                ``u_dac``
==============================  ==============================================

Each partition holds two delay lines (``RM_IHPSG13_2P_256x32_c2_bm_bist``),
one trajectory memory (``RM_IHPSG13_1P_256x64_c2_bm_bist``, bits 31:0 path 0
and 63:32 path 1) and one coefficient memory
(``RM_IHPSG13_1P_256x16_c2_bm_bist``, all 16 slots of the frame). The result
lane carries two path results per slot, so ``rs_in`` is 192 bits of data and
``rs_out`` 256. The path sum takes two cycles (section 5.4), and the latency
is 20 cycles plus D, which is the requirements' bound (section 3.2). Every
relation at the macro's pins therefore comes one cycle later than at one
path, and the two paths of a partition share the trajectory memory's port, as
the Interface Specification, section 11, states. The other cycle relations
are those of release 1.0.

13.2 Size
---------

Trial synthesis of both derivative levels at the slow corner gave the counts
in the next table (run ``dual-trial``), beside those of release 1.0 from the
same synthesis. The ceilings are twice the requirements' estimates.

==========================  ==============  ==============  ==============
Level                       One path        Two paths       Ceiling
==========================  ==============  ==============  ==============
``pathgroup``, each         17,366          31,433          34,000
``londrina``, own cells     13,755          14,437          28,000
Channel                     83,219          140,169
==========================  ==============  ==============  ==============

The counts are those of the synthesis report, which includes the SRAMs and,
at the top, the partitions and the DAC macro.

The partition's cell area is 412,471 um^2 and the top's about 197,000 um^2.
The top gains the second sum stage (84 flops, 1,352 against 1,268). The
channel is 1.7 times the requirements' estimate of about 82,000 cells, as the
memory list's two paths per partition imply.

13.3 Partition outline
----------------------

The partition's height follows from the equation of section 9.2 with the
same allowance (1.10) and utilization (54 %). The column holds the
coefficient and trajectory memories as the lower pair and the two delay lines
as the upper pair. At two paths the trajectory memory stands above the
coefficient memory with its pin edge up, because its 64-bit read data feed
512 window registers that the placer puts in the band between the pairs,
beside the upsampler (run ``dual-pg-route-2``). The 256x64 macro is 784.48 um
wide, so the column with its east halo takes 804.5 um and the keep-out is
435,302 um^2. The figures of the floorplan are given in the next table.
They come from the synthesis against the kit's views of the memories, whose
256x64 read-data pins carry a capacitance limit of 0.064 pF (the flow's
platform copy states 6.4e-14 pF, under which synthesis gave 330 more cells
and the routed repair sized no driver behind those pins; run
``dual-pg-route-6``).

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Cells after synthesis           31,099 without macros (876 buffers, 2,817
                                flops)
Cell area A_syn                 409,301 um^2
Scan growth A_scan              40,889 um^2
Placed area target, x 1.10      495,210 um^2
Placeable area, at 54 %         917,056 um^2
Keep-out A_keep                 435,302 um^2
Core                            1,239.36 x 1,092.42 um (289 rows)
Die                             1,244.16 x 1,099.98 um (1,368,551 um^2)
==============================  ==============================================

The east column is 434.88 um wide inside the core. The lanes need 345
pin columns on the top edge and 280 on the bottom edge, plus eight scan pins
on each, at 0.96 um, so 339 um of that edge.

13.4 Strip and top
------------------

The strip's height is the input region, the four partitions, five 15 um
channels and the DAC row:

  H = H_in + 4 x 1,099.98 + 75 + 315 um

At W = 1,244.16 um the DAC row's free area beside the macro and its halo is
F_dac = (W - 430) x 315 = 256,460 um^2. The DAC row holds the path sum and
the DAC interface, about 19,000 um^2 of cells after scan, tree and repair, so
the input region carries the rest of the top's cells C. The top's
utilization U and the input region's own density d are

  U = C / (W x H_in + F_dac),    d = (C - 19,000 um^2) / (W x H_in)

and U = 50 % needs W x H_in = 2C - F_dac. With C = 239,374 um^2 (run
``dual-top-route-9``) that is 222,288 um^2 for 220,374 um^2 of cells, so
d = 99 %. The DAC row alone is more than half the free area that the 50 %
target allows, because the 256x64 macro widens the strip by 260 um while the
top's own logic stays as it is. Three outlines were worked through, each with
the 54 % partition and a strip of about 4:1, as the next table shows.

=========================  ======  =========  ===========  =====  ======
Outline                    Rows    H_in       Strip        d      U
=========================  ======  =========  ===========  =====  ======
(a) release 1.0's 79 %     59      226.14 um  4.06:1       78 %   44.6 %
(b) densest that closes    49      188.34 um  4.00:1       94 %   48.8 %
(c) input region full      --      177 um     3.99:1       100 %  50.2 %
=========================  ======  =========  ===========  =====  ======

Outline (a) sized the input region for the density that release 1.0 routed,
and its top routed and signed off at 44.6 % (runs ``dual-top-signoff-2`` and
``dual-checks-2``, with the first partition, 1,107.54 um tall).

Outline (b) is the densest input region that placed, routed and met timing.
Input regions of 55 down to 48 rows placed and global-routed with no overflow
and with setup slack of +0.49 to +0.71 ns on global routes; the tightest
global-route cell, in the Farrow multipliers, rose from 103 % of what detailed
routing can fill at 55 rows to 109 % at 48. At 50 rows one Metal2 spacing
fault stayed at a pin of ``u_pg3`` after the router's second pass, and at 48
rows the router detoured Farrow nets whose drivers the routed repair could not
size (setup -0.08 ns in the flow, 49.7 %). At 49 rows the top routed with no
fault and closed after the routed repair (run ``dual-top-route-6``). This is
the derivative's outline: 1,244.16 x 4,978.26 um, a die area of
6,193,752 um^2 under the limit's goal of 6,245,000 um^2.

Outline (c) is the upper bound. The next table gives each unit of the top,
synthesized alone for area, and whether it could stand in the DAC row.

================  ============  ==================================================
Unit              Cell area     In the DAC row
================  ============  ==================================================
``link_rx``       1,794 um^2    No. It takes the pins' 3.3 ns input delay, and
                                the DAC row is 4.7 mm from the pins.
``pkt_decoder``   10,002 um^2   Only with two new lanes through every partition,
                                since the channels hold no cells and only four
                                nets cross a partition: the byte stream (10 bits)
                                up, and the writes and the ratio (about 75 bits)
                                down. A write then reaches its partition 8 cycles
                                later and the ratio reaches the resampler 8 cycles
                                later, which moves the step at which a ratio
                                change applies against the samples. The samples'
                                latency stays at 20 cycles.
``resampler``     167,432 um^2  No. Its output enters ``u_pg0`` at the bottom;
                                from the DAC row it needs four more hops, 24
                                cycles against the bound of 20 that the
                                derivative reaches.
``status``        113 um^2      No. It reads the status lane at the bottom edge.
``path_sum``,     15,226 um^2   Already there.
``dac_if``
================  ============  ==================================================

Only the packet decoder could move, which would take about 4 % of C out of
the input region for two lanes of about 85 bits through every partition, and
50 % would still need d = 95 %. With every input density up to 100 %, the
utilization is highest with the input region full: H_in = 177 um, a strip of
3.99:1 and U = C / (C - 19,000 + F_dac) = 50.2 %. At 3.9:1 the input region
would be 62 um tall, too small for its cells, and at 4.1:1 it is 311 um and
U = 37.2 %. The 50 % target is therefore reached only with an input region
that is completely full, which no placement routes, so outline (b) stands and
the top's utilization is listed open with its measured figure.

13.5 Clock, scan and power
--------------------------

The clock spine keeps the design of section 8.1. It is about 4.5 mm of
TopMetal1 (about 58 ohm) over four partitions 1,099.98 um tall, with no delay
branch, and the four partition clock pins must take the clock within 0.1 ns
of each other at both corners and in both modes. Each partition's eight
chains hold about 352 flops each, so a top chain holds about 3,150, which
shifts in 126 us at 25 MHz. The grid is that of section 10 over a strip
31 % longer. The partition's share of the IR limit stays 1.5 %.

13.6 Verification at two paths
------------------------------

The testbench runs the same case names at both settings, from the cases that
the model writes at each. At two paths the cases program all eight paths
with distinct delays, gains, steps and trajectories in one packet stream.
``fading_max`` runs trajectory packets of both paths of every partition at
two steps, restarted together, so that writes defer window reads and loads
of either path. ``restarts`` restarts both paths of each partition together
with writes during the loads, and ``path_enable`` rewrites a word of one path
across the other path's read window. ``packets`` and ``underrun`` drop and
flag a COEF write while one path of two runs. The latency markers cover
D = 0, 1, 3, 33, 64, 127, 200 and 254 at r = 1, and 1 and 254 at r = 0.5.

13.7 Die areas
--------------

The derivative's outlines follow from the equations of sections 13.3 and 13.4
and are given in the next table. Both lie under the die-area goals of the
derivative's limits, 1,383,000 um^2 for the partition and 6,245,000 um^2 for
the top.

==================  ======================  ==================  ===================
Level               Outline                 Die area            Derivation
==================  ======================  ==================  ===================
``pathgroup_dual``  1,244.16 x 1,099.98 um  1,368,551 um^2      54 % of the
                                                                placeable area,
                                                                289 rows, 2,592
                                                                sites
``londrina_dual``   1,244.16 x 4,978.26 um  6,193,752 um^2      four partitions,
                                                                five 15 um
                                                                channels, the
                                                                315 um DAC row and
                                                                a 188.34 um input
                                                                region (4.00:1)
==================  ======================  ==================  ===================


14. North derivative
====================

14.1 Build
----------

The north derivative moves the top's logic to the top edge beside the DAC
macro and passes every lane through the partitions without a register, so
each lane is one clock hop from end to end. The resampler then stands where
the broadcast starts, as the requirements' list of risks describes, and the
free area beside the macro, which held few cells in release 1.1 (the
dual-path derivative of section 13), becomes the north region that holds
most of the top's cells. The derivative is built at two paths per partition
with the function, arithmetic, 16 SRAMs, clock, modes and top ports of
release 1.1. It is release 1.2: ``make RELEASE=1.2`` builds it into
``build/north`` with the sign-off levels of the next table, and
``make RELEASE=1.1`` and ``make RELEASE=1.0`` build the earlier releases.
Release 1.3 (section 14.10) changes its top by an ECO.

==============================  ==============================================
Level                           Contents
==============================  ==============================================
``pathgroup_north``             Module ``pathgroup`` at two paths with
                                feedthrough lanes, instances ``u_pg0``
                                (bottom) to ``u_pg3`` (top)
``londrina_north``              Module ``londrina`` at eight paths, with the
                                bottom row, the north region and ``u_dac``
==============================  ==============================================

A hardened block is instantiated without parameter override, so the lane
style is chosen at build time by the sources. The build takes its own copies
of the package (``PATHS = 2``), the partition module and the top module, and
four small modules of its own: the link register, the result register ahead
of ``path_sum``, the status source register and the status output register,
which replace the top's ``status`` unit. Every other unit (the partition's
path units, the top's decoder, resampler, path sum and DAC interface, and the
wrappers) is shared with releases 1.0 and 1.1. No file that those releases
build from changes, so both rebuild unchanged.

14.2 Lanes
----------

Every lane crosses each partition as a buffered feedthrough. The lanes, their
pin sides and the registers at their two ends are given in the next table.

===========  ====  ======================  ======================  ======================
Lane         Bits  Direction and pins      Launch                  Capture
===========  ====  ======================  ======================  ======================
Input link   34    Up. ``link_in_*`` on    Pin register in         Link register in the
                   the bottom edge,        ``link_rx``, bottom     north region
                   ``link_out_*`` on the   row
                   top edge
Broadcast    81    Down. ``bc_in_*`` on    Top's broadcast         ``bc_in`` register of
                   the top edge,           register in the north   every partition, all
                   ``bc_out_*`` on the     region                  four in the same cycle
                   bottom edge
Result       260   Up. ``rs_in_*`` on the  Slot-0 register of      Input register of
                   bottom edge,            each partition. Slots   ``path_sum`` in the
                   ``rs_out_*`` on the     1 to 3 pass the         north region
                   top edge                incoming slots 0 to 2.
Status       2     Down. ``sd_in_*`` on    Status source register  Status output register
                   the top edge,           in the north region     in the bottom row
                   ``sd_out_*`` on the
                   bottom edge
Position     2     Up. ``pg_id_in`` on     Constant 0 at           Each partition passes
                   the bottom edge,        ``u_pg0``               ``pg_id_in`` plus 1,
                   ``pg_id_out`` on the                            and registers it for
                   top edge                                        its own decode.
===========  ====  ======================  ======================  ======================

Of release 1.1's lanes only the broadcast changes its pin sides, and the
input link is new. At ``path_sum``, result slot s still holds the paths of
partition 3 - s. Each partition keeps
its ``bc_in`` register (81 flops), its slot-0 result register (65) and one
error register, and drops the registers of result slots 1 to 3, status and
position (199 flops). Each of the 312 feedthrough lanes gets two or more
repeaters in the partition's east column, 5,000 to 8,000 um^2 in all (an
estimate). The top gains the link register (34 flops) and the input register
of ``path_sum`` (260). The pin register in the bottom row stays, because the
3.3 ns input delay leaves about 3.75 ns, and the link lane is budgeted at
5.30 ns from the pin register to the top edge of ``u_pg3`` (section 14.6).
The scan chains keep the route of section 8.3, and the top's own flops join
them in the bottom row and at the turn in the north region.

14.3 Status and errors
----------------------

The packet decoder and the resampler find their errors in the north region,
so the status lane starts there. The status source register takes the
synchronized ``READY`` from ``dac_if`` and the OR of the decoder's and the
resampler's error pulses, and launches the lane downward. Each partition
passes ``sd_in_ready`` to ``sd_out_ready`` and ORs its error register into
``sd_out_error``. The error register holds the result of the coefficient-write
check one cycle after the write is in the ``bc_in`` register. The status
output register in the bottom row drives ``st_dac_ready`` and sets the sticky
``st_error``.

An error found in the north region therefore reaches ``st_error`` two cycles
after its pulse, and a partition's error two cycles after the write is in its
``bc_in`` register, in every partition alike. The synchronized ready reaches
``st_dac_ready`` two cycles after the synchronizer. The cycles at the pins are
given in the Interface Specification, section 12.

14.4 Latency
------------

The next table follows a punctual word through a path in any partition with
programmed delay D, as section 3.2 does for release 1.0.

======================================================  ======  ======================
Stage                                                   Cycles  Held in cycle
======================================================  ======  ======================
Input word at the pins                                          t
Pin register in ``link_rx``, bottom row                 1       t + 1
Link lane, one hop                                      1       link register t + 2
Look-ahead to window word x2, at r = 0.5 (2 at r = 1)   4
Lateness reserve J                                      1       coefficient stage
                                                                t + 7
Farrow coefficients, products, sum and saturate         3       top broadcast
                                                                register t + 10
Broadcast lane, one hop                                 1       every ``bc_in``
                                                                register t + 11
Delay line write, read and read register                3 + D   t + 14 + D
Complex multiply products, round into slot 0            2       ``rs_out`` slot 0
                                                                t + 16 + D
Result lane, one hop                                    1       ``path_sum`` input
                                                                register t + 17 + D
Half sums                                               1       t + 18 + D
Sum, round, saturate, macro data register               1       macro pins
                                                                t + 19 + D
Total                                                   19 + D
======================================================  ======  ======================

Against release 1.1's 20 + D, the link lane adds one cycle and the broadcast
and result lanes take one hop each instead of k + 1 and 3 - k. The start
DELTA of section 3.1 counts the link hop and is 7, so output k has its
coefficient stage in c0 + 7 + k and is in the top's broadcast register in
c0 + 10 + k. The start is fixed, so the latency is 19 + D at every ratio, one
cycle under the bound, and a word that arrives one cycle late sees 18 + D.
At r = 1 the look-ahead needs only two of its four cycles, and the elastic
buffer holds the two extra words.

14.5 Floorplan
--------------

The strip keeps release 1.1's width of 1,244.16 um (2,592 sites) and stacks
the parts of the next table from the bottom edge. The heights are estimates
from release 1.1's figures. The floorplan script computes the partition's
outline and the north region's rows from the synthesized netlists at each
build.

==========================  ======================  ==========================
Part                        Height (estimate)       Contents
==========================  ======================  ==========================
Bottom row                  11.34 um (3 rows)       Pin registers, reset
                                                    register, status output
                                                    register, spine and
                                                    control drivers. Input
                                                    link, clock, reset, scan
                                                    and status pins.
Channel                     15 um                   Wires only
``u_pg0`` to ``u_pg3``      4 x about 1,090 um      Full width, each followed
                                                    by a 15 um channel
North region                about 516 um            ``u_dac`` abutting the top
                                                    edge, the rest of the
                                                    top's logic
==========================  ======================  ==========================

The height is the sum of its parts, about 11.34 + 75 + 4 x 1,090 + 516 =
4,962 um, or 3.99:1.

The partition keeps the column and the keep-out of section 13.3
(435,302 um^2). It loses the 199 lane flops and gains the repeaters of
section 14.2, so the equation of section 9.2, with the allowance (1.10) and
the utilization (54 %) of section 13.3, makes it two or three rows shorter
than release 1.1's 1,099.98 um, about 1,090 um (an estimate). Its east column
carries 379 lane pins on the top edge and 314 on the bottom edge, plus eight
scan pins on each, which take about 372 um and 309 um of its 434.88 um at
0.96 um. Synthesis is expected near 32,000 cells per partition and 14,700 at
the top (estimates from the counts of section 13.2). The position is
registered once inside each partition for the path decode, as in release
1.1, although the lane itself passes through: at placement the decode from
``pg_id_in`` at its lane budget missed by 3.1 ns in the first synthesis.

The top's free area is the bottom row's free area F_b and the north region
less the macro with its halo, A_macro = 430 x 315 um = 135,450 um^2. With C
the top's cell area after scan, the clock tree and repair, 50 % sets the
north region's height:

  W x H_north - A_macro = 2C - F_b

With C about 259,000 um^2 (release 1.1's 239,374 um^2 of run
``dual-top-route-9``, plus about 19,000 um^2 of link and result registers),
F_b about 12,000 um^2 and W = 1,244.16 um, H_north is about 516 um. The
bottom row holds about 2,500 um^2 of cells, so the north region's own density
is about 51 %, which routes with room. These figures are estimates.

The first pass measured the figures of the next table (runs
``north-pg-route-5`` and ``north-top-route-4``, record
``runs/north_first_pass.rst``). The partition's allowance is 1.12, not 1.10,
since the feedthrough repeaters and hold cells grew its cells by 1.121 from
synthesis with scan to routing (run ``north-pg-route-4``, which routed at
55.2 %), and the top's growth is 1.205, not release 1.1's 1.22, which had
left the north region two rows tall at 49.0 %.

Release 1.2 gives both levels their die-area goals, derived from the first
pass's routed figures. The partition's goal is 1,383,000 um^2: its
491,400 um^2 of routed cells (54.7 % of the 898,380 um^2 of rows at 289
rows) need 910,000 um^2 of rows at 54 %, which is 292 rows in a die of
1,244.16 x 1,111.32 um (1,382,660 um^2). The strip's goal is 6,305,000 um^2:
four partitions at that outline, twice the top's 269,897 um^2 of routed
cells, the macro with its halo (135,450 um^2) and five 15 um channels, at
1,244.16 um wide. Release 1.2 builds the partition at the goal's 292 rows,
with an allowance of 1.135 in the equation of section 9.2. Its flow reads
each corner's extraction at the sign-off's scale of capacitance, and the
routed cells then grew by 1.129 from synthesis with scan (run
``north-pg-route-7``, record ``runs/north_partition_margin.rst``).

==============================  ======================  ======================  ======================
Figure                          Estimate                First pass              Release 1.2
==============================  ======================  ======================  ======================
Partition, synthesized cells    about 32,000            31,374                  31,370
Partition outline               about 1,090 um tall     1,244.16 x 1,099.98     1,244.16 x 1,111.32
                                                        um, 289 rows            um, 292 rows
Partition utilization           54 %                    54.7 % routed           53.7 % routed
Top, synthesized cells          about 14,700            16,454 (1,648 flops)    16,587 (1,648 flops)
Top cells after repair, C       about 259,000 um^2      267,958 um^2            270,184 um^2
North region                    about 516 um            526.02 um               529.80 um
Strip                           about 4,962 um,         1,244.16 x 5,012.28     1,244.16 x 5,061.42
                                3.99:1                  um, 4.03:1              um, 4.07:1
Top utilization                 50 %                    50.3 % routed           50.2 % routed
==============================  ======================  ======================  ======================

The release 1.2 column is from runs ``north-pg-route-7`` and
``north-top-route-6``.

The macro keeps the position at the west end of the top edge, the
orientation and the keep-out of section 9.3. The link register and the
broadcast register stand along the north region's bottom edge above the lane
pins of ``u_pg3``'s east column, with the packet decoder and the resampler
between them. ``path_sum``, its input register and ``dac_if`` stand between
the result lane's entry and the macro's data pin edge.

14.6 Partition budgets
----------------------

The partition budget of section 11 (4.5 ns in and out, minimum 0) holds only
for registered lanes. On the ``bc_in`` to ``bc_out`` arc of ``u_pg2`` it adds
to 4.5 + 0.35 + 4.5 = 9.35 ns against 7.05 ns, so this build has budgets of
its own, derived from the lanes. One set holds at all four placements. A lane
input that feeds a register takes its latest arrival, after three
feedthroughs, for setup and its earliest for hold. Each feedthrough arc is
held under F_max = 1.00 ns by the output budget that its input budget leaves

  output maximum = 7.052 - input maximum - F_max

with 7.052 ns the period less the setup uncertainty. The arcs have no minimum
of their own: an output minimum equals its input minimum less the 0.05 ns hold
uncertainty at most, so no arc needs delay cells. A first set with a 0.15 ns
minimum on every arc put three delay cells on each link bit in the routed
repair and left the link arc at +0.022 ns (runs/north_first_pass.rst). A hop across a channel is budgeted at 0.10 ns, and a lane
launched in the north region reaches the top edge of ``u_pg3`` within
1.50 ns, which includes the north region's clock lateness of up to 0.5 ns
(section 14.7). The budgets, in ns from the mean clock arrival at the
partition's registers, are given in the next table. Slot 0 of ``rs_out`` is
``rs_out_valid[0]`` and bits 31:0 of ``rs_out_i`` and ``rs_out_q``.

==========================  =======  =======  =======  =======  ====================================
Ports                       In max   In min   Out max  Out min  Derivation
==========================  =======  =======  =======  =======  ====================================
``bc_in_*``, ``sd_in_*``    4.80     0.00                       1.50 + 3 x (1.00 + 0.10) at
                                                                ``u_pg0``. Earliest at ``u_pg3``,
                                                                launched on the late clock.
``bc_out_*``, ``sd_out_*``                    1.25     0.00     7.052 - 4.80 - 1.00
``pg_id_in``                4.80     0.00                       Constant, budgeted as the broadcast
``pg_id_out``                                 1.25     0.00     As ``bc_out_*``
``link_in_*``               4.30     0.10                       1.00 from the pin register to
                                                                ``u_pg0``, plus 3 x 1.10 at
                                                                ``u_pg3``. Earliest at ``u_pg0``.
``link_out_*``                                1.75     -0.10    7.052 - 4.30 - 1.00
``rs_in_*``                 5.55     0.50                       3.25 + 0.10 + 2 x 1.10 at
                                                                ``u_pg3``. Earliest as slot 0.
``rs_out_*`` slot 0                           3.80     -0.50    0.10 + 3 x 1.10 + 0.40 from
                                                                ``u_pg0`` to ``path_sum``. Held
                                                                for the late north clock.
``rs_out_*`` slots 1 to 3                     0.50     -0.50    7.052 - 5.55 - 1.00
``rst_n``, ``scan_*``       4.5      0        4.5      0        Registered inside, as section 11
==========================  =======  =======  =======  =======  ====================================

``scan_en`` and ``test_mode`` keep release 1.1's constraints. The longest
chain of each lane closes at 7.05 ns at the worst placement, as the sums in
the next table show.

==========  ==========================================================  =======
Lane        Chain                                                       Sum
==========  ==========================================================  =======
Broadcast   1.50 + 3 x 1.10 + 2.25 inside ``u_pg0``                     7.05 ns
Link        1.00 + 3 x 1.10 + 1.00 + 1.75 to the link register          7.05 ns
Result      3.25 + 0.10 + 1.10 + 1.10 + 1.00 + 0.50 to ``path_sum``     7.05 ns
==========  ==========================================================  =======

The longest one-hop paths are about 3.4 mm (broadcast from the north region
to ``u_pg0``, results from ``u_pg0`` to ``path_sum``) and about 4.5 mm (the
link lane). With repeaters on Metal4 and Metal5 inside the partitions they
take about 2.2 ns at the slow corner with uncertainty and OCV (an estimate).
The short paths are the hops between ``u_pg3`` and the north region. The
result and link lanes are captured there on a clock up to 0.5 ns late, so
slot 0 leaves no earlier than 0.55 ns. The link lane crosses four
partitions, whose feedthroughs take about 0.2 ns each at the fast corner, and
any hold delay it still needs is put in front of the link register by the
top's repair, which flat timing checks.

The budgets count from the mean clock arrival at the partition's registers,
and the derates of section 11 apply to that reference as to a register's
clock: the input's reference is taken late and the output's early, so a
feedthrough arc is timed against about 0.13 ns less than F_max at the slow
corner. Flat timing checks every lane in both
modes at both corners, and reports by name the broadcast from the north
region to ``u_pg0``, the results from ``u_pg0`` to ``path_sum`` and the link
lane from the pin register to the link register.

14.7 Clock and power
--------------------

The clock keeps the structure of section 8.1. The root is the ``clk`` pin on
the bottom edge. The bottom row's tree and the spine driver stand in the
bottom row under ``u_pg0``'s clock pin, the spine climbs about 4.5 mm in the
gap of the partitions' TopMetal1 grid, and the north region's local tree
starts at its end, where one local buffer drives the macro's ``CLK`` and the
registers of its data pins. The four partition clock pins must take the clock
within 0.1 ns of each other. The north region's registers are later than the
partitions' by up to 0.5 ns (an estimate from the DAC row of section 8.1),
and the budgets of section 14.6 count that lateness. A lane launched there
takes it in the 1.50 ns to the top edge of ``u_pg3``, and a lane captured
there takes it in its hold budget. Setup and hold at the macro's data pins
are met as in section 8.1.

The top's port budgets count from the mean arrival of the top's own
registers, nearly all of which are in the north region, and flat timing
counts them from the partitions' registers, which are the many. The bottom
row's pin registers must stand within the port skew limit of both, so its
tree is brought halfway between the partitions and the north region by delay
buffers ahead of its root. The first pass measured, in flat timing at the
slow corner with the sign-off's extraction, the partitions' registers at
1.972 to 2.065 ns, the bottom row's at 1.943 ns and the north region's at
2.281 ns, and the partition clock pins within 0.073 ns (run
``north-checks-2``).

The grid is that of section 10, with the north region's own Metal1 and
TopMetal1 grid under the TopMetal2 stripes. The macro's straps now land among
the north region's logic, whose TopMetal2 grid carries about twelve times the
current of release 1.1's DAC row (an estimate). The top's 1.5 % (18 mV) is
therefore split, about 6 mV for the straps and their cuts and about 12 mV for
the grid beneath the landing. 6 mV over 20 mA allows 0.3 ohm per rail, so
with the cuts of section 10

  R_strap + 2.2 ohm / N <= 0.3 ohm

A strap L um long alone needs a width of at least L/14 um, and four cuts
alone (0.55 ohm) exceed the share, so each strap keeps its ten cuts. The
straps of section 10 (0.26 and 0.27 ohm for one strap alone, 5.4 mV at
20 mA) fit. The top's static IR is run with the north region's activity and
the macro's 20 mA before the north region's TopMetal2 pitch is fixed. The
partition's share stays 1.5 %.

14.8 Unchanged from release 1.1
-------------------------------

The function, arithmetic, memories and slot frame, packets, configuration
targets, the reset of section 7, the top's ports and their edges, the top's
constraints of section 11 and the partition's path units and column are those
of release 1.1. The sign-off limits are also release 1.1's: clocks,
uncertainty, IR shares, layers, cell ceilings (34,000 per partition and
28,000 at the top) and bench goals. The die-area goals join at this build's
RTL freeze. The testbench is that of release 1.1 and runs the cases of
section 13.6, which the model writes with the cycle relations of the
Interface Specification, section 12. The bench's latency figure is expected
at 19. Releases 1.0 and 1.1 rebuild unchanged, with byte-identical GDS.

14.9 RTL freeze
---------------

The north build's RTL is frozen at commit ``8c6543d``. Its first full pass
called for two RTL changes, each from a report: the position is registered
in the partition for its decode, since the decode from ``pg_id_in`` at its
lane budget missed by 3.1 ns in synthesis, and ``pg_id_out`` is registered,
since a feedthrough of the constant position left ``pg_id_in`` of ``u_pg1``
to ``u_pg3`` without a launching register at the top (run
``north-top-signoff-1``). On that RTL both north levels give SIGNOFF PASS
(runs ``north-pg-signoff-3`` and ``north-top-signoff-2``). Coverage is judged
on every run from this freeze on.


14.10 Status clear (release 1.3)
--------------------------------

Release 1.3 adds the ``CLEAR`` packet (Interface Specification, section 13),
so that a test set can clear ``st_error`` without a reset, which would leave
the trajectory and coefficient memories undefined (section 6.3). It is built
as a functional ECO on release 1.2's routed top. Release 1.2's RTL, scripts
and database stay as they are: ``make`` rebuilds that database in
``build/north``, copies the sources into ``build/north_eco/src`` and applies
the patches in ``eco/`` there, synthesizes the patched top and runs the ECO
stage on release 1.2's routed database. The partition is release 1.2's, and
its layout, views and sign-off serve release 1.3 unchanged. The sign-off
level is ``londrina_north_eco``, with the locked limits of ``londrina_north``
and a frozen table whose start is release 1.2's routed top.

The function changes in three modules, as given in the next table.

=================  ==============================================================
Module             Change
=================  ==============================================================
``pkt_decoder``    Type 0x8 is known, and its path field is not checked. A
                   completed ``CLEAR`` writes no lane word (``cfg_valid`` stays
                   low) and raises no range error. A new register,
                   ``clear_pulse``, is set in the cycle after the last byte of a
                   ``CLEAR`` with bit 0 set, in the stage of ``error_pulse``.
``status_source``  A new register, ``lane_clear``, takes ``clear_pulse`` in the
                   stage of ``lane_error``.
``status_output``  ``st_error`` takes ``(st_error and not lane_clear) or
                   lane_error``.
=================  ==============================================================

A ``CLEAR`` takes the decoder's default branch, as RATIO does, so the lane's
field registers may take its bytes, but with ``cfg_valid`` low, under which
no partition reads them. The field registers' next-state logic is then
unchanged. The clear pulse passes the same two registers as a decoder error
(``error_pulse``, then ``lane_error``), so that it meets the status output
register in the cycle in which an error found in the ``CLEAR``'s own last
byte would (review row E3), and so the ECO adds two registers.

The resampler is unchanged. While the input is lost, every output is
zero-filled with an underrun (section 4), so the resampler's error pulse is
high in every cycle of its output stage and ``st_error`` stays high through
any ``CLEAR`` (review row E1). A term that held the error high on the lost
state would change no output, so it was left out.

The changed cones follow from the comparison of the patched netlist with the
routed top's own, register by register. They are given in the next table.

========================================  ===================================
Item                                      Count
========================================  ===================================
Changed registers (``in_packet``,         5
``parse_error_q``, ``cfg_valid``,
``error_pulse``, ``st_error``)
New registers (``clear_pulse``,           2
``lane_clear``)
New gates of the changed and new cones    17
Old gates that only the changed           10
registers read, removed
========================================  ===================================

The clear net is the fifth net that crosses the partitions. ``lane_clear``
drives one ``sg13g2_buf_16`` at the north end of the TopMetal1 corridor over
the partitions' clock pins, and that buffer drives the two gates of
``st_error``'s new cone in the bottom row, over the corridor and without a
cell in a channel, like the reset, scan enable and test mode, whose drivers
stand at the south end. TopMetal1's spacing of 1.64 um at its pitch of
2.28 um leaves the track next to the clock spine empty whatever the router
does, so the clear net is at least one track from the spine. About 4.4 mm of
TopMetal1 is about 56 ohm and 0.66 pF, which the buffer drives with a slew of
about 0.27 ns at the slow corner.

Each new register is a scan flop on an existing leaf of the north region's
tree, the nearest leaf to the register of its pipeline stage that drives
fewer than eight sinks, since Liberty's fanout limit of 8 holds on the clock
too. It is stitched into its chain between two flops of that leaf, so its
scan hops see no skew (review row E2), and takes its reset and scan enable
from the nearest flops whose nets have room. A chain grows by one flop for
each new register that it takes, and the tree is otherwise unchanged. An old
net that the new gates would take past the fanout limit drives them, with as
many of its nearest old loads as the limit asks, through one new buffer.

The ECO stage places the new cells with every start cell locked, routes the
changed nets incrementally, then fills and repairs antennas. Timing repair
runs on the extracted wires. An old pin whose setup slack the new loads cut
by more than 20 ps, to under 1 ns, drives them through a buffer beside it,
so that its old paths see one small load, and then only the new cells and
nets may be sized or buffered, the two new scan nets among them. The ECO's goals on the frozen
check's figures follow from the cones, as given in the next table.

===================  =======  ===================================================
Figure               Bound    Derivation
===================  =======  ===================================================
``cells_added``      30       17 new gates, 2 registers, 1 strip driver, at most 2
                              fanout buffers, at most 4 buffers that keep an old
                              pin's slack and at most 4 hold buffers on the new
                              scan nets
``cells_removed``    10       The old gates that only the changed registers read
``cells_resized``    0        No start cell may change
``cells_moved``      0        No start cell may move
``nets_rerouted``    126      Twice the 63 nets whose pins change (the new cones'
                              nets and inputs, the changed registers' old cones,
                              the new registers' clock, reset, scan enable and scan
                              nets), for the neighbours that the router reroutes
===================  =======  ===================================================

Latency, throughput, outline, pins and die area are those of release 1.2, and
are measured again on the ECO's layout.


15. Power recovery (release 1.4)
================================

15.1 Build and sources
----------------------

Release 1.4 is release 1.3 (section 14.10) implemented again from RTL for
lower power. Register banks that load in few cycles are clocked through
gates, a disabled path's delay line makes no reads, and the north region's
broadcast register holds the lane's configuration fields between writes.
Both levels are synthesized and laid out again, and each must draw at least
10 % less than release 1.3 on what is not the DAC macro (section 15.10). The
sign-off levels are given in the next table.

==============================  ==============================================
Level                           Contents
==============================  ==============================================
``pathgroup_lp``                Module ``pathgroup`` at two paths with
                                feedthrough lanes, instances ``u_pg0``
                                (bottom) to ``u_pg3`` (top). Power is
                                measured on ``u_pg3``.
``londrina_lp``                 Module ``londrina`` at eight paths, with the
                                bottom row, the north region and ``u_dac``
==============================  ==============================================

The partition's power is measured on ``u_pg3``, because ``u_pg3`` passes 192
live result bits through every feedthrough of the result lane while
``u_pg0`` passes three constant slots. Its figure bounds every copy, and the
top counts each copy at that figure (review row P2).

``make`` builds release 1.4 into ``build/lp``, and ``make RELEASE=1.3`` and
earlier build the earlier releases unchanged. The changed modules are in
``rtl/lp``: ``pathgroup``, ``poly_upsampler``, ``cubic_interp``,
``delay_line``, ``londrina``, ``pkt_decoder``, ``resampler``,
``status_source`` and ``status_output``. They start from release 1.3's RTL, which is release 1.2's
with the ECO's RTL patch applied, and every other module is shared. The
stage scripts and settings of release 1.4 are in ``flow/lp``. No file that
builds releases 1.0 to 1.3 changes in what it builds (review row P1).
The bench, the cases and the model are release 1.3's, that is the committed
files with the ECO's model, bench and cases patches applied to a copy, and
they are used unchanged. Power is measured on the locked ``workload`` case.

15.2 Baseline
-------------

Release 1.3 is measured again by the sign-off's power on the workload case
at the signed-off period, with the partition on ``u_pg3`` and on each other
copy, and with the top counting every copy at one copy's figure. The figures
come from the runs of the run record Power breakdown of release 1.3 and are
given in the next table in the sign-off's groups.

==============================  =========  ========  ==========  =========  =============
Part                            Total      SRAMs     Clock tree  Registers  Combinational
==============================  =========  ========  ==========  =========  =============
Partition, on ``u_pg3``         39.50 mW   16.80 mW  4.29 mW     11.00 mW   7.41 mW
Partition, on ``u_pg0``         37.01 mW   16.90 mW  3.91 mW     10.21 mW   5.99 mW
Top's own logic                 18.70 mW             4.04 mW     10.57 mW   4.08 mW
DAC macro                       24.0 mW
Channel, copies on ``u_pg3``    200.68 mW
Channel, copies on ``u_pg0``    190.73 mW
==============================  =========  ========  ==========  =========  =============

The copies draw 37.01 mW (``u_pg0``) to 39.50 mW (``u_pg3``). Of the 2.49 mW
between them, 1.81 mW is in the interpolators, because the workload enables
the paths of ``u_pg3`` longer than those of ``u_pg0``, and 0.34 mW is in the
lanes. The SRAMs serve the
function in every cycle (section 6.2) and are not recovered. A cut of 10 %
of what is not the DAC macro is 3.95 mW of the partition on ``u_pg3``,
17.67 mW of the channel and, with every copy at its own 10 %, 1.87 mW of the
top's own logic.

15.3 Gated banks
----------------

The banks were chosen from the measured breakdown of release 1.3 (review
row P3). Each bank in the next tables is clocked through a gate of its own,
and its hold multiplexer is removed. A bank's power is the sum over its flops
of the sign-off's per-instance power of release 1.3 in the runs of the run
record Power breakdown of release 1.3, and its saving on the workload is
about that figure, less the power of its gate. The partition's banks are
given per path p, in ``u_upsampler.g_path[p]`` (``point_count`` in
``u_upsampler.g_point[p]``), ``g_path[p]`` and ``g_path[p].u_interp``, with
their flops and their power on ``u_pg3`` for both paths.

=====================  ====================  ==================  ========  ============================  =======
Gate                   Bank                  Module              Flops     Enable (load condition)       Power
=====================  ====================  ==================  ========  ============================  =======
``u_gate_window``      ``window``            ``poly_upsampler``  2 x 256   A trajectory read returns     2.62 mW
                                                                           for the enabled path
                                                                           (``take``)
``u_gate_issued``      ``issued_count``      ``poly_upsampler``  2 x 8     Restart, or a trajectory      0.09 mW
                                                                           read granted to the path
``u_gate_returned``    ``returned_count``,   ``poly_upsampler``  2 x 9     Restart, or ``take``          0.10 mW
                       ``window_loaded``
``u_gate_point``       ``point_count``       ``poly_upsampler``  2 x 13    Restart, or a point issued    0.15 mW
                                                                           for the path
``u_gate_config``      ``path_enable``,      ``pathgroup``       2 x 41    A configuration write to the  0.46 mW
                       ``delay``, ``gain``,                                path (``path_hit``)
                       ``step``
``u_gate_gain``        ``gain_hold``,        ``cubic_interp``    2 x 32    ``phase_third``, one cycle    0.12 mW
                       ``gain_used``                                       in four
``u_gate_tap_next``    ``tap_next_i``,       ``cubic_interp``    2 x 32    ``phase_second``, one cycle   0.11 mW
                       ``tap_next_q``                                      in four
``u_gate_tap``         ``tap_i``, ``tap_q``  ``cubic_interp``    2 x 32    Restart, or a tap update      0.11 mW
=====================  ====================  ==================  ========  ============================  =======

The top's banks are given in the next table. The buffer's gates are in
``u_resampler.g_entry[s]``, one for each of the 16 entries, and the payload's
in ``u_pkt_decoder.g_payload[b]``, one for each byte. Synthesis of release
1.3 kept 31 flops of ``ratio`` and of ``step_ratio``, because bit 31 of a
legal ratio is always 0.

=====================  ====================  ==================  ========  ============================  =======
Gate                   Bank                  Module              Flops     Enable (load condition)       Power
=====================  ====================  ==================  ========  ============================  =======
``u_gate_buffer``      ``buffer[s]``         ``resampler``       16 x 24   A word is written into entry  1.86 mW
                                                                           s (``accept`` with
                                                                           ``write_slot`` at s)
``u_gate_step_ratio``  ``step_ratio``        ``resampler``       31        The cycle after a ratio       0.18 mW
                                                                           write (``ratio_written``)
``u_gate_header``      ``packet_type``,      ``pkt_decoder``     8         A header byte                 0.04 mW
                       ``packet_path``                                     (``is_header``)
``u_gate_payload``     ``payload[b]``        ``pkt_decoder``     5 x 8     Payload byte b                0.21 mW
                                                                           (``is_payload`` with
                                                                           ``byte_count`` at b)
``u_gate_ratio``       ``ratio``             ``pkt_decoder``     31        A ratio write                 0.18 mW
                                                                           (``write_ratio``)
``u_gate_cfg_fields``  ``cfg_path``,         ``pkt_decoder``     47        A lane write                  0.26 mW
                       ``cfg_target``,                                     (``write_lane``, the next
                       ``cfg_index``,                                      state of ``cfg_valid``)
                       ``cfg_data``
=====================  ====================  ==================  ========  ============================  =======

The partition has 16 new gates beside the two datapath gates of section 8.4,
and the top has 25. The gated banks drew 3.76 mW of ``u_pg3`` and 2.73 mW of
the top's own logic in release 1.3. The top's banks exceed the 1.87 mW of
section 15.2. The partition's fall 0.19 mW short of its 3.95 mW, and the
interpolator's banks, which their path's gate already stops while the path
is disabled, save less than their figure. The partition is expected to reach
its goal with the delay-line reads of section 15.6 (an estimated 5.0 mW),
the switching power of the gated flops' clock pins (about 0.4 mW on
``u_pg3`` by the run record) and the idle tree below each gate, which the
bank figures leave out.

15.4 Gates
----------

Every gate is the ``clock_gate`` wrapper of section 2.1 around
``sg13g2_slgcp_1``. Its enable is the bank's existing load condition, as
given in section 15.3, and its test enable is ``scan_en``, so every gate is
open in ``shift`` and the scan chains are unchanged. Every gate is also open
while its level's local reset is asserted, because a random start state can
hold that reset low with no falling edge, and a closed gate would then leave
its bank uncleared.

The configuration gates (``u_gate_config`` and every gate at the top) hang
from the free clock. None hangs below a path's datapath gate of section 8.4,
because a disabled path must still take the write that enables it (review
row P6). The interpolator's three gates hang below the path's datapath gate,
since their banks belong to the fading arithmetic that a disabled path
stops.

The ``bc_in`` capture register of every partition stays on the free clock. A
gate there would take ``bc_in_cfg_valid`` as its enable, which reaches
``u_pg0`` at up to 4.80 ns after three feedthroughs (section 14.6), and would
have to meet a clock-gating setup at the gate's clock pin, about 1 ns ahead
of the bank's (the gate's 0.63 to 0.83 ns into its bank at the slow corner,
plus its setup). No partition budget covers that check (review row P5).

15.5 Configuration fields held at their source
----------------------------------------------

Between writes the north region's broadcast register holds ``cfg_path``,
``cfg_target``, ``cfg_index`` and ``cfg_data`` at the values of the last
write. Its 47 field bits are clocked through ``u_gate_cfg_fields``, whose
enable ``write_lane`` is the next state of ``cfg_valid``, so the fields
change only in the cycle in which ``cfg_valid`` is set. The partitions read
the fields only with ``cfg_valid``.

In release 1.3 the fields already held the last write's values, except after
a ``CLEAR`` whose word lay in the RATIO range. Such a ``CLEAR`` loaded them
with ``cfg_valid`` low (Interface Specification, section 14). Release 1.4
leaves the ``CLEAR`` out of ``write_lane``, so the field bits along the strip
and in every partition's ``bc_in`` register toggle only at writes. The
workload has no ``CLEAR``, so on the workload this measure saves the field
register's own clock, and the lane's activity is that of release 1.3.

15.6 Delay-line reads
---------------------

The read port of each delay line is enabled only while its path's enable
register is 1, so a disabled path's delay line writes every sample and makes
no read. Its read register then holds 0 instead of the sample D + 1 samples
back. The multiplier forms zero products while the path is disabled, so that
sample never reaches a result. After an enabling write the read register
holds 0 in local cycles e and e + 1 and the delayed sample from e + 2, while
the tap register stays 0 until u_0, at least e + 160 (section 5.6). The
cycle relations of section 5.6 are therefore unchanged, and the read
register is still 0 until D + 1 samples have been written since reset.

The delay lines' macros drew 16.46 mW of ``u_pg3`` in release 1.3, because
each line read in almost every cycle. By the macro's typical Liberty (26.0 pJ
per read) and the workload's enable duty, an idle read port saves about
5.0 mW on ``u_pg3``, whose paths are disabled for 73 % and 66 % of the run.
That figure is an estimate from the run record, since the sign-off's power
gives each macro one figure.

15.7 Banks that keep their value in idle cycles
-----------------------------------------------

In release 1.3 every bank of section 15.3 but ``step_ratio`` and the lane's
field register loaded only under its enable and held its value through a
multiplexer in every other cycle. For those banks the gate only replaces the
multiplexer, so they hold the same values in every cycle as in release 1.3,
and no reader is affected. The next table gives the two other banks with the
reason that no reader sees a difference.

==================================  ==================================================
Bank                                Cycles in which it now holds
==================================  ==================================================
``u_resampler.step_ratio``          Release 1.3 loaded ``ratio`` into it on every
                                    edge. ``ratio`` changes only at a ratio write, so
                                    a copy loaded in the cycle after each write
                                    (``ratio_written``) has the same value in every
                                    cycle as release 1.3's.
``u_pkt_decoder.cfg_*``             The fields hold through a ``CLEAR`` that loaded
                                    them in release 1.3 (section 15.5), with
                                    ``cfg_valid`` low. A partition decodes a write
                                    only with ``cfg_valid`` (``path_hit``), and the
                                    trajectory and coefficient memories take
                                    ``cfg_index`` and ``cfg_data`` only with their
                                    write enables, so no reader sees the difference.
==================================  ==================================================

15.8 Clock tree
---------------

Each gate is a node of the clock tree. The placer puts it near its bank, and
the tree below it has the buffers that its fanout and the slew limit need,
since Liberty's fanout limit of 8 on IHP holds on the clock too. A window
gate drives 256 flops, so its branch has at least 32 leaf buffers. The
gate's enable is timed to the gate's clock pin in both modes, by
clock-gating setup and hold, and the hold of a gated bank is checked with
its gate's insertion. The partition's insertion changes, so its timing views
are rebuilt and the top balances the four partition clock pins again within
0.1 ns (section 8.1).

15.9 Unchanged from release 1.3
-------------------------------

The ports and pin sides of both levels, the lanes and their budgets
(section 14.6), the memories and their contents (a delay line's read enable
aside, section 15.6), the clock, the modes, the timing targets and
the floorplan arrangement of section 14.5 are release 1.3's. The latency
stays at most 20 cycles plus the programmed delay, and the function is
release 1.3's at every pin but the configuration field bits between writes
(section 15.5). The outline is derived again from the new cell area, at
54 % of the partition's placeable area (section 9.2) and 50 % of the top's
free area (section 14.5), within the die-area goals of the north levels,
1,383,000 um^2 for the partition and 6,305,000 um^2 for the strip.

15.10 Power goals
-----------------

The power goals join the limits of both levels at release 1.4's RTL freeze,
from the baseline of section 15.2. With P_pg the partition's power of release
1.3 on ``u_pg3`` and P_ch release 1.3's channel with every copy at P_pg, they
are

  P(``pathgroup_lp``) <= 0.9 x P_pg = 0.9 x 39.50 mW = 35.55 mW

  P(``londrina_lp``) <= 24.0 mW + 0.9 x (P_ch - 24.0 mW)
  = 24.0 mW + 0.9 x 176.68 mW = 183.01 mW

where 24.0 mW is the DAC macro. The figures are those of the run record
Power breakdown of release 1.3 (P_ch = 200.68 mW). The top counts each copy
at ``pathgroup_lp``'s figure, which is measured on ``u_pg3``.

15.11 Verification
------------------

The locked bench and cases pass cycle for cycle on release 1.4's RTL and on
its synthesized and final netlists, with the model of release 1.3. Beside
the bench, in files of their own, stand the following properties.

* For each gate, a two-sided property that the gate is open exactly when its
  load condition holds, its local reset is asserted or ``scan_en`` is high.
* For each held register of section 15.7, a property that it changes only in
  cycles with its valid (``ratio_written`` for ``step_ratio``, ``cfg_valid``
  for the lane's fields).

The properties name RTL signals, so they run only where the modules are
RTL. The sign-off runs them as an extra bench in its coverage and mutant
checks, and never on the netlists, which keep none of those names. Its
mutant runs simulate the mutated level as one flattened netlist with its
internal names replaced, so the properties bind nothing there, and a mutant
that only forces a gate open is caught only where it changes an output or
is replaced by the sign-off's proof that it changes none. The properties
are therefore run on the RTL by ``make properties``, and ``make
properties-bad`` forces each of the 14 kinds of gate open in a copy of the
RTL, one run each, and passes only if every run fails on the forced gate's
own property. The fields' property fails with its gate. The property of
``step_ratio`` cannot fail that way, because a copy loaded on every edge has
the same value, and its gate's property covers it. The locked bench alone
still passes with five of the gates forced open (``cfg_fields``, ``ratio``,
``step_ratio``, ``gain`` and ``tap_next``), which is the case that the
properties are there for. A gate that stays closed in ``shift`` fails the
scan shift simulation, which covers the test enable terms (review row P4).
