.. ============================================================================
.. physical_design.rst
.. Floorplan, power grid, scan and placement of the aligner
.. ============================================================================

=================================
Abalone-TRA physical design
=================================

1 Design
========

``abalone_tra`` is laid out as one flat level in IHP SG13G2. Eight two-port
track buffers sit in pairs at the four corners of an open centre, and four
single-port alignment buffers are stacked in pairs in the east middle. The
front ends of the 16 tracks fill a strip along the west edge, where the
detector pins are. The engines, dispatcher, crossbar, alignment writer and
aligner fill the open centre, and the C1 output stage sits in a strip along
the east edge. The pass-through bus enters at the north edge of the open
centre and leaves at the south edge, west of the middle.

The layout is built by the stage scripts in ``flow/`` from the settings in
``flow/settings.tcl``. Every macro, pin and chain is found by query, so the
floorplan follows the netlist. The tools and make targets are listed in
``tools/README.rst``.

2 Outline
=========

The core is sized for 62% utilization from the synthesized cell area and the
macro area, and the die is 1.4 times wider than high. With margins of
``mx`` and ``my`` between core and die, the die height ``h`` solves

    (1.4 h - 2 mx) (h - 2 my) = (cell area + macro area) / 0.62

The core is then rounded to whole rows (3.78 um) in height and whole sites
(0.48 um) in width. The margins are 10.08 um (21 sites) in x and 11.34 um
(3 rows) in y, so that rows and routing tracks start on the die's grid. The
outline follows each new netlist. The table below gives it for the netlist
of commit ce975a1, and the floorplan stage reports it for every run.

=========================  ======================
Figure                     Value
=========================  ======================
Cell area (synthesis)      1.561 mm2
Macro area                 1.806 mm2
Core                       2763.36 x 1965.60 um
Die                        2783.52 x 1988.28 um
Utilization                61.99%
Width over height          1.4000
=========================  ======================

Scan flops, port buffers, ties and repair add to the cell area after the
floorplan, so the placed utilization is higher than 62%.

3 Macros
========

Each macro pair faces its pins into a channel of 70 um between them: the upper
macro is placed R0, with its pins on its lower edge, and the lower one MX,
with its pins on its upper edge. No macro is turned by 90 degrees. Every
macro corner lies on the 0.48 um x 0.42 um track grid, which is also on the
5 nm manufacturing grid. The table below gives the places at commit ce975a1, with x from the
west and y from the south.

==========================  =======  ==========  ===================================
Macros                      Orient   x (um)      Place
==========================  =======  ==========  ===================================
track buffers 0, 1          R0, MX   409.92      north-west, on the core's north edge
track buffers 2, 3          R0, MX   409.92      south-west, on the core's south edge
track buffers 4, 5          R0, MX   409.92      west middle (moved, see below)
track buffers 6, 7          R0, MX   2087.52     south-east, on the core's corner
alignment buffers 0 to 3    R0, MX   1868.64     east middle, two pairs
==========================  =======  ==========  ===================================

The west pairs stand 400 um east of the core edge, which leaves the strip
for the 16 front ends. The alignment buffers stand 120 um west of the core
edge, so that their channels open east onto the C1 output stage as well as
west onto the alignment writer. A strip of 60 um was tried first and was
the most crowded place of the die at global route.

The east column holds two track-buffer pairs and two alignment-buffer pairs.
Its height is

    2 (2 x 219.77 + 70) + 2 (2 x 191.34 + 70) = 1924.5 um

which leaves 188.5 um of the 2113.0 um core for three equal gaps of 62.7 um
between the pairs. A gap must be at least 21 um (two halos and a row), which
holds down to a core height of 1988 um, that is down to about 1.68 mm2 of
cells. In a lower die the north-east pair moves to the middle of the west
column, between the other two west pairs, with its channel opening east, and
the alignment buffers stack from the top of the east column. Track buffers 4
and 5 hold tracks 8 to 11, whose front ends lie just below the middle of the
west strip, so the moved pair stands beside them.

