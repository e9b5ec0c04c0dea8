====================================
Londrina-CIP Interface Specification
====================================

1. Top ports
============

The channel ``londrina`` takes one 34-bit word per cycle from the receive
neighbor on the bottom edge and drives the DAC serializer macro, whose serial
outputs leave through the top edge. The long edges carry no signal pins. All
ports are synchronous to ``clk`` except ``dac_txp`` and ``dac_txn``, which
are the macro's analog outputs. Cycle t is the clock period that ends with
rising edge t + 1, and a value at the pins in cycle t is captured by the pin
register at that edge. The ports are listed in the next table.

================  ====  =====  ======  ==========================================
Port              Dir   Width  Edge    Function
================  ====  =====  ======  ==========================================
``clk``           in    1      bottom  Functional and shift clock
``rst_n``         in    1      bottom  Reset, active low, synchronous at the pin
``rx_i``          in    12     bottom  Sample I, two's complement
``rx_q``          in    12     bottom  Sample Q, two's complement
``rx_cfg``        in    8      bottom  Configuration byte
``rx_sop``        in    1      bottom  Packet start
``rx_valid``      in    1      bottom  Qualifies sample, byte and packet start
``scan_en``       in    1      bottom  Scan shift enable, 0 in ``func``
``test_mode``     in    1      bottom  Test mode, 0 in ``func``
``scan_in``       in    4      bottom  Scan chain inputs
``scan_out``      out   4      bottom  Scan chain outputs
``st_dac_ready``  out   1      bottom  Synchronized macro ready (section 9)
``st_error``      out   1      bottom  Sticky error (sections 7, 13)
``dac_txp``       out   4      top     Macro serial outputs, positive
``dac_txn``       out   4      top     Macro serial outputs, negative
================  ====  =====  ======  ==========================================

The macro ``u_dac`` has the pins in the next table. Its data pins face the
bottom of the DAC row and its serial outputs the top edge.

==========  =====  =====  =====================================================
Pin         Dir    Width  Function
==========  =====  =====  =====================================================
``CLK``     in     1      Clock, 0.9 ns internal insertion
``DATA_I``  in     14     Sum I, setup 1.5 ns and hold 0.4 ns to ``CLK``
``DATA_Q``  in     14     Sum Q, same timing
``VALID``   in     1      Word valid, same timing
``READY``   out    1      Asynchronous ready
``TXP``     out    4      Serial outputs to ``dac_txp``
``TXN``     out    4      Serial outputs to ``dac_txn``
``VDD``,    inout  1      Digital supply on TopMetal1, 20 mA
``VSS``
``AVDD``,   inout  1      Analog supply on TopMetal2, brought out for the chip
``AVSS``
==========  =====  =====  =====================================================


2. Partition ports
==================

Every ``pathgroup`` port is registered at the boundary except ``clk``,
``rst_n``, ``scan_en``, ``test_mode`` and the scan chains. Each lane has one
register per partition. ``bc_out`` is driven straight from the ``bc_in``
register, and result slot s + 1 of ``rs_out`` straight from the ``rs_in``
register of slot s. The ``_in`` ports are on the bottom edge and the ``_out``
ports on the top edge, except the status lane, which runs down, and scan
chains 4 to 7. The ports are listed in the next table, with ``PATHS = 1``.

==============================================  ====  ========  ==========================================
Port                                            Dir   Width     Function
==============================================  ====  ========  ==========================================
``clk``, ``rst_n``                              in    1         Clock, reset from the top's register
``scan_en``, ``test_mode``                      in    1         Scan controls
``scan_in``, ``scan_out``                       both  8         Chains 0 to 3 up, 4 to 7 down
``pg_id_in``                                    in    2         Position, 0 at ``u_pg0``
``pg_id_out``                                   out   2         Registered ``pg_id_in`` plus 1
``bc_in_valid``, ``bc_out_valid``               both  1         Resampled sample valid
``bc_in_i``, ``bc_in_q``                        in    16 each   Resampled sample
``bc_out_i``, ``bc_out_q``                      out   16 each   Resampled sample
``bc_in_cfg_valid``, ``bc_out_cfg_valid``       both  1         Configuration write valid
``bc_in_cfg_path``, ``bc_out_cfg_path``         both  4         Global path index
``bc_in_cfg_target``, ``bc_out_cfg_target``     both  3         Target (section 5)
``bc_in_cfg_index``, ``bc_out_cfg_index``       both  8         Memory index
``bc_in_cfg_data``, ``bc_out_cfg_data``         both  32        Write data
``rs_in_valid``                                 in    3         Slots 0 to 2 from below, 0 at ``u_pg0``
``rs_in_i``, ``rs_in_q``                        in    48 each   Slot s, path p at bits
                                                                ``[(s*PATHS+p)*16 +: 16]``
