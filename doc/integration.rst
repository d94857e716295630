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
budgets count from the mean clock arrival at the block's registers. The
table below gives the arrival of ``clk_core`` at the registers and macros
of each layout that the chip takes (section 8), from the clock-tree check
of its routed layout (``make fix-clock-check``, ``fix-eco-clock-check``,
``e6-clock-check``, rising edge, no derates) in release 1.4's ``make
signoff``. The sign-off report of each layout's release run, which times
the clock on its own parasitics and with derates, gives a clock latency of
2.527, 2.528 and 2.373 ns at the slow corner. The chip's tree should reach ``clk_core`` at
the block about the mean latency earlier than at the neighbours'
registers.

=======================  =======  ==================  ============
Layout                   Corner   Insertion           Mean latency
=======================  =======  ==================  ============
``abalone_tra-fix``      slow     2.317 to 2.568 ns   2.430 ns
``abalone_tra-fix``      typical  1.555 to 1.797 ns   1.655 ns
``abalone_tra-fix``      fast     1.120 to 1.357 ns   1.207 ns
``abalone_tra-eco-fix``  slow     2.317 to 2.570 ns   2.431 ns
``abalone_tra-eco-fix``  typical  1.555 to 1.797 ns   1.655 ns
``abalone_tra-eco-fix``  fast     1.120 to 1.357 ns   1.207 ns
``abalone_tra_e6``       slow     2.154 to 2.534 ns   2.271 ns
``abalone_tra_e6``       typical  1.447 to 1.707 ns   1.543 ns
``abalone_tra_e6``       fast     1.042 to 1.254 ns   1.123 ns
=======================  =======  ==================  ============

The clock gates stand 0.5 to 1.0 ns earlier in the tree than their
registers, so the insertion delays are about 0.4 ns longer than those of a
tree without gates.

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

The sustained workload draws 71.55 mW in ``abalone_tra-fix`` and
72.32 mW in ``abalone_tra-eco-fix`` at the typical corner, in the power
check of each layout's release run in release 1.4's ``make signoff``. Most
registers sit behind clock gates that open only when their group loads, so
the block's current follows its traffic: on release 1.2's base, a run with
recovery in every track drew 1% more than the workload in the project's own
power script.

5 Pins
======

Every signal pin lies on the edge that the table of section 3 names, on
Metal2 (north and south) or Metal3 (east and west), 0.20 um wide. The least
gap between the centres of neighbouring pins is 2.40 um, between 89 pairs
of pass-through outputs on the south edge, and 2.52 um on the west edge
(the physical design, section 4). The ECO moves only the 133 pass-through
outputs, in the same order, layer and gaps, from the west half of the south
edge to its east half. The table below gives their span along the south
edge, counted from the die's west edge (2783.52 um wide).

============  =========================  =====================================
Revision      ``pass_out_*`` span        Gaps between neighbours
============  =========================  =====================================
base          19.68 to 1,371.36 um       89 of 2.40 um, 42 of 2.88 um, and one
                                         of 1,017 um from the front-end strip
                                         to the open centre
ECO           1,412.16 to 1,749.60 um    89 of 2.40 um, 43 of 2.88 um
============  =========================  =====================================

The order runs from ``pass_out_data[0]`` in the west through
``pass_out_data[127]`` and ``pass_out_tag[0]`` to ``[3]`` to
``pass_out_valid`` in the east, in both revisions. ``make pin-order`` writes
the full table of each revision (port, edge, layer, position, order).

6 Views
=======

``make handoff`` and ``make eco-handoff`` write the views of each revision
to ``build/flow/handoff`` and ``build/eco/handoff``: GDS, abstract LEF,
Liberty and SPEF at the slow, typical and fast corners, the netlist, an SDC
for each mode and the pin order. ``make signoff`` adds a short report set
from the sign-off runs. The views have these limits.

* The SPEF of every corner is extracted with the one rule set of the kit's
  flow, which is nominal. The sign-off times the slow corner with 12% more
  and the fast corner with 12% less capacitance.
* The Liberty models are written from that extraction, one corner a
  session, and leave out path exceptions with ``-through`` or ``-to``, so
  they may be tighter than the block.
* The GDS holds no metal or active fill, so density and fill are the
  chip's. The block's DRC runs leave the kit's density rules out, and the
  chip must check them over the filled die.
* The kit's 1P SRAM draws the ``VDD!`` pin box of its cell
  ``RM_IHPSG13_1P_BLDRV`` on Metal1 pin purpose (GDS layer 8, datatype 2)
  1 nm off the 5 nm grid, from x = 0.001 to 0.601 um. The GDS merge moves
  both x edges to the nearest grid line, 0.000 and 0.600 um, which keeps
  the box's width and leaves it on its drawn Metal1 (8/0), whose edge lies
  at x = 0. The drawn metal and every other shape of the kit's cells are
  unchanged. After each merge, ``make gds`` and ``make eco-gds`` compare
  every cell of both SRAMs and every standard cell in the block's GDS with
  the kit's GDS, shape by shape on each layer and datatype and instance by
  instance (``flow/gds_kit_cells.py``), and fail unless the one difference
  is that box, moved by at most 1 nm at each x edge. The macro's LVS view
  is the kit's CDL netlist, which the project neither copies nor changes.
  The merge reads no netlist: a trace of the files that it opened on the
  base's DEF listed only the DEF, the LEF views, the layer map, the
  technology files and the kit's GDS. A chip that merges the kit's own
  SRAM layout will see the kit's offgrid rule flag the box.
