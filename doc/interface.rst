.. ============================================================================
.. interface.rst
.. Ports, ring protocol and registers of the aligner
.. ============================================================================

=========================
Abalone-TRA interface
=========================

1 Ports
=======

Every input except ``c1_ready`` is registered at its pin, and every output is
driven from a register at its pin. The table below lists the ports of
``abalone_tra``.

====================  ===  =====  =========  =========================================
Port                  Dir  Width  Clock      Function
====================  ===  =====  =========  =========================================
``clk_core``          in   1      .          core clock, 125 MHz (8 ns)
``rst_core_n``        in   1      async      core reset, active low
``clk_ring``          in   1      .          ring clock, 25 MHz (40 ns)
``rst_ring_n``        in   1      async      ring reset, active low
``det_data``          in   32     clk_core   two bits per track, track ``t`` on bits
                                             ``2t+1`` (earlier) and ``2t``
``det_valid``         in   16     clk_core   bit ``t`` qualifies track ``t``'s bits
``c1_data``           out  64     clk_core   four byte pairs, lane ``i`` on bits
                                             ``16i+15`` to ``16i``
``c1_erase``          out  4      clk_core   erasure flag of each lane
``c1_first``          out  1      clk_core   first word of a data set
``c1_valid``          out  1      clk_core   word valid
``c1_ready``          in   1      clk_core   C1 decoder takes the word
``pass_in_data``      in   128    clk_core   write formatter bus
``pass_in_tag``       in   4      clk_core   write formatter tag
``pass_in_valid``     in   1      clk_core   write formatter valid
``pass_out_data``     out  128    clk_core   ``pass_in_data`` two cycles later
``pass_out_tag``      out  4      clk_core   ``pass_in_tag`` two cycles later
``pass_out_valid``    out  1      clk_core   ``pass_in_valid`` two cycles later
``ring_in_data``      in   8      clk_ring   ring byte in
``ring_in_frame``     in   1      clk_ring   high on every byte of a packet
``ring_out_data``     out  8      clk_ring   ring byte out
``ring_out_frame``    out  1      clk_ring   high on every byte of a packet
``test_mode``         in   1      static     test: reset synchronizers bypassed
``scan_en``           in   1      clk_core   scan shift enable, opens every clock gate
``scan_in``           in   16     both       scan chain inputs, chain 15 on ``clk_ring``
``scan_out``          out  16     both       scan chain outputs
====================  ===  =====  =========  =========================================

The pass-through bus has no flow control. ``pass_out_*`` repeat ``pass_in_*``
exactly two ``clk_core`` cycles later, and ``pass_out_valid`` is low during a
core reset and until ``pass_in_valid`` sampled after it has passed both
stages.

Two levels are built from the same RTL, and both have the ports above. The
six-engine derivative differs from the base in its engine count, in two
register fields (section 4) and in its layout. The table below lists the
levels.

==================  =======  ==========================================
Level               Engines  Port budgets and pins
==================  =======  ==========================================
``abalone_tra``     2        base revision, or its timing ECO revision
``abalone_tra_e6``  6        those of the ECO revision
==================  =======  ==========================================

The derivative is signed off against the port budgets of the ECO revision,
in the functional mode at the slow corner: 3.85 ns on ``det_*``, 4.0 ns on
the C1 outputs, 3.2 ns on ``c1_ready``, 3.5 ns on ``pass_in_*`` and on
``pass_out_*``, and 18 ns on ``ring_*`` in and out. Its pins lie on the
edges of the ECO revision, with the ``pass_out_*`` pins in the east half of
the south edge, in the same order from ``pass_out_data[0]`` in the west to
``pass_out_valid`` in the east. Its die is larger than the base's, so the
positions along the edges differ, and its hand-off views carry its own
pin order. Its views name the level ``abalone_tra_e6``.

Releases 1.3 and 1.4 keep the ports above on both levels. The two
revisions of the base that carry their record end are named
``abalone_tra-fix`` and ``abalone_tra-eco-fix``, and the derivative of each
release is built from the same RTL as they are.

2 C1 output
===========

A word moves in a cycle in which ``c1_valid`` and ``c1_ready`` are both
high. Once ``c1_valid`` is high it stays high, with ``c1_data``,
``c1_erase`` and ``c1_first`` unchanged, until the word moves. ``c1_ready``
may change in any cycle, whether ``c1_valid`` is high or not. The order of
words and lanes, erasure and overrun are given in the specification, section
7. An erased lane carries zero data.