``rs_out_valid``                                out   4         Slot 0 own, slot s + 1 from ``rs_in``
``rs_out_i``, ``rs_out_q``                      out   64 each   Same packing, four slots
``sd_in_ready``, ``sd_in_error``                in    1 each    Top edge, from above or ``dac_if``
``sd_out_ready``, ``sd_out_error``              out   1 each    Bottom edge, registered
==============================================  ====  ========  ==========================================

The top connects ``u_pg(k+1).bc_in`` to ``u_pgk.bc_out`` and
``u_pg(k+1).rs_in`` to slots 0 to 2 of ``u_pgk.rs_out``. ``path_sum`` takes all
four slots of ``u_pg3.rs_out``, where slot s holds the path of partition
3 - s. ``u_pg3.sd_in`` comes from ``dac_if``, and the status outputs from
``u_pg0.sd_out``. The unused ``bc_out`` of ``u_pg3`` and slot 3 of the lower
partitions' ``rs_out`` are left open, because one netlist serves all four
placements. The lane registers behave as in the next table, with c a local
cycle of the partition. Local cycles are counted from the partition's reset
release, so local cycle 0 is cycle R0 + 2.

=====================  =======================================================
Lane                   Relation
=====================  =======================================================
Broadcast              Partition k's ``bc_in`` register holds what the top's
                       broadcast register held 1 + k cycles earlier.
Result valid           ``rs_out_valid[0]`` in c + 5 equals ``bc_in_valid`` in
                       c, whatever the delays and enables.
Status ready           ``sd_out_ready`` in c + 1 is ``sd_in_ready`` in c.
Status error           ``sd_out_error`` in c + 1 is ``sd_in_error`` in c or
                       the partition's own error pulse in c.
Position               ``pg_id_out`` in c + 1 is ``pg_id_in`` in c plus 1. Path
                       decode uses the registered ``pg_id_in``, which is valid
                       in partition k from local cycle k + 1, before the
                       first lane write can arrive.
=====================  =======================================================


3. Input word
=============

Every cycle with ``rx_valid`` high carries one sample (``rx_i``, ``rx_q``) into
the resampler's elastic buffer and one byte (``rx_cfg``, ``rx_sop``) into the
packet decoder. A word with ``rx_valid`` low carries nothing, and its other
bits are ignored. The samples are 12-bit two's complement. The rate at which
valid words arrive is set by the contract of the Channel Specification,
section 4. The words dropped after reset are given in section 8.


4. Packets
==========

A packet starts with a header byte on a valid word with ``rx_sop`` high. The
header is {type[3:0], path[3:0]}, type in bits 7:4. The payload bytes follow on
later valid words, which need not be consecutive cycles, and multi-byte fields
are little-endian. Valid words with ``rx_sop`` low outside a packet are idle
and ignored. The packet types are given in the next table.

======  ==========  ===================  =====================================================
Type    Name        Payload bytes        Field and legal values
======  ==========  ===================  =====================================================
0x1     TRAJ        index (1), I (2),    Trajectory sample T[index] of the path, I and Q
                    Q (2)                signed Q0.15, index 0 to 255.
0x2     DELAY       D (1)                Path delay in samples, 0 to 254.
0x3     GAIN        g (2)                Path gain, U1.15, every value legal.
0x4     ENABLE      e (1)                Bit 0 enables the path, bits 7:1 are ignored.
0x5     STEP        s (2)                Fading step, U0.16 upsampled points per tap
                                         update, 0 to 0x4000.
0x6     COEF        index (1), h (2)     Coefficient h[index] of the partition that holds
                                         the path, signed Q1.14, index 0 to 255.
0x7     RATIO       r (4)                Resampling ratio, U2.30, 0x2000_0000 to
                                         0x4000_0000. The path field is ignored.
======  ==========  ===================  =====================================================

Paths are numbered 0 to 4 * ``PATHS`` - 1, so 0 to 3 as built. Path p is
path p mod ``PATHS`` of partition floor(p / ``PATHS``), which is partition p as
built. Coefficient index
ph * 8 + j holds tap j of polyphase phase ph.


5. Configuration targets
========================

A complete packet with legal values becomes one write on the broadcast lane,
except RATIO, which writes the top's ratio register. The lane carries the
fields path (4 bits), target (3), index (8) and data (32). Every partition
decodes every write and takes those whose path it holds. The targets, their
lane data and their reset values are given in the next table.

