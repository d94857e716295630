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
track buffers stand in four facing pairs around an open centre: three pairs
in a column on its west side and one pair on the south edge east of it. Four
single-port alignment buffers are stacked in two pairs in the east middle,
above the south-east pair. The east column is too low for a second
track-buffer pair (section 3). The front ends of the 16 tracks fill a strip
along the west edge, where the detector pins are. The engines, dispatcher, crossbar, alignment writer and
aligner fill the open centre, and the C1 output stage sits in a strip along
the east edge. The pass-through bus enters at the north edge of the open
centre and leaves at the south edge, west of the middle.

The layout is built by the stage scripts in ``flow/`` from the settings in
``flow/settings.tcl``. Every macro, pin and chain is found by query, so the
floorplan follows the netlist. The tools and make targets are listed in
``tools/README.rst``.

2 Outline
=========

The die is a fixed figure of 2783.52 x 1988.28 um, the outline frozen at RTL
freeze, when the core was sized for 62% utilization of that netlist and the
die made 1.4 times wider than high. A later netlist change moves the
utilization, not the outline. The core is the die less margins of 10.08 um
(21 sites) in x and 11.34 um (3 rows) in y, so that rows and routing tracks
start on the die's grid, and it is whole rows (3.78 um) high and whole sites
(0.48 um) wide. The floorplan check fails when the die differs from the
frozen figure or when the utilization at the floorplan leaves 61 to 63%. The
table below gives the outline as the floorplan stage reported it for the
netlist of commit ab03ed1.

=========================  ======================
Figure                     Value
=========================  ======================
Cell area (synthesis)      1.567 mm2
Macro area                 1.806 mm2
Core                       2763.36 x 1965.60 um
Die                        2783.52 x 1988.28 um
Utilization                62.09%
Width over height          1.4000
=========================  ======================

Scan flops, port buffers, ties and repair add to the cell area after the
floorplan, so the placed utilization is higher than at the floorplan.

3 Macros
========

Each macro pair faces its pins into a channel of 150 um between them: the
upper macro is placed R0, with its pins on its lower edge, and the lower one
MX, with its pins on its upper edge. No macro is turned by 90 degrees. Every
macro corner lies on the 0.48 um x 0.42 um track grid, which is also on the
5 nm manufacturing grid. The table below gives the places, with x from the
west and y from the south, as the floorplan stage reports them.

==========================  =======  ==========  ===================================
Macros                      Orient   x (um)      Place
==========================  =======  ==========  ===================================
track buffers 0, 1          R0, MX   409.92      north-west, on the core's north edge
track buffers 2, 3          R0, MX   409.92      south-west, on the core's south edge
track buffers 4, 5          R0, MX   409.92      west middle (moved, see below)
track buffers 6, 7          R0, MX   1887.84     south-east, on the core's south edge
alignment buffers 0 to 3    R0, MX   1788.96     east middle, two pairs
==========================  =======  ==========  ===================================

The west pairs stand 400 um east of the core edge, which leaves the strip
for the 16 front ends. The alignment buffers and the south-east pair stand
200 um west of the core edge, so that every channel opens at both ends, east
onto the C1 output stage and west onto the open centre.

A pair's channel carries the address, data, mask and read-data wires of two
macros, some 300 signals, and only horizontal layers can leave it, because
the macros block Metal2 to Metal4 on both sides. Channels of 70 um left
3,723 gcell edges over capacity at their mouths, and 150 um with the other
changes of section 8 brings the global route within its tracks. Between the
two alignment-buffer pairs a placement blockage keeps cells out of the gap.
Logic placed there drew the alignment writer into the gap, whose mouths then
carried all of its traffic. The two gaps of 98 um between the west pairs are
kept free in the same way. They carry the wires between the front-end strip
and the open centre, and with cells in them the global route of the design
with displaced jobs left 121 gcell edges over their tracks at their mouths
(record of the routing channels, section 2).

The east column holds the south-east track-buffer pair and two
alignment-buffer pairs. Its height is

    (2 x 219.77 + 150) + 2 (2 x 191.34 + 150) = 1655.1 um

