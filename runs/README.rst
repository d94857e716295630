.. ============================================================================
.. README.rst
.. Table of implementation runs
.. ============================================================================

====================
Abalone-TRA runs
====================

1 Run table
===========

Each row is a run of the flow that decided something. Slack is setup slack
at the slow corner (1.08 V, 125 C) with 5% derates and 230 ps of setup
uncertainty, on ideal clocks. Hold is the worst hold slack, on ideal clocks
before any repair for the placement rows, and after the clock-tree stage's
hold repair for its row. Area is
the standard-cell area of the synthesized netlist. No run has reached
detailed routing, so no DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (edges)
     - DRC
     - Area (mm2)
   * - first placement
     - early, 6 engines, 174k cells
     - placement
     - -1.613
     - -15.69
     - not read
     - not read
     - none
     - 2.66
   * - capture registers at pins
     - early, 6 engines
     - global route
     - -0.432
     - -9.14
     - not read
     - 3,869
     - none
     - 2.66
   * - C1 strip 120 um
     - early, 6 engines
     - global route
     - -0.126
     - -0.47
     - not read
     - 1,629
     - none
     - 2.66
   * - two engines
     - 16a7df8, 2 engines
     - placement
     - -0.749
     - -3.87
     - -0.704
     - not read
     - none
     - 1.56
   * - crossbar select registered
     - ce975a1, 2 engines
     - placement
     - +0.500
     - 0.00
     - -0.702
     - 3,103 (global route)
     - none
     - 1.56

   * - engine release before the last writes
     - bb9d374, 2 engines
     - placement
     - +0.432
     - 0.00
     - -0.690
     - 3,723 (global route)
     - none
     - 1.56

   * - first clock tree
     - bb9d374, 2 engines
     - clock tree
     - +0.357
     - 0.00
     - +0.100
     - not read
     - none
     - 1.56

The crossbar run read -0.323 ns (TNS -1.68 ns) at global route, because the
global router's wires are longer than the placer's estimate. The overflow
count is of the global router's edges over their reduced capacity, with at
most 12 tracks lacking on the worst edge. At bb9d374 the global route read
+0.118 ns. Routing has not been tried.

2 Records
=========

* ``synthesis_size.rst``: cell count by unit and the choice of
  ``ENGINE_COUNT``.
* ``placement_c1_strip.rst``: register placement at the macros and the
  width of the C1 strip.
* ``placement_crossbar_select.rst``: the crossbar select across the die.
* ``checks_seen_failing.rst``: the own checks on bad inputs.
* ``cts_first_tree.rst``: the first clock tree, which misses the insertion
  delay and macro-branch targets.