======  ======  ====================  ==============================  ==============
Target  Packet  Lane data             Destination                     Reset value
======  ======  ====================  ==============================  ==============
0       TRAJ    {Q, I}                Trajectory memory word          undefined
                                      ``index`` of the path
1       DELAY   data[7:0]             Path delay register             0
2       GAIN    data[15:0]            Path gain register              0
3       ENABLE  data[0]               Path enable register            0
4       STEP    data[15:0]            Path step register              0
5       COEF    data[15:0]            Coefficient memory word         undefined
                                      ``index``
none    RATIO   not on the lane       Ratio register at the top       0x4000_0000
======  ======  ====================  ==============================  ==============

Memory contents are undefined after every reset (Channel Specification,
section 6.3). Coefficients and the trajectory must be written after reset
before a path is enabled.


6. Timing of configuration effects
==================================

Let t be the pin cycle of a packet's last byte, and k the partition that
holds the packet's path. The lane write is in the top's broadcast register in
cycle t + 3 and in partition k's ``bc_in`` register in cycle b = t + 4 + k, in
the order in which the packets completed. L(x) = x - R0 - 2 is the local
cycle of cycle x (section 2), and tap updates u_n follow the Channel
Specification, section 5.6. The effect of each
write is given in the next table.

==========  ==================================================================
Packet      Effect
==========  ==================================================================
DELAY       The register holds the new value from b + 1. The first read
            register that uses it is that of cycle t + 7 + k, and the first
            word at the macro's pins that uses it is that of cycle t + 13, for
            every partition.
GAIN        The register holds the new value from b + 1. The gain is used from
            the first update n with L(b) <= u_n - 9. Its tap is in the tap
            register from local cycle u_n + 1 and reaches the macro's pins in
            local cycle u_n + 7 - k.
STEP        As GAIN. The step of update n forms P_(n+1), so the new step first
            moves the window position of update n + 1.
ENABLE 1    If the path is disabled, the enable register is 1 from
            local cycle e = L(b) + 1 and the path restarts. Its tap is 0
            until u_0, the first local cycle at or after e + 160 with u_0 = 0
            modulo 16. The first nonzero result is in result slot 0 in local
            cycle u_0 + 3 and at the macro's pins in u_0 + 7 - k. Enabling a path that is already
            enabled changes nothing.
ENABLE 0    The enable register is 0 from d = b + 1. Products formed from d
            are zero, and the path's contribution is gone from the macro's pins
            from cycle t + 11.
TRAJ        The memory is written in cycle b. Whether a running path uses it
            is given in section 8.
COEF        Written in cycle b if every path of the partition has its enable
            register at 0 in cycle b, otherwise dropped (section 7).
RATIO       The ratio register holds the new value from t + 3. With c0 the
            pin cycle of the first accepted word, the new ratio is first added
            at accumulator step t - c0, and output t - c0 + 1 is the first to
            use it (step 0 and output 1 if t = c0). In the neighbor's
            numbering, its addition in cycle c uses the last ratio whose last
            byte it sent in a cycle before c.
==========  ==================================================================


7. Errors
=========

Every error sets ``st_error``, which stays high until reset. The errors and
their outcomes are listed in the next table, with t the pin cycle of the byte
or word that reveals the error.

===========================  ==========================================  ============
Error                        Outcome                                     ``st_error``
                                                                         from cycle
===========================  ==========================================  ============
Unknown type (0x0, 0x8 to    Packet dropped. Bytes up to the next        t + 4
0xF) in a header             ``rx_sop`` are skipped, and that packet
                             start is no abort.
Path >= 4 * ``PATHS`` in a   As unknown type. Not checked for RATIO.     t + 4
header
DELAY of 255                 Packet dropped on its last byte.            t + 4
STEP above 0x4000            Packet dropped on its last byte.            t + 4
RATIO outside 0x2000_0000    Packet dropped, ratio unchanged.            t + 4
to 0x4000_0000
``rx_sop`` inside an         The incomplete packet is dropped. The new   t + 4
incomplete packet            packet starts with this byte.
COEF while any path of its   Write dropped in partition k and flagged    t + 6 + 2k
partition is enabled         on the status lane.
Input overrun                Sample dropped and not counted (Channel     t + 3
                             Specification, section 4). The word's
                             configuration byte is still decoded.
Input underrun in            Missing window word reads as 0 for this     c0 + 8 + i
resampler output i           output.
Input lost                   Every later window reads 0, and later       already set
                             samples are dropped without an overrun
                             error until reset. Their configuration
                             bytes are still decoded.
===========================  ==========================================  ============

A packet that reset interrupts is lost without an error. GAIN, ENABLE, TRAJ
and COEF values are never rejected for their content.


