.. ============================================================================
.. placement_c1_strip.rst
.. Capture registers at the macros and the C1 strip
.. ============================================================================

===============================================
Placement: capture registers and the C1 strip
===============================================

These runs were made on an early RTL with six engines and 174,000 cells.
The first placement missed the 8 ns clock by 1.613 ns (TNS -15.69 ns). The
worst paths ran from the macros' read-data pins to their capture registers,
which the placer had pulled toward their loads in the open centre, so the
macro's late output (about 6.6 ns after the clock at the slow corner) drove
a long wire.

The global placement stage now moves every register driven by a macro's
read-data pin next to that pin, and placement ends with setup repair. At
global route this gave -0.432 ns (TNS -9.14 ns) with 3,869 edges over
capacity. The most crowded place was the 60 um strip east of the alignment
buffers, where the C1 output stage and the buffers' east channels meet, so
the strip was widened to 120 um.

The table below gives the runs at global route.

==================================  ===============  ========================
Change                              WNS / TNS (ns)   Overflow (edges / tracks)
==================================  ===============  ========================
capture registers at pins, repair   -0.432 / -9.14   3,869 / 9,284
C1 strip 60 to 120 um               -0.126 / -0.47   1,629 / 5,999
alignment channel 70 to 110 um      0.000 / 0.00     3,240 / 10,791
50% density at the channel mouths   -1.035 / -15.6   3,241 / 9,281
==================================  ===============  ========================

The 120 um strip was kept. The wider alignment channel met timing but doubled
the overflow, and the density band pushed cells away from the channels and
lost a nanosecond, so neither was kept. Congestion at the mouths of the
alignment channels is still open and must be solved before detailed routing.