which leaves 310.5 um of the 1965.6 um core for three equal gaps of 103.5 um.
The die is too low for a second track-buffer pair in this column, so the
north-east pair stands in the middle of the west column, between the other
two west pairs, with its channel opening east. Track buffers 4 and 5 hold
tracks 8 to 11, whose front ends lie just below the middle of the west strip,
so the moved pair stands beside them.

Each macro has a halo of 10.08 um in x and 7.56 um in y, in which the rows
are cut. Every register that a macro's read data pin drives is moved to that
pin after global placement, just outside the halo in the channel, and the
placement then goes on around it. The read data leave the macros about
6.6 ns after the clock at the slow corner, so these registers must sit at
the pins.

4 Pins
======

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
north and south edges. The table below gives the place of each interface.

========================  ======  ==================================================
Ports                     Edge    Place
========================  ======  ==================================================
det_data, det_valid       west    track 0 at the north, tracks 0 to 7 above the
                                  middle and 8 to 15 below it, each track's
                                  ``det_data[2t+1]``, ``det_data[2t]`` and
                                  ``det_valid[t]`` together
clk_core, rst_core_n      west    the middle of the edge
ring_*, clk_ring,         west    the southern fifth of the edge
rst_ring_n, test_mode,
scan_en
scan_in, scan_out         west    each chain's pair at the height of the band of
                                  flops that it covers, chain 15 with the ring
c1_*                      east    along the alignment-buffer stack, c1_ready in
                                  the middle
pass_in_*                 north   over the open centre, bit 0 to the west
pass_out_*                south   in the west half, in the same order: as many
                                  as fit over the open centre, ending 20 um short
                                  of the middle, and the rest over the front-end
                                  strip, because no wire reaches a pin under a
                                  macro
========================  ======  ==================================================

The pass-through outputs end at the middle of the south edge, so that the
second register stage, placed near the middle, is also within about 500 um
of the east half that the timing ECO moves them to.

The floorplan places each pin at least 2.52 um (``PIN_MIN_PITCH``) beyond
its neighbour and then rounds its position along the edge down to the
routing grid of its layer, 0.42 um on Metal3 and 0.48 um on Metal2. On the west and east edges
2.52 um is six Metal3 tracks, so no gap is smaller. On the north and south
edges it is 5.25 Metal2 tracks, and a pin can end five tracks, 2.40 um,
after its neighbour. The ECO keeps the base's gaps (section 9.3). The table
below gives the least gap between the centres of neighbouring signal pins
on each edge, as ``make pin-order`` prints it from the final DEF of each
revision of release 1.1.

======  ======  ====  ===============  ===============
Edge    Layer   Pins  Least gap        Gaps of it
======  ======  ====  ===============  ===============
west    Metal3  104   2.52 um          8
east    Metal3  71    16.38 um         17
north   Metal2  133   4.80 um          90
south   Metal2  133   2.40 um          89 (base, ECO)
======  ======  ====  ===============  ===============

The pitch is the flow's choice, not a rule of the kit. Each pin is 0.20 um
wide, the kit's least width on Metal2 and Metal3 (M2.a, M3.a), and the kit
asks for 0.21 um of space between them (M2.b, M3.b), which one routing
track of 0.48 um (Metal2) or 0.42 um (Metal3) already gives. The
technology LEF gives the same widths, spaces and track pitches. At 2.40 um the
pins stand 2.20 um apart, with four free tracks between them for the
wires that leave them.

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

The sign-off command's static drop analysis, at the power of the bench's
workload run (124.2 mW at the typical corner, of which 28.1 mW in the clock
tree and 15.2 mW in the macros), read 0.110% (1.31 mV) on ``VDD`` and
0.062% (0.74 mV) on ``VSS``, against 3% per rail. It feeds each rail over
all of its TopMetal1 pin shapes (27 for ``VDD``, 28 for ``VSS``), as if the
chip's TopMetal2 grid held every strap at the supply along its whole length.
The chip's own drop down to TopMetal1, which depends on its bump and strap
pitch, comes on top of these figures and was not analysed here. The figures
are from the whole sign-off run recorded in ``runs/signoff_first_full.rst``,
section 2.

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