8. Requests on one address or resource
======================================

Where two requests meet on one register, memory word or port, the outcome is
fixed as in the next table, or the order is stated to be free.

=========================  ====================================================
Requests                   Outcome
=========================  ====================================================
Two writes to one          Applied in packet order, so the later packet wins.
register or word           The lane carries one write per cycle.
TRAJ write against the     The write takes the port, and a read of that cycle
path's read (port)         is deferred to the next one. Writes are at least
                           six cycles apart, so the deferred read always
                           completes.
TRAJ write of T[j],        Used if L(b) <= e. Not used if L(b) >= e + 40, and
j = 0 to 7, against        next read as index j + 256 (next row). Between them
the restart loads          the order is free.
TRAJ write of T[j],        With m_n the upsampled point index of update n,
j >= 8, against the        counted without wrap from the restart, let n_a be
running path               the first update with m_n >= 32j - 230 and n_b the
                           first with m_n >= 32j - 227. The write is used if
                           L(b) <= u_(n_a) - 1 and not used on this pass if
                           L(b) >= u_(n_b) - 25. Between them the order is
                           free. Here j is the index counted without wrap, so
                           memory word w serves j = w, w + 256 and so on, and
                           is read once per pass.
COEF write while a path    Dropped and flagged. The check is the enable
of the partition runs      registers in cycle b, so a COEF packet completed
                           after an ENABLE 1 of a path of that partition is
                           always dropped and one completed before it is
                           always written.
Delay-line read against    Separate ports. A delay of 0 to 254 never reads the
write                      address written in the same cycle, and 255 is
                           rejected.
Delay change in            Takes effect as in section 6. Samples are skipped
mid-stream                 or repeated at the change. The read register
                           is 0 while fewer than D + 1 samples have been
                           written since reset, with D sampled at the read.
Gain or step change in     Takes effect at the update given in section 6. No
mid-stream                 tap mixes old and new values.
Ratio change in            Takes effect at the step given in section 6, on
mid-stream                 both sides of the link.
Packet start inside a      Error, the old packet is dropped, the new one starts
packet                     (section 7).
Word at the pins in R0     Dropped without an error, as are the words in R0 + 1
(first cycle after         to R0 + 3. The word at R0 + 4 is the first accepted.
reset)                     Bytes of a packet begun in a dropped word arrive
                           without their header and are idle.
=========================  ====================================================


9. DAC interface
================

The macro's ``VALID`` in cycle c + 1 is high when all four slots of
``u_pg3.rs_out_valid`` and the synchronized ready are high in cycle c.
``DATA_I`` and ``DATA_Q`` are 0 whenever ``VALID`` is 0. After reset the
first word with the slot valids high reaches the macro's pins in cycle
c0 + 19. There is no backpressure. While ``VALID`` is low the channel keeps
running and its words are discarded, and when ready returns, ``VALID`` rises
with the word of that cycle.

A change of ``READY`` at the macro's pin in cycle t is first sampled at edge
t + 1, with one cycle of uncertainty from the synchronizer. Its effects follow
in the cycles of the next table.

======================  ==========
Signal                  Cycle
======================  ==========
Synchronized ready      t + 2
``VALID`` at the pins   t + 3
``u_pg3.sd_out_ready``  t + 3
``st_dac_ready``        t + 7
======================  ==========

``dac_txp`` and ``dac_txn`` are the macro's ``TXP`` and ``TXN``, brought
straight to the top edge.


10. Status outputs
==================

The status outputs are registered at the top and are listed in the next
table.

================  ============================================================
Output            Meaning
================  ============================================================
``st_dac_ready``  Synchronized ``READY`` after the status lane. 0 in reset.
``st_error``      Sticky OR of every error of section 7 at both levels. Set
                  from the cycle given there, cleared only by reset.
================  ============================================================


11. Two paths per partition
===========================

The dual-path build sets ``PATHS = 2``. Sections 1 to 10 hold for it with the
differences of this section. Paths are numbered 0 to 7, and path p is path
p mod 2 of partition floor(p / 2). The result lanes are twice as wide, as
given in the next table, with the packing of section 2.

==============================  ====  ========  ==========================================
Port                            Dir   Width     Function
==============================  ====  ========  ==========================================
``rs_in_i``, ``rs_in_q``        in    96 each   Slot s, path p at bits ``[(s*2+p)*16 +: 16]``
``rs_out_i``, ``rs_out_q``      out   128 each  Same packing, four slots
==============================  ====  ========  ==========================================

