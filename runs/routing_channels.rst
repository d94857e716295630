.. ============================================================================
.. routing_channels.rst
.. Channel widths and routing reserves for global routing
.. ============================================================================

==========================================
Global routing: channels and reserves
==========================================

1 Macro channels
================

At commit bb9d374 the global router left 3,723 gcell edges over their
reduced capacity, up to 12 tracks short, at the mouths of the macro
channels. Every macro pair faces its pins into one channel, and over the
macros Metal2 to Metal4 are blocked, so the channel's 300 or so signals can
leave it only on the horizontal layers. The south-east track-buffer pair
stood flush with the east edge, so its channel had one mouth only.

The runs below were read at two points of the flow. The placement report
routes the placed design once with ideal clocks, and the global route stage
routes the design with its clock tree, repairs it and routes it again. The
overflow is counted against the capacity left after the routing reserve.

==============================================  ==============  =======  ======
Change                                          Read at         Edges    Worst
==============================================  ==============  =======  ======
bb9d374, channels 70 um, reserves 65/50/15/15   placement       3,723    12
channels 120 um, south-east pair off the edge,  placement       2,447    14
C1 strip 200 um
blockage between the alignment pairs            placement       886      11
channels 150 um                                 placement       678      6
channels 150 um, clock tree, repair             global route    750
Metal2 reserve 50%                              global route    232
Metal3 reserve 30%                              global route    57       1
Metal5 reserve 10%                              global route    17       1
Metal2 35%, Metal3 20%                          global route    4        1
==============================================  ==============  =======  ======

The blockage between the two alignment-buffer pairs gave the largest single
gain. The placer had put the alignment writer into that gap, midway between
its four macros, so all of the writer's traffic from the open centre came
through the gap's west mouth (4,883 of the wires on its edges). With the gap
kept free the writer sits west of the column and its wires enter the
channels where the pins are.

Three other tries were dropped. A 190 um channel for the alignment pairs
moved the crowding into the C1 strip (167 edges), a 260 um C1 strip moved
it to the west-middle pair (397 edges), and routability-driven placement
changed nothing (28 edges against 28). More rounds of the global router
changed nothing either.

The last four edges each use one track of their reserve, at gcells that
straddle a macro's halo. None needs more than its tracks, which the global
route stage checks by scaling each edge's capacity back by the least
reserve of its direction. Detailed routing of the design then took 12 s
and ended with no violation.

Not measured: the detailed router's time at the former reserves, since no
run reached it there.

2 West-column gaps
==================

The displaced-job engines (specification, section 4.2) changed the netlist
by a few hundred cells, and the global route of the rebuilt layout then
left 121 gcell edges over their tracks, up to 7 short, and 334 into the
reserve. The congestion report put them at both mouths of the 98 um gap
between the west-middle and south-west track-buffer pairs (x 400 to 500 and
1,050 to 1,100 um, y 600 to 700 um), all horizontal. That gap and the one
above the west-middle pair carry the wires between the front ends and the
open centre, about 300 of them from track buffer 5's read captures alone,
and the placer had put about 2,000 cells into each gap. The same placement
blockage as between the alignment-buffer pairs now keeps both gaps free.

==============================================  ==============  =======  ======
Change                                          Read at         Edges    Edges
                                                                over     into
                                                                tracks   reserve
==============================================  ==============  =======  ======
displaced-job engines, gaps open                global route    121      334
gaps between the west pairs blocked             global route    0        4
the same with the macro diodes                  global route    0        5
==============================================  ==============  =======  ======

With the gaps blocked, setup after the clock tree was +0.212 ns, and the
routed design ended at +0.317 ns setup and +0.097 ns hold in the flow's own
timing, with no router violation. The blockage takes about 134,000 um2 of
rows, and the floorplan check reads 62.1% utilization of the frozen die.