``clk_core`` enters on the west edge at the middle and drives an
``sg13g2_buf_16`` root at the die centre, from which the tree is built in
leaf clusters of at most seven sinks and 150 um. The trunk nets are routed
on Metal4 and Metal5 only. The macro clock pins are taken off the net before
the tree is built, and each is then joined to the leaf net of its own read
capture registers whose driver stands nearest the pin. That leaf driver is
made an ``sg13g2_buf_8``, so that the farther pin keeps its slew under
0.2 ns, and the seven-sink clusters keep the leaf within the fanout limit of
8. Built as ordinary sinks, the macro pins were balanced up to 0.37 ns away
from their capture registers. ``clk_ring`` gets a tree of its own from its
port.

The targets are 3.0 ns of insertion delay and 0.6 ns of skew for
``clk_core``, and 0.2 ns of skew and of slew between each macro clock pin
and its capture registers, at every corner. The clock check
(``make clock-check``) measures them on the extracted routed design at the
slow, typical and fast corners, each in a session of its own, and fails on
any miss or on a corner that does not run.

Each reset net is buffered as a tree of equal depth before the placement
stage's repair. The loads are cut by place into groups of at most six, each
group is driven by a buffer at its centre, sized by the span of the group,
and the levels repeat until the root drives six or fewer. The core reset
gets four levels. The tree buffers are set dont_touch. The router's repair
still cuts every reset wire into pieces of 100 to 140 um against crosstalk,
so the delay from the synchronizer follows the distance to the farthest
register. On the final layout of commit c67c375 the worst recovery slack is
+2.98 ns at the slow corner, as the run record "Placement: core reset
tree" gives.

7.1 Clock gates
---------------

Most registers of the core load far less often than every cycle: a track
completes a codeword every 8.5 cycles, a data set ends once per interval,
settings change only on a ring write, and the crossbar and dispatcher work
only while an engine runs. Each such group sits behind a clock gate
instantiated in the RTL through the clock gate wrapper (``clock_gate``,
cell ``sg13g2_slgcp_1``). The enable of a gate is the OR of the load
conditions of the registers behind it, each register keeps its own load
condition, and a group with an asynchronous reset also opens its gate while
its reset is asserted, so that the reset value is taken where the reset
starts low and no edge is seen. The table below lists the gates of the
design, the registers behind them, the share of workload cycles in which
the enable is high, and the power of the group in release 1.0.

======================================  =====  =========  ===============================  ========  =========
Gate                                    Gates  Registers  Enable                           Duty      1.0 (mW)
======================================  =====  =========  ===============================  ========  =========
Track writer, partial word quarter      64     512        valid bits in the quarter        0.25      2.26
Track writer, last two words            16     1,024      word complete                    0.062     4.52
Track framer, cut                       16     544        cut, sync or interval decided    0.083     2.1
Track framer, loss window               16     880        decoded result                   0.083     4.7
Track framer, interval                  16     816        sync or interval decided         0.0004    4.1
Track merge, packing                    16     1,056      codeword taken                   0.083     4.7
Track merge, flag chunk                 16     384        chunk complete or erase          0.005     1.8
Track merge, output slot                16     1,328      slot load                        0.026     5.9
Track merge, interval state             16     272        merge events, reset              0.022     1.4
Counter bank, event sample              1      65         events, clear, reset             0.042     0.35
Counter bank, counters                  4      848        sampled event, clear, reset      0.0005    4.5
                                                          to 0.02
Register file, settings and response    1      65         ring access, reset               0.002     0.34
Ring bridge, held access                1      41         access accepted, reset           0.002     0.22
Crossbar, read queues                   8      344        request, pop, reset              < 0.001   1.8
Dispatcher, job queue                   1      320        post, grant, release, reset      0.0006    1.6
Align writer, held requests             2      352        engine request held              0.004     1.7
                                                                                           to 0.011