``path_sum`` adds the eight results in two cycles (Channel Specification,
section 5.4), so every relation at the macro's pins comes one cycle later
than at one path. The synchronized ready still gates the last stage, so the
relations of ``READY`` are unchanged. The relations that move are given in
the next table.

=========================  ==========================  ==========================
Relation                   One path                    Two paths
=========================  ==========================  ==========================
First word after reset     c0 + 19                     c0 + 20
DELAY, first word used     t + 13                      t + 14
GAIN, STEP, tap at pins    local u_n + 7 - k           local u_n + 8 - k
ENABLE 1, first result     local u_0 + 7 - k           local u_0 + 8 - k
at the pins
ENABLE 0, contribution     t + 11                      t + 12
gone
``VALID`` in cycle         slot valids in c - 1,       slot valids in c - 2,
                           ready in c - 1              ready in c - 1
``READY`` to ``VALID``     t + 3                       t + 3
=========================  ==========================  ==========================

The coefficient memory serves path 0 in slots 0 to 7 and path 1 in slots 8
to 15. The trajectory memory holds path 0 in bits 31:0 and path 1 in bits
63:32, and a TRAJ write changes only its path's half. Requests of the two
paths meet on the trajectory memory's port as given in the next table.

=========================  ====================================================
Requests                   Outcome
=========================  ====================================================
TRAJ write against either  The write takes the port, and no read of either
path's read                path is made in that cycle.
Reads of the two paths     A path's reads for the running window are made only
                           while the other path holds the multiply-accumulate
                           unit, in slots 8 to 13 for path 0 and 0 to 5 for
                           path 1, so they never meet.
Restart loads of both      The eight loads after a restart take cycles in which
paths                      neither a write nor a window read is made, path 0
                           first while both wait.
=========================  ====================================================

A deferred window read completes in the next cycle, as at one path. A path
wants its window read from the first slot of its window, and writes are at
least six cycles apart, so a deferred read never reaches the window's last
slot. The write-visibility rows of section 8 hold for each path with its own
restart cycle e and updates u_n, including when its loads wait behind the
other path's loads and writes.


12. North derivative
====================

The north build (Channel Specification, section 14) sets ``PATHS = 2``,
places the decoder, the resampler, the path sum and the status source in the
north region beside the macro, and carries every lane through the partitions
without a register. Sections 1 to 11 hold for it with the differences of
this section. The top's ports, their edges and their timing do not change,
nor do the packets, the configuration targets and the outcome of each error.

The reset release of the Channel Specification, section 7, is unchanged. The
top leaves reset in R0 + 1 and the partitions in R0 + 2, the words at the
pins in R0 to R0 + 3 are dropped, and the word at R0 + 4 is the first
accepted. That word is on the link lane in R0 + 5, and no lane carries a
valid word before.

12.1 Partition ports
--------------------

The partition's ports differ from sections 2 and 11 as given in the next
table, at two paths. The ``bc_in`` register, the slot-0 result register, the
error register and the position registers are the only registers on the
partition's lanes. The
clock, reset, scan and test ports are unchanged.

======================  ====  =====  ======  ================================================
Port                    Dir   Width  Edge    Source and change from release 1.1
======================  ====  =====  ======  ================================================
``bc_in_*``             in    81     top     Taken by the ``bc_in`` register and passed to
                                             ``bc_out_*``. Was on the bottom edge.
``bc_out_*``            out   81     bottom  ``bc_in_*`` of the same cycle, no register.
                                             Was on the top edge and registered.
``rs_in_*``             in    195    bottom  Passed to slots 1 to 3 of ``rs_out_*``. Was
                                             registered.
``rs_out_*`` slot 0     out   65     top     The slot-0 register (``rs_out_valid[0]`` and
                                             bits 31:0 of ``rs_out_i`` and ``rs_out_q``).
                                             Unchanged.
``rs_out_*`` slots 1-3  out   195    top     Slots 0 to 2 of ``rs_in_*`` of the same cycle,
                                             no register. Were registered.
``sd_out_ready``        out   1      bottom  ``sd_in_ready`` of the same cycle, no
                                             register. Was registered.
``sd_out_error``        out   1      bottom  ``sd_in_error`` of the same cycle or the
                                             partition's error register. Was registered.
``pg_id_out``           out   2      top     ``pg_id_in`` plus 1, registered. Unchanged.
``link_in_*``           in    34     bottom  New. ``link_in_valid``, ``link_in_i[11:0]``,
                                             ``link_in_q[11:0]``, ``link_in_cfg[7:0]`` and
                                             ``link_in_sop``, passed to ``link_out_*``.
``link_out_*``          out   34     top     New. ``link_in_*`` of the same cycle, no
                                             register.
======================  ====  =====  ======  ================================================