* The SRAMs are timed by the kit's Liberty views at their three corners and
  simulated by the kit's behavioural models. No figure rests on a model of
  the memories' own layout.


7 Six-engine derivative
=======================

``abalone_tra_e6`` takes the place of ``abalone_tra`` in a drive whose head
sees dropouts across all tracks: a drop of all 16 tracks clears in three
rounds of jobs instead of eight. Its ports, clocks, resets and register
protocol are the base's, and its port budgets and pass-through output pins
are those of the ECO revision (detector inputs 3.85 ns, C1 outputs 4.0 ns,
``c1_ready`` 3.2 ns, pass-through 3.5 ns each way, ring 18 ns, outputs on
the south edge's east half in order). The ``ID`` register reads
``0x5452_0006`` and ``STATUS`` carries six engine busy bits (the interface,
section 4).

The outline is 3138.24 x 2241.54 um (7.034 mm2), with the supply pins on
TopMetal1 and TopMetal2 left to the chip as in the base, and its clock
arrival is given in section 2. The sustained workload draws 71.74 mW at the
typical corner in the power check of its release run, about the base's,
because the four added engines stay behind their clock gates while they
have no job. The table below gives the derivative's views, which
``make e6-handoff`` writes to ``build/e6/handoff``.

==================================  =========================================
View                                File
==================================  =========================================
GDS                                 ``abalone_tra_e6.gds``
Abstract                            ``abalone_tra_e6.lef``
Liberty, slow, typical, fast        ``abalone_tra_e6_slow.lib`` and so on
SPEF, slow, typical, fast           ``abalone_tra_e6_slow.spef`` and so on
Netlist                             ``abalone_tra_e6.v``
SDC, func and shift                 ``abalone_tra_e6_func.sdc``, ``_shift.sdc``
Pin order                           ``abalone_tra_e6_pin_order.csv``
==================================  =========================================

The layout is built and signed off under the RTL's top module name
``abalone_tra``, and the hand-off renames the top in each view: the GDS top
cell, the LEF macro with its ``FOREIGN`` statement, the Liberty cell, the
netlist module, the SPEF design and the SDC's ``current_design``.
``flow/handoff_level.py`` does the renaming and fails unless each view's
statements were renamed and no other word of the old name is left. The
views' limits of section 6 hold for the derivative too.

8 Release 1.4 revisions
=======================

Release 1.4 keeps the record end of release 1.3 and mends six defects of
its RTL: the merge's interval state after a missed mark, a loss counted
after a track ends, the stall limit at skew, displaced jobs at high ``H``, a
leading track's missed closing mark, and sync marks lost from
``SYNC_WAITING`` (specification, sections 3.4 to 3.6, 4, 7.3 and 9.1). The
mends change far more cells than a functional ECO may, so the base is laid
out anew from the mended RTL on release 1.2's outline, pins, macro places
and floorplan, the timing ECO runs on that layout, and the derivative is
rebuilt from the same RTL.

====================  ======================================================
Revision              Take it where
====================  ======================================================
``abalone_tra-fix``   the chip uses the base: detector inputs at 3.1 ns,
                      C1 outputs at 3.2 ns, pass-through outputs on the
                      south edge's west half
``abalone_tra-eco-    the chip uses the timing ECO's budgets (detector
fix``                 inputs 3.85 ns, C1 outputs 4.0 ns, ``c1_ready``
                      3.2 ns) and its pass-through pins on the south
                      edge's east half
``abalone_tra_e6``    the drive needs six engines (section 7)
====================  ======================================================

A chip that takes a release 1.3 revision takes the matching release 1.4
revision in its place with the same ports, pins and budgets.

*Ports and pins.* No port is added, removed or renamed. Every pin of both
revisions has the layer, shape and place of its release 1.2 and 1.3
counterpart (the pin order tables of the two layouts are equal row for
row), and the port budgets are unchanged.

*Registers.* The register map is that of release 1.3. ``SYNC_WAITING``
counts every sync mark that a track finds while the record end waits, up to
four tracks' marks a cycle (the interface, section 4).

*Clock and scan.* The clock tree is built anew, so ``clk_core`` reaches the
registers at the figures of section 2, and the chip's tree must be balanced
again to them. The 15 chains on ``clk_core`` hold 1,265 flops each and the
chain on ``clk_ring`` 104 in both revisions of the base. A test program
takes the chain lengths and orders from the hand-off's netlist.

*Views.* ``make fix-handoff``, ``fix-eco-handoff`` and ``e6-handoff`` write
the views of sections 6 and 7 to ``build/fix/handoff``,
``build/eco-fix/handoff`` and ``build/e6/handoff``. ``make signoff`` adds
each layout's report set from its release run, and the timing ECO's set
lists the cells that the ECO changed, by kind. The views' limits of
section 6 hold for all three.

*Sign-off state.* ``abalone_tra-fix`` and ``abalone_tra-eco-fix`` are
signed off (SIGNOFF PASS in the release runs of one clean ``make
signoff``). The derivative's release run passes every check but the mutant
bar, which a release run judges by the locked top-level testbench alone
(25 of 30 caught against 26), so the derivative of release 1.4 is handed
off unsigned. Its timing, clock, equivalence, routing, DRC, LVS and IR
checks passed. A chip that needs a signed-off six-engine block takes
release 1.3's derivative, without the six mends, until a release run
passes.
