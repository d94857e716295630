.. ============================================================================
.. integration.rst
.. Notes for placing the aligner in the controller
.. ============================================================================

==============================
Abalone-TRA integration notes
==============================

1 Use in the controller
=======================

The controller holds two copies of ``abalone_tra``, one for each half of the
32-channel head. Each copy is a hard block with its own ring node. The ring
master addresses a copy by the hop count of its packets (the interface,
section 3), so the two copies need no strap or identifier of their own, and
their order on the ring sets their hop counts.

2 Clocks and resets
===================

The table below gives what the block expects of its clocks and resets.

============  ==========  ==================================================
Signal        Value       Note
============  ==========  ==================================================
clk_core      8 ns        from the channel rate at two bits a cycle; 40 ns
                          in scan shift
clk_ring      40 ns       asynchronous to clk_core
rst_core_n    async low   released through a synchronizer inside the block
rst_ring_n    async low   released through a synchronizer inside the block
test_mode     static      high only in test; bypasses the reset synchronizers
============  ==========  ==================================================

The clock tree inside the block is built for an insertion delay of at most
3.0 ns and a skew of at most 0.6 ns, to match the neighbouring blocks. Port
budgets count from the mean clock arrival at the block's registers.

3 Port budgets
==============

The table below lists the budgets that the block is signed off against, in
the functional mode at the slow corner. The first column gives the base
revision and the second the timing ECO revision.

=================  ============  ============  ==============================
Interface          Base          ECO           Edge
=================  ============  ============  ==============================
det_* in           3.1 ns        3.85 ns       west, track 0 at the north
c1_* out           3.2 ns        4.0 ns        east
c1_ready in        3.2 ns        3.2 ns        east
pass_in_* in       3.5 ns        3.5 ns        north
pass_out_* out     3.5 ns        3.5 ns        south, west half (base);
                                               south, east half (ECO)
ring_* in and out  18 ns         18 ns         west
=================  ============  ============  ==============================

Each port is driven by an ``sg13g2_buf_4`` and loaded with 10 fF in the
budgets. The pass-through bus takes exactly two register stages of the
block, so the write formatter's path through it is two cycles.

4 Power
=======

The block's supply pins are its TopMetal1 straps. TopMetal2 is left to the
chip, which feeds the block from above. The static IR drop inside the block
is held to 3% of the supply on each of VDD and VSS at the power of the
sustained workload, so the chip's own drop adds to that.