``sd_in_*`` stays on the top edge and ``rs_in_*``, ``rs_out_*`` and
``pg_id_in`` keep their edges. The top drives ``u_pg3.bc_in`` from its
broadcast register and ``u_pgk.bc_in`` from ``u_pg(k+1).bc_out``, so the
unused ``bc_out`` is that of ``u_pg0``. It drives ``u_pg0.link_in`` from the
pin register and ``u_pg(k+1).link_in`` from ``u_pgk.link_out``. The result
lane is connected as in section 2, and the input register of ``path_sum``
takes all four slots of ``u_pg3.rs_out``, where slot s holds the paths of
partition 3 - s. The link register takes ``u_pg3.link_out``, ``u_pg3.sd_in``
comes from the status source register, and the status output register takes
``u_pg0.sd_out``.

12.2 Lane relations
-------------------

The lanes behave as in the next table, which replaces the table of section 2.
Local cycles are counted as in section 2.

=====================  =======================================================
Lane                   Relation
=====================  =======================================================
Input link             A word at the pins in cycle t is in the pin register
                       and on ``link_out`` of every partition in t + 1, and
                       in the link register in t + 2.
Broadcast              The ``bc_in`` register of every partition holds what
                       the top's broadcast register held one cycle earlier.
Result valid           ``rs_out_valid[0]`` in c + 5 equals the valid bit of
                       the ``bc_in`` register in c, whatever the delays and
                       enables.
Result                 The input register of ``path_sum`` holds in c + 1 the
                       slot-0 registers of all four partitions in c.
Status ready           The status source register holds in c + 1 the
                       synchronized ready of c, and ``st_dac_ready`` in
                       c + 1 is ``u_pg0.sd_out_ready`` in c.
Status error           The status source register holds in c + 1 the OR of
                       the decoder's and the resampler's error pulses in c.
                       A partition's error register holds in b + 1 the
                       coefficient-write check of the write in its ``bc_in``
                       register in b. ``st_error`` is set from c + 1 when
                       ``u_pg0.sd_out_error`` is high in c.
Position               ``pg_id_out`` in c + 1 is ``pg_id_in`` in c plus 1, and
                       the path decode uses ``pg_id_in`` registered, as in
                       release 1.1. ``u_pg3`` holds 3 from R0 + 6.
=====================  =======================================================

12.3 Cycle relations
--------------------

Every register behind the pins that the decoder and the resampler read is one
cycle later than in release 1.1, the broadcast and result lanes take one hop
each, and ``path_sum`` keeps its two sum stages. The relations that move are
given in the next table, with t the pin cycle of the event as in sections 6,
7 and 9, k the partition that holds the path, and c0 the pin cycle of the
first accepted word.

=================================  ==========================  ==========================
Relation                           Release 1.1                 North
=================================  ==========================  ==========================
Word at the pins in t, in the      pin register, t + 1         link register, t + 2
register that the decoder and
the resampler read
Word at the pins in t, earliest    t + 1                       t + 2
as window word x2 in the
coefficient stage
Output k, accumulator step taken   c0 + 4 + k                  c0 + 5 + k
Step k, ratio register read        c0 + 3 + k                  c0 + 4 + k
Output k, coefficient stage        c0 + 6 + k                  c0 + 7 + k
Output k, top's broadcast          c0 + 9 + k                  c0 + 10 + k
register
Output k, ``bc_in`` register of    c0 + 10 + k + j             c0 + 11 + k
partition j
Last byte of a packet, top's       t + 3                       t + 4
broadcast register
Last byte of a packet, ``bc_in``   b = t + 4 + k               b = t + 5
register of partition k
RATIO, ratio register from         t + 3                       t + 4
DELAY, first read register that    t + 7 + k                   t + 8
uses it
DELAY, first word used at the      t + 14                      t + 13
macro's pins
GAIN, STEP, tap at the macro's     local u_n + 8 - k           local u_n + 6
pins
ENABLE 1, first result at the      local u_0 + 8 - k           local u_0 + 6
macro's pins
ENABLE 0, contribution gone        t + 12                      t + 11
First word at the macro's pins     c0 + 20                     c0 + 19
after reset
``VALID`` in cycle c               slot valids of              slot valids of
                                   ``u_pg3.rs_out`` in c - 2,  ``u_pg3.rs_out`` in c - 3,
                                   ready in c - 1              ready in c - 1
``READY`` to ``VALID``             t + 3                       t + 3
``READY`` to                       t + 3                       t + 3
``u_pg3.sd_out_ready``
``READY`` to ``st_dac_ready``      t + 7                       t + 4
=================================  ==========================  ==========================