Every data set of a record reaches C1 in order, however long ``c1_ready``
stays low, and the record ends only after its last data set
(specification, sections 3.5 and 7.3). After a long stall the data sets
still held follow one another back to back once ``c1_ready`` is high, each
within the time that the specification, section 7.3, gives, so C1 can see
words of a record several thousand cycles after its closing mark. The record ends when the last word of its last data set
enters the output stage, which holds up to three words. With ``c1_ready``
high, a sync mark of the next record is found if its last bit reaches
``det_data`` 3 or more cycles after the cycle in which the last word moves,
and one that comes 0 to 2 cycles after it may start the next record or
count as one found while the record end waits (``SYNC_WAITING``,
specification, section 3.6). If ``c1_ready`` is low while only the last
three words of the record remain, the record ends without waiting for them,
in the cycle after the fourth-last word moves, and a sync mark is found if
its last bit reaches ``det_data`` 6 or more cycles after that move. The
last three words move once ``c1_ready`` rises, ahead of every word of the
next record.

In releases 1.0 to 1.2 a stall of more than 9,252 cycles in one data set
could end the record at its closing mark, so that C1 saw none of its later
data sets, and the words sent after such a stall could carry wrong byte
pairs with clear flags. A track that left the record seven or more intervals
before its end could also come back in later data sets with wrong pairs and
clear flags, with no stall at all.

3 Ring
======

3.1 Packets
-----------

A packet is seven bytes on consecutive ``clk_ring`` cycles with the frame
high on each. The ring master sends a packet only after the previous one
has come back to it.

======  =================================================================
Byte    Content
======  =================================================================
0       bits 7 and 6: operation (01 read, 10 write, 11 reply, 00 other);
        bits 5 to 0: hop count
1       register address
2 to 5  data, bits 7 to 0 first
6       status: 00 as sent; 01 done, 02 busy, 03 refused in a reply
======  =================================================================

3.2 Node behaviour
------------------

The node passes every byte and its frame to its output one ``clk_ring``
cycle later, with two exceptions. A read or write packet whose hop count is
not zero leaves with the hop count less one. A read or write packet whose
hop count is zero is taken in and not passed on, and the node's output stays
idle (frame and data low) while it arrives. Once the access is complete, the
node sends a reply: operation 11 and hop count zero, the address, the
register's value after the access, and the status. A reply starts at most 16
``clk_ring`` cycles after the last byte of the request, and is sent only
after the input has been idle for a cycle. Bytes that arrive while a reply
is being sent are dropped. A packet addressed to the node that ends before
its seventh byte is dropped without a reply.

The status is 02 (busy) when the core is in reset, or left it less than
128 ns before the request's last byte. When the core left reset 128 to 208
ns before the last byte, the status may be busy or not, depending on the
phase of the two clocks: the core reports itself ready 16 ``clk_core``
cycles after its reset ends, and the report takes up to two ``clk_ring``
cycles through the ring's synchronizer. A busy access has no effect. The status is 03 (refused) for an unmapped address, a write to a
read-only register, a write of a field outside its range (``H`` is checked
against the ``W`` of the same write), or a write with an unused bit set.
Such an access has no effect either, and the reply carries the register's
unchanged value (zero for an unmapped address). The data of a busy reply
carries no meaning. A packet of more than seven bytes addressed to the node
is carried out at its seventh byte and the rest is dropped, and the status
byte of a request is ignored.

4 Registers
===========

Every register is 32 bits wide. Unused bits read as zero and must be written
as zero. The settings are held in the core domain only. The table below
gives the register map.

==========  ==================  ======  ===============  ======================================
Address     Name                Access  Reset            Fields
==========  ==================  ======  ===============  ======================================
``0x00``    ``ID``              RO      see text         ``0x5452_0000`` plus ``ENGINE_COUNT``
``0x01``    ``LOSS``            RW      ``0x000F_0210``  ``W`` in 5:0 (4 to 32), ``H`` in 13:8
                                                         (1 to ``W``), ``G`` in 19:16 (0 to 15)
``0x02``    ``TRACK_ENABLE``    RW      ``0x0000_FFFF``  bit ``t`` enables track ``t``
``0x03``    ``STATUS``          RO      0                15:0 track ``t`` present on bit ``t``
                                                         (set at its join, cleared when it
                                                         leaves the record or the record ends
                                                         but not at its closing mark, 0 while
                                                         no record is active), 16 record
                                                         active, 17 record closing, 31:24
                                                         engine ``e`` busy on bit ``24 + e``
``0x04``    ``CLEAR``           WO      .                bit 0 set: every counter to zero;
                                                         0 has no effect