Each macro has a halo of 10.08 um in x and 7.56 um in y, in which the rows
are cut. Every register that a macro's read data pin drives is moved to that
pin after global placement, just outside the halo in the channel, and the
placement then goes on around it. The read data leave the macros about
6.6 ns after the clock at the slow corner, so these registers must sit at
the pins.

4 Pins
======

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
north and south edges, at least 2.52 um apart. The table below gives the
place of each interface.

=====================  ======  ==================================================
Ports                  Edge    Place
=====================  ======  ==================================================
det_data, det_valid    west    track 0 at the north, tracks 0 to 7 above the
                               middle and 8 to 15 below it, each track's
                               ``det_data[2t+1]``, ``det_data[2t]`` and
                               ``det_valid[t]`` together
clk_core, rst_core_n   west    the middle of the edge
ring_*, clk_ring,      west    the southern fifth of the edge
rst_ring_n, test_mode,
scan_en
scan_in, scan_out      west    each chain's pair at the height of the band of
                               flops that it covers, chain 15 with the ring
c1_*                   east    along the alignment-buffer stack, c1_ready in
                               the middle
pass_in_*              north   over the open centre, bit 0 to the west
pass_out_*             south   in the west half, in the same order: as many
                               as fit over the open centre, ending 20 um short
                               of the middle, and the rest over the front-end
                               strip, because no wire reaches a pin under a
                               macro
=====================  ======  ==================================================

The pass-through outputs end at the middle of the south edge, so that the
second register stage, placed near the middle, is also within about 500 um
of the east half that the timing ECO moves them to.

5 Power grid
============

The grid uses Metal1 rails, Metal5 straps over the macros and TopMetal1
straps, which are the block's supply pins. TopMetal2 is left to the chip.
The table below gives the layers.

==========  ==========  ========  =========  ====================================
Layer       Direction   Width     Pitch      Joins
==========  ==========  ========  =========  ====================================
Metal1      rails       0.44 um   3.78 um    cells; TopMetal1 by via stacks
Metal5      horizontal  2.0 um    30.24 um   every macro's Metal4 pins; TopMetal1
TopMetal1   vertical    4.0 um    100.8 um   Metal1, Metal5; block pins
==========  ==========  ========  =========  ====================================

Each macro has upright Metal4 pins for ``VDD!``, ``VDDARRAY!`` and ``VSS!``.
The ``VDD!`` pins of the single-port macro reach only 38.8 um in from its pin
edge, so the Metal5 straps of each net repeat every 30.24 um, which puts at
least one ``VDD`` strap across that stretch in either orientation. Metal5
straps run only over the macros. Over the cells they would run along the
rails, which they cannot join, and the via stacks from the rails to
TopMetal1 could not pass them.

6 Scan
======

Every flop is replaced by its scan twin after the floorplan
(``sg13g2_dfrbpq`` by ``sg13g2_sdfrbpq``, ``sg13g2_dfrbp`` by
``sg13g2_sdfrbp``), with ``SCE`` on ``scan_en``. After global placement the
flops are stitched into 16 chains by place. The 15 chains on ``clk_core``
cut the core's flops, sorted from north to south, into bands of equal count,
and each band is walked in an even number of rows, so that its chain starts
and ends at the west edge beside its pins. Chain 15 holds the flops on
``clk_ring``. No chain mixes clocks, so no lockup latch is needed, and a
chain whose last flop would be the first stage of a synchronizer ends on
another flop instead. Each scan port has a buffer, and ``scan_en`` is
buffered as a tree within the fanout limit of 8.

7 Clocks
========

``clk_core`` enters on the west edge at the middle and is to be built as a
balanced tree from the die centre, with the macro clock pins on it, within
3.0 ns of insertion delay and 0.6 ns of skew. Each macro's clock pin and its
capture registers are to share one branch. Until the tree is built, timing
is read with ideal clocks.