The relations of section 6 that are stated in b and in local cycles hold
unchanged with b = t + 5, among them the configuration registers from b + 1,
the memory writes in b, the COEF check in b and the tap updates of GAIN,
STEP and ENABLE 1. A RATIO packet whose last byte is at the pins in t is
still first added at accumulator step t - c0, so the neighbor's side of a
ratio change does not move. The input rate contract of the Channel
Specification, section 4, is unchanged at the pins. The overrun and
input-lost tests are made on the link register, with received(X) counting
the words at the pins in cycles up to X - 3, and a window word of output k
must still be at the pins by c0 + 5 + k.

12.4 Errors
-----------

Every error keeps its outcome of section 7. The decoder's and the
resampler's errors pass the status source register, and a partition's error
passes its error register, so ``st_error`` rises from the cycles given in the
next table.

===================================  ====================  ====================
Error                                Release 1.1           North
===================================  ====================  ====================
Packet errors found by the decoder   t + 4                 t + 6
(unknown type, path out of range,
DELAY of 255, STEP above 0x4000,
RATIO out of range, ``rx_sop``
inside a packet)
COEF while a path of partition k     t + 6 + 2k            t + 7
is enabled
Input overrun                        t + 3                 t + 5
Input underrun in output i           c0 + 8 + i            c0 + 10 + i
Input lost                           already set           already set
===================================  ====================  ====================


13. Status clear
================

Release 1.3 is the north build of section 12 with one packet more, ``CLEAR``,
which clears ``st_error`` without a reset. Sections 1 to 12 hold for it with
the differences of this section. The ports, the lanes, the partitions and
every other packet are unchanged.

13.1 Packet
-----------

``CLEAR`` is given in the next table, in the form of the table of section 4.

======  ==========  ===================  =====================================================
Type    Name        Payload bytes        Field and legal values
======  ==========  ===================  =====================================================
0x8     CLEAR       c (1)                Bit 0 set clears ``st_error``, bit 0 clear does
                                         nothing, bits 7:1 are ignored. The path field is
                                         ignored, as for RATIO.
======  ==========  ===================  =====================================================

The unknown types of section 7 are therefore 0x0 and 0x9 to 0xF. A ``CLEAR``
is never rejected for its content and writes nothing on the broadcast lane.
Like any packet, a ``CLEAR`` broken by ``rx_sop`` is dropped with the error
of section 7, and one cut by reset is lost without an error.

13.2 Clear cycle
----------------

Let t be the pin cycle of the last byte of a ``CLEAR`` with bit 0 set, and
K = t + 6 its clear cycle. Each error of sections 7 and 12.4 has a set cycle
F, the cycle from which it sets ``st_error``, given in the next table with x
the pin cycle of the byte or word that reveals it, as in section 12.4.

===================================  ======================================
Error                                Set cycle F
===================================  ======================================
Packet errors found by the decoder   x + 6
COEF while a path of its partition   x + 7, x the last byte of the COEF
is enabled                           packet
Input overrun                        x + 5
Input underrun in output i           c0 + 10 + i
===================================  ======================================

``st_error`` in cycle c is 1 if an error with F <= c has no clear cycle K
with F < K <= c after it, and 0 otherwise. An error whose set cycle equals a
clear cycle is kept, because the error wins at the status register. Without
such an error, ``st_error`` reads 0 from K. A ``CLEAR`` with bit 0 clear has no
clear cycle.

In the status registers this is a one-cycle clear pulse that passes as many
registers as a decoder error and meets the bottom row's status output
register in cycle K - 1, where its next state is
``(st_error and not clear) or lane_error``.

13.3 Clear against errors and reset
-----------------------------------

The outcome of a ``CLEAR`` whose last byte is at the pins in cycle t, with
bit 0 set, against each error source and reset is given in the next table.
The rows follow from section 13.2, and each assumes that no other error is
set in the cycles that it names. The ``CLEAR``'s own last byte reveals no
decoder error, so x = t holds only for an overrun.

================================  ============================================================
Request                           Outcome
================================  ============================================================
Decoder error at x <= t           Cleared (F <= t + 5). This covers every decoder error
                                  of a packet that ended before the ``CLEAR``, and a
                                  header error one cycle before the ``CLEAR``'s header.
Decoder error at x >= t + 1       Kept (F >= t + 7). A header with an unknown type in
                                  t + 1 gives ``st_error`` 0 in t + 6 and 1 from t + 7.
COEF error of a packet that       Cleared, also while it is in flight: a COEF packet ends
ended before the ``CLEAR``        by t - 2, so F <= t + 5. With x = t - 2,
                                  ``st_error`` is 1 in t + 5 and 0 from t + 6.