``0x10+t``  ``LOSSES[t]``       RO      0                losses declared on track ``t``
``0x20+t``  ``ERASED[t]``       RO      0                codewords of track ``t`` sent erased
``0x30+t``  ``MISSED[t]``       RO      0                marks missed on track ``t``
``0x40``    ``DATA_SETS``       RO      0                data sets sent
``0x41``    ``OVERRUNS``        RO      0                track rows sent erased by overrun
``0x42``    ``JOBS_POSTED``     RO      0                recovery jobs posted
``0x43``    ``JOBS_ABANDONED``  RO      0                recovery jobs abandoned
``0x44``    ``RECORDS``         RO      0                records started
``0x45``    ``SYNC_WAITING``    RO      0                sync marks found while the record
                                                         end waits, release 1.3
``0x46``    ``BACKLOG_FULL``    RO      0                interval ends lost at a full
                                                         backlog, release 1.3
==========  ==================  ======  ===============  ======================================

Every counter holds 16 bits in bits 15 to 0 and stops at ``0xFFFF``. A read
returns a snapshot taken in the core domain. A read of ``CLEAR`` returns zero.
A loss declared in the provisional interval that follows a missed mark
(specification, section 3.5) is counted in ``LOSSES[t]`` once the track has
framed that interval's codeword 16, 136 or 137 cycles after the miss, and
not at all if the interval is withdrawn.

``SYNC_WAITING`` counts one for each sync mark that a track finds after it
has ended or left the record and before the record end (specification,
section 3.6). ``BACKLOG_FULL`` counts one for each interval end that a track
loses at a full backlog (specification, section 7.3). Both are cleared with
the other counters by ``CLEAR``. The events of both are held for each
track until its turn. Sync marks are taken from four tracks a cycle, one of
each group of four, in a round of 4 cycles, so a mark shows in
``SYNC_WAITING`` 3 to 6 cycles after the cycle in which it occurs. Two sync
marks can share one bit at most, so a track finds them at least 7 cycles
apart and none is lost in the round. Interval ends lost at a full backlog
are taken one track a cycle, in a round of 16 cycles, so one shows in
``BACKLOG_FULL`` 3 to 18 cycles after the cycle in which it occurs. A
track's interval ends lie at least an interval apart, so none is lost in
that round. Both counters can move that much apart from the other counters.
An event is discarded only when it reaches the counter in the cycle of a
clear, so a sync mark found up to 6 cycles, or an interval end lost up to
18 cycles, before a ``CLEAR`` can be counted after it. A read while the record end
waits returns the sync marks counted so far, and ``STATUS`` then still
reads the record active and closing.

Addresses ``0x45`` and ``0x46`` are mapped from release 1.3 on. In releases
1.0 to 1.2 they are unmapped, so a read of either is refused with status 03
and returns zero (section 3.2).

Two fields follow the engine count, and the map is otherwise the same on
both levels. ``ID`` reads ``0x5452_0002`` on the base and ``0x5452_0006`` on
the six-engine derivative. The busy bits of ``STATUS`` cover the engines
that exist, bits 25:24 on the base and 29:24 on the derivative, and the
bits above them read zero. An engine reads busy from its grant until it
releases its job.

5 Where requests meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=========================================  =================================================
Case                                       Outcome
=========================================  =================================================
Writer and engine on port A of a track     the write goes first; the engine's read waits
buffer in one cycle                        for the next free cycle
Two ports of a track buffer on one word    never happens: the writer's unwritten words are
                                           taken from its history, never read; an RTL
                                           assertion checks it
Two jobs on one track buffer               the first takes port B, the second port A;
                                           two granted in one cycle take them oldest
                                           first
Third job on one track buffer              waits in the queue until a port is free
Merge and engine writes to one alignment   carried out in the order posted
buffer word
Forward writes, engine writes and aligner  forward writes first, then the aligner, then
reads on one alignment buffer              engines, lowest number first with two engines
                                           and in turn with more
Counter event and ``CLEAR`` in one cycle   the counter reads zero afterwards
Settings write during a record             carried out at once; the loss decisions of
                                           intervals in progress may follow either value
``TRACK_ENABLE`` write during a record     takes effect at the next record
``TRACK_ENABLE`` write that meets a        the record takes the old or the new value; the
record's first sync mark                   track whose sync mark started it joins
Ring access during or just after a core    answered busy, no effect (section 3.2)
reset
A core reset during a ring access          answered busy; a write may or may not have
                                           taken effect, so the master reads it back
Ring reset during a packet                 the packet is lost; no reply is sent, and a
                                           write that had reached the core may still
                                           take effect
Packet arriving during a reply             dropped
=========================================  =================================================