Aligner, codeword select and C1 word    1      499        select load, emit, skid          0.34      2.3
Recovery engines (release 1.0)          2      2,614      engine busy or started, reset    low       0.19
Aligner fetch and output (release 1.0)  2      2,214      fetch busy, output load          0.30      1.6
======================================  =====  =========  ===============================  ========  =========

Power figures of single groups in release 1.0 are read from the sign-off's
power table, where the split of a group into registers is estimated at
4.4 uW a flop. Duties were counted on the workload run of the RTL. Registers
that load in nearly every cycle stay on the free clock: the track writers'
bit address and the framers' recent bits (the channels are valid in 99.8%
of the workload's cycles), the read capture registers of the buffers, the
align writer's request and write data, the crossbar's port data, and the
pass-through stages, whose output is the input two cycles later whatever
its valid bit.

The placer puts each gate among its registers, and the tree builder takes
each gate's clock pin as a sink of the root tree and builds a tree of its
own below each gate output. A gate therefore stands 0.5 to 1.0 ns earlier
in the tree than its registers. Its enable is checked at the gate's clock,
so an enable path has that much less time than a register's input. The
enables are built from registers through a few gates, and the framers' cut
and interval enables, which pass the mark comparison, are the deepest.
``flow/gate_report.tcl`` (``make gate-report``) reports, on the final
layout with the flow's own extraction at the slow corner, the worst enable
slack of each kind of gate and the clock arrivals at the gates and at their
registers. On the base of release 1.1 the worst enable slack is 1.32 ns, at
the framers' cut gates, and every other kind of gate has 1.6 ns or more.

In test mode the gates' test enable is ``scan_en``, so that every register
is clocked while the chains shift. The function modes hold ``scan_en`` low
by case analysis. The clock check holds the tree to 3.0 ns of insertion
delay and 0.6 ns of skew with the gates in place (section 7).

8 Routing
=========

Signals are routed on Metal2 to Metal5. The global router keeps a reserve of
each layer's tracks for detailed routing, given in the table below. The
reserves were lowered from 0.65, 0.5 and 0.15 step by step, because the
horizontal layers that leave the channels were the scarce resource and
detailed routing of the full design takes under a minute.

==========  ==========  ========
Layer       Direction   Reserve
==========  ==========  ========
Metal2      vertical    35%
Metal3      horizontal  20%
Metal4      vertical    15%
Metal5      horizontal  10%
==========  ==========  ========

The global route stage repairs setup, hold and electrical limits on the
routed estimate, routes again and adds antenna diodes. It stops the flow if
any gcell edge needs more than its tracks. Edges that only use part of the
reserve are reported. Before the second route the stage puts a diode just
outside the halo at each macro input that logic drives, tie-held and clock
pins aside, and one beside each gate that a macro output drives, because
the kit's antenna deck passes a net whose driver only a higher metal joins.
A stricter copy of that deck (``make antenna-strict``) found no marker
before or after the change, as the run record "Antennas at the macros:
strict deck" gives. Decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``) take every gap that they fit, with fill cells in the
rest, before detailed routing, so the router keeps its wires clear of the
decap cells' Metal1. The run record "Routing: decap cells placed" gives the
router's count of zero violations with them. The finishing stage repairs
timing on extracted wires at the slow and fast corners before it writes
the final views. The extraction
rules are nominal, while the sign-off's slow corner reads 12% more wire
capacitance, so that stage repairs against a run-time copy of the slow cell
view whose capacitance limits are divided by 1.12, with every net priced
exactly. Its reports read the extracted wires back through SPEF, since the
timer takes wires only from there.

9 ECO revision
==============

9.1 Change
----------

After netlist freeze the port budgets of two interfaces changed, and the
pass-through outputs moved. The ECO applies both to the routed database of
the frozen base (``build/flow/final.odb``) and leaves function, clock tree,
flops, macros and power grid as they are. The table below gives the change.