COEF error of a packet that       Kept, F >= t + 11.
ended after it
Overrun at x <= t                 Cleared (F <= t + 5).
Overrun at x = t + 1              Kept: F = K, and the error wins, so ``st_error`` does not
                                  fall.
Overrun at x >= t + 2             Kept, after ``st_error`` has read 0 from t + 6.
Underrun of output i              Cleared if c0 + 10 + i <= t + 5, kept otherwise. At
                                  c0 + 10 + i = t + 6 ``st_error`` does not fall.
Input lost                        Every output from the loss on is zero-filled with an
                                  underrun (Channel Specification, section 4), so an error
                                  is set in every cycle and ``st_error`` stays 1 without a
                                  break through any ``CLEAR`` until reset.
Two ``CLEAR`` packets             Each has its clear cycle. A second ``CLEAR`` changes
                                  nothing if no error was set between the two.
Reset                             Reset clears ``st_error`` and the clear pulse's
                                  registers. A ``CLEAR`` whose bytes or pulse are cut by
                                  reset is lost, and ``st_error`` reads 0 after reset
                                  until an error is set.
First accepted word after reset   A ``CLEAR`` whose header is the word at R0 + 4 is decoded
                                  as in any other cycle, and ``st_error``, already 0, stays
                                  0. A header in R0 to R0 + 3 is dropped with its word,
                                  and the payload byte that follows is idle.
================================  ============================================================

13.4 Status outputs
-------------------

The meaning of ``st_error`` in section 10 becomes the one given in the next
table.

================  ============================================================
Output            Meaning
================  ============================================================
``st_error``      Sticky OR of every error of section 7 at both levels, set
                  from the cycle given in section 12.4 and cleared by reset
                  or by a ``CLEAR`` with bit 0 set (section 13.2).
================  ============================================================


14. Low-power release (1.4)
===========================

Release 1.4 (Channel Specification, section 15) is release 1.3 implemented
again from RTL with clock gates. Sections 1 to 13 hold for it with one
difference, on the broadcast lane: between writes its configuration fields
carry the values of the last configuration write. Nothing else changes at
any pin of the top or of a partition. The ports, their widths and edges, the
cycle relations of section 12, the packets, the errors and the ``CLEAR`` of
section 13 are those of release 1.3.

14.1 Configuration fields between writes
----------------------------------------

A configuration write is a cycle in which the top's broadcast register holds
``cfg_valid`` high. In release 1.4 the fields ``cfg_path``, ``cfg_target``,
``cfg_index`` and ``cfg_data`` of that register change only with a write.
In every other cycle they hold the values of the last write, and after reset
they are 0 until the first write. The lane passes through every partition
without a register (section 12.1), so the same values are at every
``bc_in_cfg_*`` and ``bc_out_cfg_*`` port in the same cycle. The partitions
read the fields only with ``cfg_valid``, so no effect of section 6 moves. The
broadcast lane's fields in a cycle without a write are given in the next
table.

==========================  ============================  ============================
Field                       Release 1.3                   Release 1.4
==========================  ============================  ============================
``valid``, ``i``, ``q``     The resampler's output of     Unchanged
                            the cycle
``cfg_valid``               0                             0
``cfg_path``                Path of the last write, or    Path of the last write
                            the header's path field of
                            a later ``CLEAR`` that
                            loaded the fields
``cfg_target``              Target of the last write, or  Target of the last write
                            0 after such a ``CLEAR``
``cfg_index``               Index of the last write (0    Index of the last write (0
                            for targets 1 to 4), or 0     for targets 1 to 4)
                            after such a ``CLEAR``
``cfg_data``                Data of the last write, or    Data of the last write
                            the ``CLEAR``'s word after
                            such a ``CLEAR``
==========================  ============================  ============================

In release 1.3 the decoder assembled a ``CLEAR`` as it does a RATIO packet.
The word has the ``CLEAR``'s payload byte in bits 7:0 and, in bits 31:8, the
second to fourth payload bytes that earlier packets left in the decoder.
Where that word lay in the RATIO range, 0x2000_0000 to 0x4000_0000, the
``CLEAR`` loaded the fields with ``cfg_valid`` low: ``cfg_path`` with its
header's path field, ``cfg_target`` and ``cfg_index`` with 0 and
``cfg_data`` with the word. A ``CLEAR`` with the byte 0x01 that follows a
RATIO packet of 0x3000_0000, with no packet of two or more payload bytes
between them, left ``cfg_data`` at 0x3000_0001. Any other ``CLEAR`` left the
fields as they were, and at reset the fields were 0 in both releases.
