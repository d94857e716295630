.. ============================================================================
.. e6_aligner_strip.rst
.. Derivative layout after the record-end RTL change
.. ============================================================================

==================================================
Six-engine derivative: aligner strip and port rows
==================================================

1 Cause
=======

With the patched RTL the derivative's global route ended in congestion
(GRT-0115) with 717 gcell edges into the reserve and no count of free
tracks, so the route gate stopped the flow. The edges lay in three places:
the C1 strip east of the alignment buffers (x 2923 to 2966 um, y 800 to
1300 um, vertical), the west mouth of the lower alignment-buffer channel
(x 2100 to 2200 um, y 980 to 1130 um, horizontal) and the front-end strip
beside the middle track-buffer pair.

The aligner's queued bank doubles its data path to some 3,300 flops
(fetch 1,024, queued 1,024, output 768, select 256). In the 200 um strip
the placer stretched these banks over the whole height of the die (y 200
to 2083 um), and every word from the two channels travelled up and down
the strip. In the lower channel the writer's held queues and selects took
the free area: 2,202 gates, 1,697 repair buffers and 510 held-queue flops
stood inside it, and about 3,000 nets crossed its west mouth, where the
two buffers' write ports need about 200.

The clock skew had the same root. The latest sinks of the routed tree
were capture and write port registers of the alignment buffers, and each
late leaf also drove one register on the far side of its buffer, such as
``u_align_writer.ram_write_data[251]`` at (2582, 775) on a ``buf_2`` leaf
at (2611, 1001) in the channel above. The wire round the macro made every
sink of that leaf late (3.03 to 3.07 ns at the slow corner), while the
tree builder's estimate had the tail at 2.66 ns. The registers had been
placed at their pins, and legalization pushed them across the macro from
crowded port rows.

2 Changes
=========

The table below lists the changes. The first two went into run 1 and the
last two into run 2.

====================================  =========================================
Setting (``flow/settings_e6.tcl``)    Effect
====================================  =========================================
``C1_STAGE_WIDTH`` 400 um             alignment buffers and the south-east
                                      pair 200 um further west, so that the
                                      aligner's banks fit beside the column
``ALIGN_CHANNEL_DENSITY`` 20 %        density cap over the middle of each
                                      alignment-buffer channel
``ALIGN_PORT_BAND`` 40 um             uncapped rows along each pin edge for
                                      the port registers (30 um in run 1)
``ALIGN_PORT_REGISTERS`` 1            write port registers moved to their
                                      pins in the third row, as the capture
                                      registers are
====================================  =========================================

The base and the patched base keep ``ALIGN_CHANNEL_DENSITY`` at 0 and
``ALIGN_PORT_REGISTERS`` at 0, which leave their floorplan and placement
as before. The patched base's floorplan, global placement and placement
DEFs came out with the same sha256 with and without the change
(``7_place.def`` ``9791c693``); its later stages were not rerun.

3 Runs
======

The table below gives each run from the floorplan. Reserve is the stage's
count of edges into the reserve, Router the router's own count of edges
over the adjusted capacity, and the clock figures are those of the clock
check at the slow corner.

=====  =======  =================  =========  ========  =========  =========
Run    Reserve  Router             Setup ns   Hold ns   Insertion  Skew
=====  =======  =================  =========  ========  =========  =========
0      717      no count (fail)    not run    not run   not run    not run
1      299      385, free tracks   +0.128     +0.051    3.065      0.648
2      228      281, free tracks   +0.070     +0.084    2.836      0.322
=====  =======  =================  =========  ========  =========  =========

Run 1 also failed the macro local skew at alignment buffers 2 and 3
(0.261 ns) and the macro clock slew at buffer 0 (0.208 ns). The tree
builder's own skew estimate was 0.210, 0.306 and 0.128 ns in runs 0 to 2.

Run 2 passes the clock check at all three corners, as the table below
gives.

=========================  ========  ========  ========  =======
Figure                     Slow      Typical   Fast      Limit
=========================  ========  ========  ========  =======
Insertion delay (ns)       2.836     1.903     1.371     3.0
Skew (ns)                  0.322     0.236     0.195     0.6
Macro local skew (ns)      0.167     0.143     0.122     0.2
Macro clock slew (ns)      0.080     0.054     0.038     0.2
=========================  ========  ========  ========  =======

Detailed routing ended with no violation, the floorplan check and the
layout gate pass, and the final GDS has sha256 ``f9c715de``. The worst
setup path of the final stage (+0.070 ns) is the read of track buffer 5
into its capture register, a path of little wire. The remaining reserve
edges lie beside the middle track-buffer pair in the front-end strip and
at the east mouth of the south-west pair's channel.

The sign-off command was not run on this layout.

4 Clock tree across the alignment-buffer column
===============================================

A placement of the same netlist with one more reset bypass mux failed the
clock check at the slow corner, with the largest insertion delay 3.032 ns
at ``u_align_writer.ram_write_data[13]`` and a skew of 0.529 ns, while the
tree builder's estimate had the latest sink at 2.484 ns. The late sinks
were the writer's write port registers, its held-queue entries and capture
registers of alignment buffers 2 and 3, all in the lower channel and in
the strip under alignment buffer 3.

The memories block Metal1 to Metal4, so only horizontal Metal5 passes over
the alignment-buffer column, and a clock wire from one channel to the next
has to run round an end of the column. The tree builder planned such
branches as straight wires. The path to ``ram_write_data[13]`` crossed
alignment buffer 3 three times, and the routed net of ``clkbuf_1_1_0`` was
2,765 um long for a span of 1,548 um, that of ``clkbuf_12_10__f`` 1,235 um
for 502 um. Its two stages across the macro took 0.18 and 0.14 ns longer
in the check's extraction than in the tree's estimate, and delay buffers
that balanced the estimate put the branch later still.

The tree stage now moves the clock sinks inside every channel of a macro
column onto a tap buffer at the channel's end towards the die centre,
before the tree is built (``CLOCK_CHANNEL_TAPS`` 1 in the derivative's
settings, 0 in the base's). Each channel's tree is then entered from its
mouth on horizontal wires. Eight taps took 1,816 sinks, and the longest
detour of a routed clock net, now inside a gated branch of a held queue,
fell from 1,217 to 669 um. The base and the patched base do not set the
taps, and the patched base's floorplan, global placement and placement
DEFs kept their sha256 with and without the change (``7_place.def``
``b6452ca8``).

The table below gives the figures before and after the change, the clock
figures at the slow corner.

============================  ==========  ==========  =======
Figure                        Before      After       Limit
============================  ==========  ==========  =======
Tree estimate, latest (ns)    2.484       2.188
Insertion delay (ns)          3.032       2.534       3.0
Mean insertion delay (ns)     2.676       2.271
Skew (ns)                     0.529       0.380       0.6
Macro local skew (ns)         0.141       0.156       0.2
Macro clock slew (ns)         0.074       0.188       0.2
Reserve edges                 not kept    156
Final setup slack (ns)        +0.066      +0.122      0
Final hold slack (ns)         +0.067      +0.090      0
============================  ==========  ==========  =======

At the typical corner the insertion delay is 1.707 ns with 0.260 ns of
skew, and at the fast corner 1.254 ns with 0.212 ns. Detailed routing
ended with no violation, the global route gate passed with 200 edges over
the adjusted capacity, all with free tracks, and the floorplan check and
the layout gate pass. The final GDS has sha256 ``08a4b4ad``.

The clock slew at the B port of track buffer 6 rose to 0.188 ns, close to
its limit, because that pin now hangs on a leaf of the tapped channel
below it. The sign-off command was not run on this layout.