===========================================  ==============  ==============
Item                                         Base            ECO
===========================================  ==============  ==============
``det_data``, ``det_valid`` input delay      3.1 ns          3.85 ns
``c1_data``, ``c1_erase``, ``c1_first``,     3.2 ns          4.0 ns
``c1_valid`` output delay
``c1_ready`` input delay                     3.2 ns          3.2 ns
``pass_out_*`` pins                          west half of    east half of
                                             the south edge  the south edge
===========================================  ==============  ==============

Both modes, ``func`` and ``shift``, take the new budgets. The constraints of
the ECO are ``eco/abalone_tra_func.sdc`` and ``eco/abalone_tra_shift.sdc``,
copies of the base's in which each changed line carries its reason, and
``make eco-budgets`` fails unless they hold these budgets and every other
budget of the base in both modes. The sign-off configuration of the ECO
(``signoff/abalone_tra_eco.toml``) lists the new budgets too, but in
``func`` the locked entries of the same ports match first and bind: with
its own entries tightened to 3.9 and 4.1 ns, the command's ``sdc`` check
failed in ``shift`` alone. The budget check is therefore what holds the ECO
budgets in ``func``.

9.2 Repair judged on the base
-----------------------------

Every detector input and every C1 output is registered at the port, with
only buffers and delay cells between port and register. Timed with the
ECO's constraints on the routed ECO database of release 1.1, extracted by
the flow's rules, these paths keep 2.616 ns (detector inputs) and 2.135 ns
(C1 outputs) of setup slack at the slow corner, so the new budgets need no
repair of their own. The figures are from the final stage's reports of
``make eco`` on the layouts of release 1.1 as rebuilt from commit f296579,
whose base DEF and ECO GDS have the hashes of the release build
(``61fcc0a1`` and ``5c2226c9``). Repair is confined to the nets from the
second register stage of the pass-through to the moved pins.

9.3 Stages
----------

Each stage is a script in ``eco/`` and a make target that writes its
database and DEF to ``build/eco``, with a content-hash stamp like the base
stages. The table below lists them.

============  ======================  ==============================================
Target        Script                  Work
============  ======================  ==============================================
eco-pins      ``eco/pins.tcl``        base database with the ECO constraints; the
                                      133 pass-through pins from 20 um east of the
                                      middle, in the base's order, layer and gaps
eco-repair    ``eco/repair.tcl``      fill taken out; a buffer beside each moved
                                      pin; repair of the moved ports' nets alone,
                                      all else dont_touch; new cells legalized
                                      with the base's cells locked; fill again;
                                      incremental global route of touched nets,
                                      whose guides and list it writes
eco-route     ``eco/route.tcl``,      detailed route of the touched nets and of
              ``eco/splice.tcl``      the nets at new cells' pins, with all
                                      other nets held as special wiring; antenna
                                      check with up to three repair rounds; the
                                      new wiring spliced into the repaired
                                      layout, which is read back and checked
eco-final     ``eco/final.tcl``       final database, DEF and netlists; cell
                                      changes against the base's DEF; extracted
                                      timing at the slow and fast corners
eco-gds       ``flow/gds_merge.py``   GDS of the ECO's DEF
============  ======================  ==============================================

The router moves the wires of untouched nets aside to make way, and
bridges them for antennas, whatever their dont_touch flag. The route stage
therefore reads the repaired layout from its DEF with every untouched net
as special wiring of the same metal, which the router keeps. A net whose
Metal1 or Metal2 lies within 480 nm of a signal pin of a new cell is
released, because new cells can stand under existing wires and their pins
would be shut in. Nets with a non-default rule stay regular, since special
wiring carries no non-default spacing. The routed nets are spliced into the
repaired DEF beside the held nets' original entries, and a second session
counts router violations, antennas and wiring faults on the joined layout.

``make eco`` runs all of them, the pin order tables and the budget check.
``make eco-equiv`` proves the ECO netlist equal to the frozen one, register
by register with ``scan_en`` held at 0, and ``make pin-order`` writes the
pin order table of each revision (``build/flow/pin_order.csv``,
``build/eco/pin_order.csv``) and compares the pass-through outputs.

9.4 Results
-----------

The figures below are those of release 1.1. The sign-off figures come from
the recorded runs of both revisions, made by ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit 1aec93a ("Sign-off of
the base and the ECO revision", section 6). The cell changes, the router's
counts and the flow's own timing come from the ECO's reports on the
rebuild of section 9.2, and the rerouted nets from the sign-off command's
``frozen`` check run alone on it (``--only frozen``). The ECO changed the
cells in the table below and no other.

=========  ====================  =====  ======================================
Kind       Cell                  Count  Role
=========  ====================  =====  ======================================
added      ``sg13g2_buf_2``      133    port buffer beside each moved pin
added      ``sg13g2_buf_4``      39     repeaters, sized by repair
added      ``sg13g2_buf_1``      10     repeaters
added      ``sg13g2_buf_2``      7      repeaters
removed    ``sg13g2_decap_4``    62     decap cells in the new cells' places
removed    ``sg13g2_decap_8``    14     decap cells in the new cells' places
resized    none                  0
moved      none                  0
=========  ====================  =====  ======================================

The 56 repeaters stand on the nets of 41 data bits: every bit from 0 to
30, whose pins the base puts in the front-end strip, about 1.3 mm from the
new ones, and ten bits from 39 to 74. The 76 decap cells were taken out
to make room for the new cells. The sign-off command's
``frozen`` check found the logic, clock tree, placement of every start
cell, port names, pin order, outline and TopMetal1 with its vias
unchanged, and counted 189 cells added and 346 nets rerouted, against the
ECO's goal of at most 1,500 cells added, resized or moved. The rerouted
nets are the 322 touched nets and nets released beside new cells, and the
ECO gate's wire check (``make eco-gate`` on the rebuild) found the wiring
of all 133,140 untouched nets kept. The wire length grew from
8,646,564 um to 8,725,932 um (0.9%), with no router violation, antenna
violation or wiring fault, and the sign-off's DRC found nothing. The table
below gives the sign-off's slack by mode and corner.

=====================  ==========  ==========  ==========  ==========
Mode, slack (ns)       Base slow   ECO slow    Base fast   ECO fast
=====================  ==========  ==========  ==========  ==========
func, setup            +0.249      +0.248      +3.341      +3.056
func, hold             +0.231      +0.231      +0.047      +0.049
shift, setup           +0.734      +0.732      +5.090      +5.090
shift, hold            not given   not given   +0.047      +0.049
=====================  ==========  ==========  ==========  ==========

The record gives no shift hold slack at the slow corner. The ECO's worst
func setup path at the slow corner is the read of track buffer 2 into its
capture registers, limited by the macro's own access time, while the
base's is the dispatcher's grant selection, which the ECO did not touch.
At the fast corner the ECO's func setup fell by 0.285 ns. The recorded
runs give no path for it. In the flow's own timing of the ECO the worst
fast-corner setup path runs from the second register stage to the moved
output ``pass_out_data[4]``, and the worst moved output keeps 1.299 ns of
setup slack at the slow corner. Power at the workload rose from 71.88 mW
to 72.76 mW, and the static drop on the worst rail went from 0.107% to
0.095%. The pass-through outputs keep their order, edge and layer, and
every gap between neighbours but the one by which the base jumped from the
front-end strip to the open centre, which closes to 2.88 um: 89 gaps of
2.40 um and 43 of 2.88 um. ``make eco-equiv``, part of the recorded run,
proved the ECO netlist equal to the frozen one, with registers paired by
name and ``scan_en`` held at 0.

Each of the ECO's own checks was seen to fail on a bad input, on the
layouts of release 1.0. The budget check failed on copies of the
constraints in which ``shift`` kept 3.1 ns on ``det_*``, ``func`` gave
``pass_in_*`` 3.4 ns, ``func`` gained a false path, or ``shift`` held an
unknown command. The pin order comparison failed on a table with two
pass-through pins swapped and on one with a gap widened by a track. The
proof failed (exit 1) on a copy of the ECO netlist with the drivers of
``pass_out_data[0]`` and ``[1]`` swapped, the final stage stopped on a
routed database with one second-stage register moved by a site, and the
ECO gate failed on reports with 1,501 cells changed and a hold slack of
-0.004 ns.

9.5 Held wiring
---------------

Release 1.0's route stage detail-routed the repaired database directly.
The gate's wire check (``checks/eco_wires.py``) compares every net's wiring
with the base's and exempts only touched nets and nets with Metal1 or
Metal2 within 0.6 um of a new cell. It failed on the ECO of release 1.0,
in which the router had rewired 6 other nets (one-track jogs and detours
through another layer on Metal4). The held route stage was run on the 1.0
base with ``make -o build/flow/final.odb THREADS=4 ECO=build/eco_hold eco
eco-gate`` at commit 41aab7f, and the gate passed. Release 1.1's ECO is
routed by the held stage. The table below compares the two route stages on
release 1.0's base, timed by the flow's own nominal extraction at the slow
corner, so that only the differences count.

==============================================  ===========  ===========
Figure (release 1.0 base)                       Direct       Held
==============================================  ===========  ===========
Untouched nets rewired (no changed cell)        27           22
of which over 0.6 um from new cells             6            0
Router violations, antennas, wiring faults      0, 0, 0      0, 0, 0
Worst base path, setup slack (ns)               +0.632       +0.612
Setup slack, slow and fast (ns)                 0.316,       0.315,
                                                3.208        3.161
==============================================  ===========  ===========

In release 1.0 the ECO's func setup at the slow corner fell by 21 ps in the
sign-off, on the base's worst path, a crossbar-to-engine path whose cells
and wires the ECO did not touch. The ECO's new wires ran beside the path's
nets, and ``_016643_`` rose from 34.97 to 35.67 fF and ``_039636_`` from
38.50 to 39.38 fF in the sign-off's slow-corner extraction, each through
coupling to nets that the ECO created ("ECO: slack on the worst path and
untouched wiring", section 1). The base reads +0.655 ns on that path in the
flow's timing. With the untouched wires fixed, the new wires lie closer to
the path's nets and its clock branches, so holding does not restore the
21 ps. The sign-off command was not run on the held ECO of release 1.0.

10 Patched base
===============

The RTL of release 1.4 (``rtl/`` with ``eco/record_end_rtl.patch``) changes
the aligner, the engines, the framers and the merges by well over the 1,500
cells that an ECO on the routed base may change, so it is laid out anew as
``abalone_tra-fix`` with the base's scripts and settings
(``flow/settings_fix.tcl`` only names the level). The outline, the pins,
the macro places and the power grid come out as the base's, and the
floorplan check holds the layout to the same frozen outline and the same
utilization range: the patched netlist fills 62.79% of the core at the
floorplan. The timing ECO of section 9 runs unchanged on this layout as
``abalone_tra-eco-fix``. Its route stage releases a held net whose Metal1
or Metal2 lies at a moved port's pin, as it does at a pin of a new cell,
because on this layout a held wire ran over the new pin of
``pass_out_data[16]``. The table below gives the flow's figures of both
layouts (``make fix-final fix-gds``, ``make fix-eco``).

==============================  ===================  ======================
Figure                          ``abalone_tra-fix``  ``abalone_tra-eco-fix``
==============================  ===================  ======================
Setup slack, slow corner (ns)   +0.232               +0.176
Hold slack (ns)                 +0.094               +0.090
Gcell edges into the reserve    166, each with free  held route
                                tracks
Router violations               0                    0
Cells changed by the ECO                             195 added, none moved
Untouched nets rewired                               0
==============================  ===================  ======================

11 Six-engine derivative
========================

11.1 Outline and macros
-----------------------

``abalone_tra_e6`` is the same RTL built with six engines, laid out on its
own outline by the same stage scripts with the settings of
``flow/settings_e6.tcl`` (``make VARIANT=e6``). The die was sized from the
first synthesis of the complete six-engine RTL, 4.287 mm2 of cells and
macros, at 62% of the core and 1.4 times wider than high, and was frozen at
the derivative's RTL freeze. The table below gives the outline as the
floorplan stage reported it for the frozen RTL.

=========================  ======================
Figure                     Value
=========================  ======================
Cells (synthesis)          161,589
Cell area (synthesis)      2.490 mm2
Macro area                 1.806 mm2
Core                       3118.08 x 2218.86 um
Die                        3138.24 x 2241.54 um
Utilization                62.08%
Width over height          1.4000
=========================  ======================

The base's macro arrangement holds, because the east column is still too
low for a second track-buffer pair. The track-buffer column stands 160 um
from the west edge instead of 400 um, with the front ends beside it in the
open centre, and the alignment buffers' west edges stand half a gcell of
the global route (3.84 um) inside their gcells. The channels stay 150 um.
The table below gives the macro places.

=====================================  ======  ========  ==================
Macro                                  Orient  x (um)    y (um)
=====================================  ======  ========  ==================
Track buffers 0, 1 (tracks 0 to 3)     R0, MX  169.92    2010.12, 1640.10
Track buffers 4, 5 (tracks 8 to 11)    R0, MX  169.92    1195.74, 825.72
Track buffers 2, 3 (tracks 4 to 7)     R0, MX  169.92    381.36, 11.34
Track buffers 6, 7 (tracks 12 to 15)   R0, MX  2235.84   381.36, 11.34
Alignment buffers 0, 1                 R0, MX  2142.24   1850.94, 1509.48
Alignment buffers 2, 3                 R0, MX  2142.24   1130.22, 788.76
=====================================  ======  ========  ==================

The placement puts the front ends beside the column and across the north of
the open centre, the dispatcher west of the middle, the six engines across
the south half, the alignment writer east of the middle and the aligner in
the north-east, in the order of the data flow. The trials that led to this
floorplan, among them engines fenced in the open centre and channels kept
free of logic, are recorded in "Floorplan of the six-engine derivative".

11.2 Pins and grid
------------------

The pins follow the base's rules, except that the pass-through outputs take
the south edge's east half in order, from x = 1588.80 um (``pass_out_data[0]``)
to 1921.44 um (``pass_out_valid``), as in the ECO revision. The power grid
is the base's, on Metal5 and TopMetal1.

11.3 Clocks and routing
-----------------------

Over a memory only Metal5 is free, so a clock branch between two channels
of a macro column runs round the column's end, which the tree builder does
not foresee. Before the tree is built, the sinks inside each channel of a
macro column hang on a tap buffer at the channel's mouth towards the die
centre (``CLOCK_CHANNEL_TAPS``), so that each channel's tree is entered from
its end. The aligner's fetch, queued and output banks stand in a C1 strip
400 um wide beside the alignment-buffer column, the alignment-buffer
channels are capped at 20% density between 40 um pin bands, and the write
port registers stand at their pins as the capture registers do
(*Six-engine derivative: aligner strip and port rows*). The clock tree
check of the final layout (``make e6-clock-check``) gave the figures in the
table below for ``clk_core``.

==========================  ========  ========  ========  =======
Figure                      Slow      Typical   Fast      Limit
==========================  ========  ========  ========  =======
Insertion delay (ns)        2.534     1.707     1.254     3.0
Skew (ns)                   0.380     0.260     0.212     0.6
Macro local skew (ns)       0.156     0.124     0.100     0.2
Macro clock slew (ns)       0.188     0.129     0.090     0.2
==========================  ========  ========  ========  =======

Global routing leaves 156 gcell edges into the reserve, each of which the
router counts with free tracks, and detailed routing ends with no
violation. Repair in the derivative aims at 0.15 ns over the flow's setup
slack, and the repair on extracted wires 0.5 ns over it, because the
sign-off's slow corner, with 12% more wire capacitance, read the grant
paths and the core reset into the engines' clock gates slower than the
flow. The flow's final figures are +0.122 ns of setup slack at the slow
corner and +0.090 ns of hold slack.
